#!/usr/bin/env python3
import argparse
import collections
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SEQUENTIAL_MODELS = ROOT / "tests/scan/asap7_sequential.v"
SRAM_MODEL = ROOT / "tb/fakeram_256x128.v"
CHAIN_COUNT = 32
CHAIN_LIMIT = 400
EXTRA_SHIFTS = 96
THREADS = 4


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran over {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on PATH")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} failed, see {log}")


# GATE-LEVEL NETLIST
def cell_model_files():
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    files = [path for path in files if "_SEQ_" not in path.name]
    files += [CELL_MODELS / "dff.v", CELL_MODELS / "empty.v", SEQUENTIAL_MODELS, SRAM_MODEL]
    missing = [str(path) for path in files if not path.is_file()]
    if missing or len(files) < 8:
        raise CheckError(f"cell models missing: {missing or CELL_MODELS}")
    return files


def simulation_netlist(source, folder):
    """Turn a database or netlist into one that a bench can instantiate as dcu."""
    folder.mkdir(parents=True, exist_ok=True)
    written = source
    if source.suffix == ".odb":
        written = folder / "database.v"
        script = folder / "write_netlist.tcl"
        script.write_text(f"read_db {source}\nwrite_verilog {written}\n")
        run(["openroad", "-no_init", "-exit", str(script)], folder / "write_netlist.log", 600)
    text = written.read_text()

    # The kit ships RVT models only. Every flavour has the same function, so LVT and
    # SLVT instances are simulated with the RVT model and keep their names.
    text, renamed = re.subn(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", r"\1R\3", text, flags=re.M)
    text, tops = re.subn(r"^module dcu\s*\(", "module dcu_netlist (", text, flags=re.M)
    if tops != 1:
        raise CheckError(f"{written} does not hold exactly one module dcu")

    ports = collections.OrderedDict()
    buses = {}
    pattern = r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?\\?([A-Za-z_]\w*)(?:\[(\d+)\])?\s*;"
    for direction, msb, name, index in re.findall(pattern, text, re.M):
        entry = ports.setdefault(name, [direction, []])
        if msb:
            buses[name] = int(msb)
        if index:
            entry[1].append(int(index))
    if "scan_out" not in ports or "clk" not in ports:
        raise CheckError(f"{written} has no scan_out or clk port")

    # A netlist that writes every port bit as a port of its own gets a wrapper that
    # gives the bench the RTL's buses.
    declarations = []
    connections = []
    for name, (direction, bits) in ports.items():
        if name in buses:
            declarations.append(f"  {direction} [{buses[name]}:0] {name}")
            connections.append(f"    .{name} ({name})")
            continue
        if bits and sorted(bits) != list(range(len(bits))):
            raise CheckError(f"port {name} has gaps in its bits")
        width = f"[{len(bits) - 1}:0] " if bits else ""
        declarations.append(f"  {direction} {width}{name}")
        if bits:
            connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in range(len(bits))]
        else:
            connections.append(f"    .{name} ({name})")
    wrapper = ["module dcu (", ",\n".join(declarations), ");", "  dcu_netlist u_netlist (",
               ",\n".join(connections), "  );", "endmodule", ""]
    netlist = folder / "netlist.v"
    netlist.write_text(text + "\n" + "\n".join(wrapper))
    return netlist, renamed


def verilate(top, sources, folder, log, extra=()):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", top, "--Mdir", str(folder / "obj"),
               "-o", "simulation", *extra, *[str(path) for path in sources]]
    run(command, log, 3600)
    return folder / "obj" / "simulation"


