// Squared magnitude of a complex W-bit word over two register stages
module acq_power #(
    parameter int W = 14
) (
    input  logic             clk,
    input  logic [2*W-1:0]   sample,
    output logic [2*W-1:0]   power
);

    // Each component is split as x = high * 2^LOW + low, so that
    // x^2 = {high^2, low^2} + cross * 2^(LOW+1) with cross = high * low.
    // The two squares do not overlap and are joined without an adder.
    localparam int LOW = W / 2;
    localparam int HIGH = W - LOW;

    logic signed [W-1:0]      sample_i;
    logic signed [W-1:0]      sample_q;
    logic signed [HIGH-1:0]   high_i;
    logic signed [HIGH-1:0]   high_q;
    logic signed [LOW:0]      low_i;
    logic signed [LOW:0]      low_q;

    assign sample_i = sample[2*W-1:W];
    assign sample_q = sample[W-1:0];
    assign high_i = sample_i[W-1:LOW];
    assign high_q = sample_q[W-1:LOW];
    assign low_i = {1'b0, sample_i[LOW-1:0]};
    assign low_q = {1'b0, sample_q[LOW-1:0]};

    // stage 1: partial squares
    logic [2*HIGH-2:0]        high_square_i;
    logic [2*HIGH-2:0]        high_square_q;
    logic [2*LOW-1:0]         low_square_i;
    logic [2*LOW-1:0]         low_square_q;
    logic signed [W:0]        cross_i;
    logic signed [W:0]        cross_q;

    always_ff @(posedge clk) begin
        high_square_i <= high_i * high_i;
        high_square_q <= high_q * high_q;
        low_square_i <= sample_i[LOW-1:0] * sample_i[LOW-1:0];
        low_square_q <= sample_q[LOW-1:0] * sample_q[LOW-1:0];
        cross_i <= high_i * low_i;
        cross_q <= high_q * low_q;
    end

    // stage 2: sum of both components
    // The sum is taken modulo 2^(2W), which is exact because the power
    // never exceeds 2^(2W-1).
    logic [2*W-1:0] cross_term_i;
    logic [2*W-1:0] cross_term_q;

    assign cross_term_i = {{(W-1){cross_i[W]}}, cross_i} << (LOW + 1);
    assign cross_term_q = {{(W-1){cross_q[W]}}, cross_q} << (LOW + 1);

    always_ff @(posedge clk) begin
        power <= {1'b0, high_square_i, low_square_i}
               + {1'b0, high_square_q, low_square_q}
               + cross_term_i
               + cross_term_q;
    end

endmodule
