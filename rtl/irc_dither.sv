module irc_dither
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         cfg_dither_en,

  input  logic         in_de,
  input  logic [11:0]  in_pair_x,
  input  logic         line_end,
  input  logic         frame_start,

  input  logic         app_de,
  input  logic         app_hsync,
  input  logic         app_vsync,
  input  logic [44:0]  app_pix0,
  input  logic [44:0]  app_pix1,

  output logic         residue0_ce,
  output logic         residue0_we,
  output logic [7:0]   residue0_addr,
  output logic [127:0] residue0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] residue0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         residue1_ce,
  output logic         residue1_we,
  output logic [7:0]   residue1_addr,
  output logic [127:0] residue1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] residue1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         dith_de,
  output logic         dith_hsync,
  output logic         dith_vsync,
  output logic [29:0]  dith_pix0,
  output logic [29:0]  dith_pix1
);

  localparam int COLORS = 3;
  localparam int PAIRS_PER_WORD = 5;
  localparam int WORD_BITS = 24 * PAIRS_PER_WORD;
  localparam logic [11:0] MAX_PAIRS = 12'(LINE_PAIRS);
  localparam logic [9:0] WORDS = 10'(LINE_PAIRS / PAIRS_PER_WORD);
  localparam logic [2:0] LAST_SLOT = 3'(PAIRS_PER_WORD - 1);

  // residue buffer priming, in cycles after the line end; the first read waits for the last write of the line
  localparam logic [3:0] PRIME_READ = 4'd9;
  localparam logic [3:0] PRIME_LOAD = 4'd14;
  localparam logic [3:0] PRIME_SHIFT = 4'd15;

  // length of the line above in pairs, none above the first line of a frame
  logic [11:0] above_pairs;
  logic first2;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      above_pairs <= '0;
    end else if (line_end) begin
      above_pairs <= (in_pair_x >= MAX_PAIRS - 12'd1) ? MAX_PAIRS : in_pair_x + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first2 <= 1'b0;
    end else begin
      first2 <= in_de & (in_pair_x == '0);
    end
  end

  // priming sequence, also run after reset and at the frame start so that the window holds only valid pairs
  logic [3:0] prime_count;
  logic prime_read;
  logic prime_load;
  logic prime_shift;

  always_ff @(posedge clk) begin
    if (rst || line_end || frame_start) begin
      prime_count <= 4'd1;
    end else if (prime_count == PRIME_SHIFT) begin
      prime_count <= '0;
    end else if (prime_count != '0) begin
      prime_count <= prime_count + 4'd1;
    end
  end

  assign prime_read = prime_count == PRIME_READ;
  assign prime_load = prime_count == PRIME_LOAD;
  assign prime_shift = prime_count == PRIME_SHIFT;

  // feed of the line above, one pair per advance
  logic window_advance;
  logic [2:0] feed_slot;
  logic feed_load;

  assign window_advance = in_de | prime_shift;
  assign feed_load = prime_load | (window_advance & (feed_slot == LAST_SLOT));

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_slot <= '0;
    end else if (prime_load) begin
      feed_slot <= '0;
    end else if (window_advance) begin
      feed_slot <= (feed_slot == LAST_SLOT) ? 3'd0 : feed_slot + 3'd1;
    end
  end

  // pairs past the length of the line above enter the window as zero
  logic [11:0] feed_index;
  logic feed_valid;

  always_ff @(posedge clk) begin
    if (rst || prime_load) begin
      feed_index <= '0;
    end else if (window_advance && feed_index != '1) begin
      feed_index <= feed_index + 12'd1;
    end
  end

  assign feed_valid = feed_index < above_pairs;

  // read requests
  logic [8:0] read_word;
  logic [8:0] request_word;
  logic request_pending;
  logic write_now;
  logic [8:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
      request_word <= '0;
      request_pending <= 1'b0;
    end else if (prime_read) begin
      read_word <= 9'd1;
      request_word <= '0;
      request_pending <= 1'b1;
    end else if (feed_load) begin
      read_word <= read_word + 9'd1;
      request_word <= read_word;
      request_pending <= 1'b1;
    end else if (!write_now) begin
      request_pending <= 1'b0;
    end
  end

  // ram port, a write goes first and a waiting read follows
  logic port_ce0;
  logic port_ce1;
  logic port_we;
  logic [7:0] port_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce0 <= 1'b0;
      port_ce1 <= 1'b0;
      port_we <= 1'b0;
      port_addr <= '0;
    end else if (write_now) begin
      port_ce0 <= ~write_word[8];
      port_ce1 <= write_word[8];
      port_we <= 1'b1;
      port_addr <= write_word[7:0];
    end else if (request_pending) begin
      port_ce0 <= ~request_word[8];
      port_ce1 <= request_word[8];
      port_we <= 1'b0;
      port_addr <= request_word[7:0];
    end else begin
      port_ce0 <= 1'b0;
      port_ce1 <= 1'b0;
      port_we <= 1'b0;
    end
  end

  logic [WORD_BITS-1:0] collect;

  assign residue0_ce = port_ce0;
  assign residue0_we = port_we;
  assign residue0_addr = port_addr;
  assign residue0_wdata = {8'd0, collect};
  assign residue1_ce = port_ce1;
  assign residue1_we = port_we;
  assign residue1_addr = port_addr;
  assign residue1_wdata = {8'd0, collect};

  // read data, valid in the cycle after the read
  logic read_return;
  logic return_sel;
  logic read_clk;
  logic [WORD_BITS-1:0] word_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_return <= 1'b0;
      return_sel <= 1'b0;
    end else begin
      read_return <= (port_ce0 | port_ce1) & ~port_we;
      return_sel <= port_ce1;
    end
  end

  irc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_return | rst),
    .test_enable(test_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    word_ahead <= return_sel ? residue1_rdata[WORD_BITS-1:0] : residue0_rdata[WORD_BITS-1:0];
  end

  // feed word, shifted one pair per advance
  logic feed_clk;
  logic [WORD_BITS-1:0] feed;

  irc_clock_gate u_feed_gate (
    .clk(clk),
    .enable(window_advance | feed_load | rst),
    .test_enable(test_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed <= feed_load ? word_ahead : {24'd0, feed[WORD_BITS-1:24]};
  end

  // window of pairs p - 1, p and p + 1 above the stage 2 pair
  logic window_clk;
  logic [23:0] window_prev;
  logic [23:0] window_cur;
  logic [23:0] window_next;

  irc_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_advance | rst),
    .test_enable(test_en),
    .gated_clk(window_clk)
  );

  // the pair left of the first pair of a line is cleared by the priming shift
  always_ff @(posedge window_clk) begin
    window_prev <= window_cur;
    window_cur <= prime_shift ? 24'd0 : window_next;
    window_next <= feed_valid ? feed[23:0] : 24'd0;
  end

  // stage 3 weighted residues of the line above
  logic [3:0] up_left0 [COLORS];
  logic [3:0] up0 [COLORS];
  logic [3:0] up_right0 [COLORS];
  logic [3:0] up_left1 [COLORS];
  logic [3:0] up1 [COLORS];
  logic [3:0] up_right1 [COLORS];
  logic [7:0] above0 [COLORS];
  logic [7:0] above1 [COLORS];
  logic first3;

  always_comb begin
    for (int color = 0; color < COLORS; color++) begin
      up_left0[color] = window_prev[12 + 4 * color +: 4];
      up0[color] = window_cur[4 * color +: 4];
      up_right0[color] = window_cur[12 + 4 * color +: 4];
      up_left1[color] = window_cur[4 * color +: 4];
      up1[color] = window_cur[12 + 4 * color +: 4];
      up_right1[color] = window_next[4 * color +: 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int color = 0; color < COLORS; color++) begin
      above0[color] <= 8'(up_right0[color] * 3) + 8'(up0[color] * 5) + 8'(up_left0[color]);
      above1[color] <= 8'(up_right1[color] * 3) + 8'(up1[color] * 5) + 8'(up_left1[color]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first3 <= 1'b0;
    end else begin
      first3 <= first2;
    end
  end

  // stage 4 fraction plus line above, integer part and its near-saturation flags
  logic [8:0] base0 [COLORS];
  logic [8:0] base1 [COLORS];
  logic [9:0] whole0_stage4 [COLORS];
  logic [9:0] whole1_stage4 [COLORS];
  logic full0_stage4 [COLORS];
  logic full1_stage4 [COLORS];
  logic near0_stage4 [COLORS];
  logic near1_stage4 [COLORS];
  logic [14:0] value0 [COLORS];
  logic [14:0] value1 [COLORS];

  always_comb begin
    for (int color = 0; color < COLORS; color++) begin
      value0[color] = app_pix0[15 * color +: 15];
      value1[color] = app_pix1[15 * color +: 15];
    end
  end

  // with dithering off, a fraction of one half or more carries and no residue is left
  always_ff @(posedge clk) begin
    for (int color = 0; color < COLORS; color++) begin
      if (cfg_dither_en) begin
        base0[color] <= {1'b0, value0[color][3:0], 4'd0} + 9'(above0[color]);
        base1[color] <= {1'b0, value1[color][3:0], 4'd0} + 9'(above1[color]);
      end else begin
        base0[color] <= {value0[color][3], 8'd0};
        base1[color] <= {value1[color][3], 8'd0};
      end
      whole0_stage4[color] <= value0[color][13:4];
      whole1_stage4[color] <= value1[color][13:4];
      full0_stage4[color] <= value0[color][14] | (&value0[color][13:4]);
      full1_stage4[color] <= value1[color][14] | (&value1[color][13:4]);
      near0_stage4[color] <= ~value0[color][14] & (value0[color][13:4] == 10'd1022);
      near1_stage4[color] <= ~value1[color][14] & (value1[color][13:4] == 10'd1022);
    end
  end

  // stage 5 diffusion loop, one cycle for both pixels and all colors
  logic [8:0] sum0 [COLORS];
  logic [8:0] sum1 [COLORS];
  logic [3:0] residue_pix0 [COLORS];
  logic [3:0] residue_pix1 [COLORS];
  logic carry0 [COLORS];
  logic carry1 [COLORS];
  logic [3:0] loop_residue [COLORS];

  always_comb begin
    for (int color = 0; color < COLORS; color++) begin
      sum0[color] = base0[color] + 9'(loop_residue[color] * 7);
      residue_pix0[color] = sum0[color][7:4];
      carry0[color] = sum0[color][8];
      sum1[color] = base1[color] + 9'(residue_pix0[color] * 7);
      residue_pix1[color] = sum1[color][7:4];
      carry1[color] = sum1[color][8];
    end
  end

  // the first pair of a line takes no residue from the left
  always_ff @(posedge clk) begin
    for (int color = 0; color < COLORS; color++) begin
      if (rst || first3) begin
        loop_residue[color] <= 4'd0;
      end else begin
        loop_residue[color] <= residue_pix1[color];
      end
    end
  end

  logic [3:0] first_residue [COLORS];
  logic carry0_stage5 [COLORS];
  logic carry1_stage5 [COLORS];
  logic [9:0] whole0_stage5 [COLORS];
  logic [9:0] whole1_stage5 [COLORS];
  logic full0_stage5 [COLORS];
  logic full1_stage5 [COLORS];
  logic near0_stage5 [COLORS];
  logic near1_stage5 [COLORS];

  always_ff @(posedge clk) begin
    for (int color = 0; color < COLORS; color++) begin
      first_residue[color] <= residue_pix0[color];
      carry0_stage5[color] <= carry0[color];
      carry1_stage5[color] <= carry1[color];
      whole0_stage5[color] <= whole0_stage4[color];
      whole1_stage5[color] <= whole1_stage4[color];
      full0_stage5[color] <= full0_stage4[color];
      full1_stage5[color] <= full1_stage4[color];
      near0_stage5[color] <= near0_stage4[color];
      near1_stage5[color] <= near1_stage4[color];
    end
  end

  // carry into the integer part and saturation at 1023
  logic saturate0 [COLORS];
  logic saturate1 [COLORS];

  always_comb begin
    for (int color = 0; color < COLORS; color++) begin
      saturate0[color] = full0_stage5[color] | (near0_stage5[color] & carry0_stage5[color]);
      saturate1[color] = full1_stage5[color] | (near1_stage5[color] & carry1_stage5[color]);
      dith_pix0[10 * color +: 10] = saturate0[color] ? 10'd1023 : whole0_stage5[color] + 10'(carry0_stage5[color]);
      dith_pix1[10 * color +: 10] = saturate1[color] ? 10'd1023 : whole1_stage5[color] + 10'(carry1_stage5[color]);
    end
  end

  // syncs and line start
  logic de4;
  logic hsync4;
  logic vsync4;
  logic first4;
  logic first5;

  always_ff @(posedge clk) begin
    if (rst) begin
      de4 <= 1'b0;
      hsync4 <= 1'b0;
      vsync4 <= 1'b0;
      first4 <= 1'b0;
      dith_de <= 1'b0;
      dith_hsync <= 1'b0;
      dith_vsync <= 1'b0;
      first5 <= 1'b0;
    end else begin
      de4 <= app_de;
      hsync4 <= app_hsync;
      vsync4 <= app_vsync;
      first4 <= first3;
      dith_de <= de4;
      dith_hsync <= hsync4;
      dith_vsync <= vsync4;
      first5 <= first4;
    end
  end

  // residues of five pairs collected into one word; a short last word is padded with zero pairs
  logic [23:0] pair_residues;
  logic [2:0] collect_count;
  logic [2:0] collect_base;
  logic collect_shift;
  logic word_complete;
  logic line_first;
  logic [9:0] line_word;
  logic [9:0] word_now;
  logic collect_clk;

  always_comb begin
    for (int color = 0; color < COLORS; color++) begin
      pair_residues[4 * color +: 4] = dith_de ? first_residue[color] : 4'd0;
      pair_residues[12 + 4 * color +: 4] = dith_de ? loop_residue[color] : 4'd0;
    end
  end

  assign line_first = dith_de & first5;
  assign collect_base = line_first ? 3'd0 : collect_count;
  assign collect_shift = dith_de | (collect_count != 3'd0);
  assign word_complete = collect_shift & (collect_base == LAST_SLOT);
  assign word_now = line_first ? 10'd0 : line_word;
  assign write_now = word_complete & (word_now < WORDS);
  assign write_word = word_now[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_count <= '0;
      line_word <= '0;
    end else begin
      if (collect_shift) begin
        collect_count <= word_complete ? 3'd0 : collect_base + 3'd1;
      end
      if (word_complete) begin
        line_word <= (word_now == WORDS) ? WORDS : word_now + 10'd1;
      end else if (line_first) begin
        line_word <= '0;
      end
    end
  end

  irc_clock_gate u_collect_gate (
    .clk(clk),
    .enable(collect_shift | rst),
    .test_enable(test_en),
    .gated_clk(collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {pair_residues, collect[WORD_BITS-1:24]};
  end

endmodule
