Partition hold buffers
======================

Hold repair put 3,484 buffers into ``wse_part`` (1,902 BUFx2 and 1,582
BUFx4, 300 um2). This record sorts them by the endpoint they protect and by
the branch of the clock tree that clocks it, names the causes, and gives
the two changes that took the count to 2,419.

Where the buffers stand
-----------------------

Each chain of hold buffers was followed to the pin it feeds, and the worst
hold path through that pin was traced at FF on the sign-off layout and
parasitics of main's partition (the run in ``build/signoff/wse_part`` of
the shared build). The tree has two branches below ``clkbuf_leaf_0_clk``.
The gated branch, behind ``u_clock_gate.u_icg``, clocks 18,120 registers
and the banks. The free branch clocks 965 registers, among them every input
register of ``u_in``.

=========================================== ======== ======= ============
endpoint (launch branch to capture branch)  before   after   median slack
                                                             before/after
=========================================== ======== ======= ============
input port to register (free)               2,324    1,682   32.6 / 20.2
register to SRAM pin, through logic (gated) 694      510     23.2 / 20.9
scan input, gated to free                   122      82      29.1 / 21.6
scan input, free to gated                   83       45      31.8 / 23.7
scan input, gated to gated                  58       85      26.2 / 26.1
register data, free to gated                90       9       36.0 / 26.1
register data, gated to gated               29       6       28.4 / 24.2
register to output port (gated)             85       0       50.7 / -
total                                       3,484    2,419
=========================================== ======== ======= ============

Slacks are in ps at FF, for the worst path through the padded pin. One
buffer before the change sits on two chains and is counted in both rows.
The first two rows hold 87% of the buffers.

Causes
------

Input ports. Every input is constrained with ``-min 0`` against the
register nearest the mean clock arrival, and that register gets no credit
for a common clock path. The input registers hang on the free branch,
which arrives 7.5 ps after the mean at FF (201.2 against 193.7 ps) and
4.4 ps at SS. With the 5% derates on a tree of about 190 ps at FF, the
capture clock comes about 40 ps after the reference, which the 30 ps of
port driver and gate cannot cover with 8 ps of uncertainty and the
margin on top::

    179.4   ^ u_in.u_aux_queue.entry[0][22]$_DFFE_PP_/CLK (reference)
    204.5   v cur_mant[189] (in)
    219.4   ^ u_in.cur_mant_q[189]$_DFFE_PP_/CLK

SRAM pins. The banks need 50 ps of hold and are clocked 45 ps ahead of
their input registers, so short paths into the address and data pins
still need 10 to 20 ps.

Scan neighbours. The scan order keeps most hops on one leaf (283 to 300
leaf changes a chain), and only the 205 buffers on hops between the two
branches come from the derates below the common point at
``clkbuf_leaf_0_clk``.

The repair itself. At sign-off, almost every padded pin stood 20 to 50 ps
past the 10 ps of ``HOLD_MARGIN``, because of two faults of the flow:

- Each stage read the constraints before it estimated its wires, so the
  port reference register was chosen on a tree without wires, and another
  one at each stage. The routing stage then found 595 ends under the margin
  that the tree stage had met, and padded them again.
- The router's hold repair keeps slack in hand at ends that already meet
  the margin. In the run with the first fault mended, it found 53 ends
  under the margin on global routes (worst +2.4 ps) and added 1,162
  buffers.

Fixes
-----

The tree, routing and final stages now read the constraints again after
their wires are estimated or extracted, as sign-off does. This alone gave
3,287 hold buffers. The partition then pads only the ends that miss the
margin. Without slack in hand, port paths lost up to 9 ps from the global
routes' estimate to sign-off (a margin of 10 ps left +2.6 ps at FF in
``build/so_h4_1``), and hold inside the partition reads 4 to 6 ps worse in
flat timing, so the partition's margin is now 15 ps. The top keeps the old repair and margin.

The SRAM lead (45 ps) and the scan order were left as they are, and so was
the free branch's lateness. Clocking the input registers earlier would save
most of the remaining 1,682 port buffers, but moves setup of the paths
that leave them and the port skew that sign-off checks, and it was not
tried.

Results
-------

============================== ============== ============== ==============
figure                         before         reference      both fixes
                                              only
