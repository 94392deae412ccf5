Exuma-WSE interface
===================

This is what you see at the ports and registers of ``wse_top`` and
``wse_part``. The data format and the arithmetic are in *Exuma-WSE
specification*.

Top ports
---------

AXI4 manager
~~~~~~~~~~~~

256-bit data, 32-bit address, 4-bit ID, on ``clk`` and reset by
``rst_n`` (ARESETn is shared). Bursts are INCR of 32-byte beats
(``axi_arsize`` and ``axi_awsize`` are 5). Read bursts are at most 16
beats (``axi_arlen`` at most 15) and write bursts at most 4 (``axi_awlen``
at most 3), and no burst crosses a 2 KiB slot.

Each address channel leaves through a register slice that holds at most
two requests, one on the port and one waiting, in issue order. The address
and length outputs can change while their valid is low and are not reset.
A burst's W beats can reach the port before its own AW handshake, so the
subordinate must accept write data ahead of its address, as AXI4 allows.
A W beat belongs at most to the burst after the one whose address waits on
the port, or to the next burst to be addressed when no address waits.
Write responses take effect one cycle after their handshake, and
``axi_bready`` is high once the port has opened after a reset (see
"Resets").
The fields marked "always" below hold in every cycle, valid or not.

=================== ===== ====== =========================================
port                width dir    use
=================== ===== ====== =========================================
``axi_arid``        4     out    0 current-field tables and records, 1
                                 previous field, 2 velocity, 3 side runs
                                 (never a width table)
``axi_araddr``      32    out
``axi_arlen``       8     out
``axi_arsize``      3     out    always 5
``axi_arburst``     2     out    always 1 (INCR)
``axi_arvalid``     1     out
``axi_arready``     1     in
``axi_rid``         4     in
``axi_rdata``       256   in
``axi_rresp``       2     in     SLVERR and DECERR are read errors, so
                                 bit 1 alone is read
``axi_rlast``       1     in     not read; each stream counts its beats
``axi_rvalid``      1     in
``axi_rready``      1     out
``axi_awid``        4     out    always 0
``axi_awaddr``      32    out
``axi_awlen``       8     out
``axi_awsize``      3     out    always 5
``axi_awburst``     2     out    always 1 (INCR)
``axi_awvalid``     1     out
``axi_awready``     1     in
``axi_wdata``       256   out
``axi_wstrb``       32    out    always all ones
``axi_wlast``       1     out
``axi_wvalid``      1     out
``axi_wready``      1     in
``axi_bid``         4     in     not read; every write uses ID 0
``axi_bresp``       2     in     anything but OKAY is a write error
``axi_bvalid``      1     in
``axi_bready``      1     out
=================== ===== ====== =========================================

APB4 completer and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``pclk``, reset by ``presetn``.

=================== ===== ====== =========================================
port                width dir    use
=================== ===== ====== =========================================
``pclk``            1     in     100 MHz, asynchronous to ``clk``
``presetn``         1     in     active low
``apb_psel``        1     in
``apb_penable``     1     in
``apb_pwrite``      1     in
``apb_paddr``       12    in     bits 1:0 ignored
``apb_pwdata``      32    in
``apb_pstrb``       4     in     byte lanes of a write
``apb_pprot``       3     in     not decoded
``apb_prdata``      32    out
``apb_pready``      1     out    no wait states, except after presetn
``apb_pslverr``     1     out
``irq``             1     out    level, a ``pclk`` register
=================== ===== ====== =========================================

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =========================================
port                width dir    use
=================== ===== ====== =========================================
``clk``             1     in     1.0 GHz core clock
``rst_n``           1     in     active low, for the ``clk`` domain
``scan_en``         1     in     shift enable
``test_mode``       1     in     1 in ``shift``; clock gates transparent,
                                 resets held released
``scan_in``         8     in     chain inputs
``scan_out``        8     out    chain outputs
=================== ===== ====== =========================================

Partition ports
---------------

All partition ports are on ``clk``.

