`timescale 1ns / 1ps

module reset_x_tb;

  // Quire-IRC specification, section Reset lengths
  localparam realtime RESET_LENGTH = 320.0;
  localparam realtime RESET_START = 3.0;
  localparam int PIXEL_CYCLES = 200;
  localparam int READ_TIMEOUT = 40;

  logic pix_clk = 1'b0;
  logic pclk = 1'b0;
  logic pix_rst_n = 1'bx;
  logic presetn = 1'bx;
  logic vin_de = 1'bx;
  logic vin_hsync = 1'bx;
  logic vin_vsync = 1'bx;
  logic [35:0] vin_pix0 = 'x;
  logic [35:0] vin_pix1 = 'x;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;
  logic scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
  wire vout_de;
  wire vout_hsync;
  wire vout_vsync;
  wire [29:0] vout_pix0;
  wire [29:0] vout_pix1;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [15:0] scan_out;

  // pclk edges kept off the pix_clk grid
  always #0.5 pix_clk = ~pix_clk;
  initial begin
    #2.3;
    forever #5 pclk = ~pclk;
  end

  quire_irc dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .vin_de(vin_de),
    .vin_hsync(vin_hsync),
    .vin_vsync(vin_vsync),
    .vin_pix0(vin_pix0),
    .vin_pix1(vin_pix1),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .vout_pix0(vout_pix0),
    .vout_pix1(vout_pix1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each check opens when the Quire-IRC ports and registers, section Ports, has the output known
  typedef enum int {SYNCS, PIXELS, READY, ERROR, INTERRUPT, RESET_DATA, READ_DATA, GROUPS} group_t;
  string group_name [GROUPS] = '{"vout_syncs", "vout_pix", "apb_pready", "apb_pslverr", "irq", "apb_prdata_in_reset", "apb_prdata_in_reads"};
  int samples [GROUPS];
  int unknown [GROUPS];
  realtime first_unknown [GROUPS];
  bit pixel_open = 0;
  bit ready_open = 0;
  bit apb_open = 0;
  bit in_reset = 1;
  bit done = 0;
  int reads = 0;
  bit start_unknown = 0;

  function automatic void sample(group_t group, logic [63:0] value);
    samples[group]++;
    if ($isunknown(value)) begin
      if (unknown[group] == 0) begin
        first_unknown[group] = $realtime;
      end
      unknown[group]++;
    end
  endfunction

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      samples[group] = 0;
      unknown[group] = 0;
      first_unknown[group] = -1.0;
    end
    #0.25;
    while (!done) begin
      if (pixel_open) begin
        sample(SYNCS, {vout_de, vout_hsync, vout_vsync});
        sample(PIXELS, {vout_pix1, vout_pix0});
      end
      if (ready_open) begin
        sample(READY, apb_pready);
      end
      if (apb_open) begin
        sample(ERROR, apb_pslverr);
        sample(INTERRUPT, irq);
        if (in_reset) begin
          sample(RESET_DATA, apb_prdata);
        end
      end
      #0.5;
    end
  end

  // the start state must be unknown, or the run shows nothing
  initial begin
    #(RESET_START - 0.5);
    start_unknown = $isunknown({vout_de, vout_hsync, vout_vsync, vout_pix0, vout_pix1, apb_pslverr, irq});
  end

  // both resets together at their minimum length, with idle inputs
  initial begin
    #RESET_START;
    pix_rst_n = 1'b0;
    presetn = 1'b0;
    vin_de = 1'b0;
    vin_hsync = 1'b0;
    vin_vsync = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    #0.2;
    ready_open = 1;
  end

  initial begin
    #RESET_START;
    @(posedge pix_clk);
    #0.2;
    pixel_open = 1;
  end

  initial begin
    #RESET_START;
    repeat (3) @(posedge pclk);
    #0.2;
    apb_open = 1;
  end

  task automatic apb_read(logic [11:0] address);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pstrb = 4'd0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        sample(READ_DATA, apb_prdata);
        $display("read 0x%03h: data 0x%08h, error %b", address, apb_prdata, apb_pslverr);
        break;
      end
      waited++;
      if (waited > READ_TIMEOUT) begin
        $error("read of 0x%03h not completed in %0d pclk cycles", address, READ_TIMEOUT);
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pstrb = 'x;
    reads++;
  endtask

  initial begin
    #(RESET_START + RESET_LENGTH);
    pix_rst_n = 1'b1;
    presetn = 1'b1;
    in_reset = 0;
    fork
      repeat (PIXEL_CYCLES) @(posedge pix_clk);
      begin
        apb_read(12'h000);
        apb_read(12'h004);
        apb_read(12'h008);
        apb_read(12'h00c);
        apb_read(12'h024);
        apb_read(12'h400);
        apb_read(12'h800);
        apb_read(12'hffc);
      end
    join
    repeat (4) @(posedge pix_clk);
    done = 1;
    #1;
    $display("start state unknown: %0d", start_unknown);
    for (int group = 0; group < GROUPS; group++) begin
      $display("group %s: %0d samples, %0d unknown, first at %0.2f ns", group_name[group], samples[group], unknown[group],
               first_unknown[group]);
    end
    $display("reads completed: %0d", reads);
    $finish;
  end

endmodule
