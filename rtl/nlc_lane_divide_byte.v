// Division of 0..255 by 2 NEAR + 1

module nlc_lane_divide_byte (
    input  [2:0] near,
    input  [7:0] dividend,
    output [7:0] quotient,
    output [3:0] remainder
);

    // reciprocals scaled to 2^12, exact for dividends up to 262
    reg [10:0] reciprocal;

    always @(*) begin
        case (near)
            3'd1: reciprocal = 11'd1368;
            3'd2: reciprocal = 11'd820;
            3'd3: reciprocal = 11'd586;
            3'd4: reciprocal = 11'd456;
            3'd5: reciprocal = 11'd373;
            3'd6: reciprocal = 11'd316;
            default: reciprocal = 11'd274;
        endcase
    end

    wire [18:0] product = dividend * reciprocal;

    assign quotient = (near == 3'd0) ? dividend : {1'b0, product[18:12]};

    wire [3:0] divisor = {near, 1'b1};
    wire [3:0] quotient_times_divisor = quotient[3:0] * divisor;

    assign remainder = dividend[3:0] - quotient_times_divisor;

endmodule
