#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    odb = None

UNITS = ["u_batch_queue", "u_staging0", "u_staging2", "u_staging1", "u_staging3"]
PIPE_UNITS = {0: "u_staging0", 1: "u_staging1", 2: "u_staging2", 3: "u_staging3"}
PIPE_EDGES = {0: "top", 1: "top", 2: "bottom", 3: "bottom"}
WEST_PORTS = re.compile(r"^(s_axis_|m_axis_|apb_|clk$|rst_n$|pclk$|presetn$)")
EAST_PORTS = re.compile(r"^scan_")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
HEIGHT_GRID_UM = 2.16


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


# SETTINGS
def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: {name} is not set in the flow configuration")
    return float(settings[name])


# DATABASE HELPERS
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# The instance pin or port behind buffers and inverters
def through_buffers(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return ("none", None)
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and len(inputs) == 1:
            net = inputs[0].getNet()
            if net is None:
                return ("none", None)
            continue
        return ("pin", source)
    return ("none", None)


def clock_domain(inst, cache):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None
    seen = []
    while net is not None:
        if net.getName() in cache:
            domain = cache[net.getName()]
            break
        seen.append(net.getName())
        kind, found = through_buffers(net)
        if kind == "port":
            domain = found
            break
        if kind != "pin" or not found.getInst().getMaster().getName().startswith("ICG"):
            domain = None
            break
        net = found.getInst().findITerm("CLK").getNet()
    for name in seen:
        cache[name] = domain
    return domain


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# CHECKS
# The die keeps the core margin on every side, and the core is twice as wide as
# high, its height snapped up to the floorplan's 2.16 um grid, and wide enough
# for the SRAM row with both end margins.
def check_outline(report, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    margin = number(settings, "CORE_MARGIN_UM")
    insets = [microns(block, value) for value in (core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                                                  die.xMax() - core.xMax(), die.yMax() - core.yMax())]
    report.check("die", all(abs(inset - margin) < 0.001 for inset in insets),
                 f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, core inset "
                 f"{', '.join(f'{inset:.3f}' for inset in insets)} um (west, south, east, north), {margin} um wanted")

    aspect = number(settings, "CORE_ASPECT")
    excess = height - aspect * width
    report.check("core aspect", -0.001 < excess < HEIGHT_GRID_UM,
                 f"core {width:.3f} x {height:.3f} um, height over width {height / width:.4f}, "
                 f"{excess:.3f} um above {aspect} of the width (0 to {HEIGHT_GRID_UM} wanted)")

    sram = block.getDataBase().findMaster(settings["SRAM_NAME"])
    srams = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == settings["SRAM_NAME"])
    if sram is None or srams == 0 or srams % 2:
        report.check("core width", False, f"{srams} {settings['SRAM_NAME']} in the design, facing pairs expected")
        return
    row = (srams * microns(block, sram.getWidth()) + srams // 2 * number(settings, "PIN_CHANNEL_UM")
           + number(settings, "CENTRE_CHANNEL_UM") + 2 * number(settings, "END_MARGIN_MIN_UM"))
    report.check("core width", width >= row - 0.001,
                 f"{width:.3f} um, the SRAM row of {srams} with both end margins needs {row:.3f} um")


def check_utilization(report, block, settings):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master_area(block, master)
        elif not master.isFiller():
            cell_area += master_area(block, master)
    utilization = (cell_area + macro_area) / (width * height)
    target = number(settings, "CORE_UTILIZATION")
    ceiling = number(settings, "PLACED_UTILIZATION_MAX")
    report.check("utilization", target - 0.02 <= utilization <= ceiling,
                 f"{100 * utilization:.1f}% with macros (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2), "
                 f"sized for {100 * target:.0f}%, at most {100 * ceiling:.0f}% after placement")


def check_srams(report, block, settings):
    sram_name = settings["SRAM_NAME"]
    halo = number(settings, "SRAM_HALO_UM")
    core = block.getCoreArea()
    srams = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == sram_name}
    expected = [f"{unit}.u_fifo.{bank}.u_ram" for unit in UNITS for bank in ("u_bank0", "u_bank1")]
    missing = [name for name in expected if name not in srams]
    report.check("SRAM names", not missing and len(srams) == len(expected),
                 f"{len(srams)} {sram_name} found" + (f", missing {missing}" if missing else ""))
    if missing:
        return

    wrong = []
    for name in expected:
        inst = srams[name]
        orient = inst.getOrient()
        want = "MY" if ".u_bank0." in name else "R0"
        if orient != want:
            wrong.append(f"{name} {orient}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} {inst.getPlacementStatus()}")
        box = inst.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            wrong.append(f"{name} outside the core")
    report.check("SRAM orientation", not wrong, "bank 0 MY, bank 1 R0, fixed, inside the core" if not wrong else "; ".join(wrong))

    boxes = {name: srams[name].getBBox() for name in expected}
    bottoms = {boxes[name].yMin() for name in expected}
    left_to_right = sorted(expected, key=lambda name: boxes[name].xMin())
    report.check("SRAM row", len(bottoms) == 1 and left_to_right == expected,
                 f"one row at y = {microns(block, min(bottoms)):.2f} um, west to east {[name.split('.')[0] + '.' + name.split('.')[2] for name in left_to_right]}")

    channels = []
    for unit in UNITS:
        west = boxes[f"{unit}.u_fifo.u_bank0.u_ram"]
        east = boxes[f"{unit}.u_fifo.u_bank1.u_ram"]
        channels.append(microns(block, east.xMin() - west.xMax()))
    pin_channel = number(settings, "PIN_CHANNEL_UM")
    centre = microns(block, boxes["u_staging1.u_fifo.u_bank0.u_ram"].xMin() - boxes["u_staging2.u_fifo.u_bank1.u_ram"].xMax())
    centre_target = number(settings, "CENTRE_CHANNEL_UM")
    report.check("SRAM channels", all(abs(width - pin_channel) <= 0.5 for width in channels) and abs(centre - centre_target) <= 0.5,
                 f"pin channels {', '.join(f'{width:.2f}' for width in channels)} um, centre {centre:.2f} um")

    margin = int(round(halo * block.getDbUnitsPerMicron())) - 1
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, sram in boxes.items():
            if (box.xMax() > sram.xMin() - margin and box.xMin() < sram.xMax() + margin
                    and box.yMax() > sram.yMin() - margin and box.yMin() < sram.yMax() + margin):
                intruders.append(f"{inst.getName()} at {name}")
                break
    report.check("SRAM keep-outs", not intruders,
                 f"no cell within {halo} um of an SRAM" if not intruders else f"{len(intruders)} cells, first {intruders[:3]}")
    return boxes


