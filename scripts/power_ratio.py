#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift_check import CheckError, cell_model_files, run, simulation_netlist, verilate  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BENCH = ROOT / "tb/dcu_tb.sv"
DUMP = ROOT / "scripts/power_ratio_dump.sv"
SDC = ROOT / "flow/dcu_func.sdc"
RUNS = ("workload", "halfload", "idle")
LIMITS = {"halfload": 60.0, "idle": 12.0}
FULL_LOAD_MAX_MW = {"ss": 22.9}
CORNERS = ("tt", "ss")
ANNOTATED_MIN = 95.0


def run_parallel(jobs, timeout):
    # Each job is single-threaded, so three of them stay within four threads.
    running = []
    for command, log, environment in jobs:
        handle = open(log, "w")
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   env={**os.environ, **environment})
        running.append((process, handle, log))
    failed = []
    deadline = time.time() + timeout
    for process, handle, log in running:
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            failed.append(f"{log} ran over {timeout} s")
        handle.close()
        if process.returncode:
            failed.append(f"{pathlib.Path(process.args[0]).name} failed, see {log}")
    if failed:
        raise CheckError("; ".join(failed))


def trace_config(folder):
    # Only the design is traced. With the trace on, Verilator 5.046 stops with an
    # internal error in V3Localize on the bench's forked tasks unless the bench's
    # variables are public.
    lines = BENCH.read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if re.match(r"\s*dcu\s+dut\s*\(", line)]
    if len(found) != 1:
        raise CheckError(f"{BENCH} does not instantiate dcu as dut exactly once")
    config = folder / "trace.vlt"
    config.write_text("`verilator_config\n"
                      f'tracing_off -file "{BENCH}" -lines 1-{found[0] - 1}\n'
                      f'tracing_off -file "{BENCH}" -lines {found[0] + 1}-{len(lines)}\n'
                      'public_flat_rd -module "dcu_tb" -var "*"\n')
    return config


def sram_copy(folder):
    source = FLOW_HOME / "platforms/asap7/lib/NLDM/fakeram_256x128.lib"
    text, count = re.subn(r"library\s*\(\s*fakeram_256x128\s*\)", "library (fakeram_256x128_ss)", source.read_text())
    if count != 1:
        raise CheckError(f"no library name found in {source}")
    copy = folder / "fakeram_256x128_ss.lib"
    copy.write_text(text)
    return copy


def read_groups(path):
    groups = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, kind, input_share, lane_share = line.rstrip("\n").split("\t")
            groups[name] = (kind, float(input_share), float(lane_share))
    return groups


