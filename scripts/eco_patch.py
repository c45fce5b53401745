#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eco_logic  # noqa: E402
import netlist  # noqa: E402
from eco_logic import plain, register_key  # noqa: E402

CONTROLLER = "u_inject_ctrl"
HELD = {"port:scan_en": 0}
ROUNDS = 30
FANOUT_FOR_PLACING = 24
LOAD_COST_UM = 2
# One new buffer drives the scan enables of the new registers (see run_patch).
SE_BUFFER = CONTROLLER + "/eco_se_buf"
SE_NET = CONTROLLER + "/eco_se"
SE_BUFFER_MASTER = "BUFx4f_ASAP7_75t_R"
# The patch is mapped for few cells; repair then speeds up what needs it.
AREA_SCRIPT = "+strash;dch,-f;map,-a;topo;dnsize"


def scan_twin(master):
    found = re.fullmatch(r"DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)", master)
    if not found:
        raise SystemExit(f"eco: no scan twin for {master}")
    return f"SDF{found.group(1)}x{found.group(2)}_ASAP7_75t_{found.group(3)}"


def local_name(name):
    return name.split("/", 1)[1] if "/" in name else name


def stem(name):
    text = local_name(name).split("$")[0]
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", text)).strip("_")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# A register's next value is its D pin, or the complement, by the master's
# next state with scan off.
def d_inverted(library, master):
    lib = library.cell(master)
    word = library.function(lib.state[3])({"D": 1, "SE": 0, "SI": 0}, 1)
    if lib.state[1].endswith("N"):
        word ^= 1
    return word == 0


# CHANGE
# Targets are the controller's registers and its output nets. A target whose
# word differs between the designs is changed, and one that the old design
# lacks is new. Targets with equal words are settled by the check of every
# target after the patch.
class Change:
    def __init__(self, old, new, library, vectors, in_controller, boundary):
        self.old = old
        self.new = new
        self.library = library
        self.mask = vectors.mask
        self.old_sim = eco_logic.Simulation(old, library, vectors, HELD)
        self.new_sim = eco_logic.Simulation(new, library, vectors, HELD)
        self.boundary = boundary
        old_flops = {register_key(cell.name): cell for cell in old.cells.values() if library.is_flop(cell.master)}
        self.flops = []
        self.changed_flops = []
        self.new_flops = []
        for cell in new.cells.values():
            if not (library.is_flop(cell.master) and in_controller(cell.name)):
                continue
            self.flops.append(cell)
            old_cell = old_flops.get(register_key(cell.name))
            if old_cell is None:
                self.new_flops.append(cell)
            elif self.old_sim.next_state(old_cell) != self.new_sim.next_state(cell):
                self.changed_flops.append((cell, old_cell))
        self.changed_outputs = [(new_net, old_net) for new_net, old_net in boundary
                                if self.new_sim.net(new_net) != self.old_sim.net(old_net)]

    # The old nets that carry the new cones' leaves: register outputs and
    # ports, and their copies through buffers and inverters. Outside the old
    # controller's cones they are not simulated otherwise.
    def leaf_nets(self):
        keys = cone_keys(self.new, self.library, [cell.pins["D"] for cell in self.flops] +
                         [new_net for new_net, _ in self.boundary])
        by_key = {}
        for cell in self.old.cells.values():
            if self.library.is_flop(cell.master):
                by_key["reg:" + register_key(cell.name)] = cell
        stack = []
        for key in keys:
            if key in by_key:
                cell = by_key[key]
                stack.extend(net for pin, net in cell.pins.items() if cell.directions[pin] == "OUTPUT")
            elif key.startswith("port:"):
                stack.extend(net for port, net in self.old.inputs.items() if "port:" + plain(port) == key)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            self.old_sim.net(net)
            for name, pin in self.old.loads.get(net, []):
                if name and is_buffer_or_inverter(self.library, self.old.cells[name].master):
                    cell = self.old.cells[name]
                    stack.extend(out for out_pin, out in cell.pins.items() if cell.directions[out_pin] == "OUTPUT")

    def roots(self):
        nets = [cell.pins["D"] for cell, _ in self.changed_flops]
        nets += [cell.pins["D"] for cell in self.new_flops]
        return nets + [new_net for new_net, _ in self.changed_outputs]

    def cone_size(self):
        seen = set()
        cells = set()
        stack = self.roots()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.new.driver.get(net)
            if not driver or not driver[0]:
                continue
            cell = self.new.cells[driver[0]]
            if self.library.cell(cell.master).state is not None:
                continue
            cells.add(cell.name)
            stack.extend(net for pin, net in cell.pins.items() if cell.directions[pin] != "OUTPUT")
        return len(cells)

    # Old nets whose word changes with the outputs: their fanout up to the
    # registers.
    def affected(self):
        nets = set()
        stack = [old_net for _, old_net in self.changed_outputs]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.old.loads.get(net, []):
                cell = self.old.cells.get(name) if name else None
                if cell is None or self.library.cell(cell.master).state is not None:
                    continue
                stack.extend(out for out_pin, out in cell.pins.items() if cell.directions[out_pin] == "OUTPUT")
        return nets


