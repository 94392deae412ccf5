Fifth sign-off pass: the top's grid, and revision B signed off
==============================================================

Every layout was built again from an empty ``build/``: revision A's
partition and top, and revision B of both levels from spare cells on
revision A's routed databases. The partition came out as in the fourth
pass, cell for cell. The top was then changed twice (record of the top's
IR drop over the partitions of 2026-12-22): a second set of M7 straps over
the partitions, and hold repair on the extracted routes in its ECO stage
(commit ``197bb74``). Revision B's testbenches now run revision A's cases
rebuilt for revision B (record of revision B's mutants of 2026-12-22).

Runs
----

#. The partition's whole run at the release bars (``--release``, ``-j
   10``) on commit ``586002c``: SIGNOFF PASS. Its design testbench has
   since gained a branch for revision B's cases alone, which leaves
   revision A's runs as they were.
#. The top's whole run with ``--record`` was killed twice by the kernel
   for lack of memory: once beside other runs, once alone at ``-j 14``
   (47 GB in use). It was run again at ``-j 8`` with swap space added to
   the machine, and ended as below.
#. Revision B's partition, whole run with ``--record`` (``-j 4``), beside
   the top's run: SIGNOFF PASS.
#. Revision B's top, whole run with ``--record`` (``-j 8``).

Partition, revision A
---------------------

Whole run at the release bars, 1,601 s::

    PASS  slack        36 of 36 items passed, 234 s
    PASS  power        3 of 3 items passed, 554 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  drc          3 of 3 items passed, 783 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the fourth pass to the last digit: setup +23.7 ps
at SS, hold +6.3 ps at FF, 92.98 mW, IR drop 0.46% on VDD and 0.58% on VSS,
mutants 28 of 30 and 18 of 20.

Top, revision A
---------------

Whole run with ``--record``, 4,785 s at ``-j 8``::

    PASS  slack        42 of 42 items passed, 945 s
    PASS  power        4 of 4 items passed, 1687 s
    FAIL  ir           2 of 3 items passed, 1879 s
            fail pending/drop/VDD: nothing fails under the pending row wse_top:ir:drop/VDD: remove the row
    OPEN  mutants      1 of 2 items passed, 3156 s
    PASS  drc          3 of 3 items passed, 4785 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL wse_top (not signed off): 27 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both drop items passed::

    drop/VDD pass 0.82929 % (at most 1.2), 5.8 mV at u_part0 (86.508, 119.229)
    drop/VSS pass 0.80886 % (at most 1.2), 5.66 mV at u_part1 (334.638, 118.845)

The item that failed is the pending row of the IR miss, which was still on
the list when the run started. The row was taken off afterwards. Every
other check passes but the mutants, whose five survivors are those of the
record of the top's mutant survivors, and which stay on the pending list.
This run is not a clean verdict, and the top is not signed off.

========================= ================= =================
figure                    fourth pass       this pass
========================= ================= =================
setup slack, SS           +31.1 ps          +31.7 ps
hold slack, FF            +2.0 ps           +2.6 ps
hold buffers (flow)       3,275             3,278
placed cells              89,968            90,910
cell area                 16,619.2 um2      16,677.0 um2
power, workload           431.3 mW          431.4 mW
IR drop, VDD / VSS        1.29% (fails)     0.83% / 0.81%
DRC                       0 judged markers  0 judged markers,
                                            430 of 2,150 windows
mutants                   25 of 30, 18/20   25 of 30, 18 of 20
lines and branches        99.6% and 99.2%   99.6% and 99.2%
die area                  206,496 um2       206,496 um2
========================= ================= =================

The levels' drops add to 1.29% on VDD and 1.39% on VSS, within 2%.

Revision B
----------

Revision B's partition, whole run with ``--record``, 2,478 s at ``-j 4``::

    PASS  slack        36 of 36 items passed, 720 s
    PASS  frozen       13 of 13 items passed, 219 s
    PASS  ir           2 of 2 items passed, 1861 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS wse_part_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +23.9 ps, hold +6.3 ps, 92.98 mW, mutants 28 of 30 and 19 of 20 by
its port testbench on revision B's cases.

Revision B's top, whole run with ``--record``, 5,001 s at ``-j 8``::

    FAIL  crossings    6 of 8 items passed, 194 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_25_0_flop_clk (clk) to spare_25_1_flop_pclk (pclk)
            fail synchroniser/u_ctrl.start_request: u_ctrl.u_status.starved: matches no crossing that an earlier entry has not taken
    PASS  frozen       11 of 11 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 870 s
    PASS  slack        42 of 42 items passed, 988 s
    PASS  ir           2 of 2 items passed, 2695 s
    OPEN  mutants      1 of 2 items passed, 3682 s
    PASS  drc          3 of 3 items passed, 5001 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL wse_top_revb (not signed off): 28 passed; failed: crossings; open: mutants; not applicable: antenna, rebuilt, faults, record

The spare-cell change holds the starve flag in a spare flop, which the
netlist knows only by the spare's name (``spare_25_0_flop_clk``), so the
configuration's entry for ``u_ctrl.u_status.starved`` matched nothing and
the flag's crossing was unlisted. The entry now names the spare flop, and
``--only crossings`` on the same layout passes::

    PASS  crossings    9 of 9 items passed, 87 s

Every other check passed but the mutants (25 of 30, revision A's five
survivors, on the pending list). Setup +28.3 ps at SS and hold +2.6 ps at
FF, 431.4 mW, IR drop 0.83% and 0.81%, 7,850 points a kcycle, no cell
added, removed, resized or moved, and nothing frozen changed. Revision B's
top is not signed off.

Own checks
----------

``make own-checks`` with the final stages ran on these layouts, beside
revision B's top run:

============== =============================================================
check          result
============== =============================================================
reset          PASS, every control output known after both resets
scan           PASS, 4 and 8 chains shift out after exactly their lengths
SLVT share     PASS, 0.0% at both levels
idle power     PASS, 5.0 to 5.2% per partition, 6.3% top, 5.3% engine
spares         PASS, 2.52% and 2.41% of cell area, every cell within 25 um
floorplan      PASS at both levels, channels 10.79 um
IR sum         PASS, 1.41% per rail as an upper bound (0.58% + 0.83%)
flat timing    PASS, setup +3.5 ps at SS, hold +5.3 ps at FF
XOR, partition PASS, 0 differences on 16 layers below M1
XOR, top       PASS, 0 differences on 16 layers below M1
============== =============================================================

The flat hold figure at FF (+5.3 ps) is the top's own worst end, on a scan
path into the read unpacker. The partitions' outputs into the packer's
queues meet hold by +5.6 ps flat, and by +2.6 ps in the top's sign-off
through the partition's views.

What was not run
----------------

No run of the top was made at the release bars, since its open mutants
fail them. Revision B's levels have no release run either; their records
were written in this pass.
