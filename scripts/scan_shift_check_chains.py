import json
import pathlib
import re
import sys

import odb

SYNCHRONISER = re.compile(r"sync|retime")
SCAN_FLOP = re.compile(r"^SDFH")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_\d+_")
TIE = re.compile(r"^TIELO")


def plain(name):
    return name.replace("\\", "")


def single_driver(net):
    if net is None:
        return None, None
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(ports) + len(drivers) != 1:
        return None, None
    return (ports[0], None) if ports else (None, drivers[0])


def clock_port(net):
    # Back from a clock pin through buffers, inverters and clock gates.
    for _ in range(64):
        port, driver = single_driver(net)
        if port is not None:
            return plain(port.getName())
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if CLOCK_GATE.match(master) else "A"
        if not (CLOCK_GATE.match(master) or BUFFER.match(master) or INVERTER.match(master)):
            return None
        net = inst.findITerm(pin).getNet()
    return None


def scan_source(net):
    # Back from a scan input to the previous flop or port, counting inversions.
    inversions = 0
    for _ in range(64):
        port, driver = single_driver(net)
        if port is not None:
            return plain(port.getName()), inversions
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and driver.getMTerm().getName() == "QN":
            return inst.getName(), inversions + 1
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return f"{plain(inst.getName())} ({master})", inversions
        net = inst.findITerm("A").getNet()
    return None, inversions


def main():
    database, table, summary = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    # CHAIN TABLE
    rows = {}
    with open(table) as handle:
        header = handle.readline().split()
        if header != ["chain", "domain", "stage", "instance", "polarity"]:
            raise SystemExit(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{table}:{number}: {len(fields)} fields")
            chain, domain, stage, instance, polarity = fields
            rows.setdefault(int(chain), []).append((int(stage), domain, instance, int(polarity)))

    # EACH CHAIN
    chains = []
    on_chains = {instance for stages in rows.values() for _, _, instance, _ in stages}
    for index in sorted(rows):
        stages = rows[index]
        problems = []
        *flops, end = stages
        scan_out = f"scan_out[{index}]"
        if plain(end[2]) != scan_out or end[0] != len(flops):
            problems.append(f"table does not end on {scan_out} after {len(flops)} stages")
        if [stage for stage, *_ in flops] != list(range(len(flops))):
            problems.append("table stages are not numbered 0 to length - 1")
        domains = set()
        previous = f"scan_in[{index}]"
        parity = 0
        for stage, domain, name, polarity in flops:
            inst = block.findInst(name)
            if inst is None:
                problems.append(f"stage {stage} {plain(name)} is not in the database")
                break
            master = inst.getMaster().getName()
            if not SCAN_FLOP.match(master):
                problems.append(f"stage {stage} {plain(name)} is a {master}")
            if SYNCHRONISER.search(name):
                problems.append(f"stage {stage} {plain(name)} is a synchroniser flop")
            root = clock_port(inst.findITerm("CLK").getNet())
            domains.add(root)
            if root != domain:
                problems.append(f"stage {stage} {plain(name)} is clocked from {root}, table says {domain}")
            source, inversions = scan_source(inst.findITerm("SI").getNet())
            parity = (parity + inversions) % 2
            if source != previous:
                problems.append(f"stage {stage} {plain(name)} shifts from {plain(str(source))}, not {plain(previous)}")
                break
            if polarity != parity:
                problems.append(f"stage {stage} {plain(name)} has polarity {parity}, table says {polarity}")
            previous = name
        else:
            port = block.findBTerm(f"scan_out\\[{index}\\]") or block.findBTerm(scan_out)
            source, inversions = scan_source(port.getNet()) if port else (None, 0)
            parity = (parity + inversions) % 2
            if source != previous:
                problems.append(f"{scan_out} is driven from {plain(str(source))}, not {plain(previous)}")
            elif end[3] != parity:
                problems.append(f"{scan_out} has polarity {parity}, table says {end[3]}")
        if len(domains) > 1:
            problems.append(f"chain spans clocks {sorted(map(str, domains))}")
        chains.append({
            "chain": index,
            "domain": "/".join(sorted(map(str, domains))),
            "length": len(flops),
            "polarity": end[3],
            "problems": problems,
        })

    # FLOPS OFF THE CHAINS
    # An unused spare flop keeps its scan enable on its cluster's tie cell. Once a
    # fix takes it, it counts as any other flop.
    off = []
    spares = []
    for inst in block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()) or inst.getName() in on_chains:
            continue
        _, driver = single_driver(inst.findITerm("SE").getNet())
        if SPARE.match(plain(inst.getName())) and driver is not None \
                and TIE.match(driver.getInst().getMaster().getName()):
            spares.append(plain(inst.getName()))
        else:
            off.append(plain(inst.getName()))
    pathlib.Path(summary).write_text(json.dumps({"chains": chains, "off_chain": off, "spare": spares}, indent=1))


main()
