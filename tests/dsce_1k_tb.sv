module dsce_1k_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 3;
  localparam int SLOT_DEPTH = 8192;
  localparam int ACK_BOUND = 8;
  localparam int CFG_HALF_PS = 2500;
  localparam int MAX_WIDTH = 1024;
  localparam int SWEEP = 10;
  localparam int SWEEP_FROM = -5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SLICE_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_SLICE_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDR_RC_BUFFER_SIZE = 12'h010;
  localparam logic [11:0] ADDR_RC_INIT_FULLNESS = 12'h014;
  localparam logic [11:0] ADDR_RC_QP_SHIFT = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h020;
  localparam logic [11:0] ADDR_MAX_WIDTH = 12'h02C;

  localparam logic [2:0] RATE_ERROR = 3'b001;
  localparam logic [2:0] LINE_ERROR = 3'b010;
  localparam logic [2:0] SLICE_SKIPPED = 3'b100;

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

  dsce_1k dut (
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
  int period_ps = 941;
  int clk_high_ps = 470;
  int clk_low_ps = 471;

  initial begin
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

  logic [127:0] vectors [0:SLOTS*SLOT_DEPTH-1];

  string case_name [SLOTS];
  int case_width [SLOTS];
  int width_written [SLOTS];
  int case_height [SLOTS];
  int case_bpp8 [SLOTS];
  int case_buffer [SLOTS];
  int case_init [SLOTS];
  int case_shift [SLOTS];
  int case_pixels [SLOTS];
  int case_words [SLOTS];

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

  function automatic bit too_wide(int slot);
    return case_width[slot] > MAX_WIDTH;
  endfunction

  // a case may be played under another width field, such as 0
  function automatic bit halted(int slot);
    return width_written[slot] == 0 || width_written[slot] > MAX_WIDTH;
  endfunction

  task automatic load_case(int slot, string name);
    string path;
    int base;
    logic [127:0] header;
    logic [127:0] entry;

    path = {"tests/cases/dsce_1k/", name, ".mem"};
    base = slot * SLOT_DEPTH;
    // no entry of a case file is all ones, so they mark the end of the file
    for (int i = 0; i < SLOT_DEPTH; i++)
      vectors[base + i] = '1;
    $readmemh(path, vectors, base);

    header = vectors[base];
    if (header[127:112] !== 16'hD5CE || header[9:0] !== 10'd0)
      fail($sformatf("%s: missing file or bad header %h", path, header));
    case_name[slot] = name;
    case_width[slot] = int'(header[111:100]);
    width_written[slot] = case_width[slot];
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
    if (1 + case_pixels[slot] + case_words[slot] > SLOT_DEPTH)
      fail($sformatf("%s: %0d entries do not fit the bench", path, 1 + case_pixels[slot] + case_words[slot]));
    if (too_wide(slot) != (case_words[slot] == 0))
      fail($sformatf("%s: %0d words for a slice of %0d pixels, the widest being %0d", path, case_words[slot],
                     case_width[slot], MAX_WIDTH));
    for (int i = 0; i < case_pixels[slot] + case_words[slot]; i++)
      if (vectors[base + 1 + i] === '1)
        fail($sformatf("%s: file ends before entry %0d", path, i + 1));
    if (1 + case_pixels[slot] + case_words[slot] < SLOT_DEPTH
        && vectors[base + 1 + case_pixels[slot] + case_words[slot]] !== '1)
      fail($sformatf("%s: entries after the last word", path));

    for (int p = 0; p < case_pixels[slot]; p++) begin
      entry = pixel_entry(slot, p);
      if (entry[65] !== (p == 0) || entry[64] !== (p % case_width[slot] == 0))
        fail($sformatf("%s: start flags of pixel %0d", path, p));
      if (p > 0 && pixel_offset(slot, p) < pixel_offset(slot, p - 1) + 2)
        fail($sformatf("%s: pixel %0d less than 2 cycles after the one before", path, p));
    end
    for (int w = 0; w < case_words[slot]; w++)
      if (word_entry(slot, w)[64] !== (w == case_words[slot] - 1))
        fail($sformatf("%s: slice-end flag of word %0d", path, w));
  endtask

  // bitstream monitor

  logic [64:0] expected_word [longint];
  string expected_label [longint];

  bit bs_judging = 1'b0;
  int words_checked = 0;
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

  // A core reset whose first low sample is edge n ends the slice without a
  // closing word. Words may still come in the cycles after edges n and n + 1,
  // with bs_slice_end low, and none after.
  task automatic expect_reset(longint n);
    longint doomed [$];
    foreach (expected_word[cycle])
      if (cycle >= n)
        doomed.push_back(cycle);
    foreach (doomed[i]) begin
      expected_word.delete(doomed[i]);
      expected_label.delete(doomed[i]);
    end
    loose_from = n;
    loose_to = n + 1;
  endtask

  always @(negedge clk)
    if (bs_judging) begin
      longint now;
      logic [64:0] expected;
      now = edge_count;
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h while scan_en is low, cycle %0d", scan_out, now));
      if (now >= loose_from && now <= loose_to) begin
        if (bs_valid === 1'b1 && bs_slice_end !== 1'b0)
          fail($sformatf("bs_slice_end %b in cycle %0d of a core reset", bs_slice_end, now));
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
    while (expected_word.num() != 0)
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

  // the edge at which the last pixel of slot is sampled, for a slice from e0
  function automatic longint last_edge(int slot, longint e0);
    return e0 + pixel_offset(slot, case_pixels[slot] - 1);
  endfunction

  // register port host

  task automatic raise_request(bit write, logic [11:0] addr, logic [31:0] wdata);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack %b before a request to %h", cfg_ack, addr));
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
  endtask

  task automatic finish_request(logic [11:0] addr, output logic [31:0] rdata);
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

  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge cfg_clk);
    raise_request(write, addr, wdata);
    finish_request(addr, rdata);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'($urandom), rdata);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic write_settings(int slot, bit enable = 1'b1);
    reg_write(ADDR_SLICE_WIDTH, width_written[slot]);
    reg_write(ADDR_SLICE_HEIGHT, case_height[slot]);
    reg_write(ADDR_RC_BUFFER_SIZE, case_buffer[slot]);
    reg_write(ADDR_RC_INIT_FULLNESS, case_init[slot]);
    reg_write(ADDR_RC_QP_SHIFT, case_shift[slot]);
    reg_write(ADDR_CTRL, 32'(enable + 2 * case_bpp8[slot]));
    expect_register(ADDR_SLICE_WIDTH, width_written[slot], case_name[slot]);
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

  task automatic expect_status(logic [2:0] expected, string what, bit clear = 1'b1);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value !== {29'd0, expected})
      fail($sformatf("%s: STATUS reads %h, expected %b", what, value, expected));
    if (clear)
      reg_write(ADDR_STATUS, 7);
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

  // slices

  // one slice from its settings to its count and status; a slice too wide
  // for the line buffers gives no word and no count and sets LINE_ERROR alone
  task automatic run_slice(int slot, bit enable = 1'b1);
    int count_before;
    longint e0;
    logic [2:0] status;
    write_settings(slot, enable);
    read_count(count_before);
    next_start(e0);
    if (enable)
      expect_words(slot, e0);
    schedule_case(slot, e0, case_pixels[slot]);
    fork
      play_schedule();
      if (enable && halted(slot)) begin
        while (edge_count < e0 + 40)
          @(negedge clk);
        expect_status(LINE_ERROR, $sformatf("%s, 40 cycles after its first pixel", case_name[slot]), 1'b0);
      end
    join
    drain_words();
    expect_count(count_before, enable && !halted(slot) ? case_blocks(slot) : 0, case_name[slot]);
    status = !enable ? SLICE_SKIPPED : halted(slot) ? LINE_ERROR : 3'b000;
    expect_status(status, case_name[slot]);
  endtask

  // writes in flight during a slice, which must land before the next one starts
  task automatic write_during(int slot, int pixel, logic [11:0] addr [2], logic [31:0] wdata [2], longint e0,
                              longint deadline);
    while (edge_count < e0 + pixel_offset(slot, pixel))
      @(negedge clk);
    foreach (addr[i])
      reg_write(addr[i], wdata[i]);
    if (edge_count >= deadline)
      fail($sformatf("bench: writes during %s landed after edge %0d", case_name[slot], deadline));
  endtask

  // runs

  task automatic test_w1024();
    load_case(0, "w1024");
    load_case(1, "w1024_bpp6");
    run_slice(0);
    run_slice(1);
  endtask

  task automatic test_widths();
    load_case(0, "w64");
    load_case(1, "w1016");
    run_slice(0);
    run_slice(1);
    run_slice(0);
  endtask

  task automatic test_too_wide();
    load_case(0, "w1032");
    load_case(1, "w1016");
    load_case(2, "w2048");
    run_slice(0);
    run_slice(1);
    run_slice(2);
    load_case(1, "w64");
    run_slice(1);
    run_slice(2, 1'b0);
    load_case(0, "w1024");
    run_slice(0);

    // a width field of 0, which the line checks take as 2,048 pixels, under
    // the pixels of w2048
    width_written[2] = 0;
    case_name[2] = "w2048 under a width field of 0";
    run_slice(2);
    run_slice(0);
  endtask

  // w1016, w1032 and w1016 back to back, 2 cycles apart. The width and height
  // of each next slice are written in the upper line of the one before, so
  // w1016 must be coded in full while the registers hold a width too wide,
  // and w1032 must stay halted while they hold one that fits.
  task automatic test_mid_write();
    int count_before;
    longint e0 [3];
    int order [3] = '{0, 1, 0};

    load_case(0, "w1016");
    load_case(1, "w1032");
    write_settings(0);
    expect_status(3'b000, "before w1016");
    read_count(count_before);

    next_start(e0[0]);
    for (int s = 1; s < 3; s++)
      e0[s] = last_edge(order[s - 1], e0[s - 1]) + 2;
    expect_words(0, e0[0]);
    expect_words(0, e0[2]);
    for (int s = 0; s < 3; s++)
      schedule_case(order[s], e0[s], case_pixels[order[s]]);
    fork
      play_schedule();
      begin
        write_during(0, 200, '{ADDR_SLICE_WIDTH, ADDR_SLICE_HEIGHT}, '{case_width[1], case_height[1]}, e0[0],
                     e0[0] + pixel_offset(0, case_width[0]));
        expect_register(ADDR_SLICE_WIDTH, case_width[1], "written during w1016");
        write_during(1, 200, '{ADDR_SLICE_WIDTH, ADDR_SLICE_HEIGHT}, '{case_width[0], case_height[0]}, e0[1],
                     e0[1] + pixel_offset(1, case_width[1]));
        expect_status(LINE_ERROR, "w1032 with the width of w1016 written", 1'b0);
      end
    join
    drain_words();
    expect_count(count_before, 2 * case_blocks(0), "w1016, w1032 and w1016");
    expect_status(LINE_ERROR, "w1016, w1032 and w1016");
  endtask

  // Each step plays w64 in full, clears STATUS, and raises a read of STATUS
  // at a cfg_clk edge that lies at least 1/8 period from every clk edge, so
  // the read is performed a fixed number of clk edges after the first clk
  // edge that sees the request (base). The first pixel of a slice too wide
  // for the line buffers is sampled at edge base + d, for d = SWEEP_FROM to
  // SWEEP_FROM + SWEEP - 1. LINE_ERROR must be read for the same starts as
  // SLICE_SKIPPED is for a skipped slice, whose bit is set at edge e + 1.
  task automatic sweep_start(bit enable, output int last_seen);
    logic [2:0] bit_of;
    logic [SWEEP-1:0] seen;
    logic [31:0] value;
    longint e0;
    longint base;
    longint request_ps;
    int phase;
    int step;

    bit_of = enable ? LINE_ERROR : SLICE_SKIPPED;
    for (int n = 0; n < SWEEP; n++) begin
      reg_write(ADDR_SLICE_WIDTH, case_width[0]);
      reg_write(ADDR_CTRL, 32'(1 + 2 * case_bpp8[0]));
      next_start(e0);
      expect_words(0, e0);
      schedule_case(0, e0, case_pixels[0]);
      play_schedule();
      drain_words();
      reg_write(ADDR_SLICE_WIDTH, case_width[1]);
      reg_write(ADDR_CTRL, 32'(enable + 2 * case_bpp8[1]));
      reg_write(ADDR_STATUS, 7);
      repeat (4) @(negedge cfg_clk);

      // the request is raised one cfg_clk period after the edge found here,
      // so the pixel can also come before it
      forever begin
        @(negedge cfg_clk);
        request_ps = longint'($realtime * 1000.0 + 0.5) + longint'(3 * CFG_HALF_PS);
        phase = int'((request_ps - longint'(clk_low_ps)) % longint'(period_ps));
        if (phase >= period_ps / 8 && phase <= period_ps - period_ps / 8)
          break;
      end
      base = (request_ps - longint'(clk_low_ps)) / longint'(period_ps) + 2;
      schedule_case(1, base + longint'(SWEEP_FROM + n), 1);
      fork
        begin
          @(negedge cfg_clk);
          raise_request(1'b0, ADDR_STATUS, 32'($urandom));
          finish_request(ADDR_STATUS, value);
        end
        begin
          @(negedge clk);
          play_schedule();
        end
      join
      if (value[31:3] !== 29'd0 || (value[2:0] & ~bit_of) !== 3'b000)
        fail($sformatf("%s start at offset %0d: STATUS reads %h", case_name[1], SWEEP_FROM + n, value));
      seen[n] = value[2:0] == bit_of;
      $display("SWEEP ENABLE %0d start at base %0d + (%0d), phase %0d ps: STATUS %h", enable, base, SWEEP_FROM + n,
               phase, value);
      expect_status(bit_of, $sformatf("%s start at offset %0d, after", case_name[1], SWEEP_FROM + n));
    end

    step = SWEEP;
    for (int n = SWEEP - 1; n >= 0; n--)
      if (!seen[n])
        step = n;
    for (int n = 0; n < SWEEP; n++)
      if (seen[n] != (n < step))
        fail($sformatf("%s sweep with ENABLE %0d: bit seen at steps %b, not a single change", case_name[1],
                       enable, seen));
    if (step == 0 || step == SWEEP)
      fail($sformatf("%s sweep with ENABLE %0d: bit seen at steps %b, no change", case_name[1], enable, seen));
    last_seen = SWEEP_FROM + step - 1;
  endtask

  task automatic test_edge();
    int line_seen;
    int skip_seen;
    load_case(0, "w64");
    load_case(1, "w2048");
    reg_write(ADDR_SLICE_HEIGHT, case_height[0]);
    reg_write(ADDR_RC_BUFFER_SIZE, case_buffer[0]);
    reg_write(ADDR_RC_INIT_FULLNESS, case_init[0]);
    reg_write(ADDR_RC_QP_SHIFT, case_shift[0]);
    sweep_start(1'b0, skip_seen);
    sweep_start(1'b1, line_seen);
    $display("EDGE read sees SLICE_SKIPPED for starts up to edge base + (%0d), LINE_ERROR up to base + (%0d)", skip_seen,
             line_seen);
    if (line_seen != skip_seen)
      fail($sformatf("LINE_ERROR of a slice too wide read for starts up to edge base + (%0d), SLICE_SKIPPED up to base + (%0d)",
                     line_seen, skip_seen));
  endtask

  // rst_n low for 5 cycles from the edge after pixel cut
  task automatic reset_in_slice(int slot, int cut);
    longint e0;
    longint n;
    next_start(e0);
    if (!too_wide(slot))
      expect_words(slot, e0);
    schedule_case(slot, e0, cut + 1);
    play_schedule();
    if (too_wide(slot))
      expect_status(LINE_ERROR, $sformatf("%s before the reset", case_name[slot]), 1'b0);
    n = edge_count + 1;
    rst_n = 1'b0;
    expect_reset(n);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if (expected_word.num() != 0)
      fail($sformatf("bench: %0d words of %s still expected after the reset", expected_word.num(),
                     case_name[slot]));
  endtask

  task automatic expect_reset_values(string what);
    expect_register(ADDR_CTRL, 32'h1, what);
    expect_register(ADDR_SLICE_WIDTH, 32'd64, what);
    expect_register(ADDR_SLICE_HEIGHT, 32'd16, what);
    expect_register(ADDR_RC_BUFFER_SIZE, 32'd4096, what);
    expect_register(ADDR_RC_INIT_FULLNESS, 32'd2048, what);
    expect_register(ADDR_RC_QP_SHIFT, 32'd8, what);
    expect_register(ADDR_STATUS, 32'd0, what);
    expect_register(ADDR_BLOCK_COUNT, 32'd0, what);
    expect_register(ADDR_MAX_WIDTH, MAX_WIDTH, what);
  endtask

  task automatic test_core_reset();
    load_case(0, "w1024");
    load_case(1, "w1016");
    load_case(2, "w2048");

    // after block 40 of the lower line of block row 1
    write_settings(0);
    reset_in_slice(0, 3 * case_width[0] + 8 * 41 - 1);
    expect_reset_values("after a reset in w1024");
    run_slice(1);

    write_settings(2);
    reset_in_slice(2, 500);
    expect_reset_values("after a reset in w2048");
    run_slice(1);
  endtask

  task automatic test_max_width();
    logic [31:0] held [12];
    logic [31:0] value;
    logic [11:0] addr;
    logic [31:0] patterns [5] = '{32'h0, 32'hFFFF_FFFF, 32'd2048, 32'd512, 32'h5A5A_A5A5};
    logic [31:0] widths [5] = '{32'd2048, 32'd4095, 32'd1032, 32'd1024, 32'd8};

    expect_register(ADDR_ID, 32'h4453_4345, "ID");
    for (int a = 0; a < 4; a++)
      expect_register(ADDR_MAX_WIDTH + 12'(a), MAX_WIDTH, "MAX_WIDTH with byte address bits");

    // SLICE_WIDTH holds width / 8 in bits [11:3]
    foreach (widths[i]) begin
      reg_write(ADDR_SLICE_WIDTH, widths[i]);
      expect_register(ADDR_SLICE_WIDTH, widths[i] & 32'hFF8, "SLICE_WIDTH");
    end

    // an address bit away from 0x02C reads its own register, or zero
    reg_write(ADDR_SLICE_WIDTH, 32'd1024);
    for (int b = 2; b < 12; b++) begin
      addr = ADDR_MAX_WIDTH ^ (12'd1 << b);
      reg_read(addr, value);
      if (addr == ADDR_SLICE_HEIGHT && value !== 32'd16)
        fail($sformatf("register %h reads %h, expected 00000010", addr, value));
      if (addr != ADDR_SLICE_HEIGHT && value !== 32'd0)
        fail($sformatf("unmapped address %h next to MAX_WIDTH reads %h", addr, value));
    end

    for (int r = 0; r < 12; r++)
      reg_read(12'(4 * r), held[r]);
    foreach (patterns[i]) begin
      reg_write(ADDR_MAX_WIDTH, patterns[i]);
      expect_register(ADDR_MAX_WIDTH, MAX_WIDTH, $sformatf("MAX_WIDTH after writing %h", patterns[i]));
      for (int r = 0; r < 12; r++)
        expect_register(12'(4 * r), held[r], $sformatf("after writing %h to MAX_WIDTH", patterns[i]));
    end

    load_case(0, "w64");
    run_slice(0);
    expect_register(ADDR_MAX_WIDTH, MAX_WIDTH, "MAX_WIDTH after a slice");
  endtask

  // sequencer

  string test_name = "w1024";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #200us;
        fail($sformatf("watchdog: %s still running after 200 us", test_name));
      end
    join_none

    bring_up();
    case (test_name)
      "w1024": test_w1024();
      "widths": test_widths();
      "too_wide": test_too_wide();
      "mid_write": test_mid_write();
      "edge": test_edge();
      "core_reset": test_core_reset();
      "max_width": test_max_width();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("WORDS %0d checked", words_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
