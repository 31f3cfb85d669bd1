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

  // shift in one dividend bit and subtract the divisor where it fits
  function automatic logic [COUNT_BITS:0] divide_step(
    input logic [COUNT_BITS-1:0] remainder,
    input logic                  dividend_bit,
    input logic [COUNT_BITS-1:0] divisor
  );
    logic [COUNT_BITS:0]   shifted;
    logic [COUNT_BITS+1:0] difference;
    shifted = {remainder, dividend_bit};
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[COUNT_BITS+1]) begin
      return {1'b0, shifted[COUNT_BITS-1:0]};
    end
    return {1'b1, difference[COUNT_BITS-1:0]};
  endfunction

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
    assign step = divide_step(source_remainder, source_sum[STAGES-k], source_count);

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
  assign final_step = divide_step(g_stage[STAGES-1].remainder, g_stage[STAGES-1].sum[0], g_stage[STAGES-1].count);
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
