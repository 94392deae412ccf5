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
