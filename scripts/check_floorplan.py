import re
import sys

import odb

CONFIG = "flow/config.tcl"
TARGETS = {
    "utilization": 0.48,
    "aspect_ratio": 1.6,
    "notch_width_share": 0.40,
    "notch_height_share": 0.45,
    "bank_channel": 16.0,
    "crossbar_area": 2700.0,
}
UTILIZATION_TOLERANCE = 0.01
SHARE_TOLERANCE = 0.01
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_PIN_LAYER = "M9"
MAX_THREADS = 8
WEST = ("tau_", "ctl_", "clk", "rst_n", "scan_")
SOUTH = ("l2_",)
NOTCH = ("flt_",)
VERTICAL_EDGE_LAYERS = {"M4", "M6"}
HORIZONTAL_EDGE_LAYERS = {"M5", "M7"}
FILL_LAYERS = {"M5", "M7"}
PIXEL_PAIR_BITS = 256
FILL_ROW_BITS = 128


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems):
        problems = list(problems)
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            # every problem on a line of its own, since ci excuses an item only line by line
            for problem in problems:
                print(f"     {problem}")
        else:
            self.passed += 1
            print(f"pass {name}")


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def prop(block, name):
    found = odb.dbStringProperty.find(block, name)
    if found is None:
        raise RuntimeError(f"the database has no {name} property; it was not made by flow/floorplan.tcl")
    return tuple(int(value) for value in found.getValue().split())


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def macro_groups(block):
    groups = {"bank": {}, "tag": {}, "slot": {}, "feedback": {}}
    patterns = {
        "bank": r"^u_data\.bank\\?\[(\d+)\\?\]\.u_ram\.u_macro$",
        "tag": r"^u_tag\.port\\?\[(\d)\\?\]\.half\\?\[(\d)\\?\]\.u_ram\.u_macro$",
        "slot": r"^u_slot\.ram\\?\[(\d)\\?\]\.u_ram\.u_macro$",
        "feedback": r"^u_feedback\.ram\\?\[(\d)\\?\]\.u_ram\.u_macro$",
    }
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for group, pattern in patterns.items():
            match = re.match(pattern, inst.getName())
            if match:
                groups[group][int("".join(match.groups()))] = inst
    return groups


def check_settings(check, settings):
    problems = []
    for name, target in TARGETS.items():
        if name not in settings or abs(float(settings[name]) - target) > 1e-9:
            problems.append(f"{name} is {settings.get(name)}, the target is {target}")
    if settings.get("max_signal_layer") != SIGNAL_LAYERS[1]:
        problems.append(f"max_signal_layer is {settings.get('max_signal_layer')}, signals end on {SIGNAL_LAYERS[1]}")
    if settings.get("supply_pin_layer") != SUPPLY_PIN_LAYER:
        problems.append(f"supply pins on {settings.get('supply_pin_layer')}, not {SUPPLY_PIN_LAYER}")
    if int(settings.get("thread_count", 0)) > MAX_THREADS or int(settings.get("thread_count", 0)) < 1:
        problems.append(f"thread_count {settings.get('thread_count')} is not 1 to {MAX_THREADS}")
    check.item("flow settings hold the targets", problems)


