// The peak list keeps the 16 strongest candidates of a search, sorted by
// power with older entries first on a tie. An offer within two lags of an
// entry of the same window and bin replaces that entry only when it is
// stronger, and any other offer is inserted in order, pushing out the last
// entry of a full list. The offer is compared with every entry in parallel,
// and one offer per cycle is taken.
module acq_peak (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clock_enable,

    input  logic        clear,

    input  logic        offer_valid,
    input  logic [5:0]  offer_window,
    input  logic [5:0]  offer_bin,
    input  logic [8:0]  offer_lag,
    input  logic [31:0] offer_power,
    input  logic [31:0] offer_boundary,

    input  logic [3:0]  index,
    output logic        entry_valid,
    output logic [5:0]  entry_window,
    output logic [5:0]  entry_bin,
    output logic [8:0]  entry_lag,
    output logic [31:0] entry_power,
    output logic [31:0] entry_boundary,
    output logic [4:0]  count
);

    localparam int ENTRIES = 16;

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // list
    logic        valid [ENTRIES];
    logic [5:0]  window [ENTRIES];
    logic [5:0]  bin [ENTRIES];
    logic [8:0]  lag [ENTRIES];
    logic [31:0] power [ENTRIES];
    logic [31:0] found_boundary [ENTRIES];

    // offer register
    logic        held_valid;
    logic [5:0]  held_window;
    logic [5:0]  held_bin;
    logic [8:0]  held_lag;
    logic [31:0] held_power;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= offer_valid && !clear;
        end
    end

    always_ff @(posedge gated_clk) begin
        held_window <= offer_window;
        held_bin <= offer_bin;
        held_lag <= offer_lag;
        held_power <= offer_power;
    end

    // We split the update over two cycles, comparisons first and the list
    // change second. The held offer is compared with the list and with the
    // offer being applied, and the results are steered by the change in
    // progress, so every offer sees the list as the one before it left it.
    function automatic logic is_near(
        input logic [5:0] window_a,
        input logic [5:0] bin_a,
        input logic [8:0] lag_a,
        input logic [5:0] window_b,
        input logic [5:0] bin_b,
        input logic [8:0] lag_b
    );
        logic [9:0] distance;
        distance = {1'b0, lag_a} - {1'b0, lag_b};
        return (window_a == window_b)
            && (bin_a == bin_b)
            && ($signed(distance) >= -10'sd2)
            && ($signed(distance) <= 10'sd2);
    endfunction

    logic        applied_valid;
    logic [5:0]  applied_window;
    logic [5:0]  applied_bin;
    logic [8:0]  applied_lag;
    logic [31:0] applied_power;

    logic [ENTRIES-1:0] not_weaker;
    logic [ENTRIES-1:0] near;
    logic [ENTRIES-1:0] insert_here;
    logic [ENTRIES-1:0] move_down;

    logic [ENTRIES-1:0] held_not_weaker;
    logic [ENTRIES-1:0] held_near;
    logic               applied_not_weaker;
    logic               applied_near;
    logic [ENTRIES-1:0] next_not_weaker;
    logic [ENTRIES-1:0] next_near;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            held_not_weaker[i] = valid[i] && ($signed(power[i]) >= $signed(held_power));
            held_near[i] = valid[i] && is_near(window[i], bin[i], lag[i], held_window, held_bin, held_lag);
        end
        applied_not_weaker = $signed(applied_power) >= $signed(held_power);
        applied_near = is_near(applied_window, applied_bin, applied_lag, held_window, held_bin, held_lag);
        for (int i = 0; i < ENTRIES; i++) begin
            if (insert_here[i]) begin
                next_not_weaker[i] = applied_not_weaker;
                next_near[i] = applied_near;
            end else if (move_down[i]) begin
                next_not_weaker[i] = held_not_weaker[i-1];
                next_near[i] = held_near[i-1];
            end else begin
                next_not_weaker[i] = held_not_weaker[i];
                next_near[i] = held_near[i];
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_valid <= 1'b0;
        end else begin
            applied_valid <= held_valid && !clear;
        end
    end

    always_ff @(posedge gated_clk) begin
        applied_window <= held_window;
        applied_bin <= held_bin;
        applied_lag <= held_lag;
        applied_power <= held_power;
        not_weaker <= next_not_weaker;
        near <= next_near;
    end

    // Only the first near entry counts, and the change moves the entries
    // from the insertion point down to it (or to the end of the list when
    // no entry is near). The insertion point never lies below the replaced
    // entry, because the offer is stronger than that entry.
    logic [ENTRIES-1:0] near_before;
    logic [ENTRIES-1:0] first_near;
    logic               any_near;
    logic               accept;

    always_comb begin
        any_near = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            near_before[i] = any_near;
            any_near = any_near || near[i];
        end
        first_near = near & ~near_before;
        if (any_near) begin
            accept = applied_valid && ((first_near & not_weaker) == '0);
        end else begin
            accept = applied_valid && !not_weaker[ENTRIES-1];
        end
        insert_here[0] = accept && !not_weaker[0];
        move_down[0] = 1'b0;
        for (int i = 1; i < ENTRIES; i++) begin
            insert_here[i] = accept && !not_weaker[i] && not_weaker[i-1];
            move_down[i] = accept && !not_weaker[i-1] && !near_before[i];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < ENTRIES; i++) begin
                valid[i] <= 1'b0;
            end
        end else if (clear) begin
            for (int i = 0; i < ENTRIES; i++) begin
                valid[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (insert_here[i]) begin
                    valid[i] <= 1'b1;
                end else if (move_down[i]) begin
                    valid[i] <= valid[i-1];
                end
            end
        end
    end

    // The boundary of the offering step holds until the next step starts, long
    // after its last offer is applied, so it is stored without a copy.
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (insert_here[i]) begin
                window[i] <= applied_window;
                bin[i] <= applied_bin;
                lag[i] <= applied_lag;
                power[i] <= applied_power;
                found_boundary[i] <= offer_boundary;
            end else if (move_down[i]) begin
                window[i] <= window[i-1];
                bin[i] <= bin[i-1];
                lag[i] <= lag[i-1];
                power[i] <= power[i-1];
                found_boundary[i] <= found_boundary[i-1];
            end
        end
    end

    // Readout. Empty entries read as zero.
    assign entry_valid = valid[index];
    assign entry_window = valid[index] ? window[index] : 6'd0;
    assign entry_bin = valid[index] ? bin[index] : 6'd0;
    assign entry_lag = valid[index] ? lag[index] : 9'd0;
    assign entry_power = valid[index] ? power[index] : 32'd0;
    assign entry_boundary = found_boundary[index];

    // valid entries form a prefix of the list
    always_comb begin
        count = 5'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (valid[i]) begin
                count = 5'(i + 1);
            end
        end
    end

endmodule
