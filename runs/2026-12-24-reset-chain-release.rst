The reset chain of the port gates, and the release runs of 2026-12-24
=====================================================================

What changed
------------

Commit ``15c56cd`` replaces the single port gate flop of each reset
synchronizer (``rtl/wse_reset_sync.v``) with a chain of two flops that the
pin clears at once: the first, whose D is 1, feeds only the second, and
the second closes the ports beside the synchronizer's second stage. The
second flop leaves reset at the second clock edge after the pin rises, no
later than the synchronizer's second stage, so the ports open at the same
edges as before after a pulse of any length. The sign-off's reset scheme
takes a chain of two or more whose stages but the last feed only the next
flop; it had refused the single flop in both tops' last whole runs
(record of the mended tops):

    fail reset/rst_n: presetn to u_preset_sync.port_gate: stage 1 of 2 (u_preset_sync.port_gate) must feed one flip-flop of its own clock and nothing else, and feeds apb_pready, irq, ...

On the new top's floorplan database the item passed
(``signoff run build/probe_top.toml --only crossings``, a copy of the top's
configuration naming ``2_floorplan.def``, 135 s)::

    pass reset/rst_n: 6 crossings

The crossings lines name ``port_stage1`` and ``port_stage2`` of both
synchronizers beside each ``stage1``. The engine bench
(``signoff run signoff/wse_top.toml --only design,bench``) passed all 16
items, ``reset_short`` among them, in 171 s, with every figure equal to
``runs/signoff.csv``. ``signoff/pending`` was removed, and the reset
crossing entries' reason and the specification (Clocks, resets and modes)
describe the chain.

Commit ``ef0bb19`` names ``spare_65_1_flop_clk`` in revision B's crossing
entry for the starve flag: the spare-cell change on the new layout took it
in place of ``spare_20_1_flop_clk``. Commit ``3828110`` sets ``patience =
6`` in all four configurations, which doubles every sign-off time-out (see
below).

Layouts
-------

``make LEVEL=wse_top gds final-views route-picture`` from commit
``15c56cd`` (4 threads, about 17 minutes; the partitions were not laid out
again) gave, in the flow's timer: 89,860 cells, 16,698.7 um2 of cells,
3,124 hold buffers, setup +53.6 ps and hold +6.1 ps, 0 routing DRC, 0
electrical misses (it was +45.6 ps and +5.1 ps on the layout before).
``make revb-all`` then changed the new layout from spares: 46 spares used
(20 for the exponent floor, 26 for the starve flag, limit 30), 124 nets
touched, 0 routing DRC, setup +47.8 ps, hold +6.0 ps.

Because this checkout is new, every committed file had a new date, and
``make revb-all`` also wrote revision B's partition GDS again from the
same database by its date rule. The new file's SHA-256 differs from the
one that revision B's partition run had read (``701eeedd...``), since the
GDS writer stamps the time, so that run no longer covered the GDS that
the top uses, and it was run again. To keep the other date rules from
rebuilding revision A's partition, the dates of the committed files that
had not changed since ``5cad781`` were set back to 2026-12-23 12:00; the
partition's GDS kept its SHA-256 through every later make.

Sign-off runs
-------------

All ran with ``make signoff-level-NAME SIGNOFF_CORES=N`` at the release
bars. The first starts, from 04:01, ran the two tops and revision B's
partition side by side with the own checks and the hand-off at the lowest
priority; the machine ran out of memory (47 GB and 55 GB of swap, after a
second swap file of 24 GB was added) and the load average reached 29.
Revision B's partition run then failed clocks, sdc, constrained and
exceptions ("openroad had not finished after 60 minutes (patience = 3
triples every time-out)", its timing audit), and the top's audit had used
35 minutes of a core in 47 and was about half through its port section.
Both tops' runs were stopped, ``patience = 6`` was set, and the runs were
started again: the top at 05:34 (7 cores, then 6), revision B's partition
at 05:34 (4 cores), and revision B's top at 07:07 (7 cores), once the
partition's run was near its end.

