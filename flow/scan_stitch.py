import argparse
import json
import math
import re
import sys

import odb

# placement may size a scan flop up
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
LOCKUP = "sg13g2_dllrq_1"
TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
PORT_BUFFER = "sg13g2_buf_1"
PARTITION = "bdf_group"

CHAINS = {"bdf_group": 4, "bdf_top": 16}
# the partition's chains end on clk_core, so the top's exit latches join the top's clk_core tree
DOMAINS = {"bdf_group": ["clk_dem", "clk_core"], "bdf_top": ["clk_core", "hclk"]}
FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[\d+\\?\])?_reg$")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(CHAINS))
parser.add_argument("--db-in", required=True)
parser.add_argument("--db-out", required=True)
parser.add_argument("--chains", required=True, help="chain description written here")
parser.add_argument("--partition-chains", help="the partition's chain description, for the top")
args = parser.parse_args()
level = args.level


def fail(message):
    print(f"scan_stitch: {message}")
    sys.stdout.flush()
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, args.db_in)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
masters = {name: database.findMaster(name) for name in (LOCKUP, TIE_HIGH, PORT_BUFFER)}
for name, master in masters.items():
    if master is None:
        fail(f"no master {name} in the database")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def clock_of(iterm):
    """Clock port behind a clock pin, through buffers, inverters and clock gates, and whether it arrives inverted."""
    inverted = False
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return None, inverted
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inverted
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None, inverted
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_inv_\d+$", master):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_buf_\d+$", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp_\d+$", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return None, inverted
    return None, inverted


def behind_buffers(net):
    """Net ahead of any buffers that placement put on a flop's output."""
    for _ in range(20):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return None
    return net


# scan flops by domain and edge
flops = {}
falling_edge = set()
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if re.match(r"sg13g2_df|sg13g2_sdf", master) and not SCAN_FLOP.match(master):
        fail(f"{inst.getName()} is a {master}, not a sg13g2_sdfrbpq")
    if not SCAN_FLOP.match(master):
        continue
    q_net = inst.findITerm("Q").getNet()
    if inst.findITerm("SCD").getNet() is None or behind_buffers(inst.findITerm("SCD").getNet()) != q_net:
        fail(f"{inst.getName()}: scan input is not tied to its own output, so the database is already stitched")
    domain, falling = clock_of(inst.findITerm("CLK"))
    if domain not in DOMAINS[level]:
        fail(f"{inst.getName()}: clock traced to {domain}, expected one of {DOMAINS[level]}")
    flops.setdefault((domain, falling), []).append(inst)
    if falling:
        falling_edge.add(inst.getId())

groups = [(domain, falling) for domain in DOMAINS[level] for falling in (True, False) if (domain, falling) in flops]
for domain, falling in groups:
    print(f"scan_stitch: {len(flops[(domain, falling)])} {'falling' if falling else 'rising'}-edge flops on {domain}")

# equal share of every domain and edge in every chain, lengths within one flop
count = CHAINS[level]
totals = [0] * count
shares = {}
for group in groups:
    base, extra = divmod(len(flops[group]), count)
    share = [base] * count
    for chain in sorted(range(count), key=lambda chain: (totals[chain], chain))[:extra]:
        share[chain] += 1
    shares[group] = share
    totals = [total + part for total, part in zip(totals, share)]


def gate_of(inst):
    """The clock gate ahead of a flop, or None for a flop on a free clock."""
    net = inst.findITerm("CLK").getNet()
    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net is not None else []
    if len(drivers) == 1 and re.match(r"sg13g2_s?lgcp_\d+$", drivers[0].getInst().getMaster().getName()):
        return drivers[0].getInst().getId()
    return None


def serpentine(insts):
    """Columns from west to east, alternately down and up, about as wide as the cells' spacing.

    The flops behind one clock gate follow each other, at the place of their mean, so that a chain crosses
    from one gated branch to another once per gate: across branches the clock skew is the hold margin's worst
    case (two DOUT registers of different banks on the top were its worst hold path)."""
    if not insts:
        return []
    points = {inst.getId(): center(inst) for inst in insts}
    xs = [point[0] for point in points.values()]
    ys = [point[1] for point in points.values()]
    area = max((max(xs) - min(xs)) * (max(ys) - min(ys)), 1.0)
    width = max(10.0 * dbu, math.sqrt(3.0 * area / len(insts)))

    def key(point):
        x, y = point
        column = int((x - min(xs)) / width)
        return column, -y if column % 2 == 0 else y

    members = {}
    for inst in insts:
        members.setdefault(gate_of(inst), []).append(inst)
    places = {gate: (sum(points[inst.getId()][0] for inst in group) / len(group),
                     sum(points[inst.getId()][1] for inst in group) / len(group))
              for gate, group in members.items() if gate is not None}

    def order(inst):
        gate = gate_of(inst)
        own = key(points[inst.getId()])
        return (key(places[gate]) if gate is not None else own), gate is not None, gate or 0, own

    return sorted(insts, key=order)