def check_outline(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    notch = prop(block, "flow_notch")
    width = die[2] - die[0]
    height = die[3] - die[1]
    problems = []
    if abs(width / height - TARGETS["aspect_ratio"]) > SHARE_TOLERANCE:
        problems.append(f"aspect ratio {width / height:.3f}")
    if abs((notch[2] - notch[0]) / width - TARGETS["notch_width_share"]) > SHARE_TOLERANCE:
        problems.append(f"notch width share {(notch[2] - notch[0]) / width:.3f}")
    if abs((notch[3] - notch[1]) / height - TARGETS["notch_height_share"]) > SHARE_TOLERANCE:
        problems.append(f"notch height share {(notch[3] - notch[1]) / height:.3f}")
    if notch[2] != die[2] or notch[3] != die[3]:
        problems.append("the notch is not at the northeast corner")
    check.item(f"outline {width / dbu:.2f} x {height / dbu:.2f} um with its notch at the northeast", problems)


def l_area(block):
    core = box(block.getCoreArea())
    cut = prop(block, "flow_core_notch")
    return (core[2] - core[0]) * (core[3] - core[1]) - (cut[2] - cut[0]) * (cut[3] - cut[1])


def check_utilization(check, block):
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE", "CORE_WELLTAP"):
            used += master.getWidth() * master.getHeight()
    utilization = used / l_area(block)
    problems = []
    if abs(utilization - TARGETS["utilization"]) > UTILIZATION_TOLERANCE:
        problems.append(f"{100 * utilization:.1f}% against {100 * TARGETS['utilization']:.0f}%")
    check.item(f"utilization over the L at the floorplan {100 * utilization:.1f}%", problems)


def check_notch(check, block, stage):
    notch = prop(block, "flow_notch")
    core_notch = prop(block, "flow_core_notch")
    problems = []
    for inst in block.getInsts():
        if inst.isPlaced() and (overlap(box(inst.getBBox()), notch) or overlap(box(inst.getBBox()), core_notch)):
            problems.append(f"{inst.getName()} lies in the notch")
    for row in block.getRows():
        if overlap(box(row.getBBox()), core_notch):
            problems.append(f"row {row.getName()} reaches into the notch")
    if not any(not blockage.isSoft() and inside(core_notch, box(blockage.getBBox())) for blockage in block.getBlockages()):
        problems.append("no hard placement blockage covers the notch")
    covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if inside(notch, box(obstruction.getBBox()))}
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in covered:
            problems.append(f"no routing obstruction on {layer.getName()} over the notch")
    check.item(f"notch empty and blocked ({stage})", problems)


def check_crossbar(check, block, settings, stage):
    region = block.findRegion("crossbar")
    problems = []
    if region is None:
        check.item(f"crossbar keep-out ({stage})", ["no crossbar region"])
        return
    boundaries = [box(boundary) for boundary in region.getBoundaries()]
    dbu = block.getDbUnitsPerMicron()
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boundaries) / dbu / dbu
    core_notch = prop(block, "flow_core_notch")
    if area < 0.99 * TARGETS["crossbar_area"]:
        problems.append(f"the region has {area:.0f} um2, less than the planned {TARGETS['crossbar_area']:.0f} um2")
    if region.getRegionType() != "EXCLUSIVE":
        problems.append(f"the region is {region.getRegionType()}, not a keep-out")
    bend = (core_notch[0], core_notch[1])
    if not any(b[2] == bend[0] and b[1] <= bend[1] <= b[3] for b in boundaries):
        problems.append("the region does not touch the bend")
    members = set()
    for group in region.getGroups():
        members.update(inst.getName() for inst in group.getInsts())
    prefix = settings.get("crossbar_instance", "u_xbar") + "."
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        placed = box(inst.getBBox())
        if master.isBlock():
            if any(overlap(placed, b) for b in boundaries):
                problems.append(f"macro {name} lies in the crossbar region")
            continue
        if master.getType() != "CORE":
            continue
        if name.startswith(prefix) and name not in members:
            problems.append(f"{name} is not in the crossbar group")
        if stage == "placed" and inst.isPlaced():
            within = any(inside(placed, b) for b in boundaries)
            if name in members and not within:
                problems.append(f"{name} lies outside the crossbar region")
            if name not in members and any(overlap(placed, b) for b in boundaries):
                problems.append(f"{name} lies inside the crossbar region")
    if stage == "floorplan":
        held = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for group in region.getGroups() for inst in group.getInsts()) / dbu / dbu
        fill = float(settings["crossbar_fill"])
        if held > 1.01 * fill * area:
            problems.append(f"{held:.0f} um2 of cells fill the region beyond its fill of {fill}")
        if area > 1.01 * max(TARGETS["crossbar_area"], held / fill):
            problems.append(f"the region has {area:.0f} um2, more than its cells need")
    check.item(f"crossbar keep-out of {area:.0f} um2 at the bend holding {len(members)} cells ({stage})", problems)


