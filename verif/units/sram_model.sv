module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Four words, addressed by the two lowest address bits. Every edge of the
  // macro clock that is not a read inverts the read data, as in the
  // simulation model, so data taken later than the edge after its read show.
  logic [3:0][63:0] mem;

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in[1:0]] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in[1:0]];
    else
      rd_out <= ~rd_out;
  end

endmodule
