module irc_cfg_xfer
  import irc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_en,

  input  logic                                 frame_start,
  input  logic                                 ev_seq_done,
  input  logic                                 ev_seq_abandoned,
  input  logic                                 ev_geom_error,

  output logic                                 cfg_comp_en,
  output logic                                 cfg_dither_en,
  output logic                                 cfg_seq_en,
  output logic                                 cfg_black_en,
  output logic [7:0]                           cfg_decay,
  output logic [8:0]                           cfg_w_centre,
  output logic [8:0]                           cfg_w_edge,
  output logic [8:0]                           cfg_w_corner,
  output logic [4:0]                           cfg_leak,
  output logic [CURVE_POINTS-1:0][15:0]        cfg_heat_points,
  output logic [CURVE_POINTS-1:0][13:0]        cfg_gain_points,

  input  logic                                 pclk,
  input  logic                                 apb_rst,
  input  logic                                 apb_port_open,
  input  logic                                 pix_reset_n_apb,
  output logic                                 apb_bus_hold,
  output logic [3:0]                           apb_status_set,
  output logic [31:0]                          apb_frame_count,

  input  logic                                 reg_comp_en,
  input  logic                                 reg_dither_en,
  input  logic                                 reg_seq_en,
  input  logic                                 reg_hold,
  input  logic [7:0]                           reg_decay,
  input  logic [8:0]                           reg_w_centre,
  input  logic [8:0]                           reg_w_edge,
  input  logic [8:0]                           reg_w_corner,
  input  logic [4:0]                           reg_leak,
  input  logic [CURVE_POINTS-1:0][15:0]        reg_heat_points,
  input  logic [CURVE_POINTS-1:0][13:0]        reg_gain_points
);

  // the copy must land by cycle XFER_WINDOW of the frame
  localparam int WINDOW_LAST = XFER_WINDOW - 2;
  localparam int WINDOW_BITS = $clog2(XFER_WINDOW);
  localparam int HOLDOFF_CYCLES = 4;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_REQUEST,
    XFER_COPY,
    XFER_RELEASE
  } xfer_state_t;

  // pixel side: request and acknowledge
  xfer_state_t state;
  logic request;
  logic ack_sync;
  logic [WINDOW_BITS-1:0] window;
  logic hold_copy;
  logic raise;
  logic timeout;
  logic missed;
  logic copy;

  irc_sync u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(apb_bus_hold),
    .q(ack_sync)
  );

  assign raise = frame_start & (state == XFER_IDLE) & ~ack_sync;
  assign timeout = (state == XFER_REQUEST) & ~ack_sync & (window == WINDOW_BITS'(WINDOW_LAST));
  assign missed = (frame_start & ~raise) | timeout;
  assign copy = (state == XFER_COPY) & ~hold_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= XFER_IDLE;
      request <= 1'b0;
      window <= '0;
      hold_copy <= 1'b0;
    end else begin
      case (state)
        XFER_IDLE: begin
          if (raise) begin
            state <= XFER_REQUEST;
            request <= 1'b1;
            window <= WINDOW_BITS'(1);
          end
        end
        XFER_REQUEST: begin
          if (ack_sync) begin
            state <= XFER_COPY;
            hold_copy <= reg_hold;
          end else if (timeout) begin
            state <= XFER_RELEASE;
            request <= 1'b0;
          end else begin
            window <= window + WINDOW_BITS'(1);
          end
        end
        XFER_COPY: begin
          state <= XFER_RELEASE;
          request <= 1'b0;
        end
        default: begin
          if (!ack_sync) begin
            state <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // pixel side: frame counter and the value offered to pclk
  logic [31:0] frame_count;
  logic [31:0] frame_count_next;
  logic [31:0] frame_count_offered;
  logic count_clk;
  logic offer_clk;

  assign frame_count_next = frame_count + 32'd1;

  irc_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst | frame_start),
    .test_enable(test_en),
    .gated_clk(count_clk)
  );

  irc_clock_gate u_offer_gate (
    .clk(clk),
    .enable(raise),
    .test_enable(test_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count_next;
    end
  end

  // no reset: a pixel reset must not change the value while the pclk side may still
  // grant the request, and every request is raised together with a new value
  always_ff @(posedge offer_clk) begin
    frame_count_offered <= frame_count_next;
  end

  // shadows, loaded from registers held stable by the acknowledge
  logic control_clk;
  logic heat_clk;
  logic gain_clk;

  irc_clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | copy),
    .test_enable(test_en),
    .gated_clk(control_clk)
  );

  irc_clock_gate u_heat_gate (
    .clk(clk),
    .enable(rst | copy),
    .test_enable(test_en),
    .gated_clk(heat_clk)
  );

  irc_clock_gate u_gain_gate (
    .clk(clk),
    .enable(rst | copy),
    .test_enable(test_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cfg_comp_en <= 1'b0;
      cfg_dither_en <= 1'b1;
      cfg_seq_en <= 1'b1;
      cfg_decay <= '0;
      cfg_w_centre <= 9'd256;
      cfg_w_edge <= '0;
      cfg_w_corner <= '0;
      cfg_leak <= '0;
    end else begin
      cfg_comp_en <= reg_comp_en;
      cfg_dither_en <= reg_dither_en;
      cfg_seq_en <= reg_seq_en;
      cfg_decay <= reg_decay;
      cfg_w_centre <= reg_w_centre;
      cfg_w_edge <= reg_w_edge;
      cfg_w_corner <= reg_w_corner;
      cfg_leak <= reg_leak;
    end
  end

  always_ff @(posedge heat_clk) begin
    if (rst) begin
      cfg_heat_points <= '0;
    end else begin
      cfg_heat_points <= reg_heat_points;
    end
  end

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      cfg_gain_points <= {CURVE_POINTS{UNITY_GAIN}};
    end else begin
      cfg_gain_points <= reg_gain_points;
    end
  end

  // black-level handling is reserved in this revision
  assign cfg_black_en = 1'b0;

  // pixel side: event counts
  // each event kind advances a gray count, so that events closer together than a pclk
  // period still change what the pclk side samples. one kind has at most one event a
  // pix_clk cycle, at most 13 pix_clk edges fall in a pclk period, and four bits
  // repeat only after 16 events
  localparam int COUNT_BITS = 4;

  logic [3:0] events;
  logic [3:0][COUNT_BITS-1:0] event_counts;

  assign events = {ev_geom_error, missed, ev_seq_abandoned, ev_seq_done};

  function automatic logic [COUNT_BITS-1:0] gray_increment(logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] binary;
    for (int i = 0; i < COUNT_BITS; i++) begin
      binary[i] = ^(gray >> i);
    end
    binary = binary + COUNT_BITS'(1);
    return binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      event_counts <= '0;
    end else begin
      for (int kind = 0; kind < 4; kind++) begin
        if (events[kind]) begin
          event_counts[kind] <= gray_increment(event_counts[kind]);
        end
      end
    end
  end

  // pclk side: synchronizers
  logic request_sync;
  logic pix_running;
  logic [3:0][COUNT_BITS-1:0] counts_sync;

  irc_sync u_request_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d(request),
    .q(request_sync)
  );

  irc_sync u_pix_running_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d(pix_reset_n_apb),
    .q(pix_running)
  );

  irc_sync #(
    .WIDTH(4 * COUNT_BITS)
  ) u_count_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d(event_counts),
    .q(counts_sync)
  );

  // pclk side: acknowledge, which also holds the bus
  // an access phase in the grant cycle still completes at the grant edge.
  // no grant follows presetn, which keeps the registers stable for two pclk
  // cycles after the acknowledge while the pixel side copies them.
  logic armed;
  logic grant;
  logic grant_clk;

  assign grant = apb_port_open & armed & request_sync & pix_running;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_bus_hold <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (!pix_running) begin
        apb_bus_hold <= 1'b0;
      end else if (grant) begin
        apb_bus_hold <= 1'b1;
      end else if (!request_sync) begin
        apb_bus_hold <= 1'b0;
      end

      // a request already high when pclk leaves reset is never granted
      if (grant) begin
        armed <= 1'b0;
      end else if (pix_running && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  irc_clock_gate u_grant_gate (
    .clk(pclk),
    .enable(apb_rst | grant),
    .test_enable(test_en),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (apb_rst) begin
      apb_frame_count <= '0;
    end else begin
      apb_frame_count <= frame_count_offered;
    end
  end

  // pclk side: status events
  // the counts pass two stages more than the pixel reset indication, so a count
  // cleared by a pixel reset always arrives while the events are masked
  logic [1:0][3:0][COUNT_BITS-1:0] counts_late;
  logic [3:0][COUNT_BITS-1:0] counts_seen;
  logic [3:0] counts_changed;
  logic [2:0] holdoff;
  logic masked;

  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      counts_changed[kind] = counts_late[1][kind] != counts_seen[kind];
    end
  end

  assign masked = ~pix_running | (holdoff != 3'd0);
  assign apb_status_set = masked ? 4'd0 : counts_changed;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      counts_late <= '0;
      counts_seen <= '0;
      holdoff <= 3'(HOLDOFF_CYCLES);
    end else begin
      counts_late <= {counts_late[0], counts_sync};
      counts_seen <= counts_late[1];
      if (!pix_running) begin
        holdoff <= 3'(HOLDOFF_CYCLES);
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

endmodule
