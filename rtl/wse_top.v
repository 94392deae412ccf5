// Stencil engine top
module wse_top (
    // AXI4 manager
    output wire [3:0]   axi_arid,
    output wire [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    output wire         axi_arvalid,
    input  wire         axi_arready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    output wire [3:0]   axi_awid,
    output wire [31:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [255:0] axi_wdata,
    output wire [31:0]  axi_wstrb,
    output wire         axi_wlast,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    input  wire [3:0]   axi_bid,
    input  wire [1:0]   axi_bresp,
    input  wire         axi_bvalid,
    output wire         axi_bready,

    // APB4 completer and interrupt
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,

    // clock, reset and scan
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // Reset synchronizers
    // The clk side's reset lasts three cycles at least, so that the top and
    // the partitions, which take a registered copy, are in reset together for
    // two edges after any pulse.
    wire rst_n_sync;
    wire presetn_sync;
    wire axi_open;
    wire apb_open;

    wse_reset_sync #(
        .HOLD_CYCLES (3)
    ) u_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync),
        .port_open (axi_open)
    );

    wse_reset_sync #(
        .HOLD_CYCLES (1)
    ) u_preset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (presetn_sync),
        .port_open (apb_open)
    );

    // Chains are stitched in the layout.
    assign scan_out = 8'd0;

    // Enable the assertions only once reset has acted
    // The synchronizer's second stage powers up at any value and the
    // registers behind it take the reset at the next edges, so the pin holds
    // the checks off until then. Synthesis drops this gate with the checks.
    wire check_enable = rst_n & rst_n_sync;

    // AXI handshakes
    // The pin and both synchronizer stages gate every valid and ready, so
    // they fall as soon as rst_n falls and rise only once the registers
    // behind them have left reset, even after a pulse that no edge sees.
    wire arvalid_raw;
    wire rready_raw;
    wire awvalid_raw;
    wire wvalid_raw;
    wire bready_raw;

    assign axi_arvalid = arvalid_raw & axi_open & rst_n;
    assign axi_rready  = rready_raw & axi_open & rst_n;
    assign axi_awvalid = awvalid_raw & axi_open & rst_n;
    assign axi_wvalid  = wvalid_raw & axi_open & rst_n;
    assign axi_bready  = bready_raw & axi_open & rst_n;

    // Job settings from the controller
    wire            job_start;
    wire            job_active;
    wire [31:11]    job_cur_base;
    wire [31:11]    job_prev_base;
    wire [31:11]    job_vel_base;
    wire [31:11]    job_out_base;
    wire [7:0]      job_tiles_x;
    wire [7:0]      job_tiles_y;
    wire [11:0]     job_nz;
    wire [7:0]      job_scale;
    wire [7:0]      job_vel_scale;
    wire [8:0]      job_budget;
    wire [19:0]     job_coef0;
    wire [19:0]     job_coef1;
    wire [19:0]     job_coef2;
    wire [19:0]     job_coef3;
    wire [19:0]     job_coef4;

    // Read side status
    wire            rd_idle;
    wire            rd_error;
    wire            fmt_error;
    /* verilator lint_off UNUSEDSIGNAL */
    wire            starve_any;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]     starve_cycles;

    // Write side status
    wire            wr_done;
    wire            wr_error;
    wire            wr_idle;

    // Partition ports
    wire            cur_south_valid;
    wire [3:0]      cur_south_ur;
    wire [3:0]      cur_south_uc;
    wire [7:0]      cur_south_exp;
    wire [255:0]    cur_south_mant;
    wire            cur_north_valid;
    wire [3:0]      cur_north_ur;
    wire [3:0]      cur_north_uc;
    wire [7:0]      cur_north_exp;
    wire [255:0]    cur_north_mant;
    wire [3:0]      part_aux_valid;
    wire [3:0]      part_aux_sel;
    wire [4*6-1:0]  part_aux_bidx;
    wire [4*8-1:0]  part_aux_exp;
    wire [4*256-1:0] part_aux_mant;
    wire [3:0]      part_cur_credit;
    wire [3:0]      part_aux_credit;
    wire [3:0]      part_out_valid;
    wire [4*6-1:0]  part_out_bidx;
    wire [4*8-1:0]  part_out_exp;
    wire [4*5-1:0]  part_out_need;
    wire [4*256-1:0] part_out_mant;
    wire [3:0]      part_out_credit;
    wire [3:0]      part_sts_busy;
    wire [3:0]      part_sts_starve;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]      part_sts_starve_tile;
    wire [3:0]      part_sts_error;
    wire [4*4-1:0]  part_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // Settings towards the partitions
    reg             cfg_start;
    reg  [7:0]      cfg_tiles_x;
    reg  [7:0]      cfg_tiles_y;
    reg  [11:0]     cfg_nz;
    reg  [7:0]      cfg_scale;
    reg  [7:0]      cfg_vel_scale;
    reg  [19:0]     cfg_coef0;
    reg  [19:0]     cfg_coef1;
    reg  [19:0]     cfg_coef2;
    reg  [19:0]     cfg_coef3;
    reg  [19:0]     cfg_coef4;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            cfg_start <= 1'b0;
        end else begin
            cfg_start <= job_start;
        end
    end

    always @(posedge clk) begin
        cfg_tiles_x   <= job_tiles_x;
        cfg_tiles_y   <= job_tiles_y;
        cfg_nz        <= job_nz;
        cfg_scale     <= job_scale;
        cfg_vel_scale <= job_vel_scale;
        cfg_coef0     <= job_coef0;
        cfg_coef1     <= job_coef1;
        cfg_coef2     <= job_coef2;
        cfg_coef3     <= job_coef3;
        cfg_coef4     <= job_coef4;
    end

    // Clock gate enables
    // Each enable is a register on the free-running clock. It is forced
    // on in reset and for sixteen cycles after, and it stays on for eight
    // cycles after the last sign of work so that credit pulses and output
    // registers settle to idle before the clock stops. The controller
    // raises job_active one cycle ahead of job_start, so the first gated
    // edge of a job samples the pulse.
    reg [3:0] reset_hold_count;
    reg       reset_hold;
    reg [2:0] rd_linger_count;
    reg [2:0] wr_linger_count;
    reg       rd_clock_enable;
    reg       wr_clock_enable;

    wire rd_work = job_active | ~rd_idle | axi_rvalid | (|part_cur_credit) | (|part_aux_credit);
    wire wr_work = job_active | ~wr_idle | axi_bvalid | (|part_out_valid) | (|part_sts_busy);

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            reset_hold_count <= 4'hf;
            reset_hold       <= 1'b1;
        end else begin
            if (reset_hold_count != 4'd0) begin
                reset_hold_count <= reset_hold_count - 4'd1;
            end
            reset_hold <= (reset_hold_count != 4'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            rd_linger_count <= 3'd7;
            wr_linger_count <= 3'd7;
            rd_clock_enable <= 1'b1;
            wr_clock_enable <= 1'b1;
        end else begin
            if (rd_work || reset_hold) begin
                rd_linger_count <= 3'd7;
            end else if (rd_linger_count != 3'd0) begin
                rd_linger_count <= rd_linger_count - 3'd1;
            end
            if (wr_work || reset_hold) begin
                wr_linger_count <= 3'd7;
            end else if (wr_linger_count != 3'd0) begin
                wr_linger_count <= wr_linger_count - 3'd1;
            end
            rd_clock_enable <= rd_work || reset_hold || (rd_linger_count != 3'd0);
            wr_clock_enable <= wr_work || reset_hold || (wr_linger_count != 3'd0);
        end
    end

    wire rd_clk;
    wire wr_clk;

    wse_clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    wse_clock_gate u_wr_gate (
        .clk         (clk),
        .enable      (wr_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    // APB handshake and interrupt
    // The pin and both synchronizer stages gate them as well, so they fall as
    // soon as presetn falls and an access is held over a pulse that no edge
    // sees.
    wire pready_raw;
    wire irq_raw;

    assign apb_pready = pready_raw & apb_open & presetn;
    assign irq        = irq_raw & apb_open & presetn;

    // Registers, crossings and job control
    wse_ctrl u_ctrl (
        .pclk           (pclk),
        .presetn        (presetn_sync),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr[11:2]),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (pready_raw),
        .apb_pslverr    (apb_pslverr),
        .irq            (irq_raw),
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .job_start      (job_start),
        .job_active     (job_active),
        .job_cur_base   (job_cur_base),
        .job_prev_base  (job_prev_base),
        .job_vel_base   (job_vel_base),
        .job_out_base   (job_out_base),
        .job_tiles_x    (job_tiles_x),
        .job_tiles_y    (job_tiles_y),
        .job_nz         (job_nz),
        .job_scale      (job_scale),
        .job_vel_scale  (job_vel_scale),
        .job_budget     (job_budget),
        .job_coef0      (job_coef0),
        .job_coef1      (job_coef1),
        .job_coef2      (job_coef2),
        .job_coef3      (job_coef3),
        .job_coef4      (job_coef4),
        .rd_error       (rd_error),
        .fmt_error      (fmt_error),
        .starve_cycles  (starve_cycles),
        .wr_done        (wr_done),
        .wr_error       (wr_error)
    );

    // Read side
    wse_dispatch u_dispatch (
        .clk             (rd_clk),
        .rst_n           (rst_n_sync),
        .check_enable    (check_enable),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .job_cur_base    (job_cur_base),
        .job_prev_base   (job_prev_base),
        .job_vel_base    (job_vel_base),
        .job_tiles_x     (job_tiles_x),
        .job_tiles_y     (job_tiles_y),
        .job_nz          (job_nz),
        .rd_idle         (rd_idle),
        .rd_error        (rd_error),
        .fmt_error       (fmt_error),
        .starve_any      (starve_any),
        .starve_cycles   (starve_cycles),
        .axi_arid        (axi_arid),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_arvalid     (arvalid_raw),
        .axi_arready     (axi_arready),
        .axi_rid         (axi_rid),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (rready_raw),
        .cur_south_valid (cur_south_valid),
        .cur_south_ur    (cur_south_ur),
        .cur_south_uc    (cur_south_uc),
        .cur_south_exp   (cur_south_exp),
        .cur_south_mant  (cur_south_mant),
        .cur_north_valid (cur_north_valid),
        .cur_north_ur    (cur_north_ur),
        .cur_north_uc    (cur_north_uc),
        .cur_north_exp   (cur_north_exp),
        .cur_north_mant  (cur_north_mant),
        .part_aux_valid  (part_aux_valid),
        .part_aux_sel    (part_aux_sel),
        .part_aux_bidx   (part_aux_bidx),
        .part_aux_exp    (part_aux_exp),
        .part_aux_mant   (part_aux_mant),
        .part_cur_credit (part_cur_credit),
        .part_aux_credit (part_aux_credit),
        .part_sts_starve (part_sts_starve)
    );

    // Write side
    wire [1:0]      beat_valid;
    wire [1:0]      beat_table;
    wire [1:0]      beat_region;
    wire            beat_slot;
    wire [511:0]    beat_data;
    wire [4*5-1:0]  region_used;
    wire [3:0]      region_written;
    wire            wcb_read_request;
    wire [1:0]      wcb_read_region;
    wire            wcb_read_table;
    wire            wcb_read_slot;
    wire            wcb_read_grant;
    wire            wcb_read_valid;
    wire [255:0]    wcb_read_data;
    wire            rec_open;
    wire [1:0]      rec_open_part;
    wire [31:11]    rec_open_addr;
    wire            rec_close;
    wire [1:0]      rec_close_part;
    wire [5:0]      rec_close_beats;
    wire [7:0]      rec_free;
    wire            rec_open_slot;
    wire            rec_close_slot;
    wire [2:0]      fifo_count;
    wire            walk_done;
    wire            pack_idle;

    wse_pack u_pack (
        .clk             (wr_clk),
        .rst_n           (rst_n_sync),
        .check_enable    (check_enable),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .job_out_base    (job_out_base),
        .job_tiles_x     (job_tiles_x),
        .job_tiles_y     (job_tiles_y),
        .job_nz          (job_nz),
        .job_budget      (job_budget),
        .out_valid       (part_out_valid),
        .out_bidx        (part_out_bidx),
        .out_exp         (part_out_exp),
        .out_need        (part_out_need),
        .out_mant        (part_out_mant),
        .out_credit      (part_out_credit),
        .beat_valid      (beat_valid),
        .beat_table      (beat_table),
        .beat_region     (beat_region),
        .beat_slot       (beat_slot),
        .beat_data       (beat_data),
        .region_used     (region_used),
        .fifo_count      (fifo_count),
        .rec_free        (rec_free),
        .rec_open        (rec_open),
        .rec_open_part   (rec_open_part),
        .rec_open_slot   (rec_open_slot),
        .rec_open_addr   (rec_open_addr),
        .rec_close       (rec_close),
        .rec_close_part  (rec_close_part),
        .rec_close_slot  (rec_close_slot),
        .rec_close_beats (rec_close_beats),
        .walk_done       (walk_done),
        .pack_idle       (pack_idle)
    );

    wse_wcb u_wcb (
        .clk            (wr_clk),
        .rst_n          (rst_n_sync),
        .check_enable   (check_enable),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_table     (beat_table),
        .beat_region    (beat_region),
        .beat_slot      (beat_slot),
        .beat_data      (beat_data),
        .region_used    (region_used),
        .fifo_count     (fifo_count),
        .region_written (region_written),
        .read_request   (wcb_read_request),
        .read_region    (wcb_read_region),
        .read_table     (wcb_read_table),
        .read_slot      (wcb_read_slot),
        .read_grant     (wcb_read_grant),
        .read_valid     (wcb_read_valid),
        .read_data      (wcb_read_data)
    );

    wse_wr_mgr u_wr_mgr (
        .clk             (wr_clk),
        .rst_n           (rst_n_sync),
        .check_enable    (check_enable),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .rec_open        (rec_open),
        .rec_open_part   (rec_open_part),
        .rec_open_slot   (rec_open_slot),
        .rec_open_addr   (rec_open_addr),
        .rec_close       (rec_close),
        .rec_close_part  (rec_close_part),
        .rec_close_slot  (rec_close_slot),
        .rec_close_beats (rec_close_beats),
        .rec_free        (rec_free),
        .walk_done       (walk_done),
        .pack_idle       (pack_idle),
        .region_written  (region_written),
        .read_request    (wcb_read_request),
        .read_region     (wcb_read_region),
        .read_table      (wcb_read_table),
        .read_slot       (wcb_read_slot),
        .read_grant      (wcb_read_grant),
        .read_valid      (wcb_read_valid),
        .read_data       (wcb_read_data),
        .axi_awid        (axi_awid),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_awsize      (axi_awsize),
        .axi_awburst     (axi_awburst),
        .axi_awvalid     (awvalid_raw),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wlast       (axi_wlast),
        .axi_wvalid      (wvalid_raw),
        .axi_wready      (axi_wready),
        .axi_bid         (axi_bid),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (bready_raw),
        .wr_done         (wr_done),
        .wr_error        (wr_error),
        .wr_idle         (wr_idle)
    );

    // Partitions
    wse_part u_part0 (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[3:0]),
        .cur_valid      (cur_south_valid),
        .cur_ur         (cur_south_ur),
        .cur_uc         (cur_south_uc),
        .cur_exp        (cur_south_exp),
        .cur_mant       (cur_south_mant),
        .cur_credit     (part_cur_credit[0]),
        .aux_valid      (part_aux_valid[0]),
        .aux_sel        (part_aux_sel[0]),
        .aux_bidx       (part_aux_bidx[5:0]),
        .aux_exp        (part_aux_exp[7:0]),
        .aux_mant       (part_aux_mant[255:0]),
        .aux_credit     (part_aux_credit[0]),
        .out_valid      (part_out_valid[0]),
        .out_bidx       (part_out_bidx[5:0]),
        .out_exp        (part_out_exp[7:0]),
        .out_need       (part_out_need[4:0]),
        .out_mant       (part_out_mant[255:0]),
        .out_credit     (part_out_credit[0]),
        .cfg_start      (cfg_start),
        .cfg_part_index (2'd0),
        .cfg_tiles_x    (cfg_tiles_x),
        .cfg_tiles_y    (cfg_tiles_y),
        .cfg_nz         (cfg_nz),
        .cfg_scale      (cfg_scale),
        .cfg_vel_scale  (cfg_vel_scale),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .cfg_coef3      (cfg_coef3),
        .cfg_coef4      (cfg_coef4),
        .sts_busy       (part_sts_busy[0]),
        .sts_starve     (part_sts_starve[0]),
        .sts_starve_tile (part_sts_starve_tile[0]),
        .sts_error      (part_sts_error[0])
    );

    wse_part u_part1 (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[7:4]),
        .cur_valid      (cur_south_valid),
        .cur_ur         (cur_south_ur),
        .cur_uc         (cur_south_uc),
        .cur_exp        (cur_south_exp),
        .cur_mant       (cur_south_mant),
        .cur_credit     (part_cur_credit[1]),
        .aux_valid      (part_aux_valid[1]),
        .aux_sel        (part_aux_sel[1]),
        .aux_bidx       (part_aux_bidx[11:6]),
        .aux_exp        (part_aux_exp[15:8]),
        .aux_mant       (part_aux_mant[511:256]),
        .aux_credit     (part_aux_credit[1]),
        .out_valid      (part_out_valid[1]),
        .out_bidx       (part_out_bidx[11:6]),
        .out_exp        (part_out_exp[15:8]),
        .out_need       (part_out_need[9:5]),
        .out_mant       (part_out_mant[511:256]),
        .out_credit     (part_out_credit[1]),
        .cfg_start      (cfg_start),
        .cfg_part_index (2'd1),
        .cfg_tiles_x    (cfg_tiles_x),
        .cfg_tiles_y    (cfg_tiles_y),
        .cfg_nz         (cfg_nz),
        .cfg_scale      (cfg_scale),
        .cfg_vel_scale  (cfg_vel_scale),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .cfg_coef3      (cfg_coef3),
        .cfg_coef4      (cfg_coef4),
        .sts_busy       (part_sts_busy[1]),
        .sts_starve     (part_sts_starve[1]),
        .sts_starve_tile (part_sts_starve_tile[1]),
        .sts_error      (part_sts_error[1])
    );

    wse_part u_part2 (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[11:8]),
        .cur_valid      (cur_north_valid),
        .cur_ur         (cur_north_ur),
        .cur_uc         (cur_north_uc),
        .cur_exp        (cur_north_exp),
        .cur_mant       (cur_north_mant),
        .cur_credit     (part_cur_credit[2]),
        .aux_valid      (part_aux_valid[2]),
        .aux_sel        (part_aux_sel[2]),
        .aux_bidx       (part_aux_bidx[17:12]),
        .aux_exp        (part_aux_exp[23:16]),
        .aux_mant       (part_aux_mant[767:512]),
        .aux_credit     (part_aux_credit[2]),
        .out_valid      (part_out_valid[2]),
        .out_bidx       (part_out_bidx[17:12]),
        .out_exp        (part_out_exp[23:16]),
        .out_need       (part_out_need[14:10]),
        .out_mant       (part_out_mant[767:512]),
        .out_credit     (part_out_credit[2]),
        .cfg_start      (cfg_start),
        .cfg_part_index (2'd2),
        .cfg_tiles_x    (cfg_tiles_x),
        .cfg_tiles_y    (cfg_tiles_y),
        .cfg_nz         (cfg_nz),
        .cfg_scale      (cfg_scale),
        .cfg_vel_scale  (cfg_vel_scale),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .cfg_coef3      (cfg_coef3),
        .cfg_coef4      (cfg_coef4),
        .sts_busy       (part_sts_busy[2]),
        .sts_starve     (part_sts_starve[2]),
        .sts_starve_tile (part_sts_starve_tile[2]),
        .sts_error      (part_sts_error[2])
    );

    wse_part u_part3 (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (part_scan_out[15:12]),
        .cur_valid      (cur_north_valid),
        .cur_ur         (cur_north_ur),
        .cur_uc         (cur_north_uc),
        .cur_exp        (cur_north_exp),
        .cur_mant       (cur_north_mant),
        .cur_credit     (part_cur_credit[3]),
        .aux_valid      (part_aux_valid[3]),
        .aux_sel        (part_aux_sel[3]),
        .aux_bidx       (part_aux_bidx[23:18]),
        .aux_exp        (part_aux_exp[31:24]),
        .aux_mant       (part_aux_mant[1023:768]),
        .aux_credit     (part_aux_credit[3]),
        .out_valid      (part_out_valid[3]),
        .out_bidx       (part_out_bidx[23:18]),
        .out_exp        (part_out_exp[31:24]),
        .out_need       (part_out_need[19:15]),
        .out_mant       (part_out_mant[1023:768]),
        .out_credit     (part_out_credit[3]),
        .cfg_start      (cfg_start),
        .cfg_part_index (2'd3),
        .cfg_tiles_x    (cfg_tiles_x),
        .cfg_tiles_y    (cfg_tiles_y),
        .cfg_nz         (cfg_nz),
        .cfg_scale      (cfg_scale),
        .cfg_vel_scale  (cfg_vel_scale),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .cfg_coef3      (cfg_coef3),
        .cfg_coef4      (cfg_coef4),
        .sts_busy       (part_sts_busy[3]),
        .sts_starve     (part_sts_starve[3]),
        .sts_starve_tile (part_sts_starve_tile[3]),
        .sts_error      (part_sts_error[3])
    );

endmodule
