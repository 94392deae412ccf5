Exuma-WSE integration
=====================

You place Exuma-WSE as one hard macro, ``wse_top``, which holds its own
logic, three SRAMs and four placed copies of the hardened partition
``wse_part`` (``u_part0`` to ``u_part3``). The ports, registers and
protocols are in *Exuma-WSE interface*, and the data format in *Exuma-WSE
specification*.

Figures here come from runs on the final layouts: revision A's of commit
``15c56cd`` and revision B's from the spare-cell change of commit
``13123bf`` on them. Those of the views, the read-back and the timing
comparison are from the hand-off runs (revision A's in
``runs/2026-12-24-handoff.rst``, revision B's in
``runs/2026-12-24-revb-slew-release.rst``), and the IR and power figures
are from the sign-off runs of the partitions and the tops
(``runs/2026-12-24-revb-slew-release.rst``). Where the two revisions
differ, the figure is revision A's. A figure on a path that
starts or ends at an SRAM rests on the SRAM's typical timing view scaled by
the derates of *Exuma-WSE specification*, "Memory corners", and is an
estimate; such figures are marked so.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/<revision>/<level>/``, each level's from its final layout.
You need the ``wse_top`` views to build the chip. The ``wse_part`` views are
for a hierarchical timing of the top, or for checking a partition on its
own.

============================== ===============================================
file                           content
============================== ===============================================
``<level>.gds``                layout, the partitions' layout merged into the
                               top's; the SRAMs are empty cells of the kit
``<level>.lef``                abstract: outline, pins, supply straps and
                               obstructions
``<level>_<corner>.lib``       timing view at ``ss`` (0.63 V, 100 C), ``tt``
                               or ``ff``, each written in a session of its own
``<level>.v``                  netlist of the final layout
``<level>_<corner>.spef``      parasitics of the final layout
``<level>_<mode>.sdc``         constraints of the ``func`` or ``shift`` mode,
                               with every budget resolved against the layout
``<level>_pins.txt``           pins by edge and layer, read from the abstract
``SHA256SUMS``                 checksums of the files above
============================== ===============================================

The kit's extraction rules hold a single RC corner, so the three SPEF files
contain the same extraction. The constraints are written out by the timer
after the layout's budgets have been applied, so they need none of the
project's scripts. Each port budget is given against a named register clock
pin (``-reference_pin``) at the registers' mean clock arrival, and the
clocks are propagated.

``make handoff-check`` reads every level, corner and mode back in a session
of its own. Each session loads the LEF and Liberty files, links the netlist,
reads the SPEF and the SDC, and fails on any name in the SDC or SPEF that
matches nothing, on any port where the netlist, the abstract and the timing
view disagree, and on any driven net without parasitics. Each GDS is read
in a session of its own and held to the abstract's outline, and each level's
timing views must be faster from SS to TT to FF. All 14 sessions passed in
each revision on the final layouts.

Outline and pins
----------------

===================== ===================== ==================================
macro                 size (um)             pins
===================== ===================== ==================================
``wse_top``           421.2 x 490.32        777 signal pins, north and south
``wse_part``          170.748 x 238.41      987 signal pins, all east
===================== ===================== ==================================

Positions are measured along the edge from the macro's south-west corner
(from the west on a north or south edge, from the south on an east edge).

``wse_top``:

=================================== ===== ====== ======== ====================
pins                                bits  edge   layers   position (um)
=================================== ===== ====== ======== ====================
``axi_*``                           666   south  M5, M7   171.8 to 243.5
``clk``                             1     south  M5       210.6
``rst_n``                           1     south  M5       231.7
scan and ``test_mode``               18    south  M5, M7   172.2 to 249.4
``apb_*``                           88    north  M5, M7   171.8 to 249.3
``pclk``                            1     north  M5       210.6
``presetn``                         1     north  M5       240.3
``irq``                             1     north  M5       240.1
=================================== ===== ====== ======== ====================

``wse_part``, for a hierarchical timing (all pins on the east edge, in a
band at the north end):

=================================== ===== ====== ======== ====================
pins                                bits  edge   layers   position (um)
=================================== ===== ====== ======== ====================
``cur_*``                           274   east   M4, M6   184.8 to 236.6
``aux_*``                           273   east   M4, M6   173.7 to 236.1
``out_*``                           277   east   M4, M6   190.8 to 237.0
``cfg_*``                           147   east   M4, M6   176.4 to 186.9
``sts_*``                           4     east   M4, M6   205.8 to 206.3
``clk``, ``rst_n``                  2     east   M4, M6   205.4 to 205.7
scan and test                       10    east   M4, M6   205.7 to 237.2
=================================== ===== ====== ======== ====================

