Third sign-off pass: both levels from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
commit ``5931b95`` with an empty ``build/``, on a machine that had never
built the design. It rebuilt both levels from the RTL to GDS, ran the
partition's whole sign-off at ``-j 10`` beside the top's layout, then the
top's whole sign-off at ``-j 14``, then the project's own checks. It is the
first top run to reach a verdict: the one of the second pass (record
``2026-12-21-signoff-pass-2.rst``) was stopped before its DRC check ended.

Layouts
-------

Each stage ran with pinned thread counts. The layouts came out as those of
the second pass: the same slack, the same hold-buffer counts, and the
same picture (``doc/wse_top_route.png`` did not change).

============================ ======================= =======================
figure (flow's own timer)    wse_part                wse_top
============================ ======================= =======================
setup WNS at SS, 6_final     +26.5 ps                +87.8 ps
hold WNS, 6_final            +10.7 ps                +7.8 ps
hold buffers                 3,484                   7,046
global-route overflow        0                       0
detailed-route DRC           0                       0
============================ ======================= =======================

Partition
---------

Whole run, 1,586 s at ``-j 10``::

    PASS  slack        36 of 36 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 743 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  sdc          20 of 20 items passed, 1586 s
    SIGNOFF PASS wse_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``--record`` wrote the same 28 figures as the second pass's run
(``runs/signoff.csv`` did not change for ``wse_part``).

The mutants and coverage checks count the partition's port bench beside
the engine's bench. Their notes give the figures by the engine's bench
alone, which is what binds at a release: 76.7% of all mutants and 55% of
control mutants (bars 85% and 70%), and 98.7% of lines and 98.5% of
branches. No release run was made; by these notes the partition's would
fail its mutants check.

Top
---

Whole run, 2,529 s at ``-j 14``::

    OPEN  size         1 of 2 items passed, 33 s
            fail cells: 69329 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  electrical   13 of 13 items passed, 334 s
    PASS  slack        42 of 42 items passed, 353 s
    PASS  routing      6 of 6 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  sdc          21 of 21 items passed, 1224 s
    PASS  power        4 of 4 items passed, 1332 s
    OPEN  mutants      1 of 2 items passed, 1350 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  lvs          7 of 7 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  rtl          7 of 7 items passed, 1725 s
    PASS  drc          3 of 3 items passed, 2529 s
            note: the deck ran on 430 of the die's 2150 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN wse_top (not signed off): 27 passed; open: mutants, size; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +95.3 ps at SS and hold slack +8.5 ps, power 399.4 mW,
and the sustained rate 7,846 points a kcycle; ``--record`` added the
top's 29 figures to ``runs/signoff.csv``. The two open checks are the ones
listed in ``signoff/pending`` with their figures; the run's own notes name
the five surviving mutants of the ``all`` draw:

- 14, ``wse_part_in.v`` line 287, the queue term of ``u_part0.u_in.active``
  stuck at 0: this signal feeds only the partition's clock-gate enable;
- 17, ``wse_brick_chain.v`` line 36, one bit of the last position of a z
  chain in ``u_part3``, which the next frame reloads before the lanes use it;
- 25, ``wse_rd_snoop.v`` line 250, ``out_bit_a[1]`` stuck at 0: the offsets
  that reach it are multiples of 8;
- 27, ``wse_part.v`` line 88, the reset term of ``u_part0.gate_enable``:
  only the partition's clock gate;
- 30, ``wse_top.v`` line 219, the ``|part_aux_credit`` term of ``rd_work``
  inverted: the read side's clock-gate enable.

No new test was written for them in this pass.

Project's own checks
--------------------

All of them passed, on the final layouts of this run
(``OWN_CHECK_STAGES`` of the ``signoff`` target)::

    PASS reset: every control output is known after both resets
    PASS scan wse_part: every one of 4 chains shifts its pattern out after exactly its length (4771, 4771, 4771, 4772 flops)
    PASS scan wse_top: every one of 8 chains shifts its pattern out after exactly its length (14688, 14689, 14688, 14689, 14688, 14689, 14691, 407 flops)
    PASS vt wse_part: 0.0% of 92227 cells are SLVT, limit 28% (build/wse_part/6_final.v)
    PASS vt wse_top: 0.0% of 94481 cells are SLVT, limit 28% (build/wse_top/6_final.v)
    PASS power: idle within 15% of full load for each partition, the top's own cells and the engine
    PASS spares: all 260 spare flops are scan flops clocked from clk ahead of every clock gate
    PASS spares: all 340 spare flops are scan flops clocked from clk and pclk ahead of every clock gate
    PASS ir: every rail within 2% for both levels together, an upper bound from the worst rails
    PASS flat: setup ss WNS 43.4 ps, hold ss WNS 17.8 ps, hold ff WNS 7.8 ps, 0 driven nets without parasitics
    PASS own checks

Idle against full load, standard cells only (the power check, load window
6,789 to 11,480 ns and idle window 11,848 to 13,848 ns of the workload on
the final netlists, which ran at 7,856 points a kcycle there):

=========== ============ ============ ==========
level       load (mW)    idle (mW)    idle/load
=========== ============ ============ ==========
u_part0     40.583       2.091        5.2%
u_part1     41.488       2.091        5.0%
u_part2     40.892       2.091        5.1%
u_part3     40.525       2.091        5.2%
top         31.408       2.119        6.7%
engine      194.364      10.474       5.4%
=========== ============ ============ ==========

The IR check took each level's worst drop for every rail: 0.55% in the
partition and 1.17% at the top, 1.72% in all against 2%. The sign-off
runs' own ``ir`` items give 0.43% and 0.55% (VDD, VSS) in the partition and
1.17% and 0.98% at the top. The floorplan checks on both placed layouts
passed: utilization 54.0% and 52.0% at the floorplan, channels of 10.79 um
between partitions, spares 2.52% of the partition's cell area and 2.40% of
the top's, every cell within 25 um of a full set. The flat timing sessions
took 12.5 minutes and 9.0 GB at SS and 9.5 minutes and 9.0 GB at FF.

Time
----

The partition's layout took 3 minutes and the top's 5 minutes, the top's
beside the partition's sign-off run (26 minutes at ``-j 10``). The top's
sign-off took 42 minutes at ``-j 14`` and the own checks 60 minutes, of
which 13 in the two flat timing sessions, which ran side by side, and
most of the rest (from 23:30 to about 00:15) in the power check's
simulations and analysis. The whole ``make signoff`` took 2 hours 11 minutes.

After the run: a case of read errors on previous-field and velocity tables
--------------------------------------------------------------------------

A draw of the top's mutants with ``--seed 2`` in the second pass had
pointed out that no case fails a previous-field or velocity table beat.
The case ``rd_tables`` (tables of previous-field record (1, 0, 2) and
velocity record (0, 1, 3), and a data beat of velocity record (1, 1, 1))
now ends the ``decerr`` run. With it, ``signoff run --only
bench,coverage,mutants,gatesim`` was run again at both levels on the
final layouts of this pass, each with its own output folder:

====================== ============================ ============================
check                  wse_part (``-j 5``)          wse_top (``-j 10``)
====================== ============================ ============================
bench                  PASS, 15 of 15               PASS, 16 of 16
coverage               PASS                         PASS
mutants                PASS, 28 of 30, 18 of 20     OPEN, 25 of 30, 18 of 20
gatesim                PASS, 24 of 24               PASS, 24 of 24
====================== ============================ ============================

The top's ``--seed 2`` draw (``signoff run --only mutants --seed 2 -j
14``) catches 24 of 30, as it did before the case. Its survivors are a bit
of the write linger count's reset value, a slot's clock-gate enable in an
unpacker's descriptor queue, bit 4 of a line's use count in the write
combining buffer, bit 4 of the rate controller's credit, a carry of bit 6
in a lane's accumulator tree, the read manager's busy term of one stream,
the return buffer's empty term and a reset term of ``lower_sent`` in a
brick buffer. No survivor lies in the read-error paths, and the two
mutants that the ``decerr`` run catches fail already in ``coefs_2x2``, so
the new case catches no mutant that the draw holds.

