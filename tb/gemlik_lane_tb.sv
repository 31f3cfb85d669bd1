// Lane partition testbench

module gemlik_lane_tb;
  import gemlik_pkg::*;

  localparam int WATCHDOG_CYCLES = 400_000;
  localparam int MAX_GROUPS = 64;
  localparam int REFILL_BURST = 16;
  localparam int REFILL_LATENCY = 30;
  localparam int IDLE_RISE_CYCLES = 4;
  localparam int CREDIT_PIPE = 16;

  // clock stopped before the workload frame, as while the top is programmed
  localparam int WORKLOAD_IDLE = 1070;

  typedef enum int {
    MODE_NONE,
    MODE_FORM,
    MODE_QUAD,
    MODE_REFILL
  } mode_t;

  typedef enum int {
    SHAPE_MIXED,
    SHAPE_SHORT,
    SHAPE_TIE,
    SHAPE_LONG,
    SHAPE_DEEP,
    SHAPE_HOLLOW
  } shape_t;

  // lane ports
  logic        clk_core;
  logic        rst_n = 1'b0;
  logic        clk_en = 1'b1;
  logic [7:0]  scan_out;
  logic        pass_start = 1'b0;
  logic [1:0]  pass_kind = PASS_FORM;
  logic [15:0] cfg_origin_x = '0;
  logic [15:0] cfg_origin_y = '0;
  logic [15:0] cfg_origin_z = '0;
  logic [15:0] cfg_scale = '0;
  logic [23:0] cfg_points = '0;
  logic [19:0] cfg_runs = '0;
  logic        lane_idle;
  logic        in_valid = 1'b0;
  logic [2:0]  in_leaf = '0;
  logic        in_last = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_stall;
  logic        run_valid = 1'b0;
  logic [2:0]  run_leaf = '0;
  logic [23:0] run_length = '0;
  logic        req_valid;
  logic [2:0]  req_leaf;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic [2:0]  out_credit = '0;

  gemlik_lane dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .clk_en       (clk_en),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_scale    (cfg_scale),
    .cfg_points   (cfg_points),
    .cfg_runs     (cfg_runs),
    .lane_idle    (lane_idle),
    .in_valid     (in_valid),
    .in_leaf      (in_leaf),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_stall     (in_stall),
    .run_valid    (run_valid),
    .run_leaf     (run_leaf),
    .run_length   (run_length),
    .req_valid    (req_valid),
    .req_leaf     (req_leaf),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_credit   (out_credit)
  );

  // clock
  real period_ns;
  realtime half_period;

  // verilator lint_off ZERODLY
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    half_period = period_ns * 0.5ns;
    clk_core = 1'b0;
    forever begin
      #(half_period);
      clk_core = ~clk_core;
    end
  end
  // verilator lint_on ZERODLY

  // run selection
  string   test_name;
  int      seed;
  logic [63:0] random_state;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $finish;
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit <= 1) ? 0 : int'(random_state % 64'(limit));
  endfunction

  function automatic logic [63:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536)),
            16'(random_below(65536))};
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // quantizer and Morton code
  function automatic logic [15:0] quantize_axis(input logic [15:0] position,
                                                input logic [15:0] origin,
                                                input logic [15:0] scale);
    longint offset;
    longint scaled;
    longint level;
    offset = longint'($signed(position)) - longint'($signed(origin));
    scaled = offset * longint'({48'd0, scale}) + 128;
    level = scaled >>> 8;
    if (level < 0) begin
      return 16'd0;
    end
    if (level > 65535) begin
      return 16'hffff;
    end
    return level[15:0];
  endfunction

  function automatic logic [47:0] morton(input logic [15:0] qx, input logic [15:0] qy,
                                         input logic [15:0] qz);
    logic [47:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      code[3*i] = qx[i];
      code[3*i+1] = qy[i];
      code[3*i+2] = qz[i];
    end
    return code;
  endfunction

  function automatic logic [63:0] entry_of(input logic [63:0] point);
    logic [47:0] code;
    code = morton(quantize_axis(point[15:0], cfg_origin_x, cfg_scale),
                  quantize_axis(point[31:16], cfg_origin_y, cfg_scale),
                  quantize_axis(point[47:32], cfg_origin_z, cfg_scale));
    return {code, point[63:48]};
  endfunction

  // frame plan of one lane
  int lane_index;
  int frame_points;
  int lane_points;
  int quads;
  int runs0;
  int merge_passes;
  int fanin;

  task automatic plan_frame(input int points, input int lane);
    longint reach;
    frame_points = points;
    lane_index = lane;
    lane_points = (points + 3 - lane) / 4;
    quads = ((points + 3) / 4 + RUN_DEPTH - 1) / RUN_DEPTH;
    runs0 = 4 * quads;
    merge_passes = 1;
    reach = 32;
    while (reach < longint'(runs0)) begin
      merge_passes++;
      reach *= 32;
    end
    fanin = 4;
    forever begin
      reach = 1;
      for (int p = 0; p < merge_passes; p++) begin
        reach *= fanin;
      end
      if (reach >= longint'(runs0)) begin
        break;
      end
      fanin += 4;
    end
  endtask

  function automatic int pass0_run_length(input int run);
    int left;
    left = lane_points - run * RUN_DEPTH;
    return (left < 0) ? 0 : min_int(left, RUN_DEPTH);
  endfunction

  // stimulus and expected data
  logic [63:0] point_words[$];
  logic [63:0] expected[$];
  logic [63:0] store[$];
  logic [63:0] frame_entries[$];
  int          run_start [MAX_GROUPS][LEAVES];
  int          run_size [MAX_GROUPS][LEAVES];
  int          group_size [MAX_GROUPS];
  int          group_count;

  // bench controls, written by the sequence with nonblocking assignments
  mode_t mode = MODE_NONE;
  bit    feeding = 1'b0;
  int    gap_percent = 0;
  int    slack_limit = STALL_SLACK;
  int    pop_percent = 100;
  int    hold_percent = 0;
  int    credit_delay = 2;
  int    pop_limit = 4;
  int    pop_batch = 0;
  bit    return_all = 1'b0;
  bit    in_order = 1'b0;
  bit    hold_idle = 1'b0;
  int    run_spacing = 1;
  int    fetch_latency = 0;
  int    refill_latency = 0;
  int    refill_gap = 0;
  bit    expect_no_stall = 1'b0;
  bit    tie_check = 1'b0;

  // bench state kept by the monitor
  int    cycle = 0;
  int    reset_edges = 0;
  bit    reset_window = 1'b0;
  int    inputs_seen = 0;
  int    runs_seen = 0;
  int    entries_out = 0;
  int    marks_out = 0;
  bit    held_before = 1'b0;
  bit    pass_done = 1'b0;
  int    pass_done_cycle = 0;
  int    stalled_points = 0;
  bit    stall_seen = 1'b0;
  int    stall_cycles = 0;
  int    requests_seen = 0;
  int    other_requests = 0;
  bit    reset_seen = 1'b0;
  bit    judged = 1'b0;
  int    fifo_count = 0;
  int    outstanding = 0;
  logic [63:0] collected[$];
  logic [47:0] last_code;
  logic [LEAVES-1:0] tie_leaves;
  int    run_index = 0;
  bit    request_open [LEAVES];
  int    request_wait [LEAVES];
  int    response_left [LEAVES];
  int    response_group [LEAVES];
  int    request_order[$];

  // bench state kept by the driver
  int    fed = 0;
  int    credit_pipe [CREDIT_PIPE];
  int    credits_owed = 0;
  int    hold_left = 0;
  int    groups_started = 0;
  int    start_leaf = 0;
  int    fetch_group = 0;
  int    run_wait = 0;
  int    fetch_wait = 0;
  int    refill_pause = 0;
  int    runs_sent [LEAVES];
  int    delivered [MAX_GROUPS][LEAVES];
  int    group_delivered [MAX_GROUPS];

  // count reset edges
  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

  // first group of a leaf still to fetch, or -1
  function automatic int fetch_target(input int leaf);
    for (int group = 0; group < runs_sent[leaf]; group++) begin
      if (delivered[group][leaf] < run_size[group][leaf]) begin
        return group;
      end
    end
    return -1;
  endfunction

  // compare a finished run or group with its expected entries
  task automatic compare_entries(input string what, ref logic [63:0] want[$]);
    logic [63:0] got[$];
    got = collected;
    got.sort();
    want.sort();
    if (got.size() != want.size()) begin
      fail($sformatf("%s has %0d entries, expected %0d", what, got.size(), want.size()));
    end
    for (int i = 0; i < got.size(); i++) begin
      if (got[i] != want[i]) begin
        fail($sformatf("%s entry %0d is %016h, expected %016h", what, i, got[i], want[i]));
      end
    end
    collected.delete();
  endtask

  // close pass 0 runs that are complete
  task automatic close_form_runs();
    logic [63:0] want[$];
    while (run_index < quads && collected.size() == pass0_run_length(run_index)) begin
      want.delete();
      for (int i = 0; i < pass0_run_length(run_index); i++) begin
        want.push_back(expected[run_index * RUN_DEPTH + i]);
      end
      compare_entries($sformatf("pass 0 run %0d", run_index), want);
      run_index++;
      last_code = '0;
    end
  endtask

  task automatic take_token();
    logic [63:0] want[$];
    case (mode)
      MODE_FORM: begin
        if (out_last) begin
          fail("mark in pass 0");
        end
        if (entries_out >= lane_points) begin
          fail($sformatf("pass 0 entry %016h beyond the lane's %0d points", out_data, lane_points));
        end
        if (collected.size() > 0 && out_data[63:16] < last_code) begin
          fail($sformatf("pass 0 run %0d out of order: %012h after %012h", run_index,
                         out_data[63:16], last_code));
        end
        collected.push_back(out_data);
        last_code = out_data[63:16];
        entries_out++;
        close_form_runs();
        if (entries_out == lane_points) begin
          if (run_index != quads) begin
            fail($sformatf("pass 0 ended after run %0d of %0d", run_index, quads));
          end
          pass_done = 1'b1;
          pass_done_cycle = cycle;
        end
      end

      MODE_QUAD, MODE_REFILL: begin
        if (marks_out >= group_count) begin
          fail($sformatf("token %0d:%016h after the last group", out_last, out_data));
        end
        if (out_last) begin
          for (int leaf = 0; leaf < LEAVES; leaf++) begin
            for (int i = 0; i < run_size[marks_out][leaf]; i++) begin
              want.push_back(store[run_start[marks_out][leaf] + i]);
            end
          end
          compare_entries($sformatf("group %0d", marks_out), want);
          tie_leaves = '0;
          marks_out++;
          last_code = '0;
          if (marks_out == group_count) begin
            pass_done = 1'b1;
            pass_done_cycle = cycle;
          end
        end else begin
          if (collected.size() > 0 && out_data[63:16] < last_code) begin
            fail($sformatf("group %0d out of order: %012h after %012h", marks_out,
                           out_data[63:16], last_code));
          end
          collected.push_back(out_data);
          last_code = out_data[63:16];
          entries_out++;
          if (tie_check) begin
            tie_leaves[out_data[15:13]] = 1'b1;
            if (collected.size() % LEAVES == 0) begin
              if (tie_leaves != '1) begin
                fail($sformatf("group %0d entries %0d to %0d come from leaves %08b only", marks_out,
                               collected.size() - LEAVES, collected.size() - 1, tie_leaves));
              end
              tie_leaves = '0;
            end
          end
        end
      end

      default: begin
      end
    endcase
  endtask

  // Sample the lane between clock edges. Outputs are those of the last edge,
  // inputs those that the next edge takes. Outputs are judged only once a
  // reset has acted, and not in the first two cycles of a later reset.
  always @(negedge clk_core) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running", test_name));
    end

    // check reset values
    if (reset_edges >= 2) begin
      reset_window = 1'b1;
      reset_seen = 1'b1;
    end
    judged = reset_seen && (rst_n || reset_edges >= 2);
    if (reset_window) begin
      if (out_valid || req_valid || req_leaf != 3'd0 || in_stall || !lane_idle) begin
        fail($sformatf("after reset: out_valid %0d req_valid %0d req_leaf %0d in_stall %0d lane_idle %0d",
                       out_valid, req_valid, req_leaf, in_stall, lane_idle));
      end
      if (pass_start) begin
        reset_window = 1'b0;
      end
    end

    // The output register and lane_idle are both registered, so lane_idle
    // reports the state of the cycle before.
    if (judged && mode != MODE_NONE) begin
      if (held_before && lane_idle) begin
        fail($sformatf("lane_idle high after a cycle that held a token (%0d inputs in, %0d entries and %0d marks out)",
                       inputs_seen, entries_out, marks_out));
      end
      if (pass_done && cycle >= pass_done_cycle + IDLE_RISE_CYCLES && !lane_idle) begin
        fail($sformatf("lane_idle low %0d cycles after the last token", cycle - pass_done_cycle));
      end
    end
    held_before = (inputs_seen > entries_out) || (runs_seen > LEAVES * marks_out);

    // take output tokens into the voxel FIFO
    if (judged && out_valid) begin
      if (mode == MODE_NONE) begin
        fail($sformatf("token %0d:%016h with no pass running", out_last, out_data));
      end
      fifo_count++;
      outstanding++;
      if (outstanding > LANE_FIFO_DEPTH) begin
        fail($sformatf("%0d tokens outstanding, more than %0d credits", outstanding,
                       LANE_FIFO_DEPTH));
      end
      take_token();
    end

    // count inputs
    if (in_valid && mode != MODE_NONE) begin
      inputs_seen++;
    end
    if (run_valid && mode != MODE_NONE) begin
      runs_seen++;
    end

    // account the stall slack
    if (judged && in_stall) begin
      stall_cycles++;
      if (mode != MODE_FORM) begin
        fail("in_stall outside pass 0");
      end
      if (expect_no_stall) begin
        fail("in_stall at full rate with every credit returned");
      end
      if (in_valid) begin
        stalled_points++;
        if (stalled_points > STALL_SLACK) begin
          fail("more than STALL_SLACK points sent under in_stall");
        end
      end
    end else begin
      stalled_points = 0;
    end
    stall_seen = judged && in_stall;

    // take refill requests
    if (judged && req_valid) begin
      if (mode != MODE_REFILL) begin
        fail($sformatf("refill request for leaf %0d outside a refill merge", req_leaf));
      end
      if (request_open[req_leaf]) begin
        fail($sformatf("second request of leaf %0d while one is outstanding", req_leaf));
      end
      response_group[req_leaf] = fetch_target(int'(req_leaf));
      if (response_group[req_leaf] < 0) begin
        fail($sformatf("request of leaf %0d with nothing left to fetch", req_leaf));
      end
      response_left[req_leaf] = min_int(REFILL_BURST,
                                        run_size[response_group[req_leaf]][req_leaf]
                                        - delivered[response_group[req_leaf]][req_leaf]);
      request_wait[req_leaf] = (refill_latency > 0) ? refill_latency : random_range(2, REFILL_LATENCY);
      request_open[req_leaf] = 1'b1;
      request_order.push_back(int'(req_leaf));
      requests_seen++;
      if (req_leaf != 3'd0) begin
        other_requests++;
      end
    end
  end

  // drive the lane inputs
  always @(posedge clk_core) begin
    int popped;
    int given;
    int choices [LEAVES];
    int choice_count;
    int leaf;
    int group;

    // drive idle inputs at random, or hold them as the voxel partition does
    in_valid <= 1'b0;
    in_last <= 1'b0;
    run_valid <= 1'b0;
    if (!hold_idle) begin
      in_leaf <= 3'(random_below(LEAVES));
      in_data <= random_word();
      run_leaf <= 3'(random_below(LEAVES));
      run_length <= 24'(random_below(1 << 24));
    end

    // return credits of popped tokens
    out_credit <= 3'd0;
    if (mode != MODE_NONE) begin
      credits_owed += credit_pipe[0];
      for (int i = 0; i < CREDIT_PIPE - 1; i++) begin
        credit_pipe[i] = credit_pipe[i + 1];
      end
      credit_pipe[CREDIT_PIPE - 1] = 0;
      popped = 0;
      if (hold_left > 0) begin
        hold_left--;
      end else if (random_below(1000) < hold_percent) begin
        hold_left = random_range(20, 80);
      end else if (random_below(100) < pop_percent) begin
        if (pop_batch == 0) begin
          popped = min_int(fifo_count, random_range(pop_percent == 100 ? pop_limit : 1, pop_limit));
        end else if (fifo_count >= pop_batch || pass_done) begin
          // pop whole beats, as the pass 0 packer does
          popped = min_int(fifo_count, pop_batch);
        end
      end
      fifo_count -= popped;
      credit_pipe[credit_delay - 1] += popped;
      given = min_int(credits_owed, (pop_percent == 100 || return_all) ? 4 : random_range(0, 4));
      credits_owed -= given;
      outstanding -= given;
      out_credit <= 3'(given);
    end

    if (feeding) begin
      case (mode)
        // points, one a cycle at most, within the stall slack
        MODE_FORM: begin
          if (fed < point_words.size() && random_below(100) >= gap_percent
              && (!stall_seen || stalled_points < slack_limit)) begin
            in_valid <= 1'b1;
            in_data <= point_words[fed];
            fed++;
          end
        end

        MODE_QUAD, MODE_REFILL: begin
          // start a group once the one before is fetched and the one before
          // that has left the lane
          if (run_wait > 0) begin
            run_wait--;
          end else if (groups_started < group_count
                       && (groups_started == 0
                           || (group_delivered[groups_started - 1] == group_size[groups_started - 1]
                               && marks_out >= groups_started - 1))) begin
            leaf = in_order ? start_leaf : (start_leaf + groups_started) % LEAVES;
            if (start_leaf == 0) begin
              fetch_wait = fetch_latency;
            end
            run_wait = run_spacing - 1;
            run_valid <= 1'b1;
            run_leaf <= 3'(leaf);
            run_length <= 24'(run_size[groups_started][leaf]);
            runs_sent[leaf]++;
            start_leaf++;
            if (start_leaf == LEAVES) begin
              start_leaf = 0;
              groups_started++;
            end
          end

          // pick a leaf with an entry to send
          choice_count = 0;
          if (fetch_wait > 0) begin
            fetch_wait--;
          end
          if (refill_pause > 0) begin
            refill_pause--;
          end
          for (int i = 0; i < LEAVES; i++) begin
            if (mode == MODE_QUAD) begin
              if (fetch_group < groups_started && delivered[fetch_group][i] < run_size[fetch_group][i]
                  && fetch_wait == 0) begin
                choices[choice_count] = i;
                choice_count++;
              end
            end else begin
              if (request_open[i] && request_wait[i] > 0) begin
                request_wait[i]--;
              end else if (request_open[i] && response_left[i] > 0
                           && (!in_order || (i == request_order[0] && refill_pause == 0))) begin
                choices[choice_count] = i;
                choice_count++;
              end
            end
          end
          if (choice_count > 0 && random_below(100) >= gap_percent) begin
            leaf = in_order ? choices[0] : choices[random_below(choice_count)];
            group = (mode == MODE_QUAD) ? fetch_group : response_group[leaf];
            in_valid <= 1'b1;
            in_leaf <= 3'(leaf);
            in_data <= store[run_start[group][leaf] + delivered[group][leaf]];
            delivered[group][leaf]++;
            group_delivered[group]++;
            if (mode == MODE_QUAD) begin
              in_last <= delivered[group][leaf] == run_size[group][leaf];
            end else begin
              response_left[leaf]--;
              in_last <= response_left[leaf] == 0;
              if (response_left[leaf] == 0) begin
                request_open[leaf] = 1'b0;
                for (int i = 0; i < request_order.size(); i++) begin
                  if (request_order[i] == leaf) begin
                    request_order.delete(i);
                    break;
                  end
                end
                refill_pause = refill_gap;
              end
            end
          end
          while (fetch_group < groups_started && group_delivered[fetch_group] == group_size[fetch_group]) begin
            fetch_group++;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // sequence steps
  // The sequence drives the ports and the bench controls with nonblocking
  // assignments at clock edges, so that the driver and the lane see the
  // values of before the edge.
  // verilator lint_off INITIALDLY
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Call at a clock edge while the driver is quiet for the cycle.
  task automatic clear_counts();
    inputs_seen = 0;
    runs_seen = 0;
    entries_out = 0;
    marks_out = 0;
    held_before = 1'b0;
    pass_done = 1'b0;
    collected.delete();
    run_index = 0;
    last_code = '0;
    tie_leaves = '0;
    stall_cycles = 0;
    requests_seen = 0;
    other_requests = 0;
    fed = 0;
    groups_started = 0;
    start_leaf = 0;
    fetch_group = 0;
    run_wait = 0;
    fetch_wait = 0;
    refill_pause = 0;
    request_order.delete();
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      request_open[leaf] = 1'b0;
      response_left[leaf] = 0;
      runs_sent[leaf] = 0;
      for (int group = 0; group < MAX_GROUPS; group++) begin
        delivered[group][leaf] = 0;
      end
    end
    for (int group = 0; group < MAX_GROUPS; group++) begin
      group_delivered[group] = 0;
    end
  endtask

  // Hold the reset for the given cycles with the clock on, and stop the clock
  // as the reset ends, as the top does at the end of a frame. Every port is
  // quiet during the reset because the other partitions are reset as well.
  task automatic apply_reset(input int cycles, input int idle_cycles);
    $display("lanetb: reset for %0d cycles at cycle %0d", cycles, cycle);
    rst_n <= 1'b0;
    clk_en <= 1'b1;
    mode <= MODE_NONE;
    feeding <= 1'b0;
    @(posedge clk_core);
    fifo_count = 0;
    outstanding = 0;
    credits_owed = 0;
    hold_left = 0;
    for (int i = 0; i < CREDIT_PIPE; i++) begin
      credit_pipe[i] = 0;
    end
    clear_counts();
    wait_cycles(cycles - 1);
    rst_n <= 1'b1;
    clk_en <= 1'b0;
    wait_cycles(idle_cycles);
  endtask

  // Keep the clock on for 8 cycles after the power-up reset, then stop it.
  task automatic power_up();
    $display("lanetb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    rst_n <= 1'b0;
    clk_en <= 1'b1;
    wait_cycles(12);
    rst_n <= 1'b1;
    wait_cycles(8);
    clk_en <= 1'b0;
    wait_cycles(random_range(4, 20));
  endtask

  // Give settle and lead to fix the cycles before pass_start and before the
  // first input, else both are random.
  task automatic start_pass(input logic [1:0] kind, input string name, input int settle = -1,
                            input int lead = -1);
    clk_en <= 1'b1;
    wait_cycles((settle < 0) ? random_range(2, 5) : settle);
    $display("lanetb: %s starts at cycle %0d", name, cycle);
    clear_counts();
    pass_kind <= kind;
    pass_start <= 1'b1;
    case (kind)
      PASS_FORM: mode <= MODE_FORM;
      PASS_QUAD: mode <= MODE_QUAD;
      default: mode <= MODE_REFILL;
    endcase
    @(posedge clk_core);
    pass_start <= 1'b0;
    wait_cycles((lead < 0) ? random_range(0, 5) : lead);
    feeding <= 1'b1;
  endtask

  task automatic finish_pass(input string name, input int after = -1);
    while (!pass_done) begin
      @(posedge clk_core);
    end
    wait_cycles(IDLE_RISE_CYCLES + 2);
    $display("lanetb: %s done at cycle %0d, %0d entries, %0d marks, %0d stall cycles, %0d requests",
             name, cycle, entries_out, marks_out, stall_cycles, requests_seen);
    feeding <= 1'b0;
    wait_cycles((after < 0) ? random_range(2, 10) : after);
  endtask

  // Stop the driver, so that the next pass start cuts the pass without a reset.
  task automatic cut_pass(input string name);
    $display("lanetb: %s cut at cycle %0d, %0d entries and %0d marks out, %0d tokens held, %0d requests",
             name, cycle, entries_out, marks_out, outstanding, requests_seen);
    feeding <= 1'b0;
    wait_cycles(2);
  endtask

  // point sets
  task automatic make_config();
    cfg_origin_x <= 16'(random_range(-3000, 3000));
    cfg_origin_y <= 16'(random_range(-3000, 3000));
    cfg_origin_z <= 16'(random_range(-3000, 3000));
    cfg_scale <= 16'(random_range(16, 700));
    @(posedge clk_core);
  endtask

  function automatic logic [15:0] make_axis(input logic [15:0] origin);
    if (random_below(10) == 0) begin
      return 16'(random_below(65536));
    end
    return origin + 16'(random_range(-400, 5000));
  endfunction

  // Repeat earlier points now and then, so that runs hold equal codes.
  // Give count to make only the first points of a large frame.
  task automatic make_points(input int points, input int lane, input int count = -1);
    logic [63:0] point;
    plan_frame(points, lane);
    cfg_points <= 24'(lane_points);
    cfg_runs <= 20'(quads);
    @(posedge clk_core);
    point_words.delete();
    expected.delete();
    for (int i = 0; i < ((count < 0) ? lane_points : min_int(count, lane_points)); i++) begin
      if (i > 0 && random_below(8) == 0) begin
        point = point_words[random_below(i)];
        point[63:48] = 16'(random_below(65536));
      end else begin
        point = {16'(random_below(65536)), make_axis(cfg_origin_z), make_axis(cfg_origin_y),
                 make_axis(cfg_origin_x)};
      end
      point_words.push_back(point);
      expected.push_back(entry_of(point));
    end
    $display("lanetb: frame of %0d points, lane %0d with %0d points in %0d runs, fan-in %0d, %0d merge passes",
             frame_points, lane_index, lane_points, quads, fanin, merge_passes);
  endtask

  // Pick a frame whose lane count is not a multiple of RUN_DEPTH.
  function automatic int pick_points(input int low, input int high, input int lane);
    int points;
    do begin
      points = random_range(low, high);
    end while (((points + 3 - lane) / 4) % RUN_DEPTH == 0);
    return points;
  endfunction

  // Read the configuration and points of a case that the model wrote for the
  // top's testbench, and keep every fourth point from the lane's index.
  task automatic load_case(input string path, input int lane);
    int handle;
    string line;
    string keyword;
    int points;
    int depth;
    int case_quads;
    int case_passes;
    int case_fanin;
    logic [15:0] origin [3];
    logic [15:0] scale;
    logic [63:0] word;
    logic [63:0] words[$];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    points = -1;
    depth = -1;
    keyword = "";
    while (keyword != "points") begin
      if ($fgets(line, handle) <= 0) begin
        fail($sformatf("%s ends before its points", path));
        $fclose(handle);
        return;
      end
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "config") begin
        void'($sscanf(line, "config %d %h %h %h %h", points, origin[0], origin[1], origin[2], scale));
      end else if (keyword == "plan") begin
        void'($sscanf(line, "plan %d %d %d %d", depth, case_quads, case_passes, case_fanin));
      end
    end
    repeat (points) begin
      if ($fgets(line, handle) <= 0 || $sscanf(line, "%h", word) != 1) begin
        fail($sformatf("%s holds fewer than %0d points", path, points));
        break;
      end
      words.push_back(word);
    end
    $fclose(handle);

    // check the plan against the bench's own
    if (depth != RUN_DEPTH) begin
      fail($sformatf("%s was made for run depth %0d, the design has %0d", path, depth, RUN_DEPTH));
      return;
    end
    plan_frame(points, lane);
    if (case_quads != quads || case_passes != merge_passes || case_fanin != fanin) begin
      fail($sformatf("%s plans %0d quads, %0d merge passes of fan-in %0d, the bench %0d, %0d and %0d",
                     path, case_quads, case_passes, case_fanin, quads, merge_passes, fanin));
      return;
    end

    cfg_origin_x <= origin[0];
    cfg_origin_y <= origin[1];
    cfg_origin_z <= origin[2];
    cfg_scale <= scale;
    cfg_points <= 24'(lane_points);
    cfg_runs <= 20'(quads);
    @(posedge clk_core);
    point_words.delete();
    expected.delete();
    frame_entries.delete();
    foreach (words[i]) begin
      frame_entries.push_back(entry_of(words[i]));
      if (i % 4 == lane) begin
        point_words.push_back(words[i]);
        expected.push_back(entry_of(words[i]));
      end
    end
    $display("lanetb: %s, frame of %0d points, lane %0d with %0d points in %0d runs, fan-in %0d, %0d merge passes",
             path, frame_points, lane_index, lane_points, quads, fanin, merge_passes);
  endtask

  task automatic add_run(input int group, input int leaf, ref logic [63:0] run_entries[$]);
    run_entries.sort();
    run_start[group][leaf] = store.size();
    run_size[group][leaf] = run_entries.size();
    foreach (run_entries[i]) begin
      store.push_back(run_entries[i]);
    end
    group_size[group] += run_entries.size();
  endtask

  // Pass 1 groups: run i of a group goes to lane i mod 4 and leaf i div 4, so
  // this lane merges its own pass 0 runs, fanin/4 of them in each group.
  task automatic make_quad_groups();
    int run;
    int quad;
    logic [63:0] run_entries[$];
    store.delete();
    group_count = (runs0 + fanin - 1) / fanin;
    for (int group = 0; group < group_count; group++) begin
      group_size[group] = 0;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        run = group * fanin + 4 * leaf + lane_index;
        quad = group * (fanin / 4) + leaf;
        run_entries.delete();
        if (4 * leaf < fanin && run < runs0) begin
          for (int i = 0; i < pass0_run_length(quad); i++) begin
            run_entries.push_back(expected[quad * RUN_DEPTH + i]);
          end
        end
        add_run(group, leaf, run_entries);
      end
    end
    $display("lanetb: pass 1 of %0d groups", group_count);
  endtask

  // Refill merge groups. The mixed shape has runs of every size and some
  // leaves empty, with codes from a narrow range so that leaves tie. The short
  // shape leaves leaf 0 empty, so that every request names another leaf. The
  // tie shape gives every leaf the same count of one code per group and tags
  // each entry with its leaf in reflectance bits 15:13. The long shape takes
  // the leaf run counters past 2^14. The deep shape gives every leaf a run
  // longer than its ring, and the hollow shape leaves leaf 1 empty.
  task automatic make_refill_groups(input int groups, input shape_t shape);
    int size;
    int choice;
    logic [63:0] run_entries[$];
    logic [47:0] base;
    store.delete();
    group_count = groups;
    for (int group = 0; group < group_count; group++) begin
      group_size[group] = 0;
      base = 48'(random_below(1 << 30));
      size = random_range(20, 60);
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        choice = random_below(100);
        case (shape)
          SHAPE_SHORT: size = (leaf == 0) ? 0 : random_range(40, 120);
          SHAPE_LONG: size = random_range(16_400, 16_600);
          SHAPE_DEEP: size = random_range(150, 250);
          SHAPE_HOLLOW: size = (leaf == 1) ? 0 : random_range(20, 70);
          SHAPE_TIE: begin
          end
          default: begin
            if (group == 1 || choice < 15) begin
              size = 0;
            end else if (choice < 50) begin
              size = random_range(1, 24);
            end else if (choice < 85) begin
              size = random_range(25, 90);
            end else begin
              size = random_range(100, 220);
            end
          end
        endcase
        run_entries.delete();
        for (int i = 0; i < size; i++) begin
          if (shape == SHAPE_TIE) begin
            run_entries.push_back({base, 3'(leaf), 13'(i)});
          end else begin
            run_entries.push_back({base + 48'(random_below(600)), 16'(random_below(65536))});
          end
        end
        add_run(group, leaf, run_entries);
      end
    end
    $display("lanetb: refill merge of %0d groups, %0d entries", group_count, store.size());
  endtask

  // Refill merge groups of the last pass of a frame with two merge passes.
  // Leaf l of the lane holds run 4 l + lane of its group, which pass 1 wrote
  // as the sorted entries of one stride of the frame's points.
  task automatic make_frame_groups();
    int stride;
    int run;
    logic [63:0] run_entries[$];
    store.delete();
    stride = RUN_DEPTH * fanin;
    group_count = (frame_points + stride * fanin - 1) / (stride * fanin);
    if (merge_passes != 2 || group_count > MAX_GROUPS) begin
      fail($sformatf("the frame's last pass is not the refill merge of pass 2 (%0d merge passes, %0d groups)",
                     merge_passes, group_count));
      return;
    end
    for (int group = 0; group < group_count; group++) begin
      group_size[group] = 0;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        run = group * fanin + 4 * leaf + lane_index;
        run_entries.delete();
        if (4 * leaf < fanin) begin
          for (int point = run * stride; point < (run + 1) * stride && point < frame_points; point++) begin
            run_entries.push_back(frame_entries[point]);
          end
        end
        add_run(group, leaf, run_entries);
      end
    end
    $display("lanetb: refill merge of %0d groups, %0d entries", group_count, store.size());
  endtask

  // traffic settings
  task automatic set_traffic(input int gaps, input int slack, input int pops, input int holds,
                             input int delay);
    gap_percent <= gaps;
    slack_limit <= slack;
    pop_percent <= pops;
    hold_percent <= holds;
    credit_delay <= delay;
    @(posedge clk_core);
  endtask

  task automatic run_pass0(input int points, input int lane);
    make_config();
    make_points(points, lane);
    start_pass(PASS_FORM, "pass 0");
    finish_pass("pass 0");
  endtask

  // tests
  task automatic test_reset();
    int lane;

    // refill merge cut short while requests are outstanding
    set_traffic(20, 2, 60, 30, 3);
    make_refill_groups(2, SHAPE_SHORT);
    start_pass(PASS_MERGE, "refill merge");
    while (other_requests < 3 || entries_out < 4) begin
      @(posedge clk_core);
    end
    wait_cycles(random_range(0, 6));
    $display("lanetb: %0d requests and %0d entries out", requests_seen, entries_out);
    apply_reset(8, 20);

    // pass 0 cut short while the lane stalls
    set_traffic(0, STALL_SLACK, 0, 0, 2);
    lane = random_below(4);
    make_config();
    make_points(pick_points(200, 400, lane), lane);
    start_pass(PASS_FORM, "pass 0");
    while (stall_cycles < 10) begin
      @(posedge clk_core);
    end
    apply_reset(8, 20);

    // a whole frame after the resets, with an empty run in lane 3
    set_traffic(10, 2, 70, 5, 4);
    run_pass0(RUN_DEPTH * 4 * 5 + 1, 3);
    apply_reset(8, 10);
  endtask

  task automatic test_pass0();
    int lane;
    lane = random_below(4);
    case (seed % 3)
      1: begin
        set_traffic(0, 2, 100, 0, 3);
        expect_no_stall <= 1'b1;
      end
      2: set_traffic(30, STALL_SLACK, 50, 20, 5);
      default: set_traffic(5, 2, 40, 8, 2);
    endcase
    run_pass0(pick_points(200, 600, lane), lane);
    expect_no_stall <= 1'b0;
  endtask

  task automatic test_pass1();
    int lane;
    lane = random_below(4);
    set_traffic(10, STALL_SLACK, 60, 10, 3);
    if (seed % 2 == 1) begin
      run_pass0(pick_points(150, 256, lane), lane);
    end else begin
      run_pass0(pick_points(300, 700, lane), lane);
    end
    make_quad_groups();
    set_traffic(20, STALL_SLACK, 60, 15, 3);
    start_pass(PASS_QUAD, "pass 1");
    finish_pass("pass 1");
  endtask

  task automatic test_pass2();
    set_traffic(15, STALL_SLACK, 70, 10, 3);
    make_refill_groups(random_range(3, 5), SHAPE_MIXED);
    start_pass(PASS_MERGE, "refill merge");
    finish_pass("refill merge");
  endtask

  // Every node alternates on equal codes, so with one code in every leaf
  // each 8 entries of a group hold one entry of each leaf.
  task automatic test_tie();
    set_traffic(10, STALL_SLACK, 70, 10, 3);
    make_refill_groups(3, SHAPE_TIE);
    tie_check <= 1'b1;
    start_pass(PASS_MERGE, "refill merge");
    finish_pass("refill merge");
    tie_check <= 1'b0;
  endtask

  task automatic test_long();
    set_traffic(0, STALL_SLACK, 100, 0, 2);
    make_refill_groups(1, SHAPE_LONG);
    start_pass(PASS_MERGE, "refill merge");
    finish_pass("refill merge");
  endtask

  // Cut a large frame with a reset, then a refill merge with the next pass
  // start. The frame's lane count has bit 19 set. The merge is cut with the
  // tree full and leaf 1 still fetching, so that the next merge, in which
  // leaf 1 is empty, shows whatever the pass start left behind.
  task automatic test_cut();
    int lane;

    // pass 0 of 2^19 + 5 points in the lane, reset after its first runs
    lane = random_below(4);
    set_traffic(5, STALL_SLACK, 80, 0, 2);
    make_config();
    make_points(4 * ((1 << 19) + 5) - 3 + lane, lane, 120);
    start_pass(PASS_FORM, "pass 0");
    while (entries_out < 12 * RUN_DEPTH) begin
      @(posedge clk_core);
    end
    apply_reset(8, 20);

    // refill merge held until every node is full
    set_traffic(10, STALL_SLACK, 60, 0, 3);
    make_refill_groups(2, SHAPE_DEEP);
    start_pass(PASS_MERGE, "refill merge");
    while (entries_out < 60) begin
      @(posedge clk_core);
    end
    pop_percent <= 0;
    while (outstanding < LANE_FIFO_DEPTH) begin
      @(posedge clk_core);
    end
    wait_cycles(40);
    cut_pass("refill merge");

    // Return no credit before the next pass starts, so that every token
    // after its start belongs to it.
    make_refill_groups(6, SHAPE_HOLLOW);
    start_pass(PASS_MERGE, "refill merge");
    set_traffic(10, STALL_SLACK, 60, 5, 3);
    finish_pass("refill merge");
  endtask

  // The workload run gives lane 0 what the top's workload run gives u_lane0:
  // the same frame and passes, with the voxel partition's read latency, credit
  // returns and stopped clock, so its power stands for one lane's share.
  // The waits and latencies below are those that u_lane0 sees there.
  task automatic test_workload();
    load_case("tests/cases/workload.txt", 0);
    hold_idle <= 1'b1;
    wait_cycles(WORKLOAD_IDLE);

    // pass 0 at one point a cycle, credits back a beat at a time
    set_traffic(0, STALL_SLACK, 100, 0, 3);
    pop_batch <= 4;
    return_all <= 1'b1;
    expect_no_stall <= 1'b1;
    start_pass(PASS_FORM, "pass 0", 41, 108);
    finish_pass("pass 0", 33);
    pop_batch <= 0;
    expect_no_stall <= 1'b0;

    // pass 1, one group read at a time, leaf by leaf
    make_quad_groups();
    set_traffic(0, STALL_SLACK, 25, 0, 4);
    pop_limit <= 1;
    in_order <= 1'b1;
    run_spacing <= 4;
    fetch_latency <= 111;
    start_pass(PASS_QUAD, "pass 1", 0, 2);
    finish_pass("pass 1", 84);

    // refill merge, one response at a time in request order
    make_frame_groups();
    set_traffic(0, STALL_SLACK, 25, 0, 4);
    refill_latency <= 113;
    refill_gap <= 5;
    start_pass(PASS_MERGE, "refill merge", 0, 2);
    finish_pass("refill merge", 55);
    apply_reset(8, 1032);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int i = 0; i < CREDIT_PIPE; i++) begin
      credit_pipe[i] = 0;
    end
    power_up();
    case (test_name)
      "reset": test_reset();
      "pass0": test_pass0();
      "pass1": test_pass1();
      "pass2": test_pass2();
      "tie": test_tie();
      "long": test_long();
      "workload": test_workload();
      "cut": test_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end
  // verilator lint_on INITIALDLY

endmodule
