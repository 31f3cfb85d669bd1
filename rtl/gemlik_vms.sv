// Gemlik-VMS top

module gemlik_vms
  import gemlik_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [42:0]  scan_in,
  output logic [42:0]  scan_out,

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
  output logic         vox_tlast,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq
);

  // core reset
  logic             core_rst_n;

  // fabric registers to the crossing
  logic [34:0]      reg_point_addr;
  logic [23:0]      reg_point_count;
  logic [34:0]      reg_scratch0_addr;
  logic [34:0]      reg_scratch1_addr;
  logic [15:0]      reg_origin_x;
  logic [15:0]      reg_origin_y;
  logic [15:0]      reg_origin_z;
  logic [15:0]      reg_scale;
  logic             start_request;
  logic             config_hold;
  logic             core_in_reset;
  logic             frame_busy;
  logic             frame_end;
  logic [2:0]       frame_code;

  // crossing to the sequencer
  logic             frame_start;
  logic             sequencer_ready;
  logic             sequencer_busy;
  logic [2:0]       sequencer_code;
  logic [34:0]      frame_point_addr;
  logic [23:0]      frame_point_count;
  logic [34:0]      frame_scratch0_addr;
  logic [34:0]      frame_scratch1_addr;
  logic [15:0]      frame_origin_x;
  logic [15:0]      frame_origin_y;
  logic [15:0]      frame_origin_z;
  logic [15:0]      frame_scale;

  // partition control
  logic             partition_clk_en;
  logic             partition_rst_n;
  logic             pass_start;
  logic [1:0]       pass_kind;
  logic             pass_last;
  logic [3:0][23:0] cfg_lane_points;
  logic [19:0]      cfg_quads;
  logic [5:0]       cfg_fanin;
  logic [23:0]      cfg_stride;
  logic [39:0]      cfg_src_addr;
  logic [39:0]      cfg_dst_addr;
  logic             pass_done;
  logic [1:0]       pass_status;
  logic             voxel_idle;
  logic [3:0]       lane_idle;

  // lane interfaces
  logic [3:0]       lane_in_valid;
  logic [3:0][2:0]  lane_in_leaf;
  logic [3:0]       lane_in_last;
  logic [3:0][63:0] lane_in_data;
  logic [3:0]       lane_in_stall;
  logic [3:0]       lane_run_valid;
  logic [3:0][2:0]  lane_run_leaf;
  logic [3:0][23:0] lane_run_length;
  logic [3:0]       lane_req_valid;
  logic [3:0][2:0]  lane_req_leaf;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_last;
  logic [3:0][63:0] lane_out_data;
  logic [3:0][2:0]  lane_out_credit;

  // voxel partition to the slices
  logic             slice_clk;
  logic             stream_empty;
  logic             voxel_arvalid;
  logic             voxel_arready;
  logic [5:0]       voxel_arid;
  logic [39:0]      voxel_araddr;
  logic [7:0]       voxel_arlen;
  logic             voxel_rvalid;
  logic             voxel_rready;
  logic [5:0]       voxel_rid;
  logic [255:0]     voxel_rdata;
  logic [1:0]       voxel_rresp;
  logic             voxel_rlast;
  logic             voxel_awvalid;
  logic             voxel_awready;
  logic [39:0]      voxel_awaddr;
  logic [7:0]       voxel_awlen;
  logic             voxel_wvalid;
  logic             voxel_wready;
  logic [255:0]     voxel_wdata;
  logic [31:0]      voxel_wstrb;
  logic             voxel_wlast;
  logic             voxel_bvalid;
  logic             voxel_bready;
  logic [1:0]       voxel_bresp;
  logic             voxel_tvalid;
  logic             voxel_tready;
  logic [127:0]     voxel_tdata;
  logic             voxel_tlast;

  // The top's own chains are stitched in layout.
  assign scan_out[2:0] = 3'b000;

  // Synchronize the core reset
  top_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Registers on hclk
  top_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .point_addr    (reg_point_addr),
    .point_count   (reg_point_count),
    .scratch0_addr (reg_scratch0_addr),
    .scratch1_addr (reg_scratch1_addr),
    .origin_x      (reg_origin_x),
    .origin_y      (reg_origin_y),
    .origin_z      (reg_origin_z),
    .scale         (reg_scale),
    .start_request (start_request),
    .config_hold   (config_hold),
    .core_in_reset (core_in_reset),
    .frame_busy    (frame_busy),
    .frame_end     (frame_end),
    .frame_code    (frame_code)
  );

  // Cross between hclk and clk_core
  top_cdc u_cdc (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .start_request       (start_request),
    .point_addr          (reg_point_addr),
    .point_count         (reg_point_count),
    .scratch0_addr       (reg_scratch0_addr),
    .scratch1_addr       (reg_scratch1_addr),
    .origin_x            (reg_origin_x),
    .origin_y            (reg_origin_y),
    .origin_z            (reg_origin_z),
    .scale               (reg_scale),
    .config_hold         (config_hold),
    .core_in_reset       (core_in_reset),
    .frame_busy          (frame_busy),
    .frame_end           (frame_end),
    .frame_code          (frame_code),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .sequencer_ready     (sequencer_ready),
    .sequencer_busy      (sequencer_busy),
    .sequencer_code      (sequencer_code),
    .frame_start         (frame_start),
    .frame_point_addr    (frame_point_addr),
    .frame_point_count   (frame_point_count),
    .frame_scratch0_addr (frame_scratch0_addr),
    .frame_scratch1_addr (frame_scratch1_addr),
    .frame_origin_x      (frame_origin_x),
    .frame_origin_y      (frame_origin_y),
    .frame_origin_z      (frame_origin_z),
    .frame_scale         (frame_scale)
  );

  // Plan and run the passes
  top_sequencer u_sequencer (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_ready      (sequencer_ready),
    .frame_busy       (sequencer_busy),
    .frame_code       (sequencer_code),
    .point_addr       (frame_point_addr),
    .point_count      (frame_point_count),
    .scratch0_addr    (frame_scratch0_addr),
    .scratch1_addr    (frame_scratch1_addr),
    .partition_clk_en (partition_clk_en),
    .partition_rst_n  (partition_rst_n),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .pass_last        (pass_last),
    .cfg_lane_points  (cfg_lane_points),
    .cfg_quads        (cfg_quads),
    .cfg_fanin        (cfg_fanin),
    .cfg_stride       (cfg_stride),
    .cfg_src_addr     (cfg_src_addr),
    .cfg_dst_addr     (cfg_dst_addr),
    .pass_done        (pass_done),
    .pass_status      (pass_status),
    .voxel_idle       (voxel_idle),
    .lane_idle        (lane_idle),
    .stream_empty     (stream_empty)
  );

  // Gate the slices with the partitions
  gemlik_clock_gate u_slice_clock_gate (
    .clk       (clk_core),
    .enable    (partition_clk_en),
    .test_mode (test_mode),
    .gated_clk (slice_clk)
  );

  // Lane partitions
  gemlik_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n),
    .clk_en       (partition_clk_en),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[10:3]),
    .scan_out     (scan_out[10:3]),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .cfg_origin_x (frame_origin_x),
    .cfg_origin_y (frame_origin_y),
    .cfg_origin_z (frame_origin_z),
    .cfg_scale    (frame_scale),
    .cfg_points   (cfg_lane_points[0]),
    .cfg_runs     (cfg_quads),
    .lane_idle    (lane_idle[0]),
    .in_valid     (lane_in_valid[0]),
    .in_leaf      (lane_in_leaf[0]),
    .in_last      (lane_in_last[0]),
    .in_data      (lane_in_data[0]),
    .in_stall     (lane_in_stall[0]),
    .run_valid    (lane_run_valid[0]),
    .run_leaf     (lane_run_leaf[0]),
    .run_length   (lane_run_length[0]),
    .req_valid    (lane_req_valid[0]),
    .req_leaf     (lane_req_leaf[0]),
    .out_valid    (lane_out_valid[0]),
    .out_last     (lane_out_last[0]),
    .out_data     (lane_out_data[0]),
    .out_credit   (lane_out_credit[0])
  );

  gemlik_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n),
    .clk_en       (partition_clk_en),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[18:11]),
    .scan_out     (scan_out[18:11]),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .cfg_origin_x (frame_origin_x),
    .cfg_origin_y (frame_origin_y),
    .cfg_origin_z (frame_origin_z),
    .cfg_scale    (frame_scale),
    .cfg_points   (cfg_lane_points[1]),
    .cfg_runs     (cfg_quads),
    .lane_idle    (lane_idle[1]),
    .in_valid     (lane_in_valid[1]),
    .in_leaf      (lane_in_leaf[1]),
    .in_last      (lane_in_last[1]),
    .in_data      (lane_in_data[1]),
    .in_stall     (lane_in_stall[1]),
    .run_valid    (lane_run_valid[1]),
    .run_leaf     (lane_run_leaf[1]),
    .run_length   (lane_run_length[1]),
    .req_valid    (lane_req_valid[1]),
    .req_leaf     (lane_req_leaf[1]),
    .out_valid    (lane_out_valid[1]),
    .out_last     (lane_out_last[1]),
    .out_data     (lane_out_data[1]),
    .out_credit   (lane_out_credit[1])
  );

  gemlik_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n),
    .clk_en       (partition_clk_en),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[26:19]),
    .scan_out     (scan_out[26:19]),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .cfg_origin_x (frame_origin_x),
    .cfg_origin_y (frame_origin_y),
    .cfg_origin_z (frame_origin_z),
    .cfg_scale    (frame_scale),
    .cfg_points   (cfg_lane_points[2]),
    .cfg_runs     (cfg_quads),
    .lane_idle    (lane_idle[2]),
    .in_valid     (lane_in_valid[2]),
    .in_leaf      (lane_in_leaf[2]),
    .in_last      (lane_in_last[2]),
    .in_data      (lane_in_data[2]),
    .in_stall     (lane_in_stall[2]),
    .run_valid    (lane_run_valid[2]),
    .run_leaf     (lane_run_leaf[2]),
    .run_length   (lane_run_length[2]),
    .req_valid    (lane_req_valid[2]),
    .req_leaf     (lane_req_leaf[2]),
    .out_valid    (lane_out_valid[2]),
    .out_last     (lane_out_last[2]),
    .out_data     (lane_out_data[2]),
    .out_credit   (lane_out_credit[2])
  );

  gemlik_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n),
    .clk_en       (partition_clk_en),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[34:27]),
    .scan_out     (scan_out[34:27]),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .cfg_origin_x (frame_origin_x),
    .cfg_origin_y (frame_origin_y),
    .cfg_origin_z (frame_origin_z),
    .cfg_scale    (frame_scale),
    .cfg_points   (cfg_lane_points[3]),
    .cfg_runs     (cfg_quads),
    .lane_idle    (lane_idle[3]),
    .in_valid     (lane_in_valid[3]),
    .in_leaf      (lane_in_leaf[3]),
    .in_last      (lane_in_last[3]),
    .in_data      (lane_in_data[3]),
    .in_stall     (lane_in_stall[3]),
    .run_valid    (lane_run_valid[3]),
    .run_leaf     (lane_run_leaf[3]),
    .run_length   (lane_run_length[3]),
    .req_valid    (lane_req_valid[3]),
    .req_leaf     (lane_req_leaf[3]),
    .out_valid    (lane_out_valid[3]),
    .out_last     (lane_out_last[3]),
    .out_data     (lane_out_data[3]),
    .out_credit   (lane_out_credit[3])
  );

  // Voxel partition
  gemlik_voxel u_voxel (
    .clk_core      (clk_core),
    .rst_n         (partition_rst_n),
    .clk_en        (partition_clk_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[42:35]),
    .scan_out      (scan_out[42:35]),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_last     (pass_last),
    .cfg_points    (frame_point_count),
    .cfg_quads     (cfg_quads),
    .cfg_fanin     (cfg_fanin),
    .cfg_stride    (cfg_stride),
    .cfg_src_addr  (cfg_src_addr),
    .cfg_dst_addr  (cfg_dst_addr),
    .pass_done     (pass_done),
    .pass_status   (pass_status),
    .voxel_idle    (voxel_idle),
    .l0_in_valid   (lane_in_valid[0]),
    .l0_in_leaf    (lane_in_leaf[0]),
    .l0_in_last    (lane_in_last[0]),
    .l0_in_data    (lane_in_data[0]),
    .l0_in_stall   (lane_in_stall[0]),
    .l0_run_valid  (lane_run_valid[0]),
    .l0_run_leaf   (lane_run_leaf[0]),
    .l0_run_length (lane_run_length[0]),
    .l0_req_valid  (lane_req_valid[0]),
    .l0_req_leaf   (lane_req_leaf[0]),
    .l0_out_valid  (lane_out_valid[0]),
    .l0_out_last   (lane_out_last[0]),
    .l0_out_data   (lane_out_data[0]),
    .l0_out_credit (lane_out_credit[0]),
    .l1_in_valid   (lane_in_valid[1]),
    .l1_in_leaf    (lane_in_leaf[1]),
    .l1_in_last    (lane_in_last[1]),
    .l1_in_data    (lane_in_data[1]),
    .l1_in_stall   (lane_in_stall[1]),
    .l1_run_valid  (lane_run_valid[1]),
    .l1_run_leaf   (lane_run_leaf[1]),
    .l1_run_length (lane_run_length[1]),
    .l1_req_valid  (lane_req_valid[1]),
    .l1_req_leaf   (lane_req_leaf[1]),
    .l1_out_valid  (lane_out_valid[1]),
    .l1_out_last   (lane_out_last[1]),
    .l1_out_data   (lane_out_data[1]),
    .l1_out_credit (lane_out_credit[1]),
    .l2_in_valid   (lane_in_valid[2]),
    .l2_in_leaf    (lane_in_leaf[2]),
    .l2_in_last    (lane_in_last[2]),
    .l2_in_data    (lane_in_data[2]),
    .l2_in_stall   (lane_in_stall[2]),
    .l2_run_valid  (lane_run_valid[2]),
    .l2_run_leaf   (lane_run_leaf[2]),
    .l2_run_length (lane_run_length[2]),
    .l2_req_valid  (lane_req_valid[2]),
    .l2_req_leaf   (lane_req_leaf[2]),
    .l2_out_valid  (lane_out_valid[2]),
    .l2_out_last   (lane_out_last[2]),
    .l2_out_data   (lane_out_data[2]),
    .l2_out_credit (lane_out_credit[2]),
    .l3_in_valid   (lane_in_valid[3]),
    .l3_in_leaf    (lane_in_leaf[3]),
    .l3_in_last    (lane_in_last[3]),
    .l3_in_data    (lane_in_data[3]),
    .l3_in_stall   (lane_in_stall[3]),
    .l3_run_valid  (lane_run_valid[3]),
    .l3_run_leaf   (lane_run_leaf[3]),
    .l3_run_length (lane_run_length[3]),
    .l3_req_valid  (lane_req_valid[3]),
    .l3_req_leaf   (lane_req_leaf[3]),
    .l3_out_valid  (lane_out_valid[3]),
    .l3_out_last   (lane_out_last[3]),
    .l3_out_data   (lane_out_data[3]),
    .l3_out_credit (lane_out_credit[3]),
    .mem_arvalid   (voxel_arvalid),
    .mem_arready   (voxel_arready),
    .mem_arid      (voxel_arid),
    .mem_araddr    (voxel_araddr),
    .mem_arlen     (voxel_arlen),
    .mem_rvalid    (voxel_rvalid),
    .mem_rready    (voxel_rready),
    .mem_rid       (voxel_rid),
    .mem_rdata     (voxel_rdata),
    .mem_rresp     (voxel_rresp),
    .mem_rlast     (voxel_rlast),
    .mem_awvalid   (voxel_awvalid),
    .mem_awready   (voxel_awready),
    .mem_awaddr    (voxel_awaddr),
    .mem_awlen     (voxel_awlen),
    .mem_wvalid    (voxel_wvalid),
    .mem_wready    (voxel_wready),
    .mem_wdata     (voxel_wdata),
    .mem_wstrb     (voxel_wstrb),
    .mem_wlast     (voxel_wlast),
    .mem_bvalid    (voxel_bvalid),
    .mem_bready    (voxel_bready),
    .mem_bresp     (voxel_bresp),
    .vox_tvalid    (voxel_tvalid),
    .vox_tready    (voxel_tready),
    .vox_tdata     (voxel_tdata),
    .vox_tlast     (voxel_tlast)
  );

  // Register the memory port
  top_mem_slice u_mem_slice (
    .clk               (slice_clk),
    .rst_n             (core_rst_n),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .partition_arvalid (voxel_arvalid),
    .partition_arready (voxel_arready),
    .partition_arid    (voxel_arid),
    .partition_araddr  (voxel_araddr),
    .partition_arlen   (voxel_arlen),
    .partition_rvalid  (voxel_rvalid),
    .partition_rready  (voxel_rready),
    .partition_rid     (voxel_rid),
    .partition_rdata   (voxel_rdata),
    .partition_rresp   (voxel_rresp),
    .partition_rlast   (voxel_rlast),
    .partition_awvalid (voxel_awvalid),
    .partition_awready (voxel_awready),
    .partition_awaddr  (voxel_awaddr),
    .partition_awlen   (voxel_awlen),
    .partition_wvalid  (voxel_wvalid),
    .partition_wready  (voxel_wready),
    .partition_wdata   (voxel_wdata),
    .partition_wstrb   (voxel_wstrb),
    .partition_wlast   (voxel_wlast),
    .partition_bvalid  (voxel_bvalid),
    .partition_bready  (voxel_bready),
    .partition_bresp   (voxel_bresp),
    .mem_arvalid       (mem_arvalid),
    .mem_arready       (mem_arready),
    .mem_arid          (mem_arid),
    .mem_araddr        (mem_araddr),
    .mem_arlen         (mem_arlen),
    .mem_rvalid        (mem_rvalid),
    .mem_rready        (mem_rready),
    .mem_rid           (mem_rid),
    .mem_rdata         (mem_rdata),
    .mem_rresp         (mem_rresp),
    .mem_rlast         (mem_rlast),
    .mem_awvalid       (mem_awvalid),
    .mem_awready       (mem_awready),
    .mem_awaddr        (mem_awaddr),
    .mem_awlen         (mem_awlen),
    .mem_wvalid        (mem_wvalid),
    .mem_wready        (mem_wready),
    .mem_wdata         (mem_wdata),
    .mem_wstrb         (mem_wstrb),
    .mem_wlast         (mem_wlast),
    .mem_bvalid        (mem_bvalid),
    .mem_bready        (mem_bready),
    .mem_bresp         (mem_bresp)
  );

  // Register the voxel stream
  top_vox_slice u_vox_slice (
    .clk              (slice_clk),
    .rst_n            (core_rst_n),
    .empty            (stream_empty),
    .partition_tvalid (voxel_tvalid),
    .partition_tready (voxel_tready),
    .partition_tdata  (voxel_tdata),
    .partition_tlast  (voxel_tlast),
    .vox_tvalid       (vox_tvalid),
    .vox_tready       (vox_tready),
    .vox_tdata        (vox_tdata),
    .vox_tlast        (vox_tlast)
  );

endmodule
