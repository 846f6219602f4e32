package irc_model_pkg;

  // panel and zone geometry
  localparam int MAP_ROWS = 27;
  localparam int MAP_COLUMNS = 64;
  localparam int MAP_ZONES = MAP_ROWS * MAP_COLUMNS;
  localparam int ZONE_PITCH = 80;
  localparam int ZONE_PIXELS = ZONE_PITCH * ZONE_PITCH;
  localparam int PANEL_WIDTH = 5120;
  localparam int PANEL_HEIGHT = 2160;
  localparam int LEGAL_LINE_CYCLES = 2560;
  localparam longint BLANK_MIN = 32;
  localparam longint FILL_CYCLES = 32;

  // blanking sequence schedule, cycles of the frame
  localparam longint PASS6_CYCLE = 10816;
  localparam longint DONE_CYCLE = 12576;
  localparam longint COPY_WINDOW = 256;

  localparam int UNITY = 8192;
  localparam int MAX_POINTS = 65;
  localparam longint HISTORY_MAX = 64'h0000_0000_FFFF_FFFF;

  typedef enum int {
    SEQUENCE_IDLE,
    SEQUENCE_ARMED,
    SEQUENCE_PASS6
  } sequence_state_t;

  typedef struct {
    bit comp_en;
    bit dither_en;
    bit seq_en;
    bit [7:0] decay;
    bit [8:0] w_centre;
    bit [8:0] w_edge;
    bit [8:0] w_corner;
    bit [4:0] leak;
    bit [15:0] heat_points[MAX_POINTS];
    bit [13:0] gain_points[MAX_POINTS];
  } irc_config_t;

  function automatic irc_config_t reset_config(int curve_points);
    irc_config_t cfg;
    cfg.comp_en = 1'b0;
    cfg.dither_en = 1'b1;
    cfg.seq_en = 1'b1;
    cfg.decay = 8'd0;
    cfg.w_centre = 9'd256;
    cfg.w_edge = 9'd0;
    cfg.w_corner = 9'd0;
    cfg.leak = 5'd0;
    for (int i = 0; i < MAX_POINTS; i++) begin
      cfg.heat_points[i] = 16'd0;
      cfg.gain_points[i] = (i < curve_points) ? 14'd8192 : 14'd0;
    end
    return cfg;
  endfunction

  function automatic int luma(int red, int green, int blue);
    return (871 * red + 2929 * green + 296 * blue + 2048) >> 12;
  endfunction

  function automatic int zone_mean(int sum);
    return sum / ZONE_PIXELS;
  endfunction

  function automatic int segment_bits(int point_count);
    int bits;
    bits = 0;
    while ((1 << bits) < point_count - 1) begin
      bits++;
    end
    return bits;
  endfunction

  // piecewise-linear curve, floor of the signed slope term
  function automatic int curve_value(int points[], int x, int width);
    int shift;
    int index;
    int fraction;
    longint difference;
    longint slope;
    shift = width - segment_bits(points.size());
    index = x >> shift;
    fraction = x & ((1 << shift) - 1);
    difference = longint'(points[index + 1]) - longint'(points[index]);
    slope = (difference * fraction) >>> shift;
    return points[index] + int'(slope);
  endfunction

  // zone row r0 and weight wy for a line, also used for a column index and wx
  function automatic void zone_blend(int position, int last_zone, output int zone, output int weight);
    if (position < ZONE_PITCH / 2) begin
      zone = 0;
      weight = 0;
    end
    else if (position >= last_zone * ZONE_PITCH + ZONE_PITCH / 2) begin
      zone = last_zone;
      weight = 0;
    end
    else begin
      zone = (position - ZONE_PITCH / 2) / ZONE_PITCH;
      weight = (position - ZONE_PITCH / 2) % ZONE_PITCH;
    end
  endfunction

  function automatic int blend_divide(int numerator);
    return (numerator + ZONE_PIXELS / 2) / ZONE_PIXELS;
  endfunction

  function automatic int decayed(int heat, int decay);
    return (heat * decay) >> 8;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // history update of pass 6, returns h'
  function automatic longint history_update(longint history, int heat, int leak, int leak_last, bit history_valid);
    longint adjusted;
    longint updated;
    if (!history_valid) begin
      return longint'(heat);
    end
    if (leak >= leak_last) begin
      adjusted = history << (leak - leak_last);
      if (adjusted > HISTORY_MAX) begin
        adjusted = HISTORY_MAX;
      end
    end
    else begin
      adjusted = history >> (leak_last - leak);
    end
    updated = adjusted - (adjusted >> leak) + longint'(heat);
    if (updated > HISTORY_MAX) begin
      updated = HISTORY_MAX;
    end
    return updated;
  endfunction

  function automatic int gain_input(longint history, int leak);
    longint mean;
    mean = history >> leak;
    if (mean > 65535) begin
      mean = 65535;
    end
    return int'(mean);
  endfunction

  // gain apply and dither of one color, with the new residue e as output
  function automatic int dither_color(int code, int gain, bit dither_en, int above, int left, output int residue);
    int product;
    int value;
    int whole;
    int fraction;
    int total;
    int result;
    product = code * gain;
    value = product >> 11;
    if (dither_en) begin
      whole = value >> 4;
      fraction = value & 15;
      total = 16 * fraction + above + 7 * left;
      residue = (total >> 4) & 15;
      result = whole + (total >> 8);
    end
    else begin
      residue = 0;
      result = (value + 8) >> 4;
    end
    if (result > 1023) begin
      result = 1023;
    end
    return result;
  endfunction

  class irc_model;

    // expected ports of the current cycle
    bit out_de;
    bit out_hsync;
    bit out_vsync;
    bit [29:0] out_pix0;
    bit [29:0] out_pix1;
    bit out_known;

    // events since reset_pixel
    bit frame_start_now;
    int frames_started;
    int seq_done_count;
    int seq_abandoned_count;
    int geom_error_count;
    bit gain_valid;

    // loop bounds are variables because constant bounds get every loop unrolled, and the
    // simulator's C++ build of the map passes then takes minutes
    int rows;
    int columns;
    int zones;
    int width;

    int curve_points;
    irc_config_t cfg;
    int heat_curve[];
    int gain_curve[];

    // output delay line, indexed by cycle mod 8
    bit pipe_de[8];
    bit pipe_hsync[8];
    bit pipe_vsync[8];
    bit [29:0] pipe_pix0[8];
    bit [29:0] pipe_pix1[8];
    bit pipe_known[8];

    longint now;
    bit vsync_last;

    // frame state
    bit frame_from_start;
    longint frame_start_at;
    int frame_lines;
    bit frame_bad;
    int frame_long_lines;
    int frame_short_lines;
    int frame_short_gaps;
    bit frame_de_seen;
    longint last_de_at;
    bit entry_comp_en;
    bit entry_dither_en;
    bit window_changed;
    bit applied_comp_en;
    bit applied_dither_en;

    // line state
    bit in_line;
    int next_line;
    int line_y;
    int line_x;
    int line_cycles;
    int line_zone_base;
    bit line_gain_known;
    int line_blend[MAP_COLUMNS];
    int column_zone[PANEL_WIDTH];
    int column_weight[PANEL_WIDTH];
    int column_stats[PANEL_WIDTH];
    int left_residue[3];
    bit left_known;

    // residues of the previous line and of the current one
    bit [3:0] residue[2][3][PANEL_WIDTH];
    bit residue_known[2][PANEL_WIDTH];
    int previous_side;
    int previous_length;

    // gain fill of the next line
    longint fill_start;
    longint fill_end;
    bit fill_bad;
    bit fill_map_known;
    int fill_blend[MAP_COLUMNS];

    // zone statistics and maps
    int zone_sum[MAP_ZONES];
    int raw_heat[MAP_ZONES];
    int gain_map_data[MAP_ZONES];
    longint history_data[MAP_ZONES];
    int pending_gain[MAP_ZONES];
    longint pending_history[MAP_ZONES];
    bit history_valid;
    int leak_last;
    bit gain_map_known;
    bit history_known;

    // blanking sequence
    sequence_state_t sequence_state;
    bit sequence_legal;
    bit pass6_conflict;

    function new(int curve_points);
      if (curve_points != 17 && curve_points != 33 && curve_points != 65) begin
        $fatal(1, "irc_model: curve_points %0d is not 17, 33 or 65", curve_points);
      end
      this.curve_points = curve_points;
      rows = MAP_ROWS;
      columns = MAP_COLUMNS;
      zones = MAP_ZONES;
      width = PANEL_WIDTH;
      for (int x = 0; x < width; x++) begin
        zone_blend(x, MAP_COLUMNS - 1, column_zone[x], column_weight[x]);
        column_stats[x] = x / ZONE_PITCH;
      end
      for (int zone = 0; zone < zones; zone++) begin
        raw_heat[zone] = 0;
        gain_map_data[zone] = 0;
        history_data[zone] = 0;
      end
      leak_last = 0;
      reset_pixel();
    endfunction

    function void reset_pixel();
      load_shadows(reset_config(curve_points));
      applied_comp_en = cfg.comp_en;
      applied_dither_en = cfg.dither_en;
      now = -1;
      vsync_last = 1'b1;
      for (int i = 0; i < 8; i++) begin
        pipe_de[i] = 1'b0;
        pipe_hsync[i] = 1'b0;
        pipe_vsync[i] = 1'b0;
        pipe_pix0[i] = '0;
        pipe_pix1[i] = '0;
        pipe_known[i] = 1'b1;
      end
      out_de = 1'b0;
      out_hsync = 1'b0;
      out_vsync = 1'b0;
      out_pix0 = '0;
      out_pix1 = '0;
      out_known = 1'b1;
      frame_start_now = 1'b0;
      frames_started = 0;
      seq_done_count = 0;
      seq_abandoned_count = 0;
      geom_error_count = 0;

      // partial frame after reset
      frame_from_start = 1'b0;
      frame_start_at = 0;
      frame_lines = 0;
      frame_bad = 1'b0;
      frame_long_lines = 0;
      frame_short_lines = 0;
      frame_short_gaps = 0;
      frame_de_seen = 1'b0;
      last_de_at = -1000;
      window_changed = 1'b0;
      in_line = 1'b0;
      next_line = 0;
      previous_side = 0;
      previous_length = 0;
      left_known = 1'b1;
      for (int zone = 0; zone < zones; zone++) begin
        zone_sum[zone] = 0;
      end

      gain_valid = 1'b0;
      history_valid = 1'b0;
      gain_map_known = 1'b1;
      history_known = 1'b1;
      sequence_state = SEQUENCE_IDLE;
      sequence_legal = 1'b0;
      pass6_conflict = 1'b0;
      start_fill(0, 0);
    endfunction

    function void load_shadows(irc_config_t shadows);
      cfg = shadows;
      if (cfg.leak > 16) begin
        cfg.leak = 5'd16;
      end
      heat_curve = new[curve_points];
      gain_curve = new[curve_points];
      for (int i = 0; i < curve_points; i++) begin
        heat_curve[i] = int'(shadows.heat_points[i]);
        gain_curve[i] = int'(shadows.gain_points[i]);
      end
    endfunction

    function void load_config(irc_config_t shadows);
      bit old_seq_en;
      old_seq_en = cfg.seq_en;
      load_shadows(shadows);
      if (!frame_from_start || now - frame_start_at >= COPY_WINDOW) begin
        return;
      end

      // copy inside the window of this frame start: redo what it decides
      if (sequence_legal && old_seq_en != cfg.seq_en && sequence_state != SEQUENCE_PASS6) begin
        if (frame_de_seen) begin
          seq_abandoned_count += cfg.seq_en ? 1 : -1;
          sequence_state = SEQUENCE_IDLE;
        end
        else begin
          sequence_state = cfg.seq_en ? SEQUENCE_ARMED : SEQUENCE_IDLE;
        end
      end
      if (!window_changed && (cfg.comp_en != entry_comp_en || cfg.dither_en != entry_dither_en)) begin
        window_changed = 1'b1;
        if (frame_de_seen) begin
          forget_frame_pixels();
        end
      end
    endfunction

    // pixels of this frame already computed may have used either configuration
    function void forget_frame_pixels();
      int slot;
      for (longint back = 0; back < 7; back++) begin
        slot = int'((now - back) & 7);
        if (now - back >= frame_start_at && pipe_de[slot]) begin
          pipe_known[slot] = 1'b0;
        end
      end
      for (int side = 0; side < 2; side++) begin
        for (int x = 0; x < width; x++) begin
          residue_known[side][x] = 1'b0;
        end
      end
      left_known = 1'b0;
      out_known = pipe_known[int'((now + 2) & 7)];
    endfunction

    function void start_fill(int line, longint first);
      int row;
      int weight;
      fill_start = first;
      fill_end = first + FILL_CYCLES - 1;
      fill_bad = 1'b0;
      if (!gain_valid) begin
        fill_map_known = 1'b1;
        for (int column = 0; column < columns; column++) begin
          fill_blend[column] = UNITY * ZONE_PITCH;
        end
        return;
      end
      fill_map_known = gain_map_known;
      zone_blend(line, MAP_ROWS - 1, row, weight);
      for (int column = 0; column < columns; column++) begin
        fill_blend[column] = gain_map_data[row * MAP_COLUMNS + column] * (ZONE_PITCH - weight);
        if (weight != 0) begin
          fill_blend[column] += gain_map_data[(row + 1) * MAP_COLUMNS + column] * weight;
        end
      end
    endfunction

    function void step(bit de, bit hsync, bit vsync, bit [35:0] pix0, bit [35:0] pix1);
      int slot;
      bit [29:0] result0;
      bit [29:0] result1;
      bit known;
      now++;
      frame_start_now = vsync && !vsync_last;
      vsync_last = vsync;

      // line end, also where a frame start cuts a line
      if (in_line && (!de || frame_start_now)) begin
        end_line();
      end
      if (frame_start_now) begin
        begin_frame(de);
      end

      result0 = '0;
      result1 = '0;
      known = 1'b1;
      if (de) begin
        if (!in_line) begin
          start_line();
        end
        process_pair(pix0, pix1, result0, result1, known);
      end

      // blanking sequence
      if (sequence_state == SEQUENCE_ARMED && now - frame_start_at == PASS6_CYCLE) begin
        run_passes();
        sequence_state = SEQUENCE_PASS6;
      end
      if (sequence_state == SEQUENCE_PASS6) begin

        // a fill read wins the gain RAM over pass 6, so both the line and the map are open
        if (now >= fill_start && now <= fill_end) begin
          fill_bad = 1'b1;
          pass6_conflict = 1'b1;
        end
        if (now - frame_start_at == DONE_CYCLE) begin
          complete_sequence();
        end
      end

      applied_comp_en = cfg.comp_en;
      applied_dither_en = cfg.dither_en;

      slot = int'(now & 7);
      pipe_de[slot] = de;
      pipe_hsync[slot] = hsync;
      pipe_vsync[slot] = vsync;
      pipe_pix0[slot] = result0;
      pipe_pix1[slot] = result1;
      pipe_known[slot] = known;
      slot = int'((now + 2) & 7);
      out_de = pipe_de[slot];
      out_hsync = pipe_hsync[slot];
      out_vsync = pipe_vsync[slot];
      out_pix0 = pipe_pix0[slot];
      out_pix1 = pipe_pix1[slot];
      out_known = pipe_known[slot];
    endfunction

    function void begin_frame(bit de);
      bit legal;
      legal = frame_from_start && frame_lines == PANEL_HEIGHT && !frame_bad && !(de && pipe_de[int'((now + 7) & 7)]);
      if (frame_from_start && !legal) begin
        geom_error_count++;
      end

      // a sequence still running stops
      if (sequence_state == SEQUENCE_ARMED) begin
        seq_abandoned_count++;
      end
      else if (sequence_state == SEQUENCE_PASS6) begin

        // stopped inside pass 6: both maps are open until exact again
        history_known = 1'b0;
        gain_map_known = 1'b0;
      end

      frames_started++;
      frame_from_start = 1'b1;
      frame_start_at = now;
      frame_lines = 0;
      frame_bad = 1'b0;
      frame_long_lines = 0;
      frame_short_lines = 0;
      frame_short_gaps = 0;
      frame_de_seen = 1'b0;
      next_line = 0;
      previous_length = 0;
      for (int zone = 0; zone < zones; zone++) begin
        zone_sum[zone] = 0;
      end
      entry_comp_en = applied_comp_en;
      entry_dither_en = applied_dither_en;
      window_changed = cfg.comp_en != entry_comp_en || cfg.dither_en != entry_dither_en;
      sequence_legal = legal;
      sequence_state = (legal && cfg.seq_en) ? SEQUENCE_ARMED : SEQUENCE_IDLE;
      pass6_conflict = 1'b0;
      start_fill(0, now);
    endfunction

    function void start_line();
      if (frame_lines > 0 && now - last_de_at - 1 < BLANK_MIN) begin
        frame_bad = 1'b1;
        frame_short_gaps++;
      end
      frame_lines++;
      in_line = 1'b1;
      line_y = next_line;
      line_x = 0;
      line_cycles = 0;
      line_zone_base = (line_y < PANEL_HEIGHT) ? (line_y / ZONE_PITCH) * MAP_COLUMNS : -1;
      line_gain_known = now > fill_end && !fill_bad && fill_map_known;
      line_blend = fill_blend;
      left_residue[0] = 0;
      left_residue[1] = 0;
      left_residue[2] = 0;
      left_known = 1'b1;
    endfunction

    function void end_line();
      int row;
      if (line_cycles != LEGAL_LINE_CYCLES) begin
        frame_bad = 1'b1;
      end
      if (line_cycles > LEGAL_LINE_CYCLES) begin
        frame_long_lines++;
      end
      if (line_cycles < LEGAL_LINE_CYCLES) begin
        frame_short_lines++;
      end
      if (line_y < PANEL_HEIGHT && line_y % ZONE_PITCH == ZONE_PITCH - 1) begin
        row = line_y / ZONE_PITCH;
        for (int column = 0; column < columns; column++) begin
          raw_heat[row * MAP_COLUMNS + column] = curve_value(heat_curve, zone_mean(zone_sum[row * MAP_COLUMNS + column]), 12);
          zone_sum[row * MAP_COLUMNS + column] = 0;
        end
      end
      in_line = 1'b0;
      last_de_at = now - 1;
      previous_side = 1 - previous_side;
      previous_length = (line_x < PANEL_WIDTH) ? line_x : PANEL_WIDTH;
      next_line = line_y + 1;
      start_fill(next_line, now);
    endfunction

    function void process_pair(bit [35:0] pix0, bit [35:0] pix1, output bit [29:0] result0, output bit [29:0] result1, output bit known);
      bit known0;
      bit known1;
      bit window;

      // sequence abandon on an early DE
      if (sequence_state == SEQUENCE_ARMED && now - frame_start_at < PASS6_CYCLE) begin
        seq_abandoned_count++;
        sequence_state = SEQUENCE_IDLE;
      end
      frame_de_seen = 1'b1;

      window = window_changed && now - frame_start_at <= COPY_WINDOW;
      process_pixel(pix0, window, result0, known0);
      process_pixel(pix1, window, result1, known1);
      line_cycles++;
      known = known0 && known1;
    endfunction

    function void process_pixel(bit [35:0] pix, bit window, output bit [29:0] result, output bit known);
      int code[3];
      int gain;
      int zone;
      int weight;
      int above;
      int current_side;
      int residue_new[3];
      bit use_up;
      bit use_up_left;
      bit use_up_right;
      int x;
      x = line_x;
      code[0] = int'(pix[35:24]);
      code[1] = int'(pix[23:12]);
      code[2] = int'(pix[11:0]);

      // zone statistics
      if (line_zone_base >= 0 && x < PANEL_WIDTH) begin
        zone_sum[line_zone_base + column_stats[x]] += luma(code[0], code[1], code[2]);
      end

      // gain
      if (cfg.comp_en) begin
        if (x < PANEL_WIDTH) begin
          zone = column_zone[x];
          weight = column_weight[x];
        end
        else begin
          zone_blend(x, MAP_COLUMNS - 1, zone, weight);
        end
        if (weight == 0) begin
          gain = blend_divide(line_blend[zone] * ZONE_PITCH);
        end
        else begin
          gain = blend_divide(line_blend[zone] * (ZONE_PITCH - weight) + line_blend[zone + 1] * weight);
        end
        known = line_gain_known;
      end
      else begin
        gain = UNITY;
        known = 1'b1;
      end
      if (window) begin
        known = 1'b0;
      end

      // dither, line above then left neighbour
      current_side = 1 - previous_side;
      use_up = x < previous_length;
      use_up_left = x >= 1 && x - 1 < previous_length;
      use_up_right = x + 1 < previous_length;
      if (cfg.dither_en) begin
        if (!left_known) begin
          known = 1'b0;
        end
        if (use_up && !residue_known[previous_side][x]) begin
          known = 1'b0;
        end
        if (use_up_left && !residue_known[previous_side][x - 1]) begin
          known = 1'b0;
        end
        if (use_up_right && !residue_known[previous_side][x + 1]) begin
          known = 1'b0;
        end
      end
      for (int color = 0; color < 3; color++) begin
        above = 0;
        if (use_up) begin
          above += 5 * int'(residue[previous_side][color][x]);
        end
        if (use_up_left) begin
          above += int'(residue[previous_side][color][x - 1]);
        end
        if (use_up_right) begin
          above += 3 * int'(residue[previous_side][color][x + 1]);
        end
        result[29 - 10 * color -: 10] = 10'(dither_color(code[color], gain, cfg.dither_en, above, left_residue[color], residue_new[color]));
        left_residue[color] = residue_new[color];
        if (x < PANEL_WIDTH) begin
          residue[current_side][color][x] = 4'(residue_new[color]);
        end
      end
      left_known = known || !cfg.dither_en;
      if (x < PANEL_WIDTH) begin
        residue_known[current_side][x] = left_known;
      end
      line_x++;
    endfunction

    // passes 1 to 6 on the raw heat map, kept pending until completion
    function void run_passes();
      int heat[MAP_ROWS][MAP_COLUMNS];
      int filtered;
      int edge_sum;
      int corner_sum;
      longint sum;
      int decay;
      int leak;
      int zone;
      int r_up;
      int r_down;
      int c_left;
      int c_right;
      int filtered_map[MAP_ROWS][MAP_COLUMNS];
      decay = int'(cfg.decay);
      leak = int'(cfg.leak);

      // pass 1 and 2
      for (int r = 0; r < rows; r++) begin
        heat[r][0] = raw_heat[r * MAP_COLUMNS];
        for (int c = 1; c < columns; c++) begin
          heat[r][c] = max_int(raw_heat[r * MAP_COLUMNS + c], decayed(heat[r][c - 1], decay));
        end
        for (int c = columns - 2; c >= 0; c--) begin
          heat[r][c] = max_int(heat[r][c], decayed(heat[r][c + 1], decay));
        end
      end

      // pass 3 and 4
      for (int c = 0; c < columns; c++) begin
        for (int r = 1; r < rows; r++) begin
          heat[r][c] = max_int(heat[r][c], decayed(heat[r - 1][c], decay));
        end
        for (int r = rows - 2; r >= 0; r--) begin
          heat[r][c] = max_int(heat[r][c], decayed(heat[r + 1][c], decay));
        end
      end

      // pass 5, border replicated
      for (int r = 0; r < rows; r++) begin
        r_up = (r > 0) ? r - 1 : 0;
        r_down = (r < MAP_ROWS - 1) ? r + 1 : MAP_ROWS - 1;
        for (int c = 0; c < columns; c++) begin
          c_left = (c > 0) ? c - 1 : 0;
          c_right = (c < MAP_COLUMNS - 1) ? c + 1 : MAP_COLUMNS - 1;
          sum = longint'(cfg.w_centre) * heat[r][c];
          edge_sum = heat[r_up][c] + heat[r_down][c] + heat[r][c_left] + heat[r][c_right];
          corner_sum = heat[r_up][c_left] + heat[r_up][c_right] + heat[r_down][c_left] + heat[r_down][c_right];
          sum += longint'(cfg.w_edge) * edge_sum;
          sum += longint'(cfg.w_corner) * corner_sum;
          sum = (sum + 128) >> 8;
          filtered_map[r][c] = (sum > 65535) ? 65535 : int'(sum);
        end
      end

      // pass 6
      for (int r = 0; r < rows; r++) begin
        for (int c = 0; c < columns; c++) begin
          zone = r * MAP_COLUMNS + c;
          filtered = filtered_map[r][c];
          pending_history[zone] = history_update(history_data[zone], filtered, leak, leak_last, history_valid);
          pending_gain[zone] = curve_value(gain_curve, gain_input(pending_history[zone], leak), 16);
        end
      end
    endfunction

    function void complete_sequence();
      // h' is heat alone after a first load or with leak 0
      history_known = history_known || !history_valid || cfg.leak == 0;
      gain_map_known = history_known && !pass6_conflict;
      for (int zone = 0; zone < zones; zone++) begin
        history_data[zone] = pending_history[zone];
        gain_map_data[zone] = pending_gain[zone];
      end
      leak_last = int'(cfg.leak);
      history_valid = 1'b1;
      gain_valid = 1'b1;
      seq_done_count++;
      sequence_state = SEQUENCE_IDLE;
      if (!frame_de_seen) begin
        start_fill(0, now + 1);
      end
    endfunction

    function bit [13:0] gain_map(int row, int col);
      return 14'(gain_map_data[row * MAP_COLUMNS + col]);
    endfunction

    function longint history(int row, int col);
      return history_data[row * MAP_COLUMNS + col];
    endfunction

    function int frame_cycle();
      return int'(now - frame_start_at);
    endfunction

  endclass

endpackage
