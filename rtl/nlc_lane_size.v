// Line size in 32-bit words from the code lengths of the four bands

module nlc_lane_size (
    input             clk,
    input             rst_n,
    input             code_valid,
    input      [1:0]  code_band,
    input      [5:0]  code_length,
    input             code_last,
    output reg        size_valid,
    output reg [11:0] size_words
);

    // Each band keeps the bits of its open word, and one counter takes the full words of all four.
    reg [4:0]  open_bits [0:3];
    reg [11:0] full_words;
    reg        pending;

    wire [6:0] bit_sum = {2'd0, open_bits[code_band]} + {1'd0, code_length};
    wire two_words = (bit_sum >= 7'd60);
    wire one_word = (bit_sum >= 7'd30);
    wire [6:0] bits_left = two_words ? bit_sum - 7'd60 : one_word ? bit_sum - 7'd30 : bit_sum;
    wire [11:0] words_added = {10'd0, two_words, one_word & ~two_words};

    // the header and every open word count once more
    wire [2:0] open_words = {2'd0, open_bits[0] != 5'd0} + {2'd0, open_bits[1] != 5'd0}
                          + {2'd0, open_bits[2] != 5'd0} + {2'd0, open_bits[3] != 5'd0};
    wire [11:0] line_words = full_words + {9'd0, open_words} + 12'd1;

    integer band;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            size_valid <= 1'b0;
            size_words <= 12'd0;
            full_words <= 12'd0;
            for (band = 0; band < 4; band = band + 1) begin
                open_bits[band] <= 5'd0;
            end
        end else begin
            pending <= code_valid & code_last;
            size_valid <= pending;
            if (pending) begin
                size_words <= line_words;
                full_words <= 12'd0;
                for (band = 0; band < 4; band = band + 1) begin
                    open_bits[band] <= 5'd0;
                end
            end else if (code_valid) begin
                open_bits[code_band] <= bits_left[4:0];
                full_words <= full_words + words_added;
            end
        end
    end

endmodule
