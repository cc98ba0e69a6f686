// Carrier NCO and wipe-off for the two samples of one first-stage read.
// The phase restarts at zero on start and advances by the frequency word on every read, and the
// second sample of a read (n + 512) uses the same phase plus 512 times the frequency word. The
// table index is ready one cycle after the read and the table two cycles after it, so the samples
// must arrive three cycles after their advance. The wiped words follow one cycle later, or two
// with SPLIT_WIPE.
module acq_nco
    import acq_pkg::*;
#(
    parameter int W = 14,
    parameter bit SPLIT_WIPE = 1'b0
) (
    input  logic           clk,
    input  logic           start,
    input  logic [31:0]    frequency,
    input  logic           advance,
    input  logic [7:0]     sample_a,
    input  logic [7:0]     sample_b,
    output logic [2*W-1:0] wiped_a,
    output logic [2*W-1:0] wiped_b
);

    localparam int SHIFT = wipe_shift(W);
    localparam int ROUND = (SHIFT < 0) ? -SHIFT : 0;
    localparam int WIDE = 14 + ((SHIFT > 0) ? SHIFT : 0);
    localparam logic signed [WIDE-1:0] WORD_MAX = WIDE'((1 << (W - 1)) - 1);
    localparam logic signed [WIDE-1:0] WORD_MIN = WIDE'(-(1 << (W - 1)));

    // round(127 cos(2 pi k / 64)) for the first quarter, k = 0..16
    function automatic logic signed [7:0] quarter(input logic [4:0] index);
        case (index)
            5'd0:    return 8'sd127;
            5'd1:    return 8'sd126;
            5'd2:    return 8'sd125;
            5'd3:    return 8'sd122;
            5'd4:    return 8'sd117;
            5'd5:    return 8'sd112;
            5'd6:    return 8'sd106;
            5'd7:    return 8'sd98;
            5'd8:    return 8'sd90;
            5'd9:    return 8'sd81;
            5'd10:   return 8'sd71;
            5'd11:   return 8'sd60;
            5'd12:   return 8'sd49;
            5'd13:   return 8'sd37;
            5'd14:   return 8'sd25;
            5'd15:   return 8'sd12;
            default: return 8'sd0;
        endcase
    endfunction

    function automatic logic signed [7:0] cosine(input logic [5:0] index);
        logic [4:0] offset;
        logic [4:0] mirror;
        offset = {1'b0, index[3:0]};
        mirror = 5'd16 - offset;
        case (index[5:4])
            2'd0:    return quarter(offset);
            2'd1:    return -quarter(mirror);
            2'd2:    return -quarter(offset);
            default: return quarter(mirror);
        endcase
    endfunction

    // 13-bit wiped value to a W-bit word
    function automatic logic signed [W-1:0] to_word(input logic signed [12:0] value);
        logic signed [WIDE-1:0] wide;
        if (SHIFT >= 0) begin
            wide = WIDE'(value) <<< SHIFT;
        end else begin
            wide = (WIDE'(value) + WIDE'(1 << (ROUND - 1))) >>> ROUND;
        end
        if (wide > WORD_MAX) begin
            return W'(WORD_MAX);
        end else if (wide < WORD_MIN) begin
            return W'(WORD_MIN);
        end
        return W'(wide);
    endfunction

    // Phase accumulator in two halves. The upper half takes the lower half's carry one cycle
    // later, so it always holds the upper half of the previous cycle's phase, and a 32-bit carry
    // chain never sits in one cycle.
    logic [31:0] frequency_word;
    logic [15:0] phase_lower;
    logic [15:0] phase_upper;
    logic        lower_carry;
    logic        advanced;
    logic        upper_carry_b;
    logic [16:0] lower_sum;
    // only the carry of this sum is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  lower_sum_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign lower_sum = {1'b0, phase_lower} + {1'b0, frequency_word[15:0]};

    // the low nine bits of 512 F are zero, so only bits 15:9 of the lower half can carry
    assign lower_sum_b = {1'b0, phase_lower[15:9]} + {1'b0, frequency_word[6:0]};

    always_ff @(posedge clk) begin
        if (start) begin
            frequency_word <= frequency;
            phase_lower <= '0;
            phase_upper <= '0;
            lower_carry <= 1'b0;
            advanced <= 1'b0;
            upper_carry_b <= 1'b0;
        end else begin
            if (advance) begin
                phase_lower <= lower_sum[15:0];
            end
            lower_carry <= advance && lower_sum[16];
            advanced <= advance;
            upper_carry_b <= lower_sum_b[7];
            phase_upper <= phase_upper + (advanced ? frequency_word[31:16] : 16'd0)
                           + {15'd0, lower_carry};
        end
    end

    // table index of sample n and of sample n + 512, one cycle after the read
    // only the six index bits of this sum are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] upper_sum_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  index_a;
    logic [5:0]  index_b;

    assign upper_sum_b = phase_upper + frequency_word[22:7] + {15'd0, upper_carry_b};

    always_ff @(posedge clk) begin
        index_a <= phase_upper[15:10];
        index_b <= upper_sum_b[15:10];
    end

    // table
    logic signed [7:0] cos_a;
    logic signed [7:0] sin_a;
    logic signed [7:0] cos_b;
    logic signed [7:0] sin_b;

    always_ff @(posedge clk) begin
        cos_a <= cosine(index_a);
        sin_a <= cosine(index_a - 6'd16);
        cos_b <= cosine(index_b);
        sin_b <= cosine(index_b - 6'd16);
    end

    // wipe-off, y = x * e^(-j phase)
    logic signed [3:0]  sample_a_i;
    logic signed [3:0]  sample_a_q;
    logic signed [3:0]  sample_b_i;
    logic signed [3:0]  sample_b_q;
    logic signed [12:0] mixed_a_i;
    logic signed [12:0] mixed_a_q;
    logic signed [12:0] mixed_b_i;
    logic signed [12:0] mixed_b_q;

    assign sample_a_i = sample_a[7:4];
    assign sample_a_q = sample_a[3:0];
    assign sample_b_i = sample_b[7:4];
    assign sample_b_q = sample_b[3:0];

    assign mixed_a_i = 13'(sample_a_i * cos_a) + 13'(sample_a_q * sin_a);
    assign mixed_a_q = 13'(sample_a_q * cos_a) - 13'(sample_a_i * sin_a);
    assign mixed_b_i = 13'(sample_b_i * cos_b) + 13'(sample_b_q * sin_b);
    assign mixed_b_q = 13'(sample_b_q * cos_b) - 13'(sample_b_i * sin_b);

    // SPLIT_WIPE registers the products before the scaling, for one more cycle of latency
    if (SPLIT_WIPE) begin : g_split
        logic signed [12:0] held_a_i;
        logic signed [12:0] held_a_q;
        logic signed [12:0] held_b_i;
        logic signed [12:0] held_b_q;

        always_ff @(posedge clk) begin
            held_a_i <= mixed_a_i;
            held_a_q <= mixed_a_q;
            held_b_i <= mixed_b_i;
            held_b_q <= mixed_b_q;
            wiped_a <= {to_word(held_a_i), to_word(held_a_q)};
            wiped_b <= {to_word(held_b_i), to_word(held_b_q)};
        end
    end else begin : g_direct
        always_ff @(posedge clk) begin
            wiped_a <= {to_word(mixed_a_i), to_word(mixed_a_q)};
            wiped_b <= {to_word(mixed_b_i), to_word(mixed_b_q)};
        end
    end

endmodule
