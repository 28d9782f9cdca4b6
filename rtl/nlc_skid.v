// 64-word skid buffer of the packer, up to two writes and one read a cycle.
// Entries are plain flip-flops behind one clock gate each, so an entry
// needs no hold multiplexer. Even and odd entries share one write bus each,
// because the two words of a cycle always go to neighbouring entries.

module nlc_skid (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         clear,
    input  [1:0]  push_count,
    input  [31:0] push_first,
    input  [31:0] push_second,
    input         pop,
    output [31:0] head,
    output [6:0]  count
);

    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg  [6:0]  word_count;
    wire [5:0]  second_pointer = write_pointer + 6'd1;
    wire        push_one = push_count != 2'd0;
    wire        push_two = push_count == 2'd2;
    wire [31:0] even_bus = write_pointer[0] ? push_second : push_first;
    wire [31:0] odd_bus = write_pointer[0] ? push_first : push_second;
    wire [31:0] entry_data [0:63];

    // storage
    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : entry
            wire load = (push_one & (write_pointer == index)) | (push_two & (second_pointer == index));
            wire entry_clk;
            reg  [31:0] word;

            nlc_clock_gate gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= (index % 2 == 0) ? even_bus : odd_bus;
            end

            assign entry_data[index] = word;
        end
    endgenerate

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            word_count <= 7'd0;
        end else if (clear) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            word_count <= 7'd0;
        end else begin
            write_pointer <= write_pointer + {4'd0, push_count};
            read_pointer <= read_pointer + {5'd0, pop};
            word_count <= word_count + {5'd0, push_count} - {6'd0, pop};
        end
    end

    assign head = entry_data[read_pointer];
    assign count = word_count;

endmodule
