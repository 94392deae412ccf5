#!/usr/bin/env python3
"""Corner spread of the kit's cells"""
import argparse
import gzip
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.environ.get("LIB_DIR", os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM"))
CELL_VTS = os.environ.get("CELL_VTS", "RVT LVT").split()
CELL_GROUPS = os.environ.get("CELL_GROUPS", "AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz "
                             "SIMPLE_%_211120.lib.gz SEQ_%_220123.lib").split()
CORNERS = ("SS", "TT", "FF")
VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

# Arcs compared between corners: cell, from pin, to pin
# A flop's clock to output stands nearest to a memory's read, and the gates show the spread of plain logic.
DELAY_ARCS = (
    ("INVx1", "A", "Y"), ("INVx2", "A", "Y"), ("BUFx2", "A", "Y"), ("BUFx4", "A", "Y"), ("BUFx12f", "A", "Y"),
    ("NAND2x1", "A", "Y"), ("NOR2x1", "A", "Y"), ("AO22x1", "A1", "Y"), ("OA21x2", "A1", "Y"),
    ("XOR2x1", "A", "Y"),
    ("DFFHQNx1", "CLK", "QN"), ("DFFHQNx2", "CLK", "QN"), ("SDFHx1", "CLK", "QN"), ("ICGx1", "CLK", "GCLK"),
)

# Timing checks: cell, constrained pin, clock pin
CHECK_ARCS = (("DFFHQNx1", "D", "CLK"), ("DFFHQNx2", "D", "CLK"), ("DFFHQNx3", "D", "CLK"), ("SDFHx1", "D", "CLK"),
              ("SDFHx1", "SE", "CLK"), ("SDFHx1", "SI", "CLK"), ("SDFHx2", "D", "CLK"), ("SDFHx2", "SE", "CLK"),
              ("ICGx1", "ENA", "CLK"))

# Table points: input slew in ps and load in fF for delays, data and clock slew in ps for checks
DELAY_POINTS = ((5, 0.72), (20, 2.88), (80, 11.52))
CHECK_POINTS = ((5, 5), (20, 20), (80, 80))

# Checks that stand for a memory's own
# The memories' checks are 50 ps. A flop's check of a few ps is a difference of two delays, and its ratio
# between corners scatters past 2 or changes sign, so only positive checks of this many ps at TT count.
LEAST_CHECK_PS = 20.0

# Floors that sign-off sets on a view with a typical corner only
TYPICAL_LATE = 1.10
TYPICAL_EARLY = 0.90

# Memories whose figures the constraints must hold, by the name in their get_lib_cells pattern
MEMORY = re.compile(r"fakeram")

ITEM = re.compile(r"""\s*(?:
    (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{ |
    (?P<simple>\w+)[ \t]*:[ \t]*(?P<value>(?:"[^"]*"|[^;"{}\n])*?)[ \t]*(?:;|\n) |
    (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^)"])*)\)\s*;? |
    (?P<close>\}) )""", re.X | re.S)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_group(text):
    """Parse one Liberty group, from its header to its closing brace"""
    stack = []
    root = None
    position = 0
    while position < len(text):
        match = ITEM.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            raise ValueError(f"cannot read Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match["group"]:
            group = Group(match["group"], match["group_args"].strip().strip('"'))
            if stack:
                stack[-1].children.append(group)
            else:
                root = group
            stack.append(group)
        elif match["close"]:
            stack.pop()
            if not stack:
                return root
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = match["value"].strip().strip('"')
        else:
            stack[-1].attributes[match["complex"]] = match["complex_args"]
    raise ValueError("a Liberty group ends before its closing brace")


def cell_texts(text, names):
    """Return {name: text} of the named cell groups, each closed by its matching brace"""
    found = {}
    for header in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if header.group(1) not in names:
            continue
        depth = 0
        for match in re.finditer(r"[{}]", text[header.end() - 1:]):
            depth += 1 if match.group() == "{" else -1
            if depth == 0:
                found[header.group(1)] = text[header.start():header.end() - 1 + match.end()]
                break
        else:
            raise ValueError(f"cell {header.group(1)} has no closing brace")
    return found


def numbers(text):
    return [float(word) for word in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, group):
        self.rows = numbers(group.attributes["index_1"])
        self.columns = numbers(group.attributes.get("index_2", "0"))
        values = numbers(group.attributes["values"])
        width = len(self.columns)
        if len(values) != len(self.rows) * width:
            raise ValueError(f"table {group.kind} has {len(values)} values for {len(self.rows)} x {width}")
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.rows))]

    @staticmethod
    def span(axis, point):
        """Return the two indices around a point and its weight between them, extrapolating at the ends"""
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
        upper = min(max(upper, 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

    def at(self, row, column):
        low_row, high_row, row_weight = self.span(self.rows, row)
        low_column, high_column, column_weight = self.span(self.columns, column)

        def along(index):
            line = self.values[index]
            return line[low_column] + column_weight * (line[high_column] - line[low_column])

        return along(low_row) + row_weight * (along(high_row) - along(low_row))


def read_library(path, names):
    """Return {cell name: Group} for the named cells of one Liberty file"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    unit = re.search(r"\btime_unit\s*:\s*\"?1(\w+)\"?\s*;", text)
    if not unit or unit.group(1) != "ps":
        raise ValueError(f"{path} does not give its times in ps")
    return {name: parse_group(found) for name, found in cell_texts(text, set(names)).items()}


def arc_tables(cell, to_pin, from_pin, kinds):
    """Return {(timing type, table kind): Table} of the arcs from one pin to another"""
    tables = {}
    for pin in cell.all("pin"):
        if pin.name != to_pin:
            continue
        for timing in pin.all("timing"):
            if timing.attributes.get("related_pin", "").strip('"') != from_pin:
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if "when" in timing.attributes or "sdf_cond" in timing.attributes:
                kind += " when " + timing.attributes.get("when", timing.attributes.get("sdf_cond", ""))
            for table in timing.children:
                if table.kind in kinds:
                    tables[kind, table.kind] = Table(table)
    return tables


def ratio(value, typical):
    return value / typical if typical else math.nan


def measure(arguments):
    """Return rows of (class, vt, cell, arc, point, SS, TT, FF) in ps"""
    names = {base for base, *_ in DELAY_ARCS + CHECK_ARCS}
    rows = []
    for vt in arguments.vts:
        libraries = {}
        for corner in CORNERS:
            cells = {}
            for group in arguments.groups:
                path = os.path.join(arguments.lib_dir, "asap7sc7p5t_" + group.replace("%", f"{vt}_{corner}_nldm"))
                if not os.path.exists(path):
                    raise FileNotFoundError(path)
                wanted = [f"{base}_ASAP7_75t_{VT_SUFFIX[vt]}" for base in names]
                found = read_library(path, wanted)
                cells.update(found)
                print(f"corner spread: {os.path.basename(path)}, {len(found)} cells", flush=True)
            libraries[corner] = cells

        for base, from_pin, to_pin in DELAY_ARCS:
            name = f"{base}_ASAP7_75t_{VT_SUFFIX[vt]}"
            if any(name not in libraries[corner] for corner in CORNERS):
                raise KeyError(f"{name} is missing at some corner")
            tables = {corner: arc_tables(libraries[corner][name], to_pin, from_pin, ("cell_rise", "cell_fall"))
                      for corner in CORNERS}
            if not tables["TT"]:
                raise KeyError(f"{name} has no arc {from_pin} to {to_pin}")
            for key in sorted(tables["TT"]):
                for slew, load in DELAY_POINTS:
                    values = [tables[corner][key].at(slew, load) for corner in CORNERS]
                    edge = "rise" if key[1] == "cell_rise" else "fall"
                    rows.append(("delay", vt, base, f"{from_pin}->{to_pin} {edge}", f"{slew:g} ps {load:g} fF",
                                 *values))

        for base, data_pin, clock_pin in CHECK_ARCS:
            name = f"{base}_ASAP7_75t_{VT_SUFFIX[vt]}"
            tables = {corner: arc_tables(libraries[corner][name], data_pin, clock_pin,
                                         ("rise_constraint", "fall_constraint")) for corner in CORNERS}
            if not tables["TT"]:
                raise KeyError(f"{name} has no check from {clock_pin} to {data_pin}")
            for key in sorted(tables["TT"]):
                check = "setup" if key[0].startswith("setup") else "hold" if key[0].startswith("hold") else None
                if check is None:
                    continue
                edge = "rise" if key[1] == "rise_constraint" else "fall"
                for data_slew, clock_slew in CHECK_POINTS:
                    values = [tables[corner][key].at(data_slew, clock_slew) for corner in CORNERS]
                    point = f"{data_slew:g}/{clock_slew:g} ps"
                    rows.append((check, vt, base, f"{data_pin} {edge}", point, *values))

    # Drop the arcs that differ only in their condition and not in their tables
    return list(dict.fromkeys(rows))


def comparable(rows, kind):
    """Return the rows of one class whose ratios stand for a memory's arcs"""
    if kind == "delay":
        return [row for row in rows if row[0] == kind]
    return [row for row in rows if row[0] == kind and row[6] >= LEAST_CHECK_PS and row[5] > 0 and row[7] > 0]


def spread(rows, kind):
    """Print the extremes of a class's ratios, and return its most SS/TT, least FF/TT and most FF/TT"""
    usable = comparable(rows, kind)
    if not usable:
        raise ValueError(f"no {kind} arc to compare")
    found = []
    for column, label in ((5, "SS/TT"), (7, "FF/TT")):
        ordered = sorted(usable, key=lambda row: ratio(row[column], row[6]))
        for end, row in (("least", ordered[0]), ("most", ordered[-1])):
            print(f"  {kind:5s} {label} {end:5s} {ratio(row[column], row[6]):.3f}  {row[1]} {row[2]} {row[3]}, "
                  f"{row[4]} ({row[5]:.1f}, {row[6]:.1f}, {row[7]:.1f} ps)")
            found.append(ratio(row[column], row[6]))
    print(f"  {kind:5s} {len(usable)} arcs and points compared", flush=True)
    return found[1], found[2], found[3]


def up(value, step=0.05):
    return math.ceil(round(value / step, 6)) * step


def down(value, step=0.05):
    return math.floor(round(value / step, 6)) * step


def figures_needed(rows):
    """Return the factors that cover the kit's spread, by (side, kind, corner)"""
    slow_delay, fast_delay, _ = spread(rows, "delay")
    slow_setup, _, _ = spread(rows, "setup")
    slow_hold, _, fast_hold = spread(rows, "hold")
    return {("late", "cell_delay", "SS"): up(slow_delay), ("early", "cell_delay", "FF"): down(fast_delay),
            ("late", "cell_check", "SS"): up(slow_setup), ("early", "cell_check", "SS"): up(slow_hold),
            ("early", "cell_check", "FF"): max(1.0, up(fast_hold))}


# Memory derates as the constraints write them
# A figure is a number, or an expression that picks one of two numbers by the corner role that sign-off names.
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|cell_check)\s+(.+?)\s+"
                    r"(\$\w+|\[get_lib_cells[^\]]*\])\s*$")
