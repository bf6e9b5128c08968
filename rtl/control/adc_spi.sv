module adc_spi #(
  parameter int HALF_PERIOD = 5
) (
  input  logic        clk,
  input  logic        rst,

  // alignment sequencer
  input  logic        align_hold,
  input  logic        align_valid,
  output logic        align_ready,
  input  logic        align_read,
  input  logic [14:0] align_addr,
  input  logic [7:0]  align_wdata,
  output logic        align_done,

  // host
  input  logic        host_valid,
  output logic        host_ready,
  input  logic        host_read,
  input  logic [14:0] host_addr,
  input  logic [7:0]  host_wdata,
  output logic        host_done,
  output logic [7:0]  host_rdata,

  output logic        busy,

  // converter pins
  output logic        spi_sclk,
  output logic        spi_csn,
  output logic        spi_mosi,
  input  logic        spi_miso
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_SHIFT,
    S_TRAIL,
    S_GAP
  } spi_state_t;

  // The unit sits next to its pins, far from the sequencer and the register slave, so every
  // port is registered on entry and every output leaves from a register.
  logic        align_hold_q;
  logic        align_valid_q;
  logic [23:0] align_frame_q;
  logic        host_valid_q;
  logic [23:0] host_frame_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_hold_q  <= 1'b0;
      align_valid_q <= 1'b0;
      host_valid_q  <= 1'b0;
    end else begin
      align_hold_q  <= align_hold;
      align_valid_q <= align_valid;
      host_valid_q  <= host_valid;
    end

  always_ff @(posedge clk) begin
    align_frame_q <= {align_read, align_addr, align_wdata};
    host_frame_q  <= {host_read, host_addr, host_wdata};
  end

  // one waiting transfer per port
  logic        align_pending;
  logic [23:0] align_frame;
  logic        host_pending;
  logic [23:0] host_frame;

  spi_state_t  state;
  logic [23:0] shift;
  logic [7:0]  receive;
  logic [4:0]  bit_count;
  logic [3:0]  tick;
  logic        owner_host;
  logic        is_read;
  logic        miso_q;
  logic        start_host;
  logic        start_align;
  logic        finish;

  // a host transfer already taken goes first, so one taken just before the sequencer holds the
  // bus never lands between the sequencer's writes
  assign start_host  = state == S_IDLE && host_pending;
  assign start_align = state == S_IDLE && !host_pending && align_pending;
  assign finish      = state == S_GAP && tick == '0;
  assign spi_mosi    = shift[23];

  always_ff @(posedge clk)
    miso_q <= spi_miso;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_pending <= 1'b0;
      host_pending  <= 1'b0;
    end else begin
      if (align_valid_q)    align_pending <= 1'b1;
      else if (start_align) align_pending <= 1'b0;
      if (host_valid_q)     host_pending  <= 1'b1;
      else if (start_host)  host_pending  <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (align_valid_q) align_frame <= align_frame_q;
    if (host_valid_q)  host_frame  <= host_frame_q;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= S_IDLE;
      shift      <= '0;
      receive    <= '0;
      bit_count  <= '0;
      tick       <= '0;
      owner_host <= 1'b0;
      is_read    <= 1'b0;
      spi_sclk   <= 1'b0;
      spi_csn    <= 1'b1;
      align_done <= 1'b0;
      host_done  <= 1'b0;
      host_rdata <= '0;
    end else begin
      align_done <= 1'b0;
      host_done  <= 1'b0;

      if (tick != '0) tick <= tick - 1'b1;

      case (state)
        S_IDLE:
          if (start_host || start_align) begin
            shift      <= start_host ? host_frame : align_frame;
            is_read    <= start_host ? host_frame[23] : align_frame[23];
            owner_host <= start_host;
            spi_csn    <= 1'b0;
            bit_count  <= '0;
            tick       <= 4'(HALF_PERIOD - 1);
            state      <= S_SHIFT;
          end

        // mode 0: the converter samples on the rising edge and shifts on the falling edge
        S_SHIFT:
          if (tick == '0) begin
            tick <= 4'(HALF_PERIOD - 1);
            if (!spi_sclk) begin
              spi_sclk <= 1'b1;
              receive  <= {receive[6:0], miso_q};
            end else begin
              spi_sclk <= 1'b0;
              if (bit_count == 5'd23) begin
                state <= S_TRAIL;
              end else begin
                bit_count <= bit_count + 1'b1;
                shift     <= {shift[22:0], 1'b0};
              end
            end
          end

        S_TRAIL:
          if (tick == '0) begin
            spi_csn <= 1'b1;
            tick    <= 4'(HALF_PERIOD - 1);
            state   <= S_GAP;
          end

        S_GAP:
          if (tick == '0) begin
            state <= S_IDLE;
            if (owner_host) begin
              host_done <= 1'b1;
              if (is_read) host_rdata <= receive;
            end else begin
              align_done <= 1'b1;
            end
          end

        default:
          state <= S_IDLE;
      endcase
    end

  // port status, registered from the state of the next cycle
  logic align_running;
  logic align_running_next;
  logic running_next;
  logic align_pending_next;
  logic host_pending_next;

  assign align_running_next = (align_running && !finish) || start_align;
  assign running_next       = (state != S_IDLE && !finish) || start_host || start_align;
  assign align_pending_next = (align_pending && !start_align) || align_valid_q;
  assign host_pending_next  = (host_pending && !start_host) || host_valid_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_running <= 1'b0;
      align_ready   <= 1'b0;
      host_ready    <= 1'b0;
      busy          <= 1'b0;
    end else begin
      align_running <= align_running_next;
      align_ready   <= !align_pending_next && !align_running_next;
      host_ready    <= !running_next && !host_pending_next && !align_pending_next && !align_hold_q;
      busy          <= running_next || host_pending_next || align_pending_next;
    end

`ifndef SYNTHESIS
  // the ports' own rules: one transfer per port at a time, and no host transfer between two
  // sequencer writes of one hold
  logic hold_used;

  always_ff @(posedge clk or posedge rst)
    if (rst)                          hold_used <= 1'b0;
    else if (!align_hold_q)           hold_used <= 1'b0;
    else if (start_align)             hold_used <= 1'b1;

  always_ff @(posedge clk) begin
    if (host_valid_q && (host_pending || (state != S_IDLE && owner_host)))
      $fatal(1, "adc_spi: host transfer sent while another is waiting or running");
    if (align_valid_q && (align_pending || align_running))
      $fatal(1, "adc_spi: sequencer transfer sent while another is waiting or running");
    if (start_host && hold_used)
      $fatal(1, "adc_spi: host transfer between two sequencer writes of one hold");
  end
`endif

endmodule
