// L2 slave model

module hzm_l2_slave
  import hzm_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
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
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [5:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  typedef struct {
    logic [5:0] id;
    logic [47:0] address;
  } address_beat_t;

  typedef struct {
    logic [5:0] id;
    logic [47:0] address;
    logic [1:0] response;
    logic [255:0] data;
    longint unsigned due;
  } response_t;

  // set wait states from the bench
  int unsigned aw_stall = 0;
  int unsigned w_stall = 0;
  int unsigned ar_stall = 0;
  int unsigned response_stall = 0;
  int unsigned read_delay = 1;
  int unsigned read_spread = 0;
  int unsigned write_delay = 1;
  int unsigned write_spread = 0;
  bit reorder = 0;
  bit hold_w = 0;
  bit hold_b = 0;
  bit forbid_traffic = 0;
  bit offer_stray = 0;

  // store metadata lines by address bits [47:5]
  logic [255:0] memory [longint unsigned];
  logic [1:0] read_error [longint unsigned];
  logic [1:0] write_error [longint unsigned];
  bit forbid_write [longint unsigned];

  // count traffic per line
  int read_count [longint unsigned];
  int write_count [longint unsigned];
  longint unsigned reads_total = 0;
  longint unsigned writes_total = 0;
  longint unsigned read_errors = 0;
  longint unsigned write_errors = 0;

  // lines whose error write response the master has taken, for the bench to collect
  longint unsigned failed_writes [$];

  // track transactions in flight
  address_beat_t aw_queue [$];
  logic [255:0] w_queue [$];
  response_t b_list [$];
  response_t r_list [$];
  response_t b_current;
  response_t r_current;
  int pending_write [longint unsigned];
  bit read_busy [64];

  longint unsigned cycle = 0;
  longint unsigned last_activity = 0;
  int release_cycles = 0;
  bit was_in_reset = 1;

  // remember the previous cycle
  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [53:0] previous_aw = '0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [255:0] previous_w = '0;
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [53:0] previous_ar = '0;

  hzm_random random = new(64'h4C32);

  // drive B from the response list or a stray error
  // The stray SLVERR response is offered only while B ready is low, so a unit that refuses it never takes it.
  logic b_valid;
  logic [5:0] b_id;
  logic [1:0] b_response;
  logic stray_valid;

  assign stray_valid = offer_stray && rst_n && !axi_bready;
  assign axi_bvalid = b_valid || stray_valid;
  assign axi_bid = b_valid ? b_id : 6'h30;
  assign axi_bresp = b_valid ? b_response : 2'b10;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    b_valid = 0;
    b_id = '0;
    b_response = '0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    for (int i = 0; i < 64; i++)
      read_busy[i] = 0;
  end

  bit failed = 0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL: L2 at cycle %0d: %s", cycle, message);
    failed = 1;
    $finish;
  endtask

  function automatic longint unsigned key_of(logic [47:0] address);
    return longint'(address[47:5]);
  endfunction

  function automatic bit entries_clean(logic [255:0] line);
    for (int e = 0; e < 4; e++)
      if (line[64 * e + 59 +: 5] != 5'b0)
        return 0;
    return 1;
  endfunction

  function automatic int outstanding();
    return aw_queue.size() + w_queue.size() + b_list.size() + r_list.size() + int'(b_valid) + int'(axi_rvalid);
  endfunction

  function automatic int writes_in_flight();
    int count;
    count = w_queue.size();
    foreach (pending_write[key])
      count += pending_write[key];
    return count;
  endfunction

  function automatic void clear_counts();
    read_count.delete();
    write_count.delete();
  endfunction

  function automatic int reads_of(longint unsigned key);
    return read_count.exists(key) ? read_count[key] : 0;
  endfunction

  function automatic int writes_of(longint unsigned key);
    return write_count.exists(key) ? write_count[key] : 0;
  endfunction

  function automatic longint unsigned due_after(int unsigned delay, int unsigned spread);
    return cycle + longint'(delay) + longint'(random.below(spread + 1));
  endfunction

  // take address and data beats

  task automatic take_aw();
    longint unsigned key;
    address_beat_t beat;
    key = key_of(axi_awaddr);
    if (axi_awlen != 0 || axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awaddr[4:0] != 0)
      fail($sformatf("write 0x%012h is not one aligned 32-byte INCR beat (len %0d size %0d burst %0d)",
                     axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
    if (axi_awid != {axi_awaddr[6:5], 4'b0000})
      fail($sformatf("write 0x%012h has ID 0x%02h, not {bank %0d, 0}", axi_awaddr, axi_awid, axi_awaddr[6:5]));
    if (!memory.exists(key))
      fail($sformatf("write of line 0x%012h, which holds no metadata", axi_awaddr));
    if (forbid_write.exists(key))
      fail($sformatf("write-back of line 0x%012h, which was installed with a read error", axi_awaddr));
    if (forbid_traffic)
      fail($sformatf("write of line 0x%012h while the banks are off", axi_awaddr));
    beat.id = axi_awid;
    beat.address = axi_awaddr;
    aw_queue.push_back(beat);
    pending_write[key] = pending_write.exists(key) ? pending_write[key] + 1 : 1;
  endtask

  task automatic take_w();
    if (axi_wstrb != '1 || axi_wlast != 1)
      fail($sformatf("write beat with strobe 0x%08h and last %0d", axi_wstrb, axi_wlast));
    if (!entries_clean(axi_wdata))
      fail($sformatf("write beat 0x%064h has bits [63:59] set in an entry", axi_wdata));
    w_queue.push_back(axi_wdata);
  endtask

  // Commit a write once both its address and its data have arrived.
  task automatic pair_writes();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      address_beat_t beat;
      response_t response;
      longint unsigned key;
      beat = aw_queue.pop_front();
      key = key_of(beat.address);
      response.id = beat.id;
      response.address = beat.address;
      response.data = w_queue.pop_front();
      response.response = 2'b00;
      response.due = due_after(write_delay, write_spread);
      write_count[key] = writes_of(key) + 1;
      writes_total++;
      if (write_error.exists(key)) begin
        response.response = write_error[key];
        write_error.delete(key);
        write_errors++;
      end else begin
        memory[key] = response.data;
      end
      b_list.push_back(response);
    end
  endtask

  task automatic take_ar();
    longint unsigned key;
    response_t response;
    key = key_of(axi_araddr);
    if (axi_arlen != 0 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_araddr[4:0] != 0)
      fail($sformatf("read 0x%012h is not one aligned 32-byte INCR beat (len %0d size %0d burst %0d)",
                     axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    if (axi_arid[5:4] != axi_araddr[6:5])
      fail($sformatf("read 0x%012h of bank %0d has ID 0x%02h", axi_araddr, axi_araddr[6:5], axi_arid));
    if (read_busy[axi_arid])
      fail($sformatf("read ID 0x%02h reused while its earlier read is outstanding", axi_arid));
    if (!memory.exists(key))
      fail($sformatf("read of line 0x%012h, which holds no metadata", axi_araddr));
    if (forbid_traffic)
      fail($sformatf("read of line 0x%012h while the banks are off", axi_araddr));

    // The read would see data older than a write-back already on its way.
    if (pending_write.exists(key) && pending_write[key] > 0)
      fail($sformatf("read of line 0x%012h issued before the B response of its write-back", axi_araddr));
    if (axi_awvalid && key_of(axi_awaddr) == key)
      fail($sformatf("read of line 0x%012h issued while its write-back address waits on AW", axi_araddr));

    read_busy[axi_arid] = 1;
    read_count[key] = reads_of(key) + 1;
    reads_total++;
    response.id = axi_arid;
    response.address = axi_araddr;
    response.response = 2'b00;
    response.data = memory[key];
    response.due = due_after(read_delay, read_spread);
    if (read_error.exists(key)) begin
      response.response = read_error[key];
      response.data = {random.next(), random.next(), random.next(), random.next()};
      read_error.delete(key);
      read_errors++;
    end
    r_list.push_back(response);
  endtask

  // pick the next response

  function automatic int pick(ref response_t list [$], input bit any_order);
    int chosen;
    int eligible;
    chosen = -1;
    eligible = 0;
    for (int i = 0; i < list.size(); i++) begin
      bit older_same_id;
      if (list[i].due > cycle)
        continue;
      older_same_id = 0;
      for (int j = 0; j < i; j++)
        if (list[j].id == list[i].id)
          older_same_id = 1;
      if (older_same_id)
        continue;
      if (!any_order)
        return i;
      eligible++;
      if (random.below(eligible) == 0)
        chosen = i;
    end
    return chosen;
  endfunction

  // check valid and payload stability

  task automatic check_stability();
    if (previous_awvalid && !previous_awready && (!axi_awvalid || previous_aw != {axi_awid, axi_awaddr}))
      fail("AW valid dropped or its payload changed before AW ready");
    if (previous_wvalid && !previous_wready && (!axi_wvalid || previous_w != axi_wdata))
      fail("W valid dropped or its data changed before W ready");
    if (previous_arvalid && !previous_arready && (!axi_arvalid || previous_ar != {axi_arid, axi_araddr}))
      fail("AR valid dropped or its payload changed before AR ready");
  endtask

  // reset the interface, keep the memory
  task automatic reset_interface();
    aw_queue.delete();
    w_queue.delete();
    b_list.delete();
    r_list.delete();
    pending_write.delete();
    for (int i = 0; i < 64; i++)
      read_busy[i] = 0;
    axi_awready <= 0;
    axi_wready <= 0;
    axi_arready <= 0;
    b_valid <= 0;
    axi_rvalid <= 0;
    previous_awvalid = 0;
    previous_wvalid = 0;
    previous_arvalid = 0;
    was_in_reset = 1;
    release_cycles = 0;
  endtask

  // note a pulse of rst_n that no edge of clk may see
  bit reset_seen = 0;

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)
        fail("an AXI valid or ready of the master is high during rst_n");
      reset_interface();
      reset_seen = 0;
    end else begin

      // The pulse ended between two edges, so this is the first release edge.
      if (reset_seen) begin
        reset_interface();
        reset_seen = 0;
      end

      // check the two release cycles
      if (was_in_reset) begin
        release_cycles++;
        if (release_cycles > 2)
          was_in_reset = 0;
        else if (axi_bready || axi_rready)
          fail($sformatf("B or R ready is high in release cycle %0d of rst_n", release_cycles));
      end

      check_stability();

      // take handshakes of this edge
      if (axi_awvalid && axi_awready) begin
        take_aw();
        last_activity = cycle;
      end
      if (axi_wvalid && axi_wready) begin
        take_w();
        last_activity = cycle;
      end
      pair_writes();
      if (b_valid && axi_bready) begin
        longint unsigned key;
        key = key_of(b_current.address);
        pending_write[key] = pending_write[key] - 1;
        if (b_current.response[1])
          failed_writes.push_back(key);
        last_activity = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        take_ar();
        last_activity = cycle;
      end
      if (axi_rvalid && axi_rready) begin
        read_busy[r_current.id] = 0;
        last_activity = cycle;
      end

      previous_awvalid = axi_awvalid;
      previous_awready = axi_awready;
      previous_aw = {axi_awid, axi_awaddr};
      previous_wvalid = axi_wvalid;
      previous_wready = axi_wready;
      previous_w = axi_wdata;
      previous_arvalid = axi_arvalid;
      previous_arready = axi_arready;
      previous_ar = {axi_arid, axi_araddr};

      // drive ready for the next edge
      axi_awready <= !random.percent(aw_stall);
      axi_wready <= !hold_w && !random.percent(w_stall);
      axi_arready <= !random.percent(ar_stall);

      // stop the stray response once B ready rises
      if (axi_bready)
        offer_stray = 0;

      // present the next B response
      if (!b_valid || axi_bready) begin
        int chosen;
        chosen = -1;
        if (!hold_b && !random.percent(response_stall))
          chosen = pick(b_list, reorder);
        if (chosen >= 0) begin
          b_current = b_list[chosen];
          b_list.delete(chosen);
          b_valid <= 1;
          b_id <= b_current.id;
          b_response <= b_current.response;
        end else begin
          b_valid <= 0;
        end
      end

      // present the next R beat
      if (!axi_rvalid || axi_rready) begin
        int chosen;
        chosen = -1;
        if (!random.percent(response_stall))
          chosen = pick(r_list, reorder);
        if (chosen >= 0) begin
          r_current = r_list[chosen];
          r_list.delete(chosen);
          axi_rvalid <= 1;
          axi_rid <= r_current.id;
          axi_rdata <= r_current.data;
          axi_rresp <= r_current.response;
          axi_rlast <= 1;
        end else begin
          axi_rvalid <= 0;
          axi_rlast <= 0;
        end
      end
    end
  end

endmodule
