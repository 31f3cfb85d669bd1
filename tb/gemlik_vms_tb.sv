// Gemlik-VMS top-level testbench

module gemlik_vms_tb;
  import gemlik_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_PENDING = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_POINT_ADDR_LO = 12'h014;
  localparam logic [11:0] REG_POINT_ADDR_HI = 12'h018;
  localparam logic [11:0] REG_POINT_COUNT = 12'h01C;
  localparam logic [11:0] REG_SCRATCH0_LO = 12'h020;
  localparam logic [11:0] REG_SCRATCH0_HI = 12'h024;
  localparam logic [11:0] REG_SCRATCH1_LO = 12'h028;
  localparam logic [11:0] REG_SCRATCH1_HI = 12'h02C;
  localparam logic [11:0] REG_ORIGIN_XY = 12'h030;
  localparam logic [11:0] REG_ORIGIN_Z = 12'h034;
  localparam logic [11:0] REG_SCALE = 12'h038;
  localparam logic [11:0] REG_PARAM = 12'h03C;

  localparam logic [31:0] DESIGN_ID = 32'h474D_5601;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_FAILED = 32'h2;
  localparam int CODE_ZERO_COUNT = 1;
  localparam int CODE_SLVERR = 2;
  localparam int CODE_DECERR = 3;
  localparam int CODE_CORE_RESET = 4;

  // pass 0 goal in beats per 1,000 cycles, with no back-pressure
  localparam int PASS0_GOAL = 950;

  // The first points of boundary_big make a frame of two merge passes at
  // fan-in 32, so the last pass refills from all 32 leaves.
  localparam int WIDE_POINTS = 8189;
  localparam int WIDE_FANIN = 32;

  // The prefetch frame runs with WREADY high in a tenth of the cycles. Each
  // group of pass 1 then merges slower than the next group is fetched, so the
  // leaf that drains last holds its next run before its current run ends.
  localparam int PREFETCH_WREADY_PCT = 10;

  // The cut frame claims 2^21 + 4 points, 2^19 + 1 in every lane, and ends on
  // an error in R beat 400 of pass 0. Its first points are those of the fault
  // case, and the last quad that they fill is read 232 beats before the error,
  // far more than the lanes hold, so every such quad is written first.
  localparam int CUT_POINTS = 4 * ((1 << 19) + 1);
  localparam int CUT_BEAT = 400;

  // In count_3 lane 3 has no point, so beat 3 of the single quad read of
  // pass 1, the last pass, carries no entry. Holding it back with an error
  // lets the last voxel form first, and the held stream keeps the pass open.
  localparam int LATE_BEAT = 4;
  localparam int LATE_SETTLE = 400;

  // The first-voxel path of pass 1 has 33 registers, from the memory slice
  // that takes the R beat to the slice that drives the stream (the plan's First
  // voxel latency). A frame of one to four points, one in each lane from lane 0
  // on, sends its first voxel this many cycles after the beat of its last lane,
  // without back-pressure, so a cycle lost or gained on the path shows.
  localparam int QUAD_LATENCY = 33;

  // The gapped frames of the boundary run take R beats in about half the
  // cycles, as AXI lets a memory drop RVALID between the beats of a burst.
  // Pass 1 then takes its quad reads slower than its group walk steps through
  // the leaves, and at fan-ins of 12 and 20 the walk comes to quads whose read
  // for an earlier group on the same leaves still has beats to come.
  localparam int GAP_RVALID_PCT = 50;

  // clocks and resets
  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;
  logic [63:0] core_cycle;
  real         period_ns;
  realtime     core_half;

  // design ports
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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [7:0]   pass_index;
  logic         error_seen;

  // current case
  string        case_name;
  int           case_points;
  logic [15:0]  case_origin_x;
  logic [15:0]  case_origin_y;
  logic [15:0]  case_origin_z;
  logic [15:0]  case_scale;
  logic [39:0]  case_point_addr;
  logic [39:0]  case_scratch0;
  logic [39:0]  case_scratch1;
  int           case_depth;
  int           case_quads;
  int           case_passes;
  int           case_fanin;
  logic [63:0]  case_words [$];
  int           case_pass_runs [$];
  int           case_run_lengths [$];
  logic [63:0]  case_entries [$];
  logic [127:0] case_voxels [$];

  string        test_name;
  int           run_limit;
  longint       frame_started;
  realtime      busy_started;
  realtime      irq_seen_at;
  int           frames_run;
  longint       pass1_beat_cycle [4];
  int           pass1_beats;

  gemlik_vms dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (43'd0),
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  gemlik_tb_memory u_memory (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .cycle      (core_cycle),
    .pass_index (pass_index),
    .arvalid    (mem_arvalid),
    .arready    (mem_arready),
    .arid       (mem_arid),
    .araddr     (mem_araddr),
    .arlen      (mem_arlen),
    .rvalid     (mem_rvalid),
    .rready     (mem_rready),
    .rid        (mem_rid),
    .rdata      (mem_rdata),
    .rresp      (mem_rresp),
    .rlast      (mem_rlast),
    .awvalid    (mem_awvalid),
    .awready    (mem_awready),
    .awaddr     (mem_awaddr),
    .awlen      (mem_awlen),
    .wvalid     (mem_wvalid),
    .wready     (mem_wready),
    .wdata      (mem_wdata),
    .wstrb      (mem_wstrb),
    .bvalid     (mem_bvalid),
    .bready     (mem_bready),
    .bresp      (mem_bresp)
  );

  gemlik_tb_traffic u_traffic (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .cycle      (core_cycle),
    .arvalid    (mem_arvalid),
    .arready    (mem_arready),
    .arid       (mem_arid),
    .araddr     (mem_araddr),
    .arlen      (mem_arlen),
    .rvalid     (mem_rvalid),
    .rready     (mem_rready),
    .rid        (mem_rid),
    .rresp      (mem_rresp),
    .rlast      (mem_rlast),
    .awvalid    (mem_awvalid),
    .awready    (mem_awready),
    .awaddr     (mem_awaddr),
    .awlen      (mem_awlen),
    .wvalid     (mem_wvalid),
    .wready     (mem_wready),
    .wdata      (mem_wdata),
    .wstrb      (mem_wstrb),
    .wlast      (mem_wlast),
    .bvalid     (mem_bvalid),
    .bready     (mem_bready),
    .bresp      (mem_bresp),
    .pass_index (pass_index),
    .error_seen (error_seen)
  );

  gemlik_tb_voxel_sink u_sink (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .cycle      (core_cycle),
    .error_seen (error_seen),
    .tvalid     (vox_tvalid),
    .tready     (vox_tready),
    .tdata      (vox_tdata),
    .tlast      (vox_tlast)
  );

  gemlik_tb_ahb_manager u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Start both resets asserted, so no output is judged before they act.
  initial begin
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    core_cycle = '0;
    frames_run = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_half = period_ns * 0.5ns;
  end

  // core clock
  // verilator lint_off ZERODLY
  initial begin
    clk_core = 1'b0;
    #(core_half);
    forever begin
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
      #(core_half);
    end
  end
  // verilator lint_on ZERODLY

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 64'd1;
  end

  // note the first R beats of pass 1
  always @(posedge clk_core) begin
    if (mem_rvalid && mem_rready && pass_index == 8'd1 && pass1_beats < 4) begin
      pass1_beat_cycle[pass1_beats] = longint'(core_cycle);
      pass1_beats++;
    end
  end

  // AHB clock at an offset that never meets the core edges at 1 ns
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

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", run_limit)) begin
      run_limit = 3_000_000;
    end
    repeat (run_limit) @(posedge clk_core);
    fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, run_limit));
  end

  // Read one case file written by the model.
  task automatic load_case(input string name);
    int handle;
    string line;
    string keyword;
    string path;
    int count;
    logic [63:0] word;
    logic [127:0] voxel;
    path = {"tests/cases/", name, ".txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    case_words.delete();
    case_pass_runs.delete();
    case_run_lengths.delete();
    case_entries.delete();
    case_voxels.delete();
    keyword = "";
    while (keyword != "end") begin
      if ($fgets(line, handle) <= 0) begin
        fail($sformatf("%s ends early", path));
      end
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "frame") begin
        void'($sscanf(line, "frame %s", case_name));
      end else if (keyword == "config") begin
        void'($sscanf(line, "config %d %h %h %h %h %h %h %h", case_points, case_origin_x,
                      case_origin_y, case_origin_z, case_scale, case_point_addr, case_scratch0,
                      case_scratch1));
      end else if (keyword == "plan") begin
        void'($sscanf(line, "plan %d %d %d %d", case_depth, case_quads, case_passes, case_fanin));
      end else if (keyword == "points") begin
        void'($sscanf(line, "points %d", count));
        repeat (count) begin
          void'($fgets(line, handle));
          void'($sscanf(line, "%h", word));
          case_words.push_back(word);
        end
      end else if (keyword == "pass") begin
        int pass;
        int runs;
        void'($sscanf(line, "pass %d %d", pass, runs));
        if (pass != case_pass_runs.size()) begin
          fail($sformatf("%s lists pass %0d out of order", path, pass));
        end
        case_pass_runs.push_back(runs);
        repeat (runs) begin
          void'($fgets(line, handle));
          void'($sscanf(line, "run %d", count));
          case_run_lengths.push_back(count);
          repeat (count) begin
            void'($fgets(line, handle));
            void'($sscanf(line, "%h", word));
            case_entries.push_back(word);
          end
        end
      end else if (keyword == "voxels") begin
        void'($sscanf(line, "voxels %d", count));
        repeat (count) begin
          void'($fgets(line, handle));
          void'($sscanf(line, "%h", voxel));
          case_voxels.push_back(voxel);
        end
      end
    end
    $fclose(handle);
    if (case_depth != RUN_DEPTH) begin
      fail($sformatf("%s was made for run depth %0d, the design has %0d: regenerate the cases",
                     path, case_depth, RUN_DEPTH));
    end
    if (case_words.size() != case_points || case_pass_runs.size() != case_passes) begin
      fail($sformatf("%s is inconsistent", path));
    end
  endtask

  // quantize one axis, flooring as the specification requires
  function automatic logic [15:0] quantize_axis(input logic [15:0] position, input logic [15:0] origin,
                                                input logic [15:0] scale);
    longint scaled;
    scaled = ((longint'($signed(position)) - longint'($signed(origin))) * longint'(scale) + 128) >>> 8;
    if (scaled < 0) begin
      return 16'h0000;
    end
    if (scaled > 65535) begin
      return 16'hFFFF;
    end
    return 16'(scaled);
  endfunction

  function automatic logic [63:0] point_entry(input logic [63:0] word);
    logic [15:0] axis [3];
    logic [15:0] origin [3];
    logic [47:0] code;
    origin = '{case_origin_x, case_origin_y, case_origin_z};
    for (int index = 0; index < 3; index++) begin
      axis[index] = quantize_axis(word[16 * index +: 16], origin[index], case_scale);
    end
    code = '0;
    for (int level = 0; level < 16; level++) begin
      for (int index = 0; index < 3; index++) begin
        code[3 * level + index] = axis[index][level];
      end
    end
    return {code, word[63:48]};
  endfunction

  // Find the least P with 32^P >= 4 Q, then the least fan-in F with F^P >= 4 Q.
  task automatic plan_frame(input longint points, output int quads, output int passes, output int fanin);
    longint lane_points;
    longint power;
    lane_points = (points + 3) / 4;
    quads = int'((lane_points + longint'(RUN_DEPTH) - 1) / longint'(RUN_DEPTH));
    passes = 1;
    power = 32;
    while (power < 4 * longint'(quads)) begin
      passes++;
      power *= 32;
    end
    fanin = 4;
    forever begin
      power = 1;
      repeat (passes) power *= longint'(fanin);
      if (power >= 4 * longint'(quads)) begin
        break;
      end
      fanin += 4;
    end
  endtask

  // Plan a frame and list its runs and voxels from the points and configuration of the current case.
  task automatic model_case(output int quads, output int passes, output int fanin,
                            output int pass_runs [$], output int run_lengths [$],
                            output logic [63:0] entries [$], output logic [127:0] voxels [$]);
    logic [63:0] point_entries [$];
    logic [63:0] sorted [$];
    longint stride;
    longint runs;
    logic [47:0] code;
    longint count;
    longint total;

    pass_runs.delete();
    run_lengths.delete();
    entries.delete();
    voxels.delete();
    foreach (case_words[index]) begin
      point_entries.push_back(point_entry(case_words[index]));
    end

    plan_frame(longint'(case_points), quads, passes, fanin);

    // list one pass 0 run per quad and lane
    for (int quad = 0; quad < quads; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        sorted.delete();
        for (int slot = 0; slot < RUN_DEPTH; slot++) begin
          longint point;
          point = 4 * (longint'(quad) * longint'(RUN_DEPTH) + longint'(slot)) + longint'(lane);
          if (point < longint'(case_points)) begin
            sorted.push_back(point_entries[point]);
          end
        end
        sorted.sort();
        run_lengths.push_back(sorted.size());
        foreach (sorted[index]) begin
          entries.push_back(sorted[index]);
        end
      end
    end
    pass_runs.push_back(4 * quads);

    // list the runs of each merge pass that writes back, one stride of points each
    stride = longint'(RUN_DEPTH);
    for (int pass = 1; pass < passes; pass++) begin
      stride *= longint'(fanin);
      runs = (longint'(case_points) + stride - 1) / stride;
      for (longint run = 0; run < runs; run++) begin
        sorted.delete();
        for (longint point = run * stride; point < (run + 1) * stride && point < longint'(case_points); point++) begin
          sorted.push_back(point_entries[point]);
        end
        sorted.sort();
        run_lengths.push_back(sorted.size());
        foreach (sorted[index]) begin
          entries.push_back(sorted[index]);
        end
      end
      pass_runs.push_back(int'(runs));
    end

    // sum equal codes into voxels in ascending code order
    sorted = point_entries;
    sorted.sort();
    count = 0;
    total = 0;
    code = '0;
    foreach (sorted[index]) begin
      if (count > 0 && sorted[index][63:16] == code) begin
        count++;
        total += longint'(sorted[index][15:0]);
      end else begin
        if (count > 0) begin
          voxels.push_back({40'(total), 24'(count), 16'(total / count), code});
        end
        code = sorted[index][63:16];
        count = 1;
        total = longint'(sorted[index][15:0]);
      end
    end
    if (count > 0) begin
      voxels.push_back({40'(total), 24'(count), 16'(total / count), code});
    end
  endtask

  // register access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write_word(addr, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    u_ahb.expect_word(addr, value, name);
  endtask

  function automatic logic [31:0] failed_status(input int code);
    return STATUS_ERROR | (32'(code) << 4);
  endfunction

  task automatic program_case();
    reg_write(REG_POINT_ADDR_LO, case_point_addr[31:0]);
    reg_write(REG_POINT_ADDR_HI, {24'd0, case_point_addr[39:32]});
    reg_write(REG_POINT_COUNT, 32'(case_points));
    reg_write(REG_SCRATCH0_LO, case_scratch0[31:0]);
    reg_write(REG_SCRATCH0_HI, {24'd0, case_scratch0[39:32]});
    reg_write(REG_SCRATCH1_LO, case_scratch1[31:0]);
    reg_write(REG_SCRATCH1_HI, {24'd0, case_scratch1[39:32]});
    reg_write(REG_ORIGIN_XY, {case_origin_y, case_origin_x});
    reg_write(REG_ORIGIN_Z, {16'd0, case_origin_z});
    reg_write(REG_SCALE, {16'd0, case_scale});
  endtask

  // Load memory, monitor and sink with the current case.
  task automatic prepare_case();
    u_memory.clear();
    u_memory.load_points(case_point_addr, case_words);
    u_traffic.begin_frame(case_name, case_points, case_depth, case_quads, case_passes, case_fanin,
                          case_point_addr, case_scratch0, case_scratch1, case_pass_runs,
                          case_run_lengths, case_entries);
    u_sink.begin_frame(case_name, case_voxels);
    pass1_beats = 0;
  endtask

  task automatic start_frame();
    logic [31:0] status;
    reg_write(REG_CTRL, 32'h1);
    frame_started = longint'(core_cycle);
    busy_started = $realtime;
    u_ahb.read_word(REG_STATUS, status);
    if (status !== STATUS_BUSY) begin
      fail($sformatf("%s: STATUS reads %h right after START, expected BUSY alone", case_name, status));
    end
    frames_run++;
    $display("bench: %s started, %0d points, %0d quads, %0d merge passes of fan-in %0d, %0d voxels",
             case_name, case_points, case_quads, case_passes, case_fanin, case_voxels.size());
  endtask

  task automatic wait_irq(input longint limit, input string what);
    longint waited;
    waited = 0;
    while (irq !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no irq within %0d core cycles", what, limit));
      end
    end
    irq_seen_at = $realtime;
    @(posedge hclk);
  endtask

  function automatic longint frame_limit();
    return 50_000 + 80 * longint'(case_points);
  endfunction

  // Sample irq one hclk edge on, so a register write that just completed has taken effect.
  task automatic expect_irq(input logic level, input string when);
    @(posedge hclk);
    if (irq !== level) begin
      fail($sformatf("irq is %b %s", irq, when));
    end
  endtask

  task automatic clear_irq(input logic [31:0] bits);
    reg_write(REG_IRQ_PENDING, bits);
    reg_expect(REG_IRQ_PENDING, 32'h0, "IRQ_PENDING after clear");
    expect_irq(1'b0, "after IRQ_PENDING is cleared");
  endtask

  task automatic finish_done();
    reg_expect(REG_STATUS, STATUS_DONE, $sformatf("%s STATUS at the frame end", case_name));
    reg_expect(REG_IRQ_PENDING, IRQ_DONE, $sformatf("%s IRQ_PENDING at the frame end", case_name));
    u_traffic.end_frame(1'b1);
    u_sink.end_frame(1'b1, 1'b0);
    clear_irq(IRQ_DONE);
    $display("bench: %s done and exact after %0d core cycles", case_name,
             longint'(core_cycle) - frame_started);
  endtask

  task automatic finish_failed(input int code, input logic close_expected);
    reg_expect(REG_STATUS, failed_status(code), $sformatf("%s STATUS after the error", case_name));
    reg_expect(REG_IRQ_PENDING, IRQ_FAILED, $sformatf("%s IRQ_PENDING after the error", case_name));
    u_traffic.end_frame(1'b0);
    u_sink.end_frame(1'b0, close_expected);
    clear_irq(IRQ_FAILED);
    $display("bench: %s failed with code %0d as injected, drained after %0d core cycles", case_name,
             code, longint'(core_cycle) - frame_started);
  endtask

  task automatic run_clean(input string name);
    load_case(name);
    program_case();
    prepare_case();
    start_frame();
    wait_irq(frame_limit(), name);
    finish_done();
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk_core);

    // release hclk synchronously, the core reset between core edges
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (30) @(posedge clk_core);
    $display("bench: resets released, core cycle %0d", core_cycle);
  endtask

  // Hold until a pass has written some beats, so a reset or error lands mid-traffic.
  task automatic wait_traffic(input int pass, input int beats);
    longint waited;
    waited = 0;
    while (!(int'(pass_index) == pass && u_traffic.write_beats[pass] >= longint'(beats))) begin
      @(posedge clk_core);
      waited++;
      if (waited > frame_limit()) begin
        fail($sformatf("%s: pass %0d never wrote %0d beats", case_name, pass, beats));
      end
    end
  endtask

  task automatic print_figures(input string name);
    longint entries;
    longint cycles;

    // list the span of each merge pass
    for (int pass = 1; pass < case_passes; pass++) begin
      $display("bench: %s merge pass %0d wrote %0d entries from cycle %0d to %0d", name, pass,
               u_traffic.write_entries[pass], u_traffic.write_first[pass], u_traffic.write_last[pass]);
    end
    $display("bench: %s last pass sent voxels of %0d points from cycle %0d to %0d", name,
             u_sink.count_sum, u_sink.first_cycle, u_sink.last_cycle);

    // Merge entries: strobed entries written by each merge pass that writes back, plus the
    // point counts of the last pass's voxels, over the sum of each pass's first-to-last span.
    u_traffic.merge_totals(entries, cycles);
    entries += u_sink.count_sum;
    cycles += u_sink.last_cycle - u_sink.first_cycle + 1;
    $display("FIGURE pass0_beats_per_kcycle %0d", u_traffic.pass0_rate());
    $display("FIGURE merge_entries_per_kcycle %0d", entries * 1000 / cycles);
    $display("FIGURE voxels_per_kcycle %0d", u_sink.voxel_rate());
  endtask

  task automatic idle_span(input int cycles);
    realtime span_start;
    span_start = $realtime;
    repeat (cycles) @(posedge clk_core);
    $display("SPAN idle %0.1f %0.1f ns", span_start / 1ns, $realtime / 1ns);
  endtask

  // tests

  task automatic test_workload(input string name);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    idle_span(1000);
    run_clean(name);
    $display("SPAN busy %0.1f %0.1f ns", busy_started / 1ns, irq_seen_at / 1ns);
    print_figures(name);
    if (u_traffic.pass0_rate() < longint'(PASS0_GOAL)) begin
      fail($sformatf("%s: pass 0 took %0d point beats per 1000 cycles, the goal is %0d", name,
                     u_traffic.pass0_rate(), PASS0_GOAL));
    end
    idle_span(1000);
  endtask

  task automatic refuse_zero_count();
    load_case("count_1");
    program_case();
    reg_write(REG_POINT_COUNT, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_irq(1000, "START with zero points");
    reg_expect(REG_STATUS, failed_status(CODE_ZERO_COUNT), "STATUS after START with zero points");
    reg_expect(REG_IRQ_PENDING, IRQ_FAILED, "IRQ_PENDING after START with zero points");
    clear_irq(IRQ_FAILED);
    $display("bench: START with zero points refused with code 1");
  endtask

  // Run the first one to four points of count_5 and time the first voxel.
  task automatic check_quad_latency();
    longint latency;
    for (int points = 1; points <= 4; points++) begin
      load_case("count_5");
      while (case_words.size() > points) begin
        void'(case_words.pop_back());
      end
      case_name = $sformatf("latency_%0d", points);
      case_points = points;
      model_case(case_quads, case_passes, case_fanin, case_pass_runs, case_run_lengths, case_entries,
                 case_voxels);
      program_case();
      prepare_case();
      start_frame();
      wait_irq(frame_limit(), case_name);
      finish_done();
      if (pass1_beats < points) begin
        fail($sformatf("%s: %0d R beats seen in pass 1", case_name, pass1_beats));
      end
      latency = u_sink.first_cycle - pass1_beat_cycle[points - 1];
      $display("bench: %s first voxel taken %0d cycles after R beat %0d of pass 1", case_name, latency,
               points - 1);
      if (latency != longint'(QUAD_LATENCY)) begin
        fail($sformatf("%s: first voxel taken %0d cycles after R beat %0d of pass 1, %0d expected",
                       case_name, latency, points - 1, QUAD_LATENCY));
      end
    end
  endtask

  task automatic test_counts();
    string names [$];
    int wready_percent;
    reg_write(REG_IRQ_ENABLE, 32'h3);
    refuse_zero_count();
    names = '{"count_1", "count_3", "count_5", "count_depth_plus_1", "count_4_depths_plus_1",
              "count_empty_leaf", "count_distinct", "count_few", "count_same", "count_clamp",
              "quantize_a", "quantize_b", "quantize_c"};
    foreach (names[index]) begin
      run_clean(names[index]);
      if (names[index] == "count_distinct" || names[index] == "count_few") begin
        $display("bench: %s last pass sent %0d voxels at %0d per 1000 cycles", names[index],
                 u_sink.received, u_sink.voxel_rate());
      end
    end

    check_quad_latency();

    // slow the W channel for the prefetch frame alone
    wready_percent = u_memory.wready_percent;
    u_memory.set_wready_percent(PREFETCH_WREADY_PCT);
    $display("bench: WREADY high in %0d percent of the cycles for prefetch", PREFETCH_WREADY_PCT);
    run_clean("prefetch");
    u_memory.set_wready_percent(wready_percent);
  endtask

  task automatic error_frame(input string name, input logic on_read, input int pass,
                             input int ordinal, input logic [1:0] resp);
    int code;
    logic close_expected;
    string kind;
    string channel;
    code = (resp == RESP_SLVERR) ? CODE_SLVERR : CODE_DECERR;
    kind = (resp == RESP_SLVERR) ? "SLVERR" : "DECERR";
    channel = on_read ? "R beat" : "B response";
    load_case(name);
    program_case();
    prepare_case();
    u_memory.arm_error(on_read, pass, ordinal, resp);
    $display("bench: %s will get %s on %s %0d of pass %0d", name, kind, channel, ordinal, pass);
    start_frame();
    wait_irq(frame_limit(), name);
    if (!u_memory.injected) begin
      fail($sformatf("%s: the frame ended before the error could be injected", name));
    end
    if (u_traffic.error_code != code) begin
      fail($sformatf("%s: the monitor saw code %0d", name, u_traffic.error_code));
    end
    close_expected = u_traffic.error_pass == case_passes;
    finish_failed(code, close_expected);
    u_memory.disarm_error();
  endtask

  // Load the fault case's points under a far larger count, and expect the
  // whole quads of those points in scratch buffer 0 when the error has ended
  // the frame.
  task automatic cut_frame(input logic [1:0] resp);
    int quads;
    logic [63:0] sorted [$];
    load_case("fault");
    quads = case_words.size() / (4 * RUN_DEPTH);
    case_name = "cut";
    case_points = CUT_POINTS;
    plan_frame(longint'(case_points), case_quads, case_passes, case_fanin);
    case_pass_runs = '{4 * quads};
    case_run_lengths.delete();
    case_entries.delete();
    case_voxels.delete();
    for (int quad = 0; quad < quads; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        sorted.delete();
        for (int slot = 0; slot < RUN_DEPTH; slot++) begin
          sorted.push_back(point_entry(case_words[4 * (quad * RUN_DEPTH + slot) + lane]));
        end
        sorted.sort();
        case_run_lengths.push_back(RUN_DEPTH);
        foreach (sorted[index]) begin
          case_entries.push_back(sorted[index]);
        end
      end
    end
    program_case();
    prepare_case();
    u_memory.arm_error(1'b1, 0, CUT_BEAT, resp);
    start_frame();
    wait_irq(frame_limit(), case_name);
    u_traffic.check_buffer(0);
    finish_failed((resp == RESP_SLVERR) ? CODE_SLVERR : CODE_DECERR, 1'b0);
    u_memory.disarm_error();
  endtask

  // Fail the last pass after its last voxel has formed but before the stream
  // has taken it. The stream must end on that voxel, exact, with no closing
  // voxel behind it, and the frame must still report the error.
  task automatic late_error_frame(input logic [1:0] resp);
    int code;
    longint waited;
    code = (resp == RESP_SLVERR) ? CODE_SLVERR : CODE_DECERR;
    load_case("count_3");
    program_case();
    prepare_case();
    u_sink.expect_whole();
    u_sink.hold_ready(1'b1);
    u_memory.arm_error(1'b1, 1, LATE_BEAT, resp);
    u_memory.hold_error(1'b1);
    $display("bench: %s will get a held error on R beat %0d of pass 1 with the stream stopped", case_name,
             LATE_BEAT);
    start_frame();

    // wait for the held beat, then for the voxels to form
    waited = 0;
    while (!u_memory.holding) begin
      @(posedge clk_core);
      waited++;
      if (waited > frame_limit()) begin
        fail($sformatf("%s: R beat %0d of pass 1 never came due", case_name, LATE_BEAT));
      end
    end
    repeat (LATE_SETTLE) @(posedge clk_core);
    if (vox_tvalid !== 1'b1) begin
      fail($sformatf("%s: no voxel waits on the stopped stream", case_name));
    end

    // release the error, then the stream
    u_memory.hold_error(1'b0);
    while (!u_memory.injected) begin
      @(posedge clk_core);
    end
    repeat (LATE_SETTLE) @(posedge clk_core);
    u_sink.hold_ready(1'b0);
    $display("bench: %s error given at cycle %0d, stream released", case_name, core_cycle);
    wait_irq(frame_limit(), case_name);
    if (u_traffic.error_code != code) begin
      fail($sformatf("%s: the monitor saw code %0d", case_name, u_traffic.error_code));
    end
    finish_failed(code, 1'b0);
    u_memory.disarm_error();
  endtask

  task automatic test_errors(input logic [1:0] resp);
    string chosen;
    logic [1:0] kind;
    kind = resp;
    if ($value$plusargs("inject_resp=%s", chosen)) begin
      kind = (chosen == "decerr") ? RESP_DECERR : RESP_SLVERR;
    end
    reg_write(REG_IRQ_ENABLE, 32'h3);
    if (kind == RESP_SLVERR) begin
      error_frame("fault", 1'b1, 2, 40, kind);
      error_frame("fault", 1'b0, 1, 3, kind);
      error_frame("fault_short", 1'b1, 0, 12, kind);
      cut_frame(kind);
    end else begin
      error_frame("fault_short", 1'b1, 1, 30, kind);
      error_frame("fault", 1'b0, 0, 2, kind);
      error_frame("fault", 1'b1, 1, 100, kind);
    end
    late_error_frame(kind);
    run_clean("fault");
    run_clean("fault_short");
  endtask

  task automatic expect_status_code4(input string when);
    reg_expect(REG_STATUS, failed_status(CODE_CORE_RESET), $sformatf("STATUS %s", when));
    reg_expect(REG_IRQ_PENDING, IRQ_FAILED, $sformatf("IRQ_PENDING %s", when));
  endtask

  // Wait for the frame to be ended by the core reset while it is still asserted.
  task automatic wait_not_busy(input string when);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = STATUS_BUSY;
    while (status[0]) begin
      u_ahb.read_word(REG_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail($sformatf("BUSY still set %s", when));
      end
    end
  endtask

  // Assert the core reset between core edges, as an asynchronous source would.
  // verilator lint_off ZERODLY
  task automatic core_reset_pulse();
    @(posedge clk_core);
    #(core_half * 0.6);
    rst_core_n = 1'b0;
  endtask
  // verilator lint_on ZERODLY

  task automatic test_core_reset();
    logic [31:0] status;
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // reset in the middle of pass 1
    load_case("fault");
    program_case();
    prepare_case();
    start_frame();
    wait_traffic(1, 8);
    $display("bench: core reset in pass 1 at cycle %0d", core_cycle);
    core_reset_pulse();
    repeat (20) @(posedge clk_core);
    wait_not_busy("during core reset");
    wait_irq(400, "core reset during a frame");
    expect_status_code4("after core reset during a frame");
    clear_irq(IRQ_FAILED);

    // START while the core is held in reset
    reg_write(REG_CTRL, 32'h1);
    wait_irq(400, "START during core reset");
    expect_status_code4("after START during core reset");
    clear_irq(IRQ_FAILED);
    $display("bench: START during core reset refused with code 4");

    // release, and START in the very first hclk cycle after it
    @(posedge hclk);
    #0.2ns;
    rst_core_n = 1'b1;
    prepare_case();
    reg_write(REG_CTRL, 32'h1);
    frame_started = longint'(core_cycle);
    wait_irq(frame_limit(), "START right after core reset");
    u_ahb.read_word(REG_STATUS, status);
    if (status == STATUS_DONE) begin
      $display("bench: START right after core reset was taken");
      finish_done();
    end else if (status == failed_status(CODE_CORE_RESET)) begin
      if (pass_index != 8'hFF || u_sink.received != 0) begin
        fail("START right after core reset was refused but traffic ran");
      end
      $display("bench: START right after core reset was refused with code 4");
      reg_expect(REG_IRQ_PENDING, IRQ_FAILED, "IRQ_PENDING after the refused START");
      u_traffic.abandon_frame();
      u_sink.abandon_frame();
      clear_irq(IRQ_FAILED);
      run_clean("fault");
    end else begin
      fail($sformatf("STATUS %h after START right after core reset", status));
    end

    // reset during the START handshake
    load_case("fault_short");
    program_case();
    reg_write(REG_CTRL, 32'h1);
    repeat (2) @(posedge clk_core);
    $display("bench: core reset during the START handshake");
    core_reset_pulse();
    repeat (20) @(posedge clk_core);
    wait_not_busy("after core reset during the handshake");
    wait_irq(400, "core reset during the handshake");
    expect_status_code4("after core reset during the handshake");
    clear_irq(IRQ_FAILED);
    $display("bench: core reset during the START handshake ended it with code 4");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (30) @(posedge clk_core);

    // both resets together in pass 1
    load_case("fault");
    program_case();
    prepare_case();
    start_frame();
    wait_traffic(1, 8);
    $display("bench: core and hclk resets together in pass 1 at cycle %0d", core_cycle);
    @(negedge hclk);
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    repeat (40) @(posedge clk_core);
    @(negedge hclk);
    hresetn = 1'b1;
    #0.3ns;
    rst_core_n = 1'b1;
    repeat (300) @(posedge clk_core);
    u_ahb.read_word(REG_STATUS, status);
    if (status != 32'h0 && status != failed_status(CODE_CORE_RESET)) begin
      fail($sformatf("STATUS %h after both resets", status));
    end
    expect_irq(1'b0, "after both resets");
    $display("bench: no frame pending after both resets, STATUS %h", status);
    reg_write(REG_IRQ_PENDING, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    run_clean("fault");
  endtask

  task automatic hclk_reset_pulse(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
  endtask

  // Release hresetn and put an access on the bus in the same hclk cycle.
  task automatic hclk_release_with_read(input logic [11:0] addr, output logic [31:0] data);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none
    u_ahb.read_word(addr, data);
  endtask

  task automatic test_hclk_reset();
    logic [31:0] value;
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // hclk reset right after START abandons the start
    load_case("fault");
    program_case();
    u_memory.clear();
    u_memory.load_points(case_point_addr, case_words);
    reg_write(REG_CTRL, 32'h1);
    hclk_reset_pulse(4);
    hclk_release_with_read(REG_ID, value);
    if (value !== DESIGN_ID) begin
      fail($sformatf("ID reads %h in the first cycle after hresetn", value));
    end
    repeat (20) @(posedge hclk);
    reg_expect(REG_STATUS, 32'h0, "STATUS after hclk reset during the START handshake");
    repeat (1000) @(posedge clk_core);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the abandoned start");
    reg_expect(REG_IRQ_PENDING, 32'h0, "IRQ_PENDING after the abandoned start");
    $display("bench: hclk reset during the START handshake abandoned the start");

    // hclk reset in the middle of a frame
    reg_write(REG_IRQ_ENABLE, 32'h3);
    program_case();
    prepare_case();
    start_frame();
    wait_traffic(1, 8);
    $display("bench: hclk reset in pass 1 at cycle %0d", core_cycle);
    hclk_reset_pulse(3);
    hclk_release_with_read(REG_STATUS, value);
    if (value !== STATUS_BUSY) begin
      fail($sformatf("STATUS reads %h in the first cycle after hresetn in a frame", value));
    end
    reg_expect(REG_POINT_COUNT, 32'h0, "POINT_COUNT after hclk reset");
    reg_expect(REG_SCALE, 32'h100, "SCALE after hclk reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hclk reset");
    expect_irq(1'b0, "after hclk reset");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    wait_irq(frame_limit(), "frame across an hclk reset");
    finish_done();

    // a clean frame after both cases
    run_clean("fault_short");
  endtask

  task automatic test_stalls();
    longint waited;
    reg_write(REG_IRQ_ENABLE, 32'h3);
    load_case("stalls");
    program_case();
    prepare_case();
    start_frame();

    // hold WREADY low from the first write of pass 0
    waited = 0;
    while (mem_awvalid !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > frame_limit()) begin
        fail("stalls: pass 0 never wrote");
      end
    end
    u_memory.block_wready(200);
    $display("bench: WREADY held low for 200 cycles from cycle %0d", core_cycle);

    // Hold AWREADY low while pass 1 writes. The memory takes write data
    // ahead of its address, so the write addresses queue up in the design.
    wait_traffic(1, 8);
    u_memory.block_awready(200);
    $display("bench: AWREADY held low for 200 cycles from cycle %0d", core_cycle);
    wait_irq(frame_limit(), "stalls");
    finish_done();
    run_clean("fault");
    run_clean("count_few");
  endtask

  // Write all ones, zero and a pattern, and read back through the register's mask.
  task automatic check_mask(input logic [11:0] addr, input logic [31:0] mask, input string name);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, name);
    reg_write(addr, 32'h0);
    reg_expect(addr, 32'h0, name);
    reg_write(addr, 32'h5AC3_A53C);
    reg_expect(addr, 32'h5AC3_A53C & mask, name);
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, DESIGN_ID, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_IRQ_PENDING, 32'h0, "IRQ_PENDING");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_expect(REG_POINT_ADDR_LO, 32'h0, "POINT_ADDR_LO");
    reg_expect(REG_POINT_ADDR_HI, 32'h0, "POINT_ADDR_HI");
    reg_expect(REG_POINT_COUNT, 32'h0, "POINT_COUNT");
    reg_expect(REG_SCRATCH0_LO, 32'h0, "SCRATCH0_LO");
    reg_expect(REG_SCRATCH0_HI, 32'h0, "SCRATCH0_HI");
    reg_expect(REG_SCRATCH1_LO, 32'h0, "SCRATCH1_LO");
    reg_expect(REG_SCRATCH1_HI, 32'h0, "SCRATCH1_HI");
    reg_expect(REG_ORIGIN_XY, 32'h0, "ORIGIN_XY");
    reg_expect(REG_ORIGIN_Z, 32'h0, "ORIGIN_Z");
    reg_expect(REG_SCALE, 32'h100, "SCALE");
    reg_expect(REG_PARAM, 32'(RUN_DEPTH), "PARAM");
    expect_irq(1'b0, "after reset");
    $display("bench: register reset values match");
  endtask

  task automatic write_sized(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic error;
    int waits;
    u_ahb.write(addr, data, size, error, waits);
    if (error) begin
      fail($sformatf("sized write to %h answered ERROR", addr));
    end
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic error;
    int waits;
    int errors;
    logic [11:0] read_only [$];
    check_reset_values();

    // unmapped reads answer at once
    u_ahb.read_word(12'h040, value);
    u_ahb.read_word(12'hFFC, value);

    check_mask(REG_POINT_ADDR_LO, 32'hFFFF_FFE0, "POINT_ADDR_LO");
    check_mask(REG_POINT_ADDR_HI, 32'h0000_00FF, "POINT_ADDR_HI");
    check_mask(REG_POINT_COUNT, 32'h00FF_FFFF, "POINT_COUNT");
    check_mask(REG_SCRATCH0_LO, 32'hFFFF_FFE0, "SCRATCH0_LO");
    check_mask(REG_SCRATCH0_HI, 32'h0000_00FF, "SCRATCH0_HI");
    check_mask(REG_SCRATCH1_LO, 32'hFFFF_FFE0, "SCRATCH1_LO");
    check_mask(REG_SCRATCH1_HI, 32'h0000_00FF, "SCRATCH1_HI");
    check_mask(REG_ORIGIN_XY, 32'hFFFF_FFFF, "ORIGIN_XY");
    check_mask(REG_ORIGIN_Z, 32'h0000_FFFF, "ORIGIN_Z");
    check_mask(REG_SCALE, 32'h0000_FFFF, "SCALE");
    check_mask(REG_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE");
    reg_expect(REG_CTRL, 32'h0, "CTRL after writes");
    $display("bench: register masks match");

    // writes to read-only and unmapped addresses change nothing
    read_only = '{REG_ID, REG_STATUS, REG_PARAM, 12'h040, 12'h800, 12'hFFC};
    errors = 0;
    foreach (read_only[index]) begin
      u_ahb.write(read_only[index], 32'hFFFF_FFFF, 3'd2, error, waits);
      errors += int'(error);
    end
    reg_expect(REG_ID, DESIGN_ID, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(REG_PARAM, 32'(RUN_DEPTH), "PARAM after a write");
    $display("bench: %0d of %0d writes to read-only or unmapped addresses answered ERROR",
             errors, read_only.size());

    // byte and halfword writes
    reg_write(REG_ORIGIN_XY, 32'h1122_3344);
    write_sized(REG_ORIGIN_XY + 12'd1, 32'h0000_AA00, 3'd0);
    reg_expect(REG_ORIGIN_XY, 32'h1122_AA44, "ORIGIN_XY after byte 1");
    write_sized(REG_ORIGIN_XY + 12'd3, 32'hBB00_0000, 3'd0);
    reg_expect(REG_ORIGIN_XY, 32'hBB22_AA44, "ORIGIN_XY after byte 3");
    write_sized(REG_ORIGIN_XY + 12'd2, 32'hCCDD_0000, 3'd1);
    reg_expect(REG_ORIGIN_XY, 32'hCCDD_AA44, "ORIGIN_XY after halfword 1");
    write_sized(REG_ORIGIN_XY, 32'h0000_EEFF, 3'd1);
    reg_expect(REG_ORIGIN_XY, 32'hCCDD_EEFF, "ORIGIN_XY after halfword 0");
    reg_write(REG_POINT_COUNT, 32'h0012_3456);
    write_sized(REG_POINT_COUNT + 12'd2, 32'h007F_0000, 3'd0);
    write_sized(REG_POINT_COUNT + 12'd3, 32'hFF00_0000, 3'd0);
    reg_expect(REG_POINT_COUNT, 32'h007F_3456, "POINT_COUNT after byte writes");
    reg_write(REG_SCALE, 32'h0000_1234);
    write_sized(REG_SCALE, 32'h0000_0042, 3'd0);
    reg_expect(REG_SCALE, 32'h0000_1242, "SCALE after byte 0");
    $display("bench: byte and halfword writes match");

    // interrupt pending, enable and write-one-to-clear
    reg_write(REG_IRQ_ENABLE, 32'h3);
    refuse_zero_count();
    reg_write(REG_POINT_COUNT, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_irq(1000, "second START with zero points");
    reg_write(REG_IRQ_PENDING, IRQ_DONE);
    reg_expect(REG_IRQ_PENDING, IRQ_FAILED, "IRQ_PENDING after clearing the other bit");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_expect(REG_IRQ_PENDING, IRQ_FAILED, "IRQ_PENDING with its enable off");
    expect_irq(1'b0, "with the failed bit pending and its enable off");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1'b1, "with the failed bit pending and enabled");
    clear_irq(IRQ_FAILED);
    $display("bench: IRQ_PENDING and irq behave");

    // frame A: a held write in the handshake and a taken write in the frame
    load_case("ahb_b");
    begin
      logic [31:0] next_origin;
      logic [31:0] next_scale;
      next_origin = {case_origin_y, case_origin_x};
      next_scale = {16'd0, case_scale};
      load_case("ahb_a");
      program_case();
      prepare_case();
      reg_write(REG_CTRL, 32'h1);
      frame_started = longint'(core_cycle);
      u_ahb.write(REG_ORIGIN_XY, next_origin, 3'd2, error, waits);
      if (error || waits == 0) begin
        fail($sformatf("ORIGIN_XY write in the START handshake took %0d waits, error %0d", waits, error));
      end
      $display("bench: configuration write in the handshake held for %0d cycles", waits);
      reg_expect(REG_STATUS, STATUS_BUSY, "STATUS after START");
      frames_run++;
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_STATUS, STATUS_BUSY, "STATUS after START while busy");
      repeat (40) @(posedge hclk);
      u_ahb.write(REG_SCALE, next_scale, 3'd2, error, waits);
      if (error || waits != 0) begin
        fail($sformatf("SCALE write in the frame took %0d waits, error %0d", waits, error));
      end
      reg_expect(REG_ORIGIN_XY, next_origin, "ORIGIN_XY during the frame");
      reg_expect(REG_SCALE, next_scale, "SCALE during the frame");
      wait_irq(frame_limit(), "ahb_a");
      finish_done();
    end

    // frame B runs on the values written during frame A
    load_case("ahb_b");
    prepare_case();
    start_frame();
    wait_irq(frame_limit(), "ahb_b");
    finish_done();

    // frame C programmed byte by byte
    load_case("ahb_c");
    write_sized(REG_POINT_COUNT, 32'(case_points) & 32'hFF, 3'd0);
    write_sized(REG_POINT_COUNT + 12'd1, 32'h0, 3'd0);
    write_sized(REG_POINT_COUNT + 12'd2, 32'h0, 3'd0);
    write_sized(REG_ORIGIN_Z, {24'd0, case_origin_z[7:0]}, 3'd0);
    write_sized(REG_ORIGIN_Z + 12'd1, {16'd0, case_origin_z[15:8], 8'd0}, 3'd0);
    write_sized(REG_SCALE + 12'd1, {16'd0, case_scale[15:8], 8'd0}, 3'd0);
    write_sized(REG_SCALE, {24'd0, case_scale[7:0]}, 3'd0);
    prepare_case();
    start_frame();
    wait_irq(frame_limit(), "ahb_c");
    finish_done();
    reg_expect(REG_PARAM, 32'(RUN_DEPTH), "PARAM");
  endtask

  task automatic test_boundary();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    run_clean("boundary");
    run_clean("boundary_big");

    // Read with gaps between R beats: a frame at fan-in 12, whose pass 1
    // groups alternate between leaves 0 to 11 and 16 to 27, and one at
    // fan-in 20, whose groups all take leaves 0 to 19.
    u_memory.gap_rvalid(GAP_RVALID_PCT);
    run_clean("boundary");
    run_clean("workload");
    u_memory.gap_rvalid(100);
  endtask

  function automatic logic same_case(input int quads, input int passes, input int fanin,
                                     input int pass_runs [$], input int run_lengths [$],
                                     input logic [63:0] entries [$], input logic [127:0] voxels [$]);
    if (quads != case_quads || passes != case_passes || fanin != case_fanin
        || pass_runs.size() != case_pass_runs.size() || run_lengths.size() != case_run_lengths.size()
        || entries.size() != case_entries.size() || voxels.size() != case_voxels.size()) begin
      return 1'b0;
    end
    foreach (pass_runs[index]) begin
      if (pass_runs[index] != case_pass_runs[index]) begin
        return 1'b0;
      end
    end
    foreach (run_lengths[index]) begin
      if (run_lengths[index] != case_run_lengths[index]) begin
        return 1'b0;
      end
    end
    foreach (entries[index]) begin
      if (entries[index] != case_entries[index]) begin
        return 1'b0;
      end
    end
    foreach (voxels[index]) begin
      if (voxels[index] != case_voxels[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_wide();
    int points;
    int quads;
    int passes;
    int fanin;
    int pass_runs [$];
    int run_lengths [$];
    logic [63:0] entries [$];
    logic [127:0] voxels [$];
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // check the bench's plan and runs against the case file first
    load_case("boundary_big");
    model_case(quads, passes, fanin, pass_runs, run_lengths, entries, voxels);
    if (!same_case(quads, passes, fanin, pass_runs, run_lengths, entries, voxels)) begin
      fail($sformatf("%s: the bench's plan, runs or voxels differ from the case file", case_name));
    end
    $display("bench: plan, runs and voxels of %s recomputed", case_name);

    // cut the points and plan again
    if (!$value$plusargs("wide_points=%d", points)) begin
      points = WIDE_POINTS;
    end
    if (points < 1 || points > case_words.size()) begin
      fail($sformatf("wide: %0d points asked, %s has %0d", points, case_name, case_words.size()));
    end
    while (case_words.size() > points) begin
      void'(case_words.pop_back());
    end
    case_name = "wide";
    case_points = points;
    model_case(case_quads, case_passes, case_fanin, case_pass_runs, case_run_lengths, case_entries,
               case_voxels);
    if (case_passes != 2 || case_fanin != WIDE_FANIN) begin
      fail($sformatf("wide: %0d points give %0d merge passes of fan-in %0d, the run needs 2 of %0d",
                     points, case_passes, case_fanin, WIDE_FANIN));
    end
    program_case();
    prepare_case();
    start_frame();
    wait_irq(frame_limit(), case_name);
    finish_done();
  endtask

  // Errors at the end of a pass. Every case reports its own result and the
  // run goes on after a failed one, so the bench modules keep their faults.
  // The cases run from one list through one task, because the compiler
  // inlines a task at each of its calls.

  typedef enum int {
    END_CLEAN,
    END_READ,
    END_WRITE,
    END_SETTLE,
    END_LATE,
    END_FREE,
    END_STOPPED
  } end_kind_t;

  typedef struct {
    string      shape;
    end_kind_t  kind;
    int         pass;
    int         ordinal;
    int         offset;
    logic [1:0] resp;
  } end_case_t;

  // case timing, in core cycles
  localparam int LATE_GAP = 200;
  localparam int STOP_REST = 20;
  localparam int END_LIMIT = 2_000;

  // offsets of the error beat from the last voxel, free and stopped stream
  localparam int FREE_FIRST = -12;
  localparam int FREE_LAST = 12;
  localparam int STOP_FIRST = -6;
  localparam int STOP_LAST = 10;

  // 8,193 points of boundary_big give three merge passes, so that pass 2
  // merges refills and writes back.
  localparam int DEEP_POINTS = 8193;

  end_case_t    end_plan [$];
  string        end_label;
  string        end_faults [$];
  int           end_cases;
  int           end_failed;
  string        loaded_shape;
  longint       error_taken_cycle;
  longint       last_voxel_cycle;
  longint       end_cycle;
  int           end_reads_owed;
  int           end_writes_owed;
  logic         irq_before;
  int           judge_passes;
  logic [127:0] judge_voxels [$];
  int           shape_beats [8];
  int           shape_responses [8];
  longint       shape_cycles;
  longint       voxel_latency;
  longint       beat_latency;

  // time the error response and the last voxel at the ports
  always @(posedge clk_core) begin
    if (error_taken_cycle < 0 && ((mem_rvalid && mem_rready && mem_rresp[1])
                                  || (mem_bvalid && mem_bready && mem_bresp[1]))) begin
      error_taken_cycle = longint'(core_cycle);
    end
    if (last_voxel_cycle < 0 && vox_tvalid && vox_tready && vox_tlast) begin
      last_voxel_cycle = longint'(core_cycle);
    end
  end

  // Note what the memory still owes when irq rises, which is when BUSY falls.
  always @(negedge clk_core) begin
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      end_cycle = longint'(core_cycle);
      end_reads_owed = u_memory.reads_outstanding();
      end_writes_owed = u_memory.writes_outstanding();
    end
    irq_before = irq;
  end

  function automatic string resp_name(input logic [1:0] resp);
    return (resp == RESP_SLVERR) ? "SLVERR" : "DECERR";
  endfunction

  function automatic string end_case_label(input end_case_t item);
    string resp;
    resp = resp_name(item.resp);
    case (item.kind)
      END_CLEAN: return $sformatf("%s clean", item.shape);
      END_READ: return $sformatf("%s pass %0d last R beat, %s", item.shape, item.pass, resp);
      END_WRITE: return $sformatf("%s pass %0d last B response, %s", item.shape, item.pass, resp);
      END_SETTLE: return $sformatf("%s pass %0d first R beat at latency %0d, %s", item.shape, item.pass,
                                   item.offset, resp);
      END_LATE: return $sformatf("%s R beat %0d of the last pass, free stream, %s, %0d cycles after the last voxel",
                                 item.shape, item.ordinal, resp, LATE_GAP);
      END_FREE: return $sformatf("%s R beat %0d of the last pass, free stream, %s, offset %0d", item.shape,
                                 item.ordinal, resp, item.offset);
      default: return $sformatf("%s R beat %0d of the last pass, stopped stream, %s, offset %0d", item.shape,
                                item.ordinal, resp, item.offset);
    endcase
  endfunction

  function automatic void end_push(input string shape, input end_kind_t kind, input int pass, input int ordinal,
                                   input int offset, input logic [1:0] resp);
    end_case_t item;
    item.shape = shape;
    item.kind = kind;
    item.pass = pass;
    item.ordinal = ordinal;
    item.offset = offset;
    item.resp = resp;
    end_plan.push_back(item);
  endfunction

  task automatic case_fault(input string check);
    end_faults.push_back(check);
    $display("pass_end: %s: check failed: %s", end_label, check);
  endtask

  // Wait at falling edges for irq, so that the end snapshot above has been taken.
  task automatic await_end(input longint limit, output logic ended);
    longint waited;
    waited = 0;
    ended = 1'b1;
    while (irq !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        ended = 1'b0;
        return;
      end
    end
  endtask

  // Write START and expect BUSY alone.
  task automatic start_soft(output logic taken);
    logic [31:0] status;
    reg_write(REG_CTRL, 32'h1);
    frame_started = longint'(core_cycle);
    u_ahb.read_word(REG_STATUS, status);
    taken = status === STATUS_BUSY;
    if (!taken) begin
      case_fault($sformatf("STATUS reads %h right after START, expected BUSY alone", status));
    end
    frames_run++;
  endtask

  // The stream must be empty if the last pass never started. Otherwise it is
  // the whole voxel list ending with tlast, or a prefix of it closed by one
  // zero-count voxel with tlast, and nothing follows the tlast.
  task automatic judge_stream(input logic last_started, output string outcome);
    int count;
    int first_last;
    int compared;
    logic [127:0] closing;
    count = u_sink.taken_data.size();
    outcome = $sformatf("%0d voxels", count);
    if (!last_started) begin
      if (count != 0) begin
        case_fault($sformatf("%0d voxels sent although the last pass never started", count));
      end
      return;
    end
    if (count == 0) begin
      case_fault("the last pass had started and the stream was never closed");
      return;
    end
    first_last = -1;
    for (int index = 0; index < count; index++) begin
      if (u_sink.taken_last[index] && first_last < 0) begin
        first_last = index;
      end
    end
    if (first_last < 0) begin
      case_fault($sformatf("%0d voxels and no tlast", count));
      return;
    end
    if (first_last != count - 1) begin
      case_fault($sformatf("%0d voxels follow the tlast on voxel %0d", count - 1 - first_last, first_last));
      return;
    end
    closing = u_sink.taken_data[count - 1];
    compared = count;
    if (closing[87:64] == '0) begin
      compared = count - 1;
      outcome = $sformatf("%0d of %0d voxels and a zero-count close", count - 1, judge_voxels.size());
      if (closing[127:88] != '0 || closing[63:48] != '0) begin
        case_fault($sformatf("closing voxel %h has sum %0d and mean %h", closing, closing[127:88], closing[63:48]));
      end
      if (count - 1 > judge_voxels.size()) begin
        case_fault($sformatf("%0d voxels before the close, the model has %0d", count - 1, judge_voxels.size()));
        return;
      end
    end else begin
      outcome = $sformatf("all %0d voxels", count);
      if (count != judge_voxels.size()) begin
        case_fault($sformatf("tlast on a counted voxel after %0d voxels, the model has %0d and no close came",
                             count, judge_voxels.size()));
        return;
      end
    end
    for (int index = 0; index < compared; index++) begin
      logic [127:0] voxel;
      voxel = u_sink.taken_data[index];
      if (voxel != judge_voxels[index]) begin
        case_fault($sformatf("voxel %0d is code %h count %0d sum %0d, model code %h count %0d sum %0d", index,
                             voxel[47:0], voxel[87:64], voxel[127:88], judge_voxels[index][47:0],
                             judge_voxels[index][87:64], judge_voxels[index][127:88]));
        return;
      end
    end
  endtask

  // Clear a case that left a frame or the memory open, by a core reset if need be.
  task automatic recover_case();
    logic [31:0] status;
    u_memory.hold_error(1'b0);
    u_sink.stop_after(-1);
    repeat (400) @(posedge clk_core);
    u_ahb.read_word(REG_STATUS, status);
    if (status[0] || u_memory.reads_outstanding() != 0 || u_memory.writes_outstanding() != 0 || vox_tvalid) begin
      $display("pass_end: %s: core reset to clear the case", end_label);
      core_reset_pulse();
      repeat (20) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (30) @(posedge clk_core);
    end
    reg_write(REG_IRQ_PENDING, IRQ_DONE | IRQ_FAILED);
    u_memory.disarm_error();
    u_traffic.abandon_frame();
    u_sink.abandon_frame();
  endtask

  task automatic load_shape(input string name);
    if (name == "deep") begin
      load_case("boundary_big");
      while (case_words.size() > DEEP_POINTS) begin
        void'(case_words.pop_back());
      end
      case_name = "deep";
      case_points = DEEP_POINTS;
      model_case(case_quads, case_passes, case_fanin, case_pass_runs, case_run_lengths, case_entries,
                 case_voxels);
      if (case_passes != 3) begin
        fail($sformatf("deep: %0d points give %0d merge passes, the run needs 3", DEEP_POINTS, case_passes));
      end
    end else begin
      load_case(name);
    end
    program_case();
    loaded_shape = name;
  endtask

  // Run one case: the frame with its error, checked, then a clean frame that
  // starts at once. A clean case runs the clean frame alone and counts the
  // beats and responses of each pass for the cases after it.
  task automatic run_end_case(input end_case_t item);
    logic error_case;
    logic taken;
    logic ended;
    logic found;
    logic opened;
    logic [31:0] status;
    logic [31:0] pending;
    logic [39:0] base;
    longint due;
    longint released;
    longint waited;
    longint start;
    longint limit;
    string outcome;
    string timing;
    int code;
    int ordinal;

    error_case = item.kind != END_CLEAN;
    code = (item.resp == RESP_SLVERR) ? CODE_SLVERR : CODE_DECERR;
    end_label = end_case_label(item);
    if (item.kind == END_FREE && voxel_latency < 0) begin
      $display("pass_end: %s: skipped, the late case measured no latency", end_label);
      return;
    end
    if (item.kind == END_FREE && longint'(item.offset) < beat_latency - voxel_latency) begin
      $display("pass_end: %s: skipped, the beat comes due later", end_label);
      return;
    end
    if (item.shape != loaded_shape) begin
      load_shape(item.shape);
    end
    end_faults.delete();
    u_memory.faults = 0;
    u_sink.faults = 0;
    u_traffic.faults = 0;
    error_taken_cycle = -1;
    last_voxel_cycle = -1;
    end_cycle = -1;
    opened = 1'b0;
    found = 1'b0;
    due = 0;
    released = 0;

    if (error_case) begin
      // arm the error
      ordinal = item.ordinal;
      case (item.kind)
        END_READ: ordinal = shape_beats[item.pass];
        END_WRITE: ordinal = shape_responses[item.pass];
        default: ;
      endcase
      case (item.kind)
        END_READ, END_WRITE: u_memory.arm_error(item.kind == END_READ, item.pass, ordinal, item.resp);
        END_SETTLE: begin
          base = ((item.pass - 1) % 2 == 0) ? case_scratch0 : case_scratch1;
          u_memory.arm_quick(base, base + 40'(32 * case_quads * RUN_DEPTH), item.offset, item.resp);
        end
        default: begin
          u_memory.arm_error(1'b1, case_passes, ordinal, item.resp);
          u_memory.hold_error(1'b1);
        end
      endcase
      if (ordinal == 0 && item.kind != END_SETTLE) begin
        case_fault("the clean frame counted no beat or response to fail");
      end

      // start with the stream recorded, to be judged here
      u_memory.clear();
      u_memory.load_points(case_point_addr, case_words);
      u_traffic.begin_frame(case_name, case_points, case_depth, case_quads, case_passes, case_fanin,
                            case_point_addr, case_scratch0, case_scratch1, case_pass_runs,
                            case_run_lengths, case_entries);
      u_sink.record_frame(case_name, case_voxels);
      if (item.kind == END_STOPPED) begin
        u_sink.stop_after(case_voxels.size() - 1);
      end
      judge_passes = case_passes;
      judge_voxels = case_voxels;
      start_soft(taken);

      // A failed frame may take twice the clean one, and the late gap.
      limit = (shape_cycles > 0) ? 2 * shape_cycles + longint'(LATE_GAP) + longint'(END_LIMIT) : frame_limit();

      // wait for the held beat to come due
      if (item.kind inside {END_LATE, END_FREE, END_STOPPED}) begin
        waited = 0;
        found = 1'b1;
        while (u_memory.holding !== 1'b1 && found) begin
          @(negedge clk_core);
          waited++;
          if (waited > limit || irq === 1'b1) begin
            case_fault($sformatf("R beat %0d of the last pass never came due", ordinal));
            found = 1'b0;
          end
        end
        due = longint'(core_cycle);
      end

      // Release it: late, at an offset from the free stream's last voxel as
      // the late case measured, or apart from a stopped last voxel.
      if (found && item.kind == END_LATE) begin
        waited = 0;
        while (last_voxel_cycle < 0 && irq !== 1'b1 && waited < limit) begin
          @(negedge clk_core);
          waited++;
        end
        if (last_voxel_cycle < 0) begin
          $display("pass_end: %s: the last voxel waits for the held beat", end_label);
        end
        while (last_voxel_cycle >= 0 && longint'(core_cycle) < last_voxel_cycle + longint'(LATE_GAP)
               && irq !== 1'b1) begin
          @(negedge clk_core);
        end
      end
      if (found && item.kind == END_FREE) begin
        while (longint'(core_cycle) < due + voxel_latency + longint'(item.offset) - beat_latency && irq !== 1'b1) begin
          @(negedge clk_core);
        end
      end
      if (found && item.kind == END_STOPPED) begin
        waited = 0;
        while (!(u_sink.received == case_voxels.size() - 1 && vox_tvalid === 1'b1) && irq !== 1'b1
               && waited < limit) begin
          @(negedge clk_core);
          waited++;
        end
        if (waited >= limit) begin
          $display("pass_end: %s: the last voxel waits for the held beat", end_label);
        end
        repeat (STOP_REST) @(negedge clk_core);
        start = longint'(core_cycle) + ((item.offset < 0) ? -longint'(item.offset) : longint'(0));
        while (found && (u_sink.stop_at >= 0 || u_memory.inject_held) && irq !== 1'b1) begin
          if (longint'(core_cycle) >= start) begin
            u_sink.stop_after(-1);
          end
          if (longint'(core_cycle) >= start + longint'(item.offset)) begin
            u_memory.hold_error(1'b0);
          end
          @(negedge clk_core);
        end
      end
      released = longint'(core_cycle);
      u_memory.hold_error(1'b0);
      u_sink.stop_after(-1);

      // judge the failed frame
      await_end(limit, ended);
      opened = !ended;
      if (!ended) begin
        case_fault($sformatf("no irq within %0d cycles", limit));
      end else begin
        @(posedge hclk);
        u_ahb.read_word(REG_STATUS, status);
        u_ahb.read_word(REG_IRQ_PENDING, pending);
        if (!u_memory.injected) begin
          case_fault("the frame ended before the memory gave the error");
        end
        if (status === STATUS_DONE) begin
          case_fault($sformatf("STATUS reads DONE, the %s went unreported", resp_name(item.resp)));
        end else if (status !== failed_status(code)) begin
          case_fault($sformatf("STATUS %h, expected ERROR with CODE %0d", status, code));
        end
        if (pending !== IRQ_FAILED) begin
          case_fault($sformatf("IRQ_PENDING %h, expected the failed bit alone", pending));
        end
        if (end_reads_owed != 0 || end_writes_owed != 0) begin
          case_fault($sformatf("BUSY fell with %0d reads and %0d writes owed by the memory", end_reads_owed,
                               end_writes_owed));
        end
        opened = status[0] || end_reads_owed != 0 || end_writes_owed != 0;
      end
      if (u_traffic.error_code != code) begin
        case_fault($sformatf("the design never took the %s response", resp_name(item.resp)));
      end else if (u_traffic.read_pass != u_traffic.error_pass) begin
        case_fault($sformatf("pass %0d started after the error in pass %0d", u_traffic.read_pass,
                             u_traffic.error_pass));
      end
      judge_stream(((u_traffic.error_pass >= 0) ? u_traffic.error_pass : u_traffic.read_pass) == judge_passes,
                   outcome);
      timing = ended ? $sformatf(", ended %0d cycles after START", end_cycle - frame_started) : "";
      if (error_taken_cycle >= 0 && last_voxel_cycle >= 0) begin
        timing = $sformatf("%s, error taken %0d cycles from the last voxel", timing,
                           error_taken_cycle - last_voxel_cycle);
      end
      $display("pass_end: %s: %s%s", end_label, outcome, timing);
      if (item.kind == END_LATE) begin
        voxel_latency = -1;
        if (found && last_voxel_cycle >= 0 && error_taken_cycle >= 0) begin
          voxel_latency = last_voxel_cycle - due;
          beat_latency = error_taken_cycle - released;
          $display("pass_end: %s: last voxel %0d cycles after the beat came due, beat taken %0d after release",
                   item.shape, voxel_latency, beat_latency);
        end
      end
      if (!opened) begin
        u_traffic.end_frame(1'b0);
      end
      u_sink.abandon_frame();
      u_memory.disarm_error();
      if (opened) begin
        recover_case();
      end
    end

    // the clean frame, at once after a failed frame that ended as it must
    prepare_case();
    start_soft(taken);
    if (taken && error_case && !opened) begin
      reg_write(REG_IRQ_PENDING, IRQ_DONE | IRQ_FAILED);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b0) begin
        case_fault("irq stays high after IRQ_PENDING is cleared");
        taken = 1'b0;
      end
    end
    ended = 1'b0;
    status = '0;
    if (taken) begin
      await_end(frame_limit(), ended);
      if (!ended) begin
        case_fault($sformatf("clean %s: no irq within %0d cycles", case_name, frame_limit()));
      end
    end
    if (ended) begin
      @(posedge hclk);
      u_ahb.read_word(REG_STATUS, status);
      u_ahb.read_word(REG_IRQ_PENDING, pending);
      if (status !== STATUS_DONE) begin
        case_fault($sformatf("clean %s: STATUS %h at the frame end, expected DONE", case_name, status));
      end
      if (pending !== IRQ_DONE) begin
        case_fault($sformatf("clean %s: IRQ_PENDING %h at the frame end, expected the done bit", case_name, pending));
      end
      if (end_reads_owed != 0 || end_writes_owed != 0) begin
        case_fault($sformatf("clean %s: BUSY fell with %0d reads and %0d writes owed", case_name,
                             end_reads_owed, end_writes_owed));
      end
      u_traffic.end_frame(1'b1);
      u_sink.end_frame(1'b1, 1'b0);
      reg_write(REG_IRQ_PENDING, IRQ_DONE | IRQ_FAILED);
      if (item.kind == END_CLEAN) begin
        shape_cycles = end_cycle - frame_started;
        for (int pass = 0; pass < 8; pass++) begin
          shape_beats[pass] = u_memory.pass_beats[pass];
          shape_responses[pass] = u_memory.pass_responses[pass];
        end
      end
    end
    if (status !== STATUS_DONE) begin
      recover_case();
    end

    // report the case
    if (u_memory.faults > 0) begin
      end_faults.push_back(u_memory.first_fault);
    end
    if (u_traffic.faults > 0) begin
      end_faults.push_back(u_traffic.first_fault);
    end
    if (u_sink.faults > 0) begin
      end_faults.push_back(u_sink.first_fault);
    end
    end_cases++;
    if (end_faults.size() == 0) begin
      $display("pass_end: %s: PASS", end_label);
    end else begin
      end_failed++;
      $display("BENCH FAIL pass_end: %s: %s%s", end_label, end_faults[0],
               (end_faults.size() > 1) ? $sformatf(" (%0d more checks failed)", end_faults.size() - 1) : "");
    end
  endtask

  task automatic test_pass_end();
    logic [1:0] kinds [2];
    kinds = '{RESP_SLVERR, RESP_DECERR};
    end_cases = 0;
    end_failed = 0;
    loaded_shape = "";
    shape_cycles = 0;
    voxel_latency = -1;
    beat_latency = 0;
    u_memory.keep_going = 1'b1;
    u_sink.keep_going = 1'b1;
    u_traffic.keep_going = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // Trailing beats of the single quad of count_3, the last pass: its last
    // beat, free and stopped, then the first beat without an entry, free.
    end_push("count_3", END_CLEAN, 0, 0, 0, RESP_OKAY);
    foreach (kinds[kind]) begin
      end_push("count_3", END_LATE, 1, RUN_DEPTH, 0, kinds[kind]);
      for (int offset = FREE_FIRST; offset <= FREE_LAST; offset++) begin
        end_push("count_3", END_FREE, 1, RUN_DEPTH, offset, kinds[kind]);
      end
      for (int offset = STOP_FIRST; offset <= STOP_LAST; offset++) begin
        end_push("count_3", END_STOPPED, 1, RUN_DEPTH, offset, kinds[kind]);
      end
      end_push("count_3", END_LATE, 1, LATE_BEAT, 0, kinds[kind]);
      for (int offset = FREE_FIRST / 2; offset <= FREE_LAST / 2; offset++) begin
        end_push("count_3", END_FREE, 1, LATE_BEAT, offset, kinds[kind]);
      end

      // the end of pass 0 before the last pass, and the start of the last pass
      end_push("count_3", END_READ, 0, 0, 0, kinds[kind]);
      end_push("count_3", END_WRITE, 0, 0, 0, kinds[kind]);
      for (int latency = 0; latency <= 4; latency += 2) begin
        end_push("count_3", END_SETTLE, 1, 0, latency, kinds[kind]);
      end
    end

    // the last beat of the second quad of count_4_depths_plus_1
    end_push("count_4_depths_plus_1", END_CLEAN, 0, 0, 0, RESP_OKAY);
    foreach (kinds[kind]) begin
      end_push("count_4_depths_plus_1", END_LATE, 1, 2 * RUN_DEPTH, 0, kinds[kind]);
      for (int offset = FREE_FIRST / 2; offset <= FREE_LAST / 2; offset++) begin
        end_push("count_4_depths_plus_1", END_FREE, 1, 2 * RUN_DEPTH, offset, kinds[kind]);
      end
    end

    // ends of pass 0 and of a quad pass that writes back, and the starts of the passes after them
    end_push("count_few", END_CLEAN, 0, 0, 0, RESP_OKAY);
    foreach (kinds[kind]) begin
      for (int pass = 0; pass < 2; pass++) begin
        end_push("count_few", END_READ, pass, 0, 0, kinds[kind]);
        end_push("count_few", END_WRITE, pass, 0, 0, kinds[kind]);
      end
      for (int pass = 1; pass <= 2; pass++) begin
        end_push("count_few", END_SETTLE, pass, 0, 0, kinds[kind]);
        end_push("count_few", END_SETTLE, pass, 0, 2, kinds[kind]);
      end
    end

    // ends of a refill pass that writes back
    end_push("deep", END_CLEAN, 0, 0, 0, RESP_OKAY);
    end_push("deep", END_READ, 2, 0, 0, RESP_SLVERR);
    end_push("deep", END_WRITE, 2, 0, 0, RESP_DECERR);

    foreach (end_plan[index]) begin
      run_end_case(end_plan[index]);
    end
    $display("pass_end: %0d of %0d cases failed", end_failed, end_cases);
    if (end_failed > 0) begin
      $display("BENCH FAIL pass_end: %0d of %0d cases failed", end_failed, end_cases);
      $fatal(1, "pass_end: %0d of %0d cases failed", end_failed, end_cases);
    end
  endtask

  // Drain runs. Each holds one channel of the memory around a failing
  // response, so that requests formed before the error are still waiting
  // when it is taken and the reaction of the design shows at the port.

  localparam int HELD_LIMIT = 20_000;

  // Point beat 44 of held_w_long is one of the last that the port takes before
  // the held writes stop the points, so the error waits behind stalled points.
  localparam int HELD_LONG_BEAT = 44;

  // The point buffer of the runs below leaves room for 2^24 points before the scratch buffers.
  localparam logic [39:0] DISTINCT_POINTS = 40'h02_0000_0000;
  localparam logic [39:0] DISTINCT_SCRATCH0 = 40'h02_1000_0000;
  localparam logic [39:0] DISTINCT_SCRATCH1 = 40'h02_2000_0000;

  string        held_faults [$];

  // Make random points with distinct codes. A bijection of the point index on
  // 24 bits gives x, y and z of 8 bits each, which scale 1 quantizes to themselves.
  task automatic make_distinct_case(input string name, input int points);
    case_words.delete();
    for (int index = 0; index < points; index++) begin
      logic [23:0] mixed;
      mixed = 24'(index) * 24'h9E_3779;
      mixed = mixed ^ (mixed >> 12);
      mixed = mixed * 24'h85_EBCB;
      mixed = mixed ^ (mixed >> 11);
      case_words.push_back({16'(index) ^ 16'hA5C3, 8'd0, mixed[23:16], 8'd0, mixed[15:8], 8'd0, mixed[7:0]});
    end
    case_name = name;
    case_points = points;
    case_origin_x = '0;
    case_origin_y = '0;
    case_origin_z = '0;
    case_scale = 16'h0100;
    case_point_addr = DISTINCT_POINTS;
    case_scratch0 = DISTINCT_SCRATCH0;
    case_scratch1 = DISTINCT_SCRATCH1;
    case_depth = RUN_DEPTH;
    model_case(case_quads, case_passes, case_fanin, case_pass_runs, case_run_lengths, case_entries,
               case_voxels);
  endtask

  task automatic held_fault(input string check);
    held_faults.push_back(check);
    $display("bench: %s: check failed: %s", case_name, check);
  endtask

  // Collect the faults of the bench modules, and end the run on the first one.
  task automatic held_verdict(input string name);
    if (u_memory.faults > 0) begin
      held_faults.push_back(u_memory.first_fault);
    end
    if (u_traffic.faults > 0) begin
      held_faults.push_back(u_traffic.first_fault);
    end
    if (u_sink.faults > 0) begin
      held_faults.push_back(u_sink.first_fault);
    end
    if (held_faults.size() > 0) begin
      $display("BENCH FAIL %s: %s%s", name, held_faults[0],
               (held_faults.size() > 1) ? $sformatf(" (%0d more checks failed)", held_faults.size() - 1) : "");
      $fatal(1, "%s: %s", name, held_faults[0]);
    end
  endtask

  task automatic test_held(input string name);
    int points;
    int cycles;
    logic hold_reads;
    logic after_burst;
    logic on_read;
    int pass;
    int ordinal;
    logic [1:0] resp;
    int code;
    logic ended;
    logic waiting;
    logic [31:0] status;
    logic [31:0] pending;
    string channel;
    string held;

    // choose the frame, the hold and the failing response
    hold_reads = 1'b0;
    after_burst = 1'b0;
    on_read = 1'b1;
    resp = RESP_SLVERR;
    case (name)
      "held_ar": begin
        points = 256;
        cycles = 400;
        hold_reads = 1'b1;
        pass = 1;
        ordinal = 1;
      end
      "held_w": begin
        points = 229;
        cycles = 400;
        pass = 0;
        ordinal = 40;
      end
      "held_w_long": begin
        points = 2404;
        cycles = 3000;
        pass = 0;
        ordinal = HELD_LONG_BEAT;
        void'($value$plusargs("held_beat=%d", ordinal));
      end
      "held_b": begin
        points = 229;
        cycles = 400;
        after_burst = 1'b1;
        on_read = 1'b0;
        pass = 0;
        ordinal = 1;
        resp = RESP_DECERR;
      end
      default: fail($sformatf("no drain case %s", name));
    endcase
    code = (resp == RESP_SLVERR) ? CODE_SLVERR : CODE_DECERR;
    channel = on_read ? "R beat" : "B response";
    held = hold_reads ? "ARREADY" : "WREADY";

    reg_write(REG_IRQ_ENABLE, 32'h3);
    make_distinct_case(name, points);
    program_case();
    prepare_case();
    u_memory.keep_going = 1'b1;
    u_traffic.keep_going = 1'b1;
    u_sink.keep_going = 1'b1;
    if (hold_reads) begin
      u_memory.gate_arready(cycles);
    end else begin
      u_memory.hold_wready(cycles, after_burst);
    end
    u_memory.arm_error(on_read, pass, ordinal, resp);
    $display("bench: %s will get %s on %s %0d of pass %0d, %s held for %0d cycles", name, resp_name(resp),
             channel, ordinal, pass, held, cycles);
    start_frame();
    await_end(longint'(HELD_LIMIT) + longint'(cycles), ended);

    // the error must have been taken while the held channel waited
    if (!u_memory.injected) begin
      held_fault("the memory never gave the error response");
    end else if (u_traffic.error_code != code) begin
      held_fault($sformatf("the design never took the %s response", resp_name(resp)));
    end else begin
      waiting = hold_reads ? u_traffic.error_ar_waiting : u_traffic.error_w_waiting;
      if (!waiting) begin
        held_fault($sformatf("no request waited on %s when the error was taken, so the drain went unchecked",
                             held));
      end
    end
    if ((hold_reads ? u_memory.arready_gate_start : u_memory.wready_hold_start) < 0) begin
      held_fault("the hold never started");
    end
    $display("bench: %s: %0d ARs, %0d AWs and %0d W beats with strobes offered after the error, from %0d to %0d cycles after it",
             name, u_traffic.late_reads, u_traffic.late_writes, u_traffic.late_beats, u_traffic.late_first,
             u_traffic.late_last);

    // judge the frame end
    if (!ended) begin
      held_fault($sformatf("no irq within %0d cycles", HELD_LIMIT + cycles));
      held_verdict(name);
    end
    @(posedge hclk);
    u_ahb.read_word(REG_STATUS, status);
    u_ahb.read_word(REG_IRQ_PENDING, pending);
    if (status !== failed_status(code)) begin
      held_fault($sformatf("STATUS %h, expected ERROR with CODE %0d", status, code));
    end
    if (pending !== IRQ_FAILED) begin
      held_fault($sformatf("IRQ_PENDING %h, expected the failed bit alone", pending));
    end
    if (end_reads_owed != 0 || end_writes_owed != 0) begin
      held_fault($sformatf("BUSY fell with %0d reads and %0d writes owed by the memory", end_reads_owed,
                           end_writes_owed));
    end
    u_traffic.end_frame(1'b0);
    u_sink.end_frame(1'b0, u_traffic.error_pass == case_passes);
    $display("bench: %s ended %0d cycles after START", name, end_cycle - frame_started);
    held_verdict(name);
    clear_irq(IRQ_FAILED);
  endtask

  // Largest point counts. Pass 0 of such a frame reads for millions of
  // cycles, so only its first point reads are watched, and a core reset then
  // ends the frame.

  localparam logic [39:0] BIG_POINTS = 40'h00_0000_0E80;
  localparam logic [39:0] BIG_SCRATCH0 = 40'h10_0000_0000;
  localparam logic [39:0] BIG_SCRATCH1 = 40'h20_0000_0000;
  localparam int BIG_WINDOW = 4_000;
  localparam int BIG_GAP = 400;

  // point reads of the watched window
  logic         point_watch;
  logic [39:0]  point_next;
  int           point_reads;
  longint       point_beats;
  longint       point_first_cycle;
  longint       point_last_cycle;
  longint       point_gap;

  initial begin
    point_watch = 1'b0;
  end

  always @(posedge clk_core) begin
    if (point_watch && mem_arvalid && mem_arready && mem_arid == 6'(POINT_ID)) begin
      int beats;
      beats = int'(mem_arlen) + 1;
      if (beats > 16) begin
        held_fault($sformatf("point read %0d at %h has %0d beats, more than 16", point_reads, mem_araddr, beats));
      end
      if (int'(mem_araddr[11:0]) + 32 * beats > 4096) begin
        held_fault($sformatf("point read %0d at %h of %0d beats crosses a 4 KB boundary", point_reads, mem_araddr,
                             beats));
      end
      if (mem_araddr != point_next) begin
        held_fault($sformatf("point read %0d at %h, the next point beat is at %h", point_reads, mem_araddr,
                             point_next));
      end
      if (point_reads == 0) begin
        point_first_cycle = longint'(core_cycle);
      end else if (longint'(core_cycle) - point_last_cycle > point_gap) begin
        point_gap = longint'(core_cycle) - point_last_cycle;
      end
      point_last_cycle = longint'(core_cycle);
      point_next = mem_araddr + 40'(32 * beats);
      point_reads++;
      point_beats += longint'(beats);
    end
  end

  task automatic big_frame(input int points);
    longint waited;
    case_name = $sformatf("big_%06h", points);
    case_points = points;
    case_words.delete();
    case_origin_x = '0;
    case_origin_y = '0;
    case_origin_z = '0;
    case_scale = 16'h0100;
    case_point_addr = BIG_POINTS;
    case_scratch0 = BIG_SCRATCH0;
    case_scratch1 = BIG_SCRATCH1;
    case_depth = RUN_DEPTH;
    plan_frame(longint'(points), case_quads, case_passes, case_fanin);
    case_pass_runs.delete();
    case_run_lengths.delete();
    case_entries.delete();
    case_voxels.delete();
    program_case();
    prepare_case();
    point_next = BIG_POINTS;
    point_reads = 0;
    point_beats = 0;
    point_first_cycle = -1;
    point_last_cycle = -1;
    point_gap = 0;
    point_watch = 1'b1;
    start_frame();

    // watch the point reads from the first one on
    waited = 0;
    while (point_reads == 0 && waited < longint'(BIG_GAP)) begin
      @(posedge clk_core);
      waited++;
    end
    if (point_reads == 0) begin
      held_fault($sformatf("no point read within %0d cycles of START", BIG_GAP));
    end else begin
      while (longint'(core_cycle) < point_first_cycle + longint'(BIG_WINDOW)) begin
        @(posedge clk_core);
      end
      if (longint'(core_cycle) - point_last_cycle > point_gap) begin
        point_gap = longint'(core_cycle) - point_last_cycle;
      end
      if (point_gap > longint'(BIG_GAP)) begin
        held_fault($sformatf("%0d cycles without a point read, %0d reads of %0d beats in all", point_gap,
                             point_reads, point_beats));
      end
    end
    point_watch = 1'b0;
    $display("bench: %s: %0d point reads of %0d beats up to %h in the first %0d cycles, longest gap %0d cycles",
             case_name, point_reads, point_beats, point_next, BIG_WINDOW, point_gap);

    // end the frame by a core reset
    core_reset_pulse();
    repeat (20) @(posedge clk_core);
    wait_not_busy("after the core reset that ends a large frame");
    wait_irq(400, "core reset of a large frame");
    expect_status_code4("after the core reset that ends a large frame");
    clear_irq(IRQ_FAILED);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (30) @(posedge clk_core);
    u_traffic.abandon_frame();
    u_sink.abandon_frame();
  endtask

  task automatic test_big_count();
    int counts [3];
    counts = '{32'hFF_FFFD, 32'hFF_FFFE, 32'hFF_FFFF};
    u_memory.keep_going = 1'b1;
    u_traffic.keep_going = 1'b1;
    u_sink.keep_going = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h3);
    foreach (counts[index]) begin
      big_frame(counts[index]);
    end
    held_verdict("big_count");
  endtask

  // Pass 1 rate. Random points with distinct codes at fan-in 12, 16 and 12
  // again in a frame of three merge passes, with no back-pressure.

  localparam int PASS1_GOAL = 950;

  task automatic test_pass1_rate();
    int counts [3];
    int fanins [3];
    longint rate;
    counts = '{1100, 2000, 9000};
    fanins = '{12, 16, 12};
    reg_write(REG_IRQ_ENABLE, 32'h3);
    foreach (counts[index]) begin
      make_distinct_case($sformatf("pass1_%0d", counts[index]), counts[index]);
      if (case_fanin != fanins[index] || case_passes < 2) begin
        fail($sformatf("%s: %0d merge passes of fan-in %0d, the run needs fan-in %0d and a pass after pass 1",
                       case_name, case_passes, case_fanin, fanins[index]));
      end
      program_case();
      prepare_case();
      start_frame();
      wait_irq(frame_limit(), case_name);
      finish_done();
      if (u_traffic.write_entries[1] == 0) begin
        held_fault("pass 1 wrote no entry");
        rate = 0;
      end else begin
          rate = u_traffic.write_entries[1] * 1000 / (u_traffic.write_last[1] - u_traffic.write_first[1] + 1);
      end
      $display("bench: %s pass 1 wrote %0d entries from cycle %0d to %0d", case_name, u_traffic.write_entries[1],
               u_traffic.write_first[1], u_traffic.write_last[1]);
      $display("FIGURE pass1_entries_per_kcycle_%0d %0d", counts[index], rate);
      if (rate < longint'(PASS1_GOAL)) begin
        held_fault($sformatf("pass 1 took %0d entries per 1000 cycles, the goal is %0d", rate, PASS1_GOAL));
      end
    end
    held_verdict("pass1_rate");
  endtask

  // test selection
  logic test_ready;

  initial begin
    test_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("bench: test %s, clk_core period %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"workload", "morton", "counts", "slverr", "decerr", "core_reset", "hclk_reset", "stalls", "ahb", "boundary", "wide",
                            "pass_end"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    reset_all();
    test_ready = 1'b1;
  end

  task automatic finish_test();
    $display("bench: %s finished, %0d frames, %0d core cycles", test_name, frames_run, core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Run each test in a process of its own. The compiler inlines every task
  // into its process, and one process for all tests took 20 minutes to build.
  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload("workload");
      test_pass1_rate();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "morton") begin
      test_workload("morton");
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "counts") begin
      test_counts();
      test_big_count();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "slverr") begin
      test_errors(RESP_SLVERR);
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "decerr") begin
      test_errors(RESP_DECERR);
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "hclk_reset") begin
      test_hclk_reset();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "stalls") begin
      test_stalls();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "ahb") begin
      test_ahb();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "boundary") begin
      test_boundary();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "wide") begin
      test_wide();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "pass_end") begin
      test_pass_end();
      test_held("held_ar");
      test_held("held_w");
      test_held("held_w_long");
      test_held("held_b");
      finish_test();
    end
  end

endmodule
