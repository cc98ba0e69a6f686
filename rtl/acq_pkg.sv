// Shared sizes, schedule constants and scaling
package acq_pkg;

    // transform
    localparam int STAGES = 10;

    // step schedule
    localparam int REPORT_LATENCY = 12544;
    localparam int STRIDE_MIN = 314;
    localparam int CONFIRM_STRIDE = 372;
    localparam int CONFIRM_PERIODS = 25;
    localparam int PERIOD_SAMPLES = 8184;
    localparam int E1_CHIPS = 4092;
    localparam int L1C_CHIPS = 10230;

    // Room in chips at both ends of a confirm replica for the code Doppler correction. A confirm
    // slot is used only if its start chip lies in DRIFT_MARGIN .. E1_CHIPS - 256 - DRIFT_MARGIN.
    localparam int DRIFT_MARGIN = 32;

    // combine weight in eighths
    localparam int WEIGHT_MIN = 8;
    localparam int WEIGHT_MAX = 12;

    // E1-C secondary code, first chip in bit 24
    localparam logic [24:0] SECONDARY_CODE = 25'b0011100000001010110110010;

    // Scaling by word width. Bit s of a mask halves the outputs of stage s.
    function automatic logic [9:0] forward_signal_halving(input int w);
        return 10'b1010101111;
    endfunction

    function automatic logic [9:0] forward_replica_halving(input int w);
        return 10'b1010101010;
    endfunction

    function automatic logic [9:0] inverse_halving(input int w);
        return 10'b1010101010;
    endfunction

    // left shift of the 13-bit wiped sample into the W-bit word (negative: right)
    function automatic int wipe_shift(input int w);
        return w - 12;
    endfunction

    // replica sample amplitude
    function automatic int replica_amplitude(input int w);
        return 1 << (w - 4);
    endfunction

    // right shift of the cross-spectrum products
    function automatic int cross_shift(input int w);
        return w - 1;
    endfunction

    // right shift of the combined power per pass
    function automatic int combine_shift(input int w);
        return (2 * w > 27) ? 2 * w - 27 : 0;
    endfunction

    // largest pass count, so that that many full-scale passes fit in 31 bits
    function automatic int pass_max(input int w);
        return 31;
    endfunction

    // right shift from the W-bit BOC value to the 8-bit prompt
    function automatic int prompt_shift(input int w);
        return w - 10;
    endfunction

endpackage
