DRC of the top on more windows
==============================

The sign-off's DRC check reads the whole GDS but runs the deck on a draw of
windows of 10 um, a fifth of the die's 2,150 at the top (430). A draw with
another ``--seed`` covers other windows, so the check was run alone with a
second draw::

    signoff run signoff/wse_top.toml --only drc --seed 3 -j 4 --out build/so_drc_seed3

It ran on the top of the third sign-off pass (commit ``bd458d4``), the
layout that the default draw had judged in that pass. A run with
``--seed 4`` was started beside it and stopped before it had drawn its
windows, to leave the cores to the day's layout runs. No further draw was
run on the final top of this day's pass, whose own default draw is in the
record of the fourth sign-off pass.

Windows
-------

Each window's clipped GDS was read back with KLayout, and the window was
placed on the die's grid of 43 x 50 from the box of its smallest layer.

===================================== =========
draw                                  windows
===================================== =========
default draw (third pass)             430
``--seed 3``                          430
in both                               287
covered in all                        573 of 2,150
===================================== =========

The two draws share two thirds of their windows, so each further draw adds
about 140 new ones.

Result
------

======================= ============ ============ =========================
draw                    judged rules stock rules  time
======================= ============ ============ =========================
default draw            0 markers    260,773      2,529 s at ``-j 14``
``--seed 3``            0 markers    259,448      7,863 s at ``-j 4``
======================= ============ ============ =========================

Both draws pass. Every marker lies in the same 15 rules that stock blocks
break too (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4 and the AUX rules of V2, V4, V5 and
V6), which the check does not judge. Two more draws were planned, and
only one was made, so 1,577 windows of the die have still not been
checked.