A case for the rate controller
------------------------------

The survivor in the rate controller (``wse_rate.v`` line 43, bit 4 of the
credit stuck at 1 where a block takes the cap of 16 at a full credit) is
reachable only when the credit sits at its clamp and a block then needs 16
bits; no case did that. In the reference model with the same change to its
rate controller, a case of three zero planes and three rough ones
(``rate_burst``, budget 96, inputs stored at their needed widths) meets
the condition once and gives 16 different output beats. The ``width16``
run now runs it after ``width16``; the RTL passes it. With it, the top's
``--seed 2`` draw (``-j 8``) catches 25 of 30, the rate controller's
mutant in the ``width16`` run. ``signoff run --only
bench,coverage,mutants,gatesim`` at both levels again gave the figures of
the table above (the top 25 of 30 on the default draw, gatesim 24 of 24 at
both levels).

The other seven survivors of that draw were not answered with a test. From
the RTL alone (no simulation of them was made here): one shortens the
write side's clock-gate linger after reset; one stops the clock gate of
slot 10 in the previous-field unpacker's descriptor queue, so that the slot
is never loaded and its one bit (the record's read error) stays at its
power-up value, which no case was seen to expose and which was not traced
further; and one flips bit 4 of every region's use count in each cycle,
so that the packer finds room in the write combining buffer only every
other cycle and its data stay as they are. The carry in a lane's
accumulator, the read manager's busy term, the return buffer's empty term
and the brick buffer's reset term were not analysed.

The top's views
---------------

``make LEVEL=wse_top final-views`` then wrote the top's views for
integration from its final layout of this pass: the LEF, the netlist and a
Liberty view at each of SS, TT and FF, each corner in a session of its own
that reads the partition's view of the same corner (the view rules had
read the partition's SS view at every corner; they now take each macro's
view of the session's corner where it has one). It took about a minute and a
half, including the top's placement views that the rule starts from. Each
session gave two warnings: the timing model leaves out the path exceptions
with ``-through`` or ``-to``, so it may be tighter than the layout, and the
partitions' tied ``cfg_part_index`` pins may make gates switch together in
a way that the model does not show. The views were not read back or
checked by any tool here.
