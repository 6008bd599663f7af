`ifdef DSCE_1K

// The proofs of the derivative compare the line buffers at every address
// below 128. Each model keeps the one word at watch_address, and a read of
// any other address returns that address in each byte, so that reads of two
// different addresses always differ. watch_address is a register that only
// holds its start value, because the miters can constrain a register of a
// model but not an undriven wire, and they assume the same free value in
// every model of both versions. As in the four-word model, every edge of the
// macro clock that is not a read inverts the read data.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [7:0]  watch_address;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    watch_address <= watch_address;
    if (ce_in && we_in && addr_in == watch_address)
      word <= wd_in;
    if (ce_in && !we_in)
      rd_out <= (addr_in == watch_address) ? word : {8{addr_in}};
    else
      rd_out <= ~rd_out;
  end

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [6:0]  watch_address;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    watch_address <= watch_address;
    if (ce_in && we_in && addr_in == watch_address)
      word <= wd_in;
    if (ce_in && !we_in)
      rd_out <= (addr_in == watch_address) ? word : {8{1'b0, addr_in}};
    else
      rd_out <= ~rd_out;
  end

endmodule

`else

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

`endif
