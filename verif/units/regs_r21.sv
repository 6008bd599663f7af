module regs_miter (
  input logic        clk,
  input logic        rst_n_next,
  input logic        reg_access_next,
  input logic        reg_write_next,
  input logic [9:0]  reg_addr_next,
  input logic [31:0] reg_wdata_next,
  input logic        rate_error_next,
  input logic        line_error_next,
  input logic        slice_skipped_next,
  input logic        block_coded_next
);

  // unit inputs, changing only at rising edges
  logic        rst_n = 1'b0;
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        rate_error;
  logic        line_error;
  logic        slice_skipped;
  logic        block_coded;

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_next;
    reg_access    <= reg_access_next;
    reg_write     <= reg_write_next;
    reg_addr      <= reg_addr_next;
    reg_wdata     <= reg_wdata_next;
    rate_error    <= rate_error_next;
    line_error    <= line_error_next;
    slice_skipped <= slice_skipped_next;
    block_coded   <= block_coded_next;
  end

  // release 2.1 and the derivative
  logic [31:0] old_rdata,         new_rdata;
  logic        old_enable,        new_enable;
  logic        old_bpp8,          new_bpp8;
  logic [8:0]  old_width,         new_width;
  logic [11:0] old_height,        new_height;
  logic [15:0] old_buffer_size,   new_buffer_size;
  logic [15:0] old_init_fullness, new_init_fullness;
  logic [3:0]  old_qp_shift,      new_qp_shift;

  dsce_regs_r21 u_old (
    .clk, .rst_n, .scan_en(1'b0), .reg_access, .reg_write, .reg_addr, .reg_wdata, .reg_rdata(old_rdata),
    .rate_error, .line_error, .slice_skipped, .block_coded,
    .ctrl_enable(old_enable), .ctrl_bpp8(old_bpp8), .slice_width(old_width), .slice_height(old_height),
    .rc_buffer_size(old_buffer_size), .rc_init_fullness(old_init_fullness), .rc_qp_shift(old_qp_shift)
  );

  dsce_regs u_new (
    .clk, .rst_n, .scan_en(1'b0), .reg_access, .reg_write, .reg_addr, .reg_wdata, .reg_rdata(new_rdata),
    .rate_error, .line_error, .slice_skipped, .block_coded,
    .ctrl_enable(new_enable), .ctrl_bpp8(new_bpp8), .slice_width(new_width), .slice_height(new_height),
    .rc_buffer_size(new_buffer_size), .rc_init_fullness(new_init_fullness), .rc_qp_shift(new_qp_shift)
  );

  // MAX_WIDTH at byte address 0x02C
  localparam logic [9:0] MaxWidthAddress = 10'h00B;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    assume (!clk);
    if (reset_seen && reg_addr == MaxWidthAddress)
      assert (new_rdata == 32'd1024);
    if (reset_seen && reg_addr != MaxWidthAddress)
      assert (new_rdata == old_rdata);
    if (reset_seen) begin
      assert (new_enable == old_enable);
      assert (new_bpp8 == old_bpp8);
      assert (new_width == old_width);
      assert (new_height == old_height);
      assert (new_buffer_size == old_buffer_size);
      assert (new_init_fullness == old_init_fullness);
      assert (new_qp_shift == old_qp_shift);
    end
  end

  // lemmas for the induction, on the registers that only a read shows
  always_comb begin
    if (!reset_seen)
      assert (!rst_n);
    if (reset_seen) begin
      assert (u_new.status_q == u_old.status_q);
      assert (u_new.block_count_q == u_old.block_count_q);
    end
  end

endmodule
