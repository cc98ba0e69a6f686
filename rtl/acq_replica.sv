// Replica request and chip buffer.
// A request goes to the code generator on a valid/ready handshake, and the 256 chips that answer
// it are shifted into the fill half of a 2 x 256-bit buffer, which the next swap makes active. A
// half counts as complete only when its 256th chip carries rep_last, and a swap onto a half that
// is not complete raises late for that step.
module acq_replica (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // sequencer
    input  logic        request,
    input  logic [13:0] start_chip,
    input  logic        swap,
    output logic        late,
    // first-stage reads
    input  logic [7:0]  chip_index,
    output logic        chip_bit,
    // code generator
    output logic        rep_req_valid,
    output logic [13:0] rep_req_start,
    input  logic        rep_req_ready,
    input  logic        rep_valid,
    input  logic        rep_chip,
    input  logic        rep_last,
    output logic        rep_ready
);

    localparam int CHIPS = 256;

    // no function in this unit is gated, so scan_en has no load here
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

    // port registers
    logic chip_valid;
    logic chip_value;
    logic chip_last;
    logic ready_sent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_valid <= 1'b0;
            ready_sent <= 1'b0;
        end else begin
            chip_valid <= rep_valid;
            ready_sent <= rep_ready;
        end
    end

    always_ff @(posedge clk) begin
        chip_value <= rep_chip;
        chip_last <= rep_last;
    end

    // pending request, newest wins
    logic        pending;
    logic [13:0] pending_start;
    logic        issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (request) begin
            pending <= 1'b1;
        end else if (issue) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            pending_start <= start_chip;
        end
    end

    // Request handshake. rep_req_ready is not registered at the pin and clears rep_req_valid in
    // the transfer cycle, so a generator that holds it high sees exactly one transfer per request.
    // The processes read rep_req_ready themselves, because Verilator evaluates these flops before
    // continuous logic and would see a change made by the testbench at the edge one edge late.
    logic filling;

    assign issue = !rep_req_valid && pending && !request && !filling;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_req_valid <= 1'b0;
        end else if (issue) begin
            rep_req_valid <= 1'b1;
        end else if (rep_req_ready) begin
            rep_req_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            rep_req_start <= pending_start;
        end
    end

    // halves
    logic       active_half;
    logic       next_active;
    logic       fill_half;
    logic [1:0] complete;
    logic       accept;
    logic       fill_end;
    logic       fill_good;
    logic [7:0] chip_count;

    // a chip is taken in a cycle where rep_valid and rep_ready were both high
    assign accept = filling && chip_valid && ready_sent;
    assign fill_end = accept && (chip_last || chip_count == 8'd255);
    assign fill_good = chip_last && chip_count == 8'd255;
    assign next_active = active_half ^ swap;

    always_ff @(posedge clk or negedge rst_n) begin
        logic taken;
        if (!rst_n) begin
            active_half <= 1'b0;
            fill_half <= 1'b1;
            filling <= 1'b0;
            chip_count <= '0;
            complete <= '0;
            late <= 1'b0;
        end else begin
            taken = rep_req_valid && rep_req_ready;

            if (taken) begin
                filling <= 1'b1;
                chip_count <= '0;
            end else if (fill_end) begin
                filling <= 1'b0;
            end else if (accept) begin
                chip_count <= chip_count + 1'b1;
            end

            // The target half is fixed when the request is issued, so a fill that is overtaken
            // by a swap finishes in the half that went active and is never counted as complete.
            if (issue) begin
                fill_half <= !next_active;
                complete[!next_active] <= 1'b0;
            end else if (fill_end && fill_good) begin
                complete[fill_half] <= 1'b1;
            end

            if (swap) begin
                active_half <= next_active;
                late <= !complete[next_active];
                complete[active_half] <= 1'b0;
            end
        end
    end

    // Ready for the next cycle. A chip taken in this cycle is seen only in the next one, so the
    // last free place is not offered twice. For the same reason a chip with rep_last is read at
    // the pins, so that ready falls at the edge that takes it and no chip is taken after the fill.
    logic [8:0] chips_taken;

    assign chips_taken = {1'b0, chip_count} + {8'd0, accept} + {8'd0, rep_ready};

    always_ff @(posedge clk or negedge rst_n) begin
        logic last_taken;
        if (!rst_n) begin
            rep_ready <= 1'b0;
        end else begin
            last_taken = rep_valid && rep_ready && rep_last;
            rep_ready <= (filling && !fill_end && !last_taken && chips_taken < 9'(CHIPS))
                         || (rep_req_valid && rep_req_ready);
        end
    end

    // buffer, first chip ends in bit 0
    logic [CHIPS-1:0] buffer [2];

    always_ff @(posedge clk) begin
        if (accept) begin
            buffer[fill_half] <= {chip_value, buffer[fill_half][CHIPS-1:1]};
        end
    end

    always_ff @(posedge clk) begin
        chip_bit <= buffer[active_half][chip_index];
    end

endmodule
