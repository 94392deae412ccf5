// Scan shift through every chain
`timescale 1ns/1ps

module wse_scan_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 8;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MARGIN = 256;

    // Shift clocks at 100 MHz
    logic clk = 1'b0;
    logic pclk = 1'b0;
    always #5.0 clk = ~clk;
    always #5.0 pclk = ~pclk;

    logic                rst_n = 1'b1;
    logic                scan_en = 1'b1;
    logic                test_mode = 1'b1;
    logic [CHAINS - 1:0] scan_in = '0;
    wire  [CHAINS - 1:0] scan_out;

`ifdef SCAN_TOP
    logic         presetn = 1'b1;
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
`else
    logic         cur_valid = 1'b0;
    logic [3:0]   cur_ur = '0;
    logic [3:0]   cur_uc = '0;
    logic [7:0]   cur_exp = '0;
    logic [255:0] cur_mant = '0;
    wire          cur_credit;
    logic         aux_valid = 1'b0;
    logic         aux_sel = 1'b0;
    logic [5:0]   aux_bidx = '0;
    logic [7:0]   aux_exp = '0;
    logic [255:0] aux_mant = '0;
    wire          aux_credit;
    wire          out_valid;
    wire  [5:0]   out_bidx;
    wire  [7:0]   out_exp;
    wire  [4:0]   out_need;
    wire  [255:0] out_mant;
    logic         out_credit = 1'b0;
    logic         cfg_start = 1'b0;
    logic [1:0]   cfg_part_index = '0;
    logic [7:0]   cfg_tiles_x = '0;
    logic [7:0]   cfg_tiles_y = '0;
    logic [11:0]  cfg_nz = '0;
    logic [7:0]   cfg_scale = '0;
    logic [7:0]   cfg_vel_scale = '0;
    logic [19:0]  cfg_coef0 = '0;
    logic [19:0]  cfg_coef1 = '0;
    logic [19:0]  cfg_coef2 = '0;
    logic [19:0]  cfg_coef3 = '0;
    logic [19:0]  cfg_coef4 = '0;
    wire          sts_busy;
    wire          sts_starve;
    wire          sts_starve_tile;
    wire          sts_error;

    wse_part dut (.*);
`endif

    // Chain lengths and inversions from the netlist
    int unsigned length [CHAINS];
    bit          invert [CHAINS];
    int unsigned cycles = 0;
    bit          shifted_in [CHAINS][$];
    logic        shifted_out [CHAINS][$];

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                $error("no length or inversion given for chain %0d", chain);
                $finish;
            end
            cycles = (length[chain] + MARGIN > cycles) ? length[chain] + MARGIN : cycles;
        end
        $display("scan shift: %0d chains, %0d cycles with scan_en and test_mode high", CHAINS, cycles);

        // Drive a new bit after each edge and sample the outputs before the next
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_in[chain].push_back($urandom_range(1));
                scan_in[chain] = shifted_in[chain][cycle];
            end
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_out[chain].push_back(scan_out[chain]);
            end
            @(posedge clk);
            #1.0;
            if (cycle % 2000 == 1999) begin
                $display("%0d cycles shifted", cycle + 1);
            end
        end

        // Compare each output with its input one chain length earlier
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unsigned wrong;
            int unsigned compared;
            int lag;
            wrong = 0;
            compared = 0;
            lag = -1;
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                compared++;
                if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length[chain]] ^ invert[chain])) begin
                    wrong++;
                end
            end

            // Find where the pattern shows up instead
            if (wrong != 0) begin
                for (int candidate = 0; candidate < cycles - 64 && lag < 0; candidate++) begin
                    bit same;
                    bit flipped;
                    same = 1'b1;
                    flipped = 1'b1;
                    for (int cycle = candidate; cycle < candidate + 64; cycle++) begin
                        same &= shifted_out[chain][cycle] === shifted_in[chain][cycle - candidate];
                        flipped &= shifted_out[chain][cycle] === !shifted_in[chain][cycle - candidate];
                    end
                    if (same || flipped) begin
                        lag = candidate;
                    end
                end
                $error("chain %0d does not shift its pattern after %0d cycles", chain, length[chain]);
            end
            $display("chain %0d: %0d bits compared, %0d wrong, first match at lag %0d", chain, compared, wrong,
                     wrong == 0 ? int'(length[chain]) : lag);
        end
        $finish;
    end

endmodule
