#!/usr/bin/env bash
# usage: tb/run_bench.sh [--four-state] [run ...]
# The runs are those of design.json (all, or those whose +test= names them),
# built and run in Verilator with the SRAM models of the sign-off
# configurations. With --four-state they run in the simulator that $SIM4
# names instead, a command taking a file list after -f and then plusargs,
# which tools/tools.mk sets. BENCH_ARGS adds plusargs to every run (+seed=N,
# +verbose, +cases=DIR), ahead of the run's own so that they take precedence,
# BENCH_BUILD names the build folder (build/tb), BENCH_RTL the RTL folder
# (rtl, or a mutated copy), and BENCH_BUILD_ARGS adds options to the Verilator
# build (--x-initial unique for a random start state).
set -uo pipefail
cd "$(dirname "$0")/.."

four_state=0
if [ "${1:-}" = "--four-state" ]; then
  four_state=1
  shift
fi

mapfile -t listed < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs=()
if [ $# -eq 0 ]; then
  runs=("${listed[@]}")
else
  for name in "$@"; do
    found=0
    for entry in "${listed[@]}"; do
      if [ "${entry%% *}" = "+test=$name" ]; then
        runs+=("$entry")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "no run +test=$name in design.json"
      exit 1
    fi
  done
fi
period_ns=${PERIOD_NS:-6.666}
build=${BENCH_BUILD:-build/tb}
rtl=${BENCH_RTL:-rtl}
mkdir -p "$build/logs"

# sources, package first
{
  echo "+define+FUNCTIONAL"
  echo "$rtl/gldpc_pkg.sv"
  ls "$rtl"/*.sv | grep -v "/gldpc_pkg.sv$"
  echo "tests/bist/faulty_sram_1p.sv"
  echo "tests/bist/faulty_sram_2p.sv"
  echo "-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "tb/gldpc_tb.sv"
} > "$build/sources.f"

if [ $four_state -eq 0 ]; then
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style ${BENCH_BUILD_ARGS:-} \
    --top-module gldpc_tb --Mdir "$build/obj" -o gldpc_tb -f "$build/sources.f" \
    > "$build/logs/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -30 "$build/logs/build.log"
    echo "bench build failed"
    exit 1
  fi
  simulate() { "$build/obj/gldpc_tb" "$@"; }
else
  if [ -z "${SIM4:-}" ]; then
    echo "SIM4 is not set: include tools/tools.mk or set it to the four-state simulator command"
    exit 1
  fi
  simulate() { $SIM4 -f "$build/sources.f" "$@"; }
fi

# runs; a second run of one name logs as NAME_2
failed=0
start=$(date +%s.%N)
declare -A seen_runs
for entry in "${runs[@]}"; do
  run=${entry%% *}
  run=${run#+test=}
  seen_runs[$run]=$(( ${seen_runs[$run]:-0} + 1 ))
  if [ "${seen_runs[$run]}" -gt 1 ]; then
    run="${run}_${seen_runs[$run]}"
  fi
  log="$build/logs/$run.log"
  run_start=$(date +%s.%N)
  simulate ${BENCH_ARGS:-} $entry "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-5s %6.2f s  %s\n' "$run" "$result" "$seconds" "$(grep -m1 'BENCH FAIL\|FIGURE' "$log")"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
