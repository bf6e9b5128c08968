module dump_stitch
  import ffts_pkg::*;
  import stitch_pkg::*;
#(
  parameter int RD_LATENCY      = 4,
  parameter int MEAS_RD_LATENCY = 4,
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic              clk,
  input  logic              rst,

  // frame control
  input  logic              dump_start,
  input  logic              dump_end,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  dump_desc_t        desc,

  // integrator read ports and first-frame tokens
  output logic              integ_rd_bank,
  output logic [10:0]       integ_rd_addr_a,
  output logic [10:0]       integ_rd_addr_b,
  input  logic [ACC_W-1:0]  integ_rd_data_a,
  input  logic [ACC_W-1:0]  integ_rd_data_b,
  input  logic              integ_first_a,
  input  logic              integ_first_b,
  // only first and bank of these tokens are needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_token_t      integ_token_a,
  input  frame_token_t      integ_token_b,
  /* verilator lint_on UNUSEDSIGNAL */

  // measurement read ports
  output logic              meas_rd_bank,
  output logic [8:0]        meas_rd_addr_a,
  output logic [8:0]        meas_rd_addr_b,
  input  logic [MEAS_W-1:0] meas_rd_data_a,
  input  logic [MEAS_W-1:0] meas_rd_data_b,

  // settings
  input  logic [12:0]       stitch_length,
  input  logic [15:0]       stitch_crossover,
  input  logic [15:0]       stitch_b_offset,
  input  logic [1:0]        stitch_order,
  input  logic [31:0]       gain_a,
  input  logic [31:0]       gain_b,
  input  logic [63:0][9:0]  meas_bins_a,
  input  logic [63:0][9:0]  meas_bins_b,

  output logic              record_abandoned,

  // record FIFO, system clock side
  input  logic              sys_clk,
  input  logic              sys_rst,
  output logic              rec_valid,
  input  logic              rec_ready,
  output record_tag_t       rec_tag,
  output logic [31:0]       rec_data
);

  localparam int DEPTH       = 2 ** FIFO_DEPTH_LOG2;
  localparam int READ_DELAY  = (RD_LATENCY > MEAS_RD_LATENCY) ? RD_LATENCY : MEAS_RD_LATENCY;
  localparam int FLOAT_DELAY = 11;
  localparam int MARGIN      = 8;

  // from the address register to the FIFO write register
  localparam int DEPTH_PIPE  = 1 + READ_DELAY + 1 + FLOAT_DELAY;

  localparam logic [1:0] KIND_CONST = 2'd0;
  localparam logic [1:0] KIND_INTEG = 2'd1;
  localparam logic [1:0] KIND_MEAS  = 2'd2;

  // measurement bins, copied at each dump start from the list that frame
  // control latched for the dump, into one of four places so that the next
  // two dumps cannot overwrite those being read out
  logic [1:0] start_slot;
  logic       copying;
  logic [5:0] copy_index;
  // A dump's bins are copied into a place that the readout reaches two dumps later at the
  // earliest, so a read never meets a write of its word and synthesis leaves out the bypass.
  (* no_rw_check *) logic [19:0] bin_table [256];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_slot <= 2'd3;
      copying    <= 1'b0;
      copy_index <= '0;
    end else if (dump_start) begin
      start_slot <= start_slot + 2'd1;
      copying    <= 1'b1;
      copy_index <= '0;
    end else if (copying) begin
      copy_index <= copy_index + 6'd1;
      copying    <= (copy_index != 6'd63);
    end

  // The 64-way select is split into two registered stages of eight, and the
  // first stage has its own copy of the select per group of eight entries,
  // because one select over all 1,280 bits did not route. Each group has one
  // copy per subband's list, because the two lists sit in the two halves of the
  // device and one copy for both ran 8.4 ns to the far one (full-device record).
  logic [7:0][2:0]  copy_low_a_replica;
  logic [7:0][2:0]  copy_low_b_replica;
  logic [2:0]       copy_high_1, copy_high_2;
  logic [7:0]       copy_addr_1, copy_addr_2, copy_addr_3;
  logic             copy_write_1, copy_write_2, copy_write_3;
  logic [7:0][19:0] copy_group_2;
  logic [19:0]      copy_word_3;

  always_ff @(posedge clk or posedge rst)
    if (rst) {copy_write_1, copy_write_2, copy_write_3} <= '0;
    else     {copy_write_1, copy_write_2, copy_write_3} <= {copying, copy_write_1, copy_write_2};

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      copy_low_a_replica[g] <= copy_index[2:0];
      copy_low_b_replica[g] <= copy_index[2:0];
    end
    copy_high_1  <= copy_index[5:3];
    copy_addr_1  <= {start_slot, copy_index};

    for (int g = 0; g < 8; g++)
      copy_group_2[g] <= {meas_bins_a[8*g + 32'(copy_low_a_replica[g])],
                          meas_bins_b[8*g + 32'(copy_low_b_replica[g])]};
    copy_high_2  <= copy_high_1;
    copy_addr_2  <= copy_addr_1;

    // the block RAM can sit far from the selects, so its write port is fed from registers
    copy_word_3  <= copy_group_2[copy_high_2];
    copy_addr_3  <= copy_addr_2;

    if (copy_write_3) bin_table[copy_addr_3] <= copy_word_3;
  end

  // readout settings, latched at the end of a dump's last frame
  logic [11:0] next_length;
  logic [15:0] next_crossover;
  logic [15:0] next_b_offset;
  logic [1:0]  next_order;
  logic [31:0] next_gain_a;
  logic [31:0] next_gain_b;

  always_ff @(posedge clk)
    if (dump_end) begin
      next_length    <= (stitch_length > 13'd4080) ? 12'd4080 : stitch_length[11:0];
      next_crossover <= stitch_crossover;
      next_b_offset  <= stitch_b_offset;
      next_order     <= stitch_order;
      next_gain_a    <= gain_a;
      next_gain_b    <= gain_b;
    end

  // record FIFO
  logic                     wr_valid;
  logic                     wr_ready;
  logic [33:0]              wr_data;
  logic [FIFO_DEPTH_LOG2:0] wr_level;
  logic [33:0]              rd_data;

  cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) record_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_level(wr_level),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_valid(rec_valid), .rd_ready(rec_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_data(rd_data), .rd_level()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign rec_tag  = record_tag_t'(rd_data[33:32]);
  assign rec_data = rd_data[31:0];

  // A FIFO in reset reads as not ready with both pointers cleared, while a
  // full one shows its whole depth as level, so the two can be told apart.
  logic fifo_in_reset;
  logic fifo_reset_seen;

  assign fifo_in_reset = !wr_ready && (wr_level != (FIFO_DEPTH_LOG2+1)'(DEPTH));

  // record state
  typedef enum logic [2:0] {IDLE, HEADER, SPECTRUM, MEAS_LOAD, MEAS_BIN, MEAS_WORD, DRAIN, ABORT}
    state_t;

  // The live flag reads the next state, after which yosys no longer picks a one-hot
  // encoding by itself, so the encoding is set here.
  (* fsm_encoding = "one-hot" *) state_t state;
  dump_desc_t  current;
  logic [1:0]  current_slot;
  logic [15:0] crossover;
  logic [15:0] b_offset;
  logic [1:0]  order;
  logic [31:0] current_gain_a;
  logic [31:0] current_gain_b;
  logic [6:0]  slots_a;
  logic [6:0]  slots_b;
  logic [11:0] payload_words;
  logic [31:0] abandoned;
  logic        opened;
  logic        issued_any;

  logic [3:0]  header_index;
  logic [11:0] index;
  logic signed [16:0] channel_a;
  logic signed [16:0] channel_b;
  logic        meas_subband;
  logic [5:0]  slot;
  logic [4:0]  word;
  logic [9:0]  bin;
  logic [9:0]  bin_read_a, bin_read_b;
  logic [3:0][11:0] group;
  logic [3:0][11:0] group_load;
  logic [3:0]       group_none, group_zero;

  // header words
  logic [31:0] header_word;
  logic [31:0] flags;

  assign flags = {current.chop_offset[31:18], current.chop_edge_known, current.chop_end,
                  current.chop_phase, current.chop_enable, order,
                  current.meas_saturated_b, current.meas_saturated_a,
                  current.coef_set_b, current.coef_set_a, current.meas,
                  current.pulse_missed, current.not_locked, current.fault_b,
                  current.fault_a, current.saturated_b, current.saturated_a};

  always_comb
    case (header_index)
      4'd0:    header_word = 32'h5346_4654;
      4'd1:    header_word = {8'd1, 7'd0, current.meas, 4'd0, payload_words};
      4'd4:    header_word = current.dump_number;
      4'd5:    header_word = current.seconds;
      4'd6:    header_word = current.cycles;
      4'd7:    header_word = 32'(current.frames);
      4'd8:    header_word = 32'(current.integrated_a);
      4'd9:    header_word = 32'(current.integrated_b);
      4'd10:   header_word = flags;
      4'd11:   header_word = {current.generation_a, current.generation_b};
      4'd13:   header_word = abandoned;
      4'd14:   header_word = {crossover, b_offset};
      4'd15:   header_word = {current.chop_offset[17:9], current.meas_count_b,
                              current.chop_offset[8:0], current.meas_count_a};
      default: header_word = 32'd0;
    endcase

  // The header word is registered, and a header word is issued only once the
  // register holds the word of the current index, so header words go out at
  // most every second cycle.
  logic [31:0] header_word_q;
  logic [3:0]  header_index_q;
  logic        header_state_q;
  logic        header_valid;

  always_ff @(posedge clk) begin
    header_word_q  <= header_word;
    header_index_q <= header_index;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) header_state_q <= 1'b0;
    else     header_state_q <= (state == HEADER);

  assign header_valid = header_state_q && (header_index_q == header_index);

  // word issue
  logic [FIFO_DEPTH_LOG2:0] level_q;
  logic [5:0]               in_flight;
  logic                     wr_word;
  logic                     room;
  logic                     reclaimed;
  logic                     can_issue;

  assign can_issue = room && !fifo_reset_seen;

  // Both abort causes are registered to keep them off the counter resets.
  // Words read after a reclaim are dropped with the rest of the record, and
  // a FIFO reset lasts at least three cycles, so neither can be missed.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reclaimed       <= 1'b0;
      fifo_reset_seen <= 1'b0;
    end else begin
      reclaimed       <= (integ_first_a && integ_token_a.first && integ_token_a.bank == current.bank)
                      || (integ_first_b && integ_token_b.first && integ_token_b.bank == current.bank);
      fifo_reset_seen <= fifo_in_reset;
    end

  logic        issue;
  record_tag_t issue_tag;
  logic [1:0]  issue_kind;
  logic        issue_subband;
  logic        issue_low;
  logic [31:0] issue_value;
  logic [10:0] issue_addr;
  logic [8:0]  issue_meas_addr;

  logic        spectrum_b;
  logic [10:0] spectrum_addr;
  logic        last_payload;
  logic [11:0] payload_last;
  logic        last_slot;
  logic [1:0]  group_select;

  // subband and channel tests of the next index, registered with the counters
  logic signed [16:0] next_a, next_b;
  logic               range_a, range_b, zero_a, zero_b;

  always_comb begin
    if (state == HEADER) begin
      next_a = order[0] ? 17'sd2047 : 17'sd0;
      next_b = order[1] ? 17'sd2047 + $signed({1'b0, b_offset}) : -$signed({1'b0, b_offset});
    end else if (issue && state == SPECTRUM) begin
      next_a = order[0] ? channel_a - 17'sd1 : channel_a + 17'sd1;
      next_b = order[1] ? channel_b - 17'sd1 : channel_b + 17'sd1;
    end else begin
      next_a = channel_a;
      next_b = channel_b;
    end
  end

  always_ff @(posedge clk) begin
    channel_a <= next_a;
    channel_b <= next_b;
    range_a   <= !next_a[16] && next_a[15:11] == '0;
    range_b   <= !next_b[16] && next_b[15:11] == '0;
    zero_a    <= next_a[9:0] == '0;
    zero_b    <= next_b[9:0] == '0;
    if (state == HEADER)                 spectrum_b <= (crossover == '0);
    else if (issue && state == SPECTRUM) spectrum_b <= ({4'd0, index} + 16'd1 >= crossover);
  end

  assign spectrum_addr = spectrum_b ? channel_b[10:0] : channel_a[10:0];
  assign group_select     = word[1:0] - 2'd1;
  assign last_payload     = (state == SPECTRUM) ? (index == payload_last)
                          : (word == 5'd20 && last_slot && (meas_subband || slots_b == 7'd0));

  always_comb begin
    issue           = 1'b0;
    issue_tag       = TAG_DATA;
    issue_kind      = KIND_CONST;
    issue_subband   = 1'b0;
    issue_low       = 1'b0;
    issue_value     = '0;
    issue_addr      = '0;
    issue_meas_addr = '0;

    case (state)
      HEADER: begin
        issue       = can_issue && header_valid;
        issue_value = header_word_q;
        if (header_index == 4'd0)                              issue_tag = TAG_START;
        else if (header_index == 4'd15 && payload_words == '0) issue_tag = TAG_END;
      end

      SPECTRUM: begin
        issue         = can_issue;
        issue_subband = spectrum_b;
        issue_addr    = spectrum_addr;
        if (last_payload) issue_tag = TAG_END;
        if (!(spectrum_b ? range_b : range_a))    issue_value = NAN_NO_DATA;
        else if (spectrum_b ? zero_b : zero_a)    issue_value = NAN_FLAGGED;
        else                                                      issue_kind  = KIND_INTEG;
      end

      MEAS_WORD: begin
        issue         = can_issue;
        issue_subband = meas_subband;
        if (last_payload) issue_tag = TAG_END;
        if (word == 5'd0) begin
          issue_value = 32'(bin);
        end else if (word <= 5'd16) begin
          issue_kind      = KIND_MEAS;
          issue_low       = !word[0];
          issue_meas_addr = {slot, 3'(5'(word - 5'd1) >> 1)};
        end else begin
          issue_addr = group[group_select][10:0];
          if (group_none[group_select])        issue_value = NAN_NO_DATA;
          else if (group_zero[group_select])   issue_value = NAN_FLAGGED;
          else                                 issue_kind  = KIND_INTEG;
        end
      end

      default: ;
    endcase
  end

  // record sequencing, a record is live until its end entry is in the FIFO
  state_t state_next;
  logic   ended;
  logic   end_now;
  logic   end_next;
  logic   ended_next;
  logic   live;
  logic   abort_now;
  logic   restart;
  logic   flush;

  // wr_ready is left out to keep the FIFO level off this path. Pacing keeps
  // the FIFO from refusing a word, except in the first cycle of a system
  // reset, which empties the queue and takes the record with it anyway.
  assign end_now    = wr_valid && wr_data[33:32] == TAG_END;
  assign ended_next = state != IDLE && (ended || end_now);

  // live is registered from the next state and the next FIFO entry, so the
  // flush decode is one LUT ahead of the counter resets
  assign abort_now = live && reclaimed;
  assign restart   = live && !reclaimed && fifo_reset_seen && issued_any;
  assign flush     = abort_now || restart;

  assign desc_ready = (state == IDLE);

  always_comb begin
    state_next = state;
    if (abort_now)
      state_next = ABORT;
    else if (restart)
      // the system side reset emptied the FIFO, so the record starts again
      state_next = HEADER;
    else
      case (state)
        IDLE:
          if (desc_valid) state_next = HEADER;

        HEADER:
          if (issue && header_index == 4'd15)
            state_next = (payload_words == '0) ? DRAIN : current.meas ? MEAS_LOAD : SPECTRUM;

        SPECTRUM:
          if (issue && last_payload) state_next = DRAIN;

        MEAS_LOAD:
          state_next = MEAS_BIN;

        MEAS_BIN:
          state_next = MEAS_WORD;

        MEAS_WORD:
          if (issue && word == 5'd20) state_next = last_payload ? DRAIN : MEAS_LOAD;

        DRAIN:
          if (in_flight == '0 && !wr_valid) state_next = IDLE;

        ABORT:
          if (!opened || (wr_valid && wr_ready)) state_next = IDLE;

        default: state_next = IDLE;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= IDLE;
      live             <= 1'b0;
      abandoned        <= '0;
      opened           <= 1'b0;
      issued_any       <= 1'b0;
      ended            <= 1'b0;
      record_abandoned <= 1'b0;
    end else begin
      state            <= state_next;
      live             <= state_next == HEADER || state_next == SPECTRUM || state_next == MEAS_LOAD
                       || state_next == MEAS_BIN || state_next == MEAS_WORD
                       || (state_next == DRAIN && !ended_next && !end_next);
      ended            <= ended_next;
      record_abandoned <= abort_now;

      if (fifo_reset_seen) opened <= 1'b0;
      if (issue) issued_any <= 1'b1;

      if (abort_now) begin
        abandoned <= abandoned + 32'd1;
      end else if (restart) begin
        issued_any <= 1'b0;
      end else if (state == DRAIN && in_flight == '0 && !wr_valid) begin
        abandoned  <= '0;
        issued_any <= 1'b0;
      end else if (state == ABORT && (!opened || (wr_valid && wr_ready))) begin
        opened     <= 1'b0;
        issued_any <= 1'b0;
      end

      if (wr_valid && wr_ready && wr_data[33:32] == TAG_START) opened <= 1'b1;
      if (wr_valid && wr_ready && wr_data[33:32] == TAG_END)   opened <= 1'b0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (live != (state == HEADER || state == SPECTRUM || state == MEAS_LOAD
                 || state == MEAS_BIN || state == MEAS_WORD
                 || (state == DRAIN && !ended && !end_now)))
      $fatal(1, "dump_stitch: registered live flag out of step with the record state");
`endif

  // counters of the record, slot counts are zero in the descriptor of a spectrum dump
  logic [6:0]  desc_count_a, desc_count_b;
  logic [11:0] meas_words;

  assign desc_count_a = desc.meas_count_a;
  assign desc_count_b = desc.meas_count_b;
  assign meas_words   = 12'({desc_count_a, 4'd0}) + 12'({desc_count_a, 2'd0}) + 12'(desc_count_a)
                      + 12'({desc_count_b, 4'd0}) + 12'({desc_count_b, 2'd0}) + 12'(desc_count_b);
  assign slots_a      = current.meas_count_a;
  assign slots_b      = current.meas_count_b;

  // the bin of a slot is read in its load cycle and copied out of the EBR in the next
  always_ff @(posedge clk) begin
    {bin_read_a, bin_read_b} <= bin_table[{current_slot, slot}];
    if (state == MEAS_BIN) bin <= meas_subband ? bin_read_b : bin_read_a;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (state == MEAS_LOAD && copy_write_3 && copy_addr_3 == {current_slot, slot})
      $fatal(1, "dump_stitch: bin table word read and written in one cycle");
`endif

  always_ff @(posedge clk) begin
    if (state == IDLE && desc_valid) begin
      current        <= desc;
      current_slot   <= desc.dump_number[1:0];
      crossover      <= next_crossover;
      b_offset       <= next_b_offset;
      order          <= next_order;
      current_gain_a <= next_gain_a;
      current_gain_b <= next_gain_b;
      payload_words  <= desc.meas ? meas_words : next_length;
    end

    if (state == IDLE || flush) header_index <= '0;
    else if (issue)             header_index <= header_index + 4'd1;

    // payload counters start in the header, after the settings are taken
    if (state == HEADER || flush) begin
      index        <= '0;
      meas_subband <= (slots_a == '0);
      slot         <= '0;
      word         <= '0;
    end else if (issue) begin
      if (state == SPECTRUM) begin
        index     <= index + 12'd1;
      end
      if (state == MEAS_WORD) begin
        word <= (word == 5'd20) ? 5'd0 : word + 5'd1;
        if (word == 5'd20) begin
          if (last_slot) begin
            slot         <= '0;
            meas_subband <= 1'b1;
          end else begin
            slot <= slot + 6'd1;
          end
        end
      end
    end

    // compares for the end of the payload, made ahead of the words
    payload_last <= payload_words - 12'd1;
    if (state == MEAS_LOAD) last_slot <= (7'(slot) == (meas_subband ? slots_b : slots_a) - 7'd1);

    // the channel tests are registered with the group, to keep the compares off the word select
    if (state == MEAS_WORD && word == 5'd0)
      for (int k = 0; k < 4; k++) begin
        group[k]      <= group_load[k];
        group_none[k] <= group_load[k][11];
        group_zero[k] <= group_load[k][9:0] == '0;
      end
  end

  assign group_load = {12'd2048 - {2'b00, bin}, 12'd1024 - {2'b00, bin},
                       12'd1024 + {2'b00, bin}, {2'b00, bin}};

  // read addresses
  always_ff @(posedge clk) begin
    integ_rd_bank <= current.bank;
    meas_rd_bank  <= current.bank;
    if (issue) begin
      integ_rd_addr_a <= issue_addr;
      integ_rd_addr_b <= issue_addr;
      meas_rd_addr_a  <= issue_meas_addr;
      meas_rd_addr_b  <= issue_meas_addr;
    end
  end

  // credit for FIFO space, from a level and a word count that are a cycle
  // or two old, so a margin of a few words keeps a write from ever waiting
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level_q   <= '0;
      in_flight <= '0;
      room      <= 1'b0;
    end else begin
      level_q <= wr_level;
      room    <= (32'(level_q) + 32'(in_flight)) < 32'(DEPTH - MARGIN);
      if (flush) in_flight <= '0;
      else       in_flight <= in_flight + 6'(issue) - 6'(wr_word);
    end

  // word pipeline
  logic [DEPTH_PIPE-1:0]          pipe_valid;
  record_tag_t [DEPTH_PIPE-1:0]   pipe_tag;
  logic [DEPTH_PIPE-1:0][1:0]     pipe_kind;
  logic [DEPTH_PIPE-1:0]          pipe_subband;
  logic [DEPTH_PIPE-1:0]          pipe_low;
  logic [DEPTH_PIPE-1:0][31:0]    pipe_value;

  localparam int AT_DATA = READ_DELAY;
  localparam int AT_LAST = DEPTH_PIPE - 1;

  always_ff @(posedge clk or posedge rst)
    if (rst)        pipe_valid <= '0;
    else if (flush) pipe_valid <= '0;
    else            pipe_valid <= {pipe_valid[DEPTH_PIPE-2:0], issue};

  // read data aligned to the longer read latency
  logic [ACC_W-1:0]  integ_data_a, integ_data_b;
  logic [MEAS_W-1:0] meas_data_a, meas_data_b;

  stitch_delay #(.WIDTH(2*ACC_W), .STAGES(READ_DELAY - RD_LATENCY)) integ_align (
    .clk, .in_data({integ_rd_data_a, integ_rd_data_b}), .out_data({integ_data_a, integ_data_b}));

  stitch_delay #(.WIDTH(2*MEAS_W), .STAGES(READ_DELAY - MEAS_RD_LATENCY)) meas_align (
    .clk, .in_data({meas_rd_data_a, meas_rd_data_b}), .out_data({meas_data_a, meas_data_b}));

  logic [ACC_W-1:0] convert_word;
  logic [31:0]      convert_gain;
  logic [31:0]      single;

  always_ff @(posedge clk) begin
    pipe_tag[0]     <= issue_tag;
    pipe_kind[0]    <= issue_kind;
    pipe_subband[0] <= issue_subband;
    pipe_low[0]     <= issue_low;
    pipe_value[0]   <= issue_value;
    for (int i = 1; i < DEPTH_PIPE; i++) begin
      pipe_tag[i]     <= pipe_tag[i-1];
      pipe_kind[i]    <= pipe_kind[i-1];
      pipe_subband[i] <= pipe_subband[i-1];
      pipe_low[i]     <= pipe_low[i-1];
      pipe_value[i]   <= pipe_value[i-1];
    end

    // capture the read data
    convert_word <= pipe_subband[AT_DATA] ? integ_data_b : integ_data_a;
    convert_gain <= pipe_subband[AT_DATA] ? current_gain_b : current_gain_a;
    if (pipe_kind[AT_DATA] == KIND_MEAS) begin
      if (pipe_subband[AT_DATA])
        pipe_value[AT_DATA+1] <= pipe_low[AT_DATA] ? meas_data_b[31:0] : meas_data_b[63:32];
      else
        pipe_value[AT_DATA+1] <= pipe_low[AT_DATA] ? meas_data_a[31:0] : meas_data_a[63:32];
    end
  end

  float_scale convert (.clk, .in_word(convert_word), .in_gain(convert_gain), .out_single(single));

  // FIFO write, a pipeline word or the abort entry
  assign end_next = state != ABORT && pipe_valid[AT_LAST] && !flush && pipe_tag[AT_LAST] == TAG_END;

  // in_flight counts issued words until they are offered to the FIFO, taken or
  // not, so neither the abort entry nor a word refused in a FIFO reset unbalances it
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_valid <= 1'b0;
      wr_word  <= 1'b0;
    end else begin
      wr_valid <= (pipe_valid[AT_LAST] && !flush)
               || (state == ABORT && opened && !(wr_valid && wr_ready) && !fifo_reset_seen);
      wr_word  <= pipe_valid[AT_LAST] && !flush;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (32'(in_flight) != $countones(pipe_valid) + 32'(wr_word))
      $fatal(1, "dump_stitch: %0d words counted in flight, %0d in the pipeline", in_flight,
             $countones(pipe_valid) + 32'(wr_word));
`endif

  always_ff @(posedge clk)
    if (state == ABORT)
      wr_data <= {TAG_ABORT, current.dump_number};
    else
      wr_data <= {pipe_tag[AT_LAST],
                  (pipe_kind[AT_LAST] == KIND_INTEG) ? single : pipe_value[AT_LAST]};

endmodule
