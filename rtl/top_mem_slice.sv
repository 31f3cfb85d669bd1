// Memory port register slices

module top_mem_slice
  import gemlik_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // frame control
  input  logic         pass_start,
  input  logic [1:0]   pass_kind,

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

  // stop after an error response
  logic       frame_begin;
  logic       read_error;
  logic       write_error;
  logic       stopped;
  logic [1:0] stop_resp;

  // read address
  logic        ar_accept;
  logic        ar_advance;
  logic        ar_pending;
  logic        ar_skid_valid;
  logic        ar_skid_next;
  logic [53:0] ar_skid_data;

  // read data
  logic         r_accept;
  logic         r_advance;
  logic         r_skid_valid;
  logic         r_skid_next;
  logic [264:0] r_skid_data;
  logic         read_owed;
  logic         read_answer;

  // write address
  logic        aw_accept;
  logic        aw_advance;
  logic        aw_pending;
  logic        aw_shown;
  logic        aw_skid_valid;
  logic        aw_skid_next;
  logic [47:0] aw_skid_data;
  logic        aw_burst_dropped;

  // write data
  logic         w_accept;
  logic         w_advance;
  logic         w_pending;
  logic         w_head_last;
  logic         w_open;
  logic         w_drop_open;
  logic         w_pass;
  logic         w_drop;
  logic         w_skid_valid;
  logic         w_skid_next;
  logic [288:0] w_skid_data;
  logic         aw_shown_event;
  logic         w_done_event;
  logic [2:0]   aw_credit;
  logic [2:0]   aw_credit_now;

  // write response
  logic       b_accept;
  logic       b_advance;
  logic       b_skid_valid;
  logic       b_skid_next;
  logic [1:0] b_skid_data;
  logic       write_owed;
  logic       write_answer;

  // Catch the first failing response at the pins
  assign frame_begin = pass_start & (pass_kind == PASS_FORM);
  assign read_error = mem_rvalid & mem_rready & mem_rresp[1];
  assign write_error = mem_bvalid & mem_bready & mem_bresp[1];

  // Clear the stop as pass 0 starts. The slice clock is stopped between
  // frames, so the frame start itself never reaches this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else if (frame_begin) begin
      stopped <= 1'b0;
    end else if (read_error | write_error) begin
      stopped <= 1'b1;
    end
  end

  // Follow the pins until the stop, which then keeps the first code
  always_ff @(posedge clk) begin
    if (!stopped) begin
      stop_resp <= read_error ? mem_rresp : mem_bresp;
    end
  end

  // Handshake every channel
  assign ar_accept = partition_arvalid & partition_arready;
  assign ar_advance = !mem_arvalid | mem_arready;
  assign ar_pending = ar_skid_valid | ar_accept;
  assign r_accept = mem_rvalid & mem_rready;
  assign r_advance = !partition_rvalid | partition_rready;
  assign aw_accept = partition_awvalid & partition_awready;
  assign aw_advance = !mem_awvalid | mem_awready;
  assign aw_pending = aw_skid_valid | aw_accept;
  assign w_accept = partition_wvalid & partition_wready;
  assign w_advance = !mem_wvalid | mem_wready;
  assign w_pending = w_skid_valid | w_accept;
  assign b_accept = mem_bvalid & mem_bready;
  assign b_advance = !partition_bvalid | partition_bready;

  // While stopped, an AR or AW that reaches the skid entry is never presented.
  // It waits there for a response made up here, which carries its ID and the
  // stored code, so that the partition can count it like a real one. An AW
  // is answered only once its W burst has been dropped behind it. The made-up
  // response goes ahead of a beat arriving from the pins in the same cycle,
  // to keep the pins out of the response select.
  assign read_owed = stopped & ar_skid_valid;
  assign write_owed = stopped & aw_skid_valid & aw_burst_dropped;
  assign read_answer = read_owed & r_advance & !r_skid_valid;
  assign write_answer = write_owed & b_advance & !b_skid_valid;

  // Send W beats only behind their presented AW
  assign w_head_last = w_skid_valid ? w_skid_data[0] : partition_wlast;
  assign aw_credit_now = aw_credit + 3'(aw_shown_event) - 3'(w_done_event);
  assign w_open = aw_credit_now != '0;
  assign w_drop_open = stopped & aw_skid_valid & !aw_burst_dropped & !w_open;
  assign w_pass = w_pending & w_open & w_advance;
  assign w_drop = w_pending & w_drop_open;

  // Keep the next state of each skid entry
  assign ar_skid_next = ar_pending & !(stopped ? read_answer : ar_advance);
  assign r_skid_next = r_advance ? (r_accept & read_answer) : (r_skid_valid | r_accept);
  assign aw_skid_next = aw_pending & !(stopped ? write_answer : aw_advance);
  assign w_skid_next = w_pending & !(w_pass | w_drop);
  assign b_skid_next = b_advance ? (b_accept & write_answer) : (b_skid_valid | b_accept);

  // Present a new AW only before the stop
  assign aw_shown = aw_advance & aw_pending & !stopped;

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
        mem_arvalid <= ar_pending & !stopped;
      end
      ar_skid_valid <= ar_skid_next;
      partition_arready <= !ar_skid_next;

      if (r_advance) begin
        partition_rvalid <= r_skid_valid | r_accept | read_answer;
      end
      r_skid_valid <= r_skid_next;
      mem_rready <= !r_skid_next;

      if (aw_advance) begin
        mem_awvalid <= aw_pending & !stopped;
      end
      aw_skid_valid <= aw_skid_next;
      partition_awready <= !aw_skid_next;

      if (w_advance) begin
        mem_wvalid <= w_pending & w_open;
      end
      w_skid_valid <= w_skid_next;
      partition_wready <= !w_skid_next;

      if (b_advance) begin
        partition_bvalid <= b_skid_valid | b_accept | write_answer;
      end
      b_skid_valid <= b_skid_next;
      mem_bready <= !b_skid_next;
    end
  end

  // Count presented AWs still owed W beats. At most six are open, three in
  // the partition's write-back and three whose last beats sit in the slices.
  // Both events are registered first, to keep the pins out of the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_shown_event <= 1'b0;
      w_done_event <= 1'b0;
      aw_credit <= '0;
    end else begin
      aw_shown_event <= aw_shown;
      w_done_event <= w_pass & w_head_last;
      aw_credit <= aw_credit_now;
    end
  end

  // mark the dropped burst
  always_ff @(posedge clk) begin
    if (!rst_n | write_answer) begin
      aw_burst_dropped <= 1'b0;
    end else if (w_drop & w_head_last) begin
      aw_burst_dropped <= 1'b1;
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
      partition_rdata <= r_skid_valid ? r_skid_data[258:3] : mem_rdata;
      if (r_skid_valid) begin
        {partition_rid, partition_rresp, partition_rlast} <= {r_skid_data[264:259], r_skid_data[2:0]};
      end else if (read_owed) begin
        {partition_rid, partition_rresp, partition_rlast} <= {ar_skid_data[53:48], stop_resp, 1'b1};
      end else begin
        {partition_rid, partition_rresp, partition_rlast} <= {mem_rid, mem_rresp, mem_rlast};
      end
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

    // clear the strobes once stopped
    if (w_advance) begin
      {mem_wdata, mem_wstrb, mem_wlast} <= w_skid_valid ? w_skid_data : {partition_wdata, partition_wstrb, partition_wlast};
      if (stopped) begin
        mem_wstrb <= '0;
      end
    end
    if (partition_wready) begin
      w_skid_data <= {partition_wdata, partition_wstrb, partition_wlast};
    end

    if (b_advance) begin
      if (b_skid_valid) begin
        partition_bresp <= b_skid_data;
      end else if (write_owed) begin
        partition_bresp <= stop_resp;
      end else begin
        partition_bresp <= mem_bresp;
      end
    end
    if (mem_bready) begin
      b_skid_data <= mem_bresp;
    end
  end

endmodule
