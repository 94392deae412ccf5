// Output token queue of one partition
module wse_pack_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         check_enable,
    input  wire         scan_en,
    input  wire         job_start,

    // partition port
    input  wire         out_valid,
    input  wire [5:0]   out_bidx,
    input  wire [7:0]   out_exp,
    input  wire [4:0]   out_need,
    input  wire [255:0] out_mant,
    output reg          out_credit,

    // head of the queue
    output wire [7:0]   head_exp,
    output wire [4:0]   head_need,
    output wire [255:0] head_mant,
    input  wire         pop,
    output wire         empty
);

    // The partition starts with one credit for each entry. Six keep its
    // encoder sending a block row's in-order blocks at once. With fewer it
    // holds them back and its lanes wait.
    localparam DEPTH = 6;

    // Port registers
    reg         in_valid;
    reg [5:0]   in_bidx;
    reg [268:0] in_token;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= out_valid;
        end
    end

    always @(posedge clk) begin
        in_bidx  <= out_bidx;
        in_token <= {out_exp, out_need, out_mant};
    end

    // Storage, one clock gate for each entry
    // Each entry is written whole, so a gated clock replaces the load
    // enable on its 269 flops. An entry holds the complement of the token,
    // because the library's flops have an inverted output only. It then
    // loads the port register's output with no inverter in between.
    wire [DEPTH*269-1:0] entries;
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [2:0]   count;
    wire [DEPTH-1:0] entry_clk;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid && (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[e])
            );

            reg [268:0] word_inverted;

            always @(posedge entry_clk[e]) begin
                word_inverted <= ~in_token;
            end

            assign entries[269*e +: 269] = ~word_inverted;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 3'd0;
            out_credit    <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            count      <= count + {2'd0, in_valid} - {2'd0, pop};
            out_credit <= pop;
        end
    end

    assign empty      = (count == 3'd0);
    assign {head_exp, head_need, head_mant} = entries[269*read_pointer +: 269];

    // Block index order check
    reg [5:0] expected_bidx;

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            expected_bidx <= 6'd0;
        end else if (in_valid) begin
            expected_bidx <= (expected_bidx == 6'd35) ? 6'd0 : expected_bidx + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (check_enable && in_valid) begin
            assert (in_bidx == expected_bidx);
            assert (count != DEPTH || pop);
        end
        if (check_enable && pop) begin
            assert (!empty);
        end
    end

endmodule
