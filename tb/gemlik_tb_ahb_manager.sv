// AHB-Lite manager

module gemlik_tb_ahb_manager (
  input  logic        hclk,
  input  logic        hresetn,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // verilator lint_off BLKSEQ

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // A configuration write may wait for the START copy; this many waits means it hangs.
  localparam int MAX_WAITS = 256;

  // The only subordinate, so its HREADYOUT is the bus HREADY.
  assign hready = hreadyout;

  // data phase tracking
  logic        reset_seen;
  logic        phase_active;
  logic        phase_write;
  logic [11:0] phase_addr;
  int          phase_waits;
  logic        error_first;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    reset_seen = 1'b0;
    phase_active = 1'b0;
    phase_write = 1'b0;
    phase_addr = '0;
    phase_waits = 0;
    error_first = 1'b0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL ahb: %s", reason);
    $fatal(1, "ahb: %s", reason);
  endtask

  function automatic logic held_register(input logic [11:0] addr);
    return addr >= 12'h014 && addr <= 12'h03B;
  endfunction

  function automatic logic writable_register(input logic [11:0] addr);
    return addr >= 12'h004 && addr <= 12'h03B && addr[11:2] != 10'h002;
  endfunction

  // Run one transfer. Pins change on the falling edge, clear of the sampling edge,
  // so a call right after the edge that ends a transfer follows it back to back.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] rdata,
                          output logic error, output int waits);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = addr;
    hwrite = write;
    hsize = size;
    @(posedge hclk);

    // Scramble the address-phase pins during the data phase, so a design that
    // decodes them late is caught.
    @(negedge hclk);
    htrans = TRANS_IDLE;
    haddr = ~addr;
    hwrite = ~write;
    hsize = 3'd0;
    hwdata = write ? data : 32'hBAD0_BAD0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) begin
        break;
      end
      waits++;
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                       output logic error, output int waits);
    logic [31:0] unused;
    transfer(1'b1, addr, size, data, unused, error, waits);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    int waits;
    write(addr, data, 3'd2, error, waits);
    if (error) begin
      fail($sformatf("write of %h to %h answered ERROR", data, addr));
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    int waits;
    transfer(1'b0, addr, 3'd2, 32'h0, data, error, waits);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
  endtask

  task automatic expect_word(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_word(addr, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value));
    end
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen = 1'b1;
      phase_active = 1'b0;
      error_first = 1'b0;
    end else if (reset_seen) begin

      // judge the cycle that just ended
      if (!phase_active) begin
        if (!hreadyout || hresp) begin
          fail($sformatf("IDLE cycle answered HREADYOUT %0d HRESP %0d", hreadyout, hresp));
        end
      end else if (error_first) begin
        if (!hreadyout || !hresp) begin
          fail($sformatf("ERROR to %h not completed in its second cycle", phase_addr));
        end
        error_first = 1'b0;
        phase_active = 1'b0;
      end else if (hresp) begin
        if (hreadyout) begin
          fail($sformatf("one-cycle ERROR to %h", phase_addr));
        end
        if (!phase_write || writable_register(phase_addr)) begin
          fail($sformatf("ERROR on a %s of %h", phase_write ? "write" : "read", phase_addr));
        end
        error_first = 1'b1;
      end else if (!hreadyout) begin
        if (!phase_write || !held_register(phase_addr)) begin
          fail($sformatf("wait state on a %s of %h", phase_write ? "write" : "read", phase_addr));
        end
        phase_waits++;
        if (phase_waits > MAX_WAITS) begin
          fail($sformatf("write to %h held for %0d cycles", phase_addr, phase_waits));
        end
      end else begin
        phase_active = 1'b0;
      end

      // sample a new address phase
      if (!phase_active && hready && hsel && htrans[1]) begin
        phase_active = 1'b1;
        phase_write = hwrite;
        phase_addr = haddr;
        phase_waits = 0;
      end
    end
  end

endmodule
