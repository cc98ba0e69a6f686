// The code-drift unit turns the time since a candidate's detection into the
// code Doppler correction of one confirm step. We multiply the bin's NCO word
// by the elapsed sample count with a shift-add multiplier, one bit a cycle,
// and divide the upper product word by 770 in eight restoring steps. The
// drift in half chips then becomes a whole-chip shift of the replica start
// and a prompt lag inside the candidate's own lag pair, 41 cycles after start.
module acq_code_drift (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic [31:0]       frequency,
    input  logic [31:0]       present_count,
    input  logic [31:0]       detection_count,
    input  logic [8:0]        lag,

    output logic              done,
    output logic signed [6:0] chip_shift,
    output logic [8:0]        prompt_lag
);

    // x = floor(F * elapsed / 2^32) + 385 + 64 * 770, so that x / 770 is the
    // rounded drift plus 64, and the clamp to 0..128 * 770 limits it to +-64.
    localparam logic signed [32:0] HIGH_MIN    = -33'sd49665;
    localparam logic signed [32:0] HIGH_MAX    = 33'sd48895;
    localparam logic [17:0]        DRIFT_OFFSET = 18'd49665;
    localparam logic [17:0]        DIVISOR_TOP  = 18'd98560;

    typedef enum logic [1:0] {
        DRIFT_IDLE,
        DRIFT_MULTIPLY,
        DRIFT_CLAMP,
        DRIFT_DIVIDE
    } drift_state_t;

    drift_state_t state;
    logic [5:0]   count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DRIFT_IDLE;
            count <= '0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                DRIFT_IDLE: begin
                    if (start) begin
                        state <= DRIFT_MULTIPLY;
                        count <= 6'd32;
                    end
                end

                DRIFT_MULTIPLY: begin
                    count <= count - 6'd1;
                    if (count == 6'd1) begin
                        state <= DRIFT_CLAMP;
                    end
                end

                DRIFT_CLAMP: begin
                    state <= DRIFT_DIVIDE;
                    count <= 6'd8;
                end

                DRIFT_DIVIDE: begin
                    count <= count - 6'd1;
                    if (count == 6'd1) begin
                        state <= DRIFT_IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Shift-add multiply, signed word by unsigned count. The two counts may be
    // snapshot starts or boundaries, since only their difference is used. The
    // word and the lag are not copied, because they must hold until done.
    logic [31:0]        multiplier;
    logic signed [32:0] product_high;
    logic signed [32:0] partial_sum;

    assign partial_sum = product_high + (multiplier[0] ? 33'($signed(frequency)) : 33'sd0);

    always_ff @(posedge clk) begin
        if (state == DRIFT_IDLE && start) begin
            multiplier   <= present_count - detection_count;
            product_high <= '0;
        end else if (state == DRIFT_MULTIPLY) begin
            multiplier   <= multiplier >> 1;
            product_high <= partial_sum >>> 1;
        end
    end

    // offset, clamp and restoring division by 770
    logic [17:0] remainder;
    logic [7:0]  quotient;

    always_ff @(posedge clk) begin
        if (state == DRIFT_CLAMP) begin
            if (product_high < HIGH_MIN) begin
                remainder <= '0;
            end else if (product_high > HIGH_MAX) begin
                remainder <= DIVISOR_TOP;
            end else begin
                remainder <= product_high[17:0] + DRIFT_OFFSET;
            end
            quotient <= '0;
        end else if (state == DRIFT_DIVIDE) begin
            if (remainder >= DIVISOR_TOP) begin
                remainder <= (remainder - DIVISOR_TOP) << 1;
                quotient  <= {quotient[6:0], 1'b1};
            end else begin
                remainder <= remainder << 1;
                quotient  <= {quotient[6:0], 1'b0};
            end
        end
    end

    // The quotient is the drift plus 64. An odd drift flips the lag within
    // its pair, and an even lag moving up takes one more whole chip.
    logic [6:0] shift_value;

    assign shift_value = quotient[7:1] - 7'd32 + {6'd0, quotient[0] & ~lag[0]};
    assign chip_shift = $signed(shift_value);
    assign prompt_lag = {lag[8:1], lag[0] ^ quotient[0]};

endmodule
