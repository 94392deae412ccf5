Exuma-WSE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan added cases R15 to R19. Every fault below was fixed in the plan or
the specification, and each row names the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Records were in ring order while the lanes finish blocks row by row,
       so 26 of 36 blocks per partition waited for the plane's end with no
       storage (27.5 kbit per group-plane at width 16).
     - high
     - Block order follows the lanes (north row, inner rows, east column,
       south row, west column). A partition holds at most eight blocks.
     - Testbench runs ``width16`` and ``workload``, with the assertion on
       write-combining buffer regions.
   * - R2
     - A halo word paired x 0-3 with x 28-31, which arrive about 100 cycles
       apart, so blocks had to be staged or read, modified and written.
     - medium
     - A word is 4 x by 2 rows, so a block is two words written on arrival.
     - Bank-wrapper assertion in every run. In ``tiles_3x3`` the middle
       tile takes halo blocks from real neighbours on all four sides.
   * - R3
     - With odd tile counts a partition outside the grid wrote a record into
       another tile's slot or past the field, and its zero blocks lowered
       the rate average.
     - high
     - Dispatch marks such tiles. Their partition stays idle, and the
       packer, rate controller and completion count skip them.
     - ``tiles_1x1``, ``tiles_1x2`` and ``tiles_3x3``, each comparing a
       guard region after the field.
   * - R4
     - Every group primed planes -4 to 4 (1,568 idle cycles), so a group
       ran at 75-85% of the lane rate.
     - medium
     - Planes outside the field are zero flags that take no slot, and the
       next group's planes 0 to 4 load as slots fall free.
     - ``workload`` prints ``points_per_kcycle`` across a group change
       (goal 7,600).
   * - R5
     - Corner blocks were fetched and stored although the star stencil
       never reads them (about 9.5 beats per group-plane).
     - low
     - Corner blocks are neither fetched nor sent.
     - ``workload`` read-beat count against the budget table.
   * - R6
     - A partition's root clock gate closed with no work, so its synchronous
       resets never acted, credits carried into the next job and a pulse
       could freeze at 1.
     - high
     - Each gate is forced on during reset and a pipeline depth after it,
       and while any port register, credit or output is not idle.
     - ``reset_clk`` (reset mid-job, then a start right after), and the
       four-state check that no control output is unknown after reset.
   * - R7
     - Status crosses to APB with a lag, so a read right after a start saw
       idle and firmware could start twice.
     - medium
     - The ``pclk`` side sets its own BUSY on the start write, and a start
       while busy is refused with PSLVERR.
     - ``status``.
   * - R8
     - A table beat with SLVERR or all codes 31 gave 504-bit blocks and a
       burst across a 4 KiB boundary, and overran the unpacker.
     - medium
     - Codes above 16 are format errors, bursts are clamped to the slot, and
       an affected record reads as zero blocks with an error status.
     - ``errors``, and the memory model's burst checks in every run.
   * - R9
     - Both return-buffer SRAMs at the south end stood beside the south
       partitions' port edge, leaving 2,030 tracks for about 1,656 nets.
     - high
     - One SRAM at each end of the column, interface bands in the middle,
       and a track budget for each cut.
     - Top floorplan check and the first top global-route overflow map.
   * - R10
     - At the top, the floorplan's utilization counts the partitions, so a
       52% target would give a 403 x 483 um die.
     - medium
     - Explicit die and core at the top. The floorplan check computes
       utilization without the partition outlines.
     - Floorplan check in CI, with a bad outline that it must reject.
   * - R11
     - Four 16-beat records filled the 64-entry write-combining buffer, and
       17-beat records overflowed it.
     - medium
     - Data beats leave in short bursts as they fill. Only the table beats
       wait for the record's end.
     - Same as R1.
   * - R12
     - With the SRAMs on the register tree, each SRAM input needed 3 to 5
       hold cells (2,400 to 4,000 per level), absent from the budgets.
     - medium
     - Each SRAM is clocked ahead of its input registers, aimed at 45 ps
       at SS by the clock tree stage, and the remaining hold cells count in
       the budgets. The routed leads are shorter at FF, so the hold and
       setup slack at the SRAM pins judge them.
     - Routed runs: hold-cell count per level in the run records; the
       routed leads and the slack at the SRAM pins in the record "Clock lead of the
       top's SRAMs".
   * - R13
     - Side runs were undercounted, so traffic was about 1.05 beats a cycle
       and a 5.5-bit budget had no margin on a shared channel.
     - low
     - Traffic recomputed. The specification states about 5 bits for a
       shared channel.
     - ``workload`` read and write beat counts.
   * - R14
     - A full spare set within 25 um, with spares on both clocks, conflicted
       with ``pclk`` staying in the APB region.
     - low
     - A full set holds a flop on the local clock: ``clk`` everywhere, and
       ``pclk`` as well in the APB region.
     - Spare coverage script at each level.
   * - R15
     - Mantissas truncated to w bits round every value down. Leapfrog turns
       the mean error of half a step into an offset that grows with the
       square of the step count, past full scale after 11 steps at w = 6.
     - high
     - Every rounding is to nearest with ties to even, saturating at the
       largest code.
     - The model's many-step check against unquantized arithmetic, and
       every testbench run through the bit-exact compare.
   * - R16
     - The rate controller's block order across partitions was not defined,
       so the written field depended on memory timing.
     - high
     - The order is fixed: planes, then block index, then active
       partitions 0 to 3. The packer waits for the next block in order.
     - ``stalls`` against the same expected data as without stalls.
   * - R17
     - The ``pclk`` busy bit locked up after ``rst_n`` alone, and allowed a
       second start after ``presetn`` alone.
     - high
     - The ``clk`` side reports its state after its reset, which clears BUSY
       and sets ABORTED. After ``presetn``, BUSY is held until the ``clk``
       side's state arrives.
     - ``reset_clk`` and ``reset_apb``.
   * - R18
     - A write response error was reported as a good job, and on the last
       response it could arrive after the done event.
     - medium
     - A write response other than OKAY is an error, and the error bits
       travel in the same status word as the done event.
     - ``wr_error``, with the error on the job's last response.
   * - R19
     - The top's IR-drop run had no load for the four partitions, so both
       levels could pass while the engine exceeded 2%.
     - medium
     - The top's run loads each partition's supply pins with its measured
       full-load power, and the partition's run is fed where M7 connects.
     - Top IR-drop run, with the per-rail sum of both levels against 2%.
