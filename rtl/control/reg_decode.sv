module reg_decode #(
  parameter int TARGETS = 5,
  // bit i set when target i is built and connected
  parameter logic [TARGETS-1:0] PRESENT = '1
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [31:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,

  output logic [TARGETS-1:0]        target_valid,
  output logic                      target_write,
  output logic [31:0]               target_addr,
  output logic [31:0]               target_wdata,
  input  logic [TARGETS-1:0]        target_ready,
  input  logic [TARGETS-1:0][31:0]  target_rdata,
  input  logic [TARGETS-1:0]        target_error
);

  // address map: 0 register file, 1 converter spi, 2 ethernet, 3 dump queue, 4 flash
  logic [TARGETS-1:0] select;

  always_comb begin
    select = '0;
    if (reg_addr[31:16] == 16'h0000)
      unique case (reg_addr[15:8])
        8'h06:   select = TARGETS'(1) << 1;
        8'h07:   select = TARGETS'(1) << 2;
        8'h08:   select = TARGETS'(1) << 3;
        8'h09:   select = TARGETS'(1) << 4;
        default: select = TARGETS'(1);
      endcase
    else if (reg_addr[31:17] == 15'h0008)
      select = TARGETS'(1);
    select &= PRESENT;
  end

  // request and answer are both registered, so neither side sees the other's logic
  logic               busy;
  logic [TARGETS-1:0] select_held;
  logic               done;
  logic               error;
  logic [31:0]        rdata;

  // one target at most is selected, so its answer is taken by an and-or without a priority chain
  always_comb begin
    done  = select_held == '0;
    error = select_held == '0;
    rdata = '0;
    for (int i = 0; i < TARGETS; i++)
      if (select_held[i]) begin
        done  = done | target_ready[i];
        error = error | target_error[i];
        rdata = rdata | target_rdata[i];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      select_held <= '0;
      reg_ready   <= 1'b0;
      reg_rdata   <= '0;
      reg_error   <= 1'b0;
    end else begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (!busy && reg_valid && !reg_ready) begin
        busy        <= 1'b1;
        select_held <= select;
      end else if (busy && done) begin
        busy      <= 1'b0;
        reg_ready <= 1'b1;
        reg_error <= error;
        reg_rdata <= rdata;
      end
    end

  always_ff @(posedge clk)
    if (!busy && reg_valid && !reg_ready) begin
      target_write <= reg_write;
      target_addr  <= reg_addr;
      target_wdata <= reg_wdata;
    end

  assign target_valid = busy ? select_held : '0;

endmodule
