Clock lead of the top's SRAMs
=============================

Each of the top's three SRAMs is hung on a clock tap of its own, chosen at
the clock tree stage so that the memory's clock arrives ``MEMORY_CLOCK_LEAD``
(45 ps) ahead of the mean late arrival at its input registers, at SS and on
placement estimates. The plan asked for 40 to 50 ps, and ``u_wcb_ram`` had
been read as leading by 32 ps.

Measured leads
--------------

The leads below are the mean late arrival at each memory's input registers
minus the late arrival at its clock pin, with the flow's constraints and
the final layout's extraction (the same rules and via resistance as
sign-off), one corner loaded at a time.

=============== ============= ======= ======= =======
memory          clock tree    SS      TT      FF
                stage, SS
=============== ============= ======= ======= =======
``u_wcb_ram``   49.4          55.8    39.5    30.1
``u_rtn_ram0``  47.7          48.6    30.2    20.0
``u_rtn_ram1``  42.6          27.8    6.7     -4.5
=============== ============= ======= ======= =======

The figures are those of run 3 (record "Hold buffers at the top"), whose
taps are the same as in the last sign-off pass; that layout gave the same
leads within 1.5 ps, except ``u_rtn_ram1`` at 18.7 ps at SS. With early
arrivals at TT, ``u_wcb_ram`` leads by 32.9 ps, which is the 32 ps that had
been read. A lead is made of buffer and wire delays, so it is about half as
long at FF as at SS, and no single band holds at every corner. Routing
moved the leads from the clock tree stage's estimate by up to 15 ps
(``u_rtn_ram1`` lost 15 ps at SS and ``u_wcb_ram`` gained 6 ps).

Figures at the memory's pins
----------------------------

Sign-off of run 3 (``build/so_h3_3``), worst slack of ``u_wcb_ram``'s
paths, functional mode:

=============================== ========== ========== ==========
path                            SS         TT         FF
=============================== ========== ========== ==========
input pins, setup               +612.9     +716.1     +774.4
input pins, hold                +96.6      +43.1      +12.8
read path to ``read_data``,     +98.6      +288.0     +391.4
setup
=============================== ========== ========== ==========

Hold at the input pins binds at FF, where the memory's 50 ps hold time
(its typical view serves every corner) meets the shortest lead. It is met
with six hold buffers at all three SRAMs' pins together. The read path
binds at SS.

A trial that aimed the taps at FF (run 2) gave ``u_wcb_ram`` 43.5 ps at FF
and 74.4 ps at SS, and ``u_rtn_ram0`` 42.8 and 90.8 ps, but ``u_rtn_ram1``
only 11.7 ps at FF from the first buffer of its gated branch. Its clock
tree stage lost 18 ps of setup (+61.6 to +43.5 ps), and the routed trial
missed setup at SS by 10.1 ps on ``u_dispatch.g_unpack[2]`` in the flow's
own timing. It was not kept.

The plan now gives the lead at SS, where the flow aims it, with the
routed figures and the slack at the pins above. The aim itself was not
changed.
