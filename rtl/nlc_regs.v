// AHB-Lite register slave on clk_fabric and its two crossings to clk_core.
// Settings go to the core by a four-phase handshake on a shadow set that
// stays still until the core has acknowledged it. After a core reset the core
// asks for a set again and the slave resends the last applied one. Status
// comes back by the same handshake on a hold set, with the events seen since
// the previous transfer, so no event pulse is lost.

module nlc_regs (
    // AHB-Lite, clk_fabric
    input             clk_fabric,
    input             ahb_hresetn,
    input             ahb_hsel,
    input      [11:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output            ahb_hreadyout,
    output            ahb_hresp,
    output     [31:0] ahb_hrdata,
    output            sts_irq,

    // core side, clk_core
    input             clk_core,
    input             rst_core_n,
    input             scan_en,
    output reg        settings_valid,
    output reg        set_enable,
    output reg [8:0]  set_bounds,
    output reg [11:0] set_budget,
    output reg [19:0] set_threshold,
    output reg [9:0]  set_restart,
    input             status_update,
    input      [15:0] status_line_count,
    input      [1:0]  status_lane,
    input      [2:0]  status_near,
    input      [19:0] status_level,
    input             status_running,
    input             event_marker,
    input             event_loss
);

    localparam [31:0] IDENTIFIER = 32'h4e4c4301;

    localparam [3:0] ID = 4'd0;
    localparam [3:0] CTRL = 4'd1;
    localparam [3:0] BOUNDS = 4'd2;
    localparam [3:0] BUDGET = 4'd3;
    localparam [3:0] THRESHOLD = 4'd4;
    localparam [3:0] RESTART = 4'd5;
    localparam [3:0] STATUS = 4'd6;
    localparam [3:0] LINE_COUNT = 4'd7;
    localparam [3:0] LEVEL = 4'd8;
    localparam [3:0] IRQ_ENABLE = 4'd9;

    // handshake levels, one on each side of a crossing
    reg settings_ack;
    reg core_wants;
    reg status_ack;

    // AHB-Lite slave

    wire       address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire       access_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & (ahb_haddr[11:2] <= 10'd9);
    wire       error_start = address_phase & ~access_ok;

    reg        data_write;
    reg  [3:0] data_index;
    reg        ready_out;
    reg        response_error;

    // data phase
    always @(posedge clk_fabric or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            data_write <= 1'b0;
            data_index <= ID;
        end else if (ahb_hready) begin
            data_write <= address_phase & access_ok & ahb_hwrite;
            data_index <= ahb_haddr[5:2];
        end
    end

    // two-cycle ERROR response
    always @(posedge clk_fabric or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            ready_out <= 1'b1;
            response_error <= 1'b0;
        end else if (!ready_out) begin
            ready_out <= 1'b1;
            response_error <= 1'b1;
        end else begin
            ready_out <= ~error_start;
            response_error <= error_start;
        end
    end

    assign ahb_hreadyout = ready_out;
    assign ahb_hresp = response_error;

    wire write_enable = data_write & ahb_hready;
    wire write_ctrl = write_enable & (data_index == CTRL);
    wire write_bounds = write_enable & (data_index == BOUNDS);
    wire write_budget = write_enable & (data_index == BUDGET);
    wire write_threshold = write_enable & (data_index == THRESHOLD);
    wire write_restart = write_enable & (data_index == RESTART);
    wire write_status = write_enable & (data_index == STATUS);
    wire write_irq = write_enable & (data_index == IRQ_ENABLE);

    // setting registers

    reg        enable;
    reg  [8:0] bounds;
    reg [11:0] budget;
    reg [19:0] threshold;
    reg  [9:0] restart;
    reg  [2:0] irq_enable;

    always @(posedge clk_fabric or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            enable <= 1'b0;
            bounds <= 9'o420;
            budget <= 12'h400;
            threshold <= 20'h02000;
            restart <= 10'h010;
            irq_enable <= 3'd0;
        end else begin
            if (write_ctrl) begin
                enable <= ahb_hwdata[0];
            end
            if (write_bounds) begin
                bounds <= {ahb_hwdata[10:8], ahb_hwdata[6:4], ahb_hwdata[2:0]};
            end
            if (write_budget) begin
                budget <= ahb_hwdata[11:0];
            end
            if (write_threshold) begin
                threshold <= ahb_hwdata[19:0];
            end
            if (write_restart) begin
                restart <= ahb_hwdata[9:0];
            end
            if (write_irq) begin
                irq_enable <= ahb_hwdata[2:0];
            end
        end
    end

    // settings crossing, fabric side

    reg         settings_request;
    reg         ever_applied;
    wire        settings_ack_sync;
    wire        core_wants_sync;
    wire        settings_busy = settings_request | settings_ack_sync;
    wire        apply = write_ctrl & ahb_hwdata[1] & ~settings_busy;
    wire        resend = core_wants_sync & ever_applied & ~settings_busy;
    wire        settings_taken = settings_request & settings_ack_sync;

    always @(posedge clk_fabric or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            settings_request <= 1'b0;
            ever_applied <= 1'b0;
        end else begin
            settings_request <= apply | resend | (settings_request & ~settings_ack_sync);
            ever_applied <= ever_applied | apply;
        end
    end

    // The shadow set has no reset and changes only on APPLY, so it always
    // holds the last applied set for a resend.
    reg         shadow_enable;
    reg  [8:0]  shadow_bounds;
    reg  [11:0] shadow_budget;
    reg  [19:0] shadow_threshold;
    reg  [9:0]  shadow_restart;
    wire        shadow_clk;

    nlc_clock_gate shadow_gate (
        .clk         (clk_fabric),
        .enable      (apply),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow_enable <= ahb_hwdata[0];
        shadow_bounds <= bounds;
        shadow_budget <= budget;
        shadow_threshold <= threshold;
        shadow_restart <= restart;
    end

    nlc_sync settings_ack_crossing (
        .clk     (clk_fabric),
        .reset_n (ahb_hresetn),
        .d       (settings_ack),
        .q       (settings_ack_sync)
    );

    nlc_sync core_wants_crossing (
        .clk     (clk_fabric),
        .reset_n (ahb_hresetn),
        .d       (core_wants),
        .q       (core_wants_sync)
    );

    // settings crossing, core side

    wire settings_request_sync;
    wire settings_capture = settings_request_sync & ~settings_ack;
    wire held_clk;

    nlc_sync settings_request_crossing (
        .clk     (clk_core),
        .reset_n (rst_core_n),
        .d       (settings_request),
        .q       (settings_request_sync)
    );

    // A core reset asks the registers for the set again.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            settings_ack <= 1'b0;
            core_wants <= 1'b1;
            settings_valid <= 1'b0;
        end else begin
            settings_ack <= settings_request_sync;
            core_wants <= core_wants & ~settings_capture;
            settings_valid <= settings_capture;
        end
    end

    // Gates in front of registers with an asynchronous reset also open
    // during reset. A simulator gives no reset edge when reset is low from
    // time zero, so a register whose clock stays stopped would keep its
    // start value.
    nlc_clock_gate held_gate (
        .clk         (clk_core),
        .enable      (settings_capture | ~rst_core_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            set_enable <= 1'b0;
            set_bounds <= 9'd0;
            set_budget <= 12'd0;
            set_threshold <= 20'd0;
            set_restart <= 10'd0;
        end else begin
            set_enable <= shadow_enable;
            set_bounds <= shadow_bounds;
            set_budget <= shadow_budget;
            set_threshold <= shadow_threshold;
            set_restart <= shadow_restart;
        end
    end

    // status crossing, core side

    reg  [15:0] latest_line_count;
    reg  [1:0]  latest_lane;
    reg  [2:0]  latest_near;
    reg  [19:0] latest_level;
    reg         latest_running;
    reg         status_pending;
    reg         marker_pending;
    reg         loss_pending;
    reg         status_request;
    wire        status_ack_sync;
    wire        status_busy = status_request | status_ack_sync;
    wire        status_send = ~status_busy & (status_pending | marker_pending | loss_pending);
    wire        latest_clk;

    nlc_clock_gate latest_gate (
        .clk         (clk_core),
        .enable      (status_update | ~rst_core_n),
        .test_enable (scan_en),
        .gated_clk   (latest_clk)
    );

    always @(posedge latest_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            latest_line_count <= 16'd0;
            latest_lane <= 2'd0;
            latest_near <= 3'd0;
            latest_level <= 20'd0;
            latest_running <= 1'b0;
        end else begin
            latest_line_count <= status_line_count;
            latest_lane <= status_lane;
            latest_near <= status_near;
            latest_level <= status_level;
            latest_running <= status_running;
        end
    end

    // A core reset sends one transfer, so the registers see the cleared
    // line count and RUNNING low. It carries no event.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            status_pending <= 1'b1;
            marker_pending <= 1'b0;
            loss_pending <= 1'b0;
            status_request <= 1'b0;
        end else begin
            status_pending <= status_update | (status_pending & ~status_send);
            marker_pending <= event_marker | (marker_pending & ~status_send);
            loss_pending <= event_loss | (loss_pending & ~status_send);
            status_request <= status_send | (status_request & ~status_ack_sync);
        end
    end

    // The hold set has no reset and changes only when a transfer starts.
    reg  [15:0] hold_line_count;
    reg  [1:0]  hold_lane;
    reg  [2:0]  hold_near;
    reg  [19:0] hold_level;
    reg         hold_running;
    reg         hold_marker;
    reg         hold_loss;
    wire        hold_clk;

    nlc_clock_gate hold_gate (
        .clk         (clk_core),
        .enable      (status_send),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_line_count <= latest_line_count;
        hold_lane <= latest_lane;
        hold_near <= latest_near;
        hold_level <= latest_level;
        hold_running <= latest_running;
        hold_marker <= marker_pending;
        hold_loss <= loss_pending;
    end

    nlc_sync status_ack_crossing (
        .clk     (clk_core),
        .reset_n (rst_core_n),
        .d       (status_ack),
        .q       (status_ack_sync)
    );

    // status crossing, fabric side

    wire status_request_sync;
    wire status_capture = status_request_sync & ~status_ack;
    wire report_clk;

    nlc_sync status_request_crossing (
        .clk     (clk_fabric),
        .reset_n (ahb_hresetn),
        .d       (status_request),
        .q       (status_request_sync)
    );

    always @(posedge clk_fabric or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_request_sync;
        end
    end

    reg  [15:0] line_count;
    reg  [1:0]  line_lane;
    reg  [2:0]  line_near;
    reg  [19:0] level;
    reg         running;

    nlc_clock_gate report_gate (
        .clk         (clk_fabric),
        .enable      (status_capture | ~ahb_hresetn),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    always @(posedge report_clk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            line_count <= 16'd0;
            line_lane <= 2'd0;
            line_near <= 3'd0;
            level <= 20'd0;
            running <= 1'b0;
        end else begin
            line_count <= hold_line_count;
            line_lane <= hold_lane;
            line_near <= hold_near;
            level <= hold_level;
            running <= hold_running;
        end
    end

    // STATUS and interrupt

    // An event in the cycle of a write-1-to-clear wins.
    reg  [2:0] status;
    reg        irq;
    wire [2:0] status_clear = write_status ? ahb_hwdata[2:0] : 3'd0;
    wire [2:0] status_event = {settings_taken, status_capture & hold_loss, status_capture & hold_marker};
    wire [2:0] status_next = (status & ~status_clear) | status_event;
    wire [2:0] irq_enable_next = write_irq ? ahb_hwdata[2:0] : irq_enable;

    always @(posedge clk_fabric or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            status <= 3'd0;
            irq <= 1'b0;
        end else begin
            status <= status_next;
            irq <= |(status_next & irq_enable_next);
        end
    end

    assign sts_irq = irq;

    // read data

    reg [31:0] read_word;

    always @(*) begin
        case (data_index)
            ID:         read_word = IDENTIFIER;
            CTRL:       read_word = {30'd0, settings_busy, enable};
            BOUNDS:     read_word = {21'd0, bounds[8:6], 1'b0, bounds[5:3], 1'b0, bounds[2:0]};
            BUDGET:     read_word = {20'd0, budget};
            THRESHOLD:  read_word = {12'd0, threshold};
            RESTART:    read_word = {22'd0, restart};
            STATUS:     read_word = {23'd0, running, 5'd0, status};
            LINE_COUNT: read_word = {9'd0, line_near, 2'd0, line_lane, line_count};
            LEVEL:      read_word = {12'd0, level};
            IRQ_ENABLE: read_word = {29'd0, irq_enable};
            default:    read_word = 32'd0;
        endcase
    end

    assign ahb_hrdata = read_word;

endmodule
