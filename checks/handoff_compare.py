#!/usr/bin/env python3
"""Top timing through the partition views against flat timing"""
import argparse
import os
import sys

CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")
CLASSES = (("all", "whole engine"), ("top_to_partition", "top to partition"),
           ("partition_to_top", "partition to top"))


def read_figures(path):
    """Return the worst slack of each check and class in a session's log"""
    found = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if line.startswith("figure ") and len(words) == 3 and words[1].endswith("_wns_ps"):
                found[words[1][:-len("_wns_ps")], "all"] = float(words[2])
            elif line.startswith("path ") and len(words) == 6:
                found[words[1], words[2]] = float(words[3])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="output folder of the flat timing check, a folder a corner")
    parser.add_argument("--readback", required=True, help="reports folder of the read-back")
    arguments = parser.parse_args()

    print("comparison: the top timed through the partition views against the engine timed flat", flush=True)
    missing = []
    rows = []
    for corner in CORNERS:
        flat_log = os.path.join(arguments.flat, corner, "session.log")
        abstract_log = os.path.join(arguments.readback, "wse_top", f"{corner}_func", "session.log")
        logs = [path for path in (flat_log, abstract_log) if os.path.exists(path)]
        if len(logs) < 2:
            missing += [path for path in (flat_log, abstract_log) if path not in logs]
            continue
        flat, abstract = read_figures(flat_log), read_figures(abstract_log)
        for check in CHECKS:
            for name, label in CLASSES:
                if (check, name) not in flat or (check, name) not in abstract:
                    missing.append(f"{check} {corner} {label}")
                    continue
                rows.append((check, corner, label, flat[check, name], abstract[check, name]))
    print(f"  {'check':6s} {'corner':6s} {'paths':18s} {'flat':>9s} {'views':>9s} {'views - flat':>13s}")
    for check, corner, label, flat, abstract in rows:
        print(f"  {check:6s} {corner:6s} {label:18s} {flat:6.1f} ps {abstract:6.1f} ps {abstract - flat:+10.1f} ps")
    if missing:
        print(f"FAIL comparison: no figure for {', '.join(missing)}")
        return 1
    optimistic = [row for row in rows if row[4] > row[3]]
    print(f"PASS comparison: {len(rows)} figures compared, the views give more slack than flat timing in "
          f"{len(optimistic)} of them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
