// AXI4 memory model

module gemlik_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic [7:0]   pass_index,

  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  // verilator lint_off BLKSEQ

  localparam int READ_LATENCY = 100;
  localparam int WRITE_LATENCY = 24;

  typedef struct {
    int          serial;
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
    int          sent;
    longint      ready;
  } read_burst_t;

  typedef struct {
    logic [39:0] addr;
    int          beats;
    int          received;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
  } write_beat_t;

  typedef struct {
    longint     ready;
    logic [1:0] resp;
  } response_t;

  // storage by 32-byte beat
  logic [255:0] storage [logic [34:0]];

  read_burst_t  reads [$];
  write_burst_t writes [$];
  write_beat_t  early_beats [$];
  response_t    responses [$];
  int           read_serial;
  int           active_serial;
  int           presented_serial;

  // back-pressure and reordering settings
  int reorder = 0;
  int arready_percent = 100;
  int arready_hold = 0;
  int arready_every = 0;
  int awready_percent = 100;
  int awready_hold = 0;
  int awready_every = 0;
  int wready_percent = 100;
  int wready_hold = 0;
  int wready_every = 0;
  int rvalid_percent = 100;
  longint wready_blocked_until = 0;
  longint awready_blocked_until = 0;
  longint arready_gated_until = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // error injection
  logic       inject_armed;
  logic       inject_on_read;
  int         inject_pass;
  int         inject_ordinal;
  logic [1:0] inject_resp;
  logic       inject_held;
  logic       injected;
  logic       holding;
  int         read_beats_in_pass;
  int         responses_in_pass;
  logic [7:0] counted_pass;

  // first read of a pass, answered early
  logic        quick_armed;
  logic [39:0] quick_base;
  logic [39:0] quick_limit;
  int          quick_latency;
  logic [1:0]  quick_resp;
  int          quick_serial;

  // holds that start on a memory event
  int          arready_gate_cycles;
  int          wready_hold_cycles;
  logic        wready_hold_on_burst;
  longint      arready_gate_start;
  longint      wready_hold_start;

  // R beats and B responses given in each pass
  int          pass_beats [8];
  int          pass_responses [8];

  // A run that goes on after a failed case keeps its faults here instead of stopping.
  logic        keep_going;
  int          faults;
  string       first_fault;

  initial begin
    read_serial = 0;
    active_serial = -1;
    presented_serial = -1;
    inject_armed = 1'b0;
    inject_on_read = 1'b0;
    inject_pass = 0;
    inject_ordinal = 0;
    inject_resp = 2'b00;
    inject_held = 1'b0;
    injected = 1'b0;
    holding = 1'b0;
    read_beats_in_pass = 0;
    responses_in_pass = 0;
    counted_pass = 8'hFF;
    quick_armed = 1'b0;
    quick_base = '0;
    quick_limit = '0;
    quick_latency = 0;
    quick_resp = 2'b00;
    quick_serial = -1;
    arready_gate_cycles = 0;
    wready_hold_cycles = 0;
    wready_hold_on_burst = 1'b0;
    arready_gate_start = -1;
    wready_hold_start = -1;
    keep_going = 1'b0;
    faults = 0;
    first_fault = "";
    clear_counts();
    void'($value$plusargs("mem_reorder=%d", reorder));
    void'($value$plusargs("arready_pct=%d", arready_percent));
    void'($value$plusargs("arready_hold=%d", arready_hold));
    void'($value$plusargs("arready_every=%d", arready_every));
    void'($value$plusargs("awready_pct=%d", awready_percent));
    void'($value$plusargs("awready_hold=%d", awready_hold));
    void'($value$plusargs("awready_every=%d", awready_every));
    void'($value$plusargs("wready_pct=%d", wready_percent));
    void'($value$plusargs("wready_hold=%d", wready_hold));
    void'($value$plusargs("wready_every=%d", wready_every));
    $display("memory: read latency %0d, reorder %0d, ready %0d/%0d/%0d percent (AR/AW/W)",
             READ_LATENCY, reorder, arready_percent, awready_percent, wready_percent);
  end

  task automatic fail(input string reason);
    if (keep_going) begin
      if (faults == 0) begin
        first_fault = {"memory: ", reason};
      end
      faults++;
      if (faults <= 4) begin
        $display("memory: check failed: %s", reason);
      end
      return;
    end
    $display("BENCH FAIL memory: %s", reason);
    $fatal(1, "memory: %s", reason);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Decide one ready: a window of hold cycles low in every period, then a random duty.
  function automatic logic pattern(input int percent, input int hold, input int every);
    logic [31:0] draw;
    draw = next_random();
    if (every > 0 && (cycle % longint'(every)) < longint'(hold)) begin
      return 1'b0;
    end
    return (draw % 100) < percent;
  endfunction

  function automatic logic [255:0] poison(input logic [34:0] beat);
    return {8{beat[31:0] ^ 32'hDEAD_BEEF}};
  endfunction

  function automatic logic [255:0] peek_beat(input logic [34:0] beat);
    if (storage.exists(beat)) begin
      return storage[beat];
    end
    return poison(beat);
  endfunction

  task automatic clear_counts();
    for (int pass = 0; pass < 8; pass++) begin
      pass_beats[pass] = 0;
      pass_responses[pass] = 0;
    end
  endtask

  task automatic clear();
    storage.delete();
    clear_counts();
  endtask

  task automatic load_points(input logic [39:0] base, input logic [63:0] words [$]);
    logic [255:0] beat_data;
    for (int index = 0; index < words.size(); index += 4) begin
      beat_data = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (index + slot < words.size()) begin
          beat_data[64 * slot +: 64] = words[index + slot];
        end
      end
      storage[base[39:5] + 35'(index / 4)] = beat_data;
    end
  endtask

  task automatic block_wready(input int cycles);
    wready_blocked_until = longint'(cycle) + longint'(cycles);
  endtask

  task automatic block_awready(input int cycles);
    awready_blocked_until = longint'(cycle) + longint'(cycles);
  endtask

  // From the first scratch read on, hold ARREADY low for cycles while any read is open.
  task automatic gate_arready(input int cycles);
    arready_gate_cycles = cycles;
    arready_gate_start = -1;
  endtask

  // Hold WREADY low for cycles from the first W beat offered, or from the first whole burst.
  task automatic hold_wready(input int cycles, input logic after_burst);
    wready_hold_cycles = cycles;
    wready_hold_on_burst = after_burst;
    wready_hold_start = -1;
  endtask

  // From now on present a ready R beat in about percent of the cycles, so that
  // RVALID falls between the beats of a burst; 100 presents one in every cycle.
  task automatic gap_rvalid(input int percent);
    rvalid_percent = percent;
    $display("memory: R beats given in %0d percent of cycles from cycle %0d", percent, cycle);
  endtask

  task automatic set_wready_percent(input int percent);
    wready_percent = percent;
  endtask

  task automatic arm_error(input logic on_read, input int pass, input int ordinal,
                           input logic [1:0] resp);
    inject_armed = 1'b1;
    inject_on_read = on_read;
    inject_pass = pass;
    inject_ordinal = ordinal;
    inject_resp = resp;
    injected = 1'b0;
  endtask

  // Keep an armed R beat back until released, and the beats behind it with it.
  task automatic hold_error(input logic hold);
    inject_held = hold;
  endtask

  // Answer the first read of a pass after latency cycles, its first beat with resp. The
  // pass is told by its source buffer, because the pass index follows the read by a cycle.
  task automatic arm_quick(input logic [39:0] base, input logic [39:0] limit, input int latency,
                           input logic [1:0] resp);
    quick_armed = 1'b1;
    quick_base = base;
    quick_limit = limit;
    quick_latency = latency;
    quick_resp = resp;
    quick_serial = -1;
    injected = 1'b0;
  endtask

  task automatic disarm_error();
    inject_armed = 1'b0;
    inject_held = 1'b0;
    injected = 1'b0;
    quick_armed = 1'b0;
    quick_serial = -1;
  endtask

  // count what is still owed to the design
  function automatic int reads_outstanding();
    return reads.size();
  endfunction

  function automatic int writes_outstanding();
    return writes.size() + early_beats.size() + responses.size();
  endfunction

  function automatic logic read_error_due();
    return inject_armed && inject_on_read && int'(pass_index) == inject_pass
           && read_beats_in_pass + 1 == inject_ordinal;
  endfunction

  function automatic logic quiet();
    return reads.size() == 0 && writes.size() == 0 && early_beats.size() == 0
           && responses.size() == 0;
  endfunction

  // Apply write beats to the oldest open burst; data may run ahead of its address.
  task automatic apply_writes();
    while (writes.size() > 0 && early_beats.size() > 0) begin
      write_beat_t beat;
      logic [34:0] target;
      logic [255:0] merged;
      beat = early_beats.pop_front();
      target = writes[0].addr[39:5] + 35'(writes[0].received);
      merged = peek_beat(target);
      for (int lane = 0; lane < 32; lane++) begin
        if (beat.strb[lane]) begin
          merged[8 * lane +: 8] = beat.data[8 * lane +: 8];
        end
      end
      if (beat.strb != '0) begin
        storage[target] = merged;
      end
      writes[0].received++;
      if (writes[0].received == writes[0].beats) begin
        response_t response;
        if (wready_hold_cycles > 0 && wready_hold_on_burst) begin
          start_wready_hold();
        end
        response.ready = longint'(cycle) + longint'(WRITE_LATENCY);
        response.resp = 2'b00;
        responses.push_back(response);
        void'(writes.pop_front());
      end
    end
  endtask

  task automatic start_wready_hold();
    wready_hold_start = longint'(cycle);
    wready_blocked_until = longint'(cycle) + longint'(wready_hold_cycles);
    wready_hold_cycles = 0;
    $display("memory: WREADY held low for %0d cycles from cycle %0d", wready_blocked_until - longint'(cycle),
             cycle);
  endtask

  function automatic int find_serial(input int serial);
    foreach (reads[index]) begin
      if (reads[index].serial == serial) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Pick the next read beat: oldest first, or any ready burst that is the oldest of its ID.
  function automatic int choose_read();
    int candidates [$];
    logic [63:0] seen_ids;
    int keep;
    seen_ids = '0;
    if (active_serial >= 0 && (reorder < 2)) begin
      keep = find_serial(active_serial);
      if (keep >= 0) begin
        return keep;
      end
    end
    foreach (reads[index]) begin
      if (!seen_ids[reads[index].id]) begin
        seen_ids[reads[index].id] = 1'b1;
        if (reads[index].ready <= longint'(cycle)) begin
          candidates.push_back(index);
        end
      end
      if (reorder == 0) begin
        break;
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[next_random() % candidates.size()];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      early_beats.delete();
      responses.delete();
      active_serial = -1;
      presented_serial = -1;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= '0;
    end else begin
      int chosen;

      // restart the per-pass counts of the injector
      if (pass_index != counted_pass) begin
        counted_pass = pass_index;
        read_beats_in_pass = 0;
        responses_in_pass = 0;
      end

      // accept addresses
      if (arvalid && arready) begin
        read_burst_t burst;
        if (araddr[4:0] != '0) begin
          fail($sformatf("AR address %h is not 32-byte aligned", araddr));
        end
        if (int'(araddr[11:0]) + (int'(arlen) + 1) * 32 > 4096) begin
          fail($sformatf("AR burst at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
        end
        burst.serial = read_serial++;
        burst.id = arid;
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.ready = longint'(cycle) + longint'(READ_LATENCY);
        if (quick_armed && araddr >= quick_base && araddr < quick_limit) begin
          burst.ready = longint'(cycle) + longint'(quick_latency);
          quick_serial = burst.serial;
          quick_armed = 1'b0;
        end
        reads.push_back(burst);
        if (arready_gate_cycles > 0 && arid != 6'd32) begin
          arready_gate_start = longint'(cycle);
          arready_gated_until = longint'(cycle) + longint'(arready_gate_cycles);
          arready_gate_cycles = 0;
          $display("memory: ARREADY held low while a read is open for %0d cycles from cycle %0d",
                   arready_gated_until - longint'(cycle), cycle);
        end
      end
      if (awvalid && awready) begin
        write_burst_t burst;
        if (awaddr[4:0] != '0) begin
          fail($sformatf("AW address %h is not 32-byte aligned", awaddr));
        end
        if (int'(awaddr[11:0]) + (int'(awlen) + 1) * 32 > 4096) begin
          fail($sformatf("AW burst at %h of %0d beats crosses 4 KB", awaddr, awlen + 1));
        end
        burst.addr = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.received = 0;
        writes.push_back(burst);
      end
      if (wvalid && wready_hold_cycles > 0 && !wready_hold_on_burst) begin
        start_wready_hold();
      end
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        early_beats.push_back(beat);
      end
      apply_writes();

      // retire the beat and response taken this cycle
      if (rvalid && rready) begin
        int index;
        index = find_serial(presented_serial);
        reads[index].sent++;
        active_serial = presented_serial;
        if (reads[index].sent == reads[index].beats) begin
          reads.delete(index);
          active_serial = -1;
        end
      end
      if (bvalid && bready) begin
        void'(responses.pop_front());
      end

      // present the next read beat
      if (!(rvalid && !rready)) begin
        chosen = choose_read();
        if (chosen >= 0 && reads[chosen].ready <= longint'(cycle) && rvalid_percent < 100
            && !pattern(rvalid_percent, 0, 0)) begin
          chosen = -1;
        end
        holding = chosen >= 0 && reads[chosen].ready <= longint'(cycle) && inject_held && read_error_due();
        if (chosen >= 0 && reads[chosen].ready <= longint'(cycle) && !holding) begin
          logic [1:0] resp;
          resp = 2'b00;
          read_beats_in_pass++;
          if (inject_armed && inject_on_read && int'(pass_index) == inject_pass
              && read_beats_in_pass == inject_ordinal) begin
            resp = inject_resp;
            inject_armed = 1'b0;
            injected = 1'b1;
          end
          if (reads[chosen].serial == quick_serial && reads[chosen].sent == 0) begin
            resp = quick_resp;
            quick_serial = -1;
            injected = 1'b1;
          end
          if (pass_index < 8'd8) begin
            pass_beats[pass_index[2:0]] = read_beats_in_pass;
          end
          presented_serial = reads[chosen].serial;
          rvalid <= 1'b1;
          rid <= reads[chosen].id;
          rdata <= peek_beat(reads[chosen].addr[39:5] + 35'(reads[chosen].sent));
          rresp <= resp;
          rlast <= reads[chosen].sent == reads[chosen].beats - 1;
        end else begin
          presented_serial = -1;
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // present the next write response
      if (!(bvalid && !bready)) begin
        if (responses.size() > 0 && responses[0].ready <= longint'(cycle)) begin
          logic [1:0] resp;
          resp = responses[0].resp;
          responses_in_pass++;
          if (inject_armed && !inject_on_read && int'(pass_index) == inject_pass
              && responses_in_pass == inject_ordinal) begin
            resp = inject_resp;
            inject_armed = 1'b0;
            injected = 1'b1;
          end
          if (pass_index < 8'd8) begin
            pass_responses[pass_index[2:0]] = responses_in_pass;
          end
          bvalid <= 1'b1;
          bresp <= resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // drive the readies for the next cycle
      arready <= pattern(arready_percent, arready_hold, arready_every)
                 && !(longint'(cycle) < arready_gated_until && reads.size() > 0);
      awready <= pattern(awready_percent, awready_hold, awready_every)
                 && longint'(cycle) >= awready_blocked_until;
      wready <= pattern(wready_percent, wready_hold, wready_every)
                && longint'(cycle) >= wready_blocked_until;
    end
  end

endmodule
