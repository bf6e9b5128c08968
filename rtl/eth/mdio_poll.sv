module mdio_poll #(
  parameter logic [4:0] PHY_ADDRESS = 5'd0,
  parameter int         HALF_PERIOD = 20,
  parameter int         POLL_CYCLES = 100_000
) (
  input  logic        clk,
  input  logic        rst,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,

  output logic        link_up,
  output logic        phy_link,
  output logic [15:0] phy_gstat
);

  localparam int FRAME_BITS = 64;

  typedef enum logic [1:0] {WAIT, FRAME, DECIDE} state_t;

  state_t      state;
  logic [$clog2(2*HALF_PERIOD)-1:0] divider;
  logic [$clog2(POLL_CYCLES+1)-1:0] wait_count;
  logic [5:0]  bit_index;
  logic        bit_last;
  logic [1:0]  reg_slot;
  logic [14:0] shift;
  logic        answered;
  logic        all_answered;
  logic        an_enable;
  logic        forced_1000_full;
  logic        link_status;
  logic        an_complete;
  logic        advertise_1000_full;

  logic        mdio_sync;
  logic        fall_tick;
  logic        rise_tick;
  logic [4:0]  reg_address;
  logic [13:0] header;
  logic [3:0]  header_bit;
  logic [15:0] frame_data;

  cdc_sync mdio_in (.clk(clk), .rst(rst), .d(mdio_i), .q(mdio_sync));

  // the ticks are registered from the divider a cycle ahead, so the frame logic starts from flags
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fall_tick <= 1'b1;
      rise_tick <= 1'b0;
    end else begin
      fall_tick <= divider == $bits(divider)'(2*HALF_PERIOD - 1);
      rise_tick <= divider == $bits(divider)'(HALF_PERIOD - 1);
    end

`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && (fall_tick != (divider == '0)
                            || rise_tick != (divider == $bits(divider)'(HALF_PERIOD))
                            || bit_last != (bit_index == 6'(FRAME_BITS - 1))))
      $fatal(1, "mdio_poll: registered clock ticks or last bit disagree with their counters");
`endif

  always_comb
    case (reg_slot)
      2'd0:    reg_address = 5'd0;
      2'd1:    reg_address = 5'd1;
      2'd2:    reg_address = 5'd9;
      default: reg_address = 5'd10;
    endcase

  // start, read opcode, phy and register address
  assign header     = {2'b01, 2'b10, PHY_ADDRESS, reg_address};
  assign header_bit = 4'(6'd45 - bit_index);
  assign frame_data = {shift, mdio_sync};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= WAIT;
      divider      <= '0;
      wait_count   <= '0;
      bit_index    <= '0;
      bit_last     <= 1'b0;
      reg_slot     <= '0;
      shift        <= '0;
      answered     <= 1'b0;
      all_answered <= 1'b0;
      an_enable           <= 1'b0;
      forced_1000_full    <= 1'b0;
      link_status         <= 1'b0;
      an_complete         <= 1'b0;
      advertise_1000_full <= 1'b0;
      phy_gstat    <= '0;
      mdc          <= 1'b0;
      mdio_o       <= 1'b1;
      mdio_oe      <= 1'b0;
      link_up      <= 1'b0;
      phy_link     <= 1'b0;
    end else begin
      divider <= (divider == $bits(divider)'(2*HALF_PERIOD - 1)) ? '0 : divider + 1'b1;
      if (rise_tick) mdc <= 1'b1;
      if (fall_tick) mdc <= 1'b0;

      case (state)
        WAIT:
          if (wait_count == $bits(wait_count)'(POLL_CYCLES)) begin
            if (fall_tick) begin
              state        <= FRAME;
              wait_count   <= '0;
              bit_index    <= '0;
              bit_last     <= 1'b0;
              reg_slot     <= '0;
              all_answered <= 1'b1;
            end
          end else
            wait_count <= wait_count + 1'b1;

        FRAME: begin
          // drive on the falling edge, sample on the rising edge
          if (fall_tick) begin
            mdio_oe <= (bit_index < 6'd46);
            mdio_o  <= (bit_index < 6'd32) ? 1'b1 : header[header_bit];
          end

          if (rise_tick) begin
            if (bit_index == 6'd47) answered <= !mdio_sync;
            shift     <= frame_data[14:0];
            bit_index <= bit_index + 1'b1;
            bit_last  <= bit_index == 6'(FRAME_BITS - 2);
            if (bit_last) begin
              all_answered <= all_answered && answered;
              case (reg_slot)
                2'd0: begin
                  an_enable        <= frame_data[12];
                  forced_1000_full <= frame_data[6] && !frame_data[13] && frame_data[8];
                end
                2'd1: begin
                  link_status <= frame_data[2];
                  an_complete <= frame_data[5];
                end
                2'd2:    advertise_1000_full <= frame_data[9];
                default: phy_gstat           <= frame_data;
              endcase
              reg_slot <= reg_slot + 1'b1;
              if (reg_slot == 2'd3) state <= DECIDE;
            end
          end
        end

        default: begin
          // only a resolved 1000BASE-T full duplex link counts as up
          state    <= WAIT;
          mdio_oe  <= 1'b0;
          phy_link <= all_answered && link_status;
          link_up  <= all_answered && link_status && !phy_gstat[15] &&
                      (an_enable ? (an_complete && advertise_1000_full && phy_gstat[11]) : forced_1000_full);
        end
      endcase
    end

endmodule
