// Memory port register slices

module top_mem_slice (
  input  logic         clk,
  input  logic         rst_n,

  // voxel partition side
  input  logic         partition_arvalid,
  output logic         partition_arready,
  input  logic [5:0]   partition_arid,
  input  logic [39:0]  partition_araddr,
  input  logic [7:0]   partition_arlen,
  output logic         partition_rvalid,
  input  logic         partition_rready,
  output logic [5:0]   partition_rid,
  output logic [255:0] partition_rdata,
  output logic [1:0]   partition_rresp,
  output logic         partition_rlast,
  input  logic         partition_awvalid,
  output logic         partition_awready,
  input  logic [39:0]  partition_awaddr,
  input  logic [7:0]   partition_awlen,
  input  logic         partition_wvalid,
  output logic         partition_wready,
  input  logic [255:0] partition_wdata,
  input  logic [31:0]  partition_wstrb,
  input  logic         partition_wlast,
  output logic         partition_bvalid,
  input  logic         partition_bready,
  output logic [1:0]   partition_bresp,

  // pin side
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [5:0]   mem_arid,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [5:0]   mem_rid,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [39:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [255:0] mem_wdata,
  output logic [31:0]  mem_wstrb,
  output logic         mem_wlast,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [1:0]   mem_bresp
);

  // read address
  logic        ar_accept;
  logic        ar_advance;
  logic        ar_skid_valid;
  logic [53:0] ar_skid_data;

  // read data
  logic         r_accept;
  logic         r_advance;
  logic         r_skid_valid;
  logic [264:0] r_skid_data;

  // write address
  logic        aw_accept;
  logic        aw_advance;
  logic        aw_skid_valid;
  logic [47:0] aw_skid_data;

  // write data
  logic         w_accept;
  logic         w_advance;
  logic         w_skid_valid;
  logic [288:0] w_skid_data;

  // write response
  logic       b_accept;
  logic       b_advance;
  logic       b_skid_valid;
  logic [1:0] b_skid_data;

  // Handshake every channel
  assign ar_accept = partition_arvalid & partition_arready;
  assign ar_advance = !mem_arvalid | mem_arready;
  assign r_accept = mem_rvalid & mem_rready;
  assign r_advance = !partition_rvalid | partition_rready;
  assign aw_accept = partition_awvalid & partition_awready;
  assign aw_advance = !mem_awvalid | mem_awready;
  assign w_accept = partition_wvalid & partition_wready;
  assign w_advance = !mem_wvalid | mem_wready;
  assign b_accept = mem_bvalid & mem_bready;
  assign b_advance = !partition_bvalid | partition_bready;

  // Move the output and skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
      partition_arready <= 1'b0;
      partition_rvalid <= 1'b0;
      r_skid_valid <= 1'b0;
      mem_rready <= 1'b0;
      mem_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      partition_awready <= 1'b0;
      mem_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
      partition_wready <= 1'b0;
      partition_bvalid <= 1'b0;
      b_skid_valid <= 1'b0;
      mem_bready <= 1'b0;
    end else begin
      if (ar_advance) begin
        mem_arvalid <= ar_skid_valid | ar_accept;
        ar_skid_valid <= 1'b0;
      end else if (ar_accept) begin
        ar_skid_valid <= 1'b1;
      end
      partition_arready <= ar_advance | !(ar_skid_valid | ar_accept);

      if (r_advance) begin
        partition_rvalid <= r_skid_valid | r_accept;
        r_skid_valid <= 1'b0;
      end else if (r_accept) begin
        r_skid_valid <= 1'b1;
      end
      mem_rready <= r_advance | !(r_skid_valid | r_accept);

      if (aw_advance) begin
        mem_awvalid <= aw_skid_valid | aw_accept;
        aw_skid_valid <= 1'b0;
      end else if (aw_accept) begin
        aw_skid_valid <= 1'b1;
      end
      partition_awready <= aw_advance | !(aw_skid_valid | aw_accept);

      if (w_advance) begin
        mem_wvalid <= w_skid_valid | w_accept;
        w_skid_valid <= 1'b0;
      end else if (w_accept) begin
        w_skid_valid <= 1'b1;
      end
      partition_wready <= w_advance | !(w_skid_valid | w_accept);

      if (b_advance) begin
        partition_bvalid <= b_skid_valid | b_accept;
        b_skid_valid <= 1'b0;
      end else if (b_accept) begin
        b_skid_valid <= 1'b1;
      end
      mem_bready <= b_advance | !(b_skid_valid | b_accept);
    end
  end

  // Load the payloads
  always_ff @(posedge clk) begin
    if (ar_advance) begin
      {mem_arid, mem_araddr, mem_arlen} <= ar_skid_valid ? ar_skid_data : {partition_arid, partition_araddr, partition_arlen};
    end
    if (partition_arready) begin
      ar_skid_data <= {partition_arid, partition_araddr, partition_arlen};
    end

    if (r_advance) begin
      {partition_rid, partition_rdata, partition_rresp, partition_rlast} <= r_skid_valid ? r_skid_data : {mem_rid, mem_rdata, mem_rresp, mem_rlast};
    end
    if (mem_rready) begin
      r_skid_data <= {mem_rid, mem_rdata, mem_rresp, mem_rlast};
    end

    if (aw_advance) begin
      {mem_awaddr, mem_awlen} <= aw_skid_valid ? aw_skid_data : {partition_awaddr, partition_awlen};
    end
    if (partition_awready) begin
      aw_skid_data <= {partition_awaddr, partition_awlen};
    end

    if (w_advance) begin
      {mem_wdata, mem_wstrb, mem_wlast} <= w_skid_valid ? w_skid_data : {partition_wdata, partition_wstrb, partition_wlast};
    end
    if (partition_wready) begin
      w_skid_data <= {partition_wdata, partition_wstrb, partition_wlast};
    end

    if (b_advance) begin
      partition_bresp <= b_skid_valid ? b_skid_data : mem_bresp;
    end
    if (mem_bready) begin
      b_skid_data <= mem_bresp;
    end
  end

endmodule
