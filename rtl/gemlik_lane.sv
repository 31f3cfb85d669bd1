// Gemlik-VMS lane partition

module gemlik_lane
  import gemlik_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // pass control
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [15:0] cfg_origin_x,
  input  logic [15:0] cfg_origin_y,
  input  logic [15:0] cfg_origin_z,
  input  logic [15:0] cfg_scale,
  input  logic [23:0] cfg_points,
  input  logic [19:0] cfg_runs,
  output logic        lane_idle,

  // input entries
  input  logic        in_valid,
  input  logic [2:0]  in_leaf,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_stall,

  // run lengths
  input  logic        run_valid,
  input  logic [2:0]  run_leaf,
  input  logic [23:0] run_length,

  // refill requests
  output logic        req_valid,
  output logic [2:0]  req_leaf,

  // output stream
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic [2:0]  out_credit
);

  // Sample clk_en and rst_n on the free-running clock, ahead of the root
  // gate. Every other register runs on the gated clock.
  logic core_enable;
  logic core_reset_n;
  logic clk;

  always_ff @(posedge clk_core) begin
    core_enable <= clk_en;
    core_reset_n <= rst_n;
  end

  gemlik_clock_gate u_root_gate (
    .clk       (clk_core),
    .enable    (core_enable),
    .test_mode (test_mode),
    .gated_clk (clk)
  );

  // Tie scan_out low and leave scan_in and scan_en open, because the chains
  // are stitched in the layout.
  assign scan_out = 8'd0;

  // input registers
  logic        pass_start_reg;
  logic [1:0]  pass_kind_reg;
  logic [15:0] origin_x_reg;
  logic [15:0] origin_y_reg;
  logic [15:0] origin_z_reg;
  logic [15:0] scale_reg;
  logic [23:0] points_reg;
  logic [19:0] runs_reg;
  logic        in_valid_reg;
  logic [2:0]  in_leaf_reg;
  logic        in_last_reg;
  logic [63:0] in_data_reg;
  logic        run_valid_reg;
  logic [2:0]  run_leaf_reg;
  logic [23:0] run_length_reg;
  logic [2:0]  credit_reg;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pass_start_reg <= 1'b0;
      pass_kind_reg <= PASS_FORM;
      in_valid_reg <= 1'b0;
      run_valid_reg <= 1'b0;
      credit_reg <= 3'd0;
    end else begin
      pass_start_reg <= pass_start;
      pass_kind_reg <= pass_kind;
      in_valid_reg <= in_valid;
      run_valid_reg <= run_valid;
      credit_reg <= out_credit;
    end
  end

  // register data without reset
  always_ff @(posedge clk) begin
    origin_x_reg <= cfg_origin_x;
    origin_y_reg <= cfg_origin_y;
    origin_z_reg <= cfg_origin_z;
    scale_reg <= cfg_scale;
    points_reg <= cfg_points;
    runs_reg <= cfg_runs;
    in_leaf_reg <= in_leaf;
    in_last_reg <= in_last;
    in_data_reg <= in_data;
    run_leaf_reg <= run_leaf;
    run_length_reg <= run_length;
  end

  // decode the pass kind
  logic form_mode;
  logic refill_mode;
  logic point_taken;

  assign form_mode = pass_kind_reg == PASS_FORM;
  assign refill_mode = pass_kind_reg == PASS_MERGE;
  assign point_taken = in_valid_reg && form_mode;

  // quantize points
  logic        entry_valid;
  logic [63:0] entry;

  lane_quantizer u_quantizer (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .origin_x    (origin_x_reg),
    .origin_y    (origin_y_reg),
    .origin_z    (origin_z_reg),
    .scale       (scale_reg),
    .point_valid (point_taken),
    .point       (in_data_reg),
    .entry_valid (entry_valid),
    .entry       (entry)
  );

  // form sorted runs
  logic        stall;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic        drain_pop;
  logic        former_idle;

  lane_run_former u_run_former (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .pass_start  (pass_start_reg),
    .form_mode   (form_mode),
    .cfg_points  (points_reg),
    .cfg_runs    (runs_reg),
    .point_taken (point_taken),
    .entry_valid (entry_valid),
    .entry       (entry),
    .stall       (stall),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_pop   (drain_pop),
    .former_idle (former_idle)
  );

  // buffer runs in the leaves
  logic [7:0]       leaf_valid;
  logic [7:0]       leaf_mark;
  logic [7:0][63:0] leaf_data;
  logic [7:0]       leaf_pop;
  logic [7:0]       leaf_want;
  logic [7:0]       leaf_grant;
  logic [7:0]       leaf_idle;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    lane_leaf u_leaf (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .pass_start  (pass_start_reg),
      .refill_mode (refill_mode),
      .in_valid    (in_valid_reg && !form_mode && in_leaf_reg == 3'(i)),
      .in_last     (in_last_reg),
      .in_data     (in_data_reg),
      .run_valid   (run_valid_reg && run_leaf_reg == 3'(i)),
      .run_length  (run_length_reg),
      .req_want    (leaf_want[i]),
      .req_grant   (leaf_grant[i]),
      .head_valid  (leaf_valid[i]),
      .head_mark   (leaf_mark[i]),
      .head_data   (leaf_data[i]),
      .head_pop    (leaf_pop[i]),
      .leaf_idle   (leaf_idle[i])
    );
  end

  // merge the leaves and send
  logic tree_idle;

  lane_merge_tree u_merge_tree (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .flush         (pass_start_reg),
    .form_mode     (form_mode),
    .leaf_valid    (leaf_valid),
    .leaf_mark     (leaf_mark),
    .leaf_data     (leaf_data),
    .leaf_pop      (leaf_pop),
    .form_valid    (drain_valid),
    .form_data     (drain_data),
    .form_pop      (drain_pop),
    .credit_return (credit_reg),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_data      (out_data),
    .tree_idle     (tree_idle)
  );

  // pick the next requesting leaf after the last one served
  logic [2:0] last_served;
  logic [2:0] next_leaf;

  always_comb begin
    next_leaf = last_served;
    leaf_grant = 8'd0;
    for (int step = LEAVES; step >= 1; step--) begin
      if (leaf_want[3'(last_served + 3'(step))]) begin
        next_leaf = 3'(last_served + 3'(step));
      end
    end
    leaf_grant[next_leaf] = leaf_want[next_leaf];
  end

  // register the outputs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      last_served <= 3'd0;
      req_valid <= 1'b0;
      req_leaf <= 3'd0;
      in_stall <= 1'b0;
      lane_idle <= 1'b1;
    end else begin
      if (leaf_want != 8'd0) begin
        last_served <= next_leaf;
      end
      req_valid <= leaf_want != 8'd0;
      req_leaf <= next_leaf;
      in_stall <= stall;
      lane_idle <= leaf_idle == 8'hff && tree_idle && former_idle && !in_valid_reg
                   && !run_valid_reg && !req_valid;
    end
  end

endmodule
