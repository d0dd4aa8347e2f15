#!/bin/sh
set -eu

: "${SIM:?SIM is not set (tools/tools.mk defines it)}"

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CLAMP_BUILD:-$root/build/clamp}
log=$out/clamp.log
mkdir -p "$out"
cd "$root"

status=0
$SIM -f tests/clamp/files.f --top tb_clamp > "$log" 2>&1 || status=$?

# a crash, a missing tool or a missing pass line is a failure
if [ "$status" -ne 0 ]; then
  echo "clamp: simulator exit $status, see $log"
  exit 1
fi
if ! grep -q "^clamp: pass" "$log"; then
  echo "clamp: no pass line, see $log"
  exit 1
fi
grep "^clamp: pass" "$log"
