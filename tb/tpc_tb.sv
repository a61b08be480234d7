// Self-checking top-level testbench of tpc

module tpc_tb;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SYMBOLS = 512;

  localparam logic [7:0] NODE = 8'h5A;
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h01;
  localparam logic [6:0] DROP_COUNT = 7'h02;
  localparam logic [6:0] PARITY_COUNT = 7'h03;
  localparam logic [6:0] SAT_COUNT = 7'h04;
  localparam logic [6:0] SYMBOL_COUNT = 7'h05;
  localparam logic [6:0] GAIN0 = 7'h08;
  localparam logic [15:0] ID_VALUE = 16'h7C01;
  localparam logic [15:0] DEFAULT_GAIN = 16'h2000;

  localparam int FLAG_DROPPED = 1;
  localparam int FLAG_ALTERNATIVE = 2;
  localparam int FLAG_HOLD = 4;

  // Output hold of the first drain trial in clk_core cycles. The sixteen trials then bracket
  // the end of the third transform of a trio by about eight cycles on either side.
  localparam int DRAIN_HOLD_BASE = 225;
  localparam int SYMBOL_LIMIT = 12000;
  localparam int TABLE_FILL_LIMIT = 10000;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic bs_valid;
  logic bs_ready;
  logic [31:0] bs_data;
  logic bs_last;
  logic smp_valid;
  logic smp_ready;
  logic [255:0] smp_data;
  logic smp_last;
  logic [7:0] smp_tag;
  logic ring_clk = 1'b0;
  logic rst_ring_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tpc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .bs_valid      (bs_valid),
    .bs_ready      (bs_ready),
    .bs_data       (bs_data),
    .bs_last       (bs_last),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .smp_tag       (smp_tag),
    .ring_clk      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench outputs on clk_core
  // They change 100 ps after the edge, so that a flip-flop on a gated clock in a zero-delay
  // netlist cannot take the new value on the same edge.
  logic drive_valid = 1'b0;
  logic [31:0] drive_data = '0;
  logic drive_last = 1'b0;
  logic drive_ready = 1'b0;

  assign #100ps bs_valid = drive_valid;
  assign #100ps bs_data = drive_data;
  assign #100ps bs_last = drive_last;
  assign #100ps smp_ready = drive_ready;

  logic checks_on = 1'b0;

  tpc_tb_protocol protocol (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .bs_valid      (bs_valid),
    .bs_ready      (bs_ready),
    .bs_data       (bs_data),
    .bs_last       (bs_last),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .smp_tag       (smp_tag),
    .ring_clk      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_out      (scan_out),
    .test_mode     (test_mode),
    .checks_on     (checks_on)
  );

  // Run options
  string test = "sizes";
  int seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  longint cycle = 0;

  // Bench random numbers, reproducible for each +seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Beats that differ are counted in errors and reported by report_beat, and every other error
  // is printed up to 30 lines.
  int fail_lines = 0;
  int beat_errors = 0;

  task automatic fail(input string text);
    errors++;
    if (fail_lines < 30) begin
      fail_lines++;
      $display("%t ERROR: %s", $realtime, text);
    end
  endtask

  // Clocks
  // The core clock is built from whole picoseconds so that 0.909 ns is kept exactly.
  int core_high_ps = 454;
  int core_low_ps = 455;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) clk_core = 1'b1;
      #(core_high_ps * 1ps) clk_core = 1'b0;
    end
  end

  real ring_phase_ns = 0.0;

  int phase_seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = 1.0 + ((phase_seed * 7919 + 1234) % 8000) / 1000.0;
    #(ring_phase_ns * 1ns);
    forever begin
      #5ns ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Vectors
  logic [32:0] stream_words [MAX_WORDS];
  logic [264:0] expected_beats [MAX_BEATS];
  logic [255:0] symbol_table [MAX_SYMBOLS];
  int symbols_total = 0;

  function automatic int unsigned field(input int s, input int index);
    return symbol_table[s][32 * index +: 32];
  endfunction

  function automatic int first_word(input int s);
    return field(s, 0);
  endfunction

  function automatic int word_count(input int s);
    return field(s, 1);
  endfunction

  function automatic int first_beat(input int s);
    return field(s, 2);
  endfunction

  function automatic int beat_count(input int s);
    return field(s, 3);
  endfunction

  function automatic int alt_first_beat(input int s);
    return field(s, 4);
  endfunction

  function automatic logic [15:0] symbol_gain(input int s);
    return symbol_table[s][5 * 32 + 16 +: 16];
  endfunction

  function automatic logic [15:0] alt_gain(input int s);
    return symbol_table[s][5 * 32 +: 16];
  endfunction

  function automatic int saturations(input int s);
    return int'(symbol_table[s][6 * 32 + 16 +: 16]);
  endfunction

  function automatic int alt_saturations(input int s);
    return int'(symbol_table[s][6 * 32 +: 16]);
  endfunction

  function automatic int flags(input int s);
    return int'(symbol_table[s][7 * 32 + 24 +: 8]);
  endfunction

  function automatic int carrier(input int s);
    return int'(symbol_table[s][7 * 32 +: 2]);
  endfunction

  function automatic bit dropped(input int s);
    return (flags(s) & FLAG_DROPPED) != 0;
  endfunction

  task automatic load_vectors();
    string base;
    int file;
    base = {"tests/cases/", test};
    foreach (symbol_table[i])
      symbol_table[i] = '0;
    file = $fopen({base, "_symbols.hex"}, "r");
    if (file == 0) begin
      $display("ERROR: no vectors for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    $readmemh({base, "_words.hex"}, stream_words);
    $readmemh({base, "_beats.hex"}, expected_beats);
    $readmemh({base, "_symbols.hex"}, symbol_table);
    symbols_total = 0;
    while (symbols_total < MAX_SYMBOLS && word_count(symbols_total) != 0)
      symbols_total++;
    if (symbols_total == 0) begin
      $display("ERROR: empty symbol table for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Settings model
  // ring_gain follows the ring-side registers, core_gain the gains last applied in the core.
  logic [15:0] ring_gain [4] = '{DEFAULT_GAIN, DEFAULT_GAIN, DEFAULT_GAIN, DEFAULT_GAIN};
  logic [15:0] core_gain [4] = '{DEFAULT_GAIN, DEFAULT_GAIN, DEFAULT_GAIN, DEFAULT_GAIN};
  int settings_writes = 0;

  // A ring reset sends the reset gains to the core, and a descriptor may take either value from
  // the fall of rst_ring_n until 200 ns after the reset has ended. The driver offers no
  // descriptor in that window.
  localparam realtime WRITE_LATENCY = 200ns;
  localparam realtime COPY_LAG = 1us;
  bit ring_gains_moving = 1'b0;
  realtime ring_gains_due = 0;

  // Counter model, cleared by a core reset
  int drop_model = 0;
  int sat_model = 0;
  int symbols_sent_model = 0;
  bit desc_error_model = 1'b0;
  bit saturation_model = 1'b0;
  int parity_model = 0;

  // Clock edge from which the model of bank a0 inverts the parity bit of one read (+parity_flip)
  int parity_flip_edge = -1;

  // Bit stream driver
  int drv_symbol = 0;
  int drv_word = 0;
  int drv_gap = 0;
  int stop_symbol = 0;
  int stop_word = 0;
  int gap_percent = 0;
  int max_gap = 4;
  bit auto_gain = 1'b1;
  bit gain_request = 1'b0;
  int gain_request_carrier = 0;
  logic [15:0] gain_request_value = '0;
  int accepted_symbols = 0;
  int repeat_symbol = -1;
  int repeat_left = 0;
  longint last_transfer_cycle = 0;
  int expected_queue [$];

  wire core_in_reset = protocol.core_low_edges >= 2;

  function automatic bit may_present(input int s, input int w);
    if (s >= symbols_total)
      return 1'b0;
    if (s == stop_symbol && w == stop_word)
      return 1'b0;
    if (w == 0 && ring_gains_moving)
      return 1'b0;
    if (w == 0 && auto_gain && !dropped(s) && core_gain[carrier(s)] != symbol_gain(s))
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin
    automatic int s = drv_symbol;
    automatic int w = drv_word;
    automatic int gap = drv_gap;
    automatic bit taken = bs_valid && bs_ready;

    if (taken) begin
      last_transfer_cycle <= cycle;
      if (w == 0) begin
        accepted_symbols++;
        if (!dropped(s))
          expected_queue.push_back(s);
      end
      w++;
      if (w == word_count(s)) begin
        if (dropped(s)) begin
          drop_model++;
          desc_error_model = 1'b1;
        end
        if (s == repeat_symbol && repeat_left > 0)
          repeat_left--;
        else
          s++;
        w = 0;
      end
      gap = (random32() % 100 < gap_percent) ? 1 + random32() % max_gap : 0;
    end

    // A symbol cut by the core reset is not sent again
    if (core_in_reset) begin
      if (w != 0) begin
        s++;
        w = 0;
      end
      gap = 0;
      drop_model = 0;
      desc_error_model = 1'b0;
      parity_model = 0;
    end

    if (taken || !bs_valid || core_in_reset) begin
      if (gap > 0) begin
        drive_valid <= 1'b0;
        gap--;
      end else if (may_present(s, w)) begin
        drive_valid <= 1'b1;
        {drive_last, drive_data} <= stream_words[first_word(s) + w];
      end else begin
        drive_valid <= 1'b0;
        if (w == 0 && s < symbols_total && !(s == stop_symbol && w == stop_word) && !gain_request &&
            !ring_gains_moving) begin
          gain_request <= 1'b1;
          gain_request_carrier <= carrier(s);
          gain_request_value <= symbol_gain(s);
        end
      end
    end
    drv_symbol <= s;
    drv_word <= w;
    drv_gap <= gap;
  end

  // Sample monitor
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  int mon_beat = 0;
  bit match_primary = 1'b1;
  bit match_alt = 1'b1;
  int symbols_done = 0;
  int beats_taken = 0;
  int reported_symbols = 0;
  longint last_beat_cycle [MAX_SYMBOLS];

  function automatic string sample_text(input logic [255:0] data, input int p, input int h);
    return $sformatf("(%0d, %0d)", $signed(data[64 * p + 32 * h +: 16]), $signed(data[64 * p + 32 * h + 16 +: 16]));
  endfunction

  task automatic report_beat(input int s, input int b, input logic [264:0] got, input logic [264:0] want);
    errors++;
    beat_errors++;
    if (reported_symbols >= 6)
      return;
    reported_symbols++;
    $display("%t ERROR: symbol %0d beat %0d of %0d differs (tag %h last %b, expected tag %h last %b)",
             $realtime, s, b, beat_count(s), got[264:257], got[256], want[264:257], want[256]);
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < 2; h++)
        if (got[64 * p + 32 * h +: 32] != want[64 * p + 32 * h +: 32])
          $display("    port %0d sample %0d: got %s, model %s", p, 2 * b + h,
                   sample_text(got[255:0], p, h), sample_text(want[255:0], p, h));
  endtask

  always @(posedge clk_core) begin
    if (core_in_reset) begin
      expected_queue.delete();
      mon_beat <= 0;
      match_primary <= 1'b1;
      match_alt <= 1'b1;
      sat_model = 0;
      symbols_sent_model = 0;
      saturation_model = 1'b0;
    end else if (checks_on && smp_valid && smp_ready) begin
      last_transfer_cycle <= cycle;
      beats_taken++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("beat with tag %h and no symbol outstanding", smp_tag));
      end else begin
        automatic int s = expected_queue[0];
        automatic int b = mon_beat;
        automatic logic [264:0] got = {smp_tag, smp_last, smp_data};
        automatic logic [264:0] want = expected_beats[first_beat(s) + b];
        automatic bit has_alt = (flags(s) & FLAG_ALTERNATIVE) != 0;
        automatic bit primary = match_primary && got == want;
        automatic bit alt = has_alt && match_alt && got == expected_beats[alt_first_beat(s) + b];
        if (!primary && !alt)
          report_beat(s, b, got, want);
        if (b == beat_count(s) - 1) begin
          void'(expected_queue.pop_front());
          symbols_done++;
          symbols_sent_model++;
          last_beat_cycle[s] = cycle;
          if (has_alt)
            $display("%t symbol %0d came out with gain %h", $realtime, s, primary ? symbol_gain(s) : alt_gain(s));
          if (alt && !primary)
            sat_model += alt_saturations(s);
          else
            sat_model += saturations(s);
          if (sat_model > 0)
            saturation_model = 1'b1;
          mon_beat <= 0;
          match_primary <= 1'b1;
          match_alt <= 1'b1;
        end else begin
          mon_beat <= b + 1;
          match_primary <= primary;
          match_alt <= alt;
        end
      end
    end
    drive_ready <= checks_on && !ready_hold && (random32() % 100) < ready_percent;
  end

  // Ring master
  bit ring_busy = 1'b0;
  bit ring_quiet = 1'b0;
  realtime last_byte_time = 0;

  task automatic ring_lock();
    while (ring_busy || ring_quiet)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Sends one frame and returns 1 ns after the edge that takes its last byte.
  // Ring inputs change 1 ns after ring_clk rises, because Verilator can let a process woken by
  // the edge update them before the clocked logic has sampled them.
  task automatic ring_send(input logic [7:0] bytes [16], input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge ring_clk);
      #1ns;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    last_byte_time = $realtime;
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random32());
  endtask

  task automatic ring_write_frame(input logic [7:0] node, input logic [6:0] address, input logic [15:0] data);
    logic [7:0] bytes [16];
    bytes[0] = node;
    bytes[1] = {1'b1, address};
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    ring_send(bytes, 4);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    ring_lock();
    ring_write_frame(NODE, address, data);
    if (address >= GAIN0 && address <= GAIN0 + 3) begin
      ring_gain[2'(address - GAIN0)] = data;
      settings_writes++;
    end else if (address == STATUS) begin
      settings_writes++;
    end
    ring_unlock();
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] bytes [16];
    int count;
    ring_lock();
    bytes[0] = NODE;
    bytes[1] = {1'b0, address};
    bytes[2] = 8'(random32());
    bytes[3] = 8'(random32());
    count = protocol.read_count;
    ring_send(bytes, 4);
    repeat (2) @(posedge ring_clk);
    if (protocol.read_count != count + 1)
      fail($sformatf("no reply to the read of register %h", address));
    data = protocol.read_data;
    ring_unlock();
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic set_gains(input logic [15:0] gains [4]);
    for (int c = 0; c < 4; c++)
      ring_write(GAIN0 + 7'(c), gains[c]);
    settle();
    core_gain = ring_gain;
  endtask

  // Settings and status cross within 1 us, and the bench waits a little longer.
  task automatic settle();
    #1500ns;
  endtask

  // Gain requests of the driver
  bit settings_lock = 1'b0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (gain_request && !settings_lock) begin
        settings_lock = 1'b1;
        ring_write(GAIN0 + 7'(gain_request_carrier), gain_request_value);
        settle();
        core_gain = ring_gain;
        settings_lock = 1'b0;
        @(posedge clk_core);
        gain_request = 1'b0;
      end
    end
  end

  task automatic take_settings_lock();
    while (settings_lock || gain_request)
      @(posedge clk_core);
    settings_lock = 1'b1;
  endtask

  // Resets
  longint core_release_cycle = 0;
  realtime core_reset_time = 0;
  realtime ring_reset_time = 0;
  bit expect_access = 1'b0;
  int resets_started = 0;

  // Asserts the core reset at once, for exactly the given number of clk_core cycles.
  task automatic core_reset(input int cycles);
    $display("%t core reset for %0d cycles, bit stream at symbol %0d word %0d, output at symbol %0d beat %0d",
             $realtime, cycles, drv_symbol, drv_word, expected_queue.size() != 0 ? expected_queue[0] : -1, mon_beat);
    resets_started++;
    rst_core_n = 1'b0;
    #(cycles * period_ns * 1ns);
    rst_core_n = 1'b1;
    core_gain = ring_gain;
    core_release_cycle = cycle;
    core_reset_time = $realtime;
    @(posedge clk_core);
    if (expect_access && bs_valid !== 1'b1 && may_present(drv_symbol, drv_word))
      fail("no descriptor offered in the first cycle after the core reset");
  endtask

  task automatic hold_descriptors();
    ring_gains_moving = 1'b1;
    ring_gains_due = $realtime + 1ms;
  endtask

  // Returns when the ring quiet time has passed, so the next frame starts in the fifth cycle.
  // The caller makes sure that no descriptor is offered as the pin falls.
  task automatic ring_reset_now(input int cycles);
    $display("%t ring reset for %0d cycles", $realtime, cycles);
    if (drive_valid && drv_word == 0)
      fail("bench: a descriptor is offered as rst_ring_n falls");
    resets_started++;
    hold_descriptors();
    ring_quiet = 1'b1;
    rst_ring_n = 1'b0;
    #(cycles * 10ns);
    rst_ring_n = 1'b1;
    ring_reset_time = $realtime;
    foreach (ring_gain[c])
      ring_gain[c] = DEFAULT_GAIN;
    repeat (2) @(posedge ring_clk);
    ring_gains_due = $realtime + WRITE_LATENCY;
    @(posedge ring_clk);
    ring_quiet = 1'b0;
  endtask

  // Waits for the end of the bench's own frame and of any descriptor on offer, then resets the ring.
  task automatic ring_reset(input int cycles);
    ring_lock();
    hold_descriptors();
    @(negedge clk_core);
    while (drive_valid && drv_word == 0)
      @(negedge clk_core);
    @(negedge ring_clk);
    #1ns;
    ring_reset_now(cycles);
    ring_unlock();
  endtask

  // The reset gains reach the core
  always @(posedge clk_core)
    if (ring_gains_moving && $realtime >= ring_gains_due) begin
      core_gain = ring_gain;
      ring_gains_moving = 1'b0;
    end

  task automatic wait_write_latency();
    if (last_byte_time + WRITE_LATENCY > $realtime)
      #(last_byte_time + WRITE_LATENCY - $realtime);
  endtask

  // bs_ready after a core reset
  // It must rise by the later of 6,200 clk_core cycles after rst_core_n rises and 50 ns after
  // rst_ring_n rises. The bound is judged at the first clk_core edge past it, which samples
  // bs_ready as the last edge within the bound left it. A pin that rises on a clock edge may not
  // have stamped its rise time yet there, so the bound waits for a rise later than the last edge
  // that saw the pin low.
  localparam int READY_CYCLES = 6200;
  localparam realtime READY_AFTER_RING = 50ns;
  realtime core_rise_time = 0;
  realtime ring_rise_time = 0;
  realtime core_low_time = -1;
  realtime ring_low_time = -1;
  bit ready_pending = 1'b0;

  always @(posedge rst_core_n)
    core_rise_time = $realtime;

  always @(posedge rst_ring_n)
    ring_rise_time = $realtime;

  function automatic realtime ready_due();
    realtime core_due = core_rise_time + READY_CYCLES * period_ns * 1ns;
    realtime ring_due = ring_rise_time + READY_AFTER_RING;
    return core_due > ring_due ? core_due : ring_due;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_low_time = $realtime;
    if (!rst_ring_n)
      ring_low_time = $realtime;
    if (!rst_core_n) begin
      ready_pending <= 1'b1;
    end else if (ready_pending && bs_ready === 1'b1) begin
      ready_pending <= 1'b0;
    end else if (ready_pending && core_rise_time > core_low_time && ring_rise_time > ring_low_time &&
                 $realtime > ready_due()) begin
      ready_pending <= 1'b0;
      if (checks_on)
        fail($sformatf("bs_ready still low %0.1f cycles after rst_core_n rose and %0.1f ns after rst_ring_n rose, bound %0d cycles or %0.0f ns",
                       ($realtime - core_rise_time) / period_ns, $realtime - ring_rise_time, READY_CYCLES,
                       READY_AFTER_RING));
    end
  end

  task automatic wait_core_ready();
    longint start = cycle;
    while (bs_ready !== 1'b1 && cycle - start < TABLE_FILL_LIMIT)
      @(posedge clk_core);
    if (bs_ready !== 1'b1)
      fail($sformatf("bs_ready still low %0d cycles after the core reset", TABLE_FILL_LIMIT));
    else
      $display("%t bs_ready after %0d cycles", $realtime, cycle - core_release_cycle);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #50ns;
    rst_ring_n = 1'b1;
    #3ns;
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    repeat (4) @(posedge ring_clk);
    checks_on = 1'b1;
  endtask

  // Driver control
  task automatic run_to(input int s, input int w);
    stop_symbol = s;
    stop_word = w;
    while (!(drv_symbol == s && drv_word == w && !drive_valid) && !(s >= symbols_total && drv_symbol >= symbols_total))
      @(posedge clk_core);
  endtask

  function automatic int hold(input int k);
    int found = 0;
    for (int s = 0; s < symbols_total; s++)
      if ((flags(s) & FLAG_HOLD) != 0) begin
        if (found == k)
          return s;
        found++;
      end
    return symbols_total;
  endfunction

  task automatic drain();
    while (expected_queue.size() != 0)
      @(posedge clk_core);
  endtask

  task automatic run_all();
    run_to(symbols_total, 0);
    drain();
  endtask

  function automatic bit symbols_done_through(input int s);
    if (drv_symbol <= s)
      return 1'b0;
    foreach (expected_queue[i])
      if (expected_queue[i] <= s)
        return 1'b0;
    return 1'b1;
  endfunction

  // Status and counters against the model
  task automatic check_status(input string what);
    logic [15:0] value;
    ring_read(STATUS, value);
    if (value[0] !== desc_error_model || value[1] !== (parity_model != 0) || value[2] !== saturation_model ||
        value[8] !== 1'b1 || value[9] !== 1'b1 || value[7:3] !== 0 || value[15:10] !== 0)
      fail($sformatf("%s: STATUS %h, expected desc_error %b, parity_error %b, saturation %b, tables_ready and settings_applied",
                     what, value, desc_error_model, parity_model != 0, saturation_model));
    expect_register(DROP_COUNT, 16'(drop_model > 16'hFFFF ? 16'hFFFF : drop_model), what);
    expect_register(PARITY_COUNT, 16'(parity_model), what);
    expect_register(SAT_COUNT, 16'(sat_model > 16'hFFFF ? 16'hFFFF : sat_model), what);
  endtask

  task automatic check_counters(input string what);
    settle();
    check_status(what);
    expect_register(SYMBOL_COUNT, 16'(symbols_sent_model), what);
  endtask

  task automatic check_gains(input string what);
    for (int c = 0; c < 4; c++)
      expect_register(GAIN0 + 7'(c), ring_gain[c], what);
  endtask

  // Counters read while traffic runs never run ahead of the outputs seen here
  logic [15:0] last_symbol_count = '0;

  // Reads within 10 us of a reset, or with a reset among them, are not judged, because the copy
  // lags and the tables refill. Callers pause between rounds so that gain requests get the ring.
  task automatic read_during_traffic();
    logic [15:0] count;
    logic [15:0] status;
    logic [15:0] id;
    int resets_before;
    bit judged;
    resets_before = resets_started;
    judged = $realtime - core_reset_time > 10us && $realtime - ring_reset_time > 10us;
    ring_read(SYMBOL_COUNT, count);
    ring_read(STATUS, status);
    ring_read(ID, id);
    if (resets_started != resets_before || !judged) begin
      last_symbol_count = '0;
      return;
    end
    if (count > 16'(symbols_sent_model) || count < last_symbol_count)
      fail($sformatf("SYMBOL_COUNT %0d during traffic, %0d sent, last read %0d", count, symbols_sent_model,
                     last_symbol_count));
    last_symbol_count = count;
    if ((parity_flip_edge < 0 && status[1] !== 1'b0) || status[8] !== 1'b1)
      fail($sformatf("STATUS %h during traffic", status));
    if (id !== ID_VALUE)
      fail($sformatf("ID %h during traffic", id));
  endtask

  // Watchdog
  longint watchdog_cycles = 250000;

  always @(posedge clk_core) begin
    if (checks_on && cycle - last_transfer_cycle > 60000 && (expected_queue.size() != 0 ||
        (drv_symbol < symbols_total && !(drv_symbol == stop_symbol && drv_word == stop_word)))) begin
      $display("%t ERROR: watchdog, no transfer for 60000 cycles (symbol %0d word %0d, %0d outstanding)",
               $realtime, drv_symbol, drv_word, expected_queue.size());
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("%t ERROR: watchdog, run longer than %0d cycles", $realtime, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Runs

  logic [15:0] base_gains [4] = '{16'h2000, 16'h2C00, 16'h1A00, 16'h3600};
  logic [15:0] test_gains [4] = '{16'h1C00, 16'h2E00, 16'h1200, 16'h3400};

  task automatic test_sizes();
    set_gains(base_gains);
    gap_percent = 20;
    ready_percent = 70;
    run_all();
    check_counters("sizes");
  endtask

  task automatic test_workload();
    longint interval;
    longint worst = 0;
    set_gains(base_gains);
    gap_percent = 0;
    ready_percent = 100;
    run_all();
    for (int s = 1; s < symbols_total; s++) begin
      interval = last_beat_cycle[s] - last_beat_cycle[s - 1];
      $display("symbol %0d interval %0d cycles", s, interval);
      if (s >= 2 && interval > worst)
        worst = interval;
    end
    $display("FIGURE symbol_cycles %0d", worst);
    if (worst > SYMBOL_LIMIT)
      fail($sformatf("3240-point symbol interval %0d cycles, limit %0d", worst, SYMBOL_LIMIT));
    check_counters("workload");
  endtask

  task automatic test_placeholders();
    set_gains(base_gains);
    gap_percent = 15;
    ready_percent = 80;
    run_all();
    check_counters("placeholders");
  endtask

  task automatic test_errors();
    set_gains(base_gains);
    gap_percent = 10;
    ready_percent = 80;
    run_to(hold(0), 0);
    drain();
    if (parity_flip_edge >= 0) begin
      if (cycle <= parity_flip_edge)
        fail($sformatf("errors: the parity flip at clock edge %0d comes after the first symbols", parity_flip_edge));
      parity_model = 1;
    end
    check_counters("errors");
    if (drop_model == 0)
      fail("errors: no symbol was dropped");

    // clear desc_error with its counter
    ring_write(STATUS, 16'h0001);
    settle();
    drop_model = 0;
    desc_error_model = 1'b0;
    check_counters("errors after clear");

    // DROP_COUNT saturates
    gap_percent = 0;
    repeat_symbol = hold(0);
    repeat_left = 32'hFFFF + 2;
    run_all();
    check_counters("DROP_COUNT saturation");

    // a core reset clears the status bits and counters
    core_reset(16);
    wait_core_ready();
    check_counters("errors after the core reset");
  endtask

  task automatic test_offsets();
    set_gains(base_gains);
    gap_percent = 10;
    ready_percent = 90;
    run_all();
    check_counters("offsets");
  endtask

  task automatic ring_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                            input logic [7:0] b3, input logic [7:0] b4, input logic [7:0] b5,
                            input logic [7:0] b6, input logic [7:0] b7, input int count);
    logic [7:0] bytes [16];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    bytes[3] = b3;
    bytes[4] = b4;
    bytes[5] = b5;
    bytes[6] = b6;
    bytes[7] = b7;
    ring_lock();
    ring_send(bytes, count);
    ring_unlock();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [6:0] unused [7] = '{7'h06, 7'h07, 7'h0C, 7'h0F, 7'h10, 7'h40, 7'h7F};

    // reset values, read while the tables are still filling
    expect_register(ID, ID_VALUE, "reset value");
    ring_read(STATUS, value);
    if (value[2:0] !== 3'b000 || value[8] !== 1'b0)
      fail($sformatf("STATUS %h after reset, expected no status bits and tables_ready low", value));
    for (int a = int'(DROP_COUNT); a <= int'(SYMBOL_COUNT); a++)
      expect_register(7'(a), 16'h0000, "reset value");
    check_gains("reset value");
    foreach (unused[i])
      expect_register(unused[i], 16'h0000, "unused address");

    // writes to read-only and unused addresses
    ring_write(ID, 16'h1234);
    for (int a = int'(DROP_COUNT); a <= int'(SYMBOL_COUNT); a++)
      ring_write(7'(a), 16'h5555);
    foreach (unused[i])
      ring_write(unused[i], 16'hFFFF);
    expect_register(ID, ID_VALUE, "read-only write");
    for (int a = int'(DROP_COUNT); a <= int'(SYMBOL_COUNT); a++)
      expect_register(7'(a), 16'h0000, "read-only write");
    foreach (unused[i])
      expect_register(unused[i], 16'h0000, "unused write");

    // frames for other nodes pass unchanged and do nothing
    ring_frame(8'h5B, 8'h88, 8'h77, 8'h77, 0, 0, 0, 0, 4);
    ring_frame(8'h00, 8'h89, 8'h66, 8'h66, 0, 0, 0, 0, 4);
    ring_frame(8'hDA, 8'h8A, 8'h55, 8'h55, 0, 0, 0, 0, 4);
    ring_frame(8'hA5, 8'h08, 8'h12, 8'h34, 0, 0, 0, 0, 4);
    ring_frame(8'h5B, 8'h00, 8'hC3, 8'h3C, 0, 0, 0, 0, 4);
    check_gains("other node");

    // short frames do nothing
    ring_frame(NODE, 8'h88, 8'h11, 0, 0, 0, 0, 0, 3);
    ring_frame(NODE, 8'h89, 0, 0, 0, 0, 0, 0, 2);
    ring_frame(NODE, 0, 0, 0, 0, 0, 0, 0, 1);
    ring_frame(NODE, 8'h00, 0, 0, 0, 0, 0, 0, 2);
    ring_frame(NODE, 8'h00, 8'hAA, 0, 0, 0, 0, 0, 3);
    repeat (2) @(posedge ring_clk);
    if (protocol.read_data[15:8] !== ID_VALUE[15:8])
      fail($sformatf("read frame cut after byte 2 left with byte 2 %h, expected %h", protocol.read_data[15:8],
                     ID_VALUE[15:8]));
    check_gains("short frame");

    // long frames act on their first four bytes only
    ring_frame(NODE, 8'h89, 8'h23, 8'h45, NODE, 8'h88, 0, 0, 6);
    ring_gain[1] = 16'h2345;
    ring_frame(NODE, 8'h8A, 8'h13, 8'h57, NODE, 8'h89, 8'h11, 8'h11, 8);
    ring_gain[2] = 16'h1357;
    ring_frame(NODE, 8'h00, 8'h00, 8'h00, NODE, 8'h88, 8'h01, 8'h02, 8);
    check_gains("long frame");

    // the four carriers, with reads while traffic runs
    set_gains(test_gains);
    check_gains("gains");
    wait_core_ready();
    gap_percent = 10;
    ready_percent = 90;
    stop_symbol = hold(1);
    while (drv_symbol < hold(1) || expected_queue.size() != 0) begin
      read_during_traffic();
      repeat (200) @(posedge clk_core);
    end
    check_counters("carriers");

    // a gain written while the symbol loads applies from the next descriptor
    run_to(hold(1), 3 + 60);
    ring_write(GAIN0, 16'h2600);
    run_to(hold(2), 0);
    settle();
    core_gain = ring_gain;

    // the next change reaches the core during the transform, through the driver's request
    run_to(hold(3), 0);
    drain();
    check_counters("gain change");

    // two quick writes to one register, the second wins
    ring_write(GAIN0 + 2, 16'h0100);
    ring_write(GAIN0 + 2, 16'h2A00);
    settle();
    core_gain = ring_gain;
    run_to(hold(4), 0);
    drain();
    check_gains("second write");

    // STATUS writes in each ring cycle around the start of a merged transfer
    for (int spacing = 0; spacing < 6; spacing++) begin
      ring_lock();
      ring_write_frame(NODE, STATUS, 16'h0000);
      ring_write_frame(NODE, STATUS, 16'h0000);
      repeat (spacing) @(posedge ring_clk);
      ring_write_frame(NODE, STATUS, 16'h0000);
      ring_unlock();
      settings_writes += 3;
    end
    settle();
    check_gains("merged STATUS writes");
    check_counters("merged STATUS writes");

    // saturation and its clear
    ring_write(GAIN0 + 1, 16'hF000);
    settle();
    core_gain = ring_gain;
    run_to(hold(5), 0);
    drain();
    check_counters("saturation");
    if (sat_model == 0)
      fail("saturation: the model expects no saturated samples");
    ring_write(STATUS, 16'h0004);
    settle();
    sat_model = 0;
    saturation_model = 1'b0;
    check_counters("saturation cleared");

    // status and counters while traffic runs
    stop_symbol = symbols_total;
    stop_word = 0;
    while (drv_symbol < symbols_total || expected_queue.size() != 0) begin
      read_during_traffic();
      repeat (200) @(posedge clk_core);
    end
    check_counters("ring");
  endtask

  // Sends the symbols from hold point block to the next one and names the step if any of their
  // beats differ, then reads the gains back.
  task automatic send_block(input int block, input string what);
    int errors_before = beat_errors;
    run_to(hold(block + 1), 0);
    drain();
    if (beat_errors != errors_before)
      fail($sformatf("%s: %0d beats differ from the model at the gains that GAIN0..3 hold", what,
                     beat_errors - errors_before));
    check_gains(what);
  endtask

  task automatic check_carriers(input int block, input string what);
    wait_core_ready();
    send_block(block, what);
  endtask

  task automatic wait_beat(input int s, input int b);
    while (!(expected_queue.size() != 0 && expected_queue[0] == s && mon_beat >= b) && !symbols_done_through(s))
      @(posedge clk_core);
  endtask

  task automatic test_reset_core();
    // mid-traffic after an even number of writes
    set_gains(test_gains);
    gap_percent = 10;
    ready_percent = 90;
    expect_access = 1'b1;
    stop_symbol = hold(1);
    wait_beat(2, 5);
    core_reset(20);
    check_gains("core reset after even writes");
    wait_core_ready();
    run_to(hold(1), 0);
    run_to(hold(2), 0);
    drain();
    check_counters("core reset after even writes");

    // mid-traffic after an odd number of writes
    ring_write(GAIN0 + 2, 16'h2400);
    settle();
    core_gain = ring_gain;
    if (settings_writes % 2 != 1)
      fail($sformatf("%0d settings writes, expected an odd count", settings_writes));
    stop_symbol = hold(3);
    wait_beat(hold(2) + 1, 3);
    core_reset(20);
    check_gains("core reset after odd writes");
    wait_core_ready();
    run_to(hold(3), 0);
    run_to(hold(4), 0);
    drain();
    check_counters("core reset after odd writes");

    // in each cycle of a bit-stream sequence
    gap_percent = 0;
    ready_percent = 100;
    for (int position = 0; position < 5; position++) begin
      automatic int done = symbols_done;
      @(negedge clk_core);
      stop_symbol = hold(5 + position);
      repeat (position) @(negedge clk_core);
      core_reset(16);
      wait_core_ready();
      run_to(hold(5 + position), 0);
      drain();
      if (symbols_done - done < 2)
        fail($sformatf("%0d symbols after the core reset, expected 2", symbols_done - done));
    end

    // in each cycle of a beat sequence
    for (int position = 0; position < 4; position++) begin
      automatic int block = hold(9 + position);
      run_to(block + 1, 0);
      wait_beat(block, 1 + position);
      @(negedge clk_core);
      fork
        core_reset(16 + position);
        begin
          @(posedge clk_core);
          stop_symbol = hold(10 + position);
        end
      join
      wait_core_ready();
      run_to(hold(10 + position), 0);
      drain();
    end
    run_all();
    check_counters("reset_core");
  endtask

  // The bench sends the first frame after a ring reset in the fifth cycle after the pin rises.
  task automatic read_after_ring_reset(input string what);
    logic [15:0] value;
    ring_read(ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID %h in the first frame after the quiet time", what, value));
    if (protocol.first_byte_edge != 5)
      fail($sformatf("%s: first byte on ring_clk edge %0d after the reset, expected 5", what, protocol.first_byte_edge));
  endtask

  // Stops the bit stream before symbol next and resets the ring while the symbols before it are
  // still being transformed and sent. The driver goes on to symbol then once the reset gains are
  // due, while the gains are read back.
  task automatic ring_reset_in_flight(input int next, input int then, input string what);
    run_to(next, 0);
    if (expected_queue.size() == 0)
      fail($sformatf("%s: no symbol in flight at the ring reset", what));
    else if (expected_queue.size() == 1)
      wait_beat(expected_queue[0], 3);
    else
      wait_beat(expected_queue[expected_queue.size() - 2], 3);
    take_settings_lock();
    ring_reset(4);
    read_after_ring_reset(what);
    stop_symbol = then;
    check_gains(what);
    settings_lock = 1'b0;
  endtask

  // Power-up with the core reset first and the ring reset ring_delay cycles after it ends, by
  // which time the core has fetched the ring side's power-up state. A start of zeros resets the
  // ring side through its synchronizer on its first edges, so the bench then writes gains before
  // any reset to give it a power-up state of other gains.
  task automatic power_up_core_first(input int ring_delay);
    logic [15:0] power_up_gains [4] = '{16'h3800, 16'h4800, 16'h5800, 16'h6800};
    repeat (4) @(posedge ring_clk);
    for (int c = 0; c < 4; c++) begin
      ring_lock();
      ring_write_frame(NODE, GAIN0 + 7'(c), power_up_gains[c]);
      ring_unlock();
    end
    core_reset(16);
    repeat (ring_delay) @(posedge clk_core);
    ring_reset_now(4);
    checks_on = 1'b1;
  endtask

  task automatic test_reset_ring();
    logic [15:0] written_gains [4] = '{16'h3000, 16'h4000, 16'h5000, 16'h6000};
    logic [15:0] sticky_gains [4] = '{16'h3000, 16'hF000, 16'h5000, 16'h6000};
    auto_gain = 1'b0;
    gap_percent = 10;
    ready_percent = 90;

    // core reset first from power-up, no write
    check_carriers(0, "core reset first from power-up");

    // after writes of all four gains, reset with symbols in flight
    for (int c = 0; c < 4; c++)
      ring_write(GAIN0 + 7'(c), written_gains[c]);
    wait_write_latency();
    ring_reset_in_flight(hold(2), hold(3), "ring reset after writes of every gain");
    send_block(2, "ring reset after writes of every gain");

    // a STATUS write that clears nothing, then a write of one gain
    ring_write(STATUS, 16'h0000);
    wait_write_latency();
    send_block(3, "STATUS write after the ring reset");
    ring_write(GAIN0 + 2, 16'h2800);
    wait_write_latency();
    send_block(4, "one gain written after the ring reset");
    check_counters("ring reset after writes of every gain");

    // after an odd number of writes
    for (int c = 0; c < 3; c++)
      ring_write(GAIN0 + 7'(c), test_gains[c]);
    ring_write(GAIN0 + 3, 16'h2100);
    ring_write(GAIN0 + 3, 16'h2200);
    wait_write_latency();
    ring_reset_in_flight(hold(6), hold(7), "ring reset after odd writes");
    send_block(6, "ring reset after odd writes");
    check_counters("ring resets in traffic");

    // in each ring_clk cycle of a settings transfer and at a few clk_core offsets
    for (int iteration = 0; iteration < 11; iteration++) begin
      automatic int ring_cycles = iteration < 8 ? iteration : iteration - 6;
      automatic real offset_ns = iteration < 8 ? 2.0 : 2.0 + (iteration - 7) * 2.3 * period_ns;
      automatic realtime target;
      set_gains(test_gains);
      run_to(hold(8 + 2 * iteration), 0);
      ring_lock();
      ring_write_frame(NODE, GAIN0, 16'h2400 + 16'(iteration * 16'h100));
      target = last_byte_time + ring_cycles * 10ns + offset_ns * 1ns;
      if (target > $realtime)
        #(target - $realtime);
      ring_unlock();
      ring_reset_now(4);
      read_after_ring_reset("ring reset in a transfer");
      stop_symbol = hold(9 + 2 * iteration);
      send_block(8 + 2 * iteration, $sformatf("ring reset %0d ring_clk cycles and %0.1f ns after a gain write",
                                              ring_cycles, offset_ns));
    end

    // sticky bits and counters from a dropped symbol and saturated samples
    set_gains(sticky_gains);
    send_block(29, "sticky bits");
    check_counters("sticky bits");
    if (!desc_error_model || !saturation_model || drop_model == 0 || sat_model == 0)
      fail("bench: status bits or counters still clear before the cut STATUS writes");

    // a STATUS write with every clear bit, its byte 3 on the first, second or third ring_clk edge
    // after rst_ring_n falls, with other gains written before it
    for (int after_fall = 1; after_fall <= 3; after_fall++) begin
      automatic string what = $sformatf("STATUS write with byte 3 on edge %0d after rst_ring_n fell", after_fall);
      automatic realtime cut_time;
      for (int c = 0; c < 4; c++)
        ring_write(GAIN0 + 7'(c), written_gains[c]);
      wait_write_latency();
      ring_lock();
      fork
        ring_write_frame(NODE, STATUS, 16'h0007);
        begin
          repeat (5 - after_fall) @(posedge ring_clk);
          #1ns;
          ring_reset_now(4);
        end
      join
      ring_unlock();
      cut_time = last_byte_time;
      read_after_ring_reset(what);
      send_block(29 + after_fall, what);
      if (cut_time + WRITE_LATENCY + COPY_LAG + 100ns > $realtime)
        #(cut_time + WRITE_LATENCY + COPY_LAG + 100ns - $realtime);
      check_status(what);
    end

    // the same clear when no reset cuts it
    ring_write(STATUS, 16'h0007);
    settle();
    drop_model = 0;
    sat_model = 0;
    desc_error_model = 1'b0;
    saturation_model = 1'b0;
    check_counters("STATUS write after the cut ones");
    run_all();
    check_counters("reset_ring");
  endtask

  // Drives one frame on clk_core in test mode and checks the bytes that leave one cycle later.
  task automatic test_mode_frame(input logic [7:0] bytes [4], input logic [7:0] expected [4], input bit forwarded,
                                 input string what);
    for (int i = 0; i <= 5; i++) begin
      @(negedge clk_core);
      if (i > 0 && i <= 4) begin
        if (ring_out_valid !== forwarded)
          fail($sformatf("%s: ring_out_valid=%b on byte %0d, expected %b", what, ring_out_valid, i - 1, forwarded));
        else if (forwarded && ring_out_data !== expected[i - 1])
          fail($sformatf("%s: byte %0d left as %h, expected %h", what, i - 1, ring_out_data, expected[i - 1]));
      end else if (i == 5 && ring_out_valid !== 1'b0) begin
        fail($sformatf("%s: ring_out_valid=%b after the frame", what, ring_out_valid));
      end
      ring_in_valid = i < 4;
      ring_in_data = i < 4 ? bytes[i] : 8'(random32());
    end
  endtask

  task automatic test_mode_resets();
    logic [7:0] read_id [4] = '{NODE, 8'h00, 8'hC3, 8'h3C};
    logic [7:0] id_reply [4] = '{NODE, 8'h00, ID_VALUE[15:8], ID_VALUE[7:0]};
    logic [7:0] other [4] = '{8'h5B, 8'h88, 8'h12, 8'h34};

    ring_lock();
    take_settings_lock();

    // enter with the ring side in reset, so the clock switch cannot upset it
    @(negedge ring_clk);
    #1ns;
    hold_descriptors();
    rst_ring_n = 1'b0;
    ring_reset_time = $realtime;
    foreach (ring_gain[c])
      ring_gain[c] = DEFAULT_GAIN;
    repeat (4) @(negedge ring_clk);
    @(negedge clk_core);
    test_mode = 1'b1;

    // the ring reset pin holds the node directly
    test_mode_frame(other, other, 1'b0, "test mode, rst_ring_n low");
    @(negedge clk_core);
    rst_ring_n = 1'b1;
    test_mode_frame(read_id, id_reply, 1'b1, "test mode, ID read");
    test_mode_frame(other, other, 1'b1, "test mode, other node");
    @(negedge clk_core);
    rst_ring_n = 1'b0;
    #200ps;
    test_mode_frame(other, other, 1'b0, "test mode, rst_ring_n low again");
    @(negedge clk_core);
    rst_ring_n = 1'b1;
    test_mode_frame(read_id, id_reply, 1'b1, "test mode, ID read after the ring reset");

    // the core reset pin drops bs_ready within the cycle
    if (bs_ready !== 1'b1)
      fail("test mode: bs_ready low before the core reset");
    @(negedge clk_core);
    resets_started++;
    rst_core_n = 1'b0;
    #200ps;
    if (bs_ready !== 1'b0)
      fail("test mode: bs_ready still high 200 ps after rst_core_n fell");
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_gain = ring_gain;
    core_release_cycle = cycle;
    core_reset_time = $realtime;
    #200ps;
    if (bs_ready !== 1'b0)
      fail("test mode: bs_ready high right after the core reset");
    wait_core_ready();

    // leave with the ring side held in reset across the clock switch
    @(negedge clk_core);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_core);
    test_mode = 1'b0;
    ring_unlock();
    @(negedge ring_clk);
    #1ns;
    ring_reset_now(4);
    read_after_ring_reset("ring reset after test mode");
    check_gains("ring reset after test mode");
    settings_lock = 1'b0;
    check_counters("test mode");
  endtask

  // Reads through a core reset held for 10 us, with status bits and counters set before it. They
  // return the last copy before the reset until a ring reset inside it, the reset values after
  // that, and the core's cleared values within 1 us of its end.
  localparam int LONG_RESET_CYCLES = 11000;

  task automatic expect_copy(input logic [15:0] status, input int drops, input int saturations, input int symbols,
                             input string what);
    expect_register(STATUS, status, what);
    expect_register(DROP_COUNT, 16'(drops), what);
    expect_register(SAT_COUNT, 16'(saturations), what);
    expect_register(SYMBOL_COUNT, 16'(symbols), what);
  endtask

  task automatic long_core_reset();
    logic [15:0] status = {6'b000000, 2'b11, 5'b00000, saturation_model, parity_model != 0, desc_error_model};
    int drops = drop_model;
    int saturations = sat_model;
    int symbols = symbols_sent_model;
    logic [15:0] value;
    if (!desc_error_model || !saturation_model || drops == 0 || symbols == 0)
      fail("bench: status bits or counters still clear before the long core reset");
    @(negedge clk_core);
    fork
      core_reset(LONG_RESET_CYCLES);
      begin
        #(COPY_LAG + 500ns);
        expect_copy(status, drops, saturations, symbols, "long core reset");
        ring_reset(4);
        read_after_ring_reset("ring reset inside a long core reset");
        #(COPY_LAG + 500ns);
        expect_copy(16'h0000, 0, 0, 0, "long core reset after a ring reset inside it");
      end
    join

    // The core takes the settings within 200 ns of the end, so settings_applied reads 1 from
    // 1.2 us. Byte 2 of the read is taken 30 to 40 ns after it starts.
    #(core_reset_time + COPY_LAG + 220ns - $realtime);
    ring_read(STATUS, value);
    if (value[2:0] !== 3'b000 || value[9] !== 1'b1 || value[7:3] !== 0 || value[15:10] !== 0)
      fail($sformatf("STATUS %h 1.2 us after a long core reset, expected settings_applied and no sticky bit", value));
    expect_register(DROP_COUNT, 16'h0000, "1.2 us after a long core reset");
    expect_register(SAT_COUNT, 16'h0000, "1.2 us after a long core reset");
    expect_register(SYMBOL_COUNT, 16'h0000, "1.2 us after a long core reset");
  endtask

  // Release of the late ring reset in clk_core cycles after the core reset ends
  localparam int LATE_RING_LAG = 6170;

  task automatic test_resets();
    logic [15:0] apart_gains [4] = '{16'h3000, 16'h4000, 16'h5000, 16'h6000};
    int apart_lags [7] = '{-30, 8, 20, 40, 60, 120, 216};
    int block = 4;
    int late_ring_cycles;
    real late_lag;

    // both resets at their minimum length from the power-up state, then no write
    repeat (10) @(posedge clk_core);
    @(negedge ring_clk);
    #1ns;
    fork
      ring_reset_now(4);
      begin
        core_reset(16);
      end
      begin
        #30ns;
        checks_on = 1'b1;
      end
    join
    core_gain = ring_gain;
    expect_access = 1'b1;
    auto_gain = 1'b0;
    ready_percent = 90;
    check_carriers(0, "both resets from power-up");
    auto_gain = 1'b1;
    set_gains(base_gains);
    run_to(hold(2), 0);
    drain();
    check_counters("both resets from power-up");

    // core alone, first held for 10 us, then once while the tables fill
    long_core_reset();
    while (cycle - core_release_cycle < 3000)
      @(posedge clk_core);
    if (bs_ready !== 1'b0)
      fail("bs_ready high 3000 cycles after the core reset");
    @(negedge clk_core);
    core_reset(16);
    wait_core_ready();
    run_to(hold(3), 0);
    drain();
    check_counters("core reset at minimum length");

    // ring alone
    ring_reset(4);
    read_after_ring_reset("ring reset at minimum length");
    check_gains("ring reset at minimum length");
    run_to(hold(4), 0);
    drain();
    check_counters("ring reset at minimum length");

    // both at their minimum length, falling together just after the ring_clk edge that comes
    // edges after the one that takes byte 3 of a gain write, so that the write's transfer is in
    // each of its cycles, or before byte 3 arrives (byte 3 on the third, second or first edge
    // after the fall for -3, -2 and -1)
    auto_gain = 1'b0;
    for (int edges = -3; edges < 10; edges++) begin
      automatic int c = (edges + 3) % 4;
      ring_lock();
      fork
        ring_write_frame(NODE, GAIN0 + 7'(c), 16'h3000 + 16'(edges + 3) * 16'h0300);
        begin
          repeat (5 + edges) @(posedge ring_clk);
          #1ns;
          fork
            ring_reset_now(4);
            core_reset(16);
          join
        end
      join
      ring_unlock();
      core_gain = ring_gain;
      check_carriers(block++, $sformatf("both resets %0d ring_clk cycles after a gain write", edges));
    end

    // the core reset first and the ring reset lag clk_core cycles after it falls, from while the
    // core still fetches the written gains to 200 cycles after it has ended, and once the other way
    foreach (apart_lags[i]) begin
      automatic int lag = apart_lags[i];
      for (int c = 0; c < 4; c++)
        ring_write(GAIN0 + 7'(c), apart_gains[c]);
      wait_write_latency();
      @(negedge clk_core);
      fork
        begin
          if (lag < 0)
            #(-lag * period_ns * 1ns);
          core_reset(16);
        end
        begin
          if (lag > 0)
            #(lag * period_ns * 1ns);
          ring_reset_now(4);
        end
      join
      core_gain = ring_gain;
      check_carriers(block++, $sformatf("ring reset %0d cycles after the core reset", lag));
    end

    // the ring reset from the fall of the core reset until late in the table fill, so that the
    // core waits for the ring side's transfer and the 50 ns term of the bs_ready bound decides
    late_ring_cycles = int'((16 + LATE_RING_LAG) * period_ns / 10.0);
    @(negedge ring_clk);
    #1ns;
    fork
      ring_reset_now(late_ring_cycles);
      core_reset(16);
    join
    late_lag = (ring_reset_time - core_reset_time) / period_ns;
    if (late_lag < 6100.0 || late_lag >= 6200.0 || late_lag + READY_AFTER_RING / period_ns <= READY_CYCLES)
      fail($sformatf("bench: rst_ring_n rose %0.1f cycles after rst_core_n, where the 50 ns term does not decide",
                     late_lag));
    core_gain = ring_gain;
    check_carriers(block++, $sformatf("ring reset released %0.1f cycles after the core reset", late_lag));
    auto_gain = 1'b1;

    // test mode, where both reset pins act at once and the ring side runs on clk_core
    test_mode_resets();

    // both, overlapping
    @(negedge ring_clk);
    #3ns;
    fork
      ring_reset_now(4);
      begin
        #7ns;
        core_reset(16);
      end
    join
    core_gain = ring_gain;
    wait_core_ready();
    run_all();
    check_counters("resets");
  endtask

  task automatic test_drain_while_loading();
    set_gains(base_gains);
    gap_percent = 0;
    ready_percent = 100;
    for (int k = 0; k < 3; k++) begin
      automatic int next = hold(k);
      automatic int previous = next - 1;
      automatic int pause = beat_count(previous) * 10;
      run_to(next, 0);
      run_to(next, 3 + (word_count(next) - 3) / 2);
      repeat (pause) @(posedge clk_core);
      if (!symbols_done_through(previous))
        fail($sformatf("symbol %0d not out %0d cycles into a pause of the next load", previous, pause));
      stop_symbol = hold(k + 1);
      stop_word = 0;
    end

    // short trios with the output held off from the start, one cycle longer each time
    // The second result waits behind the first, and in one trial its drain starts in the cycle
    // in which the third transform ends.
    for (int trial = 0; hold(3 + trial) < symbols_total; trial++) begin
      automatic int first = hold(3 + trial);
      run_to(first, 0);
      drain();
      ready_hold = 1'b1;
      stop_symbol = first + 3;
      repeat (DRAIN_HOLD_BASE + trial) @(posedge clk_core);
      ready_hold = 1'b0;
    end
    run_all();
    check_counters("drain_while_loading");
  endtask

  task automatic test_stress();
    int core_reset_at;
    int ring_reset_at;
    set_gains(base_gains);
    gap_percent = random32() % 40;
    max_gap = 1 + random32() % 8;
    ready_percent = 40 + random32() % 61;
    core_reset_at = 10 + random32() % 30;
    ring_reset_at = 10 + random32() % 40;
    $display("stress: gaps %0d%% up to %0d, ready %0d%%, core reset at %0d, ring reset at %0d",
             gap_percent, max_gap, ready_percent, core_reset_at, ring_reset_at);
    stop_symbol = symbols_total;
    fork
      begin
        while (drv_symbol < core_reset_at)
          @(posedge clk_core);
        repeat (random32() % 500) @(posedge clk_core);
        take_settings_lock();
        #(random32() % 1000 * 1ps);
        core_reset(16 + random32() % 8);
        settings_lock = 1'b0;
      end
      begin
        while (drv_symbol < ring_reset_at)
          @(posedge clk_core);
        repeat (random32() % 500) @(posedge clk_core);
        take_settings_lock();
        ring_reset(4 + random32() % 3);
        settings_lock = 1'b0;
      end
      begin
        while (drv_symbol < symbols_total) begin
          repeat (random32() % 3000) @(posedge clk_core);
          read_during_traffic();
        end
      end
    join
    run_all();
    check_counters("stress");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("parity_flip=%d", parity_flip_edge));
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    void'(random32());
    load_vectors();
    $display("test %s, %0d symbols, period %0.3f ns, ring phase %0.3f ns", test, symbols_total, period_ns,
             ring_phase_ns);
    stop_symbol = 0;
    stop_word = 0;

    if (test == "resets") begin
      test_resets();
    end else if (test == "reset_ring") begin
      power_up_core_first(200);
      test_reset_ring();
    end else begin
      power_up();
      case (test)
        "sizes": test_sizes();
        "workload": test_workload();
        "placeholders": test_placeholders();
        "errors": test_errors();
        "offsets": test_offsets();
        "ring": test_ring();
        "reset_core": test_reset_core();
        "drain_while_loading": test_drain_while_loading();
        "stress": test_stress();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end

    if (symbols_done == 0)
      fail("no symbol came out");
    if (protocol.errors != 0)
      fail($sformatf("%0d protocol errors", protocol.errors));
    $display("test %s: %0d symbols accepted, %0d checked, %0d beats, %0d cycles, %0d errors", test,
             accepted_symbols, symbols_done, beats_taken, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
