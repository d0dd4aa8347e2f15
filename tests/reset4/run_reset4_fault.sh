#!/usr/bin/env bash
# usage: tests/reset4/run_reset4_fault.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_OUT:-build/checks}/reset4/fault
rm -rf "$out"
mkdir -p "$out"

# the input buffer's beat count loses its reset in a copy of the RTL
cp -r rtl "$out/rtl"
if ! patch -s -p1 -d "$out/rtl" < tests/reset4/no_count_reset.patch; then
  echo "FAIL reset4 fault: the patch no longer applies to the RTL"
  exit 1
fi

OUT=$out tests/reset4/run_reset4.sh rtl "$out/rtl" > "$out/run.log" 2>&1
status=$?
grep "^ERROR .* unknown from" "$out/run.log" | sed "s/^/expected: /"
grep "^FAIL" "$out/run.log" | sed "s/^/expected: /"
if [ $status -eq 0 ]; then
  echo "FAIL reset4 fault: the check passed the RTL with a reset removed, see $out/run.log"
  exit 1
fi
if ! grep -q "^ERROR .* is [xz]" "$out/run.log"; then
  echo "FAIL reset4 fault: the check failed, but saw no unknown output, see $out/run.log"
  exit 1
fi
echo "PASS reset4 fault: an unknown control output is found with the reset removed"
