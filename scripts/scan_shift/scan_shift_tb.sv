`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real CFG_CLK_LAG_NS = 2.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic [29:0] pix_data = '0;
  logic pix_line_start = 1'b0;
  logic pix_slice_start = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic bs_valid;
  logic [63:0] bs_data;
  logic bs_slice_end;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

`ifdef DSCE_1K
  dsce_1k dut (.*);
`else
  dsce dut (.*);
`endif

  // cfg_clk lags clk by a fifth of the period, so a chain without its
  // lockup latch loses a bit where it passes from clk to cfg_clk flops
  initial forever #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(CFG_CLK_LAG_NS);
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors = 0;
  int longest = 0;

  initial begin
    int cycles;
    bit expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "SCAN FAIL: no length or polarity given for chain %0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;

    // compare, then drive the next bit, at every falling edge of clk
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $error("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain,
                     cycle - length[chain], scan_out[chain], expected);
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: %0d flops, %s, %0d bits shifted through", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", PATTERN_BITS);
    if (errors)
      $fatal(1, "SCAN FAIL: %0d bits wrong", errors);
    $display("SCAN PASS");
    $finish;
  end

endmodule
