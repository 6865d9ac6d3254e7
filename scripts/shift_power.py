#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import pathlib
import re
import signal
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_check  # noqa: E402
from scan_shift_check import CheckError, cell_model_files, run, simulation_netlist, verilate  # noqa: E402
from power_ratio import ANNOTATED_MIN, sram_copy  # noqa: E402
from power_report import CELL_GROUPS, LINES, ReportError, classify, read_netlist, read_power  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
SDC = ROOT / "flow/dcu_shift.sdc"
SCOPE = "scan_shift_tb/dut/u_netlist"
PERIOD_NS = 10
WINDOW_SHIFTS = 512
TIME_LIMIT = 15 * 60
CORNERS = ("tt", "ss")
RAILS = ("VDD", "VSS")

DUMP = """`timescale 1ns/1ps

module shift_power_dump;

  real from_ns;
  real to_ns;
  string file;
  int mismatches = 0;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, scan_shift_tb.dut.u_netlist);
      #(to_ns - from_ns);
      for (int chain = 0; chain < 32; chain++) mismatches += scan_shift_tb.mismatches[chain];
      $display("DUMP window %0.1f to %0.1f ns mismatches %0d", from_ns, $realtime, mismatches);
      $finish;
    end
  end

endmodule

bind scan_shift_tb shift_power_dump u_shift_power_dump ();
"""


class Clock:
    def __init__(self, limit):
        self.deadline = time.time() + limit
        self.limit = limit

    def left(self, wanted):
        remaining = int(self.deadline - time.time())
        if remaining <= 0:
            raise CheckError(f"ran over its {self.limit} s")
        return min(wanted, remaining)

    def expire(self, *_):
        # The verilator wrapper leaves verilator_bin and the compilers running when
        # it is killed, so every process below this one is ended first.
        for pid in reversed(descendants(os.getpid())):
            try:
                os.kill(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        raise CheckError(f"ran over its {self.limit} s")


def descendants(root):
    children = {}
    for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(stat.parent.name))
    found = []
    waiting = [root]
    while waiting:
        for child in children.get(waiting.pop(), []):
            found.append(child)
            waiting.append(child)
    return found


def trace_config(folder, dump):
    # Only the design is traced, so the bench's own lines are left out.
    lines = BENCH.read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if re.match(r"\s*dcu\s+dut\s*\(", line)]
    if len(found) != 1:
        raise CheckError(f"{BENCH} does not instantiate dcu as dut exactly once")
    config = folder / "trace.vlt"
    config.write_text("`verilator_config\n"
                      f'tracing_off -file "{BENCH}" -lines 1-{found[0] - 1}\n'
                      f'tracing_off -file "{BENCH}" -lines {found[0] + 1}-{len(lines)}\n'
                      f'tracing_off -file "{dump}"\n')
    return config


def supply_voltages():
    # Every SS library that the power run reads must give the same rails.
    names = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
             "SIMPLE_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib")
    found = {}
    for name in names:
        for vt in ("LVT", "RVT", "SLVT"):
            path = FLOW_HOME / "platforms/asap7/lib/NLDM" / f"asap7sc7p5t_{name.format(vt=vt)}"
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                head = "".join(line for _, line in zip(range(300), handle))
            rails = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)", head))
            for rail in RAILS:
                if rail not in rails:
                    raise CheckError(f"{path} gives no voltage_map for {rail}")
                found.setdefault(rail, set()).add(float(rails[rail]))
    for rail, values in found.items():
        if len(values) != 1:
            raise CheckError(f"the SS libraries disagree on {rail}: {sorted(values)} V")
    return {rail: found[rail].pop() for rail in RAILS}


