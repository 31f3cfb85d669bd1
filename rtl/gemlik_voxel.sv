// Gemlik-VMS voxel partition

module gemlik_voxel
  import gemlik_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         clk_en,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // pass control
  input  logic         pass_start,
  input  logic [1:0]   pass_kind,
  input  logic         pass_last,
  input  logic [23:0]  cfg_points,
  input  logic [19:0]  cfg_quads,
  input  logic [5:0]   cfg_fanin,
  input  logic [23:0]  cfg_stride,
  input  logic [39:0]  cfg_src_addr,
  input  logic [39:0]  cfg_dst_addr,
  output logic         pass_done,
  output logic [1:0]   pass_status,
  output logic         voxel_idle,

  // lane 0
  output logic         l0_in_valid,
  output logic [2:0]   l0_in_leaf,
  output logic         l0_in_last,
  output logic [63:0]  l0_in_data,
  input  logic         l0_in_stall,
  output logic         l0_run_valid,
  output logic [2:0]   l0_run_leaf,
  output logic [23:0]  l0_run_length,
  input  logic         l0_req_valid,
  input  logic [2:0]   l0_req_leaf,
  input  logic         l0_out_valid,
  input  logic         l0_out_last,
  input  logic [63:0]  l0_out_data,
  output logic [2:0]   l0_out_credit,

  // lane 1
  output logic         l1_in_valid,
  output logic [2:0]   l1_in_leaf,
  output logic         l1_in_last,
  output logic [63:0]  l1_in_data,
  input  logic         l1_in_stall,
  output logic         l1_run_valid,
  output logic [2:0]   l1_run_leaf,
  output logic [23:0]  l1_run_length,
  input  logic         l1_req_valid,
  input  logic [2:0]   l1_req_leaf,
  input  logic         l1_out_valid,
  input  logic         l1_out_last,
  input  logic [63:0]  l1_out_data,
  output logic [2:0]   l1_out_credit,

  // lane 2
  output logic         l2_in_valid,
  output logic [2:0]   l2_in_leaf,
  output logic         l2_in_last,
  output logic [63:0]  l2_in_data,
  input  logic         l2_in_stall,
  output logic         l2_run_valid,
  output logic [2:0]   l2_run_leaf,
  output logic [23:0]  l2_run_length,
  input  logic         l2_req_valid,
  input  logic [2:0]   l2_req_leaf,
  input  logic         l2_out_valid,
  input  logic         l2_out_last,
  input  logic [63:0]  l2_out_data,
  output logic [2:0]   l2_out_credit,

  // lane 3
  output logic         l3_in_valid,
  output logic [2:0]   l3_in_leaf,
  output logic         l3_in_last,
  output logic [63:0]  l3_in_data,
  input  logic         l3_in_stall,
  output logic         l3_run_valid,
  output logic [2:0]   l3_run_leaf,
  output logic [23:0]  l3_run_length,
  input  logic         l3_req_valid,
  input  logic [2:0]   l3_req_leaf,
  input  logic         l3_out_valid,
  input  logic         l3_out_last,
  input  logic [63:0]  l3_out_data,
  output logic [2:0]   l3_out_credit,

  // memory port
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
  input  logic [1:0]   mem_bresp,

  // voxel stream
  output logic         vox_tvalid,
  input  logic         vox_tready,
  output logic [127:0] vox_tdata,
  output logic         vox_tlast
);

  logic clk;
  logic clock_enable;
  logic reset_n;

  // pass control registers
  logic        start_q;
  logic [1:0]  kind_q;
  logic        last_q;
  logic [23:0] points_q;
  logic [19:0] quads_q;
  logic [5:0]  fanin_q;
  logic [23:0] stride_q;
  logic [39:0] src_addr_q;
  logic [39:0] dst_addr_q;

  // lane boundary registers
  logic [3:0]        lane_out_valid;
  logic [3:0]        lane_out_last;
  logic [3:0][63:0]  lane_out_data;
  logic [3:0]        lane_stall;
  logic [3:0]        lane_req_valid;
  logic [3:0][2:0]   lane_req_leaf;
  logic [3:0][2:0]   lane_out_credit;
  logic [3:0][2:0]   lane_credit;
  logic [3:0]        lane_in_valid;
  logic [3:0][2:0]   lane_in_leaf;
  logic [3:0]        lane_in_last;
  logic [3:0][63:0]  lane_in_data;
  logic [3:0]        lane_run_valid;
  logic [2:0]        run_leaf;
  logic [23:0]       run_length;

  // memory channels inside the slices
  logic              ar_valid;
  logic              ar_ready;
  logic [5:0]        ar_id;
  logic [39:0]       ar_addr;
  logic [7:0]        ar_len;
  logic              r_valid;
  logic              r_ready;
  logic [5:0]        r_id;
  logic [255:0]      r_data;
  logic [1:0]        r_resp;
  logic              r_last;
  logic              aw_valid;
  logic              aw_ready;
  logic [39:0]       aw_addr;
  logic [7:0]        aw_len;
  logic              w_valid;
  logic              w_ready;
  logic [255:0]      w_data;
  logic [31:0]       w_strb;
  logic              w_last;
  logic              b_valid;
  logic              b_ready;
  logic [1:0]        b_resp;

  // merge and stream
  logic              root_valid;
  logic              root_mark;
  logic [63:0]       root_data;
  logic              root_pop;
  logic              root_mark_popped;
  logic [3:0][4:0]   pack_avail;
  logic [3:0][255:0] pack_data;
  logic              pack_pop;
  logic [1:0]        pack_lane;
  logic [2:0]        pack_count;
  logic              write_pop;
  logic              voxel_pop;
  logic              voxel_valid;
  logic [47:0]       voxel_code;
  logic [39:0]       voxel_sum;
  logic [23:0]       voxel_count;
  logic              voxel_last;
  logic              voxel_ready;
  logic              voxel_finished;

  // pass status
  logic              drain;
  logic              read_idle;
  logic              write_idle;
  logic              write_error;
  logic [1:0]        write_resp;
  logic              close;

  assign scan_out = '0;

  // sample enable and reset on the free clock
  always_ff @(posedge clk_core) begin
    clock_enable <= clk_en;
    reset_n <= rst_n;
  end

  gemlik_clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (clk)
  );

  // register pass control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      kind_q <= PASS_FORM;
      last_q <= 1'b0;
    end else begin
      start_q <= pass_start;
      kind_q <= pass_kind;
      last_q <= pass_last;
    end
  end

  always_ff @(posedge clk) begin
    points_q <= cfg_points;
    quads_q <= cfg_quads;
    fanin_q <= cfg_fanin;
    stride_q <= cfg_stride;
    src_addr_q <= cfg_src_addr;
    dst_addr_q <= cfg_dst_addr;
  end

  // register lane inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_out_valid <= '0;
      lane_stall <= '0;
      lane_req_valid <= '0;
      lane_out_credit <= '0;
    end else begin
      lane_out_valid <= {l3_out_valid, l2_out_valid, l1_out_valid, l0_out_valid};
      lane_stall <= {l3_in_stall, l2_in_stall, l1_in_stall, l0_in_stall};
      lane_req_valid <= {l3_req_valid, l2_req_valid, l1_req_valid, l0_req_valid};
      lane_out_credit <= lane_credit;
    end
  end

  always_ff @(posedge clk) begin
    lane_out_last <= {l3_out_last, l2_out_last, l1_out_last, l0_out_last};
    lane_out_data <= {l3_out_data, l2_out_data, l1_out_data, l0_out_data};
    lane_req_leaf <= {l3_req_leaf, l2_req_leaf, l1_req_leaf, l0_req_leaf};
  end

  // drive lane outputs
  assign {l3_in_valid, l2_in_valid, l1_in_valid, l0_in_valid} = lane_in_valid;
  assign {l3_in_leaf, l2_in_leaf, l1_in_leaf, l0_in_leaf} = lane_in_leaf;
  assign {l3_in_last, l2_in_last, l1_in_last, l0_in_last} = lane_in_last;
  assign {l3_in_data, l2_in_data, l1_in_data, l0_in_data} = lane_in_data;
  assign {l3_run_valid, l2_run_valid, l1_run_valid, l0_run_valid} = lane_run_valid;
  assign {l3_out_credit, l2_out_credit, l1_out_credit, l0_out_credit} = lane_out_credit;

  // Drive one run leaf and length register into all four lanes. Only
  // run_valid tells the lanes apart.
  assign l0_run_leaf = run_leaf;
  assign l1_run_leaf = run_leaf;
  assign l2_run_leaf = run_leaf;
  assign l3_run_leaf = run_leaf;
  assign l0_run_length = run_length;
  assign l1_run_length = run_length;
  assign l2_run_length = run_length;
  assign l3_run_length = run_length;

  // memory slices
  voxel_skid #(
    .WIDTH (54)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   ({ar_id, ar_addr, ar_len}),
    .out_valid (mem_arvalid),
    .out_ready (mem_arready),
    .out_data  ({mem_arid, mem_araddr, mem_arlen})
  );

  voxel_skid #(
    .WIDTH (265)
  ) u_r_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (mem_rvalid),
    .in_ready  (mem_rready),
    .in_data   ({mem_rid, mem_rdata, mem_rresp, mem_rlast}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  ({r_id, r_data, r_resp, r_last})
  );

  voxel_skid #(
    .WIDTH (48)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   ({aw_addr, aw_len}),
    .out_valid (mem_awvalid),
    .out_ready (mem_awready),
    .out_data  ({mem_awaddr, mem_awlen})
  );

  voxel_skid #(
    .WIDTH (289)
  ) u_w_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_data, w_strb, w_last}),
    .out_valid (mem_wvalid),
    .out_ready (mem_wready),
    .out_data  ({mem_wdata, mem_wstrb, mem_wlast})
  );

  voxel_skid #(
    .WIDTH (2)
  ) u_b_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (mem_bvalid),
    .in_ready  (mem_bready),
    .in_data   (mem_bresp),
    .out_valid (b_valid),
    .out_ready (b_ready),
    .out_data  (b_resp)
  );

  // read scheduler
  voxel_refill u_refill (
    .clk                 (clk),
    .rst_n               (reset_n),
    .pass_start          (start_q),
    .pass_kind           (kind_q),
    .pass_last           (last_q),
    .cfg_points          (points_q),
    .cfg_fanin           (fanin_q),
    .cfg_stride          (stride_q),
    .cfg_src_addr        (src_addr_q),
    .pass_done           (pass_done),
    .pass_status         (pass_status),
    .drain               (drain),
    .read_idle           (read_idle),
    .write_idle          (write_idle),
    .write_error         (write_error),
    .write_resp          (write_resp),
    .root_mark_popped    (root_mark_popped),
    .last_voxel_accepted (voxel_finished),
    .close               (close),
    .lane_stall          (lane_stall),
    .lane_req_valid      (lane_req_valid),
    .lane_req_leaf       (lane_req_leaf),
    .lane_in_valid       (lane_in_valid),
    .lane_in_leaf        (lane_in_leaf),
    .lane_in_last        (lane_in_last),
    .lane_in_data        (lane_in_data),
    .lane_run_valid      (lane_run_valid),
    .run_leaf            (run_leaf),
    .run_length          (run_length),
    .ar_valid            (ar_valid),
    .ar_ready            (ar_ready),
    .ar_id               (ar_id),
    .ar_addr             (ar_addr),
    .ar_len              (ar_len),
    .r_valid             (r_valid),
    .r_ready             (r_ready),
    .r_id                (r_id),
    .r_data              (r_data),
    .r_resp              (r_resp),
    .r_last              (r_last)
  );

  // root merge
  voxel_root_merge u_root_merge (
    .clk              (clk),
    .rst_n            (reset_n),
    .flush            (start_q),
    .pass_kind        (kind_q),
    .lane_valid       (lane_out_valid),
    .lane_last        (lane_out_last),
    .lane_data        (lane_out_data),
    .lane_credit      (lane_credit),
    .root_valid       (root_valid),
    .root_mark        (root_mark),
    .root_data        (root_data),
    .root_pop         (root_pop),
    .root_mark_popped (root_mark_popped),
    .pack_avail       (pack_avail),
    .pack_data        (pack_data),
    .pack_pop         (pack_pop),
    .pack_lane        (pack_lane),
    .pack_count       (pack_count)
  );

  // hand the root to the stream in the last pass
  assign root_pop = last_q ? voxel_pop : write_pop;

  // write-back
  voxel_writeback u_writeback (
    .clk          (clk),
    .rst_n        (reset_n),
    .pass_start   (start_q),
    .pass_kind    (kind_q),
    .pass_last    (last_q),
    .cfg_points   (points_q),
    .cfg_quads    (quads_q),
    .cfg_fanin    (fanin_q),
    .cfg_stride   (stride_q),
    .cfg_dst_addr (dst_addr_q),
    .drain        (drain),
    .write_idle   (write_idle),
    .write_error  (write_error),
    .write_resp   (write_resp),
    .root_valid   (root_valid),
    .root_mark    (root_mark),
    .root_data    (root_data),
    .root_pop     (write_pop),
    .pack_avail   (pack_avail),
    .pack_data    (pack_data),
    .pack_pop     (pack_pop),
    .pack_lane    (pack_lane),
    .pack_count   (pack_count),
    .aw_valid     (aw_valid),
    .aw_ready     (aw_ready),
    .aw_addr      (aw_addr),
    .aw_len       (aw_len),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_data       (w_data),
    .w_strb       (w_strb),
    .w_last       (w_last),
    .b_valid      (b_valid),
    .b_ready      (b_ready),
    .b_resp       (b_resp)
  );

  // voxel accumulator
  voxel_accumulate u_accumulate (
    .clk       (clk),
    .rst_n     (reset_n),
    .flush     (start_q),
    .in_valid  (root_valid && last_q),
    .in_mark   (root_mark),
    .in_data   (root_data),
    .in_pop    (voxel_pop),
    .close     (close),
    .out_valid (voxel_valid),
    .out_code  (voxel_code),
    .out_sum   (voxel_sum),
    .out_count (voxel_count),
    .out_last  (voxel_last),
    .out_ready (voxel_ready)
  );

  // mean divider and stream register
  voxel_divider u_divider (
    .clk        (clk),
    .rst_n      (reset_n),
    .flush      (start_q),
    .in_valid   (voxel_valid),
    .in_code    (voxel_code),
    .in_sum     (voxel_sum),
    .in_count   (voxel_count),
    .in_last    (voxel_last),
    .in_ready   (voxel_ready),
    .vox_tvalid (vox_tvalid),
    .vox_tdata  (vox_tdata),
    .vox_tlast  (vox_tlast),
    .vox_tready (vox_tready)
  );

  // note the frame's last voxel and report idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      voxel_finished <= 1'b0;
      voxel_idle <= 1'b1;
    end else begin
      voxel_finished <= vox_tvalid && vox_tready && vox_tlast;
      voxel_idle <= read_idle && write_idle && !r_valid && !b_valid && !mem_arvalid && !mem_awvalid
                    && !mem_wvalid && (lane_out_valid == '0) && !root_valid && (pack_avail == '0)
                    && !voxel_valid && !vox_tvalid;
    end
  end

endmodule
