Hand-off views of both revisions on the final layouts
=====================================================

The hand-off of both revisions was written and read back on the layouts
that the tops' release runs of 2026-12-24 judge (record of the reset
chain and the release runs of 2026-12-24): the partitions of commit
``5fc25dd``, revision B's partition GDS written again by ``make revb-all``
on 2026-12-24, and both tops laid out again from commit ``15c56cd``
(revision A) and changed from spares on that layout (revision B). The
targets, run in ``/work/main`` for ``REVISION=a`` and ``REVISION=b``, were::

    make handoff REVISION=r
    make handoff-check REVISION=r READ_SESSIONS=2
    make handoff-check-fails REVISION=r
    make handoff-flat REVISION=r THREADS=4
    make handoff-compare REVISION=r

They ran at the lowest priority beside the sign-off runs, except the flat
timing. The record of the hand-off of 2026-12-22 describes the layouts
before the mends, and none of its figures holds for these.

Files
-----

Each level's folder ``build/handoff/<revision>/<level>`` holds:

====================================== ============ ============
file                                   wse_part     wse_top
====================================== ============ ============
GDS                                    118.7 MB     277.7 MB
LEF                                    0.16 MB      0.13 MB
netlist                                17.9 MB      18.5 MB
Liberty, SS, TT and FF                 2.6 MB each  1.8 MB each
SPEF, one a corner                     115.8 MB     202.2 MB
SDC, ``func`` and ``shift``            0.43 MB      0.36 MB
pin summary and ``SHA256SUMS``
====================================== ============ ============

The sizes are revision A's; revision B's top differs by less than 0.1% but
for its SDC (0.34 MB), whose budgets name a register with a shorter name.
The GDS, LEF, netlist and Liberty files are copies of the flow's own
outputs; revision B's views were written by the flow's rule from the final
databases of ``build/wse_part_revb`` and ``build/wse_top_revb``, each corner
in a session of its own. The three SPEF files of a level are copies of the
one extraction, since the kit's rules hold a single RC corner. Each mode's
SDC was written by the timer from the final database, its SS libraries and
its SPEF.

Between the revisions, the LEF and the pin summary of each level have the
same checksum, and so have the partition's two SDC files. Every other file
differs. Each port budget counts from one register clock pin, chosen on
each revision's extracted wires as the one nearest the registers' mean
arrival:

========== ========= ===============================================================
level      revision  reference pin of the ``clk`` budgets
========== ========= ===============================================================
wse_part   A and B   ``u_brick.captured[644]$_DFFE_PP_/CLK``
wse_top    A         ``u_pack.g_queue[1].u_queue.g_entry[3].word_inverted[204]$_DFF_P_/CLK``
wse_top    B         ``u_pack.g_queue[3].u_queue.in_token[184]$_DFF_P_/CLK``
========== ========= ===============================================================

The ``pclk`` budgets of the top count from ``spare_65_0_flop_pclk/CLK`` in
both revisions, a spare flop that revision B's change does not use.

Read-back
---------

``make handoff-check READ_SESSIONS=2`` read every level, corner and mode
back in 12 OpenROAD sessions, and each level's GDS in KLayout, and passed
in both revisions::

    PASS handoff: 14 sessions read every view, no name matched nothing, the
    netlist, abstract and timing view agree on every port, every driven net
    has parasitics, the timing views are faster from SS to FF, and each GDS
    has the abstract's outline

Every session found 0 driven nets without parasitics, and 987 ports at the
partition and 777 at the top in the netlist, the abstract and the timing
view alike. The clock-tree paths of the timing views at the first
transition of their tables were the same in both revisions::

    wse_part clock-tree path at the first transition: ss 297.7 ps, tt 229.6 ps, ff 191.5 ps
    wse_top clock-tree path at the first transition: ss 510.4 ps, tt 384.3 ps, ff 318.9 ps

The sessions' slack is the timer's, with the views and hand-off
constraints, and is not part of the verdict. Every figure of the ``func``
rows rests on paths that may start or end at a memory, whose timing views
are typical only, and is an estimate:

========= ========= ======= ============ =========== ============ ===========
level     revision  corner  func setup   func hold   shift setup  shift hold
========= ========= ======= ============ =========== ============ ===========
wse_part  A and B   SS      26.3 ps      22.4 ps     9,123.4 ps   45.1 ps
wse_part  A and B   TT      129.9 ps     17.2 ps     9,387.3 ps   27.5 ps
wse_part  A and B   FF      182.3 ps     8.5 ps      9,530.4 ps   17.7 ps
wse_top   A         SS      53.9 ps      17.2 ps     472.4 ps     41.9 ps
wse_top   A         TT      218.9 ps     13.4 ps     655.3 ps     25.9 ps
wse_top   A         FF      284.9 ps     6.1 ps      754.5 ps     13.9 ps
wse_top   B         SS      52.7 ps      17.2 ps     472.4 ps     41.9 ps
wse_top   B         TT      217.3 ps     13.3 ps     655.3 ps     25.9 ps
wse_top   B         FF      283.6 ps     6.1 ps      754.5 ps     13.9 ps
========= ========= ======= ============ =========== ============ ===========