# PATCH
# Each net of a changed cone is carried by an existing net with the same
# word, by an inverter on an existing net with the complement, or by a copy
# of its driver on inputs found the same way.
class Patch:
    def __init__(self, change, prefix, excluded, distance):
        self.change = change
        self.old = change.old
        self.new = change.new
        self.library = change.library
        self.prefix = prefix
        self.distance = distance
        self.lines = []
        self.memo = {}
        self.created = []
        self.matches = set()
        self.new_qn = {}
        self.flop_names = {}
        self.removed = []
        self.redriven = []
        self.reused = {}
        self.names = set(self.old.cells) | set(self.old.driver) | set(self.old.loads)
        change.leaf_nets()
        self.index = {}
        for net, word in change.old_sim.value.items():
            if net in excluded or net in self.old.clock_nets or net not in self.old.driver:
                continue
            self.index.setdefault(word, []).append(net)

    def unique(self, name):
        base = name
        count = 1
        while name in self.names:
            name = f"{base}_{count}"
            count += 1
        self.names.add(name)
        return name

    def add_cell(self, name, master):
        self.lines.append(("cell", name, master))
        self.created.append(name)

    def add_net(self, name):
        self.lines.append(("net", name))

    def connect(self, cell, pin, net):
        self.lines.append(("connect", cell, pin, net))

    def new_flop(self, cell, name):
        name = self.unique(name)
        self.add_cell(name, scan_twin(cell.master))
        qn = self.unique(f"{self.prefix}eco_{stem(cell.name)}_qn")
        self.add_net(qn)
        self.connect(name, "QN", qn)
        self.new_qn[cell.pins["QN"]] = qn
        self.flop_names[cell.name] = name
        return name

    def inverter(self, source):
        name = self.unique(f"{self.prefix}eco_not_{len(self.created)}")
        result = self.unique(f"{name}_y")
        self.add_cell(name, "$_NOT_")
        self.add_net(result)
        self.connect(name, "A", source)
        self.connect(name, "Y", result)
        return result

    def pick(self, nets):
        return min(nets, key=lambda net: (self.distance(net), net))

    def realise(self, net, output=None):
        if output is None and net in self.memo:
            return self.memo[net]
        if net in self.new_qn:
            return self.new_qn[net]
        if net in ("1'b0", "1'b1"):
            return net
        word = self.change.new_sim.net(net)
        mask = self.change.mask
        driver = self.new.driver.get(net)
        if output is None and word not in (0, mask):
            found = self.index.get(word)
            if found:
                chosen = self.pick(found)
                self.matches.add((net, chosen, False))
                self.memo[net] = chosen
                return chosen
            found = self.index.get((~word) & mask)
            if found:
                chosen = self.pick(found)
                self.matches.add((net, chosen, True))
                self.memo[net] = self.inverter(chosen)
                return self.memo[net]
        if not driver or not driver[0]:
            raise SystemExit(f"eco: {net} of the new netlist has no counterpart in the database")
        cell = self.new.cells[driver[0]]
        if self.library.cell(cell.master).state is not None:
            raise SystemExit(f"eco: register output {net} of the new netlist has no counterpart in the database")
        # Buffers of the new netlist are left for repair to place where
        # the layout needs them.
        if output is None and self.library.is_buffer(cell.master):
            self.memo[net] = self.realise(next(pin_net for pin, pin_net in cell.pins.items()
                                               if cell.directions[pin] != "OUTPUT"))
            return self.memo[net]
        name = self.unique(f"{self.prefix}eco_{stem(cell.name)}")
        self.add_cell(name, cell.master)
        result = output
        if result is None:
            result = self.unique(f"{name}_y")
            self.add_net(result)
            self.memo[net] = result
        for pin, pin_net in sorted(cell.pins.items()):
            if cell.directions[pin] == "OUTPUT":
                if pin_net == net:
                    self.connect(name, pin, result)
                continue
            self.connect(name, pin, self.realise(pin_net))
        return result

    # Old drivers of re-driven outputs let go of their nets first; the new
    # logic then takes its pins, and what is left without a load is swept.
    def ordered(self):
        releases = []
        for old_net in self.redriven:
            driver = self.old.driver.get(old_net)
            if driver and driver[0]:
                releases.append(("disconnect", driver[0], driver[1]))
        creations = [line for line in self.lines if line[0] in ("cell", "net")]
        connections = [line for line in self.lines if line[0] not in ("cell", "net")]
        return creations + releases + connections

    def finish(self):
        self.lines = self.ordered()
        candidates = apply_lines(self.old, self.library, self.lines)
        self.removed = sweep(self.old, self.library, candidates)
        self.lines += [("remove", name) for name in self.removed]


def apply_lines(design, library, lines):
    lost = []
    for line in lines:
        if line[0] == "cell":
            design.cells[line[1]] = eco_logic.Cell(line[1], line[2])
        elif line[0] == "connect":
            cell = design.cells[line[1]]
            if line[2] in cell.pins:
                driver = design.driver.get(design.disconnect(cell, line[2]))
                if driver and driver[0]:
                    lost.append(driver[0])
            direction = "OUTPUT" if line[2] in library.cell(cell.master).outputs else "INPUT"
            design.connect(cell, line[2], line[3], direction)
        elif line[0] == "disconnect":
            design.disconnect(design.cells[line[1]], line[2])
            lost.append(line[1])
        elif line[0] == "remove":
            design.remove(line[1])
    return lost


def sweep(design, library, candidates):
    removed = []
    stack = list(candidates)
    while stack:
        name = stack.pop()
        cell = design.cells.get(name)
        if cell is None or library.cell(cell.master).state is not None:
            continue
        outputs = [net for pin, net in cell.pins.items() if cell.directions[pin] == "OUTPUT"]
        if not outputs or any(design.loads.get(net) for net in outputs):
            continue
        inputs = [net for pin, net in cell.pins.items() if cell.directions[pin] != "OUTPUT"]
        design.remove(name)
        removed.append(name)
        for net in inputs:
            driver = design.driver.get(net)
            if driver and driver[0] and not design.loads.get(net):
                stack.append(driver[0])
    return removed


