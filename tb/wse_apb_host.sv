// APB4 requester for the testbench

module wse_apb_host (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq
);

  localparam int MAX_WAITS = 16;

  // The logic leaves reset two cycles after presetn rises, and a registered
  // response then needs one more edge, so pready stays low at the first three
  // edges after any pulse, and the third edge is the last that may wait.
  localparam int LAST_WAIT_EDGE = 3;

  int     errors;
  int     transfers;
  int     edges;
  int     last_waits;
  realtime period;
  realtime release_time;
  realtime last_edge;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns apb: %s", $realtime, message);
  endfunction

  initial begin
    errors = 0;
    transfers = 0;
    edges = 0;
    last_waits = 0;
    period = 0.0;
    release_time = -1.0;
    last_edge = -1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  // Edges of pclk since presetn last rose, counting the edge at time now
  function automatic int edges_after_release(realtime now);
    if (!presetn || release_time < 0.0 || period <= 0.0)
      return 0;
    return int'($ceil((now - release_time) / period - 0.001));
  endfunction

  always @(posedge presetn)
    release_time = $realtime;

  // Check the completer in reset and at the three edges after it
  always @(posedge pclk) begin
    int after;
    if (last_edge >= 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    edges++;
    after = edges_after_release($realtime);
    if (!presetn && edges > 2) begin
      if (apb_pready !== 1'b0)
        fail("pready not low while presetn is low");
      if (irq !== 1'b0)
        fail("irq not low while presetn is low");
    end
    if (presetn && after >= 1 && after <= LAST_WAIT_EDGE && apb_pready !== 1'b0)
      fail($sformatf("pready high at pclk edge %0d after presetn rose", after));
  end

  // Check that pready and irq fall with the pin, not at the next edge
  always @(negedge presetn) begin
    #0.01;
    if (edges > 2 && (apb_pready !== 1'b0 || irq !== 1'b0))
      fail($sformatf("pready %0d irq %0d still high after presetn fell", apb_pready, irq));
  end

  // Keep inputs away from the clock edge
  task automatic leave_edge();
    if ($realtime == last_edge)
      #0.1;
  endtask

  // Run one transfer; the setup phase starts now
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit error);
    int waits;
    int late_waits;
    leave_edge();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'b000;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    waits = 0;
    late_waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < MAX_WAITS) begin
      waits++;
      if (edges_after_release($realtime) < 1 || edges_after_release($realtime) > LAST_WAIT_EDGE)
        late_waits++;
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (waits == MAX_WAITS)
      fail($sformatf("%s of 0x%03h never completed", write ? "write" : "read", addr));
    else if (late_waits > 0)
      fail($sformatf("%s of 0x%03h took %0d wait states, %0d of them after the reset's synchronizer",
                     write ? "write" : "read", addr, waits, late_waits));
    last_waits = waits;
    if (!write && $isunknown(rdata))
      fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", addr, rdata));
    if ($isunknown(apb_pslverr))
      fail($sformatf("pslverr unknown on access to 0x%03h", addr));
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    transfers++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output bit error);
    logic [31:0] unused;
    transfer(1'b1, addr, data, strb, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    transfer(1'b0, addr, 32'h0, 4'h0, data, error);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge pclk);
    #0.1;
  endtask

endmodule
