#!/usr/bin/env python3
"""Last pass of the spare base's closing stage, on the routed result of
flow/close_rounds.py and its extraction. The clock edits of
flow/close_clock.tcl at a tighter lateness and the far-load splits of
flow/split_slew.tcl are routed and extracted first, so that the data repair
of flow/route_repair.tcl then times every edited net on its wires."""
import argparse
import os
import pathlib
import shutil

from close_rounds import figures_line, read_ports
from repair_rounds import openroad, read_figures, route


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.output).parent
    logs = build / "logs"
    reports = pathlib.Path(os.environ["FLOW_REPORTS"])
    name = "5_6_trim"
    late = os.environ["TRIM_PORT_LATE_PS"]
    table = [f"step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)  port offsets (ps)  late (> {late} ps)"]

    figures = reports / f"{name}_before.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract_before.log", INPUT=args.input, SPEF=build / f"{name}_before.spef",
             REPORT_NAME=f"{name}_before", FIGURES=figures)
    ports = reports / f"{name}_before.ports.txt"
    clock_db = build / f"{name}_clock.odb"
    openroad("flow/close_clock.tcl", logs / f"{name}_clock.log", INPUT=args.input, SPEF=build / f"{name}_before.spef",
             OUTPUT=clock_db, PORT_FIGURES=ports, CLOSE_PORT_LATE_PS=late,
             CLOSE_RELAY_LEVELS=os.environ["TRIM_RELAY_LEVELS"])
    table.append(figures_line("before", read_figures(figures), read_ports(ports)))
    print(table[-1], flush=True)

    split_db = build / f"{name}_split.odb"
    openroad("flow/split_slew.tcl", logs / f"{name}_split.log", INPUT=clock_db, SPEF=build / f"{name}_before.spef",
             OUTPUT=split_db)
    edits, calls = route(split_db, f"{name}_edits", build, logs, reports)
    print(f"{name}_edits: router violations 0 ({calls} calls)", flush=True)
    edits_spef = build / f"{name}_edits.spef"
    figures = reports / f"{name}_edits.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract_edits.log", INPUT=edits, SPEF=edits_spef,
             REPORT_NAME=f"{name}_edits", FIGURES=figures)
    ports = reports / f"{name}_edits.ports.txt"
    openroad("flow/close_clock.tcl", logs / f"{name}_measure_edits.log", INPUT=edits, SPEF=edits_spef,
             PORT_FIGURES=ports, CLOSE_MEASURE=1, CLOSE_PORT_LATE_PS=late)
    table.append(figures_line("edits", read_figures(figures), read_ports(ports)))
    print(table[-1], flush=True)

    unrouted = build / f"{name}_unrouted.odb"
    openroad("flow/route_repair.tcl", logs / f"{name}_repair.log", INPUT=edits, SPEF=edits_spef, OUTPUT=unrouted)
    routed, calls = route(unrouted, name, build, logs, reports)
    spef = build / f"{name}.spef"
    figures = reports / f"{name}.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract.log", INPUT=routed, SPEF=spef, REPORT_NAME=name, FIGURES=figures)
    ports = reports / f"{name}.ports.txt"
    openroad("flow/close_clock.tcl", logs / f"{name}_measure.log", INPUT=routed, SPEF=spef,
             PORT_FIGURES=ports, CLOSE_MEASURE=1, CLOSE_PORT_LATE_PS=late)
    table.append(figures_line("repair", read_figures(figures), read_ports(ports)) + f"  router violations 0 ({calls} calls)")
    print(table[-1], flush=True)

    (reports / f"{name}.txt").write_text("\n".join(table) + "\n")
    shutil.copyfile(routed, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)


if __name__ == "__main__":
    main()