=================== ===== ====== =========================================
port                width dir    use
=================== ===== ====== =========================================
``clk``             1     in
``rst_n``           1     in     the top's synchronized ``clk`` reset
``scan_en``         1     in
``test_mode``       1     in
``scan_in``         4     in
``scan_out``        4     out
``cur_valid``       1     in     a current-field token
``cur_ur``          4     in     union row, 0 to 13 from the north
``cur_uc``          4     in     union column, 0 to 13 from the west
``cur_exp``         8     in     block exponent
``cur_mant``        256   in     mantissa ``j`` at bits ``16j + 15`` to
                                 ``16j``, low ``16 - w`` bits zero
``cur_credit``      1     out    one pulse for each token taken
``aux_valid``       1     in     a previous-field or velocity token
``aux_sel``         1     in     0 previous field, 1 velocity
``aux_bidx``        6     in     block index 0 to 35
``aux_exp``         8     in
``aux_mant``        256   in     as ``cur_mant``
``aux_credit``      1     out
``out_valid``       1     out    an encoded block
``out_bidx``        6     out
``out_exp``         8     out
``out_need``        5     out    needed width, 0 to 16; in revision B
                                 0 for every block with ``out_exp``
                                 below 128
``out_mant``        256   out    normalized mantissas, as ``cur_mant``
``out_credit``      1     in     one pulse for each token the top takes
``cfg_start``       1     in     one-cycle pulse at job start
``cfg_part_index``  2     in     tied to the instance number
``cfg_tiles_x``     8     in
``cfg_tiles_y``     8     in
``cfg_nz``          12    in
``cfg_scale``       8     in     ``S``
``cfg_vel_scale``   8     in     ``S_v``
``cfg_coef0``       20    in     ``C0``; ``cfg_coef1`` to ``cfg_coef4``
                                 alike
``sts_busy``        1     out
``sts_starve``      1     out
``sts_starve_tile`` 1     out    ``sts_starve`` at the start of a plane
                                 other than the tile's first
``sts_error``       1     out
=================== ===== ====== =========================================

APB registers
-------------

Every register is 32 bits. A read of an unlisted offset returns 0 with
PSLVERR. A write to an unlisted offset is ignored with PSLVERR, and a write
to a read-only register is ignored without it. Settings are the registers
at 0x10 to 0x3C.

====== ================= ====== =========== ================================
offset name              access reset       fields
====== ================= ====== =========== ================================
0x00   CTRL              RW     0x0         bit 0 START (write 1 to start,
                                            reads 0), bit 1 IRQ_EN
0x04   STATUS            RO     0x0000_0001 see below
0x08   IRQ               RW1C   0x0         bit 0 DONE pending
0x0C   STARVE_CYCLES     RO     0x0         cycles of the last job in which
                                            some active partition starved
0x10   CUR_BASE          RW     0x0         bits 31:11 (10:0 read 0)
0x14   PREV_BASE         RW     0x0         as CUR_BASE
0x18   VEL_BASE          RW     0x0         as CUR_BASE
0x1C   OUT_BASE          RW     0x0         as CUR_BASE
0x20   GEOMETRY          RW     0x0         7:0 TILES_X, 15:8 TILES_Y,
                                            27:16 NZ
0x24   SCALE             RW     0x0         7:0 S, 15:8 S_v
0x28   BUDGET            RW     0x60        8:0, 1/16 bit per block
0x2C   COEF0             RW     -139947     19:0, sign-extended on read
0x30   COEF1             RW     26214
0x34   COEF2             RW     -3277
0x38   COEF3             RW     416
0x3C   COEF4             RW     -29
0x40   ID                RO     0x5753_0001
====== ================= ====== =========== ================================

STATUS bits:

=== ============= ==========================================================
bit name          meaning
=== ============= ==========================================================
0   BUSY          set by an accepted start, cleared by the job's completion
                  or abort; held at 1 after ``presetn`` until the ``clk``
                  side's state has been received (SYNCED)
