"""Hold a placed database to the floorplan and scan targets. Run under openroad -python."""
import argparse
import fnmatch
import os
import re
import sys

import odb

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
WEST_PORTS = ["axil_*", "clk", "axi_clk", "rst_n", "axi_rst_n", "scan_*"]


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def overlaps(box, rect):
    return box.xMin() < rect[2] and rect[0] < box.xMax() and box.yMin() < rect[3] and rect[1] < box.yMax()


def covers(box, rect):
    return box.xMin() <= rect[0] and box.yMin() <= rect[1] and box.xMax() >= rect[2] and box.yMax() >= rect[3]


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def clock_source(net):
    for _ in range(64):
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A"
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB)\w*_ASAP7", inst.getMaster().getName()) is not None


def scan_loads(net):
    """Scan inputs and ports reached from a net through buffers."""
    inputs, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return inputs, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--die-side", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-utilization", type=float, required=True)
    parser.add_argument("--legalized", action="store_true", help="the placement is legal, so every cell counts")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        sys.exit(f"check_floorplan: cannot read {arguments.odb}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        sys.exit(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    unit = tech.getDbUnitsPerMicron()
    check = Checker()

    # OUTLINE
    side = round(arguments.die_side * unit)
    half = side // 2
    die = block.getDieArea()
    check.expect((die.xMin(), die.yMin(), die.xMax(), die.yMax()) == (0, 0, side, side),
                 f"die is not the {arguments.die_side} um square")
    notch = (half, half, side, side)

    # NOTCH KEEP-OUTS
    check.expect(any(covers(blockage.getBBox(), notch) and not blockage.isSoft() for blockage in block.getBlockages()),
                 "no hard placement blockage covers the notch")
    for name in ROUTING_LAYERS:
        layer = tech.findLayer(name)
        check.expect(any(obstruction.getBBox().getTechLayer() == layer and covers(obstruction.getBBox(), notch)
                         for obstruction in block.getObstructions()),
                     f"no obstruction covers the notch on {name}")
    for row in block.getRows():
        check.expect(not overlaps(row.getBBox(), notch), f"row {row.getName()} reaches into the notch")
    # Global placement leaves a few cells in overflow, so before legalization only fixed ones count.
    stray = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), notch)
             and (arguments.legalized or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))]
    for name in stray:
        check.failures.append(f"instance {name} lies in the notch")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if overlaps(box, notch):
                    layer = box.getTechLayer().getName() if box.getTechLayer() else "a via"
                    check.failures.append(f"supply wire of {net.getName()} on {layer} in the notch")

    # ROUTING LAYERS
    levels = {tech.findLayer(name).getRoutingLevel(): name for name in ROUTING_LAYERS}
    low, high = levels.get(block.getMinRoutingLayer()), levels.get(block.getMaxRoutingLayer())
    check.expect((low, high) == ("M2", "M7"), f"signal routing layers are {low} to {high}, not M2 to M7")

    # UTILIZATION OF THE L
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() - (core.xMax() - half) * (core.yMax() - half)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * cell_area / core_area
    print(f"utilization of the L: {utilization:.1f}% ({cell_area / unit ** 2:.0f} of {core_area / unit ** 2:.0f} um2)")
    check.expect(utilization <= arguments.max_utilization,
                 f"utilization {utilization:.1f}% is over {arguments.max_utilization}%")

    # PIN SIDES
    tolerance = unit // 100
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if not check.expect(box is not None, f"port {name} is not placed"):
            continue
        check.expect(box.getTechLayer().getName() in SIGNAL_LAYERS, f"port {name} is on {box.getTechLayer().getName()}")
        check.expect(not overlaps(box, notch), f"port {name} lies in the notch")
        x_mid, y_mid = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if name.startswith("req_"):
            check.expect(abs(box.yMax() - half) <= tolerance and half <= x_mid <= half + side * 0.3,
                         f"port {name} is not on the horizontal notch edge near the inside corner")
        elif name.startswith("res_"):
            check.expect(abs(box.xMax() - half) <= tolerance and half <= y_mid <= half + side * 0.2,
                         f"port {name} is not on the vertical notch edge just north of the corner")
        elif name.startswith(("mem_", "fill_")):
            check.expect(box.yMin() <= tolerance and x_mid <= half, f"port {name} is not on the south edge of the corner quadrant")
        elif matches(name, WEST_PORTS):
            check.expect(box.xMin() <= tolerance, f"port {name} is not on the west edge")
            if name in ("clk", "axi_clk"):
                check.expect(abs(y_mid - half) <= 5 * unit, f"clock port {name} is not at mid-height")
        else:
            check.failures.append(f"port {name} belongs to no interface")

    # MACROS
    banks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        box = inst.getBBox()
        check.expect(inst.getOrient() in ("R0", "MY"), f"macro {name} is in {inst.getOrient()}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} is not fixed")
        west, south = box.xMax() <= half, box.yMax() <= half
        if master.getName() == "fakeram_256x128" and "walk" not in name.lower():
            found = re.search(r"bank[^0-9]*([0-9]+)", name) or re.search(r"([0-9]+)[^0-9]*$", name)
            if not check.expect(found is not None, f"pool macro {name} has no bank number"):
                continue
            bank = int(found.group(1))
            banks.setdefault(bank < 4, []).append(inst.getOrient())
            if bank < 4:
                check.expect(box.xMin() >= half and box.yMin() - core.yMin() <= unit,
                             f"bank {bank} is not on the south edge of the east leg")
            else:
                check.expect(west and core.yMax() - box.yMax() <= unit,
                             f"bank {bank} is not on the north edge of the west leg")
        else:
            check.expect(west and south, f"macro {name} is not in the corner quadrant")
            if "walk" in name.lower():
                check.expect(box.yMin() - core.yMin() <= unit, f"walk-cache macro {name} is not on the south edge")
    for east, orients in banks.items():
        check.expect(sorted(orients) == ["MY", "MY", "R0", "R0"],
                     f"banks {'0 to 3' if east else '4 to 7'} are not two facing pairs: {orients}")
    check.expect(sum(len(orients) for orients in banks.values()) == 8, "the pool does not have eight banks")

    # SCAN CHAINS
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    check.expect(flops, "no scan flops")
    looped = [inst for inst in flops if inst.findITerm("SI").getNet() is not None
              and inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet()]
    if looped:
        print(f"scan chains not stitched yet ({len(looped)} flops with SI on their own QN)")
    else:
        chained, lengths = set(), {}
        for index in range(arguments.chains):
            scan_in = block.findBTerm(f"scan_in[{index}]")
            if not check.expect(scan_in is not None and scan_in.getNet() is not None, f"scan_in[{index}] is missing"):
                continue
            net, members, end = scan_in.getNet(), [], None
            while True:
                inputs, ports = scan_loads(net)
                if f"scan_out[{index}]" in ports:
                    end = f"scan_out[{index}]"
                if len(inputs) != 1 or end:
                    break
                members.append(inputs[0])
                net = inputs[0].findITerm("QN").getNet()
            if not check.expect(end is not None, f"chain {index} does not end on scan_out[{index}]"):
                continue
            domains = {clock_source(inst.findITerm("CLK").getNet()) for inst in members}
            check.expect(len(domains) == 1, f"chain {index} mixes clock domains {domains}")
            domain = domains.pop() if domains else None
            lengths.setdefault(domain, []).append(len(members))
            chained.update(inst.getId() for inst in members)
            print(f"chain {index}: {domain}, {len(members)} flops")
        check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops are on no chain")
        for domain, values in lengths.items():
            check.expect(max(values) - min(values) <= 1, f"chains of {domain} are not balanced: {values}")

    for failure in check.failures[:50]:
        print(f"FAIL {failure}")
    if check.failures:
        sys.exit(f"check_floorplan: {len(check.failures)} failures")
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
