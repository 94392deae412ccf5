Release run of commit 73f1ff4
=============================

``make signoff`` was started on a clean checkout of commit ``73f1ff4`` with
an empty ``build/``, on a machine that had not built the design. It judges
every configuration at the release bars (``--release``), under which a
pending row does not hold a miss open: the miss fails the run. The commit
holds the fifth pass's design and flow; it adds revision B's idle power to
the own checks.

Runs
----

#. Layouts. Both levels of revision A from the RTL to GDS with their final
   views, then revision B of both levels by the spare-cell change on
   revision A's routed databases, in 44 minutes (19:47 to 20:31). The flow's
   timer gives the fifth pass's figures at both levels: partition +21.3 ps
   setup and +6.9 ps hold, 91,333 cells, 2,419 hold buffers; top +3.5 ps and
   +5.3 ps, 90,910 cells, 3,278 hold buffers; 0 overflow and 0 routing DRC.
#. The partition's whole run at ``-j 10``, beside the layouts and, later,
   the hand-off of both revisions (record of the hand-off of 2026-12-22).
#. The top's whole run at ``-j 8``, beside the hand-off's flat timing.
#. ``make signoff`` then goes on one configuration at a time. To finish
   in the time available, its loop was stopped by hand while the top's run
   went on, and the remaining steps were started by hand with the same targets
   and flags: ``make signoff-level-wse_part_revb SIGNOFF_CORES=4`` beside the
   top's run, ``make own-checks`` with the final stages beside both, and
   ``make signoff-level-wse_top_revb SIGNOFF_CORES=8`` once the top's run
   had ended. So this is not one ``make signoff`` from end to end, and each
   run's time counts the machine's other work.

Partition, revision A
---------------------

Whole run at the release bars, 3,153 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 456 s
    PASS  gatesim      16 of 16 items passed, 821 s
    PASS  power        3 of 3 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1609 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +23.7 ps at SS, hold +6.3 ps at FF, 92.98 mW, IR drop 0.46% on VDD
and 0.58% on VSS, lines and branches 98.0% and 98.0%, mutants 28 of 30
and 18 of 20: the fifth pass's figures to the last digit.

Top, revision A
---------------

