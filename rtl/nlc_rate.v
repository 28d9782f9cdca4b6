// Virtual buffer, lane choice and lane multiplexer.
// Each lane's line size is kept as it arrives. At a line end the buffer
// level takes the chosen lane's size less the budget, and the next line
// takes the smallest bound whose size would keep the level under the
// threshold. Only the chosen lane's codes pass on to the packer.

module nlc_rate #(
    parameter LANES = 3
) (
    input                     clk,
    input                     rst_n,

    // line sizes in words
    input      [LANES-1:0]    size_valid,
    input      [12*LANES-1:0] size_words,
    output                    sizes_ready,

    // control
    input                     update,
    input                     choose,
    input                     frame,
    input      [3*LANES-1:0]  bounds,
    input      [11:0]         budget,
    input      [19:0]         threshold,

    // chosen lane and buffer level
    output reg [1:0]          lane,
    output reg [2:0]          near,
    output reg [19:0]         level,

    // codes of every lane
    input      [LANES-1:0]    code_valid,
    input      [2*LANES-1:0]  code_band,
    input      [6*LANES-1:0]  code_length,
    input      [48*LANES-1:0] code_bits,
    input      [LANES-1:0]    code_last,

    // to the packer
    output reg                out_valid,
    output reg [1:0]          out_band,
    output reg [5:0]          out_length,
    output reg [47:0]         out_bits,
    output reg                line_end
);

    integer i;
    integer j;
    integer m;
    integer n;

    // sizes of the line that just ended
    reg  [12*LANES-1:0] size;
    reg  [LANES-1:0]    size_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            size <= {12*LANES{1'b0}};
            size_seen <= {LANES{1'b0}};
        end else begin
            for (j = 0; j < LANES; j = j + 1) begin
                if (size_valid[j]) begin
                    size[12*j +: 12] <= size_words[12*j +: 12];
                    size_seen[j] <= 1'b1;
                end else if (update) begin
                    size_seen[j] <= 1'b0;
                end
            end
        end
    end

    assign sizes_ready = &size_seen;

    // level after the line, max(0, V + S - BUDGET) saturated to 20 bits
    reg  [11:0] chosen_size;

    always @(*) begin
        chosen_size = 12'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (lane == i[1:0])
                chosen_size = size[12*i +: 12];
        end
    end

    wire signed [22:0] level_wide = {3'b000, level};
    wire signed [22:0] budget_wide = {11'd0, budget};
    wire signed [22:0] threshold_wide = {3'b000, threshold};
    wire signed [22:0] chosen_wide = {11'd0, chosen_size};
    wire signed [22:0] level_sum = level_wide + chosen_wide - budget_wide;
    wire [19:0] level_next = level_sum[22] ? 20'd0
                           : (|level_sum[21:20]) ? 20'hfffff
                           : level_sum[19:0];

    // lanes whose size keeps the level under the threshold
    reg  [LANES-1:0] fits;
    wire [LANES-1:0] fits_next;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : margin
            wire signed [22:0] size_wide = {11'd0, size[12*k +: 12]};
            wire signed [22:0] sum = level_wide + size_wide - budget_wide;
            assign fits_next[k] = sum < threshold_wide;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fits <= {LANES{1'b0}};
        else
            fits <= fits_next;
    end

    // smallest bound that fits, else the largest, ties to the lower lane
    reg  [1:0] small_lane;
    reg  [2:0] small_bound;
    reg        small_found;
    reg  [1:0] large_lane;
    reg  [2:0] large_bound;

    always @(*) begin
        small_lane = 2'd0;
        small_bound = 3'd7;
        small_found = 1'b0;
        large_lane = 2'd0;
        large_bound = bounds[2:0];
        for (m = 0; m < LANES; m = m + 1) begin
            if ((frame | fits[m]) & (~small_found | (bounds[3*m +: 3] < small_bound))) begin
                small_lane = m[1:0];
                small_bound = bounds[3*m +: 3];
                small_found = 1'b1;
            end
            if (bounds[3*m +: 3] > large_bound) begin
                large_lane = m[1:0];
                large_bound = bounds[3*m +: 3];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= 2'd0;
            near <= 3'd0;
            level <= 20'd0;
        end else begin
            if (update)
                level <= level_next;
            else if (choose & frame)
                level <= 20'd0;
            if (choose) begin
                lane <= small_found ? small_lane : large_lane;
                near <= small_found ? small_bound : large_bound;
            end
        end
    end

    // lane multiplexer, registered where the codes enter the shared channel
    reg        select_valid;
    reg [1:0]  select_band;
    reg [5:0]  select_length;
    reg [47:0] select_bits;
    reg        select_last;

    always @(*) begin
        select_valid = 1'b0;
        select_band = 2'd0;
        select_length = 6'd0;
        select_bits = 48'd0;
        select_last = 1'b0;
        for (n = 0; n < LANES; n = n + 1) begin
            if (lane == n[1:0]) begin
                select_valid = code_valid[n];
                select_band = code_band[2*n +: 2];
                select_length = code_length[6*n +: 6];
                select_bits = code_bits[48*n +: 48];
                select_last = code_last[n];
            end
        end
    end

    reg out_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            line_end <= 1'b0;
        end else begin
            out_valid <= select_valid;
            out_last <= select_valid & select_last;
            line_end <= out_valid & out_last;
        end
    end

    always @(posedge clk) begin
        if (select_valid) begin
            out_band <= select_band;
            out_length <= select_length;
            out_bits <= select_bits;
        end
    end

endmodule
