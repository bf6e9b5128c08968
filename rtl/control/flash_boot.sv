module flash_boot #(
  parameter bit GOLDEN = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic        ready_sig,

  // single-word flash operations, carried out by the controller
  output logic        op_start,
  output logic [1:0]  op_kind,
  output logic [23:0] op_address,
  output logic [31:0] op_wdata,
  input  logic        op_done,
  input  logic        op_failed,
  input  logic [31:0] op_rdata,

  // kept through a system reset, set only by configuration
  output logic        finished,
  output logic        count_valid,
  output logic [15:0] load_count,
  output logic [1:0]  mark_state,
  output logic        reload
);

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_PROGRAM = 2'd1;
  localparam logic [1:0] OP_ERASE   = 2'd2;

  localparam logic [23:0] MARK_BASE  = 24'hC0_0000;
  localparam logic [23:0] COUNT_BASE = 24'hC1_0000;
  localparam int          COUNT_WORDS = 16384;

  typedef enum logic [3:0] {
    B_SEARCH,
    B_LAST1,
    B_LAST2,
    B_PLACE,
    B_WRAP,
    B_STORE,
    B_READY,
    B_MARK0,
    B_MARK1,
    B_DECIDE,
    B_DONE,
    B_RELOAD
  } state_t;

  state_t      state;
  logic        waiting;
  logic [14:0] low;
  logic [14:0] high;
  logic [14:0] written;
  logic [14:0] index;
  logic [15:0] count_next;
  logic        mark_word0;

  logic [14:0] middle;
  logic        erased;
  logic        valid;

  assign middle = 15'((16'(low) + 16'(high)) >> 1);

  // The word checks are registered, because the read word is in place several cycles before
  // its operation ends: the engine keeps chip select high for eight cycles after the last bit.
  always_ff @(posedge clk) begin
    erased <= op_rdata == 32'hFFFF_FFFF;
    valid  <= op_rdata[31:16] == ~op_rdata[15:0];
  end

`ifndef SYNTHESIS
  logic [31:0] rdata_before;

  always_ff @(posedge clk) begin
    rdata_before <= op_rdata;
    if (enable && waiting && op_done && op_rdata != rdata_before)
      $fatal(1, "flash_boot: read word changed in the cycle before its operation ended");
  end
`endif

  // results of the sequence
  // These registers have no reset: a system reset must not make the image count its load again.
  logic        finished_set;
  logic        count_set;
  logic        mark_set;
  logic        reload_set;
  logic [1:0]  mark_found;

  initial begin
    finished    = 1'b0;
    count_valid = 1'b0;
    load_count  = '0;
    mark_state  = '0;
    reload      = 1'b0;
  end

  // a flash that never finishes a write ends the sequence, with a count of 0 if it had none
  logic failed;

  assign failed = enable && waiting && op_done && op_failed;

  // The count result reads enable, waiting and the state from one cycle earlier, to keep the
  // enable fanout and the state decode off its load. An operation ends tens of cycles after its
  // start, so the three have held for longer than that.
  logic op_waiting;
  logic store_waiting;
  logic count_failed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op_waiting    <= 1'b0;
      store_waiting <= 1'b0;
    end else begin
      op_waiting    <= enable && waiting;
      store_waiting <= enable && waiting && state == B_STORE;
    end

  assign count_failed = op_waiting && op_done && op_failed;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (op_done && (op_waiting != (enable && waiting)
                    || store_waiting != (enable && waiting && state == B_STORE)))
      $fatal(1, "flash_boot: count result flags differ from the sequencer");
