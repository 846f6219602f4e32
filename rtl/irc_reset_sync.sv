module irc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic meta;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      meta <= 1'b1;
      reset_n_out <= meta;
    end
  end

endmodule