1   DONE          the last job completed; cleared by a start
2   RD_ERR        a read response of the last job was SLVERR or DECERR;
                  cleared by an accepted start
3   FMT_ERR       a width code of the last job, in a table beat read
                  without an error response, was above 16; cleared by an
                  accepted start
4   WR_ERR        a write response of the last job was not OKAY; cleared
                  by an accepted start
5   ABORTED       ``rst_n`` was asserted while a job ran; an aborted job
                  reports no error bits; cleared by an accepted start
6   REFUSED       a start or a setting write was refused while BUSY;
                  cleared by an accepted start
7   SYNCED        the ``pclk`` side holds the ``clk`` side's state
8   STARVED       revision B: a partition was starved in the middle of its
                  tile (below); reads 0 in revision A
=== ============= ==========================================================

STARVED is set by a ``clk`` cycle in which some partition's
``sts_starve_tile`` is high, that is, its lanes wait for input (a cycle that
STARVE_CYCLES counts) at the start of a plane other than its tile's first.
A wait for a tile's first planes never sets it, in any group, and neither
does idle. The previous-field and velocity streams serve one partition at a
time, so a partition can wait for them in the middle of its tile even when
memory never stalls, and STARVED is then set. STARVED is cleared by an
accepted start, by ``rst_n`` alone and by ``presetn`` alone, and by nothing
else, so reads and writes leave it as it is.

Unlike DONE and the error bits, STARVED crosses to ``pclk`` through a
synchronizer of its own, so you can see it while the job still runs:

- It reads 1 in an access that completes at the fourth rising ``pclk``
  edge after the first cycle that sets it or later. Every such wait is
  followed by at least one plane of computation before the job can end, so
  a STATUS read that returns a job's DONE also returns that job's final
  STARVED.
- It reads 0 from the cycle after an accepted start, as BUSY reads 1.
- After ``rst_n`` alone it reads 0 in an access that completes at the
  fourth rising ``pclk`` edge after ``rst_n`` falls or later, so an access
  in the first cycle after ``rst_n`` rises reads 0 once ``rst_n`` has been
  low for four ``pclk`` cycles (40 ns).
- After ``presetn`` alone it reads 0 from the first access on, because it
  reads 0 until SYNCED. The ``clk`` side also holds it clear until it sees
  SYNCED, so a job that runs across the reset records only its starves
  after SYNCED.

Access outcomes
---------------

Where two requests can meet on one register or resource, this is the
outcome:

- A setting written while BUSY, whatever its ``apb_pstrb``, is refused with
  PSLVERR and has no effect, and REFUSED is set. The settings that the job
  uses are the ones held when it started.
- A start while BUSY is refused with PSLVERR and has no effect, IRQ_EN
  included, and REFUSED is set. The running job is not disturbed.
- A STATUS read in the cycle after an accepted start returns BUSY = 1 and
  DONE = 0, because BUSY is a ``pclk`` register set by the start write
  itself.
- A start with TILES_X, TILES_Y or NZ zero completes at once with DONE and
  no memory traffic.
- Read responses of different IDs may interleave in any way. Each stream
  takes its own beats, so their order across IDs is free.
- The return buffer's two banks serve the R channel and the three
  unpacker streams. Beats alternate between the banks, the R channel's
  write wins a bank, and an unpacker read that loses waits a cycle. The
  order of streams on a bank is free, since each stream reads only its own
  beats.
- Brick-buffer banks follow a static schedule, so two accesses to one bank
  in one cycle never happen, and the bank wrapper asserts it.
- The packer's four open records share the write-combining buffer in four
  regions, one per partition. The write manager takes bursts from the
  regions in turn, so the order of bursts of different records is free.
  Each record's width table beat is written after all of its data beats
  have been acknowledged.

Status and errors
-----------------