# SHIFT PATTERN
def write_patterns(chains, folder, seed):
    shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    generator = random.Random(seed)
    pattern = {chain["chain"]: [generator.getrandbits(1) for _ in range(shifts)] for chain in chains}
    drive, expected, compared = [], [], []
    for shift in range(shifts):
        words = [0, 0, 0]
        for chain in chains:
            index, length = chain["chain"], chain["length"]
            words[0] |= pattern[index][shift] << index
            if shift >= length:
                words[1] |= (pattern[index][shift - length] ^ chain["polarity"]) << index
                words[2] |= 1 << index
        drive.append(words[0])
        expected.append(words[1])
        compared.append(words[2])
    for name, words in (("drive", drive), ("expected", expected), ("compared", compared)):
        (folder / f"{name}.hex").write_text("".join(f"{word:08x}\n" for word in words))
    return shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--table", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    database = arguments.database.resolve()
    table = (arguments.table or database.parent / "scan_chains.tsv").resolve()
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    for path in (database, table):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    print(f"database {database}")
    print(f"chain table {table}")

    # TABLE AGAINST DATABASE
    summary = folder / "chains.json"
    summary.unlink(missing_ok=True)
    run(["openroad", "-python", "-exit", str(ROOT / "scripts/scan_shift_check_chains.py"), str(database),
         str(table), str(summary)], folder / "chains.log", 600)
    if not summary.is_file():
        raise CheckError(f"the chain trace wrote no summary, see {folder / 'chains.log'}")
    traced = json.loads(summary.read_text())
    chains = traced["chains"]
    if not chains:
        raise CheckError(f"{table} holds no chains")

    # SIMULATION
    netlist, _ = simulation_netlist(database, folder)
    shifts = write_patterns(chains, folder, arguments.seed)
    bench = ROOT / "tests/scan/scan_shift_tb.sv"
    simulation = verilate("scan_shift_tb", [*cell_model_files(), netlist, bench], folder, folder / "verilate.log")
    output = folder / "simulation.log"
    run([str(simulation), f"+shifts={shifts}", f"+folder={folder}"], output, 1200)
    results = {}
    for chain, count, first in re.findall(r"^SCAN chain (\d+) mismatches (\d+) first (-?\d+)",
                                          output.read_text(), re.M):
        results[int(chain)] = (int(count), int(first))
    if not re.search(rf"^SCAN shifts {shifts}$", output.read_text(), re.M):
        raise CheckError(f"the simulation did not finish its {shifts} shifts, see {output}")

    # TABLE
    failures = []
    print(f"{'chain':>5} {'domain':<9} {'length':>6} {'polarity':>8} {'compared':>8} {'mismatches':>10}  result")
    for chain in chains:
        index = chain["chain"]
        count, first = results.get(index, (None, None))
        problems = list(chain["problems"])
        if count is None:
            problems.append("no simulation result")
        elif count:
            problems.append(f"{count} mismatches at scan_out[{index}], the first after {first} shifts")
        if chain["length"] > CHAIN_LIMIT:
            problems.append(f"{chain['length']} flops, above {CHAIN_LIMIT}")
        compared = shifts - chain["length"]
        verdict = "ok" if not problems else problems[0]
        print(f"{index:>5} {chain['domain']:<9} {chain['length']:>6} {chain['polarity']:>8} {compared:>8} "
              f"{'-' if count is None else count:>10}  {verdict}")
        failures += [f"chain {index}: {problem}" for problem in problems]
    lengths = [chain["length"] for chain in chains]
    print(f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{shifts} shifts at 10 ns, {time.time() - start:.0f} s")
    print(f"{len(traced['spare'])} unused spare flops, off the chains with their scan enable tied low")
    if len(chains) != CHAIN_COUNT:
        failures.append(f"{len(chains)} chains in the table, expected {CHAIN_COUNT}")
    if traced["off_chain"]:
        failures.append(f"{len(traced['off_chain'])} scan flops on no chain, the first {traced['off_chain'][0]}")
    for message in failures[:20]:
        print(f"  {message}")
    if failures:
        print(f"FAIL scan_shift_check: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("PASS scan_shift_check")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan_shift_check: {error}")
        sys.exit(1)
