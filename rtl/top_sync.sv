// Two-flop synchronizer

module top_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_last;

  // Resample twice
  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_last <= stage_first;
  end

  assign data_out = stage_last;

endmodule
