Top IR drop over the partitions
===============================

The fourth sign-off pass ended the top's run with a static drop of 1.29% on
VDD against the top's share of 1.2%. The layouts of that pass were built
again from commit ``586002c`` with the same figures (89,968 cells, 3,275
hold buffers), and ``signoff run --only ir`` on the rebuilt top, with the
partition's release run beside it for the partitions' power, gave the same
miss::

    fail drop/VDD: 1.2937 % (at most 1.2), 9.06 mV at u_part1 (334.638, 119.229)

Cause
-----

The analysis draws each partition's 92.98 mW from its M6 supply pins at the
partition's middle (x = 86.508 um for the west pair and 334.638 um for the
east pair). In its current file (``ir/VDD.current.csv``) the largest
currents, 2.24 mA each, run on the M6 pin segments that leave those points.
The top's M7 straps of each net stood 10.8 um apart, so the middle of a
pin could lie up to 5.4 um of M6 (0.288 um wide, 1.32 ohm/um) from the next
M7 strap of its net. A run of the same check before the partition's report
existed loaded the partitions with nothing, and the top's own cells and
SRAMs then gave 3.87 mV (0.55%). So the drop over the partitions is the
top's grid, not its column.

The partition's own run is fed over its whole M6 pins, so the M6 run between
the top's straps counts in the top's figure alone and the two figures add
without overlap. The specification's text, which said that the partition
was fed where the top's straps cross its pins, was corrected.

Fix
---

The top's power grid now has a second set of M7 straps, of the same width
and spacing, midway between the first over each column of partitions
(16 pairs a column). Over the partitions the straps of a net are 5.4 um
apart, and the middle of a pin lies at most 2.7 um from one. The column
between the partitions keeps the 10.8 um pitch, because its signals need
the M7 tracks (it is 91% full). Each net now has 71 M7 pins in place of 39.

The layout tool's own grid analysis, with the partitions alone loaded at
92.98 mW and the sign-off's layer resistances, gave on the floorplan with
the second set:

========= ======================= =======================
net       10.8 um pitch (before)  5.4 um over partitions
========= ======================= =======================
VDD       9.06 mV at ``u_part1``  5.76 mV at ``u_part1``
VSS       7.66 mV at ``u_part1``  5.66 mV at ``u_part1``
========= ======================= =======================

Its VDD figure before the change equals the sign-off's, so it serves to
compare grids. It is a scratch run and not part of the flow.

Hold at the partitions' outputs
-------------------------------

With the second set, placement and the clock tree came out slightly
different, and the routed top missed hold at FF by 5.2 ps in the flow's
final report, on paths from the partitions' ``out_mant`` pins to the port
queues of the packer. The routing stage pads hold on the global routes'
estimate, and the detailed routes of these nets were faster. The ECO stage
on the routed top now also repairs hold on the extracted routes, with a
margin of 5 ps, since the flow's timer read the top's worst hold end 3 ps
below sign-off's in the fourth pass:

========================= ============ ============
figure (flow's timer)     before ECO   after ECO
========================= ============ ============
worst hold slack, FF      -5.5 ps      +5.3 ps
worst setup slack, SS     -45.2 ps     +4.0 ps
hold buffers              3,209        3,278
========================= ============ ============

Results
-------

The top's whole run on this layout (record of the fifth sign-off pass)::

    drop/VDD pass 0.82929 % (at most 1.2), 5.8 mV at u_part0 (86.508, 119.229)
    drop/VSS pass 0.80886 % (at most 1.2), 5.66 mV at u_part1 (334.638, 118.845)

The figures before come from the fourth pass, and the drops before from the
``--only ir`` run above.

================= ============== ==============
sign-off figure   before         after
================= ============== ==============
IR drop, VDD      1.29%          0.83%
IR drop, VSS      1.09%          0.81%
setup slack, SS   +31.1 ps       +31.7 ps
hold slack, FF    +2.0 ps        +2.6 ps
power, workload   431.3 mW       431.4 mW
wire length       1,281,630 um   1,291,660 um
================= ============== ==============

The drop still peaks at a partition's middle, now 2.7 um or less of M6
from an M7 strap. The levels' drops add to 1.29% on VDD and 1.39% on VSS.
The extra straps cost 0.8% of wire length at the top, and global routing
ended with no overflow.
