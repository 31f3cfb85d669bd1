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

endmodule
