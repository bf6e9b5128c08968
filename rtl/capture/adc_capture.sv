module adc_capture
  import capture_pkg::*;
(
  // converter pads
  input  logic              pad_dco,
  input  logic [7:0]        pad_lane,
  input  logic              pad_frame,

  output logic              clk_cap,

  // signal side
  input  logic              clk_sig,
  input  logic              rst_sig,
  output logic [3:0][10:0]  sample,
  output logic              sample_fault,

  // system side, driven by adc_align
  input  logic              clk_sys,
  input  logic              rst_sys,
  input  logic              cap_reset,
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  command_t          cmd,
  output logic              status_valid,
  output status_t           status,
  output logic              cap_up,
  output logic              dco_lost,
  output logic              level_fault
);

  logic            rst_cap;
  logic            rst_cap_source;
  logic [8:0][3:0] lane_bits;
  logic [8:0]      delay_loadn;
  logic [8:0]      delay_move;
  logic [8:0]      delay_direction;

  capture_io io (
    .pad_dco         (pad_dco),
    .pad_lane        (pad_lane),
    .pad_frame       (pad_frame),
    .clk_cap         (clk_cap),
    .rst_cap         (rst_cap),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .lane_bits       (lane_bits)
  );

  // The capture reset reaches about 470 flip-flops between the I/O cells and
  // the middle of the device, so it runs on a primary clock line.
  DCCA cap_reset_buffer (.CLKI(rst_cap_source), .CE(1'b1), .CLKO(rst_cap));

  capture_core datapath (
    .clk_cap         (clk_cap),
    .rst_cap_source  (rst_cap_source),
    .rst_cap         (rst_cap),
    .lane_bits       (lane_bits),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .clk_sig         (clk_sig),
    .rst_sig         (rst_sig),
    .sample          (sample),
    .sample_fault    (sample_fault),
    .clk_sys         (clk_sys),
    .rst_sys         (rst_sys),
    .cap_reset       (cap_reset),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd             (cmd),
    .status_valid    (status_valid),
    .status          (status),
    .cap_up          (cap_up),
    .dco_lost        (dco_lost),
    .level_fault     (level_fault)
  );

endmodule