def check_halos(check, block, settings):
    halo = round(float(settings["macro_halo"]) * block.getDbUnitsPerMicron())
    macros = [(inst.getName(), box(inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        placed = box(inst.getBBox())
        for name, rect in macros:
            if overlap(placed, grow(rect, halo)):
                problems.append(f"{inst.getName()} lies in the halo of {name}")
    check.item("macro halos free of cells", problems)


def pin_location(block, name):
    bterm = block.findBTerm(name)
    shapes = [(shape.getTechLayer().getName(), box(shape)) for pin in bterm.getBPins() for shape in pin.getBoxes()]
    return shapes


def check_pins(check, block, settings):
    die = box(block.getDieArea())
    notch = prop(block, "flow_notch")
    groups = macro_groups(block)
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = pin_location(block, name)
        if not shapes:
            problems.append(f"{name} has no pin")
            continue
        for layer, rect in shapes:
            if name.startswith(WEST) or name in ("clk", "rst_n"):
                if rect[0] != die[0] or layer not in VERTICAL_EDGE_LAYERS:
                    problems.append(f"{name} is not on the west edge on M4 or M6 ({layer} at {rect[0]}, {rect[1]})")
            elif name.startswith(SOUTH):
                if rect[1] != die[1] or layer not in HORIZONTAL_EDGE_LAYERS:
                    problems.append(f"{name} is not on the south edge on M5 or M7 ({layer} at {rect[0]}, {rect[1]})")
                if name.startswith("l2_fill_") and layer not in FILL_LAYERS:
                    problems.append(f"{name} is on {layer}, not on M5 or M7")
                if name.startswith("l2_fill_data"):
                    row = bit(name) // FILL_ROW_BITS
                    left = groups["bank"][row].getBBox().xMax()
                    right = groups["bank"][row + 4].getBBox().xMin()
                    if not (left <= rect[0] and rect[2] <= right):
                        problems.append(f"{name} is not under the channel of fill row {row}")
            elif name.startswith(NOTCH):
                west_facing = rect[2] == notch[0] and rect[1] >= notch[1] and layer in VERTICAL_EDGE_LAYERS
                south_facing = rect[3] == notch[1] and rect[0] >= notch[0] and layer in HORIZONTAL_EDGE_LAYERS
                if not (west_facing or south_facing):
                    problems.append(f"{name} is not on an inner edge of the notch ({layer} at {rect[0]}, {rect[1]})")
                if name.startswith("flt_data"):
                    if bit(name) < PIXEL_PAIR_BITS and not west_facing:
                        problems.append(f"{name} (pixels 0 and 1) is not on the west-facing edge")
                    if bit(name) >= PIXEL_PAIR_BITS and not south_facing:
                        problems.append(f"{name} (pixels 2 and 3) is not on the south-facing edge")
            else:
                problems.append(f"{name} belongs to no interface")
    clock = pin_location(block, "clk")
    if clock and abs((clock[0][1][1] + clock[0][1][3]) / 2 - notch[1]) > block.getDbUnitsPerMicron():
        problems.append("clk is not at the height of the bend")
    check.item("pins by interface, edge and layer", problems)


def on_track(block, iterm):
    rect = box(iterm.getBBox())
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            grid = block.findTrackGrid(layer)
            if grid is None:
                return False
            if layer.getDirection() == "HORIZONTAL":
                origin, _, pitch = grid.getGridPatternY(0)
                centre = (rect[1] + rect[3]) // 2
            else:
                origin, _, pitch = grid.getGridPatternX(0)
                centre = (rect[0] + rect[2]) // 2
            return (centre - origin) % pitch == 0
    return False


def check_pair_row(problems, label, insts, channel, dbu):
    ordered = sorted(insts, key=lambda inst: inst.getBBox().xMin())
    if len({inst.getBBox().yMin() for inst in ordered}) != 1:
        problems.append(f"{label} do not stand in one row")
    for index, inst in enumerate(ordered):
        expected = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, its pair needs {expected}")
    for left, right in zip(ordered[0::2], ordered[1::2]):
        gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        if abs(gap - channel) > 0.1:
            problems.append(f"{left.getName()} and {right.getName()} face a channel of {gap:.2f} um, not {channel}")


def check_macros(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    grid = max(1, block.getTech().getManufacturingGrid())
    core = box(block.getCoreArea())
    core_notch = prop(block, "flow_core_notch")
    crossbar = [box(b) for b in block.findRegion("crossbar").getBoundaries()]
    groups = macro_groups(block)
    problems = []
    counts = {"bank": 8, "tag": 4, "slot": 8, "feedback": 2}
    for group, count in counts.items():
        if len(groups[group]) != count:
            problems.append(f"{len(groups[group])} {group} macros, expected {count}")
    if problems:
        check.item("macros by group", problems)
        return

    placed = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        rect = box(inst.getBBox())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is not fixed")
        if not inside(rect, core) or overlap(rect, core_notch):
            problems.append(f"{inst.getName()} lies outside the core L")
        if rect[0] % grid or rect[1] % grid:
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        signal = [iterm for iterm in inst.getITerms() if not iterm.getSigType() in ("POWER", "GROUND")]
        if signal and not on_track(block, signal[0]):
            problems.append(f"{inst.getName()} has its pins off the tracks")
        for other, other_rect in placed:
            if overlap(rect, other_rect):
                problems.append(f"{inst.getName()} overlaps {other}")
        placed.append((inst.getName(), rect))

    banks = groups["bank"]
    row = [banks[index] for pair in range(4) for index in (pair, pair + 4)]
    check_pair_row(problems, "the data banks", row, float(settings["bank_channel"]), dbu)
    if min(inst.getBBox().xMin() for inst in row) != core[0] or any(inst.getBBox().yMin() != core[1] for inst in row):
        problems.append("the bank row does not start at the southwest corner of the core")
    ordered = sorted(row, key=lambda inst: inst.getBBox().xMin())
    if [inst.getName() for inst in ordered] != [inst.getName() for inst in row]:
        problems.append("the banks are not in the order 0 4 1 5 2 6 3 7 from the west")

    slots = groups["slot"]
    west_row = [slots[index] for index in range(4)]
    south_row = [slots[index] for index in range(4, 8)]
    check_pair_row(problems, "slot macros 0 to 3", west_row, float(settings["slot_channel"]), dbu)
    check_pair_row(problems, "slot macros 4 to 7", south_row, float(settings["slot_channel"]), dbu)
    if any(inst.getBBox().xMax() > core_notch[0] or inst.getBBox().yMin() < core_notch[1] for inst in west_row):
        problems.append("slot macros 0 to 3 are not beside the west-facing edge of the notch")
    if any(inst.getBBox().xMin() < core_notch[0] or inst.getBBox().yMax() > core_notch[1] for inst in south_row):
        problems.append("slot macros 4 to 7 are not beside the south-facing edge of the notch")

    bank_top = max(inst.getBBox().yMax() for inst in row)
    crossbar_left = min(b[0] for b in crossbar)
    for group in ("tag", "feedback"):
        for inst in groups[group].values():
            rect = box(inst.getBBox())
            if rect[1] < bank_top or rect[2] > crossbar_left:
                problems.append(f"{inst.getName()} is not in the upper west part")
    for group, pairs in (("tag", ((0, 1), (10, 11))), ("feedback", ((0, 1),))):
        for left, right in pairs:
            check_pair_row(problems, f"{group} pair", [groups[group][left], groups[group][right]],
                           float(settings["tag_channel" if group == "tag" else "slot_channel"]), dbu)
    check.item("macros by group, orientation and position, on grid and tracks", problems)


def check_routing(check, block):
    tech = block.getTech()
    problems = []
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    if top is None or top.getName() != SIGNAL_LAYERS[1]:
        problems.append(f"signal routing ends on {top.getName() if top else None}, not {SIGNAL_LAYERS[1]}")
    highest = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > highest:
                problems.append(f"{net.getName()} has wire on {layer.getName()}")
                break
    supply_pins = {shape.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for shape in pin.getBoxes()}
    if supply_pins != {SUPPLY_PIN_LAYER}:
        problems.append(f"supply pins on {sorted(supply_pins)}, not {SUPPLY_PIN_LAYER}")
    check.item(f"routing layers {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}, supply pins on {SUPPLY_PIN_LAYER}", problems)


def clock_root(iterm):
    seen = 0
    net = iterm.getNet()
    while net is not None and seen < 64:
        seen += 1
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return driver
        net = [term for term in driver.getInst().getITerms() if term.isInputSignal()][0].getNet()
    return None


def buffered(net, through=("BUF", "HB")):
    nets = [net]
    for current in nets:
        for term in current.getITerms():
            if term.isInputSignal() and term.getInst().getMaster().getName().startswith(through):
                output = [out for out in term.getInst().getITerms() if out.isOutputSignal()][0].getNet()
                if output is not None:
                    nets.append(output)
    return nets


# a synchronizer's second stage shifts from its D net, behind the inverter on the first stage's QN
def loads(net):
    return [term for current in buffered(net, ("BUF", "HB", "INV")) for term in current.getITerms()
            if term.isInputSignal() and not term.getInst().getMaster().getName().startswith(("BUF", "HB", "INV"))]


def ports(net):
    return [bterm for current in buffered(net) for bterm in current.getBTerms()]


# the first stage of a synchronizer a few gates ahead of a net, repair buffers not counted
def first_stage_before(net, depth=4):
    if net is None or depth == 0:
        return None
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        inst = term.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst if "first_stage" in inst.getName() else None
        buffer = inst.getMaster().getName().startswith(("BUF", "HB"))
        for input_term in inst.getITerms():
            if input_term.isInputSignal():
                found = first_stage_before(input_term.getNet(), depth if buffer else depth - 1)
                if found is not None:
                    return found
    return None


def check_scan(check, block, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFFH", "DFFL"))]
    problems = [f"{name} is no scan flip-flop" for name in plain]
    scan_enable = block.findBTerm(settings.get("scan_enable_port", "scan_en")).getNet()
    for inst in flops:
        if inst.findITerm("SE").getNet() is None:
            problems.append(f"{inst.getName()}/SE is unconnected")
        elif inst.findITerm("SE").getNet().getName() == scan_enable.getName():
            continue
        else:
            driver = [term for term in inst.findITerm("SE").getNet().getITerms() if term.isOutputSignal()]
            if not driver or not driver[0].getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                problems.append(f"{inst.getName()}/SE is not on scan_en")
    looped = 0
    for inst in flops:
        driver = source(inst.findITerm("SI"))
        if driver is not None and driver.getInst().getName() == inst.getName() and driver.getMTerm().getName() == "QN":
            looped += 1
    if odb.dbStringProperty.find(block, "flow_scan_chains") is None:
        if looped != len(flops):
            problems.append(f"{len(flops) - looped} unstitched scan flip-flops do not take their own QN")
        check.item(f"{len(flops)} scan flip-flops on scan_en, chains not stitched yet", problems)
        return
    if looped:
        problems.append(f"{looped} scan flip-flops still take their own QN")

    after_sync = {}
    for inst in flops:
        shift = inst.findITerm("SI").getNet()
        if shift is not None and shift == inst.findITerm("D").getNet():
            first = first_stage_before(shift)
            if first is None:
                problems.append(f"{inst.getName()} shifts from its D input but follows no synchronizer")
            else:
                after_sync[first.getName()] = inst
    by_input = {}
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        by_input.setdefault(net.getName() if net else None, []).append(inst)
    covered = set()
    for bterm in block.getBTerms():
        if not re.match(r"^scan_in\[\d+\]$", bterm.getName()):
            continue
        chain = bit(bterm.getName())
        net = bterm.getNet()
        inst = None
        length = 0
        roots = set()
        while net is not None:
            if inst is not None and inst.getName() in after_sync:
                followers = [after_sync[inst.getName()]]
            else:
                followers = [term.getInst() for term in loads(net) if term.getMTerm().getName() == "SI"
                             and term.getInst().getMaster().getName().startswith("SDFH")]
            if not followers:
                break
            if len(followers) > 1:
                problems.append(f"chain {chain} forks at {net.getName()}")
            inst = followers[0]
            if inst.getName() in covered:
                problems.append(f"chain {chain} meets {inst.getName()} twice")
                break
            covered.add(inst.getName())
            roots.add(clock_root(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("QN").getNet()
        if length == 0:
            problems.append(f"chain {chain} is empty")
            continue
        outputs = [port.getName() for port in ports(net)] if net is not None else []
        if f"scan_out[{chain}]" not in outputs:
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        if len(roots) != 1:
            problems.append(f"chain {chain} mixes clock domains {sorted(str(root) for root in roots)}")
        if "first_stage" in inst.getName():
            problems.append(f"chain {chain} ends on the synchronizer stage {inst.getName()}")
    missing = len(flops) - len(covered)
    if missing:
        problems.append(f"{missing} scan flip-flops are on no chain")
    check.item(f"{len(flops)} scan flip-flops in chains from scan_in to scan_out", problems)


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")
        print("0 passed, 1 failed")
        return 1
    check = Check()
    try:
        settings = read_config(CONFIG)
        check_settings(check, settings)
        _, floorplan = read_block(sys.argv[1])
        check_outline(check, floorplan, settings)
        check_utilization(check, floorplan)
        check_notch(check, floorplan, "floorplan")
        check_crossbar(check, floorplan, settings, "floorplan")
        check_macros(check, floorplan, settings)
        check_pins(check, floorplan, settings)
        _, placed = read_block(sys.argv[2])
        check_notch(check, placed, "placed")
        check_crossbar(check, placed, settings, "placed")
        check_halos(check, placed, settings)
        check_routing(check, placed)
        check_scan(check, placed, settings)
    except (OSError, RuntimeError, KeyError, ValueError, AttributeError, TypeError) as error:
        check.item("floorplan check ran", [repr(error)])
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
