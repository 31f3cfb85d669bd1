// Point quantizer and Morton interleave

module lane_quantizer (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] origin_z,
  input  logic [15:0] scale,

  // points in, entries out
  input  logic        point_valid,
  input  logic [63:0] point,
  output logic        entry_valid,
  output logic [63:0] entry
);

  // stage valids
  logic               offset_valid;
  logic               partial_valid;
  logic               rounded_valid;

  // offset stage
  logic signed [16:0] offset [3];
  logic [15:0]        offset_refl;

  // partial product stage
  logic signed [25:0] partial_low [3];
  logic signed [25:0] partial_high [3];
  logic [15:0]        partial_refl;

  // rounded stage
  logic [15:0]        rounded [3];
  logic [2:0]         below_zero;
  logic [2:0]         above_max;
  logic [15:0]        rounded_refl;

  logic [15:0]        origin [3];
  logic signed [33:0] sum [3];
  logic [15:0]        clamped [3];
  logic [47:0]        code;

  assign origin[0] = origin_x;
  assign origin[1] = origin_y;
  assign origin[2] = origin_z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      partial_valid <= 1'b0;
      rounded_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      offset_valid <= point_valid;
      partial_valid <= offset_valid;
      rounded_valid <= partial_valid;
      entry_valid <= rounded_valid;
    end
  end

  // subtract the origin
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      offset[axis] <= $signed({point[16*axis+15], point[16*axis +: 16]})
                      - $signed({origin[axis][15], origin[axis]});
    end
    offset_refl <= point[63:48];
  end

  // multiply by the two scale bytes
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      partial_low[axis] <= 26'(offset[axis]) * 26'($signed({1'b0, scale[7:0]}));
      partial_high[axis] <= 26'(offset[axis]) * 26'($signed({1'b0, scale[15:8]}));
    end
    partial_refl <= offset_refl;
  end

  // add the partial products and the rounding half
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis] = 34'(partial_low[axis]) + (34'(partial_high[axis]) <<< 8) + 34'sd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      rounded[axis] <= sum[axis][23:8];
      below_zero[axis] <= sum[axis][33];
      above_max[axis] <= !sum[axis][33] && sum[axis][32:24] != 9'd0;
    end
    rounded_refl <= partial_refl;
  end

  // clamp to 16 bits
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (below_zero[axis]) begin
        clamped[axis] = 16'd0;
      end else if (above_max[axis]) begin
        clamped[axis] = 16'hffff;
      end else begin
        clamped[axis] = rounded[axis];
      end
    end
  end

  // interleave x, y and z bits
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      code[3*bit_index] = clamped[0][bit_index];
      code[3*bit_index+1] = clamped[1][bit_index];
      code[3*bit_index+2] = clamped[2][bit_index];
    end
  end

  always_ff @(posedge clk) begin
    entry <= {code, rounded_refl};
  end

endmodule
