// Table and data read requests of one field stream

module wse_rd_stream #(
    parameter STREAM     = 0,
    parameter TABLE_SIZE = 16,
    parameter DATA_SIZE  = 208
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         check_enable,
    input  wire         scan_en,
    input  wire         start,
    input  wire [7:0]   tiles_x,
    input  wire [7:0]   tiles_y,
    input  wire [11:0]  nz,
    input  wire [20:0]  plane_slots,
    input  wire [31:11] base,

    // offsets of a returned table
    input  wire         result_valid,
    input  wire         result_error,
    input  wire [5:0]   result_first_a,
    input  wire [5:0]   result_count_a,
    input  wire [5:0]   result_first_b,
    input  wire [5:0]   result_count_b,

    // return-buffer entries read by the unpacker
    input  wire         consume_table,
    input  wire         consume_data,

    // table reads
    output wire         table_req,
    output wire [31:0]  table_addr,
    output reg  [2:0]   table_kind,
    output wire [7:0]   table_entry,
    input  wire         table_grant,

    // data reads
    output wire         data_req,
    output wire [31:0]  data_addr,
    output wire [3:0]   data_len,
    output wire         data_side,
    output wire [7:0]   data_entry,
    input  wire         data_grant,

    // room in the read-ID queues
    input  wire         id_room_main,
    input  wire         id_room_side,

    output wire         busy
);

    localparam PEND_DEPTH = 8;

    // table walk
    wire        table_active;
    wire        table_ready;
    wire [3:0]  table_item;
    wire        table_in_grid;
    wire [31:11] table_slot;

    reg         table_step;

    wse_rd_walk #(
        .ORDER (STREAM)
    ) u_table_walk (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .tiles_x     (tiles_x),
        .tiles_y     (tiles_y),
        .nz          (nz),
        .plane_slots (plane_slots),
        .base        (base),
        .step        (table_step),
        .active      (table_active),
        .ready       (table_ready),
        .item        (table_item),
        .in_grid     (table_in_grid),
        .slot_addr   (table_slot)
    );

    // table-ring space and tables awaiting their data reads
    reg  [7:0]  table_alloc;
    reg  [8:0]  table_free;
    reg  [3:0]  pend_count;

    // Hold the next table read in a register, so that the grid check and
    // the walk's adders stay off the path through the address arbiter. The
    // register is refilled in the cycle after its grant, for the same reason.
    reg         request_valid;
    reg  [31:11] request_slot;
    reg  [3:0]  request_item;
    reg  [7:0]  request_entry;

    wire        request_open = !request_valid;
    wire        request_load = table_ready && table_in_grid && request_open
                            && (table_free != 9'd0) && (pend_count < PEND_DEPTH);

    always @(*) begin
        table_step = table_ready && (table_in_grid ? request_load : 1'b1);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (request_open) begin
            request_valid <= request_load;
        end else if (table_grant) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            request_slot  <= table_slot;
            request_item  <= table_item;
            request_entry <= table_alloc;
        end
    end

    always @(*) begin
        case (request_item)
            4'd4, 4'd5:   table_kind = 3'd1;
            4'd6, 4'd7:   table_kind = 3'd2;
            4'd8, 4'd9:   table_kind = 3'd3;
            4'd10, 4'd11: table_kind = 3'd4;
            default:      table_kind = 3'd0;
        endcase
    end

    assign table_req   = request_valid && id_room_main;
    assign table_addr  = {request_slot, 11'd0};
    assign table_entry = request_entry;

    // Tables awaiting their data reads: slot and item at issue, offsets on return
    // A record's data always starts at beat 1 and has one run, so the
    // previous-field and velocity streams keep only the error and the count.
    localparam OFFSET_WIDTH = (STREAM == 0) ? 25 : 7;

    wire [24:0] pend_slot [0:PEND_DEPTH-1];
    wire [OFFSET_WIDTH-1:0] pend_offsets [0:PEND_DEPTH-1];
    wire [OFFSET_WIDTH-1:0] pend_result;
    wire [OFFSET_WIDTH-1:0] pend_stored;
    wire [24:0] pend_head;
    reg  [2:0]  pend_issue;
    reg  [2:0]  pend_write;
    reg  [2:0]  pend_read;
    reg  [3:0]  pend_fill;
    reg         pend_pop;

    generate
        if (STREAM == 0) begin : g_runs
            assign pend_result = {result_error, result_first_a, result_count_a, result_first_b, result_count_b};
            assign pend_head   = pend_stored;
        end else begin : g_record
            wire [17:0] result_unused = {result_first_a, result_first_b, result_count_b};

            assign pend_result = {result_error, result_count_a};
            assign pend_head   = {pend_stored[6], 6'd1, pend_stored[5:0], 12'd0};
        end
    endgenerate

    // Store each entry behind its own clock gates
    // The entries hold the complement of registers, which lets them load
    // those registers' inverted outputs directly.
    genvar entry;
    generate
        for (entry = 0; entry < PEND_DEPTH; entry = entry + 1) begin : g_pend
            wire                    slot_clk;
            wire                    offsets_clk;
            reg  [24:0]             slot_value;
            reg  [OFFSET_WIDTH-1:0] offsets_value;

            wse_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (table_grant && (pend_issue == entry)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            wse_clock_gate u_offsets_gate (
                .clk         (clk),
                .enable      (result_valid && (pend_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (offsets_clk)
            );

            always @(posedge slot_clk) begin
                slot_value <= ~{request_slot, request_item};
            end

            always @(posedge offsets_clk) begin
                offsets_value <= ~pend_result;
            end

            assign pend_slot[entry]    = ~slot_value;
            assign pend_offsets[entry] = ~offsets_value;
        end
    endgenerate

    wire [24:0] head_slot    = pend_slot[pend_read];
    assign      pend_stored  = pend_offsets[pend_read];
    wire [31:11] data_slot   = head_slot[24:4];
    wire [3:0]  data_item    = head_slot[3:0];
    wire        head_error   = pend_head[24];
    wire [5:0]  head_first_a = pend_head[23:18];
    wire [5:0]  head_count_a = pend_head[17:12];
    wire [5:0]  head_first_b = pend_head[11:6];
    wire [5:0]  head_count_b = pend_head[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            pend_issue <= 3'd0;
            pend_write <= 3'd0;
            pend_read  <= 3'd0;
            pend_fill  <= 4'd0;
        end else begin
            if (table_grant) begin
                pend_issue <= pend_issue + 3'd1;
            end
            if (result_valid) begin
                pend_write <= pend_write + 3'd1;
            end
            if (pend_pop) begin
                pend_read <= pend_read + 3'd1;
            end
            pend_fill <= pend_fill + {3'd0, result_valid} - {3'd0, pend_pop};
        end
    end

    // bursts of at most 16 beats over each run
    reg         run_loaded;
    reg         run_second;
    reg  [5:0]  run_beat;
    reg  [5:0]  run_left;
    reg  [7:0]  data_alloc;
    reg  [8:0]  data_free;

    reg         two_runs;
    reg         run_side;
    wire        burst_full  = (run_left > 6'd16);
    wire [5:0]  burst_beats = burst_full ? 6'd16 : run_left;
    wire        burst_last  = !burst_full;
    wire        head_ready  = (pend_fill != 4'd0);

    // the next burst waits in a register for the address arbiter
    reg         burst_valid;
    reg  [31:0] burst_addr;
    reg  [3:0]  burst_len;
    reg         burst_side;
    reg  [7:0]  burst_entry;

    wire        burst_open = !burst_valid;
    wire        burst_load = burst_open && head_ready && run_loaded
                          && ({3'd0, burst_beats} <= data_free);

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_valid <= 1'b0;
        end else if (burst_open) begin
            burst_valid <= burst_load;
        end else if (data_grant) begin
            burst_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (burst_load) begin
            burst_addr  <= {data_slot, run_beat, 5'd0};
            burst_len   <= burst_beats[3:0] - 4'd1;
            burst_entry <= data_alloc;
        end
    end

    // Reset the side flag, which picks the read ID
    // The manager's ID table follows it, so an unknown flag would leave the
    // first table read's ID and every ID queue unknown in a four-state
    // simulation until the first data burst.
    always @(posedge clk) begin
        if (!rst_n) begin
            burst_side <= 1'b0;
        end else if (burst_load) begin
            burst_side <= run_side;
        end
    end

    assign data_side  = burst_side;
    assign data_req   = burst_valid && (burst_side ? id_room_side : id_room_main);
    assign data_addr  = burst_addr;
    assign data_len   = burst_len;
    assign data_entry = burst_entry;

    always @(*) begin
        pend_pop = 1'b0;
        if (head_ready && !run_loaded && head_error) begin
            pend_pop = 1'b1;
        end else if (burst_load && burst_last && (run_second || !two_runs)) begin
            pend_pop = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            run_loaded <= 1'b0;
            run_second <= 1'b0;
            run_beat   <= 6'd0;
            run_left   <= 6'd0;
            two_runs   <= 1'b0;
            run_side   <= 1'b0;
        end else if (head_ready && !run_loaded && !head_error) begin
            run_loaded <= 1'b1;
            run_second <= 1'b0;
            run_beat   <= head_first_a;
            run_left   <= head_count_a;
            two_runs   <= (STREAM == 0) && (data_item >= 4'd8);
            run_side   <= (STREAM == 0) && (data_item >= 4'd4);
        end else if (burst_load) begin
            if (!burst_last) begin
                run_beat <= run_beat + 6'd16;
                run_left <= run_left - 6'd16;
            end else if (two_runs && !run_second) begin
                run_second <= 1'b1;
                run_beat   <= head_first_b;
                run_left   <= head_count_b;
            end else begin
                run_loaded <= 1'b0;
            end
        end
    end

    // ring allocation, in ring-local entries
    wire [7:0] table_next = (table_alloc == TABLE_SIZE - 1) ? 8'd0 : table_alloc + 8'd1;
    wire [8:0] data_sum   = {1'b0, data_alloc} + {3'd0, burst_beats};
    wire [7:0] data_wrap  = data_sum[7:0] - DATA_SIZE[7:0];
    wire [7:0] data_next  = (data_sum >= DATA_SIZE) ? data_wrap : data_sum[7:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            table_alloc <= 8'd0;
            table_free  <= TABLE_SIZE[8:0];
            data_alloc  <= 8'd0;
            data_free   <= DATA_SIZE[8:0];
            pend_count  <= 4'd0;
        end else begin
            if (request_load) begin
                table_alloc <= table_next;
            end
            if (burst_load) begin
                data_alloc <= data_next;
            end
            table_free <= table_free - {8'd0, request_load} + {8'd0, consume_table};
            data_free  <= data_free - (burst_load ? {3'd0, burst_beats} : 9'd0) + {8'd0, consume_data};
            pend_count <= pend_count + {3'd0, request_load} - {3'd0, pend_pop};
        end
    end

    assign busy = table_active || request_valid || burst_valid || (pend_count != 4'd0)
               || (table_free != TABLE_SIZE[8:0]) || (data_free != DATA_SIZE[8:0]);

    // checks
    always @(posedge clk) begin
        if (check_enable) begin
            assert (!(result_valid && (pend_fill == PEND_DEPTH)));
            assert (!(consume_data && (data_free == DATA_SIZE[8:0])));
        end
    end

endmodule
