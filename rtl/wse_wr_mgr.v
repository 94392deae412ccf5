// AXI write manager
module wse_wr_mgr (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          check_enable,
    input  wire          scan_en,
    input  wire          job_start,

    // records from the packer
    input  wire          rec_open,
    input  wire [1:0]    rec_open_part,
    input  wire          rec_open_slot,
    input  wire [31:11]  rec_open_addr,
    input  wire          rec_close,
    input  wire [1:0]    rec_close_part,
    input  wire          rec_close_slot,
    input  wire [5:0]    rec_close_beats,
    output wire [7:0]    rec_free,
    input  wire          walk_done,
    input  wire          pack_idle,

    // write-combining buffer
    input  wire [3:0]    region_written,
    output wire          read_request,
    output wire [1:0]    read_region,
    output wire          read_table,
    output wire          read_slot,
    input  wire          read_grant,
    input  wire          read_valid,
    input  wire [255:0]  read_data,

    // AXI4 write channels
    output wire [3:0]    axi_awid,
    output wire [31:0]   axi_awaddr,
    output wire [7:0]    axi_awlen,
    output wire [2:0]    axi_awsize,
    output wire [1:0]    axi_awburst,
    output wire          axi_awvalid,
    input  wire          axi_awready,
    output wire [255:0]  axi_wdata,
    output wire [31:0]   axi_wstrb,
    output reg           axi_wlast,
    output reg           axi_wvalid,
    input  wire          axi_wready,
    input  wire [3:0]    axi_bid,
    input  wire [1:0]    axi_bresp,
    input  wire          axi_bvalid,
    output reg           axi_bready,

    // job status
    output reg           wr_done,
    output reg           wr_error,
    output wire          wr_idle
);

    assign axi_awid    = 4'd0;
    assign axi_awsize  = 3'd5;
    assign axi_awburst = 2'd1;
    assign axi_wstrb   = 32'hffff_ffff;

    // Record slots, two for each partition (index 2 * part + slot)
    reg         slot_valid [0:7];
    wire [31:11] slot_addr [0:7];
    reg         slot_closed [0:7];
    reg [5:0]   slot_total [0:7];
    reg [5:0]   slot_sent [0:7];
    reg [3:0]   slot_bursts [0:7];
    reg         slot_table_sent [0:7];
    reg         head [0:3];
    reg [4:0]   avail [0:3];
    integer     i;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_free
            assign rec_free[g] = !slot_valid[g];
        end
    endgenerate

    // Burst candidates of each partition
    // The candidates are registered, so they lag the slot counters by one
    // cycle. A partition is left out of the choice in the cycle of its
    // issue and the cycle after, when its candidates still show the burst
    // that just left. The other partitions' candidates stay exact, so
    // bursts of different partitions can issue in consecutive cycles.
    reg [3:0] table_now;
    reg [3:0] table_slot_now;
    reg [3:0] data_now;
    reg [2:0] length_now [0:3];
    reg [5:0] beat_now [0:3];
    reg [5:0] remaining;
    reg [2:0] head_index;
    reg [2:0] low_index;
    reg [2:0] high_index;
    reg       low_table;
    reg       high_table;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            low_index  = {i[1:0], 1'b0};
            high_index = {i[1:0], 1'b1};
            low_table  = slot_valid[low_index] && slot_closed[low_index] &&
                         (slot_sent[low_index] == slot_total[low_index]) &&
                         (slot_bursts[low_index] == 4'd0) && !slot_table_sent[low_index];
            high_table = slot_valid[high_index] && slot_closed[high_index] &&
                         (slot_sent[high_index] == slot_total[high_index]) &&
                         (slot_bursts[high_index] == 4'd0) && !slot_table_sent[high_index];
            table_now[i]      = low_table || high_table;
            table_slot_now[i] = !low_table;
            head_index        = {i[1:0], head[i]};
            beat_now[i]       = slot_sent[head_index] + 6'd1;
            remaining         = slot_total[head_index] - slot_sent[head_index];
            if (slot_closed[head_index]) begin
                length_now[i] = (remaining >= 6'd4) ? 3'd4 : remaining[2:0];
                data_now[i]   = slot_valid[head_index] && (remaining != 6'd0) &&
                                ({2'd0, length_now[i]} <= avail[i]);
            end else begin
                length_now[i] = 3'd4;
                data_now[i]   = slot_valid[head_index] && (avail[i] >= 5'd4);
            end
        end
    end

    reg [3:0] table_ready;
    reg [3:0] table_slot;
    reg [3:0] data_ready;
    reg [2:0] data_length [0:3];
    reg [5:0] data_beat [0:3];
    reg       settling;
    reg [1:0] settling_part;

    always @(posedge clk) begin
        table_ready <= table_now;
        table_slot  <= table_slot_now;
        data_ready  <= data_now;
        for (i = 0; i < 4; i = i + 1) begin
            data_length[i] <= length_now[i];
            data_beat[i]   <= beat_now[i];
        end
    end

    // Round-robin choice over partitions, tables first
    reg  [1:0] turn;
    reg  [1:0] chosen;
    reg        chosen_any;
    reg  [1:0] candidate;
    reg        pick_valid;
    reg  [1:0] pick_part;
    reg  [3:0] held_out;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            held_out[i] = (pick_valid && (pick_part == i[1:0])) || (settling && (settling_part == i[1:0]));
        end
    end

    wire [3:0] wants = (table_ready | data_ready) & ~held_out;

    always @(*) begin
        chosen     = 2'd0;
        chosen_any = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = turn + i[1:0];
            if (wants[candidate]) begin
                chosen     = candidate;
                chosen_any = 1'b1;
            end
        end
    end

    wire       chosen_table  = table_ready[chosen];
    wire [2:0] chosen_index  = {chosen, chosen_table ? table_slot[chosen] : head[chosen]};
    wire [2:0] chosen_length = chosen_table ? 3'd1 : data_length[chosen];
    wire [5:0] chosen_beat   = chosen_table ? 6'd0 : data_beat[chosen];

    // Hold the choice for a cycle
    // A burst that is ready stays ready until it issues, so the choice can
    // be registered. A new choice is loaded when none is held or in the
    // cycle that issues the held one, which keeps the slot counters exact.
    reg       pick_table;
    reg [2:0] pick_index;
    reg [2:0] pick_length;
    reg [5:0] pick_beat;

    // Bursts whose address has issued and whose data has not been read
    reg  [6:0] burst_fifo [0:3];
    reg  [1:0] burst_write;
    reg  [1:0] burst_read;
    reg  [2:0] burst_count;

    // Response tags in issue order
    reg  [3:0] tag_fifo [0:7];
    reg  [2:0] tag_write;
    reg  [2:0] tag_read;
    reg  [3:0] tag_count;

    wire aw_room;
    wire issue = pick_valid && aw_room && (tag_count != 4'd8) && (burst_count != 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            settling <= 1'b0;
        end else begin
            settling <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            settling_part <= pick_part;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            pick_valid <= 1'b0;
        end else if (issue) begin
            pick_valid <= chosen_any;
        end else if (chosen_any) begin
            pick_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!pick_valid || issue) begin
            pick_table  <= chosen_table;
            pick_part   <= chosen;
            pick_index  <= chosen_index;
            pick_length <= chosen_length;
            pick_beat   <= chosen_beat;
        end
    end

    // Start the next choice after the issued partition
    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (issue) begin
            turn <= pick_part + 2'd1;
        end
    end

    // Address channel
    // Each burst goes through a register slice, so awready reaches only the
    // slice and the issue logic sees a registered room flag. A burst's W
    // beats can then reach the port while its address still waits in the
    // skid entry, which AXI4 allows.
    wire [31:5] aw_addr;
    wire [1:0]  aw_len;
    wire [1:0]  pick_awlen = pick_length[1:0] - 2'd1;

    wse_axi_slice #(
        .WIDTH (29)
    ) u_aw_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (issue),
        .in_ready  (aw_room),
        .in_data   ({slot_addr[pick_index], pick_beat, pick_awlen}),
        .out_valid (axi_awvalid),
        .out_ready (axi_awready),
        .out_data  ({aw_addr, aw_len})
    );

    assign axi_awaddr = {aw_addr, 5'd0};
    assign axi_awlen  = {6'd0, aw_len};

    always @(posedge clk) begin
        if (issue) begin
            burst_fifo[burst_write] <= {pick_table, pick_index, pick_length};
        end
    end

    // Read the beats of the oldest burst
    // A record's table beat waits in the buffer's table entry of its slot
    // and is read like a data beat. At most four beats are in flight or
    // held, which the W channel can always take.
    wire [6:0] burst       = burst_fifo[burst_read];
    wire       burst_table = burst[6];
    wire [2:0] burst_index = burst[5:3];
    wire [2:0] burst_length = burst[2:0];
    reg  [2:0] beats_read;
    reg  [2:0] flight_last;
    reg  [2:0] flight_valid;
    reg  [1:0] held;
    wire [2:0] in_flight = {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]};
    wire [3:0] occupancy = {1'b0, in_flight} + {3'd0, axi_wvalid} + {2'd0, held};
    wire       want_beat = (burst_count != 3'd0) && (occupancy < 4'd4);
    wire       last_beat = (beats_read + 3'd1 == burst_length);

    assign read_request = want_beat;
    assign read_region  = burst_index[2:1];
    assign read_table   = burst_table;
    assign read_slot    = burst_index[0];

    wire step = want_beat && read_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_write  <= 2'd0;
            burst_read   <= 2'd0;
            burst_count  <= 3'd0;
            beats_read   <= 3'd0;
            flight_valid <= 3'd0;
        end else begin
            if (issue) begin
                burst_write <= burst_write + 2'd1;
            end
            if (step && last_beat) begin
                burst_read <= burst_read + 2'd1;
                beats_read <= 3'd0;
            end else if (step) begin
                beats_read <= beats_read + 3'd1;
            end
            burst_count  <= burst_count + {2'd0, issue} - {2'd0, step && last_beat};
            flight_valid <= {flight_valid[1:0], step};
        end
    end

    // Qualify the last flag with the step, so that wlast is known after reset
    always @(posedge clk) begin
        flight_last <= {flight_last[1:0], step && last_beat};
    end

    wire         in_valid = flight_valid[2];
    wire         in_last  = flight_last[2];
    wire [255:0] in_data  = read_data;

    // W channel: output register and three held beats
    wire [255:0] held_data [0:2];
    reg  [2:0]   held_last;
    reg  [1:0]   held_write;
    reg  [1:0]   held_read;
    wire         out_free = !axi_wvalid || axi_wready;
    wire         from_held = (held != 2'd0);
    wire         take_held = out_free && from_held;
    wire         take_in   = out_free && !from_held && in_valid;
    wire         keep_in   = in_valid && !take_in;
    wire [1:0]   held_write_next = (held_write == 2'd2) ? 2'd0 : held_write + 2'd1;
    wire [1:0]   held_read_next  = (held_read == 2'd2) ? 2'd0 : held_read + 2'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_wvalid <= 1'b0;
            axi_wlast  <= 1'b0;
            held       <= 2'd0;
            held_write <= 2'd0;
            held_read  <= 2'd0;
        end else begin
            if (out_free) begin
                axi_wvalid <= from_held || in_valid;
                axi_wlast  <= from_held ? held_last[held_read] : in_last;
            end
            if (take_held) begin
                held_read <= held_read_next;
            end
            if (keep_in) begin
                held_write <= held_write_next;
            end
            held <= held + {1'b0, keep_in} - {1'b0, take_held};
        end
    end

    // Load the data registers through clock gates
    // The W data register holds the complement, because the library's
    // flops have an inverted output only, so it drives the port directly.
    // Its select and the held beats' gates use no wready: the register
    // loads only when the port is free, and every arriving beat is written
    // into the next free held entry, which counts only if the port stalls.
    reg  [255:0] wdata_inverted;
    wire         wdata_clk;

    assign axi_wdata = ~wdata_inverted;

    wse_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (out_free),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        wdata_inverted <= ~(from_held ? held_data[held_read] : in_data);
    end

    always @(posedge clk) begin
        if (in_valid) begin
            held_last[held_write] <= in_last;
        end
    end

    genvar beat;
    generate
        for (beat = 0; beat < 3; beat = beat + 1) begin : g_held
            wire        held_clk;
            reg [255:0] bits;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid && (held_write == beat)),
                .test_enable (scan_en),
                .gated_clk   (held_clk)
            );

            always @(posedge held_clk) begin
                bits <= in_data;
            end

            assign held_data[beat] = bits;
        end
    endgenerate

    // Response channel
    // Take each response into a register before any logic. bready stays
    // high, so the register never has to hold one back.
    reg        response;
    reg  [1:0] response_code;

    always @(posedge clk) begin
        if (!rst_n) begin
            response <= 1'b0;
        end else begin
            response <= axi_bvalid && axi_bready;
        end
    end

    always @(posedge clk) begin
        response_code <= axi_bresp;
    end

    wire [3:0] tag      = tag_fifo[tag_read];
    wire [2:0] tag_index = tag[3:1];
    wire       tag_table = tag[0];

    always @(posedge clk) begin
        if (issue) begin
            tag_fifo[tag_write] <= {pick_index, pick_table};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_bready <= 1'b0;
            tag_write  <= 3'd0;
            tag_read   <= 3'd0;
            tag_count  <= 4'd0;
        end else begin
            axi_bready <= 1'b1;
            if (issue) begin
                tag_write <= tag_write + 3'd1;
            end
            if (response) begin
                tag_read <= tag_read + 3'd1;
            end
            tag_count <= tag_count + {3'd0, issue} - {3'd0, response};
        end
    end

    // Record slot bookkeeping
    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            for (i = 0; i < 8; i = i + 1) begin
                slot_valid[i]      <= 1'b0;
                slot_closed[i]     <= 1'b0;
                slot_total[i]      <= 6'd0;
                slot_sent[i]       <= 6'd0;
                slot_bursts[i]     <= 4'd0;
                slot_table_sent[i] <= 1'b0;
            end
            for (i = 0; i < 4; i = i + 1) begin
                head[i]  <= 1'b0;
                avail[i] <= 5'd0;
            end
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (rec_open && ({rec_open_part, rec_open_slot} == i[2:0])) begin
                    slot_valid[i]      <= 1'b1;
                    slot_closed[i]     <= 1'b0;
                    slot_total[i]      <= 6'd0;
                    slot_sent[i]       <= 6'd0;
                    slot_bursts[i]     <= 4'd0;
                    slot_table_sent[i] <= 1'b0;
                end
                if (rec_close && ({rec_close_part, rec_close_slot} == i[2:0])) begin
                    slot_closed[i] <= 1'b1;
                    slot_total[i]  <= rec_close_beats;
                end
                if (issue && (pick_index == i[2:0])) begin
                    if (pick_table) begin
                        slot_table_sent[i] <= 1'b1;
                    end else begin
                        slot_sent[i] <= slot_sent[i] + {3'd0, pick_length};
                    end
                end
                slot_bursts[i] <= slot_bursts[i]
                    + ((issue && !pick_table && (pick_index == i[2:0])) ? 4'd1 : 4'd0)
                    - ((response && !tag_table && (tag_index == i[2:0])) ? 4'd1 : 4'd0);
                if (response && tag_table && (tag_index == i[2:0])) begin
                    slot_valid[i] <= 1'b0;
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                avail[i] <= avail[i] + {4'd0, region_written[i]}
                    - ((issue && !pick_table && (pick_part == i[1:0])) ? {2'd0, pick_length} : 5'd0);
                if (slot_valid[{i[1:0], head[i]}] && slot_closed[{i[1:0], head[i]}] &&
                    (slot_sent[{i[1:0], head[i]}] == slot_total[{i[1:0], head[i]}])) begin
                    head[i] <= ~head[i];
                end
            end
        end
    end

    // Keep each slot's address behind a clock gate, inverted so that it
    // loads the packer's register with no inverters
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_addr
            wire        addr_clk;
            reg [31:11] addr_inverted;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (rec_open && ({rec_open_part, rec_open_slot} == g)),
                .test_enable (scan_en),
                .gated_clk   (addr_clk)
            );

            always @(posedge addr_clk) begin
                addr_inverted <= ~rec_open_addr;
            end

            assign slot_addr[g] = ~addr_inverted;
        end
    endgenerate

    // Job completion
    reg  job_running;
    reg  any_slot;

    always @(*) begin
        any_slot = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            any_slot = any_slot | slot_valid[i];
        end
    end

    wire path_idle = (tag_count == 4'd0) && !pick_valid && !axi_awvalid && !axi_wvalid &&
                     (held == 2'd0) && (flight_valid == 3'd0) && (burst_count == 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            job_running <= 1'b0;
            wr_done     <= 1'b0;
            wr_error    <= 1'b0;
        end else begin
            wr_done <= 1'b0;
            if (job_start) begin
                job_running <= 1'b1;
                wr_error    <= 1'b0;
            end else if (job_running && walk_done && pack_idle && !any_slot && path_idle && !wr_done) begin
                job_running <= 1'b0;
                wr_done     <= 1'b1;
            end
            if (response && (response_code != 2'b00)) begin
                wr_error <= 1'b1;
            end
        end
    end

    assign wr_idle = !job_running && path_idle;

    // Protocol checks
    always @(posedge clk) begin
        if (check_enable) begin
            if (rec_open) begin
                assert (!slot_valid[{rec_open_part, rec_open_slot}]);
            end
            if (axi_bvalid) begin
                assert (tag_count != 4'd0);
                assert (axi_bid == 4'd0);
            end
            if (read_valid) begin
                assert (flight_valid[2]);
            end
            if (in_valid) begin
                assert (held != 2'd3);
            end
            if (issue) begin
                assert ((pick_length != 3'd0) && (pick_length <= 3'd4));
            end
        end
    end

endmodule
