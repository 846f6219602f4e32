diff -ruN a/tb/irc_model_pkg.sv b/tb/irc_model_pkg.sv
--- a/tb/irc_model_pkg.sv
+++ b/tb/irc_model_pkg.sv
@@ -31,6 +31,7 @@
     bit comp_en;
     bit dither_en;
     bit seq_en;
+    bit black_en;
     bit [7:0] decay;
     bit [8:0] w_centre;
     bit [8:0] w_edge;
@@ -45,6 +46,7 @@
     cfg.comp_en = 1'b0;
     cfg.dither_en = 1'b1;
     cfg.seq_en = 1'b1;
+    cfg.black_en = 1'b0;
     cfg.decay = 8'd0;
     cfg.w_centre = 9'd256;
     cfg.w_edge = 9'd0;
@@ -194,6 +196,11 @@
     int geom_error_count;
     bit gain_valid;
 
+    // cases that only the black-level handling decides: colors with n over 1023 and a nonzero residue,
+    // and pixels that are not black but whose three products are 0 while a residue is pending for them
+    int limited_residues[3];
+    int zero_product_residues;
+
     // loop bounds are variables because constant bounds get every loop unrolled, and the
     // simulator's C++ build of the map passes then takes minutes
     int rows;
@@ -232,6 +239,8 @@
     bit window_changed;
     bit applied_comp_en;
     bit applied_dither_en;
+    bit entry_black_en;
+    bit applied_black_en;
 
     // line state
     bit in_line;
@@ -304,6 +313,7 @@
       load_shadows(reset_config(curve_points));
       applied_comp_en = cfg.comp_en;
       applied_dither_en = cfg.dither_en;
+      applied_black_en = cfg.black_en;
       now = -1;
       vsync_last = 1'b1;
       for (int i = 0; i < 8; i++) begin
@@ -325,6 +335,8 @@
       seq_done_count = 0;
       seq_abandoned_count = 0;
       geom_error_count = 0;
+      limited_residues = '{0, 0, 0};
+      zero_product_residues = 0;
 
       // partial frame after reset
       frame_from_start = 1'b0;
@@ -387,7 +399,7 @@
           sequence_state = cfg.seq_en ? SEQUENCE_ARMED : SEQUENCE_IDLE;
         end
       end
-      if (!window_changed && (cfg.comp_en != entry_comp_en || cfg.dither_en != entry_dither_en)) begin
+      if (!window_changed && (cfg.comp_en != entry_comp_en || cfg.dither_en != entry_dither_en || cfg.black_en != entry_black_en)) begin
         window_changed = 1'b1;
         if (frame_de_seen) begin
           forget_frame_pixels();
@@ -482,6 +494,7 @@
 
       applied_comp_en = cfg.comp_en;
       applied_dither_en = cfg.dither_en;
+      applied_black_en = cfg.black_en;
 
       slot = int'(now & 7);
       pipe_de[slot] = de;
@@ -533,7 +546,8 @@
       end
       entry_comp_en = applied_comp_en;
       entry_dither_en = applied_dither_en;
-      window_changed = cfg.comp_en != entry_comp_en || cfg.dither_en != entry_dither_en;
+      entry_black_en = applied_black_en;
+      window_changed = cfg.comp_en != entry_comp_en || cfg.dither_en != entry_dither_en || cfg.black_en != entry_black_en;
       sequence_legal = legal;
       sequence_state = (legal && cfg.seq_en) ? SEQUENCE_ARMED : SEQUENCE_IDLE;
       pass6_conflict = 1'b0;
@@ -615,11 +629,19 @@
       bit use_up;
       bit use_up_left;
       bit use_up_right;
+      bit black;
+      bit zero_product;
+      bit pending;
+      int scaled;
+      int total;
       int x;
       x = line_x;
       code[0] = int'(pix[35:24]);
       code[1] = int'(pix[23:12]);
       code[2] = int'(pix[11:0]);
+      black = cfg.black_en && pix == '0;
+      zero_product = pix != '0;
+      pending = 1'b0;
 
       // zone statistics
       if (line_zone_base >= 0 && x < PANEL_WIDTH) begin
@@ -656,7 +678,7 @@
       use_up = x < previous_length;
       use_up_left = x >= 1 && x - 1 < previous_length;
       use_up_right = x + 1 < previous_length;