`endif

  // The first clk_sys edge can come with the reset's own assertion, while the strobes are still
  // unknown in a four-state simulation. The results take no strobe in the first two cycles after
  // configuration, which rst_sys covers anyway, so they never become unknown.
  logic [1:0] settle;

  initial settle = '0;

  always_ff @(posedge clk)
    settle <= {settle[0], 1'b1};

  always_ff @(posedge clk)
    if (settle[1]) begin
      if (finished_set) finished    <= 1'b1;
      if (count_set)    count_valid <= 1'b1;
      if (count_set)    load_count  <= count_failed ? '0 : count_next;
      if (mark_set)     mark_state  <= mark_found;
      if (reload_set)   reload      <= 1'b1;
    end

  assign mark_found = !erased ? 2'd2 : mark_word0 ? 2'd1 : 2'd0;

  always_comb begin
    finished_set = 1'b0;
    count_set    = 1'b0;
    mark_set     = 1'b0;
    reload_set   = 1'b0;
    if (count_failed)
      count_set = !count_valid;
    else if (store_waiting && op_done)
      count_set = 1'b1;
    if (!failed && enable && waiting && op_done)
      case (state)
        B_MARK1:  mark_set   = 1'b1;
        B_DECIDE: reload_set = GOLDEN;
        default: ;
      endcase
    if (enable && state == B_DONE) finished_set = 1'b1;
  end

  // sequence
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= B_SEARCH;
      waiting    <= 1'b0;
      low        <= '0;
      high       <= 15'(COUNT_WORDS);
      written    <= '0;
      index      <= '0;
      count_next <= '0;
      mark_word0 <= 1'b0;
      op_start   <= 1'b0;
      op_kind    <= OP_READ;
      op_address <= '0;
      op_wdata   <= '0;
    end else begin
      op_start <= 1'b0;

      if (enable && !waiting) begin
        case (state)
          // binary search for the first erased word of the counter sector
          B_SEARCH:
            if (low < high) begin
              op_start   <= 1'b1;
              op_kind    <= OP_READ;
              op_address <= COUNT_BASE + {7'd0, middle, 2'd0};
              waiting    <= 1'b1;
            end else begin
              written <= low;
              state   <= B_LAST1;
            end

          B_LAST1:
            if (written == '0) begin
              count_next <= 16'd1;
              state      <= B_PLACE;
            end else begin
              op_start   <= 1'b1;
              op_kind    <= OP_READ;
              op_address <= COUNT_BASE + {7'd0, written - 1'b1, 2'd0};
              waiting    <= 1'b1;
            end

          B_LAST2: begin
            op_start   <= 1'b1;
            op_kind    <= OP_READ;
            op_address <= COUNT_BASE + {7'd0, written - 15'd2, 2'd0};
            waiting    <= 1'b1;
          end

          // a full sector is erased before the new count goes to its first word
          B_PLACE:
            if (written == 15'(COUNT_WORDS)) begin
              index <= '0;
              state <= B_WRAP;
            end else begin
              index <= written;
              state <= B_STORE;
            end

          B_WRAP: begin
            op_start   <= 1'b1;
            op_kind    <= OP_ERASE;
            op_address <= COUNT_BASE;
            waiting    <= 1'b1;
          end

          B_STORE: begin
            op_start   <= 1'b1;
            op_kind    <= OP_PROGRAM;
            op_address <= COUNT_BASE + {7'd0, index, 2'd0};
            op_wdata   <= {~count_next, count_next};
            waiting    <= 1'b1;
          end

          B_READY:
            if (ready_sig) state <= B_MARK0;

          B_MARK0, B_MARK1: begin
            op_start   <= 1'b1;
            op_kind    <= OP_READ;
            op_address <= state == B_MARK0 ? MARK_BASE : MARK_BASE + 24'd4;
            waiting    <= 1'b1;
          end

          B_DECIDE:
            if (GOLDEN && mark_state != 2'd2) begin
              op_start   <= 1'b1;
              op_kind    <= OP_PROGRAM;
              op_address <= MARK_BASE + {20'd0, mark_state, 2'd0};
              op_wdata   <= '0;
              waiting    <= 1'b1;
            end else if (!GOLDEN && mark_state != 2'd0) begin
              op_start   <= 1'b1;
              op_kind    <= OP_ERASE;
              op_address <= MARK_BASE;
              waiting    <= 1'b1;
            end else begin
              state <= B_DONE;
            end

          default: ;
        endcase

      end else if (failed) begin
        waiting <= 1'b0;
        state   <= B_DONE;
      end else if (enable && op_done) begin
        waiting <= 1'b0;
        case (state)
          B_SEARCH:
            if (erased) high <= middle;
            else        low  <= middle + 1'b1;

          // a torn word is skipped, and the count passes over its value
          B_LAST1:
            if (valid) begin
              count_next <= op_rdata[15:0] + 1'b1;
              state      <= B_PLACE;
            end else if (written >= 15'd2) begin
              state <= B_LAST2;
            end else begin
              count_next <= {1'b0, written} + 1'b1;
              state      <= B_PLACE;
            end

          B_LAST2: begin
            count_next <= valid ? op_rdata[15:0] + 16'd2 : {1'b0, written} + 1'b1;
            state      <= B_PLACE;
          end

          B_WRAP:
            state <= B_STORE;

          B_STORE:
            state <= GOLDEN ? B_MARK0 : B_READY;

          B_MARK0: begin
            mark_word0 <= !erased;
            state      <= B_MARK1;
          end

          B_MARK1:
            state <= B_DECIDE;

          B_DECIDE:
            state <= GOLDEN ? B_RELOAD : B_DONE;

          default: ;
        endcase
      end
    end

endmodule
