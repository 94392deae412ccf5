Revision B function
===================

Revision B adds the exponent floor of 128 in the encoder and STATUS.STARVED
(bit 8), both to be made as metal-only changes on revision A's layout. The
rules are in *Exuma-WSE specification*, section "Revision B", and in
*Exuma-WSE interface*, section "APB registers". The RTL of revision B is
revision A's with ``eco/wse_part_revb.patch`` and ``eco/wse_top_revb.patch``
applied by ``make revb``, and its testbench is ``tb/wse_revb_tb.sv``.

Two findings changed the first patches
--------------------------------------

The first top patch took STARVED from every cycle that STARVE_CYCLES counts.
Every job of both testbenches counts 800 to 2,200 starve cycles before its
first output block, because a partition's ``sts_starve`` is already high
while the job's first planes load. In the workload, for example, the four
partitions wait from cycle 715 to 1,866 and send their first blocks at
cycle 1,918. The flag would then be set by every job. It now takes only the
starves after the packer's first block of the job, kept in one more flop.

The first simulation of the floor case then failed on 33 of its 1,728 image
beats::

    ERROR floor: beat 0x03000820 (z 0 ty 0 tx 0 beat 1) differs
      got      57fe767cff77fffffffffffffffffffffffffffffffffffdfffffffffd7efc7d
      expected 57fe767c9e04f833a496fa09e1ff1fffffff817f7e7c7e7d7d7d7d7c7c7c7c7d

The packer keeps every mantissa bit of a block whose need fits under the cap,
since in revision A the bits below the need are zero. A flushed block keeps
its nonzero mantissas with need 0, so its bits were ORed into the next
blocks. The packer now clears its round mask for a need of 0, which makes the
floor a change at both levels: 1 gate in the partition and 20 at the top.

Results
-------

All runs used ``-j 2``.

============================= ======================== ====================================== =========
run                           configuration            output                                 result
============================= ======================== ====================================== =========
lock, design, bench           ``wse_top_revb``         ``build/so_h5_revb_top``               PASS
lock, design, bench           ``wse_part_revb``        ``build/so_h5_revb_part``              PASS
design, bench                 ``wse_top``              ``build/so_h5_revA_top``               PASS
design, bench                 ``wse_part``             ``build/so_h5_revA_part``              PASS
design, bench, revision B     ``wse_top_revb`` with    ``build/so_h5_revb_bench_on_reva``     FAIL,
bench on revision A's RTL     ``rtl/``                                                        0 of 6
bench ``starve``, flag taken  ``wse_top_revb`` with    ``build/so_h5_revb_starve_all_cycles`` FAIL
from every starve cycle       one line changed
============================= ======================== ====================================== =========

Coverage of revision B's bench alone passes at both levels: 97.8% of lines
and 93.1% of branches at the top (``build/so_h5_revb_top_coverage``), and
96.4% and 93.1% in the partition (``build/so_h5_revb_part_coverage``).

The last two configurations were written under ``build/revb`` for these runs
alone and are not committed. The changed line drops ``&& output_begun`` from
the flag's set term, and the run then fails where it must::

    ERROR 5588.4 ns: floor: STARVED 1 at the interrupt, expected 0

The workload's figures on both revisions:

=============================== ========== ==========
figure                          revision A revision B
=============================== ========== ==========
``bench_points_per_kcycle``     7,846      7,850
``bench_job_points_per_kcycle`` 6,707      6,708
``bench_cycles``                10,992     10,990
``bench_starve_cycles``         1,431      1,431
``bench_write_beats``           2,056      2,054
``bench_stored_width_bits``     5.983      5.982
``bench_starved``                          1
=============================== ========== ==========

The throughput goal of 7,600 holds on both. The floor flushes 2 of the
workload's 4,608 blocks (exponent 127), and 90 blocks at exponent 128 keep
their widths. The floor case flushes 138 blocks, with 15, 20 and 13 blocks at
exponents 127, 128 and 129. On revision A's RTL every run of the revision B
bench fails, on the image of every case and, in ``reset_clk`` and
``reset_apb``, with ``STARVED 0 at the interrupt, expected 1``.

Gate counts
-----------

``make revb-eco-wse_part`` applies the partition's change (one INVx2) to
revision A's synthesized partition with ``eco/revb_netlist.py``, and the
equivalence checker proves the result equal to revision B's RTL (exit 0, in
1 min 47 s). The unchanged revision A netlist against the same RTL ends
with no proof (exit 2), so the proof does not pass without the change.

The top's edit adds 38 gates and 4 flops (``revb_netlist: wse_top: 38 gates
and 4 flops added: AO22x1 16, AOI22x1 1, BUFx2 1, INVx2 3, NAND2x1 9,
NOR2x1 6, OAI22x1 2, SDFHx1 4``), which is the floor's 20 and the starve
flag's 18. Its proof is open. Revision A's top netlist is proved equal to
revision A's RTL in 33 s with the same job, but the edited netlist against
revision B's RTL ends with no proof and no difference (exit 2): after 330 s
with the synthesis stages as hints, where exactly the 17 changed points
(``apb_prdata[8]`` and the 16 mask registers) stay undecided, after 120 s
without hints, and after 1,475 s with ``rst_n`` and ``presetn`` named as
resets. A first try had found a real difference at ``apb_prdata[8]``: the
port net also feeds the hold path of its own register, and moving only the
port's driver changed that register. The edit now moves that load with the
old driver.

``make revb-gates`` synthesizes the changed modules alone in both revisions.
The flops change as designed (``wse_encode`` 14,508 to 14,553 cells with one
flop less, ``wse_ctrl`` 2,479 to 2,455 cells with four flops more), but the
gate totals move by tens of cells either way, because synthesis maps the
whole module again. They bound the change no better than that.

What failed or was not run
--------------------------

Mutants of revision B's top with its own bench alone fail both bars
(``build/so_h5_revb_top_mutants``, 48 minutes)::

    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Its six runs leave out what revision A's bench covers with its error, width
and register runs (survivors in the read snoop, the unpacker's walk, the
packer's wide blocks and group count, and the clock-gate enables). Revision
B's configurations need those runs on revision B's cases before mutants can
pass, which has not been done. Mutants of the partition's configuration were
not run.

The top's spare-cell netlist is not proved against revision B's RTL, as
above, and it was not simulated. Gate-level simulation of revision B was
not run, and its netlists and layout are not built. The partition's own
bench (``tb/wse_part_tb.sv``) is left out of revision B's
partition configuration, since its cases hold revision A's expected outputs.
Revision A's top-level bench fails on revision B's RTL, as it must: its
cases with a scale below 128 are flushed whole, and STATUS shows STARVED.

The flag cannot tell a later group's first-plane wait from a starve in the
middle of a tile, because only register outputs of the top take part, so a
wait at a later group's start sets it. In a debug simulation of revision
A's workload, with the starve intervals of each partition printed, no
partition waited at the start of the second group.
