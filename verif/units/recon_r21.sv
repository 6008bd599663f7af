module recon_miter (
  input logic                clk,
  input logic                rst_n_next,
  input logic                blk_valid_next,
  input dsce_pkg::blk_info_t blk_info_next,
  input logic [1:0]          sel_mode_next,
  input dsce_pkg::block_t    tr_recon_next,
  input dsce_pkg::block_t    bp_recon_next,
  input dsce_pkg::block_t    pat_recon_next,
  input dsce_pkg::block_t    mid_recon_next,
  input logic [6:0]          watch_next
);

  // unit inputs, changing only at rising edges
  logic                rst_n = 1'b0;
  logic                blk_valid_s02;
  dsce_pkg::blk_info_t blk_info_s02;
  logic [1:0]          sel_mode_s14;
  dsce_pkg::block_t    tr_recon_s12;
  dsce_pkg::block_t    bp_recon_s12;
  dsce_pkg::block_t    pat_recon_s12;
  dsce_pkg::block_t    mid_recon_s12;
  logic [3:0]          hold_left;
  logic                hold_next;
  logic                reset_seen;
  logic [15:3]         stage_valid;

  block_schedule u_schedule (.clk, .rst_n, .blk_valid_s02, .hold_left, .hold_next, .reset_seen, .stage_valid);

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_next;
    blk_valid_s02 <= blk_valid_next;
    if (!hold_next)
      blk_info_s02 <= blk_info_next;
    sel_mode_s14  <= sel_mode_next;
    tr_recon_s12  <= tr_recon_next;
    bp_recon_s12  <= bp_recon_next;
    pat_recon_s12 <= pat_recon_next;
    mid_recon_s12 <= mid_recon_next;
  end

  // release 2.1 and the derivative, each with its own four macros
  logic [1:0][31:0][31:0] old_left,  new_left;
  logic [39:0][31:0]      old_above, new_above;

  dsce_recon_r21 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_info_s02, .sel_mode_s14, .tr_recon_s12, .bp_recon_s12,
    .pat_recon_s12, .mid_recon_s12, .ctx_left(old_left), .ctx_above(old_above)
  );

  dsce_recon u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_info_s02, .sel_mode_s14, .tr_recon_s12, .bp_recon_s12,
    .pat_recon_s12, .mid_recon_s12, .ctx_left(new_left), .ctx_above(new_above)
  );

  // The block former gives a block below row_blocks, at most 128, at widths
  // up to 1,024. The info is held through the block, so the range holds
  // whenever a block is under way.
  always_comb begin
    if (blk_valid_s02)
      assume (blk_info_s02.k < blk_info_s02.row_blocks && blk_info_s02.row_blocks <= 9'd128);
  end

  // watched word of the macro models, at one free address for the whole trace
  logic [6:0] watch;

  always_ff @(posedge clk)
    watch <= watch_next;

  always_comb
    assume (watch_next == watch);

  // The context registers, the read address and the macros have no reset,
  // so the context is compared eight words at a time, where both versions
  // shifted them in from the inputs. The watched word is set once a block
  // writes it from a set left context, a read of any other address returns
  // the same data in both versions, and a group of the above context is set
  // once it takes a read of a set word in the edge after the read.
  logic            capture;
  logic            write;
  logic            read;
  logic [3:0]      left_set = '0;
  logic            word_set = 1'b0;
  logic            read_set = 1'b0;
  logic [4:0]      above_set = '0;

  assign capture = reset_seen && u_old.stage_valid_q[15];
  assign write   = reset_seen && u_old.stage_valid_q[16];
  assign read    = reset_seen && u_old.stage_valid_q[14];

  always_ff @(posedge clk) begin
    if (capture) begin
      left_set  <= {1'b1, left_set[3:1]};
      above_set <= {read_set, above_set[4:1]};
    end
    if (write && blk_info_s02.k == {1'b0, watch})
      word_set <= left_set[3];
    if (read)
      read_set <= u_old.read_addr_s03_q != {1'b0, watch} || word_set;
  end

  always_comb begin
    assume (!clk);
    for (int s = 0; s < 4; s++)
      if (left_set[s]) begin
        assert (new_left[0][8 * s +: 8] == old_left[0][8 * s +: 8]);
        assert (new_left[1][8 * s +: 8] == old_left[1][8 * s +: 8]);
      end
    for (int s = 0; s < 5; s++)
      if (above_set[s])
        assert (new_above[8 * s +: 8] == old_above[8 * s +: 8]);
  end

  // each macro: its watched address, the check of the derivative's wrapper,
  // which the copies drop, and a lemma on its word
  for (genvar j = 0; j < 4; j++) begin : g_macro
    always_comb begin
      assume (u_old.u_recon_line[j].u_macro.watch_address == {1'b0, watch});
      assume (u_new.u_recon_line[j].u_macro.watch_address == watch);
      if (reset_seen && u_new.u_recon_line[j].chip_enable)
        assert (u_new.u_recon_line[j].addr < 8'd128);
      if (word_set)
        assert (u_new.u_recon_line[j].u_macro.word == u_old.u_recon_line[j].u_macro.word);
    end
  end

  // lemmas for the induction
  always_comb begin
    if (!reset_seen)
      assert (!rst_n);
    if (hold_left != '0)
      assert (blk_info_s02.k < blk_info_s02.row_blocks && blk_info_s02.row_blocks <= 9'd128);
    if (reset_seen) begin
      assert (u_new.stage_valid_q == u_old.stage_valid_q);
      for (int n = 3; n <= 15; n++)
        assert (u_old.stage_valid_q[n] == stage_valid[n]);
    end
    if (reset_seen && u_old.stage_valid_q[16])
      assert (hold_left == 4'd2);
    if (reset_seen && u_old.stage_valid_q != '0)
      assert (u_new.read_addr_s03_q == u_old.read_addr_s03_q);
    if (reset_seen && u_old.stage_valid_q[14:3] != '0)
      assert (u_old.read_addr_s03_q < 8'd128);
    if (reset_seen && u_old.stage_valid_q[15] && read_set)
      assert (u_new.line_rdata == u_old.line_rdata);
  end

endmodule
