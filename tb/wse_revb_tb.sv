// Exuma-WSE revision B testbench

module wse_revb_tb;
  import wse_tb_pkg::*;

  localparam logic [31:0] ST_STARVED = 32'h100;
  localparam logic [31:0] ST_REVA_BITS = 32'hFF;
  localparam int EXPONENT_FLOOR = 128;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  real period_ns = 1.0;

  // AXI4
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  // APB4 and interrupt
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  wse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  wse_axi_mem mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  wse_apb_host apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // Run state
  string        test;
  int           seed;
  int           errors = 0;
  logic [31:0]  settings [32];
  string        case_dir;
  string        cases_root = "tests/cases/revb";
  longint       start_cycle;
  real          watchdog_us = 400.0;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: run still going after %0.0f us", watchdog_us);
    $display("BENCH FAIL");
    $finish(0);
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string text_of(logic [31:0] status);
    return status[8] ? {status_text(status), " STARVED"} : status_text(status);
  endfunction

  // Register access
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0,
                           logic [3:0] strb = 4'hF);
    bit error;
    apb.write(addr, data, strb, error);
    if (error != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, addr, error, expect_error));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb.read(addr, data, error);
    if (error != expect_error)
      fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic status_check(logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data !== expected)
      fail($sformatf("%s: STATUS %s, expected %s", what, text_of(data), text_of(expected)));
  endtask

  task automatic starved_check(bit expected, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[8] !== expected)
      fail($sformatf("%s: STARVED %0d, expected %0d (STATUS %s)", what, data[8], expected, text_of(data)));
  endtask

  // Wait for the clk side's state to reach the registers
  task automatic wait_synced(int limit, output logic [31:0] status);
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (!status[7] && status !== ST_BUSY)
        fail($sformatf("STATUS before SYNCED %s, expected the reset value", text_of(status)));
    end while (!status[7] && polls < limit);
    if (!status[7])
      fail($sformatf("SYNCED not set after %0d polls, STATUS %s", polls, text_of(status)));
  endtask

  task automatic power_up();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    @(posedge pclk);
    #2.1;
    rst_n = 1'b1;
    @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    apb.cycles(3);
    wait_synced(64, status);
    if (status !== ST_SYNCED)
      fail($sformatf("STATUS after power-up %s, expected SYNCED alone", text_of(status)));
    note($sformatf("out of reset, STATUS %s", text_of(status)));
  endtask

  // Load a case and program its settings
  task automatic load_case(string name);
    case_dir = {cases_root, "/", name};
    for (int i = 0; i < 32; i++)
      settings[i] = 32'hDEC0_ADDE;
    $readmemh({case_dir, "/settings.hex"}, settings);
    for (int i = 0; i < 32; i++)
      if (settings[i] == 32'hDEC0_ADDE)
        fail($sformatf("%s/settings.hex: entry %0d missing", case_dir, i));
    mem.load(case_dir, settings);
    for (int i = 0; i < 12; i++)
      reg_write(REG_CUR_BASE + 12'(4 * i), settings[i]);
    note($sformatf("case %s: tiles %0dx%0d nz %0d, scale %0d, budget %0d", name,
                   settings[SET_GEOMETRY][7:0], settings[SET_GEOMETRY][15:8], settings[SET_GEOMETRY][27:16],
                   settings[SET_SCALE][7:0], settings[SET_BUDGET]));
  endtask

  task automatic start_job();
    reg_write(REG_IRQ, 32'h1);
    mem.clear_statistics();
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    start_cycle = mem.cycle;
  endtask

  // Expected job length in clk cycles, generous
  function automatic longint job_limit(int slowdown);
    longint planes;
    planes = longint'(settings[SET_GROUPS]) * settings[SET_GEOMETRY][27:16] + 12;
    return (planes * 288 * 3 + 4000) * slowdown;
  endfunction

  task automatic wait_irq(longint limit_cycles, output bit seen);
    longint deadline;
    deadline = mem.cycle + limit_cycles;
    seen = 1'b0;
    while (mem.cycle < deadline) begin
      @(posedge pclk);
      if (irq === 1'b1) begin
        seen = 1'b1;
        break;
      end
    end
    #0.1;
    if (!seen)
      fail($sformatf("no interrupt within %0d cycles", limit_cycles));
  endtask

  // Poll STATUS until the interrupt, noting whether STARVED showed while BUSY
  task automatic watch_job(longint limit_cycles, output bit seen, output bit starved_busy);
    logic [31:0] status;
    longint deadline;
    deadline = mem.cycle + limit_cycles;
    seen = 1'b0;
    starved_busy = 1'b0;
    while (mem.cycle < deadline && !seen) begin
      reg_read(REG_STATUS, status);
      if (status[0] && status[8])
        starved_busy = 1'b1;
      seen = irq === 1'b1;
    end
    if (!seen)
      fail($sformatf("no interrupt within %0d cycles", limit_cycles));
  endtask

  // Hold back every read beat for a while once the job writes, which starves the partitions mid-tile
  task automatic hold_reads_mid_job(int cycles);
    int saved_gap;
    longint deadline;
    deadline = mem.cycle + job_limit(2);
    while (mem.write_beats == 0 && mem.cycle < deadline)
      @(posedge clk);
    if (mem.write_beats == 0)
      fail("the job never wrote, so reads were not held");
    saved_gap = mem.r_gap_pct;
    mem.r_gap_pct = 100;
    note($sformatf("read beats held for %0d cycles after %0d write beats", cycles, mem.write_beats));
    repeat (cycles) @(posedge clk);
    mem.r_gap_pct = saved_gap;
  endtask

  // Compare the whole image
  task automatic compare_image(string what);
    int mismatches = 0;
    for (int i = 0; i < mem.image_beats; i++) begin
      if (mem.mem[i] !== mem.expected[i]) begin
        if (mismatches < 8) begin
          logic [31:0] addr;
          addr = mem.image_base + 32 * i;
          $display("ERROR %s: beat %s differs", what, mem.place(3, addr));
          $display("  got      %064h", mem.mem[i]);
          $display("  expected %064h", mem.expected[i]);
        end
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d image beats differ from mem_out.hex", what, mismatches, mem.image_beats));
    else
      note($sformatf("%s: all %0d image beats match", what, mem.image_beats));
  endtask

  // Bits of a record's block stream, as the specification numbers them
  function automatic logic [7:0] stream_byte(logic [31:0] record_addr, int offset);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      int position;
      logic [31:0] addr;
      position = offset + i;
      addr = record_addr + 32 * (1 + position / 256);
      value[i] = mem.in_image(addr) ? mem.mem[(addr - mem.image_base) / 32][position % 256] : 1'bx;
    end
    return value;
  endfunction

  // Check the floor on every written block, and count the blocks next to it
  task automatic check_floor(string what, bit need_each_class);
    int below = 0;
    int at_floor = 0;
    int above = 0;
    int flushed = 0;
    int wrong = 0;
    for (int record = 0; record < mem.field_records; record++) begin
      logic [31:0] addr;
      logic [255:0] widths;
      int offset;
      addr = mem.field_base[3] + 2048 * record;
      if (!mem.in_image(addr))
        continue;
      widths = mem.mem[(addr - mem.image_base) / 32];
      offset = 0;
      for (int block = 0; block < TILE_BLOCKS; block++) begin
        int width;
        int exponent;
        width = widths[5 * block +: 5];
        exponent = stream_byte(addr, offset);
        if (exponent < EXPONENT_FLOOR && width != 0) begin
          if (wrong < 4)
            $display("ERROR %s: record %0d block %0d has exponent %0d below the floor and width %0d",
                     what, record, block, exponent, width);
          wrong++;
        end
        if (exponent == EXPONENT_FLOOR - 1)
          below++;
        if (exponent == EXPONENT_FLOOR && width > 0)
          at_floor++;
        if (exponent == EXPONENT_FLOOR + 1 && width > 0)
          above++;
        if (exponent > 0 && exponent < EXPONENT_FLOOR)
          flushed++;
        offset += 8 + 16 * width;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d blocks below the floor were stored with a width", what, wrong));
    if (need_each_class && (below == 0 || at_floor == 0 || above == 0))
      fail($sformatf("%s: blocks at exponents %0d, %0d and %0d with a width: %0d, %0d and %0d, expected some of each",
                     what, EXPONENT_FLOOR - 1, EXPONENT_FLOOR, EXPONENT_FLOOR + 1, below, at_floor, above));
    note($sformatf("%s: %0d nonzero blocks flushed below the floor, %0d at exponent %0d, %0d stored at %0d and %0d at %0d",
                   what, flushed, below, EXPONENT_FLOOR - 1, at_floor, EXPONENT_FLOOR, above, EXPONENT_FLOOR + 1));
  endtask

  // Check the written tables against the budget
  task automatic check_tables(output real mean_width);
    longint width_sum = 0;
    int blocks = 0;
    int missing = 0;
    for (int record = 0; record < mem.field_records; record++) begin
      logic [31:0] addr;
      logic [255:0] table_beat;
      addr = mem.field_base[3] + 2048 * record;
      if (mem.table_writes[record] == 0)
        missing++;
      if (!mem.in_image(addr))
        continue;
      table_beat = mem.mem[(addr - mem.image_base) / 32];
      for (int i = 0; i < TILE_BLOCKS; i++)
        width_sum += table_beat[5 * i +: 5];
      blocks += TILE_BLOCKS;
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d records had no table write", missing, mem.field_records));
    mean_width = blocks > 0 ? real'(width_sum) / blocks : 0.0;
    if (16 * width_sum > longint'(blocks) * settings[SET_BUDGET])
      fail($sformatf("mean stored width %0.3f bits exceeds the budget of %0.3f", mean_width,
                     settings[SET_BUDGET] / 16.0));
  endtask

  // Check a completed job; starved is 0 or 1, or -1 where the run does not decide it
  task automatic finish_job(string what, int starved, output logic [31:0] status);
    real mean_width;
    logic [31:0] starve_cycles;
    if (mem.outstanding() != 0)
      fail($sformatf("%s: interrupt with %0d AXI transactions still open", what, mem.outstanding()));
    reg_read(REG_STATUS, status);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    if ((status & ST_REVA_BITS) !== (ST_SYNCED | ST_DONE | (settings[SET_STATUS] & ST_ERRORS)))
      fail($sformatf("%s at the interrupt: STATUS %s, expected DONE and SYNCED", what, text_of(status)));
    if (status[31:9] !== '0)
      fail($sformatf("%s: STATUS %s has bits above STARVED", what, text_of(status)));
    if (starved >= 0 && status[8] !== starved[0])
      fail($sformatf("%s: STARVED %0d at the interrupt, expected %0d", what, status[8], starved));
    if (status[8] && starve_cycles == 0)
      fail($sformatf("%s: STARVED with no starve cycle counted", what));
    compare_image(what);
    check_tables(mean_width);
    note($sformatf("%s: STATUS %s, %0d starve cycles, %0d read and %0d write beats, mean width %0.3f",
                   what, text_of(status), starve_cycles, mem.read_beats, mem.write_beats, mean_width));
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ, 32'h1);
    reg_check(REG_IRQ, 32'h0, "IRQ after clear");
  endtask

  // Run one job of a case; hold is the number of cycles of held reads, 0 for none
  task automatic run_job(string name, int hold, int starved, bit watch, output logic [31:0] status);
    bit seen;
    bit starved_busy;
    load_case(name);
    start_job();
    status_check(ST_SYNCED | ST_BUSY, {name, ": STATUS in the cycle after the start"});
    note($sformatf("%s: started", name));
    if (hold > 0)
      hold_reads_mid_job(hold);
    if (watch)
      watch_job(job_limit(hold > 0 ? 3 : 1), seen, starved_busy);
    else
      wait_irq(job_limit(hold > 0 ? 3 : 1), seen);
    status = 32'h0;
    if (seen) begin
      note($sformatf("%s: interrupt after %0d cycles", name, mem.cycle - start_cycle));
      finish_job(name, starved, status);
      if (watch && status[8] && !starved_busy)
        fail($sformatf("%s: STARVED showed only at the interrupt, never while BUSY", name));
      if (watch && !status[8] && starved_busy)
        fail($sformatf("%s: STARVED showed while BUSY and cleared by itself", name));
    end
    clear_irq();
  endtask

  // Idle with both clocks running, reading STATUS now and then
  task automatic idle_check(int cycles, bit starved, string what);
    repeat (cycles / 100) begin
      repeat (100) @(posedge clk);
      starved_check(starved, what);
    end
  endtask

  // Workload of revision B: image, floor, throughput
  task automatic test_workload();
    bit seen;
    longint later_points = 0;
    longint first;
    longint last;
    longint job_cycles;
    logic [31:0] status;
    logic [31:0] starve_cycles;
    real mean_width;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    load_case("workload");
    start_job();
    wait_irq(job_limit(1), seen);
    if (!seen)
      return;
    finish_job("workload", -1, status);
    check_floor("workload", 1'b1);
    for (int record = 0; record < mem.field_records; record++) begin
      int ty;
      int tx;
      ty = (record / mem.tiles_x) % mem.tiles_y;
      tx = record % mem.tiles_x;
      if ((ty / 2) * mem.groups_x + tx / 2 >= 1 && mem.table_writes[record] > 0)
        later_points += TILE_POINTS;
    end
    if (mem.group_count < 2 || mem.group_first_write[1] < 0) begin
      fail("workload has no second tile group to measure");
    end else begin
      first = mem.group_first_write[1];
      last = mem.last_write_cycle;
      $display("FIGURE points_per_kcycle %0d", (later_points * 1000) / (last - first + 1));
      $display("FIGURE load_start_ns %0d", longint'((first + 0.5) * period_ns));
      $display("FIGURE load_end_ns %0d", longint'((last + 0.5) * period_ns));
    end
    job_cycles = mem.last_response_cycle - start_cycle;
    $display("FIGURE job_points_per_kcycle %0d", (longint'(settings[SET_POINTS]) * 1000) / job_cycles);
    $display("FIGURE cycles %0d", job_cycles);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    $display("FIGURE starve_cycles %0d", starve_cycles);
    $display("FIGURE starved %0d", status[8]);
    $display("FIGURE write_beats %0d", mem.write_beats);
    check_tables(mean_width);
    $display("FIGURE stored_width_bits %0.3f", mean_width);
    clear_irq();
  endtask

  // Blocks just below, at and above the floor, alone
  task automatic test_floor();
    logic [31:0] status;
    run_job("floor", 0, -1, 1'b0, status);
    check_floor("floor", 1'b1);
  endtask

  // Set by a starve in the middle of a tile, not by the first planes' wait or idle; held until a start
  task automatic test_starve();
    logic [31:0] status;
    logic [31:0] starve_cycles;
    bit seen;
    bit error;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    idle_check(2000, 1'b0, "idle after power-up");
    note("idle after power-up: STARVED stayed 0");

    // One tile at full speed: the lanes wait only for the first planes
    run_job("floor", 0, 0, 1'b1, status);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    if (starve_cycles < 300)
      fail($sformatf("floor: %0d starve cycles, too few to show the first planes' wait", starve_cycles));
    note($sformatf("first planes' wait of %0d cycles left STARVED at 0", starve_cycles));

    // Reads held mid-job
    run_job("group", 3000, 1, 1'b1, status);

    // Held through idle, reads, writes and the interrupt's clear
    idle_check(2000, 1'b1, "idle after a starved job");
    apb.write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, error);
    reg_write(REG_IRQ, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_BUDGET, 32'h60);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    status_check(ST_SYNCED | ST_DONE | ST_STARVED, "STATUS after writes to the registers");
    note("STARVED held through idle, reads and writes");

    // The next accepted start clears it, and this job does not set it again
    run_job("floor", 0, 0, 1'b1, status);

    // So does a start with zero geometry
    run_job("group", 3000, 1, 1'b0, status);
    reg_write(REG_GEOMETRY, 32'h0);
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    status_check(ST_SYNCED | ST_BUSY, "STATUS in the cycle after a zero-geometry start");
    wait_irq(1000, seen);
    if (seen)
      status_check(ST_SYNCED | ST_DONE, "STATUS after a zero-geometry start");
    clear_irq();
  endtask

  // rst_n alone, while idle and mid-job, with an access in the first cycle after it
  task automatic test_reset_clk();
    logic [31:0] status;
    bit seen;
    bit starved_busy;
    int polls;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    run_job("group", 3000, 1, 1'b0, status);

    // Idle: low for five pclk cycles
    @(posedge pclk);
    #1.3;
    rst_n = 1'b0;
    note("rst_n asserted while idle");
    repeat (5) @(posedge pclk);
    #0.7;
    rst_n = 1'b1;
    status_check(ST_SYNCED | ST_DONE, "STATUS in the first cycle after rst_n while idle");
    idle_check(1000, 1'b0, "idle after rst_n");

    // Mid-job, once STARVED shows
    load_case("group");
    start_job();
    hold_reads_mid_job(3000);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[8] && polls < 500);
    if (!status[8])
      fail($sformatf("STARVED never showed while reads were held: %s", text_of(status)));
    #0.37;
    rst_n = 1'b0;
    note($sformatf("rst_n asserted mid-job with STATUS %s", text_of(status)));
    repeat (50) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    reg_read(REG_STATUS, status);
    if (status[8] !== 1'b0)
      fail($sformatf("STARVED in the first cycle after rst_n mid-job: %s", text_of(status)));
    polls = 0;
    while (status[0] && polls < 200) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status !== (ST_SYNCED | ST_ABORTED))
      fail($sformatf("STATUS after the abort %s, expected ABORTED and SYNCED", text_of(status)));
    note($sformatf("abort seen after %0d reads: %s", polls, text_of(status)));
    clear_irq();

    // A job after the reset runs and does not starve
    run_job("floor", 0, 0, 1'b1, status);
  endtask

  // The access waits out the synchronizer, and SYNCED may come first; either way STARVED reads 0
  task automatic first_access_after_presetn(logic [31:0] synced_bits, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status !== ST_BUSY && status !== (ST_SYNCED | synced_bits))
      fail($sformatf("STATUS in the first cycle after presetn %s: %s", what, text_of(status)));
    else
      note($sformatf("STATUS in the first cycle after presetn %s: %s", what, text_of(status)));
  endtask

  // presetn alone, while idle and mid-job, with an access in the first cycle after it
  task automatic test_reset_apb();
    logic [31:0] status;
    bit seen;
    int polls;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    run_job("group", 3000, 1, 1'b0, status);

    // Idle
    @(posedge pclk);
    #4.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    note("presetn pulsed while idle");
    first_access_after_presetn(32'h0, "while idle");
    wait_synced(64, status);
    if (status !== ST_SYNCED)
      fail($sformatf("STATUS once synced after presetn %s, expected SYNCED alone", text_of(status)));
    idle_check(1000, 1'b0, "idle after presetn");

    // Mid-job, once STARVED shows
    load_case("group");
    start_job();
    hold_reads_mid_job(3000);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[8] && polls < 500);
    if (!status[8])
      fail($sformatf("STARVED never showed while reads were held: %s", text_of(status)));
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    note($sformatf("presetn asserted mid-job with STATUS %s", text_of(status)));
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    first_access_after_presetn(ST_BUSY, "mid-job");

    // The lanes may still wait for the held reads after SYNCED, which sets STARVED again
    wait_synced(64, status);
    note($sformatf("SYNCED again mid-job: %s", text_of(status)));
    reg_write(REG_CTRL, CTRL_IRQ_EN);
    wait_irq(job_limit(3), seen);
    if (seen)
      finish_job("job across presetn", -1, status);
    clear_irq();
  endtask

  // Long latencies and random stalls on every channel
  task automatic test_stalls();
    logic [31:0] status;
    mem.configure(40, 300, 10, 150, 40, 50, 50, 50, 40, 1'b1);
    run_job("group", 0, -1, 1'b1, status);
    check_floor("group", 1'b0);
  endtask

  // Choose the run
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($urandom(seed));
    mem.configure(10, 40, 4, 24, 90, 90, 90, 10, 10, 1'b1);
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    power_up();
    case (test)
      "workload":  test_workload();
      "floor":     test_floor();
      "starve":    test_starve();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "stalls":    test_stalls();
      default:     fail($sformatf("unknown test %s", test));
    endcase

    errors += mem.errors + apb.errors;
    $display("run %s: %0d errors, %0d APB transfers, %0.1f us simulated", test, errors, apb.transfers,
             $realtime / 1.0e3);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
