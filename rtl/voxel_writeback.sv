// Voxel partition write-back

module voxel_writeback
  import gemlik_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // pass control
  input  logic              pass_start,
  input  logic [1:0]        pass_kind,
  input  logic              pass_last,
  input  logic [23:0]       cfg_points,
  input  logic [19:0]       cfg_quads,
  input  logic [5:0]        cfg_fanin,
  input  logic [23:0]       cfg_stride,
  input  logic [39:0]       cfg_dst_addr,
  input  logic              drain,
  output logic              write_idle,
  output logic              write_error,
  output logic [1:0]        write_resp,

  // merge output
  input  logic              root_valid,
  input  logic              root_mark,
  input  logic [63:0]       root_data,
  output logic              root_pop,

  // pass 0 lane entries
  input  logic [3:0][4:0]   pack_avail,
  input  logic [3:0][255:0] pack_data,
  output logic              pack_pop,
  output logic [1:0]        pack_lane,
  output logic [2:0]        pack_count,

  // write address
  output logic              aw_valid,
  input  logic              aw_ready,
  output logic [39:0]       aw_addr,
  output logic [7:0]        aw_len,

  // write data
  output logic              w_valid,
  input  logic              w_ready,
  output logic [255:0]      w_data,
  output logic [31:0]       w_strb,
  output logic              w_last,

  // write response
  input  logic              b_valid,
  output logic              b_ready,
  input  logic [1:0]        b_resp
);

  // Cap the write bursts that await a response at 32.
  localparam int WRITE_LIMIT = 32;
  localparam int RUN_BURST = 16;
  localparam int QUAD_POINTS = 4 * RUN_DEPTH;
  localparam int QUAD_BYTES = 32 * RUN_DEPTH;

  // pass 0 run length of one lane in a quad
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
  logic merge_writes;

  assign kind_form = pass_kind == PASS_FORM;
  assign kind_quad = pass_kind == PASS_QUAD;
  assign merge_writes = !kind_form && !pass_last;

  // output run stride
  logic [23:0] run_stride;
  logic [3:0]  stride_steps;
  logic [23:0] stride_in;
  logic        stride_ready;

  // address engine
  logic        issue_valid;
  logic [39:0] issue_addr;
  logic [21:0] issue_beats;
  logic [7:0]  page_beats;
  logic [4:0]  burst_beats;
  logic        aw_push;
  logic [19:0] quads_to_issue;
  logic [23:0] issue_rest;
  logic [23:0] issue_entries;
  logic [24:0] issue_over;
  logic [39:0] next_addr;
  logic        quad_issue;
  logic        run_issue;
  logic [5:0]  writes_open;

  // burst lengths between AW and W
  logic [1:0][4:0] burst_queue;
  logic [1:0]      burst_count;
  logic [4:0]      burst_left;
  logic [4:0]      burst_now;
  logic            burst_open;
  logic            burst_pop;
  logic            w_push;

  // pass 0 beats
  logic [19:0]     quads_to_write;
  logic [23:0]     quad_rest;
  logic [23:0]     quad_rest_next;
  logic [4:0]      quad_beat;
  logic [3:0][4:0] lane_left;
  logic [1:0]      form_lane;
  logic [2:0]      form_take;
  logic            form_ready;
  logic [255:0]    form_data;
  logic [31:0]     form_strb;
  logic            form_push;

  // merge beats
  logic [23:0]     write_rest;
  logic [23:0]     write_entries;
  logic [24:0]     write_over;
  logic [23:0]     run_left;
  logic            run_loaded;
  logic [2:0][63:0] held_entries;
  logic [1:0]      held_count;
  logic            entry_ready;
  logic            beat_full;
  logic            merge_ready;
  logic            entry_pop;
  logic            mark_pop;
  logic [255:0]    merge_data;
  logic [31:0]     merge_strb;

  // multiply fan-in by the input stride, one quad of runs a cycle
  assign stride_in = kind_quad ? 24'(RUN_DEPTH) : cfg_stride;
  assign stride_ready = stride_steps == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride_steps <= '0;
    end else if (pass_start) begin
      stride_steps <= cfg_fanin[5:2];
    end else if (!stride_ready) begin
      stride_steps <= stride_steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      run_stride <= '0;
    end else if (!stride_ready) begin
      run_stride <= run_stride + {stride_in[21:0], 2'b00};
    end
  end

  // size the next burst
  always_comb begin
    page_beats = 8'd128 - {1'b0, issue_addr[11:5]};
    burst_beats = issue_beats[4:0];
    if (!kind_form && issue_beats > 22'(RUN_BURST)) begin
      burst_beats = 5'(RUN_BURST);
    end
    if ({3'b0, burst_beats} > page_beats) begin
      burst_beats = page_beats[4:0];
    end
  end

  // issue write bursts
  assign aw_valid = issue_valid && !drain && (writes_open != 6'(WRITE_LIMIT)) && (burst_count != 2'd2);
  assign aw_push = aw_valid && aw_ready;
  assign aw_addr = issue_addr;
  assign aw_len = {3'b0, burst_beats - 5'd1};

  // plan the next quad or run
  assign issue_over = {1'b0, issue_rest} - {1'b0, run_stride};
  assign issue_entries = issue_over[24] ? issue_rest : run_stride;
  assign quad_issue = !issue_valid && !drain && (quads_to_issue != '0);
  assign run_issue = !issue_valid && !drain && (issue_rest != '0) && stride_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (pass_start) begin
      issue_valid <= 1'b0;
    end else if (quad_issue || run_issue) begin
      issue_valid <= 1'b1;
    end else if (aw_push && issue_beats == {17'b0, burst_beats}) begin
      issue_valid <= 1'b0;
    end
  end

  // the count of entries left to issue starts a burst, so it is reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_rest <= '0;
    end else if (pass_start) begin
      issue_rest <= merge_writes ? cfg_points : '0;
    end else if (run_issue && !quad_issue) begin
      issue_rest <= issue_over[24] ? '0 : issue_over[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      next_addr <= cfg_dst_addr;
    end else if (quad_issue) begin
      issue_addr <= next_addr;
      issue_beats <= 22'(RUN_DEPTH);
      next_addr <= next_addr + 40'(QUAD_BYTES);
    end else if (run_issue) begin
      issue_addr <= next_addr;
      issue_beats <= 22'((issue_entries + 24'd3) >> 2);
      next_addr <= next_addr + {13'b0, run_stride, 3'b000};
    end else if (aw_push) begin
      issue_addr <= issue_addr + {30'b0, burst_beats, 5'b0};
      issue_beats <= issue_beats - {17'b0, burst_beats};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_to_issue <= '0;
    end else if (pass_start) begin
      quads_to_issue <= kind_form ? cfg_quads : '0;
    end else if (quad_issue) begin
      quads_to_issue <= quads_to_issue - 20'd1;
    end
  end

  // queue burst lengths for the data channel
  assign burst_open = (burst_left != '0) || (burst_count != '0);
  assign burst_now = (burst_left != '0) ? burst_left : burst_queue[0];
  assign burst_pop = w_push && (burst_left == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count <= '0;
      burst_left <= '0;
    end else begin
      burst_count <= burst_count + {1'b0, aw_push} - {1'b0, burst_pop};
      if (w_push) begin
        burst_left <= burst_now - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_pop) begin
      burst_queue[0] <= burst_queue[1];
    end
    if (aw_push) begin
      burst_queue[burst_count[0] && !burst_pop] <= burst_beats;
    end
  end

  // form a pass 0 beat from one lane
  assign form_lane = quad_beat[1:0];
  assign form_take = (lane_left[form_lane] > 5'd4) ? 3'd4 : lane_left[form_lane][2:0];
  assign form_ready = (quads_to_write != '0) && (pack_avail[form_lane] >= {2'b0, form_take});

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) < form_take) begin
        form_data[64*slot +: 64] = pack_data[form_lane][64*slot +: 64];
        form_strb[8*slot +: 8] = 8'hff;
      end else begin
        form_data[64*slot +: 64] = '0;
        form_strb[8*slot +: 8] = '0;
      end
    end
  end

  assign form_push = w_push && !drain && kind_form;
  assign pack_pop = form_push && (form_take != '0);
  assign pack_lane = form_lane;
  assign pack_count = form_take;

  // step through the quads
  assign quad_rest_next = (quad_rest >= 24'(QUAD_POINTS)) ? quad_rest - 24'(QUAD_POINTS) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_to_write <= '0;
    end else if (pass_start) begin
      quads_to_write <= kind_form ? cfg_quads : '0;
    end else if (form_push && quad_beat == 5'(RUN_DEPTH - 1)) begin
      quads_to_write <= quads_to_write - 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      quad_beat <= '0;
      quad_rest <= cfg_points;
      for (int lane = 0; lane < 4; lane++) begin
        lane_left[lane] <= quad_run_length(cfg_points, 2'(lane));
      end
    end else if (form_push && quad_beat == 5'(RUN_DEPTH - 1)) begin
      quad_beat <= '0;
      quad_rest <= quad_rest_next;
      for (int lane = 0; lane < 4; lane++) begin
        lane_left[lane] <= quad_run_length(quad_rest_next, 2'(lane));
      end
    end else if (form_push) begin
      quad_beat <= quad_beat + 5'd1;
      lane_left[form_lane] <= lane_left[form_lane] - {2'b0, form_take};
    end
  end

  // pack merge entries four to a beat
  assign entry_ready = (run_left != '0) && root_valid && !root_mark;
  assign beat_full = (held_count == 2'd3) || (run_left == 24'd1);
  assign merge_ready = entry_ready && beat_full;
  assign entry_pop = entry_ready && !drain && (!beat_full || (w_ready && burst_open));
  assign mark_pop = run_loaded && (run_left == '0) && root_valid && root_mark && !drain;
  assign root_pop = entry_pop || mark_pop;

  always_comb begin
    merge_data[255:192] = (held_count == 2'd3) ? root_data : '0;
    merge_strb[31:24] = (held_count == 2'd3) ? 8'hff : 8'h00;
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) < held_count) begin
        merge_data[64*slot +: 64] = held_entries[slot];
        merge_strb[8*slot +: 8] = 8'hff;
      end else if (2'(slot) == held_count) begin
        merge_data[64*slot +: 64] = root_data;
        merge_strb[8*slot +: 8] = 8'hff;
      end else begin
        merge_data[64*slot +: 64] = '0;
        merge_strb[8*slot +: 8] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (entry_pop && beat_full) begin
      held_count <= '0;
    end else if (entry_pop) begin
      held_count <= held_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop && !beat_full) begin
      held_entries[held_count] <= root_data;
    end
  end

  // load each run as its mark leaves
  assign write_over = {1'b0, write_rest} - {1'b0, run_stride};
  assign write_entries = write_over[24] ? write_rest : run_stride;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_loaded <= 1'b0;
      run_left <= '0;
      write_rest <= '0;
    end else if (pass_start) begin
      run_loaded <= 1'b0;
      run_left <= '0;
      write_rest <= merge_writes ? cfg_points : '0;
    end else if (!run_loaded && (write_rest != '0) && stride_ready) begin
      run_loaded <= 1'b1;
      run_left <= write_entries;
      write_rest <= write_over[24] ? '0 : write_over[23:0];
    end else if (mark_pop) begin
      run_loaded <= 1'b0;
    end else if (entry_pop) begin
      run_left <= run_left - 24'd1;
    end
  end

  // drive the data channel
  assign w_valid = burst_open && (drain || form_ready || merge_ready);
  assign w_push = w_valid && w_ready;
  assign w_last = burst_now == 5'd1;

  always_comb begin
    if (drain) begin
      w_data = '0;
      w_strb = '0;
    end else if (kind_form) begin
      w_data = form_data;
      w_strb = form_strb;
    end else begin
      w_data = merge_data;
      w_strb = merge_strb;
    end
  end

  // count open write bursts
  assign b_ready = 1'b1;
  assign write_error = b_valid && b_resp[1];
  assign write_resp = b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_open <= '0;
    end else if (aw_push && !b_valid) begin
      writes_open <= writes_open + 6'd1;
    end else if (!aw_push && b_valid) begin
      writes_open <= writes_open - 6'd1;
    end
  end

  assign write_idle = (writes_open == '0) && !burst_open
                      && (drain || (!issue_valid && (quads_to_write == '0) && (run_left == '0)));

endmodule
