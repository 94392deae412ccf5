#!/usr/bin/env python3
"""Top netlist with one partition clocked late"""
# The bad netlist and its parasitics are written at check time from the top's final netlist and parasitics,
# which the flow writes and which are never committed. Only this script stands in the repository.
import argparse
import os
import re
import sys


def write_netlist(source, target, partition, buffers, cell):
    """Feed the partition's clock pin through a chain of buffers and return the net that fed it"""
    with open(source) as handle:
        text = handle.read()

    # Find the partition's clock connection
    instance = re.search(rf"^\s*wse_part\s+{re.escape(partition)}\s*\(", text, re.M)
    if not instance:
        sys.exit(f"{source} has no wse_part {partition}")
    end = text.index(");", instance.end())
    connection = re.compile(r"\.clk\(\s*([A-Za-z_]\w*)\s*\)").search(text, instance.end(), end)
    if not connection:
        sys.exit(f"{partition} has no clk connection by a plain net name")
    clock = connection.group(1)

    # Insert the chain
    names = [f"late_clock_{index}" for index in range(buffers)]
    wires = "".join(f" wire {name};\n" for name in names)
    cells = "".join(f" {cell} late_clock_buffer_{index} (.A({driver}),\n    .Y({name}));\n"
                    for index, (driver, name) in enumerate(zip([clock] + names[:-1], names)))
    text = text[:connection.start()] + f".clk({names[-1]})" + text[connection.end():]
    first_wire = re.search(r"^ wire ", text, re.M).start()
    last_end = text.rindex("endmodule")
    text = text[:first_wire] + wires + text[first_wire:last_end] + cells + text[last_end:]
    with open(target, "w") as handle:
        handle.write(text)
    return clock


def write_parasitics(source, target, partition, clock, cell):
    """Give the clock net's parasitics to the first buffer in place of the partition's pin"""
    names = {}
    pin, net, inside, changed = None, None, False, 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[1] in (partition, clock):
                names[words[1]] = words[0]
            elif line.startswith("*D_NET"):
                pin = f"{names.get(partition, partition)}:clk"
                net = names.get(clock, clock)
                inside = words[1] == net
            elif inside and pin in words:
                line = line.replace(pin, "late_clock_buffer_0:A").replace("*D wse_part", f"*D {cell}")
                changed += 1
            elif line.startswith("*END"):
                inside = False
            writer.write(line)
    if not changed:
        sys.exit(f"{source} does not connect {partition}:clk to {clock}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("parasitics", help="the top's SPEF")
    parser.add_argument("out", help="folder for wse_top.v and wse_top.spef")
    parser.add_argument("--partition", default="u_part0")
    parser.add_argument("--buffers", type=int, default=16)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    clock = write_netlist(arguments.netlist, os.path.join(arguments.out, "wse_top.v"), arguments.partition,
                          arguments.buffers, arguments.cell)
    lines = write_parasitics(arguments.parasitics, os.path.join(arguments.out, "wse_top.spef"),
                             arguments.partition, clock, arguments.cell)
    print(f"late clock: {arguments.partition}/clk follows {clock} through {arguments.buffers} {arguments.cell},"
          f" {lines} lines of the net's parasitics moved to the first buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
