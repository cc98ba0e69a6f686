// 512x32 two-port SRAM with the read capture register
module sram_512x32 (
    input  logic        clk,
    // port 0: write
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    // port 1: read
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] macro_dout1;

    // Read data leaves the macro after the falling edge, so it is captured
    // by a plain flop next to the macro with nothing in front of it.
    always_ff @(posedge clk) begin
        read_data <= macro_dout1;
    end

    // the schedule never reads and writes one address in the same cycle
    always_ff @(posedge clk) begin
        if (write_enable && read_enable) begin
            assert (write_address != read_address)
                else $error("sram_512x32: read and write of one address in one cycle");
        end
    end

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (macro_dout1)
    );

endmodule
