// Stencil partition
module wse_part #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         cur_valid,
    input  wire [3:0]   cur_ur,
    input  wire [3:0]   cur_uc,
    input  wire [7:0]   cur_exp,
    input  wire [255:0] cur_mant,
    output wire         cur_credit,

    input  wire         aux_valid,
    input  wire         aux_sel,
    input  wire [5:0]   aux_bidx,
    input  wire [7:0]   aux_exp,
    input  wire [255:0] aux_mant,
    output wire         aux_credit,

    output reg          out_valid,
    output reg  [5:0]   out_bidx,
    output reg  [7:0]   out_exp,
    output reg  [4:0]   out_need,
    output reg  [255:0] out_mant,
    input  wire         out_credit,

    input  wire         cfg_start,
    input  wire [1:0]   cfg_part_index,
    input  wire [7:0]   cfg_tiles_x,
    input  wire [7:0]   cfg_tiles_y,
    input  wire [11:0]  cfg_nz,
    input  wire [7:0]   cfg_scale,
    input  wire [7:0]   cfg_vel_scale,
    input  wire [19:0]  cfg_coef0,
    input  wire [19:0]  cfg_coef1,
    input  wire [19:0]  cfg_coef2,
    input  wire [19:0]  cfg_coef3,
    input  wire [19:0]  cfg_coef4,

    output reg          sts_busy,
    output reg          sts_starve,
    output reg          sts_starve_tile,
    output reg          sts_error
);

    localparam WAKE_CYCLES = 5'd16;

    // Tie off scan, which the layout flow stitches
    assign scan_out = 4'd0;

    // Register the reset and count the wake-up cycles
    reg       reset_q;
    reg [4:0] wake_count;
    reg       out_credit_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    // Take the reset from the pin in shift, so that no scanned flop drives it
    wire reset_n = test_mode ? rst_n : reset_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            wake_count <= WAKE_CYCLES;
            out_credit_q <= 1'b0;
        end else begin
            if (wake_count != 5'd0) begin
                wake_count <= wake_count - 5'd1;
            end
            out_credit_q <= out_credit;
        end
    end

    // Gate the partition clock at its root
    // The enable stays on through reset and a pipeline depth after it, and while any port register,
    // queue, credit, job or output is not idle, so that no synchronous reset or pulse is lost.
    wire gated_clk;
    wire inputs_active;
    wire start_q;
    wire job_active;
    wire encoder_idle;
    wire gate_enable = ~reset_n | (wake_count != 5'd0) | start_q | inputs_active | job_active | ~encoder_idle
                       | out_valid | out_credit_q;

    wse_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Register the inputs and queue the tokens
    wire [1:0]   part_index_q;
    wire [7:0]   tiles_x_q;
    wire [7:0]   tiles_y_q;
    wire [11:0]  nz_q;
    wire [7:0]   scale_q;
    wire [19:0]  coef0_q;
    wire [19:0]  coef1_q;
    wire [19:0]  coef2_q;
    wire [19:0]  coef3_q;
    wire [19:0]  coef4_q;
    wire         cur_head_valid;
    wire         cur_head_keep;
    wire [1:0]   cur_head_mode;
    wire [4:0]   cur_head_amount;
    wire [7:0]   cur_head_upper;
    wire [7:0]   cur_head_lower;
    wire [255:0] cur_head_mant;
    wire         cur_pop;
    wire         aux_head_valid;
    wire         aux_head_sel;
    wire [1:0]   aux_head_mode;
    wire [4:0]   aux_head_amount;
    wire [7:0]   aux_head_upper;
    wire [7:0]   aux_head_lower;
    wire [255:0] aux_head_mant;
    wire         aux_pop;
    wire         overflow;

    wse_part_in u_in (
        .clk            (clk),
        .gated_clk      (gated_clk),
        .rst_n          (reset_n),
        .port_rst_n     (rst_n),
        .cur_valid      (cur_valid),
        .cur_ur         (cur_ur),
        .cur_uc         (cur_uc),
        .cur_exp        (cur_exp),
        .cur_mant       (cur_mant),
        .cur_credit     (cur_credit),
        .aux_valid      (aux_valid),
        .aux_sel        (aux_sel),
        .aux_bidx       (aux_bidx),
        .aux_exp        (aux_exp),
        .aux_mant       (aux_mant),
        .aux_credit     (aux_credit),
        .cfg_start      (cfg_start),
        .cfg_part_index (cfg_part_index),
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
        .start_q        (start_q),
        .part_index_q   (part_index_q),
        .tiles_x_q      (tiles_x_q),
        .tiles_y_q      (tiles_y_q),
        .nz_q           (nz_q),
        .scale_q        (scale_q),
        .coef0_q        (coef0_q),
        .coef1_q        (coef1_q),
        .coef2_q        (coef2_q),
        .coef3_q        (coef3_q),
        .coef4_q        (coef4_q),
        .cur_head_valid (cur_head_valid),
        .cur_head_keep  (cur_head_keep),
        .cur_head_mode  (cur_head_mode),
        .cur_head_amount(cur_head_amount),
        .cur_head_upper (cur_head_upper),
        .cur_head_lower (cur_head_lower),
        .cur_head_mant  (cur_head_mant),
        .cur_pop        (cur_pop),
        .aux_head_valid (aux_head_valid),
        .aux_head_sel   (aux_head_sel),
        .aux_head_mode  (aux_head_mode),
        .aux_head_amount(aux_head_amount),
        .aux_head_upper (aux_head_upper),
        .aux_head_lower (aux_head_lower),
        .aux_head_mant  (aux_head_mant),
        .aux_pop        (aux_pop),
        .overflow       (overflow),
        .active         (inputs_active)
    );

    // Align the blocks
    wire         align_valid;
    wire         align_ready;
    wire [1:0]   align_mode;
    wire [4:0]   align_amount;
    wire [255:0] align_mant;
    wire [22:0]  align_tag;
    wire         aligned_valid;
    wire         aligned_ready;
    wire [127:0] aligned_upper;
    wire [127:0] aligned_lower;
    wire [22:0]  aligned_tag;

    wse_align #(
        .TAG_WIDTH(23)
    ) u_align (
        .clk      (gated_clk),
        .rst_n    (reset_n),
        .in_valid (align_valid),
        .in_ready (align_ready),
        .in_mode  (align_mode),
        .in_amount(align_amount),
        .in_mant  (align_mant),
        .in_tag   (align_tag),
        .out_valid(aligned_valid),
        .out_ready(aligned_ready),
        .out_upper(aligned_upper),
        .out_lower(aligned_lower),
        .out_tag  (aligned_tag)
    );

    // Buffer the planes and feed the lanes
    wire [5:0]           bank_read;
    wire [5:0]           bank_write;
    wire [6*8-1:0]       bank_address;
    wire [6*128-1:0]     bank_write_data;
    wire [6*128-1:0]     bank_read_data;
    wire                 encoder_ready;
    wire                 feed_valid;
    wire [LANES*16-1:0]  feed_centre;
    wire [LANES*128-1:0] feed_x;
    wire [LANES*128-1:0] feed_y;
    wire [LANES*128-1:0] feed_z;
    wire [LANES*16-1:0]  feed_prev;
    wire [LANES*16-1:0]  feed_vel;
    wire                 starve;
    wire                 starve_tile;
    wire                 count_error;

    wse_brick #(
        .LANES(LANES)
    ) u_brick (
        .clk            (gated_clk),
        .rst_n          (reset_n),
        .start          (start_q),
        .part_index     (part_index_q),
        .tiles_x        (tiles_x_q),
        .tiles_y        (tiles_y_q),
        .nz             (nz_q),
        .cur_valid      (cur_head_valid),
        .cur_keep       (cur_head_keep),
        .cur_mode       (cur_head_mode),
        .cur_amount     (cur_head_amount),
        .cur_upper      (cur_head_upper),
        .cur_lower      (cur_head_lower),
        .cur_mant       (cur_head_mant),
        .cur_pop        (cur_pop),
        .aux_valid      (aux_head_valid),
        .aux_sel        (aux_head_sel),
        .aux_mode       (aux_head_mode),
        .aux_amount     (aux_head_amount),
        .aux_upper      (aux_head_upper),
        .aux_lower      (aux_head_lower),
        .aux_mant       (aux_head_mant),
        .aux_pop        (aux_pop),
        .align_valid    (align_valid),
        .align_ready    (align_ready),
        .align_mode     (align_mode),
        .align_amount   (align_amount),
        .align_mant     (align_mant),
        .align_tag      (align_tag),
        .aligned_valid  (aligned_valid),
        .aligned_ready  (aligned_ready),
        .aligned_upper  (aligned_upper),
        .aligned_lower  (aligned_lower),
        .aligned_tag    (aligned_tag),
        .bank_read      (bank_read),
        .bank_write     (bank_write),
        .bank_address   (bank_address),
        .bank_write_data(bank_write_data),
        .bank_read_data (bank_read_data),
        .encoder_ready  (encoder_ready),
        .feed_valid     (feed_valid),
        .feed_centre    (feed_centre),
        .feed_x         (feed_x),
        .feed_y         (feed_y),
        .feed_z         (feed_z),
        .feed_prev      (feed_prev),
        .feed_vel       (feed_vel),
        .job_active     (job_active),
        .starve         (starve),
        .starve_tile    (starve_tile),
        .count_error    (count_error)
    );

    // Hold the brick words
    wse_sram_256x128 u_bank0 (
        .clk          (gated_clk),
        .read_request (bank_read[0]),
        .write_request(bank_write[0]),
        .address      (bank_address[0 +: 8]),
        .write_data   (bank_write_data[0 +: 128]),
        .read_data    (bank_read_data[0 +: 128])
    );

    wse_sram_256x128 u_bank1 (
        .clk          (gated_clk),
        .read_request (bank_read[1]),
        .write_request(bank_write[1]),
        .address      (bank_address[8 +: 8]),
        .write_data   (bank_write_data[128 +: 128]),
        .read_data    (bank_read_data[128 +: 128])
    );

    wse_sram_256x128 u_bank2 (
        .clk          (gated_clk),
        .read_request (bank_read[2]),
        .write_request(bank_write[2]),
        .address      (bank_address[16 +: 8]),
        .write_data   (bank_write_data[256 +: 128]),
        .read_data    (bank_read_data[256 +: 128])
    );

    wse_sram_256x128 u_bank3 (
        .clk          (gated_clk),
        .read_request (bank_read[3]),
        .write_request(bank_write[3]),
        .address      (bank_address[24 +: 8]),
        .write_data   (bank_write_data[384 +: 128]),
        .read_data    (bank_read_data[384 +: 128])
    );

    wse_sram_256x128 u_bank4 (
        .clk          (gated_clk),
        .read_request (bank_read[4]),
        .write_request(bank_write[4]),
        .address      (bank_address[32 +: 8]),
        .write_data   (bank_write_data[512 +: 128]),
        .read_data    (bank_read_data[512 +: 128])
    );

    wse_sram_256x128 u_bank5 (
        .clk          (gated_clk),
        .read_request (bank_read[5]),
        .write_request(bank_write[5]),
        .address      (bank_address[40 +: 8]),
        .write_data   (bank_write_data[640 +: 128]),
        .read_data    (bank_read_data[640 +: 128])
    );

    // Compute the stencil
    // With LANES = 1 the second lane has no input and no load, so synthesis removes it.
    wire               lane1_valid;
    wire [15:0]        lane1_centre;
    wire [127:0]       lane1_x;
    wire [127:0]       lane1_y;
    wire [127:0]       lane1_z;
    wire [15:0]        lane1_prev;
    wire [15:0]        lane1_vel;
    wire               lane0_out_valid;
    wire               lane1_out_valid;
    wire signed [17:0] lane0_value;
    wire signed [17:0] lane1_value;
    wire [LANES*18-1:0] encode_value;

    generate
        if (LANES == 2) begin : g_pair
            assign lane1_valid = feed_valid;
            assign lane1_centre = feed_centre[16 +: 16];
            assign lane1_x = feed_x[128 +: 128];
            assign lane1_y = feed_y[128 +: 128];
            assign lane1_z = feed_z[128 +: 128];
            assign lane1_prev = feed_prev[16 +: 16];
            assign lane1_vel = feed_vel[16 +: 16];
            assign encode_value = {lane1_value, lane0_value};
        end else begin : g_single
            assign lane1_valid = 1'b0;
            assign lane1_centre = 16'd0;
            assign lane1_x = 128'd0;
            assign lane1_y = 128'd0;
            assign lane1_z = 128'd0;
            assign lane1_prev = 16'd0;
            assign lane1_vel = 16'd0;
            assign encode_value = lane0_value;
        end
    endgenerate

    wse_lane u_lane0 (
        .clk      (gated_clk),
        .rst_n    (reset_n),
        .in_valid (feed_valid),
        .in_centre(feed_centre[0 +: 16]),
        .in_x     (feed_x[0 +: 128]),
        .in_y     (feed_y[0 +: 128]),
        .in_z     (feed_z[0 +: 128]),
        .in_prev  (feed_prev[0 +: 16]),
        .in_vel   (feed_vel[0 +: 16]),
        .cfg_coef0(coef0_q),
        .cfg_coef1(coef1_q),
        .cfg_coef2(coef2_q),
        .cfg_coef3(coef3_q),
        .cfg_coef4(coef4_q),
        .out_valid(lane0_out_valid),
        .out_value(lane0_value)
    );

    wse_lane u_lane1 (
        .clk      (gated_clk),
        .rst_n    (reset_n),
        .in_valid (lane1_valid),
        .in_centre(lane1_centre),
        .in_x     (lane1_x),
        .in_y     (lane1_y),
        .in_z     (lane1_z),
        .in_prev  (lane1_prev),
        .in_vel   (lane1_vel),
        .cfg_coef0(coef0_q),
        .cfg_coef1(coef1_q),
        .cfg_coef2(coef2_q),
        .cfg_coef3(coef3_q),
        .cfg_coef4(coef4_q),
        .out_valid(lane1_out_valid),
        .out_value(lane1_value)
    );

    // Check that both lanes run in step
    always @(posedge gated_clk) begin
        if (reset_n && LANES == 2) begin
            assert (lane1_out_valid == lane0_out_valid);
        end
    end

    // Encode the output blocks
    wire         encode_valid;
    wire [5:0]   encode_bidx;
    wire [7:0]   encode_exp;
    wire [4:0]   encode_need;
    wire [255:0] encode_mant;

    wse_encode #(
        .LANES(LANES)
    ) u_encode (
        .clk       (gated_clk),
        .rst_n     (reset_n),
        .cfg_scale (scale_q),
        .in_valid  (lane0_out_valid),
        .in_value  (encode_value),
        .ready     (encoder_ready),
        .out_valid (encode_valid),
        .out_bidx  (encode_bidx),
        .out_exp   (encode_exp),
        .out_need  (encode_need),
        .out_mant  (encode_mant),
        .out_credit(out_credit_q),
        .idle      (encoder_idle)
    );

    // Register the output port
    always @(posedge gated_clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= encode_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (encode_valid) begin
            out_bidx <= encode_bidx;
            out_exp <= encode_exp;
            out_need <= encode_need;
            out_mant <= encode_mant;
        end
    end

    // Report status on the free-running clock, so that it settles after the gate closes
    reg overflow_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            overflow_seen <= 1'b0;
            sts_busy <= 1'b0;
            sts_starve <= 1'b0;
            sts_starve_tile <= 1'b0;
            sts_error <= 1'b0;
        end else begin
            if (start_q) begin
                overflow_seen <= 1'b0;
            end else if (overflow) begin
                overflow_seen <= 1'b1;
            end
            sts_busy <= start_q | job_active | ~encoder_idle | out_valid;
            sts_starve <= starve;
            sts_starve_tile <= starve_tile;
            sts_error <= (overflow_seen | count_error) & ~start_q;
        end
    end

endmodule