Revision B's partition, 6,645 s at ``-j 4``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 120 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  structure    6 of 6 items passed, 185 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  frozen       13 of 13 items passed, 996 s
    PASS  crossings    2 of 2 items passed, 1035 s
    PASS  equiv        6 of 6 items passed, 1143 s
    PASS  coverage     3 of 3 items passed, 1527 s
    PASS  lvs          7 of 7 items passed, 1810 s
    PASS  macros       7 of 7 items passed, 2093 s
    PASS  electrical   13 of 13 items passed, 2098 s
    PASS  parasitics   3 of 3 items passed, 2109 s
    PASS  slack        36 of 36 items passed, 2116 s
    PASS  corners      11 of 11 items passed, 2116 s
    PASS  rtl          6 of 6 items passed, 3090 s
    PASS  bench        14 of 14 items passed, 3158 s
    PASS  power        3 of 3 items passed, 3723 s
    PASS  routing      6 of 6 items passed, 3919 s
    PASS  ir           2 of 2 items passed, 4468 s
    PASS  gatesim      22 of 22 items passed, 5366 s
    PASS  drc          3 of 3 items passed, 6294 s
    PASS  exceptions   3 of 3 items passed, 6543 s
    PASS  clocks       10 of 10 items passed, 6545 s
    PASS  constrained  19 of 19 items passed, 6547 s
    PASS  sdc          20 of 20 items passed, 6548 s
    PASS  mutants      2 of 2 items passed, 6645 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wse_part_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top, revision A, 05:34 to 09:29 at ``-j 6``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 109 s
    PASS  placement    4 of 4 items passed, 198 s
    PASS  structure    7 of 7 items passed, 207 s
    PASS  design       14 of 14 items passed, 215 s
    PASS  grid         7 of 7 items passed, 298 s
    PASS  crossings    8 of 8 items passed, 1552 s
    PASS  equiv        6 of 6 items passed, 2151 s
    PASS  electrical   13 of 13 items passed, 3087 s
    PASS  parasitics   3 of 3 items passed, 3091 s
    PASS  corners      11 of 11 items passed, 3108 s
    PASS  slack        42 of 42 items passed, 3109 s
    PASS  bench        16 of 16 items passed, 3420 s
    PASS  coverage     3 of 3 items passed, 3940 s
    PASS  macros       15 of 15 items passed, 4103 s
    PASS  lvs          7 of 7 items passed, 5072 s
    PASS  routing      6 of 6 items passed, 5119 s
    PASS  exceptions   3 of 3 items passed, 5320 s
    PASS  clocks       16 of 16 items passed, 5320 s
    PASS  constrained  19 of 19 items passed, 5321 s
    PASS  sdc          21 of 21 items passed, 5322 s
    PASS  rtl          6 of 6 items passed, 6071 s
    PASS  power        4 of 4 items passed, 6382 s
    PASS  gatesim      24 of 24 items passed, 7086 s
    PASS  ir           2 of 2 items passed, 7224 s
    PASS  mutants      2 of 2 items passed, 9683 s
    PASS  drc          3 of 3 items passed, 14040 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       32 of 34 items passed, 0 s
    SIGNOFF FAIL wse_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL wse_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every design item passed, the reset crossing among them; only ``record``
failed, on two figures that the new layout moved::

    fail excepted_endpoints: 1212, recorded as 1204 (within 0.02)
    fail setup_slack_ns: 0.094363, recorded as 0.058733 (within 0.02)

Figures: setup +94.4 ps at SS, hold +6.3 ps at FF, 431.5 mW, IR 0.83% on
VDD and 0.80% on VSS, 68,917 synthesized cells, 1,265,356 um of wire, rate
7,708, mutants 90% of ``all`` (27 of 30) and 90% of ``control`` (18 of 20),
lines and branches 99.6% and 99.3%. ``signoff run signoff/wse_top.toml
--record --only slack,constrained,exceptions`` was started at 09:30 to
renew those figures in ``runs/signoff.csv``; a whole run at the release
bars must then follow.

