Both tops' whole sign-off runs on the mended layouts, commit f44c5f7
=====================================================================

The record of the mends of 2026-12-23 (resets, the status handshake, the
starve flag and the memory derates) left the tops run only in part, and
the project's own checks other than the XOR, the derates, the memory slack
and the reset check's bad input not rerun. This record holds the tops'
whole runs, with ``--record``, and the own checks on the same layouts.

What was run
------------

The layouts are those of commit ``5fc25dd``, built from an empty
``build/`` in the record of the mends. From ``5fc25dd`` to ``f44c5f7`` only
the README and records changed, and ``make LEVEL=wse_part gds final-views
route-picture``, ``make LEVEL=wse_top gds final-views route-picture`` and
``make revb-all`` rebuilt nothing but revision B's synthesized partition
netlist, whose content came out identical (SHA-256 ``a31ceee9...``, as
read by the partition's run). Both tops then ran side by side from 22:00,
each ``make signoff-level-NAME SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``.
Commit ``07b3067`` changed only the scan check's bench, which no sign-off
configuration reads, while they ran. The partitions' whole runs of
``5fc25dd`` (both SIGNOFF PASS, in the record of the mends) stand in
``build/signoff``, where the tops' ``levels`` check reads them.

Top, revision A
---------------

Whole run with ``--record``, 11,782 s at ``-j 7`` (22:00 to 01:16)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 571 s
    OPEN  crossings    7 of 8 items passed, 881 s
    PASS  bench        16 of 16 items passed, 2007 s
    PASS  parasitics   3 of 3 items passed, 2897 s
    PASS  electrical   13 of 13 items passed, 2898 s
    PASS  corners      11 of 11 items passed, 2937 s
    PASS  coverage     3 of 3 items passed, 2946 s
    PASS  slack        42 of 42 items passed, 2977 s
    PASS  macros       15 of 15 items passed, 3993 s
    PASS  lvs          7 of 7 items passed, 4364 s
    PASS  routing      6 of 6 items passed, 4378 s
    PASS  exceptions   3 of 3 items passed, 5048 s
    PASS  constrained  19 of 19 items passed, 5049 s
    PASS  clocks       16 of 16 items passed, 5050 s
    PASS  sdc          21 of 21 items passed, 5051 s
    PASS  power        4 of 4 items passed, 5218 s
    PASS  gatesim      24 of 24 items passed, 5509 s
    PASS  ir           2 of 2 items passed, 5744 s
    PASS  rtl          7 of 7 items passed, 6943 s
    PASS  mutants      2 of 2 items passed, 8024 s
    PASS  drc          3 of 3 items passed, 11782 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wse_top (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, rebuilt, faults, record

The crossings item fails only on the two port gate flops, the row of
``signoff/pending`` whose reason starts with 'tool:'. Figures: setup +58.7
ps at SS, hold +5.6 ps at FF, 432.2 mW (398.4 mW of it in the memories and
partition views), static IR drop 0.83%, 69,080 synthesized cells, DRC
clean on the default draw of 430 of 2,150 windows (274,920 markers in the
15 rules that stock blocks break too, not judged), sustained rate 7,708,
mutants 90.0% of ``all`` and 90% of ``control`` (survivors 14, 17, 27, 97
and 100), lines and branches 99.6% and 99.3%. The ``rtl`` item notes that
88 of 84,808 compare points rest on 20,000 random cycles, not on a proof.

Top, revision B
---------------

Whole run with ``--record``, 12,428 s at ``-j 7`` (22:01 to 01:28)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 134 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  structure    7 of 7 items passed, 184 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  design       14 of 14 items passed, 292 s
    OPEN  crossings    8 of 9 items passed, 534 s
    PASS  frozen       11 of 11 items passed, 2355 s
    PASS  parasitics   3 of 3 items passed, 2572 s
    PASS  electrical   13 of 13 items passed, 2572 s
    PASS  slack        42 of 42 items passed, 2593 s
    PASS  corners      11 of 11 items passed, 2599 s
    PASS  bench        16 of 16 items passed, 3702 s
    PASS  macros       15 of 15 items passed, 3945 s
    PASS  equiv        6 of 6 items passed, 4217 s
    PASS  power        4 of 4 items passed, 4456 s
    PASS  lvs          7 of 7 items passed, 4635 s
    PASS  coverage     3 of 3 items passed, 4897 s
    PASS  routing      6 of 6 items passed, 5325 s
    PASS  exceptions   3 of 3 items passed, 5741 s
    PASS  constrained  19 of 19 items passed, 5744 s
    PASS  clocks       16 of 16 items passed, 5746 s
    PASS  sdc          21 of 21 items passed, 5753 s
    PASS  ir           2 of 2 items passed, 6048 s
    PASS  gatesim      24 of 24 items passed, 6487 s
    PASS  rtl          7 of 7 items passed, 8042 s
    PASS  mutants      2 of 2 items passed, 8794 s
    PASS  drc          3 of 3 items passed, 12428 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wse_top_revb (not signed off): 29 passed; open: crossings; not applicable: antenna, rebuilt, faults, record

Again only the port gate flops fail. Setup +58.7 ps, hold +5.6 ps, 432.2
mW, IR 0.83%, 69,069 synthesized cells, no cell added, removed, resized or
moved against revision A (172 nets rerouted), rate 7,721 with 1,536
STARVE_CYCLES, mutants 90.0% and 95% (survivors 14, 17, 27 and 100),
lines and branches 99.6% and 99.3%.

The machine ran the two tops beside the project's own checks below, and
from 00:45 beside the own power check: it peaked at 46 GB of its 47 GB
with up to 26 GB of swap, and the load average rose to 20 on 15 cores
until the side jobs were set to the lowest priority at 00:05.

Own checks
----------

All on the final layouts of ``5fc25dd`` (``6_final``), with the make targets
named, one thread each unless stated:

=========================================== ====== ==========================================
check                                       result figure
=========================================== ====== ==========================================
``check-reset RESET_STAGE=6_final``         PASS   every control output known after both
                                                   resets, in the RTL, the RTL top with the
                                                   partition netlists and the top netlist
                                                   with the partition netlists (23 s)
``check-scan LEVEL=wse_part``               FAIL,  first no result on any chain (see the
                                            then   scan bench below); after ``07b3067`` 4
                                            PASS   chains of 4772, 4772, 4772 and 4770
                                                   flops shift out, 0 wrong bits
``check-scan LEVEL=wse_top``                PASS   8 chains (14,728 to 390 flops), 0 wrong
``check-vt``, both levels                   PASS   0.0% SLVT of 90,933 and 92,769 cells
``check-spares``, both levels               PASS   260 and 320 spare flops ahead of every
                                                   clock gate
``check-floorplan``, both levels            PASS   outline, macros, keep-outs, pins, layers,
                                                   chains, spares (2.52% and 2.38%)
``check-derates``                           PASS   4 constraint files cover the kit's spread
``memory-slack``, both levels               run    partition +429.6 ps setup at SS, +9.1 ps
                                                   hold at FF; top +47.4 ps and +10.9 ps
``xor-revb``, both levels                   PASS   0 differences on 16 layers below M1
``check-ir``                                PASS   0.74% + 0.83% = 1.57% on each rail,
                                                   limit 2%, from the four sign-off runs
``check-flat THREADS=2``                    FAIL,  first both sessions past the check's
                                            then   3,600 s limit beside the tops' runs;
                                            PASS   run again after them: setup +39.4 ps at
                                                   SS, hold +15.8 ps at SS and +5.1 ps at
                                                   FF, 0 driven nets without parasitics
                                                   (sessions 33.9 and 24.9 min, 8.8 GB)
``check-power POWER_STAGE=6_final``         PASS   idle within 15% of load: partitions 5.2%
                                                   to 5.3%, top 6.4%, engine 5.4% (standard
                                                   cells with parasitics; 7,670 s, from
                                                   00:45 beside the tops)
``check-power-revb``                        not    not rerun on these layouts: one run takes
                                            run    about two hours beside the tops
=========================================== ====== ==========================================

The power check's table (mW, standard cells with parasitics, the SRAMs and
partition views left out)::

                 load    clock      seq     comb       idle    clock      seq     comb  idle/load
    u_part0    40.743    9.729   24.111    6.908      2.152    0.957    1.177    0.018       5.3%
    u_part1    41.622    9.731   24.417    7.479      2.152    0.957    1.177    0.018       5.2%
    u_part2    41.053    9.733   24.214    7.106      2.152    0.957    1.177    0.017       5.2%
    u_part3    40.676    9.735   24.113    6.823      2.152    0.957    1.177    0.018       5.3%
    top        32.294    7.868   14.597    9.829      2.057    1.048    0.986    0.023       6.4%
    engine    195.935   46.794  111.412   37.796     10.660    4.875    5.695    0.093       5.4%
    PASS power: idle within 15% of full load for each partition, the top's own cells and the engine

The workload passed on the netlists at 7,836 points a kcycle. Against the
revision B run on the earlier layouts (engine 195.087 mW load, 10.379 mW
idle), the engine's idle power is 0.28 mW higher, mostly in its clock
group.

The scan bench
--------------

The partition's scan check on the final netlist first gave no result on
any chain: the bench connects the partition's ports by name, and the
simulator stopped at elaboration on the new output ``sts_starve_tile``,
which the bench did not declare. The check had not run since that output
was added. Commit ``07b3067`` declares it, and the check then shifts all
four chains; its bad input (a flop whose scan enable is tied low) still
fails.

The W lead check of the engine bench
------------------------------------

The interface lets a W beat belong at most to the burst after the one
whose address waits on the port, or to the next burst to be addressed when
no address waits. The bench allowed the first bound in both cases. It now
takes the second when ``axi_awvalid`` is low. With the new check the engine
bench passed all 16 items of ``signoff run signoff/wse_top.toml --only
bench`` (311 s at ``-j 1``, rate 7,708 as before).

As a bad input, the write manager was given a 16-cycle delay line between
the issue of a burst and its AW slice, so that W beats reach the port
before their address has entered the slice::

    .in_valid  (aw_delay_valid[15]),
    .in_data   (aw_delay_data[15]),     // was issue and the picked address
    ...
    always @(posedge clk) begin
        if (!rst_n) aw_delay_valid <= 16'd0;
        else aw_delay_valid <= {aw_delay_valid[14:0], issue};
        aw_delay_data[0] <= {slot_addr[pick_index], pick_beat, pick_awlen};
        for (i = 1; i < 16; i = i + 1) aw_delay_data[i] <= aw_delay_data[i - 1];
    end

With the new check every run failed (0 of 12 run items), each first on
"W beat of burst 2 offered after only 0 AW handshakes, with no address
waiting" or its like. With the old check 7 of 16 items passed, among them
the runs ``tiles_1x1``, ``wr_error`` and ``status,first_plane``, whose
bursts are too few for the delay to take W two bursts ahead.

The tops' sign-off runs above used the old check. With the new one, CI
(``.ci/run`` with an empty HOME on a clean clone of commit ``4a9aa54``,
passed in 1,022 s) passed the engine bench at both revisions (16 of 16
items each, rates 7,708 and 7,721) and gave the same mutant and coverage
figures at the top as the sign-off run: 90.0% and 90%, 99.6% and 99.3%.

Memory-path slack against the sign-off
--------------------------------------

``make memory-slack`` gives the top's worst memory setup at SS as +47.4 ps
(``bank1_wdata_inverted[212]`` to the return buffer's bank 1), while the
sign-off's worst memory setup is +76.2 ps on bit 140 of the same bus and
+85.8 ps on bit 212. The cause is the parasitics: the report reads the
flow's ``6_final.spef``, the sign-off its own extraction. Both take the
same constraints, derates and clock reconvergence pessimism (44 ps on this
path). A diagnostic run of the same script on the sign-off's SS extraction
(``build/signoff/wse_top_revb/parasitics/SS.spef``, revision B's, read on
revision A's layout) gave +76.2 ps on bit 140 and +85.4 ps on bit 212, the
sign-off's figures within 0.4 ps (revision A's run gives +76.25 ps and
+85.78 ps on these bits, revision B's +76.23 ps and +85.76 ps). The flow's
extraction is the more pessimistic on this bus's buffered wires, so the
report stays on it, as the tighter estimate.

The sustained rate
------------------

The engine bench's sustained rate fell from 7,846 to 7,708 points a
kcycle with the mends. ``signoff run signoff/wse_top.toml --only bench -j
2`` on each commit of the mends, with each commit's own bench:

=========== =============== ========== =========== ==============
commit      change          rate       job cycles  STARVE_CYCLES
=========== =============== ========== =========== ==============
``438931a`` derates         7,846      10,992      1,431
``17fd06b`` reset pulses    7,846      10,992      1,431
``dd23b98`` status flush    7,708      11,054      1,482
``2c10d47`` starve flag     7,708      11,054      1,468
``994dfe8`` bank registers  7,708      11,054      1,468
``822aa5d`` port gate flop  7,708      11,054      1,468
``47a8124`` bench tests     7,708      11,054      1,468
=========== =============== ========== =========== ==============

The fall comes with the status flush, which changes no data path: at seed
1 the job takes 62 cycles more, and the measured window starts 38 ns later
and ends 122 ns later. The workload draws the memory's read interleave at
random, so the same run with the seeds 1 to 8 (``+test=workload +seed=N``, in a scratch copy whose bench list held only these eight runs,
12 of 12 items passed at each commit) was made on both sides of it:

=========== =============================================== ======
commit      rate, seeds 1 to 8                              mean
=========== =============================================== ======
``17fd06b`` 7,846 7,846 7,850 7,843 7,836 7,731 7,813 7,853 7,827
``dd23b98`` 7,708 7,853 7,715 7,840 7,850 7,731 7,833 7,741 7,784
=========== =============================================== ======

The two ranges overlap (7,731 to 7,853 and 7,708 to 7,853), and the
bench's default seed 1 gives the lowest figure after the flush. So most of
the fall at seed 1 is the draw; the means still differ by 43 points
(0.6%), which eight seeds cannot tell from the draw. How the flush moves
the draw was not traced. Every seed meets the requirement of 7,600.

The partition's mutant survivors
--------------------------------

The partition's draw of ``5fc25dd`` has five survivors at revision A (14,
17, 26, 96, 101) and four at revision B, where 101 is proved equivalent.
Four are the changes that the record of the partition's mutants of
2026-12-22 explains (there numbered 14, 25, 96 and 101): the wake count
that only keeps the clock on, a comparison that is true for every reachable
operand, the part index that the top never changes during a job, and a
load enable of registers that are read only a cycle later. The new one:

- 17, bit 6 of ``loaded_ahead`` stuck at 0 where ``planes_held`` compares
  it with ``reach``. ``loaded_ahead`` is the count of planes loaded ahead
  of the read plane, at most the buffer's ten slots, and never wraps below
  zero, because the read plane advances only while planes are held. Its
  bit 6 is therefore always 0, and the mutant is equivalent by this
  reasoning; no proof was run, and no test can catch it.

So the fall from 93.3% to 90.0% is the one new equivalent mutant in a new
draw, not a lost catch.

What stands open
----------------

- Neither top is signed off: both whole runs end SIGNOFF OPEN on the reset
  crossing item, whose ``tool:`` row in ``signoff/pending`` stands until
  the sign-off takes a flop that the reset pin clears to close the ports.
  The engine bench's ``reset_short`` run checks those ports in its place.
- The tops' runs were with ``--record``, so the release bars were not
  applied to them; a ``--release`` run would fail on the same open item.
- The own power check of revision B was not rerun on these layouts.
- The sustained rate's fall with the status flush is explained only in
  part, by the seed spread above.
