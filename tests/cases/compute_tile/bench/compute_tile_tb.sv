`timescale 1ns / 1ps

// Self-checking testbench of the compute tile against a reference model. Every
// result on the result port is compared with the model, and each run checks
// its own reset or workload case. The bench drives and samples every port on
// the falling edge of the clock of its domain.
module compute_tile_tb #(
  parameter int ROWS   = 8,
  parameter int COLS   = 8,
  parameter int WBANKS = 8,
  parameter int ABANKS = 4,
  parameter int LAYERS = 4
);

  localparam int BANKS = WBANKS + ABANKS;

  // Host register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS  = 8'h01;
  localparam logic [7:0] COMMIT  = 8'h02;
  localparam logic [7:0] BANK_COMMAND = 8'h03;
  localparam logic [7:0] BANK_DATA    = 8'h04;
  localparam logic [7:0] BANK_READ    = 8'h05;

  typedef struct {
    logic [7:0] row_mask;
    logic [7:0] column_mask;
    int         length;
    logic [7:0] weight_base;
    logic [7:0] activation_base;
    logic [3:0] activation_bank;
  } layer_t;

  typedef struct {
    logic [23:0] data;
    logic [3:0]  row;
    logic [3:0]  column;
    logic [3:0]  layer;
  } result_t;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_host = 1'b0;
  logic        host_mode = 1'b0;
  logic        test_en = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ready;
  logic        host_rvalid;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic        load_valid = 1'b0;
  logic [3:0]  load_bank = '0;
  logic [7:0]  load_addr = '0;
  logic [31:0] load_data = '0;
  logic        load_ready;
  logic        res_ready = 1'b0;
  logic        res_valid;
  logic [23:0] res_data;
  logic [3:0]  res_row;
  logic [3:0]  res_col;
  logic [3:0]  res_layer;

  // The design keeps its own defaults here. run.sh passes a reduced configuration down to it in a build copy.
  compute_tile dut (.*);

  // Clocks
  realtime core_period = 1.0;
  realtime host_period = 1.37;
  logic    core_clock;

  assign core_clock = host_mode ? clk_host : clk_core;

  initial begin
    real value;

    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("host_period_ns=%f", value)) host_period = value;
    else host_period = core_period * 1.37;
    if ($test$plusargs("host_mode=1")) host_mode = 1'b1;
  end

  initial forever #(core_period / 2.0) clk_core = ~clk_core;
  initial forever #(host_period / 2.0) clk_host = ~clk_host;

  // Failure and watchdog
  string test_name = "workload";

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t", test_name, message, $realtime);
    $fatal(1, "BENCH FAIL");
  endtask

  initial begin
    #(400000.0 * (core_period > host_period ? core_period : host_period));
    fail("watchdog expired");
  end

  // Reference memories
  // Every run loads every word before it reads, so the starting contents never matter.
  // In mode host a run computes on the word that each bank's read data register
  // holds, which is the last word that the host read from that bank.
  logic [31:0] memory [BANKS][256];
  bit          written [BANKS][256];
  logic [31:0] held [BANKS];

  initial
    for (int b = 0; b < BANKS; b++) begin
      held[b] = '0;
      for (int a = 0; a < 256; a++) begin
        memory[b][a]  = '0;
        written[b][a] = 1'b0;
      end
    end

  // SRAM contents as the bench's SRAM models hold them, and as a case expects them
  logic [31:0] sram [BANKS][256];
  logic [31:0] sram_expected [BANKS][256];

  // The images and the bank enables below are read by hierarchical name, which only the RTL build keeps, so
  // run transfer_reset is refused on a netlist.
`ifdef TILE_BENCH_RTL
  for (genvar b = 0; b < WBANKS; b++) begin : g_weight_image
    always_comb sram[b] = dut.g_weight_bank[b].u_bank.u_sram.memory;
  end

  for (genvar b = 0; b < ABANKS; b++) begin : g_activation_image
    always_comb sram[WBANKS + b] = dut.g_activation_bank[b].u_bank.u_sram.memory;
  end

  function automatic logic [BANKS-1:0] bank_enables();
    return dut.u_bank_access.enable_q;
  endfunction