PICK = re.compile(r"^\[expr \{\$\w+ in \{([\w ]*)\} \? ([\d.]+) : ([\d.]+)\}\]$")
ROLES = {"slow": "SS", "typical": "TT", "fast": "FF", "": "both"}


def sdc_figures(path):
    """Return {(side, kind, role): factor} of the memory derates in one constraints file"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    memories = {"$" + found.group(1) for found in
                (re.match(r"^\s*set\s+(\w+)\s+\[get_lib_cells\s+(.*)\]\s*$", line) for line in lines)
                if found and MEMORY.search(found.group(2))}
    figures = {}
    for line in lines:
        found = DERATE.match(line)
        if not found or not (found.group(4) in memories or MEMORY.search(found.group(4))):
            continue
        side, kind, figure, _ = found.groups()
        picked = PICK.match(figure)
        if not picked and not re.fullmatch(r"[\d.]+", figure):
            raise ValueError(f"{path}: cannot read the derate {figure!r}")
        for role in ROLES:
            if picked:
                figures[side, kind, role] = float(picked.group(2 if role in picked.group(1).split() else 3))
            else:
                figures[side, kind, role] = float(figure)
    return figures


def judge(path, needed):
    """Return the faults of one constraints file's memory derates against the kit's spread"""
    figures = sdc_figures(path)
    if not figures:
        return [f"{path} derates no memory"]
    faults = []
    for role, corner in ROLES.items():
        late, early, setup, hold = (figures.get((side, kind, role), 1.0) for side, kind in
                                    (("late", "cell_delay"), ("early", "cell_delay"), ("late", "cell_check"),
                                     ("early", "cell_check")))
        print(f"  {path} at {corner}: delay late {late:.2f} early {early:.2f}, setup {setup:.2f}, hold {hold:.2f}",
              flush=True)
        slow, fast = corner in ("SS", "both"), corner in ("FF", "both")
        wanted = [("late delay", late, TYPICAL_LATE, 1), ("early delay", early, TYPICAL_EARLY, -1),
                  ("setup check", setup, 1.0, 1), ("hold check", hold, 1.0, 1)]
        if slow:
            wanted += [("late delay", late, needed["late", "cell_delay", "SS"], 1),
                       ("setup check", setup, needed["late", "cell_check", "SS"], 1)]
        if fast:
            wanted += [("early delay", early, needed["early", "cell_delay", "FF"], -1),
                       ("hold check", hold, needed["early", "cell_check", "FF"], 1)]
        if corner == "SS":
            wanted.append(("hold check", hold, needed["early", "cell_check", "SS"], 1))
        for label, value, bound, sign in wanted:
            if sign * (value - bound) < -1e-9:
                faults.append(f"{path} at {corner}: {label} {value:.2f}, where the spread needs "
                              f"{'at least' if sign > 0 else 'at most'} {bound:.2f}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=LIB_DIR)
    parser.add_argument("--vts", nargs="+", default=CELL_VTS)
    parser.add_argument("--groups", nargs="+", default=CELL_GROUPS)
    parser.add_argument("--sdc", nargs="*", default=[],
                        help="constraints whose memory derates must cover the spread")
    parser.add_argument("--table", help="write every measured arc to this file")
    arguments = parser.parse_args()

    print(f"corner spread: {', '.join(arguments.vts)} cells in {arguments.lib_dir}", flush=True)
    try:
        rows = measure(arguments)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL corner spread: {error}")
        return 1

    # Every arc
    lines = [f"{'class':6s} {'vt':4s} {'cell':9s} {'arc':16s} {'point':16s} {'SS':>7s} {'TT':>7s} {'FF':>7s} "
             f"{'SS/TT':>6s} {'FF/TT':>6s}"]
    for kind, vt, cell, arc, point, slow, typical, fast in rows:
        lines.append(f"{kind:6s} {vt:4s} {cell:9s} {arc:16s} {point:16s} {slow:7.1f} {typical:7.1f} {fast:7.1f} "
                     f"{ratio(slow, typical):6.3f} {ratio(fast, typical):6.3f}")
    if arguments.table:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"corner spread: {len(rows)} arcs and points written to {arguments.table}")
    else:
        print("\n".join(lines))

    # Extremes of each class
    print("corner spread: extremes", flush=True)
    try:
        needed = figures_needed(rows)
    except ValueError as error:
        print(f"FAIL corner spread: {error}")
        return 1
    print("memory figures: " + ", ".join(f"{side} {kind} {value:.2f} at {corner}"
                                         for (side, kind, corner), value in needed.items()))

    if not arguments.sdc:
        return 0
    faults = []
    for path in arguments.sdc:
        try:
            faults += judge(path, needed)
        except (OSError, ValueError) as error:
            faults.append(str(error))
    if faults:
        print(f"FAIL corner spread: {'; '.join(faults)}")
        return 1
    print(f"PASS corner spread: {len(arguments.sdc)} constraint files cover the kit's spread on every memory")
    return 0


if __name__ == "__main__":
    sys.exit(main())
