// Small register FIFO

module wse_rd_fifo #(
    parameter WIDTH    = 8,
    parameter DEPTH    = 8,
    parameter ABITS    = 3,
    parameter INVERTED = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             check_enable,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    wire [WIDTH-1:0] slots [0:DEPTH-1];
    reg  [ABITS-1:0] write_ptr;
    reg  [ABITS-1:0] read_ptr;
    reg  [ABITS:0]   fill;
    reg              fill_none;
    reg              fill_all;

    wire [ABITS:0]   fill_next = fill + {{ABITS{1'b0}}, push} - {{ABITS{1'b0}}, pop};

    assign head  = slots[read_ptr];
    assign empty = fill_none;
    assign full  = fill_all;

    // Store each slot behind its own clock gate
    // A slot is always written whole, so the gate replaces a load enable
    // on every bit. Where the data comes straight from registers, a slot
    // holds its complement (INVERTED), because the library's flops have an
    // inverted output only and the slot then needs no inverters.
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            wire             slot_clk;
            reg  [WIDTH-1:0] value;

            wse_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_ptr == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= (INVERTED != 0) ? ~push_data : push_data;
            end

            assign slots[slot] = (INVERTED != 0) ? ~value : value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {ABITS{1'b0}};
            read_ptr  <= {ABITS{1'b0}};
            fill      <= {(ABITS + 1){1'b0}};
            fill_none <= 1'b1;
            fill_all  <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + {{(ABITS - 1){1'b0}}, 1'b1};
            end
            if (pop) begin
                read_ptr <= read_ptr + {{(ABITS - 1){1'b0}}, 1'b1};
            end
            fill      <= fill_next;
            fill_none <= (fill_next == {(ABITS + 1){1'b0}});
            fill_all  <= (fill_next == DEPTH[ABITS:0]);
        end
    end

    // checks
    always @(posedge clk) begin
        if (check_enable) begin
            assert (!(push && full && !pop));
            assert (!(pop && empty));
        end
    end

endmodule
