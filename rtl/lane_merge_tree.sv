// Lane merge tree and output

module lane_merge_tree
  import gemlik_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             form_mode,

  // leaf heads
  input  logic [7:0]       leaf_valid,
  input  logic [7:0]       leaf_mark,
  input  logic [7:0][63:0] leaf_data,
  output logic [7:0]       leaf_pop,

  // run former output
  input  logic             form_valid,
  input  logic [63:0]      form_data,
  output logic             form_pop,

  // lane output
  input  logic [2:0]       credit_return,
  output logic             out_valid,
  output logic             out_last,
  output logic [63:0]      out_data,

  output logic             tree_idle
);

  localparam int CREDIT_BITS = $clog2(LANE_FIFO_DEPTH + 1);

  logic [3:0]       pair_valid;
  logic [3:0]       pair_mark;
  logic [3:0][63:0] pair_data;
  logic [3:0]       pair_pop;

  logic [1:0]       quad_valid;
  logic [1:0]       quad_mark;
  logic [1:0][63:0] quad_data;
  logic [1:0]       quad_pop;

  logic             root_valid;
  logic             root_mark;
  logic [63:0]      root_data;
  logic             root_pop;

  logic [CREDIT_BITS-1:0] credits;
  logic             source_valid;
  logic             source_mark;
  logic [63:0]      source_data;
  logic             send;

  // merge leaf pairs
  for (genvar i = 0; i < 4; i++) begin : g_pair
    lane_merge_node u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (flush),
      .a_valid   (leaf_valid[2*i]),
      .a_mark    (leaf_mark[2*i]),
      .a_data    (leaf_data[2*i]),
      .a_pop     (leaf_pop[2*i]),
      .b_valid   (leaf_valid[2*i+1]),
      .b_mark    (leaf_mark[2*i+1]),
      .b_data    (leaf_data[2*i+1]),
      .b_pop     (leaf_pop[2*i+1]),
      .out_valid (pair_valid[i]),
      .out_mark  (pair_mark[i]),
      .out_data  (pair_data[i]),
      .out_pop   (pair_pop[i])
    );
  end

  // merge pairs into quads
  for (genvar i = 0; i < 2; i++) begin : g_quad
    lane_merge_node u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (flush),
      .a_valid   (pair_valid[2*i]),
      .a_mark    (pair_mark[2*i]),
      .a_data    (pair_data[2*i]),
      .a_pop     (pair_pop[2*i]),
      .b_valid   (pair_valid[2*i+1]),
      .b_mark    (pair_mark[2*i+1]),
      .b_data    (pair_data[2*i+1]),
      .b_pop     (pair_pop[2*i+1]),
      .out_valid (quad_valid[i]),
      .out_mark  (quad_mark[i]),
      .out_data  (quad_data[i]),
      .out_pop   (quad_pop[i])
    );
  end

  // merge the two quads
  lane_merge_node u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .a_valid   (quad_valid[0]),
    .a_mark    (quad_mark[0]),
    .a_data    (quad_data[0]),
    .a_pop     (quad_pop[0]),
    .b_valid   (quad_valid[1]),
    .b_mark    (quad_mark[1]),
    .b_data    (quad_data[1]),
    .b_pop     (quad_pop[1]),
    .out_valid (root_valid),
    .out_mark  (root_mark),
    .out_data  (root_data),
    .out_pop   (root_pop)
  );

  // The root's own two-slot FIFO and the run former's drain bank are the
  // lane output FIFO, so tokens go from either straight to the port register.
  assign source_valid = form_mode ? form_valid : root_valid;
  assign source_mark = !form_mode && root_mark;
  assign source_data = form_mode ? form_data : root_data;

  // send while a credit is left
  assign send = source_valid && credits != '0;
  assign root_pop = send && !form_mode;
  assign form_pop = send && form_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LANE_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // register the lane output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_last <= source_mark;
      out_data <= source_data;
    end
  end

  assign tree_idle = pair_valid == 4'd0 && quad_valid == 2'd0 && !root_valid && !out_valid;

endmodule
