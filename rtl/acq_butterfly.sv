// Radix-2 butterfly for the forward and inverse transforms
//
// In the forward transform (decimation in frequency) we form a + b and a - b
// first and multiply the difference by the twiddle, and in the inverse
// transform (decimation in time) the twiddle multiplies b first. Outputs
// appear in the fourth cycle after their inputs. While cross_mode is set the
// multiplier is lent to the cross-spectrum phase, which supplies its own
// operands and takes the unrounded product. The mode is registered here a
// cycle after cross_mode and steers the multiplier from that flop.
module acq_butterfly #(
    parameter int W = 14
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  inverse,
    input  logic                  halve,
    input  logic [2*W-1:0]        in_a,
    input  logic [2*W-1:0]        in_b,
    input  logic signed [W-1:0]   twiddle_re,
    input  logic signed [W-1:0]   twiddle_im,
    output logic [2*W-1:0]        out_a,
    output logic [2*W-1:0]        out_b,

    // cross spectra, conj(coefficient) * factor
    input  logic                  cross_mode,
    input  logic [2*W+1:0]        cross_factor,
    input  logic [2*W-1:0]        cross_coefficient,
    output logic signed [2*W+1:0] product_re,
    output logic signed [2*W+1:0] product_im
);

    import acq_pkg::*;

    localparam int FULL = 2 * W + 2;
    localparam int ROUNDED = W + 4;
    localparam int WIDE = W + 5;
    localparam int CROSS_SHIFT = cross_shift(W);

    function automatic logic [W-1:0] saturate(input logic signed [WIDE-1:0] value);
        logic [WIDE-W:0] upper;
        upper = value[WIDE-1:W-1];
        if ((&upper) || !(|upper)) begin
            return value[W-1:0];
        end
        return value[WIDE-1] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    endfunction

    logic signed [W-1:0] a_re;
    logic signed [W-1:0] a_im;
    logic signed [W-1:0] b_re;
    logic signed [W-1:0] b_im;

    assign a_re = signed'(in_a[2*W-1:W]);
    assign a_im = signed'(in_a[W-1:0]);
    assign b_re = signed'(in_b[2*W-1:W]);
    assign b_im = signed'(in_b[W-1:0]);

    // sum and difference, or pass through
    logic signed [W:0] pass_re;
    logic signed [W:0] pass_im;
    logic signed [W:0] factor_re;
    logic signed [W:0] factor_im;

    always_ff @(posedge clk) begin
        if (inverse) begin
            pass_re   <= (W + 1)'(a_re);
            pass_im   <= (W + 1)'(a_im);
            factor_re <= (W + 1)'(b_re);
            factor_im <= (W + 1)'(b_im);
        end else begin
            pass_re   <= (W + 1)'(a_re) + (W + 1)'(b_re);
            pass_im   <= (W + 1)'(a_im) + (W + 1)'(b_im);
            factor_re <= (W + 1)'(a_re) - (W + 1)'(b_re);
            factor_im <= (W + 1)'(a_im) - (W + 1)'(b_im);
        end
    end

    // multiplier mode
    // cross_mode comes from the cross unit with a fanout of several hundred, so
    // each butterfly keeps its own copy next to the multiplier. The one-cycle
    // lag is safe because the cross phase first uses the multiplier three
    // cycles after cross_mode rises, and the transform only after it has fallen
    // and the sequencer has started the inverse phase.
    logic cross_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_select <= 1'b0;
        end else begin
            cross_select <= cross_mode;
        end
    end

    // twiddle product, or the cross product
    logic                   shift_more;
    logic signed [FULL-1:0] bias;
    logic signed [W:0]      multiply_factor_re;
    logic signed [W:0]      multiply_factor_im;
    logic signed [W-1:0]    multiply_coefficient_re;
    logic signed [W-1:0]    multiply_coefficient_im;

    assign shift_more = halve && !inverse;

    always_comb begin
        if (cross_select) begin
            multiply_factor_re      = signed'(cross_factor[2*W+1:W+1]);
            multiply_factor_im      = signed'(cross_factor[W:0]);
            multiply_coefficient_re = signed'(cross_coefficient[2*W-1:W]);
            multiply_coefficient_im = signed'(cross_coefficient[W-1:0]);
            bias                    = (CROSS_SHIFT > 0) ? (FULL'(1) <<< (CROSS_SHIFT - 1)) : '0;
        end else begin
            multiply_factor_re      = factor_re;
            multiply_factor_im      = factor_im;
            multiply_coefficient_re = twiddle_re;
            multiply_coefficient_im = twiddle_im;
            bias                    = shift_more ? (FULL'(1) <<< (W - 2)) : (FULL'(1) <<< (W - 3));
        end
    end

    acq_complex_multiply #(
        .W (W)
    ) u_multiply (
        .clk            (clk),
        .conjugate      (cross_select),
        .factor_re      (multiply_factor_re),
        .factor_im      (multiply_factor_im),
        .coefficient_re (multiply_coefficient_re),
        .coefficient_im (multiply_coefficient_im),
        .bias           (bias),
        .product_re     (product_re),
        .product_im     (product_im)
    );

    logic signed [W:0] pass_2_re;
    logic signed [W:0] pass_2_im;
    logic signed [W:0] pass_3_re;
    logic signed [W:0] pass_3_im;

    always_ff @(posedge clk) begin
        pass_2_re <= pass_re;
        pass_2_im <= pass_im;
        pass_3_re <= pass_2_re;
        pass_3_im <= pass_2_im;
    end

    // The forward difference path is rounded by W - 2 + h in one step, the
    // inverse product by W - 2 alone, because its halving comes after the sum.
    logic signed [ROUNDED-1:0] rounded_re;
    logic signed [ROUNDED-1:0] rounded_im;

    assign rounded_re = shift_more ? ROUNDED'(product_re >>> (W - 1)) : ROUNDED'(product_re >>> (W - 2));
    assign rounded_im = shift_more ? ROUNDED'(product_im >>> (W - 1)) : ROUNDED'(product_im >>> (W - 2));

    // outputs
    // rnd(x, h) = (x + h) >>> h, so the halving carry joins the sum.
    logic signed [WIDE-1:0] carry;
    logic signed [WIDE-1:0] left_re;
    logic signed [WIDE-1:0] left_im;
    logic signed [WIDE-1:0] right_re;
    logic signed [WIDE-1:0] right_im;

    assign carry = signed'(WIDE'(halve));

    always_comb begin
        if (inverse) begin
            left_re  = WIDE'(pass_3_re) + WIDE'(rounded_re) + carry;
            left_im  = WIDE'(pass_3_im) + WIDE'(rounded_im) + carry;
            right_re = WIDE'(pass_3_re) - WIDE'(rounded_re) + carry;
            right_im = WIDE'(pass_3_im) - WIDE'(rounded_im) + carry;
        end else begin
            left_re  = WIDE'(pass_3_re) + carry;
            left_im  = WIDE'(pass_3_im) + carry;
            right_re = WIDE'(rounded_re);
            right_im = WIDE'(rounded_im);
        end
    end

    always_ff @(posedge clk) begin
        if (halve) begin
            out_a <= {saturate(left_re >>> 1), saturate(left_im >>> 1)};
        end else begin
            out_a <= {saturate(left_re), saturate(left_im)};
        end
        if (halve && inverse) begin
            out_b <= {saturate(right_re >>> 1), saturate(right_im >>> 1)};
        end else begin
            out_b <= {saturate(right_re), saturate(right_im)};
        end
    end

endmodule
