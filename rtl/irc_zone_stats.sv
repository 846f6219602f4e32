module irc_zone_stats
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        luma_de,
  input  logic [11:0] luma0,
  input  logic [11:0] luma1,
  input  logic [11:0] luma_pair_x,
  input  logic [11:0] luma_line,

  output logic        zone_row_ce,
  output logic        zone_row_we,
  output logic [5:0]  zone_row_addr,
  output logic [27:0] zone_row_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] zone_row_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        zone_sum_valid,
  output logic [24:0] zone_sum,
  output logic [4:0]  zone_sum_row,
  output logic [5:0]  zone_sum_col
);

  localparam int ZONE_PAIRS = ZONE_SIZE / 2;
  localparam logic [5:0] LAST_PAIR = 6'(ZONE_PAIRS - 1);
  localparam logic [5:0] READ_PAIR = 6'(ZONE_PAIRS / 2);
  localparam logic [6:0] LAST_LINE = 7'(ZONE_SIZE - 1);

  // datapath clock
  logic pair_valid;
  logic count_valid;
  logic segment_done;
  logic read_pending;
  logic datapath_clk;

  irc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(luma_de | pair_valid | count_valid | segment_done | read_pending | rst),
    .test_enable(test_en),
    .gated_clk(datapath_clk)
  );

  // pair sum and position flags
  logic [12:0] pair_sum;
  logic line_first_pair;
  logic frame_first_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= luma_de & (luma_pair_x < 12'(LINE_PAIRS)) & (luma_line < 12'(FRAME_LINES));
    end
  end

  always_ff @(posedge datapath_clk) begin
    pair_sum <= 13'(luma0) + 13'(luma1);
    line_first_pair <= luma_pair_x == '0;
    frame_first_line <= luma_line == '0;
  end

  // zone position of the counted pair
  logic [12:0] count_sum;
  logic [5:0] pair_in_zone;
  logic [5:0] zone_col;
  logic [6:0] line_in_zone;
  logic [4:0] zone_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= pair_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      pair_in_zone <= '0;
      zone_col <= '0;
      line_in_zone <= '0;
      zone_row <= '0;
    end else if (pair_valid) begin
      if (line_first_pair) begin
        pair_in_zone <= '0;
        zone_col <= '0;
      end else if (pair_in_zone == LAST_PAIR) begin
        pair_in_zone <= '0;
        zone_col <= zone_col + 6'd1;
      end else begin
        pair_in_zone <= pair_in_zone + 6'd1;
      end

      if (line_first_pair) begin
        if (frame_first_line) begin
          line_in_zone <= '0;
          zone_row <= '0;
        end else if (line_in_zone == LAST_LINE) begin
          line_in_zone <= '0;
          zone_row <= zone_row + 5'd1;
        end else begin
          line_in_zone <= line_in_zone + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    count_sum <= pair_sum;
  end

  // segment of one zone on one line
  logic [18:0] segment;
  logic [18:0] segment_total;
  logic [5:0] done_col;
  logic [6:0] done_line;
  logic [4:0] done_row;

  always_ff @(posedge datapath_clk) begin
    if (count_valid) begin
      segment <= (pair_in_zone == '0) ? 19'(count_sum) : segment + 19'(count_sum);
    end
    segment_total <= segment + 19'(count_sum);
    done_col <= zone_col;
    done_line <= line_in_zone;
    done_row <= zone_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= count_valid & (pair_in_zone == LAST_PAIR);
    end
  end

  // partial sum of the lines above, read in mid-zone
  logic read_request;
  logic [24:0] partial;
  logic [24:0] zone_total;

  assign read_request = count_valid & (pair_in_zone == READ_PAIR) & (line_in_zone != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= zone_row_ce & ~zone_row_we;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_pending) begin
      partial <= zone_row_rdata[24:0];
    end
  end

  assign zone_total = 25'(segment_total) + ((done_line == '0) ? 25'd0 : partial);

  // write back, or hand the finished zone on; a write wins over a read in the same cycle
  logic write_request;

  assign write_request = segment_done & (done_line != LAST_LINE);

  always_ff @(posedge clk) begin
    if (rst) begin
      zone_row_ce <= 1'b0;
      zone_row_we <= 1'b0;
      zone_row_addr <= '0;
      zone_row_wdata <= '0;
    end else begin
      zone_row_ce <= write_request | read_request;
      zone_row_we <= write_request;
      zone_row_addr <= write_request ? done_col : zone_col;
      zone_row_wdata <= 28'(zone_total);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zone_sum_valid <= 1'b0;
    end else begin
      zone_sum_valid <= segment_done & (done_line == LAST_LINE);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (segment_done) begin
      zone_sum <= zone_total;
      zone_sum_row <= done_row;
      zone_sum_col <= done_col;
    end
  end

endmodule
