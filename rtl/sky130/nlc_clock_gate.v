// Scan clock gate, sky130 reference cell

module nlc_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    sky130_fd_sc_hd__sdlclkp_1 gate_cell (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
