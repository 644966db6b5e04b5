#!/usr/bin/env python3
"""Flat utilization of the top, the channels between its partitions, and the partition's own utilization."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread

PARTITION = "subchannel_scheduler"
PARTITIONS = 4
TOP_TARGET_PCT = 62.0
PARTITION_TARGET_PCT = 63.0
CEILING_PCT = 75.0
CHANNEL_MAX_UM = 10.0


def judge(label, figure, target):
    passed = target <= figure <= CEILING_PCT
    return passed, f"{label} {figure:.2f}% (at least {target:.0f}%, at most {CEILING_PCT:.0f}%)"


def run():
    parser = defread.Arguments(description=__doc__)
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    args = parser.parse_args()

    library = defread.read_lef(args.lef or defread.default_lefs())
    top = defread.read_def(args.top_def, keep_routes=False)
    partition = defread.read_def(args.partition_def, keep_routes=False)
    if partition.name != PARTITION:
        raise defread.ReadError(f"{args.partition_def} holds {partition.name}, not {PARTITION}")
    abstract_fault = defread.add_partition_view(partition, library, [PARTITION])
    failures = []
    figures = []

    # Top, counted flat
    figure, cells, macros, core_area, instances = defread.utilization(top, library, [PARTITION], partition)
    passed, text = judge("top flat", figure, TOP_TARGET_PCT)
    print(f"{text}: cells and taps {cells:.0f} um2, macros {macros:.0f} um2 over a core of {core_area:.0f} um2, "
          f"with {instances} copies of the partition")
    if instances != PARTITIONS:
        passed = False
        print(f"FAIL: the top holds {instances} partitions, not {PARTITIONS}")
    if abstract_fault:
        passed = False
        print(f"FAIL: {abstract_fault}")
    if not passed:
        failures.append("top utilization")
    figures.append(f"top {figure:.1f}%")

    # Channels between partitions
    boxes = []
    for component in top.components.values():
        if component.master == PARTITION:
            if component.status == "UNPLACED":
                raise defread.ReadError(f"{component.name} is not placed")
            boxes.append((defread.box_of(component, library.macros[PARTITION], top.dbu), component.name))
    boxes.sort()
    widths = []
    channel_faults = []
    for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
        width = top.microns(east[0] - west[2])
        overlap_y = min(west[3], east[3]) - max(west[1], east[1])
        widths.append(width)
        line = f"channel {west_name} to {east_name}: {width:.3f} um"
        if width < 0:
            line += " (the partitions overlap)"
        if overlap_y <= 0:
            channel_faults.append(f"{west_name} and {east_name} are not side by side")
        elif not 0 <= width <= CHANNEL_MAX_UM:
            channel_faults.append(line)
        print(line)
    if len(widths) != PARTITIONS - 1:
        channel_faults.append(f"{len(widths)} channels, not {PARTITIONS - 1}")
    for fault in channel_faults:
        print(f"FAIL: {fault}")
    if channel_faults:
        failures.append("channels")
    if widths:
        figures.append(f"channels {min(widths):.3f} to {max(widths):.3f} um (at most {CHANNEL_MAX_UM:g})")

    # Partition, on its own core
    figure, cells, macros, core_area, _ = defread.utilization(partition, library)
    passed, text = judge("partition", figure, PARTITION_TARGET_PCT)
    print(f"{text}: cells and taps {cells:.0f} um2, macros {macros:.0f} um2 over a core of {core_area:.0f} um2")
    if not passed:
        failures.append("partition utilization")
    figures.append(f"partition {figure:.1f}%")
    return defread.finish("utilization", failures, figures)


if __name__ == "__main__":
    defread.main_guard("utilization", run)
