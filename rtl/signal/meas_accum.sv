module meas_accum
  import ffts_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          in_first,
  input  logic                          in_first_early,
  input  frame_token_t                  in_token,
  input  logic                          in_pass,
  input  logic [9:0]                    in_bin,
  input  logic [CORES*2*BIN_W-1:0]      in_p,

  input  logic [6:0]                    bin_count,
  input  logic [MEAS_BINS-1:0][9:0]     bin_list,

  output logic                          frame_done,
  output frame_token_t                  done_token,
  output logic [1:0]                    saturated,

  input  logic                          rd_bank,
  input  logic [8:0]                    rd_addr,
  output logic [MEAS_W-1:0]             rd_data
);

  // read by the stitch and the testbench
  /* verilator lint_off UNUSEDPARAM */
  localparam int RD_LATENCY = 4;
  localparam int LATENCY    = 533;
  /* verilator lint_on UNUSEDPARAM */

  localparam int CW = 2 * BIN_W;
  localparam int PW = BIN_W + 1;
  localparam int KW = BIN_W + PW;
  localparam int SLOT_W = $clog2(MEAS_BINS);

  // bin selection, taken at the first frame of a dump
  logic [MEAS_BINS-1:0][9:0] list;
  logic [MEAS_BINS-1:0]      enabled;

  // The load of about 700 flip-flops is registered from in_first_early, which
  // leads in_first by one cycle. The token is stable around in_first, and the
  // check below stops a simulation if the two ever disagree. The load is eight
  // copies, one per eight bins, set in reset so that the list loads in reset
  // without the reset net in front of the enables (one LUT of rst and the load
  // drove every enable at 6.6 ns of routing, full-device record); it loads once
  // more in the cycle after reset, from the same list.
  localparam int LOAD_GROUP = MEAS_BINS / 8;

  logic [7:0] list_load_replica;

  always_ff @(posedge clk or posedge rst)
    if (rst) list_load_replica <= '1;
    else
      for (int g = 0; g < 8; g++) list_load_replica[g] <= in_first_early && in_token.first;

  always_ff @(posedge clk)
    for (int s = 0; s < MEAS_BINS; s++)
      if (list_load_replica[s / LOAD_GROUP]) begin
        list[s]    <= bin_list[s];
        enabled[s] <= 7'(s) < bin_count;
      end

