// Gemlik-VMS four-state reset check

// Control outputs are the valid, ready, last, enable, request, idle, credit,
// response and interrupt pins. Data buses, addresses, IDs, lengths and write
// strobes are excluded. A last flag is judged only while its valid is not 0,
// as AXI checkers do, because it is loaded with the data and left unreset.
module gemlik_vms_xstate_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_POINT_ADDR_LO = 12'h014;
  localparam logic [11:0] REG_POINT_COUNT = 12'h01C;
  localparam logic [11:0] REG_SCRATCH0_LO = 12'h020;
  localparam logic [11:0] REG_SCRATCH1_LO = 12'h028;
  localparam logic [11:0] REG_ORIGIN_XY = 12'h030;
  localparam logic [11:0] REG_ORIGIN_Z = 12'h034;
  localparam logic [11:0] REG_SCALE = 12'h038;
  localparam logic [31:0] DESIGN_ID = 32'h474D_5601;

  // cycles from reset release to the first check, and cycles checked
  localparam int SETTLE_CYCLES = 4;
  localparam int FIRST_CHECK_CYCLES = 400;
  localparam int SECOND_CHECK_CYCLES = 300;

  logic         clk_core;
  logic         hclk;
  logic         rst_core_n;
  logic         hresetn;

  logic         mem_arvalid;
  logic         mem_arready;
  logic [5:0]   mem_arid;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [5:0]   mem_rid;
  logic [255:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic         mem_awvalid;
  logic         mem_awready;
  logic [39:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [1:0]   mem_bresp;
  logic         vox_tvalid;
  logic         vox_tready;
  logic [127:0] vox_tdata;
  logic         vox_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [42:0]  scan_in;

  gemlik_vms dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (),
    .mem_arvalid   (mem_arvalid),
    .mem_arready   (mem_arready),
    .mem_arid      (mem_arid),
    .mem_araddr    (mem_araddr),
    .mem_arlen     (mem_arlen),
    .mem_rvalid    (mem_rvalid),
    .mem_rready    (mem_rready),
    .mem_rid       (mem_rid),
    .mem_rdata     (mem_rdata),
    .mem_rresp     (mem_rresp),
    .mem_rlast     (mem_rlast),
    .mem_awvalid   (mem_awvalid),
    .mem_awready   (mem_awready),
    .mem_awaddr    (mem_awaddr),
    .mem_awlen     (mem_awlen),
    .mem_wvalid    (mem_wvalid),
    .mem_wready    (mem_wready),
    .mem_wdata     (mem_wdata),
    .mem_wstrb     (mem_wstrb),
    .mem_wlast     (mem_wlast),
    .mem_bvalid    (mem_bvalid),
    .mem_bready    (mem_bready),
    .mem_bresp     (mem_bresp),
    .vox_tvalid    (vox_tvalid),
    .vox_tready    (vox_tready),
    .vox_tdata     (vox_tdata),
    .vox_tlast     (vox_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  // clocks, 1 ns core and 2.5 ns hclk at an offset from the core edges
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5ns clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37ns;
    forever begin
      hclk = 1'b1;
      #1.25ns;
      hclk = 1'b0;
      #1.25ns;
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void finish_failed(input string reason);
    $display("xstate: %s", reason);
    $display("XSTATE FAIL");
    $finish;
  endfunction

  // watchdog
  initial begin
    repeat (20_000) @(posedge clk_core);
    finish_failed("watchdog: the test did not end within 20000 core cycles");
  end

  // SRAM enables of every leaf, lane by lane
  logic [3:0][7:0] sram_read_enable;
  logic [3:0][7:0] sram_write_enable;

  for (genvar leaf = 0; leaf < 8; leaf++) begin : g_sram
    assign sram_read_enable[0][leaf] = dut.u_lane0.g_leaf[leaf].u_leaf.u_sram.rd_en;
    assign sram_read_enable[1][leaf] = dut.u_lane1.g_leaf[leaf].u_leaf.u_sram.rd_en;
    assign sram_read_enable[2][leaf] = dut.u_lane2.g_leaf[leaf].u_leaf.u_sram.rd_en;
    assign sram_read_enable[3][leaf] = dut.u_lane3.g_leaf[leaf].u_leaf.u_sram.rd_en;
    assign sram_write_enable[0][leaf] = dut.u_lane0.g_leaf[leaf].u_leaf.u_sram.wr_en;
    assign sram_write_enable[1][leaf] = dut.u_lane1.g_leaf[leaf].u_leaf.u_sram.wr_en;
    assign sram_write_enable[2][leaf] = dut.u_lane2.g_leaf[leaf].u_leaf.u_sram.wr_en;
    assign sram_write_enable[3][leaf] = dut.u_lane3.g_leaf[leaf].u_leaf.u_sram.wr_en;
  end

  // Count unknown samples and name each signal at its first one.
  int unknown_count = 0;
  bit unknown_seen [string];
  string checking = "";

  function automatic void judge(input logic [7:0] value, input string name);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_seen.exists(name)) begin
        unknown_seen[name] = 1'b1;
        $display("xstate: %s is unknown (%b) from core cycle %0d, %s", name, value, core_cycle, checking);
      end
    end
  endfunction

  // Count unknown last flags beside a low valid, which are reported but allowed.
  int idle_last_unknown = 0;

  function automatic void judge_last(input logic valid, input logic last, input string name);
    if (valid !== 1'b0) begin
      judge(8'(last), name);
    end else if ($isunknown(last)) begin
      idle_last_unknown++;
    end
  endfunction

  `define JUDGE(signal) judge(8'(signal), `"signal`")

  // A released variable keeps the forced value until its process writes it.
  `define SCRAMBLE(signal) \
    force signal = 1'bx; \
    #1ps; \
    release signal; \
    if (!$isunknown(signal)) finish_failed({`"signal`", " did not keep the forced unknown"})
  `define JUDGE_LAST(valid, last) judge_last(valid, last, `"last`")

  function automatic void judge_top();
    `JUDGE(mem_arvalid);
    `JUDGE(mem_rready);
    `JUDGE(mem_awvalid);
    `JUDGE(mem_wvalid);
    `JUDGE_LAST(mem_wvalid, mem_wlast);
    `JUDGE(mem_bready);
    `JUDGE(vox_tvalid);
    `JUDGE_LAST(vox_tvalid, vox_tlast);
    `JUDGE(ahb_hreadyout);
    `JUDGE(ahb_hresp);
    `JUDGE(irq);
  endfunction

  function automatic void judge_partitions();
    `JUDGE(dut.partition_clk_en);
    `JUDGE(dut.partition_rst_n);
    `JUDGE(dut.pass_start);

    `JUDGE(dut.u_lane0.lane_idle);
    `JUDGE(dut.u_lane0.in_stall);
    `JUDGE(dut.u_lane0.req_valid);
    `JUDGE(dut.u_lane0.out_valid);
    `JUDGE_LAST(dut.u_lane0.out_valid, dut.u_lane0.out_last);
    `JUDGE(dut.u_lane1.lane_idle);
    `JUDGE(dut.u_lane1.in_stall);
    `JUDGE(dut.u_lane1.req_valid);
    `JUDGE(dut.u_lane1.out_valid);
    `JUDGE_LAST(dut.u_lane1.out_valid, dut.u_lane1.out_last);
    `JUDGE(dut.u_lane2.lane_idle);
    `JUDGE(dut.u_lane2.in_stall);
    `JUDGE(dut.u_lane2.req_valid);
    `JUDGE(dut.u_lane2.out_valid);
    `JUDGE_LAST(dut.u_lane2.out_valid, dut.u_lane2.out_last);
    `JUDGE(dut.u_lane3.lane_idle);
    `JUDGE(dut.u_lane3.in_stall);
    `JUDGE(dut.u_lane3.req_valid);
    `JUDGE(dut.u_lane3.out_valid);
    `JUDGE_LAST(dut.u_lane3.out_valid, dut.u_lane3.out_last);

    `JUDGE(dut.u_voxel.pass_done);
    `JUDGE(dut.u_voxel.pass_status);
    `JUDGE(dut.u_voxel.voxel_idle);
    `JUDGE(dut.u_voxel.l0_in_valid);
    `JUDGE_LAST(dut.u_voxel.l0_in_valid, dut.u_voxel.l0_in_last);
    `JUDGE(dut.u_voxel.l0_run_valid);
    `JUDGE(dut.u_voxel.l0_out_credit);
    `JUDGE(dut.u_voxel.l1_in_valid);
    `JUDGE_LAST(dut.u_voxel.l1_in_valid, dut.u_voxel.l1_in_last);
    `JUDGE(dut.u_voxel.l1_run_valid);
    `JUDGE(dut.u_voxel.l1_out_credit);
    `JUDGE(dut.u_voxel.l2_in_valid);
    `JUDGE_LAST(dut.u_voxel.l2_in_valid, dut.u_voxel.l2_in_last);
    `JUDGE(dut.u_voxel.l2_run_valid);
    `JUDGE(dut.u_voxel.l2_out_credit);
    `JUDGE(dut.u_voxel.l3_in_valid);
    `JUDGE_LAST(dut.u_voxel.l3_in_valid, dut.u_voxel.l3_in_last);
    `JUDGE(dut.u_voxel.l3_run_valid);
    `JUDGE(dut.u_voxel.l3_out_credit);
    `JUDGE(dut.u_voxel.mem_arvalid);
    `JUDGE(dut.u_voxel.mem_rready);
    `JUDGE(dut.u_voxel.mem_awvalid);
    `JUDGE(dut.u_voxel.mem_wvalid);
    `JUDGE_LAST(dut.u_voxel.mem_wvalid, dut.u_voxel.mem_wlast);
    `JUDGE(dut.u_voxel.mem_bready);
    `JUDGE(dut.u_voxel.vox_tvalid);
    `JUDGE_LAST(dut.u_voxel.vox_tvalid, dut.u_voxel.vox_tlast);

    for (int lane = 0; lane < 4; lane++) begin
      judge(sram_read_enable[lane], $sformatf("SRAM read enables of lane %0d", lane));
      judge(sram_write_enable[lane], $sformatf("SRAM write enables of lane %0d", lane));
    end
  endfunction

  // Sample mid-cycle, clear of both clocks' edges.
  task automatic check_cycles(input int cycles, input logic with_partitions);
    repeat (cycles) begin
      @(negedge clk_core);
      judge_top();
      if (with_partitions) begin
        judge_partitions();
      end
    end
  endtask

  // Write one word and wait for its data phase to end.
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 100);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      finish_failed($sformatf("write to %h ended with HREADYOUT %b HRESP %b", addr, ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    data = ahb_hrdata;
  endtask

  // Count gated clock edges of each partition and of the slices, in all and
  // while the partition's sampled reset is asserted.
  int lane_edges [4];
  int lane_reset_edges [4];
  int voxel_edges;
  int voxel_reset_edges;
  int slice_edges;
  int slice_reset_edges;

  task automatic clear_edges();
    for (int lane = 0; lane < 4; lane++) begin
      lane_edges[lane] = 0;
      lane_reset_edges[lane] = 0;
    end
    voxel_edges = 0;
    voxel_reset_edges = 0;
    slice_edges = 0;
    slice_reset_edges = 0;
  endtask

  initial begin
    clear_edges();
  end

  always @(posedge dut.u_lane0.clk) begin
    lane_edges[0]++;
    lane_reset_edges[0] += int'(dut.u_lane0.core_reset_n === 1'b0);
  end

  always @(posedge dut.u_lane1.clk) begin
    lane_edges[1]++;
    lane_reset_edges[1] += int'(dut.u_lane1.core_reset_n === 1'b0);
  end

  always @(posedge dut.u_lane2.clk) begin
    lane_edges[2]++;
    lane_reset_edges[2] += int'(dut.u_lane2.core_reset_n === 1'b0);
  end

  always @(posedge dut.u_lane3.clk) begin
    lane_edges[3]++;
    lane_reset_edges[3] += int'(dut.u_lane3.core_reset_n === 1'b0);
  end

  always @(posedge dut.u_voxel.clk) begin
    voxel_edges++;
    voxel_reset_edges += int'(dut.u_voxel.reset_n === 1'b0);
  end

  always @(posedge dut.slice_clk) begin
    slice_edges++;
    slice_reset_edges += int'(dut.core_rst_n === 1'b0);
  end

  function automatic void expect_edges(input logic closed, input string when);
    for (int lane = 0; lane < 4; lane++) begin
      if (closed ? lane_edges[lane] != 0 : lane_reset_edges[lane] == 0) begin
        finish_failed($sformatf("lane %0d had %0d gated clock edges, %0d of them in reset, %s",
                                lane, lane_edges[lane], lane_reset_edges[lane], when));
      end
    end
    if (closed ? voxel_edges != 0 : voxel_reset_edges == 0) begin
      finish_failed($sformatf("voxel partition had %0d gated clock edges, %0d of them in reset, %s",
                              voxel_edges, voxel_reset_edges, when));
    end
    if (closed ? slice_edges != 0 : slice_reset_edges == 0) begin
      finish_failed($sformatf("slices had %0d gated clock edges, %0d of them in reset, %s",
                              slice_edges, slice_reset_edges, when));
    end
  endfunction

  initial begin
    logic [31:0] value;
    realtime started;
    realtime core_span;
    realtime hclk_span;
    $display("xstate: four-state reset check of gemlik_vms");

    // Confirm the unknown start ahead of the first clock edge
    #0.2ns;
    if (!$isunknown(dut.u_sequencer.state) || !$isunknown(dut.u_lane0.lane_idle)
        || !$isunknown(dut.u_voxel.voxel_idle)
        || !$isunknown(dut.u_lane0.g_leaf[0].u_leaf.u_sram.u_macro.mem[0])) begin
      finish_failed("registers and memories did not start unknown, the run is not four-state");
    end
    $display("xstate: registers and memories start unknown");

    // Leave resets and inputs unknown for a few cycles, and time both clocks
    @(posedge clk_core);
    started = $realtime;
    repeat (3) @(posedge clk_core);
    core_span = $realtime - started;
    @(posedge hclk);
    started = $realtime;
    @(posedge hclk);
    hclk_span = $realtime - started;
    if (core_span < 2.999ns || core_span > 3.001ns || hclk_span < 2.499ns || hclk_span > 2.501ns) begin
      finish_failed($sformatf("3 core cycles took %0.3f ns and an hclk cycle %0.3f ns, expected 3 and 2.5, so the time precision is too coarse",
                              core_span / 1ns, hclk_span / 1ns));
    end

    // Assert both resets and quiet the inputs
    @(negedge clk_core);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mem_arready = 1'b1;
    mem_rvalid = 1'b0;
    mem_rid = '0;
    mem_rdata = '0;
    mem_rresp = 2'b00;
    mem_rlast = 1'b0;
    mem_awready = 1'b1;
    mem_wready = 1'b1;
    mem_bvalid = 1'b0;
    mem_bresp = 2'b00;
    vox_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    repeat (20) @(posedge clk_core);

    // Release hresetn on hclk and the core reset between core edges
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xstate: both resets released at core cycle %0d", core_cycle);

    // Check the first reset
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = "after both resets";
    check_cycles(FIRST_CHECK_CYCLES, 1'b1);
    $display("xstate: %0d core cycles checked after both resets, %0d unknown samples of %0d signals",
             FIRST_CHECK_CYCLES, unknown_count, unknown_seen.num());

    // Configure through AHB and idle
    ahb_read(REG_ID, value);
    if (value !== DESIGN_ID) begin
      finish_failed($sformatf("ID reads %h, expected %h", value, DESIGN_ID));
    end
    ahb_write(REG_POINT_ADDR_LO, 32'h0010_0000);
    ahb_write(REG_POINT_COUNT, 32'd3000);
    ahb_write(REG_SCRATCH0_LO, 32'h0020_0000);
    ahb_write(REG_SCRATCH1_LO, 32'h0030_0000);
    ahb_write(REG_ORIGIN_XY, 32'h0000_0000);
    ahb_write(REG_ORIGIN_Z, 32'h0000_0000);
    ahb_write(REG_SCALE, 32'h0000_0100);
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    $display("xstate: configured through AHB at core cycle %0d", core_cycle);
    checking = "while idle after configuration";
    check_cycles(50, 1'b1);

    // Confirm the partition clock gates are closed
    clear_edges();
    check_cycles(50, 1'b1);
    if (dut.partition_clk_en !== 1'b0 || dut.u_lane0.core_enable !== 1'b0 || dut.u_lane1.core_enable !== 1'b0
        || dut.u_lane2.core_enable !== 1'b0 || dut.u_lane3.core_enable !== 1'b0
        || dut.u_voxel.clock_enable !== 1'b0) begin
      finish_failed($sformatf("clk_en is %b, lanes sample %b%b%b%b, voxel partition samples %b while idle",
                              dut.partition_clk_en, dut.u_lane3.core_enable, dut.u_lane2.core_enable,
                              dut.u_lane1.core_enable, dut.u_lane0.core_enable, dut.u_voxel.clock_enable));
    end
    expect_edges(1'b1, "over 50 idle cycles");
    $display("xstate: partition and slice clocks stopped, clk_en %b", dut.partition_clk_en);

    // Make state behind the stopped clocks unknown, so only the reset can clear it
    `SCRAMBLE(dut.u_lane0.req_valid);
    `SCRAMBLE(dut.u_lane0.lane_idle);
    `SCRAMBLE(dut.u_lane0.u_merge_tree.out_valid);
    `SCRAMBLE(dut.u_lane1.req_valid);
    `SCRAMBLE(dut.u_lane1.lane_idle);
    `SCRAMBLE(dut.u_lane1.u_merge_tree.out_valid);
    `SCRAMBLE(dut.u_lane2.req_valid);
    `SCRAMBLE(dut.u_lane2.lane_idle);
    `SCRAMBLE(dut.u_lane2.u_merge_tree.out_valid);
    `SCRAMBLE(dut.u_lane3.req_valid);
    `SCRAMBLE(dut.u_lane3.lane_idle);
    `SCRAMBLE(dut.u_lane3.u_merge_tree.out_valid);
    `SCRAMBLE(dut.u_voxel.voxel_idle);
    `SCRAMBLE(dut.u_voxel.u_refill.pass_done);
    `SCRAMBLE(dut.u_voxel.u_w_slice.out_valid);
    `SCRAMBLE(dut.u_voxel.u_divider.main_valid);
    `SCRAMBLE(dut.u_mem_slice.mem_wvalid);
    `SCRAMBLE(dut.u_vox_slice.vox_tvalid);
    $display("xstate: 18 partition and slice registers made unknown at core cycle %0d", core_cycle);

    // Apply the core reset alone for two core edges
    clear_edges();
    @(posedge clk_core);
    #0.3ns;
    rst_core_n = 1'b0;
    $display("xstate: core reset asserted with the clocks stopped, core cycle %0d", core_cycle);
    repeat (2) @(posedge clk_core);
    #0.2ns;
    rst_core_n = 1'b1;
    $display("xstate: core reset released at core cycle %0d", core_cycle);

    // Check the partitions saw the reset and everything is known after it
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = "after the core reset with the clocks stopped";
    check_cycles(SECOND_CHECK_CYCLES, 1'b1);
    expect_edges(1'b0, "from the core reset on");
    $display("xstate: every partition and the slices clocked in reset: lanes %0d %0d %0d %0d, voxel %0d, slices %0d edges",
             lane_reset_edges[0], lane_reset_edges[1], lane_reset_edges[2], lane_reset_edges[3],
             voxel_reset_edges, slice_reset_edges);
    if (dut.partition_clk_en !== 1'b0) begin
      finish_failed("clk_en stayed on after the core reset");
    end

    $display("xstate: %0d core cycles checked after the core reset, %0d unknown samples of %0d signals in all",
             SECOND_CHECK_CYCLES, unknown_count, unknown_seen.num());
    $display("xstate: %0d samples of an unknown last flag beside a low valid, allowed", idle_last_unknown);
    if (unknown_count != 0) begin
      $display("XSTATE FAIL");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