Whole run at the release bars, 9,126 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1278 s
    PASS  bench        16 of 16 items passed, 1527 s
    PASS  power        4 of 4 items passed, 3258 s
    PASS  gatesim      24 of 24 items passed, 3732 s
    PASS  ir           2 of 2 items passed, 3834 s
    FAIL  mutants      1 of 2 items passed, 5540 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 9126 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL wse_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Every check passes but the mutants, whose five survivors (14, 17, 25, 27
and 30) are those of the record of the top's mutant survivors, with their
pending row and its reason. At the release bars the row no longer holds
the miss open, so the run fails on it alone. This is the top's first whole
run since the removal of the IR row, and the one miss is the pending one.
The figures are the fifth pass's: setup +31.7 ps at SS, hold +2.6 ps at
FF (``u_part1`` into the packer's queue ``in_token[71]``), 431.4 mW, IR
drop 0.83% on VDD and 0.81% on VSS, 7,846 points a kcycle, lines and
branches 99.6% and 99.2%, mutants 18 of 20 in control. The DRC check ran
on the default draw of 430 of the die's 2,150 windows.

Revision B
----------

Revision B's partition, whole run at the release bars, 5,590 s at ``-j 4``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 727 s
    PASS  slack        36 of 36 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 3560 s
    PASS  gatesim      18 of 18 items passed, 4012 s
    PASS  drc          3 of 3 items passed, 5484 s
    PASS  mutants      2 of 2 items passed, 5590 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wse_part_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is revision B's first run at the release bars. Setup +23.9 ps at SS,
hold +6.3 ps at FF, 92.98 mW, IR drop 0.46% and 0.58%, lines and branches
98.2% and 98.2%, mutants 28 of 30 and 19 of 20 by the port testbench on
revision B's cases, no cell added, removed, resized or moved, and no
change in placement, base layers, clock tree, pins or outline.

Revision B's top, whole run at the release bars at ``-j 8``, started once
the top's revision A run had ended, beside the own checks. When this record
was written, about two hours after its start, 26 checks had passed and one
had failed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 529 s
    PASS  frozen       11 of 11 items passed, 995 s
    PASS  equiv        6 of 6 items passed, 1303 s
    PASS  slack        42 of 42 items passed, 1346 s
    PASS  bench        16 of 16 items passed, 2076 s
    PASS  coverage     3 of 3 items passed, 2794 s
    PASS  lvs          7 of 7 items passed, 3795 s
    PASS  power        4 of 4 items passed, 4629 s
    PASS  gatesim      24 of 24 items passed, 4718 s
    PASS  ir           2 of 2 items passed, 4958 s
    PASS  rtl          7 of 7 items passed, 5918 s
    FAIL  mutants      1 of 2 items passed, 6388 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

with size, placement, structure, design, grid, parasitics, electrical,
corners, exceptions, constrained, clocks, sdc, macros and routing passed as
well. The mutants' survivors are revision A's five (the same mutations,
numbered 14, 17, 26, 28 and 30 in this draw), on the pending list. The
crossings check, which failed in the fifth pass's run on the entry that
named the starve flag by its RTL name, passes in a whole run. The drc check
was still running and could not end before this record had to be written,
so the run's last line is not here; with the mutants failed, it cannot end
in SIGNOFF PASS.

Own checks
----------

``make own-checks`` with the final stages was started beside the
partition's revision B and the top's runs. Its loop was stopped by hand
during the idle-power check, which went on alone, and the remaining checks
were run by hand with the same targets, side by side: revision B's idle
power, both XORs, the spares, the floorplan and the IR sum. Results:

=================== ========================================================
check               result
=================== ========================================================
reset               PASS, every control output known after both resets
scan                PASS, 4 and 8 chains shift out after exactly their
                    lengths (4,771 to 4,772 and 399 to 14,691 flops)
SLVT share          PASS, 0.0% at both levels
idle power, A       PASS, idle 5.0 to 5.2% of full load per
                    partition, 6.3% top, 5.3% engine (7,856 points a
                    kcycle on the netlists)
idle power, B       not finished: the workload passed on revision
                    B's netlists (7,856 points a kcycle) and both
                    windows were dumped and read; the analysis had
                    not ended when this record was written
spares              PASS, 260 and 332 spare flops, all scan flops clocked
                    ahead of every clock gate
floorplan           PASS at both levels at floorplan and placement, channels
                    10.79 um, spares 2.52% and 2.41% of cell area, every cell
                    within 25 um of a set
IR sum              PASS, 1.41% per rail as an upper bound (0.58% + 0.83%)
XOR, partition      PASS, 0 differences on 16 layers below M1
XOR, top            PASS, 0 differences on 16 layers below M1
flat timing         not run here; see below
=================== ========================================================

The own check of flat timing (``make check-flat``) was not run in this
run, for want of time. ``make handoff-flat`` runs the same script on the
same final netlists and SPEF, with setup at FF added, and passed on these
layouts (record of the hand-off of 2026-12-22): setup +3.5 ps at SS and
hold +5.3 ps at FF.

Verdict
-------

============== =================================================
configuration  verdict at the release bars
============== =================================================
wse_part       SIGNOFF PASS
wse_top        SIGNOFF FAIL, on the mutants alone (25 of 30)
wse_part_revb  SIGNOFF PASS
wse_top_revb   mutants failed (25 of 30); drc had not ended
============== =================================================

Release 1.0 is not stated. It needs SIGNOFF PASS of all four
configurations in one run, and the top's mutants (25 of 30 against a bar
of 26) stay on the pending list after three attempts, with their cause
(record of the top's mutant survivors). The hand-off views of both
revisions were written and read back from these layouts (record of the
hand-off).
