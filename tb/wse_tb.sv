// Exuma-WSE top-level testbench

module wse_tb;
  import wse_tb_pkg::*;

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
  longint       start_cycle;
  real          watchdog_us = 400.0;

  // Revision B: the exponent floor and STATUS.STARVED
  // A build with REVISION_B defined takes revision B's cases and adds its checks. starved_expect is 0 or
  // 1 where STARVED is known, and -1 while a job may still set it.
  localparam int EXPONENT_FLOOR = 128;
`ifdef REVISION_B
  bit           revision_b = 1'b1;
  string        cases_root = "tests/cases/revb";
`else
  bit           revision_b = 1'b0;
  string        cases_root = "tests/cases";
`endif
  int           starved_expect = 0;
  bit           floor_classes = 1'b0;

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

  // Follow STARVED through every STATUS read of revision B
  // The flag is sticky, so once it is known it may change only at a start or a reset, and a job may
  // set it but never clear it.
  function automatic void track_starved(logic [31:0] status);
    if (status[31:9] !== '0)
      fail($sformatf("STATUS 0x%08h has bits set above STARVED", status));
    if (starved_expect >= 0 && status[8] !== starved_expect[0])
      fail($sformatf("STARVED %0d, expected %0d (STATUS %s)", status[8], starved_expect, status_text(status)));
    if (starved_expect < 0 && status[8] === 1'b1)
      starved_expect = 1;
  endfunction

  // Register access
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0,
                           logic [3:0] strb = 4'hF);
    bit error;
    apb.write(addr, data, strb, error);
    if (error != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, addr, error, expect_error));
    if (addr == REG_CTRL && data[0] && strb[0] && !error)
      starved_expect = -1;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb.read(addr, data, error);
    if (error != expect_error)
      fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
    if (revision_b && addr == REG_STATUS)
      track_starved(data);
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // Compare STATUS, leaving STARVED in revision B to the tracking above
  task automatic status_check(logic [31:0] expected, string what);
    logic [31:0] data;
    logic [31:0] mask;
    mask = revision_b ? ~ST_STARVED : '1;
    reg_read(REG_STATUS, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %s, expected %s", what, status_text(data), status_text(expected)));
  endtask

  // Wait for the clk side's state to reach the registers
  task automatic wait_synced(int limit, output logic [31:0] status);
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (!status[7] && status !== ST_BUSY)
        fail($sformatf("STATUS before SYNCED %s, expected the reset value", status_text(status)));
    end while (!status[7] && polls < limit);
    if (!status[7])
      fail($sformatf("SYNCED not set after %0d polls, STATUS %s", polls, status_text(status)));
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

    // The access in the first cycle after presetn is the subject of its own run
    apb.cycles(3);
    wait_synced(64, status);
    if (status !== ST_SYNCED)
      fail($sformatf("STATUS after power-up %s, expected SYNCED alone", status_text(status)));
    note($sformatf("out of reset, STATUS %s", status_text(status)));
  endtask

  // Load a case and set up the memory
  task automatic load_case(string name);
    case_dir = {cases_root, "/", name};
    for (int i = 0; i < 32; i++)
      settings[i] = 32'hDEC0_ADDE;
    $readmemh({case_dir, "/settings.hex"}, settings);
    for (int i = 0; i < 32; i++)
      if (settings[i] == 32'hDEC0_ADDE)
        fail($sformatf("%s/settings.hex: entry %0d missing", case_dir, i));
    mem.load(case_dir, settings);
    note($sformatf("case %s: tiles %0dx%0d nz %0d, budget %0d, %0d groups, %0d points", name,
                   settings[SET_GEOMETRY][7:0], settings[SET_GEOMETRY][15:8], settings[SET_GEOMETRY][27:16],
                   settings[SET_BUDGET], settings[SET_GROUPS], settings[SET_POINTS]));
  endtask

  // Program the job's settings and read them back
  task automatic program_settings();
    for (int i = 0; i < 12; i++)
      reg_write(REG_CUR_BASE + 12'(4 * i), settings[i]);
    for (int i = 0; i < 12; i++)
      reg_check(REG_CUR_BASE + 12'(4 * i), setting_readback(REG_CUR_BASE + 12'(4 * i), settings[i]),
                "setting read back");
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
      fail($sformatf("no interrupt within %0d cycles (%0d read and %0d write beats so far)", limit_cycles,
                     mem.read_beats, mem.write_beats));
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

    // Print the whole written image on request, to compare it with the model offline
    if ($test$plusargs("show_image"))
      for (int i = 0; i < mem.image_beats; i++)
        $display("IMAGE %08h %064h", mem.image_base + 32 * i, mem.mem[i]);
  endtask

  // Check the written tables and give the mean stored width
  task automatic check_tables(output real mean_width);
    longint width_sum = 0;
    int blocks = 0;
    int missing = 0;
    int repeated = 0;
    for (int record = 0; record < mem.field_records; record++) begin
      logic [31:0] addr;
      logic [255:0] table_beat;
      addr = mem.field_base[3] + 2048 * record;
      if (mem.table_writes[record] == 0)
        missing++;
      if (mem.table_writes[record] > 1)
        repeated++;
      if (!mem.in_image(addr))
        continue;
      table_beat = mem.mem[(addr - mem.image_base) / 32];
      for (int i = 0; i < TILE_BLOCKS; i++)
        width_sum += table_beat[5 * i +: 5];
      blocks += TILE_BLOCKS;
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d records had no table write", missing, mem.field_records));
    if (repeated > 0)
      note($sformatf("%0d records had their table written more than once", repeated));
    mean_width = blocks > 0 ? real'(width_sum) / blocks : 0.0;
    if (16 * width_sum > longint'(blocks) * settings[SET_BUDGET])
      fail($sformatf("mean stored width %0.3f bits exceeds the budget of %0.3f", mean_width,
                     settings[SET_BUDGET] / 16.0));
    if (mem.field_records * TILE_POINTS != settings[SET_POINTS])
      fail($sformatf("settings give %0d points, the geometry %0d", settings[SET_POINTS],
                     mem.field_records * TILE_POINTS));
  endtask

  // Check a completed job at its interrupt
  task automatic finish_job(logic [31:0] extra_status, string what, output real mean_width);
    logic [31:0] expected;
    logic [31:0] starve_cycles;
    if (mem.outstanding() != 0)
      fail($sformatf("%s: interrupt with %0d AXI transactions still open", what, mem.outstanding()));
    expected = ST_SYNCED | ST_DONE | (settings[SET_STATUS] & ST_ERRORS) | extra_status;
    status_check(expected, {what, " at the interrupt"});
    compare_image(what);
    check_tables(mean_width);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    if (starve_cycles > mem.cycle - start_cycle)
      fail($sformatf("%s: STARVE_CYCLES %0d exceeds the job's %0d cycles", what, starve_cycles, mem.cycle - start_cycle));

    // Take STARVED as the job left it, which needs a counted starve, and check the floor
    if (revision_b) begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[8] && starve_cycles == 0)
        fail($sformatf("%s: STARVED with no starve cycle counted", what));
      starved_expect = status[8];
      check_floor(what, floor_classes);
    end
    note($sformatf("%s: %0d read beats (%0d errors), %0d write beats (%0d error responses), mean width %0.3f, %0d starve cycles",
                   what, mem.read_beats, mem.read_error_responses, mem.write_beats,
                   mem.write_error_responses, mean_width, starve_cycles));
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ, 32'h1);
    reg_check(REG_IRQ, 32'h0, "IRQ after clear");
    if (irq !== 1'b0)
      fail("irq still high after IRQ.DONE was cleared");
  endtask

  // Load, run and check one job
  task automatic run_case(string name, int slowdown = 1);
    bit seen;
    real mean_width;
    load_case(name);
    program_settings();
    start_job();
    note($sformatf("%s: started", name));
    wait_irq(job_limit(slowdown), seen);
    if (seen) begin
      note($sformatf("%s: interrupt after %0d cycles", name, mem.cycle - start_cycle));
      finish_job(32'h0, name, mean_width);
    end
    clear_irq();
  endtask

  // Wait until the job has both reads and writes under way
  task automatic wait_mid_traffic(int min_writes);
    longint deadline;
    deadline = mem.cycle + job_limit(4);
    while (mem.write_beats < min_writes && mem.cycle < deadline)
      @(posedge clk);
    repeat ($urandom_range(20, 120)) @(posedge clk);
    while (mem.outstanding() == 0 && mem.cycle < deadline)
      @(posedge clk);
    note($sformatf("mid-traffic: %0d read beats, %0d write beats, %0d open transactions", mem.read_beats,
                   mem.write_beats, mem.outstanding()));
    if (mem.write_beats < min_writes)
      fail("the job never reached its writes");
  endtask

  // Width table of a record in the image
  function automatic logic [255:0] table_of(int field, int record);
    logic [31:0] addr;
    addr = mem.field_base[field] + 2048 * record;
    return mem.mem[(addr - mem.image_base) / 32];
  endfunction

  function automatic int bit_offset(logic [255:0] widths, int block);
    int offset = 0;
    for (int k = 0; k < block; k++)
      offset += 8 + 16 * widths[5 * k +: 5];
    return offset;
  endfunction

  // Data beats that hold blocks first to last
  function automatic int run_beats(logic [255:0] widths, int first, int last);
    return (bit_offset(widths, last + 1) - 1) / 256 - bit_offset(widths, first) / 256 + 1;
  endfunction

  // Beats that a job must read: whole records, neighbour tables and the twelve side runs
  function automatic longint needed_read_beats();
    longint total = 0;
    int tiles_x = mem.tiles_x;
    int tiles_y = mem.tiles_y;
    int planes = settings[SET_GEOMETRY][27:16];
    for (int gy = 0; gy < (tiles_y + 1) / 2; gy++)
      for (int gx = 0; gx < (tiles_x + 1) / 2; gx++)
        for (int z = 0; z < planes; z++) begin
          for (int ty = 2 * gy - 1; ty <= 2 * gy + 2; ty++)
            for (int tx = 2 * gx - 1; tx <= 2 * gx + 2; tx++) begin
              bit west;
              bit east;
              bit south;
              bit north;
              int record;
              logic [255:0] widths;
              if (tx < 0 || ty < 0 || tx >= tiles_x || ty >= tiles_y)
                continue;
              west = tx == 2 * gx - 1;
              east = tx == 2 * gx + 2;
              south = ty == 2 * gy - 1;
              north = ty == 2 * gy + 2;
              if ((west || east) && (south || north))
                continue;
              record = (z * tiles_y + ty) * tiles_x + tx;
              if (!(west || east || south || north)) begin
                for (int field = 0; field < 3; field++)
                  total += 1 + (bit_offset(table_of(field, record), TILE_BLOCKS) + 255) / 256;
                continue;
              end
              widths = table_of(0, record);
              total += 1;
              if (north)
                total += run_beats(widths, 26, 31);
              if (south)
                total += run_beats(widths, 0, 5);
              if (east)
                total += run_beats(widths, 31, 35) + run_beats(widths, 0, 0);
              if (west)
                total += run_beats(widths, 5, 5) + run_beats(widths, 22, 26);
            end
        end
    return total;
  endfunction

  // Sustained workload
  task automatic test_workload();
    bit seen;
    longint first;
    longint last;
    longint job_cycles;
    longint later_points = 0;
    real mean_width;
    real idle_start;
    int bursts;
    longint needed;
    logic [31:0] starve_cycles;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    load_case("workload");
    program_settings();
    start_job();
    wait_irq(job_limit(1), seen);
    if (!seen)
      return;
    floor_classes = revision_b;
    finish_job(32'h0, "workload", mean_width);
    floor_classes = 1'b0;

    // Throughput from the second group on
    if (mem.group_count < 2 || mem.group_first_write[1] < 0) begin
      fail("workload has no second tile group to measure");
    end else begin
      for (int record = 0; record < mem.field_records; record++) begin
        int ty;
        int tx;
        ty = (record / mem.tiles_x) % mem.tiles_y;
        tx = record % mem.tiles_x;
        if ((ty / 2) * mem.groups_x + tx / 2 >= 1 && mem.table_writes[record] > 0)
          later_points += TILE_POINTS;
      end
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
    needed = needed_read_beats();
    $display("FIGURE read_beats %0d", mem.read_beats);
    $display("FIGURE read_beats_needed %0d", needed);
    if (mem.read_beats * 100 > needed * 102)
      fail($sformatf("%0d read beats, more than 2%% over the %0d that the records, tables and side runs need",
                     mem.read_beats, needed));
    $display("FIGURE write_beats %0d", mem.write_beats);
    $display("FIGURE read_beats_current %0d", mem.read_beats_by_id[0]);
    $display("FIGURE read_beats_previous %0d", mem.read_beats_by_id[1]);
    $display("FIGURE read_beats_velocity %0d", mem.read_beats_by_id[2]);
    $display("FIGURE read_beats_side %0d", mem.read_beats_by_id[3]);
    $display("FIGURE stored_width_bits %0.3f", mean_width);
    if (revision_b)
      $display("FIGURE starved %0d", starved_expect);
    clear_irq();

    // Idle window with both clocks running
    bursts = mem.read_bursts + mem.write_bursts;
    repeat (200) @(posedge clk);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    repeat (2000) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (mem.outstanding() != 0 || mem.read_bursts + mem.write_bursts != bursts || irq !== 1'b0)
      fail("traffic or interrupt during the idle window");
  endtask

  // rst_n alone in the middle of a job, then a start as soon as the abort is seen
  task automatic test_reset_clk();
    real mean_width;
    logic [31:0] status;
    bit seen;
    int polls = 0;
    mem.configure(10, 40, 4, 20, 90, 90, 90, 10, 10, 1'b1);
    load_case("tiles_3x3");
    program_settings();
    start_job();
    wait_mid_traffic(8);

    #0.37;
    rst_n = 1'b0;
    starved_expect = -1;
    note("rst_n asserted");
    repeat (40) @(posedge clk);
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS in reset %s", status_text(status)));
    #0.29;
    rst_n = 1'b1;
    starved_expect = 0;
    note("rst_n released");

    // Poll back to back until the abort arrives
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (status[0] && status[1])
        fail($sformatf("DONE while still busy after the abort: %s", status_text(status)));
    end while (status[0] && polls < 200);
    if (status !== (ST_SYNCED | ST_ABORTED))
      fail($sformatf("STATUS after the abort %s, expected ABORTED and SYNCED", status_text(status)));
    note($sformatf("abort seen after %0d STATUS reads: %s", polls, status_text(status)));

    // Start in the next cycle and check the interrupt of the abort
    mem.clear_statistics();
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    start_cycle = mem.cycle;
    if (irq !== 1'b1)
      fail("irq not raised by the abort");
    status_check(ST_SYNCED | ST_BUSY, "STATUS right after the restart");
    reg_check(REG_IRQ, 32'h1, "IRQ.DONE of the abort");
    clear_irq();
    note("restarted after the abort");

    wait_irq(job_limit(2), seen);
    if (seen)
      finish_job(32'h0, "job after rst_n", mean_width);
    clear_irq();
    repeat_after_reset("tiles_1x1");
    if (revision_b)
      reset_clk_starved();
  endtask

  // The same job after rst_n alone, started 0 to 3 clk cycles later against the reset's release
  // A job's timing does not depend on how long the engine was idle before its start, so with the same
  // memory, whose latencies are fixed here, every transfer of the job must come at the same cycle,
  // counted from its first read request. Four starts cover every phase of the partitions' four-cycle
  // frame.
  task automatic repeat_after_reset(string name);
    longint length [4];
    longint first_read [4];
    longint hash [4];
    real mean_width;
    bit seen;
    int differ = 0;
    for (int k = 0; k < 4; k++) begin
      mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b0);
      load_case(name);
      program_settings();
      @(posedge pclk);
      #0.37;
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      @(posedge pclk);
      @(posedge clk);
      repeat (k) @(posedge clk);
      #0.29;
      rst_n = 1'b1;
      starved_expect = 0;
      repeat (8) @(posedge pclk);
      start_job();
      wait_irq(job_limit(1), seen);
      length[k] = -1;
      first_read[k] = -1;
      hash[k] = 0;
      if (seen) begin
        length[k] = mem.last_response_cycle - mem.first_read_cycle;
        first_read[k] = mem.first_read_cycle - start_cycle;
        hash[k] = mem.traffic_hash;
        finish_job(32'h0, $sformatf("%s, started %0d cycles later after rst_n", name, k), mean_width);
      end
      clear_irq();
      note($sformatf("%s, started %0d cycles later after rst_n: first read %0d cycles after the start, %0d cycles from it to the last write response, traffic hash %016h",
                     name, k, first_read[k], length[k], hash[k]));
      if (k > 0 && (length[k] != length[0] || hash[k] != hash[0]))
        differ++;
    end
    if (differ > 0)
      fail($sformatf("%s: %0d of 3 later starts after rst_n gave other traffic timing than the first (%0d, %0d, %0d and %0d cycles)",
                     name, differ, length[0], length[1], length[2], length[3]));
  endtask

  // presetn alone in the middle of a job
  task automatic test_reset_apb();
    real mean_width;
    logic [31:0] status;
    logic [31:0] data;
    bit seen;
    bit error;
    int polls = 0;
    int bursts;
    mem.configure(10, 40, 4, 20, 90, 90, 90, 10, 10, 1'b1);
    load_case("tiles_3x3");
    program_settings();
    start_job();
    wait_mid_traffic(8);

    @(posedge pclk);
    #2.3;
    if (mem.tables_written() == mem.field_records)
      fail("the job ended before presetn could be asserted in it");
    presetn = 1'b0;
    starved_expect = -1;
    note("presetn asserted");
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    note("presetn released");

    // Start in the first cycle after the reset
    apb.write(REG_CTRL, CTRL_START, 4'hF, error);
    if (!error)
      fail("start in the first cycle after presetn was not refused");
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS right after presetn %s", status_text(status)));
    if ((status & ~ST_SYNCED) !== (ST_BUSY | ST_REFUSED))
      fail($sformatf("STATUS after presetn and a refused start %s, expected BUSY and REFUSED", status_text(status)));
    reg_write(REG_GEOMETRY, 32'h0001_0101, 1'b1);

    // Wait for SYNCED with the job still running
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (!status[7] && status !== (ST_BUSY | ST_REFUSED))
        fail($sformatf("STATUS before SYNCED %s", status_text(status)));
    end while (!status[7] && polls < 64);
    note($sformatf("SYNCED after %0d polls, %0d transactions open", polls, mem.outstanding()));
    if (!status[7])
      fail("SYNCED never set after presetn");
    if (mem.tables_written() == mem.field_records)
      note("the job had written every record by the time SYNCED was set");

    // Registers are back at their reset values
    reg_check(REG_CTRL, 32'h0, "CTRL after presetn");
    reg_check(REG_IRQ, 32'h0, "IRQ after presetn");
    for (int i = 0; i < 12; i++)
      reg_check(REG_CUR_BASE + 12'(4 * i), reset_value(REG_CUR_BASE + 12'(4 * i)), "setting after presetn");
    if (irq !== 1'b0)
      fail("irq high after presetn");
    reg_write(REG_CTRL, CTRL_IRQ_EN);

    wait_irq(job_limit(2), seen);
    if (seen)
      finish_job(ST_REFUSED, "job across presetn", mean_width);
    bursts = mem.read_bursts + mem.write_bursts;
    clear_irq();

    // No job may follow
    apb.cycles(200);
    status_check(ST_SYNCED | ST_DONE | ST_REFUSED, "STATUS long after the job");
    if (mem.read_bursts + mem.write_bursts != bursts)
      fail("traffic after the job: a refused start was taken");

    // presetn while idle: a setting write in the first cycle is refused, unless SYNCED came first
    @(posedge pclk);
    #4.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    starved_expect = 0;
    note("presetn pulsed while idle");
    apb.write(REG_GEOMETRY, 32'h0001_0101, 4'hF, error);
    reg_read(REG_STATUS, status);
    note($sformatf("setting write in the first cycle %s, then STATUS %s", error ? "refused" : "taken",
                   status_text(status)));
    if (!status[7] && status[0] !== 1'b1)
      fail($sformatf("BUSY not held before SYNCED: %s", status_text(status)));
    if (error != status[6])
      fail($sformatf("pslverr %0d on the setting write, but STATUS %s", error, status_text(status)));
    reg_check(REG_GEOMETRY, error ? 32'h0 : 32'h0001_0101, "GEOMETRY after the first write");
    polls = 0;
    while (!status[7] && polls < 64) begin
      reg_read(REG_STATUS, status);
      polls++;
      if (!status[7] && status[0] !== 1'b1)
        fail($sformatf("BUSY not held before SYNCED: %s", status_text(status)));
    end
    if (status !== (ST_SYNCED | (error ? ST_REFUSED : 32'h0)))
      fail($sformatf("STATUS once synced while idle %s", status_text(status)));
    reg_write(REG_GEOMETRY, 32'h0);

    // A start after SYNCED runs, here with the reset geometry of zero
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait_irq(1000, seen);
    if (seen)
      status_check(ST_SYNCED | ST_DONE, "STATUS after a start that followed SYNCED");
    if (mem.read_bursts + mem.write_bursts != bursts)
      fail("a start with zero geometry made memory traffic");
    clear_irq();
    if (revision_b)
      reset_apb_starved();
  endtask

  // Register behaviour, refusals and the zero-geometry start
  task automatic test_status();
    real mean_width;
    logic [31:0] status;
    logic [31:0] data;
    bit seen;
    bit error;
    int bursts;

    // Reset values
    for (logic [12:0] offset = 0; offset <= 13'h40; offset += 4)
      if (offset != REG_STATUS)
        reg_check(offset[11:0], reset_value(offset[11:0]), "reset value");

    // Unlisted offsets
    begin
      logic [11:0] unlisted [4] = '{12'h044, 12'h048, 12'h100, 12'hFFC};
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], data, 1'b1);
        if (data !== 32'h0)
          fail($sformatf("unlisted offset 0x%03h reads 0x%08h", unlisted[i], data));
      end
    end
    reg_check(REG_ID + 12'h1, ID_VALUE, "ID with address bits 1:0 set");
    note("reset values and unlisted offsets checked");

    // Field widths of the settings
    for (int i = 0; i < 12; i++) begin
      logic [11:0] offset;
      offset = REG_CUR_BASE + 12'(4 * i);
      reg_write(offset, 32'hFFFF_FFFF);
      reg_check(offset, setting_readback(offset, 32'hFFFF_FFFF), "setting of all ones");
      reg_write(offset, 32'h0007_FFFF);
      reg_check(offset, setting_readback(offset, 32'h0007_FFFF), "setting of 0x7FFFF");
    end

    // Byte strobes
    reg_write(REG_GEOMETRY, 32'h0);
    reg_write(REG_GEOMETRY, 32'hAABB_CCDD, 1'b0, 4'b0100);
    reg_check(REG_GEOMETRY, 32'h00BB_0000, "GEOMETRY after a byte-2 write");
    reg_write(REG_GEOMETRY, 32'h1122_3344, 1'b0, 4'b0001);
    reg_check(REG_GEOMETRY, 32'h00BB_0044, "GEOMETRY after a byte-0 write");

    // Write with no strobes: nothing changes
    for (int i = 0; i < 12; i++) begin
      logic [11:0] offset;
      offset = REG_CUR_BASE + 12'(4 * i);
      reg_write(offset, 32'h0);
      reg_write(offset, 32'hFFFF_FFFF, 1'b0, 4'b0000);
      reg_check(offset, 32'h0, "setting after a write with no strobes");
    end
    reg_write(REG_CTRL, CTRL_IRQ_EN, 1'b0, 4'b0000);
    reg_check(REG_CTRL, 32'h0, "CTRL after a write with no strobes");

    // Read-only registers keep their values; the response to such a write is not specified
    apb.write(REG_ID, 32'h0, 4'hF, error);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    apb.write(REG_STATUS, 32'hFF, 4'hF, error);
    status_check(ST_SYNCED, "STATUS after a write to it");
    apb.write(12'h044, 32'hFFFF_FFFF, 4'hF, error);
    reg_check(REG_CTRL, 32'h0, "CTRL after a write to an unlisted offset");
    note("setting fields, byte strobes and read-only registers checked");

    // Zero geometry: done at once, no traffic
    load_case("tiles_1x1");
    program_settings();
    reg_write(REG_GEOMETRY, {settings[SET_GEOMETRY][31:28], 12'd0, settings[SET_GEOMETRY][15:0]});
    start_job();
    wait_irq(1000, seen);
    if (mem.read_bursts + mem.write_bursts != 0)
      fail("a start with NZ zero made memory traffic");
    if (seen)
      status_check(ST_SYNCED | ST_DONE, "STATUS after a zero-geometry start");
    clear_irq();
    reg_write(REG_GEOMETRY, {settings[SET_GEOMETRY][31:16], 8'd0, settings[SET_GEOMETRY][7:0]});
    start_job();
    wait_irq(1000, seen);
    if (mem.read_bursts + mem.write_bursts != 0)
      fail("a start with TILES_Y zero made memory traffic");
    clear_irq();
    reg_write(REG_GEOMETRY, {settings[SET_GEOMETRY][31:8], 8'd0});
    start_job();
    wait_irq(1000, seen);
    if (mem.read_bursts + mem.write_bursts != 0)
      fail("a start with TILES_X zero made memory traffic");
    clear_irq();
    note("zero-geometry starts checked");

    // A job with refusals while it runs
    reg_write(REG_GEOMETRY, settings[SET_GEOMETRY]);
    mem.clear_statistics();
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    start_cycle = mem.cycle;
    status_check(ST_SYNCED | ST_BUSY, "STATUS in the cycle after a start");
    reg_check(REG_CTRL, CTRL_IRQ_EN, "CTRL while busy");
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN, 1'b1);
    status_check(ST_SYNCED | ST_BUSY | ST_REFUSED, "STATUS after a start while busy");
    reg_write(REG_OUT_BASE, settings[SET_OUT_BASE] ^ 32'h0010_0000, 1'b1);
    reg_check(REG_OUT_BASE, settings[SET_OUT_BASE], "OUT_BASE after a refused write");
    reg_write(REG_COEF0, 32'h0, 1'b1);
    reg_check(REG_COEF0, setting_readback(REG_COEF0, settings[SET_COEF0]), "COEF0 after a refused write");
    if (irq !== 1'b0)
      fail("irq high while the job runs");
    note("refusals while busy checked");
    wait_irq(job_limit(1), seen);
    if (seen)
      finish_job(ST_REFUSED, "job with refusals", mean_width);

    // IRQ is write-one-to-clear, and irq is IRQ.DONE and IRQ_EN
    reg_write(REG_IRQ, 32'h0);
    reg_check(REG_IRQ, 32'h1, "IRQ after writing 0");
    if (irq !== 1'b1)
      fail("irq low with IRQ.DONE and IRQ_EN set");
    reg_write(REG_CTRL, 32'h0);
    apb.cycles(1);
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN clear");
    reg_write(REG_CTRL, CTRL_IRQ_EN);
    apb.cycles(1);
    if (irq !== 1'b1)
      fail("irq low after IRQ_EN was set again");
    reg_write(REG_IRQ, 32'hFFFF_FFFF);
    reg_check(REG_IRQ, 32'h0, "IRQ after writing 1");
    apb.cycles(1);
    if (irq !== 1'b0)
      fail("irq high after IRQ.DONE was cleared");
    note("IRQ clearing and IRQ_EN checked");

    // An accepted start clears REFUSED and DONE
    reg_write(REG_GEOMETRY, 32'h0);
    bursts = mem.read_bursts + mem.write_bursts;
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait_irq(1000, seen);
    status_check(ST_SYNCED | ST_DONE, "STATUS after an accepted start that followed a refusal");
    if (mem.read_bursts + mem.write_bursts != bursts)
      fail("a start with zero geometry made memory traffic");
    clear_irq();
  endtask

  // Full-width blocks, then the rate controller's credit taken from its clamp by a burst
  // of rough blocks
  task automatic test_width16();
    run_case("width16");
    run_case("rate_burst");
  endtask

  // Long latencies and random stalls
  task automatic test_stalls();
    mem.configure(40, 300, 10, 150, 40, 50, 50, 50, 40, 1'b1);
    run_case("tiles_3x3", 8);
  endtask

  // DECERR in place of SLVERR on reads and writes
  task automatic test_decerr();
    mem.error_response = 2'b11;
    run_case("errors");
    run_case("wr_error");

    // Add a clean job with coefficients of every length, which the twelve runs leave no room for
    run_case("coefs_2x2");

    // Add uniform fields whose low product bits carry into bit 6 of the accumulator trees
    // next to a rounding step, in every lane
    run_case("lane_carry");

    // Add SLVERR on the tables of a previous-field and a velocity record, which the
    // errors case leaves out
    mem.error_response = 2'b10;
    run_case("rd_tables");
  endtask

  // Read error on the previous-field table that passes slot 10 of its descriptor ring
  // Run prev_slot first after power-up. The ring's write pointer is reset only by rst_n and
  // counts tables across jobs, so an earlier job would move the error to another slot.
  task automatic test_errors();
    run_case("prev_slot");
    run_case("errors");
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

  task automatic starved_check(bit expected, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[8] !== expected)
      fail($sformatf("%s: STARVED %0d, expected %0d (STATUS %s)", what, status[8], expected, status_text(status)));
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

  // Run one job of a case; hold is the number of cycles of held reads, 0 for none, and starved is the
  // flag expected at the interrupt, or -1 where the run does not decide it
  task automatic starve_job(string name, int hold, int starved, bit watch);
    bit seen;
    bit starved_busy;
    real mean_width;
    load_case(name);
    program_settings();
    start_job();

    // The start clears the flag at once, and no block has left yet
    starved_expect = 0;
    status_check(ST_SYNCED | ST_BUSY, {name, ": STATUS in the cycle after the start"});
    starved_expect = -1;
    if (hold > 0)
      hold_reads_mid_job(hold);
    if (watch)
      watch_job(job_limit(hold > 0 ? 3 : 1), seen, starved_busy);
    else
      wait_irq(job_limit(hold > 0 ? 3 : 1), seen);
    if (seen) begin
      note($sformatf("%s: interrupt after %0d cycles", name, mem.cycle - start_cycle));
      finish_job(32'h0, name, mean_width);
      if (starved >= 0 && starved_expect != starved)
        fail($sformatf("%s: STARVED %0d at the interrupt, expected %0d", name, starved_expect, starved));
      if (watch && starved_expect == 1 && !starved_busy)
        fail($sformatf("%s: STARVED showed only at the interrupt, never while BUSY", name));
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

  // Wait until STARVED shows in a job whose reads are held
  task automatic wait_starved(string what);
    logic [31:0] status;
    int polls = 0;
    hold_reads_mid_job(3000);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[8] && polls < 500);
    if (!status[8])
      fail($sformatf("%s: STARVED never showed while reads were held: %s", what, status_text(status)));
  endtask

  // Blocks just below, at and above the floor
  task automatic test_floor();
    floor_classes = 1'b1;
    run_case("floor");
    floor_classes = 1'b0;
  endtask

  // Set by a starve in the middle of a tile, not by the first planes' wait or idle; held until a start
  task automatic test_starve();
    logic [31:0] data;
    logic [31:0] starve_cycles;
    bit seen;
    bit error;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    idle_check(2000, 1'b0, "idle before the starve jobs");

    // One tile at full speed: the lanes wait only for the first planes
    starve_job("floor", 0, 0, 1'b1);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    if (starve_cycles < 300)
      fail($sformatf("floor: %0d starve cycles, too few to show the first planes' wait", starve_cycles));
    note($sformatf("first planes' wait of %0d cycles left STARVED at 0", starve_cycles));

    // Reads held mid-job
    starve_job("group", 3000, 1, 1'b1);

    // Held through idle, reads and writes of every register
    idle_check(2000, 1'b1, "idle after a starved job");
    apb.write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, error);
    reg_write(REG_IRQ, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_BUDGET, 32'h60);
    status_check(ST_SYNCED | ST_DONE | ST_STARVED, "STATUS after writes to the registers");

    // Read the other registers and the unlisted offsets whose index ends as STATUS's does, none of
    // which may take the flag
    reg_check(REG_CTRL, 32'h0, "CTRL with STARVED set");
    reg_check(REG_IRQ, 32'h0, "IRQ with STARVED set");
    for (int i = 0; i < 12; i++)
      reg_check(REG_CUR_BASE + 12'(4 * i), setting_readback(REG_CUR_BASE + 12'(4 * i), settings[i]),
                "setting with STARVED set");
    reg_check(REG_ID, ID_VALUE, "ID with STARVED set");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] offset;
      offset = 12'h084 + 12'(i * 128);
      reg_read(offset, data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unlisted offset 0x%03h reads 0x%08h with STARVED set", offset, data));
    end
    starved_check(1'b1, "after reads of the other registers");
    note("STARVED held through idle, reads and writes, and shown in STATUS alone");

    // The next accepted start clears it, and this job does not set it again
    starve_job("floor", 0, 0, 1'b1);

    // So does a start with zero geometry
    starve_job("group", 3000, 1, 1'b0);
    reg_write(REG_GEOMETRY, 32'h0);
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    starved_expect = 0;
    status_check(ST_SYNCED | ST_BUSY, "STATUS in the cycle after a zero-geometry start");
    wait_irq(1000, seen);
    if (seen)
      status_check(ST_SYNCED | ST_DONE, "STATUS after a zero-geometry start");
    clear_irq();
  endtask

  // Run a job that must leave STARVED clear, and return its STARVE_CYCLES
  // Pulse rst_n first, because the read side's rings and buffers carry their positions from job to job,
  // and the cycle counts below hold only from a clean start.
  task automatic first_plane_job(string name, output logic [31:0] starve_cycles);
    @(posedge pclk);
    #0.37;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(posedge pclk);
    #0.29;
    rst_n = 1'b1;
    starved_expect = 0;
    repeat (8) @(posedge pclk);
    starve_job(name, 0, revision_b ? 0 : -1, 1'b1);
    reg_read(REG_STARVE_CYCLES, starve_cycles);
    note($sformatf("%s: %0d starve cycles", name, starve_cycles));
  endtask

  // Tiles of one plane, whose partitions wait only for a tile's first plane
  // STARVE_CYCLES counts those waits, and STARVED takes none of them.
  task automatic test_first_plane();
    logic [31:0] starve_cycles;
    longint waited;

    // Two groups at the memory's full speed, every input block at width 0
    // Bursts are returned whole and in order, so that the timing does not depend on the seed.
    if (revision_b) begin
      mem.configure(1, 1, 1, 1, 100, 100, 100, 0, 0, 1'b0);
      first_plane_job("one_plane", starve_cycles);
      if (starve_cycles == 0)
        fail("one_plane: no starve cycle counted, though the lanes wait for the first planes");
    end

    // Answer the reads of tile (2, 0), alone in the second group, 4,000 cycles late
    // Record 2 is that tile's. Its late tables also hold back the first group's previous-field and
    // velocity data behind them on their IDs, so the first group waits as well. Partition 0 has finished
    // the first group by that group's last write, and waits from then on at least until the last late beat.
    mem.configure(2, 2, 1, 1, 100, 100, 100, 0, 0, 1'b0);
    mem.late_record = 2;
    mem.late_cycles = 4000;
    first_plane_job("late_tile", starve_cycles);
    if (mem.late_last_cycle < 0 || mem.late_write_cycle < 0) begin
      fail("late_tile: no late read beat after a write of the first group");
    end else begin
      waited = mem.late_last_cycle - mem.late_write_cycle;
      note($sformatf("late_tile: last late beat %0d cycles after the first group's last write", waited));
      if (starve_cycles < waited)
        fail($sformatf("late_tile: STARVE_CYCLES %0d, below the %0d cycles of the wait for the late tile",
                       starve_cycles, waited));
    end
  endtask

  // rst_n alone, while idle and mid-job, with STARVED set
  task automatic reset_clk_starved();
    logic [31:0] status;
    int polls;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    starve_job("group", 3000, 1, 1'b0);

    // Idle, low for five pclk cycles
    @(posedge pclk);
    #1.3;
    rst_n = 1'b0;
    note("rst_n asserted while idle with STARVED set");
    repeat (5) @(posedge pclk);
    #0.7;
    rst_n = 1'b1;
    starved_expect = 0;
    status_check(ST_SYNCED | ST_DONE, "STATUS in the first cycle after rst_n while idle");
    idle_check(1000, 1'b0, "idle after rst_n");

    // Mid-job, once STARVED shows
    load_case("group");
    program_settings();
    start_job();
    wait_starved("rst_n mid-job");
    #0.37;
    rst_n = 1'b0;
    note("rst_n asserted mid-job with STARVED set");
    repeat (50) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    starved_expect = 0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status !== (ST_SYNCED | ST_ABORTED))
      fail($sformatf("STATUS after the abort %s, expected ABORTED and SYNCED", status_text(status)));
    note($sformatf("abort seen after %0d reads: %s", polls, status_text(status)));
    clear_irq();

    // A job after the reset runs and does not starve
    starve_job("floor", 0, 0, 1'b1);
  endtask

  // The access waits out the synchronizer, and SYNCED may come first; either way STARVED reads 0
  task automatic first_access_after_presetn(logic [31:0] synced_bits, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status !== ST_BUSY && status !== (ST_SYNCED | synced_bits))
      fail($sformatf("STATUS in the first cycle after presetn %s: %s", what, status_text(status)));
    else
      note($sformatf("STATUS in the first cycle after presetn %s: %s", what, status_text(status)));
  endtask

  // presetn alone, while idle and mid-job, with STARVED set
  task automatic reset_apb_starved();
    logic [31:0] status;
    real mean_width;
    bit seen;

    mem.configure(32, 32, 16, 16, 100, 100, 100, 0, 0, 1'b1);
    starve_job("group", 3000, 1, 1'b0);

    // Idle
    @(posedge pclk);
    #4.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    starved_expect = 0;
    note("presetn pulsed while idle with STARVED set");
    first_access_after_presetn(32'h0, "while idle");
    wait_synced(64, status);
    if (status !== ST_SYNCED)
      fail($sformatf("STATUS once synced after presetn %s, expected SYNCED alone", status_text(status)));
    idle_check(1000, 1'b0, "idle after presetn");

    // Mid-job, once STARVED shows
    load_case("group");
    program_settings();
    start_job();
    wait_starved("presetn mid-job");
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    note("presetn asserted mid-job with STARVED set");
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    starved_expect = 0;
    first_access_after_presetn(ST_BUSY, "mid-job");

    // The lanes may still wait for the held reads after SYNCED, which sets STARVED again
    starved_expect = -1;
    wait_synced(64, status);
    note($sformatf("SYNCED again mid-job: %s", status_text(status)));
    reg_write(REG_CTRL, CTRL_IRQ_EN);
    wait_irq(job_limit(3), seen);
    if (seen)
      finish_job(32'h0, "job across presetn", mean_width);
    clear_irq();
  endtask

  // Short resets and the status handshake
  // pclk_edges counts rising pclk edges, so that a task can count the edges between two events. The
  // largest counts seen are printed as figures at the end of the run.
  int           pclk_edges = 0;
  int           response_edge = -1;
  int           abort_cycles_max = -1;
  int           synced_cycles_max = -1;
  int           done_cycles_max = -1;
  string        programmed_case = "";

  always @(posedge pclk)
    pclk_edges++;

  always @(posedge clk)
    if (rst_n && axi_bvalid === 1'b1 && axi_bready === 1'b1)
      response_edge = pclk_edges;

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // Pick a value from first to last for step index of a sweep, scattered by the seed
  function automatic int sweep_pick(int index, int salt, int first, int last);
    longint hash;
    hash = (longint'(index) * 7919 + longint'(seed) * 104729 + longint'(salt) * 1299721) & 32'hFFFF_FFFF;
    hash = ((hash ^ (hash >> 13)) * 32'h9E37_79B1) & 32'hFFFF_FFFF;
    hash = hash ^ (hash >> 16);
    return first + int'(hash % (last - first + 1));
  endfunction

  // Wait for the abort of a job that rst_n dropped
  // STATUS is read back to back, and a read that starts more than 12 pclk edges after the release must
  // show BUSY clear. irq follows IRQ.DONE, which the abort sets with BUSY's fall, one edge later, so
  // the edge before irq rises is the one at which BUSY cleared.
  task automatic await_abort(int release_edge, string what, output bit idle);
    logic [31:0] status;
    logic [31:0] mask;
    int irq_edge = -1;
    int polls = 0;
    bit late = 1'b0;
    mask = revision_b ? ~ST_STARVED : '1;
    fork
      begin
        while (irq_edge < 0 && pclk_edges - release_edge < 40) begin
          @(posedge pclk);
          #0.1;
          if (irq === 1'b1)
            irq_edge = pclk_edges - release_edge;
        end
      end
      begin
        do begin
          int start_edge;
          start_edge = pclk_edges - release_edge;
          starved_expect = -1;
          reg_read(REG_STATUS, status);
          polls++;
          if (status[0] && start_edge >= 12 && !late) begin
            fail($sformatf("%s: BUSY in a STATUS read that began %0d pclk edges after rst_n rose: %s", what,
                           start_edge, status_text(status)));
            late = 1'b1;
          end
        end while (status[0] && polls < 24);
      end
    join
    idle = !status[0];
    if (!idle) begin
      fail($sformatf("%s: BUSY for good after rst_n, STATUS %s", what, status_text(status)));
      return;
    end
    if ((status & mask) !== (ST_SYNCED | ST_ABORTED))
      fail($sformatf("%s: STATUS after the abort %s, expected ABORTED and SYNCED", what, status_text(status)));
    if (irq_edge < 0) begin
      fail($sformatf("%s: irq not raised by the abort", what));
    end else begin
      if (irq_edge - 1 > 12)
        fail($sformatf("%s: IRQ.DONE set %0d pclk edges after rst_n rose", what, irq_edge - 1));
      abort_cycles_max = larger(abort_cycles_max, irq_edge - 1);
    end
    note($sformatf("%s: abort after %0d STATUS reads, BUSY clear %0d pclk edges after the release", what,
                   polls, irq_edge - 1));
  endtask

  // Wait for a job's interrupt, counting the pclk edges from its last write response to DONE
  task automatic await_done(int slowdown, string what, output bit seen);
    longint deadline;
    deadline = mem.cycle + job_limit(slowdown);
    seen = 1'b0;
    while (!seen && mem.cycle < deadline) begin
      @(posedge pclk);
      #0.1;
      seen = irq === 1'b1;
    end
    if (!seen)
      fail($sformatf("%s: no interrupt within %0d cycles", what, job_limit(slowdown)));
    else if (response_edge < 0)
      fail($sformatf("%s: interrupt before any write response", what));
    else
      done_cycles_max = larger(done_cycles_max, pclk_edges - 1 - response_edge);
  endtask

  // Start a job in the cycle after the abort and check its data
  task automatic restart_after_abort(string name, string what);
    real mean_width;
    bit seen;
    load_case(name);
    mem.clear_statistics();
    response_edge = -1;
    reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    start_cycle = mem.cycle;
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low before the abort's IRQ.DONE was cleared", what));
    status_check(ST_SYNCED | ST_BUSY, {what, ": STATUS in the cycle after the restart"});
    reg_check(REG_IRQ, 32'h1, {what, ": IRQ.DONE of the abort"});
    clear_irq();
    await_done(1, what, seen);
    if (seen)
      finish_job(32'h0, what, mean_width);
    clear_irq();
  endtask

  // Pulse rst_n while a read request waits on AR
  // Most pulses fall and rise between two edges, and every fourth spans one edge. They hold the
  // first read request of a one-tile job, except every fourth, which holds a request of a four-group
  // job once it writes, so that write bursts are open as well.
  task automatic short_clk_pulse(int index, output bit idle);
    string what;
    string name;
    bit mid_job;
    bit one_edge;
    int delay_cycles;
    int width_ps;
    int offset_ps;
    int saved_ready;
    int hold_after;
    int requests;
    int release_edge;
    longint deadline;

    mid_job = index % 4 == 1;
    one_edge = index % 4 == 3;
    name = mid_job ? "tiles_3x3" : "tiles_1x1";
    delay_cycles = sweep_pick(index, 5, 0, 3);
    if (one_edge) begin
      offset_ps = sweep_pick(index, 11, 20, 960);
      width_ps = sweep_pick(index, 7, 1020 - offset_ps, 1980 - offset_ps);
    end else begin
      width_ps = index == 0 ? 20 : index == 2 ? 900 : sweep_pick(index, 7, 20, 900);
      offset_ps = sweep_pick(index, 11, 20, 980 - width_ps);
    end
    what = $sformatf("%s, rst_n pulse %0d of %0d ps at %0d ps", name, index, width_ps, offset_ps);

    // Start the job and hold a read request on AR
    load_case(name);
    if (name != programmed_case)
      program_settings();
    programmed_case = name;
    saved_ready = mem.ar_ready_pct;
    if (!mid_job)
      mem.ar_ready_pct = 0;
    start_job();
    deadline = mem.cycle + job_limit(1);
    if (mid_job) begin
      hold_after = sweep_pick(index, 17, 4, 40);
      while (mem.write_beats < hold_after && mem.cycle < deadline)
        @(posedge clk);
      mem.ar_ready_pct = 0;
    end
    do begin
      @(posedge clk);
      #0.1;
    end while (!(axi_arvalid === 1'b1 && axi_arready === 1'b0) && mem.cycle < deadline);
    if (axi_arvalid !== 1'b1)
      fail($sformatf("%s: no read request waited on AR", what));
    note($sformatf("%s: read request held after %0d read and %0d write beats, pulse %0d cycles later", what,
                   mem.read_beats, mem.write_beats, delay_cycles));

    // Pulse between two edges, or across one
    repeat (delay_cycles + 1) @(posedge clk);
    #(offset_ps / 1000.0);
    requests = mem.request_edges;
    rst_n = 1'b0;
    #(width_ps / 1000.0);
    rst_n = 1'b1;
    release_edge = pclk_edges;
    mem.ar_ready_pct = saved_ready;

    await_abort(release_edge, what, idle);
    if (mem.request_edges != requests)
      fail($sformatf("%s: %0d clk edges with a request of the dropped job after the pulse", what,
                     mem.request_edges - requests));
    if (idle)
      restart_after_abort(name, {what, ", next job"});
  endtask

  // Pulse presetn in the setup phase of a BUDGET write
  // The write waits out the synchronizer and is refused, because SYNCED is not yet set.
  task automatic short_apb_pulse(int index);
    string what;
    int width_ps;
    int offset_ps;
    int release_edge;
    int waits;
    int polls = 0;
    bit error;
    logic [31:0] status;

    width_ps = index == 0 ? 20 : index == 1 ? 900 : sweep_pick(index, 7, 20, 900);
    offset_ps = sweep_pick(index, 13, 150, 9970 - width_ps);
    what = $sformatf("presetn pulse %0d of %0d ps at %0d ps", index, width_ps, offset_ps);

    @(posedge pclk);
    fork
      apb.write(REG_BUDGET, 32'h1A5, 4'hF, error);
      begin
        #(offset_ps / 1000.0);
        presetn = 1'b0;
        #(width_ps / 1000.0);
        presetn = 1'b1;
        release_edge = pclk_edges;
      end
    join
    waits = apb.last_waits;
    starved_expect = 0;
    if (!error)
      fail($sformatf("%s: BUDGET write in the setup phase not refused, %0d wait states", what, waits));

    // Wait for SYNCED, then the write must have left no trace but REFUSED
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (!status[7] && status !== (ST_BUSY | ST_REFUSED))
        fail($sformatf("%s: STATUS before SYNCED %s, expected BUSY and REFUSED", what, status_text(status)));
    end while (!status[7] && polls < 32);
    if (!status[7]) begin
      fail($sformatf("%s: SYNCED not set after %0d reads", what, polls));
      return;
    end
    synced_cycles_max = larger(synced_cycles_max, pclk_edges - release_edge);
    if (status !== (ST_SYNCED | ST_REFUSED))
      fail($sformatf("%s: STATUS once synced %s, expected SYNCED and REFUSED", what, status_text(status)));
    reg_check(REG_BUDGET, 32'h60, {what, ": BUDGET after the refused write"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after presetn", what));
    note($sformatf("%s: write refused after %0d wait states, SYNCED within %0d pclk edges", what, waits,
                   pclk_edges - release_edge));
  endtask

  // rst_n and presetn pulses that few or no clock edges see
  task automatic test_reset_short();
    bit idle;
    mem.configure(10, 40, 4, 24, 90, 90, 90, 10, 10, 1'b1);
    programmed_case = "";
    for (int i = 0; i < 8; i++) begin
      short_clk_pulse(i, idle);
      if (!idle)
        return;
    end
    for (int i = 0; i < 6; i++)
      short_apb_pulse(i);
  endtask

  // rst_n early in a one-tile job
  // The start write completes at a fixed pclk phase, so the delay in clk cycles and the length of the
  // pulse set the phases of its fall and rise against pclk.
  task automatic early_clk_reset(int index, bit finish, output bit idle);
    string what;
    int delay_cycles;
    int delay_ps;
    int width_ps;
    int release_edge;
    int requests;

    delay_cycles = 39 + (index * 7 + seed * 13) % 20;
    delay_ps = sweep_pick(index, 3, 0, 9) * 100;
    width_ps = sweep_pick(index, 11, 1, 30) * 1000 + sweep_pick(index, 13, 0, 9) * 100;
    what = $sformatf("rst_n %0d cycles after the start for %0d ps", delay_cycles, width_ps);

    load_case("tiles_1x1");
    start_job();
    repeat (delay_cycles) @(posedge clk);
    #(delay_ps / 1000.0 + 0.02);
    requests = mem.request_edges;
    rst_n = 1'b0;
    #(width_ps / 1000.0);
    rst_n = 1'b1;
    release_edge = pclk_edges;

    await_abort(release_edge, what, idle);
    if (mem.request_edges != requests)
      fail($sformatf("%s: %0d clk edges with a request of the dropped job after the reset", what,
                     mem.request_edges - requests));
    if (!idle)
      return;
    if (finish) begin
      restart_after_abort("tiles_1x1", {what, ", next job"});
    end else begin
      reg_check(REG_IRQ, 32'h1, {what, ": IRQ.DONE of the abort"});
      clear_irq();
    end
  endtask

  // rst_n shortly after presetn, in a running job
  // A job that rst_n drops before SYNCED is not reported, and one dropped after it is reported as
  // aborted. BUSY must clear within 12 pclk edges of the later of rst_n's release and SYNCED. The next
  // job starts at once. The last one runs to its end, and the others are dropped by the next step once
  // they have made read requests, so they need only their addresses, geometry and scale.
  task automatic presetn_then_clk_reset(int index, bit finish, output bit idle);
    string what;
    int run_cycles;
    int gap_cycles;
    int width_ps;
    int presetn_edge = -1;
    int release_edge = -1;
    int synced_edge = -1;
    int polls = 0;
    bit released = 1'b0;
    bit late = 1'b0;
    bit seen;
    real mean_width;
    logic [31:0] status;
    logic [31:0] mask;

    run_cycles = sweep_pick(index, 97, 150, 900);
    gap_cycles = index % 2 ? sweep_pick(index, 37, 82, 86) : sweep_pick(index, 41, 6, 14);
    width_ps = sweep_pick(index, 29, 1, 30) * 1000 + sweep_pick(index, 31, 0, 9) * 100;
    what = $sformatf("presetn, then rst_n %0d cycles later for %0d ps", gap_cycles, width_ps);
    mask = revision_b ? ~ST_STARVED : '1;

    repeat (run_cycles) @(posedge clk);
    if (mem.read_bursts == 0)
      fail($sformatf("%s: the job made no read request in %0d cycles", what, run_cycles));
    @(posedge pclk);
    #(sweep_pick(index, 43, 1, 9) + 0.3);
    fork
      begin
        presetn = 1'b0;
        #25.0;
        presetn = 1'b1;
        presetn_edge = pclk_edges;
        repeat (gap_cycles) @(posedge clk);
        #0.31;
        rst_n = 1'b0;
        #(width_ps / 1000.0);
        rst_n = 1'b1;
        release_edge = pclk_edges;
        released = 1'b1;
      end
      begin
        @(posedge presetn);
        do begin
          int start_edge;
          bit after_release;
          start_edge = pclk_edges;
          after_release = released;
          starved_expect = -1;
          reg_read(REG_STATUS, status);
          polls++;
          if (status[7] && synced_edge < 0) begin
            synced_edge = pclk_edges;
            synced_cycles_max = larger(synced_cycles_max, synced_edge - presetn_edge);
          end
          if (!status[7] && status !== ST_BUSY)
            fail($sformatf("%s: STATUS before SYNCED %s, expected the reset value", what, status_text(status)));
          if (after_release && synced_edge >= 0 && status[0] && !late &&
              start_edge - larger(release_edge, synced_edge) >= 12) begin
            fail($sformatf("%s: BUSY in a STATUS read that began %0d pclk edges after rst_n rose and %0d after SYNCED showed",
                           what, start_edge - release_edge, start_edge - synced_edge));
            late = 1'b1;
          end
          if (after_release && status[7] && !status[0])
            break;
        end while (polls < 40);
      end
    join

    idle = status[7] && !status[0];
    if (!idle) begin
      fail($sformatf("%s: STATUS %s after %0d reads, expected SYNCED without BUSY", what, status_text(status),
                     polls));
      return;
    end
    if ((status & mask) !== ST_SYNCED && (status & mask) !== (ST_SYNCED | ST_ABORTED))
      fail($sformatf("%s: STATUS %s, expected SYNCED, with or without ABORTED", what, status_text(status)));
    reg_check(REG_IRQ, {31'h0, status[5]}, {what, ": IRQ.DONE against ABORTED"});
    note($sformatf("%s: STATUS %s after %0d reads, SYNCED %0d pclk edges after presetn rose", what,
                   status_text(status), polls, synced_edge - presetn_edge));

    // Start the next job, whose settings presetn cleared
    load_case("tiles_1x1");
    response_edge = -1;
    if (finish) begin
      program_settings();
      start_job();
      await_done(1, {what, ", next job"}, seen);
      if (seen)
        finish_job(32'h0, {what, ", next job"}, mean_width);
      clear_irq();
    end else begin
      for (int i = 0; i <= SET_SCALE; i++)
        reg_write(REG_CUR_BASE + 12'(4 * i), settings[i]);
      start_job();
      status_check(ST_SYNCED | ST_BUSY, {what, ": STATUS in the cycle after the next start"});
    end
  endtask

  // rst_n while idle after a job, which changes no register
  task automatic idle_clk_reset(int index);
    string what;
    int width_ps;
    logic [31:0] status;
    logic [31:0] mask;
    width_ps = index % 2 ? sweep_pick(index, 19, 20, 900) : sweep_pick(index, 19, 1, 30) * 1000;
    what = $sformatf("rst_n for %0d ps while idle", width_ps);
    mask = revision_b ? ~ST_STARVED : '1;

    @(posedge clk);
    #(sweep_pick(index, 23, 2, 97) / 100.0);
    rst_n = 1'b0;
    #(width_ps / 1000.0);
    rst_n = 1'b1;
    repeat (12) begin
      starved_expect = -1;
      reg_read(REG_STATUS, status);
      if ((status & mask) !== (ST_SYNCED | ST_DONE))
        fail($sformatf("%s: STATUS %s, expected SYNCED and DONE as the job left them", what,
                       status_text(status)));
    end
    reg_check(REG_IRQ, 32'h0, {what, ": IRQ"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high", what));
    note($sformatf("%s: STATUS and IRQ unchanged", what));
  endtask

  // rst_n early in a job at many phases, then rst_n shortly after presetn
  task automatic test_handshake();
    bit idle;
    mem.configure(10, 40, 4, 24, 90, 90, 90, 10, 10, 1'b1);
    load_case("tiles_1x1");
    program_settings();
    for (int i = 0; i < 40; i++) begin
      early_clk_reset(i, i % 10 == 9, idle);
      if (!idle)
        return;
      if (i % 10 == 9)
        idle_clk_reset(i / 10);
    end

    load_case("tiles_1x1");
    start_job();
    for (int i = 0; i < 16; i++) begin
      presetn_then_clk_reset(i, i == 15, idle);
      if (!idle)
        return;
    end
  endtask

  // Split a list of test names at its commas
  function automatic void split_tests(string list, ref string names[$]);
    int first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Choose the run
  // A list of tests runs them in turn after one power-up, each with the memory's default settings.
  initial begin
    string names[$];
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($urandom(seed));
    $display("run %s, revision %s, seed %0d, clk period %0.3f ns", test, revision_b ? "B" : "A", seed, period_ns);

    mem.configure(10, 40, 4, 24, 90, 90, 90, 10, 10, 1'b1);
    power_up();
    split_tests(test, names);
    foreach (names[i]) begin
      mem.configure(10, 40, 4, 24, 90, 90, 90, 10, 10, 1'b1);
      mem.error_response = 2'b10;
      if (names.size() > 1)
        note($sformatf("test %s", names[i]));
      case (names[i])
        "workload":  test_workload();
        "tiles_1x1": run_case("tiles_1x1");
        "tiles_1x2": run_case("tiles_1x2");
        "tiles_3x3": run_case("tiles_3x3");
        "width16":   test_width16();
        "errors":    test_errors();
        "wr_error":  run_case("wr_error");
        "reset_clk": test_reset_clk();
        "reset_apb": test_reset_apb();
        "status":    test_status();
        "stalls":    test_stalls();
        "decerr":    test_decerr();
        "reset_short": test_reset_short();
        "handshake":   test_handshake();
        "floor":     if (revision_b) test_floor(); else fail("test floor needs a build for revision B");
        "starve":    if (revision_b) test_starve(); else fail("test starve needs a build for revision B");
        "deep":      if (revision_b) run_case("deep"); else fail("test deep needs a build for revision B");
        "first_plane": test_first_plane();
        default:     fail($sformatf("unknown test %s", names[i]));
      endcase
    end

    if (abort_cycles_max >= 0)
      $display("FIGURE abort_pclk_cycles %0d", abort_cycles_max);
    if (synced_cycles_max >= 0)
      $display("FIGURE synced_pclk_cycles %0d", synced_cycles_max);
    if (done_cycles_max >= 0)
      $display("FIGURE done_pclk_cycles %0d", done_cycles_max);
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
