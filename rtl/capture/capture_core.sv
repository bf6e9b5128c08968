module capture_core
  import capture_pkg::*;
#(
  parameter int CHECK_CYCLES  = 32,
  parameter int VERIFY_WORDS  = 16,
  parameter int LOCK_CYCLES   = 64,
  parameter int FIFO_START    = 8,
  parameter int FIFO_LOW      = 3,
  parameter int FIFO_HIGH     = 13,
  parameter int DCO_TIMEOUT   = 63
) (
  // capture clock and its lanes
  input  logic                clk_cap,
  output logic                rst_cap_source,
  input  logic                rst_cap,
  input  logic [8:0][3:0]     lane_bits,
  output logic [8:0]          delay_loadn,
  output logic [8:0]          delay_move,
  output logic [8:0]          delay_direction,

  // signal side
  input  logic                clk_sig,
  input  logic                rst_sig,
  output logic [3:0][10:0]    sample,
  output logic                sample_fault,

  // system side
  input  logic                clk_sys,
  input  logic                rst_sys,
  input  logic                cap_reset,
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  command_t            cmd,
  output logic                status_valid,
  output status_t             status,
  output logic                cap_up,
  output logic                dco_lost,
  output logic                level_fault
);

  localparam int FIFO_W = 4 * 11 + 1;

  // dco watch and capture reset

  logic       heartbeat_rst;
  logic [2:0] heartbeat_count;
  logic       heartbeat_sys;
  logic       heartbeat_seen;
  logic [7:0] silent_cycles;

  reset_sync heartbeat_reset (.clk(clk_cap), .rst_in(cap_reset), .rst_out(heartbeat_rst));

  always_ff @(posedge clk_cap or posedge heartbeat_rst)
    if (heartbeat_rst) heartbeat_count <= '0;
    else               heartbeat_count <= heartbeat_count + 1'b1;

  cdc_sync heartbeat_sync (.clk(clk_sys), .rst(rst_sys), .d(heartbeat_count[2]), .q(heartbeat_sys));

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      heartbeat_seen <= 1'b0;
      silent_cycles  <= '0;
      dco_lost       <= 1'b0;
    end else begin
      heartbeat_seen <= heartbeat_sys;
      if (heartbeat_sys != heartbeat_seen) silent_cycles <= '0;
      else if (silent_cycles != 8'(DCO_TIMEOUT)) silent_cycles <= silent_cycles + 1'b1;
      dco_lost <= (silent_cycles == 8'(DCO_TIMEOUT));
    end

  // the capture domain is held in reset while its clock is missing
  logic cap_reset_any;
  logic cap_alive;
  logic cap_up_sync;

  assign cap_reset_any = cap_reset | dco_lost;

  // the wrapper returns this reset as rst_cap, on a primary clock line
  reset_sync cap_reset_sync (.clk(clk_cap), .rst_in(cap_reset_any), .rst_out(rst_cap_source));

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) cap_alive <= 1'b0;
    else         cap_alive <= 1'b1;

  cdc_sync cap_up_to_sys (.clk(clk_sys), .rst(rst_sys | cap_reset_any), .d(cap_alive), .q(cap_up_sync));

  // both handshakes are flushed on the system side while the capture side is down
  logic link_rst;
  assign link_rst = rst_sys | !cap_up_sync;

  // The sequencer can sit far from this side, so a command enters a register slot first and
  // cmd_ready leaves from a register. The handshake shows ready in reset, so the port stays
  // closed until the capture side is up.
  logic     cmd_valid_q;
  command_t cmd_q;
  logic     slot_valid;
  command_t slot;
  logic     link_ready;
  logic     cap_cmd_valid;
  command_t cap_cmd;

  always_ff @(posedge clk_sys or posedge link_rst)
    if (link_rst) cmd_valid_q <= 1'b0;
    else          cmd_valid_q <= cmd_valid;

  always_ff @(posedge clk_sys)
    cmd_q <= cmd;

  always_ff @(posedge clk_sys or posedge link_rst)
    if (link_rst) begin
      slot_valid <= 1'b0;
      cmd_ready  <= 1'b0;
      cap_up     <= 1'b0;
    end else begin
      if (cmd_valid_q)                   slot_valid <= 1'b1;
      else if (slot_valid && link_ready) slot_valid <= 1'b0;
      cmd_ready <= !cmd_valid_q && !(slot_valid && !link_ready);
      cap_up    <= 1'b1;
    end

  always_ff @(posedge clk_sys)
    if (cmd_valid_q) slot <= cmd_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk_sys)
    if (cmd_valid_q && slot_valid && !link_ready)
      $fatal(1, "capture_core: command sent while the slot is full");
