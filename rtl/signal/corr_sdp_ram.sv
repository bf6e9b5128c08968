module corr_sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 2048,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_used,
  input  logic [AW-1:0]    read_addr,
  output logic [WIDTH-1:0] read_data
);

  // Every user reads a word in a different cycle from its write, so synthesis is told to leave
  // out the collision bypass, which put an address compare on the write address of every bank.
  // read_used only feeds the check below, which stops a simulation if the rule is broken.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) mem[write_addr] <= write_data;
    read_data <= mem[read_addr];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (read_used && write_enable && read_addr == write_addr)
      $fatal(1, "corr_sdp_ram: word %0d read and written in one cycle", read_addr);
`else
  logic unused_read_used;
  assign unused_read_used = read_used;
`endif

endmodule
