module cdc_handshake #(
  parameter int WIDTH = 32,
  // 0 loads both data registers straight from the request, N > 0 from registered enables,
  // one copy per N data bits
  parameter int LOAD_GROUP = 0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_toggle;
  logic             ack_toggle;
  logic             ack_seen;
  logic             req_seen;
  logic             req_seen_q;
  logic [WIDTH-1:0] hold;
  logic             send;

  cdc_sync ack_sync (.clk(src_clk), .rst(src_rst), .d(ack_toggle), .q(ack_seen));
  cdc_sync req_sync (.clk(dst_clk), .rst(dst_rst), .d(req_toggle), .q(req_seen));

  // hold stays stable from the request toggle until the acknowledge returns
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      req_toggle <= 1'b0;
    end else if (send) begin
      req_toggle <= ~req_toggle;
    end

  if (LOAD_GROUP == 0) begin : direct

    // source side
    assign send      = src_valid && src_ready;
    assign src_ready = !src_rst && (ack_seen == req_toggle);

    always_ff @(posedge src_clk or posedge src_rst)
      if (src_rst)   hold <= '0;
      else if (send) hold <= src_data;

    // destination side
    always_ff @(posedge dst_clk or posedge dst_rst)
      if (dst_rst) begin
        req_seen_q <= 1'b0;
        ack_toggle <= 1'b0;
        dst_valid  <= 1'b0;
        dst_data   <= '0;
      end else begin
        req_seen_q <= req_seen;
        dst_valid  <= 1'b0;
        if (req_seen != req_seen_q) begin
          dst_data   <= hold;
          dst_valid  <= 1'b1;
          ack_toggle <= req_seen;
        end
      end

  end else begin : registered

    // Data is taken one cycle after src_valid && src_ready, and taken again on the other side
    // one cycle after the request is seen. A source must keep src_data for that cycle or send
    // again. The data registers have no reset because only the request qualifies them.
    localparam int COPIES = (WIDTH + LOAD_GROUP - 1) / LOAD_GROUP;

    logic              idle;
    logic [COPIES-1:0] load;
    logic [COPIES-1:0] take;

    // source side
    always_ff @(posedge src_clk or posedge src_rst)
      if (src_rst)                                  idle <= 1'b0;
      else if (src_valid && idle)                   idle <= 1'b0;
      else if (!load[0] && ack_seen == req_toggle)  idle <= 1'b1;

    assign send      = load[0];
    assign src_ready = idle;

    // destination side
    always_ff @(posedge dst_clk or posedge dst_rst)
      if (dst_rst) begin
        req_seen_q <= 1'b0;
        ack_toggle <= 1'b0;
        dst_valid  <= 1'b0;
      end else begin
        req_seen_q <= req_seen;
        dst_valid  <= take[0];
        if (take[0]) ack_toggle <= req_seen_q;
      end

    // The keep attribute stops synthesis from merging the enable copies back into one net.
    for (genvar c = 0; c < COPIES; c++) begin : group
      localparam int LOW  = c * LOAD_GROUP;
      localparam int HIGH = (LOW + LOAD_GROUP < WIDTH ? LOW + LOAD_GROUP : WIDTH) - 1;

      (* keep *)
      always_ff @(posedge src_clk or posedge src_rst)
        if (src_rst) load[c] <= 1'b0;
        else         load[c] <= src_valid && idle;

      (* keep *)
      always_ff @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) take[c] <= 1'b0;
        else         take[c] <= req_seen != req_seen_q;

      always_ff @(posedge src_clk)
        if (load[c]) hold[HIGH:LOW] <= src_data[HIGH:LOW];

      always_ff @(posedge dst_clk)
        if (take[c]) dst_data[HIGH:LOW] <= hold[HIGH:LOW];
    end

  end

endmodule
