`timescale 1ns / 1ps

module tb_meas_accum;
  import ffts_pkg::*;

  localparam int LATENCY = 533;
  localparam int RD_LATENCY = 4;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_DUMPS = 8;
  localparam int MAX_PRELOADS = 256;
  localparam int OFFSET = 16;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                      rst;
  logic                      in_first;
  logic                      in_first_early;
  frame_token_t              in_token;
  logic                      in_pass;
  logic [9:0]                in_bin;
  logic [135:0]              in_p;
  logic [6:0]                bin_count;
  logic [63:0][9:0]          bin_list;
  logic                      frame_done;
  frame_token_t              done_token;
  logic [1:0]                saturated;
  logic                      rd_bank;
  logic [8:0]                rd_addr;
  logic [63:0]               rd_data;

  meas_accum dut (.*);

  // vectors
  string        dir;
  logic [146:0] data [MAX_FRAMES * 1024];
  logic [63:0]  expect_word [MAX_DUMPS * 512];
  int plan_first[MAX_FRAMES], plan_last[MAX_FRAMES], plan_bank[MAX_FRAMES], plan_meas[MAX_FRAMES];
  int plan_accumulate[MAX_FRAMES], plan_dump[MAX_FRAMES];
  int result_frame[MAX_DUMPS], result_bank[MAX_DUMPS];
  int result_flag_0[MAX_DUMPS], result_flag_1[MAX_DUMPS];
  int list_count[MAX_DUMPS];
  int list_bins[MAX_DUMPS][64];
  int preload_after[MAX_PRELOADS], preload_bank[MAX_PRELOADS], preload_entry[MAX_PRELOADS];
  logic [63:0] preload_value[MAX_PRELOADS];
  int frames, dumps, preloads, reset_cycle, reset_length;

  initial begin
    int fd;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "no +vectors= directory");
    $readmemh({dir, "/meas_data.hex"}, data);
    $readmemh({dir, "/meas_expect.hex"}, expect_word);
    fd = $fopen({dir, "/meas_plan.txt"}, "r");
    if (fd == 0) $fatal(1, "no meas_plan.txt");
    if ($fscanf(fd, "%d %d %d %d %d", frames, dumps, preloads, reset_cycle, reset_length) != 5) $fatal(1, "bad meas_plan.txt");
    for (int f = 0; f < frames; f++)
      if ($fscanf(fd, "%d %d %d %d %d %d", plan_first[f], plan_last[f], plan_bank[f], plan_meas[f],
                  plan_accumulate[f], plan_dump[f]) != 6) $fatal(1, "bad frame line %0d", f);
    for (int d = 0; d < dumps; d++)
      if ($fscanf(fd, "%d %d %d %d", result_frame[d], result_bank[d], result_flag_0[d],
                  result_flag_1[d]) != 4) $fatal(1, "bad dump line %0d", d);
    for (int d = 0; d < dumps; d++) begin
      if ($fscanf(fd, "%d", list_count[d]) != 1) $fatal(1, "bad list line %0d", d);
      for (int s = 0; s < 64; s++)
        if ($fscanf(fd, "%d", list_bins[d][s]) != 1) $fatal(1, "bad list line %0d", d);
    end
    for (int i = 0; i < preloads; i++)
      if ($fscanf(fd, "%d %d %d %h", preload_after[i], preload_bank[i], preload_entry[i],
                  preload_value[i]) != 4) $fatal(1, "bad preload line %0d", i);
    $fclose(fd);
  end

  task automatic preload(int bank, int entry, logic [63:0] value);
    if (bank == 0) dut.g_bank[0].u_ram.mem[entry[8:0]] = value;
    else           dut.g_bank[1].u_ram.mem[entry[8:0]] = value;
  endtask

  task automatic select_bins(int d);
    bin_count <= 7'(list_count[d]);
    for (int s = 0; s < 64; s++) bin_list[s] <= 10'(list_bins[d][s]);
  endtask

  int cycle = 0;
  int errors = 0;
  int words_compared = 0;
  int done_count = 0;
  int flags_compared = 0;
  frame_token_t sent_token [MAX_FRAMES];

  int read_dump = -1;
  int read_index = 0;
  int read_queue [$];
  int rd_dump_pipe [RD_LATENCY + 1];
  int rd_index_pipe [RD_LATENCY + 1];

  initial begin
    rst = 1'b1;
    in_first = 1'b0;
    in_first_early = 1'b0;
    in_token = '0;
    in_pass = 1'b0;
    in_bin = '0;
    in_p = '0;
    rd_bank = 1'b0;
    rd_addr = '0;
    bin_count = '0;
    bin_list = '0;
    for (int i = 0; i <= RD_LATENCY; i++) rd_dump_pipe[i] = -1;
  end

  always @(posedge clk) begin
    int f, t;
    cycle <= cycle + 1;
    if (cycle == 8 || cycle == reset_cycle + reset_length) rst <= 1'b0;
    if (cycle == reset_cycle) rst <= 1'b1;
    if (cycle == 4) select_bins(0);

    // The token and the early first flag lead each frame by one cycle, as the
    // subband's registered token and the pair split's out_first_early do.
    in_first_early <= 1'b0;
    if (cycle + 1 >= OFFSET && cycle + 1 < OFFSET + frames * 1024 && (cycle + 1 - OFFSET) % 1024 == 0) begin
      frame_token_t token;
      f = (cycle + 1 - OFFSET) / 1024;
      token = '0;
      token.first = plan_first[f][0];
      token.last = plan_last[f][0];
      token.bank = plan_bank[f][0];
      token.meas = plan_meas[f][0];
      token.accumulate = plan_accumulate[f][0];
      in_token <= token;
      sent_token[f] = token;
      in_first_early <= 1'b1;
    end

    // stream; the next dump's bins are offered during the last frame of the one before
    if (cycle >= OFFSET && cycle < OFFSET + frames * 1024) begin
      f = (cycle - OFFSET) / 1024;
      t = (cycle - OFFSET) % 1024;
      if (t == 700 && plan_last[f] != 0 && plan_dump[f] + 1 < dumps) select_bins(plan_dump[f] + 1);
      in_first <= t == 0;
      {in_pass, in_bin, in_p} <= data[f * 1024 + t];
    end else begin
      in_first <= 1'b0;
    end

    // frame end
    // frame end, placed by its timing; the frame cut by the reset has none
    if (frame_done) begin
      int done_frame;
      done_frame = (cycle - 1 - LATENCY - OFFSET) / 1024;
      if ((cycle - 1 - LATENCY - OFFSET) % 1024 != 1023 || done_frame >= frames
          || done_token != sent_token[done_frame]) begin
        $display("ERROR cycle %0d: frame_done with token %b, frame %0d", cycle - 1, done_token, done_frame);
        errors++;
      end
      for (int i = 0; i < preloads; i++)
        if (preload_after[i] == done_frame) preload(preload_bank[i], preload_entry[i], preload_value[i]);
      for (int d = 0; d < dumps; d++)
        if (result_frame[d] == done_frame) begin
          read_queue.push_back(d);
          flags_compared++;
          if (saturated != {1'(result_flag_1[d]), 1'(result_flag_0[d])}) begin
            $display("ERROR dump %0d: saturated %b, expected %0d%0d", d, saturated,
                     result_flag_1[d], result_flag_0[d]);
            errors++;
          end
        end
      done_count++;
    end

    // rd_data of the cycle that ended belongs to the request RD_LATENCY cycles before it
    if (rd_dump_pipe[RD_LATENCY] >= 0) begin
      int d, i;
      d = rd_dump_pipe[RD_LATENCY];
      i = rd_index_pipe[RD_LATENCY];
      words_compared++;
      if (rd_data != expect_word[d * 512 + i]) begin
        if (errors < 20)
          $display("ERROR dump %0d slot %0d core %0d part %0d: %h, expected %h", d, i / 8, (i / 2) % 4, i % 2,
                   rd_data, expect_word[d * 512 + i]);
        errors++;
      end
    end

    // readout, one dump at a time
    if (read_dump < 0 && read_queue.size() > 0) begin
      read_dump = read_queue.pop_front();
      read_index = 0;
    end
    for (int i = RD_LATENCY; i > 0; i--) begin
      rd_dump_pipe[i] = rd_dump_pipe[i-1];
      rd_index_pipe[i] = rd_index_pipe[i-1];
    end
    if (read_dump >= 0) begin
      rd_bank <= result_bank[read_dump][0];
      rd_addr <= 9'(read_index);
      rd_dump_pipe[0] = read_dump;
      rd_index_pipe[0] = read_index;
      read_index++;
      if (read_index == 512) read_dump = -1;
    end else begin
      rd_dump_pipe[0] = -1;
    end

    if (cycle == OFFSET + frames * 1024 + LATENCY + 16) begin
      if (done_count != frames - 1) begin
        $display("ERROR %0d frame_done pulses, expected %0d", done_count, frames - 1);
        errors++;
      end
      if (flags_compared != dumps) begin
        $display("ERROR %0d saturation flags compared, expected %0d", flags_compared, dumps);
        errors++;
      end
      if (words_compared != dumps * 512) begin
        $display("ERROR %0d words compared, expected %0d", words_compared, dumps * 512);
        errors++;
      end
      $display("meas_accum: %0d dumps, %0d words compared, %0d errors", dumps, words_compared, errors);
      if (errors != 0) $fatal(1, "meas_accum FAILED");
      $display("meas_accum PASSED");
      $finish;
    end
  end

endmodule
