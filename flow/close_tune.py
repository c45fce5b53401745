#!/usr/bin/env python3
"""Tuning pass of the spare base's closing stage, after flow/close_trim.py:
flow/close_tune.tcl gives the late port registers' leaf buffers and relays
the fast flavour and moves relays' first buffers away from the clock root's
delay buffers; the moved nets are routed and extracted, and the data repair
of flow/route_repair.tcl then runs on that extraction, as in the last pass."""
import argparse
import os
import pathlib
import shutil

from close_rounds import figures_line, read_ports
from repair_rounds import openroad, read_figures, route


def measure(label, database, spef, name, build, logs, reports, late):
    figures = reports / f"{name}_{label}.figures.txt"
    openroad("flow/extract.tcl", logs / f"{name}_extract_{label}.log", INPUT=database, SPEF=spef,
             REPORT_NAME=f"{name}_{label}", FIGURES=figures)
    ports = reports / f"{name}_{label}.ports.txt"
    openroad("flow/close_clock.tcl", logs / f"{name}_measure_{label}.log", INPUT=database, SPEF=spef,
             PORT_FIGURES=ports, CLOSE_MEASURE=1, CLOSE_PORT_LATE_PS=late)
    return figures_line(label, read_figures(figures), read_ports(ports))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.output).parent
    logs = build / "logs"
    reports = pathlib.Path(os.environ["FLOW_REPORTS"])
    name = "5_7_tune"
    late = os.environ["TUNE_PORT_LATE_PS"]
    table = [f"step     setup (ps)  hold (ps)  slew  cap  clock slew (ps)  port offsets (ps)  late (> {late} ps)"]

    before_spef = build / f"{name}_before.spef"
    table.append(measure("before", args.input, before_spef, name, build, logs, reports, late))
    print(table[-1], flush=True)

    tuned = build / f"{name}_tuned.odb"
    openroad("flow/close_tune.tcl", logs / f"{name}_tune.log", INPUT=args.input, SPEF=before_spef, OUTPUT=tuned)
    edits, calls = route(tuned, f"{name}_edits", build, logs, reports)
    edits_spef = build / f"{name}_edits.spef"
    table.append(measure("edits", edits, edits_spef, name, build, logs, reports, late)
                 + f"  router violations 0 ({calls} calls)")
    print(table[-1], flush=True)

    unrouted = build / f"{name}_unrouted.odb"
    openroad("flow/route_repair.tcl", logs / f"{name}_repair.log", INPUT=edits, SPEF=edits_spef, OUTPUT=unrouted)
    routed, calls = route(unrouted, name, build, logs, reports)
    spef = build / f"{name}.spef"
    table.append(measure("repair", routed, spef, name, build, logs, reports, late)
                 + f"  router violations 0 ({calls} calls)")
    print(table[-1], flush=True)

    (reports / f"{name}.txt").write_text("\n".join(table) + "\n")
    shutil.copyfile(routed, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)


if __name__ == "__main__":
    main()
