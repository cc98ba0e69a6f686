// The combine pass reads two lags a cycle from the BOC and PRN path arrays,
// squares them, subtracts the weighted PRN power from the BOC power and
// writes or adds the shifted result into the surface (even lags in u_surf0,
// odd lags in u_surf1). We track the step's best lag on the written values,
// hand the larger lag of each pair to the peak list on a peak pass, and on a
// confirm pass store the scaled BOC prompt in the candidate history. Between
// passes the surface can be read out for the register file.
module acq_combine
    import acq_pkg::*;
#(
    parameter int W = 14
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            clock_enable,

    // pass control
    input  logic            start,
    input  logic [5:0]      window,
    input  logic [5:0]      bin,
    input  logic [1:0]      surface_mode,
    input  logic            peak_enable,
    input  logic [3:0]      weight,
    input  logic            prompt_enable,
    input  logic            prompt_zero,
    input  logic [8:0]      prompt_lag,
    input  logic [3:0]      prompt_candidate,
    input  logic [4:0]      prompt_period,
    output logic            busy,
    output logic [8:0]      best_lag,
    output logic [31:0]     best_power,

    // path arrays
    output logic            combine_read,
    output logic [7:0]      combine_pair,
    input  logic [2*W-1:0]  boc_even,
    input  logic [2*W-1:0]  boc_odd,
    input  logic [2*W-1:0]  prn_even,
    input  logic [2*W-1:0]  prn_odd,

    // peak offers
    output logic            offer_valid,
    output logic [5:0]      offer_window,
    output logic [5:0]      offer_bin,
    output logic [8:0]      offer_lag,
    output logic [31:0]     offer_power,

    // candidate history
    output logic            hist_write,
    output logic [9:0]      hist_address,
    output logic [7:0]      hist_data,

    // surface readout
    input  logic            surf_read_request,
    input  logic [9:0]      surf_read_address,
    output logic            surf_read_done,
    output logic [31:0]     surf_read_data
);

    localparam int COMBINE_SHIFT = combine_shift(W);
    localparam int PROMPT_SHIFT = prompt_shift(W);

    // Both powers are at most 2^(2W-1), so 8 pB + 7 - w pP fits in 2W + 4 bits
    localparam int WEIGHTED_BITS = 2 * W + 4;
    localparam int VALUE_BITS = WEIGHTED_BITS - 3 - COMBINE_SHIFT;
    localparam int SUM_BITS = (VALUE_BITS > 32) ? VALUE_BITS + 1 : 33;

    // Cycles from the last path-array read until busy falls. The last
    // surface write is 7 cycles after the read and its offer one cycle
    // later. The peak list settles three cycles after the offer, and busy
    // stays high one cycle beyond that, so a clock enable that follows busy
    // covers the peak list too.
    localparam logic [3:0] DRAIN_LAST = 4'd10;

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // pass configuration
    logic       surface_write;
    logic       surface_add;
    logic       peak_pass;
    logic [3:0] weight_held;
    logic       prompt_pass;
    logic       prompt_clear;
    logic [8:0] prompt_lag_held;
    logic [8:0] history_base;
    logic       slot;

    assign slot = offer_bin[0];

    always_ff @(posedge gated_clk) begin
        if (start) begin
            surface_write <= (surface_mode != 2'd0);
            surface_add <= surface_mode[1];
            peak_pass <= peak_enable;
            weight_held <= weight;
            prompt_pass <= prompt_enable;
            prompt_clear <= prompt_zero;
            prompt_lag_held <= prompt_lag;
            history_base <= {1'b0, prompt_candidate, 4'd0}
                          + {2'b00, prompt_candidate, 3'd0}
                          + {5'd0, prompt_candidate}
                          + {4'd0, prompt_period};
            offer_window <= window;
            offer_bin <= bin;
        end
    end

    // pass sequence
    logic [3:0] drain_count;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            combine_read <= 1'b0;
            combine_pair <= 8'd0;
            drain_count <= 4'd0;
        end else if (start) begin
            busy <= 1'b1;
            combine_read <= 1'b1;
            combine_pair <= 8'd0;
            drain_count <= 4'd0;
        end else if (combine_read) begin
            combine_pair <= combine_pair + 8'd1;
            if (combine_pair == 8'd255) begin
                combine_read <= 1'b0;
            end
        end else if (busy) begin
            drain_count <= drain_count + 4'd1;
            if (drain_count == DRAIN_LAST) begin
                busy <= 1'b0;
            end
        end
    end

    // read tags by cycle after the path-array read
    logic       pair_valid [1:8];
    logic [7:0] pair_index [1:6];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= 8; k++) begin
                pair_valid[k] <= 1'b0;
            end
        end else begin
            pair_valid[1] <= combine_read;
            for (int k = 2; k <= 8; k++) begin
                pair_valid[k] <= pair_valid[k-1];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        pair_index[1] <= combine_pair;
        for (int k = 2; k <= 6; k++) begin
            pair_index[k] <= pair_index[k-1];
        end
    end

    // path data, cycle 3
    logic [2*W-1:0] boc_even_held;
    logic [2*W-1:0] boc_odd_held;
    logic [2*W-1:0] prn_even_held;
    logic [2*W-1:0] prn_odd_held;

    always_ff @(posedge gated_clk) begin
        boc_even_held <= boc_even;
        boc_odd_held <= boc_odd;
        prn_even_held <= prn_even;
        prn_odd_held <= prn_odd;
    end

    // squared magnitudes, cycle 5
    logic [2*W-1:0] power_boc_even;
    logic [2*W-1:0] power_boc_odd;
    logic [2*W-1:0] power_prn_even;
    logic [2*W-1:0] power_prn_odd;

    acq_power #(.W(W)) u_power_boc_even (
        .clk    (gated_clk),
        .sample (boc_even_held),
        .power  (power_boc_even)
    );

    acq_power #(.W(W)) u_power_boc_odd (
        .clk    (gated_clk),
        .sample (boc_odd_held),
        .power  (power_boc_odd)
    );

    acq_power #(.W(W)) u_power_prn_even (
        .clk    (gated_clk),
        .sample (prn_even_held),
        .power  (power_prn_even)
    );

    acq_power #(.W(W)) u_power_prn_odd (
        .clk    (gated_clk),
        .sample (prn_odd_held),
        .power  (power_prn_odd)
    );

    // weighted difference and pass shift, cycle 6
    // pB - floor(w pP / 8) equals ceil((8 pB - w pP) / 8), so the floor of
    // the whole expression shifted by 3 + COMBINE_SHIFT after adding 7 gives
    // the same value with a single carry chain.
    logic [VALUE_BITS-1:0] value_even;
    logic [VALUE_BITS-1:0] value_odd;

    function automatic logic [VALUE_BITS-1:0] weighted_value(
        input logic [2*W-1:0] boc_power,
        input logic [2*W-1:0] prn_power,
        input logic [3:0]     weight_eighths
    );
        logic [WEIGHTED_BITS-1:0] weighted;
        weighted = {1'b0, boc_power, 3'b111} - weight_eighths * {4'd0, prn_power};
        return VALUE_BITS'($signed(weighted) >>> (3 + COMBINE_SHIFT));
    endfunction

    always_ff @(posedge gated_clk) begin
        value_even <= weighted_value(power_boc_even, power_prn_even, weight_held);
        value_odd <= weighted_value(power_boc_odd, power_prn_odd, weight_held);
    end

    // surface reads, issued in cycle 4 for the add in cycle 6
    logic       surface_read_even;
    logic       surface_read_odd;
    logic [8:0] surface_read_address;
    logic [2:0] readout_stage;
    logic       readout_odd;
    logic       readout_accept;

    assign readout_accept = surf_read_request && !busy && (readout_stage == 3'd0) && !surf_read_done;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            surface_read_even <= 1'b0;
            surface_read_odd <= 1'b0;
        end else if (pair_valid[3]) begin
            surface_read_even <= surface_add;
            surface_read_odd <= surface_add;
        end else begin
            surface_read_even <= readout_accept && !surf_read_address[0];
            surface_read_odd <= readout_accept && surf_read_address[0];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pair_valid[3]) begin
            surface_read_address <= {slot, pair_index[3]};
        end else if (readout_accept) begin
            surface_read_address <= {surf_read_address[9], surf_read_address[8:1]};
        end
    end

    // saturating write or add, cycle 7
    logic [31:0]         surface_old_even;
    logic [31:0]         surface_old_odd;
    logic [SUM_BITS-1:0] sum_even;
    logic [SUM_BITS-1:0] sum_odd;
    logic                surface_write_enable;
    logic [8:0]          surface_write_address;
    logic [31:0]         surface_data_even;
    logic [31:0]         surface_data_odd;

    function automatic logic [31:0] saturate(input logic [SUM_BITS-1:0] sum);
        if (!sum[SUM_BITS-1] && (sum[SUM_BITS-2:31] != '0)) begin
            return 32'h7fff_ffff;
        end else if (sum[SUM_BITS-1] && (sum[SUM_BITS-2:31] != '1)) begin
            return 32'h8000_0000;
        end else begin
            return sum[31:0];
        end
    endfunction

    assign sum_even = {{(SUM_BITS-VALUE_BITS){value_even[VALUE_BITS-1]}}, value_even}
                    + ({{(SUM_BITS-32){surface_old_even[31]}}, surface_old_even} & {SUM_BITS{surface_add}});
    assign sum_odd = {{(SUM_BITS-VALUE_BITS){value_odd[VALUE_BITS-1]}}, value_odd}
                   + ({{(SUM_BITS-32){surface_old_odd[31]}}, surface_old_odd} & {SUM_BITS{surface_add}});

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            surface_write_enable <= 1'b0;
        end else begin
            surface_write_enable <= pair_valid[6] && surface_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        surface_write_address <= {slot, pair_index[6]};
        surface_data_even <= saturate(sum_even);
        surface_data_odd <= saturate(sum_odd);
    end

    sram_512x32 u_surf0 (
        .clk           (gated_clk),
        .write_enable  (surface_write_enable),
        .write_address (surface_write_address),
        .write_data    (surface_data_even),
        .read_enable   (surface_read_even),
        .read_address  (surface_read_address),
        .read_data     (surface_old_even)
    );

    sram_512x32 u_surf1 (
        .clk           (gated_clk),
        .write_enable  (surface_write_enable),
        .write_address (surface_write_address),
        .write_data    (surface_data_odd),
        .read_enable   (surface_read_odd),
        .read_address  (surface_read_address),
        .read_data     (surface_old_odd)
    );

    // pair winner, cycle 8 (the even lag wins a tie)
    logic odd_wins;

    assign odd_wins = $signed(surface_data_odd) > $signed(surface_data_even);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
        end else begin
            offer_valid <= pair_valid[7] && peak_pass;
        end
    end

    always_ff @(posedge gated_clk) begin
        offer_lag <= {surface_write_address[7:0], odd_wins};
        offer_power <= odd_wins ? surface_data_odd : surface_data_even;
    end

    // step best over the written values, lowest lag on a tie
    logic best_found;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            best_lag <= 9'd0;
            best_power <= 32'd0;
        end else if (start) begin
            best_found <= 1'b0;
            best_lag <= 9'd0;
            best_power <= 32'd0;
        end else if (pair_valid[8] && surface_write) begin
            if (!best_found || ($signed(offer_power) > $signed(best_power))) begin
                best_found <= 1'b1;
                best_lag <= offer_lag;
                best_power <= offer_power;
            end
        end
    end

    // prompt capture in cycle 3, history writes of I then Q
    logic       prompt_capture;
    logic [W-1:0] prompt_i;
    logic [W-1:0] prompt_q;
    logic [7:0] prompt_q_byte;
    logic       hist_second;

    function automatic logic [7:0] prompt_byte(input logic [W-1:0] component);
        logic [W:0] rounded;
        rounded = {component[W-1], component};
        if (PROMPT_SHIFT > 0) begin
            rounded = rounded + ((W+1)'(1) << (PROMPT_SHIFT - 1));
            rounded = $signed(rounded) >>> PROMPT_SHIFT;
        end
        if (!rounded[W] && (rounded[W-1:7] != '0)) begin
            return 8'h7f;
        end else if (rounded[W] && (rounded[W-1:7] != '1)) begin
            return 8'h80;
        end else begin
            return rounded[7:0];
        end
    endfunction

    assign prompt_capture = prompt_pass && pair_valid[3] && (pair_index[3] == prompt_lag_held[8:1]);
    assign prompt_i = prompt_lag_held[0] ? boc_odd_held[2*W-1:W] : boc_even_held[2*W-1:W];
    assign prompt_q = prompt_lag_held[0] ? boc_odd_held[W-1:0] : boc_even_held[W-1:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_write <= 1'b0;
            hist_second <= 1'b0;
        end else begin
            hist_write <= prompt_capture || hist_second;
            hist_second <= prompt_capture;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (prompt_capture) begin
            hist_address <= {history_base, 1'b0};
            hist_data <= prompt_clear ? 8'd0 : prompt_byte(prompt_i);
            prompt_q_byte <= prompt_clear ? 8'd0 : prompt_byte(prompt_q);
        end else if (hist_second) begin
            hist_address <= {history_base, 1'b1};
            hist_data <= prompt_q_byte;
        end
    end

    // surface readout between passes
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_stage <= 3'd0;
            surf_read_done <= 1'b0;
        end else begin
            readout_stage <= {readout_stage[1:0], readout_accept};
            surf_read_done <= readout_stage[2];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (readout_accept) begin
            readout_odd <= surf_read_address[0];
        end
        if (readout_stage[2]) begin
            surf_read_data <= readout_odd ? surface_old_odd : surface_old_even;
        end
    end

    // Every lag must reach the surface at most 7 cycles after its
    // path-array read. The tag history is kept apart from the datapath tags.
    logic       read_tag_valid [1:7];
    logic [7:0] read_tag_pair [1:7];
    logic       read_tag_seen;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= 7; k++) begin
                read_tag_valid[k] <= 1'b0;
            end
        end else begin
            read_tag_valid[1] <= combine_read;
            for (int k = 2; k <= 7; k++) begin
                read_tag_valid[k] <= read_tag_valid[k-1];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        read_tag_pair[1] <= combine_pair;
        for (int k = 2; k <= 7; k++) begin
            read_tag_pair[k] <= read_tag_pair[k-1];
        end
    end

    always_comb begin
        read_tag_seen = 1'b0;
        for (int k = 1; k <= 7; k++) begin
            if (read_tag_valid[k] && (read_tag_pair[k] == surface_write_address[7:0])) begin
                read_tag_seen = 1'b1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (surface_write_enable) begin
            assert (read_tag_seen)
                else $error("acq_combine: surface write more than 7 cycles after its read");
        end
    end

endmodule
