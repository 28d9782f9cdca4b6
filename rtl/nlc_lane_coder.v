// Error mapping, limited-length Golomb code and run-length code of one sample a cycle

module nlc_lane_coder (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [2:0]  near,
    input             valid,
    input      [1:0]  band,
    input             last,
    input             run_match,
    input             interrupt,
    input             ri_type,
    input      [11:0] error,
    input      [4:0]  k,
    input             map,
    input             run_one,
    input      [8:0]  run_count,
    input      [3:0]  run_bits,
    output reg        code_valid,
    output reg [1:0]  code_band,
    output reg [5:0]  code_length,
    output reg [47:0] code_bits,
    output reg        code_last
);

    reg [3:0] qbpp;

    always @(*) begin
        case (near)
            3'd0: qbpp = 4'd12;
            3'd1: qbpp = 4'd11;
            3'd2, 3'd3: qbpp = 4'd10;
            default: qbpp = 4'd9;
        endcase
    end

    // Stage 4: mapping and escape test

    wire error_negative = error[11];
    wire [12:0] mapped_regular = error_negative ? {~error, ~map} : {error, map};
    wire [11:0] error_absolute = error_negative ? -error : error;
    wire [12:0] mapped_run = {error_absolute, 1'b0} - {12'd0, ri_type} - {12'd0, map};
    wire [12:0] mapped = interrupt ? mapped_run : mapped_regular;
    wire [5:0] limit = interrupt ? 6'd47 - {2'd0, run_bits} : 6'd48;
    wire [5:0] escape_threshold = limit - {2'd0, qbpp} - 6'd1;
    wire [12:0] unary = mapped >> k;
    wire escape = unary >= {7'd0, escape_threshold};

    reg        valid_s5;
    reg        run_match_s5;
    reg        interrupt_s5;
    reg [1:0]  band_s5;
    reg        last_s5;
    reg [12:0] mapped_s5;
    reg [4:0]  k_s5;
    reg [5:0]  unary_s5;
    reg        escape_s5;
    reg [5:0]  limit_s5;
    reg [3:0]  qbpp_s5;
    reg        run_one_s5;
    reg [8:0]  run_count_s5;
    reg [3:0]  run_bits_s5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s5 <= 1'b0;
            run_match_s5 <= 1'b0;
            interrupt_s5 <= 1'b0;
        end else begin
            valid_s5 <= valid;
            run_match_s5 <= run_match;
            interrupt_s5 <= interrupt;
        end
    end

    // code registers are clocked only for samples
    wire sample_clk;
    wire code_clk;

    // Gates in front of registers with an asynchronous reset also open
    // during reset. A simulator gives no reset edge when reset is low from
    // time zero, so a register whose clock stays stopped would keep its
    // start value.
    nlc_clock_gate sample_gate (
        .clk         (clk),
        .enable      (valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    nlc_clock_gate code_gate (
        .clk         (clk),
        .enable      (valid_s5 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (code_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            band_s5 <= 2'd0;
            last_s5 <= 1'b0;
        end else begin
            band_s5 <= band;
            last_s5 <= last & (band == 2'd3);
        end
    end

    always @(posedge sample_clk) begin
        mapped_s5 <= mapped;
        k_s5 <= k;
        unary_s5 <= unary[5:0];
        escape_s5 <= escape;
        limit_s5 <= limit;
        qbpp_s5 <= qbpp;
        run_one_s5 <= run_one;
        run_count_s5 <= run_count;
        run_bits_s5 <= run_bits;
    end

    // Stage 5: code word

    wire [18:0] k_bit = 19'd1 << k_s5;
    wire [18:0] body_golomb = k_bit | ({6'd0, mapped_s5} & (k_bit - 19'd1));
    wire [18:0] body_escape = (19'd1 << qbpp_s5) | {6'd0, mapped_s5 - 13'd1};
    wire [18:0] body = escape_s5 ? body_escape : body_golomb;
    wire [5:0] body_length = escape_s5 ? limit_s5 : unary_s5 + 6'd1 + {1'b0, k_s5};

    // interruption: a zero and the segment count go ahead of the sample's code
    wire [47:0] run_prefix = {39'd0, run_count_s5} << body_length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= valid_s5;
        end
    end

    always @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_band <= 2'd0;
            code_last <= 1'b0;
            code_length <= 6'd0;
        end else begin
            code_band <= band_s5;
            code_last <= last_s5;
            if (run_match_s5)
                code_length <= {5'd0, run_one_s5};
            else if (interrupt_s5)
                code_length <= body_length + 6'd1 + {2'd0, run_bits_s5};
            else
                code_length <= body_length;
        end
    end

    always @(posedge code_clk) begin
        if (run_match_s5)
            code_bits <= {47'd0, run_one_s5};
        else if (interrupt_s5)
            code_bits <= run_prefix | {29'd0, body};
        else
            code_bits <= {29'd0, body};
    end

endmodule
