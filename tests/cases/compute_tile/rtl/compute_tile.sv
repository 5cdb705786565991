`timescale 1ns / 1ps

// Compute tile: MAC array fed by weight and activation SRAM banks, with a
// host register interface on its own clock. The core domain runs on clk_core,
// or on clk_host when host_mode is set, through a clock mux built from kit
// cells. In mode host the banks take their controls from the bank access
// registers instead of the sequencer and the load port. Every gate enable in
// the core comes from core registers.
module compute_tile #(
  parameter int ROWS   = 8,
  parameter int COLS   = 8,
  parameter int WBANKS = 8,
  parameter int ABANKS = 4,
  parameter int LAYERS = 4
) (
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        host_mode,
  input  logic        test_en,
  input  logic        rst_core_n,
  input  logic        rst_host_n,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ready,
  output logic        host_rvalid,
  output logic [31:0] host_rdata,
  output logic        host_irq,

  input  logic        load_valid,
  input  logic [3:0]  load_bank,
  input  logic [7:0]  load_addr,
  input  logic [31:0] load_data,
  output logic        load_ready,

  input  logic        res_ready,
  output logic        res_valid,
  output logic [23:0] res_data,
  output logic [3:0]  res_row,
  output logic [3:0]  res_col,
  output logic [3:0]  res_layer
);

  // Configuration limits
  if (ROWS < 1 || ROWS > 8 || COLS < 1 || COLS > 8) begin : g_array_limit
    $error("compute_tile: ROWS and COLS must lie in 1..8");
  end
  if (WBANKS < 1 || ABANKS < 1 || WBANKS + ABANKS > 16) begin : g_bank_limit
    $error("compute_tile: WBANKS and ABANKS must be at least 1 and together at most 16");
  end
  if (LAYERS < 1 || LAYERS > 15) begin : g_layer_limit
    $error("compute_tile: LAYERS must lie in 1..15");
  end

  // Core clock mux
  logic host_mode_n;
  logic core_clock;

  INVx1_ASAP7_75t_R u_clock_mux_inv (
    .A (host_mode),
    .Y (host_mode_n)
  );

  AO22x1_ASAP7_75t_R u_clock_mux (
    .A1 (clk_core),
    .A2 (host_mode_n),
    .B1 (clk_host),
    .B2 (host_mode),
    .Y  (core_clock)
  );

  // Reset synchronizers
  // Every reset leaves its synchronizer through the clocked stages alone.
  localparam int SEQUENCER_RESET = 0;
  localparam int MEMORY_RESET    = 1;
  localparam int ROW_RESET       = 2;

  logic            host_reset_stage_n;
  logic [ROWS+1:0] core_reset_stage_n;
  logic            core_reset_host_stage_n;

  reset_sync u_host_reset_sync (
    .clock         (clk_host),
    .reset_n       (rst_host_n),
    .reset_sync_n  (),
    .reset_stage_n (host_reset_stage_n)
  );

  reset_sync #(.COPIES(ROWS + 2)) u_core_reset_sync (
    .clock         (core_clock),
    .reset_n       (rst_core_n),
    .reset_sync_n  (),
    .reset_stage_n (core_reset_stage_n)
  );

  reset_sync u_core_reset_host_sync (
    .clock         (clk_host),
    .reset_n       (rst_core_n),
    .reset_sync_n  (),
    .reset_stage_n (core_reset_host_stage_n)
  );

  // Host reset copies
  // Every register on the host side takes its reset from these copies, which
  // change only on clk_host edges. A request accepted before a reset takes hold
  // is then carried out whole, and every host output changes just after an edge.
  logic host_port_reset_n;
  logic core_reset_host_n;

  reset_copy u_host_reset_copy (
    .clock (clk_host), .reset_n (host_reset_stage_n), .reset_copy_n (host_port_reset_n)
  );

  reset_copy u_core_reset_host_copy (
    .clock (clk_host), .reset_n (core_reset_host_stage_n), .reset_copy_n (core_reset_host_n)
  );

  // Core reset copies
  // The synchronizer alone could not release nearly two thousand reset pins within
  // a cycle, so each group gets a registered copy, all released on the same edge.
  logic [ROWS+1:0] core_reset_n;

  reset_distribution #(.COPIES(ROWS + 2)) u_core_reset_tree (
    .clock        (core_clock),
    .reset_n      (core_reset_stage_n),
    .reset_copy_n (core_reset_n)
  );

  // Divided host clock
  logic clk_div_q;
  logic divided_clock;

  always_ff @(posedge clk_host or negedge host_port_reset_n)
    if (!host_port_reset_n) clk_div_q <= 1'b0;
    else                    clk_div_q <= ~clk_div_q;

  BUFx2_ASAP7_75t_R u_clock_div_buf (
    .A (clk_div_q),
    .Y (divided_clock)
  );

  // Host interface
  logic                          commit_request;
  logic                          commit_acknowledge;
  logic                          start_request;
  logic [3:0]                    start_count;
  logic                          start_acknowledge;
  logic                          done_request;
  logic                          done_acknowledge;
  logic                          core_busy;
  logic [LAYERS*(ROWS+COLS)-1:0] config_masks;
  logic [LAYERS*28-1:0]          config_geometry;
  logic                          bank_request;
  logic                          bank_acknowledge;
  logic [3:0]                    bank_command_bank;
  logic                          bank_command_write;
  logic [7:0]                    bank_command_address;
  logic [31:0]                   bank_command_data;
  logic [31:0]                   bank_read_data;

  host_interface #(.ROWS(ROWS), .COLS(COLS), .LAYERS(LAYERS)) u_host (
    .clock              (clk_host),
    .port_reset_n       (host_port_reset_n),
    .core_reset_n       (core_reset_host_n),
    .host_mode          (host_mode),
    .divided_clock      (divided_clock),
    .divider_phase      (clk_div_q),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ready         (host_ready),
    .host_rvalid        (host_rvalid),
    .host_rdata         (host_rdata),
    .host_irq           (host_irq),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .start_request      (start_request),
    .start_count        (start_count),
    .start_acknowledge  (start_acknowledge),
    .done_request       (done_request),
    .done_acknowledge   (done_acknowledge),
    .core_busy          (core_busy),
    .config_masks       (config_masks),
    .config_geometry    (config_geometry),
    .bank_request         (bank_request),
    .bank_acknowledge     (bank_acknowledge),
    .bank_command_bank    (bank_command_bank),
    .bank_command_write   (bank_command_write),
    .bank_command_address (bank_command_address),
    .bank_command_data    (bank_command_data),
    .bank_read_data       (bank_read_data)
  );

  // Sequencer
  logic                   sequencer_load_ready;
  logic [WBANKS-1:0]      weight_read;
  logic [ABANKS-1:0]      activation_read;
  logic [7:0]             weight_address;
  logic [7:0]             activation_address;
  logic                   array_enable;
  logic                   clear;
  logic                   data_valid;
  logic [ROWS-1:0]        row_active;
  logic [COLS-1:0]        column_active;
  logic [3:0]             activation_bank_offset;
  logic [ROWS*COLS*24-1:0] accumulators;

  core_sequencer #(
    .ROWS(ROWS), .COLS(COLS), .WBANKS(WBANKS), .ABANKS(ABANKS), .LAYERS(LAYERS)
  ) u_sequencer (
    .clock                  (core_clock),
    .reset_n                (core_reset_n[SEQUENCER_RESET]),
    .commit_request         (commit_request),
    .commit_acknowledge     (commit_acknowledge),
    .start_request          (start_request),
    .start_count            (start_count),
    .start_acknowledge      (start_acknowledge),
    .done_request           (done_request),
    .done_acknowledge       (done_acknowledge),
    .busy                   (core_busy),
    .config_masks           (config_masks),
    .config_geometry        (config_geometry),
    .load_ready             (sequencer_load_ready),
    .weight_read            (weight_read),
    .activation_read        (activation_read),
    .weight_address         (weight_address),
    .activation_address     (activation_address),
    .array_enable           (array_enable),
    .clear                  (clear),
    .data_valid             (data_valid),
    .row_active             (row_active),
    .column_active          (column_active),
    .activation_bank_offset (activation_bank_offset),
    .accumulators           (accumulators),
    .res_ready              (res_ready),
    .res_valid              (res_valid),
    .res_data               (res_data),
    .res_row                (res_row),
    .res_col                (res_col),
    .res_layer              (res_layer)
  );

  // Bank access
  localparam int BANKS = WBANKS + ABANKS;

  logic [BANKS-1:0] access_enable;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_data;
  logic [WBANKS*32-1:0] weight_words;
  logic [ABANKS*32-1:0] activation_words;
  logic [BANKS*32-1:0]  sram_words;

  bank_access #(.BANKS(BANKS)) u_bank_access (
    .clock           (core_clock),
    .reset_n         (core_reset_n[MEMORY_RESET]),
    .request         (bank_request),
    .acknowledge     (bank_acknowledge),
    .command_bank    (bank_command_bank),
    .command_write   (bank_command_write),
    .command_address (bank_command_address),
    .command_data    (bank_command_data),
    .read_data       (bank_read_data),
    .bank_enable     (access_enable),
    .bank_write      (access_write),
    .bank_address    (access_address),
    .bank_write_data (access_data),
    .sram_words      (sram_words)
  );

  // Memory banks
  // In mode host the access registers drive every bank, and the load port and
  // the sequencer's reads are shut out.
  logic        load_accept;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  weight_read_address;
  logic [7:0]  activation_read_address;

  assign load_ready  = sequencer_load_ready & ~host_mode;
  assign load_accept = load_valid & load_ready;

  assign write_address           = host_mode ? access_address : load_addr;
  assign write_data              = host_mode ? access_data : load_data;
  assign weight_read_address     = host_mode ? access_address : weight_address;
  assign activation_read_address = host_mode ? access_address : activation_address;

  for (genvar b = 0; b < WBANKS; b++) begin : g_weight_bank
    logic load_write;

    assign load_write = load_accept && 32'(load_bank) == b;

    memory_bank u_bank (
      .clock         (core_clock),
      .reset_n       (core_reset_n[MEMORY_RESET]),
      .test_enable   (test_en),
      .write_enable  (host_mode ? access_enable[b] & access_write : load_write),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (host_mode ? access_enable[b] & ~access_write : weight_read[b]),
      .read_address  (weight_read_address),
      .read_data     (weight_words[b*32 +: 32]),
      .sram_word     (sram_words[b*32 +: 32])
    );
  end

  for (genvar b = 0; b < ABANKS; b++) begin : g_activation_bank
    logic load_write;

    assign load_write = load_accept && 32'(load_bank) == WBANKS + b;

    memory_bank u_bank (
      .clock         (core_clock),
      .reset_n       (core_reset_n[MEMORY_RESET]),
      .test_enable   (test_en),
      .write_enable  (host_mode ? access_enable[WBANKS + b] & access_write : load_write),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (host_mode ? access_enable[WBANKS + b] & ~access_write : activation_read[b]),
      .read_address  (activation_read_address),
      .read_data     (activation_words[b*32 +: 32]),
      .sram_word     (sram_words[(WBANKS + b)*32 +: 32])
    );
  end

  // MAC array
  mac_array #(
    .ROWS(ROWS), .COLS(COLS), .WBANKS(WBANKS), .ABANKS(ABANKS)
  ) u_array (
    .clock                  (core_clock),
    .row_reset_n            (core_reset_n[ROW_RESET +: ROWS]),
    .test_enable            (test_en),
    .array_enable           (array_enable),
    .clear                  (clear),
    .data_valid             (data_valid),
    .row_active             (row_active),
    .column_active          (column_active),
    .activation_bank_offset (activation_bank_offset),
    .weight_words           (weight_words),
    .activation_words       (activation_words),
    .accumulators           (accumulators)
  );

endmodule
