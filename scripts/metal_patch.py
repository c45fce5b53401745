#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eco_logic  # noqa: E402
import netlist  # noqa: E402
from eco_logic import plain  # noqa: E402
from eco_patch import CONTROLLER, scan_enable_nets, trace_chains  # noqa: E402

TIE = re.compile(r"TIELO")
SE_BUFFER_MASTER = "BUFx8_ASAP7_75t_L"
MASK_FLOP_MASTER = "SDFHx1_ASAP7_75t_L"


# CHANGE
def read_change(path):
    items = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        kind = fields[0]
        if kind in ("gate", "flop"):
            pins = dict(field.split("=", 1) for field in fields[3:])
            items.append((kind, fields[1], fields[2], pins))
        elif kind in ("reconnect", "output") and len(fields) == 3:
            items.append((kind, fields[1], fields[2]))
        elif kind == "supersede" and len(fields) == 2:
            items.append((kind, fields[1]))
        else:
            raise SystemExit(f"metal: {path} line {number} not understood: {line}")
    return items


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="netlist dump of the spare base's database")
    parser.add_argument("--change", required=True)
    parser.add_argument("--synth", required=True, help="the base netlist, for the controller's ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--names", required=True, help="spare flop to register name, for the proof")
    parser.add_argument("--report", required=True)
    parser.add_argument("--first", help="new gates bound ahead of the rest, in this order")
    args = parser.parse_args()

    library = eco_logic.Library(args.liberty)
    design = eco_logic.from_dump(args.dump, library)
    items = read_change(args.change)
    prefix = CONTROLLER + "/"
    cells_by_plain = {plain(name): name for name in design.cells}
    nets_by_plain = {plain(net): net for net in set(design.driver) | set(design.loads)}
    region = design.region
    centre = ((region[0] + region[2]) // 2, (region[1] + region[3]) // 2)

    def base_cell(local):
        name = cells_by_plain.get(prefix + local)
        if name is None:
            raise SystemExit(f"metal: the database has no cell {prefix + local}")
        return design.cells[name]

    # CONTROLLER PORTS
    # An input port is found by a controller cell that reads it in the base
    # netlist, and an output port by the cell that drives it.
    modules = netlist.read(args.synth)
    module = modules.get("cfgseq_inject_ctrl")
    if module is None:
        raise SystemExit(f"metal: no module cfgseq_inject_ctrl in {args.synth}")
    top = netlist.top_module(modules)
    outer = next((item for item in top.instances if item.name == CONTROLLER), None)
    if outer is None:
        raise SystemExit(f"metal: no instance {CONTROLLER} in {args.synth}")
    port_nets = {}
    for pin, bits in outer.pins.items():
        for inner, bit in zip(module.bits(pin), bits):
            port_nets[netlist.bit_name(inner)] = netlist.bit_name(bit)
    port_drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if bit[0] in module.directions:
                    key = netlist.bit_name(bit)
                    if module.directions[bit[0]] == "output" and pin in ("Y", "QN", "Q", "CON", "SN"):
                        port_drivers[key] = (plain(instance.name), pin)

    # Drivers in the flat base netlist, to find a net of the netlist in the
    # database by its driver's output pin. Buffers that the flow removed are
    # passed through to their input's driver.
    flat = netlist.flatten(modules, top)
    flat_driver = {}
    flat_cells = {}
    for instance in flat.instances:
        flat_cells[plain(instance.name)] = instance
        outputs = library.cell(instance.master).outputs if instance.master in library.cells else {}
        for pin, bits in instance.pins.items():
            if pin in outputs:
                for bit in bits:
                    flat_driver[netlist.bit_name(bit)] = (plain(instance.name), pin)

    def database_net(name):
        for _ in range(64):
            found = flat_driver.get(name)
            if found is None:
                break
            cell_name = cells_by_plain.get(found[0])
            if cell_name is not None:
                net = design.cells[cell_name].pins.get(found[1])
                if net is None:
                    raise SystemExit(f"metal: {found[0]}/{found[1]} drives no net in the database")
                return net
            instance = flat_cells[found[0]]
            if not library.is_buffer(instance.master):
                raise SystemExit(f"metal: {found[0]} drives {name} in the netlist but is not in the database")
            name = netlist.bit_name(instance.pins[library.cell(instance.master).inputs[0]][0])
        raise SystemExit(f"metal: no driver of {name} in the netlist")

    new_nets = {}

    def signal(text):
        kind, _, name = text.partition(":")
        if kind == "net":
            if name not in new_nets:
                new_nets[name] = f"{prefix}metal_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
            return new_nets[name]
        if kind == "pin":
            local, _, pin = name.rpartition("/")
            cell = base_cell(local)
            if cell.directions.get(pin) != "OUTPUT" or pin not in cell.pins:
                raise SystemExit(f"metal: {text} is not a connected output of {cell.name}")
            return cell.pins[pin]
        if kind == "port":
            # The net outside the controller that the port is joined to; repair
            # may have buffered it, and the new load goes on the driver's side.
            outside = port_nets.get(name)
            if outside is None:
                raise SystemExit(f"metal: the controller has no port {name}")
            return database_net(plain(outside))
        if kind == "top":
            return database_net(name)
        raise SystemExit(f"metal: signal {text} not understood")

    def net_distance(net):
        driver = design.driver.get(net)
        if not driver or not driver[0]:
            return 1 << 40
        cell = design.cells[driver[0]]
        return manhattan((cell.x, cell.y), centre)

    # SPARES
    # Free spares by master; the pool's first, then the floor's, nearest first.
    free = {}
    ties = []
    for cell in design.cells.values():
        if not cell.name.startswith("spare_"):
            continue
        if TIE.match(cell.master):
            ties.append(cell)
        else:
            free.setdefault(cell.master, []).append(cell)
    if not ties:
        raise SystemExit("metal: the database has no spare cells")
    available = Counter({master: len(cells) for master, cells in free.items()})

    def nearest_tie(point):
        tie = min(ties, key=lambda cell: (manhattan((cell.x, cell.y), point), cell.name))
        return tie.pins["L"]

    # PLACES
    # A new gate goes where it adds the least wire. An input from the base
    # joins a net that is already routed, so it costs the distance to the
    # nearest pin of that net; the gate's own output net costs its half
    # perimeter over the pins known so far.
    gates = [item for item in items if item[0] in ("gate", "flop")]
    output_net = {}
    for kind, name, master, pins in gates:
        outputs = [pin for pin, value in pins.items() if value.startswith("net:")
                   and pin in library.cell(master).outputs]
        if len(outputs) != 1:
            raise SystemExit(f"metal: {name} must drive one new net")
        output_net[name] = (outputs[0], pins[outputs[0]])
    drives = {text: name for name, (_, text) in output_net.items()}

    # Pins that the change takes off their nets leave the routed wire with
    # them, so they give no place to join. M2 bound the sel[7] AO22 beside the
    # superseded sel driver, 8 um off the rest of take_barrier[2]'s net.
    leaving = set()
    for item in items:
        if item[0] == "reconnect":
            local, _, pin_name = item[1].rpartition("/")
            leaving.add((base_cell(local).name, pin_name))
        elif item[0] == "supersede":
            cell = base_cell(item[1])
            leaving.update((cell.name, pin_name) for pin_name in cell.pins)

    def net_points(net):
        members = [design.driver.get(net)] + design.loads.get(net, [])
        return [(design.cells[member[0]].x, design.cells[member[0]].y) for member in members
                if member and member[0] and not member[0].startswith("spare_") and member not in leaving]

    inputs = {name: [] for _, name, _, _ in gates}
    loads = {name: [] for _, name, _, _ in gates}
    for kind, name, master, pins in gates:
        for pin, value in pins.items():
            if value.startswith(("pin:", "port:", "top:")):
                net = signal(value)
                points = net_points(net)
                if points:
                    inputs[name].append(points)
    for item in items:
        if item[0] == "reconnect" and item[2] in drives:
            cell = base_cell(item[1].rpartition("/")[0])
            loads[drives[item[2]]].append((cell.x, cell.y))
        elif item[0] == "output" and item[2] in drives:
            local, pin = port_drivers.get(item[1], ("", ""))
            if local:
                cell = base_cell(local)
                loads[drives[item[2]]].append((cell.x, cell.y))
    readers = {name: set() for _, name, _, _ in gates}
    sources = {name: set() for _, name, _, _ in gates}
    for kind, name, master, pins in gates:
        for value in pins.values():
            if value in drives and drives[value] != name:
                sources[name].add(drives[value])
                readers[drives[value]].add(name)

    binding = {}
    places = {}

    def half_perimeter(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def wire(name, point, input_weight=1):
        cost = 0
        for points in inputs[name]:
            cost += input_weight * min(manhattan(point, other) for other in points)
        for source in sources[name]:
            if source in places:
                cost += manhattan(point, places[source])
        known = loads[name] + [places[reader] for reader in readers[name] if reader in places]
        if known:
            cost += half_perimeter(known + [point])
        return cost

    def known(name):
        return bool(inputs[name] or loads[name] or any(other in places for other in sources[name] | readers[name]))

    def take(name, spare):
        free[spare.master].remove(spare)
        binding[name] = spare
        places[name] = (spare.x, spare.y)

    def bind(name, master, point):
        candidates = free.get(master)
        if not candidates:
            raise SystemExit(f"metal: no spare {master} left for {name}")
        take(name, min(candidates, key=lambda cell: (not cell.name.startswith("spare_pool_"),
                                                    manhattan((cell.x, cell.y), point), cell.name)))

    def bind_by_wire(name, master, input_weight=1):
        candidates = free.get(master)
        if not candidates:
            raise SystemExit(f"metal: no spare {master} left for {name}")
        take(name, min(candidates, key=lambda cell: (not cell.name.startswith("spare_pool_"),
                                                    wire(name, (cell.x, cell.y), input_weight), cell.name)))

    # The gates of the slot-order paths come first, in the given order. Then
    # the pool gates, those with most base pins first, each next to gates
    # already bound. Floor gates come last: they buffer a weak driver far
    # from the pool, so their input wire counts twice.
    masters = {name: master for _, name, master, _ in gates}
    pool_masters = {cell.master for cells in free.values() for cell in cells if cell.name.startswith("spare_pool_")}
    first = []
    if args.first:
        for line in Path(args.first).read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            if line:
                if line not in masters:
                    raise SystemExit(f"metal: {args.first} names no new gate {line}")
                first.append(line)
    for name in first:
        bind_by_wire(name, masters[name])
    pending = sorted((item for item in gates if item[1] not in binding and item[2] in pool_masters),
                     key=lambda item: (-(len(inputs[item[1]]) + len(loads[item[1]])), item[1]))
    while pending:
        index = next((index for index, item in enumerate(pending) if known(item[1])), 0)
        kind, name, master, pins = pending.pop(index)
        if known(name):
            bind_by_wire(name, master)
        else:
            bind(name, master, centre)
    for kind, name, master, pins in sorted(item for item in gates if item[1] not in binding):
        bind_by_wire(name, master, input_weight=2)

    # PATCH
    lines = []
    touched_cells = set()

    def connect(cell_name, pin, net):
        lines.append(("connect", cell_name, pin, net))
        touched_cells.add(cell_name)

    for kind, name, master, pins in gates:
        spare = binding[name]
        lib = library.cell(master)
        given = set(pins)
        expected = set(lib.inputs) | set(lib.outputs)
        if kind == "flop":
            expected -= {"CLK", "SE", "SI"}
        if given != expected:
            raise SystemExit(f"metal: {name} gives pins {sorted(given)}, {master} has {sorted(expected)}")
        for pin, value in sorted(pins.items()):
            if value == "const:0":
                connect(spare.name, pin, nearest_tie((spare.x, spare.y)))
            elif value.startswith("const:"):
                raise SystemExit(f"metal: {name}/{pin}: only const:0 has a tie cell")
            elif pin in lib.outputs and value == output_net[name][1]:
                continue
            else:
                connect(spare.name, pin, signal(value))

    # Outputs: a new gate drives a new net, or a port's net in place of its
    # old driver.
    port_nets = set()
    for item in items:
        if item[0] != "output":
            continue
        _, port, value = item
        if value not in drives:
            raise SystemExit(f"metal: output {port} must come from a new gate")
        local, pin = port_drivers.get(port, ("", ""))
        if not local:
            raise SystemExit(f"metal: no driver of output {port} in the base netlist")
        old = base_cell(local)
        net = old.pins[pin]
        inside = [load for load in design.loads.get(net, []) if load[0].startswith(prefix)]
        if inside:
            raise SystemExit(f"metal: output {port} is also read inside the controller by {inside[:4]}")
        lines.append(("disconnect", old.name, pin))
        touched_cells.add(old.name)
        port_nets.add(value)
        gate = drives[value]
        connect(binding[gate].name, output_net[gate][0], net)
    for name, (pin, value) in output_net.items():
        if value not in port_nets:
            connect(binding[name].name, pin, signal(value))

    for item in items:
        if item[0] == "reconnect":
            local, _, pin = item[1].rpartition("/")
            cell = base_cell(local)
            if pin not in library.cell(cell.master).inputs:
                raise SystemExit(f"metal: {item[1]} is not an input pin")
            connect(cell.name, pin, signal(item[2]))

    # Superseded gates keep their place: inputs to the nearest spare tie,
    # outputs open.
    superseded = []
    for item in items:
        if item[0] != "supersede":
            continue
        cell = base_cell(item[1])
        superseded.append(cell.name)
        lib = library.cell(cell.master)
        for pin in sorted(cell.pins):
            if pin in lib.outputs:
                lines.append(("disconnect", cell.name, pin))
            else:
                connect(cell.name, pin, nearest_tie((cell.x, cell.y)))

    # CLOCK, SCAN ENABLE AND CHAIN OF THE MASK FLOPS
    flops = [name for kind, name, master, pins in gates if kind == "flop"]
    for name in flops:
        if binding[name].master != MASK_FLOP_MASTER:
            raise SystemExit(f"metal: mask flop {name} must be a spare {MASK_FLOP_MASTER}")
    controller_flops = [cell for cell in design.cells.values()
                        if cell.name.startswith(prefix) and library.is_flop(cell.master) and "CLK" in cell.pins]
    # A leaf behind a relay of the spare base's closing stage serves port
    # registers at the die's edge, and its clock arrives tens of picoseconds
    # off the controller's other leaves: in run M3 a mask flop on such a leaf
    # launched into the next one's scan input 70 ps ahead of its clock and
    # missed hold at FF. The mask flops join leaves of the tree's own.
    def relayed(cell):
        net = cell.pins["CLK"]
        for _ in range(2):
            driver = design.driver.get(net)
            if not driver or not driver[0]:
                return False
            if "_relay_" in driver[0]:
                return True
            buffer = design.cells[driver[0]]
            model = library.cell(buffer.master)
            if model is None:
                return False
            inputs = [pin for pin in buffer.pins if pin in model.inputs]
            if len(inputs) != 1:
                return False
            net = buffer.pins[inputs[0]]
        return False

    leaf_flops = [cell for cell in controller_flops if not relayed(cell)]
    if not leaf_flops:
        raise SystemExit("metal: every controller flop is behind a relay")
    leaves = {}
    for name in flops:
        spare = binding[name]
        nearest = min(leaf_flops, key=lambda cell: (manhattan((cell.x, cell.y), (spare.x, spare.y)), cell.name))
        connect(spare.name, "CLK", nearest.pins["CLK"])
        leaves[name] = (nearest.pins["CLK"], nearest.name)

    se_buffer = None
    chain_index = None
    order = []
    if flops:
        centre_flops = (sum(places[name][0] for name in flops) // len(flops),
                        sum(places[name][1] for name in flops) // len(flops))
        bind("scan_enable_buffer", SE_BUFFER_MASTER, centre_flops)
        se_buffer = binding["scan_enable_buffer"]
        se_nets = scan_enable_nets(design, library)

        def se_cost(net):
            driver = design.driver[net]
            if not driver[0]:
                return 1 << 40
            cell = design.cells[driver[0]]
            return manhattan((cell.x, cell.y), (se_buffer.x, se_buffer.y)) + 2 * design.dbu * len(design.loads.get(net, []))

        se_source = min(se_nets, key=lambda net: (se_cost(net), net))
        se_net = signal("net:scan_enable")
        connect(se_buffer.name, "A", se_source)
        connect(se_buffer.name, "Y", se_net)
        for name in flops:
            connect(binding[name].name, "SE", se_net)

        chains = trace_chains(design, library)
        chain_of = {flop: (index, position) for index, members in chains.items() for position, flop in enumerate(members)}
        hosts = [cell for cell in controller_flops if cell.name in chain_of
                 and chain_of[cell.name][1] + 1 < len(chains[chain_of[cell.name][0]])]
        host = min(hosts, key=lambda cell: (manhattan((cell.x, cell.y), centre_flops), cell.name))
        chain_index, position = chain_of[host.name]
        successor = design.cells[chains[chain_index][position + 1]]
        point = (host.x, host.y)
        left = list(flops)
        while left:
            following = min(left, key=lambda name: (manhattan(places[name], point), name))
            order.append(following)
            left.remove(following)
            point = places[following]
        scan_net = successor.pins["SI"]
        for name in order:
            connect(binding[name].name, "SI", scan_net)
            scan_net = signal(output_net[name][1])
        connect(successor.name, "SI", scan_net)

    # The new nets come first.
    lines = [("net", net) for net in sorted(new_nets.values())] + lines
    with open(args.patch, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")
    with open(args.names, "w") as handle:
        for name in flops:
            # mask[s][p] is bit 4s+p of the packed register.
            found = re.fullmatch(r"mask\[(\d)\]\[(\d)\]", name)
            register = f"mask[{4 * int(found.group(1)) + int(found.group(2))}]" if found else name
            handle.write(f"{binding[name].name}\t{prefix}{register}\n")

    # CHAIN REPORT
    report_lines = []
    for line in Path(args.chains).read_text().splitlines():
        found = re.match(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$", line.strip())
        if not found:
            raise SystemExit(f"metal: cannot read '{line}' in {args.chains}")
        number = int(found.group(1))
        length = int(found.group(3)) + (len(order) if number == chain_index else 0)
        report_lines.append(f"chain {number} {found.group(2)} {length} {found.group(4)} {found.group(5)}")
    Path(args.chains_out).write_text("\n".join(report_lines) + "\n")

    # REPORT
    used = Counter(binding[name].master for name in binding)
    out = ["Metal-only change on the spare base", "",
           f"new gates {len(gates) - len(flops)}, mask flops {len(flops)}, reconnected base pins "
           f"{sum(1 for item in items if item[0] == 'reconnect')}, outputs moved {len(port_nets)}, "
           f"superseded gates {len(superseded)}, new nets {len(new_nets)}", ""]
    out.append(f"{'spare master':<26} {'used':>5} {'left':>5} {'in all':>7}")
    for master in sorted(available):
        out.append(f"{master:<26} {used[master]:>5} {available[master] - used[master]:>5} {available[master]:>7}")
    out += ["", f"{'cell':<34} {'master':<24} {'spare':<30} {'x um':>8} {'y um':>8}"]
    for name in sorted(binding):
        spare = binding[name]
        out.append(f"{name:<34} {spare.master:<24} {spare.name:<30} {spare.x / design.dbu:>8.3f} {spare.y / design.dbu:>8.3f}")
    if flops:
        out += ["", f"The {len(order)} mask flops join chain {chain_index} after {plain(host.name)}, ahead of "
                f"{plain(successor.name)}; their scan enable comes from {plain(se_source)} through {se_buffer.name}."]
        out += ["", "Clock leaf of each mask flop (the leaf of its nearest controller flop):"]
        for name in flops:
            out.append(f"  {name}: {plain(leaves[name][0])} (as {plain(leaves[name][1])})")
    Path(args.report).write_text("\n".join(out) + "\n")
    print("\n".join(out[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
