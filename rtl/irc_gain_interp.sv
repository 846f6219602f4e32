module irc_gain_interp
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        in_de,
  input  logic [11:0] in_line,
  input  logic        line_end,
  input  logic        frame_start,
  input  logic        de_seen,

  input  logic        gain_valid,
  input  logic        seq_done,
  input  logic        gain_wr_en,
  input  logic        gain_wr_sel,
  input  logic [7:0]  gain_wr_addr,
  input  logic [63:0] gain_wr_data,

  output logic        gain0_ce,
  output logic        gain0_we,
  output logic [7:0]  gain0_addr,
  output logic [63:0] gain0_wdata,
  input  logic [63:0] gain0_rdata,

  output logic        gain1_ce,
  output logic        gain1_we,
  output logic [7:0]  gain1_addr,
  output logic [63:0] gain1_wdata,
  input  logic [63:0] gain1_rdata,

  output logic [13:0] gain_pix0,
  output logic [13:0] gain_pix1
);

  localparam int LANES = 4;
  localparam int LANE_DEPTH = ZONE_COLS / LANES;
  localparam logic [11:0] TOP_LINES = 12'(ZONE_SIZE / 2);
  localparam logic [11:0] BOTTOM_LINE = 12'(FRAME_LINES - ZONE_SIZE / 2);
  localparam logic [4:0] LAST_ROW = 5'(ZONE_ROWS - 1);
  localparam logic [5:0] EDGE_PAIRS = 6'(ZONE_SIZE / 4);
  localparam logic [5:0] ZONE_PAIRS = 6'(ZONE_SIZE / 2);
  localparam logic [5:0] LAST_SEGMENT = 6'(ZONE_COLS - 2);
  localparam logic [26:0] HALF_DIVISOR = 27'(ZONE_SIZE * ZONE_SIZE / 2);

  // floor(m / 25) = (m * 335545) >> 23 for every m below 493,447; the largest m here is 409,587
  localparam logic [6:0] RECIPROCAL_HIGH = 7'd81;
  localparam logic [11:0] RECIPROCAL_LOW = 12'd3769;

  // fill schedule, in cycles after the trigger
  localparam logic [4:0] STEP_CAPTURE = 5'd3;
  localparam logic [4:0] STEP_FIRST_READ = 5'd4;
  localparam logic [4:0] STEP_LAST_READ = 5'd19;
  localparam logic [4:0] STEP_INIT = 5'd23;
  localparam logic [4:0] STEP_PRIME = 5'd24;
  localparam logic [4:0] STEP_DONE = 5'd26;

  // next line zone row and weight
  logic [11:0] next_line;
  logic next_top;
  logic next_bottom;
  logic [11:0] next_offset;
  logic [4:0] row_inside;
  logic [4:0] next_row;
  logic [6:0] next_weight;

  always_ff @(posedge clk) begin
    next_line <= (in_line == '1) ? in_line : in_line + 12'd1;
  end

  always_ff @(posedge clk) begin
    next_top <= next_line < TOP_LINES;
    next_bottom <= next_line >= BOTTOM_LINE;
    next_offset <= next_line - TOP_LINES;
  end

  // offset / 80 as ((offset >> 4) * 205) >> 10, exact while offset >> 4 stays below 1024
  assign row_inside = 5'((15'(next_offset[11:4]) * 15'd205) >> 10);

  always_ff @(posedge clk) begin
    if (next_top) begin
      next_row <= '0;
      next_weight <= '0;
    end else if (next_bottom) begin
      next_row <= LAST_ROW;
      next_weight <= '0;
    end else begin
      next_row <= row_inside;
      next_weight <= next_offset[6:0] - 7'(row_inside * 7'(ZONE_SIZE));
    end
  end

  // fill triggers
  logic refill;
  logic line_zero;
  logic trigger;

  assign refill = seq_done & ~de_seen;
  assign line_zero = frame_start | refill;
  assign trigger = line_zero | line_end;

  logic [4:0] fill_step;
  logic fill_line_zero;
  logic fill_valid_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_step <= 5'd1;
      fill_line_zero <= 1'b1;
      fill_valid_hold <= 1'b0;
    end else if (trigger) begin
      fill_step <= 5'd1;
      fill_line_zero <= line_zero;
      fill_valid_hold <= gain_valid | seq_done;
    end else if (fill_step == STEP_DONE) begin
      fill_step <= '0;
    end else if (fill_step != '0) begin
      fill_step <= fill_step + 5'd1;
    end
  end

  // fill parameters
  logic fill_valid;
  logic fill_row_odd;
  logic [6:0] fill_weight;
  logic [6:0] top_weight;
  logic fill_weight_zero;
  logic [3:0] even_row_word;
  logic [3:0] odd_row_word;
  logic [4:0] capture_row;
  logic [6:0] capture_weight;

  assign capture_row = fill_line_zero ? 5'd0 : next_row;
  assign capture_weight = fill_line_zero ? 7'd0 : next_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_row_odd <= 1'b0;
      fill_weight <= '0;
      top_weight <= 7'(ZONE_SIZE);
      fill_weight_zero <= 1'b1;
      even_row_word <= '0;
      odd_row_word <= '0;
    end else if (fill_step == STEP_CAPTURE) begin
      fill_valid <= fill_valid_hold;
      fill_row_odd <= capture_row[0];
      fill_weight <= capture_weight;
      top_weight <= 7'(ZONE_SIZE) - capture_weight;
      fill_weight_zero <= capture_weight == '0;
      even_row_word <= 4'((capture_row + 5'd1) >> 1);
      odd_row_word <= capture_row[4:1];
    end
  end

  // fill reads, one word of each row per cycle
  logic reading;
  logic fill_read;
  logic fill_read0;
  logic fill_read1;
  logic [3:0] fill_word;
  logic read_return;
  logic lane_fill;

  assign reading = fill_step >= STEP_FIRST_READ && fill_step <= STEP_LAST_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_read <= 1'b0;
      fill_read0 <= 1'b0;
      fill_read1 <= 1'b0;
      fill_word <= '0;
      read_return <= 1'b0;
      lane_fill <= 1'b0;
    end else begin
      fill_read <= reading;
      fill_read0 <= reading & fill_valid & (~fill_row_odd | ~fill_weight_zero);
      fill_read1 <= reading & fill_valid & (fill_row_odd | ~fill_weight_zero);
      fill_word <= 4'(fill_step - STEP_FIRST_READ);
      read_return <= fill_read;
      lane_fill <= read_return;
    end
  end

  // ram ports, fill reads win over map writes
  logic map_write0;
  logic map_write1;

  assign map_write0 = gain_wr_en & ~gain_wr_sel;
  assign map_write1 = gain_wr_en & gain_wr_sel;

  assign gain0_ce = fill_read0 | map_write0;
  assign gain0_we = ~fill_read0;
  assign gain0_addr = fill_read0 ? {even_row_word, fill_word} : gain_wr_addr;
  assign gain0_wdata = gain_wr_data;

  assign gain1_ce = fill_read1 | map_write1;
  assign gain1_we = ~fill_read1;
  assign gain1_addr = fill_read1 ? {odd_row_word, fill_word} : gain_wr_addr;
  assign gain1_wdata = gain_wr_data;

  // read data registers, rows sorted into top and bottom on the way in
  logic read_clk;
  logic [13:0] top_gain [LANES];
  logic [13:0] bottom_gain [LANES];

  irc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_return | rst),
    .test_enable(test_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!fill_valid) begin
        top_gain[lane] <= UNITY_GAIN;
        bottom_gain[lane] <= UNITY_GAIN;
      end else if (fill_row_odd) begin
        top_gain[lane] <= gain1_rdata[16 * lane +: 14];
        bottom_gain[lane] <= fill_weight_zero ? 14'd0 : gain0_rdata[16 * lane +: 14];
      end else begin
        top_gain[lane] <= gain0_rdata[16 * lane +: 14];
        bottom_gain[lane] <= fill_weight_zero ? 14'd0 : gain1_rdata[16 * lane +: 14];
      end
    end
  end

  // vertical interpolation of four zones
  logic [20:0] vertical [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vertical[lane] = 21'(top_gain[lane]) * 21'(top_weight) + 21'(bottom_gain[lane]) * 21'(fill_weight);
    end
  end

  // vertical values, four lanes of 16 zones, lane l holding zones 4k + l
  logic fill_init;
  logic prime;
  logic advance;
  logic lane_clk;
  logic lane_shift;
  logic group_shift;
  logic [20:0] lane_data [LANES][LANE_DEPTH];

  assign fill_init = fill_step == STEP_INIT;
  assign prime = fill_step >= STEP_PRIME && fill_step <= STEP_DONE;
  assign advance = in_de | prime;
  assign lane_shift = lane_fill | group_shift;

  irc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_shift | rst),
    .test_enable(test_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int depth = 0; depth < LANE_DEPTH - 1; depth++) begin
        lane_data[lane][depth] <= lane_data[lane][depth + 1];
      end
      lane_data[lane][LANE_DEPTH - 1] <= vertical[lane];
    end
  end

  // horizontal generator, one pair per advance
  typedef enum logic [1:0] {
    LEFT_EDGE,
    INSIDE,
    RIGHT_EDGE
  } region_t;

  logic generator_clk;
  region_t region;
  logic [5:0] pair_count;
  logic [5:0] segment;
  logic [1:0] fetch_lane;
  logic [26:0] sum;
  logic signed [21:0] slope;
  logic [20:0] upper;
  logic [20:0] fetch;
  logic signed [21:0] step;
  logic zone_change;

  assign step = (region == INSIDE) ? slope : '0;
  assign zone_change = (region == INSIDE) & (pair_count == ZONE_PAIRS - 6'd1);
  assign group_shift = advance & ~fill_init & zone_change & (fetch_lane == 2'd3);

  irc_clock_gate u_generator_gate (
    .clk(clk),
    .enable(advance | fill_init | rst),
    .test_enable(test_en),
    .gated_clk(generator_clk)
  );

  // the generator clock runs only on advance, init and reset
  always_ff @(posedge generator_clk) begin
    if (rst) begin
      region <= LEFT_EDGE;
      pair_count <= '0;
      segment <= '0;
      fetch_lane <= '0;
    end else if (fill_init) begin
      region <= LEFT_EDGE;
      pair_count <= '0;
      segment <= '0;
      fetch_lane <= 2'd3;
    end else begin
      case (region)
        LEFT_EDGE: begin
          if (pair_count == EDGE_PAIRS - 6'd1) begin
            region <= INSIDE;
            pair_count <= '0;
          end else begin
            pair_count <= pair_count + 6'd1;
          end
        end
        INSIDE: begin
          if (zone_change) begin
            pair_count <= '0;
            if (segment == LAST_SEGMENT) begin
              region <= RIGHT_EDGE;
            end else begin
              segment <= segment + 6'd1;
            end
          end else begin
            pair_count <= pair_count + 6'd1;
          end
        end
        default: begin
          region <= RIGHT_EDGE;
        end
      endcase
      if (zone_change) begin
        fetch_lane <= fetch_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge generator_clk) begin
    if (fill_init) begin
      sum <= 27'(lane_data[0][0]) * 27'(ZONE_SIZE) + HALF_DIVISOR;
      slope <= $signed(22'(lane_data[1][0]) - 22'(lane_data[0][0]));
      upper <= lane_data[1][0];
      fetch <= lane_data[2][0];
    end else begin
      sum <= sum + 27'($signed({step, 1'b0}));
      if (zone_change) begin
        slope <= $signed(22'(fetch) - 22'(upper));
        upper <= fetch;
        fetch <= lane_data[fetch_lane][0];
      end
    end
  end

  // numerators of both pixels, divided by 256
  logic [18:0] quotient0;
  logic [18:0] quotient1;

  always_ff @(posedge generator_clk) begin
    quotient0 <= sum[26:8];
    quotient1 <= 19'((sum + 27'(step)) >> 8);
  end

  // division by 25 as a reciprocal multiply in two halves
  logic [25:0] high_product0;
  logic [25:0] high_product1;
  logic [30:0] low_product0;
  logic [30:0] low_product1;
  logic [36:0] product0;
  logic [36:0] product1;

  always_ff @(posedge generator_clk) begin
    high_product0 <= 26'(quotient0) * 26'(RECIPROCAL_HIGH);
    high_product1 <= 26'(quotient1) * 26'(RECIPROCAL_HIGH);
    low_product0 <= 31'(quotient0) * 31'(RECIPROCAL_LOW);
    low_product1 <= 31'(quotient1) * 31'(RECIPROCAL_LOW);
  end

  assign product0 = 37'({high_product0, 12'd0}) + 37'(low_product0);
  assign product1 = 37'({high_product1, 12'd0}) + 37'(low_product1);

  // queue head, popped by each DE pair in stage 1
  always_ff @(posedge generator_clk) begin
    gain_pix0 <= 14'(product0 >> 23);
    gain_pix1 <= 14'(product1 >> 23);
  end

endmodule
