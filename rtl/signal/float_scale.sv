module float_scale (
  input  logic        clk,
  input  logic [53:0] in_word,
  // bits 23 to 17 of the gain register are not part of the format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] in_gain,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] out_single
);

  // read by dump_stitch through hierarchy to align its word pipeline
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 11;
  /* verilator lint_on UNUSEDPARAM */

  // gain register fields, delayed to the multiply
  logic [5:0][16:0] gain_mantissa;
  logic [5:0][7:0]  gain_exponent;

  // bit 16 of the mantissa is the hidden one and is forced set
  always_ff @(posedge clk) begin
    gain_mantissa[0] <= {1'b1, in_gain[15:0]};
    gain_exponent[0] <= in_gain[31:24];
    for (int i = 1; i < 6; i++) begin
      gain_mantissa[i] <= gain_mantissa[i-1];
      gain_exponent[i] <= gain_exponent[i-1];
    end
  end

  // normalize, leading one to bit 53
  logic [53:0] norm_1, norm_2, norm_3, norm_4;
  logic [5:0]  shift_1, shift_2, shift_3, shift_4;
  logic        top_8_zero_2, top_4_zero_2, next_4_zero_2;

  always_ff @(posedge clk) begin
    if (in_word[53:22] == '0) begin
      norm_1  <= {in_word[21:0], 32'd0};
      shift_1 <= 6'd32;
    end else begin
      norm_1  <= in_word;
      shift_1 <= 6'd0;
    end

    if (norm_1[53:38] == '0) begin
      norm_2  <= {norm_1[37:0], 16'd0};
      shift_2 <= shift_1 + 6'd16;
    end else begin
      norm_2  <= norm_1;
      shift_2 <= shift_1;
    end

    // zero tests of norm_2, registered with it to keep them off the next two selects
    top_8_zero_2  <= (norm_1[53:38] == '0) ? (norm_1[37:30] == '0) : (norm_1[53:46] == '0);
    top_4_zero_2  <= (norm_1[53:38] == '0) ? (norm_1[37:34] == '0) : (norm_1[53:50] == '0);
    next_4_zero_2 <= (norm_1[53:38] == '0) ? (norm_1[29:26] == '0) : (norm_1[45:42] == '0);
  end

`ifndef SYNTHESIS
  // the unit has no reset, so the first edge is skipped
  logic loaded;

  initial loaded = 1'b0;

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
    if (loaded && (top_8_zero_2 != (norm_2[53:46] == '0) || top_4_zero_2 != (norm_2[53:50] == '0)
                   || next_4_zero_2 != (norm_2[45:42] == '0)))
      $fatal(1, "float_scale: registered zero tests out of step with norm_2");
  end
`endif

  logic [53:0] step_8;
  logic [5:0]  shift_8;
  logic        step_4_zero;
  logic [53:0] step_2;
  logic [5:0]  shift_2b;

  always_comb begin
    step_8  = top_8_zero_2 ? {norm_2[45:0], 8'd0} : norm_2;
    shift_8 = top_8_zero_2 ? shift_2 + 6'd8 : shift_2;
    step_4_zero = top_8_zero_2 ? next_4_zero_2 : top_4_zero_2;
    step_2   = (norm_3[53:52] == '0) ? {norm_3[51:0], 2'd0} : norm_3;
    shift_2b = (norm_3[53:52] == '0) ? shift_3 + 6'd2 : shift_3;
  end

  always_ff @(posedge clk) begin
    norm_3  <= step_4_zero ? {step_8[49:0], 4'd0} : step_8;
    shift_3 <= step_4_zero ? shift_8 + 6'd4 : shift_8;
    norm_4  <= step_2[53] ? step_2 : {step_2[52:0], 1'b0};
    shift_4 <= step_2[53] ? shift_2b : shift_2b + 6'd1;
  end

  // round to nearest even at 24 bits
  logic [23:0] mantissa_5;
  logic        round_5;
  logic [6:0]  exponent_5;
  logic        zero_5;

  always_ff @(posedge clk) begin
    mantissa_5 <= norm_4[53:30];
    round_5    <= norm_4[29] && ((norm_4[28:0] != '0) || norm_4[30]);
    exponent_5 <= 7'd53 - {1'b0, shift_4};
    zero_5     <= !norm_4[53];
  end

  logic [23:0] mantissa_6;
  logic [6:0]  exponent_6;
  logic        zero_6;
  logic [24:0] rounded_5;

  assign rounded_5 = {1'b0, mantissa_5} + 25'(round_5);

  always_ff @(posedge clk) begin
    mantissa_6 <= rounded_5[24] ? 24'h80_0000 : rounded_5[23:0];
    exponent_6 <= exponent_5 + 7'(rounded_5[24]);
    zero_6     <= zero_5;
  end

  // gain, two 12 x 17 products
  logic [28:0]       product_high, product_low;
  logic signed [9:0] exponent_7, exponent_8;
  logic              zero_7, zero_8;
  logic [40:0]       product_8;

  always_ff @(posedge clk) begin
    product_high <= mantissa_6[23:12] * gain_mantissa[5];
    product_low  <= mantissa_6[11:0] * gain_mantissa[5];
    exponent_7   <= $signed({3'b000, exponent_6}) + $signed({{2{gain_exponent[5][7]}}, gain_exponent[5]});
    zero_7       <= zero_6;

    product_8  <= {product_high, 12'd0} + 41'(product_low);
    exponent_8 <= exponent_7;
    zero_8     <= zero_7;
  end

  // renormalize and round to nearest even
  logic [23:0]       mantissa_9;
  logic              round_9;
  logic signed [9:0] exponent_9;
  logic              zero_9;

  always_ff @(posedge clk) begin
    if (product_8[40]) begin
      mantissa_9 <= product_8[40:17];
      round_9    <= product_8[16] && ((product_8[15:0] != '0) || product_8[17]);
      exponent_9 <= exponent_8 + 10'sd1;
    end else begin
      mantissa_9 <= product_8[39:16];
      round_9    <= product_8[15] && ((product_8[14:0] != '0) || product_8[16]);
      exponent_9 <= exponent_8;
    end
    zero_9 <= zero_8;
  end

  logic [24:0]       rounded_9;
  // the hidden bit and the top of the biased exponent are not packed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]       mantissa_10;
  logic signed [9:0] exponent_10;
  logic              zero_10;

  assign rounded_9 = {1'b0, mantissa_9} + 25'(round_9);

  always_ff @(posedge clk) begin
    mantissa_10 <= rounded_9[24] ? 24'h80_0000 : rounded_9[23:0];
    exponent_10 <= exponent_9 + 10'(rounded_9[24]);
    zero_10     <= zero_9;
  end

  // pack, overflow to infinity and underflow to zero
  logic [9:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */

  assign biased = 10'(exponent_10 + 10'sd127);

  always_ff @(posedge clk)
    if (zero_10 || exponent_10 < -10'sd126) out_single <= 32'd0;
    else if (exponent_10 > 10'sd127)        out_single <= 32'h7F80_0000;
    else                                    out_single <= {1'b0, biased[7:0], mantissa_10[22:0]};

endmodule
