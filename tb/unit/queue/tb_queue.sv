`timescale 1ns/1ps

module tb_queue
  import ffts_pkg::*;
#(
  parameter int  CAS_LATENCY = 2,
  parameter real PAD_OUT     = 4.0,
  parameter real PAD_IN      = 2.0
);

  localparam int SLOTS = 2048;

  // queue registers, offsets from the base of the queue block
  localparam logic [31:0] QUEUE_CONTROL = 32'h0800;
  localparam logic [31:0] ACK_TIMEOUT   = 32'h0804;
  localparam logic [31:0] ACK_RUN       = 32'h0808;
  localparam logic [31:0] ACK_SEQUENCE  = 32'h080C;
  localparam logic [31:0] QUEUE_WRITE   = 32'h0810;
  localparam logic [31:0] QUEUE_SEND    = 32'h0814;
  localparam logic [31:0] QUEUE_ACK     = 32'h0818;
  localparam logic [31:0] QUEUE_STATUS  = 32'h081C;
  localparam logic [31:0] DROPS_PENDING = 32'h0820;
  localparam logic [31:0] DROPPED       = 32'h0824;
  localparam logic [31:0] ABORTED       = 32'h0828;
  localparam logic [31:0] ACK_REJECTED  = 32'h082C;
  localparam logic [31:0] REWINDS       = 32'h0830;

  // clocks: clk_sdram lags clk_sys by half a period
  logic clk = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;
  initial begin
    #5;
    forever #5 clk_sdram = ~clk_sdram;
  end

  // unit under test
  logic [31:0] run_number = 32'h0001_0001;
  logic        link_up = 1'b0;
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  record_tag_t rec_tag = TAG_DATA;
  logic [31:0] rec_data = '0;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        regs_valid = 1'b0;
  logic        regs_write = 1'b0;
  logic [31:0] regs_addr = '0;
  logic [31:0] regs_wdata = '0;
  logic        regs_ready;
  logic [31:0] regs_rdata;
  logic        regs_error;

  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba, sd_dqm;
  logic [12:0] sd_a;
  logic [15:0] sd_dq_out, sd_dq_in;
  logic        sd_dq_oe;

  queue_unit #(.CAS_LATENCY(CAS_LATENCY)) dut (
    .clk, .rst, .run_number, .link_up,
    .rec_valid, .rec_ready, .rec_tag, .rec_data,
    .tx_valid, .tx_ready, .tx_data, .tx_last,
    .regs_valid, .regs_write, .regs_addr, .regs_wdata, .regs_ready, .regs_rdata, .regs_error,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in);

  // pads and board, with the output and input delays of the read-capture budget
  logic        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba, pin_dqm;
  logic [12:0] pin_a;
  wire  [15:0] dq_fpga;
  wire  [15:0] dq_memory;

  sdram_io io (
    .clk_sys(clk), .clk_sdram,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
    .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
    .sdram_dqm(pin_dqm), .sdram_dq(dq_fpga));

  logic        mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  logic [1:0]  mem_ba, mem_dqm;
  logic [12:0] mem_a;
  logic        to_memory_enable;
  logic [15:0] to_memory;
  logic        to_fpga_enable;
  logic [15:0] to_fpga;

  assign #(PAD_OUT) {mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_a, mem_dqm}
    = {pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm};
  // the FPGA pin is passed on whenever the SDRAM does not drive, so an undriven pin reads as zero
  assign #(PAD_OUT) to_memory = dq_fpga;
  assign to_memory_enable = !memory.drive && !to_fpga_enable;
  assign #(PAD_IN) to_fpga_enable = memory.drive;
  assign #(PAD_IN) to_fpga = memory.drive_value;

  assign dq_memory = to_memory_enable ? to_memory : 16'bz;
  assign dq_fpga   = to_fpga_enable ? to_fpga : 16'bz;

  sdram_model memory (
    .clk(mem_clk), .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n),
    .we_n(mem_we_n), .ba(mem_ba), .a(mem_a), .dqm(mem_dqm), .dq(dq_memory));

  // bookkeeping
  int errors = 0;
  int test_errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "";

  task automatic error(input string text);
    errors++;
    test_errors++;
    $display("%0t: ERROR in %s: %s", $realtime, test_name, text);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("%0t: test %s", $realtime, name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  always @(io.dq_enable or to_fpga_enable)
    if (io.dq_enable && to_fpga_enable) error("both drive DQ at the FPGA pins");

  always @(memory.drive or io.dq_enable)
    if (memory.drive && io.dq_enable) error("the SDRAM drives DQ while the FPGA does");

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // register bus
  bit bus_busy = 1'b0;

  task automatic bus_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic refused);
    while (bus_busy) begin @(posedge clk); #1; end
    bus_busy   = 1'b1;
    regs_valid = 1'b1;
    regs_write = write;
    regs_addr  = address;
    regs_wdata = wdata;
    do @(negedge clk); while (!regs_ready);
    rdata   = regs_rdata;
    refused = regs_error;
    @(posedge clk);
    #1;
    regs_valid = 1'b0;
    bus_busy   = 1'b0;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic refused;
    bus_access(1'b1, address, value, unused, refused);
    if (refused) error($sformatf("write to 0x%04h refused", address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value);
    logic refused;
    bus_access(1'b0, address, 32'd0, value, refused);
    if (refused) error($sformatf("read of 0x%04h refused", address));
  endtask

  task automatic expect_reg(input logic [31:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value) error($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, value));
  endtask

  // records: the content follows from the dump number and the length
  int unsigned next_id = 1;
  int          length_of [int unsigned];
  bit          not_stored [int unsigned];
  int          rec_stall = 20;

  function automatic logic [31:0] record_word(int unsigned id, int index, int words);
    case (index)
      0:  return 32'h5346_4654;
      1:  return {8'd1, 8'd0, 16'(words - 16)};
      2:  return 32'hEEEE_0002;
      3:  return 32'hEEEE_0003;
      4:  return id;
      12: return 32'hEEEE_000C;
      default: return (id * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA77) ^ {12'(index), 20'(id)};
    endcase
  endfunction

  task automatic put_word(input record_tag_t tag, input logic [31:0] data);
    while (rec_stall > 0 && $urandom_range(99) < rec_stall) begin
      rec_valid = 1'b0;
      @(posedge clk);
      #1;
    end
    rec_valid = 1'b1;
    rec_tag   = tag;
    rec_data  = data;
    do @(negedge clk); while (!rec_ready);
    @(posedge clk);
    #1;
    rec_valid = 1'b0;
  endtask

  // abort_at < 0 gives a whole record; cut leaves it without an end entry
  task automatic offer(input int words, input int abort_at = -1, input bit cut = 1'b0);
    automatic int unsigned id = next_id++;
    length_of[id] = words;
    if (abort_at >= 0 || cut) not_stored[id] = 1'b1;
    for (int i = 0; i < words; i++) begin
      if (i == abort_at) begin
        put_word(TAG_ABORT, id);
        return;
      end
      if (cut && i == words - 1) return;
      put_word(i == 0 ? TAG_START : (i == words - 1 ? TAG_END : TAG_DATA), record_word(id, i, words));
    end
  endtask

  function automatic int short_length();
    return 16 + $urandom_range(24);
  endfunction

  // transmitter side
  int tx_stall = 20;
  bit tx_hold = 1'b0;

  always @(posedge clk) begin
    #1;
    if (!tx_hold) tx_ready = tx_stall == 0 || $urandom_range(99) >= tx_stall;
  end

  // host: reassembles records, checks them and acknowledges
  bit          host_acks = 1'b0;
  logic [31:0] host_run = 32'h0001_0001;
  int unsigned host_next = 0;
  int unsigned host_first_id = 1;
  int unsigned host_last_id = 0;
  int          delivered = 0;
  int          duplicates = 0;
  int          incomplete = 0;
  int unsigned id_of_sequence [int unsigned];

  byte         datagram [$];
  bit          assembling = 1'b0;
  int unsigned assembly_sequence;
  int          assembly_fragment;
  int          assembly_count;
  byte         assembly [$];
  int          header_fragment = -1;
  int          header_count = -1;

  logic [31:0] ack_queue [$];

  function automatic logic [31:0] word_at(ref byte bytes [$], input int offset);
    return {bytes[offset], bytes[offset + 1], bytes[offset + 2], bytes[offset + 3]};
  endfunction

  task automatic check_record(input int unsigned sequence_number);
    automatic int words = assembly.size() / 4;
    automatic int unsigned id = word_at(assembly, 16);
    automatic int unsigned dropped = 0;
    if (!length_of.exists(id) || not_stored.exists(id)) begin
      error($sformatf("sequence %0d carries dump %0d, which was never stored", sequence_number, id));
      return;
    end
    if (length_of[id] != words) error($sformatf("dump %0d has %0d words, expected %0d", id, words, length_of[id]));
    for (int i = 0; i < words && i < length_of[id]; i++) begin
      automatic logic [31:0] seen = word_at(assembly, 4 * i);
      automatic logic [31:0] expected = record_word(id, i, length_of[id]);
      if (i == 2) expected = run_number;
      if (i == 3) expected = sequence_number;
      if (i == 12) continue;
      if (seen !== expected) begin
        error($sformatf("dump %0d word %0d: 0x%08h, expected 0x%08h", id, i, seen, expected));
        break;
      end
    end
    if (sequence_number == host_next) begin
      if (id <= host_last_id) error($sformatf("dump %0d after dump %0d", id, host_last_id));
      for (int unsigned i = (host_next == 0 ? host_first_id : host_last_id + 1); i < id; i++)
        if (length_of.exists(i) && !not_stored.exists(i)) dropped++;
      if (word_at(assembly, 48) != dropped)
        error($sformatf("dump %0d: word 12 is %0d, expected %0d drops", id, word_at(assembly, 48), dropped));
      id_of_sequence[sequence_number] = id;
      host_last_id = id;
      host_next++;
      delivered++;
      if (host_acks) ack_queue.push_back(sequence_number);
    end else if (sequence_number < host_next) begin
      duplicates++;
      if (host_acks) ack_queue.push_back(host_next - 1);
      if (id_of_sequence[sequence_number] != id)
        error($sformatf("repeated sequence %0d carries dump %0d, first time %0d", sequence_number, id, id_of_sequence[sequence_number]));
    end else
      error($sformatf("sequence %0d arrived while %0d was expected", sequence_number, host_next));
  endtask

  task automatic take_datagram();
    automatic int length = datagram.size();
    automatic logic [31:0] run;
    automatic int unsigned sequence_number;
    automatic int fragment;
    automatic int count;
    if (length < 20 || length % 4 != 0) begin
      error($sformatf("datagram of %0d bytes", length));
      return;
    end
    if (word_at(datagram, 0) != 32'h5346_4644) error("datagram magic");
    run      = word_at(datagram, 4);
    sequence_number = word_at(datagram, 8);
    fragment = int'(word_at(datagram, 12) >> 16);
    count    = int'(word_at(datagram, 12) & 32'hFFFF);
    if (run != run_number) begin
      error($sformatf("datagram of run 0x%08h during run 0x%08h", run, run_number));
      return;
    end
    if (run != host_run) begin
      host_run   = run;
      host_next  = 0;
      assembling = 1'b0;
      id_of_sequence.delete();
    end
    if (fragment == 0) begin
      if (assembling) incomplete++;
      assembling        = 1'b1;
      assembly_sequence = sequence_number;
      assembly_fragment = 0;
      assembly_count    = count;
      assembly.delete();
    end else if (!assembling || sequence_number != assembly_sequence || fragment != assembly_fragment + 1
                 || count != assembly_count) begin
      error($sformatf("fragment %0d of %0d, sequence %0d out of order", fragment, count, sequence_number));
      assembling = 1'b0;
      return;
    end
    assembly_fragment = fragment;
    if (fragment < count - 1 && length != 1040) error($sformatf("inner fragment of %0d bytes", length));
    for (int i = 16; i < length; i++) assembly.push_back(datagram[i]);
    if (fragment == count - 1) begin
      assembling = 1'b0;
      if (count != (assembly.size() + 1023) / 1024) error($sformatf("fragment count %0d for %0d bytes", count, assembly.size()));
      else check_record(sequence_number);
    end
  endtask

  always @(negedge clk)
    if (!rst && tx_valid && tx_ready) begin
      datagram.push_back(tx_data);
      if (datagram.size() == 16) begin
        header_fragment = int'({datagram[12], datagram[13]});
        header_count    = int'({datagram[14], datagram[15]});
      end
      if (tx_last) begin
        take_datagram();
        datagram.delete();
        header_fragment = -1;
      end
    end

  // acknowledgements of the host, the highest in-order sequence_number
  initial forever begin
    @(posedge clk);
    if (ack_queue.size() != 0 && host_acks) begin
      automatic logic [31:0] sequence_number = ack_queue[$];
      ack_queue.delete();
      reg_write(ACK_RUN, host_run);
      reg_write(ACK_SEQUENCE, sequence_number);
    end
  end

  // helpers
  task automatic wait_drained(input int limit);
    automatic logic [31:0] w, a;
    automatic int waited = 0;
    do begin
      cycles(500);
      waited += 500;
      reg_read(QUEUE_WRITE, w);
      reg_read(QUEUE_ACK, a);
    end while ((w != a || int'(w) != host_next) && waited < limit);
    if (w != a || int'(w) != host_next)
      error($sformatf("not drained after %0d cycles: W %0d, A %0d, host at %0d", waited, w, a, host_next));
    else begin
      cycles(200);
      if (assembling) error("a datagram series was left incomplete");
    end
  endtask

  task automatic system_reset();
    memory.refresh_suspended = 1'b1;
    rst = 1'b1;
    cycles(20);
    run_number    = run_number + 32'd1;
    host_first_id = next_id;
    host_last_id  = next_id - 1;
    ack_queue.delete();
    datagram.delete();
    @(posedge clk);
    #2;
    rst = 1'b0;
  endtask

  task automatic expect_pointers(input int w, input int s, input int a, input string what);
    expect_reg(QUEUE_WRITE, w, {what, ", W"});
    expect_reg(QUEUE_SEND, s, {what, ", S"});
    expect_reg(QUEUE_ACK, a, {what, ", A"});
  endtask

  task automatic wait_ready();
    automatic logic [31:0] status;
    do begin
      cycles(100);
      reg_read(QUEUE_STATUS, status);
    end while (!status[0]);
  endtask

  // a record still open is not yet counted in the level
  task automatic wait_space();
    automatic logic [31:0] status;
    reg_read(QUEUE_STATUS, status);
    while (status[2] || status[27:16] >= 12'(SLOTS)) begin
      cycles(50);
      reg_read(QUEUE_STATUS, status);
    end
  endtask

  // takes every byte and returns while the last byte of a last fragment is offered
  task automatic wait_last_byte();
    tx_hold = 1'b1;
    forever begin
      @(posedge clk);
      #2;
      if (tx_valid && tx_last && header_fragment >= 0 && header_fragment == header_count - 1) return;
      tx_ready = 1'b1;
    end
  endtask

  // the full-ring tests take W past the 2,048 slots, so later records reuse the first slots
  bit ring_wrapped = 1'b0;

  always @(posedge clk)
    if (dut.queue.w > 32'(SLOTS)) ring_wrapped <= 1'b1;

  final
    if (!$test$plusargs("quick") && !ring_wrapped) $display("FAIL ring_wrap (W never passed %0d)", SLOTS);

  // acknowledgements checked again after a pointer move
  int ack_retries = 0;
  int retries_before;

  // sampled mid-cycle, because a read at the clock edge races the registers behind it
  always @(negedge clk)
    if (dut.queue.ack_retry) ack_retries++;

  // tests
  int          edge_lengths [14] = '{16, 17, 64, 255, 256, 257, 511, 512, 513, 1000, 1024, 4095, 4096, 2049};
  logic [31:0] value;
  int          base;
  int          rejected_before;
  bit          quick;

  initial begin
    $timeformat(-9, 0, " ns", 12);
    quick = $test$plusargs("quick");

    // access in the first cycle after reset
    begin_test("reset_first_access");
    cycles(5);
    @(posedge clk);
    #2;
    rst = 1'b0;
    fork
      expect_reg(QUEUE_CONTROL, 32'h0040_0000, "QUEUE_CONTROL after reset");
      offer(40);
    join
    expect_reg(ACK_TIMEOUT, 32'd10_000_000, "ACK_TIMEOUT after reset");
    begin
      logic refused;
      bus_access(1'b1, QUEUE_WRITE, 32'd5, value, refused);
      if (!refused) error("write to QUEUE_WRITE accepted");
      bus_access(1'b0, 32'h08FC, 32'd0, value, refused);
      if (!refused) error("read of 0x08FC accepted");
    end
    link_up = 1'b1;
    wait_ready();
    wait_drained(20000);
    end_test();

    begin_test("records_to_datagrams");
    foreach (edge_lengths[i]) offer(edge_lengths[i]);
    repeat (20) offer(16 + $urandom_range(700));
    wait_drained(400000);
    expect_reg(DROPPED, 0, "no drops");
    end_test();

    begin_test("abort_entries");
    reg_read(ABORTED, value);
    base = int'(value);
    offer(100, 50);
    offer(20);
    offer(300, 1);
    offer(600, 599);
    offer(40, -1, 1'b1);
    offer(30);
    offer(16, 0);
    offer(4096, 4000);
    offer(17);
    wait_drained(100000);
    expect_reg(ABORTED, base + 5, "aborted records, the stray abort entry not counted");
    end_test();

    if (!quick) begin
      begin_test("queue_full_link_down");
      link_up = 1'b0;
      cycles(10);
      reg_read(QUEUE_WRITE, value);
      base = int'(value);
      repeat (SLOTS) offer(short_length());
      repeat (3) offer(short_length());
      cycles(100);
      expect_reg(DROPPED, 3, "drops with the link down");
      expect_reg(DROPS_PENDING, 3, "drops pending");
      expect_reg(QUEUE_STATUS, 32'h0800_0001, "full queue status");
      expect_pointers(base + SLOTS, base, base, "full queue");
      link_up = 1'b1;
      do begin cycles(200); reg_read(QUEUE_ACK, value); end while (int'(value) == base);
      repeat (40) begin
        wait_space();
        offer(short_length());
      end
      expect_reg(DROPS_PENDING, 0, "drops pending after the next record");
      wait_drained(2000000);
      end_test();

      begin_test("queue_sequence_after_drop");
      reg_write(QUEUE_CONTROL, 32'h0040_0001);
      host_acks = 1'b1;
      link_up = 1'b0;
      cycles(10);
      reg_read(ACK_REJECTED, value);
      rejected_before = int'(value);
      repeat (SLOTS) offer(short_length());
      repeat (2) offer(short_length());
      link_up = 1'b1;
      repeat (10) offer(short_length());
      wait_drained(2000000);
      expect_reg(ACK_REJECTED, rejected_before, "in-order acknowledgements all accepted");
      end_test();

      begin_test("queue_full_at_record_start");
      link_up = 1'b0;
      cycles(10);
      reg_read(QUEUE_WRITE, value);
      base = int'(value);
      reg_read(DROPPED, value);
      rejected_before = int'(value);
      offer(1024);
      repeat (SLOTS - 1) offer(16);
      fork
        begin
          rec_stall = 70;
          offer(4096);
          rec_stall = 20;
        end
        begin
          cycles(50);
          link_up = 1'b1;
        end
      join
      expect_reg(DROPPED, rejected_before + 1, "record started on a full queue dropped");
      if (host_next <= base) error("the first slot was not acknowledged while the record passed");
      offer(20);
      wait_drained(2000000);
      end_test();
    end

    begin_test("queue_rewind_at_completion");
    // acknowledgement off: the completion writes A, the rewind takes it
    reg_write(QUEUE_CONTROL, 32'h0040_0000);
    host_acks = 1'b0;
    link_up = 1'b0;
    cycles(10);
    reg_read(QUEUE_WRITE, value);
    base = int'(value);
    offer(600);
    offer(20);
    link_up = 1'b1;
    wait_last_byte();
    tx_ready = 1'b1;
    link_up = 1'b0;
    @(posedge clk);
    #2;
    tx_ready = 1'b0;
    tx_hold = 1'b0;
    cycles(5);
    expect_pointers(base + 2, base + 1, base + 1, "link loss at a completion, acknowledgement off");
    link_up = 1'b1;
    wait_drained(50000);

    // acknowledgement on: the rewind wins over the completion
    reg_write(QUEUE_CONTROL, 32'h0040_0001);
    link_up = 1'b0;
    cycles(10);
    reg_read(QUEUE_WRITE, value);
    base = int'(value);
    offer(300);
    link_up = 1'b1;
    wait_last_byte();
    tx_ready = 1'b1;
    link_up = 1'b0;
    @(posedge clk);
    #2;
    tx_ready = 1'b0;
    tx_hold = 1'b0;
    cycles(5);
    expect_pointers(base + 1, base, base, "link loss at a completion, acknowledgement on");

    // a rewind in the cycle of an accepted acknowledgement: S takes the new A
    link_up = 1'b1;
    cycles(3000);
    expect_pointers(base + 1, base + 1, base, "resent, not yet acknowledged");
    fork
      begin
        reg_write(ACK_RUN, run_number);
        reg_write(ACK_SEQUENCE, base);
      end
      begin
        do begin @(posedge clk); #2; end while (!dut.registers.ack_valid);
        @(posedge clk);
        #2;
        link_up = 1'b0;
      end
    join
    cycles(5);
    expect_pointers(base + 1, base + 1, base + 1, "rewind with an accepted acknowledgement");
    link_up = 1'b1;
    host_acks = 1'b1;
    wait_drained(50000);
    end_test();

    begin_test("acknowledgement_checks");
    host_acks = 1'b0;
    link_up = 1'b0;
    cycles(10);
    reg_read(QUEUE_WRITE, value);
    base = int'(value);
    reg_read(ACK_REJECTED, value);
    rejected_before = int'(value);
    repeat (5) offer(40);
    link_up = 1'b1;
    do begin cycles(200); reg_read(QUEUE_SEND, value); end while (int'(value) != base + 5);
    cycles(200);
    reg_write(ACK_RUN, run_number + 32'd1);
    reg_write(ACK_SEQUENCE, base);
    reg_write(ACK_RUN, run_number);
    reg_write(ACK_SEQUENCE, base + 5);
    reg_write(ACK_SEQUENCE, base + 2);
    reg_write(ACK_SEQUENCE, base + 1);
    cycles(5);
    expect_pointers(base + 5, base + 5, base + 3, "after wrong run, beyond S, accepted, below A");
    link_up = 1'b0;
    cycles(5);
    reg_write(ACK_SEQUENCE, base + 4);
    cycles(5);
    expect_pointers(base + 5, base + 3, base + 3, "late acknowledgement after a rewind");
    expect_reg(ACK_REJECTED, rejected_before + 4, "rejected acknowledgements");

    // timeout rewinds while the host stays silent
    reg_read(REWINDS, value);
    base = int'(value);
    reg_write(ACK_TIMEOUT, 5000);
    link_up = 1'b1;
    cycles(20000);
    reg_read(REWINDS, value);
    if (int'(value) < base + 2) error($sformatf("%0d timeout rewinds in 20,000 cycles", int'(value) - base));
    host_acks = 1'b1;
    ack_queue.push_back(host_next - 1);
    wait_drained(100000);
    reg_write(ACK_TIMEOUT, 10_000_000);
    end_test();

    begin_test("rewind_during_send");
    // a rewind in the last datagram of a record: its completion must not move S
    reg_write(QUEUE_CONTROL, 32'h0040_0001);
    host_acks = 1'b0;
    link_up = 1'b0;
    cycles(10);
    reg_read(QUEUE_WRITE, value);
    base = int'(value);
    offer(600);
    link_up = 1'b1;
    do begin cycles(1); end while (header_fragment != 2 || datagram.size() < 200);
    link_up = 1'b0;
    do begin cycles(10); reg_read(QUEUE_STATUS, value); end while (value[1]);
    expect_pointers(base + 1, base, base, "rewind in the last datagram");
    if (host_next != base + 1) error("the record was not received whole before the rewind");

    // a rewind in the first datagram: the datagram is finished and the record is not continued
    rejected_before = incomplete;
    link_up = 1'b1;
    do begin cycles(1); end while (header_fragment != 0 || datagram.size() < 200);
    link_up = 1'b0;
    do begin cycles(10); reg_read(QUEUE_STATUS, value); end while (value[1]);
    if (!assembling || assembly_fragment != 0) error("the sender went on after the datagram in progress");
    expect_pointers(base + 1, base, base, "rewind in the first datagram");
    link_up = 1'b1;
    cycles(6000);
    if (incomplete != rejected_before + 1) error("the cut series was not followed by a new one");
    host_acks = 1'b1;
    ack_queue.push_back(host_next - 1);
    wait_drained(50000);
    end_test();

    begin_test("acknowledgement_retry");
    // an acknowledgement whose first stage meets a completion is checked again and accepted
    host_acks = 1'b0;
    link_up = 1'b0;
    cycles(10);
    reg_read(QUEUE_WRITE, value);
    base = int'(value);
    reg_read(ACK_REJECTED, value);
    rejected_before = int'(value);
    offer(40);
    offer(40);
    link_up = 1'b1;
    do begin cycles(1); end while (host_next != base + 1);
    // The completion is made when the output skid buffer takes the last byte, so the buffer is
    // filled first and opened for one cycle ahead of the acknowledgement's first stage.
    tx_hold = 1'b1;
    forever begin
      @(posedge clk);
      #2;
      if (dut.queue.sender == 3'd5 && dut.queue.fragment == dut.queue.fragment_last
          && dut.byte_valid && dut.queue.position == dut.queue.position_last) break;
      tx_ready = 1'b1;
    end
    tx_ready = 1'b0;
    do begin @(posedge clk); #2; end while (!(dut.byte_valid && dut.byte_last && !dut.byte_ready));
    retries_before = ack_retries;
    fork
      begin
        reg_write(ACK_RUN, run_number);
        reg_write(ACK_SEQUENCE, base);
      end
      begin
        do begin @(posedge clk); #2; end while (!(dut.request_q && dut.request_write
                                                  && dut.request_addr[7:0] == 8'h0C));
        @(posedge clk);
        #2;
        tx_ready = 1'b1;
        @(posedge clk);
        #2;
        tx_ready = 1'b0;
      end
    join
    tx_hold = 1'b0;
    cycles(5);
    if (ack_retries != retries_before + 1) error("the acknowledgement was not checked again");
    expect_pointers(base + 2, base + 2, base + 1, "acknowledgement retried after a completion");
    expect_reg(ACK_REJECTED, rejected_before, "retried acknowledgement not rejected");
    host_acks = 1'b1;
    ack_queue.push_back(host_next - 1);
    wait_drained(50000);
    end_test();

    begin_test("system_reset_mid_drain");
    link_up = 1'b0;
    cycles(10);
    repeat (60) offer(100 + $urandom_range(900));
    base = int'(host_next);
    link_up = 1'b1;
    do begin cycles(1); end while (int'(host_next) < base + 20 || datagram.size() < 100);
    system_reset();
    fork
      offer(50);
      expect_pointers(0, 0, 0, "first cycles after a system reset");
    join
    expect_reg(QUEUE_CONTROL, 32'h0040_0000, "QUEUE_CONTROL back to its reset value");
    host_acks = 1'b0;
    wait_ready();
    wait_drained(50000);
    if (host_next != 1) error($sformatf("%0d records in the new run, expected 1", host_next));
    end_test();

    cycles(100);
    if (memory.errors != 0) begin
      errors += memory.errors;
      $display("FAIL sdram_model (%0d timing or protocol errors)", memory.errors);
      tests_failed++;
    end else begin
      $display("PASS sdram_model (%0d read bursts, %0d words written, %0d refreshes, %0d re-initializations)",
               memory.reads, memory.writes, memory.refreshes_total, memory.reinits);
      tests_passed++;
    end
    $display("records delivered %0d, repeated %0d, incomplete series %0d, acknowledgements retried %0d",
             delivered, duplicates, incomplete, ack_retries);
    $display("queue testbench: %0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL watchdog");
    $display("queue testbench: %0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
