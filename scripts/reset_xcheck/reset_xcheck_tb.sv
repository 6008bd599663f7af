`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CASE_DEPTH = 4096;
  localparam int IDLE_CYCLES = 100;
  localparam int DRAIN_CYCLES = 200;
  localparam int ACK_PATIENCE = 50;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SLICE_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_SLICE_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDR_RC_BUFFER_SIZE = 12'h010;
  localparam logic [11:0] ADDR_RC_INIT_FULLNESS = 12'h014;
  localparam logic [11:0] ADDR_RC_QP_SHIFT = 12'h018;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [29:0] pix_data = '0;
  logic pix_line_start = 1'b0;
  logic pix_slice_start = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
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

  // clocks as in the main testbench, cfg_clk drifting across clk

  initial forever begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  longint edges = 0;
  longint cfg_edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  logic [127:0] vectors [0:CASE_DEPTH-1];
  string case_file = "tests/cases/small_a.mem";
  int pixels = 0;
  int expected_words = 0;

  // X monitors, each armed at edge 3 of its own clock, where the reset held
  // from time zero has acted

  int x_count = 0;
  longint words = 0;
  longint slice_ends = 0;

  always @(negedge clk) begin
    if (edges >= 3 && $isunknown({bs_valid, bs_slice_end, scan_out})) begin
      x_count++;
      if (x_count <= 10)
        $error("XCHECK FAIL: clk edge %0d: bs_valid %b bs_slice_end %b scan_out %b", edges, bs_valid,
               bs_slice_end, scan_out);
    end
    if (bs_valid === 1'b1) begin
      if (words < expected_words && bs_data !== vectors[1 + pixels + words][63:0])
        $error("XCHECK FAIL: word %0d is %h, expected %h", words, bs_data, vectors[1 + pixels + words][63:0]);
      words++;
    end
    if (bs_valid === 1'b1 && bs_slice_end === 1'b1)
      slice_ends++;
  end

  always @(negedge cfg_clk)
    if (cfg_edges >= 3 && $isunknown(cfg_ack)) begin
      x_count++;
      if (x_count <= 10)
        $error("XCHECK FAIL: cfg_clk edge %0d: cfg_ack %b", cfg_edges, cfg_ack);
    end

  // register port

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    for (int cycle = 0; cfg_ack !== 1'b1; cycle++) begin
      if (cycle == ACK_PATIENCE)
        $fatal(1, "XCHECK FAIL: no cfg_ack for a write to %h", addr);
      @(negedge cfg_clk);
    end
    cfg_req = 1'b0;
    for (int cycle = 0; cfg_ack !== 1'b0; cycle++) begin
      if (cycle == ACK_PATIENCE)
        $fatal(1, "XCHECK FAIL: cfg_ack stays high after a write to %h", addr);
      @(negedge cfg_clk);
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = addr;
    cfg_req = 1'b1;
    for (int cycle = 0; cfg_ack !== 1'b1; cycle++) begin
      if (cycle == ACK_PATIENCE)
        $fatal(1, "XCHECK FAIL: no cfg_ack for a read of %h", addr);
      @(negedge cfg_clk);
    end
    data = cfg_rdata;
    cfg_req = 1'b0;
    for (int cycle = 0; cfg_ack !== 1'b0; cycle++) begin
      if (cycle == ACK_PATIENCE)
        $fatal(1, "XCHECK FAIL: cfg_ack stays high after a read of %h", addr);
      @(negedge cfg_clk);
    end
  endtask

  // reset, idle, then one slice

  initial begin
    logic [127:0] header;
    logic [127:0] entry;
    logic [31:0] count;
    logic [31:0] status;
    int width;
    int height;
    longint start;

    void'($value$plusargs("case=%s", case_file));
    foreach (vectors[index])
      vectors[index] = '1;
    $readmemh(case_file, vectors);
    header = vectors[0];
    if (header[127:112] !== 16'hD5CE)
      $fatal(1, "XCHECK FAIL: %s is missing or has a bad header", case_file);
    width = int'(header[111:100]);
    height = int'(header[99:87]);
    pixels = int'(header[49:30]);
    expected_words = int'(header[29:10]);
    if (pixels != width * height || 1 + pixels + expected_words > CASE_DEPTH)
      $fatal(1, "XCHECK FAIL: %s does not fit the testbench", case_file);

    // both resets, then idle inputs
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (cfg_edges >= 5);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // every status bit leaves reset at 0, also one that no reset pin clears
    reg_read(ADDR_STATUS, status);
    if (status !== '0)
      $fatal(1, "XCHECK FAIL: STATUS reads %h after reset", status);

    // settings of the case, then its pixels at their offsets
    reg_write(ADDR_SLICE_WIDTH, width);
    reg_write(ADDR_SLICE_HEIGHT, height);
    reg_write(ADDR_RC_BUFFER_SIZE, header[85:70]);
    reg_write(ADDR_RC_INIT_FULLNESS, header[69:54]);
    reg_write(ADDR_RC_QP_SHIFT, header[53:50]);
    reg_write(ADDR_CTRL, {30'b0, header[86], 1'b1});

    @(negedge clk);
    start = edges + 1;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      entry = vectors[1 + pixel];
      while (edges + 1 < start + longint'(entry[127:96]))
        @(negedge clk);
      pix_valid = 1'b1;
      pix_slice_start = entry[65];
      pix_line_start = entry[64];
      pix_data = entry[29:0];
      @(negedge clk);
      pix_valid = 1'b0;
      pix_slice_start = 1'b0;
      pix_line_start = 1'b0;
      pix_data = '0;
    end

    for (int cycle = 0; slice_ends == 0 && cycle < DRAIN_CYCLES; cycle++)
      @(negedge clk);
    repeat (IDLE_CYCLES) @(negedge clk);
    reg_read(ADDR_BLOCK_COUNT, count);
    reg_read(ADDR_STATUS, status);

    $display("XCHECK %0d words, %0d slice ends, BLOCK_COUNT %0d, %0d X samples", words, slice_ends, count,
             x_count);
    if (words != expected_words || slice_ends != 1)
      $fatal(1, "XCHECK FAIL: %0d words and %0d slice ends, expected %0d and 1", words, slice_ends,
             expected_words);
    if (count !== width / 8 * height / 2)
      $fatal(1, "XCHECK FAIL: BLOCK_COUNT reads %h", count);
    if (status !== '0)
      $fatal(1, "XCHECK FAIL: STATUS reads %h after a clean slice", status);
    if (x_count)
      $fatal(1, "XCHECK FAIL: %0d samples with X on a control output", x_count);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
