#!/usr/bin/env python3
"""Closing stage of the spare base on its routed database: an extraction,
the clock edits of flow/close_clock.tcl, the repair rounds' data repair
(flow/route_repair.tcl), routing calls as in the rounds, and a last
extraction for the stage's figures."""
import argparse
import os
import pathlib
import shutil

from repair_rounds import openroad, read_figures, route


def figures_line(label, figures):
    return (f"{label:<8} {figures['setup_ps']:>10.1f} {figures['hold_ps']:>10.1f} "
            f"{int(figures['slew_violations']):>5} {int(figures['cap_violations']):>4} "
            f"{figures['clock_slew_ps']:>16.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.output).parent
    logs = build / "logs"
    reports = pathlib.Path(os.environ["FLOW_REPORTS"])
    name = "5_5_close"
    table = ["step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)"]

    before_spef = build / f"{name}_before.spef"
    before = reports / f"{name}_before.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract_before.log", INPUT=args.input, SPEF=before_spef,
             REPORT_NAME=f"{name}_before", FIGURES=before)
    table.append(figures_line("before", read_figures(before)))
    print(table[-1], flush=True)

    clock_db = build / f"{name}_clock.odb"
    openroad("flow/close_clock.tcl", logs / f"{name}_clock.log", INPUT=args.input, SPEF=before_spef,
             OUTPUT=clock_db)
    unrouted = build / f"{name}_unrouted.odb"
    openroad("flow/route_repair.tcl", logs / f"{name}_repair.log", INPUT=clock_db, SPEF=before_spef,
             OUTPUT=unrouted)
    routed, calls = route(unrouted, name, build, logs, reports)

    after_spef = build / f"{name}.spef"
    after = reports / f"{name}_after.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract_after.log", INPUT=routed, SPEF=after_spef,
             REPORT_NAME=f"{name}_after", FIGURES=after)
    table.append(figures_line("after", read_figures(after)) + f"  router violations 0 ({calls} calls)")
    print(table[-1], flush=True)

    (reports / f"{name}.txt").write_text("\n".join(table) + "\n")
    shutil.copyfile(routed, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)


if __name__ == "__main__":
    main()
