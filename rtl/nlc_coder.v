// Seine-NLC near-lossless coder, top level.

module nlc_coder #(
    parameter LANES = 2
) (
    // pixel port
    input         clk_core,
    input         rst_core_n,
    input         pix_valid,
    input  [11:0] pix_data,
    input         pix_eol,
    input         pix_eof,
    output        pix_ready,

    // downlink port
    input         clk_dl,
    input         rst_dl_n,
    output        dl_valid,
    output [31:0] dl_data,
    input         dl_ready,

    // AHB-Lite slave and status
    input         clk_fabric,
    input         ahb_hresetn,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output        ahb_hresp,
    output [31:0] ahb_hrdata,
    output        sts_irq,

    // scan, stitched after placement
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // core reset
    wire rst_n;

    nlc_reset_sync core_reset (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_n)
    );

    // settings and status
    wire        settings_valid;
    wire        set_enable;
    wire [8:0]  set_bounds;
    wire [11:0] set_budget;
    wire [19:0] set_threshold;
    wire [9:0]  set_restart;
    wire        status_update;
    wire [15:0] status_line_count;
    wire [1:0]  status_lane;
    wire [2:0]  status_near;
    wire [19:0] status_level;
    wire        status_running;
    wire        event_marker;
    wire        event_loss;

    // control between the core units
    wire [8:0]  active_bounds;
    wire [11:0] active_budget;
    wire [19:0] active_threshold;
    wire [1:0]  phase;
    wire        enter_valid;
    wire [1:0]  enter_band;
    wire [8:0]  enter_pixel;
    wire [11:0] enter_data;
    wire        buffer_swap;
    wire        prefetch_start;
    wire        prefetch_ready;
    wire        write_idle;
    wire        commit_start;
    wire        commit_init;
    wire [8:0]  commit_bounds;
    wire        commit_done;
    wire        rate_update;
    wire        rate_choose;
    wire        rate_frame;
    wire        sizes_ready;
    wire [1:0]  line_lane;
    wire [2:0]  line_near;
    wire [19:0] level;

    // packer
    wire        line_start;
    wire [15:0] line_number;
    wire        frame_start;
    wire        restart;
    wire        admit;
    wire        code_valid;
    wire [1:0]  code_band;
    wire [5:0]  code_length;
    wire [47:0] code_bits;
    wire        line_end;
    wire        fifo_write;
    wire [31:0] fifo_data;
    wire        fifo_full;
    wire        fifo_flush;

    // lane broadcast
    wire        in_valid;
    wire [1:0]  in_band;
    wire [11:0] in_x;
    wire [11:0] in_b;
    wire [11:0] in_c;
    wire [11:0] in_d;
    wire        in_first;
    wire        in_last;

    // per-lane buses
    wire                run_index_load;
    wire [19:0]         run_index_in;
    wire [20*LANES-1:0] run_index_out;
    wire [LANES-1:0]    bank_override;
    wire [LANES-1:0]    bank_e_enable;
    wire [LANES-1:0]    bank_e_write;
    wire [10*LANES-1:0] bank_e_address;
    wire [64*LANES-1:0] bank_e_write_data;
    wire [LANES-1:0]    bank_o_enable;
    wire [LANES-1:0]    bank_o_write;
    wire [10*LANES-1:0] bank_o_address;
    wire [64*LANES-1:0] bank_o_write_data;
    wire [64*LANES-1:0] bank_e_data;
    wire [64*LANES-1:0] bank_o_data;
    wire [LANES-1:0]    recon_valid;
    wire [2*LANES-1:0]  recon_band;
    wire [12*LANES-1:0] recon_value;
    wire [LANES-1:0]    recon_last;
    wire [LANES-1:0]    lane_code_valid;
    wire [2*LANES-1:0]  lane_code_band;
    wire [6*LANES-1:0]  lane_code_length;
    wire [48*LANES-1:0] lane_code_bits;
    wire [LANES-1:0]    lane_code_last;
    wire [LANES-1:0]    size_valid;
    wire [12*LANES-1:0] size_words;

    nlc_input input_stage (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .pix_valid         (pix_valid),
        .pix_data          (pix_data),
        .pix_eol           (pix_eol),
        .pix_eof           (pix_eof),
        .pix_ready         (pix_ready),
        .admit             (admit),
        .line_start        (line_start),
        .line_number       (line_number),
        .frame_start       (frame_start),
        .restart           (restart),
        .settings_valid    (settings_valid),
        .set_enable        (set_enable),
        .set_bounds        (set_bounds),
        .set_budget        (set_budget),
        .set_threshold     (set_threshold),
        .set_restart       (set_restart),
        .active_bounds     (active_bounds),
        .active_budget     (active_budget),
        .active_threshold  (active_threshold),
        .phase             (phase),
        .enter_valid       (enter_valid),
        .enter_band        (enter_band),
        .enter_pixel       (enter_pixel),
        .enter_data        (enter_data),
        .buffer_swap       (buffer_swap),
        .prefetch_start    (prefetch_start),
        .prefetch_ready    (prefetch_ready),
        .write_idle        (write_idle),
        .commit_start      (commit_start),
        .commit_init       (commit_init),
        .commit_bounds     (commit_bounds),
        .commit_done       (commit_done),
        .rate_update       (rate_update),
        .rate_choose       (rate_choose),
        .rate_frame        (rate_frame),
        .sizes_ready       (sizes_ready),
        .line_lane         (line_lane),
        .line_near         (line_near),
        .level             (level),
        .status_update     (status_update),
        .status_line_count (status_line_count),
        .status_lane       (status_lane),
        .status_near       (status_near),
        .status_level      (status_level),
        .status_running    (status_running),
        .event_marker      (event_marker)
    );

    nlc_linebuf #(
        .LANES (LANES)
    ) line_buffer (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .enter_valid    (enter_valid),
        .enter_band     (enter_band),
        .enter_pixel    (enter_pixel),
        .enter_data     (enter_data),
        .line_restart   (restart),
        .buffer_swap    (buffer_swap),
        .swap_lane      (line_lane),
        .prefetch_start (prefetch_start),
        .prefetch_ready (prefetch_ready),
        .write_idle     (write_idle),
        .recon_valid    (recon_valid),
        .recon_band     (recon_band),
        .recon_value    (recon_value),
        .recon_last     (recon_last),
        .in_valid       (in_valid),
        .in_band        (in_band),
        .in_x           (in_x),
        .in_b           (in_b),
        .in_c           (in_c),
        .in_d           (in_d),
        .in_first       (in_first),
        .in_last        (in_last)
    );

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            nlc_lane #(
                .LANE (k)
            ) coder (
                .clk               (clk_core),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .near              (active_bounds[3*k +: 3]),
                .in_valid          (in_valid),
                .in_band           (in_band),
                .in_x              (in_x),
                .in_b              (in_b),
                .in_c              (in_c),
                .in_d              (in_d),
                .in_first          (in_first),
                .in_last           (in_last),
                .run_index_load    (run_index_load),
                .run_index_in      (run_index_in),
                .run_index_out     (run_index_out[20*k +: 20]),
                .bank_override     (bank_override[k]),
                .bank_e_enable     (bank_e_enable[k]),
                .bank_e_write      (bank_e_write[k]),
                .bank_e_address    (bank_e_address[10*k +: 10]),
                .bank_e_write_data (bank_e_write_data[64*k +: 64]),
                .bank_o_enable     (bank_o_enable[k]),
                .bank_o_write      (bank_o_write[k]),
                .bank_o_address    (bank_o_address[10*k +: 10]),
                .bank_o_write_data (bank_o_write_data[64*k +: 64]),
                .bank_e_data       (bank_e_data[64*k +: 64]),
                .bank_o_data       (bank_o_data[64*k +: 64]),
                .recon_valid       (recon_valid[k]),
                .recon_band        (recon_band[2*k +: 2]),
                .recon_value       (recon_value[12*k +: 12]),
                .recon_last        (recon_last[k]),
                .code_valid        (lane_code_valid[k]),
                .code_band         (lane_code_band[2*k +: 2]),
                .code_length       (lane_code_length[6*k +: 6]),
                .code_bits         (lane_code_bits[48*k +: 48]),
                .code_last         (lane_code_last[k]),
                .size_valid        (size_valid[k]),
                .size_words        (size_words[12*k +: 12])
            );
        end
    endgenerate

    nlc_commit #(
        .LANES (LANES)
    ) commit (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .start             (commit_start),
        .init              (commit_init),
        .source            (line_lane),
        .bounds            (commit_bounds[3*LANES-1:0]),
        .done              (commit_done),
        .bank_override     (bank_override),
        .bank_e_enable     (bank_e_enable),
        .bank_e_write      (bank_e_write),
        .bank_e_address    (bank_e_address),
        .bank_e_write_data (bank_e_write_data),
        .bank_o_enable     (bank_o_enable),
        .bank_o_write      (bank_o_write),
        .bank_o_address    (bank_o_address),
        .bank_o_write_data (bank_o_write_data),
        .bank_e_data       (bank_e_data),
        .bank_o_data       (bank_o_data),
        .run_index_load    (run_index_load),
        .run_index_in      (run_index_in),
        .run_index_out     (run_index_out)
    );

    nlc_rate #(
        .LANES (LANES)
    ) rate (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .size_valid  (size_valid),
        .size_words  (size_words),
        .sizes_ready (sizes_ready),
        .update      (rate_update),
        .choose      (rate_choose),
        .frame       (rate_frame),
        .bounds      (active_bounds[3*LANES-1:0]),
        .budget      (active_budget),
        .threshold   (active_threshold),
        .lane        (line_lane),
        .near        (line_near),
        .level       (level),
        .code_valid  (lane_code_valid),
        .code_band   (lane_code_band),
        .code_length (lane_code_length),
        .code_bits   (lane_code_bits),
        .code_last   (lane_code_last),
        .out_valid   (code_valid),
        .out_band    (code_band),
        .out_length  (code_length),
        .out_bits    (code_bits),
        .line_end    (line_end)
    );

    nlc_packer packer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .line_start  (line_start),
        .line_number (line_number),
        .frame_start (frame_start),
        .restart     (restart),
        .near        (line_near),
        .lane        (line_lane),
        .code_valid  (code_valid),
        .code_band   (code_band),
        .code_length (code_length),
        .code_bits   (code_bits),
        .line_end    (line_end),
        .admit       (admit),
        .event_loss  (event_loss),
        .fifo_write  (fifo_write),
        .fifo_data   (fifo_data),
        .fifo_full   (fifo_full),
        .fifo_flush  (fifo_flush)
    );

    nlc_outfifo output_fifo (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_dl     (clk_dl),
        .rst_dl_n   (rst_dl_n),
        .scan_mode  (scan_mode),
        .write      (fifo_write),
        .write_data (fifo_data),
        .full       (fifo_full),
        .flush      (fifo_flush),
        .dl_valid   (dl_valid),
        .dl_data    (dl_data),
        .dl_ready   (dl_ready)
    );

    nlc_regs registers (
        .clk_fabric        (clk_fabric),
        .ahb_hresetn       (ahb_hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .sts_irq           (sts_irq),
        .clk_core          (clk_core),
        .rst_core_n        (rst_n),
        .scan_en           (scan_en),
        .settings_valid    (settings_valid),
        .set_enable        (set_enable),
        .set_bounds        (set_bounds),
        .set_budget        (set_budget),
        .set_threshold     (set_threshold),
        .set_restart       (set_restart),
        .status_update     (status_update),
        .status_line_count (status_line_count),
        .status_lane       (status_lane),
        .status_near       (status_near),
        .status_level      (status_level),
        .status_running    (status_running),
        .event_marker      (event_marker),
        .event_loss        (event_loss)
    );

endmodule
