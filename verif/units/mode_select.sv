module mode_select_miter (
  input logic        clk,
  input logic        rst_n_next,
  input logic        blk_valid_next,
  input logic [3:0]  rc_qp_next,
  input logic        rc_force_mid_next,
  input logic [9:0]  rc_headroom_next,
  input logic [3:0]  valid_next,
  input logic [3:0][9:0]  rate_next,
  input logic [3:0][16:0] dist_next
);

  // unit inputs, changing only at rising edges; every input is read in the
  // same cycle by both units, so none is held
  logic             rst_n = 1'b0;
  logic             blk_valid_s02;
  logic [3:0]       rc_qp_s03;
  logic             rc_force_mid_s03;
  logic [9:0]       rc_headroom_s04;
  logic [3:0]       valid_s12;
  logic [3:0][9:0]  rate_s12;
  logic [3:0][16:0] dist_s12;
  logic             hold_next;
  logic             reset_seen;
  logic [15:3]      stage_valid;

  block_schedule u_schedule (.clk, .rst_n, .blk_valid_s02, .hold_next, .reset_seen, .stage_valid);

  always_ff @(posedge clk) begin
    rst_n            <= rst_n_next;
    blk_valid_s02    <= blk_valid_next;
    rc_qp_s03        <= rc_qp_next;
    rc_force_mid_s03 <= rc_force_mid_next;
    rc_headroom_s04  <= rc_headroom_next;
    valid_s12        <= valid_next;
    rate_s12         <= rate_next;
    dist_s12         <= dist_next;
  end

  // release 1.2 and restructured units
  logic [1:0] old_mode, new_mode;
  logic [9:0] old_rate, new_rate;

  dsce_mode_select_r12 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .rc_qp_s03, .rc_force_mid_s03, .rc_headroom_s04,
    .tr_valid_s12(valid_s12[0]), .tr_rate_s12(rate_s12[0]), .tr_dist_s12(dist_s12[0]),
    .bp_valid_s12(valid_s12[1]), .bp_rate_s12(rate_s12[1]), .bp_dist_s12(dist_s12[1]),
    .pat_valid_s12(valid_s12[2]), .pat_rate_s12(rate_s12[2]), .pat_dist_s12(dist_s12[2]),
    .mid_valid_s12(valid_s12[3]), .mid_rate_s12(rate_s12[3]), .mid_dist_s12(dist_s12[3]),
    .sel_mode_s14(old_mode), .sel_rate_s14(old_rate)
  );

  dsce_mode_select u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .rc_qp_s03, .rc_force_mid_s03, .rc_headroom_s04,
    .tr_valid_s12(valid_s12[0]), .tr_rate_s12(rate_s12[0]), .tr_dist_s12(dist_s12[0]),
    .bp_valid_s12(valid_s12[1]), .bp_rate_s12(rate_s12[1]), .bp_dist_s12(dist_s12[1]),
    .pat_valid_s12(valid_s12[2]), .pat_rate_s12(rate_s12[2]), .pat_dist_s12(dist_s12[2]),
    .mid_valid_s12(valid_s12[3]), .mid_rate_s12(rate_s12[3]), .mid_dist_s12(dist_s12[3]),
    .sel_mode_s14(new_mode), .sel_rate_s14(new_rate)
  );

  // the selection is a register without reset, loaded first in cycle 14
  logic selection_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (stage_valid[13])
      selection_loaded <= 1'b1;
  end

  always_comb begin
    if (selection_loaded) begin
      assert (new_mode == old_mode);
      assert (new_rate == old_rate);
    end
  end

endmodule
