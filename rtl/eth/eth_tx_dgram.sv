module eth_tx_dgram
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  input  logic        in_last,

  input  logic        dump_enable,
  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,

  output logic        slot_ready,
  output logic [11:0] slot_length,
  input  logic        slot_sent,
  input  logic [9:0]  read_index,
  output logic [15:0] read_data,

  output logic        built,
  output logic        discarded
);

  // largest payload that fits one unfragmented datagram
  localparam int MAX_PAYLOAD = 1472;

  // A slot is written only while it is not full and read by the sender only while it is, so a
  // used read never meets a write to its word and synthesis is told to leave out the bypass.
  (* no_rw_check *) logic [15:0] mem [2 * 2 ** SLOT_WORDS_LOG2];
  logic [15:0] memory_data;
  logic        mem_we;
  logic [10:0] mem_write_index;
  logic [15:0] mem_write_data;

  logic        full [2];
  logic [11:0] length [2];
  logic        write_slot;
  logic        read_slot;

  logic        in_datagram;
  logic        discard;
  logic        building;
  logic [10:0] byte_count;
  logic [7:0]  held_byte;
  logic [25:0] payload_raw;
  logic [16:0] payload_fold;
  logic [15:0] payload_sum;
  logic [15:0] ip_id;

  logic          writer_start;
  frame_header_t header;
  logic          writer_write;
  logic [4:0]    writer_index;
  logic [15:0]   writer_data;
  logic          writer_done;

  logic        take;
  logic        skip;
  logic        dump_enable_q;
  logic        pair_done;
  logic [15:0] pair_word;
  logic        payload_we;
  logic [9:0]  payload_index;

  assign skip      = in_datagram ? discard : !dump_enable_q;
  assign take      = in_valid && in_ready;
  assign pair_done = byte_count[0] || in_last;
  assign pair_word = byte_count[0] ? {held_byte, in_data} : {in_data, 8'h00};

  assign payload_we    = take && !skip && pair_done && byte_count < 11'(MAX_PAYLOAD);
  assign payload_index = 10'd21 + 10'(byte_count >> 1);

  assign mem_we          = writer_write || payload_we;
  assign mem_write_index = writer_write ? {write_slot, 5'd0, writer_index} : {write_slot, payload_index};
  assign mem_write_data  = writer_write ? writer_data : pair_word;

  always_ff @(posedge clk) begin
    if (mem_we) mem[mem_write_index] <= mem_write_data;
    memory_data <= mem[{read_slot, read_index}];
    read_data   <= memory_data;
  end

  // the payload sum is folded in two registered steps, long before the header writer reads it
  always_ff @(posedge clk) begin
    payload_fold <= {1'b0, payload_raw[15:0]} + {7'd0, payload_raw[25:16]};
    payload_sum  <= payload_fold[15:0] + {15'd0, payload_fold[16]};
  end

  assign slot_ready  = full[read_slot];
  assign slot_length = length[read_slot];

  always_comb begin
    header           = '0;
    header.dst_mac   = host_mac;
    header.src_mac   = local_mac;
    header.src_ip    = local_ip;
    header.dst_ip    = host_ip;
    header.ip_length = 16'd28 + 16'(byte_count);
    header.ip_id     = ip_id;
    header.src_port  = DUMP_PORT;
    header.dst_port  = host_port;
  end

  // The ready is a register, because the queue unit's output buffer sits far away. It is
  // decided from the state of the next cycle, with the dump enable taken through a register
  // so that the skip decision of that cycle reads the same value.
  logic       building_next;
  logic       skip_next;
  logic       write_slot_next;
  logic       slot_full_next;

  always_comb begin
    building_next   = writer_done ? 1'b0 : (building || (take && in_last && !skip));
    skip_next       = (take ? !in_last : in_datagram) ? (take ? skip : discard) : !dump_enable;
    write_slot_next = writer_done ? !write_slot : write_slot;
    slot_full_next  = full[write_slot_next] && !(slot_sent && read_slot == write_slot_next);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_ready      <= 1'b0;
      dump_enable_q <= 1'b0;
    end else begin
      in_ready      <= !building_next && (skip_next || !slot_full_next);
      dump_enable_q <= dump_enable;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (in_ready && !(!building && (skip || !full[write_slot])))
      $fatal(1, "eth_tx_dgram: ready while the slot cannot take a byte");
`endif

  eth_header_writer writer (
    .clk, .rst,
    .start(writer_start), .kind(KIND_UDP), .header, .answer(1'b0), .answer_words(128'd0),
    .payload_sum,
    .write(writer_write), .write_index(writer_index), .write_data(writer_data), .done(writer_done));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      full         <= '{default: 1'b0};
      length       <= '{default: '0};
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      in_datagram  <= 1'b0;
      discard      <= 1'b0;
      building     <= 1'b0;
      byte_count   <= '0;
      held_byte    <= '0;
      payload_raw  <= '0;
      ip_id        <= '0;
      writer_start <= 1'b0;
      built        <= 1'b0;
      discarded    <= 1'b0;
    end else begin
      writer_start <= 1'b0;
      built        <= 1'b0;
      discarded    <= 1'b0;

      if (slot_sent) begin
        full[read_slot] <= 1'b0;
        read_slot       <= !read_slot;
      end

      // payload bytes, paired into words after the 42 header bytes
      if (take) begin
        in_datagram <= !in_last;
        discard     <= skip;
        held_byte   <= in_data;
        if (!skip) begin
          if (byte_count < 11'(MAX_PAYLOAD)) byte_count <= byte_count + 1'b1;
          if (payload_we) payload_raw <= payload_raw + 26'(pair_word);
        end
        if (in_last) begin
          if (skip) discarded <= 1'b1;
          else begin
            building     <= 1'b1;
            writer_start <= 1'b1;
          end
        end
      end

      if (writer_done) begin
        building           <= 1'b0;
        full[write_slot]   <= 1'b1;
        length[write_slot] <= 12'd42 + 12'(byte_count);
        write_slot         <= !write_slot;
        byte_count         <= '0;
        payload_raw        <= '0;
        ip_id              <= ip_id + 1'b1;
        built              <= 1'b1;
      end
    end

endmodule
