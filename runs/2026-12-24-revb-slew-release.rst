Revision B's slew at the spare cells, and the release runs of 2026-12-24
========================================================================

This record follows the release runs of 2026-12-24 on the layouts of
commit ``15c56cd`` (record of the reset chain). There, revision B's top
failed the sign-off's ``electrical`` item on the slew at 16 spare-cell
inputs, and both tops failed ``record``, whose figures came from the
layouts before the reset chain.

Cause
-----

The 16 pins are the A2 inputs of the sixteen AO22 spares that mask the
packer's ``round_mask`` registers in revision B's exponent floor. Their
net, the floor's nonzero need, was driven by one x1 NAND spare across the
packer. The change's own electrical report was written but never counted,
and it held the mode ports under case analysis where the final stage frees
them. Run again with the old change on the final revision A layout, with
the count added (``make LEVEL=wse_top revb-eco`` with the old change script
in ``REVB_CHANGE`` and its own ``REVB_OUT``)::

    spare_52_0_ao22x1/A2                  320.00  329.10   -9.10 (VIOLATED)
    spare_52_1_ao22x1/A2                  320.00  329.10   -9.10 (VIOLATED)
    Error: eco_revb.tcl, 463 eco: 16 slew, capacitance or fanout misses

The flow's timer gives 329.1 ps where sign-off gave 333.4 ps.

Change
------

Commit ``13123bf``:

- ``flow/eco_revb.tcl`` frees the mode ports before its electrical
  report, as the final stage does, writes ``6_final_slew.txt``, counts the
  misses into its summary (``electrical_misses``), and fails with its
  database removed on any miss, so that the next make runs it again. The
  old change above is its bad input.
- ``flow/wse_top_revb.tcl`` carries the need on two BUFx2 spares, each to
  the eight mask registers nearest along their longer spread. A first try
  with only the buffers added gave each AO22 out in bit order, nearest to
  the middle of its register and its need net, and ``u_pack.round_mask[9]``
  got ``spare_50_1_ao22x1``, 15.0 um from that point, once the nearer ones
  were taken; the flow's timer gave -13.1 ps setup on that register's D
  through the AO22's A1 input. Each AO22 is now taken nearest to its register
  and the driver of its D, and the registers take theirs in order of their
  setup slack on revision A's extraction, the least first (``mask_9``,
  180.3 ps, first; ``mask_0``, 529.9 ps, last).

Result of the change on the final revision A layout: 48 spares (22 for the
floor, 26 for the starve flag, bound 30 a change), 126 nets touched, 0
routing violations, setup +47.8 ps, hold +6.3 ps, 0 electrical misses,
worst slew 300.4 ps (``spare_41_0_bufx2/A``, the flag's read bit). The
starve flag's spares are those of the layout before (its flop is still
``spare_65_1_flop_clk``). The partition's change is unchanged (1 spare,
+20.4 ps, +9.1 ps, 0 misses).

Layouts
-------

