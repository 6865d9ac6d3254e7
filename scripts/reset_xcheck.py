#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift_check import CheckError, run, simulation_netlist  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
BENCH = ROOT / "tests/reset/reset_xcheck_tb.sv"
SRAM_MODEL = ROOT / "tb/fakeram_256x128.v"
CONTROL = ("t_ready", "m_valid")
# After stitching, each scan_out carries the last flop of its chain, which holds data
# without a reset, so in functional mode it is listed with the data outputs.
DATA = ("m_data", "ring_out", "scan_out")


def kit_models():
    # Icarus runs the kit's UDP flops and clock gates as they are, four-state.
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [CELL_MODELS / "empty.v"]
    if len(files) < 6 or not all(path.is_file() for path in files):
        raise CheckError(f"kit cell models missing under {CELL_MODELS}")
    return files


def simulate(label, sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "bench.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", *map(str, sources)],
        folder / "compile.log", 1200)
    log = folder / "simulation.log"
    run(["vvp", "-n", str(image)], log, 3600)
    text = log.read_text(errors="replace")
    figures = {}
    for name in CONTROL + DATA:
        kind = "control" if name in CONTROL else "data"
        found = re.search(rf"^XCHECK {kind} {name} (\d+) (\d+) (\S+)(?: bits (\d+))?$", text, re.M)
        if not found or int(found.group(2)) == 0:
            raise CheckError(f"{label}: no result for {name}, see {log}")
        figures[name] = (int(found.group(1)), int(found.group(2)), float(found.group(3)), found.group(4))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", type=pathlib.Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/reset")
    arguments = parser.parse_args()
    folder = arguments.out.resolve()
    start = time.time()

    # DESIGNS
    rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    designs = [("RTL", [*kit_models(), SRAM_MODEL, *rtl, BENCH], folder / "rtl")]
    for path in arguments.netlists:
        path = path.resolve()
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        netlist, _ = simulation_netlist(path, folder / path.stem)
        designs.append((path.name, [*kit_models(), SRAM_MODEL, netlist, BENCH], folder / path.stem))

    results = []
    for label, sources, design_folder in designs:
        results.append((label, simulate(label, sources, design_folder)))

    # TABLE
    failures = []
    width = max(22, *(len(label) for label, _ in results))
    print("clk cycles in which an output was unknown: t_ready, m_valid and the data from the second")
    print("clk edge of reset on, scan_out from the release of both resets on")
    print(f"{'output':<10} {'kind':<8} " + " ".join(f"{label:>{width}}" for label, _ in results))
    for name in CONTROL + DATA:
        kind = "control" if name in CONTROL else "data"
        cells = []
        for label, figures in results:
            count, checked, first, bits = figures[name]
            cell = f"{count} of {checked}" + (f" ({bits} bits)" if bits and int(bits) else "")
            cells.append(cell)
            if kind == "control" and count:
                failures.append(f"{name} unknown in {count} cycles of {label}, first at {first:.1f} ns")
        print(f"{name:<10} {kind:<8} " + " ".join(f"{cell:>{width}}" for cell in cells))
    print(f"data outputs are listed for information; {time.time() - start:.0f} s")
    for message in failures:
        print(f"  {message}")
    if failures:
        print(f"FAIL reset_xcheck: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("PASS reset_xcheck")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL reset_xcheck: {error}")
        sys.exit(1)
