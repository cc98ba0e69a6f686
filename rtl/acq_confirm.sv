// The confirm unit finds the secondary-code rotation of one candidate from
// its 25 prompts in the history. For each of the 25 rotations we stream the
// prompts again, form p(n+1) conj(p(n)) a byte at a time with two 8x8
// multipliers and accumulate with the sign of the matching code-chip pair.
// Rotations are compared in order by the L1 norm of their sums, so the
// lowest one wins a tie, and a candidate takes 1,258 cycles.
module acq_confirm
    import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clock_enable,

    // history writes from the combine
    input  logic        hist_write,
    input  logic [9:0]  hist_address,
    input  logic [7:0]  hist_data,

    input  logic        compute,
    input  logic [3:0]  candidate,
    output logic        busy,
    input  logic        clear,

    output logic        newest_valid,
    output logic [3:0]  newest_candidate,
    output logic [4:0]  newest_rotation,
    output logic [21:0] newest_magnitude,

    input  logic [3:0]  index,
    output logic        result_valid,
    output logic [4:0]  result_rotation,
    output logic [21:0] result_magnitude
);

    localparam int PERIODS = CONFIRM_PERIODS;
    localparam int BYTES = 2 * PERIODS;

    // Sign of d(n) for rotation k is bit (n + k) mod 25, one where the
    // code chips at that position and the next differ.
    function automatic logic [PERIODS-1:0] pair_signs();
        logic [PERIODS-1:0] signs;
        for (int i = 0; i < PERIODS; i++) begin
            signs[i] = SECONDARY_CODE[PERIODS-1-i] ^ SECONDARY_CODE[PERIODS-1-((i+1)%PERIODS)];
        end
        return signs;
    endfunction

    localparam logic [PERIODS-1:0] PAIR_SIGNS = pair_signs();

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // History macro on the free clock, so that prompt writes never wait
    // for this unit's clock enable.
    logic       read_enable;
    logic [9:0] read_address;
    logic [7:0] read_data;
    logic [7:0] unused_port0_data;

    sram_1024x8 u_hist (
        .clk              (clk),
        .port0_enable     (hist_write),
        .port0_write      (1'b1),
        .port0_address    (hist_address),
        .port0_write_data (hist_data),
        .port0_read_data  (unused_port0_data),
        .port1_enable     (read_enable),
        .port1_address    (read_address),
        .port1_read_data  (read_data)
    );

    // read sequence, 25 rotations of 50 bytes
    logic [3:0] candidate_held;
    logic [9:0] history_start;
    logic [5:0] byte_index;
    logic [4:0] read_rotation;
    logic [4:0] code_index;
    logic       finish;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            read_enable <= 1'b0;
        end else if (clear) begin
            busy <= 1'b0;
            read_enable <= 1'b0;
        end else if (compute && !busy) begin
            busy <= 1'b1;
            read_enable <= 1'b1;
        end else begin
            if (read_enable && (byte_index == 6'(BYTES - 1)) && (read_rotation == 5'(PERIODS - 1))) begin
                read_enable <= 1'b0;
            end
            if (finish) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (compute && !busy) begin
            candidate_held <= candidate;
            history_start <= {1'b0, candidate, 5'd0} + {2'b00, candidate, 4'd0} + {5'd0, candidate, 1'b0};
            read_address <= {1'b0, candidate, 5'd0} + {2'b00, candidate, 4'd0} + {5'd0, candidate, 1'b0};
            byte_index <= 6'd0;
            read_rotation <= 5'd0;
            code_index <= 5'(PERIODS - 1);
        end else if (read_enable) begin
            if (byte_index == 6'(BYTES - 1)) begin
                byte_index <= 6'd0;
                read_address <= history_start;
                read_rotation <= read_rotation + 5'd1;
                code_index <= read_rotation;
            end else begin
                byte_index <= byte_index + 6'd1;
                read_address <= read_address + 10'd1;
                if (byte_index[0]) begin
                    code_index <= (code_index == 5'(PERIODS - 1)) ? 5'd0 : code_index + 5'd1;
                end
            end
        end
    end

    // byte tags, delayed to meet the read data
    typedef struct packed {
        logic valid;
        logic quadrature;
        logic first_period;
        logic first_product;
        logic last;
        logic negative;
    } byte_tag_t;

    byte_tag_t read_tag;
    byte_tag_t [3:1] tag_delay;

    assign read_tag.valid = read_enable;
    assign read_tag.quadrature = byte_index[0];
    assign read_tag.first_period = (byte_index[5:1] == 5'd0);
    assign read_tag.first_product = (byte_index[5:1] == 5'd1);
    assign read_tag.last = (byte_index == 6'(BYTES - 1));
    assign read_tag.negative = PAIR_SIGNS[code_index];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= 3; k++) begin
                tag_delay[k] <= '0;
            end
        end else if (clear) begin
            for (int k = 1; k <= 3; k++) begin
                tag_delay[k] <= '0;
            end
        end else begin
            tag_delay[1] <= read_tag;
            tag_delay[2] <= tag_delay[1];
            tag_delay[3] <= tag_delay[2];
        end
    end

    logic signed [7:0] byte_held;

    always_ff @(posedge gated_clk) begin
        byte_held <= read_data;
    end

    // products with the previous prompt
    logic signed [7:0]  previous_i;
    logic signed [7:0]  previous_q;
    logic signed [7:0]  current_i;
    logic signed [15:0] product_real;
    logic signed [15:0] product_imag;
    logic signed [7:0]  operand_real;
    logic signed [7:0]  operand_imag;
    byte_tag_t          product_tag;

    assign operand_real = tag_delay[3].quadrature ? previous_q : previous_i;
    assign operand_imag = tag_delay[3].quadrature ? previous_i : previous_q;

    always_ff @(posedge gated_clk) begin
        product_real <= byte_held * operand_real;
        product_imag <= byte_held * operand_imag;
        if (tag_delay[3].valid) begin
            if (!tag_delay[3].quadrature) begin
                current_i <= byte_held;
            end else begin
                previous_i <= current_i;
                previous_q <= byte_held;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_tag <= '0;
        end else if (clear) begin
            product_tag <= '0;
        end else begin
            product_tag <= tag_delay[3];
        end
    end

    // rotation sums
    // The in-phase byte of p(n+1) enters the imaginary part negated.
    logic signed [20:0] sum_real;
    logic signed [20:0] sum_imag;
    logic signed [20:0] term_real;
    logic signed [20:0] term_imag;
    logic               sum_done;

    assign term_real = product_tag.negative ? -21'(product_real) : 21'(product_real);
    assign term_imag = (product_tag.negative == product_tag.quadrature) ? -21'(product_imag) : 21'(product_imag);

    always_ff @(posedge gated_clk) begin
        if (product_tag.valid && !product_tag.first_period) begin
            if (product_tag.first_product && !product_tag.quadrature) begin
                sum_real <= term_real;
                sum_imag <= term_imag;
            end else begin
                sum_real <= sum_real + term_real;
                sum_imag <= sum_imag + term_imag;
            end
        end
    end

    // L1 norm and best rotation
    logic [19:0] size_real;
    logic [19:0] size_imag;
    logic [20:0] magnitude;
    logic        size_done;
    logic        magnitude_done;
    logic [4:0]  rotation;
    logic [4:0]  best_rotation;
    logic [20:0] best_magnitude;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_done <= 1'b0;
            size_done <= 1'b0;
            magnitude_done <= 1'b0;
            finish <= 1'b0;
        end else if (clear) begin
            sum_done <= 1'b0;
            size_done <= 1'b0;
            magnitude_done <= 1'b0;
            finish <= 1'b0;
        end else begin
            sum_done <= product_tag.valid && product_tag.last;
            size_done <= sum_done;
            magnitude_done <= size_done;
            finish <= magnitude_done && (rotation == 5'(PERIODS - 1));
        end
    end

    always_ff @(posedge gated_clk) begin
        size_real <= 20'(sum_real[20] ? -sum_real : sum_real);
        size_imag <= 20'(sum_imag[20] ? -sum_imag : sum_imag);
        magnitude <= {1'b0, size_real} + {1'b0, size_imag};
        if (compute && !busy) begin
            rotation <= 5'd0;
        end else if (magnitude_done) begin
            rotation <= rotation + 5'd1;
            if ((rotation == 5'd0) || (magnitude > best_magnitude)) begin
                best_rotation <= rotation;
                best_magnitude <= magnitude;
            end
        end
    end

    // results per candidate and the newest one
    logic        stored_valid [16];
    logic [4:0]  stored_rotation [16];
    logic [20:0] stored_magnitude [16];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_valid <= 1'b0;
            for (int c = 0; c < 16; c++) begin
                stored_valid[c] <= 1'b0;
            end
        end else if (clear) begin
            newest_valid <= 1'b0;
            for (int c = 0; c < 16; c++) begin
                stored_valid[c] <= 1'b0;
            end
        end else if (finish) begin
            newest_valid <= 1'b1;
            stored_valid[candidate_held] <= 1'b1;
        end
    end

    logic [3:0]  newest_candidate_held;
    logic [4:0]  newest_rotation_held;
    logic [20:0] newest_magnitude_held;

    always_ff @(posedge gated_clk) begin
        if (finish) begin
            newest_candidate_held <= candidate_held;
            newest_rotation_held <= best_rotation;
            newest_magnitude_held <= best_magnitude;
            stored_rotation[candidate_held] <= best_rotation;
            stored_magnitude[candidate_held] <= best_magnitude;
        end
    end

    // The magnitude is at most 2 x 24 x 2^15, so bit 21 is always zero.
    assign newest_candidate = newest_valid ? newest_candidate_held : 4'd0;
    assign newest_rotation = newest_valid ? newest_rotation_held : 5'd0;
    assign newest_magnitude = newest_valid ? {1'b0, newest_magnitude_held} : 22'd0;

    assign result_valid = stored_valid[index];
    assign result_rotation = stored_valid[index] ? stored_rotation[index] : 5'd0;
    assign result_magnitude = stored_valid[index] ? {1'b0, stored_magnitude[index]} : 22'd0;

endmodule
