// Esposende-HZM top-level testbench

module hzm_tb;

  import hzm_pkg::*;
  import hzm_ref_model_pkg::*;

  typedef enum int {
    STEP_TEST,
    STEP_DESCRIPTOR,
    STEP_FLUSH,
    STEP_OTHER,
    STEP_IDLE
  } step_kind_t;

  // describe one packet to offer
  typedef struct {
    step_kind_t kind;
    int surface;
    int group_x;
    int group_y;
    int depth_func;
    int stencil_func;
    int update;
    int full;
    logic [47:0] base;
    logic [15:0] pitch;
    bit enable;
    bit flush_all;
    tolerance_t tolerance;
    bit measure_latency;
    bit uncertain;
    bit probe;
    bit watch;
    bit window_late;
    int range_min;
    int range_max;
  } step_t;

  // describe a rectangle of regions in memory
  typedef struct {
    logic [47:0] base;
    int pitch;
    int region_x;
    int columns;
    int region_y;
    int rows;
  } area_t;

  // generate the clocks
  real period_ns = 1.0;
  logic clk = 0;
  logic pm_clk = 0;
  logic scan_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever
      #10.0 pm_clk = ~pm_clk;
  end

  initial
    forever
      #5.0 scan_clk = ~scan_clk;

  // connect the design
  logic rst_n = 1;
  logic pm_rst_n = 1;

  // Assert both resets just after time 0
  // The reset synchronizers clear on the falling edge of their input, so a reset that is low from time 0 would
  // leave them as they start until the first clock edge.
  initial begin
    #0.1;
    rst_n = 0;
    pm_rst_n = 0;
  end
  logic req_valid = 0;
  logic req_ready;
  logic [255:0] req_data = '0;
  logic res_valid;
  logic res_ready;
  logic [15:0] res_data;
  logic [5:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [5:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [5:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [5:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic pm_off_req = 0;
  logic pm_off_ack;
  logic pm_pwr_req;
  logic pm_pwr_ack;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  hzm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .pm_clk(pm_clk),
    .pm_rst_n(pm_rst_n),
    .pm_off_req(pm_off_req),
    .pm_off_ack(pm_off_ack),
    .pm_pwr_req(pm_pwr_req),
    .pm_pwr_ack(pm_pwr_ack),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hzm_l2_slave u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  hzm_regulator u_regulator (
    .pm_pwr_req(pm_pwr_req),
    .pm_pwr_ack(pm_pwr_ack)
  );

  hzm_result_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // track the run
  string test_name = "";
  hzm_ref_model model = new();
  hzm_random random = new(64'd1);
  longint unsigned cycle = 0;
  int unsigned accepted = 0;
  longint unsigned accept_cycles [int unsigned];
  step_t steps [$];
  step_t offered;
  bit abandon_offer = 0;
  longint unsigned offered_since = 0;
  int unsigned patience = 4000;

  // measure a throughput window
  int unsigned measure_from = 0;
  int unsigned measure_to = 0;
  longint unsigned measure_start_cycle = 0;
  longint unsigned measure_end_cycle = 0;
  realtime measure_start_time = 0.0;
  realtime measure_end_time = 0.0;

  // enable the power-management checks
  bit pm_checks = 0;

  // shape the next power-down: NEVER tests with update among the window tests, offers that go on while
  // pm_off_req rises, the time after a rising edge of pm_clk at which pm_off_req rises (negative for the falling
  // edge), and a flush offered with pm_off_req (a surface, 4 for all surfaces, -1 for none) whose result is
  // checked against these areas
  bit window_updates = 0;
  bit offer_across_off = 0;
  real off_phase = -1.0;
  int drain_flush = -1;
  area_t drain_flush_areas [$];
  bit watching_flush = 0;
  int unsigned watched_flush = 0;
  int unsigned flushes_checked = 0;

  // bound the waits of write-back and fill beats refused their port
  localparam int WRITE_BACK_WAIT = 6;
  localparam int FILL_WAIT = 8;

  bit failed = 0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    failed = 1;
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // stop a hung run
  initial begin
    #400000.0;
    fail("watchdog: the run did not finish in 400 us");
  end

  // generate stimulus

  function automatic logic [23:0] clamp(longint value);
    if (value < 0)
      return 24'h000000;
    if (value > 24'hFFFFFF)
      return 24'hFFFFFF;
    return value[23:0];
  endfunction

  function automatic logic [23:0] depth_near(logic [23:0] smin, logic [23:0] smax);
    case (random.below(11))
      0: return clamp(longint'(smin) - 1);
      1: return smin;
      2: return clamp(longint'(smin) + 1);
      3: return clamp(longint'(smax) - 1);
      4: return smax;
      5: return clamp(longint'(smax) + 1);
      6: return clamp(longint'(smin) - 1 - longint'(random.below(24'h080000)));
      7: return clamp(longint'(smax) + 1 + longint'(random.below(24'h080000)));
      8, 9: return clamp(longint'(smin) + longint'(random.below(smax - smin + 1)));
      default: return random.next() & 24'hFFFFFF;
    endcase
  endfunction

  function automatic logic [55:0] make_tile(logic [63:0] stored);
    logic [23:0] first;
    logic [23:0] second;
    logic [7:0] stencil_reference;
    first = depth_near(stored[23:0], stored[47:24]);
    second = random.percent(25) ? first : depth_near(stored[23:0], stored[47:24]);
    case (random.below(5))
      0, 1: stencil_reference = stored[55:48];
      2: stencil_reference = stored[55:48] - 8'd1;
      3: stencil_reference = stored[55:48] + 8'd1;
      default: stencil_reference = random.next() & 8'hFF;
    endcase
    if (first > second)
      return {stencil_reference, first, second};
    return {stencil_reference, second, first};
  endfunction

  function automatic int random_depth_func();
    int pick;
    pick = random.below(100);
    if (pick < 3)
      return FUNC_NEVER;
    if (pick < 18)
      return FUNC_LESS;
    if (pick < 24)
      return FUNC_EQUAL;
    if (pick < 39)
      return FUNC_LEQUAL;
    if (pick < 54)
      return FUNC_GREATER;
    if (pick < 62)
      return FUNC_NOTEQUAL;
    if (pick < 77)
      return FUNC_GEQUAL;
    return FUNC_ALWAYS;
  endfunction

  function automatic int random_stencil_func();
    if (random.percent(50))
      return FUNC_ALWAYS;
    return random.below(7);
  endfunction

  function automatic logic [255:0] make_packet(step_t step);
    logic [255:0] packet;
    packet = {random.next(), random.next(), random.next(), random.next()};
    case (step.kind)
      STEP_TEST: begin
        int depth_func;
        int stencil_func;
        depth_func = step.depth_func >= 0 ? step.depth_func : random_depth_func();
        stencil_func = step.stencil_func >= 0 ? step.stencil_func : random_stencil_func();
        packet[1:0] = PKT_TEST;
        packet[HDR_SURFACE +: 2] = step.surface[1:0];
        packet[HDR_DEPTH_FUNC +: 3] = depth_func[2:0];
        packet[HDR_UPDATE] = step.update >= 0 ? step.update[0] : random.percent(70);
        packet[HDR_FULL] = step.full >= 0 ? step.full[0] : random.percent(35);
        packet[HDR_STENCIL_FUNC +: 3] = stencil_func[2:0];
        packet[HDR_GROUP_X +: GROUP_BITS] = step.group_x[GROUP_BITS-1:0];
        packet[HDR_GROUP_Y +: GROUP_BITS] = step.group_y[GROUP_BITS-1:0];
        for (int tile = 0; tile < 4; tile++)
          if (step.range_min >= 0)
            packet[TILE_BASE + TILE_BITS * tile +: TILE_BITS] = {8'h00, step.range_max[23:0], step.range_min[23:0]};
          else
            packet[TILE_BASE + TILE_BITS * tile +: TILE_BITS] = make_tile(model.entry(step.surface, step.group_x, step.group_y, tile));
      end
      STEP_DESCRIPTOR: begin
        packet[1:0] = PKT_DESC;
        packet[HDR_SURFACE +: 2] = step.surface[1:0];
        packet[DESC_BASE + 7 +: 41] = step.base[47:7];
        packet[DESC_PITCH +: PITCH_BITS] = step.pitch;
        packet[DESC_ENABLE] = step.enable;
      end
      STEP_FLUSH: begin
        packet[1:0] = PKT_FLUSH;
        packet[HDR_SURFACE +: 2] = step.surface[1:0];
        packet[HDR_FLUSH_ALL] = step.flush_all;
      end
      default:
        packet[1:0] = PKT_OTHER;
    endcase
    return packet;
  endfunction

  // drive the request port

  function automatic int unsigned answered_below();
    return u_checker.expected.size() > 0 ? u_checker.expected[0].number : accepted;
  endfunction

  task automatic accept_packet();
    hzm_expected_t item;
    bit failure_owed;

    // A test of a surface whose failed write-back has not been answered yet may be looked up or may find the
    // surface stale. Each tile must then be decided against the range that the unit wrote, or be ambiguous,
    // and never be decided from the line read again from memory.
    failure_owed = req_data[1:0] == PKT_TEST && model.write_failure_owed(int'(req_data[HDR_SURFACE +: 2]));

    // A test without update that the port takes only after pm_off_req has risen is a window test.
    if (offered.window_late && pm_off_req) begin
      offered.tolerance = TOL_OFFGOING;
      offered.uncertain = 1;
    end

    // tell the model which results are still owed
    // A probe repeated until the banks answer leaves the state of one lookup, so only other uncertain tests
    // leave the model unsure of the ways.
    model.number = accepted;
    model.answered_below = answered_below();
    model.lookup_uncertain = (offered.uncertain && !offered.probe) || failure_owed;
    item.value = model.predict(req_data, item.entries);
    if (model.fault != "")
      fail(model.fault);
    item.tolerance = failure_owed ? TOL_TILE : offered.tolerance;
    item.number = accepted;
    item.accept_cycle = cycle;
    accept_cycles[accepted] = cycle;
    item.packet = req_data;
    item.measure_latency = offered.measure_latency;
    item.reason = model.reason;
    u_checker.push(item);
    if ((offered.uncertain || failure_owed) && offered.kind == STEP_TEST)
      for (int tile = 0; tile < 4; tile++)
        model.mark_uncertain(hzm_ref_model::key_of(model.line_address(offered.surface, offered.group_x, offered.group_y, tile)));
    if (offered.watch) begin
      watched_flush = accepted;
      watching_flush = 1;
    end
    accepted++;
    if (accepted == measure_from) begin
      measure_start_cycle = cycle;
      measure_start_time = $realtime;
    end
    if (accepted == measure_to) begin
      measure_end_cycle = cycle;
      measure_end_time = $realtime;
    end
  endtask

  // note when each line was last read and written on AXI
  longint unsigned read_cycle [longint unsigned];
  longint unsigned write_cycle [longint unsigned];

  always @(posedge clk) begin
    cycle++;
    if (axi_arvalid && axi_arready)
      read_cycle[hzm_ref_model::key_of(axi_araddr)] = cycle;
    if (axi_awvalid && axi_awready)
      write_cycle[hzm_ref_model::key_of(axi_awaddr)] = cycle;
    if (req_valid && req_ready)
      accept_packet();
    if (!req_valid || req_ready || abandon_offer) begin
      abandon_offer = 0;
      if (steps.size() > 0) begin
        offered = steps.pop_front();
        if (offered.kind == STEP_IDLE) begin
          req_valid <= 0;
        end else begin
          req_valid <= 1;
          req_data <= make_packet(offered);
          offered_since = cycle;
        end
      end else begin
        req_valid <= 0;
      end
    end
    if (req_valid && rst_n && cycle - offered_since > patience)
      fail($sformatf("req_ready stayed low for %0d cycles", patience));
  end

  // build steps

  function automatic step_t test_step(int surface, int group_x, int group_y, int update = -1);
    step_t step;
    step.kind = STEP_TEST;
    step.surface = surface;
    step.group_x = group_x;
    step.group_y = group_y;
    step.depth_func = -1;
    step.stencil_func = -1;
    step.update = update;
    step.full = -1;
    step.base = '0;
    step.pitch = '0;
    step.enable = 0;
    step.flush_all = 0;
    step.tolerance = TOL_EXACT;
    step.measure_latency = 0;
    step.uncertain = 0;
    step.probe = 0;
    step.watch = 0;
    step.window_late = 0;
    step.range_min = -1;
    step.range_max = -1;
    return step;
  endfunction

  task automatic send_test(int surface, int group_x, int group_y, int update = -1);
    steps.push_back(test_step(surface, group_x, group_y, update));
  endtask

  task automatic send_descriptor(int surface, logic [47:0] base, int pitch, bit enable = 1);
    step_t step;
    step = test_step(surface, 0, 0);
    step.kind = STEP_DESCRIPTOR;
    step.base = base;
    step.pitch = pitch[15:0];
    step.enable = enable;
    steps.push_back(step);
  endtask

  task automatic send_flush(int surface, bit all = 0);
    step_t step;
    step = test_step(surface, 0, 0);
    step.kind = STEP_FLUSH;
    step.flush_all = all;
    steps.push_back(step);
  endtask

  task automatic send_other();
    step_t step;
    step = test_step(0, 0, 0);
    step.kind = STEP_OTHER;
    steps.push_back(step);
  endtask

  task automatic send_idle(int count);
    step_t step;
    step = test_step(0, 0, 0);
    step.kind = STEP_IDLE;
    repeat (count)
      steps.push_back(step);
  endtask

  task automatic send_area_group(int surface, area_t area, int update = -1);
    send_test(surface, 2 * (area.region_x + int'(random.below(area.columns))) + int'(random.below(2)),
              2 * (area.region_y + int'(random.below(area.rows))) + int'(random.below(2)), update);
  endtask

  // wait for the unit

  task automatic tick(int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic drain();
    longint unsigned start;
    start = cycle;
    while (steps.size() > 0 || req_valid || u_checker.expected.size() > 0) begin
      tick();
      if (cycle - start > 200000)
        fail("packets still owed results after 200000 cycles");
    end
  endtask

  task automatic wait_quiet();
    longint unsigned start;
    start = cycle;
    while (u_l2.outstanding() > 0 || cycle - u_l2.last_activity < 40) begin
      tick();
      if (cycle - start > 20000)
        fail($sformatf("AXI still busy after 20000 cycles (%0d transactions outstanding)", u_l2.outstanding()));
    end
  endtask

  // check memory and traffic

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int e = 0; e < 4; e++) begin
      logic [23:0] low;
      logic [23:0] width;
      logic [63:0] stored;
      low = 24'h100000 + random.below(24'hC00000);
      case (random.below(3))
        0: width = random.below(24'h001000);
        1: width = random.below(24'h040000);
        default: width = random.below(24'h200000);
      endcase
      stored = '0;
      stored[ENT_MIN +: 24] = low;
      stored[ENT_MAX +: 24] = clamp(longint'(low) + longint'(width));
      stored[ENT_STENCIL +: 8] = random.next() & 8'hFF;
      stored[ENT_UNIFORM] = random.percent(75);
      stored[ENT_PLANE +: 2] = random.next() & 2'h3;
      line[64 * e +: 64] = stored;
    end
    return line;
  endfunction

  function automatic area_t make_area(logic [47:0] base, int pitch, int region_x, int columns, int region_y, int rows);
    area_t area;
    area.base = base;
    area.pitch = pitch;
    area.region_x = region_x;
    area.columns = columns;
    area.region_y = region_y;
    area.rows = rows;
    return area;
  endfunction

  function automatic longint unsigned area_key(area_t area, int region_x, int region_y, int bank);
    longint unsigned offset;
    logic [47:0] address;
    offset = (longint'(region_y) * longint'(area.pitch) + longint'(region_x)) * 128 + longint'(bank) * 32;
    address = area.base + offset[47:0];
    return hzm_ref_model::key_of(address);
  endfunction

  // Write fresh metadata into the L2 and the model alike.
  task automatic fill_area(area_t area);
    for (int y = area.region_y; y < area.region_y + area.rows; y++)
      for (int x = area.region_x; x < area.region_x + area.columns; x++)
        for (int bank = 0; bank < 4; bank++) begin
          longint unsigned key;
          logic [255:0] line;
          key = area_key(area, x, y, bank);
          line = random_line();
          u_l2.memory[key] = line;
          model.set_line(key, line);
        end
  endtask

  task automatic compare_line(longint unsigned key);
    if (model.unknown.exists(key))
      return;
    if (!u_l2.memory.exists(key))
      fail($sformatf("line 0x%012h is missing from the L2", hzm_ref_model::address_of(key)));
    if (u_l2.memory[key] != model.truth[key]) begin
      for (int e = 0; e < 4; e++)
        $display("  entry %0d: memory 0x%016h, model 0x%016h", e, u_l2.memory[key][64 * e +: 64], model.truth[key][64 * e +: 64]);
      fail($sformatf("line 0x%012h in the L2 differs from the model", hzm_ref_model::address_of(key)));
    end
  endtask

  task automatic compare_memory();
    int lines;
    lines = 0;
    foreach (model.truth[key]) begin
      compare_line(key);
      lines++;
    end
    note($sformatf("memory matches the model in %0d lines", lines));
  endtask

  task automatic compare_area(area_t area);
    for (int y = area.region_y; y < area.region_y + area.rows; y++)
      for (int x = area.region_x; x < area.region_x + area.columns; x++)
        for (int bank = 0; bank < 4; bank++)
          compare_line(area_key(area, x, y, bank));
    note($sformatf("memory of the area at 0x%012h matches the model", area.base));
  endtask

  task automatic compare_count(longint unsigned key, int reads, int writes);
    if (model.unchecked.exists(key))
      return;
    if (reads != model.reads_of(key))
      fail($sformatf("line 0x%012h was read %0d times on AXI, expected %0d cached %0d exact %0d", hzm_ref_model::address_of(key), reads, model.reads_of(key), model.cached.exists(key), model.counts_exact));
    if (writes != model.writes_of(key))
      fail($sformatf("line 0x%012h was written %0d times on AXI, expected %0d", hzm_ref_model::address_of(key), writes, model.writes_of(key)));
  endtask

  // Compare AXI reads and writes of every line with the model, while no set has overflowed.
  task automatic check_traffic();
    if (model.counts_exact) begin
      foreach (u_l2.read_count[key])
        compare_count(key, u_l2.reads_of(key), u_l2.writes_of(key));
      foreach (u_l2.write_count[key])
        compare_count(key, u_l2.reads_of(key), u_l2.writes_of(key));
      foreach (model.expected_reads[key])
        compare_count(key, u_l2.reads_of(key), u_l2.writes_of(key));
      foreach (model.expected_writes[key])
        compare_count(key, u_l2.reads_of(key), u_l2.writes_of(key));
      note("AXI reads and writes of every line match the model");
    end else begin
      note("AXI traffic not compared, since evictions may have happened");
    end
    model.clear_traffic();
    u_l2.clear_counts();
  endtask

  task automatic arm_read_error(longint unsigned key, logic [1:0] response);
    model.arm_read_error(key, response);
    u_l2.read_error[key] = response;
    u_l2.forbid_write[key] = 1;
  endtask

  task automatic arm_write_error(longint unsigned key, logic [1:0] response);
    model.arm_write_error(key, response);
    u_l2.write_error[key] = response;
  endtask

  // drive resets and power

  task automatic check_core_ports_low(string when);
    if (req_ready || res_valid || axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)
      fail($sformatf("%s: req_ready %0d res_valid %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d",
                     when, req_ready, res_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
  endtask

  // Count the release cycles at the request port, then time the first transfer.
  task automatic release_core_reset();
    int first;
    @(negedge clk);

    // offer a stray SLVERR response
    // The next flush result must show no error flag, and no surface may turn stale.
    u_l2.offer_stray = 1;
    rst_n = 1;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge clk);
      if (req_ready)
        fail($sformatf("req_ready is high in release cycle %0d of rst_n", edge_count));
    end
    first = int'(accepted);
    for (int edge_count = 3; edge_count <= 10; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (int'(accepted) != first) begin
        note($sformatf("first packet after rst_n accepted at edge %0d after release", edge_count));
        return;
      end
    end
    fail("no packet accepted within 10 cycles after rst_n was released");
  endtask

  task automatic start_up();
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    rst_n = 0;
    pm_rst_n = 0;
    repeat (4)
      @(negedge pm_clk);
    if (pm_off_ack || pm_pwr_req)
      fail("pm_off_ack or pm_pwr_req is high during pm_rst_n");
    pm_rst_n = 1;
    tick(4);
    check_core_ports_low("during rst_n");
    pm_checks = 1;
    send_other();
    release_core_reset();
  endtask

  // Offer harmless tests until one shows that the banks answer.
  task automatic probe_until_on(int surface, int group_x, int group_y);
    step_t step;
    model.banks_on = 1;
    u_checker.open_window();
    step = test_step(surface, group_x, group_y, 0);
    step.depth_func = FUNC_ALWAYS;
    step.stencil_func = FUNC_ALWAYS;
    step.full = 0;
    step.tolerance = TOL_ONCOMING;
    step.uncertain = 1;
    step.probe = 1;
    for (int attempt = 0; attempt < 500; attempt++) begin
      steps.push_back(step);
      drain();
      if (u_checker.last_value == 16'h0055) begin
        note($sformatf("banks answer after %0d probes", attempt + 1));
        return;
      end
      tick(20);
    end
    fail("the banks never answered a probe after power-up");
  endtask

  task automatic wait_pm_off_ack(bit level, int limit_cycles);
    longint unsigned start;
    start = cycle;
    while (pm_off_ack != level) begin
      tick();
      if (cycle - start > limit_cycles)
        fail($sformatf("pm_off_ack did not %s within %0d cycles", level ? "rise" : "fall", limit_cycles));
    end
  endtask

  // Send window tests of warm groups while pm_off_req takes effect.
  task automatic power_off(int surface, int groups_x [$], int groups_y [$]);
    step_t step;
    longint unsigned start;
    bit supply_requested;
    bit flush_offered;
    int unsigned checked;
    if (!offer_across_off)
      drain_offer();
    checked = flushes_checked;
    u_checker.open_window();
    u_checker.dropped_updates = '0;
    if (off_phase < 0.0) begin
      @(negedge pm_clk);
    end else begin
      @(posedge pm_clk);
      #(off_phase);
    end
    pm_off_req = 1;
    note("pm_off_req raised");
    start = cycle;
    supply_requested = pm_pwr_req;
    flush_offered = drain_flush < 0;
    while (!pm_off_ack) begin

      // offer the flush ahead of the window tests
      if (!flush_offered) begin
        step = test_step(drain_flush % 4, 0, 0);
        step.kind = STEP_FLUSH;
        step.flush_all = drain_flush == 4;
        step.watch = 1;
        steps.push_front(step);
        flush_offered = 1;
        note($sformatf("%s offered during the drain", drain_flush == 4 ? "flush of all surfaces" :
                       $sformatf("flush of surface %0d", drain_flush)));
      end

      if (steps.size() < 2 && groups_x.size() > 0) begin
        int pick;
        pick = random.below(groups_x.size());
        step = test_step(surface, groups_x[pick], groups_y[pick], 0);
        step.tolerance = TOL_OFFGOING;

        // A NEVER test rejects every tile and changes no range, so only its result shows whether it was looked up.
        if (window_updates && random.percent(30)) begin
          step.update = 1;
          step.depth_func = FUNC_NEVER;
        end

        // A flush in the window may invalidate these lines before or after the tests, so their reads are not counted.
        step.uncertain = drain_flush >= 0;
        steps.push_back(step);
      end
      tick();

      // check the write-backs as the supply request falls
      if (supply_requested && !pm_pwr_req && pm_rst_n) begin
        if (u_l2.outstanding() > 0)
          fail($sformatf("pm_pwr_req fell with %0d AXI transactions outstanding", u_l2.outstanding()));
        note("pm_pwr_req fell with every write-back done");
        compare_memory();
      end
      supply_requested = pm_pwr_req;
      if (cycle - start > 40000)
        fail("pm_off_ack did not rise within 40000 cycles of pm_off_req");
    end
    if (u_l2.outstanding() > 0)
      fail($sformatf("pm_off_ack rose with %0d AXI transactions outstanding", u_l2.outstanding()));
    note("pm_off_ack high, the banks are off");

    // answer every test accepted from here on as ambiguous
    model.banks_on = 0;
    steps.delete();
    drain();
    if (drain_flush >= 0 && flushes_checked == checked)
      fail("the flush offered during the drain was not taken, or its result was not checked");

    // An update answered without a lookup leaves its surface stale.
    for (int s = 0; s < 4; s++)
      if (u_checker.dropped_updates[s]) begin
        model.stale[s] = 1;
        note($sformatf("surface %0d is stale from an update answered without a lookup", s));
      end
    model.power_down();
    u_l2.forbid_traffic = 1;
    compare_memory();
    check_traffic();
  endtask

  task automatic power_on(int surface, int groups_x [$], int groups_y [$]);
    step_t step;
    longint unsigned start;
    drain();
    u_l2.forbid_traffic = 0;
    model.banks_on = 1;
    u_checker.open_window();
    @(negedge pm_clk);
    pm_off_req = 0;
    note("pm_off_req lowered");
    start = cycle;
    while (pm_off_ack) begin
      if (steps.size() < 2 && groups_x.size() > 0) begin
        int pick;
        pick = random.below(groups_x.size());
        step = test_step(surface, groups_x[pick], groups_y[pick], 0);
        step.tolerance = TOL_ONCOMING;
        step.uncertain = 1;
        steps.push_back(step);
      end
      tick();
      if (cycle - start > 40000)
        fail("pm_off_ack did not fall within 40000 cycles after pm_off_req fell");
    end
    steps.delete();

    // The banks' own state crosses from pm_clk, so allow a few core cycles.
    tick(8);
    drain();
    note("pm_off_ack low, the banks are on");
  endtask

  task automatic drain_offer();
    while (steps.size() > 0 || req_valid)
      tick();
  endtask

  // check the power-management ports
  always @(posedge pm_pwr_req)
    if (pm_checks && pm_rst_n && pm_off_req)
      fail("pm_pwr_req rose while pm_off_req is high");

  always @(negedge pm_pwr_req)
    if (pm_checks && pm_rst_n && !pm_off_req)
      fail("pm_pwr_req fell while pm_off_req is low");

  // pm_off_ack may also rise during a power-up from pm_rst_n, since the banks are off then.
  always @(posedge pm_off_ack)
    if (pm_checks && pm_rst_n && (pm_pwr_req || pm_pwr_ack))
      fail($sformatf("pm_off_ack rose with pm_pwr_req %0d pm_pwr_ack %0d", pm_pwr_req, pm_pwr_ack));

  always @(negedge pm_off_ack)
    if (pm_checks && pm_rst_n && (pm_off_req || !pm_pwr_req || !pm_pwr_ack))
      fail($sformatf("pm_off_ack fell with pm_off_req %0d pm_pwr_req %0d pm_pwr_ack %0d", pm_off_req, pm_pwr_req, pm_pwr_ack));

  // hold pm_pwr_req low from pm_rst_n until the sequencer is released and has seen pm_pwr_ack low
  // The sequencer stays in reset at the first two edges of pm_clk after the release, so it can act first at the
  // third, and it sees pm_pwr_ack low two edges after the pin.
  bit supply_held = 0;
  int released_edges = 0;
  int supply_low_edges = 0;
  realtime pm_reset_fell_at = 0.0;

  always @(negedge pm_rst_n)
    if (pm_checks) begin
      supply_held = 1;
      released_edges = 0;
      supply_low_edges = 0;
      pm_reset_fell_at = $realtime;
    end

  always @(posedge pm_clk)
    if (supply_held) begin
      if (pm_rst_n)
        released_edges++;
      if (!pm_pwr_ack)
        supply_low_edges++;
      if (released_edges >= 3 && supply_low_edges >= 2)
        supply_held = 0;
    end

  always @(posedge pm_off_ack)
    if (pm_checks && supply_held && released_edges < 3)
      fail($sformatf("pm_off_ack rose %0d edges of pm_clk after pm_rst_n was released, while the sequencer is still in reset",
                     released_edges));

  always @(posedge pm_pwr_req)
    if (pm_checks && supply_held)
      fail($sformatf("pm_pwr_req rose %0.1f ns after pm_rst_n fell, %0d edges of pm_clk after its release and %0d edges after pm_pwr_ack was seen low (pm_pwr_ack %0d)",
                     $realtime - pm_reset_fell_at, released_edges, supply_low_edges, pm_pwr_ack));

  // make a surface stale when the failed write-back of one of its lines is answered
  always @(negedge clk)
    while (u_l2.failed_writes.size() > 0) begin
      longint unsigned key;
      key = u_l2.failed_writes.pop_front();
      if (!model.write_failed(key))
        fail($sformatf("error response to a write of line 0x%012h, which the model did not expect to be written back",
                       hzm_ref_model::address_of(key)));
    end

  // Check the flush offered during a drain as soon as its result is offered, before res_ready can take it.
  always @(negedge clk)
    if (watching_flush && res_valid && u_checker.expected.size() > 0 && u_checker.expected[0].number == watched_flush) begin
      watching_flush = 0;
      check_flushed_lines();
      flushes_checked++;
    end

  task automatic check_flushed_line(longint unsigned key);
    if (u_l2.pending_write.exists(key) && u_l2.pending_write[key] > 0)
      fail($sformatf("the flush result is offered while the write-back of line 0x%012h waits for its B response",
                     hzm_ref_model::address_of(key)));
    if (model.unknown.exists(key))
      return;
    if (u_l2.memory[key] != model.truth[key]) begin
      for (int e = 0; e < 4; e++)
        $display("  entry %0d: memory 0x%016h, model 0x%016h", e, u_l2.memory[key][64 * e +: 64], model.truth[key][64 * e +: 64]);
      fail($sformatf("the flush result is offered while line 0x%012h of a flushed surface lacks updates in the L2",
                     hzm_ref_model::address_of(key)));
    end
  endtask

  task automatic check_flushed_lines();
    int lines;
    lines = 0;
    if (drain_flush == 4) begin
      foreach (model.truth[key]) begin
        check_flushed_line(key);
        lines++;
      end
    end else begin
      foreach (drain_flush_areas[i])
        for (int y = drain_flush_areas[i].region_y; y < drain_flush_areas[i].region_y + drain_flush_areas[i].rows; y++)
          for (int x = drain_flush_areas[i].region_x; x < drain_flush_areas[i].region_x + drain_flush_areas[i].columns; x++)
            for (int bank = 0; bank < 4; bank++) begin
              check_flushed_line(area_key(drain_flush_areas[i], x, y, bank));
              lines++;
            end
    end
    note($sformatf("flush result offered with all %0d lines of its surfaces written back and answered", lines));
  endtask

  task automatic finish_run();
    note("final flush of all surfaces");
    send_flush(0, 1);
    drain();
    wait_quiet();
    compare_memory();
    check_traffic();
    if (u_checker.lost > 0)
      note($sformatf("%0d results were lost to rst_n", u_checker.lost));
    note($sformatf("%0d packets, %0d results, %0d AXI reads, %0d AXI writes, %0d read errors, %0d write errors",
                   accepted, u_checker.received, u_l2.reads_total, u_l2.writes_total, u_l2.read_errors, u_l2.write_errors));
    note($sformatf("%0d evictions predicted, %0d victims left open by timing", model.evictions, model.uncertain_victims));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // measure the all-hit rate

  task automatic run_hit();
    area_t area;
    real rate;
    area = make_area(48'h0000_2000_0000, 32, 0, 16, 0, 2);
    fill_area(area);
    send_descriptor(0, area.base, 32);
    probe_until_on(0, 0, 0);

    // warm every line
    note("warming 32 regions");
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 32; x++)
        send_test(0, x, y, 1);
    drain();
    check_traffic();

    // stream hits back to back
    note("streaming 3000 hit groups back to back");
    measure_from = accepted + 200;
    measure_to = accepted + 2800;
    for (int i = 0; i < 3000; i++)
      send_area_group(0, area);
    drain();
    rate = 4.0 * real'(measure_to - measure_from) / real'(measure_end_cycle - measure_start_cycle);
    $display("FIGURE hit_tests_per_cycle %0.4f", rate);
    if (rate < 3.99)
      fail($sformatf("%0.4f hit tests per cycle, under the 3.99 required", rate));
    check_traffic();
  endtask

  // measure uncontended hit latency

  task automatic run_latency();
    area_t area;
    area = make_area(48'h0000_2100_0000, 32, 0, 4, 0, 2);
    fill_area(area);
    send_descriptor(1, area.base, 32);
    probe_until_on(1, 0, 0);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 8; x++)
        send_test(1, x, y, 0);
    drain();

    // time single hits
    note("measuring the latency of single hits");
    for (int i = 0; i < 24; i++) begin
      step_t step;
      step = test_step(1, int'(random.below(8)), int'(random.below(4)));
      step.measure_latency = 1;
      steps.push_back(step);
      drain();
      tick(4);
    end
    $display("FIGURE hit_latency_cycles %0d", u_checker.max_latency);
    if (u_checker.latency_samples != 24)
      fail("hit latency was not measured");
    if (u_checker.max_latency > 16)
      fail($sformatf("hit latency of %0d cycles is over the limit of 16", u_checker.max_latency));
    check_traffic();
  endtask

  // test pitches that are multiples of 32 regions

  task automatic run_pitch();
    area_t left;
    area_t right;
    area_t column;
    left = make_area(48'h0000_2400_0000, 64, 5, 1, 0, 16);
    right = make_area(48'h0000_2400_0000, 64, 37, 1, 0, 16);
    column = make_area(48'h0000_2800_0000, 96, 9, 1, 0, 16);
    fill_area(left);
    fill_area(right);
    fill_area(column);
    send_descriptor(0, left.base, 64);
    send_descriptor(1, column.base, 96);
    probe_until_on(0, 10, 0);

    // fetch every line once
    note("first pass over region columns of surfaces with pitches of 64 and 96 regions");
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 2; x++) begin
        send_test(0, 10 + x, y, 1);
        send_test(0, 74 + x, y, 1);
        send_test(1, 18 + x, y, 1);
      end
    drain();
    check_traffic();

    // Without the set hash a column falls into one set, so these passes would miss.
    note("second and third passes must all hit");
    for (int i = 0; i < 600; i++) begin
      int pick;
      pick = random.below(3);
      send_test(pick == 2 ? 1 : 0, (pick == 0 ? 10 : pick == 1 ? 74 : 18) + int'(random.below(2)), int'(random.below(32)));
    end
    drain();
    check_traffic();
  endtask

  // test updates seen by the next test

  task automatic run_update();
    area_t area;
    area = make_area(48'h0000_3000_0000, 16, 0, 8, 0, 4);
    fill_area(area);
    send_descriptor(1, area.base, 16);
    probe_until_on(1, 14, 6);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 16; x++)
        send_test(1, x, y, 0);
    drain();
    check_traffic();

    // repeat one entry on consecutive cycles
    note("same entry on consecutive cycles");
    for (int round = 0; round < 60; round++) begin
      int x;
      int y;
      x = random.below(16);
      y = random.below(8);
      repeat (2 + random.below(7))
        send_test(1, x, y, 1);
    end
    drain();

    // repeat one entry with gaps
    note("same entry with gaps of 0 to 11 cycles");
    for (int gap = 0; gap < 12; gap++)
      for (int round = 0; round < 3; round++) begin
        int x;
        int y;
        x = random.below(16);
        y = random.below(8);
        repeat (4) begin
          send_test(1, x, y, 1);
          send_idle(gap);
        end
      end
    drain();

    // visit all entries of one line
    note("other entries of one line on consecutive cycles");
    for (int round = 0; round < 40; round++) begin
      int region_x;
      int region_y;
      region_x = random.below(8);
      region_y = random.below(4);
      repeat (8)
        send_test(1, 2 * region_x + int'(random.below(2)), 2 * region_y + int'(random.below(2)), 1);
    end
    drain();

    // crowd four regions
    note("dense traffic on four regions");
    for (int i = 0; i < 600; i++) begin
      if (random.percent(10))
        send_idle(1);
      send_test(1, int'(random.below(4)), int'(random.below(4)));
    end
    drain();
    check_traffic();
  endtask

  // test misses, waiting tests and replays

  task automatic run_miss();
    area_t area;
    int next;
    int recent [$];
    area = make_area(48'h0000_4000_0000, 32, 0, 32, 0, 4);
    fill_area(area);
    u_l2.read_delay = 8;
    send_descriptor(0, area.base, 32);
    probe_until_on(0, 62, 6);
    next = 0;

    // pair groups in one cold region
    note("consecutive groups in one cold region");
    for (int i = 0; i < 24; i++) begin
      int x;
      int y;
      x = 2 * (next % 32);
      y = 2 * (next / 32);
      next++;
      case (i % 4)
        0: begin
          send_test(0, x, y, 1);
          send_test(0, x + 1, y, 1);
        end
        1: begin
          send_test(0, x, y, 1);
          send_test(0, x, y, 1);
        end
        2: begin
          send_test(0, x, y, 1);
          send_test(0, x + 1, y, 1);
          send_test(0, x, y + 1, 1);
          send_test(0, x + 1, y + 1, 1);
          send_test(0, x, y, 1);
          send_test(0, x + 1, y, 1);
        end
        default: begin
          send_test(0, x, y, 1);
          send_idle(1);
          send_test(0, x + 1, y, 1);
          send_idle(2);
          send_test(0, x, y + 1, 1);
        end
      endcase
      if (i % 4 == 3)
        drain();
    end
    drain();
    check_traffic();

    // sweep a new test across the last replay
    note("new test of a line 0 to 47 cycles after its waiting tests");
    for (int delay = 0; delay < 48; delay++) begin
      int x;
      int y;
      x = 2 * (next % 32);
      y = 2 * (next / 32);
      next++;
      send_test(0, x, y, 1);
      send_test(0, x, y, 1);
      send_test(0, x + 1, y, 1);
      send_idle(delay);
      send_test(0, x, y, 1);
      drain();
    end
    check_traffic();

    // overrun the miss slots
    note("bursts of misses beyond the miss slots, reads returned out of order");
    u_l2.read_delay = 30;
    u_l2.read_spread = 20;
    u_l2.reorder = 1;
    u_l2.ar_stall = 20;
    for (int i = 0; i < 400; i++) begin
      int region;
      if (i % 3 == 0 && next < 127) begin
        recent.push_back(next);
        next++;
        if (recent.size() > 6)
          void'(recent.pop_front());
      end
      region = recent[random.below(recent.size())];
      send_test(0, 2 * (region % 32) + int'(random.below(2)), 2 * (region / 32) + int'(random.below(2)));
    end
    drain();
    check_traffic();
    u_l2.read_delay = 2;
    u_l2.read_spread = 0;
    u_l2.reorder = 0;
    u_l2.ar_stall = 0;
  endtask

  // test victims, write-backs and read-after-write order

  task automatic run_victim();
    area_t area;
    area = make_area(48'h0000_5000_0000, 32, 0, 9, 0, 17);
    fill_area(area);
    u_l2.read_delay = 6;
    send_descriptor(2, area.base, 32);
    probe_until_on(2, 16, 32);

    // hit the victim right after the miss
    note("miss followed at once by tests of each line of its set, clean then dirty");
    for (int variant = 0; variant < 8; variant++) begin
      int set;
      set = variant;
      for (int x = 0; x < 4; x++)
        send_test(2, 2 * x, 2 * (x ^ set), variant >= 4 ? 1 : 0);
      drain();
      send_test(2, 8, 2 * (4 ^ set), 1);
      for (int k = 0; k < 4; k++) begin
        int x;
        x = (k + variant) % 4;
        send_test(2, 2 * x, 2 * (x ^ set), 1);
      end
      drain();
    end
    check_traffic();

    // miss again on pending write-backs
    note("re-miss of evicted dirty lines while their write-backs wait on the L2");
    u_l2.write_delay = 40;
    u_l2.w_stall = 50;
    for (int variant = 0; variant < 4; variant++) begin
      int set;
      set = 8 + variant;
      for (int x = 0; x < 4; x++)
        send_test(2, 2 * x + 1, 2 * (x ^ set), 1);
      drain();
      if (variant >= 2)
        u_l2.hold_w = 1;
      for (int x = 4; x < 8; x++)
        send_test(2, 2 * x, 2 * (x ^ set), 1);
      send_idle(variant);
      for (int x = 0; x < 4; x++)
        send_test(2, 2 * x + 1, 2 * (x ^ set), 1);
      if (variant >= 2) begin
        tick(150);
        u_l2.hold_w = 0;
      end
      drain();
    end
    u_l2.write_delay = 1;
    u_l2.w_stall = 0;

    // send eight cold lines of one set
    note("eight cold lines of one set back to back");
    for (int set = 12; set < 16; set++) begin
      for (int x = 0; x < 8; x++)
        send_test(2, 2 * x, 2 * (x ^ set), 1);
      for (int x = 0; x < 8; x++)
        send_test(2, 2 * x + 1, 2 * (x ^ set) + 1, 1);
      drain();
    end
    check_traffic();
  endtask

  // test the replacement order

  // Line j of a set is region (j, j ^ set), so that a surface with a pitch of 32 regions puts it in that set.
  function automatic step_t line_step(int surface, int set, int line, int entry, int update);
    return test_step(surface, 2 * line + (entry & 1), 2 * (line ^ set) + (entry >> 1), update);
  endfunction

  task automatic send_line(int surface, int set, int line, int update = 1);
    steps.push_back(line_step(surface, set, line, int'(random.below(4)), update));
  endtask

  // Make every entry of the line dirty with a range that no stored entry holds.
  task automatic dirty_line(int surface, int set, int line);
    for (int entry = 0; entry < 4; entry++) begin
      step_t step;
      step = line_step(surface, set, line, entry, 1);
      step.depth_func = FUNC_ALWAYS;
      step.stencil_func = FUNC_ALWAYS;
      step.full = 1;
      step.range_min = 24'h010000 + 16 * line + entry;
      step.range_max = 24'h0F0000 + 16 * line + entry;
      steps.push_back(step);
    end
  endtask

  function automatic longint unsigned line_key(area_t area, int set, int line, int bank);
    return area_key(area, line, line ^ set, bank);
  endfunction

  // Return the way of a line, which is the same in every bank because all four see the same tests.
  function automatic int line_way(area_t area, int set, int line);
    int way;
    way = model.way_of(line_key(area, set, line, 0));
    for (int bank = 1; bank < 4; bank++)
      if (model.way_of(line_key(area, set, line, bank)) != way)
        return -1;
    return way;
  endfunction

  task automatic expect_exact(string when);
    if (!model.counts_exact || !model.shadow_exact)
      fail($sformatf("the model lost the replacement order %s", when));
    check_traffic();
  endtask

  task automatic fill_set(int surface, area_t area, int set, int lines);
    for (int line = 0; line < lines; line++)
      dirty_line(surface, set, line);
    drain();
    note($sformatf("set %0d filled, lines 0 to %0d in ways %0d %0d %0d %0d", set, lines - 1, line_way(area, set, 0),
                   line_way(area, set, 1), line_way(area, set, 2), line_way(area, set, 3)));
  endtask

  // Miss once more and report which line the model evicts.
  task automatic miss_and_report(int surface, area_t area, int set, int line, int gap_before);
    int evictions;
    evictions = model.evictions;
    send_idle(gap_before);
    send_line(surface, set, line, 1);
    drain();
    if (model.evictions != evictions + 4)
      fail($sformatf("the model could not tell the victim of line %0d in set %0d", line, set));
    note($sformatf("line %0d of set %0d evicts the line in way %0d", line, set, model.last_victim_way));
  endtask

  // Touch the ways in these orders. Half of them end on way 2 or 3, after which the root bit points at ways 0 and 1.
  localparam int TOUCH_ORDERS [8][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1},
                                         '{1, 2, -1, -1}, '{3, 0, -1, -1}, '{2, -1, -1, -1}, '{0, 3, 3, 0}};

  task automatic run_replacement();
    area_t area;
    area = make_area(48'h0000_5800_0000, 32, 0, 8, 0, 32);
    fill_area(area);
    send_descriptor(1, area.base, 32);
    probe_until_on(1, 14, 62);

    // touch a full set in a known order of ways, then miss
    note("full sets touched in eight orders of ways, then a miss after the unit has gone quiet");
    for (int set = 0; set < 8; set++) begin
      string touched;
      fill_set(1, area, set, 4);
      touched = "";
      foreach (TOUCH_ORDERS[set][k])
        if (TOUCH_ORDERS[set][k] >= 0)
          for (int line = 0; line < 4; line++)
            if (line_way(area, set, line) == TOUCH_ORDERS[set][k]) begin
              send_line(1, set, line, 0);
              touched = {touched, $sformatf(" %0d", TOUCH_ORDERS[set][k])};
            end
      drain();
      note($sformatf("set %0d touched in ways%s", set, touched));
      miss_and_report(1, area, set, 4, 0);

      // retest the lines that stay, then the evicted one
      for (int line = 0; line < 5; line++)
        if (model.cached.exists(line_key(area, set, line, 0)))
          send_line(1, set, line, 0);
      drain();
      for (int line = 0; line < 5; line++)
        if (!model.cached.exists(line_key(area, set, line, 0)))
          miss_and_report(1, area, set, line, 0);
      expect_exact($sformatf("in set %0d", set));
    end

    // miss right after a hit of the same set
    note("a miss one and two cycles after a hit of its own set");
    for (int variant = 0; variant < 8; variant++) begin
      int set;
      int hit_line;
      set = 8 + variant;
      fill_set(1, area, set, 4);
      // hit a way of ways 0 and 1 in six variants, of ways 2 and 3 in two
      hit_line = -1;
      for (int line = 0; line < 4; line++)
        if (hit_line < 0 && (line_way(area, set, line) < 2) == (variant < 6))
          hit_line = line;
      send_line(1, set, hit_line, 0);
      miss_and_report(1, area, set, 4, variant % 2);
      for (int line = 0; line < 5; line++)
        if (model.cached.exists(line_key(area, set, line, 0)))
          send_line(1, set, line, 0);
      drain();
      expect_exact($sformatf("in set %0d", set));
    end
  endtask

  // bound the wait of write-back and fill beats

  // Offer a miss and then a run of tests of one line. Return the cycles from the miss to the last AXI read of its line
  // and write of its victim over the four banks, and to its result.
  task automatic miss_under_run(int surface, area_t area, int set, int line, int victim_line, int run_set, int run_line,
                                int run_length, bit run_updates, output int read_wait, output int write_wait,
                                output int result_wait);
    int unsigned miss_number;
    int unsigned received;
    longint unsigned result_cycle;
    drain();
    miss_number = accepted;
    received = u_checker.received;
    send_line(surface, set, line, 1);
    for (int k = 0; k < run_length; k++) begin
      step_t step;
      step = line_step(surface, run_set, run_line, k % 4, run_updates);
      if (run_updates) begin
        step.depth_func = FUNC_ALWAYS;
        step.stencil_func = FUNC_ALWAYS;
        step.full = 1;
        step.range_min = 24'h200000 + k;
        step.range_max = 24'h300000 + k;
      end
      steps.push_back(step);
    end
    while (u_checker.received == received)
      tick();
    result_cycle = cycle;
    drain();
    read_wait = 0;
    write_wait = 0;
    for (int bank = 0; bank < 4; bank++) begin
      longint unsigned key;
      key = line_key(area, set, line, bank);
      if (!read_cycle.exists(key) || read_cycle[key] < accept_cycles[miss_number])
        fail($sformatf("line %0d of set %0d was not read in bank %0d", line, set, bank));
      if (int'(read_cycle[key] - accept_cycles[miss_number]) > read_wait)
        read_wait = int'(read_cycle[key] - accept_cycles[miss_number]);
      if (victim_line >= 0) begin
        key = line_key(area, set, victim_line, bank);
        if (!write_cycle.exists(key) || write_cycle[key] < accept_cycles[miss_number])
          fail($sformatf("line %0d of set %0d was not written back in bank %0d", victim_line, set, bank));
        if (int'(write_cycle[key] - accept_cycles[miss_number]) > write_wait)
          write_wait = int'(write_cycle[key] - accept_cycles[miss_number]);
      end
    end
    result_wait = int'(result_cycle - accept_cycles[miss_number]);
  endtask

  // Return the line that the next miss of a set evicts and its way.
  task automatic next_victim(area_t area, int set, output int way, output int line);
    model.answered_below = answered_below();
    way = model.choose_victim(model.place_of(hzm_ref_model::address_of(line_key(area, set, 0, 0))));
    line = -1;
    for (int candidate = 0; candidate < 8; candidate++)
      if (way >= 0 && line_way(area, set, candidate) == way)
        line = candidate;
  endtask

  // Return a line of the run set that is in the given way, or in another one.
  function automatic int run_line_of(area_t area, int run_set, int way, bit same);
    for (int line = 0; line < 4; line++)
      if (way >= 0 && line_way(area, run_set, line) >= 0 && (line_way(area, run_set, line) == way) == same)
        return line;
    return -1;
  endfunction

  task automatic run_write_back_wait();
    area_t area;
    int way;
    int victim_line;
    int run_line;
    int other_read;
    int other_write;
    int other_result;
    int read_wait;
    int write_wait;
    int result_wait;
    area = make_area(48'h0000_5800_0000, 32, 0, 8, 0, 32);
    fill_set(1, area, 16, 4);
    fill_set(1, area, 17, 4);
    fill_set(1, area, 18, 4);

    // miss ahead of tests on another way
    note("a miss with a dirty victim ahead of 40 tests that read another way, then the victim's way");
    next_victim(area, 16, way, victim_line);
    run_line = run_line_of(area, 17, way, 0);
    if (victim_line < 0 || run_line < 0)
      fail("the next victim of set 16 is not known");
    miss_under_run(1, area, 16, 4, victim_line, 17, run_line, 40, 0, other_read, other_write, other_result);
    note($sformatf("run on way %0d: AR %0d and AW %0d cycles after the miss was accepted",
                   line_way(area, 17, run_line), other_read, other_write));

    // miss ahead of tests on the victim's way
    next_victim(area, 18, way, victim_line);
    run_line = run_line_of(area, 17, way, 1);
    if (victim_line < 0 || run_line < 0)
      fail("no line of set 17 shares the way of the next victim of set 18");
    miss_under_run(1, area, 18, 4, victim_line, 17, run_line, 40, 0, read_wait, write_wait, result_wait);
    note($sformatf("run on the victim's way %0d: AR %0d and AW %0d cycles after the miss", way, read_wait, write_wait));
    if (read_wait > other_read + WRITE_BACK_WAIT || write_wait > other_write + WRITE_BACK_WAIT)
      fail($sformatf("a write-back waited %0d cycles for its way, more than the %0d allowed",
                     (read_wait - other_read > write_wait - other_write ? read_wait - other_read : write_wait - other_write),
                     WRITE_BACK_WAIT));
    expect_exact("after the write-back runs");

    // fill ahead of updates on another way, then on its own
    note("a miss into an empty way ahead of 60 tests that update another way, then the filled way");
    fill_set(1, area, 19, 3);
    fill_set(1, area, 20, 3);
    next_victim(area, 19, way, victim_line);
    run_line = run_line_of(area, 17, way, 0);
    if (way < 0 || run_line < 0)
      fail("the empty way of set 19 is not known");
    miss_under_run(1, area, 19, 3, -1, 17, run_line, 60, 1, other_read, other_write, other_result);
    note($sformatf("updates on way %0d: result %0d cycles after the miss was accepted", line_way(area, 17, run_line),
                   other_result));
    next_victim(area, 20, way, victim_line);
    run_line = run_line_of(area, 17, way, 1);
    if (way < 0 || run_line < 0)
      fail("no line of set 17 shares the empty way of set 20");
    miss_under_run(1, area, 20, 3, -1, 17, run_line, 60, 1, read_wait, write_wait, result_wait);
    note($sformatf("updates on the filled way %0d: result %0d cycles after the miss", way, result_wait));
    if (result_wait > other_result + FILL_WAIT)
      fail($sformatf("a fill waited %0d cycles for its way, more than the %0d allowed", result_wait - other_result, FILL_WAIT));
    expect_exact("after the fill runs");
  endtask

  // test flushes and descriptor loads

  task automatic run_flush();
    area_t area0;
    area_t area1;
    area_t moved;
    area_t area2;
    area_t area3;
    area0 = make_area(48'h0000_6000_0000, 16, 0, 8, 0, 4);
    area1 = make_area(48'h0000_6100_0000, 8, 0, 8, 0, 4);
    moved = make_area(48'h0000_6200_0000, 8, 0, 8, 0, 4);
    area2 = make_area(48'h0000_6300_5A80, 40, 0, 6, 0, 4);
    area3 = make_area(48'hFFFF_FFFF_FF00, 4, 0, 4, 0, 2);
    fill_area(area0);
    fill_area(area1);
    fill_area(moved);
    fill_area(area2);
    fill_area(area3);
    send_descriptor(0, area0.base, 16);
    send_descriptor(1, area1.base, 8);
    send_descriptor(2, area2.base, 40);
    send_descriptor(3, area3.base, 4);
    probe_until_on(0, 14, 6);

    // flush one surface
    note("flush of one surface, then new metadata in memory");
    for (int i = 0; i < 200; i++)
      if (i % 2 == 0)
        send_area_group(0, area0);
      else
        send_area_group(1, area1);
    for (int x = 0; x < 2; x++)
      for (int y = 2; y < 4; y++)
        send_test(0, x, y, 0);
    drain();
    send_flush(0);
    drain();
    wait_quiet();
    compare_area(area0);
    check_traffic();

    // rewrite the flushed surface
    fill_area(area0);
    for (int x = 0; x < 2; x++)
      for (int y = 2; y < 4; y++)
        send_test(0, x, y);
    for (int i = 0; i < 100; i++)
      send_area_group(0, area0);
    drain();
    check_traffic();

    // test on both sides of a flush
    note("tests right before and right after a flush of all surfaces");
    for (int i = 0; i < 50; i++)
      send_area_group(1, area1);
    send_flush(0, 1);
    for (int i = 0; i < 50; i++)
      send_area_group(1, area1);
    drain();

    // reload a descriptor mid-traffic
    note("descriptor loads between tests");
    for (int i = 0; i < 20; i++)
      send_area_group(1, area1);
    send_descriptor(1, moved.base, 8);
    for (int i = 0; i < 20; i++)
      send_area_group(1, moved);
    send_descriptor(1, area1.base, 8);
    for (int i = 0; i < 20; i++)
      send_area_group(1, area1);
    send_descriptor(1, moved.base, 8);
    for (int i = 0; i < 10; i++)
      send_area_group(1, moved);
    send_flush(1);
    drain();
    wait_quiet();
    compare_area(area1);
    compare_area(moved);

    // disable a surface
    send_descriptor(2, area2.base, 40, 0);
    for (int i = 0; i < 10; i++)
      send_area_group(2, area2);
    send_descriptor(2, area2.base, 40, 1);
    for (int i = 0; i < 10; i++)
      send_area_group(2, area2);
    drain();

    // flush behind misses
    note("flush behind tests still waiting for their fills");
    u_l2.read_delay = 40;
    for (int i = 0; i < 10; i++)
      send_area_group(2, area2, 1);
    send_flush(2);
    drain();
    wait_quiet();
    compare_area(area2);
    u_l2.read_delay = 2;

    // flush back to back and wrap at 2^48
    note("back-to-back flushes and a surface that wraps at 2^48");
    send_flush(3);
    send_other();
    send_flush(0, 1);
    send_other();
    send_flush(0);
    for (int i = 0; i < 60; i++)
      send_area_group(3, area3);
    send_flush(3);
    send_other();
    drain();
    wait_quiet();
    compare_area(area3);
    check_traffic();
  endtask

  // hold back results over mixed traffic

  task automatic run_backpressure();
    area_t areas [4];
    for (int s = 0; s < 4; s++) begin
      areas[s] = make_area(48'h0000_7000_0000 + 48'h10_0000 * s, 8, 0, 8, 0, 4);
      fill_area(areas[s]);
      send_descriptor(s, areas[s].base, 8);
    end
    probe_until_on(3, 14, 6);
    note("mixed traffic with res_ready low 40% of cycles, long stalls and AXI wait states");
    u_checker.ready_percent = 60;
    u_checker.stall_chance = 2;
    u_checker.stall_longest = 200;
    u_l2.aw_stall = 25;
    u_l2.w_stall = 25;
    u_l2.ar_stall = 25;
    u_l2.response_stall = 20;
    u_l2.read_delay = 3;
    u_l2.read_spread = 25;
    u_l2.write_delay = 2;
    u_l2.write_spread = 20;
    u_l2.reorder = 1;
    for (int i = 0; i < 1600; i++) begin
      int pick;
      int s;
      pick = random.below(100);
      s = random.below(4);
      if (pick < 85)
        send_area_group(s, areas[s]);
      else if (pick < 88)
        send_flush(s, random.percent(30));
      else if (pick < 90)
        send_descriptor(s, areas[s].base, 8);
      else if (pick < 92)
        send_other();
      else
        send_idle(1 + random.below(4));
      if (i % 400 == 399) begin
        drain();
        note($sformatf("%0d packets answered", u_checker.received));
      end
    end
    drain();
    u_checker.ready_percent = 100;
    u_checker.stall_chance = 0;
    u_l2.aw_stall = 0;
    u_l2.w_stall = 0;
    u_l2.ar_stall = 0;
    u_l2.response_stall = 0;
    u_l2.read_spread = 0;
    u_l2.write_spread = 0;
    u_l2.reorder = 0;
    check_traffic();
  endtask

  // switch the banks off and on in mid-traffic

  task automatic run_power();
    area_t areas [4];
    longint unsigned start;
    int warm_x [$];
    int warm_y [$];
    int spare_x [$];
    int spare_y [$];
    for (int s = 0; s < 4; s++) begin
      areas[s] = make_area(48'h0000_8000_0000 + 48'h10_0000 * s, 8, 0, 8, 0, 4);
      fill_area(areas[s]);
    end
    for (int s = 0; s < 3; s++)
      send_descriptor(s, areas[s].base, 8);
    probe_until_on(0, 14, 6);

    // switch off in mid-traffic
    note("pm_off_req in mid-traffic");
    for (int i = 0; i < 300; i++) begin
      int s;
      int x;
      int y;
      s = i % 3;
      x = random.below(16);
      y = random.below(8);
      send_test(s, x, y);
      if (s == 0) begin
        warm_x.push_back(x);
        warm_y.push_back(y);
      end
    end
    power_off(0, warm_x, warm_y);

    // answer while off
    note("tests, flush and descriptor load while the banks are off");
    for (int i = 0; i < 5; i++)
      send_area_group(1, areas[1], 1);
    for (int i = 0; i < 5; i++)
      send_area_group(2, areas[2], 0);
    for (int i = 0; i < 3; i++)
      send_area_group(0, areas[0], 0);
    send_flush(0);
    send_descriptor(3, areas[3].base, 8);
    for (int i = 0; i < 2; i++)
      send_area_group(3, areas[3], 0);
    send_other();
    drain();

    // switch on, then check the stale surface
    for (int i = 0; i < 8; i++) begin
      spare_x.push_back(random.below(16));
      spare_y.push_back(random.below(8));
    end
    power_on(2, spare_x, spare_y);
    note("surface 1 asked for updates while off and must stay stale");
    for (int i = 0; i < 10; i++)
      send_area_group(1, areas[1]);
    for (int i = 0; i < 20; i++)
      send_area_group(2, areas[2]);
    for (int i = 0; i < 20; i++)
      send_area_group(3, areas[3]);
    send_descriptor(1, areas[1].base, 8);
    for (int i = 0; i < 20; i++)
      send_area_group(1, areas[1]);
    drain();
    check_traffic();

    // switch off behind a flush that waits for its write responses
    note("pm_off_req while a flush of one surface waits for its B responses and other surfaces hold dirty lines");
    warm_x.delete();
    warm_y.delete();
    for (int i = 0; i < 64; i++) begin
      step_t step;
      int x;
      int y;
      x = random.below(16);
      y = random.below(8);
      step = test_step(i % 3 == 0 ? 0 : 2 + i % 2, x, y, 1);
      step.depth_func = FUNC_ALWAYS;
      step.stencil_func = FUNC_ALWAYS;
      step.full = 1;
      steps.push_back(step);
      if (step.surface == 2) begin
        warm_x.push_back(x);
        warm_y.push_back(y);
      end
    end
    drain();
    u_l2.hold_b = 1;
    send_flush(0);
    drain_offer();
    start = cycle;
    while (u_l2.b_list.size() == 0) begin
      tick();
      if (cycle - start > 4000)
        fail("the flush of surface 0 wrote nothing back");
    end

    // release the B responses once the drain request has reached the core
    fork
      begin
        wait (pm_off_req);
        tick(300);
        note("B responses of the flush released");
        u_l2.hold_b = 0;
      end
    join_none
    power_off(2, warm_x, warm_y);
    send_flush(0, 1);
    drain();
    power_on(2, spare_x, spare_y);

    // switch off with misses and write-backs in flight
    note("pm_off_req with misses in flight and slow write responses");
    u_l2.read_delay = 20;
    u_l2.write_delay = 30;
    u_l2.w_stall = 50;
    warm_x.delete();
    warm_y.delete();
    for (int i = 0; i < 80; i++) begin
      int s;
      int x;
      int y;
      s = random.below(3);
      x = random.below(16);
      y = random.below(8);
      send_test(s, x, y, 1);
      if (s == 0) begin
        warm_x.push_back(x);
        warm_y.push_back(y);
      end
    end
    power_off(0, warm_x, warm_y);
    u_l2.read_delay = 2;
    u_l2.write_delay = 1;
    u_l2.w_stall = 0;
    send_flush(0, 1);
    drain();
    power_on(0, spare_x, spare_y);
    for (int i = 0; i < 100; i++) begin
      int s;
      s = random.below(4);
      send_area_group(s, areas[s]);
    end
    drain();
  endtask

  // switch off with tests still waiting inside the unit

  // Wait until the request port has refused the offered packet for 50 cycles.
  task automatic wait_refused(string held);
    longint unsigned start;
    int refused;
    start = cycle;
    refused = 0;
    while (refused < 50) begin
      tick();
      refused = req_valid && !req_ready ? refused + 1 : 0;
      if (cycle - start > 2000)
        fail($sformatf("the request port kept taking packets with %s", held));
    end
  endtask

  // Count the packets that the unit takes while every result is held, with tests that change nothing.
  task automatic measure_capacity(int surface, int groups_x [$], int groups_y [$], output int capacity);
    for (int i = 0; i < 200; i++)
      send_test(surface, groups_x[i % groups_x.size()], groups_y[i % groups_y.size()], 0);
    wait_refused("every result held");
    capacity = int'(accepted - answered_below());
    steps.delete();
  endtask

  // Test a surface once more, then load its descriptor again, which ends a stale bit.
  task automatic reload_after_power_up(area_t areas [2]);
    for (int s = 0; s < 2; s++) begin
      note($sformatf("surface %0d is %s after power-up", s, model.stale[s] ? "stale" : "not stale"));
      for (int i = 0; i < 4; i++)
        send_area_group(s, areas[s], 0);
      send_descriptor(s, areas[s].base, areas[s].pitch);
    end
    drain();
  endtask

  task automatic run_power_cut();
    area_t areas [2];
    int order [$];
    int cold_x [$];
    int cold_y [$];
    int warm_x [$];
    int warm_y [$];
    int spare_x [$];
    int spare_y [$];
    int capacity;
    int unsigned taken;
    longint unsigned start;
    for (int s = 0; s < 2; s++) begin
      areas[s] = make_area(48'h0000_8400_0000 + 48'h10_0000 * s, 16, 0, 16, 0, 8);
      fill_area(areas[s]);
      send_descriptor(s, areas[s].base, 16);
    end
    drain();
    for (int i = 0; i < 8; i++) begin
      spare_x.push_back(random.below(32));
      spare_y.push_back(random.below(16));
    end
    window_updates = 1;
    taken = accepted;

    // list the regions in a random order, each one cold
    for (int i = 0; i < 128; i++)
      order.push_back(i);
    for (int i = 127; i > 0; i--) begin
      int j;
      int swap;
      j = random.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      cold_x.push_back(2 * (order[i] % 16));
      cold_y.push_back(2 * (order[i] / 16));
    end

    // wait for request credits
    // With AR held, every bank fills its miss slots and its input queue, and the last packets wait in the top.
    // The port then refuses a packet, and the tests from the 17th on have no update, so that any of them may be
    // taken after pm_off_req.
    note("pm_off_req with tests waiting for request credits behind misses whose reads are held");
    u_l2.ar_stall = 100;
    u_l2.read_delay = 20;
    u_l2.read_spread = 100;
    u_l2.reorder = 1;
    for (int i = 0; i < 80; i++) begin
      step_t step;
      step = test_step(i % 2, cold_x[i], cold_y[i], i < 16 ? int'(random.percent(50)) : 0);
      step.window_late = i >= 16;
      steps.push_back(step);
      if (i % 2 == 0) begin
        warm_x.push_back(cold_x[i]);
        warm_y.push_back(cold_y[i]);
      end
    end
    wait_refused("AR held");
    note($sformatf("%0d tests taken with AR held before the port refused", accepted - taken));
    fork
      begin
        wait (pm_off_req);
        tick(300);
        note("AR ready again");
        u_l2.ar_stall = 0;
      end
    join_none
    offer_across_off = 1;
    power_off(0, warm_x, warm_y);
    offer_across_off = 0;
    u_l2.read_delay = 2;
    u_l2.read_spread = 0;
    u_l2.reorder = 0;
    power_on(0, spare_x, spare_y);
    reload_after_power_up(areas);

    // wait behind a full reorder buffer
    note("pm_off_req with updates waiting behind a full reorder buffer and res_ready low");
    warm_x.delete();
    warm_y.delete();
    for (int i = 0; i < 8; i++) begin
      warm_x.push_back(random.below(32));
      warm_y.push_back(random.below(16));
    end
    drain();
    u_checker.ready_percent = 0;
    measure_capacity(0, warm_x, warm_y, capacity);
    u_checker.ready_percent = 100;
    drain();
    note($sformatf("the unit takes %0d packets with every result held", capacity));
    u_checker.ready_percent = 0;
    for (int i = 0; i < capacity - 2; i++) begin
      step_t step;
      int pick;
      pick = random.below(warm_x.size());
      step = test_step(i % 2, warm_x[pick], warm_y[pick], 1);
      step.depth_func = FUNC_ALWAYS;
      step.stencil_func = FUNC_ALWAYS;
      step.full = 1;
      step.range_min = 24'h100000 + int'(random.below(24'h400000));
      step.range_max = step.range_min + int'(random.below(24'h200000));
      steps.push_back(step);
    end
    start = cycle;
    while (steps.size() > 0 || req_valid) begin
      tick();
      if (cycle - start > 2000)
        fail($sformatf("the unit did not take %0d packets with every result held", capacity - 2));
    end
    fork
      begin
        wait (pm_off_req);
        tick(1500);
        note("res_ready raised again");
        u_checker.ready_percent = 100;
      end
    join_none
    power_off(0, warm_x, warm_y);
    power_on(0, spare_x, spare_y);
    reload_after_power_up(areas);

    // flush behind a flush that waits for its B responses
    note("flush of surface 1 offered during the drain, behind a flush of surface 0 that waits for its B responses");
    warm_x.delete();
    warm_y.delete();
    for (int i = 0; i < 96; i++) begin
      step_t step;
      int x;
      int y;
      x = random.below(32);
      y = random.below(16);
      step = test_step(i % 2, x, y, 1);
      step.depth_func = FUNC_ALWAYS;
      step.stencil_func = FUNC_ALWAYS;
      step.full = 1;
      steps.push_back(step);
      if (i % 2 == 1) begin
        warm_x.push_back(x);
        warm_y.push_back(y);
      end
    end
    drain();
    u_l2.hold_b = 1;
    send_flush(0);
    drain_offer();
    start = cycle;
    while (u_l2.b_list.size() == 0) begin
      tick();
      if (cycle - start > 4000)
        fail("the flush of surface 0 wrote nothing back");
    end
    fork
      begin
        wait (pm_off_req);
        tick(300);
        note("B responses of the flush of surface 0 released");
        u_l2.hold_b = 0;
      end
    join_none
    drain_flush = 1;
    drain_flush_areas.delete();
    drain_flush_areas.push_back(areas[1]);
    power_off(1, warm_x, warm_y);
    power_on(1, spare_x, spare_y);
    reload_after_power_up(areas);

    // flush everything behind a flush that is still writing back
    note("400 updating tests, B responses after 1 to 40 cycles, a flush of surface 0, and a flush of all surfaces during the drain");
    u_l2.write_delay = 1;
    u_l2.write_spread = 39;
    warm_x.delete();
    warm_y.delete();
    for (int i = 0; i < 400; i++) begin
      int x;
      int y;
      x = random.below(32);
      y = random.below(16);
      send_test(i % 2, x, y, 1);
      if (i % 2 == 1) begin
        warm_x.push_back(x);
        warm_y.push_back(y);
      end
    end
    drain();
    send_flush(0);
    drain_offer();
    drain_flush = 4;
    power_off(1, warm_x, warm_y);
    u_l2.write_delay = 1;
    u_l2.write_spread = 0;
    drain_flush = -1;
    window_updates = 0;
    power_on(1, spare_x, spare_y);
    reload_after_power_up(areas);
    for (int i = 0; i < 100; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
  endtask

  // assert rst_n alone in mid-traffic

  task automatic core_reset(string reason, step_t first, int low_cycles = 6);
    @(posedge clk);
    #0.3;
    note($sformatf("rst_n asserted: %s (req_ready %0d res_valid %0d arvalid %0d awvalid %0d wvalid %0d)",
                   reason, req_ready, res_valid, axi_arvalid, axi_awvalid, axi_wvalid));
    rst_n = 0;
    #0.1;
    check_core_ports_low("at once after rst_n fell");
    steps.delete();
    steps.push_back(first);
    abandon_offer = 1;
    model.core_reset();
    tick(low_cycles);

    // A power-down in progress moves the supply request on its own, so only a reset with pm_off_req low is checked.
    if (!pm_off_req && (!pm_pwr_req || pm_off_ack))
      fail("the power-management domain reacted to rst_n alone");
    u_l2.hold_w = 0;

    // Dirty lines in the banks are lost, so the memory is now the metadata.
    foreach (u_l2.memory[key])
      model.set_line(key, u_l2.memory[key]);
    u_l2.clear_counts();
    model.clear_traffic();
    release_core_reset();
  endtask

  task automatic run_core_reset();
    area_t areas [2];
    step_t first;
    longint unsigned start;
    int unsigned taken;
    for (int s = 0; s < 2; s++) begin
      areas[s] = make_area(48'h0000_9000_0000 + 48'h10_0000 * s, 8, 0, 8, 0, 4);
      fill_area(areas[s]);
      send_descriptor(s, areas[s].base, 8);
    end
    probe_until_on(0, 14, 6);
    for (int i = 0; i < 150; i++)
      send_area_group(i % 2, areas[i % 2], random.percent(80));
    drain();

    // reset with a write owed its data
    u_l2.hold_w = 1;
    for (int i = 0; i < 20; i++)
      send_area_group(1, areas[1]);
    send_flush(0);
    start = cycle;
    while (u_l2.aw_queue.size() == 0 || !req_ready) begin
      tick();
      if (cycle - start > 4000)
        fail("the flush wrote nothing back");
    end
    first = test_step(0, 0, 0);
    first.kind = STEP_DESCRIPTOR;
    first.base = areas[0].base;
    first.pitch = 8;
    first.enable = 1;
    core_reset("a write-back address was taken and its data is owed", first);
    send_descriptor(1, areas[1].base, 8);
    probe_until_on(0, 14, 6);
    for (int i = 0; i < 100; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
    send_flush(0, 1);
    drain();
    wait_quiet();
    compare_memory();
    check_traffic();

    // reset with results held and reads outstanding
    u_l2.read_delay = 40;
    u_checker.ready_percent = 0;
    for (int i = 0; i < 40; i++)
      send_area_group(i % 2, areas[i % 2]);
    start = cycle;
    while (u_l2.r_list.size() == 0 || !res_valid) begin
      tick();
      if (cycle - start > 4000)
        fail("no read outstanding with results held");
    end
    first = test_step(0, 2, 2, 0);
    core_reset("results held by res_ready and reads outstanding", first);
    u_checker.ready_percent = 100;
    u_l2.read_delay = 2;
    send_descriptor(0, areas[0].base, 8);
    send_descriptor(1, areas[1].base, 8);
    probe_until_on(1, 14, 6);
    for (int i = 0; i < 100; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();

    // reset while the request port takes a packet every cycle
    taken = accepted;
    for (int i = 0; i < 300; i++)
      send_area_group(i % 2, areas[i % 2]);
    start = cycle;
    while (accepted < taken + 60 || !req_valid || !req_ready) begin
      tick();
      if (cycle - start > 4000)
        fail("the request port never took a packet");
    end
    first = test_step(1, 4, 4, 0);
    core_reset("the request port is taking a packet", first);
    send_descriptor(0, areas[0].base, 8);
    send_descriptor(1, areas[1].base, 8);
    probe_until_on(0, 14, 6);
    for (int i = 0; i < 100; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
  endtask

  // assert pm_rst_n alone

  task automatic pulse_pm_reset();
    #0.3;
    pm_rst_n = 0;
    #0.5;
    if (pm_pwr_req || pm_off_ack)
      fail($sformatf("pm_pwr_req %0d and pm_off_ack %0d did not fall at once with pm_rst_n", pm_pwr_req, pm_off_ack));
    model.answered_below = answered_below();
    model.power_reset();
    #60.0;
    @(negedge pm_clk);
    pm_rst_n = 1;
    note("pm_rst_n released");
  endtask

  task automatic run_pm_reset();
    area_t area0;
    area_t area1;
    area_t area2;
    area_t area3;
    longint unsigned start;
    int spare_x [$];
    int spare_y [$];
    u_regulator.fall_ns = 400.0;
    u_regulator.rise_ns = 150.0;
    area0 = make_area(48'h0000_A000_0000, 8, 0, 8, 0, 16);
    area1 = make_area(48'h0000_A010_0000, 8, 0, 8, 0, 8);
    area2 = make_area(48'h0000_A020_0000, 8, 0, 2, 0, 2);
    area3 = make_area(48'h0000_A030_0000, 8, 0, 2, 0, 2);
    fill_area(area0);
    fill_area(area1);
    fill_area(area2);
    fill_area(area3);
    send_descriptor(0, area0.base, 8);
    send_descriptor(1, area1.base, 8);
    send_descriptor(2, area2.base, 8);
    send_descriptor(3, area3.base, 8);
    probe_until_on(3, 2, 2);

    // Surface 2 only holds lines, so only pm_rst_n itself can make it stale.
    for (int i = 0; i < 8; i++)
      send_area_group(2, area2, 0);
    drain();

    // pulse in mid-traffic
    note("pm_rst_n in mid-traffic with reads and write-backs in flight");
    u_l2.read_delay = 30;
    u_l2.read_spread = 10;
    u_l2.w_stall = 70;
    u_l2.write_delay = 20;
    for (int i = 0; i < 400; i++)
      if (i % 3 == 0)
        send_area_group(1, area1, random.percent(80));
      else
        send_area_group(0, area0, random.percent(80));
    start = cycle;
    while (accepted < 150 || u_l2.writes_in_flight() == 0 || u_l2.r_list.size() == 0) begin
      tick();
      if (cycle - start > 20000)
        fail("no moment with reads and write-backs in flight together");
    end
    foreach (steps[i])
      steps[i].tolerance = TOL_TILE;
    offered.tolerance = TOL_TILE;
    u_checker.relax_pending();
    pulse_pm_reset();
    for (int i = 0; i < 40; i++) begin
      step_t step;
      step = test_step(0, int'(random.below(16)), int'(random.below(32)));
      step.tolerance = TOL_TILE;
      steps.push_back(step);
    end
    drain();
    wait_quiet();
    start = cycle;
    while (!pm_pwr_ack || !pm_pwr_req) begin
      tick();
      if (cycle - start > 40000)
        fail("VDD_HZ was not requested again after pm_rst_n");
    end
    note($sformatf("supply requested again; the regulator switched %0d times up and %0d times down",
                   u_regulator.rises, u_regulator.falls));
    u_l2.read_delay = 2;
    u_l2.read_spread = 0;
    u_l2.w_stall = 0;
    u_l2.write_delay = 1;
    check_traffic();

    // check that every surface is stale
    note("all surfaces stale after pm_rst_n");
    send_descriptor(3, area3.base, 8);
    probe_until_on(3, 2, 2);
    for (int i = 0; i < 10; i++) begin
      send_area_group(0, area0);
      send_area_group(1, area1);
      send_area_group(2, area2);
    end
    drain();
    fill_area(area0);
    fill_area(area1);
    send_descriptor(0, area0.base, 8);
    send_descriptor(1, area1.base, 8);
    send_descriptor(2, area2.base, 8);
    for (int i = 0; i < 200; i++)
      if (i % 8 == 7)
        send_area_group(2, area2);
      else if (i % 4 == 3)
        send_area_group(3, area3);
      else if (i % 2 == 0)
        send_area_group(0, area0);
      else
        send_area_group(1, area1);
    drain();

    // pulse while the banks are off
    note("pm_rst_n while the banks are off");
    power_off(0, spare_x, spare_y);
    pulse_pm_reset();
    wait_pm_off_ack(1, 20000);
    for (int i = 0; i < 8; i++) begin
      spare_x.push_back(random.below(16));
      spare_y.push_back(random.below(32));
    end
    power_on(0, spare_x, spare_y);
    for (int i = 0; i < 60; i++)
      if (i % 3 == 0)
        send_area_group(1, area1);
      else
        send_area_group(0, area0);
    drain();
  endtask

  // pulse each reset for less than its release takes

  function automatic real fraction();
    return real'(random.below(1001)) / 1000.0;
  endfunction

  task automatic check_release_ports(string when);
    if (req_ready || axi_bready || axi_rready)
      fail($sformatf("%s: req_ready %0d bready %0d rready %0d", when, req_ready, axi_bready, axi_rready));
  endtask

  // Drop rst_n 0.1 to 0.9 periods after an edge of clk, keep it low over the given number of edges, and raise it
  // 0.1 to 0.9 periods after the last of them, or before the next edge when there is none.
  task automatic pulse_core_reset(string reason, int edges, int unsigned enabled_surface, area_t enabled_area);
    real fall_after;
    real rise_after;
    int first;
    longint unsigned start;
    if (edges == 0) begin
      fall_after = period_ns * (0.1 + 0.4 * fraction());
      rise_after = fall_after + period_ns * (0.1 + (0.7 - fall_after / period_ns) * fraction());
    end else begin
      fall_after = period_ns * (0.1 + 0.8 * fraction());
      rise_after = period_ns * (0.1 + 0.8 * fraction());
    end
    @(posedge clk);
    #(fall_after);
    note($sformatf("rst_n low over %0d edges of clk: %s", edges, reason));
    rst_n = 0;
    #0.01;
    check_core_ports_low("at once after rst_n fell");

    // Dirty lines in the banks are lost, so the memory is now the metadata.
    model.core_reset();
    foreach (u_l2.memory[key])
      model.set_line(key, u_l2.memory[key]);
    u_l2.clear_counts();
    model.clear_traffic();

    // offer an other packet from inside the pulse on
    steps.delete();
    offered = test_step(0, 0, 0);
    offered.kind = STEP_OTHER;
    req_data = make_packet(offered);
    req_valid = 1;
    offered_since = cycle;
    abandon_offer = 0;

    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge clk);
      check_release_ports($sformatf("edge %0d of clk inside the rst_n pulse", edge_count));
      #0.01;
      check_core_ports_low($sformatf("after edge %0d of clk inside the rst_n pulse", edge_count));
    end
    if (edges == 0)
      #(rise_after - fall_after - 0.01);
    else
      #(rise_after - 0.01);

    // count the release edges
    u_l2.offer_stray = 1;
    rst_n = 1;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge clk);
      check_release_ports($sformatf("release edge %0d of an rst_n pulse over %0d edges", edge_count, edges));
    end
    first = int'(accepted);
    start = cycle;
    while (int'(accepted) == first) begin
      @(posedge clk);
      #0.1;
      if (cycle - start > 8)
        fail("no packet accepted within 10 cycles after a short rst_n pulse");
    end
    note($sformatf("other packet taken at edge %0d after the release", 2 + int'(cycle - start)));
    while (u_checker.expected.size() > 0) begin
      tick();
      if (cycle - start > 100)
        fail("the other packet taken after a short rst_n pulse was not answered within 100 cycles");
    end
    note($sformatf("other packet answered 0x%04h", u_checker.last_value));
    if (!pm_pwr_req || pm_off_ack)
      fail("the power-management domain reacted to rst_n alone");

    // The descriptor loaded before the pulse must be gone.
    send_test(enabled_surface, 2 * enabled_area.region_x, 2 * enabled_area.region_y, 0);
    drain();
    note($sformatf("surface %0d is disabled after the pulse", enabled_surface));
  endtask

  // Drop pm_rst_n fall_after ns after an edge of pm_clk and raise it rise_after ns after the edge that comes
  // the given number of edges later, or after that same edge when there is none.
  task automatic pulse_power_reset(int edges, real fall_after, real rise_after);
    @(posedge pm_clk);
    #(fall_after);
    note($sformatf("pm_rst_n low over %0d edges of pm_clk, for %0.1f ns after %0.1f ns, with pm_pwr_ack %0d, regulator off in %0.0f ns",
                   edges, rise_after - fall_after + 20.0 * edges, fall_after, pm_pwr_ack, u_regulator.fall_ns));
    pm_rst_n = 0;
    #0.5;
    if (pm_pwr_req || pm_off_ack)
      fail($sformatf("pm_pwr_req %0d and pm_off_ack %0d did not fall at once with pm_rst_n", pm_pwr_req, pm_off_ack));
    model.answered_below = answered_below();
    model.power_reset();
    if (edges == 0) begin
      #(rise_after - fall_after - 0.5);
    end else begin
      repeat (edges)
        @(posedge pm_clk);
      #(rise_after);
    end
    pm_rst_n = 1;
  endtask

  // Wait until the supply has gone down and the banks are on again through the normal sequence.
  task automatic wait_power_back(int unsigned falls);
    longint unsigned start;
    start = cycle;
    while (u_regulator.falls == falls || !pm_pwr_req || !pm_pwr_ack || pm_off_ack) begin
      tick();
      if (cycle - start > 40000)
        fail($sformatf("the banks did not come back after pm_rst_n (regulator falls %0d, pm_pwr_req %0d pm_pwr_ack %0d pm_off_ack %0d)",
                       u_regulator.falls - falls, pm_pwr_req, pm_pwr_ack, pm_off_ack));
    end
    note("VDD_HZ went down and the banks came back up");
  endtask

  task automatic run_short_resets();
    area_t areas [2];
    int unsigned taken;
    int unsigned falls;
    longint unsigned start;
    for (int s = 0; s < 2; s++)
      areas[s] = make_area(48'h0000_A040_0000 + 48'h10_0000 * s, 8, 0, 8, 0, 4);

    // pulse rst_n idle, and in mid-traffic
    for (int edges = 0; edges < 3; edges++) begin
      fill_area(areas[0]);
      fill_area(areas[1]);
      send_descriptor(0, areas[0].base, 8);
      send_descriptor(1, areas[1].base, 8);
      probe_until_on(0, 0, 0);
      taken = accepted;
      for (int i = 0; i < 200; i++)
        send_area_group(i % 2, areas[i % 2]);
      if (edges == 0) begin
        drain();
        pulse_core_reset("idle", 0, 1, areas[1]);
      end else begin
        start = cycle;
        while (accepted < taken + 40 || u_l2.r_list.size() == 0) begin
          tick();
          if (cycle - start > 4000)
            fail("no moment with reads outstanding in mid-traffic");
        end
        pulse_core_reset("reads outstanding and the request port busy", edges, 1, areas[1]);
      end
    end

    // Surfaces 0 and 1 hold lines and updates, which a reset of the sequencer makes stale.
    note("pm_rst_n over one edge of pm_clk in mid-traffic");
    fill_area(areas[0]);
    fill_area(areas[1]);
    send_descriptor(0, areas[0].base, 8);
    send_descriptor(1, areas[1].base, 8);
    probe_until_on(0, 0, 0);
    u_regulator.fall_ns = 30.0 + real'(random.below(31));
    u_regulator.rise_ns = 150.0;
    u_l2.read_delay = 20;
    taken = accepted;
    for (int i = 0; i < 300; i++)
      send_area_group(i % 2, areas[i % 2], int'(random.percent(50)));
    start = cycle;
    while (accepted < taken + 60 || u_l2.r_list.size() == 0) begin
      tick();
      if (cycle - start > 4000)
        fail("no moment with reads outstanding in mid-traffic");
    end

    // The supply comes back within a microsecond, so stop offering before then.
    steps.delete();
    offered.tolerance = TOL_TILE;
    u_checker.relax_pending();
    falls = u_regulator.falls;
    pulse_power_reset(1, 2.0 + 16.0 * fraction(), 2.0 + 16.0 * fraction());
    drain();
    wait_quiet();
    u_l2.read_delay = 2;
    wait_power_back(falls);
    check_traffic();
    probe_after_power_reset(areas);

    // pulse over two edges while idle
    note("pm_rst_n over two edges of pm_clk while idle");
    for (int i = 0; i < 40; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
    u_regulator.fall_ns = 30.0 + real'(random.below(31));
    falls = u_regulator.falls;
    pulse_power_reset(2, 2.0 + 16.0 * fraction(), 2.0 + 16.0 * fraction());
    wait_power_back(falls);
    probe_after_power_reset(areas);

    // pulse that no edge of pm_clk samples, after a flush of all surfaces
    note("pm_rst_n from 4 ns to 10 ns after an edge of pm_clk, after traffic and a flush of all surfaces");
    for (int i = 0; i < 60; i++)
      send_area_group(i % 2, areas[i % 2]);
    send_flush(0, 1);
    drain();
    wait_quiet();
    u_regulator.fall_ns = 30.0 + real'(random.below(31));
    falls = u_regulator.falls;
    pulse_power_reset(0, 4.0, 10.0);
    wait_power_back(falls);
    fill_area(areas[0]);
    fill_area(areas[1]);
    send_descriptor(0, areas[0].base, 8);
    send_descriptor(1, areas[1].base, 8);
    probe_until_on(1, 2, 2);
    for (int i = 0; i < 100; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
  endtask

  // Show every surface stale through a surface loaded again, then rewrite the metadata and load the others.
  task automatic probe_after_power_reset(area_t areas [2]);
    area_t spare;
    spare = make_area(48'h0000_A060_0000, 8, 0, 2, 0, 2);
    fill_area(spare);
    send_descriptor(3, spare.base, 8);
    probe_until_on(3, 0, 0);
    for (int i = 0; i < 6; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
    note($sformatf("surfaces 0 and 1 tested with stale bits %0d and %0d", model.stale[0], model.stale[1]));
    fill_area(areas[0]);
    fill_area(areas[1]);
    send_descriptor(0, areas[0].base, 8);
    send_descriptor(1, areas[1].base, 8);
    for (int i = 0; i < 100; i++)
      send_area_group(i % 2, areas[i % 2]);
    drain();
  endtask

  // assert rst_n alone during a power-down

  // Drop rst_n for four cycles 190 to 240 cycles after pm_off_req rises, with pm_off_req at three phases of pm_clk.
  // The drain of 20 updating tests ends in this span, so some pulses meet the sequencer as it leaves its drain step.
  task automatic run_reset_in_power_down();
    area_t areas [2];
    real phases [3];
    int no_groups [$];
    int spare_x [$];
    int spare_y [$];
    step_t first;
    bit pulsed;
    longint unsigned writes_before;
    phases = '{0.5, 7.0, 13.5};
    for (int s = 0; s < 2; s++) begin
      areas[s] = make_area(48'h0000_A080_0000 + 48'h10_0000 * s, 8, 0, 8, 0, 4);
      fill_area(areas[s]);
      send_descriptor(s, areas[s].base, 8);
    end
    probe_until_on(0, 0, 0);
    for (int i = 0; i < 8; i++) begin
      spare_x.push_back(random.below(16));
      spare_y.push_back(random.below(8));
    end
    first = test_step(0, 0, 0);
    first.kind = STEP_OTHER;
    u_l2.write_delay = 2;
    u_l2.write_spread = 22;

    foreach (phases[p])
      for (int delay = 190; delay <= 240; delay += 10) begin
        note($sformatf("rst_n %0d cycles after pm_off_req, which rises %0.1f ns after a rising edge of pm_clk", delay, phases[p]));
        u_regulator.rise_ns = 20.0 + real'(random.below(21));
        u_regulator.fall_ns = 20.0 + real'(random.below(21));

        // make lines of both surfaces dirty
        for (int i = 0; i < 20; i++)
          send_area_group(i % 2, areas[i % 2], 1);
        drain();

        // pulse rst_n during the power-down
        pulsed = 0;
        writes_before = u_l2.writes_total;
        fork
          begin
            wait (pm_off_req);
            #(delay * period_ns);
            note($sformatf("%0d write-backs since pm_off_req, %0d AXI transactions outstanding",
                           u_l2.writes_total - writes_before, u_l2.outstanding()));
            core_reset("during the power-down", first, 4);
            pulsed = 1;
          end
        join_none
        off_phase = phases[p];
        power_off(0, no_groups, no_groups);
        off_phase = -1.0;
        if (!pulsed)
          fail("pm_off_ack rose before the rst_n pulse");

        // reload both surfaces while off
        for (int s = 0; s < 2; s++) begin
          fill_area(areas[s]);
          send_descriptor(s, areas[s].base, 8);
        end
        drain();

        // power up, then test and flush
        power_on(0, spare_x, spare_y);
        for (int i = 0; i < 40; i++)
          send_area_group(i % 2, areas[i % 2]);
        send_flush(0, 1);
        drain();
        wait_quiet();
        compare_memory();
        check_traffic();
      end

    u_l2.write_delay = 1;
    u_l2.write_spread = 0;
  endtask

  // inject AXI error responses

  task automatic run_errors();
    area_t area0;
    area_t area1;
    longint unsigned key;
    area0 = make_area(48'h0000_B000_0000, 8, 0, 8, 0, 4);
    area1 = make_area(48'h0000_B010_0000, 8, 0, 8, 0, 4);
    fill_area(area0);
    fill_area(area1);
    send_descriptor(0, area0.base, 8);
    send_descriptor(1, area1.base, 8);
    probe_until_on(1, 14, 6);

    // return read errors to waiting tests
    note("SLVERR and DECERR read responses");
    arm_read_error(area_key(area0, 1, 0, 0), 2'b10);
    arm_read_error(area_key(area0, 2, 0, 2), 2'b11);
    send_test(0, 2, 0, 0);
    send_test(0, 3, 0, 0);
    send_test(0, 2, 1, 0);
    send_test(0, 3, 1, 0);
    send_test(0, 4, 0, 0);
    send_test(0, 5, 1, 0);
    for (int i = 0; i < 20; i++)
      send_test(0, 6 + int'(random.below(10)), int'(random.below(8)), 1);
    drain();
    note("the next flush reports the sticky error flag, the one after does not");
    send_flush(1);
    drain();
    send_flush(1);
    drain();

    // update an error entry
    note("update of an error entry");
    send_test(0, 2, 0, 1);
    drain();
    tick(20);
    for (int i = 0; i < 10; i++)
      send_area_group(0, area0);
    drain();
    send_descriptor(0, area0.base, 8);
    send_test(0, 3, 1, 0);
    send_test(0, 5, 0, 0);
    drain();

    // drop error lines with a flush
    note("flush invalidates error lines, which then fetch again");
    send_flush(0);
    drain();
    wait_quiet();
    u_l2.forbid_write.delete();
    for (int x = 2; x < 6; x++)
      for (int y = 0; y < 2; y++)
        send_test(0, x, y, 1);
    drain();
    check_traffic();

    // fail a write-back of a flush
    note("SLVERR write response on a flush");
    key = area_key(area1, 0, 0, 1);
    for (int attempt = 0; attempt < 10 && !model.dirty.exists(key); attempt++) begin
      step_t step;
      step = test_step(1, 1, 0, 1);
      step.depth_func = FUNC_ALWAYS;
      step.stencil_func = FUNC_ALWAYS;
      step.full = 1;
      steps.push_back(step);
      drain();
    end
    if (!model.dirty.exists(key))
      fail("could not make the line for the write error dirty");
    for (int i = 0; i < 10; i++)
      send_area_group(1, area1, 1);
    arm_write_error(key, 2'b10);
    send_flush(1);
    drain();
    tick(20);
    for (int i = 0; i < 10; i++)
      send_area_group(1, area1);
    send_flush(0);
    drain();
    wait_quiet();
    check_traffic();
    fill_area(area1);
    send_descriptor(1, area1.base, 8);
    for (int i = 0; i < 40; i++)
      send_area_group(1, area1);
    drain();
  endtask

  // fail the write-back of a line that a waiting test reads again

  task automatic run_failed_write_back();
    area_t area;
    int set;
    int way;
    int victim_line;
    int unsigned victim_tries;
    step_t step;
    set = 5;
    area = make_area(48'h0000_B020_0000, 32, 0, 8, 0, 32);
    fill_area(area);

    // store [0x800000, 0x900000] in entry 0 of line 0 of the set in every bank
    for (int bank = 0; bank < 4; bank++) begin
      longint unsigned key;
      logic [255:0] line;
      key = line_key(area, set, 0, bank);
      line = u_l2.memory[key];
      line[ENT_MIN +: 24] = 24'h800000;
      line[ENT_MAX +: 24] = 24'h900000;
      u_l2.memory[key] = line;
      model.set_line(key, line);
    end

    // empty the banks, so that every way of the set is known
    send_flush(0, 1);
    send_descriptor(0, area.base, 32);
    drain();
    wait_quiet();
    check_traffic();

    // write [0x100000, 0x200000] into the line, then fill the other three ways
    note("line 0 of a set made dirty with [0x100000, 0x200000] over [0x800000, 0x900000] in memory");
    step = line_step(0, set, 0, 0, 1);
    step.depth_func = FUNC_ALWAYS;
    step.stencil_func = FUNC_ALWAYS;
    step.full = 1;
    step.range_min = 24'h100000;
    step.range_max = 24'h200000;
    steps.push_back(step);
    drain();
    for (int line = 1; line < 4; line++) begin
      send_line(0, set, line, 0);
      drain();
    end

    // touch the other lines until line 0 is the next victim
    victim_tries = 0;
    next_victim(area, set, way, victim_line);
    while (victim_line != 0) begin
      if (victim_tries++ > 12)
        fail("line 0 never became the next victim of its set");
      if (victim_line < 0)
        for (int line = 0; line < 4; line++)
          send_line(0, set, line, 0);
      else
        send_line(0, set, victim_line, 0);
      drain();
      next_victim(area, set, way, victim_line);
    end
    note($sformatf("line 0 is the next victim, in way %0d", way));

    // evict the line into a write-back that fails with its B response held
    for (int bank = 0; bank < 4; bank++)
      arm_write_error(line_key(area, set, 0, bank), 2'b10);
    u_l2.hold_b = 1;
    send_line(0, set, 4, 0);
    drain_offer();
    tick(60);

    // test the line again while its read waits for the write response
    note("LESS test of [0x300000, 0x400000] on the line while its failed write-back waits for the B response");
    step = line_step(0, set, 0, 0, 0);
    step.depth_func = FUNC_LESS;
    step.stencil_func = FUNC_ALWAYS;
    step.full = 0;
    step.range_min = 24'h300000;
    step.range_max = 24'h400000;
    steps.push_back(step);
    drain_offer();
    tick(40);
    note("SLVERR responses given to the write-back");
    u_l2.hold_b = 0;
    drain();
    wait_quiet();
    tick(20);

    // the surface is stale until its metadata is written again
    for (int i = 0; i < 10; i++)
      send_line(0, set, int'(random.below(5)), 0);
    send_flush(0);
    drain();
    wait_quiet();
    check_traffic();
    fill_area(area);
    send_descriptor(0, area.base, 32);
    for (int i = 0; i < 40; i++)
      send_line(0, set, int'(random.below(8)), 1);
    drain();
  endtask

  // offer the peak workload

  task automatic run_workload();
    area_t area;
    int lag;
    int regions;
    real rate;
    area = make_area(48'h0000_C000_0000, 32, 0, 32, 0, 16);
    fill_area(area);
    send_descriptor(0, area.base, 32);
    probe_until_on(0, 62, 30);
    lag = 6;
    regions = 500;
    note("one updating group offered every cycle, one line in eight missing");
    measure_from = accepted + 8 * 20;
    measure_to = accepted + 8 * (regions - 10);

    // The first group of each region misses; its other seven come six regions later as hits.
    for (int n = 0; n < regions + lag; n++) begin
      int old;
      if (n < regions)
        send_test(0, 2 * (n % 32), 2 * (n / 32), 1);
      else
        send_test(0, 62, 30, 1);
      old = n - lag;
      for (int k = 1; k < 8; k++) begin
        if (old >= 0 && old < regions)
          send_test(0, 2 * (old % 32) + (k % 2), 2 * (old / 32) + ((k / 2) % 2), 1);
        else
          send_test(0, 62 + (k % 2), 30 + ((k / 2) % 2), 1);
      end
    end
    drain();
    rate = 4.0 * real'(measure_to - measure_from) / real'(measure_end_cycle - measure_start_cycle);
    $display("FIGURE accepted_tests_per_cycle %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", measure_start_time);
    $display("FIGURE workload_end_ns %0.1f", measure_end_time);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hit";
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    random = new(longint'(seed));
    start_up();
    case (test_name)
      "hit": run_hit();
      "latency": run_latency();
      "update": run_update();
      "miss": run_miss();
      "victim": begin
        run_replacement();
        run_write_back_wait();
        run_victim();
      end
      "flush": run_flush();
      "backpressure": run_backpressure();
      "power": begin
        run_power();
        run_power_cut();
      end
      "resets": begin
        run_core_reset();
        run_pm_reset();
        run_short_resets();
        run_reset_in_power_down();
      end
      "errors": begin
        run_errors();
        run_failed_write_back();
      end
      "pitch": run_pitch();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
