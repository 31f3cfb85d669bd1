// Voxel mean divider

module voxel_divider
  import gemlik_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // voxels from the accumulator
  input  logic         in_valid,
  input  logic [47:0]  in_code,
  input  logic [39:0]  in_sum,
  input  logic [23:0]  in_count,
  input  logic         in_last,
  output logic         in_ready,

  // voxel stream
  output logic         vox_tvalid,
  output logic [127:0] vox_tdata,
  output logic         vox_tlast,
  input  logic         vox_tready
);

  localparam int STAGES = REFL_BITS;
  localparam int BEAT_BITS = SUM_BITS + COUNT_BITS + REFL_BITS + CODE_BITS + 1;

  logic                  advance;
  logic                  push;
  logic                  pop;
  logic                  main_valid;
  logic                  spare_valid;
  logic [BEAT_BITS-1:0]  main_beat;
  logic [BEAT_BITS-1:0]  spare_beat;
  logic [BEAT_BITS-1:0]  result_beat;
  logic [COUNT_BITS:0]   final_step;
  logic [REFL_BITS-1:0]  final_mean;

  // Checks start at the first reset, since the state before it is arbitrary.
  // The flag only serves the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The remainder starts as the sum's upper bits, so the quotient fits in
  // 16 bits only while that part is below the count. Sixteen-bit
  // reflectances guarantee this for every voxel with points.
  assert property (@(posedge clk) disable iff (!rst_n || flush || !checks_armed)
    in_valid && in_ready && in_count != '0 |-> in_sum[SUM_BITS-1:REFL_BITS] < in_count);

  // Stall every stage while the spare slot is full. The slot is a register,
  // so vox_tready reaches no stage enable.
  assign advance = !spare_valid;
  assign in_ready = advance;

  // quotient stages, one bit each
  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    logic                  valid;
    logic                  last;
    logic [CODE_BITS-1:0]  code;
    logic [SUM_BITS-1:0]   sum;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] remainder;
    logic [k-1:0]          mean;

    logic                  source_valid;
    logic                  source_last;
    logic [CODE_BITS-1:0]  source_code;
    logic [SUM_BITS-1:0]   source_sum;
    logic [COUNT_BITS-1:0] source_count;
    logic [COUNT_BITS-1:0] source_remainder;
    logic [COUNT_BITS:0]   step;
    logic [k-1:0]          mean_next;

    // select previous stage
    if (k == 1) begin : g_first
      assign source_valid = in_valid;
      assign source_last = in_last;
      assign source_code = in_code;
      assign source_sum = in_sum;
      assign source_count = in_count;
      assign source_remainder = in_sum[SUM_BITS-1:REFL_BITS];
      assign mean_next = step[COUNT_BITS];
    end else begin : g_next
      assign source_valid = g_stage[k-1].valid;
      assign source_last = g_stage[k-1].last;
      assign source_code = g_stage[k-1].code;
      assign source_sum = g_stage[k-1].sum;
      assign source_count = g_stage[k-1].count;
      assign source_remainder = g_stage[k-1].remainder;
      assign mean_next = {g_stage[k-1].mean, step[COUNT_BITS]};
    end

    // take dividend bit 16 - k
    voxel_divide_step u_step (
      .remainder    (source_remainder),
      .dividend_bit (source_sum[STAGES-k]),
      .divisor      (source_count),
      .step         (step)
    );

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        valid <= 1'b0;
      end else if (advance) begin
        valid <= source_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && source_valid) begin
        last <= source_last;
        code <= source_code;
        sum <= source_sum;
        count <= source_count;
        remainder <= step[COUNT_BITS-1:0];
        mean <= mean_next;
      end
    end
  end

  // finish last bit and clear mean of an empty voxel
  voxel_divide_step u_final_step (
    .remainder    (g_stage[STAGES-1].remainder),
    .dividend_bit (g_stage[STAGES-1].sum[0]),
    .divisor      (g_stage[STAGES-1].count),
    .step         (final_step)
  );
  assign final_mean = g_stage[STAGES-1].count == '0 ? '0 : {g_stage[STAGES-1].mean, final_step[COUNT_BITS]};
  assign result_beat = {g_stage[STAGES-1].last, g_stage[STAGES-1].sum, g_stage[STAGES-1].count, final_mean, g_stage[STAGES-1].code};

  // skid buffer handshake
  assign push = advance && g_stage[STAGES-1].valid;
  assign pop = main_valid && vox_tready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop || !main_valid) begin
        main_valid <= spare_valid || push;
      end
      if (spare_valid) begin
        spare_valid <= !pop;
      end else begin
        spare_valid <= push && main_valid && !pop;
      end
    end
  end

  // load main and spare beats
  always_ff @(posedge clk) begin
    if ((pop || !main_valid) && spare_valid) begin
      main_beat <= spare_beat;
    end else if ((pop || !main_valid) && push) begin
      main_beat <= result_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (push && main_valid && !pop) begin
      spare_beat <= result_beat;
    end
  end

  // drive stream from main beat
  assign vox_tvalid = main_valid;
  assign vox_tlast = main_beat[BEAT_BITS-1];
  assign vox_tdata = main_beat[BEAT_BITS-2:0];

