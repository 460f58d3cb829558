import math
import os
import re

import odb
from openroad import Design, Tech

level = os.environ["FLOW_LEVEL"]
out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString returns a failing command's message instead of raising
    if design.evalTclString(f"catch {{{command}}} flow_result") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set flow_result')}")
    return design.evalTclString("set flow_result")


def setting(name):
    return tcl(f"set {name}")


def has_setting(name):
    return tcl(f"info exists {name}") == "1"


tcl("source flow/load.tcl")
tcl(f"read_verilog {out}/1_synth.v")
tcl(f"link_design {level}")
tcl(f"read_sdc {os.environ['FLOW_SDC']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# netlist clean-up
# the ties are split before buffers go, since a tie may drive several buffers
tcl(f"repair_tie_fanout -separation 10 [get_lib_pins */{'/'.join(setting('tie_low').split())}]")
tcl(f"repair_tie_fanout -separation 10 [get_lib_pins */{'/'.join(setting('tie_high').split())}]")
tcl("remove_buffers")

site_master = None
for library in tech.getDB().getLibs():
    site_master = site_master or library.findSite(setting("site"))
site_width = um(site_master.getWidth())
row_height = um(site_master.getHeight())
margin = float(setting("floorplan_core_margin"))
margin_x = math.ceil(margin / site_width) * site_width
margin_y = math.ceil(margin / row_height) * row_height

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
halo = float(setting("macro_halo"))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


# outline
if level == "bdf_group" and has_setting("floorplan_core"):
    # a fixed outline, sized from the routed area rather than the synthesized one
    core_width, core_height = (float(value) for value in setting("floorplan_core").split())
    core_width = snap(core_width, site_width)
    core_height = snap(core_height, row_height)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
elif level == "bdf_group":
    utilization = float(setting("floorplan_utilization"))
    aspect = float(setting("floorplan_aspect"))
    core_area = (cell_area + macro_area) / utilization
    core_width = math.sqrt(core_area * aspect)
    core_height = core_width / aspect
    if macros:
        # two macros stacked at the east side with a logic band between them
        macro_width = max(um(inst.getMaster().getWidth()) for inst in macros)
        macro_height = max(um(inst.getMaster().getHeight()) for inst in macros)
        core_width = max(core_width, macro_width + 2 * halo)
        core_height = max(core_height, 2 * (macro_height + halo) + 40.0)
    core_width = min(core_width, core_height * aspect)
    core_height = max(core_height, core_width / aspect)
    core_width = snap(core_width, site_width)
    core_height = snap(core_height, row_height)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
else:
    die_width, die_height = (float(value) for value in setting("floorplan_die").split())
    # the die grows when the partitions' stack no longer fits its height
    heights = [um(inst.getMaster().getHeight()) for inst in macros if inst.getMaster().getName() == "bdf_group"]
    stack = sum(heights) + (len(heights) - 1) * float(setting("group_channel")) if heights else 0.0
    if stack + 2 * (margin_y + float(setting("macro_halo"))) > die_height:
        die_height = snap(stack + 2 * (margin_y + float(setting("macro_halo"))), row_height)
        print(f"floorplan: die height raised to {die_height:.2f} um to hold the partitions")
    core_width = snap(die_width - 2 * margin_x - site_width + 1e-6, site_width)
    core_height = snap(die_height - 2 * margin_y - row_height + 1e-6, row_height)

tcl(f"initialize_floorplan -site {setting('site')} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")
tcl("source flow/tracks.tcl")
tcl("source flow/setup.tcl")
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
utilization = (cell_area + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0))
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um,"
      f" aspect {(core_x1 - core_x0) / (core_y1 - core_y0):.3f}")
print(f"floorplan: cells {len(cells)} ({cell_area:.0f} um2), macros {len(macros)} ({macro_area:.0f} um2),"
      f" utilization {100 * utilization:.1f}%")


