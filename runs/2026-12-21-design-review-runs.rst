Runs that cover review rows R9, R10, R12 and R14
================================================

The current layouts of both levels were checked against the rows of the
design review's findings that name a run: the track budget of the top's
column (R9), the floorplan check (R10), the hold cells per level (R12) and
the spare coverage (R14). Every figure is from the layouts that the latest
top run left in the build folder, the top routed with no layer held back.

Track budget of the column (R9)
-------------------------------

``make LEVEL=wse_top track-budget`` reads the top's final database and lays
horizontal cuts across the column at the edges of the three SRAMs, at the
partitions' edges, at the far end of each pair's port band and in the middle
of the channel. At each cut it counts the nets whose routed wires cross the
line inside the column, and the tracks of M3, M5 and M7 in the column that
no power strap or obstruction takes. Counted the same way from the final
DEF, three of the cuts gave the same nets and wires on every layer.

::

    track budget of wse_top across the column from x 171.936 to 249.264 um (77.328 um wide)
    u_rtn_ram0 north edge                    102.384   1265         3750   33.7
    u_part0 u_part1 north edge               239.562   2920         4675   62.5
    u_rtn_ram1 south edge                    349.920   1643         3722   44.1

========================== ======== ===== =========== ===== =============
cut                        y (um)   nets  free tracks use   busiest layer
========================== ======== ===== =========== ===== =============
south pair, south edge     1.152    648   4,731       13.7% M7 21.1%
``u_rtn_ram0`` south edge  18.384   856   3,750       22.8% M5 28.1%
``u_rtn_ram0`` north edge  102.384  1,265 3,750       33.7% M3 39.8%
south band, south end      174.816  1,931 4,675       41.3% M5 51.9%
south pair, north edge     239.562  2,920 4,675       62.5% M5 74.8%
middle of the channel      244.956  2,794 4,679       59.7% M5 73.8%
north pair, south edge     250.350  2,749 4,675       58.8% M5 72.2%
north band, north end      315.096  2,235 4,619       48.4% M5 57.4%
``u_rtn_ram1`` south edge  349.920  1,643 3,722       44.1% M5 49.4%
``u_rtn_ram1`` north edge  433.920  956   3,750       25.5% M3 39.8%
``u_wcb_ram`` south edge   436.080  969   3,750       25.8% M3 41.0%
``u_wcb_ram`` north edge   482.880  446   3,750       11.9% M3 23.6%
north pair, north edge     488.760  186   4,675       4.0%  M3 7.3%
========================== ======== ===== =========== ===== =============

The use of a cut is its nets over its free tracks, and that of a layer its
wires across the cut over the layer's free tracks. The column is 77.3 um
wide and offers 2,148 M3, 1,611 M5 and 1,208 M7 tracks. At most cuts the
straps take 133 M5 and 155 M7 tracks, and an SRAM takes 926 M3 tracks at
the cuts through it. The busiest cut is the south pair's north edge, where
the four port bands meet, with 2,920 nets on 4,675 tracks. In the review's
floorplan the cut beside the south SRAMs left 2,030 tracks for about 1,656
nets (82%). No cut now passes 63%, and the cuts through the SRAMs carry at
most 1,643 nets.

The global route of the final layout (``5_route.log``) ended with no
overflow on both passes. With 10% of every layer held back, the routing
stage was run again from the same clock-tree database and stopped after the
second pass::

    routing: 1 tracks of overflow on the first global route
    routing: 3 tracks of overflow after global routing

============================ ======================= =======================
figure                       none held back          10% held back
============================ ======================= =======================
overflow, first pass         0                       1 (M4)
overflow after repair        0                       3 (1 on M4, 2 on M3)
tightest area, first pass    (174.4, 236.0) um, 117% (246.2, 234.8) um, 119%
tightest area after repair   (202.9, 377.3) um, 118% (246.2, 236.0) um, 120%
die above 100%               3.1% and 3.2%           3.0% and 3.1%
detailed routing             0 violations            not reached
============================ ======================= =======================

