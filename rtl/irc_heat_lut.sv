module irc_heat_lut
  import irc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic                              zone_sum_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]                       zone_sum,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]                        zone_sum_row,
  input  logic [5:0]                        zone_sum_col,

  input  logic [CURVE_POINTS-1:0][15:0]     cfg_heat_points,

  output logic                              raw_wr_en,
  output logic                              raw_wr_sel,
  output logic [7:0]                        raw_wr_addr,
  output logic [63:0]                       raw_wr_data
);

  // floor(n / 25) = (n * 167773) >> 22 for every n up to 102,375 = 26,208,000 >> 8
  localparam logic [17:0] RECIPROCAL = 18'd167773;
  localparam int RECIPROCAL_SHIFT = 22;
  localparam int CURVE_LATENCY = 4;
  localparam int PIPE_DEPTH = CURVE_LATENCY + 2;

  // a zone arrives at most once in 40 cycles, so its position is held until its heat is ready
  logic [PIPE_DEPTH-1:0] stage_valid;
  logic datapath_clk;

  irc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(zone_sum_valid | (|stage_valid) | rst),
    .test_enable(test_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PIPE_DEPTH-2:0], zone_sum_valid};
    end
  end

  // mean over 6400 pixels: drop the factor 256, then divide by 25
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] mean;
  logic [4:0] row;
  logic [5:0] col;

  always_ff @(posedge datapath_clk) begin
    if (zone_sum_valid) begin
      row <= zone_sum_row;
      col <= zone_sum_col;
    end
    scaled <= 35'(zone_sum[24:8]) * 35'(RECIPROCAL);
    mean <= scaled[RECIPROCAL_SHIFT+11:RECIPROCAL_SHIFT];
  end

  // heat curve
  logic [15:0] heat;

  irc_curve #(
    .IN_WIDTH(12),
    .POINT_WIDTH(16),
    .POINTS(CURVE_POINTS)
  ) u_curve (
    .clk(datapath_clk),
    .x(mean),
    .points(cfg_heat_points),
    .y(heat)
  );

  // collect four zones into one word
  logic heat_valid;
  logic [2:0][15:0] collected;

  assign heat_valid = stage_valid[PIPE_DEPTH-1];

  always_ff @(posedge datapath_clk) begin
    if (heat_valid) begin
      case (col[1:0])
        2'd0: collected[0] <= heat;
        2'd1: collected[1] <= heat;
        2'd2: collected[2] <= heat;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_wr_en <= 1'b0;
    end else begin
      raw_wr_en <= heat_valid & (col[1:0] == 2'd3);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (heat_valid) begin
      raw_wr_sel <= row[0];
      raw_wr_addr <= {row[4:1], col[5:2]};
      raw_wr_data <= {heat, collected[2], collected[1], collected[0]};
    end
  end

endmodule