Keep-outs
---------

The abstract of ``wse_top`` obstructs M1 to M7 over its whole outline, so
your routes and straps cross it on M8 and M9 only. Its pins lie on the north
and south edges on M5 and M7, and must be reached from outside the outline.
Inside, each partition's abstract obstructs M1 to M6, and the top's M7
straps and routes run over the partitions.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
top's M7 straps, which you join from M8:

======== ===================== ============== ========== ===================
macro    pin                   layer          width      straps
======== ===================== ============== ========== ===================
wse_top  VDD, VSS              M7, vertical   0.544 um   71 each, 5.4 um
                                                         pitch over the
                                                         partitions and
                                                         10.8 um over the
                                                         column (175.3 to
                                                         250.9 um on VDD),
                                                         VDD from 2.512 um,
                                                         VSS from 1.808 um
wse_part VDD, VSS              M6, horizontal 0.288 um   44 each, 5.4 um
                                                         pitch, VDD from
                                                         1.833 um, VSS from
                                                         1.449 um
======== ===================== ============== ========== ===================

Inside the macro, the top's M7 straps join each partition's M6 straps with
M6 to M7 vias wherever they cross. The partition's grid runs on from its
M6 straps through M5 to its M1 and M2 rails.

The specification allows a static drop of 2% on each rail. It is split into
0.8% inside the partition and 1.2% in the top's grid. The partition's
sign-off run of its final layout measured 0.74% on VDD and 0.74% on VSS.
The top's run on its final layout measured 0.83% on VDD and 0.80% on VSS,
which leaves 0.43% and 0.46% for your grid on the sum of the two.

The partition's run fed ideal supplies over its M6 pins, and the top's run
fed them over every one of its 71 M7 straps on each net, with each partition
drawing the 93.1 mW of its own run. So the figures count from the top's M7
straps down, and your grid must hold the drop from your supply to those
straps within the last column, with the engine drawing the power that the
top's sign-off ``power`` gives. The power and IR figures rest on the SRAMs'
typical models and are estimates.

Clocks
------

``clk`` (1 GHz) and ``pclk`` (100 MHz) are asynchronous to each other and
enter at the south and north edge. Each is propagated through a tree inside
the macro. The timing views carry the trees as clock-tree paths from the
pin, and every arc of a view is referred to the clock pin, so you time the
macro with the clock at its pin and add nothing for its insertion delay.

The clock-tree paths of the timing views, read from their
``min_clock_tree_path`` and ``max_clock_tree_path`` tables for a rising
clock with a 40 ps transition at the pin (a falling clock arrives 5 to
24 ps later), in ps:

========== ======= ================ ================ ================
view       clock   SS min to max    TT min to max    FF min to max
========== ======= ================ ================ ================
wse_top    clk     396.7 to 520.8   302.2 to 392.6   248.1 to 324.8
wse_top    pclk    183.9 to 197.7   144.9 to 154.9   122.0 to 130.2
wse_part   clk     214.0 to 307.8   162.7 to 237.5   133.1 to 197.5
========== ======= ================ ================ ================

Revision B's views give the same figures to 0.1 ps.

The port budgets below count from the mean clock arrival at the top's
registers, so balance your clock into the pins against these arrivals. The
partition's port budgets count from its own registers' mean arrival, and
its timing view assumes that the top's registers arrive with them. The top
therefore delays its tree with a chain of buffers at the root until its
registers meet the partitions'. The flat timing of the final layouts and
the top's read-back through the views give:

============================================= ================ ================
arrival after the clock pin (ps)              SS               FF
============================================= ================ ================
``clk``, mean at the top's registers          507.7            299.5
``clk``, mean at each partition's registers   497.9 to 507.1   304.8 to 313.5
gap between the levels' means (budget 40)     9.8              14.0
``clk`` at the partitions' clock pins         181.6 to 217.4   114.3 to 138.9
``pclk``, mean at its registers               220.5            139.8
============================================= ================ ================

Port budgets
------------

Each budget is an input or output delay against the mean clock arrival
above. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF.

==================================== ====== ========== ===========================
ports                                mode   clock      input and output delay
==================================== ====== ========== ===========================
AXI4                                 func   ``clk``    400 ps max, 0 min
``scan_in[6:0]``, ``scan_out[6:0]``  func   ``clk``    100 ps max, 0 min
APB4, ``irq``                        func   ``pclk``   4,500 ps max, 0 min
``scan_in[7]``, ``scan_out[7]``      func   ``pclk``   100 ps max, 0 min
every port but the clocks and resets shift   both       4,000 ps max, 0 min
==================================== ====== ========== ===========================

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high. ``rst_n`` and ``presetn`` are asynchronous: each is bounded to one
period of its clock (1,000 ps and 10,000 ps) from the clock's source, with
no hold check.