-      if (cfg.dither_en) begin
+      if (cfg.dither_en && !black) begin
         if (!left_known) begin
           known = 1'b0;
         end
@@ -681,12 +703,39 @@
         if (use_up_right) begin
           above += 3 * int'(residue[previous_side][color][x + 1]);
         end
+
+        // black pixel takes no residue
+        if (black) begin
+          above = 0;
+          left_residue[color] = 0;
+        end
+
+        // cases counted for the runs
+        scaled = (code[color] * gain) >> 11;
+        total = 16 * (scaled % 16) + above + 7 * left_residue[color];
+        if (cfg.dither_en && scaled >> 4 > 1023 && (total >> 4) % 16 != 0) begin
+          limited_residues[color]++;
+        end
+        if (scaled != 0) begin
+          zero_product = 1'b0;
+        end
+        if ((total >> 4) % 16 != 0) begin
+          pending = 1'b1;
+        end
         result[29 - 10 * color -: 10] = 10'(dither_color(code[color], gain, cfg.dither_en, above, left_residue[color], residue_new[color]));
+
+        // full-scale output passes no residue on
+        if (cfg.black_en && result[29 - 10 * color -: 10] == 10'd1023) begin
+          residue_new[color] = 0;
+        end
         left_residue[color] = residue_new[color];
         if (x < PANEL_WIDTH) begin
           residue[current_side][color][x] = 4'(residue_new[color]);
         end
       end
+      if (cfg.dither_en && zero_product && pending) begin
+        zero_product_residues++;
+      end
       left_known = known || !cfg.dither_en;
       if (x < PANEL_WIDTH) begin
         residue_known[current_side][x] = left_known;
diff -ruN a/tb/quire_irc_tb.sv b/tb/quire_irc_tb.sv
--- a/tb/quire_irc_tb.sv
+++ b/tb/quire_irc_tb.sv
@@ -25,6 +25,7 @@
   localparam int HOT = 3;
   localparam int EXTREME = 4;
   localparam int NOISE = 5;
+  localparam int BLACK_CONTENT = 16;
 
   // register map
   localparam bit [11:0] A_ID = 12'h000;
@@ -57,6 +58,7 @@
   localparam bit [4:0] CTRL_COMP = 5'h01;
   localparam bit [4:0] CTRL_DITHER = 5'h02;
   localparam bit [4:0] CTRL_SEQ = 5'h04;
+  localparam bit [4:0] CTRL_BLACK = 5'h08;
   localparam bit [4:0] CTRL_HOLD = 5'h10;
 
   localparam int ST_DONE = 0;
@@ -210,6 +212,8 @@
     int red;
     int green;
     int blue;
+    if (content >= BLACK_CONTENT)
+      return black_pixel(content - BLACK_CONTENT, frame, y, x);
     case (content)
       RICH, STEADY: begin
         level = zone_level(content == STEADY ? 0 : frame, row, col);
@@ -471,6 +475,7 @@
     cfg.comp_en = r_ctrl[0];
     cfg.dither_en = r_ctrl[1];
     cfg.seq_en = r_ctrl[2];
+    cfg.black_en = r_ctrl[3];
     cfg.decay = r_decay;
     cfg.w_centre = r_w_centre;
     cfg.w_edge = r_w_edge;
@@ -708,7 +713,7 @@
     case (kind)
       K_CTRL: begin
         merged = ({27'd0, r_ctrl} & ~mask) | (data & mask);
-        r_ctrl = merged[4:0] & 5'b10111;
+        r_ctrl = merged[4:0];
       end
       K_STATUS: begin
         for (int b = 0; b < 4; b++)
@@ -1067,6 +1072,7 @@
     seen_geom = models[primary].geom_error_count;
     frames_since_reset = 0;
     line_in_frame = -1;
+    shadow_reset();
   endfunction
 
   function automatic void models_step(bit de, bit hs, bit vs, bit [35:0] p0, bit [35:0] p1);
@@ -1095,6 +1101,7 @@
     if (models[primary].frame_start_now)
       -> frame_start_event;
     event_hook();
+    shadow_step(de, hs, vs, p0, p1);
   endfunction
 
   // kept out of the per-cycle code, whose locals are built every cycle
@@ -1459,6 +1466,7 @@
       "history": cycles = 17.6e6;
       "extremes": cycles = 11.8e6;
       "geometry": cycles = 11.5e6;
+      "black_level": cycles = 5.8e6;
       default: cycles = 1.5e6;
     endcase
     return cycles * period_ns + 3.0e6;
@@ -1466,6 +1474,9 @@
 
   task automatic run_selected();
     case (test_name)
+      "black_level": run_black_level();
+      "black_frames": run_black_frames();
+      "black_off": run_black_off();
       "workload": run_workload();
       "registers": run_registers();
       "reset_pixel": run_reset_pixel();
@@ -2609,6 +2620,535 @@
     settle_status();
     read_all_registers();
   endtask
+
+  // black-level runs of the ECO revision
+
+  // content kinds, added to BLACK_CONTENT
+  localparam int B_PLAIN = 0;
+  localparam int B_LEFT = 1;
+  localparam int B_ABOVE = 2;
+  localparam int B_PAIR_BOTH = 3;
+  localparam int B_PAIR_EVEN = 4;
+  localparam int B_PAIR_ODD = 5;
+  localparam int B_SAT = 6;
+  localparam int B_NEAR = 12;
+  localparam int B_MIX = 13;
+  localparam int B_RESET = 14;
+  localparam int B_ZONES = 15;
+
+  localparam int BLACK_VBLANK = 300;
+  localparam int MIN_DIFFERING_PAIRS = 8;
+
+  // lines 0 and 1 after a reset or a frame start: pixel 1 of pair 0 of line 1 is at n = 1023 with residue 9,
+  // and pixel 0 of pair 1 has 16 f + A = 200, so that its t is 263 with the handling off and 200 with it on,
+  // one output code apart
+  localparam int RESET_CASE_CODES[2][4] = '{'{402, 402, 401, 401}, '{403, 4093, 402, 403}};
+
+  // codes up to 4087 keep every output below 1023 at unity gain, and none of these pixels is black
+  function automatic bit [35:0] plain_pixel(int unsigned noise);
+    int red = int'(mix(noise + 1) % 4088);
+    int green = int'(mix(noise + 2) % 4088);
+    int blue = int'(mix(noise + 3) % 4088);
+    if (red == 0 && green == 0 && blue == 0)
+      blue = 1;
+    return {red[11:0], green[11:0], blue[11:0]};
+  endfunction
+
+  function automatic bit [35:0] near_black_pixel(int unsigned noise);
+    bit [11:0] codes[3];
+    for (int c = 0; c < 3; c++)
+      codes[c] = ((noise >> (4 * c)) % 2 == 0) ? 12'd0 : 12'(1 + (noise >> (4 * c + 1)) % 3);
+    if (codes[0] == 0 && codes[1] == 0 && codes[2] == 0)
+      codes[(noise >> 12) % 3] = 12'(1 + (noise >> 16) % 3);
+    return {codes[0], codes[1], codes[2]};
+  endfunction
+
+  // which pixels of a pair are black, for each pair kind
+  function automatic bit pair_black(int kind, bit odd);
+    case (kind)
+      B_PAIR_BOTH: return 1'b1;
+      B_PAIR_EVEN: return !odd;
+      default: return odd;
+    endcase
+  endfunction
+
+  function automatic bit [35:0] black_pixel(int kind, int frame, int y, int x);
+    int unsigned noise = mix(y * 8192 + x + frame * 32'h85EB_CA6B + 32'h27D4_EB2F);
+    int unsigned pair_noise = mix(y * 4096 + x / 2 + frame * 32'hC2B2_AE35 + 32'h1656_67B1);
+    int pair = x / 2;
+    bit odd = x % 2 == 1;
+    bit [35:0] pixel = plain_pixel(noise);
+    int color;
+    int level;
+    case (kind)
+      B_LEFT: begin
+        // line 0 only, where nothing comes from above
+        if (y == 0 && pair > 0 && pair_noise % 4 != 3)
+          if (pair_black(B_PAIR_BOTH + int'(pair_noise % 4), odd))
+            pixel = '0;
+      end
+      B_ABOVE: begin
+        // x = 0 only, where nothing comes from the left, with pixel 1 black too on odd lines
+        if (y > 0 && pair == 0 && (!odd || y % 2 == 1))
+          pixel = '0;
+      end
+      B_PAIR_BOTH, B_PAIR_EVEN, B_PAIR_ODD: begin
+        if (pair > 0 && pair_noise % 3 == 0 && pair_black(kind, odd))
+          pixel = '0;
+      end
+      B_SAT, B_SAT + 1, B_SAT + 2, B_SAT + 3, B_SAT + 4, B_SAT + 5: begin
+        // one color at n = 1022 (even kinds) or n = 1023 (odd kinds), the other colors unsaturated
+        color = (kind - B_SAT) / 2;
+        if (noise % 3 == 0)
+          pixel[35 - 12 * color -: 12] = 12'(4088 + 4 * ((kind - B_SAT) % 2) + (noise >> 8) % 4);
+      end
+      B_NEAR: begin
+        if (noise % 2 == 0)
+          pixel = near_black_pixel(noise >> 1);
+      end
+      B_MIX, B_RESET: begin
+        case (noise % 10)
+          0, 1: pixel = '0;
+          2: pixel = near_black_pixel(noise >> 4);
+          3, 4: begin
+            for (int c = 0; c < 3; c++)
+              if (((noise >> (8 + c)) & 1) == 1 || (noise >> 8) % 8 == 0)
+                pixel[35 - 12 * c -: 12] = 12'(4088 + (noise >> (12 + 3 * c)) % 8);
+          end
+          default: begin
+          end
+        endcase
+        if (kind == B_RESET && y < 2 && x < 4)
+          pixel = {3{12'(RESET_CASE_CODES[y][x])}};
+      end
+      B_ZONES: begin
+        // zone columns 2 and 3 of every four hot, the others cold
+        level = ((x / ZONE_PITCH) % 4 >= 2) ? 3072 : 0;
+        pixel = {12'(level + noise % 1024), 12'(level + (noise >> 10) % 1024), 12'(level + (noise >> 20) % 1024)};
+      end
+      default: begin
+      end
+    endcase
+    return pixel;
+  endfunction
+
+  // a second model with BLACK_EN inverted shows where a run tells the two functions apart
+  irc_model black_shadow;
+  irc_config_t shadow_cfg;
+  bit shadow_on = 1'b0;
+  bit shadow_load_due = 1'b0;
+  longint shadow_differ = 0;
+
+  function automatic void shadow_step(bit de, bit hs, bit vs, bit [35:0] p0, bit [35:0] p1);
+    if (!shadow_on)
+      return;
+    if (shadow_load_due) begin
+      shadow_cfg = model_cfg[primary];
+      shadow_cfg.black_en = !shadow_cfg.black_en;
+      black_shadow.load_config(shadow_cfg);
+      shadow_load_due = 1'b0;
+    end
+    black_shadow.step(de, hs, vs, p0, p1);
+    if (black_shadow.frame_start_now)
+      shadow_load_due = 1'b1;
+    if (black_shadow.out_de && black_shadow.out_known && models[primary].out_known)
+      if (black_shadow.out_pix0 != models[primary].out_pix0 || black_shadow.out_pix1 != models[primary].out_pix1)
+        shadow_differ++;
+  endfunction
+
+  function automatic void shadow_reset();
+    if (!shadow_on)
+      return;
+    black_shadow.reset_pixel();
+    shadow_cfg = reset_config(curve_points);
+    shadow_cfg.black_en = !shadow_cfg.black_en;
+    black_shadow.load_config(shadow_cfg);
+    shadow_load_due = 1'b0;
+  endfunction
+
+  task automatic start_shadow();
+    if (gen_busy || models[primary].frames_started != 0)
+      bench_error("the black-level shadow model starts only before the first frame");
+    black_shadow = new(curve_points);
+    shadow_cfg = model_cfg[primary];
+    shadow_cfg.black_en = !shadow_cfg.black_en;
+    black_shadow.load_config(shadow_cfg);
+    shadow_on = 1'b1;
+  endtask
+
+  // a frame that must tell BLACK_EN set from clear, or one in which the bit must change nothing
+  function automatic void expect_differ(string what, longint count, bit apart);
+    $display("%s: %0d output pairs differ with BLACK_EN inverted", what, count);
+    if (apart && count < MIN_DIFFERING_PAIRS)
+      fail($sformatf("%s: only %0d output pairs tell BLACK_EN set from clear, the run needs %0d", what, count, MIN_DIFFERING_PAIRS));
+    if (!apart && count != 0)
+      fail($sformatf("%s: BLACK_EN changes %0d output pairs of the reference model, where it must change none", what, count));
+  endfunction
+
+  task automatic black_frame(string what, int kind, int lines, int de_cycles, int seed, bit apart = 1'b1);
+    longint start_count = shadow_differ;
+    push_frame(lines, de_cycles, LEGAL_HBLANK, BLACK_VBLANK, BLACK_CONTENT + kind, seed);
+    push_idle(64);
+    wait_stream_done();
+    expect_differ(what, shadow_differ - start_count, apart);
+  endtask
+
+  // every kind of black and full-scale pixel, one kind a frame, so that each frame shows one part of the function
+  task automatic black_frames_by_kind();
+    string colors[3] = '{"red", "green", "blue"};
+    black_frame("black pixels with residue from the left", B_LEFT, 2, 64, 1);
+    black_frame("black pixels with residue from above", B_ABOVE, 24, 8, 2);
+    black_frame("both pixels of a pair black", B_PAIR_BOTH, 6, 48, 3);
+    black_frame("even pixel of a pair black", B_PAIR_EVEN, 6, 48, 4);
+    black_frame("odd pixel of a pair black", B_PAIR_ODD, 6, 48, 5);
+    for (int c = 0; c < 3; c++) begin
+      black_frame({colors[c], " at 1022 plus carry"}, B_SAT + 2 * c, 6, 48, 6 + c);
+      black_frame({colors[c], " at 1023"}, B_SAT + 2 * c + 1, 6, 48, 9 + c);
+    end
+    black_frame("near-black pixels", B_NEAR, 4, 48, 12, 1'b0);
+    black_frame("mixed content", B_MIX, 8, 64, 13);
+  endtask
+
+  // gains away from unity, set by one sequence: zone columns 0 and 1 of row 0 at LOW_GAIN and columns 2 and 3 at
+  // HIGH_GAIN, so that pixels 0 to 119 of the first 40 lines take the low gain exactly and pixels 200 to 279 the high one
+  localparam int LOW_GAIN = 512;
+  localparam int HIGH_GAIN = 16383;
+  localparam int LOW_GAIN_CYCLES = 60;
+  localparam int HIGH_GAIN_CYCLES = 140;
+  localparam int MIN_GAIN_CASES = 100;
+
+  function automatic void expect_cases(string what, int count);
+    $display("%s: %0d in the reference model", what, count);
+    if (count < MIN_GAIN_CASES)
+      fail($sformatf("%s: only %0d, the run needs %0d", what, count, MIN_GAIN_CASES));
+  endfunction
+
+  task automatic black_gain_frames();
+    string colors[3] = '{"red", "green", "blue"};
+    int done_before = models[primary].seq_done_count;
+    int limited_before[3];
+    int zero_before;
+
+    // cold zones map to heat 0 and LOW_GAIN, hot ones to full heat and HIGH_GAIN, with no decay, filter or leak
+    for (int i = 0; i < curve_points; i++) begin
+      apb_write(A_HEAT + 12'(4 * i), (i <= (curve_points - 1) / 2) ? 32'd0 : 32'd65535);
+      apb_write(A_GAIN + 12'(4 * i), (i == 0) ? 32'(LOW_GAIN) : 32'(HIGH_GAIN));
+    end
+    write_config(CTRL_COMP | CTRL_DITHER | CTRL_SEQ | CTRL_BLACK, 8'd0, 9'd256, 9'd0, 9'd0, 5'd0);
+    push_legal_frame(LEGAL_VBLANK, BLACK_CONTENT + B_ZONES, 40);
+    push_idle(64);
+    push_frame_start(LEGAL_VBLANK);
+    wait_stream_done();
+    expect_count("sequences completed after the zone frame", models[primary].seq_done_count - done_before, 1);
+    for (int c = 0; c < 4; c++)
+      if (models[primary].gain_map(0, c) != 14'((c < 2) ? LOW_GAIN : HIGH_GAIN))
+        fail($sformatf("the sequence left zone (0, %0d) at gain %0d, the gain frames need %0d", c, models[primary].gain_map(0, c), (c < 2) ? LOW_GAIN : HIGH_GAIN));
+
+    // at the high gain about half of the plain codes of each color take n over 1023, beside codes that stay below
+    limited_before = models[primary].limited_residues;
+    black_frame("plain pixels at a high gain", B_PLAIN, 6, HIGH_GAIN_CYCLES, 41);
+    for (int c = 0; c < 3; c++)
+      expect_cases({colors[c], " over 1023 with a residue to clear"}, models[primary].limited_residues[c] - limited_before[c]);
+    black_frame("mixed content at a high gain", B_MIX, 6, HIGH_GAIN_CYCLES, 42);
+
+    // at the low gain codes 1 to 3 scale to 0 but still take their residues, and no pixel is black or reaches 1023
+    zero_before = models[primary].zero_product_residues;
+    black_frame("near-black pixels at a low gain", B_NEAR, 6, LOW_GAIN_CYCLES, 43, 1'b0);
+    expect_cases("pixels with a zero product and a residue pending", models[primary].zero_product_residues - zero_before);
+    black_frame("mixed content at a low gain", B_MIX, 6, LOW_GAIN_CYCLES, 44);
+  endtask
+
+  task automatic run_black_level();
+    bring_up();
+    start_shadow();
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+    apb_read_check(A_CTRL);
+    push_idle(700);
+    wait_stream_done();
+    black_frames_by_kind();
+
+    // without dithering the bit changes nothing
+    apb_write(A_CTRL, {27'd0, CTRL_SEQ | CTRL_BLACK});
+    apb_read_check(A_CTRL);
+    black_frame("mixed content, dither off", B_MIX, 4, 64, 14, 1'b0);
+    black_gain_frames();
+    settle_status();
+    read_all_registers();
+  endtask
+
+  task automatic run_black_off();
+    bring_up();
+    start_shadow();
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ});
+    apb_read_check(A_CTRL);
+    push_idle(700);
+    wait_stream_done();
+    black_frames_by_kind();
+
+    // writes that leave byte 0 alone do not set the bit
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK}, 4'h0);
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK}, 4'hE);
+    apb_read_check(A_CTRL);
+    black_frame("mixed content after writes without byte 0", B_MIX, 4, 64, 15);
+    settle_status();
+    read_all_registers();
+  endtask
+
+  // a frame of plain lines with a CTRL write in mid-frame, then mixed lines that show whether the write acted at once
+  task automatic black_write_mid_frame(string what, bit [4:0] ctrl, int seed);
+    int write_mark = new_mark();
+    int content_mark = new_mark();
+    longint start_count = shadow_differ;
+    push_frame_start(BLACK_VBLANK);
+    for (int y = 0; y < 10; y++)
+      push_line(y, 64, LEGAL_HBLANK, BLACK_CONTENT + ((y < 4) ? B_PLAIN : B_MIX), seed, (y == 1) ? write_mark : ((y == 4) ? content_mark : 0));
+    push_idle(64);
+    wait_mark(write_mark);
+    apb_write(A_CTRL, {27'd0, ctrl});
+    if (gen_mark >= content_mark)
+      bench_error("the mid-frame CTRL write completed after the mixed lines began");
+    apb_read_check(A_CTRL);
+    wait_stream_done();
+    expect_differ(what, shadow_differ - start_count, 1'b1);
+  endtask
+
+  // reset cases, each reset at its minimum length of 32 pclk cycles
+
+  localparam int SWEEP_PIXEL_LAST = 67;
+  localparam int SWEEP_PCLK_FIRST = -2;
+  localparam int SWEEP_PCLK_LAST = 8;
+
+  // lines without a frame start, as after a reset
+  function automatic void push_reset_lines(int lines, int seed);
+    push_idle(8);
+    for (int y = 0; y < lines; y++)
+      push_line(y, 64, LEGAL_HBLANK, BLACK_CONTENT + B_RESET, seed);
+    push_idle(64);
+  endfunction
+
+  task automatic black_lines(string what, int lines, int seed);
+    longint start_count = shadow_differ;
+    push_reset_lines(lines, seed);
+    wait_stream_done();
+    expect_differ(what, shadow_differ - start_count, 1'b1);
+  endtask
+
+  // pixel reset alone in mid-line: the shadow clears, so the partial frame after it runs without the handling
+  task automatic black_pixel_reset();
+    int reset_mark = new_mark();
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+    push_frame(6, 64, LEGAL_HBLANK, BLACK_VBLANK, BLACK_CONTENT + B_MIX, 20, 0, reset_mark, 2);
+    wait_mark(reset_mark);
+    wait_pix(30);
+    pixel_reset(MIN_RESET_NS, 1'b1);
+    black_lines("partial frame after a pixel reset", 3, 21);
+    push_idle(300);
+    black_frame("frame after a pixel reset", B_RESET, 3, 64, 22);
+  endtask
+
+  // APB reset alone in mid-frame: the shadow keeps the handling on, and the next copy loads the reset value
+  task automatic black_apb_reset();
+    int reset_mark = new_mark();
+    longint start_count;
+    push_frame(8, 64, LEGAL_HBLANK, BLACK_VBLANK, BLACK_CONTENT + B_MIX, 23, 0, reset_mark, 1);
+    push_idle(64);
+    wait_mark(reset_mark);
+    apb_reset(32);
+    start_count = shadow_differ;
+    wait_apb_up();
+    apb_read_check(A_CTRL);
+    wait_stream_done();
+    expect_differ("rest of the frame after an APB reset", shadow_differ - start_count, 1'b1);
+    push_idle(500);
+    black_frame("frame after an APB reset", B_RESET, 3, 64, 24);
+  endtask
+
+  // both resets in mid-line, with a CTRL write that waits in its access phase until the APB port opens
+  task automatic black_both_resets();
+    int reset_mark = new_mark();
+    int id;
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+    push_frame(6, 64, LEGAL_HBLANK, BLACK_VBLANK, BLACK_CONTENT + B_MIX, 25, 0, reset_mark, 2);
+    wait_mark(reset_mark);
+    wait_pix(40);
+    fork
+      pixel_reset(MIN_RESET_NS, 1'b1);
+      begin
+        @(apb_tick);
+        presetn_cmd = 1'b0;
+        id = apb_push(1'b1, A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK}, 4'hF);
+        wait_pclk(32);
+        presetn_cmd = 1'b1;
+      end
+    join
+    apb_wait_quiet();
+    if (apb_result_time[id] < apb_release_time)
+      fail("CTRL write held across the APB reset completed before the release");
+    apb_read_check(A_CTRL);
+    black_lines("partial frame after both resets", 3, 26);
+    push_idle(300);
+    black_frame("frame after both resets and a CTRL write", B_RESET, 3, 64, 27);
+  endtask
+
+  // a pixel reset in each pixel cycle of a transfer that copies the bit set, from the frame start to past
+  // the end of the transfer
+  task automatic black_sweep_pixel();
+    longint fewest = -1;
+    longint start_count;
+    int fs_mark;
+    for (int k = 0; k <= SWEEP_PIXEL_LAST; k++) begin
+      fs_mark = new_mark();
+      push_idle(8, fs_mark);
+      push_frame_start(BLACK_VBLANK);
+      wait_mark(fs_mark);
+      wait_pix(k + 3);
+      pixel_reset(MIN_RESET_NS);
+      start_count = shadow_differ;
+      push_reset_lines(3, 30 + k);
+      push_idle(200);
+      wait_stream_done();
+      if (fewest < 0 || shadow_differ - start_count < fewest)
+        fewest = shadow_differ - start_count;
+    end
+    expect_differ("pixel reset in each cycle of a transfer, fewest after one reset", fewest, 1'b1);
+  endtask
+
+  // both resets in each pclk cycle of a transfer that copies the bit set
+  task automatic black_sweep_both();
+    longint fewest = -1;
+    longint start_count;
+    int fs_mark;
+    for (int j = 0; j <= SWEEP_PCLK_LAST; j++) begin
+      fs_mark = new_mark();
+      apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+      push_frame_start(BLACK_VBLANK, fs_mark);
+      wait_mark(fs_mark);
+      wait_pix(10 * j);
+      fork
+        pixel_reset(MIN_RESET_NS);
+        apb_reset(32);
+      join
+      wait_apb_up();
+      apb_read_check(A_CTRL);
+      start_count = shadow_differ;
+      push_reset_lines(3, 110 + j);
+      push_idle(200);
+      wait_stream_done();
+      if (fewest < 0 || shadow_differ - start_count < fewest)
+        fewest = shadow_differ - start_count;
+    end
+    expect_differ("both resets in each pclk cycle of a transfer, fewest after one reset", fewest, 1'b1);
+  endtask
+
+  // an APB reset in each pclk cycle of a transfer that copies the bit set over a shadow at 0: the frame takes
+  // the old or the new value, and the next copy loads the reset value
+  task automatic black_sweep_apb();
+    int test_mark;
+    int after_mark;
+    realtime fs_time;
+    realtime assert_time;
+    realtime transfer_end;
+    longint fewest = -1;
+    longint start_count;
+    int copied = 0;
+    int kept = 0;
+    int early = 0;
+    int finished = 0;
+    for (int j = SWEEP_PCLK_FIRST; j <= SWEEP_PCLK_LAST; j++) begin
+      test_mark = new_mark();
+      after_mark = new_mark();
+      apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+      push_idle(200, test_mark);
+      push_frame_start(BLACK_VBLANK);
+      push_reset_lines(2, 130 + j);
+      wait_mark(test_mark);
+      fs_plan = FS_EITHER;
+      #(199.0 * period_ns + real'(j) * PCLK_PERIOD - 10.0);
+      @(apb_tick);
+      presetn_cmd = 1'b0;
+      @(apb_tick);
+      assert_time = $realtime - PCLK_PERIOD / 4.0;
+      wait_pclk(31);
+      presetn_cmd = 1'b1;
+      wait_apb_up();
+      apb_read_check(A_CTRL);
+      wait_stream_done();
+      fs_time = port_fs_time;
+      transfer_end = hold_end_time;
+
+      // the next frame start settles the outcome and copies the reset value
+      push_idle(500, after_mark);
+      push_frame_start(BLACK_VBLANK);
+      wait_mark(after_mark);
+      start_count = shadow_differ;
+      push_reset_lines(2, 150 + j);
+      wait_stream_done();
+      if (fewest < 0 || shadow_differ - start_count < fewest)
+        fewest = shadow_differ - start_count;
+
+      // with presetn low at the frame start the register already reads its reset value, as the old shadow does
+      if (assert_time < fs_time) begin
+        early++;
+      end else begin
+        case (last_outcome)
+          1: copied++;
+          2: kept++;
+          default: bench_error("the lines after a transfer did not tell the old BLACK_EN from the new");
+        endcase
+      end
+      if (transfer_end > fs_time && transfer_end < assert_time) begin
+        finished++;
+        if (last_outcome != 1)
+          fail($sformatf("APB reset %0.1f ns after the transfer released the bus, but the shadow kept its old BLACK_EN", assert_time - transfer_end));
+      end
+    end
+    $display("APB reset in each cycle of a transfer: %0d copies took BLACK_EN set, %0d kept it clear, %0d resets began before the frame start and %0d after the transfer", copied, kept, early, finished);
+    if (copied == 0 || kept == 0 || early == 0 || finished == 0)
+      fail("the APB reset sweep did not reach every outcome");
+    expect_differ("APB reset in each cycle of a transfer, fewest in a frame after it", fewest, 1'b1);
+  endtask
+
+  task automatic run_black_frames();
+    // the APB reset sweep leaves the outcome of a transfer open
+    dual = 1'b1;
+    bring_up();
+    start_shadow();
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ});
+    push_idle(700);
+    wait_stream_done();
+    black_frame("bit clear", B_MIX, 6, 64, 1);
+
+    // set and cleared between frames
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+    apb_read_check(A_CTRL);
+    black_frame("bit set at the frame start", B_MIX, 6, 64, 2);
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ});
+    apb_read_check(A_CTRL);
+    black_frame("bit cleared at the frame start", B_MIX, 6, 64, 3);
+
+    // set in mid-frame and in force from the next frame start, then cleared the same way
+    black_write_mid_frame("bit set in mid-frame", CTRL_DITHER | CTRL_SEQ | CTRL_BLACK, 4);
+    black_write_mid_frame("bit cleared in mid-frame, set from this frame start", CTRL_DITHER | CTRL_SEQ, 5);
+    black_frame("bit clear from the mid-frame write", B_MIX, 6, 64, 6);
+
+    // set under HOLD, copied only once HOLD clears
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK | CTRL_HOLD});
+    apb_read_check(A_CTRL);
+    black_frame("bit set under HOLD", B_MIX, 6, 64, 7);
+    apb_write(A_CTRL, {27'd0, CTRL_DITHER | CTRL_SEQ | CTRL_BLACK});
+    black_frame("bit set after HOLD cleared", B_MIX, 6, 64, 8);
+    expect_status(ST_MISSED, 1'b0, "BLACK_EN changes across frame starts");
+
+    // resets with the bit set
+    black_pixel_reset();
+    black_apb_reset();
+    black_both_resets();
+    black_sweep_pixel();
+    black_sweep_both();
+    black_sweep_apb();
+    settle_status();
+    read_all_registers();
+  endtask
 
   // clocks, watchdog and run selection
 
