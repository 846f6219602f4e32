`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FILL_BITS = LONGEST_CHAIN + 8;
  localparam int WALK_BITS = LONGEST_CHAIN + 3 * CHAIN_COUNT + 16;
  localparam int RANDOM_BITS = 128;
  localparam int PATTERN_BITS = FILL_BITS + WALK_BITS + RANDOM_BITS;
  localparam int SHIFT_CYCLES = PATTERN_BITS + LONGEST_CHAIN;

  logic pix_clk = 1'b0;
  logic pclk = 1'b1;
  logic pix_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;
  wire vout_de;
  wire vout_hsync;
  wire vout_vsync;
  wire [29:0] vout_pix0;
  wire [29:0] vout_pix1;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // both clocks at the shift rate, pclk half a period behind, so that a chain
  // shifted by the other clock than its own reads one bit early
  always #5 pix_clk = ~pix_clk;
  always #5 pclk = ~pclk;

  quire_irc dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .vin_de(1'b0),
    .vin_hsync(1'b0),
    .vin_vsync(1'b0),
    .vin_pix0(36'd0),
    .vin_pix1(36'd0),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .vout_pix0(vout_pix0),
    .vout_pix1(vout_pix1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011 repeated, a single one at a place that differs per chain, then random bits,
  // so that two chains with crossed inputs cannot pass
  function automatic logic pattern_bit(int chain, int index);
    logic [30:0] state;
    if (index < FILL_BITS) begin
      return logic'(((index + chain) >> 1) & 1);
    end
    if (index < FILL_BITS + WALK_BITS) begin
      return logic'(index == FILL_BITS + 8 + 3 * chain);
    end
    state = 31'h1234567 + 31'(chain) * 31'h9e3779;
    for (int step = FILL_BITS + WALK_BITS; step <= index; step++) begin
      state = {state[29:0], state[30] ^ state[27]};
    end
    return state[0];
  endfunction

  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int chains_done = 0;

  task automatic shift_chain(int chain);
    int port;
    int length;
    logic invert;
    logic expected;
    logic seen;
    port = CHAIN_PORT[chain];
    length = CHAIN_LENGTH[chain];
    invert = logic'(length % 2);
    mismatches[chain] = 0;
    compared[chain] = 0;
    first_mismatch[chain] = -1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (CHAIN_ON_PCLK[chain]) begin
        @(posedge pclk);
      end else begin
        @(posedge pix_clk);
      end
      #2.5;
      scan_in[port] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      #5;
      if (cycle >= length && cycle - length < PATTERN_BITS) begin
        expected = pattern_bit(chain, cycle - length) ^ invert;
        seen = scan_out[port];
        compared[chain]++;
        if (seen !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = cycle - length;
          end
        end
      end
    end
    chains_done++;
  endtask

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    initial begin
      shift_chain(chain);
    end
  end

  initial begin
    int failed;
    wait (chains_done == CHAIN_COUNT);
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d port %0d clock %s length %0d: %0d bits compared, %0d mismatches, first at bit %0d",
               chain, CHAIN_PORT[chain], CHAIN_ON_PCLK[chain] ? "pclk" : "pix_clk", CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d chains failed", failed);
    end else begin
      $display("scan shift: %0d chains passed", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
