// Read side: job walk, reads, unpack and dispatch

module wse_dispatch (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            check_enable,
    input  wire            scan_en,

    // job settings
    input  wire            job_start,
    input  wire [31:11]    job_cur_base,
    input  wire [31:11]    job_prev_base,
    input  wire [31:11]    job_vel_base,
    input  wire [7:0]      job_tiles_x,
    input  wire [7:0]      job_tiles_y,
    input  wire [11:0]     job_nz,

    // status
    output wire            rd_idle,
    output wire            rd_error,
    output wire            fmt_error,
    output wire            starve_any,
    output wire [31:0]     starve_cycles,

    // AXI read address
    output wire [3:0]      axi_arid,
    output wire [31:0]     axi_araddr,
    output wire [7:0]      axi_arlen,
    output wire [2:0]      axi_arsize,
    output wire [1:0]      axi_arburst,
    output wire            axi_arvalid,
    input  wire            axi_arready,

    // AXI read data
    input  wire [3:0]      axi_rid,
    input  wire [255:0]    axi_rdata,
    input  wire [1:0]      axi_rresp,
    input  wire            axi_rlast,
    input  wire            axi_rvalid,
    output wire            axi_rready,

    // current field, south pair (partitions 0 and 1)
    output wire            cur_south_valid,
    output wire [3:0]      cur_south_ur,
    output wire [3:0]      cur_south_uc,
    output wire [7:0]      cur_south_exp,
    output wire [255:0]    cur_south_mant,

    // current field, north pair (partitions 2 and 3)
    output wire            cur_north_valid,
    output wire [3:0]      cur_north_ur,
    output wire [3:0]      cur_north_uc,
    output wire [7:0]      cur_north_exp,
    output wire [255:0]    cur_north_mant,

    // previous field and velocity, one port per partition
    output wire [3:0]      part_aux_valid,
    output wire [3:0]      part_aux_sel,
    output wire [4*6-1:0]  part_aux_bidx,
    output wire [4*8-1:0]  part_aux_exp,
    output wire [4*256-1:0] part_aux_mant,

    // partition returns
    input  wire [3:0]      part_cur_credit,
    input  wire [3:0]      part_aux_credit,
    input  wire [3:0]      part_sts_starve
);

    // Return-buffer rings (entries, beats alternate between the banks).
    // Each data ring holds about two group-planes at a 6-bit average width.
    localparam CUR_DATA_BASE  = 0;
    localparam CUR_DATA_SIZE  = 208;
    localparam PREV_DATA_BASE = 208;
    localparam PREV_DATA_SIZE = 128;
    localparam VEL_DATA_BASE  = 336;
    localparam VEL_DATA_SIZE  = 128;
    localparam CUR_TAB_BASE   = 464;
    localparam PREV_TAB_BASE  = 480;
    localparam VEL_TAB_BASE   = 496;
    localparam TAB_SIZE       = 16;

    // plane size in slots, then the walks start
    reg         setup_busy;
    reg  [3:0]  setup_count;
    reg  [15:0] setup_factor;
    reg  [7:0]  setup_bits;
    reg  [20:0] plane_slots;
    reg         walk_start;

    wire        job_empty = (job_tiles_x == 8'd0) || (job_tiles_y == 8'd0) || (job_nz == 12'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            setup_busy  <= 1'b0;
            setup_count <= 4'd0;
            walk_start  <= 1'b0;
        end else begin
            walk_start <= 1'b0;
            if (job_start && !job_empty) begin
                setup_busy  <= 1'b1;
                setup_count <= 4'd0;
            end else if (setup_busy) begin
                setup_count <= setup_count + 4'd1;
                if (setup_count == 4'd7) begin
                    setup_busy <= 1'b0;
                    walk_start <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (job_start) begin
            plane_slots  <= 21'd0;
            setup_factor <= {8'd0, job_tiles_x};
            setup_bits   <= job_tiles_y;
        end else if (setup_busy) begin
            if (setup_bits[0]) begin
                plane_slots <= plane_slots + {5'd0, setup_factor};
            end
            setup_factor <= {setup_factor[14:0], 1'b0};
            setup_bits   <= {1'b0, setup_bits[7:1]};
        end
    end

    // read manager
    wire         write_valid;
    wire [2:0]   write_ring;
    wire [7:0]   write_index;
    wire [255:0] write_data;
    wire         write_error;
    wire [2:0]   table_req;
    wire [3*9-1:0] table_entry;
    wire [2:0]   data_req;
    wire [3*8-1:0] data_index;
    wire [3*9-1:0] data_entry;
    wire [2:0]   table_grant;
    wire [2:0]   data_grant;
    wire [2:0]   table_done;
    wire [2:0]   desc_valid;
    wire         desc_error;
    wire [7:0]   desc_bit_a;
    wire [7:0]   desc_bit_b;
    wire         read_error;
    wire         format_error;
    wire         mgr_busy;

    wse_rd_mgr #(
        .CUR_DATA_SIZE  (CUR_DATA_SIZE),
        .PREV_DATA_SIZE (PREV_DATA_SIZE),
        .VEL_DATA_SIZE  (VEL_DATA_SIZE),
        .CUR_TAB_SIZE   (TAB_SIZE),
        .PREV_TAB_SIZE  (TAB_SIZE),
        .VEL_TAB_SIZE   (TAB_SIZE)
    ) u_rd_mgr (
        .clk           (clk),
        .rst_n         (rst_n),
        .check_enable  (check_enable),
        .scan_en       (scan_en),
        .start         (walk_start),
        .tiles_x       (job_tiles_x),
        .tiles_y       (job_tiles_y),
        .nz            (job_nz),
        .plane_slots   (plane_slots),
        .cur_base      (job_cur_base),
        .prev_base     (job_prev_base),
        .vel_base      (job_vel_base),
        .axi_arid      (axi_arid),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rid       (axi_rid),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .write_valid   (write_valid),
        .write_ring    (write_ring),
        .write_index   (write_index),
        .write_data    (write_data),
        .write_error   (write_error),
        .consume_table (table_done),
        .consume_data  (data_grant),
        .desc_valid    (desc_valid),
        .desc_error    (desc_error),
        .desc_bit_a    (desc_bit_a),
        .desc_bit_b    (desc_bit_b),
        .read_error    (read_error),
        .format_error  (format_error),
        .busy          (mgr_busy)
    );

    // return buffer
    wire [2:0]   resp_valid;
    wire [2:0]   resp_table;
    wire [2:0]   resp_error;
    wire [2:0]   resp_bank;
    wire [255:0] bank0_data;
    wire [255:0] bank1_data;
    wire         buffer_empty;

    wse_rtn_buf #(
        .CUR_DATA_BASE  (CUR_DATA_BASE),
        .CUR_DATA_SIZE  (CUR_DATA_SIZE),
        .PREV_DATA_BASE (PREV_DATA_BASE),
        .PREV_DATA_SIZE (PREV_DATA_SIZE),
        .VEL_DATA_BASE  (VEL_DATA_BASE),
        .VEL_DATA_SIZE  (VEL_DATA_SIZE),
        .CUR_TAB_BASE   (CUR_TAB_BASE),
        .PREV_TAB_BASE  (PREV_TAB_BASE),
        .VEL_TAB_BASE   (VEL_TAB_BASE)
    ) u_rtn_buf (
        .clk         (clk),
        .rst_n       (rst_n),
        .check_enable (check_enable),
        .scan_en     (scan_en),
        .write_valid (write_valid),
        .write_ring  (write_ring),
        .write_index (write_index),
        .write_data  (write_data),
        .write_error (write_error),
        .table_req   (table_req),
        .table_entry (table_entry),
        .data_req    (data_req),
        .data_index  (data_index),
        .data_entry  (data_entry),
        .table_grant (table_grant),
        .data_grant  (data_grant),
        .resp_valid  (resp_valid),
        .resp_table  (resp_table),
        .resp_error  (resp_error),
        .resp_bank   (resp_bank),
        .bank0_data  (bank0_data),
        .bank1_data  (bank1_data),
        .empty       (buffer_empty)
    );

    // unpackers: current, previous, velocity
    wire [2:0]   block_valid;
    wire [3:0]   block_item  [0:2];
    wire [5:0]   block_index [0:2];
    wire [3:0]   block_row   [0:2];
    wire [3:0]   block_col   [0:2];
    wire [7:0]   block_exp   [0:2];
    wire [255:0] block_mant  [0:2];
    wire [2:0]   block_take;
    wire [2:0]   unpack_busy;

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_unpack
            localparam DATA_SIZE  = (s == 0) ? CUR_DATA_SIZE : (s == 1) ? PREV_DATA_SIZE : VEL_DATA_SIZE;
            localparam DATA_BASE  = (s == 0) ? CUR_DATA_BASE : (s == 1) ? PREV_DATA_BASE : VEL_DATA_BASE;
            localparam TABLE_BASE = (s == 0) ? CUR_TAB_BASE : (s == 1) ? PREV_TAB_BASE : VEL_TAB_BASE;

            wse_unpack #(
                .STREAM     (s),
                .TABLE_BASE (TABLE_BASE),
                .TABLE_SIZE (TAB_SIZE),
                .DATA_BASE  (DATA_BASE),
                .DATA_SIZE  (DATA_SIZE),
                .DESC_BITS  (4)
            ) u_unpack (
                .clk         (clk),
                .rst_n       (rst_n),
                .check_enable (check_enable),
                .scan_en     (scan_en),
                .start       (walk_start),
                .tiles_x     (job_tiles_x),
                .tiles_y     (job_tiles_y),
                .nz          (job_nz),
                .desc_valid  (desc_valid[s]),
                .desc_error  (desc_error),
                .desc_bit_a  (desc_bit_a),
                .desc_bit_b  (desc_bit_b),
                .table_req   (table_req[s]),
                .table_entry (table_entry[9 * s +: 9]),
                .table_grant (table_grant[s]),
                .data_req    (data_req[s]),
                .data_index  (data_index[8 * s +: 8]),
                .data_entry  (data_entry[9 * s +: 9]),
                .data_grant  (data_grant[s]),
                .resp_valid  (resp_valid[s]),
                .resp_table  (resp_table[s]),
                .resp_error  (resp_error[s]),
                .resp_bank   (resp_bank[s]),
                .bank0_data  (bank0_data),
                .bank1_data  (bank1_data),
                .block_valid (block_valid[s]),
                .block_item  (block_item[s]),
                .block_index (block_index[s]),
                .block_row   (block_row[s]),
                .block_col   (block_col[s]),
                .block_exp   (block_exp[s]),
                .block_mant  (block_mant[s]),
                .block_take  (block_take[s]),
                .table_done  (table_done[s]),
                .busy        (unpack_busy[s])
            );
        end
    endgenerate

    // partition returns, registered
    reg  [3:0]  cur_credit_in;
    reg  [3:0]  aux_credit_in;
    reg  [3:0]  starve_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_credit_in <= 4'd0;
            aux_credit_in <= 4'd0;
            starve_in     <= 4'd0;
        end else begin
            cur_credit_in <= part_cur_credit;
            aux_credit_in <= part_aux_credit;
            starve_in     <= part_sts_starve;
        end
    end

    // credits: eight tokens per partition and port
    reg  [3:0]  cur_credits [0:3];
    reg  [3:0]  aux_credits [0:3];
    reg  [3:0]  cur_credits_next [0:3];
    reg  [3:0]  aux_credits_next [0:3];

    // Whether a partition can take a token is kept in registers, computed
    // from the next credit counts, because the sends stall the unpackers'
    // wide pipeline registers.
    reg         cur_open;
    reg  [3:0]  prev_open;
    reg  [3:0]  vel_open;

    wire        cur_send = block_valid[0] && cur_open;

    // previous and velocity blocks: each to its own partition, over one
    // register per partition pair, so both streams clash only within a pair
    wire [1:0]  prev_target = block_item[1][1:0];
    wire [1:0]  vel_target  = block_item[2][1:0];
    wire        prev_ready  = block_valid[1] && prev_open[prev_target];
    wire        vel_ready   = block_valid[2] && vel_open[vel_target];
    wire        clash       = prev_ready && vel_ready && (prev_target[1] == vel_target[1]);
    reg         favour_vel;

    wire        prev_send = prev_ready && !(clash && favour_vel);
    wire        vel_send  = vel_ready && !(clash && !favour_vel);

    assign block_take = {vel_send, prev_send, cur_send};

    wire [3:0]  prev_to  = prev_send ? (4'd1 << prev_target) : 4'd0;
    wire [3:0]  vel_to   = vel_send ? (4'd1 << vel_target) : 4'd0;
    wire [3:0]  aux_sent = prev_to | vel_to;

    // A stream that has finished one more record of a partition than the
    // other waits, so that every token of a plane comes before the next plane.
    reg  [3:0]  prev_ahead;
    reg  [3:0]  vel_ahead;
    reg  [3:0]  prev_ahead_next;
    reg  [3:0]  vel_ahead_next;

    wire        prev_done = prev_send && (block_index[1] == 6'd35);
    wire        vel_done  = vel_send && (block_index[2] == 6'd35);

    integer p;
    integer lead;
    integer port;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            cur_credits_next[p] = cur_credits[p] - {3'd0, cur_send} + {3'd0, cur_credit_in[p]};
            aux_credits_next[p] = aux_credits[p] - {3'd0, aux_sent[p]} + {3'd0, aux_credit_in[p]};
        end
    end

    always @(*) begin
        prev_ahead_next = prev_ahead;
        vel_ahead_next  = vel_ahead;
        for (lead = 0; lead < 4; lead = lead + 1) begin
            if (prev_done && (prev_target == lead[1:0])) begin
                if (vel_ahead[lead]) begin
                    vel_ahead_next[lead] = 1'b0;
                end else begin
                    prev_ahead_next[lead] = 1'b1;
                end
            end
            if (vel_done && (vel_target == lead[1:0])) begin
                if (prev_ahead[lead]) begin
                    prev_ahead_next[lead] = 1'b0;
                end else begin
                    vel_ahead_next[lead] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (port = 0; port < 4; port = port + 1) begin
                cur_credits[port] <= 4'd8;
                aux_credits[port] <= 4'd8;
            end
            cur_open   <= 1'b1;
            prev_open  <= 4'hf;
            vel_open   <= 4'hf;
            prev_ahead <= 4'd0;
            vel_ahead  <= 4'd0;
            favour_vel <= 1'b0;
        end else begin
            for (port = 0; port < 4; port = port + 1) begin
                cur_credits[port] <= cur_credits_next[port];
                aux_credits[port] <= aux_credits_next[port];
                prev_open[port]   <= (aux_credits_next[port] != 4'd0) && !prev_ahead_next[port];
                vel_open[port]    <= (aux_credits_next[port] != 4'd0) && !vel_ahead_next[port];
            end
            cur_open   <= (cur_credits_next[0] != 4'd0) && (cur_credits_next[1] != 4'd0)
                       && (cur_credits_next[2] != 4'd0) && (cur_credits_next[3] != 4'd0);
            prev_ahead <= prev_ahead_next;
            vel_ahead  <= vel_ahead_next;
            if (clash) begin
                favour_vel <= !favour_vel;
            end
        end
    end

    // current-field broadcast, one register per partition pair
    reg         south_valid;
    reg  [3:0]  south_ur;
    reg  [3:0]  south_uc;
    reg  [7:0]  south_exp;
    reg  [255:0] south_mant_inverted;
    reg         north_valid;
    reg  [3:0]  north_ur;
    reg  [3:0]  north_uc;
    reg  [7:0]  north_exp;
    reg  [255:0] north_mant_inverted;

    always @(posedge clk) begin
        if (!rst_n) begin
            south_valid <= 1'b0;
            north_valid <= 1'b0;
        end else begin
            south_valid <= cur_send;
            north_valid <= cur_send;
        end
    end

    // Load each pair's register through a clock gate of its own
    // The mantissas are held inverted, because the library's flops have an
    // inverted output only. The register then loads the unpacker's output
    // and drives the partition pins with no inverters on either side.
    wire south_clk;
    wire north_clk;

    wse_clock_gate u_south_gate (
        .clk         (clk),
        .enable      (cur_send),
        .test_enable (scan_en),
        .gated_clk   (south_clk)
    );

    wse_clock_gate u_north_gate (
        .clk         (clk),
        .enable      (cur_send),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    always @(posedge south_clk) begin
        south_ur   <= block_row[0];
        south_uc   <= block_col[0];
        south_exp  <= block_exp[0];
        south_mant_inverted <= ~block_mant[0];
    end

    always @(posedge north_clk) begin
        north_ur   <= block_row[0];
        north_uc   <= block_col[0];
        north_exp  <= block_exp[0];
        north_mant_inverted <= ~block_mant[0];
    end

    assign cur_south_valid = south_valid;
    assign cur_south_ur    = south_ur;
    assign cur_south_uc    = south_uc;
    assign cur_south_exp   = south_exp;
    assign cur_south_mant  = ~south_mant_inverted;
    assign cur_north_valid = north_valid;
    assign cur_north_ur    = north_ur;
    assign cur_north_uc    = north_uc;
    assign cur_north_exp   = north_exp;
    assign cur_north_mant  = ~north_mant_inverted;

    // previous-field and velocity ports, one register per partition pair
    reg  [3:0]   aux_valid;
    wire [1:0]   aux_sel;
    wire [5:0]   aux_bidx [0:1];
    wire [7:0]   aux_exp  [0:1];
    wire [255:0] aux_mant [0:1];

    wire [1:0]   prev_pair = prev_send ? (2'd1 << prev_target[1]) : 2'd0;
    wire [1:0]   vel_pair  = vel_send ? (2'd1 << vel_target[1]) : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            aux_valid <= 4'd0;
        end else begin
            aux_valid <= aux_sent;
        end
    end

    // Load each pair's register through a clock gate, the previous field
    // winning when both streams send to the pair. The mantissas are held
    // inverted, as on the current field's registers.
    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
            wire         pair_clk;
            reg          sel;
            reg  [5:0]   bidx;
            reg  [7:0]   exponent;
            reg  [255:0] mant_inverted;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (prev_pair[pair] || vel_pair[pair]),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk) begin
                sel      <= !prev_pair[pair];
                bidx     <= prev_pair[pair] ? block_index[1] : block_index[2];
                exponent <= prev_pair[pair] ? block_exp[1] : block_exp[2];
                mant_inverted <= ~(prev_pair[pair] ? block_mant[1] : block_mant[2]);
            end

            assign aux_sel[pair]  = sel;
            assign aux_bidx[pair] = bidx;
            assign aux_exp[pair]  = exponent;
            assign aux_mant[pair] = ~mant_inverted;
        end
    endgenerate

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_aux
            assign part_aux_sel[q]               = aux_sel[q / 2];
            assign part_aux_bidx[6 * q +: 6]     = aux_bidx[q / 2];
            assign part_aux_exp[8 * q +: 8]      = aux_exp[q / 2];
            assign part_aux_mant[256 * q +: 256] = aux_mant[q / 2];
        end
    endgenerate

    assign part_aux_valid = aux_valid;

    // status
    reg         read_failed;
    reg         format_failed;
    reg         starving;
    reg  [31:0] starve_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_failed   <= 1'b0;
            format_failed <= 1'b0;
            starving      <= 1'b0;
            starve_count  <= 32'd0;
        end else begin
            starving <= |starve_in;
            if (job_start) begin
                read_failed   <= 1'b0;
                format_failed <= 1'b0;
                starve_count  <= 32'd0;
            end else begin
                if (read_error) begin
                    read_failed <= 1'b1;
                end
                if (format_error) begin
                    format_failed <= 1'b1;
                end
                if (starving) begin
                    starve_count <= starve_count + 32'd1;
                end
            end
        end
    end

    assign rd_error      = read_failed;
    assign fmt_error     = format_failed;
    assign starve_any    = starving;
    assign starve_cycles = starve_count;

    // idle once every read is consumed and every credit is back
    reg          idle;
    wire         credits_home = (cur_credits[0] == 4'd8) && (cur_credits[1] == 4'd8)
                             && (cur_credits[2] == 4'd8) && (cur_credits[3] == 4'd8)
                             && (aux_credits[0] == 4'd8) && (aux_credits[1] == 4'd8)
                             && (aux_credits[2] == 4'd8) && (aux_credits[3] == 4'd8);

    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= !setup_busy && !walk_start && !job_start && !mgr_busy && buffer_empty
                 && !(|unpack_busy) && !south_valid && !(|aux_valid)
                 && credits_home && !(|cur_credit_in) && !(|aux_credit_in)
                 && !(|prev_ahead) && !(|vel_ahead);
        end
    end

    assign rd_idle = idle;

endmodule