# MAPPING
# Every combinational cell of the patch goes through abc as one small module,
# written as the cells' Boolean functions. Its inputs are database nets and new
# register outputs, its outputs the nets that the patch drives outside it.
def map_patch(patch, work, library):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    masters = {line[1]: line[2] for line in patch.lines if line[0] == "cell"}
    new_nets = {line[1] for line in patch.lines if line[0] == "net"}
    logic = {name for name, master in masters.items() if library.cell(master).state is None}
    pins = {}
    driven = set()
    read_outside = set()
    for line in patch.lines:
        if line[0] != "connect":
            continue
        cell, pin, net = line[1:]
        lib = library.cell(masters.get(cell) or patch.old.cells[cell].master)
        if cell in logic:
            pins.setdefault(cell, {})[pin] = net
            if pin in lib.outputs:
                driven.add(net)
        elif pin not in lib.outputs:
            read_outside.add(net)
    constants = ("1'b0", "1'b1")
    if read_outside & set(constants):
        raise SystemExit("eco: the patch ties a register input to a constant")
    inputs = sorted({net for cell in logic for pin, net in pins[cell].items()
                     if pin not in library.cell(masters[cell]).outputs and net not in driven and net not in constants})
    outputs = sorted(net for net in driven if net in read_outside or net not in new_nets)
    ports = {net: f"i{index}" for index, net in enumerate(inputs)}
    ports.update({net: f"o{index}" for index, net in enumerate(outputs)})
    wires = {}

    def wire(net):
        if net in ports or net in constants:
            return ports.get(net, net)
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    assigns = []
    for name in sorted(logic):
        lib = library.cell(masters[name])
        names = {pin: wire(net) for pin, net in pins[name].items() if pin not in lib.outputs}
        for pin, net in pins[name].items():
            if pin in lib.outputs:
                assigns.append(f"  assign {wire(net)} = {eco_logic.verilog_function(lib.outputs[pin], names)};")
    body = [f"module patch ({', '.join(ports.values())});"]
    body += [f"  input {ports[net]};" for net in inputs]
    body += [f"  output {ports[net]};" for net in outputs]
    body += [f"  wire {name};" for name in wires.values()] + assigns + ["endmodule"]
    (work / "patch_gates.v").write_text("\n".join(body) + "\n")

    environment = dict(os.environ, PATCH_GATES=str(work / "patch_gates.v"),
                       PATCH_ABC_SCRIPT=os.environ.get("PATCH_ABC_SCRIPT", AREA_SCRIPT),
                       PATCH_MAPPED=str(work / "patch_mapped.v"), PATCH_WORK=str(work))
    script = Path(__file__).resolve().parent.parent / "flow" / "eco_map.tcl"
    result = subprocess.run(["yosys", "-q", "-l", str(work / "map.log"), "-c", str(script)],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"eco: mapping the patch failed, see {work / 'map.log'}")

    mapped = netlist.read(str(work / "patch_mapped.v"))["patch"]
    if mapped.assigns:
        raise SystemExit(f"eco: the mapped patch joins nets without a cell, see {work / 'patch_mapped.v'}")
    reverse = {port: net for net, port in ports.items()}
    inner = {}

    def database_net(bit):
        name = netlist.bit_name(bit)
        if name in reverse:
            return reverse[name]
        if bit[0] == "const":
            raise SystemExit("eco: a mapped gate has a constant input")
        if name not in inner:
            inner[name] = patch.unique(f"{patch.prefix}eco_w{len(inner)}")
        return inner[name]

    kept = [line for line in patch.lines
            if not (line[0] in ("cell", "connect") and line[1] in logic)
            and not (line[0] == "net" and line[1] not in read_outside and line[1] in driven)]
    created = [name for name in patch.created if name not in logic]
    cells = []
    connections = []
    for instance in mapped.instances:
        name = patch.unique(f"{patch.prefix}eco_{len(created)}")
        created.append(name)
        cells.append(("cell", name, instance.master))
        for pin, bits in sorted(instance.pins.items()):
            connections.append(("connect", name, pin, database_net(bits[0])))
    nets = [("net", net) for net in inner.values()]
    patch.lines = nets + cells + kept + connections
    patch.created = created
    return len(mapped.instances)


# PROOF
# The patched design's registers and outputs against the reference netlist,
# with every register cut and named by its key. Yosys reads the cells'
# Liberty functions and SAT proves the miter.
def write_cone(design, library, points):
    wires = {}
    body = []
    leaves = {}

    def wire(net):
        if net not in wires:
            wires[net] = f"n{len(wires)}"
        return wires[net]

    def leaf(key):
        name = "l_" + re.sub(r"[^A-Za-z0-9_]", "_", key)
        leaves[name] = key
        return name

    seen = set()
    stack = [net for _, net, _ in points]
    cells = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if not driver:
            constant = "1'b1" if net == "1'b1" else "1'b0"
            body.append(f"  assign {wire(net)} = {constant};")
            continue
        if not driver[0]:
            key = "port:" + plain(driver[1])
            value = "1'b0" if key in HELD else leaf(key)
            body.append(f"  assign {wire(net)} = {value};")
            continue
        cell = design.cells[driver[0]]
        lib = library.cell(cell.master)
        if lib.state is not None and lib.state[0] == "ff":
            state = lib.state[1]
            name = leaf("reg:" + register_key(cell.name))
            true = (lib.outputs[driver[1]] == state) != state.endswith("N")
            body.append(f"  assign {wire(net)} = {name if true else '~' + name};")
            continue
        if lib.state is not None or lib.outputs.get(driver[1]) is None:
            body.append(f"  assign {wire(net)} = {leaf(f'out:{plain(cell.name)}/{driver[1]}')};")
            continue
        cells.append(cell)
        stack.extend(pin_net for pin, pin_net in cell.pins.items() if cell.directions[pin] != "OUTPUT")
    for index, cell in enumerate(cells):
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(cell.pins.items()))
        master = f"\\{cell.master} " if cell.master.startswith("$") else cell.master
        body.append(f"  {master} c{index} ({connections});")
    outputs = []
    for label, net, inverted in points:
        name = "p_" + re.sub(r"[^A-Za-z0-9_]", "_", label)
        outputs.append(name)
        body.append(f"  assign {name} = {'~' if inverted else ''}{wire(net)};")
    return leaves, outputs, wires, body


