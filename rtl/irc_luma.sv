module irc_luma
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        in_de,
  input  logic [35:0] in_pix0,
  input  logic [35:0] in_pix1,
  input  logic [11:0] in_pair_x,
  input  logic [11:0] in_line,

  output logic        luma_de,
  output logic [11:0] luma0,
  output logic [11:0] luma1,
  output logic [11:0] luma_pair_x,
  output logic [11:0] luma_line
);

  localparam logic [9:0] RED_WEIGHT = 10'd871;
  localparam logic [11:0] GREEN_WEIGHT = 12'd2929;
  localparam logic [8:0] BLUE_WEIGHT = 9'd296;
  localparam logic [23:0] ROUNDING = 24'd2048;

  // datapath clock, running only while pairs are in flight
  logic product_de;
  logic datapath_clk;

  irc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_de | product_de | rst),
    .test_enable(test_en),
    .gated_clk(datapath_clk)
  );

  // weighted colors
  logic [1:0][35:0] pixel;
  logic [1:0][21:0] red_term;
  logic [1:0][23:0] green_term;
  logic [1:0][20:0] blue_term;
  logic [11:0] product_pair_x;
  logic [11:0] product_line;

  assign pixel[0] = in_pix0;
  assign pixel[1] = in_pix1;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 2; i++) begin
      red_term[i] <= 22'(pixel[i][35:24]) * 22'(RED_WEIGHT);
      green_term[i] <= 24'(pixel[i][23:12]) * 24'(GREEN_WEIGHT);
      blue_term[i] <= 21'(pixel[i][11:0]) * 21'(BLUE_WEIGHT);
    end
    product_pair_x <= in_pair_x;
    product_line <= in_line;
  end

  // sum and round
  logic [1:0][23:0] weighted_sum;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      weighted_sum[i] = 24'(red_term[i]) + green_term[i] + 24'(blue_term[i]) + ROUNDING;
    end
  end

  always_ff @(posedge datapath_clk) begin
    luma0 <= weighted_sum[0][23:12];
    luma1 <= weighted_sum[1][23:12];
    luma_pair_x <= product_pair_x;
    luma_line <= product_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_de <= 1'b0;
      luma_de <= 1'b0;
    end else begin
      product_de <= in_de;
      luma_de <= product_de;
    end
  end

endmodule