def read_power(path, groups):
    # Sums of the standard cells, and of the two groups, in watts for each corner.
    sums = {corner: collections.Counter() for corner in CORNERS}
    missing = 0
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, corner, *values = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            total = float(values[3])
            if name in ("DESIGN", "MACRO"):
                sums[corner][name.lower()] = total
                continue
            if name not in groups:
                if total > 0:
                    missing += 1
                continue
            kind, input_share, lane_share = groups[name]
            if kind == "macro":
                continue
            sums[corner]["cells"] += total
            sums[corner]["input"] += total * input_share
            sums[corner]["lane"] += total * lane_share
    if missing:
        raise CheckError(f"{missing} instances in {path} have no group")
    for corner, figures in sums.items():
        expected = figures["design"] - figures["macro"]
        if not figures["cells"] or abs(figures["cells"] - expected) > 0.01 * expected:
            raise CheckError(f"{path}: cells sum to {figures['cells']:.4g} W at {corner}, "
                             f"the design less its SRAMs to {expected:.4g} W")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--spef", type=pathlib.Path, help="extracted parasitics of a routed database")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/power")
    arguments = parser.parse_args()
    database = arguments.database.resolve()
    spef = arguments.spef.resolve() if arguments.spef else None
    if spef and not spef.is_file():
        raise CheckError(f"{spef} is missing")
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    if not database.is_file():
        raise CheckError(f"{database} is missing")
    print(f"database {database}")

    # GROUPS
    groups_file = folder / "groups.tsv"
    run(["openroad", "-python", "-exit", str(ROOT / "scripts/power_ratio_groups.py"), str(database),
         str(groups_file)], folder / "groups.log", 600)
    groups = read_groups(groups_file)

    # BENCH ON THE NETLIST
    netlist, _ = simulation_netlist(database, folder)
    simulation = verilate("dcu_tb", [trace_config(folder), *cell_model_files(), netlist, BENCH, DUMP], folder,
                          folder / "verilate.log", extra=["--trace", "--trace-underscore"])
    built = time.time()

    # POWER WINDOWS
    # The bench prints its window at the end, so each run goes once to find it and
    # once more to dump that window alone.
    run_parallel([([str(simulation), f"+test={name}"], folder / f"{name}.log", {}) for name in RUNS], 3600)
    windows = {}
    for name in RUNS:
        text = (folder / f"{name}.log").read_text(errors="replace")
        if "BENCH PASS" not in text:
            raise CheckError(f"the {name} run does not pass on the netlist, see {folder / f'{name}.log'}")
        found = [re.search(rf"^FIGURE power_{edge}_ns (\d+)", text, re.M) for edge in ("from", "to")]
        if not all(found) or int(found[1].group(1)) <= int(found[0].group(1)):
            raise CheckError(f"the {name} run printed no power window")
        windows[name] = (int(found[0].group(1)), int(found[1].group(1)))
    for name in RUNS:
        (folder / f"{name}.vcd").unlink(missing_ok=True)
    run_parallel([([str(simulation), f"+test={name}", f"+dump_from_ns={windows[name][0]}",
                    f"+dump_to_ns={windows[name][1]}", f"+dump_file={folder / f'{name}.vcd'}"],
                   folder / f"{name}_dump.log", {}) for name in RUNS], 3600)
    simulated = time.time()

    # POWER
    copy = sram_copy(folder)
    jobs = []
    for name in RUNS:
        environment = {
            "POWER_DATABASE": str(database),
            "POWER_SRAM_COPY": str(copy),
            "POWER_SDC": str(SDC),
            "POWER_SCOPE": "dcu_tb/dut/u_netlist",
            "POWER_VCD": str(folder / f"{name}.vcd"),
            "POWER_OUT": str(folder / f"{name}_power.tsv"),
            "POWER_SPEF": str(spef) if spef else "",
        }
        jobs.append((["openroad", "-no_init", "-exit", str(ROOT / "scripts/power_ratio.tcl")],
                     folder / f"{name}_power.log", environment))
    run_parallel(jobs, 3600)
    power = {}
    annotated = {}
    for name in RUNS:
        log = (folder / f"{name}_power.log").read_text(errors="replace")
        found = re.search(r"^\s*vcd\s+(\d+)\s*$", log, re.M)
        unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", log, re.M)
        if not found or not unannotated:
            raise CheckError(f"no activity annotation figures in {folder / f'{name}_power.log'}")
        vcd, missing = int(found.group(1)), int(unannotated.group(1))
        annotated[name] = 100.0 * vcd / max(1, vcd + missing)
        power[name] = read_power(folder / f"{name}_power.tsv", groups)
    for name in RUNS:
        (folder / f"{name}.vcd").unlink(missing_ok=True)

    # TABLE
    failures = []
    print(f"{'':<46}" + "".join(f"{name:>11}" for name in RUNS) + "  limit")
    print(f"{'power window (ns)':<46}" + "".join(f"{windows[name][1] - windows[name][0]:>11}" for name in RUNS))
    print(f"{'pins annotated from the VCD (%)':<46}" + "".join(f"{annotated[name]:>11.1f}" for name in RUNS)
          + f"  >= {ANNOTATED_MIN:.0f}")
    for corner in CORNERS:
        full = power["workload"][corner]["cells"]
        label = corner.upper()
        bound = FULL_LOAD_MAX_MW.get(corner)
        print(f"{label + ' standard cells (mW)':<46}"
              + "".join(f"{1000 * power[name][corner]['cells']:>11.3f}" for name in RUNS)
              + (f"  full <= {bound}" if bound else ""))
        if bound and 1000 * full > bound:
            failures.append(f"full load takes {1000 * full:.3f} mW at {label}, above {bound} mW")
        shares = {name: 100.0 * power[name][corner]["cells"] / full for name in RUNS}
        print(f"{label + ' share of full load (%)':<46}" + "".join(f"{shares[name]:>11.1f}" for name in RUNS)
              + "  half <= 60, idle <= 12")
        for group, title in (("input", "input register and integrator"), ("lane", "lane group")):
            print(f"{label + ' ' + title + ' (% of full)':<46}"
                  + "".join(f"{100.0 * power[name][corner][group] / full:>11.1f}" for name in RUNS))
        input_share = 100.0 * power["workload"][corner]["input"] / full
        print(f"{label + ' idle + input at full load (%)':<46}{shares['idle'] + input_share:>11.1f}"
              + f"{'':>22}  plan: 20 - 0.3 T")
        for name, limit in LIMITS.items():
            if shares[name] > limit:
                failures.append(f"{name} takes {shares[name]:.1f}% of full load at {label}, above {limit:.0f}%")
    for name in RUNS:
        if annotated[name] < ANNOTATED_MIN:
            failures.append(f"only {annotated[name]:.1f}% of pins annotated from the {name} VCD")
    print("estimates: zero-delay activity, " + ("parasitics from " + spef.name if spef else "placement parasitics")
          + ", SRAM pin loads from the typical view at both corners")
    print(f"build {built - start:.0f} s, simulation {simulated - built:.0f} s, power {time.time() - simulated:.0f} s")
    for message in failures:
        print(f"  {message}")
    if failures:
        print(f"FAIL power_ratio: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("PASS power_ratio")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL power_ratio: {error}")
        sys.exit(1)
