module color_convert_miter (
  input logic        clk,
  input logic        rst_n_next,
  input logic        pix_accept_next,
  input logic [29:0] pix_data_next
);

  // unit inputs, changing only at rising edges
  logic        rst_n = 1'b0;
  logic        pix_accept_s00;
  logic [29:0] pix_data_s00;

  always_ff @(posedge clk) begin
    rst_n          <= rst_n_next;
    pix_accept_s00 <= pix_accept_next;
    pix_data_s00   <= pix_data_next;
  end

  // release 1.2 and restructured units
  logic             old_valid, new_valid;
  dsce_pkg::pixel_t old_ycc,   new_ycc;

  dsce_color_convert_r12 u_old (
    .clk, .rst_n, .scan_en(1'b0), .pix_accept_s00, .pix_data_s00,
    .ycc_valid_s01(old_valid), .ycc_s01(old_ycc)
  );

  dsce_color_convert u_new (
    .clk, .rst_n, .scan_en(1'b0), .pix_accept_s00, .pix_data_s00,
    .ycc_valid_s01(new_valid), .ycc_s01(new_ycc)
  );

  // the pixel register has no reset and is loaded with every accepted pixel
  logic reset_seen = 1'b0;
  logic pixel_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (pix_accept_s00)
      pixel_loaded <= 1'b1;
  end

  always_comb begin
    assume (!clk);
    if (reset_seen)
      assert (new_valid == old_valid);
    if (pixel_loaded)
      assert (new_ycc == old_ycc);
  end

endmodule
