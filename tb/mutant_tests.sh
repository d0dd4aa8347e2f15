#!/usr/bin/env bash
# usage: tb/mutant_tests.sh [NUMBER ...]
# Each mutant of the slice's sign-off draw that a bench run was added for is
# written as a copy of rtl/ into OUT/NUMBER (OUT is build/mutant_tests), and
# that run must fail on the copy. With no number, every mutant listed below.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/mutant_tests}

# number, the run that must catch it
declare -A catching_run=(
  [108]=bist_faults
)

numbers=("$@")
if [ ${#numbers[@]} -eq 0 ]; then
  numbers=($(printf '%s\n' "${!catching_run[@]}" | sort -n))
fi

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

if number == "108":
    # every reader of u_bist.port, its own hold included, sees it inverted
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

caught=0
missed=0
for number in "${numbers[@]}"; do
  run=${catching_run[$number]:-}
  if [ -z "$run" ]; then
    echo "no run listed for mutant $number"
    exit 1
  fi
  folder=$out/$number
  mkdir -p "$folder"
  write_mutant "$number" "$folder/rtl" || exit 1
  BENCH_RTL=$folder/rtl BENCH_BUILD=$folder tb/run_bench.sh "$run" > "$folder/bench.txt" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "FAIL" "$folder/bench.txt" && ! grep -q "bench build failed" "$folder/bench.txt"; then
    echo "mutant $number: caught by +test=$run"
    grep "FAIL" "$folder/bench.txt" | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "mutant $number: not caught by +test=$run, see $folder/bench.txt"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "FAIL mutant tests: $missed of ${#numbers[@]} mutants pass their run"
  exit 1
fi
echo "PASS mutant tests: $caught of $caught mutants caught"