# macros
def place(inst, x, y, orient):
    # a macro sits on the site grid and on a row boundary, so rows cut cleanly around it
    x = core_x0 + math.floor((x - core_x0) / site_width + 1e-9) * site_width
    y = core_y0 + math.floor((y - core_y0) / row_height + 1e-9) * row_height
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName()} ({inst.getMaster().getName()}) at {x:.2f} {y:.2f} {orient}")


def size(inst):
    return um(inst.getMaster().getWidth()), um(inst.getMaster().getHeight())


band = (core_y0, core_y1)
if level == "bdf_group" and macros:
    # pins on the bottom edge: the north macro faces south, the mirrored south one faces north
    north, south = macros[0], macros[-1]
    width, height = size(north)
    place(north, core_x1 - width, core_y1 - height, "R0")
    width, height = size(south)
    place(south, core_x1 - width, core_y0, "MX")
    band = (core_y0 + height + halo, core_y1 - size(north)[1] - halo)

groups = []
banks = []
others = []
# strips between bank pairs where no cell may stand (x0, y0, x1, y1 in um)
pair_gaps = []
if level == "bdf_top":
    for inst in macros:
        master = inst.getMaster().getName()
        if master == "bdf_group":
            groups.append(inst)
        elif "512x64" in master:
            banks.append(inst)
        else:
            others.append(inst)

    # partitions in one stack along the west edge, group 0 northmost
    groups.sort(key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())])
    offset = float(setting("group_west_offset"))
    channel = float(setting("group_channel"))
    group_width, group_height = size(groups[0]) if groups else (0.0, 0.0)
    stack_height = len(groups) * group_height + (len(groups) - 1) * channel
    stack_top = (core_y0 + core_y1 + stack_height) / 2
    for index, inst in enumerate(groups):
        inst.setOrient("R0")
        y = stack_top - (index + 1) * group_height - index * channel
        inst.setLocation(to_dbu(offset), to_dbu(round(y / 0.42) * 0.42))
        inst.setPlacementStatus("FIRM")
        print(f"partition {inst.getName()} at {offset:.2f} {y:.2f} R0")
    stack_mid = stack_top - stack_height / 2 if groups else (core_y0 + core_y1) / 2
    stack_east = offset + group_width

    # banks in facing pairs, R0 above MX, the pair's channel holding its arbiters and DOUT registers
    banks.sort(key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())])
    pair_channel = float(setting("bank_pair_channel"))
    pair_gap = float(setting("bank_pair_gap"))
    if banks:
        bank_width, bank_height = size(banks[0])
        pairs = [banks[index:index + 2] for index in range(0, len(banks), 2)]
        pair_height = 2 * bank_height + pair_channel
        column_height = len(pairs) * pair_height + (len(pairs) - 1) * pair_gap
        if has_setting("bank_column_gap"):
            # a set gap to the stack, so that the room east of the column is left to the decoder ports
            column_x = stack_east + float(setting("bank_column_gap"))
        else:
            column_x = (stack_east + core_x1) / 2 - bank_width / 2
        for index, pair in enumerate(pairs):
            pair_top = stack_mid + column_height / 2 - index * (pair_height + pair_gap)
            place(pair[0], column_x, pair_top - bank_height, "R0")
            if len(pair) > 1:
                place(pair[1], column_x, pair_top - pair_height, "MX")
            # The gap below a pair faces the banks' pinless edges. Cells placed there served pins a whole
            # bank away, and their wires crossing the bank left the router's 505 violations over u_bank4.
            if index + 1 < len(pairs):
                pair_gaps.append((column_x, pair_top - pair_height - pair_gap, column_x + bank_width,
                                  pair_top - pair_height))
    # the burst time plan at the south edge, pins facing north
    for inst in others:
        width, height = size(inst)
        place(inst, (stack_east + core_x1) / 2 - width / 2, core_y0, "MX")

