module input_miter (
  input logic        clk,
  input logic        rst_n_next,
  input logic        pix_valid_next,
  input logic [29:0] pix_data_next,
  input logic        pix_line_start_next,
  input logic        pix_slice_start_next,
  input logic        ctrl_enable_next,
  input logic        ctrl_bpp8_next,
  input logic [8:0]  slice_width_next,
  input logic [11:0] slice_height_next,
  input logic [15:0] rc_buffer_size_next,
  input logic [15:0] rc_init_fullness_next,
  input logic [3:0]  rc_qp_shift_next
);

  // unit inputs, changing only at rising edges
  logic        rst_n = 1'b0;
  logic        pix_valid;
  logic [29:0] pix_data;
  logic        pix_line_start;
  logic        pix_slice_start;
  logic        ctrl_enable;
  logic        ctrl_bpp8;
  logic [8:0]  slice_width;
  logic [11:0] slice_height;
  logic [15:0] rc_buffer_size;
  logic [15:0] rc_init_fullness;
  logic [3:0]  rc_qp_shift;

  always_ff @(posedge clk) begin
    rst_n            <= rst_n_next;
    pix_valid        <= pix_valid_next;
    pix_data         <= pix_data_next;
    pix_line_start   <= pix_line_start_next;
    pix_slice_start  <= pix_slice_start_next;
    ctrl_enable      <= ctrl_enable_next;
    ctrl_bpp8        <= ctrl_bpp8_next;
    slice_width      <= slice_width_next;
    slice_height     <= slice_height_next;
    rc_buffer_size   <= rc_buffer_size_next;
    rc_init_fullness <= rc_init_fullness_next;
    rc_qp_shift      <= rc_qp_shift_next;
  end

  // release 2.1 and the derivative
  typedef struct packed {
    logic        pix_accept_s00;
    logic [10:0] pos_column;
    logic        pos_lower;
    logic        pos_row_first;
    logic        slice_close;
    logic        rate_error;
    logic        line_error;
    logic        slice_skipped;
  } control_t;

  typedef struct packed {
    logic        pos_row_last;
    logic [8:0]  slice_row_blocks;
    logic [7:0]  slice_last_block;
    logic [19:0] slice_blocks;
    logic        slice_bpp8;
    logic [15:0] slice_rc_buffer;
    logic [15:0] slice_rc_init;
    logic [3:0]  slice_rc_shift;
  } slice_t;

  control_t    old_control, new_control;
  slice_t      old_slice,   new_slice;
  logic [29:0] old_data,    new_data;

  dsce_input_r21 u_old (
    .clk, .rst_n, .scan_en(1'b0), .pix_valid, .pix_data, .pix_line_start, .pix_slice_start,
    .ctrl_enable, .ctrl_bpp8, .slice_width, .slice_height, .rc_buffer_size, .rc_init_fullness, .rc_qp_shift,
    .pix_accept_s00(old_control.pix_accept_s00), .pix_data_s00(old_data),
    .pos_column(old_control.pos_column), .pos_lower(old_control.pos_lower),
    .pos_row_first(old_control.pos_row_first), .pos_row_last(old_slice.pos_row_last),
    .slice_row_blocks(old_slice.slice_row_blocks), .slice_last_block(old_slice.slice_last_block),
    .slice_blocks(old_slice.slice_blocks), .slice_bpp8(old_slice.slice_bpp8),
    .slice_rc_buffer(old_slice.slice_rc_buffer), .slice_rc_init(old_slice.slice_rc_init),
    .slice_rc_shift(old_slice.slice_rc_shift), .slice_close(old_control.slice_close),
    .rate_error(old_control.rate_error), .line_error(old_control.line_error),
    .slice_skipped(old_control.slice_skipped)
  );

  dsce_input u_new (
    .clk, .rst_n, .scan_en(1'b0), .pix_valid, .pix_data, .pix_line_start, .pix_slice_start,
    .ctrl_enable, .ctrl_bpp8, .slice_width, .slice_height, .rc_buffer_size, .rc_init_fullness, .rc_qp_shift,
    .pix_accept_s00(new_control.pix_accept_s00), .pix_data_s00(new_data),
    .pos_column(new_control.pos_column), .pos_lower(new_control.pos_lower),
    .pos_row_first(new_control.pos_row_first), .pos_row_last(new_slice.pos_row_last),
    .slice_row_blocks(new_slice.slice_row_blocks), .slice_last_block(new_slice.slice_last_block),
    .slice_blocks(new_slice.slice_blocks), .slice_bpp8(new_slice.slice_bpp8),
    .slice_rc_buffer(new_slice.slice_rc_buffer), .slice_rc_init(new_slice.slice_rc_init),
    .slice_rc_shift(new_slice.slice_rc_shift), .slice_close(new_control.slice_close),
    .rate_error(new_control.rate_error), .line_error(new_control.line_error),
    .slice_skipped(new_control.slice_skipped)
  );

  // The pixel port registers have no reset and take every valid pixel, and
  // the slice settings have none and are taken at every slice start.
  logic reset_seen = 1'b0;
  logic port_loaded = 1'b0;
  logic slice_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (pix_valid)
      port_loaded <= 1'b1;
    if (reset_seen && u_old.slice_open)
      slice_loaded <= 1'b1;
  end

  always_comb begin
    assume (!clk);
`ifndef WIDE_SLICES
    if (u_old.slice_open)
      assume (slice_width != '0 && slice_width <= 9'd128);
    if (reset_seen)
      assert (new_control == old_control);
    if (port_loaded)
      assert (new_data == old_data);
    if (slice_loaded)
      assert (new_slice == old_slice);
`endif
  end

  // lemmas for the induction
  always_comb begin
    if (!reset_seen)
      assert (!rst_n && !slice_loaded);
`ifndef WIDE_SLICES
    if (reset_seen) begin
      assert (u_new.pix_valid_s00_q == u_old.pix_valid_s00_q);
      assert (u_new.pix_valid_prev_q == u_old.pix_valid_prev_q);
      assert (u_new.accept_s01_q == u_old.accept_s01_q);
      assert (u_new.open_q == u_old.open_q);
      assert (u_new.complete_q == u_old.complete_q);
      assert (u_new.close_count_q == u_old.close_count_q);
      assert (u_new.active_q == u_old.active_q);
      assert (u_new.halted_q == u_old.halted_q);
      assert (u_new.row_q == u_old.row_q);
      assert (!u_old.active_q || slice_loaded);
    end
    if (reset_seen && u_old.pix_valid_s00_q)
      assert (port_loaded);
    if (port_loaded) begin
      assert (u_new.pix_line_start_s00_q == u_old.pix_line_start_s00_q);
      assert (u_new.pix_slice_start_s00_q == u_old.pix_slice_start_s00_q);
    end
    if (slice_loaded) begin
      assert (u_new.last_block_q == u_old.last_block_q);
      assert (u_new.last_row_q == u_old.last_row_q);
    end
`endif
  end

`ifdef WIDE_SLICES
  // A coded slice wider than 128 blocks, or with a width field of 0, raises
  // a line error at its first pixel and takes none. Every pixel that the derivative takes lies in a
  // block below slice_row_blocks, at most 128, as the block former sees it
  // in the next cycle (ycc_valid_s01 of the colour conversion).
  logic taken = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= new_control.pix_accept_s00;
  end

  always_comb begin
    if (reset_seen && u_new.slice_open && ctrl_enable && (slice_width > 9'd128 || slice_width == '0))
      assert (new_control.line_error && !new_control.pix_accept_s00);
    if (reset_seen && taken)
      assert (new_control.pos_column[10:3] < new_slice.slice_row_blocks && new_slice.slice_row_blocks <= 9'd128);
  end

  // lemmas for the induction
  always_comb begin
    if (reset_seen && u_new.active_q && !u_new.halted_q) begin
      assert (u_new.row_blocks_q != '0 && u_new.row_blocks_q <= 9'd128);
      assert (u_new.last_block_q == u_new.row_blocks_q[7:0] - 8'd1);
      assert (u_new.column_q[10:3] <= u_new.last_block_q);
    end
  end
`endif

endmodule
