# ==========================================================================
# rule_report.py
# Manufacturability rule report of the routed levels
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import CannotRun, Check, require_file, session, table

HERE = os.path.dirname(os.path.abspath(__file__))
TRACKS_SCRIPT = "flow/common/tracks.tcl"

# A database counts as routed when nearly all its signal nets have wires.
ROUTED_SHARE = 0.9

# Reserved layer and wide-wire layers of each level. The top also keeps the
# partition's reserved tracks free where it runs over a partition.
# Clock nets above the leaf drivers keep to two layers at each level.
PARTITION = {"name": "stream_checker", "reserved": "M6", "wide": "M6", "clocks": "clk", "clock_layers": "M5,M6"}
TOP = {"name": "tag_checker", "reserved": "M7", "wide": "M6,M7", "clocks": "clk,pclk", "clock_layers": "M6,M7"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="rule-report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", help="routed partition database")
    parser.add_argument("--top", help="routed top database")
    arguments = parser.parse_args()
    check = Check(arguments.name, arguments.out)

    levels = []
    try:
        if not arguments.partition and not arguments.top:
            raise CannotRun("no database given")
        require_file(TRACKS_SCRIPT, "track script")
        tracks = check.path("partition_tracks.json")
        if arguments.partition:
            require_file(arguments.partition, "partition database")
            levels.append(session(check, os.path.join(HERE, "rule_level.py"), [
                "--level", PARTITION["name"], "--db", arguments.partition,
                "--reserved-layer", PARTITION["reserved"], "--wide-layers", PARTITION["wide"],
                "--clock-ports", PARTITION["clocks"], "--clock-layers", PARTITION["clock_layers"],
                "--tracks-script", TRACKS_SCRIPT, "--save-tracks", tracks], PARTITION["name"]))
        if arguments.top:
            require_file(arguments.top, "top database")
            require_file(tracks, "partition track list (the partition's run writes it)")
            levels.append(session(check, os.path.join(HERE, "rule_level.py"), [
                "--level", TOP["name"], "--db", arguments.top,
                "--reserved-layer", TOP["reserved"], "--wide-layers", TOP["wide"],
                "--clock-ports", TOP["clocks"], "--clock-layers", TOP["clock_layers"],
                "--tracks-script", TRACKS_SCRIPT, "--partition-tracks", tracks,
                "--partition-master", PARTITION["name"]], TOP["name"]))
        for level in levels:
            if level["routed_nets"] < ROUTED_SHARE * level["signal_nets"]:
                raise CannotRun(f"{level['db']} is not routed ({level['routed_nets']:,} of "
                                f"{level['signal_nets']:,} signal nets have wires)")
    except CannotRun as error:
        check.cannot_run(str(error))

    # Counts
    rows = []
    for level in levels:
        for row in level["rows"]:
            rows.append([level["level"], row["rule"], row["layer"], row["checked"], row["exceptions"]])
    print(f"Rule report of {', '.join(level['db'] for level in levels)}\n")
    print(table(["level", "rule", "layer", "checked", "exceptions"], rows))

    # First exceptions and notes
    for level in levels:
        for row in level["rows"]:
            if row["examples"]:
                print(f"\n{level['level']}, {row['rule']}, {row['layer']}: first {len(row['examples'])} "
                      f"of {row['exceptions']:,}")
                for text in row["examples"]:
                    print(f"  {text}")
    print()
    for level in levels:
        for row in level["rows"]:
            if row.get("listed"):
                path = check.path(f"{level['level']}_{row['rule'].replace(' ', '_')}.txt")
                with open(path, "w") as stream:
                    stream.write("\n".join(row["listed"]) + "\n")
                print(f"{level['level']}, {row['rule']}: every exception in {path}")
    print()
    for level in levels:
        for row in level["rows"]:
            for note in row["notes"]:
                print(f"note: {level['level']}, {row['rule']}, {row['layer']}: {note}")

    failed = [row for row in rows if row[4]]
    total = sum(row[4] for row in rows)
    names = ", ".join(level["level"] for level in levels)
    if failed:
        counts = ", ".join(f"{row[0]} {row[1]} {row[2]} {row[4]}" for row in failed)
        check.finish(False, f"{total} exceptions ({counts})")
    check.finish(True, f"0 exceptions in {len(rows)} rule and layer counts of {names}")


main()
