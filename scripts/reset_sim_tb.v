`timescale 1ns/1ps
// Four-state reset test of nlc_coder (NLC_CODER_L3: nlc_coder_l3): no control output may be unknown after a reset
module nlc_reset_tb;

  // Clocks
  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg clk_dl = 1'b0;
  always #4.854 clk_core = ~clk_core;
  always #10.0 clk_fabric = ~clk_fabric;
  always #6.25 clk_dl = ~clk_dl;

  // Ports
  reg rst_core_n = 1'b1;
  reg rst_dl_n = 1'b1;
  reg ahb_hresetn = 1'b1;
  reg pix_valid = 1'b0;
  reg [11:0] pix_data = 12'bx;
  reg pix_eol = 1'b0;
  reg pix_eof = 1'b0;
  wire pix_ready;
  wire dl_valid;
  wire [31:0] dl_data;
  reg dl_ready = 1'b1;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'bx;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'bx;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire sts_irq;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

`ifdef NLC_CODER_L3
  nlc_coder_l3 dut (
`else
  nlc_coder dut (
`endif
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .pix_valid(pix_valid), .pix_data(pix_data), .pix_eol(pix_eol), .pix_eof(pix_eof),
    .pix_ready(pix_ready),
    .clk_dl(clk_dl), .rst_dl_n(rst_dl_n),
    .dl_valid(dl_valid), .dl_data(dl_data), .dl_ready(dl_ready),
    .clk_fabric(clk_fabric), .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .sts_irq(sts_irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Unknown checks, one enable for each clock's outputs
  reg check_core = 1'b0;
  reg check_dl = 1'b0;
  reg check_fabric = 1'b0;
  integer checks = 0;
  integer errors = 0;
  reg [8*40-1:0] phase = "power-up";
  reg [8*16-1:0] scenario = "sequence";
  reg source_on = 1'b0;
  integer sample = 0;
  integer accepted = 0;
  integer words = 0;

  task step(input [8*40-1:0] name);
    begin
      phase = name;
      $display("RESET_SIM STEP %0s at %0.3f ns: %0d samples taken, %0d words sent", name, $realtime, accepted, words);
    end
  endtask

  task unknown(input value, input [8*16-1:0] name);
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("RESET_SIM ERROR: %0s is %b at %0.3f ns (%0s)", name, value, $realtime, phase);
      end
    end
  endtask

  always @(negedge clk_core)
    if (check_core)
      unknown(pix_ready, "pix_ready");

  always @(negedge clk_dl)
    if (check_dl)
      unknown(dl_valid, "dl_valid");

  always @(negedge clk_fabric)
    if (check_fabric) begin
      unknown(ahb_hreadyout, "ahb_hreadyout");
      unknown(ahb_hresp, "ahb_hresp");
      unknown(sts_irq, "sts_irq");
    end

  // Pixel source: one-line frames of random samples, back to back

  always @(posedge clk_core) begin
    if (!pix_valid || pix_ready === 1'b1) begin
      if (pix_valid) begin
        accepted = accepted + 1;
        sample = (sample + 1) % 2048;
      end
      pix_valid <= source_on;
      pix_data <= source_on ? $random : 12'bx;
      pix_eol <= source_on && sample == 2047;
      pix_eof <= source_on && sample == 2047;
    end
  end

  // Downlink words seen
  always @(posedge clk_dl)
    if (dl_valid === 1'b1 && dl_ready)
      words = words + 1;

  // AHB-Lite master, one transfer at a time
  reg [31:0] read_data;

  task ahb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= write;
      ahb_haddr <= address;
      ahb_hsize <= 3'd2;
      @(posedge clk_fabric);
      while (ahb_hready !== 1'b1)
        @(posedge clk_fabric);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= 12'bx;
      ahb_hwdata <= write ? data : 32'bx;
      @(posedge clk_fabric);
      while (ahb_hready !== 1'b1)
        @(posedge clk_fabric);
      read_data = ahb_hrdata;
      ahb_hwdata <= 32'bx;
    end
  endtask

  task apply_settings;
    begin
      ahb_transfer(1'b1, 12'h008, 32'h0000_0310);
      ahb_transfer(1'b1, 12'h014, 32'h0000_0004);
      ahb_transfer(1'b1, 12'h024, 32'h0000_0007);
      ahb_transfer(1'b1, 12'h004, 32'h0000_0003);
    end
  endtask

  task wait_core(input integer cycles);
    integer count;
    begin
      count = 0;
      while (count < cycles) begin
        @(posedge clk_core);
        count = count + 1;
      end
    end
  endtask

  task fail(input [8*60-1:0] reason);
    begin
      $display("RESET_SIM ERROR: %0s at %0.3f ns", reason, $realtime);
      $display("RESET_SIM FAIL scenario=%0s checks=%0d unknown=%0d", scenario, checks, errors);
      $finish;
    end
  endtask

  task wait_ready(input integer cycles);
    integer count;
    begin
      count = 0;
      while (pix_ready !== 1'b1) begin
        @(posedge clk_core);
        count = count + 1;
        if (count > cycles)
          fail("pix_ready did not rise");
      end
    end
  endtask

  task wait_accepted(input integer target, input integer cycles);
    integer count;
    begin
      count = 0;
      while (accepted < target) begin
        @(posedge clk_core);
        count = count + 1;
        if (count > cycles)
          fail("the core stopped taking samples");
      end
    end
  endtask

  task wait_words(input integer target, input integer cycles);
    integer count;
    begin
      count = 0;
      while (words < target) begin
        @(posedge clk_dl);
        count = count + 1;
        if (count > cycles)
          fail("no downlink words");
      end
    end
  endtask

  task report;
    begin
      if (checks == 0)
        $display("RESET_SIM ERROR: nothing was checked");
      if (errors == 0 && checks > 0)
        $display("RESET_SIM PASS scenario=%0s checks=%0d", scenario, checks);
      else
        $display("RESET_SIM FAIL scenario=%0s checks=%0d unknown=%0d", scenario, checks, errors);
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog");
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "sequence";

    // Power-up with every register unknown
    repeat (5)
      @(posedge clk_fabric);
    #3.1;

    // One reset from power-up: only that reset's own outputs are judged, while it is held
    if (scenario == "core") begin
      step("rst_core_n alone from power-up");
      rst_core_n = 1'b0;
      repeat (3)
        @(posedge clk_fabric);
      check_core = 1'b1;
      check_dl = 1'b1;
      repeat (20)
        @(posedge clk_fabric);
      report;
    end
    if (scenario == "dl") begin
      step("rst_dl_n alone from power-up");
      rst_dl_n = 1'b0;
      repeat (3)
        @(posedge clk_fabric);
      check_dl = 1'b1;
      repeat (20)
        @(posedge clk_fabric);
      report;
    end
    if (scenario == "fabric") begin
      step("ahb_hresetn alone from power-up");
      ahb_hresetn = 1'b0;
      repeat (3)
        @(posedge clk_fabric);
      check_fabric = 1'b1;
      repeat (20)
        @(posedge clk_fabric);
      report;
    end
    if (scenario != "sequence")
      fail("unknown scenario");

    // All resets together from power-up, then every output is judged to the end
    step("all resets from power-up");
    rst_core_n = 1'b0;
    rst_dl_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (3)
      @(posedge clk_fabric);
    check_core = 1'b1;
    check_dl = 1'b1;
    check_fabric = 1'b1;
    repeat (8)
      @(posedge clk_fabric);
    #2.3;
    rst_core_n = 1'b1;
    #1.7;
    rst_dl_n = 1'b1;
    @(posedge clk_fabric);
    ahb_hresetn <= 1'b1;

    // Settings, then samples until a line is coded
    step("first settings");
    apply_settings;
    source_on = 1'b1;
    wait_ready(20000);
    step("first frames");
    wait_accepted(2048 + 1024, 40000);
    wait_words(4, 40000);

    // Core reset alone, in mid-line
    @(posedge clk_core);
    #2.1;
    step("rst_core_n alone in mid-line");
    rst_core_n = 1'b0;
    wait_core(6);
    #1.3;
    rst_core_n = 1'b1;
    step("after rst_core_n");
    wait_ready(20000);
    wait_accepted(accepted + 2048 + 1024, 40000);
    wait_words(words + 4, 40000);

    // Downlink reset alone, while words leave
    @(posedge clk_dl);
    #3.0;
    step("rst_dl_n alone with words leaving");
    rst_dl_n = 1'b0;
    repeat (6)
      @(posedge clk_dl);
    #0.9;
    rst_dl_n = 1'b1;
    step("after rst_dl_n");
    wait_core(3000);

    // Fabric reset alone, in the data phase of a read
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'h018;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'bx;
    #4.0;
    step("ahb_hresetn alone in a read");
    ahb_hresetn = 1'b0;
    repeat (4)
      @(posedge clk_fabric);
    ahb_hresetn <= 1'b1;
    step("after ahb_hresetn");
    ahb_transfer(1'b1, 12'h024, 32'h0000_0005);
    ahb_transfer(1'b0, 12'h024, 32'h0);
    if (read_data !== 32'h0000_0005)
      $display("RESET_SIM NOTE: IRQ_ENABLE written in the first cycle after ahb_hresetn reads %h", read_data);
    wait_core(1000);

    // All resets together, in mid-traffic
    @(posedge clk_core);
    #1.1;
    step("all resets in mid-traffic");
    rst_core_n = 1'b0;
    rst_dl_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6)
      @(posedge clk_fabric);
    rst_core_n = 1'b1;
    rst_dl_n = 1'b1;
    @(posedge clk_fabric);
    ahb_hresetn <= 1'b1;
    step("after all resets");
    apply_settings;
    wait_ready(20000);
    wait_core(1000);
    report;
  end

endmodule
