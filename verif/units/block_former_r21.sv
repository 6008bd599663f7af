module block_former_miter (
  input logic                clk,
  input logic                rst_n_next,
  input logic                ycc_valid_next,
  input dsce_pkg::pixel_t    ycc_next,
  input logic [10:0]         pos_column_next,
  input logic                pos_lower_next,
  input logic                pos_row_first_next,
  input logic                pos_row_last_next,
  input logic [8:0]          slice_row_blocks_next,
  input logic [7:0]          slice_last_block_next,
  input logic [19:0]         slice_blocks_next,
  input logic                slice_bpp8_next,
  input logic [15:0]         slice_rc_buffer_next,
  input logic [15:0]         slice_rc_init_next,
  input logic [3:0]          slice_rc_shift_next,
  input logic [6:0]          watch_next
);

  // unit inputs, changing only at rising edges
  logic             rst_n = 1'b0;
  logic             ycc_valid_s01;
  dsce_pkg::pixel_t ycc_s01;
  logic [10:0]      pos_column;
  logic             pos_lower;
  logic             pos_row_first;
  logic             pos_row_last;
  logic [8:0]       slice_row_blocks;
  logic [7:0]       slice_last_block;
  logic [19:0]      slice_blocks;
  logic             slice_bpp8;
  logic [15:0]      slice_rc_buffer;
  logic [15:0]      slice_rc_init;
  logic [3:0]       slice_rc_shift;

  always_ff @(posedge clk) begin
    rst_n            <= rst_n_next;
    ycc_valid_s01    <= ycc_valid_next;
    ycc_s01          <= ycc_next;
    pos_column       <= pos_column_next;
    pos_lower        <= pos_lower_next;
    pos_row_first    <= pos_row_first_next;
    pos_row_last     <= pos_row_last_next;
    slice_row_blocks <= slice_row_blocks_next;
    slice_last_block <= slice_last_block_next;
    slice_blocks     <= slice_blocks_next;
    slice_bpp8       <= slice_bpp8_next;
    slice_rc_buffer  <= slice_rc_buffer_next;
    slice_rc_init    <= slice_rc_init_next;
    slice_rc_shift   <= slice_rc_shift_next;
  end

  // release 2.1 and the derivative, each with its own four macros
  logic                old_valid, new_valid;
  dsce_pkg::block_t    old_data,  new_data;
  dsce_pkg::blk_info_t old_info,  new_info;

  dsce_block_former_r21 u_old (
    .clk, .rst_n, .scan_en(1'b0), .ycc_valid_s01, .ycc_s01, .pos_column, .pos_lower, .pos_row_first,
    .pos_row_last, .slice_row_blocks, .slice_last_block, .slice_blocks, .slice_bpp8, .slice_rc_buffer,
    .slice_rc_init, .slice_rc_shift, .blk_valid_s02(old_valid), .blk_data_s02(old_data), .blk_info_s02(old_info)
  );

  dsce_block_former u_new (
    .clk, .rst_n, .scan_en(1'b0), .ycc_valid_s01, .ycc_s01, .pos_column, .pos_lower, .pos_row_first,
    .pos_row_last, .slice_row_blocks, .slice_last_block, .slice_blocks, .slice_bpp8, .slice_rc_buffer,
    .slice_rc_init, .slice_rc_shift, .blk_valid_s02(new_valid), .blk_data_s02(new_data), .blk_info_s02(new_info)
  );

  // pixel position
  logic [7:0] segment;
  logic [2:0] slot;
  logic       upper_pixel;
  logic       lower_pixel;
  logic       write_pair;
  logic       read_segment;
  logic       block_done;

  assign segment      = pos_column[10:3];
  assign slot         = pos_column[2:0];
  assign upper_pixel  = ycc_valid_s01 & ~pos_lower;
  assign lower_pixel  = ycc_valid_s01 & pos_lower;
  assign write_pair   = upper_pixel & slot[0];
  assign read_segment = lower_pixel & (slot == 3'd0);
  assign block_done   = lower_pixel & (slot == 3'd7);

  // the input unit gives no column past 1,023 at widths up to 1,024
  always_comb begin
    if (ycc_valid_s01)
      assume (pos_column < 11'd1024);
  end

  // watched word of the macro models, at one free address for the whole trace
  logic [6:0] watch;
  logic       watched;

  always_ff @(posedge clk)
    watch <= watch_next;

  assign watched = segment == {1'b0, watch};

  always_comb
    assume (watch_next == watch);

  // Neither the pixel registers, the macros nor the block registers have a
  // reset, so each part of a block is compared only where both versions
  // loaded it from the inputs. The watched word of a macro is set once a
  // pair with a loaded even pixel is written to it, a read of any other
  // address returns the same data in both versions, and the upper line is
  // set once a read of four set words is captured.
  logic            reset_seen = 1'b0;
  logic            pair_set = 1'b0;
  logic [6:0]      lower_set = '0;
  logic [3:0]      word_set = '0;
  logic            read_set = 1'b0;
  logic            upper_set = 1'b0;
  logic            block_set = 1'b0;
  logic            block_upper_set = 1'b0;
  logic [6:0]      block_lower_set = '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (upper_pixel && !slot[0])
      pair_set <= 1'b1;
    if (write_pair && watched)
      word_set[slot[2:1]] <= pair_set;
    for (int i = 0; i < 7; i++)
      if (lower_pixel && slot == 3'(i))
        lower_set[i] <= 1'b1;
    if (read_segment)
      read_set <= !watched || (&word_set);
    if (u_old.read_pending_q)
      upper_set <= read_set;
    if (block_done) begin
      block_set       <= 1'b1;
      block_upper_set <= upper_set;
      block_lower_set <= lower_set;
    end
  end

  always_comb begin
    assume (!clk);
    if (reset_seen)
      assert (new_valid == old_valid);
    if (block_set) begin
      assert (new_info == old_info);
      assert (new_data[1][7] == old_data[1][7]);
    end
    if (block_upper_set)
      assert (new_data[0] == old_data[0]);
    for (int i = 0; i < 7; i++)
      if (block_lower_set[i])
        assert (new_data[1][i] == old_data[1][i]);
  end

  // each macro: its watched address, the check of the derivative's wrapper,
  // which the copies drop, and a lemma on its word
  for (genvar j = 0; j < 4; j++) begin : g_macro
    always_comb begin
      assume (u_old.u_raw_line[j].u_macro.watch_address == {1'b0, watch});
      assume (u_new.u_raw_line[j].u_macro.watch_address == watch);
      if (reset_seen && u_new.u_raw_line[j].chip_enable)
        assert (u_new.u_raw_line[j].addr < 8'd128);
      if (word_set[j])
        assert (u_new.u_raw_line[j].u_macro.word == u_old.u_raw_line[j].u_macro.word);
    end
  end

  // lemmas for the induction
  always_comb begin
    if (!reset_seen)
      assert (!rst_n);
    if (reset_seen)
      assert (u_new.read_pending_q == u_old.read_pending_q);
    if (pair_set)
      assert (u_new.pair_even_q == u_old.pair_even_q);
    for (int i = 0; i < 7; i++)
      if (lower_set[i])
        assert (u_new.lower_line[i] == u_old.lower_line[i]);
    if (reset_seen && u_old.read_pending_q && read_set)
      assert (u_new.sram_rdata == u_old.sram_rdata);
    if (upper_set)
      assert (u_new.upper_line_q == u_old.upper_line_q);
  end

endmodule
