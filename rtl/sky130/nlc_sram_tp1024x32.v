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
    wire        read_clk_n;
    reg         bank_select;
    reg         read_last;
    reg  [31:0] read_hold;

    // The macro reads its array at the falling edge of its clock, which can
    // come long after the FIFO has passed the address back to the writer
    // when clk_dl is slow or stopped high. So the read ports run on the
    // inverted clock: the address is taken at the falling edge of read_clk
    // before the read, and the array is read at the rising edge that issues
    // it, as the FIFO expects.
    assign read_clk_n = ~read_clk;

    genvar deep;
    generate
        for (deep = 0; deep < 2; deep = deep + 1) begin : bank
            wire bank_read = read & (read_address[9] == deep);
            wire bank_write = write & (write_address[9] == deep);
            wire bank_read_clk;
            wire [31:0] unused_port0;

            sky130_fd_sc_hd__sdlclkp_1 read_gate (
                .GATE (bank_read),
                .SCE  (1'b0),
                .CLK  (read_clk_n),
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
        read_last <= read;
        if (read) begin
            bank_select <= read_address[9];
        end
    end

    // The macro output goes unknown when its clock rises for the next read,
    // so the word is held from the falling edge after its read until the
    // next read's.
    always @(negedge read_clk) begin
        if (read_last) begin
            read_hold <= bank_select ? bank_data[1] : bank_data[0];
        end
    end

    assign read_data = read_hold;

endmodule
