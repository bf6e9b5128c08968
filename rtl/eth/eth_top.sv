module eth_top
  import eth_pkg::*;
#(
  parameter logic [4:0]  PHY_ADDRESS      = 5'd0,
  parameter int          MDIO_HALF_PERIOD = 20,
  parameter int          POLL_CYCLES      = 100_000,
  parameter logic [47:0] DEFAULT_MAC      = 48'h02_53_46_46_54_01,
  parameter logic [31:0] DEFAULT_IP       = 32'hC0A8_010A
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        rst_eth_sys,
  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx,
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx,

  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,
  input  logic [7:0]  gmii_rxd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er,
  output logic [7:0]  gmii_txd,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,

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

  output logic        link_up
);

  localparam int FIFO_DEPTH_LOG2 = 4;

  logic link_reset;
  logic rx_reset;
  logic tx_reset;

  // The system side, with the Ethernet registers, takes only the system reset, so host
  // address, ports, DUMP_ENABLE and counters survive an Ethernet reset. That reset
  // restarts the MACs and flushes both FIFOs. rst_sys is already released in clk_sys
  // and runs on a primary clock line, so it is used as it is.
  reset_sync link_reset_sync (.clk(clk_sys),   .rst_in(rst_sys || rst_eth_sys), .rst_out(link_reset));
  reset_sync rx_reset_sync  (.clk(clk_eth_rx), .rst_in(rst_eth_rx), .rst_out(rx_reset));
  reset_sync tx_reset_sync  (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(tx_reset));

  // receive
  logic       mac_rx_valid;
  logic       mac_rx_ready;
  link_word_t mac_rx_word;
  logic       sys_rx_valid;
  logic       sys_rx_ready;
  link_word_t sys_rx_word;

  eth_mac_rx mac_rx (
    .clk(clk_eth_rx), .rst(rx_reset),
    .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er), .rx_data(gmii_rxd),
    .out_valid(mac_rx_valid), .out_ready(mac_rx_ready), .out_word(mac_rx_word));

  // the receive side never waits and neither side reads the other level
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH($bits(link_word_t)), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) rx_fifo (
    .wr_clk(clk_eth_rx), .wr_rst(rx_reset),
    .wr_valid(mac_rx_valid), .wr_ready(mac_rx_ready), .wr_data(mac_rx_word), .wr_level(),
    .rd_clk(clk_sys), .rd_rst(link_reset),
    .rd_valid(sys_rx_valid), .rd_ready(sys_rx_ready), .rd_data(sys_rx_word), .rd_level());

  // transmit
  logic                     sys_tx_valid;
  logic                     sys_tx_ready;
  logic [FIFO_DEPTH_LOG2:0] sys_tx_level;
  link_word_t               sys_tx_word;
  logic                     mac_tx_valid;
  logic                     mac_tx_ready;
  link_word_t               mac_tx_word;
  logic                     tx_underrun;
  logic                     sys_underrun;

  cdc_fifo #(.WIDTH($bits(link_word_t)), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) tx_fifo (
    .wr_clk(clk_sys), .wr_rst(link_reset),
    .wr_valid(sys_tx_valid), .wr_ready(sys_tx_ready), .wr_data(sys_tx_word), .wr_level(sys_tx_level),
    .rd_clk(clk_eth_tx), .rd_rst(tx_reset),
    .rd_valid(mac_tx_valid), .rd_ready(mac_tx_ready), .rd_data(mac_tx_word), .rd_level());
  /* verilator lint_on PINCONNECTEMPTY */

  eth_mac_tx mac_tx (
    .clk(clk_eth_tx), .rst(tx_reset),
    .in_valid(mac_tx_valid), .in_ready(mac_tx_ready), .in_word(mac_tx_word),
    .tx_en(gmii_tx_en), .tx_er(gmii_tx_er), .tx_data(gmii_txd), .underrun(tx_underrun));

  cdc_pulse underrun_pulse (
    .src_clk(clk_eth_tx), .src_rst(tx_reset), .src_pulse(tx_underrun),
    .dst_clk(clk_sys), .dst_rst(link_reset), .dst_pulse(sys_underrun));

  // system clock side
  eth_sys #(
    .PHY_ADDRESS(PHY_ADDRESS), .MDIO_HALF_PERIOD(MDIO_HALF_PERIOD), .POLL_CYCLES(POLL_CYCLES),
    .DEFAULT_MAC(DEFAULT_MAC), .DEFAULT_IP(DEFAULT_IP)
  ) sys (
    .clk(clk_sys), .rst(rst_sys),
    .rx_valid(sys_rx_valid), .rx_ready(sys_rx_ready), .rx_word(sys_rx_word),
    .tx_fifo_valid(sys_tx_valid), .tx_fifo_ready(sys_tx_ready), .tx_fifo_level(sys_tx_level),
    .tx_fifo_word(sys_tx_word),
    .tx_valid, .tx_ready, .tx_data, .tx_last,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata, .reg_error,
    .regs_valid, .regs_write, .regs_addr, .regs_wdata, .regs_ready, .regs_rdata, .regs_error,
    .mdc, .mdio_o, .mdio_oe, .mdio_i,
    .underrun(sys_underrun), .link_up);

endmodule
