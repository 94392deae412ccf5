Top-level mutants against the release bar
=========================================

At a release the top's mutants check must catch 26 of the 30 mutants of its
``all`` draw and 14 of the 20 of its control draw. The last whole run
(record ``2026-12-21-signoff-pass-3.rst``) caught 25 and 18. This record
takes each of the five survivors of the ``all`` draw in turn, repeats its
run, and looks for a port sequence that exposes it. None was found, and for
each the reason is given below. Two cases were added for survivors of the
``--seed 2`` draw, which both catch.

Survivors of the default draw
-----------------------------

Every survivor's saved run (the ``workload`` run with ``+signoff_mutant=N``)
was repeated, and then all twelve runs were repeated with each survivor and
with none. For 14, 17, 25 and 30 the whole printed log of every run,
job lengths and STARVE_CYCLES included, is the same as without a mutant.
For 27 only the timing differs, and every run passes.

====== ================================ =========================================
mutant place and change                 why no port test catches it
====== ================================ =========================================
14     ``wse_part_in.v`` line 287,      it changes only cycles with a token at
       ``u_part0.u_in.active`` keeps    partition 0 outside that partition's job,
       only the aux queue term          which the top never produces
17     ``wse_brick_chain.v`` line 36,   the held word reaches the chain's head
       bit 25 of the held last          only in cycles whose feed frame is not
       position of z chain 3 in         valid (proved on the chain)
       ``u_part3`` stuck at 1
25     ``wse_rd_snoop.v`` line 250,     every offset is a multiple of 8, so the
       ``out_bit_a[1]`` stuck at 0      bit is 0 from the second clock on (proved)
27     ``wse_part.v`` line 88,          only keeps partition 0's clock running
       ``u_part0`` clock-gate enable    when idle, which moves its frame phase and
       always on                        so the job's timing
30     ``wse_top.v`` line 219,          only keeps the read side's clock running
       ``|part_aux_credit`` inverted    when idle, where its registers hold
       in ``rd_work``
====== ================================ =========================================

Mutant 14 removes the current-field port register, the aux port register
and the current-field queue from ``inputs_active``. The partition's clock
enable still holds ``job_active``, ``start_q``, the wake count, the reset,
the encoder and the output terms, so the mutant differs only when a token
sits at partition 0 while none of these is set. Inside the top, the
partition's ``cur_`` and ``aux_`` ports are driven by the dispatch alone.
It sends tokens only for the records of a running job, after their reads
have returned. The partition's ``job_active`` rises two cycles after the
dispatch's ``job_start`` (through ``cfg_start`` and ``start_q``), before any
read can return, and falls only after ``input_done``, which needs every
current-field token of the job, and after the last sweep, which needs every
aux token. An ``rst_n`` abort resets the dispatch's outputs and the port
registers at the same edge and the queues one edge later, with the clock
enabled by the reset term. Queued current-field tokens behind held-back aux
data, stalls on R and long uneven latencies (the ``stalls`` run and the
extra memory settings below) all fall inside the job. The partition's own
bench reaches the mutant with a stray token, which sets ``sts_error``, but
the top leaves the partitions' ``sts_error`` unconnected.

A copy of the testbench kept outside the project, which reads the design's
internal signals, counted the cycles in which mutant 14 or 30 would drop a
term that the original's clock enable holds (for 30, an aux credit with no
other read-side work). There were none in the twelve runs, nor in ``stalls``
with read latencies up to 2,000 cycles and 70% of cycles without an R beat,
nor in ``tiles_3x3`` with whole bursts at latencies up to 600 cycles. With
``job_active`` left out of the other terms, the same count for mutant 14
gives 259 cycles in ``workload`` and 998 in ``reset_clk``, so the count does
see the tokens and it is ``job_active`` that covers them.

