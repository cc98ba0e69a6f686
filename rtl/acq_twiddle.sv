// Twiddle table for the transform, folded to a quarter wave
module acq_twiddle #(
    parameter int W = 14
) (
    input  logic                clk,
    input  logic [8:0]          index,
    output logic signed [W-1:0] twiddle_re,
    output logic signed [W-1:0] twiddle_im
);

    // The cast rounds half away from zero, as the twiddle definition needs.
    function automatic logic [W-2:0] quarter_wave(input int m);
        return (W - 1)'(longint'((2.0 ** (W - 2)) * $cos(2.0 * 3.141592653589793 * m / 1024.0)));
    endfunction

    logic [W-2:0] cosine_table [257];

    for (genvar m = 0; m <= 256; m++) begin : g_table
        assign cosine_table[m] = quarter_wave(m);
    end

    // fold the index
    // Above a quarter turn we use cos(2 pi k/1024) = -COSINE[512 - k] and
    // sin(2 pi k/1024) = COSINE[k - 256]. Below it the sine is COSINE[256 - k].
    logic [8:0] cosine_index;
    logic [8:0] sine_index;
    logic       negate_1;

    always_ff @(posedge clk) begin
        if (index[8]) begin
            cosine_index <= 9'd0 - index;
            sine_index   <= index - 9'd256;
        end else begin
            cosine_index <= index;
            sine_index   <= 9'd256 - index;
        end
        negate_1 <= index[8];
    end

    // look up
    logic [W-2:0] cosine_value;
    logic [W-2:0] sine_value;
    logic         negate_2;

    always_ff @(posedge clk) begin
        cosine_value <= cosine_table[cosine_index];
        sine_value   <= cosine_table[sine_index];
        negate_2     <= negate_1;
    end

    // tw = cos - j sin
    always_ff @(posedge clk) begin
        if (negate_2) begin
            twiddle_re <= -signed'({1'b0, cosine_value});
        end else begin
            twiddle_re <= signed'({1'b0, cosine_value});
        end
        twiddle_im <= -signed'({1'b0, sine_value});
    end

endmodule
