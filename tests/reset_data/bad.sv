// Bad input of the reset-data check: a reset synchronizer's output and a ready flag taken as
// data in their own clock domain by flops that another reset clears
module reset_data_bad (
    input  logic clk,
    input  logic other_rst_n,
    input  logic core_rst_n,
    input  logic test_mode,
    input  logic request,
    output logic acknowledge,
    output logic issued
);

    logic ready_sync;
    logic ready_flag;

    reset_sync u_ready_sync (
        .clk       (clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ready_sync)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_flag <= 1'b0;
        end else begin
            ready_flag <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge other_rst_n) begin
        if (!other_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request && ready_sync;
        end
    end

    always_ff @(posedge clk) begin
        issued <= request && ready_flag;
    end

endmodule
