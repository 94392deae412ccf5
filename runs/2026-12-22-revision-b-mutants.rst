Revision B mutants at the release bars
======================================

Revision B's configurations are judged by their own design testbenches
alone. Each must catch 26 of the 30 mutants of its ``all`` draw and 14 of
the 20 of its ``control`` draw. Before this record the top's revision B had
only its six-run revision B testbench, which caught 23 and 13, and the
partition's revision B used the same testbench on ``dut.u_part0``, whose
mutants were never run.

Cause
-----

The six runs left out everything that revision A's top-level testbench
covers with its error, width, register and tile-count runs, because its
cases hold revision A's outputs. Revision A's testbench fails on revision B
wherever the floor flushes a block and wherever STATUS shows STARVED. The
partition's port testbench was left out of revision B for the same reason.

Fix
---

Both testbenches now run on revision B when they are built with
``REVISION_B`` defined, as the two revision B design files do. They read
``tests/cases/revb/``, which ``model/gen_revb_cases.py`` now fills with
revision B's outputs for every case of revision A's top-level testbench and
of the partition's port testbench. Three top cases (``tiles_3x3``,
``width16`` and ``lane_carry``) would be flushed whole at their own scales,
so they are written with the field scale raised, which keeps their stored
bits. Three cases are new at the top (``floor``, ``group`` and ``deep``)
and one at the partition (``floor``, with 11, 27 and 24 output blocks at
exponents 127, 128 and 129).

The top-level testbench keeps revision A's twelve runs and checks. In
revision B it follows STATUS.STARVED through every read of STATUS, checks
the floor on every written block, and adds the flag's resets to
``reset_clk`` and ``reset_apb``. The floor and starve runs of the former
revision B testbench are joined to ``tiles_1x1`` and ``status``, since a
``+test`` value may now list several tests after one power-up. That
testbench is removed. The partition's testbench has revision A's eight runs
and ``case=floor``.

The first mutants run of the top on these runs (commit ``7aa72f5``) gave::

    FAIL  mutants      1 of 2 items passed, 1218 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

with survivors 14, 17, 26, 28 and 30 in ``all`` and 97 and 100 in
``control``. Every survivor's twelve runs were repeated with the saved
bench (``runs/N.log.cmd``), and each log compared with the log of the same
run without a mutant. All passed, and only 28 changed any printed line. The
same comparison on the saved bench of the final run below gave the same
result.

