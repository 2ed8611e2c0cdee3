#!/usr/bin/env python3
# Floorplan and scan check

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets from the specification's floorplan and scan plan
TARGETS = {
    "fhc_lane": {
        "utilization": (0.52, 0.68),
        "top_layer": "M5",
        "supply_pin_layer": "M5",
        "chains": {"core_clk": 15, "dfe_clk": 1},
        "power_layers": {"M1", "M2", "M5"},
    },
    "fhc_top": {
        # The lanes and SRAMs set the top's outline, so only crowding is bounded
        "utilization": (0.05, 0.70),
        "top_layer": "M7",
        "supply_pin_layer": None,
        "chains": {"core_clk": 11, "mac_clk": 1, "apb_clk": 1},
        "power_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "channel_um": 12.0,
        # Rows left between the lanes and the north edge for the DFE port buffers (plan, Floorplan)
        "north_strip_um": 7.0,
        "aspect": (1.7, 2.3),
    },
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def passed(message):
    print(f"ok:   {message}")


def flow_settings(block):
    settings = {}
    with open(os.path.join(ROOT, "flow", block, "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_outline(block, settings):
    die = block.getDieArea()
    expected = [float(value) for value in settings["DIE_AREA"].split()]
    actual = [microns(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    if all(abs(a - b) < 0.01 for a, b in zip(actual, expected)):
        passed(f"die is {actual[2]:.3f} x {actual[3]:.3f} um, as the flow sets it")
    else:
        fail(f"die {actual} differs from DIE_AREA {expected}")


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        yield inst


def check_utilization(block, limits):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macro_area += microns(block, box.getDX()) * microns(block, box.getDY())
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in standard_cells(block))
    utilization = cell_area / (core_area - macro_area)
    low, high = limits
    text = f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells in {core_area - macro_area:.0f} um2)"
    if low <= utilization <= high:
        passed(text)
    else:
        fail(f"{text} lies outside {100 * low:.0f}% to {100 * high:.0f}%")
    unplaced = [inst.getName() for inst in block.getInsts() if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")


def edge_of(block, bterm):
    die = block.getDieArea()
    boxes = pin_boxes(bterm)
    if not boxes:
        return None
    box = boxes[0]
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_pin_sides(block, rules):
    wrong = []
    for bterm in signal_pins(block):
        name = bterm.getName()
        edge = edge_of(block, bterm)
        for pattern, sides in rules:
            if re.match(pattern, name):
                if edge not in sides:
                    wrong.append(f"{name} on {edge}, wanted {' or '.join(sides)}")
                break
        else:
            wrong.append(f"{name} has no rule")
    if wrong:
        fail(f"{len(wrong)} pins on the wrong side, such as {wrong[0]}")
    else:
        passed(f"all {len(signal_pins(block))} signal pins on their planned sides")


def check_layers(block, settings, targets):
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = targets["top_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the plan routes up to {top}")
    else:
        passed(f"signal routing stops at {top}")
    allowed = layers[: layers.index(top) + 1]
    high = [bterm.getName() for bterm in signal_pins(block)
            for box in pin_boxes(bterm) if box.getTechLayer().getName() not in allowed]
    if high:
        fail(f"{len(high)} signal pins lie above {top}, such as {high[0]}")
    else:
        passed(f"signal pins lie on {top} or below")
    supply_layer = targets["supply_pin_layer"]
    if supply_layer:
        supply = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
        found = {box.getTechLayer().getName() for bterm in supply for box in pin_boxes(bterm)}
        if not supply:
            fail("the block has no supply pins")
        elif found != {supply_layer}:
            fail(f"supply pins lie on {sorted(found)}, the plan puts them on {supply_layer}")
        else:
            passed(f"supply pins lie on {supply_layer}")


def check_power_layers(block, expected):
    # Count straps and rails; the landing pads of stacked vias are left out
    found = set()
    strap = 2 * block.getDbUnitsPerMicron()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and max(box.getDX(), box.getDY()) > strap:
                    found.add(box.getTechLayer().getName())
    if found == expected:
        passed(f"power grid on {' '.join(sorted(found))}")
    else:
        fail(f"power grid on {sorted(found)}, the plan puts it on {sorted(expected)}")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def through_buffers(net):
    # Follow a net through buffers and inverter pairs to the inputs it reaches
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if re.match(r"(BUF|INV|HB)", master):
                for out in term.getInst().getITerms():
                    if out.isOutputSignal():
                        pending.append(out.getNet())
            else:
                sinks.append(("pin", term))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(("port", bterm))
    return sinks


def check_scan(block, expected):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not scan_flops:
        fail("the design holds no scan flops")
        return
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFH|DFFL", inst.getMaster().getName())]
    passed(f"{len(scan_flops)} scan flops, {len(plain)} flops kept out of the chains (synchronizers and reset synchronizers)")

    # Check shift enable
    loose = [inst.getName() for inst in scan_flops
             if inst.findITerm("SE").getNet() is None or not any(
                 bterm.getName() == "scan_en" for bterm in source_ports(inst.findITerm("SE").getNet()))]
    if loose:
        fail(f"{len(loose)} scan flops do not take scan_en, such as {loose[0]}")
    else:
        passed("every scan flop takes scan_en")

    # Trace every chain from its scan_in bit
    members = {}
    chains_by_clock = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        bit = int(match.group(1))
        chain = []
        net = bterm.getNet()
        end = None
        for _ in range(len(scan_flops) + 1):
            sinks = through_buffers(net)
            scan_sinks = [term for kind, term in sinks if kind == "pin" and term.getMTerm().getName() == "SI"]
            ports = [term.getName() for kind, term in sinks if kind == "port"]
            if scan_sinks:
                if len(scan_sinks) > 1:
                    fail(f"scan_in[{bit}] chain forks after {len(chain)} flops")
                    break
                inst = scan_sinks[0].getInst()
                chain.append(inst)
                net = inst.findITerm("QN").getNet()
                continue
            end = [name for name in ports if name.startswith("scan_out[")]
            break
        if not chain:
            continue
        if end != [f"scan_out[{bit}]"]:
            fail(f"chain {bit} ends on {end or 'nothing'} after {len(chain)} flops")
        clocks = {clock_root(inst.findITerm("CLK")) for inst in chain}
        if len(clocks) != 1:
            fail(f"chain {bit} mixes clocks {sorted(str(clock) for clock in clocks)}")
        clock = clocks.pop()
        chains_by_clock.setdefault(clock, []).append(len(chain))
        for inst in chain:
            if inst.getName() in members:
                fail(f"{inst.getName()} sits in chains {members[inst.getName()]} and {bit}")
            members[inst.getName()] = bit

    if not members:
        fail("no chain is stitched")
        return
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in members]
    if missing:
        fail(f"{len(missing)} scan flops sit in no chain, such as {missing[0]}")
    for clock, count in expected.items():
        lengths = chains_by_clock.get(clock, [])
        if len(lengths) != count:
            fail(f"{clock} has {len(lengths)} chains, the plan gives it {count}")
        elif max(lengths) - min(lengths) > 1:
            fail(f"{clock} chains range from {min(lengths)} to {max(lengths)} flops")
        else:
            passed(f"{clock}: {count} chains of {min(lengths)} to {max(lengths)} flops")
    extra = set(chains_by_clock) - set(expected)
    if extra:
        fail(f"chains on unplanned clocks {sorted(str(clock) for clock in extra)}")


def source_ports(net):
    # Follow a net back through buffers to the ports that drive it
    for _ in range(256):
        if net is None:
            return []
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers or not re.match(r"BUF|HB", drivers[0].getInst().getMaster().getName()):
            return []
        net = drivers[0].getInst().findITerm("A").getNet()
    return []


def check_lane(block, settings):
    check_pin_sides(block, [(r"dfe_", ["north"]), (r".*", ["south"])])
    if any(inst.getMaster().isBlock() for inst in block.getInsts()):
        fail("the lane holds a macro, and its plan has none")
    else:
        passed("no macro, so no keep-out or orientation applies")


def macro_under(block, name):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and (inst.getName() == name or inst.getName().startswith(name + "/")):
            return inst
    return None


def lane_spans(block):
    spans = {}
    for index in range(4):
        inst = macro_under(block, f"u_lane{index}")
        if inst is None:
            fail(f"u_lane{index} is missing")
            continue
        spans[index] = inst.getBBox()
    return spans


def check_top(block, settings, targets):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    low, high = targets["aspect"]
    if low <= aspect <= high:
        passed(f"outline aspect {aspect:.2f}")
    else:
        fail(f"outline aspect {aspect:.2f} lies outside {low} to {high}")

    spans = lane_spans(block)
    if len(spans) < 4:
        return
    core = block.getCoreArea()
    for index in range(4):
        box = spans[index]
        strip = microns(block, core.yMax() - box.yMax())
        if strip > targets["north_strip_um"]:
            fail(f"u_lane{index} leaves {strip:.2f} um above it to the core's north edge")
        else:
            passed(f"u_lane{index} leaves {strip:.2f} um above it for the DFE port buffers")
    for index in range(3):
        channel = microns(block, spans[index + 1].xMin() - spans[index].xMax())
        if channel < 0:
            fail(f"u_lane{index + 1} is not east of u_lane{index}")
        elif channel > targets["channel_um"]:
            fail(f"channel between u_lane{index} and u_lane{index + 1} is {channel:.1f} um")
        else:
            passed(f"channel between u_lane{index} and u_lane{index + 1} is {channel:.1f} um")

    # Queue SRAM pairs under their lanes, pin edges facing each other
    for index in range(4):
        west = macro_under(block, f"u_qram{2 * index}")
        east = macro_under(block, f"u_qram{2 * index + 1}")
        if west is None or east is None:
            fail(f"the SRAM pair of lane {index} is missing")
            continue
        lane = spans[index]
        for inst in (west, east):
            box = inst.getBBox()
            if box.xMin() < lane.xMin() or box.xMax() > lane.xMax() or box.yMax() > lane.yMin():
                fail(f"{inst.getName()} is not under u_lane{index}")
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            fail(f"lane {index} SRAMs are {west.getOrient()} and {east.getOrient()}, the plan mirrors the west one (MY, R0)")
        elif west.getBBox().xMax() >= east.getBBox().xMin():
            fail(f"lane {index} SRAMs are not west and east of each other")
        else:
            passed(f"lane {index} SRAMs upright under the lane, pins facing inward")

    # Section-table SRAMs at the west end
    for name in ("u_ctab0", "u_ctab1"):
        inst = macro_under(block, name)
        if inst is None:
            fail(f"{name} is missing")
        elif inst.getBBox().xMax() > spans[0].xMin() + (spans[0].xMax() - spans[0].xMin()) // 2:
            fail(f"{name} is not at the west end")
        elif inst.getOrient() not in ("R0", "MY"):
            fail(f"{name} is turned {inst.getOrient()}")
        else:
            passed(f"{name} at the west end, {inst.getOrient()}")

    # Keep-outs around every macro
    halo = block.getDbUnitsPerMicron() * 1
    crowded = 0
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in standard_cells(block):
        box = inst.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                    and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
                crowded += 1
                break
    if crowded:
        fail(f"{crowded} cells sit within 1 um of a macro")
    else:
        passed("no cell within 1 um of a macro")

    # Pins by side; DFE pins above their own lane
    rules = [(r"dfe(\d)_|dfe_clk(\d)|dfe_rst_n(\d)", ["north"]), (r"m_axis_|mac_", ["east"]),
             (r"apb_", ["west"]), (r"core_clk$|core_rst_n$", ["south", "west"]), (r"scan_|test_mode", ["south"])]
    check_pin_sides(block, rules)
    misplaced = []
    for bterm in signal_pins(block):
        match = re.match(r"dfe(\d)_|dfe_clk(\d)|dfe_rst_n(\d)", bterm.getName())
        if match and pin_boxes(bterm):
            lane = int(next(group for group in match.groups() if group is not None))
            x = pin_boxes(bterm)[0].xMin()
            if not spans[lane].xMin() <= x <= spans[lane].xMax():
                misplaced.append(bterm.getName())
    if misplaced:
        fail(f"{len(misplaced)} DFE pins are not above their lane, such as {misplaced[0]}")
    else:
        passed("DFE pins above their lanes")
    clock = block.findBTerm("core_clk")
    if clock is not None and pin_boxes(clock):
        box = pin_boxes(clock)[0]
        corner = microns(block, (box.xMin() - die.xMin()) + (box.yMin() - die.yMin()))
        if corner > 25:
            fail(f"core_clk enters {corner:.0f} um from the south-west corner")
        else:
            passed(f"core_clk enters {corner:.0f} um from the south-west corner")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        print(f"usage: check_floorplan.py {{{'|'.join(TARGETS)}}} DATABASE")
        return 2
    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, whose Python has the database module
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    name, path = sys.argv[1], sys.argv[2]
    targets = TARGETS[name]
    settings = flow_settings(name)
    print(f"Checking {name} in {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        print(f"FAIL: cannot read {path}")
        return 1
    block = database.getChip().getBlock()

    check_outline(block, settings)
    check_utilization(block, targets["utilization"])
    check_layers(block, settings, targets)
    check_power_layers(block, targets["power_layers"])
    if name == "fhc_lane":
        check_lane(block, settings)
    else:
        check_top(block, settings, targets)
    check_scan(block, targets["chains"])

    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} problems in {name}")
        return 1
    print(f"FLOORPLAN PASS: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
