#!/usr/bin/env python3
"""Counts the nets that an ECO rerouted: the nets of the ECO's final DEF whose
wires differ from those of the base revision's final DEF, or that the base
does not have. Writes the count and the names."""
import argparse
import sys
from pathlib import Path


def read_nets(path):
    """Net name -> (connections, wires) from the NETS section."""
    nets = {}
    section = False
    statement = []
    declared = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if text.startswith("NETS ") and text.endswith(";"):
                    declared = int(text.split()[1])
                    section = True
                continue
            if text == "END NETS":
                break
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                words = " ".join(statement).split()
                statement = []
                if words[0] != "-":
                    sys.exit(f"{path}: a NETS statement does not start with '-': {' '.join(words[:4])}")
                body = " ".join(words[2:])
                cut = body.find("+ ROUTED")
                connections, wires = (body, "") if cut < 0 else (body[:cut], body[cut:])
                nets[words[1]] = (connections.strip(), wires.strip())
    if declared is None:
        sys.exit(f"{path}: no NETS section")
    if statement:
        sys.exit(f"{path}: the NETS section ends inside a statement")
    if len(nets) != declared:
        sys.exit(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base revision's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO revision's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = read_nets(args.base)
    eco = read_nets(args.eco)
    rerouted = sorted(name for name, (_, wires) in eco.items() if name not in base or base[name][1] != wires)
    reconnected = sorted(name for name, (pins, _) in eco.items() if name in base and base[name][0] != pins)
    removed = sorted(name for name in base if name not in eco)
    lines = [f"nets_rerouted {len(rerouted)}", f"nets_reconnected {len(reconnected)}", f"nets_removed {len(removed)}"]
    lines += [f"rerouted\t{name}" for name in rerouted]
    lines += [f"reconnected\t{name}" for name in reconnected]
    lines += [f"removed\t{name}" for name in removed]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
