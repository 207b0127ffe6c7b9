#!/usr/bin/env python3
"""Run the bench on copies of the RTL with one planted fault each, and report which runs catch it.

The faults are the survivors of sign-off's mutant draws, written as edits of the source, and faults in
the clamps and the slot end that the saturation and settings runs were written for. The script fails when
a fault is caught that is recorded as surviving, or the other way round."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# Lane faults act on one lane, so each lane gets its own index.
LANE_INDEX = [
    ("rtl/jd_lane.sv", "  parameter int ENTRIES = 6\n", "  parameter int ENTRIES = 6,\n  parameter int INDEX = 0\n"),
    ("rtl/jd_lane_array.sv", "      .ENTRIES (ENTRIES)\n", "      .ENTRIES (ENTRIES),\n      .INDEX   (l)\n"),
]

# name: (description, the outcome that tb/README.rst records, [(file, old text, new text)])
FAULTS = {
    "scale_wait_reset": ("u_bchol.scale_wait never reset", "survives", [
        ("rtl/jd_bchol_unit.sv", "      scale_first_row <= 1'b0;\n      scale_wait <= '0;\n",
         "      scale_first_row <= 1'b0;\n"),
    ]),
    "lane3_clear_bypass": ("lane 3: a cleared op takes the bypassed value of the op ahead", "survives", LANE_INDEX + [
        ("rtl/jd_lane.sv", "if (s4_bypass && !s4_load && !s4_clear) begin",
         "if (s4_bypass && !s4_load && (!s4_clear || INDEX == 3)) begin"),
    ]),
    "lane4_r1_valid": ("lane 4: r1_valid stuck at 1", "survives", LANE_INDEX + [
        ("rtl/jd_lane.sv", "  logic r2_valid;\n", "  logic r2_valid;\n  logic r1_live;\n\n  assign r1_live = r1_valid | (INDEX == 4);\n"),
        ("rtl/jd_lane.sv", "| r0_valid | r1_valid | r2_valid", "| r0_valid | r1_live | r2_valid"),
        ("rtl/jd_lane.sv", "      r2_valid <= r1_valid;\n", "      r2_valid <= r1_live;\n"),
        ("rtl/jd_lane.sv", "    if (r1_valid) begin\n", "    if (r1_live) begin\n"),
    ]),
    "recip_expected": ("u_cov_unit.recip_expected inverted", "survives", [
        ("rtl/jd_cov_unit.sv", "  logic       recip_expected;\n",
         "  logic       recip_expected;\n  logic       recip_expected_q;\n\n  assign recip_expected = ~recip_expected_q;\n"),
        ("rtl/jd_cov_unit.sv", "      recip_column <= '0;\n      recip_expected <= 1'b0;\n",
         "      recip_column <= '0;\n      recip_expected_q <= 1'b0;\n"),
        ("rtl/jd_cov_unit.sv", "      if (rsqrt_valid) begin\n        recip_expected <= 1'b1;\n      end else if (recip_valid) begin\n        recip_expected <= 1'b0;\n      end\n",
         "      if (rsqrt_valid) begin\n        recip_expected_q <= 1'b1;\n      end else if (recip_valid) begin\n        recip_expected_q <= 1'b0;\n      end else begin\n        recip_expected_q <= recip_expected;\n      end\n"),
    ]),
    "lane4_s3_reset": ("lane 4: s3_valid never reset", "survives", LANE_INDEX + [
        ("rtl/jd_lane.sv", "      s3_valid <= 1'b0;\n", "      if (INDEX != 4) s3_valid <= 1'b0;\n"),
    ]),
    "bridge_pending": ("u_bridge: ~pending stuck at 1 in begin_access", "survives", [
        ("rtl/jd_apb_bridge.sv", "assign begin_access = psel_q & ~pending & (~penable_q | fresh[1]);",
         "assign begin_access = psel_q & (~penable_q | fresh[1]);"),
    ]),
    "bridge_ack_seen": ("u_bridge: ~ack_seen stuck at 1 in the request condition", "survives", [
        ("rtl/jd_apb_bridge.sv", "end else if (~request & ~ack_seen) begin", "end else if (~request) begin"),
    ]),
    "core_meta_reset": ("u_rst_core.meta never reset", "survives", [
        ("rtl/jd_reset_sync.sv", "module jd_reset_sync (", "module jd_reset_sync #(\n  parameter bit KEEP = 1'b0\n) ("),
        ("rtl/jd_reset_sync.sv", "      meta <= 1'b0;\n", "      if (!KEEP) meta <= 1'b0;\n"),
        ("rtl/joint_detector.sv", "  jd_reset_sync u_rst_core (", "  jd_reset_sync #(.KEEP (1'b1)) u_rst_core ("),
    ]),
    "mf_antenna_start": ("matched filter's antenna loop starting at antenna 2", "survives", [
        ("rtl/jd_sysmat_unit.sv", "            half <= 1'b0;\n            symbol_pair <= '0;\n            antenna <= '0;\n",
         "            half <= 1'b0;\n            symbol_pair <= '0;\n            antenna <= 3'd2;\n"),
    ]),
    "res_req_bit18": ("bit 18 of u_bchol.res_req inverted", "survives", [
        ("rtl/jd_bchol_unit.sv", "  output ram_req_t            res_req,", "  output ram_req_t            res_req_out,"),
        ("rtl/jd_bchol_unit.sv", "  ram_req_t corr_stage;", "  ram_req_t res_req;\n\n  assign res_req_out = res_req ^ (43'(1) << 18);\n\n  ram_req_t corr_stage;"),
        ("rtl/joint_detector.sv", ".res_req     (ram_req[RAM_RES][SRC_BCHOL])", ".res_req_out (ram_req[RAM_RES][SRC_BCHOL])"),
    ]),

    # Faults in the clamps that the saturating slots reach and in the end of a slot. Three clamps are
    # reached but their faults are hidden by a later clamp or a zero reciprocal.
    "combiner_low_clamp": ("Q3's negative clamp condition stuck at 0", "survives", [
        ("rtl/jd_lane.sv", "end else if (value < -18'sd2048) begin", "end else if (1'b0) begin"),
    ]),
    "readout_low_clamp": ("the readout's negative word clamp condition stuck at 0", "caught", [
        ("rtl/jd_lane.sv", "end else if (rounded < -22'sd32768) begin", "end else if (1'b0) begin"),
    ]),
    "readout_far_clamp": ("the readout shift's negative clamp condition stuck at 0", "survives", [
        ("rtl/jd_lane.sv", "end else if (shifted < -48'sd1048576) begin", "end else if (1'b0) begin"),
    ]),
    "scaled_low_clamp": ("Q9's negative operand clamp condition stuck at 0", "caught", [
        ("rtl/jd_lane.sv", "end else if (shifted <= -32'sd4098) begin", "end else if (1'b0) begin"),
    ]),
    "scaled_high_clamp": ("Q9's positive operand clamp condition stuck at 0", "caught", [
        ("rtl/jd_lane.sv", "if (shifted >= 32'sd4095) begin", "if (1'b0) begin"),
    ]),
    "pivot_negative": ("a negative pivot reads as 65535", "caught", [
        ("rtl/jd_rsqrt.sv", "      pivot = '0;\n", "      pivot = 16'hFFFF;\n"),
    ]),
    "recip_clamp": ("the reciprocal's clamp condition stuck at 0", "caught", [
        ("rtl/jd_rsqrt.sv", "recip_r <= (refined[26:15] > 12'd2047) ? 12'd2047 : refined[26:15];",
         "recip_r <= refined[26:15];"),
    ]),
    "operand_clamp": ("the covariance unit's operand clamp gives 2046", "caught", [
        ("rtl/jd_cov_unit.sv", "word_operand[23:12] = (rounded_re > 17'sd32767) ? 12'h7FF",
         "word_operand[23:12] = (rounded_re > 17'sd32767) ? 12'h7FE"),
    ]),
    "window_clamp": ("the window's operand clamp condition stuck at 0 on the imaginary part", "survives", [
        ("rtl/jd_window.sv", "word_operand[11:0] = (rounded_im > 17'sd32767) ? 12'h7FF : rounded_im[15:4];",
         "word_operand[11:0] = rounded_im[15:4];"),
    ]),
    "pending_reset": ("u_bridge.pending never reset", "caught", [
        ("rtl/jd_apb_bridge.sv", "      pending <= 1'b0;\n      request <= 1'b0;\n      fresh <= 2'b11;\n",
         "      request <= 1'b0;\n      fresh <= 2'b11;\n"),
    ]),
    "refuse_at_end": ("settings refused in the cycle where back substitution ends", "caught", [
        ("rtl/jd_regfile.sv", "  assign running = busy | start;", "  assign running = busy | start | solved_event;"),
    ]),
    "late_users_copy": ("the output engine copies K one cycle after back substitution ends", "caught", [
        ("rtl/jd_out_engine.sv", "  // slot start\n  logic       go_pending;",
         "  // slot start\n  logic       go_late;\n\n  always_ff @(posedge clk) go_late <= go;\n\n  logic       go_pending;"),
        ("rtl/jd_out_engine.sv", "  assign launch = go_pending & ~slot_active;", "  assign launch = go_pending & ~slot_active & ~go_late;"),
        ("rtl/jd_out_engine.sv", "        go_pending <= 1'b1;\n        pending_users <= cfg_users;\n", "        go_pending <= 1'b1;\n"),
        ("rtl/jd_out_engine.sv", "      if (launch) begin\n        users <= pending_users;",
         "      if (go_late) begin\n        pending_users <= cfg_users;\n      end\n      if (launch) begin\n        users <= pending_users;"),
    ]),
}


def runs_of_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design, [entry.split() for entry in design["bench"]["plusargs"]]


def plant(name, folder):
    """Copy rtl/ into folder and apply the fault's edits."""
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for path, old, new in FAULTS[name][2]:
        target = os.path.join(folder, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise RuntimeError(f"{name}: the text to change occurs {text.count(old)} times in {path}")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))


