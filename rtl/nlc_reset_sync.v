// Reset synchronizer: asynchronous assertion, release after two clock edges

module nlc_reset_sync (
    input  clk,
    input  reset_in_n,
    input  scan_mode,
    output reset_out_n
);

    reg capture;
    reg stable;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            capture <= 1'b0;
            stable <= 1'b0;
        end else begin
            capture <= 1'b1;
            stable <= capture;
        end
    end

    // The tester drives the reset directly in scan mode.
    assign reset_out_n = scan_mode ? reset_in_n : stable;

endmodule
