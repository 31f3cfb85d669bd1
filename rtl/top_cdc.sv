// START handshake and status crossing

module top_cdc (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start_request,
  input  logic [34:0] point_addr,
  input  logic [23:0] point_count,
  input  logic [34:0] scratch0_addr,
  input  logic [34:0] scratch1_addr,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] origin_z,
  input  logic [15:0] scale,
  output logic        config_hold,
  output logic        core_in_reset,
  output logic        frame_busy,
  output logic        frame_end,
  output logic [2:0]  frame_code,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        sequencer_ready,
  input  logic        sequencer_busy,
  input  logic [2:0]  sequencer_code,
  output logic        frame_start,
  output logic [34:0] frame_point_addr,
  output logic [23:0] frame_point_count,
  output logic [34:0] frame_scratch0_addr,
  output logic [34:0] frame_scratch1_addr,
  output logic [15:0] frame_origin_x,
  output logic [15:0] frame_origin_y,
  output logic [15:0] frame_origin_z,
  output logic [15:0] frame_scale
);

  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  // fabric side
  logic       request;
  logic       acknowledge_synced;
  logic       busy_last;
  logic       busy_fall;

  // core side
  logic       request_synced;
  logic       acknowledge;
  logic       confirming;
  logic [1:0] confirm_count;
  logic       copy_config;
  logic       core_reset_state;

  // Synchronize into hclk
  top_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  top_sync u_busy_sync (
    .clk      (hclk),
    .data_in  (sequencer_busy),
    .data_out (frame_busy)
  );

  top_sync u_reset_state_sync (
    .clk      (hclk),
    .data_in  (core_reset_state),
    .data_out (core_in_reset)
  );

  // Synchronize into clk_core
  top_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Raise the request until acknowledged
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (acknowledge_synced | core_in_reset) begin
      request <= 1'b0;
    end
  end

  assign config_hold = request;

  // Detect the end of a frame
  assign busy_fall = busy_last & !frame_busy;

  // Track the busy level through an hclk reset too, so that a frame running
  // across the reset shows no false edge afterwards.
  always_ff @(posedge hclk) begin
    busy_last <= frame_busy;
  end

  // The core reset clears its busy flag with the result code at 4, so either
  // order of the two synchronized signals gives the same status.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= busy_fall & !core_in_reset;
    end
  end

  // Capture the code with the end event
  always_ff @(posedge hclk) begin
    if (busy_fall) begin
      frame_code <= sequencer_code;
    end
  end

  // Report the core reset state
  always_ff @(posedge clk_core) begin
    core_reset_state <= !core_rst_n;
  end

  // Copy the configuration on a new request
  assign copy_config = request_synced & !acknowledge & !confirming & sequencer_ready;

  always_ff @(posedge clk_core) begin
    if (copy_config) begin
      frame_point_addr <= point_addr;
      frame_point_count <= point_count;
      frame_scratch0_addr <= scratch0_addr;
      frame_scratch1_addr <= scratch1_addr;
      frame_origin_x <= origin_x;
      frame_origin_y <= origin_y;
      frame_origin_z <= origin_z;
      frame_scale <= scale;
    end
  end

  // Confirm the request three cycles after the copy. An hclk reset in this
  // window drops the request, and the frame is not started.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      confirming <= 1'b0;
      confirm_count <= 2'd0;
      acknowledge <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;

      if (!request_synced) begin
        acknowledge <= 1'b0;
      end

      if (copy_config) begin
        confirming <= 1'b1;
        confirm_count <= 2'd0;
      end else if (confirming) begin
        if (!request_synced) begin
          confirming <= 1'b0;
        end else if (confirm_count == CONFIRM_LAST) begin
          confirming <= 1'b0;
          acknowledge <= 1'b1;
          frame_start <= 1'b1;
        end else begin
          confirm_count <= confirm_count + 2'd1;
        end
      end
    end
  end

endmodule