def build(design, folder, bench, rtl_folder):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    sources = [re.sub(r"^rtl/", rtl_folder + "/", path) for path in design["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "2", "--top-module", design["bench"]["top"],
               "-Mdir", os.path.join(folder, "obj"),
               "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
               "-v", os.path.join(kit, "primitives.v"), "-v", os.path.join(kit, "sky130_fd_sc_hd.v")] + sources + [bench]
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise RuntimeError(f"build in {folder} failed, see build.log")
    return os.path.join(folder, "obj", "V" + design["bench"]["top"])


def verdict(binary, run, folder):
    """pass, or the first ERROR line, by the rule of make bench."""
    name = ",".join(argument.lstrip("+") for argument in run)
    log_path = os.path.join(folder, name + ".log")
    try:
        with open(log_path, "w") as log:
            subprocess.run([binary] + run + ["+period_ns=13.333"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                           timeout=300)
    except subprocess.TimeoutExpired:
        return name, "FAIL time-out"
    lines = open(log_path).read().split("\n")
    own = [line for line in lines if re.match(r"^(INFO|ERROR|FIGURE|BENCH)", line)]
    if own and own[-1] == "BENCH PASS" and not any(re.search(r"BENCH FAIL|%Error|Assertion failed", l) for l in lines):
        return name, "pass"
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    return name, "FAIL " + (errors[0][:140] if errors else "no verdict")


def check(name, design, runs, work, bench):
    folder = os.path.join(work, name)
    plant(name, folder)
    binary = build(design, folder, bench, os.path.relpath(os.path.join(folder, "rtl"), ROOT))
    results = [verdict(binary, run, folder) for run in runs]
    return name, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bench", "mutants"))
    parser.add_argument("--bench", default="tb/jd_tb.sv")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*", default=list(FAULTS))
    args = parser.parse_args()
    design, runs = runs_of_design()
    as_recorded = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check, name, design, runs, args.work, args.bench) for name in args.names]
        for future in futures:
            name, results = future.result()
            failing = [(run, result) for run, result in results if result != "pass"]
            outcome = "caught" if failing else "survives"
            note = "" if outcome == FAULTS[name][1] else f" (recorded as {FAULTS[name][1]})"
            print(f"{name}: {FAULTS[name][0]}: {outcome}{note}")
            for run, result in failing:
                print(f"    {run}: {result}")
            as_recorded &= outcome == FAULTS[name][1]
    return 0 if as_recorded else 1


if __name__ == "__main__":
    sys.exit(main())
