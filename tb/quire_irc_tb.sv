module quire_irc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import irc_model_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real MIN_RESET_NS = 320.0;
  localparam real STATUS_LATENCY = 300.0;
  localparam real FC_SETTLE = 600.0;
  localparam int RELEASE_IDLE = 64;
  localparam int CLOSED_EDGES = 4;
  localparam int MAX_HOLD_CYCLES = 40;
  localparam int MAX_REPORTS = 30;

  localparam int LINE_PAIRS = 2560;
  localparam int FRAME_LINES = 2160;
  localparam int LEGAL_VBLANK = 16400;
  localparam int LEGAL_HBLANK = 32;

  // image content kinds
  localparam int IDLE = 0;
  localparam int RICH = 1;
  localparam int STEADY = 2;
  localparam int HOT = 3;
  localparam int EXTREME = 4;
  localparam int NOISE = 5;

  // register map
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_IRQ_EN = 12'h00C;
  localparam bit [11:0] A_DECAY = 12'h010;
  localparam bit [11:0] A_W_CENTRE = 12'h014;
  localparam bit [11:0] A_W_EDGE = 12'h018;
  localparam bit [11:0] A_W_CORNER = 12'h01C;
  localparam bit [11:0] A_LEAK = 12'h020;
  localparam bit [11:0] A_FRAME_COUNT = 12'h024;
  localparam bit [11:0] A_HEAT = 12'h400;
  localparam bit [11:0] A_GAIN = 12'h800;

  localparam int K_NONE = 0;
  localparam int K_ID = 1;
  localparam int K_CTRL = 2;
  localparam int K_STATUS = 3;
  localparam int K_IRQ_EN = 4;
  localparam int K_DECAY = 5;
  localparam int K_W_CENTRE = 6;
  localparam int K_W_EDGE = 7;
  localparam int K_W_CORNER = 8;
  localparam int K_LEAK = 9;
  localparam int K_FRAME_COUNT = 10;
  localparam int K_HEAT = 11;
  localparam int K_GAIN = 12;

  localparam bit [4:0] CTRL_COMP = 5'h01;
  localparam bit [4:0] CTRL_DITHER = 5'h02;
  localparam bit [4:0] CTRL_SEQ = 5'h04;
  localparam bit [4:0] CTRL_HOLD = 5'h10;

  localparam int ST_DONE = 0;
  localparam int ST_ABANDONED = 1;
  localparam int ST_MISSED = 2;
  localparam int ST_GEOM = 3;

  // frame start plans
  localparam int FS_COPY = 0;
  localparam int FS_NO_COPY = 1;
  localparam int FS_EITHER = 2;

  logic pix_clk;
  logic pix_rst_n;
  logic vin_de;
  logic vin_hsync;
  logic vin_vsync;
  logic [35:0] vin_pix0;
  logic [35:0] vin_pix1;
  logic vout_de;
  logic vout_hsync;
  logic vout_vsync;
  logic [29:0] vout_pix0;
  logic [29:0] vout_pix1;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  quire_irc dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .vin_de(vin_de),
    .vin_hsync(vin_hsync),
    .vin_vsync(vin_vsync),
    .vin_pix0(vin_pix0),
    .vin_pix1(vin_pix1),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .vout_pix0(vout_pix0),
    .vout_pix1(vout_pix1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int curve_points = 0;
  int errors = 0;
  int mismatches = 0;
  longint pairs_checked = 0;
  longint pairs_open = 0;
  int unsigned prng_state = 32'h1234_5678;
  bit pix_clk_run = 1'b1;
  bit pclk_run = 1'b1;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void bench_error(string message);
    fail({"testbench sequence: ", message});
  endfunction

  // image content

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int clamp12(int value);
    if (value < 0)
      return 0;
    if (value > 4095)
      return 4095;
    return value;
  endfunction

  function automatic int zone_level(int frame, int row, int col);
    int zone = row * 64 + col;
    if (zone % 97 == 5)
      return 4095;
    if (zone % 89 == 7)
      return 0;
    return int'(mix(zone + frame * 7919 + 17) % 4096);
  endfunction

  function automatic bit is_hot_zone(int row, int col);
    // corners, edges, interior singles and one 3 x 3 block
    if ((row == 0 || row == 26) && (col == 0 || col == 63))
      return 1'b1;
    if ((row == 0 && col == 21) || (row == 26 && col == 44) || (row == 9 && col == 0) || (row == 17 && col == 63))
      return 1'b1;
    if ((row == 13 && col == 31) || (row == 4 && col == 50))
      return 1'b1;
    if (row >= 19 && row <= 21 && col >= 9 && col <= 11)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [35:0] pixel_value(int content, int frame, int y, int x);
    int row = (y / 80 > 26) ? 26 : y / 80;
    int col = (x / 80 > 63) ? 63 : x / 80;
    int unsigned noise = mix(y * 8192 + x + frame * 32'h9E37_79B9);
    int level;
    int red;
    int green;
    int blue;
    case (content)
      RICH, STEADY: begin
        level = zone_level(content == STEADY ? 0 : frame, row, col);
        if (level == 0 || level == 4095) begin
          red = level;
          green = level;
          blue = level;
        end else begin
          red = clamp12(level + (x % 80) - 40 + int'(noise & 63) - 32);
          green = clamp12(level + (y % 80) - 40 + int'((noise >> 6) & 63) - 32);
          blue = clamp12(level - (x % 80) + 40 + int'((noise >> 12) & 63) - 32);
        end
      end
      HOT: begin
        if (is_hot_zone(row, col)) begin
          red = 4095;
          green = 4095;
          blue = 4095;
        end else begin
          red = int'(noise & 7);
          green = int'((noise >> 3) & 7);
          blue = int'((noise >> 6) & 7);
        end
      end
      EXTREME: begin
        // cold zones keep a zone mean of 0 with a few full-scale blue pixels
        if (is_hot_zone(row, col)) begin
          red = 4095;
          green = 4095;
          blue = 4095;
        end else if (x % 80 == 3 && y % 20 == 5) begin
          red = 0;
          green = 0;
          blue = 4095;
        end else begin
          red = 0;
          green = 0;
          blue = 0;
        end
      end
      NOISE: begin
        red = int'(noise % 4096);
        green = int'((noise >> 12) % 4096);
        blue = int'(mix(noise) % 4096);
      end
      default: begin
        red = 0;
        green = 0;
        blue = 0;
      end
    endcase
    return {red[11:0], green[11:0], blue[11:0]};
  endfunction

  // pixel stream generator

  typedef struct {
    int cycles;
    bit de;
    bit hs;
    bit vs;
    int y;
    int x0;
    int content;
    int frame;
    int mark;
  } segment_t;

  segment_t seg_q[$];
  int seg_pos = 0;
  bit gen_busy = 1'b0;
  int gen_mark = 0;
  longint gen_mark_cycle = 0;
  int next_mark = 0;

  function automatic int new_mark();
    next_mark++;
    return next_mark;
  endfunction

  function automatic void push_seg(int cycles, bit de, bit hs, bit vs, int y, int x0, int content, int frame, int mark);
    segment_t s;
    if (cycles <= 0)
      return;
    s.cycles = cycles;
    s.de = de;
    s.hs = hs;
    s.vs = vs;
    s.y = y;
    s.x0 = x0;
    s.content = content;
    s.frame = frame;
    s.mark = mark;
    seg_q.push_back(s);
    gen_busy = 1'b1;
  endfunction

  function automatic void push_idle(int cycles, int mark = 0);
    push_seg(cycles, 1'b0, 1'b0, 1'b0, 0, 0, IDLE, 0, mark);
  endfunction

  function automatic void push_line(int y, int de_cycles, int hblank, int content, int frame, int mark = 0);
    push_seg(de_cycles, 1'b1, 1'b0, 1'b0, y, 0, content, frame, mark);
    if (hblank >= 10) begin
      push_seg(2, 1'b0, 1'b0, 1'b0, 0, 0, IDLE, 0, 0);
      push_seg(4, 1'b0, 1'b1, 1'b0, 0, 0, IDLE, 0, 0);
      push_seg(hblank - 6, 1'b0, 1'b0, 1'b0, 0, 0, IDLE, 0, 0);
    end else begin
      push_seg(hblank, 1'b0, 1'b0, 1'b0, 0, 0, IDLE, 0, 0);
    end
  endfunction

  // vsync rises in the first cycle (frame cycle 0), first DE at frame cycle vblank
  function automatic void push_frame_start(int vblank, int mark = 0);
    push_seg(8, 1'b0, 1'b0, 1'b1, 0, 0, IDLE, 0, mark);
    push_idle(vblank - 8);
  endfunction

  function automatic void push_frame(int lines, int de_cycles, int hblank, int vblank, int content, int frame, int mark = 0, int line_mark = 0, int mark_line = -1);
    push_frame_start(vblank, mark);
    for (int y = 0; y < lines; y++)
      push_line(y, de_cycles, hblank, content, frame, (y == mark_line) ? line_mark : 0);
  endfunction

  function automatic void push_legal_frame(int vblank, int content, int frame, int mark = 0, int lines = FRAME_LINES, int line_mark = 0, int mark_line = -1);
    push_frame(lines, LINE_PAIRS, LEGAL_HBLANK, vblank, content, frame, mark, line_mark, mark_line);
  endfunction

  // pixel side state
  longint pix_cycle = 0;
  int pix_reset_left = 0;
  int pix_reset_request = 0;
  bit pix_reset_traffic = 1'b0;
  int pix_idle_left = 0;
  int pix_closed_left = 0;
  bit pix_checks_on = 1'b0;
  bit pix_in_reset = 1'b0;
  realtime pix_reset_time = 0.0;
  realtime pix_release_time = -1.0e9;
  realtime port_fs_time = -1.0e9;
  bit last_vin_vsync = 1'b0;
  event pix_tick;
  event frame_start_event;
  event models_reset_event;
  bit models_reset_pending = 1'b0;
  event mark_event;
  event stream_idle_event;
  event pix_release_event;

  // models
  irc_model models[2];
  irc_config_t model_cfg[2];
  bit dual = 1'b0;
  int primary = 0;
  bit models_ready = 1'b0;
  bit models_on = 1'b0;
  bit ambiguous = 1'b0;
  int amb_miss[2] = '{0, 0};
  string amb_first[2] = '{"", ""};
  int last_outcome = 0;
  int seen_done = 0;
  int seen_abandoned = 0;
  int seen_geom = 0;
  int frames_since_reset = 0;
  int fs_plan = FS_COPY;
  realtime either_open_until = -1.0;
  event reload_event;
  realtime last_fs_time = -1.0e9;
  realtime copy_guard_until = -1.0;
  bit xm_pending = 1'b0;
  longint xm_cycle = 0;
  bit xm_certain = 1'b0;
  int line_in_frame = -1;
  bit prev_vin_de = 1'b0;

  // figures
  bit meas_on = 1'b0;
  longint meas_in_de = 0;
  longint meas_out_de = 0;
  int meas_out_lines = 0;
  int meas_in_lines = 0;
  longint meas_first_in = -1;
  longint meas_first_out = -1;
  bit prev_out_de = 1'b0;
  bit prev_vin_de_meas = 1'b0;

  // register mirror
  bit [4:0] r_ctrl = 5'h06;
  bit [3:0] r_irq_en = 4'h0;
  bit [7:0] r_decay = 8'h00;
  bit [8:0] r_w_centre = 9'd256;
  bit [8:0] r_w_edge = 9'd0;
  bit [8:0] r_w_corner = 9'd0;
  bit [4:0] r_leak = 5'd0;
  bit [15:0] r_heat[MAX_POINTS];
  bit [13:0] r_gain[MAX_POINTS];

  // status record: a bit may read 0 while st_lo is set and 1 while st_hi is set
  bit st_lo[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit st_hi[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit st_must[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  realtime st_dead[4] = '{0.0, 0.0, 0.0, 0.0};
  realtime st_last_event[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime irq_any_until = 0.0;

  bit [31:0] fc_ok[$];
  bit [31:0] fc_final = 32'd0;
  bit fc_final_known = 1'b1;
  realtime fc_dead = 0.0;

  // apb side state
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int id;
  } apb_request_t;

  apb_request_t apb_q[$];
  apb_request_t apb_cur;
  int apb_phase = 0;
  bit apb_cur_done = 1'b0;
  int apb_issued = 0;
  int apb_completed = 0;
  bit [31:0] apb_result[int];
  bit apb_result_error[int];
  realtime apb_result_time[int];
  realtime hold_end_time = -1.0e9;
  bit presetn_cmd = 1'b0;
  bit apb_checks_on = 1'b0;
  longint pclk_count = 0;
  int since_release = 0;
  int low_samples = 0;
  int hold_len = 0;
  int longest_hold = 0;
  realtime apb_release_time = -1.0e9;
  int holds_seen = 0;
  event apb_tick;

  // mirror updates

  function automatic void mirror_reset();
    r_ctrl = 5'h06;
    r_irq_en = 4'h0;
    r_decay = 8'h00;
    r_w_centre = 9'd256;
    r_w_edge = 9'd0;
    r_w_corner = 9'd0;
    r_leak = 5'd0;
    for (int i = 0; i < MAX_POINTS; i++) begin
      r_heat[i] = 16'd0;
      r_gain[i] = (i < curve_points) ? 14'd8192 : 14'd0;
    end
  endfunction

  function automatic irc_config_t mirror_config();
    irc_config_t cfg;
    cfg.comp_en = r_ctrl[0];
    cfg.dither_en = r_ctrl[1];
    cfg.seq_en = r_ctrl[2];
    cfg.decay = r_decay;
    cfg.w_centre = r_w_centre;
    cfg.w_edge = r_w_edge;
    cfg.w_corner = r_w_corner;
    cfg.leak = r_leak;
    cfg.heat_points = r_heat;
    cfg.gain_points = r_gain;
    return cfg;
  endfunction

  function automatic int reg_kind(bit [11:0] addr, output int index);
    bit [11:0] word = {addr[11:2], 2'b00};
    index = 0;
    if (word >= A_HEAT && word < A_HEAT + 12'(4 * curve_points)) begin
      index = int'(word - A_HEAT) / 4;
      return K_HEAT;
    end
    if (word >= A_GAIN && word < A_GAIN + 12'(4 * curve_points)) begin
      index = int'(word - A_GAIN) / 4;
      return K_GAIN;
    end
    case (word)
      A_ID: return K_ID;
      A_CTRL: return K_CTRL;
      A_STATUS: return K_STATUS;
      A_IRQ_EN: return K_IRQ_EN;
      A_DECAY: return K_DECAY;
      A_W_CENTRE: return K_W_CENTRE;
      A_W_EDGE: return K_W_EDGE;
      A_W_CORNER: return K_W_CORNER;
      A_LEAK: return K_LEAK;
      A_FRAME_COUNT: return K_FRAME_COUNT;
      default: return K_NONE;
    endcase
  endfunction

  // status and frame count tracking

  function automatic bit status_reporting(realtime t);
    return presetn === 1'b1 && !pix_in_reset && t > apb_release_time + 500.0 && t > pix_release_time + 500.0;
  endfunction

  function automatic void st_settle(realtime t);
    for (int b = 0; b < 4; b++) begin
      if (st_must[b] && t > st_dead[b]) begin
        st_lo[b] = 1'b0;
        st_hi[b] = 1'b1;
        st_must[b] = 1'b0;
      end
    end
  endfunction

  function automatic void st_event(int b, realtime t, bit certain);
    st_last_event[b] = t;
    if (presetn !== 1'b1)
      return;
    if (certain && status_reporting(t)) begin
      if (st_lo[b]) begin
        st_hi[b] = 1'b1;
        st_must[b] = 1'b1;
      end
    end else begin
      st_hi[b] = 1'b1;
    end
    if (st_dead[b] < t + STATUS_LATENCY)
      st_dead[b] = t + STATUS_LATENCY;
  endfunction

  function automatic void st_w1c(int b, realtime t);
    st_settle(t);
    st_lo[b] = 1'b1;
    st_must[b] = 1'b0;
    st_hi[b] = (t < st_dead[b]);
  endfunction

  function automatic void st_check_read(bit [31:0] value, realtime t);
    st_settle(t);
    if (value[31:4] != 0)
      fail($sformatf("STATUS read 0x%08h: unused bits set", value));
    for (int b = 0; b < 4; b++) begin
      if (value[b] && !st_hi[b])
        fail($sformatf("STATUS bit %0d reads 1 with no event to report (read 0x%08h)", b, value));
      else if (!value[b] && !st_lo[b])
        fail($sformatf("STATUS bit %0d reads 0 after its event (read 0x%08h)", b, value));
      if (value[b]) begin
        st_lo[b] = 1'b0;
        st_hi[b] = 1'b1;
        st_must[b] = 1'b0;
      end else if (t > st_dead[b]) begin
        st_lo[b] = 1'b1;
        st_hi[b] = 1'b0;
        st_must[b] = 1'b0;
      end
    end
  endfunction

  function automatic void st_apb_reset();
    for (int b = 0; b < 4; b++) begin
      st_lo[b] = 1'b1;
      st_hi[b] = 1'b0;
      st_must[b] = 1'b0;
      st_dead[b] = 0.0;
    end
  endfunction

  function automatic void st_apb_release(realtime t);
    for (int b = 0; b < 4; b++) begin
      if (st_last_event[b] > t - 300.0) begin
        st_hi[b] = 1'b1;
        if (st_dead[b] < t + 2.0 * STATUS_LATENCY)
          st_dead[b] = t + 2.0 * STATUS_LATENCY;
      end
    end
  endfunction

  function automatic void st_pixel_reset(realtime t);
    for (int b = 0; b < 4; b++) begin
      if (st_must[b] && st_dead[b] - STATUS_LATENCY > t - 200.0)
        st_must[b] = 1'b0;
    end
  endfunction

  function automatic bit st_is_set(int b);
    return !st_lo[b] || st_must[b];
  endfunction

  function automatic void fc_settle(realtime t);
    if (fc_final_known && t > fc_dead) begin
      fc_ok.delete();
      fc_ok.push_back(fc_final);
    end
  endfunction

  function automatic void fc_capture(bit [31:0] value, realtime t, bit certain);
    fc_settle(t);
    fc_ok.push_back(value);
    fc_final = value;
    fc_final_known = certain;
    fc_dead = t + FC_SETTLE;
  endfunction

  function automatic void fc_check_read(bit [31:0] value, realtime t);
    bit found = 1'b0;
    string allowed = "";
    fc_settle(t);
    foreach (fc_ok[i]) begin
      if (fc_ok[i] == value)
        found = 1'b1;
      allowed = {allowed, $sformatf(" %0d", fc_ok[i])};
    end
    if (!found)
      fail($sformatf("FRAME_COUNT reads %0d, expected one of:%s", value, allowed));
    if (t > fc_dead) begin
      fc_ok.delete();
      fc_ok.push_back(value);
      fc_final = value;
      fc_final_known = 1'b1;
    end
  endfunction

  function automatic void fc_apb_reset(realtime t);
    fc_ok.delete();
    fc_ok.push_back(32'd0);
    fc_final = 32'd0;
    fc_final_known = 1'b1;
    fc_dead = 0.0;
    if (t < last_fs_time + 400.0 && !pix_in_reset) begin
      // the pixel side may still be waiting for this frame's acknowledge
      fc_ok.push_back(32'(frames_since_reset));
      fc_final_known = 1'b0;
      fc_dead = last_fs_time + 2000.0;
    end
  endfunction

  // apb transfer checks

  function automatic void check_read(bit [11:0] addr, bit [31:0] value, bit slverr, realtime t);
    int index;
    int kind = reg_kind(addr, index);
    bit [31:0] expected = 32'd0;
    if (kind == K_NONE) begin
      if (!slverr)
        fail($sformatf("read of unmapped address 0x%03h gave no PSLVERR", addr));
      if (value != 0)
        fail($sformatf("read of unmapped address 0x%03h returned 0x%08h, expected 0", addr, value));
      return;
    end
    if (slverr)
      fail($sformatf("read of 0x%03h gave PSLVERR", addr));
    case (kind)
      K_ID: begin
        if (value[31:8] != 24'h514952)
          fail($sformatf("ID reads 0x%08h", value));
        if (curve_points != 0 && value[7:0] != 8'(curve_points))
          fail($sformatf("ID reads 0x%08h, CURVE_POINTS was %0d", value, curve_points));
        return;
      end
      K_STATUS: begin
        st_check_read(value, t);
        return;
      end
      K_FRAME_COUNT: begin
        fc_check_read(value, t);
        return;
      end
      K_CTRL: expected = {27'd0, r_ctrl};
      K_IRQ_EN: expected = {28'd0, r_irq_en};
      K_DECAY: expected = {24'd0, r_decay};
      K_W_CENTRE: expected = {23'd0, r_w_centre};
      K_W_EDGE: expected = {23'd0, r_w_edge};
      K_W_CORNER: expected = {23'd0, r_w_corner};
      K_LEAK: expected = {27'd0, r_leak};
      K_HEAT: expected = {16'd0, r_heat[index]};
      K_GAIN: expected = {18'd0, r_gain[index]};
      default: expected = 32'd0;
    endcase
    if (value != expected)
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", addr, value, expected));
  endfunction

  function automatic void apply_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit slverr, realtime t);
    int index;
    int kind = reg_kind(addr, index);
    bit [31:0] mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    bit [31:0] merged;
    if (kind == K_NONE) begin
      if (!slverr)
        fail($sformatf("write to unmapped address 0x%03h gave no PSLVERR", addr));
      return;
    end
    if (slverr)
      fail($sformatf("write to 0x%03h gave PSLVERR", addr));
    if (ambiguous && t < either_open_until && kind != K_STATUS && kind != K_IRQ_EN)
      -> reload_event;
    case (kind)
      K_CTRL: begin
        merged = ({27'd0, r_ctrl} & ~mask) | (data & mask);
        r_ctrl = merged[4:0] & 5'b10111;
      end
      K_STATUS: begin
        for (int b = 0; b < 4; b++)
          if (strb[0] && data[b])
            st_w1c(b, t);
        irq_any_until = t + 25.0;
      end
      K_IRQ_EN: begin
        merged = ({28'd0, r_irq_en} & ~mask) | (data & mask);
        r_irq_en = merged[3:0];
        irq_any_until = t + 25.0;
      end
      K_DECAY: begin
        merged = ({24'd0, r_decay} & ~mask) | (data & mask);
        r_decay = merged[7:0];
      end
      K_W_CENTRE: begin
        merged = ({23'd0, r_w_centre} & ~mask) | (data & mask);
        r_w_centre = merged[8:0];
      end
      K_W_EDGE: begin
        merged = ({23'd0, r_w_edge} & ~mask) | (data & mask);
        r_w_edge = merged[8:0];
      end
      K_W_CORNER: begin
        merged = ({23'd0, r_w_corner} & ~mask) | (data & mask);
        r_w_corner = merged[8:0];
      end
      K_LEAK: begin
        merged = ({27'd0, r_leak} & ~mask) | (data & mask);
        r_leak = (merged[4:0] > 5'd16) ? 5'd16 : merged[4:0];
      end
      K_HEAT: begin
        merged = ({16'd0, r_heat[index]} & ~mask) | (data & mask);
        r_heat[index] = merged[15:0];
      end
      K_GAIN: begin
        merged = ({18'd0, r_gain[index]} & ~mask) | (data & mask);
        r_gain[index] = merged[13:0];
      end
      default: begin
      end
    endcase
  endfunction

  // apb driver and monitor

  task automatic apb_start_next();
    apb_cur = apb_q.pop_front();
    apb_cur_done = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_cur.write;
    apb_paddr = apb_cur.addr;
    apb_pwdata = apb_cur.write ? apb_cur.data : rand32();
    apb_pstrb = apb_cur.write ? apb_cur.strb : 4'h0;
    apb_phase = 1;
  endtask

  task automatic apb_drive_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(rand32());
    apb_paddr = 12'(rand32());
    apb_pwdata = rand32();
    apb_pstrb = 4'(rand32());
    apb_phase = 0;
  endtask

  task automatic apb_drive();
    bit previous = presetn;
    pclk_count++;
    presetn = presetn_cmd;
    if (previous === 1'b1 && presetn === 1'b0) begin
      if ($realtime < copy_guard_until)
        bench_error("presetn asserted during a configuration transfer planned as clean");
      mirror_reset();
      st_apb_reset();
      fc_apb_reset($realtime);
      irq_any_until = $realtime + 60.0;
      apb_checks_on = 1'b1;
      low_samples = 0;
    end
    if (previous !== 1'b1 && presetn === 1'b1) begin
      apb_release_time = $realtime;
      since_release = 0;
      st_apb_release($realtime);
    end

    case (apb_phase)
      0: begin
        if (apb_q.size() > 0)
          apb_start_next();
        else
          apb_drive_idle();
      end
      1: begin
        apb_penable = 1'b1;
        apb_phase = 2;
      end
      default: begin
        if (apb_cur_done) begin
          if (apb_q.size() > 0)
            apb_start_next();
          else
            apb_drive_idle();
        end
      end
    endcase

  endtask

  task automatic apb_sample(realtime t);
    bit must_high = 1'b0;
    bit may_high = 1'b0;
    st_settle(t);
    if (presetn !== 1'b1) begin
      low_samples++;
      hold_len = 0;
      if (apb_checks_on && apb_pready !== 1'b0)
        fail("APB_PREADY high while presetn is asserted");
      if (apb_checks_on && low_samples > 6 && irq !== 1'b0)
        fail("IRQ high while presetn has been asserted for 6 cycles");
      return;
    end
    since_release++;
    if (apb_checks_on && since_release <= 4 && apb_pready !== 1'b0)
      fail($sformatf("APB_PREADY high %0d pclk edges after presetn release, before the reset pipeline can have released", since_release - 1));

    // configuration transfer holds
    if (apb_checks_on && since_release > 4) begin
      if (apb_pready !== 1'b1) begin
        if (hold_len == 0 && since_release > 40) begin
          holds_seen++;
          if (t - port_fs_time > 600.0)
            fail("APB bus held with no frame start in the last 600 ns");
        end
        hold_len++;
        if (hold_len > longest_hold && since_release > 40)
          longest_hold = hold_len;
        if (hold_len == MAX_HOLD_CYCLES + 1)
          fail($sformatf("APB bus held for more than %0d pclk cycles", MAX_HOLD_CYCLES));
        if (pix_in_reset && t - pix_reset_time > 200.0 && since_release > 40)
          fail("APB bus still held 200 ns into a pixel-domain reset");
      end else begin
        if (hold_len != 0)
          hold_end_time = t;
        hold_len = 0;
      end
    end

    // transfer completing on the next rising edge
    if (apb_phase == 2 && !apb_cur_done && apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (apb_checks_on && apb_pwrite)
        apply_write(apb_paddr, apb_pwdata, apb_pstrb, apb_pslverr, t + PCLK_PERIOD / 4.0);
      else if (apb_checks_on)
        check_read(apb_paddr, apb_prdata, apb_pslverr, t + PCLK_PERIOD / 4.0);
      apb_result[apb_cur.id] = apb_prdata;
      apb_result_error[apb_cur.id] = apb_pslverr;
      apb_result_time[apb_cur.id] = t + PCLK_PERIOD / 4.0;
      apb_cur_done = 1'b1;
      apb_completed = apb_cur.id;
    end

    // interrupt
    if (apb_checks_on && since_release > 6 && t > irq_any_until) begin
      for (int b = 0; b < 4; b++) begin
        if (r_irq_en[b]) begin
          if (!st_lo[b] && t > st_dead[b] + 25.0)
            must_high = 1'b1;
          else if (st_hi[b])
            may_high = 1'b1;
        end
      end
      if (must_high && irq !== 1'b1)
        fail($sformatf("IRQ low with STATUS events enabled (IRQ_EN 0x%0h)", r_irq_en));
      if (!must_high && !may_high && irq !== 1'b0)
        fail($sformatf("IRQ high with no enabled STATUS bit set (IRQ_EN 0x%0h)", r_irq_en));
    end
  endtask


  function automatic int apb_push(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    apb_request_t r;
    apb_issued++;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.id = apb_issued;
    apb_q.push_back(r);
    return apb_issued;
  endfunction

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    int id = apb_push(1'b1, addr, data, strb);
    while (apb_completed < id)
      @(apb_tick);
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    int id = apb_push(1'b0, addr, 32'd0, 4'h0);
    while (apb_completed < id)
      @(apb_tick);
    data = apb_result[id];
  endtask

  task automatic apb_read_check(bit [11:0] addr);
    bit [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic apb_wait_quiet();
    while (apb_completed != apb_issued)
      @(apb_tick);
  endtask

  // pixel driver and monitor, run on each falling edge of pix_clk
  // inputs driven here are sampled on the next rising edge, and the outputs read here belong to the same cycle

  function automatic bit outputs_differ(int k);
    if (vout_de !== models[k].out_de || vout_hsync !== models[k].out_hsync || vout_vsync !== models[k].out_vsync)
      return 1'b1;
    if (models[k].out_known && (vout_pix0 !== models[k].out_pix0 || vout_pix1 !== models[k].out_pix1))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic string describe_difference(irc_model m);
    if (vout_de !== m.out_de)
      return $sformatf("vout_de expected %0b got %0b", m.out_de, vout_de);
    if (vout_hsync !== m.out_hsync)
      return $sformatf("vout_hsync expected %0b got %0b", m.out_hsync, vout_hsync);
    if (vout_vsync !== m.out_vsync)
      return $sformatf("vout_vsync expected %0b got %0b", m.out_vsync, vout_vsync);
    if (vout_pix0 !== m.out_pix0)
      return $sformatf("vout_pix0 expected %h got %h", m.out_pix0, vout_pix0);
    return $sformatf("vout_pix1 expected %h got %h", m.out_pix1, vout_pix1);
  endfunction

  function automatic string where_now(irc_model m);
    return $sformatf("cycle %0d (frame %0d, frame cycle %0d, input line %0d)", pix_cycle, frames_since_reset, m.frame_cycle(), line_in_frame);
  endfunction

  function automatic void report_mismatch(string message);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void resolve_ambiguity();
    int other = 1 - primary;
    if (!ambiguous)
      return;
    ambiguous = 1'b0;
    if (amb_miss[primary] == 0 && amb_miss[other] == 0) begin
      last_outcome = 3;
    end else if (amb_miss[primary] == 0) begin
      last_outcome = 1;
    end else if (amb_miss[other] == 0) begin
      last_outcome = 2;
      primary = other;
    end else begin
      last_outcome = 4;
      report_mismatch($sformatf("output matches neither the old nor the new configuration; with the new: %s; with the old: %s", amb_first[primary], amb_first[other]));
    end
  endfunction

  function automatic void load_models(irc_config_t cfg);
    models[0].load_config(cfg);
    model_cfg[0] = cfg;
    if (dual) begin
      models[1].load_config(cfg);
      model_cfg[1] = cfg;
    end
  endfunction

  function automatic void frame_start_hook();
    realtime t = $realtime;
    int plan = fs_plan;
    int other = 1 - primary;
    fs_plan = FS_COPY;
    resolve_ambiguity();
    frames_since_reset++;
    last_fs_time = t;
    case (plan)
      FS_COPY: begin
        if (presetn !== 1'b1 || t < apb_release_time + 500.0)
          bench_error("frame start planned as a clean transfer while the APB side is in reset");
        if (t < pix_release_time + 600.0)
          bench_error("frame start planned as a clean transfer right after a pixel reset");
        if (!r_ctrl[4])
          load_models(mirror_config());
        fc_capture(32'(frames_since_reset), t, 1'b1);
        copy_guard_until = t + 400.0;
      end
      FS_NO_COPY: begin
        xm_pending = 1'b1;
        xm_cycle = pix_cycle + 256 + 8;
        xm_certain = 1'b1;
      end
      default: begin
        if (!dual)
          bench_error("an open transfer outcome needs two models");
        else begin
          models[other].load_config(model_cfg[primary]);
          model_cfg[other] = model_cfg[primary];
          models[primary].load_config(mirror_config());
          model_cfg[primary] = mirror_config();
          ambiguous = 1'b1;
          either_open_until = t + 200.0 * period_ns;
          amb_miss[0] = 0;
          amb_miss[1] = 0;
          amb_first[0] = "";
          amb_first[1] = "";
        end
        fc_ok.push_back(32'(frames_since_reset));
        fc_final_known = 1'b0;
        fc_dead = t + 2000.0;
        xm_pending = 1'b1;
        xm_cycle = pix_cycle + 256 + 8;
        xm_certain = 1'b0;
      end
    endcase
  endfunction

  function automatic void event_hook();
    realtime t = $realtime;
    if (models[primary].seq_done_count != seen_done) begin
      seen_done = models[primary].seq_done_count;
      st_event(ST_DONE, t, 1'b1);
    end
    if (models[primary].seq_abandoned_count != seen_abandoned) begin
      seen_abandoned = models[primary].seq_abandoned_count;
      st_event(ST_ABANDONED, t, 1'b1);
    end
    if (models[primary].geom_error_count != seen_geom) begin
      seen_geom = models[primary].geom_error_count;
      st_event(ST_GEOM, t, 1'b1);
    end
    if (xm_pending && pix_cycle >= xm_cycle) begin
      xm_pending = 1'b0;
      st_event(ST_MISSED, t, xm_certain);
    end
  endfunction

  function automatic void models_reset();
    models[0].reset_pixel();
    model_cfg[0] = reset_config(curve_points);
    if (dual) begin
      models[1].reset_pixel();
      model_cfg[1] = reset_config(curve_points);
    end
    seen_done = models[primary].seq_done_count;
    seen_abandoned = models[primary].seq_abandoned_count;
    seen_geom = models[primary].geom_error_count;
    frames_since_reset = 0;
    line_in_frame = -1;
  endfunction

  function automatic void models_step(bit de, bit hs, bit vs, bit [35:0] p0, bit [35:0] p1);
    models[0].step(de, hs, vs, p0, p1);
    if (dual)
      models[1].step(de, hs, vs, p0, p1);
    if (ambiguous) begin
      for (int k = 0; k < 2; k++) begin
        if (outputs_differ(k)) begin
          if (amb_miss[k] == 0)
            amb_first[k] = {where_now(models[k]), ": ", describe_difference(models[k])};
          amb_miss[k]++;
        end
      end
      if (amb_miss[0] != 0 && amb_miss[1] != 0) begin
        // neither outcome fits: report now rather than at the next frame start
        resolve_ambiguity();
      end
    end else if (outputs_differ(primary)) begin
      report_mismatch({where_now(models[primary]), ": ", describe_difference(models[primary])});
    end
    if (models[primary].out_de && models[primary].out_known)
      pairs_checked++;
    else if (models[primary].out_de)
      pairs_open++;
    if (models[primary].frame_start_now)
      -> frame_start_event;
    event_hook();
  endfunction

  // kept out of the per-cycle code, whose locals are built every cycle
  always @(frame_start_event) frame_start_hook();

  // a write that lands after the frame start but before the acknowledge is part of the new configuration
  always @(reload_event) begin
    if (ambiguous) begin
      models[primary].load_config(mirror_config());
      model_cfg[primary] = mirror_config();
    end
  end

  always @(models_reset_event) begin
    models_reset();
    models_on = 1'b1;
  end

  task automatic gen_next(output bit de, output bit hs, output bit vs, output bit [35:0] p0, output bit [35:0] p1);
    segment_t s;
    int x;
    de = 1'b0;
    hs = 1'b0;
    vs = 1'b0;
    p0 = {4'(rand32()), rand32()};
    p1 = {4'(rand32()), rand32()};
    if (pix_reset_left > 0) begin
      if (pix_reset_traffic && pix_reset_left > 8) begin
        de = rand32() % 3 != 0;
        hs = rand32() % 7 == 0;
        vs = rand32() % 5 == 0;
      end
      return;
    end
    if (pix_idle_left > 0) begin
      pix_idle_left--;

      // the port ignores its first samples after the release
      if (pix_closed_left > 0) begin
        de = 1'(rand32());
        hs = 1'(rand32());
        vs = 1'(rand32());
      end
      return;
    end
    if (seg_q.size() == 0) begin
      if (gen_busy)
        -> stream_idle_event;
      gen_busy = 1'b0;
      return;
    end
    s = seg_q[0];
    if (seg_pos == 0 && s.mark != 0) begin
      gen_mark = s.mark;
      gen_mark_cycle = pix_cycle;
      -> mark_event;
    end
    de = s.de;
    hs = s.hs;
    vs = s.vs;
    if (s.de) begin
      x = 2 * (s.x0 + seg_pos);
      p0 = pixel_value(s.content, s.frame, s.y, x);
      p1 = pixel_value(s.content, s.frame, s.y, x + 1);
    end
    seg_pos++;
    if (seg_pos >= s.cycles) begin
      seg_pos = 0;
      void'(seg_q.pop_front());
      if (seg_q.size() == 0) begin
        gen_busy = 1'b0;
        -> stream_idle_event;
      end
    end
  endtask

  task automatic pixel_cycle();
    bit previous_reset_n = pix_rst_n;
    bit de;
    bit hs;
    bit vs;
    bit [35:0] p0;
    bit [35:0] p1;
    pix_cycle++;

    // reset pin
    if (pix_reset_request > 0) begin
      pix_reset_left = pix_reset_request;
      pix_reset_request = 0;
      seg_q.delete();
      seg_pos = 0;
      if (gen_busy)
        -> stream_idle_event;
      gen_busy = 1'b0;
    end
    if (pix_reset_left > 0) begin
      pix_rst_n = 1'b0;
      pix_reset_left--;
      if (pix_reset_left == 0)
        pix_idle_left = RELEASE_IDLE;
    end else begin
      pix_rst_n = 1'b1;
    end
    if (previous_reset_n === 1'b1 && pix_rst_n === 1'b0) begin
      pix_in_reset = 1'b1;
      pix_reset_time = $realtime;
      pix_checks_on = 1'b1;
      st_pixel_reset($realtime);
      xm_pending = 1'b0;
      if ($realtime < last_fs_time + 400.0) begin
        fc_final_known = 1'b0;
        fc_dead = $realtime + 2000.0;
      end
      copy_guard_until = -1.0;
    end
    if (previous_reset_n !== 1'b1 && pix_rst_n === 1'b1) begin
      pix_in_reset = 1'b0;
      pix_release_time = $realtime;
      pix_closed_left = CLOSED_EDGES;
      -> pix_release_event;
    end

    gen_next(de, hs, vs, p0, p1);
    if (pix_release_time > $realtime - RELEASE_IDLE * period_ns && (de || vs || hs) && pix_rst_n && pix_closed_left == 0)
      bench_error("pixel traffic within the idle time after a pixel reset");
    vin_de = de;
    vin_hsync = hs;
    vin_vsync = vs;
    vin_pix0 = p0;
    vin_pix1 = p1;

    if (pix_rst_n && pix_closed_left == 0 && vs && !last_vin_vsync) begin
      port_fs_time = $realtime;
      line_in_frame = -1;
    end
    last_vin_vsync = (pix_rst_n && pix_closed_left == 0) ? vs : 1'b0;
    if (de && !prev_vin_de && pix_closed_left == 0)
      line_in_frame++;
    prev_vin_de = de && pix_closed_left == 0;

    // outputs of this cycle
    if (pix_checks_on && previous_reset_n === 1'b0) begin
      if (vout_de !== 1'b0 || vout_hsync !== 1'b0 || vout_vsync !== 1'b0 || vout_pix0 !== 30'd0 || vout_pix1 !== 30'd0)
        report_mismatch($sformatf("cycle %0d: vout_* not zero while pix_rst_n is asserted (de %b hs %b vs %b pix0 %h pix1 %h)", pix_cycle, vout_de, vout_hsync, vout_vsync, vout_pix0, vout_pix1));
    end
    if (pix_checks_on && vout_de === 1'b0 && (vout_pix0 !== 30'd0 || vout_pix1 !== 30'd0))
      report_mismatch($sformatf("cycle %0d: vout_pix not zero with vout_de low (pix0 %h pix1 %h)", pix_cycle, vout_pix0, vout_pix1));

    if (models_on) begin
      // the port is closed in the cycle in which the reset asserts and for the first samples after the release
      if (pix_rst_n === 1'b1 && pix_closed_left == 0)
        models_step(de, hs, vs, p0, p1);
      else
        models_step(1'b0, 1'b0, 1'b0, p0, p1);
      if (pix_rst_n !== 1'b1) begin
        models_on = 1'b0;
        models_reset_pending = 1'b0;
        if (ambiguous)
          resolve_ambiguity();
      end
    end else if (models_ready && pix_rst_n === 1'b1 && !models_reset_pending) begin
      // the models start with the next cycle; this one has idle input and a cleared output
      models_reset_pending = 1'b1;
      -> models_reset_event;
    end else if (pix_checks_on && !models_ready && pix_rst_n === 1'b1) begin
      if (vout_de !== 1'b0 || vout_hsync !== 1'b0 || vout_vsync !== 1'b0)
        report_mismatch($sformatf("cycle %0d: output syncs move with idle input after reset", pix_cycle));
    end

    // figures
    if (meas_on) begin
      if (de) begin
        meas_in_de++;
        if (!prev_vin_de_meas)
          meas_in_lines++;
        if (meas_first_in < 0)
          meas_first_in = pix_cycle;
      end
      if (vout_de === 1'b1) begin
        meas_out_de++;
        if (!prev_out_de)
          meas_out_lines++;
        if (meas_first_out < 0)
          meas_first_out = pix_cycle;
      end
    end
    prev_vin_de_meas = de;
    prev_out_de = vout_de === 1'b1;
    if (pix_closed_left > 0)
      pix_closed_left--;
    -> pix_tick;
  endtask


  // waits

  task automatic wait_mark(int mark);
    while (gen_mark < mark)
      @(mark_event);
    @(pix_tick);
  endtask

  task automatic wait_stream_done();
    while (gen_busy)
      @(stream_idle_event);
    repeat (2) @(pix_tick);
  endtask

  task automatic wait_pix(int cycles);
    repeat (cycles) @(pix_tick);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(apb_tick);
  endtask

  task automatic pixel_reset(real length_ns, bit traffic = 1'b0);
    int cycles = int'($ceil(length_ns / period_ns));
    @(pix_tick);
    pix_reset_traffic = traffic;
    pix_reset_request = cycles;
    @(pix_tick);
    while (pix_reset_left != 0 || pix_reset_request != 0)
      @(pix_tick);
  endtask

  task automatic apb_reset(int pclk_cycles);
    @(apb_tick);
    presetn_cmd = 1'b0;
    wait_pclk(pclk_cycles);
    presetn_cmd = 1'b1;
    @(apb_tick);
  endtask

  task automatic wait_apb_up();
    @(apb_tick);
    while (!(presetn === 1'b1 && apb_pready === 1'b1))
      @(apb_tick);
  endtask

  // register programming

  task automatic write_config(bit [4:0] ctrl, bit [7:0] decay, bit [8:0] w_centre, bit [8:0] w_edge, bit [8:0] w_corner, bit [4:0] leak);
    apb_write(A_DECAY, {24'd0, decay});
    apb_write(A_W_CENTRE, {23'd0, w_centre});
    apb_write(A_W_EDGE, {23'd0, w_edge});
    apb_write(A_W_CORNER, {23'd0, w_corner});
    apb_write(A_LEAK, {27'd0, leak});
    apb_write(A_CTRL, {27'd0, ctrl});
  endtask

  // curve shapes: 0 rising, 1 rising with a knee, 2 falling, 3 full range with flat ends
  function automatic int heat_shape(int shape, int i);
    int last = curve_points - 1;
    case (shape)
      0: return (65535 * i) / last;
      1: return (i < last / 2) ? (8000 * i) / (last / 2) : 8000 + (57535 * (i - last / 2)) / (last - last / 2);
      2: return 65535 - (65535 * i) / last;
      default: return (i == 0) ? 0 : ((i >= last - 1) ? 65535 : int'(mix(i + 3) % 65536));
    endcase
  endfunction

  function automatic int gain_shape(int shape, int i);
    int last = curve_points - 1;
    int value;
    case (shape)
      0: return 6000 + (6000 * i) / last + int'(mix(i + 101) % 700);
      1: return 12000 - (7000 * i) / last;
      2: return (i <= 1) ? 0 : ((i >= last - 1) ? 16383 : int'(mix(i + 7) % 16384));
      default: begin
        // zig-zag, with the low bits clear on even points and set on odd ones, so that a stuck bit shows
        value = 8192 + ((i % 2 == 0) ? 1500 : -1500) + int'(mix(i + 41) % 256) - 128;
        return (i % 2 == 0) ? (value & ~15) : (value | 15);
      end
    endcase
  endfunction

  task automatic write_heat_curve(int shape, int first = 0, int last = -1);
    if (last < 0)
      last = curve_points - 1;
    for (int i = first; i <= last; i++)
      apb_write(A_HEAT + 12'(4 * i), 32'(heat_shape(shape, i)));
  endtask

  task automatic write_gain_curve(int shape, int first = 0, int last = -1);
    if (last < 0)
      last = curve_points - 1;
    for (int i = first; i <= last; i++)
      apb_write(A_GAIN + 12'(4 * i), 32'(gain_shape(shape, i)));
  endtask

  task automatic read_all_registers();
    apb_read_check(A_ID);
    apb_read_check(A_CTRL);
    apb_read_check(A_STATUS);
    apb_read_check(A_IRQ_EN);
    apb_read_check(A_DECAY);
    apb_read_check(A_W_CENTRE);
    apb_read_check(A_W_EDGE);
    apb_read_check(A_W_CORNER);
    apb_read_check(A_LEAK);
    apb_read_check(A_FRAME_COUNT);
    for (int i = 0; i < curve_points; i++) begin
      apb_read_check(A_HEAT + 12'(4 * i));
      apb_read_check(A_GAIN + 12'(4 * i));
    end
  endtask

  task automatic read_status(output bit [31:0] value);
    apb_read(A_STATUS, value);
  endtask

  // waits until every status event has settled, then reads STATUS against the record
  task automatic settle_status();
    #(STATUS_LATENCY + 50.0);
    apb_read_check(A_STATUS);
    apb_read_check(A_FRAME_COUNT);
  endtask

  task automatic expect_status(int b, bit value, string what);
    bit [31:0] data;
    #(STATUS_LATENCY + 50.0);
    read_status(data);
    if (data[b] != value)
      fail($sformatf("%s: STATUS bit %0d reads %0b, expected %0b", what, b, data[b], value));
  endtask

  // reset and identification

  task automatic start_models();
    bit [31:0] id;
    apb_read(A_ID, id);
    curve_points = int'(id[7:0]);
    if (id[31:8] != 24'h514952 || !(curve_points == 17 || curve_points == 33 || curve_points == 65)) begin
      fail($sformatf("ID register reads 0x%08h: no valid CURVE_POINTS", id));
      curve_points = 33;
    end
    $display("CURVE_POINTS %0d read from the ID register", curve_points);
    mirror_reset();
    models[0] = new(curve_points);
    if (dual)
      models[1] = new(curve_points);
    primary = 0;
    @(pix_tick);
    models_ready = 1'b1;
    while (!models_on)
      @(pix_tick);
  endtask

  task automatic bring_up();
    wait_pix(8);
    wait_apb_up();
    start_models();
  endtask

  // tests

  function automatic real run_length_ns(string name);
    real cycles;
    case (name)
      "workload": cycles = 6.2e6;
      "history": cycles = 17.6e6;
      "extremes": cycles = 11.8e6;
      "geometry": cycles = 11.5e6;
      default: cycles = 1.5e6;
    endcase
    return cycles * period_ns + 3.0e6;
  endfunction

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "reset_pixel": run_reset_pixel();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_handshake": run_reset_handshake();
      "geometry": run_geometry();
      "extremes": run_extremes();
      "history": run_history();
      default: fail({"unknown run name ", test_name});
    endcase
  endtask

  function automatic void expect_count(string what, int got, int expected);
    if (got != expected)
      fail($sformatf("%s: the reference model counts %0d, the run expects %0d", what, got, expected));
  endfunction

  // sustained workload and figures

  task automatic run_workload();
    int first_mark = new_mark();
    int second_mark = new_mark();
    longint first_cycle;
    longint frame_cycles;
    longint pixels_in;
    longint pixels_out;
    int done_before;
    int moved = 0;
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_heat_curve(1);
    write_gain_curve(0);
    write_config(CTRL_COMP | CTRL_DITHER | CTRL_SEQ, 8'd200, 9'd160, 9'd32, 9'd8, 5'd2);
    done_before = models[primary].seq_done_count;

    push_idle(1000);
    push_legal_frame(LEGAL_VBLANK, RICH, 1, first_mark);
    push_idle(64);
    push_legal_frame(LEGAL_VBLANK, RICH, 2, second_mark, 48);
    push_idle(200);

    wait_mark(first_mark);
    first_cycle = gen_mark_cycle;
    meas_on = 1'b1;
    wait_mark(second_mark);
    meas_on = 1'b0;
    frame_cycles = gen_mark_cycle - first_cycle;
    pixels_in = 2 * meas_in_de;
    pixels_out = 2 * meas_out_de;
    if (pixels_in != pixels_out)
      fail($sformatf("workload: %0d pixels in, %0d pixels out", pixels_in, pixels_out));
    if (pixels_in != 64'd5120 * 64'd2160 || meas_out_lines != FRAME_LINES || meas_in_lines != FRAME_LINES)
      fail($sformatf("workload: frame measured as %0d pixels, %0d lines in, %0d lines out", pixels_in, meas_in_lines, meas_out_lines));
    if (meas_out_de > 0)
      $display("FIGURE gpixels_per_s %0.4f", real'(pixels_out) / (real'(meas_out_de) * period_ns));
    else
      fail("workload: no output pixels");
    $display("FIGURE frame_gpixels_per_s %0.4f", real'(64'd5120 * 64'd2160) / (real'(frame_cycles) * period_ns));
    $display("FIGURE latency_cycles %0d", meas_first_out - meas_first_in);
    if (meas_first_out - meas_first_in != 6)
      fail($sformatf("workload: latency %0d cycles, the specification gives 6", meas_first_out - meas_first_in));
    $display("workload: frame of %0d cycles, %0d output lines", frame_cycles, meas_out_lines);

    wait_stream_done();
    expect_count("workload sequences completed", models[primary].seq_done_count - done_before, 1);
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++)
        if (models[primary].gain_map(r, c) != 14'd8192)
          moved++;
    $display("workload: %0d of 1728 zone gains away from unity after the sequence", moved);
    if (moved < 100)
      fail("workload: the sequence left the gain map nearly flat");
    expect_status(ST_DONE, 1'b1, "workload sequence completion");
    apb_read_check(A_FRAME_COUNT);

    // a reset of either side must not report the done toggle again
    apb_write(A_STATUS, 32'hF);
    settle_status();
    apb_reset(32);
    wait_apb_up();
    apb_write(A_IRQ_EN, 32'hF);
    settle_status();
    pixel_reset(MIN_RESET_NS);
    settle_status();
    read_all_registers();
  endtask

  // registers

  task automatic run_registers();
    bit [11:0] rw_regs[7] = '{A_CTRL, A_IRQ_EN, A_DECAY, A_W_CENTRE, A_W_EDGE, A_W_CORNER, A_LEAK};
    bit [11:0] unmapped[$];
    bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    int id;
    int geom_before;
    int m1;
    int m2;
    bring_up();
    read_all_registers();

    // every field, all ones, zeros and per-byte strobes
    foreach (rw_regs[r]) begin
      foreach (patterns[p]) begin
        apb_write(rw_regs[r], patterns[p]);
        apb_read_check(rw_regs[r]);
        for (int b = 0; b < 4; b++) begin
          apb_write(rw_regs[r], ~patterns[p], 4'(1 << b));
          apb_read_check(rw_regs[r]);
        end
      end
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        apb_write(rw_regs[r], 32'(1) << bit_index);
        apb_read_check(rw_regs[r]);
      end
    end

    // leak saturates at 16
    for (int value = 0; value < 32; value++) begin
      apb_write(A_LEAK, 32'(value));
      apb_read_check(A_LEAK);
    end

    // curve points: distinct values, walking ones, strobes
    for (int i = 0; i < curve_points; i++) begin
      apb_write(A_HEAT + 12'(4 * i), mix(i) ^ 32'hFFFF_0000);
      apb_write(A_GAIN + 12'(4 * i), mix(i + 500));
    end
    for (int i = 0; i < curve_points; i++) begin
      apb_read_check(A_HEAT + 12'(4 * i));
      apb_read_check(A_GAIN + 12'(4 * i));
    end
    for (int i = 0; i < curve_points; i += 5) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        apb_write(A_HEAT + 12'(4 * i), 32'(1) << bit_index);
        apb_write(A_GAIN + 12'(4 * i), ~(32'(1) << bit_index));
        apb_read_check(A_HEAT + 12'(4 * i));
        apb_read_check(A_GAIN + 12'(4 * i));
      end
      for (int b = 0; b < 4; b++) begin
        apb_write(A_HEAT + 12'(4 * i), mix(i + b), 4'(1 << b));
        apb_write(A_GAIN + 12'(4 * i), mix(i + b + 9), 4'(1 << b));
        apb_read_check(A_HEAT + 12'(4 * i));
        apb_read_check(A_GAIN + 12'(4 * i));
      end
    end

    // read-only registers ignore writes without an error
    apb_write(A_ID, 32'hFFFF_FFFF);
    apb_write(A_FRAME_COUNT, 32'hFFFF_FFFF);
    apb_read_check(A_ID);
    apb_read_check(A_FRAME_COUNT);

    // unmapped addresses answer with an error and change nothing
    unmapped = '{12'h028, 12'h02C, 12'h100, 12'h3FC, 12'h7FC, 12'hBFC, 12'hC00, 12'hFFC};
    unmapped.push_back(A_HEAT + 12'(4 * curve_points));
    unmapped.push_back(A_GAIN + 12'(4 * curve_points));
    if (curve_points < 65) begin
      unmapped.push_back(A_HEAT + 12'(4 * 64));
      unmapped.push_back(A_GAIN + 12'(4 * 64));
    end
    foreach (unmapped[u]) begin
      apb_read_check(unmapped[u]);
      apb_write(unmapped[u], 32'hFFFF_FFFF);
      apb_read_check(unmapped[u] | 12'h003);
    end
    read_all_registers();

    // address bits 1:0 are ignored
    apb_write(A_DECAY | 12'h003, 32'h0000_0077);
    apb_read_check(A_DECAY | 12'h001);
    apb_read_check(A_DECAY | 12'h002);
    apb_write(A_W_EDGE | 12'h002, 32'h0000_0123);
    apb_read_check(A_W_EDGE);

    // back-to-back transfers
    for (int i = 0; i < curve_points; i++)
      id = apb_push(1'b1, A_GAIN + 12'(4 * i), 32'(gain_shape(3, i)), 4'hF);
    for (int i = 0; i < curve_points; i++)
      id = apb_push(1'b0, A_GAIN + 12'(4 * i), 32'd0, 4'h0);
    id = apb_push(1'b1, A_CTRL, 32'h0000_0003, 4'hF);
    id = apb_push(1'b0, A_CTRL, 32'd0, 4'h0);
    apb_wait_quiet();

    // status, write one to clear, interrupt enables
    geom_before = models[primary].geom_error_count;
    apb_write(A_IRQ_EN, 32'h0);
    push_idle(700);
    push_frame(3, 40, 40, 300, NOISE, 1);
    push_frame(3, 40, 40, 300, NOISE, 2);
    push_idle(400);
    wait_stream_done();
    expect_count("short frame geometry errors", models[primary].geom_error_count - geom_before, 1);
    expect_status(ST_GEOM, 1'b1, "geometry error after a short frame");
    if (irq !== 1'b0)
      fail("IRQ high with IRQ_EN clear");
    for (int b = 0; b < 4; b++) begin
      apb_write(A_IRQ_EN, 32'(1) << b);
      wait_pclk(3);
      if (irq !== (b == ST_GEOM))
        fail($sformatf("IRQ %0b with IRQ_EN 0x%0h and only GEOM_ERROR set", irq, 1 << b));
    end
    apb_write(A_IRQ_EN, 32'hF);
    apb_write(A_STATUS, 32'h0000_0008, 4'hE);
    expect_status(ST_GEOM, 1'b1, "write one to clear without byte strobe 0");
    apb_write(A_STATUS, 32'hFFFF_FFF7);
    expect_status(ST_GEOM, 1'b1, "write of zero to the set bit");
    apb_write(A_STATUS, 32'h0000_0008);
    expect_status(ST_GEOM, 1'b0, "write one to clear");
    wait_pclk(3);
    if (irq !== 1'b0)
      fail("IRQ stays high after STATUS was cleared");

    // every bit clears independently
    m1 = new_mark();
    push_idle(700);
    push_frame(3, 40, 40, 300, NOISE, 3, m1);
    push_frame(3, 40, 40, 300, NOISE, 4);
    push_idle(400);
    wait_stream_done();
    apb_write(A_STATUS, 32'h0000_0007);
    expect_status(ST_GEOM, 1'b1, "write one to clear of the other bits");
    apb_write(A_STATUS, 32'h0000_00F8);
    expect_status(ST_GEOM, 1'b0, "write one to clear");
    apb_read_check(A_FRAME_COUNT);

    // pclk stopped across a frame start: missed transfer, old shadows kept, then write one to clear
    m2 = new_mark();
    apb_write(A_IRQ_EN, 32'h4);
    apb_write(A_CTRL, {27'd0, CTRL_COMP});
    push_idle(600);
    push_idle(100, m2);
    push_frame(3, 40, 40, 300, NOISE, 5);
    push_frame(3, 40, 40, 300, NOISE, 6);
    push_idle(400);
    wait_mark(m2);
    fs_plan = FS_NO_COPY;
    pclk_run = 1'b0;
    wait_pix(500);
    pclk_run = 1'b1;
    wait_stream_done();
    expect_status(ST_MISSED, 1'b1, "frame start with pclk stopped");
    wait_pclk(3);
    if (irq !== 1'b1)
      fail("IRQ low with XFER_MISSED set and enabled");
    apb_write(A_STATUS, 32'h0000_0004);
    expect_status(ST_MISSED, 1'b0, "write one to clear of XFER_MISSED");
    wait_pclk(3);
    if (irq !== 1'b0)
      fail("IRQ stays high after XFER_MISSED was cleared");
    apb_read_check(A_FRAME_COUNT);
    read_all_registers();

    // status event pairs
    status_pairs();
  endtask

  // pixel-domain reset alone

  task automatic run_reset_pixel();
    int mid_mark = new_mark();
    int blank_mark = new_mark();
    int burst_mark = new_mark();
    int id;
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_heat_curve(0);
    write_gain_curve(1);
    write_config(CTRL_COMP | CTRL_SEQ, 8'd90, 9'd200, 9'd10, 9'd4, 5'd3);

    // shadows loaded, one geometry error reported
    push_idle(700);
    push_frame(6, 300, 40, 300, NOISE, 1);
    push_frame(20, LINE_PAIRS, 40, 300, NOISE, 2, 0, mid_mark, 5);
    wait_mark(mid_mark);
    wait_pix(1000);

    // in mid-line, with traffic during the reset, at the minimum length; APB access in the first cycle after
    fork
      pixel_reset(MIN_RESET_NS, 1'b1);
      begin
        @(pix_release_event);
        apb_read_check(A_STATUS);
        apb_read_check(A_FRAME_COUNT);
      end
    join
    settle_status();
    read_all_registers();

    // partial frame after the reset runs on the reset shadows, then a frame start loads the registers
    push_idle(700);
    for (int y = 0; y < 4; y++)
      push_line(y, 600, 40, NOISE, 3);
    push_frame(4, 600, 40, 300, NOISE, 4);
    push_frame(4, 600, 40, 2000, NOISE, 5, blank_mark);
    wait_mark(blank_mark);
    wait_pix(900);

    // in vertical blanking with the APB idle
    pixel_reset(MIN_RESET_NS);
    settle_status();
    read_all_registers();

    // held across a frame start, with traffic
    pixel_reset(1500.0, 1'b1);
    push_idle(700);
    push_frame(4, 600, 40, 300, NOISE, 6);
    push_frame(4, 600, 40, 300, NOISE, 7);
    push_idle(200);
    wait_stream_done();
    settle_status();

    // odd number of geometry toggles, cleared, then a pixel reset: nothing new may appear
    if (models[primary].geom_error_count % 2 == 0)
      fail("reset_pixel: the geometry error toggle is not at 1 before the reset");
    apb_write(A_STATUS, 32'hF);
    settle_status();
    pixel_reset(MIN_RESET_NS);
    settle_status();

    // during a stream of APB transfers
    push_idle(700);
    push_frame(10, 600, 40, 300, NOISE, 8, 0, burst_mark, 3);
    wait_mark(burst_mark);
    for (int i = 0; i < 40; i++)
      id = apb_push(1'b0, A_GAIN + 12'(4 * (i % curve_points)), 32'd0, 4'h0);
    wait_pix(200);
    pixel_reset(MIN_RESET_NS, 1'b1);
    apb_wait_quiet();
    settle_status();
    push_idle(700);
    push_frame(4, 600, 40, 300, NOISE, 9);
    push_frame(2, 600, 40, 300, NOISE, 10);
    push_idle(200);
    wait_stream_done();
    settle_status();
    read_all_registers();

    // pixel reset before a grant
    count_reset();
  endtask

  // APB reset alone

  task automatic run_reset_apb();
    int line_mark = new_mark();
    int before_mark = new_mark();
    int after_mark = new_mark();
    int id;
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_heat_curve(2);
    write_gain_curve(0);
    write_config(CTRL_COMP | CTRL_SEQ, 8'd33, 9'd128, 9'd32, 9'd0, 5'd5);

    push_idle(700);
    push_frame(4, 300, 40, 300, NOISE, 1);
    push_frame(30, LINE_PAIRS, 40, 300, NOISE, 2, 0, line_mark, 4);
    wait_mark(line_mark);

    // mid-traffic at the minimum length, with reads in flight
    for (int i = 0; i < 20; i++)
      id = apb_push(1'b0, A_HEAT + 12'(4 * i), 32'd0, 4'h0);
    wait_pclk(7);
    apb_reset(32);
    apb_wait_quiet();
    read_all_registers();
    settle_status();

    // a write held in its access phase across the release must land after the register file leaves reset
    @(apb_tick);
    presetn_cmd = 1'b0;
    id = apb_push(1'b1, A_DECAY, 32'h0000_005A, 4'hF);
    wait_pclk(32);
    presetn_cmd = 1'b1;
    apb_wait_quiet();
    if (apb_result_time[id] < apb_release_time)
      fail("write held across the APB reset completed before the release");
    apb_read_check(A_DECAY);
    read_all_registers();

    // access in the first cycle after the reset ends
    @(apb_tick);
    presetn_cmd = 1'b0;
    wait_pclk(32);
    presetn_cmd = 1'b1;
    id = apb_push(1'b0, A_CTRL, 32'd0, 4'h0);
    apb_wait_quiet();
    apb_read_check(A_ID);
    wait_stream_done();

    // held across a frame start: no copy, no change in mid-frame, no report
    apb_write(A_IRQ_EN, 32'hF);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_SEQ});
    push_idle(700);
    push_frame(3, 300, 40, 300, NOISE, 3);
    push_idle(500, before_mark);
    push_frame(12, 600, 40, 300, NOISE, 4, 0, after_mark, 2);
    wait_mark(before_mark);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_DITHER | CTRL_SEQ});
    @(apb_tick);
    fs_plan = FS_NO_COPY;
    presetn_cmd = 1'b0;
    wait_mark(after_mark);
    wait_pclk(5);
    presetn_cmd = 1'b1;
    wait_apb_up();
    apb_write(A_IRQ_EN, 32'hF);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_DITHER | CTRL_SEQ});
    wait_stream_done();
    settle_status();
    push_idle(700);
    push_frame(3, 300, 40, 300, NOISE, 5);
    push_frame(3, 300, 40, 300, NOISE, 6);
    push_idle(300);
    wait_stream_done();
    settle_status();

    // geometry error toggle at 1 through an APB reset in idle time: nothing may be reported
    if (models[primary].geom_error_count % 2 == 0) begin
      push_frame(3, 300, 40, 300, NOISE, 7);
      push_idle(300);
      wait_stream_done();
    end
    if (models[primary].geom_error_count % 2 == 0)
      fail("reset_apb: the geometry error toggle is not at 1 before the reset");
    settle_status();
    apb_reset(32);
    wait_apb_up();
    apb_write(A_IRQ_EN, 32'hF);
    settle_status();
    read_all_registers();
  endtask

  // both resets, alone and together, from a random start

  task automatic run_reset_both();
    int kind;
    int length_pclk;
    int mark;
    int id;
    real offset;
    // random traffic before any reset: no output is judged yet
    for (int i = 0; i < 12; i++) begin
      push_seg(rand_range(20, 200), 1'(rand32()), 1'(rand32()), rand32() % 4 == 0, rand_range(0, 2000), 0, NOISE, i, 0);
      push_idle(rand_range(1, 50));
    end
    #(real'(rand_range(300, 2000)));

    // both asserted at the minimum length, the pixel side first or second by a few ns
    offset = real'(rand_range(0, 30));
    fork
      begin
        #(offset);
        pixel_reset(MIN_RESET_NS);
      end
      begin
        apb_reset(32);
      end
    join
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_heat_curve(rand_range(0, 3));
    write_gain_curve(rand_range(0, 3));
    write_config(5'(rand32()) & 5'b00111, 8'(rand32()), 9'(rand32()), 9'(rand32()), 9'(rand32()), 5'(rand_range(0, 16)));
    read_all_registers();

    for (int iteration = 0; iteration < 10; iteration++) begin
      kind = rand_range(0, 2);
      length_pclk = (rand32() % 2 == 0) ? 32 : rand_range(32, 80);
      mark = new_mark();
      push_idle(700);
      push_frame(8, rand_range(40, 600), rand_range(32, 80), rand_range(300, 900), NOISE, 20 + iteration, 0, mark, 2);
      push_idle(200);
      wait_mark(mark);
      wait_pix(rand_range(0, 1500));
      if (rand32() % 2 == 0) begin
        for (int i = 0; i < 12; i++)
          id = apb_push(1'(rand32()), A_GAIN + 12'(4 * (i % curve_points)), 32'(gain_shape(0, i % curve_points)), 4'hF);
      end
      $display("reset_both: iteration %0d, %s reset of %0d ns", iteration, kind == 0 ? "pixel" : (kind == 1 ? "APB" : "pixel and APB"), length_pclk * 10);
      case (kind)
        0: pixel_reset(real'(length_pclk) * PCLK_PERIOD, 1'(rand32()));
        1: apb_reset(length_pclk);
        default: begin
          fork
            pixel_reset(real'(length_pclk) * PCLK_PERIOD, 1'(rand32()));
            apb_reset(length_pclk);
          join
        end
      endcase
      apb_wait_quiet();
      wait_apb_up();
      apb_write(A_IRQ_EN, 32'hF);
      if (rand32() % 2 == 0)
        apb_write(A_CTRL, {27'd0, 5'(rand32()) & 5'b00111});
      wait_stream_done();
      #(600.0);
      settle_status();
      apb_read_check(A_CTRL);
      apb_read_check(A_GAIN + 12'(4 * rand_range(0, curve_points - 1)));
    end
    push_idle(700);
    push_frame(3, 300, 40, 300, NOISE, 40);
    push_frame(3, 300, 40, 300, NOISE, 41);
    push_idle(300);
    wait_stream_done();
    settle_status();
    read_all_registers();
  endtask

  // resets swept over the cycles of a configuration transfer

  task automatic run_reset_handshake();
    int fs_mark;
    int prep_mark;
    int test_mark;
    realtime assert_time;
    realtime release_time;
    realtime fs_time;
    int copied = 0;
    int kept = 0;
    int open_count = 0;
    int id;
    dual = 1'b1;
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_config(CTRL_COMP | CTRL_SEQ, 8'd10, 9'd256, 9'd0, 9'd0, 5'd0);

    // pixel reset in each cycle of the transfer; the frame before is always the partial one after reset
    for (int k = 0; k <= 160; k++) begin
      fs_mark = new_mark();
      push_idle(700);
      push_frame(2, 300, 40, 400, NOISE, k, fs_mark);
      wait_mark(fs_mark);
      wait_pix(k);
      pixel_reset(MIN_RESET_NS);
      push_idle(100);
      for (int y = 0; y < 2; y++)
        push_line(y, 200, 40, NOISE, 1000 + k);
      wait_stream_done();
      if (k % 8 == 0 || k < 100)
        settle_status();
    end
    settle_status();

    // APB reset in each cycle of the transfer, at every pixel-cycle phase of pclk
    for (int j = -6; j <= 14; j++) begin
      for (int phase = 0; phase < 10; phase++) begin
        prep_mark = new_mark();
        test_mark = new_mark();
        apb_write(A_IRQ_EN, 32'hF);
        apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_SEQ});
        #(600.0);
        push_idle(100);
        push_frame(2, 300, 40, 400, NOISE, 1, prep_mark);
        push_idle(200 + phase, test_mark);
        push_frame(2, 300, 40, 400, NOISE, 2);
        push_idle(100);
        wait_mark(prep_mark);
        if (ambiguous)
          bench_error("transfer outcome still open at the next frame start");
        if (last_outcome == 4)
          open_count++;
        wait_pix(500);
        apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_DITHER | CTRL_SEQ});
        wait_mark(test_mark);
        fs_plan = FS_EITHER;
        fs_time = $realtime + real'(200 + phase) * period_ns;
        // j = -6: held from 200 ns before the frame start to well past the acknowledge window
        if (j > -6)
          #(real'(200 + phase) * period_ns + real'(j) * PCLK_PERIOD - 10.0);
        else
          #(real'(200 + phase) * period_ns - 200.0);
        @(apb_tick);
        presetn_cmd = 1'b0;
        assert_time = $realtime;
        wait_pclk((j > -6) ? 32 : 80);
        presetn_cmd = 1'b1;
        release_time = $realtime;
        wait_apb_up();
        wait_stream_done();
        // the next frame start settles the outcome
        apb_write(A_IRQ_EN, 32'hF);
        apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_SEQ});
        #(600.0);
        prep_mark = new_mark();
        push_idle(100);
        push_frame(1, 100, 40, 400, NOISE, 3, prep_mark);
        push_idle(100);
        wait_mark(prep_mark);
        if (last_outcome == 1)
          copied++;
        else if (last_outcome == 2)
          kept++;
        else if (last_outcome == 3)
          bench_error("the lines after the transfer did not show its outcome");
        if (last_outcome == 2 && assert_time > fs_time + 400.0)
          fail($sformatf("APB reset %0.1f ns after the frame start lost a transfer that had finished", assert_time - fs_time));
        if (last_outcome == 1 && assert_time < fs_time - 50.0 && release_time > fs_time + 256.0 * period_ns + 100.0)
          fail($sformatf("APB reset held from %0.1f ns before to %0.1f ns after the frame start still let the transfer copy", fs_time - assert_time, release_time - fs_time));
        wait_stream_done();
        if (phase % 3 == 0)
          settle_status();
      end
    end
    $display("reset_handshake: APB reset sweep, %0d transfers copied, %0d kept the old shadows", copied, kept);
    if (copied == 0 || kept == 0)
      fail("reset_handshake: the APB reset sweep did not reach both outcomes");

    // a CTRL write in each cycle around the frame start: the shadows are entirely old or entirely new
    copied = 0;
    kept = 0;
    for (int j = -4; j <= 10; j++) begin
      for (int phase = 0; phase < 10; phase += 3) begin
        prep_mark = new_mark();
        test_mark = new_mark();
        apb_write(A_CTRL, {27'd0, CTRL_SEQ});
        push_idle(100);
        push_frame(2, 300, 40, 400, NOISE, 1, prep_mark);
        push_idle(200 + phase, test_mark);
        push_frame(2, 300, 40, 400, NOISE, 2);
        push_idle(100);
        wait_mark(prep_mark);
        if (last_outcome == 3)
          bench_error("the lines after a transfer did not show its outcome");
        wait_mark(test_mark);
        fs_plan = FS_EITHER;
        fs_time = $realtime + real'(199 + phase) * period_ns;
        #(real'(199 + phase) * period_ns + real'(j) * PCLK_PERIOD - 20.0);
        id = apb_push(1'b1, A_CTRL, {27'd0, CTRL_COMP | CTRL_DITHER | CTRL_SEQ}, 4'hF);
        apb_wait_quiet();
        wait_stream_done();
        prep_mark = new_mark();
        push_idle(100);
        push_frame(1, 100, 40, 400, NOISE, 3, prep_mark);
        push_idle(100);
        wait_mark(prep_mark);
        if (last_outcome == 1)
          copied++;
        else if (last_outcome == 2)
          kept++;
        else if (last_outcome == 3)
          bench_error("the lines after a transfer did not show its outcome");
        if (last_outcome == 2 && apb_result_time[id] < fs_time - 100.0)
          fail($sformatf("CTRL write finished %0.1f ns before the frame start but the transfer kept the old value", fs_time - apb_result_time[id]));
        if (last_outcome == 1 && apb_result_time[id] > hold_end_time && hold_end_time > fs_time)
          fail("CTRL write finished after the transfer released the bus but was copied");
        wait_stream_done();
      end
    end
    $display("reset_handshake: CTRL write sweep, %0d transfers took the new value, %0d the old", copied, kept);
    if (copied == 0 || kept == 0)
      fail("reset_handshake: the write sweep did not reach both outcomes");
    settle_status();

    // both resets together in the transfer
    for (int k = 0; k <= 160; k += 8) begin
      fs_mark = new_mark();
      apb_write(A_IRQ_EN, 32'hF);
      #(600.0);
      push_idle(100);
      push_frame(2, 300, 40, 400, NOISE, k, fs_mark);
      wait_mark(fs_mark);
      wait_pix(k);
      fork
        pixel_reset(MIN_RESET_NS);
        apb_reset(32);
      join
      wait_apb_up();
      apb_write(A_IRQ_EN, 32'hF);
      wait_stream_done();
      settle_status();
    end

    // pixel clock stopped in reset while the transfer holds the bus
    apb_write(A_IRQ_EN, 32'hF);
    #(600.0);
    fs_mark = new_mark();
    push_idle(700);
    push_frame(2, 300, 40, 400, NOISE, 9, fs_mark);
    wait_mark(fs_mark);
    while (apb_pready === 1'b1)
      @(apb_tick);
    fork
      pixel_reset(MIN_RESET_NS);
      begin
        while (!pix_in_reset)
          @(pix_tick);
        pix_clk_run = 1'b0;
        #(2000.0);
        if (apb_pready !== 1'b1)
          fail("APB bus still held with the pixel clock stopped in reset");
        apb_read_check(A_FRAME_COUNT);
        apb_read_check(A_STATUS);
        pix_clk_run = 1'b1;
      end
    join
    wait_stream_done();
    settle_status();
    read_all_registers();
  endtask

  // two status events of one kind a few cycles apart, at every phase of pclk, with DE low throughout

  task automatic status_pairs();
    int phases = int'($ceil(PCLK_PERIOD / period_ns));
    longint pair_cycle;
    bit [31:0] data;
    bit seen;
    int reported;
    string lost;
    string what;
    int status_bit;
    push_idle(700);

    // geometry errors at F and F + d, each frame start ending a frame without lines;
    // then missed transfers at F + 2 and F + 2 + d, both finding the transfer of F unfinished
    for (int missed_pair = 0; missed_pair < 2; missed_pair++) begin
      what = missed_pair ? "missed transfers" : "geometry errors";
      status_bit = missed_pair ? ST_MISSED : ST_GEOM;
      reported = 0;
      lost = "";
      for (int d = 2; d <= 9; d++) begin
        for (int phase = 0; phase < phases; phase++) begin
          // pushed on a pclk edge, so that cycle F has a known phase to pclk
          wait_stream_done();
          @(posedge pclk);
          pair_cycle = pix_cycle + 2 + 300 + phase;
          push_seg(1, 1'b0, 1'b0, 1'b1, 0, 0, IDLE, 0, 0);
          push_idle(300 + phase);
          push_seg(1, 1'b0, 1'b0, 1'b1, 0, 0, IDLE, 0, 0);
          if (missed_pair) begin
            push_idle(1);
            push_seg(1, 1'b0, 1'b0, 1'b1, 0, 0, IDLE, 0, 0);
          end
          push_idle(d - 1);
          push_seg(1, 1'b0, 1'b0, 1'b1, 0, 0, IDLE, 0, 0);
          push_idle(missed_pair ? 400 : 300);

          // frame start at cycle 0 reported, then STATUS cleared
          wait_pix(100);
          apb_write(A_IRQ_EN, 32'(1) << status_bit);
          apb_write(A_STATUS, 32'hF);
          apb_read_check(A_STATUS);

          // the frame start after F finds the transfer of F unfinished, so it is a missed transfer,
          // which may be reported at once, ahead of the status record's event after cycle 256
          if (pix_cycle >= pair_cycle)
            bench_error("status_pairs: STATUS not cleared before the frame start at F");
          while (pix_cycle < pair_cycle)
            @(pix_tick);
          if (port_fs_time != $realtime)
            bench_error("status_pairs: no frame start at cycle F");
          if (irq !== 1'b0)
            fail($sformatf("status_pairs: %s %0d cycles apart at phase %0d, irq high before the first", what, d, phase));
          #(period_ns);
          fs_plan = FS_NO_COPY;
          st_event(ST_MISSED, $realtime, 1'b0);
          if (missed_pair) begin
            #(2.0 * period_ns);
            fs_plan = FS_NO_COPY;
          end

          // a geometry error sets STATUS by the seventh pclk edge after cycle F, so irq is high after
          // the eighth; a missed transfer is reported by cycle 256 of its frame, F + 258 + d here
          if (missed_pair)
            #(real'(d + 256) * period_ns);
          #(period_ns / 2.0 + 0.01);
          repeat (8)
            @(posedge pclk);
          #(1.0);
          seen = irq === 1'b1;
          if (!seen)
            fail($sformatf("status_pairs: %s %0d cycles apart at phase %0d, irq low 8 pclk cycles after %s", what, d, phase,
              missed_pair ? "cycle 256 of the later frame" : "the first"));
          if (!missed_pair)
            wait_pclk(12);
          apb_read(A_STATUS, data);
          if (!data[status_bit])
            fail($sformatf("status_pairs: %s %0d cycles apart at phase %0d, STATUS reads 0x%08h without %s", what, d, phase, data,
              missed_pair ? "XFER_MISSED" : "GEOM_ERROR"));
          if (seen && data[status_bit])
            reported++;
          else
            lost = {lost, $sformatf(" %0d/%0d", d, phase)};
        end
      end
      $display("status_pairs: %0d of %0d %s pairs reported in time%s", reported, 8 * phases,
        missed_pair ? "missed transfer" : "geometry error", lost == "" ? "" : {", lost at gap/phase", lost});
      #(STATUS_LATENCY + 300.0);
      apb_read_check(A_STATUS);
    end

    // frames with lines, so that outputs are compared
    push_frame(2, 300, 40, 400, NOISE, 1);
    push_frame(2, 300, 40, 400, NOISE, 2);
    push_idle(300);
    wait_stream_done();
    settle_status();
  endtask

  // pixel reset after a frame start and before the grant of its transfer

  task automatic count_reset();
    int fs_mark;
    longint fs_cycle;
    int holds_before;
    int fall;
    int granted = 0;
    bit [31:0] expected;
    bit [31:0] data;
    pixel_reset(MIN_RESET_NS);
    settle_status();
    apb_write(A_IRQ_EN, 32'hF);
    for (int n = 0; n <= 20; n++) begin
      // two frame starts 401 cycles apart, both transferred, then the third at F
      fs_mark = new_mark();
      push_idle(700);
      push_frame_start(100);
      push_line(0, 100, 40, NOISE, n);
      push_line(1, 100, 40, NOISE, n);
      push_idle(21);
      push_frame_start(401, fs_mark);
      push_frame_start(401);
      push_idle(400);
      wait_mark(fs_mark);
      fs_cycle = gen_mark_cycle + 401;
      #(200.0);
      apb_read(A_FRAME_COUNT, data);
      if (data != 32'd2)
        fail($sformatf("count_reset: FRAME_COUNT reads %0d after two transferred frame starts, expected 2", data));

      // pix_rst_n falls in cycle F + n, and a bus hold shows that the transfer was granted
      while (pix_cycle < fs_cycle + n - 1)
        @(pix_tick);
      holds_before = holds_seen;
      fork
        pixel_reset(MIN_RESET_NS);
        begin
          while (!pix_in_reset)
            @(pix_tick);
          wait_pclk(6);
          apb_read(A_FRAME_COUNT, data);
          expected = (holds_seen != holds_before) ? 32'd3 : 32'd2;
          if (data != expected)
            fail($sformatf("count_reset: pix_rst_n low from cycle F + %0d, bus holds seen %0d, FRAME_COUNT reads %0d in the reset, expected %0d", n, holds_seen - holds_before, data, expected));
        end
      join
      fall = int'((pix_reset_time - port_fs_time) / period_ns) - 1;
      if (fall != n)
        bench_error($sformatf("count_reset: pix_rst_n fell in cycle F + %0d, planned for F + %0d", fall, n));
      if (holds_seen - holds_before > 1)
        fail($sformatf("count_reset: pix_rst_n low from cycle F + %0d, %0d bus holds for one frame start", n, holds_seen - holds_before));

      // the count is kept through the reset
      apb_read(A_FRAME_COUNT, data);
      if (data != expected)
        fail($sformatf("count_reset: pix_rst_n low from cycle F + %0d, FRAME_COUNT reads %0d after the release, expected %0d", n, data, expected));
      if (expected == 32'd3)
        granted++;
      settle_status();
    end
    $display("count_reset: %0d of 21 transfers granted after the pixel reset fell", granted);
    if (granted == 0)
      fail("count_reset: no transfer was granted, so the run shows nothing");
  endtask

  // geometry errors

  task automatic run_geometry();
    int geom_before;
    int done_before;
    int long_start = new_mark();
    int long_line = FRAME_LINES / 2;
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_heat_curve(0);
    write_gain_curve(3);
    write_config(CTRL_COMP | CTRL_DITHER | CTRL_SEQ, 8'd100, 9'd256, 9'd0, 9'd0, 5'd0);
    geom_before = models[primary].geom_error_count;
    done_before = models[primary].seq_done_count;

    // the partial frame after reset gives no error, then a frame with only the line count wrong
    push_idle(700);
    push_frame(3, LINE_PAIRS, 32, 400, RICH, 1);
    push_idle(100);
    wait_stream_done();
    expect_count("geometry errors after the partial frame", models[primary].geom_error_count - geom_before, 0);

    // short lines only: 2,160 lines of 4 cycles
    push_frame(FRAME_LINES, 4, 32, 400, RICH, 2);
    push_idle(100);
    wait_stream_done();
    expect_count("geometry errors after a wrong line count", models[primary].geom_error_count - geom_before, 1);
    expect_status(ST_GEOM, 1'b1, "wrong line count");
    apb_write(A_STATUS, 32'h8);

    // one line one pair too long in a frame that is legal in every other respect
    push_frame_start(LEGAL_VBLANK, long_start);
    for (int y = 0; y < FRAME_LINES; y++)
      push_line(y, (y == long_line) ? LINE_PAIRS + 1 : LINE_PAIRS, LEGAL_HBLANK, RICH, 3);
    push_idle(100);
    wait_mark(long_start);
    expect_count("geometry errors after short lines", models[primary].geom_error_count - geom_before, 2);
    expect_status(ST_GEOM, 1'b1, "short lines");
    apb_write(A_STATUS, 32'h8);
    wait_stream_done();
    if (!models[primary].frame_from_start || models[primary].frame_lines != FRAME_LINES
        || models[primary].frame_long_lines != 1 || models[primary].frame_short_lines != 0
        || models[primary].frame_short_gaps != 0)
      bench_error($sformatf("long line frame: %0d lines, %0d long, %0d short, %0d short blankings",
                            models[primary].frame_lines, models[primary].frame_long_lines,
                            models[primary].frame_short_lines, models[primary].frame_short_gaps));
    expect_status(ST_GEOM, 1'b0, "long line frame before its end");

    // judged on their own before the cut
    push_frame_start(400);
    push_line(0, LINE_PAIRS, 32, RICH, 4);
    wait_stream_done();
    expect_count("geometry errors after the long line", models[primary].geom_error_count - geom_before, 3);
    expect_status(ST_GEOM, 1'b1, "long line");
    apb_write(A_STATUS, 32'h8);
    expect_status(ST_GEOM, 1'b0, "one event for the long line");

    // vsync rising while DE is high
    push_seg(1000, 1'b1, 1'b0, 1'b0, 1, 0, RICH, 4, 0);
    push_seg(8, 1'b1, 1'b0, 1'b1, 1, 1000, RICH, 4, 0);
    push_seg(100, 1'b1, 1'b0, 1'b0, 1, 1008, RICH, 4, 0);
    push_idle(400);
    push_line(1, 300, 40, RICH, 5);
    push_idle(100);
    wait_stream_done();
    expect_count("geometry errors after the cut", models[primary].geom_error_count - geom_before, 4);
    expect_status(ST_GEOM, 1'b1, "line cut by vsync");
    apb_write(A_STATUS, 32'h8);

    // a full frame with one horizontal blanking of 31 cycles
    push_frame_start(LEGAL_VBLANK);
    for (int y = 0; y < FRAME_LINES; y++)
      push_line(y, LINE_PAIRS, (y == FRAME_LINES - 2) ? 31 : LEGAL_HBLANK, RICH, 6);
    push_idle(64);
    push_frame(4, LINE_PAIRS, LEGAL_HBLANK, LEGAL_VBLANK, RICH, 7);
    push_idle(100);
    wait_stream_done();
    expect_count("geometry errors after the short blanking", models[primary].geom_error_count - geom_before, 6);
    expect_count("sequences completed in the geometry run", models[primary].seq_done_count - done_before, 0);
    if (models[primary].gain_valid)
      fail("geometry: the reference model has a valid gain after skipped sequences");
    expect_status(ST_GEOM, 1'b1, "short horizontal blanking");
    expect_status(ST_DONE, 1'b0, "skipped sequence");
    settle_status();
    read_all_registers();
  endtask

  // extreme codes, curve limits, saturation, R3 weights on lone hot zones at the borders, dither off;
  // the second frame's first DE comes while pass 6 runs (completes, line 0 on the old map), the third's before pass 6 (abandon)

  task automatic run_extremes();
    int second_mark = new_mark();
    int third_mark = new_mark();
    int line_mark = new_mark();
    int done_before;
    int abandoned_before;
    bit [13:0] gains[27][64];
    int differ = 0;
    int moved = 0;
    int low = 0;
    int high = 0;
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    for (int i = 0; i < curve_points; i++) begin
      apb_write(A_HEAT + 12'(4 * i), 32'(heat_shape(3, i)));
      apb_write(A_GAIN + 12'(4 * i), 32'(16383 - gain_shape(2, i)));
    end
    write_config(CTRL_COMP | CTRL_SEQ, 8'd0, 9'd128, 9'd32, 9'd0, 5'd0);
    done_before = models[primary].seq_done_count;
    abandoned_before = models[primary].seq_abandoned_count;

    push_idle(1000);
    push_legal_frame(LEGAL_VBLANK, EXTREME, 1);
    push_idle(64);
    push_legal_frame(11000, EXTREME, 2, second_mark);
    push_idle(64);
    push_legal_frame(9000, EXTREME, 3, third_mark, 160, line_mark, 150);
    push_idle(64);
    push_frame(2, 300, 40, 400, NOISE, 4);
    push_idle(200);

    // dither back on from the third frame
    wait_mark(second_mark);
    wait_pix(2000);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_DITHER | CTRL_SEQ});

    wait_mark(third_mark);
    expect_count("sequences completed with a first DE at cycle 11,000", models[primary].seq_done_count - done_before, 1);
    expect_count("sequences abandoned before the frame with a first DE at 9,000", models[primary].seq_abandoned_count - abandoned_before, 0);
    if (!models[primary].gain_valid)
      fail("extremes: the reference model has no valid gain after the completed sequence");
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++) begin
        gains[r][c] = models[primary].gain_map(r, c);
        if (gains[r][c] != 14'd8192)
          moved++;
        if (gains[r][c] == 14'(16383 - gain_shape(2, 0)))
          high++;
        if (gains[r][c] == 14'(16383 - gain_shape(2, curve_points - 1)))
          low++;
      end
    $display("extremes: %0d zones at the top of the gain curve, %0d at the bottom", high, low);
    if (high == 0 || low == 0)
      fail("extremes: the gain map does not reach both ends of the gain curve");
    if (moved < 100)
      fail("extremes: the completed sequence left the gain map nearly flat, line 0 shows nothing");
    expect_status(ST_DONE, 1'b1, "first DE at cycle 11,000");

    wait_mark(line_mark);
    expect_count("sequences abandoned by a first DE at cycle 9,000", models[primary].seq_abandoned_count - abandoned_before, 1);
    expect_count("sequences completed in all", models[primary].seq_done_count - done_before, 1);
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++)
        if (models[primary].gain_map(r, c) != gains[r][c])
          differ++;
    if (differ != 0)
      fail("extremes: the reference model changed its map in an abandoned sequence");
    expect_status(ST_ABANDONED, 1'b1, "first DE at cycle 9,000");
    wait_stream_done();

    // clear, then a pixel reset must report nothing
    apb_write(A_STATUS, 32'hF);
    settle_status();
    pixel_reset(MIN_RESET_NS);
    settle_status();
    read_all_registers();
  endtask

  // several frames: HOLD across a curve update, leak 0 to 16 to 8 with steady heat, map kept over a skipped sequence

  task automatic run_history();
    int line_marks[6];
    bit [13:0] gains[3][27][64];
    longint histories[27][64];
    int differ;
    int half = curve_points / 2;
    int done_before;
    for (int i = 0; i < 6; i++)
      line_marks[i] = new_mark();
    bring_up();
    apb_write(A_IRQ_EN, 32'hF);
    write_heat_curve(1);

    // a zig-zag gain curve, so that a step of one in the heat moves the gain
    write_gain_curve(3);
    write_config(CTRL_COMP | CTRL_DITHER | CTRL_SEQ, 8'd180, 9'd200, 9'd20, 9'd6, 5'd0);
    done_before = models[primary].seq_done_count;

    push_idle(1000);
    push_legal_frame(LEGAL_VBLANK, STEADY, 0, 0, FRAME_LINES, line_marks[1], 100);
    push_idle(64);
    push_legal_frame(LEGAL_VBLANK, STEADY, 0, 0, FRAME_LINES, line_marks[2], 100);
    push_idle(64);
    push_legal_frame(LEGAL_VBLANK, STEADY, 0, 0, FRAME_LINES, line_marks[3], 100);
    push_idle(64);
    push_legal_frame(LEGAL_VBLANK, STEADY, 0, 0, 120, line_marks[4], 100);
    push_idle(64);
    push_legal_frame(LEGAL_VBLANK, STEADY, 0, 0, 120, line_marks[5], 40);
    push_idle(64);
    push_frame(2, 300, 40, 400, NOISE, 9);
    push_idle(200);

    // HOLD set; half of both curves, the leak and the dither enable changed across the next frame start
    wait_mark(line_marks[1]);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_SEQ | CTRL_HOLD});
    write_gain_curve(1, 0, half);
    write_heat_curve(2, 0, half);
    apb_write(A_LEAK, 32'd7);

    // curves restored, leak 16, HOLD clear
    wait_mark(line_marks[2]);
    expect_count("first sequence", models[primary].seq_done_count - done_before, 1);
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++)
        gains[0][r][c] = models[primary].gain_map(r, c);
    write_gain_curve(3, 0, half);
    write_heat_curve(1, 0, half);
    apb_write(A_LEAK, 32'd16);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_DITHER | CTRL_SEQ});
    expect_status(ST_MISSED, 1'b0, "HOLD across a frame start");

    // leak 16: history scaled up, gain unchanged
    wait_mark(line_marks[3]);
    expect_count("second sequence", models[primary].seq_done_count - done_before, 2);
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++) begin
        gains[1][r][c] = models[primary].gain_map(r, c);
        histories[r][c] = models[primary].history(r, c);
      end
    apb_write(A_LEAK, 32'd8);

    // leak lowered from 16 to 8 with steady heat
    wait_mark(line_marks[4]);
    expect_count("third sequence", models[primary].seq_done_count - done_before, 3);
    differ = 0;
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++) begin
        gains[2][r][c] = models[primary].gain_map(r, c);
        if (models[primary].history(r, c) != (histories[r][c] >> 8))
          differ++;
      end
    if (differ != 0)
      fail($sformatf("history: %0d zone histories not rescaled by 2^8 when the leak went from 16 to 8", differ));
    differ = 0;
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++)
        if (gains[1][r][c] != gains[0][r][c] || gains[2][r][c] != gains[1][r][c])
          differ++;
    if (differ != 0)
      fail($sformatf("history: %0d zone gains moved when the leak changed with steady heat", differ));
    differ = 0;
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++)
        if (gains[0][r][c] != gains[0][0][0])
          differ++;
    if (differ == 0)
      fail("history: the gain map is flat, the run shows nothing");

    // a new gain curve and dither off, loaded over a skipped sequence: the map stays
    write_gain_curve(0);
    apb_write(A_CTRL, {27'd0, CTRL_COMP | CTRL_SEQ});
    wait_mark(line_marks[5]);
    expect_count("sequences after the skipped one", models[primary].seq_done_count - done_before, 3);
    differ = 0;
    for (int r = 0; r < 27; r++)
      for (int c = 0; c < 64; c++)
        if (models[primary].gain_map(r, c) != gains[2][r][c])
          differ++;
    if (differ != 0)
      fail("history: the reference model changed its map over a skipped sequence");
    wait_stream_done();
    expect_status(ST_GEOM, 1'b1, "partial frame before the skipped sequence");
    settle_status();
    read_all_registers();
  endtask

  // clocks, watchdog and run selection

  real watchdog_ns = 1.0e6;

  initial begin
    string name;
    int unsigned value;
    real period;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    prng_state = mix(seed + 32'h0BAD_5EED) | 32'h1;

    scan_en = 1'b0;
    scan_in = 16'd0;
    vin_de = 1'b0;
    vin_hsync = 1'b0;
    vin_vsync = 1'b0;
    vin_pix0 = 36'd0;
    vin_pix1 = 36'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
    pix_clk = 1'b0;
    pclk = 1'b0;
    if (test_name == "reset_both") begin
      // start from whatever state the design powers up in
      pix_rst_n = 1'b1;
      presetn = 1'b1;
      presetn_cmd = 1'b1;
      pix_reset_left = 0;
    end else begin
      pix_rst_n = 1'b0;
      presetn = 1'b0;
      presetn_cmd = 1'b0;
      pix_reset_left = int'($ceil(400.0 / period_ns));
      pix_checks_on = 1'b1;
      pix_in_reset = 1'b1;
      apb_checks_on = 1'b1;
    end
    watchdog_ns = run_length_ns(test_name);
    $display("run %s, seed %0d, pixel clock period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        // the pixel driver and checker run on each falling edge
        forever begin
          #(period_ns / 2.0);
          if (pix_clk_run)
            pix_clk = 1'b1;
          #(period_ns / 2.0);
          if (pix_clk_run) begin
            pix_clk = 1'b0;
            pixel_cycle();
          end
        end
      end
      begin
        // the APB driver runs on each falling edge, the checker a quarter period later
        // every pclk event falls on a pixel clock edge, so that the APB side adds no time steps
        #(3.5);
        forever begin
          while (!pclk_run)
            #(PCLK_PERIOD);
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
          apb_drive();
          #(PCLK_PERIOD / 4.0);
          apb_sample($realtime);
          -> apb_tick;
          #(PCLK_PERIOD / 4.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    if (test_name != "reset_both") begin
      #(400.0);
      presetn_cmd = 1'b1;
    end
    run_selected();
    finish_run();
  end

  function automatic void finish_run();
    if (models_ready && pairs_checked == 0)
      fail("no output pair was compared with the reference model");
    $display("run %s: %0d pixel cycles, %0d pclk cycles, %0d output pairs compared, %0d left open by the model, %0d APB transfers", test_name, pix_cycle, pclk_count, pairs_checked, pairs_open, apb_completed);
    $display("run %s: %0d output mismatches, %0d other errors", test_name, mismatches, errors);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
