#!/usr/bin/env python3
"""Before-and-after table of two levels from their integration figures and placed layouts.

Reads two files written by `make integration-figures` (each figure with its source, the sign-off
report's figures among them) and, for the utilization at the start of placement and after it, runs
the floorplan check on each level's placed layout. Prints an RST list-table. A figure missing from
either file stops the script, so that no cell of the table is a guess.
"""

import argparse
import re
import subprocess
import sys

CORNERS = [("ss_100C_1v60", "slow"), ("tt_025C_1v80", "typ"), ("ff_n40C_1v95", "fast")]


def read_figures(path):
    figures = {}
    clock = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"(\S+)\s+(.*?)\s+\[[^\]]*\]\s*$", line)
        if not match:
            continue
        key, value = match.groups()
        if key == "clock_report":
            fields = value.split()
            if len(fields) == 10 and fields[0] in ("clk", "pclk"):
                clock[(fields[0], fields[1])] = fields[2:]
            continue
        figures[key] = value
    return figures, clock


def need(figures, key, path):
    if key not in figures:
        sys.exit(f"before/after: no {key} in {path}")
    return figures[key]


def utilization(flow, parameter_set):
    result = subprocess.run(
        [sys.executable, "scripts/check_floorplan.py", "--def", f"{flow}/3_1_place_gp.def",
         "--plan", f"{flow}/floorplan.json", "--config", "flow/config.mk", "--set", parameter_set],
        capture_output=True, text=True)
    match = re.search(r"utilization over the placeable area: ([\d.]+)% at the start, ([\d.]+)% now", result.stdout)
    if not match:
        sys.exit(f"before/after: the floorplan check printed no utilization for {flow}")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=4, metavar=("NAME", "FIGURES", "FLOW", "SET"), required=True)
    parser.add_argument("--after", nargs=4, metavar=("NAME", "FIGURES", "FLOW", "SET"), required=True)
    parser.add_argument("--netlists", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="synthesized netlists, for the count of adder cells")
    parser.add_argument("--power-mhz", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="core clock of each level's power figure, named beside it")
    args = parser.parse_args()
    levels = []
    for name, path, flow, parameter_set in (args.before, args.after):
        figures, clock = read_figures(path)
        levels.append((name, path, figures, clock, utilization(flow, parameter_set)))

    rows = []

    def row(label, make):
        rows.append([label] + [make(path, figures, clock, util) for _, path, figures, clock, util in levels])

    def sig(key, fmt):
        return lambda path, f, c, u: fmt(float(need(f, "signoff." + key, path)))

    row("Core clock period (ns)", sig("period_clk_ns", lambda v: f"{v:.3f}"))
    row("Setup WNS at ss (ns), TNS", lambda path, f, c, u: "{:+.3f}, {}".format(
        float(need(f, "signoff.setup_slack_func_ss_100C_1v60_ns", path)),
        "0 (no failing endpoint)" if float(need(f, "signoff.setup_slack_func_ss_100C_1v60_ns", path)) >= 0
        else "see the sign-off report"))
    row("Synthesized cells", sig("synth_cells", lambda v: f"{v:,.0f}"))
    if args.netlists:
        counts = []
        for netlist in args.netlists:
            text = open(netlist).read()
            counts.append({kind: len(re.findall(rf"sky130_fd_sc_hd__{kind}_\d+ ", text))
                           for kind in ("fa", "ha", "maj3")})
        rows.append(["Adder cells in synthesis (full adders, half adders, maj3)"] +
                    [f"{c['fa']:,}, {c['ha']:,}, {c['maj3']:,}" for c in counts])
    row("Outline (um)", lambda path, f, c, u: need(f, "outline_um", path))
    row("Die area (um2)", lambda path, f, c, u: need(f, "outline_area_um2", path))
    row("Aspect", sig("die_aspect", lambda v: f"{v:.2f}") if all("signoff.die_aspect" in lv[2] for lv in levels)
        else lambda path, f, c, u: "{:.2f}".format(
            float(need(f, "signoff.die_width_um", path)) / float(need(f, "signoff.die_height_um", path))))
    row("Utilization at the start of placement (placeable area)", lambda path, f, c, u: f"{u[0]}%")
    row("Utilization after placement (placeable area)", lambda path, f, c, u: f"{u[1]}%")
    row("Utilization of the core, final (cells and macros)", sig("utilisation_pct", lambda v: f"{v:.1f}%"))
    row("Standard-cell area (um2)", sig("cell_area_um2", lambda v: f"{v:,.0f}"))
    row("Placed cells", sig("placed_cells", lambda v: f"{v:,.0f}"))
    row("Wire length (um)", sig("wire_length_um", lambda v: f"{v:,.0f}"))
    row("Vias", sig("vias", lambda v: f"{v:,.0f}"))
    for corner, flow_corner in CORNERS:
        def insertion(path, f, c, u, flow_corner=flow_corner):
            if ("clk", flow_corner) not in c:
                sys.exit(f"before/after: no clk {flow_corner} line in the clock report of {path}")
            sinks, low, high, mean, skew, ports, worst, bound = c[("clk", flow_corner)]
            return f"{mean} ({low} to {high}), skew {skew}, port registers {worst}"
        row(f"clk insertion mean (min to max), skew, port offset at {flow_corner} (ns)", insertion)
    for mode in ("func", "shift"):
        for corner, _ in CORNERS:
            row(f"Setup / hold, {mode} {corner} (ns)", lambda path, f, c, u, mode=mode, corner=corner:
                "{:+.3f} / {:+.3f}".format(float(need(f, f"signoff.setup_slack_{mode}_{corner}_ns", path)),
                                           float(need(f, f"signoff.hold_slack_{mode}_{corner}_ns", path))))
    if args.power_mhz:
        rows.append(["Power (mW)"] + ["{:.2f} at {} MHz".format(float(need(lv[2], "signoff.power_mw", lv[1])), mhz)
                                      for lv, mhz in zip(levels, args.power_mhz)])
    else:
        row("Power (mW)", sig("power_mw", lambda v: f"{v:.2f}"))
    row("Static IR drop", lambda path, f, c, u: "{:.3f}% ({:.2f} mV)".format(
        float(need(f, "signoff.ir_drop_pct", path)), float(need(f, "signoff.ir_drop_mv", path))))

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Figure")
    for name, *_ in levels:
        print(f"     - {name}")
    for cells in rows:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
