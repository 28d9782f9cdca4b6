// 1024x64 single-port SRAM, sky130 reference: four 512x32 macros, two wide and two deep

module nlc_sram_sp1024x64 (
    input         clk,
    input         enable,
    input         write,
    input  [9:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    wire        read = enable & ~write;
    wire [63:0] bank_data [0:1];
    reg         bank_select;

    // Port 0 only writes and port 1 only reads. The read port's clock is gated
    // with the bank's read, so its output holds until that bank's next read.
    genvar deep;
    genvar wide;
    generate
        for (deep = 0; deep < 2; deep = deep + 1) begin : bank
            wire bank_write = enable & write & (address[9] == deep);
            wire bank_read = read & (address[9] == deep);
            wire read_clk;

            sky130_fd_sc_hd__sdlclkp_1 read_gate (
                .GATE (bank_read),
                .SCE  (1'b0),
                .CLK  (clk),
                .GCLK (read_clk)
            );

            for (wide = 0; wide < 2; wide = wide + 1) begin : half
                wire [31:0] unused_port0;

                sky130_sram_2kbyte_1rw1r_32x512_8 macro (
                    .clk0   (clk),
                    .csb0   (~bank_write),
                    .web0   (1'b0),
                    .wmask0 (4'hf),
                    .addr0  (address[8:0]),
                    .din0   (write_data[32 * wide +: 32]),
                    .dout0  (unused_port0),
                    .clk1   (read_clk),
                    .csb1   (1'b0),
                    .addr1  (address[8:0]),
                    .dout1  (bank_data[deep][32 * wide +: 32])
                );
            end
        end
    endgenerate

    // bank of the last read
    always @(posedge clk) begin
        if (read) begin
            bank_select <= address[9];
        end
    end

    assign read_data = bank_select ? bank_data[1] : bank_data[0];

endmodule
