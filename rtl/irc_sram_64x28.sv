module irc_sram_64x28 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic gated_clk;

  irc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  fakeram7_64x28 u_macro (
    .clk(gated_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