Survivor 97 holds bit 7 of partition 1's aux plane count at 0. It shows
only once a partition has taken 128 aux planes in one job, which no case
reached (the workload's partitions take 32). The case ``deep`` gives
partitions 0 and 1 a tile each for 130 planes, and the ``tiles_1x2`` run
now runs it after its own case.

Survivors
---------

The top's five survivors of ``all`` are revision A's five (record *Top-level
mutants against the release bar*), with 26 in the place of revision A's 25
and 28 in the place of its 27. Four of them (14, 17, 26 and 30) and the
control draw's survivor 100 change no port in any cycle. In every run their
logs equal the logs without a mutant, job lengths and STARVE_CYCLES
included.

====== ================================== =====================================
mutant place and change                   why no port test catches it
====== ================================== =====================================
14     ``wse_part_in.v`` line 287,        it changes only cycles with a token at
       ``u_part0.u_in.active`` stuck at 0 partition 0 outside that partition's
                                          job, which the top never sends
17     ``wse_brick_chain.v`` line 36,     the held word reaches the chain's head
       bit 25 of z chain 3's last         only in frames that the feed does not
       position in ``u_part3`` stuck at 1 take (proved on the chain)
26     ``wse_rd_snoop.v`` line 250,       every start bit is a multiple of 8, so
       ``out_bit_a[1]`` stuck at 0        the bit is 0 from the second clock on
                                          (proved)
30     ``wse_top.v`` line 219,            it only adds clock edges to the read
       ``|part_aux_credit`` inverted in   side while idle, since aux credits
       ``rd_work``                        come back only while ``job_active``
                                          holds the enable
100    ``wse_rd_walk.v`` line 112,        it drops the pause after a change of
       ``ready`` inverted in the          group in the previous-field walk,
       previous field's                   whose first item of every group is
       ``group_change``                   the group's own tile at offset (0, 0),
                                          whose grid flags are always 1
====== ================================== =====================================

Mutant 100 is new in revision B's control draw. ``group_change`` feeds only
``settled``, which holds ``ready`` low for the cycle in which the grid flags
of a new group are registered. The previous-field walk (order 1) starts
every group at item 0, whose column and row picks are the constant flags
``column_in[1]`` and ``row_in[1]``, and the walk's next item comes a cycle
later, when the flags are current. The mutant's other term needs a step
while the walk is not ready. The unpacker steps the walk only when the walk
is ready or while an item begun at a ready walk is under way, so that term
is never true. In all twelve runs even the timing is that of the design.

Mutant 28 holds partition 0's clock-gate enable on. It changes only when
partition 0's clock runs, which moves the partition's four-cycle frame
phase at each job's start and so the job's timing. The data written, the
beat counts and STATUS are those of the design. The ``workload`` run gives
10,931 cycles, 7,726 points a kcycle and 1,364 starve cycles against
10,990, 7,850 and 1,431, and every run passes. The specification sets no
job length to the cycle, and the design's own phase at a job's start
depends on the jobs before it, so a check of the ports cannot tell the two
apart without asserting a cycle count that nothing specifies.

The partition's three survivors are those of revision A's partition
(record *Partition mutants at the release bars*), under the same numbers.
Each was repeated in all nine runs, and every run passed.

- 14, ``wake_count`` never counts down after reset, so the partition's
  clock gate stays on. This costs power only.
- 25, bit 3 of ``aux_sum + 7`` stuck at 1 where ``mod6`` compares it with 6.
  ``aux_sum + 7`` lies between 7 and 28 for every ``aux_bidx``, so the
  comparison holds with or without the bit.
- 96, ``part_index_q`` follows ``cfg_part_index`` in every cycle in place of
  loading at ``cfg_start``. It shows only if the pin moves during a job. The
  top ties it to the instance number (*Exuma-WSE interface*, section
  "Partition ports"), so no allowed input exposes it.

Results
-------

Each configuration was run with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff-hb/NAME`` on
commit ``8cb706e``. ``--release`` refuses ``--only``, and the figures by
the design testbench alone are the ones that a release applies, since
neither configuration has an extra bench. The top's run ends::

    FAIL  mutants      1 of 2 items passed, 1244 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

and the control item passes with 19 of 20. The partition's run passes both
items::

    PASS  mutants      2 of 2 items passed, 267 s

============================== ================= =================== ================= ===================
figure                         top, before       top, after          partition, before partition, after
============================== ================= =================== ================= ===================
design testbench               revision B's      ``wse_tb.sv``       revision B's      ``wse_part_tb.sv``
                               (six runs)        (twelve runs)       on ``u_part0``    (nine runs)
``all`` caught (bar 26)        23 of 30          25 of 30            not run           28 of 30
``control`` caught (bar 14)    13 of 20          19 of 20            not run           19 of 20
lines covered                  97.8%             99.616%             96.4%             98.241%
branches covered               93.1%             99.247%             93.1%             98.21%
simulated time of the runs                       193.1 us                              about 62 us
wall time of the runs                            6.9 s                                 0.4 s
============================== ================= =================== ================= ===================

The longest of the top's runs is ``tiles_1x2,deep`` (44.8 us simulated, 1.9
s of wall time). The workload's figures are those of the former revision B
testbench, and the top's bench now also prints the read, write and idle
figures of revision A's workload run:

=============================== ==========
figure                          revision B
=============================== ==========
``bench_points_per_kcycle``     7,850
``bench_job_points_per_kcycle`` 6,708
``bench_cycles``                10,990
``bench_starve_cycles``         1,431
``bench_read_beats``            6,478 (6,478 needed)
``bench_write_beats``           2,054
``bench_stored_width_bits``     5.982
``bench_starved``               1
=============================== ==========

Revision A's configurations were run with ``--only design,bench`` on the
changed testbenches. Both pass, and the top's workload gives revision A's
figures to the cycle (7,846 points a kcycle, 10,992 cycles, 1,431 starve
cycles and 2,056 write beats).

What failed or was not checked
------------------------------

The top's ``all`` draw stays one short of its bar, at 25 of 30. Its five
survivors change no port or only the job's timing, as above, so no case can
be written for them, and the top's revision B needs a row on the pending
list, as its revision A has.

The proofs cited for 17 and 26 were made on revision A's modules, which
revision B does not change. Mutants 14, 28, 30 and 100 rest on reading the
RTL and on the repeated runs. No release run, gate-level simulation or power
run was made with the new testbenches, and revision A's mutants were not
run again on the changed top-level testbench. Of ``make ci``, the model's
checks, ``cases-check``, ``revb-sources``, the partition's synthesis of
both revisions and ``ci-revb-wse_part`` and ``ci-revb-wse_top`` were run
and pass. The function checks of revision A and the flow were not run.
