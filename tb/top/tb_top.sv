`timescale 1ps / 1ps

module tb_top;

  import ffts_pkg::*;

  // case files and plusargs
  string  case_name;
  string  case_dir;
  int     dump_frames;
  longint lead_frames;
  longint case_samples;
  int     setup_count;
  int     action_count;
  int     expect_words;
  int     expect_records;
  int     candidate_count;
  int     loopback_words;
  int     fault_count;
  longint idle_fault [2];
  int     fault_window;
  logic [9:0] offsets [2][4];
  bit     loopback;
  longint watchdog_ps;
  int     drain_us;

  localparam int SETUP_MAX  = 1 << 17;
  localparam int ACTION_MAX = 1 << 16;
  localparam int EXPECT_MAX = 1 << 21;
  localparam int CANDIDATE_MAX = 4096;
  localparam int FAULT_MAX = 16;
  localparam int DUMP_MAX = 1024;

  localparam logic [3:0] SETUP_SIGNAL_RESET = 4'd2;

  logic [67:0]  setup_list  [SETUP_MAX];
  logic [159:0] action_list [ACTION_MAX];
  logic [34:0]  expected    [EXPECT_MAX];
  logic [175:0] candidates  [CANDIDATE_MAX];
  logic [175:0] fault_list  [FAULT_MAX];
  logic [127:0] dump_list   [DUMP_MAX];

  int errors = 0;
  int record_errors = 0;

  // record mismatches and other errors are each printed up to 40 times, so that a check at the
  // end of a case is still seen after a bad record
  int errors_printed = 0;

  function automatic void fail(input string message, input bit record = 1'b0);
    errors++;
    if (record) begin
      record_errors++;
      if (record_errors > 40) return;
    end else begin
      errors_printed++;
      if (errors_printed > 40) return;
    end
    $display("ERROR %s: %s", case_name, message);
  endfunction


  // board clocks
  logic clk_ref = 1'b0;
  logic clk_osc = 1'b0;
  logic rgmii_rxc = 1'b0;

  // sample clock reference, the time base of both converters
  always #5000 clk_ref = ~clk_ref;

  // local oscillator 25 ppm fast, PHY clock 62.5 ppm slow, both unrelated to the reference
  initial forever begin
    #20000 clk_osc = 1'b1;
    #19999 clk_osc = 1'b0;
  end

  // RXC runs at 25 MHz while the PHY links at 100 Mb/s
  int rxc_half_ps = 4000;

  initial forever begin
    #(rxc_half_ps) rgmii_rxc = 1'b1;
    #(rxc_half_ps) rgmii_rxc = 1'b0;
    #(rxc_half_ps) rgmii_rxc = 1'b1;
    #(rxc_half_ps + 1) rgmii_rxc = 1'b0;
  end

  // converters, each with its own DCO phase, lane skews and wander
  wire       adc_a_dco, adc_a_frame, adc_b_dco, adc_b_frame;
  wire [7:0] adc_a_lane, adc_b_lane;
  wire       adc_a_sclk, adc_a_cs_n, adc_a_sdi, adc_a_sdo, adc_a_pdwn;
  wire       adc_b_sclk, adc_b_cs_n, adc_b_sdi, adc_b_sdo, adc_b_pdwn;

  adc_model #(.NAME("A"), .DCO_PHASE_PS(35), .WANDER_PS(120), .WANDER_SLOTS(48), .WANDER_START(0),
              .SKEW_PS('{0, 120, 380, 650, 90, 510, 240, 900, 300})) adc_a (
    .dco(adc_a_dco), .frame(adc_a_frame), .lane(adc_a_lane),
    .spi_sclk(adc_a_sclk), .spi_cs_n(adc_a_cs_n), .spi_sdi(adc_a_sdi), .spi_sdo(adc_a_sdo));

  adc_model #(.NAME("B"), .DCO_PHASE_PS(-160), .WANDER_PS(150), .WANDER_SLOTS(80), .WANDER_START(333),
              .SKEW_PS('{700, 20, 260, 1100, 480, 0, 830, 150, 410})) adc_b (
    .dco(adc_b_dco), .frame(adc_b_frame), .lane(adc_b_lane),
    .spi_sclk(adc_b_sclk), .spi_cs_n(adc_b_cs_n), .spi_sdi(adc_b_sdi), .spi_sdo(adc_b_sdo));

  // remaining board
  logic       pps = 1'b0;
  wire        chopper_phase;
  wire        rgmii_rx_ctl;
  wire  [3:0] rgmii_rxd;
  wire  [3:0] led;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire  [3:0] rgmii_txd;
  wire        mdio;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0] sdram_dqm, sdram_ba;
  wire [12:0] sdram_a;
  wire [15:0] sdram_dq;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  wire        phy_mdio_drive, phy_mdio_value;

  pullup (mdio);
  assign mdio = phy_mdio_drive ? phy_mdio_value : 1'bz;

  phy_model phy (
    .rxc(rgmii_rxc), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl),
    .mdc, .mdio, .mdio_drive(phy_mdio_drive), .mdio_value(phy_mdio_value));

  // SDRAM on the board, with the pad and trace delays of the read-capture budget (4.0 ns out,
  // 2.0 ns in), so the read data reach the capture register near the middle of its window
  localparam int SDRAM_OUT_PS = 4000;
  localparam int SDRAM_IN_PS  = 2000;

  wire        mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  wire  [1:0] mem_ba, mem_dqm;
  wire [12:0] mem_a;
  wire [15:0] mem_dq;
  wire [15:0] to_memory;
  wire [15:0] to_fpga;
  wire        to_fpga_enable;

  assign #(SDRAM_OUT_PS) {mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_a, mem_dqm}
    = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  // the FPGA pin is passed on whenever the SDRAM does not drive
  assign #(SDRAM_OUT_PS) to_memory = sdram_dq;
  assign #(SDRAM_IN_PS) to_fpga_enable = sdram.drive;
  assign #(SDRAM_IN_PS) to_fpga = sdram.drive_value;
  assign mem_dq   = (!sdram.drive && !to_fpga_enable) ? to_memory : 16'bz;
  assign sdram_dq = to_fpga_enable ? to_fpga : 16'bz;

  sdram_model sdram (
    .clk(mem_clk), .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n),
    .we_n(mem_we_n), .ba(mem_ba), .a(mem_a), .dqm(mem_dqm), .dq(mem_dq));

  int dq_conflicts = 0;

  always @(dut.sdram_pads.dq_enable or to_fpga_enable)
    if (dut.sdram_pads.dq_enable === 1'b1 && to_fpga_enable === 1'b1) begin
      dq_conflicts++;
      if (dq_conflicts <= 3) fail($sformatf("both the image and the SDRAM drive DQ at %0t", $time));
    end

  // Configuration flash. A case with +flash_model selects the flash model, whose page program takes
  // FLASH_PROGRAM_PS, with SCLK 8 ns after the fabric as in the boot testbench. Every other case and
  // a build without the model (the netlist copy) keep the model deselected and MISO low, so the
  // image reads a full counter sector from a flash that is never busy, and the load count becomes
  // valid soon after the boot.
  localparam longint FLASH_PROGRAM_PS = 64'd780_000_000;

  bit  flash_model = 1'b0;
  wire flash_miso;

  initial flash_model = $test$plusargs("flash_model");

`ifdef TB_FLASH_CLOCK
  wire flash_sck;
  wire flash_miso_out, flash_miso_enable;

  assign #8000 flash_sck = `TB_FLASH_CLOCK;
  assign flash_miso = !flash_model ? 1'b0 : flash_miso_enable ? flash_miso_out : 1'b1;

  // the model divides every time of the part by its TIME_DIVISOR of 1,000
  spi_flash_model #(.T_PP_PS(FLASH_PROGRAM_PS * 1000)) flash (
    .sck(flash_sck), .cs_n(flash_cs_n || !flash_model), .mosi(flash_mosi), .miso(flash_miso_out),
    .miso_enable(flash_miso_enable), .wp_n(flash_wp_n), .hold_n(flash_hold_n));
`else
  assign flash_miso = 1'b0;

  initial if ($test$plusargs("flash_model")) $fatal(1, "+flash_model given to a build without the flash model");
`endif

  // a simulation build shortens the minimum dump length of the image
  // and the queue_fill build shortens the queue
`ifdef TB_QUEUE_SLOTS
  localparam int QUEUE_SLOTS = `TB_QUEUE_SLOTS;
`else
  localparam int QUEUE_SLOTS = 2048;
`endif