In mutant 17, bit 25 of the chain's last position is set in every cycle
without a load, so the position no longer holds its word. The chain is
loaded in capture phase 1 of every frame whose ``zypv`` bit is set, and the
lanes take its head only while ``feed_valid`` is high, which is the capture
frame four cycles later. A word loaded in the last position reaches the head
five edges after the load, still correct. The damaged copy would reach it a
cycle later, in the next frame, which is either reloaded first (its
``zypv`` bit set) or not fed (its bit clear). This was proved with SymbiYosys
(``smtbmc yices``, k-induction) on a miter of the chain as written and the
chain with the change, both with ``EXTRA = 2``, driven by a free-running
phase, a ``zypv`` bit chosen freely for each frame and free words and zero
flags. The two heads are equal in every cycle that the feed takes. The same
miter with the head taken one cycle early fails at step 7.

Mutant 25 holds bit 1 of the first beat's start bit at 0. The start bits are
0 or ``8 i + 16 S`` for the run's first block ``i``, so the bit is always 0
once stage 4 and the output register have been loaded, two clocks after the
clock starts and long before ``out_valid`` can rise. A SymbiYosys proof on
``wse_rd_snoop`` with free inputs (k-induction) shows ``out_bit_a[2:0]`` at 0
from the second clock on, and the same check on bit 3 fails.

Mutants 27 and 30 only add clock edges. With 27 the partition's clock runs
while the original gates it off. The frame phase counter, which is reset
only by ``rst_n``, counts on those edges, so partition 0 starts each job at
another phase of its four-cycle frame and the job's timing changes
(``workload`` 10,933 cycles, 7,723 points a kcycle and 1,364 starve cycles,
against 10,992, 7,846 and 1,431). The data written, the beat counts and
STATUS are those of the original. The original's own phase at a job's start
depends on the jobs before it, and the specification sets no job length to
the cycle, so no check of the ports can tell the two apart. With 30 the read
side's enable is high in every cycle without an aux credit. Aux credits
return only while ``job_active`` is high, so the mutant's enable is high
whenever the original's is (the count above found no aux credit outside a
job). The extra idle edges are not seen at the ports. In all twelve runs the
job lengths, beat counts and STARVE_CYCLES are exactly those of the
original. This was not proved.

Memory behaviour tried
----------------------

The saved bench of the last whole run was run with 14, 17, 27 and 30 in the
``stalls``, ``tiles_3x3`` and ``tiles_1x2`` runs with these additions: read
latency up to 1,000 and 2,000 cycles, 70% and 90% of cycles with no R beat,
bursts returned whole (``+interleave=0``) at a latency of up to 600 cycles,
and seeds 2 to 6. Every run passed.

Cases for the ``--seed 2`` draw
-------------------------------

The ``--seed 2`` draw had left five survivors in ``all`` and two in control
after the ``rate_burst`` case. Two of them are now caught.

``prev_slot`` (in the ``errors`` run, first after power-up) fails the table
of previous-field record (0, 0, 10) of a one-tile job of twelve planes. The
previous-field unpacker queues one descriptor per table in a ring of sixteen
slots, each behind a clock gate, and its write pointer is reset only by
``rst_n``. That table is the eleventh after power-up, so its error flag is
held in slot 10. The survivor that never enables that slot's gate
(``wse_rd_fifo.v`` line 47) now hangs the run: no interrupt within 24,736
cycles. The case has to come first, because any job before it moves the
pointer.

``lane_carry`` (in the ``decerr`` run, after ``coefs_2x2``) holds one value
in each field (U = -1136, P = 2 U, velocity 32000) with coefficients (373,
99, -3737, -2159, 9933), found with a bit-level copy of the lane's Booth rows
and carry-save trees beside the reference model. At the 1,600 points of
plane 4 whose neighbours all lie in the field, the distance 1 to 3 products
carry into bit 6 of the accumulator tree and the sum lies within 64 of a
rounding step, so a lost carry moves g by one. The survivor in
``u_part2.u_lane0.u_acc`` (``wse_lane_csa.v`` line 32) now fails with 24 of
9,344 image beats wrong. In ``coefs_2x2`` the same carry occurred at 9 of
13,824 points and never changed g.

