import argparse
import pathlib
import shutil
import subprocess
import sys

# (file, text, replacement, bench); every mutant must make its bench fail. A mutant that changes
# several places gives tuples of texts and replacements. The reservation bench is the planted early
# reservation of the Makefile, which a datapath that ignores write_reserved cannot pass. The result
# select reads ham_due_word, eight copies of one register loaded alike, so a mutant that reads
# another word's copy changes nothing; the mutant of the copies' load stands for it.
MUTANTS = [
    ("gldpc_spc_proc.sv", "merged.parity = lower.parity ^ upper.parity;", "merged.parity = lower.parity;", "spc"),
    ("gldpc_spc_proc.sv", "merged.next = (lower.least < upper.next) ? lower.least : upper.next;",
     "merged.next = upper.next;", "spc"),
    ("gldpc_spc_proc.sv", "(stage4_mode == MODE_HALF1);", "(stage4_mode == MODE_HALF0);", "spc"),
    ("gldpc_spc_proc.sv", "assign stage4_check_open = stage3_valid && stage3_mode != MODE_HALF1;",
     "assign stage4_check_open = stage3_valid;", "spc"),
    ("gldpc_datapath.sv", "read_a[k] = bank_order_a[3'(k + 32'(fetched_shift))];",
     "read_a[k] = bank_order_a[3'(k - 32'(fetched_shift))];", "datapath"),
    ("gldpc_datapath.sv", "fetched_column_zero <= sampled_slot.iteration == 4'd1;",
     "fetched_column_zero <= sampled_slot.iteration == 4'd2;", "datapath"),
    ("gldpc_datapath.sv", "tile_inputs[b][SIGMA[rotated_slot.half][b][i] + rotated_offset[b]]",
     "tile_inputs[b][SIGMA[rotated_slot.half][b][i] - rotated_offset[b]]", "datapath"),
    ("gldpc_datapath.sv", "{added_slot.iteration[0], 1'b1, band, b}", "{~added_slot.iteration[0], 1'b1, band, b}",
     "datapath"),
    ("gldpc_datapath.sv", "widen(due_column[b][i])) < 5'sd0;", "widen(due_column[b][i])) <= 5'sd0;", "datapath"),
    ("gldpc_datapath.sv", "out_bits[k + 8*i] <= total[4];", "out_bits[k + 8*i] <= total[3];", "datapath"),
    ("gldpc_datapath.sv", "ham_in_msg[h][p] = ham_lane_msg[p % 8][4*h + p / 8];",
     "ham_in_msg[h][p] = ham_lane_msg[7 - p % 8][4*h + p / 8];", "datapath"),
    ("gldpc_datapath.sv", "due_llr <= ham_due_next ? delay_llr[L_HAM-1] : delay_llr[L_SPC-1];",
     "due_llr <= ham_due_next ? delay_llr[L_HAM-2] : delay_llr[L_SPC-1];", "datapath"),
    ("gldpc_datapath.sv", "ham_due_word <= {8{ham_due_next}};", "ham_due_word <= {{7{ham_due_next}}, 1'b0};",
     "datapath"),
    ("gldpc_datapath.sv", "assign spc_due_next = delay_valid[L_SPC-1]", "assign spc_due_next = delay_valid[L_SPC-2]",
     "datapath"),
    ("gldpc_dp_syndrome.sv", "word_checks[k][SIGMA[k / 4][in_row[2:0]][i] + word_offset[k]]",
     "word_checks[k][SIGMA[k / 4][in_row[2:0]][i]]", "datapath"),
    ("gldpc_dp_syndrome.sv", "position_sum[i / 4] ^ 5'(k + 8 * (i % 4));", "position_sum[i / 4] ^ 5'(k + 8 * (i % 4) + 1);",
     "datapath"),
    ("gldpc_datapath.sv",
     ("assign decision_open = write_reserved[3] &&", ".enable(write_reserved[3])", ".enable(write_reserved[2])",
      ".enable(write_reserved[1])"),
     ("assign decision_open = (spc_due || ham_due) &&", ".enable(spc_due || ham_due)", ".enable(added_valid)",
      ".enable(returned_valid)"),
     "reservation"),
]

SOURCES = {
    "spc": ["gldpc_pkg.sv", "gldpc_spc_proc.sv"],
    "datapath": ["gldpc_pkg.sv", "gldpc_spc_proc.sv", "gldpc_ham_proc.sv", "gldpc_dp_syndrome.sv", "gldpc_datapath.sv"],
}
SOURCES["reservation"] = SOURCES["datapath"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--spc-vectors", type=pathlib.Path, required=True)
    parser.add_argument("--datapath-vectors", type=pathlib.Path, required=True)
    parser.add_argument("--cells", type=pathlib.Path, nargs="+", required=True,
                        help="clock gate wrapper and cell model, used unchanged")
    parser.add_argument("--only", type=int, nargs="*", help="numbers of the mutants to run")
    arguments = parser.parse_args()
    here = pathlib.Path(__file__).resolve().parent
    vectors = {"spc": arguments.spc_vectors, "datapath": arguments.datapath_vectors,
               "reservation": arguments.datapath_vectors}
    survivors = 0

    for number, (name, text, replacement, bench) in enumerate(MUTANTS, start=1):
        if arguments.only and number not in arguments.only:
            continue
        folder = arguments.build / f"mutant_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        original = (arguments.rtl / name).read_text()
        texts = text if isinstance(text, tuple) else (text,)
        replacements = replacement if isinstance(replacement, tuple) else (replacement,)
        mutated = original
        for old, new in zip(texts, replacements):
            if original.count(old) != 1:
                sys.exit(f"mutant {number}: the text to change is not found once in {name}: {old}")
            mutated = mutated.replace(old, new)
        for source in SOURCES[bench]:
            shutil.copy(arguments.rtl / source, folder / source)
        (folder / name).write_text(mutated)

        top = "tb_gldpc_spc_proc" if bench == "spc" else "tb_gldpc_datapath"
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--assert", "--top-module", top,
             "--Mdir", str(folder / "obj")] + [str(folder / source) for source in SOURCES[bench]]
            + [str(cell) for cell in arguments.cells] + [str(here / f"{top}.sv")],
            capture_output=True, text=True)
        (folder / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0:
            sys.exit(f"mutant {number}: build failed, see {folder / 'build.log'}")
        if bench == "reservation":
            command = ["make", "-s", "-C", str(here), "reservation-fault", f"FAULT_BINARY={folder / 'obj' / f'V{top}'}",
                       f"FAULT_LOG={folder / 'reservation_fault.log'}"]
        else:
            command = [str(folder / "obj" / f"V{top}"), f"+vectors={vectors[bench]}"]
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        (folder / "run.log").write_text(run.stdout + run.stderr)
        summary = [line for line in run.stdout.splitlines() if "passed," in line or "errors" in line
                   or "Assertion failed" in line]
        if bench == "reservation":
            summary = [line for line in run.stderr.splitlines() if "Error" in line][-1:]
        if run.returncode == 0:
            survivors += 1
            print(f"mutant {number} ({bench}, {name}): survived")
        else:
            print(f"mutant {number} ({bench}, {name}): killed, {summary[0] if summary else 'bench stopped'}")

    if survivors:
        sys.exit(f"{survivors} mutants survived")


if __name__ == "__main__":
    main()
