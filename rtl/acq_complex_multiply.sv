// Complex product at full precision over two register stages
//
// The coefficient is split into a low and a high half, so the first stage
// holds eight half-width real products and the second adds them and the
// caller's rounding bias into the real and imaginary sums. With conjugate set
// the result is conj(coefficient) * factor. The sums leave unrounded, so the
// caller picks the shift. The mode is taken with the operands and the bias is
// only read in the second stage.
module acq_complex_multiply #(
    parameter int W = 14
) (
    input  logic                  clk,
    input  logic                  conjugate,
    input  logic signed [W:0]     factor_re,
    input  logic signed [W:0]     factor_im,
    input  logic signed [W-1:0]   coefficient_re,
    input  logic signed [W-1:0]   coefficient_im,
    input  logic signed [2*W+1:0] bias,
    output logic signed [2*W+1:0] product_re,
    output logic signed [2*W+1:0] product_im
);

    localparam int LOW = W / 2;
    localparam int PART = W + LOW + 2;
    localparam int FULL = 2 * W + 2;

    // coefficient halves, the low one unsigned
    logic signed [LOW:0]     low_re;
    logic signed [LOW:0]     low_im;
    logic signed [W-LOW-1:0] high_re;
    logic signed [W-LOW-1:0] high_im;

    assign low_re = signed'({1'b0, coefficient_re[LOW-1:0]});
    assign low_im = signed'({1'b0, coefficient_im[LOW-1:0]});
    assign high_re = signed'(coefficient_re[W-1:LOW]);
    assign high_im = signed'(coefficient_im[W-1:LOW]);

    // half products
    logic signed [PART-1:0] rr_low;
    logic signed [PART-1:0] rr_high;
    logic signed [PART-1:0] ii_low;
    logic signed [PART-1:0] ii_high;
    logic signed [PART-1:0] ri_low;
    logic signed [PART-1:0] ri_high;
    logic signed [PART-1:0] ir_low;
    logic signed [PART-1:0] ir_high;
    logic                   conjugate_held;

    always_ff @(posedge clk) begin
        conjugate_held <= conjugate;
        rr_low  <= PART'(factor_re) * PART'(low_re);
        rr_high <= PART'(factor_re) * PART'(high_re);
        ii_low  <= PART'(factor_im) * PART'(low_im);
        ii_high <= PART'(factor_im) * PART'(high_im);
        ri_low  <= PART'(factor_re) * PART'(low_im);
        ri_high <= PART'(factor_re) * PART'(high_im);
        ir_low  <= PART'(factor_im) * PART'(low_re);
        ir_high <= PART'(factor_im) * PART'(high_re);
    end

    // sums
    // A product is negated by inverting both halves and adding their carries,
    // so the two sign patterns share one adder tree.
    logic [FULL-1:0]        flip_ii;
    logic [FULL-1:0]        flip_ri;
    logic signed [FULL-1:0] carry;

    assign flip_ii = {FULL{!conjugate_held}};
    assign flip_ri = {FULL{conjugate_held}};
    assign carry = (FULL'(1) <<< LOW) + FULL'(1);

    always_ff @(posedge clk) begin
        product_re <= (FULL'(rr_high) <<< LOW) + FULL'(rr_low)
            + signed'((FULL'(ii_high) ^ flip_ii) <<< LOW) + signed'(FULL'(ii_low) ^ flip_ii)
            + (conjugate_held ? FULL'(0) : carry) + bias;
        product_im <= (FULL'(ir_high) <<< LOW) + FULL'(ir_low)
            + signed'((FULL'(ri_high) ^ flip_ri) <<< LOW) + signed'(FULL'(ri_low) ^ flip_ri)
            + (conjugate_held ? carry : FULL'(0)) + bias;
    end

endmodule
