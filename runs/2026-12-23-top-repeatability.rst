Top-level mutants: a job's timing after a reset
===============================================

At a release the top's mutants check must catch 26 of the 30 mutants of its
``all`` draw. After three attempts it caught 25 (record of the top's mutant
survivors of 2026-12-22). This record is a fourth attempt, on survivor 27
of revision A's draw, which is survivor 28 of revision B's: ``wse_part.v``
line 88, ``~reset_n`` stuck at 1 in ``u_part0.gate_enable``, so that
partition 0's clock-gate enable is always on.

The earlier record found that this mutant changes only the job's timing,
and left it because the specification set no job length to the cycle. That
is still so. What the design does guarantee is that its timing does not
depend on when a job is started: every gated unit's registers hold while
its clock is off, so the engine's state at a start is the same however long
it was idle before. The mutant breaks this. Partition 0's frame phase
counter, which only ``rst_n`` clears, then counts through the idle cycles,
and the job starts at another phase of the four-cycle frame.

Change
------

The specification (Clocks, resets and modes) now states the property: after
``rst_n``, with the same memory responses, every AXI transfer of a job
comes at the same ``clk`` cycle counted from its first read request,
however many cycles after the reset's release the job is started.

The engine's testbench checks it in its ``reset_clk`` run, after that run's
abort and restart. The one-tile case ``tiles_1x1`` is run four times. Each
time ``rst_n`` alone is held low for 20 ``clk`` cycles and released 0.29 ns
after the ``k``-th ``clk`` edge (``k`` = 0 to 3) that follows a ``pclk``
edge. The job is started eight ``pclk`` cycles after that edge, so it
starts 0 to 3 cycles sooner after the release. The memory's latencies are
fixed for these jobs (reads 32 cycles, write responses 16, every ready high,
no gaps, bursts returned whole in order), so that no random draw moves a
transfer. The memory model records the cycle of the first read request and
folds every AR, AW, W, R and B handshake into a hash of its channel and its
cycle counted from that request. Each job is checked as every other job is
(STATUS, the whole image, the tables), and the four jobs must give the same
length from the first read request to the last write response and the same
hash. No design file changed.

Runs
----

The testbench of commit ``a723c42`` was built with the mutants check's
instrumented netlist of the release run of commit ``73f1ff4``
(``+verilator+seed+1 +verilator+rand+reset+1``), and its ``reset_clk`` run
repeated with no mutant and with each of the five survivors:

=========== ==================================== ====================
mutant      cycles, first read to last response  verdict
=========== ==================================== ====================
none        2,631 at every start, one hash       BENCH PASS
27          2,633, 2,634, 2,631 and 2,632        BENCH FAIL
14, 17, 25, 2,631 at every start, one hash       BENCH PASS
and 30
=========== ==================================== ====================

The first read request came 17 cycles after the start in every job. With
no mutant, the run gives the same figures and hash with the bench seeds 2
and 3 and the simulator's random start values 2; the mutant's failure is
the check seen to fail on a bad input.

``signoff run --only design,bench`` on the commit passes on both
revisions: revision A's ``reset_clk`` run gives 2,631 cycles and one hash
for all four starts in 1.4 s of wall time, revision B's 2,630 cycles and
one hash in 3.1 s (that run also holds revision B's STARVED cases). The
other runs' figures are those of the earlier release run.

Result
------

In the whole runs of commit ``10dc6af`` at the release bars (record of
both tops at the release bars of 2026-12-23), the mutants check catches
the mutant in the ``reset_clk`` run at both revisions (revision B's run:
2,632, 2,633, 2,630 and 2,631 cycles), and the ``all`` draw reaches 26 of
30 at both, which passes the bar of 26. The four survivors left are those
of the earlier record. The CI run of commit ``668b873``, whose
``--only lock,design,bench,coverage,mutants`` at the top has no pending
row left to hold a miss open, passes its mutants check too.
