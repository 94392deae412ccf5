Exuma-WSE specification
=======================

Exuma-WSE advances a 3-D acoustic wave field by one leapfrog time step::

    P_next = 2 P - P_prev + V * L(P)

L is the eighth-order Laplacian over 25 points (the centre and four
neighbours on each side along x, y and z), and V is the velocity term
(c dt / h)^2, streamed per point from a field of its own. The scheme is the
one of *fastRTM: um ambiente integrado para desenvolvimento rápido da
migração reversa no tempo (RTM) em plataformas FPGA de alto desempenho*,
section 2.1.1, widened from fourth to eighth order and from 2-D to 3-D.

One engine serves one HBM3E pseudo-channel. You program a job over APB
(four field bases, the field's size, the scale exponents, the five
coefficients and a rate budget), start it, and wait for the interrupt. The
engine reads the current, previous and velocity fields over a 256-bit AXI4
manager, computes the next field, and writes it back compressed. One job is
one time step: firmware swaps the bases between steps.

The engine has two levels. The top, ``wse_top``, holds the memory
interface, the decompression and compression, the rate controller, tile
dispatch and the APB registers. The partition, ``wse_part``, is hardened
once and placed four times (``u_part0`` to ``u_part3``). It aligns blocks,
keeps ten planes of its footprint in a brick buffer, runs the stencil lanes
and encodes the output blocks.

Stored format
-------------

Fields and tiles
~~~~~~~~~~~~~~~~

A field is ``tiles_x * 24`` points along x (west to east),
``tiles_y * 24`` along y and ``nz`` planes along z. Each plane is cut into
tiles of 24 x 24 points, numbered ``tx`` from the west and ``ty`` from the
south. A tile holds 6 x 6 blocks of 4 x 4 points. Inside a tile, block row
``r`` counts from the north (0 to 5) and block column ``c`` from the west (0
to 5). Inside a block, value ``j`` (0 to 15) sits at row ``j / 4`` from the
north and column ``j % 4`` from the west.

Every point outside the field reads as zero: halo blocks beyond the tile
grid and planes outside 0 to ``nz - 1``.

One tile of one plane is a record. Every record has a 2 KiB slot of 64
beats of 256 bits at::

    base + ((z * tiles_y + ty) * tiles_x + tx) * 2048

Beat 0 is the width table. Bits ``5i + 4`` to ``5i`` hold the width ``w_i``
(0 to 16) of block ``i``, for ``i`` from 0 to 35. Bits 255 to 180 are zero
when written and ignored when read. A width code above 16 is a format
error.

The blocks follow back to back from bit 0 of beat 1. Stream bit ``P`` is bit
``P % 256`` of beat ``1 + P / 256``. Block ``i`` starts at::

    O_i = sum over k < i of (8 + 16 * w_k)

It holds the 8-bit exponent ``e`` at bits ``O_i`` to ``O_i + 7``
(least significant first), then ``w_i`` bit planes of 16 bits. Plane ``k``
(0 is the most significant) occupies bits ``O_i + 8 + 16k`` to
``O_i + 8 + 16k + 15``, and its bit ``j`` is bit ``15 - k`` of mantissa
``m_j``. The mantissa is a 16-bit two's-complement value whose low
``16 - w`` bits are zero. A block of width 0 has only its exponent and reads
as all zeros. The record uses ``1 + ceil(O_36 / 256)`` beats, at most 39.
Stream bits past ``O_36`` in the last beat are written as zero and
ignored when read. Only the record's own beats are written, so the rest of
its slot keeps its old contents. The output field must not overlap an input
field, since such a job has no defined result.

Block order
~~~~~~~~~~~

Blocks are numbered in the order in which the lanes finish them, so that
every side of a tile lies in at most two runs:

======= ============================================
index   blocks (row ``r``, column ``c``)
======= ============================================
0-5     north row, ``r = 0``, ``c`` = 0 to 5
6-21    inner blocks, ``r`` = 1 to 4, ``c`` = 1 to 4
22-25   east column, ``c = 5``, ``r`` = 1 to 4
26-31   south row, ``r = 5``, ``c`` = 5 down to 0
32-35   west column, ``c = 0``, ``r`` = 4 down to 1
======= ============================================

The north side is blocks 0 to 5, the east side 5 and 22 to 26, the south
side 26 to 31, and the west side 31 to 35 and 0.

Values and scales
~~~~~~~~~~~~~~~~~

A stored value is ``m * 2^(e - 142)``. Inside the engine a field is held as
16-bit two's-complement fixed point ``f`` under the job's scale exponent
``S``, meaning ``f * 2^(S - 142)``. The velocity field has its own scale
``S_v``, and its fixed-point value is read as ``V = f_v / 32768``.

All rounding in the engine is to nearest, ties to even. For an integer
``x`` and a shift ``d > 0``, ``rne(x, d)`` is ``x / 2^d`` rounded so.
``sat_n(x)`` clamps ``x`` to the n-bit two's-complement range.

Arithmetic
----------

The reference model in ``model/`` implements this section bit for bit, and
the testbench compares every written byte against it.

Alignment
~~~~~~~~~

A block of exponent ``e`` and mantissas ``m_j`` is aligned to the scale
``S`` with ``d = S - e``:

- ``d >= 16``: ``f_j = rne(m_j, d)`` is always 0 or, for ``d = 16`` and
  ``m_j = -32768``, 0 by the tie rule. The aligner gives 0.
