#!/usr/bin/env python3
"""Closing stage of the spare base on its routed database, in passes. Each
pass takes the extraction of the database it starts from, makes the clock
edits of flow/close_clock.tcl, runs the repair rounds' data repair
(flow/route_repair.tcl) on that extraction, routes the changed nets in calls
as the rounds do, and extracts the result for the next pass. The first pass's
clock edits leave their own nets unextracted during its data repair; the next
pass repairs on an extraction that has them. A last session measures the port
registers on the final extraction."""
import argparse
import os
import pathlib
import shutil

from repair_rounds import openroad, read_figures, route


def read_ports(path):
    ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split()
        ports[name] = float(value)
    for name in ("latest_offset_ps", "earliest_offset_ps", "late_registers", "early_registers"):
        if name not in ports:
            raise SystemExit(f"closing stage: {path} lacks {name}")
    return ports


def figures_line(label, figures, ports):
    return (f"{label:<8} {figures['setup_ps']:>10.1f} {figures['hold_ps']:>10.1f} "
            f"{int(figures['slew_violations']):>5} {int(figures['cap_violations']):>4} "
            f"{figures['clock_slew_ps']:>16.1f} {ports['earliest_offset_ps']:>+7.1f} to {ports['latest_offset_ps']:<+7.1f}"
            f" {int(ports['late_registers']):>4}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.output).parent
    logs = build / "logs"
    reports = pathlib.Path(os.environ["FLOW_REPORTS"])
    passes = int(os.environ["CLOSE_PASSES"])
    name = "5_5_close"
    table = [f"step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)  port offsets (ps)  late (> {os.environ['CLOSE_PORT_LATE_PS']} ps)"]

    database = args.input
    spef = build / f"{name}_before.spef"
    figures = reports / f"{name}_before.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract_before.log", INPUT=database, SPEF=spef,
             REPORT_NAME=f"{name}_before", FIGURES=figures)
    for index in range(1, passes + 1):
        step = f"{name}_pass{index}"
        ports = reports / f"{step}.ports.txt"
        clock_db = build / f"{step}_clock.odb"
        openroad("flow/close_clock.tcl", logs / f"{step}_clock.log", INPUT=database, SPEF=spef,
                 OUTPUT=clock_db, PORT_FIGURES=ports)
        table.append(figures_line("before" if index == 1 else f"pass {index - 1}", read_figures(figures),
                                  read_ports(ports)))
        print(table[-1], flush=True)
        unrouted = build / f"{step}_unrouted.odb"
        openroad("flow/route_repair.tcl", logs / f"{step}_repair.log", INPUT=clock_db, SPEF=spef,
                 OUTPUT=unrouted)
        database, calls = route(unrouted, step, build, logs, reports)
        spef = build / f"{step}.spef"
        figures = reports / f"{step}.figures.txt"
        openroad("flow/extract.tcl", logs / f"{step}_extract.log", INPUT=database, SPEF=spef,
                 REPORT_NAME=step, FIGURES=figures)
        print(f"{step}: router violations 0 ({calls} calls)", flush=True)

    ports = reports / f"{name}_after.ports.txt"
    openroad("flow/close_clock.tcl", logs / f"{name}_measure.log", INPUT=database, SPEF=spef,
             PORT_FIGURES=ports, CLOSE_MEASURE=1)
    table.append(figures_line(f"pass {passes}", read_figures(figures), read_ports(ports)))
    print(table[-1], flush=True)

    (reports / f"{name}.txt").write_text("\n".join(table) + "\n")
    shutil.copyfile(spef, build / f"{name}.spef")
    shutil.copyfile(database, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)


if __name__ == "__main__":
    main()
