// Dracaena-ACQ top level
module dracaena_acq #(
    parameter int W = 12
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // sample stream
    input  logic        smp_valid,
    input  logic [7:0]  smp_data,

    // replica request and chips
    output logic        rep_req_valid,
    output logic [13:0] rep_req_start,
    input  logic        rep_req_ready,
    input  logic        rep_valid,
    input  logic        rep_chip,
    input  logic        rep_last,
    output logic        rep_ready,

    // reports
    output logic        rpt_tvalid,
    output logic [63:0] rpt_tdata,
    output logic        rpt_tlast,
    input  logic        rpt_tready,

    // register port
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int SNAP_LATENCY = 4;

    // resets
    logic core_rst_sync_n;
    logic smp_rst_sync_n;
    // the register-domain reset is also sampled as data by u_reg_core_reset
    /* verilator lint_off SYNCASYNCNET */
    logic reg_rst_sync_n;
    /* verilator lint_on SYNCASYNCNET */

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    reset_sync u_smp_reset (
        .clk       (smp_clk),
        .rst_in_n  (smp_rst_n),
        .test_mode (test_mode),
        .rst_out_n (smp_rst_sync_n)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_sync_n)
    );

    // The sample-domain and register-domain resets reach core logic only through these, as
    // synchronous resets, so that they never clear a core flop in mid-cycle.
    logic smp_core_rst_n;
    logic reg_core_rst_n;

    sync_reset u_smp_core_reset (
        .clk       (core_clk),
        .rst_in_n  (smp_rst_sync_n),
        .test_mode (test_mode),
        .rst_out_n (smp_core_rst_n)
    );

    sync_reset u_reg_core_reset (
        .clk       (core_clk),
        .rst_in_n  (reg_rst_sync_n),
        .test_mode (test_mode),
        .rst_out_n (reg_core_rst_n)
    );

    // Scan chains are stitched by the flow, which also drives scan_out.
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out       = '0;

    // sample FIFO and snapshot
    logic           fifo_read;
    logic [7:0]     fifo_data;
    logic           fifo_not_empty;
    logic           fifo_overflow;
    logic [31:0]    sample_count;
    logic           sample_written;
    logic           contiguous;
    logic           snap_step_start;
    logic [9:0]     ring_base;
    logic [31:0]    frequency;
    logic           snap_read;
    logic [8:0]     snap_index;
    logic           snap_hold;
    logic           unused_wiped_valid;
    logic [2*W-1:0] wiped_a;
    logic [2*W-1:0] wiped_b;

    acq_sample_fifo u_sample_fifo (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .smp_clk        (smp_clk),
        .smp_rst_n      (smp_rst_sync_n),
        .smp_core_rst_n (smp_core_rst_n),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .read           (fifo_read),
        .data           (fifo_data),
        .not_empty      (fifo_not_empty),
        .overflow       (fifo_overflow)
    );

    acq_snapshot #(
        .W            (W),
        .SNAP_LATENCY (SNAP_LATENCY)
    ) u_snapshot (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .fifo_read      (fifo_read),
        .fifo_data      (fifo_data),
        .fifo_not_empty (fifo_not_empty),
        .fifo_overflow  (fifo_overflow),
        .sample_count   (sample_count),
        .sample_written (sample_written),
        .contiguous     (contiguous),
        .step_start     (snap_step_start),
        .ring_base      (ring_base),
        .frequency      (frequency),
        .snap_read      (snap_read),
        .snap_index     (snap_index),
        .snap_hold      (snap_hold),
        .wiped_valid    (unused_wiped_valid),
        .wiped_a        (wiped_a),
        .wiped_b        (wiped_b)
    );

    // replica
    logic        replica_request;
    logic [13:0] replica_start_chip;
    logic        replica_swap;
    logic        replica_late;
    logic [7:0]  chip_index;
    logic        chip_bit;

    acq_replica u_replica (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .request       (replica_request),
        .start_chip    (replica_start_chip),
        .swap          (replica_swap),
        .late          (replica_late),
        .chip_index    (chip_index),
        .chip_bit      (chip_bit),
        .rep_req_valid (rep_req_valid),
        .rep_req_start (rep_req_start),
        .rep_req_ready (rep_req_ready),
        .rep_valid     (rep_valid),
        .rep_chip      (rep_chip),
        .rep_last      (rep_last),
        .rep_ready     (rep_ready)
    );

    // transforms and cross spectra
    logic           transform_clock_enable;
    logic           cross_clock_enable;
    logic           forward_start;
    logic           cross_start;
    logic           inverse_start;
    logic           transform_busy;
    logic           cross_busy;
    logic           combine_read;
    logic [7:0]     combine_pair;
    logic [2*W-1:0] boc_even;
    logic [2*W-1:0] boc_odd;
    logic [2*W-1:0] prn_even;
    logic [2*W-1:0] prn_odd;

    acq_spectral #(
        .W            (W),
        .SNAP_LATENCY (SNAP_LATENCY)
    ) u_spectral (
        .clk                    (core_clk),
        .rst_n                  (core_rst_sync_n),
        .scan_en                (scan_en),
        .transform_clock_enable (transform_clock_enable),
        .cross_clock_enable     (cross_clock_enable),
        .forward_start          (forward_start),
        .inverse_start          (inverse_start),
        .cross_start            (cross_start),
        .transform_busy         (transform_busy),
        .cross_busy             (cross_busy),
        .snap_read              (snap_read),
        .snap_index             (snap_index),
        .snap_hold              (snap_hold),
        .wiped_a                (wiped_a),
        .wiped_b                (wiped_b),
        .chip_index             (chip_index),
        .chip_bit               (chip_bit),
        .combine_read           (combine_read),
        .combine_pair           (combine_pair),
        .boc_even               (boc_even),
        .boc_odd                (boc_odd),
        .prn_even               (prn_even),
        .prn_odd                (prn_odd)
    );

    // combine
    logic        combine_clock_enable;
    logic        combine_start;
    logic [5:0]  combine_window;
    logic [5:0]  combine_bin;
    logic [1:0]  surface_mode;
    logic        peak_enable;
    logic [3:0]  combine_weight;
    logic        prompt_enable;
    logic        prompt_zero;
    logic [8:0]  prompt_lag;
    logic [3:0]  prompt_candidate;
    logic [4:0]  prompt_period;
    logic        combine_busy;
    logic [8:0]  best_lag;
    logic [31:0] best_power;
    logic        offer_valid;
    logic [5:0]  offer_window;
    logic [5:0]  offer_bin;
    logic [8:0]  offer_lag;
    logic [31:0] offer_power;
    logic        hist_write;
    logic [9:0]  hist_address;
    logic [7:0]  hist_data;
    logic        surf_read_request;
    logic [9:0]  surf_read_address;
    logic        surf_read_done;
    logic [31:0] surf_read_data;

    acq_combine #(
        .W (W)
    ) u_combine (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .clock_enable      (combine_clock_enable),
        .start             (combine_start),
        .window            (combine_window),
        .bin               (combine_bin),
        .surface_mode      (surface_mode),
        .peak_enable       (peak_enable),
        .weight            (combine_weight),
        .prompt_enable     (prompt_enable),
        .prompt_zero       (prompt_zero),
        .prompt_lag        (prompt_lag),
        .prompt_candidate  (prompt_candidate),
        .prompt_period     (prompt_period),
        .busy              (combine_busy),
        .best_lag          (best_lag),
        .best_power        (best_power),
        .combine_read      (combine_read),
        .combine_pair      (combine_pair),
        .boc_even          (boc_even),
        .boc_odd           (boc_odd),
        .prn_even          (prn_even),
        .prn_odd           (prn_odd),
        .offer_valid       (offer_valid),
        .offer_window      (offer_window),
        .offer_bin         (offer_bin),
        .offer_lag         (offer_lag),
        .offer_power       (offer_power),
        .hist_write        (hist_write),
        .hist_address      (hist_address),
        .hist_data         (hist_data),
        .surf_read_request (surf_read_request),
        .surf_read_address (surf_read_address),
        .surf_read_done    (surf_read_done),
        .surf_read_data    (surf_read_data)
    );

    // peak list
    logic        peak_clock_enable;
    logic        peak_clear;
    logic [3:0]  peak_index;
    logic        entry_valid;
    logic [5:0]  entry_window;
    logic [5:0]  entry_bin;
    logic [8:0]  entry_lag;
    logic [31:0] entry_power;
    logic [31:0] entry_boundary;
    logic [31:0] offer_boundary;
    logic [4:0]  candidate_count;

    acq_peak u_peak (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .clock_enable   (peak_clock_enable),
        .clear          (peak_clear),
        .offer_valid    (offer_valid),
        .offer_window   (offer_window),
        .offer_bin      (offer_bin),
        .offer_lag      (offer_lag),
        .offer_power    (offer_power),
        .offer_boundary (offer_boundary),
        .index          (peak_index),
        .entry_valid    (entry_valid),
        .entry_window   (entry_window),
        .entry_bin      (entry_bin),
        .entry_lag      (entry_lag),
        .entry_power    (entry_power),
        .entry_boundary (entry_boundary),
        .count          (candidate_count)
    );

    // confirm
    logic        confirm_clock_enable;
    logic        confirm_compute;
    logic [3:0]  confirm_candidate;
    logic        confirm_busy;
    logic        confirm_clear;
    logic        newest_valid;
    logic [3:0]  newest_candidate;
    logic [4:0]  newest_rotation;
    logic [21:0] newest_magnitude;
    logic [3:0]  confirm_index;
    logic        confirm_valid;
    logic [4:0]  confirm_rotation;
    logic [21:0] confirm_magnitude;

    acq_confirm u_confirm (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .clock_enable     (confirm_clock_enable),
        .hist_write       (hist_write),
        .hist_address     (hist_address),
        .hist_data        (hist_data),
        .compute          (confirm_compute),
        .candidate        (confirm_candidate),
        .busy             (confirm_busy),
        .clear            (confirm_clear),
        .newest_valid     (newest_valid),
        .newest_candidate (newest_candidate),
        .newest_rotation  (newest_rotation),
        .newest_magnitude (newest_magnitude),
        .index            (confirm_index),
        .result_valid     (confirm_valid),
        .result_rotation  (confirm_rotation),
        .result_magnitude (confirm_magnitude)
    );

    // report
    logic        step_reference;
    logic        result_valid;
    logic [63:0] result_beat0;
    logic [63:0] result_beat1;
    logic [15:0] drop_count;

    acq_report u_report (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .step_reference (step_reference),
        .result_valid   (result_valid),
        .result_beat0   (result_beat0),
        .result_beat1   (result_beat1),
        .drop_count     (drop_count),
        .rpt_tvalid     (rpt_tvalid),
        .rpt_tdata      (rpt_tdata),
        .rpt_tlast      (rpt_tlast),
        .rpt_tready     (rpt_tready)
    );

    // register port
    logic        access_ready;
    logic        access_valid;
    logic        access_we;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    acq_reg_port u_reg_port (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_sync_n),
        .test_mode       (test_mode),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (core_clk),
        .handshake_rst_n (reg_core_rst_n),
        .core_rst_in_n   (core_rst_n),
        .core_ready      (access_ready),
        .access_valid    (access_valid),
        .access_we       (access_we),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata)
    );

    // registers
    logic        start;
    logic        stop;
    logic        confirm_mode;
    logic        system_select;
    logic        continuous;
    logic [15:0] stride;
    logic [7:0]  passes;
    logic [3:0]  weight;
    logic [5:0]  window_first;
    logic [6:0]  window_count;
    logic [31:0] doppler_base;
    logic [31:0] doppler_step;
    logic [5:0]  bin_pairs;
    logic        busy;
    logic        done;
    logic [1:0]  phase;
    logic [15:0] step_count;
    logic [15:0] overrun_count;
    logic [15:0] flagged_count;
    logic [15:0] step_cycles_max;
    logic        candidate_read;
    logic [3:0]  candidate_index;

    acq_regfile #(
        .W (W)
    ) u_regfile (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .access_ready      (access_ready),
        .access_valid      (access_valid),
        .access_we         (access_we),
        .access_address    (access_address),
        .access_wdata      (access_wdata),
        .access_done       (access_done),
        .access_rdata      (access_rdata),
        .start             (start),
        .stop              (stop),
        .confirm_mode      (confirm_mode),
        .system_select     (system_select),
        .continuous        (continuous),
        .stride            (stride),
        .passes            (passes),
        .weight            (weight),
        .window_first      (window_first),
        .window_count      (window_count),
        .doppler_base      (doppler_base),
        .doppler_step      (doppler_step),
        .bin_pairs         (bin_pairs),
        .busy              (busy),
        .done              (done),
        .phase             (phase),
        .step_count        (step_count),
        .drop_count        (drop_count),
        .overrun_count     (overrun_count),
        .flagged_count     (flagged_count),
        .step_cycles_max   (step_cycles_max),
        .surf_read_request (surf_read_request),
        .surf_read_address (surf_read_address),
        .surf_read_done    (surf_read_done),
        .surf_read_data    (surf_read_data),
        .candidate_read    (candidate_read),
        .candidate_index   (candidate_index),
        .peak_index        (peak_index),
        .entry_valid       (entry_valid),
        .entry_window      (entry_window),
        .entry_bin         (entry_bin),
        .entry_lag         (entry_lag),
        .entry_power       (entry_power),
        .candidate_count   (candidate_count),
        .confirm_index     (confirm_index),
        .result_valid      (confirm_valid),
        .result_rotation   (confirm_rotation),
        .result_magnitude  (confirm_magnitude)
    );

    // sequencer
    acq_sequencer u_sequencer (
        .clk                    (core_clk),
        .rst_n                  (core_rst_sync_n),
        .start                  (start),
        .stop                   (stop),
        .confirm_mode           (confirm_mode),
        .system_select          (system_select),
        .continuous             (continuous),
        .stride                 (stride),
        .passes                 (passes),
        .weight                 (weight),
        .window_first           (window_first),
        .window_count           (window_count),
        .doppler_base           (doppler_base),
        .doppler_step           (doppler_step),
        .bin_pairs              (bin_pairs),
        .surf_read_request      (surf_read_request),
        .busy                   (busy),
        .done                   (done),
        .phase                  (phase),
        .step_count             (step_count),
        .overrun_count          (overrun_count),
        .flagged_count          (flagged_count),
        .step_cycles_max        (step_cycles_max),
        .sample_count           (sample_count),
        .sample_written         (sample_written),
        .contiguous             (contiguous),
        .step_start             (snap_step_start),
        .ring_base              (ring_base),
        .frequency              (frequency),
        .replica_request        (replica_request),
        .replica_start_chip     (replica_start_chip),
        .replica_swap           (replica_swap),
        .replica_late           (replica_late),
        .transform_clock_enable (transform_clock_enable),
        .cross_clock_enable     (cross_clock_enable),
        .forward_start          (forward_start),
        .cross_start            (cross_start),
        .inverse_start          (inverse_start),
        .transform_busy         (transform_busy),
        .cross_busy             (cross_busy),
        .combine_clock_enable   (combine_clock_enable),
        .combine_start          (combine_start),
        .combine_window         (combine_window),
        .combine_bin            (combine_bin),
        .surface_mode           (surface_mode),
        .peak_enable            (peak_enable),
        .combine_weight         (combine_weight),
        .prompt_enable          (prompt_enable),
        .prompt_zero            (prompt_zero),
        .prompt_lag             (prompt_lag),
        .prompt_candidate       (prompt_candidate),
        .prompt_period          (prompt_period),
        .combine_busy           (combine_busy),
        .best_lag               (best_lag),
        .best_power             (best_power),
        .peak_clock_enable      (peak_clock_enable),
        .peak_clear             (peak_clear),
        .candidate_read         (candidate_read),
        .candidate_index        (candidate_index),
        .entry_window           (entry_window),
        .entry_bin              (entry_bin),
        .entry_lag              (entry_lag),
        .entry_boundary         (entry_boundary),
        .candidate_count        (candidate_count),
        .offer_boundary         (offer_boundary),
        .confirm_clock_enable   (confirm_clock_enable),
        .confirm_compute        (confirm_compute),
        .confirm_candidate      (confirm_candidate),
        .confirm_clear          (confirm_clear),
        .confirm_busy           (confirm_busy),
        .newest_valid           (newest_valid),
        .newest_candidate       (newest_candidate),
        .newest_rotation        (newest_rotation),
        .newest_magnitude       (newest_magnitude),
        .step_reference         (step_reference),
        .result_valid           (result_valid),
        .result_beat0           (result_beat0),
        .result_beat1           (result_beat1)
    );

endmodule
