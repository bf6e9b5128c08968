module eth_rx_proc
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [47:0]  local_mac,
  input  logic [31:0]  local_ip,

  input  logic         slot_ready,
  input  logic [11:0]  slot_length,
  input  logic [25:0]  slot_ip_sum,
  input  logic [25:0]  slot_l4_sum,
  output logic         slot_release,
  output logic [9:0]   read_index,
  input  logic [15:0]  read_data,

  output logic         bridge_start,
  output logic [7:0]   bridge_opcode,
  output logic [8:0]   bridge_count,
  output logic [31:0]  bridge_address,
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_index,
  output logic         fetch_done,
  output logic [31:0]  fetch_data,
  input  logic         bridge_done,
  input  logic [7:0]   bridge_status,
  input  logic [8:0]   bridge_done_count,
  input  logic [31:0]  bridge_fail_address,
  input  logic [31:0]  bridge_read_data,

  output logic         reply_ready,
  output logic [11:0]  reply_length,
  input  logic         reply_sent,
  input  logic [9:0]   reply_read_index,
  output logic [15:0]  reply_read_data,

  output logic         dropped,
  output logic         replied
);

  typedef enum logic [3:0] {
    IDLE, HEAD, FOLD, DECIDE, PSEUDO, CLASSIFY, WAIT_BUFFER, BRIDGE, HEADER, COPY, FINISH, DROP
  } state_t;

  state_t      state;
  logic [15:0] head [27];
  logic [4:0]  head_index;
  logic        head_read;
  logic [4:0]  head_read_index;
  logic        head_capture;
  logic [26:0] head_capture_select;

  // decode of the stored header
  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [15:0] ethertype;
  logic [15:0] ip_total;
  logic [7:0]  ip_proto;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] udp_length;
  logic [7:0]  reg_opcode;
  logic [15:0] reg_count;
  logic [31:0] reg_address;

  assign dst_mac     = {head[0], head[1], head[2]};
  assign src_mac     = {head[3], head[4], head[5]};
  assign ethertype   = head[6];
  assign ip_total    = head[8];
  assign ip_proto    = head[11][7:0];
  assign src_ip      = {head[13], head[14]};
  assign dst_ip      = {head[15], head[16]};
  assign udp_length  = head[19];
  assign reg_opcode  = head[23][15:8];
  assign reg_count   = head[24];
  assign reg_address = {head[25], head[26]};

  logic is_arp;
  logic ip_ok;
  logic is_ping;
  logic is_udp;
  logic udp_checked;
  logic reg_known;
  logic reg_well_formed;

  logic [15:0] echo_checksum;
  logic [11:0] echo_length;
  logic [9:0]  echo_last;
  logic        fold_step;
  logic [16:0] ip_fold;
  logic [16:0] l4_fold;
  logic [1:0]  pseudo_step;
  logic [15:0] pseudo_sum;
  logic [15:0] pseudo_source;
  logic [15:0] pseudo_destination;
  logic [15:0] pseudo_length;
  logic [15:0] pseudo_addresses;
  logic [15:0] pseudo_rest;

  frame_kind_t   kind;
  frame_header_t header;
  logic          answer;
  logic [127:0]  answer_words;
  logic [15:0]   ip_id;
  logic          writer_start;
  logic          writer_write;
  logic [4:0]    writer_index;
  logic [15:0]   writer_data;
  logic          writer_done;

  logic [1:0]  fetch_step;
  logic [15:0] fetch_high;
  logic [9:0]  copy_index;
  logic [9:0]  copy_last;
  logic        copy_read;
  logic [9:0]  copy_read_index;
  logic        copy_write;
  logic [9:0]  copy_write_index;

  // The buffer is written only between WAIT_BUFFER, which waits for reply_ready to fall, and
  // FINISH, which sets it after the last write. The sender uses its reads only while reply_ready
  // is set, so a used read never meets a write and synthesis is told to leave out the bypass.
  (* no_rw_check *) logic [15:0] reply_mem [2 ** SLOT_WORDS_LOG2];
  logic        reply_we;
  logic [9:0]  reply_write_index;
  logic [15:0] reply_write_data;

  assign reply_we          = writer_write || copy_write;
  assign reply_write_index = writer_write ? 10'(writer_index) : copy_write_index;
  assign reply_write_data  = writer_write ? writer_data : read_data;

  // read data registered once more after the EBR, two cycles behind the index
  logic [15:0] reply_memory_data;

  always_ff @(posedge clk) begin
    if (reply_we) reply_mem[reply_write_index] <= reply_write_data;
    reply_memory_data <= reply_mem[reply_read_index];
    reply_read_data   <= reply_memory_data;
  end

  // rx buffer reads
  always_comb
    case (state)
      HEAD:    read_index = 10'(head_index);
      BRIDGE:  read_index = 10'd27 + {1'b0, fetch_index, 1'b0} + 10'(fetch_step != 2'd0);
      COPY:    read_index = copy_index;
      default: read_index = '0;
    endcase

  // a word is read high half first, and each half arrives two cycles after its index
  assign fetch_done = (state == BRIDGE) && fetch_valid && (fetch_step == 2'd3);
  assign fetch_data = {fetch_high, read_data};

  // UDP pseudo header sum as a tree of registered adds, settled three cycles after the fold
  always_ff @(posedge clk) begin
    pseudo_source      <= csum_add(head[13], head[14]);
    pseudo_destination <= csum_add(head[15], head[16]);
    pseudo_length      <= csum_add({8'd0, PROTO_UDP}, udp_length);
    pseudo_addresses   <= csum_add(pseudo_source, pseudo_destination);
    pseudo_rest        <= csum_add(pseudo_length, l4_fold[15:0]);
    pseudo_sum         <= csum_add(pseudo_addresses, pseudo_rest);
  end

  // The answer kind is registered in the last two PSEUDO cycles, so CLASSIFY loads the header
  // fields from one registered choice. The pseudo sum has settled from the second PSEUDO cycle.
  logic pseudo_ok;
  logic answer_arp;
  logic answer_ping;
  logic answer_udp;

  always_ff @(posedge clk) begin
    pseudo_ok   <= pseudo_sum == 16'hFFFF;
    answer_arp  <= is_arp;
    answer_ping <= !is_arp && ip_ok && is_ping;
    answer_udp  <= !is_arp && !is_ping && ip_ok && is_udp && (udp_checked || pseudo_ok);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (state == CLASSIFY &&
        (answer_arp != is_arp || answer_ping != (!is_arp && ip_ok && is_ping) ||
         answer_udp != (!is_arp && !(ip_ok && is_ping) && ip_ok && is_udp &&
                        (udp_checked || pseudo_sum == 16'hFFFF))))
      $fatal(1, "eth_rx_proc: answer kind not settled in CLASSIFY");
`endif

  eth_header_writer writer (
    .clk, .rst,
    .start(writer_start), .kind, .header, .answer, .answer_words, .payload_sum(16'd0),
    .write(writer_write), .write_index(writer_index), .write_data(writer_data), .done(writer_done));

  // the capture enables are decoded a cycle ahead, so each word register sees one registered bit
  always_ff @(posedge clk) begin
    head_read           <= (state == HEAD) && head_index != 5'd27;
    head_read_index     <= head_index;
    head_capture        <= head_read;
    head_capture_select <= head_read ? 27'd1 << head_read_index : '0;
    for (int i = 0; i < 27; i++)
      if (head_capture_select[i]) head[i] <= read_data;
  end

  // Header tests in two registered stages that run every cycle. The header is complete three
  // cycles before DECIDE, so both stages have settled when DECIDE takes their results.
  logic        arp_fields;
  logic        arp_target;
  logic        mac_broadcast;
  logic        mac_local;
  logic        ip_fields;
  logic        ip_local;
  logic [16:0] frame_end;
  logic [15:0] udp_expected;
  logic        ping_fields;
  logic        udp_fields;
  logic        udp_zero;
  logic [15:0] burst_length;
  logic        read_known;
  logic        write_known;
  logic        burst_known;
  logic        address_aligned;
  logic        short_arp;
  logic        short_ip;
  logic        frame_fits;
  logic        udp_length_match;
  logic        burst_length_match;

  always_ff @(posedge clk) begin
    arp_fields      <= ethertype == ETHERTYPE_ARP && head[7] == 16'h0001 && head[8] == ETHERTYPE_IPV4 &&
                       head[9] == 16'h0604 && head[10] == 16'h0001;
    arp_target      <= {head[19], head[20]} == local_ip;
    mac_broadcast   <= dst_mac == '1;
    mac_local       <= dst_mac == local_mac;
    ip_fields       <= ethertype == ETHERTYPE_IPV4 && head[7][15:8] == 8'h45 && ip_total >= 16'd28 &&
                       head[10][13:0] == 14'd0;
    ip_local        <= dst_ip == local_ip;
    frame_end       <= {1'b0, ip_total} + 17'd14;
    udp_expected    <= ip_total - 16'd20;
    ping_fields     <= ip_proto == PROTO_ICMP && head[17] == 16'h0800;
    udp_fields      <= ip_proto == PROTO_UDP && head[18] == REG_PORT && udp_length >= 16'd20;
    udp_zero        <= head[20] == 16'h0000;
    burst_length    <= 16'd20 + {reg_count[13:0], 2'b00};
    read_known      <= reg_opcode == OP_READ && reg_count == 16'd1 && udp_length == 16'd20;
    write_known     <= reg_opcode == OP_WRITE && reg_count == 16'd1 && udp_length == 16'd24;
    burst_known     <= reg_opcode == OP_BURST_WRITE && reg_count != 16'd0 && reg_count <= 16'(BURST_MAX);
    address_aligned <= reg_address[1:0] == 2'b00;
    short_arp       <= slot_length < 12'd42;
    short_ip        <= slot_length < 12'd34;

    frame_fits         <= {5'd0, slot_length} >= frame_end;
    udp_length_match   <= udp_length == udp_expected;
    burst_length_match <= udp_length == burst_length;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (state == DECIDE &&
        (frame_fits != ({5'd0, slot_length} >= {1'b0, ip_total} + 17'd14) ||
         udp_length_match != (udp_length == ip_total - 16'd20) ||
         burst_length_match != (udp_length == 16'd20 + {reg_count[13:0], 2'b00})))
      $fatal(1, "eth_rx_proc: header tests not settled in DECIDE");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= IDLE;
      head_index       <= '0;
      is_arp           <= 1'b0;
      ip_ok            <= 1'b0;
      is_ping          <= 1'b0;
      is_udp           <= 1'b0;
      udp_checked      <= 1'b0;
      reg_known        <= 1'b0;
      reg_well_formed  <= 1'b0;
      echo_checksum    <= '0;
      echo_length      <= '0;
      echo_last        <= '0;
      fold_step        <= 1'b0;
      ip_fold          <= '0;
      l4_fold          <= '0;
      pseudo_step      <= '0;
      kind             <= KIND_ARP;
      header           <= '0;
      answer           <= 1'b0;
      answer_words     <= '0;
      ip_id            <= '0;
      writer_start     <= 1'b0;
      fetch_step       <= '0;
      fetch_high       <= '0;
      copy_index       <= '0;
      copy_last        <= '0;
      copy_read        <= 1'b0;
      copy_read_index  <= '0;
      copy_write       <= 1'b0;
      copy_write_index <= '0;
      bridge_start     <= 1'b0;
      bridge_opcode    <= '0;
      bridge_count     <= '0;
      bridge_address   <= '0;
      reply_ready      <= 1'b0;
      reply_length     <= '0;
      slot_release     <= 1'b0;
      dropped          <= 1'b0;
      replied          <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      dropped      <= 1'b0;
      replied      <= 1'b0;
      writer_start <= 1'b0;
      bridge_start <= 1'b0;
      copy_read    <= 1'b0;
      copy_write   <= copy_read;

      copy_write_index <= copy_read_index;

      if (reply_sent) reply_ready <= 1'b0;

      case (state)
        IDLE:
          if (slot_ready && !slot_release) begin
            state      <= HEAD;
            head_index <= '0;
          end

        HEAD:
          if (head_index == 5'd27) begin
            if (!head_read && !head_capture) begin
              state     <= FOLD;
              fold_step <= 1'b0;
            end
          end else
            head_index <= head_index + 1'b1;

        // the buffer sums carry no end-around carry, two folds give the 16-bit sum
        FOLD: begin
          fold_step <= 1'b1;
          if (!fold_step) begin
            ip_fold <= {1'b0, slot_ip_sum[15:0]} + {7'd0, slot_ip_sum[25:16]};
            l4_fold <= {1'b0, slot_l4_sum[15:0]} + {7'd0, slot_l4_sum[25:16]};
          end else begin
            ip_fold <= {1'b0, ip_fold[15:0] + {15'd0, ip_fold[16]}};
            l4_fold <= {1'b0, l4_fold[15:0] + {15'd0, l4_fold[16]}};
            state   <= DECIDE;
          end
        end

        DECIDE: begin
          is_arp  <= !short_arp && arp_fields && arp_target && (mac_broadcast || mac_local);
          ip_ok   <= !short_ip && ip_fields && frame_fits && ip_local && mac_local &&
                     ip_fold[15:0] == 16'hFFFF;
          is_ping <= ping_fields && l4_fold[15:0] == 16'hFFFF;
          is_udp  <= udp_fields && udp_length_match;
          udp_checked <= udp_zero;
          // the UDP length covers its own 8 bytes, the 12-byte request header and the data words
          reg_known <= read_known || write_known || (burst_known && burst_length_match);
          reg_well_formed <= address_aligned;
          // echo reply checksum follows from the request one, as the type changes from 8 to 0
          echo_checksum <= ~csum_add(~head[18], 16'hF7FF);
          echo_length   <= frame_end[11:0];
          echo_last     <= 10'((ip_total + 16'd13) >> 1);
          pseudo_step   <= '0;
          state       <= PSEUDO;
        end

        PSEUDO: begin
          pseudo_step <= pseudo_step + 1'b1;
          if (pseudo_step == 2'd2) state <= CLASSIFY;
        end

        CLASSIFY: begin
          header.src_mac <= local_mac;
          header.src_ip  <= local_ip;
          header.ip_id   <= ip_id;
          answer         <= 1'b0;
          answer_words   <= '0;
          if (answer_arp) begin
            kind           <= KIND_ARP;
            header.dst_mac <= {head[11], head[12], head[13]};
            header.dst_ip  <= {head[14], head[15]};
            reply_length   <= 12'd42;
            state          <= WAIT_BUFFER;
          end else if (answer_ping) begin
            kind                 <= KIND_ICMP;
            header.dst_mac       <= src_mac;
            header.dst_ip        <= src_ip;
            header.ip_length     <= ip_total;
            header.icmp_checksum <= echo_checksum;
            reply_length         <= echo_length;
            copy_last            <= echo_last;
            state                <= WAIT_BUFFER;
          end else if (answer_udp) begin
            kind             <= KIND_UDP;
            answer           <= 1'b1;
            header.dst_mac   <= src_mac;
            header.dst_ip    <= src_ip;
            header.ip_length <= 16'd44;
            header.src_port  <= REG_PORT;
            header.dst_port  <= head[17];
            reply_length     <= 12'd58;
            answer_words     <= {head[21], head[22], reg_opcode | OP_ANSWER, STATUS_MALFORMED, 16'd0,
                                 reg_address, 32'd0};
            bridge_opcode    <= reg_opcode;
            bridge_count     <= reg_count[8:0];
            bridge_address   <= reg_address;
            state            <= WAIT_BUFFER;
          end else
            state <= DROP;
        end

        WAIT_BUFFER:
          if (!reply_ready) begin
            if (kind == KIND_UDP && reg_known && reg_well_formed) begin
              state        <= BRIDGE;
              bridge_start <= 1'b1;
              fetch_step   <= '0;
            end else begin
              state        <= HEADER;
              writer_start <= 1'b1;
            end
          end

        BRIDGE: begin
          if (fetch_valid && !bridge_start) begin
            fetch_step <= fetch_step + 1'b1;
            if (fetch_step == 2'd2) fetch_high <= read_data;
          end
          if (bridge_done) begin
            answer_words[95:0] <= {reg_opcode | OP_ANSWER, bridge_status, 7'd0, bridge_done_count,
                                   bridge_fail_address, bridge_read_data};
            state              <= HEADER;
            writer_start       <= 1'b1;
          end
        end

        HEADER:
          if (writer_done) begin
            if (kind == KIND_ICMP) begin
              state      <= COPY;
              copy_index <= 10'd19;
            end else
              state <= FINISH;
          end

        COPY: begin
          // the read issued in one cycle is written two cycles later
          copy_read       <= 1'b1;
          copy_read_index <= copy_index;
          copy_index      <= copy_index + 1'b1;
          if (copy_index == copy_last) state <= FINISH;
        end

        FINISH:
          if (!copy_read && !copy_write) begin
            state        <= IDLE;
            reply_ready  <= 1'b1;
            slot_release <= 1'b1;
            replied      <= 1'b1;
            if (kind != KIND_ARP) ip_id <= ip_id + 1'b1;
          end

        default: begin
          state        <= IDLE;
          slot_release <= 1'b1;
          dropped      <= 1'b1;
        end
      endcase
    end

endmodule
