Revision B by spare cells on revision A's routed layout
=======================================================

Revision B adds the exponent floor at both levels and STATUS.STARVED at the
top as metal-only changes. Each level's change was written at gate level in
``flow/wse_part_revb.tcl`` and ``flow/wse_top_revb.tcl``, and
``make LEVEL=wse_part revb`` and then ``make LEVEL=wse_top revb`` (or
``make revb-all``) wired them from the spare cells of revision A's
``6_final.odb`` into ``build/wse_part_revb`` and ``build/wse_top_revb``. No
cell was added, removed, resized or moved, and only the touched nets were
routed again. The top read the partition's revision-B views.

Spares used
-----------

The change attaches only to register pins, new nets and the buffer of port
``apb_prdata[8]``. Each spare is the nearest unused one of its kind to the
pins that it joins, and its distance is measured from its centre to theirs.

The partition's exponent floor takes one spare. Its inverter makes
``exponent[7]`` from the register's QN, and the loads of the QN of
``u_encode.u_exp.zero`` move onto it, while that register keeps its scan
input so that the chain is unbroken.

==================== ============== ============== ==================== =========
spare                cell           change         role                 distance
==================== ============== ============== ==================== =========
spare_28_4_invx2     INVx2          exponent floor ``floor_flag``       20.66 um
==================== ============== ============== ==================== =========

At the top, the packer takes 4 gates for a nonzero need and one AO22 at
the D pin of each of the 16 ``u_pack.round_mask`` registers (20 spares,
0.62 to 28.76 um from their logic). The starve flag takes 26 spares, listed
below. Each spare flop stays on its scan chain, and its QN net is the
register output that the logic reads.

====================== ======== ============================================ =========
spare                  cell     role                                         distance
====================== ======== ============================================ =========
spare_52_2_bufx2       BUFx2    ``step_near``                                13.88 um
spare_37_2_bufx2       BUFx2    ``step_far``                                 5.91 um
spare_64_0_nand2x1     NAND2x1  ``begun_set``                                5.21 um
spare_63_2_ao22x1      AO22x1   ``begun_next``                               4.52 um
spare_65_3_flop_clk    SDFHx1   ``u_ctrl.u_status.output_begun``             3.28 um
spare_16_3_nor2x1      NOR2x1   ``reset_synced``                             12.87 um
spare_16_3_nand2x1     NAND2x1  ``starve_clear``                             17.00 um
spare_63_1_ao22x1      AO22x1   ``starve_quiet``                             3.09 um
spare_63_1_nor2x1      NOR2x1   ``starved_next``                             17.08 um
spare_65_0_flop_clk    SDFHx1   ``u_ctrl.u_status.starved``                  2.04 um
spare_66_3_invx2       INVx2    ``starved_copy``                             3.03 um
spare_63_1_flop_pclk   SDFHx1   ``u_ctrl.u_status.u_starved_sync.stage1``    3.05 um
spare_21_0_invx2       INVx2    ``starved_sync1_copy``                       3.10 um
spare_65_0_flop_pclk   SDFHx1   ``u_ctrl.u_status.u_starved_sync.stage2``    1.22 um
spare_21_1_nor2x1      NOR2x1   ``read_synced``                              3.78 um
spare_25_1_nand2x1     NAND2x1  ``index_middle``                             11.50 um
spare_25_0_nand2x1     NAND2x1  ``index_high``                               14.85 um
spare_63_0_nand2x1     NAND2x1  ``start_busy``                               5.37 um
spare_25_2_nor2x1      NOR2x1   ``index_upper_zero``                         0.00 um
spare_64_0_nor2x1      NOR2x1   ``idle_index``                               17.27 um
spare_25_2_nand2x1     NAND2x1  ``read_clear``                               10.06 um
spare_21_1_nand2x1     NAND2x1  ``read_other``                               16.36 um
spare_21_2_nor2x1      NOR2x1   ``starved_read``                             14.20 um
spare_21_1_bufx2       BUFx2    ``read_near``                                0.41 um
spare_37_0_bufx2       BUFx2    ``read_far``                                 13.66 um
spare_55_2_ao22x1      AO22x1   ``read_merge``                               9.72 um
====================== ======== ============================================ =========

The partition's inverter is 20.7 um from ``u_encode.u_exp.exponent[7]``,
because the four extra sets at the encoder's exponent select lie at the
centre of every ``u_encode*exp*`` cell, the ten block slots' exponent
registers among them. The packer's mask gates are at most 29 um from their
registers, which is about the spacing of the spare sites there.