This machine had no build. ``make LEVEL=wse_part gds final-views
route-picture`` (13 minutes), ``make LEVEL=wse_top gds final-views
route-picture`` (24 minutes) and ``make revb-all`` (14 minutes, then 6
minutes for the top's change again) rebuilt every layout from the RTL at
the default 4 threads. Revision A's layouts have the figures of the
layouts of ``15c56cd`` to the last digit (partition 90,933 cells, +26.7 ps
setup and +6.2 ps hold; top 89,860 cells, 16,698.7 um2, 3,124 hold
buffers, +53.6 ps and +6.1 ps), and both route pictures came out
unchanged. Since the build was new, no file dates were set by hand.

Record runs
-----------

``signoff run signoff/NAME.toml --record --only ...`` renewed the tops'
figures in ``runs/signoff.csv``, each in a clone of the repository beside
the same build, so that no running sign-off saw the file change:

- ``wse_top``, ``--only slack,constrained,exceptions -j 4``, 60 minutes:
  setup +94.4 ps, hold +6.3 ps, 1,212 excepted and 116,165 timed
  endpoints (commit ``c087ed6``).
- ``wse_top_revb`` on the layout of ``13123bf``, ``--only
  slack,constrained,exceptions,electrical -j 3``, 88 minutes: electrical
  13 of 13 items passed; setup +90.5 ps, hold +6.3 ps, 1,216 excepted and
  116,171 timed endpoints (commit ``290653a``). The change's new placement
  of the masking gates took revision B's setup slack from +68.9 ps to
  +90.5 ps.

Partitions
----------

Both partitions' whole runs at the release bars, with ``make
signoff-level-NAME``:

- ``wse_part``, 3,439 s at ``-j 8``: SIGNOFF PASS (29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults). Setup +27.5 ps,
  hold +7.2 ps, 93.1 mW, record 19 of 19.
- ``wse_part_revb``, 3,820 s at ``-j 6``: SIGNOFF PASS (30 passed; not
  applicable: antenna, rebuilt, levels, faults). Same timing figures,
  frozen 13 of 13, record 19 of 19.

Tops
----

Both tops' whole runs at the release bars, with ``make
signoff-level-NAME``, after their partitions' runs had passed.

Top, revision A, 16:14 to 19:24 at ``-j 6`` (11,370 s), beside revision B's
partition and top and the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    8 of 8 items passed, 352 s
    PASS  bench        16 of 16 items passed, 1562 s
    PASS  electrical   13 of 13 items passed, 1590 s
    PASS  slack        42 of 42 items passed, 1621 s
    PASS  power        4 of 4 items passed, 3500 s
    PASS  ir           2 of 2 items passed, 4000 s
    PASS  gatesim      24 of 24 items passed, 4656 s
    PASS  rtl          7 of 7 items passed, 5676 s
    PASS  mutants      2 of 2 items passed, 6930 s
    PASS  drc          3 of 3 items passed, 11370 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS wse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(The other items, size, placement, grid, structure, design, equiv,
parasitics, corners, macros, lvs, coverage, exceptions, constrained,
clocks, sdc and routing, passed too; the full list is in the run's log.)
Figures: setup +94.4 ps at SS, hold +6.3 ps at FF, 431.5 mW, IR 0.83% on
VDD and 0.80% on VSS, 68,917 synthesized cells, 1,265,400 um of wire, rate
7,708 points a kcycle, mutants 90% of ``all`` (27 of 30) and 90% of
``control`` (18 of 20), lines and branches 99.6% and 99.3%. The survivors
are 14, 17 and 26 of ``all`` and 97 and 100 of ``control``, as in the
runs before.

Top, revision B, 17:13 to 19:57 at ``-j 7`` (9,830 s), beside revision
A's top and the own checks::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 485 s
    PASS  electrical   13 of 13 items passed, 792 s
    PASS  slack        42 of 42 items passed, 825 s
    PASS  frozen       11 of 11 items passed, 833 s
    PASS  equiv        6 of 6 items passed, 1097 s
    PASS  bench        16 of 16 items passed, 2194 s
    PASS  power        4 of 4 items passed, 3827 s
    PASS  gatesim      24 of 24 items passed, 4200 s
    PASS  ir           2 of 2 items passed, 4276 s
    PASS  rtl          7 of 7 items passed, 5440 s
    PASS  mutants      2 of 2 items passed, 5875 s
    PASS  drc          3 of 3 items passed, 9830 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS wse_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

(size, placement, structure, grid, design, parasitics, corners, macros,
exceptions, constrained, clocks, sdc, lvs, coverage and routing passed
too.) Figures: setup +90.5 ps at SS, hold +6.3 ps at FF, 431.6 mW, IR
0.83% on VDD and 0.80% on VSS, 69,294 synthesized cells, 1,267,300 um of
wire, rate 7,721 points a kcycle, mutants 90% of ``all`` (27 of 30) and
95% of ``control`` (19 of 20), lines and branches 99.6% and 99.3%;
survivors 14, 17 and 26 of ``all`` and 100 of ``control``.

So every configuration, both levels of both revisions, passed its whole
sign-off at the release bars on the same build. These were four runs by
``make signoff-level-NAME``, each started by hand as its inputs were
ready and with its own core count, with at most three sign-off runs side
by side (one of them a record run), not one ``make signoff`` from end to
end.

Own checks on the final layouts
-------------------------------

All on this build, at the lowest priority beside the sign-off runs:

=========================================== ====== ==========================================
check                                       result figure
=========================================== ====== ==========================================
``check-reset RESET_STAGE=6_final``         PASS   every control output known after both
                                                   resets
``check-scan``, both levels (6_final)       PASS   4 chains (4,772 to 4,770 flops) and 8
                                                   chains (14,728 to 410), each shifts out
                                                   after exactly its length
``check-vt``, both levels                   PASS   0.0% SLVT of 90,933 and 89,860 cells
``check-spares``, both levels (6_final)     PASS   260 and 340 spare flops ahead of every
                                                   clock gate
``check-floorplan``, both levels            PASS   every item; spares 2.52% and 2.43% of
                                                   cell area
``xor-revb``, both levels                   PASS   0 differences on 16 layers below M1
``xor-revb-fails``, top                     FAIL   a spare moved by one site gives 52
                                            as it  differences
                                            must
``check-derates``                           PASS   4 constraint files cover the kit's spread
``memory-slack``, both levels               run    partition +429.6 ps setup at SS and +9.1
                                                   ps hold at FF; top +53.6 ps and +11.8 ps
                                                   (estimates, flow's extraction)
``check-power POWER_STAGE=6_final``         PASS   idle within 15% of load: partitions 5.2%
                                                   to 5.3%, top 6.3%, engine 5.4% (workload
                                                   at 7,836 points a kcycle on the netlists)
``check-flat``                              PASS   setup +39.4 ps at SS, hold +17.2 ps at SS
                                                   and +6.1 ps at FF, 0 driven nets without
                                                   parasitics (43 minutes)
``check-ir``                                PASS   0.74% + 0.83% = 1.57% on each rail,
                                                   limit 2%, from the sign-off runs of this
                                                   build
``check-power-revb``                        PASS   idle within 15% of load: partitions 5.2%
                                                   to 5.3%, top 6.3%, engine 5.4% (workload
                                                   at 7,840 points a kcycle on the netlists)
=========================================== ====== ==========================================

Hand-off of revision B
----------------------

Revision B's top layout changed, so its hand-off was written again
(``make handoff REVISION=b``, 15 minutes) and read back (``make
handoff-check REVISION=b``)::

    PASS handoff: 14 sessions read every view, no name matched nothing, the netlist, abstract and timing view agree on every port, every driven net has parasitics, the timing views are faster from SS to FF, and each GDS has the abstract's outline

``make handoff-check-fails REVISION=b`` failed the damaged views as it
must. Revision A's hand-off was not written again: its layouts are those
of the hand-off record to the last figure.

Revision B's flat timing (``make handoff-flat REVISION=b``, THREADS=4,
started at 17:04 and stopped at 17:20 when the machine had used 32 GB of
swap beside both tops' sign-off runs, then run again from 17:37 to 18:29)::

    PASS flat: setup ss WNS 39.4 ps, hold ss WNS 17.2 ps, setup ff WNS 285.3 ps, hold ff WNS 6.3 ps, 0 driven nets without parasitics

``make handoff-compare REVISION=b`` (the top timed through the partition
views against the flat timing)::

      check  corner paths                   flat     views  views - flat
      setup  ss     whole engine         39.4 ps   53.9 ps      +14.5 ps
      setup  ss     top to partition     94.8 ps   91.7 ps       -3.1 ps
      setup  ss     partition to top    170.7 ps  169.1 ps       -1.6 ps
      hold   ss     whole engine         17.2 ps   17.2 ps       +0.0 ps
      hold   ss     top to partition    152.3 ps  151.7 ps       -0.6 ps
      hold   ss     partition to top     22.6 ps   22.0 ps       -0.6 ps
      setup  ff     whole engine        285.3 ps  285.7 ps       +0.4 ps
      setup  ff     top to partition    542.3 ps  547.5 ps       +5.2 ps
      setup  ff     partition to top    534.2 ps  534.1 ps       -0.1 ps
      hold   ff     whole engine          6.3 ps    6.3 ps       +0.0 ps
      hold   ff     top to partition     44.0 ps   43.7 ps       -0.3 ps
      hold   ff     partition to top     17.1 ps   16.8 ps       -0.3 ps
    PASS comparison: 12 figures compared, the views give more slack than flat timing in 3 of them

Across the partition pins the views are within 5.2 ps of the flat timing
(3.1 ps on revision B's layout before this change), with the same signs as
revision A's. The whole engine's setup at SS differs by 14.5 ps because
the views leave out the paths inside the partitions; the flat figure is
the engine's worst. The SRAM paths' figures are estimates.
