// Snapshot ring and first-stage sample reads.
// Samples are popped from the sample FIFO and written through port 0 of u_snap at address
// sample_count mod 1024, unless the first transform stage holds the ring.
// A first-stage read of index n fetches ring[base + n] on port 1 and ring[base + n + 512] on
// port 0, and the NCO wipes both, so the pair is returned SNAP_LATENCY cycles after the read.
module acq_snapshot #(
    parameter int W = 14,
    parameter int SNAP_LATENCY = 4
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    // sample FIFO
    output logic           fifo_read,
    input  logic [7:0]     fifo_data,
    input  logic           fifo_not_empty,
    input  logic           fifo_overflow,
    // ring state
    output logic [31:0]    sample_count,
    output logic           sample_written,
    output logic           contiguous,
    // step start
    input  logic           step_start,
    input  logic [9:0]     ring_base,
    input  logic [31:0]    frequency,
    // first-stage reads
    input  logic           snap_read,
    input  logic [8:0]     snap_index,
    input  logic           snap_hold,
    output logic           wiped_valid,
    output logic [2*W-1:0] wiped_a,
    output logic [2*W-1:0] wiped_b
);

    // Address, macro and table stages, then the wipe-off register. A fifth cycle goes between
    // the wipe-off products and their scaling, and any further cycles are output stages.
    localparam int BASE_LATENCY = 4;
    localparam bit SPLIT_WIPE = SNAP_LATENCY > BASE_LATENCY;
    localparam int NCO_LATENCY = BASE_LATENCY + int'(SPLIT_WIPE);
    localparam int EXTRA_STAGES = SNAP_LATENCY - NCO_LATENCY;

    // no function in this unit is gated, so scan_en has no load here
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

    // ring writes
    // Pops are at least four cycles apart, which still drains the FIFO faster than samples can
    // arrive. The gap gives snap_hold three cycles to rise after the write that completes a
    // boundary before sample b can overwrite ring[base]. A pop is refused in a read cycle too,
    // so port 0 never carries a write and a read together.
    logic [10:0] run_length;
    logic [1:0]  pop_wait;

    assign fifo_read = fifo_not_empty && !snap_hold && !snap_read && pop_wait == '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_wait <= '0;
        end else if (fifo_read) begin
            pop_wait <= 2'd3;
        end else if (pop_wait != '0) begin
            pop_wait <= pop_wait - 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
            run_length <= '0;
        end else if (fifo_read) begin
            sample_count <= sample_count + 1'b1;
            if (fifo_overflow) begin
                run_length <= 11'd1;
            end else if (!run_length[10]) begin
                run_length <= run_length + 1'b1;
            end
        end
    end

    assign contiguous = run_length[10];

    // step base
    logic [9:0] base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= '0;
        end else if (step_start) begin
            base <= ring_base;
        end
    end

    // macro ports
    logic       port0_enable;
    logic       port0_write;
    logic [9:0] port0_address;
    logic [7:0] port0_write_data;
    logic [7:0] port0_read_data;
    logic       port1_enable;
    logic [9:0] port1_address;
    logic [7:0] port1_read_data;
    logic [9:0] read_address;

    assign read_address = base + {1'b0, snap_index};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port0_enable <= 1'b0;
            port0_write <= 1'b0;
            port1_enable <= 1'b0;
        end else begin
            port0_enable <= fifo_read || snap_read;
            port0_write <= fifo_read;
            port1_enable <= snap_read;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_read) begin
            port0_address <= sample_count[9:0];
            port0_write_data <= fifo_data;
        end else if (snap_read) begin
            port0_address <= {~read_address[9], read_address[8:0]};
        end
        if (snap_read) begin
            port1_address <= read_address;
        end
    end

    assign sample_written = port0_write;

    sram_1024x8 u_snap (
        .clk              (clk),
        .port0_enable     (port0_enable),
        .port0_write      (port0_write),
        .port0_address    (port0_address),
        .port0_write_data (port0_write_data),
        .port0_read_data  (port0_read_data),
        .port1_enable     (port1_enable),
        .port1_address    (port1_address),
        .port1_read_data  (port1_read_data)
    );

    // wipe-off
    logic [2*W-1:0] nco_a;
    logic [2*W-1:0] nco_b;

    acq_nco #(
        .W          (W),
        .SPLIT_WIPE (SPLIT_WIPE)
    ) u_nco (
        .clk       (clk),
        .start     (step_start),
        .frequency (frequency),
        .advance   (snap_read),
        .sample_a  (port1_read_data),
        .sample_b  (port0_read_data),
        .wiped_a   (nco_a),
        .wiped_b   (nco_b)
    );

    // read valid, one bit per stage after the address register
    logic [NCO_LATENCY-2:0] read_stages;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stages <= '0;
        end else begin
            read_stages <= {read_stages[NCO_LATENCY-3:0], port1_enable};
        end
    end

    // optional output stages for timing
    if (EXTRA_STAGES == 0) begin : g_direct
        assign wiped_valid = read_stages[NCO_LATENCY-2];
        assign wiped_a = nco_a;
        assign wiped_b = nco_b;
    end else begin : g_delayed
        logic           valid_delay [EXTRA_STAGES];
        logic [2*W-1:0] a_delay [EXTRA_STAGES];
        logic [2*W-1:0] b_delay [EXTRA_STAGES];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int stage = 0; stage < EXTRA_STAGES; stage++) begin
                    valid_delay[stage] <= 1'b0;
                end
            end else begin
                valid_delay[0] <= read_stages[NCO_LATENCY-2];
                for (int stage = 1; stage < EXTRA_STAGES; stage++) begin
                    valid_delay[stage] <= valid_delay[stage-1];
                end
            end
        end

        always_ff @(posedge clk) begin
            a_delay[0] <= nco_a;
            b_delay[0] <= nco_b;
            for (int stage = 1; stage < EXTRA_STAGES; stage++) begin
                a_delay[stage] <= a_delay[stage-1];
                b_delay[stage] <= b_delay[stage-1];
            end
        end

        assign wiped_valid = valid_delay[EXTRA_STAGES-1];
        assign wiped_a = a_delay[EXTRA_STAGES-1];
        assign wiped_b = b_delay[EXTRA_STAGES-1];
    end

    // step_start must come ahead of the first read, and reads must not skip an index
    logic [8:0] expected_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_index <= '0;
        end else if (step_start) begin
            expected_index <= '0;
        end else if (snap_read) begin
            expected_index <= expected_index + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (snap_read) begin
            assert (!step_start && snap_index == expected_index)
                else $error("acq_snapshot: first-stage read out of order");
        end
    end

endmodule
