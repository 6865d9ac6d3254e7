import collections
import re
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUPS = [
    ("input", re.compile(r"^(u_input|u_integrator)\.")),
    ("lane", re.compile(r"^gen_lane\[\d+\]\.u_lane\.")),
]


def plain(name):
    return name.replace("\\", "")


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def loads(net):
    if net is None:
        return []
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def main():
    database, output = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    # FLOP GROUPS
    # A flop belongs to a group by its name. Every other flop and every port stands
    # for the rest of the design.
    labels = collections.defaultdict(set)
    sources = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
            continue
        name = plain(inst.getName())
        group = next((label for label, pattern in GROUPS if pattern.match(name)), "rest")
        labels[inst.getName()].add(group)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SI", "SE", "clk"):
                sources[group].append(iterm.getNet())
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            sources["rest"].append(bterm.getNet())

    # CLOCK GATES
    # A gate and the clock buffers behind it take the groups of the flops that its
    # clock reaches, and its enable cone is traced with them.
    for inst in block.getInsts():
        if not CLOCK_GATE.match(inst.getMaster().getName()):
            continue
        reached = set()
        buffers = []
        pending = [inst.findITerm("GCLK").getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in loads(net):
                load = iterm.getInst()
                master = load.getMaster().getName()
                if CLOCK_GATE.match(master):
                    pending.append(load.findITerm("GCLK").getNet())
                elif CLOCK_BUFFER.match(master):
                    buffers.append(load.getName())
                    pending.append(load.findITerm("Y").getNet())
                elif SEQUENTIAL.match(master):
                    reached |= labels.get(load.getName(), {"rest"})
        reached = reached or {"rest"}
        for name in [inst.getName(), *buffers]:
            labels[name] |= reached
        for group in reached:
            sources[group].append(inst.findITerm("ENA").getNet())

    # LOGIC CONES
    # Combinational cells and clock buffers are found backwards from the group's
    # flop inputs, gate enables and, for the rest, the output ports. A cell shared
    # by several groups is split evenly between them.
    for group, nets in sources.items():
        pending = list(nets)
        seen = set()
        while pending:
            cell = driver(pending.pop())
            if cell is None or cell.getName() in seen or SEQUENTIAL.match(cell.getMaster().getName()):
                continue
            seen.add(cell.getName())
            labels[cell.getName()].add(group)
            pending += [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()]

    with open(output, "w") as handle:
        handle.write("instance\tkind\tinput\tlane\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if PHYSICAL.match(master.getName()):
                continue
            kind = "macro" if master.isBlock() else "cell"
            found = labels.get(inst.getName(), {"rest"})
            share = {group: (1.0 / len(found) if group in found else 0.0) for group in ("input", "lane")}
            handle.write(f"{plain(inst.getName())}\t{kind}\t{share['input']:.4f}\t{share['lane']:.4f}\n")


main()
