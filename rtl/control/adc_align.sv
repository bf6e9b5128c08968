module adc_align
  import capture_pkg::*;
#(
  parameter int SETTLE_CYCLES = 256,
  parameter int REPLY_TIMEOUT = 4095,
  parameter int RETRY_CYCLES  = 1000,
  parameter int MIN_EYE       = 8
) (
  input  logic                clk,
  input  logic                rst,

  // register file
  input  logic                realign,
  input  logic [3:0][9:0]     offset,
  input  logic [15:0]         lane_idle_limit,
  output logic                aligned,
  output logic                capture_fault,
  output logic [4:0]          fault_cause,
  output logic [15:0]         align_count,
  output logic [15:0]         fail_count,
  output logic [15:0]         fault_count,
  output logic [8:0][6:0]     lane_tap,
  output logic [8:0][7:0]     lane_eye,
  output logic [7:0][2:0]     lane_slip,

  // capture unit
  output logic                cmd_valid,
  input  logic                cmd_ready,
  output command_t            cmd,
  input  logic                status_valid,
  input  status_t             status,
  input  logic                cap_up,
  input  logic                dco_lost,
  input  logic                level_fault,

  // converter spi
  output logic                spi_hold,
  output logic                spi_valid,
  input  logic                spi_ready,
  output logic [14:0]         spi_addr,
  output logic [7:0]          spi_wdata,
  input  logic                spi_done
);

  // assumed converter registers
  localparam logic [14:0] REG_TEST_MODE    = 15'h000D;
  localparam logic [14:0] REG_PATTERN_LOW  = 15'h0019;
  localparam logic [14:0] REG_PATTERN_HIGH = 15'h001A;
  localparam logic [14:0] REG_TRANSFER     = 15'h00FF;
  localparam logic [7:0]  TEST_USER        = 8'h08;
  localparam logic [7:0]  TEST_OFF         = 8'h00;

  // fault cause bits beyond those of the capture unit
  localparam int CAUSE_LEVEL = 3;
  localparam int CAUSE_CLOCK = 4;

  typedef enum logic [4:0] {
    A_DOWN,
    A_HALT,
    A_TRAIN_SPI,
    A_TRAIN_SETTLE,
    A_SWEEP_SET,
    A_SWEEP_CHECK,
    A_CENTRE,
    A_LOCK,
    A_MEASURE,
    A_SLIP,
    A_VERIFY,
    A_FLUSH,
    A_NORMAL_SPI,
    A_NORMAL_SETTLE,
    A_SETTINGS,
    A_RUN,
    A_ALIGNED,
    A_RETRY
  } align_state_t;

  // Every input from the capture unit, the SPI master and the register file is registered on
  // entry, and every output leaves from a register, because those units can sit far apart.
  logic            cmd_ready_q;
  logic            status_valid_q;
  status_t         status_q;
  logic            cap_up_q;
  logic            dco_lost_q;
  logic            level_fault_q;
  logic            spi_ready_q;
  logic            spi_done_q;
  logic            realign_q;
  logic [3:0][9:0] offset_q;
  logic [15:0]     limit_q;
  logic            down_q;
  logic            fault_input_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_ready_q    <= 1'b0;
      status_valid_q <= 1'b0;
      cap_up_q       <= 1'b0;
      dco_lost_q     <= 1'b0;
      level_fault_q  <= 1'b0;
      spi_ready_q    <= 1'b0;
      spi_done_q     <= 1'b0;
      realign_q      <= 1'b0;
      down_q         <= 1'b1;
      fault_input_q  <= 1'b0;
    end else begin
      cmd_ready_q    <= cmd_ready;
      status_valid_q <= status_valid;
      cap_up_q       <= cap_up;
      dco_lost_q     <= dco_lost;
      level_fault_q  <= level_fault;
      spi_ready_q    <= spi_ready;
      spi_done_q     <= spi_done;
      realign_q      <= realign;
      down_q         <= !cap_up || dco_lost;
      fault_input_q  <= (status_valid && status.fault) || level_fault;
    end

  always_ff @(posedge clk) begin
    status_q <= status;
    offset_q <= offset;
    limit_q  <= lane_idle_limit;
  end

  align_state_t state;
  logic         sent;
  logic [11:0]  timer;
  logic [3:0]   index;
  logic [6:0]   tap;
  logic [11:0]  wait_count;

  logic [8:0][6:0] run_start;
  logic [8:0][7:0] run_length;
  logic [8:0][6:0] best_start;
  logic [8:0][7:0] best_length;

  // The check step reads these compares a cycle after run_length and best_length change. Check
  // steps are a command and its reply apart, so the registered values are current by then.
  logic [8:0]      run_empty;
  logic [8:0]      run_longer;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 9; lane++) begin
      run_empty[lane]  <= run_length[lane] == '0;
      run_longer[lane] <= 8'(run_length[lane] + 8'd1) > best_length[lane];
    end

  logic [6:0]      centre;
  logic [8:0][6:0] centre_lane;
  logic [8:0]      eye_open_lane;
  logic            eye_open;
  logic            centre_wait;

  // eye centres registered per lane, and a centre command held back for one
  // cycle after each index change so the registered value is current
  always_ff @(posedge clk)
    for (int lane = 0; lane < 9; lane++) begin
      centre_lane[lane]   <= best_start[lane] + 7'((best_length[lane] - 8'd1) >> 1);
      eye_open_lane[lane] <= best_length[lane] >= 8'(MIN_EYE);
    end

  assign centre   = centre_lane[index];
  assign eye_open = eye_open_lane[index];

  logic [3:0][9:0] offset_sent;
  logic [15:0]     limit_sent;
  logic            settings_changed;

  // command of each state
  command_t command;

  always_comb begin
    command.op  = OP_HALT;
    command.arg = '0;
    case (state)
      A_SWEEP_SET: begin
        command.op         = OP_SET_TAP;
        command.arg[8:0]   = '1;
        command.arg[22:16] = tap;
      end
      A_SWEEP_CHECK:
        command.op = OP_CHECK;
      A_CENTRE: begin
        command.op             = OP_SET_TAP;
        command.arg[5'(index)] = 1'b1;
        command.arg[22:16]     = centre;
      end
      A_LOCK:
        command.op = OP_LOCK;
      A_MEASURE, A_VERIFY:
        command.op = OP_VERIFY;
      A_SLIP: begin
        command.op         = OP_SET_SLIP;
        command.arg[18:16] = index[2:0];
        command.arg[2:0]   = lane_slip[index[2:0]];
      end
      A_FLUSH:
        command.op = OP_FLUSH;
      A_SETTINGS, A_ALIGNED:
        if (index == 4'd4) begin
          command.op        = OP_SET_IDLE_LIMIT;
          command.arg[15:0] = limit_q;
        end else begin
          command.op         = OP_SET_OFFSET;
          command.arg[17:16] = index[1:0];
          command.arg[9:0]   = offset_q[index[1:0]];
        end
      A_RUN:
        command.op = OP_RUN;
      default: ;
    endcase
  end

  logic command_state;
  logic reply;

  // Steps are taken a cycle after their event, from one-hot strobes registered next to the
  // sequencer's registers, so no enable carries the state decode or the reply compare.
  logic [17:0] step_at;
  logic        leave;
  logic        left;

  always_comb
    case (state)
      A_HALT, A_SWEEP_SET, A_SWEEP_CHECK, A_LOCK, A_MEASURE, A_SLIP,
      A_VERIFY, A_FLUSH, A_SETTINGS, A_RUN: command_state = 1'b1;
      A_CENTRE:  command_state = eye_open && !centre_wait;
      A_ALIGNED: command_state = settings_changed || (index != '0);
      default:   command_state = 1'b0;
    endcase

  // A command leaves as a one-cycle pulse while the capture unit shows a free slot. Its ready
  // answers the pulse three cycles late, so a pulse is never sent in the four cycles after one.
  // The send decision only loads cmd_valid, and sent, the timer and the guard follow cmd_valid.
  logic       send_command;
  logic [2:0] command_guard;

  // The reply match is registered once more, because its compare fans out to every step of
  // the sequencer. Statuses arrive at least four cycles apart and status_q holds until the next
  // one, so the step still reads the status that it matched.
  logic reply_match;

  assign send_command = command_state && !sent && !cmd_valid && cmd_ready_q && command_guard == '0;
  assign reply        = sent && reply_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) reply_match <= 1'b0;
    else     reply_match <= status_valid_q && !status_q.fault && status_q.op == cmd.op;

`ifndef SYNTHESIS
  status_t status_matched;

  logic    reply_match_q;

  always_ff @(posedge clk) begin
    reply_match_q  <= reply_match;
    status_matched <= status_q;
    if ((reply_match || reply_match_q) && status_q != status_matched)
      $fatal(1, "adc_align: status changed between its match and its step");
  end
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_valid     <= 1'b0;
      command_guard <= '0;
    end else begin
      cmd_valid <= send_command;
      if (cmd_valid)
        command_guard <= 3'd3;
      else if (command_guard != '0)
        command_guard <= command_guard - 3'd1;
    end

  // The command register follows the state's command until one is sent and holds it until
  // the step ends, so its enable is the sent flag and not the send decision.
  always_ff @(posedge clk or posedge rst)
    if (rst)        cmd <= '0;
    else if (!sent) cmd <= command;

  always_ff @(posedge clk or posedge rst)
    if (rst) centre_wait <= 1'b1;
    else     centre_wait <= (state != A_CENTRE) || step_at[A_CENTRE];

  always_ff @(posedge clk or posedge rst)
    if (rst) settings_changed <= 1'b0;
    else     settings_changed <= !step_at[A_ALIGNED] && ((offset_q != offset_sent) || (limit_q != limit_sent));

  // converter writes
  logic        spi_state;
  logic [14:0] write_addr;
  logic [7:0]  write_data;

  always_comb begin
    write_addr = REG_TRANSFER;
    write_data = 8'h01;
    spi_state  = 1'b0;
    if (state == A_TRAIN_SPI) begin
      spi_state = 1'b1;
      case (index[1:0])
        2'd0: begin write_addr = REG_PATTERN_HIGH; write_data = TRAINING_WORD[9:2]; end
        2'd1: begin write_addr = REG_PATTERN_LOW;  write_data = {TRAINING_WORD[1:0], 6'd0}; end
        2'd2: begin write_addr = REG_TEST_MODE;    write_data = TEST_USER; end
        default: ;
      endcase
    end else if (state == A_NORMAL_SPI) begin
      spi_state = 1'b1;
      if (index[1:0] == 2'd0) begin
        write_addr = REG_TEST_MODE;
        write_data = TEST_OFF;
      end
    end
  end

  // The first write of a hold waits until the hold has reached the SPI master and the register
  // slave, so a host transfer taken in the meantime is already waiting there and goes first.
  logic       send_write;
  logic [3:0] write_guard;

  assign send_write = spi_state && !sent && !spi_valid && spi_ready_q && spi_hold && write_guard == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      spi_valid   <= 1'b0;
      spi_addr    <= REG_TRANSFER;
      spi_wdata   <= 8'h01;
      spi_hold    <= 1'b0;
      write_guard <= 4'd8;
    end else begin
      spi_valid <= send_write;
      spi_addr  <= write_addr;
      spi_wdata <= write_data;
      spi_hold  <= (state >= A_TRAIN_SPI) && (state <= A_NORMAL_SETTLE);
      if (send_write || !spi_hold)  write_guard <= 4'd8;
      else if (write_guard != '0)   write_guard <= write_guard - 4'd1;
    end

  logic fault_seen;
  assign fault_seen = aligned && fault_input_q;

  // timer_expired is timer == REPLY_TIMEOUT, kept as a register
  logic timer_expired;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      timer_expired <= 1'b0;
    else if (cmd_valid || spi_valid)
      timer_expired <= 1'b0;
    else if (sent && timer == 12'(REPLY_TIMEOUT - 1))
      timer_expired <= 1'b1;

  // in_aligned is state == A_ALIGNED, kept as a register because the aligned flag, the abort
  // and every step read it. The state is entered only by the RUN step and left only by an
  // abort or a REALIGN request.
  logic in_aligned;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_aligned <= 1'b0;
    else if (down_q || fault_seen || (sent && timer_expired) || (in_aligned && realign_q))
      in_aligned <= 1'b0;
    else if (step_at[A_RUN])
      in_aligned <= 1'b1;

  // the aligned flag follows the same priority as the sequencer below
  always_ff @(posedge clk or posedge rst)
    if (rst)
      aligned <= 1'b0;
    else if (down_q || fault_seen)
      aligned <= 1'b0;
    else if (sent && timer_expired)
      aligned <= aligned;
    else if (step_at[A_RUN])
      aligned <= 1'b1;
    else if (in_aligned && realign_q)
      aligned <= 1'b0;

  // An event in a state that is being left does not step, and a pulse sent in that cycle does not
  // set sent, as the old command's reply is not awaited there.
  assign leave = down_q || fault_seen || (sent && timer_expired) || (in_aligned && realign_q);

  logic step_event;
  logic settle_done;
  logic stepping;

  // The sweep registers are cleared as the training settle ends, even in a cycle that aborts,
  // because every restart passes the settle again before the sweep reads them.
  logic sweep_clear;

  always_comb
    case (state)
      A_TRAIN_SPI, A_NORMAL_SPI: step_event = sent && spi_done_q;
      default:                   step_event = reply;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_at     <= '0;
      stepping    <= 1'b0;
      left        <= 1'b0;
      settle_done <= 1'b0;
      sweep_clear <= 1'b0;
    end else begin
      step_at <= '0;
      if (step_event && !leave)
        step_at[state] <= 1'b1;
      stepping    <= step_event && !leave;
      left        <= leave;
      settle_done <= wait_count == 12'(SETTLE_CYCLES - 1);
      sweep_clear <= state == A_TRAIN_SETTLE && wait_count == 12'(SETTLE_CYCLES - 1);
    end

  // Status checks of the lock, measure and verify steps, registered from status_q. The status
  // holds from its match to its step, so the flags are current when the step reads them.
  logic lock_failed;
  logic rotation_bad;
  logic verify_passed;

  always_ff @(posedge clk) begin
    lock_failed   <= !status_q.pass[0];
    rotation_bad  <= 1'b0;
    for (int lane = 0; lane < 8; lane++)
      if (status_q.rotation[lane] > 3'd4) rotation_bad <= 1'b1;
    verify_passed <= status_q.pass == '1;
  end

  // The step strobes are one-hot, so the next state of a step is an and-or of them rather
  // than a priority chain through every step.
  logic [4:0] step_state;

  always_comb begin
    logic [17:0][4:0] step_next;

    step_next = '0;

    step_next[A_HALT]          = A_TRAIN_SPI;
    step_next[A_TRAIN_SPI]     = (index == 4'd3) ? A_TRAIN_SETTLE : A_TRAIN_SPI;
    step_next[A_SWEEP_SET]     = A_SWEEP_CHECK;
    step_next[A_SWEEP_CHECK]   = (tap == 7'd127) ? A_CENTRE : A_SWEEP_SET;
    step_next[A_CENTRE]        = (index == 4'd8) ? A_LOCK : A_CENTRE;
    step_next[A_LOCK]          = lock_failed ? A_RETRY : A_MEASURE;
    step_next[A_MEASURE]       = rotation_bad ? A_RETRY : A_SLIP;
    step_next[A_SLIP]          = (index == 4'd7) ? A_VERIFY : A_SLIP;
    step_next[A_VERIFY]        = verify_passed ? A_FLUSH : A_RETRY;
    step_next[A_FLUSH]         = A_NORMAL_SPI;
    step_next[A_NORMAL_SPI]    = (index == 4'd1) ? A_NORMAL_SETTLE : A_NORMAL_SPI;
    step_next[A_SETTINGS]      = (index == 4'd4) ? A_RUN : A_SETTINGS;
    step_next[A_RUN]           = A_ALIGNED;
    step_next[A_ALIGNED]       = A_ALIGNED;

    step_state = '0;
    for (int s = 0; s < 18; s++)
      step_state |= {5{step_at[s]}} & step_next[s];
  end

  // The eye of a lane is stored a cycle after its centre command is answered, from a
  // registered lane strobe, because the tap and eye registers sit with the register readback.
  logic [8:0] centre_store;
  logic [6:0] centre_tap;
  logic [7:0] centre_eye;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= A_DOWN;
      sent          <= 1'b0;
      timer         <= '0;
      index         <= '0;
      tap           <= '0;
      wait_count    <= '0;
      capture_fault <= 1'b0;
      fault_cause   <= '0;
      align_count   <= '0;
      fail_count    <= '0;
      fault_count   <= '0;
      run_start     <= '0;
      run_length    <= '0;
      best_start    <= '0;
      best_length   <= '0;
      lane_tap      <= '0;
      lane_eye      <= '0;
      centre_store  <= '0;
      centre_tap    <= '0;
      centre_eye    <= '0;
      lane_slip     <= {8{3'(SLIP_NOMINAL)}};
      offset_sent   <= '0;
      limit_sent    <= '0;
    end else begin
      capture_fault <= 1'b0;

      if (cmd_valid || spi_valid) begin
        sent  <= !left;
        timer <= '0;
      end else if (sent && timer != 12'(REPLY_TIMEOUT)) begin
        timer <= timer + 1'b1;
      end

      centre_store <= '0;
      for (int lane = 0; lane < 9; lane++)
        if (centre_store[lane]) begin
          lane_tap[lane] <= centre_tap;
          lane_eye[lane] <= centre_eye;
        end

      // Step data that a restart overwrites is taken even in a cycle that aborts, so its enables
      // are the step strobes alone and not the abort decode that reaches every control register.
      if (step_at[A_SWEEP_CHECK]) begin
        for (int lane = 0; lane < 9; lane++)
          if (status_q.pass[lane]) begin
            if (run_empty[lane]) run_start[lane] <= tap;
            run_length[lane] <= run_length[lane] + 1'b1;
            if (run_longer[lane]) begin
              best_length[lane] <= run_length[lane] + 1'b1;
              best_start[lane]  <= run_empty[lane] ? tap : run_start[lane];
            end
          end else begin
            run_length[lane] <= '0;
          end
        if (tap != 7'd127) tap <= tap + 1'b1;
      end

      if (sweep_clear) begin
        tap         <= '0;
        run_length  <= '0;
        best_length <= '0;
      end

      if (step_at[A_CENTRE]) begin
        centre_store[index] <= 1'b1;
        centre_tap          <= centre;
        centre_eye          <= best_length[index];
      end

      // a lane whose eye lies one or two bits away from the frame lane is moved by its slip
      if (step_at[A_MEASURE])
        for (int lane = 0; lane < 8; lane++)
          case (status_q.rotation[lane])
            3'd0, 3'd1, 3'd2: lane_slip[lane] <= 3'(SLIP_NOMINAL) + status_q.rotation[lane];
            3'd3, 3'd4:       lane_slip[lane] <= status_q.rotation[lane] - 3'd3;
            default: ;
          endcase

      if (step_at[A_SETTINGS] || step_at[A_ALIGNED]) begin
        if (index == 4'd4) limit_sent <= cmd.arg[15:0];
        else               offset_sent[index[1:0]] <= cmd.arg[9:0];
      end

      if (down_q) begin
        if (aligned) begin
          capture_fault <= 1'b1;
          fault_cause   <= 5'b1 << CAUSE_CLOCK;
          fault_count   <= fault_count + 1'b1;
        end
        sent    <= 1'b0;
        state   <= A_DOWN;
      end else if (fault_seen) begin
        capture_fault <= 1'b1;
        fault_cause   <= level_fault_q ? 5'b1 << CAUSE_LEVEL : {1'b0, status_q.cause};
        fault_count   <= fault_count + 1'b1;
        sent          <= 1'b0;
        state         <= A_HALT;
      end else if (sent && timer_expired) begin
        sent  <= 1'b0;
        state <= A_RETRY;
      end else begin
        // steps, each strobe set only in its own state
        if (step_at[A_HALT]) begin
          sent      <= 1'b0;
          index     <= '0;
          lane_slip <= {8{3'(SLIP_NOMINAL)}};
        end

        if (step_at[A_TRAIN_SPI]) begin
          sent  <= 1'b0;
          index <= (index == 4'd3) ? 4'd0 : index + 1'b1;
        end

        if (step_at[A_SWEEP_SET])
          sent <= 1'b0;

        // eye search, the longest run of passing taps wins
        if (step_at[A_SWEEP_CHECK]) begin
          sent <= 1'b0;
          if (tap == 7'd127) index <= '0;
        end

        if (step_at[A_CENTRE]) begin
          sent  <= 1'b0;
          index <= (index == 4'd8) ? 4'd0 : index + 1'b1;
        end

        if (step_at[A_LOCK])
          sent <= 1'b0;

        if (step_at[A_MEASURE]) begin
          sent  <= 1'b0;
          index <= '0;
        end

        if (step_at[A_SLIP]) begin
          sent  <= 1'b0;
          index <= (index == 4'd7) ? 4'd0 : index + 1'b1;
        end

        if (step_at[A_VERIFY])
          sent <= 1'b0;

        if (step_at[A_FLUSH]) begin
          sent  <= 1'b0;
          index <= '0;
        end

        if (step_at[A_NORMAL_SPI]) begin
          sent  <= 1'b0;
          index <= (index == 4'd1) ? 4'd0 : index + 1'b1;
        end

        // offsets and the idle limit are written back before the unit is marked aligned, and
        // settings changed by the host while aligned are sent without leaving the aligned state
        if (step_at[A_SETTINGS] || step_at[A_ALIGNED]) begin
          sent  <= 1'b0;
          index <= (index == 4'd4) ? 4'd0 : index + 1'b1;
        end

        if (step_at[A_RUN]) begin
          sent        <= 1'b0;
          align_count <= align_count + 1'b1;
        end

        if (stepping)
          state <= align_state_t'(step_state);

        // transitions without a command, after the steps so that a REALIGN request wins
        case (state)
          A_DOWN: begin
            wait_count <= '0;
            if (cap_up_q && !dco_lost_q) state <= A_HALT;
          end

          A_HALT:
            wait_count <= '0;

          A_TRAIN_SETTLE: begin
            wait_count <= wait_count + 1'b1;
            if (settle_done) begin
              wait_count <= '0;
              state      <= A_SWEEP_SET;
            end
          end

          A_CENTRE:
            if (!centre_wait && !eye_open && !step_at[A_CENTRE])
              state <= A_RETRY;

          A_NORMAL_SETTLE: begin
            wait_count <= wait_count + 1'b1;
            if (settle_done) begin
              wait_count <= '0;
              state      <= A_SETTINGS;
            end
          end

          A_ALIGNED:
            if (realign_q) begin
              sent    <= 1'b0;
              index   <= '0;
              state   <= A_HALT;
            end

          A_RETRY: begin
            if (wait_count == '0) fail_count <= fail_count + 1'b1;
            wait_count <= wait_count + 1'b1;
            if (wait_count == 12'(RETRY_CYCLES)) state <= A_HALT;
          end

          A_SWEEP_SET, A_SWEEP_CHECK, A_LOCK, A_MEASURE, A_SLIP, A_VERIFY, A_FLUSH,
          A_TRAIN_SPI, A_NORMAL_SPI, A_SETTINGS, A_RUN: ;

          default:
            state <= A_DOWN;
        endcase
      end
    end

`ifndef SYNTHESIS
  // the step strobes stand for the state, and the settle flag for the counter
  always_ff @(posedge clk) begin
    if (step_at != '0 && step_at != 18'(1) << state)
      $fatal(1, "adc_align: step strobe outside its state");
    if (in_aligned != (state == A_ALIGNED))
      $fatal(1, "adc_align: aligned state flag differs from the state");
    if ((state == A_TRAIN_SETTLE || state == A_NORMAL_SETTLE)
        && settle_done != (wait_count == 12'(SETTLE_CYCLES)))
      $fatal(1, "adc_align: settle flag differs from the counter");
    if (state == A_TRAIN_SETTLE && settle_done && !leave && !sweep_clear)
      $fatal(1, "adc_align: sweep not cleared as the settle ends");
    if (step_at[A_SWEEP_CHECK])
      for (int lane = 0; lane < 9; lane++)
        if (run_empty[lane] != (run_length[lane] == '0)
            || run_longer[lane] != (8'(run_length[lane] + 8'd1) > best_length[lane]))
          $fatal(1, "adc_align: sweep compare read before it was updated");
    if (stepping != (step_at != '0))
      $fatal(1, "adc_align: step flag differs from the strobes");
    if ((step_at[A_LOCK] && lock_failed != !status_q.pass[0])
        || (step_at[A_VERIFY] && verify_passed != (status_q.pass == '1)))
      $fatal(1, "adc_align: status check read before it was updated");
    if (step_at[A_MEASURE]) begin
      automatic logic any_bad = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        if (status_q.rotation[lane] > 3'd4) any_bad = 1'b1;
      if (any_bad != rotation_bad)
        $fatal(1, "adc_align: status check read before it was updated");
    end
  end
`endif

endmodule
