#!/usr/bin/env python3
# Cell difference of two synthesis reports

import re
import sys


def cell_counts(path):
    counts = {}
    total = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match:
                counts[match.group(3)] = int(match.group(1))
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
            if match:
                total = (int(match.group(1)), float(match.group(2)))
    if total is None:
        sys.exit("no cell total in %s" % path)
    return counts, total


def main():
    before, before_total = cell_counts(sys.argv[1])
    after, after_total = cell_counts(sys.argv[2])
    print("cells %d -> %d (%+d), area %.3f -> %.3f um2 (%+.3f)"
          % (before_total[0], after_total[0], after_total[0] - before_total[0],
             before_total[1], after_total[1], after_total[1] - before_total[1]))
    for cell in sorted(set(before) | set(after)):
        change = after.get(cell, 0) - before.get(cell, 0)
        if change:
            print("  %-28s %+d" % (cell, change))


if __name__ == "__main__":
    main()
