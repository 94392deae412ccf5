// AXI4 subordinate memory for the testbench

module wse_axi_mem
  import wse_tb_pkg::*;
#(
  parameter int MAX_BEATS = 131072,
  parameter int MAX_ERRORS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [255:0] MISSING = {8{32'hDEC0_ADDE}};

  // Image and expected image
  logic [255:0] mem [0:MAX_BEATS-1];
  logic [255:0] expected [0:MAX_BEATS-1];
  logic [31:0]  image_base;
  int           image_beats;

  // Field layout of the job
  logic [31:0]  field_base [4];
  int           field_records;
  int           tiles_x;
  int           tiles_y;
  int           groups_x;
  int           group_count;

  // Error injection lists
  logic [31:0]  read_error_addr [MAX_ERRORS];
  logic [31:0]  write_error_addr [MAX_ERRORS];
  int           read_error_count;
  int           write_error_count;

  // Timing knobs
  int read_latency_min = 20;
  int read_latency_max = 40;
  int write_latency_min = 8;
  int write_latency_max = 16;
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int r_gap_pct = 0;
  int b_gap_pct = 0;
  bit interleave = 1'b1;
  logic [1:0] error_response = SLVERR;

  // One late record: the data beats of its current-field record, and its previous-field and velocity records
  int late_record = -1;
  int late_cycles = 0;

  // Statistics
  longint cycle;
  int     errors;
  int     read_beats;
  int     read_beats_by_id [4];
  int     write_beats;
  int     read_bursts;
  int     write_bursts;
  int     read_error_responses;
  int     write_error_responses;
  longint first_write_cycle;
  longint last_write_cycle;
  longint last_response_cycle;
  longint first_read_cycle;
  longint late_last_cycle;
  longint late_write_cycle;
  longint traffic_hash;
  longint group_first_write [];
  int     table_writes [];
  int     data_bursts_open [];
  bit     table_written [];
  int     reported;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] addr;
    int          len;
    int          beat;
    longint      due;
    bit          late;
  } read_burst_t;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] addr;
    int          len;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    longint       cycle;
  } write_beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [1:0]  resp;
    longint      due;
    int          record;
  } response_t;

  read_burst_t  read_queue [$];
  write_burst_t write_queue [$];
  write_beat_t  beat_queue [$];
  response_t    response_queue [$];
  int           write_beat_index;
  int           edges_after_release;
  int           edges_in_reset;
  int           request_edges;
  int           aw_accepted;
  int           w_finished;
  int           read_slot;
  bit           read_open;

  // Outputs, computed on the clock edge and driven a little after it
  logic         arready_n;
  logic         awready_n;
  logic         wready_n;
  logic         rvalid_n;
  logic [3:0]   rid_n;
  logic [255:0] rdata_n;
  logic [1:0]   rresp_n;
  logic         rlast_n;
  logic         bvalid_n;
  logic [3:0]   bid_n;
  logic [1:0]   bresp_n;
  logic         arready_q;
  logic         awready_q;
  logic         wready_q;
  logic         rvalid_q;
  logic [3:0]   rid_q;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         bvalid_q;
  logic [3:0]   bid_q;
  logic [1:0]   bresp_q;

  // Previous cycle's requests, for the stability checks
  logic         ar_held;
  logic [3:0]   ar_held_id;
  logic [31:0]  ar_held_addr;
  logic [7:0]   ar_held_len;
  logic         aw_held;
  logic [3:0]   aw_held_id;
  logic [31:0]  aw_held_addr;
  logic [7:0]   aw_held_len;
  logic         w_held;
  logic [255:0] w_held_data;
  logic         w_held_last;

  assign axi_arready = arready_q & rst_n;
  assign axi_awready = awready_q & rst_n;
  assign axi_wready  = wready_q & rst_n;
  assign axi_rvalid  = rvalid_q & rst_n;
  assign axi_rid     = rid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;
  assign axi_rlast   = rlast_q;
  assign axi_bvalid  = bvalid_q & rst_n;
  assign axi_bid     = bid_q;
  assign axi_bresp   = bresp_q;

  function automatic void fail(string message);
    errors++;
    if (reported < 40)
      $display("ERROR %0.1f ns axi: %s", $realtime, message);
    else if (reported == 40)
      $display("ERROR axi: further errors not printed");
    reported++;
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  // Load a case
  task automatic load(string case_dir, logic [31:0] settings [32]);
    string path;
    logic [31:0] list [MAX_ERRORS];

    image_base = settings[SET_IMG_BASE];
    image_beats = settings[SET_IMG_BEATS];
    if (image_beats <= 0 || image_beats > MAX_BEATS)
      fail($sformatf("image of %0d beats does not fit the model (%0d)", image_beats, MAX_BEATS));
    if (image_base[10:0] != 0)
      fail($sformatf("image base 0x%08h is not 2 KiB aligned", image_base));

    // Fill with a marker to find lines that the files lack
    for (int i = 0; i < image_beats; i++) begin
      mem[i] = MISSING;
      expected[i] = MISSING;
    end
    path = {case_dir, "/mem_in.hex"};
    $readmemh(path, mem, 0, image_beats - 1);
    path = {case_dir, "/mem_out.hex"};
    $readmemh(path, expected, 0, image_beats - 1);
    for (int i = 0; i < image_beats; i++) begin
      if (mem[i] == MISSING || expected[i] == MISSING) begin
        fail($sformatf("%s: image beat %0d missing from mem_in.hex or mem_out.hex", case_dir, i));
        break;
      end
    end

    read_error_count = settings[SET_RD_ERRS];
    write_error_count = settings[SET_WR_ERRS];
    if (read_error_count > MAX_ERRORS || write_error_count > MAX_ERRORS)
      fail("too many error entries for the model");
    for (int i = 0; i < MAX_ERRORS; i++)
      list[i] = MISSING[31:0];
    path = {case_dir, "/rd_err.hex"};
    $readmemh(path, list);
    for (int i = 0; i < MAX_ERRORS; i++)
      read_error_addr[i] = list[i];
    for (int i = 0; i < MAX_ERRORS; i++)
      list[i] = MISSING[31:0];
    path = {case_dir, "/wr_err.hex"};
    $readmemh(path, list);
    for (int i = 0; i < MAX_ERRORS; i++)
      write_error_addr[i] = list[i];
    for (int i = 0; i < read_error_count; i++)
      if (read_error_addr[i] == MISSING[31:0])
        fail($sformatf("%s/rd_err.hex has fewer than %0d entries", case_dir, read_error_count));
    for (int i = 0; i < write_error_count; i++)
      if (write_error_addr[i] == MISSING[31:0])
        fail($sformatf("%s/wr_err.hex has fewer than %0d entries", case_dir, write_error_count));

    for (int i = 0; i < 4; i++)
      field_base[i] = settings[i];
    tiles_x = settings[SET_GEOMETRY][7:0];
    tiles_y = settings[SET_GEOMETRY][15:8];
    field_records = tiles_x * tiles_y * settings[SET_GEOMETRY][27:16];
    groups_x = (tiles_x + 1) / 2;
    group_count = groups_x * ((tiles_y + 1) / 2);
    group_first_write = new[group_count > 0 ? group_count : 1];
    table_writes = new[field_records > 0 ? field_records : 1];
    data_bursts_open = new[field_records > 0 ? field_records : 1];
    table_written = new[field_records > 0 ? field_records : 1];
    clear_statistics();
    $display("axi: loaded %s, %0d beats at 0x%08h, %0d read and %0d write error entries",
             case_dir, image_beats, image_base, read_error_count, write_error_count);
  endtask

  task automatic configure(int read_min, int read_max, int write_min, int write_max,
                           int ar_pct, int aw_pct, int w_pct, int r_gap, int b_gap, bit mix);
    read_latency_min = read_min;
    read_latency_max = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
    ar_ready_pct = ar_pct;
    aw_ready_pct = aw_pct;
    w_ready_pct = w_pct;
    r_gap_pct = r_gap;
    b_gap_pct = b_gap;
    interleave = mix;
    late_record = -1;

    // Let a run override the test's choice
    void'($value$plusargs("interleave=%d", interleave));
    void'($value$plusargs("r_gap_pct=%d", r_gap_pct));
    void'($value$plusargs("read_latency_max=%d", read_latency_max));
  endtask

  function automatic void clear_statistics();
    read_beats = 0;
    write_beats = 0;
    read_bursts = 0;
    write_bursts = 0;
    read_error_responses = 0;
    write_error_responses = 0;
    first_write_cycle = -1;
    last_write_cycle = -1;
    last_response_cycle = -1;
    first_read_cycle = -1;
    late_last_cycle = -1;
    late_write_cycle = -1;
    traffic_hash = 0;
    for (int i = 0; i < 4; i++)
      read_beats_by_id[i] = 0;
    foreach (group_first_write[i])
      group_first_write[i] = -1;
    foreach (table_writes[i])
      table_writes[i] = 0;
    clear_record_order();
  endfunction

  function automatic void clear_record_order();
    foreach (data_bursts_open[i])
      data_bursts_open[i] = 0;
    foreach (table_written[i])
      table_written[i] = 1'b0;
  endfunction

  function automatic int tables_written();
    int count = 0;
    foreach (table_writes[i])
      if (table_writes[i] > 0)
        count++;
    return count;
  endfunction

  function automatic int outstanding();
    return read_queue.size() + write_queue.size() + beat_queue.size() + response_queue.size();
  endfunction

  // Address decoding
  function automatic bit in_image(logic [31:0] addr);
    return addr >= image_base && (addr - image_base) / 32 < image_beats;
  endfunction

  function automatic bit in_field(int field, logic [31:0] addr);
    longint offset;
    offset = longint'(addr) - longint'(field_base[field]);
    return offset >= 0 && offset < longint'(field_records) * 2048;
  endfunction

  function automatic string place(int field, logic [31:0] addr);
    int record;
    int z;
    int ty;
    int tx;
    if (!in_field(field, addr) || tiles_x == 0 || tiles_y == 0)
      return $sformatf("0x%08h", addr);
    record = (addr - field_base[field]) / 2048;
    z = record / (tiles_x * tiles_y);
    ty = (record / tiles_x) % tiles_y;
    tx = record % tiles_x;
    return $sformatf("0x%08h (z %0d ty %0d tx %0d beat %0d)", addr, z, ty, tx, addr[10:5]);
  endfunction

  function automatic int field_of_id(logic [3:0] id);
    case (id)
      4'd1: return 1;
      4'd2: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit listed(logic [31:0] addr, bit is_write);
    if (is_write) begin
      for (int i = 0; i < write_error_count; i++)
        if (write_error_addr[i] == addr)
          return 1'b1;
    end else begin
      for (int i = 0; i < read_error_count; i++)
        if (read_error_addr[i] == addr)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check a burst request
  function automatic void check_burst(string channel, logic [3:0] id, logic [31:0] addr,
                                      logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (size != 3'd5)
      fail($sformatf("%s size %0d, not 5", channel, size));
    if (burst != 2'd1)
      fail($sformatf("%s burst type %0d, not INCR", channel, burst));
    if (len > 8'd63)
      fail($sformatf("%s length %0d beats exceeds 64", channel, len + 1));
    if (addr[4:0] != 0)
      fail($sformatf("%s address 0x%08h not beat aligned", channel, addr));
    if ({1'b0, addr[10:5]} + len > 7'd63)
      fail($sformatf("%s at 0x%08h of %0d beats crosses its 2 KiB slot", channel, addr, len + 1));
    if (!in_image(addr) || !in_image(addr + 32 * len))
      fail($sformatf("%s id %0d at 0x%08h of %0d beats leaves the image", channel, id, addr, len + 1));
  endfunction

  // Fold each handshake into a hash of the job's traffic, by channel and by its cycle counted from the
  // first read request, so that two jobs compare equal only if every transfer came at the same cycle
  function automatic void note_handshake(int channel);
    if (first_read_cycle < 0)
      return;
    traffic_hash = traffic_hash * 1000003 + (cycle - first_read_cycle) * 8 + channel;
  endfunction

  function automatic bit late_read(int field, logic [31:0] addr);
    if (late_record < 0 || !in_field(field, addr) || (addr - field_base[field]) / 2048 != late_record)
      return 1'b0;
    return field != 0 || addr[10:5] != 0;
  endfunction

  function automatic void accept_read();
    read_burst_t request;
    int field;
    check_burst("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    if (axi_arid > 4'd3)
      fail($sformatf("AR id %0d is not one of the four stream IDs", axi_arid));
    if (axi_arid == 4'd3 && axi_araddr[10:5] == 6'd0)
      fail($sformatf("AR id 3 reads the width table at %s, which is no side run", place(0, axi_araddr)));
    field = field_of_id(axi_arid);
    if (field_records > 0 && (!in_field(field, axi_araddr) || !in_field(field, axi_araddr + 32 * axi_arlen)))
      fail($sformatf("AR id %0d at 0x%08h of %0d beats is outside field %0d", axi_arid, axi_araddr,
                     axi_arlen + 1, field));
    request.id = axi_arid;
    request.addr = axi_araddr;
    request.len = axi_arlen;
    request.beat = 0;
    request.due = cycle + read_latency_min + $urandom_range(read_latency_max - read_latency_min);
    request.late = late_read(field, axi_araddr);
    if (request.late)
      request.due = cycle + late_cycles;
    read_queue.push_back(request);
    read_bursts++;
    if (first_read_cycle < 0)
      first_read_cycle = cycle;
    note_handshake(0);
  endfunction

  function automatic void accept_write_address();
    write_burst_t request;
    check_burst("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    if (axi_awid != 4'd0)
      fail($sformatf("AW id %0d, not 0", axi_awid));
    if (field_records > 0 && (!in_field(3, axi_awaddr) || !in_field(3, axi_awaddr + 32 * axi_awlen)))
      fail($sformatf("AW at 0x%08h of %0d beats is outside the output field", axi_awaddr, axi_awlen + 1));
    request.id = axi_awid;
    request.addr = axi_awaddr;
    request.len = axi_awlen;
    write_queue.push_back(request);
    write_bursts++;

    // The table beat goes last, once every data burst of its record has its response
    if (field_records > 0 && in_field(3, axi_awaddr)) begin
      int record;
      record = (axi_awaddr - field_base[3]) / 2048;
      if (axi_awaddr[10:5] == 0) begin
        if (axi_awlen != 0)
          fail($sformatf("table beat written in one burst with data beats at %s", place(3, axi_awaddr)));
        if (data_bursts_open[record] > 0)
          fail($sformatf("table written with %0d data bursts of its record unacknowledged at %s",
                         data_bursts_open[record], place(3, axi_awaddr)));
        table_written[record] = 1'b1;
      end else begin
        if (table_written[record])
          fail($sformatf("data burst after the record's table at %s", place(3, axi_awaddr)));
        data_bursts_open[record]++;
      end
    end
  endfunction

  // Store a write beat once its address is known
  function automatic void retire_write_beat();
    write_beat_t beat;
    write_burst_t request;
    logic [31:0] addr;
    int index;
    int record;
    int group;
    response_t response;

    beat = beat_queue.pop_front();
    request = write_queue[0];
    addr = request.addr + 32 * write_beat_index;
    if (beat.strb != '1)
      fail($sformatf("W strobes 0x%08h at %s", beat.strb, place(3, addr)));
    if (beat.last != (write_beat_index == request.len))
      fail($sformatf("W last %0d at beat %0d of a %0d-beat burst at %s", beat.last, write_beat_index,
                     request.len + 1, place(3, request.addr)));

    if (in_image(addr)) begin
      index = (addr - image_base) / 32;
      for (int i = 0; i < 32; i++)
        if (beat.strb[i])
          mem[index][8*i +: 8] = beat.data[8*i +: 8];
    end

    if (field_records > 0 && in_field(3, addr)) begin
      record = (addr - field_base[3]) / 2048;
      group = (((record / tiles_x) % tiles_y) / 2) * groups_x + (record % tiles_x) / 2;
      if (group_first_write[group] < 0 || beat.cycle < group_first_write[group])
        group_first_write[group] = beat.cycle;
      if (addr[10:5] == 0)
        table_writes[record]++;
    end
    if (first_write_cycle < 0 || beat.cycle < first_write_cycle)
      first_write_cycle = beat.cycle;
    if (beat.cycle > last_write_cycle)
      last_write_cycle = beat.cycle;

    if (write_beat_index == request.len) begin
      void'(write_queue.pop_front());
      write_beat_index = 0;
      response.id = request.id;
      response.record = -1;
      if (field_records > 0 && in_field(3, request.addr) && request.addr[10:5] != 0)
        response.record = (request.addr - field_base[3]) / 2048;
      response.resp = listed(request.addr, 1'b1) ? error_response : OKAY;
      response.due = cycle + write_latency_min + $urandom_range(write_latency_max - write_latency_min);
      response_queue.push_back(response);
    end else begin
      write_beat_index++;
    end
  endfunction

  // Choose the next read beat
  function automatic void next_read_beat();
    int choices [$];
    bit seen [16];
    read_burst_t burst;
    logic [31:0] addr;
    int pick;

    rvalid_n = 1'b0;
    if (!chance(100 - r_gap_pct))
      return;
    foreach (seen[i])
      seen[i] = 1'b0;
    foreach (read_queue[i]) begin
      if (!seen[read_queue[i].id]) begin
        seen[read_queue[i].id] = 1'b1;
        if (read_queue[i].due <= cycle)
          choices.push_back(i);
      end
    end
    if (!interleave && read_open)
      pick = read_slot;
    else if (choices.size() == 0)
      return;
    else
      pick = interleave ? choices[$urandom_range(choices.size() - 1)] : choices[0];
    burst = read_queue[pick];
    addr = burst.addr + 32 * burst.beat;
    read_slot = pick;
    rvalid_n = 1'b1;
    rid_n = burst.id;
    rdata_n = in_image(addr) ? mem[(addr - image_base) / 32] : '0;
    rresp_n = listed(addr, 1'b0) ? error_response : OKAY;
    rlast_n = burst.beat == burst.len;
  endfunction

  function automatic void next_response();
    bvalid_n = 1'b0;
    if (response_queue.size() == 0 || response_queue[0].due > cycle || !chance(100 - b_gap_pct))
      return;
    bvalid_n = 1'b1;
    bid_n = response_queue[0].id;
    bresp_n = response_queue[0].resp;
  endfunction

  // Protocol checks on the manager's held requests
  function automatic void check_stable();
    if (ar_held && (!axi_arvalid || axi_arid != ar_held_id || axi_araddr != ar_held_addr || axi_arlen != ar_held_len))
      fail("AR request changed or dropped before arready");
    if (aw_held && (!axi_awvalid || axi_awid != aw_held_id || axi_awaddr != aw_held_addr || axi_awlen != aw_held_len))
      fail("AW request changed or dropped before awready");
    if (w_held && (!axi_wvalid || axi_wdata != w_held_data || axi_wlast != w_held_last))
      fail("W beat changed or dropped before wready");
  endfunction

  // Check the tied outputs in every cycle, valid or not
  function automatic void check_tied();
    if (axi_arsize != 3'd5 || axi_arburst != 2'd1)
      fail($sformatf("AR size %0d burst %0d, not the tied 5 and INCR", axi_arsize, axi_arburst));
    if (axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awid != 4'd0)
      fail($sformatf("AW size %0d burst %0d id %0d, not the tied 5, INCR and 0", axi_awsize, axi_awburst,
                     axi_awid));
    if (axi_wstrb != '1)
      fail($sformatf("W strobes 0x%08h, not the tied all ones", axi_wstrb));
  endfunction

  // Edges after rst_n rises at which every valid and ready must still be low
  // The synchronized reset lasts three edges at least, so a pulse that fewer
  // than two edges saw keeps the port closed for longer: three edges after a
  // pulse that two or more edges saw, four after one edge, five after none.
  function automatic int quiet_edges();
    return edges_in_reset >= 2 ? 3 : 5 - edges_in_reset;
  endfunction

  // Check bready and how far W runs ahead of AW
  // A W beat may belong to the burst after the one whose address waits on
  // the port, or to the next burst to be addressed when no address waits,
  // never to a later one. Bursts count from 0 in issue order, so the beat's
  // burst is w_finished and the next one to be addressed is aw_accepted; this
  // edge's AW handshake is counted after the check. bready must be high at
  // every edge after the quiet ones.
  function automatic void check_write_order();
    if (edges_after_release > quiet_edges() && axi_bready !== 1'b1)
      fail($sformatf("bready low at clk edge %0d after rst_n rose (%0d edges saw it low)", edges_after_release,
                     edges_in_reset));
    if (axi_wvalid && w_finished > aw_accepted + (axi_awvalid ? 1 : 0))
      fail($sformatf("W beat of burst %0d offered after only %0d AW handshakes, with %0s address waiting",
                     w_finished + 1, aw_accepted, axi_awvalid ? "an" : "no"));
  endfunction

  function automatic void hold_requests();
    ar_held = axi_arvalid && !axi_arready;
    ar_held_id = axi_arid;
    ar_held_addr = axi_araddr;
    ar_held_len = axi_arlen;
    aw_held = axi_awvalid && !axi_awready;
    aw_held_id = axi_awid;
    aw_held_addr = axi_awaddr;
    aw_held_len = axi_awlen;
    w_held = axi_wvalid && !axi_wready;
    w_held_data = axi_wdata;
    w_held_last = axi_wlast;
  endfunction

  // Drop every open transaction, as the manager does in reset
  function automatic void reset_subordinate();
    read_queue.delete();
    read_open = 1'b0;
    write_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    write_beat_index = 0;
    clear_record_order();
    edges_after_release = 0;
    aw_accepted = 0;
    w_finished = 0;
    rvalid_n = 1'b0;
    bvalid_n = 1'b0;
    arready_n = 1'b0;
    awready_n = 1'b0;
    wready_n = 1'b0;
    ar_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    reported = 0;
    image_beats = 0;
    field_records = 0;
    read_error_count = 0;
    write_error_count = 0;
    write_beat_index = 0;
    edges_after_release = 0;
    edges_in_reset = 0;
    request_edges = 0;
    aw_accepted = 0;
    w_finished = 0;
    read_open = 1'b0;
    arready_n = 1'b0;
    awready_n = 1'b0;
    wready_n = 1'b0;
    rvalid_n = 1'b0;
    bvalid_n = 1'b0;
    rid_n = '0;
    rdata_n = '0;
    rresp_n = '0;
    rlast_n = 1'b0;
    bid_n = '0;
    bresp_n = '0;
    arready_q = 1'b0;
    awready_q = 1'b0;
    wready_q = 1'b0;
    rvalid_q = 1'b0;
    rid_q = '0;
    rdata_q = '0;
    rresp_q = '0;
    rlast_q = 1'b0;
    bvalid_q = 1'b0;
    bid_q = '0;
    bresp_q = '0;
    ar_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset at the pin's fall, since a short pulse may fall between two edges
  // Clear the registered outputs as well, so that nothing from before the
  // pulse is offered at the first edge after it.
  always @(negedge rst_n) begin
    edges_in_reset = 0;
    reset_subordinate();
    arready_q = 1'b0;
    awready_q = 1'b0;
    wready_q = 1'b0;
    rvalid_q = 1'b0;
    bvalid_q = 1'b0;

    // Check that every valid and ready falls with the pin, not at the next edge
    #0.01;
    if (cycle >= 4 && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
      fail($sformatf("valid or ready still high after rst_n fell (ar %0d aw %0d w %0d r %0d b %0d)",
                     axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
  end

  // Drive the outputs after the edge, so that registers behind clock buffers never see them early
  always @(posedge clk) begin
    #0.05;
    arready_q = arready_n;
    awready_q = awready_n;
    wready_q = wready_n;
    rvalid_q = rvalid_n;
    rid_q = rid_n;
    rdata_q = rdata_n;
    rresp_q = rresp_n;
    rlast_q = rlast_n;
    bvalid_q = bvalid_n;
    bid_q = bid_n;
    bresp_q = bresp_n;
  end

  // Subordinate
  always @(posedge clk) begin
    if (cycle >= 4)
      check_tied();
    if (!rst_n) begin
      // Judge the reset outputs once a few edges have let a random start state settle
      if (cycle >= 4 && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
        fail($sformatf("valid or ready high in reset (ar %0d aw %0d w %0d r %0d b %0d)", axi_arvalid,
                       axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      reset_subordinate();
      if (edges_in_reset < 2)
        edges_in_reset++;
    end else begin
      // The port stays closed for the quiet edges after rst_n rises
      if (edges_after_release <= 5)
        edges_after_release++;
      if (edges_after_release <= quiet_edges() && cycle >= 4 &&
          (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
        fail($sformatf("valid or ready high at clk edge %0d after rst_n rose, %0d edges saw it low (ar %0d aw %0d w %0d r %0d b %0d)",
                       edges_after_release, edges_in_reset, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready,
                       axi_bready));
      if (axi_arvalid || axi_awvalid || axi_wvalid)
        request_edges++;
      check_stable();
      check_write_order();

      // Address and write data channels
      if (axi_arvalid && axi_arready)
        accept_read();
      if (axi_awvalid && axi_awready) begin
        accept_write_address();
        aw_accepted++;
        note_handshake(1);
      end
      if (axi_wvalid && axi_wready) begin
        write_beat_t beat;
        if (axi_wlast)
          w_finished++;
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beat.last = axi_wlast;
        beat.cycle = cycle;
        beat_queue.push_back(beat);
        write_beats++;
        note_handshake(2);
      end
      while (write_queue.size() > 0 && beat_queue.size() > 0)
        retire_write_beat();
      hold_requests();

      // Read data channel
      if (axi_rvalid && axi_rready) begin
        read_beats++;
        read_beats_by_id[rid_q[1:0]]++;
        note_handshake(3);
        if (rresp_q != OKAY)
          read_error_responses++;

        // Note the last late beat and the last write before it
        if (read_queue[read_slot].late) begin
          late_last_cycle = cycle;
          late_write_cycle = last_write_cycle;
        end
        read_queue[read_slot].beat++;
        read_open = read_queue[read_slot].beat <= read_queue[read_slot].len;
        if (!read_open)
          read_queue.delete(read_slot);
      end
      if (!axi_rvalid || axi_rready)
        next_read_beat();

      // Write response channel
      if (axi_bvalid && axi_bready) begin
        if (response_queue[0].record >= 0)
          data_bursts_open[response_queue[0].record]--;
        void'(response_queue.pop_front());
        last_response_cycle = cycle;
        note_handshake(4);
        if (bresp_q != OKAY)
          write_error_responses++;
      end
      if (!axi_bvalid || axi_bready)
        next_response();

      arready_n = chance(ar_ready_pct);
      awready_n = chance(aw_ready_pct);
      wready_n = chance(w_ready_pct);
    end
  end

endmodule
