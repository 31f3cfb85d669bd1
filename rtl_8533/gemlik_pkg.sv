// Gemlik-VMS shared constants

package gemlik_pkg;

  // run former depth, a multiple of 4 from 8 to 24
  localparam int RUN_DEPTH = 8;

  // entries and codes
  localparam int ENTRY_BITS = 64;
  localparam int CODE_BITS = 48;
  localparam int REFL_BITS = 16;
  localparam int COUNT_BITS = 24;
  localparam int SUM_BITS = 40;

  // leaf buffers
  localparam int LEAVES = 8;
  localparam int LEAF_WORDS = 128;
  localparam int REFILL_ENTRIES = 16;
  localparam int REFILL_FREE = 32;

  // credit loop between a lane and its voxel FIFO
  localparam int LANE_FIFO_DEPTH = 16;

  // entries a lane still accepts after it asserts in_stall
  localparam int STALL_SLACK = 8;

  // memory port
  localparam int ADDR_BITS = 40;
  localparam int DATA_BITS = 256;
  localparam int ID_BITS = 6;
  localparam int POINT_ID = 32;

  // pass kinds
  localparam logic [1:0] PASS_FORM = 2'd0;
  localparam logic [1:0] PASS_QUAD = 2'd1;
  localparam logic [1:0] PASS_MERGE = 2'd2;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
