module irc_curve #(
  parameter int IN_WIDTH = 12,
  parameter int POINT_WIDTH = 16,
  parameter int POINTS = 33
) (
  input  logic                                  clk,
  input  logic [IN_WIDTH-1:0]                   x,
  input  logic [POINTS-1:0][POINT_WIDTH-1:0]    points,
  output logic [POINT_WIDTH-1:0]                y
);

  localparam int INDEX_BITS = $clog2(POINTS - 1);
  localparam int FRACTION_BITS = IN_WIDTH - INDEX_BITS;
  localparam int SLOPE_BITS = POINT_WIDTH + 1;
  localparam int PRODUCT_BITS = SLOPE_BITS + FRACTION_BITS + 1;

  // segment end points
  logic [INDEX_BITS-1:0] index;
  logic [POINTS-2:0][POINT_WIDTH-1:0] low_points;
  logic [POINTS-2:0][POINT_WIDTH-1:0] high_points;
  logic [POINT_WIDTH-1:0] low_point;
  logic [POINT_WIDTH-1:0] high_point;
  logic [FRACTION_BITS-1:0] fraction;

  assign index = x[IN_WIDTH-1:FRACTION_BITS];
  assign low_points = points[POINTS-2:0];
  assign high_points = points[POINTS-1:1];

  always_ff @(posedge clk) begin
    low_point <= low_points[index];
    high_point <= high_points[index];
    fraction <= x[FRACTION_BITS-1:0];
  end

  // slope
  logic signed [SLOPE_BITS-1:0] slope;
  logic [POINT_WIDTH-1:0] slope_base;
  logic [FRACTION_BITS-1:0] slope_fraction;

  always_ff @(posedge clk) begin
    slope <= $signed({1'b0, high_point}) - $signed({1'b0, low_point});
    slope_base <= low_point;
    slope_fraction <= fraction;
  end

  // step within the segment
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_BITS-1:0] step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POINT_WIDTH-1:0] step_base;

  always_ff @(posedge clk) begin
    step <= PRODUCT_BITS'(slope) * $signed({1'b0, slope_fraction});
    step_base <= slope_base;
  end

  // dropping the fraction bits of the two's complement step rounds it toward minus infinity,
  // and the low bits of the sum suffice because the result lies between the two points
  always_ff @(posedge clk) begin
    y <= step_base + step[FRACTION_BITS +: POINT_WIDTH];
  end

endmodule
