// AXI register slice

module wse_axi_slice #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    // Take a request only while the skid register is empty
    // The ready seen by the issue logic is then a register, and out_ready
    // reaches only the enables below.
    assign in_ready = !skid_valid;

    wire out_load = !out_valid || out_ready;
    wire take     = in_valid && !skid_valid;

    // Move the skid entry out first, else the new request
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_load) begin
            out_valid  <= skid_valid || in_valid;
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    // Load each data register whenever its entry is free
    // Neither enable waits for in_valid, so the issue logic's late valid
    // reaches only the two valid flags. A load that carries no request is
    // dropped with its valid low.
    always @(posedge clk) begin
        if (out_load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
    end

    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

endmodule
