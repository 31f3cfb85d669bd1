// Voxel stream register slice

module top_vox_slice (
  input  logic         clk,
  input  logic         rst_n,
  output logic         empty,

  // voxel partition side
  input  logic         partition_tvalid,
  output logic         partition_tready,
  input  logic [127:0] partition_tdata,
  input  logic         partition_tlast,

  // pin side
  output logic         vox_tvalid,
  input  logic         vox_tready,
  output logic [127:0] vox_tdata,
  output logic         vox_tlast
);

  logic         accept;
  logic         advance;
  logic         skid_valid;
  logic [128:0] skid_data;

  assign accept = partition_tvalid & partition_tready;
  assign advance = !vox_tvalid | vox_tready;
  assign empty = !vox_tvalid & !skid_valid;

  // Move the output and skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      partition_tready <= 1'b0;
    end else begin
      if (advance) begin
        vox_tvalid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      partition_tready <= advance | !(skid_valid | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      {vox_tlast, vox_tdata} <= skid_valid ? skid_data : {partition_tlast, partition_tdata};
    end
    if (partition_tready) begin
      skid_data <= {partition_tlast, partition_tdata};
    end
  end

endmodule
