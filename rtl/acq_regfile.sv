// Control and status registers, result readout and the surface readout.
// An access is captured and served the next cycle. A write is acknowledged in
// its serve cycle, since access_done is combinational with the register write,
// so a core reset can never separate a write from its acknowledge. A read is
// acknowledged one cycle later, once the peak list entry has been registered,
// and a SURF_DATA read waits for the combine unit. A new access during either
// wait supersedes the read, which can only happen after a register-side reset
// abandoned it.
module acq_regfile #(
    parameter int W = 14
) (
    input  logic        clk,
    input  logic        rst_n,

    // register port
    output logic        access_ready,
    input  logic        access_valid,
    input  logic        access_we,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,

    // control and configuration
    output logic        start,
    output logic        stop,
    output logic        confirm_mode,
    output logic        system_select,
    output logic        continuous,
    output logic [15:0] stride,
    output logic [7:0]  passes,
    output logic [3:0]  weight,
    output logic [5:0]  window_first,
    output logic [6:0]  window_count,
    output logic [31:0] doppler_base,
    output logic [31:0] doppler_step,
    output logic [5:0]  bin_pairs,

    // status and counters
    input  logic        busy,
    input  logic        done,
    input  logic [1:0]  phase,
    input  logic [15:0] step_count,
    input  logic [15:0] drop_count,
    input  logic [15:0] overrun_count,
    input  logic [15:0] flagged_count,
    input  logic [15:0] step_cycles_max,

    // surface readout
    output logic        surf_read_request,
    output logic [9:0]  surf_read_address,
    input  logic        surf_read_done,
    input  logic [31:0] surf_read_data,

    // candidate list, shared with the sequencer
    input  logic        candidate_read,
    input  logic [3:0]  candidate_index,
    output logic [3:0]  peak_index,
    input  logic        entry_valid,
    input  logic [5:0]  entry_window,
    input  logic [5:0]  entry_bin,
    input  logic [8:0]  entry_lag,
    input  logic [31:0] entry_power,
    input  logic [4:0]  candidate_count,

    // confirm results
    output logic [3:0]  confirm_index,
    input  logic        result_valid,
    input  logic [4:0]  result_rotation,
    input  logic [21:0] result_magnitude
);

    import acq_pkg::*;

    localparam logic [7:0] ADDR_ID            = 8'h00;
    localparam logic [7:0] ADDR_CONTROL       = 8'h01;
    localparam logic [7:0] ADDR_STATUS        = 8'h02;
    localparam logic [7:0] ADDR_STRIDE        = 8'h03;
    localparam logic [7:0] ADDR_PASSES        = 8'h04;
    localparam logic [7:0] ADDR_WEIGHT        = 8'h05;
    localparam logic [7:0] ADDR_WINDOW_FIRST  = 8'h06;
    localparam logic [7:0] ADDR_WINDOW_COUNT  = 8'h07;
    localparam logic [7:0] ADDR_DOPPLER_BASE  = 8'h08;
    localparam logic [7:0] ADDR_DOPPLER_STEP  = 8'h09;
    localparam logic [7:0] ADDR_BIN_COUNT     = 8'h0A;
    localparam logic [7:0] ADDR_SURF_ADDR     = 8'h0B;
    localparam logic [7:0] ADDR_SURF_DATA     = 8'h0C;
    localparam logic [7:0] ADDR_STEP_COUNT    = 8'h10;
    localparam logic [7:0] ADDR_DROP_COUNT    = 8'h11;
    localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h12;
    localparam logic [7:0] ADDR_FLAGGED_COUNT = 8'h13;
    localparam logic [7:0] ADDR_STEP_CYCLES = 8'h14;

    localparam logic [31:0] ID_VALUE = 32'h44524143;
    localparam logic [7:0]  PASSES_MAX = 8'(pass_max(W));

    // pending access
    logic        pending_valid;
    logic        pending_we;
    logic [7:0]  pending_address;
    logic [31:0] pending_wdata;
    logic        surf_waiting;
    logic        superseded;
    logic        serve;
    logic        surf_access;
    logic        surf_return;
    logic        read_step;
    logic        read_return;

    assign serve       = pending_valid && !surf_waiting && !candidate_read;
    assign surf_access = !pending_we && pending_address == ADDR_SURF_DATA;
    assign surf_return = surf_waiting && surf_read_done && !superseded && !access_valid;
    assign read_return = read_step && !pending_valid && !access_valid;

    // write clamps
    logic [15:0] stride_even;
    logic [15:0] stride_clamped;
    logic [7:0]  passes_clamped;
    logic [3:0]  weight_clamped;
    logic [6:0]  window_count_clamped;
    logic [5:0]  bin_pairs_clamped;

    assign stride_even = {pending_wdata[15:1], 1'b0};

    always_comb begin
        stride_clamped = stride_even;
        if (stride_even < 16'(STRIDE_MIN)) begin
            stride_clamped = 16'(STRIDE_MIN);
        end

        passes_clamped = pending_wdata[7:0];
        if (pending_wdata[7:0] == 8'd0) begin
            passes_clamped = 8'd1;
        end else if (pending_wdata[7:0] > PASSES_MAX) begin
            passes_clamped = PASSES_MAX;
        end

        weight_clamped = pending_wdata[3:0];
        if (pending_wdata[3:0] < 4'(WEIGHT_MIN)) begin
            weight_clamped = 4'(WEIGHT_MIN);
        end else if (pending_wdata[3:0] > 4'(WEIGHT_MAX)) begin
            weight_clamped = 4'(WEIGHT_MAX);
        end

        window_count_clamped = pending_wdata[6:0];
        if (pending_wdata[6:0] == 7'd0) begin
            window_count_clamped = 7'd1;
        end else if (pending_wdata[6:0] > 7'd64) begin
            window_count_clamped = 7'd64;
        end

        bin_pairs_clamped = pending_wdata[6:1];
        if (pending_wdata[6:1] == 6'd0) begin
            bin_pairs_clamped = 6'd1;
        end else if (pending_wdata[6:1] > 6'd32) begin
            bin_pairs_clamped = 6'd32;
        end
    end

    // peak list entry
    // The entry is registered every cycle and read in the cycle after serve,
    // because the index comes from the sequencer through the shared read port.
    logic        held_valid;
    logic [5:0]  held_window;
    logic [5:0]  held_bin;
    logic [8:0]  held_lag;
    logic [31:0] held_power;

    assign peak_index = candidate_read ? candidate_index : pending_address[4:1];

    always_ff @(posedge clk) begin
        held_valid  <= entry_valid;
        held_window <= entry_window;
        held_bin    <= entry_bin;
        held_lag    <= entry_lag;
        held_power  <= entry_power;
    end

    // read multiplexer
    logic [31:0] read_value;

    assign confirm_index = pending_address[3:0];

    always_comb begin
        read_value = '0;
        case (pending_address)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CONTROL:       read_value = {27'd0, continuous, system_select, confirm_mode, 2'b00};
            ADDR_STATUS:        read_value = {23'd0, candidate_count, phase, done, busy};
            ADDR_STRIDE:        read_value = {16'd0, stride};
            ADDR_PASSES:        read_value = {24'd0, passes};
            ADDR_WEIGHT:        read_value = {28'd0, weight};
            ADDR_WINDOW_FIRST:  read_value = {26'd0, window_first};
            ADDR_WINDOW_COUNT:  read_value = {25'd0, window_count};
            ADDR_DOPPLER_BASE:  read_value = doppler_base;
            ADDR_DOPPLER_STEP:  read_value = doppler_step;
            ADDR_BIN_COUNT:     read_value = {25'd0, bin_pairs, 1'b0};
            ADDR_SURF_ADDR:     read_value = {22'd0, surf_read_address};
            ADDR_STEP_COUNT:    read_value = {16'd0, step_count};
            ADDR_DROP_COUNT:    read_value = {16'd0, drop_count};
            ADDR_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
            ADDR_FLAGGED_COUNT: read_value = {16'd0, flagged_count};
            ADDR_STEP_CYCLES:   read_value = {16'd0, step_cycles_max};
            default: begin
                if (pending_address[7:5] == 3'b001 && held_valid) begin
                    if (pending_address[0]) begin
                        read_value = held_power;
                    end else begin
                        read_value = {1'b1, 1'b0, held_window, 2'b00, held_bin, 7'd0, held_lag};
                    end
                end
                if (pending_address[7:4] == 4'h4 && result_valid) begin
                    read_value = {1'b1, 2'b00, result_rotation, 2'b00, result_magnitude};
                end
            end
        endcase
    end

    // access service
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_ready      <= 1'b0;
            pending_valid     <= 1'b0;
            pending_we        <= 1'b0;
            pending_address   <= '0;
            pending_wdata     <= '0;
            surf_waiting      <= 1'b0;
            superseded        <= 1'b0;
            surf_read_request <= 1'b0;
            read_step         <= 1'b0;
        end else begin
            access_ready <= 1'b1;
            read_step    <= serve && !pending_we && !surf_access;

            if (serve) begin
                pending_valid <= 1'b0;
                if (surf_access) begin
                    surf_waiting      <= 1'b1;
                    superseded        <= 1'b0;
                    surf_read_request <= 1'b1;
                end
            end

            if (surf_waiting && surf_read_done) begin
                surf_waiting      <= 1'b0;
                surf_read_request <= 1'b0;
            end

            if (access_valid) begin
                pending_valid   <= 1'b1;
                pending_we      <= access_we;
                pending_address <= access_address;
                pending_wdata   <= access_wdata;
                if (surf_waiting) begin
                    superseded <= 1'b1;
                end
            end
        end
    end

    assign access_done  = (serve && pending_we) || read_return || surf_return;
    assign access_rdata = surf_waiting ? surf_read_data : (pending_we ? 32'd0 : read_value);

    // register writes
    logic write_strobe;

    assign write_strobe = serve && pending_we;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start             <= 1'b0;
            stop              <= 1'b0;
            confirm_mode      <= 1'b0;
            system_select     <= 1'b0;
            continuous        <= 1'b0;
            stride            <= 16'(STRIDE_MIN);
            passes            <= 8'd4;
            weight            <= 4'(WEIGHT_MIN);
            window_first      <= '0;
            window_count      <= 7'd1;
            doppler_base      <= '0;
            doppler_step      <= '0;
            bin_pairs         <= 6'd1;
            surf_read_address <= '0;
        end else begin
            start <= 1'b0;
            stop  <= 1'b0;

            if (write_strobe) begin
                case (pending_address)
                    ADDR_CONTROL: begin
                        start         <= pending_wdata[0];
                        stop          <= pending_wdata[1];
                        confirm_mode  <= pending_wdata[2];
                        system_select <= pending_wdata[3];
                        continuous    <= pending_wdata[4];
                    end
                    ADDR_STRIDE:       stride            <= stride_clamped;
                    ADDR_PASSES:       passes            <= passes_clamped;
                    ADDR_WEIGHT:       weight            <= weight_clamped;
                    ADDR_WINDOW_FIRST: window_first      <= pending_wdata[5:0];
                    ADDR_WINDOW_COUNT: window_count      <= window_count_clamped;
                    ADDR_DOPPLER_BASE: doppler_base      <= pending_wdata;
                    ADDR_DOPPLER_STEP: doppler_step      <= pending_wdata;
                    ADDR_BIN_COUNT:    bin_pairs         <= bin_pairs_clamped;
                    ADDR_SURF_ADDR:    surf_read_address <= pending_wdata[9:0];
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
