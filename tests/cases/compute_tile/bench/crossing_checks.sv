`timescale 1ns / 1ps

// Checks behind the crossing exceptions of both modes' SDCs, bound into every
// compute_tile. Mode host times each crossing as a bounded path with no hold
// check although both ends run on clk_host, which is safe only while data
// crossing beside a handshake stays still from the request to the load, and
// while every synchronizer input is a level held long enough to be seen.
// +crossing_break=NAME breaks one of them from the bench, to see its check fire.

// Data held still while a handshake is open, sampled between the edges of the
// clock that launches it. The clear of a power-up reset may change it: the
// request falls and the data clears on one edge while the receiving side's
// synchronizer of the request is held in reset (core_held), which ends the
// handshake.
module crossing_hold_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             open,
  input logic             request,
  input logic             core_held,
  input logic             exempt,
  input logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] last_data;
  logic             last_open = 1'b0;
  logic             last_request = 1'b0;
  logic             power_up_clear;

  assign power_up_clear = last_request && !request && !open && data === '0 && core_held;

  always @(negedge clock) begin
    if (last_open && !exempt && data !== last_data && !power_up_clear) begin
      $display("BENCH FAIL crossing %s: data changed while its handshake was open at %0t", NAME, $realtime);
      $fatal(1, "BENCH FAIL");
    end
    last_data    <= data;
    last_open    <= open;
    last_request <= request;
  end

endmodule

// A synchronizer input that holds each value for at least three edges of the
// capturing clock, so a capture one edge early or late never loses a change.
// Changes are caught as they happen, since a short pulse can fall between edges.
module crossing_level_check #(
  parameter string NAME = ""
) (
  input logic clock,
  input logic exempt,
  input logic level
);

  int edges = 0;
  int edges_at_exempt = 0;
  int edges_at_change = -3;

  always @(negedge clock) begin
    edges = edges + 1;
    if (exempt) edges_at_exempt = edges;
  end

  always @(level) begin
    if (!exempt && edges - edges_at_exempt >= 3 && edges - edges_at_change < 3) begin
      $display("BENCH FAIL crossing %s: synchronizer input changed after %0d edges at %0t",
               NAME, edges - edges_at_change, $realtime);
      $fatal(1, "BENCH FAIL");
    end
    edges_at_change = edges;
  end

endmodule

// A receiving synchronizer counts as held at a clk_host edge from the assertion
// of its reset until its first own edge after the release, since until then it
// has sampled nothing. A power-up reset may clear a request after the core has
// left its reset, while the synchronizer of that request is still held.
module crossing_receiver_held (
  input  logic clk_host,
  input  logic clock,
  input  logic reset_n,
  output logic held
);

  realtime host_edge_time = 0.0;
  realtime run_time       = -1.0;

  always @(posedge clk_host)
    host_edge_time = $realtime;

  always @(negedge reset_n)
    run_time = -1.0;

  always @(posedge clock)
    if (!reset_n)            run_time = -1.0;
    else if (run_time < 0.0) run_time = $realtime;

  assign held = run_time < 0.0 || run_time > host_edge_time;

endmodule

// A load that takes crossing data only while the request that holds it is up,
// checked once the loading side has been in reset
module crossing_load_check #(
  parameter string NAME = ""
) (
  input logic clock,
  input logic armed,
  input logic load,
  input logic request
);

  always @(negedge clock)
    if (armed && load && !request) begin
      $display("BENCH FAIL crossing %s: loaded with no request up at %0t", NAME, $realtime);
      $fatal(1, "BENCH FAIL");
    end

endmodule

module crossing_checks #(
  parameter int MASKS_WIDTH    = 64,
  parameter int GEOMETRY_WIDTH = 112
) (
  input logic                      clk_host,
  input logic                      core_clock,
  input logic                      rst_core_n,
  input logic                      core_reset_host_n,
  input logic                      core_reset_n,
  input logic                      commit_sync_reset_n,
  input logic                      start_sync_reset_n,
  input logic                      bank_sync_reset_n,

  // Handshakes as they cross
  input logic                      commit_request,
  input logic                      commit_acknowledge,
  input logic                      start_request,
  input logic [3:0]                start_count,
  input logic                      start_acknowledge,
  input logic                      done_request,
  input logic                      done_acknowledge,
  input logic                      core_busy,
  input logic [MASKS_WIDTH-1:0]    config_masks,
  input logic [GEOMETRY_WIDTH-1:0] config_geometry,
  input logic                      bank_request,
  input logic                      bank_acknowledge,
  input logic [3:0]                bank_command_bank,
  input logic                      bank_command_write,
  input logic [7:0]                bank_command_address,
  input logic [31:0]               bank_command_data,
  input logic [31:0]               bank_read_data,

  // Each side's view and loads
  input logic                      commit_ack_synced,
  input logic                      start_ack_synced,
  input logic                      bank_ack_synced,
  input logic                      shadow_load,
  input logic                      run_start,
  input logic                      bank_start,
  input logic                      bank_return
);

  // A core reset clears the core's half of every handshake at once, and the
  // host may then clear its half, so checks pause until both resets have ended.
  logic exempt_host;
  logic exempt_core;

  assign exempt_host = !rst_core_n || !core_reset_host_n;
  assign exempt_core = !rst_core_n || !core_reset_n;

  // The core's synchronizers of the requests
  logic commit_held;
  logic start_held;
  logic bank_held;

  crossing_receiver_held u_commit_held (
    .clk_host (clk_host), .clock (core_clock), .reset_n (commit_sync_reset_n), .held (commit_held)
  );

  crossing_receiver_held u_start_held (
    .clk_host (clk_host), .clock (core_clock), .reset_n (start_sync_reset_n), .held (start_held)
  );

  crossing_receiver_held u_bank_held (
    .clk_host (clk_host), .clock (core_clock), .reset_n (bank_sync_reset_n), .held (bank_held)
  );

  // A power-up leaves the registers in any state until the resets have taken
  // hold, so each load check starts once its loading side has been in reset.
  logic core_reset_seen = 1'b0;
  logic host_reset_seen = 1'b0;

  always @(posedge core_clock)
    if (!core_reset_n) core_reset_seen <= 1'b1;

  always @(posedge clk_host)
    if (!core_reset_host_n) host_reset_seen <= 1'b1;

  // Commit: layer configuration into the shadows
  crossing_hold_check #(.NAME("commit data"), .WIDTH(MASKS_WIDTH + GEOMETRY_WIDTH)) u_commit_data (
    .clock (clk_host), .open (commit_request | commit_ack_synced), .request (commit_request),
    .core_held (commit_held), .exempt (exempt_host), .data ({config_masks, config_geometry})
  );

  crossing_load_check #(.NAME("commit load")) u_commit_load (
    .clock (core_clock), .armed (core_reset_seen), .load (shadow_load), .request (commit_request)
  );

  // Start: layer count into the sequencer
  crossing_hold_check #(.NAME("start count"), .WIDTH(4)) u_start_count (
    .clock (clk_host), .open (start_request | start_ack_synced), .request (start_request),
    .core_held (start_held), .exempt (exempt_host), .data (start_count)
  );

  crossing_load_check #(.NAME("start load")) u_start_load (
    .clock (core_clock), .armed (core_reset_seen), .load (run_start), .request (start_request)
  );

  // Bank access: command and write data into the access registers, read word back
  // The host's data register takes the read word while a read is still open,
  // which the core never loads, so its write data counts only for a write.
  crossing_hold_check #(.NAME("bank command"), .WIDTH(45)) u_bank_command (
    .clock (clk_host), .open (bank_request | bank_ack_synced), .request (bank_request),
    .core_held (bank_held), .exempt (exempt_host),
    .data  ({bank_command_bank, bank_command_write, bank_command_address,
             bank_command_write ? bank_command_data : 32'd0})
  );

  crossing_load_check #(.NAME("bank command load")) u_bank_command_load (
    .clock (core_clock), .armed (core_reset_seen), .load (bank_start), .request (bank_request)
  );

  crossing_hold_check #(.NAME("bank read word"), .WIDTH(32)) u_bank_read_word (
    .clock (core_clock), .open (bank_acknowledge), .request (1'b0), .core_held (1'b0), .exempt (exempt_core),
    .data  (bank_read_data)
  );

  crossing_load_check #(.NAME("bank read load")) u_bank_read_load (
    .clock (clk_host), .armed (host_reset_seen), .load (bank_return), .request (bank_acknowledge)
  );

  // Synchronizer inputs, by the clock that captures them
  crossing_level_check #(.NAME("commit request")) u_commit_request (
    .clock (core_clock), .exempt (exempt_core), .level (commit_request)
  );
  crossing_level_check #(.NAME("start request")) u_start_request (
    .clock (core_clock), .exempt (exempt_core), .level (start_request)
  );
  crossing_level_check #(.NAME("done acknowledge")) u_done_acknowledge (
    .clock (core_clock), .exempt (exempt_core), .level (done_acknowledge)
  );
  crossing_level_check #(.NAME("bank request")) u_bank_request (
    .clock (core_clock), .exempt (exempt_core), .level (bank_request)
  );
  crossing_level_check #(.NAME("commit acknowledge")) u_commit_acknowledge (
    .clock (clk_host), .exempt (exempt_host), .level (commit_acknowledge)
  );
  crossing_level_check #(.NAME("start acknowledge")) u_start_acknowledge (
    .clock (clk_host), .exempt (exempt_host), .level (start_acknowledge)
  );
  crossing_level_check #(.NAME("done request")) u_done_request (
    .clock (clk_host), .exempt (exempt_host), .level (done_request)
  );
  crossing_level_check #(.NAME("core busy")) u_core_busy (
    .clock (clk_host), .exempt (exempt_host), .level (core_busy)
  );
  crossing_level_check #(.NAME("bank acknowledge")) u_bank_acknowledge (
    .clock (clk_host), .exempt (exempt_host), .level (bank_acknowledge)
  );

  // Test-only breaks
  // Each waits for its handshake and then forces the design from here. A level
  // is broken by a one-edge dip, late enough that the load has been taken for a
  // request and early enough that none is taken again for an acknowledge. Data
  // is broken by flipping it inside the open window.
  string        broken = "";
  logic [127:0] flipped;

  `define CROSSING_DIP(signal, clock, edges) \
    begin \
      @(posedge signal); \
      repeat (edges) @(posedge clock); \
      force signal = 1'b0; \
      @(posedge clock); \
      force signal = 1'b1; \
      @(posedge clock); \
      release signal; \
    end

  initial begin
    void'($value$plusargs("crossing_break=%s", broken));
    case (broken)
      "": ;
      "commit_data": begin
        @(posedge commit_request);
        @(posedge clk_host);
        flipped = ~128'(u_host.g_layer[0].u_masks.masks_q);
        force u_host.g_layer[0].u_masks.masks_q = flipped[$bits(u_host.g_layer[0].u_masks.masks_q)-1:0];
      end
      "start_count": begin
        @(posedge start_request);
        @(posedge clk_host);
        flipped = ~128'(u_host.u_control.control_q);
        force u_host.u_control.control_q = flipped[4:0];
      end
      "bank_command": begin
        @(posedge bank_request);
        @(posedge clk_host);
        flipped = ~128'(u_host.u_bank_command.command_q);
        force u_host.u_bank_command.command_q = flipped[12:0];
      end
      "bank_read_word": begin
        @(posedge bank_acknowledge);
        @(posedge core_clock);
        flipped = ~128'(u_bank_access.data_q);
        force u_bank_access.data_q = flipped[31:0];
      end
      "commit_clear": begin
        // A clear of the request and its data on one edge, as a power-up
        // reset's, but with the core out of reset
        @(posedge commit_request);
        repeat (3) @(posedge clk_host);
        force u_host.commit_request_q = 1'b0;
        force u_host.config_masks     = '0;
        force u_host.config_geometry  = '0;
      end
      "commit_load": begin
        @(negedge commit_acknowledge);
        repeat (2) @(posedge core_clock);
        force u_sequencer.shadow_load = 1'b1;
        @(posedge core_clock);
        release u_sequencer.shadow_load;
      end
      "start_load": begin
        @(negedge start_acknowledge);
        repeat (2) @(posedge core_clock);
        force u_sequencer.run_start = 1'b1;
        @(posedge core_clock);
        release u_sequencer.run_start;
      end
      "bank_command_load": begin
        @(negedge bank_acknowledge);
        repeat (2) @(posedge core_clock);
        force u_bank_access.start = 1'b1;
        @(posedge core_clock);
        release u_bank_access.start;
      end
      "bank_read_load": begin
        @(negedge bank_acknowledge);
        repeat (4) @(posedge clk_host);
        force u_host.bank_return = 1'b1;
        @(posedge clk_host);
        release u_host.bank_return;
      end
      "commit_request":     `CROSSING_DIP(u_host.commit_request_q, clk_host, 3)
      "start_request":      `CROSSING_DIP(u_host.start_request_q, clk_host, 3)
      "bank_request":       `CROSSING_DIP(u_host.bank_request_q, clk_host, 3)
      "done_acknowledge":   `CROSSING_DIP(u_host.done_ack_q, clk_host, 3)
      "commit_acknowledge": `CROSSING_DIP(u_sequencer.commit_ack_q, core_clock, 1)
      "start_acknowledge":  `CROSSING_DIP(u_sequencer.start_ack_q, core_clock, 1)
      "done_request":       `CROSSING_DIP(u_sequencer.done_request_q, core_clock, 3)
      "core_busy":          `CROSSING_DIP(u_sequencer.busy, core_clock, 3)
      "bank_acknowledge":   `CROSSING_DIP(u_bank_access.acknowledge_q, core_clock, 1)
      default: begin
        $display("BENCH FAIL crossing: unknown break %s", broken);
        $fatal(1, "BENCH FAIL");
      end
    endcase
  end

  `undef CROSSING_DIP

endmodule

bind compute_tile crossing_checks #(
  .MASKS_WIDTH    (LAYERS * (ROWS + COLS)),
  .GEOMETRY_WIDTH (LAYERS * 28)
) u_crossing_checks (
  .*,
  .core_reset_n        (u_sequencer.reset_n),
  .commit_sync_reset_n (u_sequencer.u_commit_request_sync.reset_n),
  .start_sync_reset_n  (u_sequencer.u_start_request_sync.reset_n),
  .bank_sync_reset_n   (u_bank_access.u_request_sync.reset_n),
  .commit_ack_synced   (u_host.commit_ack_synced),
  .start_ack_synced    (u_host.start_ack_synced),
  .bank_ack_synced     (u_host.bank_ack_synced),
  .shadow_load         (u_sequencer.shadow_load),
  .run_start           (u_sequencer.run_start),
  .bank_start          (u_bank_access.start),
  .bank_return         (u_host.bank_return)
);
