`timescale 1ps / 1ps

module tb_capture;
  import capture_pkg::*;

  localparam longint SIG_PS = 10000;
  localparam longint SYS_PS = 9990;
  localparam int     IDLE_LIMIT = 64;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // clocks, the system oscillator is not locked to the sample clock
  logic clk_sig = 1'b0;
  logic clk_sys = 1'b0;

  initial forever #(SIG_PS / 2) clk_sig = ~clk_sig;
  initial begin
    #1234;
    forever #(SYS_PS / 2) clk_sys = ~clk_sys;
  end

  logic rst_sys   = 1'b1;
  logic rst_sig   = 1'b1;
  logic cap_reset = 1'b1;

  // converter
  logic       pad_dco;
  logic [7:0] pad_lane;
  logic       pad_frame;
  logic       spi_sclk;
  logic       spi_csn;
  logic       spi_mosi;
  logic       spi_miso;

  converter_model converter (
    .pad_dco   (pad_dco),
    .pad_lane  (pad_lane),
    .pad_frame (pad_frame),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // capture unit
  logic              clk_cap;
  logic [3:0][10:0]  sample;
  logic              sample_fault;
  logic              cmd_valid;
  logic              cmd_ready;
  command_t          cmd;
  logic              status_valid;
  status_t           status;
  logic              cap_up;
  logic              dco_lost;
  logic              level_fault;

  adc_capture capture (
    .pad_dco      (pad_dco),
    .pad_lane     (pad_lane),
    .pad_frame    (pad_frame),
    .clk_cap      (clk_cap),
    .clk_sig      (clk_sig),
    .rst_sig      (rst_sig),
    .sample       (sample),
    .sample_fault (sample_fault),
    .clk_sys      (clk_sys),
    .rst_sys      (rst_sys),
    .cap_reset    (cap_reset),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd          (cmd),
    .status_valid (status_valid),
    .status       (status),
    .cap_up       (cap_up),
    .dco_lost     (dco_lost),
    .level_fault  (level_fault)
  );

  // alignment sequencer and spi master
  logic               realign = 1'b0;
  logic [3:0][9:0]    offset;
  logic [15:0]        lane_idle_limit = 16'(IDLE_LIMIT);
  logic               aligned;
  logic               capture_fault;
  logic [4:0]         fault_cause;
  logic [15:0]        align_count;
  logic [15:0]        fail_count;
  logic [15:0]        fault_count;
  logic [8:0][6:0]    lane_tap;
  logic [8:0][7:0]    lane_eye;
  logic [7:0][2:0]    lane_slip;
  logic               spi_hold;
  logic               align_spi_valid;
  logic               align_spi_ready;
  logic [14:0]        align_spi_addr;
  logic [7:0]         align_spi_wdata;
  logic               align_spi_done;

  adc_align align (
    .clk             (clk_sys),
    .rst             (rst_sys),
    .realign         (realign),
    .offset          (offset),
    .lane_idle_limit (lane_idle_limit),
    .aligned         (aligned),
    .capture_fault   (capture_fault),
    .fault_cause     (fault_cause),
    .align_count     (align_count),
    .fail_count      (fail_count),
    .fault_count     (fault_count),
    .lane_tap        (lane_tap),
    .lane_eye        (lane_eye),
    .lane_slip       (lane_slip),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd             (cmd),
    .status_valid    (status_valid),
    .status          (status),
    .cap_up          (cap_up),
    .dco_lost        (dco_lost),
    .level_fault     (level_fault),
    .spi_hold        (spi_hold),
    .spi_valid       (align_spi_valid),
    .spi_ready       (align_spi_ready),
    .spi_addr        (align_spi_addr),
    .spi_wdata       (align_spi_wdata),
    .spi_done        (align_spi_done)
  );

  logic        host_valid = 1'b0;
  logic        host_ready;
  logic        host_read  = 1'b0;
  logic [14:0] host_addr  = '0;
  logic [7:0]  host_wdata = '0;
  logic        host_done;
  logic [7:0]  host_rdata;
  logic        spi_busy;

  adc_spi spi (
    .clk         (clk_sys),
    .rst         (rst_sys),
    .align_hold  (spi_hold),
    .align_valid (align_spi_valid),
    .align_ready (align_spi_ready),
    .align_read  (1'b0),
    .align_addr  (align_spi_addr),
    .align_wdata (align_spi_wdata),
    .align_done  (align_spi_done),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_read   (host_read),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_done   (host_done),
    .host_rdata  (host_rdata),
    .busy        (spi_busy),
    .spi_sclk    (spi_sclk),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso)
  );

  // checker: every unflagged word is the next converter sample less its offsets

  localparam int HISTORY = 1 << 20;

  logic [3:0][9:0] offset_expected;
  longint          next_index = -1;
  longint          good_words = 0;
  longint          fault_words = 0;
  int              mismatches = 0;
  int              tolerated = 0;
  logic            tolerate = 1'b0;
  int              clipped_low = 0;
  int              clipped_high = 0;

  function automatic logic [10:0] remove_offset(input logic [9:0] raw, input logic [9:0] off);
    return 11'($signed(raw)) - 11'($signed(off));
  endfunction

  function automatic logic sample_matches(input longint index, input logic [3:0][10:0] word);
    if (index < 0 || !converter.sent_normal[index % HISTORY]) return 1'b0;
    for (int core = 0; core < 4; core++)
      if (word[core] != remove_offset(converter.sent[index % HISTORY][core], offset_expected[core]))
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_sig)
    if (!rst_sig) begin
      if (sample_fault) begin
        fault_words++;
        next_index = -1;
      end else begin
        if (next_index < 0) begin
          for (longint back = 1; back < 64 && next_index < 0; back++)
            if (sample_matches(converter.sample_count - back, sample)) next_index = converter.sample_count - back;
          if (next_index < 0 && tolerate) begin
            tolerated++;
          end else if (next_index < 0) begin
            mismatches++;
            if (mismatches < 10) fail($sformatf("unflagged word %h matches no recent sample", sample));
          end
        end else if (!sample_matches(next_index, sample)) begin
          if (tolerate) begin
            tolerated++;
          end else begin
            mismatches++;
            if (mismatches < 10)
              fail($sformatf("word %h differs from sample %0d (%h)", sample, next_index, converter.sent[next_index % HISTORY]));
          end
          next_index = -1;
        end
        if (next_index >= 0) begin
          good_words++;
          next_index++;
          for (int core = 0; core < 4; core++) begin
            if ($signed(sample[core]) == -11'sd1023) clipped_low++;
            if ($signed(sample[core]) == 11'sd1023)  clipped_high++;
          end
        end
      end
    end

  // ports of a domain in reset never accept a transfer
  always @(posedge clk_sys)
    if (!rst_sys && !cap_up && cmd_ready) fail("command port ready while the capture side is down");

  // Every failed attempt is reported with the state that gave up. The cases fail one attempt
  // in all, so a run that keeps failing stops at 50 instead of at the time-out.
  logic [4:0] previous_state = '0;
  int         failed_attempts = 0;
  always @(posedge clk_sys) begin
    if (align.state == align.A_RETRY && previous_state != 5'(align.A_RETRY)) begin
      $display("%0t alignment attempt failed in state %0d, last pass %b", $time, previous_state,
               align.status.pass);
      failed_attempts++;
      if (failed_attempts == 50) $fatal(1, "FAIL alignment failed 50 times");
    end
    previous_state = 5'(align.state);
  end

  int capture_faults = 0;
  always @(posedge clk_sys)
    if (capture_fault) capture_faults++;

  // fifo level seen while reading, for the record
  int level_min = 99;
  int level_max = -1;
  int level_seen = 0;
  int level_count [17];
  initial foreach (level_count[i]) level_count[i] = 0;
  always @(posedge clk_sig) begin
    if (aligned && !sample_fault && !rst_sig) begin
      if (level_seen < level_min) level_min = level_seen;
      if (level_seen > level_max) level_max = level_seen;
      level_count[level_seen]++;
    end
    level_seen = int'(capture.datapath.rd_level);
  end

  // helpers

  task automatic wait_aligned(input longint limit_ns, input string what);
    longint start = $time;
    while (!aligned && ($time - start) < limit_ns * 1000) @(posedge clk_sys);
    if (!aligned) fail({"not aligned in time: ", what});
    else $display("%0t aligned after %s in %0d ns, alignments %0d, failed attempts %0d",
                  $time, what, ($time - start) / 1000, align_count, fail_count);
  endtask

  task automatic expect_good(input longint duration_ns, input longint minimum, input string what);
    longint good_before = good_words;
    int     bad    = mismatches;
    #(duration_ns * 1000);
    if (good_words - good_before < minimum)
      fail($sformatf("%s: %0d good words, expected at least %0d", what, good_words - good_before, minimum));
    if (mismatches != bad) fail($sformatf("%s: %0d mismatches", what, mismatches - bad));
    $display("%0t %s: %0d good words compared", $time, what, good_words - good_before);
  endtask

  // inputs change just after a clock edge, and ready is judged just before the next one
  task automatic sys_cycle();
    @(posedge clk_sys);
    #100;
  endtask

  // a host transfer is a one-cycle pulse sent while host_ready is high
  task automatic host_spi(input logic read, input logic [14:0] addr, input logic [7:0] data,
                          output logic [7:0] result);
    forever begin
      @(negedge clk_sys);
      if (host_ready) break;
    end
    sys_cycle();
    host_valid = 1'b1;
    host_read  = read;
    host_addr  = addr;
    host_wdata = data;
    sys_cycle();
    host_valid = 1'b0;
    while (!host_done) sys_cycle();
    result = host_rdata;
  endtask

  // A level fault toggles the crossing to the system side, so a signal reset is made twice, with
  // one alignment between, to meet both toggle states.
  task automatic signal_reset_alone(input string what);
    automatic int          faults_before = int'(fault_count);
    automatic logic [15:0] aligns_before = align_count;
    @(posedge clk_sig);
    #100;
    rst_sig = 1'b1;
    repeat (5) @(posedge clk_sig);
    #100;
    rst_sig = 1'b0;
    @(posedge clk_sig);
    #100;
    if (!sample_fault) fail($sformatf("unflagged sample in the first cycle after the %s", what));
    expect_good(10_000, 900, $sformatf("data after %s", what));
    if (!aligned) begin
      fail($sformatf("%s dropped the alignment", what));
      wait_aligned(600_000, what);
    end
    if (int'(fault_count) != faults_before || align_count != aligns_before)
      fail($sformatf("%s counted %0d faults and %0d alignments", what, int'(fault_count) - faults_before,
                     align_count - aligns_before));
  endtask

  task automatic wait_fault(input int count, input longint limit_ns, input string what);
    longint start = $time;
    while (capture_faults == count && ($time - start) < limit_ns * 1000) @(posedge clk_sys);
    if (capture_faults == count) fail({"no capture fault raised: ", what});
    else $display("%0t capture fault after %s, cause %b", $time, what, fault_cause);
  endtask

  // scenario

  logic [7:0] readback;
  int         faults_before;

  initial begin
    offset          = '{10'(-512), 10'(511), 10'(-3), 10'(5)};
    offset_expected = offset;

    #200_000;
    sys_cycle();
    rst_sys   = 1'b0;
    cap_reset = 1'b0;
    @(posedge clk_sig);
    #100;
    rst_sig   = 1'b0;

    // power-up alignment through the spi
    wait_aligned(600_000, "power-up");
    if (converter.test_mode != 8'h00) fail("converter left in test mode");
    if (converter.spi_writes != 6) fail($sformatf("%0d converter writes, expected 6", converter.spi_writes));
    for (int lane = 0; lane < 9; lane++)
      $display("lane %0d: tap %0d, eye %0d taps, slip %0d", lane, lane_tap[lane], lane_eye[lane],
               lane < 8 ? lane_slip[lane] : 2);
    expect_good(20_000, 1900, "normal data");

    // clipped input with non-zero offsets
    converter.clip_mode = 1;
    expect_good(10_000, 950, "clipped input");
    converter.clip_mode = 0;
    if (clipped_low == 0 || clipped_high == 0)
      fail($sformatf("clipped extremes not seen (%0d low, %0d high)", clipped_low, clipped_high));

    // host read through the spi
    host_spi(1'b1, 15'h000D, 8'h00, readback);
    if (readback != 8'h00) fail($sformatf("test mode read back %h", readback));
    host_spi(1'b1, 15'h001A, 8'h00, readback);
    if (readback != 8'hB9) fail($sformatf("pattern register read back %h", readback));

    // a data lane stops toggling, and the words before its limit is reached are corrupt but not flagged
    faults_before = capture_faults;
    tolerate = 1'b1;
    converter.lane_stuck[5] = 1'b1;
    begin
      automatic longint stop_time = $time;
      while (!sample_fault && ($time - stop_time) < longint'(IDLE_LIMIT + 40) * SIG_PS) @(posedge clk_sig);
      if (!sample_fault) fail("stuck lane not flagged within its limit");
      else $display("%0t stuck lane flagged after %0d samples, %0d corrupt words passed unflagged",
                    $time, ($time - stop_time) / SIG_PS, tolerated);
    end
    tolerate = 1'b0;
    wait_fault(faults_before, 5_000, "stuck lane");
    if (fault_cause != 5'b00010) fail($sformatf("stuck lane reported as cause %b", fault_cause));
    #150_000_000;
    if (aligned) fail("aligned while a lane is stuck");
    converter.lane_stuck[5] = 1'b0;
    wait_aligned(600_000, "stuck lane");
    expect_good(10_000, 950, "data after stuck lane");

    // lost data clock
    faults_before = capture_faults;
    converter.dco_enable = 1'b0;
    wait_fault(faults_before, 5_000, "lost dco");
    repeat (200) @(posedge clk_sys);
    if (!dco_lost) fail("dco loss not detected");
    #3_000_000;
    converter.dco_enable = 1'b1;
    wait_aligned(600_000, "lost dco");
    expect_good(10_000, 950, "data after lost dco");

    // capture reset alone, with new offsets and a host access in the first cycle after it
    sys_cycle();
    cap_reset = 1'b1;
    repeat (10) sys_cycle();
    if (cap_up) fail("capture side reported up during its reset");
    cap_reset       = 1'b0;
    offset          = '{10'(7), 10'(-100), 10'(0), 10'(-1)};
    offset_expected = offset;
    if (!host_ready) fail("spi host port not ready in the first cycle after the capture reset");
    host_spi(1'b1, 15'h000D, 8'h00, readback);
    if (readback != 8'h00) fail($sformatf("test mode read back %h after capture reset", readback));
    wait_aligned(600_000, "capture reset");
    expect_good(10_000, 950, "data after capture reset");

    // signal reset alone
    signal_reset_alone("signal reset");

    // host realignment request
    sys_cycle();
    realign = 1'b1;
    sys_cycle();
    realign = 1'b0;
    repeat (5) sys_cycle();
    if (aligned) fail("realign request ignored");
    wait_aligned(600_000, "realign request");
    expect_good(10_000, 950, "data after realign request");
    signal_reset_alone("signal reset after the realignment");

    // host reads sent in the two cycles after the sequencer raised its hold run before its writes
    for (int late = 0; late < 2; late++) begin
      sys_cycle();
      realign = 1'b1;
      sys_cycle();
      realign = 1'b0;
      @(posedge spi_hold);
      #100;
      repeat (late) sys_cycle();
      if (!host_ready) fail($sformatf("spi host port not ready %0d cycles after the hold rose", late));
      host_valid = 1'b1;
      host_read  = 1'b1;
      host_addr  = 15'h000D;
      sys_cycle();
      host_valid = 1'b0;
      while (!host_done) sys_cycle();
      if (host_rdata != 8'h00) fail($sformatf("host read %0d cycles into the hold saw test mode %h", late, host_rdata));
      wait_aligned(600_000, "realign with a host read");
    end
    expect_good(10_000, 950, "data after realign with host reads");

    $display("fifo level while reading: %0d to %0d", level_min, level_max);
    for (int level = 0; level <= 16; level++)
      if (level_count[level] != 0) $display("fifo level %0d: %0d cycles", level, level_count[level]);
    $display("words compared %0d, flagged %0d, mismatches %0d, capture faults %0d, failed attempts %0d, spi errors %0d",
             good_words, fault_words, mismatches, capture_faults, fail_count, converter.spi_errors);
    if (converter.spi_errors != 0) fail("converter saw a malformed spi frame");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

  initial begin
    #50_000_000_000;
    $fatal(1, "FAIL time-out");
  end

endmodule
