Hand-off views of both revisions
================================

The hand-off of both revisions was written and read back in a clean
checkout of commit ``73f1ff4``, whose ``make signoff`` had first rebuilt
every layout from an empty ``build/`` (record of the release run of
2026-12-22). Those layouts are the fifth pass's: the flow's timer gives
the same figures at both levels (partition +21.3 ps setup and +6.9 ps hold,
top +3.5 ps and +5.3 ps, 2,419 and 3,278 hold buffers). The targets, run in
that checkout for ``REVISION=a`` and ``REVISION=b``, were::

    make handoff REVISION=r
    make handoff-check REVISION=r READ_SESSIONS=3
    make handoff-check-fails REVISION=r
    make handoff-flat REVISION=r THREADS=2
    make handoff-compare REVISION=r

The record of the third pass's hand-off, which this one replaces, is in
the history of this file.

Files
-----

Each level's folder ``build/handoff/<revision>/<level>`` holds:

====================================== ============ ============
file                                   wse_part     wse_top
====================================== ============ ============
GDS                                    119.0 MB     281.4 MB
LEF                                    0.16 MB      0.13 MB
netlist                                17.9 MB      18.6 MB
Liberty, SS, TT and FF                 2.7 MB each  1.8 MB each
SPEF, one a corner                     114.1 MB     208.8 MB
SDC, ``func`` and ``shift``            0.44 MB      0.37 MB
pin summary and ``SHA256SUMS``
====================================== ============ ============

The sizes are revision A's. Revision B's differ by less than 0.2% but for
the partition's SDC (0.41 MB), whose budgets name a register with a
shorter name. The GDS, LEF, netlist and Liberty files are copies of the
flow's own outputs; revision B's views were written by the flow's rule
from the final databases of ``build/wse_part_revb`` and
``build/wse_top_revb``, each corner in a session of its own. The three
SPEF files of a level are copies of the one extraction, since the kit's
rules hold a single RC corner. Each mode's SDC was written by the timer
from the final database, its SS libraries and its SPEF.

Between the revisions, the LEF and the pin summary of each level have the
same checksum, so the outline, pins and supply straps are the same. Every
other file differs. Each port budget counts from one register clock pin,
chosen on each revision's extracted wires as the one nearest the
registers' mean arrival, and the choice differs:

========== ========= ===============================================================
level      revision  reference pin of the ``clk`` budgets
========== ========= ===============================================================
wse_part   A         ``u_encode.slots[2].mant[65]$_DFFE_PP_/CLK``
wse_part   B         ``out_mant[157]$_DFFE_PP_/CLK``
wse_top    A         ``u_dispatch.g_unpack[1].u_unpack.g_window[3].bits_inverted[5]$_DFF_P_/CLK``
wse_top    B         ``u_dispatch.g_unpack[2].u_unpack.g_window[1].bits_inverted[118]$_DFF_P_/CLK``
========== ========= ===============================================================

The ``pclk`` budgets of the top count from ``u_ctrl.coef4[19]$_DFFE_PP_/CLK``
in revision A and ``u_ctrl.apb_prdata[15]$_DFFE_PP_/CLK`` in revision B.

Read-back
---------

``make handoff-check READ_SESSIONS=3`` read every level, corner and mode
back in 12 OpenROAD sessions, and each level's GDS in KLayout, and passed
in both revisions::

    PASS handoff: 14 sessions read every view, no name matched nothing, the
    netlist, abstract and timing view agree on every port, every driven net
    has parasitics, the timing views are faster from SS to FF, and each GDS
    has the abstract's outline

Every session found 0 driven nets without parasitics, and 986 ports at the
partition and 777 at the top in the netlist, the abstract and the timing
view alike. The clock-tree paths of the timing views at the first
transition of their tables were, in revision A (revision B differs by
0.1 ps at the partition's SS corner)::

    wse_part clock-tree path at the first transition: ss 324.7 ps, tt 243.6 ps, ff 198.3 ps
    wse_top clock-tree path at the first transition: ss 538.3 ps, tt 407.9 ps, ff 334.3 ps

The sessions' slack is the timer's, with the views and hand-off
constraints, and is not part of the verdict:

========= ========= ======= ============ =========== ============ ===========
level     revision  corner  func setup   func hold   shift setup  shift hold
========= ========= ======= ============ =========== ============ ===========
wse_part  A         SS      21.7 ps      26.0 ps     9,287.5 ps   48.1 ps
wse_part  A         TT      133.0 ps     15.0 ps     9,498.1 ps   30.2 ps
wse_part  A         FF      187.4 ps     8.7 ps      9,617.9 ps   17.9 ps
wse_part  B         SS      21.8 ps      26.1 ps     9,287.5 ps   48.1 ps
wse_part  B         TT      135.4 ps     13.4 ps     9,498.1 ps   30.2 ps
wse_part  B         FF      190.4 ps     6.4 ps      9,617.9 ps   17.9 ps
wse_top   A         SS      3.5 ps       19.6 ps     422.4 ps     42.4 ps
wse_top   A         TT      190.0 ps     13.8 ps     625.0 ps     25.3 ps
wse_top   A         FF      263.8 ps     2.6 ps      735.9 ps     14.7 ps
wse_top   B         SS      3.5 ps       19.6 ps     422.3 ps     42.4 ps
wse_top   B         TT      189.6 ps     13.5 ps     624.9 ps     25.3 ps
wse_top   B         FF      263.2 ps     3.4 ps      735.8 ps     14.7 ps
========= ========= ======= ============ =========== ============ ===========

The top's worst setup path at SS in these sessions is the one into the
return buffer's SRAM, ``u_dispatch.u_rtn_buf.bank_wdata_inverted[22]`` to
``u_rtn_ram1``, which the hand-off constraints time against the SRAM's
typical timing view; the top's sign-off gives +31.7 ps setup at SS (record
of the fifth sign-off pass). The partition's SS setup reads 21.7 ps here
against +23.7 ps in its sign-off run. The gaps were not analysed.

