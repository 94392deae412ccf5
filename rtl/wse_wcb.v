// Write-combining buffer
module wse_wcb (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           check_enable,
    input  wire           scan_en,

    // beats from the packer, up to two a cycle, and record width tables
    input  wire [1:0]     beat_valid,
    input  wire [1:0]     beat_table,
    input  wire [1:0]     beat_region,
    input  wire           beat_slot,
    input  wire [511:0]   beat_data,
    output wire [4*5-1:0] region_used,
    output wire [2:0]     fifo_count,
    output reg  [3:0]     region_written,

    // reads for the write manager
    input  wire           read_request,
    input  wire [1:0]     read_region,
    input  wire           read_table,
    input  wire           read_slot,
    output wire           read_grant,
    output reg            read_valid,
    output reg  [255:0]   read_data
);

    // Each region is a ring of fourteen data entries, and its last two
    // entries hold the width tables of the partition's two record slots.
    localparam RING_LAST = 4'd13;

    // Input queue
    wire [255:0] queue_data [0:3];
    wire [1:0]   queue_region [0:3];
    wire [3:0]   queue_table;
    wire [3:0]   queue_slot;
    reg [1:0]   queue_write;
    reg [1:0]   queue_read;
    reg [2:0]   queue_count;

    wire [1:0] queue_write_next = queue_write + 2'd1;
    wire       queue_pop        = (queue_count != 3'd0);
    wire [2:0] push_count       = {2'd0, beat_valid[0]} + {2'd0, beat_valid[1]};
    wire [1:0] data_valid       = beat_valid & ~beat_table;
    wire [2:0] data_count       = {2'd0, data_valid[0]} + {2'd0, data_valid[1]};

    // Write each queue entry behind its own clock gate
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            wire        low_here  = beat_valid[0] && (queue_write == entry);
            wire        high_here = beat_valid[1] && (queue_write_next == entry);
            wire        entry_clk;
            reg [255:0] bits;
            reg [1:0]   region;
            reg         table_beat;
            reg         slot;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (low_here || high_here),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                bits       <= low_here ? beat_data[255:0] : beat_data[511:256];
                region     <= beat_region;
                table_beat <= low_here ? beat_table[0] : beat_table[1];
                slot       <= beat_slot;
            end

            assign queue_data[entry]   = bits;
            assign queue_region[entry] = region;
            assign queue_table[entry]  = table_beat;
            assign queue_slot[entry]   = slot;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_write <= queue_write + push_count[1:0];
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + push_count - {2'd0, queue_pop};
        end
    end

    assign fifo_count = queue_count;

    // Region rings
    reg [3:0] write_pointer [0:3];
    reg [3:0] read_pointer [0:3];
    reg [4:0] used [0:3];
    integer   r;

    wire [1:0] pop_region = queue_region[queue_read];
    wire       pop_table  = queue_table[queue_read];
    wire       pop_data   = queue_pop && !pop_table;
    wire       read_data_entry = read_grant && !read_table;

    // Writes win the port, a read waits
    assign read_grant = read_request && !queue_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (r = 0; r < 4; r = r + 1) begin
                write_pointer[r] <= 4'd0;
                read_pointer[r]  <= 4'd0;
                used[r]          <= 5'd0;
            end
            region_written <= 4'd0;
        end else begin
            for (r = 0; r < 4; r = r + 1) begin
                if (pop_data && (pop_region == r[1:0])) begin
                    write_pointer[r] <= (write_pointer[r] == RING_LAST) ? 4'd0 : write_pointer[r] + 4'd1;
                end
                if (read_data_entry && (read_region == r[1:0])) begin
                    read_pointer[r] <= (read_pointer[r] == RING_LAST) ? 4'd0 : read_pointer[r] + 4'd1;
                end
                used[r] <= used[r]
                    + ((beat_region == r[1:0]) ? {2'd0, data_count} : 5'd0)
                    - ((read_data_entry && (read_region == r[1:0])) ? 5'd1 : 5'd0);
            end
            region_written <= pop_data ? (4'd1 << pop_region) : 4'd0;
        end
    end

    assign region_used = {used[3], used[2], used[1], used[0]};

    // SRAM port registers
    // The write data is held inverted, because the library's flops have an
    // inverted output only, so the register drives the macro directly.
    reg         ram_ce;
    reg         ram_we;
    reg [5:0]   ram_addr;
    reg [255:0] ram_wdata_inverted;
    wire [255:0] ram_wdata = ~ram_wdata_inverted;
    wire [255:0] ram_rdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= queue_pop || read_request;
            ram_we <= queue_pop;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            ram_addr <= pop_table ? {pop_region, 3'b111, queue_slot[queue_read]}
                                  : {pop_region, write_pointer[pop_region]};
        end else begin
            ram_addr <= read_table ? {read_region, 3'b111, read_slot}
                                   : {read_region, read_pointer[read_region]};
        end
        ram_wdata_inverted <= ~queue_data[queue_read];
    end

    wse_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    // Capture read data one cycle after the SRAM read
    reg read_issued;
    reg read_in_ram;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_in_ram <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            read_issued <= read_grant;
            read_in_ram <= read_issued;
            read_valid  <= read_in_ram;
        end
    end

    wire read_clk;

    wse_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_in_ram),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= ram_rdata;
    end

    // Overrun checks
    always @(posedge clk) begin
        if (check_enable) begin
            assert (({2'd0, queue_count} + {1'b0, push_count}) <= 5'd4 + {4'd0, queue_pop});
            for (r = 0; r < 4; r = r + 1) begin
                assert (!((beat_region == r[1:0]) && (data_valid != 2'b00)) ||
                        (({1'b0, used[r]} + {3'd0, data_count}) <= 6'd14));
            end
            assert (!read_grant || read_table || (used[read_region] != 5'd0));
        end
    end

endmodule
