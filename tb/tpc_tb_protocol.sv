// Port protocol checks of tpc, seen from the pins only

module tpc_tb_protocol (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         bs_valid,
  input  logic         bs_ready,
  input  logic [31:0]  bs_data,
  input  logic         bs_last,
  input  logic         smp_valid,
  input  logic         smp_ready,
  input  logic [255:0] smp_data,
  input  logic         smp_last,
  input  logic [7:0]   smp_tag,
  input  logic         ring_clk,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_out_valid,
  input  logic [7:0]   ring_out_data,
  input  logic [7:0]   scan_out,
  input  logic         test_mode,
  input  logic         checks_on
);

  localparam logic [7:0] NODE = 8'h5A;

  int errors = 0;
  int core_low_edges = 0;
  int ring_low_edges = 0;

  // Ring edges from the end of a ring reset to its first byte
  int ring_high_edges = 0;
  int first_byte_edge = 0;

  // Register values returned by read frames to this node
  logic [15:0] read_data = '0;
  int read_count = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("%t ERROR protocol: %s", $realtime, text);
  endtask

  // Reset edge counters
  // The count before an edge is the number of earlier edges with the reset low, so a port may
  // still complete a transfer on the first two edges after the reset falls.
  always @(posedge clk_core)
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;

  always @(posedge ring_clk) begin
    ring_low_edges <= rst_ring_n ? 0 : ring_low_edges + 1;
    if (!rst_ring_n) begin
      ring_high_edges <= 0;
      first_byte_edge <= 0;
    end else begin
      ring_high_edges <= ring_high_edges + 1;
      if (ring_in_valid && first_byte_edge == 0)
        first_byte_edge <= ring_high_edges + 1;
    end
  end

  // Sample stream holds its beat until taken
  logic held_valid = 1'b0;
  logic [264:0] held_beat = '0;

  always @(posedge clk_core) begin
    if (checks_on && core_low_edges < 2 && held_valid) begin
      if (!smp_valid)
        report("smp_valid dropped before the beat was taken");
      else if ({smp_tag, smp_last, smp_data} !== held_beat)
        report("smp_data, smp_last or smp_tag changed before the beat was taken");
    end
    held_valid <= smp_valid && !smp_ready;
    held_beat <= {smp_tag, smp_last, smp_data};
  end

  // Bit stream source rule, for the bench itself
  logic held_word_valid = 1'b0;
  logic [32:0] held_word = '0;

  always @(posedge clk_core) begin
    if (checks_on && core_low_edges < 2 && held_word_valid) begin
      if (!bs_valid || {bs_last, bs_data} !== held_word)
        report("bench changed bs_data before the word was taken");
    end
    held_word_valid <= bs_valid && !bs_ready && core_low_edges < 2;
    held_word <= {bs_last, bs_data};
  end

  // No transfer while the core is in reset
  always @(posedge clk_core) begin
    if (checks_on && core_low_edges >= 2) begin
      if (bs_ready !== 1'b0)
        report($sformatf("bs_ready=%b with rst_core_n low for %0d edges", bs_ready, core_low_edges));
      if (smp_valid !== 1'b0)
        report($sformatf("smp_valid=%b with rst_core_n low for %0d edges", smp_valid, core_low_edges));
    end
  end

  // Known control outputs
  always @(posedge clk_core) begin
    if (checks_on) begin
      if ($isunknown(bs_ready) || $isunknown(smp_valid))
        report("bs_ready or smp_valid unknown");
      if (smp_valid === 1'b1 && ($isunknown(smp_last) || $isunknown(smp_tag) || $isunknown(smp_data)))
        report("unknown bits on a valid beat");
    end
  end

  // Ring forwarding
  // In test mode the ring side runs on clk_core, so the bench checks it there itself.
  int in_position = 0;
  logic in_previous_valid = 1'b0;
  logic [7:0] frame_node = '0;
  logic frame_read = 1'b0;
  logic last_valid = 1'b0;
  logic [7:0] last_data = '0;
  logic last_replaced = 1'b0;
  int last_position = 0;

  always @(posedge ring_clk) begin
    automatic logic replaced = 1'b0;
    automatic int position = 0;

    if (checks_on && !test_mode && ring_low_edges >= 2 && ring_out_valid !== 1'b0)
      report($sformatf("ring_out_valid=%b with rst_ring_n low for %0d edges", ring_out_valid, ring_low_edges));

    if (checks_on && !test_mode && ring_low_edges < 2) begin
      if (ring_out_valid !== last_valid)
        report($sformatf("ring_out_valid=%b, expected %b one cycle after ring_in_valid", ring_out_valid, last_valid));
      else if (last_valid && $isunknown(ring_out_data))
        report("unknown ring_out_data");
      else if (last_valid && !last_replaced && ring_out_data !== last_data)
        report($sformatf("ring byte %0d forwarded as %h, expected %h", last_position, ring_out_data, last_data));
      else if (last_valid && last_replaced) begin
        if (last_position == 2)
          read_data[15:8] = ring_out_data;
        else begin
          read_data[7:0] = ring_out_data;
          read_count++;
        end
      end
    end

    if (ring_in_valid) begin
      position = in_previous_valid ? in_position + 1 : 0;
      if (position == 0)
        frame_node = ring_in_data;
      if (position == 1)
        frame_read = frame_node == NODE && !ring_in_data[7];
      replaced = frame_read && (position == 2 || position == 3);
    end

    if (!rst_ring_n) begin
      in_previous_valid = 1'b0;
      in_position = 0;
      frame_read = 1'b0;
    end else begin
      in_previous_valid = ring_in_valid;
      in_position = position;
    end
    last_valid <= ring_in_valid;
    last_data <= ring_in_data;
    last_replaced <= replaced;
    last_position <= position;
  end

endmodule
