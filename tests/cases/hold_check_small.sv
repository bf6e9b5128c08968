module hold_check_small (
    input  logic clk_a,
    input  logic clk_b,
    input  logic din,
    output logic parity_out,
    output logic sampled_out
);

    logic [7:0] shift;
    logic parity, mixed, sampled, sampled_again;

    // shift register, a one-LUT path and a path of one or two LUTs in the first clock
    always_ff @(posedge clk_a) begin
        shift <= {shift[6:0], din};
        parity <= ^shift[7:4];
        mixed <= shift[0] ^ (&shift[6:1]);
    end

    // one bit into the second clock, a crossing the hold check only counts
    always_ff @(posedge clk_b) begin
        sampled <= shift[7];
        sampled_again <= sampled;
    end

    assign parity_out = parity ^ mixed;
    assign sampled_out = sampled_again;

endmodule