# Decoder port fences east of the bank column, stacked about the column's middle: each port's FIFO rows, output
# registers and their clock gates stay together beside its pins, rather than spread over the column by the
# banks' pull. The read requests stay free, since their grant comes back from the banks in the same cycle. The
# fences hold through global placement only (flow/gpl.tcl), so that later buffers go where they are needed.
port_fences = []
if level == "bdf_top" and banks and has_setting("port_fence_density"):
    port_area = [0.0] * 4
    port_cells = [[] for _ in range(4)]
    members = re.compile(setting("port_fence_members"))
    for inst in cells:
        found = re.match(r"g_port\\?\[(\d)\\?\]\.u_port[./](.*)$", inst.getName())
        if found and members.match(found.group(2)):
            index = int(found.group(1))
            port_area[index] += um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
            port_cells[index].append(inst)
    if not all(port_cells):
        raise RuntimeError(f"decoder ports without cells: {[len(group) for group in port_cells]}")
    fence_x0 = column_x + bank_width + halo + float(setting("port_fence_gap"))
    fence_x1 = core_x1 - float(setting("port_fence_edge"))
    gap = float(setting("port_fence_gap"))
    if has_setting("port_fence_column") and int(setting("port_fence_column")):
        # the fences share the column's height, each beside its own pair of banks
        height = math.floor((column_height - gap * 3) / 4 / row_height) * row_height
        heights = [height] * 4
    else:
        heights = [snap(area / float(setting("port_fence_density")) / (fence_x1 - fence_x0), row_height)
                   for area in port_area]
    stack = sum(heights) + gap * (len(heights) - 1)
    top = snap(stack_mid + stack / 2, row_height)
    for index, height in enumerate(heights):
        box = (fence_x0, top - height, fence_x1, top)
        port_fences.append(box)
        region = odb.dbRegion_create(block, f"port{index}_fence")
        region.setRegionType("EXCLUSIVE")
        odb.dbBox_create(region, *(to_dbu(value) for value in box))
        group = odb.dbGroup_create(region, f"port{index}_cells")
        for inst in port_cells[index]:
            group.addInst(inst)
        print(f"fence port{index}: {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f},"
              f" {len(port_cells[index])} cells, {port_area[index]:.0f} um2,"
              f" {100 * port_area[index] / ((box[2] - box[0]) * (box[3] - box[1])):.0f}% full")
        top -= height + gap

for inst in macros:
    x0, y0 = um(inst.getBBox().xMin()), um(inst.getBBox().yMin())
    x1, y1 = um(inst.getBBox().xMax()), um(inst.getBBox().yMax())
    if x0 < core_x0 - 1e-6 or y0 < core_y0 - 1e-6 or x1 > core_x1 + 1e-6 or y1 > core_y1 + 1e-6:
        raise RuntimeError(f"{inst.getName()} lies outside the core")

# keep-out: no rows under a macro and its halo, and a blockage that global placement also sees
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(box.xMin() - to_dbu(halo), core.xMin()), max(box.yMin() - to_dbu(halo), core.yMin()),
                          min(box.xMax() + to_dbu(halo), core.xMax()), min(box.yMax() + to_dbu(halo), core.yMax()))
for x0, y0, x1, y1 in pair_gaps:
    odb.dbBlockage_create(block, to_dbu(x0 - halo), to_dbu(y0), to_dbu(x1 + halo), to_dbu(y1))
    print(f"blockage between bank pairs {x0 - halo:.2f} {y0:.2f} {x1 + halo:.2f} {y1:.2f}")


# pins
def natural(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]")) if index else -1


ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def matching(patterns):
    names = []
    for pattern in patterns.split():
        found = [name for name in ports if re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0])]
        names += sorted((name for name in found if name not in names), key=natural)
    return names


def slice_of(names, index, count):
    # bit slice index of every bus, for buses that carry one field per instance
    chosen = []
    for name in names:
        base, bit = natural(name)
        width = len([other for other in names if natural(other)[0] == base])
        if bit < 0 or width % count:
            continue
        if bit // (width // count) == index:
            chosen.append(name)
    return chosen


placed = set()


