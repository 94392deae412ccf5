A start near rst_n's rise, and a pulse inside a reset
=====================================================

This record backs two changes to *Exuma-WSE interface*, "Resets". No
design, constraint or layout file changed, and no sign-off run was made for
them.

Start near the rise
-------------------

The start request crosses to ``clk`` through a two-flop synchronizer
(``u_ctrl.u_start_sync``), and the ``clk`` side copies the request into its
acknowledge at every reset edge, so a request seen at a reset edge is
dropped and reported as an abort. The request is seen at the third rising
``clk`` edge after the ``pclk`` edge that accepts the start. After a long
pulse, the ``clk`` side's last reset edge is the second rising ``clk`` edge
after ``rst_n`` rises (``u_rst_sync.stage1`` takes the pin at the first,
``stage2`` at the second). With both flops settling at once, a start
therefore runs exactly when no rising ``clk`` edge lies between its ``pclk``
edge and the rise, and a start accepted after the rise always runs. A
synchronizer stage that settles one edge late moves either case by one
cycle. Each cycle by which the port edges come later, after a short pulse or
a pulse inside a reset, moves the last reset edge, and with it the window
after the rise, by one.

The windows hold at the pins only if the request and the release reach
their synchronizers at about the same time against ``clk``. The routed top
of revision A (``build/wse_top/6_final.odb`` and ``6_final.spef`` of commit
``97b8fac``) was queried with the functional constraints at SS and FF, with
``report_checks`` from ``u_ctrl.start_request``'s clock pin to
``u_ctrl.u_start_sync.stage1[0]`` and from ``rst_n`` to
``u_rst_sync.stage1``, and with the launch and capture clock paths of both
synchronizers. At SS::

    190.36 ^ u_ctrl.start_request$_DFFE_PP_/CLK
    120.01   data arrival time (CLK to stage1[0]/D)
    -34.24   library setup time
    507.80 ^ u_ctrl.u_start_sync.stage1[0]$_DFF_P_/CLK
     46.03   data arrival time (rst_n to u_rst_sync.stage1/RESETN)
     31.63   library recovery time
    492.61 ^ u_rst_sync.stage1$_DFF_PN0_/CLK

All figures are in ps, with each ``pclk`` and ``clk`` edge taken at its
port.

=================================== ======= =======
figure                              SS      FF
=================================== ======= =======
request needed, from the pclk edge  344.6   194.1
``clk`` at its synchronizer         507.8   308.6
release needed, from rst_n's rise   77.7    38.1
``clk`` at the reset synchronizer   492.6   301.4
start seen later than at the pins   251.8   148.8
=================================== ======= =======

A start is thus taken about 150 to 250 ps later against the release than
the pins show. That widens the window before the rise to at most one cycle
and 252 ps, inside the two cycles now documented, and narrows the one after
it. The port edges themselves depend only on ``clk`` and ``rst_n`` at the
reset synchronizer.

Pulse inside a reset
--------------------

``u_rst_sync.stage2`` rises only at an edge where ``stage1`` is high and
``stage2`` itself has been low at the three edges before, and ports open
with ``stage2``. A pulse that begins before the last edge at which
``stage2`` is still low clears ``stage1`` again without ending that count,
so the reset goes on. The reset synchronizer alone was simulated in Icarus
with a 1 ns ``clk`` (a testbench outside the repository, not kept). The
edge given is the one after the last rise at which ``stage2`` rose:

=============================================================== =====
pulses (fall to rise)                                           edge
=============================================================== =====
one long pulse                                                  2
one pulse that one edge sees                                    3
one pulse that no edge sees                                     4
10.6 ns, then 1,465 ps from 346 ps after the rise               2
5 ns, then 300 ps from 100 ps before ``stage2`` rose            2
200 ps, then 100 ps between the first and second edge after it  3
5 ns, then 300 ps from 300 ps after ``stage2`` rose             4
=============================================================== =====

The sixth case is the earlier pulse's own edge (the fourth after its rise),
one later than a long pulse counted from the later rise. The last case
begins after the last reset edge and acts as a pulse of its own.

Not checked
-----------

- No simulation of a start near the rise was made here, and the engine's
  testbench has no such case. The windows above are derived, and a
  synchronizer that settles late was not simulated.
- The testbench's reset checks count the edges of a single pulse and run no
  pulse inside a reset.
- Revision B's top was not queried. Its change is metal-only and leaves
  these cells where they are.
