// Gemlik-VMS lane partition

module gemlik_lane
  import gemlik_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // pass control
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [15:0] cfg_origin_x,
  input  logic [15:0] cfg_origin_y,
  input  logic [15:0] cfg_origin_z,
  input  logic [15:0] cfg_scale,
  input  logic [23:0] cfg_points,
  input  logic [19:0] cfg_runs,
  output logic        lane_idle,

  // input entries
  input  logic        in_valid,
  input  logic [2:0]  in_leaf,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_stall,

  // run lengths
  input  logic        run_valid,
  input  logic [2:0]  run_leaf,
  input  logic [23:0] run_length,

  // refill requests
  output logic        req_valid,
  output logic [2:0]  req_leaf,

  // output stream
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic [2:0]  out_credit
);

endmodule
