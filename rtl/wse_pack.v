// Output block packer
module wse_pack (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          check_enable,
    input  wire          scan_en,

    // job settings
    input  wire          job_start,
    input  wire [31:11]  job_out_base,
    input  wire [7:0]    job_tiles_x,
    input  wire [7:0]    job_tiles_y,
    input  wire [11:0]   job_nz,
    input  wire [8:0]    job_budget,

    // partition outputs
    input  wire [3:0]    out_valid,
    input  wire [4*6-1:0] out_bidx,
    input  wire [4*8-1:0] out_exp,
    input  wire [4*5-1:0] out_need,
    input  wire [4*256-1:0] out_mant,
    output wire [3:0]    out_credit,

    // beats into the write-combining buffer
    output wire [1:0]    beat_valid,
    output wire [1:0]    beat_table,
    output wire [1:0]    beat_region,
    output wire          beat_slot,
    output wire [511:0]  beat_data,
    input  wire [4*5-1:0] region_used,
    input  wire [2:0]    fifo_count,

    // records towards the write manager
    input  wire [7:0]    rec_free,
    output reg           rec_open,
    output reg  [1:0]    rec_open_part,
    output reg           rec_open_slot,
    output reg  [31:11]  rec_open_addr,
    output reg           rec_close,
    output reg  [1:0]    rec_close_part,
    output reg           rec_close_slot,
    output reg  [5:0]    rec_close_beats,
    output reg           walk_done,
    output wire          pack_idle
);

    // Local copy of the start pulse
    // The walk and its counters start one cycle after job_start, which
    // keeps the pulse's fan-out off the controller's register.
    reg begin_job;

    always @(posedge clk) begin
        if (!rst_n) begin
            begin_job <= 1'b0;
        end else begin
            begin_job <= job_start;
        end
    end

    localparam FLUSH_INDEX = 6'd36;

    // Output token queues
    wire [3:0]       queue_empty;
    wire [4*8-1:0]   head_exp;
    wire [4*5-1:0]   head_need;
    wire [4*256-1:0] head_mant;
    wire [3:0]       queue_pop;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_queue
            wse_pack_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .check_enable (check_enable),
                .scan_en    (scan_en),
                .job_start  (begin_job),
                .out_valid  (out_valid[p]),
                .out_bidx   (out_bidx[6*p +: 6]),
                .out_exp    (out_exp[8*p +: 8]),
                .out_need   (out_need[5*p +: 5]),
                .out_mant   (out_mant[256*p +: 256]),
                .out_credit (out_credit[p]),
                .head_exp   (head_exp[8*p +: 8]),
                .head_need  (head_need[5*p +: 5]),
                .head_mant  (head_mant[256*p +: 256]),
                .pop        (queue_pop[p]),
                .empty      (queue_empty[p])
            );
        end
    endgenerate

    // Job walk state
    reg         walk_active;
    reg         plane_step;
    reg [6:0]   group_x;
    reg [6:0]   group_y;
    reg [6:0]   group_x_last;
    reg [6:0]   group_y_last;
    reg [11:0]  plane;
    reg [11:0]  plane_last;
    reg [5:0]   block_index;
    reg [1:0]   part;
    reg [3:1]   active;
    reg [15:0]  plane_stride;
    reg [31:11] row_base;
    reg [31:11] group_base;
    reg [31:11] plane_base;

    // Find the next active partition in this block index
    reg [1:0] next_part;
    reg       last_part;

    always @(*) begin
        next_part = 2'd0;
        last_part = 1'b1;
        case (part)
            2'd0: begin
                if (active[1]) begin
                    next_part = 2'd1;
                    last_part = 1'b0;
                end else if (active[2]) begin
                    next_part = 2'd2;
                    last_part = 1'b0;
                end
            end
            2'd1: begin
                if (active[2]) begin
                    next_part = 2'd2;
                    last_part = 1'b0;
                end
            end
            2'd2: begin
                if (active[3]) begin
                    next_part = 2'd3;
                    last_part = 1'b0;
                end
            end
            default: begin
            end
        endcase
    end

    // Charges held for operations in flight
    // A block can leave two beats only at width 16, which needs a need of
    // 16, so such a block holds two region entries until its width and bit
    // position are known, and any other operation holds one. A flush also
    // holds two, for its last beat and its width table. Two-beat operations
    // alone can grow the buffer's input queue, which drains a beat a cycle,
    // so they are also counted apart.
    reg  [4:0] region_charge [0:3];
    reg  [2:0] double_count;
    wire [2:0] queue_floor = (fifo_count == 3'd0) ? 3'd1 : fifo_count;

    // Check room a cycle ahead
    // The flags lag the counts by a cycle, in which one more operation may
    // issue, so each keeps room for two operations.
    reg  [3:0] region_room;
    reg        fifo_room;
    integer    r;

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            region_room[r] <= ({1'b0, region_used[5*r +: 5]} + {1'b0, region_charge[r]}) <= 6'd10;
        end
        fifo_room <= ({1'b0, queue_floor} + {1'b0, double_count}) <= 4'd2;
    end

    // Record slot of each partition
    wire       is_flush  = (block_index == FLUSH_INDEX);
    wire       is_first  = (block_index == 6'd0);
    reg  [3:0] open_slot;
    wire       next_slot = ~open_slot[part];
    wire       op_slot   = is_first ? next_slot : open_slot[part];

    // Readiness of every partition, then the one in turn
    wire [3:0] slot_free   = {rec_free[{2'd3, ~open_slot[3]}], rec_free[{2'd2, ~open_slot[2]}],
                              rec_free[{2'd1, ~open_slot[1]}], rec_free[{2'd0, ~open_slot[0]}]};
    wire [3:0] block_ready = ~queue_empty & region_room & {4{fifo_room}} & (is_first ? slot_free : 4'hf);
    wire [3:0] ready       = is_flush ? (region_room & {4{fifo_room}}) : block_ready;
    wire       go          = walk_active && !plane_step && ready[part];
    wire       issue_double = is_flush || (head_need[5*part +: 5] >= 5'd16);

    assign queue_pop = (go && !is_flush) ? (4'd1 << part) : 4'd0;

    // Walk the job in output order
    wire       group_x_end = (group_x == group_x_last);
    wire       group_y_end = (group_y == group_y_last);
    wire [6:0] group_x_next = group_x + 7'd1;
    wire [6:0] group_y_next = group_y + 7'd1;
    wire       east_next   = !((group_x_next == group_x_last) && job_tiles_x[0]);
    wire       north_same  = !(group_y_end && job_tiles_y[0]);
    wire       north_next  = !((group_y_next == group_y_last) && job_tiles_y[0]);
    wire       east_first  = (job_tiles_x != 8'd1);

    reg [7:0] tiles_x;

    always @(posedge clk) begin
        tiles_x <= job_tiles_x;
    end

    // Next bases, ready long before the walk steps to them
    // A plane takes at least 37 issue cycles, so these sums of registers
    // settle well before they are loaded.
    reg [31:11] row_next;
    reg [31:11] group_next;
    reg [31:11] plane_next;

    // Each sum takes two cycles, low half first.
    reg [11:0] row_low;
    reg [11:0] group_low;
    reg [11:0] plane_low;

    always @(posedge clk) begin
        row_low    <= {1'b0, row_base[21:11]} + {2'd0, tiles_x, 1'b0};
        group_low  <= {1'b0, group_base[21:11]} + 12'd2;
        plane_low  <= {1'b0, plane_base[21:11]} + {1'b0, plane_stride[10:0]};
        row_next   <= {row_base[31:22] + {9'd0, row_low[11]}, row_low[10:0]};
        group_next <= {group_base[31:22] + {9'd0, group_low[11]}, group_low[10:0]};
        plane_next <= {plane_base[31:22] + {5'd0, plane_stride[15:11]} + {9'd0, plane_low[11]}, plane_low[10:0]};
    end

    // Step to the next plane one cycle after its last operation
    // The walk issues nothing in that cycle, which keeps the wide base
    // registers off the issue decision.
    wire last_item  = go && last_part && is_flush;
    wire job_end    = (plane == plane_last) && group_x_end && group_y_end;

    // The done flag falls with job_start itself, so that the write manager
    // never sees the last job's flag in the cycle before the walk starts.
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            walk_done   <= 1'b0;
            plane_step  <= 1'b0;
        end else if (job_start || begin_job) begin
            walk_active <= begin_job;
            walk_done   <= 1'b0;
            plane_step  <= 1'b0;
        end else begin
            plane_step <= last_item;
            if (plane_step && job_end) begin
                walk_active <= 1'b0;
                walk_done   <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (begin_job) begin
            block_index <= 6'd0;
            part        <= 2'd0;
        end else if (go) begin
            if (!last_part) begin
                part <= next_part;
            end else begin
                part <= 2'd0;
                block_index <= is_flush ? 6'd0 : block_index + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (begin_job) begin
            group_x      <= 7'd0;
            group_y      <= 7'd0;
            group_x_last <= job_tiles_x[7:1] - {6'd0, ~job_tiles_x[0]};
            group_y_last <= job_tiles_y[7:1] - {6'd0, ~job_tiles_y[0]};
            plane        <= 12'd0;
            plane_last   <= job_nz - 12'd1;
            active       <= {(job_tiles_x != 8'd1) && (job_tiles_y != 8'd1),
                             job_tiles_y != 8'd1, job_tiles_x != 8'd1};
            row_base     <= job_out_base;
            group_base   <= job_out_base;
            plane_base   <= job_out_base;
        end else if (plane_step) begin
            if (plane != plane_last) begin
                plane      <= plane + 12'd1;
                plane_base <= plane_next;
            end else begin
                plane <= 12'd0;
                if (!group_x_end) begin
                    group_x    <= group_x_next;
                    group_base <= group_next;
                    plane_base <= group_next;
                    active     <= {east_next && north_same, north_same, east_next};
                end else begin
                    group_x    <= 7'd0;
                    group_y    <= group_y_next;
                    row_base   <= row_next;
                    group_base <= row_next;
                    plane_base <= row_next;
                    active     <= {east_first && north_next, north_next, east_first};
                end
            end
        end
    end

    // Plane stride in two steps
    // The settings hold still for the whole job and the first plane step
    // comes dozens of cycles after the start, so the product needs no
    // qualifier.
    reg [11:0] stride_low;
    reg [11:0] stride_high;

    always @(posedge clk) begin
        stride_low   <= job_tiles_x * job_tiles_y[3:0];
        stride_high  <= job_tiles_x * job_tiles_y[7:4];
        plane_stride <= {4'd0, stride_low} + {stride_high, 4'd0};
    end

    // Record open events
    // The slot address is summed over two more cycles, low half first.
    reg         open_pending;
    reg         open_summing;
    reg [1:0]   open_part;
    reg [1:0]   sum_part;
    reg         open_slot_bit;
    reg         sum_slot_bit;
    reg [8:0]   open_offset;
    reg [31:11] open_base;
    reg [31:22] sum_high;
    reg [11:0]  sum_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_pending <= 1'b0;
            open_summing <= 1'b0;
            rec_open     <= 1'b0;
        end else begin
            open_pending <= go && is_first;
            open_summing <= open_pending;
            rec_open     <= open_summing;
        end
    end

    always @(posedge clk) begin
        open_part     <= part;
        open_slot_bit <= next_slot;
        open_offset   <= (part[1] ? {1'b0, tiles_x} : 9'd0) + {8'd0, part[0]};
        open_base     <= plane_base;
        sum_part      <= open_part;
        sum_slot_bit  <= open_slot_bit;
        sum_low       <= {1'b0, open_base[21:11]} + {3'd0, open_offset};
        sum_high      <= open_base[31:22];
    end

    always @(posedge clk) begin
        if (!rst_n || begin_job) begin
            open_slot <= 4'hf;
        end else if (go && is_first) begin
            open_slot[part] <= next_slot;
        end
    end

    always @(posedge clk) begin
        rec_open_part <= sum_part;
        rec_open_slot <= sum_slot_bit;
        rec_open_addr <= {sum_high + {9'd0, sum_low[11]}, sum_low[10:0]};
    end

    // Rate stage
    reg         rate_valid;
    reg         rate_flush;
    reg         rate_double;
    reg [1:0]   rate_part;
    reg         rate_slot;
    reg [7:0]   rate_exp;
    reg [4:0]   rate_need;
    reg [255:0] rate_mant;

    always @(posedge clk) begin
        if (!rst_n) begin
            rate_valid <= 1'b0;
        end else begin
            rate_valid <= go;
        end
    end

    always @(posedge clk) begin
        rate_flush  <= is_flush;
        rate_double <= issue_double;
        rate_part   <= part;
        rate_slot   <= op_slot;
        rate_exp    <= head_exp[8*part +: 8];
        rate_need   <= head_need[5*part +: 5];
        rate_mant   <= head_mant[256*part +: 256];
    end

    wire       rated = rate_valid && !rate_flush;
    wire [4:0] width;
    wire [4:0] cap;
    wire       need_fits;

    wse_rate u_rate (
        .clk         (clk),
        .rst_n       (rst_n),
        .job_start   (begin_job),
        .job_budget  (job_budget),
        .block_valid (rated),
        .block_need  (rate_need),
        .cap         (cap),
        .need_fits   (need_fits),
        .width       (width)
    );

    // Shift each block's width into its record's table
    // Widths come in block-index order, exactly 36 for each record, so after
    // the last one block i sits at bits 5 i + 4 to 5 i. Each step loads the
    // complement of the next field, because the library's flops have an
    // inverted output only, so the odd fields end up inverted. The flush
    // reads the table two cycles after the last width.
    localparam [179:0] ODD_FIELDS = {18{5'b11111, 5'b00000}};

    wire [179:0] width_table [0:3];

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_table
            wire        table_clk;
            reg [179:0] bits;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (rated && (rate_part == p)),
                .test_enable (scan_en),
                .gated_clk   (table_clk)
            );

            always @(posedge table_clk) begin
                bits <= ~{width, bits[179:5]};
            end

            assign width_table[p] = bits ^ ODD_FIELDS;
        end
    endgenerate

    // Bit position inside the current beat of each record
    reg  [7:0] fill [0:3];
    wire [7:0] fill_here = fill[rate_part];

    // A block of width 16 leaves two beats only from a bit position of 248
    // or more. Every other block gives back its second reservation here.
    wire       wide_block   = rated && (width == 5'd16) && (fill_here >= 8'd248);
    wire       narrow_block = rated && rate_double && !wide_block;
    wire [8:0] block_bits   = rate_flush ? 9'd0 : {width, 4'd8};

    always @(posedge clk) begin
        if (!rst_n || begin_job) begin
            fill[0] <= 8'd0;
            fill[1] <= 8'd0;
            fill[2] <= 8'd0;
            fill[3] <= 8'd0;
        end else if (rate_valid) begin
            fill[rate_part] <= rate_flush ? 8'd0 : fill_here + block_bits[7:0];
        end
    end

    // Rounding decision
    // A block that keeps its need drops only bits that are already zero, so
    // only a capped block is rounded. The decision then needs the cap alone
    // and runs beside the comparison that picks the width. Dropping h bits
    // rounds up when the highest dropped bit is set and either a lower
    // dropped bit or the lowest kept bit is set, which is round to nearest
    // with ties to even.
    reg  [15:0] keep_mask;
    reg  [15:0] sticky_mask;
    reg  [15:0] round_up;
    reg  [15:0] mant_word;
    wire [3:0]  drop = 4'd0 - cap[3:0];
    integer     j;

    always @(*) begin
        keep_mask   = (cap == 5'd0) ? 16'd0 : (16'hffff << drop);
        sticky_mask = (drop == 4'd0) ? 16'd0 : ~(16'hffff << (drop - 4'd1));
        for (j = 0; j < 16; j = j + 1) begin
            mant_word   = rate_mant[16*j +: 16];
            round_up[j] = (cap != 5'd0) && (cap != 5'd16) &&
                          mant_word[drop - 4'd1] &&
                          (((mant_word & sticky_mask) != 16'd0) || mant_word[drop]);
        end
    end

    // Round stage
    reg         round_valid;
    reg         round_flush;
    reg         round_wide;
    reg [1:0]   round_part;
    reg         round_slot;
    reg [7:0]   round_exp;
    reg [255:0] round_mant_inverted;
    reg [15:0]  round_carry;
    reg [15:0]  round_mask;
    reg [7:0]   round_offset;
    reg [9:0]   round_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= rate_valid;
        end
    end

    always @(posedge clk) begin
        round_flush  <= rate_flush;
        round_wide   <= wide_block || rate_flush;
        round_part   <= rate_part;
        round_slot   <= rate_slot;
        round_exp    <= rate_exp;
        round_mant_inverted <= ~rate_mant;
        round_carry  <= need_fits ? 16'd0 : round_up;
        round_mask   <= need_fits ? 16'hffff : keep_mask;
        round_offset <= fill_here;
        round_end    <= {2'd0, fill_here} + {1'd0, block_bits};
    end

    // Increment with a parallel prefix of kept ones
    function [15:0] increment;
        input [15:0] value;
        reg   [15:0] span1;
        reg   [15:0] span2;
        reg   [15:0] span4;
        reg   [14:0] span8;
        integer      b;
        begin
            for (b = 0; b < 16; b = b + 1) begin
                span1[b] = (b >= 1) ? (value[b] & value[b-1]) : value[b];
            end
            for (b = 0; b < 16; b = b + 1) begin
                span2[b] = (b >= 2) ? (span1[b] & span1[b-2]) : span1[b];
            end
            for (b = 0; b < 16; b = b + 1) begin
                span4[b] = (b >= 4) ? (span2[b] & span2[b-4]) : span2[b];
            end
            for (b = 0; b < 15; b = b + 1) begin
                span8[b] = (b >= 8) ? (span4[b] & span4[b-8]) : span4[b];
            end
            increment = value ^ {span8[14:0], 1'b1};
        end
    endfunction

    // Round, saturate and lay out the bit planes
    // Setting the dropped bits before the increment carries the round-up
    // into the lowest kept bit. The mantissas cross the stage inverted, so
    // that their register loads the one before it with no inverters.
    wire [255:0] round_mant = ~round_mant_inverted;
    reg [15:0]  stored [0:15];
    reg [15:0]  filled;
    reg [15:0]  raised;
    reg [263:0] payload;
    integer     k;

    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            filled = round_mant[16*j +: 16] | ~round_mask;
            raised = increment(filled);
            if (!round_carry[j]) begin
                stored[j] = round_mant[16*j +: 16] & round_mask;
            end else if (!round_mant[16*j + 15] && raised[15]) begin
                stored[j] = 16'h7fff & round_mask;
            end else begin
                stored[j] = raised & round_mask;
            end
        end
        payload[7:0] = round_exp;
        for (k = 0; k < 16; k = k + 1) begin
            for (j = 0; j < 16; j = j + 1) begin
                payload[8 + 16*k + j] = stored[j][15 - k];
            end
        end
        if (round_flush) begin
            payload = 264'd0;
        end
    end

    // Shift by the bit offset inside a 16-bit step here, while the payload
    // is narrow, and by whole steps in the merge
    wire [278:0] fine = {15'd0, payload} << round_offset[3:0];

    reg         shift_valid;
    reg         shift_flush;
    reg         shift_wide;
    reg [1:0]   shift_part;
    reg         shift_slot;
    reg [9:0]   shift_end;
    reg [7:0]   shift_offset;
    reg [278:0] shift_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= round_valid;
        end
    end

    always @(posedge clk) begin
        shift_flush  <= round_flush;
        shift_wide   <= round_wide;
        shift_part   <= round_part;
        shift_slot   <= round_slot;
        shift_end    <= round_end;
        shift_offset <= round_offset;
        shift_data   <= fine;
    end

    // Merge into the open beat of the record
    // The merged beats go straight into the write-combining buffer's input
    // queue, whose entries are the register after this logic.
    wire [255:0] open_beat [0:3];
    reg  [5:0]   beat_count [0:3];
    // An empty beat ignores the open-beat register, which may still hold
    // bits of a job dropped by a reset.
    wire [255:0] held_bits = (shift_offset == 8'd0) ? 256'd0 : open_beat[shift_part];
    wire [518:0] coarse    = {240'd0, shift_data} << {shift_offset[7:4], 4'd0};
    wire [255:0] low_beat  = coarse[255:0] | held_bits;
    wire [262:0] high_part = coarse[518:256];
    wire         cross_one = (shift_end >= 10'd256);
    wire         cross_two = (shift_end >= 10'd512);
    wire         flush_out = shift_flush && (shift_offset != 8'd0);
    wire [1:0]   new_beats = shift_flush ? {1'b0, flush_out} :
                             (cross_two ? 2'd2 : (cross_one ? 2'd1 : 2'd0));
    wire [5:0]   count_here = beat_count[shift_part] + {4'd0, new_beats};

    // A flush sends the record's last beat, if it holds any bits, and then
    // its width table, which the buffer keeps apart from the data beats
    wire [255:0] table_beat = {76'd0, width_table[shift_part]};

    assign beat_valid  = !shift_valid ? 2'b00 :
                         shift_flush ? {flush_out, 1'b1} : {new_beats == 2'd2, new_beats != 2'd0};
    assign beat_table  = !shift_flush ? 2'b00 : (flush_out ? 2'b10 : 2'b01);
    assign beat_region = shift_part;
    assign beat_slot   = shift_slot;
    assign beat_data   = {shift_flush ? table_beat : high_part[255:0],
                          (shift_flush && !flush_out) ? table_beat : low_beat};

    reg  [255:0] next_open;

    always @(*) begin
        if (shift_flush) begin
            next_open = 256'd0;
        end else if (cross_two) begin
            next_open = {249'd0, high_part[262:256]};
        end else if (cross_one) begin
            next_open = high_part[255:0];
        end else begin
            next_open = low_beat;
        end
    end

    // Keep each record's open beat behind a clock gate of its own
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_open
            wire        open_clk;
            reg [255:0] bits;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (shift_valid && (shift_part == p)),
                .test_enable (scan_en),
                .gated_clk   (open_clk)
            );

            always @(posedge open_clk) begin
                bits <= next_open;
            end

            assign open_beat[p] = bits;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || begin_job) begin
            beat_count[0] <= 6'd0;
            beat_count[1] <= 6'd0;
            beat_count[2] <= 6'd0;
            beat_count[3] <= 6'd0;
        end else if (shift_valid) begin
            beat_count[shift_part] <= shift_flush ? 6'd0 : count_here;
        end
    end

    // Output stage
    reg       done_valid;
    reg       done_wide;
    reg [1:0] done_part;
    reg [1:0] done_charge;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            rec_close  <= 1'b0;
        end else begin
            done_valid <= shift_valid;
            rec_close  <= shift_valid && shift_flush;
        end
    end

    always @(posedge clk) begin
        done_wide       <= shift_wide;
        done_part       <= shift_part;
        done_charge     <= shift_wide ? 2'd2 : 2'd1;
        rec_close_part  <= shift_part;
        rec_close_slot  <= shift_slot;
        rec_close_beats <= count_here;
    end

    // Charge bookkeeping
    integer q;

    always @(posedge clk) begin
        if (!rst_n || begin_job) begin
            for (q = 0; q < 4; q = q + 1) begin
                region_charge[q] <= 5'd0;
            end
            double_count <= 3'd0;
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                region_charge[q] <= region_charge[q]
                    + (((go && (part == q[1:0])) ? (issue_double ? 5'd2 : 5'd1) : 5'd0))
                    - (((narrow_block && (rate_part == q[1:0])) ? 5'd1 : 5'd0))
                    - (((done_valid && (done_part == q[1:0])) ? {3'd0, done_charge} : 5'd0));
            end
            double_count <= double_count
                + ((go && issue_double) ? 3'd1 : 3'd0)
                - (narrow_block ? 3'd1 : 3'd0)
                - ((done_valid && done_wide) ? 3'd1 : 3'd0);
        end
    end

    assign pack_idle = !walk_active && !rate_valid && !round_valid && !shift_valid && !done_valid;

    // Safety checks
    always @(posedge clk) begin
        if (check_enable && rated) begin
            assert (width <= 5'd16);
        end
        if (check_enable && shift_valid && !shift_flush) begin
            assert (shift_end <= 10'd519);
        end
    end

endmodule