`endif

  logic     cap_status_valid;
  logic     cap_status_ready;
  status_t  cap_status;

  cdc_handshake #(.WIDTH($bits(command_t))) command_link (
    .src_clk   (clk_sys),
    .src_rst   (link_rst),
    .src_valid (slot_valid),
    .src_ready (link_ready),
    .src_data  (slot),
    .dst_clk   (clk_cap),
    .dst_rst   (rst_cap),
    .dst_valid (cap_cmd_valid),
    .dst_data  (cap_cmd)
  );

  cdc_handshake #(.WIDTH($bits(status_t))) status_link (
    .src_clk   (clk_cap),
    .src_rst   (rst_cap),
    .src_valid (cap_status_valid),
    .src_ready (cap_status_ready),
    .src_data  (cap_status),
    .dst_clk   (clk_sys),
    .dst_rst   (link_rst),
    .dst_valid (status_valid),
    .dst_data  (status)
  );

  // lane history, newest bit in bit 0

  logic [8:0][3:0]  lane_q;
  logic [8:0][11:0] hist;

  always_ff @(posedge clk_cap) begin
    lane_q <= lane_bits;
    for (int lane = 0; lane < 9; lane++)
      hist[lane] <= {hist[lane][7:0], lane_q[lane]};
  end

  // training checks on the raw bits
  logic [8:0] lane_ok;

  always_ff @(posedge clk_cap)
    for (int lane = 0; lane < 9; lane++) begin
      logic periodic;
      logic rotation;
      periodic = (hist[lane][3:0] == hist[lane][8:5]);
      rotation = 1'b0;
      for (int r = 0; r < 5; r++)
        if (hist[lane][4:0] == rotate_left(training_bits(lane), r)) rotation = 1'b1;
      lane_ok[lane] <= periodic && rotation;
    end

  // gearbox
  // pos is the offset of the sample end within the newest four bits, 4 meaning no sample ends this cycle.
  // The frame pattern match is registered beside the lane history, so the lane bits reach neither
  // the position nor the sequencer through logic. A match seen in frame_match_q belongs to the
  // history of the cycle before, so the lock sets the position one step on: a pattern ending at
  // offset e would have given position e + 1 (4 for e = 3) in that cycle, and gives the step after
  // it now, e + 2 (0 for e = 3).

  logic [2:0]       pos;
  logic [2:0]       pos_next;
  logic [7:0][2:0]  slip;
  logic [3:0]       frame_match_q;
  logic             lock_enable;
  logic             lock_found;
  logic [2:0]       lock_offset;

  always_ff @(posedge clk_cap)
    for (int e = 0; e < 4; e++)
      frame_match_q[e] <= (hist[8][5 - e +: 5] == FRAME_PATTERN);

  always_comb begin
    lock_found  = 1'b0;
    lock_offset = '0;
    for (int e = 3; e >= 0; e--)
      if (frame_match_q[e]) begin
        lock_found  = 1'b1;
        lock_offset = 3'(e);
      end
  end

  always_comb
    if (lock_enable && lock_found) pos_next = (lock_offset == 3'd3) ? 3'd0 : lock_offset + 3'd2;
    else                           pos_next = (pos == 3'd4) ? 3'd0 : pos + 3'd1;

  logic [8:0][4:0] field;
  logic            field_valid;

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) begin
      pos         <= '0;
      field_valid <= 1'b0;
    end else begin
      pos         <= pos_next;
      field_valid <= (pos != 3'd4);
    end

  always_ff @(posedge clk_cap) begin
    for (int lane = 0; lane < 8; lane++)
      field[lane] <= hist[lane][4'd3 - 4'(pos[1:0]) + 4'(slip[lane]) +: 5];
    field[8] <= hist[8][4'd5 - 4'(pos[1:0]) +: 5];
  end

  // rotation of each data lane against its training bits
  logic [7:0][2:0] rotation_now;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      rotation_now[lane] = 3'd7;
      for (int r = 0; r < 5; r++)
        if (field[lane] == rotate_left(training_bits(lane), r)) rotation_now[lane] = 3'(r);
    end

  // offset removal and lane checks
  logic        [3:0][9:0]  offset;
  logic        [3:0][10:0] word;
  logic                    word_valid;
  logic                    frame_error;
  logic        [7:0]       transition;
  logic        [7:0]       last_bit;

  always_ff @(posedge clk_cap) begin
    for (int core = 0; core < 4; core++)
      word[core] <= 11'($signed({field[2 * core], field[2 * core + 1]})) - 11'($signed(offset[core]));
    frame_error <= (field[8] != FRAME_PATTERN);
    for (int lane = 0; lane < 8; lane++) begin
      transition[lane] <= (field[lane] != {5{last_bit[lane]}});
      if (field_valid) last_bit[lane] <= field[lane][0];
    end
  end

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) word_valid <= 1'b0;
    else         word_valid <= field_valid;

  // lane idle counters, counted in samples
  // at_limit says the lane has been idle for idle_limit samples up to the previous word, so
  // the current word is faulted when it is idle too, which is the first sample beyond the limit.
  // idle_limit_less and idle_limit_set are written with idle_limit (checked below), so the counters
  // compare against registers instead of adding one to every count.
  logic [15:0]      idle_limit;
  logic [15:0]      idle_limit_less;
  logic             idle_limit_set;
  // reached says that the count has stopped at the limit, and is written with the count (checked
  // below), so the count's enable waits for no compare. A new limit clears the counts through
  // idle_clear, so reached never compares a count against a limit that it was not counted to.
  logic [7:0][15:0] idle_count;
  logic [7:0]       reached;
  logic [7:0]       at_limit;
  logic [7:0]       idle;
  logic             idle_clear;

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) begin
      idle_count <= '0;
      reached    <= '1;
      at_limit   <= '0;
    end else
      for (int lane = 0; lane < 8; lane++)
        if (idle_clear || (word_valid && transition[lane])) begin
          idle_count[lane] <= '0;
          reached[lane]    <= !idle_limit_set;
          at_limit[lane]   <= 1'b0;
        end else if (word_valid) begin
          if (!reached[lane]) begin
            idle_count[lane] <= idle_count[lane] + 1'b1;
            reached[lane]    <= (idle_count[lane] == idle_limit_less);
          end
          at_limit[lane] <= idle_limit_set && (reached[lane] || idle_count[lane] == idle_limit_less);
        end

  assign idle = word_valid ? (at_limit & ~transition) : '0;

  // fifo write
  logic       aligned;
  logic       wr_ready;
  logic       flush;
  logic       word_fault;
  logic [3:0] fault_now;

  assign word_fault = !aligned || (frame_error && word_valid) || (idle != '0);

  // The FIFO write port is registered once more, so that the word and fault logic next to the
  // lane registers and the FIFO, which sits toward the logic of the signal clock, are a register
  // apart. Every word, flagged or not, takes the same extra cycle.
  logic              fifo_wr_valid;
  logic [FIFO_W-1:0] fifo_wr_data;

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) fifo_wr_valid <= 1'b0;
    else         fifo_wr_valid <= word_valid;

  always_ff @(posedge clk_cap)
    fifo_wr_data <= {word, word_fault};

  // a fifo flushed by a signal reset also shows not ready, but with an empty level
  logic       overflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] wr_level;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) overflow <= 1'b0;
    else         overflow <= fifo_wr_valid && !wr_ready && wr_level[4];

  always_comb begin
    fault_now = '0;
    fault_now[CAUSE_FRAME]    = word_valid && frame_error;
    fault_now[CAUSE_IDLE]     = (idle != '0);
    fault_now[CAUSE_OVERFLOW] = overflow;
  end

  logic                 rd_valid;
  logic                 rd_ready;
  logic [FIFO_W-1:0]    rd_data;
  logic [4:0]           rd_level;

  cdc_fifo #(.WIDTH(FIFO_W), .DEPTH_LOG2(4)) sample_fifo (
    .wr_clk   (clk_cap),
    .wr_rst   (rst_cap | flush),
    .wr_valid (fifo_wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (fifo_wr_data),
    .wr_level (wr_level),
    .rd_clk   (clk_sig),
    .rd_rst   (rst_sig),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data),
    .rd_level (rd_level)
  );

  // command execution

  typedef enum logic [2:0] {
    C_IDLE,
    C_TAP,
    C_CHECK,
    C_LOCK,
    C_VERIFY,
    C_FLUSH,
    C_REPLY
  } cap_state_t;

  cap_state_t           state;
  opcode_t              op;
  logic [6:0]           count;
  // count_zero is written with every write of count and equals (count == 0), checked below
  logic                 count_zero;
  logic [8:0]           pass;
  logic [3:0]           cause;
  logic                 event_pending;
  logic [7:0][2:0]      rotation;
  logic [8:0][TAP_W-1:0] tap;
  // one copy of the target per lane, next to the lane's tap counter and delay cell: the nine
  // lanes span about 25 rows along the device edge, and one shared target register headed the
  // golden image's seed 1 clk_cap_b path (full-device record); the width is TAP_W, checked below
  logic [8:0][6:0]      tap_target_replica;

  if (TAP_W != 7) begin : tap_width_check
    $error("capture_core: tap_target_replica is declared for TAP_W = 7");
  end

  // Loaded in a block of its own, where synthesis keeps the register's name for the replica
  // check; no reset, because tap_mask is cleared in reset and no lane reads its target before
  // a SET_TAP loads both.
  always_ff @(posedge clk_cap)
    if (state == C_IDLE && cap_cmd_valid && cap_cmd.op == OP_SET_TAP)
      for (int lane = 0; lane < 9; lane++) tap_target_replica[lane] <= cap_cmd.arg[16 +: TAP_W];
  logic [8:0]           tap_mask;
  logic [1:0]           move_phase;

  // registered, so a move takes three cycles; tap_any is their OR, formed from the taps in the
  // same cycle so that the sequencer's step decision starts at one register
  logic [8:0] tap_need;
  logic       tap_any;

  always_ff @(posedge clk_cap) begin
    logic [8:0] need;
    for (int lane = 0; lane < 9; lane++)
      need[lane] = tap_mask[lane] && (tap[lane] != tap_target_replica[lane]);
    tap_need <= need;
    tap_any  <= (need != '0);
  end

  assign lock_enable = (state == C_LOCK);
  // one register per lane, so each can sit next to its I/O cell
  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) delay_loadn <= '0;
    else         delay_loadn <= '1;

  always_ff @(posedge clk_cap or posedge rst_cap)
    if (rst_cap) begin
      state           <= C_IDLE;
      op              <= OP_HALT;
      count           <= '0;
      count_zero      <= 1'b1;
      pass            <= '0;
      cause           <= '0;
      event_pending   <= 1'b0;
      rotation        <= '0;
      tap             <= '0;
      tap_mask        <= '0;
      move_phase      <= '0;
      delay_move      <= '0;
      delay_direction <= '0;
      slip            <= {8{3'(SLIP_NOMINAL)}};
      offset          <= '0;
      idle_limit      <= '0;
      idle_limit_less <= '1;
      idle_limit_set  <= 1'b0;
      idle_clear      <= 1'b0;
      aligned         <= 1'b0;
      flush           <= 1'b0;
    end else begin
      idle_clear <= 1'b0;

      // a fault while aligned drops alignment at once and is reported
      if (aligned && fault_now != '0) begin
        aligned       <= 1'b0;
        cause         <= cause | fault_now;
        event_pending <= 1'b1;
      end

      if (cap_status_valid && cap_status_ready && state != C_REPLY)
        event_pending <= 1'b0;

      case (state)
        C_IDLE:
          if (cap_cmd_valid) begin
            op   <= cap_cmd.op;
            pass <= '1;
            case (cap_cmd.op)
              OP_HALT: begin
                aligned <= 1'b0;
                slip    <= {8{3'(SLIP_NOMINAL)}};
                state   <= C_REPLY;
              end
              OP_SET_TAP: begin
                tap_mask   <= cap_cmd.arg[8:0];
                count      <= 7'd4;
                count_zero <= (7'd4 == '0);
                state      <= C_TAP;
              end
              OP_CHECK: begin
                count      <= 7'(CHECK_CYCLES + 4);
                count_zero <= (7'(CHECK_CYCLES + 4) == '0);
                state      <= C_CHECK;
              end
              OP_LOCK: begin
                count      <= 7'(LOCK_CYCLES);
                count_zero <= (7'(LOCK_CYCLES) == '0);
                pass       <= '0;
                state      <= C_LOCK;
              end
              OP_VERIFY: begin
                count      <= 7'(VERIFY_WORDS);
                count_zero <= (7'(VERIFY_WORDS) == '0);
                state      <= C_VERIFY;
              end
              OP_SET_SLIP: begin
                slip[cap_cmd.arg[18:16]] <= cap_cmd.arg[2:0];
                state <= C_REPLY;
              end
              OP_SET_OFFSET: begin
                offset[cap_cmd.arg[17:16]] <= cap_cmd.arg[9:0];
                state <= C_REPLY;
              end
              OP_SET_IDLE_LIMIT: begin
                idle_limit      <= cap_cmd.arg[15:0];
                idle_limit_less <= cap_cmd.arg[15:0] - 1'b1;
                idle_limit_set  <= (cap_cmd.arg[15:0] != '0);
                idle_clear      <= 1'b1;
                state           <= C_REPLY;
              end
              OP_RUN: begin
                aligned    <= 1'b1;
                cause      <= '0;
                idle_clear <= 1'b1;
                state      <= C_REPLY;
              end
              OP_FLUSH: begin
                flush      <= 1'b1;
                count      <= 7'd8;
                count_zero <= (7'd8 == '0);
                state      <= C_FLUSH;
              end
              default:
                state <= C_REPLY;
            endcase
          end

        // every lane not yet at its target moves one tap together
        C_TAP:
          case (move_phase)
            2'd0: begin
              for (int lane = 0; lane < 9; lane++)
                if (tap_need[lane]) begin
                  delay_move[lane]      <= 1'b1;
                  delay_direction[lane] <= (tap_target_replica[lane] < tap[lane]);
                end
              if (tap_any)         move_phase <= 2'd1;
              else if (count_zero) state      <= C_REPLY;
              else begin
                count      <= count - 1'b1;
                count_zero <= (count == 7'd1);
              end
            end
            2'd1: begin
              for (int lane = 0; lane < 9; lane++)
                if (delay_move[lane])
                  tap[lane] <= delay_direction[lane] ? tap[lane] - 1'b1 : tap[lane] + 1'b1;
              delay_move <= '0;
              move_phase <= 2'd2;
            end
            default:
              move_phase <= 2'd0;
          endcase

        // the first cycles after a tap change still hold old bits
        C_CHECK: begin
          if (count < 7'(CHECK_CYCLES)) pass <= pass & lane_ok;
          if (count_zero) state <= C_REPLY;
          else begin
            count      <= count - 1'b1;
            count_zero <= (count == 7'd1);
          end
        end

        C_LOCK:
          if (lock_found) begin
            pass[0] <= 1'b1;
            state   <= C_REPLY;
          end else if (count_zero) begin
            state <= C_REPLY;
          end else begin
            count      <= count - 1'b1;
            count_zero <= (count == 7'd1);
          end

        C_VERIFY:
          if (field_valid) begin
            for (int lane = 0; lane < 9; lane++)
              if (field[lane] != training_bits(lane)) pass[lane] <= 1'b0;
            rotation <= rotation_now;
            if (count_zero) state <= C_REPLY;
            else begin
              count      <= count - 1'b1;
              count_zero <= (count == 7'd1);
            end
          end

        C_FLUSH:
          if (count_zero) begin
            flush <= 1'b0;
            state <= C_REPLY;
          end else begin
            count      <= count - 1'b1;
            count_zero <= (count == 7'd1);
          end

        C_REPLY:
          if (cap_status_ready) state <= C_IDLE;

        default:
          state <= C_IDLE;
      endcase
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_cap)
    if (!rst_cap && count_zero != (count == '0))
      $fatal(1, "capture_core: count_zero %0b disagrees with count %0d", count_zero, count);

  always_ff @(posedge clk_cap)
    if (!rst_cap && (idle_limit_less != idle_limit - 1'b1 || idle_limit_set != (idle_limit != '0)))
      $fatal(1, "capture_core: idle limit copies %0d, %0b disagree with the limit %0d",
             idle_limit_less, idle_limit_set, idle_limit);

  // in the cycle after a new limit, the counts still belong to the old one until idle_clear acts
  always_ff @(posedge clk_cap)
    for (int lane = 0; lane < 8; lane++)
      if (!rst_cap && !idle_clear && reached[lane] != (idle_count[lane] == idle_limit))
        $fatal(1, "capture_core: lane %0d reached flag %0b disagrees with count %0d and limit %0d",
               lane, reached[lane], idle_count[lane], idle_limit);
`endif

  // replies take the link before fault events
  assign cap_status_valid = (state == C_REPLY) || event_pending;

  always_comb begin
    cap_status.fault    = (state != C_REPLY);
    cap_status.op       = op;
    cap_status.cause    = cause;
    cap_status.pass     = pass;
    cap_status.rotation = rotation;
  end

  // signal side, reading starts at the middle of the band

  logic started;
  logic out_of_band;
  logic level_fault_sig;

  assign out_of_band = (rd_level < 5'(FIFO_LOW)) || (rd_level > 5'(FIFO_HIGH)) || !rd_valid;
  assign rd_ready    = started;

  always_ff @(posedge clk_sig or posedge rst_sig)
    if (rst_sig) begin
      started         <= 1'b0;
      sample_fault    <= 1'b1;
      level_fault_sig <= 1'b0;
    end else begin
      level_fault_sig <= started && out_of_band;
      sample_fault    <= !started || out_of_band || rd_data[0];
      if (!started)         started <= (rd_level >= 5'(FIFO_START)) && rd_valid;
      else if (out_of_band) started <= 1'b0;
    end

  always_ff @(posedge clk_sig)
    for (int core = 0; core < 4; core++)
      sample[core] <= (started && rd_valid) ? rd_data[1 + 11 * core +: 11] : '0;

  logic level_fault_sys;
  logic level_link_rst;

  // A signal reset clears the source toggle, which the system side would take as one more level
  // fault. The receiving side is therefore reset with it, so a signal reset alone keeps the
  // alignment and counts no fault.
  reset_sync level_link_reset (.clk(clk_sys), .rst_in(rst_sys | rst_sig), .rst_out(level_link_rst));

  cdc_pulse level_fault_link (
    .src_clk   (clk_sig),
    .src_rst   (rst_sig),
    .src_pulse (level_fault_sig),
    .dst_clk   (clk_sys),
    .dst_rst   (level_link_rst),
    .dst_pulse (level_fault_sys)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) level_fault <= 1'b0;
    else         level_fault <= level_fault_sys;

endmodule
