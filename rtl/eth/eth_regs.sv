module eth_regs #(
  parameter logic [47:0] DEFAULT_MAC       = 48'h02_53_46_46_54_01,
  parameter logic [31:0] DEFAULT_IP        = 32'hC0A8_010A,
  parameter logic [47:0] DEFAULT_HOST_MAC  = 48'hFF_FF_FF_FF_FF_FF,
  parameter logic [31:0] DEFAULT_HOST_IP   = 32'hC0A8_0101,
  parameter logic [15:0] DEFAULT_HOST_PORT = 16'd7002
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        link_up,
  input  logic        phy_link,
  input  logic [15:0] phy_gstat,

  output logic        dump_enable,
  output logic [47:0] local_mac,
  output logic [31:0] local_ip,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,

  // rx frames, fcs errors, dropped, overflow, tx replies, datagrams, discarded, underruns
  input  logic [7:0]  count_event
);

  logic [31:0] counter [8];
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic        write;
  logic        error;
  logic        pending;
  logic [23:0] unused_addr;

  // The request is registered here and answered one cycle later, so the
  // read multiplexer starts from a local register and not from the decode.
  assign unused_addr = reg_addr[31:8];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending   <= 1'b0;
      reg_ready <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      pending   <= reg_valid && !pending && !reg_ready;
      reg_ready <= pending;
      if (pending) begin
        reg_rdata <= rdata;
        reg_error <= error;
      end
    end

  always_ff @(posedge clk) begin
    if (reg_valid && !pending && !reg_ready) begin
      addr  <= reg_addr[7:0];
      wdata <= reg_wdata;
      write <= reg_write;
    end
  end

  // A write takes effect in the cycle of its answer, from a registered select,
  // so the address decode does not drive the enables of the wide registers.
  logic [7:0] write_select;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_select <= '0;
    else begin
      write_select <= '0;
      if (pending && write && !error)
        case (addr)
          8'h04: write_select[0] <= 1'b1;
          8'h08: write_select[1] <= 1'b1;
          8'h0C: write_select[2] <= 1'b1;
          8'h10: write_select[3] <= 1'b1;
          8'h14: write_select[4] <= 1'b1;
          8'h18: write_select[5] <= 1'b1;
          8'h1C: write_select[6] <= 1'b1;
          8'h20: write_select[7] <= 1'b1;
          default: ;
        endcase
    end

  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (addr)
      8'h00: begin rdata = {phy_gstat, 14'd0, phy_link, link_up}; error = write; end
      8'h04: rdata = {31'd0, dump_enable};
      8'h08: rdata = {16'd0, local_mac[47:32]};
      8'h0C: rdata = local_mac[31:0];
      8'h10: rdata = local_ip;
      8'h14: rdata = {16'd0, host_mac[47:32]};
      8'h18: rdata = host_mac[31:0];
      8'h1C: rdata = host_ip;
      8'h20: rdata = {16'd0, host_port};
      8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C: begin
        rdata = counter[addr[4:2]];
        error = write;
      end
      default: error = 1'b1;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dump_enable <= 1'b0;
      local_mac   <= DEFAULT_MAC;
      local_ip    <= DEFAULT_IP;
      host_mac    <= DEFAULT_HOST_MAC;
      host_ip     <= DEFAULT_HOST_IP;
      host_port   <= DEFAULT_HOST_PORT;
    end else begin
      if (write_select[0]) dump_enable      <= wdata[0];
      if (write_select[1]) local_mac[47:32] <= wdata[15:0];
      if (write_select[2]) local_mac[31:0]  <= wdata;
      if (write_select[3]) local_ip         <= wdata;
      if (write_select[4]) host_mac[47:32]  <= wdata[15:0];
      if (write_select[5]) host_mac[31:0]   <= wdata;
      if (write_select[6]) host_ip          <= wdata;
      if (write_select[7]) host_port        <= wdata[15:0];
    end

  // counters wrap and are never cleared except by reset
  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk or posedge rst)
      if (rst)                 counter[i] <= '0;
      else if (count_event[i]) counter[i] <= counter[i] + 1'b1;
  end

endmodule
