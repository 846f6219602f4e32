module irc_gain_apply
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cfg_comp_en,

  input  logic        in_de,
  input  logic        in_hsync,
  input  logic        in_vsync,
  input  logic [35:0] in_pix0,
  input  logic [35:0] in_pix1,
  input  logic [13:0] gain_pix0,
  input  logic [13:0] gain_pix1,

  output logic        app_de,
  output logic        app_hsync,
  output logic        app_vsync,
  output logic [44:0] app_pix0,
  output logic [44:0] app_pix1
);

  localparam int COLORS = 3;

  // gain select
  logic [13:0] gain0;
  logic [13:0] gain1;

  assign gain0 = cfg_comp_en ? gain_pix0 : UNITY_GAIN;
  assign gain1 = cfg_comp_en ? gain_pix1 : UNITY_GAIN;

  // stage 2 partial products of the gain split into 5, 5 and 4 bits
  logic [16:0] low_product0 [COLORS];
  logic [16:0] middle_product0 [COLORS];
  logic [15:0] high_product0 [COLORS];
  logic [16:0] low_product1 [COLORS];
  logic [16:0] middle_product1 [COLORS];
  logic [15:0] high_product1 [COLORS];

  always_ff @(posedge clk) begin
    for (int color = 0; color < COLORS; color++) begin
      low_product0[color] <= 17'(in_pix0[12 * color +: 12]) * 17'(gain0[4:0]);
      middle_product0[color] <= 17'(in_pix0[12 * color +: 12]) * 17'(gain0[9:5]);
      high_product0[color] <= 16'(in_pix0[12 * color +: 12]) * 16'(gain0[13:10]);
      low_product1[color] <= 17'(in_pix1[12 * color +: 12]) * 17'(gain1[4:0]);
      middle_product1[color] <= 17'(in_pix1[12 * color +: 12]) * 17'(gain1[9:5]);
      high_product1[color] <= 16'(in_pix1[12 * color +: 12]) * 16'(gain1[13:10]);
    end
  end

  // stage 3 products, 11 integer and 4 fraction bits kept
  logic [25:0] product0 [COLORS];
  logic [25:0] product1 [COLORS];

  always_comb begin
    for (int color = 0; color < COLORS; color++) begin
      product0[color] = {high_product0[color], 10'd0} + 26'({middle_product0[color], 5'd0}) + 26'(low_product0[color]);
      product1[color] = {high_product1[color], 10'd0} + 26'({middle_product1[color], 5'd0}) + 26'(low_product1[color]);
    end
  end

  always_ff @(posedge clk) begin
    for (int color = 0; color < COLORS; color++) begin
      app_pix0[15 * color +: 15] <= 15'(product0[color] >> 11);
      app_pix1[15 * color +: 15] <= 15'(product1[color] >> 11);
    end
  end

  // syncs
  logic stage2_de;
  logic stage2_hsync;
  logic stage2_vsync;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_de <= 1'b0;
      stage2_hsync <= 1'b0;
      stage2_vsync <= 1'b0;
      app_de <= 1'b0;
      app_hsync <= 1'b0;
      app_vsync <= 1'b0;
    end else begin
      stage2_de <= in_de;
      stage2_hsync <= in_hsync;
      stage2_vsync <= in_vsync;
      app_de <= stage2_de;
      app_hsync <= stage2_hsync;
      app_vsync <= stage2_vsync;
    end
  end

endmodule
