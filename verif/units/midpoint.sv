module midpoint_miter #(
  parameter int Layer = 3,
  parameter int Group = 0
) (
  input logic                clk,
  input logic                rst_n_next,
  input logic                blk_valid_next,
  input dsce_pkg::block_t    blk_data_next,
  input dsce_pkg::blk_info_t blk_info_next
);

  // unit inputs, changing only at rising edges
  logic                rst_n = 1'b0;
  logic                blk_valid_s02;
  dsce_pkg::block_t    blk_data_s02;
  dsce_pkg::blk_info_t blk_info_s02;
  logic                hold_next;
  logic                reset_seen;
  logic [15:3]         stage_valid;

  block_schedule u_schedule (.clk, .rst_n, .blk_valid_s02, .hold_next, .reset_seen, .stage_valid);

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_next;
    blk_valid_s02 <= blk_valid_next;
    if (!hold_next) begin
      blk_data_s02 <= blk_data_next;
      blk_info_s02 <= blk_info_next;
    end
  end

  // release 1.2 and restructured units
  logic                  old_valid, new_valid;
  logic [9:0]            old_rate,  new_rate;
  logic [16:0]           old_dist,  new_dist;
  dsce_pkg::block_t      old_recon, new_recon;
  logic [2:0][15:0][2:0] old_code,  new_code;

  dsce_trial_midpoint_r12 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_data_s02, .blk_info_s02,
    .mid_valid_s12(old_valid), .mid_rate_s12(old_rate), .mid_dist_s12(old_dist),
    .mid_recon_s12(old_recon), .mid_code_s12(old_code)
  );

  dsce_trial_midpoint u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_data_s02, .blk_info_s02,
    .mid_valid_s12(new_valid), .mid_rate_s12(new_rate), .mid_dist_s12(new_dist),
    .mid_recon_s12(new_recon), .mid_code_s12(new_code)
  );

  // the results are registers without reset, loaded first in cycle 12
  logic results_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (stage_valid[11])
      results_loaded <= 1'b1;
  end

  // The outputs are proved in layer 3 on two layers of lemmas, each proved
  // by induction with the layer below it assumed. Layer 1 is proved one group at a time, the group that
  // Group names. The new unit sums the errors in cycle 8 and release 1.2 in
  // cycle 10, so the new half sums are tied to the held block until then.
  logic [5:0][19:0] half_pair;
  logic [5:0][19:0] half_pair_now;
  logic [2:0][19:0] group_pair;
  logic [2:0][19:0] component;
  logic [19:0]      group_total;
  logic [19:0]      total;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      half_pair[g] = 20'(u_new.high_half_s09_q[g][0]) * 32 + 20'(u_new.high_half_s09_q[g][1]) * 32
                   + 20'(u_new.low_half_s09_q[g][0]) + 20'(u_new.low_half_s09_q[g][1]);
      half_pair_now[g] = 20'(u_new.high_half[g][0]) * 32 + 20'(u_new.high_half[g][1]) * 32
                       + 20'(u_new.low_half[g][0]) + 20'(u_new.low_half[g][1]);
    end
    for (int c = 0; c < 3; c++) begin
      group_pair[c] = 20'(u_old.error_sum_s11_q[2 * c]) + 20'(u_old.error_sum_s11_q[2 * c + 1]);
      component[c]  = 20'(u_new.high_component_s10_q[c]) * 32 + 20'(u_new.low_component_s10_q[c]);
    end
    group_total = '0;
    for (int g = 0; g < 6; g++)
      group_total = group_total + 20'(u_old.error_sum_s11_q[g]);
    total = 20'(u_new.high_total_s11_q) * 32 + 20'(u_new.low_total_s11_q);
  end

  logic [3:1] layer_holds;
  logic [5:0] group_holds;

  always_comb begin
    layer_holds = '1;
    group_holds = '1;

    // errors of each line and component
    for (int g = 0; g < 6; g++) begin
      group_holds[g] &= 20'(u_old.error_sum[g]) == half_pair_now[g];
      if (stage_valid[10:9] != '0)
        group_holds[g] &= u_new.low_half_s09_q[g] == u_new.low_half[g] && u_new.high_half_s09_q[g] == u_new.high_half[g];
      if (stage_valid[15:9] != '0)
        for (int h = 0; h < 2; h++)
          group_holds[g] &= u_new.low_half_s09_q[g][h] <= 8'd128 && u_new.high_half_s09_q[g][h] <= 6'd60;
      if (stage_valid[15:11] != '0)
        group_holds[g] &= 20'(u_old.error_sum_s11_q[g]) == half_pair[g];
    end
    layer_holds[1] = Layer == 1 ? group_holds[Group] : &group_holds;

    // distortion
    if (stage_valid[15:10] != '0)
      for (int c = 0; c < 3; c++)
        layer_holds[2] &= 20'(u_new.low_component_s10_q[c]) == 20'(u_new.low_half_s09_q[2 * c][0])
                          + 20'(u_new.low_half_s09_q[2 * c][1]) + 20'(u_new.low_half_s09_q[2 * c + 1][0])
                          + 20'(u_new.low_half_s09_q[2 * c + 1][1])
                       && 20'(u_new.high_component_s10_q[c]) == 20'(u_new.high_half_s09_q[2 * c][0])
                          + 20'(u_new.high_half_s09_q[2 * c][1]) + 20'(u_new.high_half_s09_q[2 * c + 1][0])
                          + 20'(u_new.high_half_s09_q[2 * c + 1][1]);
    if (stage_valid[15:11] != '0) begin
      for (int c = 0; c < 3; c++)
        layer_holds[2] &= group_pair[c] == component[c];
      layer_holds[2] &= group_total == total && 20'(u_old.distortion) == group_total;
    end

    // outputs
    if (reset_seen)
      layer_holds[3] &= new_valid == old_valid;
    if (results_loaded)
      layer_holds[3] &= new_rate == old_rate && new_dist == old_dist && new_recon == old_recon && new_code == old_code;
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_old.stage_valid_q == stage_valid[11:3]);
      assert (u_new.stage_valid_q == stage_valid[11:3]);
    end
    if (results_loaded)
      assert (reset_seen);
    for (int n = 1; n <= 3; n++)
      if (n < Layer)
        assume (layer_holds[n]);
      else if (n == Layer)
        assert (layer_holds[n]);
  end

endmodule
