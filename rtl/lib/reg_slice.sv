module reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;
  logic             accept;
  logic             skid_free_replica;

  // the output register takes a new word when it is empty or being taken
  assign advance  = out_ready || !out_valid;
  assign in_ready = skid_free_replica;
  assign accept   = in_valid && in_ready;

  // The input ready has its own copy of the skid state, so it can be placed with the source
  // while the output registers sit with the sink. The copy is cleared in reset and set at the
  // first edge after it, so the ready never depends on the reset through logic.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid         <= 1'b0;
      skid_valid        <= 1'b0;
      skid_free_replica <= 1'b0;
    end else if (advance) begin
      out_valid         <= skid_valid || accept;
      skid_valid        <= 1'b0;
      skid_free_replica <= 1'b1;
    end else if (accept) begin
      skid_valid        <= 1'b1;
      skid_free_replica <= 1'b0;
    end

`ifndef SYNTHESIS
  logic started;

  always_ff @(posedge clk or posedge rst)
    if (rst) started <= 1'b0;
    else     started <= 1'b1;

  always_ff @(posedge clk)
    if (started && skid_free_replica == skid_valid)
      $fatal(1, "reg_slice: ready copy differs from the skid state");
`endif

  always_ff @(posedge clk) begin
    if (advance) out_data <= skid_valid ? skid_data : in_data;
    if (!advance && accept) skid_data <= in_data;
  end

endmodule
