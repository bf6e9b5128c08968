`timescale 1ns/1ps

module tb_reg_slice;

  localparam int WIDTH = 24;
  localparam int SEGMENTS = 120;
  localparam int SEGMENT_CYCLES = 1000;
  localparam int PERCENT [6] = '{10, 30, 50, 70, 90, 100};

  logic             clk = 0;
  logic             rst = 1;
  logic             in_valid = 0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 0;
  logic [WIDTH-1:0] out_data;

  reg_slice #(.WIDTH(WIDTH)) dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int words_out = 0;
  int resets = 0;
  int input_changes = 0;

  // cases the random traffic must reach
  int full_stalls = 0;
  int skid_fills = 0;
  int pass_through = 0;
  int drains = 0;

  // reference: the words accepted and not yet delivered
  logic [WIDTH-1:0] held [$];
  logic             last_stall = 0;
  logic [WIDTH-1:0] last_out_data;
  logic             last_out_ready = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endfunction

  // after an edge
  task automatic check_state();
    if (out_valid !== (held.size() != 0))
      fail($sformatf("out_valid %b with %0d words held", out_valid, held.size()));
    if (last_stall && !out_valid)
      fail("out_valid fell while out_ready was low");
    if (last_stall && out_data !== last_out_data)
      fail($sformatf("out_data changed from %h to %h while out_ready was low", last_out_data, out_data));
    if (last_out_ready && !in_ready)
      fail("in_ready low in the cycle after out_ready was high");
  endtask

  // The outputs are taken just after the edge, then every input is changed three times
  // between the edges, the first time to the inverse of its value so that each one moves.
  task automatic check_inputs_ignored(input logic valid, input logic [WIDTH-1:0] data,
                                      input logic ready);
    logic             held_in_ready;
    logic             held_out_valid;
    logic [WIDTH-1:0] held_out_data;

    held_in_ready  = in_ready;
    held_out_valid = out_valid;
    held_out_data  = out_data;
    for (int step = 0; step < 4; step++) begin
      if (step == 0) begin
        in_valid  = !in_valid;
        in_data   = ~in_data;
        out_ready = !out_ready;
      end else if (step < 3) begin
        in_valid  = 1'($urandom);
        in_data   = WIDTH'($urandom);
        out_ready = 1'($urandom);
      end else begin
        in_valid  = valid;
        in_data   = data;
        out_ready = ready;
      end
      #1;
      input_changes++;
      if (in_ready !== held_in_ready || out_valid !== held_out_valid || out_data !== held_out_data)
        fail($sformatf("outputs moved between edges: in_ready %b->%b out_valid %b->%b out_data %h->%h",
                       held_in_ready, in_ready, held_out_valid, out_valid, held_out_data, out_data));
    end
  endtask

  // one clock cycle, entered and left just after an edge
  task automatic cycle(input logic valid, input logic [WIDTH-1:0] data, input logic ready);
    logic in_fire;
    logic out_fire;

    check_state();
    check_inputs_ignored(valid, data, ready);

    in_fire  = in_valid && in_ready;
    out_fire = out_valid && out_ready;
    if (out_fire) begin
      if (held.size() == 0) begin
        fail($sformatf("word %h delivered with none held", out_data));
      end else begin
        logic [WIDTH-1:0] expected = held.pop_front();
        if (out_data !== expected) fail($sformatf("delivered %h, expected %h", out_data, expected));
      end
      words_out++;
    end
    if (in_fire) begin
      held.push_back(in_data);
    end
    if (held.size() > 2) fail($sformatf("%0d words taken with out_ready low", held.size()));

    if (out_valid && !out_ready && held.size() == 2) full_stalls++;
    if (in_fire && out_valid && !out_ready) skid_fills++;
    if (in_fire && out_fire) pass_through++;
    if (out_fire && !in_ready) drains++;
    last_stall     = out_valid && !out_ready;
    last_out_data  = out_data;
    last_out_ready = out_ready;

    @(posedge clk);
    #1;
  endtask

  // Reset is asserted and released between edges, and out_valid and in_ready must fall
  // without waiting for one. A word offered in reset must not be taken. The input is ready
  // from the first edge after the release, since the reset must not enter the ready's logic.
  task automatic pulse_reset();
    #2;
    in_valid = 1;
    rst = 1;
    #1;
    if (out_valid !== 1'b0) fail("out_valid high in the same cycle as the reset");
    if (in_ready !== 1'b0) fail("in_ready high in the same cycle as the reset");
    repeat (3) begin
      @(posedge clk);
      #1;
      if (out_valid !== 1'b0) fail("out_valid high in reset");
      if (in_ready !== 1'b0) fail("in_ready high in reset");
    end
    in_valid = 0;
    #2;
    rst = 0;
    #1;
    if (out_valid !== 1'b0 || in_ready !== 1'b0)
      fail($sformatf("at the reset release out_valid %b and in_ready %b, expected 0 and 0", out_valid, in_ready));
    @(posedge clk);
    #1;
    if (out_valid !== 1'b0 || in_ready !== 1'b1)
      fail($sformatf("after reset out_valid %b and in_ready %b, expected 0 and 1", out_valid, in_ready));
    held.delete();
    last_stall = 0;
    last_out_ready = 0;
    resets++;
  endtask

  // directed: the first ready cycle after reset, a stream at full rate, then a stall that fills the slice
  task automatic directed();
    int taken;

    cycle(1, 24'hA5_0001, 1);
    if (!out_valid || out_data !== 24'hA5_0001)
      fail("word offered in the first ready cycle after reset was not out one cycle later");

    for (int n = 0; n < 64; n++) begin
      cycle(1, 24'hB0_0000 + WIDTH'(n), 1);
      if (!in_ready) fail($sformatf("streaming word %0d: in_ready low", n));
      if (!out_valid || out_data !== 24'hB0_0000 + WIDTH'(n))
        fail($sformatf("streaming word %0d: out_valid %b out_data %h, not out one cycle later",
                       n, out_valid, out_data));
    end

    taken = 0;
    for (int n = 0; n < 12; n++) begin
      if (in_ready) taken++;
      cycle(1, 24'hC0_0000 + WIDTH'(n), 0);
    end
    if (taken > 2) fail($sformatf("%0d words taken with out_ready low", taken));
    if (in_ready) fail("in_ready still high after twelve cycles with out_ready low");
    cycle(1, 24'hC1_0000, 1);
    if (!in_ready) fail("in_ready low one cycle after out_ready went high");
    repeat (4) cycle(0, '0, 1);
    if (held.size() != 0) fail($sformatf("%0d words left after draining", held.size()));
  endtask

  initial begin
    int valid_odds;
    int ready_odds;
    logic first;

    #1;
    if (out_valid !== 1'b0) fail("out_valid high in reset");
    repeat (3) @(posedge clk);
    #3;
    rst = 0;
    @(posedge clk);
    #1;
    if (out_valid !== 1'b0 || in_ready !== 1'b1)
      fail($sformatf("after reset out_valid %b and in_ready %b, expected 0 and 1", out_valid, in_ready));

    directed();
    pulse_reset();
    directed();

    // random traffic, with a reset in the middle of every twentieth segment
    first = 1;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      valid_odds = PERCENT[$urandom % 6];
      ready_odds = PERCENT[$urandom % 6];
      for (int n = 0; n < SEGMENT_CYCLES; n++) begin
        if (segment % 20 == 10 && n == SEGMENT_CYCLES / 2) begin
          pulse_reset();
          first = 1;
        end
        cycle(first || ($urandom % 100) < valid_odds, WIDTH'($urandom),
              ($urandom % 100) < ready_odds);
        first = 0;
      end
    end

    repeat (4) cycle(0, '0, 1);
    if (held.size() != 0) fail($sformatf("%0d words never delivered", held.size()));
    if (words_out < 30000 || full_stalls < 1000 || skid_fills < 1000 || pass_through < 1000 ||
        drains < 1000 || resets < 6)
      fail($sformatf("coverage short: %0d words, %0d full stalls, %0d skid fills, %0d pass-through, %0d drains, %0d resets",
                     words_out, full_stalls, skid_fills, pass_through, drains, resets));

    if (errors == 0)
      $display("PASS reg_slice: %0d words, %0d full stalls, %0d skid fills, %0d resets, %0d input changes",
               words_out, full_stalls, skid_fills, resets, input_changes);
    else
      $display("FAIL reg_slice: %0d errors", errors);
    $finish;
  end

endmodule
