// AXI read manager

module wse_rd_mgr #(
    parameter CUR_DATA_SIZE  = 208,
    parameter PREV_DATA_SIZE = 128,
    parameter VEL_DATA_SIZE  = 128,
    parameter CUR_TAB_SIZE   = 16,
    parameter PREV_TAB_SIZE  = 16,
    parameter VEL_TAB_SIZE   = 16
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          check_enable,
    input  wire          scan_en,
    input  wire          start,
    input  wire [7:0]    tiles_x,
    input  wire [7:0]    tiles_y,
    input  wire [11:0]   nz,
    input  wire [20:0]   plane_slots,
    input  wire [31:11]  cur_base,
    input  wire [31:11]  prev_base,
    input  wire [31:11]  vel_base,

    // AXI read address
    output wire [3:0]    axi_arid,
    output wire [31:0]   axi_araddr,
    output wire [7:0]    axi_arlen,
    output wire [2:0]    axi_arsize,
    output wire [1:0]    axi_arburst,
    output wire          axi_arvalid,
    input  wire          axi_arready,

    // AXI read data
    input  wire [3:0]    axi_rid,
    input  wire [255:0]  axi_rdata,
    input  wire [1:0]    axi_rresp,
    input  wire          axi_rlast,
    input  wire          axi_rvalid,
    output reg           axi_rready,

    // return-buffer writes and reads
    output wire          write_valid,
    output wire [2:0]    write_ring,
    output wire [7:0]    write_index,
    output wire [255:0]  write_data,
    output wire          write_error,
    input  wire [2:0]    consume_table,
    input  wire [2:0]    consume_data,

    // table offsets to the unpackers
    output wire [2:0]    desc_valid,
    output wire          desc_error,
    output wire [7:0]    desc_bit_a,
    output wire [7:0]    desc_bit_b,

    output wire          read_error,
    output wire          format_error,
    output wire          busy
);

    assign axi_arsize  = 3'd5;
    assign axi_arburst = 2'd1;

    // snooper results
    wire        snoop_valid;
    wire [1:0]  snoop_stream;
    wire        snoop_error;
    wire        snoop_format;
    wire [5:0]  snoop_first_a;
    wire [5:0]  snoop_count_a;
    wire [7:0]  snoop_bit_a;
    wire [5:0]  snoop_first_b;
    wire [5:0]  snoop_count_b;
    wire [7:0]  snoop_bit_b;

    // request and grant per requester: table and data of each stream
    wire [5:0]  req;
    wire [5:0]  grant;
    wire [31:0] req_addr [0:5];
    wire [3:0]  req_len  [0:5];
    wire [7:0]  req_entry [0:5];
    wire [2:0]  req_kind [0:5];
    wire [2:0]  cur_kind;
    wire        cur_side;
    wire [3:0]  id_room;
    wire [2:0]  stream_busy;

    wse_rd_stream #(
        .STREAM     (0),
        .TABLE_SIZE (CUR_TAB_SIZE),
        .DATA_SIZE  (CUR_DATA_SIZE)
    ) u_cur (
        .clk            (clk),
        .rst_n          (rst_n),
        .check_enable   (check_enable),
        .scan_en        (scan_en),
        .start          (start),
        .tiles_x        (tiles_x),
        .tiles_y        (tiles_y),
        .nz             (nz),
        .plane_slots    (plane_slots),
        .base           (cur_base),
        .result_valid   (snoop_valid && (snoop_stream == 2'd0)),
        .result_error   (snoop_error),
        .result_first_a (snoop_first_a),
        .result_count_a (snoop_count_a),
        .result_first_b (snoop_first_b),
        .result_count_b (snoop_count_b),
        .consume_table  (consume_table[0]),
        .consume_data   (consume_data[0]),
        .table_req      (req[0]),
        .table_addr     (req_addr[0]),
        .table_kind     (cur_kind),
        .table_entry    (req_entry[0]),
        .table_grant    (grant[0]),
        .data_req       (req[1]),
        .data_addr      (req_addr[1]),
        .data_len       (req_len[1]),
        .data_side      (cur_side),
        .data_entry     (req_entry[1]),
        .data_grant     (grant[1]),
        .id_room_main   (id_room[0]),
        .id_room_side   (id_room[3]),
        .busy           (stream_busy[0])
    );

    wire [2:0] prev_kind_unused;
    wire       prev_side_unused;

    wse_rd_stream #(
        .STREAM     (1),
        .TABLE_SIZE (PREV_TAB_SIZE),
        .DATA_SIZE  (PREV_DATA_SIZE)
    ) u_prev (
        .clk            (clk),
        .rst_n          (rst_n),
        .check_enable   (check_enable),
        .scan_en        (scan_en),
        .start          (start),
        .tiles_x        (tiles_x),
        .tiles_y        (tiles_y),
        .nz             (nz),
        .plane_slots    (plane_slots),
        .base           (prev_base),
        .result_valid   (snoop_valid && (snoop_stream == 2'd1)),
        .result_error   (snoop_error),
        .result_first_a (snoop_first_a),
        .result_count_a (snoop_count_a),
        .result_first_b (snoop_first_b),
        .result_count_b (snoop_count_b),
        .consume_table  (consume_table[1]),
        .consume_data   (consume_data[1]),
        .table_req      (req[2]),
        .table_addr     (req_addr[2]),
        .table_kind     (prev_kind_unused),
        .table_entry    (req_entry[2]),
        .table_grant    (grant[2]),
        .data_req       (req[3]),
        .data_addr      (req_addr[3]),
        .data_len       (req_len[3]),
        .data_side      (prev_side_unused),
        .data_entry     (req_entry[3]),
        .data_grant     (grant[3]),
        .id_room_main   (id_room[1]),
        .id_room_side   (1'b0),
        .busy           (stream_busy[1])
    );

    wire [2:0] vel_kind_unused;
    wire       vel_side_unused;

    wse_rd_stream #(
        .STREAM     (2),
        .TABLE_SIZE (VEL_TAB_SIZE),
        .DATA_SIZE  (VEL_DATA_SIZE)
    ) u_vel (
        .clk            (clk),
        .rst_n          (rst_n),
        .check_enable   (check_enable),
        .scan_en        (scan_en),
        .start          (start),
        .tiles_x        (tiles_x),
        .tiles_y        (tiles_y),
        .nz             (nz),
        .plane_slots    (plane_slots),
        .base           (vel_base),
        .result_valid   (snoop_valid && (snoop_stream == 2'd2)),
        .result_error   (snoop_error),
        .result_first_a (snoop_first_a),
        .result_count_a (snoop_count_a),
        .result_first_b (snoop_first_b),
        .result_count_b (snoop_count_b),
        .consume_table  (consume_table[2]),
        .consume_data   (consume_data[2]),
        .table_req      (req[4]),
        .table_addr     (req_addr[4]),
        .table_kind     (vel_kind_unused),
        .table_entry    (req_entry[4]),
        .table_grant    (grant[4]),
        .data_req       (req[5]),
        .data_addr      (req_addr[5]),
        .data_len       (req_len[5]),
        .data_side      (vel_side_unused),
        .data_entry     (req_entry[5]),
        .data_grant     (grant[5]),
        .id_room_main   (id_room[2]),
        .id_room_side   (1'b0),
        .busy           (stream_busy[2])
    );

    assign req_len[0]  = 4'd0;
    assign req_len[2]  = 4'd0;
    assign req_len[4]  = 4'd0;
    assign req_kind[0] = cur_kind;
    assign req_kind[1] = 3'd0;
    assign req_kind[2] = 3'd0;
    assign req_kind[3] = 3'd0;
    assign req_kind[4] = 3'd0;
    assign req_kind[5] = 3'd0;

    // request IDs and rings
    reg [3:0] req_id   [0:5];
    reg [2:0] req_ring [0:5];

    always @(*) begin
        req_id[0]   = 4'd0;
        req_id[1]   = cur_side ? 4'd3 : 4'd0;
        req_id[2]   = 4'd1;
        req_id[3]   = 4'd1;
        req_id[4]   = 4'd2;
        req_id[5]   = 4'd2;
        req_ring[0] = 3'd3;
        req_ring[1] = 3'd0;
        req_ring[2] = 3'd4;
        req_ring[3] = 3'd1;
        req_ring[4] = 3'd5;
        req_ring[5] = 3'd2;
    end

    // round-robin address arbiter
    reg  [2:0] turn;
    reg  [2:0] pick;
    reg        picked;
    wire       ar_room;
    integer    r;

    // take the lowest request at or after the turn, else the lowest one
    always @(*) begin
        pick   = 3'd0;
        picked = 1'b0;
        for (r = 5; r >= 0; r = r - 1) begin
            if (req[r]) begin
                pick   = r[2:0];
                picked = 1'b1;
            end
        end
        for (r = 5; r >= 0; r = r - 1) begin
            if (req[r] && (r[2:0] >= turn)) begin
                pick = r[2:0];
            end
        end
    end

    assign grant = (ar_room && picked) ? (6'd1 << pick) : 6'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 3'd0;
        end else if (ar_room && picked) begin
            turn <= (pick == 3'd5) ? 3'd0 : pick + 3'd1;
        end
    end

    // Address slice towards the port
    // Only the bits that vary travel through it: IDs are 0 to 3, bursts
    // start on a beat and are at most 16 beats long.
    wire [1:0]  ar_id;
    wire [31:5] ar_addr;
    wire [3:0]  ar_len;
    wire [1:0]  req_id_low   = req_id[pick][1:0];
    wire [31:0] req_addr_now = req_addr[pick];

    wse_axi_slice #(
        .WIDTH (33)
    ) u_ar_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (picked),
        .in_ready  (ar_room),
        .in_data   ({req_id_low, req_addr_now[31:5], req_len[pick]}),
        .out_valid (axi_arvalid),
        .out_ready (axi_arready),
        .out_data  ({ar_id, ar_addr, ar_len})
    );

    assign axi_arid   = {2'd0, ar_id};
    assign axi_araddr = {ar_addr, 5'd0};
    assign axi_arlen  = {4'd0, ar_len};

    // Check the bits left out of the slice
    always @(posedge clk) begin
        if (check_enable && picked) begin
            assert (req_id[pick][3:2] == 2'd0);
            assert (req_addr_now[4:0] == 5'd0);
        end
    end

    // outstanding bursts per read ID, in issue order
    // Each queue keeps only what varies for its ID: whether the burst reads
    // a table, which picks the ring, and the side-run kind for ID 0 alone.
    wire        push_valid = ar_room && picked;
    wire        push_table = req_ring[pick] >= 3'd3;
    wire [7:0]  push_entry = req_entry[pick];
    wire [3:0]  push_len   = req_len[pick];
    wire [2:0]  push_kind  = req_kind[pick];
    wire [3:0]  id_empty;
    wire [3:0]  id_full;
    wire [17:0] id_head [0:3];
    reg  [3:0]  id_pop;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_id
            localparam DEPTH  = (g == 0) ? 16 : 8;
            localparam ABITS  = (g == 0) ? 4 : 3;
            localparam STORED = (g == 0) ? 16 : (g == 3) ? 12 : 13;

            wire [STORED-1:0] stored_push;
            wire [STORED-1:0] stored_head;

            if (g == 0) begin : g_current
                assign stored_push = {push_table, push_entry, push_len, push_kind};
                assign id_head[g]  = {stored_head[15] ? 3'd3 : 3'd0, stored_head[14:0]};
            end else if (g == 3) begin : g_side
                assign stored_push = {push_entry, push_len};
                assign id_head[g]  = {3'd0, stored_head, 3'd0};
            end else begin : g_record
                localparam [2:0] DATA_RING  = g;
                localparam [2:0] TABLE_RING = g + 3;

                assign stored_push = {push_table, push_entry, push_len};
                assign id_head[g]  = {stored_head[12] ? TABLE_RING : DATA_RING, stored_head[11:0], 3'd0};
            end

            wse_rd_fifo #(
                .WIDTH (STORED),
                .DEPTH (DEPTH),
                .ABITS (ABITS)
            ) u_burst_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .check_enable (check_enable),
                .scan_en   (scan_en),
                .push      (push_valid && (req_id[pick] == g)),
                .push_data (stored_push),
                .pop       (id_pop[g]),
                .head      (stored_head),
                .empty     (id_empty[g]),
                .full      (id_full[g])
            );

            assign id_room[g] = !id_full[g];
        end
    endgenerate

    // read data, registered before any logic
    reg          beat_valid;
    reg  [3:0]   beat_rid;
    reg          beat_error;
    reg  [255:0] beat_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_rready <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            axi_rready <= 1'b1;
            beat_valid <= axi_rvalid && axi_rready;
        end
    end

    always @(posedge clk) begin
        beat_rid   <= axi_rid;
        beat_error <= axi_rresp[1];
        beat_data  <= axi_rdata;
    end

    // Each ID's current burst sits in registers, loaded from its queue when
    // the burst before it ends, so a beat finds its place without the queue.
    reg  [3:0]  burst_on;
    reg  [2:0]  burst_ring  [0:3];
    reg  [7:0]  burst_entry [0:3];
    reg  [3:0]  burst_left  [0:3];
    reg  [2:0]  burst_kind  [0:3];

    wire [1:0]  beat_id    = beat_rid[1:0];
    wire [2:0]  beat_ring  = burst_ring[beat_id];
    wire        beat_known = beat_valid && (beat_rid[3:2] == 2'b00) && burst_on[beat_id];
    wire [7:0]  beat_at    = burst_entry[beat_id];
    wire        beat_last  = (burst_left[beat_id] == 4'd0);

    reg  [7:0]  ring_last;

    always @(*) begin
        case (beat_ring)
            3'd0:    ring_last = CUR_DATA_SIZE - 1;
            3'd1:    ring_last = PREV_DATA_SIZE - 1;
            3'd2:    ring_last = VEL_DATA_SIZE - 1;
            3'd3:    ring_last = CUR_TAB_SIZE - 1;
            3'd4:    ring_last = PREV_TAB_SIZE - 1;
            default: ring_last = VEL_TAB_SIZE - 1;
        endcase
    end

    wire [7:0]  beat_next = (beat_at == ring_last) ? 8'd0 : beat_at + 8'd1;

    integer pop_id;
    integer on_id;
    integer load_id;

    always @(*) begin
        for (pop_id = 0; pop_id < 4; pop_id = pop_id + 1) begin
            id_pop[pop_id] = !id_empty[pop_id]
                          && (!burst_on[pop_id] || (beat_known && beat_last && (beat_id == pop_id[1:0])));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_on <= 4'd0;
        end else begin
            for (on_id = 0; on_id < 4; on_id = on_id + 1) begin
                if (id_pop[on_id]) begin
                    burst_on[on_id] <= 1'b1;
                end else if (beat_known && beat_last && (beat_id == on_id[1:0])) begin
                    burst_on[on_id] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (load_id = 0; load_id < 4; load_id = load_id + 1) begin
            if (id_pop[load_id]) begin
                burst_ring[load_id]  <= id_head[load_id][17:15];
                burst_entry[load_id] <= id_head[load_id][14:7];
                burst_left[load_id]  <= id_head[load_id][6:3];
                burst_kind[load_id]  <= id_head[load_id][2:0];
            end else if (beat_known && (beat_id == load_id[1:0])) begin
                burst_entry[load_id] <= beat_next;
                burst_left[load_id]  <= burst_left[load_id] - 4'd1;
            end
        end
    end

    // beat towards the return buffer and the snooper
    wire [1:0] ring_stream = beat_ring[1:0] + 2'd1;
    wire       beat_table  = beat_ring[2] || (beat_ring == 3'd3);

    assign write_valid = beat_known;
    assign write_ring  = beat_ring;
    assign write_index = beat_at;
    assign write_data  = beat_data;
    assign write_error = beat_error;

    wse_rd_snoop u_snoop (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (beat_known && beat_table),
        .in_table    (beat_data[179:0]),
        .in_error    (beat_error),
        .in_stream   (ring_stream),
        .in_kind     (burst_kind[beat_id]),
        .out_valid   (snoop_valid),
        .out_stream  (snoop_stream),
        .out_error   (snoop_error),
        .out_format  (snoop_format),
        .out_first_a (snoop_first_a),
        .out_count_a (snoop_count_a),
        .out_bit_a   (snoop_bit_a),
        .out_first_b (snoop_first_b),
        .out_count_b (snoop_count_b),
        .out_bit_b   (snoop_bit_b)
    );

    assign desc_valid[0] = snoop_valid && (snoop_stream == 2'd0);
    assign desc_valid[1] = snoop_valid && (snoop_stream == 2'd1);
    assign desc_valid[2] = snoop_valid && (snoop_stream == 2'd2);
    assign desc_error    = snoop_error;
    assign desc_bit_a    = snoop_bit_a;
    assign desc_bit_b    = snoop_bit_b;

    assign read_error   = write_valid && write_error;
    assign format_error = snoop_valid && snoop_format;

    // The slice's skid entry fills only behind a valid output, so arvalid
    // covers both of its entries.
    assign busy = (|stream_busy) || axi_arvalid || !(&id_empty) || (|burst_on) || beat_valid;

    // rlast is implied by the burst length kept per ID
    wire rlast_unused = axi_rlast;
    wire okay_bit_unused = axi_rresp[0];

endmodule
