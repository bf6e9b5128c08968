module replica_fold (
  input  logic            clk,
  input  logic [3:0]      value,
  input  logic            pass,
  input  logic [7:0][3:0] key,
  output logic [7:0]      match
);

  logic [7:0][3:0] value_replica;
  logic [7:0]      allow_replica;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) value_replica[g] <= value;
    for (int g = 0; g < 8; g++) allow_replica[g] <= !pass || value == 4'd9;
    for (int g = 0; g < 8; g++) match[g] <= allow_replica[g] && value_replica[g] == key[g];
  end

endmodule
