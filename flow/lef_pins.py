#!/usr/bin/env python3
"""Pin summary of an abstract"""
import argparse
import re
import sys
from collections import defaultdict


def read_abstract(path):
    """Return the macro's name, size and pins, each pin as (name, direction, use, [(layer, x0, y0, x1, y1)])"""
    name, size, pins = None, None, []
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [words[1], "", "SIGNAL", []]
            elif pin and words[0] == "DIRECTION":
                pin[1] = words[1]
            elif pin and words[0] == "USE":
                pin[2] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pin[3].append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin[0]:
                pins.append(tuple(pin))
                pin = None
    if name is None or size is None:
        raise ValueError(f"{path} holds no macro with a size")
    return name, size, pins


def side(shape, size):
    """Name the edge that a pin shape touches"""
    _, x0, y0, x1, y1 = shape
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    arguments = parser.parse_args()
    try:
        name, size, pins = read_abstract(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        return 1
    print(f"macro {name} {size[0]:.3f} x {size[1]:.3f} um")

    # Group the signal pins by bus, edge and layer
    groups = defaultdict(lambda: {"bits": 0, "layers": set(), "low": float("inf"), "high": float("-inf")})
    for pin_name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND") or not shapes:
            continue
        edge = side(shapes[0], size)
        bus = re.sub(r"\[\d+\]$", "", pin_name)
        group = groups[bus, direction.lower(), edge]
        group["bits"] += 1
        along = (1, 3) if edge in ("east", "west", "inside") else (0, 2)
        for shape in shapes:
            group["layers"].add(shape[0])
            group["low"] = min(group["low"], shape[along[0] + 1])
            group["high"] = max(group["high"], shape[along[1] + 1])
    print(f"{'pin':20s} {'dir':6s} {'bits':>5s} {'edge':6s} {'layers':10s} span (um)")
    for (bus, direction, edge), group in sorted(groups.items(), key=lambda item: (item[0][2], item[1]["low"])):
        print(f"{bus:20s} {direction:6s} {group['bits']:5d} {edge:6s} {','.join(sorted(group['layers'])):10s} "
              f"{group['low']:.3f} to {group['high']:.3f}")

    # List the supply pins
    for pin_name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in shapes})
        vertical = sum(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes) > len(shapes) / 2
        starts = sorted(shape[1] if vertical else shape[2] for shape in shapes)
        pitches = sorted({round(later - earlier, 3) for earlier, later in zip(starts, starts[1:])})
        print(f"supply {pin_name} {use.lower()} {len(shapes)} {'vertical' if vertical else 'horizontal'} straps on "
              f"{','.join(layers)}, {' '.join(f'{width:.3f}' for width in widths)} um wide, "
              f"first at {starts[0]:.3f} um, pitch {' '.join(f'{pitch:.3f}' for pitch in pitches[:3])} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
