Both tops at the release bars, commit 10dc6af
=============================================

The release run of commit ``73f1ff4`` (record of the release run of
2026-12-22) failed both tops on their mutants alone, at 25 of 30 against
the bar of 26. Commit ``a723c42`` adds the timing check after ``rst_n`` to
the engine's testbench (record of the top's repeatability check of
2026-12-23), and ``10dc6af`` takes the two mutant rows off the pending list.
This record holds the whole sign-off runs of both tops on ``10dc6af`` at
the release bars (``--release``).

What was run
------------

The runs used the layouts of the release run of ``73f1ff4``, which were
built there from an empty ``build/``. From ``73f1ff4`` to ``10dc6af`` only
the engine's testbench, its README, a paragraph of the specification, the
pending list and the records changed, so no input of any layout changed,
and ``make`` rebuilt nothing. The partitions' runs were not repeated: their
configurations read no file that changed except the specification, whose
new paragraph concerns the engine's testbench, and their release runs of
``73f1ff4`` (both SIGNOFF PASS) stand in ``build/signoff``, where the tops'
``levels`` check reads them. So this is not one ``make signoff`` from end
to end.

Both tops ran side by side from 03:58, each ``make signoff-level-NAME
SIGNOFF_CORES=7``, beside the own power check of revision B for its first
23 minutes and, from about 05:55, beside a CI run. The machine peaked at 46 GB
of its 47 GB and 22 GB of swap while the power check ran.

Top, revision A
---------------

Whole run at the release bars, 11,477 s at ``-j 7`` (03:58 to 07:10)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 1029 s
    PASS  electrical   13 of 13 items passed, 2010 s
    PASS  parasitics   3 of 3 items passed, 2013 s
    PASS  corners      11 of 11 items passed, 2042 s
    PASS  slack        42 of 42 items passed, 2057 s
    PASS  crossings    8 of 8 items passed, 2258 s
    PASS  coverage     3 of 3 items passed, 3073 s
    PASS  bench        16 of 16 items passed, 3171 s
    PASS  macros       15 of 15 items passed, 3277 s
    PASS  power        4 of 4 items passed, 4090 s
    PASS  exceptions   3 of 3 items passed, 4143 s
    PASS  clocks       16 of 16 items passed, 4144 s
    PASS  constrained  19 of 19 items passed, 4145 s
    PASS  sdc          21 of 21 items passed, 4147 s
    PASS  lvs          7 of 7 items passed, 4154 s
    PASS  routing      6 of 6 items passed, 4293 s
    PASS  ir           2 of 2 items passed, 4783 s
    PASS  gatesim      24 of 24 items passed, 4870 s
    PASS  rtl          7 of 7 items passed, 5971 s
    PASS  mutants      2 of 2 items passed, 6840 s
    PASS  drc          3 of 3 items passed, 11477 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS wse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are the fifth pass's and the release run's of ``73f1ff4``:
setup +31.7 ps at SS, hold +2.6 ps at FF, 431.4 mW, 7,846 points a
kcycle, 69,175 synthesized cells. The DRC check ran on the default draw of
430 of the die's 2,150 windows (the record of the top's DRC seeds gives
the other draws); it notes 278,642 markers in 15 rules that stock blocks
break too, which it does not judge. The ``levels`` check read the
partition's release run of ``73f1ff4``.

Top, revision B
---------------

Whole run at the release bars, 12,287 s at ``-j 7`` (03:58 to 07:23)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 184 s
    PASS  design       14 of 14 items passed, 215 s
    PASS  crossings    9 of 9 items passed, 844 s
    PASS  equiv        6 of 6 items passed, 1978 s
    PASS  frozen       11 of 11 items passed, 2061 s
    PASS  electrical   13 of 13 items passed, 2615 s
    PASS  parasitics   3 of 3 items passed, 2622 s
    PASS  slack        42 of 42 items passed, 2641 s
    PASS  corners      11 of 11 items passed, 2667 s
    PASS  coverage     3 of 3 items passed, 3642 s
    PASS  macros       15 of 15 items passed, 4179 s
    PASS  lvs          7 of 7 items passed, 4380 s
    PASS  bench        16 of 16 items passed, 4578 s
    PASS  power        4 of 4 items passed, 5060 s
    PASS  exceptions   3 of 3 items passed, 5337 s
    PASS  clocks       16 of 16 items passed, 5340 s
    PASS  constrained  19 of 19 items passed, 5340 s
    PASS  sdc          21 of 21 items passed, 5341 s
    PASS  routing      6 of 6 items passed, 5659 s
    PASS  gatesim      24 of 24 items passed, 5837 s
    PASS  rtl          6 of 6 items passed, 6004 s
    PASS  ir           2 of 2 items passed, 6011 s
    PASS  mutants      2 of 2 items passed, 8405 s
    PASS  drc          3 of 3 items passed, 12287 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS wse_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

This is revision B's top's first whole run to end. Setup +28.3 ps at SS,
hold +2.6 ps at FF, 431.4 mW, 7,850 points a kcycle, no cell added,
removed, resized or moved, and no change in placement, base layers, clock
tree, pins or outline against revision A's routed layout. The DRC check
ran on the default draw of 430 of 2,150 windows and notes 278,736 markers
in the 15 rules that it does not judge. The ``levels`` check read revision
B's partition release run of ``73f1ff4``.

Mutants
-------

The testbench now catches mutant 27 of revision A's draw (28 of revision
B's, the same change), partition 0's clock-gate enable held on, in its
``reset_clk`` run. That brings the ``all`` draw to 26 of 30 at both
revisions (86.7%, bar 85%), with one mutant proved equivalent in each.
The four survivors are those that the record of the top's mutant survivors
of 2026-12-22 explains: 14 (a queue term of partition 0's input activity,
covered by ``job_active`` whenever the top sends tokens), 17 (a chain
position whose held word is never used, proved), 25 (26 in revision B's
draw; a bit of the snoop's offset that is always 0, proved) and 30 (the
read side's aux credit term, which never acts outside a job). The control
draw gives 18 of 20 in revision A (97 and 100 survive, 95 equivalent) and
19 of 20 in revision B (100 survives, 95 equivalent).

Revision B's idle power
-----------------------

The own power check for revision B (``make check-power-revb
POWER_STAGE=6_final``) ran to its end on the same layouts at commit
``73f1ff4``, from 02:29 to 04:21, and passes::

                 load    clock      seq     comb       idle    clock      seq     comb  idle/load
    u_part0    40.690    9.654   24.120    6.919      2.097    0.897    1.177    0.023       5.2%
    u_part1    41.604    9.656   24.424    7.522      2.097    0.897    1.177    0.023       5.0%
    u_part2    40.991    9.658   24.223    7.106      2.097    0.897    1.177    0.023       5.1%
    u_part3    40.618    9.659   24.124    6.830      2.097    0.897    1.177    0.023       5.2%
    top        31.715    7.336   14.403    9.975      2.001    1.003    0.978    0.021       6.3%
    engine    195.087   45.957  111.266   37.941     10.379    4.583    5.687    0.113       5.3%
    PASS power: idle within 15% of full load for each partition, the top's own cells and the engine

Standard-cell power in mW with parasitics, the SRAMs and partition views
left out; the workload passed on revision B's netlists at 7,856 points a
kcycle. The engine's figures equal the sum of its parts to within 0.3% in
the load window and 0.1% in the idle window.
