module clocks #(
  // clk_sdram lags clk_sys by this many eighths of a 500 MHz VCO period
  parameter int SDRAM_SHIFT_EIGHTHS = 20,
  parameter int POR_CYCLES_LOG2     = 4
) (
  input  logic clk_ref,
  input  logic clk_osc,

  output logic clk_sig,
  output logic clk_sys,
  output logic clk_sdram,
  output logic clk_eth_tx,
  output logic clk_eth_tx90,
  output logic locked_sig,
  output logic locked_sys,

  input  logic clk_eth_rx,

  // clk_sys requests from the register file
  input  logic       reset_whole,
  input  logic [3:0] reset_domain,
  input  logic       ready_sig,

  output logic rst_sys,
  output logic rst_sdram,
  output logic rst_sig_port,
  output logic rst_sig,
  output logic rst_sig_sys,
  output logic rst_cap_a_request,
  output logic rst_cap_b_request,
  output logic rst_eth_tx,
  output logic rst_eth_rx,
  output logic rst_eth_sys
);

  localparam int SHIFT_C = SDRAM_SHIFT_EIGHTHS / 8;
  localparam int SHIFT_F = SDRAM_SHIFT_EIGHTHS % 8;

  // signal pll, lower left: 100 MHz reference, vco 600 MHz
  logic sig_feedback;

  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .OUTDIVIDER_MUXA("DIVA"),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED")
  ) pll_sig (
    .CLKI(clk_ref), .CLKFB(sig_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sig_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(locked_sig), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_sig = sig_feedback;

  // system pll, upper left: 25 MHz oscillator, vco 500 MHz
  logic sys_feedback;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* FREQUENCY_PIN_CLKOS3 = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(4 + SHIFT_C),
    .CLKOS_FPHASE(SHIFT_F),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(4),
    .CLKOS2_CPHASE(3),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(4),
    .CLKOS3_CPHASE(4),
    .CLKOS3_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED")
  ) pll_sys (
    .CLKI(clk_osc), .CLKFB(sys_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_feedback), .CLKOS(clk_sdram), .CLKOS2(clk_eth_tx), .CLKOS3(clk_eth_tx90),
    .LOCK(locked_sys), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_sys = sys_feedback;

  // power-on and whole-image reset
  // These counters have no reset of their own because the reset they make clears everything else
  // in clk_sys. They start from their configuration value.
  logic [POR_CYCLES_LOG2-1:0] por_count   = '0;
  logic [POR_CYCLES_LOG2-1:0] whole_count = '0;
  logic                       por_done    = 1'b0;
  logic                       whole_busy;

  always_ff @(posedge clk_sys) begin
    if (!por_done) por_count <= por_count + 1'b1;
    if (&por_count) por_done <= 1'b1;
  end

  always_ff @(posedge clk_sys)
    if (reset_whole)      whole_count <= '1;
    else if (whole_busy)  whole_count <= whole_count - 1'b1;

  assign whole_busy = (whole_count != '0);

  // domain reset sources
  logic sys_source;
  logic sig_source;
  logic eth_source;

  assign sys_source   = !locked_sys || !por_done || whole_busy;
  // The register-file requests and the signal PLL lock are registered here, so
  // only one gate lies between a register and the reset synchronizers. A clk_sys
  // that stops takes rst_sys with it, which stays a direct input.
  logic sig_request = 1'b1;
  logic eth_request = 1'b1;

  always_ff @(posedge clk_sys) begin
    sig_request <= !locked_sig || reset_domain[0];
    eth_request <= reset_domain[3];
  end

  assign sig_source   = rst_sys || sig_request;
  assign eth_source   = rst_sys || eth_request;

  // The four widest resets, with 1,500 to 4,200 flip-flops each, are driven
  // onto primary clock lines through DCCA buffers, to keep them off the
  // general routing.
  logic rst_sys_local;
  logic rst_sig_port_local;
  logic rst_sig_local;
  logic rst_eth_sys_local;

  DCCA rst_sys_buffer      (.CLKI(rst_sys_local),      .CE(1'b1), .CLKO(rst_sys));
  DCCA rst_sig_port_buffer (.CLKI(rst_sig_port_local), .CE(1'b1), .CLKO(rst_sig_port));
  DCCA rst_sig_buffer      (.CLKI(rst_sig_local),      .CE(1'b1), .CLKO(rst_sig));
  DCCA rst_eth_sys_buffer  (.CLKI(rst_eth_sys_local),  .CE(1'b1), .CLKO(rst_eth_sys));

  reset_sync sync_sys   (.clk(clk_sys),   .rst_in(sys_source), .rst_out(rst_sys_local));
  reset_sync sync_sdram (.clk(clk_sdram), .rst_in(sys_source), .rst_out(rst_sdram));

  // signal domain: port side first, units after the settings are back
  reset_sync sync_sig_port (.clk(clk_sig), .rst_in(sig_source), .rst_out(rst_sig_port_local));
  reset_sync sync_sig      (.clk(clk_sig), .rst_in(sig_source || !ready_sig), .rst_out(rst_sig_local));
  reset_sync sync_sig_sys  (.clk(clk_sys), .rst_in(sig_source), .rst_out(rst_sig_sys));

  // The capture units sequence their own resets from the DCO, so they get a clk_sys request.
  assign rst_cap_a_request = rst_sys || reset_domain[1];
  assign rst_cap_b_request = rst_sys || reset_domain[2];

  // ethernet
  reset_sync sync_eth_tx  (.clk(clk_eth_tx), .rst_in(eth_source), .rst_out(rst_eth_tx));
  reset_sync sync_eth_rx  (.clk(clk_eth_rx), .rst_in(eth_source), .rst_out(rst_eth_rx));
  reset_sync sync_eth_sys (.clk(clk_sys),    .rst_in(eth_source), .rst_out(rst_eth_sys_local));

endmodule
