module place_paths_small (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic [31:0] a_in,
    input  logic [31:0] b_in,
    output logic [31:0] sum_out,
    output logic        parity_out
);

    logic [31:0] a, b, sum, sum_b;

    // adder in the first clock
    always_ff @(posedge clk_a) begin
        a <= a_in;
        b <= b_in;
        sum <= a + b;
    end

    // parity tree in the second clock, fed across the clock boundary
    always_ff @(posedge clk_b) begin
        sum_b <= sum;
        parity_out <= ^sum_b;
    end

    assign sum_out = sum_b;

endmodule
