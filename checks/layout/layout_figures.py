# ==========================================================================
# layout_figures.py
# Cell counts, SLVT share, utilization and channels of both levels
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import CannotRun, Check, require_file, session, table

HERE = os.path.dirname(os.path.abspath(__file__))
PARTITION = {"name": "stream_checker", "clocks": ["clk"]}
TOP = {"name": "tag_checker", "clocks": ["clk", "pclk"]}

# Limits
SLVT_SHARE_MAX = 0.25
CHANNEL_MAX_UM = 12.0
PLANNED_CELLS = 205000
PLANNED_MARGIN = 0.05

CLASSES = ["flops", "clock gates", "clock buffers", "hold buffers", "repair buffers", "logic"]


def placed_cells(level):
    return sum(level["counts"].get(name, 0) for name in CLASSES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="layout-figures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    check = Check(arguments.name, arguments.out)

    try:
        require_file(arguments.partition, "partition database")
        require_file(arguments.top, "top database")
        script = os.path.join(HERE, "figure_level.py")
        partition = session(check, script, ["--level", PARTITION["name"], "--db", arguments.partition,
                                            *[word for clock in PARTITION["clocks"] for word in ("--clock", clock)]],
                            PARTITION["name"])
        top = session(check, script, ["--level", TOP["name"], "--db", arguments.top,
                                      *[word for clock in TOP["clocks"] for word in ("--clock", clock)],
                                      "--partition-master", PARTITION["name"]], TOP["name"])
        if not top["partitions"]:
            raise CannotRun(f"{arguments.top} holds no instance of {PARTITION['name']}")
        for level in (partition, top):
            if not placed_cells(level):
                raise CannotRun(f"{level['db']} holds no placed cell")
            if level["counts"].get("unplaced"):
                raise CannotRun(f"{level['db']} has {level['counts']['unplaced']:,} unplaced instances")
    except CannotRun as error:
        check.cannot_run(str(error))

    failures = []
    instances = len(top["partitions"])

    # Cells by class
    print(f"Layout figures of {arguments.partition} and {arguments.top}\n")
    rows = []
    for name in CLASSES + ["taps", "fill and decap", "macros"]:
        rows.append([name, partition["counts"].get(name, 0), top["counts"].get(name, 0)])
    rows.append(["placed cells", placed_cells(partition), placed_cells(top)])
    print(table(["class", PARTITION["name"], TOP["name"]], rows))
    print(f"\nPlaced cells exclude fill, decap, taps, macros and the {instances} partition instances of the top.")

    # Thresholds
    print()
    rows = []
    shares = []
    for level in (partition, top):
        slvt = level["thresholds"].get("SLVT", 0)
        share = slvt / placed_cells(level)
        shares.append(f"{100 * share:.1f}%")
        rows.append([level["level"], level["thresholds"].get("LVT", 0), level["thresholds"].get("RVT", 0), slvt,
                     shares[-1]])
        if share > SLVT_SHARE_MAX:
            failures.append(f"SLVT {100 * share:.1f}% of {level['level']} cells, over {100 * SLVT_SHARE_MAX:.0f}%")
    print(table(["level", "LVT", "RVT", "SLVT", "SLVT share"], rows))

    # Utilization of the partition
    used = partition["cell_area_um2"] + partition["tap_area_um2"] + partition["macro_area_um2"]
    utilization = used / partition["core_area_um2"]
    print(f"\n{PARTITION['name']} utilization: {used:,.1f} um2 of cells, taps and macros over a core of "
          f"{partition['core_area_um2']:,.1f} um2, {100 * utilization:.1f}%")

    # Channels
    print()
    if len(top["channels"]) != instances - 1:
        failures.append(f"{len(top['channels'])} channels found between {instances} partitions")
    rows = [[f"{channel['between'][0]} to {channel['between'][1]}", channel["width_um"]] for channel in top["channels"]]
    print(table(["channel", "width (um)"], rows))
    widest = max((channel["width_um"] for channel in top["channels"]), default=0.0)
    for channel in top["channels"]:
        if channel["width_um"] > CHANNEL_MAX_UM:
            failures.append(f"channel {channel['between'][0]} to {channel['between'][1]} {channel['width_um']:.3f} um, "
                            f"over {CHANNEL_MAX_UM:g} um")

    # Total against the plan
    total = instances * placed_cells(partition) + placed_cells(top)
    excess = total / PLANNED_CELLS - 1
    print(f"\nTotal placed cells: {instances} x {placed_cells(partition):,} + {placed_cells(top):,} = {total:,}, "
          f"{100 * excess:+.1f}% against the plan's {PLANNED_CELLS:,}")
    if excess > PLANNED_MARGIN:
        failures.append(f"{total:,} placed cells, {100 * excess:.1f}% over {PLANNED_CELLS:,} "
                        f"(limit +{100 * PLANNED_MARGIN:.0f}%)")

    figures = (f"total {total:,} cells ({100 * excess:+.1f}% against {PLANNED_CELLS:,}), SLVT {' and '.join(shares)}, "
               f"channels up to {widest:.3f} um, partition utilization {100 * utilization:.1f}%")
    if failures:
        check.finish(False, f"{'; '.join(failures)}; {figures}")
    check.finish(True, figures)


main()
