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
  logic        write;
  logic        busy;
  logic [2:0]  step;
  logic        accept;
  logic [23:0] unused_addr;

  // The answer comes three cycles after the request is taken: a registered one-hot select,
  // then one register each for the settings and the counters, then their or. The read sources
  // sit next to the units that use them, so no stage may both decode and cross the unit.
  assign unused_addr = reg_addr[31:8];
  assign accept      = reg_valid && !busy && !reg_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else begin
      if (accept)         busy <= 1'b1;
      else if (reg_ready) busy <= 1'b0;
      step <= {step[1:0], accept};
    end

  always_ff @(posedge clk)
    if (accept) begin
      addr  <= reg_addr[7:0];
      wdata <= reg_wdata;
      write <= reg_write;
    end

  // address decode: bit 0 ETH_STATUS, bits 1 to 8 the settings, bits 9 to 16 the counters
  logic [16:0] select;
  logic        refused;
  logic        setting_address;
  logic        counter_address;

  assign setting_address = addr[7:6] == 2'b00 && addr[1:0] == 2'b00 && addr[5:2] != 4'd0 &&
                           (!addr[5] || addr[4:2] == 3'd0);
  assign counter_address = addr[7:5] == 3'b010 && addr[1:0] == 2'b00;

  // every select bit is its own compare, so none waits for a shared index decode
  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++)
      select[i] <= addr == 8'(4 * i);
    for (int i = 0; i < 8; i++)
      select[9 + i] <= addr == 8'(8'h40 + 4 * i);
    refused <= write ? !setting_address : !(addr == 8'h00 || setting_address || counter_address);
  end

  // read values narrowed per group
  logic [31:0] settings_word;
  logic [31:0] counter_value;
  logic [31:0] counter_word;
  logic        error;

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < 8; i++)
      counter_value |= {32{select[9 + i]}} & counter[i];
  end

  always_ff @(posedge clk) begin
    settings_word <= ({32{select[0]}} & {phy_gstat, 14'd0, phy_link, link_up}) |
                     ({32{select[1]}} & {31'd0, dump_enable}) |
                     ({32{select[2]}} & {16'd0, local_mac[47:32]}) |
                     ({32{select[3]}} & local_mac[31:0]) |
                     ({32{select[4]}} & local_ip) |
                     ({32{select[5]}} & {16'd0, host_mac[47:32]}) |
                     ({32{select[6]}} & host_mac[31:0]) |
                     ({32{select[7]}} & host_ip) |
                     ({32{select[8]}} & {16'd0, host_port});
    counter_word  <= counter_value;
    error <= refused;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ready <= step[2];
      if (step[2]) begin
        reg_rdata <= settings_word | counter_word;
        reg_error <= error;
      end
    end

  // A write lands on the edge that registers its answer, from a registered select, so the
  // address decode does not drive the enables of the wide registers.
  logic [7:0] write_select;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_select <= '0;
    else     write_select <= (step[1] && write && !refused) ? select[8:1] : '0;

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
