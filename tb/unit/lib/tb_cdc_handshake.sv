`timescale 1ns/1ps

module tb_cdc_handshake;

  localparam int WIDTH = 40;
  localparam int TRANSFERS = 400;

  logic src_clk = 0;
  logic dst_clk = 0;
  logic src_rst = 1;
  logic dst_rst = 1;

  always #5.0 src_clk = ~src_clk;
  always #3.7 dst_clk = ~dst_clk;

  // both forms side by side, the registered one with uneven groups
  logic [1:0]       src_valid = '0;
  logic [1:0]       src_ready;
  logic [WIDTH-1:0] src_data [2];
  logic [1:0]       dst_valid;
  logic [WIDTH-1:0] dst_data [2];

  cdc_handshake #(.WIDTH(WIDTH)) direct (
    .src_clk, .src_rst, .src_valid(src_valid[0]), .src_ready(src_ready[0]), .src_data(src_data[0]),
    .dst_clk, .dst_rst, .dst_valid(dst_valid[0]), .dst_data(dst_data[0]));

  cdc_handshake #(.WIDTH(WIDTH), .LOAD_GROUP(16)) registered (
    .src_clk, .src_rst, .src_valid(src_valid[1]), .src_ready(src_ready[1]), .src_data(src_data[1]),
    .dst_clk, .dst_rst, .dst_valid(dst_valid[1]), .dst_data(dst_data[1]));

  int errors = 0;
  int sent [2] = '{0, 0};
  int received [2] = '{0, 0};

  function automatic logic [WIDTH-1:0] value(int index);
    return {8'(index), 32'(index * 32'h9E37_79B9)};
  endfunction

  // source: the next value as soon as the form allows, which for the registered form is one
  // cycle after the acceptance
  for (genvar f = 0; f < 2; f++) begin : form
    logic accepted = 1'b0;

    always @(posedge src_clk) begin
      if (src_rst && src_ready[f]) begin
        $display("ERROR form %0d ready in reset", f);
        errors++;
      end
      accepted <= 1'b0;
      if (!src_rst) begin
        if (src_valid[f] && src_ready[f]) begin
          sent[f]++;
          accepted <= 1'b1;
          if (f == 0) src_data[f] <= value(sent[f] + 1);
        end
        if (f == 1 && accepted) src_data[f] <= value(sent[f] + 1);
        src_valid[f] <= sent[f] < TRANSFERS && ($urandom % 3) != 0;
      end
    end

    // destination: every value once, in order, and the data held between transfers
    logic [WIDTH-1:0] last = '0;

    always @(posedge dst_clk)
      if (!dst_rst) begin
        if (dst_valid[f]) begin
          received[f]++;
          if (dst_data[f] !== value(received[f])) begin
            $display("ERROR form %0d transfer %0d: %h, expected %h", f, received[f], dst_data[f],
                     value(received[f]));
            errors++;
          end
          last <= dst_data[f];
        end else if (received[f] > 0 && dst_data[f] !== last) begin
          $display("ERROR form %0d data changed without a transfer", f);
          errors++;
        end
      end
  end

  initial begin
    src_data[0] = value(1);
    src_data[1] = value(1);
    repeat (5) @(posedge src_clk);
    src_rst = 0;
    dst_rst = 0;
    wait (sent[0] == TRANSFERS && sent[1] == TRANSFERS);
    repeat (20) @(posedge src_clk);
    for (int f = 0; f < 2; f++)
      if (received[f] != TRANSFERS) begin
        $display("ERROR form %0d received %0d of %0d", f, received[f], TRANSFERS);
        errors++;
      end
    if (errors == 0) $display("PASS tb_cdc_handshake: %0d transfers in each form", TRANSFERS);
    else             $display("FAIL tb_cdc_handshake: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL tb_cdc_handshake: time-out, sent %0d/%0d received %0d/%0d", sent[0], sent[1],
             received[0], received[1]);
    $finish;
  end

endmodule
