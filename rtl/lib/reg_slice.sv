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

  // the output register takes a new word when it is empty or being taken
  assign advance  = out_ready || !out_valid;
  assign in_ready = !skid_valid && !rst;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid  <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (advance) out_data <= skid_valid ? skid_data : in_data;
    if (!advance && accept) skid_data <= in_data;
  end

endmodule
