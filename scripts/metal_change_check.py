import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import eco_logic
import netlist
from eco_logic import Encoder, LibCell, Library, from_verilog, register_key, smt_function

CONTROLLER = "cfgseq_inject_ctrl"
INSTANCE = "u_inject_ctrl"
PIPES = 4

# SPARE POOL
# Cells near the controller, by master. Two thirds of each count may be used,
# the rest is margin. The big buffer drives the scan enable of the new flops.
POOL = {
    "SDFHx1_ASAP7_75t_L": 24,
    "BUFx8_ASAP7_75t_L": 1,
    "INVx1_ASAP7_75t_SL": 24,
    "NAND2x1_ASAP7_75t_SL": 60,
    "NOR2x1_ASAP7_75t_SL": 48,
    "AND2x2_ASAP7_75t_SL": 48,
    "OR2x2_ASAP7_75t_SL": 36,
    "AOI22x1_ASAP7_75t_SL": 48,
    "AO22x1_ASAP7_75t_SL": 24,
    "AO21x1_ASAP7_75t_SL": 24,
    "AOI21x1_ASAP7_75t_SL": 12,
    "OAI21x1_ASAP7_75t_SL": 12,
    "AO32x1_ASAP7_75t_SL": 24,
    "NAND3x1_ASAP7_75t_SL": 24,
    "AND3x1_ASAP7_75t_SL": 12,
    "AND4x1_ASAP7_75t_SL": 12,
    "OR4x1_ASAP7_75t_SL": 6,
    "BUFx2_ASAP7_75t_SL": 12,
}
# Floor spares stand on a 20 um grid over the whole die. Only their buffers
# serve the change, near head registers far from the pool.
FLOOR = {"BUFx2_ASAP7_75t_L": 59}
SPARES = {**POOL, **FLOOR}
RESERVED = {"BUFx8_ASAP7_75t_L"}
FLOP = "SDFHx1_ASAP7_75t_L"


def limit(master):
    return 0 if master in RESERVED else SPARES[master] * 2 // 3


class ChangeError(Exception):
    pass


