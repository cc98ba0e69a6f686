`timescale 1ns/1ps

// Code generator stand-in on the replica ports
module acq_code_generator (
    input  logic           clk,
    input  logic           rst_n,
    input  logic [16383:0] code_bits,
    input  int             code_length,
    input  int             withheld_request,
    input  logic           withheld_release,
    input  int             misplaced_request,
    input  logic           rep_req_valid,
    input  logic [13:0]    rep_req_start,
    output logic           rep_req_ready,
    input  logic           rep_ready,
    output logic           rep_valid,
    output logic           rep_chip,
    output logic           rep_last,
    output int             request_count,
    output int             error_count
);

    localparam int CHIPS = 256;
    localparam int READY_DELAY = 2;

    int          request_start [0:4095];
    int          pending_start [$];
    int          pending_index [$];
    int          chip_number;
    int          active_start;
    int          active_index;
    int          active_length;
    bit          active;
    bit          taken;
    bit          released;
    int          ready_wait;
    logic [13:0] held_start;
    bit          verbose;

    logic        ready_next;
    logic        valid_next;
    logic        chip_next;
    logic        last_next;

    function automatic bit chip_at(input int start, input int offset);
        return code_bits[(start + offset) % code_length];
    endfunction

    // a misplaced window ends one chip early, with rep_last on the 255th chip
    function automatic int window_length(input int index);
        return (index == misplaced_request) ? CHIPS - 1 : CHIPS;
    endfunction

    initial begin
        rep_req_ready = 1'b0;
        rep_valid = 1'b0;
        rep_chip = 1'b0;
        rep_last = 1'b0;
        request_count = 0;
        error_count = 0;
        chip_number = 0;
        active_start = 0;
        active_index = 0;
        active_length = CHIPS;
        active = 1'b0;
        taken = 1'b0;
        released = 1'b0;
        ready_wait = 0;
        held_start = '0;
        verbose = $test$plusargs("verbose");
        ready_next = 1'b0;
        valid_next = 1'b0;
        chip_next = 1'b0;
        last_next = 1'b0;
    end

    // The ports change on the falling edge, half a cycle after the rising edge that decided them,
    // so that no flop of the block can see a new value at the edge that produced it.
    always @(negedge clk) begin
        rep_req_ready = ready_next;
        rep_valid = valid_next;
        rep_chip = chip_next;
        rep_last = last_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin

            // the generator is reset with the core, so nothing of an old request is replayed
            ready_next = 1'b0;
            valid_next = 1'b0;
            chip_next = 1'b0;
            last_next = 1'b0;
            pending_start.delete();
            pending_index.delete();
            active = 1'b0;
            taken = 1'b0;
            released = 1'b0;
            ready_wait = 0;
        end else begin

            // four-phase request: valid and start hold until ready is seen, ready holds until valid falls
            if (!taken) begin
                if (rep_req_valid === 1'b1) begin
                    if (ready_wait > 0 && rep_req_start !== held_start) begin
                        $display("BENCH FAIL: rep_req_start changed before rep_req_ready at %0.3f ns", $realtime);
                        error_count++;
                    end
                    held_start = rep_req_start;
                    ready_wait++;
                    if (ready_wait > READY_DELAY) begin
                        if (int'(rep_req_start) >= code_length) begin
                            $display("BENCH FAIL: replica start chip %0d beyond the code length %0d",
                                     rep_req_start, code_length);
                            error_count++;
                        end
                        if (request_count < 4096) begin
                            request_start[request_count] = int'(rep_req_start);
                        end
                        if (verbose) begin
                            $display("%0.3f ns: replica request %0d from chip %0d", $realtime,
                                     request_count, rep_req_start);
                        end
                        pending_start.push_back(int'(rep_req_start));
                        pending_index.push_back(request_count);
                        request_count++;
                        taken = 1'b1;
                        released = 1'b0;
                        ready_next = 1'b1;
                    end
                end else if (ready_wait > 0) begin
                    $display("BENCH FAIL: rep_req_valid fell before rep_req_ready at %0.3f ns", $realtime);
                    error_count++;
                    ready_wait = 0;
                end
            end else begin
                if (rep_req_valid !== 1'b1) begin
                    released = 1'b1;
                end else if (released) begin
                    $display("BENCH FAIL: rep_req_valid rose again before rep_req_ready fell at %0.3f ns", $realtime);
                    error_count++;
                end
                if (released && rep_req_ready) begin
                    ready_next = 1'b0;
                    taken = 1'b0;
                    ready_wait = 0;
                end
            end

            // chip stream
            if (rep_valid && rep_ready) begin
                chip_number++;
                if (chip_number == active_length) begin
                    active = 1'b0;
                    if (verbose) begin
                        $display("%0.3f ns: replica request %0d delivered", $realtime, active_index);
                    end
                end
            end
            // a withheld window waits until its step has started
            if (!active && pending_start.size() > 0
                && (pending_index[0] != withheld_request || withheld_release)) begin
                active_start = pending_start.pop_front();
                active_index = pending_index.pop_front();
                active_length = window_length(active_index);
                chip_number = 0;
                active = 1'b1;
            end
            if (active) begin
                valid_next = 1'b1;
                chip_next = chip_at(active_start, chip_number);
                last_next = chip_number == active_length - 1;
            end else begin
                valid_next = 1'b0;
                chip_next = 1'b0;
                last_next = 1'b0;
            end
        end
    end

endmodule
