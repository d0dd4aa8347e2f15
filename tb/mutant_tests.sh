#!/usr/bin/env bash
# usage: tb/mutant_tests.sh [--fault] [NUMBER ...]
# A NUMBER is the mutant's number in its draw; c108 is mutant 108 of the partition's control draw of
# release 1.4, apart from 108 of the slice draw of release 1.1, and s28 is mutant 28 of the slice draw
# of release 1.6.
# Each mutant of the sign-off draws that a bench run answers is written as a
# copy of rtl/ into OUT/NUMBER (OUT is build/mutant_tests), and that run must
# fail on the copy, its first failure naming the expected assertion or
# message. The same runs must pass on rtl/ as written, built the same way in
# OUT/rtl. With no number, every mutant listed below. --fault expects of each
# mutant the failure of the next one given, and passes only if every run
# fails with a line that the expectation rejects.
set -uo pipefail
cd "$(dirname "$0")/.."

fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
out=${OUT:-build/mutant_tests}

# start state of the sign-off mutant runs: registers and memories at all ones
export BENCH_BUILD_ARGS="--x-initial unique --x-assign unique"
export BENCH_ARGS="+verilator+seed+1 +verilator+rand+reset+1"

# number, the run that must catch it; unit_mem_reset_pulse is the memory unit bench's reset pulse that no
# clock edge meets (tests/unit/mem), since the partition's clock gates open under reset and each edge under
# reset also loads the at-rest BIST operation, so that only a reset without a clock edge shows a lost reset;
# unit_aon_malformed_rail is the strip's unit bench on the real partition (tests/unit/aon); the sign-off
# bench's run midload catches s28 as well, so s28 is no survivor and its entry is a second run that sees it
declare -A catching_run=(
  [4]=unit_mem_reset_pulse
  [s28]=unit_aon_malformed_rail
  [7]=resets
  [c108]=registers
  [104]=registers
  [13]=registers
  [16]=workload
  [17]=registers
  [25]=workload
  [105]=workload
  [108]=bist_faults
)

# number, the failure that the run must report (an extended regular expression)
# Mutant 105 issues in the dead slot, so a_gate_descriptor fails in the cycle
# of the issue, one cycle before a_dead_pass would, and the run stops there.
declare -A failure=(
  [4]="Assertion failed in .*u_msg_bank_2\.a_bist_at_rest"
  [s28]="ERROR [0-9]+: frame after the short one: received .*'hffffffff"
  [7]="Assertion failed in .*u_scheduler\.a_issue_reset"
  [c108]="Assertion failed in .*u_msg_bank_3\.a_held_open"
  [104]="Assertion failed in .*u_bist\.a_held_open"
  [13]="Assertion failed in .*u_bist\.a_gate_run"
  [16]="Assertion failed in .*delay_check\[5\]\.a_gate_delay_column"
  [17]="Assertion failed in .*u_msg_bank_1\.a_gate_read_a"
  [25]="Assertion failed in .*u_datapath\.a_spc_latency"
  [105]="Assertion failed in .*u_scheduler\.a_gate_descriptor"
  [108]="BENCH FAIL .*register 0x10: expected 0000bbff"
)

