`timescale 1ns / 1ps

// Host register interface on clk_host. It holds the control register, the
// configuration of every layer and the bank access registers, and passes
// commits, starts and bank accesses to the core over four-phase handshakes. A
// host reset is held off the handshake registers and the data they carry until
// no transfer is pending, also while the core is in reset, so a transfer taken
// before the clear is carried out and the core never loads a partly cleared
// value. A power-up reset, both resets seen together on POWER_UP_EDGES edges
// in a row, clears them at once instead, since they power up in any state.
// Every register here takes both resets from copies that change only on clock
// edges, so a request is either taken whole or refused, and the outputs never
// change between edges.
module host_interface #(
  parameter int ROWS   = 8,
  parameter int COLS   = 8,
  parameter int LAYERS = 4,
  parameter int POWER_UP_EDGES = 7
) (
  input  logic                          clock,
  input  logic                          port_reset_n,
  input  logic                          core_reset_n,
  input  logic                          host_mode,
  input  logic                          divided_clock,
  input  logic                          divider_phase,

  // Host port
  input  logic                          host_valid,
  input  logic                          host_write,
  input  logic [7:0]                    host_addr,
  input  logic [31:0]                   host_wdata,
  output logic                          host_ready,
  output logic                          host_rvalid,
  output logic [31:0]                   host_rdata,
  output logic                          host_irq,

  // Core handshakes
  output logic                          commit_request,
  input  logic                          commit_acknowledge,
  output logic                          start_request,
  output logic [3:0]                    start_count,
  input  logic                          start_acknowledge,
  input  logic                          done_request,
  output logic                          done_acknowledge,
  input  logic                          core_busy,
  output logic [LAYERS*(ROWS+COLS)-1:0] config_masks,
  output logic [LAYERS*28-1:0]          config_geometry,

  // Bank access handshake
  output logic                          bank_request,
  input  logic                          bank_acknowledge,
  output logic [3:0]                    bank_command_bank,
  output logic                          bank_command_write,
  output logic [7:0]                    bank_command_address,
  output logic [31:0]                   bank_command_data,
  input  logic [31:0]                   bank_read_data
);

  localparam int MASKS_WIDTH = ROWS + COLS;

  if (POWER_UP_EDGES < 2 || POWER_UP_EDGES > 8)
    $error("host_interface: POWER_UP_EDGES must lie between 2 and 8, the range of its 3-bit count");

  // Core handshake synchronizers
  logic commit_ack_synced;
  logic start_ack_synced;
  logic done_request_synced;
  logic core_busy_synced;
  logic bank_ack_synced;

  bit_sync u_commit_acknowledge_sync (
    .clock (clock), .reset_n (core_reset_n), .d (commit_acknowledge), .q (commit_ack_synced)
  );

  bit_sync u_start_acknowledge_sync (
    .clock (clock), .reset_n (core_reset_n), .d (start_acknowledge), .q (start_ack_synced)
  );

  bit_sync u_done_request_sync (
    .clock (clock), .reset_n (core_reset_n), .d (done_request), .q (done_request_synced)
  );

  bit_sync u_core_busy_sync (
    .clock (clock), .reset_n (core_reset_n), .d (core_busy), .q (core_busy_synced)
  );

  bit_sync u_bank_acknowledge_sync (
    .clock (clock), .reset_n (core_reset_n), .d (bank_acknowledge), .q (bank_ack_synced)
  );

  // Held-off reset of the transfer registers
  logic commit_request_q;
  logic start_request_q;
  logic bank_request_q;
  logic bank_idle;
  logic transfer_idle;
  logic reset_request;
  logic transfer_clear;
  logic clear_pending_q;

  logic [2:0] both_reset_edges_q;
  logic       both_in_reset;
  logic       power_up_clear;
  logic       clear_allowed;

  assign bank_idle      = ~bank_request_q & ~bank_ack_synced;
  assign transfer_idle  = ~commit_request_q & ~commit_ack_synced & ~start_request_q & ~start_ack_synced & bank_idle;
  assign reset_request  = ~port_reset_n | clear_pending_q;

  // Power-up reset
  // A request register has no reset of its own and may power up set, which to
  // the port looks like a transfer that it took. Clk_host edges at which both
  // copies are asserted are counted, and on the POWER_UP_EDGES-th in a row the
  // clear is applied whatever handshake is open. The core's synchronizers of
  // the requests are still held in reset then, so none is carried out. The
  // count restarts whenever either copy is released, so it
  // starts from zero in every reset after power-up.
  assign both_in_reset  = ~port_reset_n & ~core_reset_n;
  assign power_up_clear = both_in_reset & (both_reset_edges_q == 3'(POWER_UP_EDGES - 1));

  always_ff @(posedge clock)
    if (!both_in_reset)       both_reset_edges_q <= '0;
    else if (!power_up_clear) both_reset_edges_q <= both_reset_edges_q + 3'd1;

  // Otherwise the clear waits for an open handshake even while the core is in
  // reset. The core's synchronizer of the request is then held in reset too,
  // and the core answers the request only once it is out, so clearing it
  // earlier would lose a transfer that the port has already taken.
  assign clear_allowed  = transfer_idle | power_up_clear;
  assign transfer_clear = reset_request & clear_allowed;

  always_ff @(posedge clock)
    clear_pending_q <= reset_request & ~clear_allowed;

  // Access decode
  logic is_control;
  logic is_commit;
  logic is_status;
  logic is_layer;
  logic is_bank_command;
  logic is_bank_data;
  logic is_bank_read;
  logic busy;
  logic blocked;
  logic accept;
  logic write;
  logic read;

  assign is_control = host_addr == 8'h00;
  assign is_status  = host_addr == 8'h01;
  assign is_commit  = host_addr == 8'h02;
  assign is_layer   = (host_addr[7:2] >= 6'd4) && (32'(host_addr[7:2]) < 4 + LAYERS);
  assign is_bank_command = host_addr == 8'h03;
  assign is_bank_data    = host_addr == 8'h04;
  assign is_bank_read    = host_addr == 8'h05;
  assign busy = start_request_q | start_ack_synced | core_busy_synced;

  // Writes to the transfer registers wait for an idle handshake, and writes
  // that reach the core wait for the end of a core reset. A bank command also
  // needs mode host and an idle core, and a read of the bank read data waits
  // for the access in flight.
  assign blocked = host_write
                 & ((is_control | is_commit | is_layer | is_bank_command | is_bank_data)
                    & (~transfer_idle | clear_pending_q)
                  | (is_control | is_commit | is_bank_command) & ~core_reset_n
                  | is_bank_command & (~host_mode | busy))
                 | ~host_write & is_bank_read & ~bank_idle;
  assign accept  = host_valid & port_reset_n & ~blocked;
  assign write   = accept & host_write;
  assign read    = accept & ~host_write;

  // Commit and start requests
  always_ff @(posedge clock)
    if (transfer_clear) begin
      commit_request_q <= 1'b0;
      start_request_q  <= 1'b0;
      bank_request_q   <= 1'b0;
    end else begin
      if (write && is_commit)    commit_request_q <= 1'b1;
      else if (commit_ack_synced) commit_request_q <= 1'b0;

      if (write && is_control && host_wdata[0]) start_request_q <= 1'b1;
      else if (start_ack_synced)                start_request_q <= 1'b0;

      if (write && is_bank_command) bank_request_q <= 1'b1;
      else if (bank_ack_synced)     bank_request_q <= 1'b0;
    end

  // Register groups
  logic [4:0] control_q;

  host_control u_control (
    .clock      (clock),
    .clear      (transfer_clear),
    .write      (write),
    .address    (host_addr),
    .write_data (host_wdata),
    .control_q  (control_q)
  );

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    host_layer_masks #(.ROWS(ROWS), .COLS(COLS), .LAYER(l)) u_masks (
      .clock      (clock),
      .clear      (transfer_clear),
      .write      (write),
      .address    (host_addr),
      .write_data (host_wdata),
      .masks_q    (config_masks[l*MASKS_WIDTH +: MASKS_WIDTH])
    );

    host_layer_geometry #(.LAYER(l)) u_geometry (
      .clock      (clock),
      .clear      (transfer_clear),
      .write      (write),
      .address    (host_addr),
      .write_data (host_wdata),
      .geometry_q (config_geometry[l*28 +: 28])
    );
  end

  // Bank access registers
  logic [12:0] bank_command_q;
  logic [31:0] bank_data_q;
  logic [31:0] bank_read_q;
  logic        bank_return;

  assign bank_return = bank_request_q & bank_ack_synced & ~bank_command_q[12];

  host_bank_command u_bank_command (
    .clock      (clock),
    .clear      (transfer_clear),
    .write      (write),
    .address    (host_addr),
    .write_data (host_wdata),
    .command_q  (bank_command_q)
  );

  host_bank_data u_bank_data (
    .clock      (clock),
    .clear      (transfer_clear),
    .write      (write),
    .address    (host_addr),
    .write_data (host_wdata),
    .data_q     (bank_data_q)
  );

  host_bank_read u_bank_read (
    .clock  (clock),
    .clear  (transfer_clear),
    .load   (bank_return),
    .word   (bank_read_data),
    .word_q (bank_read_q)
  );

  // Completion
  logic done_ack_q;
  logic run_event;
  logic irq_q;

  // The completion handshake follows the core reset, not the host reset, so a
  // host reset neither stalls the core nor counts one completion twice.
  always_ff @(posedge clock or negedge core_reset_n)
    if (!core_reset_n) done_ack_q <= 1'b0;
    else               done_ack_q <= done_request_synced;

  assign run_event = done_request_synced & ~done_ack_q;

  always_ff @(posedge clock or negedge port_reset_n)
    if (!port_reset_n)                 irq_q <= 1'b0;
    else if (run_event)                irq_q <= 1'b1;
    else if (write && is_control)      irq_q <= 1'b0;

  // Status events
  logic       access_half_q;
  logic       run_half_q;
  logic [1:0] access_stage_q;
  logic [1:0] run_stage_q;
  logic [15:0] access_count;
  logic [7:0]  run_count;

  // Events are staged on the host edges where the divided clock falls, so the
  // counters, which sample on its rising edge, always see a settled value.
  always_ff @(posedge clock or negedge port_reset_n)
    if (!port_reset_n) begin
      access_half_q  <= 1'b0;
      run_half_q     <= 1'b0;
      access_stage_q <= '0;
      run_stage_q    <= '0;
    end else if (divider_phase) begin
      access_stage_q <= 2'(access_half_q) + 2'(accept);
      run_stage_q    <= 2'(run_half_q) + 2'(run_event);
    end else begin
      access_half_q <= accept;
      run_half_q    <= run_event;
    end

  status_counter #(.WIDTH(16)) u_access_counter (
    .clock     (divided_clock),
    .reset_n   (port_reset_n),
    .increment (access_stage_q),
    .count_q   (access_count)
  );

  status_counter #(.WIDTH(8)) u_run_counter (
    .clock     (divided_clock),
    .reset_n   (port_reset_n),
    .increment (run_stage_q),
    .count_q   (run_count)
  );

  // Read data
  logic [31:0] status;
  logic [31:0] read_data;
  logic [5:0]  layer_index;
  logic [MASKS_WIDTH-1:0] layer_masks;
  logic [27:0]            layer_geometry;

  assign status = {access_count, run_count, 4'd0, ~transfer_idle, irq_q, ~core_reset_n, busy};

  assign layer_index    = host_addr[7:2] - 6'd4;
  assign layer_masks    = is_layer ? config_masks[32'(layer_index) * MASKS_WIDTH +: MASKS_WIDTH] : '0;
  assign layer_geometry = is_layer ? config_geometry[32'(layer_index) * 28 +: 28] : '0;

  always_comb begin
    read_data = '0;
    if (is_control)
      read_data = {20'd0, control_q[4:1], 7'd0, control_q[0]};
    else if (is_status)
      read_data = status;
    else if (is_bank_command)
      read_data = {15'd0, bank_command_q[12], bank_command_q[11:4], 4'd0, bank_command_q[3:0]};
    else if (is_bank_data)
      read_data = bank_data_q;
    else if (is_bank_read)
      read_data = bank_read_q;
    else if (is_layer && host_addr[1:0] == 2'd0)
      read_data = {16'd0, 8'(layer_masks[ROWS +: COLS]), 8'(layer_masks[0 +: ROWS])};
    else if (is_layer && host_addr[1:0] == 2'd1)
      read_data = {4'd0, layer_geometry};
  end

  // The read data and valid have no reset, so a read accepted on the first two
  // edges of a host reset is answered with the value of the register read.
  always_ff @(posedge clock)
    if (read) host_rdata <= read_data;

  always_ff @(posedge clock)
    host_rvalid <= read;

  // Outputs
  assign host_ready       = accept;
  assign host_irq         = irq_q;
  assign commit_request   = commit_request_q;
  assign start_request    = start_request_q;
  assign start_count      = control_q[4:1];
  assign done_acknowledge = done_ack_q;

  assign bank_request         = bank_request_q;
  assign bank_command_bank    = bank_command_q[3:0];
  assign bank_command_write   = bank_command_q[12];
  assign bank_command_address = bank_command_q[11:4];
  assign bank_command_data    = bank_data_q;

endmodule
