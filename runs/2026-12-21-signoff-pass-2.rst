Second sign-off pass of both levels
===================================

Both levels were built again from the RTL with the reset and assertion
fixes and the AXI register slices, the scan chains ordered by clock leaf,
the partitions on taps of their own at the top, and slew repair with a
margin on the global routes. The partition's RTL is unchanged since its
last layout, so only its clock tree and later stages ran again.

Partition
---------

The whole sign-off run of ``wse_part`` passed, with ``--record``, on the
layout of 15:40 (``-j 3``, 82 minutes, of which 18 in the port-by-port audit
of the clock, constraint and exception checks after the other checks)::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 32737 markers lie in 11 rules that stock blocks break too, and are not judged
    SIGNOFF PASS wse_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ ======================= =======================
figure                       third run (first pass)  this run
============================ ======================= =======================
setup slack, SS (ps)         +25.6                   +32.8
hold slack, worst (ps)       +10.0 (FF)              +10.1
hold buffers                 4,760                   3,484
clock latency at SS (ps)     327                     326 (mean at ports)
port skew at SS (ps)         -                       11.2 (limit 50)
clock slew at TT (ps)        31.3                    31.6
power (mW)                   84.7                    84.76
IR drop, VDD / VSS           0.55%                   0.43% / 0.55% (limit 0.8%)
gatesim                      0 of 24 (assertions)    24 of 24
mutants, all / control       28 of 30 / 18 of 20     28 of 30 / 18 of 20
============================ ======================= =======================

Two earlier starts of this run, and two of the top's, were killed by the
kernel when the machine ran out of memory while other jobs (two flat timing
sessions of about 9 GB each and the power check's simulations) ran beside
them. They reached no verdict and are not counted. The run that passed used
three cores.

Top
---

The top took four whole runs. The first three were stopped or failed and
each led to a fix. The first, on the layout of 15:52, was killed by the
kernel for memory. The second, on the layout of 17:40 (slew repair with 30%
in hand), failed three checks::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 50 pins over; worst _077541_/A2 0.4865 ns (at most 0.32), max_cap20701/A 0.4713 ns (at most 0.32)
    FAIL  sdc          19 of 21 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=tiles_1x1: fails from seed1, seed2, seed3, ones: %Error: wse_sram_256x128.v:24: Assertion failed in wse_tb.dut.u_u_part0.u_bank0

The slew misses lie on nets that the flow's own timer puts well inside the
limit (``rebuffer343/Y`` at 131 ps in the flow, 346 ps at sign-off, with the
same parasitics within 10%), so neither a larger margin nor a repair with
the mode pins free found them. The cause of the difference was not found.
A scripted ECO stage now repairs the routed top and upsizes the drivers of
the 50 pins that sign-off listed (``eco/wse_top_slew_pins.txt``), ten
buffers and inverters in all, and routes again only the nets that changed.
The scan ports' functional delay of 0 ns was read as a budget that helps,
so they keep 100 ps. Gate simulation had taken the partition's RTL as the
hardened block's model, whose assertions fire from the random start before
any reset. It now takes the partition's synthesized netlist, which the
partition's own run proves equal to its final netlist. The third run
stopped on the final netlist's fill cells, which have no model.

The fourth run, on the layout after the ECO:

============================ ======================= =======================
figure                       first pass              this run
============================ ======================= =======================
setup WNS at SS, flow (ps)   -194.3                  +87.8
hold WNS, flow (ps)          -1.2                    +7.8
hold buffers                 18,216                  7,046
slew misses at SS            not run                 0
IR drop, VDD / VSS           not run                 1.17% / 0.98% (limit 1.2%)
gatesim                      not run                 24 of 24
flat timing (engine)         not run                 setup +43.4 ps, hold
                                                     +17.8 ps SS, +7.8 ps FF
============================ ======================= =======================

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 69329 cells (at most 60000), buffers and ties aside; 40000 planned
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Setup slack is +95.3 ps at SS and hold slack +8.5 ps at FF in functional
mode. When this record was written, the run's DRC check had been running for
more than 45 minutes and had not ended, so the run has no verdict and
``runs/signoff.csv`` has no row for the top.

With the partition's 0.43% and 0.55%, the two levels' drops add up to
1.60% on VDD and 1.53% on VSS, against 2%.
