// Register file and its clock crossings. The ring side keeps the gains and
// sends all four, with the clear bits, to the core in a four-phase transfer
// from settings_hold. Writes that arrive during a transfer are merged into one
// more, and a ring reset leaves one pending too, so the core ends up with the
// values that the ring side holds whatever it took before that reset. The core
// keeps status and counters and copies a snapshot of all of them to the ring
// side through status_hold, in a four-phase transfer that repeats
// continuously. Only the request, acknowledge and settings-wanted bits cross,
// each through tpc_sync, and held data is taken only under a synchronized
// request.

module tpc_regs
  import tpc_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic ring_clk,
  input  logic rst_ring,

  // ring side access from the node
  input  logic [6:0] reg_address,
  input  logic reg_write,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  // core side events and settings
  input  logic ev_desc_error,
  input  logic [1:0] ev_parity_error,
  input  logic [1:0] ev_saturation,
  input  logic ev_symbol_sent,
  input  logic tables_ready,
  output logic [CARRIERS-1:0][GAIN_BITS-1:0] gain,
  output logic settings_applied
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam logic [6:0] ADDRESS_DROP_COUNT = 7'h02;
  localparam logic [6:0] ADDRESS_PARITY_COUNT = 7'h03;
  localparam logic [6:0] ADDRESS_SAT_COUNT = 7'h04;
  localparam logic [6:0] ADDRESS_SYMBOL_COUNT = 7'h05;
  localparam logic [4:0] ADDRESS_GAIN_BASE = 5'b00010;

  localparam logic [15:0] BLOCK_ID = 16'h7C01;
  localparam logic [GAIN_BITS-1:0] GAIN_RESET = 16'h2000;

  // sticky bits: 0 desc_error, 1 parity_error, 2 saturation
  typedef struct packed {
    logic [CARRIERS-1:0][GAIN_BITS-1:0] gain;
    logic [2:0] clear;
  } settings_t;

  typedef struct packed {
    logic [15:0] drop_count;
    logic [15:0] parity_count;
    logic [15:0] sat_count;
    logic [15:0] symbol_count;
    logic settings_applied;
    logic tables_ready;
    logic [2:0] sticky;
  } status_t;

  typedef enum logic [1:0] {
    SETTINGS_IDLE,
    SETTINGS_LOADED,
    SETTINGS_REQUEST
  } settings_phase_t;

  // ring-side state
  logic [CARRIERS-1:0][GAIN_BITS-1:0] ring_gain;
  logic [2:0] clear_request;
  logic settings_pending;
  settings_phase_t settings_phase;
  logic settings_req;
  settings_t settings_hold;
  logic settings_ack_ring;
  logic settings_wanted_ring;
  logic settings_start;
  logic gain_write;
  logic status_write;

  logic status_req_ring;
  logic status_ack;
  status_t status_copy;

  // core-side state
  logic settings_req_core;
  logic settings_ack;
  logic settings_wanted;
  logic settings_take;
  logic [2:0] clear_now;

  logic status_ack_core;
  logic status_req;
  logic status_loaded;
  logic [5:0] status_quiet;
  logic status_take;
  status_t status_hold;

  logic [15:0] drop_count;
  logic [15:0] parity_count;
  logic [15:0] sat_count;
  logic [15:0] symbol_count;
  logic [2:0] sticky;

  // ring-side synchronizers
  tpc_sync u_settings_ack_sync (
    .clk(ring_clk),
    .d(settings_ack),
    .q(settings_ack_ring)
  );

  tpc_sync u_settings_wanted_sync (
    .clk(ring_clk),
    .d(settings_wanted),
    .q(settings_wanted_ring)
  );

  tpc_sync u_status_req_sync (
    .clk(ring_clk),
    .d(status_req),
    .q(status_req_ring)
  );

  assign gain_write = reg_write && reg_address[6:2] == ADDRESS_GAIN_BASE;
  assign status_write = reg_write && reg_address == ADDRESS_STATUS;

  // A new transfer starts only once the core has dropped its acknowledge,
  // which also holds off the first transfer after a ring reset.
  assign settings_start = settings_phase == SETTINGS_IDLE && !settings_ack_ring
                          && (settings_pending || settings_wanted_ring);

  // register reads
  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      ADDRESS_ID: reg_read_data = BLOCK_ID;
      ADDRESS_STATUS: begin
        reg_read_data[2:0] = status_copy.sticky;
        reg_read_data[8] = status_copy.tables_ready;
        reg_read_data[9] = status_copy.settings_applied;
      end
      ADDRESS_DROP_COUNT: reg_read_data = status_copy.drop_count;
      ADDRESS_PARITY_COUNT: reg_read_data = status_copy.parity_count;
      ADDRESS_SAT_COUNT: reg_read_data = status_copy.sat_count;
      ADDRESS_SYMBOL_COUNT: reg_read_data = status_copy.symbol_count;
      default: begin
        if (reg_address[6:2] == ADDRESS_GAIN_BASE) begin
          reg_read_data = ring_gain[reg_address[1:0]];
        end
      end
    endcase
  end

  // gains, clear bits and the settings transfer
  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      ring_gain <= {CARRIERS{GAIN_RESET}};
      clear_request <= '0;
      settings_pending <= 1'b1;
      settings_phase <= SETTINGS_IDLE;
      settings_req <= 1'b0;
    end else begin
      if (gain_write) begin
        ring_gain[reg_address[1:0]] <= reg_write_data;
      end

      if (gain_write || status_write) begin
        settings_pending <= 1'b1;
      end else if (settings_start) begin
        settings_pending <= 1'b0;
      end

      if (settings_start) begin
        clear_request <= status_write ? reg_write_data[2:0] : 3'b000;
      end else if (status_write) begin
        clear_request <= clear_request | reg_write_data[2:0];
      end

      // The hold is loaded one cycle ahead of the request, so it has been
      // stable for a whole ring_clk cycle when the core first sees the request.
      case (settings_phase)
        SETTINGS_IDLE: begin
          if (settings_start) begin
            settings_phase <= SETTINGS_LOADED;
          end
        end
        SETTINGS_LOADED: begin
          settings_req <= 1'b1;
          settings_phase <= SETTINGS_REQUEST;
        end
        default: begin
          if (settings_ack_ring) begin
            settings_req <= 1'b0;
            settings_phase <= SETTINGS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_ring && settings_start) begin
      settings_hold.gain <= ring_gain;
      settings_hold.clear <= clear_request;
    end
  end

  // status copy
  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      status_ack <= 1'b0;
      status_copy <= '0;
    end else if (status_req_ring && !status_ack) begin
      status_ack <= 1'b1;
      status_copy <= status_hold;
    end else if (!status_req_ring && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // core-side synchronizers
  tpc_sync u_settings_req_sync (
    .clk(clk_core),
    .d(settings_req),
    .q(settings_req_core)
  );

  tpc_sync u_status_ack_sync (
    .clk(clk_core),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign settings_take = settings_req_core && !settings_ack;

  // settings handshake
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settings_ack <= 1'b0;
      settings_wanted <= 1'b1;
      settings_applied <= 1'b0;
      clear_now <= '0;
    end else begin
      clear_now <= '0;
      if (settings_take) begin
        settings_ack <= 1'b1;
        settings_wanted <= 1'b0;
        settings_applied <= 1'b1;
        clear_now <= settings_hold.clear;
      end else if (!settings_req_core && settings_ack) begin
        settings_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (settings_take) begin
      gain <= settings_hold.gain;
    end
  end

  // counters and sticky bits
  function automatic logic [15:0] count_up(logic [15:0] count, logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A clear and an event in the same cycle leave the event counted.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      drop_count <= '0;
      parity_count <= '0;
      sat_count <= '0;
      symbol_count <= '0;
      sticky <= '0;
    end else begin
      drop_count <= count_up(clear_now[0] ? 16'h0000 : drop_count, {1'b0, ev_desc_error});
      parity_count <= count_up(clear_now[1] ? 16'h0000 : parity_count, ev_parity_error);
      sat_count <= count_up(clear_now[2] ? 16'h0000 : sat_count, ev_saturation);
      symbol_count <= symbol_count + 16'(ev_symbol_sent);
      sticky[0] <= (sticky[0] && !clear_now[0]) || ev_desc_error;
      sticky[1] <= (sticky[1] && !clear_now[1]) || ev_parity_error != 2'd0;
      sticky[2] <= (sticky[2] && !clear_now[2]) || ev_saturation != 2'd0;
    end
  end

  // Status snapshots. After a core reset the first snapshot waits 64 cycles:
  // a request cut short by the reset can still be taken by the ring side up to
  // three ring_clk cycles later, and status_hold must not change under it.
  assign status_take = !status_req && !status_loaded && !status_ack_core && status_quiet == '1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      status_req <= 1'b0;
      status_loaded <= 1'b0;
      status_quiet <= '0;
    end else begin
      if (status_quiet != '1) begin
        status_quiet <= status_quiet + 6'd1;
      end

      if (status_req) begin
        if (status_ack_core) begin
          status_req <= 1'b0;
        end
      end else if (status_loaded) begin
        status_req <= 1'b1;
        status_loaded <= 1'b0;
      end else if (status_take) begin
        status_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core && status_take) begin
      status_hold.drop_count <= drop_count;
      status_hold.parity_count <= parity_count;
      status_hold.sat_count <= sat_count;
      status_hold.symbol_count <= symbol_count;
      status_hold.settings_applied <= settings_applied;
      status_hold.tables_ready <= tables_ready;
      status_hold.sticky <= sticky;
    end
  end

endmodule
