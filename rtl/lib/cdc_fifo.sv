module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // either reset flushes both sides, asserted at once and released in each clock
  logic wr_side_rst;
  logic rd_side_rst;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(wr_side_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(wr_rst | rd_rst), .rst_out(rd_side_rst));

  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_ptr;
  logic [PW-1:0] rd_gray;

  // write side, level and full registered from a registered decode of the read pointer; wr_full
  // is written with wr_level and equals (wr_level == depth), checked below, so that push, the
  // pointer adder and the level subtractor do not also wait for a compare of the level. wr_full
  // is set in reset, so the port shows not ready in reset and at the first edge after it without
  // the reset net in its logic: synthesis merges equal reset synchronizers across units, and the
  // merged register's net had come to head the write path of a FIFO far from it.
  logic [PW-1:0] rd_gray_sync;
  logic [PW-1:0] rd_ptr_at_wr;
  logic [PW-1:0] wr_ptr_next;
  logic [PW-1:0] wr_level_next;
  logic          wr_full;
  logic          push;

  cdc_sync #(.WIDTH(PW)) rd_gray_to_wr (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync));

  assign push        = wr_valid && wr_ready;
  assign wr_ptr_next = wr_ptr + PW'(push);
  assign wr_ready    = !wr_full;
  assign wr_level_next = wr_ptr_next - rd_ptr_at_wr;

  always_ff @(posedge wr_clk)
    if (push) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_ptr_at_wr <= '0;
      wr_level     <= '0;
      wr_full      <= 1'b1;
    end else begin
      wr_ptr       <= wr_ptr_next;
      wr_gray      <= to_gray(wr_ptr_next);
      rd_ptr_at_wr <= from_gray(rd_gray_sync);
      wr_level     <= wr_level_next;
      wr_full      <= (wr_level_next == PW'(2**DEPTH_LOG2));
    end

`ifndef SYNTHESIS
  logic full_checked;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) full_checked <= 1'b0;
    else begin
      full_checked <= 1'b1;
      if (full_checked && wr_full != (wr_level == PW'(2**DEPTH_LOG2)))
        $fatal(1, "cdc_fifo: full flag %0b disagrees with level %0d", wr_full, wr_level);
    end
`endif

  // read side, first word shown ahead from a registered read
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] rd_ptr_next;
  logic          pop;

  cdc_sync #(.WIDTH(PW)) wr_gray_to_rd (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_sync));

  assign pop         = rd_valid && rd_ready;
  assign rd_ptr_next = rd_ptr + PW'(pop);

  always_ff @(posedge rd_clk)
    rd_data <= mem[rd_ptr_next[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
      rd_level <= '0;
    end else begin
      rd_ptr   <= rd_ptr_next;
      rd_gray  <= to_gray(rd_ptr_next);
      rd_valid <= (to_gray(rd_ptr_next) != wr_gray_sync);
      rd_level <= from_gray(wr_gray_sync) - rd_ptr_next;
    end

endmodule
