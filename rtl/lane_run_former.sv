// Run former for pass 0

module lane_run_former
  import gemlik_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        form_mode,
  input  logic [23:0] cfg_points,
  input  logic [19:0] cfg_runs,

  // points into the quantizer and entries out of it
  input  logic        point_taken,
  input  logic        entry_valid,
  input  logic [63:0] entry,
  output logic        stall,

  // sorted output
  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_pop,

  output logic        former_idle
);

  localparam int SKID_DEPTH = 16;
  localparam int BANK_BITS = $clog2(RUN_DEPTH + 1);

  // skid FIFO
  logic [63:0] skid_slot [SKID_DEPTH];
  logic [3:0]  skid_write;
  logic [3:0]  skid_read;
  logic [4:0]  skid_count;
  logic [4:0]  pending;

  // filling and draining banks
  logic [63:0]          fill_slot [RUN_DEPTH];
  logic [BANK_BITS-1:0] fill_count;
  logic                 fill_closed;
  logic [63:0]          drain_slot [RUN_DEPTH];
  logic [BANK_BITS-1:0] drain_count;

  // pass progress
  logic [23:0] points_left;
  logic [19:0] runs_left;

  logic                 skid_valid;
  logic [63:0]          arrival;
  logic                 transfer;
  logic                 accept;
  logic                 close_bank;
  logic                 empty_run;
  logic [RUN_DEPTH-1:0] move;

  // hold quantized entries until the filling bank takes them
  assign skid_valid = skid_count != 5'd0;
  assign arrival = skid_slot[skid_read];

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      skid_slot[skid_write] <= entry;
    end
  end

  // Checks start at the first reset, since the state before it is arbitrary.
  // The flag only serves the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check skid room
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(entry_valid && !accept && skid_count == 5'(SKID_DEPTH)));
    end
  end

  // advance skid pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 4'd0;
      skid_read <= 4'd0;
      skid_count <= 5'd0;
    end else begin
      skid_write <= skid_write + 4'(entry_valid);
      skid_read <= skid_read + 4'(accept);
      skid_count <= skid_count + 5'(entry_valid) - 5'(accept);
    end
  end

  // Count the entries in the quantizer and the skid FIFO. Stall when that
  // count plus the input register reaches 16 - 1 - STALL_SLACK = 7, because
  // the point on the port this cycle and STALL_SLACK points after in_stall
  // rises must still fit in the 16 slots. At full rate the count is 6
  // (input register, 4 quantizer stages, 1 skid slot), so no stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 5'd0;
    end else begin
      pending <= pending + 5'(point_taken) - 5'(accept);
    end
  end

  assign stall = form_mode
                 && 5'(pending + 5'(point_taken)) >= 5'(SKID_DEPTH - 1 - STALL_SLACK);

  // hand the closed bank over once the draining bank empties
  assign transfer = fill_closed
                    && (drain_count == '0 || (drain_count == BANK_BITS'(1) && drain_pop));
  assign accept = skid_valid && (!fill_closed || transfer);

  // close at RUN_DEPTH entries or after the last point
  assign close_bank = accept
                      && ((!transfer && fill_count == BANK_BITS'(RUN_DEPTH - 1))
                          || points_left == 24'd1);

  // count the empty runs after the last point
  assign empty_run = points_left == 24'd0 && runs_left != 20'd0;

  // insert the new entry above its equals and shift the larger ones up
  for (genvar i = 0; i < RUN_DEPTH; i++) begin : g_fill
    logic [63:0] shifted;

    assign move[i] = transfer || BANK_BITS'(i) >= fill_count
                     || fill_slot[i][63:16] > arrival[63:16];

    if (i > 0) begin : g_upper
      assign shifted = move[i-1] ? fill_slot[i-1] : arrival;
    end else begin : g_bottom
      assign shifted = arrival;
    end

    always_ff @(posedge clk) begin
      if (accept && move[i]) begin
        fill_slot[i] <= shifted;
      end
    end
  end

  // count and close the filling bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_closed <= 1'b0;
    end else begin
      fill_count <= (transfer ? '0 : fill_count) + BANK_BITS'(accept);
      fill_closed <= close_bank || (fill_closed && !transfer);
    end
  end

  // load the closed bank or shift the draining one down
  for (genvar i = 0; i < RUN_DEPTH; i++) begin : g_drain
    logic [63:0] above;

    if (i < RUN_DEPTH - 1) begin : g_inner
      assign above = drain_slot[i+1];
    end else begin : g_top
      assign above = drain_slot[i];
    end

    always_ff @(posedge clk) begin
      if (transfer) begin
        drain_slot[i] <= fill_slot[i];
      end else if (drain_pop) begin
        drain_slot[i] <= above;
      end
    end
  end

  // count the draining bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (transfer) begin
      drain_count <= fill_count;
    end else begin
      drain_count <= drain_count - BANK_BITS'(drain_pop);
    end
  end

  assign drain_valid = drain_count != '0;
  assign drain_data = drain_slot[0];

  // track points and runs of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_left <= 24'd0;
      runs_left <= 20'd0;
    end else if (pass_start) begin
      points_left <= form_mode ? cfg_points : 24'd0;
      runs_left <= form_mode ? cfg_runs : 20'd0;
    end else begin
      points_left <= points_left - 24'(accept);
      runs_left <= runs_left - 20'((close_bank || empty_run) && runs_left != 20'd0);
    end
  end

  // report an empty former
  assign former_idle = pending == 5'd0 && fill_count == '0 && drain_count == '0
                       && runs_left == 20'd0;

endmodule
