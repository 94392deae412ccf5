Slew of the mode pins' nets at the top
======================================

Sign-off of an earlier top layout found 51 pins over the 320 ps slew limit
at SS, up to 486 ps, on nets that the flow's timer put well inside it. The
flow then upsized the drivers of the listed pins in its electrical ECO.
This run finds why the two timers disagreed and lets the flow repair these
nets itself, without a list taken from sign-off.

Cause
-----

Every listed pin lies on the nets of ``scan_en`` and ``test_mode``: the
scan-enable pins of the flops and clock gates, the inverter
``_076865_`` and the repair buffers behind it. Both constraint files hold
these ports by case analysis, and the timer gives a net that case analysis
holds constant no slew at all. The routing stage's wire repair therefore
never saw them, while sign-off judges slew on them all the same (its slew
figures are the same in the functional and the shift mode).

The electrical ECO freed both ports, but its own count also saw nothing,
for a second reason: the router's parasitic extraction reaches the timer
only once its SPEF is written and read back. Without that, the ECO timed
every net with its pins' load alone. The extraction rules, the via
resistance and the slew limit (320 ps from the cell libraries) were the
same in both timers, and were not the cause.

The routed database of the last sign-off pass, before its ECO
(``5_2_detailed.odb``), read at SS with the flow's constraints:

============================================ ============ ==================
timing of the detailed routes                pins over    worst slew (ps)
============================================ ============ ==================
extracted, not read back, mode ports held    0            9.2 (listed pins)
read back, mode ports held                   0            122.0 (listed pins)
read back, mode ports free                   91           490.4
============================================ ============ ==================

::

    max_cap20458/A                        320.00  491.55 -171.55 (VIOLATED)
    _076865_/Y                            320.00  490.35 -170.35 (VIOLATED)
    u_pack.g_queue[3].u_queue.g_entry[1].u_gate.u_icg/SE  320.00  373.18  -53.18 (VIOLATED)

The last line of the table matches sign-off's 486 ps. Of the 51 listed
pins, 19 were over the limit on this database, because the list came from
an earlier layout.

Fix
---

The top lists its mode ports (``MODE_PORTS = scan_en test_mode``). The
routing stage frees them for the wire repair on the global routes and
reads the constraints again for setup and hold repair. The electrical ECO
frees the same ports and reads its extraction back before each count. The
final stage reports slew, capacitance and fanout with the ports free, in
``6_final_electrical.txt`` and ``6_final_slew.txt``, and adds the count to
its summary. The list, its generator and the upsizing are gone. At the
partition the list of mode ports is empty, and its flow is unchanged.

Results
-------

The top was rebuilt from synthesis with these changes (run 1), and
``signoff run signoff/wse_top.toml --only slack,electrical -j 4 --out
build/so_h3_1`` was run on it.

=================================== ==================== ====================
figure                              before               run 1
=================================== ==================== ====================
wire repair on global routes        263 slew misses,     319 slew misses,
                                    1,692 buffers        1,726 buffers
ECO count on detailed routes        0 (no wires)         0 before, 0 after
flow, worst slew at SS              not reported         289.6 ps
flow, slew misses (ports free)      not reported         0
sign-off, slew misses at SS         51 (earlier layout)  0
sign-off, worst slew at SS          486 ps, then 288.1   289.1 ps
                                    after the list ECO
setup WNS, sign-off SS              +95.3 ps             +95.1 ps
hold WNS, sign-off FF               +8.5 ps              +7.5 ps
cells (flow)                        94,481               94,790
cell area (flow)                    17,000.0 um2         17,023.7 um2
hold buffers                        7,046                6,999
detailed-route DRC                  0                    0
=================================== ==================== ====================

The worst pin in both timers is now the same net, the output
``u_part1/scan_out[1]`` (289.1 ps in sign-off, 289.6 ps at the input of
the buffer behind it in the flow). The ECO found nothing left to repair,
yet it still routes ten nets again, so it was kept as a check for now. Run
3 of the record "Hold buffers at the top", which adds the change to hold
repair, gave the same: no miss in the flow or in sign-off
(``build/so_h3_3``), worst 289.0 ps at SS on the same pin, and an ECO that
found and routed nothing.
``SLEW_MARGIN = 30`` was set for long nets in the column that were most
likely these same nets; it was left as it is and not tried lower.
