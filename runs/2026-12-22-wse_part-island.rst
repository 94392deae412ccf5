Partition island and port band
==============================

The routed picture of ``wse_part`` shows an area without cells in the
middle of the core, east of the third bank column at about x 72 to 116 um
and y 84 to 112 um, while the band along the ports at the north end of the
east edge looks crowded. Both were traced to the placement of the current
layout (``build/wse_part/3_place.def`` and ``6_final.def``, the same as
main's). The floorplan was left as it is.

Cause
-----

Global placement spreads the cells until no bin is fuller than the target
density of 0.62. The cells need less than that::

    [INFO GPL-0023] Placement target density:       0.6200
    [INFO GPL-1002] Placed Cell Area            15962.9860
    [INFO GPL-1003] Available Free Area         30049.8786
    [INFO GPL-1004] Minimum Feasible Density        0.5312 (cell_area / free_area)

At 0.62 the cells fill 25,750 um2 of the 30,050 um2 free area, so about
4,300 um2 stay empty. The placer leaves that room where no net pulls. The
registers of the brick buffer gather round the banks, the lanes in the
south, and the input queues and the encoder in the north and east, near
the ports they feed. The island lies where these groups meet. It is spare
room, not a blockage, and no net needs to cross it (its wire density is
4.1 um of wire per um2, against 9.3 for the whole die).

The band along the ports is crowded by wires rather than cells. All 986
ports enter over 64 um of the east edge (y 173.6 to 237.3 um) on M4 to M6.
Its cells stand at 0.47 of the free area, as elsewhere, but its wire
density is 17.4 um per um2. The global route has no overflow there. The
tightest spot of the die lies at the mouth of the gap between the two bank
rows, not at the ports::

    [INFO GRT-9011] Tightest area (49.0, 109.4) (51.3, 111.7) um: 114% of what detailed routing can fill; 0.3% of the die is above 100%.
    Total          5063852       1158109           22.87%             0 /  0 /  0

The density figures come from the cell area in 4 um bins of the placed
DEF over the area that banks and tap cells leave free, and the wire
density from the routed segments of the final DEF in the same bins.

Check with a lower target
-------------------------

To see whether the island costs anything, placement alone was run once more
from the same floorplan with a target density of 0.56, just above the
minimum of 0.53, in a scratch folder. The island filled, but the wires grew
and setup slack shrank, and the router found more crowded spots:

============================== ================ ================
figure (after placement)       density 0.62     density 0.56
============================== ================ ================
cell density in the island     0.17             0.41
bins under 0.1 of the free     14.1%            7.2%
area
HPWL (um)                      534,737          560,038
global-route wire (um)         865,145          900,289
global-route usage             19.6%            20.5%
die above 100% of routing      0.4%             1.1%
setup WNS (ps, estimate)       +46.3            +20.1
hold WNS (ps, estimate)        +17.7            +18.7
============================== ================ ================

Conclusion
----------

The island is unused room that the target density leaves over, and the
port band is dense because the outline puts every port into one band of
the east edge, which the top's floorplan fixes. Neither is a fault: the
layout routes with no overflow and no DRC, and spreading the cells into
the island lengthens the wires and costs setup slack. No setting or
floorplan file was changed. Die area (40,733.8 um2), the starting
utilization of 54%, the pins and the bank placement stay as they were.

Not run
-------

The check at density 0.56 stopped after placement and was neither routed
nor signed off. The heat maps were computed from the DEF files, because
the GUI's heat maps could not be saved offscreen here (``save_image`` in
``openroad -gui`` failed to write the image).
