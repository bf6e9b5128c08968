module eth_tx_send
  import eth_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reply_ready,
  input  logic [11:0] reply_length,
  output logic        reply_sent,
  input  logic [15:0] reply_read_data,

  input  logic        dgram_ready,
  input  logic [11:0] dgram_length,
  output logic        dgram_sent,
  input  logic [15:0] dgram_read_data,

  output logic [9:0]  read_index,

  output logic                     out_valid,
  input  logic                     out_ready,
  input  logic [FIFO_DEPTH_LOG2:0] out_level,
  output link_word_t               out_word
);

  localparam int DEPTH = 2 ** FIFO_DEPTH_LOG2;

  logic        sending;
  logic        from_dgram;
  logic        length_odd;
  logic [10:0] last_index;
  logic [10:0] issue_index;
  logic        issue;
  logic        reading;
  logic [10:0] reading_index;
  logic        in_flight;
  logic [10:0] flight_index;
  logic        issue_open;
  logic [FIFO_DEPTH_LOG2:0] room_limit;
  logic [FIFO_DEPTH_LOG2:0] room_base;

  // Both buffers register their EBR output once more, so read data follow the index by two
  // cycles. A read is issued only when the fifo has room for it and the three words on their way.
  // The index compare and the room left beside the words on their way are registered a cycle
  // ahead, so out_level and out_ready meet one compare and a gate.
  assign issue = sending && issue_open && out_ready && out_level < room_limit;
  assign read_index = issue_index[9:0];

  // the room limit holds only while the words on their way fit in the fifo
  initial assert (FIFO_DEPTH_LOG2 >= 2) else $fatal(1, "eth_tx_send: fifo of at least four words");

  assign room_base = (FIFO_DEPTH_LOG2 + 1)'(DEPTH) - (FIFO_DEPTH_LOG2 + 1)'(reading)
                     - (FIFO_DEPTH_LOG2 + 1)'(in_flight);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issue_open <= 1'b1;
      room_limit <= (FIFO_DEPTH_LOG2 + 1)'(DEPTH);
    end else begin
      if (!sending && !reply_sent && !dgram_sent && (reply_ready || dgram_ready))
        issue_open <= 1'b1;
      else if (issue)
        issue_open <= issue_index + 11'd1 <= last_index;
      room_limit <= issue ? room_base - 1'b1 : room_base;
    end

`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen) begin
      if (issue_open != (issue_index <= last_index))
        $fatal(1, "eth_tx_send: registered index compare disagrees with the index");
      if (room_limit != (FIFO_DEPTH_LOG2 + 1)'(DEPTH) - (FIFO_DEPTH_LOG2 + 1)'(reading)
                        - (FIFO_DEPTH_LOG2 + 1)'(in_flight) - (FIFO_DEPTH_LOG2 + 1)'(out_valid))
        $fatal(1, "eth_tx_send: registered room disagrees with the words on their way");
    end
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sending       <= 1'b0;
      from_dgram    <= 1'b0;
      length_odd    <= 1'b0;
      last_index    <= '0;
      issue_index   <= '0;
      reading       <= 1'b0;
      reading_index <= '0;
      in_flight     <= 1'b0;
      flight_index  <= '0;
      reply_sent    <= 1'b0;
      dgram_sent    <= 1'b0;
      out_valid     <= 1'b0;
      out_word      <= '0;
    end else begin
      reply_sent <= 1'b0;
      dgram_sent <= 1'b0;
      out_valid  <= 1'b0;

      // answers go ahead of dump datagrams
      if (!sending && !reply_sent && !dgram_sent) begin
        if (reply_ready || dgram_ready) begin
          sending     <= 1'b1;
          from_dgram  <= !reply_ready;
          length_odd  <= reply_ready ? reply_length[0] : dgram_length[0];
          last_index  <= 11'(((reply_ready ? reply_length : dgram_length) + 12'd1) >> 1) - 11'd1;
          issue_index <= '0;
        end
      end

      reading       <= issue;
      reading_index <= issue_index;
      in_flight     <= reading;
      flight_index  <= reading_index;
      if (issue) issue_index <= issue_index + 1'b1;

      if (in_flight) begin
        out_valid <= 1'b1;
        out_word  <= '{first: flight_index == '0,
                       last:  flight_index == last_index,
                       odd:   flight_index == last_index && length_odd,
                       good:  1'b1,
                       data:  from_dgram ? dgram_read_data : reply_read_data};
        if (flight_index == last_index) begin
          sending    <= 1'b0;
          reply_sent <= !from_dgram;
          dgram_sent <= from_dgram;
        end
      end
    end

endmodule
