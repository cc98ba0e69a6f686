// Reset from another domain, synchronized in assertion and release
module sync_reset (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    // The stages have no reset of their own, so the output changes only at a rising edge of clk.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // test_mode holds the reset inactive so that scan shift is not disturbed
    assign rst_out_n = stage2 | test_mode;

endmodule
