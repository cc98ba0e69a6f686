// Reset synchronizer: asynchronous assertion, synchronized release
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // test_mode holds the reset inactive so that scan shift is not disturbed
    assign rst_out_n = stage2 | test_mode;

endmodule
