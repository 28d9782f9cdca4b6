// Output FIFO from clk_core to clk_dl on the two-port macro.
// Binary pointers count 11 bits and cross in Gray code through two-flop
// synchronizers. Either reset empties both sides, each side leaving reset
// through its own synchronizer. On the read side the macro output is
// registered and passes a two-word output stage, so dl_valid and dl_data
// come from flip-flops, and a read is issued only while the four places
// behind the macro (its output, the data register and the stage) have room.

module nlc_outfifo (
    input         clk_core,
    input         rst_core_n,
    input         clk_dl,
    input         rst_dl_n,
    input         scan_mode,

    // write side, clk_core
    input         write,
    input  [31:0] write_data,
    output        full,
    output        flush,

    // downlink port, clk_dl
    output        dl_valid,
    output [31:0] dl_data,
    input         dl_ready
);

    // resets
    wire either_reset_n = rst_core_n & rst_dl_n;
    wire write_reset_n;
    wire read_reset_n;

    nlc_reset_sync write_reset (
        .clk         (clk_core),
        .reset_in_n  (either_reset_n),
        .scan_mode   (scan_mode),
        .reset_out_n (write_reset_n)
    );

    nlc_reset_sync read_reset (
        .clk         (clk_dl),
        .reset_in_n  (either_reset_n),
        .scan_mode   (scan_mode),
        .reset_out_n (read_reset_n)
    );

    // pointer crossings
    reg  [10:0] write_binary;
    reg  [10:0] write_gray;
    reg  [10:0] read_binary;
    reg  [10:0] read_gray;
    wire [10:0] read_gray_sync;
    wire [10:0] write_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : pointer_sync
            nlc_sync read_to_write (
                .clk     (clk_core),
                .reset_n (write_reset_n),
                .d       (read_gray[bit_index]),
                .q       (read_gray_sync[bit_index])
            );

            nlc_sync write_to_read (
                .clk     (clk_dl),
                .reset_n (read_reset_n),
                .d       (write_gray[bit_index]),
                .q       (write_gray_sync[bit_index])
            );
        end
    endgenerate

    // write side
    // full resets high, so no write is taken in reset or in the first cycle after it.
    reg         full_flag;
    wire        write_accept = write & ~full_flag;
    wire [10:0] write_binary_next = write_binary + {10'd0, write_accept};
    wire [10:0] write_gray_next = write_binary_next ^ (write_binary_next >> 1);
    wire [10:0] full_gray = {~read_gray_sync[10:9], read_gray_sync[8:0]};

    always @(posedge clk_core or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= 11'd0;
            write_gray <= 11'd0;
            full_flag <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            full_flag <= write_gray_next == full_gray;
        end
    end

    assign full = full_flag;
    assign flush = ~write_reset_n;

    // read side
    reg         empty_flag;
    reg         macro_valid;
    reg         data_valid;
    reg  [31:0] read_data;
    reg         stage_valid_0;
    reg         stage_valid_1;
    reg  [31:0] stage_data_0;
    reg  [31:0] stage_data_1;
    wire [31:0] macro_data;

    wire [2:0]  held = {2'd0, macro_valid} + {2'd0, data_valid} + {2'd0, stage_valid_0} + {2'd0, stage_valid_1};
    wire        read_issue = ~empty_flag & (held != 3'd4);
    wire [10:0] read_binary_next = read_binary + {10'd0, read_issue};
    wire [10:0] read_gray_next = read_binary_next ^ (read_binary_next >> 1);

    wire        data_move = data_valid & ~stage_valid_1;
    wire        macro_move = macro_valid & (~data_valid | data_move);
    wire        stage_pop = stage_valid_0 & dl_ready;

    always @(posedge clk_dl or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 11'd0;
            read_gray <= 11'd0;
            empty_flag <= 1'b1;
            macro_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            empty_flag <= read_gray_next == write_gray_sync;
            macro_valid <= read_issue | (macro_valid & ~macro_move);
            data_valid <= macro_move | (data_valid & ~data_move);
        end
    end

    // The macro output holds until the next read, so it can wait for the data register.
    always @(posedge clk_dl or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_data <= 32'd0;
        end else if (macro_move) begin
            read_data <= macro_data;
        end
    end

    // output stage
    always @(posedge clk_dl or negedge read_reset_n) begin
        if (!read_reset_n) begin
            stage_valid_0 <= 1'b0;
            stage_valid_1 <= 1'b0;
            stage_data_0 <= 32'd0;
            stage_data_1 <= 32'd0;
        end else if (stage_pop) begin
            stage_valid_0 <= stage_valid_1 | data_move;
            stage_valid_1 <= stage_valid_1 & data_move;
            if (stage_valid_1) begin
                stage_data_0 <= stage_data_1;
            end else begin
                stage_data_0 <= read_data;
            end
            stage_data_1 <= read_data;
        end else if (data_move) begin
            stage_valid_0 <= 1'b1;
            stage_valid_1 <= stage_valid_0;
            if (stage_valid_0) begin
                stage_data_1 <= read_data;
            end else begin
                stage_data_0 <= read_data;
            end
        end
    end

    assign dl_valid = stage_valid_0;
    assign dl_data = stage_data_0;

    // storage
    nlc_sram_tp1024x32 memory (
        .write_clk     (clk_core),
        .write         (write_accept),
        .write_address (write_binary[9:0]),
        .write_data    (write_data),
        .read_clk      (clk_dl),
        .read          (read_issue),
        .read_address  (read_binary[9:0]),
        .read_data     (macro_data)
    );

endmodule
