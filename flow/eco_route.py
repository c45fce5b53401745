#!/usr/bin/env python3
"""Routes an ECO pass's database, whose changed nets have no wires, in calls
of flow/route_call.tcl, each in a session of its own, as the base flow's
repair rounds do (flow/repair_rounds.py)."""
import argparse
import os
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import repair_rounds  # noqa: E402

# The calls run flow/eco_route_call.tcl, which is flow/route_call.tcl with
# global routing allowed to end with overflow.
base_openroad = repair_rounds.openroad


def eco_openroad(script, log, allowed=(0,), **env):
    if script == "flow/route_call.tcl":
        script = "flow/eco_route_call.tcl"
    return base_openroad(script, log, allowed, **env)


repair_rounds.openroad = eco_openroad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="database with the changed nets unrouted")
    parser.add_argument("--output", required=True)
    parser.add_argument("--name", required=True, help="prefix of the calls' databases, logs and reports")
    args = parser.parse_args()

    build = pathlib.Path(args.output).parent
    logs = build / "logs"
    reports = pathlib.Path(os.environ["ECO_REPORTS"])
    logs.mkdir(parents=True, exist_ok=True)
    reports.mkdir(parents=True, exist_ok=True)
    routed, calls = repair_rounds.route(pathlib.Path(args.input), args.name, build, logs, reports)
    print(f"{args.name}: routed without violations in {calls} calls", flush=True)
    shutil.copyfile(routed, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)


if __name__ == "__main__":
    main()
