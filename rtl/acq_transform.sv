// Transform control, address generator and butterflies A and B
//
// The two butterflies run in lockstep on the same addresses and twiddles, one
// butterfly each a cycle, so a stage takes 512 cycles and then drains before
// the next stage reads. The forward phase is decimation in frequency on SIG
// (A) and PRN (B), with stage 0 fed from the snapshot and the replica chips
// instead of memory. The inverse phase is decimation in time on BOC (A) and
// PRN (B). Each butterfly reads its operands from opposite parity banks and
// writes its results back in place.
module acq_transform #(
    parameter int W = 14,
    parameter int SNAP_LATENCY = 4
) (
    input  logic             clk,
    input  logic             rst_n,

    // control
    input  logic             forward_start,
    input  logic             inverse_start,
    output logic             busy,
    output logic             inverse,

    // snapshot
    output logic             snap_read,
    output logic [8:0]       snap_index,
    output logic             snap_hold,
    input  logic [2*W-1:0]   wiped_a,
    input  logic [2*W-1:0]   wiped_b,

    // replica
    output logic [7:0]       chip_index,
    input  logic             chip_bit,

    // memory reads, both banks
    output logic             read_enable,
    output logic [8:0]       read_address0,
    output logic [8:0]       read_address1,
    input  logic [2*W-1:0]   a_read_data0,
    input  logic [2*W-1:0]   a_read_data1,
    input  logic [2*W-1:0]   b_read_data0,
    input  logic [2*W-1:0]   b_read_data1,

    // memory writes, both banks
    output logic             write_enable,
    output logic [8:0]       write_address0,
    output logic [8:0]       write_address1,
    output logic [2*W-1:0]   a_write_data0,
    output logic [2*W-1:0]   a_write_data1,
    output logic [2*W-1:0]   b_write_data0,
    output logic [2*W-1:0]   b_write_data1,

    // multipliers lent to the cross spectra
    input  logic             cross_mode,
    input  logic [2*W+1:0]   cross_factor_a,
    input  logic [2*W+1:0]   cross_factor_b,
    input  logic [2*W-1:0]   cross_coefficient,
    output logic [4*W+3:0]   cross_product_a,
    output logic [4*W+3:0]   cross_product_b
);

    import acq_pkg::*;

    // SNAP_LATENCY must be 3 or more
    localparam int PREDELAY = SNAP_LATENCY - 2;
    localparam logic [9:0] SIGNAL_HALVING = forward_signal_halving(W);
    localparam logic [9:0] REPLICA_HALVING = forward_replica_halving(W);
    localparam logic [9:0] INVERSE_HALVING = inverse_halving(W);
    localparam int AMPLITUDE = replica_amplitude(W);

    typedef struct packed {
        logic       swap;
        logic [8:0] address0;
        logic [8:0] address1;
    } token_t;

    typedef struct packed {
        token_t     token;
        logic [8:0] index;
        logic [8:0] twiddle;
    } issue_t;

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        RUN,
        DRAIN,
        FINISH
    } state_t;

    state_t     state;
    logic [3:0] stage;
    logic [8:0] count;
    logic       pending;
    logic       empty;

    logic from_snapshot;
    logic halve_a;
    logic halve_b;

    // stage sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            stage         <= 4'd0;
            count         <= 9'd0;
            inverse       <= 1'b0;
            busy          <= 1'b0;
            from_snapshot <= 1'b0;
            halve_a       <= 1'b0;
            halve_b       <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (forward_start || inverse_start) begin
                        stage         <= 4'd0;
                        count         <= 9'd0;
                        inverse       <= inverse_start;
                        busy          <= 1'b1;
                        state         <= forward_start ? HOLD : RUN;
                        from_snapshot <= forward_start;
                        halve_a       <= forward_start ? SIGNAL_HALVING[0] : INVERSE_HALVING[0];
                        halve_b       <= forward_start ? REPLICA_HALVING[0] : INVERSE_HALVING[0];
                    end
                end
                HOLD: begin
                    state <= RUN;
                end
                RUN: begin
                    count <= count + 9'd1;
                    if (count == 9'd511) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!pending) begin
                        if (stage == 4'(STAGES - 1)) begin
                            state <= FINISH;
                        end else begin
                            stage         <= stage + 4'd1;
                            state         <= RUN;
                            from_snapshot <= 1'b0;
                            halve_a       <= inverse ? INVERSE_HALVING[stage + 4'd1] : SIGNAL_HALVING[stage + 4'd1];
                            halve_b       <= inverse ? INVERSE_HALVING[stage + 4'd1] : REPLICA_HALVING[stage + 4'd1];
                        end
                    end
                end
                FINISH: begin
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

    // butterfly addresses
    // Inserting a zero at bit p of the count gives the lower operand i, and
    // the upper one is i + 2^p. The twiddle index is the count shifted up and
    // truncated to nine bits.
    logic [3:0] position;
    logic [9:0] low_mask;
    logic [9:0] lower;
    logic [8:0] lower_address;
    logic [8:0] upper_address;
    logic       parity;
    logic [8:0] twiddle_index;

    assign position = inverse ? stage : 4'(STAGES - 1) - stage;
    assign low_mask = (10'd1 << position) - 10'd1;
    assign lower = ({1'b0, count} & low_mask) | (({1'b0, count} & ~low_mask) << 1);
    assign lower_address = lower[9:1];
    assign upper_address = 9'((lower | (10'd1 << position)) >> 1);
    assign parity = ^lower;
    assign twiddle_index = inverse ? (count << (4'(STAGES - 1) - stage)) : (count << stage);

    // issue
    logic   issue_valid;
    issue_t issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            read_enable <= 1'b0;
            snap_read   <= 1'b0;
        end else begin
            issue_valid <= (state == RUN);
            read_enable <= (state == RUN) && !from_snapshot;
            snap_read   <= (state == RUN) && from_snapshot;
        end
    end

    always_ff @(posedge clk) begin
        issue.token.swap     <= parity;
        issue.token.address0 <= parity ? upper_address : lower_address;
        issue.token.address1 <= parity ? lower_address : upper_address;
        issue.index          <= count;
        issue.twiddle        <= twiddle_index;
    end

    assign read_address0 = issue.token.address0;
    assign read_address1 = issue.token.address1;
    assign snap_index = issue.index;

    // snapshot alignment
    // Stage 0 data arrive SNAP_LATENCY cycles after the read instead of two,
    // so stage 0 tokens wait here to line up with the memory read timing.
    logic [PREDELAY-1:0] delayed_valid;
    issue_t              delayed [PREDELAY];
    logic                aligned_valid;
    issue_t              aligned;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed_valid <= '0;
        end else begin
            delayed_valid <= PREDELAY'({delayed_valid, issue_valid && from_snapshot});
        end
    end

    always_ff @(posedge clk) begin
        delayed[0] <= issue;
        for (int k = 1; k < PREDELAY; k++) begin
            delayed[k] <= delayed[k-1];
        end
    end

    assign aligned_valid = from_snapshot ? delayed_valid[PREDELAY-1] : issue_valid;
    assign aligned = from_snapshot ? delayed[PREDELAY-1] : issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_hold <= 1'b0;
        end else begin
            snap_hold <= (state == IDLE && forward_start) || (state == HOLD)
                || (from_snapshot && (state == RUN || issue_valid || (|delayed_valid)));
        end
    end

    // token pipeline, index 2 is the read data and index 7 the write
    logic [7:1] pipe_valid;
    token_t     pipe [1:7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[6:1], aligned_valid};
        end
    end

    always_ff @(posedge clk) begin
        pipe[1] <= aligned.token;
        for (int k = 2; k <= 7; k++) begin
            pipe[k] <= pipe[k-1];
        end
    end

    assign pending = issue_valid || (|delayed_valid) || (|pipe_valid[5:1]);
    assign empty = !(|pipe_valid[7:6]);

    // replica chips
    logic odd_1;
    logic odd_2;

    always_ff @(posedge clk) begin
        chip_index <= aligned.index[8:1];
        odd_1      <= aligned.index[0];
        odd_2      <= odd_1;
    end

    logic signed [W-1:0] replica_boc;
    logic signed [W-1:0] replica_prn;

    assign replica_boc = (chip_bit ^ odd_2) ? -W'(AMPLITUDE) : W'(AMPLITUDE);
    assign replica_prn = chip_bit ? -W'(AMPLITUDE) : W'(AMPLITUDE);

    // twiddles, due with the butterfly factors in cycle 4
    logic [8:0]          twiddle_delayed;
    logic signed [W-1:0] twiddle_re;
    logic signed [W-1:0] twiddle_im;

    always_ff @(posedge clk) begin
        twiddle_delayed <= aligned.twiddle;
    end

    acq_twiddle #(
        .W (W)
    ) u_twiddle (
        .clk        (clk),
        .index      (twiddle_delayed),
        .twiddle_re (twiddle_re),
        .twiddle_im (twiddle_im)
    );

    // operand selection
    // The selected operands are registered before the butterflies, because
    // the read data already pass the array and source multiplexers.
    logic [2*W-1:0] a_in_a;
    logic [2*W-1:0] a_in_b;
    logic [2*W-1:0] b_in_a;
    logic [2*W-1:0] b_in_b;

    always_ff @(posedge clk) begin
        if (from_snapshot) begin
            a_in_a <= wiped_a;
            a_in_b <= wiped_b;
            b_in_a <= {replica_boc, replica_prn};
            b_in_b <= '0;
        end else if (pipe[2].swap) begin
            a_in_a <= a_read_data1;
            a_in_b <= a_read_data0;
            b_in_a <= b_read_data1;
            b_in_b <= b_read_data0;
        end else begin
            a_in_a <= a_read_data0;
            a_in_b <= a_read_data1;
            b_in_a <= b_read_data0;
            b_in_b <= b_read_data1;
        end
    end

    // butterflies
    logic [2*W-1:0] a_out_a;
    logic [2*W-1:0] a_out_b;
    logic [2*W-1:0] b_out_a;
    logic [2*W-1:0] b_out_b;

    acq_butterfly #(
        .W (W)
    ) u_butterfly_a (
        .clk               (clk),
        .rst_n             (rst_n),
        .inverse           (inverse),
        .halve             (halve_a),
        .in_a              (a_in_a),
        .in_b              (a_in_b),
        .twiddle_re        (twiddle_re),
        .twiddle_im        (twiddle_im),
        .out_a             (a_out_a),
        .out_b             (a_out_b),
        .cross_mode        (cross_mode),
        .cross_factor      (cross_factor_a),
        .cross_coefficient (cross_coefficient),
        .product_re        (cross_product_a[4*W+3:2*W+2]),
        .product_im        (cross_product_a[2*W+1:0])
    );

    acq_butterfly #(
        .W (W)
    ) u_butterfly_b (
        .clk               (clk),
        .rst_n             (rst_n),
        .inverse           (inverse),
        .halve             (halve_b),
        .in_a              (b_in_a),
        .in_b              (b_in_b),
        .twiddle_re        (twiddle_re),
        .twiddle_im        (twiddle_im),
        .out_a             (b_out_a),
        .out_b             (b_out_b),
        .cross_mode        (cross_mode),
        .cross_factor      (cross_factor_b),
        .cross_coefficient (cross_coefficient),
        .product_re        (cross_product_b[4*W+3:2*W+2]),
        .product_im        (cross_product_b[2*W+1:0])
    );

    // write back in place
    assign write_enable = pipe_valid[7];
    assign write_address0 = pipe[7].address0;
    assign write_address1 = pipe[7].address1;
    assign a_write_data0 = pipe[7].swap ? a_out_b : a_out_a;
    assign a_write_data1 = pipe[7].swap ? a_out_a : a_out_b;
    assign b_write_data0 = pipe[7].swap ? b_out_b : b_out_a;
    assign b_write_data1 = pipe[7].swap ? b_out_a : b_out_b;

endmodule