`else
  function automatic logic [BANKS-1:0] bank_enables();
    return '0;
  endfunction
`endif

  task automatic check_sram(input string label);
    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < 256; a++)
        if (sram[b][a] !== sram_expected[b][a])
          fail($sformatf("%s: bank %0d word %02h holds %08h, expected %08h", label, b, a, sram[b][a],
                         sram_expected[b][a]));
  endtask

  // Host register copies
  logic [31:0] host_masks [LAYERS];
  logic [31:0] host_geometry [LAYERS];
  int          host_accesses = 0;

  function automatic logic [31:0] masks_word(input layer_t layer);
    return {16'd0, layer.column_mask, layer.row_mask};
  endfunction

  function automatic logic [31:0] geometry_word(input layer_t layer);
    return {4'd0, layer.activation_bank, 8'(layer.length - 1), layer.activation_base, layer.weight_base};
  endfunction

  function automatic layer_t decode_layer(input logic [31:0] masks, input logic [31:0] geometry);
    layer_t layer;

    layer.row_mask        = masks[7:0];
    layer.column_mask     = masks[15:8];
    layer.weight_base     = geometry[7:0];
    layer.activation_base = geometry[15:8];
    layer.length          = int'(geometry[23:16]) + 1;
    layer.activation_bank = geometry[27:24];
    return layer;
  endfunction

  // Reference model
  function automatic void model_run(input layer_t layers [LAYERS], input int count, ref result_t expected [$]);
    expected.delete();
    for (int l = 0; l < count && l < LAYERS; l++)
      for (int r = 0; r < ROWS; r++) begin
        if (!layers[l].row_mask[r]) continue;
        for (int c = 0; c < COLS; c++) begin
          logic [23:0] sum;

          if (!layers[l].column_mask[c]) continue;
          sum = '0;
          for (int t = 0; t < layers[l].length; t++) begin
            logic [7:0]  weight_address;
            logic [7:0]  activation_address;
            int          activation_bank;
            logic signed [7:0] weight;
            logic signed [7:0] activation;

            weight_address     = layers[l].weight_base + 8'(t);
            activation_address = layers[l].activation_base + 8'(t);
            activation_bank    = WBANKS + (int'(layers[l].activation_bank) + c / 4) % ABANKS;
            if (host_mode) begin
              weight     = held[r % WBANKS][((r / WBANKS) % 4) * 8 +: 8];
              activation = held[activation_bank][(c % 4) * 8 +: 8];
            end else begin
              weight     = memory[r % WBANKS][weight_address][((r / WBANKS) % 4) * 8 +: 8];
              activation = memory[activation_bank][activation_address][(c % 4) * 8 +: 8];
            end
            sum = sum + 24'(32'(weight) * 32'(activation));
          end
          expected.push_back('{sum, 4'(r), 4'(c), 4'(l)});
        end
      end
  endfunction

  // Edges since each reset input fell
  // A reset takes hold on the second edge of the clock after it falls, so a port still takes a transfer on the
  // first two edges, and each such transfer is carried out whole.
  localparam int RESET_EDGES = 2;

  int host_reset_edges      = 0;
  int core_reset_host_edges = 0;
  int core_reset_edges      = 0;

  always @(posedge clk_host) begin
    host_reset_edges      <= rst_host_n ? 0 : host_reset_edges + 1;
    core_reset_host_edges <= rst_core_n ? 0 : core_reset_host_edges + 1;
  end

  always @(posedge core_clock)
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;

  // Edges at which both reset inputs are low together, on clk_host and on clk_core, the longest such run on clk_host
  // since a case cleared it, and clk_host edges since the host reset input rose
  int both_low_edges      = 0;
  int both_low_core_edges = 0;
  int both_low_longest    = 0;
  int host_release_edges  = 0;

  always @(posedge clk_host) begin
    both_low_edges     <= rst_host_n || rst_core_n ? 0 : both_low_edges + 1;
    host_release_edges <= rst_host_n ? host_release_edges + 1 : 0;
    if (!rst_host_n && !rst_core_n && both_low_edges + 1 > both_low_longest) both_low_longest <= both_low_edges + 1;
  end

  always @(posedge clk_core)
    both_low_core_edges <= rst_host_n || rst_core_n ? 0 : both_low_core_edges + 1;

  // Host port
  task automatic host_cycle(input logic valid, input logic write, input logic [7:0] address,
                            input logic [31:0] data, output logic accepted);
    @(negedge clk_host);
    host_valid = valid;
    host_write = write;
    host_addr  = address;
    host_wdata = data;
    #0.001;
    accepted = valid & host_ready;
    if (host_ready && !valid) fail("host_ready without host_valid");
    if (accepted) host_accesses++;
  endtask

  task automatic host_idle(input int cycles);
    logic accepted;

    repeat (cycles) host_cycle(1'b0, 1'b0, '0, '0, accepted);
  endtask

  task automatic host_write_register(input logic [7:0] address, input logic [31:0] data);
    logic accepted;
    int   tries = 0;

    do begin
      host_cycle(1'b1, 1'b1, address, data, accepted);
      if (++tries > 5000) fail($sformatf("host write to %02h never accepted", address));
    end while (!accepted);
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
    if (address[7:4] != 4'd0 && address[1:0] == 2'd0) host_masks[(address - 8'h10) / 4] = data;
    if (address[7:4] != 4'd0 && address[1:0] == 2'd1) host_geometry[(address - 8'h10) / 4] = data;
  endtask

  task automatic host_read_register(input logic [7:0] address, output logic [31:0] data);
    logic accepted;
    int   tries = 0;

    do begin
      host_cycle(1'b1, 1'b0, address, '0, accepted);
      if (++tries > 5000) fail($sformatf("host read of %02h never accepted", address));
    end while (!accepted);
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
    if (!host_rvalid) fail("host_rvalid missing after an accepted read");
    data = host_rdata;
  endtask

  // Reads presented while the host reset holds. One taken on the reset's first two host edges is answered with the
  // value that the register held, and every later one is refused.
  task automatic reads_in_host_reset(input logic [7:0] address, input int cycles, input logic [31:0] expected);
    logic accepted;
    bit   answer_due;

    answer_due = 0;
    repeat (cycles) begin
      host_cycle(1'b1, 1'b0, address, '0, accepted);
      if (answer_due && !host_rvalid) fail("read taken in the host reset's first two edges not answered");
      if (answer_due && host_rdata !== expected)
        fail($sformatf("read of %02h taken in the host reset's first two edges answered with %08h, expected %08h",
                       address, host_rdata, expected));
      if (accepted && host_reset_edges >= RESET_EDGES) fail("host access accepted during host reset");
      if (host_irq) fail("host_irq set during host reset");
      answer_due = accepted;
    end
  endtask

  task automatic host_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;

    host_read_register(address, data);
    if (data !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic write_layer(input int l, input layer_t layer);
    host_write_register(8'(8'h10 + 4 * l), masks_word(layer));
    host_write_register(8'(8'h11 + 4 * l), geometry_word(layer));
  endtask

  task automatic wait_transfer_idle;
    logic [31:0] status;
    int          polls = 0;

    do begin
      host_read_register(STATUS, status);
      if (++polls > 2000) fail("configuration transfer never completed");
    end while (status[3]);
  endtask

  task automatic commit;
    host_write_register(COMMIT, '0);
    wait_transfer_idle();
  endtask

  // Bank access, mode host
  function automatic logic [31:0] bank_command(input int bank, input logic [7:0] address, input logic write);
    return {15'd0, write, address, 4'd0, 4'(bank)};
  endfunction

  task automatic bank_write(input int bank, input logic [7:0] address, input logic [31:0] data);
    host_write_register(BANK_DATA, data);
    host_write_register(BANK_COMMAND, bank_command(bank, address, 1'b1));
    memory[bank][address]  = data;
    written[bank][address] = 1'b1;
  endtask

  task automatic bank_read(input int bank, input logic [7:0] address, output logic [31:0] data);
    host_write_register(BANK_COMMAND, bank_command(bank, address, 1'b0));
    host_read_register(BANK_READ, data);
    held[bank] = memory[bank][address];
  endtask

  task automatic bank_expect(input int bank, input logic [7:0] address);
    logic [31:0] data;

    bank_read(bank, address, data);
    if (data !== memory[bank][address])
      fail($sformatf("bank %0d word %02h reads %08h, expected %08h", bank, address, data, memory[bank][address]));
  endtask

  // Reading every bank sets the operands that a run in mode host computes on
  task automatic hold_words;
    for (int b = 0; b < BANKS; b++) bank_expect(b, 8'($urandom()));
  endtask

  // Load port
  task automatic load_word(input int bank, input logic [7:0] address, input logic [31:0] data);
    int waits = 0;

    forever begin
      @(negedge core_clock);
      load_valid = 1'b1;
      load_bank  = 4'(bank);
      load_addr  = address;
      load_data  = data;
      if (load_ready) break;
      if (++waits > 5000) fail("load never accepted");
    end
    memory[bank][address] = data;
    @(negedge core_clock);
    load_valid = 1'b0;
  endtask

  task automatic load_random(input int bank, input int first, input int count);
    for (int a = first; a < first + count; a++) begin
      if (host_mode) begin
        bank_write(bank, 8'(a), $urandom());
      end else begin
        load_word(bank, 8'(a), $urandom());
        if ($urandom_range(3) == 0) @(negedge core_clock);
      end
    end
  endtask

  // Result sink
  result_t received [$];
  int      ready_percent = 70;

  initial forever begin
    @(negedge core_clock);
    res_ready = $urandom_range(99) < ready_percent;
    if (res_valid && res_ready)
      received.push_back('{res_data, res_row, res_col, res_layer});
  end

  function automatic string show(input result_t result);
    return $sformatf("layer %0d row %0d column %0d data %06h", result.layer, result.row, result.column, result.data);
  endfunction

  function automatic bit same(input result_t a, input result_t b);
    return a.data == b.data && a.row == b.row && a.column == b.column && a.layer == b.layer;
  endfunction

  task automatic check_prefix(input result_t expected [$], input string label);
    if (received.size() > expected.size())
      fail($sformatf("%s: %0d results, expected %0d", label, received.size(), expected.size()));
    foreach (received[i])
      if (!same(received[i], expected[i]))
        fail($sformatf("%s: result %0d is %s, expected %s", label, i, show(received[i]), show(expected[i])));
  endtask

  task automatic check_results(input result_t expected [$], input string label);
    check_prefix(expected, label);
    if (received.size() != expected.size())
      fail($sformatf("%s: %0d results, expected %0d", label, received.size(), expected.size()));
    $display("%s: %0d results match the model", label, received.size());
  endtask

  // Configuration
  layer_t committed [LAYERS];

  function automatic logic [7:0] random_mask(input int width);
    logic [7:0] mask;

    do mask = 8'($urandom()) & 8'((1 << width) - 1);
    while (mask == '0);
    return mask;
  endfunction

  function automatic layer_t random_layer(input int l, input int longest);
    layer_t layer;

    layer.row_mask        = random_mask(ROWS);
    layer.column_mask     = random_mask(COLS);
    layer.length          = 1 + $urandom_range(longest - 1);
    layer.weight_base     = 8'($urandom());
    layer.activation_base = 8'($urandom());
    layer.activation_bank = 4'($urandom());
    if (l == 0) begin
      layer.row_mask = 8'((1 << ROWS) - 1);
      layer.column_mask = 8'((1 << COLS) - 1);
    end
    return layer;
  endfunction

  task automatic configure(input layer_t layers [LAYERS]);
    for (int l = 0; l < LAYERS; l++) write_layer(l, layers[l]);
  endtask

  function automatic void snapshot_host(ref layer_t layers [LAYERS]);
    for (int l = 0; l < LAYERS; l++) layers[l] = decode_layer(host_masks[l], host_geometry[l]);
  endfunction

  task automatic load_all;
    for (int b = 0; b < BANKS; b++) load_random(b, 0, 256);
  endtask

  task automatic start_run(input int count);
    host_write_register(CONTROL, {20'd0, 4'(count), 7'd0, 1'b1});
  endtask

  task automatic wait_irq;
    int cycles = 0;

    while (!host_irq) begin
      host_idle(1);
      if (++cycles > 100000) fail("run never completed");
    end
  endtask

  // The simulator applies an asynchronous clear on the edge of its reset only, so a reset copy that powered up
  // asserted would never clear the status counters, whose divided clock stops in reset. A randomized power-up
  // (+verilator+rand+reset+2) therefore starts the copies released, and their assertion clears what they reset.
`ifdef TILE_BENCH_RTL
  initial
    if ($test$plusargs("verilator+rand+reset+2")) begin
      dut.u_host_reset_copy.copy_q      = 1'b1;
      dut.u_core_reset_host_copy.copy_q = 1'b1;
    end

  for (genvar i = 0; i < ROWS + 2; i++) begin : g_core_reset_copy
    initial
      if ($test$plusargs("verilator+rand+reset+2")) dut.u_core_reset_tree.g_copy[i].u_copy.copy_q = 1'b1;
  end
`endif

  // Every run begins with a power-up reset. Its SRAM image is kept, so that a case can show that no bank access
  // followed it.
  localparam int POWER_UP_HOST_EDGES = 7;
  localparam int POWER_UP_CORE_EDGES = 4;

  task automatic reset_all;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    while (both_low_edges < POWER_UP_HOST_EDGES || both_low_core_edges < POWER_UP_CORE_EDGES) @(negedge clk_host);
    sram_expected = sram;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    host_idle(4);
    for (int l = 0; l < LAYERS; l++) begin
      host_masks[l] = '0;
      host_geometry[l] = '0;
    end
  endtask

  task automatic check_status_counts(input int runs);
    logic [31:0] status;
    int          accesses;

    host_idle(6);
    accesses = host_accesses;
    host_read_register(STATUS, status);
    if (status[15:8] != 8'(runs))
      fail($sformatf("status counts %0d runs, expected %0d", status[15:8], runs));
    if (status[31:16] != 16'(accesses))
      fail($sformatf("status counts %0d accesses, expected %0d", status[31:16], accesses));
  endtask

  task automatic check_bank_refused(input string label);
    logic accepted;

    host_cycle(1'b1, 1'b1, BANK_COMMAND, bank_command(0, '0, 1'b1), accepted);
    if (accepted) fail($sformatf("bank command accepted %s", label));
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
  endtask

  // Workload
  task automatic run_workload;
    layer_t      layers [LAYERS];
    result_t     expected [$];
    logic [31:0] data;
    int          cycles;

    for (int l = 0; l < LAYERS; l++) layers[l] = random_layer(l, 96);
    load_all();
    if (host_mode) begin
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 16; i++) bank_expect(b, 8'($urandom()));
      hold_words();
    end else begin
      check_bank_refused("in mode func");
    end
    configure(layers);
    for (int l = 0; l < LAYERS; l++) begin
      host_expect(8'(8'h10 + 4 * l), masks_word(layers[l]));
      host_expect(8'(8'h11 + 4 * l), geometry_word(layers[l]));
    end
    commit();
    model_run(layers, LAYERS, expected);
    received.delete();
    start_run(LAYERS);
    if (host_mode) check_bank_refused("during a run");

    cycles = 0;
    fork
      begin : count_cycles
        forever begin
          @(posedge core_clock);
          cycles++;
        end
      end
      wait_irq();
    join_any
    disable count_cycles;

    host_idle(4);
    check_results(expected, "run");
    host_read_register(CONTROL, data);
    if (data !== {20'd0, 4'(LAYERS), 7'd0, 1'b1}) fail("control register lost its value");
    check_status_counts(1);
    host_write_register(CONTROL, {20'd0, 4'(LAYERS), 8'd0});
    host_idle(2);
    if (host_irq) fail("host_irq not cleared by a control write");
    $display("FIGURE cycles %0d", cycles);
  endtask

  // Core reset alone
  bit host_checks_done;
  bit core_released;

  task automatic run_core_reset;
    layer_t      layers [LAYERS];
    layer_t      changed;
    result_t     expected [$];
    logic        accepted;
    logic [31:0] data;
    int          load_waits;
    int          commit_waits;

    for (int l = 0; l < LAYERS; l++) layers[l] = random_layer(l, 48);
    load_all();
    configure(layers);
    commit();
    model_run(layers, LAYERS, expected);
    received.delete();
    start_run(LAYERS);
    while (received.size() < 3) @(negedge core_clock);
    host_checks_done = 0;
    core_released = 0;

    fork
      begin
        // A load that is ready before the reset takes hold lands
        @(negedge core_clock);
        rst_core_n = 1'b0;
        load_valid = 1'b1;
        load_bank  = '0;
        load_addr  = '0;
        load_data  = 32'hffff_ffff;
        repeat (RESET_EDGES) begin
          #0.001;
          if (load_ready) memory[0][0] = 32'hffff_ffff;
          @(posedge core_clock);
        end
        while (!host_checks_done) begin
          #0.001;
          if (load_ready) fail("load_ready during core reset");
          if (res_valid) fail("res_valid during core reset");
          @(negedge core_clock);
        end
        repeat (3) @(negedge core_clock);
        check_prefix(expected, "results before core reset");
        received.delete();

        // First load after the reset, into a word that layer 0 reads
        rst_core_n = 1'b1;
        core_released = 1;
        load_bank = '0;
        load_addr = layers[0].weight_base;
        load_data = $urandom();
        load_waits = 0;
        while (!load_ready) begin
          @(negedge core_clock);
          if (++load_waits > 3) fail("load port not ready in the first cycle after core reset");
        end
        memory[0][load_addr] = load_data;
        @(negedge core_clock);
        load_valid = 1'b0;
      end

      begin
        @(negedge core_clock);
        do host_idle(1);
        while (core_reset_host_edges < RESET_EDGES);
        host_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
        if (accepted) fail("commit accepted during core reset");
        host_cycle(1'b1, 1'b1, CONTROL, 32'h0000_0101, accepted);
        if (accepted) fail("control write accepted during core reset");
        host_cycle(1'b0, 1'b0, '0, '0, accepted);
        host_read_register(8'h10, data);
        if (data !== masks_word(layers[0])) fail("layer register unreadable during core reset");
        host_read_register(STATUS, data);
        if (!data[1]) fail("status does not show the core in reset");
        changed = random_layer(1, 48);
        if (LAYERS > 1) write_layer(1, changed);
        host_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
        if (accepted) fail("commit accepted during core reset");
        host_idle(1);
        host_checks_done = 1;

        // First commit after the reset
        while (!core_released) @(negedge clk_host);
        commit_waits = 0;
        do begin
          host_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
          if (++commit_waits > 3) fail("commit not accepted in the first cycle after core reset");
        end while (!accepted);
        host_cycle(1'b0, 1'b0, '0, '0, accepted);
      end
    join

    wait_transfer_idle();
    if (received.size() != 0) fail("results delivered after core reset without a run");
    snapshot_host(layers);
    model_run(layers, LAYERS, expected);
    start_run(LAYERS);
    wait_irq();
    host_idle(4);
    check_results(expected, "run after core reset");
  endtask

  // Host reset alone
  task automatic run_host_reset;
    layer_t      layers [LAYERS];
    layer_t      changed;
    result_t     expected [$];
    logic        accepted;
    logic [31:0] data;
    int          waits;

    for (int l = 0; l < LAYERS; l++) layers[l] = random_layer(l, 64);
    load_all();
    configure(layers);
    commit();
    model_run(layers, LAYERS, expected);
    received.delete();
    start_run(LAYERS);
    while (received.size() < 3) @(negedge core_clock);

    @(negedge clk_host);
    rst_host_n = 1'b0;
    for (int l = 0; l < LAYERS; l++) begin
      host_masks[l] = '0;
      host_geometry[l] = '0;
    end
    reads_in_host_reset(8'h10, 8, masks_word(layers[0]));
    host_accesses = 0;

    // First access after the reset
    changed = random_layer(0, 64);
    rst_host_n = 1'b1;
    waits = 0;
    do begin
      host_cycle(1'b1, 1'b1, 8'h10, masks_word(changed), accepted);
      if (++waits > 3) fail("host port not ready in the first cycle after host reset");
    end while (!accepted);
    host_masks[0] = masks_word(changed);
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
    host_expect(8'h10, masks_word(changed));
    host_expect(8'h11, '0);

    wait_irq();
    host_idle(4);
    check_results(expected, "run across host reset");
    check_status_counts(1);
  endtask

  // Host reset during a configuration transfer
  task automatic run_host_reset_transfer;
    layer_t  old_layers [LAYERS];
    layer_t  new_layers [LAYERS];
    result_t old_expected [$];
    result_t new_expected [$];
    logic    accepted;
    int      delay;
    int      tries;
    bit      matches_old;
    bit      matches_new;
    int      loaded_new = 0;

    load_all();
    for (int l = 0; l < LAYERS; l++) old_layers[l] = random_layer(l, 12);
    configure(old_layers);
    commit();

    for (int iteration = 0; iteration < 8; iteration++) begin
      delay = iteration - 1;
      for (int l = 0; l < LAYERS; l++) begin
        new_layers[l] = random_layer(l + 1, 12);
        new_layers[l].row_mask = ~old_layers[l].row_mask & 8'((1 << ROWS) - 1);
        if (new_layers[l].row_mask == '0) new_layers[l].row_mask = 8'(1 << (ROWS - 1));
      end
      configure(new_layers);

      if (delay < 0) begin
        @(negedge clk_host);
        rst_host_n = 1'b0;
        while (host_reset_edges < RESET_EDGES) @(negedge clk_host);
        host_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
        if (accepted) fail("commit accepted during host reset");
      end else begin
        tries = 0;
        do begin
          host_cycle(1'b1, 1'b1, COMMIT, '0, accepted);
          if (++tries > 100) fail("commit never accepted");
        end while (!accepted);
        host_cycle(1'b0, 1'b0, '0, '0, accepted);
        repeat (delay) @(negedge clk_host);
        rst_host_n = 1'b0;
      end
      reads_in_host_reset(8'h10, 6, masks_word(new_layers[0]));
      rst_host_n = 1'b1;
      host_idle(3);
      wait_transfer_idle();
      for (int l = 0; l < LAYERS; l++) begin
        host_expect(8'(8'h10 + 4 * l), '0);
        host_expect(8'(8'h11 + 4 * l), '0);
        host_masks[l] = '0;
        host_geometry[l] = '0;
      end

      model_run(old_layers, LAYERS, old_expected);
      model_run(new_layers, LAYERS, new_expected);
      received.delete();
      start_run(LAYERS);
      wait_irq();
      host_idle(4);

      matches_old = received.size() == old_expected.size();
      matches_new = received.size() == new_expected.size();
      foreach (received[i]) begin
        if (matches_old && !same(received[i], old_expected[i])) matches_old = 0;
        if (matches_new && !same(received[i], new_expected[i])) matches_new = 0;
      end
      if (!matches_old && !matches_new)
        fail($sformatf("host reset %0d host cycles after the commit: results match neither configuration", delay + 1));
      if (matches_new) begin
        old_layers = new_layers;
        loaded_new++;
      end
      if (delay < 0)
        $display("host reset before the commit: core kept the %s configuration",
                 matches_new ? "new" : "old");
      else
        $display("host reset %0d host cycles after the commit: core loaded the %s configuration",
                 delay + 1, matches_new ? "new" : "old");
      host_write_register(CONTROL, '0);
    end
    if (loaded_new == 0) fail("no commit survived a host reset");
  endtask

  // Bank access alone, every bank written and read back in mode host
  task automatic run_bank_access;
    logic [31:0] data;

    if (!host_mode) fail("bank_access needs +host_mode=1");
    host_expect(BANK_COMMAND, '0);
    host_expect(BANK_DATA, '0);
    host_expect(BANK_READ, '0);
    for (int b = 0; b < BANKS; b++) begin
      bank_write(b, 8'h00, $urandom());
      bank_write(b, 8'hff, $urandom());
      for (int i = 0; i < 8; i++) bank_write(b, 8'($urandom()), $urandom());
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_expect(b, 8'h00);
      bank_expect(b, 8'hff);
    end
    for (int i = 0; i < 8 * BANKS; i++) begin
      if ($urandom_range(1)) bank_write(i % BANKS, 8'($urandom()), $urandom());
      else                   bank_expect(i % BANKS, 8'($urandom_range(1) ? 8'h00 : 8'hff));
    end
    bank_expect(BANKS - 1, 8'h00);
    host_expect(BANK_COMMAND, bank_command(BANKS - 1, 8'h00, 1'b0));
    host_write_register(BANK_COMMAND, bank_command(BANKS, 8'h00, 1'b0));
    host_read_register(BANK_READ, data);
    if (data !== '0) fail($sformatf("bank %0d, which does not exist, reads %08h", BANKS, data));
    check_written();
    check_status_counts(0);
  endtask

  task automatic check_written;
    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < 256; a++)
        if (written[b][a]) bank_expect(b, 8'(a));
  endtask

  // Bank writes that give up when the traffic is stopped
  bit          traffic_stop;
  int          traffic_words;
  logic [31:0] traffic_data;

  task automatic try_write(input logic [7:0] address, input logic [31:0] data, output bit done);
    logic accepted;

    done = 0;
    while (!done && !traffic_stop) begin
      host_cycle(1'b1, 1'b1, address, data, accepted);
      done = accepted;
    end
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
  endtask

  task automatic bank_traffic;
    logic [7:0]  address;
    logic [31:0] data;
    int          bank;
    bit          done;

    traffic_words = 0;
    while (!traffic_stop) begin
      bank    = traffic_words % BANKS;
      address = 8'($urandom());
      data    = $urandom();
      try_write(BANK_DATA, data, done);
      if (!done) break;
      traffic_data = data;
      try_write(BANK_COMMAND, bank_command(bank, address, 1'b1), done);
      if (!done) break;
      memory[bank][address]  = data;
      written[bank][address] = 1'b1;
      traffic_words++;
    end
  endtask

  // Either reset ends for the host port on the third host edge after its input rises. A command presented from the
  // first falling edge after the rise is refused twice and accepted on the third.
  localparam int RELEASE_REFUSALS = 2;

  task automatic first_access(input string label);
    logic       accepted;
    int         refusals;
    int         bank;
    logic [7:0] address;

    bank     = $urandom_range(BANKS - 1);
    address  = 8'($urandom());
    refusals = 0;
    do begin
      host_cycle(1'b1, 1'b1, BANK_COMMAND, bank_command(bank, address, 1'b0), accepted);
      if (!accepted) refusals++;
      if (refusals > RELEASE_REFUSALS) fail($sformatf("bank command not accepted in the first cycle after %s", label));
    end while (!accepted);
    if (refusals < RELEASE_REFUSALS) fail($sformatf("bank command accepted before %s ended", label));
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
    begin
      logic [31:0] data;

      host_read_register(BANK_READ, data);
      if (written[bank][address] && data !== memory[bank][address])
        fail($sformatf("first read after %s: bank %0d word %02h reads %08h, expected %08h",
                       label, bank, address, data, memory[bank][address]));
    end
    $display("%s: first bank command accepted after %0d refusals", label, refusals);
  endtask

  // Core reset in mid-traffic, then on an idle port with an access in the first cycle after it
  bit core_in_reset = 1'b0;

  always @(posedge clk_host)
    if (core_in_reset && core_reset_host_edges >= RESET_EDGES && host_valid && host_ready && host_write
        && host_addr == BANK_COMMAND)
      fail("bank command accepted during core reset");

  task automatic run_bank_core_reset;
    logic [31:0] status;

    if (!host_mode) fail("bank_core_reset needs +host_mode=1");
    for (int round = 0; round < 6; round++) begin
      traffic_stop = 0;
      fork
        bank_traffic();
        begin
          repeat (40 + 3 * round) @(negedge clk_host);
          rst_core_n    = 1'b0;
          core_in_reset = 1;
          traffic_stop  = 1;
        end
      join
      while (core_reset_host_edges < RESET_EDGES) @(negedge clk_host);
      host_read_register(STATUS, status);
      if (!status[1]) fail("status does not show the core in reset");
      host_cycle(1'b1, 1'b1, BANK_COMMAND, bank_command(0, '0, 1'b0), status[0]);
      host_idle(2);
      core_in_reset = 0;
      rst_core_n    = 1'b1;
      wait_transfer_idle();
      $display("core reset after %0d bank writes", traffic_words);

      rst_core_n    = 1'b0;
      core_in_reset = 1;
      host_idle(4);
      core_in_reset = 0;
      rst_core_n    = 1'b1;
      first_access("core reset");
    end
    check_written();
  endtask

  // Host reset in mid-traffic, then with a write in flight, each with an access in the first cycle after it
  task automatic run_bank_host_reset;
    int         bank;
    logic [7:0] address;

    if (!host_mode) fail("bank_host_reset needs +host_mode=1");
    for (int round = 0; round < 8; round++) begin
      traffic_stop = 0;
      traffic_data = '0;
      fork
        bank_traffic();
        begin
          repeat (40 + 3 * round) @(negedge clk_host);
          rst_host_n   = 1'b0;
          traffic_stop = 1;
        end
      join
      reads_in_host_reset(BANK_DATA, 4, traffic_data);
      rst_host_n = 1'b1;
      host_idle(2);
      wait_transfer_idle();
      host_expect(BANK_COMMAND, '0);
      host_expect(BANK_DATA, '0);
      host_expect(BANK_READ, '0);
      $display("host reset after %0d bank writes", traffic_words);

      // A write in flight, with the reset round + 1 host cycles after the command
      bank    = round % BANKS;
      address = 8'($urandom());
      host_write_register(BANK_DATA, 32'hc000_0000 | 32'(round));
      host_write_register(BANK_COMMAND, bank_command(bank, address, 1'b1));
      memory[bank][address]  = 32'hc000_0000 | 32'(round);
      written[bank][address] = 1'b1;
      repeat (round) @(negedge clk_host);
      rst_host_n = 1'b0;
      host_idle(4);
      rst_host_n = 1'b1;
      host_idle(2);
      wait_transfer_idle();

      // Idle port
      rst_host_n = 1'b0;
      host_idle(4);
      rst_host_n = 1'b1;
      first_access("host reset");
    end
    host_accesses = 0;
    check_written();
  endtask

  // Resets that fall inside the cycle of a transfer
  // Each case drops a reset at these points before the next edge, in fractions of the period, while a transfer is
  // presented, and samples the ready or enable 1 ps before the edge. The reset takes hold on its second edge, so the
  // ready is still high on both, and whatever a port takes on them is carried out whole.
  real reset_leads [5] = '{0.45, 0.3, 0.15, 0.03, 0.004};

  task automatic reset_before_edge(input realtime period, input real lead, ref logic reset_n);
    #(period * (0.5 - lead));
    reset_n = 1'b0;
    #(period * lead - 0.001);
  endtask

  // Two loads, one in the cycle in which the core reset falls and one in the next
  task automatic loads_in_reset_cycle(input real lead);
    int          bank;
    logic [7:0]  address;
    logic [31:0] data [2];
    string       label;
    int          waits;

    bank    = $urandom_range(BANKS - 1);
    address = 8'($urandom());
    data    = '{$urandom(), $urandom()};
    label   = $sformatf("core reset %0.3f periods before a load", lead);
    sram_expected = sram;

    @(negedge core_clock);
    load_valid = 1'b1;
    load_bank  = 4'(bank);
    load_addr  = address;
    load_data  = data[0];
    reset_before_edge(core_period, lead, rst_core_n);
    if (!load_ready) fail($sformatf("%s: load_ready low on the reset's first core edge", label));
    sram_expected[bank][address] = data[0];
    @(negedge core_clock);
    load_addr = address + 8'd1;
    load_data = data[1];
    #(core_period / 2.0 - 0.001);
    if (!load_ready) fail($sformatf("%s: load_ready low on the reset's second core edge", label));
    sram_expected[bank][address + 8'd1] = data[1];
    @(posedge core_clock);
    #0.001;
    if (load_ready) fail($sformatf("%s: load_ready high once the core reset has taken hold", label));
    @(negedge core_clock);
    load_valid = 1'b0;
    repeat (3) @(negedge core_clock);
    check_sram(label);
    memory[bank][address]        = data[0];
    memory[bank][address + 8'd1] = data[1];

    rst_core_n = 1'b1;
    waits = 0;
    while (!load_ready) begin
      @(negedge core_clock);
      if (++waits > 4) fail($sformatf("%s: load port not ready after the reset", label));
    end
  endtask

  task automatic commit_in_reset_cycle(input real lead, ref layer_t old_layers [LAYERS]);
    layer_t  new_layers [LAYERS];
    result_t new_expected [$];
    string   label;
    bit      matches_new;

    label = $sformatf("host reset %0.3f periods before a commit", lead);
    for (int l = 0; l < LAYERS; l++) begin
      new_layers[l] = random_layer(l + 1, 12);
      new_layers[l].row_mask = ~old_layers[l].row_mask & 8'((1 << ROWS) - 1);
      if (new_layers[l].row_mask == '0) new_layers[l].row_mask = 8'(1 << (ROWS - 1));
    end
    configure(new_layers);

    @(negedge clk_host);
    host_valid = 1'b1;
    host_write = 1'b1;
    host_addr  = COMMIT;
    host_wdata = '0;
    reset_before_edge(host_period, lead, rst_host_n);
    if (!host_ready) fail($sformatf("%s: host_ready low on the reset's first host edge", label));
    reads_in_host_reset(8'h10, 5, masks_word(new_layers[0]));
    rst_host_n = 1'b1;
    host_idle(3);
    wait_transfer_idle();
    for (int l = 0; l < LAYERS; l++) begin
      host_masks[l] = '0;
      host_geometry[l] = '0;
    end

    model_run(new_layers, LAYERS, new_expected);
    received.delete();
    start_run(LAYERS);
    wait_irq();
    host_idle(4);
    matches_new = received.size() == new_expected.size();
    foreach (received[i])
      if (matches_new && !same(received[i], new_expected[i])) matches_new = 0;
    if (!matches_new) fail($sformatf("%s: the commit did not load the new configuration in full", label));
    old_layers = new_layers;
    host_write_register(CONTROL, '0);
    $display("%s: new configuration loaded in full", label);
  endtask

  task automatic bank_command_in_reset_cycle(input real lead, input logic write);
    int          bank;
    logic [7:0]  address;
    logic [31:0] data;
    string       label;

    bank    = $urandom_range(BANKS - 1);
    address = 8'($urandom());
    data    = $urandom();
    label   = $sformatf("host reset %0.3f periods before a bank %s", lead, write ? "write" : "read");
    host_write_register(BANK_DATA, data);
    sram_expected = sram;

    @(negedge clk_host);
    host_valid = 1'b1;
    host_write = 1'b1;
    host_addr  = BANK_COMMAND;
    host_wdata = bank_command(bank, address, write);
    reset_before_edge(host_period, lead, rst_host_n);
    if (!host_ready) fail($sformatf("%s: host_ready low on the reset's first host edge", label));
    reads_in_host_reset(BANK_DATA, 4, data);
    rst_host_n = 1'b1;
    host_idle(3);
    wait_transfer_idle();
    if (write) begin
      sram_expected[bank][address] = data;
      memory[bank][address]        = data;
      written[bank][address]       = 1'b1;
    end
    check_sram(label);
    host_expect(BANK_COMMAND, '0);
    host_expect(BANK_DATA, '0);
    host_expect(BANK_READ, '0);
  endtask

  // A core reset that falls in the cycle in which a bank write's enable is high
  task automatic bank_access_in_reset_cycle(input real lead);
    int          bank;
    logic [7:0]  address;
    logic [31:0] data;
    string       label;
    int          waits;

    bank    = $urandom_range(BANKS - 1);
    address = 8'($urandom());
    data    = $urandom();
    label   = $sformatf("core reset %0.3f periods before a bank write's SRAM edge", lead);
    host_write_register(BANK_DATA, data);
    sram_expected = sram;
    sram_expected[bank][address] = data;

    fork
      host_write_register(BANK_COMMAND, bank_command(bank, address, 1'b1));
      begin
        waits = 0;
        do begin
          @(negedge core_clock);
          if (++waits > 20) fail($sformatf("%s: the bank was never enabled", label));
        end while (bank_enables() == '0);
        reset_before_edge(core_period, lead, rst_core_n);
        if (!bank_enables()[bank])
          fail($sformatf("%s: bank enable low on the reset's first core edge", label));
        @(posedge core_clock);
        #0.001;
        check_sram(label);
      end
    join
    memory[bank][address]  = data;
    written[bank][address] = 1'b1;

    // The request stays up through the reset, and the core writes the word again afterwards
    host_idle(4);
    rst_core_n = 1'b1;
    host_idle(3);
    wait_transfer_idle();
    check_sram(label);
  endtask

  // Reads taken at the edge before a host reset falls and on the reset's first two edges. The host takes each answer
  // on the edge after the read, so the bench samples it 1 ps before that edge, and the interrupt with it.
  task automatic host_sample(input string label, input logic ready, input logic [31:0] answer, input logic irq);
    #(host_period / 2.0 - 0.001);
    if (host_ready !== ready)
      fail($sformatf("%s: host_ready %b, expected %b", label, host_ready, ready));
    if (!host_rvalid) fail($sformatf("%s: read not answered", label));
    if (host_rdata !== answer)
      fail($sformatf("%s: read answered with %08h, expected %08h", label, host_rdata, answer));
    if (host_irq !== irq) fail($sformatf("%s: host_irq %b, expected %b", label, host_irq, irq));
  endtask

  task automatic reads_in_reset_cycle(input real lead);
    layer_t      layer;
    logic [31:0] status;
    logic [15:0] accesses;
    string       label;

    label = $sformatf("host reset %0.3f periods before the edge after a read", lead);
    layer = random_layer(0, 12);
    layer.weight_base = 8'hff;
    write_layer(0, layer);
    start_run(1);
    wait_irq();
    do host_read_register(STATUS, status);
    while (status[0]);
    host_idle(8);
    host_read_register(STATUS, status);
    host_idle(8);

    // Layer 0's masks at the edge before the fall
    @(negedge clk_host);
    host_valid = 1'b1;
    host_write = 1'b0;
    host_addr  = 8'h10;
    host_wdata = '0;
    #(host_period / 2.0 - 0.001);
    if (!host_ready) fail($sformatf("%s: read refused before the reset", label));

    // Geometry on the first edge, status on the second
    @(negedge clk_host);
    host_addr = 8'h11;
    reset_before_edge(host_period, lead, rst_host_n);
    if (!host_ready) fail($sformatf("%s: host_ready low on the reset's first host edge", label));
    if (!host_rvalid || host_rdata !== masks_word(layer))
      fail($sformatf("%s: read at the edge before the fall answered with %08h, expected %08h", label, host_rdata,
                     masks_word(layer)));
    if (!host_irq) fail($sformatf("%s: host_irq low on the reset's first host edge", label));
    @(negedge clk_host);
    host_addr = STATUS;
    host_sample($sformatf("%s, read on the first edge", label), 1'b1, geometry_word(layer), 1'b1);
    @(negedge clk_host);
    host_addr = 8'h10;

    // The counters see an access two to four host edges after it is taken, so the reads above may be counted
    #(host_period / 2.0 - 0.001);
    if (host_ready) fail($sformatf("%s: read taken once the host reset has taken hold", label));
    if (!host_rvalid) fail($sformatf("%s, read on the second edge: read not answered", label));
    if (host_rdata[15:0] !== status[15:0])
      fail($sformatf("%s, read on the second edge: status bits 15:0 read %04h, expected %04h", label,
                     host_rdata[15:0], status[15:0]));
    accesses = host_rdata[31:16];
    if (accesses < status[31:16] + 16'd1 || accesses > status[31:16] + 16'd3)
      fail($sformatf("%s, read on the second edge: %0d accesses counted, expected %0d to %0d", label, accesses,
                     status[31:16] + 16'd1, status[31:16] + 16'd3));
    if (host_irq) fail($sformatf("%s: host_irq high once the host reset has taken hold", label));
    @(posedge clk_host);
    #0.001;
    if (host_rvalid) fail($sformatf("%s: read answered once the host reset has taken hold", label));
    @(negedge clk_host);
    host_valid = 1'b0;
    host_addr  = '0;

    host_idle(3);
    rst_host_n = 1'b1;
    host_idle(3);
    wait_transfer_idle();
    host_masks[0]    = '0;
    host_geometry[0] = '0;
    host_expect(8'h10, '0);
    host_write_register(CONTROL, '0);
    $display("%s: every read answered with the register's value", label);
  endtask

  task automatic run_transfer_reset;
    layer_t layers [LAYERS];

`ifndef TILE_BENCH_RTL
    fail("transfer_reset reads the SRAM images and bank enables of the RTL and does not run on a netlist");
`endif

    if (host_mode) begin
      for (int i = 0; i < $size(reset_leads); i++) begin
        bank_command_in_reset_cycle(reset_leads[i], 1'b1);
        bank_command_in_reset_cycle(reset_leads[i], 1'b0);
        bank_access_in_reset_cycle(reset_leads[i]);
      end
      for (int i = 0; i < $size(reset_leads); i++) reads_in_reset_cycle(reset_leads[i]);
      check_written();
    end else begin
      for (int i = 0; i < $size(reset_leads); i++) loads_in_reset_cycle(reset_leads[i]);
      load_all();
      for (int l = 0; l < LAYERS; l++) layers[l] = random_layer(l, 12);
      configure(layers);
      commit();
      for (int i = 0; i < $size(reset_leads); i++) commit_in_reset_cycle(reset_leads[i], layers);
      for (int i = 0; i < $size(reset_leads); i++) reads_in_reset_cycle(reset_leads[i]);
    end
  endtask

  // Run of every layer on the committed configuration, checked against the model
  task automatic checked_run(input layer_t layers [LAYERS], input string label);
    result_t expected [$];

    model_run(layers, LAYERS, expected);
    received.delete();
    start_run(LAYERS);
    wait_irq();
    host_idle(4);
    check_results(expected, label);
  endtask

  // Both resets overlapping
  // A transfer that the host port takes on an edge before the fall or on the host reset's first two host edges is
  // carried out in full where both resets are low together across at most OVERLAP_EDGES host edges, and not at all
  // where they are low together across POWER_UP_HOST_EDGES or more, which makes a power-up reset. The port takes it on
  // the third host edge after an aligned edge, and the host reset falls at a fraction of the host period into the cycle
  // that puts the take at the given place: -2 and -1 are the edges before the fall, 1 and 2 the host reset's first and
  // second host edges. The core reset falls core_offset host periods after the host reset (before it where negative).
  // Once both have been low together across edges host edges, the host reset rises and the core reset release_gap
  // host periods after it (before it where negative). The earlier of the two rises at the falling edge of clk_host
  // after the last edge with both low, or rise_fraction of a host period after that edge where it is set.
  // Across five or six edges, between the two bounds, the transfer may end either way, but only in one of the two
  // outcomes whole.
  localparam int OVERLAP_EDGES = 4;

  typedef struct {
    int  place;
    real fraction;
    real core_offset;
    real release_gap;
    int  edges;
    real rise_fraction;
  } overlap_t;

  int overlap_places [4] = '{-2, -1, 1, 2};
  real overlap_fractions [4] = '{0.1, 0.5, 0.9, 0.0};
  int irq_rises = 0;

  always @(posedge host_irq) irq_rises++;

  function automatic string overlap_resets(input overlap_t overlap);
    string core_side;
    string released;
    string falls;
    string rise;

    rise = "";
    if (overlap.rise_fraction != 0.0)
      rise = $sformatf(", the first rising %0.2f periods after the last edge", overlap.rise_fraction);
    if (overlap.core_offset == 0.0 && overlap.release_gap == 0.0)
      return $sformatf("resets falling %0.2f periods into the cycle%s", overlap.fraction, rise);

    // String variables, since a conditional between literals pads the shorter one
    core_side = "later";
    released  = "core";
    if (overlap.core_offset < 0.0) core_side = "earlier";
    if (overlap.release_gap < 0.0) released = "host";
    released = $sformatf("%s released %0.2f periods after the other", released,
                         overlap.release_gap < 0.0 ? -overlap.release_gap : overlap.release_gap);
    if (overlap.release_gap == 0.0) released = "released together";
    falls = $sformatf("host reset falling %0.2f periods into the cycle, core reset %0.2f periods %s",
                      overlap.fraction, overlap.core_offset < 0.0 ? -overlap.core_offset : overlap.core_offset,
                      core_side);
    if (overlap.core_offset == 0.0) falls = $sformatf("resets falling %0.2f periods into the cycle", overlap.fraction);
    return $sformatf("%s, %s%s", falls, released, rise);
  endfunction

  function automatic string overlap_label(input string transfer, input overlap_t overlap);
    string taken;
    string kind;

    case (overlap.place)
      -2:      taken = "two edges before the fall";
      -1:      taken = "on the edge before the fall";
      1:       taken = "on the host reset's first host edge";
      default: taken = "on the host reset's second host edge";
    endcase
    kind = "";
    if (overlap.edges >= POWER_UP_HOST_EDGES) kind = "power-up reset, ";
    return $sformatf("%s taken %s, %s%s", transfer, taken, kind, overlap_resets(overlap));
  endfunction

  // Latest fall of the core reset, in host periods after the take, for which the core carries out the transfer
  function automatic real overlap_window_end();
    return host_mode ? 4.0 : 2.0;
  endfunction

  task automatic take_in_overlap(input logic [7:0] address, input logic [31:0] data, input overlap_t overlap,
                                 input string label, output real core_span);
    int      fall_edge;
    realtime host_fall_time;
    realtime core_fall_time;
    realtime take_time;
    real     host_lead;
    real     span;
    bit      power_up;
    bit      either;

    power_up = overlap.edges >= POWER_UP_HOST_EDGES;
    either   = overlap.edges > OVERLAP_EDGES && !power_up;
    fall_edge = overlap.place < 0 ? 3 - overlap.place : 4 - overlap.place;
    host_lead = fall_edge - 1 + overlap.fraction;
    both_low_longest = 0;
    @(posedge clk_host);
    fork
      begin
        #(host_period * host_lead);
        host_fall_time = $realtime;
        rst_host_n = 1'b0;
      end
      begin
        #(host_period * (host_lead + overlap.core_offset));
        core_fall_time = $realtime;
        rst_core_n = 1'b0;
      end
      begin
        repeat (3) @(negedge clk_host);
        host_valid = 1'b1;
        host_write = 1'b1;
        host_addr  = address;
        host_wdata = data;
        #(host_period / 2.0 - 0.001);
        take_time = $realtime + 0.001;
        if (!host_ready) fail($sformatf("%s: host_ready low at the take", label));
        @(negedge clk_host);
        host_valid = 1'b0;
        host_write = 1'b0;
        host_addr  = '0;
        host_wdata = '0;
      end
    join

    // Bench timing
    span = (overlap.place > 0 ? take_time - host_fall_time : host_fall_time - take_time) / host_period;
    if (span <= (overlap.place > 0 ? overlap.place : -overlap.place) - 1
        || span >= (overlap.place > 0 ? overlap.place : -overlap.place))
      fail($sformatf("%s: the take lies %0.2f periods from the host reset's fall, outside its place", label, span));
    core_span = (core_fall_time - take_time) / host_period;
    if (core_span <= -2.0 || core_span >= overlap_window_end())
      fail($sformatf("%s: the core reset falls %0.2f periods after the take, outside -2 to %0.0f", label, core_span,
                     overlap_window_end()));

    if (overlap.rise_fraction == 0.0) begin
      while (both_low_edges < overlap.edges || power_up && both_low_core_edges < POWER_UP_CORE_EDGES)
        @(negedge clk_host);
    end else begin
      while (both_low_edges < overlap.edges - 1) @(negedge clk_host);
      @(posedge clk_host);
      #(host_period * overlap.rise_fraction);
    end
    if (overlap.release_gap < 0.0) begin
      rst_core_n = 1'b1;
      #(host_period * -overlap.release_gap);
      rst_host_n = 1'b1;
    end else begin
      rst_host_n = 1'b1;
      #(host_period * overlap.release_gap);
      rst_core_n = 1'b1;
    end
    for (int l = 0; l < LAYERS; l++) begin
      host_masks[l] = '0;
      host_geometry[l] = '0;
    end

    $display("%s: both resets low together across %0d host edges", label, both_low_longest);
    if (either && both_low_longest != overlap.edges)
      fail($sformatf("%s: both resets low together across %0d host edges, not the %0d of a round that may end %s",
                     label, both_low_longest, overlap.edges, "either way"));
    if (!power_up && !either && both_low_longest > OVERLAP_EDGES)
      fail($sformatf("%s: both resets low together across %0d host edges, more than the %0d of a carried-out transfer",
                     label, both_low_longest, OVERLAP_EDGES));
    if (power_up && both_low_longest < POWER_UP_HOST_EDGES)
      fail($sformatf("%s: both resets low together across %0d host edges, fewer than the %0d of a power-up reset",
                     label, both_low_longest, POWER_UP_HOST_EDGES));
  endtask

  task automatic bank_write_landed(input int bank, input logic [7:0] address, input logic [31:0] data,
                                   input string label);
    memory[bank][address]  = data;
    written[bank][address] = 1'b1;
    wait_transfer_idle();
    host_expect(BANK_DATA, '0);
    bank_read(bank, address, data);
    if (data !== memory[bank][address])
      fail($sformatf("%s: bank %0d word %02h reads %08h, expected the new word %08h", label, bank, address, data,
                     memory[bank][address]));
    check_sram(label);
  endtask

  // The layer registers read 0 once the clear has landed, apart from layer 0's masks where a write followed it
  task automatic commit_carried_out(input layer_t layers [LAYERS], input logic [31:0] first_masks, input string label);
    wait_transfer_idle();
    for (int l = 0; l < LAYERS; l++) begin
      host_expect(8'(8'h10 + 4 * l), l == 0 ? first_masks : '0);
      host_expect(8'(8'h11 + 4 * l), '0);
    end
    checked_run(layers, $sformatf("%s, run after it", label));
    host_write_register(CONTROL, '0);
  endtask

  task automatic start_carried_out(input string label);
    logic [31:0] status;

    wait_irq();
    host_idle(6);
    host_read_register(STATUS, status);
    if (status[15:8] != 8'd1) fail($sformatf("%s: status counts %0d runs, expected 1", label, status[15:8]));

    // A second run would set the cleared interrupt again
    host_write_register(CONTROL, {20'd0, 4'(LAYERS), 8'd0});
    host_idle(300);
    if (host_irq) fail($sformatf("%s: host_irq set again after it was cleared", label));
    if (irq_rises != 1) fail($sformatf("%s: host_irq rose %0d times, expected once", label, irq_rises));
    host_read_register(STATUS, status);
    if (status[15:8] != 8'd1) fail($sformatf("%s: status counts %0d runs, expected 1", label, status[15:8]));
    if (received.size() != 0)
      fail($sformatf("%s: %0d results from the cleared shadows, expected none", label, received.size()));
  endtask

  // Port and core afterwards
  task automatic work_after_overlap(input string label);
    layer_t  layers [LAYERS];

    if (host_mode) bank_write(0, 8'($urandom()), $urandom());
    for (int l = 0; l < LAYERS; l++) layers[l] = random_layer(l, 8);
    configure(layers);
    commit();
    if (host_mode) hold_words();
    checked_run(layers, $sformatf("run after the %s", label));
    host_write_register(CONTROL, '0);
  endtask

  // Power-up reset
  // The commit, start and bank requests, the clear-pending bit and the control, layer and bank registers have no reset,
  // so a power-up may leave any of them set. A case sets them by hierarchical name, which only the RTL build keeps.
  // Its requests are given as bits: 0 commit, 1 start, 2 bank.

  // Host cycles in which a transfer left over from a power-up reset would show
  localparam int POWER_UP_WAIT = 200;

`ifdef TILE_BENCH_RTL
  int          power_up_deposits = 0;
  logic [27:0] power_up_geometry;

  // Generate blocks are named by constant index only, so each layer's registers are set from a block of their own
  for (genvar l = 0; l < LAYERS; l++) begin : g_power_up_layer
    always @(power_up_deposits) begin
      dut.u_host.g_layer[l].u_masks.masks_q       = '1;
      dut.u_host.g_layer[l].u_geometry.geometry_q = power_up_geometry;
    end
  end

  task automatic set_power_up_state(input logic [2:0] requests, input logic [31:0] command, input logic [31:0] word);
    dut.u_host.commit_request_q         = requests[0];
    dut.u_host.start_request_q          = requests[1];
    dut.u_host.bank_request_q           = requests[2];
    dut.u_host.clear_pending_q          = 1'b1;
    dut.u_host.u_control.control_q      = {4'(LAYERS), 1'b1};
    dut.u_host.u_bank_command.command_q = {command[16], command[15:8], command[3:0]};
    dut.u_host.u_bank_data.data_q       = word;
    dut.u_host.u_bank_read.word_q       = ~word;
    power_up_deposits++;
  endtask

  // The registers set must have reached the host interface's logic, and hold until the power-up reset clears them
  task automatic check_power_up_state(input string label);
    #0.001;
    @(negedge clk_host);
    if (dut.u_host.transfer_idle || dut.u_host.config_masks !== '1 || dut.u_host.start_count !== 4'(LAYERS))
      fail($sformatf("%s: the registers set by name did not reach the host interface", label));
  endtask
`else
  task automatic set_power_up_state(input logic [2:0] requests, input logic [31:0] command, input logic [31:0] word);
    fail("power_up sets registers by their RTL names and does not run on a netlist");
  endtask

  task automatic check_power_up_state(input string label);
  endtask
`endif

  function automatic string request_names(input logic [2:0] requests);
    string names;

    names = "";
    if (requests[0]) names = "commit";
    if (requests[1] && names == "") names = "start";
    else if (requests[1])           names = {names, " and start"};
    if (requests[2] && names == "") names = "bank";
    else if (requests[2])           names = {names, " and bank"};
    if (requests != 3'b001 && requests != 3'b010 && requests != 3'b100) return {names, " requests"};
    return {names, " request"};
  endfunction

  // A write presented from the end of a reset. The port leaves its reset on the third clk_host edge after its input
  // rises, so the write must be refused on those edges and taken on the next.
  localparam int PORT_RELEASE_EDGES = 3;

  task automatic first_cycle_write(input logic [7:0] address, input logic [31:0] data, input string label);
    logic accepted;

    if (!rst_host_n || host_release_edges >= PORT_RELEASE_EDGES)
      fail($sformatf("%s: the first write was not presented before the port left its reset", label));
    do begin
      host_cycle(1'b1, 1'b1, address, data, accepted);
      if (accepted && host_release_edges < PORT_RELEASE_EDGES)
        fail($sformatf("%s: write taken on host edge %0d after the release, before the reset ended", label,
                       host_release_edges + 1));
      if (!accepted && host_release_edges >= PORT_RELEASE_EDGES)
        fail($sformatf("%s: write not taken in the first cycle after the reset", label));
    end while (!accepted);
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
  endtask

  // Outcome of a power-up reset: no run, no commit and no bank access, and every register reads 0 but the one that
  // the first write set. A start then runs on the shadows as the reset left them, cleared, and completes with no
  // result.
  task automatic power_up_outcome(input string label, input logic [31:0] first_masks);
    logic [31:0] data;

    repeat (POWER_UP_WAIT) begin
      host_idle(1);
      if (host_irq) fail($sformatf("%s: host_irq set after the power-up reset", label));
    end
    if (received.size() != 0)
      fail($sformatf("%s: %0d results after the power-up reset, expected none", label, received.size()));
    host_read_register(STATUS, data);
    if (data !== {16'(host_accesses - 1), 16'd0})
      fail($sformatf("%s: status reads %08h, expected %08h", label, data, {16'(host_accesses - 1), 16'd0}));
    host_expect(CONTROL, '0);
    for (int l = 0; l < LAYERS; l++) begin
      host_expect(8'(8'h10 + 4 * l), l == 0 ? first_masks : '0);
      host_expect(8'(8'h11 + 4 * l), '0);
    end
    host_expect(BANK_COMMAND, '0);
    host_expect(BANK_DATA, '0);
    host_expect(BANK_READ, '0);
`ifdef TILE_BENCH_RTL
    for (int l = 0; l < LAYERS; l++)
      if (dut.u_sequencer.shadow[l] !== '0)
        fail($sformatf("%s: layer %0d's shadow holds %h after the power-up reset", label, l,
                       dut.u_sequencer.shadow[l]));
`endif
    check_sram(label);

    received.delete();
    start_run(LAYERS);
    wait_irq();
    host_idle(6);
    if (received.size() != 0)
      fail($sformatf("%s: a start after the power-up reset gave %0d results, expected none from cleared shadows", label,
                     received.size()));
    host_read_register(STATUS, data);
    if (data[15:8] != 8'd1) fail($sformatf("%s: status counts %0d runs after one start", label, data[15:8]));
    host_write_register(CONTROL, '0);
    host_idle(2);
  endtask

  task automatic power_up_first_write(input string label, output logic [31:0] first_masks);
    host_accesses = 0;
    first_masks = masks_word(random_layer(0, 8));
    first_cycle_write(8'h10, first_masks, label);
    host_masks[0] = first_masks;
  endtask

  task automatic power_up_after(input string label);
    logic [31:0] first_masks;

    power_up_first_write(label, first_masks);
    power_up_outcome(label, first_masks);
  endtask

  // Transfers taken around a power-up reset, which carries none of them out. A bank write whose SRAM edge comes
  // before the core reset takes hold has been done by then, and stays done, since the SRAMs keep their contents
  // through every reset. The core enables the bank on the third core edge after the take and the SRAM is written on
  // the fourth, and the core reset clears the enable from its second edge, so in mode host the word lands where the
  // core reset falls more than two host periods after the take.
  localparam real BANK_WRITE_LEAD = 2.0;

  // Transfers taken around both resets low together across five or six host edges
  // The port's count of edges with both its copies asserted reaches six to eight, so a transfer is either carried out
  // in full or not at all, as after a power-up reset. A write presented from the release tells which. After a
  // power-up reset the port takes it in the first cycle. Otherwise the clear waits for the handshake, which the core
  // answers no earlier than its twelfth edge after its reset rises, and the port, out of reset long before, takes
  // the write only once the clear has landed.
  int either_rounds [2] = '{0, 0};
  int late_clears = 0;
  bit core_ran_at_clear;

`ifdef TILE_BENCH_RTL
  // A power-up clear that lands with the core already out of reset, possible in mode func only
  always @(posedge clk_host)
    if (dut.u_host.power_up_clear && dut.u_sequencer.reset_n) core_ran_at_clear = 1'b1;
`endif

  task automatic either_write(input string label, output bit power_up, output logic [31:0] first_masks);
    logic accepted;
    bit   first;
    int   tries;

    host_accesses = 0;
    first_masks = masks_word(random_layer(0, 8));
    if (!rst_host_n || host_release_edges >= PORT_RELEASE_EDGES)
      fail($sformatf("%s: the first write was not presented before the port left its reset", label));
    first = 1'b1;
    tries = 0;
    do begin
      host_cycle(1'b1, 1'b1, 8'h10, first_masks, accepted);
      if (accepted && host_release_edges < PORT_RELEASE_EDGES)
        fail($sformatf("%s: write taken on host edge %0d after the release, before the reset ended", label,
                       host_release_edges + 1));
      if (first && host_release_edges >= PORT_RELEASE_EDGES) begin
        power_up = accepted;
        first = 1'b0;
      end
      if (++tries > 5000) fail($sformatf("%s: the write presented from the release was never taken", label));
    end while (!accepted);
    host_cycle(1'b0, 1'b0, '0, '0, accepted);
    host_masks[0] = first_masks;
  endtask

  task automatic either_outcome(input string label, input bit power_up);
    string late;

    late = "";
    if (core_ran_at_clear) begin
      late = ", the clear landing with the core out of reset";
      late_clears++;
    end
    either_rounds[power_up]++;
    if (power_up) $display("%s: %0d host edges with both low, not carried out%s", label, both_low_longest, late);
    else          $display("%s: %0d host edges with both low, carried out in full", label, both_low_longest);
  endtask

  // Transfers taken around both resets, the round's count of host edges with both low telling the outcome to expect:
  // carried out, not carried out (power-up reset), or either of the two whole, which the write presented from the
  // release tells. dropped is set where the transfer was not carried out, and first_masks is then that write's word.
  task automatic round_outcome(input overlap_t overlap, input string label, output bit dropped,
                               output logic [31:0] first_masks);
    first_masks = '0;
    dropped     = 1'b0;
    if (overlap.edges >= POWER_UP_HOST_EDGES) begin
      power_up_first_write(label, first_masks);
      dropped = 1'b1;
    end else if (overlap.edges > OVERLAP_EDGES) begin
      either_write(label, dropped, first_masks);
    end
  endtask

  task automatic round_report(input overlap_t overlap, input string label, input bit dropped, input string carried);
    if (overlap.edges > OVERLAP_EDGES && overlap.edges < POWER_UP_HOST_EDGES) either_outcome(label, dropped);
    else if (dropped)                                                       $display("%s: not carried out", label);
    else                                                                    $display("%s: %s", label, carried);
  endtask

  // Bank write, whose new word must land where it is carried out
  task automatic bank_write_around_reset(input overlap_t overlap);
    int          bank;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] first_masks;
    string       label;
    real         core_span;
    bit          dropped;

    bank    = $urandom_range(BANKS - 1);
    address = 8'($urandom());
    label   = overlap_label("bank write", overlap);
    bank_write(bank, address, $urandom());
    data = ~memory[bank][address];
    host_write_register(BANK_DATA, data);
    wait_transfer_idle();
    sram_expected = sram;
    received.delete();
    core_ran_at_clear = 1'b0;

    take_in_overlap(BANK_COMMAND, bank_command(bank, address, 1'b1), overlap, label, core_span);
    round_outcome(overlap, label, dropped, first_masks);
    if (dropped) begin
      if (core_span > BANK_WRITE_LEAD) begin
        sram_expected[bank][address] = data;
        memory[bank][address]        = data;
        written[bank][address]       = 1'b1;
      end
      power_up_outcome(label, first_masks);
      bank_expect(bank, address);
    end else begin
      sram_expected[bank][address] = data;
      bank_write_landed(bank, address, data, label);
    end
    if (dropped && core_span > BANK_WRITE_LEAD && overlap.edges >= POWER_UP_HOST_EDGES)
      $display("%s: done before the core reset took hold, %0.2f host periods after the take", label, core_span);
    else
      round_report(overlap, label, dropped, "carried out");
  endtask

  // Commit, whose layers the shadows must hold where it is carried out, every row and column active so that cleared
  // shadows give no result
  task automatic commit_around_reset(input overlap_t overlap);
    layer_t      layers [LAYERS];
    logic [31:0] first_masks;
    string       label;
    real         core_span;
    bit          dropped;

    label = overlap_label("commit", overlap);
    for (int l = 0; l < LAYERS; l++) begin
      layers[l] = random_layer(l, 8);
      layers[l].row_mask    = 8'((1 << ROWS) - 1);
      layers[l].column_mask = 8'((1 << COLS) - 1);
    end
    configure(layers);
    wait_transfer_idle();
    sram_expected = sram;
    received.delete();
    core_ran_at_clear = 1'b0;

    take_in_overlap(COMMIT, '0, overlap, label, core_span);
    round_outcome(overlap, label, dropped, first_masks);
    if (dropped) power_up_outcome(label, first_masks);
    else         commit_carried_out(layers, first_masks, label);
    round_report(overlap, label, dropped, "carried out");
  endtask

  // Start, which must run exactly once on the shadows that the core reset cleared where it is carried out
  task automatic start_around_reset(input overlap_t overlap);
    logic [31:0] first_masks;
    string       label;
    real         core_span;
    bit          dropped;

    label = overlap_label("start", overlap);
    host_write_register(CONTROL, '0);
    wait_transfer_idle();
    host_idle(2);
    if (host_irq) fail($sformatf("%s: host_irq high before the start", label));
    sram_expected = sram;
    received.delete();
    irq_rises = 0;
    core_ran_at_clear = 1'b0;

    take_in_overlap(CONTROL, {20'd0, 4'(LAYERS), 7'd0, 1'b1}, overlap, label, core_span);
    round_outcome(overlap, label, dropped, first_masks);
    if (dropped) begin
      power_up_outcome(label, first_masks);
      if (irq_rises != 1) fail($sformatf("%s: host_irq rose %0d times, expected once for the later start", label,
                                         irq_rises));
    end else begin
      start_carried_out(label);
    end
    round_report(overlap, label, dropped, "carried out once");
  endtask

  task automatic transfers_around_reset(input overlap_t overlap);
    if (host_mode) bank_write_around_reset(overlap);
    commit_around_reset(overlap);
    start_around_reset(overlap);
    work_after_overlap(overlap_resets(overlap));
  endtask


  // Whole hundredths from low to high, so that the printed offset is the one used
  function automatic real random_hundredths(input real low, input real high);
    return $urandom_range(int'($floor(high * 100.0 + 0.001)), int'($ceil(low * 100.0 - 0.001))) / 100.0;
  endfunction

  // A point in host periods after a clk_host edge that lies at least a twentieth of a period from every edge
  function automatic bit off_edges(input real at);
    real part;

    part = at - $floor(at);
    return part >= 0.05 && part <= 0.95;
  endfunction

  // One reset after the other
  // The core reset falls after the second host edge before the take, so that the port still takes the transfer. It
  // falls less than two host periods after the take (four in mode host) so that its host copy asserts before the
  // acknowledge can have passed the core's and the host's synchronizers, since a transfer whose acknowledge the host
  // has seen is carried out and then cleared by the core reset. The releases lie less than a host period apart, so
  // that a start's run completes after the host is out of reset.
  function automatic overlap_t staggered(input int place, input bit longer, input bit core_first,
                                         input bit core_released_first);
    overlap_t overlap;
    real      host_fall;
    real      largest;

    overlap.place    = place;
    overlap.fraction = random_hundredths(0.2, 0.8);
    host_fall        = (place < 0 ? -1 - place : -place) + overlap.fraction;
    largest = core_first ? host_fall + 2.0 : overlap_window_end() - host_fall;
    if (largest > 2.0) largest = 2.0;
    largest -= 0.05;
    if (longer) overlap.core_offset = random_hundredths(largest > 0.35 ? largest - 0.3 : 0.05, largest);
    else        overlap.core_offset = random_hundredths(0.05, largest < 0.95 ? largest : 0.95);
    if (core_first) overlap.core_offset = -overlap.core_offset;
    overlap.release_gap = random_hundredths(0.05, 0.95);
    if (core_released_first) overlap.release_gap = -overlap.release_gap;
    overlap.edges = OVERLAP_EDGES;
    overlap.rise_fraction = 0.0;
    return overlap;
  endfunction

  task automatic run_overlap_reset;
    int       seed = 0;
    overlap_t overlap;

`ifndef TILE_BENCH_RTL
    if (host_mode) fail("overlap_reset in mode host reads the SRAM images of the RTL and does not run on a netlist");
`endif

    void'($value$plusargs("verilator+seed+%d", seed));
    overlap_fractions[3] = $urandom_range(2, 98) / 100.0;
    $display("overlap_reset: seed %0d, resets falling at %0.2f, %0.2f, %0.2f and %0.2f of the host period", seed,
             overlap_fractions[0], overlap_fractions[1], overlap_fractions[2], overlap_fractions[3]);
    load_all();
    if (host_mode) hold_words();

    // Together
    foreach (overlap_fractions[i])
      foreach (overlap_places[j]) begin
        overlap = '{overlap_places[j], overlap_fractions[i], 0.0, 0.0, OVERLAP_EDGES, 0.0};
        transfers_around_reset(overlap);
      end

    // One after the other
    for (int longer = 0; longer < 2; longer++)
      for (int core_first = 0; core_first < 2; core_first++)
        foreach (overlap_places[j])
          transfers_around_reset(staggered(overlap_places[j], longer, core_first, (j + longer) % 2 == 1));

    // Power-up, together and one after the other, low together across seven to nine host edges. A round that puts
    // the core reset's fall on a clk_host edge is drawn again, since the edge may see the reset or not and the
    // outcome of a bank write depends on it.
    foreach (overlap_places[j])
      for (int apart = 0; apart < 2; apart++) begin
        if (apart) begin
          do overlap = staggered(overlap_places[j], 0, j % 2 == 1, j < 2);
          while (!off_edges(overlap.fraction + overlap.core_offset));
        end else begin
          overlap = '{overlap_places[j], random_hundredths(0.02, 0.98), 0.0, 0.0, 0, 0.0};
        end
        overlap.edges = POWER_UP_HOST_EDGES + $urandom_range(2);
        transfers_around_reset(overlap);
      end

    // Five and six edges, with the falls together and one after the other and the first rise at any point of the
    // host cycle. Two in three rounds release the core first or together, where in mode func the core may leave its
    // reset before a clear on the last counted edge, three host edges after the first rise.
    foreach (overlap_places[j])
      for (int edges = OVERLAP_EDGES + 1; edges < POWER_UP_HOST_EDGES; edges++)
        for (int falls = 0; falls < 3; falls++) begin
          int releases;

          if (falls == 0) begin
            overlap = '{overlap_places[j], random_hundredths(0.02, 0.98), 0.0, 0.0, 0, 0.0};
          end else begin
            do overlap = staggered(overlap_places[j], edges % 2, falls == 1, 0);
            while (!off_edges(overlap.fraction + overlap.core_offset));
          end
          releases = (j + falls + edges) % 3;
          overlap.release_gap   = releases == 1 ? 0.0 : random_hundredths(0.05, 0.95);
          if (releases == 0) overlap.release_gap = -overlap.release_gap;
          overlap.rise_fraction = random_hundredths(0.05, 0.95);
          overlap.edges         = edges;
          transfers_around_reset(overlap);
        end
    $display("overlap_reset: resets of five or six edges carried out %0d transfers and %0d not,", either_rounds[0],
             either_rounds[1], " %0d with the clear landing after the core left reset", late_clears);
    if (host_mode) check_written();
  endtask

  // A point from 0.05 to 1.5 host periods after another, off the clk_host edges
  function automatic real random_spread(input real from);
    real at;

    do at = from + random_hundredths(0.05, 1.5);
    while (!off_edges(at));
    return at;
  endfunction

  // Power-up reset with registers set as a power-up may leave them, as the second reset falls or once both hold. Each
  // reset input moves at a fraction of the host period after a clk_host edge, never at an edge, and the resets are
  // released once both have been low together across the round's count of host edges.
  task automatic power_up_round(input logic [2:0] requests, input bit once_held);
    string       label;
    string       order;
    string       when;
    int          bank;
    logic [7:0]  address;
    logic [31:0] word;
    logic [31:0] command;
    int          edges;
    int          core_edges;
    real         host_fall;
    real         core_fall;
    real         host_rise;
    real         core_rise;

    bank    = $urandom_range(BANKS - 1);
    address = 8'($urandom());
    word    = ~sram[bank][address];
`ifdef TILE_BENCH_RTL
    power_up_geometry = {4'd0, 8'd3, 8'($urandom()), 8'($urandom())};
`endif
    edges = POWER_UP_HOST_EDGES;
    if ($urandom_range(1)) edges += $urandom_range(1, 3);

    host_fall = random_hundredths(0.05, 0.95);
    core_fall = host_fall;
    case ($urandom_range(2))
      1: core_fall = random_spread(host_fall);
      2: host_fall = random_spread(core_fall);
      default: ;
    endcase
    host_rise = 0.5 + random_hundredths(0.0, 0.4);
    core_rise = host_rise;
    case ($urandom_range(2))
      1: core_rise = random_spread(host_rise);
      2: host_rise = random_spread(core_rise);
      default: ;
    endcase

    order = "together";
    if (host_fall < core_fall)
      order = $sformatf("the core reset %0.2f periods after the host reset", core_fall - host_fall);
    if (core_fall < host_fall)
      order = $sformatf("the host reset %0.2f periods after the core reset", host_fall - core_fall);
    when = "as the second reset falls";
    if (once_held) when = "once both hold";
    label = $sformatf("power-up with the %s set %s, resets falling %s", request_names(requests), when, order);

    sram_expected = sram;
    received.delete();
    irq_rises = 0;
    both_low_longest = 0;

    // Falls, with the registers set at the second
    @(posedge clk_host);
    command = bank_command(bank, address, 1'b1);
    fork
      begin
        #(host_period * host_fall);
        rst_host_n = 1'b0;
        if (!once_held && host_fall >= core_fall) set_power_up_state(requests, command, word);
      end
      begin
        #(host_period * core_fall);
        rst_core_n = 1'b0;
        if (!once_held && core_fall > host_fall) set_power_up_state(requests, command, word);
      end
    join
    if (once_held) begin
      while (both_low_edges < 3) @(negedge clk_host);
      set_power_up_state(requests, command, word);
    end
    check_power_up_state(label);

    // Releases, timed from the clk_host edge on which both have been low together across edges host edges
    while (both_low_edges < edges || both_low_core_edges < POWER_UP_CORE_EDGES) @(negedge clk_host);
    core_edges = both_low_core_edges;
    fork
      begin
        #(host_period * (host_rise - 0.5));
        rst_host_n = 1'b1;
      end
      begin
        #(host_period * (core_rise - 0.5));
        rst_core_n = 1'b1;
      end
    join
    if (both_low_longest < POWER_UP_HOST_EDGES || core_edges < POWER_UP_CORE_EDGES)
      fail($sformatf("%s: both resets low together across %0d host and %0d core edges, fewer than %0d and %0d", label,
                     both_low_longest, core_edges, POWER_UP_HOST_EDGES, POWER_UP_CORE_EDGES));
    order = "released together";
    if (host_rise < core_rise) order = "host released first";
    if (core_rise < host_rise) order = "core released first";
    label = $sformatf("%s, low together across %0d host and %0d core edges, %s", label, both_low_longest, core_edges,
                      order);
    for (int l = 0; l < LAYERS; l++) begin
      host_masks[l] = '0;
      host_geometry[l] = '0;
    end

    power_up_after(label);
    $display("%s: nothing carried out", label);
  endtask

  task automatic run_power_up;
`ifndef TILE_BENCH_RTL
    fail("power_up sets registers by their RTL names and reads the SRAM images, and does not run on a netlist");
`endif

    // The power-up reset that the run began with, from whatever state the registers powered up in
    received.delete();
    power_up_outcome("power-up reset at the start of the run", '0);
    $display("power-up reset at the start of the run: nothing carried out");

    for (int requests = 1; requests < 8; requests++)
      for (int once_held = 0; once_held < 2; once_held++)
        power_up_round(3'(requests), once_held[0]);
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("compute_tile_tb: test %s, %0dx%0d MACs, %0d+%0d banks, %0d layers, host_mode %0d",
             test_name, ROWS, COLS, WBANKS, ABANKS, LAYERS, host_mode);

    reset_all();
    case (test_name)
      "workload":            run_workload();
      "core_reset":          run_core_reset();
      "host_reset":          run_host_reset();
      "host_reset_transfer": run_host_reset_transfer();
      "bank_access":         run_bank_access();
      "bank_core_reset":     run_bank_core_reset();
      "bank_host_reset":     run_bank_host_reset();
      "transfer_reset":      run_transfer_reset();
      "overlap_reset":       run_overlap_reset();
      "power_up":            run_power_up();
      default:               fail("unknown test");
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