endmodule

// One quotient step: shift in a dividend bit and subtract the divisor where it fits
// The borrows come from a Han-Carlson prefix network, so the borrow out that
// drives the select settles in six levels instead of a 25-bit ripple. Each node
// is kept, because synthesis otherwise folds the network back into a ripple
// chain that only just meets its own estimate of the layout.
module voxel_divide_step
  import gemlik_pkg::*;
(
  input  logic [COUNT_BITS-1:0] remainder,
  input  logic                  dividend_bit,
  input  logic [COUNT_BITS-1:0] divisor,
  output logic [COUNT_BITS:0]   step
);

  localparam int WIDTH = COUNT_BITS + 1;
  localparam int ODD_LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]      shifted;
  logic [WIDTH-1:0]      subtrahend;
  logic [WIDTH-1:0]      borrow_generate [ODD_LEVELS+2];
  logic [WIDTH-1:0]      borrow_propagate [ODD_LEVELS+2];
  logic                  borrow_out;
  logic [COUNT_BITS-1:0] difference;

  assign shifted = {remainder, dividend_bit};
  assign subtrahend = {1'b0, divisor};

  // borrow terms of each bit
  assign borrow_generate[0] = ~shifted & subtrahend;
  assign borrow_propagate[0] = ~(shifted ^ subtrahend);

  // join odd bits over spans of 1, 2, 4, 8 and 16, then each even bit with its odd neighbour
  for (genvar level = 0; level <= ODD_LEVELS; level++) begin : g_level
    localparam int SPAN = (level == 0 || level == ODD_LEVELS) ? 1 : 2 ** level;
    localparam bit EVEN = level == ODD_LEVELS;

    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      localparam bit JOIN = EVEN ? position % 2 == 0 && position > 0
                                 : position % 2 == 1 && position - SPAN >= (level == 0 ? 0 : 1);

      if (JOIN) begin : g_node
        (* keep *) logic node_generate;
        assign node_generate = borrow_generate[level][position]
                             | (borrow_propagate[level][position] & borrow_generate[level][position-SPAN]);
        assign borrow_generate[level+1][position] = node_generate;
      end else begin : g_pass
        assign borrow_generate[level+1][position] = borrow_generate[level][position];
      end

      // Spans only need the propagate terms up to the last odd level.
      if (JOIN && level < ODD_LEVELS - 1) begin : g_span
        (* keep *) logic node_propagate;
        assign node_propagate = borrow_propagate[level][position] & borrow_propagate[level][position-SPAN];
        assign borrow_propagate[level+1][position] = node_propagate;
      end else begin : g_hold
        assign borrow_propagate[level+1][position] = borrow_propagate[level][position];
      end
    end
  end

  // keep the shifted remainder on a borrow out
  assign borrow_out = borrow_generate[ODD_LEVELS+1][COUNT_BITS];
  assign difference = shifted[COUNT_BITS-1:0] ^ subtrahend[COUNT_BITS-1:0]
                    ^ {borrow_generate[ODD_LEVELS+1][COUNT_BITS-2:0], 1'b0};
  assign step = borrow_out ? {1'b0, shifted[COUNT_BITS-1:0]} : {1'b1, difference};

endmodule
