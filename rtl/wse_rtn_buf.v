// Read return buffer, two interleaved banks

module wse_rtn_buf #(
    parameter CUR_DATA_BASE  = 0,
    parameter CUR_DATA_SIZE  = 208,
    parameter PREV_DATA_BASE = 208,
    parameter PREV_DATA_SIZE = 128,
    parameter VEL_DATA_BASE  = 336,
    parameter VEL_DATA_SIZE  = 128,
    parameter CUR_TAB_BASE   = 464,
    parameter PREV_TAB_BASE  = 480,
    parameter VEL_TAB_BASE   = 496
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          check_enable,
    input  wire          scan_en,

    // beats from the read channel
    input  wire          write_valid,
    input  wire [2:0]    write_ring,
    input  wire [7:0]    write_index,
    input  wire [255:0]  write_data,
    input  wire          write_error,

    // unpacker reads, ring-local indices, one grant a reader a cycle
    input  wire [2:0]    table_req,
    input  wire [3*9-1:0] table_entry,
    input  wire [2:0]    data_req,
    input  wire [3*8-1:0] data_index,
    input  wire [3*9-1:0] data_entry,
    output reg  [2:0]    table_grant,
    output reg  [2:0]    data_grant,

    // read data, three cycles after the grant
    output wire [2:0]    resp_valid,
    output wire [2:0]    resp_table,
    output wire [2:0]    resp_error,
    output wire [2:0]    resp_bank,
    output reg  [255:0]  bank0_data,
    output reg  [255:0]  bank1_data,

    output wire          empty
);

    // Rings 1 to 5 are written in order by one read ID each, so a count of
    // written entries tells a reader that its next entry is there. Ring 0
    // takes record beats (ID 0) and side-run beats (ID 3), which interleave,
    // so it keeps a flag for each entry.
    reg  [CUR_DATA_SIZE-1:0] cur_filled;
    reg  [CUR_DATA_SIZE-1:0] cur_filled_next;
    reg          cur_ready_here;
    reg          cur_ready_after;
    reg          cur_moved;
    wire         cur_ready = cur_moved ? cur_ready_after : cur_ready_here;
    wire [8:0]   ready_count [1:5];
    reg  [CUR_DATA_SIZE-1:0]  cur_failed;
    reg  [PREV_DATA_SIZE-1:0] prev_failed;
    reg  [VEL_DATA_SIZE-1:0]  vel_failed;

    // the previous and velocity rings have 128 entries
    wire [1:0] index_top_unused = {data_index[23], data_index[15]};

    wire [2:0] table_ready;
    wire [2:0] data_ready;

    assign table_ready[0] = (ready_count[3] != 9'd0);
    assign table_ready[1] = (ready_count[4] != 9'd0);
    assign table_ready[2] = (ready_count[5] != 9'd0);
    assign data_ready[0]  = cur_ready;
    assign data_ready[1]  = (ready_count[1] != 9'd0);
    assign data_ready[2]  = (ready_count[2] != 9'd0);

    // place of the written beat
    reg  [8:1] write_base;

    always @(*) begin
        case (write_ring)
            3'd0:    write_base = CUR_DATA_BASE[8:1];
            3'd1:    write_base = PREV_DATA_BASE[8:1];
            3'd2:    write_base = VEL_DATA_BASE[8:1];
            3'd3:    write_base = CUR_TAB_BASE[8:1];
            3'd4:    write_base = PREV_TAB_BASE[8:1];
            default: write_base = VEL_TAB_BASE[8:1];
        endcase
    end

    // every ring starts on an even entry, so the bank is bit 0 of the index
    wire [7:0] write_entry = write_base + {1'b0, write_index[7:1]};

    // each reader's candidate: its table first
    reg  [3:0]  want;
    reg  [2:0]  want_table;
    reg  [8:0]  want_entry [0:3];
    reg  [2:0]  want_error;

    always @(*) begin
        want_table[0] = table_req[0] && table_ready[0];
        want_table[1] = table_req[1] && table_ready[1];
        want_table[2] = table_req[2] && table_ready[2];
        want[0]       = want_table[0] || (data_req[0] && data_ready[0]);
        want[1]       = want_table[1] || (data_req[1] && data_ready[1]);
        want[2]       = want_table[2] || (data_req[2] && data_ready[2]);
        want[3]       = 1'b0;
        want_entry[0] = want_table[0] ? table_entry[8:0] : data_entry[8:0];
        want_entry[1] = want_table[1] ? table_entry[17:9] : data_entry[17:9];
        want_entry[2] = want_table[2] ? table_entry[26:18] : data_entry[26:18];
        want_entry[3] = 9'd0;
        want_error[0] = cur_failed[data_index[7:0]];
        want_error[1] = prev_failed[data_index[14:8]];
        want_error[2] = vel_failed[data_index[22:16]];
    end

    // bank arbitration: the write wins, then readers in turn
    function [1:0] rotate;
        input [1:0] first;
        input [1:0] offset;
        reg   [2:0] sum;
        begin
            sum    = {1'b0, first} + {1'b0, offset};
            rotate = (sum >= 3'd3) ? sum[1:0] + 2'd1 : sum[1:0];
        end
    endfunction

    reg  [1:0]  turn [0:1];
    reg  [2:0]  won;
    reg  [1:0]  winner [0:1];
    reg  [1:0]  bank_read;
    reg  [1:0]  bank_write;
    reg  [1:0]  slot;
    integer     k;
    integer     reader;

    always @(*) begin
        won  = 3'd0;
        slot = 2'd0;
        for (k = 0; k < 2; k = k + 1) begin
            bank_write[k] = write_valid && (write_index[0] == k[0]);
            winner[k]     = 2'd0;
            bank_read[k]  = 1'b0;
            for (reader = 2; reader >= 0; reader = reader - 1) begin
                slot = rotate(turn[k], reader[1:0]);
                if (!bank_write[k] && want[slot] && (want_entry[slot][0] == k[0])) begin
                    winner[k]    = slot;
                    bank_read[k] = 1'b1;
                end
            end
            if (bank_read[k]) begin
                won[winner[k]] = 1'b1;
            end
        end
        table_grant = won & want_table;
        data_grant  = won & ~want_table;
    end

    // bank inputs straight from registers
    reg          bank_ce [0:1];
    reg          bank_we [0:1];
    reg  [7:0]   bank_addr [0:1];
    reg  [255:0] bank0_wdata_inverted;
    reg  [255:0] bank1_wdata_inverted;
    wire         wdata_clk;
    integer      bank;
    integer      port;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                bank_ce[bank] <= 1'b0;
                bank_we[bank] <= 1'b0;
                turn[bank]    <= 2'd0;
            end
        end else begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                bank_ce[bank] <= bank_write[bank] || bank_read[bank];
                bank_we[bank] <= bank_write[bank];
                if (bank_read[bank]) begin
                    turn[bank] <= (winner[bank] == 2'd2) ? 2'd0 : winner[bank] + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (port = 0; port < 2; port = port + 1) begin
            if (bank_write[port]) begin
                bank_addr[port] <= write_entry;
            end else begin
                bank_addr[port] <= want_entry[winner[port]][8:1];
            end
        end
    end

    // Load the write data through a clock gate
    // The register holds the complement, so that it loads the read
    // channel's register with no inverters and drives the banks directly.
    wse_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    // Keep a copy beside each bank
    // The banks stand at opposite ends of the column, and one register between them left too little of
    // the cycle for the wire to the far bank.
    always @(posedge wdata_clk) begin
        bank0_wdata_inverted <= ~write_data;
        bank1_wdata_inverted <= ~write_data;
    end

    // Entry flags and counts. Ring 0's flags are set a cycle after the
    // write is decided, off the path from the read channel; the bank has
    // written the beat by the time a read of it can reach the bank.
    reg        cur_written;
    reg  [7:0] cur_write;
    reg        cur_write_error;
    wire [6:0] prev_write = write_index[6:0];
    wire [6:0] vel_write  = write_index[6:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_written <= 1'b0;
        end else begin
            cur_written <= write_valid && (write_ring == 3'd0);
        end
    end

    always @(posedge clk) begin
        cur_write       <= write_index;
        cur_write_error <= write_error;
    end

    // The read's clear is late by a cycle as well. The reader has moved on,
    // and the entry cannot be written again before its space has gone
    // through a read request and a response.
    reg        cur_cleared;
    reg  [7:0] cur_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_cleared <= 1'b0;
        end else begin
            cur_cleared <= data_grant[0];
        end
    end

    always @(posedge clk) begin
        cur_clear <= data_index[7:0];
    end

    always @(*) begin
        cur_filled_next = cur_filled;
        if (cur_cleared) begin
            cur_filled_next[cur_clear] = 1'b0;
        end
        if (cur_written) begin
            cur_filled_next[cur_write] = 1'b1;
        end
    end

    // Look the current reader's flags up a cycle ahead, for its entry and
    // the one after, to keep the wide multiplexer off the grant path. The
    // entry that is read now is not looked at again.
    wire [7:0] cur_index_after = (data_index[7:0] == CUR_DATA_SIZE - 1) ? 8'd0 : data_index[7:0] + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_filled      <= {CUR_DATA_SIZE{1'b0}};
            cur_ready_here  <= 1'b0;
            cur_ready_after <= 1'b0;
            cur_moved       <= 1'b0;
        end else begin
            cur_filled      <= cur_filled_next;
            cur_ready_here  <= cur_filled[data_index[7:0]] || (cur_written && (cur_write == data_index[7:0]));
            cur_ready_after <= cur_filled[cur_index_after] || (cur_written && (cur_write == cur_index_after));
            cur_moved       <= data_grant[0];
        end
    end

    always @(posedge clk) begin
        if (cur_written) begin
            cur_failed[cur_write] <= cur_write_error;
        end
        if (write_valid && (write_ring == 3'd1)) begin
            prev_failed[prev_write] <= write_error;
        end
        if (write_valid && (write_ring == 3'd2)) begin
            vel_failed[vel_write] <= write_error;
        end
    end

    wire [5:1] ring_read = {table_grant, data_grant[2:1]};

    genvar r;
    generate
        for (r = 1; r < 6; r = r + 1) begin : g_count
            reg [8:0] count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 9'd0;
                end else begin
                    count <= count + {8'd0, write_valid && (write_ring == r)} - {8'd0, ring_read[r]};
                end
            end

            assign ready_count[r] = count;
        end
    endgenerate

    // response pipeline, matched to the bank latency
    reg [2:0] stage1_valid;
    reg [2:0] stage2_valid;
    reg [2:0] stage3_valid;
    reg [2:0] stage1_table;
    reg [2:0] stage2_table;
    reg [2:0] stage3_table;
    reg [2:0] stage1_error;
    reg [2:0] stage2_error;
    reg [2:0] stage3_error;
    reg [2:0] stage1_bank;
    reg [2:0] stage2_bank;
    reg [2:0] stage3_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 3'd0;
            stage2_valid <= 3'd0;
            stage3_valid <= 3'd0;
        end else begin
            stage1_valid <= won;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage1_table <= want_table;
        stage1_error <= want_error & ~want_table;
        stage1_bank  <= {want_entry[2][0], want_entry[1][0], want_entry[0][0]};
        stage2_table <= stage1_table;
        stage3_table <= stage2_table;
        stage2_error <= stage1_error;
        stage3_error <= stage2_error;
        stage2_bank  <= stage1_bank;
        stage3_bank  <= stage2_bank;
    end

    assign resp_valid = stage3_valid;
    assign resp_table = stage3_table;
    assign resp_error = stage3_error;
    assign resp_bank  = stage3_bank;

    // banks
    wire [255:0] bank0_out;
    wire [255:0] bank1_out;

    wse_sram_256x256 #(
        .BANK (0)
    ) u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (~bank0_wdata_inverted),
        .rdata (bank0_out)
    );

    wse_sram_256x256 #(
        .BANK (1)
    ) u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (~bank1_wdata_inverted),
        .rdata (bank1_out)
    );

    // capture read data one cycle after the read
    always @(posedge clk) begin
        bank0_data <= bank0_out;
        bank1_data <= bank1_out;
    end

    assign empty = (cur_filled == {CUR_DATA_SIZE{1'b0}}) && !cur_written && !cur_cleared
                && (ready_count[1] == 9'd0) && (ready_count[2] == 9'd0) && (ready_count[3] == 9'd0)
                && (ready_count[4] == 9'd0) && (ready_count[5] == 9'd0)
                && !(|stage1_valid) && !(|stage2_valid) && !(|stage3_valid);

    // checks
    always @(posedge clk) begin
        if (check_enable) begin
            assert (!(cur_written && cur_filled[cur_write]));
        end
    end

endmodule
