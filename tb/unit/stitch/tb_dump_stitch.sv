module tb_dump_stitch;
  import ffts_pkg::*;
  import stitch_pkg::*;

  parameter int RD_LATENCY      = 3;
  parameter int MEAS_RD_LATENCY = 2;

  logic clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rst = 1'b1;
  logic sys_rst = 1'b1;

  logic              dump_start = 1'b0, dump_end = 1'b0;
  logic              desc_valid = 1'b0, desc_ready;
  dump_desc_t        desc = '0;
  logic              integ_rd_bank, meas_rd_bank;
  logic [10:0]       integ_rd_addr_a, integ_rd_addr_b;
  logic [ACC_W-1:0]  integ_rd_data_a, integ_rd_data_b;
  logic              integ_first_a = 1'b0, integ_first_b = 1'b0;
  frame_token_t      integ_token_a = '0, integ_token_b = '0;
  logic [8:0]        meas_rd_addr_a, meas_rd_addr_b;
  logic [MEAS_W-1:0] meas_rd_data_a, meas_rd_data_b;
  logic [12:0]       stitch_length = '0;
  logic [15:0]       stitch_crossover = '0, stitch_b_offset = '0;
  logic [1:0]        stitch_order = '0;
  logic [31:0]       gain_a = '0, gain_b = '0;
  logic [63:0][9:0]  meas_bins_a = '0, meas_bins_b = '0;
  logic              record_abandoned;
  logic              rec_valid, rec_ready = 1'b0;
  record_tag_t       rec_tag;
  logic [31:0]       rec_data;

  dump_stitch #(.RD_LATENCY(RD_LATENCY), .MEAS_RD_LATENCY(MEAS_RD_LATENCY)) dut (.*);

  always #5 clk = !clk;
  always #6.5 sys_clk = !sys_clk;

  // integrator and measurement read ports
  logic [ACC_W-1:0]  integ_mem [2][2][2048];
  logic [MEAS_W-1:0] meas_mem  [2][2][512];
  logic [RD_LATENCY-1:0][ACC_W-1:0]       integ_pipe_a, integ_pipe_b;
  logic [MEAS_RD_LATENCY-1:0][MEAS_W-1:0] meas_pipe_a, meas_pipe_b;

  always @(posedge clk) begin
    integ_pipe_a[0] <= integ_mem[integ_rd_bank][0][integ_rd_addr_a];
    integ_pipe_b[0] <= integ_mem[integ_rd_bank][1][integ_rd_addr_b];
    meas_pipe_a[0]  <= meas_mem[meas_rd_bank][0][meas_rd_addr_a];
    meas_pipe_b[0]  <= meas_mem[meas_rd_bank][1][meas_rd_addr_b];
    for (int i = 1; i < RD_LATENCY; i++) begin
      integ_pipe_a[i] <= integ_pipe_a[i-1];
      integ_pipe_b[i] <= integ_pipe_b[i-1];
    end
    for (int i = 1; i < MEAS_RD_LATENCY; i++) begin
      meas_pipe_a[i] <= meas_pipe_a[i-1];
      meas_pipe_b[i] <= meas_pipe_b[i-1];
    end
  end

  assign integ_rd_data_a = integ_pipe_a[RD_LATENCY-1];
  assign integ_rd_data_b = integ_pipe_b[RD_LATENCY-1];
  assign meas_rd_data_a  = meas_pipe_a[MEAS_RD_LATENCY-1];
  assign meas_rd_data_b  = meas_pipe_b[MEAS_RD_LATENCY-1];

  // record consumer on the system clock, ready about half of the time unless held
  int log_file;
  logic [15:0] lfsr = 16'hACE1;
  bit held = 1'b0;

  always @(posedge sys_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!sys_rst && rec_valid && rec_ready) $fwrite(log_file, "W %0d %08x\n", rec_tag, rec_data);
  end

  always @(negedge sys_clk) rec_ready <= (lfsr[0] || lfsr[3]) && !held;

  // the FIFO must never refuse a word outside a reset
  int refused = 0;
  always @(posedge clk)
    if (!rst && dut.wr_valid && !dut.wr_ready && !dut.fifo_in_reset) refused++;

  int abandoned_pulses = 0;
  always @(posedge clk)
    if (!rst && record_abandoned) abandoned_pulses++;

  // record plan
  int plan;
  string prefix;
  int number, bank, meas, length, crossover, b_offset, order, count_a, count_b;
  int reclaim_delay, reclaim_subband, reclaim_bank, sysrst_delay, hold_at, release_after;
  logic [31:0] plan_gain_a, plan_gain_b;
  int seconds, cycles, frames, integrated_a, integrated_b, flagbits, generation_a, generation_b;
  int chop_enable, chop_phase, chop_end, chop_edge_known;
  logic [31:0] chop_offset;
  logic [ACC_W-1:0]  integ_file [4096];
  logic [MEAS_W-1:0] meas_file [1024];

  task automatic cycles_wait(int n);
    repeat (n) @(negedge clk);
  endtask

  initial begin
    string plan_name, log_name, tag;
    int value;
    if (!$value$plusargs("plan=%s", plan_name) || !$value$plusargs("log=%s", log_name)
        || !$value$plusargs("data=%s", prefix))
      $fatal(1, "usage: +plan=FILE +log=FILE +data=PREFIX");
    plan     = $fopen(plan_name, "r");
    log_file = $fopen(log_name, "w");
    if (plan == 0 || log_file == 0) $fatal(1, "cannot open files");

    cycles_wait(8);
    rst = 1'b0;
    #20 sys_rst = 1'b0;
    cycles_wait(20);

    while ($fscanf(plan, "R %d %d %d %d %d %d %d %h %h %d %d %d %d %d %d %d %d\n", number, bank, meas,
                   length, crossover, b_offset, order, plan_gain_a, plan_gain_b, count_a, count_b,
                   reclaim_delay, reclaim_subband, reclaim_bank, sysrst_delay, hold_at,
                   release_after) == 17) begin
      int waited;
      if ($fscanf(plan, "D %d %d %d %d %d %d %d %d %d %d %d %d %h\n", seconds, cycles, frames,
                  integrated_a, integrated_b, flagbits, generation_a, generation_b, chop_enable,
                  chop_phase, chop_end, chop_edge_known, chop_offset) != 13)
        $fatal(1, "plan: no D line for record %0d", number);
      if ($fscanf(plan, "%s", tag) != 1 || tag != "A") $fatal(1, "plan: no A line");
      for (int i = 0; i < 64; i++) begin
        if ($fscanf(plan, " %d", value) != 1) $fatal(1, "plan: bins A");
        meas_bins_a[i] = value[9:0];
      end
      if ($fscanf(plan, "%s", tag) != 1 || tag != "B") $fatal(1, "plan: no B line");
      for (int i = 0; i < 64; i++) begin
        if ($fscanf(plan, " %d", value) != 1) $fatal(1, "plan: bins B");
        meas_bins_b[i] = value[9:0];
      end
      void'($fscanf(plan, "\n"));
      if (hold_at == 0) held = 1'b1;

      // dump start takes the bins, the counts come with the descriptor
      dump_start = 1'b1;
      cycles_wait(1);
      dump_start = 1'b0;
      cycles_wait(70);
      meas_bins_a = '1;
      meas_bins_b = '1;

      // dump end takes the readout settings
      stitch_length    = 13'(length);
      stitch_crossover = 16'(crossover);
      stitch_b_offset  = 16'(b_offset);
      stitch_order     = 2'(order);
      gain_a           = plan_gain_a;
      gain_b           = plan_gain_b;
      dump_end = 1'b1;
      cycles_wait(1);
      dump_end = 1'b0;
      cycles_wait(3);
      stitch_length = 13'd5;
      gain_a        = '0;
      gain_b        = '0;

      $readmemh($sformatf("%s_%0d_integ.hex", prefix, number), integ_file);
      $readmemh($sformatf("%s_%0d_meas.hex", prefix, number), meas_file);
      for (int i = 0; i < 2048; i++) begin
        integ_mem[bank][0][i] = integ_file[i];
        integ_mem[bank][1][i] = integ_file[2048 + i];
      end
      for (int i = 0; i < 512; i++) begin
        meas_mem[bank][0][i] = meas_file[i];
        meas_mem[bank][1][i] = meas_file[512 + i];
      end

      desc = '{bank: 1'(bank), meas: 1'(meas), meas_count_a: 7'(count_a), meas_count_b: 7'(count_b),
               dump_number: 32'(number), seconds: 32'(seconds),
               cycles: 32'(cycles), frames: 20'(frames), integrated_a: 20'(integrated_a),
               integrated_b: 20'(integrated_b), saturated_a: flagbits[0], saturated_b: flagbits[1],
               fault_a: flagbits[2], fault_b: flagbits[3], not_locked: flagbits[4],
               pulse_missed: flagbits[5], coef_set_a: flagbits[7], coef_set_b: flagbits[8],
               meas_saturated_a: flagbits[9], meas_saturated_b: flagbits[10],
               generation_a: 16'(generation_a), generation_b: 16'(generation_b),
               chop_enable: 1'(chop_enable), chop_phase: 1'(chop_phase), chop_end: 2'(chop_end),
               chop_edge_known: 1'(chop_edge_known), chop_offset: chop_offset};
      desc_valid = 1'b1;
      do @(posedge clk); while (!desc_ready);
      @(negedge clk);
      desc_valid = 1'b0;
      desc = '0;

      // the consumer is held from the start of the record or some cycles after its descriptor
      if (hold_at > 0) begin
        cycles_wait(hold_at);
        held = 1'b1;
      end

      if (reclaim_delay > 0) begin
        cycles_wait(reclaim_delay - ((hold_at > 0) ? hold_at : 0));
        if (reclaim_subband == 0) begin
          integ_first_a = 1'b1;
          integ_token_a = '{first: 1'b1, last: 1'b0, bank: 1'(reclaim_bank), coef_set: 1'b0,
                            meas: 1'b0, accumulate: 1'b1};
        end else begin
          integ_first_b = 1'b1;
          integ_token_b = '{first: 1'b1, last: 1'b0, bank: 1'(reclaim_bank), coef_set: 1'b0,
                            meas: 1'b0, accumulate: 1'b1};
        end
        cycles_wait(1);
        integ_first_a = 1'b0;
        integ_first_b = 1'b0;
        integ_token_a = '0;
        integ_token_b = '0;
      end

      if (release_after > 0) begin
        cycles_wait(release_after);
        held = 1'b0;
      end

      if (sysrst_delay > 0) begin
        cycles_wait(sysrst_delay);
        @(negedge sys_clk);
        sys_rst = 1'b1;
        $fwrite(log_file, "X\n");
        repeat (4) @(negedge sys_clk);
        sys_rst = 1'b0;
      end

      // a readout that never returns to idle ends the plan, and the check reports the rest missing
      waited = 0;
      while (!desc_ready && waited < 200_000) begin
        cycles_wait(1);
        waited++;
      end
      if (!desc_ready) begin
        $fwrite(log_file, "BUSY %0d %0d\n", number, waited);
        break;
      end
      cycles_wait(50);
    end

    // let the consumer empty the FIFO
    held = 1'b0;
    while (rec_valid || dut.wr_level != 0) @(negedge sys_clk);
    repeat (20) @(negedge sys_clk);
    $fwrite(log_file, "REFUSED %0d\nABANDONED %0d\nEND\n", refused, abandoned_pulses);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "time-out");
  end
endmodule