# stripes from north to south, chain 0 northmost
runs = [[] for _ in range(count)]
for group in groups:
    ordered = sorted(flops[group], key=lambda inst: (-center(inst)[1], center(inst)[0]))
    start = 0
    for chain in range(count):
        stripe = ordered[start:start + shares[group][chain]]
        start += shares[group][chain]
        runs[chain].append((group[0], serpentine(stripe)))


def settle(run):
    # a synchronizer's first stage never drives a lockup latch or a port, or the crossing gains a second load
    for position in range(len(run) - 1, -1, -1):
        inst = run[position]
        if not FIRST_STAGE.search(inst.getName()) and inst.getId() not in falling_edge:
            run.append(run.pop(position))
            return run
    fail(f"a run of {len(run)} flops holds only synchronizer first stages")


# chain elements
partition_chains = None
if level == "bdf_top":
    if not args.partition_chains:
        fail("the top needs the partition's chain description")
    with open(args.partition_chains) as handle:
        partition_chains = json.load(handle)["chains"]
    partitions = [block.findInst(f"u_group{index}") for index in range(count // len(partition_chains))]
    if None in partitions or any(inst.getMaster().getName() != PARTITION for inst in partitions):
        fail(f"{count} chains need u_group0 to u_group{len(partitions) - 1}, each a {PARTITION}")

chains = []
for chain in range(count):
    elements = []
    if partition_chains:
        group_inst = partitions[chain // len(partition_chains)]
        inner = partition_chains[chain % len(partition_chains)]
        elements.append({"kind": "partition", "inst": group_inst, "chain": chain % len(partition_chains),
                         "length": inner["length"], "domain": inner["elements"][-1]["clock"]})
        exit_box = group_inst.findITerm(f"scan_out[{chain % len(partition_chains)}]").getBBox()
        elements.append({"kind": "latch", "clock_net": group_inst.findITerm(elements[-1]["domain"]).getNet(),
                         "domain": elements[-1]["domain"],
                         "at": (group_inst.getBBox().xMax(), (exit_box.yMin() + exit_box.yMax()) / 2)})
    merged = []
    for domain, run in runs[chain]:
        if merged and merged[-1][0] == domain:
            merged[-1][1].extend(run)
        elif run:
            merged.append((domain, list(run)))
    for domain, run in merged:
        settle(run)
        if elements and elements[-1]["kind"] == "flop":
            previous = elements[-1]
            elements.append({"kind": "latch", "clock_net": previous["inst"].findITerm("CLK").getNet(),
                             "domain": previous["domain"], "at": center(previous["inst"])})
        for inst in run:
            elements.append({"kind": "flop", "inst": inst, "domain": domain,
                             "falling": inst.getId() in falling_edge})
    if level == "bdf_group":
        previous = elements[-1]
        elements.append({"kind": "latch", "clock_net": previous["inst"].findITerm("CLK").getNet(),
                         "domain": previous["domain"], "at": center(previous["inst"])})
    chains.append(elements)


def net_named(name):
    net = block.findNet(name)
    return net if net is not None else odb.dbNet_create(block, name)


rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.xMin(), box.yMin(), box.xMax(), row.getOrient()))


def place_near(inst, x, y):
    # on the nearest row, which keeps the cell out of the macros' halos; detailed placement legalizes it
    width = inst.getMaster().getWidth()

    def spot(row):
        x_min, y_min, x_max, orient = row
        column = min(max(int(x), x_min), x_max - width)
        return abs(column - x) + abs(y_min - y), column, y_min, orient

    _, column, row_y, orient = min(spot(row) for row in rows if row[2] - row[0] >= width)
    inst.setOrient(orient)
    inst.setLocation(column, row_y)
    inst.setPlacementStatus("PLACED")


def new_inst(master, name, x, y):
    inst = odb.dbInst_create(block, masters[master], name)
    if inst is None:
        fail(f"can't create {name}")
    place_near(inst, x, y)
    return inst


def port_point(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm


def source_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"sg13g2_buf_\d+$", drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


# stitching
description = []
for chain, elements in enumerate(chains):
    scan_in = port(f"scan_in[{chain}]")
    scan_out = port(f"scan_out[{chain}]")
    if level == "bdf_group":
        # the flow's port buffers went in before the chains, so scan_in gets its own here
        x, y = port_point(scan_in)
        buffer = new_inst(PORT_BUFFER, f"scan_in{chain}_buffer", x, y)
        buffer.findITerm("A").connect(scan_in.getNet())
        previous_net = net_named(f"scan_chain{chain}_in")
        buffer.findITerm("X").connect(previous_net)
    else:
        previous_net = None

    latches = 0
    listed = []
    for element in elements:
        if element["kind"] == "partition":
            group_inst = element["inst"]
            entry = group_inst.findITerm(f"scan_in[{element['chain']}]")
            if source_port(entry.getNet()) != scan_in.getName():
                fail(f"{group_inst.getName()}/scan_in[{element['chain']}] is not fed from {scan_in.getName()}")
            exit_pin = group_inst.findITerm(f"scan_out[{element['chain']}]")
            if exit_pin.getNet() is not None:
                fail(f"{group_inst.getName()}/scan_out[{element['chain']}] is already connected")
            previous_net = net_named(f"scan_chain{chain}_partition")
            exit_pin.connect(previous_net)
            listed.append({"kind": "partition", "name": group_inst.getName(), "chain": element["chain"],
                           "length": element["length"], "clock": element["domain"]})
        elif element["kind"] == "flop":
            inst = element["inst"]
            scan_input = inst.findITerm("SCD")
            scan_input.disconnect()
            scan_input.connect(previous_net)
            previous_net = inst.findITerm("Q").getNet()
            listed.append({"kind": "flop", "name": inst.getName(), "clock": element["domain"],
                           "edge": "falling" if element["falling"] else "rising"})
        else:
            name = f"scan_chain{chain}_lockup{latches}"
            x, y = element["at"]
            latch = new_inst(LOCKUP, name, x, y)
            tie = new_inst(TIE_HIGH, f"{name}_tie", x + masters[LOCKUP].getWidth(), y)
            tie_net = net_named(f"{name}_reset")
            tie.findITerm("L_HI").connect(tie_net)
            latch.findITerm("RESET_B").connect(tie_net)
            latch.findITerm("GATE_N").connect(element["clock_net"])
            latch.findITerm("D").connect(previous_net)
            previous_net = net_named(f"{name}_output")
            latch.findITerm("Q").connect(previous_net)
            latches += 1
            listed.append({"kind": "latch", "name": name, "clock": element["domain"]})

    # the scan_out port loses its tie and gets a buffer like the flow's other outputs
    out_net = scan_out.getNet()
    for iterm in list(out_net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName() != TIE_LOW:
            fail(f"scan_out[{chain}] is driven by {inst.getName()}, not by a tie")
        iterm.disconnect()
        if not any(term.getNet() is not None for term in inst.getITerms() if term.isOutputSignal()):
            odb.dbInst_destroy(inst)
    x, y = port_point(scan_out)
    buffer = new_inst(PORT_BUFFER, f"scan_out{chain}_buffer", x, y)
    buffer.findITerm("A").connect(previous_net)
    buffer.findITerm("X").connect(out_net)

    own = sum(1 for item in listed if item["kind"] == "flop")
    inner = sum(item["length"] for item in listed if item["kind"] == "partition")
    description.append({"name": f"chain{chain}", "scan_in": scan_in.getName(), "scan_out": scan_out.getName(),
                        "length": own + inner, "flops": own, "latches": latches, "elements": listed})
    print(f"scan_stitch: chain {chain}: {own + inner} flops ({own} at this level), {latches} lockup latches")

odb.write_db(database, args.db_out)
with open(args.chains, "w") as handle:
    json.dump({"generator": "flow/scan_stitch.py", "level": level, "chains": description}, handle, indent=1)
    handle.write("\n")
print(f"scan_stitch: {len(description)} chains, {sum(item['latches'] for item in description)} lockup latches,"
      f" lengths {min(item['length'] for item in description)} to {max(item['length'] for item in description)}")