def prove(work, library, sides):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    written = [(module,) + write_cone(design, library, points) for module, design, points in sides]
    keys = {**written[0][1], **written[1][1]}
    every_leaf = sorted(keys)
    masters = set()
    for module, leaves, outputs, wires, body in written:
        lines = [f"module {module} ({', '.join(every_leaf + outputs)});"]
        lines += [f"  input {name};" for name in every_leaf]
        lines += [f"  output {name};" for name in outputs]
        lines += [f"  wire {name};" for name in wires.values()]
        lines += body + ["endmodule"]
        (work / f"{module}.v").write_text("\n".join(lines) + "\n")
        masters |= set(re.findall(r"^  (\w+) c\d+ \(", "\n".join(body), re.MULTILINE))
    paths = sorted({library.sources[master] for master in masters if master in library.sources})
    reads = "\n".join(f"read_liberty -ignore_miss_func {path}" for path in paths)
    (work / "prove.ys").write_text(f"""{reads}
read_verilog -icells {work / 'gold.v'}
read_verilog -icells {work / 'gate.v'}
flatten
opt_clean
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -prove trigger 0 -set-def-inputs -show-ports miter
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "prove.log"), "-s", str(work / "prove.ys")],
                            capture_output=True, text=True)
    log = (work / "prove.log").read_text()
    if result.returncode == 0 and "SUCCESS" in log:
        return True, []
    if "model found: FAIL" not in log:
        raise SystemExit(f"eco: the proof did not run, see {work / 'prove.log'}")
    values = {}
    for found in re.finditer(r"^\s+\\(\S+)\s+\S+\s+\S+\s+([01])\s*$", log.split("model found: FAIL")[1], re.MULTILINE):
        values[found.group(1)] = found.group(2)
    failing = sorted(name[len("gold_p_"):] for name, value in values.items()
                     if name.startswith("gold_p_") and values.get("gate_p_" + name[len("gold_p_"):]) != value)
    return False, failing


def proof_sides(reference, patched, library, in_controller, boundary, flop_names):
    by_key = {register_key(cell.name): cell for cell in patched.cells.values() if library.is_flop(cell.master)}
    gold = []
    gate = []
    for cell in reference.cells.values():
        if not (library.is_flop(cell.master) and in_controller(cell.name)):
            continue
        key = register_key(cell.name)
        target = by_key.get(key) or by_key.get(register_key(flop_names.get(cell.name, "")))
        if target is None:
            raise SystemExit(f"eco: register {key} is missing from the patched design")
        gold.append((key, cell.pins["D"], d_inverted(library, cell.master)))
        gate.append((key, target.pins["D"], d_inverted(library, target.master)))
    for reference_net, old_net in boundary:
        gold.append(("out:" + plain(reference_net), reference_net, False))
        gate.append(("out:" + plain(reference_net), old_net, False))
    return [("gold", reference, gold), ("gate", patched, gate)]


# DERIVATION
# Simulation proposes the patch, and z3 checks every register and output of
# the patched copy against the new netlist. Each counterexample joins the
# vectors and the patch is derived again, until none is left.
def target_pairs(change, patched, flop_names):
    library = change.library
    by_key = {register_key(cell.name): cell for cell in patched.cells.values() if library.is_flop(cell.master)}
    pairs = []
    for cell in change.flops:
        target = by_key.get(register_key(cell.name)) or by_key[register_key(flop_names[cell.name])]
        inverted = d_inverted(library, cell.master) != d_inverted(library, target.master)
        pairs.append((("new", cell.pins["D"]), ("old", target.pins["D"]), inverted))
    for new_net, old_net in change.boundary:
        pairs.append((("new", new_net), ("old", old_net), False))
    return pairs


# Random vectors rarely meet the conditions that the change is about. The
# vectors on which a changed register differs are kept as seeds, and each
# gets mutants with a few of the controller's leaves flipped.
FOCUS_SEEDS = 256
FOCUS_MUTANTS = 15


def cone_keys(design, library, nets):
    keys = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if not driver:
            continue
        if not driver[0]:
            keys.add("port:" + plain(driver[1]))
            continue
        cell = design.cells[driver[0]]
        lib = library.cell(cell.master)
        if lib.state is not None and lib.state[0] == "ff":
            keys.add("reg:" + register_key(cell.name))
        elif lib.state is not None or lib.outputs.get(driver[1]) is None:
            keys.add(f"out:{plain(cell.name)}/{driver[1]}")
        else:
            stack.extend(pin_net for pin, pin_net in cell.pins.items() if cell.directions[pin] != "OUTPUT")
    return sorted(keys)


def focus(change, vectors):
    difference = 0
    for cell, old_cell in change.changed_flops:
        difference |= change.old_sim.next_state(old_cell) ^ change.new_sim.next_state(cell)
    for new_net, old_net in change.changed_outputs:
        difference |= change.old_sim.net(old_net) ^ change.new_sim.net(new_net)
    positions = [index for index in range(vectors.width) if difference >> index & 1]
    if not positions:
        return 0
    step = max(1, len(positions) // FOCUS_SEEDS)
    keys = cone_keys(change.new, change.library, [cell.pins["D"] for cell in change.flops] +
                     [new_net for new_net, _ in change.boundary])
    generator = random.Random(1)
    added = 0
    for position in positions[::step][:FOCUS_SEEDS]:
        seed = {key: vectors.word(key) >> position & 1 for key in keys}
        vectors.add(seed)
        added += 1
        for _ in range(FOCUS_MUTANTS):
            vectors.add({key: bit ^ (generator.random() < 0.125) for key, bit in seed.items()})
            added += 1
    return added


def derive(old, new, library, work, build, in_controller, boundary):
    Path(work).mkdir(parents=True, exist_ok=True)
    vectors = eco_logic.Vectors()
    added = focus(Change(old, new, library, vectors, in_controller, boundary), vectors)
    print(f"eco: {added} vectors focused on the change")
    for round in range(1, ROUNDS + 1):
        change, patch = build(old, new, vectors)
        patched = old.copy()
        apply_lines(patched, library, patch.ordered())
        encoder = eco_logic.Encoder(library, HELD, {"new": new, "old": patched})
        outcomes = encoder.check(target_pairs(change, patched, patch.flop_names), str(Path(work) / "targets.smt2"))
        failing = [outcome for outcome in outcomes if outcome is not None]
        print(f"eco: round {round}: {len(patch.created)} cells, "
              f"{len(failing)} of {len(outcomes)} registers and outputs differ")
        if not failing:
            return change, patch, round
        for outcome in failing:
            vectors.add(outcome)
    raise SystemExit(f"eco: registers still differ after {ROUNDS} rounds")


# The patch for one set of vectors: the new registers, and the cones of the
# changed registers and outputs.
def build_patch(old, new, library, vectors, in_controller, boundary, prefix, distance, excluded):
    change = Change(old, new, library, vectors, in_controller, boundary)
    patch = Patch(change, prefix, excluded(change), distance)
    for cell in change.new_flops:
        patch.new_flop(cell, prefix + escaped(local_name(cell.name)))
    for cell in change.new_flops:
        patch.connect(patch.flop_names[cell.name], "D", patch.realise(cell.pins["D"]))
    for cell, old_cell in change.changed_flops:
        patch.connect(old_cell.name, "D", patch.realise(cell.pins["D"]))
    for new_net, old_net in change.changed_outputs:
        patch.realise(new_net, output=old_net)
        patch.redriven.append(old_net)
    return change, patch


# REPORT
def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def grouped(names):
    groups = {}
    for name in names:
        key = re.sub(r"\[\d+\]", "[*]", local_name(plain(name)).split("$")[0])
        groups[key] = groups.get(key, 0) + 1
    return [f"  {key}: {count}" for key, count in sorted(groups.items())]


def describe(change, patch, generic_cells, title):
    masters = {}
    for line in patch.lines:
        if line[0] == "cell":
            masters[line[2]] = masters.get(line[2], 0) + 1
    rows = [
        ["controller registers", len(change.flops)],
        ["registers changed", len(change.changed_flops)],
        ["registers new", len(change.new_flops)],
        ["outputs", len(change.boundary)],
        ["outputs changed", len(change.changed_outputs)],
        ["cells in the new cones", change.cone_size()],
        ["cells before mapping", generic_cells],
        ["existing nets reused", len({old for _, old, _ in patch.matches})],
        ["cells added", len(patch.created)],
        ["freed cells reused", len(patch.reused)],
        ["cells removed", len(patch.removed)],
    ]
    lines = [title, ""] + table(rows, ["item", "count"])
    lines += ["", "Changed registers:"] + grouped(cell.name for cell, _ in change.changed_flops)
    lines += ["", "New registers:"] + grouped(cell.name for cell in change.new_flops)
    lines += ["", "Changed outputs:"] + grouped(net for net, _ in change.changed_outputs)
    lines += ["", "Cells added:"] + [f"  {master}: {count}" for master, count in sorted(masters.items())]
    return lines


def complete(change, patch, library, work, reference, in_controller, boundary):
    generic_cells = sum(1 for line in patch.lines if line[0] == "cell")
    map_patch(patch, work, library)
    patch.finish()
    proved, failing = prove(work, library, proof_sides(reference, change.old, library, in_controller, boundary,
                                                       patch.flop_names))
    if not proved:
        raise SystemExit(f"eco: the patched design differs from the reference at {', '.join(failing[:8])}")
    return generic_cells


# DIFF
# The two controllers alone, with their ports as leaves: the patch that the
# database would need if every net of the old controller were still there.
def run_diff(args):
    library = eco_logic.Library(args.liberty)
    old = eco_logic.from_verilog(args.old, library)
    new = eco_logic.from_verilog(args.new, library)
    reference = eco_logic.from_verilog(args.reference, library)
    boundary = [(new.outputs[port], old.outputs[port]) for port in new.outputs]

    def build(old, new, vectors):
        change, patch = build_patch(old, new, library, vectors, lambda name: True, boundary, "",
                                    lambda net: 0, lambda change: set())
        for cell in change.new_flops:
            patch.connect(patch.flop_names[cell.name], "CLK", old.inputs["clk"])
        return change, patch

    change, patch, rounds = derive(old, new, library, args.work, build, lambda name: True, boundary)
    reference_boundary = [(reference.outputs[port], old.outputs[port]) for port in reference.outputs]
    generic_cells = complete(change, patch, library, args.work, reference, lambda name: True, reference_boundary)
    lines = describe(change, patch, generic_cells, f"Controller change from {args.old} to {args.new}")
    lines += ["", f"Every register and output of the patched old controller checked by z3 after {rounds} "
              f"rounds of simulation, and proved equal to {args.reference} by SAT."]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# PLACES
# Each new cell starts at the mean place of the cells that it connects to,
# the new ones among them being placed in turn, inside the controller's
# region. Nets of many pins (clock, scan enable, reset) do not pull.
def estimate_places(design, created, region, rounds=30):
    places = {}
    centre = ((region[0] + region[2]) // 2, (region[1] + region[3]) // 2)
    for name in created:
        places[name] = centre
    neighbours = {name: [] for name in created}
    for name in created:
        for pin, net in design.cells[name].pins.items():
            members = [cell for cell, _ in design.loads.get(net, []) if cell]
            driver = design.driver.get(net)
            if driver and driver[0]:
                members.append(driver[0])
            if len(members) > FANOUT_FOR_PLACING:
                continue
            neighbours[name] += [member for member in members if member != name]
    for _ in range(rounds):
        for name in created:
            points = []
            for member in neighbours[name]:
                if member in places:
                    points.append(places[member])
                elif member in design.cells:
                    cell = design.cells[member]
                    points.append((cell.x, cell.y))
            if points:
                x = sum(point[0] for point in points) // len(points)
                y = sum(point[1] for point in points) // len(points)
                places[name] = (min(max(x, region[0]), region[2]), min(max(y, region[1]), region[3]))
    return places


# SCAN ENABLE
# The nets that carry the scan_en port through buffers alone.
def scan_enable_nets(design, library):
    start = design.inputs.get("scan_en")
    if start is None:
        raise SystemExit("eco: the database has no port scan_en")
    nets = []
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append(net)
        for cell_name, _ in design.loads.get(net, []):
            if not cell_name:
                continue
            cell = design.cells[cell_name]
            if library.is_buffer(cell.master):
                stack += [out for pin, out in cell.pins.items() if cell.directions.get(pin) == "OUTPUT"]
    return nets


# REUSE
# A cell that the sweep frees is taken for an added cell of the same master
# where one is needed, so that it keeps its place and only its pins change.
def reuse_removed(patch, original, places, library):
    def family(master):
        return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)

    pool = {}
    for name in patch.removed:
        cell = original.cells[name]
        pool.setdefault(family(cell.master), []).append(cell)
    masters = {line[1]: line[2] for line in patch.lines if line[0] == "cell"}
    mapping = {}
    swaps = []
    for name in sorted(patch.created):
        master = masters[name]
        candidates = pool.get(family(master))
        if library.cell(master).state is not None or not candidates:
            continue
        x, y = places[name]
        chosen = min(candidates, key=lambda cell: (cell.master != master, abs(cell.x - x) + abs(cell.y - y),
                                                   cell.name))
        candidates.remove(chosen)
        mapping[name] = chosen.name
        if chosen.master != master:
            swaps.append(("master", chosen.name, master))
    reused = set(mapping.values())
    releases = [("disconnect", old_name, pin) for old_name in sorted(reused) for pin in original.cells[old_name].pins]
    lines = []
    for line in patch.lines:
        if (line[0] == "cell" and line[1] in mapping) or (line[0] == "remove" and line[1] in reused):
            continue
        if line[0] in ("connect", "disconnect") and line[1] in mapping:
            line = (line[0], mapping[line[1]]) + tuple(line[2:])
        if line[0] == "disconnect" and line[1] in reused:
            continue
        lines.append(line)
    first = next(index for index, line in enumerate(lines) if line[0] in ("connect", "disconnect"))
    patch.lines = lines[:first] + swaps + releases + lines[first:]
    patch.created = [name for name in patch.created if name not in mapping]
    patch.removed = [name for name in patch.removed if name not in reused]
    patch.reused = mapping
    for name, old_name in mapping.items():
        cell = patch.old.cells.pop(name)
        cell.name = old_name
        cell.x = original.cells[old_name].x
        cell.y = original.cells[old_name].y
        patch.old.cells[old_name] = cell
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "OUTPUT":
                patch.old.driver[net] = (old_name, pin)
            else:
                patch.old.loads[net] = [(old_name if entry == (name, pin) else entry[0], entry[1])
                                        for entry in patch.old.loads[net]]
    return len(mapping)


# SCAN CHAINS
def is_buffer_or_inverter(library, master):
    lib = library.cell(master)
    if lib.state is not None or len(lib.inputs) != 1 or len(lib.outputs) != 1:
        return False
    function = (next(iter(lib.outputs.values())) or "").replace(" ", "").replace("(", "").replace(")", "")
    return function in (lib.inputs[0], "!" + lib.inputs[0])


# The scan input that a net reaches through buffers and inverters: an
# instance's SI pin, or an output port.
def scan_successor(design, library, net):
    stack = [net]
    seen = set()
    found = []
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell_name, pin in design.loads.get(current, []):
            if not cell_name:
                if plain(pin).startswith("scan_out"):
                    found.append(("", pin))
                continue
            cell = design.cells[cell_name]
            if pin == "SI":
                found.append((cell_name, pin))
            elif is_buffer_or_inverter(library, cell.master):
                stack.extend(out for out_pin, out in cell.pins.items() if cell.directions[out_pin] == "OUTPUT")
    return found


def trace_chains(design, library):
    chains = {}
    for port, net in design.inputs.items():
        found = re.fullmatch(r"scan_in\[(\d+)\]", plain(port))
        if not found:
            continue
        flops = []
        current = net
        while True:
            successors = scan_successor(design, library, current)
            if len(successors) != 1:
                raise SystemExit(f"eco: chain {found.group(1)} branches or ends early after {len(flops)} flops")
            cell_name, pin = successors[0]
            if not cell_name:
                break
            flops.append(cell_name)
            if len(flops) > 100000:
                raise SystemExit("eco: a scan chain loops")
            current = design.cells[cell_name].pins["QN"]
        chains[int(found.group(1))] = flops
    return chains


# PATCH OF THE DATABASE
def controller_boundary(path, old):
    modules = netlist.read(path)
    top = netlist.top_module(modules)
    instance = next((item for item in top.instances if item.name == CONTROLLER), None)
    if instance is None or instance.master not in modules:
        raise SystemExit(f"eco: no instance {CONTROLLER} of a kept module in {path}")
    module = modules[instance.master]
    by_plain = {plain(net): net for net in set(old.driver) | set(old.loads)}
    pairs = []
    for pin, bits in instance.pins.items():
        if module.directions.get(pin) != "output":
            continue
        for bit in bits:
            name = netlist.bit_name(bit)
            if name not in by_plain:
                raise SystemExit(f"eco: output net {name} of {CONTROLLER} is not in the database")
            pairs.append((name, by_plain[name]))
    return pairs


def run_patch(args):
    library = eco_logic.Library(args.liberty)
    old = eco_logic.from_dump(args.dump, library)
    new = eco_logic.from_verilog(args.netlist, library)
    if old.region is None:
        raise SystemExit("eco: the database has no region for the controller")
    boundary = [(new.resolve(name), old_net) for name, old_net in controller_boundary(args.netlist, old)]
    prefix = CONTROLLER + "/"

    def in_controller(name):
        return name.startswith(prefix)

    region = old.region
    anchor = ((region[0] + region[2]) // 2, (region[1] + region[3]) // 2)

    # Of the nets that carry a signal, the one driven nearest the region, and
    # with few loads: a net that gains a pin loses all its wires.
    def distance(net):
        driver = old.driver.get(net)
        if not driver or not driver[0]:
            return 1 << 40
        cell = old.cells[driver[0]]
        return abs(cell.x - anchor[0]) + abs(cell.y - anchor[1]) + LOAD_COST_UM * old.dbu * len(old.loads.get(net, []))

    def build(old, new, vectors):
        return build_patch(old, new, library, vectors, in_controller, boundary, prefix, distance,
                           lambda change: change.affected())

    chains = trace_chains(old, library)
    change, patch, rounds = derive(old, new, library, args.work, build, in_controller, boundary)
    generic_cells = complete(change, patch, library, args.work, new, in_controller, boundary)

    # Every register of the block and every output port, by simulation.
    vectors = eco_logic.Vectors()
    patched_sim = eco_logic.Simulation(old, library, vectors, HELD)
    new_sim = eco_logic.Simulation(new, library, vectors, HELD)
    patched_flops = {register_key(cell.name): cell for cell in old.cells.values() if library.is_flop(cell.master)}
    differences = []
    for cell in new.cells.values():
        if library.is_flop(cell.master):
            other = patched_flops.get(register_key(cell.name)) or patched_flops.get(
                register_key(patch.flop_names.get(cell.name, "")))
            if other is None or patched_sim.next_state(other) != new_sim.next_state(cell):
                differences.append(register_key(cell.name))
    for port, net in new.outputs.items():
        if port in old.outputs and not port.startswith("scan_out") and \
                patched_sim.net(old.outputs[port]) != new_sim.net(net):
            differences.append(port)
    if differences:
        raise SystemExit(f"eco: the patched database differs from the netlist at {differences[:8]}")

    # Clock and scan enable of each new register: those of the nearest
    # register of the controller.
    original = eco_logic.from_dump(args.dump, library)
    reused = reuse_removed(patch, original, estimate_places(old, patch.created, region), library)
    places = estimate_places(old, patch.created, region)
    controller_flops = [cell for cell in old.cells.values()
                        if in_controller(cell.name) and library.is_flop(cell.master) and cell.name not in places]
    extra = []
    new_flop_names = [patch.flop_names[cell.name] for cell in change.new_flops]
    for name in new_flop_names:
        x, y = places[name]
        nearest = min(controller_flops, key=lambda cell: (abs(cell.x - x) + abs(cell.y - y), cell.name))
        extra.append(("connect", name, "CLK", nearest.pins["CLK"]))

    # Scan enable of the new registers: one new buffer drives them all. A net
    # that gains a pin loses all its wires; in the first runs on R9's layout
    # the registers took the scan enable of their nearest controller register,
    # on three scan-enable nets of 51 to 58 loads each, whose rerouted wires in
    # the controller's crowded region doubled (net3043: 68.8 um to 141.6 um)
    # and left the scan-enable pins downstream over the slew limit. The
    # buffer's input is the net of the scan-enable buffer tree (from the port
    # through buffers only, so of the port's polarity) driven nearest the new
    # registers, each load counting LOAD_COST_UM.
    if SE_BUFFER in original.cells or SE_NET in original.driver or SE_NET in original.loads:
        raise SystemExit(f"eco: the database already has {SE_BUFFER} or {SE_NET}")
    se_nets = scan_enable_nets(original, library)
    if not se_nets:
        raise SystemExit("eco: no net of the scan-enable tree in the database")
    se_x = sum(places[name][0] for name in new_flop_names) // max(len(new_flop_names), 1)
    se_y = sum(places[name][1] for name in new_flop_names) // max(len(new_flop_names), 1)

    def se_cost(net):
        driver = original.driver[net]
        if not driver[0]:
            return 1 << 40
        cell = original.cells[driver[0]]
        return abs(cell.x - se_x) + abs(cell.y - se_y) + LOAD_COST_UM * original.dbu * len(original.loads.get(net, []))

    se_source = min(se_nets, key=lambda net: (se_cost(net), net))
    extra.append(("net", SE_NET))
    extra.append(("cell", SE_BUFFER, SE_BUFFER_MASTER))
    extra.append(("connect", SE_BUFFER, "A", se_source))
    extra.append(("connect", SE_BUFFER, "Y", SE_NET))
    for name in new_flop_names:
        extra.append(("connect", name, "SE", SE_NET))
    places[SE_BUFFER] = (se_x, se_y)
    print(f"eco: scan enable of the {len(new_flop_names)} new registers by {SE_BUFFER} from {se_source} "
          f"({len(original.loads.get(se_source, []))} loads before)")

    # The new registers join the chain of the nearest controller register
    # that has a register after it, in a greedy path from there.
    chain_of = {flop: (index, position) for index, flops in chains.items() for position, flop in enumerate(flops)}
    centre_x = sum(places[name][0] for name in new_flop_names) // max(len(new_flop_names), 1)
    centre_y = sum(places[name][1] for name in new_flop_names) // max(len(new_flop_names), 1)
    hosts = [cell for cell in controller_flops if cell.name in chain_of
             and chain_of[cell.name][1] + 1 < len(chains[chain_of[cell.name][0]])]
    host = min(hosts, key=lambda cell: (abs(cell.x - centre_x) + abs(cell.y - centre_y), cell.name))
    index, position = chain_of[host.name]
    successor = old.cells[chains[index][position + 1]]
    order = []
    point = (host.x, host.y)
    left = list(new_flop_names)
    while left:
        following = min(left, key=lambda name: (abs(places[name][0] - point[0]) + abs(places[name][1] - point[1]), name))
        order.append(following)
        left.remove(following)
        point = places[following]
    scan_net = successor.pins["SI"]
    for name in order:
        extra.append(("connect", name, "SI", scan_net))
        scan_net = next(line[3] for line in patch.lines if line[0] == "connect" and line[1] == name and line[2] == "QN")
    extra.append(("connect", successor.name, "SI", scan_net))
    places_lines = [("place", name, str(x), str(y)) for name, (x, y) in sorted(places.items())]

    with open(args.patch, "w") as handle:
        for line in patch.lines + extra + places_lines:
            handle.write("\t".join(line) + "\n")

    # Chain report with the longer chain.
    report_lines = []
    for line in Path(args.chains).read_text().splitlines():
        found = re.match(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$", line.strip())
        if not found:
            raise SystemExit(f"eco: cannot read '{line}' in {args.chains}")
        number = int(found.group(1))
        if len(chains.get(number, [])) != int(found.group(3)):
            raise SystemExit(f"eco: chain {number} has {len(chains.get(number, []))} flops in the database "
                             f"and {found.group(3)} in {args.chains}")
        length = int(found.group(3)) + (len(order) if number == index else 0)
        report_lines.append(f"chain {number} {found.group(2)} {length} {found.group(4)} {found.group(5)}")
    Path(args.chains_out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.chains_out).write_text("\n".join(report_lines) + "\n")

    lines = describe(change, patch, generic_cells, f"Barrier-rule patch of {args.dump} to {args.netlist}")
    lines += ["", f"Every register and output of the patched controller checked by z3 after {rounds} rounds of "
              f"simulation, and proved equal to the netlist by SAT; every register of the block agrees in simulation.",
              "", f"The {len(order)} new registers join chain {index} after {plain(host.name)}, "
              f"ahead of {plain(successor.name)}."]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# CHECK
# The database as written against the netlist: the controller's registers
# and outputs by SAT, every register of the block by simulation.
def rename_cells(design, names):
    for old_name, new_name in names.items():
        cell = design.cells.pop(old_name, None)
        if cell is None or new_name in design.cells:
            raise SystemExit(f"eco check: cannot rename {old_name} to {new_name}")
        cell.name = new_name
        design.cells[new_name] = cell
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "OUTPUT":
                design.driver[net] = (new_name, pin)
            else:
                design.loads[net] = [(new_name if entry == (old_name, pin) else entry[0], entry[1])
                                     for entry in design.loads[net]]


def run_check(args):
    library = eco_logic.Library(args.liberty)
    old = eco_logic.from_dump(args.dump, library)
    # Registers that sit in cells of other names (the metal-only change's
    # spare flops) are compared under their register's name.
    if args.names:
        rename_cells(old, dict(line.split("\t") for line in Path(args.names).read_text().splitlines() if line))
    new = eco_logic.from_verilog(args.netlist, library)
    boundary = [(new.resolve(name), old_net) for name, old_net in controller_boundary(args.netlist, old)]
    prefix = CONTROLLER + "/"
    proved, failing = prove(args.work, library, proof_sides(new, old, library, lambda name: name.startswith(prefix),
                                                             boundary, {}))
    vectors = eco_logic.Vectors()
    old_sim = eco_logic.Simulation(old, library, vectors, HELD)
    new_sim = eco_logic.Simulation(new, library, vectors, HELD)
    flops = {register_key(cell.name): cell for cell in old.cells.values() if library.is_flop(cell.master)}
    differences = []
    for cell in new.cells.values():
        if library.is_flop(cell.master):
            other = flops.get(register_key(cell.name))
            if other is None or old_sim.next_state(other) != new_sim.next_state(cell):
                differences.append(register_key(cell.name))
    for port, net in new.outputs.items():
        if port in old.outputs and not port.startswith("scan_out") and \
                old_sim.net(old.outputs[port]) != new_sim.net(net):
            differences.append(port)
    print(f"eco check: controller {'proved equal' if proved else 'differs at ' + ', '.join(failing[:8])}; "
          f"{len(differences)} registers and outputs of the block differ in simulation {differences[:8]}")
    return 0 if proved and not differences else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    diff = sub.add_parser("diff")
    diff.add_argument("--old", required=True)
    diff.add_argument("--new", required=True)
    diff.add_argument("--reference", required=True)
    for command in ("patch", "check"):
        each = sub.add_parser(command)
        each.add_argument("--dump", required=True)
        each.add_argument("--netlist", required=True)
    sub.choices["check"].add_argument("--names", help="cell and register name, a tab apart, one a line")
    patch = sub.choices["patch"]
    patch.add_argument("--chains", required=True)
    patch.add_argument("--chains-out", required=True)
    patch.add_argument("--patch", required=True)
    for each in sub.choices.values():
        each.add_argument("--liberty", nargs="+", required=True)
        each.add_argument("--work", required=True)
    for command in ("diff", "patch"):
        sub.choices[command].add_argument("--report", required=True)
    args = parser.parse_args()
    return {"diff": run_diff, "patch": run_patch, "check": run_check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
