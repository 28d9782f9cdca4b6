// Quotient of abs(error) + NEAR by 2 NEAR + 1

module nlc_lane_divide (
    input  [2:0]  near,
    input  [13:0] reciprocal,
    input  [12:0] error,
    output [12:0] dividend,
    output [12:0] quotient
);

    // reciprocal of 2 NEAR + 1 scaled to 2^15, exact for dividends up to 4102
    // abs(error) + NEAR = (error xor sign) + sign + NEAR. The two small terms enter the
    // multiplier as extra rows, so no carry chain runs ahead of it.
    wire negative = error[12];
    wire [12:0] flipped = error ^ {13{negative}};
    wire [3:0] offset = {1'b0, near} + {3'd0, negative};
    wire [26:0] product = flipped * reciprocal + offset * reciprocal;

    assign dividend = flipped + {9'd0, offset};
    assign quotient = (near == 3'd0) ? dividend : {2'b00, product[25:15]};

endmodule
