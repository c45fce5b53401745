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
from repair_rounds import route  # noqa: E402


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
    routed, calls = route(pathlib.Path(args.input), args.name, build, logs, reports)
    print(f"{args.name}: routed without violations in {calls} calls", flush=True)
    shutil.copyfile(routed, args.output + ".partial")
    os.replace(args.output + ".partial", args.output)


if __name__ == "__main__":
    main()
