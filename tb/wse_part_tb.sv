// Exuma-WSE partition port testbench

module wse_part_tb;

  localparam CUR_MAX = 8192;
  localparam AUX_MAX = 4096;
  localparam OUT_MAX = 2048;
  localparam PLANE_TOKENS = 192;
  localparam AUX_PLANE_TOKENS = 72;
  localparam PLANE_BLOCKS = 36;
  localparam INPUT_CREDITS = 8;
  localparam OUTPUT_CREDITS = 6;
  localparam STALL_CYCLES = 1200;
  localparam BUSY_TAIL = 4;
  localparam MIN_POINTS_PER_KCYCLE = 1980;

  // Settings words
  localparam SET_PART_INDEX = 0;
  localparam SET_TILES_X = 1;
  localparam SET_TILES_Y = 2;
  localparam SET_NZ = 3;
  localparam SET_SCALE = 4;
  localparam SET_VEL_SCALE = 5;
  localparam SET_COEF0 = 6;
  localparam SET_CUR_TOKENS = 11;
  localparam SET_AUX_TOKENS = 12;
  localparam SET_OUT_TOKENS = 13;
  localparam SET_PLANES = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 1.0;

  // Ports
  logic         cur_valid = 1'b0;
  logic [3:0]   cur_ur = '0;
  logic [3:0]   cur_uc = '0;
  logic [7:0]   cur_exp = '0;
  logic [255:0] cur_mant = '0;
  logic         cur_credit;
  logic         aux_valid = 1'b0;
  logic         aux_sel = 1'b0;
  logic [5:0]   aux_bidx = '0;
  logic [7:0]   aux_exp = '0;
  logic [255:0] aux_mant = '0;
  logic         aux_credit;
  logic         out_valid;
  logic [5:0]   out_bidx;
  logic [7:0]   out_exp;
  logic [4:0]   out_need;
  logic [255:0] out_mant;
  logic         out_credit = 1'b0;
  logic         cfg_start = 1'b0;
  logic [1:0]   cfg_part_index = '0;
  logic [7:0]   cfg_tiles_x = '0;
  logic [7:0]   cfg_tiles_y = '0;
  logic [11:0]  cfg_nz = '0;
  logic [7:0]   cfg_scale = '0;
  logic [7:0]   cfg_vel_scale = '0;
  logic [19:0]  cfg_coef [5];
  logic         sts_busy;
  logic         sts_starve;
  logic         sts_starve_tile;
  logic         sts_error;
  logic [3:0]   scan_out;

  initial foreach (cfg_coef[i]) cfg_coef[i] = '0;

  wse_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .cur_valid     (cur_valid),
    .cur_ur        (cur_ur),
    .cur_uc        (cur_uc),
    .cur_exp       (cur_exp),
    .cur_mant      (cur_mant),
    .cur_credit    (cur_credit),
    .aux_valid     (aux_valid),
    .aux_sel       (aux_sel),
    .aux_bidx      (aux_bidx),
    .aux_exp       (aux_exp),
    .aux_mant      (aux_mant),
    .aux_credit    (aux_credit),
    .out_valid     (out_valid),
    .out_bidx      (out_bidx),
    .out_exp       (out_exp),
    .out_need      (out_need),
    .out_mant      (out_mant),
    .out_credit    (out_credit),
    .cfg_start     (cfg_start),
    .cfg_part_index(cfg_part_index),
    .cfg_tiles_x   (cfg_tiles_x),
    .cfg_tiles_y   (cfg_tiles_y),
    .cfg_nz        (cfg_nz),
    .cfg_scale     (cfg_scale),
    .cfg_vel_scale (cfg_vel_scale),
    .cfg_coef0     (cfg_coef[0]),
    .cfg_coef1     (cfg_coef[1]),
    .cfg_coef2     (cfg_coef[2]),
    .cfg_coef3     (cfg_coef[3]),
    .cfg_coef4     (cfg_coef[4]),
    .sts_busy      (sts_busy),
    .sts_starve    (sts_starve),
    .sts_starve_tile (sts_starve_tile),
    .sts_error     (sts_error)
  );

  // Run state
  string        test;
  string        case_name;
  // Take revision B's cases in a build for revision B
`ifdef REVISION_B
  string        cases_root = "tests/cases/revb/part";
`else
  string        cases_root = "tests/cases/part";