`ifndef SYNTHESIS
  logic load_checked;

  always_ff @(posedge clk or posedge rst)
    if (rst) load_checked <= 1'b0;
    else begin
      load_checked <= 1'b1;
      if (load_checked && list_load_replica != {8{in_first && in_token.first}})
        $fatal(1, "meas_accum: bin-list load out of step with in_first");
    end
`endif

  // capture pipeline
  logic         running;
  logic         first_1, first_2, first_3, first_4, first_5;
  logic         last_1, last_2, last_3, last_4, last_5;
  logic [9:0]   count;
  frame_token_t token_1, token_2, token_3, token_4, token_5;
  logic         pass_1, pass_2, pass_3, pass_4;
  logic [9:0]   bin_1, bin_2, bin_3;
  logic [CORES*2*BIN_W-1:0] p_1, p_2, p_3, p_4;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      count   <= '0;
      {first_1, first_2, first_3, first_4, first_5} <= '0;
      {last_1, last_2, last_3, last_4, last_5}      <= '0;
    end else begin
      running <= running || first_4;
      count   <= in_first ? 10'd1 : count + 10'd1;
      {first_1, first_2, first_3, first_4, first_5} <= {in_first, first_1, first_2, first_3, first_4};
      {last_1, last_2, last_3, last_4, last_5}
        <= {!in_first && count == 10'(FRAME_LEN - 1), last_1, last_2, last_3, last_4};
    end

  always_ff @(posedge clk) begin
    token_1 <= in_first ? in_token : token_1;
    {token_2, token_3, token_4, token_5} <= {token_1, token_2, token_3, token_4};
    {pass_1, pass_2, pass_3, pass_4} <= {in_pass, pass_1, pass_2, pass_3};
    {bin_1, bin_2, bin_3} <= {in_bin, bin_1, bin_2};
    {p_1, p_2, p_3, p_4} <= {in_p, p_1, p_2, p_3};
  end

  // slot match and lowest matching slot
  logic [MEAS_BINS-1:0] match_2, match_3, match_4;
  logic [7:0]           group_any_3;
  logic [7:0][2:0]      group_low_3;
  logic                 any_4;
  logic [SLOT_W-1:0]    slot_4;

  // one copy of the bin per group of eight slots, to keep the compare fanout local
  logic [7:0][9:0] bin_1_replica;

  always_ff @(posedge clk)
    for (int g = 0; g < 8; g++) bin_1_replica[g] <= in_bin;

  always_ff @(posedge clk) begin
    for (int s = 0; s < MEAS_BINS; s++) match_2[s] <= enabled[s] && list[s] == bin_1_replica[s / 8];

    match_3 <= match_2;
    for (int g = 0; g < 8; g++) begin
      group_any_3[g] <= |match_2[8*g +: 8];
      group_low_3[g] <= '0;
      for (int i = 7; i >= 0; i--)
        if (match_2[8*g + i]) group_low_3[g] <= 3'(i);
    end

    match_4 <= match_3;
    any_4   <= |group_any_3;
    slot_4  <= '0;
    for (int g = 7; g >= 0; g--)
      if (group_any_3[g]) slot_4 <= {3'(g), group_low_3[g]};
  end

  // capture buffer: bins 1 to 511 keep cores 0 and 1 from the first pass
  // and cores 2 and 3 from the second, bins 0 and 512 are real and keep all
  // four real parts at their first-pass address
  function automatic logic [CW-1:0] core_value(input logic [CORES*2*BIN_W-1:0] p, input int m);
    return p[(CORES-1-m)*CW +: CW];
  endfunction

  function automatic logic [CW-1:0] unconjugate(input logic [CW-1:0] value);
    return {value[CW-1:BIN_W], BIN_W'(-value[BIN_W-1:0])};
  endfunction

  logic                fill;
  logic                fill_4;
  logic                allocate_4;
  logic                real_4;
  logic                capture_enable_5;
  logic [SLOT_W+1:0]   capture_addr_5;
  logic [2*CW:0]       capture_word_5;
  // slot tables stay in flip-flops, because several slots can be written in
  // one cycle
  logic [MEAS_BINS-1:0][SLOT_W-1:0] source, run_source;
  logic [MEAS_BINS-1:0]             seen, run_seen;

  assign fill_4     = first_4 ? !fill : fill;
  // the bin tests are taken a stage early, with one copy of allocate per
  // group of eight slots
  logic [7:0] allocate_4_replica;

  always_ff @(posedge clk) begin
    real_4     <= bin_3 == 10'd0 || bin_3 == 10'd512;
    allocate_4 <= !pass_3 || bin_3 == 10'd512;
    for (int g = 0; g < 8; g++) allocate_4_replica[g] <= !pass_3 || bin_3 == 10'd512;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill             <= 1'b0;
      capture_enable_5 <= 1'b0;
    end else begin
      fill             <= fill_4;
      capture_enable_5 <= (running || first_4) && any_4;
    end

  always_ff @(posedge clk) begin
    capture_addr_5 <= {fill_4, !allocate_4, slot_4};
    if (real_4)
      capture_word_5 <= {1'b1,
                         core_value(p_4, 0)[CW-1:BIN_W], core_value(p_4, 1)[CW-1:BIN_W],
                         core_value(p_4, 2)[CW-1:BIN_W], core_value(p_4, 3)[CW-1:BIN_W]};
    else if (!pass_4)
      capture_word_5 <= {1'b0, core_value(p_4, 0), core_value(p_4, 1)};
    else
      capture_word_5 <= {1'b0, unconjugate(core_value(p_4, 2)), unconjugate(core_value(p_4, 3))};

    // slots that share a bin all point at the entry of the lowest of them
    if (first_4) seen <= '0;
    for (int s = 0; s < MEAS_BINS; s++)
      if (allocate_4_replica[s / 8] && match_4[s]) begin
        seen[s]   <= 1'b1;
        source[s] <= slot_4;
      end
  end

  logic [2*CW:0] capture_read_6;
  logic [SLOT_W+1:0] capture_read_addr;

  // product schedule: starts once the last item of a whole frame is
  // written, 8 cycles per slot, fetching one slot ahead
  logic         whole;
  logic         compute_parity;
  frame_token_t compute_token;
  logic         fetching;
  logic [9:0]   step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      whole    <= 1'b0;
      fetching <= 1'b0;
      step     <= '0;
    end else begin
      if (first_5) whole <= 1'b1;
      if (last_5 && whole) begin
        fetching <= 1'b1;
        step     <= '0;
      end else if (fetching) begin
        fetching <= step != 10'd519;
        step     <= step + 10'd1;
      end
    end

  // the slot tables of a frame are copied when it ends, as the next frame
  // starts to fill them
  always_ff @(posedge clk)
    if (last_5) begin
      compute_token  <= token_5;
      compute_parity <= fill;
      run_source     <= source;
      run_seen       <= seen;
    end

  logic [SLOT_W-1:0] fetch_slot;
  logic [2:0]        phase;
  logic              fetch_seen;
  logic [2*CW:0]     held_low;
  logic [2*CW-1:0]   held_high;
  logic              held_seen;
  logic [2*CW:0]     capture_word_7;

  assign fetch_slot = step[SLOT_W+2:3];
  assign phase      = step[2:0];

  corr_sdp_ram #(.WIDTH(2 * CW + 1), .DEPTH(4 * MEAS_BINS)) u_capture (
    .clk          (clk),
    .write_enable (capture_enable_5),
    .write_addr   (capture_addr_5),
    .write_data   (capture_word_5),
    .read_used    (fetching && (phase == 3'd2 || phase == 3'd3)),
    .read_addr    (capture_read_addr),
    .read_data    (capture_read_6)
  );

  // The slot tables are read through a registered select of eight in phase 0
  // and a select of eight in phase 1, so the two reads of a slot go out in
  // phases 1 and 2.
  logic [7:0][SLOT_W-1:0] group_source;
  logic [7:0]             group_seen;

  always_ff @(posedge clk) begin
    if (phase == 3'd0)
      for (int g = 0; g < 8; g++) begin
        group_source[g] <= run_source[8*g + 32'(fetch_slot[2:0])];
        group_seen[g]   <= run_seen[8*g + 32'(fetch_slot[2:0])];
      end
    if (phase == 3'd1) fetch_seen <= group_seen[fetch_slot[SLOT_W-1:3]];

    capture_read_addr <= {compute_parity, phase == 3'd2, group_source[fetch_slot[SLOT_W-1:3]]};
    capture_word_7    <= capture_read_6;
    if (phase == 3'd4) held_low   <= capture_word_7;
    if (phase == 3'd5) held_high  <= capture_word_7[2*CW-1:0];
    if (phase == 3'd5) held_seen  <= fetch_seen;
  end

  // slot values for the products
  logic signed [BIN_W-1:0] work_re [CORES];
  logic signed [BIN_W-1:0] work_im [CORES];
  logic                    product_valid_0;
  logic [8:0]              entry_0;

  always_ff @(posedge clk)
    if (phase == 3'd7) begin
      for (int m = 0; m < CORES; m++) begin
        work_re[m] <= '0;
        work_im[m] <= '0;
      end
      if (held_seen && held_low[2*CW]) begin
        work_re[0] <= $signed(held_low[4*BIN_W-1 -: BIN_W]);
        work_re[1] <= $signed(held_low[3*BIN_W-1 -: BIN_W]);
        work_re[2] <= $signed(held_low[2*BIN_W-1 -: BIN_W]);
        work_re[3] <= $signed(held_low[BIN_W-1 -: BIN_W]);
      end else if (held_seen) begin
        {work_re[0], work_im[0], work_re[1], work_im[1]} <= held_low[2*CW-1:0];
        {work_re[2], work_im[2], work_re[3], work_im[3]} <= held_high;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) product_valid_0 <= 1'b0;
    else     product_valid_0 <= fetching && step >= 10'd7 && step != 10'd519;

  always_ff @(posedge clk)
    entry_0 <= 9'(step - 10'd7);

  // A_m conj A_0 in three multiplies; (a, b) is A_m and (c, d) is A_0
  logic [1:0]              core_0;
  logic signed [BIN_W-1:0] a_1, b_1, c_1, d_1;
  logic signed [PW-1:0]    ab_sum_2, cd_sum_2, cd_diff_2;
  logic signed [BIN_W-1:0] a_2, b_2, c_2;
  logic signed [KW-1:0]    k1_3, k2_3, k3_3;
  logic signed [KW-1:0]    re_4, im_4;

  assign core_0 = entry_0[2:1];

  always_ff @(posedge clk) begin
    a_1 <= work_re[core_0];
    b_1 <= work_im[core_0];
    c_1 <= work_re[0];
    d_1 <= work_im[0];

    ab_sum_2    <= PW'(a_1) + PW'(b_1);
    cd_sum_2    <= PW'(c_1) + PW'(d_1);
    cd_diff_2   <= PW'(c_1) - PW'(d_1);
    a_2 <= a_1;
    b_2 <= b_1;
    c_2 <= c_1;

    k1_3 <= c_2 * ab_sum_2;
    k2_3 <= a_2 * cd_sum_2;
    k3_3 <= b_2 * cd_diff_2;

    re_4 <= k1_3 - k3_3;
    im_4 <= k1_3 - k2_3;
  end

  // accumulation, one component per cycle
  logic       valid_1, valid_2, valid_3, valid_4, valid_5, valid_6;
  logic       write_enable_7;
  logic [8:0] entry_1, entry_2, entry_3, entry_4, entry_5, entry_6, write_addr_7;
  logic       final_entry_7;
  logic       compute_read [2];
  logic [MEAS_W-1:0] bank_word_3 [2];
  logic [MEAS_W-1:0] bank_word_4 [2];
  logic [MEAS_W-1:0] write_word_7;
  logic              saturating_7;

  always_ff @(posedge clk or posedge rst)
    if (rst) {valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, write_enable_7} <= '0;
    else     {valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, write_enable_7}
               <= {product_valid_0, valid_1, valid_2, valid_3, valid_4, valid_5, valid_6};

  always_ff @(posedge clk) begin
    {entry_1, entry_2, entry_3, entry_4, entry_5, entry_6, write_addr_7}
      <= {entry_0, entry_1, entry_2, entry_3, entry_4, entry_5, entry_6};
    final_entry_7 <= entry_6 == 9'd511;
  end

  logic signed [KW-1:0]     component_5;
  logic signed [MEAS_W-1:0] previous_5;
  logic signed [MEAS_W:0]   sum_6;

  always_ff @(posedge clk) begin
    component_5  <= compute_token.accumulate ? (entry_4[0] ? im_4 : re_4) : '0;
    bank_word_4  <= bank_word_3;
    previous_5   <= compute_token.first ? '0 : bank_word_4[compute_token.bank];
    sum_6        <= (MEAS_W+1)'(previous_5) + (MEAS_W+1)'(component_5);
    saturating_7 <= sum_6[MEAS_W] != sum_6[MEAS_W-1];
    if (sum_6[MEAS_W] != sum_6[MEAS_W-1])
      write_word_7 <= {sum_6[MEAS_W], {(MEAS_W-1){!sum_6[MEAS_W]}}};
    else
      write_word_7 <= sum_6[MEAS_W-1:0];
  end

  // readout address
  logic       rd_bank_1;
  logic [8:0] rd_addr_1;

  always_ff @(posedge clk) begin
    rd_bank_1 <= rd_bank;
    rd_addr_1 <= rd_addr;
  end

  // a bank lends its read port to the products while they run on it and to
  // the readout otherwise, and its output is registered before any logic
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign compute_read[b] = valid_2 && compute_token.meas && compute_token.bank == 1'(b);

    corr_sdp_ram #(.WIDTH(MEAS_W), .DEPTH(512)) u_ram (
      .clk          (clk),
      .write_enable (write_enable_7 && compute_token.meas && compute_token.bank == 1'(b)),
      .write_addr   (write_addr_7),
      .write_data   (write_word_7),
      .read_used    (compute_read[b]),
      .read_addr    (compute_read[b] ? entry_2 : rd_addr_1),
      .read_data    (bank_word_3[b])
    );
  end

  logic rd_busy_2, rd_busy_3;
  logic rd_bank_2, rd_bank_3;

  always_ff @(posedge clk) begin
    rd_busy_2 <= compute_read[rd_bank_1];
    rd_bank_2 <= rd_bank_1;
    {rd_busy_3, rd_bank_3} <= {rd_busy_2, rd_bank_2};
    rd_data   <= rd_busy_3 ? '0 : bank_word_4[rd_bank_3];
  end

  // saturation flags and frame end
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      saturated  <= '0;
      frame_done <= 1'b0;
    end else begin
      if (write_enable_7 && compute_token.meas) begin
        if (compute_token.first)  saturated[compute_token.bank] <= 1'b0;
        else if (saturating_7)    saturated[compute_token.bank] <= 1'b1;
      end
      frame_done <= write_enable_7 && final_entry_7;
    end

  always_ff @(posedge clk)
    if (write_enable_7 && final_entry_7) done_token <= compute_token;

endmodule
