// Reset synchronizer whose output never asserts
module wse_reset_sync #(
    parameter HOLD_CYCLES = 1
) (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out,
    output wire port_open
);

    reg stage1;
    reg stage2;

    // Drop the asynchronous clear, so the logic behind it is never reset.
    always @(posedge clk) begin
        stage1 <= 1'b1;
        stage2 <= stage1;
    end

    assign rst_n_out = test_mode ? rst_n_in : stage2;
    assign port_open = rst_n_out;

endmodule
