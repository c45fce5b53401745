#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys


def openroad(script, log, allowed=(0,), **env):
    command = ["openroad", "-no_init", "-no_splash", "-threads", os.environ["THREADS"], "-exit", "-log", str(log), script]
    result = subprocess.run(command, env={**os.environ, **{key: str(value) for key, value in env.items()}})
    if result.returncode not in allowed:
        sys.exit(f"repair rounds: {script} failed, see {log}")
    return result.returncode


def route(unrouted, name, build, logs, reports):
    """Routes a round's database in calls of flow/route_call.tcl, each in a
    session of its own. A stop on pin access starts again from the same
    database with the named nets released; violations left after the bounded
    passes are released around their markers in the next call."""
    calls = int(os.environ["ROUTE_DRT_CALLS"])
    database = unrouted
    released = []
    markers = ""
    for call in range(1, calls + 1):
        output = build / f"{name}_call{call}.odb"
        drc = reports / f"{name}_call{call}.drc.rpt"
        access = build / f"{name}_call{call}.access.txt"
        release_file = build / f"{name}_call{call}.release.txt"
        release_file.write_text("".join(f"{net}\n" for net in released))
        log = logs / f"{name}_route{call}.log"
        code = openroad("flow/route_call.tcl", log, allowed=(0, 3), INPUT=database, OUTPUT=output,
                        RELEASE_NETS=release_file, MARKERS=markers, DRC_OUT=drc, ACCESS_OUT=access)
        if code == 3:
            named = [line for line in access.read_text().splitlines() if line.strip()]
            if not named:
                sys.exit(f"repair rounds: {log} stopped on pin access without naming a net")
            released += [net for net in named if net not in released]
            print(f"{name} call {call}: stopped on pin access at {', '.join(named)}", flush=True)
            continue
        counts = re.findall(r"router violations: (\d+)", pathlib.Path(log).read_text())
        if not counts:
            sys.exit(f"repair rounds: no violation count in {log}")
        violations = int(counts[-1])
        print(f"{name} call {call}: {violations} router violations", flush=True)
        if violations == 0:
            return output, call
        database = output
        released = []
        markers = drc
    sys.exit(f"repair rounds: routing of {name} left violations after {calls} calls")


def read_figures(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    for name in ("setup_ps", "hold_ps", "slew_violations", "cap_violations", "clock_slew_ps",
                 "sram_lead_min_ps", "sram_lead_max_ps"):
        if name not in figures:
            sys.exit(f"repair rounds: {path} lacks {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rounds", type=int, required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.output).parent
    logs = build / "logs"
    reports = pathlib.Path(os.environ["FLOW_REPORTS"])
    setup_target = float(os.environ["ROUND_SETUP_TARGET_PS"])
    hold_target = float(os.environ["ROUND_HOLD_TARGET_PS"])
    clock_slew_limit = float(os.environ["ROUND_CLOCK_SLEW_PS"])

    database = args.input
    table = ["round  setup (ps)  hold (ps)  slew  cap  clock slew (ps)  SRAM lead (ps)  router violations"]
    violations = "-"
    for round_index in range(args.rounds + 1):
        name = f"5_3_round{round_index}"
        spef = build / f"{name}.spef"
        figures_file = reports / f"{name}.figures.txt"
        openroad("flow/extract.tcl", logs / f"{name}_extract.log", INPUT=database, SPEF=spef,
                 REPORT_NAME=name, FIGURES=figures_file)
        figures = read_figures(figures_file)
        table.append(f"{round_index:<6} {figures['setup_ps']:>10.1f} {figures['hold_ps']:>10.1f} "
                     f"{int(figures['slew_violations']):>5} {int(figures['cap_violations']):>4} "
                     f"{figures['clock_slew_ps']:>16.1f}  {figures['sram_lead_min_ps']:>5.1f} to {figures['sram_lead_max_ps']:<5.1f}"
                     f"  {violations}")
        print(table[-1], flush=True)
        met = (figures["setup_ps"] >= setup_target and figures["hold_ps"] >= hold_target
               and figures["slew_violations"] == 0 and figures["cap_violations"] == 0
               and figures["clock_slew_ps"] <= clock_slew_limit)
        if met or round_index == args.rounds:
            break
        next_name = f"5_3_round{round_index + 1}"
        unrouted = build / f"{next_name}_unrouted.odb"
        openroad("flow/route_repair.tcl", logs / f"{next_name}_repair.log", INPUT=database, SPEF=spef,
                 OUTPUT=unrouted)
        database, calls = route(unrouted, next_name, build, logs, reports)
        violations = f"0 ({calls} calls)"

    (reports / "5_3_rounds.txt").write_text("\n".join(table) + "\n")
    shutil.copyfile(spef, build / "5_3_repair.spef")
    shutil.copyfile(database, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)
    if not met:
        print(f"repair rounds: limits not met after {args.rounds} rounds", flush=True)


if __name__ == "__main__":
    main()
