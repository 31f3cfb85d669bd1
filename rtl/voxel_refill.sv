// Voxel partition read scheduler

module voxel_refill
  import gemlik_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // pass control
  input  logic             pass_start,
  input  logic [1:0]       pass_kind,
  input  logic             pass_last,
  input  logic [23:0]      cfg_points,
  input  logic [5:0]       cfg_fanin,
  input  logic [23:0]      cfg_stride,
  input  logic [39:0]      cfg_src_addr,
  output logic             pass_done,
  output logic [1:0]       pass_status,
  output logic             drain,
  output logic             read_idle,

  // partition events
  input  logic             write_idle,
  input  logic             write_error,
  input  logic [1:0]       write_resp,
  input  logic             root_mark_popped,
  input  logic             last_voxel_accepted,
  output logic             close,

  // lanes
  input  logic [3:0]       lane_stall,
  input  logic [3:0]       lane_req_valid,
  input  logic [3:0][2:0]  lane_req_leaf,
  output logic [3:0]       lane_in_valid,
  output logic [3:0][2:0]  lane_in_leaf,
  output logic [3:0]       lane_in_last,
  output logic [3:0][63:0] lane_in_data,
  output logic [3:0]       lane_run_valid,
  output logic [2:0]       run_leaf,
  output logic [23:0]      run_length,

  // read address
  output logic             ar_valid,
  input  logic             ar_ready,
  output logic [5:0]       ar_id,
  output logic [39:0]      ar_addr,
  output logic [7:0]       ar_len,

  // read data
  input  logic             r_valid,
  output logic             r_ready,
  input  logic [5:0]       r_id,
  input  logic [255:0]     r_data,
  input  logic [1:0]       r_resp,
  input  logic             r_last
);

  // Cap the open read bursts at 32. Pass 0 would otherwise post the whole
  // point buffer at once, and 32 bursts of 16 beats still cover a round trip
  // of 500 cycles at one beat a cycle.
  localparam int READ_LIMIT = 32;
  localparam int POINT_BURST = 16;
  localparam int QUAD_POINTS = 4 * RUN_DEPTH;
  localparam int QUAD_BLOCKS = RUN_DEPTH / 4;
  localparam int QUAD_BEAT_BITS = $clog2(RUN_DEPTH);

  // Queue up to two beats for each lane behind its shift buffer. A refill
  // is four beats for one lane, which that lane takes in 16 cycles, and
  // without the queue the beats behind it would hold the R channel.
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS = 3 + 4 + 4 + 256;
  localparam int USED_BITS = $clog2(QUEUE_DEPTH + 1);

  // pass 1 run length of one lane in a quad
  function automatic logic [4:0] quad_run_length(input logic [23:0] rest, input logic [1:0] lane);
    logic [7:0] tail;
    tail = {1'b0, rest[6:0]} + 8'd3 - {6'b0, lane};
    if (rest >= 24'(QUAD_POINTS)) begin
      return 5'(RUN_DEPTH);
    end
    return tail[6:2];
  endfunction

  logic kind_form;
  logic kind_quad;
  logic kind_merge;

  assign kind_form = pass_kind == PASS_FORM;
  assign kind_quad = pass_kind == PASS_QUAD;
  assign kind_merge = pass_kind[1];

  // pass state
  logic       active;
  logic       failed;
  logic [1:0] failed_resp;
  logic       voxel_closed;
  logic       closed_idle;
  logic       error_now;
  logic       finish;

  // read engine
  logic        fetch_valid;
  logic        fetch_placed;
  logic [19:0] fetch_block;
  logic [39:0] fetch_addr;
  logic [22:0] fetch_beats;
  logic [5:0]  fetch_id;
  logic [5:0]  reads_open;
  logic [7:0]  page_beats;
  logic [4:0]  burst_beats;
  logic        ar_push;
  logic        fetch_load;
  logic [19:0] load_block;
  logic [22:0] load_beats;
  logic [5:0]  load_id;

  // group walk
  logic        walking;
  logic [4:0]  walk_leaf;
  logic [23:0] walk_rest;
  logic [23:0] walk_rest_next;
  logic        walk_more;
  logic [19:0] walk_block;
  logic [1:0]  groups_open;
  logic        walk_in_group;
  logic [23:0] walk_length;
  logic [24:0] walk_over;
  logic        quad_due;
  logic        walk_step;
  logic        walk_quad;
  logic        walk_blocked;
  logic        walk_to_quad;
  logic [2:0]  walk_next_quad;
  logic        banked;
  logic        walk_bank;
  logic        walk_next_bank;
  logic        walk_next_in_group;
  logic        send_bank;
  logic        group_start;
  logic        fetched;

  // pass 1 run length walk
  logic        send_walking;
  logic [4:0]  send_leaf;
  logic [23:0] send_rest;
  logic        send_more;
  logic        send_in_group;
  logic        send_start;
  logic        send_step;
  logic [2:0]  groups_ahead;
  logic        opened;

  // leaf table
  logic [31:0][19:0] leaf_block;
  logic [31:0][23:0] leaf_rest;
  logic [31:0][4:0]  leaf_deliver;
  logic [31:0]       leaf_fetching;
  logic [31:0]       leaf_pending;
  logic [7:0][QUAD_BEAT_BITS-1:0] quad_beat;
  logic [7:0]        quad_open;
  logic [7:0]        quad_open_next;

  // refill service
  logic        serve_valid;
  logic        serve_read;
  logic [4:0]  serve_leaf;
  logic [4:0]  serve_pick;
  logic        serve_pick_now;
  logic        serve_take;
  logic [19:0] serve_block;
  logic [23:0] serve_rest;
  logic [24:0] serve_over;
  logic [4:0]  serve_entries;
  logic [2:0]  serve_beats;

  // read data
  logic [2:0]  r_quad;
  logic [4:0]  r_index;
  logic        r_quad_done;
  logic [4:0]  r_left;
  logic [2:0]  r_count;
  logic        r_final;
  logic        r_error;
  logic        r_pop;
  logic        r_take;
  logic [23:0] points_left;

  // steer register
  logic         steer_valid;
  logic [255:0] steer_data;
  logic [4:0]   steer_index;
  logic [2:0]   steer_count;
  logic         steer_final;
  logic         steer_pop;

  // lane queues
  logic [3:0]                          steer_entries;
  logic [3:0]                          steer_lasts;
  logic [QUEUE_BITS-1:0]               steer_word;
  logic [3:0][QUEUE_DEPTH-1:0][QUEUE_BITS-1:0] queue_word;
  logic [3:0][USED_BITS-1:0]           queue_used;
  logic [3:0]                          queue_empty;
  logic [3:0]                          queue_push;
  logic [3:0]                          queue_take;

  // lane buffers
  logic [3:0][255:0] buffer_data;
  logic [3:0][3:0]   buffer_valid;
  logic [3:0][3:0]   buffer_last;
  logic [3:0][2:0]   buffer_leaf;
  logic [3:0]        lane_free;
  logic [3:0]        lane_room;
  logic [3:0]        lane_load;
  logic              lanes_empty;

  // size the next burst
  always_comb begin
    page_beats = 8'd128 - {1'b0, fetch_addr[11:5]};
    burst_beats = fetch_beats[4:0];
    if (kind_form && fetch_beats > 23'(POINT_BURST)) begin
      burst_beats = 5'(POINT_BURST);
    end
    if ({3'b0, burst_beats} > page_beats) begin
      burst_beats = page_beats[4:0];
    end
  end

  // issue read bursts
  assign ar_valid = active && fetch_valid && fetch_placed && !failed && (reads_open != 6'(READ_LIMIT));
  assign ar_push = ar_valid && ar_ready;
  assign ar_addr = fetch_addr;
  assign ar_id = fetch_id;
  assign ar_len = {3'b0, burst_beats - 5'd1};

  // choose the next read command
  always_comb begin
    fetch_load = 1'b0;
    load_block = '0;
    load_beats = 23'(({1'b0, cfg_points} + 25'd3) >> 2);
    load_id = 6'(POINT_ID);
    if (pass_start) begin
      fetch_load = kind_form;
    end else if (walk_quad) begin
      fetch_load = 1'b1;
      load_block = walk_block;
      load_beats = 23'(RUN_DEPTH);
      load_id = {1'b0, walk_leaf[4:2], 2'b00};
    end else if (serve_take) begin
      fetch_load = 1'b1;
      load_block = serve_block;
      load_beats = {20'b0, serve_beats};
      load_id = {1'b0, serve_leaf};
    end
  end

  // hold the read command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load || pass_start) begin
      fetch_valid <= fetch_load;
    end else if (ar_push && fetch_beats == {18'b0, burst_beats}) begin
      fetch_valid <= 1'b0;
    end
  end

  // Add the block offset a cycle after the load, to keep the leaf table
  // lookup and the 40-bit add out of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_placed <= 1'b0;
    end else begin
      fetch_placed <= fetch_valid && !fetch_load;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_block <= load_block;
      fetch_beats <= load_beats;
      fetch_id <= load_id;
    end else if (fetch_valid && !fetch_placed) begin
      fetch_addr <= cfg_src_addr + {13'b0, fetch_block, 7'b0};
    end else if (ar_push) begin
      fetch_addr <= fetch_addr + {30'b0, burst_beats, 5'b0};
      fetch_beats <= fetch_beats - {18'b0, burst_beats};
    end
  end

  // count open read bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= '0;
    end else if (ar_push && !(r_pop && r_last)) begin
      reads_open <= reads_open + 6'd1;
    end else if (!ar_push && r_pop && r_last) begin
      reads_open <= reads_open - 6'd1;
    end
  end

  // Alternate pass 1 groups of up to four quads between leaves 0 to 3 and 4
  // to 7, so that two groups in flight read and fill different leaves.
  assign banked = kind_quad && (cfg_fanin <= 6'd16);

  // size the run of the walked leaf
  assign walk_in_group = {1'b0, walk_leaf ^ {walk_bank, 4'b0}} < cfg_fanin;

  // Let one subtraction give both the run length and the rest that follows.
  assign walk_over = {1'b0, walk_rest} - {1'b0, cfg_stride};

  always_comb begin
    walk_length = '0;
    if (walk_in_group && kind_quad) begin
      walk_length = {19'b0, quad_run_length(walk_rest, walk_leaf[1:0])};
    end else if (walk_in_group) begin
      walk_length = walk_over[24] ? walk_rest : cfg_stride;
    end
  end

  // issue each quad read on lane 3 of its quad, once the read engine is free
  assign quad_due = kind_quad && walk_in_group && (walk_leaf[1:0] == 2'd3) && walk_more;
  assign walk_step = walking && !failed && !(quad_due && fetch_valid) && !walk_blocked;
  assign walk_quad = walk_step && quad_due;

  // In pass 1 this walk issues the quad reads of the next groups while the
  // current one merges. Lane 0 of a quad waits until the quad's read of the
  // group before has all its beats, so that its ID has one read open and the
  // counts of its leaves are free to reload. The wait is registered from the
  // next walk position, because the walk step enables the whole leaf table.
  assign walk_to_quad = walk_step && (walk_leaf[1:0] == 2'd3);
  assign walk_next_quad = walk_leaf[4:2] + 3'(walk_to_quad);
  assign walk_next_bank = walk_bank ^ (banked && walk_step && walk_leaf == 5'd31);
  assign walk_next_in_group = {1'b0, walk_next_quad ^ {walk_next_bank, 2'b00}, 2'b00} < cfg_fanin;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      walk_blocked <= 1'b0;
    end else begin
      walk_blocked <= kind_quad && (walk_to_quad || (walk_leaf[1:0] == 2'd0 && !walk_step))
                      && walk_next_in_group && quad_open_next[walk_next_quad];
    end
  end

  // Start a group. Pass 1 reads at most two groups ahead of the run lengths
  // sent, which bounds the entries that wait in a leaf ring for their run.
  assign fetched = !fetch_valid && (reads_open == '0) && lanes_empty && (leaf_fetching == '0) && !serve_valid;
  assign group_start = active && !failed && !kind_form && !walking && walk_more
                       && (kind_quad ? $signed(groups_ahead) < 3'sd2 : (groups_open != 2'd2) && fetched);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      walking <= 1'b0;
      walk_leaf <= '0;
      walk_bank <= 1'b0;
    end else if (group_start) begin
      walking <= 1'b1;
    end else if (walk_step) begin
      walk_leaf <= walk_leaf + 5'd1;
      if (walk_leaf == 5'd31) begin
        walking <= 1'b0;
        walk_bank <= walk_next_bank;
      end
    end
  end

  // advance past the walked runs
  always_comb begin
    walk_rest_next = walk_rest;
    if (pass_start) begin
      walk_rest_next = cfg_points;
    end else if (walk_step && walk_in_group && kind_quad && walk_leaf[1:0] == 2'd3) begin
      walk_rest_next = (walk_rest >= 24'(QUAD_POINTS)) ? walk_rest - 24'(QUAD_POINTS) : '0;
    end else if (walk_step && walk_in_group && !kind_quad) begin
      walk_rest_next = walk_over[24] ? '0 : walk_over[23:0];
    end
  end

  always_ff @(posedge clk) begin
    walk_rest <= walk_rest_next;
    walk_more <= walk_rest_next != '0;
    if (pass_start) begin
      walk_block <= '0;
    end else if (walk_step && walk_in_group && kind_quad && walk_leaf[1:0] == 2'd3) begin
      walk_block <= walk_block + 20'(QUAD_BLOCKS);
    end else if (walk_step && walk_in_group && !kind_quad) begin
      walk_block <= walk_block + cfg_stride[23:4];
    end
  end

  // Send the run lengths of pass 1 on a walk of their own. It keeps to two
  // groups in the leaves, which queue two run lengths, while the reads run ahead.
  assign send_in_group = {1'b0, send_leaf ^ {send_bank, 4'b0}} < cfg_fanin;
  assign send_start = active && !failed && kind_quad && !send_walking && send_more && (groups_open != 2'd2);
  assign send_step = send_walking && !failed;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      send_walking <= 1'b0;
      send_leaf <= '0;
      send_bank <= 1'b0;
    end else if (send_start) begin
      send_walking <= 1'b1;
    end else if (send_step) begin
      send_leaf <= send_leaf + 5'd1;
      if (send_leaf == 5'd31) begin
        send_walking <= 1'b0;
        send_bank <= banked && !send_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      send_rest <= cfg_points;
      send_more <= 1'b1;
    end else if (send_step && send_in_group && send_leaf[1:0] == 2'd3) begin
      send_rest <= (send_rest >= 24'(QUAD_POINTS)) ? send_rest - 24'(QUAD_POINTS) : '0;
      send_more <= send_rest > 24'(QUAD_POINTS);
    end
  end

  // count groups in the leaves
  assign opened = kind_quad ? send_start : group_start;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      groups_open <= '0;
    end else if (opened && !root_mark_popped) begin
      groups_open <= groups_open + 2'd1;
    end else if (!opened && root_mark_popped) begin
      groups_open <= groups_open - 2'd1;
    end
  end

  // count pass 1 groups read ahead of their run lengths
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      groups_ahead <= '0;
    end else if (kind_quad && group_start && !send_start) begin
      groups_ahead <= groups_ahead + 3'd1;
    end else if (kind_quad && !group_start && send_start) begin
      groups_ahead <= groups_ahead - 3'd1;
    end
  end

  // send run lengths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_run_valid <= '0;
    end else if (kind_quad) begin
      lane_run_valid <= send_step ? 4'b0001 << send_leaf[1:0] : 4'b0000;
    end else begin
      lane_run_valid <= walk_step ? 4'b0001 << walk_leaf[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (kind_quad && send_step) begin
      run_leaf <= send_leaf[4:2];
      run_length <= send_in_group ? {19'b0, quad_run_length(send_rest, send_leaf[1:0])} : '0;
    end else if (!kind_quad && walk_step) begin
      run_leaf <= walk_leaf[4:2];
      run_length <= walk_length;
    end
  end

  // pick a requesting leaf
  always_comb begin
    serve_pick = '0;
    for (int i = 31; i >= 0; i--) begin
      if (leaf_pending[i]) begin
        serve_pick = 5'(i);
      end
    end
  end

  assign serve_take = active && serve_read && !fetch_valid && !walking && !failed;
  assign serve_pick_now = kind_merge && !failed && (leaf_pending != '0) && (!serve_valid || serve_take);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      serve_valid <= 1'b0;
      serve_read <= 1'b0;
    end else if (serve_pick_now) begin
      serve_valid <= 1'b1;
      serve_read <= 1'b0;
    end else if (serve_take) begin
      serve_valid <= 1'b0;
      serve_read <= 1'b0;
    end else if (serve_valid) begin
      serve_read <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_pick_now) begin
      serve_leaf <= serve_pick;
    end
  end

  // collect lane requests
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      leaf_pending <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (lane_req_valid[i % 4] && lane_req_leaf[i % 4] == 3'(i / 4) && leaf_fetching[i]) begin
          leaf_pending[i] <= 1'b1;
        end else if (serve_pick_now && serve_pick == 5'(i)) begin
          leaf_pending[i] <= 1'b0;
        end
      end
    end
  end

  // read the picked leaf, then size its refill
  always_ff @(posedge clk) begin
    if (serve_valid && !serve_read) begin
      serve_block <= leaf_block[serve_leaf];
      serve_rest <= leaf_rest[serve_leaf];
    end
  end

  assign serve_over = {1'b0, serve_rest} - 25'(REFILL_ENTRIES);
  assign serve_entries = serve_over[24] ? serve_rest[4:0] : 5'(REFILL_ENTRIES);
  assign serve_beats = 3'((serve_entries + 5'd3) >> 2);

  // load and advance the leaf table
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (walk_step && kind_merge && walk_leaf == 5'(i)) begin
        leaf_block[i] <= walk_block;
        leaf_rest[i] <= walk_length;
      end else if (serve_take && serve_leaf == 5'(i)) begin
        leaf_block[i] <= serve_block + 20'd1;
        leaf_rest[i] <= serve_over[24] ? '0 : serve_over[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      leaf_fetching <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (walk_step && kind_merge && walk_leaf == 5'(i)) begin
          leaf_fetching[i] <= walk_in_group && walk_more;
        end else if (serve_take && serve_leaf == 5'(i)) begin
          leaf_fetching[i] <= !serve_over[24] && (serve_over[23:0] != '0);
        end
      end
    end
  end

  // count entries still to deliver per leaf
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (walk_step && kind_quad && walk_in_group && walk_leaf == 5'(i)) begin
        leaf_deliver[i] <= walk_length[4:0];
      end else if (serve_take && serve_leaf == 5'(i)) begin
        leaf_deliver[i] <= serve_entries;
      end else if (r_take && r_index == 5'(i)) begin
        leaf_deliver[i] <= r_left - {2'b0, r_count};
      end
    end
  end

  // steer read data
  assign r_quad = r_id[4:2];
  assign r_index = kind_quad ? {r_quad, quad_beat[r_quad][1:0]} : r_id[4:0];
  assign r_quad_done = quad_beat[r_quad] == QUAD_BEAT_BITS'(RUN_DEPTH - 1);
  assign r_left = leaf_deliver[r_index];
  assign r_count = (r_left > 5'd4) ? 3'd4 : r_left[2:0];
  assign r_final = r_left <= 5'd4;
  assign r_error = r_resp[1];

  // Pass each beat through a steer register. The leaf lookup then ends at
  // data pins, and the pops that enable several hundred flops come from the
  // registered lane, count and queue fill alone.
  assign steer_pop = steer_valid && (kind_form ? lane_stall == '0 : lane_room[steer_index[1:0]]);

  // Take an error beat at once, whatever the steer register holds. It carries
  // no entry, and waiting behind a stalled lane would delay the drain.
  assign r_ready = failed || r_error || !steer_valid || steer_pop;
  assign r_pop = r_valid && r_ready;
  assign r_take = r_pop && !failed && !r_error;

  always_ff @(posedge clk) begin
    if (!rst_n || failed) begin
      steer_valid <= 1'b0;
    end else if (r_take) begin
      steer_valid <= kind_form || (r_count != '0);
    end else if (steer_pop) begin
      steer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      steer_data <= r_data;
      steer_index <= r_index;
      steer_count <= r_count;
      steer_final <= r_final;
    end
  end

  // count beats of each quad read
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      quad_beat <= '0;
    end else if (r_pop && kind_quad) begin
      quad_beat[r_quad] <= r_quad_done ? '0 : quad_beat[r_quad] + QUAD_BEAT_BITS'(1);
    end
  end

  // mark quad reads with beats to come
  always_comb begin
    for (int quad = 0; quad < 8; quad++) begin
      quad_open_next[quad] = quad_open[quad];
      if (walk_quad && walk_leaf[4:2] == 3'(quad)) begin
        quad_open_next[quad] = 1'b1;
      end else if (r_pop && kind_quad && r_quad == 3'(quad) && r_quad_done) begin
        quad_open_next[quad] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      quad_open <= '0;
    end else begin
      quad_open <= quad_open_next;
    end
  end

  // count points still to send
  always_ff @(posedge clk) begin
    if (pass_start) begin
      points_left <= cfg_points;
    end else if (steer_pop && kind_form) begin
      points_left <= (points_left > 24'd4) ? points_left - 24'd4 : '0;
    end
  end

  // mark the entries of the steered beat
  assign steer_entries = 4'b1111 >> (3'd4 - steer_count);
  assign steer_lasts = steer_final ? 4'b0001 << (steer_count - 3'd1) : 4'b0000;
  assign steer_word = {steer_index[4:2], steer_lasts, steer_entries, steer_data};

  // route each beat to its lane buffer or queue
  always_comb begin
    lanes_empty = !steer_valid;
    for (int lane = 0; lane < 4; lane++) begin
      lane_free[lane] = buffer_valid[lane][3:1] == '0;
      queue_empty[lane] = queue_used[lane] == '0;
      lane_room[lane] = lane_free[lane] || queue_used[lane] != USED_BITS'(QUEUE_DEPTH);
      queue_take[lane] = lane_free[lane] && !queue_empty[lane];
      lane_load[lane] = steer_pop && (kind_form || (steer_index[1:0] == 2'(lane) && lane_free[lane] && queue_empty[lane]));
      queue_push[lane] = steer_pop && !kind_form && steer_index[1:0] == 2'(lane) && !lane_load[lane];
      lanes_empty = lanes_empty && (buffer_valid[lane] == '0) && queue_empty[lane];
    end
  end

  // keep the lane queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_used[lane] <= queue_used[lane] + USED_BITS'(queue_push[lane]) - USED_BITS'(queue_take[lane]);
      end
    end
  end

  // shift each queue toward its head and append at its tail
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic [3:0][QUEUE_BITS-1:0] behind;
    logic [3:0]                 advance;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (slot < QUEUE_DEPTH - 1) begin : g_inner
        assign behind[lane] = queue_word[lane][slot+1];
        assign advance[lane] = queue_take[lane] && USED_BITS'(slot + 1) < queue_used[lane];
      end else begin : g_last
        assign behind[lane] = queue_word[lane][slot];
        assign advance[lane] = 1'b0;
      end

      always_ff @(posedge clk) begin
        if (advance[lane]) begin
          queue_word[lane][slot] <= behind[lane];
        end else if (queue_push[lane] && USED_BITS'(slot) == queue_used[lane] - USED_BITS'(queue_take[lane])) begin
          queue_word[lane][slot] <= steer_word;
        end
      end
    end
  end

  // fill and drain the lane buffers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (queue_take[lane]) begin
        buffer_data[lane] <= queue_word[lane][0][255:0];
        buffer_leaf[lane] <= queue_word[lane][0][266:264];
      end else if (lane_load[lane]) begin
        buffer_data[lane][255:64] <= steer_data[255:64];
        buffer_data[lane][63:0] <= kind_form ? steer_data[64*lane +: 64] : steer_data[63:0];
        buffer_leaf[lane] <= steer_index[4:2];
      end else if (buffer_valid[lane][0]) begin
        buffer_data[lane] <= {64'b0, buffer_data[lane][255:64]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_last <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (queue_take[lane]) begin
          buffer_valid[lane] <= queue_word[lane][0][259:256];
          buffer_last[lane] <= queue_word[lane][0][263:260];
        end else if (lane_load[lane] && kind_form) begin
          buffer_valid[lane] <= {3'b0, points_left > 24'(lane)};
          buffer_last[lane] <= '0;
        end else if (lane_load[lane]) begin
          buffer_valid[lane] <= steer_entries;
          buffer_last[lane] <= steer_lasts;
        end else begin
          buffer_valid[lane] <= buffer_valid[lane] >> 1;
          buffer_last[lane] <= buffer_last[lane] >> 1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_in_valid[lane] = buffer_valid[lane][0];
      lane_in_last[lane] = buffer_last[lane][0];
      lane_in_leaf[lane] = buffer_leaf[lane];
      lane_in_data[lane] = buffer_data[lane][63:0];
    end
  end

  // record the first error
  assign error_now = (r_pop && r_error) || write_error;
  assign drain = failed;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      failed <= 1'b0;
      failed_resp <= RESP_OKAY;
    end else if (active && error_now && !failed) begin
      failed <= 1'b1;
      failed_resp <= (r_pop && r_error) ? r_resp : write_resp;
    end
  end

  // close the voxel stream after an error in the last pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= active && pass_last && error_now && !failed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      voxel_closed <= 1'b0;
    end else if (last_voxel_accepted) begin
      voxel_closed <= 1'b1;
    end
  end

  // The last pass ends once the stream has closed and every read has answered,
  // so that an error in a beat behind the last voxel still fails the frame.
  assign closed_idle = voxel_closed && (reads_open == '0);

  // finish the pass
  always_comb begin
    if (failed) begin
      finish = (reads_open == '0) && write_idle && (!pass_last || closed_idle);
    end else if (pass_last) begin
      finish = closed_idle;
    end else if (kind_form) begin
      finish = !fetch_valid && (reads_open == '0) && lanes_empty && write_idle;
    end else begin
      finish = !walking && !walk_more && !send_walking && !(kind_quad && send_more) && (groups_open == '0)
               && fetched && write_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass_done <= 1'b0;
      pass_status <= RESP_OKAY;
    end else begin
      active <= pass_start || (active && !finish);
      pass_done <= active && finish;
      pass_status <= failed ? failed_resp : RESP_OKAY;
    end
  end

  assign read_idle = (reads_open == '0) && lanes_empty && !(fetch_valid && !failed);

  // check the group count's premise
  // groups_open holds when a group opens as a root mark pops, and no such cycle
  // occurs: marks pop at least three cycles apart, and the other events that let a
  // group open (a walk's end, the lanes emptying) come ten or more cycles before the
  // mark of the group in the leaves reaches the root.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(opened && root_mark_popped));
    end
  end

endmodule
