`timescale 1ns/1ps
// Scan shift testbench of the nlc_coder or nlc_coder_l3 netlist, driven by scripts/scan_flush
module nlc_scan_flush_tb;

  // One 25 MHz test clock on all three clock ports
  reg test_clock = 1'b0;
  always #20 test_clock = ~test_clock;

  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire pix_ready;
  wire dl_valid;
  wire [31:0] dl_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire sts_irq;

  // Shift mode, resets released, functional inputs quiet
`ifdef NLC_CODER_L3
  nlc_coder_l3 dut (
`else
  nlc_coder dut (
`endif
    .clk_core(test_clock), .rst_core_n(1'b1),
    .pix_valid(1'b0), .pix_data(12'd0), .pix_eol(1'b0), .pix_eof(1'b0),
    .pix_ready(pix_ready),
    .clk_dl(test_clock), .rst_dl_n(1'b1),
    .dl_valid(dl_valid), .dl_data(dl_data), .dl_ready(1'b0),
    .clk_fabric(test_clock), .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0), .ahb_hsize(3'd2), .ahb_hwdata(32'd0),
    .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .sts_irq(sts_irq),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Stimulus, one line of scan_in bits for each clock
  integer cycles;
  integer cycle;
  string stream_file;
  reg [7:0] stream [0:65535];

  // scan_in changes 10 ns after a rising edge and scan_out is sampled
  // 10 ns later, so the value printed for a clock is what the chains show
  // after that many edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stream=%s", stream_file)) begin
      $display("SCAN_TB ERROR: +cycles and +stream are needed");
      $finish;
    end
    if (cycles > 65535) begin
      $display("SCAN_TB ERROR: %0d clocks is more than the stream holds", cycles);
      $finish;
    end
    $readmemb(stream_file, stream);
    scan_in = stream[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #10;
      $display("SCAN_TB %0d %b", cycle, scan_out);
      @(posedge test_clock);
      #10;
      scan_in = stream[cycle + 1];
    end
    $display("SCAN_TB DONE");
    $finish;
  end

endmodule
