`timescale 1ns / 1ps

// Self-checking top-level testbench of nlc_coder, driven by tests/cases/<test>.hex
// (NLC_CODER_L3: nlc_coder_l3, driven by tests/cases/l3/<test>.hex)
module nlc_coder_tb;

`ifdef NLC_CODER_L3
  localparam string CASE_FOLDER = "tests/cases/l3/";
  localparam string GENERATOR = "tests/gen_cases.py --lanes 3";
`else
  localparam string CASE_FOLDER = "tests/cases/";
  localparam string GENERATOR = "tests/gen_cases.py";
`endif

  localparam int VECTOR_WORDS = 1 << 17;
  localparam int HEADER_WORDS = 16;
  localparam logic [31:0] MAGIC = 32'h4E4C4356;
  localparam logic [31:0] END_MARK = 32'hB1B3BCA9;

  // event types and flags, as tests/gen_cases.py writes them
  localparam int EVENT_APPLY = 1;
  localparam int EVENT_CORE_RESET = 2;
  localparam int EVENT_DL_RESET = 3;
  localparam int EVENT_AHB_RESET = 4;
  localparam int EVENT_STATUS = 5;
  localparam int EVENT_IDLE = 6;
  localparam int EVENT_LINES = 7;
  localparam int EVENT_DL_CLOCK_STOP = 8;
  localparam int EVENT_WAIT = 9;
  localparam int EVENT_CORE_RESET_ON = 12;
  localparam int EVENT_CORE_RESET_OFF = 13;
  localparam int EVENT_DL_RESET_ON = 14;
  localparam int EVENT_DL_RESET_OFF = 15;
  localparam int EVENT_DL_CLOCK_HOLD = 16;
  localparam int EVENT_DL_PERIOD = 17;
  localparam int EVENT_WORDS = 18;

  localparam int FLAG_STALLS_ALLOWED = 1;
  localparam int FLAG_DL_THROTTLE = 2;
  localparam int FLAG_DL_RANDOM = 4;
  localparam int FLAG_REGISTER_TEST = 8;
  localparam int FLAG_THROUGHPUT = 16;
  localparam int FLAG_BACKPRESSURE = 32;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BOUNDS = 12'h008;
  localparam logic [11:0] REG_BUDGET = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_RESTART = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_LINE_COUNT = 12'h01C;
  localparam logic [11:0] REG_LEVEL = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;

  localparam int LINE_PERIOD = 2816;
  // The earliest pix_ready after rst_core_n rises, reached when the
  // registers' resend is already waiting as the reset ends: the reset and
  // settings request synchronizers, the capture of the set, then INIT.
  localparam int INIT_CYCLES = 746;
  localparam int DL_SYNC_CYCLES = 3;
  // First dl_valid after clk_dl restarts on a full FIFO: the reset and
  // pointer synchronizers, the empty flag, the macro read, the data register
  // and the output stage.
  localparam int DL_RESTART_CYCLES = 8;
  localparam int SETTLE_CYCLES = 3000;
  localparam int STALL_LIMIT = 30000;
  localparam int HOLD_SEARCH_CYCLES = 200000;

  // Inputs change this long after the clock edge, never on it, so neither
  // the RTL nor a zero-delay netlist can race the bench.
  localparam realtime DRIVE = 0.5;

  // Clocks, with unrelated phases

  real core_period = 9.708;
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic clk_dl = 0;
  realtime core_edge = 0;
  realtime dl_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.708;
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #7.1;
    forever #10.0 clk_fabric = ~clk_fabric;
  end

  // clk_dl stops low while dl_clock_on is 0, and high while dl_hold_high is 1
  bit dl_clock_on = 1;
  bit dl_hold_high = 0;
  realtime dl_half_period = 6.25;

  initial begin
    #4.4;
    forever begin
      #(dl_half_period);
      if ((dl_clock_on || clk_dl) && !(dl_hold_high && clk_dl))
        clk_dl = ~clk_dl;
    end
  end

  bit checks_armed = 0;

  always @(posedge clk_core or negedge clk_core) core_edge = $realtime;
  always @(posedge clk_dl or negedge clk_dl) dl_edge = $realtime;

  // Design

  logic rst_core_n = 1;
  logic rst_dl_n = 1;
  logic ahb_hresetn = 1;
  logic pix_valid = 0;
  logic [11:0] pix_data = 0;
  logic pix_eol = 0;
  logic pix_eof = 0;
  wire pix_ready;
  wire dl_valid;
  wire [31:0] dl_data;
  logic dl_ready = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire sts_irq;
  wire [7:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

`ifdef NLC_CODER_L3
  nlc_coder_l3 dut (
`else
  nlc_coder dut (
`endif
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .pix_valid(pix_valid),
      .pix_data(pix_data),
      .pix_eol(pix_eol),
      .pix_eof(pix_eof),
      .pix_ready(pix_ready),
      .clk_dl(clk_dl),
      .rst_dl_n(rst_dl_n),
      .dl_valid(dl_valid),
      .dl_data(dl_data),
      .dl_ready(dl_ready),
      .clk_fabric(clk_fabric),
      .ahb_hresetn(ahb_hresetn),
      .ahb_hsel(ahb_hsel),
      .ahb_haddr(ahb_haddr),
      .ahb_htrans(ahb_htrans),
      .ahb_hwrite(ahb_hwrite),
      .ahb_hsize(ahb_hsize),
      .ahb_hwdata(ahb_hwdata),
      .ahb_hready(ahb_hready),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp(ahb_hresp),
      .ahb_hrdata(ahb_hrdata),
      .sts_irq(sts_irq),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(8'h00),
      .scan_out(scan_out)
  );

  int ahb_violations;
  int ahb_transfers;
  int ahb_errors;

  nlc_ahb_monitor ahb_monitor (
      .clk(clk_fabric),
      .armed(checks_armed),
      .hresetn(ahb_hresetn),
      .hsel(ahb_hsel),
      .haddr(ahb_haddr),
      .htrans(ahb_htrans),
      .hsize(ahb_hsize),
      .hready(ahb_hready),
      .hreadyout(ahb_hreadyout),
      .hresp(ahb_hresp),
      .violations(ahb_violations),
      .transfers(ahb_transfers),
      .errors(ahb_errors)
  );

  // Vectors

  logic [31:0] vectors[VECTOR_WORDS];
  string test_name = "";
  int sample_count;
  int word_count;
  int line_count;
  int set_count;
  int event_count;
  int flags;
  int set_base;
  int event_base;
  int line_base;
  int sample_base;
  int word_base;

  // Verdict

  bit finished = 0;

  task automatic fail(input string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %s (test %s, %0t)", text, test_name, $time);
      $finish(0);
    end
  endtask

  // Pixel source

  int sample_index = 0;
  int idle_count = 0;
  bit source_enable = 0;
  bit in_line = 0;
  longint core_cycle = 0;
  longint line_start_cycle = -1;
  longint max_line_cycles = 0;
  longint stall_cycles = 0;
  int since_core_release = 1 << 30;
  int quiet_cycles = 0;
  logic ready_sample = 0;
  logic core_reset_sample = 1;

  always @(negedge clk_core) begin
    ready_sample = pix_ready;
    core_reset_sample = rst_core_n;
  end

  function automatic logic [31:0] sample_word(input int index);
    return vectors[sample_base + index];
  endfunction

  always @(posedge clk_core) begin
    logic [31:0] word;
    logic drive;
    logic next_valid;
    logic [31:0] next_word;
    drive = 0;
    next_valid = 0;
    next_word = 0;
    core_cycle++;
    quiet_cycles++;

    // port rules around the core reset
    if (checks_armed) begin
      if (!core_reset_sample && ready_sample)
        fail("pix_ready high while rst_core_n is low");
      if (since_core_release < INIT_CYCLES) begin
        if (ready_sample && core_reset_sample)
          fail($sformatf("pix_ready high %0d cycles after rst_core_n rose", since_core_release));
        since_core_release++;
      end
    end

    if (pix_valid && ready_sample && rst_core_n) begin
      word = sample_word(sample_index);
      if (word[14]) begin
        if (line_start_cycle >= 0 && core_cycle - line_start_cycle > max_line_cycles)
          max_line_cycles = core_cycle - line_start_cycle;
        line_start_cycle = core_cycle;
        in_line = 1;
      end
      sample_index++;
      quiet_cycles = 0;
      if (sample_index < sample_count) begin
        word = sample_word(sample_index);
        if (word[14])
          in_line = 0;
        idle_count = int'(word[31:16]);
        drive = 1;
        next_valid = idle_count == 0;
        next_word = word;
      end else begin
        in_line = 0;
        drive = 1;
      end
    end else begin
      if (pix_valid && in_line && rst_core_n)
        stall_cycles++;
      if (!pix_valid && source_enable && sample_index < sample_count) begin
        if (idle_count > 0)
          idle_count--;
        if (idle_count == 0) begin
          drive = 1;
          next_valid = 1;
          next_word = sample_word(sample_index);
        end
      end
    end

    if (quiet_cycles > STALL_LIMIT)
      fail($sformatf("watchdog: no sample or word moved for %0d cycles (sample %0d of %0d, word %0d of %0d)",
                     STALL_LIMIT, sample_index, sample_count, word_index, word_count));

    if (drive) begin
      #(DRIVE);
      pix_valid = next_valid;
      if (next_valid) begin
        pix_data = next_word[11:0];
        pix_eol = next_word[12];
        pix_eof = next_word[13];
      end
    end
  end

  // Downlink sink and checker

  int word_index = 0;
  int words_compared = 0;
  int since_dl_release = 1 << 30;
  bit dl_pending = 0;
  logic [31:0] dl_pending_data;
  logic dl_valid_sample = 0;
  logic [31:0] dl_data_sample = 0;
  logic dl_reset_sample = 1;
  logic [31:0] ready_random = 32'h2545F491;
  int ready_segment = 0;
  int ready_mode = 2;
  int dl_streak = 0;
  int hold_streak = 0;
  bit hold_request = 0;

  always @(negedge clk_dl) begin
    dl_valid_sample = dl_valid;
    dl_data_sample = dl_data;
    dl_reset_sample = rst_dl_n && rst_core_n;
  end

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic mismatch(input logic [31:0] got, input logic [31:0] expected);
    int line;
    int start;
    logic [31:0] entry;
    line = -1;
    start = 0;
    for (int i = 0; i < line_count; i++) begin
      entry = vectors[line_base + 4 * i];
      if (int'(entry) <= word_index) begin
        line = i;
        start = int'(entry);
      end
    end
    fail($sformatf("dl word %0d is %08h, expected %08h: line %0d of the stream (header %08h, coded line %0d), word %0d of the line; see %s --explain %s %0d",
                   word_index, got, expected, line, vectors[line_base + 4 * line + 2],
                   vectors[line_base + 4 * line + 3], word_index - start, GENERATOR, test_name, word_index));
  endtask

  task automatic take_word(input logic [31:0] word);
    logic [31:0] expected;
    if (word_index >= word_count)
      fail($sformatf("extra dl word %08h after the %0d expected words", word, word_count));
    expected = vectors[word_base + word_index];
    if (word !== expected)
      mismatch(word, expected);
    word_index++;
    words_compared++;
    quiet_cycles = 0;
  endtask

  always @(posedge clk_dl) begin
    logic live;
    logic next_ready;
    live = rst_dl_n && rst_core_n && dl_reset_sample;

    if (checks_armed) begin
      if (!dl_reset_sample && dl_valid_sample)
        fail("dl_valid high while the downlink side is in reset");
      if (since_dl_release < DL_SYNC_CYCLES) begin
        if (dl_valid_sample && dl_reset_sample)
          fail($sformatf("dl_valid high %0d clk_dl cycles after rst_dl_n rose", since_dl_release));
        since_dl_release++;
      end
      if (dl_pending && live && (!dl_valid_sample || dl_data_sample !== dl_pending_data))
        fail($sformatf("dl_valid or dl_data changed before the word %08h was taken", dl_pending_data));
    end

    dl_pending = 0;
    if (dl_valid_sample && live) begin
      if (dl_ready)
        take_word(dl_data_sample);
      else begin
        dl_pending = 1;
        dl_pending_data = dl_data_sample;
      end
    end

    // The clock is held high right after this edge, before it can fall.
    if (dl_valid_sample && live && dl_ready)
      dl_streak++;
    else
      dl_streak = 0;
    if (hold_request && dl_streak >= hold_streak) begin
      dl_hold_high = 1;
      hold_request = 0;
    end

    // downlink readiness
    ready_random = next_random(ready_random);
    if ((flags & FLAG_DL_THROTTLE) != 0) begin
      if (ready_segment == 0) begin
        ready_mode = (ready_mode + 1 + int'(ready_random[1:0] == 0)) % 3;
        case (ready_mode)
          0: ready_segment = 1500 + int'(ready_random[23:12]);
          1: ready_segment = 500 + int'(ready_random[22:12]);
          default: ready_segment = 200 + int'(ready_random[21:12]);
        endcase
      end
      ready_segment--;
      case (ready_mode)
        0: next_ready = 0;
        1: next_ready = ready_random[31];
        default: next_ready = 1;
      endcase
    end else if ((flags & FLAG_DL_RANDOM) != 0) begin
      next_ready = ready_random[31:30] != 0;
    end else begin
      next_ready = 1;
    end
    #(DRIVE);
    dl_ready = next_ready;
  end

  // AHB-Lite master

  localparam int TRANSFER_SLOTS = 8;
  logic transfer_select[TRANSFER_SLOTS];
  logic [1:0] transfer_trans[TRANSFER_SLOTS];
  logic transfer_write[TRANSFER_SLOTS];
  logic [11:0] transfer_address[TRANSFER_SLOTS];
  logic [2:0] transfer_size[TRANSFER_SLOTS];
  logic [31:0] transfer_wdata[TRANSFER_SLOTS];
  logic [31:0] transfer_rdata[TRANSFER_SLOTS];
  logic transfer_error[TRANSFER_SLOTS];
  logic transfer_cancelled[TRANSFER_SLOTS];
  int transfer_total = 0;

  logic hready_sample = 1;
  logic hresp_sample = 0;
  logic [31:0] hrdata_sample = 0;
  logic irq_sample = 0;

  always @(negedge clk_fabric) begin
    hready_sample = ahb_hreadyout;
    hresp_sample = ahb_hresp;
    hrdata_sample = ahb_hrdata;
    irq_sample = sts_irq;
  end

  always @(posedge clk_fabric) begin
    if (ahb_violations != 0)
      fail("AHB-Lite protocol violation (see the line above)");
    if (checks_armed && !ahb_hresetn && irq_sample)
      fail("sts_irq high while ahb_hresetn is low");
  end

  task automatic queue_transfer(input logic write, input logic [11:0] address,
                                input logic [31:0] data, input logic [2:0] size = 3'd2,
                                input logic [1:0] trans = 2'b10, input logic select = 1);
    transfer_select[transfer_total] = select;
    transfer_trans[transfer_total] = trans;
    transfer_write[transfer_total] = write;
    transfer_address[transfer_total] = address;
    transfer_size[transfer_total] = size;
    transfer_wdata[transfer_total] = data;
    transfer_rdata[transfer_total] = 'x;
    transfer_error[transfer_total] = 0;
    transfer_cancelled[transfer_total] = 0;
    transfer_total++;
  endtask

  task automatic drive_address(input int slot);
    ahb_hsel = transfer_select[slot];
    ahb_htrans = transfer_trans[slot];
    ahb_hwrite = transfer_write[slot];
    ahb_haddr = transfer_address[slot];
    ahb_hsize = transfer_size[slot];
  endtask

  task automatic drive_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  // Runs the queued transfers back to back from the clk_fabric edge just
  // passed. With cancel set the master drops the transfer behind an ERROR in
  // the ERROR's first cycle, which AHB-Lite allows. With release set the
  // first address phase comes with the rise of ahb_hresetn.
  task automatic run_transfers(input bit cancel = 0, input bit release_reset = 0);
    int next;
    int address_slot;
    int data_slot;
    int cycles;
    next = 0;
    address_slot = -1;
    data_slot = -1;
    cycles = 0;
    #(DRIVE);
    if (release_reset)
      ahb_hresetn = 1;
    if (transfer_total > 0) begin
      drive_address(0);
      address_slot = 0;
      next = 1;
    end
    while (address_slot >= 0 || data_slot >= 0) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 64)
        fail("AHB transfer never completed");
      #(DRIVE);
      if (hready_sample) begin
        if (data_slot >= 0) begin
          transfer_error[data_slot] = hresp_sample;
          transfer_rdata[data_slot] = hrdata_sample;
        end
        data_slot = address_slot;
        if (data_slot >= 0 && transfer_write[data_slot])
          ahb_hwdata = transfer_wdata[data_slot];
        if (next < transfer_total) begin
          drive_address(next);
          address_slot = next;
          next++;
        end else begin
          drive_idle();
          address_slot = -1;
        end
      end else if (hresp_sample && cancel && address_slot >= 0) begin
        drive_idle();
        transfer_cancelled[address_slot] = 1;
        for (int i = address_slot + 1; i < transfer_total; i++)
          transfer_cancelled[i] = 1;
        address_slot = -1;
        next = transfer_total;
      end
    end
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            input logic [2:0] size = 3'd2);
    transfer_total = 0;
    queue_transfer(write, address, data, size);
    @(posedge clk_fabric);
    run_transfers();
    read_data = transfer_rdata[0];
    error = transfer_error[0];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(1, address, data, unused, error);
    if (error)
      fail($sformatf("ERROR response to a write of %08h to %03h", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("ERROR response to a read of %03h", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h %s",
                     address, data, expected, mask, what));
  endtask

  task automatic bad_access(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused;
    logic error;
    ahb_access(write, address, 32'h0, unused, error, size);
    if (!error)
      fail($sformatf("no ERROR for a %s of size %0d at %03h", write ? "write" : "read", size, address));
  endtask

  // Settings

  logic [31:0] irq_enable = 0;

  // sts_irq follows STATUS[2:0] and IRQ_ENABLE within a few cycles
  task automatic check_irq(input logic [31:0] status, input string when);
    logic expected;
    expected = (status[2:0] & irq_enable[2:0]) != 0;
    repeat (3) @(posedge clk_fabric);
    if (irq_sample !== expected)
      fail($sformatf("sts_irq is %0b %s with STATUS %08h and IRQ_ENABLE %0h", irq_sample, when,
                     status, irq_enable));
  endtask

  function automatic logic [31:0] set_word(input int set, input int field);
    return vectors[set_base + 8 * set + field];
  endfunction

  task automatic wait_applied();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_CTRL, data);
      if (!data[1])
        return;
    end
    fail("CTRL.APPLY still busy after 200 reads");
  endtask

  task automatic program_settings(input int set);
    irq_enable = set_word(set, 5);
    reg_write(REG_BOUNDS, set_word(set, 1));
    reg_write(REG_BUDGET, set_word(set, 2));
    reg_write(REG_THRESHOLD, set_word(set, 3));
    reg_write(REG_RESTART, set_word(set, 4));
    reg_write(REG_IRQ_ENABLE, set_word(set, 5));
    reg_write(REG_CTRL, set_word(set, 0) | 32'h2);
    wait_applied();
  endtask

  // Resets

  // Waits for a moment at least 0.5 ns away from every clk_core and clk_dl
  // edge, so that an asynchronous reset never meets a sampling edge.
  task automatic safe_moment();
    realtime core_phase;
    realtime dl_phase;
    forever begin
      #0.37;
      core_phase = $realtime - core_edge;
      dl_phase = $realtime - dl_edge;
      if (core_phase >= 0.5 && core_phase <= core_period / 2.0 - 0.5
          && (dl_hold_high || (dl_phase >= 0.5 && dl_phase <= dl_half_period - 0.5)))
        break;
    end
  endtask

  task automatic core_reset_on(input int resume_word);
    safe_moment();
    rst_core_n = 0;
    dl_pending = 0;
    if (word_index > resume_word)
      fail($sformatf("%0d words before the core reset, more than the %0d the stream had",
                     word_index, resume_word));
    $display("core reset at sample %0d after %0d words", sample_index, word_index);
    word_index = resume_word;
  endtask

  task automatic core_reset_off();
    safe_moment();
    rst_core_n = 1;
    since_core_release = 0;
  endtask

  task automatic core_reset(input int cycles, input int resume_word);
    core_reset_on(resume_word);
    repeat (cycles) @(posedge clk_core);
    core_reset_off();
  endtask

  task automatic dl_reset_on(input int resume_word);
    safe_moment();
    rst_dl_n = 0;
    dl_pending = 0;
    if (word_index > resume_word)
      fail($sformatf("%0d words before the downlink reset, more than the %0d before the restart line",
                     word_index, resume_word));
    $display("downlink reset at sample %0d after %0d words; resuming at word %0d",
             sample_index, word_index, resume_word);
    word_index = resume_word;
  endtask

  task automatic dl_reset_off();
    safe_moment();
    rst_dl_n = 1;
    since_dl_release = 0;
  endtask

  task automatic dl_reset(input int cycles, input int resume_word);
    dl_reset_on(resume_word);
    repeat (cycles) @(posedge clk_dl);
    dl_reset_off();
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      quiet_cycles = 0;
    end
  endtask

  // Every expected word before the given one has left the block
  task automatic wait_words(input int words);
    wait (word_index >= words);
  endtask

  // clk_dl stays high after a rising edge that took a word, the last of a
  // streak of at least streak taken words, so that the FIFO read issued at
  // that edge waits for the clock. The core fills the FIFO meanwhile.
  task automatic dl_clock_hold(input int cycles, input int streak);
    int searched;
    hold_streak = streak;
    hold_request = 1;
    searched = 0;
    while (!dl_hold_high) begin
      @(posedge clk_core);
      searched++;
      if (searched > HOLD_SEARCH_CYCLES)
        fail($sformatf("no streak of %0d taken words for the downlink clock to stop on", streak));
    end
    $display("downlink clock held high at sample %0d after %0d words for %0d core cycles",
             sample_index, word_index, cycles);
    wait_cycles(cycles);
    dl_hold_high = 0;
    dl_streak = 0;
  endtask

  task automatic dl_period(input int period_ps);
    dl_half_period = period_ps / 2000.0;
    $display("downlink clock period %0.1f ns from sample %0d", period_ps / 1000.0, sample_index);
  endtask

  // The downlink clock stops, and the downlink reset is asserted and released
  // while it is stopped, so the read side stays in reset while the core fills
  // the FIFO. The clock comes back after hold core cycles.
  task automatic dl_clock_stop(input int hold, input int resume_word);
    int edges;
    @(negedge clk_dl);
    dl_clock_on = 0;
    @(posedge clk_core);
    #(DRIVE);
    rst_dl_n = 0;
    dl_pending = 0;
    if (word_index > resume_word)
      fail($sformatf("%0d words before the downlink reset, more than the %0d before the restart line",
                     word_index, resume_word));
    $display("downlink clock stopped and reset at sample %0d after %0d words; resuming at word %0d",
             sample_index, word_index, resume_word);
    word_index = resume_word;

    // no falling edge samples the reset while the clock is stopped
    dl_valid_sample = 0;
    dl_reset_sample = 0;
    repeat (8) @(posedge clk_core);
    #(DRIVE);
    rst_dl_n = 1;
    since_dl_release = 0;
    repeat (hold) @(posedge clk_core);
    $display("downlink clock restarted at sample %0d", sample_index);

    // the FIFO is full, so the first word waits only for the read side
    edges = 0;
    dl_clock_on = 1;
    do begin
      @(posedge clk_dl);
      edges++;
      @(negedge clk_dl);
    end while (!dl_valid && edges < 4 * DL_RESTART_CYCLES);
    if (edges != DL_RESTART_CYCLES)
      fail($sformatf("first dl_valid %0d clk_dl cycles after the clock restarted, expected %0d",
                     edges, DL_RESTART_CYCLES));
  endtask

  // Asserted and released on clk_fabric edges like the bus does; the write
  // starts in the first cycle after the release.
  task automatic ahb_reset(input int cycles, input logic [31:0] bounds);
    logic [31:0] data;
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hresetn = 0;
    repeat (cycles) @(posedge clk_fabric);
    $display("fabric reset at sample %0d", sample_index);
    transfer_total = 0;
    queue_transfer(1, REG_BOUNDS, bounds);
    run_transfers(0, 1);
    if (transfer_error[0])
      fail("ERROR for the write in the first cycle after ahb_hresetn rose");
    irq_enable = 0;
    reg_expect(REG_BOUNDS, bounds, 32'hFFFFFFFF, "(write in the first cycle after ahb_hresetn)");
    reg_expect(REG_BUDGET, 32'h400, 32'hFFFFFFFF, "(reset value after ahb_hresetn)");
    reg_expect(REG_STATUS, 32'h0, 32'h7, "(reset value after ahb_hresetn)");
    if (irq_sample)
      fail("sts_irq high after ahb_hresetn");
  endtask

  // Register checks before any traffic

  task automatic expect_slot(input int slot, input bit error, input bit cancelled, input string what);
    if (transfer_cancelled[slot] !== cancelled)
      fail($sformatf("%s: transfer %0d %s", what, slot, cancelled ? "was not cancelled" : "was cancelled"));
    if (!cancelled && transfer_error[slot] !== error)
      fail($sformatf("%s: transfer %0d got %s", what, slot, error ? "OKAY, expected ERROR" : "ERROR, expected OKAY"));
  endtask

  task automatic register_test();
    logic [11:0] addresses[10];
    logic [31:0] resets[10];
    logic [31:0] masks[6];
    logic [31:0] patterns[4];
    addresses = '{REG_ID, REG_CTRL, REG_BOUNDS, REG_BUDGET, REG_THRESHOLD, REG_RESTART,
                  REG_STATUS, REG_LINE_COUNT, REG_LEVEL, REG_IRQ_ENABLE};
    resets = '{32'h4E4C4301, 32'h0, 32'h420, 32'h400, 32'h2000, 32'h10, 32'h0, 32'h0, 32'h0, 32'h0};
    masks = '{32'h1, 32'h777, 32'hFFF, 32'hFFFFF, 32'h3FF, 32'h7};
    patterns = '{32'hFFFFFFFD, 32'hA5A5A5A5, 32'h5A5A5A58, 32'h0};

    // reset values
    for (int i = 0; i < 10; i++)
      reg_expect(addresses[i], resets[i], 32'hFFFFFFFF, "(reset value)");

    // read and write, unused bits read as 0 (CTRL without APPLY)
    foreach (patterns[p]) begin
      reg_write(REG_CTRL, patterns[p] & ~32'h2);
      reg_write(REG_BOUNDS, patterns[p]);
      reg_write(REG_BUDGET, patterns[p]);
      reg_write(REG_THRESHOLD, patterns[p]);
      reg_write(REG_RESTART, patterns[p]);
      reg_write(REG_IRQ_ENABLE, patterns[p]);
      reg_expect(REG_CTRL, patterns[p] & masks[0], 32'hFFFFFFFF, "(read back)");
      reg_expect(REG_BOUNDS, patterns[p] & masks[1], 32'hFFFFFFFF, "(read back)");
      reg_expect(REG_BUDGET, patterns[p] & masks[2], 32'hFFFFFFFF, "(read back)");
      reg_expect(REG_THRESHOLD, patterns[p] & masks[3], 32'hFFFFFFFF, "(read back)");
      reg_expect(REG_RESTART, patterns[p] & masks[4], 32'hFFFFFFFF, "(read back)");
      reg_expect(REG_IRQ_ENABLE, patterns[p] & masks[5], 32'hFFFFFFFF, "(read back)");
    end
    if (irq_sample)
      fail("sts_irq high with no STATUS bit set");

    // read-only registers ignore writes, STATUS has nothing to clear
    reg_write(REG_ID, 32'h0);
    reg_write(REG_LINE_COUNT, 32'hFFFFFFFF);
    reg_write(REG_LEVEL, 32'hFFFFFFFF);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_ID, 32'h4E4C4301, 32'hFFFFFFFF, "(read-only)");
    reg_expect(REG_LINE_COUNT, 32'h0, 32'hFFFFFFFF, "(read-only)");
    reg_expect(REG_LEVEL, 32'h0, 32'hFFFFFFFF, "(read-only)");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "(nothing set)");

    // accesses that must get ERROR and change nothing
    reg_write(REG_BOUNDS, 32'h123);
    reg_write(REG_BUDGET, 32'h456);
    bad_access(0, 12'h028, 3'd2);
    bad_access(1, 12'h028, 3'd2);
    bad_access(0, 12'hFFC, 3'd2);
    bad_access(1, 12'h808, 3'd2);
    bad_access(1, 12'h100, 3'd2);
    bad_access(0, 12'h009, 3'd2);
    bad_access(1, 12'h00A, 3'd2);
    bad_access(1, 12'h00B, 3'd2);
    bad_access(1, 12'h008, 3'd0);
    bad_access(1, 12'h00C, 3'd1);
    bad_access(0, 12'h000, 3'd0);
    bad_access(0, 12'h004, 3'd1);
    bad_access(1, 12'h008, 3'd3);
    reg_expect(REG_BOUNDS, 32'h123, 32'hFFFFFFFF, "(after refused writes)");
    reg_expect(REG_BUDGET, 32'h456, 32'hFFFFFFFF, "(after refused writes)");

    // an ERROR followed at once by a write, the write cancelled in the
    // ERROR's first cycle
    transfer_total = 0;
    queue_transfer(0, 12'h030, 0);
    queue_transfer(1, REG_BUDGET, 32'h789);
    @(posedge clk_fabric);
    run_transfers(1);
    expect_slot(0, 1, 0, "error then cancelled write");
    expect_slot(1, 0, 1, "error then cancelled write");
    reg_expect(REG_BUDGET, 32'h456, 32'hFFFFFFFF, "(cancelled write behind an ERROR)");

    // the same with the write kept
    transfer_total = 0;
    queue_transfer(0, 12'h030, 0);
    queue_transfer(1, REG_BUDGET, 32'h789);
    @(posedge clk_fabric);
    run_transfers(0);
    expect_slot(0, 1, 0, "error then write");
    expect_slot(1, 0, 0, "error then write");
    reg_expect(REG_BUDGET, 32'h789, 32'hFFFFFFFF, "(write behind an ERROR)");

    // a refused write followed by a write and a read, back to back
    transfer_total = 0;
    queue_transfer(1, 12'h040, 32'hFFFFFFFF);
    queue_transfer(1, REG_THRESHOLD, 32'h54321);
    queue_transfer(0, REG_THRESHOLD, 0);
    @(posedge clk_fabric);
    run_transfers(0);
    expect_slot(0, 1, 0, "refused write, write, read");
    expect_slot(1, 0, 0, "refused write, write, read");
    expect_slot(2, 0, 0, "refused write, write, read");
    if (transfer_rdata[2] !== 32'h54321)
      fail($sformatf("read right behind a write of THRESHOLD gives %08h", transfer_rdata[2]));

    // two errors in a row
    transfer_total = 0;
    queue_transfer(0, 12'h028, 0);
    queue_transfer(1, 12'h02C, 0);
    @(posedge clk_fabric);
    run_transfers(0);
    expect_slot(0, 1, 0, "two errors");
    expect_slot(1, 1, 0, "two errors");

    // back-to-back writes and reads, a burst with BUSY, a deselected write
    transfer_total = 0;
    queue_transfer(1, REG_RESTART, 32'h2AA);
    queue_transfer(1, REG_IRQ_ENABLE, 32'h5);
    queue_transfer(0, REG_RESTART, 0);
    queue_transfer(0, REG_IRQ_ENABLE, 0);
    queue_transfer(1, REG_BOUNDS, 32'h651, 3'd2, 2'b10);
    queue_transfer(1, REG_BUDGET, 32'hBAD, 3'd2, 2'b01);
    queue_transfer(1, REG_BUDGET, 32'h3C3, 3'd2, 2'b11);
    queue_transfer(1, REG_THRESHOLD, 32'h777, 3'd2, 2'b10, 0);
    @(posedge clk_fabric);
    run_transfers(0);
    for (int i = 0; i < 8; i++)
      expect_slot(i, 0, 0, "back-to-back transfers");
    if (transfer_rdata[2] !== 32'h2AA || transfer_rdata[3] !== 32'h5)
      fail($sformatf("back-to-back reads give %08h %08h", transfer_rdata[2], transfer_rdata[3]));
    reg_expect(REG_BOUNDS, 32'h651, 32'hFFFFFFFF, "(burst)");
    reg_expect(REG_BUDGET, 32'h3C3, 32'hFFFFFFFF, "(burst with BUSY)");
    reg_expect(REG_THRESHOLD, 32'h54321, 32'hFFFFFFFF, "(write with hsel low)");
    if (ahb_errors != 18)
      fail($sformatf("%0d ERROR responses seen, 18 expected", ahb_errors));
  endtask

  // Settings sent with a second APPLY while the first is busy must be ignored
  task automatic apply_twice(input int set);
    irq_enable = set_word(set, 5);
    reg_write(REG_BOUNDS, set_word(set, 1));
    reg_write(REG_BUDGET, set_word(set, 2));
    reg_write(REG_THRESHOLD, set_word(set, 3));
    reg_write(REG_RESTART, set_word(set, 4));
    reg_write(REG_IRQ_ENABLE, set_word(set, 5));
    transfer_total = 0;
    queue_transfer(1, REG_CTRL, set_word(set, 0) | 32'h2);
    queue_transfer(1, REG_BOUNDS, 32'h765);
    queue_transfer(1, REG_CTRL, 32'h3);
    queue_transfer(0, REG_CTRL, 0);
    @(posedge clk_fabric);
    run_transfers(0);
    if (transfer_rdata[3] !== 32'h3)
      fail($sformatf("CTRL reads %08h right after APPLY, expected APPLY busy (3)", transfer_rdata[3]));
  endtask

  // Events

  task automatic status_check(input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [31:0] clear;
    reg_read(REG_STATUS, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("STATUS reads %08h at sample %0d, expected %08h under mask %08h",
                     data, sample_index, expected, mask));
    check_irq(data, "before clearing");
    clear = expected & mask & 32'h7;
    if (clear != 0) begin
      reg_write(REG_STATUS, clear);
      reg_read(REG_STATUS, data);
      if ((data & clear) != 0)
        fail($sformatf("STATUS bits %0h not cleared by writing 1 (reads %08h)", clear, data));
      check_irq(data, "after clearing");
    end
  endtask

  // The gap after the frame may still show pix_ready, so only the time from
  // the next frame's first offer on is judged.
  task automatic idle_check(input int cycles);
    int start;
    start = sample_index;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      if (i > 1000 && ready_sample)
        fail("pix_ready high while the core is idle");
      if (sample_index != start)
        fail("a sample was taken while the core is idle");
      quiet_cycles = 0;
    end
  endtask

  // LINE_COUNT and LEVEL after the last finished line
  task automatic lines_check(input logic [31:0] line_count_expected, input logic [31:0] level);
    reg_expect(REG_LINE_COUNT, line_count_expected, 32'h0073FFFF,
               $sformatf("(at sample %0d)", sample_index));
    reg_expect(REG_LEVEL, level, 32'hFFFFFFFF, $sformatf("(at sample %0d)", sample_index));
  endtask

  task automatic run_event(input int index);
    int kind;
    int at;
    logic [31:0] first;
    logic [31:0] second;
    kind = int'(vectors[event_base + 4 * index]);
    at = int'(vectors[event_base + 4 * index + 1]);
    first = vectors[event_base + 4 * index + 2];
    second = vectors[event_base + 4 * index + 3];
    wait (sample_index >= at);
    case (kind)
      EVENT_APPLY: program_settings(int'(first));
      EVENT_CORE_RESET: core_reset(int'(first), int'(second));
      EVENT_DL_RESET: dl_reset(int'(first), int'(second));
      EVENT_AHB_RESET: ahb_reset(int'(first), set_word(0, 1));
      EVENT_STATUS: status_check(first, second);
      EVENT_IDLE: idle_check(int'(first));
      EVENT_LINES: lines_check(first, second);
      EVENT_DL_CLOCK_STOP: dl_clock_stop(int'(first), int'(second));
      EVENT_WAIT: wait_cycles(int'(first));
      EVENT_CORE_RESET_ON: core_reset_on(int'(first));
      EVENT_CORE_RESET_OFF: core_reset_off();
      EVENT_DL_RESET_ON: dl_reset_on(int'(first));
      EVENT_DL_RESET_OFF: dl_reset_off();
      EVENT_DL_CLOCK_HOLD: dl_clock_hold(int'(first), int'(second));
      EVENT_DL_PERIOD: dl_period(int'(first));
      EVENT_WORDS: wait_words(int'(first));
      default: fail($sformatf("unknown event type %0d", kind));
    endcase
  endtask

  // Sequence

  initial begin
    string path;
    realtime started;
    logic [31:0] final_status;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    path = {CASE_FOLDER, test_name, ".hex"};
    $readmemh(path, vectors);
    if (vectors[0] !== MAGIC)
      fail($sformatf("%s is missing or not a vector file of %s", path, GENERATOR));
    sample_count = int'(vectors[1]);
    word_count = int'(vectors[2]);
    line_count = int'(vectors[3]);
    set_count = int'(vectors[4]);
    event_count = int'(vectors[5]);
    flags = int'(vectors[6]);
    set_base = HEADER_WORDS;
    event_base = set_base + 8 * set_count;
    line_base = event_base + 4 * event_count;
    sample_base = line_base + 4 * line_count;
    word_base = sample_base + sample_count;
    if (word_base + word_count >= VECTOR_WORDS || set_count < 1)
      fail($sformatf("%s does not fit the bench", path));
    if (vectors[word_base + word_count] !== END_MARK)
      fail($sformatf("%s does not end where its header says", path));
    idle_count = int'(vectors[sample_base][31:16]);

    // every reset asserted, then released: fabric on its edge, the others anywhere
    #0.5;
    rst_core_n = 0;
    rst_dl_n = 0;
    ahb_hresetn = 0;
    repeat (4) @(posedge clk_fabric);
    checks_armed = 1;
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hresetn = 1;
    safe_moment();
    rst_core_n = 1;
    since_core_release = 0;
    safe_moment();
    rst_dl_n = 1;
    since_dl_release = 0;
    started = $realtime;

    if ((flags & FLAG_REGISTER_TEST) != 0) begin
      register_test();
      apply_twice(0);
    end else begin
      program_settings(0);
    end
    source_enable = 1;

    for (int i = 0; i < event_count; i++)
      run_event(i);

    wait (sample_index >= sample_count && word_index >= word_count);
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_core);
      quiet_cycles = 0;
    end

    // final state of the registers
    reg_expect(REG_STATUS, vectors[7], vectors[8], "(end of run)");
    reg_read(REG_STATUS, final_status);
    check_irq(final_status, "at the end of the run");
    reg_expect(REG_LINE_COUNT, vectors[9], 32'h0073FFFF, "(end of run)");
    reg_expect(REG_LEVEL, vectors[10], 32'hFFFFFFFF, "(end of run)");
    reg_expect(REG_CTRL, 32'h0, 32'h2, "(APPLY done)");
    if ((flags & FLAG_REGISTER_TEST) != 0) begin
      // APPLIED with its enable raises the interrupt, and clearing it drops it
      if (!irq_sample)
        fail("sts_irq low with STATUS.APPLIED set and enabled");
      reg_write(REG_STATUS, 32'h4);
      reg_read(REG_STATUS, final_status);
      check_irq(final_status, "after clearing APPLIED");
    end

    $display("samples %0d, words compared %0d, lines %0d, AHB transfers %0d (%0d ERROR)",
             sample_count, words_compared, line_count, ahb_transfers, ahb_errors);
    $display("line_cycles %0d, stall_cycles %0d, %0.1f us simulated", max_line_cycles,
             stall_cycles, ($realtime - started) / 1000.0);
    if ((flags & FLAG_THROUGHPUT) != 0) begin
      $display("FIGURE line_cycles %0d", max_line_cycles);
      $display("FIGURE stall_cycles %0d", stall_cycles);
      if (max_line_cycles > longint'(LINE_PERIOD))
        fail($sformatf("line_cycles %0d above %0d", max_line_cycles, LINE_PERIOD));
    end
    if ((flags & FLAG_STALLS_ALLOWED) == 0 && stall_cycles != 0)
      fail($sformatf("%0d stall cycles inside lines", stall_cycles));
    if ((flags & FLAG_BACKPRESSURE) != 0 && stall_cycles == 0)
      fail("pix_ready never fell inside a line, although the codes outran the skid buffer");
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish(0);
  end

  // absolute limit, far above the longest run
  initial begin
    #20ms;
    fail("watchdog: 20 ms of simulated time");
  end

endmodule
