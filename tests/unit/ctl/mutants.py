import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "unit_ctl" / "mutants"

RTL = ["gldpc_pkg.sv", "gldpc_loader.sv", "gldpc_scheduler.sv", "gldpc_output.sv", "gldpc_core.sv"]
BENCH = ["standin_datapath.sv", "standin_memories.sv", "tb_ctl.sv"]
CELLS = [ROOT / "rtl" / "gldpc_clock_gate.sv", ROOT / "tests" / "unit" / "aon" / "sg13g2_slgcp_1.sv"]

# Each faulty copy of the control RTL must fail its test: name, file, original
# text, faulty text, test, and optionally a report that the bench itself must
# give. Such a run goes on past the RTL's own assertions, which often fire
# first.
MUTANTS = [
    ("tile_word_half", "gldpc_scheduler.sv",
     "band = slot[3:1] + F_MAP[slot[5:4]][group] + {slot[0], 2'b00};",
     "band = slot[3:1] + F_MAP[slot[5:4]][group];", "timing"),
    ("tile_parity", "gldpc_scheduler.sv",
     "tile_addr[bank] = {!iteration[0], REGION_V, band, group};",
     "tile_addr[bank] = {iteration[0], REGION_V, band, group};", "timing"),
    ("hamming_reserved_short", "gldpc_scheduler.sv",
     "reserve_next[LAT_HAM] = 1'b1;",
     "reserve_next[LAT_SPC] = 1'b1;", "timing"),
    ("output_port_b", "gldpc_scheduler.sv",
     "msg_rd_b_addr[bank] <= {!result_iter[0], REGION_C, slot};",
     "msg_rd_b_addr[bank] <= {result_iter[0], REGION_C, slot};", "timing"),
    ("reservation_early", "gldpc_scheduler.sv",
     "assign write_reserved = reserve[3:1];",
     "assign write_reserved = reserve[4:2];", "timing"),
    ("dead_pass_issued", "gldpc_scheduler.sv",
     "assign dead_slot = (state == PASS) && !prelude && !row_pass && (iteration == max_iter);",
     "assign dead_slot = 1'b0;", "timing", "pass kind 2 iteration 8 after kind 2 iteration 7"),
    ("dead_pass_short", "gldpc_scheduler.sv",
     "end else if (issue_pass || skip_pass) begin\n            slot <= slot + 6'd1;",
     "end else if (issue_pass || skip_pass) begin\n            slot <= slot + ((skip_pass && slot < 6'd61) ? 6'd3 : 6'd1);", "timing",
     "cycles after the last tile slot, expected 65"),
    ("odd_tile_pass", "gldpc_scheduler.sv",
     "end else if (last_pass) begin",
     "end else if (last_pass && !iteration[0]) begin", "early"),
    ("early_stop_ignored", "gldpc_scheduler.sv",
     "assign stop_now = stop_flag || stop_hit;",
     "assign stop_now = 1'b0;", "early"),
    ("iteration_limit", "gldpc_scheduler.sv",
     "if ((cfg_max_iter == 4'd0) || (cfg_max_iter > 4'd8)) begin",
     "if (cfg_max_iter == 4'd0) begin", "early"),
    ("credits", "gldpc_scheduler.sv",
     "credits <= 4'd8;",
     "credits <= 4'd9;", "backpressure"),
    ("no_credit_check", "gldpc_scheduler.sv",
     "assign issue_output = (state == OUTPUT) && (credits != 4'd0);",
     "assign issue_output = (state == OUTPUT);", "backpressure"),
    ("bist_while_busy", "gldpc_scheduler.sv",
     "assign bist_accept = bist_start && sts_idle;",
     "assign bist_accept = bist_start;", "bist"),
    ("no_clip", "gldpc_loader.sv",
     "clipped[4*lane +: 4] = 4'b1001;",
     "clipped[4*lane +: 4] = 4'b1000;", "timing"),
    ("short_frame_count", "gldpc_loader.sv",
     "pending_add = PENDING_W'(beat_count) + PENDING_W'(1);",
     "pending_add = PENDING_W'(beat_count);", "malformed"),
    ("overrun_kept", "gldpc_loader.sv",
     "assign overrun = beat_count[8];",
     "assign overrun = 1'b0;", "malformed"),
    ("ready_in_bist", "gldpc_loader.sv",
     "llr_ready <= (skid_count_next <= 2'd1) && !bist_block && (full_next != 2'b11);",
     "llr_ready <= (skid_count_next <= 2'd1) && (full_next != 2'b11);", "bist"),
    ("last_row", "gldpc_output.sv",
     "last <= (out_row == 6'd63);",
     "last <= (out_row == 6'd62);", "timing"),
]


def run(name, file, original, faulty, test, report=None):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for rtl in RTL:
        text = (ROOT / "rtl" / rtl).read_text()
        if rtl == file:
            if text.count(original) != 1:
                return f"{name}: original text not found once in {file}"
            text = text.replace(original, faulty)
        (folder / rtl).write_text(text)
        sources.append(str(folder / rtl))
    sources += [str(cell) for cell in CELLS] + [str(HERE / bench) for bench in BENCH]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_ctl", "-Mdir", str(folder / "obj"), "-o", "Vtb_ctl"] + sources,
        capture_output=True, text=True)
    if build.returncode != 0:
        return f"{name}: build failed\n{build.stderr[-2000:]}"
    command = [str(folder / "obj" / "Vtb_ctl"), f"+test={test}"]
    if report:
        command.append("+verilator+error+limit+100000")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    if result.returncode == 0 or f"{test}: PASS" in output:
        return f"{name}: survived {test}"
    if report and report not in output:
        return f"{name}: failed {test} without the bench's report '{report}'"
    first = next((line for line in output.splitlines() if (report or "Error") in line), "no error line")
    print(f"{name}: killed by {test}: {first.strip()}")
    return None


def main():
    selected = set(sys.argv[1:])
    failures = []
    for mutant in MUTANTS:
        if selected and mutant[0] not in selected:
            continue
        failure = run(*mutant)
        if failure:
            failures.append(failure)
    for failure in failures:
        print(failure)
    print(f"{len(failures)} of {len(MUTANTS) if not selected else len(selected)} mutants not killed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
