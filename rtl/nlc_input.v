// Pixel port, band phase and core state machine.
// A sample is taken into a one-sample holding register only in the cycle
// before its band's phase, so that it enters the lanes at once. Only a band-0
// sample can wait there, while the packer withholds admit. Line and frame
// position come from the sample count, and the markers are checked against
// it. Between lines a gap counter steps the commit, the line-buffer swap and
// prefetch, the rate decision and the status transfer, and opens the next
// line when the context banks are free again.

module nlc_input (
    input             clk,
    input             rst_n,

    // pixel port
    input             pix_valid,
    input      [11:0] pix_data,
    input             pix_eol,
    input             pix_eof,
    output reg        pix_ready,

    // packer
    input             admit,
    output reg        line_start,
    output reg [15:0] line_number,
    output reg        frame_start,
    output reg        restart,

    // settings from the registers
    input             settings_valid,
    input             set_enable,
    input      [8:0]  set_bounds,
    input      [11:0] set_budget,
    input      [19:0] set_threshold,
    input      [9:0]  set_restart,

    // active settings
    output reg [8:0]  active_bounds,
    output reg [11:0] active_budget,
    output reg [19:0] active_threshold,

    // band phase and sample entry
    output reg [1:0]  phase,
    output            enter_valid,
    output     [1:0]  enter_band,
    output     [8:0]  enter_pixel,
    output     [11:0] enter_data,

    // line buffer
    output reg        buffer_swap,
    output reg        prefetch_start,
    input             prefetch_ready,
    input             write_idle,

    // commit
    output reg        commit_start,
    output reg        commit_init,
    output     [8:0]  commit_bounds,
    input             commit_done,

    // rate control
    output reg        rate_update,
    output reg        rate_choose,
    output reg        rate_frame,
    input             sizes_ready,
    input      [1:0]  line_lane,
    input      [2:0]  line_near,
    input      [19:0] level,

    // status
    output reg        status_update,
    output reg [15:0] status_line_count,
    output reg [1:0]  status_lane,
    output reg [2:0]  status_near,
    output reg [19:0] status_level,
    output reg        status_running,
    output reg        event_marker
);

    localparam [2:0] WAIT = 3'd0;
    localparam [2:0] INIT = 3'd1;
    localparam [2:0] SYNC = 3'd2;
    localparam [2:0] GAP  = 3'd3;
    localparam [2:0] CODE = 3'd4;
    localparam [2:0] IDLE = 3'd5;

    // Gap steps, counted from 1 in the cycle after the line's last sample is
    // taken. That sample enters at 1 and is in stage 0 at 5, so the lanes
    // drive their last context write in cycle 8. The commit drives the banks
    // from cycle 10, which leaves one idle cycle between the two.
    localparam [9:0] G_SNAPSHOT = 10'd8;
    localparam [9:0] G_COMMIT   = 10'd9;
    localparam [9:0] G_SWAP     = 10'd64;
    localparam [9:0] G_PREFETCH = 10'd65;
    localparam [9:0] G_STATUS   = 10'd67;
    localparam [9:0] G_CHOOSE   = 10'd68;
    localparam [9:0] G_OPEN     = 10'd72;

    reg  [2:0]  state;
    reg  [9:0]  gap_count;
    reg         admit_q;

    reg         hold_valid;
    reg  [11:0] hold_data;
    reg  [10:0] hold_index;
    reg  [10:0] take_index;

    reg         settings_seen;
    reg         line_error;
    reg         from_wait;
    reg         resync_stop;

    // next line, decided when a line ends
    reg         next_frame;
    reg         next_restart;
    reg  [15:0] next_number;
    reg  [9:0]  next_interval;
    reg         next_sync;

    reg  [9:0]  interval_count;
    reg  [9:0]  active_restart;

    // settings snapshot for a frame start
    reg         snap_enable;
    reg  [8:0]  snap_bounds;
    reg  [11:0] snap_budget;
    reg  [19:0] snap_threshold;
    reg  [9:0]  snap_restart;

    // sample handshake
    wire        take = pix_valid & pix_ready;
    wire        take_code = take & (state == CODE);
    wire        take_sync = take & (state == SYNC);
    wire        last_sample = (take_index == 11'd2047);

    // marker check against the count
    wire        marker_error = (take_code & ~last_sample & (pix_eol | pix_eof))
                             | (take_code & last_sample & ~pix_eol);
    wire        line_complete = take_code & last_sample;
    wire        frame_complete = line_complete & pix_eol & pix_eof;
    wire        error_line = line_error | marker_error;

    // entry into the lanes
    wire [1:0]  hold_band = hold_index[1:0];
    wire        hold_admitted = (hold_band != 2'd0) | (admit_q & (state == CODE));
    wire        enter = hold_valid & (phase == hold_band) & hold_admitted;

    assign enter_valid = enter;
    assign enter_band = hold_band;
    assign enter_pixel = hold_index[10:2];
    assign enter_data = hold_data;

    assign commit_bounds = snap_bounds;

    // restart interval of the next line within the frame
    wire [15:0] number_plus = line_number + 16'd1;
    wire [9:0]  interval_plus = interval_count + 10'd1;
    wire        interval_wrap = (interval_plus == active_restart);
    wire [9:0]  interval_next = interval_wrap ? 10'd0 : interval_plus;
    wire        restart_next = (active_restart != 10'd0) & interval_wrap;

    // gap progress
    wire        in_gap = (state == GAP) | (state == INIT);
    wire        gap_hold = (state == GAP) & (gap_count == G_SWAP) & ~(sizes_ready & write_idle);
    wire        gap_open = in_gap & (gap_count >= G_OPEN) & commit_done & prefetch_ready;

    reg  [2:0]  state_next;
    always @(*) begin
        state_next = state;
        case (state)
            WAIT: if (settings_seen & set_enable) state_next = INIT;
            IDLE: if (set_enable) state_next = INIT;
            INIT: if (gap_open) state_next = from_wait ? SYNC : CODE;
            SYNC: if (take_sync & pix_eof) state_next = resync_stop ? IDLE : CODE;
            CODE: if (line_complete) state_next = GAP;
            GAP: begin
                if (gap_open) begin
                    if (next_sync)
                        state_next = SYNC;
                    else if (next_frame & ~snap_enable)
                        state_next = IDLE;
                    else
                        state_next = CODE;
                end
            end
            default: state_next = WAIT;
        endcase
    end

    // holding register and ready for the next cycle
    wire        hold_valid_next = take_code | (hold_valid & ~enter);
    wire [10:0] hold_index_next = take_code ? take_index : hold_index;
    wire [1:0]  phase_next = phase + 2'd1;
    wire [10:0] take_index_next = take_code ? take_index + 11'd1 : take_index;
    wire [1:0]  band_expected = take_index_next[1:0];
    wire        hold_band0_next = (hold_index_next[1:0] == 2'd0);
    wire        enter_next = hold_valid_next & (phase_next == hold_index_next[1:0])
                           & (~hold_band0_next | admit);
    wire        hold_free_next = ~hold_valid_next | enter_next;
    wire        slot_next = (phase_next == band_expected - 2'd1);

    reg         ready_next;
    always @(*) begin
        case (state_next)
            CODE: ready_next = hold_free_next & slot_next;
            SYNC: ready_next = 1'b1;
            default: ready_next = 1'b0;
        endcase
    end

    // state, phase and handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT;
            phase <= 2'd0;
            pix_ready <= 1'b0;
            admit_q <= 1'b0;
            hold_valid <= 1'b0;
            hold_index <= 11'd0;
            take_index <= 11'd0;
            settings_seen <= 1'b0;
            from_wait <= 1'b1;
            resync_stop <= 1'b0;
        end else begin
            state <= state_next;
            phase <= phase_next;
            pix_ready <= ready_next;
            admit_q <= admit;
            hold_valid <= hold_valid_next;
            hold_index <= hold_index_next;
            if (line_complete | (state_next == SYNC))
                take_index <= 11'd0;
            else
                take_index <= take_index_next;
            if (settings_valid)
                settings_seen <= 1'b1;
            if (state == WAIT)
                from_wait <= 1'b1;
            else if (state == IDLE)
                from_wait <= 1'b0;

            // A frame that ends in a marker error with ENABLE 0 captured
            // still takes its resync, and the core stops after it.
            if (state == GAP)
                resync_stop <= next_sync & ~snap_enable;
        end
    end

    always @(posedge clk) begin
        if (take_code)
            hold_data <= pix_data;
    end

    // line bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_error <= 1'b0;
            event_marker <= 1'b0;
            next_frame <= 1'b1;
            next_restart <= 1'b1;
            next_number <= 16'd0;
            next_interval <= 10'd0;
            next_sync <= 1'b0;
        end else begin
            event_marker <= marker_error;

            if (line_complete)
                line_error <= 1'b0;
            else if (marker_error)
                line_error <= 1'b1;

            if (line_complete) begin
                next_sync <= error_line;
                if (error_line | frame_complete) begin
                    next_frame <= 1'b1;
                    next_restart <= 1'b1;
                    next_number <= 16'd0;
                    next_interval <= 10'd0;
                end else begin
                    next_frame <= 1'b0;
                    next_restart <= restart_next;
                    next_number <= number_plus;
                    next_interval <= interval_next;
                end
            end else if ((state == WAIT) | (state == IDLE)) begin
                next_sync <= 1'b0;
                next_frame <= 1'b1;
                next_restart <= 1'b1;
                next_number <= 16'd0;
                next_interval <= 10'd0;
            end
        end
    end

    // Header fields of the next line are set when the gap work ends, and
    // line_start follows its first sample, so that no header is sent for a
    // line that never arrives.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start <= 1'b0;
            line_number <= 16'd0;
            frame_start <= 1'b0;
            restart <= 1'b0;
            interval_count <= 10'd0;
        end else begin
            line_start <= enter & (hold_index == 11'd0);
            if ((state_next == CODE) & (state != CODE)) begin
                line_number <= next_number;
                frame_start <= next_frame;
                restart <= next_restart;
                interval_count <= next_interval;
            end
        end
    end

    // gap counter and steps
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_count <= 10'd0;
            commit_start <= 1'b0;
            commit_init <= 1'b1;
            buffer_swap <= 1'b0;
            prefetch_start <= 1'b0;
            rate_update <= 1'b0;
            rate_choose <= 1'b0;
            rate_frame <= 1'b1;
        end else begin
            if (state_next != state)
                gap_count <= 10'd1;
            else if (in_gap & ~gap_hold & (gap_count != 10'd1023))
                gap_count <= gap_count + 10'd1;

            commit_start <= in_gap & (gap_count == G_COMMIT - 10'd1);
            if (in_gap & (gap_count == G_COMMIT - 10'd1)) begin
                commit_init <= next_restart | (state == INIT);
                rate_frame <= next_frame | (state == INIT);
            end

            buffer_swap <= (state == GAP) & (gap_count == G_SWAP) & ~gap_hold;
            rate_update <= (state == GAP) & (gap_count == G_SWAP) & ~gap_hold;
            prefetch_start <= in_gap & (gap_count == G_PREFETCH);
            rate_choose <= in_gap & (gap_count == G_CHOOSE);
        end
    end

    // Settings are copied into the snapshot when the initialization for a
    // frame start begins, because its context words need the new bounds.
    // They reach the lanes and the rate control only at G_SWAP, once the
    // last line's codes have left the lanes.
    wire        snapshot = in_gap & (gap_count == G_SNAPSHOT)
                         & ((state == INIT) | next_frame);
    // The new set is applied one edge after the swap, together with the
    // level update, so that the ended frame's last line still uses its own
    // budget.
    wire        apply_now = in_gap & (gap_count == G_SWAP) & ~gap_hold
                          & ((state == INIT) | next_frame);
    reg         apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            apply <= 1'b0;
        else
            apply <= apply_now;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_enable <= 1'b0;
            snap_bounds <= 9'd0;
            snap_budget <= 12'd0;
            snap_threshold <= 20'd0;
            snap_restart <= 10'd0;
        end else if (snapshot) begin
            snap_enable <= set_enable;
            snap_bounds <= set_bounds;
            snap_budget <= set_budget;
            snap_threshold <= set_threshold;
            snap_restart <= set_restart;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bounds <= 9'd0;
            active_budget <= 12'd0;
            active_threshold <= 20'd0;
            active_restart <= 10'd0;
        end else if (apply) begin
            active_bounds <= snap_bounds;
            active_budget <= snap_budget;
            active_threshold <= snap_threshold;
            active_restart <= snap_restart;
        end
    end

    // status after each line end and whenever running changes
    wire        running_next = (state_next != WAIT) & (state_next != IDLE);
    wire        line_status = (state == GAP) & (gap_count == G_STATUS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_update <= 1'b0;
            status_line_count <= 16'd0;
            status_lane <= 2'd0;
            status_near <= 3'd0;
            status_level <= 20'd0;
            status_running <= 1'b0;
        end else begin
            status_update <= line_status | (running_next != status_running);
            status_running <= running_next;
            if (line_status) begin
                status_line_count <= status_line_count + 16'd1;
                status_lane <= line_lane;
                status_near <= line_near;
                status_level <= level;
            end
        end
    end

endmodule
