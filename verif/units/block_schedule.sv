module block_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blk_valid_s02,
  output logic [3:0]  hold_left,
  output logic        hold_next,
  output logic        reset_seen,
  output logic [15:3] stage_valid
);

  // a block at most every 16 cycles, with its inputs held in cycles 2 to 17
  logic [3:0] hold_left_next;

  initial hold_left = '0;

  assign hold_left_next = blk_valid_s02 ? 4'd15 : hold_left - 4'(hold_left != '0);
  assign hold_next = hold_left_next != '0;

  always_ff @(posedge clk)
    hold_left <= hold_left_next;

  // Each step of the proof is a whole cycle, with the clock gates turned into
  // enables. clk is held low, so the gate latches pass the enable of the cycle.
  always_comb begin
    assume (!clk);
    if (hold_left != '0)
      assume (!blk_valid_s02);
  end

  // outputs are compared once the first reset has taken effect
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // stage flags of the units, so stage_valid[n] is high in cycle n of a block
  initial stage_valid = '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[14:3], blk_valid_s02};
  end

  // bookkeeping that the proofs by induction need
  always_comb begin
    if (!reset_seen)
      assert (!rst_n && stage_valid == '0);
    for (int n = 3; n <= 15; n++)
      if (stage_valid[n])
        assert (hold_left == 4'(18 - n));
  end

endmodule
