// Block unpacker of one field stream

module wse_unpack #(
    parameter STREAM     = 0,
    parameter TABLE_BASE = 464,
    parameter TABLE_SIZE = 16,
    parameter DATA_BASE  = 0,
    parameter DATA_SIZE  = 208,
    parameter DESC_BITS  = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          check_enable,
    input  wire          scan_en,
    input  wire          start,
    input  wire [7:0]    tiles_x,
    input  wire [7:0]    tiles_y,
    input  wire [11:0]   nz,

    // table offsets
    input  wire          desc_valid,
    input  wire          desc_error,
    input  wire [7:0]    desc_bit_a,
    input  wire [7:0]    desc_bit_b,

    // return-buffer reads
    output wire          table_req,
    output wire [8:0]    table_entry,
    input  wire          table_grant,
    output wire          data_req,
    output wire [7:0]    data_index,
    output wire [8:0]    data_entry,
    input  wire          data_grant,
    input  wire          resp_valid,
    input  wire          resp_table,
    input  wire          resp_error,
    input  wire          resp_bank,
    input  wire [255:0]  bank0_data,
    input  wire [255:0]  bank1_data,

    // decoded blocks, from the extraction logic after its register
    output wire          block_valid,
    output wire [3:0]    block_item,
    output wire [5:0]    block_index,
    output wire [3:0]    block_row,
    output wire [3:0]    block_col,
    output wire [7:0]    block_exp,
    output wire [255:0]  block_mant,
    input  wire          block_take,

    output wire          table_done,
    output wire          busy
);

    wire [179:0] resp_table_bits = resp_bank ? bank1_data[179:0] : bank0_data[179:0];

    // walk
    wire         walk_active;
    wire         walk_ready;
    wire [3:0]   walk_item;
    wire         walk_in_grid;
    wire [31:11] walk_slot_unused;
    reg          walk_step;

    wse_rd_walk #(
        .ORDER   (STREAM),
        .ADDRESS (0)
    ) u_walk (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .tiles_x     (tiles_x),
        .tiles_y     (tiles_y),
        .nz          (nz),
        .plane_slots (21'd0),
        .base        (21'd0),
        .step        (walk_step),
        .active      (walk_active),
        .ready       (walk_ready),
        .item        (walk_item),
        .in_grid     (walk_in_grid),
        .slot_addr   (walk_slot_unused)
    );

    // table offsets, one entry per table in the ring
    // A record starts at bit 0, so only the current stream keeps offsets.
    localparam DESC_WIDTH = (STREAM == 0) ? 17 : 1;

    wire [DESC_WIDTH-1:0] desc_entry;
    wire [DESC_WIDTH-1:0] desc_stored;
    wire [16:0]  desc_head;
    wire         desc_empty;
    wire         desc_full_unused;
    reg          desc_pop;

    generate
        if (STREAM == 0) begin : g_offsets
            assign desc_entry = {desc_error, desc_bit_a, desc_bit_b};
            assign desc_head  = desc_stored;
        end else begin : g_no_offsets
            wire [15:0] desc_bits_unused = {desc_bit_a, desc_bit_b};

            assign desc_entry = desc_error;
            assign desc_head  = {desc_stored, 16'd0};
        end
    endgenerate

    wse_rd_fifo #(
        .WIDTH    (DESC_WIDTH),
        .DEPTH    (TABLE_SIZE),
        .ABITS    (DESC_BITS),
        .INVERTED (1)
    ) u_desc (
        .clk       (clk),
        .rst_n     (rst_n),
        .check_enable (check_enable),
        .scan_en   (scan_en),
        .push      (desc_valid),
        .push_data (desc_entry),
        .pop       (desc_pop),
        .head      (desc_stored),
        .empty     (desc_empty),
        .full      (desc_full_unused)
    );

    // table prefetch
    reg  [7:0]   table_read;
    reg          table_pending;
    reg          next_valid;
    wire [179:0] next_table;
    reg  [179:0] widths;
    reg          item_start;

    reg  [8:0]   table_place;

    assign table_req   = !next_valid && !table_pending;
    assign table_entry = table_place;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_read    <= 8'd0;
            table_place   <= TABLE_BASE[8:0];
            table_pending <= 1'b0;
            next_valid    <= 1'b0;
        end else begin
            if (table_grant) begin
                table_read    <= (table_read == TABLE_SIZE - 1) ? 8'd0 : table_read + 8'd1;
                table_place   <= (table_read == TABLE_SIZE - 1) ? TABLE_BASE[8:0] : table_place + 9'd1;
                table_pending <= 1'b1;
            end
            if (resp_valid && resp_table) begin
                table_pending <= 1'b0;
                next_valid    <= 1'b1;
            end else if (item_start && walk_in_grid) begin
                next_valid <= 1'b0;
            end
        end
    end

    // Load the wide table registers through clock gates
    wire table_clk;
    wire widths_clk;

    wse_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (resp_valid && resp_table),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    wse_clock_gate u_widths_gate (
        .clk         (clk),
        .enable      (item_start),
        .test_enable (scan_en),
        .gated_clk   (widths_clk)
    );

    // Hold the next table inverted, because the library's flops have an
    // inverted output only. It then loads the bank registers and feeds the
    // item's table with no inverters on either side.
    reg [179:0] next_table_inverted;

    assign next_table = ~next_table_inverted;

    always @(posedge table_clk) begin
        next_table_inverted <= ~resp_table_bits;
    end

    always @(posedge widths_clk) begin
        widths <= next_table;
    end

    // runs of the item: a record, or a neighbour's side in one or two runs
    wire       side     = (STREAM == 0) && (walk_item >= 4'd4);
    wire [1:0] side_dir = walk_item[2:1] - 2'd2;
    reg  [5:0] side_first_a;
    reg  [5:0] side_last_a;
    reg  [5:0] side_first_b;
    reg  [5:0] side_last_b;

    always @(*) begin
        case (side_dir)
            2'd0: begin
                side_first_a = 6'd26;
                side_last_a  = 6'd31;
                side_first_b = 6'd0;
                side_last_b  = 6'd0;
            end
            2'd1: begin
                side_first_a = 6'd0;
                side_last_a  = 6'd5;
                side_first_b = 6'd0;
                side_last_b  = 6'd0;
            end
            2'd2: begin
                side_first_a = 6'd0;
                side_last_a  = 6'd0;
                side_first_b = 6'd31;
                side_last_b  = 6'd35;
            end
            default: begin
                side_first_a = 6'd5;
                side_last_a  = 6'd5;
                side_first_b = 6'd22;
                side_last_b  = 6'd26;
            end
        endcase
    end

    wire [5:0] first_a = side ? side_first_a : 6'd0;
    wire [5:0] last_a  = side ? side_last_a : 6'd35;
    wire [5:0] first_b = side_first_b;
    wire [5:0] last_b  = side_last_b;
    wire       has_b   = side && side_dir[1];

    // width of a block, zero past the table
    function [4:0] width_of;
        input [179:0] table_bits;
        input [5:0]   block;
        begin
            width_of = (block < 6'd36) ? table_bits[5 * block +: 5] : 5'd0;
        end
    endfunction

    // item state
    reg        item_busy;
    reg        zero_mode;
    reg        second_run;
    reg        two_runs;
    reg  [5:0] index;
    reg  [5:0] run_last;
    reg        at_last;
    reg  [5:0] run_b_first;
    reg  [5:0] run_b_last;
    reg  [7:0] run_b_bit;
    reg  [7:0] pointer;
    reg  [4:0] width;

    wire       desc_error_head = desc_head[16];
    wire [7:0] desc_bit_a_head = desc_head[15:8];
    wire [7:0] desc_bit_b_head = desc_head[7:0];

    // Window of four beats, kept as a ring so that a beat is written once
    // and never moved. A block needs at most three, and the fourth lets the
    // next read overlap the return buffer's four-cycle latency.
    wire [255:0] window [0:3];
    reg  [3:0]   window_error;
    reg  [1:0]   window_head;
    reg  [2:0]   window_count;
    reg  [2:0]   in_flight;
    reg  [7:0]   data_read;

    // unpack pointer: next block end, and whether its beats are held
    wire [9:0] block_end = {2'd0, pointer} + 10'd8 + {1'b0, width, 4'd0};
    wire       block_held = ({1'b0, block_end} <= {window_count, 8'd0});

    reg        stall;
    reg        fire;
    reg  [1:0] advance;
    reg        stage1_valid;

    wire [1:0] end_beat;
    wire [7:0] end_bit_unused;

    assign {end_beat, end_bit_unused} = block_end - 10'd1;

    always @(*) begin
        stall      = stage1_valid && !block_take;
        item_start = !item_busy && walk_ready
                  && (walk_in_grid ? (next_valid && !desc_empty) : (STREAM == 0));
        fire       = item_busy && !stall && (zero_mode || block_held);
        walk_step  = 1'b0;
        desc_pop   = item_start && walk_in_grid;
        advance    = 2'd0;
        if (!item_busy && walk_ready && !walk_in_grid && (STREAM != 0)) begin
            walk_step = 1'b1;
        end
        if (fire) begin
            if (at_last) begin
                if (!zero_mode) begin
                    advance = end_beat + 2'd1;
                end
                if (!(two_runs && !second_run)) begin
                    walk_step = 1'b1;
                end
            end else if (!zero_mode) begin
                advance = block_end[9:8];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            item_busy <= 1'b0;
        end else if (item_start) begin
            item_busy <= 1'b1;
        end else if (fire && at_last && !(two_runs && !second_run)) begin
            item_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (item_start) begin
            zero_mode   <= !walk_in_grid || desc_error_head;
            second_run  <= 1'b0;
            two_runs    <= has_b;
            index       <= first_a;
            run_last    <= last_a;
            at_last     <= (first_a == last_a);
            run_b_first <= first_b;
            run_b_last  <= last_b;
            run_b_bit   <= desc_bit_b_head;
            pointer     <= desc_bit_a_head;
            width       <= width_of(next_table, first_a);
        end else if (fire) begin
            if (at_last) begin
                second_run <= 1'b1;
                index      <= run_b_first;
                run_last   <= run_b_last;
                at_last    <= (run_b_first == run_b_last);
                pointer    <= run_b_bit;
                width      <= width_of(widths, run_b_first);
            end else begin
                index      <= index + 6'd1;
                at_last    <= (index + 6'd1 == run_last);
                pointer    <= block_end[7:0];
                width      <= width_of(widths, index + 6'd1);
            end
        end
    end

    // beat fetch and window shift
    wire       arrive = resp_valid && !resp_table;
    wire [2:0] kept   = window_count - {1'b0, advance};

    reg  [8:0] data_place;

    assign data_req   = (window_count + in_flight) < 3'd4;
    assign data_index = data_read;
    assign data_entry = data_place;

    wire [1:0] window_tail = window_head + window_count[1:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            window_head  <= 2'd0;
            window_count <= 3'd0;
            in_flight    <= 3'd0;
            data_read    <= 8'd0;
            data_place   <= DATA_BASE[8:0];
        end else begin
            window_head  <= window_head + advance;
            window_count <= kept + {2'd0, arrive};
            in_flight    <= in_flight + {2'd0, data_grant} - {2'd0, arrive};
            if (data_grant) begin
                data_read  <= (data_read == DATA_SIZE - 1) ? 8'd0 : data_read + 8'd1;
                data_place <= (data_read == DATA_SIZE - 1) ? DATA_BASE[8:0] : data_place + 9'd1;
            end
        end
    end

    // Write each beat of the ring behind its own clock gate
    // A stream's data entries alternate between the banks, since its ring
    // starts on an even entry and has an even size, and the ring of four
    // keeps that parity. So even places load from bank 0 and odd places
    // from bank 1, with no select. A place holds the complement of its
    // beat, because the library's flops have an inverted output only, and
    // then loads the bank's output register with no inverters.
    genvar beat;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_window
            wire        beat_clk;
            reg [255:0] bits_inverted;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (arrive && (window_tail == beat)),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk) begin
                bits_inverted <= (beat % 2 == 0) ? ~bank0_data : ~bank1_data;
            end

            assign window[beat] = ~bits_inverted;
        end
    endgenerate

    always @(posedge clk) begin
        if (arrive) begin
            window_error[window_tail] <= resp_error;
        end
    end

    // extraction, stage 1: coarse shift by 16-bit steps
    wire [1:0]   window_second = window_head + 2'd1;
    wire [1:0]   window_third  = window_head + 2'd2;
    wire [518:0] window_bits   = {window[window_third][6:0], window[window_second], window[window_head]};
    wire         block_error   = window_error[window_head]
                              || (window_error[window_second] && (block_end > 10'd256))
                              || (window_error[window_third] && (block_end > 10'd512));

    reg  [278:0] stage1_bits;
    reg  [3:0]   stage1_fine;
    reg  [4:0]   stage1_width;
    reg          stage1_zero;
    reg  [3:0]   stage1_item;
    reg  [5:0]   stage1_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else if (!stall) begin
            stage1_valid <= fire;
        end
    end

    wire [278:0] coarse;
    wire [239:0] coarse_rest_unused;

    assign {coarse_rest_unused, coarse} = window_bits >> {pointer[7:4], 4'd0};

    // Hold the extraction register on a gated clock while the block waits
    wire stage_clk;

    wse_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (!stall),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage1_bits  <= coarse;
        stage1_fine  <= pointer[3:0];
        stage1_width <= width;
        stage1_zero  <= zero_mode || block_error;
        stage1_item  <= walk_item;
        stage1_index <= index;
    end

    // stage 2: fine shift, bit planes to mantissas, union position
    // The dispatch registers these outputs, once for each partition pair.
    wire [263:0] aligned;
    wire [14:0]  fine_rest_unused;

    assign {fine_rest_unused, aligned} = stage1_bits >> stage1_fine;

    reg [255:0] mantissas;
    integer     plane;
    integer     value;

    always @(*) begin
        mantissas = 256'd0;
        for (plane = 0; plane < 16; plane = plane + 1) begin
            for (value = 0; value < 16; value = value + 1) begin
                mantissas[16 * value + 15 - plane] = (plane < stage1_width)
                                                   && aligned[8 + 16 * plane + value];
            end
        end
    end

    reg [2:0] tile_row;
    reg [2:0] tile_col;
    reg [3:0] union_row;
    reg [3:0] union_col;

    wire [3:0] inner_offset = stage1_index[3:0] - 4'd6;
    wire [2:0] east_row     = stage1_index[2:0] - 3'd5;
    wire [2:0] south_col    = 3'd7 - stage1_index[2:0];
    wire [2:0] west_row     = 3'd4 - stage1_index[2:0];

    always @(*) begin
        if (stage1_index < 6'd6) begin
            tile_row = 3'd0;
            tile_col = stage1_index[2:0];
        end else if (stage1_index < 6'd22) begin
            tile_row = 3'd1 + {1'b0, inner_offset[3:2]};
            tile_col = 3'd1 + {1'b0, inner_offset[1:0]};
        end else if (stage1_index < 6'd26) begin
            tile_row = east_row;
            tile_col = 3'd5;
        end else if (stage1_index < 6'd32) begin
            tile_row = 3'd5;
            tile_col = south_col;
        end else begin
            tile_row = west_row;
            tile_col = 3'd0;
        end
    end

    always @(*) begin
        case (stage1_item)
            4'd4, 4'd5: begin
                union_row = 4'd0;
                union_col = (stage1_item[0] ? 4'd7 : 4'd1) + {1'b0, tile_col};
            end
            4'd6, 4'd7: begin
                union_row = 4'd13;
                union_col = (stage1_item[0] ? 4'd7 : 4'd1) + {1'b0, tile_col};
            end
            4'd8, 4'd9: begin
                union_row = (stage1_item[0] ? 4'd1 : 4'd7) + {1'b0, tile_row};
                union_col = 4'd13;
            end
            4'd10, 4'd11: begin
                union_row = (stage1_item[0] ? 4'd1 : 4'd7) + {1'b0, tile_row};
                union_col = 4'd0;
            end
            default: begin
                union_row = (stage1_item[1] ? 4'd1 : 4'd7) + {1'b0, tile_row};
                union_col = (stage1_item[0] ? 4'd7 : 4'd1) + {1'b0, tile_col};
            end
        endcase
    end

    assign block_valid = stage1_valid;
    assign block_row   = union_row;
    assign block_col   = union_col;
    assign block_item  = stage1_item;
    assign block_index = stage1_index;
    assign block_exp   = stage1_zero ? 8'd0 : aligned[7:0];
    assign block_mant  = stage1_zero ? 256'd0 : mantissas;

    // the table's ring entry is released with its offsets, so that the
    // offset queue never holds more entries than the ring
    assign table_done = desc_pop;

    assign busy = walk_active || item_busy || stage1_valid
               || next_valid || table_pending || (window_count != 3'd0) || (in_flight != 3'd0)
               || !desc_empty;

    // checks
    always @(posedge clk) begin
        if (check_enable) begin
            assert (!(arrive && (kept == 3'd4)));
            assert (!(arrive && (resp_bank != window_tail[0])));
            assert (!(fire && !zero_mode && (width > 5'd16)));
        end
    end

endmodule
