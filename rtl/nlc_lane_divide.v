// Quotient and remainder of abs(error) + NEAR by 2 NEAR + 1

module nlc_lane_divide (
    input  [2:0]  near,
    input  [12:0] error,
    output [12:0] dividend,
    output [12:0] quotient,
    output [3:0]  remainder
);

    // reciprocals scaled to 2^15, exact for dividends up to 4102
    reg [13:0] reciprocal;

    always @(*) begin
        case (near)
            3'd1: reciprocal = 14'd10924;
            3'd2: reciprocal = 14'd6554;
            3'd3: reciprocal = 14'd4682;
            3'd4: reciprocal = 14'd3641;
            3'd5: reciprocal = 14'd2979;
            3'd6: reciprocal = 14'd2521;
            3'd7: reciprocal = 14'd2185;
            default: reciprocal = 14'd0;
        endcase
    end

    // abs(error) + NEAR = (error xor sign) + sign + NEAR. The two small terms enter the
    // multiplier as extra rows, so no carry chain runs ahead of it.
    wire negative = error[12];
    wire [12:0] flipped = error ^ {13{negative}};
    wire [3:0] offset = {1'b0, near} + {3'd0, negative};
    wire [26:0] product = flipped * reciprocal + offset * reciprocal;

    assign dividend = flipped + {9'd0, offset};
    assign quotient = (near == 3'd0) ? dividend : {2'b00, product[25:15]};

    // remainder below 15, so four bits suffice
    wire [3:0] divisor = {near, 1'b1};
    wire [3:0] quotient_times_divisor = quotient[3:0] * divisor;

    assign remainder = flipped[3:0] + offset - quotient_times_divisor;

endmodule
