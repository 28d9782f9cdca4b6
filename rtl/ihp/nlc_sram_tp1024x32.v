// 1024x32 two-port SRAM, IHP SG13G2 macro: port A writes, port B reads

module nlc_sram_tp1024x32 (
    input         write_clk,
    input         write,
    input  [9:0]  write_address,
    input  [31:0] write_data,
    input         read_clk,
    input         read,
    input  [9:0]  read_address,
    output [31:0] read_data
);

    wire [31:0] unused_port_a;

    // B_DOUT holds until the next read. A_DLY and B_DLY are tied high as
    // the datasheet requires.
    RM_IHPSG13_2P_1024x32_c2_bm_bist macro (
        .A_CLK       (write_clk),
        .A_MEN       (write),
        .A_WEN       (write),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_port_a),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clk),
        .B_MEN       (read),
        .B_WEN       (1'b0),
        .B_REN       (read),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
