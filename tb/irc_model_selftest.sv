module irc_model_selftest;
  import irc_model_pkg::*;

  localparam int PATTERN_FLAT = 0;
  localparam int PATTERN_SWEEP = 1;
  localparam int PATTERN_ZONES = 2;
  localparam int PATTERN_GAIN = 3;

  localparam int HEAT_HOT = 0;
  localparam int HEAT_IDENTITY = 1;
  localparam int HEAT_LEAK = 2;

  localparam int CAPTURE_STRIDE = 16384;

  irc_model model;
  int checks;
  int failures;

  // stimulus record for the latency and sync compare
  longint cycle;
  bit sent_de[8];
  bit sent_hsync[8];
  bit sent_vsync[8];
  int sent_line[8];
  int sent_x[8];
  int input_line;
  int input_x;
  bit capture_on;
  int captured[int];
  bit captured_known[int];
  int sync_errors;

  int pattern;
  int flat_code;

  function automatic void check(string name, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("SELFTEST FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_history(string name, int row, int column, longint expected);
    checks++;
    if (model.history(row, column) != expected) begin
      failures++;
      $display("SELFTEST FAIL %s: got %0d, expected %0d", name, model.history(row, column), expected);
    end
  endfunction

  function automatic bit [35:0] gray(int code);
    return {12'(code), 12'(code), 12'(code)};
  endfunction

  function automatic bit [35:0] pattern_pixel(int x, int y);
    int row;
    int column;
    row = y / 80;
    column = x / 80;
    case (pattern)
      PATTERN_FLAT: return gray(flat_code);
      PATTERN_SWEEP: return {12'(x), 12'(4095 - x), 12'(x / 2)};
      PATTERN_GAIN: return (x == 4041) ? gray(4095) : gray(1000);
      default: begin
        if ((row == 13 && column == 30) || (row == 0 && column == 0) || (row == 26 && column == 63) ||
            (row == 0 && column == 40) || (row == 13 && column == 0) || (row == 5 && column == 10)) begin
          return gray(4095);
        end
        if (row == 5 && column == 20) begin
          return (x == 1600 && y == 400) ? gray(4094) : gray(4095);
        end
        if (row == 20 && column == 10) begin
          return (x == 800 && y == 1600) ? 36'd0 : {12'd0, 12'd1, 12'd0};
        end
        if (row == 20 && column == 20) begin
          return {12'd0, 12'd1, 12'd0};
        end
        if (row == 20 && column == 30) begin
          return {12'd4095, 12'd0, 12'd0};
        end
        if (row == 20 && column == 40) begin
          return {12'd0, 12'd4095, 12'd0};
        end
        if (row == 20 && column == 50) begin
          return {12'd0, 12'd0, 12'd4095};
        end
        if (row == 22 && column == 45) begin
          return {12'd100, 12'd200, 12'd300};
        end
        if (row == 1 && column == 50) begin
          return gray(2048);
        end
        return 36'd0;
      end
    endcase
  endfunction

  function automatic void reset_model();
    model.reset_pixel();
    cycle = 0;
    for (int i = 0; i < 8; i++) begin
      sent_de[i] = 1'b0;
      sent_hsync[i] = 1'b0;
      sent_vsync[i] = 1'b0;
    end
    input_line = 0;
    input_x = 0;
  endfunction

  function automatic void run_cycle(bit de, bit hsync, bit vsync, bit [35:0] pix0, bit [35:0] pix1);
    int slot;
    int key;
    model.step(de, hsync, vsync, pix0, pix1);
    slot = int'(cycle % 8);
    sent_de[slot] = de;
    sent_hsync[slot] = hsync;
    sent_vsync[slot] = vsync;
    sent_line[slot] = input_line;
    sent_x[slot] = input_x;

    // port six cycles later
    slot = int'((cycle + 2) % 8);
    if (model.out_de != sent_de[slot] || model.out_hsync != sent_hsync[slot] || model.out_vsync != sent_vsync[slot]) begin
      sync_errors++;
    end
    if (!model.out_de && (model.out_pix0 != 0 || model.out_pix1 != 0 || !model.out_known)) begin
      sync_errors++;
    end
    if (capture_on && model.out_de && cycle >= 6) begin
      key = sent_line[slot] * CAPTURE_STRIDE + sent_x[slot];
      captured[key] = int'(model.out_pix0);
      captured[key + 1] = int'(model.out_pix1);
      captured_known[key] = model.out_known;
      captured_known[key + 1] = model.out_known;
    end
    cycle++;
  endfunction

  function automatic void idle(int count);
    for (int i = 0; i < count; i++) begin
      run_cycle(1'b0, 1'b1, 1'b0, 36'd0, 36'd0);
    end
  endfunction

  function automatic void send_line(int line, int pairs, int blank);
    input_line = line;
    for (int p = 0; p < pairs; p++) begin
      input_x = 2 * p;
      run_cycle(1'b1, 1'b0, 1'b0, pattern_pixel(2 * p, line), pattern_pixel(2 * p + 1, line));
    end
    idle(blank);
  endfunction

  // frame start, then blanking up to the given frame cycle
  function automatic void start_frame(irc_config_t cfg, int blank);
    run_cycle(1'b0, 1'b0, 1'b1, 36'd0, 36'd0);
    check("frame start seen", int'(model.frame_start_now), 1);
    model.load_config(cfg);
    for (int i = 1; i < blank; i++) begin
      run_cycle(1'b0, 1'b0, i < 4, 36'd0, 36'd0);
    end
  endfunction

  function automatic void send_lines(int first, int count);
    for (int line = first; line < first + count; line++) begin
      send_line(line, 2560, 32);
    end
  endfunction

  function automatic int channel(int line, int x, int color);
    int key;
    key = line * CAPTURE_STRIDE + x;
    if (!captured.exists(key)) begin
      failures++;
      $display("SELFTEST FAIL no output captured for line %0d pixel %0d", line, x);
      return -1;
    end
    return (captured[key] >> (20 - 10 * color)) & 1023;
  endfunction

  function automatic irc_config_t make_config(bit comp_en, bit dither_en, int decay, int centre_weight, int edge_weight, int corner_weight, int leak, int heat);
    irc_config_t cfg;
    cfg = reset_config(33);
    cfg.comp_en = comp_en;
    cfg.dither_en = dither_en;
    cfg.decay = 8'(decay);
    cfg.w_centre = 9'(centre_weight);
    cfg.w_edge = 9'(edge_weight);
    cfg.w_corner = 9'(corner_weight);
    cfg.leak = 5'(leak);
    for (int i = 0; i < 33; i++) begin
      cfg.gain_points[i] = 14'(8191 + 256 * i);
      case (heat)
        HEAT_HOT: cfg.heat_points[i] = (i >= 31) ? 16'd1000 : 16'd0;
        HEAT_IDENTITY: cfg.heat_points[i] = 16'(128 * i);
        default: cfg.heat_points[i] = (i == 16) ? 16'd40000 : 16'd0;
      endcase
    end
    return cfg;
  endfunction

  function automatic void check_luma();
    check("luma black", luma(0, 0, 0), 0);
    check("luma white", luma(4095, 4095, 4095), 4095);
    check("luma red", luma(4095, 0, 0), 871);
    check("luma green", luma(0, 4095, 0), 2928);
    check("luma blue", luma(0, 0, 4095), 296);
    check("luma mixed", luma(100, 200, 300), 186);
    check("luma green 1", luma(0, 1, 0), 1);
  endfunction

  // points alternate 1000 + i and 100 so that every other segment falls
  function automatic void check_curves();
    int heat_points[];
    int gain_points[];
    int heat_x[8];
    int gain_x[8];
    int heat_expected[3][8] = '{'{1000, 996, 550, 103, 100, 551, 558, 1012},
                                 '{1000, 992, 550, 107, 100, 551, 566, 1024},
                                 '{1000, 985, 550, 114, 100, 551, 582, 1048}};
    int gain_expected[3][8] = '{'{0, 3, 8191, 16379, 16383, 8291, 8991, 1603},
                                 '{0, 7, 8191, 16375, 16383, 8291, 9791, 3206},
                                 '{0, 15, 8191, 16367, 16383, 8291, 11391, 6409}};
    int sizes[3] = '{17, 33, 65};
    int segment;
    for (int k = 0; k < 3; k++) begin
      heat_points = new[sizes[k]];
      gain_points = new[sizes[k]];
      for (int i = 0; i < sizes[k]; i++) begin
        heat_points[i] = (i % 2 == 1) ? 100 : 1000 + i;
        gain_points[i] = (i % 2 == 1) ? 16383 : 100 * i;
      end

      // start, next, middle and end of the first two segments and of the last one
      segment = 4096 / (sizes[k] - 1);
      heat_x = '{0, 1, segment / 2, segment - 1, segment, segment + segment / 2, 4096 - segment / 2, 4095};
      segment = 65536 / (sizes[k] - 1);
      gain_x = '{0, 1, segment / 2, segment - 1, segment, segment + segment / 2, 65536 - segment / 2, 65535};
      for (int j = 0; j < 8; j++) begin
        check($sformatf("heat curve %0d points at %0d", sizes[k], heat_x[j]), curve_value(heat_points, heat_x[j], 12), heat_expected[k][j]);
        check($sformatf("gain curve %0d points at %0d", sizes[k], gain_x[j]), curve_value(gain_points, gain_x[j], 16), gain_expected[k][j]);
      end
    end
  endfunction

  function automatic void check_division();
    check("zone mean 0", zone_mean(0), 0);
    check("zone mean 6399", zone_mean(6399), 0);
    check("zone mean 6400", zone_mean(6400), 1);
    check("zone mean 26207999", zone_mean(26207999), 4094);
    check("zone mean 26208000", zone_mean(26208000), 4095);
    check("gain divide 3199", blend_divide(3199), 0);
    check("gain divide 3200", blend_divide(3200), 1);
    check("gain divide 9599", blend_divide(9599), 1);
    check("gain divide 9600", blend_divide(9600), 2);
    check("gain divide top", blend_divide(16383 * 6400), 16383);
    check("gain divide top rounding", blend_divide(16383 * 6400 + 3199), 16383);
  endfunction

  // flat field of code 2 (half an output step), unity gain, dither on after reset
  function automatic void check_dither();
    int line1[8] = '{0, 1, 1, 0, 1, 1, 0, 1};
    int line2[8] = '{0, 0, 1, 0, 1, 0, 1, 0};
    int line3[16] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0};
    reset_model();
    captured.delete();
    captured_known.delete();
    capture_on = 1'b1;
    pattern = PATTERN_FLAT;
    flat_code = 2;

    // vsync already high when the port opens is no frame start
    for (int i = 0; i < 8; i++) begin
      run_cycle(1'b0, 1'b0, 1'b1, 36'd0, 36'd0);
    end
    idle(40);
    check("no frame start without vsync low first", model.frames_started, 0);

    // the 8-pixel line reads only its own residues; the buffer beyond holds line 1's
    send_line(0, 64, 40);
    send_line(1, 64, 40);
    send_line(2, 4, 40);
    send_line(3, 8, 40);
    for (int color = 0; color < 3; color++) begin
      for (int x = 0; x < 10; x++) begin
        check($sformatf("flat dither line 0 pixel %0d color %0d", x, color), channel(0, x, color), 0);
      end
      for (int x = 0; x < 8; x++) begin
        check($sformatf("flat dither line 1 pixel %0d color %0d", x, color), channel(1, x, color), line1[x]);
        check($sformatf("flat dither line 2 pixel %0d color %0d", x, color), channel(2, x, color), line2[x]);
      end
      for (int x = 0; x < 16; x++) begin
        check($sformatf("short line above, line 3 pixel %0d color %0d", x, color), channel(3, x, color), line3[x]);
      end
    end
    check("flat dither known", int'(captured_known[3 * CAPTURE_STRIDE + 15]), 1);
  endfunction

  // dither off and unity gain: round to nearest of code / 4, saturated
  function automatic void check_unity_and_saturation();
    int expected;
    irc_config_t cfg;
    pattern = PATTERN_SWEEP;
    captured.delete();
    cfg = make_config(1'b0, 1'b0, 0, 256, 0, 0, 0, HEAT_HOT);
    start_frame(cfg, 40);
    send_line(0, 2048, 40);
    for (int x = 0; x < 4096; x++) begin
      expected = (x + 2) / 4;
      if (expected > 1023) begin
        expected = 1023;
      end
      check($sformatf("unity red code %0d", x), channel(0, x, 0), expected);
      expected = (4095 - x + 2) / 4;
      if (expected > 1023) begin
        expected = 1023;
      end
      check($sformatf("unity green code %0d", 4095 - x), channel(0, x, 1), expected);
      check($sformatf("unity blue code %0d", x / 2), channel(0, x, 2), (x / 2 + 2) / 4);
    end
    check("unity code 2", channel(0, 2, 0), 1);
    check("unity code 4093", channel(0, 4093, 0), 1023);
    check("saturation dither off code 4094", channel(0, 4094, 0), 1023);
    check("saturation dither off code 4095", channel(0, 4095, 0), 1023);
    check("partial frame gives no geometry error", model.geom_error_count, 0);

    // comp_en with no valid gain is unity too, dithered codes at the top saturate
    captured.delete();
    cfg = make_config(1'b1, 1'b1, 0, 256, 0, 0, 0, HEAT_HOT);
    pattern = PATTERN_FLAT;
    flat_code = 4095;
    captured_known.delete();
    start_frame(cfg, 300);
    check("short frame is a geometry error", model.geom_error_count, 1);
    send_line(0, 16, 40);
    for (int x = 0; x < 32; x++) begin
      check($sformatf("saturation dither on pixel %0d", x), channel(0, x, 1), 1023);
    end
    check("saturated line known", int'(captured_known[31]), 1);

    // a line inside the fill window is left open, and so is the line below it
    captured.delete();
    captured_known.delete();
    start_frame(cfg, 10);
    send_line(0, 16, 40);
    send_line(1, 16, 40);
    check("line in fill window open", int'(captured_known[0]), 0);
    check("line below an open line open", int'(captured_known[CAPTURE_STRIDE + 20]), 0);
    check("no sequence after illegal frames", model.seq_done_count + model.seq_abandoned_count, 0);

    // comp_en changes at this frame start: early pixels are open even without compensation
    captured_known.delete();
    cfg.comp_en = 1'b0;
    start_frame(cfg, 10);
    send_line(0, 16, 40);
    check("configuration change window open", int'(captured_known[5]), 0);
    captured_known.delete();
    start_frame(cfg, 10);
    send_line(0, 16, 40);
    check("early line exact without compensation", int'(captured_known[5]), 1);
  endfunction

  function automatic void check_sequence_done(string name, int count);
    while (model.frame_cycle() < 12575) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    check({name, " not done before cycle 12576"}, model.seq_done_count, count - 1);
    run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    check({name, " done at cycle 12576"}, model.seq_done_count, count);
  endfunction

  function automatic void check_maps();
    irc_config_t cfg;
    int decay_chain[5] = '{1000, 781, 610, 476, 371};
    int distance;
    reset_model();
    capture_on = 1'b0;
    pattern = PATTERN_ZONES;
    idle(8);

    // frame 1, hot zones at heat 1000
    start_frame(make_config(1'b0, 1'b1, 0, 256, 0, 0, 0, HEAT_HOT), 16384);
    send_lines(0, 2160);

    // pass 5 with centre 128, edge 32, corner 0 on frame 1; history loads the filtered heat
    start_frame(make_config(1'b0, 1'b1, 0, 128, 32, 0, 0, HEAT_IDENTITY), 1);
    check_sequence_done("first sequence", 1);
    check("gain valid", int'(model.gain_valid), 1);
    check_history("hot zone centre", 13, 30, 500);
    check_history("hot zone north", 12, 30, 125);
    check_history("hot zone south", 14, 30, 125);
    check_history("hot zone west", 13, 29, 125);
    check_history("hot zone east", 13, 31, 125);
    check_history("hot zone corner", 12, 31, 0);
    check_history("hot zone two away", 13, 32, 0);
    check_history("corner zone", 0, 0, 750);
    check_history("corner zone east", 0, 1, 125);
    check_history("corner zone south", 1, 0, 125);
    check_history("corner zone diagonal", 1, 1, 0);
    check_history("far corner zone", 26, 63, 750);
    check_history("far corner zone west", 26, 62, 125);
    check_history("far corner zone north", 25, 63, 125);
    check_history("north edge zone", 0, 40, 625);
    check_history("north edge zone west", 0, 39, 125);
    check_history("north edge zone south", 1, 40, 125);
    check_history("west edge zone", 13, 0, 625);
    check_history("west edge zone east", 13, 1, 125);
    check_history("zone of 4094 and 4095", 5, 20, 500);
    check_history("cold zone", 20, 60, 0);
    for (int c = 12576; c < 16384; c++) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    send_lines(0, 2160);

    // identity heat curve on frame 2: history is the zone mean
    start_frame(make_config(1'b0, 1'b1, 0, 256, 0, 0, 0, HEAT_HOT), 1);
    check("geometry of legal frames", model.geom_error_count, 0);
    check_sequence_done("second sequence", 2);
    check_history("zone sum 6399", 20, 10, 0);
    check_history("zone sum 6400", 20, 20, 1);
    check_history("zone sum 26208000", 5, 10, 4095);
    check_history("zone sum 26207999", 5, 20, 4094);
    check_history("zone luma red", 20, 30, 871);
    check_history("zone luma green", 20, 40, 2928);
    check_history("zone luma blue", 20, 50, 296);
    check_history("zone luma mixed", 22, 45, 186);
    check_history("zone luma gray", 1, 50, 2048);
    check_history("zone black", 20, 60, 0);
    for (int c = 12576; c < 16384; c++) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    send_lines(0, 2160);

    // decay 200 on frame 3: scans spread each hot zone by Manhattan distance
    start_frame(make_config(1'b0, 1'b1, 200, 256, 0, 0, 0, HEAT_LEAK), 1);
    check_sequence_done("third sequence", 3);
    for (int dr = -4; dr <= 4; dr++) begin
      for (int dc = -4; dc <= 4; dc++) begin
        distance = (dr < 0 ? -dr : dr) + (dc < 0 ? -dc : dc);
        if (distance <= 4) begin
          check_history($sformatf("decay at %0d, %0d", dr, dc), 13 + dr, 30 + dc, longint'(decay_chain[distance]));
        end
      end
    end
    check_history("decay along north edge", 0, 2, 610);
    check_history("decay from corner", 2, 1, 476);
    for (int c = 12576; c < 16384; c++) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    send_lines(0, 2160);

    // leak 0, then 16 with the same heat, then 8: g_in stays 40000
    start_frame(make_config(1'b0, 1'b1, 0, 256, 0, 0, 0, HEAT_LEAK), 1);
    check_sequence_done("fourth sequence", 4);
    check_history("leak 0 history", 1, 50, 40000);
    check("leak 0 gain", int'(model.gain_map(1, 50)), 13191);
    for (int c = 12576; c < 16384; c++) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    send_lines(0, 2160);
    start_frame(make_config(1'b0, 1'b1, 0, 256, 0, 0, 16, HEAT_LEAK), 1);
    check_sequence_done("fifth sequence", 5);
    check_history("leak 16 history", 1, 50, 64'd2621440000);
    check("leak 16 gain", int'(model.gain_map(1, 50)), 13191);
    check("leak 16 cold gain", int'(model.gain_map(1, 51)), 8191);
    for (int c = 12576; c < 16384; c++) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    send_lines(0, 2160);
    start_frame(make_config(1'b1, 1'b0, 0, 256, 0, 0, 8, HEAT_LEAK), 1);
    check_sequence_done("sixth sequence", 6);
    check_history("leak 8 history", 1, 50, 10240000);
    check("leak 8 gain", int'(model.gain_map(1, 50)), 13191);
    check("no abandoned sequence", model.seq_abandoned_count, 0);

    // gain apply with dither off on the new map: zone centres and midpoints
    for (int c = 12576; c < 16384; c++) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    captured.delete();
    captured_known.delete();
    capture_on = 1'b1;
    pattern = PATTERN_GAIN;
    send_lines(0, 121);
    check("gain at zone (0, 50) centre column", channel(0, 4040, 0), 250);
    check("gain between rows 0 and 1", channel(80, 4040, 0), 326);
    check("gain at zone (1, 50) centre", channel(120, 4040, 0), 403);
    check("gain between columns 50 and 51", channel(120, 4080, 0), 326);
    check("saturation with gain", channel(120, 4041, 2), 1023);
    check("gain apply known", int'(captured_known[120 * CAPTURE_STRIDE + 4040]), 1);

    // a DE before pass 6 abandons the sequence and keeps both maps
    capture_on = 1'b0;
    send_lines(121, 2160 - 121);
    start_frame(make_config(1'b1, 1'b0, 0, 256, 0, 0, 0, HEAT_LEAK), 5000);
    check("not abandoned before the DE", model.seq_abandoned_count, 0);
    send_line(0, 16, 32);
    check("abandoned at the DE", model.seq_abandoned_count, 1);
    while (model.frame_cycle() < 13000) begin
      run_cycle(1'b0, 1'b0, 1'b0, 36'd0, 36'd0);
    end
    check("abandoned sequence not done", model.seq_done_count, 6);
    check_history("abandoned sequence keeps history", 1, 50, 10240000);
    check("abandoned sequence keeps gain", int'(model.gain_map(1, 50)), 13191);
  endfunction

  initial begin
    irc_model other;
    checks = 0;
    failures = 0;
    sync_errors = 0;
    capture_on = 1'b0;
    other = new(17);
    other = new(65);
    model = new(33);
    check_luma();
    check_curves();
    check_division();
    check_dither();
    check_unity_and_saturation();
    check_maps();
    check("outputs six cycles after inputs, pixels 0 outside DE", sync_errors, 0);
    $display("selftest: %0d checks, %0d failed, %0d cycles", checks, failures, cycle);
    if (failures != 0) begin
      $error("SELFTEST FAIL");
    end
    else begin
      $display("SELFTEST PASS");
    end
    $finish;
  end

endmodule
