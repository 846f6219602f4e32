module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];
  integer word;

  // a two-state simulator always sees the controls as known
  wire controls_known = (^{ce_in, we_in, addr_in} === 1'b0) || (^{ce_in, we_in, addr_in} === 1'b1);

  // read data are valid only in the cycle after a read
  always @(posedge clk) begin
    if (!controls_known && ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
