module flash_ctrl #(
  parameter bit GOLDEN       = 1'b0,
  // a status poll ends the operation after 2^POLL_LIMIT cycles (5.4 s)
  parameter int POLL_LIMIT   = 29
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        regs_valid,
  input  logic        regs_write,
  input  logic [31:0] regs_addr,
  input  logic [31:0] regs_wdata,
  output logic        regs_ready,
  output logic [31:0] regs_rdata,
  output logic        regs_error,

  input  logic        ready_sig,
  output logic [31:0] load_count,
  output logic        count_valid,
  output logic        reload,

  output logic        flash_clk,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  localparam logic [7:0] A_FLASH_ADDRESS = 8'h00;
  localparam logic [7:0] A_FLASH_COMMAND = 8'h04;
  localparam logic [7:0] A_FLASH_STATUS  = 8'h08;

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_PROGRAM = 2'd1;
  localparam logic [1:0] OP_ERASE   = 2'd2;
  localparam logic [1:0] OP_POLL    = 2'd3;

  // host may program and erase 0x800000 to 0xC1FFFF only
  localparam logic [7:0] WRITABLE_FIRST = 8'h80;
  localparam logic [7:0] WRITABLE_LAST  = 8'hC1;

  typedef enum logic [1:0] {
    C_INIT,
    C_BOOT,
    C_IDLE,
    C_HOST
  } owner_t;

  typedef enum logic [1:0] {
    O_IDLE,
    O_ENABLE,
    O_MAIN,
    O_POLL
  } op_state_t;

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // boot sequencer
  logic        boot_start;
  logic [1:0]  boot_kind;
  logic [23:0] boot_address;
  logic [31:0] boot_wdata;
  logic        boot_done;
  logic        boot_failed;
  logic [31:0] boot_rdata;
  logic        boot_finished;
  logic [15:0] boot_count;
  logic [1:0]  mark_state;
  logic        boot_reload;
  owner_t      owner;
  logic        boot_owner;

  flash_boot #(.GOLDEN(GOLDEN)) sequencer (
    .clk, .rst,
    .enable(boot_owner), .ready_sig,
    .op_start(boot_start), .op_kind(boot_kind), .op_address(boot_address),
    .op_wdata(boot_wdata), .op_done(boot_done), .op_failed(boot_failed), .op_rdata(boot_rdata),
    .finished(boot_finished), .count_valid, .load_count(boot_count), .mark_state,
    .reload(boot_reload));

  assign load_count = {16'd0, boot_count};

  // spi engine
  logic        spi_start;
  logic [7:0]  spi_opcode;
  logic        spi_with_address;
  logic        spi_data_out;
  logic [10:0] spi_data_bits;
  logic        spi_done;
  logic [4:0]  spi_wdata_index;
  logic [31:0] spi_wdata;
  logic        spi_rdata_valid;
  logic [4:0]  spi_rdata_index;
  logic [31:0] spi_rdata;

  op_state_t   op_state;
  logic        op_idle;
  logic [1:0]  op_kind;
  logic [23:0] op_address;
  logic [4:0]  op_words;
  logic        op_host;
  logic        op_end;
  logic [7:0]  flash_status;

  flash_spi spi (
    .clk, .rst,
    .start(spi_start), .opcode(spi_opcode), .with_address(spi_with_address),
    .address(op_address), .data_out(spi_data_out), .data_bits(spi_data_bits), .done(spi_done),
    .wdata_index(spi_wdata_index), .wdata(spi_wdata),
    .rdata_valid(spi_rdata_valid), .rdata_index(spi_rdata_index), .rdata(spi_rdata),
    .spi_sclk(flash_clk), .spi_csn(flash_cs_n), .spi_mosi(flash_mosi), .spi_miso(flash_miso));

  always_comb begin
    spi_opcode       = 8'h05;
    spi_with_address = 1'b0;
    spi_data_out     = 1'b0;
    spi_data_bits    = 11'd8;
    case (op_state)
      O_ENABLE: begin
        spi_opcode    = 8'h06;
        spi_data_bits = '0;
      end
      O_MAIN: begin
        spi_with_address = 1'b1;
        spi_data_bits    = 11'({op_words, 5'd0}) + 11'd32;
        unique case (op_kind)
          OP_READ:    spi_opcode = 8'h03;
          OP_PROGRAM: begin spi_opcode = 8'h02; spi_data_out = 1'b1; end
          default:    begin spi_opcode = 8'hD8; spi_data_bits = '0; end
        endcase
      end
      default: ;
    endcase
  end

  // operations: read, write enable and program or erase, status poll until idle
  logic        op_go;
  logic [1:0]  op_go_kind;
  logic [23:0] op_go_address;
  logic [4:0]  op_go_words;
  logic        op_go_host;

  // the status byte arrives nine cycles before the poll's done
  logic [POLL_LIMIT:0] poll_time;
  logic                poll_expired;
  logic                timed_out;

  assign poll_expired = poll_time[POLL_LIMIT];
  assign op_end = spi_done && ((op_state == O_MAIN && op_kind == OP_READ) ||
                               (op_state == O_POLL && (!flash_status[0] || poll_expired)));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      poll_time <= '0;
      timed_out <= 1'b0;
    end else begin
      if (op_state != O_POLL)  poll_time <= '0;
      else if (!poll_expired)  poll_time <= poll_time + 1'b1;
      if (op_end && op_state == O_POLL && flash_status[0]) timed_out <= 1'b1;
    end

  // The start pulse is a register, set as each transfer state is entered, so that the state
  // decode stays off the engine's load enables.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op_state     <= O_IDLE;
      op_idle      <= 1'b1;
      spi_start    <= 1'b0;
      flash_status <= '0;
    end else begin
      spi_start <= 1'b0;
      if (spi_rdata_valid && op_state == O_POLL) flash_status <= spi_rdata[7:0];

      case (op_state)
        O_IDLE:
          if (op_go) begin
            spi_start <= 1'b1;
            op_idle   <= 1'b0;
            op_state  <= op_go_kind == OP_POLL ? O_POLL :
                         op_go_kind == OP_READ ? O_MAIN : O_ENABLE;
          end

        O_ENABLE:
          if (spi_done) begin
            spi_start <= 1'b1;
            op_state  <= O_MAIN;
          end

        O_MAIN:
          if (spi_done) begin
            spi_start <= op_kind != OP_READ;
            op_idle   <= op_kind == OP_READ;
            op_state  <= op_kind == OP_READ ? O_IDLE : O_POLL;
          end

        // the poll repeats until the flash reports no write in progress
        O_POLL:
          if (spi_done) begin
            spi_start <= 1'b1;
            if (!flash_status[0] || poll_expired) begin
              spi_start <= 1'b0;
              op_idle   <= 1'b1;
              op_state  <= O_IDLE;
            end
          end

        default: begin
          op_idle  <= 1'b1;
          op_state <= O_IDLE;
        end
      endcase
    end

  // The operation fields follow the offered operation for as long as no operation runs, so
  // their enable is the idle flag alone and not the start decision. Nothing reads them while
  // op_state is O_IDLE.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op_kind    <= OP_POLL;
      op_address <= '0;
      op_words   <= '0;
      op_host    <= 1'b0;
    end else if (op_idle) begin
      op_kind    <= op_go_kind;
      op_address <= op_go_address;
      op_words   <= op_go_words;
      op_host    <= op_go_host;
    end

  // Data buffer, written by the host or by a host read. The host and the SPI engine read it
  // through ports of their own, so the owner and the reload request gate only the answer.
  // Neither read that is used can meet a write: the host's buffer reads are refused while
  // busy, which covers every fill, and the engine reads it only for a host program, during
  // which the fill is idle and host writes are refused. Synthesis leaves out the bypass.
  // The write port is registered once, so the memory is written the cycle after the decision:
  // the decision's logic through the engine's state ran 9.1 ns of routing into the LUT RAM's write
  // enable on the release run's seed 1 (full-device record). The checks below cover a read in
  // the cycle of the decision and in the cycle of the write.
  (* no_rw_check *) logic [31:0] buffer [32];
  logic        buffer_write;
  logic [4:0]  buffer_write_index;
  logic [31:0] buffer_write_data;
  logic        buffer_write_q;
  logic [4:0]  buffer_write_index_q;
  logic [31:0] buffer_write_data_q;
  logic [31:0] host_read_data;

  initial
    for (int i = 0; i < 32; i++) buffer[i] = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) buffer_write_q <= 1'b0;
    else     buffer_write_q <= buffer_write;

  always_ff @(posedge clk) begin
    buffer_write_index_q <= buffer_write_index;
    buffer_write_data_q  <= buffer_write_data;
  end

  always_ff @(posedge clk)
    if (buffer_write_q) buffer[buffer_write_index_q] <= buffer_write_data_q;

  assign spi_wdata = op_host ? buffer[spi_wdata_index] : boot_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) boot_rdata <= '0;
    else if (spi_rdata_valid && op_state == O_MAIN && !op_host) boot_rdata <= spi_rdata;

  // the sequencer sees each end of an operation one cycle late, from registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      boot_done   <= 1'b0;
      boot_failed <= 1'b0;
    end else begin
      boot_done   <= boot_owner && op_end;
      boot_failed <= op_state == O_POLL && poll_expired;
    end

  // Register request, held for one cycle. The request registers load from the bus in every
  // cycle, because they are read only in the cycle after a take and then hold the taken value.
  logic        request;
  logic [4:0]  request_word;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) request <= 1'b0;
    else     request <= regs_valid && !regs_ready && !request;

  always_ff @(posedge clk) begin
    request_word  <= regs_addr[6:2];
    request_wdata <= regs_wdata;
  end

  logic [23:0] unused_address;
  assign unused_address = regs_addr[31:8];

  // command checks, made from the bus value as the request is taken, so the answer cycle sees a
  // registered verdict; FLASH_ADDRESS cannot change between the two cycles
  logic [21:0] address_word;
  logic        busy;
  logic [2:0]  command_operation;
  logic [4:0]  command_words;
  logic [2:0]  bus_operation;
  logic [4:0]  bus_words;
  logic        read_past_end;
  logic        page_crossed;
  logic [7:0]  write_sector;
  logic        writable;
  logic        bus_command_ok;

  assign busy              = owner != C_IDLE || reload;
  assign command_operation = request_wdata[2:0];
  assign command_words     = request_wdata[20:16];
  assign bus_operation     = regs_wdata[2:0];
  assign bus_words         = regs_wdata[20:16];
  assign read_past_end     = 23'(address_word) + 23'(bus_words) > 23'h3F_FFFF;
  assign page_crossed      = 7'(address_word[5:0]) + 7'(bus_words) > 7'd63;
  assign write_sector      = address_word[21:14];
  assign writable          = write_sector >= WRITABLE_FIRST && write_sector <= WRITABLE_LAST;

  always_comb
    unique case (bus_operation)
      3'd1:    bus_command_ok = !read_past_end;
      3'd2:    bus_command_ok = !page_crossed && writable;
      3'd3:    bus_command_ok = address_word[13:0] == '0 && writable;
      3'd4:    bus_command_ok = 1'b1;
      default: bus_command_ok = 1'b0;
    endcase

  // bus decode, registered with the request
  logic bus_buffer;
  logic bus_address;
  logic bus_command;
  logic bus_status;
  logic bus_address_ok;

  assign bus_buffer     = regs_addr[7];
  assign bus_address    = regs_addr[7:0] == A_FLASH_ADDRESS;
  assign bus_command    = regs_addr[7:0] == A_FLASH_COMMAND;
  assign bus_status     = regs_addr[7:0] == A_FLASH_STATUS;
  assign bus_address_ok = regs_wdata[31:24] == '0 && regs_wdata[1:0] == '0;

  logic read_buffer;
  logic read_address;
  logic read_status;
  logic write_buffer;
  logic write_address;
  logic write_command;
  logic write_reload;
  logic needs_idle;
  logic refused;

  always_ff @(posedge clk) begin
    read_buffer   <= !regs_write && bus_buffer;
    read_address  <= !regs_write && bus_address;
    read_status   <= !regs_write && bus_status;
    write_buffer  <= regs_write && bus_buffer;
    write_address <= regs_write && bus_address && bus_address_ok;
    write_command <= regs_write && bus_command && bus_command_ok && bus_operation != 3'd4;
    write_reload  <= regs_write && bus_command && bus_operation == 3'd4;
    needs_idle    <= bus_buffer || (regs_write && bus_address) || (regs_write && bus_command);
    refused       <= !(bus_buffer || bus_address || bus_command || bus_status)
                     || (regs_write && bus_address && !bus_address_ok)
                     || (regs_write && bus_command && !bus_command_ok)
                     || (regs_write && bus_status);
  end

  // register answers
  logic        accept;
  logic        start_command;
  logic        start_reload;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign host_read_data = buffer[request_word];
  assign accept         = !refused && !(needs_idle && busy);
  assign start_command  = request && write_command && !busy;
  assign start_reload   = request && write_reload && !busy;
  assign status_value   = {8'd0, flash_status, 6'd0, mark_state, 3'd0, timed_out, reload, count_valid,
                           !boot_finished, busy};
  assign read_value     = ({32{read_buffer}} & host_read_data)
                          | ({32{read_address}} & {8'd0, address_word, 2'd0})
                          | ({32{read_status}} & status_value);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      regs_ready   <= 1'b0;
      regs_rdata   <= '0;
      regs_error   <= 1'b0;
      address_word <= '0;
    end else begin
      regs_ready <= request;
      regs_error <= request && !accept;
      regs_rdata <= request && accept ? read_value : '0;
      if (request && write_address && !busy)
        address_word <= request_wdata[23:2];
    end

  // buffer port: the host writes while idle, a host read fills it while busy
  always_comb begin
    buffer_write       = 1'b0;
    buffer_write_index = request_word;
    buffer_write_data  = request_wdata;
    if (spi_rdata_valid && op_state == O_MAIN && op_host) begin
      buffer_write       = 1'b1;
      buffer_write_index = spi_rdata_index;
      buffer_write_data  = spi_rdata;
    end else if (request && write_buffer && !busy) begin
      buffer_write = 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (request && read_buffer && !busy
        && ((buffer_write && buffer_write_index == request_word)
            || (buffer_write_q && buffer_write_index_q == request_word)))
      $fatal(1, "flash_ctrl: host read of a buffer word in the cycle it is written");
    if (op_state == O_MAIN && op_kind == OP_PROGRAM && op_host
        && ((buffer_write && buffer_write_index == spi_wdata_index)
            || (buffer_write_q && buffer_write_index_q == spi_wdata_index)))
      $fatal(1, "flash_ctrl: program data read from a buffer word in the cycle it is written");
    if (op_idle != (op_state == O_IDLE))
      $fatal(1, "flash_ctrl: idle flag differs from the operation state");
    if (boot_owner != (owner == C_BOOT))
      $fatal(1, "flash_ctrl: sequencer enable differs from the owner");
  end
