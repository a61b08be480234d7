// Four-state reset check of a netlist: from an unknown start, both resets at
// their minimum length must leave no handshake output unknown

`timescale 1ns/10ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4545;
  localparam real RING_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 0;
  logic ring_clk = 0;
  logic rst_core_n = 1'bx;
  logic rst_ring_n = 1'bx;
  logic bs_ready;
  logic smp_valid;
  logic [255:0] smp_data;
  logic smp_last;
  logic [7:0] smp_tag;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  tpc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .bs_valid(1'b0),
    .bs_ready(bs_ready),
    .bs_data(32'd0),
    .bs_last(1'b0),
    .smp_valid(smp_valid),
    .smp_ready(1'b1),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .smp_tag(smp_tag),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  int unknown;
  int checked;

  // Handshake outputs, sampled at the falling edge of their clock. The
  // reduction XOR stands in for $isunknown, which Icarus got wrong here.
  task automatic check_core();
    checked++;
    if ((^{bs_ready, smp_valid}) === 1'bx) begin
      if (unknown < 10) $display("RESET FAIL at %0.1f ns: bs_ready %b smp_valid %b", $realtime, bs_ready, smp_valid);
      unknown++;
    end
  endtask

  task automatic check_ring();
    checked++;
    if ((^ring_out_valid) === 1'bx) begin
      if (unknown < 10) $display("RESET FAIL at %0.1f ns: ring_out_valid %b", $realtime, ring_out_valid);
      unknown++;
    end
  endtask

  initial begin
    int assert_reset;
    unknown = 0;
    checked = 0;
    if (!$value$plusargs("assert_reset=%d", assert_reset)) assert_reset = 1;

    // Every flop, latch and memory word starts unknown. The resets fall
    // together and each is held for its minimum length.
    #3;
    if (assert_reset) begin
      rst_core_n = 0;
      rst_ring_n = 0;
      fork
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      join
      #0.1;
    end
    rst_core_n = 1;
    rst_ring_n = 1;

    // From the third edge after release the logic is out of reset.
    fork
      begin
        repeat (3) @(posedge clk_core);
        repeat (CHECK_CYCLES) begin
          @(negedge clk_core);
          check_core();
        end
      end
      begin
        repeat (3) @(posedge ring_clk);
        repeat (CHECK_CYCLES / 20) begin
          @(negedge ring_clk);
          check_ring();
        end
      end
    join

    if (unknown == 0) $display("RESET PASS %0d samples of bs_ready, smp_valid and ring_out_valid known", checked);
    else $display("RESET FAIL %0d of %0d samples unknown", unknown, checked);
    $finish;
  end

endmodule