- ``0 < d < 16``: ``f_j = rne(m_j, d)``.
- ``d = 0``: ``f_j = m_j``.
- ``d < 0``: ``f_j = sat_16(m_j * 2^-d)``.

Current and previous blocks use ``S``, velocity blocks ``S_v``.

Stencil and update
~~~~~~~~~~~~~~~~~~

For each interior point, with ``p`` the centre, ``q`` the previous field
and ``v`` the velocity (all aligned), and ``n_k`` the exact sum of the six
neighbours at distance ``k`` (x, y and z, both sides)::

    acc = C0 * p + C1 * n_1 + C2 * n_2 + C3 * n_3 + C4 * n_4
    lap = sat_24(rne(acc, 14))
    vl  = rne(v * lap, 15)
    g   = sat_18(2 * p - q + vl)

The coefficients ``C0`` to ``C4`` are 20-bit two's complement with 14
fraction bits. ``C0`` already holds the centre weight for all three axes.
The reset values are the eighth-order central-difference weights:

===== ================ ===========
coef  weight           reset value
===== ================ ===========
C0    3 * (-205/72)    -139947
C1    8/5              26214
C2    -1/5             -3277
C3    8/315            416
C4    -1/560           -29
===== ================ ===========

Encoding
~~~~~~~~

Each 4 x 4 output block of ``g_j`` values is renormalized by the partition:

1. If every ``g_j`` is zero, then ``e = 0``, ``need = 0`` and every
   ``m_j = 0``.
2. Otherwise ``nb`` is the largest over ``j`` of the fewest bits that hold
   ``g_j`` in two's complement (1 to 18).
   ``e = clamp(S + nb - 16, 0, 255)`` and ``s = e - S``.
3. ``m_j = sat_16(g_j * 2^-s)`` for ``s <= 0``, else
   ``m_j = sat_16(rne(g_j, s))``.
4. ``need`` is 0 when every ``m_j`` is zero, else ``16 - t`` with ``t``
   the number of trailing zero bits of the OR of all ``m_j``.

The partition emits ``e``, ``need`` and the 16 ``m_j`` of each block.

Rate control
~~~~~~~~~~~~

The top's rate controller caps each block's width so that the average
width holds the programmed budget ``b`` (in 1/16 bit per block, 0 to 256).
It keeps a credit ``c``, cleared at each job start. For each block::

    avail = c + b
    cap   = min(avail / 16, 16)
    w     = min(need, cap)
    c     = min(avail - 16 * w, 512)

The order of blocks through this loop decides the output data, so it is
fixed: planes in the job's order (groups in order, planes 0 to ``nz - 1``
within a group), then block index 0 to 35, then the active partitions 0 to
3 within each index. The packer waits for the next block in this order. The
written data then depends only on the job's inputs and settings, never on
memory timing.

The packer then rounds each mantissa to ``w`` bits. For ``w = 16`` it is
unchanged, and for ``w = 0`` the block is zero. Otherwise, with
``h = 16 - w``, ``t = min(rne(m_j, h), 2^(w-1) - 1)`` and the stored
mantissa is ``t * 2^h``. Rounding to nearest keeps the quantization error's
mean at zero. Truncation would give every value a bias of half a step,
which the leapfrog scheme integrates into a growing offset. A block capped
to width 0 keeps the exponent that the encoder chose.

Tile groups and data flow
-------------------------

Dispatch walks the job's tiles in 2 x 2 groups, ``gx`` fastest, then
``gy``. For each group it walks planes 0 to ``nz - 1``. Partition ``p``
takes tile ``(2 gx + p[0], 2 gy + p[1])``: bit 0 is east and bit 1 is
north. A tile of a group outside the grid (odd tile counts) is not
computed. Its partition stays idle, and the packer, the rate controller and
the completion count skip it.

For each group and plane:

1. The read manager fetches the width tables of the group's four records
   and of the eight tiles beside the group, then the four records' data,
   then twelve side runs of the neighbours (the south row of the two tiles
   to the north, the north row of the two to the south, blocks 31 to 35 and
   0 of the two to the east, blocks 5 and 22 to 26 of the two to the west).
   It fetches the previous-field and velocity records of each active tile.
   Tiles outside the grid are not read. A burst never crosses its slot.
   The group's tiles are read in the order of partitions 3, 0, 1 and 2, the
   previous-field records in the order 0 to 3 and the velocity records 2,
   3, 0, 1, and both auxiliary orders turn by two on planes whose
   ``z mod 4`` is 2 or 3. Each auxiliary stream feeds one partition at a
   time, and the packer takes the partitions in a fixed order, so a
   partition whose auxiliary blocks always came last would hold back every
   other one.
2. Three unpacker streams (current, previous, velocity) each decode at
   most one block a cycle. The current field's blocks, 192 per group and
   plane, go to all four partitions. Halo blocks outside the grid are sent
   as zero blocks without a read. Corner blocks of the footprints are never
   fetched or sent. Previous-field and velocity blocks go to their own
   partition only.
3. Each partition keeps the 60 blocks of its 32 x 32 footprint (its tile
   and a ring of one block, without the four corners), aligns them and
   writes them into its brick buffer. It computes plane ``z`` once planes
   ``z - 4`` to ``z + 4`` are held. Planes outside the field are zero flags
   and take no slot, so from plane ``nz - 5`` of a group on, the slots that
   fall free take planes 0 to 4 of the next group, and only the job's first
   group waits for its planes to load.
