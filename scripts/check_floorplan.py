import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
SRAM = "fakeram_256x128"
CHAIN_COUNT = 32
CHAIN_LIMIT = 400
HALO_X = 1.08
HALO_Y = 0.54
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
EDGES = [
    (r"s_", "west", {"M4", "M6"}),
    (r"m_", "east", {"M4", "M6"}),
    (r"t_|ring_", "north", {"M5", "M7"}),
    (r"clk$|rst_n$|scan_", "south", {"M5", "M7"}),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def plain(name):
    return name.replace("\\", "")


# DATABASE
database_path = pathlib.Path(sys.argv[1])
build = database_path.parent
db = odb.dbDatabase.create()
odb.read_db(db, str(database_path))
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()
print(f"database {database_path}")

# FROZEN OUTLINE
# The die and core were fixed at RTL freeze and no longer follow the cell area.
DIE_UM = (225.072, 174.960)
CORE_UM = (2.160, 2.160, 222.912, 172.800)
die_um = (die.dx() / dbu, die.dy() / dbu)
core_um = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
check(die.xMin() == 0 and die.yMin() == 0 and all(abs(a - b) < 0.0005 for a, b in zip(die_um, DIE_UM)),
      f"die is {die_um[0]:.3f} x {die_um[1]:.3f} um, frozen at {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")
check(all(abs(a - b) < 0.0005 for a, b in zip(core_um, CORE_UM)),
      f"core is {core_um}, frozen at {CORE_UM}")
print(f"die {die_um[0]:.3f} x {die_um[1]:.3f} um ({die_um[0] * die_um[1]:,.1f} um2), "
      f"core {core_um[2] - core_um[0]:.3f} x {core_um[3] - core_um[1]:.3f} um")

# START UTILISATION
# The floorplan report holds the figure from which the outline was sized.
report = build / "reports" / "floorplan.txt"
start = None
if check(report.is_file(), f"{report} is missing"):
    for line in report.read_text().splitlines():
        if line.startswith("start utilisation"):
            start = float(line.split()[-1])
if check(start is not None, "no start utilisation in the floorplan report"):
    check(51.0 <= start <= 55.0, f"start utilisation {start:.1f}% is not near 53%")
    print(f"start utilisation {start:.2f}%")

# SRAM ROW
rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
check(len(rams) == 8, f"{len(rams)} SRAMs, expected 8")
pairs = {}
for inst in rams:
    found = re.search(r"gen_bank\[(\d+)\]\..*sram_([ab])\.", plain(inst.getName()))
    if not check(found, f"{plain(inst.getName())} is not a bank SRAM"):
        continue
    pairs.setdefault(int(found.group(1)), {})[found.group(2)] = inst
previous_right = None
for bank in range(4):
    pair = pairs.get(bank, {})
    if not check(set(pair) == {"a", "b"}, f"bank {bank} lacks set A or B"):
        continue
    box_a = pair["a"].getBBox()
    box_b = pair["b"].getBBox()
    check(pair["a"].getOrient() == "MY", f"bank {bank} set A is {pair['a'].getOrient()}, not MY")
    check(pair["b"].getOrient() == "R0", f"bank {bank} set B is {pair['b'].getOrient()}, not R0")
    for label, box in (("A", box_a), ("B", box_b)):
        check(box.yMax() == core.yMax(), f"bank {bank} set {label} is not flush with the core top")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax(), f"bank {bank} set {label} leaves the core")
        check(pair["a" if label == "A" else "b"].getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"bank {bank} set {label} is not fixed")
    channel = (box_b.xMin() - box_a.xMax()) / dbu
    check(10.0 <= channel <= 14.0, f"bank {bank} channel is {channel:.2f} um")
    if previous_right is not None:
        check(box_a.xMin() == previous_right, f"bank {bank} does not abut bank {bank - 1}")
    previous_right = box_b.xMax()
for first in range(len(rams)):
    for second in range(first + 1, len(rams)):
        box_1 = rams[first].getBBox()
        box_2 = rams[second].getBBox()
        check(not (box_1.xMin() < box_2.xMax() and box_2.xMin() < box_1.xMax()
                   and box_1.yMin() < box_2.yMax() and box_2.yMin() < box_1.yMax()),
              f"{plain(rams[first].getName())} overlaps {plain(rams[second].getName())}")
if len(pairs) == 4 and all(len(pair) == 2 for pair in pairs.values()):
    left = pairs[0]["a"].getBBox().xMin()
    right = pairs[3]["b"].getBBox().xMax()
    offset = abs((left - core.xMin()) - (core.xMax() - right)) / dbu
    check(offset < 1.0, f"SRAM row is {offset:.2f} um off centre")
    print(f"SRAM row {(right - left) / dbu:.2f} um wide, {offset:.2f} um off centre")

# KEEP-OUTS
# No row and no standard cell may come within the halo of an SRAM, and each
# pin channel must carry a soft blockage.
keep_outs = []
for inst in rams:
    box = inst.getBBox()
    keep_outs.append((box.xMin() - round(HALO_X * dbu), box.yMin() - round(HALO_Y * dbu),
                      box.xMax() + round(HALO_X * dbu), box.yMax() + round(HALO_Y * dbu)))


def overlaps(box, area):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


