module crossing_bound (
  input  logic clk_sys,
  input  logic clk_sig,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic source;

  always_ff @(posedge clk_sys or posedge rst)
    if (rst) source <= 1'b0;
    else     source <= d;

  cdc_sync sync (.clk(clk_sig), .rst(rst), .d(source), .q(q));

endmodule
