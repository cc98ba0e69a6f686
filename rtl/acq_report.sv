// Report packets on AXI4-Stream.
// Every step reference starts a countdown of REPORT_LATENCY cycles, and the result that arrives
// during it is held until it runs out. The due packet goes straight to the output registers when
// they can take a new packet, and otherwise waits in a four-packet queue. A queued packet starts
// only where both its beats fit before the next due slot, so it never delays a due packet while
// TREADY is high. The late bit rides in beat 1 and is set when beat 0 was taken after its due cycle.
module acq_report
    import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // sequencer
    input  logic        step_reference,
    input  logic        result_valid,
    input  logic [63:0] result_beat0,
    input  logic [63:0] result_beat1,
    output logic [15:0] drop_count,
    // stream
    output logic        rpt_tvalid,
    output logic [63:0] rpt_tdata,
    output logic        rpt_tlast,
    input  logic        rpt_tready
);

    localparam int TIMER_BITS = $clog2(REPORT_LATENCY);
    localparam int QUEUE_DEPTH = 4;

    // The countdown is loaded in the reference cycle and reaches zero in the cycle that loads
    // beat 0, one cycle before it is valid at the port.
    localparam logic [TIMER_BITS-1:0] TIMER_LOAD = TIMER_BITS'(REPORT_LATENCY - 2);

    // packet without its zero bits and the late and overflow bits, which are set here
    typedef struct packed {
        logic [62:0] beat1;
        logic        beat0_restart;
        logic [5:0]  beat0_upper;
        logic [47:0] beat0_lower;
    } packet_t;

    function automatic logic [63:0] first_beat(input logic restart_bit, input logic [5:0] upper,
                                               input logic [47:0] lower, input logic overflow_bit);
        return {7'd0, restart_bit, upper, overflow_bit, 1'b0, lower};
    endfunction

    // The magnitude arrives in [63:42], laid out as in the CONFIRM registers, and leaves in
    // [63:43] above the late bit. It stays below 24 * 4 * 128^2 < 2^21, so the top bit is
    // dropped without saturation.
    function automatic logic [63:0] second_beat_out(input logic [62:0] beat, input logic late_bit);
        return {beat[62:42], late_bit, beat[41:0]};
    endfunction

    // no function in this unit is gated, so scan_en has no load here
    logic unused_scan_en;
    logic [9:0] unused_result_bits;
    assign unused_scan_en = scan_en;
    assign unused_result_bits = {result_beat0[63:57], result_beat0[49:48], result_beat1[63]};

    // outstanding steps, oldest at head
    logic [1:0]            pending_valid;
    logic [1:0]            pending_result;
    logic [TIMER_BITS-1:0] pending_timer [2];
    packet_t               pending_packet [2];
    logic                  head;
    logic [1:0]            orphan_count;

    // queue
    packet_t    queue_packet [QUEUE_DEPTH];
    logic [2:0] queue_write;
    logic [2:0] queue_read;
    logic       queue_empty;
    logic       queue_full;

    assign queue_empty = queue_write == queue_read;
    assign queue_full = (queue_write ^ queue_read) == 3'b100;

    // due slot
    logic due;
    logic due_ready;
    logic due_missing;
    logic slot_clear;

    assign due = pending_valid[head] && pending_timer[head] == '0;
    assign due_ready = due && pending_result[head];
    assign due_missing = due && !pending_result[head];
    assign slot_clear = !pending_valid[head] || pending_timer[head] > TIMER_BITS'(1);

    // output stage
    // The register processes read rpt_tready themselves rather than through a continuous
    // assignment. Verilator runs these flops before it updates continuous logic, so a TREADY
    // change made by a testbench process at the clock edge would reach us one edge after it
    // reaches the bench's own monitor.
    logic        holding_first;
    logic        due_offer;
    logic        queue_offer;
    packet_t     candidate;
    logic [62:0] second_beat;
    logic        overflow_flag;
    logic        due_shown;

    assign holding_first = rpt_tvalid && !rpt_tlast;
    assign due_offer = due_ready && !holding_first;
    assign queue_offer = slot_clear && !queue_empty && !holding_first;
    assign candidate = due ? pending_packet[head] : queue_packet[queue_read[1:0]];

    // stream and queue control
    always_ff @(posedge clk or negedge rst_n) begin
        logic load;
        logic start;
        logic blocked;
        logic drop;
        if (!rst_n) begin
            rpt_tvalid <= 1'b0;
            rpt_tlast <= 1'b0;
            queue_write <= '0;
            queue_read <= '0;
            drop_count <= '0;
            overflow_flag <= 1'b0;
            due_shown <= 1'b0;
        end else begin
            load = rpt_tready || !rpt_tvalid;
            start = load && (due_offer || queue_offer);
            blocked = due_ready && !(load && due_offer);
            drop = (blocked && queue_full) || due_missing;

            if (load) begin
                rpt_tvalid <= holding_first || start;
                rpt_tlast <= holding_first;
            end

            // beat 0 of the due packet on show in its due cycle
            due_shown <= load && due_offer;

            if (blocked && !queue_full) begin
                queue_write <= queue_write + 1'b1;
            end
            if (load && queue_offer) begin
                queue_read <= queue_read + 1'b1;
            end

            if (drop && drop_count != '1) begin
                drop_count <= drop_count + 1'b1;
            end
            if (drop) begin
                overflow_flag <= 1'b1;
            end else if (start) begin
                overflow_flag <= 1'b0;
            end
        end
    end

    // beats and queue entries
    always_ff @(posedge clk) begin
        if (rpt_tready || !rpt_tvalid) begin
            rpt_tdata <= holding_first ? second_beat_out(second_beat, !due_shown)
                                       : first_beat(candidate.beat0_restart, candidate.beat0_upper,
                                                    candidate.beat0_lower, overflow_flag);
        end
        if (!holding_first) begin
            second_beat <= candidate.beat1;
        end

        // The entry behind the write pointer is free, so it is written whether or not the due
        // packet leaves.
        if (due_ready && !queue_full) begin
            queue_packet[queue_write[1:0]] <= pending_packet[head];
        end
    end

    // outstanding steps
    // A result that finds its step already past due (dropped as missing) is discarded.
    logic allocate;
    logic allocate_index;
    logic discard;
    logic result_index;

    assign allocate = step_reference && (!(pending_valid[0] && pending_valid[1]) || due);
    assign allocate_index = (pending_valid[head] && !pending_valid[!head]) ? !head : head;
    assign discard = result_valid && (orphan_count != '0 || due_missing);
    assign result_index = (pending_valid[head] && !pending_result[head]) ? head : !head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= '0;
            pending_result <= '0;
            head <= 1'b0;
            orphan_count <= '0;
        end else begin
            if (due) begin
                pending_valid[head] <= 1'b0;
                head <= !head;
            end
            if (result_valid && !discard) begin
                pending_result[result_index] <= 1'b1;
            end
            if (allocate) begin
                pending_valid[allocate_index] <= 1'b1;
                pending_result[allocate_index] <= 1'b0;
            end
            orphan_count <= orphan_count + {1'b0, due_missing && !result_valid}
                            - {1'b0, discard && !due_missing};
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_pending
        always_ff @(posedge clk) begin
            if (allocate && allocate_index == entry) begin
                pending_timer[entry] <= TIMER_LOAD;
            end else if (pending_timer[entry] != '0) begin
                pending_timer[entry] <= pending_timer[entry] - 1'b1;
            end
            if (result_valid && !discard && result_index == entry) begin
                pending_packet[entry].beat1         <= result_beat1[62:0];
                pending_packet[entry].beat0_restart <= result_beat0[56];
                pending_packet[entry].beat0_upper   <= result_beat0[55:50];
                pending_packet[entry].beat0_lower   <= result_beat0[47:0];
            end
        end
    end

    // the sequencer keeps at most two steps outstanding and delivers each result in time
    always_ff @(posedge clk) begin
        if (step_reference) begin
            assert (allocate)
                else $error("acq_report: third outstanding step");
        end
        assert (!due_missing)
            else $error("acq_report: result missing at the due slot");
        if (result_valid) begin
            assert (!result_beat1[63])
                else $error("acq_report: confirm magnitude over 21 bits");
        end
    end

endmodule
