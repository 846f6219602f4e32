module irc_apb_regs
  import irc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_en,
  input  logic                                 port_open,

  input  logic                                 apb_psel,
  input  logic                                 apb_penable,
  input  logic                                 apb_pwrite,
  input  logic [11:0]                          apb_paddr,
  input  logic [31:0]                          apb_pwdata,
  input  logic [3:0]                           apb_pstrb,
  output logic [31:0]                          apb_prdata,
  output logic                                 apb_pready,
  output logic                                 apb_pslverr,
  output logic                                 irq,

  input  logic                                 bus_hold,
  input  logic [3:0]                           status_set,
  input  logic [31:0]                          frame_count,

  output logic                                 reg_comp_en,
  output logic                                 reg_dither_en,
  output logic                                 reg_seq_en,
  output logic                                 reg_hold,
  output logic [7:0]                           reg_decay,
  output logic [8:0]                           reg_w_centre,
  output logic [8:0]                           reg_w_edge,
  output logic [8:0]                           reg_w_corner,
  output logic [4:0]                           reg_leak,
  output logic [CURVE_POINTS-1:0][15:0]        reg_heat_points,
  output logic [CURVE_POINTS-1:0][13:0]        reg_gain_points
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_EN = 10'h003;
  localparam logic [9:0] WORD_DECAY = 10'h004;
  localparam logic [9:0] WORD_W_CENTRE = 10'h005;
  localparam logic [9:0] WORD_W_EDGE = 10'h006;
  localparam logic [9:0] WORD_W_CORNER = 10'h007;
  localparam logic [9:0] WORD_LEAK = 10'h008;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h009;
  localparam logic [1:0] BANK_CONTROL = 2'd0;
  localparam logic [1:0] BANK_HEAT = 2'd1;
  localparam logic [1:0] BANK_GAIN = 2'd2;

  localparam logic [31:0] ID_VALUE = {24'h514952, 8'(CURVE_POINTS)};
  localparam logic [4:0] LEAK_MAX = 5'd16;
  localparam logic [2:0][8:0] WEIGHT_RESET = {9'd0, 9'd0, 9'd256};

  logic [9:0] word;
  logic [1:0] bank;
  logic [7:0] point_word;
  logic point_valid;

  assign word = apb_paddr[11:2];
  assign bank = apb_paddr[11:10];
  assign point_word = apb_paddr[9:2];
  assign point_valid = point_word < 8'(CURVE_POINTS);

  // bus handshake
  logic access_phase;
  logic write;
  logic [1:0] write_strobe;

  assign apb_pready = port_open & ~bus_hold;
  assign access_phase = apb_psel & apb_penable;
  assign write = access_phase & apb_pwrite & apb_pready;
  assign write_strobe = {2{write}} & apb_pstrb[1:0];

  // control bank clock
  logic control_clk;
  logic control_write;

  assign control_write = write & (bank == BANK_CONTROL);

  irc_clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | control_write),
    .test_enable(test_en),
    .gated_clk(control_clk)
  );

  // control register
  logic ctrl_load;

  assign ctrl_load = write_strobe[0] & (word == WORD_CTRL);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      reg_comp_en <= 1'b0;
      reg_dither_en <= 1'b1;
      reg_seq_en <= 1'b1;
      reg_hold <= 1'b0;
    end else if (ctrl_load) begin
      reg_comp_en <= apb_pwdata[0];
      reg_dither_en <= apb_pwdata[1];
      reg_seq_en <= apb_pwdata[2];
      reg_hold <= apb_pwdata[4];
    end
  end

  // interrupt enables
  logic irq_en_load;
  logic [3:0] irq_en;

  assign irq_en_load = write_strobe[0] & (word == WORD_IRQ_EN);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      irq_en <= '0;
    end else if (irq_en_load) begin
      irq_en <= apb_pwdata[3:0];
    end
  end

  // decay
  logic decay_load;

  assign decay_load = write_strobe[0] & (word == WORD_DECAY);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      reg_decay <= '0;
    end else if (decay_load) begin
      reg_decay <= apb_pwdata[7:0];
    end
  end

  // filter weights, loaded per byte lane
  logic [2:0][8:0] weights;

  for (genvar index = 0; index < 3; index++) begin : g_weight
    logic selected;
    logic low_load;
    logic high_load;
    logic [7:0] low;
    logic high;

    assign selected = word == WORD_W_CENTRE + 10'(index);
    assign low_load = write_strobe[0] & selected;
    assign high_load = write_strobe[1] & selected;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        low <= WEIGHT_RESET[index][7:0];
      end else if (low_load) begin
        low <= apb_pwdata[7:0];
      end
    end

    always_ff @(posedge control_clk) begin
      if (rst) begin
        high <= WEIGHT_RESET[index][8];
      end else if (high_load) begin
        high <= apb_pwdata[8];
      end
    end

    assign weights[index] = {high, low};
  end

  assign reg_w_centre = weights[0];
  assign reg_w_edge = weights[1];
  assign reg_w_corner = weights[2];

  // history leak, stored at most 16
  logic leak_load;

  assign leak_load = write_strobe[0] & (word == WORD_LEAK);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      reg_leak <= '0;
    end else if (leak_load) begin
      if (apb_pwdata[4:0] > LEAK_MAX) begin
        reg_leak <= LEAK_MAX;
      end else begin
        reg_leak <= apb_pwdata[4:0];
      end
    end
  end

  // curve bank clocks
  logic heat_clk;
  logic gain_clk;
  logic heat_write;
  logic gain_write;

  assign heat_write = write & (bank == BANK_HEAT);
  assign gain_write = write & (bank == BANK_GAIN);

  irc_clock_gate u_heat_gate (
    .clk(clk),
    .enable(rst | heat_write),
    .test_enable(test_en),
    .gated_clk(heat_clk)
  );

  irc_clock_gate u_gain_gate (
    .clk(clk),
    .enable(rst | gain_write),
    .test_enable(test_en),
    .gated_clk(gain_clk)
  );

  // curve points, loaded per byte lane
  for (genvar index = 0; index < CURVE_POINTS; index++) begin : g_point
    logic heat_selected;
    logic gain_selected;
    logic heat_low_load;
    logic heat_high_load;
    logic gain_low_load;
    logic gain_high_load;
    logic [7:0] heat_low;
    logic [7:0] heat_high;
    logic [7:0] gain_low;
    logic [5:0] gain_high;

    assign heat_selected = bank == BANK_HEAT && point_word == 8'(index);
    assign gain_selected = bank == BANK_GAIN && point_word == 8'(index);
    assign heat_low_load = write_strobe[0] & heat_selected;
    assign heat_high_load = write_strobe[1] & heat_selected;
    assign gain_low_load = write_strobe[0] & gain_selected;
    assign gain_high_load = write_strobe[1] & gain_selected;

    always_ff @(posedge heat_clk) begin
      if (rst) begin
        heat_low <= '0;
      end else if (heat_low_load) begin
        heat_low <= apb_pwdata[7:0];
      end
    end

    always_ff @(posedge heat_clk) begin
      if (rst) begin
        heat_high <= '0;
      end else if (heat_high_load) begin
        heat_high <= apb_pwdata[15:8];
      end
    end

    always_ff @(posedge gain_clk) begin
      if (rst) begin
        gain_low <= UNITY_GAIN[7:0];
      end else if (gain_low_load) begin
        gain_low <= apb_pwdata[7:0];
      end
    end

    always_ff @(posedge gain_clk) begin
      if (rst) begin
        gain_high <= UNITY_GAIN[13:8];
      end else if (gain_high_load) begin
        gain_high <= apb_pwdata[13:8];
      end
    end

    assign reg_heat_points[index] = {heat_high, heat_low};
    assign reg_gain_points[index] = {gain_high, gain_low};
  end

  // status, a set wins over a clear in the same cycle
  logic [3:0] status;
  logic [3:0] status_clear;

  assign status_clear = (write_strobe[0] && word == WORD_STATUS) ? apb_pwdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq <= |(status & irq_en);
    end
  end

  // read decode
  logic [31:0] read_data;
  logic read_error;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (bank)
      BANK_CONTROL: begin
        case (word)
          WORD_ID: read_data = ID_VALUE;
          WORD_CTRL: read_data = {27'd0, reg_hold, 1'b0, reg_seq_en, reg_dither_en, reg_comp_en};
          WORD_STATUS: read_data = {28'd0, status};
          WORD_IRQ_EN: read_data = {28'd0, irq_en};
          WORD_DECAY: read_data = {24'd0, reg_decay};
          WORD_W_CENTRE: read_data = {23'd0, reg_w_centre};
          WORD_W_EDGE: read_data = {23'd0, reg_w_edge};
          WORD_W_CORNER: read_data = {23'd0, reg_w_corner};
          WORD_LEAK: read_data = {27'd0, reg_leak};
          WORD_FRAME_COUNT: read_data = frame_count;
          default: read_error = 1'b1;
        endcase
      end
      BANK_HEAT: begin
        read_error = ~point_valid;
        for (int index = 0; index < CURVE_POINTS; index++) begin
          if (point_word == 8'(index)) begin
            read_data = {16'd0, reg_heat_points[index]};
          end
        end
      end
      BANK_GAIN: begin
        read_error = ~point_valid;
        for (int index = 0; index < CURVE_POINTS; index++) begin
          if (point_word == 8'(index)) begin
            read_data = {18'd0, reg_gain_points[index]};
          end
        end
      end
      default: read_error = 1'b1;
    endcase
  end

  // read data registered while selected, presented in the access phase
  logic response_clk;

  irc_clock_gate u_response_gate (
    .clk(clk),
    .enable(rst | apb_psel),
    .test_enable(test_en),
    .gated_clk(response_clk)
  );

  // a read waiting across the end of reset must see the reset values
  always_ff @(posedge response_clk) begin
    if (rst && !apb_psel) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= read_data;
      apb_pslverr <= read_error;
    end
  end

endmodule