Inside the macro, each partition port has 600 ps of the 1,000 ps cycle for
the top's register and wire, 30 ps of uncertainty and 370 ps for the
partition, as *Exuma-WSE specification*, "Partition port budgets", derives.

Resets and power-up
-------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each may be asserted at any time, for any length, and is released through
a synchronizer, so the logic behind it leaves reset two cycles of its clock
after the pin rises, or later after a pulse shorter than two ``clk``
cycles. AXI valid and ready outputs, ``apb_pready`` and ``irq`` fall as
soon as their reset pin falls. *Exuma-WSE interface*, "Resets", gives the
edges at which each port opens again.

At power-up, ``rst_n`` must stay low until ``presetn`` has been low for at
least three rising ``pclk`` edges (30 ns at 100 MHz), as *Exuma-WSE
interface*, "Resets", requires. Until the ``pclk`` registers have taken
their reset, the ``clk`` side could take their power-up state for a start.

Tied partition pins
-------------------

The partition derives its place in a tile group from ``cfg_part_index``,
which the top ties to the instance number with tie cells: 0 for
``u_part0`` to 3 for ``u_part3``. These pins are not ports of ``wse_top``.
If you time the top through the partition views, the pins are constants and
the views' paths from them are never exercised.

What the timing views leave out
-------------------------------

- Path exceptions with ``-through`` or ``-to``. The top's view sessions warn
  that these are left out, so ``wse_top_*.lib`` may be tighter than the
  layout. At the top these are the bounds and hold exceptions between
  ``clk`` and ``pclk``. Time the crossings with the netlist, SPEF and SDC.
- Gates that switch together. The top's view sessions warn that the tied
  ``cfg_part_index`` pins may make gates inside a partition switch as one,
  which a view cannot show. Take noise and power from the netlist.
- Power. The views carry no leakage or internal power tables.

The views were compared with a flat timing of the same final layouts, with
the partitions' netlists and parasitics in place. On the paths into and out
of the partitions, the views are within 5.3 ps of the flat timing, and at
most 5.3 ps more optimistic (setup at FF into the partitions). None of
these paths starts or ends at an SRAM. The figures are worst slack in ps,
revision A's (revision B's are within 5.2 ps of the flat timing, with the
same sign in each row):

=========== ====== ===================== ========== ========== ==========
check       corner paths                 flat       views      difference
=========== ====== ===================== ========== ========== ==========
setup       SS     top to partition      94.7       91.6       -3.1
setup       SS     partition to top      170.8      169.2      -1.6
hold        SS     top to partition      152.3      151.7      -0.6
hold        SS     partition to top      22.7       22.1       -0.6
setup       FF     top to partition      542.2      547.5      +5.3
setup       FF     partition to top      534.3      534.2      -0.1
hold        FF     top to partition      44.1       43.8       -0.3
hold        FF     partition to top      17.1       16.8       -0.3
=========== ====== ===================== ========== ========== ==========

The views do not contain the paths inside the partitions. The engine's
worst setup path at SS inside a partition has 39.4 ps of slack in the flat
timing (``u_part2``, between registers), while the top's own worst path,
into the return buffer's SRAM ``u_rtn_ram1``, has 53.9 ps in both (an
estimate). Take the partitions'
internal slack from the flat timing or the partition's own sign-off.

Choosing a revision
-------------------

Revision B is revision A with two metal-only changes made from the spare
cells of revision A's routed layout, so both revisions have the same
outline, pins, supply straps and port budgets. In revision B, the encoder
flushes every block whose exponent is below 128 to a block of width 0, which
reads as all zeros and costs the rate controller no credit. STATUS bit 8
(STARVED), which reads 0 in revision A, is set once tile dispatch has
starved a partition in the middle of its tile, and stays set until the next
accepted start or either reset.
The floor changes the partition and the top's packer, and the flag changes
the top. Choose revision A where the output must match revision A's
reference model bit for bit. Choose revision B where you want the smaller
records of near-zero fields and the STARVED flag, and set the field's scale
``S`` with the floor in mind, as *Exuma-WSE specification*, "Revision B",
describes. ``make handoff REVISION=b`` writes revision B's views from the
final database, SPEF and GDS in ``build/wse_part_revb`` and
``build/wse_top_revb`` (``PART_FINAL`` and ``TOP_FINAL`` name other
folders), and ``make handoff-check REVISION=b`` reads them back. Both
revisions' views have been written from their final layouts and read back
(revision A's in the record of the hand-off, revision B's in the record of
revision B's slew and the release runs).
