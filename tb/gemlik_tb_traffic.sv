// AXI4 traffic monitor

module gemlik_tb_traffic
  import gemlik_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [5:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   bresp,

  output logic [7:0]   pass_index,
  output logic         error_seen
);

  // verilator lint_off BLKSEQ

  // Counted from the cycle that takes the failing response as cycle 0, an AR or
  // AW first offered in this cycle or later breaks the drain, and so does a W
  // beat with strobes. A request offered earlier holds until it is taken.
  localparam int REACTION = 2;

  // Valids may still be high for a few edges after rst_core_n falls (the
  // synchronizer asserts at once, the flops reset on the next edges) and must
  // stay low for this many edges after it rises.
  localparam int RESET_ACT = 3;
  localparam int RESET_SETTLE = 8;

  localparam int MAX_PASSES = 8;
  localparam int POINT_BUFFER = 2;

  typedef struct {
    logic [39:0] addr;
    int          beats;
    int          received;
    int          pass;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    longint       cycle;
    longint       offered;
  } write_beat_t;

  // frame and plan
  logic        frame_active;
  int          points;
  int          depth;
  int          quads;
  int          passes;
  int          fanin;
  logic [39:0] point_base;
  logic [39:0] scratch_base [2];
  longint      stride [MAX_PASSES];
  string       frame_name;

  // expected runs of every pass but the last
  int          expected_pass_runs [$];
  int          expected_run_length [$];
  logic [63:0] expected_entries [$];
  int          pass_first_run [MAX_PASSES];
  int          run_first_entry [$];

  // pass and transfer state
  int          read_pass;
  int          reads_open;
  int          writes_open;
  int          id_bursts [64];
  logic [39:0] id_next_addr [64];
  int          pending_by_buffer [3];
  int          response_buffers [$];
  write_burst_t write_bursts [$];
  write_beat_t early_beats [$];
  int          read_hits [logic [34:0]];
  int          write_hits [logic [34:0]];
  logic [63:0] shadow_data [logic [36:0]];
  int          shadow_pass [logic [36:0]];
  int          passes_checked;

  // error state
  longint      error_cycle;
  int          error_code;
  int          error_pass;
  logic        error_ar_waiting;
  logic        error_w_waiting;

  // requests that broke the drain, with their first and last offsets from the error
  int          late_reads;
  int          late_writes;
  int          late_beats;
  longint      late_first;
  longint      late_last;

  // figures
  longint      point_first;
  longint      point_last;
  longint      point_beats;
  longint      write_first [MAX_PASSES];
  longint      write_last [MAX_PASSES];
  longint      write_entries [MAX_PASSES];
  longint      write_beats [MAX_PASSES];

  // previous edge, for the hold checks and offers
  logic        reset_seen;
  int          reset_edges;
  int          settle_edges;
  logic        last_arvalid;
  logic        last_arready;
  logic [5:0]  last_arid;
  logic [39:0] last_araddr;
  logic [7:0]  last_arlen;
  logic        last_awvalid;
  logic        last_awready;
  logic [39:0] last_awaddr;
  logic [7:0]  last_awlen;
  logic        last_wvalid;
  logic        last_wready;
  logic [255:0] last_wdata;
  logic [31:0] last_wstrb;
  logic        last_wlast;
  longint      w_offered;

  logic        error_found;

  // A run that goes on after a failed case keeps its faults here instead of stopping.
  logic        keep_going;
  int          faults;
  string       first_fault;

  // Register the pass and the error so that the memory and the sink see them from the next edge on.
  always @(posedge clk) begin
    pass_index <= (read_pass < 0) ? 8'hFF : 8'(read_pass);
    error_seen <= error_found;
  end

  logic        trace;

  initial begin
    trace = $test$plusargs("trace_axi");
    keep_going = 1'b0;
    faults = 0;
    first_fault = "";
    frame_active = 1'b0;
    reset_seen = 1'b0;
    reset_edges = 0;
    settle_edges = 0;
    clear_frame();
    clear_edges();
  end

  task automatic fail(input string reason);
    if (keep_going) begin
      if (faults == 0) begin
        first_fault = {"traffic: ", reason};
      end
      faults++;
      if (faults <= 4) begin
        $display("traffic: check failed: %s", reason);
      end
      return;
    end
    $display("BENCH FAIL traffic: %s", reason);
    $fatal(1, "traffic: %s", reason);
  endtask

  task automatic clear_edges();
    last_arvalid = 1'b0;
    last_arready = 1'b0;
    last_arid = '0;
    last_araddr = '0;
    last_arlen = '0;
    last_awvalid = 1'b0;
    last_awready = 1'b0;
    last_awaddr = '0;
    last_awlen = '0;
    last_wvalid = 1'b0;
    last_wready = 1'b0;
    last_wdata = '0;
    last_wstrb = '0;
    last_wlast = 1'b0;
    w_offered = 0;
  endtask

  task automatic clear_frame();
    read_pass = -1;
    reads_open = 0;
    writes_open = 0;
    for (int id = 0; id < 64; id++) begin
      id_bursts[id] = 0;
      id_next_addr[id] = '0;
    end
    for (int buffer = 0; buffer < 3; buffer++) begin
      pending_by_buffer[buffer] = 0;
    end
    response_buffers.delete();
    write_bursts.delete();
    early_beats.delete();
    read_hits.delete();
    write_hits.delete();
    shadow_data.delete();
    shadow_pass.delete();
    passes_checked = 0;
    error_found = 1'b0;
    error_cycle = 0;
    error_code = 0;
    error_pass = -1;
    error_ar_waiting = 1'b0;
    error_w_waiting = 1'b0;
    late_reads = 0;
    late_writes = 0;
    late_beats = 0;
    late_first = 0;
    late_last = 0;
    point_first = 0;
    point_last = 0;
    point_beats = 0;
    for (int pass = 0; pass < MAX_PASSES; pass++) begin
      write_first[pass] = 0;
      write_last[pass] = 0;
      write_entries[pass] = 0;
      write_beats[pass] = 0;
    end
  endtask

  // Load the plan and the model's runs for the next frame.
  task automatic begin_frame(input string name, input int frame_points, input int frame_depth,
                             input int frame_quads, input int frame_passes,
                             input int frame_fanin, input logic [39:0] points_at,
                             input logic [39:0] scratch0_at, input logic [39:0] scratch1_at,
                             input int pass_runs [$], input int run_lengths [$],
                             input logic [63:0] entries [$]);
    int next_entry;
    clear_frame();
    frame_name = name;
    points = frame_points;
    depth = frame_depth;
    quads = frame_quads;
    passes = frame_passes;
    fanin = frame_fanin;
    point_base = points_at;
    scratch_base[0] = scratch0_at;
    scratch_base[1] = scratch1_at;
    stride[0] = longint'(depth);
    for (int pass = 1; pass < MAX_PASSES; pass++) begin
      stride[pass] = stride[pass - 1] * longint'(fanin);
    end
    expected_pass_runs = pass_runs;
    expected_run_length = run_lengths;
    expected_entries = entries;
    run_first_entry.delete();
    next_entry = 0;
    foreach (expected_run_length[run]) begin
      run_first_entry.push_back(next_entry);
      next_entry += expected_run_length[run];
    end
    pass_first_run[0] = 0;
    for (int pass = 1; pass < MAX_PASSES; pass++) begin
      pass_first_run[pass] = pass_first_run[pass - 1]
                             + ((pass - 1 < expected_pass_runs.size()) ? expected_pass_runs[pass - 1] : 0);
    end
    frame_active = 1'b1;
  endtask

  function automatic longint point_buffer_beats();
    return (longint'(points) + 3) / 4;
  endfunction

  function automatic longint scratch_beats();
    return longint'(quads) * longint'(depth);
  endfunction

  function automatic int source_buffer(input int pass);
    return (pass - 1) % 2;
  endfunction

  function automatic int dest_buffer(input int pass);
    return (pass == 0) ? 0 : pass % 2;
  endfunction

  // Name the buffer that holds a whole burst: 0 or 1 for scratch, 2 for points, -1 for none.
  function automatic int which_buffer(input logic [39:0] addr, input int beats);
    longint first;
    longint last;
    first = longint'(addr);
    last = first + 32 * longint'(beats);
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (first >= longint'(scratch_base[buffer])
          && last <= longint'(scratch_base[buffer]) + 32 * scratch_beats()) begin
        return buffer;
      end
    end
    if (first >= longint'(point_base) && last <= longint'(point_base) + 32 * point_buffer_beats()) begin
      return POINT_BUFFER;
    end
    return -1;
  endfunction

  function automatic logic [39:0] entry_address(input int pass, input int run, input int position);
    longint offset;
    if (pass == 0) begin
      offset = 32 * (longint'(run) / 4) * longint'(depth)
               + 32 * (4 * (longint'(position) / 4) + longint'(run) % 4) + 8 * (longint'(position) % 4);
      return scratch_base[0] + 40'(offset);
    end
    offset = 8 * (longint'(run) * stride[pass] + longint'(position));
    return scratch_base[dest_buffer(pass)] + 40'(offset);
  endfunction

  function automatic logic [36:0] slot_of(input logic [39:0] addr);
    return addr[39:3];
  endfunction

  // Check every run that a pass left in its buffer against the model.
  task automatic check_buffer(input int pass);
    int runs;
    int entries_checked;
    runs = expected_pass_runs[pass];
    entries_checked = 0;
    for (int run = 0; run < runs; run++) begin
      int length;
      int first;
      logic [63:0] actual [$];
      logic [47:0] previous_code;
      length = expected_run_length[pass_first_run[pass] + run];
      first = run_first_entry[pass_first_run[pass] + run];
      previous_code = '0;
      for (int position = 0; position < length; position++) begin
        logic [36:0] slot;
        logic [63:0] entry;
        slot = slot_of(entry_address(pass, run, position));
        if (!shadow_pass.exists(slot) || shadow_pass[slot] != pass) begin
          fail($sformatf("%s pass %0d run %0d: entry %0d at %h was not written",
                         frame_name, pass, run, position, {slot, 3'b000}));
        end
        entry = shadow_data[slot];
        if (position > 0 && entry[63:16] < previous_code) begin
          fail($sformatf("%s pass %0d run %0d: entry %0d code %h follows %h",
                         frame_name, pass, run, position, entry[63:16], previous_code));
        end
        previous_code = entry[63:16];
        actual.push_back(entry);
      end
      actual.sort();
      for (int position = 0; position < length; position++) begin
        if (actual[position] != expected_entries[first + position]) begin
          fail($sformatf("%s pass %0d run %0d: sorted entry %0d is %h, model %h",
                         frame_name, pass, run, position, actual[position],
                         expected_entries[first + position]));
        end
      end
      if (pass == 0) begin
        for (int position = length; position < depth; position++) begin
          logic [36:0] slot;
          slot = slot_of(entry_address(0, run, position));
          if (shadow_pass.exists(slot) && shadow_pass[slot] == 0) begin
            fail($sformatf("%s pass 0 run %0d: slot %0d past the run length was written",
                           frame_name, run, position));
          end
        end
      end
      entries_checked += length;
    end

    // check the unused slots of the last beat
    if (pass > 0) begin
      for (int position = points; position < 4 * ((points + 3) / 4); position++) begin
        logic [36:0] slot;
        slot = slot_of(scratch_base[dest_buffer(pass)] + 40'(8 * position));
        if (shadow_pass.exists(slot) && shadow_pass[slot] == pass) begin
          fail($sformatf("%s pass %0d: slot %0d past the frame was written",
                         frame_name, pass, position));
        end
      end
    end
    passes_checked++;
    $display("traffic: %s pass %0d buffer matches the model (%0d runs, %0d entries)",
             frame_name, pass, runs, entries_checked);
  endtask

  task automatic check_coverage(input string what, input int hits [logic [34:0]],
                                input logic [39:0] base, input longint beats);
    if (longint'(hits.size()) != beats) begin
      fail($sformatf("%s: %0d beats touched, plan has %0d", what, hits.size(), beats));
    end
    for (longint beat = 0; beat < beats; beat++) begin
      logic [34:0] key;
      key = base[39:5] + 35'(beat);
      if (!hits.exists(key) || hits[key] != 1) begin
        fail($sformatf("%s: beat %0d at %h touched %0d times", what, beat, {key, 5'b0},
                       hits.exists(key) ? hits[key] : 0));
      end
    end
  endtask

  // Check what a finished pass read and wrote.
  task automatic finish_pass(input int pass);
    if (pass == 0) begin
      check_coverage($sformatf("%s pass 0 reads", frame_name), read_hits, point_base,
                     point_buffer_beats());
    end else if (pass == 1) begin
      check_coverage($sformatf("%s pass 1 reads", frame_name), read_hits, scratch_base[0],
                     scratch_beats());
    end else begin
      check_coverage($sformatf("%s pass %0d reads", frame_name, pass), read_hits,
                     scratch_base[source_buffer(pass)], point_buffer_beats());
    end
    if (pass < passes) begin
      check_coverage($sformatf("%s pass %0d writes", frame_name, pass), write_hits,
                     scratch_base[dest_buffer(pass)],
                     (pass == 0) ? scratch_beats() : point_buffer_beats());
      check_buffer(pass);
    end
  endtask

  task automatic start_pass(input int pass);
    if (pass > passes) begin
      fail($sformatf("%s: pass %0d started, the plan has %0d merge passes", frame_name, pass, passes));
    end
    if (pass > 0) begin
      if (reads_open != 0 || writes_open != 0 || write_bursts.size() != 0) begin
        fail($sformatf("%s: pass %0d started with %0d reads and %0d writes open",
                       frame_name, pass, reads_open, writes_open));
      end
      finish_pass(pass - 1);
    end
    read_pass = pass;
    read_hits.delete();
    write_hits.delete();
    $display("traffic: %s pass %0d started at cycle %0d", frame_name, pass, cycle);
  endtask

  task automatic note_error(input logic [1:0] resp, input string channel);
    if (!error_found) begin
      error_found = 1'b1;
      error_cycle = longint'(cycle);
      error_code = (resp == RESP_SLVERR) ? 2 : 3;
      error_pass = read_pass;
      error_ar_waiting = arvalid && !arready;
      error_w_waiting = wvalid && !wready;
      $display("traffic: %s %s on %s in pass %0d at cycle %0d, draining", frame_name,
               (resp == RESP_SLVERR) ? "SLVERR" : "DECERR", channel, read_pass, cycle);
    end
  endtask

  function automatic logic draining(input longint offered);
    return error_found && offered >= error_cycle + longint'(REACTION);
  endfunction

  function automatic int late_requests();
    return late_reads + late_writes + late_beats;
  endfunction

  task automatic note_late(input longint offered);
    if (late_requests() == 1) begin
      late_first = offered - error_cycle;
    end
    late_last = offered - error_cycle;
  endtask

  // Check a pass 1 read: one quad per burst, ID from the quad's place in its group.
  task automatic check_quad_read(input logic [39:0] addr, input int beats, input logic [5:0] id);
    longint offset;
    longint quad;
    longint beat;
    int expected_id;
    offset = longint'(addr) - longint'(scratch_base[0]);
    quad = offset / (32 * longint'(depth));
    beat = (offset % (32 * longint'(depth))) / 32;
    if (beat + longint'(beats) > longint'(depth)) begin
      fail($sformatf("%s pass 1: read at %h of %0d beats leaves quad %0d", frame_name, addr, beats, quad));
    end
    expected_id = 4 * int'(quad % (longint'(fanin) / 4));

    // odd groups of a fan-in of 16 or less take quads 4 to 7
    if (fanin <= 16) begin
      expected_id += 16 * int'((quad / (longint'(fanin) / 4)) % 2);
    end
    if (int'(id) != expected_id) begin
      fail($sformatf("%s pass 1: quad %0d read with ID %0d, expected %0d", frame_name, quad, id, expected_id));
    end
  endtask

  // Check a refill: at most 4 beats inside one run, ID 4 leaf + lane of that run.
  task automatic check_refill(input logic [39:0] addr, input int beats, input logic [5:0] id);
    longint entry;
    longint run;
    longint position;
    longint length;
    longint input_stride;
    input_stride = stride[read_pass - 1];
    entry = (longint'(addr) - longint'(scratch_base[source_buffer(read_pass)])) / 8;
    run = entry / input_stride;
    position = entry % input_stride;
    length = longint'(points) - run * input_stride;
    if (length > input_stride) begin
      length = input_stride;
    end
    if (beats > 4) begin
      fail($sformatf("%s pass %0d: refill at %h of %0d beats", frame_name, read_pass, addr, beats));
    end
    if (position / 4 + longint'(beats) > (length + 3) / 4) begin
      fail($sformatf("%s pass %0d: refill at %h of %0d beats passes the end of run %0d",
                     frame_name, read_pass, addr, beats, run));
    end
    if (longint'(id) != run % longint'(fanin)) begin
      fail($sformatf("%s pass %0d: refill of run %0d with ID %0d, expected %0d", frame_name,
                     read_pass, run, id, run % longint'(fanin)));
    end
  endtask

  task automatic on_read_address(input logic [5:0] id, input logic [39:0] addr, input logic [7:0] len);
    int beats;
    int buffer;
    beats = int'(len) + 1;
    buffer = which_buffer(addr, beats);
    if (beats > 24) begin
      fail($sformatf("%s: AR of %0d beats", frame_name, beats));
    end
    if (id > 6'(POINT_ID)) begin
      fail($sformatf("%s: AR with ID %0d", frame_name, id));
    end
    if (id == 6'(POINT_ID)) begin
      if (read_pass > 0) begin
        fail($sformatf("%s: ID 32 read in pass %0d", frame_name, read_pass));
      end
      if (buffer != POINT_BUFFER) begin
        fail($sformatf("%s: point read at %h of %0d beats is outside the point buffer", frame_name, addr, beats));
      end
      if (beats > 16) begin
        fail($sformatf("%s: point read of %0d beats", frame_name, beats));
      end
      if (read_pass < 0) begin
        start_pass(0);
      end
    end else begin
      if (buffer != 0 && buffer != 1) begin
        fail($sformatf("%s: read at %h of %0d beats is outside the scratch buffers", frame_name, addr, beats));
      end
      if (read_pass <= 0) begin
        start_pass(1);
      end else if (buffer != source_buffer(read_pass)) begin
        start_pass(read_pass + 1);
      end
      if (buffer != source_buffer(read_pass)) begin
        fail($sformatf("%s pass %0d: read of scratch %0d", frame_name, read_pass, buffer));
      end
      if (read_pass == 1) begin
        check_quad_read(addr, beats, id);
      end else begin
        check_refill(addr, beats, id);
      end

      // A burst split at 4 KB keeps its ID and counts as one read with its first half.
      if (id_bursts[id] > 0 && !(addr == id_next_addr[id] && addr[11:0] == 12'd0)) begin
        fail($sformatf("%s pass %0d: second read with ID %0d outstanding", frame_name, read_pass, id));
      end
    end
    if (pending_by_buffer[buffer] > 0) begin
      fail($sformatf("%s pass %0d: read of buffer %0d while %0d writes to it are unanswered",
                     frame_name, read_pass, buffer, pending_by_buffer[buffer]));
    end
    for (int beat = 0; beat < beats; beat++) begin
      logic [34:0] key;
      key = addr[39:5] + 35'(beat);
      read_hits[key] = read_hits.exists(key) ? read_hits[key] + 1 : 1;
    end
    id_bursts[id]++;
    id_next_addr[id] = addr + 40'(32 * beats);
    reads_open++;
  endtask

  task automatic on_write_address(input logic [39:0] addr, input logic [7:0] len);
    int beats;
    int buffer;
    int expected;
    write_burst_t burst;
    beats = int'(len) + 1;
    buffer = which_buffer(addr, beats);

    // Pass 0 may offer its first write address before its first point read.
    if (read_pass < 0) begin
      if (buffer != dest_buffer(0)) begin
        fail($sformatf("%s: write at %h before any read", frame_name, addr));
      end
      start_pass(0);
    end

    // A pass may offer its first write address before its first read.
    if ((buffer == 0 || buffer == 1) && buffer != dest_buffer(read_pass)) begin
      start_pass(read_pass + 1);
    end
    if (read_pass == passes) begin
      fail($sformatf("%s: write at %h in the last pass", frame_name, addr));
    end
    // A merge pass may post its first write address before its first read.
    if (read_pass < passes && buffer != dest_buffer(read_pass) && buffer == dest_buffer(read_pass + 1)) begin
      start_pass(read_pass + 1);
    end
    expected = dest_buffer(read_pass);
    if (buffer != expected) begin
      fail($sformatf("%s pass %0d: write at %h of %0d beats is outside scratch %0d",
                     frame_name, read_pass, addr, beats, expected));
    end
    if ((read_pass == 0 && beats > depth) || (read_pass > 0 && beats > 16)) begin
      fail($sformatf("%s pass %0d: write burst of %0d beats", frame_name, read_pass, beats));
    end
    burst.addr = addr;
    burst.beats = beats;
    burst.received = 0;
    burst.pass = read_pass;
    write_bursts.push_back(burst);
    response_buffers.push_back(buffer);
    pending_by_buffer[buffer]++;
    writes_open++;
  endtask

  task automatic check_write_beat(input logic [39:0] addr, input write_beat_t beat, input int pass);
    logic [34:0] key;
    int entries;
    key = addr[39:5];
    write_hits[key] = write_hits.exists(key) ? write_hits[key] + 1 : 1;
    entries = 0;
    if (draining(beat.offered) && beat.strb != '0) begin
      late_beats++;
      note_late(beat.offered);
      fail($sformatf("%s pass %0d: W beat at %h with strobes %h offered %0d cycles after the error",
                     frame_name, pass, addr, beat.strb, beat.offered - error_cycle));
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0] strobes;
      logic [63:0] data;
      logic [36:0] entry_slot;
      strobes = beat.strb[8 * slot +: 8];
      data = beat.data[64 * slot +: 64];
      entry_slot = {key, 2'(slot)};
      if (strobes != 8'h00 && strobes != 8'hFF) begin
        fail($sformatf("%s pass %0d: write at %h has strobes %h on entry %0d",
                       frame_name, pass, addr, strobes, slot));
      end
      if (strobes == 8'hFF) begin
        shadow_data[entry_slot] = data;
        shadow_pass[entry_slot] = pass;
        entries++;
      end else if (pass == 0 && !error_found && data != '0) begin
        fail($sformatf("%s pass 0: empty slot %0d at %h carries data %h", frame_name, slot, addr, data));
      end
    end
    if (write_beats[pass] == 0) begin
      write_first[pass] = beat.cycle;
    end
    write_last[pass] = beat.cycle;
    write_beats[pass]++;
    write_entries[pass] += longint'(entries);
  endtask

  // Pair write data with addresses; data may arrive first.
  task automatic match_writes();
    while (write_bursts.size() > 0 && early_beats.size() > 0) begin
      write_beat_t beat;
      logic [39:0] addr;
      logic expect_last;
      beat = early_beats.pop_front();
      addr = write_bursts[0].addr + 40'(32 * write_bursts[0].received);
      expect_last = write_bursts[0].received == write_bursts[0].beats - 1;
      if (beat.last != expect_last) begin
        fail($sformatf("%s: WLAST %0d on beat %0d of a %0d-beat burst at %h", frame_name, beat.last,
                       write_bursts[0].received, write_bursts[0].beats, write_bursts[0].addr));
      end
      check_write_beat(addr, beat, write_bursts[0].pass);
      write_bursts[0].received++;
      if (write_bursts[0].received == write_bursts[0].beats) begin
        void'(write_bursts.pop_front());
      end
    end
  endtask

  // Check that the frame left nothing open and, for a clean frame, that every pass ran.
  task automatic end_frame(input logic clean);
    if (reads_open != 0 || writes_open != 0 || write_bursts.size() != 0 || early_beats.size() != 0) begin
      fail($sformatf("%s: frame ended with %0d reads, %0d writes, %0d bursts short of data open",
                     frame_name, reads_open, writes_open, write_bursts.size()));
    end
    if (arvalid || awvalid || wvalid) begin
      fail($sformatf("%s: a valid is high at the frame end", frame_name));
    end
    if (clean) begin
      if (error_found) begin
        fail($sformatf("%s: error response in a clean frame", frame_name));
      end
      if (read_pass != passes) begin
        fail($sformatf("%s: frame ended in pass %0d of %0d", frame_name, read_pass, passes));
      end
      finish_pass(passes);
      if (passes_checked != passes) begin
        fail($sformatf("%s: %0d pass buffers checked of %0d", frame_name, passes_checked, passes));
      end
    end
    frame_active = 1'b0;
    read_pass = -1;
  endtask

  task automatic abandon_frame();
    frame_active = 1'b0;
    read_pass = -1;
  endtask

  function automatic longint pass0_rate();
    if (point_beats == 0) begin
      return 0;
    end
    return point_beats * 1000 / (point_last - point_first + 1);
  endfunction

  // Sum entries and spans of the merge passes that write back, each from its first to its last W beat.
  task automatic merge_totals(output longint entries, output longint cycles);
    entries = 0;
    cycles = 0;
    for (int pass = 1; pass < passes; pass++) begin
      if (write_beats[pass] > 0) begin
        entries += write_entries[pass];
        cycles += write_last[pass] - write_first[pass] + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      settle_edges = 0;
      if (reset_edges < RESET_SETTLE) begin
        reset_edges++;
      end
      if (reset_edges > RESET_ACT && (arvalid || awvalid || wvalid)) begin
        fail("a memory valid is high during core reset");
      end
      if (frame_active) begin
        $display("traffic: %s aborted by core reset at cycle %0d", frame_name, cycle);
      end
      frame_active = 1'b0;
      clear_frame();
      clear_edges();
    end else if (reset_seen) begin
      logic ar_offer;
      logic aw_offer;
      reset_edges = 0;
      if (settle_edges < RESET_SETTLE && (arvalid || awvalid || wvalid)) begin
        fail($sformatf("a memory valid is high %0d cycles after core reset", settle_edges));
      end
      if (settle_edges < RESET_SETTLE) begin
        settle_edges++;
      end

      // hold payloads until ready
      if (last_arvalid && !last_arready
          && (!arvalid || arid != last_arid || araddr != last_araddr || arlen != last_arlen)) begin
        fail("AR changed before ARREADY");
      end
      if (last_awvalid && !last_awready
          && (!awvalid || awaddr != last_awaddr || awlen != last_awlen)) begin
        fail("AW changed before AWREADY");
      end
      if (last_wvalid && !last_wready
          && (!wvalid || wdata != last_wdata || wstrb != last_wstrb || wlast != last_wlast)) begin
        fail("W changed before WREADY");
      end

      // find new offers
      ar_offer = arvalid && (!last_arvalid || last_arready);
      aw_offer = awvalid && (!last_awvalid || last_awready);
      if ((ar_offer || aw_offer || wvalid) && !frame_active) begin
        fail("memory traffic outside a frame");
      end
      if (ar_offer && draining(longint'(cycle))) begin
        late_reads++;
        note_late(longint'(cycle));
        fail($sformatf("%s: AR with ID %0d at %h offered %0d cycles after the error", frame_name, arid,
                       araddr, longint'(cycle) - error_cycle));
      end
      if (aw_offer && draining(longint'(cycle))) begin
        late_writes++;
        note_late(longint'(cycle));
        fail($sformatf("%s: AW at %h offered %0d cycles after the error", frame_name, awaddr,
                       longint'(cycle) - error_cycle));
      end
      if (wvalid && (!last_wvalid || last_wready)) begin
        w_offered = longint'(cycle);
      end

      // follow the handshakes
      if (trace && arvalid && arready) begin
        $display("traffic: cycle %0d AR id %0d addr %h beats %0d", cycle, arid, araddr, arlen + 1);
      end
      if (trace && awvalid && awready) begin
        $display("traffic: cycle %0d AW addr %h beats %0d", cycle, awaddr, awlen + 1);
      end
      if (arvalid && arready) begin
        on_read_address(arid, araddr, arlen);
      end
      if (rvalid && rready) begin
        if (rid == 6'(POINT_ID)) begin
          if (point_beats == 0) begin
            point_first = longint'(cycle);
          end
          point_last = longint'(cycle);
          point_beats++;
        end
        if (rresp[1]) begin
          note_error(rresp, "R");
        end
        if (rlast) begin
          id_bursts[rid]--;
          reads_open--;
        end
      end
      if (awvalid && awready) begin
        on_write_address(awaddr, awlen);
      end
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beat.cycle = longint'(cycle);
        beat.offered = w_offered;
        early_beats.push_back(beat);
      end
      match_writes();
      if (bvalid && bready) begin
        int buffer;
        if (response_buffers.size() == 0) begin
          fail("write response without a write");
        end
        buffer = response_buffers.pop_front();
        pending_by_buffer[buffer]--;
        writes_open--;
        if (bresp[1]) begin
          note_error(bresp, "B");
        end
      end

      last_arvalid = arvalid;
      last_arready = arready;
      last_arid = arid;
      last_araddr = araddr;
      last_arlen = arlen;
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_wstrb = wstrb;
      last_wlast = wlast;
    end
  end

endmodule
