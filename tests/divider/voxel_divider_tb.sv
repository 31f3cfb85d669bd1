// Voxel divider testbench

module voxel_divider_tb;
  import gemlik_pkg::*;

  localparam int BEAT_BITS = SUM_BITS + COUNT_BITS + REFL_BITS + CODE_BITS + 1;
  localparam int PHASE_CYCLES = 400000;
  localparam int FAIL_LIMIT = 10;

  typedef struct packed {
    logic                  last;
    logic [SUM_BITS-1:0]   sum;
    logic [COUNT_BITS-1:0] count;
    logic [CODE_BITS-1:0]  code;
  } voxel_fields;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 flush = 1'b0;
  logic                 in_valid = 1'b0;
  logic [CODE_BITS-1:0] in_code = '0;
  logic [SUM_BITS-1:0]  in_sum = '0;
  logic [COUNT_BITS-1:0] in_count = '0;
  logic                 in_last = 1'b0;
  logic                 in_ready;
  logic                 vox_tvalid;
  logic [127:0]         vox_tdata;
  logic                 vox_tlast;
  logic                 vox_tready = 1'b0;

  voxel_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .in_valid   (in_valid),
    .in_code    (in_code),
    .in_sum     (in_sum),
    .in_count   (in_count),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .vox_tvalid (vox_tvalid),
    .vox_tdata  (vox_tdata),
    .vox_tlast  (vox_tlast),
    .vox_tready (vox_tready)
  );

  always #1 clk = !clk;

  // Random streams
  // Stimulus and timing draw from separate splitmix64 streams, so the voxels
  // of a seed stay the same whatever the handshakes do, in every simulator.
  logic [63:0] content_state;
  logic [63:0] timing_state;

  function automatic logic [63:0] splitmix(inout logic [63:0] state);
    logic [63:0] mixed;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [63:0] content_below(logic [63:0] limit);
    return splitmix(content_state) % limit;
  endfunction

  function automatic logic [63:0] timing_below(logic [63:0] limit);
    return splitmix(timing_state) % limit;
  endfunction

  function automatic bit timing_chance(int unsigned share, int unsigned whole);
    return timing_below(64'(whole)) < 64'(share);
  endfunction

  // Reference beat
  function automatic logic [BEAT_BITS-1:0] expected_beat(voxel_fields voxel);
    logic [REFL_BITS-1:0] mean;
    mean = voxel.count == '0 ? '0 : REFL_BITS'(voxel.sum / SUM_BITS'(voxel.count));
    return {voxel.last, voxel.sum, voxel.count, mean, voxel.code};
  endfunction

  // Stimulus knobs, set by each phase
  int unsigned offer_percent = 100;
  int unsigned ready_percent = 100;
  int unsigned stall_percent = 0;
  int unsigned flush_per_mille = 0;

  voxel_fields pending[$];
  logic [BEAT_BITS-1:0] expected[$];
  voxel_fields offered;

  int unsigned stall_left = 0;
  int unsigned accepted = 0;
  int unsigned checked = 0;
  int unsigned dropped = 0;
  int unsigned flushes = 0;
  int unsigned failures = 0;
  int unsigned held_cycles = 0;

  logic                 was_waiting = 1'b0;
  logic [127:0]         waiting_data;
  logic                 waiting_last;

  task automatic fail(string message);
    failures++;
    $display("DIVIDER FAIL: %s", message);
    if (failures >= FAIL_LIMIT) begin
      $display("DIVIDER FAIL: stopped after %0d failures", failures);
      $fatal(1, "voxel divider mismatch");
    end
  endtask

  // Check an output beat against the oldest voxel
  task automatic check_beat();
    logic [BEAT_BITS-1:0] want;
    logic [BEAT_BITS-1:0] got;
    got = {vox_tlast, vox_tdata};
    if (expected.size() == 0) begin
      fail($sformatf("beat %0d came out with no voxel in flight, tdata 0x%032h", checked, vox_tdata));
      return;
    end
    want = expected.pop_front();
    if (got[BEAT_BITS-1:CODE_BITS+REFL_BITS] !== want[BEAT_BITS-1:CODE_BITS+REFL_BITS]
        || got[CODE_BITS-1:0] !== want[CODE_BITS-1:0]) begin
      fail($sformatf("beat %0d: last, sum, count and code 0x%029h, expected 0x%029h", checked,
                     {got[BEAT_BITS-1:CODE_BITS+REFL_BITS], got[CODE_BITS-1:0]},
                     {want[BEAT_BITS-1:CODE_BITS+REFL_BITS], want[CODE_BITS-1:0]}));
    end else if (got !== want) begin
      fail($sformatf("beat %0d: count 0x%06h sum 0x%010h gives mean 0x%04h, expected 0x%04h", checked,
                     got[CODE_BITS+REFL_BITS +: COUNT_BITS], got[BEAT_BITS-2 -: SUM_BITS],
                     got[CODE_BITS +: REFL_BITS], want[CODE_BITS +: REFL_BITS]));
    end
    checked++;
  endtask

  // Scoreboard, driver, back-pressure and flush
  // The outputs are sampled before the edge's updates. A flush clears every
  // voxel in flight, including one offered on the same edge, but a beat
  // taken on that edge has left the divider.
  always @(posedge clk) begin
    if (!rst_n) begin
      was_waiting = 1'b0;
    end else begin
      // check stream stays put
      if (was_waiting && !flush) begin
        if (!vox_tvalid) begin
          fail("vox_tvalid fell while vox_tready was low");
        end else if (vox_tdata !== waiting_data || vox_tlast !== waiting_last) begin
          fail($sformatf("beat %0d changed while vox_tready was low", checked));
        end
      end
      if (vox_tvalid && vox_tready) begin
        check_beat();
      end
      was_waiting = vox_tvalid && !vox_tready && !flush;
      waiting_data = vox_tdata;
      waiting_last = vox_tlast;
      if (vox_tvalid && !vox_tready) begin
        held_cycles++;
      end

      // take the offered voxel
      if (in_valid && in_ready) begin
        accepted++;
        if (flush) begin
          dropped++;
        end else begin
          expected.push_back(expected_beat(offered));
        end
      end
      if (flush) begin
        flushes++;
        dropped += expected.size();
        expected.delete();
      end
    end

    // offer the next voxel
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (pending.size() != 0 && timing_chance(offer_percent, 100)) begin
        offered = pending.pop_front();
        in_valid <= 1'b1;
        in_code <= offered.code;
        in_sum <= offered.sum;
        in_count <= offered.count;
        in_last <= offered.last;
      end else begin
        in_valid <= 1'b0;
        in_code <= CODE_BITS'(timing_below(64'hFFFF_FFFF_FFFF));
        in_sum <= SUM_BITS'(timing_below(64'hFF_FFFF_FFFF));
        in_count <= COUNT_BITS'(timing_below(64'hFF_FFFF));
      end
    end

    // drive vox_tready, with stalls of up to 40 cycles
    if (stall_left != 0) begin
      stall_left--;
      vox_tready <= 1'b0;
    end else if (timing_chance(stall_percent, 100)) begin
      stall_left = 1 + 32'(timing_below(40));
      vox_tready <= 1'b0;
    end else begin
      vox_tready <= timing_chance(ready_percent, 100);
    end

    flush <= rst_n && timing_chance(flush_per_mille, 1000);
  end

  // Voxel generators
  // The sum's upper part stays below the count, as the divider requires.
  function automatic voxel_fields make_voxel(logic [COUNT_BITS-1:0] count, logic [SUM_BITS-1:0] sum);
    voxel_fields voxel;
    voxel.count = count;
    voxel.sum = sum;
    voxel.code = CODE_BITS'(splitmix(content_state));
    voxel.last = content_below(8) == 0;
    return voxel;
  endfunction

  function automatic logic [SUM_BITS-1:0] sum_below(logic [COUNT_BITS-1:0] count, logic [15:0] low);
    logic [COUNT_BITS-1:0] upper;
    if (count == '0) begin
      return SUM_BITS'(splitmix(content_state));
    end
    case (content_below(4))
      0: upper = count - 1'b1;
      1: upper = count - 1'b1 - COUNT_BITS'(content_below(count < 16 ? 64'(count) : 64'd16));
      default: upper = COUNT_BITS'(content_below(count));
    endcase
    return {upper, low};
  endfunction

  function automatic logic [COUNT_BITS-1:0] random_count();
    int unsigned width;
    case (content_below(10))
      0: return '0;
      1: return COUNT_BITS'(1 + content_below(64));
      2: return COUNT_BITS'(24'hFF_FFFF - content_below(65536));
      3: begin
        width = 32'(content_below(COUNT_BITS));
        return (COUNT_BITS'(1) << width) + COUNT_BITS'(content_below(7)) - COUNT_BITS'(3) + (width < 2 ? 3 : 0);
      end
      default: begin
        width = 1 + 32'(content_below(COUNT_BITS));
        return (COUNT_BITS'(1) << (width - 1)) | COUNT_BITS'(content_below(64'd1 << (width - 1)));
      end
    endcase
  endfunction

  function automatic logic [15:0] random_low();
    case (content_below(4))
      0: return 16'h0000;
      1: return 16'hFFFF;
      default: return 16'(content_below(65536));
    endcase
  endfunction

  task automatic queue_random(int unsigned voxels);
    logic [COUNT_BITS-1:0] count;
    repeat (voxels) begin
      count = random_count();
      pending.push_back(make_voxel(count, sum_below(count, random_low())));
    end
  endtask

  // Queue the corner voxels
  // Small and full-scale counts, each power of two and its neighbours, with
  // the smallest and largest sums they allow.
  task automatic queue_corners();
    logic [COUNT_BITS-1:0] counts[$];
    counts = {24'd0, 24'd1, 24'd2, 24'd3, 24'd5, 24'd7, 24'hFF_FFFF, 24'hFF_FFFE, 24'hFF_FFFD, 24'hAA_AAAA, 24'h55_5555};
    for (int bit_index = 1; bit_index < COUNT_BITS; bit_index++) begin
      counts.push_back(COUNT_BITS'(1) << bit_index);
      counts.push_back((COUNT_BITS'(1) << bit_index) - 1'b1);
      counts.push_back((COUNT_BITS'(1) << bit_index) + 1'b1);
    end
    foreach (counts[index]) begin
      pending.push_back(make_voxel(counts[index], '0));
      pending.push_back(make_voxel(counts[index], SUM_BITS'(counts[index])));
      pending.push_back(make_voxel(counts[index], {counts[index] - 1'b1, 16'hFFFF}));
      pending.push_back(make_voxel(counts[index], {counts[index] - 1'b1, 16'h0000}));
      pending.push_back(make_voxel(counts[index], {counts[index] >> 1, 16'h8000}));
      pending.push_back(make_voxel(counts[index], sum_below(counts[index], random_low())));
    end
    // empty voxels with arbitrary sums
    repeat (16) begin
      pending.push_back(make_voxel('0, SUM_BITS'(splitmix(content_state))));
    end
  endtask

  // Run one phase until every voxel has been checked or dropped
  task automatic run_phase(string name, int unsigned offer, int unsigned ready, int unsigned stall,
                           int unsigned flush_rate);
    int unsigned start_checked;
    int unsigned start_dropped;
    int unsigned cycles;
    start_checked = checked;
    start_dropped = dropped;
    offer_percent = offer;
    ready_percent = ready;
    stall_percent = stall;
    flush_per_mille = flush_rate;
    $display("divider: %s, %0d voxels, offer %0d%%, ready %0d%%, stalls %0d%%, flush %0d per mille",
             name, pending.size(), offer, ready, stall, flush_rate);
    cycles = 0;
    while ((pending.size() != 0 || in_valid || expected.size() != 0) && cycles < PHASE_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= PHASE_CYCLES) begin
      fail($sformatf("%s still had %0d voxels queued and %0d in flight after %0d cycles",
                     name, pending.size(), expected.size(), cycles));
    end
    flush_per_mille = 0;
    repeat (2) @(negedge clk);
    $display("divider: %s checked %0d beats, %0d dropped by flush, in %0d cycles",
             name, checked - start_checked, dropped - start_dropped, cycles);
  endtask

  initial begin
    logic [63:0] seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    content_state = seed;
    timing_state = ~seed;
    $display("divider: seed %0d", seed);

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Corners and random voxels at full rate
    queue_corners();
    run_phase("corner voxels", 100, 100, 0, 0);
    queue_random(20000);
    run_phase("random voxels", 100, 100, 0, 0);

    // Back-pressure on vox_tready
    queue_corners();
    queue_random(8000);
    run_phase("back-pressure", 90, 40, 0, 0);
    queue_random(8000);
    run_phase("long stalls", 100, 90, 5, 0);

    // Flush in the middle of the stream
    queue_random(8000);
    run_phase("flush", 90, 60, 2, 5);
    queue_corners();
    run_phase("after flush", 100, 100, 0, 0);

    // Reset with voxels in flight
    queue_random(200);
    offer_percent = 100;
    ready_percent = 30;
    repeat (50) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    pending.delete();
    dropped += expected.size();
    expected.delete();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (vox_tvalid) begin
      fail("vox_tvalid stayed high through reset");
    end
    queue_random(2000);
    run_phase("after reset", 100, 70, 1, 0);

    // look for stray beats
    ready_percent = 100;
    repeat (40) @(negedge clk);

    if (held_cycles == 0 || flushes == 0 || dropped == 0) begin
      fail($sformatf("stimulus too weak: %0d held cycles, %0d flushes, %0d dropped voxels",
                     held_cycles, flushes, dropped));
    end
    if (failures != 0) begin
      $display("DIVIDER FAIL: %0d failures in %0d beats", failures, checked);
      $fatal(1, "voxel divider mismatch");
    end
    $display("divider: %0d voxels accepted, %0d beats checked, %0d dropped by flush or reset",
             accepted, checked, dropped);
    $display("DIVIDER PASS");
    $finish;
  end

endmodule
