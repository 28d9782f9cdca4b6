// 1024x64 single-port SRAM, IHP SG13G2 macro

module nlc_sram_sp1024x64 (
    input         clk,
    input         enable,
    input         write,
    input  [9:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // A write leaves A_DOUT alone because A_REN is low, so read data holds
    // until the next read. A_DLY is tied high as the datasheet requires.
    RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
