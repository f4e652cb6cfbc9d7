#!/usr/bin/env python3
"""Before-and-after tables of an ECO from two sign-off reports.

Reads the report.json of the sign-off run before the ECO and of the run
after it, and prints reStructuredText tables: setup and hold slack in every
mode at SS, TT and FF, and the layout, clock, drop and power figures. A
figure missing from either report stops the script, so that a table never
shows a gap as a figure.

    eco_figures.py BEFORE/report.json AFTER/report.json
"""
import argparse
import json
import sys

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["SS", "TT", "FF"]

# name, figure key, scale, format
FIGURES = [
    ("Cells added", "cells_added", 1, "{:,.0f}"),
    ("Cells removed", "cells_removed", 1, "{:,.0f}"),
    ("Cells resized", "cells_resized", 1, "{:,.0f}"),
    ("Cells moved", "cells_moved", 1, "{:,.0f}"),
    ("Nets rerouted", "nets_rerouted", 1, "{:,.0f}"),
    ("Standard cells placed", "placed_cells", 1, "{:,.0f}"),
    ("Cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("Flops in synthesis", "registers", 1, "{:,.0f}"),
    ("Wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("Vias", "vias", 1, "{:,.0f}"),
    ("Router violations", "router_violations", 1, "{:,.0f}"),
    ("DRC violations (sign-off deck)", "drc_violations", 1, "{:,.0f}"),
    ("Clock skew, sign-off clocks check (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("Port skew, worst clock (ps)", "port_skew_ns", 1000, "{:.1f}"),
    ("Clock-pin slew at TT (ps)", "clock_slew_ps", 1, "{:.1f}"),
    ("Static drop, worst rail (%)", "ir_drop_pct", 1, "{:.2f}"),
    ("Static drop, worst rail (mV)", "ir_drop_mv", 1, "{:.2f}"),
    ("Power at the workload (mW)", "power_mw", 1, "{:.2f}"),
    ("Leakage (mW)", "leakage_power_mw", 1, "{:.4f}"),
]
FROZEN = {"cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"}


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    found = dict(report.get("figures", {}))
    for check in report.get("checks", {}).values():
        for key, entry in (check.get("figures") or {}).items():
            found.setdefault(key, entry["value"] if isinstance(entry, dict) else entry)
    return report.get("verdict", "?"), found


def value(found, key, path):
    if key not in found or found[key] is None:
        sys.exit(f"eco_figures: {path} has no figure {key}")
    return float(found[key])


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", default="Before,After", help="column names, with a comma")
    options = parser.parse_args()
    before_name, after_name = options.names.split(",")
    verdict_before, before = figures(options.before)
    verdict_after, after = figures(options.after)

    rows = []
    for check in ["setup", "hold"]:
        for mode in MODES:
            for corner in CORNERS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                old = value(before, key, options.before) * 1000
                new = value(after, key, options.after) * 1000
                rows.append([f"{check} {mode} {corner}", f"{old:+.1f}", f"{new:+.1f}", f"{new - old:+.1f}"])
    print(table(rows, ["Slack (ps)", before_name, after_name, "Change"]))
    print()
    rows = []
    for name, key, scale, form in FIGURES:
        # The frozen figures exist only in a run with a [frozen] table
        if key in FROZEN and key not in before:
            old_text = "---"
        else:
            old_text = form.format(value(before, key, options.before) * scale)
        new = value(after, key, options.after) * scale
        rows.append([name, old_text, form.format(new)])
    print(table(rows, ["Figure", before_name, after_name]))
    print()
    print(f"Verdicts: {before_name} {verdict_before}, {after_name} {verdict_after}")


if __name__ == "__main__":
    main()
