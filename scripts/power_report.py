#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

LOADS = (
    ("idle", "idle", "stream stopped, slice enabled, clock running"),
    ("halfload", "half load", "16x oversampling at the maximum input rate"),
    ("workload", "full load", "sustained 8x workload at the maximum input rate"),
)
FULL_LOAD = "workload"
LIMITS = {"idle": 12.0, "halfload": 60.0}
CORNERS = ("ss", "tt")

# GROUP RULES
# Every instance takes the first rule whose master and instance name patterns
# both match. Names are those of the power check's netlist, without escapes, and
# its masters are all written as RVT, so the patterns ignore the Vt flavour.
COMBINATIONAL = (r"^(INV|BUF|CKINV|AND|OR|NAND|NOR|XOR|XNOR|AOI?\d|OAI?\d|A2O1A1|O2A1O1|MAJ|HA|FA|TIE)"
                 r"\w*_ASAP7_75t_S?[RL]$")
RULES = (
    ("sram", r"^fakeram_256x128$", r"\.u_macro$"),
    ("spare", r"_ASAP7_75t_", r"^spare_\d+_"),
    ("physical", r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_", r"^(FILLER_|TAP_|PHY_EDGE_ROW_)"),
    ("clock_gate", r"^ICG\w*_ASAP7_75t_", r".*"),
    ("clock_buffer", r"^(BUF|INV|CKINV)\w*_ASAP7_75t_", r"^(clkbuf_|clkload\d+$|clock_split_\d+$|clock_(root|trunk|repeater|mid|leaf)_\d+$)"),
    ("delay_buffer", r"^BUF\w*_ASAP7_75t_", r"^(delaybuf_\d+_\w+|sram_clock_delay\w*|clock_delay_\d+)$"),
    ("register", r"^(SDFH|DFFH|DFFL|DFFASRH|DHL|DLL)\w*_ASAP7_75t_", r".*"),
    ("port_buffer", r"^BUF\w*_ASAP7_75t_", r"^(input|output)\d+$"),
    ("hold_buffer", r"^BUF\w*_ASAP7_75t_", r"^(hold\d+|eco_hold_\d+)$"),
    ("repair_buffer", r"^(BUF|INV)\w*_ASAP7_75t_", r"^(place|wire|load_slew|rebuffer|split|max_length)\d+$"),
    ("logic", COMBINATIONAL, r"^_\d+_$"),
)
RULES = tuple((group, re.compile(master), re.compile(name)) for group, master, name in RULES)

# REPORT LINES
# Label, indent and the groups that the line sums.
LINES = (
    ("clock tree", 0, ("clock_buffer", "delay_buffer", "clock_gate")),
    ("clock buffers and dummy loads", 1, ("clock_buffer",)),
    ("delay buffers", 1, ("delay_buffer",)),
    ("clock gates", 1, ("clock_gate",)),
    ("registers", 0, ("register",)),
    ("combinational", 0, ("logic", "repair_buffer", "hold_buffer")),
    ("logic", 1, ("logic",)),
    ("repair buffers", 1, ("repair_buffer",)),
    ("hold buffers", 1, ("hold_buffer",)),
    ("port buffers", 0, ("port_buffer",)),
    ("spare cells and their ties", 0, ("spare",)),
    ("fill, decap and tap cells", 0, ("physical",)),
)
CELL_GROUPS = tuple(group for group, _, _ in RULES if group != "sram")

INSTANCE = re.compile(r"^ (\w+) (\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^ (wire|input|output|assign)\b")


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    return path


# NETLIST
def read_netlist(path):
    masters = {}
    inside = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("module "):
                inside = line.startswith("module dcu_netlist ")
                continue
            if not inside or not line.strip() or line.startswith("    ") or line == ");":
                continue
            if line == "endmodule":
                inside = False
                continue
            if DECLARATION.match(line):
                continue
            found = INSTANCE.match(line)
            if not found:
                raise ReportError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            name = found.group(2).lstrip("\\")
            if name in masters:
                raise ReportError(f"{path}:{number}: instance {name} appears twice")
            masters[name] = found.group(1)
    if not masters:
        raise ReportError(f"{path} holds no instance of module dcu_netlist")
    return masters


def classify(masters):
    groups = {}
    unplaced = []
    for name, master in masters.items():
        group = next((group for group, master_rule, name_rule in RULES
                      if master_rule.search(master) and name_rule.search(name)), None)
        if group is None:
            unplaced.append(f"{name} ({master})")
        groups[name] = group
    if unplaced:
        raise ReportError(f"no group rule fits {len(unplaced)} instances, the first is {unplaced[0]}")
    return groups


# POWER FILES
def read_power(path, groups):
    sums = {corner: collections.Counter() for corner in CORNERS}
    seen = {corner: set() for corner in CORNERS}
    totals = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "corner", "internal", "switching", "leakage", "total"]:
            raise ReportError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, corner, *values = fields
                values = [float(value) for value in values]
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if len(values) != 4 or not all(math.isfinite(value) and value >= 0 for value in values):
                raise ReportError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if corner not in CORNERS:
                raise ReportError(f"{path}:{number}: unknown corner {corner!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise ReportError(f"{path}:{number}: total is not the sum of its parts")
            name = name.replace("\\", "")
            if name in ("DESIGN", "MACRO"):
                totals[(name, corner)] = total
                continue
            if name not in groups:
                raise ReportError(f"{path}:{number}: instance {name} is not in the netlist")
            if name in seen[corner]:
                raise ReportError(f"{path}:{number}: instance {name} appears twice at {corner}")
            seen[corner].add(name)
            sums[corner][groups[name]] += total
            sums[corner]["leakage"] += leakage if groups[name] != "sram" else 0.0

    # COMPLETENESS
    for corner in CORNERS:
        if not seen[corner]:
            raise ReportError(f"{path} has no {corner.upper()} corner")
        if len(seen[corner]) != len(groups):
            raise ReportError(f"{path} gives {len(seen[corner])} instances at {corner.upper()}, "
                              f"the netlist {len(groups)}")
        for row in ("DESIGN", "MACRO"):
            if (row, corner) not in totals:
                raise ReportError(f"{path} has no {row} row at {corner.upper()}")
        cells = sum(sums[corner][group] for group in CELL_GROUPS)
        expected = totals[("DESIGN", corner)] - totals[("MACRO", corner)]
        if abs(cells - expected) > 0.001 * expected or abs(sums[corner]["sram"] - totals[("MACRO", corner)]) \
                > 0.001 * totals[("MACRO", corner)]:
            raise ReportError(f"{path}: instances do not add up to the DESIGN and MACRO rows at {corner.upper()}")
    return sums


def read_window(path):
    text = need(path).read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise ReportError(f"{path} reports no BENCH PASS")
    found = [re.search(rf"^FIGURE power_{edge}_ns (\d+)\s*$", text, re.M) for edge in ("from", "to")]
    if not all(found):
        raise ReportError(f"{path} gives no power window")
    start, end = (int(item.group(1)) for item in found)
    if end <= start:
        raise ReportError(f"{path}: power window ends before it starts")
    return start, end


def read_annotation(path):
    text = need(path).read_text(errors="replace")
    found = re.search(r"^\s*vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not found or not missing:
        raise ReportError(f"{path} gives no activity annotation figures")
    annotated, missing = int(found.group(1)), int(missing.group(1))
    return 100.0 * annotated / max(1, annotated + missing)


def read_database(path):
    found = re.search(r"^read_db\s+(\S+)", need(path).read_text(), re.M)
    if not found:
        raise ReportError(f"{path} names no database")
    return found.group(1)


# REPORT
def milliwatts(value):
    return f"{1000.0 * value:.3f}"


def report(load, title, stimulus, power, counts, window, annotation, database, sources):
    rows = []
    for label, indent, members in LINES:
        rows.append(("  " * indent + label, sum(counts[group] for group in members),
                     {corner: sum(power[load][corner][group] for group in members) for corner in CORNERS}))
    cells = {corner: sum(power[load][corner][group] for group in CELL_GROUPS) for corner in CORNERS}
    full = {corner: sum(power[FULL_LOAD][corner][group] for group in CELL_GROUPS) for corner in CORNERS}
    sram = {corner: power[load][corner]["sram"] for corner in CORNERS}
    leakage = {corner: power[load][corner]["leakage"] for corner in CORNERS}
    share = {corner: 100.0 * cells[corner] / full[corner] for corner in CORNERS}

    width = 34
    header = f"{'':<{width}}{'cells':>8}" + "".join(f"{corner.upper() + ' (mW)':>12}" for corner in CORNERS)
    lines = [
        f"DCU power, {title}",
        "",
        f"Load: {stimulus} (bench run {load}).",
        f"Activity window: {window[0]} to {window[1]} ns of the {load} run on the final netlist, "
        f"{window[1] - window[0]} ns, {annotation:.1f}% of pins annotated from its VCD.",
        f"Database: {database}",
        "",
        header,
    ]
    for label, count, values in rows:
        lines.append(f"{label:<{width}}{count:>8}" + "".join(f"{milliwatts(values[corner]):>12}" for corner in CORNERS))
    lines.append(f"{'standard cells':<{width}}{sum(counts[group] for group in CELL_GROUPS):>8}"
                 + "".join(f"{milliwatts(cells[corner]):>12}" for corner in CORNERS))
    lines.append(f"{'  of it leakage':<{width}}{'':>8}" + "".join(f"{milliwatts(leakage[corner]):>12}"
                                                             for corner in CORNERS))
    lines.append(f"{'SRAMs (estimate)':<{width}}{counts['sram']:>8}"
                 + "".join(f"{milliwatts(sram[corner]):>12}" for corner in CORNERS))
    lines.append(f"{'total':<{width}}{'':>8}"
                 + "".join(f"{milliwatts(cells[corner] + sram[corner]):>12}" for corner in CORNERS))
    lines.append("")
    lines.append(f"{'standard cells, % of full load':<{width}}{'':>8}"
                 + "".join(f"{share[corner]:>12.1f}" for corner in CORNERS))
    if load in LIMITS:
        limit = LIMITS[load]
        over = [corner.upper() for corner in CORNERS if share[corner] > limit]
        verdict = f"over the limit at {', '.join(over)}" if over else "within the limit at every corner"
        lines.append(f"{'limit':<{width}}{'':>8}{'<= ' + format(limit, '.0f'):>12}  {verdict}")
    else:
        lines.append("This is the full-load reference of the idle and half-load limits.")
    lines += [
        "",
        "The SRAM figures rest on the typical-only fakeram_256x128 view (0.7 V, 25 C), which the SS corner",
        "also reads, so they are estimates. Standard cells use the Liberty views of their own corner.",
        "",
        "Sources:",
        *(f"  {path}" for path in sources),
        "",
        "Written by scripts/power_report.py from the power check's files.",
    ]
    table = ["# Written by scripts/power_report.py from the power check's files.",
             "line\tcells\t" + "\t".join(f"{corner}_mw" for corner in CORNERS)]
    for label, count, values in rows + [("standard cells", sum(counts[group] for group in CELL_GROUPS), cells),
                                        ("SRAMs (estimate)", counts["sram"], sram)]:
        table.append(f"{label.strip()}\t{count}\t" + "\t".join(milliwatts(values[corner]) for corner in CORNERS))
    table.append("standard cells, % of full load\t\t" + "\t".join(f"{share[corner]:.2f}" for corner in CORNERS))
    return "\n".join(lines) + "\n", "\n".join(table) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    folder = arguments.power_dir.resolve()
    if not folder.is_dir():
        raise ReportError(f"{folder} is missing")

    groups = classify(read_netlist(arguments.netlist.resolve()))
    counts = collections.Counter(groups.values())

    power = {}
    windows = {}
    annotations = {}
    sources = {}
    database_script = need(folder / "write_netlist.tcl")
    database = read_database(database_script)
    for load, _, _ in LOADS:
        power[load] = read_power(folder / f"{load}_power.tsv", groups)
        windows[load] = read_window(folder / f"{load}.log")
        annotations[load] = read_annotation(folder / f"{load}_power.log")
        sources[load] = [folder / f"{load}_power.tsv", folder / f"{load}.log", folder / f"{load}_power.log"]

    arguments.out.mkdir(parents=True, exist_ok=True)
    for load, title, stimulus in LOADS:
        paths = [*sources[load], *(sources[FULL_LOAD] if load != FULL_LOAD else []),
                 arguments.netlist.resolve(), database_script]
        text, table = report(load, title, stimulus, power, counts, windows[load], annotations[load],
                             database, paths)
        name = title.replace(" ", "_")
        (arguments.out / f"{name}.txt").write_text(text)
        (arguments.out / f"{name}.tsv").write_text(table)
        print(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"power_report: {error}", file=sys.stderr)
        sys.exit(1)