4. The lanes feed the encoder. The rate controller caps each block's width,
   and the packer places the blocks into one record per active partition
   and plane. Data beats go out through the write-combining buffer in short
   bursts as they fill. Each record's width table is gathered in the
   packer, kept in two entries of the write-combining buffer, and written
   last.
5. A read that returns an error response, or a width code above 16, makes
   the affected blocks read as zero: a table error or format error makes
   every block of that record zero and its data beats are not read, and a
   data-beat error makes every block with a bit in that beat zero. A write response other than OKAY is also
   an error. The job then still completes, with the error bits set in the
   status word and the interrupt raised.

Error and completion behaviour is in *Exuma-WSE interface*, section
"Status and errors".

Units
-----

Top
~~~

======================= ==================================================
unit                    job
======================= ==================================================
``wse_rd_mgr``          AXI4 AR and R: table, record and side-run reads,
                        one ID per stream, bursts clamped to the slot
``wse_rtn_buf``         read return buffer, two 256x256 SRAMs
                        (``u_rtn_ram0``, ``u_rtn_ram1``), beats interleaved
``wse_unpack``          one per stream: width table to bit offsets,
                        blocks extracted one a cycle
``wse_dispatch``        group and plane walk, halo zero blocks, broadcast
                        and ``aux_`` routing, partition credits, starve
                        condition and starve-cycle counter
``wse_rate``            rate controller (the credit loop above)
``wse_pack``            mantissa rounding, bit packing of four open records
``wse_wcb``             write-combining buffer, one 64x256 SRAM
                        (``u_wcb_ram``)
``wse_wr_mgr``          AXI4 AW, W and B, short bursts, completion count
``wse_ctrl``            APB4 registers on ``pclk``, configuration shadow
                        and status crossings, interrupt
======================= ==================================================

Partition
~~~~~~~~~

======================= ==================================================
unit                    job
======================= ==================================================
``wse_part_in``         registered ``cur_``, ``aux_`` and ``cfg_`` inputs,
                        input queues and credit return
``wse_align``           block alignment, footprint filter
``wse_brick``           brick buffer: six 256x128 banks
                        (``u_bank0`` to ``u_bank5``), ten plane slots with
                        zero flags, previous-field and velocity words, the
                        static bank schedule
``wse_lane``            ``LANES`` stencil lanes, six multipliers each
``wse_encode``          block assembly, exponent select, needed width,
                        record-order hold of eight blocks, ``out_`` port
======================= ==================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper module
(``wse_sram_*``, ``wse_clock_gate``, ``wse_sync``, ``wse_reset_sync``).

Partition interfaces
--------------------

Every partition port is registered on both sides, and the inputs use
credits, so no ready signal crosses the boundary in the same cycle. Port
widths and names are in *Exuma-WSE interface*. This section gives the
protocols.