def read_annotation(log):
    text = log.read_text(errors="replace")
    found = re.search(r"^\s*vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not re.search(r"^Annotated \d+ pin activities\.$", text, re.M) or not (found or missing):
        raise CheckError(f"no activity annotation figures in {log}")
    # report_activity_annotation leaves out a count of zero.
    vcd = int(found.group(1)) if found else 0
    unannotated = int(missing.group(1)) if missing else 0
    # STA-1450 is an empty VCD, 1452 a clock period unlike the SDC's, 1453 a clock pin without edges.
    warnings = re.findall(r"^\[WARNING STA-(?:1450|1452|1453)\].*$", text, re.M)
    return 100.0 * vcd / max(1, vcd + unannotated), warnings


def read_drops(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    fields = {"Net": "net", "Corner": "corner", "Total power": "power", "Supply voltage": "supply",
              "Worstcase IR drop": "drop"}
    drops = {}
    for block in re.split(r"^#+ IR report #+$", path.read_text(errors="replace"), flags=re.M)[1:]:
        entry = {}
        for line in block.splitlines():
            if line.startswith("####"):
                break
            key, _, value = line.partition(":")
            if key.strip() in fields:
                entry[fields[key.strip()]] = value.split()[0] if value.split() else ""
        if set(entry) != set(fields.values()):
            raise CheckError(f"{path}: an IR report lacks {sorted(set(fields.values()) - set(entry))}")
        try:
            for key in ("power", "supply", "drop"):
                entry[key] = float(entry[key])
        except ValueError:
            raise CheckError(f"{path}: cannot parse the IR report of {entry['net']}")
        drops[entry["net"]] = entry
    for rail in RAILS:
        if rail not in drops:
            raise CheckError(f"{path} has no IR report for {rail}")
        if drops[rail]["corner"] != "ss":
            raise CheckError(f"{path}: the {rail} report is for corner {drops[rail]['corner']}, not ss")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/shift_power")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    # verilate() gives its build a fixed hour, so an alarm bounds the whole run
    # as well as the timeout of each tool.
    clock = Clock(TIME_LIMIT)
    signal.signal(signal.SIGALRM, clock.expire)
    signal.alarm(TIME_LIMIT)
    start = time.time()
    database = arguments.database.resolve()
    spef = arguments.spef.resolve()
    table = (arguments.chains or database.parent / "scan_chains.tsv").resolve()
    for path in (database, spef, table, SDC, BENCH):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    folder = arguments.out.resolve()
    simulation_folder = folder / "simulation"
    simulation_folder.mkdir(parents=True, exist_ok=True)
    print(f"database {database}")
    print(f"parasitics {spef}")
    print(f"chain table {table}")
    volts = supply_voltages()

    # CHAINS
    summary = simulation_folder / "chains.json"
    summary.unlink(missing_ok=True)
    run(["openroad", "-python", "-exit", str(ROOT / "scripts/scan_shift_check_chains.py"), str(database),
         str(table), str(summary)], simulation_folder / "chains.log", clock.left(600))
    if not summary.is_file():
        raise CheckError(f"the chain trace wrote no summary, see {simulation_folder / 'chains.log'}")
    chains = json.loads(summary.read_text())["chains"]
    if not chains:
        raise CheckError(f"{table} holds no chains")
    longest = max(chain["length"] for chain in chains)

    # BUILD
    # write_patterns pads the longest chain by EXTRA_SHIFTS, so the pattern is
    # lengthened through that constant to cover the window and one shift more.
    netlist, _ = simulation_netlist(database, simulation_folder)
    scan_shift_check.EXTRA_SHIFTS = WINDOW_SHIFTS + 1
    shifts = scan_shift_check.write_patterns(chains, simulation_folder, arguments.seed)
    dump = simulation_folder / "shift_power_dump.sv"
    dump.write_text(DUMP)
    config = trace_config(simulation_folder, dump)
    simulation = verilate("scan_shift_tb", [config, *cell_model_files(), netlist, BENCH, dump], simulation_folder,
                          simulation_folder / "verilate.log", extra=["--trace", "--trace-underscore"])
    built = time.time()

    # SIMULATION
    # The window starts 1 ns into a shift period, so that no clock or scan_in edge
    # falls on either of its ends.
    from_ns = PERIOD_NS * longest + 1
    to_ns = from_ns + PERIOD_NS * WINDOW_SHIFTS
    vcd = folder / "shift.vcd"
    vcd.unlink(missing_ok=True)
    log = folder / "simulation.log"
    run([str(simulation), f"+shifts={shifts}", f"+folder={simulation_folder}", f"+dump_from_ns={from_ns}",
         f"+dump_to_ns={to_ns}", f"+dump_file={vcd}"], log, clock.left(600))
    found = re.search(r"^DUMP window ([\d.]+) to ([\d.]+) ns mismatches (\d+)$", log.read_text(errors="replace"), re.M)
    if not found:
        raise CheckError(f"the simulation printed no dump window, see {log}")
    if abs(float(found.group(2)) - to_ns) > 0.01:
        raise CheckError(f"the dump ended at {found.group(2)} ns, not at {to_ns} ns")
    if int(found.group(3)):
        raise CheckError(f"{found.group(3)} scan_out mismatches before the end of the window, see {log}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"the simulation wrote no {vcd}")
    simulated = time.time()

    # POWER AND IR DROP
    power_file = folder / "shift_power.tsv"
    drop_file = folder / "shift_ir.txt"
    power_log = folder / "shift_power.log"
    for path in (power_file, drop_file):
        path.unlink(missing_ok=True)
    environment = {
        "POWER_DATABASE": str(database),
        "POWER_SRAM_COPY": str(sram_copy(folder)),
        "POWER_SDC": str(SDC),
        "POWER_SPEF": str(spef),
        "POWER_SCOPE": SCOPE,
        "POWER_VCD": str(vcd),
        "POWER_OUT": str(power_file),
        "POWER_IR": str(drop_file),
        "POWER_VDD": str(volts["VDD"]),
        "POWER_VSS": str(volts["VSS"]),
    }
    os.environ.update(environment)
    run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/shift_power.tcl")], power_log, clock.left(900))
    annotated, warnings = read_annotation(power_log)
    try:
        groups = classify(read_netlist(netlist))
        power = read_power(power_file, groups)
    except ReportError as error:
        raise CheckError(str(error))
    drops = read_drops(drop_file)
    analysed = time.time()

    # FIGURES
    members = {label.strip(): names for label, _, names in LINES}
    for label in ("clock tree", "registers"):
        if label not in members:
            raise CheckError(f"power_report.py has no {label!r} line")
    rows = {}
    for corner in CORNERS:
        cells = sum(power[corner][group] for group in CELL_GROUPS)
        clock_tree = sum(power[corner][group] for group in members["clock tree"])
        registers = sum(power[corner][group] for group in members["registers"])
        rows.setdefault("standard cells", {})[corner] = cells
        rows.setdefault("  clock tree", {})[corner] = clock_tree
        rows.setdefault("  registers", {})[corner] = registers
        rows.setdefault("  other cells", {})[corner] = cells - clock_tree - registers
        rows.setdefault("SRAMs (estimate)", {})[corner] = power[corner]["sram"]
        rows.setdefault("total", {})[corner] = cells + power[corner]["sram"]
    supply = volts["VDD"] - volts["VSS"]

    # CHECKS
    failures = [f"{power_log.name}: {warning}" for warning in warnings]
    if annotated < ANNOTATED_MIN:
        failures.append(f"only {annotated:.1f}% of pins annotated from {vcd.name}, below {ANNOTATED_MIN:.0f}%")
    if abs(drops["VDD"]["supply"] - volts["VDD"]) > 0.001:
        failures.append(f"the IR analysis took VDD at {drops['VDD']['supply']} V, the SS libraries give {volts['VDD']} V")
    # The grid analysis draws its current from the same annotated activity, so its
    # total must match the SS total of the power table.
    for rail in RAILS:
        if abs(drops[rail]["power"] - rows["total"]["ss"]) > 0.01 * rows["total"]["ss"]:
            failures.append(f"the {rail} analysis draws {1000 * drops[rail]['power']:.3f} mW, "
                            f"the power table {1000 * rows['total']['ss']:.3f} mW at SS")

    # REPORT
    width = 28
    lines = [
        "DCU power, scan shift",
        "",
        f"Mode: shift ({SDC.relative_to(ROOT)}), clk and ring_clk at {PERIOD_NS} ns, scan_en at 1.",
        f"Activity window: {from_ns} to {to_ns} ns of the scan shift simulation on the final netlist, "
        f"{WINDOW_SHIFTS} shifts after the first {longest} (the longest chain), "
        f"{annotated:.1f}% of pins annotated from its VCD.",
        f"Database: {database}",
        f"Parasitics: {spef}",
        "",
        f"{'':<{width}}" + "".join(f"{corner.upper() + ' (mW)':>12}" for corner in CORNERS),
    ]
    for label, values in rows.items():
        lines.append(f"{label:<{width}}" + "".join(f"{1000 * values[corner]:>12.3f}" for corner in CORNERS))
    lines += [
        "",
        f"Static IR drop at SS with the shift activity, against the {supply:.2f} V supply of the SS libraries:",
        "",
        f"{'rail':<8}{'supply (V)':>12}{'drop (mV)':>12}{'drop (%)':>10}",
    ]
    for rail in RAILS:
        entry = drops[rail]
        lines.append(f"{rail:<8}{volts[rail]:>12.3f}{1000 * entry['drop']:>12.2f}{100 * entry['drop'] / supply:>10.2f}")
    lines += [
        "",
        "The SRAM figures rest on the typical-only fakeram_256x128 view (0.7 V, 25 C), which the SS corner",
        "also reads, so they are estimates. Standard cells use the Liberty views of their own corner.",
        "Activity is zero-delay, so glitches are not counted.",
    ]
    if failures:
        lines += ["", *failures]
        verdict = f"FAIL shift_power: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")
    else:
        verdict = "PASS shift_power"
    (folder / "shift_power.txt").write_text("\n".join([*lines, "", verdict]) + "\n")
    vcd.unlink(missing_ok=True)
    print("\n".join(lines))
    print(f"build {built - start:.0f} s, simulation {simulated - built:.0f} s, "
          f"power and IR drop {analysed - simulated:.0f} s, total {time.time() - start:.0f} s")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL shift_power: {error}")
        sys.exit(1)