The failing read-back
---------------------

``make handoff-check-fails`` copies the partition's hand-off at SS, renames
the port ``out_credit`` in the copy of the netlist, puts the SS timing view
in the place of the FF one, and reads it back. It failed, as it must, in
both revisions; revision A's lines::

    1 names in the SPEF match nothing, such as: [WARNING STA-1650] .../wse_part_ss.spef line 2623752, net out_credit not found.
    3 names in the SDC match nothing, such as: [WARNING STA-0366] port 'out_credit' not found.
    unexpected warning: [WARNING ORD-2002] Liberty cell wse_part pin out_credit_renamed missing from LEF macro.
    abstract lacks out_credit_renamed
    timing lacks out_credit_renamed
    the ff view's clock-tree path (324.7 ps) is not shorter than the tt view's (243.6 ps)
    FAIL handoff: wse_part ss func, wse_part views failed

Flat timing against the partition views
---------------------------------------

``make handoff-flat`` timed the engine flat, with each partition's netlist
and SPEF in place, at SS (setup and hold) and FF (setup and hold), one
session a corner side by side. In revision A the sessions took 40.4 and
38.9 minutes and 8.1 and 7.0 GB, beside the top's sign-off run, and found
0 of 474,260 driven nets without parasitics::

    PASS flat: setup ss WNS 3.5 ps, hold ss WNS 19.6 ps, setup ff WNS 261.1 ps, hold ff WNS 5.3 ps, 0 driven nets without parasitics

In revision B the sessions took 34.5 and 35.0 minutes and 8.9 GB each,
also beside the top's sign-off run, and found 0 of 474,260 driven nets
without parasitics. Their first start, beside revision A's sessions as
well, was stopped by hand when the machine's memory ran out::

    PASS flat: setup ss WNS 3.5 ps, hold ss WNS 19.6 ps, setup ff WNS 259.9 ps, hold ff WNS 5.3 ps, 0 driven nets without parasitics

``make handoff-compare`` set them beside the top's functional read-back
sessions (slack in ps, views minus flat):

====== ====== ================== ======= ======= ======= ======= ======= =======
check  corner paths              A flat  A views A diff  B flat  B views B diff
====== ====== ================== ======= ======= ======= ======= ======= =======
setup  SS     whole engine           3.5     3.5    +0.0     3.5     3.5    +0.0
setup  SS     top to partition     101.9    99.4    -2.5   101.6    99.1    -2.5
setup  SS     partition to top     161.9   159.1    -2.8   161.9   159.1    -2.8
hold   SS     whole engine          19.6    19.6    +0.0    19.6    19.6    +0.0
hold   SS     top to partition     135.1   134.5    -0.6   135.1   134.5    -0.6
hold   SS     partition to top      22.1    22.2    +0.1    21.5    21.7    +0.2
setup  FF     whole engine         261.1   263.8    +2.7   259.9   263.2    +3.3
setup  FF     top to partition     516.3   521.4    +5.1   517.6   522.0    +4.4
setup  FF     partition to top     530.4   528.8    -1.6   530.4   528.8    -1.6
hold   FF     whole engine           5.3     2.6    -2.7     5.3     3.4    -1.9
hold   FF     top to partition      52.7    52.8    +0.1    52.7    52.8    +0.1
hold   FF     partition to top       5.6     5.3    -0.3     5.4     5.2    -0.2
====== ====== ================== ======= ======= ======= ======= ======= =======

In each revision the views give more slack than the flat timing in 4 of
the 12 figures, by at most 5.1 ps in revision A and 4.4 ps in revision B
(setup at FF from the top into the partitions), and the two revisions'
figures are within 1.3 ps of each other. The whole-engine rows differ in
what they cover. At SS
both worst setup paths are the top's own (``bank_wdata_inverted[22]`` into
``u_rtn_ram1``, 3.5 ps), while the flat worst path inside a partition has
41.3 ps. At FF the worst paths of both whole-engine rows start or end at an
AXI port: setup at ``axi_wdata[3]`` in the flat timing (261.1 ps) and hold
from ``axi_rid[2]`` in the views (2.6 ps in revision A and 3.4 ps in
revision B; the flat worst hold, 5.3 ps, is a scan path inside the top).
An AXI budget counts from the mean arrival at every register of the engine
in the flat check, and from the top's registers alone in the hand-off
constraints, so these rows move with the gap between the two means.

The flat sessions give each level's mean ``clk`` arrival at its registers
(revision A, ps):

====== ========= ======================== ======================
corner top       partitions               gap between the means
====== ========= ======================== ======================
SS     553.8     539.5 to 548.8           14.3
FF     333.8     326.1 to 335.1           7.7
====== ========= ======================== ======================

and ``pclk``'s mean arrival at its registers is 219.7 ps at SS and 139.0 ps
at FF.

Not checked
-----------

- The GDS beyond its top cell, outline and empty cells. No DRC or LVS was
  run on the hand-off copies, which are byte copies of the layouts that
  the sign-off runs check.
- ``SHA256SUMS`` is written and not verified by the read-back.
- The shift-mode sessions of the top count 760 ``clk`` registers where the
  functional ones count 26,490. This was not analysed and does not enter
  any figure above.
- The top's own Liberty view was compared port by port with its netlist
  but was not used to time anything.
