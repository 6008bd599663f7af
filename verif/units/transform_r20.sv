module transform_miter #(
  parameter bit Outputs = 1
) (
  input logic                   clk,
  input logic                   rst_n_next,
  input logic                   block_next,
  input dsce_pkg::block_t       blk_data_next,
  input dsce_pkg::blk_info_t    blk_info_next,
  input logic [1:0][31:0][31:0] ctx_left_next,
  input logic [39:0][31:0]      ctx_above_next,
  input logic [3:0]             rc_qp_next
);

  // unit inputs, changing only at rising edges
  logic                   rst_n = 1'b0;
  logic                   blk_valid_s02;
  dsce_pkg::block_t       blk_data_s02;
  dsce_pkg::blk_info_t    blk_info_s02;
  logic [1:0][31:0][31:0] ctx_left;
  logic [39:0][31:0]      ctx_above;
  logic [3:0]             rc_qp_s03;
  logic                   context_held;
  logic [3:0]             hold_left;
  logic                   hold_next;
  logic                   reset_seen;
  logic [15:3]            stage_valid;

  context_schedule u_context (.clk, .block_next, .blk_valid_s02, .context_held);
  block_schedule u_schedule (.clk, .rst_n, .blk_valid_s02, .hold_left, .hold_next, .reset_seen, .stage_valid);

  // the QP lies in 0 to 11 and is held in cycles 3 to 15
  always_comb
    assume (rc_qp_s03 <= 4'(dsce_pkg::QP_MAX));

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    if (!hold_next) begin
      blk_data_s02 <= blk_data_next;
      blk_info_s02 <= blk_info_next;
    end
    if (!context_held) begin
      ctx_left  <= ctx_left_next;
      ctx_above <= ctx_above_next;
    end
    if (hold_left < 4'd4)
      rc_qp_s03 <= rc_qp_next;
  end

  // release 2.0 and gated units
  logic                 old_valid, new_valid;
  logic [9:0]           old_rate,  new_rate;
  logic [16:0]          old_dist,  new_dist;
  dsce_pkg::block_t     old_recon, new_recon;
  logic [5:0][7:0][6:0] old_q,     new_q;
  logic [5:0][2:0]      old_size,  new_size;

  dsce_trial_transform_r20 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_data_s02, .blk_info_s02, .ctx_left, .ctx_above,
    .rc_qp_s03, .tr_valid_s12(old_valid), .tr_rate_s12(old_rate), .tr_dist_s12(old_dist),
    .tr_recon_s12(old_recon), .tr_q_s12(old_q), .tr_size_s12(old_size)
  );

  dsce_trial_transform u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_data_s02, .blk_info_s02, .ctx_left, .ctx_above,
    .rc_qp_s03, .tr_valid_s12(new_valid), .tr_rate_s12(new_rate), .tr_dist_s12(new_dist),
    .tr_recon_s12(new_recon), .tr_q_s12(new_q), .tr_size_s12(new_size)
  );

  // every output is a register without reset, loaded first in cycle 12
  logic results_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (stage_valid[11])
      results_loaded <= 1'b1;
  end

  always_comb begin
    if (Outputs && results_loaded) begin
      assert (new_valid == old_valid);
      assert (new_rate == old_rate);
      assert (new_dist == old_dist);
      assert (new_recon == old_recon);
      assert (new_q == old_q);
      assert (new_size == old_size);
    end
  end

  // the gated selects and the stage flags that open their gate agree from
  // the first reset
  always_comb begin
    if (reset_seen) begin
      assert ({u_new.valid_s03_q, u_new.valid_s04_q, u_new.valid_s05_q, u_new.valid_s06_q, u_new.valid_s07_q,
               u_new.valid_s08_q, u_new.valid_s09_q, u_new.valid_s10_q, u_new.valid_s11_q}
              == {u_old.valid_s03_q, u_old.valid_s04_q, u_old.valid_s05_q, u_old.valid_s06_q, u_old.valid_s07_q,
                  u_old.valid_s08_q, u_old.valid_s09_q, u_old.valid_s10_q, u_old.valid_s11_q});
      assert (u_new.difference_s03_q == u_old.difference_s03_q);
      assert (u_new.difference_s04_q == u_old.difference_s04_q);
      assert (u_new.difference_s07_q == u_old.difference_s07_q);
      assert (u_new.source_select_s10_q == u_old.source_select_s10_q);
    end
  end

endmodule
