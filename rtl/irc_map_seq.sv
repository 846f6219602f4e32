module irc_map_seq
  import irc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic                              frame_start,
  input  logic                              frame_ok,
  input  logic [14:0]                       frame_cycle,
  input  logic                              de_seen,

  input  logic                              cfg_seq_en,
  input  logic [7:0]                        cfg_decay,
  input  logic [8:0]                        cfg_w_centre,
  input  logic [8:0]                        cfg_w_edge,
  input  logic [8:0]                        cfg_w_corner,
  input  logic [4:0]                        cfg_leak,
  input  logic [CURVE_POINTS-1:0][13:0]     cfg_gain_points,

  input  logic                              raw_wr_en,
  input  logic                              raw_wr_sel,
  input  logic [7:0]                        raw_wr_addr,
  input  logic [63:0]                       raw_wr_data,

  output logic                              raw_heat0_ce,
  output logic                              raw_heat0_we,
  output logic [7:0]                        raw_heat0_addr,
  output logic [63:0]                       raw_heat0_wdata,
  input  logic [63:0]                       raw_heat0_rdata,

  output logic                              raw_heat1_ce,
  output logic                              raw_heat1_we,
  output logic [7:0]                        raw_heat1_addr,
  output logic [63:0]                       raw_heat1_wdata,
  input  logic [63:0]                       raw_heat1_rdata,

  output logic                              shaped_heat0_ce,
  output logic                              shaped_heat0_we,
  output logic [7:0]                        shaped_heat0_addr,
  output logic [63:0]                       shaped_heat0_wdata,
  input  logic [63:0]                       shaped_heat0_rdata,

  output logic                              shaped_heat1_ce,
  output logic                              shaped_heat1_we,
  output logic [7:0]                        shaped_heat1_addr,
  output logic [63:0]                       shaped_heat1_wdata,
  input  logic [63:0]                       shaped_heat1_rdata,

  output logic                              window0_ce,
  output logic                              window0_we,
  output logic [5:0]                        window0_addr,
  output logic [27:0]                       window0_wdata,
  input  logic [27:0]                       window0_rdata,

  output logic                              window1_ce,
  output logic                              window1_we,
  output logic [5:0]                        window1_addr,
  output logic [27:0]                       window1_wdata,
  input  logic [27:0]                       window1_rdata,

  output logic                              history0_ce,
  output logic                              history0_we,
  output logic [7:0]                        history0_addr,
  output logic [127:0]                      history0_wdata,
  input  logic [127:0]                      history0_rdata,

  output logic                              history1_ce,
  output logic                              history1_we,
  output logic [7:0]                        history1_addr,
  output logic [127:0]                      history1_wdata,
  input  logic [127:0]                      history1_rdata,

  output logic                              gain_wr_en,
  output logic                              gain_wr_sel,
  output logic [7:0]                        gain_wr_addr,
  output logic [63:0]                       gain_wr_data,

  output logic                              gain_valid,
  output logic                              seq_done,
  output logic                              ev_seq_done,
  output logic                              ev_seq_abandoned
);

  // the shadows copied at a frame start settle by cycle 256, so the sequence is decided two cycles later
  localparam logic [14:0] DECIDE_CYCLE = 15'(SEQ_START + 2);
  localparam logic [14:0] PASS2_START = 15'(SEQ_START + PASS_SLOT);
  localparam logic [14:0] PASS3_START = 15'(SEQ_START + 2 * PASS_SLOT);
  localparam logic [14:0] PASS4_START = 15'(SEQ_START + 3 * PASS_SLOT);
  localparam logic [14:0] PASS5_START = 15'(SEQ_START + 4 * PASS_SLOT);
  localparam logic [14:0] HISTORY_START = 15'(PASS6_START);
  // registered one cycle ahead, so that seq_done is high in cycle 12,576
  localparam logic [14:0] COMPLETE_CYCLE = 15'(SEQ_END - 1);

  // sequence state
  logic armed;
  logic running;
  logic scan_active;
  logic scan_start;
  logic [1:0] scan_pass;
  logic diffuse_active;
  logic diffuse_start;
  logic history_active;
  logic history_start;
  logic history_valid;
  logic [4:0] leak_previous;
  logic abandon;

  assign abandon = running & de_seen & (frame_cycle < HISTORY_START);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      running <= 1'b0;
      scan_active <= 1'b0;
      scan_start <= 1'b0;
      scan_pass <= '0;
      diffuse_active <= 1'b0;
      diffuse_start <= 1'b0;
      history_active <= 1'b0;
      history_start <= 1'b0;
      seq_done <= 1'b0;
      ev_seq_abandoned <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      diffuse_start <= 1'b0;
      history_start <= 1'b0;
      seq_done <= 1'b0;
      ev_seq_abandoned <= 1'b0;

      if (frame_start || abandon) begin
        armed <= frame_start & frame_ok;
        running <= 1'b0;
        scan_active <= 1'b0;
        diffuse_active <= 1'b0;
        history_active <= 1'b0;
        ev_seq_abandoned <= running & ~history_active;
      end else if (armed && frame_cycle == DECIDE_CYCLE) begin
        armed <= 1'b0;
        if (cfg_seq_en && de_seen) begin
          ev_seq_abandoned <= 1'b1;
        end else if (cfg_seq_en) begin
          running <= 1'b1;
          scan_active <= 1'b1;
          scan_start <= 1'b1;
          scan_pass <= 2'd0;
        end
      end else if (running) begin
        case (frame_cycle)
          PASS2_START: begin
            scan_start <= 1'b1;
            scan_pass <= 2'd1;
          end
          PASS3_START: begin
            scan_start <= 1'b1;
            scan_pass <= 2'd2;
          end
          PASS4_START: begin
            scan_start <= 1'b1;
            scan_pass <= 2'd3;
          end
          PASS5_START: begin
            scan_active <= 1'b0;
            diffuse_active <= 1'b1;
            diffuse_start <= 1'b1;
          end
          HISTORY_START: begin
            diffuse_active <= 1'b0;
            history_active <= 1'b1;
            history_start <= 1'b1;
          end
          COMPLETE_CYCLE: begin
            running <= 1'b0;
            history_active <= 1'b0;
            seq_done <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  assign ev_seq_done = seq_done;

  // history and gain validity, and the leak of the last completed sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
      history_valid <= 1'b0;
      leak_previous <= '0;
    end else if (seq_done) begin
      gain_valid <= 1'b1;
      history_valid <= 1'b1;
      leak_previous <= cfg_leak;
    end
  end

  // pass clocks run one cycle past their pass so that the request registers clear
  logic scan_active_last;
  logic diffuse_active_last;
  logic history_active_last;
  logic scan_clk;
  logic diffuse_clk;
  logic history_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active_last <= 1'b0;
      diffuse_active_last <= 1'b0;
      history_active_last <= 1'b0;
    end else begin
      scan_active_last <= scan_active;
      diffuse_active_last <= diffuse_active;
      history_active_last <= history_active;
    end
  end

  irc_clock_gate u_scan_clock_gate (
    .clk(clk),
    .enable(scan_active | scan_active_last | rst),
    .test_enable(test_en),
    .gated_clk(scan_clk)
  );

  irc_clock_gate u_diffuse_clock_gate (
    .clk(clk),
    .enable(diffuse_active | diffuse_active_last | rst),
    .test_enable(test_en),
    .gated_clk(diffuse_clk)
  );

  irc_clock_gate u_history_clock_gate (
    .clk(clk),
    .enable(history_active | history_active_last | rst),
    .test_enable(test_en),
    .gated_clk(history_clk)
  );

  // passes
  logic [1:0][63:0] raw_rdata;
  logic [1:0][63:0] shaped_rdata;
  logic [1:0] scan_raw_ce;
  logic [1:0][7:0] scan_raw_addr;
  logic [1:0] scan_shaped_ce;
  logic [1:0] scan_shaped_we;
  logic [1:0][7:0] scan_shaped_addr;
  logic [63:0] scan_shaped_wdata;
  logic [1:0] diffuse_shaped_ce;
  logic [1:0] diffuse_shaped_we;
  logic [1:0][7:0] diffuse_shaped_addr;
  logic [63:0] diffuse_shaped_wdata;
  logic [1:0] history_shaped_ce;
  logic [1:0][7:0] history_shaped_addr;

  assign raw_rdata = {raw_heat1_rdata, raw_heat0_rdata};
  assign shaped_rdata = {shaped_heat1_rdata, shaped_heat0_rdata};

  irc_map_scan u_scan (
    .clk(scan_clk),
    .rst(rst),
    .active(scan_active),
    .start(scan_start),
    .pass(scan_pass),
    .decay(cfg_decay),
    .raw_ce(scan_raw_ce),
    .raw_addr(scan_raw_addr),
    .raw_rdata(raw_rdata),
    .shaped_ce(scan_shaped_ce),
    .shaped_we(scan_shaped_we),
    .shaped_addr(scan_shaped_addr),
    .shaped_wdata(scan_shaped_wdata),
    .shaped_rdata(shaped_rdata)
  );

  logic [1:0] window_ce;
  logic [1:0] window_we;
  logic [1:0][5:0] window_addr;
  logic [1:0][27:0] window_wdata;

  irc_map_diffuse u_diffuse (
    .clk(diffuse_clk),
    .rst(rst),
    .active(diffuse_active),
    .start(diffuse_start),
    .w_centre(cfg_w_centre),
    .w_edge(cfg_w_edge),
    .w_corner(cfg_w_corner),
    .shaped_ce(diffuse_shaped_ce),
    .shaped_we(diffuse_shaped_we),
    .shaped_addr(diffuse_shaped_addr),
    .shaped_wdata(diffuse_shaped_wdata),
    .shaped_rdata(shaped_rdata),
    .window_ce(window_ce),
    .window_we(window_we),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .window_rdata({window1_rdata, window0_rdata})
  );

  logic [1:0] history_ce;
  logic [1:0] history_we;
  logic [1:0][7:0] history_addr;
  logic [127:0] history_wdata;

  irc_map_history u_history (
    .clk(history_clk),
    .rst(rst),
    .active(history_active),
    .start(history_start),
    .leak(cfg_leak),
    .leak_previous(leak_previous),
    .history_valid(history_valid),
    .gain_points(cfg_gain_points),
    .shaped_ce(history_shaped_ce),
    .shaped_addr(history_shaped_addr),
    .shaped_rdata(shaped_rdata),
    .history_ce(history_ce),
    .history_we(history_we),
    .history_addr(history_addr),
    .history_wdata(history_wdata),
    .history_rdata({history1_rdata, history0_rdata}),
    .gain_wr_en(gain_wr_en),
    .gain_wr_sel(gain_wr_sel),
    .gain_wr_addr(gain_wr_addr),
    .gain_wr_data(gain_wr_data)
  );

  // raw map: the statistics write wins over a pass 1 read, which cannot meet it in legal input
  logic [1:0] raw_write;

  assign raw_write[0] = raw_wr_en & ~raw_wr_sel;
  assign raw_write[1] = raw_wr_en & raw_wr_sel;

  assign raw_heat0_ce = raw_write[0] | scan_raw_ce[0];
  assign raw_heat0_we = raw_write[0];
  assign raw_heat0_addr = raw_write[0] ? raw_wr_addr : scan_raw_addr[0];
  assign raw_heat0_wdata = raw_wr_data;

  assign raw_heat1_ce = raw_write[1] | scan_raw_ce[1];
  assign raw_heat1_we = raw_write[1];
  assign raw_heat1_addr = raw_write[1] ? raw_wr_addr : scan_raw_addr[1];
  assign raw_heat1_wdata = raw_wr_data;

  // shaped map: the passes take turns, and an idle pass holds its requests at zero
  assign shaped_heat0_ce = scan_shaped_ce[0] | diffuse_shaped_ce[0] | history_shaped_ce[0];
  assign shaped_heat0_we = scan_shaped_we[0] | diffuse_shaped_we[0];
  assign shaped_heat0_addr = scan_shaped_addr[0] | diffuse_shaped_addr[0] | history_shaped_addr[0];
  assign shaped_heat0_wdata = scan_shaped_wdata | diffuse_shaped_wdata;

  assign shaped_heat1_ce = scan_shaped_ce[1] | diffuse_shaped_ce[1] | history_shaped_ce[1];
  assign shaped_heat1_we = scan_shaped_we[1] | diffuse_shaped_we[1];
  assign shaped_heat1_addr = scan_shaped_addr[1] | diffuse_shaped_addr[1] | history_shaped_addr[1];
  assign shaped_heat1_wdata = scan_shaped_wdata | diffuse_shaped_wdata;

  // windows and history
  assign window0_ce = window_ce[0];
  assign window0_we = window_we[0];
  assign window0_addr = window_addr[0];
  assign window0_wdata = window_wdata[0];

  assign window1_ce = window_ce[1];
  assign window1_we = window_we[1];
  assign window1_addr = window_addr[1];
  assign window1_wdata = window_wdata[1];

  assign history0_ce = history_ce[0];
  assign history0_we = history_we[0];
  assign history0_addr = history_addr[0];
  assign history0_wdata = history_wdata;

  assign history1_ce = history_ce[1];
  assign history1_we = history_we[1];
  assign history1_addr = history_addr[1];
  assign history1_wdata = history_wdata;

endmodule
