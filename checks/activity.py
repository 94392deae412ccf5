"""Net activity from a value change dump, written as OpenROAD commands on the driving pins"""
import re

import netlist

OUTPUT_PINS = re.compile(r"^(Y|QN|Q|H|L|GCLK|CON|SN|rd_out\[\d+\])$")
PARTITION_OUTPUTS = ("out_", "sts_", "scan_out", "cur_credit", "aux_credit")
CLOCK_PORTS = ("clk", "pclk")


def read_dump(path, scopes):
    """Return, for each wanted scope, every bit's transitions and time at 1, and the dump's start and end times.
    Scopes are paths such as wse_power_tb.bench.dut."""
    wanted = set(scopes)
    bits = {}
    stack = []
    with open(path, errors="replace") as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                scope = ".".join(stack)
                if scope in wanted:
                    width, code, name = int(words[2]), words[3], words[4]
                    if width == 1:
                        names = [name]
                    else:
                        match = re.match(r"\[(\d+):(\d+)\]", words[5])
                        high, low = int(match.group(1)), int(match.group(2))
                        step = -1 if high >= low else 1
                        names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    bits.setdefault(code, []).append((scope, names))
            elif words[0] == "$enddefinitions":
                break

        # Follow every change of the wanted codes
        value = {}
        since = {}
        ones = {}
        toggles = {}
        time = None
        start = None
        for line in dump:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if first in "01xzXZ":
                code = line[1:].strip()
                new = first
            elif first in "bB":
                new, code = line[1:].split()
            elif first in "$\n" or first in "rR":
                continue
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()[:60]}")
            if code not in bits:
                continue
            old = value.get(code)
            if old is not None:
                width = len(old)
                new = new.rjust(width, "0" if new[0] in "01" else new[0])
                elapsed = time - since[code]
                counts = ones[code]
                flips = toggles[code]
                for index in range(width):
                    if old[index] == "1":
                        counts[index] += elapsed
                    if old[index] != new[index] and old[index] in "01" and new[index] in "01":
                        flips[index] += 1
            else:
                width = max(len(names) for _, names in bits[code])
                new = new.rjust(width, "0" if new[0] in "01" else new[0])
                ones[code] = [0] * width
                toggles[code] = [0] * width
            value[code] = new
            since[code] = time
    if start is None:
        raise ValueError(f"{path} holds no change")

    # Close every signal at the last time
    result = {scope: {} for scope in scopes}
    duration = time - start
    for code, places in bits.items():
        if code not in value:
            continue
        old = value[code]
        elapsed = time - since[code]
        for index in range(len(old)):
            if old[index] == "1":
                ones[code][index] += elapsed
        for scope, names in places:
            offset = len(old) - len(names)
            for index, name in enumerate(names):
                result[scope][name] = (toggles[code][offset + index], ones[code][offset + index])
    return result, start, time


def tcl_name(instance, pin=None):
    """Quote a netlist name for a get_pins or get_ports pattern, escaping the brackets of an instance's name alone,
    because a pin's or port's own brackets select a bit of its bus"""
    if pin is None:
        return "{" + instance + "}"
    if pin == "":
        instance = instance[1:] if instance.startswith("\\") else instance
        return "{" + re.sub(r"([\[\]*?])", r"\\\1", instance) + "}"
    instance = instance[1:] if instance.startswith("\\") else instance
    return "{" + re.sub(r"([\[\]*?])", r"\\\1", instance) + "/" + pin + "}"


def write_commands(path, module, nets, cycles, duration, prefix="", blocks=False):
    """Write set_power_activity for the driver of every net with activity, and return the nets written and missed.
    Activity is in transitions per clk cycle, counted on the dump's own clk, so that the simulated period does not
    matter. With blocks, the output pins of the partition views count as drivers too."""
    drivers = {}
    for instance, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            if OUTPUT_PINS.match(pin) or (blocks and master == "wse_part" and pin.startswith(PARTITION_OUTPUTS)):
                drivers[net] = (instance, pin)
    written = 0
    missed = 0
    with open(path, "a") as out:
        # Annotate gated clock nets like any other net
        # The timer carries the activity of a clock gate's output down its tree, and keeps the clock's own
        # activity only on the free-running tree from the port.
        for net, (toggles, ones) in nets.items():
            activity = toggles / cycles
            duty = ones / duration
            if net in drivers:
                instance, pin = drivers[net]
                name = instance[1:] if instance.startswith("\\") else instance
                out.write(f"set_power_activity -pins [get_pins {tcl_name(prefix + name, pin)}]"
                          f" -activity {activity:.6g} -duty {duty:.6g} -clock $clock\n")
                written += 1
            elif net in module.ports and not prefix:
                if net not in CLOCK_PORTS:
                    out.write(f"set_power_activity -input_ports [get_ports {tcl_name(net)}]"
                              f" -activity {activity:.6g} -duty {duty:.6g} -clock $clock\n")
                written += 1
            elif not prefix:
                missed += 1
    return written, missed
