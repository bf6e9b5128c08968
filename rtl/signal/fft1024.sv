module fft1024
  import ffts_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_first,
  input  logic signed [SAMPLE_W-1:0] in_re,
  input  logic signed [SAMPLE_W-1:0] in_im,
  output logic                       out_first,
  output logic signed [FFT_W-1:0]    out_re,
  output logic signed [FFT_W-1:0]    out_im
);

  // 3 QUARTER + 10 per twiddle stage, 7 for the last, read by the testbench and the integration
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 779 + 203 + 59 + 23 + 7;
  /* verilator lint_on UNUSEDPARAM */

  logic               first1, first2, first3, first4;
  logic signed [13:0] re1, im1;
  logic signed [15:0] re2, im2;
  logic signed [16:0] re3, im3;
  logic signed [16:0] re4, im4;

  fft_stage #(.STAGE(0), .SHIFT(0), .IN_W(SAMPLE_W), .OUT_W(14)) stage0 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_first (first1),
    .out_re    (re1),
    .out_im    (im1)
  );

  fft_stage #(.STAGE(1), .SHIFT(0), .IN_W(14), .OUT_W(16)) stage1 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (first1),
    .in_re     (re1),
    .in_im     (im1),
    .out_first (first2),
    .out_re    (re2),
    .out_im    (im2)
  );

  fft_stage #(.STAGE(2), .SHIFT(1), .IN_W(16), .OUT_W(17)) stage2 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (first2),
    .in_re     (re2),
    .in_im     (im2),
    .out_first (first3),
    .out_re    (re3),
    .out_im    (im3)
  );

  fft_stage #(.STAGE(3), .SHIFT(2), .IN_W(17), .OUT_W(17)) stage3 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (first3),
    .in_re     (re3),
    .in_im     (im3),
    .out_first (first4),
    .out_re    (re4),
    .out_im    (im4)
  );

  fft_stage #(.STAGE(4), .SHIFT(2), .IN_W(17), .OUT_W(FFT_W)) stage4 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (first4),
    .in_re     (re4),
    .in_im     (im4),
    .out_first (out_first),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
