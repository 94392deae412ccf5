Fourth sign-off pass: the hold and slew changes, and revision B
===============================================================

``make signoff`` was started on a clean checkout of commit ``d6640e7``,
with an empty ``build/``. That commit holds the day's flow changes: the
routing stage repairs the nets of the mode ports itself (the ECO's pin
list is gone), hold repair pads only the ends that miss the margin (15 ps
in the partition, 10 ps at the top), and each stage chooses the port
reference register on its own wires. It also signs off the partition with
its port testbench.

Runs
----

The pass did not go as one ``make signoff``, and this is what ran:

#. ``make signoff`` built both levels to GDS in 8 minutes. Its sign-off
   steps stopped at once with ``SIGNOFF ERROR: CI and releases compare
   figures with the record; write it in a run of your own``, because the
   target passed ``--release --record`` together. ``make signoff`` now
   runs ``--release`` alone, and the record is renewed by
   ``SIGNOFF_FLAGS=--record`` in a run of its own. The own checks then ran
   on these layouts (see below).
#. The partition's whole run with ``--record`` at ``-j 8``: SIGNOFF PASS.
#. The top's whole run with ``--record`` was killed twice by the kernel
   for lack of memory, while other runs shared the machine. A third run,
   stopped by hand, had found one setup miss::

       fail output_setup/func/SS: -0.012574 ns (at least 0),
         u_wr_mgr.wdata_inverted[240]$_DFF_P_/QN to axi_wdata[240]

   The flow's own final report showed it too (-24.3 ps). With the port
   reference now chosen on the extracted wires, a long output path lost
   the slack that the global routes' estimate had given it. The ECO stage
   on the routed top now also repairs setup on the extracted routes
   (before -49.5 ps in the flow's timer, after +0.5 ps).
#. The top was rebuilt from its clock tree. That showed a fault of the
   make files: a make for the top started by the partition's make (as in
   ``make signoff``) had inherited the partition's 15 ps hold margin
   through the environment. Each level now keeps its own defaults, and
   the rebuilt top has its own 10 ps, as ``make signoff`` now gives it.
   ``--only slack,electrical`` on it passed (+31.1 ps setup, +2.0 ps
   hold).
#. The top's whole run with ``--record`` at ``-j 14``, alone on the
   machine: SIGNOFF FAIL, on IR drop alone, with the mutants open (below).

Partition
---------

Whole run, 1,974 s at ``-j 8``::

    PASS  coverage     3 of 3 items passed, 125 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  power        3 of 3 items passed, 934 s
    PASS  gatesim      16 of 16 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1310 s
    SIGNOFF PASS wse_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ================= =================
figure                    third pass        this pass
========================= ================= =================
setup slack, SS           +32.8 ps          +23.7 ps
hold slack, FF            +10.1 ps          +6.3 ps
hold buffers              3,484             2,419
cells                     92,227            91,333
cell area                 14,323.1 um2      14,291.8 um2
power, workload           84.8 mW (engine   93.0 mW (port
                          testbench)        testbench)
IR drop                   0.55%             0.58%
mutants, design bench     76.7% and 55%     93.3% and 90%
lines and branches        98.7% and 98.5%   98.0% and 98.0%
========================= ================= =================

The mutants and coverage now count the port testbench alone, which is the
partition's design testbench, so they are the figures that a release
applies. The power comes from the port testbench's workload at the
partition's full rate. No ``--release`` run of the partition was completed:
one was started after the record run and stopped to leave the memory to
the top's run.

Top
---

Whole run with ``--record``, 3,150 s at ``-j 14``::

    PASS  slack        42 of 42 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    OPEN  mutants      1 of 2 items passed, 1302 s
    PASS  power        4 of 4 items passed, 1403 s
    FAIL  ir           1 of 2 items passed, 1579 s
            fail drop/VDD: 1.2937 % (at most 1.2), 9.06 mV at u_part1 (334.638, 119.229)
    PASS  drc          3 of 3 items passed, 3150 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL wse_top (not signed off): 27 passed; failed: ir; open: mutants

