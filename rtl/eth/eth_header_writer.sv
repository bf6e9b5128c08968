module eth_header_writer
  import eth_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  input  frame_kind_t   kind,
  input  frame_header_t header,
  input  logic          answer,
  input  logic [127:0]  answer_words,
  input  logic [15:0]   payload_sum,

  output logic          write,
  output logic [4:0]    write_index,
  output logic [15:0]   write_data,
  output logic          done
);

  typedef enum logic [1:0] {IDLE, SUM_IP, SUM_L4, WRITE} state_t;

  (* fsm_encoding = "none" *) state_t state;
  logic [4:0]  index;
  logic [4:0]  last_index;
  logic        issue;
  logic [15:0] sum;
  logic [15:0] ip_checksum;
  logic [15:0] udp_checksum;
  logic [15:0] udp_length;
  logic [15:0] l4_part;
  logic [15:0] l4_init;

  // length and pseudo header terms settle in these registers during the IP header pass
  always_ff @(posedge clk) begin
    udp_length <= header.ip_length - 16'd20;
    l4_part    <= csum_add({8'd0, PROTO_UDP}, udp_length);
    l4_init    <= csum_add(payload_sum, l4_part);
  end

  // Header words in four groups of eight, so the word select is split over two register
  // stages. The word index is kept a second time as one-hot selects, one for ARP and one for
  // IP frames, so each group is an and-or of registered selects and settled fields.
  logic [15:0] arp_word [21];
  logic [15:0] ip_word [29];
  logic [20:0] arp_select;
  logic [28:0] ip_select;
  logic        icmp;
  logic        udp;

  always_comb begin
    arp_word = '{
      header.dst_mac[47:32], header.dst_mac[31:16], header.dst_mac[15:0],
      header.src_mac[47:32], header.src_mac[31:16], header.src_mac[15:0],
      ETHERTYPE_ARP, 16'h0001, ETHERTYPE_IPV4, 16'h0604, 16'h0002,
      header.src_mac[47:32], header.src_mac[31:16], header.src_mac[15:0],
      header.src_ip[31:16], header.src_ip[15:0],
      header.dst_mac[47:32], header.dst_mac[31:16], header.dst_mac[15:0],
      header.dst_ip[31:16], header.dst_ip[15:0]};
    ip_word = '{
      header.dst_mac[47:32], header.dst_mac[31:16], header.dst_mac[15:0],
      header.src_mac[47:32], header.src_mac[31:16], header.src_mac[15:0],
      ETHERTYPE_IPV4, 16'h4500,
      header.ip_length, header.ip_id, 16'h4000, {IP_TTL, icmp ? PROTO_ICMP : PROTO_UDP},
      ip_checksum, header.src_ip[31:16], header.src_ip[15:0], header.dst_ip[31:16],
      header.dst_ip[15:0], icmp ? 16'h0000 : header.src_port,
      icmp ? header.icmp_checksum : header.dst_port, udp_length, udp_checksum,
      answer_words[127:112], answer_words[111:96], answer_words[95:80],
      answer_words[79:64], answer_words[63:48], answer_words[47:32], answer_words[31:16],
      answer_words[15:0]};
  end

  logic [15:0] group [4];

  always_comb begin
    group = '{default: 16'h0000};
    for (int i = 0; i < 21; i++)
      group[i / 8] |= {16{arp_select[i]}} & arp_word[i];
    for (int i = 0; i < 29; i++)
      group[i / 8] |= {16{ip_select[i]}} & ip_word[i];
  end

  logic        stage_valid;
  logic [4:0]  stage_index;
  logic [15:0] stage_group [4];
  logic        word_valid;
  logic [4:0]  word_index;
  logic        word_last;
  logic [15:0] word;

  always_ff @(posedge clk) begin
    stage_index <= index;
    stage_group <= group;
    word_index  <= stage_index;
    word_last   <= stage_index == last_index;
    word        <= stage_group[stage_index[4:3]];
  end

  assign write       = word_valid && state == WRITE;
  assign write_index = word_index;
  assign write_data  = word;

  // A pass is decided in one cycle and loaded in the next, from registers, and the issue flag
  // is set by the load and cleared after the last index. So neither the pass decision nor the
  // index compare drives the 56 enables of the index and the selects.
  logic       drained;
  logic       load;
  logic [4:0] load_index;
  logic [4:0] load_last;
  logic       load_arp;
  logic       load_ip_header;
  logic       load_l4_header;
  logic       load_ip_frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      issue          <= 1'b0;
      drained        <= 1'b1;
      load           <= 1'b0;
      load_index     <= '0;
      load_last      <= '0;
      load_arp       <= 1'b0;
      load_ip_header <= 1'b0;
      load_l4_header <= 1'b0;
      load_ip_frame  <= 1'b0;
      index          <= '0;
      last_index     <= '0;
      arp_select     <= '0;
      ip_select      <= '0;
      icmp           <= 1'b0;
      udp            <= 1'b0;
      stage_valid    <= 1'b0;
      word_valid     <= 1'b0;
      sum            <= '0;
      ip_checksum    <= '0;
      udp_checksum   <= '0;
      done           <= 1'b0;
    end else begin
      done        <= 1'b0;
      load        <= 1'b0;
      stage_valid <= issue;
      word_valid  <= stage_valid;
      drained     <= !issue && !stage_valid && !load;
      if (issue) begin
        issue      <= index != last_index;
        index      <= index + 1'b1;
        arp_select <= arp_select << 1;
        ip_select  <= ip_select << 1;
      end

      if (load) begin
        issue      <= 1'b1;
        index      <= load_index;
        last_index <= load_last;
        arp_select <= {20'd0, load_arp};
        ip_select  <= {15'd0, load_l4_header, 5'd0, load_ip_header, 6'd0, load_ip_frame};
      end

      // a pass ends when its last word has left the pipeline
      case (state)
        IDLE:
          if (start) begin
            ip_checksum    <= '0;
            udp_checksum   <= '0;
            sum            <= '0;
            icmp           <= kind == KIND_ICMP;
            udp            <= kind == KIND_UDP;
            drained        <= 1'b0;
            load           <= 1'b1;
            load_arp       <= kind == KIND_ARP;
            load_ip_header <= kind != KIND_ARP;
            load_l4_header <= 1'b0;
            load_ip_frame  <= 1'b0;
            if (kind == KIND_ARP) begin
              state      <= WRITE;
              load_index <= 5'd0;
              load_last  <= 5'd20;
            end else begin
              state      <= SUM_IP;
              load_index <= 5'd7;
              load_last  <= 5'd16;
            end
          end

        SUM_IP: begin
          if (word_valid) sum <= csum_add(sum, word);
          if (drained) begin
            ip_checksum    <= ~sum;
            drained        <= 1'b0;
            load           <= 1'b1;
            load_arp       <= 1'b0;
            load_ip_header <= 1'b0;
            load_l4_header <= udp;
            load_ip_frame  <= !udp;
            if (udp) begin
              state      <= SUM_L4;
              load_index <= 5'd13;
              load_last  <= answer ? 5'd28 : 5'd20;
              sum        <= l4_init;
            end else begin
              state      <= WRITE;
              load_index <= 5'd0;
              load_last  <= 5'd18;
            end
          end
        end

        SUM_L4: begin
          if (word_valid) sum <= csum_add(sum, word);
          if (drained) begin
            udp_checksum   <= (sum == 16'hFFFF) ? 16'hFFFF : ~sum;
            drained        <= 1'b0;
            load           <= 1'b1;
            load_l4_header <= 1'b0;
            load_ip_frame  <= 1'b1;
            load_index     <= 5'd0;
            load_last      <= last_index;
            state          <= WRITE;
          end
        end

        default:
          if (word_valid && word_last) begin
            state <= IDLE;
            done  <= 1'b1;
          end
      endcase
    end

endmodule
