import collections
import pathlib
import re
import sys

import odb

PLANNED_CELLS = 76000
HOLD_BUFFERS_MAX = 3500
INSERTION_MAX_PS = 380.0
HOLD_BUFFER = re.compile(r"^(hold\d+|eco_hold_\d+)$")
GATED_SHARE_MIN = 95.0
SLVT_SHARE_MAX = 32.0
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def plain(name):
    return name.replace("\\", "")


def clock_source(net):
    # Walk from a clock pin back through buffers to the first cell that is not one.
    for _ in range(64):
        if net is None:
            return "unconnected"
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "unconnected" if not drivers else "multiple drivers"
        master = drivers[0].getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            return "clock gate"
        if not CLOCK_BUFFER.match(master):
            return master
        net = drivers[0].getInst().findITerm("A").getNet()
    return "buffer loop"


def mean_arrival(report):
    # The clock report's line for clk: name, registers, min, mean, max, skew.
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "clk":
            return float(fields[3])
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/design_figures.py DATABASE CLOCK_REPORT")
        print("FAIL design_figures: a database and a clock report at SS are needed")
        return 1
    path = pathlib.Path(sys.argv[1])
    report = pathlib.Path(sys.argv[2])
    for needed in (path, report):
        if not needed.is_file():
            print(f"FAIL design_figures: {needed} is missing")
            return 1
    insertion = mean_arrival(report)
    if insertion is None:
        print(f"FAIL design_figures: {report} has no line for clk")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()

    # CELL CLASSES
    cells = 0
    unplaced = 0
    slvt = 0
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    flops = []
    hold_buffers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() == "CORE_WELLTAP":
            tap_area += area
            continue
        if PHYSICAL.match(master.getName()) or master.getType() == "CORE_SPACER":
            continue
        cells += 1
        cell_area += area
        if not inst.isPlaced():
            unplaced += 1
        if master.getName().endswith("_SL"):
            slvt += 1
        if FLOP.match(master.getName()):
            flops.append(inst)
        if HOLD_BUFFER.match(plain(inst.getName())):
            hold_buffers += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if cells == 0 or not flops or core_area == 0:
        print(f"FAIL design_figures: {path} holds no placed standard cells or flops")
        return 1

    # CLOCK GATING
    sources = collections.Counter()
    ungated = collections.Counter()
    for inst in flops:
        source = clock_source(inst.findITerm("CLK").getNet())
        sources[source] += 1
        if source != "clock gate":
            ungated[plain(inst.getName()).split(".")[0]] += 1
    gated_share = 100.0 * sources["clock gate"] / len(flops)
    slvt_share = 100.0 * slvt / cells
    utilisation = 100.0 * (cell_area + tap_area + macro_area) / core_area
    density = 100.0 * (cell_area + tap_area) / (core_area - macro_area)

    # TABLE
    rows = [
        ("flops", f"{len(flops)}", ""),
        ("flops behind clock gates (%)", f"{gated_share:.1f}", f">= {GATED_SHARE_MIN:.0f}"),
        ("standard cells (no taps)", f"{cells}", ""),
        ("SLVT cells", f"{slvt}", ""),
        ("SLVT share (%)", f"{slvt_share:.1f}", f"<= {SLVT_SHARE_MAX:.0f}"),
        ("cells against planned size of 76,000", f"{cells / PLANNED_CELLS:.2f}", "tracked"),
        ("hold buffers", f"{hold_buffers}", f"<= {HOLD_BUFFERS_MAX}"),
        ("mean clk arrival at SS (ps)", f"{insertion:.1f}", f"<= {INSERTION_MAX_PS:.0f}"),
        ("cell area (um2)", f"{cell_area:.1f}", ""),
        ("tap area (um2)", f"{tap_area:.1f}", ""),
        ("SRAM area (um2)", f"{macro_area:.1f}", ""),
        ("core area (um2)", f"{core_area:.1f}", ""),
        ("utilisation, SRAMs in (%)", f"{utilisation:.1f}", "tracked"),
        ("cell density beside SRAMs (%)", f"{density:.1f}", "tracked"),
    ]
    print(f"database {path}, clock report {report}")
    print("tracked figures are reported and not judged")
    print(f"{'figure':<34} {'value':>10}  limit")
    for name, value, limit in rows:
        print(f"{name:<34} {value:>10}  {limit}")
    if ungated:
        print("ungated flops by top-level instance:")
        for name, count in ungated.most_common(12):
            print(f"  {name:<40} {count:>6}")
        print("clock sources of ungated flops: "
              + ", ".join(f"{source} {count}" for source, count in sources.items() if source != "clock gate"))

    # LIMITS
    if unplaced:
        failures.append(f"{unplaced} standard cells are not placed")
    if gated_share < GATED_SHARE_MIN:
        failures.append(f"{gated_share:.1f}% of flops behind clock gates, below {GATED_SHARE_MIN:.0f}%")
    if hold_buffers > HOLD_BUFFERS_MAX:
        failures.append(f"{hold_buffers} hold buffers, above {HOLD_BUFFERS_MAX}")
    if insertion > INSERTION_MAX_PS:
        failures.append(f"mean clk arrival {insertion:.1f} ps at SS, above {INSERTION_MAX_PS:.0f} ps")
    if slvt_share > SLVT_SHARE_MAX:
        failures.append(f"SLVT share {slvt_share:.1f}% above {SLVT_SHARE_MAX:.0f}%")
    if failures:
        print("FAIL design_figures: " + "; ".join(failures))
        return 1
    print("PASS design_figures")
    return 0


sys.exit(main())
