// AHB-Lite register file

module top_ahb_regs
  import gemlik_pkg::*;
#(
  parameter bit ERROR_DECODE = 1'b1
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite subordinate
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // frame configuration
  output logic [34:0] point_addr,
  output logic [23:0] point_count,
  output logic [34:0] scratch0_addr,
  output logic [34:0] scratch1_addr,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [15:0] origin_z,
  output logic [15:0] scale,

  // handshake and frame status
  output logic        start_request,
  input  logic        config_hold,
  input  logic        core_in_reset,
  input  logic        frame_busy,
  input  logic        frame_end,
  input  logic [2:0]  frame_code
);

  // register words
  localparam logic [3:0] WORD_ID = 4'h0;
  localparam logic [3:0] WORD_CTRL = 4'h1;
  localparam logic [3:0] WORD_STATUS = 4'h2;
  localparam logic [3:0] WORD_IRQ_PENDING = 4'h3;
  localparam logic [3:0] WORD_IRQ_ENABLE = 4'h4;
  localparam logic [3:0] WORD_POINT_ADDR_LO = 4'h5;
  localparam logic [3:0] WORD_POINT_ADDR_HI = 4'h6;
  localparam logic [3:0] WORD_POINT_COUNT = 4'h7;
  localparam logic [3:0] WORD_SCRATCH0_LO = 4'h8;
  localparam logic [3:0] WORD_SCRATCH0_HI = 4'h9;
  localparam logic [3:0] WORD_SCRATCH1_LO = 4'hA;
  localparam logic [3:0] WORD_SCRATCH1_HI = 4'hB;
  localparam logic [3:0] WORD_ORIGIN_XY = 4'hC;
  localparam logic [3:0] WORD_ORIGIN_Z = 4'hD;
  localparam logic [3:0] WORD_SCALE = 4'hE;
  localparam logic [3:0] WORD_PARAM = 4'hF;

  // fixed values
  localparam logic [31:0] DESIGN_ID = 32'h474D5601;
  localparam logic [15:0] SCALE_RESET = 16'h0100;
  localparam logic [7:0] DEPTH_VALUE = 8'(RUN_DEPTH);

  // status codes
  localparam logic [2:0] CODE_NONE = 3'd0;
  localparam logic [2:0] CODE_ZERO_COUNT = 3'd1;
  localparam logic [2:0] CODE_CORE_RESET = 3'd4;

  // transfer types
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // address phase
  logic        address_valid;
  logic        address_mapped;
  logic [3:0]  address_word;
  logic [3:0]  address_strobe;
  logic        address_read_only;
  logic        address_error;
  logic        address_held;

  // data phase
  logic        data_write;
  logic [3:0]  data_word;
  logic [3:0]  data_strobe;
  logic        write_commit;
  logic [15:0] write_enable;
  logic [31:0] byte_mask;
  logic [31:0] written;
  logic        ready_next;
  logic        resp_next;

  // START decisions
  logic        start_write;
  logic        start_allowed;
  logic        start_zero_count;
  logic        start_core_reset;
  logic        core_reset_abort;

  // status and interrupts
  logic        status_busy;
  logic        status_done;
  logic        status_error;
  logic [2:0]  status_code;
  logic [1:0]  irq_pending;
  logic [1:0]  irq_enable;

  // next register values
  logic        busy_next;
  logic        done_next;
  logic        error_next;
  logic [2:0]  code_next;
  logic [1:0]  pending_set;
  logic [1:0]  pending_clear;
  logic [1:0]  pending_next;
  logic [1:0]  enable_next;
  logic [34:0] point_addr_next;
  logic [23:0] point_count_next;
  logic [34:0] scratch0_addr_next;
  logic [34:0] scratch1_addr_next;
  logic [15:0] origin_x_next;
  logic [15:0] origin_y_next;
  logic [15:0] origin_z_next;
  logic [15:0] scale_next;
  logic [31:0] read_value;

  // Decode the address phase from the pins
  assign address_valid = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign address_mapped = (ahb_haddr[11:6] == 6'd0);
  assign address_word = ahb_haddr[5:2];
  assign address_read_only = (address_word == WORD_ID) | (address_word == WORD_STATUS) | (address_word == WORD_PARAM);

  // Answer writes to read-only and unmapped words with ERROR, as revision B does.
  assign address_error = ERROR_DECODE & ahb_hwrite & (!address_mapped | address_read_only);

  // Hold configuration writes during the START handshake
  assign address_held = ahb_hwrite & address_mapped & (address_word >= WORD_POINT_ADDR_LO) & (address_word <= WORD_SCALE) & (config_hold | start_request);

  // Select the written bytes
  always_comb begin
    case (ahb_hsize)
      3'd0: address_strobe = 4'b0001 << ahb_haddr[1:0];
      3'd1: address_strobe = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_strobe = 4'b1111;
    endcase
  end

  // Carry the write into the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
    end else if (ahb_hready) begin
      data_write <= address_valid & ahb_hwrite & address_mapped & !address_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_word <= address_word;
      data_strobe <= address_strobe;
    end
  end

  // Choose the next response
  always_comb begin
    ready_next = 1'b1;
    resp_next = 1'b0;
    if (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        resp_next = 1'b1;
      end else begin
        ready_next = !config_hold;
      end
    end else if (address_valid & address_error) begin
      ready_next = 1'b0;
      resp_next = 1'b1;
    end else if (address_valid & address_held) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= ready_next;
      ahb_hresp <= resp_next;
    end
  end

  // Enable the written word
  assign write_commit = data_write & ahb_hreadyout;
  assign write_enable = write_commit ? (16'd1 << data_word) : 16'd0;
  assign byte_mask = {{8{data_strobe[3]}}, {8{data_strobe[2]}}, {8{data_strobe[1]}}, {8{data_strobe[0]}}};
  assign written = ahb_hwdata & byte_mask;

  // Decide on START
  assign start_write = write_enable[WORD_CTRL] & data_strobe[0] & ahb_hwdata[0];
  assign start_allowed = start_write & !status_busy & !frame_busy;
  assign start_zero_count = start_allowed & (point_count == 24'd0);
  assign start_core_reset = start_allowed & (point_count != 24'd0) & core_in_reset;
  assign start_request = start_allowed & (point_count != 24'd0) & !core_in_reset;

  // A frame that ends in the same cycle belongs to the result already reported.
  assign core_reset_abort = core_in_reset & status_busy & !frame_end;

  // Update the status
  always_comb begin
    busy_next = !core_in_reset & !frame_end & (status_busy | frame_busy);
    done_next = status_done;
    error_next = status_error;
    code_next = status_code;
    pending_set = 2'b00;

    if (frame_end) begin
      if (frame_code == CODE_NONE) begin
        done_next = 1'b1;
        pending_set[0] = 1'b1;
      end else begin
        error_next = 1'b1;
        code_next = frame_code;
        pending_set[1] = 1'b1;
      end
    end

    if (core_reset_abort) begin
      error_next = 1'b1;
      code_next = CODE_CORE_RESET;
      pending_set[1] = 1'b1;
    end

    if (start_request) begin
      busy_next = 1'b1;
      done_next = 1'b0;
      error_next = 1'b0;
      code_next = CODE_NONE;
    end

    if (start_zero_count) begin
      done_next = 1'b0;
      error_next = 1'b1;
      code_next = CODE_ZERO_COUNT;
      pending_set[1] = 1'b1;
    end

    if (start_core_reset) begin
      done_next = 1'b0;
      error_next = 1'b1;
      code_next = CODE_CORE_RESET;
      pending_set[1] = 1'b1;
    end
  end

  // Update the interrupt bits
  assign pending_clear = write_enable[WORD_IRQ_PENDING] ? written[1:0] : 2'b00;
  assign pending_next = (irq_pending & ~pending_clear) | pending_set;
  assign enable_next = write_enable[WORD_IRQ_ENABLE] ? (irq_enable & ~byte_mask[1:0]) | written[1:0] : irq_enable;

  // Merge the configuration writes
  always_comb begin
    point_addr_next = point_addr;
    point_count_next = point_count;
    scratch0_addr_next = scratch0_addr;
    scratch1_addr_next = scratch1_addr;
    origin_x_next = origin_x;
    origin_y_next = origin_y;
    origin_z_next = origin_z;
    scale_next = scale;

    if (write_enable[WORD_POINT_ADDR_LO]) begin
      point_addr_next[26:0] = (point_addr[26:0] & ~byte_mask[31:5]) | written[31:5];
    end
    if (write_enable[WORD_POINT_ADDR_HI]) begin
      point_addr_next[34:27] = (point_addr[34:27] & ~byte_mask[7:0]) | written[7:0];
    end
    if (write_enable[WORD_POINT_COUNT]) begin
      point_count_next = (point_count & ~byte_mask[23:0]) | written[23:0];
    end
    if (write_enable[WORD_SCRATCH0_LO]) begin
      scratch0_addr_next[26:0] = (scratch0_addr[26:0] & ~byte_mask[31:5]) | written[31:5];
    end
    if (write_enable[WORD_SCRATCH0_HI]) begin
      scratch0_addr_next[34:27] = (scratch0_addr[34:27] & ~byte_mask[7:0]) | written[7:0];
    end
    if (write_enable[WORD_SCRATCH1_LO]) begin
      scratch1_addr_next[26:0] = (scratch1_addr[26:0] & ~byte_mask[31:5]) | written[31:5];
    end
    if (write_enable[WORD_SCRATCH1_HI]) begin
      scratch1_addr_next[34:27] = (scratch1_addr[34:27] & ~byte_mask[7:0]) | written[7:0];
    end
    if (write_enable[WORD_ORIGIN_XY]) begin
      origin_x_next = (origin_x & ~byte_mask[15:0]) | written[15:0];
      origin_y_next = (origin_y & ~byte_mask[31:16]) | written[31:16];
    end
    if (write_enable[WORD_ORIGIN_Z]) begin
      origin_z_next = (origin_z & ~byte_mask[15:0]) | written[15:0];
    end
    if (write_enable[WORD_SCALE]) begin
      scale_next = (scale & ~byte_mask[15:0]) | written[15:0];
    end
  end

  // Store the registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      // Take BUSY from the core during reset, because a frame runs on across an hclk reset.
      status_busy <= frame_busy & !core_in_reset;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_code <= CODE_NONE;
      irq_pending <= 2'b00;
      irq_enable <= 2'b00;
      irq <= 1'b0;
      point_addr <= 35'd0;
      point_count <= 24'd0;
      scratch0_addr <= 35'd0;
      scratch1_addr <= 35'd0;
      origin_x <= 16'd0;
      origin_y <= 16'd0;
      origin_z <= 16'd0;
      scale <= SCALE_RESET;
    end else begin
      status_busy <= busy_next;
      status_done <= done_next;
      status_error <= error_next;
      status_code <= code_next;
      irq_pending <= pending_next;
      irq_enable <= enable_next;
      irq <= |(pending_next & enable_next);
      point_addr <= point_addr_next;
      point_count <= point_count_next;
      scratch0_addr <= scratch0_addr_next;
      scratch1_addr <= scratch1_addr_next;
      origin_x <= origin_x_next;
      origin_y <= origin_y_next;
      origin_z <= origin_z_next;
      scale <= scale_next;
    end
  end

  // Read from the next values to return a write still in its data phase
  always_comb begin
    case (address_word)
      WORD_ID: read_value = DESIGN_ID;
      WORD_STATUS: read_value = {25'd0, code_next, 1'b0, error_next, done_next, busy_next};
      WORD_IRQ_PENDING: read_value = {30'd0, pending_next};
      WORD_IRQ_ENABLE: read_value = {30'd0, enable_next};
      WORD_POINT_ADDR_LO: read_value = {point_addr_next[26:0], 5'd0};
      WORD_POINT_ADDR_HI: read_value = {24'd0, point_addr_next[34:27]};
      WORD_POINT_COUNT: read_value = {8'd0, point_count_next};
      WORD_SCRATCH0_LO: read_value = {scratch0_addr_next[26:0], 5'd0};
      WORD_SCRATCH0_HI: read_value = {24'd0, scratch0_addr_next[34:27]};
      WORD_SCRATCH1_LO: read_value = {scratch1_addr_next[26:0], 5'd0};
      WORD_SCRATCH1_HI: read_value = {24'd0, scratch1_addr_next[34:27]};
      WORD_ORIGIN_XY: read_value = {origin_y_next, origin_x_next};
      WORD_ORIGIN_Z: read_value = {16'd0, origin_z_next};
      WORD_SCALE: read_value = {16'd0, scale_next};
      WORD_PARAM: read_value = {24'd0, DEPTH_VALUE};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (address_valid & !ahb_hwrite) begin
      ahb_hrdata <= address_mapped ? read_value : 32'd0;
    end
  end

endmodule