# CONTROLLER NETLIST
def module_text(text, name):
    found = re.search(rf"^module {re.escape(name)}\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ChangeError(f"no module {name}")
    return found.group(0)


def top_connections(text):
    found = re.search(rf"^\s*{CONTROLLER} {INSTANCE} \(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ChangeError(f"no instance {INSTANCE} of {CONTROLLER}")
    return found.group(0)


def port_of_top_net(controller, instance_text, work):
    path = work / "instance.v"
    path.write_text(f"module wrapper;\n{instance_text}\nendmodule\n")
    instance = netlist.read(str(path))["wrapper"].instances[0]
    ports = {}
    for pin, bits in instance.pins.items():
        for port_bit, net in zip(controller.bits(pin), bits):
            ports[netlist.bit_name(net)] = (netlist.bit_name(port_bit), controller.directions[pin])
    return ports


# REFERENCE
# The patched RTL through Yosys's generic synthesis, without ABC, so that
# registers keep the names that the base flow gives them.
def reference(rtl_files, work):
    script = work / "reference.ys"
    output = work / "reference.v"
    script.write_text(f"""read_slang --top {CONTROLLER} {' '.join(str(path) for path in rtl_files)}
hierarchy -check -top {CONTROLLER}
synth -top {CONTROLLER} -flatten -noabc
opt_clean -purge
splitnets
rename -wire t:$*DFF*
dffunmap
opt_clean -purge
write_verilog -noattr -noexpr {output}
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "reference.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ChangeError(f"reference synthesis failed, see {work / 'reference.log'}")
    return output


def generic_flop():
    cell = LibCell("$_DFF_P_")
    cell.inputs = ["C", "D"]
    cell.outputs = {"Q": "IQ"}
    cell.state = ("ff", "IQ", "IQN", "D", "C")
    return cell


# CHANGE FILE
# A mask flop is named mask[s][p], which the RTL flattens to mask[4*s+p].
def register_name(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]\[(\d+)\]", name)
    if found:
        return f"{found.group(1)}[{PIPES * int(found.group(2)) + int(found.group(3))}]"
    return name


class Applier:
    def __init__(self, design, library, ports):
        self.design = design
        self.library = library
        self.ports = ports
        self.new = {}
        self.new_nets = {}
        self.superseded = set()
        self.reconnected = set()
        self.counts = Counter()
        self.errors = []

    def fail(self, line, message):
        self.errors.append(f"line {line}: {message}")

    def signal(self, text, line):
        kind, _, name = text.partition(":")
        design = self.design
        if kind == "net":
            if name not in self.new_nets:
                self.fail(line, f"no new net {name}")
                return None
            return self.new_nets[name]
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            cell = design.cells.get(instance)
            if cell is None or instance in self.new:
                self.fail(line, f"no controller cell {instance}")
                return None
            if cell.directions.get(pin) != "OUTPUT":
                self.fail(line, f"{instance} has no output pin {pin}")
                return None
            if self.library.is_buffer(cell.master):
                self.fail(line, f"{instance} is a buffer, which the layout flow removes")
                return None
            return cell.pins[pin]
        if kind == "port":
            net = design.inputs.get(name)
            if net is None:
                self.fail(line, f"no input port {name}")
                return None
            if not any(load[0] for load in design.loads.get(net, [])):
                self.fail(line, f"input port {name} has no load inside the controller")
                return None
            return net
        if kind == "top":
            port = self.ports.get(name)
            if port is None or port[1] != "input":
                self.fail(line, f"top net {name} reaches no controller input")
                return None
            return design.inputs[port[0]]
        if kind == "const" and name in ("0", "1"):
            return f"1'b{name}"
        self.fail(line, f"signal {text} not understood")
        return None

    def add(self, line, name, master, pins, flop):
        if name in self.new or name in self.design.cells:
            self.fail(line, f"cell {name} exists already")
            return
        if master not in SPARES:
            self.fail(line, f"{master} is not a spare of the pool or the floor")
            return
        lib = self.library.cell(master)
        outputs = {pin: value for pin, value in pins.items() if pin in lib.outputs}
        inputs = {pin: value for pin, value in pins.items() if pin not in lib.outputs}
        wanted = {"D"} if flop else set(lib.inputs)
        unknown = set(pins) - set(lib.inputs) - set(lib.outputs)
        if unknown or set(inputs) != wanted or len(outputs) != 1:
            self.fail(line, f"{name}: pins {sorted(pins)} do not fit {master}")
            return
        (out_pin, out_signal), = outputs.items()
        if not out_signal.startswith("net:"):
            self.fail(line, f"{name}: output must name a new net")
            return
        net_name = out_signal[4:]
        if net_name in self.new_nets:
            self.fail(line, f"net {net_name} is driven twice")
            return
        cell = eco_logic.Cell(register_name(name) + "$metal" if flop else name, master)
        self.new[name] = (cell, inputs, line)
        self.new_nets[net_name] = "metal:" + net_name
        self.design.connect(cell, out_pin, "metal:" + net_name, "OUTPUT")
        self.counts[master] += 1

    def apply(self, path):
        self.loaded_before = {}
        for name, cell in self.design.cells.items():
            if not self.library.is_flop(cell.master):
                nets = [net for pin, net in cell.pins.items() if cell.directions[pin] == "OUTPUT"]
                self.loaded_before[name] = any(self.design.loads.get(net) for net in nets)
        lines = Path(path).read_text().splitlines()
        items = []
        for number, text in enumerate(lines, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            items.append((number, fields))

        # NEW CELLS
        # They go in first, so that any item can name their nets.
        for number, fields in items:
            if fields[0] in ("gate", "flop"):
                if len(fields) < 4:
                    self.fail(number, "short cell item")
                    continue
                pins = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
                if len(pins) != len(fields) - 3:
                    self.fail(number, "pin without a signal")
                    continue
                if fields[0] == "flop" and fields[2] != FLOP:
                    self.fail(number, f"a mask register must be {FLOP}")
                    continue
                self.add(number, fields[1], fields[2], pins, fields[0] == "flop")

        for name, (cell, inputs, number) in self.new.items():
            lib = self.library.cell(cell.master)
            for pin, text in inputs.items():
                net = self.signal(text, number)
                if net is not None:
                    self.design.connect(cell, pin, net, "INPUT")
            # Scan pins stay low, which is the mode the proof covers.
            if lib.state:
                for pin in lib.inputs:
                    if pin not in inputs:
                        net = self.design.inputs.get("clk", "1'b0") if pin == "CLK" else "1'b0"
                        self.design.connect(cell, pin, net, "INPUT")
            self.design.cells[cell.name] = cell

        for number, fields in items:
            kind = fields[0]
            if kind in ("gate", "flop"):
                continue
            if kind == "reconnect" and len(fields) == 3:
                instance, _, pin = fields[1].rpartition("/")
                cell = self.design.cells.get(instance)
                if cell is None or instance in self.new or cell.directions.get(pin) != "INPUT":
                    self.fail(number, f"no input pin {fields[1]} on a controller cell")
                    continue
                if self.library.is_buffer(cell.master):
                    self.fail(number, f"{instance} is a buffer, which the layout flow removes")
                    continue
                if fields[1] in self.reconnected:
                    self.fail(number, f"{fields[1]} is reconnected twice")
                    continue
                net = self.signal(fields[2], number)
                if net is None:
                    continue
                self.design.disconnect(cell, pin)
                self.design.connect(cell, pin, net, "INPUT")
                self.reconnected.add(fields[1])
            elif kind == "output" and len(fields) == 3:
                old = self.design.outputs.get(fields[1])
                net = self.signal(fields[2], number)
                if old is None or net is None or ("", fields[1]) not in self.design.loads[old]:
                    self.fail(number, f"no output port {fields[1]}, or one moved twice")
                    continue
                self.design.loads[old].remove(("", fields[1]))
                self.design.outputs[fields[1]] = net
                self.design.loads[net].append(("", fields[1]))
            elif kind == "supersede" and len(fields) == 2:
                cell = self.design.cells.get(fields[1])
                if cell is None or fields[1] in self.new or self.library.is_flop(cell.master):
                    self.fail(number, f"{fields[1]} is no combinational controller cell")
                    continue
                self.superseded.add(fields[1])
            else:
                self.fail(number, f"item not understood: {' '.join(fields)}")

        # SUPERSEDED GATES
        # A superseded gate must have no load left, and a base gate that lost
        # its last load must be superseded.
        outputs = {}
        for name in self.superseded:
            cell = self.design.cells[name]
            for pin, direction in cell.directions.items():
                if direction == "OUTPUT":
                    outputs[cell.pins[pin]] = name
        for net, name in outputs.items():
            for load, pin in self.design.loads.get(net, []):
                if load not in self.superseded:
                    self.errors.append(f"superseded {name} still drives {load or 'port'} {pin}")
        for name in self.superseded:
            self.design.remove(name)
        for net in outputs:
            self.design.driver.pop(net, None)
        for name, loaded in self.loaded_before.items():
            cell = self.design.cells.get(name)
            if cell is None:
                continue
            nets = [net for pin, net in cell.pins.items() if cell.directions[pin] == "OUTPUT"]
            if loaded and not any(self.design.loads.get(net) for net in nets):
                self.errors.append(f"{name} drives nothing after the change and is not superseded")

        for name, (cell, _, number) in self.new.items():
            out = next(net for pin, net in cell.pins.items() if cell.directions[pin] == "OUTPUT")
            if not self.design.loads.get(out):
                self.fail(number, f"new cell {name} drives nothing")
        self.check_loops()

    # New gates could close a loop with the old ones, which no flop cuts.
    def check_loops(self):
        state = {}
        for start in [cell.name for cell, _, _ in self.new.values()]:
            if start in state:
                continue
            stack = [(start, iter(self.fanin(start)))]
            state[start] = 1
            while stack:
                name, pending = stack[-1]
                child = next(pending, None)
                if child is None:
                    state[name] = 2
                    stack.pop()
                elif state.get(child) == 1:
                    self.errors.append(f"combinational loop through {child}")
                    return
                elif child not in state:
                    state[child] = 1
                    stack.append((child, iter(self.fanin(child))))

    def fanin(self, name):
        cell = self.design.cells[name]
        if self.library.is_flop(cell.master):
            return []
        found = []
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "INPUT":
                driver = self.design.driver.get(net)
                if driver and driver[0]:
                    found.append(driver[0])
        return found


# PATCHED NETLIST
# The controller after the change, for timing and for the layout team's review.
def write_netlist(design, controller, path):
    port_bits = {netlist.bit_name(bit) for port in controller.ports for bit in controller.bits(port)}

    def ref(net):
        return net if net in port_bits or net.startswith("1'b") else f"\\{net} "

    lines = [f"module {CONTROLLER} ({', '.join(controller.ports)});"]
    for port in controller.ports:
        width = controller.ranges.get(port)
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {controller.directions[port]} {span}{port};")
    nets = {net for cell in design.cells.values() for net in cell.pins.values()}
    nets |= set(design.outputs.values())
    lines += [f"  wire {ref(net)};" for net in sorted(nets - port_bits) if not net.startswith("1'b")]
    for port, net in sorted(design.inputs.items()):
        if net != port and net in nets:
            lines.append(f"  assign {ref(net)} = {port};")
    for port, net in sorted(design.outputs.items()):
        if net != port:
            lines.append(f"  assign {port} = {ref(net)};")
    for name, cell in sorted(design.cells.items()):
        pins = ", ".join(f".{pin}({ref(net)})" for pin, net in sorted(cell.pins.items()))
        lines.append(f"  {cell.master} \\{name} ({pins});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# PROOF
def next_state(encoder, tag, library, cell):
    lib = library.cell(cell.master)
    _, state, _, expression, _ = lib.state
    names = {}
    for pin in lib.inputs:
        net = cell.pins.get(pin)
        names[pin] = "false" if pin in ("SE", "SI") or net is None else encoder.net(tag, net)
    value = smt_function(expression, names)
    return f"(not {value})" if state.endswith("N") else value


def prove(gold, gate, library, work):
    encoder = Encoder(library, {}, {"gold": gold, "gate": gate})
    flops = {}
    for tag, design in (("gold", gold), ("gate", gate)):
        flops[tag] = {}
        for cell in design.cells.values():
            if library.is_flop(cell.master):
                key = register_key(cell.name)
                if key in flops[tag]:
                    raise ChangeError(f"register {key} twice in the {tag} netlist")
                flops[tag][key] = cell
    problems = []
    missing = sorted(set(flops["gold"]) ^ set(flops["gate"]))
    if missing:
        problems.append(f"registers in one netlist only: {missing}")
    points = []
    for key in sorted(set(flops["gold"]) & set(flops["gate"])):
        points.append((f"reg:{key}",
                       next_state(encoder, "gold", library, flops["gold"][key]),
                       next_state(encoder, "gate", library, flops["gate"][key])))
    if set(gold.outputs) != set(gate.outputs):
        problems.append("the output ports differ")
    for port in sorted(set(gold.outputs) & set(gate.outputs)):
        points.append((f"out:{port}", encoder.net("gold", gold.outputs[port]),
                       encoder.net("gate", gate.outputs[port])))

    for label, left, right in points:
        encoder.lines.append("(push 1)")
        encoder.lines.append(f"(assert (xor {left} {right}))")
        encoder.lines.append("(check-sat)")
        encoder.lines.append("(pop 1)")
    path = work / "proof.smt2"
    path.write_text("\n".join(encoder.lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True)
    answers = re.findall(r"^(sat|unsat|unknown)$", result.stdout, re.MULTILINE)
    if len(answers) != len(points):
        raise ChangeError(f"z3 answered {len(answers)} of {len(points)} points: {result.stderr[:300]}")
    proved = 0
    for (label, _, _), answer in zip(points, answers):
        if answer == "unsat":
            proved += 1
        elif answer == "sat":
            problems.append(f"{label} differs from the patched RTL")
        else:
            problems.append(f"{label} not proved ({answer})")
    return proved, len(points), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--write", help="write the patched controller here")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        text = Path(args.netlist).read_text()
        controller_path = work / "controller_base.v"
        controller_path.write_text(module_text(text, CONTROLLER) + "\n")
        controller = netlist.read(str(controller_path))[CONTROLLER]
        ports = port_of_top_net(controller, top_connections(text), work)
        del text

        library = Library(args.liberty)
        library.cells["$_DFF_P_"] = generic_flop()
        gate = from_verilog(str(controller_path), library, top=CONTROLLER)
        gold = from_verilog(str(reference(args.rtl, work)), library, top=CONTROLLER)

        applier = Applier(gate, library, ports)
        applier.apply(args.change)
        problems = list(applier.errors)

        # SPARE USE
        print(f"{'cell':24} {'used':>5} {'limit':>5} {'spares':>6}")
        for master in SPARES:
            used = applier.counts[master]
            print(f"{master:24} {used:5} {limit(master):5} {SPARES[master]:6}")
            if used > limit(master):
                problems.append(f"{master}: {used} used, at most {limit(master)} allowed")
        print(f"{'total':24} {sum(applier.counts.values()):5}")
        print(f"{len(applier.reconnected)} pins reconnected, {len(applier.superseded)} gates superseded")

        if applier.errors:
            for problem in problems:
                print(f"metal change: {problem}")
            return 1

        if args.write:
            write_netlist(gate, controller, args.write)
        proved, total, failures = prove(gold, gate, library, work)
        problems += failures
        print(f"{proved} of {total} register next states and outputs proved equal to the patched RTL")
    except ChangeError as error:
        print(f"metal change: {error}")
        return 1
    for problem in problems:
        print(f"metal change: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
