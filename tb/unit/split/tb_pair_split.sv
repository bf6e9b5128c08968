module tb_pair_split;
  import ffts_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                     in_first;
  logic signed [FFT_W-1:0]  in_re, in_im;
  logic                     out_first, out_pass;
  logic                     out_first_early;
  logic [9:0]               out_bin, out_addr;
  logic [2*BIN_W-1:0]       out_a, out_b;

  pair_split dut (.*);

  always #5 clk = !clk;

  int stimulus, log_file, status;
  int cycle = 0;
  int remaining = 0;
  logic        stim_rst, stim_first;
  logic [16:0] stim_re, stim_im;

  initial begin
    string stim_name, log_name;
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name))
      $fatal(1, "usage: +stim=FILE +log=FILE");
    stimulus = $fopen(stim_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) $fatal(1, "cannot open files");
    $fwrite(log_file, "latency %0d\n", dut.LATENCY);
  end

  // one stimulus line per cycle: reset, first, re, im
  always @(negedge clk) begin
    status = $fscanf(stimulus, "%h %h %h %h\n", stim_rst, stim_first, stim_re, stim_im);
    if (status != 4) begin
      $fclose(log_file);
      $finish;
    end
    rst      <= stim_rst;
    in_first <= stim_first;
    in_re    <= stim_re;
    in_im    <= stim_im;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_first && !rst) $fwrite(log_file, "in %0d\n", cycle);
    if (out_first) begin
      $fwrite(log_file, "out %0d\n", cycle);
      remaining = 1024;
    end
    if (remaining > 0) begin
      $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", out_pass, out_bin, out_addr,
              $signed(out_a[33:17]), $signed(out_a[16:0]),
              $signed(out_b[33:17]), $signed(out_b[16:0]));
      remaining = remaining - 1;
    end
  end
endmodule