def pin_edge(block, bterm):
    die = block.getDieArea()
    pins = list(bterm.getBPins())
    if not pins:
        return None, None, None
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if box.yMax() >= die.yMax():
        edge = "top"
    elif box.yMin() <= die.yMin():
        edge = "bottom"
    elif box.xMin() <= die.xMin():
        edge = "left"
    elif box.xMax() >= die.xMax():
        edge = "right"
    else:
        edge = "inside"
    return edge, layer, box


def check_pins(report, block, boxes):
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, layer, box = pin_edge(block, bterm)
        pipe = re.match(r"^pipe([0-3])_", name)
        if pipe:
            number_ = int(pipe.group(1))
            want = PIPE_EDGES[number_]
            west = boxes[f"{PIPE_UNITS[number_]}.u_fifo.u_bank0.u_ram"].xMin()
            east = boxes[f"{PIPE_UNITS[number_]}.u_fifo.u_bank1.u_ram"].xMax()
            if box is not None and not (west <= box.xMin() and box.xMax() <= east):
                wrong.append(f"{name} outside its staging pair")
        elif WEST_PORTS.match(name):
            want = "left"
        elif EAST_PORTS.match(name):
            want = "right"
        else:
            want = "unknown"
        if edge != want:
            wrong.append(f"{name} on {edge}, wants {want}")
        elif layer not in ("M4", "M5"):
            wrong.append(f"{name} on {layer}")
        counts[want] = counts.get(want, 0) + 1
    report.check("pin sides", not wrong,
                 ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())) if not wrong else f"{len(wrong)} wrong, first {wrong[:4]}")