The tightest area with 10% held back lies at the east partitions' edge,
beside the bands. The overflowing cell edges themselves lie on the line of
the SRAMs' east edges (x 205.8 to 208.0 um): the first pass's one and two
of the final three at y 181 to 186 um in the south band, and the third at
``u_rtn_ram1``'s south-east corner. Each is one track over capacity on a
single edge, while every cut across the column has a quarter of its tracks
or more to spare, so the overflow is local and is not a shortage of tracks
across the column. The top keeps its layer adjustment of 0.

Floorplan check (R10)
---------------------

``make LEVEL=wse_top check-floorplan -o build/wse_top/3_place.odb``, the
same for ``wse_part``, and ``make check-floorplan-fails`` were run. Every
item passed at both stages of both levels, and the check failed the wrong
outline, as it must. The top's utilization is taken over the core less the
four partition outlines.

::

    PASS utilization: 52.0% at the floorplan, target 52% within 1.5 points
    PASS outline: die 421.20 x 490.32 um, height over width 1.16, target 1.2
    PASS channel: 10.79 um between partitions in one column
    PASS utilization: 54.0% at the floorplan, target 54% within 1.5 points
    FAIL utilization: 69.9% at the floorplan, target 54% within 1.5 points
    the check failed the wrong outline, as it must

The die is now 421.2 x 490.3 um and the column 77.3 um, against the plan's
417.6 x 490.3 um and 73.9 um, because the top's cells have grown from about
13,600 to 14,498 um2 since the plan was written. After placement both
levels stand at 56.0%.

Hold cells per level (R12)
--------------------------

The hold buffers come from the final summaries of both levels, and the
SRAMs' leads over their input registers from the clock-tree stage's tap
reports (register arrival less memory arrival, slow corner). The buffers
ahead of SRAM inputs were counted in the final databases by following every
SRAM input back through the hold buffers that drive it.

::

    hold_buffers 3484
    hold_buffers 11281
    u_dispatch.u_rtn_buf.u_bank0.g_macro.u_rtn_ram0 registers  266  register arrival  568.7  aim  523.7  memory  521.5  tap clkbuf_leaf_8__028239_
    u_wcb.u_sram.u_wcb_ram registers  264  register arrival  576.4  aim  531.4  memory  544.0  tap clkbuf_5_4_0__028204_

========== ============ ====================== ==========================
level      hold buffers ahead of SRAM inputs   SRAM lead (ps)
========== ============ ====================== ==========================
wse_part   3,484        68 on 828 inputs       43.9 to 50.8 (six banks)
wse_top    11,281       328 on 796 inputs      47.2, 51.1 and 32.4
========== ============ ====================== ==========================

The review expected 2,400 to 4,000 hold cells per level at the SRAM inputs
with the SRAMs on the register tree. With the taps, the partition has 68
and the top 328, of which 327 stand on 164 write-data pins of
``u_rtn_ram0``, one at ``u_wcb_ram`` and none at ``u_rtn_ram1``. The rest of
the top's 11,281 hold buffers are on other paths. ``u_wcb_ram`` leads its
registers by only 32.4 ps against an aim of 45 ps, and ``u_rtn_ram1`` by
51.1 ps, so both lie outside the 40 to 50 ps that the review's fix states.

Spare coverage (R14)
--------------------

``make check-spares LEVEL=wse_part SPARE_STAGE=6_final`` and the same for
``wse_top`` passed. The distance rules for a full set and for a spare flop
on the local clock are items of the floorplan check above, which passed
them at placement on both levels.

::

    PASS spares: all 260 spare flops are scan flops clocked from clk ahead of every clock gate
    PASS spares: all 340 spare flops are scan flops clocked from clk and pclk ahead of every clock gate
    PASS spares: 0 cells farther than 25 um from a full set at 67 sites
    PASS spares: 0 flops farther than 25 um from a spare flop on their clock

The top has 268 spare flops on ``clk`` and 72 on ``pclk``.

Not run
-------

The spare distances were not measured on the final layouts, because the
floorplan check reads only the floorplan and placement stages. The run with
10% held back stopped at its overflow, so it has no detailed route and no
track budget of its own. The track budget has no partition counterpart,
because the partition has no column, and the script fails on it.
