#!/usr/bin/env bash
# usage: tests/scan/run_scan_fault.sh LEVEL, after a passing tests/scan/run_scan.sh of that level
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?level}
good=build/checks/scan/$level
out=build/checks/scan/${level}_fault
mkdir -p "$out"
for file in "$good/$level.v" "$good/chains.txt" "$good/lengths.f"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan fault: no $file from a passing run"
    exit 1
  fi
done

# one scan input re-wired past its predecessor, in chain 8 at the slice because the strip's netlist is flat
case $level in
  gldpc_core) chain=0 ;;
  *) chain=8 ;;
esac
middle=$(awk -v chain=$chain '$1 == chain' "$good/chains.txt" | wc -l)
python3 tests/scan/break_chain.py --netlist "$good/$level.v" --table "$good/chains.txt" \
  --chain $chain --index $((middle / 2)) --out "$out/broken.v" || exit 1

# the trace and the shift must both fail on it
partition=""
if [ "$level" = gldpc_slice ]; then
  partition=$good/gldpc_core.v
fi
OUT=$out LENGTHS=$good/lengths.f tests/scan/run_scan.sh "$level" "$out/broken.v" $partition > "$out/run.log" 2>&1
status=$?
grep -e "^FAIL" -e "^ERROR" "$out/run.log" | sed "s/^/expected: /"
if [ $status -eq 0 ]; then
  echo "FAIL scan fault: the check passed a broken chain, see $out/run.log"
  exit 1
fi
if ! grep -q "^FAIL scan trace: chain $chain: " "$out/run.log" || ! grep -q "^ERROR chain $chain: " "$out/run.log"; then
  echo "FAIL scan fault: the check failed, but not on chain $chain, see $out/run.log"
  exit 1
fi
echo "PASS scan fault: $level, the trace and the simulation both fail on chain $chain"
