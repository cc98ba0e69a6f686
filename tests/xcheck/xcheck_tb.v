// Four-state check: no control output is unknown once every reset has been applied
`timescale 1ns/1ps
module xcheck_tb;

    reg core_clk = 1'b0;
    reg smp_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg smp_rst_n = 1'b1;
    reg reg_rst_n = 1'b1;

    always #6.109 core_clk = ~core_clk;
    always #30.547 smp_clk = ~smp_clk;
    always #12.5 reg_clk = ~reg_clk;

    wire        rep_req_valid;
    wire [13:0] rep_req_start;
    wire        rep_ready;
    wire        rpt_tvalid;
    wire [63:0] rpt_tdata;
    wire        rpt_tlast;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    dracaena_acq dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_clk       (smp_clk),
        .smp_rst_n     (smp_rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .smp_valid     (1'b0),
        .smp_data      (8'd0),
        .rep_req_valid (rep_req_valid),
        .rep_req_start (rep_req_start),
        .rep_req_ready (1'b0),
        .rep_valid     (1'b0),
        .rep_chip      (1'b0),
        .rep_last      (1'b0),
        .rep_ready     (rep_ready),
        .rpt_tvalid    (rpt_tvalid),
        .rpt_tdata     (rpt_tdata),
        .rpt_tlast     (rpt_tlast),
        .rpt_tready    (1'b1),
        .reg_req       (1'b0),
        .reg_we        (1'b0),
        .reg_addr      (8'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // After scan insertion scan_out shows the last flop of each chain, which need not be
    // reset, and it carries no data while scan_en is low, so it counts as a data output.
    wire [4:0] control = {rep_req_valid, rep_ready, rpt_tvalid, rpt_tlast, reg_ack};
    integer failures = 0;
    integer cycle;

    initial begin
        // +no_reset is the bad input that this check must reject
        if (!$test$plusargs("no_reset")) begin
            #1;
            core_rst_n = 1'b0;
            smp_rst_n = 1'b0;
            reg_rst_n = 1'b0;
            #500;
            core_rst_n = 1'b1;
            smp_rst_n = 1'b1;
            reg_rst_n = 1'b1;
        end
        repeat (20) @(posedge smp_clk);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (^control === 1'bx) begin
                failures = failures + 1;
                if (failures <= 5)
                    $display("XCHECK: unknown control output at %0t: rep_req_valid=%b rep_ready=%b rpt_tvalid=%b rpt_tlast=%b reg_ack=%b",
                             $time, rep_req_valid, rep_ready, rpt_tvalid, rpt_tlast, reg_ack);
            end
        end
        if (^rpt_tdata === 1'bx || ^reg_rdata === 1'bx || ^rep_req_start === 1'bx || ^scan_out === 1'bx)
            $display("XCHECK: note: a data output is still unknown (allowed while its valid is low)");
        if (failures == 0)
            $display("XCHECK PASS: 200 core cycles after reset, no control output unknown");
        else
            $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
        $finish;
    end

endmodule
