module irc_ram_model #(
  parameter WORDS = 256,
  parameter ADDR_BITS = 8,
  parameter BITS = 64
) (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [BITS-1:0] rd_out;
  input [ADDR_BITS-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORDS-1];
  integer word;

  // a two-state simulator always sees the controls as known
  wire controls_known = (^{ce_in, we_in, addr_in} === 1'b0) || (^{ce_in, we_in, addr_in} === 1'b1);

  // read data are valid only in the cycle after a read
  always @(posedge clk) begin
    if (!controls_known && ce_in !== 1'b0) begin
      for (word = 0; word < WORDS; word = word + 1)
        mem[word] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
