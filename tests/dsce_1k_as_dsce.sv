// the derivative under the name that the bench of record instantiates
module dsce (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [29:0] pix_data,
  input  logic        pix_line_start,
  input  logic        pix_slice_start,

  output logic        bs_valid,
  output logic [63:0] bs_data,
  output logic        bs_slice_end,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  dsce_1k u_1k (.*);

endmodule
