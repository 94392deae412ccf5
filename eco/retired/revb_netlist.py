#!/usr/bin/env python3
# Revision B's metal-only changes on a revision A netlist

import argparse
import re
import sys

SUFFIX = "_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "IQ", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for match in INSTANCE.finditer(text):
            name = match.group(2).strip().lstrip("\\")
            pins = dict(PIN.findall(match.group(3)))
            self.instances[name] = {"cell": match.group(1), "pins": pins}
        self.added = []
        self.wires = []
        self.counts = {}
        self.changed = set()

    def register(self, name):
        """Return the instance of the register that synthesis named after name."""
        found = [key for key in self.instances if key.startswith(name + "$")]
        if len(found) != 1:
            sys.exit("revb_netlist: %d registers named %s" % (len(found), name))
        return found[0]

    def qn(self, name):
        return self.instances[self.register(name)]["pins"]["QN"]

    def loads(self, net):
        return [(key, pin) for key, instance in self.instances.items()
                for pin, value in instance["pins"].items()
                if value.strip() == net and pin not in OUTPUT_PINS]

    def driver(self, net):
        found = [(key, pin) for key, instance in self.instances.items()
                 for pin, value in instance["pins"].items()
                 if value.strip() == net and pin in OUTPUT_PINS]
        if len(found) != 1:
            sys.exit("revb_netlist: %d drivers of %s" % (len(found), net))
        return found[0]

    def connect(self, key, pin, net):
        self.instances[key]["pins"][pin] = net
        self.changed.add(key)

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, kind, name, **pins):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        self.added.append((kind + SUFFIX, name, pins))
        return pins.get("Y")

    def write(self):
        def body(match):
            name = match.group(2).strip().lstrip("\\")
            if name not in self.changed:
                return match.group(0)
            instance = self.instances[name]
            lines = ",\n".join("    .%s(%s)" % (pin, net) for pin, net in instance["pins"].items())
            head = match.group(0)[:match.group(0).index("(\n") + 2]
            return "%s%s\n  );\n" % (head, lines)

        text = INSTANCE.sub(body, self.text)
        declarations = "".join("  wire %s;\n" % name for name in self.wires)
        cells = ""
        for cell, name, pins in self.added:
            lines = ",\n".join("    .%s(%s)" % (pin, net) for pin, net in pins.items())
            cells += "  %s %s (\n%s\n  );\n" % (cell, name, lines)
        end = text.rindex("endmodule")
        first = INSTANCE.search(text).start()
        return text[:first] + declarations + text[first:end] + cells + text[end:]


def flop(name):
    """Name a new flop after the RTL register that it stands for, as synthesis would."""
    return "\\%s$eco " % name


# Partition: blocks below the exponent floor of 128 leave with need 0
def partition(net):
    zero = net.qn("u_encode.u_exp.zero")
    floor = net.wire("eco_floor_n")
    net.cell("INVx2", "eco_floor_inv", A=net.qn("u_encode.u_exp.exponent[7]"), Y=floor)
    for key, pin in net.loads(zero):
        net.connect(key, pin, floor)


