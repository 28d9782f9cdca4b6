// Each mapped flop becomes a scan flop that holds its own state until the chains are stitched
module sg13g2_dfrbpq_1 (
    input  CLK,
    input  D,
    input  RESET_B,
    output Q
);

    sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .D(D),
        .RESET_B(RESET_B),
        .SCD(Q),
        .SCE(1'b0),
        .Q(Q)
    );

endmodule
