module sram_models_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RAMS = 3;

  logic clk = 1'b0;
  logic ce [RAMS];
  logic we [RAMS];
  logic [7:0] addr [RAMS];
  logic [127:0] wdata [RAMS];
  logic [27:0] rdata_64x28;
  logic [63:0] rdata_256x64;
  logic [127:0] rdata_256x128;

  int errors = 0;
  int checks = 0;
  int unsigned prng_state = 32'h2545_F491;

  fakeram7_64x28 u_ram_64x28 (
    .rd_out(rdata_64x28),
    .addr_in(addr[0][5:0]),
    .we_in(we[0]),
    .wd_in(wdata[0][27:0]),
    .clk(clk),
    .ce_in(ce[0])
  );

  fakeram_256x64 u_ram_256x64 (
    .rd_out(rdata_256x64),
    .addr_in(addr[1]),
    .we_in(we[1]),
    .wd_in(wdata[1][63:0]),
    .clk(clk),
    .ce_in(ce[1])
  );

  fakeram_256x128 u_ram_256x128 (
    .rd_out(rdata_256x128),
    .addr_in(addr[2]),
    .we_in(we[2]),
    .wd_in(wdata[2]),
    .clk(clk),
    .ce_in(ce[2])
  );

  always #0.5 clk = ~clk;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic bit [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic int width(int ram);
    case (ram)
      0: return 28;
      1: return 64;
      default: return 128;
    endcase
  endfunction

  function automatic int depth(int ram);
    return (ram == 0) ? 64 : 256;
  endfunction

  function automatic string name(int ram);
    case (ram)
      0: return "fakeram7_64x28";
      1: return "fakeram_256x64";
      default: return "fakeram_256x128";
    endcase
  endfunction

  function automatic bit [127:0] mask(int ram);
    return (width(ram) == 128) ? {128{1'b1}} : ((128'd1 << width(ram)) - 128'd1);
  endfunction

  function automatic bit [127:0] read_port(int ram);
    case (ram)
      0: return {100'd0, rdata_64x28};
      1: return {64'd0, rdata_256x64};
      default: return rdata_256x128;
    endcase
  endfunction

  // inputs change on the falling edge; a read's data are checked one falling edge after its rising edge
  task automatic idle(int ram);
    @(negedge clk);
    ce[ram] = 1'b0;
    we[ram] = 1'b0;
    addr[ram] = 8'(rand32());
    wdata[ram] = rand128();
  endtask

  task automatic write(int ram, int address, bit [127:0] data, bit enable = 1'b1);
    @(negedge clk);
    ce[ram] = enable;
    we[ram] = 1'b1;
    addr[ram] = 8'(address);
    wdata[ram] = data & mask(ram);
  endtask

  task automatic read_check(int ram, int address, bit [127:0] expected, string what);
    bit [127:0] got;
    @(negedge clk);
    ce[ram] = 1'b1;
    we[ram] = 1'b0;
    addr[ram] = 8'(address);
    wdata[ram] = rand128();
    @(negedge clk);
    ce[ram] = 1'b0;
    we[ram] = 1'b0;
    got = read_port(ram) & mask(ram);
    checks++;
    if (got !== (expected & mask(ram))) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s %s: address %0d read %h, expected %h", name(ram), what, address, got, expected & mask(ram));
    end
  endtask

  task automatic test_ram(int ram);
    bit [127:0] first;
    bit [127:0] contents [256];
    int addresses [6];
    addresses = '{0, 1, 2, depth(ram) / 2 + 3, depth(ram) - 2, depth(ram) - 1};

    // a word rewritten with complementary data reads back the second value
    foreach (addresses[i]) begin
      first = rand128();
      write(ram, addresses[i], first);
      write(ram, addresses[i], ~first);
      idle(ram);
      read_check(ram, addresses[i], ~first, "rewrite with complementary data");
      write(ram, addresses[i], first);
      read_check(ram, addresses[i], first, "write back of the first value, read in the next cycle");
      write(ram, addresses[i], ~first, 1'b0);
      read_check(ram, addresses[i], first, "write with chip enable low");
      write(ram, addresses[i], {128{1'b1}});
      write(ram, addresses[i], 128'd0);
      read_check(ram, addresses[i], 128'd0, "all ones then all zeros");
    end

    // every word distinct, then every word complemented in place
    for (int a = 0; a < depth(ram); a++) begin
      contents[a] = rand128() & mask(ram);
      write(ram, a, contents[a]);
    end
    for (int a = 0; a < depth(ram); a++)
      read_check(ram, a, contents[a], "address decode");
    for (int a = depth(ram) - 1; a >= 0; a--) begin
      contents[a] = ~contents[a] & mask(ram);
      write(ram, a, contents[a]);
    end
    for (int a = 0; a < depth(ram); a++)
      read_check(ram, a, contents[a], "in-place complement");

    // back-to-back reads of different words
    for (int i = 0; i < 64; i++) begin
      int a = int'(rand32() % depth(ram));
      read_check(ram, a, contents[a], "back-to-back read");
    end
  endtask

  initial begin
    for (int ram = 0; ram < RAMS; ram++) begin
      ce[ram] = 1'b0;
      we[ram] = 1'b0;
      addr[ram] = 8'd0;
      wdata[ram] = 128'd0;
    end
    for (int ram = 0; ram < RAMS; ram++)
      test_ram(ram);
    $display("sram models: %0d reads checked, %0d wrong", checks, errors);
    if (errors == 0 && checks > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
