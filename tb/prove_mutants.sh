#!/usr/bin/env bash
# usage: tb/prove_mutants.sh [--fault] [--all-groups]
# The mutated units are written from rtl/ into OUT (build/mutant_proofs).
# --all-groups proves the syndrome bit in each of the 32 tile-check groups,
# and --fault swaps in mutants that the slice does see and passes only if
# no proof completes.
set -uo pipefail
cd "$(dirname "$0")/.."

fault=0
all_groups=0
for option in "$@"; do
  case $option in
    --fault) fault=1 ;;
    --all-groups) all_groups=1 ;;
    *) echo "unknown option $option"; exit 1 ;;
  esac
done
out=${OUT:-build/mutant_proofs}
mkdir -p "$out"

# mutated copies; a text that no longer matches the RTL stops the script
python3 - "$out" "$fault" <<'EOF' || exit 1
import sys
out, fault = sys.argv[1], sys.argv[2] == "1"

def replace(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutant not written: {old.strip()!r} is not in the RTL exactly once")
    return text.replace(old, new)

unit = open("rtl/gldpc_output.sv").read()
unit = replace(unit, "module gldpc_output (", "module gldpc_output_unreset (")
if fault:
    # a visible mutant: the read pointer is never reset
    unit = replace(unit, "      read_pointer <= '0;\n", "")
    unit = replace(unit, "      if (pop) begin\n        read_pointer <= read_pointer + 3'd1;\n      end\n", "")
    unit = replace(unit, "  // frame status, taken with row 63\n",
                   "  always_ff @(posedge pointer_clk) begin\n    if (pop) begin\n      read_pointer <= read_pointer + 3'd1;\n"
                   "    end\n  end\n\n  // frame status, taken with row 63\n")
else:
    unit = replace(unit, "        data <= '0;\n", "")
    unit = replace(unit, "        data <= out_bits;\n", "")
    unit = replace(unit, "    assign fifo_data[entry] = data;\n",
                   "    always_ff @(posedge entry_clk[entry]) begin\n      data <= out_bits;\n    end\n\n"
                   "    assign fifo_data[entry] = data;\n")
open(f"{out}/gldpc_output_unreset.sv", "w").write(unit)

syndrome = open("rtl/gldpc_dp_syndrome.sv").read()
syndrome = replace(syndrome, "module gldpc_dp_syndrome\n  import gldpc_pkg::*;\n(\n",
                   "module gldpc_dp_syndrome_flip\n  import gldpc_pkg::*;\n#(\n  parameter int FLIP_INDEX = 17,\n"
                   "  parameter int FLIP_BIT = 3\n)\n(\n")
# a visible mutant takes word q a second time in place of word q + 4
second = "checked_bits[q]" if fault else "checked_bits[q + 4]"
syndrome = replace(syndrome, "          contribution[8*q + m] = contribution[8*q + m] ^ checked_bits[q + 4];\n",
                   "          if (8*q + m == FLIP_INDEX) begin\n"
                   f"            contribution[8*q + m] = (contribution[8*q + m] | 8'(1 << FLIP_BIT)) ^ {second};\n"
                   "          end else begin\n"
                   "            contribution[8*q + m] = contribution[8*q + m] ^ checked_bits[q + 4];\n"
                   "          end\n")
open(f"{out}/gldpc_dp_syndrome_flip.sv", "w").write(syndrome)

# bit 0 of the offset compare's constant inverted; a visible mutant inverts bit 1
spc = open("rtl/gldpc_spc_proc.sv").read()
spc = replace(spc, "module gldpc_spc_proc\n", "module gldpc_spc_proc_offset\n")
mask = "3'd2" if fault else "3'd1"
spc = replace(spc, "value = (magnitude > 3'(OFFSET)) ?", f"value = (magnitude > (3'(OFFSET) ^ {mask})) ?")
open(f"{out}/gldpc_spc_proc_offset.sv", "w").write(spc)
EOF

# The gating cell latches its enable while the clock is low. This model
# stands in for the kit's UDP model, which Yosys cannot read.
cat > "$out/clock_gate_model.sv" <<'EOF'
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
EOF

# prove NAME SCRIPT: yosys exits 0 only on a completed proof
prove() {
  local name=$1
  local script=$2
  local log=$out/$name.log
  local start
  start=$(date +%s)
  timeout 3600 yosys -q -l "$log" -p "$script" > /dev/null 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local length
  length=$(grep -c "^\[induction step" "$log")
  if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log"; then
    echo "$name: proved, induction length $length, $seconds s"
    return 0
  fi
  echo "$name: not proved (yosys exit $status after $seconds s), see $log"
  return 1
}

# A gated register takes an edge only when its gate is open, so the miters run
# through clk2fflogic. The equivalence steps every register in every cycle,
# which is stronger, since the two copies' gates are matched and proven too.
gates="rtl/gldpc_clock_gate.sv $out/clock_gate_model.sv"

fifo_script="read_slang -DSYNTHESIS rtl/gldpc_output.sv $out/gldpc_output_unreset.sv rtl/gldpc_clamp.sv \
  rtl/gldpc_port_out.sv $gates tb/fifo_reset_miter.sv --top fifo_reset_miter; hierarchy -top fifo_reset_miter;
  proc; flatten; chformal -lower; clk2fflogic; opt_clean;
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6 -verify"

syndrome_script() {
  echo "read_slang -DSYNTHESIS rtl/gldpc_pkg.sv rtl/gldpc_dp_syndrome.sv $out/gldpc_dp_syndrome_flip.sv $gates \
    tb/syndrome_flip_miter.sv --top syndrome_flip_miter -G FLIP_INDEX=$1 -G FLIP_BIT=3;
    hierarchy -top syndrome_flip_miter; proc; flatten; chformal -lower; clk2fflogic; opt_clean;
    sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6 -verify"
}

# match NAME SCRIPT: every register and output of the two copies proved equal
match() {
  local name=$1
  local script=$2
  local log=$out/$name.log
  local start
  start=$(date +%s)
  timeout 600 yosys -q -l "$log" -p "$script" > /dev/null 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local summary
  summary=$(grep -o "Of those cells [0-9]* are proven and 0 are unproven" "$log")
  if [ $status -eq 0 ] && [ -n "$summary" ]; then
    echo "$name: proved, ${summary#Of those cells } ($seconds s)"
    return 0
  fi
  echo "$name: not proved (yosys exit $status after $seconds s), see $log"
  return 1
}

spc_script="read_slang -DSYNTHESIS --ignore-assertions rtl/gldpc_pkg.sv rtl/gldpc_spc_proc.sv $out/gldpc_spc_proc_offset.sv \
  $gates --top gldpc_spc_proc --top gldpc_spc_proc_offset; proc; async2sync; opt_clean;
  equiv_make gldpc_spc_proc gldpc_spc_proc_offset spc_offset_equiv; hierarchy -top spc_offset_equiv;
  equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert"

groups=(17)
if [ $all_groups -eq 1 ]; then
  groups=($(seq 0 31))
fi

proved=0
failed=0
if prove fifo_data "$fifo_script"; then proved=$((proved + 1)); else failed=$((failed + 1)); fi
for group in "${groups[@]}"; do
  if prove "contribution_$group" "$(syndrome_script "$group")"; then proved=$((proved + 1)); else failed=$((failed + 1)); fi
done
if match spc_offset "$spc_script"; then proved=$((proved + 1)); else failed=$((failed + 1)); fi

if [ $fault -eq 1 ]; then
  if [ $proved -ne 0 ]; then
    echo "FAIL mutant proofs: $proved of the visible mutants proved equivalent"
    exit 1
  fi
  echo "PASS mutant proofs fault: no visible mutant proved equivalent"
  exit 0
fi
if [ $failed -ne 0 ]; then
  echo "FAIL mutant proofs: $failed of $((proved + failed)) not proved"
  exit 1
fi
echo "PASS mutant proofs: $proved of $proved proved"
