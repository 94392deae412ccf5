Top clock taps and scan order
=============================

The first routed pass of the top missed setup by 194 ps and needed 18,216
hold buffers. The setup misses were the asynchronous reset's paths to the
AXI outputs, whose input delay counted from the registers' mean clock
arrival (545 ps) while their bound ignored clock latency, so they lost the
whole tree. The hold buffers came from a tree 520 ps deep, in which two
neighbouring flops of a scan chain were usually on different branches and
so met the 5% derates of both in their hold check. 12,250 of the buffers
were ahead of scan inputs.

::

    Startpoint: rst_n (input port clocked by clk)  Endpoint: axi_arvalid   -194.3 slack (VIOLATED)
    chain 4  elements  5143  leaf changes  4503 before    377 after

Three changes followed. The resets' input delay now counts from the
clock's source. After the tree, each scan chain keeps its elements and its
last element and is linked again leaf net by leaf net. The partitions come
off the tree, each is fed from a buffer beside its clock pin, and a chain
of buffers at the root of the top's own tree, common to its registers,
delays them to meet the partitions' registers.

======================== ================ ================
figure                   first pass       this run
======================== ================ ================
leaf changes per chain   3,200 to 4,500   350 to 410
hold buffers (final)     18,216           7,812
setup WNS, final (ps)    -194.3           +9.5
hold WNS, final (ps)     -1.2             +8.4
global-route overflow    1 (adjust 0.1)   0 (adjust 0.1)
routing violations       0                0
clock latency (ps)       181 to 517       187 to 571
======================== ================ ================

The top's tree without the partitions came out 400 to 429 ps deep, so
the partitions' pins, at about 215 ps from the port, with their 330 ps of
insertion, set the aim, and three root delay stages moved the top's
registers to 554 ps. Two partitions received a delay stage on their tap
that overshot by 25 ps, since one stage of the delay buffer is about 40 ps
and the step was set at 20. The step is now 40.

This run took the RTL in the working tree at that moment, which held part
of the later reset and AXI changes, and the partition's views from its
final layout. A trial sign-off of this layout (timing, electrical,
routing, placement, grid and macro checks only) then found 123 pins over
the slew limit, ``rst_n`` without a port buffer, a removal miss from
``rst_n`` in shift mode, and the scan ports' functional-mode delays with
no port entry. Each is fixed in the constraints or the routing stage.
Setup and hold at every corner in both modes met, apart from that removal
miss. Not run on this layout: the function, logic, power, IR-drop and
deck checks.
