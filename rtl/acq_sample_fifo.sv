// Sample FIFO from smp_clk into core_clk.
// The sample domain registers the port and writes a 16-entry flop array under a Gray write
// pointer, and the core side reads it under a Gray read pointer. Each entry carries a gap bit
// that marks the first sample taken after a loss (FIFO full, or a reset of either half), so the
// gap reaches the snapshot in stream order. A reset of either domain clears both halves.
module acq_sample_fifo (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic       smp_clk,
    input  logic       smp_rst_n,
    input  logic       smp_core_rst_n,
    input  logic       smp_valid,
    input  logic [7:0] smp_data,
    input  logic       read,
    output logic [7:0] data,
    output logic       not_empty,
    output logic       overflow
);

    localparam int DEPTH = 16;
    localparam int POINTER_BITS = 5;

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // no function in this unit is gated, so scan_en has no load here
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

    logic [8:0] storage [DEPTH];

    // ---------------------------------------------------------------- sample domain

    // A core reset must reach the sample half even when it is shorter than a sample clock
    // period, so it is brought across with asynchronous assertion.
    logic core_reset_smp_n;
    logic smp_half_rst_n;

    reset_sync u_core_reset_smp (
        .clk       (smp_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_smp_n)
    );

    assign smp_half_rst_n = smp_rst_n & core_reset_smp_n;

    // port registers
    logic       sample_valid;
    logic [7:0] sample_data;

    always_ff @(posedge smp_clk or negedge smp_half_rst_n) begin
        if (!smp_half_rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= smp_valid;
        end
    end

    always_ff @(posedge smp_clk) begin
        sample_data <= smp_data;
    end

    // write pointer
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_gray_smp;
    logic                    full;
    logic                    write;
    logic                    lost;

    sync_2ff #(
        .WIDTH (POINTER_BITS)
    ) u_read_pointer_sync (
        .clk      (smp_clk),
        .rst_n    (smp_half_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_smp)
    );

    assign full = write_gray == {~read_gray_smp[4:3], read_gray_smp[2:0]};
    assign write = sample_valid && !full;

    // lost starts set, so the first sample after any reset carries the gap bit
    always_ff @(posedge smp_clk or negedge smp_half_rst_n) begin
        if (!smp_half_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
            lost <= 1'b1;
        end else if (write) begin
            write_binary <= write_binary + 1'b1;
            write_gray <= to_gray(write_binary + 1'b1);
            lost <= 1'b0;
        end else if (sample_valid) begin
            lost <= 1'b1;
        end
    end

    always_ff @(posedge smp_clk) begin
        if (write) begin
            storage[write_binary[3:0]] <= {lost, sample_data};
        end
    end

    // ---------------------------------------------------------------- core domain

    // The sample-domain reset arrives already synchronized to clk and clears the core half
    // synchronously. An asynchronous clear here would change not_empty and data in mid-cycle
    // under the snapshot, which is not reset by smp_rst_n.
    logic flush;

    assign flush = !smp_core_rst_n;

    // The write pointer takes one stage more than smp_core_rst_n. A reset of the sample half
    // clears the write pointer in several bits at once, and the extra stage makes sure the
    // flush masks not_empty before any such value reaches the compare.
    logic [POINTER_BITS-1:0] write_gray_sync;
    logic [POINTER_BITS-1:0] write_gray_core;

    sync_2ff #(
        .WIDTH (POINTER_BITS)
    ) u_write_pointer_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray_core <= '0;
        end else if (flush) begin
            write_gray_core <= '0;
        end else begin
            write_gray_core <= write_gray_sync;
        end
    end

    // read pointer
    logic [POINTER_BITS-1:0] read_binary;
    logic                    pop;

    assign not_empty = !flush && (read_gray != write_gray_core);
    assign pop = read && not_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (flush) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_binary <= read_binary + 1'b1;
            read_gray <= to_gray(read_binary + 1'b1);
        end
    end

    // head entry
    // The gap bit leaves without the pop term. The snapshot reads it only with its own read
    // strobe, and leaving pop out avoids a path from the flush flag through the snapshot's
    // read decision and back into its run-length counter.
    assign data = storage[read_binary[3:0]][7:0];
    assign overflow = not_empty && storage[read_binary[3:0]][8];

endmodule
