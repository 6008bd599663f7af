module context_schedule (
  input  logic clk,
  input  logic block_next,
  output logic blk_valid_s02,
  output logic context_held
);

  // block_next marks cycle 0 of a block in the next cycle; the context of
  // the block is held from cycle 0 to cycle 15
  logic [1:0] block_cycle = '0;
  logic [3:0] context_left = '0;

  initial blk_valid_s02 = 1'b0;

  always_ff @(posedge clk) begin
    block_cycle   <= {block_cycle[0], block_next};
    blk_valid_s02 <= block_cycle[1];
    if (block_next)
      context_left <= 4'd15;
    else if (context_left != '0)
      context_left <= context_left - 4'd1;
  end

  assign context_held = context_left != '0;

endmodule
