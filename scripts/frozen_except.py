"""The [frozen] exceptions of the ECO revision, from the ECO stage's list of
changed cells (eco_cells.txt, written by flow/eco.tcl: one line per added,
moved, removed or resized cell, with its name in the database and master).

Prints the except list as a TOML array, with the names written as sign-off's
frozen check prints them (hierarchy separator '.', no escapes): the added
registers, which join the clock tree, and the moved and removed cells, which
the placement item counts. Resized cells keep their places and are not
listed. A cell of a macro master among them is an error: no SRAM may move.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def printed(name):
    return name.replace("\\", "").replace("/", ".")


# The metal-only revision adds no cell: the spare flops that hold the slot
# masks join the clock tree, each under the register that it holds.
def metal(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"frozen_except: cannot read line {number} of {path}: {line.strip()}")
            rows.append((printed(fields[1]), printed(fields[0])))
    if not rows:
        sys.exit(f"frozen_except: no spare flop in {path}")
    print("except = [")
    for register, spare in sorted(rows):
        print(f"  # holds {register}, a new sink of the controller's clock leaf")
        print(f'  "{spare}",')
    print("]")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="eco_cells.txt of the ECO stage, or with --metal the spare flops' names")
    parser.add_argument("--macro", default="fakeram_", help="prefix of macro masters")
    parser.add_argument("--metal", action="store_true", help="the metal-only stage's spare flop names")
    args = parser.parse_args()
    if args.metal:
        return metal(args.cells)
    groups = {"added register": [], "moved": [], "removed": []}
    with open(args.cells) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("added", "moved", "removed", "resized"):
                sys.exit(f"frozen_except: cannot read line {number} of {args.cells}: {line.strip()}")
            kind, name, master = fields
            if master.startswith(args.macro) and kind != "resized":
                sys.exit(f"frozen_except: macro {name} ({master}) is {kind} by the ECO")
            if kind == "added" and FLOP.match(master):
                groups["added register"].append(name)
            elif kind in ("moved", "removed"):
                groups[kind].append(name)
    if not groups["added register"]:
        sys.exit(f"frozen_except: no added register in {args.cells}")
    print("except = [")
    for kind, names in groups.items():
        print(f"  # {kind}: {len(names)}")
        for name in sorted(names):
            print(f'  "{printed(name)}",')
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