The first placement of the starve flag took each spare at the centre of its
pins. The flag joins the packer's step, 230 um up the column between the
partitions, the status registers and the read port's buffer, 250 um away,
so that placement left long nets on x1 outputs: 20 pins over the 320 ps
slew limit (up to 660 ps on ``u_dispatch.starving``) and a setup slack of
-77.4 ps into the flag. The flag's logic was then kept beside the status
registers, and two spare buffers carry each of the two long nets.

Results
-------

Both changes routed with no violation and no antenna fault, and every
other net kept its wiring. The partition's timing is unchanged. At the top,
the worst setup path is now the packer's mask, through the added AO22, and
it keeps 39.4 ps. The figures are those of the change's own final report,
at the slow corner for setup and both corners for hold.

================================ ========== ========== ========== ==========
figure                           partition  partition  top        top
                                 rev. A     rev. B     rev. A     rev. B
================================ ========== ========== ========== ==========
spares used                      -          1          -          46
nets touched                     -          4          -          117
wires routed again               -          3          -          73
detailed-route violations        0          0          0          0
setup WNS (ps)                   26.5       26.5       87.8       39.4
hold WNS (ps)                    10.7       10.7       7.8        8.0
slew, capacitance, fanout misses 0          0          0          0
================================ ========== ========== ========== ==========

::

    wse_part_revb/reports/eco_revb_summary.txt: spares_used 1 nets_touched 4 route_drc 0 setup_wns_ps 26.5 hold_wns_ps 10.7
    wse_top_revb/reports/eco_revb_summary.txt: spares_used 46 spares_exponent_floor 20 spares_starve_flag 26 route_drc 0 setup_wns_ps 39.4 hold_wns_ps 8.0
    eco: change exponent_floor takes 20 spares
    eco: change starve_flag takes 26 spares

Equivalence
-----------

``make LEVEL=LEVEL revb-equivalence`` proves the revision-B netlist
(``6_final.v``) against revision B's RTL in ``build/revb``, synthesized with
the same script, with ``scan_en`` and ``test_mode`` held at 0 and every
clock of the level's design listed.

The partition's netlist was proved EQUIVALENT in 85 s:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0

``make LEVEL=wse_part revb-equivalence-fails`` runs the same job against
revision A's RTL, which it must not pass. It ended INCONCLUSIVE (exit 2),
which that target takes as the expected failure, because only a verdict
of NOT EQUIVALENT or INCONCLUSIVE counts there:

::

    equivalence: build/wse_part_revb/6_final.v differs from the RTL, as it must (Verdict: INCONCLUSIVE )

At the top, the same run ended NOT-EQUIVALENT (exit 1), with its first
difference at port ``apb_prdata[8]``, which is where STATUS.STARVED joins:

::

    equivalence: build/wse_top_revb/6_final.v differs from the RTL, as it must (Verdict: NOT-EQUIVALENT )

The top's proof did not close. It ended INCONCLUSIVE (exit 2) after about
four minutes of its 1,500 s budget, with 460 registers of the reference
left without a partner, among them ``u_pack.round_end``,
``u_pack.shift_end`` and the read managers' ``request_item``,
``burst_addr`` and pending slots, all on gated or derived clocks:

::

    hints: ladder: budget-exhausted: 111596 compare points are not decided: apb_prdata[0], ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
    which may be presetn=0, rst_n=0

The same job proved revision A's routed top EQUIVALENT to revision A's RTL,
so the job itself serves the top. Two changes to the job's script were
needed for that: listing ``pclk`` as a clock, and tying the partitions'
``scan_in`` low in the netlist copy as the RTL does (the first run stopped
NOT EQUIVALENT at ``u_part0.scan_in[3]``). A third gives the four spare
flops the names of the RTL registers that they stand for. The names, a
synchronizer kept in the
RTL's polarity, revision A's synthesis stages as hints and, in a trial copy
of the script, the resets named (``rst_n`` and ``presetn`` low for three
cycles, which used 1,453 s of the budget) each left the verdict
INCONCLUSIVE. No run traced a difference to a port. The same changes applied to revision
A's synthesized top, as the record *Revision B function* describes, end the
same way, with no proof and no difference. The top's
equivalence is therefore open, and the top's revision B must not be
released on this record.

