// 1024x8 two-port SRAM with read capture registers on both ports
module sram_1024x8 (
    input  logic       clk,
    // port 0: read or write
    input  logic       port0_enable,
    input  logic       port0_write,
    input  logic [9:0] port0_address,
    input  logic [7:0] port0_write_data,
    output logic [7:0] port0_read_data,
    // port 1: read
    input  logic       port1_enable,
    input  logic [9:0] port1_address,
    output logic [7:0] port1_read_data
);

    logic [7:0] macro_dout0;
    logic [7:0] macro_dout1;

    always_ff @(posedge clk) begin
        port0_read_data <= macro_dout0;
        port1_read_data <= macro_dout1;
    end

    // the schedule never reads and writes one address in the same cycle
    always_ff @(posedge clk) begin
        if (port0_enable && port0_write && port1_enable) begin
            assert (port0_address != port1_address)
                else $error("sram_1024x8: read and write of one address in one cycle");
        end
    end

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~port0_enable),
        .web0   (~port0_write),
        .wmask0 (1'b1),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~port1_enable),
        .addr1  (port1_address),
        .dout1  (macro_dout1)
    );

endmodule
