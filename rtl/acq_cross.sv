// Cross spectra against the BOC and PRN replicas
//
// For each bin pair (k, N - k) we read S and R at k, then at N - k, from port
// 1 in consecutive cycles. The two replica values give 2B and 2P by conjugate
// symmetry. The two transform multipliers form conj(S) * 2B and conj(S) * 2P
// for k in one cycle and with the conjugated factors for N - k in the next.
// The results go back through port 0 to the same bit-reversed addresses in
// BOC and PRN, always after both replica values of the pair have been read.
module acq_cross #(
    parameter int W = 14
) (
    input  logic           clk,
    input  logic           rst_n,

    // control
    input  logic           start,
    output logic           busy,

    // reads of SIG and PRN, one bank a cycle
    output logic           read_enable0,
    output logic           read_enable1,
    output logic [8:0]     read_address,
    input  logic [2*W-1:0] sig_read_data0,
    input  logic [2*W-1:0] sig_read_data1,
    input  logic [2*W-1:0] prn_read_data0,
    input  logic [2*W-1:0] prn_read_data1,

    // writes of BOC and PRN, one bank a cycle
    output logic           write_enable0,
    output logic           write_enable1,
    output logic [8:0]     write_address,
    output logic [2*W-1:0] boc_write_data,
    output logic [2*W-1:0] prn_write_data,

    // multipliers of the transform, conj(coefficient) * factor
    output logic [2*W+1:0] boc_factor,
    output logic [2*W+1:0] prn_factor,
    output logic [2*W-1:0] coefficient,
    input  logic [4*W+3:0] boc_product,
    input  logic [4*W+3:0] prn_product
);

    import acq_pkg::*;

    localparam int SHIFT = cross_shift(W);
    localparam int FULL = 2 * W + 2;

    function automatic logic [W-1:0] saturate(input logic signed [FULL-1:0] value);
        logic [FULL-W:0] upper;
        upper = value[FULL-1:W-1];
        if ((&upper) || !(|upper)) begin
            return value[W-1:0];
        end
        return value[FULL-1] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    endfunction

    typedef struct packed {
        logic       bank;
        logic       mirror;
        logic [8:0] address;
    } token_t;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN
    } state_t;

    state_t     state;
    logic [9:0] pair;
    logic       mirror;
    logic       empty;

    // bin sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= IDLE;
            pair   <= 10'd0;
            mirror <= 1'b0;
            busy   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        pair   <= 10'd0;
                        mirror <= 1'b0;
                        busy   <= 1'b1;
                        state  <= RUN;
                    end
                end
                RUN: begin
                    mirror <= !mirror;
                    if (mirror) begin
                        pair <= pair + 10'd1;
                        if (pair == 10'd512) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (empty) begin
                        busy  <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // spectrum address of bin k is bitrev(k)
    logic [9:0] bin;
    logic [9:0] address;

    assign bin = mirror ? 10'd0 - pair : pair;

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            address[k] = bin[9-k];
        end
    end

    // token pipeline, index 0 is the read and index 7 the write
    logic [7:0] pipe_valid;
    token_t     pipe [0:7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid    <= '0;
            read_enable0  <= 1'b0;
            read_enable1  <= 1'b0;
            write_enable0 <= 1'b0;
            write_enable1 <= 1'b0;
        end else begin
            pipe_valid    <= {pipe_valid[6:0], state == RUN};
            read_enable0  <= (state == RUN) && !(^address);
            read_enable1  <= (state == RUN) && (^address);
            write_enable0 <= pipe_valid[6] && !pipe[6].bank;
            write_enable1 <= pipe_valid[6] && pipe[6].bank;
        end
    end

    always_ff @(posedge clk) begin
        pipe[0].bank    <= ^address;
        pipe[0].mirror  <= mirror;
        pipe[0].address <= address[9:1];
        for (int k = 1; k <= 7; k++) begin
            pipe[k] <= pipe[k-1];
        end
    end

    assign read_address = pipe[0].address;
    assign write_address = pipe[7].address;
    assign empty = !(|pipe_valid);

    // bank select
    logic [2*W-1:0] signal_word;
    logic [2*W-1:0] replica_word;

    assign signal_word = pipe[2].bank ? sig_read_data1 : sig_read_data0;
    assign replica_word = pipe[2].bank ? prn_read_data1 : prn_read_data0;

    // S waits two cycles to meet its factors
    logic [2*W-1:0] signal_1;
    logic [2*W-1:0] signal_2;
    logic [2*W-1:0] replica_held;

    always_ff @(posedge clk) begin
        signal_1 <= signal_word;
        signal_2 <= signal_1;
        if (!pipe[2].mirror) begin
            replica_held <= replica_word;
        end
    end

    // 2B and 2P, then their conjugates
    // With R[k] = a + jb and R[N-k] = c + jd, 2B = (a+c) + j(b-d) and
    // 2P = (b+d) + j(c-a). The imaginary parts are reloaded with their
    // negations for the mirror cycle.
    logic signed [W-1:0] a;
    logic signed [W-1:0] b;
    logic signed [W-1:0] c;
    logic signed [W-1:0] d;

    assign a = signed'(replica_held[2*W-1:W]);
    assign b = signed'(replica_held[W-1:0]);
    assign c = signed'(replica_word[2*W-1:W]);
    assign d = signed'(replica_word[W-1:0]);

    logic signed [W:0] boc_re;
    logic signed [W:0] boc_im;
    logic signed [W:0] boc_im_mirror;
    logic signed [W:0] prn_re;
    logic signed [W:0] prn_im;
    logic signed [W:0] prn_im_mirror;

    always_ff @(posedge clk) begin
        if (pipe[2].mirror) begin
            boc_re        <= (W + 1)'(a) + (W + 1)'(c);
            boc_im        <= (W + 1)'(b) - (W + 1)'(d);
            boc_im_mirror <= (W + 1)'(d) - (W + 1)'(b);
            prn_re        <= (W + 1)'(b) + (W + 1)'(d);
            prn_im        <= (W + 1)'(c) - (W + 1)'(a);
            prn_im_mirror <= (W + 1)'(a) - (W + 1)'(c);
        end else begin
            boc_im <= boc_im_mirror;
            prn_im <= prn_im_mirror;
        end
    end

    // conj(S) * X, rounded to the word
    logic signed [FULL-1:0] boc_product_re;
    logic signed [FULL-1:0] boc_product_im;
    logic signed [FULL-1:0] prn_product_re;
    logic signed [FULL-1:0] prn_product_im;

    assign boc_factor = {boc_re, boc_im};
    assign prn_factor = {prn_re, prn_im};
    assign coefficient = signal_2;
    assign boc_product_re = signed'(boc_product[2*FULL-1:FULL]);
    assign boc_product_im = signed'(boc_product[FULL-1:0]);
    assign prn_product_re = signed'(prn_product[2*FULL-1:FULL]);
    assign prn_product_im = signed'(prn_product[FULL-1:0]);

    always_ff @(posedge clk) begin
        boc_write_data <= {saturate(boc_product_re >>> SHIFT), saturate(boc_product_im >>> SHIFT)};
        prn_write_data <= {saturate(prn_product_re >>> SHIFT), saturate(prn_product_im >>> SHIFT)};
    end

endmodule