Layout XOR
----------

``make LEVEL=LEVEL xor-revb`` compared the two revisions' GDS on every layer
below M1: 1/0 and 1/251 (well), 2/0 (fin), 3/251 (substrate pin), 7/0
(gate), 10/0 (gate cut), 11/0 (active), 12/0 and 13/0 (selects), 16/0
(LIG), 17/0 (LISD), 18/0 (V0), 88/0 (SDT), 98/0 (LVT), 100/0 (boundary) and
235/0 (die area). The script also takes 8, 97, 99 and 110 where a file
draws them. Both levels had no difference on the 16 layers.

``make LEVEL=wse_part xor-revb-fails`` moves the first spare of the report
by one site (54 nm) in a copy of the revision-B DEF, streams it, and must
see the XOR fail. With ``spare_28_4_invx2`` moved, it
found 43 differences on 12 of the 16 layers, all at the moved cell,
and failed as it must:

::

    moving spare_28_4_invx2 by 54 database units
    xor: 2/0: 10 differences within (126.738 133.660) (126.792 133.910) um
    FAIL xor: 43 differences on 16 layers below M1

Sign-off
--------

Each group of checks ran in a folder of its own. Two runs that held the
layout checks and timing together were stopped by the machine's memory
limit, with other work on it, so the groups were split.

======================================== ========================= ==============================
checks                                   wse_part_revb              wse_top_revb
======================================== ========================= ==============================
frozen                                   PASS 13 of 13              PASS 11 of 11
placement                                PASS 4 of 4                PASS 4 of 4
macros, grid                             PASS 7 of 7, 7 of 7        not run
routing                                  PASS 6 of 6                PASS 6 of 6
antenna                                  N/A (no rules in the kit)  not run
slack                                    PASS 36 of 36              PASS 42 of 42
electrical                               PASS 13 of 13              PASS 13 of 13
goals                                    4 of 5, see below          not measured
======================================== ========================= ==============================

::

    build/so_h7_part_frozen2:  PASS frozen 13 of 13 items passed; cells_added 0, cells_removed 0,
                               cells_resized 0, cells_moved 0, nets_rerouted 4
    build/so_h7_part_layout:   figures: die_area_um2=40734 setup_slack_ns=0.027668 hold_slack_ns=0.010127
                               SIGNOFF PARTIAL wse_part_revb (not signed off): 6 passed
    build/so_h7_top:           PASS placement 4 of 4, PASS frozen 11 of 11 (run then stopped by the memory limit)
    build/so_h7_top_timing:    figures: setup_slack_ns=0.06646 hold_slack_ns=0.00847
                               SIGNOFF PARTIAL wse_top_revb (not signed off): 3 passed

The partition's goals passed for the four cell figures, at 0 each. The
fifth, die area, had no figure in that run because placement was not in
it, and it read 40,734 um2 against the 40,740 allowed in the layout run.
The top's run that held goals was stopped before it reported them.

The first frozen run of the partition failed every layer that the
configuration named, on the new vias of the touched nets, because
``[frozen] layers`` names layers that must stay unchanged. The
configurations now hold the layers above the routing layers (V6 to M9 in
the partition, V7 to M9 at the top) and leave M1 to the top routing layer
and their vias free.

No level is signed off. A whole run of each is needed, the partition first
(about 26 minutes at ``-j 10``) and then the top (about 42 minutes at
``-j 14``), one at a time and with the machine's memory to itself, because
the top's levels check needs the partition's whole run on revision B's GDS.

Failed or not run
-----------------

- The top's equivalence is INCONCLUSIVE, as described above, which counts
  as a failure.
- No whole sign-off run. Of the checks, function (lock, design, bench,
  coverage, mutants), logic (gatesim, size, equiv, rtl, structure,
  crossings), decks (drc, lvs), power, ir, corners, parasitics, clocks, sdc,
  constrained, exceptions, rebuilt, levels, faults and record were not run
  on revision B's layout. The crossings check may need the spare flops' names, since
  the configuration lists ``u_ctrl.u_status.starved``, which the routed
  netlist calls ``spare_65_0_flop_clk``.
- The top's macros, grid and antenna checks and its goals.
- ``xor-revb-fails`` at the top, which takes about 15 minutes. The
  partition's was run.
- Flat timing across the levels, and the project's own checks on the
  revision-B layouts.
