module irc_input
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        port_open,

  input  logic        vin_de,
  input  logic        vin_hsync,
  input  logic        vin_vsync,
  input  logic [35:0] vin_pix0,
  input  logic [35:0] vin_pix1,

  output logic        in_de,
  output logic        in_hsync,
  output logic        in_vsync,
  output logic [35:0] in_pix0,
  output logic [35:0] in_pix1,
  output logic [11:0] in_pair_x,
  output logic [11:0] in_line,
  output logic        line_end,
  output logic        frame_start,
  output logic        frame_ok,
  output logic [14:0] frame_cycle,
  output logic        de_seen,
  output logic        ev_geom_error
);

  localparam logic [11:0] LAST_PAIR = 12'(LINE_PAIRS - 1);
  localparam logic [11:0] LINES = 12'(FRAME_LINES);
  localparam logic [5:0] MIN_GAP = 6'(MIN_HBLANK);

  // port qualification
  logic de_sample;
  logic hsync_sample;
  logic vsync_sample;

  assign de_sample = port_open & vin_de;
  assign hsync_sample = port_open & vin_hsync;
  assign vsync_sample = port_open & vin_vsync;

  // frame and line edges
  logic vsync_last;
  logic start;
  logic line_start;
  logic line_stop;

  assign start = vsync_sample & ~vsync_last;
  assign line_start = de_sample & (~in_de | start);
  assign line_stop = in_de & ~de_sample;

  // vsync already high when the port opens is not a frame start
  always_ff @(posedge clk) begin
    if (rst) begin
      vsync_last <= 1'b1;
    end else if (port_open) begin
      vsync_last <= vin_vsync;
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_de <= 1'b0;
      in_hsync <= 1'b0;
      in_vsync <= 1'b0;
    end else begin
      in_de <= de_sample;
      in_hsync <= hsync_sample;
      in_vsync <= vsync_sample;
    end
  end

  always_ff @(posedge clk) begin
    in_pix0 <= vin_pix0;
    in_pix1 <= vin_pix1;
  end

  // pair and line position
  logic [11:0] lines_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pair_x <= '0;
      in_line <= '0;
      lines_started <= '0;
    end else begin
      if (line_start) begin
        in_pair_x <= '0;
      end else if (de_sample && in_pair_x != '1) begin
        in_pair_x <= in_pair_x + 12'd1;
      end

      if (line_start) begin
        in_line <= start ? 12'd0 : lines_started;
      end

      if (start) begin
        lines_started <= {11'd0, line_start};
      end else if (line_start && lines_started != '1) begin
        lines_started <= lines_started + 12'd1;
      end
    end
  end

  // frame timing
  always_ff @(posedge clk) begin
    if (rst) begin
      line_end <= 1'b0;
      frame_start <= 1'b0;
      frame_cycle <= '1;
      de_seen <= 1'b0;
    end else begin
      line_end <= line_stop;
      frame_start <= start;
      if (start) begin
        frame_cycle <= '0;
      end else if (frame_cycle != '1) begin
        frame_cycle <= frame_cycle + 15'd1;
      end
      de_seen <= de_sample | (de_seen & ~start);
    end
  end

  // geometry check
  logic [5:0] gap;
  logic frame_began;
  logic frame_bad;
  logic length_bad;
  logic gap_bad;
  logic line_cut;
  logic frame_legal;

  assign length_bad = line_stop & (in_pair_x != LAST_PAIR);
  assign gap_bad = line_start & ~start & (lines_started != '0) & (gap < MIN_GAP);
  assign line_cut = start & de_sample & in_de;
  assign frame_legal = frame_began & ~frame_bad & ~length_bad & ~line_cut & (lines_started == LINES);

  // gap counts idle cycles since the last DE cycle, saturating at the minimum blanking
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= MIN_GAP;
    end else if (de_sample) begin
      gap <= 6'd0;
    end else if (gap != MIN_GAP) begin
      gap <= gap + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_began <= 1'b0;
      frame_bad <= 1'b0;
      frame_ok <= 1'b0;
      ev_geom_error <= 1'b0;
    end else begin
      if (start) begin
        frame_began <= 1'b1;
        frame_bad <= 1'b0;
      end else begin
        frame_bad <= frame_bad | length_bad | gap_bad;
      end
      frame_ok <= start & frame_legal;
      ev_geom_error <= start & frame_began & ~frame_legal;
    end
  end

endmodule
