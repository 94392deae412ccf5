// Reset synchronizer
module wse_reset_sync #(
    parameter HOLD_CYCLES = 1
) (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out,
    output wire port_open
);

    localparam DEPTH = (HOLD_CYCLES > 1) ? HOLD_CYCLES - 1 : 1;

    reg             stage1;
    reg             stage2;
    reg             port_stage1;
    reg             port_stage2;
    reg [DEPTH-1:0] history;

    // Capture the pin in the first stage
    // The first flop clears at once, so a pulse shorter than a clock period
    // still resets. The second flop changes only on clock edges, because the
    // registers behind it take the reset synchronously and must never see
    // it change between edges.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    // Hold the synchronized reset low for HOLD_CYCLES cycles at least
    // A pulse that no edge or only one edge sees would otherwise reset the
    // logic at one or two edges only, too few for the registered copy that a
    // partition takes to overlap with this level's reset. The history has no
    // reset and is known once the pin has been low for HOLD_CYCLES edges.
    wire held = (HOLD_CYCLES == 1) || (history == {DEPTH{1'b0}});

    always @(posedge clk) begin
        stage2 <= stage1 & (stage2 | held);
    end

    generate
        if (DEPTH == 1) begin : single
            always @(posedge clk) begin
                history <= stage2;
            end
        end else begin : chain
            always @(posedge clk) begin
                history <= {history[DEPTH-2:0], stage2};
            end
        end
    endgenerate

    // Hold the reset released in test mode
    // Scan then shifts through every register, and the pin reaches nothing
    // but the first stage and the port gate's chain in any mode.
    assign rst_n_out = stage2 | test_mode;

    // Close the ports from the pin's fall until the logic has left reset
    // A chain of two flops of its own, both cleared by the pin at once, holds a pulse that no edge sees,
    // since the synchronizer's first stage may feed nothing but its second. Its first flop can go metastable only at an
    // edge where the pin rises, and its second flop, still cleared, takes it one edge later. The second
    // flop leaves reset at the second edge after the pin rises, and the synchronized reset no earlier,
    // so the ports open with the synchronized reset.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            port_stage1 <= 1'b0;
            port_stage2 <= 1'b0;
        end else begin
            port_stage1 <= 1'b1;
            port_stage2 <= port_stage1;
        end
    end

    assign port_open = (port_stage2 & stage2) | test_mode;

endmodule
