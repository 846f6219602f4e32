module fakeram7_64x28 (
  output [27:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [27:0] wd_in,
  input clk,
  input ce_in
);

  irc_ram_model #(
    .WORDS(64),
    .ADDR_BITS(6),
    .BITS(28)
  ) u_model (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
