Partition mutants at the release bars
=====================================

The partition's design testbench was the engine's testbench, with the
partition at ``dut.u_part0``, and the port testbench ``tb/wse_part_tb.sv``
ran beside it as an extra bench. A release counts the design testbench
alone, and by it the partition caught 23 of the 30 mutants of the ``all``
draw and 11 of the 20 of the ``control`` draw, against bars of 26 and 14.
``signoff run signoff/wse_part.toml --only design,bench,coverage,mutants
-j 4`` on commit ``2d432c5`` (``build/so_h1_rel0``) drew the same mutants
as the last whole run and gave the same verdicts::

    PASS  mutants      2 of 2 items passed, 493 s
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
            note: control: 55.0% by the design's own bench alone, which is what binds at a release

The release option could not be used for this: ``signoff run ... --only
... --release`` stops with ``SIGNOFF ERROR: a release runs every check:
drop --only``. The figures by the design testbench alone come from the
notes above.

Cause
-----

Twelve mutants were caught by the port testbench and by no run of the
engine's. Six of them change only ``sts_error``: the kept-token count
(97, 104, 110), the velocity-token count (22, 103) and the stray-token
flag (98) feed ``count_error`` alone. One (106, ``sts_busy`` inverted)
changes only ``sts_busy``. The top leaves every partition's ``sts_error``
unconnected and uses ``sts_busy`` only in ``wr_work``, the enable of the
write side's clock gate, and it never sends a wrong token count or a
stray token. No case of the engine's testbench can reach these mutants.
With 96 and 101, which no allowed input exposes (see below), eight of the
control draw stay out of its reach, where the bar allows six, so the
engine's testbench cannot carry the partition through a release.

Fix
---

The port testbench is now the partition's design testbench
(``designs/wse_part.json``), and the extra-bench entry is removed. It
gained a run ``test=workload``: the case ``load`` (partition 0 of a job
of the engine workload's size, scales and coefficients, 4 x 2 tiles of 16
planes, two groups computed) at full rate, with no input gaps and every output credit
returned in the next cycle. It prints ``points_per_kcycle``, ``cycles``,
``starve_cycles`` and the power window ``load_start_ns`` and
``load_end_ns``, which ``[power]`` already names, and fails below 1,980
points a kcycle (with 50% input gaps it gave 1,554 and failed, and with
output credits held back 1,974 and failed). The testbench has eight
runs, and they take about 0.5 s together in Verilator (0.15 s for the
workload).

``signoff run signoff/wse_part.toml --only design,bench,coverage,mutants
-j 4`` on the new testbench (``build/so_h1_m1``)::

    PASS  bench        11 of 11 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 454 s
    figures: bench_points_per_kcycle=2000 bench_cycles=10236 bench_starve_cycles=977 bench_load_start_ns=1320 bench_load_end_ns=10248

With no extra bench left, these counts are the ones that a release
applies. The same command with ``lock`` added, CI's function checks, was
run again on the committed testbench before the throughput check
(``build/so_h1_final``, 542 s) and after it (``build/so_h1_final2``, 479
s). Both gave the same verdict for every mutant, the same coverage and the
same figures.

============================== ================== ==================
figure (design testbench)      engine's testbench port testbench
============================== ================== ==================
``all`` caught                 23 of 30           28 of 30 (bar 26)
``control`` caught             11 of 20           18 of 20 (bar 14)
lines covered                  98.7%              98.0% (bar 90%)
branches covered               98.5%              97.95% (bar 90%)
``all`` survivors              4, 14, 17, 22,     14, 25
                               25, 26, 29
``control`` survivors          96, 97, 98, 101,   96, 101
                               103, 104, 106,
                               108, 110
============================== ================== ==================

Each of the twelve was run again in every run of the new testbench, with
the compiled model of ``build/so_h1_m1`` and ``+signoff_mutant=N``:

========== ============================================== =====================
mutant     change                                         runs that fail
========== ============================================== =====================
4          Booth ``high & ~middle`` stuck at 0 in          ``digits``
           ``coef_recode[3]``