The failing read-back
---------------------

``make handoff-check-fails`` copies the partition's hand-off at SS, renames
the port ``out_credit`` in the copy of the netlist, puts the SS timing view
in the place of the FF one, and reads it back. It failed, as it must, in
both revisions; revision A's lines::

    1 names in the SPEF match nothing, such as: [WARNING STA-1650] .../wse_part_ss.spef line 2672451, net out_credit not found.
    3 names in the SDC match nothing, such as: [WARNING STA-0366] port 'out_credit' not found.
    unexpected warning: [WARNING ORD-2002] Liberty cell wse_part pin out_credit_renamed missing from LEF macro.
    abstract lacks out_credit_renamed
    timing lacks out_credit_renamed
    the ff view's clock-tree path (297.7 ps) is not shorter than the tt view's (229.6 ps)
    FAIL handoff: wse_part ss func, wse_part views failed

Flat timing against the partition views
---------------------------------------

``make handoff-flat REVISION=a THREADS=4`` timed the engine flat, with each
partition's netlist and SPEF in place, at SS and FF (setup and hold at
both), one session a corner side by side, beside both tops' sign-off runs.
The sessions took 33.3 and 34.1 minutes and 8.0 GB each and found 0 of
471,607 driven nets without parasitics::

    PASS flat: setup ss WNS 39.4 ps, hold ss WNS 17.2 ps, setup ff WNS 285.4 ps, hold ff WNS 6.1 ps, 0 driven nets without parasitics

``make handoff-compare REVISION=a`` set them beside the top's functional
read-back sessions (slack in ps, views minus flat)::

    check  corner paths                   flat     views  views - flat
    setup  ss     whole engine         39.4 ps   53.9 ps      +14.5 ps
    setup  ss     top to partition     94.7 ps   91.6 ps       -3.1 ps
    setup  ss     partition to top    170.8 ps  169.2 ps       -1.6 ps
    hold   ss     whole engine         17.2 ps   17.2 ps       +0.0 ps
    hold   ss     top to partition    152.3 ps  151.7 ps       -0.6 ps
    hold   ss     partition to top     22.7 ps   22.1 ps       -0.6 ps
    setup  ff     whole engine        285.4 ps  284.9 ps       -0.5 ps
    setup  ff     top to partition    542.2 ps  547.5 ps       +5.3 ps
    setup  ff     partition to top    534.3 ps  534.2 ps       -0.1 ps
    hold   ff     whole engine          6.1 ps    6.1 ps       +0.0 ps
    hold   ff     top to partition     44.1 ps   43.8 ps       -0.3 ps
    hold   ff     partition to top     17.1 ps   16.8 ps       -0.3 ps
    PASS comparison: 12 figures compared, the views give more slack than flat timing in 2 of them

The whole-engine rows differ in what they cover. At SS the flat worst
setup path lies inside a partition, between registers (``u_part2``,
39.4 ps), which the views leave out; the views' worst is the top's own
path into the return buffer's SRAM ``u_rtn_ram1`` (53.9 ps, an estimate,
as is the flat timing's +53.9 ps inside the top on the same path). At FF
the flat worst setup path ends at ``axi_wdata[149]`` and the worst hold
path is a scan path inside the top, from a spare flop (6.1 ps). The flat
worst hold inside a partition at FF, 9.0 ps, ends at the SRAM
``u_bank5.u_ram`` and is an estimate. None of the paths across the
partition pins starts or ends at an SRAM.

The flat session gives each level's mean ``clk`` arrival at its registers
(revision A, ps):

====== ========= ======================== ======================
corner top       partitions               gap between the means
====== ========= ======================== ======================
SS     507.7     497.9 to 507.1           9.8
FF     299.5     304.8 to 313.5           14.0
====== ========= ======================== ======================

and ``pclk``'s mean arrival at its registers is 220.5 ps at SS and 139.8 ps
at FF. The read-back sessions give ``clk`` at the partitions' clock pins as
181.6 to 217.4 ps at SS and 114.3 to 138.9 ps at FF.

Revision B's flat timing (``THREADS=4``, 33.1 and 33.4 minutes, 8.9 GB
each) passed with the same figures but for setup at FF (+283.2 ps), and
its comparison is within 3.1 ps, the views giving more slack in 3 of the
12 figures (setup at FF into the partitions +3.1 ps, the whole engine at
SS +13.3 ps and at FF +0.4 ps).

Not checked
-----------

- The GDS beyond its top cell, outline and empty cells. No DRC or LVS was
  run on the hand-off copies, which are byte copies of the layouts that
  the sign-off runs check.
- ``SHA256SUMS`` is written and not verified by the read-back.
- The shift-mode sessions of the top count 767 ``clk`` registers where the
  functional ones count 26,753. This was not analysed and does not enter
  any figure above.
- The top's own Liberty view was compared port by port with its netlist
  but was not used to time anything.