Top, revision B, 07:07 to about 10:35 at ``-j 7``::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 123 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  structure    7 of 7 items passed, 163 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  design       14 of 14 items passed, 221 s
    PASS  frozen       11 of 11 items passed, 852 s
    PASS  equiv        6 of 6 items passed, 1124 s
    PASS  bench        16 of 16 items passed, 1291 s
    PASS  parasitics   3 of 3 items passed, 2217 s
    FAIL  electrical   11 of 13 items passed, 2221 s
    PASS  corners      11 of 11 items passed, 2271 s
    PASS  macros       15 of 15 items passed, 2271 s
    PASS  slack        42 of 42 items passed, 2272 s
    PASS  crossings    9 of 9 items passed, 2292 s
    PASS  coverage     3 of 3 items passed, 2430 s
    PASS  lvs          7 of 7 items passed, 3678 s
    PASS  exceptions   3 of 3 items passed, 4309 s
    PASS  constrained  19 of 19 items passed, 4311 s
    PASS  clocks       16 of 16 items passed, 4311 s
    PASS  sdc          21 of 21 items passed, 4312 s
    PASS  routing      6 of 6 items passed, 4742 s
    PASS  power        4 of 4 items passed, 4771 s
    PASS  ir           2 of 2 items passed, 5262 s
    PASS  gatesim      24 of 24 items passed, 5957 s
    PASS  rtl          7 of 7 items passed, 7009 s
    PASS  mutants      2 of 2 items passed, 7320 s
    PASS  drc          3 of 3 items passed, 11918 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       34 of 35 items passed, 0 s
    SIGNOFF FAIL wse_top_revb (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL wse_top_revb (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults

Two items failed. ``electrical``::

    fail slew/func/SS: 16 pins over; worst spare_52_1_ao22x1/A2 0.3334 ns (at most 0.32), spare_52_0_ao22x1/A2 0.3334 ns (at most 0.32)
    fail slew/shift/SS: 16 pins over; worst spare_52_1_ao22x1/A2 0.3334 ns (at most 0.32), spare_52_0_ao22x1/A2 0.3334 ns (at most 0.32)

The 16 pins are inputs of spare cells, which the spare-cell change on the
new layout leaves on nets whose slew it does not repair; the cause was not
traced further. ``record`` failed on ``excepted_endpoints`` (1,216 against
1,208). Figures: setup +68.9 ps at SS, hold +6.4 ps at FF, 431.6 mW, IR
0.83%, rate 7,721.

Own checks on the final layouts
-------------------------------

=========================================== ====== ==========================================
check                                       result figure
=========================================== ====== ==========================================
``check-reset RESET_STAGE=6_final``         PASS   every control output known after both
                                                   resets in the RTL, the RTL top with the
                                                   partition netlists and the top netlist
                                                   with the partition netlists
``check-reset-fails``                       FAIL   the stuck synchronizer leaves
                                            as     ``axi_arvalid`` unknown in 518 samples
                                            it
                                            must
``check-scan``, both levels                 PASS   4 chains (4,772 to 4,770 flops) and 8
                                                   chains (14,728 to 410), 0 wrong bits
``check-vt``, both levels                   PASS   0.0% SLVT of 90,933 and 89,860 cells
``check-spares``, both levels               PASS   260 and 340 spare flops ahead of every
                                                   clock gate
``check-floorplan``, both levels            PASS   every item; spares 2.52% and 2.43% of
                                                   cell area
``xor-revb``, both levels                   PASS   0 differences on 16 layers below M1
``check-derates``                           PASS   4 constraint files cover the kit's spread
``memory-slack``, both levels               run    partition +429.6 ps setup at SS and +9.1
                                                   ps hold at FF; top +53.6 ps and +11.8 ps
                                                   (estimates, flow's extraction)
``check-power POWER_STAGE=6_final``         FAIL   the engine's idle analysis ran past the
                                                   check's 5,400 s limit, at the lowest
                                                   priority beside three sign-off runs; no
                                                   figure
``check-power-revb``                        PASS   idle within 15% of load: partitions 5.2%
                                                   to 5.3%, top 6.3%, engine 5.4% (workload
                                                   at 7,840 points a kcycle on the netlists)
``check-ir``                                PASS   0.74% + 0.83% = 1.57% on each rail,
                                                   limit 2%, from the sign-off runs
``check-flat``                              not    not run; the hand-off's flat timing of
                                            run    revision A (the same script with FF
                                                   setup added) passed: setup +39.4 ps at
                                                   SS, hold +17.2 ps at SS and +6.1 ps at
                                                   FF, 0 driven nets without parasitics
=========================================== ====== ==========================================

The hand-off of both revisions is in its own record (hand-off of
2026-12-24): every view written, read back in 14 sessions a revision, and
the damaged views failing; revision A's flat comparison is within 5.3 ps.

Not done
--------

- Neither top gave SIGNOFF PASS: revision A fails ``record`` alone,
  revision B ``electrical`` (slew at 16 spare-cell inputs) and ``record``.
  ``runs/signoff.csv`` is unchanged unless the renewal run above ended.
- The own idle power check of revision A (time-out) and the flat check
  (``check-flat``) on the final layouts. Revision B's idle power and the
  IR sum pass.
- Revision B's flat hand-off timing passed and its comparison was made
  (hand-off record).
- No continuous-integration run of these commits on this machine.
