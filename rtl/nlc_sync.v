// Two-flop synchronizer for a single-bit level

module nlc_sync (
    input  clk,
    input  reset_n,
    input  d,
    output q
);

    reg capture;
    reg stable;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture <= 1'b0;
            stable <= 1'b0;
        end else begin
            capture <= d;
            stable <= capture;
        end
    end

    assign q = stable;

endmodule
