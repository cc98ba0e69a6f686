// hand-written: a netlist that scripts/cell_list.py must reject (a nand4, a clkbuf_16 and a buf_4 on clock nets, a mux behind a clock gate)
module cell_list_bad (
    input  core_clk,
    input  smp_clk,
    input  reg_clk,
    input  enable,
    input  select,
    input  [3:0] data,
    output [2:0] q
);

    wire core_clk_buffered;
    wire smp_clk_buffered;
    wire gated_clk;
    wire muxed_clk;
    wire all_high;

    // don't-use cell in the data path
    sky130_fd_sc_hd__nand4_1 u_all_high (
        .A(data[0]),
        .B(data[1]),
        .C(data[2]),
        .D(data[3]),
        .Y(all_high)
    );

    // drive 16 on a clock net: don't-use and not a clock cell
    sky130_fd_sc_hd__clkbuf_16 u_core_root (
        .A(core_clk),
        .X(core_clk_buffered)
    );

    // data buffer on a clock net
    sky130_fd_sc_hd__buf_4 u_smp_root (
        .A(smp_clk),
        .X(smp_clk_buffered)
    );

    // allowed clock gate, with a mux on its output
    sky130_fd_sc_hd__sdlclkp_4 u_gate (
        .CLK(reg_clk),
        .GATE(enable),
        .SCE(1'b0),
        .GCLK(gated_clk)
    );

    sky130_fd_sc_hd__mux2_1 u_clock_mux (
        .A0(gated_clk),
        .A1(core_clk),
        .S(select),
        .X(muxed_clk)
    );

    sky130_fd_sc_hd__dfxtp_1 u_core_flop (
        .CLK(core_clk_buffered),
        .D(all_high),
        .Q(q[0])
    );

    sky130_fd_sc_hd__dfxtp_1 u_smp_flop (
        .CLK(smp_clk_buffered),
        .D(data[0]),
        .Q(q[1])
    );

    sky130_fd_sc_hd__dfxtp_1 u_reg_flop (
        .CLK(muxed_clk),
        .D(data[1]),
        .Q(q[2])
    );

endmodule