def spread(edge, names, start, end):
    # one interface spread evenly over its own stretch of an edge
    horizontal_layer = setting("pin_layer_horizontal")
    vertical_layer = setting("pin_layer_vertical")
    step = (end - start) / max(len(names), 1)
    for index, name in enumerate(names):
        position = start + (index + 0.5) * step
        if edge in ("west", "east"):
            x = 0.0 if edge == "west" else die_width
            tcl(f"place_pin -pin_name {{{name}}} -layer {horizontal_layer} -location {{{x:.3f} {position:.3f}}}"
                f" -pin_size {{0.8 0.2}} -force_to_die_boundary")
        else:
            y = 0.0 if edge == "south" else die_height
            tcl(f"place_pin -pin_name {{{name}}} -layer {vertical_layer} -location {{{position:.3f} {y:.3f}}}"
                f" -pin_size {{0.2 0.8}} -force_to_die_boundary")
        placed.add(name)


def edge_plan(edge, interfaces, start, end, gap=10.0):
    # interfaces listed north to south or west to east, each with a stretch for its pin count
    pitch = (end - start - gap * (len(interfaces) - 1)) / sum(len(names) for names in interfaces)
    position = end if edge in ("west", "east") else start
    for names in interfaces:
        length = pitch * len(names)
        if edge in ("west", "east"):
            spread(edge, list(reversed(names)), position - length, position)
            position -= length + gap
        else:
            spread(edge, names, position, position + length)
            position += length + gap


if level == "bdf_group":
    height = core_y1 - core_y0
    edge_plan("west", [matching("sym_tag sym_slot sym_valid"), matching("clk_dem rst_dem_n"),
                       matching("sym_i sym_q"), matching("scan_in")], core_y0 + 0.1 * height, core_y1 - 0.1 * height)
    # the chains start on the falling-edge symbol capture flops, so scan_in enters beside the symbols
    edge_plan("east", [matching("bst_*"), matching("clk_core rst_core_n"), matching("cfg_*"),
                       matching("scan_out scan_en test_mode")], band[0], band[1])
else:
    symbols = matching("sym_valid sym_i sym_q sym_slot sym_tag")
    scan_inputs = matching("scan_in")
    for index, inst in enumerate(groups):
        y0, y1 = um(inst.getBBox().yMin()), um(inst.getBBox().yMax())
        # each group's scan inputs below its symbols, as on the partition's west edge
        names = slice_of(symbols, index, len(groups)) + slice_of(scan_inputs, index, len(groups))
        spread("west", list(reversed(names)), y0 + 0.1 * (y1 - y0), y1 - 0.1 * (y1 - y0))
    # the clk_dem trunk starts at mid-height, in the channel between the second and third partitions
    spread("west", matching("clk_dem rst_dem_n"), stack_mid - 5.0, stack_mid + 5.0)
    decoder = matching("dec_*")
    ports_count = 4
    if port_fences:
        # each port's pins beside its fence
        bands = [(y0, y1) for _, y0, _, y1 in port_fences]
    else:
        column = (core_y0 + 0.15 * (core_y1 - core_y0), core_y1 - 0.15 * (core_y1 - core_y0))
        span = (column[1] - column[0]) / ports_count
        bands = [(column[1] - (index + 1) * span, column[1] - index * span) for index in range(ports_count)]
    for index, (y0, y1) in enumerate(bands):
        spread("east", list(reversed(slice_of(decoder, index, ports_count))), y0 + 10.0, y1 - 10.0)
    # between the second and third decoder ports
    middle = (bands[1][0] + bands[2][1]) / 2
    spread("east", matching("clk_core rst_core_n"), middle - 5.0, middle + 5.0)
    spread("south", matching("scan_out scan_en test_mode"), core_x0 + 40.0, stack_east)
    spread("south", matching("hclk hresetn") + matching("ahb_*"), stack_east + 40.0, core_x1 - 40.0)

missing = sorted(set(ports) - placed)
if missing:
    raise RuntimeError(f"ports without a place: {' '.join(missing)}")
print(f"pins: {len(placed)} placed")

# power grid
tcl(f"source flow/pdn_{level}.tcl")

tcl(f"write_db {out}/2_floorplan.odb")