numbers=("$@")
if [ ${#numbers[@]} -eq 0 ]; then
  numbers=($(printf '%s\n' "${!catching_run[@]}" | sort -n))
fi
if [ $fault -eq 1 ] && [ ${#numbers[@]} -lt 2 ]; then
  echo "the fault case needs two mutants or more"
  exit 1
fi

# expectation of each mutant, the next one's in the fault case
declare -A expected
for index in "${!numbers[@]}"; do
  number=${numbers[$index]}
  if [ $fault -eq 1 ]; then
    other=${numbers[$(( (index + 1) % ${#numbers[@]} ))]}
    expected[$number]=${failure[$other]:-}
  else
    expected[$number]=${failure[$number]:-}
  fi
done

# write_mutant NUMBER FOLDER: a text that no longer matches the RTL stops the script
write_mutant() {
  python3 - "$1" "$2" <<'EOF'
import shutil
import sys

number, folder = sys.argv[1], sys.argv[2]
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree("rtl", folder)

def replace(name, old, new):
    path = f"{folder}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"mutant {number} not written: {old.strip()!r} is not in {name} exactly once")
    open(path, "w").write(text.replace(old, new))

# one bank of eight takes the mutant, as a copy of the wrapper under its own name
def single_bank(bank):
    text = open(f"{folder}/gldpc_msg_ram.sv").read()
    open(f"{folder}/gldpc_msg_ram_mutant.sv", "w").write(text)
    replace("gldpc_msg_ram_mutant.sv", "module gldpc_msg_ram (", "module gldpc_msg_ram_mutant (")
    replace("gldpc_memories.sv", f"  gldpc_msg_ram u_msg_bank_{bank} (", f"  gldpc_msg_ram_mutant u_msg_bank_{bank} (")
    return "gldpc_msg_ram_mutant.sv"

if number == "4":
    # slice draw: u_core.u_memories.u_msg_bank_2.bist_invert is never reset
    name = single_bank(2)
    replace(name, "      bist_invert <= 1'b0;\n", "")
    replace(name, "      bist_invert <= march_invert;\n", "")
    replace(name, "  // all zeros or 0x5555 background, optionally inverted\n",
            "  always_ff @(posedge bist_clk) begin\n    bist_invert <= march_invert;\n  end\n\n"
            "  // all zeros or 0x5555 background, optionally inverted\n")
elif number == "s28":
    # slice draw of release 1.6: 'core_beats == 9'(FRAME_BEATS - 1)' stuck at 1 in u_port_in.frame_complete
    replace("gldpc_port_in.sv", "  assign frame_complete = passed_last & (core_beats == 9'(FRAME_BEATS - 1));\n",
            "  assign frame_complete = passed_last & 1'b1;\n")
elif number == "7":
    # partition draw: u_scheduler.iss_valid is never reset
    replace("gldpc_scheduler.sv", "      iss_valid <= 1'b0;\n      msg_rd_a_en <= '0;\n", "      msg_rd_a_en <= '0;\n")
    replace("gldpc_scheduler.sv", "      iss_valid <= issue;\n      msg_rd_a_en <= '0;\n", "      msg_rd_a_en <= '0;\n")
    replace("gldpc_scheduler.sv", "  // descriptor and read addresses, loaded at issue\n",
            "  always_ff @(posedge clk) begin\n    iss_valid <= issue;\n  end\n\n"
            "  // descriptor and read addresses, loaded at issue\n")
elif number == "c108":
    # partition's control draw of release 1.4, mutant 108: '!rst_n' inverted in 'scan_en || !rst_n' of
    # u_memories.u_msg_bank_3.held_open; the BIST group then reloads its at-rest value in every cycle
    name = single_bank(3)
    replace(name, "  assign held_open = scan_en || !rst_n;\n", "  assign held_open = scan_en || rst_n;\n")
elif number == "104":
    # slice draw of release 1.4, control: u_core.u_memories.u_bist.held_open stuck at 1; the controller's
    # run group then loads in every cycle, and its idle values hold
    replace("gldpc_bist.sv", "  assign held_open = scan_en || !rst_n;\n", "  assign held_open = 1'b1;\n")
elif number == "13":
    # slice draw: u_core.u_memories.u_bist.run_open stuck at 1
    replace("gldpc_bist.sv", "  assign run_open = bist_start || bist_busy;\n", "  assign run_open = 1'b1;\n")
elif number == "16":
    # partition draw: u_datapath.delay_column_open[5] stuck at 1; stage 5 opens for Hamming rows alone
    replace("gldpc_datapath.sv",
            "      assign delay_column_open[n] = delay_in_valid[n] && hamming_path(delay_in_slot[n]);\n",
            "      assign delay_column_open[n] = (n == 5) || (delay_in_valid[n] && hamming_path(delay_in_slot[n]));\n")
elif number == "17":
    # partition draw: u_memories.u_msg_bank_1.read_a_pending stuck at 1 in 'bist_busy || read_a_pending'
    name = single_bank(1)
    replace(name, "  assign read_a_open = bist_busy || read_a_pending;\n", "  assign read_a_open = bist_busy || 1'b1;\n")
elif number == "25":
    # slice draw: '!slot.row[5]' stuck at 0 in the call of hamming_path that gives u_core.u_datapath.lane_spc_valid
    replace("gldpc_datapath.sv", "      lane_spc_valid <= rotated_valid && !hamming_path(rotated_slot);\n",
            "      lane_spc_valid <= rotated_valid && !(rotated_slot.kind == KIND_ROW && 1'b0);\n")
elif number == "105":
    # slice draw: u_core.u_scheduler.dead_slot stuck at 0 in '!dead_slot' of issue_pass
    replace("gldpc_scheduler.sv",
            "  assign issue_pass = (state == PASS) && slot_free && !dead_slot && (!stop_now || half_owed);\n",
            "  assign issue_pass = (state == PASS) && slot_free && !1'b0 && (!stop_now || half_owed);\n")
elif number == "108":
    # slice draw of release 1.1: every reader of u_bist.port, its own hold included, sees it inverted
    replace("gldpc_bist.sv", "  logic       port;\n", "  logic       port;\n  logic       port_register;\n\n"
            "  assign port = !port_register;\n")
    replace("gldpc_bist.sv", "      port <= 1'b0;\n      background <= 1'b0;\n      element <= '0;\n"
            "      step <= 2'd2;\n      addr <= '0;\n    end else if (state != RUN) begin\n      port <= 1'b0;\n",
            "      port_register <= 1'b0;\n      background <= 1'b0;\n      element <= '0;\n"
            "      step <= 2'd2;\n      addr <= '0;\n    end else if (state != RUN) begin\n      port_register <= 1'b0;\n")
    replace("gldpc_bist.sv", "    end else if (!last_step) begin\n      step <= step + 2'd1;\n",
            "    end else if (!last_step) begin\n      port_register <= port;\n      step <= step + 2'd1;\n")
    replace("gldpc_bist.sv", "    end else if (!last_addr) begin\n      step <= first_step;\n",
            "    end else if (!last_addr) begin\n      port_register <= port;\n      step <= first_step;\n")
    replace("gldpc_bist.sv", "    end else begin\n      step <= next_first_step;\n",
            "    end else begin\n      port_register <= port;\n      step <= next_first_step;\n")
    replace("gldpc_bist.sv", "          port <= ~port;\n", "          port_register <= ~port;\n")
else:
    sys.exit(f"no mutant {number} in this script")
EOF
}

# unit_run RTL_FOLDER BUILD_FOLDER: the memory unit bench's reset pulse on a copy of rtl/, log in BUILD_FOLDER/reset_pulse.log
unit_run() {
  rm -rf "$2"
  make -C tests/unit/mem RTL="$(realpath "$1")" BUILD_DIR="$(realpath -m "$2")" reset-pulse
  local status=$?
  if [ -f "$2/reset_pulse.log.run" ]; then
    mv "$2/reset_pulse.log.run" "$2/reset_pulse.log"
  fi
  return $status
}

# strip_run RTL_FOLDER BUILD_FOLDER: the strip's unit bench on the real partition, test malformed_rail, log in
# BUILD_FOLDER/malformed_rail.log
strip_run() {
  rm -rf "$2"
  make -C tests/unit/aon RTL_DIR="$(realpath "$1")" BUILD="$(realpath -m "$2")" build-core || return 1
  "$2/core/obj_dir/tb_aon" +test=malformed_rail +verilator+seed+1 +verilator+rand+reset+2 > "$2/malformed_rail.log" 2>&1
  grep -q "^PASS malformed_rail" "$2/malformed_rail.log"
}

runs=()
unit=0
strip=0
for number in "${numbers[@]}"; do
  run=${catching_run[$number]:-}
  if [ -z "$run" ]; then
    echo "no run listed for mutant $number"
    exit 1
  fi
  if [ "$run" = unit_mem_reset_pulse ]; then
    unit=1
  elif [ "$run" = unit_aon_malformed_rail ]; then
    strip=1
  else
    runs+=("$run")
  fi
done
runs=($(printf '%s\n' "${runs[@]}" | sort -u))

# the same runs on the RTL as written, which must all pass
if [ $fault -eq 0 ]; then
  mkdir -p "$out/rtl"
  if [ ${#runs[@]} -gt 0 ]; then
    BENCH_BUILD=$out/rtl tb/run_bench.sh "${runs[@]}" > "$out/rtl/bench.txt" 2>&1
    if [ $? -ne 0 ] || grep -q "Assertion failed\|BENCH FAIL" "$out"/rtl/logs/*.log; then
      echo "FAIL mutant tests: the runs do not pass on rtl/ as written, see $out/rtl/bench.txt"
      exit 1
    fi
    echo "rtl as written: ${runs[*]} pass"
  fi
  if [ $unit -eq 1 ]; then
    if ! unit_run rtl "$out/rtl/unit" > "$out/rtl/unit.txt" 2>&1 || ! grep -q "^PASS memories" "$out/rtl/unit/reset_pulse.log"; then
      echo "FAIL mutant tests: the memory unit bench's reset pulse does not pass on rtl/ as written, see $out/rtl/unit.txt"
      exit 1
    fi
    echo "rtl as written: unit_mem_reset_pulse passes"
  fi
  if [ $strip -eq 1 ]; then
    if ! strip_run rtl "$out/rtl/strip" > "$out/rtl/strip.txt" 2>&1; then
      echo "FAIL mutant tests: the strip's unit bench test malformed_rail does not pass on rtl/ as written, see $out/rtl/strip.txt"
      exit 1
    fi
    echo "rtl as written: unit_aon_malformed_rail passes"
  fi
fi

caught=0
missed=0
for number in "${numbers[@]}"; do
  run=${catching_run[$number]}
  folder=$out/$number
  mkdir -p "$folder"
  write_mutant "$number" "$folder/rtl" || exit 1
  if [ "$run" = unit_mem_reset_pulse ]; then
    unit_run "$folder/rtl" "$folder/unit" > "$folder/bench.txt" 2>&1
    status=$?
    if [ ! -x "$folder/unit/kit/tb_memories" ]; then
      echo "FAIL mutant tests: the memory unit bench does not build on mutant $number, see $folder/bench.txt"
      exit 1
    fi
    log=$folder/unit/reset_pulse.log
  elif [ "$run" = unit_aon_malformed_rail ]; then
    strip_run "$folder/rtl" "$folder/strip" > "$folder/bench.txt" 2>&1
    if [ ! -x "$folder/strip/core/obj_dir/tb_aon" ]; then
      echo "FAIL mutant tests: the strip's unit bench does not build on mutant $number, see $folder/bench.txt"
      exit 1
    fi
    status=1
    if grep -q "^PASS malformed_rail" "$folder/strip/malformed_rail.log"; then
      status=0
    fi
    log=$folder/strip/malformed_rail.log
  else
    BENCH_RTL=$folder/rtl BENCH_BUILD=$folder tb/run_bench.sh "$run" > "$folder/bench.txt" 2>&1
    status=$?
    if grep -q "bench build failed" "$folder/bench.txt"; then
      echo "FAIL mutant tests: the bench does not build on mutant $number, see $folder/bench.txt"
      exit 1
    fi
    log=$folder/logs/$run.log
  fi
  first=$(grep -m1 -E "%Error|Assertion failed|BENCH FAIL|^ERROR" "$log")
  if [ $status -eq 0 ] || [ -z "$first" ]; then
    echo "mutant $number: $run passes, see $folder/bench.txt"
    missed=$((missed + 1))
  elif [[ $first =~ ${expected[$number]} ]]; then
    echo "mutant $number: caught by $run"
    echo "  $first"
    caught=$((caught + 1))
  else
    echo "mutant $number: $run fails, but not as '${expected[$number]}'"
    echo "  $first"
  fi
done
rejected=$(( ${#numbers[@]} - caught - missed ))

if [ $fault -eq 1 ]; then
  if [ $rejected -ne ${#numbers[@]} ]; then
    echo "FAIL mutant tests fault: $caught matched another mutant's failure and $missed passed, of ${#numbers[@]}"
    exit 1
  fi
  echo "PASS mutant tests fault: $rejected of $rejected failures rejected under another mutant's expectation"
  exit 0
fi
if [ $caught -ne ${#numbers[@]} ]; then
  echo "FAIL mutant tests: $(( ${#numbers[@]} - caught )) of ${#numbers[@]} mutants not caught as expected"
  exit 1
fi
echo "PASS mutant tests: $caught of $caught mutants caught"
