Hand-off views of revision A
============================

``make handoff`` wrote the views of both levels from the final layouts of
the third sign-off pass (record ``2026-12-21-signoff-pass-3.rst``). The
final databases, netlists and SPEF of both levels and all their views in
this build are byte for byte those of that pass. The GDS files were merged
again here from the same databases, and differ from that pass's only in
the dates of their library and structure records. Each level's folder
``build/handoff/a/<level>`` holds:

====================================== ============ ============
file                                   wse_part     wse_top
====================================== ============ ============
GDS                                    119.3 MB     281.2 MB
LEF                                    0.16 MB      0.12 MB
netlist                                18.0 MB      18.9 MB
Liberty, SS, TT and FF                 2.7 MB each  1.8 MB each
SPEF, one a corner                     114.4 MB     210.2 MB
SDC, ``func`` and ``shift``            0.45 MB      0.35 MB
pin summary and ``SHA256SUMS``
====================================== ============ ============

The GDS, LEF, netlist and Liberty files are copies of the flow's own
outputs (``gds`` and ``final-views``). The three SPEF files are copies of
the one extraction, because the kit's rules hold a single RC corner. Each
mode's SDC was written by the timer from the final database, its SS
libraries and its SPEF, after the repository's constraints had been read
strictly. Every port budget is then given against one register clock pin,
``u_brick.u_vel_chain.position[143]$_DFFE_PP_/CLK`` in the partition, and
``u_dispatch.g_unpack[1].u_unpack.stage1_bits[249]$_DFF_P_/CLK`` for
``clk`` and ``u_ctrl.vel_base[12]$_DFFE_PP_/CLK`` for ``pclk`` at the top.
The top's two SDC sessions warned, as the top's view sessions do, that
tied pins may make gates within a model switch as one::

    [WARNING STA-3793] tied pins may make gates within a model switch as one,
    unseen here: u_part0/cfg_part_index[0], u_part0/cfg_part_index[1],
    u_part0/scan_en, ...

The list names ``scan_en`` in ``func`` and ``scan_en`` and ``rst_n`` in
``shift`` as well, because the constraints hold them constant there.

Read-back
---------

``make handoff-check READ_SESSIONS=3`` read every level, corner and mode
back in 12 OpenROAD sessions, and each level's GDS in KLayout, and passed::

    wse_part clock-tree path at the first transition: ss 322.9 ps, tt 242.0 ps, ff 196.9 ps
    wse_top clock-tree path at the first transition: ss 540.8 ps, tt 407.1 ps, ff 332.5 ps
    PASS handoff: 14 sessions read every view, no name matched nothing, the
    netlist, abstract and timing view agree on every port, every driven net
    has parasitics, the timing views are faster from SS to FF, and each GDS
    has the abstract's outline

Every session found 0 driven nets without parasitics, 986 ports at the
partition and 777 at the top in the netlist, the abstract and the timing
view alike, and a ``VDD`` and ``VSS`` pin in each abstract. The GDS files
have one top cell each, the abstract's outline (170.856 x 238.41 um and
421.2 x 490.32 um) and no empty cell but the memories (1 and 3).

The sessions' slack is the timer's, with the views and hand-off
constraints, and is not part of the verdict:

=========== ======= ============= ============ ============= ============
level       corner  func setup    func hold    shift setup   shift hold
=========== ======= ============= ============ ============= ============
wse_part    SS      23.3 ps       24.7 ps      9,295.8 ps    48.1 ps
wse_part    TT      134.6 ps      18.9 ps      9,503.5 ps    30.2 ps
wse_part    FF      189.4 ps      10.7 ps      9,621.6 ps    17.9 ps
wse_top     SS      89.5 ps       17.8 ps      495.3 ps      46.4 ps
wse_top     TT      278.3 ps      16.6 ps      666.9 ps      28.4 ps
wse_top     FF      347.4 ps      7.8 ps       763.2 ps      13.8 ps
=========== ======= ============= ============ ============= ============

The partition's setup slack at SS reads 23.3 ps here, against +32.8 ps in
its sign-off run and +26.5 ps by the flow's timer. The gap was not
analysed.

Two earlier read-backs passed with the same figures: the first, with one
session at a time (19 minutes), before the GDS, the corner order and the
file behind a name that matches nothing were added, and the second before
the corner order alone. The one above took about 8 minutes.

