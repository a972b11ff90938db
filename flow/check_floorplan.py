import os
import re
import sys

import odb

UTILIZATION = 0.53  # cells and macros over the core, on the synthesized netlist
UTILIZATION_TOLERANCE = 0.01
REGION_DENSITY = 0.70  # ceiling of cells over the free row area of each placement region
CHANNEL_UM = 20.0  # between macros, and between a macro and a core edge it is not flush with
CORRELATION = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SPECTRUM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SIDES = {
    "west": ["clk_core", "rst_core_n", "s_corr_"],
    "east": ["clk_fab", "rst_fab_n", "m_res_"],
    "south": ["scan_", "test_mode"],
}
# The floorplan script's placement regions and the units that it plans in each
UNITS = {
    "west": ["ingest", "sequencer", "corr_store", "seg_fft"],
    "channel": ["spec_store", "combiner"],
    "east": ["search", "result_cdc"],
}

failures = []
notes = []
failed_items = {}


def check(condition, message, item=None):
    """A failure with an item name can stand as a listed miss (see VERDICT)."""
    if not condition:
        if item:
            failed_items[item] = message
        else:
            failures.append(message)


def read(path):
    if not os.path.isfile(path):
        print(f"FAIL floorplan: no database {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def box(item):
    shape = item if hasattr(item, "xMin") else item.getBBox()
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def rows_box(block):
    boxes = [box(row) for row in block.getRows()]
    if not boxes:
        return None
    return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)


def microns(area_box):
    return "(%s)" % " ".join(f"{value / micron:.3f}" for value in area_box) if area_box else "(none)"


def shapes(pin):
    direction, pin_shapes = pin
    return direction.lower() + " " + (", ".join(f"{layer} {microns(rectangle)} um" for layer, *rectangle in pin_shapes)
                                       or "no shape")


