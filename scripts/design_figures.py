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
SPARE = re.compile(r"^spare_(\d+)_")
TIE = re.compile(r"^TIE")
SPARE_SHARE_MIN = 1.0
SPARE_FLOPS_MIN = 2
SPARE_DISTANCE_MAX_UM = 30.0
SAMPLE_STEP_UM = 0.5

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
    clusters = collections.defaultdict(list)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            macros.append(inst.getBBox())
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
        spare = SPARE.match(plain(inst.getName()))
        if spare:
            clusters[int(spare.group(1))].append(inst)
        elif FLOP.match(master.getName()):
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

    # SPARE CLUSTERS
    # A cluster's mix counts its cells by master without the Vt flavour. Tie cells
    # are part of the mix but not counted as spares.
    mixes = collections.Counter()
    spares = 0
    thin = []
    centres = []
    for number, members in sorted(clusters.items()):
        mix = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName()) for inst in members)
        mixes[tuple(sorted(mix.items()))] += 1
        spares += sum(count for name, count in mix.items() if not TIE.match(name))
        if sum(count for name, count in mix.items() if FLOP.match(name)) < SPARE_FLOPS_MIN:
            thin.append(number)
        boxes = [inst.getBBox() for inst in members]
        centres.append((sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes) / dbu,
                        sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes) / dbu))
    spare_share = 100.0 * spares / cells

    # Every row site outside the SRAMs is sampled at its centre, every half micron
    # along the row and at both row ends.
    farthest = (0.0, None)
    step = int(SAMPLE_STEP_UM * dbu)
    for row in block.getRows():
        box = row.getBBox()
        site_width = row.getSite().getWidth()
        y = (box.yMin() + box.yMax()) / 2
        points = list(range(box.xMin() + site_width // 2, box.xMax(), step)) + [box.xMax() - site_width // 2]
        for x in points:
            if any(m.xMin() <= x <= m.xMax() and m.yMin() <= y <= m.yMax() for m in macros):
                continue
            if centres:
                distance = min(((x / dbu - cx) ** 2 + (y / dbu - cy) ** 2) ** 0.5 for cx, cy in centres)
            else:
                distance = float("inf")
            if distance > farthest[0]:
                farthest = (distance, (x / dbu, y / dbu))

    # TABLE
    rows = [
        ("flops", f"{len(flops)}", ""),
        ("flops behind clock gates (%)", f"{gated_share:.1f}", f">= {GATED_SHARE_MIN:.0f}"),
        ("standard cells (no taps)", f"{cells}", ""),
        ("SLVT cells", f"{slvt}", ""),
        ("SLVT share (%)", f"{slvt_share:.1f}", f"<= {SLVT_SHARE_MAX:.0f}"),
        ("cells against planned size of 76,000", f"{cells / PLANNED_CELLS:.2f}", "tracked"),
        ("hold buffers", f"{hold_buffers}", f"<= {HOLD_BUFFERS_MAX}"),
        ("spare clusters", f"{len(clusters)}", ""),
        ("spare cells, ties aside", f"{spares}", ""),
        ("spare share of cells (%)", f"{spare_share:.2f}", f">= {SPARE_SHARE_MIN:.0f}"),
        ("largest site to cluster (um)", f"{farthest[0]:.1f}", f"<= {SPARE_DISTANCE_MAX_UM:.0f}"),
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
    for mix, count in mixes.items():
        print(f"cluster mix of {count} clusters: " + ", ".join(f"{name} {number}" for name, number in mix))
    if farthest[1]:
        print(f"farthest site from a cluster at ({farthest[1][0]:.2f}, {farthest[1][1]:.2f}) um")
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
    if spare_share < SPARE_SHARE_MIN:
        failures.append(f"{spares} spare cells, {spare_share:.2f}% of the cells, below {SPARE_SHARE_MIN:.0f}%")
    if len(mixes) > 1:
        failures.append(f"{len(mixes)} different cluster mixes")
    if thin:
        failures.append(f"{len(thin)} clusters with fewer than {SPARE_FLOPS_MIN} flops, the first spare_{thin[0]:02d}")
    if farthest[0] > SPARE_DISTANCE_MAX_UM:
        failures.append(f"a row site lies {farthest[0]:.1f} um from the nearest spare cluster, "
                        f"above {SPARE_DISTANCE_MAX_UM:.0f} um")
    if slvt_share > SLVT_SHARE_MAX:
        failures.append(f"SLVT share {slvt_share:.1f}% above {SLVT_SHARE_MAX:.0f}%")
    if failures:
        print("FAIL design_figures: " + "; ".join(failures))
        return 1
    print("PASS design_figures")
    return 0


sys.exit(main())
