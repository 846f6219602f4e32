module irc_map_history
  import irc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              active,
  input  logic                              start,
  input  logic [4:0]                        leak,
  input  logic [4:0]                        leak_previous,
  input  logic                              history_valid,
  input  logic [CURVE_POINTS-1:0][13:0]     gain_points,

  output logic [1:0]                        shaped_ce,
  output logic [1:0][7:0]                   shaped_addr,
  input  logic [1:0][63:0]                  shaped_rdata,

  output logic [1:0]                        history_ce,
  output logic [1:0]                        history_we,
  output logic [1:0][7:0]                   history_addr,
  output logic [127:0]                      history_wdata,
  input  logic [1:0][127:0]                 history_rdata,

  output logic                              gain_wr_en,
  output logic                              gain_wr_sel,
  output logic [7:0]                        gain_wr_addr,
  output logic [63:0]                       gain_wr_data
);

  localparam logic [4:0] LAST_ROW = 5'(ZONE_ROWS - 1);
  localparam int CURVE_LATENCY = 4;
  localparam int STAGES = 9 + CURVE_LATENCY;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       ram;
    logic [7:0] addr;
  } zone_t;

  // zone order: row by row, one zone per cycle
  logic issuing;
  logic [4:0] count_row;
  logic [5:0] count_col;
  logic last_zone;

  assign last_zone = (count_row == LAST_ROW) & (count_col == 6'd63);

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      issuing <= 1'b0;
      count_row <= '0;
      count_col <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      count_row <= '0;
      count_col <= '0;
    end else if (issuing) begin
      count_col <= count_col + 6'd1;
      if (count_col == 6'd63) begin
        count_row <= count_row + 5'd1;
      end
      if (last_zone) begin
        issuing <= 1'b0;
      end
    end
  end

  zone_t issue;
  zone_t stage [1:STAGES];

  assign issue.valid = issuing;
  assign issue.lane = count_col[1:0];
  assign issue.ram = count_row[0];
  assign issue.addr = {count_row[4:1], count_col[5:2]};

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      for (int i = 1; i <= STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int i = 2; i <= STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // word reads in cycle 0 of each four; history writes land in cycle 3
  logic read_request;
  logic history_write;

  assign read_request = issuing & (issue.lane == 2'd0);
  assign history_write = stage[8].valid & (stage[8].lane == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      shaped_ce <= '0;
      shaped_addr <= '0;
      history_ce <= '0;
      history_we <= '0;
      history_addr <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        shaped_ce[i] <= read_request & (issue.ram == 1'(i));
        shaped_addr[i] <= (read_request & (issue.ram == 1'(i))) ? issue.addr : 8'd0;
        history_ce[i] <= (read_request & (issue.ram == 1'(i))) | (history_write & (stage[8].ram == 1'(i)));
        history_we[i] <= history_write & (stage[8].ram == 1'(i));
        if (history_write & (stage[8].ram == 1'(i))) begin
          history_addr[i] <= stage[8].addr;
        end else if (read_request & (issue.ram == 1'(i))) begin
          history_addr[i] <= issue.addr;
        end else begin
          history_addr[i] <= 8'd0;
        end
      end
    end
  end

  // capture and lane select
  logic [63:0] heat_word;
  logic [127:0] history_word;
  logic [15:0] heat_lane;
  logic [31:0] history_lane;

  always_ff @(posedge clk) begin
    if (stage[2].valid & (stage[2].lane == 2'd0)) begin
      heat_word <= shaped_rdata[stage[2].ram];
      history_word <= history_rdata[stage[2].ram];
    end
  end

  always_ff @(posedge clk) begin
    heat_lane <= heat_word[16*stage[3].lane +: 16];
    history_lane <= history_word[32*stage[3].lane +: 32];
  end

  // history rescaled to the new leak
  logic raise;
  logic [4:0] rescale;
  logic [4:0] pass_leak;
  logic [47:0] raised;
  logic [31:0] adjusted;
  logic [15:0] adjusted_heat;

  always_ff @(posedge clk) begin
    if (start) begin
      raise <= leak >= leak_previous;
      rescale <= (leak >= leak_previous) ? leak - leak_previous : leak_previous - leak;
      pass_leak <= leak;
    end
  end

  assign raised = 48'(history_lane) << rescale;

  always_ff @(posedge clk) begin
    if (!raise) begin
      adjusted <= history_lane >> rescale;
    end else if (raised[47:32] != '0) begin
      adjusted <= '1;
    end else begin
      adjusted <= raised[31:0];
    end
    adjusted_heat <= heat_lane;
  end

  // leaky accumulation; with the leak at 16 or below the retained part is at most
  // 2^32 - 2^16, so adding a 16-bit heat never passes 2^32 - 1 and needs no saturation
  logic [31:0] retained;
  logic [15:0] retained_heat;
  logic [31:0] history_next;

  always_ff @(posedge clk) begin
    retained <= adjusted - (adjusted >> pass_leak);
    retained_heat <= adjusted_heat;
  end

  always_ff @(posedge clk) begin
    if (!history_valid) begin
      history_next <= 32'(retained_heat);
    end else begin
      history_next <= retained + 32'(retained_heat);
    end
  end

  // gain curve input
  logic [31:0] history_scaled;
  logic [15:0] gain_index;
  logic [127:0] history_collected;

  assign history_scaled = history_next >> pass_leak;

  always_ff @(posedge clk) begin
    gain_index <= (history_scaled[31:16] != '0) ? 16'hffff : history_scaled[15:0];
    for (int lane = 0; lane < 4; lane++) begin
      if (stage[7].valid && stage[7].lane == 2'(lane)) begin
        history_collected[32*lane +: 32] <= history_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      history_wdata <= '0;
    end else begin
      history_wdata <= history_write ? history_collected : 128'd0;
    end
  end

  logic [13:0] gain;

  irc_curve #(
    .IN_WIDTH(16),
    .POINT_WIDTH(14),
    .POINTS(CURVE_POINTS)
  ) u_curve (
    .clk(clk),
    .x(gain_index),
    .points(gain_points),
    .y(gain)
  );

  // collect and write the gain word
  logic [63:0] gain_collected;
  logic gain_write;

  assign gain_write = stage[STAGES].valid & (stage[STAGES].lane == 2'd3);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stage[STAGES-1].valid && stage[STAGES-1].lane == 2'(lane)) begin
        gain_collected[16*lane +: 16] <= {2'b00, gain};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      gain_wr_en <= 1'b0;
      gain_wr_sel <= 1'b0;
      gain_wr_addr <= '0;
      gain_wr_data <= '0;
    end else begin
      gain_wr_en <= gain_write;
      gain_wr_sel <= gain_write & stage[STAGES].ram;
      gain_wr_addr <= gain_write ? stage[STAGES].addr : 8'd0;
      gain_wr_data <= gain_write ? gain_collected : 64'd0;
    end
  end

endmodule
