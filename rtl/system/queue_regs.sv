module queue_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        regs_valid,
  input  logic        regs_write,
  input  logic [31:0] regs_addr,
  input  logic [31:0] regs_wdata,
  input  logic [3:0]  write_select,
  output logic        regs_ready,
  output logic [31:0] regs_rdata,
  output logic        regs_error,

  output logic        ack_enable,
  output logic [11:0] window,
  output logic [31:0] ack_timeout,
  output logic        ack_valid,
  output logic [31:0] ack_run,
  output logic [31:0] ack_sequence,

  input  logic [31:0] write_count,
  input  logic [31:0] send_count,
  input  logic [31:0] ack_count,
  input  logic [31:0] drops_pending,
  input  logic [31:0] dropped_total,
  input  logic [31:0] aborted_total,
  input  logic [31:0] rejected_total,
  input  logic [31:0] rewind_total,
  input  logic        mem_ready,
  input  logic        sender_busy,
  input  logic        record_open
);

  localparam logic [7:0] A_QUEUE_CONTROL = 8'h00;
  localparam logic [7:0] A_ACK_TIMEOUT   = 8'h04;
  localparam logic [7:0] A_ACK_RUN       = 8'h08;
  localparam logic [7:0] A_ACK_SEQUENCE  = 8'h0C;
  localparam logic [7:0] A_QUEUE_WRITE   = 8'h10;
  localparam logic [7:0] A_QUEUE_SEND    = 8'h14;
  localparam logic [7:0] A_QUEUE_ACK     = 8'h18;
  localparam logic [7:0] A_QUEUE_STATUS  = 8'h1C;
  localparam logic [7:0] A_DROPS_PENDING = 8'h20;
  localparam logic [7:0] A_DROPPED       = 8'h24;
  localparam logic [7:0] A_ABORTED       = 8'h28;
  localparam logic [7:0] A_ACK_REJECTED  = 8'h2C;
  localparam logic [7:0] A_REWINDS       = 8'h30;

  localparam logic [11:0] WINDOW_RESET  = 12'd64;
  localparam logic [31:0] TIMEOUT_RESET = 32'd10_000_000;

  logic [11:0] level;
  logic [23:0] unused_address;

  assign unused_address = regs_addr[31:8];
  logic [31:0] read_value;
  logic [31:0] read_value_q;
  logic        known;
  logic        writable;

  // regs_addr is held from the cycle before regs_valid, so the selected value is registered
  always_ff @(posedge clk)
    read_value_q <= read_value;

  assign level = write_count[11:0] - ack_count[11:0];

  // the registers are words below 0x40, so four address bits select the read value
  always_comb begin
    known      = regs_addr[7:6] == '0 && regs_addr[1:0] == '0;
    writable   = 1'b0;
    read_value = '0;
    case (regs_addr[5:2])
      A_QUEUE_CONTROL[5:2]: begin read_value = {4'd0, window, 15'd0, ack_enable}; writable = 1'b1; end
      A_ACK_TIMEOUT[5:2]:   begin read_value = ack_timeout; writable = 1'b1; end
      A_ACK_RUN[5:2]:       begin read_value = ack_run; writable = 1'b1; end
      A_ACK_SEQUENCE[5:2]:  begin read_value = ack_sequence; writable = 1'b1; end
      A_QUEUE_WRITE[5:2]:   read_value = write_count;
      A_QUEUE_SEND[5:2]:    read_value = send_count;
      A_QUEUE_ACK[5:2]:     read_value = ack_count;
      A_QUEUE_STATUS[5:2]:  read_value = {4'd0, level, 13'd0, record_open, sender_busy, mem_ready};
      A_DROPS_PENDING[5:2]: read_value = drops_pending;
      A_DROPPED[5:2]:       read_value = dropped_total;
      A_ABORTED[5:2]:       read_value = aborted_total;
      A_ACK_REJECTED[5:2]:  read_value = rejected_total;
      A_REWINDS[5:2]:       read_value = rewind_total;
      default:              known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      regs_ready   <= 1'b0;
      regs_rdata   <= '0;
      regs_error   <= 1'b0;
      ack_enable   <= 1'b0;
      window       <= WINDOW_RESET;
      ack_timeout  <= TIMEOUT_RESET;
      ack_valid    <= 1'b0;
      ack_run      <= '0;
      ack_sequence <= '0;
    end else begin
      regs_ready <= 1'b0;
      regs_error <= 1'b0;
      regs_rdata <= '0;
      ack_valid  <= 1'b0;
      if (regs_valid && !regs_ready) begin
        regs_ready <= 1'b1;
        if (!known || (regs_write && !writable)) regs_error <= 1'b1;
        else if (!regs_write) regs_rdata <= read_value_q;
        if (write_select[0]) begin
          ack_enable <= regs_wdata[0];
          window     <= regs_wdata[27:16];
        end
        if (write_select[1]) ack_timeout <= regs_wdata;
        if (write_select[2]) ack_run <= regs_wdata;
        if (write_select[3]) begin
          ack_sequence <= regs_wdata;
          ack_valid    <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  logic [31:0] address_before;

  always_ff @(posedge clk)
    address_before <= regs_addr;

  always_ff @(posedge clk)
    if (regs_valid && !regs_ready && regs_addr != address_before)
      $fatal(1, "queue_regs: address not held in the cycle before the request");

  always_ff @(posedge clk)
    if (regs_valid && write_select != (regs_write && regs_addr[7:4] == '0 && regs_addr[1:0] == '0
                                       ? 4'(1 << regs_addr[3:2]) : 4'd0))
      $fatal(1, "queue_regs: write select disagrees with the address");
`endif

endmodule
