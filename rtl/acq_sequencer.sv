// Search, dwell and confirm-dwell sequencing.
// Snapshot boundaries come from the sample count: multiples of the stride in a
// search, and slots of the primary period in the confirm dwell. Each boundary
// either starts a step (forward, cross, inverse, combine, then the report
// result) or, while a step still runs, is skipped as an overrun. The
// parameters and the replica of the next step are worked out one step ahead.
// A sample gap that ends a contiguous run sets the search up again as if
// START had been written at that sample count.
module acq_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // register file
    input  logic        start,
    input  logic        stop,
    input  logic        confirm_mode,
    input  logic        system_select,
    input  logic        continuous,
    input  logic [15:0] stride,
    input  logic [7:0]  passes,
    input  logic [3:0]  weight,
    input  logic [5:0]  window_first,
    input  logic [6:0]  window_count,
    input  logic [31:0] doppler_base,
    input  logic [31:0] doppler_step,
    input  logic [5:0]  bin_pairs,
    input  logic        surf_read_request,
    output logic        busy,
    output logic        done,
    output logic [1:0]  phase,
    output logic [15:0] step_count,
    output logic [15:0] overrun_count,
    output logic [15:0] flagged_count,
    output logic [15:0] step_cycles_max,

    // snapshot
    input  logic [31:0] sample_count,
    input  logic        sample_written,
    input  logic        contiguous,
    output logic        step_start,
    output logic [9:0]  ring_base,
    output logic [31:0] frequency,

    // replica
    output logic        replica_request,
    output logic [13:0] replica_start_chip,
    output logic        replica_swap,
    input  logic        replica_late,

    // spectral
    output logic        transform_clock_enable,
    output logic        cross_clock_enable,
    output logic        forward_start,
    output logic        cross_start,
    output logic        inverse_start,
    input  logic        transform_busy,
    input  logic        cross_busy,

    // combine
    output logic        combine_clock_enable,
    output logic        combine_start,
    output logic [5:0]  combine_window,
    output logic [5:0]  combine_bin,
    output logic [1:0]  surface_mode,
    output logic        peak_enable,
    output logic [3:0]  combine_weight,
    output logic        prompt_enable,
    output logic        prompt_zero,
    output logic [8:0]  prompt_lag,
    output logic [3:0]  prompt_candidate,
    output logic [4:0]  prompt_period,
    input  logic        combine_busy,
    input  logic [8:0]  best_lag,
    input  logic [31:0] best_power,

    // peak list
    output logic        peak_clock_enable,
    output logic        peak_clear,
    output logic        candidate_read,
    output logic [3:0]  candidate_index,
    input  logic [5:0]  entry_window,
    input  logic [5:0]  entry_bin,
    input  logic [8:0]  entry_lag,
    input  logic [31:0] entry_boundary,
    input  logic [4:0]  candidate_count,
    output logic [31:0] offer_boundary,

    // confirm
    output logic        confirm_clock_enable,
    output logic        confirm_compute,
    output logic [3:0]  confirm_candidate,
    output logic        confirm_clear,
    input  logic        confirm_busy,
    input  logic        newest_valid,
    input  logic [3:0]  newest_candidate,
    input  logic [4:0]  newest_rotation,
    input  logic [21:0] newest_magnitude,

    // report
    output logic        step_reference,
    output logic        result_valid,
    output logic [63:0] result_beat0,
    output logic [63:0] result_beat1
);

    import acq_pkg::*;

    localparam logic [1:0] SURFACE_NONE  = 2'd0;
    localparam logic [1:0] SURFACE_WRITE = 2'd1;
    localparam logic [1:0] SURFACE_ADD   = 2'd2;

    localparam logic [13:0] E1_LENGTH       = 14'(E1_CHIPS);
    localparam logic [13:0] L1C_LENGTH      = 14'(L1C_CHIPS);
    localparam logic [15:0] PERIOD          = 16'(PERIOD_SAMPLES);
    localparam logic [15:0] SLOT_STRIDE     = 16'(CONFIRM_STRIDE);
    localparam logic [13:0] SLOT_CHIPS      = 14'(CONFIRM_STRIDE / 2);
    localparam logic [4:0]  LAST_PERIOD     = 5'(CONFIRM_PERIODS - 1);
    localparam logic [3:0]  DRAIN_CYCLES    = 4'd8;

    // The snapshot of a confirm step starts 1024 samples before a boundary
    // that sits on 8184 * P + 372 * s, and 8184 samples are exactly one E1
    // code, so its replica offset is (186 * s - 512) mod 4092 for every period.
    localparam logic [13:0] CONFIRM_OFFSET0 = 14'(E1_CHIPS - 512);

    // confirm slots and the start chips whose 256 chips stay in one period
    localparam int          SLOTS             = PERIOD_SAMPLES / CONFIRM_STRIDE;
    localparam logic [4:0]  SLOT_LAST         = 5'(SLOTS - 1);
    localparam logic [13:0] CONFIRM_START_MIN = 14'(DRIFT_MARGIN);
    localparam logic [13:0] CONFIRM_START_MAX = 14'(E1_CHIPS - 256 - DRIFT_MARGIN);

    // (256 w + offset) mod length, for an offset below the length
    function automatic logic [13:0] replica_chip(input logic [5:0]  window_index,
                                                 input logic [13:0] offset,
                                                 input logic [13:0] length);
        logic [14:0] sum;
        sum = {1'b0, window_index, 8'd0} + {1'b0, offset};
        return (sum >= {1'b0, length}) ? 14'(sum - {1'b0, length}) : sum[13:0];
    endfunction

    typedef enum logic [2:0] {
        RUN_IDLE,
        RUN_SETUP,
        RUN_SEARCH,
        RUN_CONFIRM_SETUP,
        RUN_CONFIRM
    } run_state_t;

    typedef enum logic [3:0] {
        STEP_IDLE,
        STEP_BEGIN,
        STEP_FORWARD,
        STEP_CROSS_START,
        STEP_CROSS,
        STEP_INVERSE_START,
        STEP_INVERSE,
        STEP_COMBINE_START,
        STEP_COMBINE
    } step_state_t;

    typedef enum logic [2:0] {
        PLAN_IDLE,
        PLAN_CANDIDATE,
        PLAN_MULTIPLY,
        PLAN_CHIP,
        PLAN_DRIFT
    } plan_state_t;

    typedef enum logic [1:0] {
        ASSIGN_IDLE,
        ASSIGN_READ,
        ASSIGN_WINDOW,
        ASSIGN_SCAN
    } assign_state_t;

    typedef enum logic [1:0] {
        COMPUTE_IDLE,
        COMPUTE_START,
        COMPUTE_WAIT
    } compute_state_t;

    run_state_t     run_state;
    step_state_t    step_state;
    plan_state_t    plan_state;
    assign_state_t  assign_state;
    compute_state_t compute_state;

    // configuration copied at START
    logic        cfg_confirm;
    logic        cfg_l1c;
    logic        cfg_continuous;
    logic [15:0] cfg_stride;
    logic [7:0]  cfg_passes;
    logic [3:0]  cfg_weight;
    logic [5:0]  cfg_window_first;
    logic [6:0]  cfg_window_count;
    logic [31:0] cfg_doppler_base;
    logic [31:0] cfg_doppler_step;
    logic [5:0]  cfg_pair_last;
    logic [13:0] code_length;
    logic [5:0]  windows_per_code;

    assign code_length      = cfg_l1c ? L1C_LENGTH : E1_LENGTH;
    assign windows_per_code = cfg_l1c ? 6'd40 : 6'd16;

    // serial remainder
    logic        divide_busy;
    logic [5:0]  divide_count;
    logic [31:0] divide_dividend;
    logic [15:0] divide_divisor;
    logic [16:0] divide_remainder;
    logic [16:0] divide_shifted;
    logic        divide_go;
    logic [31:0] divide_go_dividend;
    logic [15:0] divide_go_divisor;

    assign divide_shifted = {divide_remainder[15:0], divide_dividend[31]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_busy      <= 1'b0;
            divide_count     <= '0;
            divide_dividend  <= '0;
            divide_divisor   <= '0;
            divide_remainder <= '0;
        end else if (divide_go) begin
            divide_busy      <= 1'b1;
            divide_count     <= 6'd32;
            divide_dividend  <= divide_go_dividend;
            divide_divisor   <= divide_go_divisor;
            divide_remainder <= '0;
        end else if (divide_busy) begin
            divide_dividend <= {divide_dividend[30:0], 1'b0};
            divide_count    <= divide_count - 6'd1;
            if (divide_shifted >= {1'b0, divide_divisor}) begin
                divide_remainder <= divide_shifted - {1'b0, divide_divisor};
            end else begin
                divide_remainder <= divide_shifted;
            end
            if (divide_count == 6'd1) begin
                divide_busy <= 1'b0;
            end
        end
    end

    // boundaries
    logic [31:0] boundary;
    logic [31:0] boundary_previous;
    logic [31:0] period_base;
    logic        armed;
    logic        boundary_hit;
    logic        step_running;
    logic        step_launch;
    logic        step_skip;

    // In the ring-write cycle sample_count already counts the sample being
    // written, so the boundary b is hit when it reads b rather than b - 1.
    assign boundary_hit   = armed && sample_written && sample_count == boundary;
    assign step_reference = boundary_hit;
    assign step_running   = step_state != STEP_IDLE;
    assign step_launch    = boundary_hit && !step_running;
    assign step_skip      = boundary_hit && step_running;

    // search position
    logic [5:0]  window;
    logic [6:0]  windows_done;
    logic [5:0]  pair;
    logic        bin_select;
    logic [7:0]  clean_passes [2];
    logic [1:0]  written;
    logic [13:0] chip_offset;
    logic [13:0] stride_chips;

    // confirm position of the next boundary
    logic [4:0]       slot;
    logic [3:0]       slot_candidate;
    logic [4:0]       slot_period;
    logic [13:0]      slot_chip_offset;
    logic             slot_walk;
    logic [SLOTS-1:0] slot_taken;
    logic [3:0]       slot_owner [SLOTS];
    logic [4:0]       slot_final;
    logic [4:0]       confirm_count;
    logic             last_slot;

    assign last_slot = slot_period == LAST_PERIOD && slot == slot_final;

    // slot choice, candidates in list order
    logic [3:0]  assign_candidate;
    logic [5:0]  assign_window;
    logic [4:0]  assign_slot;
    logic [13:0] assign_offset;
    logic [13:0] assign_chip;
    logic [13:0] assign_offset_sum;
    logic        assign_fit;

    // restart after a sample gap
    logic        contiguous_seen;
    logic        restart;
    logic        restart_mark;
    logic        restart_clear;

    // next step, planned one step ahead
    logic [5:0]  next_window;
    logic [5:0]  next_bin;
    logic [8:0]  next_lag;
    logic [3:0]  next_candidate;
    logic [4:0]  next_period;
    logic [31:0] next_frequency;
    logic [31:0] next_detection;

    // running step
    logic [15:0] step_number;
    logic        step_confirm;
    logic [5:0]  step_window;
    logic [5:0]  step_bin;
    logic [3:0]  step_candidate;
    logic [4:0]  step_period;
    logic [7:0]  step_passes;
    logic        step_late;
    logic        step_gap;
    logic        step_clean;
    logic        step_restart;
    logic        evaluate;
    logic        busy_seen;
    logic        combine_phase_enable;
    logic        peak_phase_enable;
    logic        confirm_phase_enable;

    // overrun record
    logic [2:0]  skip_count;
    logic [15:0] skip_number;
    logic        skip_confirm;
    logic [5:0]  skip_window;
    logic [5:0]  skip_bin;
    logic [3:0]  skip_candidate;
    logic [7:0]  skip_passes;
    logic        skip_restart;
    logic        skip_emit;

    // evaluation of the running step
    logic        clean;
    logic        bin_full;
    logic        other_full;
    logic        dwell_done;
    logic        pair_last;
    logic        window_last;
    logic [5:0]  window_following;
    logic [7:0]  passes_after;

    assign clean            = !replica_late && !step_gap;
    assign passes_after     = clean_passes[bin_select] + 8'd1;
    assign bin_full         = passes_after >= cfg_passes;
    assign other_full       = clean_passes[!bin_select] >= cfg_passes;
    assign dwell_done       = clean && bin_full && other_full;
    assign pair_last        = pair == cfg_pair_last;
    assign window_last      = windows_done == cfg_window_count - 7'd1;
    assign window_following = (window == windows_per_code - 6'd1) ? 6'd0 : window + 6'd1;

    // planner requests
    logic        plan_again;
    logic        plan_busy;
    logic        plan_confirm;
    logic [2:0]  multiply_count;
    logic [5:0]  multiply_bin;
    logic [31:0] multiply_term;
    logic [13:0] plan_offset;

    // code drift
    logic              drift_start;
    logic              drift_done;
    logic signed [6:0] drift_chip_shift;
    logic [8:0]        drift_prompt_lag;
    logic [31:0]       step_boundary;

    assign plan_busy = plan_state != PLAN_IDLE;

    // wind-down
    logic        stop_requested;
    logic        quiet;
    logic        compute_pending;
    logic [3:0]  compute_candidate;
    logic [3:0]  peak_drain;
    logic [3:0]  confirm_drain;
    logic        search_over;

    assign quiet = !step_running && skip_count == 3'd0 && !result_valid && !plan_busy
                   && !plan_again && peak_drain == 4'd0
                   && confirm_drain == 4'd0 && !compute_pending
                   && compute_state == COMPUTE_IDLE;

    // Setup takes one remainder per step, each read back in the next step:
    // c0 mod S for the first boundary, (S / 2) mod L for the replica offset
    // per stride, and (a / 2) mod L for the first snapshot start a. The
    // confirm setup takes (b_last + 744) mod 8184 for the first period.
    logic [2:0]  setup_step;
    logic [31:0] start_count;
    logic [31:0] first_boundary;
    logic [31:0] confirm_target;

    assign confirm_target = boundary_previous + 32'(2 * CONFIRM_STRIDE);
    assign search_over    = !armed && quiet;

    always_comb begin
        divide_go          = 1'b0;
        divide_go_dividend = '0;
        divide_go_divisor  = cfg_stride;
        if (run_state == RUN_SETUP && !divide_busy) begin
            case (setup_step)
                3'd0: begin
                    divide_go          = 1'b1;
                    divide_go_dividend = start_count;
                    divide_go_divisor  = cfg_stride;
                end
                3'd1: begin
                    divide_go          = 1'b1;
                    divide_go_dividend = {17'd0, cfg_stride[15:1]};
                    divide_go_divisor  = {2'b00, code_length};
                end
                3'd2: begin
                    divide_go          = first_boundary >= 32'd1024;
                    divide_go_dividend = {1'b0, first_boundary[31:1]} - 32'd512;
                    divide_go_divisor  = {2'b00, code_length};
                end
                default: begin
                end
            endcase
        end
        if (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd0 && !divide_busy) begin
            divide_go          = 1'b1;
            divide_go_dividend = confirm_target;
            divide_go_divisor  = PERIOD;
        end
    end

    // run control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state         <= RUN_IDLE;
            setup_step        <= '0;
            busy              <= 1'b0;
            done              <= 1'b0;
            stop_requested    <= 1'b0;
            cfg_confirm       <= 1'b0;
            cfg_l1c           <= 1'b0;
            cfg_continuous    <= 1'b0;
            cfg_stride        <= 16'(STRIDE_MIN);
            cfg_passes        <= 8'd1;
            cfg_weight        <= 4'(WEIGHT_MIN);
            cfg_window_first  <= '0;
            cfg_window_count  <= 7'd1;
            cfg_doppler_base  <= '0;
            cfg_doppler_step  <= '0;
            cfg_pair_last     <= '0;
            start_count       <= '0;
            first_boundary    <= '0;
            confirm_count     <= '0;
            peak_clear        <= 1'b0;
            confirm_clear     <= 1'b0;
        end else begin
            peak_clear    <= 1'b0;
            confirm_clear <= 1'b0;

            if (stop && busy) begin
                stop_requested <= 1'b1;
            end

            case (run_state)
                RUN_IDLE: begin
                    if (start) begin
                        cfg_confirm      <= confirm_mode;
                        cfg_l1c          <= system_select;
                        cfg_continuous   <= continuous;
                        cfg_stride       <= stride;
                        cfg_passes       <= passes;
                        cfg_weight       <= weight;
                        cfg_window_first <= window_first;
                        cfg_window_count <= window_count;
                        cfg_doppler_base <= doppler_base;
                        cfg_doppler_step <= doppler_step;
                        cfg_pair_last    <= bin_pairs - 6'd1;
                        start_count      <= sample_count;
                        stop_requested   <= 1'b0;
                        busy             <= 1'b1;
                        done             <= 1'b0;
                        setup_step       <= '0;
                        peak_clear       <= 1'b1;
                        confirm_clear    <= 1'b1;
                        run_state        <= RUN_SETUP;
                    end
                end

                RUN_SETUP: begin
                    if (setup_step != 3'd4 && !divide_busy) begin
                        setup_step <= setup_step + 3'd1;
                    end else if (setup_step == 3'd4 && !plan_busy) begin
                        run_state <= RUN_SEARCH;
                    end
                    if (setup_step == 3'd1 && !divide_busy) begin
                        first_boundary <= start_count - {15'd0, divide_remainder} + {15'd0, cfg_stride, 1'b0};
                    end
                end

                RUN_SEARCH: begin
                    if (search_over) begin
                        if (stop_requested) begin
                            busy      <= 1'b0;
                            run_state <= RUN_IDLE;
                        end else if (cfg_confirm && !cfg_l1c && candidate_count != 5'd0) begin
                            confirm_count <= candidate_count;
                            setup_step    <= '0;
                            run_state     <= RUN_CONFIRM_SETUP;
                        end else begin
                            done <= 1'b1;
                            if (cfg_continuous) begin
                                start_count   <= boundary_previous;
                                setup_step    <= '0;
                                peak_clear    <= 1'b1;
                                confirm_clear <= 1'b1;
                                run_state     <= RUN_SETUP;
                            end else begin
                                busy      <= 1'b0;
                                run_state <= RUN_IDLE;
                            end
                        end
                    end
                end

                RUN_CONFIRM_SETUP: begin
                    if (setup_step == 3'd0 && !divide_busy) begin
                        setup_step <= 3'd1;
                    end else if (setup_step == 3'd1 && !divide_busy) begin
                        setup_step <= 3'd2;
                    end else if (setup_step == 3'd2 && assign_state == ASSIGN_IDLE) begin
                        setup_step <= 3'd3;
                    end else if (setup_step == 3'd3 && !slot_walk) begin
                        setup_step <= 3'd4;
                    end else if (setup_step == 3'd4 && !plan_busy) begin
                        run_state <= RUN_CONFIRM;
                    end
                end

                RUN_CONFIRM: begin
                    if (search_over) begin
                        if (stop_requested) begin
                            busy      <= 1'b0;
                            run_state <= RUN_IDLE;
                        end else begin
                            done <= 1'b1;
                            if (cfg_continuous) begin
                                start_count   <= boundary_previous;
                                setup_step    <= '0;
                                peak_clear    <= 1'b1;
                                confirm_clear <= 1'b1;
                                run_state     <= RUN_SETUP;
                            end else begin
                                busy      <= 1'b0;
                                run_state <= RUN_IDLE;
                            end
                        end
                    end
                end

                default: begin
                    run_state <= RUN_IDLE;
                end
            endcase

            // The step running at the gap finishes, but no other step of
            // this round starts, and the new round keeps the counters.
            if (restart) begin
                busy        <= 1'b1;
                start_count <= sample_count;
                setup_step  <= '0;
                run_state   <= RUN_SETUP;
            end

            // list and results of the old round go at the first new step
            if (step_launch && restart_clear) begin
                peak_clear    <= 1'b1;
                confirm_clear <= 1'b1;
            end
        end
    end

    // A gap ends a contiguous run exactly when contiguous falls, in the ring
    // write of the first sample after the loss. A gap inside a shorter run
    // needs no restart, because no step since the last gap was clean.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            contiguous_seen <= 1'b0;
            restart_mark    <= 1'b0;
            restart_clear   <= 1'b0;
        end else begin
            contiguous_seen <= contiguous;
            if (boundary_hit || run_state == RUN_IDLE) begin
                restart_mark <= 1'b0;
            end
            if (step_launch || run_state == RUN_IDLE) begin
                restart_clear <= 1'b0;
            end
            if (restart) begin
                restart_mark  <= 1'b1;
                restart_clear <= 1'b1;
            end
        end
    end

    assign restart = contiguous_seen && !contiguous && run_state != RUN_IDLE && !stop_requested;

    always_comb begin
        phase = 2'd0;
        if (run_state == RUN_SETUP || run_state == RUN_SEARCH) begin
            phase = 2'd1;
        end else if (run_state == RUN_CONFIRM_SETUP || run_state == RUN_CONFIRM) begin
            phase = 2'd2;
        end
    end

    // boundary and position bookkeeping
    logic [31:0] period_following;
    logic [31:0] confirm_rounded;
    logic [13:0] chip_offset_sum;
    logic [13:0] slot_offset_sum;

    assign period_following = period_base + {16'd0, PERIOD};
    assign confirm_rounded  = confirm_target - {15'd0, divide_remainder};
    assign chip_offset_sum  = chip_offset + stride_chips;
    assign slot_offset_sum  = slot_chip_offset + SLOT_CHIPS;

    // next slot, or the first slot of the next period after the last taken one
    task automatic advance_slot();
        if (slot == slot_final) begin
            slot             <= '0;
            slot_period      <= slot_period + 5'd1;
            slot_chip_offset <= CONFIRM_OFFSET0;
            period_base      <= period_following;
            boundary         <= period_following;
        end else begin
            slot             <= slot + 5'd1;
            slot_chip_offset <= (slot_offset_sum >= E1_LENGTH) ? slot_offset_sum - E1_LENGTH : slot_offset_sum;
            boundary         <= boundary + {16'd0, SLOT_STRIDE};
        end
    endtask

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary             <= '0;
            boundary_previous    <= '0;
            period_base          <= '0;
            armed                <= 1'b0;
            window               <= '0;
            windows_done         <= '0;
            pair                 <= '0;
            bin_select           <= 1'b0;
            clean_passes[0]      <= '0;
            clean_passes[1]      <= '0;
            written              <= '0;
            chip_offset          <= '0;
            stride_chips         <= '0;
            slot                 <= '0;
            slot_candidate       <= '0;
            slot_period          <= '0;
            slot_chip_offset     <= '0;
            slot_walk            <= 1'b0;
        end else begin
            // search setup
            if (run_state == RUN_SETUP) begin
                if (setup_step == 3'd2 && !divide_busy) begin
                    boundary             <= first_boundary;
                    stride_chips         <= divide_remainder[13:0];
                    if (first_boundary < 32'd1024) begin
                        chip_offset <= code_length - 14'((32'd1024 - first_boundary) >> 1);
                    end
                end
                if (setup_step == 3'd3 && !divide_busy && first_boundary >= 32'd1024) begin
                    chip_offset <= divide_remainder[13:0];
                end
                if (setup_step == 3'd0) begin
                    if (cfg_l1c) begin
                        window <= (cfg_window_first >= 6'd40) ? cfg_window_first - 6'd40 : cfg_window_first;
                    end else begin
                        window <= {2'b00, cfg_window_first[3:0]};
                    end
                    windows_done    <= '0;
                    pair            <= '0;
                    bin_select      <= 1'b0;
                    clean_passes[0] <= '0;
                    clean_passes[1] <= '0;
                    written         <= '0;
                end
                if (setup_step == 3'd4 && !plan_busy) begin
                    armed <= !stop_requested;
                end
            end

            // confirm setup
            if (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd1 && !divide_busy) begin
                if (divide_remainder == 17'd0) begin
                    period_base          <= confirm_rounded;
                    boundary             <= confirm_rounded;
                end else begin
                    period_base          <= confirm_rounded + {16'd0, PERIOD};
                    boundary             <= confirm_rounded + {16'd0, PERIOD};
                end
            end
            if (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd0) begin
                slot             <= '0;
                slot_period      <= '0;
                slot_chip_offset <= CONFIRM_OFFSET0;
            end
            if (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd2 && assign_state == ASSIGN_IDLE) begin
                slot_walk <= 1'b1;
            end
            if (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd4 && !plan_busy) begin
                armed <= !stop_requested;
            end

            // Slots are walked one a cycle up to the next taken one, well
            // before its boundary, and the planner waits for the walk.
            if (slot_walk) begin
                if (slot_taken[slot]) begin
                    slot_walk      <= 1'b0;
                    slot_candidate <= slot_owner[slot];
                end else begin
                    advance_slot();
                end
            end

            // next boundary
            if (boundary_hit) begin
                boundary_previous <= boundary;
                if (run_state == RUN_CONFIRM) begin
                    if (last_slot) begin
                        armed <= 1'b0;
                    end else begin
                        advance_slot();
                        slot_walk <= 1'b1;
                    end
                end else begin
                    chip_offset          <= (chip_offset_sum >= code_length) ? chip_offset_sum - code_length : chip_offset_sum;
                    boundary             <= boundary + {16'd0, cfg_stride};
                end
            end

            if (stop_requested) begin
                armed <= 1'b0;
            end

            if (restart) begin
                armed <= 1'b0;
            end

            // dwell bookkeeping once the running step's flags are known
            if (evaluate && !step_confirm && run_state == RUN_SEARCH) begin
                if (clean) begin
                    clean_passes[bin_select] <= passes_after;
                    written[bin_select]      <= 1'b1;
                    if (dwell_done) begin
                        clean_passes[0] <= '0;
                        clean_passes[1] <= '0;
                        written         <= '0;
                        bin_select      <= 1'b0;
                        if (pair_last) begin
                            pair         <= '0;
                            window       <= window_following;
                            windows_done <= windows_done + 7'd1;
                            if (window_last) begin
                                armed <= 1'b0;
                            end
                        end else begin
                            pair <= pair + 6'd1;
                        end
                    end else if (!other_full) begin
                        bin_select <= !bin_select;
                    end
                end
            end
        end
    end

    // step phases
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_state             <= STEP_IDLE;
            step_start             <= 1'b0;
            replica_swap           <= 1'b0;
            forward_start          <= 1'b0;
            cross_start            <= 1'b0;
            inverse_start          <= 1'b0;
            combine_start          <= 1'b0;
            transform_clock_enable <= 1'b0;
            cross_clock_enable     <= 1'b0;
            combine_phase_enable   <= 1'b0;
            peak_phase_enable      <= 1'b0;
            confirm_phase_enable   <= 1'b0;
            busy_seen              <= 1'b0;
            evaluate               <= 1'b0;
            ring_base              <= '0;
            step_number            <= '0;
            step_confirm           <= 1'b0;
            step_window            <= '0;
            step_bin               <= '0;
            step_candidate         <= '0;
            step_period            <= '0;
            step_passes            <= '0;
            step_late              <= 1'b0;
            step_gap               <= 1'b0;
            step_clean             <= 1'b0;
            step_restart           <= 1'b0;
            surface_mode           <= SURFACE_NONE;
            peak_enable            <= 1'b0;
            prompt_enable          <= 1'b0;
            prompt_zero            <= 1'b0;
            prompt_lag             <= '0;
        end else begin
            step_start    <= 1'b0;
            replica_swap  <= 1'b0;
            forward_start <= 1'b0;
            cross_start   <= 1'b0;
            inverse_start <= 1'b0;
            combine_start <= 1'b0;
            evaluate      <= 1'b0;

            case (step_state)
                STEP_IDLE: begin
                    if (step_launch) begin
                        step_start             <= 1'b1;
                        replica_swap           <= 1'b1;
                        transform_clock_enable <= 1'b1;
                        ring_base              <= boundary[9:0];
                        step_number            <= step_count;
                        step_confirm           <= run_state == RUN_CONFIRM;
                        step_window            <= next_window;
                        step_bin               <= next_bin;
                        step_candidate         <= next_candidate;
                        step_period            <= next_period;
                        step_restart           <= restart_mark;
                        prompt_lag             <= next_lag;
                        step_state             <= STEP_BEGIN;
                    end
                end

                STEP_BEGIN: begin
                    step_gap      <= !contiguous;
                    forward_start <= 1'b1;
                    evaluate      <= 1'b1;
                    busy_seen     <= 1'b0;
                    step_state    <= STEP_FORWARD;
                end

                STEP_FORWARD: begin
                    if (transform_busy) begin
                        busy_seen <= 1'b1;
                    end
                    if (busy_seen && !transform_busy) begin
                        transform_clock_enable <= 1'b0;
                        cross_clock_enable     <= 1'b1;
                        step_state             <= STEP_CROSS_START;
                    end
                end

                STEP_CROSS_START: begin
                    cross_start <= 1'b1;
                    busy_seen   <= 1'b0;
                    step_state  <= STEP_CROSS;
                end

                STEP_CROSS: begin
                    if (cross_busy) begin
                        busy_seen <= 1'b1;
                    end
                    if (busy_seen && !cross_busy) begin
                        cross_clock_enable     <= 1'b0;
                        transform_clock_enable <= 1'b1;
                        step_state             <= STEP_INVERSE_START;
                    end
                end

                STEP_INVERSE_START: begin
                    inverse_start <= 1'b1;
                    busy_seen     <= 1'b0;
                    step_state    <= STEP_INVERSE;
                end

                STEP_INVERSE: begin
                    if (transform_busy) begin
                        busy_seen <= 1'b1;
                    end
                    if (busy_seen && !transform_busy) begin
                        transform_clock_enable <= 1'b0;
                        combine_phase_enable   <= 1'b1;
                        peak_phase_enable      <= peak_enable;
                        confirm_phase_enable   <= step_confirm;
                        step_state             <= STEP_COMBINE_START;
                    end
                end

                STEP_COMBINE_START: begin
                    combine_start <= 1'b1;
                    busy_seen     <= 1'b0;
                    step_state    <= STEP_COMBINE;
                end

                STEP_COMBINE: begin
                    if (combine_busy) begin
                        busy_seen <= 1'b1;
                    end
                    if (busy_seen && !combine_busy) begin
                        combine_phase_enable <= 1'b0;
                        peak_phase_enable    <= 1'b0;
                        confirm_phase_enable <= 1'b0;
                        step_state           <= STEP_IDLE;
                    end
                end

                default: begin
                    step_state <= STEP_IDLE;
                end
            endcase

            // flags and surface mode, two cycles after the time reference
            if (evaluate) begin
                step_late  <= replica_late;
                step_clean <= clean;
                if (step_confirm) begin
                    surface_mode  <= SURFACE_NONE;
                    peak_enable   <= 1'b0;
                    prompt_enable <= 1'b1;
                    prompt_zero   <= !clean;
                    step_passes   <= '0;
                end else begin
                    prompt_enable <= 1'b0;
                    prompt_zero   <= 1'b0;
                    if (!clean) begin
                        surface_mode <= SURFACE_NONE;
                        peak_enable  <= 1'b0;
                        step_passes  <= clean_passes[bin_select];
                    end else begin
                        surface_mode <= written[bin_select] ? SURFACE_ADD : SURFACE_WRITE;
                        peak_enable  <= passes_after == cfg_passes;
                        step_passes  <= passes_after;
                    end
                end
            end
        end
    end

    // The NCO takes the frequency word with step_start, and the planner does
    // not touch next_frequency until after that.
    assign frequency        = next_frequency;

    assign combine_window   = step_window;
    assign combine_bin      = step_bin;
    assign combine_weight   = cfg_weight;
    assign prompt_candidate = step_candidate;
    assign prompt_period    = step_period;

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count    <= '0;
            overrun_count <= '0;
            flagged_count <= '0;
        end else begin
            if (run_state == RUN_IDLE && start) begin
                step_count    <= '0;
                overrun_count <= '0;
                flagged_count <= '0;
            end else begin
                if (boundary_hit) begin
                    step_count <= step_count + 16'd1;
                end
                if (step_skip) begin
                    overrun_count <= overrun_count + 16'd1;
                end
                if (evaluate && !clean) begin
                    flagged_count <= flagged_count + 16'd1;
                end
            end
        end
    end

    // planner
    logic plan_trigger;
    logic replan;

    // We plan a cycle after evaluation or a skip, once the position and the
    // next slot have been updated.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replan <= 1'b0;
        end else begin
            replan <= evaluate || step_skip;
        end
    end

    assign plan_trigger = (run_state == RUN_SETUP && setup_step == 3'd3 && !divide_busy)
                          || (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd3 && !slot_walk)
                          || (replan && armed);

    // one place for the replica start chip of every step
    assign plan_offset     = (run_state == RUN_SEARCH || run_state == RUN_SETUP) ? chip_offset : slot_chip_offset;
    assign candidate_index = (assign_state != ASSIGN_IDLE) ? assign_candidate : slot_candidate;

    // candidate_read is kept as its own flop, set exactly in PLAN_CANDIDATE and
    // ASSIGN_WINDOW, because it selects the peak list index at the head of the
    // register read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_state         <= PLAN_IDLE;
            candidate_read     <= 1'b0;
            plan_again         <= 1'b0;
            multiply_count     <= '0;
            multiply_bin       <= '0;
            multiply_term      <= '0;
            next_window        <= '0;
            next_bin           <= '0;
            next_lag           <= '0;
            next_candidate     <= '0;
            next_period        <= '0;
            next_frequency     <= '0;
            replica_request    <= 1'b0;
            replica_start_chip <= '0;
        end else begin
            replica_request <= 1'b0;
            candidate_read  <= assign_state == ASSIGN_READ;

            if (plan_trigger && (plan_busy || slot_walk)) begin
                plan_again <= 1'b1;
            end

            case (plan_state)
                PLAN_IDLE: begin
                    if ((plan_trigger || plan_again) && !slot_walk) begin
                        plan_again <= 1'b0;
                        if (run_state == RUN_CONFIRM || run_state == RUN_CONFIRM_SETUP) begin
                            next_candidate <= slot_candidate;
                            next_period    <= slot_period;
                            candidate_read <= 1'b1;
                            plan_state     <= PLAN_CANDIDATE;
                        end else begin
                            next_window    <= window;
                            next_bin       <= {pair[4:0], bin_select};
                            next_lag       <= '0;
                            next_candidate <= '0;
                            next_period    <= '0;
                            multiply_bin   <= {pair[4:0], bin_select};
                            multiply_term  <= cfg_doppler_step;
                            next_frequency <= cfg_doppler_base;
                            multiply_count <= 3'd6;
                            plan_state     <= PLAN_MULTIPLY;
                        end
                    end
                end

                PLAN_CANDIDATE: begin
                    next_window    <= entry_window;
                    next_bin       <= entry_bin;
                    next_lag       <= entry_lag;
                    multiply_bin   <= entry_bin;
                    multiply_term  <= cfg_doppler_step;
                    next_frequency <= cfg_doppler_base;
                    multiply_count <= 3'd6;
                    plan_state     <= PLAN_MULTIPLY;
                end

                PLAN_MULTIPLY: begin
                    if (multiply_bin[0]) begin
                        next_frequency <= next_frequency + multiply_term;
                    end
                    multiply_bin   <= {1'b0, multiply_bin[5:1]};
                    multiply_term  <= {multiply_term[30:0], 1'b0};
                    multiply_count <= multiply_count - 3'd1;
                    if (multiply_count == 3'd1) begin
                        plan_state <= PLAN_CHIP;
                    end
                end

                PLAN_CHIP: begin
                    replica_start_chip <= replica_chip(next_window, plan_offset, code_length);
                    if (plan_confirm) begin
                        plan_state <= PLAN_DRIFT;
                    end else begin
                        replica_request <= 1'b1;
                        plan_state      <= PLAN_IDLE;
                    end
                end

                // The slot margin keeps the corrected start chip inside 0 .. 3836,
                // so the move needs no wrap.
                PLAN_DRIFT: begin
                    if (drift_done) begin
                        replica_start_chip <= replica_start_chip + 14'(drift_chip_shift);
                        next_lag           <= drift_prompt_lag;
                        replica_request    <= 1'b1;
                        plan_state         <= PLAN_IDLE;
                    end
                end

                default: begin
                    plan_state <= PLAN_IDLE;
                end
            endcase
        end
    end

    // code drift of a confirm step since its candidate's detection
    assign plan_confirm   = run_state == RUN_CONFIRM || run_state == RUN_CONFIRM_SETUP;
    assign offer_boundary = step_boundary;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drift_start <= 1'b0;
        end else begin
            drift_start <= plan_state == PLAN_CHIP && plan_confirm;
        end
    end

    // The peak list keeps the boundary of the step that made each entry, and
    // the planner takes it for the candidate being planned.
    always_ff @(posedge clk) begin
        if (plan_state == PLAN_CANDIDATE) begin
            next_detection <= entry_boundary;
        end
        if (step_launch) begin
            step_boundary <= boundary;
        end
    end

    acq_code_drift u_code_drift (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (drift_start),
        .frequency       (next_frequency),
        .present_count   (boundary),
        .detection_count (next_detection),
        .lag             (next_lag),
        .done            (drift_done),
        .chip_shift      (drift_chip_shift),
        .prompt_lag      (drift_prompt_lag)
    );

    // overrun record and report results
    logic [63:0] step_beat0;
    logic [63:0] step_beat1;
    logic [63:0] skip_beat0;
    logic [63:0] skip_beat1;
    logic [8:0]  result_lag;
    logic [31:0] result_power;
    logic [63:0] newest_fields;
    logic        step_result;

    assign step_result   = step_state == STEP_COMBINE && busy_seen && !combine_busy;

    // Confirm slots. In list order, every candidate takes the first free slot
    // whose replica start chip lies in CONFIRM_START_MIN .. CONFIRM_START_MAX,
    // so that its 256 chips never run over the end of the primary code period.
    // A window has at most two other slots, so a slot is found by slot 17.
    assign assign_chip       = replica_chip(assign_window, assign_offset, E1_LENGTH);
    assign assign_fit        = !slot_taken[assign_slot] && assign_chip >= CONFIRM_START_MIN
                               && assign_chip <= CONFIRM_START_MAX;
    assign assign_offset_sum = assign_offset + SLOT_CHIPS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assign_state     <= ASSIGN_IDLE;
            assign_candidate <= '0;
            assign_window    <= '0;
            assign_slot      <= '0;
            assign_offset    <= '0;
            slot_taken       <= '0;
            slot_final       <= '0;
        end else begin
            case (assign_state)
                ASSIGN_IDLE: begin
                    if (run_state == RUN_CONFIRM_SETUP && setup_step == 3'd0) begin
                        assign_candidate <= '0;
                        slot_taken       <= '0;
                        slot_final       <= '0;
                        assign_state     <= ASSIGN_READ;
                    end
                end

                ASSIGN_READ: begin
                    assign_state <= ASSIGN_WINDOW;
                end

                ASSIGN_WINDOW: begin
                    assign_window <= entry_window;
                    assign_slot   <= '0;
                    assign_offset <= CONFIRM_OFFSET0;
                    assign_state  <= ASSIGN_SCAN;
                end

                ASSIGN_SCAN: begin
                    if (assign_fit) begin
                        slot_taken[assign_slot] <= 1'b1;
                        if (assign_slot > slot_final) begin
                            slot_final <= assign_slot;
                        end
                        if ({1'b0, assign_candidate} == confirm_count - 5'd1) begin
                            assign_state <= ASSIGN_IDLE;
                        end else begin
                            assign_candidate <= assign_candidate + 4'd1;
                            assign_state     <= ASSIGN_READ;
                        end
                    end else begin
                        assign_slot   <= assign_slot + 5'd1;
                        assign_offset <= (assign_offset_sum >= E1_LENGTH) ? assign_offset_sum - E1_LENGTH : assign_offset_sum;
                    end
                end

                default: begin
                    assign_state <= ASSIGN_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (assign_state == ASSIGN_SCAN && assign_fit) begin
            slot_owner[assign_slot] <= assign_candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (assign_state == ASSIGN_SCAN) begin
            assert (assign_fit || assign_slot != SLOT_LAST)
                else $error("acq_sequencer: no confirm slot left");
        end
    end

    // longest step, time reference to the end of its combine pass
    logic [15:0] step_cycles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_cycles     <= '0;
            step_cycles_max <= '0;
        end else begin
            if (run_state == RUN_IDLE && start) begin
                step_cycles_max <= '0;
            end else if (step_result && step_cycles > step_cycles_max) begin
                step_cycles_max <= step_cycles;
            end
            if (step_launch) begin
                step_cycles <= 16'd1;
            end else if (step_running && step_cycles != 16'hffff) begin
                step_cycles <= step_cycles + 16'd1;
            end
        end
    end

    assign skip_emit     = skip_count != 3'd0 && !step_running && !result_valid;
    assign result_lag    = (step_clean && !step_confirm) ? best_lag : 9'd0;
    assign result_power  = (step_clean && !step_confirm) ? best_power : 32'd0;
    assign newest_fields = {newest_magnitude, newest_valid, newest_candidate, newest_rotation, 32'd0};

    assign step_beat0 = {7'd0, step_restart, step_candidate, step_clean && !step_confirm, step_confirm, 2'b00, 1'b0,
                         step_gap, step_late, result_lag, step_passes, step_bin, step_window, step_number};
    assign step_beat1 = newest_fields | {32'd0, result_power};
    assign skip_beat0 = {7'd0, skip_restart, skip_candidate, 1'b0, skip_confirm, 2'b00, 1'b1,
                         2'b00, 9'd0, skip_passes, skip_bin, skip_window, skip_number};
    assign skip_beat1 = newest_fields;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_count     <= '0;
            skip_number    <= '0;
            skip_confirm   <= 1'b0;
            skip_window    <= '0;
            skip_bin       <= '0;
            skip_candidate <= '0;
            skip_passes    <= '0;
            skip_restart   <= 1'b0;
            result_valid   <= 1'b0;
            result_beat0   <= '0;
            result_beat1   <= '0;
        end else begin
            result_valid <= 1'b0;

            if (step_result) begin
                result_valid <= 1'b1;
                result_beat0 <= step_beat0;
                result_beat1 <= step_beat1;
            end else if (skip_emit) begin
                result_valid <= 1'b1;
                result_beat0 <= skip_beat0;
                result_beat1 <= skip_beat1;
            end

            if (step_skip) begin
                if (skip_count == 3'd0) begin
                    skip_number    <= step_count;
                    skip_confirm   <= run_state == RUN_CONFIRM;
                    skip_window    <= next_window;
                    skip_bin       <= next_bin;
                    skip_candidate <= next_candidate;
                    skip_passes    <= (run_state == RUN_CONFIRM) ? 8'd0 : clean_passes[bin_select];
                    skip_restart   <= restart_mark;
                end
                if (skip_count != 3'd7) begin
                    skip_count <= skip_count + 3'd1;
                end
            end else if (skip_emit) begin
                skip_count   <= skip_count - 3'd1;
                skip_number  <= skip_number + 16'd1;
                skip_restart <= 1'b0;
            end
        end
    end

    // confirm compute after the last history write of a candidate
    logic compute_busy_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compute_busy_seen <= 1'b0;
            compute_state     <= COMPUTE_IDLE;
            compute_pending   <= 1'b0;
            compute_candidate <= '0;
            confirm_compute   <= 1'b0;
            confirm_candidate <= '0;
        end else begin
            confirm_compute <= 1'b0;

            if (step_result && step_confirm && step_period == LAST_PERIOD && !restart_clear) begin
                compute_pending   <= 1'b1;
                compute_candidate <= step_candidate;
            end
            if (restart) begin
                compute_pending <= 1'b0;
            end

            case (compute_state)
                COMPUTE_IDLE: begin
                    if (compute_pending) begin
                        compute_state <= COMPUTE_START;
                    end
                end

                COMPUTE_START: begin
                    confirm_compute   <= 1'b1;
                    confirm_candidate <= compute_candidate;
                    compute_pending   <= 1'b0;
                    compute_busy_seen <= 1'b0;
                    compute_state     <= COMPUTE_WAIT;
                end

                COMPUTE_WAIT: begin
                    if (confirm_busy) begin
                        compute_busy_seen <= 1'b1;
                    end
                    if (compute_busy_seen && !confirm_busy) begin
                        compute_state <= COMPUTE_IDLE;
                    end
                end

                default: begin
                    compute_state <= COMPUTE_IDLE;
                end
            endcase
        end
    end

    // clock enables
    logic surf_read_hold;
    logic clear_enable;

    assign clear_enable = run_state == RUN_SETUP || restart_clear || peak_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            surf_read_hold <= 1'b0;
            peak_drain     <= '0;
            confirm_drain  <= '0;
        end else begin
            surf_read_hold <= surf_read_request;

            if (step_result && peak_phase_enable) begin
                peak_drain <= DRAIN_CYCLES;
            end else if (peak_drain != 4'd0) begin
                peak_drain <= peak_drain - 4'd1;
            end

            if (step_result && confirm_phase_enable) begin
                confirm_drain <= DRAIN_CYCLES;
            end else if (confirm_drain != 4'd0) begin
                confirm_drain <= confirm_drain - 4'd1;
            end
        end
    end

    // The peak and confirm units have no busy output, so their clocks run a
    // few cycles past the combine pass to let the last offer and history
    // write settle.
    assign combine_clock_enable = combine_phase_enable || surf_read_request || surf_read_hold;
    assign peak_clock_enable    = peak_phase_enable || peak_drain != 4'd0 || clear_enable;
    assign confirm_clock_enable = confirm_phase_enable || confirm_drain != 4'd0 || clear_enable
                                  || compute_state != COMPUTE_IDLE;

endmodule
