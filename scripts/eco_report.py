#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
BUDGET = 300


def read_timing(paths):
    summary = {}
    loop = {}
    pins = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "summary":
                corner, check, worst, total, failing = fields[1:]
                summary[(corner, check)] = (float(worst), float(total), int(failing))
            elif fields[0] == "loop":
                loop[fields[1]] = (float(fields[2]), fields[3])
            elif fields[0] == "pin" and len(fields) == 5:
                pins[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return summary, loop, pins


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def ps(value):
    return "inf" if value == float("inf") else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", nargs="+", required=True,
                        help="the repair passes' counts against the base, then each later stage's own, summed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--swaps", nargs="+", required=True, help="the flavour swaps' summaries, summed")
    parser.add_argument("--drivers", nargs="+", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Barrier-rule ECO on the base routed database")
    args = parser.parse_args()

    counts = {}
    for path in args.changes:
        for line in Path(path).read_text().splitlines():
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"eco report: cannot read '{line}' in {path}")
            counts[fields[0]] = counts.get(fields[0], 0) + int(fields[1])
    for line in Path(args.nets).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("nets_"):
            counts[fields[0]] = int(fields[1])
    counts["cells_swapped"] = 0
    for path in args.swaps:
        swapped = [line.split()[-1] for line in Path(path).read_text().splitlines() if line.startswith("cells swapped")]
        if len(swapped) != 1 or not swapped[0].isdigit():
            sys.exit(f"eco report: no count of swapped cells in {path}")
        counts["cells_swapped"] += int(swapped[0])
    for key in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
        if key not in counts:
            sys.exit(f"eco report: no figure {key} in {args.changes} or {args.nets}")
    spent = counts["cells_added"] + counts["cells_moved"]
    lines = [args.title, "", "Changes"]
    lines += table([[key, value] for key, value in counts.items()] +
                   [["added or moved, against the budget of 300", f"{spent} ({'within' if spent <= BUDGET else 'OVER'})"]],
                   ["figure", "value"])

    timing = {}
    for revision in ("base", "eco"):
        for mode in args.modes:
            timing[(revision, mode)] = read_timing([Path(args.reports) / f"timing_{revision}_{mode}_{corner}.txt"
                                                    for corner in CORNERS])

    lines += ["", "Timing on extracted wires (ps; failing = endpoints with negative slack)"]
    rows = []
    for mode in args.modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                before = timing[("base", mode)][0][(corner, check)]
                after = timing[("eco", mode)][0][(corner, check)]
                rows.append([mode, corner, check, ps(before[0]), ps(after[0]), ps(before[1]), ps(after[1]),
                             before[2], after[2]])
    lines += table(rows, ["mode", "corner", "check", "WNS before", "WNS after", "TNS before", "TNS after",
                          "failing before", "failing after"])

    lines += ["", "Injection loop at SS, func mode (gap registers through u_inject_ctrl)"]
    loop_rows = []
    for revision, label in (("base", "before"), ("eco", "after")):
        loop = timing[(revision, args.modes[0])][1].get("SS")
        loop_rows.append([label, ps(loop[0]) if loop else "-", loop[1] if loop else "-"])
    lines += table(loop_rows, ["", "worst slack", "endpoint"])

    drivers = {}
    for path in args.drivers:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 3:
                drivers.setdefault((fields[0], fields[1]), []).append(fields[2])
    lines += ["", f"Drivers that the ECO resized or whose loads changed: {len(drivers)}",
              "Setup and hold slack of their other loads, func mode, before and after (ps)"]
    rows = []
    before_pins = timing[("base", args.modes[0])][2]
    after_pins = timing[("eco", args.modes[0])][2]
    for (kind, driver), loads in sorted(drivers.items(), key=lambda item: item[0][1]):
        for load in loads:
            for corner in CORNERS:
                before = before_pins.get((load, corner))
                after = after_pins.get((load, corner))
                rows.append([driver, kind, load, corner,
                             ps(before[0]) if before else "-", ps(after[0]) if after else "-",
                             ps(before[1]) if before else "-", ps(after[1]) if after else "-"])
    if rows:
        lines += table(rows, ["driver", "change", "load", "corner", "setup before", "setup after",
                              "hold before", "hold after"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
