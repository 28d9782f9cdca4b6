// Division of 0..255 by 2 NEAR + 1

module nlc_lane_divide_byte (
    input  [2:0]  near,
    input  [10:0] reciprocal,
    input  [7:0]  dividend,
    output [7:0]  quotient,
    output [3:0]  remainder
);

    // reciprocal of 2 NEAR + 1 scaled to 2^12, exact for dividends up to 262

    wire [18:0] product = dividend * reciprocal;

    assign quotient = (near == 3'd0) ? dividend : {1'b0, product[18:12]};

    wire [3:0] divisor = {near, 1'b1};
    wire [3:0] quotient_times_divisor = quotient[3:0] * divisor;

    assign remainder = dividend[3:0] - quotient_times_divisor;

endmodule
