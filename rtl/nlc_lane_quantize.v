// Gradient quantization to -4..4 with the lane's thresholds

module nlc_lane_quantize (
    input        [2:0]  near,
    input  signed [12:0] gradient,
    output reg signed [3:0] level
);

    // thresholds T1, T2 and T3
    wire signed [12:0] near_value = {10'd0, near};
    wire signed [12:0] threshold1 = 13'sd18 + 13'sd3 * near_value;
    wire signed [12:0] threshold2 = 13'sd67 + 13'sd5 * near_value;
    wire signed [12:0] threshold3 = 13'sd276 + 13'sd7 * near_value;

    always @(*) begin
        if (gradient <= -threshold3)
            level = -4'sd4;
        else if (gradient <= -threshold2)
            level = -4'sd3;
        else if (gradient <= -threshold1)
            level = -4'sd2;
        else if (gradient < -near_value)
            level = -4'sd1;
        else if (gradient <= near_value)
            level = 4'sd0;
        else if (gradient < threshold1)
            level = 4'sd1;
        else if (gradient < threshold2)
            level = 4'sd2;
        else if (gradient < threshold3)
            level = 4'sd3;
        else
            level = 4'sd4;
    end

endmodule
