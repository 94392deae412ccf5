Hold buffers at the top
=======================

Hold repair added 7,046 buffers to the top of the last sign-off pass, a
tenth of its 69,000 logic cells and 573 um2 of area. This run breaks them
down by endpoint and by clock branch, and takes out those that the layout
does not need.

Where the buffers stand
-----------------------

Each hold buffer (``hold*``) was followed forward to the pin that its chain
ends on, and back through buffers and logic to the register, port, SRAM or
partition pin that starts the path. The clock branch is the first clock
gate above the capturing register. The worst hold slack is that of the
endpoint on the final layout, over both corners, with the flow's
constraints and extraction.

Before (the layout of the last sign-off pass):

============================ ========== ========= ==================
start to endpoint            endpoints  buffers   median hold slack
============================ ========== ========= ==================
partition pin to register    631        3,396     96.3 ps
input port to register       263        1,906     52.9 ps
register to scan input       1,005      1,402     28.2 ps
register to register data    158        149       38.4 ps
register to SRAM pin         91         96        42.9 ps
register to output port      21         35        n/a
into logic                   41         62        41 to 105 ps
============================ ========== ========= ==================

================================== ========= ====================================
clock branch                       buffers   mostly
================================== ========= ====================================
``u_wr_gate``                      3,688     ``u_part*/out_mant`` to ``u_pack`` queues
``u_rd_gate``                      2,159     ``axi_rdata`` to ``u_rd_mgr.beat_data``
packer queue entry gates           531       scan inputs
other clock gates                  369       scan inputs
ungated                            202       scan inputs
none (ports, logic)                97
================================== ========= ====================================

All 1,402 buffers ahead of scan inputs sit on hops between two different
clock leaves. The launching and capturing clocks there differ by a median
of only 2 ps at FF, but each side carries the 5% derate over the tree below
their common point. No buffer sits on a hop within one leaf.

Causes
------

Most buffers were more than the paths need. 629 of the 631 partition
endpoints and 260 of the 263 port endpoints ended more than 30 ps above
hold, against a margin of 10 ps. The clock tree stage found 827 endpoints
under the margin, the worst at -92.0 ps on ``u_rd_mgr.beat_data[22]``, and
the routing stage 279 (worst -22.3 ps), yet the routing stage added 4,396
buffers::

    [INFO RSZ-0046] Found 279 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -22.292 | -199.188 | spare_19_2_flop_clk/SI
    final |     815 |    4396 |            0 |    +0.2% |  10.867 |   0.000 | u_wr_mgr.u_aw_slice.out_data\[0\]$_DFFE_PP_/SI

The router's hold repair, unless told otherwise, also pads endpoints that
already meet the margin. The top now sets ``HOLD_PADDING = 0``, which keeps
the repair, at the clock tree and at routing, to the endpoints that miss
the margin (the option that this maps to stands in ``tools/tools.mk``). The
partition keeps the padding.

The input ports need real buffers. Their input delay counts from the
register nearest the mean clock arrival. Its clock shares the first 127 ps
(at FF) of the tree with the ``u_rd_gate`` branch, but the timer removes no
pessimism between a reference register and a capturing one, so the 5%
derates of both whole clock paths apply. On ``axi_rdata[5]`` at FF the reference register is
clocked at 284.8 ps early and ``beat_data[5]`` at 311.6 ps late, so the path
needs about 42 ps, and at SS about 58 ps.

The partition pins' paths still end a median 57 ps above hold after this
change, every one of them more than 30 ps. These paths run from a partition
clocked straight from the root to ``u_pack`` registers behind
``u_wr_gate``, so they share no clock path either. Why the repair saw them
short was not found in this run.

Results
-------

The top was rebuilt from synthesis with ``HOLD_PADDING = 0`` on top of the
slew change (run 3), and ``signoff run signoff/wse_top.toml --only
slack,electrical -j 4 --out build/so_h3_3`` was run on it.

================================ ================ ================
figure                           before           run 3
================================ ================ ================
hold buffers                     7,046            3,377
hold buffer area                 573.3 um2        275.9 um2
cells (flow)                     94,481           91,362
cell area (flow)                 17,000.0 um2     16,704.7 um2
setup WNS, flow SS               +87.8 ps         +35.7 ps
hold WNS, flow                   +7.8 ps          +4.9 ps
setup WNS, sign-off SS           +95.3 ps         +68.6 ps
hold WNS, sign-off               +8.5 ps          +4.9 ps
slew misses, sign-off            0                0
detailed-route DRC               0                0
================================ ================ ================

================================ ========== ==========
endpoint class                   before     run 3
================================ ========== ==========
input port to register           1,906      1,556
partition pin to register        3,396      1,067
register to scan input           1,402      705
register to register data        149        5
register to SRAM pin             96         6
output ports and logic           97         38
================================ ========== ==========

Setup slack at SS fell by 27 ps in sign-off. The worst path is now the
write data into ``u_rtn_ram1`` (``wd_in[133]``, +68.6 ps), where it was
+147.5 ps before; why it lost time was not traced.

By clock branch in run 3: ``u_rd_gate`` 1,653, ``u_wr_gate`` 1,175, packer
queue entry gates 245, other clock gates 134, ungated 132, none 38.

``signoff run signoff/wse_top.toml --only power -j 4 --out
build/so_h3_3p`` passed on run 3, over the same load window of the
workload (6,887 to 11,584 ns). Run alone, the check takes the partitions'
power from their Liberty views only (26.2 mW), where the whole run had
365.3 mW for them, so only the top's own cells compare:

=============================== ============ ============
top's own cells, under load     before       run 3
=============================== ============ ============
total (less the macros)         34.09 mW     33.98 mW
clock                           7.12 mW      7.12 mW
sequential                      14.82 mW     14.83 mW
combinational                   12.14 mW     12.04 mW
leakage, whole design           0.417 mW     0.416 mW
=============================== ============ ============

Idle power was not measured for run 3. The project's own power check gave
2.1 mW idle for the top's own cells on the last pass; it was not run again,
because its simulations take most of an hour.

The project's flat timing check (``make check-flat``) was killed by the
kernel in both sessions when the machine ran out of memory, so it failed
without a verdict. Its FF session was then run alone, by the check's own
script with only that session, on four threads (11.6 minutes, 9.0 GB)::

    hold ff: WNS 4.8 ps, TNS 0.0 ps, 0 of 209294 endpoints failing
    hold ff partition to top       26.4 ps  u_part3/out_need[3]$_DFFE_PP_/QN -> u_pack.g_queue[3].u_queue.in_token[259]$_DFF_P_/D
    hold ff inside the top          4.8 ps  u_pack.g_queue[2].u_queue.g_entry[2].word_inverted[112]$_DFF_P_/QN -> u_pack.g_queue[2].u_queue.g_entry[3].word_inverted[112]$_DFF_P_/SI
    PASS flat: hold ff WNS 4.8 ps, 0 driven nets without parasitics

The SS session (setup and hold) was run alone the same way and was killed
again for want of memory after 6.2 minutes, so flat setup and SS hold were
not checked on this layout.

A trial that also aimed the memory taps at FF (run 2, with this change)
ended with setup at -10.1 ps at SS on ``u_dispatch.g_unpack[2]`` and hold at
-19.5 ps at FF on ``axi_awaddr`` outputs in the flow's own timing, and was
not signed off. With the taps aimed at SS as before, the clock tree stage
came out as in the last pass (setup +61.6 ps), so that trial's setup miss
came from the moved taps.

Left open: the partition pins' buffers from the clock tree stage, the port
paths, which could be clocked from an earlier tap, and scan hops between
leaves that share no nearby common point.
