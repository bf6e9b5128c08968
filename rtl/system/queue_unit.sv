module queue_unit
  import ffts_pkg::*;
#(
  parameter int CAS_LATENCY = 2,
  parameter int INIT_CYCLES = 10100,
  parameter int QUEUE_SLOTS = 2048
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] run_number,
  input  logic        link_up,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  record_tag_t rec_tag,
  input  logic [31:0] rec_data,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,

  input  logic        regs_valid,
  input  logic        regs_write,
  input  logic [31:0] regs_addr,
  input  logic [31:0] regs_wdata,
  output logic        regs_ready,
  output logic [31:0] regs_rdata,
  output logic        regs_error,

  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_dqm,
  output logic [15:0] sd_dq_out,
  output logic        sd_dq_oe,
  input  logic [15:0] sd_dq_in
);

  logic        ack_enable;
  logic [11:0] window;
  logic [31:0] ack_timeout;
  logic        ack_valid;
  logic [31:0] ack_run;
  logic [31:0] ack_sequence;
  logic [31:0] write_count;
  logic [31:0] send_count;
  logic [31:0] ack_count;
  logic [31:0] drops_pending;
  logic [31:0] dropped_total;
  logic [31:0] aborted_total;
  logic [31:0] rejected_total;
  logic [31:0] rewind_total;
  logic        sender_busy;
  logic        record_open;

  logic        mem_ready;
  logic        mem_req_valid;
  logic        mem_req_ready;
  logic        mem_req_write;
  logic [23:0] mem_req_address;
  logic [9:0]  mem_req_count;
  logic        mem_wr_request;
  logic [15:0] mem_wr_data;
  logic        mem_write_done;
  logic        mem_rd_valid;
  logic        mem_rd_last;
  logic [15:0] mem_rd_data;

  // The record FIFO, the Ethernet unit, the register decoder and the register file can sit
  // far from the queue, so every port enters a register and every output leaves from one.

  // settings and link state
  logic [31:0] run_number_q;
  logic        link_up_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_number_q <= '0;
      link_up_q    <= 1'b0;
    end else begin
      run_number_q <= run_number;
      link_up_q    <= link_up;
    end

  // register request, held for one cycle
  // The registers see the request a cycle after its fields are taken, so their read value is
  // selected from the held address a cycle ahead and leaves from a register.
  logic        request;
  logic        request_q;
  logic        request_take;
  logic        request_write;
  logic [31:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_select;

  assign request_take = regs_valid && !regs_ready && !request && !request_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request   <= 1'b0;
      request_q <= 1'b0;
    end else begin
      request   <= request_take;
      request_q <= request;
    end

  always_ff @(posedge clk)
    if (request_take) begin
      request_write <= regs_write;
      request_addr  <= {24'd0, regs_addr[7:0]};
      request_wdata <= regs_wdata;
    end

  // the four writable registers are decoded on entry, so each write enable is one gate
  always_ff @(posedge clk)
    if (request_take)
      request_select <= (regs_write && regs_addr[7:4] == '0 && regs_addr[1:0] == '0)
                        ? 4'(1 << regs_addr[3:2]) : 4'd0;

  logic [23:0] unused_address;
  assign unused_address = regs_addr[31:8];

  // record input, a skid buffer of two entries with a registered ready
  logic        record_valid;
  logic        record_ready;
  logic        record_start;
  logic        record_end;
  logic        record_abort;
  logic        record_body;
  logic [31:0] record_data;
  logic        record_spare_valid;
  logic        record_spare_start;
  logic        record_spare_end;
  logic        record_spare_abort;
  logic        record_spare_body;
  logic [31:0] record_spare_data;
  logic        record_take;
  logic        record_move;

  assign record_take = rec_valid && rec_ready;
  assign record_move = !record_valid || record_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rec_ready          <= 1'b0;
      record_valid       <= 1'b0;
      record_spare_valid <= 1'b0;
    end else begin
      if (record_move) record_valid <= record_spare_valid || record_take;
      if (record_move)      record_spare_valid <= 1'b0;
      else if (record_take) record_spare_valid <= 1'b1;
      rec_ready <= record_move || (!record_spare_valid && !record_take);
    end

  // the tag is decoded on entry, so the queue's producer starts from flags
  always_ff @(posedge clk) begin
    if (record_move && record_spare_valid) begin
      record_start <= record_spare_start;
      record_end   <= record_spare_end;
      record_abort <= record_spare_abort;
      record_body  <= record_spare_body;
      record_data  <= record_spare_data;
    end else if (record_move) begin
      record_start <= rec_tag == TAG_START;
      record_end   <= rec_tag == TAG_END;
      record_abort <= rec_tag == TAG_ABORT;
      record_body  <= rec_tag == TAG_DATA || rec_tag == TAG_END;
      record_data  <= rec_data;
    end
    if (record_take && !record_move) begin
      record_spare_start <= rec_tag == TAG_START;
      record_spare_end   <= rec_tag == TAG_END;
      record_spare_abort <= rec_tag == TAG_ABORT;
      record_spare_body  <= rec_tag == TAG_DATA || rec_tag == TAG_END;
      record_spare_data  <= rec_data;
    end
  end

  // datagram output, the same skid buffer
  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_spare_valid;
  logic [7:0] byte_spare_data;
  logic       byte_spare_last;
  logic       byte_take;
  logic       byte_move;

  assign byte_take = byte_valid && byte_ready;
  assign byte_move = !tx_valid || tx_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      byte_ready       <= 1'b0;
      tx_valid         <= 1'b0;
      byte_spare_valid <= 1'b0;
    end else begin
      if (byte_move) tx_valid <= byte_spare_valid || byte_take;
      if (byte_move)      byte_spare_valid <= 1'b0;
      else if (byte_take) byte_spare_valid <= 1'b1;
      byte_ready <= byte_move || (!byte_spare_valid && !byte_take);
    end

  always_ff @(posedge clk) begin
    if (byte_move && byte_spare_valid) begin
      tx_data <= byte_spare_data;
      tx_last <= byte_spare_last;
    end else if (byte_move) begin
      tx_data <= byte_data;
      tx_last <= byte_last;
    end
    if (byte_take && !byte_move) begin
      byte_spare_data <= byte_data;
      byte_spare_last <= byte_last;
    end
  end

  queue_regs registers (
    .clk, .rst,
    .regs_valid(request_q), .regs_write(request_write), .regs_addr(request_addr),
    .regs_wdata(request_wdata), .write_select(request_select), .regs_ready, .regs_rdata, .regs_error,
    .ack_enable, .window, .ack_timeout, .ack_valid, .ack_run, .ack_sequence,
    .write_count, .send_count, .ack_count, .drops_pending, .dropped_total, .aborted_total,
    .rejected_total, .rewind_total, .mem_ready, .sender_busy, .record_open);

  dump_queue #(.QUEUE_SLOTS(QUEUE_SLOTS)) queue (
    .clk, .rst, .run_number(run_number_q), .link_up(link_up_q),
    .rec_valid(record_valid), .rec_ready(record_ready), .rec_start(record_start), .rec_end(record_end),
    .rec_abort(record_abort), .rec_body(record_body), .rec_data(record_data),
    .tx_valid(byte_valid), .tx_ready(byte_ready), .tx_data(byte_data), .tx_last(byte_last),
    .ack_enable, .window, .ack_timeout, .ack_valid, .ack_run, .ack_sequence,
    .write_count, .send_count, .ack_count, .drops_pending, .dropped_total, .aborted_total,
    .rejected_total, .rewind_total, .sender_busy, .record_open,
    .mem_ready, .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_address, .mem_req_count,
    .mem_wr_request, .mem_wr_data, .mem_write_done, .mem_rd_valid, .mem_rd_last, .mem_rd_data);

  sdram_ctrl #(.CAS_LATENCY(CAS_LATENCY), .INIT_CYCLES(INIT_CYCLES)) controller (
    .clk, .rst, .ready(mem_ready),
    .req_valid(mem_req_valid), .req_ready(mem_req_ready), .req_write(mem_req_write),
    .req_address(mem_req_address), .req_count(mem_req_count),
    .wr_request(mem_wr_request), .wr_data(mem_wr_data), .write_done(mem_write_done),
    .rd_valid(mem_rd_valid), .rd_last(mem_rd_last), .rd_data(mem_rd_data),
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in);

endmodule
