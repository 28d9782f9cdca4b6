// Line header, per-band packing and skid buffer in front of the output FIFO.
// Each band keeps a 30-bit accumulator, left-aligned, so a sample's code of
// up to 48 bits can finish two words of its band in one cycle. Words pass one
// word register into the 64-word skid buffer, which drains into the FIFO one
// word a cycle. After a FIFO flush every word is dropped up to the next
// restart line, whose header carries the loss bit.

module nlc_packer (
    input         clk,
    input         rst_n,
    input         scan_en,

    // line control
    input         line_start,
    input  [15:0] line_number,
    input         frame_start,
    input         restart,
    input  [2:0]  near,
    input  [1:0]  lane,
    input         line_end,

    // codes of the chosen lane
    input         code_valid,
    input  [1:0]  code_band,
    input  [5:0]  code_length,
    input  [47:0] code_bits,

    output reg    admit,
    output reg    event_loss,

    // output FIFO
    output        fifo_write,
    output [31:0] fifo_data,
    input         fifo_full,
    input         fifo_flush
);

    localparam [7:0] SYNC = 8'hd5;
    localparam [6:0] ADMIT_LIMIT = 7'd23;

    // FIFO flush, resynchronized: the FIFO's write-side reset asserts
    // asynchronously. The synchronizer carries the inverse so that it
    // reads as flushing while the packer itself is in reset.
    wire fifo_ready_sync;
    wire flushing = ~fifo_ready_sync;

    nlc_sync flush_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (~fifo_flush),
        .q       (fifo_ready_sync)
    );

    // Drop state. A core reset starts here without the loss bit: the core
    // restarts on a frame start, and no coded word of its was lost. A flush
    // that begins during the core reset counts as a downlink reset only if
    // it still holds when the first line starts. Every other flush begins a
    // loss, also while words are already being dropped.
    reg  dropping;
    reg  loss_pending;
    reg  flushing_last;
    reg  reset_flush;
    wire resume = line_start & restart & ~flushing;
    wire episode_start = flushing & (reset_flush ? line_start : ~flushing_last);
    wire discard = flushing | dropping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b1;
            loss_pending <= 1'b0;
            event_loss <= 1'b0;
            flushing_last <= 1'b1;
            reset_flush <= 1'b1;
        end else begin
            dropping <= discard & ~resume;
            loss_pending <= (loss_pending | episode_start) & ~resume;
            event_loss <= episode_start;
            flushing_last <= flushing;
            reset_flush <= reset_flush & flushing & ~line_start;
        end
    end

    // accumulators
    wire [29:0] accumulator [0:3];
    wire [4:0]  fill [0:3];
    reg         flush_active;
    reg  [1:0]  flush_band;

    wire        flush_step = line_end | flush_active;
    wire [1:0]  flush_select = flush_active ? flush_band : 2'd0;
    wire [29:0] flush_bits = accumulator[flush_select];
    wire        flush_nonempty = fill[flush_select] != 5'd0;

    // code placement behind the band's waiting bits
    wire [5:0]  align_shift = 6'd48 - code_length;
    wire [47:0] code_left = code_bits << align_shift;
    wire [4:0]  band_fill = fill[code_band];
    wire [29:0] band_bits = accumulator[code_band];
    wire [77:0] stream = {band_bits, 48'd0} | ({code_left, 30'd0} >> band_fill);
    wire [6:0]  total = {2'd0, band_fill} + {1'b0, code_length};
    wire        two_words = total >= 7'd60;
    wire        one_word = total >= 7'd30;
    wire [4:0]  remaining = two_words ? total[4:0] - 5'd28 : (one_word ? total[4:0] - 5'd30 : total[4:0]);
    wire [29:0] code_rest = two_words ? {stream[17:0], 12'd0} : (one_word ? stream[47:18] : stream[77:48]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_active <= 1'b0;
            flush_band <= 2'd0;
        end else begin
            flush_active <= flush_step & (flush_select != 2'd3);
            flush_band <= flush_select + 2'd1;
        end
    end

    genvar band;
    generate
        for (band = 0; band < 4; band = band + 1) begin : band_state
            wire code_hit = code_valid & (code_band == band);
            wire flush_hit = flush_step & (flush_select == band);
            wire band_clk;
            reg  [29:0] bits;
            reg  [4:0]  bit_count;

            // Gates in front of registers with an asynchronous reset also
            // open during reset. A simulator gives no reset edge when reset
            // is low from time zero, so a register whose clock stays stopped
            // would keep its start value.
            nlc_clock_gate gate (
                .clk         (clk),
                .enable      (code_hit | flush_hit | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (band_clk)
            );

            // a flush step empties the band
            always @(posedge band_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= 30'd0;
                    bit_count <= 5'd0;
                end else if (code_hit) begin
                    bits <= code_rest;
                    bit_count <= remaining;
                end else begin
                    bits <= 30'd0;
                    bit_count <= 5'd0;
                end
            end

            assign accumulator[band] = bits;
            assign fill[band] = bit_count;
        end
    endgenerate

    // word register
    wire [31:0] header = {SYNC, frame_start, restart, near, lane, loss_pending, line_number};
    reg  [1:0]  word_count_next;
    reg  [31:0] first_next;
    reg  [1:0]  word_count;
    reg  [31:0] word_first;
    reg  [31:0] word_second;
    wire        word_clk;

    always @(*) begin
        if (line_start) begin
            word_count_next = 2'd1;
            first_next = header;
        end else if (code_valid) begin
            word_count_next = {two_words, one_word & ~two_words};
            first_next = {code_band, stream[77:48]};
        end else begin
            word_count_next = {1'b0, flush_step & flush_nonempty};
            first_next = {flush_select, flush_bits};
        end
    end

    nlc_clock_gate word_gate (
        .clk         (clk),
        .enable      (word_count_next != 2'd0),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_first <= first_next;
        word_second <= {code_band, stream[47:18]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= 2'd0;
        end else begin
            word_count <= word_count_next;
        end
    end

    // skid buffer
    reg         out_valid;
    reg  [31:0] out_data;
    wire [31:0] skid_head;
    wire [6:0]  skid_count;
    wire [1:0]  push_count = discard ? 2'd0 : word_count;
    wire        out_taken = out_valid & ~fifo_full;
    wire        pop = (skid_count != 7'd0) & (~out_valid | out_taken) & ~discard;
    wire [6:0]  skid_next = discard ? 7'd0 : skid_count + {5'd0, push_count} - {6'd0, pop};
    wire [6:0]  occupancy_next = skid_next + {5'd0, word_count_next};

    nlc_skid skid (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (discard),
        .push_count  (push_count),
        .push_first  (word_first),
        .push_second (word_second),
        .pop         (pop),
        .head        (skid_head),
        .count       (skid_count)
    );

    // The reserve of 41 free words counts the word register as occupied.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            admit <= 1'b0;
        end else begin
            admit <= occupancy_next <= ADMIT_LIMIT;
        end
    end

    // FIFO write register
    wire out_clk;

    nlc_clock_gate out_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 32'd0;
        end else begin
            out_data <= skid_head;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= pop | (out_valid & ~out_taken & ~discard);
        end
    end

    // A word still held when the flush is seen must not reach the FIFO
    // after its write side has left reset.
    assign fifo_write = out_valid & ~flushing;
    assign fifo_data = out_data;

endmodule
