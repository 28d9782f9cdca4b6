// Seine-NLC near-lossless coder, three-lane derivative.

module nlc_coder_l3 (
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

    nlc_coder #(
        .LANES (3)
    ) core (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_eol       (pix_eol),
        .pix_eof       (pix_eof),
        .pix_ready     (pix_ready),
        .clk_dl        (clk_dl),
        .rst_dl_n      (rst_dl_n),
        .dl_valid      (dl_valid),
        .dl_data       (dl_data),
        .dl_ready      (dl_ready),
        .clk_fabric    (clk_fabric),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .sts_irq       (sts_irq),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
