module mismatch_corr
  import ffts_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     in_first,
  input  frame_token_t             in_token,
  input  logic [9:0]               in_addr,
  input  logic [CORES*2*BIN_W-1:0] in_p,

  input  logic                     cmd_valid,
  input  coef_cmd_t                cmd,
  output logic                     cmd_ready,
  input  logic                     init_set,
  input  logic [15:0]              init_generation,
  output logic                     swap_request,
  output logic                     active_set,
  output logic [15:0]              active_generation,

  output logic                     out_first,
  output frame_token_t             out_token,
  output logic [9:0]               out_addr,
  output logic [2*CHAN_W-1:0]      out_lower,
  output logic [2*CHAN_W-1:0]      out_upper
);

  localparam int LATENCY = 11;

  localparam int PW = BIN_W + 1;
  localparam int KW = COEF_W + PW;
  localparam int SW = KW + 2;

  // coefficient command port
  logic        take;
  logic [15:0] pending_generation;
  logic        switch_set;
  logic        read_set;

  assign take       = cmd_valid && cmd_ready;
  assign switch_set = in_first && swap_request && (in_token.coef_set != active_set);
  assign read_set   = switch_set ? in_token.coef_set : active_set;

  always_ff @(posedge clk or posedge rst)
    if (rst)                   {swap_request, cmd_ready} <= 2'b00;
    else if (switch_set)       {swap_request, cmd_ready} <= 2'b01;
    else if (take && cmd.swap) {swap_request, cmd_ready} <= 2'b10;
    else                       cmd_ready <= !swap_request;

  // the set in use is loaded on clock edges while rst is held, because an
  // asynchronous load of a variable value does not map to the ECP5 flip-flop
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst) begin
      active_set        <= init_set;
      active_generation <= init_generation;
    end else if (switch_set) begin
      active_set        <= in_token.coef_set;
      active_generation <= pending_generation;
    end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk)
    if (take && cmd.swap) pending_generation <= cmd.generation;

  // shadow set writes
  logic        write_enable;
  logic [2:0]  write_bank;
  logic [10:0] write_addr;
  logic [33:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_enable <= 1'b0;
    else     write_enable <= take && !cmd.swap;

  always_ff @(posedge clk) begin
    write_bank <= {cmd.half, cmd.core};
    write_addr <= {!active_set, cmd.addr};
    write_data <= {cmd.re, cmd.im};
  end

  // input stage, with the bank read address and the core values registered once per half
  frame_token_t             frame_token;
  frame_token_t             token_in;
  logic [1:0][10:0]         read_addr_replica;
  logic [CORES*2*BIN_W-1:0] p_1, p_2;

  always_comb begin
    token_in          = in_first ? in_token : frame_token;
    token_in.coef_set = read_set;
  end

  always_ff @(posedge clk) begin
    frame_token          <= token_in;
    read_addr_replica[0] <= {read_set, in_addr};
    read_addr_replica[1] <= {read_set, in_addr};
    p_1                  <= in_p;
    p_2                  <= p_1;
  end

  // frame marks along the pipeline
  logic [LATENCY-1:0] first_pipe;
  frame_token_t       token_pipe [LATENCY];
  logic [9:0]         addr_pipe [LATENCY];

  always_ff @(posedge clk or posedge rst)
    if (rst) first_pipe <= '0;
    else     first_pipe <= {first_pipe[LATENCY-2:0], in_first};

  always_ff @(posedge clk) begin
    token_pipe[0] <= token_in;
    addr_pipe[0]  <= in_addr;
    for (int i = 1; i < LATENCY; i++) begin
      token_pipe[i] <= token_pipe[i-1];
      addr_pipe[i]  <= addr_pipe[i-1];
    end
  end

  assign out_first = first_pipe[LATENCY-1];
  assign out_token = token_pipe[LATENCY-1];
  assign out_addr  = addr_pipe[LATENCY-1];

  // core values and their sums at stage 3, one copy per half next to its multipliers
  logic [1:0][3:0][16:0] data_re_3_replica;
  logic [1:0][3:0][16:0] data_im_3_replica;
  logic [1:0][3:0][17:0] data_sum_3_replica;

  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++)
      for (int m = 0; m < CORES; m++) begin
        data_re_3_replica[h][m]  <= p_2[(CORES-1-m)*2*BIN_W+BIN_W +: BIN_W];
        data_im_3_replica[h][m]  <= p_2[(CORES-1-m)*2*BIN_W       +: BIN_W];
        data_sum_3_replica[h][m] <= 18'($signed(p_2[(CORES-1-m)*2*BIN_W+BIN_W +: BIN_W]))
                                  + 18'($signed(p_2[(CORES-1-m)*2*BIN_W       +: BIN_W]));
      end

  // banks and complex products
  logic signed [KW-1:0] product_re [2][CORES];
  logic signed [KW-1:0] product_im [2][CORES];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < CORES; m++) begin : g_core
      logic [33:0]        word_2, word_3;
      logic signed [17:0] coef_re_3, coef_sum_3, coef_diff_3;
      logic signed [KW-1:0] k1_5, k2_5, k3_5;
      logic signed [KW-1:0] k1_6, k2_6, k3_6;

      // the two zero bits of the bank word are not stored
      corr_sdp_ram #(.WIDTH(34), .DEPTH(2048)) u_bank (
        .clk          (clk),
        .write_enable (write_enable && write_bank == 3'(h * 4 + m)),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_used    (1'b1),
        .read_addr    (read_addr_replica[h]),
        .read_data    (word_2)
      );

      always_ff @(posedge clk) word_3 <= word_2;

      assign coef_re_3   = 18'($signed(word_3[33:17]));
      assign coef_sum_3  = 18'($signed(word_3[33:17])) + 18'($signed(word_3[16:0]));
      assign coef_diff_3 = 18'($signed(word_3[16:0])) - 18'($signed(word_3[33:17]));

      // operands are registered in the multiplier at stage 4 and the products at stage 5
      mult18_reg #(.WIDTH(KW)) k1_mult (.clk, .a(coef_re_3), .b(data_sum_3_replica[h][m]), .p(k1_5));
      mult18_reg #(.WIDTH(KW)) k2_mult (.clk, .a(18'($signed(data_re_3_replica[h][m]))), .b(coef_diff_3), .p(k2_5));
      mult18_reg #(.WIDTH(KW)) k3_mult (.clk, .a(18'($signed(data_im_3_replica[h][m]))), .b(coef_sum_3), .p(k3_5));

      // The three multipliers of a product can sit far apart in their rows, so each product
      // is registered once in the fabric before the sums.
      always_ff @(posedge clk) begin
        k1_6 <= k1_5;
        k2_6 <= k2_5;
        k3_6 <= k3_5;
        product_re[h][m] <= k1_6 - k3_6;
        product_im[h][m] <= k1_6 + k2_6;
      end
    end
  end

  // channel sums, rounding and saturation
  function automatic logic [CHAN_W-1:0] saturate(input logic signed [SW-16:0] value);
    if (value > $signed((SW-15)'((1 << (CHAN_W - 1)) - 1)))    return {1'b0, {(CHAN_W-1){1'b1}}};
    else if (value < $signed(-(SW-15)'(1 << (CHAN_W - 1))))     return {1'b1, {(CHAN_W-1){1'b0}}};
    else                                                        return value[CHAN_W-1:0];
  endfunction

  logic [2*CHAN_W-1:0] channel [2];

  for (genvar h = 0; h < 2; h++) begin : g_sum
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [SW-2:0]  pair_low_8, pair_high_8;
      logic signed [SW-1:14] total_9;
      logic signed [SW-16:0] rounded_10;
      logic [CHAN_W-1:0]     result_11;

      always_ff @(posedge clk) begin
        if (part == 0) begin
          pair_low_8  <= (SW-1)'(product_re[h][0]) + (SW-1)'(product_re[h][1]);
          pair_high_8 <= (SW-1)'(product_re[h][2]) + (SW-1)'(product_re[h][3]);
        end else begin
          pair_low_8  <= (SW-1)'(product_im[h][0]) + (SW-1)'(product_im[h][1]);
          pair_high_8 <= (SW-1)'(product_im[h][2]) + (SW-1)'(product_im[h][3]);
        end
        total_9   <= (SW-14)'((SW'(pair_low_8) + SW'(pair_high_8)) >>> 14);
        rounded_10 <= total_9[SW-1:15] + (SW-15)'(total_9[14]);
        result_11 <= saturate(rounded_10);
      end

      assign channel[h][(1-part)*CHAN_W +: CHAN_W] = result_11;
    end
  end

  assign out_lower = channel[0];
  assign out_upper = channel[1];

endmodule
