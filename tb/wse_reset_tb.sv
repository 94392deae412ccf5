// Reset from an unknown state
`timescale 1ns/1ps

module wse_reset_tb;

    // Clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;
    always #0.5 clk = ~clk;
    always #5.0 pclk = ~pclk;

    // Ports
    logic         rst_n = 1'bx;
    logic         presetn = 1'bx;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    wire  [3:0]   axi_arid;
    wire  [31:0]  axi_araddr;
    wire  [7:0]   axi_arlen;
    wire  [2:0]   axi_arsize;
    wire  [1:0]   axi_arburst;
    wire          axi_arvalid;
    logic         axi_arready = 1'b0;
    logic [3:0]   axi_rid = '0;
    logic [255:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;
    logic         axi_rvalid = 1'b0;
    wire          axi_rready;
    wire  [3:0]   axi_awid;
    wire  [31:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire  [2:0]   axi_awsize;
    wire  [1:0]   axi_awburst;
    wire          axi_awvalid;
    logic         axi_awready = 1'b0;
    wire  [255:0] axi_wdata;
    wire  [31:0]  axi_wstrb;
    wire          axi_wlast;
    wire          axi_wvalid;
    logic         axi_wready = 1'b0;
    logic [3:0]   axi_bid = '0;
    logic [1:0]   axi_bresp = '0;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [2:0]   apb_pprot = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq;

    wse_top dut (.*);

    // Unknown bits by signal
    int unsigned unknown_total = 0;
    int unsigned samples = 0;
    int unsigned unknown_by_name [string];
    bit          armed = 1'b0;

    // Narrower signals are zero-extended, which keeps their unknown bits
    function automatic void expect_known(string name, logic [255:0] value);
        if ($isunknown(value)) begin
            if (!unknown_by_name.exists(name)) begin
                unknown_by_name[name] = 0;
                $display("%0.1f ns: %s is unknown (%b)", $realtime, name, value[31:0]);
            end
            unknown_by_name[name]++;
            unknown_total++;
        end
    endfunction

    // Check the partition's handshake and status
    `define CHECK_PARTITION(index) \
        expect_known(`"u_part``index.cur_valid`", dut.u_part``index.cur_valid); \
        expect_known(`"u_part``index.aux_valid`", dut.u_part``index.aux_valid); \
        expect_known(`"u_part``index.out_credit`", dut.u_part``index.out_credit); \
        expect_known(`"u_part``index.cfg_start`", dut.u_part``index.cfg_start); \
        expect_known(`"u_part``index.cur_credit`", dut.u_part``index.cur_credit); \
        expect_known(`"u_part``index.aux_credit`", dut.u_part``index.aux_credit); \
        expect_known(`"u_part``index.out_valid`", dut.u_part``index.out_valid); \
        expect_known(`"u_part``index.sts_busy`", dut.u_part``index.sts_busy); \
        expect_known(`"u_part``index.sts_starve`", dut.u_part``index.sts_starve); \
        expect_known(`"u_part``index.sts_error`", dut.u_part``index.sts_error);

    // Sample the clk side just before each rising edge
    always @(posedge clk) begin
        if (armed) begin
            #0.4;
            samples++;
            expect_known("axi_arvalid", axi_arvalid);
            expect_known("axi_rready", axi_rready);
            expect_known("axi_awvalid", axi_awvalid);
            expect_known("axi_wvalid", axi_wvalid);
            expect_known("axi_wlast", axi_wlast);
            expect_known("axi_bready", axi_bready);
            expect_known("axi_arsize", axi_arsize);
            expect_known("axi_arburst", axi_arburst);
            expect_known("axi_awsize", axi_awsize);
            expect_known("axi_awburst", axi_awburst);
            expect_known("axi_awid", axi_awid);
            expect_known("axi_wstrb", axi_wstrb);
            if (axi_arvalid === 1'b1) begin
                expect_known("axi_arid", axi_arid);
                expect_known("axi_araddr", axi_araddr);
                expect_known("axi_arlen", axi_arlen);
            end
            if (axi_awvalid === 1'b1) begin
                expect_known("axi_awaddr", axi_awaddr);
                expect_known("axi_awlen", axi_awlen);
            end
            if (axi_wvalid === 1'b1) begin
                expect_known("axi_wdata", axi_wdata);
            end
            `CHECK_PARTITION(0)
            `CHECK_PARTITION(1)
            `CHECK_PARTITION(2)
            `CHECK_PARTITION(3)
        end
    end

    // Sample the pclk side just before each rising edge
    always @(posedge pclk) begin
        if (armed) begin
            #4.0;
            expect_known("apb_pready", apb_pready);
            expect_known("apb_pslverr", apb_pslverr);
            expect_known("irq", irq);
            if (apb_psel && apb_penable && apb_pready === 1'b1) begin
                expect_known("apb_prdata", apb_prdata);
            end
        end
    end

    // Read one register and return what came back
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int unsigned waits = 0;
        @(posedge pclk);
        #1.0;
        apb_psel = 1'b1;
        apb_paddr = address;
        @(posedge pclk);
        #1.0;
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1 || waits == 20) begin
                break;
            end
            waits++;
        end
        data = apb_prdata;
        error = apb_pslverr;
        if (apb_pready !== 1'b1) begin
            $error("read of 0x%03h: apb_pready is %b after %0d wait states", address, apb_pready, waits);
        end
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    localparam int PCLK_RESET_EDGES = 3;

    int unsigned hold_cycles;
    logic [31:0] status;
    logic [31:0] id;
    logic        error;

    initial begin
        if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
            hold_cycles = 16;
        end
        $display("reset check: both resets unknown, then low for %0d clk cycles and %0d pclk edges",
                 hold_cycles, PCLK_RESET_EDGES);

        // Assert both resets
        // Keep rst_n low until the pclk side's reset has reached its registers. Released earlier, the
        // clk side samples the start request and the status acknowledge while they are still unknown,
        // and terms such as the start accept (request & ~acknowledge) stay unknown in the netlists.
        #5.2;
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            repeat (hold_cycles) @(posedge clk);
            repeat (PCLK_RESET_EDGES) @(posedge pclk);
        join

        // Release both and keep sampling
        #0.2;
        rst_n = 1'b1;
        @(posedge pclk);
        #2.0;
        presetn = 1'b1;
        armed = 1'b1;
        $display("%0.1f ns: both resets released, sampling", $realtime);

        // Read status and ID once the port is out of reset
        repeat (6) @(posedge pclk);
        apb_read(12'h004, status, error);
        $display("%0.1f ns: STATUS 0x%08h, pslverr %b", $realtime, status, error);
        apb_read(12'h040, id, error);
        $display("%0.1f ns: ID 0x%08h, pslverr %b", $realtime, id, error);
        if (id !== 32'h5753_0001) begin
            $error("ID reads 0x%08h", id);
        end
        repeat (40) @(posedge pclk);

        // Report
        $display("reset check: %0d clk samples, %0d unknown samples on %0d signals",
                 samples, unknown_total, unknown_by_name.num());
        foreach (unknown_by_name[name]) begin
            $display("unknown after reset: %s in %0d samples", name, unknown_by_name[name]);
        end
        if (unknown_total != 0 || samples < 400) begin
            $error("reset check failed");
        end else begin
            $display("reset check: every control output known");
        end
        $finish;
    end

endmodule