============================== ============== ============== ==============
hold buffers                   3,484          3,287          2,419
hold buffer area (um2)         300.1          -              204.4
cells (6_final)                92,227         92,044         91,333
cell area (um2)                14,323.1       14,333.2       14,291.8
setup WNS, flow (ps)           +26.5          +14.4          +21.3
hold WNS, flow (ps)            +10.7          +10.6          +6.9
sign-off setup, SS (ps)        +32.8          -              +23.7
sign-off hold, FF / TT / SS    +10.1 / +18.0  -              +6.3 / +12.9
(ps)                           / +24.7                       / +21.9
route DRC                      0              0              0
full-load power, TT (mW)       84.76          -              84.84
leakage, TT (mW)               0.794          -              0.797
============================== ============== ============== ==============

The before column is main's layout with its sign-off run (shared build,
``build/signoff/wse_part``). The middle column was judged on the flow's
own reports only. The last column is ``build/so_h4_2``
(``signoff run signoff/wse_part.toml --only slack,electrical -j 4``),
which passed both checks::

    PASS  electrical   13 of 13 items passed, 472 s
    PASS  slack        36 of 36 items passed, 473 s

The worst hold path is now an input port at FF (``cfg_nz[11]`` into
``u_in.nz_q[11]``, +6.3 ps), and the worst setup path the fan-out of
``aux_valid`` into ``u_in.aux_mant_q[244]`` at SS (+23.7 ps). Setup fell by
9 ps because the input paths are now timed against another reference
register.

Full-load power is sign-off's power check (``build/so_h4_power``,
``--only power -j 1``, 36 minutes), which passed at 84.84 mW against
84.76 mW before. Removing hold buffers saved no power: they sit on data
paths that switch with their registers either way, and the cells that
repair sized up instead add 0.08 mW of switching and internal power and
3 uW of leakage. Idle power was not measured. The hold buffers do not
switch when the partition idles, so its idle power changes by the leakage
alone, from the 2.091 mW of the last own check by about +0.003 mW.

Top
---

The top was built again on the new partition views and the changed
stages. Its first sign-off (``build/so_h4_top1``) passed slack and failed
electrical on one register input over the slew limit::

    fail slew/func/SS: 1 pins over; worst u_pack.g_queue[0].u_queue.in_token[68]$_DFF_P_/D 0.3497 ns (at most 0.32)

That pin was added to the top's list for its electrical ECO, and the
second run (``build/so_h4_top2``) passed both checks.

============================== ============== ==============
figure (wse_top)               before         after
============================== ============== ==============
hold buffers                   7,046          6,748
cells (6_final)                94,481         93,201
cell area (um2)                17,000.0       16,939.8
setup WNS, flow (ps)           +87.8          +60.5
hold WNS, flow (ps)            +7.8           +9.9
sign-off setup, SS (ps)        +95.3          +76.2
sign-off hold, FF (ps)         +8.5           +9.8
route DRC                      0              0
============================== ============== ==============

The top keeps a hold margin of 10 ps and the repair that keeps slack in
hand. Its count fell through the new choice of the port reference and
the new partition views.

The own flat check (``make check-flat THREADS=1``) passed on both new
layouts, in at most 18 minutes and 8.9 GB a session::

    PASS flat: setup ss WNS 41.3 ps, hold ss WNS 30.3 ps, hold ff WNS 9.9 ps, 0 driven nets without parasitics

Before, it gave 43.4, 17.8 and 7.8 ps.

Not run
-------

Only sign-off's slack, electrical and power checks were run on the new
partition, and slack and electrical on the new top. DRC, LVS, IR drop,
gate simulation and the other checks of a whole sign-off run were not
run, nor the own checks other than the flat one. The own power check, which
gives idle power, needs the whole engine's simulations (about 45 minutes)
and was left out, so the idle figure above is an estimate. Placement and
the floorplan did not change (``3_place.def`` is the same file as
main's), so the floorplan check was not run again. The layouts were built
before two comments in ``flow/cts.tcl`` and ``flow/wse_part.mk`` were
reworded. The partition, built again from the committed files, gave the
same routed database, so its final stages did not run again. Clocking the input registers earlier and a larger SRAM lead were
not tried.
