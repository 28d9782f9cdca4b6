`timescale 1ns / 1ps

// AHB-Lite response checker for the nlc_coder register slave
module nlc_ahb_monitor (
    input  logic        clk,
    input  logic        armed,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    output int          violations,
    output int          transfers,
    output int          errors
);

  logic ready_sample;
  logic resp_sample;
  logic bus_ready_sample;
  logic data_phase;
  logic expect_error;
  logic error_first_seen;
  logic [11:0] data_address;

  initial begin
    violations = 0;
    transfers = 0;
    errors = 0;
    data_phase = 0;
    expect_error = 0;
    error_first_seen = 0;
    data_address = 0;
  end

  // Outputs are sampled half a cycle before the edge that uses them, so a
  // zero-delay netlist cannot race the checker.
  always @(negedge clk) begin
    ready_sample = hreadyout;
    resp_sample = hresp;
    bus_ready_sample = hready;
  end

  function automatic logic legal(input logic [11:0] address, input logic [2:0] size);
    return size == 3'd2 && address[1:0] == 2'b00 && address <= 12'h024;
  endfunction

  task automatic violation(input string text);
    $display("AHB protocol: %s (data-phase address %03h) at %0t", text, data_address, $time);
    violations++;
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      data_phase = 0;
      error_first_seen = 0;
    end else if (!hresetn) begin
      if (!ready_sample || resp_sample)
        violation("hreadyout low or hresp high in reset");
      data_phase = 0;
      error_first_seen = 0;
    end else begin
      // response of the cycle ending at this edge
      if (!data_phase) begin
        if (!ready_sample || resp_sample)
          violation("response other than OKAY with no transfer in its data phase");
      end else begin
        case ({ready_sample, resp_sample})
          2'b10: begin
            if (error_first_seen)
              violation("ERROR cut after its first cycle");
            if (expect_error)
              violation("OKAY for an access that must get ERROR");
            data_phase = 0;
          end
          2'b00: begin
            violation("wait state on an OKAY response");
          end
          2'b01: begin
            if (error_first_seen)
              violation("ERROR first cycle repeated");
            if (!expect_error)
              violation("ERROR for a legal access");
            error_first_seen = 1;
          end
          2'b11: begin
            if (!error_first_seen)
              violation("ERROR without hreadyout low in its first cycle");
            error_first_seen = 0;
            data_phase = 0;
            errors++;
          end
        endcase
      end

      // address phase taken at this edge
      if (bus_ready_sample && hsel && htrans[1]) begin
        if (data_phase)
          violation("address phase taken while a data phase is open");
        data_phase = 1;
        expect_error = !legal(haddr, hsize);
        data_address = haddr;
        transfers++;
      end
    end
  end

endmodule