def check_chains(report, block, settings):
    chains = int(number(settings, "SCAN_CHAINS"))
    core_chains = int(number(settings, "SCAN_CORE_CHAINS"))
    cache = {}
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())}
    # Spare flops stay out of the chains until a change puts them to use.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"DFF", inst.getMaster().getName()) and not re.match(r"DFFASRHQN", inst.getMaster().getName())]
    report.check("scan flops", not plain_flops,
                 f"{len(scan_flops) - len(spares)} scan flops" + (f" and {len(spares)} spare scan flops" if spares else "") +
                 (f", {len(plain_flops)} plain flops left, first {plain_flops[:3]}" if plain_flops else ""))

    visited = {}
    problems = []
    lengths = []
    for index in range(chains):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            problems.append(f"chain {index} has no ports")
            continue
        want = "clk" if index < core_chains else "pclk"
        net = scan_in.getNet()
        length = 0
        last = None
        while True:
            nexts = []
            pending = [net]
            for _ in range(64):
                if not pending:
                    break
                current = pending.pop()
                for load in loads(current):
                    inst = load.getInst()
                    if load.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                        nexts.append(inst)
                    elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                        if output and output[0].getNet() is not None:
                            pending.append(output[0].getNet())
            if len(nexts) > 1:
                problems.append(f"chain {index} forks at {net.getName()}")
                break
            if not nexts:
                break
            inst = nexts[0]
            if inst.getName() in visited:
                problems.append(f"{inst.getName()} in chains {visited[inst.getName()]} and {index}")
                break
            visited[inst.getName()] = index
            domain = clock_domain(inst, cache)
            if domain != want:
                problems.append(f"chain {index} holds {inst.getName()} on {domain}")
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"{inst.getName()} has no output")
                break
        if last is None:
            problems.append(f"chain {index} is empty")
            continue
        reached = scan_out.getNet()
        kind, found = through_buffers(reached) if reached is not None else ("none", None)
        if kind != "pin" or found.getInst().getName() != last.getName():
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        kind, found = through_buffers(last.findITerm("D").getNet())
        if kind == "pin" and re.match(r"(SDF|DFF)", found.getInst().getMaster().getName()):
            if clock_domain(found.getInst(), cache) != clock_domain(last, cache):
                problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)

    unchained = [name for name in scan_flops if name not in visited and name not in spares]
    chained_spares = sorted(name for name in spares if name in visited)
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops in a chain, first {chained_spares[:3]}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[:3]}")
    core_lengths = lengths[:core_chains]
    if core_lengths and max(core_lengths) > 1.1 * min(core_lengths) + 2:
        problems.append(f"core chains unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("scan chains", not problems and len(lengths) == chains,
                 f"{len(lengths)} chains, lengths {lengths}" if not problems else "; ".join(problems[:6]))


