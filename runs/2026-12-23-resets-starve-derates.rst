Resets, the status handshake, the starve flag and memory corners
================================================================

Four faults were mended in one pass, and every level of both revisions was
laid out again from an empty ``build/`` on the mended sources (revision B
again as spare-cell changes on revision A's routed databases). Each mend
has a testbench run that fails on the sources of commit ``67a5b4b`` and
passes after it.

Short reset pulses
------------------

A pulse on ``rst_n`` or ``presetn`` that no clock edge saw cleared only the
synchronizer's first stage. The second stage and the port gates stayed
open at the next edge, so the subordinate took a stray request, the
synchronized reset lasted one edge, and the partitions, which take a
registered copy, left reset one edge after the top. On APB a write in its
setup phase completed with no wait state and was then lost to the register
file's reset.

The ports are now gated by the pin, the synchronizer's second stage and a
port gate flop that the pin also clears, and the ``clk`` side's
synchronized reset stays low for three cycles at least. A first version
gated the ports from the first stage itself. The sign-off's ``crossings``
check refused that, because a first stage may feed only its second, and it
also refuses the separate port gate flop, since it takes no chain of one
stage (``stages is 2 or more``). Both tops' reset crossing items therefore
stand in ``signoff/pending`` with a ``tool:`` reason, and the engine
bench's ``reset_short`` run stands in for them.

``reset_short`` pulses ``rst_n`` for 20 to 900 ps between edges, and over
one edge, while a read waits on AR, then checks the abort and a whole job's
image, and ends with ``presetn`` pulses during a BUDGET write, which must
be refused after wait states. On the old sources it fails with 113 errors
(a valid and ``rready`` high at the first edge after a 20 ps pulse, the
assertion of ``wse_pack_queue.v`` line 113, a wrong image after the pulse,
``apb_pready`` high at the first ``pclk`` edge). Copies of the mended RTL
that hold the reset for two cycles, or have a single-stage synchronizer,
fail it too.

Status handshake after rst_n
----------------------------

``rst_n`` dropped the ``clk`` side's request but not the ``pclk`` side's
acknowledge, so an acknowledge of the dropped request could be taken for
the first request after the reset. The abort was then never captured and
STATUS read 0x81 for good. After ``presetn``, the ``clk`` side also took a
tag that ``pclk`` was about to replace with the one in the word sent before
``rst_n``. The ``clk`` side now sends nothing after ``rst_n`` until ``pclk``
has acknowledged a flush with the request seen low, and its job tag follows
the host's until then.

The bench's ``handshake`` run holds ``rst_n`` for 1 to 30 ns at 39 to 58
cycles after a start, at many ``pclk`` phases, then pulses ``rst_n`` 6 to 14
and 82 to 86 cycles after a 25 ns ``presetn``. The old sources stay at
STATUS 0x81 (for example ``rst_n`` 54 cycles after the start for 5.2 ns).
On the mended sources the largest figures over seeds 1 to 7 were 9
``pclk`` cycles from ``rst_n``'s release to the abort, 8 from
``presetn``'s release to SYNCED and 4 from the last write response to DONE,
within the 12 that *Exuma-WSE interface* gives. Only the abort's bound is
enforced by the bench; the other two are printed as figures.

Starve count and flag
---------------------

A partition's starve took the registered plane check, which is forced low
in the cycle after every sweep start, so it flagged one-cycle waits at
plane starts whose data were held. Revision B's flag also took every starve
after the job's first block, the wait for a later tile's first planes
included. The starve now takes the check before its register, and the
partition has a new output, ``sts_starve_tile``, for the waits at any plane
but the tile's first, which revision B's flag takes.

The partition bench's ``paused`` run (no input gaps, slow output credits)
must never starve between a tile's first and last output token, and fails
on the old partition with 11 one-cycle starves. Its ``deep`` run holds the
current field inside a tile and requires ``sts_starve_tile``. The engine
bench's ``first_plane`` run has two one-plane jobs that must end with
STARVED 0 in revision B, which the old revision B sets, and checks that
STARVE_CYCLES still counts the wait for the late tile in both revisions.
Revision B's change now takes 19 gates and 3 flops in the netlist and 26
spares in the layout, with the buffers of its long nets (bound 30).

Memory corners
--------------

The memories have typical views only and were timed at SS and FF with an
underived 10%. The specification now derives the factors from the kit's
own spread (section "Memory corners"): late delay 1.55 and setup check 1.75
at SS, hold check 1.50 at SS, early delay 0.65 at FF. ``make
check-derates`` repeats the measurement and fails the old 10% derate.

The first top layout under the new factors missed setup by 10.8 ps, from
the return buffer's shared write-data register to the far bank, and an SS
session gave -5.7 ps on the W data outputs, whose port budgets take a
reference register that moves between sessions. Each bank now has its own
write-data register, and the top repairs setup with 40 ps in hand. The wider
column then took the top's die to 206,576 um2, so the floorplan now caps
the column at the area limit.

Layouts
-------

=================== ====== ====== ====== ====== ====================
level               setup  hold   memory memory cells, area
                    (ps)   (ps)   setup  hold
=================== ====== ====== ====== ====== ====================
``wse_part``        +26.7  +6.2   +429.6 +9.1   90,933, 14,240 um2
``wse_top``         +45.6  +5.1   +47.4  +10.9  92,769, 16,942 um2
=================== ====== ====== ====== ====== ====================

Setup and hold are the flow's final reports. The memory columns are ``make
memory-slack`` (setup at SS, hold at FF, in ps), and every figure on a
memory path is an estimate on the scaled typical models.

The XOR of revision B against revision A below M1 found 0 differences on
16 layers at both levels.

Sign-off
--------

Both partitions ran whole, with ``--record``, on the layouts of commit
``5fc25dd`` (the record file was written in these runs, as the release
bars require a run of its own for it):

::

    SIGNOFF PASS wse_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wse_part_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================= ============ ============
figure                    ``wse_part`` revision B
========================= ============ ============
setup slack at SS         +27.5 ps     +27.5 ps
hold slack at FF          +7.2 ps      +7.2 ps
static IR drop            0.74%        0.74%
mutants, all and control  90.0%, 90%   90.0%, 95%
lines and branches        98.0%, 98.0% 98.2%, 98.2%
========================= ============ ============

The partition's mutants fell from 93.3% to 90.0% against the earlier
runs, with another draw of the changed sources; the survivors were not
analysed. The tops were run only in part, with ``--only``, on the same
commit's layouts:

::

    wse_top:      placement, structure, grid, electrical, parasitics, corners, slack,
                  routing, macros, exceptions, constrained, clocks, sdc PASS; crossings OPEN
    wse_top_revb: placement, structure, grid, frozen, macros, electrical, parasitics,
                  corners, slack, routing PASS; crossings OPEN

The top's slack is +58.7 ps setup at SS and +5.6 ps hold at FF. Both
crossings items fail only on the port gate flops, the item that
``signoff/pending`` lists. Not run on these layouts: the tops' bench,
coverage, mutants, gate simulation, equivalence, power, IR and decks, and
the project's own checks other than the XOR, the derates, the memory slack
and the reset check's bad input.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit
``bcbc873``, whose code is that of the layouts) passed in 1,167 s. Its
``--only`` runs passed the design, bench, coverage and mutants checks at
both levels and design and bench at revision B:

================================ ============ ============
figure (CI run)                  ``wse_top``  revision B
================================ ============ ============
sustained rate, points a kcycle  7,708        7,721
STARVE_CYCLES of the workload    1,468        1,536
STARVED after the workload       n/a          1
mutants, all and control         90.0%, 90%   not run
lines and branches               99.6%, 99.3% not run
================================ ============ ============

The sustained rate was 7,846 and 7,850 before the mends. It still meets
the target of 7,600, and the cause of the fall has not been traced; the
bench's memory model changed with the new runs as well as the RTL.
