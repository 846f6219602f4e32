module irc_map_diffuse
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  active,
  input  logic                  start,
  input  logic [8:0]            w_centre,
  input  logic [8:0]            w_edge,
  input  logic [8:0]            w_corner,

  output logic [1:0]            shaped_ce,
  output logic [1:0]            shaped_we,
  output logic [1:0][7:0]       shaped_addr,
  output logic [63:0]           shaped_wdata,
  input  logic [1:0][63:0]      shaped_rdata,

  output logic [1:0]            window_ce,
  output logic [1:0]            window_we,
  output logic [1:0][5:0]       window_addr,
  output logic [1:0][27:0]      window_wdata,
  input  logic [1:0][27:0]      window_rdata
);

  // step r reads rows r and r + 1 of the pass-4 map and row r - 1 from window r - 1 mod 2,
  // saves row r into window r mod 2 and writes filtered row r - 1 and the first 63 zones of row r;
  // a last step of one column finishes zone (26, 63)
  localparam logic [4:0] LAST_ROW = 5'(ZONE_ROWS - 1);
  localparam logic [4:0] END_STEP = 5'(ZONE_ROWS);
  localparam logic [28:0] ROUNDING = 29'd128;

  typedef struct packed {
    logic       valid;
    logic [4:0] step;
    logic [5:0] col;
  } column_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] row;
    logic [5:0] col;
  } zone_t;

  typedef struct packed {
    logic [15:0] up;
    logic [15:0] centre;
    logic [15:0] down;
  } heat_column_t;

  // column order
  logic issuing;
  logic [4:0] count_step;
  logic [5:0] count_col;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      issuing <= 1'b0;
      count_step <= '0;
      count_col <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      count_step <= '0;
      count_col <= '0;
    end else if (issuing) begin
      count_col <= count_col + 6'd1;
      if (count_col == 6'd63) begin
        count_step <= count_step + 5'd1;
      end
      if (count_step == END_STEP) begin
        issuing <= 1'b0;
      end
    end
  end

  column_t issue;
  column_t stage [1:5];

  assign issue.valid = issuing;
  assign issue.step = count_step;
  assign issue.col = count_col;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      for (int i = 1; i <= 5; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int i = 2; i <= 5; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // map reads in cycle 0 of each four, writes in cycle 2, so they never meet
  logic read_request;
  logic [4:1] next_row;
  logic [1:0] shaped_read;
  logic [1:0] shaped_write;
  zone_t write_zone;
  logic [63:0] collected;

  assign read_request = issuing & (count_col[1:0] == 2'd0) & (count_step != END_STEP);
  assign next_row = count_step[4:1] + 4'(count_step[0]);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      shaped_read[i] = read_request & ((count_step[0] == 1'(i)) | (count_step != LAST_ROW));
      shaped_write[i] = write_zone.valid & (write_zone.col[1:0] == 2'd3) & (write_zone.row[0] == 1'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      shaped_ce <= '0;
      shaped_we <= '0;
      shaped_addr <= '0;
      shaped_wdata <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        shaped_ce[i] <= shaped_read[i] | shaped_write[i];
        shaped_we[i] <= shaped_write[i];
        if (shaped_write[i]) begin
          shaped_addr[i] <= {write_zone.row[4:1], write_zone.col[5:2]};
        end else if (shaped_read[i]) begin
          shaped_addr[i] <= (count_step[0] == 1'(i)) ? {count_step[4:1], count_col[5:2]} : {next_row, count_col[5:2]};
        end else begin
          shaped_addr[i] <= 8'd0;
        end
      end
      shaped_wdata <= (write_zone.valid & (write_zone.col[1:0] == 2'd3)) ? collected : 64'd0;
    end
  end

  // capture rows r and r + 1
  logic [63:0] centre_word;
  logic [63:0] down_word;

  always_ff @(posedge clk) begin
    if (stage[2].valid & (stage[2].col[1:0] == 2'd0)) begin
      centre_word <= shaped_rdata[stage[2].step[0]];
      down_word <= shaped_rdata[~stage[2].step[0]];
    end
  end

  // the bottom row stands in for the row below it
  logic [15:0] centre_heat;
  logic [15:0] down_heat;

  assign centre_heat = centre_word[16*stage[3].col[1:0] +: 16];
  assign down_heat = (stage[3].step == LAST_ROW) ? centre_heat : down_word[16*stage[3].col[1:0] +: 16];

  // window write of row r and read of row r - 1, both three cycles after the column is issued
  logic [1:0] window_read;
  logic [1:0] window_write;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      window_write[i] = stage[3].valid & (stage[3].step[0] == 1'(i)) & (stage[3].step < LAST_ROW);
      window_read[i] = stage[3].valid & (stage[3].step[0] != 1'(i)) & (stage[3].step != '0) & (stage[3].step != END_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      window_ce <= '0;
      window_we <= '0;
      window_addr <= '0;
      window_wdata <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        window_ce[i] <= window_read[i] | window_write[i];
        window_we[i] <= window_write[i];
        window_addr[i] <= (window_read[i] | window_write[i]) ? stage[3].col : 6'd0;
        window_wdata[i] <= window_write[i] ? 28'(centre_heat) : 28'd0;
      end
    end
  end

  // rows r and r + 1 wait two cycles for the window read
  logic [1:0][15:0] held_centre;
  logic [1:0][15:0] held_down;

  always_ff @(posedge clk) begin
    held_centre <= {held_centre[0], centre_heat};
    held_down <= {held_down[0], down_heat};
  end

  // three-column neighbourhood; the top row stands in for the row above it
  heat_column_t right_column;
  heat_column_t middle_column;
  heat_column_t left_column;

  always_ff @(posedge clk) begin
    right_column.up <= (stage[5].step == '0) ? held_centre[1] : window_rdata[~stage[5].step[0]][15:0];
    right_column.centre <= held_centre[1];
    right_column.down <= held_down[1];
    middle_column <= right_column;
    left_column <= middle_column;
  end

  // edge and corner sums of one zone; column 0 and column 63 reuse their own column
  column_t sum_column;
  heat_column_t west;
  heat_column_t east;
  zone_t sum_zone;
  logic [17:0] edge_sum;
  logic [17:0] corner_sum;
  logic [15:0] centre_value;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      sum_column <= '0;
    end else begin
      sum_column <= stage[5];
    end
  end

  always_comb begin
    if (sum_column.col == '0) begin
      west = left_column;
      east = middle_column;
    end else if (sum_column.col == 6'd1) begin
      west = middle_column;
      east = right_column;
    end else begin
      west = left_column;
      east = right_column;
    end
  end

  logic [4:0] previous_step;

  assign previous_step = sum_column.step - 5'd1;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      sum_zone <= '0;
    end else begin
      sum_zone.valid <= sum_column.valid & ((sum_column.col != '0) | (sum_column.step != '0));
      sum_zone.row <= (sum_column.col == '0) ? previous_step : sum_column.step;
      sum_zone.col <= sum_column.col - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    edge_sum <= 18'(middle_column.up) + 18'(middle_column.down) + 18'(west.centre) + 18'(east.centre);
    corner_sum <= 18'(west.up) + 18'(east.up) + 18'(west.down) + 18'(east.down);
    centre_value <= middle_column.centre;
  end

  // weighted sum
  zone_t product_zone;
  logic [24:0] centre_product;
  logic [26:0] edge_product;
  logic [26:0] corner_product;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      product_zone <= '0;
    end else begin
      product_zone <= sum_zone;
    end
  end

  logic [8:0] centre_weight;
  logic [8:0] edge_weight;
  logic [8:0] corner_weight;

  always_ff @(posedge clk) begin
    if (start) begin
      centre_weight <= w_centre;
      edge_weight <= w_edge;
      corner_weight <= w_corner;
    end
  end

  always_ff @(posedge clk) begin
    centre_product <= 25'(centre_value) * 25'(centre_weight);
    edge_product <= 27'(edge_sum) * 27'(edge_weight);
    corner_product <= 27'(corner_sum) * 27'(corner_weight);
  end

  zone_t filtered_zone;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] weighted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] filtered;

  assign weighted = 29'(centre_product) + 29'(edge_product) + 29'(corner_product) + ROUNDING;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      filtered_zone <= '0;
    end else begin
      filtered_zone <= product_zone;
    end
  end

  always_ff @(posedge clk) begin
    filtered <= (weighted[28:24] != '0) ? 16'hffff : weighted[23:8];
  end

  // collect the word
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      write_zone <= '0;
    end else begin
      write_zone <= filtered_zone;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (filtered_zone.valid && filtered_zone.col[1:0] == 2'(lane)) begin
        collected[16*lane +: 16] <= filtered;
      end
    end
  end

endmodule
