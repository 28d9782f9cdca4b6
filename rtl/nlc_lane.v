// One candidate lane: JPEG-LS regular and run mode with near-lossless quantization of the four
// interleaved bands at this lane's bound, with the lane's own two context banks.
// A band-k sample is in stage 0 in phase k, and its reconstruction is the `a` of the next band-k
// sample four cycles later, through the bank read (stage 1), the quantization (stage 2) and the
// update that stage 3 writes back one edge before that band's next read.
// With stage 0 in cycle t, recon_valid comes in t+4 and code_valid in t+6, and size_valid comes
// two cycles after the line's last code.

module nlc_lane #(
    parameter LANE = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [2:0]  near,

    input         in_valid,
    input  [1:0]  in_band,
    input  [11:0] in_x,
    input  [11:0] in_b,
    input  [11:0] in_c,
    input  [11:0] in_d,
    input         in_first,
    input         in_last,

    input         run_index_load,
    input  [19:0] run_index_in,
    output [19:0] run_index_out,

    input         bank_override,
    input         bank_e_enable,
    input         bank_e_write,
    input  [9:0]  bank_e_address,
    input  [63:0] bank_e_write_data,
    input         bank_o_enable,
    input         bank_o_write,
    input  [9:0]  bank_o_address,
    input  [63:0] bank_o_write_data,
    output [63:0] bank_e_data,
    output [63:0] bank_o_data,

    output        recon_valid,
    output [1:0]  recon_band,
    output [11:0] recon_value,
    output        recon_last,

    output        code_valid,
    output [1:0]  code_band,
    output [5:0]  code_length,
    output [47:0] code_bits,
    output        code_last,

    output        size_valid,
    output [11:0] size_words
);

    // Bound and derived constants

    reg [2:0] near_q;

    always @(posedge clk) begin
        near_q <= near;
    end

    wire [3:0] divisor = {near_q, 1'b1};
    wire signed [4:0] near_signed = {2'b00, near_q};
    wire signed [12:0] near_wide = {10'd0, near_q};

    reg signed [13:0] range_value;
    reg signed [13:0] wrap_high;
    reg signed [13:0] wrap_low;
    reg signed [13:0] range_times_divisor;
    reg [7:0] offset_quotient;
    reg [3:0] offset_remainder;

    always @(*) begin
        case (near_q)
            3'd0: begin
                range_value = 14'sd4096;
                wrap_high = 14'sd2048;
                range_times_divisor = 14'sd4096;
                offset_quotient = 8'd128;
                offset_remainder = 4'd0;
            end
            3'd1: begin
                range_value = 14'sd1366;
                wrap_high = 14'sd683;
                range_times_divisor = 14'sd4098;
                offset_quotient = 8'd42;
                offset_remainder = 4'd2;
            end
            3'd2: begin
                range_value = 14'sd820;
                wrap_high = 14'sd410;
                range_times_divisor = 14'sd4100;
                offset_quotient = 8'd25;
                offset_remainder = 4'd3;
            end
            3'd3: begin
                range_value = 14'sd586;
                wrap_high = 14'sd293;
                range_times_divisor = 14'sd4102;
                offset_quotient = 8'd18;
                offset_remainder = 4'd2;
            end
            3'd4: begin
                range_value = 14'sd456;
                wrap_high = 14'sd228;
                range_times_divisor = 14'sd4104;
                offset_quotient = 8'd14;
                offset_remainder = 4'd2;
            end
            3'd5: begin
                range_value = 14'sd374;
                wrap_high = 14'sd187;
                range_times_divisor = 14'sd4114;
                offset_quotient = 8'd11;
                offset_remainder = 4'd7;
            end
            3'd6: begin
                range_value = 14'sd316;
                wrap_high = 14'sd158;
                range_times_divisor = 14'sd4108;
                offset_quotient = 8'd9;
                offset_remainder = 4'd11;
            end
            default: begin
                range_value = 14'sd274;
                wrap_high = 14'sd137;
                range_times_divisor = 14'sd4110;
                offset_quotient = 8'd8;
                offset_remainder = 4'd8;
            end
        endcase
        wrap_low = wrap_high - range_value;
    end

    // Stage N: input registers, D1 and D2

    // run state of each band
    reg [3:0] run_flag;

    reg        valid_n;
    reg [1:0]  phase_n;
    reg [11:0] x_n;
    reg [11:0] b_n;
    reg [11:0] c_n;
    reg [11:0] d_n;
    reg        first_n;
    reg        last_n;

    // The phase runs on through bubbles, so every stage knows its bank slot.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_n <= 1'b0;
            phase_n <= 2'd0;
            first_n <= 1'b0;
            last_n <= 1'b0;
        end else begin
            valid_n <= in_valid;
            phase_n <= in_valid ? in_band : phase_n + 2'd1;
            first_n <= in_valid & in_first;
            last_n <= in_valid & in_last;
        end
    end

    always @(posedge clk) begin
        x_n <= in_x;
        b_n <= in_b;
        c_n <= in_c;
        d_n <= in_d;
    end

    wire signed [12:0] gradient1 = {1'b0, d_n} - {1'b0, b_n};
    wire signed [12:0] gradient2 = {1'b0, b_n} - {1'b0, c_n};
    wire signed [3:0] level1;
    wire signed [3:0] level2;

    nlc_lane_quantize quantize1 (
        .near     (near_q),
        .gradient (gradient1),
        .level    (level1)
    );

    nlc_lane_quantize quantize2 (
        .near     (near_q),
        .gradient (gradient2),
        .level    (level2)
    );

    // Partial context 81 Q1 + 9 Q2. Its sign is that of the first non-zero level, so the magnitude
    // is taken from two small tables and one adder instead of two multiplies and a negation.
    wire level1_zero = (level1 == 4'sd0);
    wire partial_negative = level1[3] | (level1_zero & level2[3]);
    wire partial_zero = level1_zero && (level2 == 4'sd0);
    wire [2:0] level1_magnitude = level1[3] ? -level1[2:0] : level1[2:0];
    wire [3:0] level2_oriented = partial_negative ? -level2 : level2;
    reg [8:0] partial_high;
    reg [8:0] partial_low;

    always @(*) begin
        case (level1_magnitude)
            3'd1: partial_high = 9'd81;
            3'd2: partial_high = 9'd162;
            3'd3: partial_high = 9'd243;
            3'd4: partial_high = 9'd324;
            default: partial_high = 9'd0;
        endcase
        case (level2_oriented)
            4'b0001: partial_low = 9'd9;
            4'b0010: partial_low = 9'd18;
            4'b0011: partial_low = 9'd27;
            4'b0100: partial_low = 9'd36;
            4'b1111: partial_low = -9'd9;
            4'b1110: partial_low = -9'd18;
            4'b1101: partial_low = -9'd27;
            4'b1100: partial_low = -9'd36;
            default: partial_low = 9'd0;
        endcase
    end

    wire [8:0] partial_magnitude = partial_high + partial_low;

    // error candidates that need no a
    wire [12:0] x_minus_b = {1'b0, x_n} - {1'b0, b_n};
    wire [12:0] x_plus_c_minus_b = {1'b0, x_n} + {1'b0, c_n} - {1'b0, b_n};

    reg        valid_s0;
    reg [1:0]  phase_s0;
    reg [11:0] x_s0;
    reg [11:0] b_s0;
    reg [11:0] c_s0;
    reg        first_s0;
    reg        last_s0;
    reg [8:0]  partial_magnitude_s0;
    reg        partial_negative_s0;
    reg        partial_zero_s0;
    reg        run_active_s0;
    reg        c_ge_b_s0;
    reg        c_le_b_s0;
    reg [11:0] b_minus_c_s0;
    reg [12:0] x_minus_b_s0;
    reg [12:0] x_plus_c_minus_b_s0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s0 <= 1'b0;
            phase_s0 <= 2'd0;
            first_s0 <= 1'b0;
            last_s0 <= 1'b0;
            run_active_s0 <= 1'b0;
        end else begin
            valid_s0 <= valid_n;
            phase_s0 <= phase_n;
            first_s0 <= first_n;
            last_s0 <= last_n;
            run_active_s0 <= run_flag[phase_n] & ~first_n;
        end
    end

    always @(posedge clk) begin
        x_s0 <= x_n;
        b_s0 <= b_n;
        c_s0 <= c_n;
        partial_magnitude_s0 <= partial_magnitude;
        partial_negative_s0 <= partial_negative;
        partial_zero_s0 <= partial_zero;
        c_ge_b_s0 <= gradient2[12] | (gradient2 == 13'sd0);
        c_le_b_s0 <= ~gradient2[12];
        b_minus_c_s0 <= gradient2[11:0];
        x_minus_b_s0 <= x_minus_b;
        x_plus_c_minus_b_s0 <= x_plus_c_minus_b;
    end

    // Stage 0: D3, context, run test, predictor, bank address

    // The a register already holds b when the sample starts a line (see stage 3), so no select
    // sits ahead of the compares here.
    reg [11:0] a_q;

    wire [11:0] a_s0 = a_q;

    wire signed [12:0] gradient3 = {1'b0, c_s0} - {1'b0, a_s0};
    wire signed [3:0] level3;

    nlc_lane_quantize quantize3 (
        .near     (near_q),
        .gradient (gradient3),
        .level    (level3)
    );

    wire level3_zero = (level3 == 4'sd0);
    wire [2:0] level3_magnitude = level3[3] ? -level3[2:0] : level3[2:0];
    wire [8:0] level3_extended = {{5{level3[3]}}, level3};

    wire [8:0] context_regular;
    wire sign_regular;

    assign context_regular = partial_zero_s0 ? {6'd0, level3_magnitude}
                           : partial_negative_s0 ? partial_magnitude_s0 - level3_extended
                           : partial_magnitude_s0 + level3_extended;
    assign sign_regular = partial_zero_s0 ? level3[3] : partial_negative_s0;

    reg [4:0] run_index [0:3];
    reg [8:0] run_count [0:3];

    // The band's flag was last written four cycles back, so stage N reads it for this sample.
    wire run_active = run_active_s0;
    wire [4:0] run_index_s0 = run_index[phase_s0];
    wire [8:0] run_count_s0 = run_active ? run_count[phase_s0] : 9'd0;
    wire run_mode = run_active | (partial_zero_s0 & level3_zero);

    wire signed [12:0] x_minus_a = {1'b0, x_s0} - {1'b0, a_s0};
    wire signed [12:0] a_minus_b = {1'b0, a_s0} - {1'b0, b_s0};
    wire run_match = (x_minus_a >= -near_wide) && (x_minus_a <= near_wide);
    wire ri_type = (a_minus_b >= -near_wide) && (a_minus_b <= near_wide);
    wire a_greater_b = ~a_minus_b[12] && (a_minus_b != 13'sd0);

    wire regular_s0 = valid_s0 & ~run_mode;
    wire match_s0 = valid_s0 & run_mode & run_match;
    wire interrupt_s0 = valid_s0 & run_mode & ~run_match;

    wire [8:0] context_s0 = run_mode ? (ri_type ? 9'd366 : 9'd365) : context_regular;

    // run segment table J
    reg [3:0] run_bits_s0;

    always @(*) begin
        case (run_index_s0)
            5'd0, 5'd1, 5'd2, 5'd3: run_bits_s0 = 4'd0;
            5'd4, 5'd5, 5'd6, 5'd7: run_bits_s0 = 4'd1;
            5'd8, 5'd9, 5'd10, 5'd11: run_bits_s0 = 4'd2;
            5'd12, 5'd13, 5'd14, 5'd15: run_bits_s0 = 4'd3;
            5'd16, 5'd17: run_bits_s0 = 4'd4;
            5'd18, 5'd19: run_bits_s0 = 4'd5;
            5'd20, 5'd21: run_bits_s0 = 4'd6;
            5'd22, 5'd23: run_bits_s0 = 4'd7;
            5'd24: run_bits_s0 = 4'd8;
            5'd25: run_bits_s0 = 4'd9;
            5'd26: run_bits_s0 = 4'd10;
            5'd27: run_bits_s0 = 4'd11;
            5'd28: run_bits_s0 = 4'd12;
            5'd29: run_bits_s0 = 4'd13;
            5'd30: run_bits_s0 = 4'd14;
            default: run_bits_s0 = 4'd15;
        endcase
    end

    wire [9:0] run_count_next = {1'b0, run_count_s0} + 10'd1;
    wire [15:0] run_segment = 16'd1 << run_bits_s0;
    wire segment_done = ({6'd0, run_count_next} == run_segment);
    wire run_one_s0 = segment_done | last_s0;

    integer band;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_flag <= 4'd0;
            for (band = 0; band < 4; band = band + 1) begin
                run_index[band] <= 5'd0;
                run_count[band] <= 9'd0;
            end
        end else if (run_index_load) begin
            for (band = 0; band < 4; band = band + 1) begin
                run_index[band] <= run_index_in[5 * band +: 5];
            end
        end else if (match_s0) begin
            run_flag[phase_s0] <= ~last_s0;
            run_count[phase_s0] <= run_one_s0 ? 9'd0 : run_count_next[8:0];
            if (segment_done && (run_index_s0 != 5'd31))
                run_index[phase_s0] <= run_index_s0 + 5'd1;
        end else if (interrupt_s0) begin
            run_flag[phase_s0] <= 1'b0;
            run_count[phase_s0] <= 9'd0;
            if (run_index_s0 != 5'd0)
                run_index[phase_s0] <= run_index_s0 - 5'd1;
        end
    end

    assign run_index_out = {run_index[3], run_index[2], run_index[1], run_index[0]};

    // Median predictor. The error x - Px is taken from three candidates in parallel,
    // with Px = a, b or a + b - c.
    wire a_ge_b = ~a_minus_b[12];
    wire c_ge_a = ~gradient3[12];
    wire c_le_a = gradient3[12] | (gradient3 == 13'sd0);
    wire c_ge_max = c_ge_a & c_ge_b_s0;
    wire c_le_min = c_le_a & c_le_b_s0;
    wire median_a = c_ge_max ? ~a_ge_b : c_le_min & a_ge_b;
    wire median_b = c_ge_max ? a_ge_b : c_le_min & ~a_ge_b;

    // Bubbles and run matches predict a itself, so their reconstruction comes out as a.
    wire predict_b = regular_s0 ? median_b : interrupt_s0 & ~ri_type;
    wire predict_a = regular_s0 ? median_a : ~predict_b;
    wire [11:0] planar = a_s0 + b_minus_c_s0;
    wire [11:0] predictor_s0 = predict_a ? a_s0 : predict_b ? b_s0 : planar;
    wire sign_negative_s0 = regular_s0 ? sign_regular : (interrupt_s0 & ~ri_type & a_greater_b);

    // x - (a + b - c), modulo 2^13 like the other candidates
    wire [12:0] planar_error = x_plus_c_minus_b_s0 - {1'b0, a_s0};
    wire [11:0] x_used = valid_s0 ? x_s0 : a_s0;

    reg        valid_s1;
    reg [1:0]  phase_s1;
    reg        last_s1;
    reg        regular_s1;
    reg        match_s1;
    reg        interrupt_s1;
    reg        ri_type_s1;
    reg        sign_negative_s1;
    reg        predict_a_s1;
    reg        predict_b_s1;
    reg [12:0] x_minus_a_s1;
    reg [12:0] x_minus_b_s1;
    reg [12:0] planar_error_s1;
    reg [11:0] x_s1;
    reg [11:0] predictor_s1;
    reg [8:0]  context_s1;
    reg        run_one_s1;
    reg [8:0]  run_count_s1;
    reg [3:0]  run_bits_s1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s1 <= 1'b0;
            phase_s1 <= 2'd0;
            last_s1 <= 1'b0;
            regular_s1 <= 1'b0;
            match_s1 <= 1'b0;
            interrupt_s1 <= 1'b0;
        end else begin
            valid_s1 <= valid_s0;
            phase_s1 <= phase_s0;
            last_s1 <= last_s0;
            regular_s1 <= regular_s0;
            match_s1 <= match_s0;
            interrupt_s1 <= interrupt_s0;
        end
    end

    always @(posedge clk) begin
        ri_type_s1 <= ri_type;
        sign_negative_s1 <= sign_negative_s0;
        predict_a_s1 <= predict_a;
        predict_b_s1 <= predict_b;
        x_minus_a_s1 <= x_minus_a;
        x_minus_b_s1 <= x_minus_b_s0;
        planar_error_s1 <= planar_error;
        x_s1 <= x_used;
        predictor_s1 <= predictor_s0;
        context_s1 <= context_s0;
        run_one_s1 <= run_one_s0;
        run_count_s1 <= run_count_s0;
        run_bits_s1 <= run_bits_s0;
    end

    // Stage 1: bank read; the error without bias, split by the divisor

    wire [12:0] error_s1 = ~valid_s1 ? 13'd0
                         : predict_a_s1 ? x_minus_a_s1
                         : predict_b_s1 ? x_minus_b_s1
                         : planar_error_s1;
    wire error_negative_s1 = error_s1[12] ^ sign_negative_s1;

    // reciprocals of 2 NEAR + 1, registered behind the bound
    reg [13:0] reciprocal;
    reg [10:0] reciprocal_byte;

    always @(posedge clk) begin
        case (near_q)
            3'd1: reciprocal <= 14'd10924;
            3'd2: reciprocal <= 14'd6554;
            3'd3: reciprocal <= 14'd4682;
            3'd4: reciprocal <= 14'd3641;
            3'd5: reciprocal <= 14'd2979;
            3'd6: reciprocal <= 14'd2521;
            3'd7: reciprocal <= 14'd2185;
            default: reciprocal <= 14'd0;
        endcase
        case (near_q)
            3'd1: reciprocal_byte <= 11'd1368;
            3'd2: reciprocal_byte <= 11'd820;
            3'd3: reciprocal_byte <= 11'd586;
            3'd4: reciprocal_byte <= 11'd456;
            3'd5: reciprocal_byte <= 11'd373;
            3'd6: reciprocal_byte <= 11'd316;
            default: reciprocal_byte <= 11'd274;
        endcase
    end

    wire [12:0] dividend;
    wire [12:0] quotient;

    nlc_lane_divide divide (
        .near       (near_q),
        .reciprocal (reciprocal),
        .error      (error_s1),
        .dividend   (dividend),
        .quotient   (quotient)
    );

    // w = SIGN (x - Px), and w + NEAR as one sum. Stage 2 gives the quotient and remainder
    // their sign, off the multiplier's path.
    wire [13:0] error_oriented = {error_s1[12], error_s1} ^ {14{sign_negative_s1}};
    wire [13:0] error_plus_near = error_oriented + {10'd0, near_q} + {13'd0, sign_negative_s1};

    // Px + SIGN C is clamped only near 0 or MAXVAL. The clamped prediction is then Px + SIGN
    // C_clamp, so C_clamp takes the place of C and is divided here, ahead of the bank data.
    wire high_side = predictor_s1[11];
    wire signed [12:0] clamp_base = high_side ? {1'b0, ~predictor_s1} : -{1'b0, predictor_s1};
    wire signed [12:0] clamp_bias = sign_negative_s1 ? -clamp_base : clamp_base;
    wire clamp_above = high_side ^ sign_negative_s1;
    wire signed [8:0] clamp_bias_saturated = (clamp_bias > 13'sd255) ? 9'sd255
                                           : (clamp_bias < -13'sd256) ? -9'sd256
                                           : clamp_bias[8:0];
    wire [7:0] clamp_quotient;
    wire [3:0] clamp_remainder;

    nlc_lane_divide_byte clamp_divide (
        .near       (near_q),
        .reciprocal (reciprocal_byte),
        .dividend   ({~clamp_bias[7], clamp_bias[6:0]}),
        .quotient   (clamp_quotient),
        .remainder  (clamp_remainder)
    );

    reg        valid_s2;
    reg [1:0]  phase_s2;
    reg        last_s2;
    reg        regular_s2;
    reg        match_s2;
    reg        interrupt_s2;
    reg        ri_type_s2;
    reg        sign_negative_s2;
    reg        error_negative_s2;
    reg [12:0] quotient_s2;
    reg [3:0]  dividend_low_s2;
    reg [13:0] error_plus_near_s2;
    reg signed [8:0] clamp_bias_s2;
    reg        clamp_above_s2;
    reg [7:0]  clamp_quotient_s2;
    reg [3:0]  clamp_remainder_s2;
    reg [11:0] x_s2;
    reg [8:0]  context_s2;
    reg        run_one_s2;
    reg [8:0]  run_count_s2;
    reg [3:0]  run_bits_s2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s2 <= 1'b0;
            phase_s2 <= 2'd0;
            last_s2 <= 1'b0;
            regular_s2 <= 1'b0;
            match_s2 <= 1'b0;
            interrupt_s2 <= 1'b0;
        end else begin
            valid_s2 <= valid_s1;
            phase_s2 <= phase_s1;
            last_s2 <= last_s1;
            regular_s2 <= regular_s1;
            match_s2 <= match_s1;
            interrupt_s2 <= interrupt_s1;
        end
    end

    always @(posedge clk) begin
        ri_type_s2 <= ri_type_s1;
        sign_negative_s2 <= sign_negative_s1;
        error_negative_s2 <= error_negative_s1;
        quotient_s2 <= quotient;
        dividend_low_s2 <= dividend[3:0];
        error_plus_near_s2 <= error_plus_near;
        clamp_bias_s2 <= clamp_bias_saturated;
        clamp_above_s2 <= clamp_above;
        clamp_quotient_s2 <= clamp_quotient;
        clamp_remainder_s2 <= clamp_remainder;
        x_s2 <= x_s1;
        context_s2 <= context_s1;
        run_one_s2 <= run_one_s1;
        run_count_s2 <= run_count_s1;
        run_bits_s2 <= run_bits_s1;
    end

    // Context banks

    wire [63:0] bank_e_read_data;
    wire [63:0] bank_o_read_data;
    reg  [39:0] bank_e_q;
    reg  [39:0] bank_o_q;
    reg         bank_e_read_q;
    reg         bank_o_read_q;
    wire        bank_e_clk;
    wire        bank_o_clk;

    // A bank register is clocked only after a read, since the macro output holds until the
    // next read anyway. Only wire lies between a macro output and its register.
    nlc_clock_gate bank_e_gate (
        .clk         (clk),
        .enable      (bank_e_read_q),
        .test_enable (scan_en),
        .gated_clk   (bank_e_clk)
    );

    nlc_clock_gate bank_o_gate (
        .clk         (clk),
        .enable      (bank_o_read_q),
        .test_enable (scan_en),
        .gated_clk   (bank_o_clk)
    );

    always @(posedge bank_e_clk) begin
        bank_e_q <= bank_e_read_data[39:0];
    end

    always @(posedge bank_o_clk) begin
        bank_o_q <= bank_o_read_data[39:0];
    end

    assign bank_e_data = {24'd0, bank_e_q};
    assign bank_o_data = {24'd0, bank_o_q};

    // Stage 2: bias correction, clamp, quantized error
    //
    // With C + 128 = qc (2 NEAR + 1) + rc and w + NEAR + 128 = qw (2 NEAR + 1) + rw, the quantized
    // error is qw - qc, less one when rw < rc. Dividing C + 128 instead of C needs no adder on C,
    // and the 128 moves to the w side (quotient_shifted, remainder_shifted), off the bank-data path.

    wire [39:0] entry = phase_s2[0] ? bank_o_q : bank_e_q;
    wire [17:0] a_old = entry[17:0];
    wire [6:0] b_old = entry[24:18];
    wire [7:0] c_old = entry[32:25];
    wire [6:0] n_old = entry[39:33];

    wire [7:0] bias = regular_s2 ? c_old : 8'd0;
    wire [7:0] bias_quotient;
    wire [3:0] bias_remainder;

    nlc_lane_divide_byte bias_divide (
        .near       (near_q),
        .reciprocal (reciprocal_byte),
        .dividend   ({~bias[7], bias[6:0]}),
        .quotient   (bias_quotient),
        .remainder  (bias_remainder)
    );

    // w + NEAR = quotient_signed (2 NEAR + 1) + remainder_signed. The remainder of the stage-1
    // division is formed here, below 15 so in four bits, to keep it off the multiplier's path.
    wire [3:0] twice_near = {near_q, 1'b0};
    wire [3:0] remainder_s2 = dividend_low_s2 - quotient_s2[3:0] * divisor;
    wire [13:0] quotient_flipped = {1'b0, quotient_s2} ^ {14{error_negative_s2}};
    wire [3:0] remainder_signed = error_negative_s2 ? twice_near - remainder_s2 : remainder_s2;
    wire [4:0] remainder_offset = {1'b0, remainder_signed} + {1'b0, offset_remainder};
    wire offset_carry = (remainder_offset >= {1'b0, divisor});
    wire [3:0] remainder_shifted = offset_carry ? remainder_offset[3:0] - divisor : remainder_offset[3:0];
    wire [13:0] quotient_shifted = quotient_flipped + {6'd0, offset_quotient} + {13'd0, error_negative_s2} + {13'd0, offset_carry};

    wire signed [8:0] bias_extended = {bias[7], bias};
    wire clamp = regular_s2 & (clamp_above_s2 ? (bias_extended > clamp_bias_s2) : (bias_extended < clamp_bias_s2));

    wire [13:0] error_bias = quotient_shifted - {6'd0, bias_quotient};
    wire borrow_bias = remainder_shifted < bias_remainder;
    wire [3:0] residue_bias = remainder_shifted - bias_remainder + (borrow_bias ? divisor : 4'd0);

    wire [13:0] error_clamp = quotient_shifted - {6'd0, clamp_quotient_s2};
    wire borrow_clamp = remainder_shifted < clamp_remainder_s2;
    wire [3:0] residue_clamp = remainder_shifted - clamp_remainder_s2 + (borrow_clamp ? divisor : 4'd0);

    wire [13:0] error_pending = clamp ? error_clamp : error_bias;
    wire borrow = clamp ? borrow_clamp : borrow_bias;
    wire [3:0] residue = clamp ? residue_clamp : residue_bias;
    wire [7:0] used_bias = clamp ? clamp_bias_s2[7:0] : bias;
    wire [13:0] error_minus_bias = error_plus_near_s2 - {{6{used_bias[7]}}, used_bias};
    wire [17:0] a_adjusted = a_old - {17'd0, interrupt_s2 & ri_type_s2};
    wire reset_hit = (n_old == 7'd64);
    wire [6:0] n_new = (reset_hit ? 7'd32 : n_old) + 7'd1;

    reg        valid_s3;
    reg [1:0]  phase_s3;
    reg        last_s3;
    reg        regular_s3;
    reg        match_s3;
    reg        interrupt_s3;
    reg        ri_type_s3;
    reg        sign_negative_s3;
    reg [13:0] error_pending_s3;
    reg        borrow_s3;
    reg [3:0]  residue_s3;
    reg [13:0] error_minus_bias_s3;
    reg [17:0] a_adjusted_s3;
    reg [6:0]  b_old_s3;
    reg [7:0]  c_old_s3;
    reg [6:0]  n_old_s3;
    reg        reset_hit_s3;
    reg [6:0]  n_new_s3;
    reg [11:0] x_s3;
    reg [8:0]  context_s3;
    reg        run_one_s3;
    reg [8:0]  run_count_s3;
    reg [3:0]  run_bits_s3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s3 <= 1'b0;
            phase_s3 <= 2'd0;
            last_s3 <= 1'b0;
            regular_s3 <= 1'b0;
            match_s3 <= 1'b0;
            interrupt_s3 <= 1'b0;
        end else begin
            valid_s3 <= valid_s2;
            phase_s3 <= phase_s2;
            last_s3 <= last_s2;
            regular_s3 <= regular_s2;
            match_s3 <= match_s2;
            interrupt_s3 <= interrupt_s2;
        end
    end

    always @(posedge clk) begin
        ri_type_s3 <= ri_type_s2;
        sign_negative_s3 <= sign_negative_s2;
        error_pending_s3 <= error_pending;
        borrow_s3 <= borrow;
        residue_s3 <= residue;
        error_minus_bias_s3 <= error_minus_bias;
        a_adjusted_s3 <= a_adjusted;
        b_old_s3 <= b_old;
        c_old_s3 <= c_old;
        n_old_s3 <= n_old;
        reset_hit_s3 <= reset_hit;
        n_new_s3 <= n_new;
        x_s3 <= x_s2;
        context_s3 <= context_s2;
        run_one_s3 <= run_one_s2;
        run_count_s3 <= run_count_s2;
        run_bits_s3 <= run_bits_s2;
    end

    // Stage 3: reconstruction, modulo reduction, context update, bank write, k

    // reconstruction is x moved by SIGN (NEAR - residue)
    wire signed [13:0] recon_offset = {9'd0, near_signed} - {10'd0, residue_s3};
    wire signed [13:0] recon_raw = $signed({2'b00, x_s3}) + (sign_negative_s3 ? -recon_offset : recon_offset);
    wire [11:0] recon = recon_raw[13] ? 12'd0 : recon_raw[12] ? 12'd4095 : recon_raw[11:0];

    // A sample that starts a line takes b as its a.
    reg [11:0] recon_q;

    always @(posedge clk) begin
        a_q <= first_n ? b_n : recon;
        recon_q <= recon;
    end

    // The quantized error is error_pending_s3 - borrow_s3. Each compare and each sum is made
    // for both borrow values, so the borrow only selects.
    wire signed [13:0] error_pending_signed = error_pending_s3;
    wire wrap_up = borrow_s3 ? (error_pending_signed <= wrap_low) : (error_pending_signed < wrap_low);
    wire wrap_down = borrow_s3 ? (error_pending_signed > wrap_high) : (error_pending_signed >= wrap_high);
    wire error_negative = borrow_s3 ? (error_pending_signed <= 14'sd0) : error_pending_s3[13];

    wire [13:0] error_plain = error_pending_s3 - {13'd0, borrow_s3};
    wire [13:0] error_raised = error_pending_s3 + range_value - {13'd0, borrow_s3};
    wire [13:0] error_lowered = error_pending_s3 - range_value - {13'd0, borrow_s3};
    wire [13:0] error_reduced = wrap_up ? error_raised : wrap_down ? error_lowered : error_plain;
    wire error_reduced_negative = wrap_down | (~wrap_up & error_negative);

    wire [11:0] error_absolute = error_reduced_negative ? -error_reduced[11:0] : error_reduced[11:0];

    wire [17:0] a_sum = a_adjusted_s3 + {6'd0, error_absolute};
    wire [17:0] a_new = reset_hit_s3 ? {1'b0, a_sum[17:1]} : a_sum;

    // B + Errval (2 NEAR + 1), with Errval (2 NEAR + 1) = w + NEAR - C - residue before the reduction
    wire [13:0] bias_base = {{7{b_old_s3[6]}}, b_old_s3} + error_minus_bias_s3 - {10'd0, residue_s3};
    wire [13:0] bias_raised_sum = bias_base + range_times_divisor;
    wire [13:0] bias_lowered_sum = bias_base - range_times_divisor;
    wire signed [13:0] bias_sum = wrap_up ? bias_raised_sum : wrap_down ? bias_lowered_sum : bias_base;
    wire signed [13:0] bias_halved = reset_hit_s3 ? (bias_sum >>> 1) : bias_sum;
    wire signed [13:0] n_new_extended = {7'd0, n_new_s3};
    wire signed [13:0] bias_plus_n = bias_halved + n_new_extended;
    wire signed [13:0] bias_minus_n = bias_halved - n_new_extended;
    wire bias_low = (bias_plus_n <= 14'sd0);
    wire bias_high = (bias_halved > 14'sd0);
    wire signed [13:0] bias_raised = (bias_plus_n + n_new_extended <= 14'sd0) ? 14'sd1 - n_new_extended : bias_plus_n;
    wire signed [13:0] bias_lowered = (bias_minus_n > 14'sd0) ? 14'sd0 : bias_minus_n;
    wire [6:0] b_new = bias_low ? bias_raised[6:0] : bias_high ? bias_lowered[6:0] : bias_halved[6:0];
    wire signed [7:0] c_signed = c_old_s3;
    wire [7:0] c_new = (bias_low && (c_signed != -8'sd128)) ? c_old_s3 - 8'd1
                     : (bias_high && (c_signed != 8'sd127)) ? c_old_s3 + 8'd1
                     : c_old_s3;

    // Nn of the run-interruption contexts sits in the B field
    wire [6:0] nn_sum = b_old_s3 + {6'd0, error_reduced_negative};
    wire [6:0] nn_new = reset_hit_s3 ? {1'b0, nn_sum[6:1]} : nn_sum;

    wire [39:0] update_word = interrupt_s3 ? {n_new_s3, 8'd0, nn_new, a_new} : {n_new_s3, c_new, b_new, a_new};
    wire write_s3 = regular_s3 | interrupt_s3;

    // k from A (A + N/2 for RItype 1), before the update
    wire [17:0] k_target = (interrupt_s3 & ri_type_s3) ? a_adjusted_s3 + 18'd1 + {12'd0, n_old_s3[6:1]} : a_adjusted_s3;
    reg [4:0] k_s3;
    integer shift;

    always @(*) begin
        k_s3 = 5'd18;
        for (shift = 17; shift >= 0; shift = shift - 1) begin
            if (({18'd0, n_old_s3} << shift) >= {7'd0, k_target})
                k_s3 = shift[4:0];
        end
    end

    wire [7:0] twice_nn = {b_old_s3, 1'b0};
    wire nn_small = (twice_nn < {1'b0, n_old_s3});
    wire error_zero = (error_reduced == 14'd0);
    wire map_run = ((k_s3 == 5'd0) && !error_reduced_negative && !error_zero && nn_small)
                 || (error_reduced_negative && !nn_small)
                 || (error_reduced_negative && (k_s3 != 5'd0));
    wire signed [7:0] twice_b = {b_old_s3, 1'b0};
    wire map_regular = (near_q == 3'd0) && (k_s3 == 5'd0) && (twice_b <= -$signed({1'b0, n_old_s3}));
    wire map_s3 = interrupt_s3 ? map_run : map_regular;

    // Bank pins: stage 0 reads the bank of its band while stage 3 writes the other one.

    wire even_s0 = ~phase_s0[0];
    wire [9:0] read_address = {phase_s0[1], context_s0};
    wire [9:0] write_address = {phase_s3[1], context_s3};

    wire bank_e_pin_enable = bank_override ? bank_e_enable : (even_s0 ? valid_s0 : write_s3);
    wire bank_e_pin_write = bank_override ? bank_e_write : (~even_s0 & write_s3);
    wire [9:0] bank_e_pin_address = bank_override ? bank_e_address : (even_s0 ? read_address : write_address);
    wire [63:0] bank_e_pin_data = bank_override ? bank_e_write_data : {24'd0, update_word};

    wire bank_o_pin_enable = bank_override ? bank_o_enable : (even_s0 ? write_s3 : valid_s0);
    wire bank_o_pin_write = bank_override ? bank_o_write : (even_s0 & write_s3);
    wire [9:0] bank_o_pin_address = bank_override ? bank_o_address : (even_s0 ? write_address : read_address);
    wire [63:0] bank_o_pin_data = bank_override ? bank_o_write_data : {24'd0, update_word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_e_read_q <= 1'b0;
            bank_o_read_q <= 1'b0;
        end else begin
            bank_e_read_q <= bank_e_pin_enable & ~bank_e_pin_write;
            bank_o_read_q <= bank_o_pin_enable & ~bank_o_pin_write;
        end
    end

    nlc_sram_sp1024x64 bank_e (
        .clk        (clk),
        .enable     (bank_e_pin_enable),
        .write      (bank_e_pin_write),
        .address    (bank_e_pin_address),
        .write_data (bank_e_pin_data),
        .read_data  (bank_e_read_data)
    );

    nlc_sram_sp1024x64 bank_o (
        .clk        (clk),
        .enable     (bank_o_pin_enable),
        .write      (bank_o_pin_write),
        .address    (bank_o_pin_address),
        .write_data (bank_o_pin_data),
        .read_data  (bank_o_read_data)
    );

    // Stage 4: reconstruction out, code

    reg        valid_s4;
    reg [1:0]  phase_s4;
    reg        last_s4;
    reg        match_s4;
    reg        interrupt_s4;
    reg        ri_type_s4;
    reg [11:0] error_s4;
    reg [4:0]  k_s4;
    reg        map_s4;
    reg        run_one_s4;
    reg [8:0]  run_count_s4;
    reg [3:0]  run_bits_s4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s4 <= 1'b0;
            phase_s4 <= 2'd0;
            last_s4 <= 1'b0;
            match_s4 <= 1'b0;
            interrupt_s4 <= 1'b0;
        end else begin
            valid_s4 <= valid_s3;
            phase_s4 <= phase_s3;
            last_s4 <= last_s3;
            match_s4 <= match_s3;
            interrupt_s4 <= interrupt_s3;
        end
    end

    always @(posedge clk) begin
        ri_type_s4 <= ri_type_s3;
        error_s4 <= error_reduced[11:0];
        k_s4 <= k_s3;
        map_s4 <= map_s3;
        run_one_s4 <= run_one_s3;
        run_count_s4 <= run_count_s3;
        run_bits_s4 <= run_bits_s3;
    end

    assign recon_valid = valid_s4;
    assign recon_band = phase_s4;
    assign recon_value = recon_q;
    assign recon_last = last_s4;

    nlc_lane_coder coder (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .near         (near_q),
        .valid        (valid_s4),
        .band         (phase_s4),
        .last         (last_s4),
        .run_match    (match_s4),
        .interrupt    (interrupt_s4),
        .ri_type      (ri_type_s4),
        .error        (error_s4),
        .k            (k_s4),
        .map          (map_s4),
        .run_one      (run_one_s4),
        .run_count    (run_count_s4),
        .run_bits     (run_bits_s4),
        .code_valid   (code_valid),
        .code_band    (code_band),
        .code_length  (code_length),
        .code_bits    (code_bits),
        .code_last    (code_last)
    );

    nlc_lane_size size (
        .clk          (clk),
        .rst_n        (rst_n),
        .code_valid   (code_valid),
        .code_band    (code_band),
        .code_length  (code_length),
        .code_last    (code_last),
        .size_valid   (size_valid),
        .size_words   (size_words)
    );

endmodule