def signal_pins(block):
    """Direction and every shape of each signal pin: {name: (direction, [(layer, x0, y0, x1, y1)])}."""
    return {bterm.getName(): (bterm.getIoType(), sorted((shape.getTechLayer().getName(), *box(shape))
                                                       for pin in bterm.getBPins() for shape in pin.getBoxes()))
            for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def gap(first, second):
    """Clearance between two boxes; negative where they overlap."""
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


# SETTINGS
environment = os.environ
settings = {
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "TopMetal1",
    "CORNERS": "slow fast",
}
for name, wanted in settings.items():
    check(environment.get(name, "").split() == wanted.split(), f"setting {name} is {environment.get(name)!r}, wanted {wanted!r}")
committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ouse_acq_footprint.def")
check(os.path.realpath(environment.get("FOOTPRINT_DEF", "")) == os.path.realpath(committed),
      f"setting FOOTPRINT_DEF is {environment.get('FOOTPRINT_DEF')!r}, wanted {committed!r}")

database, block = read(environment["FLOW_CHECKED"])
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
halo = round(float(environment["MACRO_HALO"]) * micron)

# FOOTPRINT
# The footprint DEF is read by OpenROAD's own DEF reader into a database of its own. FLOW_FOOTPRINT names
# another copy of it, so that the check can be seen to fail on one.
footprint = environment.get("FLOW_FOOTPRINT") or environment.get("FOOTPRINT_DEF", "")
if not os.path.isfile(footprint):
    print(f"FAIL floorplan: no footprint {footprint!r}")
    sys.exit(1)
with open(footprint) as text:
    footprint_text = text.read()
footprint_database = odb.dbDatabase.create()
for lef in [environment["TECH_LEF"]] + environment["SC_LEF"].split():
    odb.read_lef(footprint_database, lef)
if odb.read_def(footprint_database.getTech(), footprint) is None:
    print(f"FAIL floorplan: OpenROAD cannot read {footprint}")
    sys.exit(1)
reference = footprint_database.getChip().getBlock()
declared = re.search(r"^PINS (\d+) ;", footprint_text, re.M)
check(reference.getDbUnitsPerMicron() == micron, f"the footprint has {reference.getDbUnitsPerMicron()} units a micron")
check(len(reference.getRows()) == len(re.findall(r"^ROW ", footprint_text, re.M)) > 0,
      f"{len(reference.getRows())} rows read from the footprint's {len(re.findall(r'^ROW ', footprint_text, re.M))}")
check(declared is not None and len(reference.getBTerms()) == int(declared.group(1)),
      f"{len(reference.getBTerms())} pins read from the footprint, which declares {declared and declared.group(1)}")

# The core is the bounding box of the rows on both sides, as the sign-off frozen check takes it.
die, core = box(block.getDieArea()), rows_box(block)
for name, area_box, wanted in (("die", die, box(reference.getDieArea())), ("core", core, rows_box(reference))):
    check(area_box == wanted, f"{name} {microns(area_box)} um, the footprint's {microns(wanted)} um")
    if area_box:
        lx, ly, ux, uy = area_box
        print(f"Footprint: {name} {(ux - lx) / micron:.2f} x {(uy - ly) / micron:.2f} um from ({lx / micron:.3f}, "
              f"{ly / micron:.3f}), {'equal to' if area_box == wanted else 'unlike'} the footprint's")
core = core or die

pins, footprint_pins = signal_pins(block), signal_pins(reference)
differences = [f"{name} only in the footprint" for name in sorted(set(footprint_pins) - set(pins))]
differences += [f"{name} only in the database" for name in sorted(set(pins) - set(footprint_pins))]
differences += [f"{name} {shapes(pins[name])}, the footprint's {shapes(footprint_pins[name])}"
                for name in sorted(set(pins) & set(footprint_pins)) if pins[name] != footprint_pins[name]]
differences += [f"{name} has no shape" for name in sorted(pins) if not pins[name][1]]
check(bool(footprint_pins), "the footprint holds no signal pin")
check(not differences, f"{len(differences)} signal pins differ from the footprint, first: {'; '.join(differences[:6])}")
equal = sum(1 for name in pins if pins[name][1] and pins[name] == footprint_pins.get(name))
print(f"Footprint: {equal} of {len(pins)} signal pins equal in direction, layer and box to the footprint's {len(footprint_pins)}")

# STARTING UTILIZATION
# The synthesized netlist is read without its ABC buffers, which the flow removes at the floorplan. A
# buffer is a Liberty cell with one input whose output function is that input.
buffers = set()
for library in environment["LIB_FILES"].split():
    with open(library) as text:
        for cell in re.split(r"\n\s*cell\s*\(", text.read())[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            inputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?input", cell)
            functions = re.findall(r"function\s*:\s*\"\(?(\w+)\)?\"", cell)
            if len(inputs) == 1 and functions == inputs:
                buffers.add(name)
check(bool(buffers), "no buffer found in the Liberty files")
_, synthesized = read(os.path.join(environment["RESULTS_DIR"], "1_synth.odb"))
cell_area = macro_area = 0
for inst in synthesized.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.getName() not in buffers:
        cell_area += area
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = (cell_area + macro_area) / core_area
check(abs(utilization - UTILIZATION) < UTILIZATION_TOLERANCE,
      f"starting utilization {100 * utilization:.1f}%, wanted {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f}%",
      item="starting_utilization")
print(f"Utilization: {100 * utilization:.1f}% at the start ({cell_area / micron**2:.0f} um2 of cells, "
      f"{macro_area / micron**2:.0f} um2 of macros over {core_area / micron**2:.0f} um2 of core), "
      f"wanted {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f}%")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                  if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
print(f"Utilization: {100 * placed_area / core_area:.1f}% placed, with scan flops and buffers, fill and decap left out")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
correlation = sorted((inst for inst in macros if inst.getMaster().getName() == CORRELATION), key=lambda inst: inst.getName())
spectrum = sorted((inst for inst in macros if inst.getMaster().getName() == SPECTRUM), key=lambda inst: inst.getName())
check(len(correlation) == 4 and len(spectrum) == 2 and len(macros) == 6,
      f"macros: {len(correlation)} correlation, {len(spectrum)} spectrum, {len(macros)} in all; wanted 4, 2 and 6")
for inst in macros:
    lx, ly, ux, uy = box(inst)
    orient = inst.getOrient()
    print(f"Macro: {inst.getName():44s} {orient:3s} {lx / micron:9.3f} {ly / micron:9.3f} {inst.getMaster().getName()}")
    check(orient in ("R0", "MX"), f"{inst.getName()} is {orient}; only R0 and MX keep the supply stripes upright")
    if inst in correlation:
        flush = uy == core[3] if orient == "R0" else ly == core[1]
        check(flush, f"{inst.getName()} ({orient}) is not flush with the {'north' if orient == 'R0' else 'south'} core edge")
    for edge, clearance in (("west", lx - core[0]), ("south", ly - core[1]), ("east", core[2] - ux), ("north", core[3] - uy)):
        check(clearance == 0 or clearance >= CHANNEL_UM * micron,
              f"{inst.getName()} is {clearance / micron:.1f} um from the {edge} core edge")
    for other in macros:
        if other.getName() > inst.getName():
            clearance = gap(box(inst), box(other))
            check(clearance >= CHANNEL_UM * micron,
                  f"channel of {clearance / micron:.1f} um between {inst.getName()} and {other.getName()}")

# Spectrum bank A (R0, pins south) lies above bank B (MX, pins north), starting inside the band.
if len(spectrum) == 2 and len(correlation) == 4:
    above, below = sorted(spectrum, key=lambda inst: -box(inst)[1])
    check(above.getOrient() == "R0" and below.getOrient() == "MX", "the spectrum banks do not face each other")
    rows_east = max(box(inst)[2] for inst in correlation)
    check(core[0] < box(above)[0] < rows_east, "the spectrum banks do not start inside the band between the rows")
    print(f"Macro: spectrum channel {(box(above)[1] - box(below)[3]) / micron:.1f} um, "
          f"starting {(box(above)[0] - core[0]) / micron:.1f} um from the west core edge")

# PLACEMENT REGIONS
# The floorplan script's regions, taken from the banks as placed: the west band west of the banks' halo, the
# channel between the banks and their halos, and the rest east. Each region's free area is its rows'. The
# starting density plans the synthesized cells of each unit there, as the floorplan script does, with the
# cells that reach no named register spread by free area. The placed density counts the cells of this
# database by their centres, fill and decap left out.
def unit_regions(netlist):
    """{instance name: region} for every cell of a netlist, by the unit of the nearest named register."""
    region_of = {}
    queue = []
    for inst in netlist.getInsts():
        if inst.getMaster().isBlock():
            continue
        unit = re.split(r"[./]", inst.getName())[0]
        for region, names in UNITS.items():
            if any(name in unit for name in names):
                region_of[inst.getName()] = region
                queue.append(inst)
    for region, names in UNITS.items():
        for name in names:
            check(any(name in re.split(r"[./]", inst)[0] for inst in region_of), f"no cell of the unit {name}")
    while queue:
        following = []
        for inst in queue:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or len(net.getITerms()) > 32:
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if neighbour.getName() not in region_of and not neighbour.getMaster().isBlock():
                        region_of[neighbour.getName()] = region_of[inst.getName()]
                        following.append(neighbour)
        queue = following
    return region_of


if len(spectrum) == 2:
    bank_a, bank_b = sorted(spectrum, key=lambda inst: -box(inst)[1])
    west_end, east_start = box(bank_a)[0] - halo, box(bank_a)[2] + halo
    channel_low, channel_high = box(bank_b)[3], box(bank_a)[1]

    def region_at(x, y):
        if x < west_end:
            return "west"
        return "channel" if x < east_start and channel_low <= y < channel_high else "east"

    free = dict.fromkeys(UNITS, 0)
    for row in block.getRows():
        lx, ly, ux, uy = box(row)
        for start, end in ((lx, min(ux, west_end)), (max(lx, west_end), min(ux, east_start)), (max(lx, east_start), ux)):
            if end > start:
                free[region_at(start, ly)] += (end - start) * (uy - ly)

    planned = dict.fromkeys(UNITS, 0)
    spread = 0
    region_of = unit_regions(synthesized)
    for inst in synthesized.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() in buffers:
            continue
        area = master.getWidth() * master.getHeight()
        if inst.getName() in region_of:
            planned[region_of[inst.getName()]] += area
        else:
            spread += area

    placed = dict.fromkeys(UNITS, 0)
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        lx, ly, ux, uy = box(inst)
        placed[region_at((lx + ux) // 2, (ly + uy) // 2)] += master.getWidth() * master.getHeight()

    check(unplaced == 0, f"{unplaced} cells are not placed, so the placed densities leave them out")
    total_free = sum(free.values())
    for region in UNITS:
        if free[region] == 0:
            failures.append(f"region {region} has no free row area")
            continue
        start = (planned[region] + spread * free[region] / total_free) / free[region]
        density = placed[region] / free[region]
        print(f"Region: {region:8s} free {free[region] / micron**2:9.0f} um2, starting density {100 * start:5.1f}%, "
              f"placed density {100 * density:5.1f}%, ceiling {100 * REGION_DENSITY:.0f}%")
        check(start <= REGION_DENSITY, f"region {region} planned at {100 * start:.1f}% at the start, above {100 * REGION_DENSITY:.0f}%")
        check(density <= REGION_DENSITY, f"region {region} placed at {100 * density:.1f}%, above {100 * REGION_DENSITY:.0f}%")
    print(f"Region: {spread / micron**2:.0f} um2 of synthesized cells reach no named register")
else:
    failures.append("the placement regions cannot be found without both spectrum banks")

# KEEP-OUTS
for row in block.getRows():
    for inst in macros:
        clearance = gap(box(row), box(inst))
        check(clearance >= halo, f"row {row.getName()} is {clearance / micron:.1f} um from {inst.getName()}")

# PIN SIDES
rows_east = max((box(inst)[2] for inst in correlation), default=core[2])
band = (max((box(inst)[3] for inst in correlation if inst.getOrient() == "MX"), default=core[1]),
        min((box(inst)[1] for inst in correlation if inst.getOrient() == "R0"), default=core[3]))
for bterm in block.getBTerms():
    name = bterm.getName()
    side = [side for side, prefixes in SIDES.items() if any(name.startswith(prefix) for prefix in prefixes)]
    if not side:
        continue
    pins = bterm.getBPins()
    if not pins:
        failures.append(f"pin {name} is not placed")
        continue
    lx, ly, ux, uy = box(pins[0])
    found = {"west": lx <= die[0], "east": ux >= die[2], "south": ly <= die[1], "north": uy >= die[3]}
    check(found[side[0]], f"pin {name} is not on the {side[0]} edge")
    if side[0] == "west":
        check(band[0] <= ly and uy <= band[1], f"pin {name} is outside the band between the correlation rows")
    if side[0] == "south":
        check(lx >= rows_east, f"pin {name} is not east of the correlation rows")

# BUS ORDER
# Each stream bus runs in index order from the south end of its edge, one pin pitch apart.
for bus in ("s_corr_tdata", "m_res_tdata"):
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", bterm.getName())
        if match and bterm.getBPins():
            lx, ly, ux, uy = box(bterm.getBPins()[0])
            bits.append((int(match.group(1)), (ly + uy) // 2))
    if not bits:
        failures.append(f"no placed pin of {bus}")
        continue
    bits.sort()
    steps = {high[1] - low[1] for low, high in zip(bits, bits[1:])}
    check(len(steps) == 1 and min(steps) > 0,
          f"{bus} is not in index order at one pitch from the south (steps of {sorted(steps)[:4]} dbu)")
    print(f"Pins: {bus}[{bits[-1][0]}:{bits[0][0]}] from {bits[0][1] / micron:.2f} to {bits[-1][1] / micron:.2f} um")

# ROUTING LAYERS
layer_name = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel()}
check(layer_name.get(block.getMinRoutingLayer()) == "Metal2", f"lowest signal layer is {layer_name.get(block.getMinRoutingLayer())}")
check(layer_name.get(block.getMaxRoutingLayer()) == "TopMetal1", f"highest signal layer is {layer_name.get(block.getMaxRoutingLayer())}")
check(layer_name.get(block.getMaxLayerForClock()) in (None, "TopMetal1"), f"highest clock layer is {layer_name.get(block.getMaxLayerForClock())}")
top_metal2 = 0
for net in block.getNets():
    for wire in net.getSWires():
        top_metal2 += sum(1 for shape in wire.getWires() if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        top_metal2 += sum(1 for shape in pin.getBoxes() if shape.getTechLayer().getName() == "TopMetal2")
check(top_metal2 == 0, f"{top_metal2} shapes are drawn on TopMetal2")

# SUPPLY PINS AND SRAM STRAPS
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    if net is None:
        failures.append(f"no {supply} net")
        continue
    layers = {shape.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for shape in pin.getBoxes()}
    check(layers == {"TopMetal1"}, f"{supply} pins are on {sorted(layers)}, wanted TopMetal1 only")
    straps = [box(shape) for wire in net.getSWires() for shape in wire.getWires()
              if not shape.isVia() and shape.getTechLayer().getName() == "Metal5"]
    for inst in macros:
        over = sum(1 for strap in straps if gap(strap, box(inst)) < 0)
        check(over > 0, f"no {supply} Metal5 strap crosses {inst.getName()}")

# SCAN
# Placement buffers scan_en, so each scan enable is traced back through buffers to its port.
def source_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in buffers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


# Spare flops, told apart by a clock pin held by a tie cell, stay out of the chains, and so do the registers
# that a metal-only change adds on spare flops (FLOW_OFF_CHAIN_REGISTERS). Such a register is found by its
# instance name or by the net that its Q drives, which keeps the register's name.
off_chain = {}
for name in environment.get("FLOW_OFF_CHAIN_REGISTERS", "").split():
    found = [inst for inst in block.getInsts() if inst.getName() == name or inst.getName().startswith(name + "$")]
    if not found and block.findNet(name) is not None:
        found = [iterm.getInst() for iterm in block.findNet(name).getITerms() if iterm.getMTerm().getName() == "Q"]
    check(len(found) == 1, f"register {name} matches {len(found)} flops")
    if len(found) == 1:
        off_chain[found[0].getName()] = name
registers = plain = loose = spares = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.findMTerm("CLK") is None or master.findMTerm("D") is None:
        continue
    clock = inst.findITerm("CLK").getNet()
    if clock is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                                 for iterm in clock.getITerms()):
        spares += 1
        check(inst.getName() not in off_chain, f"register {off_chain.get(inst.getName())} has its clock tied off")
        continue
    enable = inst.findITerm("SCE")
    if inst.getName() in off_chain:
        check(enable is None, f"register {off_chain[inst.getName()]} is a scan flop")
        continue
    registers += 1
    if enable is None:
        plain += 1
    elif source_port(enable.getNet()) != "scan_en":
        loose += 1
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
check(registers > 0 and plain == 0, f"{plain} of {registers} registers are not scan flops")
check(loose == 0, f"{loose} scan flops have their scan enable off scan_en")
check(all(source_port(gate.findITerm("SCE").getNet()) == "scan_en" for gate in gates), "a clock gate's SCE is not on scan_en")
print(f"Scan: {registers} scan flops, {len(gates)} clock gates, all enabled by scan_en; {spares} spare flops with their clock tied off"
      + (f"; {len(off_chain)} registers off the chains by name" if off_chain else ""))
def reaches_scan_input(net):
    """Whether a net reaches a flop's SCD pin, through port buffers and delay cells."""
    seen = set()
    nets = [net]
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return True
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                nets.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return False


scan_inputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
stitched = sum(1 for bterm in scan_inputs if reaches_scan_input(bterm.getNet()))
if stitched:
    check(stitched == 9, f"{stitched} scan chains stitched, wanted 9")
    tied = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_out") and (
        bterm.getNet() is None or any(iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                                      for iterm in bterm.getNet().getITerms()))]
    check(not tied, f"scan outputs left tied: {tied}")
    print(f"Scan: {stitched} chains stitched from scan_in to flop scan inputs")
else:
    notes.append("scan chains are not stitched yet, so their count and ends are not checked")

# VERDICT
# A failed item with a row of its own in signoff/pending (check-floorplan:ITEM) is printed as a listed miss
# and does not fail the check. A row under which nothing fails is a failure. FLOW_PENDING names another
# copy of the file, so that a miss can be seen to fail once its row is gone.
pending = environment.get("FLOW_PENDING") or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                          "signoff", "pending")
listed = {}
if os.path.isfile(pending):
    with open(pending) as text:
        for line in text:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("check-floorplan:"):
                listed[fields[0].split(":", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
for item, message in failed_items.items():
    if item not in listed:
        failures.append(message)
for item, reason in listed.items():
    if item not in failed_items:
        failures.append(f"check-floorplan:{item} is listed in {pending}, but nothing fails under it")
    elif not reason:
        failures.append(f"check-floorplan:{item} is listed in {pending} with no reason")

for note in notes:
    print(f"NOTE {note}")
for item, message in failed_items.items():
    if item in listed:
        print(f"MISS {message} (listed as check-floorplan:{item})")
for failure in failures:
    print(f"FAIL {failure}")
misses = sum(1 for item in failed_items if item in listed)
print(f"Floorplan checks: {len(failures)} failures and {misses} listed misses on {os.path.basename(environment['FLOW_CHECKED'])}")
sys.exit(1 if failures else 0)
