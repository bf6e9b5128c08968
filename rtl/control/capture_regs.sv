module capture_regs (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [31:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ready,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // converter spi host ports, A then B
  output logic [1:0]        host_valid,
  input  logic [1:0]        host_ready,
  output logic              host_read,
  output logic [14:0]       host_addr,
  output logic [7:0]        host_wdata,
  input  logic [1:0][7:0]   host_rdata,
  input  logic [1:0]        spi_busy,
  input  logic [1:0]        spi_held,

  // alignment status
  input  logic [1:0]        aligned,
  input  logic [1:0]        cap_up,
  input  logic [1:0]        dco_lost,
  input  logic [1:0][4:0]   fault_cause,
  input  logic [1:0][15:0]  align_count,
  input  logic [1:0][15:0]  fail_count,
  input  logic [1:0][15:0]  fault_count,
  input  logic [1:0][8:0][6:0] lane_tap,
  input  logic [1:0][8:0][7:0] lane_eye,
  input  logic [1:0][7:0][2:0] lane_slip
);

  // Status from the SPI masters and the sequencers is registered on entry, because those units
  // can sit far from this slave. The words are quasi-static, so one cycle of delay is harmless.
  logic [1:0]          host_ready_q;
  logic [1:0][7:0]     host_rdata_q;
  logic [1:0]          spi_busy_q;
  logic [1:0]          spi_held_q;
  logic [1:0]          aligned_q;
  logic [1:0]          cap_up_q;
  logic [1:0]          dco_lost_q;
  logic [1:0][4:0]     fault_cause_q;
  logic [1:0][15:0]    align_count_q;
  logic [1:0][15:0]    fail_count_q;
  logic [1:0][15:0]    fault_count_q;
  logic [1:0][8:0][6:0] lane_tap_q;
  logic [1:0][8:0][7:0] lane_eye_q;
  logic [1:0][7:0][2:0] lane_slip_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_ready_q <= '0;
      spi_busy_q   <= '0;
    end else begin
      host_ready_q <= host_ready;
      spi_busy_q   <= spi_busy;
    end

  always_ff @(posedge clk) begin
    host_rdata_q  <= host_rdata;
    spi_held_q    <= spi_held;
    aligned_q     <= aligned;
    cap_up_q      <= cap_up;
    dco_lost_q    <= dco_lost;
    fault_cause_q <= fault_cause;
    align_count_q <= align_count;
    fail_count_q  <= fail_count;
    fault_count_q <= fault_count;
    lane_tap_q    <= lane_tap;
    lane_eye_q    <= lane_eye;
    lane_slip_q   <= lane_slip;
  end

  // The request is held one cycle, as in the register file. The address is decoded as the
  // request is taken, the read value is selected in the next cycle from the registered selects,
  // and the refusal and the transfer start are decided in the cycle after that, from the
  // registered decode and the SPI master's ready.
  logic       held;
  logic       decoded;
  logic [23:0] held_wdata;

  // 0x40 apart per converter
  logic       bus_side;
  logic [5:0] bus_word;
  logic       bus_aligned;
  logic       bus_lane;
  logic [3:0] bus_lane_index;

  assign bus_side       = reg_addr[6];
  assign bus_word       = reg_addr[5:0];
  assign bus_aligned    = !reg_addr[7] && reg_addr[1:0] == 2'b00;
  assign bus_lane       = bus_word >= 6'h10 && bus_word <= 6'h30;
  assign bus_lane_index = 4'(bus_word[5:2] - 4'd4);

  logic       side;
  logic       held_refused;
  logic       held_control;
  logic [1:0] select_data;
  logic [1:0] select_status;
  logic [1:0] select_counts;
  logic [1:0][8:0] select_lane;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held          <= 1'b0;
      held_wdata    <= '0;
      side          <= 1'b0;
      held_refused  <= 1'b0;
      held_control  <= 1'b0;
      select_data   <= '0;
      select_status <= '0;
      select_counts <= '0;
      select_lane   <= '0;
    end else if (reg_valid && !reg_ready && !held && !decoded) begin
      held          <= 1'b1;
      held_wdata    <= reg_wdata[23:0];
      side          <= bus_side;
      held_refused  <= !bus_aligned || (reg_write ? bus_word != 6'h00
                                                  : !(bus_word <= 6'h0C || bus_lane));
      held_control  <= bus_aligned && reg_write && bus_word == 6'h00;
      select_data   <= '0;
      select_status <= '0;
      select_counts <= '0;
      select_lane   <= '0;
      if (bus_aligned && !reg_write) begin
        select_data[bus_side]   <= bus_word == 6'h04;
        select_status[bus_side] <= bus_word == 6'h08;
        select_counts[bus_side] <= bus_word == 6'h0C;
        if (bus_lane) select_lane[bus_side][bus_lane_index] <= 1'b1;
      end
    end else begin
      held          <= 1'b0;
    end

  // The SPI master answers a transfer with busy three cycles later, so for four cycles after a
  // start its port counts as busy here and a second write is refused.
  logic [1:0][2:0] start_guard;
  logic [1:0]      guarded;

  assign guarded = {start_guard[1] != '0, start_guard[0] != '0};

  // read value, an OR of the selected words
  logic [31:0] value;

  always_comb begin
    value = '0;
    for (int s = 0; s < 2; s++) begin
      if (select_data[s])
        value |= {spi_busy_q[s] || guarded[s], spi_held_q[s], 22'd0, host_rdata_q[s]};
      if (select_status[s])
        value |= {align_count_q[s], 7'd0, fault_cause_q[s], 1'b0, dco_lost_q[s], cap_up_q[s],
                  aligned_q[s]};
      if (select_counts[s])
        value |= {fault_count_q[s], fail_count_q[s]};
      for (int l = 0; l < 9; l++)
        if (select_lane[s][l])
          value |= {16'd0, lane_eye_q[s][l], 1'b0, lane_tap_q[s][l]};
      for (int l = 0; l < 8; l++)
        if (select_lane[s][l])
          value[18:16] |= lane_slip_q[s][l];
    end
  end

  logic        refused_q;
  logic        control_q;
  logic        side_q;
  logic [31:0] value_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) decoded <= 1'b0;
    else     decoded <= held;

  always_ff @(posedge clk) begin
    refused_q <= held_refused;
    control_q <= held_control;
    side_q    <= side;
    value_q   <= value;
  end

  logic refuse;
  logic start;

  assign start  = control_q && host_ready_q[side_q] && !guarded[side_q];
  assign refuse = refused_q || (control_q && !start);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= decoded;
      reg_error <= decoded && refuse;
      reg_rdata <= decoded ? value_q : '0;
    end

  // the transfer leaves as a one-cycle pulse with its frame, both from registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_valid  <= '0;
      start_guard <= '0;
    end else begin
      host_valid <= {decoded && start && side_q, decoded && start && !side_q};
      for (int s = 0; s < 2; s++)
        if (decoded && start && side_q == 1'(s)) start_guard[s] <= 3'd4;
        else if (start_guard[s] != '0)      start_guard[s] <= start_guard[s] - 3'd1;
    end

  always_ff @(posedge clk)
    if (decoded && start) begin
      host_read  <= held_wdata[23];
      host_addr  <= held_wdata[22:8];
      host_wdata <= held_wdata[7:0];
    end

endmodule