The failing read-back
---------------------

``make handoff-check-fails`` copies the partition's hand-off at SS, renames
the port ``out_credit`` in the copy of the netlist, puts the SS timing view
in the place of the FF one, and reads it back. It failed, as it must::

    1 names in the SPEF match nothing, such as: [WARNING STA-1650] .../wse_part_ss.spef line 2652254, net out_credit not found.
    3 names in the SDC match nothing, such as: [WARNING STA-0366] port 'out_credit' not found.
    unexpected warning: [WARNING ORD-2002] Liberty cell wse_part pin out_credit_renamed missing from LEF macro.
    abstract lacks out_credit_renamed
    timing lacks out_credit_renamed
    the ff view's clock-tree path (322.9 ps) is not shorter than the tt view's (242.0 ps)
    FAIL handoff: wse_part ss func, wse_part views failed

The GDS read-back was seen to fail once by hand, on the partition's GDS
given with the top's abstract (``top cells wse_part, not wse_top alone``).

Flat timing against the partition views
---------------------------------------

``make handoff-flat`` ran the flat check with setup at FF as well. The SS
session took 21.0 minutes and 8.9 GB on one thread. The first FF session
was killed by the kernel after 16.1 minutes, when other jobs had taken the
machine's memory, and ``make handoff-flat FLAT_CORNERS=ff THREADS=2``
repeated it alone in 19.5 minutes and 9.0 GB. Both passed (setup 43.4 ps
and hold 17.8 ps at SS, setup 335.3 ps and hold 7.8 ps at FF), with 0 of
481,412 driven nets without parasitics. ``make handoff-compare`` set them
beside the top's functional read-back sessions:

====== ====== ================== ========== ========== ==========
check  corner paths              flat       views      difference
====== ====== ================== ========== ========== ==========
setup  SS     whole engine       43.4 ps    89.5 ps    +46.1 ps
setup  SS     top to partition   147.7 ps   144.6 ps   -3.1 ps
setup  SS     partition to top   204.9 ps   201.7 ps   -3.2 ps
hold   SS     whole engine       17.8 ps    17.8 ps    0.0 ps
hold   SS     top to partition   164.3 ps   163.6 ps   -0.7 ps
hold   SS     partition to top   41.5 ps    41.6 ps    +0.1 ps
setup  FF     whole engine       335.3 ps   347.4 ps   +12.1 ps
setup  FF     top to partition   543.0 ps   543.2 ps   +0.2 ps
setup  FF     partition to top   561.6 ps   560.1 ps   -1.5 ps
hold   FF     whole engine       7.8 ps     7.8 ps     0.0 ps
hold   FF     top to partition   57.6 ps    57.3 ps    -0.3 ps
hold   FF     partition to top   29.4 ps    29.1 ps    -0.3 ps
====== ====== ================== ========== ========== ==========

On the paths across the partition pins the views are within 3.2 ps of the
flat timing and at most 0.2 ps more optimistic. The whole-engine rows
differ in what they cover. At SS the flat worst path lies inside
``u_part1``, which the views do not contain, and the top's own worst path
has 89.5 ps in both. At FF the flat worst path is an AXI input inside the
top (``axi_awready``), whose budget counts from the mean arrival at every
register of the engine in the flat check and from the top's registers
alone in the hand-off constraints. The two means are 16.2 ps apart at FF
(7.9 ps at SS).

Not checked
-----------

- Revision B. Its final layouts are not in this build, and ``make handoff
  REVISION=b`` stops with the list of missing files of
  ``build/wse_part_revb``. The path that it takes was tried on copies of
  revision A's final database, SPEF and GDS of each level in folders of
  their own (``make handoff REVISION=x PART_FINAL=... TOP_FINAL=...``).
  The final views were written there by the flow's rule, and every file of
  that hand-off had the checksum of revision A's.
- The GDS beyond its top cell, outline and empty cells. No DRC or LVS was
  run on the hand-off copies, which are byte copies of the layouts that the
  sign-off pass checked.
- ``SHA256SUMS`` is written and not verified by the read-back.
- The shift-mode sessions of the top count 760 ``clk`` registers where the
  functional ones count 26,490. This was not analysed and does not enter
  any figure above.
- The top's own Liberty view was compared port by port with its netlist but
  was not used to time anything.
