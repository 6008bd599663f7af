module dsce_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOT_DEPTH = 16384;
  localparam int ACK_BOUND = 8;
  localparam int CFG_HALF_PS = 2500;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SLICE_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_SLICE_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDR_RC_BUFFER_SIZE = 12'h010;
  localparam logic [11:0] ADDR_RC_INIT_FULLNESS = 12'h014;
  localparam logic [11:0] ADDR_RC_QP_SHIFT = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h020;
  // MAX_WIDTH in the derivative dsce_1k, unmapped in the base
  localparam logic [11:0] ADDR_MAX_WIDTH = 12'h02C;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic pix_valid = 1'b0;
  logic [29:0] pix_data = '0;
  logic pix_line_start = 1'b0;
  logic pix_slice_start = 1'b0;

  logic bs_valid;
  logic [63:0] bs_data;
  logic bs_slice_end;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dsce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_line_start  (pix_line_start),
    .pix_slice_start (pix_slice_start),
    .bs_valid        (bs_valid),
    .bs_data         (bs_data),
    .bs_slice_end    (bs_slice_end),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // clocks

  real period_ns = 0.941;
  int clk_high_ps = 470;
  int clk_low_ps = 471;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      fail($sformatf("period_ns=%f is too short", period_ns));
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #1370ps;
    forever #(CFG_HALF_PS * 1ps) cfg_clk = ~cfg_clk;
  end

  longint edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk)
    scan_in = 8'($urandom);

  // test vectors

  logic [127:0] vectors [0:2*SLOT_DEPTH-1];

  string case_name [2];
  int case_width [2];
  int case_height [2];
  int case_bpp8 [2];
  int case_buffer [2];
  int case_init [2];
  int case_shift [2];
  int case_pixels [2];
  int case_words [2];

  function automatic logic [127:0] pixel_entry(int slot, int index);
    return vectors[slot * SLOT_DEPTH + 1 + index];
  endfunction

  function automatic logic [127:0] word_entry(int slot, int index);
    return vectors[slot * SLOT_DEPTH + 1 + case_pixels[slot] + index];
  endfunction

  function automatic longint pixel_offset(int slot, int index);
    return longint'(pixel_entry(slot, index)[127:96]);
  endfunction

  function automatic int case_blocks(int slot);
    return (case_width[slot] / 8) * (case_height[slot] / 2);
  endfunction

  task automatic load_case(int slot, string name);
    string path;
    int base;
    logic [127:0] header;

    path = {"tests/cases/", name, ".mem"};
    base = slot * SLOT_DEPTH;
    for (int i = 0; i < SLOT_DEPTH; i++)
      vectors[base + i] = '1;
    $readmemh(path, vectors, base);

    header = vectors[base];
    if (header[127:112] !== 16'hD5CE)
      fail($sformatf("%s: missing file or bad header %h", path, header));
    case_name[slot] = name;
    case_width[slot] = int'(header[111:100]);
    case_height[slot] = int'(header[99:87]);
    case_bpp8[slot] = int'(header[86]);
    case_buffer[slot] = int'(header[85:70]);
    case_init[slot] = int'(header[69:54]);
    case_shift[slot] = int'(header[53:50]);
    case_pixels[slot] = int'(header[49:30]);
    case_words[slot] = int'(header[29:10]);

    if (case_pixels[slot] != case_width[slot] * case_height[slot])
      fail($sformatf("%s: %0d pixels for a %0dx%0d slice", path, case_pixels[slot], case_width[slot],
                     case_height[slot]));
    if (case_words[slot] < 1 || 1 + case_pixels[slot] + case_words[slot] > SLOT_DEPTH)
      fail($sformatf("%s: %0d words does not fit the bench", path, case_words[slot]));
    for (int i = 0; i < case_pixels[slot] + case_words[slot]; i++)
      if (^vectors[base + 1 + i] === 1'bx)
        fail($sformatf("%s: file ends before entry %0d", path, i + 1));
    if (word_entry(slot, case_words[slot] - 1)[64] !== 1'b1)
      fail($sformatf("%s: last word has no slice-end flag", path));
  endtask

  // bitstream monitor

  logic [64:0] expected_word [longint];
  string expected_label [longint];
  string closing_label [longint];

  bit bs_judging = 1'b0;
  int words_checked = 0;
  int closings_checked = 0;
  longint loose_from = -1;
  longint loose_to = -1;

  task automatic expect_words(int slot, longint e0);
    logic [127:0] entry;
    longint cycle;
    for (int i = 0; i < case_words[slot]; i++) begin
      entry = word_entry(slot, i);
      cycle = e0 + longint'(entry[127:96]);
      if (cycle <= edge_count || expected_word.exists(cycle))
        fail($sformatf("bench: %s word %0d cannot be placed in cycle %0d", case_name[slot], i, cycle));
      expected_word[cycle] = {entry[64], entry[63:0]};
      expected_label[cycle] = $sformatf("%s word %0d (offset %0d)", case_name[slot], i, entry[127:96]);
    end
  endtask

  // A slice cut short at edge e gives no word of its own from edge e on. If
  // it formed a block, words of unspecified content may come up to edge
  // e + 25, and its closing word follows edge e + 26.
  task automatic expect_cut(string name, longint cut_edge, bit blocks_formed);
    longint doomed [$];
    foreach (expected_word[cycle])
      if (cycle >= cut_edge)
        doomed.push_back(cycle);
    foreach (doomed[i]) begin
      expected_word.delete(doomed[i]);
      expected_label.delete(doomed[i]);
    end
    if (blocks_formed) begin
      loose_from = cut_edge;
      loose_to = cut_edge + 25;
      closing_label[cut_edge + 26] = $sformatf("%s cut short at edge %0d", name, cut_edge);
    end
  endtask

  always @(negedge clk)
    if (bs_judging) begin
      longint now;
      logic [64:0] expected;
      now = edge_count;
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h while scan_en is low, cycle %0d", scan_out, now));
      if (closing_label.exists(now)) begin
        if (bs_valid !== 1'b1 || bs_slice_end !== 1'b1)
          fail($sformatf("%s: no closing word in cycle %0d (bs_valid %b end %b)", closing_label[now], now,
                         bs_valid, bs_slice_end));
        closing_label.delete(now);
        closings_checked++;
      end
      else if (now >= loose_from && now <= loose_to) begin
        if (bs_valid === 1'b1 && bs_slice_end !== 1'b0)
          fail($sformatf("bs_slice_end %b in cycle %0d, before the closing word", bs_slice_end, now));
        if (bs_valid !== 1'b1 && (bs_valid !== 1'b0 || bs_data !== 64'd0 || bs_slice_end !== 1'b0))
          fail($sformatf("bs_valid %b bs_data %h end %b in cycle %0d", bs_valid, bs_data, bs_slice_end, now));
      end
      else if (expected_word.exists(now)) begin
        expected = expected_word[now];
        if (bs_valid !== 1'b1)
          fail($sformatf("%s missing in cycle %0d (bs_valid %b)", expected_label[now], now, bs_valid));
        if (bs_data !== expected[63:0] || bs_slice_end !== expected[64])
          fail($sformatf("%s in cycle %0d: expected %h end %b, got %h end %b", expected_label[now], now,
                         expected[63:0], expected[64], bs_data, bs_slice_end));
        words_checked++;
      end
      else if (bs_valid !== 1'b0 || bs_data !== 64'd0 || bs_slice_end !== 1'b0)
        fail($sformatf("unexpected word in cycle %0d: bs_valid %b bs_data %h end %b", now, bs_valid, bs_data,
                       bs_slice_end));
      if (expected_word.exists(now)) begin
        expected_word.delete(now);
        expected_label.delete(now);
      end
    end

  task automatic drain_words();
    while (expected_word.num() != 0 || closing_label.num() != 0)
      @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  // pixel player

  longint schedule_edge [$];
  logic [31:0] schedule_bits [$];

  function automatic void schedule_case(int slot, longint e0, int count);
    logic [127:0] entry;
    for (int p = 0; p < count; p++) begin
      entry = pixel_entry(slot, p);
      schedule_edge.push_back(e0 + longint'(entry[127:96]));
      schedule_bits.push_back({entry[65], entry[64], entry[29:0]});
    end
  endfunction

  task automatic drive_idle();
    pix_valid = 1'b0;
    pix_data = 30'($urandom);
    pix_line_start = 1'($urandom);
    pix_slice_start = 1'($urandom);
  endtask

  // call at a clk falling edge, returns at the falling edge after the last pixel
  task automatic play_schedule();
    for (int p = 0; p < schedule_edge.size(); p++) begin
      if (schedule_edge[p] <= edge_count)
        fail($sformatf("bench: pixel %0d scheduled for past edge %0d", p, schedule_edge[p]));
      while (edge_count + 1 < schedule_edge[p]) begin
        drive_idle();
        @(negedge clk);
      end
      pix_valid = 1'b1;
      pix_slice_start = schedule_bits[p][31];
      pix_line_start = schedule_bits[p][30];
      pix_data = schedule_bits[p][29:0];
      @(negedge clk);
    end
    drive_idle();
    schedule_edge.delete();
    schedule_bits.delete();
  endtask

  task automatic next_start(output longint e0);
    @(negedge clk);
    e0 = edge_count + 2;
  endtask

  // register port host

  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    longint first_edge;
    first_edge = 0;
    @(negedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack %b before a request to %h", cfg_ack, addr));
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    for (int n = 0; cfg_ack !== 1'b1; n++) begin
      if (n > ACK_BOUND)
        fail($sformatf("no cfg_ack for access to %h within %0d cycles", addr, ACK_BOUND));
      @(negedge cfg_clk);
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    for (int n = 0; cfg_ack !== 1'b0; n++) begin
      if (n > ACK_BOUND)
        fail($sformatf("cfg_ack still high %0d cycles after cfg_req fell", ACK_BOUND));
      @(negedge cfg_clk);
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'($urandom), rdata);
  endtask

  task automatic write_settings(int slot);
    reg_write(ADDR_SLICE_WIDTH, case_width[slot]);
    reg_write(ADDR_SLICE_HEIGHT, case_height[slot]);
    reg_write(ADDR_RC_BUFFER_SIZE, case_buffer[slot]);
    reg_write(ADDR_RC_INIT_FULLNESS, case_init[slot]);
    reg_write(ADDR_RC_QP_SHIFT, case_shift[slot]);
    reg_write(ADDR_CTRL, 32'(1 + 2 * case_bpp8[slot]));
  endtask

  task automatic read_count(output int count);
    logic [31:0] value;
    reg_read(ADDR_BLOCK_COUNT, value);
    count = int'(value);
  endtask

  task automatic expect_count(int count_before, int blocks, string what);
    int count_after;
    read_count(count_after);
    if (count_after - count_before != blocks)
      fail($sformatf("%s: BLOCK_COUNT rose by %0d, expected %0d", what, count_after - count_before, blocks));
  endtask

  task automatic expect_status(logic [2:0] expected, logic [2:0] mask, string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[31:3] !== 29'd0 || (value[2:0] & mask) !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %b in bits %b", what, value, expected, mask));
    reg_write(ADDR_STATUS, 7);
  endtask

  // the base reads 0 there, the derivative its width limit (+max_width=1024)
  int max_width = 0;

  task automatic expect_max_width(string what);
    logic [31:0] value;
    reg_read(ADDR_MAX_WIDTH, value);
    if (value !== 32'(max_width))
      fail($sformatf("%s: address %h reads %h, expected %h", what, ADDR_MAX_WIDTH, value, 32'(max_width)));
  endtask

  task automatic bring_up();
    drive_idle();
    fork
      begin
        while (edge_count < 8)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (3) @(negedge cfg_clk);
      end
    join
    repeat (4) @(negedge clk);
    bs_judging = 1'b1;
  endtask

  // runs

  // slot 0 is played up to pixel cut, which the first pixel of slot 1 replaces
  // in its cycle; slot 1 has the settings of slot 0, so nothing is written
  task automatic cut_by_start(int cut, bit blocks_formed);
    longint e0;
    longint cut_edge;
    next_start(e0);
    cut_edge = e0 + pixel_offset(0, cut);
    expect_words(0, e0);
    expect_cut(case_name[0], cut_edge, blocks_formed);
    expect_words(1, cut_edge);
    schedule_case(0, e0, cut);
    schedule_case(1, cut_edge, case_pixels[1]);
    play_schedule();
    drain_words();
  endtask

  task automatic test_cuts();
    int count_before;
    longint e0;
    longint cut_edge;
    int early;
    int cut;

    load_case(0, "small_a");
    load_case(1, "small_a");
    write_settings(0);

    // a slice start at column 4 of the lower line, before the first block.
    // 0x02C is read while LINE_ERROR is set, so that an alias of STATUS shows
    read_count(count_before);
    cut_by_start(case_width[0] + 4, 1'b0);
    expect_count(count_before, case_blocks(1), "small_a cut in its first block");
    expect_max_width("small_a cut in its first block");
    expect_status(3'b010, 3'b111, "small_a cut in its first block");

    // a slice start at column 59, inside the last block of the last line
    cut_by_start(case_width[0] + 59, 1'b1);
    expect_status(3'b010, 3'b111, "small_a cut in its last block");

    // Pixel 10 moves to the cycle after pixel 9, which drops it and halts the
    // slice before any block. The lower line then runs on to column 12 with
    // pixels that are counted but not accepted, and a slice start follows.
    read_count(count_before);
    early = 10;
    cut = case_width[0] + 13;
    next_start(e0);
    cut_edge = e0 + pixel_offset(0, cut);
    expect_words(1, cut_edge);
    schedule_case(0, e0, cut);
    schedule_edge[early] = schedule_edge[early - 1] + 1;
    schedule_case(1, cut_edge, case_pixels[1]);
    play_schedule();
    drain_words();
    expect_count(count_before, case_blocks(1), "small_a halted by a rate error before its first block");
    expect_status(3'b001, 3'b101, "small_a halted by a rate error before its first block");

    // Two extra lines after a complete slice, each of them an error. The first
    // has all its pixels, so only the line count can flag the second.
    next_start(e0);
    expect_words(0, e0);
    schedule_case(0, e0, case_pixels[0]);
    play_schedule();
    drain_words();
    expect_status(3'b000, 3'b111, "small_a before its extra lines");
    for (int extra = 0; extra < 2; extra++) begin
      next_start(e0);
      schedule_case(0, e0, case_width[0]);
      schedule_bits[0][31] = 1'b0;
      play_schedule();
      repeat (30) @(negedge clk);
      expect_status(3'b010, 3'b111, $sformatf("extra line %0d after small_a", extra + 1));
    end
    read_count(count_before);
    next_start(e0);
    expect_words(1, e0);
    schedule_case(1, e0, case_pixels[1]);
    play_schedule();
    drain_words();
    expect_count(count_before, case_blocks(1), "small_a after two extra lines");
    expect_status(3'b000, 3'b111, "small_a after two extra lines");
  endtask

  task automatic run_plain(string name);
    int count_before;
    longint e0;
    load_case(0, name);
    write_settings(0);
    read_count(count_before);
    next_start(e0);
    expect_words(0, e0);
    schedule_case(0, e0, case_pixels[0]);
    play_schedule();
    drain_words();
    expect_count(count_before, case_blocks(0), name);
    expect_status(3'b000, 3'b111, name);
  endtask

  // sequencer

  string test_name = "cuts";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_width=%d", max_width));
    fork
      begin
        #60us;
        fail($sformatf("watchdog: %s still running after 60 us", test_name));
      end
    join_none

    bring_up();
    case (test_name)
      "cuts": test_cuts();
      "ties": begin
        run_plain("ties_mid");
        run_plain("ties_pat");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("WORDS %0d checked, %0d closing words", words_checked, closings_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