`ifdef TB_PPS_PERIOD
  ffts_top #(.MIN_DUMP_FRAMES(`TB_MIN_DUMP_FRAMES), .QUEUE_SLOTS(QUEUE_SLOTS), .PPS_PERIOD(`TB_PPS_PERIOD)) dut (
`elsif TB_MIN_DUMP_FRAMES
  ffts_top #(.MIN_DUMP_FRAMES(`TB_MIN_DUMP_FRAMES), .QUEUE_SLOTS(QUEUE_SLOTS)) dut (
`else
  ffts_top dut (
`endif
    .adc_a_dco, .adc_a_frame, .adc_a_lane, .adc_b_dco, .adc_b_frame, .adc_b_lane,
    .clk_ref, .clk_osc,
    .adc_a_sclk, .adc_a_cs_n, .adc_a_sdi, .adc_a_sdo, .adc_a_pdwn,
    .adc_b_sclk, .adc_b_cs_n, .adc_b_sdi, .adc_b_sdo, .adc_b_pdwn,
    .pps, .chopper_phase, .led,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_dqm, .sdram_ba, .sdram_a, .sdram_dq,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n);

  // clocks and resets seen at the top level
  wire clk_sys = dut.clk_sys;
  wire clk_sig = dut.clk_sig;
  wire rst_sys = dut.rst_sys;
  wire rst_sig = dut.rst_sig;

  // Signal clock timeline: at the clock edge that latches the first sample of frame f into the
  // FFT, sig_cycle reads 1024 f. That edge is the first one after rst_sig falls, so the count is
  // already 0 while the reset is held.
  longint sig_cycle = -1;
  int     sig_resets = 0;
  bit     timeline_open = 1'b0;
  int     frame_errors = 0;
  // set by a case that resets the whole image after its compared records
  bit     system_reset_seen = 1'b0;
  // set by a case that resets the signal domain after its compared records
  bit     timeline_ended = 1'b0;

  always @(posedge clk_sig)
    if (rst_sig) begin
      if (sig_cycle > 0) sig_resets++;
      sig_cycle <= 0;
    end else begin
      sig_cycle <= sig_cycle + 1;
      if (sig_cycle >= 0 && dut.core.fft_first !== (sig_cycle % 1024 == 0)) begin
        frame_errors++;
        if (frame_errors <= 3)
          fail($sformatf("fft_first is %b at cycle %0d of the timeline", dut.core.fft_first, sig_cycle));
      end
    end

  // progress line, flushed so that a long case can be followed in its log
  always @(posedge clk_sig)
    if (sig_cycle >= 0 && sig_cycle[13:0] == 14'h3FFF) begin
      $display("INFO %s: cycle %0d at %0t", case_name, sig_cycle + 1, $time);
      $fflush;
    end

  task automatic wait_cycle(input longint cycle);
    while (sig_cycle < cycle) @(posedge clk_sig);
  endtask

  // Register accesses go through the PHY model and the register protocol. The backdoor drives the
  // register bus inside ffts_core, and is used for an access that must fall in one given cycle.
  logic        bus_valid = 1'b0;
  logic        bus_write = 1'b0;
  logic [31:0] bus_addr  = '0;
  logic [31:0] bus_wdata = '0;
  int          bus_accesses = 0;
  int          backdoor_accesses = 0;
  bit          backdoor_only;
  logic [31:0] next_sequence = 32'h1000;

  task automatic bus_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    logic [31:0] words [$];
    logic [15:0] done;
    if (backdoor_only) begin
      backdoor_access(write, address, data, rdata, error);
      return;
    end
    if (write) words.push_back(data);
    request(write ? 8'h02 : 8'h01, address, words, rdata, error, done);
  endtask

  // one register protocol request and its answer
  task automatic request(input logic [7:0] opcode, input logic [31:0] address, input logic [31:0] words [$],
                         output logic [31:0] rdata, output logic error, output logic [15:0] done);
    automatic logic [31:0] sequence_number = next_sequence;
    automatic longint      sent = $time;
    logic [127:0] answer;
    next_sequence++;
    phy.send_request(sequence_number, opcode, address, words);
    while (!phy.answers.exists(int'(sequence_number)) && $time - sent < 64'd2_000_000_000)
      @(posedge clk_sys);
    bus_accesses += (opcode == 8'h01) ? 1 : words.size();
    if (!phy.answers.exists(int'(sequence_number))) begin
      fail($sformatf("no answer to request %0d (opcode %0d, address %08h)", sequence_number, opcode, address));
      ethernet_counters();
      rdata = '0;
      error = 1'b1;
      done  = '0;
      return;
    end
    answer = phy.answers[int'(sequence_number)];
    phy.answers.delete(int'(sequence_number));
    if (answer[95:88] != (opcode | 8'h80) || answer[87:80] == 8'd2)
      fail($sformatf("answer %h to request %0d (opcode %0d, address %08h)", answer, sequence_number, opcode,
                     address));
    rdata = answer[31:0];
    error = (answer[87:80] != 8'd0);
    done  = answer[79:64];
  endtask

  task automatic ethernet_counters();
    logic [31:0] value;
    logic        error;
    for (int address = 'h740; address <= 'h75C; address += 4) begin
      backdoor_access(1'b0, 32'(address), '0, value, error);
      $display("INFO %s: Ethernet counter %03h reads %0d", case_name, address, value);
    end
  endtask

  task automatic backdoor_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output logic error);
    automatic int wait_count = 0;
    force dut.core.reg_valid = bus_valid;
    force dut.core.reg_write = bus_write;
    force dut.core.reg_addr  = bus_addr;
    force dut.core.reg_wdata = bus_wdata;
    bus_valid <= 1'b1;
    bus_write <= write;
    bus_addr  <= address;
    bus_wdata <= data;
    do begin
      @(posedge clk_sys);
      wait_count++;
      if (wait_count > 20000) begin
        fail($sformatf("register access to %08h not answered", address));
        break;
      end
    end while (!dut.core.reg_ready);
    rdata = dut.core.reg_rdata;
    error = dut.core.reg_error;
    bus_valid <= 1'b0;
    @(posedge clk_sys);
    release dut.core.reg_valid;
    release dut.core.reg_write;
    release dut.core.reg_addr;
    release dut.core.reg_wdata;
    bus_accesses++;
    backdoor_accesses++;
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bus_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write %08h to %08h refused", data, address));
  endtask

  task automatic read_reg(input logic [31:0] address, output logic [31:0] value);
    logic error;
    bus_access(1'b0, address, '0, value, error);
    if (error) fail($sformatf("read of %08h refused", address));
  endtask

  // capture probes at the FFT inputs, core c in element c
  logic [3:0][10:0] probe_sample [2];
  logic             probe_fault  [2];

  assign probe_sample[0] = dut.core.sample_a;
  assign probe_sample[1] = dut.core.sample_b;
  assign probe_fault[0]  = dut.core.sample_fault_a;
  assign probe_fault[1]  = dut.core.sample_fault_b;

  // stream alignment learned from the lead stream
  longint stream_offset [2] = '{-1, -1};
  longint stream_shift [2] = '{0, 0};
  longint observed_faults [2][$];
  bit     frame_faulted [2][int];
  longint fault_open [2] = '{-1, -1};
  longint sample_errors [2] = '{0, 0};
  logic [3:0][10:0] history [2][4];
  bit               history_good [2][4];

  // Landings: the stream offset is taken again after every flagged range, from the first good
  // samples, and the latency of that landing is compared with the lead's (capture chapter,
  // Landing of the stream).
  localparam int     LANDING_SEARCH = 8;
  localparam int     LANDING_SAMPLES = 64;
  localparam longint LANDING_WINDOW_PS = 16_000;
  localparam longint LANDING_MARGIN_PS = 200;

  bit     landing_open [2] = '{1'b0, 1'b0};
  longint landing_cycle [2];
  longint landing_time [2];
  longint landing_index [2];
  longint landing_options [2][$];
  longint landing_first [2][$];
  longint landing_shift [2][$];
  longint lead_latency [2] = '{-1, -1};
  longint latency_low [2];
  longint latency_high [2];
  int     landing_moves [2] = '{0, 0};

  function automatic longint emitted_ps(input int s, input longint sample);
    return (s == 0) ? adc_a.slot_time(5 * sample) : adc_b.slot_time(5 * sample);
  endfunction

  function automatic longint stream_start_of(input int s);
    return (s == 0) ? adc_a.stream_start : adc_b.stream_start;
  endfunction

  // stream offset against the lead's in force for the samples of frame f
  function automatic longint shift_of_frame(input int s, input int f);
    longint shift = 0;
    for (int i = 0; i < landing_first[s].size(); i++)
      if (landing_first[s][i] < longint'(f + 1) * 1024) shift = landing_shift[s][i];
    return shift;
  endfunction

  function automatic logic [9:0] restore(input logic [10:0] value, input logic [9:0] offset);
    return 10'(value + {offset[9], offset});
  endfunction

  // a flagged sample in cycle j takes every frame whose window, from its start to fault_window
  // cycles past its end, holds j
  function automatic longint window_first(input longint j);
    automatic longint reach = j - 1024 - longint'(fault_window);
    return (reach < 0) ? 0 : reach / 1024 + 1;
  endfunction

  function automatic logic [3:0][10:0] expected_sample(input int s, input logic [39:0] word);
    logic [3:0][10:0] out;
    for (int core = 0; core < 4; core++) begin
      automatic logic [9:0] x = word[39 - 10 * core -: 10];
      out[core] = 11'({x[9], x} - {offsets[s][core][9], offsets[s][core]});
    end
    return out;
  endfunction

  // case stream word with the stuck lanes that the converter applies, lane 2c on bits 9 to 5 of
  // core c and lane 2c + 1 on bits 4 to 0
  function automatic logic [39:0] stream_word(input int s, input longint index);
    logic [39:0] word;
    longint      sample;
    if (index < 0 || index >= case_samples) return 'x;
    word   = (s == 0) ? adc_a.stream[index] : adc_b.stream[index];
    sample = index + ((s == 0) ? adc_a.stream_start : adc_b.stream_start);
    for (int lane = 0; lane < 8; lane++)
      if (sample >= ((s == 0) ? adc_a.stuck_first[lane] : adc_b.stuck_first[lane])
          && sample < ((s == 0) ? adc_a.stuck_stop[lane] : adc_b.stuck_stop[lane]))
        word[39 - 10 * (lane / 2) - 5 * (lane % 2) -: 5] = '0;
    return word;
  endfunction

  // lead: take the converter index of a good sample and place the case stream at frame lead_frames
  task automatic learn_offset(input int s);
    logic [9:0] x [4];
    longint     index;
    for (int core = 0; core < 4; core++)
      x[core] = restore(probe_sample[s][core], offsets[s][core]);
    if ((x[3] ^ 10'h155) != x[0]) return;
    index = {34'd0, x[2] ^ {10{x[0][0]}}, x[1] ^ {10{x[0][0]}}, x[0]};
    if (stream_offset[s] == index + (lead_frames * 1024 - sig_cycle)) return;
    stream_offset[s] = index + (lead_frames * 1024 - sig_cycle);
    if (s == 0) adc_a.stream_start = stream_offset[s];
    else        adc_b.stream_start = stream_offset[s];
    lead_latency[s] = $time - emitted_ps(s, index);
    latency_low[s]  = lead_latency[s];
    latency_high[s] = lead_latency[s];
    $display("INFO %s: subband %s converter sample %0d at cycle %0d, case stream from sample %0d, latency %0d ps",
             case_name, (s == 0) ? "A" : "B", index, sig_cycle, stream_offset[s], lead_latency[s]);
  endtask

  for (genvar s = 0; s < 2; s++) begin : g_check
    always @(posedge clk_sig) begin
      automatic longint j = sig_cycle;
      automatic longint case_index = j - lead_frames * 1024;
      if (j >= 0 && !rst_sig && !loopback && !system_reset_seen && !timeline_ended) begin
        // learn during the lead, at least a frame before the case starts
        if (!probe_fault[s] && case_index < -4096 && timeline_open)
          learn_offset(s);

        if (case_index >= 0 && case_index < case_samples - 2048) begin
          for (int k = 3; k > 0; k--) begin
            history[s][k]      = history[s][k - 1];
            history_good[s][k] = history_good[s][k - 1];
          end
          history[s][0]      = probe_sample[s];
          history_good[s][0] = !probe_fault[s];

          if (probe_fault[s]) begin
            if (fault_open[s] < 0) fault_open[s] = j;
            for (longint f = window_first(j); f <= j / 1024; f++) frame_faulted[s][int'(f)] = 1'b1;
          end else begin
            if (fault_open[s] >= 0) begin
              observed_faults[s].push_back(fault_open[s]);
              observed_faults[s].push_back(j);
              fault_open[s] = -1;
              start_landing(s, j, case_index);
            end
            if (landing_open[s]) follow_landing(s, j, case_index);
            else                 check_sample(s, j, case_index);
          end
        end
      end
    end
  end

  task automatic start_landing(input int s, input longint j, input longint case_index);
    landing_open[s]  = 1'b1;
    landing_cycle[s] = j;
    landing_time[s]  = $time;
    landing_index[s] = case_index;
    landing_options[s].delete();
    for (longint d = -LANDING_SEARCH; d <= LANDING_SEARCH; d++) landing_options[s].push_back(stream_shift[s] + d);
  endtask

  // Every stream offset near the old one that the good samples so far match is kept, until one is
  // left. A landing is decided within a few samples unless the stream repeats itself (a clipped
  // input), and a run of LANDING_SAMPLES without a decision fails.
  task automatic follow_landing(input int s, input longint j, input longint case_index);
    longint kept [$];
    foreach (landing_options[s][i])
      if (probe_sample[s] === expected_sample(s, stream_word(s, case_index + landing_options[s][i])))
        kept.push_back(landing_options[s][i]);
    landing_options[s] = kept;
    if (kept.size() == 0) begin
      landing_open[s] = 1'b0;
      sample_errors[s]++;
      fail($sformatf("subband %s: the good samples from cycle %0d match no stream offset within %0d of %0d",
                     (s == 0) ? "A" : "B", landing_cycle[s], LANDING_SEARCH, stream_shift[s]));
    end else if (kept.size() == 1) begin
      decide_landing(s, kept[0]);
    end else if (j - landing_cycle[s] >= LANDING_SAMPLES) begin
      landing_open[s] = 1'b0;
      fail($sformatf("subband %s: landing at cycle %0d undecided after %0d samples", (s == 0) ? "A" : "B",
                     landing_cycle[s], LANDING_SAMPLES));
    end
  endtask

  task automatic decide_landing(input int s, input longint shift);
    automatic longint sample  = stream_start_of(s) + landing_index[s] + shift;
    automatic longint latency = landing_time[s] - emitted_ps(s, sample);
    landing_open[s] = 1'b0;
    if (shift != stream_shift[s]) landing_moves[s]++;
    $display("INFO %s: subband %s landed at cycle %0d, stream moved by %0d samples (%0d from the lead), latency %0d ps, lead %0d ps",
             case_name, (s == 0) ? "A" : "B", landing_cycle[s], shift - stream_shift[s], shift, latency,
             lead_latency[s]);
    stream_shift[s] = shift;
    landing_first[s].push_back(landing_cycle[s]);
    landing_shift[s].push_back(shift);
    if (latency < latency_low[s])  latency_low[s]  = latency;
    if (latency > latency_high[s]) latency_high[s] = latency;
    if (latency_high[s] - latency_low[s] > LANDING_WINDOW_PS + LANDING_MARGIN_PS)
      fail($sformatf("subband %s: landing at cycle %0d with a latency of %0d ps, the landings span %0d ps, above the window of %0d ps",
                     (s == 0) ? "A" : "B", landing_cycle[s], latency, latency_high[s] - latency_low[s],
                     LANDING_WINDOW_PS));
  endtask

  // A good sample that misses its stream word is an error. When a new stream offset explains it,
  // the offset is reported once and taken, so that the samples after it are still compared.
  task automatic check_sample(input int s, input longint j, input longint case_index);
    logic [3:0][10:0] want;
    want = expected_sample(s, stream_word(s, case_index + stream_shift[s]));
    if (probe_sample[s] === want) return;
    for (longint d = -64; d <= 64; d++) begin
      automatic bit match = 1'b1;
      for (int k = 0; k < 4; k++)
        if (!history_good[s][k] ||
            history[s][k] !== expected_sample(s, stream_word(s, case_index - k + stream_shift[s] + d)))
          match = 1'b0;
      if (match && d != 0) begin
        stream_shift[s] += d;
        fail($sformatf("subband %s: the converter stream moved by %0d samples at cycle %0d", (s == 0) ? "A" : "B",
                       d, j - 3));
        return;
      end
    end
    sample_errors[s]++;
    if (sample_errors[s] <= 5)
      fail($sformatf("subband %s sample %0d: expected %h, got %h", (s == 0) ? "A" : "B",
                     j, want, probe_sample[s]));
  endtask

  // record stream at the record FIFO read side
  logic        rec_valid;
  logic        rec_ready;
  logic [1:0]  rec_tag;
  logic [31:0] rec_data;
  logic [34:0] loop_words [EXPECT_MAX];
  int          loop_index = 0;
  bit          loop_go = 1'b0;

  logic        tap_valid;
  logic        tap_ready;
  logic [1:0]  tap_tag;
  logic [31:0] tap_data;

`ifdef TB_RECORD_TAP
  assign tap_valid = `TB_RECORD_TAP.rec_valid;
  assign tap_ready = `TB_RECORD_TAP.rec_ready;
  assign tap_tag   = `TB_RECORD_TAP.rec_tag;
  assign tap_data  = `TB_RECORD_TAP.rec_data;
`else
  assign tap_valid = 1'b0;
  assign tap_ready = 1'b0;
  assign tap_tag   = '0;
  assign tap_data  = '0;
`endif

  // the loopback source stands in for the record path, for checking the checker only
  logic [34:0] loop_word  = '0;
  logic        loop_valid = 1'b0;

  always @(posedge clk_sys) begin
    loop_valid <= loop_go && loop_index < loopback_words;
    if (loop_go && loop_index < loopback_words) begin
      loop_word  <= loop_words[loop_index];
      loop_index <= loop_index + 1;
    end
  end

  assign rec_valid = loopback ? loop_valid : tap_valid;
  assign rec_ready = loopback ? 1'b1 : tap_ready;
  assign rec_tag   = loopback ? loop_word[33:32] : tap_tag;
  assign rec_data  = loopback ? loop_word[31:0] : tap_data;

  int          expect_index = 0;
  int          expect_end = 0;
  bit          no_candidate = 1'b0;
  int          records_checked = 0;
  int          records_skipped = 0;
  int          records_trailing = 0;
  int          records_ended = 0;
  longint      last_end_time = 0;
  int          records_aborted = 0;
  // a case with +abandoned_dump expects the readout to abandon that dump with an abort entry
  int          abandoned_dump = -1;
  int          abandon_entries = 0;
  int          record_word = 0;
  logic [31:0] record_buffer [11];
  logic [1:0]  tag_buffer [11];
  bit          skipping = 1'b0;

  // The model gives a dump that a fault may reach one record for each set of faulted frames
  // that the bounds allow, and the record is chosen by the frames that the image flagged.
  int candidate_of [logic [103:0]];

  function automatic logic [31:0] faulted_in_dump(input int s, input int dump);
    int first = -1;
    int count = 0;
    int last = -1;
    for (int f = 0; f < dump_length(dump); f++)
      if (frame_faulted[s].exists(dump_first(dump) + f)) begin
        if (first < 0) first = f;
        last = f;
        count++;
      end
    if (count == 0) return '0;
    if (last - first + 1 != count)
      fail($sformatf("dump %0d: %0d frames of subband %s flagged between frames %0d and %0d", dump, count,
                     (s == 0) ? "A" : "B", first, last));
    return {16'(first), 16'(count)};
  endfunction

  // stream offsets of the first and the last frame of the dump that are not flagged
  function automatic logic [7:0] shifts_in_dump(input int s, input int dump);
    longint first = 0;
    longint last = 0;
    bit     seen = 1'b0;
    for (int f = dump * dump_frames; f < (dump + 1) * dump_frames; f++)
      if (!frame_faulted[s].exists(f)) begin
        if (!seen) first = shift_of_frame(s, f);
        last = shift_of_frame(s, f);
        seen = 1'b1;
      end
    return {4'(first), 4'(last)};
  endfunction

  // A dump may also have two records for a CHOP_CONTROL write that the crossing can bring to
  // either side of its boundary, and word 10 of the image's record picks the one it must equal.
  int chosen_variant [int];

  function automatic int candidate(input int dump, input logic [31:0] flags);
    automatic logic [31:0] a = faulted_in_dump(0, dump);
    automatic logic [31:0] b = faulted_in_dump(1, dump);
    automatic logic [15:0] shifts = {shifts_in_dump(0, dump), shifts_in_dump(1, dump)};
    automatic logic [103:0] key = {16'(dump), a, b, 8'd0, shifts};
    automatic logic [103:0] late_key = {16'(dump), a, b, 8'd1, shifts};
    if (!candidate_of.exists(key)) begin
      fail($sformatf("dump %0d: no model record with %0d frames of A from frame %0d and %0d of B from frame %0d flagged, stream offsets %0d to %0d of A and %0d to %0d of B",
                     dump, a[15:0], a[31:16], b[15:0], b[31:16], $signed(shifts[15:12]), $signed(shifts[11:8]),
                     $signed(shifts[7:4]), $signed(shifts[3:0])), 1'b1);
      return -1;
    end
    chosen_variant[dump] = 0;
    if (candidate_of.exists(late_key)) begin
      automatic int early = candidate_of[key];
      automatic int late = candidate_of[late_key];
      if (expected[int'(candidates[late][71:32]) + 10][31:0] == flags) begin
        chosen_variant[dump] = 1;
        return late;
      end
      if (expected[int'(candidates[early][71:32]) + 10][31:0] != flags)
        fail($sformatf("dump %0d: word 10 reads %08h, the model's records for either side of the CHOP_CONTROL write give %08h and %08h",
                       dump, flags, expected[int'(candidates[early][71:32]) + 10][31:0],
                       expected[int'(candidates[late][71:32]) + 10][31:0]), 1'b1);
    end
    return candidate_of[key];
  endfunction

  // dump layout of the model, lead dumps included
  int dump_count;
  int first_case_dump;

  function automatic int dump_first(input int dump);
    return (dump >= 0 && dump < dump_count) ? int'(dump_list[dump][127:96]) : -1;
  endfunction

  function automatic int dump_length(input int dump);
    return (dump >= 0 && dump < dump_count) ? int'(dump_list[dump][95:64]) : 0;
  endfunction

  function automatic int case_end_frame();
    return dump_first(first_case_dump + case_dumps - 1) + dump_length(first_case_dump + case_dumps - 1);
  endfunction

  // header word 10 of each record at the record FIFO
  logic [31:0] dump_flags [int];

  task automatic compare_word(input int word, input logic [1:0] tag, input logic [31:0] data);
    logic [34:0] want;
    if (no_candidate) return;
    if (expect_index >= expect_end) begin
      fail($sformatf("record %0d word %0d: %08h beyond the expected record", records_checked, word, data), 1'b1);
      return;
    end
    want = expected[expect_index];
    expect_index++;
    if (want[33:32] != tag || want[31:0] != data) begin
      fail($sformatf("record %0d word %0d: expected %08h tag %0d, got %08h tag %0d",
                     records_checked, word, want[31:0], want[33:32], data, tag), 1'b1);
    end
  endtask

  // every record word, lead records included, goes to records.hex for a look after the run
  int record_file = 0;

  always @(posedge clk_sys)
    if (rec_valid && rec_ready) begin
      if (record_file == 0) record_file = $fopen({case_dir, "/records.hex"}, "w");
      $fdisplay(record_file, "%01h%08h", rec_tag, rec_data);
      if (rec_tag == TAG_START) begin
        if (record_word != 0) fail($sformatf("record start after %0d words of an open record", record_word));
        record_word = 0;
        skipping    = 1'b0;
      end
      if (rec_tag == TAG_ABORT) begin
        records_aborted++;
        if (abandoned_dump >= 0 && int'(rec_data) == abandoned_dump) begin
          abandon_entries++;
          $display("INFO %s: record of dump %0d abandoned after %0d words at %0t", case_name, abandoned_dump,
                   record_word, $time);
        end else if (skipping) $display("INFO %s: lead record aborted after %0d words", case_name, record_word);
        else fail($sformatf("record %0d aborted after %0d words", records_checked, record_word));
        record_word = 0;
      end else begin
        if (record_word < 11) begin
          record_buffer[record_word] = rec_data;
          tag_buffer[record_word]    = rec_tag;
        end
        // records of the lead dumps are skipped once their dump number is seen
        if (record_word == 4) begin
          record_dump = int'(rec_data);
          // records after the case part come while the queue drains and are not compared
          skipping = (rec_data < first_case_dump) || (rec_data >= first_case_dump + case_dumps)
                     || system_reset_seen || timeline_ended || (abandoned_dump >= 0 && int'(rec_data) == abandoned_dump);
          if (rec_data < first_case_dump) records_skipped++;
          else if (skipping && (abandoned_dump < 0 || int'(rec_data) != abandoned_dump)) records_trailing++;
        end else if (record_word == 10 && abandoned_dump >= 0 && record_dump == abandoned_dump) begin
          // the model has no record of an abandoned dump, but the chopper check reads its word 10
          dump_flags[record_dump] = rec_data;
        end else if (record_word == 10 && !skipping) begin
          automatic int c = candidate(record_dump, rec_data);
          dump_flags[record_dump] = rec_data;
          no_candidate = (c < 0);
          if (!no_candidate) begin
            expect_index = int'(candidates[c][71:32]);
            expect_end   = expect_index + int'(candidates[c][31:0]);
          end
          for (int w = 0; w <= 10; w++)
            compare_word(w, tag_buffer[w], record_buffer[w]);
        end else if (record_word > 10 && !skipping) begin
          compare_word(record_word, rec_tag, rec_data);
          if (record_word == 13 && abandoned_dump >= 0 && record_dump == abandoned_dump + 1 && rec_data != 1)
            fail($sformatf("dump %0d: word 13 reads %0d after the abandoned dump %0d", record_dump, rec_data,
                           abandoned_dump), 1'b1);
        end
        record_word++;
        if (rec_tag == TAG_END) begin
          records_ended++;
          last_end_time = $time;
          ended_dumps[record_dump] = 1'b1;
          if (!skipping) records_checked++;
          record_word = 0;
        end
      end
    end

  // Dump datagrams as the host receives them. Every frame from the dump port is checked against
  // the Ethernet, IPv4 and UDP rules, and the records are put together again from their
  // fragments by run and sequence number. A partial record is dropped when its record restarts at
  // fragment 0 after a rewind, and a repeated record must equal its first copy.
  localparam logic [47:0] IMAGE_MAC = 48'h02_53_46_46_54_01;
  localparam logic [31:0] IMAGE_IP  = 32'hC0A8_010A;
  localparam logic [31:0] DATAGRAM_MAGIC = 32'h5346_4644;

  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic [31:0] run_number = '0;
  bit          run_known = 1'b0;
  int          case_dumps;
  int          datagram_records;
  int          expect_rewinds;
  bit          drops_allowed;
  bit          ended_dumps [int];
  int          record_dump = -1;
  int          previous_dump = -1;
  int          last_dump = -1;
  int          drops_seen = 0;
  int          dump_restarts = 0;

  int          datagrams = 0;
  int          datagram_errors = 0;
  int          bad_frames_seen = 0;
  logic [15:0] next_ip_id = '0;
  logic [31:0] next_record = '0;
  int          next_fragment = 0;
  int          fragment_count = 0;
  logic [31:0] assembly [$];
  logic [31:0] delivered [int][$];
  int          dgram_checked = 0;
  int          dgram_skipped = 0;
  int          dgram_trailing = 0;
  int          dgram_restarts = 0;
  int          dgram_duplicates = 0;
  int          dgram_lost = 0;

  // host acknowledgements and go-back-N after a lost datagram
  bit          host_acks;
  bit          go_back_n;
  bit          ring_wraps;
  logic [31:0] acked_to = '0;
  int          acks_sent = 0;
  bit          ack_busy = 1'b0;
  bit          discarding = 1'b0;
  int          dgram_discarded = 0;

  function automatic void datagram_fail(input string message);
    datagram_errors++;
    fail($sformatf("datagram %0d: %s", datagrams, message));
  endfunction

  function automatic logic [15:0] ones_sum(input logic [31:0] start, input byte unsigned data [$],
                                          input int first, input int stop);
    logic [31:0] sum = start;
    for (int i = first; i < stop; i += 2)
      sum += {data[i], (i + 1 < stop) ? data[i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic logic [31:0] byte_word(input byte unsigned data [$], input int offset);
    return {data[offset], data[offset + 1], data[offset + 2], data[offset + 3]};
  endfunction

  // a frame that the PHY model saw cut short explains one missing datagram
  function automatic bit cut_frame_seen();
    if (phy.bad_frames > bad_frames_seen) begin
      bad_frames_seen = phy.bad_frames;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take_datagram(input byte unsigned frame [$]);
    int          ip_length;
    int          payload;
    logic [15:0] sum;
    logic [31:0] words [$];
    logic [31:0] sequence_number;
    int          fragment;
    int          count;
    bit          cut;
    if (frame.size() == 0) begin
      lost_datagram();
      return;
    end
    datagrams++;
    cut = cut_frame_seen();

    // Ethernet, IPv4 and UDP headers
    ip_length = {frame[16], frame[17]};
    payload   = ip_length - 28;
    if (frame.size() != ((14 + ip_length < 60) ? 60 : 14 + ip_length))
      datagram_fail($sformatf("frame of %0d bytes for an IP length of %0d", frame.size(), ip_length));
    if (payload < 16 || payload > 1040 || payload % 4 != 0) begin
      datagram_fail($sformatf("payload of %0d bytes", payload));
      return;
    end
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != host_mac)
      datagram_fail("destination MAC is not the host MAC of the case");
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != IMAGE_MAC)
      datagram_fail("source MAC is not the image MAC");
    if ({frame[14], frame[15]} != 16'h4500 || {frame[20], frame[21]} != 16'h4000
        || frame[22] != 8'd64 || frame[23] != 8'h11)
      datagram_fail($sformatf("IP header fields %02h%02h %02h%02h ttl %0d protocol %0d", frame[14], frame[15],
                              frame[20], frame[21], frame[22], frame[23]));
    if ({frame[18], frame[19]} != next_ip_id && !cut)
      datagram_fail($sformatf("IP identification %0d, expected %0d", {frame[18], frame[19]}, next_ip_id));
    next_ip_id = {frame[18], frame[19]} + 16'd1;
    if (ones_sum(0, frame, 14, 34) != 16'hFFFF) datagram_fail("IP header checksum");
    if (byte_word(frame, 26) != IMAGE_IP || byte_word(frame, 30) != host_ip)
      datagram_fail($sformatf("IP addresses %08h to %08h", byte_word(frame, 26), byte_word(frame, 30)));
    if ({frame[34], frame[35]} != 16'd7001 || {frame[36], frame[37]} != host_port)
      datagram_fail($sformatf("UDP ports %0d to %0d", {frame[34], frame[35]}, {frame[36], frame[37]}));
    if ({frame[38], frame[39]} != 16'(ip_length - 20)) datagram_fail("UDP length");
    // pseudo header, then the UDP header and payload with the checksum field as sent
    sum = ones_sum(32'(IMAGE_IP[31:16]) + IMAGE_IP[15:0] + host_ip[31:16] + host_ip[15:0] + 17
                   + 32'(ip_length - 20), frame, 34, 14 + ip_length);
    if ({frame[40], frame[41]} == 16'h0000 || sum != 16'hFFFF)
      datagram_fail($sformatf("UDP checksum %02h%02h", frame[40], frame[41]));

    // datagram header
    for (int i = 42; i < 14 + ip_length; i += 4) words.push_back(byte_word(frame, i));
    sequence_number = words[2];
    fragment = words[3][31:16];
    count    = words[3][15:0];
    if (words[0] != DATAGRAM_MAGIC) datagram_fail($sformatf("header word 0 reads %08h", words[0]));
    if (!run_known || words[1] != run_number)
      datagram_fail($sformatf("run %08h, the image reports %08h", words[1], run_number));
    if (count < 1 || count > 16 || fragment >= count) begin
      datagram_fail($sformatf("fragment %0d of %0d", fragment, count));
      return;
    end
    if (fragment < count - 1 && payload != 1040)
      datagram_fail($sformatf("fragment %0d of %0d carries %0d bytes", fragment, count, payload));

    if (discarding) begin
      if (sequence_number != next_record || fragment != 0) begin
        dgram_discarded++;
        return;
      end
      discarding = 1'b0;
      $display("INFO %s: record %0d sent again from fragment 0 after %0d datagrams discarded", case_name,
               sequence_number, dgram_discarded);
    end

    // a record already delivered must come again unchanged
    if (int'(sequence_number - next_record) < 0) begin
      automatic logic [31:0] first_copy [$] = delivered[int'(sequence_number)];
      dgram_duplicates++;
      for (int i = 4; i < words.size(); i++)
        if (256 * fragment + i - 4 >= first_copy.size() || first_copy[256 * fragment + i - 4] != words[i]) begin
          datagram_fail($sformatf("record %0d sent again with word %0d changed", sequence_number,
                                  256 * fragment + i - 4));
          break;
        end
      return;
    end

    if (sequence_number != next_record) begin
      if (cut && fragment == 0) begin
        $display("INFO %s: record %0d lost with a cut frame", case_name, next_record);
        dgram_lost++;
      end else
        datagram_fail($sformatf("sequence %0d, expected %0d", sequence_number, next_record));
      next_record = sequence_number;
      next_fragment = 0;
      assembly.delete();
    end

    if (fragment == 0) begin
      if (next_fragment != 0) begin
        dgram_restarts++;
        $display("INFO %s: record %0d restarts at fragment 0 after %0d of %0d fragments", case_name,
                 sequence_number, next_fragment, fragment_count);
      end
      assembly.delete();
      next_fragment  = 0;
      fragment_count = count;
    end else if (fragment != next_fragment || count != fragment_count) begin
      if (cut) dgram_lost++;
      else datagram_fail($sformatf("fragment %0d of %0d of record %0d, expected fragment %0d of %0d", fragment,
                                   count, sequence_number, next_fragment, fragment_count));
      next_fragment = 0;
      assembly.delete();
      return;
    end
    for (int i = 4; i < words.size(); i++) assembly.push_back(words[i]);
    next_fragment++;
    if (next_fragment == fragment_count) begin
      take_record(sequence_number);
      next_record   = sequence_number + 1;
      next_fragment = 0;
    end
  endtask

  // A whole record from the datagrams, compared with the model's record of the same dump, except
  // for the words that the queue writes. Word 12 must count the records that passed the record
  // FIFO whole between this dump and the one delivered before it, which the queue dropped.
  task automatic take_record(input logic [31:0] sequence_number);
    automatic int length = 16 + int'(assembly[1][15:0]);
    automatic int dump = int'(assembly[4]);
    automatic int dropped = 0;
    automatic int index;
    delivered[int'(sequence_number)] = assembly;
    if (assembly.size() != length || (fragment_count - 1) * 256 >= length || fragment_count * 256 < length) begin
      datagram_fail($sformatf("record %0d of %0d words in %0d fragments, its header gives %0d words",
                              sequence_number, assembly.size(), fragment_count, length));
      return;
    end
    if (assembly[2] != run_number || assembly[3] != sequence_number)
      datagram_fail($sformatf("record %0d: words 2 and 3 read %08h %08h", sequence_number, assembly[2],
                              assembly[3]));
    if (dump_restarts > 0 && dump <= previous_dump) begin
      dump_restarts--;
      previous_dump = -1;
    end
    for (int k = previous_dump + 1; k < dump; k++) if (ended_dumps.exists(k)) dropped++;
    if (dump <= previous_dump)
      datagram_fail($sformatf("record %0d carries dump %0d after dump %0d", sequence_number, dump, previous_dump));
    if (assembly[12] != 32'(dropped))
      datagram_fail($sformatf("record %0d (dump %0d): word 12 reads %0d, %0d records were not stored before it",
                              sequence_number, dump, assembly[12], dropped));
    if (!drops_allowed && dropped != 0)
      datagram_fail($sformatf("%0d records before dump %0d were not delivered", dropped, dump));
    drops_seen   += dropped;
    previous_dump = dump;
    last_dump     = dump;

    if (dump < first_case_dump) begin
      dgram_skipped++;
      return;
    end
    if (dump >= first_case_dump + case_dumps || timeline_ended) begin
      dgram_trailing++;
      return;
    end
    index = candidate(dump, assembly[10]);
    if (index < 0) begin
      datagram_fail($sformatf("record %0d carries dump %0d, for which the model has no record", sequence_number, dump));
      return;
    end
    for (int i = 0; i < length; i++) begin
      automatic logic [34:0] want;
      automatic logic [31:0] got = assembly[i];
      automatic logic [1:0]  tag = (i == 0) ? TAG_START : ((i == length - 1) ? TAG_END : TAG_DATA);
      want = (i < int'(candidates[index][31:0])) ? expected[int'(candidates[index][71:32]) + i] : 35'h7_FFFF_FFFF;
      if (i == 2) want[31:0] = run_number;
      if (i == 3) want[31:0] = sequence_number;
      if (i == 12) want[31:0] = 32'(dropped);
      if (want[33:32] != tag || want[31:0] != got)
        fail($sformatf("datagram record %0d (dump %0d) word %0d: expected %08h tag %0d, got %08h tag %0d",
                       sequence_number, dump, i, want[31:0], want[33:32], got, tag), 1'b1);
    end
    dgram_checked++;
  endtask

  // With the flash model no record reaches the queue before the load count is valid, and a datagram
  // that comes before the run number has been read waits for it.
  always @(posedge clk_sys)
    while (phy.dump_frames.size() != 0 && (run_known || !flash_model)) take_datagram(phy.dump_frames.pop_front());

  // Actions of the register block cases, numbered from 32. A field read carries its mask in the
  // deadline word, so it has no deadline.
  localparam int REGISTER_ACTIONS = 32;

  int acks_ignored = 0;

  task automatic register_action(input int kind, input logic [31:0] address, input logic [31:0] data,
                                 input logic [31:0] mask);
    logic [31:0] rdata;
    logic        error;
    case (kind)
      32: begin
        bus_access(1'b0, address, '0, rdata, error);
        if (!error) fail($sformatf("read of %08h answered with %08h, expected a refusal", address, rdata));
      end
      33: begin
        bus_access(1'b0, address, '0, rdata, error);
        if (error || (rdata & mask) != data)
          fail($sformatf("read of %08h gave %08h (error %0b), expected %08h under mask %08h", address, rdata,
                         error, data, mask));
        else
          $display("INFO %s: %08h reads %08h", case_name, address, rdata);
      end
      34: ignored_acknowledgement(data);
      35: spi_host_read(address, data[23:0], data[31:24]);
      default: fail($sformatf("unknown action %0d", kind));
    endcase
  endtask

  // ACK_RUN and ACK_SEQUENCE in one burst, as a host acknowledges, with the run of the image
  task automatic ignored_acknowledgement(input logic [31:0] sequence_number);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] words [$];
    logic [31:0] rdata;
    logic        error;
    logic [15:0] done;
    read_reg(32'h082C, count_before);
    words.push_back(run_number);
    words.push_back(sequence_number);
    request(8'h03, 32'h0808, words, rdata, error, done);
    if (error || done != 16'd2)
      fail($sformatf("acknowledgement of %0d refused after %0d words", sequence_number, done));
    read_reg(32'h082C, count_after);
    if (count_after != count_before + 32'd1)
      fail($sformatf("ACK_REJECTED went from %0d to %0d on an acknowledgement to be ignored", count_before,
                     count_after));
    acks_ignored++;
  endtask

  // The two writes and the first status read go by the backdoor, so that the second write and
  // the read fall inside the transfer that the first one started.
  task automatic spi_host_read(input logic [31:0] control, input logic [23:0] frame, input logic [7:0] value);
    logic [31:0] rdata;
    logic        error;
    int          polls = 0;
    backdoor_access(1'b1, control, 32'(frame), rdata, error);
    if (error) fail($sformatf("SPI transfer %06h to %08h refused", frame, control));
    backdoor_access(1'b1, control, 32'(frame), rdata, error);
    if (!error) fail($sformatf("second SPI transfer to %08h accepted during the first", control));
    backdoor_access(1'b0, control + 32'h4, '0, rdata, error);
    if (error || !rdata[31]) fail($sformatf("SPI data %08h (error %0b) during a transfer", rdata, error));
    do begin
      read_reg(control + 32'h4, rdata);
      polls++;
    end while (rdata[31:30] != 2'b00 && polls < 100);
    if (rdata[31:30] != 2'b00)
      fail($sformatf("SPI data %08h: transfer not finished after %0d reads", rdata, polls));
    else if (rdata[7:0] != value)
      fail($sformatf("SPI read of converter register %02h gave %02h, expected %02h", frame[15:8], rdata[7:0],
                     value));
    else
      $display("INFO %s: SPI read of converter register %02h gave %02h", case_name, frame[15:8], rdata[7:0]);
  endtask

  // actions at given cycles of the timeline
  localparam int WRITE_ACTION = 1;

  task automatic run_actions();
    int index = 0;
    while (index < action_count) begin
      automatic logic [159:0] line = action_list[index];
      automatic int     kind     = line[159:152];
      automatic int     group    = line[151:144];
      automatic longint cycle    = line[127:96];
      automatic longint deadline = line[95:64];
      automatic logic [31:0] address = line[63:32];
      automatic logic [31:0] data    = line[31:0];
      automatic int     members  = 1;
      if (group != 0 && kind != 6)
        while (index + members < action_count && action_list[index + members][151:144] == group)
          members++;

      if (group != 0 && kind != 6) begin
        run_group(index, members);
        $display("INFO %s: group of %0d accesses ended at cycle %0d, due by %0d", case_name, members,
                 sig_cycle, deadline);
        index += members;
      end else begin
        // the converter sends a sample well before the FFT sees it
        wait_cycle((kind == 4 || kind == 5) ? cycle - 2048 : cycle);
        if (kind == 6) reset_then_access(group, address, data);
        else if (kind >= REGISTER_ACTIONS) register_action(kind, address, data, line[95:64]);
        else run_one(kind, address, data, deadline, cycle);
        index++;
      end
    end
  endtask

  // A group goes out as burst writes wherever its writes run on at consecutive addresses. The
  // requests before the last burst are sent at once, and the tail is started from the measured
  // request times so that it ends at the group's cycle.
  longint single_cycles = 0;

  task automatic run_group(input int first, input int members);
    int     request_first [$];
    int     request_words [$];
    int     tail;
    longint burst_cycles = 0;
    int     burst_words = 0;
    longint estimate;
    longint end_cycle = action_list[first + members - 1][127:96];

    for (int m = 0; m < members; ) begin
      automatic int count = 1;
      while (m + count < members && count < 256 && action_list[first + m][159:152] == WRITE_ACTION
             && action_list[first + m + count][159:152] == WRITE_ACTION
             && action_list[first + m + count][63:32] == action_list[first + m][63:32] + 4 * count)
        count++;
      request_first.push_back(first + m);
      request_words.push_back(count);
      m += count;
    end
    tail = request_first.size() - 1;
    for (int r = request_first.size() - 1; r >= 0; r--)
      if (request_words[r] > 1) begin
        tail = r;
        break;
      end

    for (int r = 0; r < request_first.size(); r++) begin
      automatic longint start = sig_cycle;
      if (r == tail) begin
        estimate = 0;
        for (int k = tail; k < request_first.size(); k++)
          estimate += (request_words[k] > 1 && burst_words > 0)
                      ? burst_cycles * request_words[k] / burst_words + 1 : single_cycles;
        if (sig_cycle > end_cycle - estimate)
          $display("INFO %s: group tail of %0d cycles starts late, at cycle %0d", case_name, estimate, sig_cycle);
        wait_cycle(end_cycle - estimate);
        start = sig_cycle;
      end
      if (request_words[r] > 1) begin
        run_burst(request_first[r], request_words[r]);
        burst_cycles = sig_cycle - start;
        burst_words  = request_words[r];
      end else begin
        automatic logic [159:0] entry = action_list[request_first[r]];
        run_one(entry[159:152], entry[63:32], entry[31:0], entry[95:64], entry[127:96]);
      end
    end
  endtask

  task automatic run_burst(input int first, input int count);
    logic [31:0] words [$];
    logic [31:0] rdata;
    logic        error;
    logic [15:0] done;
    longint      deadline = action_list[first + count - 1][95:64];
    logic [31:0] address  = action_list[first][63:32];
    for (int k = 0; k < count; k++) words.push_back(action_list[first + k][31:0]);
    request(8'h03, address, words, rdata, error, done);
    if (error || done != 16'(count))
      fail($sformatf("burst of %0d words to %08h stopped after %0d words at cycle %0d", count, address, done,
                     sig_cycle));
    if (deadline != 0 && sig_cycle > deadline)
      fail($sformatf("burst to %08h ended at cycle %0d, after its deadline %0d", address, sig_cycle, deadline));
  endtask

  task automatic run_one(input int kind, input logic [31:0] address, input logic [31:0] data,
                         input longint deadline, input longint cycle);
    logic [31:0] rdata;
    logic        error;
    case (kind)
      1: begin
        bus_access(1'b1, address, data, rdata, error);
        if (error) fail($sformatf("write %08h to %08h refused at cycle %0d", data, address, sig_cycle));
      end
      2: begin
        bus_access(1'b1, address, data, rdata, error);
        if (!error) fail($sformatf("write %08h to %08h accepted, expected a refusal", data, address));
      end
      3: begin
        bus_access(1'b0, address, '0, rdata, error);
        if (error || rdata != data)
          fail($sformatf("read of %08h gave %08h (error %0b), expected %08h", address, rdata, error, data));
      end
      4: begin
        automatic int     s     = address[8];
        automatic int     lane  = address[7:0];
        automatic longint first = stream_offset[s] + cycle - lead_frames * 1024;
        if (s == 0) begin
          adc_a.stuck_first[lane] = first;
          adc_a.stuck_stop[lane]  = first + data;
        end else begin
          adc_b.stuck_first[lane] = first;
          adc_b.stuck_stop[lane]  = first + data;
        end
      end
      5: begin
        automatic longint first = stream_offset[address[0]] + cycle - lead_frames * 1024;
        if (address[0] == 1'b0) begin
          adc_a.dco_first = first;
          adc_a.dco_stop  = first + data;
        end else begin
          adc_b.dco_first = first;
          adc_b.dco_stop  = first + data;
        end
      end
      7: ;
      10: begin
        if (address[0] == 1'b0) adc_a.phase_step_armed = longint'($signed(data));
        else                    adc_b.phase_step_armed = longint'($signed(data));
      end
      19: begin
        backdoor_access(1'b1, address, data, rdata, error);
        if (error) fail($sformatf("backdoor write %08h to %08h refused at cycle %0d", data, address, sig_cycle));
        else $display("INFO %s: %08h written to %08h by the backdoor, done in cycle %0d, %0d from the boundary",
                      case_name, data, address, sig_cycle, sig_cycle - deadline);
        deadline = 0;
      end
      16: phy_speed(int'(address), int'(data));
      17: full_queue_then_link(int'(data));
`ifdef TB_DRAIN_PROBES
      18: drain.run(int'(address), int'(data[15:0]), int'(data[31:16]));
`endif
      8: begin
        // Address 1 asks for a queue cut off from the link: the image has polled the PHY with the
        // link down and reports it down, sent nothing, and holds every record of the record FIFO.
        if (address[0]) begin
          logic [31:0] eth_status;
          logic [31:0] write_pointer;
          logic [31:0] send_pointer;
          // The poll decides about 8 us after the PHY sees the address of its fourth read. A record
          // commits up to a page write (about 5 us) after its end entry, so W is read again when an
          // end entry passed during the read or shortly before it.
          automatic int ended;
          while (phy.management_reads < phy.reads_at_loss + 4) @(posedge clk_sys);
          repeat (1500) @(posedge clk_sys);
          read_reg(32'h0700, eth_status);
          do begin
            while ($time - last_end_time < 64'd10_000_000) @(posedge clk_sys);
            ended = records_ended;
            read_reg(32'h0810, write_pointer);
          end while (ended != records_ended || $time - last_end_time < 64'd10_000_000);
          read_reg(32'h0814, send_pointer);
          if (eth_status[0]) fail($sformatf("ETH_STATUS %08h: link up while the PHY reports none", eth_status));
          if (datagrams != 0 || send_pointer != 0)
            fail($sformatf("%0d datagrams and S %0d while the PHY reported no link", datagrams, send_pointer));
          if (write_pointer != 32'(ended))
            fail($sformatf("W reads %0d with the link down, %0d records passed the record FIFO", write_pointer,
                           ended));
          $display("INFO %s: queue holds %0d records with the link down", case_name, write_pointer);
        end
        phy.set_link(int'(data));
        $display("INFO %s: PHY link mode %0d at cycle %0d", case_name, data, sig_cycle);
      end
      9: begin
        while (datagrams < int'(address)) @(posedge clk_sys);
        phy.set_link(0);
        $display("INFO %s: link pulled after %0d datagrams at cycle %0d", case_name, datagrams, sig_cycle);
        wait_cycle(sig_cycle + longint'(data));
        phy.set_link(1);
        $display("INFO %s: link back at cycle %0d", case_name, sig_cycle);
      end
      default: fail($sformatf("unknown action %0d", kind));
    endcase
    if (deadline != 0 && sig_cycle > deadline)
      fail($sformatf("access to %08h ended at cycle %0d, after its deadline %0d", address, sig_cycle, deadline));
  endtask

  // Host side of the dump queue. A case with +host_acks acknowledges the highest record received
  // in order, as one burst write of ACK_RUN and ACK_SEQUENCE, and a case with +go_back_n is told of
  // a lost datagram by the PHY model and discards until the record comes again from fragment 0.
  initial begin
    int slots;
    host_acks  = $test$plusargs("host_acks");
    go_back_n  = $test$plusargs("go_back_n");
    ring_wraps = $test$plusargs("ring_wraps");
    phy.mark_lost = go_back_n;
    if (!$value$plusargs("queue_slots=%d", slots)) slots = 2048;
    if (slots != QUEUE_SLOTS) $fatal(1, "case written for %0d queue slots, the build has %0d", slots, QUEUE_SLOTS);
  end

  initial begin
    wait (case_loaded);
    forever begin
      @(posedge clk_sys);
      if (host_acks && run_known && !discarding && int'(next_record - acked_to) > 0)
        acknowledge(next_record - 32'd1);
    end
  end

  task automatic acknowledge(input logic [31:0] sequence_number);
    logic [31:0] words [$];
    logic [31:0] rdata;
    logic        error;
    logic [15:0] done;
    words.push_back(run_number);
    words.push_back(sequence_number);
    ack_busy = 1'b1;
    acked_to = sequence_number + 32'd1;
    request(8'h03, 32'h0808, words, rdata, error, done);
    if (error || done != 16'd2)
      fail($sformatf("acknowledgement of record %0d answered with error %0b after %0d words", sequence_number,
                     error, done));
    acks_sent++;
    ack_busy = 1'b0;
  endtask

  function automatic void lost_datagram();
    next_ip_id++;
    dgram_lost++;
    discarding    = 1'b1;
    next_fragment = 0;
    assembly.delete();
    $display("INFO %s: datagram %0d lost, datagrams discarded until record %0d comes again", case_name,
             datagrams, next_record);
  endfunction

  // every SDRAM request of the queue falls inside the ring of the build, slot in bits 23 to 13
  int slot_errors = 0;

  always @(posedge clk_sys)
    if (dut.core.queue.mem_req_valid && dut.core.queue.mem_req_ready
        && int'(dut.core.queue.mem_req_address[23:13]) >= QUEUE_SLOTS) begin
      slot_errors++;
      if (slot_errors <= 3)
        fail($sformatf("SDRAM request to %06h, beyond the %0d slots of the queue",
                       dut.core.queue.mem_req_address, QUEUE_SLOTS));
    end

  task automatic check_host_side();
    logic [31:0] value;
    logic [31:0] acked_before;
    if (host_acks) begin
      while (ack_busy || discarding || int'(next_record - acked_to) > 0) @(posedge clk_sys);
      acked_before = acked_to;
      read_reg(32'h0818, value);
      if (int'(value - acked_before) < 0 || int'(value - acked_to) > 0)
        fail($sformatf("QUEUE_ACK reads %0d, the host acknowledged %0d records", value, acked_before));
      if (acks_sent == 0) fail("no acknowledgement sent");
    end
    if (go_back_n && dgram_lost == 0) fail("no datagram was lost");
    if (ring_wraps) begin
      read_reg(32'h0810, value);
      if (value <= 32'(QUEUE_SLOTS))
        fail($sformatf("W reads %0d, the ring of %0d slots never wrapped", value, QUEUE_SLOTS));
    end
    $display("INFO %s: %0d acknowledgements, %0d datagrams discarded, %0d queue slots", case_name, acks_sent,
             dgram_discarded, QUEUE_SLOTS);
  endtask

  // W, DROPPED and DROPS_PENDING between records, when no record is open at the record FIFO and
  // none ended in the last 10 us, so that a commit or a drop cannot fall between the reads
  task automatic queue_between_records(output int ended, output logic [31:0] write_pointer,
                                       output logic [31:0] dropped, output logic [31:0] pending,
                                       input bit backdoor);
    logic error;
    do begin
      while (record_word != 0 || $time - last_end_time < 64'd10_000_000) @(posedge clk_sys);
      ended = records_ended;
      if (backdoor) begin
        backdoor_access(1'b0, 32'h0810, '0, write_pointer, error);
        backdoor_access(1'b0, 32'h0824, '0, dropped, error);
        backdoor_access(1'b0, 32'h0820, '0, pending, error);
      end else begin
        read_reg(32'h0810, write_pointer);
        read_reg(32'h0824, dropped);
        read_reg(32'h0820, pending);
      end
    end while (ended != records_ended || record_word != 0);
  endtask

  // The queue of a short build fills with the link down. Once the image has polled the PHY, W
  // must stand at the slots of the build and every later record must be counted as dropped.
  task automatic full_queue_then_link(input int mode);
    logic [31:0] eth_status;
    logic [31:0] write_pointer;
    logic [31:0] send_pointer;
    logic [31:0] dropped;
    logic [31:0] pending;
    int          ended;
    while (phy.management_reads < phy.reads_at_loss + 4) @(posedge clk_sys);
    repeat (1500) @(posedge clk_sys);
    read_reg(32'h0700, eth_status);
    queue_between_records(ended, write_pointer, dropped, pending, 1'b0);
    read_reg(32'h0814, send_pointer);
    if (eth_status[0]) fail($sformatf("ETH_STATUS %08h: link up while the PHY reports none", eth_status));
    if (datagrams != 0 || send_pointer != 0)
      fail($sformatf("%0d datagrams and S %0d while the PHY reported no link", datagrams, send_pointer));
    if (ended <= QUEUE_SLOTS) fail($sformatf("only %0d records passed the record FIFO", ended));
    if (write_pointer != 32'(QUEUE_SLOTS))
      fail($sformatf("W reads %0d with a full queue of %0d slots", write_pointer, QUEUE_SLOTS));
    if (dropped != 32'(ended - QUEUE_SLOTS) || pending != dropped)
      fail($sformatf("DROPPED %0d and DROPS_PENDING %0d, %0d records did not fit", dropped, pending,
                     ended - QUEUE_SLOTS));
    $display("INFO %s: queue full with %0d records, %0d dropped, at cycle %0d", case_name, write_pointer,
             dropped, sig_cycle);
    phy.set_link(mode);
    $display("INFO %s: PHY link mode %0d at cycle %0d", case_name, mode, sig_cycle);
  endtask

  // The PHY renegotiates at 100 Mb/s, which the image reads as no link, and returns to 1,000 Mb/s
  // after a hold. Meanwhile the queue starts no datagram and keeps every record, and a request
  // sent at 100 Mb/s gets no answer.
  task automatic phy_speed(input int hold, input int mode);
    logic [31:0] eth_status;
    logic [31:0] write_pointer;
    logic [31:0] send_pointer;
    logic [31:0] send_after;
    logic [31:0] dropped;
    logic [31:0] pending;
    logic [31:0] none [$];
    logic        error;
    int          held;
    int          ended;
    int          polls;
    logic [31:0] built_before;
    logic [31:0] built_after;
    logic [31:0] probe;

    // the image must have seen the link at 1,000 Mb/s first
    do begin
      repeat (200) @(posedge clk_sys);
      backdoor_access(1'b0, 32'h0700, '0, eth_status, error);
    end while (!eth_status[0]);

    phy.set_link(0);
    phy.set_link(mode);
    rxc_half_ps = 20000;
    $display("INFO %s: PHY at 100 Mb/s from cycle %0d", case_name, sig_cycle);

    // ETH_STATUS until it reads no link, with TX_DATAGRAMS read just before each read
    polls = 0;
    do begin
      repeat (100) @(posedge clk_sys);
      backdoor_access(1'b0, 32'h0754, '0, built_before, error);
      backdoor_access(1'b0, 32'h0700, '0, eth_status, error);
      polls++;
    end while (eth_status[0] && polls < 2000);
    if (eth_status[0]) begin
      fail($sformatf("ETH_STATUS %08h 2,000 reads after the PHY changed to 100 Mb/s", eth_status));
      return;
    end
    if (eth_status[31:16] != 16'h0000) fail($sformatf("ETH_STATUS %08h with the PHY at 100 Mb/s", eth_status));
    $display("INFO %s: ETH_STATUS reads no link at cycle %0d, %0d datagrams built, %0d received", case_name,
             sig_cycle, built_before, datagrams);

    // A rewind lets the fragment being passed finish, so one datagram may be built after the
    // image cleared its link, and it and those already built reach the host within 40 us.
    repeat (4000) @(posedge clk_sys);
    backdoor_access(1'b0, 32'h0754, '0, built_after, error);
    if (built_after - built_before > 1)
      fail($sformatf("%0d datagrams built after ETH_STATUS read no link", built_after - built_before));
    if (datagrams != int'(built_after))
      fail($sformatf("%0d datagrams received 40 us after ETH_STATUS read no link, the image built %0d", datagrams,
                     built_after));
    $display("INFO %s: %0d datagrams built and received after ETH_STATUS read no link", case_name,
             built_after - built_before);
    backdoor_access(1'b0, 32'h0814, '0, send_pointer, error);
    held  = datagrams;
    probe = next_sequence;
    next_sequence++;
    phy.send_request(probe, 8'h01, 32'h0000, none);

    wait_cycle(sig_cycle + longint'(hold));
    queue_between_records(ended, write_pointer, dropped, pending, 1'b1);
    backdoor_access(1'b0, 32'h0814, '0, send_after, error);
    if (phy.answers.exists(int'(probe))) fail("a request sent at 100 Mb/s was answered");
    if (datagrams != held || send_after != send_pointer)
      fail($sformatf("%0d datagrams and S from %0d to %0d at 100 Mb/s", datagrams - held, send_pointer,
                     send_after));
    if (write_pointer != 32'(ended) || dropped != 0)
      fail($sformatf("W reads %0d and DROPPED %0d at 100 Mb/s, %0d records passed the record FIFO",
                     write_pointer, dropped, ended));
    $display("INFO %s: queue holds %0d records, %0d unsent, at 100 Mb/s", case_name, write_pointer,
             write_pointer - send_pointer);

    rxc_half_ps = 4000;
    phy.set_link(1);
    $display("INFO %s: PHY at 1000 Mb/s from cycle %0d", case_name, sig_cycle);
  endtask

  // a domain reset alone, then an access in the first system cycle after its reset ends
  task automatic reset_then_access(input int bit_index, input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    automatic int waited = 0;
    write_ok(32'h000C, 32'(1) << bit_index);
    @(posedge clk_sys);
    // the reset starts 4,096 system cycles after the answer to the RESET write
    while (domain_reset(bit_index) == 1'b0 && waited < 6000) begin
      @(posedge clk_sys);
      waited++;
    end
    if (domain_reset(bit_index) == 1'b0) begin
      fail($sformatf("reset %0d never asserted in the system clock", bit_index));
      return;
    end
    while (domain_reset(bit_index) == 1'b1) @(posedge clk_sys);
    backdoor_access(address != 32'h0, address, data, rdata, error);
    $display("INFO %s: reset %0d ended, first access to %08h answered with error %0b at cycle %0d",
             case_name, bit_index, address, error, sig_cycle);
    if (address == 32'h0 && rdata != data)
      fail($sformatf("read of %08h after reset %0d gave %08h", address, bit_index, rdata));
  endtask

  function automatic logic domain_reset(input int bit_index);
    case (bit_index)
      0: return dut.rst_sig_sys;
      1: return dut.rst_cap_a_request;
      2: return dut.rst_cap_b_request;
      3: return dut.rst_eth_sys;
      default: return dut.rst_sys;
    endcase
  endfunction

  // Coefficient banks by hierarchical reference. The preload fills both sets of every bank before
  // the signal domain starts, so that a case need not spend 32,784 writes of the register protocol
  // on them. At the end every word that the model wrote is compared with the bank.
  localparam int BANK_WORDS = 2048;

  logic [34:0] bank_image_a [8 * BANK_WORDS];
  logic [34:0] bank_image_b [8 * BANK_WORDS];
  bit          preload;
  bit          loading_banks;
  int          bank_requests = 0;
  int          banks_done = 0;
  int          bank_errors = 0;
  int          bank_words_checked = 0;

  task automatic bank_word(input int s, input int h, input int m, input int i, input logic [33:0] got);
    automatic logic [34:0] want = (s == 0) ? bank_image_a[(h * 4 + m) * BANK_WORDS + i]
                                           : bank_image_b[(h * 4 + m) * BANK_WORDS + i];
    if (!want[34]) return;
    bank_words_checked++;
    if (got !== want[33:0]) begin
      bank_errors++;
      if (bank_errors <= 5)
        fail($sformatf("subband %s half %0d core %0d set %0d address %0d: bank holds %09h, model %09h",
                       (s == 0) ? "A" : "B", h, m, i / 1024, i % 1024, got, want[33:0]));
    end
  endtask

  for (genvar h = 0; h < 2; h++) begin : g_bank_half
    for (genvar m = 0; m < 4; m++) begin : g_bank_core
      localparam int BASE = (h * 4 + m) * BANK_WORDS;

      int served = 0;

      initial forever begin
        wait (bank_requests > served);
        served = bank_requests;
        for (int i = 0; i < BANK_WORDS; i++)
          if (loading_banks) begin
            dut.core.subband_a.corr.g_half[h].g_core[m].u_bank.mem[i] = bank_image_a[BASE + i][33:0];
            dut.core.subband_b.corr.g_half[h].g_core[m].u_bank.mem[i] = bank_image_b[BASE + i][33:0];
          end else begin
            bank_word(0, h, m, i, dut.core.subband_a.corr.g_half[h].g_core[m].u_bank.mem[i]);
            bank_word(1, h, m, i, dut.core.subband_b.corr.g_half[h].g_core[m].u_bank.mem[i]);
          end
        banks_done++;
      end
    end
  end

  task automatic access_banks(input bit load);
    string prefix = {case_dir, load ? "/preload_" : "/final_"};
    $readmemh({prefix, "a.hex"}, bank_image_a);
    $readmemh({prefix, "b.hex"}, bank_image_b);
    loading_banks = load;
    banks_done = 0;
    bank_requests++;
    wait (banks_done == 8);
  endtask

  // lane monitor: the first case samples leave on the lanes as the model serializes them
  logic [79:0] lane_words_a [9];
  logic [79:0] lane_words_b [9];
  int          lane_checked [2] = '{0, 0};

  task automatic check_lanes(input int s);
    longint start;
    int     order [9];
    start = (s == 0) ? adc_a.stream_start : adc_b.stream_start;
    if (((s == 0) ? adc_a.slot_time(5 * start) : adc_b.slot_time(5 * start)) < $time) begin
      fail($sformatf("subband %s: the case stream started before the lane monitor", (s == 0) ? "A" : "B"));
      return;
    end
    // lanes are read in order of their skew, each in the middle of its own bit
    for (int l = 0; l < 9; l++) order[l] = l;
    for (int i = 0; i < 9; i++)
      for (int k = i + 1; k < 9; k++)
        if (((s == 0) ? adc_a.SKEW_PS[order[k]] : adc_b.SKEW_PS[order[k]])
            < ((s == 0) ? adc_a.SKEW_PS[order[i]] : adc_b.SKEW_PS[order[i]])) begin
          automatic int swap = order[i];
          order[i] = order[k];
          order[k] = swap;
        end
    for (longint slot = 5 * start; slot < 5 * start + 80; slot++) begin
      automatic longint centre;
      centre = ((s == 0) ? adc_a.slot_time(slot) : adc_b.slot_time(slot)) + 1000;
      for (int position = 0; position < 9; position++) begin
        automatic int     l    = order[position];
        automatic longint skew = (s == 0) ? adc_a.SKEW_PS[l] : adc_b.SKEW_PS[l];
        automatic logic   value;
        automatic logic   want = (s == 0) ? lane_words_a[l][slot - 5 * start] : lane_words_b[l][slot - 5 * start];
        if (centre + skew > $time) #(centre + skew - $time);
        value = (l == 8) ? ((s == 0) ? adc_a_frame : adc_b_frame)
                         : ((s == 0) ? adc_a_lane[l] : adc_b_lane[l]);
        if (value !== want) begin
          fail($sformatf("subband %s lane %0d bit %0d: %b, model lane stream has %b",
                         (s == 0) ? "A" : "B", l, slot - 5 * start, value, want));
          return;
        end
      end
      lane_checked[s]++;
    end
  endtask

  // Triggers of a realignment: the register file's REALIGN pulse and the capture reset request,
  // each taken at the first clk_sys edge that shows it, one cycle after it was registered.
  longint realign_cycle [2] = '{-1, -1};
  longint reset_cycle [2] = '{-1, -1};

  always @(posedge clk_sys)
    if (timeline_open && !rst_sys) begin
      for (int s = 0; s < 2; s++)
        if (dut.core.realign[s] && realign_cycle[s] < 0) realign_cycle[s] = sig_cycle - 1;
      if (dut.rst_cap_a_request && reset_cycle[0] < 0) reset_cycle[0] = sig_cycle - 1;
      if (dut.rst_cap_b_request && reset_cycle[1] < 0) reset_cycle[1] = sig_cycle - 1;
    end

  // Delay taps before the case and after its realignments, as ALIGN_x_LANE reports them. They
  // are read at their source, because 18 register reads would not fit into the lead, and through a
  // flat copy, which is how the netlist wrapper brings them out.
  int taps_before [2][9];
  int taps_after [2][9];
  logic [2 * 9 * 7 - 1:0] tap_bits;

  assign tap_bits = dut.core.lane_tap;

  task automatic read_taps(output int taps [2][9]);
    for (int s = 0; s < 2; s++)
      for (int lane = 0; lane < 9; lane++) taps[s][lane] = int'(tap_bits[(s * 9 + lane) * 7 +: 7]);
  endtask

  // Every flagged range must follow one trigger within the alignment bounds, and every trigger
  // must be followed by one. The bound of the realignment grows by 24 ns per tap move, which the
  // lane registers give: the first sweep step takes every lane from its old tap to 0 (none after
  // a capture reset), and the centre step each lane from 127 to its new tap.
  localparam int KIND_LANE = 1;
  localparam int KIND_REALIGN = 2;
  localparam int KIND_CAPTURE_RESET = 3;

  task automatic check_fault_bounds();
    bit     explained [2][$];
    longint may_first [2][$];
    longint may_last [2][$];
    longint must_first [2][$];
    longint must_last [2][$];
    logic [31:0] counts;
    int     failed [2];
    string  kinds [4] = '{"", "lane fault", "REALIGN", "capture reset"};
    for (int s = 0; s < 2; s++) begin
      read_reg(32'h060C + 32'(s) * 32'h40, counts);
      failed[s] = int'(counts[15:0]);
      for (int i = 0; i < observed_faults[s].size(); i += 2) explained[s].push_back(1'b0);
    end
    for (int i = 0; i < fault_count; i++) begin
      automatic int     kind = int'(fault_list[i][175:172]);
      automatic int     s = int'(fault_list[i][171:168]);
      automatic longint trigger = (kind == KIND_LANE) ? longint'(fault_list[i][159:128])
                                  : (kind == KIND_REALIGN) ? realign_cycle[s] : reset_cycle[s];
      automatic int     moves = 0;
      automatic longint first_lo, first_hi, stop_lo, stop_hi;
      automatic int     found = -1;
      if (trigger < 0) begin
        fail($sformatf("subband %s: no %s seen", (s == 0) ? "A" : "B", kinds[kind]));
        continue;
      end
      if (kind != KIND_CAPTURE_RESET)
        for (int lane = 0; lane < 9; lane++) if (taps_before[s][lane] > moves) moves = taps_before[s][lane];
      for (int lane = 0; lane < 9; lane++) moves += 127 - taps_after[s][lane];
      first_lo = trigger + longint'($signed(fault_list[i][127:96]));
      first_hi = trigger + longint'(fault_list[i][95:64]);
      stop_lo  = trigger + longint'(fault_list[i][63:32]) + moves * 24 / 10;
      stop_hi  = trigger + longint'(fault_list[i][31:0]) + moves * 24 / 10 + 1;
      for (int k = 0; k < observed_faults[s].size(); k += 2)
        if (found < 0 && observed_faults[s][k] >= first_lo && observed_faults[s][k] <= first_hi) found = k;
      if (found < 0) begin
        fail($sformatf("subband %s: %s at cycle %0d, no flagged range starts in cycles %0d to %0d",
                       (s == 0) ? "A" : "B", kinds[kind], trigger, first_lo, first_hi));
        continue;
      end
      explained[s][found / 2] = 1'b1;
      $display("INFO %s: subband %s %s at cycle %0d, flagged from %0d to %0d, aligned after %0d samples, bound %0d to %0d with %0d tap moves and %0d failed attempts",
               case_name, (s == 0) ? "A" : "B", kinds[kind], trigger, observed_faults[s][found],
               observed_faults[s][found + 1], observed_faults[s][found + 1] - trigger, stop_lo - trigger,
               stop_hi - trigger, moves, failed[s]);
      if (observed_faults[s][found + 1] < stop_lo || observed_faults[s][found + 1] > stop_hi)
        fail($sformatf("subband %s: %s at cycle %0d, aligned after %0d samples, bound %0d to %0d",
                       (s == 0) ? "A" : "B", kinds[kind], trigger, observed_faults[s][found + 1] - trigger,
                       stop_lo - trigger, stop_hi - trigger));
      must_first[s].push_back(window_first(first_hi));
      must_last[s].push_back((stop_lo - 1) / 1024);
      may_first[s].push_back(window_first(first_lo));
      may_last[s].push_back((stop_hi - 1) / 1024);
      $display("INFO %s: subband %s frames %0d to %0d must be flagged, frames %0d to %0d may be", case_name,
               (s == 0) ? "A" : "B", window_first(first_hi), (stop_lo - 1) / 1024, window_first(first_lo),
               (stop_hi - 1) / 1024);
    end

    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < explained[s].size(); k++)
        if (!explained[s][k])
          fail($sformatf("subband %s flagged from cycle %0d to %0d without a trigger", (s == 0) ? "A" : "B",
                         observed_faults[s][2 * k], observed_faults[s][2 * k + 1]));
      for (int f = int'(lead_frames); f < case_end_frame(); f++) begin
        automatic bit must = 1'b0;
        automatic bit may = 1'b0;
        for (int k = 0; k < must_first[s].size(); k++) begin
          if (f >= must_first[s][k] && f <= must_last[s][k]) must = 1'b1;
          if (f >= may_first[s][k] && f <= may_last[s][k]) may = 1'b1;
        end
        if (must && !frame_faulted[s].exists(f))
          fail($sformatf("subband %s frame %0d is integrated, the bounds flag it", (s == 0) ? "A" : "B", f));
        if (!may && frame_faulted[s].exists(f))
          fail($sformatf("subband %s frame %0d is flagged outside the bounds", (s == 0) ? "A" : "B", f));
      end
    end
  endtask

  task automatic check_fault_rules();
    logic [31:0] status;
    string       moving;
    // a case written to move a landing fails when none moved, since it then shows nothing
    if ($value$plusargs("landing_move=%s", moving))
      for (int s = 0; s < 2; s++)
        if (moving == ((s == 0) ? "A" : "B") && landing_moves[s] == 0)
          fail($sformatf("subband %s: no landing moved the stream", moving));
    for (int s = 0; s < 2; s++) begin
      if (landing_open[s]) fail($sformatf("subband %s: landing at cycle %0d still undecided at the end",
                                          (s == 0) ? "A" : "B", landing_cycle[s]));
      if (fault_open[s] >= 0) fail($sformatf("subband %s still faulted at the end", (s == 0) ? "A" : "B"));
      if (idle_fault[s] != 0) begin
        automatic bit found = 1'b0;
        for (int i = 0; i < observed_faults[s].size(); i += 2)
          if (observed_faults[s][i] == idle_fault[s]) found = 1'b1;
        if (!found)
          fail($sformatf("subband %s: no fault starts at sample %0d, where the idle rule faults the stuck lane",
                         (s == 0) ? "A" : "B", idle_fault[s]));
      end
    end
    for (int i = 0; i < action_count; i++)
      if (action_list[i][159:152] == 7) begin
        automatic longint boundary = action_list[i][127:96];
        automatic bit covered = 1'b0;
        for (int k = 0; k < observed_faults[0].size(); k += 2)
          if (observed_faults[0][k] <= boundary && observed_faults[0][k + 1] > boundary) covered = 1'b1;
        if (!covered) fail($sformatf("the realignment does not span the boundary at cycle %0d", boundary));
      end
    read_reg(32'h0008, status);
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %08h at the end: a subband is not aligned", status));
    read_taps(taps_after);
    check_fault_bounds();
  endtask

  // queue and Ethernet counters at the end of a case
  task automatic check_queue();
    logic [31:0] value;
    logic [31:0] pending;
    read_reg(32'h081C, value);
    if (!value[0]) fail("QUEUE_STATUS: SDRAM not ready");
    read_reg(32'h0820, pending);
    read_reg(32'h0824, value);
    if (value != 32'(drops_seen) + pending)
      fail($sformatf("DROPPED reads %0d, records carry %0d drops and %0d are pending", value, drops_seen, pending));
    if (!drops_allowed && value != 0) fail($sformatf("DROPPED reads %0d", value));
    read_reg(32'h0828, value);
    if (value != 32'(records_aborted))
      fail($sformatf("ABORTED reads %0d, %0d aborts passed the record FIFO", value, records_aborted));
    read_reg(32'h082C, value);
    if (value != 32'(acks_ignored))
      fail($sformatf("ACK_REJECTED reads %0d, %0d acknowledgements were to be ignored", value, acks_ignored));
    read_reg(32'h0830, value);
    if (expect_rewinds >= 0 && value != 32'(expect_rewinds))
      fail($sformatf("REWINDS reads %0d, expected %0d", value, expect_rewinds));
    read_reg(32'h0758, value);
    if (value != 0) fail($sformatf("TX_DISCARDED reads %0d", value));
    read_reg(32'h075C, value);
    if (value != 0) fail($sformatf("TX_UNDERRUNS reads %0d", value));
    read_reg(32'h0810, value);
    $display("INFO %s: queue W %0d, %0d datagrams, %0d lost, %0d restarts, %0d repeated, %0d PHY register reads",
             case_name, value, datagrams, dgram_lost, dgram_restarts, dgram_duplicates, phy.management_reads);
  endtask

`ifdef TB_RATE_PROBES
  rate_probes rates ();
`endif

`ifdef TB_DRAIN_PROBES
  drain_probes drain ();
`endif

`ifdef TB_CHOPPER
  chop_checks chop (.phase(chopper_phase));
`else
  assign chopper_phase = 1'b0;
`endif

  // sequence of a case
  task automatic load_case();
    string path;
    int    value;
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case given");
    if (!$value$plusargs("dir=%s", case_dir)) $fatal(1, "no +dir given");
    if (!$value$plusargs("dump_frames=%d", dump_frames)) $fatal(1, "no +dump_frames");
    if (!$value$plusargs("lead_frames=%d", lead_frames)) $fatal(1, "no +lead_frames");
    if (!$value$plusargs("case_samples=%d", case_samples)) $fatal(1, "no +case_samples");
    if (!$value$plusargs("setup_count=%d", setup_count)) $fatal(1, "no +setup_count");
    if (!$value$plusargs("action_count=%d", action_count)) $fatal(1, "no +action_count");
    if (!$value$plusargs("expect_words=%d", expect_words)) $fatal(1, "no +expect_words");
    if (!$value$plusargs("expect_records=%d", expect_records)) $fatal(1, "no +expect_records");
    if (!$value$plusargs("candidate_count=%d", candidate_count)) $fatal(1, "no +candidate_count");
    if (!$value$plusargs("loop_words=%d", loopback_words)) $fatal(1, "no +loop_words");
    if (!$value$plusargs("fault_count=%d", fault_count)) $fatal(1, "no +fault_count");
    if (!$value$plusargs("idle_fault_a=%d", idle_fault[0])) $fatal(1, "no +idle_fault_a");
    if (!$value$plusargs("idle_fault_b=%d", idle_fault[1])) $fatal(1, "no +idle_fault_b");
    if (!$value$plusargs("fault_window=%d", fault_window)) $fatal(1, "no +fault_window");
    for (int s = 0; s < 2; s++)
      for (int core = 0; core < 4; core++) begin
        if (!$value$plusargs($sformatf("offset_%s%0d=%%d", (s == 0) ? "a" : "b", core), value))
          $fatal(1, "no offset plusarg");
        offsets[s][core] = value[9:0];
      end
    loopback = $test$plusargs("loopback");
    if (!$value$plusargs("preload=%d", value)) $fatal(1, "no +preload");
    preload = (value != 0);
    backdoor_only = $test$plusargs("backdoor");
    if (!$value$plusargs("case_dumps=%d", case_dumps)) $fatal(1, "no +case_dumps");
    if (!$value$plusargs("first_case_dump=%d", first_case_dump)) $fatal(1, "no +first_case_dump");
    if (!$value$plusargs("dump_count=%d", dump_count)) $fatal(1, "no +dump_count");
    if (!$value$plusargs("host_mac=%h", host_mac)) $fatal(1, "no +host_mac");
    if (!$value$plusargs("host_ip=%h", host_ip)) $fatal(1, "no +host_ip");
    if (!$value$plusargs("host_port=%d", value)) $fatal(1, "no +host_port");
    host_port = value[15:0];
    if (!$value$plusargs("datagram_records=%d", datagram_records)) $fatal(1, "no +datagram_records");
    if (!$value$plusargs("rewinds=%d", expect_rewinds)) $fatal(1, "no +rewinds");
    // the link state at power-up is not a link failure, so it does not latch
    if (!$value$plusargs("link_start=%d", value)) $fatal(1, "no +link_start");
    phy.link_mode = value;
    drops_allowed = $test$plusargs("drops_allowed");
    if ($value$plusargs("lose_datagram=%d", value)) phy.lose_dump_frame = value;
    if (!$value$plusargs("drain_us=%d", drain_us)) $fatal(1, "no +drain_us");
    if (!$value$plusargs("abandoned_dump=%d", abandoned_dump)) abandoned_dump = -1;
    // the checker self-test feeds the record FIFO checker only
    if (loopback) datagram_records = 0;

    if (setup_count > SETUP_MAX || action_count > ACTION_MAX || expect_words > EXPECT_MAX
        || candidate_count > CANDIDATE_MAX || fault_count > FAULT_MAX || loopback_words > EXPECT_MAX
        || dump_count > DUMP_MAX || dump_count < first_case_dump + case_dumps)
      $fatal(1, "case %s exceeds the testbench tables", case_name);
    if (setup_count > 0)   $readmemh({case_dir, "/setup.hex"}, setup_list, 0, setup_count - 1);
    for (int i = 0; i < setup_count; i++)
      if (setup_list[i][67:64] inside {SETUP_SIGNAL_RESET, SETUP_RESET_TIME_SET, SETUP_RESET_ACCESS}) timeline_resets++;
    if (action_count > 0)  $readmemh({case_dir, "/actions.hex"}, action_list, 0, action_count - 1);
    if (expect_words > 0)  $readmemh({case_dir, "/expect.hex"}, expected, 0, expect_words - 1);
    if (candidate_count > 0) $readmemh({case_dir, "/candidates.hex"}, candidates, 0, candidate_count - 1);
    if (fault_count > 0)   $readmemh({case_dir, "/faults.hex"}, fault_list, 0, fault_count - 1);
    if (dump_count > 0)    $readmemh({case_dir, "/dumps.hex"}, dump_list, 0, dump_count - 1);
    for (int i = 0; i < candidate_count; i++)
      candidate_of[{candidates[i][159:72], candidates[i][175:160]}] = i;
    if (loopback && loopback_words > 0)
      $readmemh({case_dir, "/loopback.hex"}, loop_words, 0, loopback_words - 1);
    adc_a.load_stream({case_dir, "/stream_a.hex"}, case_samples);
    adc_b.load_stream({case_dir, "/stream_b.hex"}, case_samples);
    $readmemh({case_dir, "/lanes_a.hex"}, lane_words_a);
    $readmemh({case_dir, "/lanes_b.hex"}, lane_words_b);

    // the case must end before the converters run out of case stream, and in any case within
    // its frames plus 2 ms from the start
    watchdog_ps = (lead_frames + case_samples / 1024) * 1024 * 10000 + 2_000_000_000 + longint'(drain_us) * 1_000_000;
  endtask

  task automatic setup_image();
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    int          retries;

    read_reg(32'h0000, value);
    if (value != 32'h5346_4654) fail($sformatf("ID reads %08h", value));

    // the run number takes the load count once the flash sequencer has written it, which a case
    // with the flash model waits for after its setup
    if (!flash_model) begin
      do read_reg(32'h0908, value); while (!value[2]);
      read_reg(32'h0010, run_number);
      run_known = 1'b1;
    end

    retries = 0;
    for (int i = 0; i < setup_count; ) begin
      automatic logic [31:0] address = setup_list[i][63:32];
      automatic logic [31:0] words [$];
      automatic logic [15:0] done;

      if (setup_list[i][67:64] == SETUP_SIGNAL_RESET) begin
        restart_timeline(setup_list[i][31:0]);
        i++;
        continue;
      end
      if (setup_list[i][67:64] == SETUP_RESET_TIME_SET) begin
        restart_timeline_time_set(setup_list[i][31:0]);
        i++;
        continue;
      end
      if (setup_list[i][67:64] == SETUP_RESET_ACCESS) begin
        restart_timeline_access(setup_list[i][63:32], setup_list[i][31:0]);
        i++;
        continue;
      end
      if (setup_list[i][67:64] == SETUP_WAIT) begin
        wait_cycle(sig_cycle + longint'(setup_list[i][31:0]));
        i++;
        continue;
      end

      // consecutive addresses go as one burst write of up to 256 words
      words.push_back(setup_list[i][31:0]);
      while (!backdoor_only && i + words.size() < setup_count && words.size() < 256
             && setup_list[i + words.size()][67:64] == 4'd0
             && setup_list[i + words.size()][63:32] == address + 4 * words.size())
        words.push_back(setup_list[i + words.size()][31:0]);
      if (backdoor_only) begin
        bus_access(1'b1, address, words[0], rdata, error);
        done = error ? 16'd0 : 16'd1;
      end else begin
        automatic longint start = sig_cycle;
        request((words.size() > 1) ? 8'h03 : 8'h02, address, words, rdata, error, done);
        if (words.size() == 1 && start >= 0 && sig_cycle - start > single_cycles)
          single_cycles = sig_cycle - start;
      end
      i += done;

      // a coefficient write or swap is refused while the signal domain restarts or a swap is pending
      if (error && (address[31:20] == 12'h001 || address == 32'h0180) && done == 0 && retries < 2000) begin
        repeat (100) @(posedge clk_sys);
        retries++;
      end else if (error) begin
        fail($sformatf("setup write %0d (%08h to %08h) refused", i, setup_list[i][31:0], setup_list[i][63:32]));
        i++;
      end
    end
    if (retries != 0) $display("INFO %s: coefficient writes taken after %0d refusals", case_name, retries);
    $display("INFO %s: %0d setup writes done at cycle %0d", case_name, setup_count, sig_cycle);
  endtask

  // The register file starts with dumps of 977 frames, so the settings are written first and a
  // signal reset restarts the timeline with them.
  task automatic restart_timeline(input logic [31:0] bits);
    write_ok(32'h000C, bits);
    wait (rst_sig === 1'b1);
    wait (rst_sig === 1'b0);
    open_timeline();
  endtask

  // The last signal reset of the setup starts the timeline of the case. A setup may have one
  // before it, so that the image runs with its settings when that last reset comes.
  localparam logic [3:0] SETUP_RESET_ACCESS = 4'd4;
  localparam logic [3:0] SETUP_WAIT = 4'd5;

  int timeline_resets = 0;
  int timeline_starts = 0;
  bit timeline_final = 1'b0;
  bit final_reset_request = 1'b0;

  task automatic open_timeline();
    sig_resets = 0;
    timeline_open = 1'b1;
    timeline_starts++;
    timeline_final = (timeline_starts == timeline_resets);
    $display("INFO %s: timeline %0d of %0d starts at %0t", case_name, timeline_starts, timeline_resets, $time);
  endtask

  // The signal reset that starts the timeline, with a register that must read other than the given
  // value before it and the given value by the backdoor in the first system cycle after rst_sig_sys
  // is released.
  task automatic restart_timeline_access(input logic [31:0] address, input logic [31:0] want);
    logic [31:0] earlier;
    logic [31:0] value;
    logic        error;
    automatic int waited = 0;
    read_reg(address, earlier);
    $display("INFO %s: %08h reads %08h before the signal reset at cycle %0d", case_name, address, earlier, sig_cycle);
    if (earlier == want) fail($sformatf("%08h reads %08h before the signal reset already", address, earlier));
    final_reset_request = 1'b1;
    write_ok(32'h000C, 32'h1);
    while (dut.rst_sig_sys !== 1'b1 && waited < 6000) begin
      @(posedge clk_sys);
      waited++;
    end
    if (dut.rst_sig_sys !== 1'b1) begin
      fail("signal reset never asserted in the system clock");
      return;
    end
    while (dut.rst_sig_sys === 1'b1) @(posedge clk_sys);
    backdoor_access(1'b0, address, '0, value, error);
    $display("INFO %s: %08h reads %08h (error %0b) in the first system cycle after the signal reset", case_name,
             address, value, error);
    if (error || value != want)
      fail($sformatf("%08h reads %08h (error %0b) in the first system cycle after the signal reset, expected %08h",
                     address, value, error, want));
    wait (rst_sig === 1'b0);
    open_timeline();
  endtask

  // The signal reset that starts the timeline, with TIME_SET accepted in the first system cycle
  // after STATUS bit 8 is set. That is before rst_sig is released, and the handshake must still
  // deliver the value to frame control after its reset.
  localparam logic [3:0] SETUP_RESET_TIME_SET = 4'd3;

  int time_set_in_reset = 0;

  always @(posedge clk_sig)
    if (dut.core.frames.time_set_valid === 1'b1 && dut.core.frames.rst !== 1'b0) begin
      time_set_in_reset++;
      if (time_set_in_reset <= 3) fail($sformatf("TIME_SET reached frame control in reset at %0t", $time));
    end

  task automatic restart_timeline_time_set(input logic [31:0] seconds);
    logic [31:0] rdata;
    logic        error;
    logic        in_reset;
    automatic int waited = 0;
    write_ok(32'h000C, 32'h1);
    wait (rst_sig === 1'b1);
    while (dut.ready_sig !== 1'b0) @(posedge clk_sys);
    while (dut.ready_sig !== 1'b1) @(posedge clk_sys);
    in_reset = rst_sig;
    backdoor_access(1'b1, 32'h0108, seconds, rdata, error);
    if (error) fail("TIME_SET in the first cycle after the signal domain became ready was refused");
    $display("INFO %s: TIME_SET sent with rst_sig at %b", case_name, in_reset);
    wait (rst_sig === 1'b0);
    while (!(dut.core.frames.set_pending === 1'b1 && dut.core.frames.set_value === seconds) && waited < 1000) begin
      @(posedge clk_sig);
      waited++;
    end
    if (waited >= 1000) fail($sformatf("TIME_SET of %0d never reached frame control", seconds));
    else $display("INFO %s: TIME_SET of %0d pending in frame control %0d cycles after the reset", case_name,
                  seconds, waited);
    open_timeline();
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic [31:0] coef_status;
    longint      limit = lead_frames * 1024 - 4096;
    do begin
      repeat (200) @(posedge clk_sys);
      read_reg(32'h0008, status);
      read_reg(32'h0188, coef_status);
    end while ((status[1:0] != 2'b11 || coef_status[1:0] != 2'b00 || stream_offset[0] < 0
                || stream_offset[1] < 0) && sig_cycle < limit);
    if (status[1:0] != 2'b11)
      fail($sformatf("lead too short or no alignment: STATUS %08h at cycle %0d", status, sig_cycle));
    if (coef_status[1:0] != 2'b00)
      fail($sformatf("initial coefficient swap still pending at cycle %0d", sig_cycle));
    if (stream_offset[0] < 0 || stream_offset[1] < 0)
      fail($sformatf("converter sample index not learned by cycle %0d", sig_cycle));
    if (errors == 0)
      $display("INFO %s: aligned and ready at cycle %0d, case starts at cycle %0d", case_name, sig_cycle,
               lead_frames * 1024);
    read_taps(taps_before);
  endtask

  bit case_loaded = 1'b0;

  // the lane monitors run as processes of their own, because fork and join in tasks misbehaved in
  // this Verilator version
  event lanes_start;
  bit   lanes_done [2] = '{1'b0, 1'b0};

  for (genvar s = 0; s < 2; s++) begin : g_lanes
    initial begin
      @(lanes_start);
      check_lanes(s);
      lanes_done[s] = 1'b1;
    end
  end

  task automatic start_lanes();
    -> lanes_start;
    while (!lanes_done[0] || !lanes_done[1]) @(posedge clk_sys);
  endtask

  initial begin
    case_dir = "";
    load_case();
    if (preload && !loopback) access_banks(1'b1);
    case_loaded = 1'b1;

    // two-state start values read as released, so each reset is seen asserted first
    wait (rst_sys === 1'b1);
    wait (rst_sys === 1'b0);
    wait (dut.rst_eth_rx === 1'b1);
    wait (dut.rst_eth_rx === 1'b0 && dut.rst_eth_sys === 1'b0);
    repeat (10) @(posedge clk_sys);
    if (loopback) begin
      check_checker();
      finish_case();
    end
    setup_image();
    wait_ready();
    if (errors == 0) run_case();
    if (errors == 0 && late_ack) late_ack_after_system_reset();
    if (errors == 0 && reset_mid_drain) system_reset_mid_drain();
    if (errors == 0 && resets_alone) resets_alone_after_case();
    finish_case();
  end

  initial begin
    wait (case_loaded);
    #(watchdog_ps);
    fail($sformatf("watchdog: %0d of %0d records compared at %0t", records_checked, expect_records, $time));
    finish_case();
  end

  always @(posedge clk_sig)
    if (timeline_open && case_loaded && sig_cycle == lead_frames * 1024 + case_samples - 2048
        && records_checked < expect_records) begin
      fail($sformatf("case stream used up with %0d of %0d records compared", records_checked, expect_records));
      finish_case();
    end

  // PPS pulses, each timed so that frame control sees its rising edge in the cycle of the
  // model's timeline, which is two cycles after the pin because of the input synchronizer
`ifdef TB_PPS_PERIOD
  localparam longint PPS_PERIOD = `TB_PPS_PERIOD;
`else
  localparam longint PPS_PERIOD = 100_000_000;
`endif
  localparam int PPS_MAX = 256;
  localparam int PPS_HIGH_CYCLES = 64;

  logic [31:0] pps_list [PPS_MAX];
  int          pps_count = 0;
  int          pps_seen = 0;

  initial begin
    longint period;
    wait (case_loaded);
    if (!$value$plusargs("pps_period=%d", period)) period = 100_000_000;
    if (period != PPS_PERIOD)
      $fatal(1, "case written for a PPS period of %0d cycles, the build has %0d", period, PPS_PERIOD);
    if (!$value$plusargs("pps_pulses=%d", pps_count)) pps_count = 0;
    if (pps_count > PPS_MAX) $fatal(1, "case %s exceeds the testbench tables", case_name);
    if (pps_count > 0) $readmemh({case_dir, "/pps.hex"}, pps_list, 0, pps_count - 1);

    wait (timeline_open);
    for (int i = 0; i < pps_count; i++) begin
      do begin
        @(posedge clk_sig);
        #1000;
      end while (sig_cycle < longint'(pps_list[i]) - 2);
      if (sig_cycle != longint'(pps_list[i]) - 2)
        fail($sformatf("PPS pulse %0d for cycle %0d driven late, at cycle %0d", i, pps_list[i], sig_cycle + 2));
      pps = 1'b1;
      repeat (PPS_HIGH_CYCLES) @(posedge clk_sig);
      #1000 pps = 1'b0;
    end
  end

  always @(posedge clk_sig)
    if (timeline_open && dut.core.frames.pulse === 1'b1) begin
      if (pps_seen >= pps_count || sig_cycle != longint'(pps_list[pps_seen]))
        fail($sformatf("PPS pulse at frame control in cycle %0d, expected %0d", sig_cycle,
                       (pps_seen < pps_count) ? longint'(pps_list[pps_seen]) : -1));
      else
        $display("INFO %s: PPS pulse at frame control in cycle %0d, time locked %b", case_name, sig_cycle,
                 dut.core.frames.time_locked);
      pps_seen++;
    end

  // A system reset (RESET bit 4) after the compared records. The model timeline ends at the reset,
  // so the record and sample checks stop there, and the first record of the new run is checked
  // only in the words that the specification fixes. The host then acknowledges a record of the old
  // run whose sequence number the new run has sent, which must be ignored and counted.
  bit late_ack;

  initial late_ack = $test$plusargs("late_ack");

  task automatic late_ack_after_system_reset();
    logic [31:0] old_run;
    logic [31:0] value;
    logic [31:0] words [$];
    logic [31:0] first [$];
    logic        error;
    logic [15:0] done;
    int          resets_before;
    int          ended;
    automatic int waited = 0;

    // the host stops acknowledging, and DUMP_ENABLE is cleared so that no datagram is cut
    host_acks = 1'b0;
    while (ack_busy) @(posedge clk_sys);
    if (acked_to == 0) begin
      fail("no record acknowledged before the system reset");
      return;
    end
    old_run = run_number;
    write_ok(32'h0704, 32'h0);
    repeat (3000) @(posedge clk_sys);

    // The reset starts about 41 us after the RESET write, and a record readout ends well within
    // a dump, so the write follows the end of a record to keep the reset out of a readout.
    ended = records_ended;
    while (records_ended == ended) @(posedge clk_sys);
    resets_before = sig_resets;
    write_ok(32'h000C, 32'h10);
    while (rst_sys !== 1'b1 && waited < 6000) begin
      @(posedge clk_sys);
      waited++;
    end
    if (rst_sys !== 1'b1) begin
      fail("system reset never asserted");
      return;
    end
    system_reset_seen = 1'b1;
    // the controller starts the SDRAM again from its power-up sequence, with no refresh meanwhile
    sdram.refresh_suspended = 1'b1;
    while (rst_sys === 1'b1) @(posedge clk_sys);

    // RUN_NUMBER in the first system cycle after the reset
    backdoor_access(1'b0, 32'h0010, '0, value, error);
    $display("INFO %s: system reset ended, RUN_NUMBER reads %08h (error %0b) in the first cycle, %08h before",
             case_name, value, error, old_run);
    if (error || value == old_run)
      fail($sformatf("RUN_NUMBER reads %08h (error %0b) in the first cycle after the system reset, %08h before it",
                     value, error, old_run));

    repeat (200) @(posedge clk_sys);
    wait (dut.rst_eth_rx === 1'b0 && dut.rst_eth_sys === 1'b0);
    repeat (10) @(posedge clk_sys);
    read_reg(32'h0010, value);
    if (value[15:0] != old_run[15:0] + 16'd1)
      fail($sformatf("RUN_NUMBER reads %08h after one system reset, %08h before it", value, old_run));

    // an empty queue, acknowledgements off
    for (int address = 32'h0810; address <= 32'h0818; address += 4) begin
      read_reg(32'(address), value);
      if (value != 0) fail($sformatf("queue pointer %08h reads %0d after the system reset", address, value));
    end
    read_reg(32'h082C, value);
    if (value != 0) fail($sformatf("ACK_REJECTED reads %0d after the system reset", value));
    read_reg(32'h0800, value);
    if (value != 32'h0040_0000) fail($sformatf("QUEUE_CONTROL reads %08h after the system reset", value));

    // the datagram checker starts again with the new run
    read_reg(32'h0010, run_number);
    next_record   = '0;
    next_fragment = 0;
    previous_dump = -1;
    next_ip_id    = '0;
    assembly.delete();
    ended_dumps.delete();
    delivered.delete();
    record_word = 0;

    // the host sets its address and short dumps again, and restarts the signal domain with them
    write_ok(32'h0714, host_mac[47:32]);
    write_ok(32'h0718, host_mac[31:0]);
    write_ok(32'h071C, host_ip);
    write_ok(32'h0720, 32'(host_port));
    write_ok(32'h0704, 32'h1);
    write_ok(32'h0100, 32'(dump_frames));
    write_ok(32'h0120, 32'd1000);
    write_ok(32'h0124, 32'd500);
    write_ok(32'h0128, 32'd500);
    write_ok(32'h0800, 32'h0040_0001);
    write_ok(32'h000C, 32'h1);
    wait (rst_sig === 1'b1);
    wait (rst_sig === 1'b0);

    // first record of the new run, once the image has polled the PHY
    waited = 0;
    while (next_record == 0 && waited < 400_000) begin
      @(posedge clk_sys);
      waited++;
    end
    if (next_record == 0) begin
      fail("no record of the new run received");
      return;
    end
    first = delivered[0];
    if (first[4] != 0 || first[5] != 0 || first[6] != 0 || first[7] != 32'(dump_frames) || first[10][5:4] != 2'b11
        || first[11] != 0 || first[12] != 0)
      fail($sformatf("first record of the new run: dump %0d, time %0d s %0d cycles, %0d frames, flags %08h, generation %08h, word 12 %0d",
                     first[4], first[5], first[6], first[7], first[10], first[11], first[12]));
    else
      $display("INFO %s: first record of run %08h is dump 0 at time 0, not locked, flags %08h", case_name,
               run_number, first[10]);
    waited = 0;
    do begin
      read_reg(32'h0814, value);
      waited++;
    end while (value == 0 && waited < 100);
    if (value == 0) fail("QUEUE_SEND reads 0 after the first record of the new run was received");

    // the late acknowledgement, then the same record acknowledged in the new run
    words.push_back(old_run);
    words.push_back(32'd0);
    request(8'h03, 32'h0808, words, value, error, done);
    if (error || done != 16'd2) fail($sformatf("late acknowledgement refused after %0d words", done));
    read_reg(32'h082C, value);
    if (value != 1) fail($sformatf("ACK_REJECTED reads %0d after the late acknowledgement", value));
    read_reg(32'h0818, value);
    if (value != 0) fail($sformatf("QUEUE_ACK reads %0d after the late acknowledgement", value));
    words[0] = run_number;
    request(8'h03, 32'h0808, words, value, error, done);
    if (error || done != 16'd2) fail($sformatf("acknowledgement of the new run refused after %0d words", done));
    read_reg(32'h0818, value);
    if (value != 1) fail($sformatf("QUEUE_ACK reads %0d after the acknowledgement of the new run", value));
    read_reg(32'h082C, value);
    if (value != 1) fail($sformatf("ACK_REJECTED reads %0d after the acknowledgement of the new run", value));
    $display("INFO %s: acknowledgement of record 0 of run %08h ignored and counted, of run %08h taken", case_name,
             old_run, run_number);

    // the signal domain restarted with the resets on purpose
    $display("INFO %s: signal domain reset %0d times after the case", case_name, sig_resets - resets_before);
    sig_resets = resets_before;
  endtask

  // Measurement records (+measurement_records). Every record at the record FIFO, lead records
  // included, must be a measurement record of the dump after the one before it, and the slots of
  // the full queue must hold the first dumps, one each, as their datagrams show.
  bit          measurement_records;
  int          record_position = 0;
  logic [31:0] record_type_word;
  longint      dump_before = -1;

  initial measurement_records = $test$plusargs("measurement_records");

  always @(posedge clk_sys)
    if (measurement_records && rec_valid && rec_ready && !system_reset_seen) begin
      if (rec_tag == TAG_START) record_position = 0;
      if (record_position == 1) record_type_word = rec_data;
      if (record_position == 4) begin
        if (record_type_word[23:16] != 8'd1)
          fail($sformatf("record of dump %0d at the record FIFO has word 1 %08h, not a measurement record",
                         rec_data, record_type_word));
        if (dump_before >= 0 && longint'(rec_data) != dump_before + 1)
          fail($sformatf("record of dump %0d follows dump %0d at the record FIFO", rec_data, dump_before));
        dump_before = longint'(rec_data);
      end
      record_position = (rec_tag == TAG_END || rec_tag == TAG_ABORT) ? 0 : record_position + 1;
    end

  task automatic check_held_dumps();
    automatic int wrong = 0;
    for (int sequence_number = 0; sequence_number < QUEUE_SLOTS; sequence_number++)
      if (!delivered.exists(sequence_number)) begin
        fail($sformatf("record %0d of the full queue never received", sequence_number));
        wrong++;
      end else if (delivered[sequence_number][4] != 32'(sequence_number)
                   || delivered[sequence_number][1][23:16] != 8'd1) begin
        fail($sformatf("slot record %0d carries dump %0d with word 1 %08h, expected a measurement record of dump %0d",
                       sequence_number, delivered[sequence_number][4], delivered[sequence_number][1], sequence_number));
        wrong++;
      end
    if (wrong == 0)
      $display("INFO %s: the %0d slots of the full queue held the measurement records of dumps 0 to %0d", case_name,
               QUEUE_SLOTS, QUEUE_SLOTS - 1);
  endtask

  // System reset in mid-drain (+reset_mid_drain). After the compared records the host stops
  // acknowledging and resets the whole image while the queue still holds unsent records. The case
  // then starts again from the files in after_reset/, which hold a model run of their own, and the
  // host's acknowledgement of the last record it received in the old run arrives once the new run
  // has sent past that sequence number.
  bit reset_mid_drain;
  bit after_reset_loaded = 1'b0;

  initial reset_mid_drain = $test$plusargs("reset_mid_drain");

  // the checks of the new run open with its timeline
  always @(posedge clk_sys)
    if (after_reset_loaded && timeline_open && system_reset_seen) system_reset_seen = 1'b0;

  task automatic system_reset_mid_drain();
    logic [31:0] old_run;
    logic [31:0] value;
    logic [31:0] late_sequence;
    logic [31:0] acked_before;
    logic [31:0] words [$];
    logic        error;
    logic [15:0] done;
    logic [2:0]  sender_state;
    logic [31:0] unsent;
    int          ended;
    automatic int waited = 0;

    if (dgram_checked < datagram_records)
      fail($sformatf("%0d of %0d records received as datagrams before the system reset", dgram_checked,
                     datagram_records));
    $display("INFO %s: %0d records compared at the record FIFO and %0d as datagrams before the system reset",
             case_name, records_checked, dgram_checked);
    host_acks = 1'b0;
    while (ack_busy) @(posedge clk_sys);
    old_run = run_number;

    // The reset starts about 41 us after the RESET write, and a record readout ends well within
    // a dump, so the write follows the end of a record to keep the reset out of a readout.
    ended = records_ended;
    while (records_ended == ended) @(posedge clk_sys);
    write_ok(32'h000C, 32'h10);
    timeline_open = 1'b0;
    while (rst_sys !== 1'b1 && waited < 6000) begin
      sender_state = dut.core.queue.queue.sender;
      unsent       = dut.core.queue.queue.w - dut.core.queue.queue.s;
      @(posedge clk_sys);
      waited++;
    end
    if (rst_sys !== 1'b1) begin
      fail("system reset never asserted");
      return;
    end
    system_reset_seen = 1'b1;
    sdram.refresh_suspended = 1'b1;
    late_sequence = next_record - 32'd1;
    $display("INFO %s: system reset with %0d records unsent, sender state %0d, %0d records of run %08h received",
             case_name, unsent, sender_state, next_record, old_run);
    if (unsent == 0 || sender_state == 3'd0)
      fail($sformatf("system reset with %0d records unsent and the sender in state %0d, not in mid-drain", unsent,
                     sender_state));
    while (rst_sys === 1'b1) @(posedge clk_sys);

    // an access to the queue in the first system cycle after the reset
    backdoor_access(1'b0, 32'h0810, '0, value, error);
    if (error || value != 0)
      fail($sformatf("W reads %0d (error %0b) in the first cycle after the system reset", value, error));

    repeat (200) @(posedge clk_sys);
    wait (dut.rst_eth_rx === 1'b0 && dut.rst_eth_sys === 1'b0);
    repeat (10) @(posedge clk_sys);
    for (int address = 32'h0814; address <= 32'h0818; address += 4) begin
      read_reg(32'(address), value);
      if (value != 0) fail($sformatf("queue pointer %08h reads %0d after the system reset", address, value));
    end
    load_after_reset();

    // the new run from the setup on, as a case of its own
    setup_image();
    if (run_number == old_run) fail($sformatf("run number %08h unchanged by the system reset", run_number));
    wait_ready();

    waited = 0;
    do begin
      repeat (500) @(posedge clk_sys);
      read_reg(32'h0814, value);
      waited++;
    end while (int'(value - late_sequence) <= 0 && waited < 400);
    if (int'(value - late_sequence) <= 0) begin
      fail($sformatf("QUEUE_SEND reads %0d in the new run, never past %0d", value, late_sequence));
      return;
    end

    // the late acknowledgement is answered as done, counted and ignored
    read_reg(32'h0818, acked_before);
    words.push_back(old_run);
    words.push_back(late_sequence);
    request(8'h03, 32'h0808, words, value, error, done);
    if (error || done != 16'd2) fail($sformatf("late acknowledgement refused after %0d words", done));
    acks_ignored++;
    read_reg(32'h082C, value);
    if (value != 32'(acks_ignored)) fail($sformatf("ACK_REJECTED reads %0d after the late acknowledgement", value));
    read_reg(32'h0818, value);
    if (value != acked_before)
      fail($sformatf("QUEUE_ACK reads %0d after the late acknowledgement, %0d before it", value, acked_before));
    $display("INFO %s: acknowledgement of record %0d of run %08h ignored in run %08h", case_name, late_sequence,
             old_run, run_number);

    host_acks = 1'b1;
    run_case();
  endtask

  // case files and checker state of the run after the reset
  task automatic load_after_reset();
    string dir = {case_dir, "/after_reset"};
    if (!$value$plusargs("after_lead_frames=%d", lead_frames)) $fatal(1, "no +after_lead_frames");
    if (!$value$plusargs("after_case_samples=%d", case_samples)) $fatal(1, "no +after_case_samples");
    if (!$value$plusargs("after_setup_count=%d", setup_count)) $fatal(1, "no +after_setup_count");
    if (!$value$plusargs("after_action_count=%d", action_count)) $fatal(1, "no +after_action_count");
    if (!$value$plusargs("after_expect_words=%d", expect_words)) $fatal(1, "no +after_expect_words");
    if (!$value$plusargs("after_expect_records=%d", expect_records)) $fatal(1, "no +after_expect_records");
    if (!$value$plusargs("after_candidate_count=%d", candidate_count)) $fatal(1, "no +after_candidate_count");
    if (!$value$plusargs("after_fault_count=%d", fault_count)) $fatal(1, "no +after_fault_count");
    if (!$value$plusargs("after_case_dumps=%d", case_dumps)) $fatal(1, "no +after_case_dumps");
    if (!$value$plusargs("after_datagram_records=%d", datagram_records)) $fatal(1, "no +after_datagram_records");
    if (!$value$plusargs("after_rewinds=%d", expect_rewinds)) $fatal(1, "no +after_rewinds");
    if (setup_count > SETUP_MAX || action_count > ACTION_MAX || expect_words > EXPECT_MAX
        || candidate_count > CANDIDATE_MAX || fault_count > FAULT_MAX)
      $fatal(1, "case %s after the reset exceeds the testbench tables", case_name);
    case_dir = dir;
    if (setup_count > 0)     $readmemh({case_dir, "/setup.hex"}, setup_list, 0, setup_count - 1);
    if (action_count > 0)    $readmemh({case_dir, "/actions.hex"}, action_list, 0, action_count - 1);
    if (expect_words > 0)    $readmemh({case_dir, "/expect.hex"}, expected, 0, expect_words - 1);
    if (candidate_count > 0) $readmemh({case_dir, "/candidates.hex"}, candidates, 0, candidate_count - 1);
    if (fault_count > 0)     $readmemh({case_dir, "/faults.hex"}, fault_list, 0, fault_count - 1);
    candidate_of.delete();
    for (int i = 0; i < candidate_count; i++) candidate_of[{candidates[i][159:72], candidates[i][175:160]}] = i;
    idle_fault = '{0, 0};
    adc_a.stream_start = -1;
    adc_b.stream_start = -1;
    adc_a.load_stream({case_dir, "/stream_a.hex"}, case_samples);
    adc_b.load_stream({case_dir, "/stream_b.hex"}, case_samples);

    // samples and faults
    stream_offset = '{-1, -1};
    stream_shift  = '{0, 0};
    fault_open    = '{-1, -1};
    for (int s = 0; s < 2; s++) begin
      observed_faults[s].delete();
      frame_faulted[s].delete();
    end

    // records at the record FIFO, whose counters the reset cleared
    expect_index     = 0;
    expect_end       = 0;
    no_candidate     = 1'b0;
    records_checked  = 0;
    records_skipped  = 0;
    records_trailing = 0;
    records_aborted  = 0;
    record_word      = 0;
    skipping         = 1'b0;

    // datagrams of the new run, from sequence 0 and IP identification 0
    run_known        = 1'b0;
    next_record      = '0;
    next_fragment    = 0;
    fragment_count   = 0;
    previous_dump    = -1;
    last_dump        = -1;
    next_ip_id       = '0;
    drops_seen       = 0;
    dgram_checked    = 0;
    dgram_skipped    = 0;
    dgram_trailing   = 0;
    acked_to         = '0;
    acks_ignored     = 0;
    discarding       = 1'b0;
    bad_frames_seen  = phy.bad_frames;
    assembly.delete();
    ended_dumps.delete();
    delivered.delete();
    after_reset_loaded = 1'b1;
    $display("INFO %s: case files of the run after the reset loaded from %s", case_name, case_dir);
  endtask

`ifndef TB_NETLIST
  // Each domain reset alone after the compared records, while dumps, datagrams and register
  // requests go on. The status registers are read before and after every reset, and one access
  // falls in the first system cycle after it ends. A source toggle of a pulse crossing that the
  // reset clears must be set beforehand, or a receiving side left out of the reset would pass.
  bit resets_alone;

  initial resets_alone = $test$plusargs("resets_alone");

  localparam int STATUS_SET = 12;

  logic [31:0] status_want [STATUS_SET];

  function automatic logic [31:0] status_address(input int i);
    case (i)
      0:  return 32'h0008;
      1:  return 32'h0110;
      2:  return 32'h0184;
      3:  return 32'h0188;
      4:  return 32'h0608;
      5:  return 32'h060C;
      6:  return 32'h0648;
      7:  return 32'h064C;
      8:  return 32'h075C;
      9:  return 32'h0824;
      10: return 32'h0828;
      default: return 32'h0830;
    endcase
  endfunction

  function automatic string status_name(input int i);
    string names [STATUS_SET] = '{"STATUS", "TIME_STATUS", "COEF_GENERATION", "COEF_STATUS", "ALIGN_A_STATUS",
                                  "ALIGN_A_COUNTS", "ALIGN_B_STATUS", "ALIGN_B_COUNTS", "TX_UNDERRUNS",
                                  "DROPPED", "ABORTED", "REWINDS"};
    return names[i];
  endfunction

  task automatic check_status_set(input string step);
    logic [31:0] value;
    int          wrong = 0;
    for (int i = 0; i < STATUS_SET; i++) begin
      read_reg(status_address(i), value);
      if (value !== status_want[i]) begin
        fail($sformatf("%s: %s reads %08h, expected %08h", step, status_name(i), value, status_want[i]));
        wrong++;
      end
    end
    if (wrong == 0) $display("INFO %s: %s, %0d status registers as expected", case_name, step, STATUS_SET);
  endtask

  // one capture fault and one more alignment of subband s
  task automatic expect_realigned(input int s, input logic [4:0] cause);
    status_want[4 + 2 * s][31:16] += 16'd1;
    status_want[4 + 2 * s][8:4]    = cause;
    status_want[5 + 2 * s][31:16] += 16'd1;
  endtask

  task automatic wait_aligned(input int s);
    logic [31:0] status;
    automatic int polls = 0;
    do begin
      repeat (500) @(posedge clk_sys);
      read_reg(32'h0008, status);
      polls++;
    end while (!status[s] && polls < 200);
    if (!status[s]) fail($sformatf("subband %s not aligned again", (s == 0) ? "A" : "B"));
  endtask

  // No transmit underrun occurs in normal operation, so one event is put straight into the source
  // toggle of its crossing.
  task automatic deposit_underrun();
    @(negedge dut.clk_eth_tx);
    if (dut.core.ethernet.underrun_pulse.src_toggle) force dut.core.ethernet.underrun_pulse.src_toggle = 1'b0;
    else                                              force dut.core.ethernet.underrun_pulse.src_toggle = 1'b1;
    @(negedge dut.clk_eth_tx);
    release dut.core.ethernet.underrun_pulse.src_toggle;
  endtask

  task automatic toggle_set(input logic value, input string what);
    if (value !== 1'b1) fail($sformatf("the source toggle of the %s crossing is clear before its reset", what));
  endtask

  // RESET of one domain, then a backdoor access in the first system cycle after it ends
  task automatic reset_alone(input int bit_index, input logic write, input logic [31:0] address,
                             input logic [31:0] data, output logic [31:0] rdata, output logic error);
    automatic int waited = 0;
    rdata = '0;
    error = 1'b1;
    write_ok(32'h000C, 32'(1) << bit_index);
    while (domain_reset(bit_index) !== 1'b1 && waited < 6000) begin
      @(posedge clk_sys);
      waited++;
    end
    if (domain_reset(bit_index) !== 1'b1) begin
      fail($sformatf("reset %0d never asserted in the system clock", bit_index));
      return;
    end
    while (domain_reset(bit_index) === 1'b1) @(posedge clk_sys);
    backdoor_access(write, address, data, rdata, error);
    $display("INFO %s: reset %0d ended, %s of %08h in the first cycle gave %08h, error %0b", case_name,
             bit_index, write ? string'("write") : string'("read"), address, rdata, error);
  endtask

  task automatic first_read(input int bit_index, input logic [31:0] address, input logic [31:0] want);
    logic [31:0] rdata;
    logic        error;
    reset_alone(bit_index, 1'b0, address, '0, rdata, error);
    if (error || rdata !== want)
      fail($sformatf("reset %0d: first read of %08h gave %08h with error %0b, expected %08h", bit_index, address,
                     rdata, error, want));
  endtask

  // The capture request lasts one cycle and the capture side is up again a few cycles later, so a
  // REALIGN in the first cycle after it may find it up. The outcome is checked against cap_up as
  // the register file decides on the write.
  logic [1:0] realign_cap_up = '1;
  bit         realign_decided = 1'b0;

  always @(negedge clk_sys)
    if (dut.core.registers.hit_valid === 1'b1 && dut.core.registers.held_write === 1'b1
        && dut.core.registers.held_addr === 15'(32'h0018 >> 2)) begin
      realign_cap_up  = dut.core.cap_up;
      realign_decided = 1'b1;
    end

  task automatic first_realign(input int s);
    logic [31:0] rdata;
    logic        error;
    realign_decided = 1'b0;
    reset_alone(1 + s, 1'b1, 32'h0018, 32'(1) << s, rdata, error);
    if (!realign_decided)
      fail($sformatf("capture %s reset: the REALIGN decision was not seen", (s == 0) ? "A" : "B"));
    else if (error !== !realign_cap_up[s])
      fail($sformatf("capture %s reset: REALIGN in the first cycle gave error %0b with the capture side %s",
                     (s == 0) ? "A" : "B", error, realign_cap_up[s] ? string'("up") : string'("down")));
    else
      $display("INFO %s: capture %s reset: REALIGN in the first cycle %s, capture side %s", case_name,
               (s == 0) ? "A" : "B", error ? string'("refused") : string'("taken"),
               realign_cap_up[s] ? string'("up") : string'("down"));
  endtask

  task automatic resets_alone_after_case();
    logic [31:0] value;
    int          resets_before;
    int          ended;
    int          bad_before;
    logic [31:0] delivered_before;

    // the state after the case, the counts of each alignment taken as they are
    status_want = '{32'h0000_07C7, 32'h0, 32'h0001_0001, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                    32'(records_aborted), 32'h0};
    for (int s = 0; s < 2; s++) begin
      read_reg(32'h0608 + 32'(s) * 32'h40, value);
      if (value[15:0] != 16'h0003)
        fail($sformatf("ALIGN_%s_STATUS reads %08h after the case", (s == 0) ? "A" : "B", value));
      status_want[4 + 2 * s] = {value[31:16], 16'h0003};
      read_reg(32'h060C + 32'(s) * 32'h40, value);
      if (value[31:16] != 16'h0)
        fail($sformatf("ALIGN_%s_COUNTS reads %08h after the case", (s == 0) ? "A" : "B", value));
      status_want[5 + 2 * s] = {16'h0, value[15:0]};
    end
    check_status_set("after the case");

    // Ethernet, with one transmit underrun before it. The PHY model keeps its link through
    // phy_reset_n, so the image would not send again a record whose datagram the reset cut. The
    // RESET write therefore follows a delivered record, and the reset falls between datagrams.
    deposit_underrun();
    status_want[8] = 32'd1;
    repeat (20) @(posedge clk_sys);
    check_status_set("after an underrun");
    toggle_set(dut.core.ethernet.underrun_pulse.src_toggle, "transmit underrun");
    bad_before = phy.bad_frames;
    delivered_before = next_record;
    while (next_record == delivered_before) @(posedge clk_sys);
    first_read(3, 32'h075C, 32'd1);
    repeat (2000) @(posedge clk_sys);
    if (phy.bad_frames != bad_before) fail("the Ethernet reset cut a frame");
    check_status_set("after the Ethernet reset");

    // each capture domain, with REALIGN in the first cycle
    for (int s = 0; s < 2; s++) begin
      first_realign(s);
      wait_aligned(s);
      expect_realigned(s, 5'b1_0000);
      check_status_set($sformatf("after the capture %s reset", (s == 0) ? "A" : "B"));
    end

    // The signal reset comes about 4,100 cycles after the end of a record, so it falls in
    // mid-dump and not in a readout, which would cut a record at the record FIFO.
    toggle_set(dut.core.registers.missed_pulse.src_toggle, "pulse missed");
    toggle_set(dut.core.registers.rejected_pulse.src_toggle, "pulse rejected");
    // the level fault crossings take what the capture resets left, one event or none
    $display("INFO %s: level fault crossings A and B hold source toggles %b and %b before the signal reset",
             case_name, dut.core.capture_a.datapath.level_fault_link.src_toggle,
             dut.core.capture_b.datapath.level_fault_link.src_toggle);
    timeline_ended = 1'b1;
    dump_restarts  = 1;
    resets_before  = sig_resets;
    ended = records_ended;
    while (records_ended == ended) @(posedge clk_sys);
    first_read(0, 32'h0110, 32'h0);
    while (dut.ready_sig !== 1'b1 || rst_sig !== 1'b0) @(posedge clk_sys);
    repeat (2000) @(posedge clk_sys);
    check_status_set("after the signal reset");
    if (sig_resets - resets_before != 1)
      fail($sformatf("signal domain reset %0d times after the case, once expected", sig_resets - resets_before));
    sig_resets = resets_before;

    // dumps and datagrams start again from dump 0
    ended = records_ended;
    while (records_ended < ended + 2) @(posedge clk_sys);
    repeat (20000) @(posedge clk_sys);
    if (dump_restarts != 0) fail("no datagram of the dumps after the signal reset");
    check_status_set("two records after the signal reset");
  endtask
`else
  // The netlist has no unit hierarchy for these probes, and its copy runs normal_dumps only.
  bit resets_alone = 1'b0;

  task automatic resets_alone_after_case();
    fail("the resets after the case need the RTL hierarchy");
  endtask
`endif

  // With the flash model the count word is still being programmed when the case starts. For an
  // abandoned dump n the reads of FLASH_STATUS must show bit 2 still clear after the first frame of
  // dump n + 2 and set before that of dump n + 3, so the hold at the queue input covers exactly one
  // abandonment.
  task automatic wait_load_count();
    logic [31:0] value;
    longint      start;
    longint      last_clear = -1;
    longint      limit = longint'(case_end_frame()) * 1024;
    do begin
      repeat (100) @(posedge clk_sys);
      start = sig_cycle;
      read_reg(32'h0908, value);
      if (!value[2]) last_clear = start;
    end while (!value[2] && sig_cycle < limit);
    if (!value[2]) begin
      fail($sformatf("FLASH_STATUS reads %08h at cycle %0d, the load count never became valid", value, sig_cycle));
      return;
    end
    read_reg(32'h0010, run_number);
    run_known = 1'b1;
    $display("INFO %s: FLASH_STATUS bit 2 clear at cycle %0d and set by cycle %0d, run %08h", case_name,
             last_clear, sig_cycle, run_number);
    if (abandoned_dump >= 0 && last_clear < longint'(dump_first(abandoned_dump + 2)) * 1024)
      fail($sformatf("FLASH_STATUS bit 2 last seen clear at cycle %0d, before dump %0d began at cycle %0d",
                     last_clear, abandoned_dump + 2, longint'(dump_first(abandoned_dump + 2)) * 1024));
    if (abandoned_dump >= 0 && sig_cycle > longint'(dump_first(abandoned_dump + 3)) * 1024)
      fail($sformatf("FLASH_STATUS bit 2 seen set only at cycle %0d, after dump %0d began at cycle %0d",
                     sig_cycle, abandoned_dump + 3, longint'(dump_first(abandoned_dump + 3)) * 1024));
  endtask

  task automatic check_abandoned();
    if (abandon_entries != 1)
      fail($sformatf("%0d abort entries of dump %0d at the record FIFO, one expected", abandon_entries,
                     abandoned_dump));
    if (records_aborted != abandon_entries)
      fail($sformatf("%0d records aborted at the record FIFO, dump %0d alone was to be", records_aborted,
                     abandoned_dump));
    if (ended_dumps.exists(abandoned_dump)) fail($sformatf("the record of dump %0d ended whole", abandoned_dump));
  endtask

  task automatic run_case();
    -> lanes_start;
    if (flash_model) wait_load_count();
    run_actions();
    while (!lanes_done[0] || !lanes_done[1]) @(posedge clk_sys);
    while (records_checked < expect_records) @(posedge clk_sys);
    // the queue sends in order, so the case ends when the record of its last dump, or a later
    // one, has come as datagrams
    if (datagram_records != 0)
      while (last_dump < first_case_dump + case_dumps - 1) @(posedge clk_sys);
    repeat (100) @(posedge clk_sys);
    check_fault_rules();
    check_host_side();
    if (measurement_records) check_held_dumps();
    if (abandoned_dump >= 0) check_abandoned();
    check_queue();
`ifdef TB_CHOPPER
    chop.check_case();
`endif
    access_banks(1'b0);
    if (bank_words_checked == 0) fail("no coefficient word checked in the banks");
  endtask

  // the checker alone, fed with the expected records from the loopback file
  task automatic check_checker();
    logic [31:0] value;
    read_reg(32'h0000, value);
    if (value != 32'h5346_4654) fail($sformatf("ID reads %08h", value));
    loop_go = 1'b1;

    // the lane monitor on the case stream, started a few hundred samples ahead
    adc_a.stream_start = ($time - 8000) / 10000 + 300;
    adc_b.stream_start = ($time - 8000) / 10000 + 400;
    start_lanes();
    if (lane_checked[0] != 80 || lane_checked[1] != 80) fail("lane monitor did not finish");

    while (loop_index < loopback_words || loop_valid) @(posedge clk_sys);
    repeat (10) @(posedge clk_sys);
    if (records_checked != expect_records)
      fail($sformatf("%0d of %0d records compared", records_checked, expect_records));
  endtask

  task automatic finish_case();
    if (record_file != 0) $fclose(record_file);
    if (sig_resets != 0) fail($sformatf("signal domain reset %0d times during the case", sig_resets));
    if (pps_seen != pps_count) fail($sformatf("%0d of %0d PPS pulses seen at frame control", pps_seen, pps_count));
    if (sdram.errors != 0) fail($sformatf("%0d SDRAM timing or protocol errors", sdram.errors));
    if (datagram_records > 0 && (sdram.writes == 0 || sdram.reads == 0))
      fail("the SDRAM was never written or read");
    if (!drops_allowed && dgram_checked < datagram_records)
      fail($sformatf("%0d of %0d records received as datagrams", dgram_checked, datagram_records));
    $display("INFO %s: %0d records compared, %0d lead records skipped, %0d after the case, %0d aborted", case_name,
             records_checked, records_skipped, records_trailing, records_aborted);
    $display("INFO %s: %0d datagram records compared, %0d lead records, %0d after the case, %0d datagrams, %0d with errors",
             case_name, dgram_checked, dgram_skipped, dgram_trailing, datagrams, datagram_errors);
    $display("INFO %s: SDRAM %0d read bursts, %0d words written, %0d refreshes", case_name, sdram.reads,
             sdram.writes, sdram.refreshes_total);
    $display("INFO %s: %0d register accesses, %0d of them by the backdoor, %0d frames sent, %0d received, %0d bad",
             case_name, bus_accesses, backdoor_accesses, phy.frames_sent, phy.frames_received, phy.bad_frames);
    $display("INFO %s: %0d coefficient words compared with the model, %0d differ", case_name,
             bank_words_checked, bank_errors);
    $display("INFO %s: lanes checked for %0d and %0d bit periods, spi writes A %0d B %0d",
             case_name, lane_checked[0], lane_checked[1], adc_a.spi_writes, adc_b.spi_writes);
`ifdef TB_RATE_PROBES
    rates.report();
`endif
`ifdef TB_DRAIN_PROBES
    drain.report();
`endif
    if (errors == 0)
      $display("RESULT %s PASS", case_name);
    else
      $display("RESULT %s FAIL (%0d errors)", case_name, errors);
    $finish;
  endtask

endmodule