========================= ================= =================
figure                    third pass        this pass
========================= ================= =================
setup slack, SS           +95.3 ps          +31.1 ps
hold slack, FF            +8.5 ps           +2.0 ps
hold buffers              7,046             3,275
placed cells              94,481            89,968
power, workload           399.4 mW          431.3 mW
IR drop, VDD              1.17%             1.29% (fails)
DRC                       0 judged markers  0 judged markers
die area                  206,523 um2       206,496 um2
========================= ================= =================

The IR miss is new, and its cause is the partition's workload, not the
top's layout: each partition copy counts with the power of its own run,
which is now the port testbench's workload at full rate on fields with
added noise (92.98 mW) in place of the engine's workload (84.76 mW). The
top's grid was sized with the latter. The miss stands on the pending list.
The fix is to run the partition's workload on the engine workload's
fields, or to add straps over the partitions at the top. Neither was
tried.

The hold margin at FF is thin (+2.0 ps), since the top now pads only the
ends that miss its 10 ps margin in the flow's timer.

Own checks
----------

The own checks of ``make signoff`` ran on the layouts of step 1. For the
partition those are the final layouts. The top was rebuilt from its clock
tree afterwards (step 4), so its checks were repeated where they read the
routed netlist.

======================= ===================================================
check                   result
======================= ===================================================
reset                   PASS, every control output known after both
                        resets (repeated on the final top: PASS)
scan, partition         PASS, 4 chains of 4,771 and 4,772 flops
scan, top               PASS on the final top, 8 chains (7 of 14,688 to
                        14,691 flops, one of 399 on ``pclk``)
SLVT share              PASS, 0% of 91,333 and of 89,968 cells (final
                        top)
idle power              PASS on the step-1 top: partitions 5.0 to 5.2%,
                        top 6.2%, engine 5.3% of full load; not repeated
                        on the final top
spares                  PASS, 2.52% and 2.41% of cell area, every cell and
                        flop within 25 um of a set (placement, which the
                        rebuild kept)
floorplan               PASS at both levels, on the placement that the
                        final top keeps
IR sum                  FAIL, the top's sign-off ``ir`` report was missing when it ran; not repeated
flat timing             not run on the final layouts (stopped for memory); the last pass, on the
                        partition's hold change, gave +41.3 ps setup and
                        +9.9 ps hold at FF
======================= ===================================================

Revision B
----------

``make revb-all`` wrote revision B of both levels from the final revision
A databases of this pass (partition from step 1, top from step 4).

============================== ======================= ====================
item                           wse_part                wse_top
============================== ======================= ====================
spares used                    1 (20.7 um from its     46 (20 floor, 26
                               logic)                  starve flag), at
                                                       most 36.9 um
nets touched, wires removed    4, 3                    119, 75
route DRC, antennas            0, 0                    0, 0
flow's timer, setup and hold   +24.4 and +3.6 ps       -13.5 and -0.9 ps
equivalence to patched RTL     EQUIVALENT (exit 0)     not run on this
                                                       database (no proof
                                                       on the earlier one)
XOR below M1, 16 layers        0 differences           0 differences
sign-off ``frozen``            PASS                    PASS
sign-off ``placement``         PASS                    PASS
sign-off ``routing``           PASS                    not run
sign-off slack, electrical     PASS, +23.9 ps setup,   not run (stopped
                               +6.3 ps hold            for memory)
============================== ======================= ====================

No whole sign-off run of revision B was made at either level, so neither
revision B is signed off. The top's revision B misses setup in the flow's
timer by 13.5 ps, on the packer's round mask path through the floor's
AO22 gates.

Not run
-------

- A ``--release`` run of either level.
- The idle power check on the final top.
- Further DRC draws of the final top.
- Whole sign-off runs of revision B, the top's revision-B equivalence on
  this database and its sign-off slack.
