module reg_bridge
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [7:0]  opcode,
  input  logic [8:0]  count,
  input  logic [31:0] address,

  output logic        fetch_valid,
  output logic [7:0]  fetch_index,
  input  logic        fetch_done,
  input  logic [31:0] fetch_data,

  output logic        done,
  output logic [7:0]  status,
  output logic [8:0]  done_count,
  output logic [31:0] fail_address,
  output logic [31:0] read_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [31:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {IDLE, FETCH, ACCESS} state_t;

  state_t      state;
  logic        write_op;
  logic [8:0]  remaining;
  logic [31:0] current;
  logic [31:0] wdata;

  assign fetch_valid = (state == FETCH);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      write_op     <= 1'b0;
      remaining    <= '0;
      current      <= '0;
      wdata        <= '0;
      fetch_index  <= '0;
      done         <= 1'b0;
      status       <= STATUS_OK;
      done_count   <= '0;
      fail_address <= '0;
      read_data    <= '0;
      reg_valid    <= 1'b0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            write_op     <= (opcode != OP_READ);
            remaining    <= count;
            current      <= address;
            fetch_index  <= '0;
            done_count   <= '0;
            fail_address <= address;
            read_data    <= '0;
            state        <= (opcode == OP_READ) ? ACCESS : FETCH;
          end

        FETCH:
          if (fetch_done) begin
            wdata <= fetch_data;
            state <= ACCESS;
          end

        default: begin
          if (!reg_valid) begin
            reg_valid <= 1'b1;
            reg_write <= write_op;
            reg_addr  <= current;
            reg_wdata <= wdata;
          end

          if (reg_valid && reg_ready) begin
            reg_valid <= 1'b0;
            if (reg_error) begin
              // a refused word ends the burst, so later words are never written
              state        <= IDLE;
              done         <= 1'b1;
              status       <= STATUS_REFUSED;
              fail_address <= current;
            end else begin
              done_count  <= done_count + 1'b1;
              if (!write_op) read_data <= reg_rdata;
              remaining   <= remaining - 1'b1;
              current     <= current + 32'd4;
              fetch_index <= fetch_index + 1'b1;
              if (remaining == 9'd1) begin
                state  <= IDLE;
                done   <= 1'b1;
                status <= STATUS_OK;
              end else
                state <= FETCH;
            end
          end
        end
      endcase
    end

endmodule
