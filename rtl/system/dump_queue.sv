module dump_queue
  import ffts_pkg::*;
#(
  // ring slots, a power of two, fewer than 2,048 only in simulation builds
  parameter int QUEUE_SLOTS = 2048
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] run_number,
  input  logic        link_up,

  // record stream from the record FIFO
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_start,
  input  logic        rec_end,
  input  logic        rec_abort,
  input  logic        rec_body,
  input  logic [31:0] rec_data,

  // datagram payloads to the Ethernet transmitter
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,

  // settings and acknowledgements
  input  logic        ack_enable,
  input  logic [11:0] window,
  input  logic [31:0] ack_timeout,
  input  logic        ack_valid,
  input  logic [31:0] ack_run,
  input  logic [31:0] ack_sequence,

  // status
  output logic [31:0] write_count,
  output logic [31:0] send_count,
  output logic [31:0] ack_count,
  output logic [31:0] drops_pending,
  output logic [31:0] dropped_total,
  output logic [31:0] aborted_total,
  output logic [31:0] rejected_total,
  output logic [31:0] rewind_total,
  output logic        sender_busy,
  output logic        record_open,

  // SDRAM controller
  input  logic        mem_ready,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [23:0] mem_req_address,
  output logic [9:0]  mem_req_count,
  input  logic        mem_wr_request,
  output logic [15:0] mem_wr_data,
  input  logic        mem_write_done,
  input  logic        mem_rd_valid,
  input  logic        mem_rd_last,
  input  logic [15:0] mem_rd_data
);

  localparam int SLOTS = QUEUE_SLOTS;
  localparam logic [10:0] SLOT_MASK = 11'(SLOTS - 1);
  localparam logic [31:0] DATAGRAM_MAGIC = 32'h5346_4644;

  logic [31:0] w;
  logic [31:0] s;
  logic [31:0] a;
  logic [31:0] d;

  assign write_count   = w;
  assign send_count    = s;
  assign ack_count     = a;
  assign drops_pending = d;

  logic [11:0] used;
  logic [11:0] in_flight;

  assign used      = w[11:0] - a[11:0];
  assign in_flight = s[11:0] - a[11:0];

  // producer
  typedef enum logic [1:0] { P_IDLE, P_WRITE, P_DISCARD, P_COMMIT } producer_t;

  producer_t   producer;
  logic [11:0] word_index;
  logic        fill_page;
  logic [8:0]  fill_count;
  logic [1:0]  page_busy;
  logic [3:0]  page_row [2];
  logic [8:0]  page_words [2];
  logic [1:0]  page_last;
  logic        commit;

  logic        write_page;
  logic        take;
  logic        is_start;
  logic        is_end;
  logic        is_abort;
  logic        is_body;
  logic        space;
  logic        store;
  logic [31:0] store_data;
  logic [7:0]  fill_offset;
  logic        page_close;
  logic [1:0]  page_busy_next;
  logic        record_dropped;
  logic        start_take;
  logic        abort_take;
  logic        body_take;
  logic        discard_take;

  // The state is held one-hot and the counters keep flags of their own, so that an entry
  // reaches the page registers' enables in two levels.
  logic        in_write;
  logic        in_discard;
  logic        in_commit;
  logic        can_start;
  logic        page_free;
  logic        count_full;
  logic        index_ok;

  // The word index is kept a second time while it is below 16, so the header word compares
  // below are four bits wide.
  logic [3:0]  header_count;
  logic [11:0] header_word;

  assign header_word = {8'd0, header_count};

  // The room check is a register. A commit in the cycle before counts as taken, because W
  // grows a cycle after it, and a stale A can only hold a record back.
  always_ff @(posedge clk or posedge rst)
    if (rst) space <= 1'b0;
    else     space <= used + 12'(commit) < 12'(SLOTS);

  assign is_start = rec_start;
  assign is_end   = rec_end;
  assign is_abort = rec_abort;
  assign is_body  = rec_body;

  // nothing is taken in the first cycle after reset, so no entry is lost to a reset
  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // a start needs a free page in every state but P_COMMIT, and only P_WRITE stores other entries
  assign rec_ready   = is_start ? can_start && page_free : in_write ? is_abort || page_free : can_start;
  assign take        = rec_valid && rec_ready;
  assign record_open = producer != P_IDLE;
  assign producer    = in_write ? P_WRITE : in_discard ? P_DISCARD : in_commit ? P_COMMIT : P_IDLE;

  // entries taken, each decoded from registers alone
  assign start_take   = rec_valid && is_start && can_start && page_free;
  assign abort_take   = rec_valid && in_write && is_abort;
  assign body_take    = rec_valid && in_write && is_body && page_free;
  assign discard_take = rec_valid && in_discard && (is_end || is_abort);

  // a start opens a record in any state, so a record cut short by a signal reset is dropped
  assign store = (start_take && space) || (body_take && index_ok);

  assign fill_offset = is_start ? 8'd0 : fill_count[7:0];
  assign page_close  = body_take && index_ok && (count_full || is_end);

  always_comb begin
    page_busy_next = page_busy;
    if (page_close) page_busy_next[fill_page] = 1'b1;
    if (mem_write_done) page_busy_next[write_page] = 1'b0;
  end

  always_comb begin
    store_data = rec_data;
    if (!is_start)
      case (header_word)
        12'd2:   store_data = run_number;
        12'd3:   store_data = w;
        12'd12:  store_data = d;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_write       <= 1'b0;
      in_discard     <= 1'b0;
      in_commit      <= 1'b0;
      can_start      <= 1'b0;
      word_index     <= '0;
      header_count   <= '0;
      index_ok       <= 1'b0;
      fill_page      <= 1'b0;
      fill_count     <= '0;
      count_full     <= 1'b0;
      page_busy      <= '0;
      page_free      <= 1'b1;
      page_last      <= '0;
      page_row       <= '{default: '0};
      page_words     <= '{default: '0};
      d              <= '0;
      dropped_total  <= '0;
      aborted_total  <= '0;
      record_dropped <= 1'b0;
    end else begin
      // A start opens a record in any state but P_COMMIT, a body entry longer than a slot
      // discards the record, and only a commit leaves P_COMMIT.
      if (start_take) begin
        in_write   <= space;
        in_discard <= !space;
      end else begin
        if (abort_take || (body_take && (!index_ok || is_end))) in_write <= 1'b0;
        if (discard_take) in_discard <= 1'b0;
        else if (body_take && !index_ok) in_discard <= 1'b1;
      end
      if (commit) in_commit <= 1'b0;
      else if (body_take && index_ok && is_end) in_commit <= 1'b1;
      can_start <= in_commit ? commit : !(body_take && index_ok && is_end);

      if (start_take) begin
        word_index   <= 12'd1;
        header_count <= 4'd1;
        index_ok     <= 1'b1;
        fill_count   <= 9'd1;
        count_full   <= 1'b0;
        if (producer == P_WRITE) aborted_total <= aborted_total + 32'd1;
      end else if (abort_take || (body_take && !index_ok)) begin
        fill_count    <= '0;
        count_full    <= 1'b0;
        aborted_total <= aborted_total + 32'd1;
      end else if (body_take) begin
        word_index   <= word_index + 12'd1;
        header_count <= (header_count == '0 || header_count == 4'd15) ? 4'd0 : header_count + 4'd1;
        index_ok     <= word_index != 12'hFFF;
        fill_count   <= fill_count + 9'd1;
        count_full   <= fill_count[7:0] == 8'd254;
      end

      // The drop is counted a cycle after its start entry to keep the counters' enables off the
      // take. The next stored word 12 comes at least 11 cycles after that entry.
      record_dropped <= start_take && !space;
      if (record_dropped) begin
        d             <= d + 32'd1;
        dropped_total <= dropped_total + 32'd1;
      end

      // close the page when full or at the end entry
      if (page_close) begin
        page_row[fill_page]   <= word_index[11:8];
        page_words[fill_page] <= {1'b0, fill_offset} + 9'd1;
        page_last[fill_page]  <= is_end;
        fill_page             <= !fill_page;
        fill_count            <= '0;
        count_full            <= 1'b0;
      end

      page_busy <= page_busy_next;
      page_free <= page_close ? !page_busy[!fill_page] || (mem_write_done && write_page != fill_page)
                              : page_free || (mem_write_done && write_page == fill_page);

      if (commit) begin
        d        <= '0;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (running && (in_write + in_discard + in_commit > 2'd1 || can_start != !in_commit
                    || page_free == page_busy[fill_page] || count_full != (fill_count[7:0] == 8'd255)
                    || index_ok != (word_index != '0) || is_body != (!is_start && !is_abort)
                    || header_word != (word_index < 12'd16 ? word_index : '0)
                    || page_close != (store && (fill_offset == 8'd255 || is_end))
                    || start_take != (take && is_start)
                    || (abort_take || body_take) != (take && producer == P_WRITE && !is_start)
                    || store != (take && ((is_start && space)
                                         || (producer == P_WRITE && !is_start && !is_abort && index_ok)))))
      $fatal(1, "dump_queue: producer flags disagree with their state and counters");

  // the state as the outcome table of the producer gives it
  producer_t producer_model;
  producer_t producer_model_next;

  always_comb begin
    producer_model_next = producer_model;
    if (take && is_start) producer_model_next = space ? P_WRITE : P_DISCARD;
    else if (take && producer_model == P_WRITE) begin
      if (is_abort) producer_model_next = P_IDLE;
      else if (word_index == 12'd0) producer_model_next = P_DISCARD;
      else if (is_end) producer_model_next = P_COMMIT;
    end else if (take && producer_model == P_DISCARD && (is_end || is_abort))
      producer_model_next = P_IDLE;
    if (commit) producer_model_next = P_IDLE;
  end

  logic ready_model;

  always_comb
    case (producer_model)
      P_IDLE:    ready_model = running && (!is_start || !page_busy[fill_page]);
      P_WRITE:   ready_model = is_abort || !page_busy[fill_page];
      P_DISCARD: ready_model = !is_start || !page_busy[fill_page];
      default:   ready_model = 1'b0;
    endcase

  always_ff @(posedge clk) begin
    producer_model <= running ? producer_model_next : P_IDLE;
    if (running && (producer != producer_model || rec_ready != ready_model || (commit && !in_commit)))
      $fatal(1, "dump_queue: producer state %0d differs from the model's %0d", producer, producer_model);
  end
`endif

  // record buffer, two pages of 256 words
  // The producer writes only a free page and the writer reads only a busy one, so a read whose
  // word goes to the SDRAM never meets a write and synthesis is told to leave out the bypass.
  // The write port is registered, because the block RAM can sit away from the producer's
  // decode. The last word of a page then lands a cycle after the page is marked busy, and the
  // check below covers that cycle too.
  (* no_rw_check *) logic [31:0] record_buffer [512];
  logic [8:0]  buffer_write_address;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_word;
  logic        store_q;
  logic [8:0]  store_address_q;
  logic [31:0] store_data_q;

  assign buffer_write_address = {fill_page, fill_offset};

  always_ff @(posedge clk or posedge rst)
    if (rst) store_q <= 1'b0;
    else     store_q <= store;

  always_ff @(posedge clk) begin
    store_address_q <= buffer_write_address;
    store_data_q    <= store_data;
    if (store_q) record_buffer[store_address_q] <= store_data_q;
  end

  always_ff @(posedge clk)
    buffer_word <= record_buffer[buffer_read_address];

  // page writer
  logic       writer_active;
  logic [7:0] write_word;
  logic       write_half;
  logic       write_half_held;
  logic       write_wants;
  logic       write_grant;

  assign write_wants         = page_busy[write_page] && !writer_active;
  assign buffer_read_address = {write_page, write_word};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_page    <= 1'b0;
      writer_active <= 1'b0;
      write_word    <= '0;
      write_half    <= 1'b0;
      commit        <= 1'b0;
    end else begin
      commit <= 1'b0;
      // the word count is cleared while the writer waits, so the grant drives one enable
      if (!writer_active) begin
        write_word <= '0;
        write_half <= 1'b0;
      end
      if (write_grant) writer_active <= 1'b1;
      if (mem_wr_request) begin
        write_half <= !write_half;
        if (write_half) write_word <= write_word + 8'd1;
      end
      if (mem_write_done) begin
        writer_active <= 1'b0;
        write_page    <= !write_page;
        commit        <= page_last[write_page];
      end
    end

  always_ff @(posedge clk) begin
    write_half_held <= write_half;
    mem_wr_data     <= write_half_held ? buffer_word[15:0] : buffer_word[31:16];
  end

`ifndef SYNTHESIS
  // the word read in a cycle of mem_wr_request reaches the SDRAM two cycles later
  always_ff @(posedge clk)
    if (running && mem_wr_request && ((store && buffer_write_address == buffer_read_address) ||
                                      (store_q && store_address_q == buffer_read_address)))
      $fatal(1, "dump_queue: record buffer write meets the read of its word");
`endif

  // record lengths per slot, in words less one
  // A commit writes slot W, and the slot read in T_LENGTH is that of a record behind W and no
  // further back than A, while W - A is below the ring depth, so the two slots differ and the
  // bypass is left out.
  (* no_rw_check *) logic [11:0] length_table [2048];
  logic [11:0] length_word;
  logic [10:0] length_write_address;
  logic [10:0] length_address;

  assign length_write_address = w[10:0] & SLOT_MASK;

  always_ff @(posedge clk)
    if (commit) length_table[length_write_address] <= word_index - 12'd1;

  always_ff @(posedge clk)
    length_word <= length_table[length_address];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (running && commit && sender == T_LENGTH && length_write_address == length_address)
      $fatal(1, "dump_queue: length table write meets the read of its slot");
`endif

  // sender
  typedef enum logic [2:0] { T_IDLE, T_LENGTH, T_SIZE, T_FETCH, T_FILL, T_SEND } sender_t;

  sender_t     sender;
  logic [31:0] current;
  logic [31:0] current_next;
  logic        cancelled;
  logic [7:0]  last_words;
  logic [3:0]  fragment;
  logic [3:0]  fragment_last;
  logic [8:0]  fragment_words;
  logic [10:0] position;
  logic [10:0] position_last;
  logic        position_word_end;
  logic [3:0]  byte_lane;
  logic        in_header;
  logic [7:0]  fill_word;
  logic        fill_half;
  logic [15:0] fill_high;
  logic [7:0]  send_word;
  logic [7:0]  send_word_plus;
  logic        position_open;
  logic        read_wants;
  logic        read_grant;
  logic        link_held;
  logic        rewind;
  logic        start;
  logic        done;
  logic        tx_final;
  logic        advance;
  logic        load;

  assign length_address = current[10:0] & SLOT_MASK;
  assign sender_busy    = sender != T_IDLE;
  assign read_wants     = sender == T_FETCH;

  // The room check is registered and a send starts only after a cycle of idle, so S has not
  // grown since the check. A and W only grow and a rewind only lowers S, so a stale check can
  // only hold a send back by a cycle, never let one past the window.
  logic send_room;
  logic idle_before;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_room   <= 1'b0;
      idle_before <= 1'b0;
    end else begin
      send_room   <= w[11:0] != s[11:0] && in_flight < window;
      idle_before <= sender == T_IDLE;
    end

  assign start = sender == T_IDLE && idle_before && send_room && mem_ready && link_held && link_up
              && !rewind;

  assign fragment_words = (fragment == fragment_last) ? {1'b0, last_words} + 9'd1 : 9'd256;

  // The last-fragment compare is registered for the pointer update that follows done. The
  // fragment and its count settle at least two cycles before T_SEND.
  logic last_fragment;

  always_ff @(posedge clk) last_fragment <= fragment == fragment_last;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (sender == T_SEND && last_fragment != (fragment == fragment_last))
      $fatal(1, "dump_queue: last-fragment flag stale in T_SEND");
`endif

  assign advance = !tx_valid || tx_ready;
  assign load    = sender == T_SEND && advance && position_open;
  assign done    = tx_valid && tx_ready && tx_final;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sender         <= T_IDLE;
      current        <= '0;
      current_next   <= 32'd1;
      cancelled      <= 1'b0;
      last_words     <= '0;
      fragment       <= '0;
      fragment_last  <= '0;
      position       <= '0;
      position_last  <= '0;
      byte_lane      <= 4'b0001;
      in_header      <= 1'b1;
      fill_word      <= '0;
      fill_half      <= 1'b0;
      fill_high      <= '0;
      position_open  <= 1'b0;
    end else begin
      if (rewind && sender != T_IDLE) cancelled <= 1'b1;

      case (sender)
        T_IDLE:
          if (start) begin
            sender       <= T_LENGTH;
            current      <= s;
            current_next <= s + 32'd1;
            cancelled    <= 1'b0;
            fragment     <= '0;
          end
        T_LENGTH:
          sender <= T_SIZE;
        T_SIZE: begin
          last_words    <= length_word[7:0];
          fragment_last <= length_word[11:8];
          sender        <= T_FETCH;
        end
        T_FETCH: begin
          fill_word <= '0;
          fill_half <= 1'b0;
          if (read_grant) sender <= T_FILL;
        end
        T_FILL:
          if (mem_rd_valid) begin
            fill_half <= !fill_half;
            if (!fill_half) fill_high <= mem_rd_data;
            else fill_word <= fill_word + 8'd1;
            if (mem_rd_last) begin
              position      <= '0;
              byte_lane     <= 4'b0001;
              in_header     <= 1'b1;
              position_last <= 11'd15 + {fragment_words, 2'b00};
              position_open <= 1'b1;
              sender        <= (cancelled || rewind) ? T_IDLE : T_SEND;
            end
          end
        T_SEND:
          if (tx_valid && tx_ready && tx_last) begin
            if (last_fragment || cancelled || rewind) sender <= T_IDLE;
            else begin
              fragment <= fragment + 4'd1;
              sender   <= T_FETCH;
            end
          end
        default:
          sender <= T_IDLE;
      endcase

      if (load) begin
        position      <= position + 11'd1;
        position_open <= position != position_last;
        byte_lane     <= {byte_lane[2:0], byte_lane[3]};
        in_header     <= position < 11'd15;
      end
    end

  // the next data word follows byte 3 of a word, never in the header
  always_ff @(posedge clk or posedge rst)
    if (rst)                   position_word_end <= 1'b0;
    else if (sender != T_SEND) position_word_end <= 1'b0;
    else if (load)             position_word_end <= position[10:4] != '0 && position[1:0] == 2'd2;

  // fragment buffer
  // The buffer is filled in T_FILL and its words are sent in T_SEND, so a read whose word is
  // sent never meets a write and the bypass is left out.
  (* no_rw_check *) logic [31:0] fragment_buffer [256];
  logic [7:0]  fragment_read_address;
  logic [31:0] fragment_word;
  logic        fragment_write;

  assign fragment_write = sender == T_FILL && mem_rd_valid && fill_half;

  always_ff @(posedge clk)
    if (fragment_write) fragment_buffer[fill_word] <= {fill_high, mem_rd_data};

  // the next word's address is kept as a register, so the EBR address is a select of two
  logic send_step;

  assign send_step             = load && position_word_end;
  assign fragment_read_address = send_step ? send_word_plus : send_word;

  always_ff @(posedge clk)
    fragment_word <= fragment_buffer[fragment_read_address];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_word      <= '0;
      send_word_plus <= 8'd1;
    end else if (sender != T_SEND) begin
      send_word      <= '0;
      send_word_plus <= 8'd1;
    end else if (send_step) begin
      send_word      <= send_word_plus;
      send_word_plus <= send_word_plus + 8'd1;
    end

`ifndef SYNTHESIS
  logic fragment_collision;

  always_ff @(posedge clk) begin
    fragment_collision <= fragment_write && fill_word == fragment_read_address;
    if (running && fragment_collision && load && position >= 11'd16)
      $fatal(1, "dump_queue: fragment buffer write meets the read of a sent word");
  end
`endif

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (space && used >= 12'(SLOTS))
      $fatal(1, "dump_queue: room flag set while the ring is full");
    if (running && (byte_lane != 4'(1 << position[1:0]) || in_header != (position < 11'd16)))
      $fatal(1, "dump_queue: byte lane flags disagree with the send position");
    if (running && sender == T_SEND && position_word_end != (position[10:4] != '0 && position[1:0] == 2'd3))
      $fatal(1, "dump_queue: word end flag disagrees with the send position");
    if (running && current_next != current + 32'd1)
      $fatal(1, "dump_queue: current_next is not current + 1");
    if (sender == T_SEND && (position_open != (position <= position_last) || send_word_plus != send_word + 8'd1))
      $fatal(1, "dump_queue: send position flags stale in T_SEND");
  end
`endif

  // datagram bytes
  logic [127:0] header;
  logic [3:0]   header_index;
  logic [7:0]   header_byte;
  logic [7:0]   data_byte;

  assign header = {DATAGRAM_MAGIC, run_number, current, 12'd0, fragment, 11'd0, {1'b0, fragment_last} + 5'd1};

  // The fragment buffer's output is not registered and arrives late, so its byte is picked by a
  // one-hot lane and the header byte is registered a cycle ahead. The header does not change in
  // T_FILL or T_SEND, so in T_SEND the byte is held until a load and the late load only
  // enables the register.
  assign header_index = sender != T_SEND ? 4'd0 : position[3:0] + 4'd1;

  always_ff @(posedge clk)
    if (sender != T_SEND || load) header_byte <= header[8 * (15 - header_index) +: 8];

  assign data_byte = ({8{byte_lane[0]}} & fragment_word[31:24]) | ({8{byte_lane[1]}} & fragment_word[23:16])
                   | ({8{byte_lane[2]}} & fragment_word[15:8])  | ({8{byte_lane[3]}} & fragment_word[7:0]);

  // The last byte of a last fragment is marked as it is loaded, so the completion is a gate
  // of three registers. The sender stays in T_SEND until that byte is taken.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_last  <= 1'b0;
      tx_final <= 1'b0;
    end else if (advance) begin
      tx_valid <= load;
      tx_data  <= in_header ? header_byte : data_byte;
      tx_last  <= position == position_last;
      tx_final <= sender == T_SEND && last_fragment && position == position_last;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (running && done != (sender == T_SEND && tx_valid && tx_ready && tx_last && last_fragment))
      $fatal(1, "dump_queue: final byte flag disagrees with the sender");
    if (running && sender == T_SEND && header_byte != header[8 * (15 - position[3:0]) +: 8])
      $fatal(1, "dump_queue: registered header byte disagrees with the position");
  end
`endif

  // SDRAM requests, taken in turn
  logic prefer_read;

  always_comb begin
    mem_req_valid   = write_wants || read_wants;
    mem_req_write   = write_wants && !(read_wants && prefer_read);
    mem_req_address = mem_req_write ? {w[10:0] & SLOT_MASK, page_row[write_page], 9'd0}
                                    : {current[10:0] & SLOT_MASK, fragment, 9'd0};
    mem_req_count   = mem_req_write ? {page_words[write_page], 1'b0} : {fragment_words, 1'b0};
    write_grant     = mem_req_ready && mem_req_write;
    read_grant      = mem_req_ready && !mem_req_write;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) prefer_read <= 1'b0;
    else if (mem_req_ready) prefer_read <= mem_req_write;

  // The acknowledgement enters a register next to its range check, because the queue
  // registers that hold it sit with the bus.
  logic        ack_entry_valid;
  logic [31:0] ack_entry_run;
  logic [31:0] ack_entry_sequence;

  always_ff @(posedge clk or posedge rst)
    if (rst) ack_entry_valid <= 1'b0;
    else     ack_entry_valid <= ack_valid;

  always_ff @(posedge clk) begin
    ack_entry_run      <= ack_run;
    ack_entry_sequence <= ack_sequence;
  end

  // acknowledgement, first stage
  // The range check is made here against this cycle's A and S. If either pointer moves at the
  // end of the cycle, the check is repeated in the next one, as if the write had come a cycle later.
  logic        ack_pending;
  logic        ack_run_match;
  logic        ack_in_range;
  logic        ack_moved;
  logic [31:0] ack_held;
  logic [31:0] ack_next;
  logic [31:0] ack_source;
  logic        ack_retry;
  logic        accept;
  logic        complete;
  logic        timeout;

  assign ack_retry  = ack_pending && ack_moved;
  assign ack_source = ack_entry_valid ? ack_entry_sequence : ack_held;
  assign complete   = done && !cancelled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ack_pending   <= 1'b0;
      ack_run_match <= 1'b0;
      ack_in_range  <= 1'b0;
      ack_moved     <= 1'b0;
      ack_held      <= '0;
      ack_next      <= '0;
    end else begin
      ack_pending  <= ack_entry_valid || ack_retry;
      ack_in_range <= (ack_source - a) < {20'd0, in_flight};
      ack_moved    <= accept || complete || rewind;
      if (ack_entry_valid) begin
        ack_run_match <= ack_entry_run == run_number;
        ack_held      <= ack_entry_sequence;
        ack_next      <= ack_entry_sequence + 32'd1;
      end
    end

  // timeout and link loss
  logic [31:0] ack_timer;
  logic [31:0] ack_limit;
  logic        ack_timeout_on;

  // the limit is registered, so a new ACK_TIMEOUT takes effect a cycle after it is written
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ack_limit      <= '0;
      ack_timeout_on <= 1'b0;
    end else begin
      ack_limit      <= ack_timeout - 32'd1;
      ack_timeout_on <= ack_timeout != '0;
    end

  assign rewind = timeout || (link_held && !link_up);

  // pointers, in the order of the outcome table
  logic [31:0] a_other;
  logic [31:0] s_other;
  logic [31:0] a_next;
  logic [31:0] s_next;

  assign accept       = ack_pending && !ack_moved && ack_enable && ack_run_match && ack_in_range;
  assign a_other      = (complete && !ack_enable) ? current_next : a;
  assign s_other      = complete ? current_next : s;
  assign a_next       = accept ? ack_next : a_other;
  assign s_next       = rewind ? a_next : s_other;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      w              <= '0;
      s              <= '0;
      a              <= '0;
      link_held      <= 1'b0;
      ack_timer      <= '0;
      timeout        <= 1'b0;
      rejected_total <= '0;
      rewind_total   <= '0;
    end else begin
      a         <= a_next;
      s         <= s_next;
      link_held <= link_up;
      if (commit) w <= w + 32'd1;
      if ((ack_pending && !ack_moved && !accept) || (ack_entry_valid && ack_retry))
        rejected_total <= rejected_total + 32'd1;
      if (rewind) rewind_total <= rewind_total + 32'd1;
      // the expiry is registered for timing, so the rewind comes one cycle after it
      timeout <= 1'b0;
      if (accept || (complete && !ack_enable) || in_flight == 12'd0 || timeout) ack_timer <= '0;
      else if (ack_timeout_on && ack_timer >= ack_limit) begin
        ack_timer <= '0;
        timeout   <= 1'b1;
      end else ack_timer <= ack_timer + 32'd1;
    end

endmodule
