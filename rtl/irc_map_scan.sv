module irc_map_scan
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  active,
  input  logic                  start,
  input  logic [1:0]            pass,
  input  logic [7:0]            decay,

  output logic [1:0]            raw_ce,
  output logic [1:0][7:0]       raw_addr,
  input  logic [1:0][63:0]      raw_rdata,

  output logic [1:0]            shaped_ce,
  output logic [1:0]            shaped_we,
  output logic [1:0][7:0]       shaped_addr,
  output logic [63:0]           shaped_wdata,
  input  logic [1:0][63:0]      shaped_rdata
);

  // pass 0 runs west to east from the raw map, 1 east to west, 2 north to south, 3 south to north
  localparam int SLOTS = 3;
  localparam int STAGES = 6;
  localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);
  localparam logic [4:0] LAST_ROW = 5'(ZONE_ROWS - 1);
  localparam logic [4:0] LAST_GROUP_ROW = 5'(ZONE_ROWS - SLOTS);
  localparam logic [5:0] LAST_COL = 6'(ZONE_COLS - 1);

  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [1:0] lane;
    logic       first;
    logic       word_start;
    logic       word_end;
    logic       ram;
    logic [7:0] addr;
  } zone_t;

  logic vertical;
  logic reverse;
  logic from_raw;

  assign vertical = pass[1];
  assign reverse = pass[0];
  assign from_raw = pass == 2'd0;

  // zone order: three rows interleaved along a row, or the four lanes of a word down a column
  logic issuing;
  logic [1:0] count_slot;
  logic [1:0] count_lane;
  logic [3:0] count_block;
  logic [4:0] count_row;
  logic last_zone;

  assign last_zone = vertical
    ? (count_lane == 2'd3) & (count_row == LAST_ROW) & (count_block == 4'd15)
    : (count_slot == LAST_SLOT) & (count_lane == 2'd3) & (count_block == 4'd15) & (count_row == LAST_GROUP_ROW);

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      issuing <= 1'b0;
      count_slot <= '0;
      count_lane <= '0;
      count_block <= '0;
      count_row <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      count_slot <= '0;
      count_lane <= '0;
      count_block <= '0;
      count_row <= '0;
    end else if (issuing) begin
      if (last_zone) begin
        issuing <= 1'b0;
      end
      if (vertical) begin
        count_lane <= count_lane + 2'd1;
        if (count_lane == 2'd3) begin
          count_row <= (count_row == LAST_ROW) ? 5'd0 : count_row + 5'd1;
          if (count_row == LAST_ROW) begin
            count_block <= count_block + 4'd1;
          end
        end
      end else begin
        count_slot <= (count_slot == LAST_SLOT) ? 2'd0 : count_slot + 2'd1;
        if (count_slot == LAST_SLOT) begin
          count_lane <= count_lane + 2'd1;
          if (count_lane == 2'd3) begin
            count_block <= count_block + 4'd1;
            if (count_block == 4'd15) begin
              count_row <= count_row + 5'(SLOTS);
            end
          end
        end
      end
    end
  end

  // issued zone
  logic [4:0] issue_row;
  logic [5:0] issue_col;
  zone_t issue;

  always_comb begin
    if (vertical) begin
      issue_row = reverse ? LAST_ROW - count_row : count_row;
      issue_col = {count_block, count_lane};
      issue.slot = 2'd0;
      issue.first = count_row == '0;
    end else begin
      issue_row = count_row + 5'(count_slot);
      issue_col = reverse ? LAST_COL - {count_block, count_lane} : {count_block, count_lane};
      issue.slot = count_slot;
      issue.first = (count_block == '0) & (count_lane == '0);
    end
    issue.valid = issuing;
    issue.lane = issue_col[1:0];
    issue.word_start = count_lane == 2'd0;
    issue.word_end = count_lane == 2'd3;
    issue.ram = issue_row[0];
    issue.addr = {issue_row[4:1], issue_col[5:2]};
  end

  zone_t stage [1:STAGES];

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

  // word fetch, two cycles ahead of its capture
  logic read_request;
  logic write_request;

  assign read_request = issuing & issue.word_start;
  assign write_request = stage[6].valid & stage[6].word_end;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      raw_ce <= '0;
      raw_addr <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        raw_ce[i] <= read_request & from_raw & (issue.ram == 1'(i));
        raw_addr[i] <= (read_request & from_raw & (issue.ram == 1'(i))) ? issue.addr : 8'd0;
      end
    end
  end

  // reads and in-place writes never meet: reads leave in cycles 0 to 2 of each
  // twelve (0 of each four down a column), writes in cycles 3 to 5 (1 of four)
  logic [1:0] shaped_read;
  logic [1:0] shaped_write;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      shaped_read[i] = read_request & ~from_raw & (issue.ram == 1'(i));
      shaped_write[i] = write_request & (stage[6].ram == 1'(i));
    end
  end

  logic [SLOTS-1:0][63:0] slot_word;
  logic [SLOTS-1:0][63:0] collected;
  logic [63:0] written_word;
  logic [63:0] selected_word;

  always_comb begin
    case (stage[6].slot)
      2'd0: written_word = collected[0];
      2'd1: written_word = collected[1];
      default: written_word = collected[2];
    endcase
    case (stage[3].slot)
      2'd0: selected_word = slot_word[0];
      2'd1: selected_word = slot_word[1];
      default: selected_word = slot_word[2];
    endcase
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
          shaped_addr[i] <= stage[6].addr;
        end else if (shaped_read[i]) begin
          shaped_addr[i] <= issue.addr;
        end else begin
          shaped_addr[i] <= 8'd0;
        end
      end
      shaped_wdata <= write_request ? written_word : 64'd0;
    end
  end

  // capture and lane select
  logic [15:0] own_heat;

  always_ff @(posedge clk) begin
    if (stage[2].valid & stage[2].word_start) begin
      slot_word[stage[2].slot] <= from_raw ? raw_rdata[stage[2].ram] : shaped_rdata[stage[2].ram];
    end
  end

  always_ff @(posedge clk) begin
    own_heat <= selected_word[16*stage[3].lane +: 16];
  end

  // recursion: a zone meets the decayed heat of the zone issued three (four down a column) cycles before
  logic [15:0] heat;
  logic [15:0] heat_delayed;
  logic [15:0] neighbour;
  logic [19:0] decayed_low;
  logic [19:0] decayed_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] decayed_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] decayed;

  // local copy of the decay, taken at the pass start
  logic [7:0] pass_decay;

  always_ff @(posedge clk) begin
    if (start) begin
      pass_decay <= decay;
    end
  end

  assign neighbour = vertical ? heat_delayed : heat;
  assign decayed_sum = 24'(decayed_low) + {decayed_high, 4'd0};

  always_ff @(posedge clk) begin
    decayed_low <= 20'(neighbour) * 20'(pass_decay[3:0]);
    decayed_high <= 20'(neighbour) * 20'(pass_decay[7:4]);
    decayed <= decayed_sum[23:8];
    heat_delayed <= heat;
  end

  always_ff @(posedge clk) begin
    if (stage[4].first || own_heat > decayed) begin
      heat <= own_heat;
    end else begin
      heat <= decayed;
    end
  end

  // collect the word of each slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage[5].valid && stage[5].slot == 2'(slot) && stage[5].lane == 2'(lane)) begin
          collected[slot][16*lane +: 16] <= heat;
        end
      end
    end
  end

endmodule
