module pair_split
  import ffts_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_first,
  input  logic signed [FFT_W-1:0] in_re,
  input  logic signed [FFT_W-1:0] in_im,

  output logic                  out_first,
  output logic                  out_first_early,
  output logic                  out_pass,
  output logic [9:0]            out_bin,
  output logic [9:0]            out_addr,
  output logic [2*BIN_W-1:0]    out_a,
  output logic [2*BIN_W-1:0]    out_b
);

  // read by the integration through hierarchy, not inside the unit
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1030;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) bitrev10[i] = value[9-i];
  endfunction

  // input register
  logic                  first_q;
  logic [2*FFT_W-1:0]    word_q;

  always_ff @(posedge clk) word_q <= {in_re, in_im};

  always_ff @(posedge clk or posedge rst)
    if (rst) first_q <= 1'b0;
    else     first_q <= in_first;

  // write side, one frame per buffer
  logic       writing;
  logic [9:0] wr_index;
  logic       wr_buffer;
  logic       wr_en;
  logic [9:0] wr_addr;
  logic       frame_written;

  assign wr_en         = first_q || writing;
  assign wr_addr       = first_q ? 10'd0 : wr_index;
  assign frame_written = wr_en && (wr_addr == 10'd1023);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing   <= 1'b0;
      wr_index  <= '0;
      wr_buffer <= 1'b0;
    end else if (wr_en) begin
      wr_index <= wr_addr + 10'd1;
      writing  <= !frame_written;
      if (frame_written) wr_buffer <= !wr_buffer;
    end

  // read sequencer, k counts 0..511 then 1..512 and r = (1024 - k) mod 1024
  logic       reading;
  logic [9:0] count;
  logic [9:0] bin_k;
  logic [9:0] bin_r;
  logic       rd_buffer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading   <= 1'b0;
      count     <= '0;
      bin_k     <= '0;
      bin_r     <= '0;
      rd_buffer <= 1'b0;
    end else if (frame_written) begin
      reading   <= 1'b1;
      count     <= '0;
      bin_k     <= '0;
      bin_r     <= '0;
      rd_buffer <= wr_buffer;
    end else if (reading) begin
      count   <= count + 10'd1;
      reading <= (count != 10'd1023);
      if (count == 10'd511) begin
        bin_k <= 10'd1;
        bin_r <= 10'd1023;
      end else begin
        bin_k <= bin_k + 10'd1;
        bin_r <= bin_r - 10'd1;
      end
    end

  // ping-pong buffers, port a shared by write and Z(k) read, port b reads Z(r)
  // The port a address is registered and both reads are gated off during a
  // write, so yosys sees one address on port a and no collision to emulate and
  // maps each buffer onto two true dual-port EBRs instead of four.
  logic [2*FFT_W-1:0]      word_q2;
  logic [1:0][2*FFT_W-1:0] data_k;
  logic [1:0][2*FFT_W-1:0] data_r;

  always_ff @(posedge clk) word_q2 <= word_q;

  for (genvar b = 0; b < 2; b++) begin : buffer
    logic [2*FFT_W-1:0] mem [1024];
    logic [9:0]         addr_a;
    logic [9:0]         addr_b;
    logic               we;

    always_ff @(posedge clk) begin
      addr_a <= (wr_buffer == b[0]) ? wr_addr : bitrev10(bin_k);
      addr_b <= bitrev10(bin_r);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) we <= 1'b0;
      else     we <= wr_en && (wr_buffer == b[0]);

    always_ff @(posedge clk) begin
      if (we) mem[addr_a] <= word_q2;
      else begin
        data_k[b] <= mem[addr_a];
        data_r[b] <= mem[addr_b];
      end
    end
  end

  // control pipeline alongside the memory read
  logic [3:0]      first_pipe;
  logic [3:0]      pass_pipe;
  logic [3:0][9:0] bin_pipe;
  logic [3:0][9:0] addr_pipe;
  logic [1:0]      buffer_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[2:0], reading && (count == 10'd0)};
    end

  always_ff @(posedge clk) begin
    pass_pipe    <= {pass_pipe[2:0], count[9]};
    buffer_pipe  <= {buffer_pipe[0], rd_buffer};
    bin_pipe[0]  <= bin_k;
    addr_pipe[0] <= count[9] ? 10'(11'd1535 - {1'b0, count}) : count;
    for (int i = 1; i < 4; i++) begin
      bin_pipe[i]  <= bin_pipe[i-1];
      addr_pipe[i] <= addr_pipe[i-1];
    end
  end

  // memory output register
  logic signed [FFT_W-1:0] zk_re, zk_im, zr_re, zr_im;

  always_ff @(posedge clk)
    {zk_re, zk_im, zr_re, zr_im} <= buffer_pipe[1] ? {data_k[1], data_r[1]}
                                                   : {data_k[0], data_r[0]};

  // split with round half up
  // bit 0 of each sum is dropped by the halving
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [FFT_W:0]   sum_a_re, sum_a_im, sum_b_re, sum_b_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [BIN_W-1:0] a_re, a_im, b_re, b_im;

  assign sum_a_re = (FFT_W+1)'(zk_re) + (FFT_W+1)'(zr_re) + (FFT_W+1)'(1);
  assign sum_a_im = (FFT_W+1)'(zk_im) - (FFT_W+1)'(zr_im) + (FFT_W+1)'(1);
  assign sum_b_re = (FFT_W+1)'(zk_im) + (FFT_W+1)'(zr_im) + (FFT_W+1)'(1);
  assign sum_b_im = (FFT_W+1)'(zr_re) - (FFT_W+1)'(zk_re) + (FFT_W+1)'(1);

  always_ff @(posedge clk) begin
    a_re <= sum_a_re[FFT_W:1];
    a_im <= sum_a_im[FFT_W:1];
    b_re <= sum_b_re[FFT_W:1];
    b_im <= sum_b_im[FFT_W:1];
  end

  // second pass carries the conjugate
  always_ff @(posedge clk) begin
    out_pass <= pass_pipe[3];
    out_bin  <= bin_pipe[3];
    out_addr <= addr_pipe[3];
    out_a    <= {a_re, pass_pipe[3] ? -a_im : a_im};
    out_b    <= {b_re, pass_pipe[3] ? -b_im : b_im};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_first <= 1'b0;
    else     out_first <= first_pipe[3];

  assign out_first_early = first_pipe[3];

endmodule
