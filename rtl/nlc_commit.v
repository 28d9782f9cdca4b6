// Line-end context commit and context initialization.
// A copy reads the source lane's banks E and O at one address a cycle and
// writes the words three cycles later into the same address of every other
// lane's banks, over the 734 used addresses. An initialization writes each
// lane's initial entry at the same addresses in all banks at once. RUNindex
// is copied from the source lane, or cleared, in one cycle during the work.

module nlc_commit #(
    parameter LANES = 3
) (
    input                     clk,
    input                     rst_n,

    input                     start,
    input                     init,
    input      [1:0]          source,
    input      [3*LANES-1:0]  bounds,
    output                    done,

    // maintenance ports of the lanes
    output reg [LANES-1:0]    bank_override,
    output reg [LANES-1:0]    bank_e_enable,
    output reg [LANES-1:0]    bank_e_write,
    output reg [10*LANES-1:0] bank_e_address,
    output     [64*LANES-1:0] bank_e_write_data,
    output reg [LANES-1:0]    bank_o_enable,
    output reg [LANES-1:0]    bank_o_write,
    output reg [10*LANES-1:0] bank_o_address,
    output     [64*LANES-1:0] bank_o_write_data,
    input      [64*LANES-1:0] bank_e_data,
    input      [64*LANES-1:0] bank_o_data,

    output reg                run_index_load,
    output reg [19:0]         run_index_in,
    input      [20*LANES-1:0] run_index_out
);

    integer i;
    integer j;
    integer n;

    // Counting from the first address on the pins (step 0), a copy drives
    // its last write at step 736 and an initialization at step 733. The next
    // sample can enter two cycles after done rises and reaches stage 0, where
    // its lane takes its banks back, four cycles later. That leaves one idle
    // cycle after the last write.
    localparam [9:0] LAST_ADDRESS = 10'd733;
    localparam [9:0] COPY_DONE    = 10'd732;
    localparam [9:0] INIT_DONE    = 10'd729;
    localparam [9:0] COPY_END     = 10'd736;
    localparam [9:0] INIT_END     = 10'd733;
    localparam [9:0] RUN_STEP     = 10'd16;

    reg         busy;
    reg         mode_init;
    reg  [1:0]  source_lane;
    reg  [9:0]  step;
    reg  [9:0]  issued;
    reg         issue_band;
    reg  [8:0]  issue_context;

    // band bit 0 then 1, contexts 0 to 366
    wire        issuing = busy & (issued <= LAST_ADDRESS);
    wire [9:0]  issue_address = {issue_band, issue_context};

    // source address and its delay to the target write
    reg  [2:0]  copy_valid;
    reg  [9:0]  copy_address0;
    reg  [9:0]  copy_address1;
    reg  [9:0]  copy_address2;

    assign done = ~busy | (step >= (mode_init ? INIT_DONE : COPY_DONE));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            mode_init <= 1'b1;
            source_lane <= 2'd0;
            step <= 10'd0;
            issued <= 10'd0;
            issue_band <= 1'b0;
            issue_context <= 9'd0;
            copy_valid <= 3'b000;
            copy_address0 <= 10'd0;
            copy_address1 <= 10'd0;
            copy_address2 <= 10'd0;
        end else begin
            // The start edge puts address 0 on the pins, so the count
            // goes on from address 1.
            if (start) begin
                busy <= 1'b1;
                mode_init <= init;
                source_lane <= source;
                step <= 10'd0;
                issued <= 10'd1;
                issue_band <= 1'b0;
                issue_context <= 9'd1;
            end else if (busy) begin
                if (step != 10'd1023)
                    step <= step + 10'd1;
                if (step == (mode_init ? INIT_END : COPY_END))
                    busy <= 1'b0;
                if (issuing) begin
                    issued <= issued + 10'd1;
                    if (issue_context == 9'd366) begin
                        issue_context <= 9'd0;
                        issue_band <= 1'b1;
                    end else begin
                        issue_context <= issue_context + 9'd1;
                    end
                end
            end
            if (start) begin
                copy_valid <= {copy_valid[1:0], ~init};
                copy_address0 <= 10'd0;
            end else begin
                copy_valid <= {copy_valid[1:0], issuing & ~mode_init};
                copy_address0 <= issue_address;
            end
            copy_address1 <= copy_address0;
            copy_address2 <= copy_address1;
        end
    end

    // initial A, max(2, (RANGE + 32) / 64)
    function [17:0] initial_a;
        input [2:0] near;
        begin
            case (near)
                3'd0: initial_a = 18'd64;
                3'd1: initial_a = 18'd21;
                3'd2: initial_a = 18'd13;
                3'd3: initial_a = 18'd9;
                3'd4: initial_a = 18'd7;
                3'd5: initial_a = 18'd6;
                3'd6: initial_a = 18'd5;
                default: initial_a = 18'd4;
            endcase
        end
    endfunction

    // source words, selected and registered on the way to the other lanes
    reg  [39:0] source_e;
    reg  [39:0] source_o;

    always @(*) begin
        source_e = 40'd0;
        source_o = 40'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (source_lane == i[1:0]) begin
                source_e = bank_e_data[64*i +: 40];
                source_o = bank_o_data[64*i +: 40];
            end
        end
    end

    reg  [40*LANES-1:0] write_e;
    reg  [40*LANES-1:0] write_o;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_override <= {LANES{1'b0}};
            bank_e_enable <= {LANES{1'b0}};
            bank_e_write <= {LANES{1'b0}};
            bank_e_address <= {10*LANES{1'b0}};
            bank_o_enable <= {LANES{1'b0}};
            bank_o_write <= {LANES{1'b0}};
            bank_o_address <= {10*LANES{1'b0}};
            write_e <= {40*LANES{1'b0}};
            write_o <= {40*LANES{1'b0}};
        end else begin
            for (j = 0; j < LANES; j = j + 1) begin
                bank_override[j] <= start | (busy & (step != (mode_init ? INIT_END : COPY_END)));
                if (start) begin
                    bank_e_enable[j] <= init | (source == j[1:0]);
                    bank_o_enable[j] <= init | (source == j[1:0]);
                    bank_e_write[j] <= init;
                    bank_o_write[j] <= init;
                    bank_e_address[10*j +: 10] <= 10'd0;
                    bank_o_address[10*j +: 10] <= 10'd0;
                    write_e[40*j +: 40] <= {7'd1, 8'd0, 7'd0, initial_a(bounds[3*j +: 3])};
                    write_o[40*j +: 40] <= {7'd1, 8'd0, 7'd0, initial_a(bounds[3*j +: 3])};
                end else if (mode_init | (source_lane == j[1:0])) begin
                    bank_e_enable[j] <= issuing;
                    bank_o_enable[j] <= issuing;
                    bank_e_write[j] <= mode_init;
                    bank_o_write[j] <= mode_init;
                    bank_e_address[10*j +: 10] <= issue_address;
                    bank_o_address[10*j +: 10] <= issue_address;
                end else begin
                    bank_e_enable[j] <= copy_valid[2];
                    bank_o_enable[j] <= copy_valid[2];
                    bank_e_write[j] <= 1'b1;
                    bank_o_write[j] <= 1'b1;
                    bank_e_address[10*j +: 10] <= copy_address2;
                    bank_o_address[10*j +: 10] <= copy_address2;
                    write_e[40*j +: 40] <= source_e;
                    write_o[40*j +: 40] <= source_o;
                end
            end
        end
    end

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            assign bank_e_write_data[64*k +: 64] = {24'd0, write_e[40*k +: 40]};
            assign bank_o_write_data[64*k +: 64] = {24'd0, write_o[40*k +: 40]};
        end
    endgenerate

    // RUNindex copy or clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_index_load <= 1'b0;
            run_index_in <= 20'd0;
        end else begin
            run_index_load <= busy & (step == RUN_STEP);
            if (busy & (step == RUN_STEP - 10'd1)) begin
                run_index_in <= 20'd0;
                for (n = 0; n < LANES; n = n + 1) begin
                    if (~mode_init & (source_lane == n[1:0]))
                        run_index_in <= run_index_out[20*n +: 20];
                end
            end
        end
    end

endmodule
