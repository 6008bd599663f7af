module packer_miter (
  input logic        clk,
  input logic        rst_n_next,
  input logic        ent_valid_next,
  input logic [63:0] ent_data_next,
  input logic [6:0]  ent_length_next,
  input logic [2:0]  ent_slot_next,
  input logic        ent_slice_first_next,
  input logic        ent_slice_last_next,
  input logic        slice_close_next
);

  // unit inputs, changing only at rising edges
  logic        rst_n = 1'b0;
  logic        ent_valid;
  logic [63:0] ent_data;
  logic [6:0]  ent_length;
  logic [2:0]  ent_slot;
  logic        ent_slice_first;
  logic        ent_slice_last;
  logic        slice_close;

  always_ff @(posedge clk) begin
    rst_n           <= rst_n_next;
    ent_valid       <= ent_valid_next;
    ent_data        <= ent_data_next;
    ent_length      <= ent_length_next;
    ent_slot        <= ent_slot_next;
    ent_slice_first <= ent_slice_first_next;
    ent_slice_last  <= ent_slice_last_next;
    slice_close     <= slice_close_next;
  end

  // release 2.0 and gated units
  logic        old_valid, new_valid;
  logic [63:0] old_data,  new_data;
  logic        old_end,   new_end;

  dsce_packer_r20 u_old (
    .clk, .rst_n, .scan_en(1'b0), .ent_valid, .ent_data, .ent_length, .ent_slot, .ent_slice_first,
    .ent_slice_last, .slice_close, .bs_valid(old_valid), .bs_data(old_data), .bs_slice_end(old_end)
  );

  dsce_packer u_new (
    .clk, .rst_n, .scan_en(1'b0), .ent_valid, .ent_data, .ent_length, .ent_slot, .ent_slice_first,
    .ent_slice_last, .slice_close, .bs_valid(new_valid), .bs_data(new_data), .bs_slice_end(new_end)
  );

  // fields right-aligned, at most 64 bits, never in the cycle of a flush
  always_comb begin
    assume (!clk);
    if (rst_n && ent_valid) begin
      assume (ent_length <= 7'd64);
      assume ((ent_data & ~(~64'd0 << ent_length)) == ent_data);
      assume (!u_old.flush_q);
    end
  end

  // The open word has no reset and is loaded with every field, from the
  // fill level. A closing word before the first field after the first reset
  // presents an unset word, so it is left out of the comparison.
  logic reset_seen = 1'b0;
  logic pending_loaded = 1'b0;
  logic word_unset = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && ent_valid)
      pending_loaded <= 1'b1;
    word_unset <= rst_n && u_old.flush_q && !pending_loaded;
  end

  always_comb begin
    if (reset_seen) begin
      assert (new_valid == old_valid);
      assert (new_end == old_end);
      if (!word_unset)
        assert (new_data == old_data);
    end
  end

  // lemmas for the induction
  always_comb begin
    if (!reset_seen)
      assert (!rst_n);
    if (reset_seen) begin
      assert (u_new.count_q == u_old.count_q);
      assert (u_new.flush_q == u_old.flush_q);
      assert (u_new.bs_valid_q || u_new.bs_data_q == '0);
      assert (u_old.bs_valid_q || u_old.bs_data_q == '0);
    end
    if (pending_loaded)
      assert (u_new.pending_s18_q == u_old.pending_s18_q);
    if (!pending_loaded)
      assert (u_old.count_q == '0 || !reset_seen);
  end

endmodule
