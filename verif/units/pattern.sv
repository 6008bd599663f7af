module pattern_miter #(
  parameter int Layer = 5,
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
  logic             old_valid,   new_valid;
  logic [9:0]       old_rate,    new_rate;
  logic [16:0]      old_dist,    new_dist;
  dsce_pkg::block_t old_recon,   new_recon;
  logic [21:0]      old_color_a, new_color_a;
  logic [21:0]      old_color_b, new_color_b;
  logic [15:0]      old_map,     new_map;

  dsce_trial_pattern_r12 u_old (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_data_s02, .blk_info_s02,
    .pat_valid_s12(old_valid), .pat_rate_s12(old_rate), .pat_dist_s12(old_dist),
    .pat_recon_s12(old_recon), .pat_color_a_s12(old_color_a), .pat_color_b_s12(old_color_b),
    .pat_map_s12(old_map)
  );

  dsce_trial_pattern u_new (
    .clk, .rst_n, .scan_en(1'b0), .blk_valid_s02, .blk_data_s02, .blk_info_s02,
    .pat_valid_s12(new_valid), .pat_rate_s12(new_rate), .pat_dist_s12(new_dist),
    .pat_recon_s12(new_recon), .pat_color_a_s12(new_color_a), .pat_color_b_s12(new_color_b),
    .pat_map_s12(new_map)
  );

  // the results are registers without reset, loaded first in cycle 12
  logic results_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (stage_valid[11])
      results_loaded <= 1'b1;
  end

  // The outputs are proved in layer 5 on four layers of lemmas, each
  // proved by induction with the layers below it assumed. A lemma holds from the stage where the
  // restructured unit loads its register to the end of the block. Both units
  // read blk_data_s02 in more than one stage, so some release 1.2 registers
  // are first tied to the held block in the stage where the new unit reads
  // it. Layer 3 is proved one group at a time, the group that Group names.
  typedef logic [13:0] extreme_t;

  function automatic extreme_t first_lowest(input extreme_t left, input extreme_t right);
    return right[9:0] < left[9:0] ? right : left;
  endfunction

  function automatic extreme_t first_highest(input extreme_t left, input extreme_t right);
    return right[9:0] > left[9:0] ? right : left;
  endfunction

  function automatic logic [11:0] magnitude(input logic signed [11:0] value);
    return value < 0 ? -value : value;
  endfunction

  // sums in the lemmas are wide enough never to wrap
  logic [5:0][19:0] half_pair;
  logic [2:0][19:0] group_pair;
  logic [2:0][19:0] component;
  logic [19:0]      group_total;
  logic [19:0]      total;

  always_comb begin
    for (int g = 0; g < 6; g++)
      half_pair[g] = 20'(u_new.high_half_s06_q[g][0]) * 32 + 20'(u_new.high_half_s06_q[g][1]) * 32
                   + 20'(u_new.low_half_s06_q[g][0]) + 20'(u_new.low_half_s06_q[g][1]);
    for (int c = 0; c < 3; c++) begin
      group_pair[c] = 20'(u_old.group_error_s05_q[2 * c]) + 20'(u_old.group_error_s05_q[2 * c + 1]);
      component[c]  = 20'(u_new.high_component_s07_q[c]) * 32 + 20'(u_new.low_component_s07_q[c]);
    end
    group_total = '0;
    for (int g = 0; g < 6; g++)
      group_total = group_total + 20'(u_old.group_error_s05_q[g]);
    total = 20'(u_new.high_total_s08_q) * 32 + 20'(u_new.low_total_s08_q);
  end

  logic [5:1]       layer_holds;
  logic [5:0]       group_holds;

  always_comb begin
    layer_holds = '1;
    group_holds = '1;

    // extremes, color codes and map
    if (stage_valid[15:3] != '0)
      for (int h = 0; h < 2; h++)
        layer_holds[1] &= u_old.low_s03_q[h] == first_lowest(u_new.low_s03_q[2 * h], u_new.low_s03_q[2 * h + 1])
                        && u_old.high_s03_q[h] == first_highest(u_new.high_s03_q[2 * h], u_new.high_s03_q[2 * h + 1]);
    if (stage_valid[15:4] != '0)
      layer_holds[1] &= u_new.low_s04_q == u_old.low && u_new.high_s04_q == u_old.high;
    if (stage_valid[4])
      layer_holds[1] &= u_old.color_a_s04_q == u_old.codes[u_old.low.index]
                      && u_old.color_b_s04_q == u_old.codes[u_old.high.index] && u_old.map_s04_q == u_old.map;
    if (stage_valid[15:5] != '0)
      layer_holds[1] &= u_new.color_a_s05_q == u_old.color_a_s04_q && u_new.color_b_s05_q == u_old.color_b_s04_q
                      && u_new.map_s05_q == u_old.map_s04_q;

    // errors of single samples
    if (stage_valid[15:5] != '0)
      for (int g = 0; g < 6; g++)
        for (int i = 0; i < 8; i++)
          layer_holds[2] &= u_old.error[g][i] == magnitude(u_new.difference[g][i]);

    // errors of each line and component
    for (int g = 0; g < 6; g++) begin
      if (stage_valid[5])
        group_holds[g] &= u_old.group_error_s05_q[g] == u_old.group_error[g];
      if (stage_valid[15:6] != '0)
        group_holds[g] &= 20'(u_old.group_error_s05_q[g]) == half_pair[g]
                        && u_new.low_half_s06_q[g][0] <= 8'd128 && u_new.low_half_s06_q[g][1] <= 8'd128
                        && u_new.high_half_s06_q[g][0] <= 8'd252 && u_new.high_half_s06_q[g][1] <= 8'd252;
    end
    layer_holds[3] = Layer == 3 ? group_holds[Group] : &group_holds;

    // distortion
    if (stage_valid[15:6] != '0)
      layer_holds[4] &= 20'(u_old.dist_s06_q) == group_total;
    if (stage_valid[15:7] != '0)
      for (int c = 0; c < 3; c++)
        layer_holds[4] &= group_pair[c] == component[c] && u_new.low_component_s07_q[c] <= 10'd512
                        && u_new.high_component_s07_q[c] <= 10'd1008;
    if (stage_valid[15:8] != '0)
      layer_holds[4] &= 20'(u_old.dist_s06_q) == total && u_new.low_total_s08_q <= 11'd1536
                      && u_new.high_total_s08_q <= 12'd3024;
    if (stage_valid[15:9] != '0)
      layer_holds[4] &= u_new.dist_s09_q == u_old.dist_s06_q;

    // outputs
    if (reset_seen)
      layer_holds[5] &= new_valid == old_valid && new_rate == old_rate;
    if (results_loaded)
      layer_holds[5] &= new_dist == old_dist && new_recon == old_recon && new_color_a == old_color_a
                      && new_color_b == old_color_b && new_map == old_map;
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_old.stage_valid_q == stage_valid[11:3]);
      assert (u_new.stage_valid_q == stage_valid[11:3]);
    end
    if (results_loaded)
      assert (reset_seen);
    for (int n = 1; n <= 5; n++)
      if (n < Layer)
        assume (layer_holds[n]);
      else if (n == Layer)
        assert (layer_holds[n]);
  end

endmodule