The RTL passes both cases. The other survivors of that draw were repeated in
all twelve runs. Every run passes, and all but 15 give the original's log
exactly:

- 8, bit 2 of the write linger count's reset value. The value is replaced
  at the first edge after reset, where ``reset_hold`` is high, and is read
  only as not zero, ORed with ``reset_hold``.
- 15, bit 4 of a region's use count in the write combining buffer flipped
  in each cycle. The real count stays below 16, so the packer sees a full
  region every other cycle and waits. Only the timing changes (the
  ``workload`` job takes 10,904 cycles against 10,992).
- 28 and 101, the read manager's busy term and the return buffer's empty
  term. Both reach only ``rd_idle``, which feeds only the read side's clock
  enable, and ``job_active`` holds that enable for the whole job.
- 106, the reset term of ``lower_sent`` in ``u_part3``'s brick buffer. The
  reset clears the spare flags of all six banks, so ``aligned_ready`` is
  high at the next edge and clears the flag, and ``aligned_valid``, reset at
  the same edge, is low in between.

Results
-------

All measurements were made with ``--only design,bench,coverage,mutants``.
``--release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs every
check: drop --only``). The top has no extra bench, so the release bars and
the figures are the same.

The first run (``build/so_h2_rel0``, 27 minutes at ``-j 3``) was made on
``2d432c5``, the second (``build/so_h2_rel1``) and the ``--seed 2`` run
(``--only mutants --seed 2 -j 3``, ``build/so_h2_seed2``) with both cases.
Both default-draw runs end with the same mutants line::

    OPEN  mutants      1 of 2 items passed, 1676 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 1226 s      (--seed 2)

=========================== ====================== ======================
check                       before                 after
=========================== ====================== ======================
design                      PASS, 14 of 14         PASS, 14 of 14
bench                       PASS, 16 of 16         PASS, 16 of 16
runs' wall time             3.9 s together         5.9 s together
coverage, lines             99.615%                99.615%
coverage, branches          99.244%                99.244%
mutants, ``all``            25 of 30 (open)        25 of 30 (open)
mutants, control            18 of 20               18 of 20
``--seed 2``, ``all``       25 of 30               27 of 30
``--seed 2``, control       18 of 20               18 of 20
=========================== ====================== ======================

The ``--seed 2`` figures before the cases come from the run after
``rate_burst`` described in record ``2026-12-21-signoff-pass-3.rst``, whose
list of mutants gives 18 of 20 in control. With the new
cases the ``errors`` run catches 13 and the ``decerr`` run 22. The default
draw stays at 25 of 30, one short of the bar, and the top's mutants stay on
the pending list. ``signoff run signoff/wse_part.toml --only design,bench
-j 1`` passes with the two new case folders in the partition's data list
(15 of 15 runs).

What was not run or not checked
-------------------------------

The gate-level check was run with ``--only gatesim -j 1`` (``build/so_h2_gate1``)
on a netlist synthesized from this tree (``make LEVEL=wse_top synth``). All
twelve runs pass on it from seeds 1 to 3 and from all ones. The final
netlist is not in this build, so the check ends ``ERROR gatesim 12 of 13
items passed`` with ``files.def: there is no file
build/wse_top/6_final.def``, and the runs were not made on the final
layout. The comment above ``test_errors`` in the testbench was reworded
after these runs. No release run (``--release``) was made, and the
partition's coverage and mutants were not measured with the new cases.

The arguments for mutants 14, 27 and 30 rest on reading the RTL and on the
simulations above. No formal proof at the top level was attempted, and the
proof of mutant 17 covers the chain with an abstract frame sequencer, not
the brick's own frame engine.
