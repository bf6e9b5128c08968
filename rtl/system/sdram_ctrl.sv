module sdram_ctrl #(
  parameter int CAS_LATENCY    = 2,
  parameter int INIT_CYCLES    = 10100,
  parameter int REFRESH_CYCLES = 760,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RC           = 7,
  parameter int T_RFC          = 7,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  // clk_sys edges from the SDRAM clock edge that launches a read word to the capture register
  parameter int CAPTURE_DELAY  = 2,
  parameter int WR_LATENCY     = 2
) (
  input  logic        clk,
  input  logic        rst,

  output logic        ready,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [23:0] req_address,
  input  logic [9:0]  req_count,

  output logic        wr_request,
  input  logic [15:0] wr_data,
  output logic        write_done,

  output logic        rd_valid,
  output logic        rd_last,
  output logic [15:0] rd_data,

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

  // commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_BST       = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // full-page bursts, sequential, programmed write bursts
  localparam logic [12:0] MODE = 13'({3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b111});

  // command to first word in the capture register, plus the output register of this unit
  localparam int READ_LATENCY = 2 + CAS_LATENCY - 1 + CAPTURE_DELAY + 1;

  // a write waits for its first data word, which is requested in the cycle after ACTIVE
  localparam int WRITE_DELAY = (T_RCD > WR_LATENCY + 1) ? T_RCD : WR_LATENCY + 1;

  initial begin
    assert (CAS_LATENCY == 2 || CAS_LATENCY == 3) else $fatal(1, "sdram_ctrl: CAS latency 2 or 3");
  end

  typedef enum logic [3:0] {
    S_POWER, S_INIT_PRECHARGE, S_INIT_REFRESH, S_MODE, S_IDLE, S_REFRESH,
    S_OPEN, S_ACTIVATE, S_WRITE, S_READ, S_TERMINATE, S_PRECHARGE, S_WAIT
  } state_t;

  state_t      state;
  logic [13:0] wait_count;
  logic        init_second;

  // bank timing, one row open at a time
  logic [3:0]  since_active;
  logic [3:0]  since_write;
  logic [3:0]  since_precharge;

  // refresh timer
  logic [9:0]  refresh_timer;
  logic [1:0]  refresh_owed;
  logic        refresh_taken;
  logic [1:0]  refresh_owed_next;
  logic [3:0]  since_active_next;
  logic [3:0]  since_precharge_next;
  logic        idle_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer <= 10'(REFRESH_CYCLES - 1);
      refresh_owed  <= '0;
    end else begin
      if (refresh_timer == '0) refresh_timer <= 10'(REFRESH_CYCLES - 1);
      else                     refresh_timer <= refresh_timer - 10'd1;
      refresh_owed <= refresh_owed_next;
    end

  // burst
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  logic [9:0]  burst_left;
  logic [9:0]  request_left;
  logic [9:0]  req_count_held;

  // a request taken in S_IDLE is held for one cycle and its ACTIVE issued from the register, so
  // the client's request logic never reaches the command pins or the burst registers
  logic        take;
  logic        idle_free;
  logic        open_write;
  logic [23:0] open_address;
  logic [9:0]  open_count;

  // command register
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        data_drive;
  logic        read_issue;
  logic        read_issue_last;
  logic        precharge_issue;

  always_comb begin
    command         = CMD_NOP;
    command_bank    = burst_bank;
    command_address = {4'b0000, burst_column};
    data_drive      = 1'b0;
    read_issue      = 1'b0;
    read_issue_last = 1'b0;
    refresh_taken   = 1'b0;
    take            = 1'b0;
    precharge_issue = 1'b0;
    case (state)
      S_POWER: begin
        command         = (wait_count == '0) ? CMD_PRECHARGE : CMD_INHIBIT;
        precharge_issue = wait_count == '0;
      end
      S_INIT_PRECHARGE: command = CMD_NOP;
      S_INIT_REFRESH:   command = (wait_count == '0) ? CMD_REFRESH : CMD_NOP;
      S_MODE:           command = (wait_count == '0 && init_second) ? CMD_MODE : CMD_NOP;
      S_IDLE:
        if (refresh_owed != '0 && since_precharge >= 4'(T_RP)) begin
          command       = CMD_REFRESH;
          refresh_taken = 1'b1;
        end else if (req_valid && idle_free) begin
          take = 1'b1;
        end
      S_OPEN: begin
        command         = CMD_ACTIVE;
        command_bank    = open_address[10:9];
        command_address = open_address[23:11];
      end
      S_WRITE: begin
        command    = (burst_left == req_count_held) ? CMD_WRITE : CMD_NOP;
        data_drive = 1'b1;
      end
      S_READ: begin
        command         = (burst_left == req_count_held) ? CMD_READ : CMD_NOP;
        read_issue      = 1'b1;
        read_issue_last = burst_left == 10'd1;
      end
      S_TERMINATE: command = CMD_BST;
      S_PRECHARGE:
        if (since_active >= 4'(T_RAS) && since_write >= 4'(T_WR)) begin
          command         = CMD_PRECHARGE;
          precharge_issue = 1'b1;
        end
      default: ;
    endcase
    if (state == S_POWER && wait_count == '0) command_address = 13'h0400;
    if (state == S_MODE && wait_count == '0 && init_second) begin
      command_bank    = 2'b00;
      command_address = MODE;
    end
  end

  assign req_ready = take;

  // loaded in every S_IDLE cycle, so the enable is a state decode and not the request
  always_ff @(posedge clk)
    if (state == S_IDLE) begin
      open_write   <= req_write;
      open_address <= req_address;
      open_count   <= req_count;
    end

  // The idle, refresh and bank timing terms of take are registered a cycle ahead from the next
  // values of their counters, so req_valid meets a single gate on its way to req_ready.
  always_comb begin
    refresh_owed_next = refresh_owed;
    if (!ready)
      refresh_owed_next = '0;
    else if (refresh_timer == '0 && !refresh_taken && refresh_owed != 2'd3)
      refresh_owed_next = refresh_owed + 2'd1;
    else if (refresh_timer != '0 && refresh_taken)
      refresh_owed_next = refresh_owed - 2'd1;

    since_active_next = (since_active != '1) ? since_active + 4'd1 : since_active;
    if (state == S_OPEN) since_active_next = 4'd1;
    since_precharge_next = (since_precharge != '1) ? since_precharge + 4'd1 : since_precharge;
    if (precharge_issue) since_precharge_next = 4'd1;

    case (state)
      S_MODE:      idle_next = wait_count == '0 && !init_second;
      S_IDLE:      idle_next = !refresh_taken && !take;
      S_PRECHARGE: idle_next = precharge_issue;
      S_WAIT:      idle_next = wait_count == '0;
      S_POWER, S_INIT_PRECHARGE, S_INIT_REFRESH, S_OPEN, S_ACTIVATE, S_WRITE, S_READ, S_TERMINATE:
                   idle_next = 1'b0;
      default:     idle_next = 1'b1;
    endcase
  end

  // both counters saturate, so a count reaches its bound next cycle when it is one short now
  logic precharge_met_next;
  logic active_met_next;

  assign precharge_met_next = precharge_issue ? T_RP <= 1 : T_RP <= 1 || since_precharge >= 4'(T_RP - 1);
  assign active_met_next    = state == S_OPEN ? T_RC <= 1 : T_RC <= 1 || since_active >= 4'(T_RC - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) idle_free <= 1'b0;
    else     idle_free <= idle_next && refresh_owed_next == '0 && precharge_met_next && active_met_next;

`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && idle_free != (state == S_IDLE && refresh_owed == '0 && since_precharge >= 4'(T_RP)
                                         && since_active >= 4'(T_RC)))
      $fatal(1, "sdram_ctrl: registered idle flag disagrees with the state and bank timing");
`endif

  // sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= S_POWER;
      wait_count      <= 14'(INIT_CYCLES - 1);
      init_second     <= 1'b0;
      ready           <= 1'b0;
      since_active    <= '1;
      since_write     <= '1;
      since_precharge <= '1;
      burst_write     <= 1'b0;
      burst_bank      <= '0;
      burst_column    <= '0;
      burst_left      <= '0;
      req_count_held  <= '0;
      write_done      <= 1'b0;
    end else begin
      write_done <= 1'b0;
      since_active    <= since_active_next;
      since_precharge <= since_precharge_next;
      if (since_write != '1)     since_write     <= since_write + 4'd1;
      if (wait_count != '0)      wait_count      <= wait_count - 14'd1;
      if (data_drive) since_write <= 4'd1;

      case (state)
        S_POWER:
          if (wait_count == '0) begin
            state      <= S_INIT_PRECHARGE;
            wait_count <= 14'(T_RP - 1);
          end
        S_INIT_PRECHARGE:
          if (wait_count == '0) state <= S_INIT_REFRESH;
        S_INIT_REFRESH:
          if (wait_count == '0) begin
            wait_count  <= 14'(T_RFC - 1);
            init_second <= 1'b1;
            if (init_second) state <= S_MODE;
          end
        S_MODE:
          if (wait_count == '0 && init_second) begin
            init_second <= 1'b0;
            wait_count  <= 14'(T_MRD - 1);
          end else if (wait_count == '0) begin
            state <= S_IDLE;
            ready <= 1'b1;
          end
        S_IDLE:
          if (refresh_taken) begin
            state      <= S_WAIT;
            wait_count <= 14'(T_RFC - 2);
          end else if (take) begin
            state <= S_OPEN;
          end
        S_OPEN: begin
          state          <= S_ACTIVATE;
          wait_count     <= open_write ? 14'(WRITE_DELAY - 2) : 14'(T_RCD - 2);
          burst_write    <= open_write;
          burst_bank     <= open_address[10:9];
          burst_column   <= open_address[8:0];
          burst_left     <= open_count;
          req_count_held <= open_count;
        end
        S_ACTIVATE:
          if (wait_count == '0) state <= burst_write ? S_WRITE : S_READ;
        S_WRITE, S_READ: begin
          burst_left <= burst_left - 10'd1;
          if (burst_left == 10'd1) state <= S_TERMINATE;
        end
        S_TERMINATE:
          state <= S_PRECHARGE;
        S_PRECHARGE:
          if (precharge_issue) begin
            state      <= S_IDLE;
            write_done <= burst_write;
          end
        S_WAIT:
          if (wait_count == '0) state <= S_IDLE;
        default:
          state <= S_IDLE;
      endcase
    end

  // write data requests run WR_LATENCY cycles ahead of the data cycles
  logic [2:0] request_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_left  <= '0;
      request_delay <= '0;
    end else if (state == S_OPEN && open_write) begin
      request_left  <= open_count;
      request_delay <= 3'(WRITE_DELAY - WR_LATENCY - 1);
    end else if (request_delay != '0)
      request_delay <= request_delay - 3'd1;
    else if (request_left != '0)
      request_left <= request_left - 10'd1;

  assign wr_request = request_left != '0 && request_delay == '0;

  // pin registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sd_cke   <= 1'b1;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_INHIBIT;
      sd_ba    <= '0;
      sd_a     <= '0;
      sd_dqm   <= 2'b11;
      sd_dq_oe <= 1'b0;
    end else begin
      sd_cke   <= 1'b1;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= command;
      sd_ba    <= command_bank;
      sd_a     <= command_address;
      sd_dqm   <= ready ? 2'b00 : 2'b11;
      sd_dq_oe <= data_drive;
    end

  always_ff @(posedge clk)
    sd_dq_out <= wr_data;

  // read return
  logic [READ_LATENCY-2:0] read_valid_line;
  logic [READ_LATENCY-2:0] read_last_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid_line <= '0;
      read_last_line  <= '0;
      rd_valid        <= 1'b0;
      rd_last         <= 1'b0;
    end else begin
      read_valid_line <= {read_valid_line[READ_LATENCY-3:0], read_issue};
      read_last_line  <= {read_last_line[READ_LATENCY-3:0], read_issue_last};
      rd_valid        <= read_valid_line[READ_LATENCY-2];
      rd_last         <= read_last_line[READ_LATENCY-2];
    end

  always_ff @(posedge clk)
    rd_data <= sd_dq_in;

endmodule
