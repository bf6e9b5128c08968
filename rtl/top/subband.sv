module subband
  import ffts_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // samples after offset removal, from the capture
  input  logic                     fft_first,
  input  logic [3:0][SAMPLE_W-1:0] sample,

  // frame control
  output logic                     split_first,
  input  frame_token_t             token,
  output logic                     frame_done,
  output frame_token_t             done_token,
  output logic [1:0]               saturated,
  output logic                     meas_done,
  output frame_token_t             meas_token,
  output logic [1:0]               meas_saturated,
  output logic                     integ_first,
  output frame_token_t             integ_token,

  // coefficients
  input  logic                     cmd_valid,
  input  coef_cmd_t                cmd,
  output logic                     cmd_ready,
  input  logic                     init_set,
  input  logic [15:0]              init_generation,
  output logic                     swap_request,
  output logic                     active_set,
  output logic [15:0]              active_generation,

  // measurement bins
  input  logic [6:0]               bin_count,
  input  logic [MEAS_BINS-1:0][9:0] bin_list,

  // readout
  input  logic                     integ_rd_bank,
  input  logic [10:0]              integ_rd_addr,
  output logic [ACC_W-1:0]         integ_rd_data,
  input  logic                     meas_rd_bank,
  input  logic [8:0]               meas_rd_addr,
  output logic [MEAS_W-1:0]        meas_rd_data
);

  // Frame control drives the frame start of both subbands from the middle of the device, so
  // it is registered here, and the samples with it to keep the frames as they are.
  logic                     frame_start;
  logic [3:0][SAMPLE_W-1:0] sample_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_start <= 1'b0;
    else     frame_start <= fft_first;

  always_ff @(posedge clk)
    sample_q <= sample;

  // packed ffts, cores 0 and 1 in the first, 2 and 3 in the second
  logic                    fft_out_first [2];
  logic signed [FFT_W-1:0] fft_out_re [2];
  logic signed [FFT_W-1:0] fft_out_im [2];

  fft1024 fft0 (
    .clk, .rst, .in_first(frame_start), .in_re(sample_q[0]), .in_im(sample_q[1]),
    .out_first(fft_out_first[0]), .out_re(fft_out_re[0]), .out_im(fft_out_im[0]));

  fft1024 fft1 (
    .clk, .rst, .in_first(frame_start), .in_re(sample_q[2]), .in_im(sample_q[3]),
    .out_first(fft_out_first[1]), .out_re(fft_out_re[1]), .out_im(fft_out_im[1]));

  // pair split, both run in lockstep
  logic               split_pass [2];
  logic [9:0]         split_bin [2];
  logic [9:0]         split_addr [2];
  logic [2*BIN_W-1:0] split_a [2];
  logic [2*BIN_W-1:0] split_b [2];
  logic               split_first_each [2];
  logic               split_first_early;

  pair_split split0 (
    .clk, .rst, .in_first(fft_out_first[0]), .in_re(fft_out_re[0]), .in_im(fft_out_im[0]),
    .out_first(split_first_each[0]), .out_first_early(split_first_early),
    .out_pass(split_pass[0]), .out_bin(split_bin[0]),
    .out_addr(split_addr[0]), .out_a(split_a[0]), .out_b(split_b[0]));

  pair_split split1 (
    .clk, .rst, .in_first(fft_out_first[1]), .in_re(fft_out_re[1]), .in_im(fft_out_im[1]),
    .out_first(split_first_each[1]), .out_first_early(),
    .out_pass(split_pass[1]), .out_bin(split_bin[1]),
    .out_addr(split_addr[1]), .out_a(split_a[1]), .out_b(split_b[1]));

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_split;
  assign unused_split = ^{split_first_each[1], split_pass[1], split_bin[1], split_addr[1]};
  /* verilator lint_on UNUSEDSIGNAL */

  logic [CORES*2*BIN_W-1:0] core_values;

  assign split_first = split_first_each[0];
  assign core_values = {split_a[0], split_b[0], split_a[1], split_b[1]};

  // frame control sits in the middle of the device, so its token is registered here
  frame_token_t frame_token;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_token <= '0;
    else     frame_token <= token;

  // correction
  logic                corr_first;
  frame_token_t        corr_token;
  logic [9:0]          corr_addr;
  logic [2*CHAN_W-1:0] corr_lower;
  logic [2*CHAN_W-1:0] corr_upper;

  mismatch_corr corr (
    .clk, .rst,
    .in_first(split_first), .in_token(frame_token), .in_addr(split_addr[0]), .in_p(core_values),
    .cmd_valid, .cmd, .cmd_ready, .init_set, .init_generation,
    .swap_request, .active_set, .active_generation,
    .out_first(corr_first), .out_token(corr_token), .out_addr(corr_addr),
    .out_lower(corr_lower), .out_upper(corr_upper));

  // power and integration
  assign integ_first = corr_first;
  assign integ_token = corr_token;

  // The readout sits in the system logic, so both read ports take one register in each
  // direction here, and the readout allows for two more cycles of read latency.
  logic               integ_rd_bank_q;
  logic [10:0]        integ_rd_addr_q;
  logic [ACC_W-1:0]   integ_word;
  logic               meas_rd_bank_q;
  logic [8:0]         meas_rd_addr_q;
  logic [MEAS_W-1:0]  meas_word;

  always_ff @(posedge clk) begin
    integ_rd_bank_q <= integ_rd_bank;
    integ_rd_addr_q <= integ_rd_addr;
    integ_rd_data   <= integ_word;
    meas_rd_bank_q  <= meas_rd_bank;
    meas_rd_addr_q  <= meas_rd_addr;
    meas_rd_data    <= meas_word;
  end

  power_integ integ (
    .clk, .rst,
    .in_first(corr_first), .in_token(corr_token), .in_addr(corr_addr),
    .in_lower(corr_lower), .in_upper(corr_upper),
    .frame_done, .done_token, .saturated,
    .rd_bank(integ_rd_bank_q), .rd_addr(integ_rd_addr_q), .rd_data(integ_word));

  // The bin selection comes from frame control, which loads it in the cycle after the
  // last frame of a dump enters the transforms, a transform's latency before the
  // accumulation takes it at the first frame out. The copy here keeps the net across the
  // device register to register; the check below stops a simulation if the copy and its
  // source ever differ when the accumulation takes it.
  logic [6:0]                bin_count_q;
  logic [MEAS_BINS-1:0][9:0] bin_list_q;

  always_ff @(posedge clk) begin
    bin_count_q <= bin_count;
    bin_list_q  <= bin_list;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (!rst && split_first && frame_token.first && {bin_count_q, bin_list_q} != {bin_count, bin_list})
      $fatal(1, "subband: bin selection copy differs from frame control's at the first frame");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // measurement accumulation
  meas_accum meas (
    .clk, .rst,
    .in_first(split_first), .in_first_early(split_first_early), .in_token(frame_token),
    .in_pass(split_pass[0]), .in_bin(split_bin[0]),
    .in_p(core_values), .bin_count(bin_count_q), .bin_list(bin_list_q),
    .frame_done(meas_done), .done_token(meas_token), .saturated(meas_saturated),
    .rd_bank(meas_rd_bank_q), .rd_addr(meas_rd_addr_q), .rd_data(meas_word));

endmodule