`endif
  int           seed = 1;
  int           errors = 0;
  real          watchdog_us = 200.0;
  int           gap_pct = 10;
  int           credit_delay_max = 12;
  int           stall_token = 480;
  logic [31:0]  settings [16];
  logic [287:0] cur_tokens [CUR_MAX];
  logic [287:0] aux_tokens [AUX_MAX];
  logic [287:0] out_tokens [OUT_MAX];
  int           cur_count;
  int           aux_count;
  int           out_count;
  longint       cycle = 0;

  // Stream state, shared by the drivers and monitors
  int           cur_sent;
  int           aux_sent;
  int           cur_credits;
  int           aux_credits;
  int           cur_limit;
  int           aux_limit;
  bit           cur_stall;
  int           out_seen;
  int           out_outstanding;
  int           credit_owed;
  bit           check_outputs;
  bit           job_running;
  longint       start_cycle;
  longint       last_out_cycle;
  longint       last_credit_cycle;
  longint       first_plane_end_cycle;
  real          first_plane_end_ns;
  real          last_out_ns;
  int           starve_cycles;
  int           starve_in_stall;
  int           starve_tile_cycles;
  int           starve_tile_in_stall;
  int           tile_tokens;
  bit           steady_input;
  int           bad_keep_token = -1;
  logic [3:0]   bad_row;
  logic [3:0]   bad_column;
  int           bad_aux_token = -1;

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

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
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Load a case
  task automatic load_case(string name);
    string folder;
    folder = {cases_root, "/", name};
    foreach (settings[i]) settings[i] = 32'hDEC0_ADDE;
    $readmemh({folder, "/settings.hex"}, settings);
    foreach (settings[i])
      if (settings[i] == 32'hDEC0_ADDE)
        fail($sformatf("%s/settings.hex: word %0d missing", folder, i));
    cur_count = settings[SET_CUR_TOKENS];
    aux_count = settings[SET_AUX_TOKENS];
    out_count = settings[SET_OUT_TOKENS];
    if (cur_count > CUR_MAX || aux_count > AUX_MAX || out_count > OUT_MAX)
      fail($sformatf("%s: more tokens than the bench holds", name));
    foreach (cur_tokens[i]) cur_tokens[i] = 'x;
    foreach (aux_tokens[i]) aux_tokens[i] = 'x;
    foreach (out_tokens[i]) out_tokens[i] = 'x;
    $readmemh({folder, "/cur.hex"}, cur_tokens);
    $readmemh({folder, "/aux.hex"}, aux_tokens);
    $readmemh({folder, "/out.hex"}, out_tokens);
    if ($isunknown(cur_tokens[cur_count - 1]) || $isunknown(aux_tokens[aux_count - 1])
        || $isunknown(out_tokens[out_count - 1]))
      fail($sformatf("%s: token files shorter than settings.hex says", name));
    note($sformatf("case %s: partition %0d of %0dx%0d tiles, nz %0d, %0d planes computed, %0d/%0d/%0d tokens",
                   name, settings[SET_PART_INDEX], settings[SET_TILES_X], settings[SET_TILES_Y],
                   settings[SET_NZ], settings[SET_PLANES], cur_count, aux_count, out_count));
  endtask

  // Reset the partition and the bench's view of its credits
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    cur_valid = 1'b0;
    aux_valid = 1'b0;
    out_credit = 1'b0;
    cfg_start = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    cur_sent = 0;
    aux_sent = 0;
    cur_credits = INPUT_CREDITS;
    aux_credits = INPUT_CREDITS;
    cur_limit = 0;
    aux_limit = 0;
    cur_stall = 1'b0;
    out_seen = 0;
    out_outstanding = 0;
    credit_owed = 0;
    check_outputs = 1'b0;
    job_running = 1'b0;
    steady_input = 1'b0;
    tile_tokens = 0;
    bad_keep_token = -1;
    bad_aux_token = -1;
    repeat (4) @(negedge clk);
  endtask

  // Pulse cfg_start with the case's settings, or with one size field cleared
  task automatic start_job(int zero_field = -1);
    @(negedge clk);
    cfg_part_index = settings[SET_PART_INDEX][1:0];
    cfg_tiles_x = zero_field == SET_TILES_X ? 8'd0 : settings[SET_TILES_X][7:0];
    cfg_tiles_y = zero_field == SET_TILES_Y ? 8'd0 : settings[SET_TILES_Y][7:0];
    cfg_nz = zero_field == SET_NZ ? 12'd0 : settings[SET_NZ][11:0];
    cfg_scale = settings[SET_SCALE][7:0];
    cfg_vel_scale = settings[SET_VEL_SCALE][7:0];
    foreach (cfg_coef[i]) cfg_coef[i] = settings[SET_COEF0 + i][19:0];
    cfg_start = 1'b1;
    start_cycle = cycle;
    out_seen = 0;
    starve_cycles = 0;
    starve_in_stall = 0;
    starve_tile_cycles = 0;
    starve_tile_in_stall = 0;
    tile_tokens = 0;
    job_running = 1'b1;
    @(negedge clk);
    cfg_start = 1'b0;
  endtask

  // Drive the current-field tokens under credit
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && cur_credit === 1'b1) begin
        cur_credits++;
        if (cur_credits > INPUT_CREDITS)
          fail("cur_credit pulse for a token that was never sent");
      end
      cur_valid = 1'b0;
      if (rst_n && !cur_stall && cur_sent < cur_limit && cur_credits > 0 && $urandom_range(99) >= gap_pct) begin
        logic [287:0] token;
        token = cur_tokens[cur_sent];
        cur_valid = 1'b1;
        cur_ur = token[283:280];
        cur_uc = token[275:272];
        cur_exp = token[263:256];
        cur_mant = token[255:0];

        // Move one token of the plane to another place, changing the plane's kept count
        if (cur_sent == bad_keep_token) begin
          cur_ur = bad_row;
          cur_uc = bad_column;
        end
        cur_sent++;
        cur_credits--;
      end
    end
  end

  // Drive the previous-field and velocity tokens under credit
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && aux_credit === 1'b1) begin
        aux_credits++;
        if (aux_credits > INPUT_CREDITS)
          fail("aux_credit pulse for a token that was never sent");
      end
      aux_valid = 1'b0;
      if (rst_n && aux_sent < aux_limit && aux_credits > 0 && $urandom_range(99) >= gap_pct) begin
        logic [287:0] token;
        token = aux_tokens[aux_sent];
        aux_valid = 1'b1;
        aux_sel = token[280];
        aux_bidx = token[277:272];
        aux_exp = token[263:256];
        aux_mant = token[255:0];
        if (aux_sent == bad_aux_token)
          aux_sel = ~aux_sel;
        aux_sent++;
        aux_credits--;
      end
    end
  end

  // Take the output tokens and return their credits late
  initial begin
    forever begin
      @(negedge clk);
      out_credit = 1'b0;
      if (rst_n && credit_owed > 0 && $urandom_range(credit_delay_max) == 0) begin
        out_credit = 1'b1;
        credit_owed--;
        last_credit_cycle = cycle;
      end
      if (rst_n && out_valid === 1'b1) begin
        out_outstanding++;
        credit_owed++;
        last_out_cycle = cycle;
        last_out_ns = $realtime;
        if (out_seen == 35) begin
          first_plane_end_cycle = cycle;
          first_plane_end_ns = $realtime;
        end
        if (out_outstanding > OUTPUT_CREDITS)
          fail($sformatf("output token with %0d already outstanding, beyond the %0d credits",
                         out_outstanding - 1, OUTPUT_CREDITS));
        if (!job_running)
          fail("output token outside a job");
        else if (check_outputs) begin
          if (out_seen >= out_count)
            fail($sformatf("output token %0d, beyond the %0d expected", out_seen, out_count));
          else
            check_output(out_tokens[out_seen], out_seen);
        end
        out_seen++;
      end
      if (out_credit)
        out_outstanding--;
    end
  end

  function automatic void check_output(logic [287:0] expected, int index);
    if (out_bidx !== expected[285:280] || out_exp !== expected[263:256] || out_need !== expected[276:272]
        || out_mant !== expected[255:0]) begin
      fail($sformatf("output token %0d (plane %0d): block %0d exp %0d need %0d, expected block %0d exp %0d need %0d",
                     index, index / 36, out_bidx, out_exp, out_need, expected[285:280], expected[263:256],
                     expected[276:272]));
      if (out_mant !== expected[255:0])
        $display("  got      %064h\n  expected %064h", out_mant, expected[255:0]);
    end
  endfunction

  // Watch busy, starve and error
  bit busy_expected;
  bit error_allowed;

  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n)
        continue;
      if (sts_starve === 1'b1) begin
        starve_cycles++;
        if (cur_stall)
          starve_in_stall++;
        if (sts_busy !== 1'b1)
          fail("sts_starve high while sts_busy is low");
      end

      // Allow a tile starve from the tile's first output token to the first token of its last plane
      // Tokens are counted here rather than in the output process, so that both see the same cycle.
      if (sts_starve_tile === 1'b1) begin
        starve_tile_cycles++;
        if (cur_stall)
          starve_tile_in_stall++;
        if (sts_starve !== 1'b1)
          fail("sts_starve_tile high while sts_starve is low");
        if (tile_tokens == 0 || tile_tokens > tile_length() - PLANE_BLOCKS)
          fail($sformatf("sts_starve_tile high outside a tile's computation, %0d of the tile's %0d tokens out",
                         tile_tokens, tile_length()));
      end
      if (steady_input && sts_starve === 1'b1 && tile_tokens > 0)
        fail($sformatf("sts_starve high in the middle of a tile whose input never gaps, %0d of %0d tokens out",
                       tile_tokens, tile_length()));
      if (out_valid === 1'b1)
        tile_tokens = tile_tokens + 1 == tile_length() ? 0 : tile_tokens + 1;

      if (sts_error !== 1'b0 && !error_allowed)
        fail("sts_error raised in a job without a fault");
      if (busy_expected && sts_busy !== 1'b1)
        fail("sts_busy low before the job's last output token");
      if (!job_running && sts_busy !== 1'b0)
        fail("sts_busy high outside a job");
      if ($isunknown({cur_credit, aux_credit, out_valid, sts_busy, sts_starve, sts_starve_tile, sts_error}))
        fail("unknown value on a control output");
    end
  end

  function automatic int tile_length();
    return PLANE_BLOCKS * settings[SET_NZ];
  endfunction

  // Tell whether a hold of the current field from the given token on stops the lanes inside a tile
  // Plane z of a tile needs the current field up to plane z + 4, so the lanes wait four planes before the
  // held one, and that is the tile's first plane unless the held plane is its sixth or later.
  function automatic bit hold_in_tile(int token);
    int plane;
    int group;
    int groups_x;
    int column;
    int row;
    plane = token / PLANE_TOKENS;
    group = plane / settings[SET_NZ];
    groups_x = (settings[SET_TILES_X] + 1) / 2;
    column = 2 * (group % groups_x) + settings[SET_PART_INDEX][0];
    row = 2 * (group / groups_x) + settings[SET_PART_INDEX][1];
    return plane % settings[SET_NZ] > 4 && column < settings[SET_TILES_X] && row < settings[SET_TILES_Y];
  endfunction

  // Run one job to its end and check everything that it returns
  task automatic run_job(string what, bit stall = 1'b0);
    longint deadline;
    start_job();
    check_outputs = 1'b1;
    cur_limit = cur_count;
    aux_limit = aux_count;
    steady_input = gap_pct == 0 && !stall;
    repeat (2) @(negedge clk);
    busy_expected = 1'b1;

    // Hold the current field back
    if (stall) begin
      bit in_tile;
      string where;
      in_tile = hold_in_tile(stall_token);
      where = in_tile ? "inside a tile" : "before a tile's first plane";
      wait (cur_sent >= stall_token);
      cur_stall = 1'b1;
      repeat (STALL_CYCLES) @(negedge clk);
      cur_stall = 1'b0;
      note($sformatf("%s: current field held for %0d cycles at token %0d, %s, %0d starve cycles in it, %0d in the tile",
                     what, STALL_CYCLES, stall_token, where, starve_in_stall, starve_tile_in_stall));
      if (starve_in_stall == 0)
        fail("sts_starve never rose while the lanes waited for the current field");
      if (in_tile && starve_tile_in_stall == 0)
        fail("sts_starve_tile never rose while the lanes waited inside a tile");
      if (!in_tile && starve_tile_in_stall != 0)
        fail("sts_starve_tile rose while the lanes waited for a tile's first planes");
    end

    // Wait for the last output token
    deadline = cycle + 40 * cur_count + 2000 * settings[SET_PLANES] + 20000;
    while (out_seen < out_count && cycle < deadline)
      @(negedge clk);
    if (out_seen < out_count)
      fail($sformatf("%s: %0d of %0d output tokens after %0d cycles", what, out_seen, out_count,
                     cycle - start_cycle));

    // Check that busy falls once the top has taken the last token and returned its credit
    while (credit_owed > 0)
      @(negedge clk);
    busy_expected = 1'b0;
    begin
      int waited = 0;
      while (sts_busy !== 1'b0 && waited < BUSY_TAIL) begin
        @(negedge clk);
        waited++;
      end
      if (sts_busy !== 1'b0)
        fail($sformatf("%s: sts_busy still high %0d cycles after the last output credit", what, BUSY_TAIL));
      else
        note($sformatf("%s: sts_busy fell %0d cycles after the last output credit, %0d after the last token",
                       what, cycle - last_credit_cycle, cycle - last_out_cycle));
    end
    wait_credits(what);
    job_running = 1'b0;
    steady_input = 1'b0;
    note($sformatf("%s: %0d output tokens in %0d cycles, %0d starve cycles, %0d of them inside a tile", what,
                   out_seen, last_out_cycle - start_cycle, starve_cycles, starve_tile_cycles));
  endtask

  // Check that every input credit comes back and every output credit is returned
  task automatic wait_credits(string what);
    repeat (64) @(negedge clk);
    if (cur_sent != cur_limit || aux_sent != aux_limit)
      fail($sformatf("%s: %0d of %0d current and %0d of %0d aux tokens sent", what, cur_sent, cur_limit,
                     aux_sent, aux_limit));
    if (cur_credits != INPUT_CREDITS || aux_credits != INPUT_CREDITS)
      fail($sformatf("%s: %0d current and %0d aux credits back, expected %0d each", what, cur_credits,
                     aux_credits, INPUT_CREDITS));
    while (credit_owed > 0)
      @(negedge clk);
    repeat (200) @(negedge clk);
    if (out_outstanding != 0)
      fail($sformatf("%s: %0d output credits unaccounted", what, out_outstanding));
  endtask

  // Wait up to a limit for sts_error
  task automatic expect_error(string what, int limit);
    int waited = 0;
    while (sts_error !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sts_error !== 1'b1)
      fail($sformatf("no sts_error within %0d cycles of %s", limit, what));
    else
      note($sformatf("sts_error %0d cycles after %s", waited, what));
  endtask

  // Run the job at full rate and report its throughput
  // The window starts at the last token of the first plane, so that filling the brick buffer stays out of it.
  task automatic test_workload();
    longint window;
    longint rate;
    run_job(case_name);
    window = last_out_cycle - first_plane_end_cycle;
    if (out_count <= 36 || window <= 0) begin
      fail($sformatf("workload: case %s has no output after its first plane", case_name));
      return;
    end
    rate = (16 * (out_count - 36) * 1000) / window;
    if (rate < MIN_POINTS_PER_KCYCLE)
      fail($sformatf("workload: %0d points a kcycle, below %0d", rate, MIN_POINTS_PER_KCYCLE));
    $display("FIGURE points_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", last_out_cycle - start_cycle);
    $display("FIGURE starve_cycles %0d", starve_cycles);
    $display("FIGURE load_start_ns %0d", longint'(first_plane_end_ns));
    $display("FIGURE load_end_ns %0d", longint'(last_out_ns));
  endtask

  // Faults at the ports
  task automatic test_errors();
    int waited;

    // Send stray tokens with no job
    error_allowed = 1'b1;
    cur_limit = 3;
    aux_limit = 2;
    expect_error("stray tokens outside a job", 40);
    repeat (40) @(negedge clk);
    if (cur_credits != INPUT_CREDITS || aux_credits != INPUT_CREDITS)
      fail($sformatf("stray tokens: %0d current and %0d aux credits back", cur_credits, aux_credits));
    if (out_seen != 0)
      fail("stray tokens made output tokens");

    // Start with each size zero, which clears the error and ends the job at once
    for (int field = SET_TILES_X; field <= SET_NZ; field++) begin
      start_job(field);
      repeat (4) @(negedge clk);
      if (sts_error !== 1'b0)
        fail($sformatf("sts_error not cleared by a start (size word %0d zero)", field));
      error_allowed = 1'b0;
      waited = 0;
      while (sts_busy !== 1'b0 && waited < 16) begin
        @(negedge clk);
        waited++;
      end
      if (sts_busy !== 1'b0)
        fail($sformatf("sts_busy still high 20 cycles after a start with size word %0d zero", field));
      job_running = 1'b0;
      repeat (100) @(negedge clk);
      if (out_seen != 0)
        fail("a job with a zero size made output tokens");
      error_allowed = 1'b1;
    end
    note("zero-size starts checked");

    // Send a plane with one kept token too few, then one too many
    for (int pass = 0; pass < 2; pass++) begin
      apply_reset();
      error_allowed = 1'b0;
      start_job();
      repeat (4) @(negedge clk);
      error_allowed = 1'b1;
      bad_keep_token = find_token(PLANE_TOKENS, pass == 0);
      find_place(pass != 0);
      cur_limit = 2 * PLANE_TOKENS;
      aux_limit = aux_count;
      wait (cur_sent >= 2 * PLANE_TOKENS);
      expect_error($sformatf("a plane with %0d kept tokens", pass == 0 ? 59 : 61), 2000);
    end

    // Send a plane with 35 velocity tokens
    apply_reset();
    error_allowed = 1'b0;
    start_job();
    repeat (4) @(negedge clk);
    error_allowed = 1'b1;
    bad_aux_token = 5;
    while (bad_aux_token < AUX_PLANE_TOKENS && aux_tokens[bad_aux_token][280] !== 1'b1)
      bad_aux_token++;
    cur_limit = cur_count;
    aux_limit = AUX_PLANE_TOKENS;
    wait (aux_sent >= AUX_PLANE_TOKENS);
    expect_error("a plane with 37 previous-field and 35 velocity tokens", 4000);

    // Send aux tokens until the buffer stops them two planes ahead, then one without a credit
    apply_reset();
    error_allowed = 1'b0;
    start_job();
    repeat (4) @(negedge clk);
    aux_limit = 2 * AUX_PLANE_TOKENS + INPUT_CREDITS;
    wait (aux_sent >= aux_limit);
    repeat (100) @(negedge clk);
    if (aux_credits != 0)
      fail($sformatf("%0d aux credits back while the buffer for a third plane is not free", aux_credits));
    if (sts_error !== 1'b0)
      fail("sts_error before any token came without a credit");
    error_allowed = 1'b1;
    @(negedge clk);
    aux_valid = 1'b1;
    aux_sel = 1'b0;
    aux_bidx = 6'd0;
    @(negedge clk);
    aux_valid = 1'b0;
    expect_error("an aux token without a credit", 20);

    // Run a clean job after the faults
    apply_reset();
    error_allowed = 1'b0;
    if (sts_error !== 1'b0 || sts_busy !== 1'b0)
      fail("sts_error or sts_busy high after reset");
    run_job("job after the faults");
  endtask

  // Find a token of the given plane whose place the partition keeps or drops
  function automatic int find_token(int first, bit kept);
    int index;
    for (index = first; index < first + PLANE_TOKENS; index++)
      if (keeps(cur_tokens[index][283:280], cur_tokens[index][275:272]) == kept)
        return index;
    return first;
  endfunction

  // Find a union place, not a corner of the union, that the partition keeps or drops
  function automatic void find_place(bit kept);
    for (int row = 0; row < 14; row++)
      for (int column = 0; column < 14; column++)
        if (!((row == 0 || row == 13) && (column == 0 || column == 13)) && keeps(row, column) == kept) begin
          bad_row = row;
          bad_column = column;
          return;
        end
  endfunction

  // Partition p keeps union columns 6 p[0] to 6 p[0] + 7 and rows 6 (1 - p[1]) to 6 (1 - p[1]) + 7 but their corners
  function automatic bit keeps(logic [3:0] row, logic [3:0] column);
    int first_row;
    int first_column;
    bit row_edge;
    bit column_edge;
    first_row = settings[SET_PART_INDEX][1] ? 0 : 6;
    first_column = settings[SET_PART_INDEX][0] ? 6 : 0;
    if (row < first_row || row > first_row + 7 || column < first_column || column > first_column + 7)
      return 1'b0;
    row_edge = row == first_row || row == first_row + 7;
    column_edge = column == first_column || column == first_column + 7;
    return !(row_edge && column_edge);
  endfunction

  // Choose the run
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "job";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test == "workload" ? "load" : "walk";

    // Hold nothing back in the workload
    if (test == "workload") begin
      gap_pct = 0;
      credit_delay_max = 0;
    end

    // Send every input token at once and return output credits late
    if (test == "paused") begin
      gap_pct = 0;
      credit_delay_max = 40;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("credit_delay_max=%d", credit_delay_max));
    void'($value$plusargs("stall_token=%d", stall_token));
    void'($urandom(seed));
    busy_expected = 1'b0;
    error_allowed = 1'b0;
    $display("run %s, case %s, seed %0d, clk period %0.3f ns", test, case_name, seed, period_ns);

    load_case(case_name);
    apply_reset();
    case (test)
      "job":      run_job(case_name, 1'b1);
      "workload": test_workload();
      "paused":   run_job(case_name);
      "errors":   test_errors();
      default:  fail($sformatf("unknown test %s", test));
    endcase

    $display("run %s: %0d errors, %0.1f us simulated", test, errors, $realtime / 1.0e3);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
