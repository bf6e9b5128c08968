module eth_rx_buffer
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  link_word_t  in_word,

  output logic        slot_ready,
  output logic [11:0] slot_length,
  output logic [25:0] slot_ip_sum,
  output logic [25:0] slot_l4_sum,
  input  logic        slot_release,
  input  logic [9:0]  read_index,
  output logic [15:0] read_data,

  output logic        frame_stored,
  output logic        frame_bad,
  output logic        frame_overflow
);

  localparam int WORDS = 2 ** SLOT_WORDS_LOG2;

  // Each byte lane is its own 2,048 x 8 memory, one EBR deep enough for both slots, so the
  // read data leaves the EBR without a multiplexer between two halves of a deeper memory.
  // A slot is written only while it is not full and read only while it is, so a read never
  // meets a write to its address and synthesis is told to leave out the bypass.
  (* no_rw_check *) logic [7:0] mem_high [2 * WORDS];
  (* no_rw_check *) logic [7:0] mem_low [2 * WORDS];

  logic        full [2];
  logic [11:0] length [2];
  logic [25:0] ip_sum [2];
  logic [25:0] l4_sum [2];
  logic        write_slot;
  logic        read_slot;

  // drained every cycle, because the receive side has no way to wait
  assign in_ready = 1'b1;

  // input register
  logic       word_valid;
  link_word_t word;

  always_ff @(posedge clk or posedge rst)
    if (rst) word_valid <= 1'b0;
    else     word_valid <= in_valid;

  always_ff @(posedge clk) word <= in_word;

  // position, storage and the terms of both sums
  logic        active;
  logic        too_long;
  logic [10:0] index;
  logic [10:0] ip_end_word;
  logic        ip_end_odd;
  logic        accept;
  logic [10:0] word_index;

  logic        term_valid;
  logic        term_first;
  logic [15:0] ip_term;
  logic [15:0] l4_term;
  logic        commit;
  logic        commit_slot;
  logic [11:0] commit_length;

  assign word_index = word.first ? 11'd0 : index;
  assign accept     = word_valid && (word.first ? !full[write_slot] : active);

  always_ff @(posedge clk)
    if (accept && !word_index[10]) begin
      mem_high[{write_slot, word_index[9:0]}] <= word.data[15:8];
      mem_low[{write_slot, word_index[9:0]}]  <= word.data[7:0];
    end

  // The block RAM output is registered once more before it leaves, because without its
  // output register the EBR takes 4.3 ns from the clock and its readers are spread over the unit.
  // Read data follow the index by two cycles.
  logic [15:0] memory_data;

  always_ff @(posedge clk) begin
    memory_data[15:8] <= mem_high[{read_slot, read_index}];
    memory_data[7:0]  <= mem_low[{read_slot, read_index}];
    read_data         <= memory_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (accept && !word_index[10] && full[read_slot]
        && {write_slot, word_index[9:0]} == {read_slot, read_index})
      $fatal(1, "eth_rx_buffer: word of a full slot read and written in one cycle");
`endif

  // The layer 4 sum stops at the end given by the IP total length, so padding stays out. The
  // windows are compared on the index register and a first word, at index zero, is outside all
  // of them, so word.first gates the terms after the compares.
  logic ip_window;
  logic l4_window;
  logic l4_before_end;
  logic l4_at_end;

  assign ip_window     = index >= 11'd7 && index <= 11'd16;
  assign l4_window     = index >= 11'd17;
  assign l4_before_end = index < ip_end_word;
  assign l4_at_end     = index == ip_end_word && ip_end_odd;

  always_ff @(posedge clk) begin
    term_first    <= word.first;
    ip_term       <= (!word.first && ip_window) ? word.data : 16'd0;
    l4_term       <= '0;
    if (!word.first && l4_window) begin
      if (l4_before_end)  l4_term <= word.data;
      else if (l4_at_end) l4_term <= {word.data[15:8], 8'h00};
    end
    commit_slot   <= write_slot;
    commit_length <= {word_index, 1'b0} + 12'd2 - {11'd0, word.odd} - 12'd4;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_slot     <= 1'b0;
      active         <= 1'b0;
      too_long       <= 1'b0;
      index          <= '0;
      ip_end_word    <= '0;
      ip_end_odd     <= 1'b0;
      term_valid     <= 1'b0;
      commit         <= 1'b0;
      frame_bad      <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      term_valid     <= accept;
      commit         <= 1'b0;
      frame_bad      <= 1'b0;
      frame_overflow <= 1'b0;

      // a first word always restarts, dropping a frame whose end was lost
      if (word_valid && word.first) begin
        active   <= !full[write_slot];
        too_long <= 1'b0;
        if (full[write_slot]) frame_overflow <= 1'b1;
      end

      if (accept) begin
        index <= word_index + 1'b1;
        if (word_index[10]) too_long <= 1'b1;
        if (word_index == 11'd8) begin
          ip_end_word <= 11'(({1'b0, word.data} + 17'd14) >> 1);
          ip_end_odd  <= word.data[0];
        end

        if (word.last) begin
          active <= 1'b0;
          if (!word.good)
            frame_bad <= 1'b1;
          else if (too_long || word_index[10])
            frame_overflow <= 1'b1;
          else begin
            commit     <= 1'b1;
            write_slot <= !write_slot;
          end
        end
      end
    end

  // sums without end-around carry, folded by the reader
  logic [25:0] ip_acc;
  logic [25:0] l4_acc;
  logic [25:0] ip_next;
  logic [25:0] l4_next;

  assign ip_next = (term_first ? 26'd0 : ip_acc) + 26'(ip_term);
  assign l4_next = (term_first ? 26'd0 : l4_acc) + 26'(l4_term);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ip_acc <= '0;
      l4_acc <= '0;
    end else if (term_valid) begin
      ip_acc <= ip_next;
      l4_acc <= l4_next;
    end

  assign slot_ready  = full[read_slot];
  assign slot_length = length[read_slot];
  assign slot_ip_sum = ip_sum[read_slot];
  assign slot_l4_sum = l4_sum[read_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      full         <= '{default: 1'b0};
      length       <= '{default: '0};
      ip_sum       <= '{default: '0};
      l4_sum       <= '{default: '0};
      read_slot    <= 1'b0;
      frame_stored <= 1'b0;
    end else begin
      frame_stored <= commit;

      if (slot_release) begin
        full[read_slot] <= 1'b0;
        read_slot       <= !read_slot;
      end

      if (commit) begin
        full[commit_slot]   <= 1'b1;
        length[commit_slot] <= commit_length;
        ip_sum[commit_slot] <= ip_next;
        l4_sum[commit_slot] <= l4_next;
      end
    end

endmodule
