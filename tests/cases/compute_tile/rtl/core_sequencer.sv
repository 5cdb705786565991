`timescale 1ns / 1ps

// Layer sequencer of the core domain. It loads the layer shadows when the host
// commits, and on a start it runs each layer in turn: clear the accumulators,
// stream the SRAM words for every step, wait for the MAC pipeline to drain, then
// present every active row and column on the result port. Completion goes back
// to the host through a four-phase handshake.
module core_sequencer #(
  parameter int ROWS   = 8,
  parameter int COLS   = 8,
  parameter int WBANKS = 8,
  parameter int ABANKS = 4,
  parameter int LAYERS = 4
) (
  input  logic                          clock,
  input  logic                          reset_n,

  // Host handshakes
  input  logic                          commit_request,
  output logic                          commit_acknowledge,
  input  logic                          start_request,
  input  logic [3:0]                    start_count,
  output logic                          start_acknowledge,
  output logic                          done_request,
  input  logic                          done_acknowledge,
  output logic                          busy,
  input  logic [LAYERS*(ROWS+COLS)-1:0] config_masks,
  input  logic [LAYERS*28-1:0]          config_geometry,

  // Banks
  output logic                          load_ready,
  output logic [WBANKS-1:0]             weight_read,
  output logic [ABANKS-1:0]             activation_read,
  output logic [7:0]                    weight_address,
  output logic [7:0]                    activation_address,

  // MAC array
  output logic                          array_enable,
  output logic                          clear,
  output logic                          data_valid,
  output logic [ROWS-1:0]               row_active,
  output logic [COLS-1:0]               column_active,
  output logic [3:0]                    activation_bank_offset,
  input  logic [ROWS*COLS*24-1:0]       accumulators,

  // Result port
  input  logic                          res_ready,
  output logic                          res_valid,
  output logic [23:0]                   res_data,
  output logic [3:0]                    res_row,
  output logic [3:0]                    res_col,
  output logic [3:0]                    res_layer
);

  localparam int MASKS_WIDTH = ROWS + COLS;
  localparam int LAYER_WIDTH = MASKS_WIDTH + 28;
  localparam int CURRENT_WIDTH = WBANKS + ABANKS + LAYER_WIDTH;

  typedef enum logic [2:0] {
    IDLE, SETUP, CLEAR, COMPUTE, FLUSH, DRAIN, FINISH, HANDOFF
  } state_t;

  state_t     state_q;
  logic [3:0] layer_q;
  logic [3:0] run_layers_q;
  logic [7:0] step_q;
  logic [1:0] flush_q;
  logic [3:0] drain_row_q;
  logic [3:0] drain_column_q;
  logic       read_q;
  logic       read_pending_q;
  logic       data_valid_q;
  logic [7:0] weight_address_q;
  logic [7:0] activation_address_q;
  logic       res_valid_q;
  logic       commit_ack_q;
  logic       start_ack_q;
  logic       done_request_q;

  // Handshake synchronizers
  logic commit_request_synced;
  logic start_request_synced;
  logic done_acknowledge_synced;
  logic request_reset_n;

  release_delay u_request_release (
    .clock (clock), .reset_n (reset_n), .release_n (request_reset_n)
  );

  bit_sync u_commit_request_sync (
    .clock (clock), .reset_n (request_reset_n), .d (commit_request), .q (commit_request_synced)
  );

  bit_sync u_start_request_sync (
    .clock (clock), .reset_n (request_reset_n), .d (start_request), .q (start_request_synced)
  );

  bit_sync u_done_acknowledge_sync (
    .clock (clock), .reset_n (reset_n), .d (done_acknowledge), .q (done_acknowledge_synced)
  );

  logic commit_pending;
  logic start_pending;
  logic shadow_load;
  logic run_start;

  assign commit_pending = commit_request_synced & ~commit_ack_q;
  assign start_pending  = start_request_synced & ~start_ack_q;
  assign shadow_load    = (state_q == IDLE) & commit_pending;
  assign run_start      = (state_q == IDLE) & start_pending & ~commit_pending;

  // Layer shadows
  logic [LAYER_WIDTH-1:0] shadow [LAYERS];

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    parameter_register #(.WIDTH(LAYER_WIDTH)) u_layer_shadow (
      .clock   (clock),
      .reset_n (reset_n),
      .load    (shadow_load),
      .d       ({config_geometry[l*28 +: 28], config_masks[l*MASKS_WIDTH +: MASKS_WIDTH]}),
      .q       (shadow[l])
    );
  end

  // Current layer
  logic                   layer_valid;
  logic [LAYER_WIDTH-1:0] selected;
  logic [WBANKS-1:0]      weight_needed;
  logic [ABANKS-1:0]      activation_needed;
  logic                   current_load;
  logic [CURRENT_WIDTH-1:0] current;

  assign layer_valid = (layer_q < run_layers_q) && (32'(layer_q) < LAYERS);

  always_comb begin
    selected = '0;
    for (int l = 0; l < LAYERS; l++)
      if (32'(layer_q) == l && layer_valid) selected = shadow[l];
  end

  // Banks read by the layer
  always_comb begin
    logic [3:0] abank;

    abank             = selected[MASKS_WIDTH + 24 +: 4];
    weight_needed     = '0;
    activation_needed = '0;
    for (int r = 0; r < ROWS; r++)
      if (selected[r]) weight_needed[r % WBANKS] = 1'b1;
    for (int c = 0; c < COLS; c++)
      if (selected[ROWS + c]) activation_needed[(32'(abank) + c / 4) % ABANKS] = 1'b1;
  end

  assign current_load = (state_q == SETUP) & layer_valid;

  parameter_register #(.WIDTH(CURRENT_WIDTH)) u_current_layer (
    .clock   (clock),
    .reset_n (reset_n),
    .load    (current_load),
    .d       ({activation_needed, weight_needed, selected}),
    .q       (current)
  );

  logic [ROWS-1:0]   row_mask;
  logic [COLS-1:0]   column_mask;
  logic [7:0]        weight_base;
  logic [7:0]        activation_base;
  logic [7:0]        length_minus_one;
  logic [3:0]        activation_bank;
  logic [WBANKS-1:0] weight_bank_used;
  logic [ABANKS-1:0] activation_bank_used;

  assign row_mask             = current[0 +: ROWS];
  assign column_mask          = current[ROWS +: COLS];
  assign weight_base          = current[MASKS_WIDTH +: 8];
  assign activation_base      = current[MASKS_WIDTH + 8 +: 8];
  assign length_minus_one     = current[MASKS_WIDTH + 16 +: 8];
  assign activation_bank      = current[MASKS_WIDTH + 24 +: 4];
  assign weight_bank_used     = current[LAYER_WIDTH +: WBANKS];
  assign activation_bank_used = current[LAYER_WIDTH + WBANKS +: ABANKS];

  // Drain order
  function automatic logic [4:0] next_set(input logic [7:0] mask, input int after);
    next_set = '0;
    for (int i = 7; i >= 0; i--)
      if (i > after && mask[i]) next_set = {1'b1, 4'(i)};
  endfunction

  logic [4:0] first_row;
  logic [4:0] first_column;
  logic [4:0] next_row;
  logic [4:0] next_column;
  logic       result_free;
  logic       result_load;

  assign first_row    = next_set(8'(row_mask), -1);
  assign first_column = next_set(8'(column_mask), -1);
  assign next_row     = next_set(8'(row_mask), int'(drain_row_q));
  assign next_column  = next_set(8'(column_mask), int'(drain_column_q));
  assign result_free  = ~res_valid_q | res_ready;
  assign result_load  = (state_q == DRAIN) & result_free;

  // Sequence
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state_q              <= IDLE;
      layer_q              <= '0;
      run_layers_q         <= '0;
      step_q               <= '0;
      flush_q              <= '0;
      drain_row_q          <= '0;
      drain_column_q       <= '0;
      read_q               <= 1'b0;
      weight_address_q     <= '0;
      activation_address_q <= '0;
      done_request_q       <= 1'b0;
    end else begin
      case (state_q)
        IDLE:
          if (run_start) begin
            run_layers_q <= start_count;
            layer_q      <= '0;
            state_q      <= SETUP;
          end

        SETUP:
          state_q <= layer_valid ? CLEAR : FINISH;

        CLEAR: begin
          read_q               <= 1'b1;
          step_q               <= '0;
          weight_address_q     <= weight_base;
          activation_address_q <= activation_base;
          state_q              <= COMPUTE;
        end

        COMPUTE:
          if (step_q == length_minus_one) begin
            read_q  <= 1'b0;
            flush_q <= 2'd3;
            state_q <= FLUSH;
          end else begin
            step_q               <= step_q + 8'd1;
            weight_address_q     <= weight_address_q + 8'd1;
            activation_address_q <= activation_address_q + 8'd1;
          end

        FLUSH:
          if (flush_q != 2'd0) begin
            flush_q <= flush_q - 2'd1;
          end else if (first_row[4] && first_column[4]) begin
            drain_row_q    <= first_row[3:0];
            drain_column_q <= first_column[3:0];
            state_q        <= DRAIN;
          end else begin
            layer_q <= layer_q + 4'd1;
            state_q <= SETUP;
          end

        DRAIN:
          if (result_free) begin
            if (next_column[4]) begin
              drain_column_q <= next_column[3:0];
            end else if (next_row[4]) begin
              drain_row_q    <= next_row[3:0];
              drain_column_q <= first_column[3:0];
            end else begin
              layer_q <= layer_q + 4'd1;
              state_q <= SETUP;
            end
          end

        FINISH:
          if (result_free) begin
            done_request_q <= 1'b1;
            state_q        <= HANDOFF;
          end

        HANDOFF:
          if (done_request_q && done_acknowledge_synced)
            done_request_q <= 1'b0;
          else if (!done_request_q && !done_acknowledge_synced)
            state_q <= IDLE;

        default:
          state_q <= IDLE;
      endcase
    end

  // Handshake acknowledges
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      commit_ack_q <= 1'b0;
      start_ack_q  <= 1'b0;
    end else begin
      commit_ack_q <= commit_request_synced & (commit_ack_q | shadow_load);
      start_ack_q  <= start_request_synced & (start_ack_q | run_start);
    end

  // Read pipeline
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      read_pending_q <= 1'b0;
      data_valid_q   <= 1'b0;
    end else begin
      read_pending_q <= read_q;
      data_valid_q   <= read_pending_q;
    end

  // Result port
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)         res_valid_q <= 1'b0;
    else if (result_load) res_valid_q <= 1'b1;
    else if (res_ready)   res_valid_q <= 1'b0;

  result_register u_result (
    .clock    (clock),
    .load     (result_load),
    .data     (accumulators[(32'(drain_row_q) * COLS + 32'(drain_column_q)) * 24 +: 24]),
    .row      (drain_row_q),
    .column   (drain_column_q),
    .layer    (layer_q),
    .data_q   (res_data),
    .row_q    (res_row),
    .column_q (res_col),
    .layer_q  (res_layer)
  );

  assign res_valid = res_valid_q;

  // Busy for the host, registered so that its synchronizer samples one flop
  // and never a glitch of the state decode
  logic busy_q;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) busy_q <= 1'b0;
    else          busy_q <= state_q != IDLE;

  // Outputs
  assign commit_acknowledge     = commit_ack_q;
  assign start_acknowledge      = start_ack_q;
  assign done_request           = done_request_q;
  assign busy                   = busy_q;
  assign load_ready             = reset_n & (state_q == IDLE);
  assign weight_read            = {WBANKS{read_q}} & weight_bank_used;
  assign activation_read        = {ABANKS{read_q}} & activation_bank_used;
  assign weight_address         = weight_address_q;
  assign activation_address     = activation_address_q;
  assign array_enable           = (state_q == CLEAR) | (state_q == COMPUTE) | (state_q == FLUSH);
  assign clear                  = state_q == CLEAR;
  assign data_valid             = data_valid_q;
  assign row_active             = row_mask;
  assign column_active          = column_mask;
  assign activation_bank_offset = activation_bank;

endmodule
