// Line banks, region map and neighbour broadcast.
// Bank A holds regions 0 and 1, bank B regions 2 and 3, and region r is only
// accessed in phase r. One region holds the previous line, which is read
// into a four-word queue (b, d and two words ahead) and consumed one word
// per pixel. Each lane owns another region and writes its reconstructed
// pixels there. At a line end the chosen lane's region and the previous
// region swap, so the chosen lane's line becomes the next previous line.

module nlc_linebuf #(
    parameter LANES = 3
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,

    // sample entry and line control
    input      [1:0]         phase,
    input                    enter_valid,
    input      [1:0]         enter_band,
    input      [8:0]         enter_pixel,
    input      [11:0]        enter_data,
    input                    line_restart,
    input                    buffer_swap,
    input      [1:0]         swap_lane,
    input                    prefetch_start,
    output                   prefetch_ready,
    output                   write_idle,

    // reconstructed samples of every lane
    input      [LANES-1:0]   recon_valid,
    input      [2*LANES-1:0] recon_band,
    input      [12*LANES-1:0] recon_value,
    input      [LANES-1:0]   recon_last,

    // broadcast to the lanes
    output reg               in_valid,
    output reg [1:0]         in_band,
    output reg [11:0]        in_x,
    output reg [11:0]        in_b,
    output reg [11:0]        in_c,
    output reg [11:0]        in_d,
    output reg               in_first,
    output reg               in_last
);

    integer i;
    integer m;

    wire [1:0] phase_next = phase + 2'd1;

    // region map
    reg  [2*LANES-1:0] lane_region;
    reg  [1:0]         previous_region;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (m = 0; m < LANES; m = m + 1)
                lane_region[2*m +: 2] <= m[1:0];
            previous_region <= 2'd3;
        end else if (buffer_swap) begin
            for (m = 0; m < LANES; m = m + 1) begin
                if (swap_lane == m[1:0]) begin
                    lane_region[2*m +: 2] <= previous_region;
                    previous_region <= lane_region[2*m +: 2];
                end
            end
        end
    end

    // previous-line queue, word 0 is b and word 1 is d
    reg  [47:0] queue0;
    reg  [47:0] queue1;
    reg  [47:0] queue2;
    reg  [47:0] queue3;
    reg  [3:0]  queue_valid;
    reg  [47:0] left_word;
    reg  [47:0] left_edge;
    reg  [9:0]  read_pointer;
    reg  [2:0]  read_pipe;
    reg  [2:0]  read_bank;
    reg  [47:0] capture_a;
    reg  [47:0] capture_b;

    wire        pop = enter_valid & (enter_band == 2'd3);
    wire        arrive = read_pipe[2];
    wire [47:0] arrive_word = read_bank[2] ? capture_b : capture_a;

    wire [2:0]  queue_count = {2'b00, queue_valid[0]} + {2'b00, queue_valid[1]}
                            + {2'b00, queue_valid[2]} + {2'b00, queue_valid[3]};
    wire [2:0]  in_flight = {2'b00, read_pipe[0]} + {2'b00, read_pipe[1]}
                          + {2'b00, read_pipe[2]};
    wire [2:0]  credits = queue_count + in_flight - {2'b00, pop};
    wire        read_go = (credits < 3'd4) & (read_pointer < 10'd512)
                        & (phase_next == previous_region);

    wire [3:0]  shifted_valid = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
    wire [3:0]  fill = arrive ? (shifted_valid ^ {shifted_valid[2:0], 1'b1}) : 4'b0000;

    assign prefetch_ready = &queue_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 4'b0000;
            read_pointer <= 10'd512;
            read_pipe <= 3'b000;
            read_bank <= 3'b000;
        end else begin
            read_pipe <= {read_pipe[1:0], read_go & ~prefetch_start};
            read_bank <= {read_bank[1:0], previous_region[1]};
            if (prefetch_start) begin
                queue_valid <= 4'b0000;
                read_pointer <= 10'd0;
            end else begin
                queue_valid <= shifted_valid | fill;
                if (read_go)
                    read_pointer <= read_pointer + 10'd1;
            end
        end
    end

    // capture registers directly behind the banks
    wire        capture_a_clk;
    wire        capture_b_clk;
    wire [63:0] bank_a_data;
    wire [63:0] bank_b_data;

    nlc_clock_gate capture_a_gate (
        .clk         (clk),
        .enable      (read_pipe[1] & ~read_bank[1]),
        .test_enable (scan_en),
        .gated_clk   (capture_a_clk)
    );

    nlc_clock_gate capture_b_gate (
        .clk         (clk),
        .enable      (read_pipe[1] & read_bank[1]),
        .test_enable (scan_en),
        .gated_clk   (capture_b_clk)
    );

    always @(posedge capture_a_clk)
        capture_a <= bank_a_data[47:0];

    always @(posedge capture_b_clk)
        capture_b <= bank_b_data[47:0];

    // queue words
    wire        queue_clk;

    nlc_clock_gate queue_gate (
        .clk         (clk),
        .enable      (pop | arrive | prefetch_start),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        if (prefetch_start) begin
            left_word <= left_edge;
        end else begin
            if (pop)
                left_word <= queue0;
            if (fill[0])
                queue0 <= arrive_word;
            else if (pop)
                queue0 <= queue1;
            if (fill[1])
                queue1 <= arrive_word;
            else if (pop)
                queue1 <= queue2;
            if (fill[2])
                queue2 <= arrive_word;
            else if (pop)
                queue2 <= queue3;
            if (fill[3])
                queue3 <= arrive_word;
        end
    end

    // Pixel 0 of the next line takes c from this line's b at pixel 0. A
    // restart line stores zeros, since its own previous line reads as zeros.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            left_edge <= 48'd0;
        else if (pop & (enter_pixel == 9'd0))
            left_edge <= line_restart ? 48'd0 : queue0;
    end

    // neighbour selection
    wire [11:0] b_word = queue0[12*enter_band +: 12];
    wire [11:0] d_word = queue1[12*enter_band +: 12];
    wire [11:0] c_word = left_word[12*enter_band +: 12];
    wire        pixel_first = (enter_pixel == 9'd0);
    wire        pixel_last = (enter_pixel == 9'd511);

    wire [11:0] b_value = line_restart ? 12'd0 : b_word;
    wire [11:0] c_value = line_restart ? 12'd0 : c_word;
    wire [11:0] d_value = line_restart ? 12'd0 : (pixel_last ? b_word : d_word);

    // broadcast, registered where it leaves the shared channel
    reg         out_valid;
    reg  [1:0]  out_band;
    reg  [11:0] out_x;
    reg  [11:0] out_b;
    reg  [11:0] out_c;
    reg  [11:0] out_d;
    reg         out_first;
    reg         out_last;
    wire        out_clk;

    nlc_clock_gate out_gate (
        .clk         (clk),
        .enable      (enter_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= enter_valid;
    end

    always @(posedge out_clk) begin
        out_band <= enter_band;
        out_x <= enter_data;
        out_b <= b_value;
        out_c <= c_value;
        out_d <= d_value;
        out_first <= pixel_first;
        out_last <= pixel_last;
    end

    // and again where it enters the lane channel
    wire        lane_clk;

    nlc_clock_gate lane_gate (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= out_valid;
    end

    always @(posedge lane_clk) begin
        in_band <= out_band;
        in_x <= out_x;
        in_b <= out_b;
        in_c <= out_c;
        in_d <= out_d;
        in_first <= out_first;
        in_last <= out_last;
    end

    // reconstructed samples, registered out of the lane channel and into
    // the shared channel
    reg  [LANES-1:0]    exit_valid;
    reg  [2*LANES-1:0]  exit_band;
    reg  [12*LANES-1:0] exit_value;
    reg  [LANES-1:0]    exit_last;
    reg  [LANES-1:0]    entry_valid;
    reg  [2*LANES-1:0]  entry_band;
    reg  [12*LANES-1:0] entry_value;
    reg  [LANES-1:0]    entry_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exit_valid <= {LANES{1'b0}};
            entry_valid <= {LANES{1'b0}};
        end else begin
            exit_valid <= recon_valid;
            entry_valid <= exit_valid;
        end
    end

    always @(posedge clk) begin
        exit_band <= recon_band;
        exit_value <= recon_value;
        exit_last <= recon_last;
        entry_band <= exit_band;
        entry_value <= exit_value;
        entry_last <= exit_last;
    end

    // pixel assembly and write holding register of each lane
    wire [LANES-1:0]    hold_valid;
    wire [48*LANES-1:0] hold_word;
    wire [9*LANES-1:0]  hold_address;
    wire [LANES-1:0]    write_go;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            reg  [35:0] assembly;
            reg  [47:0] word;
            reg  [8:0]  address;
            reg  [8:0]  pixel;
            reg         pending;

            wire        sample = entry_valid[k];
            wire [1:0]  band = entry_band[2*k +: 2];
            wire [11:0] value = entry_value[12*k +: 12];
            wire        complete = sample & (band == 2'd3);
            wire        word_clk;

            always @(posedge clk) begin
                if (sample & (band == 2'd0))
                    assembly[11:0] <= value;
                if (sample & (band == 2'd1))
                    assembly[23:12] <= value;
                if (sample & (band == 2'd2))
                    assembly[35:24] <= value;
            end

            nlc_clock_gate word_gate (
                .clk         (clk),
                .enable      (complete),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= {value, assembly};
                address <= pixel;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pixel <= 9'd0;
                    pending <= 1'b0;
                end else begin
                    if (prefetch_start)
                        pixel <= 9'd0;
                    else if (complete)
                        pixel <= entry_last[k] ? 9'd0 : pixel + 9'd1;
                    if (complete)
                        pending <= 1'b1;
                    else if (write_go[k])
                        pending <= 1'b0;
                end
            end

            assign hold_valid[k] = pending;
            assign hold_word[48*k +: 48] = word;
            assign hold_address[9*k +: 9] = address;
            assign write_go[k] = pending & (lane_region[2*k +: 2] == phase_next);
        end
    endgenerate

    assign write_idle = ~(|hold_valid) & ~(|exit_valid) & ~(|entry_valid);

    // bank pins, registered one cycle ahead of the access
    reg  [47:0] write_word;
    reg  [8:0]  write_address;
    reg         write_any;

    always @(*) begin
        write_word = 48'd0;
        write_address = 9'd0;
        write_any = 1'b0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (write_go[i]) begin
                write_word = write_word | hold_word[48*i +: 48];
                write_address = write_address | hold_address[9*i +: 9];
                write_any = 1'b1;
            end
        end
    end

    wire        access_read = read_go & ~prefetch_start;
    wire        access = access_read | write_any;
    wire [9:0]  access_address = access_read ? {previous_region[0], read_pointer[8:0]}
                                             : {phase_next[0], write_address};

    reg         bank_a_enable;
    reg         bank_a_write;
    reg  [9:0]  bank_a_address;
    reg  [47:0] bank_a_word;
    reg         bank_b_enable;
    reg         bank_b_write;
    reg  [9:0]  bank_b_address;
    reg  [47:0] bank_b_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_enable <= 1'b0;
            bank_a_write <= 1'b0;
            bank_a_address <= 10'd0;
            bank_b_enable <= 1'b0;
            bank_b_write <= 1'b0;
            bank_b_address <= 10'd0;
        end else begin
            bank_a_enable <= access & ~phase_next[1];
            bank_b_enable <= access & phase_next[1];
            if (~phase_next[1]) begin
                bank_a_write <= write_any;
                bank_a_address <= access_address;
            end else begin
                bank_b_write <= write_any;
                bank_b_address <= access_address;
            end
        end
    end

    always @(posedge clk) begin
        if (write_any & ~phase_next[1])
            bank_a_word <= write_word;
        if (write_any & phase_next[1])
            bank_b_word <= write_word;
    end

    nlc_sram_sp1024x64 bank_a (
        .clk        (clk),
        .enable     (bank_a_enable),
        .write      (bank_a_write),
        .address    (bank_a_address),
        .write_data ({16'd0, bank_a_word}),
        .read_data  (bank_a_data)
    );

    nlc_sram_sp1024x64 bank_b (
        .clk        (clk),
        .enable     (bank_b_enable),
        .write      (bank_b_write),
        .address    (bank_b_address),
        .write_data ({16'd0, bank_b_word}),
        .read_data  (bank_b_data)
    );

endmodule
