// Voxel stream sink

module gemlik_tb_voxel_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         error_seen,

  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic         tlast
);

  // verilator lint_off BLKSEQ

  localparam int RESET_ACT = 3;
  localparam int RESET_SETTLE = 8;

  // back-pressure settings
  int          ready_percent;
  int          ready_hold;
  int          ready_every;
  logic        ready_held;
  logic [31:0] random_state;

  // frame state
  logic         frame_active;
  string        frame_name;
  logic [127:0] expected [$];
  int           total;
  logic         complete;
  logic         closed;
  logic         whole_expected;
  int           received;
  int           after_error;
  longint       first_cycle;
  longint       last_cycle;
  longint       count_sum;

  // every voxel taken in the frame, for a caller that judges the stream itself
  logic [127:0] taken_data [$];
  logic         taken_last [$];
  logic         record_only;
  int           stop_at;

  // A run that goes on after a failed case keeps its faults here instead of stopping.
  logic         keep_going;
  int           faults;
  string        first_fault;

  // previous edge
  logic         reset_seen;
  int           reset_edges;
  int           settle_edges;
  logic         last_tvalid;
  logic         last_tready;
  logic [127:0] last_tdata;
  logic         last_tlast;

  initial begin
    ready_percent = 100;
    ready_hold = 0;
    ready_every = 0;
    ready_held = 1'b0;
    random_state = 32'h8765_4321;
    keep_going = 1'b0;
    faults = 0;
    first_fault = "";
    frame_active = 1'b0;
    reset_seen = 1'b0;
    reset_edges = 0;
    settle_edges = 0;
    clear_frame();
    last_tvalid = 1'b0;
    last_tready = 1'b0;
    last_tdata = '0;
    last_tlast = 1'b0;
    void'($value$plusargs("vox_pct=%d", ready_percent));
    void'($value$plusargs("vox_hold=%d", ready_hold));
    void'($value$plusargs("vox_every=%d", ready_every));
    $display("sink: tready %0d percent, held low %0d of every %0d cycles",
             ready_percent, ready_hold, ready_every);
  end

  task automatic fail(input string reason);
    if (keep_going) begin
      if (faults == 0) begin
        first_fault = {"sink: ", reason};
      end
      faults++;
      if (faults <= 4) begin
        $display("sink: check failed: %s", reason);
      end
      return;
    end
    $display("BENCH FAIL sink: %s", reason);
    $fatal(1, "sink: %s", reason);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic clear_frame();
    expected.delete();
    total = 0;
    complete = 1'b0;
    closed = 1'b0;
    whole_expected = 1'b0;
    received = 0;
    after_error = 0;
    first_cycle = 0;
    last_cycle = 0;
    count_sum = 0;
    taken_data.delete();
    taken_last.delete();
    record_only = 1'b0;
    stop_at = -1;
  endtask

  task automatic begin_frame(input string name, input logic [127:0] voxels [$]);
    clear_frame();
    frame_name = name;
    expected = voxels;
    total = voxels.size();
    frame_active = 1'b1;
  endtask

  // Hold tready low until released, whatever the back-pressure settings.
  task automatic hold_ready(input logic hold);
    ready_held = hold;
  endtask

  // Take every voxel without judging it, for a frame whose stream the caller checks.
  task automatic record_frame(input string name, input logic [127:0] voxels [$]);
    begin_frame(name, voxels);
    record_only = 1'b1;
  endtask

  // Hold tready low once count voxels are in. A count of -1 releases it.
  task automatic stop_after(input int count);
    stop_at = count;
  endtask

  // Expect the whole stream exact even though an error comes, because the
  // error arrives only after the last voxel has been formed.
  task automatic expect_whole();
    whole_expected = 1'b1;
  endtask

  // Check the stream at the frame end: whole and exact, or closed after an error.
  task automatic end_frame(input logic clean, input logic close_expected);
    if ((clean || whole_expected) && (!complete || expected.size() != 0)) begin
      fail($sformatf("%s: %0d of %0d voxels received", frame_name, received, total));
    end
    if (!clean && !whole_expected && close_expected && !closed) begin
      fail($sformatf("%s: the stream was not closed with a zero-count voxel", frame_name));
    end
    if (!clean && !whole_expected && !close_expected && received != 0) begin
      fail($sformatf("%s: %0d voxels sent although the last pass never started", frame_name, received));
    end
    frame_active = 1'b0;
  endtask

  task automatic abandon_frame();
    frame_active = 1'b0;
  endtask

  function automatic longint voxel_rate();
    if (received == 0) begin
      return 0;
    end
    return longint'(received) * 1000 / (last_cycle - first_cycle + 1);
  endfunction

  task automatic take(input logic [127:0] voxel, input logic last);
    if (!frame_active) begin
      fail($sformatf("voxel %h outside a frame", voxel));
    end
    taken_data.push_back(voxel);
    taken_last.push_back(last);
    if (record_only) begin
      received++;
      return;
    end
    if (complete || closed) begin
      fail($sformatf("%s: voxel %h after the last one", frame_name, voxel));
    end
    if (received == 0) begin
      first_cycle = longint'(cycle);
    end
    last_cycle = longint'(cycle);
    received++;
    count_sum += longint'(voxel[87:64]);

    // After an error anything may drain out, up to the zero-count voxel with
    // tlast. That voxel sums no point, so its sum and mean are zero as well.
    if (error_seen && !whole_expected) begin
      after_error++;
      if (last) begin
        if (voxel[87:64] != '0) begin
          fail($sformatf("%s: closing voxel %h after the error has a nonzero count", frame_name, voxel));
        end
        if (voxel[127:88] != '0 || voxel[63:48] != '0) begin
          fail($sformatf("%s: closing voxel %h has sum %0d and mean %h, expected zero", frame_name,
                         voxel, voxel[127:88], voxel[63:48]));
        end
        closed = 1'b1;
        $display("sink: %s stream closed after the error, %0d voxels before it", frame_name,
                 received - after_error);
      end
    end else begin
      if (expected.size() == 0) begin
        fail($sformatf("%s: voxel %h beyond the model's %0d", frame_name, voxel, total));
      end
      if (voxel != expected[0]) begin
        fail($sformatf("%s: voxel %0d is code %h mean %h count %0d sum %0d, model code %h mean %h count %0d sum %0d",
                       frame_name, received - 1, voxel[47:0], voxel[63:48], voxel[87:64], voxel[127:88],
                       expected[0][47:0], expected[0][63:48], expected[0][87:64], expected[0][127:88]));
      end
      void'(expected.pop_front());
      if (last != (expected.size() == 0)) begin
        fail($sformatf("%s: tlast %0d on voxel %0d of %0d", frame_name, last, received - 1, total));
      end
      if (last) begin
        complete = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      settle_edges = 0;
      if (reset_edges < RESET_SETTLE) begin
        reset_edges++;
      end
      if (reset_edges > RESET_ACT && tvalid) begin
        fail("vox_tvalid is high during core reset");
      end
      frame_active = 1'b0;
      clear_frame();
      last_tvalid = 1'b0;
      tready <= 1'b0;
    end else if (reset_seen) begin
      logic draw;
      reset_edges = 0;
      if (settle_edges < RESET_SETTLE && tvalid) begin
        fail($sformatf("vox_tvalid is high %0d cycles after core reset", settle_edges));
      end
      if (settle_edges < RESET_SETTLE) begin
        settle_edges++;
      end

      // hold until ready
      if (last_tvalid && !last_tready && (!tvalid || tdata != last_tdata || tlast != last_tlast)) begin
        fail("voxel changed before vox_tready");
      end
      if (tvalid && tready) begin
        take(tdata, tlast);
      end

      // drive tready for the next cycle
      draw = (next_random() % 100) < ready_percent;
      if (ready_held || (stop_at >= 0 && received >= stop_at)
          || (ready_every > 0 && (cycle % longint'(ready_every)) < longint'(ready_hold))) begin
        draw = 1'b0;
      end
      tready <= draw;
      last_tvalid = tvalid;
      last_tready = tready;
      last_tdata = tdata;
      last_tlast = tlast;
    end
  end

endmodule