The ``clk`` side sends its status (busy, the error bits, the done event and
the starve count) to ``pclk`` by a request and acknowledge handshake, with
the request synchronized into ``pclk``. A job's error bits travel in the
same word as its done event, so firmware never sees DONE with a stale good
status. The interrupt is ``IRQ.DONE and CTRL.IRQ_EN``. IRQ.DONE is set by a
job's completion or abort. A completion in the ``pclk`` cycle of a write
that clears IRQ.DONE leaves it set.

DONE reaches STATUS within 12 ``pclk`` cycles of the job's last write
response, an abort within 12 of ``rst_n``'s release, and SYNCED within 12
of ``presetn``'s release. After ``rst_n``, the ``clk`` side sends nothing
until ``pclk`` has confirmed that it sees the handshake idle, so a word or
acknowledge from before the reset is never taken for one after it.

Resets
------

``rst_n`` alone
  The ``clk`` domain returns to idle: any job is dropped, AXI valid and
  ready outputs fall, and partition queues and credits return to their
  reset state. Outstanding AXI transactions are lost with the subordinate,
  which shares the reset. If a job ran, the ``pclk`` side receives an abort
  indication through the status handshake, which clears BUSY and sets
  ABORTED and IRQ.DONE. Otherwise no register or STATUS bit changes, apart
  from revision B's STARVED, which ``rst_n`` clears. A start accepted while
  ``rst_n`` is low is dropped and reported as an abort in the same way.
  Near the rise the outcome is free: a start accepted in the last two
  ``clk`` cycles before ``rst_n`` rises may run normally, and one accepted
  in the first ``clk`` cycle after it rises, or in the first two or three
  where the port edges below come one or two later, may be dropped and
  reported as an abort in the same way. A start accepted in the first
  ``pclk`` cycle after the abort is received runs normally.

``presetn`` alone
  The APB registers return to their reset values, with BUSY held at 1 and
  SYNCED at 0, and every start or setting write is refused until the
  ``clk`` side's state has been received. Once SYNCED, BUSY shows the
  ``clk`` side's state, and DONE, the error bits, ABORTED and STARVE_CYCLES
  keep their reset values until the next completion or abort. A running
  job continues with the settings that it started with, and its completion
  then sets DONE. A ``presetn`` pulse never starts, aborts or completes a
  job. The interrupt is low during and after the reset until a new
  completion.

Both resets together (at power-up, for example)
  ``rst_n`` must stay low until ``presetn`` has been low for at least three
  rising ``pclk`` edges (30 ns at 100 MHz). The ``clk`` side samples the
  ``pclk`` side's start request as soon as it leaves reset, and until the
  ``pclk`` registers have taken their reset, that request holds its
  power-up value and could start a job. Until SYNCED is set, the ``clk``
  side sends its state again and again, so a job that ``rst_n`` drops
  before SYNCED is set after ``presetn`` is usually reported: ``pclk``
  takes the word sent before ``rst_n``, SYNCED comes with BUSY, and the
  abort follows and sets ABORTED. Where no such word is on its way, the job
  is not reported and STATUS reads SYNCED alone.

While either reset is asserted, no port accepts a transfer. A pulse of any
length resets, including one that no clock edge sees. Each reset is
released through a synchronizer, and each port waits until the logic
behind it has left reset:

- ``apb_pready`` is low at the first three rising ``pclk`` edges after
  ``presetn`` rises. An access that is in its setup phase at the first of
  them is held with wait states, and completes with the outcome that it
  would have had afterwards.
- ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and
  ``axi_bready`` are low at the first three rising ``clk`` edges after
  ``rst_n`` rises, and ``axi_bready`` is sampled high from the fourth,
  after a long pulse, one that two or more rising ``clk`` edges see. The
  ``clk`` side's reset lasts at least three cycles, so after a pulse that
  only one rising ``clk`` edge sees, these edges come one later, and after
  a pulse that no rising ``clk`` edge sees, two later. A pulse that begins
  before the last rising ``clk`` edge at which the ``clk`` side is still in
  reset from an earlier one extends that reset: the edges are then those of
  a long pulse counted from the later rise, or those of the earlier pulse
  where these come later.
