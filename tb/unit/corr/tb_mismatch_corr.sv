`timescale 1ns / 1ps

module tb_mismatch_corr;
  import ffts_pkg::*;

  localparam int LATENCY = 11;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_CMDS = 20000;
  localparam int OFFSET = 16;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                 rst;
  logic                 in_first;
  frame_token_t         in_token;
  logic [9:0]           in_addr;
  logic [135:0]         in_p;
  logic                 cmd_valid;
  coef_cmd_t            cmd;
  logic                 cmd_ready;
  logic                 init_set;
  logic [15:0]          init_generation;
  logic                 swap_request;
  logic                 active_set;
  logic [15:0]          active_generation;
  logic                 out_first;
  frame_token_t         out_token;
  logic [9:0]           out_addr;
  logic [35:0]          out_lower, out_upper;

  mismatch_corr dut (.*);

  // vectors
  string      dir;
  logic [135:0] data   [MAX_FRAMES * 1024];
  logic [71:0]  expect_word [MAX_FRAMES * 1024];
  logic [95:0]  cmds   [MAX_CMDS];
  int plan_first[MAX_FRAMES], plan_last[MAX_FRAMES], plan_bank[MAX_FRAMES], plan_meas[MAX_FRAMES];
  int plan_accumulate[MAX_FRAMES], plan_invert[MAX_FRAMES], plan_set[MAX_FRAMES];
  int plan_generation[MAX_FRAMES], plan_compare[MAX_FRAMES];
  int frames, cmd_count, reset_cycle, reset_length, reset_set, reset_generation;

  initial begin
    int fd;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "no +vectors= directory");
    $readmemh({dir, "/corr_data.hex"}, data);
    $readmemh({dir, "/corr_expect.hex"}, expect_word);
    $readmemh({dir, "/corr_cmds.hex"}, cmds);
    fd = $fopen({dir, "/corr_events.txt"}, "r");
    if (fd == 0) $fatal(1, "no corr_events.txt");
    if ($fscanf(fd, "%d %d %d %d %d %d", frames, cmd_count, reset_cycle, reset_length,
                reset_set, reset_generation) != 6) $fatal(1, "bad corr_events.txt");
    $fclose(fd);
    fd = $fopen({dir, "/corr_plan.txt"}, "r");
    if (fd == 0) $fatal(1, "no corr_plan.txt");
    for (int f = 0; f < frames; f++)
      if ($fscanf(fd, "%d %d %d %d %d %d %d %d %d", plan_first[f], plan_last[f], plan_bank[f],
                  plan_meas[f], plan_accumulate[f], plan_invert[f], plan_set[f],
                  plan_generation[f], plan_compare[f]) != 9) $fatal(1, "bad corr_plan.txt line %0d", f);
    $fclose(fd);
  end

  function automatic int pass_addr(int t);
    return t < 512 ? t : 1535 - t;
  endfunction

  // stimulus and frame control
  int  cycle = 0;
  int  next_cmd = 0;
  logic set_token = 1'b0;
  int  errors = 0;
  int  compared = 0;
  int  taken_after_reset = 0;
  frame_token_t sent_token [MAX_FRAMES];

  initial begin
    rst = 1'b1;
    init_set = 1'b0;
    init_generation = 16'h0005;
    in_first = 1'b0;
    in_token = '0;
    in_addr = '0;
    in_p = '0;
    cmd_valid = 1'b0;
    cmd = '0;
  end

  always @(posedge clk) begin
    int f, t;
    cycle <= cycle + 1;

    // reset at the start and once in mid-traffic
    if (cycle == 8) rst <= 1'b0;
    if (cycle == reset_cycle) begin
      rst <= 1'b1;
      init_set <= reset_set[0];
      init_generation <= 16'(reset_generation);
    end
    if (cycle == reset_cycle + reset_length) rst <= 1'b0;

    // coefficient FIFO: the entry under test is offered from its cycle on
    if (cmd_valid && cmd_ready) begin
      if (cycle - 1 == reset_cycle + reset_length + 1) taken_after_reset++;
      next_cmd <= next_cmd + 1;
    end
    begin
      int n;
      n = (cmd_valid && cmd_ready) ? next_cmd + 1 : next_cmd;
      if (n < cmd_count && cycle >= int'(cmds[n][95:64])) begin
        cmd_valid <= 1'b1;
        cmd <= cmds[n][63:0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
    if (rst && cmd_ready) begin
      $display("ERROR cycle %0d: cmd_ready asserted in reset", cycle);
      errors++;
    end

    // signal stream
    if (cycle >= OFFSET && cycle < OFFSET + frames * 1024) begin
      frame_token_t token;
      f = (cycle - OFFSET) / 1024;
      t = (cycle - OFFSET) % 1024;
      if (t == 0) begin
        if (plan_first[f] != 0 && swap_request) set_token = !set_token;
        token.first = plan_first[f][0];
        token.last = plan_last[f][0];
        token.bank = plan_bank[f][0];
        token.meas = plan_meas[f][0];
        token.accumulate = plan_accumulate[f][0];
        token.coef_set = set_token ^ plan_invert[f][0];
        in_token <= token;
        sent_token[f] = token;
        sent_token[f].coef_set = plan_set[f][0];
      end
      in_first <= t == 0;
      in_addr <= 10'(pass_addr(t));
      in_p <= data[f * 1024 + t];
    end else begin
      in_first <= 1'b0;
    end

    // outputs seen in the previous cycle belong to the input of LATENCY cycles before it
    begin
      int input_cycle;
      input_cycle = cycle - 1 - LATENCY;
      if (input_cycle >= OFFSET && input_cycle < OFFSET + frames * 1024 && !rst
          && !(input_cycle >= reset_cycle - LATENCY && input_cycle < reset_cycle + reset_length)) begin
        f = (input_cycle - OFFSET) / 1024;
        t = (input_cycle - OFFSET) % 1024;
        if (out_first != (t == 0)) begin
          $display("ERROR frame %0d t %0d: out_first %0d", f, t, out_first);
          errors++;
        end
        if (t == 0 && (active_set != plan_set[f][0] || active_generation != 16'(plan_generation[f]))) begin
          $display("ERROR frame %0d: active set %0d generation %h, expected %0d %h", f, active_set,
                   active_generation, plan_set[f], plan_generation[f]);
          errors++;
        end
        if (plan_compare[f] != 0) begin
          compared++;
          if (out_token != sent_token[f] || out_addr != 10'(pass_addr(t))
              || {out_lower, out_upper} != expect_word[f * 1024 + t]) begin
            if (errors < 20)
              $display("ERROR frame %0d t %0d: token %b addr %0d lower %h upper %h, expected %b %0d %h %h",
                       f, t, out_token, out_addr, out_lower, out_upper, sent_token[f], pass_addr(t),
                       expect_word[f * 1024 + t][71:36], expect_word[f * 1024 + t][35:0]);
            errors++;
          end
        end
      end
    end

    if (cycle == OFFSET + frames * 1024 + LATENCY + 4) begin
      int expected_compares;
      expected_compares = 0;
      for (int i = 0; i < frames; i++) expected_compares += plan_compare[i] * 1024;
      if (compared != expected_compares) begin
        $display("ERROR %0d outputs compared, expected %0d", compared, expected_compares);
        errors++;
      end
      if (next_cmd != cmd_count) begin
        $display("ERROR %0d of %0d coefficient entries taken", next_cmd, cmd_count);
        errors++;
      end
      if (taken_after_reset != 1) begin
        $display("ERROR entry offered in the first cycle after reset was not taken in the second");
        errors++;
      end
      $display("mismatch_corr: %0d outputs compared, %0d entries taken, %0d errors", compared, next_cmd, errors);
      if (errors != 0) $fatal(1, "mismatch_corr FAILED");
      $display("mismatch_corr PASSED");
      $finish;
    end
  end

endmodule