# Top: the packer masks a block of need 0, and STATUS.STARVED
def top(net):
    # Mask a block of need 0
    need = [net.qn("u_pack.rate_need[%d]" % bit) for bit in range(5)]
    low = net.cell("NAND2x1", "eco_need_low", A=need[0], B=need[1], Y=net.wire("eco_need_low"))
    high = net.cell("NAND2x1", "eco_need_high", A=need[2], B=need[3], Y=net.wire("eco_need_high"))
    none = net.cell("NOR2x1", "eco_need_none", A=low, B=high, Y=net.wire("eco_need_none"))
    some = net.cell("NAND2x1", "eco_need_some", A=none, B=need[4], Y=net.wire("eco_need_some"))
    for bit in range(16):
        key = net.register("u_pack.round_mask[%d]" % bit)
        old = net.instances[key]["pins"]["D"]
        masked = net.wire("eco_mask_%d" % bit)
        net.cell("AO22x1", "eco_mask_%d" % bit, A1=old, A2=some, B1=old, B2=some, Y=masked)
        net.connect(key, "D", masked)

    # Clocks and scan enable of the new flops
    # SE takes scan_en and SI the flop's own D, so the flops keep their value path in both modes.
    clk = net.instances[net.register("u_ctrl.u_status.request")]["pins"]["CLK"]
    pclk = net.instances[net.register("u_ctrl.u_status.synced")]["pins"]["CLK"]

    # Note the job's first block and the starve flag on clk
    start = net.cell("INVx2", "eco_start", A=net.qn("u_ctrl.u_start_sync.stage2[0]"),
                     Y=net.wire("eco_start"))
    begun_n = net.wire("eco_begun_n")
    begun_d = net.cell("AOI22x1", "eco_begun_d", A1=begun_n, A2=net.qn("u_pack.rate_valid"),
                       B1=start, B2=start, Y=net.wire("eco_begun_d"))
    net.cell("SDFHx1", flop("u_ctrl.u_status.output_begun"), CLK=clk, D=begun_d, SE="scan_en",
             SI=begun_d, QN=begun_n)
    starved_n = net.wire("eco_starved_n")
    set_term = net.cell("OAI22x1", "eco_starved_set", A1=net.qn("u_dispatch.starving"), A2=begun_n,
                        B1=starved_n, B2=starved_n, Y=net.wire("eco_starved_set"))
    live = net.cell("NOR2x1", "eco_starved_live", A=net.qn("u_rst_sync.stage2"),
                    B=net.qn("u_ctrl.u_status.u_acknowledge_sync.stage2[1]"),
                    Y=net.wire("eco_starved_live"))
    keep_n = net.cell("NAND2x1", "eco_starved_keep", A=set_term, B=live, Y=net.wire("eco_starved_keep"))
    starved_d = net.cell("NOR2x1", "eco_starved_d", A=keep_n, B=start, Y=net.wire("eco_starved_d"))
    net.cell("SDFHx1", flop("u_ctrl.u_status.starved"), CLK=clk, D=starved_d, SE="scan_en",
             SI=starved_d, QN=starved_n)

    # Synchronize into pclk, keeping the RTL's polarity in each stage
    stage1_d = net.cell("INVx2", "eco_stage1_d", A=starved_n, Y=net.wire("eco_stage1_d"))
    stage1_n = net.wire("eco_stage1_n")
    net.cell("SDFHx1", flop("u_ctrl.u_status.u_starved_sync.stage1"), CLK=pclk, D=stage1_d,
             SE="scan_en", SI=stage1_d, QN=stage1_n)
    stage2_d = net.cell("INVx2", "eco_stage2_d", A=stage1_n, Y=net.wire("eco_stage2_d"))
    stage2_n = net.wire("eco_stage2_n")
    net.cell("SDFHx1", flop("u_ctrl.u_status.u_starved_sync.stage2"), CLK=pclk, D=stage2_d,
             SE="scan_en", SI=stage2_d, QN=stage2_n)

    # Merge into read data bit 8 for a STATUS read
    index = [net.qn("u_ctrl.write_index[%d]" % bit) for bit in range(5)]
    idle_n = net.cell("NAND2x1", "eco_read_idle", A=net.qn("u_ctrl.start_request"),
                      B=net.qn("u_ctrl.u_start_ack_sync.stage2"), Y=net.wire("eco_read_idle"))
    index_high = net.cell("NAND2x1", "eco_read_index_high", A=index[1], B=index[2],
                          Y=net.wire("eco_read_index_high"))
    index_top = net.cell("NAND2x1", "eco_read_index_top", A=index[3], B=index[4],
                         Y=net.wire("eco_read_index_top"))
    flag = net.cell("NOR2x1", "eco_read_flag", A=stage2_n, B=net.qn("u_ctrl.u_status.synced"),
                    Y=net.wire("eco_read_flag"))
    first = net.cell("NOR2x1", "eco_read_first", A=idle_n, B=index_high, Y=net.wire("eco_read_first"))
    second = net.cell("NOR2x1", "eco_read_second", A=index_top, B=index[0], Y=net.wire("eco_read_second"))
    select_n = net.cell("NAND2x1", "eco_read_select", A=first, B=second, Y=net.wire("eco_read_select"))
    value_n = net.cell("NAND2x1", "eco_read_value", A=flag, B=net.qn("u_ctrl.apb_pslverr"),
                       Y=net.wire("eco_read_value"))
    # Move the port's driver and its other loads to a net of their own
    # The register's hold path reads the port net back, so only the port itself may see the merged bit.
    port = "apb_prdata[8]"
    old = net.wire("eco_prdata_8_old")
    key, pin = net.driver(port)
    net.connect(key, pin, old)
    for key, pin in net.loads(port):
        net.connect(key, pin, old)
    prdata_n = net.qn("u_ctrl.apb_prdata[8]")
    merged = net.cell("OAI22x1", "eco_read_merge", A1=select_n, A2=value_n, B1=prdata_n, B2=prdata_n,
                      Y=net.wire("eco_read_merge"))
    net.cell("BUFx2", "eco_read_drive", A=merged, Y=port)


def main():
    parser = argparse.ArgumentParser(description="Apply revision B's changes to a revision A netlist.")
    parser.add_argument("level", choices=("wse_part", "wse_top"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    net = Netlist(open(arguments.netlist).read())
    (partition if arguments.level == "wse_part" else top)(net)
    with open(arguments.output, "w") as handle:
        handle.write(net.write())
    gates = sum(count for kind, count in net.counts.items() if kind != "SDFHx1")
    print("revb_netlist: %s: %d gates and %d flops added: %s" % (
        arguments.level, gates, net.counts.get("SDFHx1", 0),
        ", ".join("%s %d" % item for item in sorted(net.counts.items()))))


if __name__ == "__main__":
    main()
