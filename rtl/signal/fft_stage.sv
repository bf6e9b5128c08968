module fft_stage #(
  parameter int STAGE = 0,
  parameter int SHIFT = 0,
  parameter int IN_W  = 11,
  parameter int OUT_W = 14
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_first,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic                    out_first,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int SPAN     = 1024 >> (2 * STAGE);
  localparam int QUARTER  = SPAN / 4;
  localparam int SPAN_W   = $clog2(SPAN);
  localparam bit TWIDDLE  = STAGE < 4;
  localparam int T_W      = IN_W + 1;
  localparam int Y_W      = IN_W + 2;
  localparam int DATA_W   = Y_W - SHIFT;
  localparam int TAIL     = TWIDDLE ? 7 : 0;

  // products are kept only to the bits that reach the output, which the stage bound allows
  localparam int PROD_W   = OUT_W + 15;

  // input register and frame position
  logic signed [IN_W-1:0] x_re, x_im;
  logic [9:0]             position;
  logic                   armed;

  always_ff @(posedge clk) begin
    x_re <= in_re;
    x_im <= in_im;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position <= '0;
      armed    <= 1'b0;
    end else begin
      position <= in_first ? 10'd0 : position + 1'b1;
      armed    <= armed | in_first;
    end

  // first butterfly, a0 +- a2 and a1 +- a3
  logic signed [T_W-1:0] d1_re, d1_im;
  logic signed [T_W-1:0] d1_in_re, d1_in_im;
  logic signed [T_W-1:0] t_re, t_im;
  logic [9:0]            t_position;

  always_comb
    if (position[SPAN_W-1]) begin
      d1_in_re = d1_re - x_re;
      d1_in_im = d1_im - x_im;
    end else begin
      d1_in_re = T_W'(x_re);
      d1_in_im = T_W'(x_im);
    end

  always_ff @(posedge clk)
    if (position[SPAN_W-1]) begin
      t_re <= d1_re + x_re;
      t_im <= d1_im + x_im;
    end else begin
      t_re <= d1_re;
      t_im <= d1_im;
    end

  fft_delay #(.DEPTH(2 * QUARTER), .WIDTH(2 * T_W)) delay_half (
    .clk (clk),
    .rst (rst),
    .in  ({d1_in_re, d1_in_im}),
    .out ({d1_re, d1_im})
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) t_position <= '0;
    else     t_position <= position - 10'(2 * QUARTER);

  // second butterfly, with -i on the last quarter
  logic signed [Y_W-1:0] d2_re, d2_im;
  logic signed [Y_W-1:0] d2_in_re, d2_in_im;
  logic signed [Y_W-1:0] y_re, y_im;
  logic signed [Y_W-1:0] sum_re, sum_im;
  logic [9:0]            y_position;
  logic                  odd_quarter, last_quarter;

  assign odd_quarter  = t_position[SPAN_W-2];
  assign last_quarter = t_position[SPAN_W-1] & t_position[SPAN_W-2];

  always_comb begin
    sum_re   = d2_re;
    sum_im   = d2_im;
    d2_in_re = Y_W'(t_re);
    d2_in_im = Y_W'(t_im);
    if (odd_quarter && last_quarter) begin
      sum_re   = d2_re + t_im;
      sum_im   = d2_im - t_re;
      d2_in_re = d2_re - t_im;
      d2_in_im = d2_im + t_re;
    end else if (odd_quarter) begin
      sum_re   = d2_re + t_re;
      sum_im   = d2_im + t_im;
      d2_in_re = d2_re - t_re;
      d2_in_im = d2_im - t_im;
    end
  end

  always_ff @(posedge clk) begin
    y_re <= sum_re;
    y_im <= sum_im;
  end

  fft_delay #(.DEPTH(QUARTER), .WIDTH(2 * Y_W)) delay_quarter (
    .clk (clk),
    .rst (rst),
    .in  ({d2_in_re, d2_in_im}),
    .out ({d2_re, d2_im})
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) y_position <= '0;
    else     y_position <= t_position - 10'(QUARTER);

  // stage scaling
  logic signed [DATA_W-1:0] a_re, a_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]               a_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     a_first;

  if (SHIFT > 0) begin : scale
    logic signed [Y_W-1:0] round_re, round_im;

    assign round_re = y_re + Y_W'(1 << (SHIFT - 1));
    assign round_im = y_im + Y_W'(1 << (SHIFT - 1));

    always_ff @(posedge clk) begin
      a_re <= DATA_W'(round_re >>> SHIFT);
      a_im <= DATA_W'(round_im >>> SHIFT);
    end
  end else begin : no_scale
    always_ff @(posedge clk) begin
      a_re <= y_re;
      a_im <= y_im;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_position <= '0;
      a_first    <= 1'b0;
    end else begin
      a_position <= y_position;
      a_first    <= armed && y_position == '0;
    end

  if (TWIDDLE) begin : rotate
    logic signed [16:0]       cos_rom, sin_rom;
    logic signed [16:0]       cos_q, sin_q;
    logic signed [DATA_W-1:0] b_re [2], b_im [2];
    logic signed [17:0]       part_sum, diff_factor, sum_factor;
    logic signed [17:0]       cos_m, re_m, im_m;
    logic signed [PROD_W-1:0] k1, k2, k3;
    logic signed [PROD_W-1:0] k1_q, k2_q, k3_q;
    // the bits below 14 only carry into the rounding bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [PROD_W-1:0] prod_re, prod_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [TAIL-1:0]          first_pipe;

    fft_twiddle_rom #(.STAGE(STAGE)) rom (
      .clk      (clk),
      .addr     (a_position),
      .cos_part (cos_rom),
      .sin_part (sin_rom)
    );

    // rom output register, data held alongside
    always_ff @(posedge clk) begin
      cos_q   <= cos_rom;
      sin_q   <= sin_rom;
      b_re[0] <= a_re;
      b_im[0] <= a_im;
      b_re[1] <= b_re[0];
      b_im[1] <= b_im[0];
    end

    // three-multiplier product, operands registered in the multipliers
    assign part_sum    = 18'(b_re[1]) + 18'(b_im[1]);
    assign diff_factor = 18'(sin_q) - 18'(cos_q);
    assign sum_factor  = 18'(cos_q) + 18'(sin_q);
    assign cos_m       = 18'(cos_q);
    assign re_m        = 18'(b_re[1]);
    assign im_m        = 18'(b_im[1]);

    mult18_reg #(.WIDTH(PROD_W)) k1_mult (.clk, .a(cos_m), .b(part_sum),    .p(k1));
    mult18_reg #(.WIDTH(PROD_W)) k2_mult (.clk, .a(re_m),  .b(diff_factor), .p(k2));
    mult18_reg #(.WIDTH(PROD_W)) k3_mult (.clk, .a(im_m),  .b(sum_factor),  .p(k3));

    // the products are registered once in the fabric, since the three multipliers of a
    // rotation can sit far apart in their rows
    always_ff @(posedge clk) begin
      k1_q    <= k1;
      k2_q    <= k2;
      k3_q    <= k3;
      prod_re <= k1_q - k3_q;
      prod_im <= k1_q + k2_q;

      out_re <= prod_re[PROD_W-1:15] + OUT_W'(prod_re[14]);
      out_im <= prod_im[PROD_W-1:15] + OUT_W'(prod_im[14]);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) first_pipe <= '0;
      else     first_pipe <= {first_pipe[TAIL-2:0], a_first};

    assign out_first = first_pipe[TAIL-1];
  end else begin : pass
    assign out_re    = OUT_W'(a_re);
    assign out_im    = OUT_W'(a_im);
    assign out_first = a_first;
  end

endmodule
