module eth_sys
  import eth_pkg::*;
#(
  parameter logic [4:0]  PHY_ADDRESS       = 5'd0,
  parameter int          MDIO_HALF_PERIOD  = 20,
  parameter int          POLL_CYCLES       = 100_000,
  parameter logic [47:0] DEFAULT_MAC       = 48'h02_53_46_46_54_01,
  parameter logic [31:0] DEFAULT_IP        = 32'hC0A8_010A
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  link_word_t  rx_word,

  output logic        tx_fifo_valid,
  input  logic        tx_fifo_ready,
  input  logic [4:0]  tx_fifo_level,
  output link_word_t  tx_fifo_word,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [31:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  input  logic        regs_valid,
  input  logic        regs_write,
  input  logic [31:0] regs_addr,
  input  logic [31:0] regs_wdata,
  output logic        regs_ready,
  output logic [31:0] regs_rdata,
  output logic        regs_error,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,

  input  logic        underrun,
  output logic        link_up
);

  logic        dump_enable;
  logic [47:0] local_mac;
  logic [31:0] local_ip;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic        phy_link;
  logic [15:0] phy_gstat;

  // receive buffer to frame processing
  logic        slot_ready;
  logic [11:0] slot_length;
  logic [25:0] slot_ip_sum;
  logic [25:0] slot_l4_sum;
  logic        slot_release;
  logic [9:0]  rx_read_index;
  logic [15:0] rx_read_data;
  logic        frame_stored;
  logic        frame_bad;
  logic        frame_overflow;

  eth_rx_buffer rx_buffer (
    .clk, .rst,
    .in_valid(rx_valid), .in_ready(rx_ready), .in_word(rx_word),
    .slot_ready, .slot_length, .slot_ip_sum, .slot_l4_sum, .slot_release,
    .read_index(rx_read_index), .read_data(rx_read_data),
    .frame_stored, .frame_bad, .frame_overflow);

  // frame processing and register bridge
  logic        bridge_start;
  logic [7:0]  bridge_opcode;
  logic [8:0]  bridge_count;
  logic [31:0] bridge_address;
  logic        fetch_valid;
  logic [7:0]  fetch_index;
  logic        fetch_done;
  logic [31:0] fetch_data;
  logic        bridge_done;
  logic [7:0]  bridge_status;
  logic [8:0]  bridge_done_count;
  logic [31:0] bridge_fail_address;
  logic [31:0] bridge_read_data;
  logic        reply_ready;
  logic [11:0] reply_length;
  logic        reply_sent;
  logic [15:0] reply_read_data;
  logic        dropped;
  logic        replied;
  logic [9:0]  tx_read_index;

  eth_rx_proc rx_proc (
    .clk, .rst, .local_mac, .local_ip,
    .slot_ready, .slot_length, .slot_ip_sum, .slot_l4_sum, .slot_release,
    .read_index(rx_read_index), .read_data(rx_read_data),
    .bridge_start, .bridge_opcode, .bridge_count, .bridge_address,
    .fetch_valid, .fetch_index, .fetch_done, .fetch_data,
    .bridge_done, .bridge_status, .bridge_done_count, .bridge_fail_address, .bridge_read_data,
    .reply_ready, .reply_length, .reply_sent,
    .reply_read_index(tx_read_index), .reply_read_data,
    .dropped, .replied);

  reg_bridge bridge (
    .clk, .rst,
    .start(bridge_start), .opcode(bridge_opcode), .count(bridge_count), .address(bridge_address),
    .fetch_valid, .fetch_index, .fetch_done, .fetch_data,
    .done(bridge_done), .status(bridge_status), .done_count(bridge_done_count),
    .fail_address(bridge_fail_address), .read_data(bridge_read_data),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata, .reg_error);

  // dump datagrams and the shared transmitter
  logic        dgram_ready;
  logic [11:0] dgram_length;
  logic        dgram_sent;
  logic [15:0] dgram_read_data;
  logic        built;
  logic        discarded;

  eth_tx_dgram tx_dgram (
    .clk, .rst,
    .in_valid(tx_valid), .in_ready(tx_ready), .in_data(tx_data), .in_last(tx_last),
    .dump_enable, .local_mac, .local_ip, .host_mac, .host_ip, .host_port,
    .slot_ready(dgram_ready), .slot_length(dgram_length), .slot_sent(dgram_sent),
    .read_index(tx_read_index), .read_data(dgram_read_data),
    .built, .discarded);

  eth_tx_send tx_send (
    .clk, .rst,
    .reply_ready, .reply_length, .reply_sent, .reply_read_data,
    .dgram_ready, .dgram_length, .dgram_sent, .dgram_read_data,
    .read_index(tx_read_index),
    .out_valid(tx_fifo_valid), .out_ready(tx_fifo_ready), .out_level(tx_fifo_level), .out_word(tx_fifo_word));

`ifndef SYNTHESIS
  // both buffers leave out the read and write bypass, so a read that the sender uses must never
  // meet a write of its word
  always_ff @(posedge clk) begin
    if (tx_send.issue && !tx_send.from_dgram && rx_proc.reply_we && rx_proc.reply_write_index == tx_read_index)
      $fatal(1, "eth_sys: reply buffer word %0d written while the sender reads it", tx_read_index);
    if (tx_send.issue && tx_send.from_dgram && tx_dgram.mem_we &&
        tx_dgram.mem_write_index == {tx_dgram.read_slot, tx_read_index})
      $fatal(1, "eth_sys: datagram slot word %0d written while the sender reads it", tx_dgram.mem_write_index);
  end
`endif

  // link polling and local registers
  mdio_poll #(.PHY_ADDRESS(PHY_ADDRESS), .HALF_PERIOD(MDIO_HALF_PERIOD), .POLL_CYCLES(POLL_CYCLES)) mdio (
    .clk, .rst, .mdc, .mdio_o, .mdio_oe, .mdio_i, .link_up, .phy_link, .phy_gstat);

  eth_regs #(.DEFAULT_MAC(DEFAULT_MAC), .DEFAULT_IP(DEFAULT_IP)) regs (
    .clk, .rst,
    .reg_valid(regs_valid), .reg_write(regs_write), .reg_addr(regs_addr), .reg_wdata(regs_wdata),
    .reg_ready(regs_ready), .reg_rdata(regs_rdata), .reg_error(regs_error),
    .link_up, .phy_link, .phy_gstat,
    .dump_enable, .local_mac, .local_ip, .host_mac, .host_ip, .host_port,
    .count_event({underrun, discarded, built, replied, frame_overflow, dropped, frame_bad, frame_stored}));

endmodule