17         ``nz_q[8]`` stuck at 1 in the empty-job test    ``errors``
22, 103    bits 3 and 4 of the velocity count stuck at 1   all eight
26         ``left[26]`` stuck at 1 in an aligner overflow  ``ring``, ``signs``,
           test                                            ``walk``
29         Booth digit 6 ``high`` inverted in              ``signs``
           ``coef_recode[3]``
97, 104,   kept-token count                                all eight
110
98         stray flag set at every start                   all eight
106        ``sts_busy`` inverted                           all eight
108        bit 4 of the next ``load_z`` stuck at 0         ``deep``
========== ============================================== =====================

``deep`` is the only case of more than 16 planes and ``errors`` the only
run that starts a job with a size of zero. Mutants 4 and 29 each depend on
one Booth digit in one place, which only the patterned coefficients of
``digits`` and of ``signs`` reach.

Survivors
---------

All four pass every run with the mutant on. Three change no port in any
cycle:

- 14, ``wake_count`` never counts down after reset. The count feeds only
  ``gate_enable``, which then stays high, so the partition's clock is never
  gated. This costs power only.
- 25, bit 3 of ``aux_sum + 7`` stuck at 1 where ``mod6`` compares it with
  6 for ``vel_turn``. ``aux_sum`` is a column of at most 7 plus twice a row
  of at most 7, so ``aux_sum + 7`` lies between 7 and 28 for every ``aux_bidx``,
  and the comparison is true with or without the stuck bit.
- 101, ``column_or_slot`` and ``column_or_zero`` load in every cycle
  rather than only at a block's fourth column. ``need_slot`` and
  ``need_zero`` take them one cycle after that column in both cases, and
  they are read only in the next cycle, when ``need_valid`` is high.

The fourth, 96, makes ``part_index_q`` follow ``cfg_part_index`` in every
cycle rather than load at ``cfg_start``. It shows only if
``cfg_part_index`` moves during a job, which the interface rules out (the
settings are stable from the start until the job completes) and the top
never does, since it ties the pin to the instance's number. No run was
written for it.

Other effects
-------------

``signoff run signoff/wse_part.toml --only design,bench,gatesim -j 4``
passed before the throughput check (``build/so_h1_gs``, 383 s) and after
it (``build/so_h1_gs2``, 288 s): 16 of 16 items, every run on the
synthesized and the final netlist from three random starts and from all
ones.

The partition's recorded figures change with the testbench. The
``bench_`` figures are now those of the partition at full rate
(``bench_points_per_kcycle`` 2,000 in place of the engine's 7,846, and
the read, write and idle figures are no longer printed), and
``power_mw`` is taken over the new load window. ``signoff run signoff/wse_part.toml
--only design,bench,power -j 4`` (``build/so_h1_pw``, before the
throughput check, which changes no activity) passed and gave the
partition's power over the new window:

==================== ==================== ====================
figure (TT)          engine's workload    port workload
==================== ==================== ====================
window               6,887 to 11,584 ns   1,320 to 10,248 ns
``power_mw``         84.76                92.83
combinational (mW)   6.65                 11.67
switching (mW)       12.90                17.05
memories (mW)        44.70                45.05
==================== ==================== ====================

The port workload runs at 2,000 points a kcycle against about 1,960 for
each partition in the engine (7,846 over four), and its fields differ:
the port cases add noise of an eighth of the amplitude to the current and
previous fields. Which of the two raises the combinational power was not
measured. The next whole sign-off of the partition needs
``--record``. The top's ``levels`` check reads
that whole run, which was not made here. The own checks take the engine's
testbench from the top's design file and do not change.

Not run
-------

No whole sign-off and no ``--release`` run of either level were made, so
the ``levels``, ``goals`` and ``record`` checks were not run. Of ``make
ci``, only ``model-check``, ``cases-check`` and the partition's function
checks were run, all passing; ``cases-check`` also failed, as it must, on
a changed line of ``part/ring/out.hex``. Synthesis, the partition's flow
to placement and the top's function checks were not run, since none of
their inputs changed.