crossing = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), area) for area in keep_outs)]
check(not crossing, f"{len(crossing)} rows enter SRAM keep-outs, first {crossing[:1]}")
# Cells are judged once they are legalised. Global placement leaves them off the
# site grid, and then only the rows are judged.
site_width = block.getRows()[0].getSite().getWidth() if block.getRows() else 1
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all((inst.getLocation()[0] - core.xMin()) % site_width == 0 for inst in cells)
if legal:
    intruders = sum(1 for inst in cells if any(overlaps(inst.getBBox(), area) for area in keep_outs))
    check(intruders == 0, f"{intruders} cells inside SRAM keep-outs")
else:
    print("note: cells are not legalised, so only rows are held to the SRAM keep-outs")
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
for bank, pair in pairs.items():
    if set(pair) != {"a", "b"}:
        continue
    left = pair["a"].getBBox().xMax()
    right = pair["b"].getBBox().xMin()
    covered = any(b.getBBox().xMin() <= left and b.getBBox().xMax() >= right for b in soft)
    check(covered, f"bank {bank} pin channel has no soft blockage")

# STRIPS BESIDE THE SRAM ROW
# No row and, once legalised, no standard cell lies beside the SRAM row.
if rams:
    row_left = min(inst.getBBox().xMin() for inst in rams)
    row_right = max(inst.getBBox().xMax() for inst in rams)
    row_bottom = min(inst.getBBox().yMin() for inst in rams)
    strips = [(core.xMin(), row_bottom, row_left, core.yMax()), (row_right, row_bottom, core.xMax(), core.yMax())]
    rows_beside = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), area) for area in strips)]
    check(not rows_beside, f"{len(rows_beside)} rows beside the SRAM row, first {rows_beside[:1]}")
    if legal:
        beside = [plain(inst.getName()) for inst in cells if any(overlaps(inst.getBBox(), area) for area in strips)]
        check(not beside, f"{len(beside)} cells beside the SRAM row, first {beside[:1]}")
        print(f"rows and cells beside the SRAM row: {len(rows_beside)}, {len(beside)}")

# PINS
for bterm in block.getBTerms():
    name = plain(bterm.getName())
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next((rule for rule in EDGES if re.match(rule[0], name)), None)
    if not check(rule, f"port {name} has no edge"):
        continue
    pattern, edge, layers = rule
    pins = list(bterm.getBPins())
    if not check(pins, f"port {name} has no pin"):
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            check(layer in layers, f"port {name} is on {layer}")
            check(layer in SIGNAL_LAYERS, f"port {name} is outside M2-M7")
            side = {
                "west": box.xMin() == die.xMin(),
                "east": box.xMax() == die.xMax(),
                "north": box.yMax() == die.yMax(),
                "south": box.yMin() == die.yMin(),
            }
            check(side[edge], f"port {name} is not on the {edge} edge")
            if edge == "north" and rams:
                check(row_left <= box.xMin() and box.xMax() <= row_right, f"port {name} is not above the SRAM row")

# ROUTING LAYERS
# Both placement stages set the signal layers that global routing estimates use.
for script in ("global_place.tcl", "place.tcl"):
    text = (ROOT / "flow" / script).read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+(\S+)", text)
    check(found and found.group(1) == "M2-M7", f"flow/{script} does not route signals on M2-M7")
layers = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers() if layer.getRoutingLevel()}
if block.getMaxRoutingLayer() > 0:
    low = layers.get(block.getMinRoutingLayer())
    high = layers.get(block.getMaxRoutingLayer())
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"database routes signals on {low} to {high}")

# SCAN CHAINS
# Each chain is traced in the database from scan_in through SI and QN pins.
def clock_root(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return plain(bterm.getName())
    if depth > 20:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            for pin in ("CLK", "A"):
                source = iterm.getInst().findITerm(pin)
                if source is not None and source.getNet() is not None:
                    return clock_root(source.getNet(), depth + 1)
    return None


def fanout(net):
    loads = []
    ports = []
    pending = [net] if net is not None else []
    while pending:
        current = pending.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith("BUF"):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return loads, ports


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
on_chain = set()
lengths = []
for index in range(CHAIN_COUNT):
    scan_in = block.findBTerm(f"scan_in\\[{index}\\]") or block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out\\[{index}\\]") or block.findBTerm(f"scan_out[{index}]")
    if not check(scan_in and scan_out, f"scan port {index} missing"):
        continue
    domains = set()
    length = 0
    reached = False
    loads, ports = fanout(scan_in.getNet())
    while loads:
        if not check(len(loads) == 1, f"chain {index} forks into {len(loads)} SI pins"):
            break
        inst = loads[0].getInst()
        if not check(inst.getName() not in on_chain, f"chain {index} loops at {plain(inst.getName())}"):
            break
        check(not re.search(r"sync|retime", inst.getName()), f"chain {index} holds {plain(inst.getName())}")
        on_chain.add(inst.getName())
        domains.add(clock_root(inst.findITerm("CLK").getNet()))
        length += 1
        loads, ports = fanout(inst.findITerm("QN").getNet())
    reached = not loads and scan_out.getName() in ports
    check(reached, f"chain {index} does not reach scan_out[{index}]")
    check(0 < length <= CHAIN_LIMIT, f"chain {index} holds {length} flops")
    check(len(domains) == 1 and None not in domains, f"chain {index} spans clocks {sorted(map(str, domains))}")
    lengths.append(length)
missing = scan_flops - on_chain
check(not missing, f"{len(missing)} scan flops are on no chain")
if lengths:
    print(f"scan chains {len(lengths)}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")

# VERDICT
for message in failures[:40]:
    print(f"FAIL {message}")
if len(failures) > 40:
    print(f"FAIL ... {len(failures) - 40} more")
print("floorplan check " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
