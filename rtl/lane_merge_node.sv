// Two-way merge node

module lane_merge_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // first child head
  input  logic        a_valid,
  input  logic        a_mark,
  input  logic [63:0] a_data,
  output logic        a_pop,

  // second child head
  input  logic        b_valid,
  input  logic        b_mark,
  input  logic [63:0] b_data,
  output logic        b_pop,

  // output FIFO head
  output logic        out_valid,
  output logic        out_mark,
  output logic [63:0] out_data,
  input  logic        out_pop
);

  logic        spare_valid;
  logic        spare_mark;
  logic [63:0] spare_data;
  logic        tie_pick_b;

  logic [48:0] a_key;
  logic [48:0] b_key;
  logic        a_less;
  logic        keys_equal;
  logic        both_marks;
  logic        take_a;
  logic        push;
  logic        push_mark;
  logic [63:0] push_data;

  // compare mark and code
  assign a_key = {a_mark, a_data[63:16]};
  assign b_key = {b_mark, b_data[63:16]};
  assign a_less = a_key < b_key;
  assign keys_equal = a_key == b_key;
  assign both_marks = a_mark & b_mark;
  assign take_a = a_less | (keys_equal & ~tie_pick_b);

  // Push only while the spare slot is empty. Using the registered flag
  // instead of out_pop keeps the parent's compare out of this node's loop,
  // and two slots still let the node move one token every cycle.
  assign push = a_valid & b_valid & ~spare_valid;
  assign a_pop = push & (both_marks | take_a);
  assign b_pop = push & (both_marks | ~take_a);
  assign push_mark = take_a ? a_mark : b_mark;
  assign push_data = take_a ? a_data : b_data;

  // alternate on equal codes
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tie_pick_b <= 1'b0;
    end else if (push && keys_equal && !both_marks) begin
      tie_pick_b <= ~tie_pick_b;
    end
  end

  // update head and spare valid
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_pop) begin
      out_valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (!out_valid) begin
      out_valid <= push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // load head token
  always_ff @(posedge clk) begin
    if (out_pop && spare_valid) begin
      out_mark <= spare_mark;
      out_data <= spare_data;
    end else if (push && (out_pop || !out_valid)) begin
      out_mark <= push_mark;
      out_data <= push_data;
    end
  end

  // load spare token
  always_ff @(posedge clk) begin
    if (push && out_valid && !out_pop) begin
      spare_mark <= push_mark;
      spare_data <= push_data;
    end
  end

endmodule