`endif

  // ownership: a status poll after every reset, then the sequencer once per load, then the host
  logic issued_init;

  always_comb begin
    op_go         = 1'b0;
    op_go_kind    = OP_POLL;
    op_go_address = '0;
    op_go_words   = '0;
    op_go_host    = 1'b0;
    unique case (owner)
      C_INIT: op_go = !issued_init;
      C_BOOT: begin
        op_go         = boot_start;
        op_go_kind    = boot_kind;
        op_go_address = boot_address;
      end
      C_IDLE: begin
        op_go         = start_command;
        op_go_kind    = command_operation == 3'd1 ? OP_READ :
                        command_operation == 3'd2 ? OP_PROGRAM : OP_ERASE;
        op_go_address = {address_word, 2'd0};
        op_go_words   = command_words;
        op_go_host    = 1'b1;
      end
      default: ;
    endcase
  end

  // boot_owner is owner == C_BOOT, kept as a register because it enables the whole sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owner       <= C_INIT;
      boot_owner  <= 1'b0;
      issued_init <= 1'b0;
    end else
      case (owner)
        C_INIT: begin
          if (op_go) issued_init <= 1'b1;
          if (issued_init && op_state == O_IDLE) begin
            owner      <= boot_finished ? C_IDLE : C_BOOT;
            boot_owner <= !boot_finished;
          end
        end
        C_BOOT:
          if (boot_finished) begin
            owner      <= C_IDLE;
            boot_owner <= 1'b0;
          end
        C_IDLE:
          if (op_go) owner <= C_HOST;
        C_HOST:
          if (op_state == O_IDLE) owner <= C_IDLE;
        default:
          owner <= C_INIT;
      endcase

  // reload request, held until the device clears the image, so it has no reset; like the
  // sequencer's results it takes no strobe in the first two cycles after configuration
  logic       host_reload;
  logic [1:0] settle;

  initial begin
    host_reload = 1'b0;
    settle      = '0;
  end

  always_ff @(posedge clk) begin
    settle <= {settle[0], 1'b1};
    if (settle[1] && start_reload) host_reload <= 1'b1;
  end

  assign reload = boot_reload || host_reload;

endmodule
