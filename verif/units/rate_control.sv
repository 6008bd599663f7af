module rate_control_miter (
  input logic                clk,
  input logic                rst_n_next,
  input logic                blk_valid_next,
  input dsce_pkg::blk_info_t blk_info_next,
  input logic [9:0]          sel_rate_next
);

  // unit inputs, changing only at rising edges; both units read the block
  // information in cycle 2 and the selected rate in cycle 14 only
  logic                rst_n = 1'b0;
  logic                blk_valid_s02;
  dsce_pkg::blk_info_t blk_info_s02;
  logic [9:0]          sel_rate_s14;
  logic                hold_next;
  logic                reset_seen;
  logic [15:3]         stage_valid;

  block_schedule u_schedule (.clk, .rst_n, .blk_valid_s02, .hold_next, .reset_seen, .stage_valid);

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_next;
    blk_valid_s02 <= blk_valid_next;
    blk_info_s02  <= blk_info_next;
    sel_rate_s14  <= sel_rate_next;
  end

  // The fullness and the count of blocks left have no reset. After every
  // core reset the first block is the first of a slice, which sets both.
  logic block_taken = 1'b0;
  logic slice_open = 1'b0;

  always_ff @(posedge clk) begin
    if (blk_valid_s02 && rst_n)
      block_taken <= 1'b1;
    if (!rst_n)
      slice_open <= 1'b0;
    else if (blk_valid_s02)
      slice_open <= 1'b1;
  end

  always_comb begin
    if (blk_valid_s02 && rst_n && !slice_open)
      assume (blk_info_s02.slice_first);
  end

  // release 1.2 and restructured units
  logic [3:0] old_qp,       new_qp;
  logic       old_force,    new_force;
  logic [9:0] old_headroom, new_headroom;
  logic [6:0] old_stuff,    new_stuff;
  logic       old_coded,    new_coded;

  dsce_rate_control_r12 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_info_s02, .sel_rate_s14,
    .rc_qp_s03(old_qp), .rc_force_mid_s03(old_force), .rc_headroom_s04(old_headroom),
    .rc_stuff_s15(old_stuff), .block_coded(old_coded)
  );

  dsce_rate_control u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_info_s02, .sel_rate_s14,
    .rc_qp_s03(new_qp), .rc_force_mid_s03(new_force), .rc_headroom_s04(new_headroom),
    .rc_stuff_s15(new_stuff), .block_coded(new_coded)
  );

  // The QP and the guard are loaded with every block, even one that comes
  // during a reset, so they are compared in the cycles where a block uses
  // them. The other results are loaded only by blocks taken out of reset.
  logic headroom_loaded = 1'b0;
  logic stuff_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (stage_valid[3])
      headroom_loaded <= 1'b1;
    if (stage_valid[14])
      stuff_loaded <= 1'b1;
  end

  always_comb begin
    if (reset_seen)
      assert (new_coded == old_coded);
    if (stage_valid != '0) begin
      assert (new_qp == old_qp);
      assert (new_force == old_force);
    end
    if (block_taken)
      assert (u_new.remaining_q == u_old.remaining_q);
    if (headroom_loaded)
      assert (new_headroom == old_headroom);
    if (stuff_loaded) begin
      assert (new_stuff == old_stuff);
      assert (u_new.fullness_s15_q == u_old.fullness_s15_q);
    end
  end

  // lemmas for the proof by induction: the first block of a slice is in
  // flight until the fullness is set, and a block in flight has the same
  // limits and excess in both units
  logic [23:0] new_headroom_sum;
  logic [17:0] new_deficit;

  assign new_headroom_sum = {u_new.headroom_high_s03_q, 16'd0} + {6'd0, u_new.headroom_middle_s03_q, 8'd0}
                          + {14'd0, u_new.headroom_low_s03_q};
  assign new_deficit = {u_new.deficit_low_s04_q[9] ? u_new.deficit_borrow_s04_q : u_new.deficit_plain_s04_q,
                        u_new.deficit_low_s04_q[8:0]};

  always_comb begin
    assert (!slice_open || block_taken);
    if (slice_open && !stuff_loaded)
      assert (stage_valid != '0);
    if (stage_valid[14:3] != '0) begin
      assert (u_new.excess_s03_q == u_old.excess_s03_q);
      assert (u_new.lower_s03_q == u_old.lower_s03_q);
      assert (new_headroom_sum == u_old.headroom_s03_q);
    end
    if (stage_valid[14:4] != '0) begin
      assert (u_new.lower_s04_q == u_old.lower_s04_q);
      assert (new_deficit == u_old.deficit_s04_q);
      assert (u_new.excess_high_plus_one_s04_q == u_old.excess_s03_q[15:10] + 6'd1);
    end
  end

endmodule
