#!/usr/bin/env bash
# usage: tests/flat/run_faults.sh, with the FLAT_ variables of tests/flat/run_flat.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FLAT_OUT:-build/flat}/faults
core_spef=${FLAT_CORE_SPEF:?}
mode=func_on
corner=slow_1p08V_125C
status=0
rm -rf "$out"
mkdir -p "$out"

# the check, run with the case's variables, must fail and name every reason given
case_fails() {
  local name=$1 line reason
  shift
  FLAT_OUT=$out/$name FLAT_MODES=$mode FLAT_CORNERS=$corner tests/flat/run_flat.sh > "$out/$name.log" 2>&1
  local result=$?
  line=$(grep "^$mode " "$out/$name/summary.txt" 2>/dev/null)
  echo "$name: $line"
  if [ $result -eq 0 ]; then
    echo "FAIL flat fault $name: the check passed"
    status=1
    return
  fi
  for reason in "$@"; do
    case $line in
      *FAIL*": "*"$reason"*) ;;
      *) echo "FAIL flat fault $name: the check failed, but not on $reason"; status=1; return ;;
    esac
  done
  echo "PASS flat fault $name: failed on $*"
}

# no parasitics for the partition
mkdir -p "$out/empty"
FLAT_CORE_SPEF=$out/empty case_fails missing_spef "$out/empty/$corner.spef"

# both clocks faster than the specification's
FLAT_SDC=tests/cases/flat/short_period.sdc case_fails short_period setup

# an output without its delay, and the partition's dec_valid net taken out of its parasitics
mkdir -p "$out/broken_spef"
awk -v net=dec_valid '
  $2 == net && $1 ~ /^\*[0-9]+$/ && index_name == "" { index_name = $1 }
  $1 == "*D_NET" && ($2 == index_name || $2 == net) { skipping = 1 }
  !skipping { print }
  skipping && $1 == "*END" { skipping = 0 }
' "$core_spef/$corner.spef" > "$out/broken_spef/$corner.spef"
if cmp -s "$core_spef/$corner.spef" "$out/broken_spef/$corner.spef"; then
  echo "FAIL flat fault: dec_valid is not in $core_spef/$corner.spef"
  exit 1
fi
FLAT_SDC=tests/cases/flat/no_output_delay.sdc FLAT_CORE_SPEF=$out/broken_spef case_fails broken_inputs unconstrained unannotated

exit $status
