module irc_output
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        port_open,

  input  logic        dith_de,
  input  logic        dith_hsync,
  input  logic        dith_vsync,
  input  logic [29:0] dith_pix0,
  input  logic [29:0] dith_pix1,

  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,
  output logic [29:0] vout_pix0,
  output logic [29:0] vout_pix1
);

  // pixels are zero outside DE and the whole port is zero while closed
  always_ff @(posedge clk) begin
    if (rst || !port_open) begin
      vout_de <= 1'b0;
      vout_hsync <= 1'b0;
      vout_vsync <= 1'b0;
      vout_pix0 <= '0;
      vout_pix1 <= '0;
    end else begin
      vout_de <= dith_de;
      vout_hsync <= dith_hsync;
      vout_vsync <= dith_vsync;
      vout_pix0 <= dith_de ? dith_pix0 : '0;
      vout_pix1 <= dith_de ? dith_pix1 : '0;
    end
  end

endmodule
