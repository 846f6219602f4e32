module quire_irc
  import irc_pkg::*;
(
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,

  input  logic                   vin_de,
  input  logic                   vin_hsync,
  input  logic                   vin_vsync,
  input  logic [35:0]            vin_pix0,
  input  logic [35:0]            vin_pix1,

  output logic                   vout_de,
  output logic                   vout_hsync,
  output logic                   vout_vsync,
  output logic [29:0]            vout_pix0,
  output logic [29:0]            vout_pix1,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  output logic                   irq,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // pixel reset
  logic pix_reset_n_sync;
  logic [1:0] pix_reset_pipe;
  logic pix_rst;
  logic pix_port_open;

  irc_reset_sync u_pix_reset_sync (
    .clk(pix_clk),
    .reset_n_in(pix_rst_n),
    .reset_n_out(pix_reset_n_sync)
  );

  always_ff @(posedge pix_clk) begin
    pix_reset_pipe <= {pix_reset_pipe[0], ~pix_reset_n_sync};
  end

  assign pix_rst = pix_reset_pipe[1];

  // the port closes on the synchronizer at once and opens after the last pipeline stage
  assign pix_port_open = pix_reset_n_sync & ~pix_rst;

  // apb reset
  logic apb_reset_n_sync;
  logic [1:0] apb_reset_pipe;
  logic apb_rst;
  logic apb_port_open;

  irc_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .reset_n_out(apb_reset_n_sync)
  );

  always_ff @(posedge pclk) begin
    apb_reset_pipe <= {apb_reset_pipe[0], ~apb_reset_n_sync};
  end

  assign apb_rst = apb_reset_pipe[1];
  assign apb_port_open = apb_reset_n_sync & ~apb_rst;

  // pixel reset seen from pclk
  logic pix_reset_n_apb;

  irc_reset_sync u_pix_reset_apb_sync (
    .clk(pclk),
    .reset_n_in(pix_rst_n),
    .reset_n_out(pix_reset_n_apb)
  );

  // memories
  logic zone_row_ce;
  logic zone_row_we;
  logic [5:0] zone_row_addr;
  logic [27:0] zone_row_wdata;
  logic [27:0] zone_row_rdata;

  logic window0_ce;
  logic window0_we;
  logic [5:0] window0_addr;
  logic [27:0] window0_wdata;
  logic [27:0] window0_rdata;

  logic window1_ce;
  logic window1_we;
  logic [5:0] window1_addr;
  logic [27:0] window1_wdata;
  logic [27:0] window1_rdata;

  logic raw_heat0_ce;
  logic raw_heat0_we;
  logic [7:0] raw_heat0_addr;
  logic [63:0] raw_heat0_wdata;
  logic [63:0] raw_heat0_rdata;

  logic raw_heat1_ce;
  logic raw_heat1_we;
  logic [7:0] raw_heat1_addr;
  logic [63:0] raw_heat1_wdata;
  logic [63:0] raw_heat1_rdata;

  logic shaped_heat0_ce;
  logic shaped_heat0_we;
  logic [7:0] shaped_heat0_addr;
  logic [63:0] shaped_heat0_wdata;
  logic [63:0] shaped_heat0_rdata;

  logic shaped_heat1_ce;
  logic shaped_heat1_we;
  logic [7:0] shaped_heat1_addr;
  logic [63:0] shaped_heat1_wdata;
  logic [63:0] shaped_heat1_rdata;

  logic gain0_ce;
  logic gain0_we;
  logic [7:0] gain0_addr;
  logic [63:0] gain0_wdata;
  logic [63:0] gain0_rdata;

  logic gain1_ce;
  logic gain1_we;
  logic [7:0] gain1_addr;
  logic [63:0] gain1_wdata;
  logic [63:0] gain1_rdata;

  logic history0_ce;
  logic history0_we;
  logic [7:0] history0_addr;
  logic [127:0] history0_wdata;
  logic [127:0] history0_rdata;

  logic history1_ce;
  logic history1_we;
  logic [7:0] history1_addr;
  logic [127:0] history1_wdata;
  logic [127:0] history1_rdata;

  logic residue0_ce;
  logic residue0_we;
  logic [7:0] residue0_addr;
  logic [127:0] residue0_wdata;
  logic [127:0] residue0_rdata;

  logic residue1_ce;
  logic residue1_we;
  logic [7:0] residue1_addr;
  logic [127:0] residue1_wdata;
  logic [127:0] residue1_rdata;

  irc_sram_64x28 u_zone_row_ram (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(zone_row_ce),
    .we(zone_row_we),
    .addr(zone_row_addr),
    .wdata(zone_row_wdata),
    .rdata(zone_row_rdata)
  );

  irc_sram_64x28 u_window_ram0 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(window0_ce),
    .we(window0_we),
    .addr(window0_addr),
    .wdata(window0_wdata),
    .rdata(window0_rdata)
  );

  irc_sram_64x28 u_window_ram1 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(window1_ce),
    .we(window1_we),
    .addr(window1_addr),
    .wdata(window1_wdata),
    .rdata(window1_rdata)
  );

  irc_sram_256x64 u_raw_heat_ram0 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(raw_heat0_ce),
    .we(raw_heat0_we),
    .addr(raw_heat0_addr),
    .wdata(raw_heat0_wdata),
    .rdata(raw_heat0_rdata)
  );

  irc_sram_256x64 u_raw_heat_ram1 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(raw_heat1_ce),
    .we(raw_heat1_we),
    .addr(raw_heat1_addr),
    .wdata(raw_heat1_wdata),
    .rdata(raw_heat1_rdata)
  );

  irc_sram_256x64 u_shaped_heat_ram0 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(shaped_heat0_ce),
    .we(shaped_heat0_we),
    .addr(shaped_heat0_addr),
    .wdata(shaped_heat0_wdata),
    .rdata(shaped_heat0_rdata)
  );

  irc_sram_256x64 u_shaped_heat_ram1 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(shaped_heat1_ce),
    .we(shaped_heat1_we),
    .addr(shaped_heat1_addr),
    .wdata(shaped_heat1_wdata),
    .rdata(shaped_heat1_rdata)
  );

  irc_sram_256x64 u_gain_ram0 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(gain0_ce),
    .we(gain0_we),
    .addr(gain0_addr),
    .wdata(gain0_wdata),
    .rdata(gain0_rdata)
  );

  irc_sram_256x64 u_gain_ram1 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(gain1_ce),
    .we(gain1_we),
    .addr(gain1_addr),
    .wdata(gain1_wdata),
    .rdata(gain1_rdata)
  );

  irc_sram_256x128 u_history_ram0 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(history0_ce),
    .we(history0_we),
    .addr(history0_addr),
    .wdata(history0_wdata),
    .rdata(history0_rdata)
  );

  irc_sram_256x128 u_history_ram1 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(history1_ce),
    .we(history1_we),
    .addr(history1_addr),
    .wdata(history1_wdata),
    .rdata(history1_rdata)
  );

  irc_sram_256x128 u_residue_ram0 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(residue0_ce),
    .we(residue0_we),
    .addr(residue0_addr),
    .wdata(residue0_wdata),
    .rdata(residue0_rdata)
  );

  irc_sram_256x128 u_residue_ram1 (
    .clk(pix_clk),
    .test_en(scan_en),
    .ce(residue1_ce),
    .we(residue1_we),
    .addr(residue1_addr),
    .wdata(residue1_wdata),
    .rdata(residue1_rdata)
  );

  // register file and configuration transfer
  logic bus_hold;
  logic [3:0] status_set;
  logic [31:0] frame_count;
  logic reg_comp_en;
  logic reg_dither_en;
  logic reg_seq_en;
  logic reg_hold;
  logic [7:0] reg_decay;
  logic [8:0] reg_w_centre;
  logic [8:0] reg_w_edge;
  logic [8:0] reg_w_corner;
  logic [4:0] reg_leak;
  logic [CURVE_POINTS-1:0][15:0] reg_heat_points;
  logic [CURVE_POINTS-1:0][13:0] reg_gain_points;

  logic cfg_comp_en;
  logic cfg_dither_en;
  logic cfg_seq_en;
  logic [7:0] cfg_decay;
  logic [8:0] cfg_w_centre;
  logic [8:0] cfg_w_edge;
  logic [8:0] cfg_w_corner;
  logic [4:0] cfg_leak;
  logic [CURVE_POINTS-1:0][15:0] cfg_heat_points;
  logic [CURVE_POINTS-1:0][13:0] cfg_gain_points;

  logic frame_start;
  logic ev_seq_done;
  logic ev_seq_abandoned;
  logic ev_geom_error;

  irc_apb_regs u_apb_regs (
    .clk(pclk),
    .rst(apb_rst),
    .test_en(scan_en),
    .port_open(apb_port_open),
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
    .bus_hold(bus_hold),
    .status_set(status_set),
    .frame_count(frame_count),
    .reg_comp_en(reg_comp_en),
    .reg_dither_en(reg_dither_en),
    .reg_seq_en(reg_seq_en),
    .reg_hold(reg_hold),
    .reg_decay(reg_decay),
    .reg_w_centre(reg_w_centre),
    .reg_w_edge(reg_w_edge),
    .reg_w_corner(reg_w_corner),
    .reg_leak(reg_leak),
    .reg_heat_points(reg_heat_points),
    .reg_gain_points(reg_gain_points)
  );

  // black-level handling is not used in this revision
  irc_cfg_xfer u_cfg_xfer (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .frame_start(frame_start),
    .ev_seq_done(ev_seq_done),
    .ev_seq_abandoned(ev_seq_abandoned),
    .ev_geom_error(ev_geom_error),
    .cfg_comp_en(cfg_comp_en),
    .cfg_dither_en(cfg_dither_en),
    .cfg_seq_en(cfg_seq_en),
    .cfg_black_en(),
    .cfg_decay(cfg_decay),
    .cfg_w_centre(cfg_w_centre),
    .cfg_w_edge(cfg_w_edge),
    .cfg_w_corner(cfg_w_corner),
    .cfg_leak(cfg_leak),
    .cfg_heat_points(cfg_heat_points),
    .cfg_gain_points(cfg_gain_points),
    .pclk(pclk),
    .apb_rst(apb_rst),
    .apb_port_open(apb_port_open),
    .pix_reset_n_apb(pix_reset_n_apb),
    .apb_bus_hold(bus_hold),
    .apb_status_set(status_set),
    .apb_frame_count(frame_count),
    .reg_comp_en(reg_comp_en),
    .reg_dither_en(reg_dither_en),
    .reg_seq_en(reg_seq_en),
    .reg_hold(reg_hold),
    .reg_decay(reg_decay),
    .reg_w_centre(reg_w_centre),
    .reg_w_edge(reg_w_edge),
    .reg_w_corner(reg_w_corner),
    .reg_leak(reg_leak),
    .reg_heat_points(reg_heat_points),
    .reg_gain_points(reg_gain_points)
  );

  // input
  logic in_de;
  logic in_hsync;
  logic in_vsync;
  logic [35:0] in_pix0;
  logic [35:0] in_pix1;
  logic [11:0] in_pair_x;
  logic [11:0] in_line;
  logic line_end;
  logic frame_ok;
  logic [14:0] frame_cycle;
  logic de_seen;

  irc_input u_input (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .port_open(pix_port_open),
    .vin_de(vin_de),
    .vin_hsync(vin_hsync),
    .vin_vsync(vin_vsync),
    .vin_pix0(vin_pix0),
    .vin_pix1(vin_pix1),
    .in_de(in_de),
    .in_hsync(in_hsync),
    .in_vsync(in_vsync),
    .in_pix0(in_pix0),
    .in_pix1(in_pix1),
    .in_pair_x(in_pair_x),
    .in_line(in_line),
    .line_end(line_end),
    .frame_start(frame_start),
    .frame_ok(frame_ok),
    .frame_cycle(frame_cycle),
    .de_seen(de_seen),
    .ev_geom_error(ev_geom_error)
  );

  // zone statistics and heat lookup
  logic luma_de;
  logic [11:0] luma0;
  logic [11:0] luma1;
  logic [11:0] luma_pair_x;
  logic [11:0] luma_line;
  logic zone_sum_valid;
  logic [24:0] zone_sum;
  logic [4:0] zone_sum_row;
  logic [5:0] zone_sum_col;
  logic raw_wr_en;
  logic raw_wr_sel;
  logic [7:0] raw_wr_addr;
  logic [63:0] raw_wr_data;

  irc_luma u_luma (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .in_de(in_de),
    .in_pix0(in_pix0),
    .in_pix1(in_pix1),
    .in_pair_x(in_pair_x),
    .in_line(in_line),
    .luma_de(luma_de),
    .luma0(luma0),
    .luma1(luma1),
    .luma_pair_x(luma_pair_x),
    .luma_line(luma_line)
  );

  irc_zone_stats u_zone_stats (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .luma_de(luma_de),
    .luma0(luma0),
    .luma1(luma1),
    .luma_pair_x(luma_pair_x),
    .luma_line(luma_line),
    .zone_row_ce(zone_row_ce),
    .zone_row_we(zone_row_we),
    .zone_row_addr(zone_row_addr),
    .zone_row_wdata(zone_row_wdata),
    .zone_row_rdata(zone_row_rdata),
    .zone_sum_valid(zone_sum_valid),
    .zone_sum(zone_sum),
    .zone_sum_row(zone_sum_row),
    .zone_sum_col(zone_sum_col)
  );

  irc_heat_lut u_heat_lut (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .zone_sum_valid(zone_sum_valid),
    .zone_sum(zone_sum),
    .zone_sum_row(zone_sum_row),
    .zone_sum_col(zone_sum_col),
    .cfg_heat_points(cfg_heat_points),
    .raw_wr_en(raw_wr_en),
    .raw_wr_sel(raw_wr_sel),
    .raw_wr_addr(raw_wr_addr),
    .raw_wr_data(raw_wr_data)
  );

  // blanking sequence
  logic gain_wr_en;
  logic gain_wr_sel;
  logic [7:0] gain_wr_addr;
  logic [63:0] gain_wr_data;
  logic gain_valid;
  logic seq_done;

  irc_map_seq u_map_seq (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .frame_start(frame_start),
    .frame_ok(frame_ok),
    .frame_cycle(frame_cycle),
    .de_seen(de_seen),
    .cfg_seq_en(cfg_seq_en),
    .cfg_decay(cfg_decay),
    .cfg_w_centre(cfg_w_centre),
    .cfg_w_edge(cfg_w_edge),
    .cfg_w_corner(cfg_w_corner),
    .cfg_leak(cfg_leak),
    .cfg_gain_points(cfg_gain_points),
    .raw_wr_en(raw_wr_en),
    .raw_wr_sel(raw_wr_sel),
    .raw_wr_addr(raw_wr_addr),
    .raw_wr_data(raw_wr_data),
    .raw_heat0_ce(raw_heat0_ce),
    .raw_heat0_we(raw_heat0_we),
    .raw_heat0_addr(raw_heat0_addr),
    .raw_heat0_wdata(raw_heat0_wdata),
    .raw_heat0_rdata(raw_heat0_rdata),
    .raw_heat1_ce(raw_heat1_ce),
    .raw_heat1_we(raw_heat1_we),
    .raw_heat1_addr(raw_heat1_addr),
    .raw_heat1_wdata(raw_heat1_wdata),
    .raw_heat1_rdata(raw_heat1_rdata),
    .shaped_heat0_ce(shaped_heat0_ce),
    .shaped_heat0_we(shaped_heat0_we),
    .shaped_heat0_addr(shaped_heat0_addr),
    .shaped_heat0_wdata(shaped_heat0_wdata),
    .shaped_heat0_rdata(shaped_heat0_rdata),
    .shaped_heat1_ce(shaped_heat1_ce),
    .shaped_heat1_we(shaped_heat1_we),
    .shaped_heat1_addr(shaped_heat1_addr),
    .shaped_heat1_wdata(shaped_heat1_wdata),
    .shaped_heat1_rdata(shaped_heat1_rdata),
    .window0_ce(window0_ce),
    .window0_we(window0_we),
    .window0_addr(window0_addr),
    .window0_wdata(window0_wdata),
    .window0_rdata(window0_rdata),
    .window1_ce(window1_ce),
    .window1_we(window1_we),
    .window1_addr(window1_addr),
    .window1_wdata(window1_wdata),
    .window1_rdata(window1_rdata),
    .history0_ce(history0_ce),
    .history0_we(history0_we),
    .history0_addr(history0_addr),
    .history0_wdata(history0_wdata),
    .history0_rdata(history0_rdata),
    .history1_ce(history1_ce),
    .history1_we(history1_we),
    .history1_addr(history1_addr),
    .history1_wdata(history1_wdata),
    .history1_rdata(history1_rdata),
    .gain_wr_en(gain_wr_en),
    .gain_wr_sel(gain_wr_sel),
    .gain_wr_addr(gain_wr_addr),
    .gain_wr_data(gain_wr_data),
    .gain_valid(gain_valid),
    .seq_done(seq_done),
    .ev_seq_done(ev_seq_done),
    .ev_seq_abandoned(ev_seq_abandoned)
  );

  // pixel path
  logic [13:0] gain_pix0;
  logic [13:0] gain_pix1;
  logic app_de;
  logic app_hsync;
  logic app_vsync;
  logic [44:0] app_pix0;
  logic [44:0] app_pix1;
  logic dith_de;
  logic dith_hsync;
  logic dith_vsync;
  logic [29:0] dith_pix0;
  logic [29:0] dith_pix1;

  irc_gain_interp u_gain_interp (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .in_de(in_de),
    .in_line(in_line),
    .line_end(line_end),
    .frame_start(frame_start),
    .de_seen(de_seen),
    .gain_valid(gain_valid),
    .seq_done(seq_done),
    .gain_wr_en(gain_wr_en),
    .gain_wr_sel(gain_wr_sel),
    .gain_wr_addr(gain_wr_addr),
    .gain_wr_data(gain_wr_data),
    .gain0_ce(gain0_ce),
    .gain0_we(gain0_we),
    .gain0_addr(gain0_addr),
    .gain0_wdata(gain0_wdata),
    .gain0_rdata(gain0_rdata),
    .gain1_ce(gain1_ce),
    .gain1_we(gain1_we),
    .gain1_addr(gain1_addr),
    .gain1_wdata(gain1_wdata),
    .gain1_rdata(gain1_rdata),
    .gain_pix0(gain_pix0),
    .gain_pix1(gain_pix1)
  );

  irc_gain_apply u_gain_apply (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .cfg_comp_en(cfg_comp_en),
    .in_de(in_de),
    .in_hsync(in_hsync),
    .in_vsync(in_vsync),
    .in_pix0(in_pix0),
    .in_pix1(in_pix1),
    .gain_pix0(gain_pix0),
    .gain_pix1(gain_pix1),
    .app_de(app_de),
    .app_hsync(app_hsync),
    .app_vsync(app_vsync),
    .app_pix0(app_pix0),
    .app_pix1(app_pix1)
  );

  irc_dither u_dither (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .cfg_dither_en(cfg_dither_en),
    .in_de(in_de),
    .in_pair_x(in_pair_x),
    .line_end(line_end),
    .frame_start(frame_start),
    .app_de(app_de),
    .app_hsync(app_hsync),
    .app_vsync(app_vsync),
    .app_pix0(app_pix0),
    .app_pix1(app_pix1),
    .residue0_ce(residue0_ce),
    .residue0_we(residue0_we),
    .residue0_addr(residue0_addr),
    .residue0_wdata(residue0_wdata),
    .residue0_rdata(residue0_rdata),
    .residue1_ce(residue1_ce),
    .residue1_we(residue1_we),
    .residue1_addr(residue1_addr),
    .residue1_wdata(residue1_wdata),
    .residue1_rdata(residue1_rdata),
    .dith_de(dith_de),
    .dith_hsync(dith_hsync),
    .dith_vsync(dith_vsync),
    .dith_pix0(dith_pix0),
    .dith_pix1(dith_pix1)
  );

  irc_output u_output (
    .clk(pix_clk),
    .rst(pix_rst),
    .test_en(scan_en),
    .port_open(pix_port_open),
    .dith_de(dith_de),
    .dith_hsync(dith_hsync),
    .dith_vsync(dith_vsync),
    .dith_pix0(dith_pix0),
    .dith_pix1(dith_pix1),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .vout_pix0(vout_pix0),
    .vout_pix1(vout_pix1)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