Current-field blocks (``cur_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top broadcasts one token a cycle at most. A token is one block of the
group's union footprint, which is 14 x 14 blocks without its corners. Its
position is ``cur_ur`` (union row from the north, 0 to 13) and ``cur_uc``
(union column from the west, 0 to 13). The four tiles take union rows and
columns 1 to 12. Partition ``p`` owns union columns ``6 p[0]`` to
``6 p[0] + 7`` and rows ``6 (1 - p[1])`` to ``6 (1 - p[1]) + 7``, and keeps
the tokens there except its footprint's four corners: exactly 60 of the 192
tokens of each plane. Tokens of one plane come in any order, and every
token of a plane comes before any token of the next plane.

Each partition has an input queue of 8 tokens and returns one
``cur_credit`` pulse for each token that leaves it. The top starts with 8
credits for each partition and sends a token only when all four
partitions have one.

Previous-field and velocity blocks (``aux_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends each active partition, for each plane that it computes, 36
previous-field tokens (``aux_sel = 0``) and 36 velocity tokens
(``aux_sel = 1``), in any order, each with its block index ``aux_bidx``.
Tokens of one plane come before any token of the next. The queue holds 8
tokens, with ``aux_credit`` as above.

Output blocks (``out_``)
~~~~~~~~~~~~~~~~~~~~~~~~

An active partition sends 36 tokens for each plane, in block-index order
0 to 35. A token carries ``out_bidx``, ``out_exp``, ``out_need`` and the
16 normalized mantissas. The top holds 6 tokens for each partition and
returns one ``out_credit`` pulse for each token that it takes, so the
partition starts with 6 credits.

Settings and status (``cfg_``, ``sts_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_start`` is a one-cycle pulse at each job start. The other ``cfg_``
inputs are stable from that cycle until the job completes, and the
partition derives its group walk and which groups it computes from
``cfg_tiles_x``, ``cfg_tiles_y``, ``cfg_nz`` and ``cfg_part_index``, which
the top ties to the instance's number. ``sts_busy`` is high from
``cfg_start`` until the partition's last output token of the job has left.
``sts_starve`` is high in each cycle in which the lanes of an active
partition wait for input once the group's loading has begun, which
includes the wait for its first planes. ``sts_starve_tile`` is
high in each cycle in which ``sts_starve`` is high and the partition waits
at the start of a plane other than its tile's first plane, that is, while
its tile's computation is under way. ``sts_error`` is sticky until the next
``cfg_start`` and reports a token that arrived without a credit or a plane
with the wrong token count.

Partition datapath
------------------

Brick buffer
~~~~~~~~~~~~

A brick-buffer word is 4 values along x by 2 rows (128 bits), so a block
is exactly two words and the aligner writes each block as it arrives (the
SRAMs have no write mask). A footprint plane without its corners is 60
blocks, 120 words, and ten planes take 1,200 of the 1,536 words. The
remaining 336 words hold the previous-field and velocity words of the plane
being computed and of the next one (144 words each).

The two lanes compute ``(x, y)`` and ``(x, y + 1)`` with ``y`` even,
sweeping ``x`` from 0 to 23, so a plane takes 12 sweeps of 24 cycles, 288
cycles. One sweep reads 8 words for the two x windows, 24 for the eight
other rows and 48 for the 16 z rows (3.33 a cycle). With the aligner's
writes (0.42 a cycle), the previous-field and velocity traffic (1.0 a
cycle) and a share of margin, the banks run about 82% full, so the bank
schedule is static. Each bank wrapper asserts that its bank is never asked
for two accesses in one cycle.

Lanes and encoder
~~~~~~~~~~~~~~~~~

Each lane sums the six neighbours at each distance, multiplies by ``C0`` to
``C4`` (five multipliers), and multiplies the Laplacian by ``v`` (one
multiplier), so a partition with ``LANES = 2`` has twelve. ``LANES = 1``
gives half throughput. The encoder gathers two sweeps into one block row,
encodes a block every four cycles, and sends the inner blocks of rows 1 to
4 at once while it holds their east and west blocks (eight in all), so
that blocks leave in block-index order.

Budgets
-------

Figures are for a 6-bit average width (104-bit blocks, 16-beat records).
Side runs start at random bit offsets, so each costs its length plus about
half a beat, and a one-block run about 1.4 beats. A group-plane is 288
cycles at ``LANES = 2``.

=================================== ======================== ========= ========
resource                            demand per group-plane   per cycle capacity
=================================== ======================== ========= ========
AXI R, current field                64 record + 8 table +    0.34
                                    about 26 side beats
AXI R, previous and velocity        128 beats                0.44
AXI R, total                        about 226 beats          0.78      1
AXI W                               64 beats                 0.22      1
return buffer, two banks            226 writes + 226 reads   1.57      2
unpacker, current                   192 blocks               0.67      1
unpacker, previous and velocity     144 blocks each          0.5       1 each
partition input, current            192 tokens               0.67      1
partition input, previous+velocity  72 tokens                0.25      1
write-combining buffer              4 open records, at most  < 32      64
                                    2 partial bursts each    entries
brick buffer, 6 banks               see above                4.9       6
=================================== ======================== ========= ========

The write-combining buffer is split into four regions of 16 entries, one
for each partition, each a ring of 14 data entries and 2 width-table
entries.

Read and write traffic together is about 1.01 beats a cycle at 6 bits and
0.89 at 5 bits. The pseudo-channel's 8 Gb/s x 32 pins (256 bits a cycle)
serves both directions, so eight points a cycle on a shared channel needs a
budget of about 5 bits. The testbench's memory serves R and W each at up to
one beat a cycle, as the AXI4 link allows.

Size
~~~~

The requirements estimate about 28,000 cells for the partition and 20,000
for the top. Those were estimates. The first synthesis at full function
with ``LANES = 2``, repeated on the frozen RTL, gives 79,174 cells and
18,825 registers in the partition, and 69,588 cells and 26,551 registers
in the top's own logic (partitions and SRAMs counted as one cell each).
The design is neither padded nor cut to reach a count, so the planned
sizes follow that synthesis: 80,000 cells for the partition and 70,000 for
the top. The size check of the sign-off allows 1.5 times these.

Registers cost about three cells each on ASAP7 (a flop with an inverted
output only, an inverter and an enable multiplexer), so the register count
sets most of each level's size. The registers of the synthesized netlists
are spread as follows.

=============================== ========= ==================================
unit                            registers what they hold
=============================== ========= ==================================
brick buffer (``u_brick``)      5,898     sweep, z and y chains, previous,
                                          velocity and centre words
input queues (``u_in``)         5,194     two 8-token queues of 273 and
                                          272 bits, credits
encoder (``u_encode``)          4,446     ten block slots (2,780), line
                                          buffer and record-order hold
two lanes                       2,105     multiplier pipelines
aligner (``u_align``)           895       aligned block and scale stages
partition's own registers       287       port registers, settings
packer (``u_pack``)             10,697    four output queues of six
                                          269-bit tokens (7,576), open
                                          records (1,024), width tables
unpackers (three)               5,886     width tables, offsets, windows
read manager and return buffer  4,677     stream state, reorder slots
write side (``u_wcb``,          3,226     queue of each region, held
``u_wr_mgr``)                             bursts, addresses
control, dispatch, the rest     2,065     settings, status, credits
=============================== ========= ==================================

The first six rows are the partition's, the rest the top's. The
combinational logic beside them is mostly the lanes' multipliers: a
synthesis with ``LANES = 1`` was 6,355 cells smaller. The register figures
come from the synthesized netlists of commit ``2d432c5``, counting flops
by their hierarchical names.

Floorplan
---------

The outlines follow from the synthesized areas at the starting
utilizations of the specification, 54% in the partition and 52% at the
top. Utilization is instance area (standard cells and SRAMs) over the core.
At the top the partitions' outlines are taken out of the core, so the top's
die and core are given explicitly rather than by a utilization.

The sign-off holds each level's die area to at most 40,740 and 206,530
um2, the areas that these utilizations gave at RTL freeze. The floorplan
derives each outline from the synthesized areas again at every run. After
the reset, status and starve mends it gives 40,707.6 um2 for the partition
(170.748 x 238.41 um) and would give 206,576 um2 for the top, whose column
the floorplan then holds to the limit (421.2 x 490.32 um, 206,521 um2).

Partition
~~~~~~~~~

The partition's netlist has 19,956 um2 of instances, of which the six banks
take 8,427 um2, so a 54% core is about 37,000 um2. At 1:1.4 that gives a
core of 168.6 x 236.3 um and a die of 170.8 x 238.4 um. The six banks stand
in three columns of two against the west edge, mirrored so that their pins
(all on one edge) face east, with 7 um channels for pin access. Every port
is on the east edge, in one band of about 64 um at the north end, which is
the end nearest the die centre for the south-west copy. The clock pin is in
the middle of the band, and the root clock gate beside it. The lanes sit
between the banks and the band, the aligner near the ``cur_`` and ``aux_``
pins and the encoder near the ``out_`` pins. Signals route on M2 to M6,
the rails are on M1, and M5 and M6 straps run over the whole block and its
banks. The supply pins are the M6 straps, which the top joins from M7.

Top
~~~

The partitions sit in two columns of two. The west pair is R0 and the east
pair mirrored in x, so that all port bands face the column between them,
and the north pair is also flipped in y, so that the four bands lie beside
the middle of the column. The top's own logic is about 13,600 um2 and its
three SRAMs 7,140 um2, so at 52% it needs about 40,000 um2 of core beside
the partitions. That sets the column at about 74 um wide. The floorplan
script derives it from the synthesized netlist's area, and the current
netlist gives a column of 77.3 um and a die of 421.2 x 490.3 um. The channel
between the north and south partitions is 10.75 um, and carries no top
cells. ``u_rtn_ram0`` stands at the south end of the column above the AXI
pins, and ``u_rtn_ram1`` and ``u_wcb_ram`` at the north end below the APB
pins, so no SRAM stands beside a port band. AXI, ``clk``, ``rst_n`` and the
scan pins are on the south edge, APB, ``pclk``, ``presetn`` and ``irq`` on
the north edge. Signals route on M2 to M7, and M7 straps run over
everything.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partition has M1 rails and M5 and M6 straps, also over its banks. Its
supply pins are its 44 M6 straps of each net, at a pitch of 5.4 um. The top
has M7 straps of 0.544 um at a pitch of 10.8 um over the whole die, and a
second set midway between them over the partitions' columns, so that M7
straps of each net stand 5.4 um apart there. They join the partitions' M6
straps wherever they cross. The column keeps the 10.8 um pitch, since its
signals need the M7 tracks.

Because the drops of the two levels add, the 2% limit per rail is split
into 0.8% in the partition and 1.2% at the top. The partition's own run is
fed over its M6 supply pins, so its figure counts from those pins down to
the cells. The top's run loads each partition's supply pins with that
partition's measured full-load power (93.0 mW in the partition's sign-off
run, with its port testbench at full rate), besides the top's own cells and
SRAMs, so its figure counts from the top's M7 straps down to the partitions'
pins. The analysis draws each partition's current from its M6 pins at the
partition's middle, so the M6 run from there to the next M7 strap of the
net sets the top's worst drop. At a 10.8 um pitch that run gave 9.06 mV
(1.29%) on VDD. With the second set the top's sign-off run gives 5.80 mV
(0.83%) on VDD and 5.66 mV (0.81%) on VSS, both at a partition's middle.
The two levels' figures are added per rail and held to 2%.

Clock trees
~~~~~~~~~~~

In the partition, the tree grows from the root clock gate at the clock pin.
Each bank is taken off the tree and hung on a tap of its own, clocked 40 to
50 ps ahead of the mean arrival at its input registers, which covers most
of its 50 ps hold time and lends the same time to its read path, so that
hold repair does not fill the bank channels. The routed partition has an
insertion delay of about 327 ps at SS, 29 ps of skew, and bank leads of 44
to 51 ps.

At the top, ``clk`` enters at the south edge and runs up the column. The
tree is built for the top's own registers alone. Each partition is fed
from a buffer beside its clock pin, straight from a root buffer at the
clock port, and a chain of buffers at the root of the top's tree, common
to all its registers, delays them until their mean arrival meets the
partitions' registers (the pin's arrival plus the insertion delay of the
partition's timing view). Because the chain is common, it adds no derate
to paths between the top's registers. In the routed top the partitions'
pins arrive at 250 to 262 ps at SS, their registers at 578 to 590 ps, and
the top's registers at a mean of 572 ps after four delay stages. ``pclk``
enters at the north edge and stays in the APB region.

The top's SRAMs are on taps ahead of their input registers, aimed at the
clock tree stage at 45 ps ahead of the registers' mean arrival at SS. At
FF, where the SRAM's fixed 50 ps hold time binds, a lead is about half as
long. In the routed top ``u_wcb_ram`` leads by 56 ps at SS and 30 ps at FF,
and ``u_rtn_ram0`` by 49 and 20 ps. That is enough: the write-combining
buffer's input pins meet hold by 12.8 ps at FF, its read path keeps 98.6 ps
of setup at SS, and the three SRAMs' pins take six hold cells in all.
``u_rtn_ram1`` leads by 28 ps at SS, and its pins meet hold by 166.9 ps at
FF.

After the tree, each scan chain keeps its elements and its last element,
and the rest are linked again leaf net by leaf net, nearest first. Two
neighbours on different branches of the tree meet both branches' derates
in their hold check, so this ordering saves most of the hold buffers that
scan paths would otherwise need.

Clocks, resets and modes
------------------------

========= ======== ============ ==========================================
clock     port     period       domain
========= ======== ============ ==========================================
``clk``   ``clk``  1.0 ns       everything but the APB registers
``pclk``  ``pclk`` 10 ns,       APB registers and the interrupt
                   asynchronous
========= ======== ============ ==========================================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each pin clears the first stage of its synchronizer at once, so a pulse
shorter than a clock period still resets. The synchronized reset falls at the
next clock edge and rises at the second edge after the pin rises. On ``clk``
it also stays low for at least three cycles, so that the logic takes the
reset at three edges or more after any pulse. The partitions take a
registered copy of it, one edge later, and are then in reset together with
the top for at least two edges. Registers behind it use a synchronous
reset, because ASAP7's scan flops have none, so the synchronizer's second
stage changes only on clock edges. The AXI port shares ``rst_n``. The pin,
the synchronizer's second stage and the second flop of a port gate chain,
two flops that the pin clears at once, the first feeding only the second,
gate the AXI valid and ready outputs, ``apb_pready`` and ``irq``. That flop
leaves reset at the second edge after the pin rises, no later than the
synchronizer's second stage.
They fall as soon as the pin falls, stay low through a pulse that no clock
edge sees, and rise only once the registers behind them have left reset.
The synchronizer's first stage feeds only its second. The synchronizer's second stage has no reset
and powers up at any value, so the RTL's assertions run only while the pin
and the synchronized reset are both high. A job is launched only from the
branch that accepts a start, so that an unknown start request during the
``pclk`` side's reset never reaches the partitions.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 100 MHz, and every clock gate is
transparent. Each scan chain holds one clock domain.

Idle means no tile queued, with ``clk`` and ``pclk`` running at their ports.
Each partition's clock is gated at its root when it has no work, and the
top gates its datapath units. A gate's enable is forced on while its reset
is asserted and for a pipeline depth after release, and while any port
register, credit or output of the gated logic is not idle. Otherwise a
synchronous reset would never reach the gated registers, and a pulse could
be frozen at 1.

A gated unit's registers hold while its clock is off, so a job's timing
does not depend on how long the engine was idle before its start. After
``rst_n``, and with the same memory responses, every AXI transfer of a job
comes at the same ``clk`` cycle, counted from its first read request,
however many cycles after the reset's release the job is started. The
partitions' four-cycle frame phase, which only ``rst_n`` clears, is what
this keeps fixed. The engine's testbench checks it in its ``reset_clk`` run
with four starts, one cycle apart.

Partition port budgets
----------------------

Every partition port is registered on both sides, so each port path runs
from a register in one level, through the wire across the column, to a
register in the other level, within one 1000 ps cycle of ``clk``. The
partition's constraints give the top's part of that cycle as an input or
output delay, counted from the mean clock arrival at the partition's
registers. The figures are for the slow corner with the 5% derate and the
30 ps setup uncertainty.

=================================== ============ ============
part of the cycle                   input port   output port
=================================== ============ ============
top register, clock to output       90 ps
wire and repeaters in the column    470 ps       470 ps
skew between the levels' clocks     40 ps        40 ps
top register, setup                              90 ps
**delay in the partition's SDC**    **600 ps**   **600 ps**
uncertainty                         30 ps        30 ps
partition's own path                370 ps       370 ps
=================================== ============ ============

The wire share allows for about 250 um of repeated M4 and M5 wire at about
1.9 ps/um, which covers a route from the middle of the column to the far
end of a port band. Inside the partition, 370 ps carries the pin's buffer,
the wire from the band to the register and its setup time on an input, and
the clock to output, the wire and the pin's buffer on an output. Because the
port registers stand next to the band, these paths take about 150 ps.

The hold budget is 0 ps on both sides. A top register launches no earlier
than its own clock arrival plus a clock to output of at least 20 ps at the
fast corner, so the partition needs only its pin buffer to meet the 8 ps
hold uncertainty.

Memory corners
--------------

The engine uses three memory models: ``fakeram_256x128`` in the partition,
and ``fakeram7_256x256`` and ``fakeram7_64x256`` at the top. Each has a
single Liberty view, at TT (0.7 V, 25 C), with a clock to output of 218 ps
and setup and hold checks of 50 ps at every input. Setup is timed at SS
(0.63 V, 100 C) and hold at SS and FF, so the memories' delays and checks at
those corners are scaled from TT by the spread that the kit's own cells
show between their three corners.

The spread was measured on the RVT and LVT cells of the five libraries that
the design uses, rise and fall, at three points of each table: input slews
of 5, 20 and 80 ps with loads of 0.72, 2.88 and 11.52 fF for delays, and
equal data and clock slews of 5, 20 and 80 ps for checks.

=============================== ====== ============== ==============
arcs                            points SS/TT          FF/TT
=============================== ====== ============== ==============
inverters and buffers           60     1.26 to 1.51   0.71 to 0.83
NAND, NOR, AO, OA and XOR       99     1.28 to 1.53   0.69 to 0.81
flop clock to output            36     1.38 to 1.53   0.70 to 0.78
clock gate clock to output      21     1.35 to 1.54   0.68 to 0.77
setup checks of 20 ps or more   53     1.21 to 1.72   0.62 to 0.95
hold checks of 20 ps or more    5      1.31 to 1.46   0.71 to 0.82
=============================== ====== ============== ==============

``make check-derates`` repeats the measurement and fails if any of the four
constraint files scales a memory by less than the spread needs.

The memories are scaled with ``set_timing_derate`` on their library cells:
``-cell_delay`` for the clock to output and ``-cell_check`` for the setup
and hold checks, since a memory's checks come from its typical view as
well.

=========================== ====== ====== ====== ==============
memory derate               SS     TT     FF     both corners
=========================== ====== ====== ====== ==============
late delay                  1.55   1.10   1.10   1.55
early delay                 0.90   0.90   0.65   0.65
setup check (late)          1.75   1.00   1.00   1.75
hold check (early)          1.50   1.00   1.00   1.00
=========================== ====== ====== ====== ==============

A memory's clock to output is thus 338 ps at SS and 142 ps at FF, its setup
check 87.5 ps at SS, and its hold check 75 ps at SS and 50 ps at FF. The
figures cover the memories for these reasons:

* The late factor of 1.55 lies above the largest SS/TT ratio of any delay
  arc (1.541, the clock gate's clock to output at 80 ps and 11.52 fF), and
  the early factor of 0.65 below the smallest FF/TT ratio (0.675, the same
  arc). A flop's clock to output, the arc nearest to a memory's read, stays
  within both.
* A flop's setup or hold check of a few ps is the difference of two delays,
  and its ratio between corners scatters from below 1 to above 2 or changes
  sign. Only positive checks of 20 ps or more at TT are therefore compared
  with the memories' 50 ps. The setup factor of 1.75 lies above their
  largest ratio (1.72) and adds 37.5 ps, where no setup check of the kit
  grows by more than 23.5 ps from TT to SS. The hold factor of 1.50 lies
  above their largest ratio at SS (1.46).
* At FF the positive hold checks shrink (0.82 of TT at most), and sign-off
  accepts no check derate below 1, so the memories' hold stays at 50 ps.
* At TT and on the far side of each corner, the derates keep the 10% that
  sign-off requires on a view with a typical corner only.

Sign-off times each corner in a session of its own and names the corner's
role to the constraints, which then take that corner's column. OpenSTA's
``set_timing_derate`` has no corner option, so a session that loads SS and
FF together, as the flow's clock tree, routing and final stages do, takes
the last column. There the late figure applies at FF as well and the early
figure at SS, which costs only margin that those corners do not need, and
the SS hold check is not scaled. The flat timing check and ``make
memory-slack`` time one corner a session and use that corner's column.

Every timing figure on a path that starts or ends at a memory rests on
these scaled typical models, not on characterized SS or FF views, and is an
estimate. So is a level's worst slack wherever such a path sets it. ``make
LEVEL=... memory-slack`` reports each level's worst memory path at SS and at
FF (``memory_setup_slack_ns`` and ``memory_hold_slack_ns``), so that you can
tell which figures those are.

Verification
------------

Each level is signed off with a testbench of its own ports, which the
sign-off configuration names as the level's design testbench.

============ ===================== ===========================================
level        design testbench      stimulus and checks
============ ===================== ===========================================
``wse_top``  ``tb/wse_tb.sv``      APB requester and AXI4 memory; every
                                   written byte against the reference model,
                                   the AXI rules, STATUS and the interrupt
``wse_part`` ``tb/wse_part_tb.sv`` ``cur_`` and ``aux_`` tokens under credit,
                                   output credits returned late; every output
                                   token against the reference model, the
                                   credits and the ``sts_`` outputs in every
                                   cycle
============ ===================== ===========================================

The partition is not signed off through the engine's testbench, because the
top shows only part of what the partition's ports carry. It leaves
``sts_error`` unconnected, uses ``sts_busy`` only in the enable of the write
side's clock gate, and never sends a stray token, a plane with a wrong token
count or a token without a credit. A fault in the partition's error
detection or busy flag therefore changes a partition port but no engine
port. The port testbench drives those faults and checks every output in
every cycle. The engine's testbench still simulates all four partitions as
RTL in the top's sign-off, so the partition is exercised at both levels.

At a release only the design testbench counts. It must catch 26 of the 30
mutants drawn over all modules and 14 of the 20 drawn in control logic, and
cover 90% of the lines and branches, in at most twelve runs that take under
40 s together.

Revision B is signed off with the same two testbenches, built for revision
B and run on cases that hold revision B's expected outputs. The engine's
testbench then also checks the exponent floor on every block that a job
writes and STATUS.STARVED on every read of STATUS, and it fits a run for
each change into the same twelve runs. The partition's testbench adds a
case whose output blocks lie on both sides of the floor.

Each testbench has one workload run, whose figures are recorded and whose
switching activity gives the level's power. The engine's runs the
``workload`` case (4 x 2 tiles, 16 planes) at a read latency of 32 cycles.
The sustained rate counts the points of the second and later tile groups
over the cycles from the second group's first W beat to the job's last W
beat. The partition's runs a job of the same size, scales and coefficients at
partition 0, two groups of 16 planes, at the partition's full rate: a
token on each input whenever a credit allows, and every output credit
returned in the next cycle. It must then reach 2 points a cycle (576
points a group-plane of 288 cycles), and the run fails below 1,980 points
a kcycle. Its power window starts at the last output token of the first plane, so
that the brick buffer's first fill stays out of it, and ends at the last
output token. The partition's power in its own sign-off is that of this
window. The engine's power counts each partition copy with its activity in
the engine's workload.

RTL freeze
----------

The RTL of both levels is frozen at commit ``dbaa334`` (AXI register
slices on the address channels). From then on, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit, and the sign-off runs of the levels that it touches are repeated.

Revision B
----------

Revision B is revision A with two changes, each made as a metal-only change
from the spare cells of revision A's routed layout. Its RTL is revision A's
with the patches in ``eco/`` applied, which ``make revb`` does in
``build/revb``. Everything else in this specification holds for both
revisions.

Exponent floor
~~~~~~~~~~~~~~

The encoder flushes every block whose exponent is below 128. After step 2
of "Encoding", a block with ``e < 128`` is emitted with ``need = 0``, its
exponent ``e`` and its mantissas from step 3. A block with ``e >= 128``,
including one at exactly 128, is encoded as in revision A. An all-zero block
has ``e = 0`` and is flushed as before.

The rate controller then gives the block ``w = 0``, which costs no credit,
so ``c = min(c + b, 512)``. The width table holds 0 for the block, and the
record holds its 8-bit exponent ``e`` and no bit planes, so the block reads
as all zeros. Because ``|m| <= 2^15`` and ``e <= 127``, no value of a flushed
block was above 1 in magnitude. The floor has no setting, so you choose the
field's scale ``S`` with it in mind: with ``S = 140``, as in the testbench's
workload, a block is flushed when its largest ``g_j`` needs fewer than 4 bits
(2 of the workload's 4,608 blocks).

The floor can only lower a record's size, so the traffic and throughput
figures of "Budgets" hold as they are.

The packer must store no bit of a block of need 0. Revision A's packer keeps
every mantissa bit of a block whose need fits under the cap, since the bits
below the need are zero there. A flushed block keeps its nonzero mantissas,
so revision B's packer masks a block of need 0 whole. The floor is therefore
a change at both levels.

Starve flag
~~~~~~~~~~~

STATUS bit 8, STARVED, is set when tile dispatch has starved a partition
once its tile's computation is under way. It stays set until the next
accepted start or either reset. Its rules are in *Exuma-WSE interface*,
section "APB registers".

STARVE_CYCLES cannot serve for this, because it also counts the wait for
each tile's first planes, which in the job's first group lasts from the
first token to about 1,000 cycles later, so every job has it. The flag
therefore takes the four partitions' ``sts_starve_tile`` outputs, which
leave that wait out.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Each change attaches only to register outputs, register D pins, one port
and the partitions' ``sts_starve_tile`` pins of revision A's netlist, which
keep their names through synthesis and layout. Revision A leaves those pins
unloaded. The netlist's flip-flops and the spare scan flop have only a QN output, so an
inverter is counted wherever a register's true value is needed or a new
register must hold the same polarity as the RTL.

====================== ===== ===== ========================================
change                 gates flops attached to
====================== ===== ===== ========================================
exponent floor,        1     0     QN of ``u_encode.u_exp.exponent[7]``; the
partition                          new net replaces the QN of
                                   ``u_encode.u_exp.zero`` at its loads,
                                   which leaves that register unloaded
exponent floor,        20    0     QN of ``u_pack.rate_need[4:0]``; D pins
packer                             of ``u_pack.round_mask[15:0]``
starve flag, clk side  8     1     ``sts_starve_tile`` of the four
                                   partitions, QN of ``u_rst_sync.stage2``,
                                   ``u_ctrl.u_status.u_acknowledge_sync``
                                   bit 1 (``synced_sync``) and
                                   ``u_ctrl.u_start_sync`` bit 0
                                   (``start_request_sync``)
starve flag,           1     2     the new clk-side flag
synchronizer
starve flag, read      10    0     QN of ``u_ctrl.u_status.synced``,
                                   ``u_ctrl.start_request``,
                                   ``u_ctrl.u_start_ack_sync`` stage 2,
                                   ``u_ctrl.write_index[4:0]``,
                                   ``u_ctrl.apb_pslverr`` and
                                   ``u_ctrl.apb_prdata[8]``; drives port
                                   ``apb_prdata[8]``
====================== ===== ===== ========================================

The floor is 21 gates: one inverter in the partition, and at the top four
gates for a need of 0 and one AO22 (with its inputs paired as an AND) at
each of the 16 mask registers' D pins. The starve flag is 19 gates and 3
flops, which takes three spare sets for their one flop each. The read path
merges STARVED after the read register with the access's registered index
and PSLVERR, because only STATUS among the listed registers has its low
five index bits at 00001, and an unlisted offset reads with PSLVERR. It
therefore needs no decode of the address pins. The synchronized reset is
taken from the second stage of ``u_rst_sync``, which equals ``rst_n_sync``
while ``test_mode`` is 0.

Each new flop takes ``scan_en`` on SE and its own D on SI, so it keeps its
value path in both modes and joins no scan chain. In the top's netlist the
port net ``apb_prdata[8]`` also feeds the hold path of its own register, so
the old driver keeps that load and the merged bit drives the port alone.
``eco/revb_netlist.py`` writes the changes into revision A's synthesized
netlists, and ``make revb-eco-wse_part`` and ``make revb-eco-wse_top``
prove the results against revision B's RTL.

In the layout, spare buffers carry the long nets of the top's changes,
since the spares are x1 and x2 cells: two carry the floor's nonzero need to
eight masking gates each, and four carry the flag's joined partition
outputs and its read bit. The top's floor therefore takes 22 spares and the
flag 26. The change fails if any net misses the slew, capacitance or
fanout limits.
