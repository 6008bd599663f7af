module recon_miter (
  input logic                clk,
  input logic                rst_n_next,
  input logic                blk_valid_next,
  input dsce_pkg::blk_info_t blk_info_next,
  input logic [1:0]          sel_mode_next,
  input dsce_pkg::block_t    tr_recon_next,
  input dsce_pkg::block_t    bp_recon_next,
  input dsce_pkg::block_t    pat_recon_next,
  input dsce_pkg::block_t    mid_recon_next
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

  // release 2.0 and gated units, each with its own four macros
  logic [1:0][31:0][31:0] old_left,  new_left;
  logic [39:0][31:0]      old_above, new_above;

  dsce_recon_r20 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_info_s02, .sel_mode_s14, .tr_recon_s12, .bp_recon_s12,
    .pat_recon_s12, .mid_recon_s12, .ctx_left(old_left), .ctx_above(old_above)
  );

  dsce_recon u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_info_s02, .sel_mode_s14, .tr_recon_s12, .bp_recon_s12,
    .pat_recon_s12, .mid_recon_s12, .ctx_left(new_left), .ctx_above(new_above)
  );

  // The context registers, the read address and the macros have no reset,
  // so the context is compared eight words at a time, where both versions
  // shifted them in from the inputs. A macro word is set once a block writes
  // it from a set left context, and a group of the above context once it
  // takes a read of a set word in the edge after the read.
  logic            capture;
  logic            write;
  logic            read;
  logic [3:0]      left_set = '0;
  logic [3:0]      word_set = '0;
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
    if (write)
      word_set[blk_info_s02.k[1:0]] <= left_set[3];
    if (read)
      read_set <= word_set[u_old.read_addr_s03_q[1:0]];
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

  // lemmas for the induction
  always_comb begin
    if (!reset_seen)
      assert (!rst_n);
    if (reset_seen) begin
      assert (u_new.stage_valid_q == u_old.stage_valid_q);
      for (int n = 3; n <= 15; n++)
        assert (u_old.stage_valid_q[n] == stage_valid[n]);
    end
    if (reset_seen && u_old.stage_valid_q[16])
      assert (hold_left == 4'd2);
    if (reset_seen && u_old.stage_valid_q != '0)
      assert (u_new.read_addr_s03_q == u_old.read_addr_s03_q);
    for (int a = 0; a < 4; a++)
      if (word_set[a]) begin
        assert (u_new.u_recon_line[0].u_macro.mem[a] == u_old.u_recon_line[0].u_macro.mem[a]);
        assert (u_new.u_recon_line[1].u_macro.mem[a] == u_old.u_recon_line[1].u_macro.mem[a]);
        assert (u_new.u_recon_line[2].u_macro.mem[a] == u_old.u_recon_line[2].u_macro.mem[a]);
        assert (u_new.u_recon_line[3].u_macro.mem[a] == u_old.u_recon_line[3].u_macro.mem[a]);
      end
    if (reset_seen && u_old.stage_valid_q[15] && read_set)
      assert (u_new.line_rdata == u_old.line_rdata);
  end

endmodule
