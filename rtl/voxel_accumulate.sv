// Voxel accumulator

module voxel_accumulate
  import gemlik_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // sorted entries from the root
  input  logic        in_valid,
  input  logic        in_mark,
  input  logic [63:0] in_data,
  output logic        in_pop,

  input  logic        close,

  // voxels to the divider
  output logic        out_valid,
  output logic [47:0] out_code,
  output logic [39:0] out_sum,
  output logic [23:0] out_count,
  output logic        out_last,
  input  logic        out_ready
);

  logic                  ignore_input;
  logic                  close_pending;
  logic                  acc_valid;
  logic [CODE_BITS-1:0]  acc_code;
  logic [SUM_BITS-1:0]   acc_sum;
  logic [COUNT_BITS-1:0] acc_count;

  logic [CODE_BITS-1:0]  in_code;
  logic [REFL_BITS-1:0]  in_reflectance;
  logic                  out_free;
  logic                  discard;
  logic                  take;
  logic                  same_code;
  logic                  emit_voxel;
  logic                  emit_close;

  // split entry
  assign in_code = in_data[ENTRY_BITS-1:REFL_BITS];
  assign in_reflectance = in_data[REFL_BITS-1:0];

  // Take an entry only while the output register is free, even one that
  // extends the current voxel. This keeps the code compare out of in_pop and
  // costs throughput only under back-pressure.
  assign out_free = !out_valid || out_ready;
  assign discard = ignore_input || close;
  assign in_pop = in_valid && (discard || out_free);
  assign take = in_valid && !discard && out_free;

  // detect end of voxel
  assign same_code = acc_valid && in_code == acc_code;
  assign emit_voxel = take && (in_mark || (acc_valid && !same_code));
  assign emit_close = close_pending && out_free;

  // A close after the mark is ignored, because the stream already ended
  // with a last voxel and a second one would open a new frame downstream.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ignore_input <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (close && !ignore_input) begin
        ignore_input <= 1'b1;
        close_pending <= 1'b1;
      end else if (take && in_mark) begin
        ignore_input <= 1'b1;
      end
      if (emit_close) begin
        close_pending <= 1'b0;
      end
    end
  end

  // track open voxel
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      acc_valid <= 1'b0;
    end else if (take) begin
      acc_valid <= !in_mark;
    end
  end

  // start or extend voxel
  always_ff @(posedge clk) begin
    if (take && !in_mark) begin
      acc_code <= in_code;
      if (same_code) begin
        acc_sum <= acc_sum + SUM_BITS'(in_reflectance);
        acc_count <= acc_count + COUNT_BITS'(1);
      end else begin
        acc_sum <= SUM_BITS'(in_reflectance);
        acc_count <= COUNT_BITS'(1);
      end
    end
  end

  // hold output voxel
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else if (emit_voxel || emit_close) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Load the output register whenever it is free, so that only out_valid
  // waits for the code compare. A stale copy is never seen because
  // out_valid stays low for it.
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (close_pending) begin
        out_code <= '0;
        out_sum <= '0;
        out_count <= '0;
        out_last <= 1'b1;
      end else begin
        out_code <= acc_code;
        out_sum <= acc_sum;
        out_count <= acc_count;
        out_last <= in_mark;
      end
    end
  end

endmodule