def check_layers(report, block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    flow_top = settings["MAX_ROUTING_LAYER"]
    flow_bottom = settings["MIN_ROUTING_LAYER"]
    problems = []
    if LAYERS.index(flow_top) > LAYERS.index(top_layer):
        problems.append(f"flow routes up to {flow_top}, above {top_layer}")
    if settings.get("TOP_SUPPLY_LAYER") != top_supply:
        problems.append(f"flow supply layer {settings.get('TOP_SUPPLY_LAYER')}, specification {top_supply}")

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = set()
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
            top = max((LAYERS.index(name) for name in layers if name in LAYERS), default=-1)
            if top < 0 or LAYERS[top] != top_supply:
                problems.append(f"{net.getName()} grid reaches {LAYERS[top] if top >= 0 else 'nothing'}")
            pin_layers = {pin.getBoxes()[0].getTechLayer().getName()
                          for bterm in net.getBTerms() for pin in bterm.getBPins()}
            if pin_layers != {top_supply}:
                problems.append(f"{net.getName()} pins on {sorted(pin_layers)}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > LAYERS.index(top_layer):
                problems.append(f"{net.getName()} routed on {layer.getName()}")
                break
    report.check("routing layers", not problems,
                 f"signals {flow_bottom} to {flow_top} (at most {top_layer}), supply up to {top_supply} with pins there"
                 if not problems else "; ".join(problems[:6]))


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply pins", not loose,
                 "every supply pin on a net of its kind" if not loose else f"{len(loose)} loose, first {loose[:3]}")


def check_flavours(report, block, settings):
    limit = number(settings, "SLVT_MAX_PCT")
    primary = settings["VT_LIST"].split()[0].replace("VT", "")
    total = slvt = 0
    off_primary = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        flavour = FLAVOUR.search(name)
        if inst.getMaster().isBlock() or inst.getMaster().isFiller():
            continue
        total += 1
        if flavour and flavour.group(1) == "SL":
            slvt += 1
        if re.match(r"(SDF|DFF|ICG)", name) and (not flavour or flavour.group(1) != primary):
            off_primary.append(f"{inst.getName()} ({name})")
    share = 100.0 * slvt / total if total else 100.0
    report.check("threshold flavours", share <= limit and not off_primary,
                 f"SLVT {slvt} of {total} instances ({share:.1f}%, at most {limit:.0f}%), flops and clock gates in {primary}VT"
                 + (f"; {len(off_primary)} off, first {off_primary[:3]}" if off_primary else ""))


def check_controller(report, block, settings):
    region = block.findRegion("inject_ctrl")
    if region is None:
        report.check("injection controller", False, "no region inject_ctrl")
        return
    boundary = region.getBoundaries()[0]
    outside = []
    area = 0.0
    controller_area = 0.0
    controller_cells = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        inside = (boundary.xMin() <= box.xMin() and box.xMax() <= boundary.xMax()
                  and boundary.yMin() <= box.yMin() and box.yMax() <= boundary.yMax())
        if inst.getName().startswith("u_inject_ctrl/"):
            controller_cells += 1
            controller_area += master_area(block, inst.getMaster())
            if not inside:
                outside.append(inst.getName())
        if inside and not inst.getMaster().isFiller():
            area += master_area(block, inst.getMaster())
    channel = microns(block, boundary.xMax() - boundary.xMin()) * microns(block, boundary.yMax() - boundary.yMin())
    room = 2.0 * number(settings, "ECO_INSTANCES") * controller_area / max(controller_cells, 1)
    free = channel - area
    report.check("injection controller", controller_cells > 0 and not outside and free >= room,
                 f"{controller_cells} cells in the centre channel, {free:.0f} um2 free for {room:.0f} um2 of ECO cells"
                 + (f"; {len(outside)} outside, first {outside[:3]}" if outside else ""))


def run(args):
    settings = read_settings(args.config)
    if not os.path.isfile(args.db):
        raise SystemExit(f"check_floorplan: no database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: {args.db} holds no design")
    block = chip.getBlock()

    report = Report()
    check_outline(report, block, settings)
    if args.only == "outline":
        print(f"{report.failed} failed" if report.failed else "die and core outline met")
        return 1 if report.failed else 0

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    check_utilization(report, block, settings)
    boxes = check_srams(report, block, settings)
    if boxes:
        check_pins(report, block, boxes)
    else:
        report.check("pin sides", False, "not judged without the SRAM row")
    check_chains(report, block, settings)
    check_layers(report, block, settings, limits)
    check_supplies(report, block)
    check_flavours(report, block, settings)
    check_controller(report, block, settings)
    print(f"{report.failed} failed" if report.failed else "floorplan and scan targets met")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/cfgseq.limits.toml")
    parser.add_argument("--only", choices=["outline"], help="check the die and core outline alone")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-no_splash", "-no_init", os.path.abspath(__file__), *sys.argv[1:]]
        sys.exit(subprocess.run(command).returncode)

    try:
        code = run(args)
    except SystemExit as stop:
        print(stop, file=sys.stderr)
        code = 2
    except Exception as error:
        print(f"check_floorplan: {type(error).__name__}: {error}", file=sys.stderr)
        code = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


if __name__ == "__main__":
    main()
