#!/usr/bin/env python3
import argparse
import os
import sys

# targets and their tolerances
UTILIZATION_PCT = (53.0, 59.0)
ASPECT = (1.4, 1.6)
CHANNEL_MAX_UM = 25.0
PARTITION = "bdf_group"
PARTITIONS = 4

# fillers and decaps are left out, because they only fill what placement left free
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap")


def area_um2(block, inst):
    units = block.getDbUnitsPerMicron()
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units / units


def box_um(block, box):
    units = block.getDbUnitsPerMicron()
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def figure(name, value):
    print(f"FIGURE {name} {value:.3f}", flush=True)


def partition_outline(block):
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(block, inst)
        elif master.isCore() and master.getType() != "CORE_SPACER" and not master.getName().startswith(NOT_COUNTED):
            cells += area_um2(block, inst)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if core_area <= 0 or die_height <= 0:
        return ["the database has no core or die area"]
    utilization = 100.0 * (cells + macros) / core_area
    aspect = die_width / die_height
    print(f"core {core_area:.0f} um2, cells {cells:.0f} um2, macros {macros:.0f} um2")
    print(f"die {die_width:.2f} x {die_height:.2f} um")
    figure("utilization_pct", utilization)
    figure("aspect", aspect)
    misses = []
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        misses.append(f"utilization {utilization:.1f}% outside {UTILIZATION_PCT[0]:g} to {UTILIZATION_PCT[1]:g}%")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        misses.append(f"aspect {aspect:.2f}:1 outside {ASPECT[0]:g} to {ASPECT[1]:g}")
    return misses


def partition_stack(block):
    die = box_um(block, block.getDieArea())
    groups = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    if len(groups) != PARTITIONS:
        return [f"{len(groups)} instances of {PARTITION}, {PARTITIONS} expected"]
    if any(not inst.isPlaced() for inst in groups):
        return ["a partition is not placed"]
    boxes = sorted(((box_um(block, inst.getBBox()), inst.getName()) for inst in groups),
                   key=lambda item: item[0][1], reverse=True)

    misses = []
    channels = []
    for (upper, upper_name), (lower, lower_name) in zip(boxes, boxes[1:]):
        channel = upper[1] - lower[3]
        channels.append(channel)
        print(f"channel {upper_name} to {lower_name}: {channel:.2f} um")
        if channel > CHANNEL_MAX_UM:
            misses.append(f"{channel:.2f} um between {upper_name} and {lower_name}, at most {CHANNEL_MAX_UM:g} um")
        if channel < 0:
            misses.append(f"{upper_name} overlaps {lower_name}")
    offsets = [box[0] - die[0] for box, _ in boxes]
    for (box, name), offset in zip(boxes, offsets):
        print(f"{name}: {offset:.2f} um from the west edge")
    figure("channel_max_um", max(channels))
    figure("channel_min_um", min(channels))
    figure("partition_west_min_um", min(offsets))
    figure("partition_west_max_um", max(offsets))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Utilization and aspect of the partition, channels of the top's stack.")
    parser.add_argument("--level", required=True, choices=["bdf_group", "bdf_top"])
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"measure_floorplan {args.level}: FAIL, no database at {args.odb}", flush=True)
        os._exit(1)

    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        misses = [f"{args.odb} holds no block"]
    elif args.level == "bdf_group":
        misses = partition_outline(block)
    else:
        misses = partition_stack(block)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"measure_floorplan {args.level}: {'FAIL' if misses else 'PASS'}", flush=True)
    sys.stdout.flush()
    os._exit(1 if misses else 0)


if __name__ == "__main__":
    main()
