// 1024x32 two-port SRAM, sky130 reference: two 512x32 macros, port 0 writes, port 1 reads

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

    wire [31:0] bank_data [0:1];
    reg         bank_select;

    // The read port's clock is gated with the bank's read, so its output
    // holds until that bank's next read.
    genvar deep;
    generate
        for (deep = 0; deep < 2; deep = deep + 1) begin : bank
            wire bank_write = write & (write_address[9] == deep);
            wire bank_read = read & (read_address[9] == deep);
            wire bank_read_clk;
            wire [31:0] unused_port0;

            sky130_fd_sc_hd__sdlclkp_1 read_gate (
                .GATE (bank_read),
                .SCE  (1'b0),
                .CLK  (read_clk),
                .GCLK (bank_read_clk)
            );

            sky130_sram_2kbyte_1rw1r_32x512_8 macro (
                .clk0   (write_clk),
                .csb0   (~bank_write),
                .web0   (1'b0),
                .wmask0 (4'hf),
                .addr0  (write_address[8:0]),
                .din0   (write_data),
                .dout0  (unused_port0),
                .clk1   (bank_read_clk),
                .csb1   (1'b0),
                .addr1  (read_address[8:0]),
                .dout1  (bank_data[deep])
            );
        end
    endgenerate

    // bank of the last read
    always @(posedge read_clk) begin
        if (read) begin
            bank_select <= read_address[9];
        end
    end

    assign read_data = bank_select ? bank_data[1] : bank_data[0];

endmodule
