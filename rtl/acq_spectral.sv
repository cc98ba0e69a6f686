// Spectral unit: SIG, BOC and PRN arrays, transforms and cross spectra
//
// The six 512x32 arrays serve three clients in turn: the transform (forward
// and inverse phases), the cross-spectrum phase and the combine reads. Each
// client drives its own enables, and we only steer its addresses and data to
// the arrays of the running phase. Port 0 only writes and port 1 only reads.
// The transform and cross-spectrum registers sit behind their own clock gates.
module acq_spectral #(
    parameter int W = 14,
    parameter int SNAP_LATENCY = 4
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // control
    input  logic           transform_clock_enable,
    input  logic           cross_clock_enable,
    input  logic           forward_start,
    input  logic           inverse_start,
    input  logic           cross_start,
    output logic           transform_busy,
    output logic           cross_busy,

    // snapshot
    output logic           snap_read,
    output logic [8:0]     snap_index,
    output logic           snap_hold,
    input  logic [2*W-1:0] wiped_a,
    input  logic [2*W-1:0] wiped_b,

    // replica
    output logic [7:0]     chip_index,
    input  logic           chip_bit,

    // combine reads
    input  logic           combine_read,
    input  logic [7:0]     combine_pair,
    output logic [2*W-1:0] boc_even,
    output logic [2*W-1:0] boc_odd,
    output logic [2*W-1:0] prn_even,
    output logic [2*W-1:0] prn_odd
);

    // clock gates
    // The cross-spectrum phase borrows the butterfly multipliers, so the
    // transform group runs in that phase too.
    logic transform_clk;
    logic cross_clk;
    logic transform_group_enable;

    assign transform_group_enable = transform_clock_enable || cross_clock_enable;

    clock_gate u_transform_gate (
        .clk       (clk),
        .enable    (transform_group_enable),
        .scan_en   (scan_en),
        .gated_clk (transform_clk)
    );

    clock_gate u_cross_gate (
        .clk       (clk),
        .enable    (cross_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (cross_clk)
    );

    // array read data
    logic [31:0] sig_data [2];
    logic [31:0] boc_data [2];
    logic [31:0] prn_data [2];

    // transform
    logic           transform_inverse;
    logic           transform_read;
    logic [8:0]     transform_read_address [2];
    logic           transform_write;
    logic [8:0]     transform_write_address [2];
    logic [2*W-1:0] transform_a_data [2];
    logic [2*W-1:0] transform_b_data [2];
    logic [2*W-1:0] transform_a_read [2];
    logic [2*W+1:0] cross_boc_factor;
    logic [2*W+1:0] cross_prn_factor;
    logic [2*W-1:0] cross_coefficient;
    logic [4*W+3:0] cross_boc_product;
    logic [4*W+3:0] cross_prn_product;

    assign transform_a_read[0] = transform_inverse ? boc_data[0][2*W-1:0] : sig_data[0][2*W-1:0];
    assign transform_a_read[1] = transform_inverse ? boc_data[1][2*W-1:0] : sig_data[1][2*W-1:0];

    acq_transform #(
        .W            (W),
        .SNAP_LATENCY (SNAP_LATENCY)
    ) u_transform (
        .clk               (transform_clk),
        .rst_n             (rst_n),
        .forward_start     (forward_start),
        .inverse_start     (inverse_start),
        .busy              (transform_busy),
        .inverse           (transform_inverse),
        .snap_read         (snap_read),
        .snap_index        (snap_index),
        .snap_hold         (snap_hold),
        .wiped_a           (wiped_a),
        .wiped_b           (wiped_b),
        .chip_index        (chip_index),
        .chip_bit          (chip_bit),
        .read_enable       (transform_read),
        .read_address0     (transform_read_address[0]),
        .read_address1     (transform_read_address[1]),
        .a_read_data0      (transform_a_read[0]),
        .a_read_data1      (transform_a_read[1]),
        .b_read_data0      (prn_data[0][2*W-1:0]),
        .b_read_data1      (prn_data[1][2*W-1:0]),
        .write_enable      (transform_write),
        .write_address0    (transform_write_address[0]),
        .write_address1    (transform_write_address[1]),
        .a_write_data0     (transform_a_data[0]),
        .a_write_data1     (transform_a_data[1]),
        .b_write_data0     (transform_b_data[0]),
        .b_write_data1     (transform_b_data[1]),
        .cross_mode        (cross_busy),
        .cross_factor_a    (cross_boc_factor),
        .cross_factor_b    (cross_prn_factor),
        .cross_coefficient (cross_coefficient),
        .cross_product_a   (cross_boc_product),
        .cross_product_b   (cross_prn_product)
    );

    // cross spectra
    logic           cross_read [2];
    logic [8:0]     cross_read_address;
    logic           cross_write [2];
    logic [8:0]     cross_write_address;
    logic [2*W-1:0] cross_boc_data;
    logic [2*W-1:0] cross_prn_data;

    acq_cross #(
        .W (W)
    ) u_cross (
        .clk            (cross_clk),
        .rst_n          (rst_n),
        .start          (cross_start),
        .busy           (cross_busy),
        .read_enable0   (cross_read[0]),
        .read_enable1   (cross_read[1]),
        .read_address   (cross_read_address),
        .sig_read_data0 (sig_data[0][2*W-1:0]),
        .sig_read_data1 (sig_data[1][2*W-1:0]),
        .prn_read_data0 (prn_data[0][2*W-1:0]),
        .prn_read_data1 (prn_data[1][2*W-1:0]),
        .write_enable0  (cross_write[0]),
        .write_enable1  (cross_write[1]),
        .write_address  (cross_write_address),
        .boc_write_data (cross_boc_data),
        .prn_write_data (cross_prn_data),
        .boc_factor     (cross_boc_factor),
        .prn_factor     (cross_prn_factor),
        .coefficient    (cross_coefficient),
        .boc_product    (cross_boc_product),
        .prn_product    (cross_prn_product)
    );

    // combine reads
    // Lags 2p and 2p + 1 share bank address p, and lag 2p is in bank parity(p).
    logic [8:0] combine_address;
    logic       combine_swap_1;
    logic       combine_swap_2;

    assign combine_address = {1'b0, combine_pair};

    always_ff @(posedge clk) begin
        combine_swap_1 <= ^combine_pair;
        combine_swap_2 <= combine_swap_1;
    end

    assign boc_even = combine_swap_2 ? boc_data[1][2*W-1:0] : boc_data[0][2*W-1:0];
    assign boc_odd  = combine_swap_2 ? boc_data[0][2*W-1:0] : boc_data[1][2*W-1:0];
    assign prn_even = combine_swap_2 ? prn_data[1][2*W-1:0] : prn_data[0][2*W-1:0];
    assign prn_odd  = combine_swap_2 ? prn_data[0][2*W-1:0] : prn_data[1][2*W-1:0];

    // port steering per bank
    logic        sig_write_enable [2];
    logic        sig_read_enable [2];
    logic [8:0]  sig_read_address [2];
    logic        boc_write_enable [2];
    logic [8:0]  boc_write_address [2];
    logic [31:0] boc_write_data [2];
    logic        boc_read_enable [2];
    logic [8:0]  boc_read_address [2];
    logic        prn_write_enable [2];
    logic [8:0]  prn_write_address [2];
    logic [31:0] prn_write_data [2];
    logic        prn_read_enable [2];
    logic [8:0]  prn_read_address [2];

    logic forward_read;
    logic forward_write;
    logic inverse_read;
    logic inverse_write;

    assign forward_read = transform_read && !transform_inverse;
    assign forward_write = transform_write && !transform_inverse;
    assign inverse_read = transform_read && transform_inverse;
    assign inverse_write = transform_write && transform_inverse;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        // SIG: forward transform A, cross reads
        assign sig_write_enable[bank] = forward_write;
        assign sig_read_enable[bank] = forward_read || cross_read[bank];
        assign sig_read_address[bank] = cross_read[bank] ? cross_read_address : transform_read_address[bank];

        // BOC: cross writes, inverse transform A, combine reads
        assign boc_write_enable[bank] = inverse_write || cross_write[bank];
        assign boc_write_address[bank] = cross_write[bank] ? cross_write_address : transform_write_address[bank];
        assign boc_write_data[bank] = cross_write[bank] ? 32'(cross_boc_data) : 32'(transform_a_data[bank]);
        assign boc_read_enable[bank] = inverse_read || combine_read;
        assign boc_read_address[bank] = combine_read ? combine_address : transform_read_address[bank];

        // PRN: transform B in both phases, cross reads and writes, combine reads
        assign prn_write_enable[bank] = transform_write || cross_write[bank];
        assign prn_write_address[bank] = cross_write[bank] ? cross_write_address : transform_write_address[bank];
        assign prn_write_data[bank] = cross_write[bank] ? 32'(cross_prn_data) : 32'(transform_b_data[bank]);
        assign prn_read_enable[bank] = transform_read || cross_read[bank] || combine_read;
        assign prn_read_address[bank] = combine_read ? combine_address
            : (cross_read[bank] ? cross_read_address : transform_read_address[bank]);

        // one client per port
        always_ff @(posedge clk) begin
            assert (!(forward_read && cross_read[bank]))
                else $error("acq_spectral: SIG bank %0d read by transform and cross", bank);
            assert (!(inverse_write && cross_write[bank]))
                else $error("acq_spectral: BOC bank %0d written by transform and cross", bank);
            assert (!(inverse_read && combine_read))
                else $error("acq_spectral: BOC bank %0d read by transform and combine", bank);
            assert (!(transform_write && cross_write[bank]))
                else $error("acq_spectral: PRN bank %0d written by transform and cross", bank);
            assert (!((transform_read && cross_read[bank]) || (transform_read && combine_read)
                || (cross_read[bank] && combine_read)))
                else $error("acq_spectral: PRN bank %0d read by two clients", bank);
        end
    end

    // arrays
    sram_512x32 u_sig0 (
        .clk           (clk),
        .write_enable  (sig_write_enable[0]),
        .write_address (transform_write_address[0]),
        .write_data    (32'(transform_a_data[0])),
        .read_enable   (sig_read_enable[0]),
        .read_address  (sig_read_address[0]),
        .read_data     (sig_data[0])
    );

    sram_512x32 u_sig1 (
        .clk           (clk),
        .write_enable  (sig_write_enable[1]),
        .write_address (transform_write_address[1]),
        .write_data    (32'(transform_a_data[1])),
        .read_enable   (sig_read_enable[1]),
        .read_address  (sig_read_address[1]),
        .read_data     (sig_data[1])
    );

    sram_512x32 u_boc0 (
        .clk           (clk),
        .write_enable  (boc_write_enable[0]),
        .write_address (boc_write_address[0]),
        .write_data    (boc_write_data[0]),
        .read_enable   (boc_read_enable[0]),
        .read_address  (boc_read_address[0]),
        .read_data     (boc_data[0])
    );

    sram_512x32 u_boc1 (
        .clk           (clk),
        .write_enable  (boc_write_enable[1]),
        .write_address (boc_write_address[1]),
        .write_data    (boc_write_data[1]),
        .read_enable   (boc_read_enable[1]),
        .read_address  (boc_read_address[1]),
        .read_data     (boc_data[1])
    );

    sram_512x32 u_prn0 (
        .clk           (clk),
        .write_enable  (prn_write_enable[0]),
        .write_address (prn_write_address[0]),
        .write_data    (prn_write_data[0]),
        .read_enable   (prn_read_enable[0]),
        .read_address  (prn_read_address[0]),
        .read_data     (prn_data[0])
    );

    sram_512x32 u_prn1 (
        .clk           (clk),
        .write_enable  (prn_write_enable[1]),
        .write_address (prn_write_address[1]),
        .write_data    (prn_write_data[1]),
        .read_enable   (prn_read_enable[1]),
        .read_address  (prn_read_address[1]),
        .read_data     (prn_data[1])
    );

endmodule
