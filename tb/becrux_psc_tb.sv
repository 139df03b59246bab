// ============================================================================
// becrux_psc_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module becrux_psc_tb;

  import becrux_psc_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real HCLK_PERIOD = 1.25;
  localparam int SCATTER_LATENCY_MAX = 48;
  localparam int GATHER_LATENCY_BOUND = 8;

  // Datapath latency at which the cycle model's interval is worst at 16
  // banks, with an assembly slot freed as its beat enters the east output
  // register. A sweep by hand takes +scatter_latency=N.
  localparam int WORKLOAD_LATENCY = 9;
  localparam int CORE_RESET_CYCLES = 80;
  localparam int FABRIC_RESET_CYCLES = 16;

  real clk_period = 0.909;
  string test_name = "";
  int workload_latency = WORKLOAD_LATENCY;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [31:0]  in_desc = '0;
  logic [255:0] in_tap = '0;

  logic         gather_valid;
  logic [2:0]   gather_beat;
  logic [31:0]  gather_desc;
  logic [15:0]  gather_step;
  logic [767:0] gather_data;

  logic         scatter_valid = 1'b0;
  logic [5:0]   scatter_slot = '0;
  logic [2:0]   scatter_beat = '0;
  logic [511:0] scatter_data = '0;

  logic         snap_valid;
  logic         snap_ready = 1'b0;
  logic         snap_first;
  logic [255:0] snap_data;

  logic         restore_valid = 1'b0;
  logic         restore_ready;
  logic         restore_first = 1'b0;
  logic [255:0] restore_data = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  becrux_psc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_desc       (in_desc),
    .in_tap        (in_tap),
    .gather_valid  (gather_valid),
    .gather_beat   (gather_beat),
    .gather_desc   (gather_desc),
    .gather_step   (gather_step),
    .gather_data   (gather_data),
    .scatter_valid (scatter_valid),
    .scatter_slot  (scatter_slot),
    .scatter_beat  (scatter_beat),
    .scatter_data  (scatter_data),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_first    (snap_first),
    .snap_data     (snap_data),
    .restore_valid (restore_valid),
    .restore_ready (restore_ready),
    .restore_first (restore_first),
    .restore_data  (restore_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    if (!$value$plusargs("scatter_latency=%d", workload_latency))
      workload_latency = WORKLOAD_LATENCY;
  end

  initial begin
    #0.2;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts off a clk edge and never lines up with it
  initial begin
    #0.537;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Failure reporting and watchdog
  // ==========================================================================

  int failures = 0;
  longint cycle = 0;
  longint hcycle = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ID register value, a test input, so that the version check moves with
  // the version field without a change to the testbench
  logic [31:0] id_value;
  logic [31:0] id_words [1];

  initial begin
    id_words[0] = 'x;
    $readmemh("tests/cases/id_register.hex", id_words);
    id_value = id_words[0];
    if ($isunknown(id_value) || id_value[31:8] !== 24'h50_5343)
      fail($sformatf("bench: tests/cases/id_register.hex gives no ID value with the block code 505343 (read %h)", id_value));
  end

  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles in %s", cycle, test_name);
      $finish;
    end
  end

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // ==========================================================================
  // Bench model of the slot table and pages
  // ==========================================================================

  typedef struct {
    logic [31:0]   desc;
    logic [15:0]   step;
    logic [1023:0] conv;
    logic [5:0]    slot;
    bit            due;
    longint        accept_cycle;
  } gather_expect_t;

  typedef struct {
    bit    is_set;
    page_t page;
  } slot_action_t;

  typedef struct {
    logic [31:0]  desc;
    logic [255:0] tap;
    longint       accept_cycle;
  } west_item_t;

  int valid_slots = 64;
  int chunk_log2 = 6;

  bit            model_active [64];
  logic [15:0]   model_step [64];
  int            model_head [64];
  int            model_fill [64];
  logic [255:0]  model_tap [64][4];
  page_t         model_page [64];
  int            scatter_expect [64];
  bit            current_due [64];
  logic [15:0]   current_step_after [64];
  slot_action_t  slot_actions [64][$];

  west_item_t     pending_model [$];
  gather_expect_t expected_gathers [$];
  record_t        staged_records [$];
  record_t        expected_records [$];
  int             restore_headers [$];
  int             restores_run = 0;

  logic [5:0] expected_flags = '0;
  int         count_gathers = 0;
  int         count_stalls = 0;
  int         count_snapshots = 0;
  int         count_restores = 0;
  bit         count_enable = 1'b1;

  // CREDIT_WAIT prediction
  //
  // A snapshot-due STEP takes a credit when it issues, and its record holds
  // the credit while it waits for the DMA. The cycle in which the credit
  // comes back, somewhere between the DMA taking the header and taking the
  // last word, is not given, so the bench knows only two cases. No credit is
  // free while eight records whose header the DMA has not taken hold one. A
  // credit is free once fewer than eight records are short of their last
  // word. In between, and while it cannot tell whether a busy slot, a gather
  // still entering the window or a running restore holds the STEP, bit 6 is
  // not predicted (credit_possible without credit_certain). Every ERROR check
  // that meets this case prints a note, and the end of each run counts them.
  localparam int CREDIT_RECORDS = 8;
  localparam int CREDIT_SLOT_MARGIN = 4;   // beat 7 driven to slot idle
  localparam int CREDIT_QUIET_MARGIN = 4;  // reference quiet to issue stage quiet
  localparam int CREDIT_DONE_MARGIN = 3;   // last word taken to credit back

  int     credit_issued = 0;              // snapshot-due STEPs issued
  int     credit_headers = 0;             // headers taken by the DMA
  longint credit_done_cycle [$];          // last words taken, recent
  int     credit_done_old = 0;            // last words taken, older
  bit     credit_head_valid = 1'b0;       // input register full
  bit     credit_head_known = 1'b0;       // judged by the model
  bit     credit_head_step = 1'b0;        // STEP of an active slot
  bit     credit_head_due = 1'b0;
  int     credit_head_slot = 0;
  longint credit_accept_cycle = 0;
  longint credit_quiet_since = -1;
  bit     credit_candidate_valid = 1'b0;  // last cycle held a descriptor
  bit     credit_candidate_certain = 1'b0;
  bit     credit_candidate_possible = 1'b0;
  bit     credit_certain = 1'b0;          // since the last clear
  bit     credit_possible = 1'b0;
  int     credit_possible_cycles = 0;
  int     credit_certain_cycles = 0;
  int     credit_unpredicted = 0;         // checks with bit 6 open
  bit     model_last_step_active = 1'b0;
  bit     model_last_step_due = 1'b0;
  longint slot_free_cycle [64];           // beat 7 of the last gather driven

  // Zero fill of the live taps: position k reads zero while k < 3 - fill
  function automatic logic [1023:0] window_field(input int slot, input logic [255:0] tap);
    logic [1023:0] field;
    field = '0;
    for (int k = 0; k < 3; k++)
      if (k >= 3 - model_fill[slot])
        field[256*k +: 256] = model_tap[slot][(model_head[slot] + k) % 4];
    field[768 +: 256] = tap;
    return field;
  endfunction

  function automatic void window_write(input int slot, input logic [255:0] tap);
    model_tap[slot][(model_head[slot] + 3) % 4] = tap;
    model_head[slot] = (model_head[slot] + 1) % 4;
    if (model_fill[slot] < 3)
      model_fill[slot]++;
  endfunction

  // Starts and restores act on the page only after the slot's earlier
  // gathers have had their scatter, as the busy rule orders them.
  function automatic void settle(input int slot);
    while (slot_actions[slot].size() > 0 && slot_actions[slot][0].is_set) begin
      model_page[slot] = slot_actions[slot][0].page;
      void'(slot_actions[slot].pop_front());
    end
  endfunction

  function automatic void push_action(input int slot, input bit is_set, input page_t page);
    slot_action_t action;
    action.is_set = is_set;
    action.page = page;
    slot_actions[slot].push_back(action);
    settle(slot);
  endfunction

  function automatic bit model_step_one(input west_item_t item);
    logic [1:0] op;
    int slot;
    op = item.desc[1:0];
    slot = int'(item.desc[7:2]);
    model_last_step_active = 1'b0;
    model_last_step_due = 1'b0;

    if (slot >= valid_slots) begin
      expected_flags[FLAG_DESC_RANGE] = 1'b1;
      return 1'b1;
    end

    case (op)
      OP_START: begin
        model_active[slot] = 1'b1;
        model_step[slot] = '0;
        model_fill[slot] = 0;
        push_action(slot, 1'b1, '0);
      end

      OP_RESTORE: begin
        record_t record;
        if (staged_records.size() == 0)
          return 1'b0;
        record = staged_records.pop_front();
        if (record[135:128] != 8'(slot)) begin
          expected_flags[FLAG_RESTORE_SLOT] = 1'b1;
          return 1'b1;
        end
        model_active[slot] = 1'b1;
        model_step[slot] = record_step(record);
        model_fill[slot] = 0;
        count_restores += count_enable;
        restores_run++;
        push_action(slot, 1'b1, record_to_page(record));
      end

      OP_STEP: begin
        gather_expect_t expect_item;
        if (!model_active[slot]) begin
          expected_flags[FLAG_INACTIVE] = 1'b1;
          return 1'b1;
        end
        expect_item.desc = item.desc;
        expect_item.step = model_step[slot];
        expect_item.conv = window_field(slot, item.tap);
        expect_item.slot = 6'(slot);
        expect_item.due = ((32'(model_step[slot]) + 1) & ((32'd1 << chunk_log2) - 1)) == 0;
        expect_item.accept_cycle = item.accept_cycle;
        model_last_step_active = 1'b1;
        model_last_step_due = expect_item.due;
        expected_gathers.push_back(expect_item);
        window_write(slot, item.tap);
        model_step[slot] = model_step[slot] + 16'd1;
        count_gathers += count_enable;
        push_action(slot, 1'b0, '0);
      end

      default: begin
        if (!model_active[slot]) begin
          expected_flags[FLAG_INACTIVE] = 1'b1;
          return 1'b1;
        end
        window_write(slot, item.tap);
      end
    endcase
    return 1'b1;
  endfunction

  function automatic void model_advance();
    while (pending_model.size() > 0) begin
      if (!model_step_one(pending_model[0]))
        break;
      void'(pending_model.pop_front());
    end
  endfunction

  // Scatter acceptance as the design must judge it. Returns 1 when the beat
  // is written.
  function automatic bit model_scatter(input int slot, input int beat, input logic [511:0] data);
    if (slot >= valid_slots) begin
      expected_flags[FLAG_SCATTER_RANGE] = 1'b1;
      return 1'b0;
    end
    if (scatter_expect[slot] < 0 || scatter_expect[slot] != beat) begin
      expected_flags[FLAG_SCATTER_UNEXPECTED] = 1'b1;
      return 1'b0;
    end
    model_page[slot][512*beat +: 512] = data;
    scatter_expect[slot]++;
    if (beat == 7) begin
      scatter_expect[slot] = -1;
      if (current_due[slot])
        expected_records.push_back(page_to_record(model_page[slot], 6'(slot), current_step_after[slot]));
      if (slot_actions[slot].size() == 0 || slot_actions[slot][0].is_set)
        fail($sformatf("bench: scatter completion of slot %0d with no gather pending", slot));
      else
        void'(slot_actions[slot].pop_front());
      slot_free_cycle[slot] = cycle;
      settle(slot);
      request_done(slot);
    end
    return 1'b1;
  endfunction

  function automatic void model_core_reset();
    for (int s = 0; s < 64; s++) begin
      model_active[s] = 1'b0;
      model_step[s] = '0;
      model_head[s] = 0;
      model_fill[s] = 0;
      scatter_expect[s] = -1;
      current_due[s] = 1'b0;
      slot_actions[s].delete();
    end
    pending_model.delete();
    expected_gathers.delete();
    staged_records.delete();
    restore_headers.delete();
    expected_records.delete();
    expected_flags = '0;
    count_gathers = 0;
    count_stalls = 0;
    count_snapshots = 0;
    count_restores = 0;
    count_enable = 1'b1;
    chunk_log2 = 6;
    request_ready.delete();
    credit_monitor_reset();
  endfunction

  // ==========================================================================
  // Traffic state shared by the channel models
  // ==========================================================================

  typedef struct {
    longint       due;
    logic [5:0]   slot;
    logic [2:0]   beat;
    logic [511:0] data;
    bit           apply;
    int           generation;
  } scatter_item_t;

  typedef struct {
    logic         first;
    logic [255:0] data;
  } restore_word_t;

  west_item_t    west_queue [$];
  scatter_item_t scatter_queue [$];
  restore_word_t restore_queue [$];
  restore_word_t restore_open_tail [$];
  int            request_ready [$];
  int            request_steps [64];
  page_t         scatter_override [int];
  bit [7:0]      withhold_mask [64];
  scatter_item_t withheld [$];
  page_t         last_new_page [64];
  record_t       last_record = '0;
  bit            match_vectors = 1'b0;
  int            vector_records_seen = 0;

  logic [63:0] seed = 64'h0;
  int  west_gap_percent = 0;
  int  restore_gap_percent = 0;
  int  snap_ready_percent = 100;
  bit  snap_hold = 1'b0;
  int  latency_min = SCATTER_LATENCY_MAX;
  int  latency_plan [$];
  int  latency_max = SCATTER_LATENCY_MAX;
  bit  junk_when_idle = 1'b1;
  longint last_scatter_due = 0;
  int  generation = 0;

  function automatic void request_done(input int slot);
    if (request_steps[slot] > 0) begin
      request_steps[slot]--;
      request_ready.push_back(slot);
    end
  endfunction

  function automatic logic [255:0] random_tap(input logic [63:0] key);
    return {mix64(key ^ 64'd1), mix64(key ^ 64'd2), mix64(key ^ 64'd3), mix64(key ^ 64'd4)};
  endfunction

  function automatic void queue_scatter(input longint due, input int slot, input int beat,
                                        input logic [511:0] data, input bit apply);
    scatter_item_t item;
    if (due <= last_scatter_due)
      due = last_scatter_due + 1;
    last_scatter_due = due;
    item.due = due;
    item.slot = 6'(slot);
    item.beat = 3'(beat);
    item.data = data;
    item.apply = apply;
    item.generation = generation;
    scatter_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Per-cycle channel models and checks
  // ==========================================================================

  int  reset_low_edges = 0;
  int  reset_high_edges = 0;
  bit  scatter_driven_written = 1'b0;
  bit  scatter_port_written = 1'b0;
  bit  restore_word_written = 1'b0;
  bit  initial_reset_done = 1'b0;
  bit  west_presenting = 1'b0;
  int  gather_next_beat = 0;
  bit  gather_stale = 1'b0;
  gather_expect_t gather_current;
  page_t gather_new_page;
  longint gather_launch [$];
  int  gather_latency_max = 0;
  int  gathers_checked = 0;
  int  records_checked = 0;
  int  gather_latency_last = 0;
  logic [255:0] snap_words [9];
  longint snap_header_cycle [$];
  int  snap_count = 0;
  bit  snap_partial_stale = 1'b0;
  int  restore_open_words = 0;
  bit  restore_framed = 1'b0;
  record_t restore_open_record;
  int  restore_words_accepted = 0;
  logic prev_snap_valid = 1'b0;
  logic prev_snap_ready = 1'b0;
  logic prev_snap_first = 1'b0;
  logic [255:0] prev_snap_data = '0;

  function automatic void check_reset_outputs();
    if (reset_low_edges >= 5 || (rst_n && reset_high_edges < 3 && initial_reset_done)) begin
      if (in_ready !== 1'b0)
        fail("in_ready not low during core reset");
      if (gather_valid !== 1'b0)
        fail("gather_valid not low during core reset");
      if (snap_valid !== 1'b0)
        fail("snap_valid not low during core reset");
      if (restore_ready !== 1'b0)
        fail("restore_ready not low during core reset");
    end
    if (initial_reset_done && $isunknown({in_ready, gather_valid, snap_valid, restore_ready}))
      fail("unknown value on a core control output");
  endfunction

  function automatic void drive_scatter();
    scatter_port_written = scatter_driven_written;
    scatter_driven_written = 1'b0;
    if (scatter_queue.size() > 0 && scatter_queue[0].due <= cycle) begin
      scatter_item_t item;
      item = scatter_queue.pop_front();
      scatter_valid <= 1'b1;
      scatter_slot <= item.slot;
      scatter_beat <= item.beat;
      scatter_data <= item.data;
      if (item.apply && item.generation == generation)
        scatter_driven_written = model_scatter(int'(item.slot), int'(item.beat), item.data);
    end else begin
      scatter_valid <= 1'b0;
      if (junk_when_idle) begin
        scatter_slot <= 6'($urandom);
        scatter_beat <= 3'($urandom);
        scatter_data <= {16{$urandom}};
      end
    end
  endfunction

  function automatic void monitor_gather();
    int beat;
    int slot;
    int latency;
    int scatter_latency;
    logic [511:0] expected_state;
    logic [255:0] expected_conv;

    if (!initial_reset_done || gather_valid !== 1'b1)
      return;
    if ($isunknown({gather_beat, gather_desc, gather_step, gather_data})) begin
      fail("unknown value on a gather beat");
      return;
    end
    beat = int'(gather_beat);
    if (!rst_n || reset_high_edges < 3) begin
      gather_next_beat = 0;
      queue_scatter(cycle + SCATTER_LATENCY_MAX - 1, int'(gather_desc[7:2]), beat, {16{$urandom}}, 1'b0);
      return;
    end
    if (beat != gather_next_beat)
      fail($sformatf("gather beat %0d where beat %0d was due", beat, gather_next_beat));
    gather_next_beat = (beat + 1) % 8;

    if (beat == 0) begin
      gather_stale = 1'b0;
      begin
        if (expected_gathers.size() == 0) begin
          fail($sformatf("unexpected gather, desc %h", gather_desc));
          gather_stale = 1'b1;
        end else begin
          gather_current = expected_gathers.pop_front();
          slot = int'(gather_current.slot);
          latency = int'(cycle - 1 - gather_current.accept_cycle);
          gather_latency_last = latency;
          gather_launch.push_back(cycle);
          gathers_checked++;
          settle(slot);
          if (slot_actions[slot].size() == 0 || slot_actions[slot][0].is_set)
            fail($sformatf("bench: gather of slot %0d out of order", slot));
          if (scatter_expect[slot] >= 0)
            fail($sformatf("gather of slot %0d while its scatter is still open", slot));
          scatter_expect[slot] = 0;
          current_due[slot] = gather_current.due;
          current_step_after[slot] = gather_current.step + 16'd1;
          if (scatter_override.exists(slot * 65536 + int'(gather_current.step)))
            gather_new_page = scatter_override[slot * 65536 + int'(gather_current.step)];
          else
            gather_new_page = random_page(seed ^ {16'(generation), 8'(slot), 16'(gather_current.step), 24'h5CA77E});
          last_new_page[slot] = gather_new_page;
        end
      end
    end

    if (gather_stale) begin
      queue_scatter(cycle + SCATTER_LATENCY_MAX - 1, int'(gather_desc[7:2]), beat, {16{$urandom}}, 1'b0);
      return;
    end

    slot = int'(gather_current.slot);
    if (gather_desc !== gather_current.desc || gather_step !== gather_current.step)
      fail($sformatf("gather beat %0d of slot %0d: desc %h step %0d, expected desc %h step %0d", beat, slot,
                     gather_desc, gather_step, gather_current.desc, gather_current.step));
    expected_state = model_page[slot][512*beat +: 512];
    expected_conv = beat < 4 ? gather_current.conv[256*beat +: 256] : '0;
    if (gather_data[511:0] !== expected_state)
      for (int lane = 0; lane < 8; lane++)
        if (gather_data[64*lane +: 64] !== expected_state[64*lane +: 64])
          fail($sformatf("slot %0d step %0d beat %0d lane %0d state %h, expected %h", slot, gather_current.step,
                         beat, lane, gather_data[64*lane +: 64], expected_state[64*lane +: 64]));
    if (gather_data[767:512] !== expected_conv)
      fail($sformatf("slot %0d step %0d beat %0d convolution field %h, expected %h", slot, gather_current.step,
                     beat, gather_data[767:512], expected_conv));

    if (withhold_mask[slot][beat]) begin
      scatter_item_t item;
      item.due = 0;
      item.slot = 6'(slot);
      item.beat = 3'(beat);
      item.data = gather_new_page[512*beat +: 512];
      item.apply = 1'b1;
      item.generation = generation;
      withheld.push_back(item);
    end else begin
      if (latency_plan.size() > 0)
        scatter_latency = latency_plan.pop_front();
      else
        scatter_latency = latency_min + int'($urandom % (latency_max - latency_min + 1));
      queue_scatter(cycle + scatter_latency - 1, slot, beat, gather_new_page[512*beat +: 512], 1'b1);
    end
  endfunction

  function automatic void drive_west();
    if (in_valid && in_ready === 1'b1) begin
      west_presenting = 1'b0;
      if (reset_low_edges >= 5 || (rst_n && reset_high_edges < 3))
        fail("descriptor accepted while the core was in reset");
      else if (rst_n) begin
        west_item_t item;
        item.desc = in_desc;
        item.tap = in_tap;
        item.accept_cycle = cycle;
        pending_model.push_back(item);
        model_advance();
      end
    end
    if (rst_n && reset_high_edges >= 3 && in_valid && !in_ready && count_enable)
      count_stalls++;

    if (!west_presenting && west_queue.size() == 0 && request_ready.size() > 0) begin
      west_item_t item;
      int slot;
      slot = request_ready.pop_front();
      item.desc = {24'($urandom), 6'(slot), OP_STEP};
      item.tap = random_tap(seed ^ {32'($urandom), 32'(slot)});
      west_queue.push_back(item);
    end

    if (!west_presenting && west_queue.size() > 0 && int'($urandom % 100) >= west_gap_percent) begin
      west_item_t item;
      item = west_queue.pop_front();
      in_valid <= 1'b1;
      in_desc <= item.desc;
      in_tap <= item.tap;
      west_presenting = 1'b1;
    end else if (!west_presenting) begin
      in_valid <= 1'b0;
      if (junk_when_idle) begin
        in_desc <= $urandom;
        in_tap <= {8{$urandom}};
      end
    end
  endfunction

  function automatic void monitor_snapshot();
    if (initial_reset_done && rst_n && prev_snap_valid && !prev_snap_ready && reset_low_edges == 0) begin
      if (!snap_valid || snap_first !== prev_snap_first || snap_data !== prev_snap_data)
        fail("snapshot word changed or withdrawn before it was accepted");
    end
    prev_snap_valid = snap_valid;
    prev_snap_ready = snap_ready;
    prev_snap_first = snap_first;
    prev_snap_data = snap_data;

    if (initial_reset_done && snap_valid === 1'b1 && snap_ready) begin
      if ($isunknown({snap_first, snap_data}))
        fail("unknown value on a snapshot word");
      if (snap_first) begin
        snap_header_cycle.push_back(cycle);
        if (rst_n && reset_high_edges >= 2)
          credit_headers++;
        if (snap_count != 0 && !snap_partial_stale)
          fail("snapshot record cut short by a header");
        snap_count = 0;
        snap_partial_stale = 1'b0;
      end else if (snap_count == 0) begin
        fail("snapshot data word with no header before it");
        return;
      end
      snap_words[snap_count] = snap_data;
      snap_count++;
      if (snap_count == 9) begin
        record_t record;
        snap_count = 0;
        for (int w = 0; w < 9; w++)
          record[256*w +: 256] = snap_words[w];
        if (rst_n && reset_high_edges >= 2) begin
          credit_done_cycle.push_back(cycle);
          count_snapshots += count_enable;
          last_record = record;
          if (expected_records.size() == 0)
            fail($sformatf("unexpected snapshot record, header %h", record[255:0]));
          else
            check_record(record, expected_records.pop_front());
          records_checked++;
          if (match_vectors && record_overrides.exists(int'(record[135:128]))) begin
            check_record(record, record_overrides[int'(record[135:128])]);
            vector_records_seen++;
          end
        end
      end
    end

    if (snap_hold)
      snap_ready <= 1'b0;
    else
      snap_ready <= int'($urandom % 100) < snap_ready_percent;
  endfunction

  function automatic void check_record(input record_t record, input record_t expected);
    if (record === expected)
      return;
    if (record[255:0] !== expected[255:0])
      fail($sformatf("snapshot header %h, expected %h", record[255:0], expected[255:0]));
    for (int w = 1; w < 9; w++)
      if (record[256*w +: 256] !== expected[256*w +: 256])
        fail($sformatf("snapshot of slot %0d word %0d: %h, expected %h", expected[133:128], w,
                       record[256*w +: 256], expected[256*w +: 256]));
  endfunction

  function automatic void drive_restore();
    restore_word_written = 1'b0;
    if (restore_valid && restore_ready === 1'b1) begin
      restore_word_t word;
      word = restore_queue.pop_front();
      restore_words_accepted++;
      if (word.first) begin
        if (restore_open_words != 0)
          expected_flags[FLAG_RESTORE_FRAME] = 1'b1;
        restore_framed = 1'b1;
        restore_open_words = 1;
        restore_open_record[255:0] = word.data;
      end else if (restore_open_words == 0) begin
        // words before the first header after a core reset are dropped quietly
        if (restore_framed)
          expected_flags[FLAG_RESTORE_FRAME] = 1'b1;
      end else begin
        restore_word_written = 1'b1;
        restore_open_record[256*restore_open_words +: 256] = word.data;
        restore_open_words++;
        if (restore_open_words == 9) begin
          restore_open_words = 0;
          staged_records.push_back(restore_open_record);
          restore_headers.push_back(int'(restore_open_record[135:128]));
          model_advance();
        end
      end
    end

    if (restore_valid && !restore_ready)
      return;
    if (restore_queue.size() > 0 && int'($urandom % 100) >= restore_gap_percent) begin
      restore_valid <= 1'b1;
      restore_first <= restore_queue[0].first;
      restore_data <= restore_queue[0].data;
    end else begin
      restore_valid <= 1'b0;
      if (junk_when_idle) begin
        restore_first <= 1'($urandom);
        restore_data <= {8{$urandom}};
      end
    end
  endfunction

  // ==========================================================================
  // Word scheduler reference
  // ==========================================================================

  // The reference models the cycle before last, because the issue of a
  // descriptor shows only as in_ready rising at the end of its cycle, which
  // the bench samples an edge later. A written scatter or restore beat holds
  // its banks in the cycle after its write stage, and a restore beat takes
  // the write stage only in a cycle without a scatter beat.
  int          schedule_banks = 16;
  longint      schedule_samples = 0;
  int          schedule_beats = 0;
  int          schedule_mismatches = 0;
  logic [15:0] schedule_scatter [4];
  bit          schedule_word_write [4];

  bit          schedule_captured = 1'b0;
  logic [1:0]  schedule_capture_op = '0;
  bit          schedule_capture_active = 1'b0;
  int          schedule_capture_page = 0;

  bit          decompress_busy = 1'b0;
  int          decompress_page = 0;
  int          decompress_reads = 0;
  int          decompress_outstanding = 0;
  bit          decompress_consumed = 1'b0;
  bit          decompress_read_pending = 1'b0;
  int          decompress_pending_word = 0;
  bit          decompress_word_valid = 1'b0;
  int          decompress_word_beat = 0;
  bit          decompress_beat_valid = 1'b0;
  int          decompress_beat = 0;
  logic [15:0] restore_held = '0;
  int          decompress_starts = 0;
  int          decompress_writes = 0;
  int          restore_conflicts = 0;
  int          core_resets = 0;

  int          window_count = 0;
  int          window_page [4];
  int          window_beat [4];
  logic [7:0]  window_unread [4];
  int          window_bank [4][8];

  bit          generator_valid = 1'b0;
  int          generator_page = 0;
  int          generator_beat = 0;

  bit          slot_held [8];
  logic [7:0]  slot_present [8];
  int          send_beat = 0;
  logic [7:0]  read_grants [8][8];
  bit          expect_valid = 1'b0;
  int          expect_beat = 0;

  function automatic logic [15:0] beat_banks(input int page, input int beat);
    logic [15:0] banks;
    banks = '0;
    for (int l = 0; l < 8; l++)
      banks[word_bank(page, 8 * beat + l, schedule_banks)] = 1'b1;
    return banks;
  endfunction

  function automatic void schedule_reset();
    schedule_captured = 1'b0;
    decompress_busy = 1'b0;
    decompress_outstanding = 0;
    decompress_consumed = 1'b0;
    decompress_read_pending = 1'b0;
    decompress_word_valid = 1'b0;
    decompress_beat_valid = 1'b0;
    restore_held = '0;
    restore_headers.delete();
    window_count = 0;
    generator_valid = 1'b0;
    send_beat = 0;
    expect_valid = 1'b0;
    schedule_captured = 1'b0;
    for (int b = 0; b < 8; b++) begin
      slot_held[b] = 1'b0;
      slot_present[b] = '0;
      for (int c = 0; c < 8; c++)
        read_grants[c][b] = '0;
    end
  endfunction

  function automatic void schedule_enter(input int page, input int beat);
    window_page[window_count] = page;
    window_beat[window_count] = beat;
    window_unread[window_count] = 8'hFF;
    for (int l = 0; l < 8; l++)
      window_bank[window_count][l] = word_bank(page, 8 * beat + l, schedule_banks);
    window_count++;
    slot_held[beat] = 1'b1;
  endfunction

  // One cycle of the scheduler, the assembly slots and the send decision
  function automatic void schedule_cycle(input longint now, input bit issue, input int issue_page,
                                         input logic [15:0] held);
    bit          send;
    bit          slot_free [8];
    logic [15:0] banks_taken;
    logic [7:0]  lanes_taken;
    int          kept;
    bit          source_valid;
    int          source_page;
    int          source_beat;
    bit          pair_allowed;
    bit          offer [2];
    bit          taken [2];
    int          next_beat;

    // Send decision on the presence flags of this cycle
    send = slot_held[send_beat] && slot_present[send_beat] == 8'hFF;
    for (int b = 0; b < 8; b++)
      slot_free[b] = !slot_held[b];
    if (send)
      slot_free[send_beat] = 1'b1;

    // Oldest-first reads
    for (int b = 0; b < 8; b++)
      read_grants[now % 8][b] = '0;
    banks_taken = held;
    lanes_taken = '0;
    for (int i = 0; i < window_count; i++)
      for (int l = 0; l < 8; l++)
        if (window_unread[i][l] && !lanes_taken[l] && !banks_taken[window_bank[i][l]]) begin
          window_unread[i][l] = 1'b0;
          lanes_taken[l] = 1'b1;
          banks_taken[window_bank[i][l]] = 1'b1;
          read_grants[now % 8][window_beat[i]][l] = 1'b1;
        end

    // Beats with nothing left to read leave the window
    kept = 0;
    for (int i = 0; i < window_count; i++)
      if (window_unread[i] != '0) begin
        window_page[kept] = window_page[i];
        window_beat[kept] = window_beat[i];
        window_unread[kept] = window_unread[i];
        for (int l = 0; l < 8; l++)
          window_bank[kept][l] = window_bank[i][l];
        kept++;
      end
    window_count = kept;

    // Entry, one beat a cycle up to beat 3 and then in pairs
    source_valid = generator_valid || issue;
    source_page = generator_valid ? generator_page : issue_page;
    source_beat = generator_valid ? generator_beat : 0;
    pair_allowed = generator_valid && generator_beat >= 3 && generator_beat != 7;
    offer[0] = source_valid && slot_free[source_beat];
    offer[1] = offer[0] && pair_allowed && slot_free[(source_beat + 1) % 8];
    taken[0] = offer[0] && kept < 4;
    taken[1] = offer[1] && kept < 3;

    if (send) begin
      slot_held[send_beat] = 1'b0;
      slot_present[send_beat] = '0;
    end
    if (taken[0])
      schedule_enter(source_page, source_beat);
    if (taken[1])
      schedule_enter(source_page, source_beat + 1);

    if (issue && generator_valid) begin
      schedule_mismatches++;
      fail("scheduler reference: STEP issued while the previous gather was still entering");
    end else if (issue) begin
      generator_valid = 1'b1;
      generator_page = issue_page;
      generator_beat = int'(taken[0]);
    end else if (generator_valid) begin
      next_beat = generator_beat + int'(taken[0]) + int'(taken[1]);
      generator_valid = next_beat < 8;
      generator_beat = next_beat % 8;
    end

    // Words read four cycles ago are present from the next cycle
    if (now >= 4)
      for (int b = 0; b < 8; b++)
        slot_present[b] = slot_present[b] | read_grants[(now - 4) % 8][b];

    expect_valid = send;
    expect_beat = send_beat;
    if (send)
      send_beat = (send_beat + 1) % 8;
  endfunction

  // Restore path from the staging read to the write stage, one cycle. The
  // staging port serves a data word write first, and two words at most are
  // read ahead of the beat register. Returns the banks written.
  function automatic logic [15:0] decompress_cycle(input bit start, input int page, input bit scatter_write,
                                                   input bit word_write);
    bit          take;
    bit          grant;
    bit          move;
    int          beat;
    logic [15:0] written;

    take = decompress_busy && decompress_beat_valid && !scatter_write;
    grant = decompress_busy && decompress_reads != 8 && !word_write &&
            decompress_outstanding - int'(decompress_consumed) < 2;
    move = decompress_word_valid && (!decompress_beat_valid || take);
    beat = decompress_beat;
    written = take ? beat_banks(decompress_page, beat) : '0;

    if (move) begin
      decompress_beat_valid = 1'b1;
      decompress_beat = decompress_word_beat;
    end else if (take) begin
      decompress_beat_valid = 1'b0;
    end
    decompress_word_valid = decompress_read_pending || (decompress_word_valid && !move);
    if (decompress_read_pending)
      decompress_word_beat = decompress_pending_word;
    decompress_read_pending = grant;
    if (grant) begin
      decompress_pending_word = decompress_reads;
      decompress_reads++;
    end
    decompress_outstanding = decompress_outstanding - int'(decompress_consumed) + int'(grant);
    decompress_consumed = take;

    if (take)
      decompress_writes++;
    if (take && beat == 7)
      decompress_busy = 1'b0;
    if (start) begin
      decompress_busy = 1'b1;
      decompress_page = page;
      decompress_reads = 0;
      decompress_starts++;
    end
    return written;
  endfunction

  function automatic logic [15:0] window_wanted();
    logic [15:0] banks;
    banks = '0;
    for (int i = 0; i < window_count; i++)
      for (int l = 0; l < 8; l++)
        if (window_unread[i][l])
          banks[window_bank[i][l]] = 1'b1;
    return banks;
  endfunction

  function automatic void schedule_reference();
    bit          issue;
    int          issue_page;
    bit          restore_start;
    logic [15:0] scatter_now;
    logic [15:0] held;
    longint      last;

    scatter_now = '0;
    if (scatter_valid === 1'b1 && scatter_port_written)
      scatter_now = beat_banks(int'(scatter_slot), int'(scatter_beat));

    // The core reset empties the scheduler, the restore path and the record
    // FIFO, and the reference starts again with them.
    if (!rst_n || reset_high_edges < 3) begin
      schedule_reset();
      schedule_scatter[schedule_samples % 4] = '0;
      schedule_word_write[schedule_samples % 4] = 1'b0;
      schedule_samples++;
      return;
    end

    // A descriptor was consumed in the modelled cycle if in_ready has risen
    issue = 1'b0;
    issue_page = 0;
    restore_start = 1'b0;
    if (schedule_captured && in_ready === 1'b1) begin
      schedule_captured = 1'b0;
      issue_page = schedule_capture_page;
      if (schedule_capture_op == OP_STEP) begin
        issue = schedule_capture_active;
      end else if (schedule_capture_op == OP_RESTORE && schedule_capture_page < valid_slots) begin
        if (restore_headers.size() == 0)
          fail("scheduler reference: RESTORE taken with no complete record");
        else
          restore_start = restore_headers.pop_front() == schedule_capture_page;
      end
    end
    if (in_valid && in_ready === 1'b1) begin
      schedule_captured = 1'b1;
      schedule_capture_op = in_desc[1:0];
      schedule_capture_page = int'(in_desc[7:2]);
      schedule_capture_active = int'(in_desc[7:2]) < valid_slots && model_active[int'(in_desc[7:2])];
    end

    last = schedule_samples - 2;
    held = schedule_scatter[(last - 1) % 4] | restore_held;
    if ((restore_held & window_wanted()) != '0)
      restore_conflicts++;
    restore_held = decompress_cycle(restore_start, issue_page, schedule_scatter[last % 4] != '0,
                                    schedule_word_write[last % 4]);
    schedule_cycle(schedule_samples - 1, issue, issue_page, held);

    // Output of the cycle just ended against the send decision before it
    if (expect_valid !== (gather_valid === 1'b1) || (expect_valid && int'(gather_beat) != expect_beat)) begin
      schedule_mismatches++;
      if (expect_valid)
        fail($sformatf("scheduler reference: gather beat %0d due this cycle, %s", expect_beat,
                       gather_valid === 1'b1 ? $sformatf("beat %0d sent", gather_beat) : "none sent"));
      else
        fail($sformatf("scheduler reference: gather beat %0d sent, none due this cycle", gather_beat));
    end
    if (expect_valid)
      schedule_beats++;

    schedule_scatter[schedule_samples % 4] = scatter_now;
    schedule_word_write[schedule_samples % 4] = restore_word_written;
    schedule_samples++;
  endfunction

  // Restores of a run without a core reset after the first must all be
  // modelled to their last beat.
  function automatic void schedule_report();
    note($sformatf("scheduler reference: %0d beats predicted, %0d mismatches", schedule_beats, schedule_mismatches));
    note($sformatf("scheduler reference: %0d restores and %0d restore beats modelled", decompress_starts,
                   decompress_writes));
    note($sformatf("scheduler reference: %0d cycles with a restore write on a bank that a window word waits for",
                   restore_conflicts));
    if (schedule_beats == 0)
      fail("scheduler reference checked no beat");
    if (restores_run > 0 && decompress_starts == 0)
      fail($sformatf("scheduler reference modelled none of %0d restores", restores_run));
    if (core_resets == 1 && (decompress_starts != restores_run || decompress_writes != 8 * restores_run ||
                             decompress_busy))
      fail($sformatf("scheduler reference modelled %0d restores and %0d beats for %0d restores", decompress_starts,
                     decompress_writes, restores_run));
  endfunction

  // ==========================================================================
  // CREDIT_WAIT monitor
  // ==========================================================================

  function automatic void credit_monitor_reset();
    credit_issued = 0;
    credit_headers = 0;
    credit_done_cycle.delete();
    credit_done_old = 0;
    credit_head_valid = 1'b0;
    credit_candidate_valid = 1'b0;
    credit_certain = 1'b0;
    credit_possible = 1'b0;
    credit_quiet_since = -1;
    for (int s = 0; s < 64; s++)
      slot_free_cycle[s] = cycle;
  endfunction

  // A descriptor leaves the input register in the last cycle of its
  // in_ready-low run, so a full cycle is known to be a wait cycle only when
  // in_ready is still low in the next one. Each cycle is judged an edge late.
  function automatic void credit_monitor_edge();
    bit due_possible;
    bit busy_certain;
    bit slot_idle;
    bit quiet;
    bit short_certain;
    bit short_possible;

    // Cleared through the core reset
    if (!rst_n || reset_high_edges < 3) begin
      credit_head_valid = 1'b0;
      credit_candidate_valid = 1'b0;
      credit_certain = 1'b0;
      credit_possible = 1'b0;
      return;
    end

    while (credit_done_cycle.size() > 0 && credit_done_cycle[0] + CREDIT_DONE_MARGIN <= cycle) begin
      void'(credit_done_cycle.pop_front());
      credit_done_old++;
    end

    if (credit_head_valid && in_ready === 1'b1) begin
      // Left in the cycle before
      if (credit_head_known && credit_head_step && credit_head_due)
        credit_issued++;
      credit_head_valid = 1'b0;
    end else if (credit_candidate_valid) begin
      // Wait in the cycle before
      if (credit_candidate_certain) begin
        credit_certain = 1'b1;
        credit_certain_cycles++;
      end
      if (credit_candidate_possible) begin
        credit_possible = 1'b1;
        credit_possible_cycles++;
      end
    end
    credit_candidate_valid = 1'b0;

    if (credit_head_valid && in_ready !== 1'b1) begin
      due_possible = !credit_head_known || (credit_head_step && credit_head_due);
      // Earlier gather of the slot still open
      busy_certain = credit_head_known && credit_head_step && slot_actions[credit_head_slot].size() > 1;
      slot_idle = credit_head_known && credit_head_step && slot_actions[credit_head_slot].size() == 1 &&
                  scatter_expect[credit_head_slot] < 0 && cycle >= slot_free_cycle[credit_head_slot] + CREDIT_SLOT_MARGIN;
      // Nothing issues behind the held descriptor, so once the reference
      // (two cycles behind) shows no gather entering and no restore, that
      // stays true until it leaves.
      if (credit_quiet_since < 0 && cycle >= credit_accept_cycle + 2 && !generator_valid && !decompress_busy &&
          !decompress_beat_valid)
        credit_quiet_since = cycle;
      quiet = credit_quiet_since >= 0 && cycle >= credit_quiet_since + CREDIT_QUIET_MARGIN;
      short_certain = credit_issued - credit_headers >= CREDIT_RECORDS;
      short_possible = credit_issued - credit_done_old >= CREDIT_RECORDS;
      credit_candidate_certain = credit_head_known && credit_head_step && credit_head_due && slot_idle && quiet && short_certain;
      credit_candidate_possible = due_possible && !busy_certain && short_possible;
      credit_candidate_valid = 1'b1;
    end
  endfunction

  // Descriptor accepted on this edge
  function automatic void credit_monitor_accept();
    if (!(rst_n && reset_high_edges >= 3 && in_valid && in_ready === 1'b1))
      return;
    credit_head_valid = 1'b1;
    credit_accept_cycle = cycle;
    credit_quiet_since = -1;
    credit_head_slot = int'(in_desc[7:2]);
    if (in_desc[1:0] != OP_STEP) begin
      // No credit wait for START, RESTORE or PRIME
      credit_head_known = 1'b1;
      credit_head_step = 1'b0;
      credit_head_due = 1'b0;
    end else begin
      // Unknown while an earlier RESTORE waits in the model
      credit_head_known = pending_model.size() == 0;
      credit_head_step = model_last_step_active;
      credit_head_due = model_last_step_due;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        core_resets++;
        model_core_reset();
        generation++;
        restore_open_words = 0;
        restore_framed = 1'b0;
        gather_next_beat = 0;
      end
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
      if (reset_high_edges == 1 && snap_count != 0)
        snap_partial_stale = 1'b1;
    end

    check_reset_outputs();
    credit_monitor_edge();
    drive_scatter();
    monitor_gather();
    drive_west();
    credit_monitor_accept();
    monitor_snapshot();
    drive_restore();
    schedule_reference();
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
    int          waits;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [$];
  logic prev_hresp_first = 1'b0;
  int   fabric_low_edges = 0;

  // The master acts on values sampled here, never on the ports directly,
  // so that it sees the slave's outputs from before the edge.
  logic        seen_hreadyout = 1'b1;
  logic        seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;
  event        ahb_edge;

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_low_edges++;
    else
      fabric_low_edges = 0;
    if (fabric_low_edges >= 5 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB slave not idle OKAY during fabric reset");
    if (initial_reset_done && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("unknown value on AHB hreadyout or hresp");
    if (hresetn && fabric_low_edges == 0) begin
      if (prev_hresp_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (!prev_hresp_first && ahb_hresp && ahb_hreadyout && initial_reset_done)
        fail("ERROR response without its first cycle");
    end
    prev_hresp_first = ahb_hresp && !ahb_hreadyout;
    seen_hreadyout = ahb_hreadyout;
    seen_hresp = ahb_hresp;
    seen_hrdata = ahb_hrdata;
    -> ahb_edge;
  end

  function automatic void ahb_drive_address(input int index);
    if (index < 0) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= 1'($urandom);
      return;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= ahb_list[index].addr;
    ahb_hwrite <= ahb_list[index].write;
    ahb_hsize <= ahb_list[index].size;
  endfunction

  // Runs ahb_list as back-to-back pipelined transfers
  task automatic ahb_run();
    int address_index;
    int data_index;
    int count;
    count = ahb_list.size();
    address_index = 0;
    data_index = -1;
    @(ahb_edge);
    ahb_drive_address(0);
    forever begin
      @(ahb_edge);
      if (seen_hreadyout) begin
        if (data_index >= 0) begin
          ahb_list[data_index].rdata = seen_hrdata;
          ahb_list[data_index].error = seen_hresp;
          if (!ahb_list[data_index].write && !seen_hresp && $isunknown(seen_hrdata))
            fail($sformatf("unknown read data from AHB address %h", ahb_list[data_index].addr));
        end
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
        ahb_drive_address(address_index < count ? address_index : -1);
        if (data_index >= 0)
          ahb_hwdata <= ahb_list[data_index].wdata;
        else
          ahb_hwdata <= $urandom;
        if (data_index < 0)
          break;
      end else if (data_index >= 0) begin
        ahb_list[data_index].waits++;
        if (ahb_list[data_index].waits > 400) begin
          fail($sformatf("AHB transfer to %h never completed", ahb_list[data_index].addr));
          break;
        end
      end
    end
  endtask

  // One process runs every transfer list, so the sequence is not repeated
  // at each call site.
  bit ahb_busy = 1'b0;

  initial forever begin
    wait (ahb_busy);
    ahb_run();
    ahb_busy = 1'b0;
  end

  task automatic ahb_execute();
    ahb_busy = 1'b1;
    wait (!ahb_busy);
  endtask

  function automatic void ahb_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'd2);
    ahb_transfer_t transfer;
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.rdata = '0;
    transfer.error = 1'b0;
    transfer.waits = 0;
    ahb_list.push_back(transfer);
  endfunction

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    ahb_list.delete();
    ahb_add(1'b1, addr, wdata);
    ahb_execute();
    error = ahb_list[0].error;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    ahb_list.delete();
    ahb_add(1'b0, addr, '0);
    ahb_execute();
    rdata = ahb_list[0].rdata;
    error = ahb_list[0].error;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    bit error;
    ahb_write(addr, wdata, error);
    if (error)
      fail($sformatf("ERROR response writing %h to %h", wdata, addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    bit error;
    ahb_read(addr, rdata, error);
    if (error)
      fail($sformatf("ERROR response reading %h", addr));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, expected, mask));
  endtask

  task automatic set_chunk(input int value);
    wait_idle(20000);
    reg_write(REG_CHUNK, 32'(value));
    chunk_log2 = value;
  endtask

  // Bit 6 must read 1 after a certain credit wait and 0 when none was
  // possible before the read answered. Otherwise it is reported as open.
  task automatic check_flags();
    logic [31:0] rdata;
    bit error;
    bit must_set;
    bit may_set;
    must_set = credit_certain;
    ahb_read(REG_ERROR, rdata, error);
    may_set = credit_certain || credit_possible;
    if (error) begin
      fail("ERROR response reading 00c");
      return;
    end
    if ({rdata[31:7], rdata[5:0]} !== {25'd0, expected_flags})
      fail($sformatf("register 00c reads %h, expected %h (mask ffffffbf)", rdata, 32'(expected_flags)));
    if (must_set && rdata[FLAG_CREDIT_WAIT] !== 1'b1)
      fail($sformatf("CREDIT_WAIT (ERROR bit 6) reads %b after a STEP was held only by a missing snapshot credit (%0d such cycles)",
                     rdata[FLAG_CREDIT_WAIT], credit_certain_cycles));
    else if (!may_set && rdata[FLAG_CREDIT_WAIT] !== 1'b0)
      fail($sformatf("CREDIT_WAIT (ERROR bit 6) reads %b with no cycle in which a missing credit can have held a snapshot-due STEP",
                     rdata[FLAG_CREDIT_WAIT]));
    else if (!must_set && may_set) begin
      credit_unpredicted++;
      note($sformatf("CREDIT_WAIT not predicted at this ERROR check: reads %b; %0d wait cycles of a snapshot-due STEP in which the credit may have been missing, none in which it surely was and nothing else held the STEP",
                     rdata[FLAG_CREDIT_WAIT], credit_possible_cycles));
    end
  endtask

  // A wait during the write may have come after the core performed it, so
  // it leaves bit 6 possible, not certain.
  task automatic error_write(input logic [31:0] value);
    int possible_before;
    possible_before = credit_possible_cycles;
    reg_write(REG_ERROR, value);
    expected_flags = expected_flags & ~value[5:0];
    if (value[FLAG_CREDIT_WAIT]) begin
      credit_certain = 1'b0;
      credit_possible = credit_possible_cycles != possible_before || (credit_head_valid && credit_candidate_valid && credit_candidate_possible);
    end
  endtask

  task automatic clear_flags();
    error_write(32'h7F);
    expected_flags = '0;
    check_flags();
  endtask

  task automatic check_counters();
    reg_expect(REG_GATHERS, 32'(count_gathers));
    reg_expect(REG_STALLS, 32'(count_stalls));
    reg_expect(REG_SNAPSHOTS, 32'(count_snapshots));
    reg_expect(REG_RESTORES, 32'(count_restores));
  endtask

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send(input logic [1:0] op, input int slot);
    west_item_t item;
    item.desc = {24'($urandom), 6'(slot), op};
    item.tap = random_tap(seed ^ {32'($urandom), 32'(slot)});
    item.accept_cycle = 0;
    west_queue.push_back(item);
  endfunction

  function automatic void send_record(input record_t record);
    restore_word_t word;
    for (int w = 0; w < 9; w++) begin
      word.first = w == 0;
      word.data = record[256*w +: 256];
      restore_queue.push_back(word);
    end
  endfunction

  function automatic bit bench_idle();
    if (west_queue.size() != 0 || west_presenting || request_ready.size() != 0)
      return 1'b0;
    if (pending_model.size() != 0 || expected_gathers.size() != 0 || scatter_queue.size() != 0)
      return 1'b0;
    if (expected_records.size() != 0 || (snap_count != 0 && !snap_partial_stale) || restore_queue.size() != 0)
      return 1'b0;
    for (int s = 0; s < 64; s++)
      if (scatter_expect[s] >= 0 || slot_actions[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: west %0d model %0d gathers %0d scatters %0d records %0d restore %0d",
                       west_queue.size(), pending_model.size(), expected_gathers.size(), scatter_queue.size(),
                       expected_records.size(), restore_queue.size()));
        return;
      end
    end
    cycles(12);
  endtask

  task automatic reset_both(input int core_cycles);
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    cycles(core_cycles);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    cycles(8);
  endtask

  function automatic void launch_request(input int slot, input int steps);
    request_steps[slot] = steps - 1;
    request_ready.push_back(slot);
  endfunction

  task automatic start_requests(input int first, input int count, input int steps);
    for (int s = first; s < first + count; s++) begin
      send(OP_START, s);
      launch_request(s, steps);
    end
  endtask

  function automatic void stop_requests();
    for (int s = 0; s < 64; s++)
      request_steps[s] = 0;
    request_ready.delete();
  endfunction

  function automatic real interval_over(input int first, input int last);
    if (last >= gather_launch.size() || first >= last)
      return 0.0;
    return real'(gather_launch[last] - gather_launch[first]) / real'(last - first);
  endfunction

  // ==========================================================================
  // Scheduler bursts
  // ==========================================================================

  // Short bursts of STEPs on random pages, with the scatter latency range
  // drawn per burst, so that scatter beats hold banks under later gathers
  task automatic contention_bursts(input int bursts);
    for (int e = 0; e < bursts; e++) begin
      int pages [6];
      int steps;
      for (int i = 0; i < 6; i++) begin
        bit again;
        do begin
          pages[i] = int'($urandom % valid_slots);
          again = 1'b0;
          for (int j = 0; j < i; j++)
            again |= pages[j] == pages[i];
        end while (again);
      end
      steps = 3 + int'($urandom % 4);
      latency_min = 8;
      case ($urandom % 5)
        0: latency_max = 8;
        1: latency_max = 11;
        2: latency_max = 17;
        3: latency_max = 27;
        default: latency_max = SCATTER_LATENCY_MAX;
      endcase
      for (int i = 0; i < steps; i++)
        send(OP_STEP, pages[i]);
      wait_idle(5000);
    end
  endtask

  // Five gathers from idle, with the scatter latency of every beat fixed.
  // At 16 banks the beats at window positions 3 and 1 move to 2 and 0, and
  // in the next cycle the older one reads lane 2 beside the younger one's
  // lane 3. Random bursts seldom reach this case.
  localparam int REPLAY_PAGES [5] = '{60, 6, 55, 23, 1};
  localparam int REPLAY_LATENCY [40] = '{
    9, 9, 8, 9, 10, 9, 8, 8,
    10, 8, 11, 10, 10, 11, 10, 11,
    8, 9, 11, 11, 9, 9, 11, 9,
    11, 11, 10, 8, 9, 10, 11, 9,
    11, 9, 10, 9, 9, 8, 8, 8};

  task automatic window_replay();
    for (int i = 0; i < 40; i++)
      latency_plan.push_back(REPLAY_LATENCY[i]);
    for (int g = 0; g < 5; g++)
      send(OP_STEP, REPLAY_PAGES[g]);
    wait_idle(5000);
    if (latency_plan.size() != 0)
      fail("window replay left planned scatter latencies unused");
    latency_plan.delete();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic read_params(output int banks);
    logic [31:0] params;
    bit error;
    ahb_read(REG_PARAMS, params, error);
    banks = int'(params[4:0]);
    if (error || banks < 12 || banks > 16) begin
      fail($sformatf("PARAMS reads %h", params));
      banks = 16;
    end
    valid_slots = 4 * banks;
    schedule_banks = banks;
    if (int'(params[15:8]) != valid_slots)
      fail($sformatf("PARAMS slot count %0d with %0d banks", params[15:8], banks));
  endtask

  task automatic test_workload();
    int banks;
    int steps;
    int first;
    int last;
    real interval;

    read_params(banks);
    latency_min = workload_latency;
    latency_max = workload_latency;
    junk_when_idle = 1'b1;
    steps = 72;

    // Random chunk phases, set by restoring a record with that step count
    for (int s = 0; s < valid_slots; s++) begin
      logic [15:0] offset;
      offset = 16'($urandom % 64);
      send_record(page_to_record(random_page(seed ^ 64'(s) ^ 64'hABCD_0000), 6'(s), offset));
      send(OP_RESTORE, s);
    end
    for (int s = 0; s < valid_slots; s += 2)
      repeat (3) send(OP_PRIME, s);
    wait_idle(20000);

    gather_launch.delete();
    for (int s = 0; s < valid_slots; s++)
      launch_request(s, steps);
    wait_idle(200000);

    first = 4 * valid_slots;
    last = gather_launch.size() - 4 * valid_slots;
    interval = interval_over(first, last);
    note($sformatf("workload: %0d gathers, steady state over gathers %0d to %0d, %0d snapshot records",
                   gather_launch.size(), first, last, count_snapshots));
    if (gather_launch.size() != steps * valid_slots)
      fail($sformatf("workload gave %0d gathers, expected %0d", gather_launch.size(), steps * valid_slots));
    note($sformatf("workload: datapath latency %0d cycles", workload_latency));
    $display("FIGURE gather_interval %0.3f", interval);
    $display("FIGURE state_banks %0d", banks);

    // Scheduler timing under bursts, and the directed window case
    if (banks == 16)
      window_replay();
    contention_bursts(200);
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: aligned chunk boundaries
  // ==========================================================================

  task automatic test_aligned();
    int banks;
    int headers;
    real interval;
    int gathers_before;
    int stalls_before;

    read_params(banks);
    latency_min = workload_latency;
    latency_max = workload_latency;

    // Every request reaches its boundary in the same round
    gather_launch.delete();
    snap_header_cycle.delete();
    start_requests(0, valid_slots, 66);
    wait_idle(200000);
    interval = interval_over(valid_slots, 65 * valid_slots);
    note($sformatf("aligned: %0d gathers, %0d records", gather_launch.size(), count_snapshots));
    $display("FIGURE aligned_gather_interval %0.3f", interval);

    // Snapshot pace, first header to last on the north port
    headers = snap_header_cycle.size();
    if (headers < 2) begin
      fail($sformatf("aligned: %0d snapshot headers in the aligned round", headers));
    end else begin
      longint gap_min;
      longint gap_max;
      gap_min = snap_header_cycle[1] - snap_header_cycle[0];
      gap_max = gap_min;
      for (int h = 2; h < headers; h++) begin
        if (snap_header_cycle[h] - snap_header_cycle[h - 1] < gap_min)
          gap_min = snap_header_cycle[h] - snap_header_cycle[h - 1];
        if (snap_header_cycle[h] - snap_header_cycle[h - 1] > gap_max)
          gap_max = snap_header_cycle[h] - snap_header_cycle[h - 1];
      end
      note($sformatf("aligned: %0d snapshot headers from cycle %0d to %0d, %0d to %0d cycles apart", headers,
                     snap_header_cycle[0], snap_header_cycle[headers - 1], gap_min, gap_max));
      $display("FIGURE aligned_snapshot_pace %0.3f",
               real'(snap_header_cycle[headers - 1] - snap_header_cycle[0]) / real'(headers - 1));
    end
    check_counters();

    // Boundary round with the snapshot channel held, then released
    set_chunk(3);
    snap_hold = 1'b1;
    gathers_before = gathers_checked;
    start_requests(0, valid_slots, 16);
    while (gathers_checked - gathers_before < 7 * valid_slots + 8)
      cycles(1);
    stalls_before = count_stalls;
    cycles(2000);
    if (gathers_checked - gathers_before != 7 * valid_slots + 8)
      fail($sformatf("%0d snapshot steps issued with the snapshot channel held, 8 fit in staging",
                     gathers_checked - gathers_before - 7 * valid_slots));
    if (count_stalls - stalls_before < 1900)
      fail("west side did not stall while the snapshot channel was held");
    note($sformatf("aligned: %0d gathers sent, %0d records held back", gathers_checked, expected_records.size()));
    snap_hold = 1'b0;
    snap_ready_percent = 60;
    wait_idle(60000);
    snap_ready_percent = 100;
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: gather latency
  // ==========================================================================

  task automatic test_latency();
    int banks;
    int worst [16];
    int gathers_before;
    logic [15:0] first_banks;

    read_params(banks);
    latency_min = 8;
    latency_max = SCATTER_LATENCY_MAX;
    for (int b = 0; b < 16; b++)
      worst[b] = -1;

    // Fresh slots first, then slots holding state. A gather's latency
    // counts for each of the eight banks that its beat 0 reads.
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < valid_slots; s++) begin
        if (pass == 0) begin
          send(OP_START, s);
          wait_idle(2000);
        end
        gathers_before = gathers_checked;
        send(OP_STEP, s);
        wait_idle(2000);
        if (gathers_checked != gathers_before + 1) begin
          fail($sformatf("latency: STEP of slot %0d gave %0d gathers", s, gathers_checked - gathers_before));
          continue;
        end
        first_banks = beat_banks(s, 0);
        for (int b = 0; b < banks; b++)
          if (first_banks[b] && gather_latency_last > worst[b])
            worst[b] = gather_latency_last;
        if (gather_latency_last > gather_latency_max)
          gather_latency_max = gather_latency_last;
        if (gather_latency_last > GATHER_LATENCY_BOUND)
          fail($sformatf("gather latency %0d cycles for slot %0d", gather_latency_last, s));
      end
    end

    for (int b = 0; b < banks; b++) begin
      if (worst[b] < 0) begin
        fail($sformatf("latency: no gather read beat 0 from bank %0d", b));
        continue;
      end
      note($sformatf("first word on bank %0d: latency %0d", b, worst[b]));
      if (worst[b] > GATHER_LATENCY_BOUND)
        fail($sformatf("latency %0d cycles for a first word on bank %0d", worst[b], b));
    end
    $display("FIGURE gather_latency %0d", gather_latency_max);
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: operations
  // ==========================================================================

  task automatic expect_status(input int slot, input logic [31:0] expected, input logic [31:0] mask);
    reg_write(REG_SLOT_SELECT, 32'(slot));
    reg_expect(REG_SLOT_STATUS, expected, mask);
  endtask

  function automatic logic [31:0] idle_status(input int slot);
    return {model_step[slot], 3'b000, 2'(model_fill[slot]), 2'(model_head[slot]), 3'b000, 5'b00000,
            model_active[slot]};
  endfunction

  task automatic test_operations();
    int banks;
    record_t record;
    real base_interval;
    real restore_interval;
    int mark;
    int conflicts_before;

    read_params(banks);
    latency_min = 8;
    latency_max = SCATTER_LATENCY_MAX;

    // Same slot back to back, window filling from empty
    send(OP_START, 0);
    repeat (6) send(OP_STEP, 0);
    send(OP_START, 1);
    repeat (2) send(OP_PRIME, 1);
    repeat (3) send(OP_STEP, 1);
    wait_idle(5000);
    expect_status(0, idle_status(0), 32'hFFFF_1FFF);
    expect_status(1, idle_status(1), 32'hFFFF_1FFF);

    // Restart of an active slot reads zeros again
    send(OP_START, 0);
    send(OP_STEP, 0);
    send(OP_STEP, 0);
    wait_idle(5000);

    // Restore, prime and step, with and without a start before it
    send_record(page_to_record(random_page(seed ^ 64'h0200), 6'd2, 16'd100));
    send(OP_RESTORE, 2);
    send(OP_STEP, 2);
    repeat (3) send(OP_PRIME, 2);
    send(OP_STEP, 2);
    send(OP_START, 3);
    send_record(page_to_record(random_page(seed ^ 64'h0300), 6'd3, 16'd7));
    send(OP_RESTORE, 3);
    repeat (3) send(OP_PRIME, 3);
    repeat (4) send(OP_STEP, 3);
    wait_idle(5000);
    expect_status(2, idle_status(2), 32'hFFFF_1FFF);
    expect_status(3, idle_status(3), 32'hFFFF_1FFF);

    // Restore over a slot whose step is still in flight
    send(OP_STEP, 0);
    send_record(page_to_record(random_page(seed ^ 64'h0400), 6'd0, 16'd63));
    send(OP_RESTORE, 0);
    repeat (2) send(OP_STEP, 0);
    wait_idle(5000);

    // Step count wraps; the wrapping step is a chunk boundary
    send_record(page_to_record(random_page(seed ^ 64'h0500), 6'd5, 16'hFFFF));
    send(OP_RESTORE, 5);
    repeat (3) send(OP_STEP, 5);
    wait_idle(5000);
    expect_status(5, idle_status(5), 32'hFFFF_1FFF);

    // Step and prime on an inactive slot are dropped
    check_flags();
    expect_status(40, 32'h0, 32'hFFFF_1FFF);
    send(OP_STEP, 40);
    wait_idle(2000);
    check_flags();
    clear_flags();
    send(OP_PRIME, 40);
    wait_idle(2000);
    check_flags();
    expect_status(40, 32'h0, 32'hFFFF_1FFF);
    clear_flags();
    send(OP_START, 40);
    send(OP_STEP, 40);
    wait_idle(2000);
    expect_status(40, idle_status(40), 32'hFFFF_1FFF);

    // Restores under full traffic
    gather_launch.delete();
    start_requests(8, 56, 40);
    while (gather_launch.size() < 56 * 10)
      cycles(1);
    mark = gather_launch.size();
    cycles(56 * 9 * 8);
    base_interval = interval_over(mark, gather_launch.size() - 1);
    mark = gather_launch.size();
    for (int r = 0; r < 8; r++) begin
      send_record(page_to_record(random_page(seed ^ 64'(r) ^ 64'h0600), 6'(4 + r % 4), 16'(r * 3)));
      send(OP_RESTORE, 4 + r % 4);
      send(OP_STEP, 4 + r % 4);
    end
    cycles(56 * 9 * 8);
    restore_interval = interval_over(mark, gather_launch.size() - 1);
    wait_idle(60000);
    note($sformatf("operations: interval %0.3f without restores, %0.3f with 8 restores", base_interval,
                   restore_interval));
    $display("FIGURE restore_traffic_interval %0.3f", restore_interval);
    check_counters();

    // Restores behind gathers still reading, with their record still
    // arriving, so that restore writes meet window reads and scatter beats
    latency_min = 8;
    latency_max = 12;
    conflicts_before = restore_conflicts;
    for (int r = 0; r < 40; r++) begin
      int pages [4];
      for (int i = 0; i < 4; i++) begin
        bit again;
        do begin
          pages[i] = 8 + int'($urandom % (valid_slots - 8));
          again = 1'b0;
          for (int j = 0; j < i; j++)
            again |= pages[j] == pages[i];
        end while (again);
      end
      send_record(page_to_record(random_page(seed ^ 64'(r) ^ 64'h0700), 6'(pages[2]), 16'(r)));
      send(OP_STEP, pages[0]);
      send(OP_STEP, pages[1]);
      send(OP_RESTORE, pages[2]);
      send(OP_STEP, pages[3]);
      send(OP_STEP, pages[2]);
      wait_idle(5000);
    end
    note($sformatf("operations: %0d cycles of restore writes on banks that window words wait for",
                   restore_conflicts - conflicts_before));
    if (restore_conflicts == conflicts_before)
      fail("no restore write held a bank that a window word waited for");
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: restore_ready while a record is open
  // ==========================================================================

  localparam int PAUSES [4] = '{1, 2, 3, 12};
  localparam int REFRAME_GAPS [2] = '{0, 3};

  bit restore_watch = 1'b0;
  int restore_watch_cycles = 0;
  int restore_watch_pauses = 0;
  int restore_watch_low = 0;
  int pause_sent = 0;
  int pause_held [$];
  int full_checks = 0;

  // Sampled between edges, so it is the ready of the next edge
  always @(negedge clk) begin
    if (restore_watch && rst_n && reset_high_edges >= 3 && restore_open_words != 0) begin
      restore_watch_cycles++;
      if (restore_valid !== 1'b1)
        restore_watch_pauses++;
      if (restore_ready !== 1'b1) begin
        restore_watch_low++;
        fail($sformatf("restore_ready low with a record open after its header and %0d data words (restore_valid %b)",
                       restore_open_words - 1, restore_valid));
      end
    end
  end

  function automatic record_t pause_record(input int number);
    return page_to_record(random_page(seed ^ 64'(number) ^ 64'h0D00_0000), 6'(16 + number % 32), 16'(3 * number));
  endfunction

  function automatic void queue_words(input record_t record, input int first_word, input int count);
    restore_word_t word;
    for (int w = first_word; w < first_word + count; w++) begin
      word.first = w == 0;
      word.data = record[256*w +: 256];
      restore_queue.push_back(word);
    end
  endfunction

  // Returns on the falling edge after the last queued word was taken
  task automatic wait_words_taken(input string what);
    int waited;
    waited = 0;
    while (restore_queue.size() != 0) begin
      cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("restore_pause: %s never taken", what));
        return;
      end
    end
  endtask

  task automatic hold_record();
    record_t record;
    record = pause_record(pause_sent);
    pause_held.push_back(16 + pause_sent % 32);
    pause_sent++;
    queue_words(record, 0, 9);
  endtask

  task automatic expect_ready(input logic value, input string what);
    if (restore_ready !== value)
      fail($sformatf("restore_ready %b with %s", restore_ready, what));
  endtask

  // Eight complete records and none open
  task automatic check_staging_full(input int hold);
    for (int i = 0; i < hold; i++) begin
      expect_ready(1'b0, "eight complete records held and none open");
      cycles(1);
    end
    full_checks++;
  endtask

  // RESTORE and a STEP that gathers the restored page. From a full
  // staging, restore_ready must rise once the record is released.
  task automatic drain_oldest(input bit from_full);
    int slot;
    int waited;
    slot = pause_held.pop_front();
    send(OP_RESTORE, slot);
    send(OP_STEP, slot);
    if (from_full) begin
      waited = 0;
      while (restore_ready !== 1'b1) begin
        cycles(1);
        waited++;
        if (waited > 3000) begin
          fail("restore_ready did not rise after a RESTORE drained a full restore staging");
          break;
        end
      end
      note($sformatf("restore_pause: restore_ready up %0d cycles after the RESTORE of slot %0d was queued", waited,
                     slot));
    end
    wait_idle(5000);
  endtask

  // Header and data words 1 to 7, then restore_valid low for `pause` cycles
  // before the eighth data word
  task automatic pause_before_last(input int pause);
    record_t record;
    int pauses_before;
    int low_before;

    pauses_before = restore_watch_pauses;
    low_before = restore_watch_low;
    record = pause_record(pause_sent);
    pause_held.push_back(16 + pause_sent % 32);
    pause_sent++;
    queue_words(record, 0, 8);
    wait_words_taken("header and data words 1 to 7");
    cycles(pause - 1);
    queue_words(record, 8, 1);
    wait_words_taken("eighth data word after a pause");

    note($sformatf("restore_pause: pause of %0d cycles before the eighth data word, restore_ready low in %0d cycles",
                   restore_watch_pauses - pauses_before, restore_watch_low - low_before));
    if (restore_watch_pauses - pauses_before != pause)
      fail($sformatf("bench: restore_pause: %0d cycles with no word offered, %0d planned",
                     restore_watch_pauses - pauses_before, pause));
  endtask

  // Header and data words 1 to 7, then after `gap` idle cycles a new
  // header in place of the eighth data word. The partial record is lost.
  task automatic reframe_eighth(input int gap);
    int low_before;

    low_before = restore_watch_low;
    queue_words(pause_record(pause_sent), 0, 8);
    pause_sent++;
    if (gap > 0) begin
      wait_words_taken("header and data words 1 to 7");
      cycles(gap - 1);
    end
    hold_record();
    wait_words_taken("record after a reframing header");
    note($sformatf("restore_pause: reframing header after %0d idle cycles, restore_ready low in %0d cycles", gap,
                   restore_watch_low - low_before));
    if (!expected_flags[FLAG_RESTORE_FRAME])
      fail("bench: restore_pause: reframing header not judged a framing error");
  endtask

  task automatic test_restore_pause();
    int banks;

    read_params(banks);
    latency_min = 8;
    latency_max = 20;
    restore_gap_percent = 0;

    // Seven usable records, no RESTORE
    repeat (7) hold_record();
    wait_words_taken("seven records");
    cycles(4);
    restore_watch = 1'b1;

    // Eighth record paused before its last word
    for (int i = 0; i < 4; i++) begin
      expect_ready(1'b1, "seven complete records held and none open");
      pause_before_last(PAUSES[i]);
      check_staging_full(24);
      drain_oldest(1'b1);
    end

    // Eighth record cut by a new header
    for (int i = 0; i < 2; i++) begin
      expect_ready(1'b1, "seven complete records held and none open");
      reframe_eighth(REFRAME_GAPS[i]);
      check_staging_full(24);
      check_flags();
      clear_flags();
      drain_oldest(1'b1);
    end

    // Every record restored and its page gathered
    while (pause_held.size() > 0)
      drain_oldest(1'b0);
    wait_idle(20000);
    restore_watch = 1'b0;

    note($sformatf("restore_pause: %0d cycles with a record open, %0d of them without a word offered, restore_ready low in %0d",
                   restore_watch_cycles, restore_watch_pauses, restore_watch_low));
    if (restore_watch_cycles == 0 || full_checks != 6)
      fail($sformatf("restore_pause: %0d open-record cycles and %0d full-staging checks seen", restore_watch_cycles,
                     full_checks));
    if (restores_run != pause_sent - 2)
      fail($sformatf("bench: restore_pause: %0d restores run for %0d complete records", restores_run, pause_sent - 2));
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: scatter and framing errors
  // ==========================================================================

  task automatic release_withheld(input int slot);
    withhold_mask[slot] = '0;
    while (withheld.size() > 0) begin
      scatter_item_t item;
      item = withheld.pop_front();
      queue_scatter(cycle + 2, int'(item.slot), int'(item.beat), item.data, 1'b1);
    end
  endtask

  task automatic test_errors();
    int banks;
    int held_gathers;
    logic [511:0] junk;

    read_params(banks);
    latency_min = 8;
    latency_max = 30;
    for (int s = 0; s < 4; s++) begin
      send(OP_START, s);
      send(OP_STEP, s);
    end
    wait_idle(5000);

    // Scatter to a slot that is not waiting
    junk = {16{$urandom}};
    queue_scatter(cycle + 1, 0, 0, junk, 1'b1);
    queue_scatter(cycle + 1, 0, 7, ~junk, 1'b1);
    wait_idle(2000);
    if (expected_flags != 5'b00100)
      fail("bench: scatter to an idle slot not judged unexpected");
    check_flags();
    clear_flags();

    // Repeated and early beats while the slot waits for beat 3
    withhold_mask[1] = 8'b1111_1000;
    send(OP_STEP, 1);
    while (scatter_expect[1] != 3 || scatter_queue.size() != 0)
      cycles(1);
    cycles(10);
    expect_status(1, {model_step[1], 3'b000, 2'(model_fill[1]), 2'(model_head[1]), 3'd3, 1'b1, 1'b0, 1'b0,
                      1'b0, 1'b1, 1'b1}, 32'hFFFF_1FFF);
    queue_scatter(cycle + 1, 1, 1, {16{$urandom}}, 1'b1);
    queue_scatter(cycle + 1, 1, 5, {16{$urandom}}, 1'b1);
    queue_scatter(cycle + 1, 1, 0, {16{$urandom}}, 1'b1);
    cycles(20);
    check_flags();
    release_withheld(1);
    wait_idle(2000);
    clear_flags();
    send(OP_STEP, 1);
    wait_idle(2000);

    // Lost beat 6: beat 7 is dropped and the slot keeps waiting
    withhold_mask[2] = 8'b0100_0000;
    send(OP_STEP, 2);
    while (scatter_expect[2] != 6 || scatter_queue.size() != 0)
      cycles(1);
    cycles(10);
    check_flags();
    expect_status(2, {model_step[2], 3'b000, 2'(model_fill[2]), 2'(model_head[2]), 3'd6, 1'b1, 1'b0, 1'b0,
                      1'b0, 1'b1, 1'b1}, 32'hFFFF_1FFF);
    held_gathers = gathers_checked;
    send(OP_STEP, 2);
    cycles(300);
    if (gathers_checked != held_gathers)
      fail("step to a slot still waiting for scatter was not held");
    release_withheld(2);
    queue_scatter(cycle + 3, 2, 7, last_new_page[2][512*7 +: 512], 1'b1);
    wait_idle(3000);
    check_flags();
    clear_flags();

    // Scatter to a slot under restore
    send_record(page_to_record(random_page(seed ^ 64'h0E00), 6'd3, 16'd9));
    cycles(30);
    send(OP_RESTORE, 3);
    for (int i = 0; i < 24; i++)
      queue_scatter(cycle + 2 + i, 3, i % 8, {16{$urandom}}, 1'b1);
    wait_idle(3000);
    send(OP_STEP, 3);
    wait_idle(3000);
    check_flags();
    clear_flags();

    // Restore framing: data word with no header, then a header cut short
    begin
      restore_word_t word;
      record_t record;
      word.first = 1'b0;
      word.data = {8{$urandom}};
      restore_queue.push_back(word);
      wait_idle(2000);
      check_flags();
      clear_flags();
      record = page_to_record(random_page(seed ^ 64'h0F00), 6'd0, 16'd21);
      for (int w = 0; w < 4; w++) begin
        word.first = w == 0;
        word.data = record[256*w +: 256];
        restore_queue.push_back(word);
      end
      record = page_to_record(random_page(seed ^ 64'h0F01), 6'd0, 16'd22);
      send_record(record);
      send(OP_RESTORE, 0);
      send(OP_STEP, 0);
      wait_idle(3000);
      check_flags();
      clear_flags();
    end

    // A record whose header names another slot is discarded
    send_record(page_to_record(random_page(seed ^ 64'h0F02), 6'd9, 16'd500));
    send(OP_RESTORE, 1);
    send(OP_STEP, 1);
    send_record(page_to_record(random_page(seed ^ 64'h0F03), 6'd1, 16'd600));
    send(OP_RESTORE, 1);
    send(OP_STEP, 1);
    wait_idle(3000);
    check_flags();
    clear_flags();

    // Every page still holds what the bench wrote
    for (int s = 0; s < 4; s++)
      send(OP_STEP, s);
    wait_idle(3000);
    check_flags();
    check_counters();
  endtask

  // ==========================================================================
  // Test: snapshot records and restores
  // ==========================================================================

  logic [647:0] compress_vectors [4096];
  logic [511:0] record_vectors [1024];
  record_t      record_overrides [int];

  task automatic test_snapshots();
    int banks;
    int blocks;
    int records;
    int pages;
    int slot;
    page_t page;
    record_t received [$];
    real worst_ratio;

    read_params(banks);
    latency_min = 8;
    latency_max = SCATTER_LATENCY_MAX;

    // Bench compressor against the reference model's vectors
    for (int i = 0; i < 4096; i++)
      compress_vectors[i] = '1;
    for (int i = 0; i < 1024; i++)
      record_vectors[i] = '1;
    $readmemh("tests/cases/compress_blocks.hex", compress_vectors);
    $readmemh("tests/cases/snapshot_records.hex", record_vectors);
    blocks = 0;
    while (blocks < 4096 && compress_vectors[blocks] !== '1)
      blocks++;
    records = 0;
    while (17 * records + 16 < 1024 && record_vectors[17 * records] !== '1)
      records++;
    if (blocks < 16 || records < 1)
      fail($sformatf("vectors missing: %0d blocks, %0d records", blocks, records));
    note($sformatf("snapshots: %0d vector blocks, %0d vector records", blocks, records));

    worst_ratio = 0.0;
    for (int i = 0; i < blocks; i++) begin
      logic [255:0] input_block;
      logic [135:0] packed_block;
      logic [255:0] restored;
      real ratio;
      input_block = compress_vectors[i][255:0];
      packed_block = compress_block(input_block);
      restored = restore_block(packed_block[135:8], packed_block[7:0]);
      if (packed_block !== compress_vectors[i][391:256] || restored !== compress_vectors[i][647:392])
        fail($sformatf("block vector %0d: bench gives E %h q %h, vector E %h q %h", i, packed_block[7:0],
                       packed_block[135:8], compress_vectors[i][263:256], compress_vectors[i][391:264]));
      ratio = block_error_ratio(input_block, compress_vectors[i][647:392], compress_vectors[i][263:256]);
      if (ratio > worst_ratio)
        worst_ratio = ratio;
      if (ratio > 1.0)
        fail($sformatf("block vector %0d: error %0.3f half-LSBs", i, ratio));
    end

    // Every block through the design, one page per step with every step a boundary
    set_chunk(0);
    pages = (blocks + 15) / 16 + 1;
    for (int p = 0; p < pages; p++) begin
      for (int k = 0; k < 16; k++) begin
        int index;
        index = 16 * p + k;
        if (index < blocks)
          page[256*k +: 256] = compress_vectors[index][255:0];
        else
          page[256*k +: 256] = {16'h7F7F, 16'h7F7E, 16'hFF7F, 16'hFF7E, 16'h0000, 16'h8000, 16'h0001, 16'h8001,
                                16'h7F80, 16'hFF80, 16'h7FC1, 16'h3F80, 16'hBF80, 16'h0080, 16'h7F00, 16'hFF7F};
      end
      slot = p % 32;
      scatter_override[slot * 65536 + int'(model_step[slot])] = page;
      if (!model_active[slot])
        send(OP_START, slot);
      send(OP_STEP, slot);
      wait_idle(3000);
      received.push_back(last_record);
      if (last_record !== page_to_record(page, 6'(slot), model_step[slot]))
        fail($sformatf("page %0d: no matching record", p));
      for (int k = 0; k < 16; k++) begin
        real ratio;
        ratio = block_error_ratio(page[256*k +: 256], restore_block(last_record[256*(1 + k/2) + 128*(k%2) +: 128],
                                  last_record[8*k +: 8]), last_record[8*k +: 8]);
        if (ratio > 1.0)
          fail($sformatf("page %0d block %0d: error %0.3f half-LSBs", p, k, ratio));
      end
    end
    scatter_override.delete();

    // The records come back through the restore side, each header renamed
    // to the slot that takes it
    for (int p = 0; p < received.size(); p++) begin
      record_t record;
      record = received[p];
      record[135:128] = 8'(32 + p % 32);
      send_record(record);
      send(OP_RESTORE, 32 + p % 32);
      send(OP_STEP, 32 + p % 32);
      if (p % 8 == 7)
        wait_idle(5000);
    end
    wait_idle(5000);

    // Records from elsewhere with exponents of 255 and 0, whose magnitudes
    // clamp or restore as the one subnormal
    for (int r = 0; r < 2; r++) begin
      record_t record;
      record = '0;
      for (int k = 0; k < 16; k++) begin
        logic [63:0] hash;
        hash = mix64(seed ^ 64'(16 * r + k) ^ 64'h0E57_0000);
        case (k % 4)
          0: record[8*k +: 8] = 8'd255;
          1: record[8*k +: 8] = 8'd0;
          2: record[8*k +: 8] = 8'd249 + 8'(hash[2:0]);
          default: record[8*k +: 8] = hash[15:8];
        endcase
        for (int j = 0; j < 16; j++) begin
          logic [7:0] code;
          hash = mix64(hash);
          case (j % 4)
            0: code = hash[0] ? 8'd1 : 8'hFF;
            1: code = hash[0] ? 8'd127 : 8'h81;
            default: code = hash[7:0] == 8'h80 ? 8'h00 : hash[7:0];
          endcase
          record[256*(1 + k/2) + 128*(k%2) + 8*j +: 8] = code;
        end
      end
      record[135:128] = 8'(30 + r);
      record[159:144] = 16'(1000 * r + 17);
      send_record(record);
      send(OP_RESTORE, 30 + r);
      send(OP_STEP, 30 + r);
    end
    wait_idle(5000);

    // The reference records: a start and 64 steps at chunk 64
    set_chunk(6);
    for (int r = 0; r < records; r++) begin
      for (int b = 0; b < 8; b++)
        page[512*b +: 512] = record_vectors[17 * r + b];
      for (int w = 0; w < 9; w++)
        record_overrides[r][256*w +: 256] = record_vectors[17 * r + 8 + w][255:0];
      if (page_to_record(page, 6'(r % 64), 16'd64) !== record_overrides[r])
        fail($sformatf("record vector %0d differs from the bench compressor", r));
      scatter_override[(r % 64) * 65536 + 63] = page;
    end
    gather_launch.delete();
    for (int r = 0; r < records && r < 64; r++) begin
      send(OP_START, r);
      launch_request(r, 64);
    end
    match_vectors = 1'b1;
    wait_idle(100000);
    match_vectors = 1'b0;
    if (vector_records_seen != (records < 64 ? records : 64))
      fail($sformatf("%0d of %0d reference records seen", vector_records_seen, records));
    scatter_override.delete();

    note($sformatf("snapshots: worst vector error %0.3f half-LSBs, %0d records", worst_ratio, count_snapshots));
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  task automatic test_ahb();
    int banks;
    logic [31:0] rdata;
    bit error;
    int stalls_before;

    read_params(banks);
    latency_min = 8;
    latency_max = 20;

    // Reset values, then ID and wait states
    reg_expect(REG_ID, id_value);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_CHUNK, 32'h6);
    reg_expect(REG_ERROR, 32'h0);
    check_counters();
    reg_expect(REG_SLOT_SELECT, 32'h0);
    reg_expect(REG_SLOT_STATUS, 32'h0);
    reg_expect(REG_PARAMS, {16'h0, 8'(4 * banks), 3'b000, 5'(banks)});

    ahb_list.delete();
    ahb_add(1'b0, REG_ID, '0);
    ahb_add(1'b0, REG_CHUNK, '0);
    ahb_add(1'b0, REG_ID, '0);
    ahb_add(1'b1, REG_SLOT_SELECT, 32'h0000_0025);
    ahb_add(1'b0, REG_SLOT_SELECT, '0);
    ahb_add(1'b0, REG_PARAMS, '0);
    ahb_execute();
    if (ahb_list[0].rdata !== id_value || ahb_list[2].rdata !== id_value)
      fail("ID read back to back with a core register read");
    if (ahb_list[1].rdata !== 32'h6 || ahb_list[4].rdata !== 32'h25)
      fail($sformatf("pipelined core register reads %h %h", ahb_list[1].rdata, ahb_list[4].rdata));
    for (int i = 0; i < 6; i++)
      if (ahb_list[i].error)
        fail($sformatf("pipelined transfer %0d ended in ERROR", i));
    if (ahb_list[0].waits != 0)
      fail($sformatf("ID read took %0d wait states", ahb_list[0].waits));
    if (ahb_list[1].waits == 0 || ahb_list[3].waits == 0)
      fail("core register access with no wait state");
    note($sformatf("ahb: wait states ID %0d, core read %0d, core write %0d", ahb_list[0].waits,
                   ahb_list[1].waits, ahb_list[3].waits));

    // Read-only and unmapped addresses
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, id_value);
    reg_write(REG_PARAMS, 32'h0);
    reg_expect(REG_PARAMS, {16'h0, 8'(4 * banks), 3'b000, 5'(banks)});
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h02C;
        1: address = 12'h030;
        2: address = 12'h100;
        3: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      reg_write(address, 32'hDEAD_BEEF);
      reg_expect(address, 32'h0);
    end

    // Control and chunk fields
    reg_write(REG_CHUNK, 32'hFFFF_FFF3);
    reg_expect(REG_CHUNK, 32'h3);
    reg_write(REG_CHUNK, 32'h6);
    reg_write(REG_SLOT_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_SLOT_SELECT, 32'h3F);
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1);

    // Transfer sizes other than a word end in ERROR and do nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_list.delete();
      ahb_add(1'b1, REG_CHUNK, 32'h1, 3'(size));
      ahb_add(1'b0, REG_CHUNK, '0, 3'(size));
      ahb_add(1'b0, REG_ID, '0, 3'(size));
      ahb_add(1'b1, REG_ID, '0, 3'(size));
      ahb_add(1'b0, REG_CHUNK, '0);
      ahb_execute();
      for (int i = 0; i < 4; i++)
        if (!ahb_list[i].error)
          fail($sformatf("hsize %0d transfer %0d answered OKAY", size, i));
      if (ahb_list[4].error || ahb_list[4].rdata !== 32'h6)
        fail($sformatf("CHUNK after hsize %0d write reads %h", size, ahb_list[4].rdata));
    end

    // Counters follow the traffic
    start_requests(0, 8, 12);
    send(OP_STEP, 20);
    for (int i = 0; i < 3; i++)
      send(OP_STEP, 0);
    send_record(page_to_record(random_page(seed ^ 64'h0A00), 6'd9, 16'd63));
    send(OP_RESTORE, 9);
    send(OP_STEP, 9);
    wait_idle(20000);
    check_counters();
    check_flags();
    if (count_gathers < 98 || count_stalls == 0 || count_snapshots != 1 || count_restores != 1)
      fail($sformatf("counter traffic too thin: %0d %0d %0d %0d", count_gathers, count_stalls, count_snapshots,
                     count_restores));

    // Counting disabled
    reg_write(REG_CONTROL, 32'h0);
    count_enable = 1'b0;
    start_requests(0, 4, 3);
    wait_idle(5000);
    check_counters();
    reg_write(REG_CONTROL, 32'h1);
    count_enable = 1'b1;

    // Counters ignore writes and clear together
    reg_write(REG_GATHERS, 32'h1234);
    reg_write(REG_STALLS, 32'h1234);
    check_counters();
    reg_write(REG_CONTROL, 32'h3);
    count_gathers = 0;
    count_stalls = 0;
    count_snapshots = 0;
    count_restores = 0;
    reg_expect(REG_CONTROL, 32'h1);
    check_counters();

    // Sticky flags, each cleared only by its own bit
    send(OP_PRIME, 30);
    begin
      restore_word_t word;
      word.first = 1'b0;
      word.data = '0;
      restore_queue.push_back(word);
    end
    queue_scatter(cycle + 2, 1, 3, '0, 1'b1);
    wait_idle(2000);
    reg_expect(REG_ERROR, 32'h1C);
    reg_write(REG_ERROR, 32'h08);
    reg_expect(REG_ERROR, 32'h14);
    reg_write(REG_ERROR, 32'h03);
    reg_expect(REG_ERROR, 32'h14);
    reg_write(REG_ERROR, 32'h10);
    reg_expect(REG_ERROR, 32'h04);
    error_write(32'hFFFF_FFFF);
    expected_flags = '0;
    check_flags();

    // Slot status through its states
    send(OP_START, 12);
    wait_idle(2000);
    expect_status(12, 32'h0000_0005, 32'hFFFF_FFFF);
    repeat (5) send(OP_STEP, 12);
    wait_idle(3000);
    expect_status(12, idle_status(12), 32'hFFFF_FFFF);
    expect_status(0, idle_status(0), 32'hFFFF_1FFF);
    set_chunk(0);
    withhold_mask[12] = 8'b1111_0000;
    send(OP_STEP, 12);
    while (scatter_expect[12] != 4 || scatter_queue.size() != 0)
      cycles(1);
    cycles(10);
    expect_status(12, idle_status(12) | 32'h0000_012A, 32'hFFFF_FFFF);
    release_withheld(12);
    wait_idle(3000);
    expect_status(12, idle_status(12), 32'hFFFF_FFFF);
    set_chunk(6);
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // The west source withdraws its descriptor during the reset and the DMA
  // keeps only the record it is in the middle of.
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    stop_requests();
    cycles(4);
    west_queue.delete();
    west_presenting = 1'b0;
    while (restore_queue.size() > 1 && restore_queue[1].first == 1'b0)
      restore_open_tail.push_back(restore_queue.pop_front());
    if (restore_queue.size() > 0)
      restore_open_tail.push_back(restore_queue.pop_front());
    restore_queue = restore_open_tail;
    restore_open_tail.delete();
    cycles(length - 4);
    rst_n <= 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int length);
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (length) @(negedge hclk);
    hresetn <= 1'b1;
  endtask

  // Offers a descriptor and a scatter beat at the end of the core reset. The
  // beat reaches the core on the second edge after the release, which is
  // still in reset, or on the third, which is not.
  function automatic void offer_every_port(input int slot, input bit third_edge);
    send(OP_START, slot);
    if (third_edge)
      queue_scatter(cycle + 1, slot, 0, {16{$urandom}}, 1'b1);
    else
      queue_scatter(cycle, slot, 0, {16{$urandom}}, 1'b0);
    snap_ready_percent = 100;
  endfunction

  // Core registers answer from the fifth hclk cycle after rst_n rises
  task automatic read_core_after_reset(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    repeat (3) @(ahb_edge);
    ahb_read(addr, rdata, error);
    if (error)
      fail($sformatf("register %h answers ERROR in the fifth hclk cycle after the core reset", addr));
    else if (rdata !== expected)
      fail($sformatf("register %h reads %h after reset, expected %h", addr, rdata, expected));
  endtask

  task automatic check_reset_registers();
    reg_expect(REG_CHUNK, 32'h6);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_SLOT_SELECT, 32'h0);
    check_flags();
    check_counters();
  endtask

  int restore_feed = 0;

  function automatic void feed_restore();
    int slot;
    slot = 40 + restore_feed % 8;
    send_record(page_to_record(random_page(seed ^ 64'(restore_feed) ^ 64'h0C00), 6'(slot), 16'(restore_feed)));
    send(OP_RESTORE, slot);
    send(OP_STEP, slot);
    restore_feed++;
  endfunction

  task automatic traffic_with_north(input int requests, input int steps);
    set_chunk(2);
    snap_ready_percent = 40;
    restore_gap_percent = 40;
    start_requests(0, requests, steps);
    for (int r = 0; r < 4; r++)
      feed_restore();
  endtask

  task automatic wait_mid_records(input int limit);
    int waited;
    waited = 0;
    while (!(snap_count >= 2 && snap_count <= 7 && restore_open_words >= 2 && restore_open_words <= 7)) begin
      if (restore_queue.size() < 10)
        feed_restore();
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail("no cycle with both north channels in mid-record");
        return;
      end
    end
  endtask

  function automatic void quiet_channels();
    snap_ready_percent = 100;
    restore_gap_percent = 0;
  endfunction

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit error;
    int okay_count;
    int error_count;

    latency_min = SCATTER_LATENCY_MAX;
    latency_max = SCATTER_LATENCY_MAX;

    // Mid-traffic and mid-record on both north channels. The datapath keeps
    // returning beats for gathers sent before the reset.
    traffic_with_north(24, 400);
    cycles(300);
    wait_mid_records(6000);
    note($sformatf("reset_core: reset with %0d snapshot and %0d restore words of a record open", snap_count,
                   restore_open_words));
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        cycles(10);
        ahb_read(REG_CHUNK, rdata, error);
        if (!error)
          fail("core register read answered OKAY during core reset");
        ahb_read(REG_ID, rdata, error);
        if (error || rdata !== id_value)
          fail("ID read failed during core reset");
        ahb_read(12'h0F0, rdata, error);
        if (error || rdata !== 32'h0)
          fail("unmapped read failed during core reset");
        ahb_write(REG_CHUNK, 32'h2, error);
        if (!error)
          fail("core register write answered OKAY during core reset");
      end
    join
    offer_every_port(0, 1'b0);
    read_core_after_reset(REG_CHUNK, 32'h6);
    quiet_channels();
    wait_idle(20000);
    check_reset_registers();

    // The restore side resynchronizes at a header, the snapshot side
    // restarts at one.
    traffic_with_north(16, 30);
    wait_idle(40000);
    quiet_channels();
    check_counters();
    check_flags();
    clear_flags();

    // Core reset in each cycle of a core register transfer
    set_chunk(6);
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 24; offset++) begin
      reg_write(REG_SLOT_SELECT, 32'h15);
      fork
        begin
          case (offset % 3)
            0: ahb_write(REG_CHUNK, 32'h3, error);
            1: ahb_write(REG_SLOT_SELECT, 32'h2A, error);
            default: ahb_read(REG_CHUNK, rdata, error);
          endcase
          if (error)
            error_count++;
          else
            okay_count++;
          if (offset % 3 == 2 && !error && rdata !== 32'h6)
            fail($sformatf("CHUNK read across the reset gave %h", rdata));
        end
        begin
          cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      offer_every_port(offset, offset % 2);
      read_core_after_reset(REG_CHUNK, 32'h6);
      reg_expect(REG_SLOT_SELECT, 32'h0);
      cycles(200);
      reg_expect(REG_CHUNK, 32'h6);
      reg_expect(REG_SLOT_SELECT, 32'h0);
      wait_idle(2000);
      check_flags();
      clear_flags();
    end
    note($sformatf("reset_core: transfers across the reset ended %0d OKAY, %0d ERROR", okay_count, error_count));
    if (okay_count == 0 || error_count == 0)
      fail("reset sweep never reached both outcomes");

    send(OP_START, 5);
    repeat (3) send(OP_STEP, 5);
    wait_idle(5000);
    check_flags();
    check_counters();
  endtask

  // ==========================================================================
  // Test: fabric reset alone
  // ==========================================================================

  // Word write, address phase on the next hclk edge
  task automatic write_address_phase(input logic [11:0] addr);
    @(ahb_edge);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
  endtask

  // A core register write that the master abandons when the fabric reset
  // arrives. The pin falls `offset` hclk cycles after the address phase,
  // from before it to well after it.
  // With scramble set, the write data is inverted once the slave is ready
  // again, so that a core write done later with anything but the raised
  // payload shows in the result.
  task automatic write_into_fabric_reset(input logic [11:0] addr, input logic [31:0] wdata, input int offset,
                                         input bit scramble = 1'b0);
    bit data_driven;
    data_driven = 1'b0;
    fork
      begin
        write_address_phase(addr);
        @(ahb_edge);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= wdata;
        data_driven = 1'b1;
      end
      begin
        repeat (offset + 4) @(ahb_edge);
        @(negedge hclk);
        hresetn <= 1'b0;
        // Held while the slave inserts wait states, as AHB requires
        if (scramble) begin
          repeat (2) @(ahb_edge);
          do
            @(ahb_edge);
          while (!(data_driven && seen_hreadyout));
          ahb_hwdata <= ~wdata;
        end
      end
    join

    // A transfer offered during the reset must not be taken
    repeat (3) @(ahb_edge);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= 1'b1;
    @(ahb_edge);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h33;
    repeat (FABRIC_RESET_CYCLES - 4) @(ahb_edge);
    @(negedge hclk);
    hresetn <= 1'b1;
  endtask

  // Reads from the third hclk cycle after the release, all answered
  task automatic first_reads_after_fabric_reset();
    @(ahb_edge);
    ahb_list.delete();
    for (int i = 0; i < 3; i++)
      ahb_add(1'b0, REG_ID, '0);
    ahb_add(1'b0, REG_PARAMS, '0);
    ahb_add(1'b0, REG_ID, '0);
    ahb_execute();
    for (int i = 0; i < 5; i++) begin
      if (ahb_list[i].error)
        fail($sformatf("read %0d after the fabric reset answered ERROR", i));
      else if (i != 3 && ahb_list[i].rdata !== id_value)
        fail($sformatf("ID read %0d after the fabric reset gave %h", i, ahb_list[i].rdata));
    end
    if (ahb_list[3].rdata[15:0] !== {8'(valid_slots), 3'b000, 5'(valid_slots / 4)})
      fail($sformatf("PARAMS read after the fabric reset gave %h", ahb_list[3].rdata));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] rdata;
    logic [31:0] previous;
    bit error;
    int old_count;
    int new_count;

    latency_min = 8;
    latency_max = SCATTER_LATENCY_MAX;
    traffic_with_north(24, 2000);
    cycles(300);

    old_count = 0;
    new_count = 0;
    previous = 32'h15;
    reg_write(REG_SLOT_SELECT, previous);
    for (int offset = -4; offset < 12; offset++) begin
      logic [31:0] value;
      value = previous ^ 32'h3F;
      if (restore_queue.size() < 10)
        feed_restore();
      write_into_fabric_reset(REG_SLOT_SELECT, value, offset);
      first_reads_after_fabric_reset();
      ahb_read(REG_SLOT_SELECT, rdata, error);
      if (error)
        fail("SLOT_SELECT read answered ERROR after the fabric reset");
      if (rdata === value)
        new_count++;
      else if (rdata === previous)
        old_count++;
      else
        fail($sformatf("SLOT_SELECT reads %h after a write of %h cut by the fabric reset (before %h)", rdata, value,
                       previous));
      cycles(150);
      reg_expect(REG_SLOT_SELECT, rdata);
      previous = rdata;
    end
    note($sformatf("reset_fabric: cut writes done %0d times, dropped %0d times", new_count, old_count));
    if (new_count == 0 || old_count == 0)
      fail("fabric reset sweep never reached both outcomes");

    stop_requests();
    quiet_channels();
    wait_idle(40000);
    check_counters();
    check_flags();
    reg_expect(REG_CHUNK, 32'h2);
  endtask

  // ==========================================================================
  // Test: core-register write cut by the fabric reset
  // ==========================================================================

  // Fall of hresetn in ps after the edge that samples the address phase.
  // The first eleven lie inside the first data-phase cycle.
  localparam int CUT_FIRST_CYCLE = 11;
  localparam int CUT_POINTS = 15;
  localparam int CUT_PS [CUT_POINTS] = '{20, 125, 250, 375, 500, 625, 750, 875, 1000, 1125, 1230,
                                         1875, 3125, 4375, 5625};
  localparam int CUT_REGISTERS = 4;
  localparam logic [31:0] CUT_JUNK = 32'h5875_CC8B;

  string       cut_names [CUT_REGISTERS] = '{"CONTROL", "CHUNK", "ERROR", "SLOT_SELECT"};
  logic [31:0] cut_slot_select = 32'h15;
  int          cut_checks = 0;
  int          cut_done [CUT_REGISTERS];
  int          cut_dropped [CUT_REGISTERS];

  // The master is on the fabric and is reset with the block. From the fall
  // of hresetn it drives IDLE and write data of its own choosing, which
  // AHB-Lite allows.
  task automatic write_cut_by_fabric_reset(input logic [11:0] addr, input logic [31:0] wdata,
                                           input logic [31:0] junk, input int cut_ps, output bit waiting);
    write_address_phase(addr);

    // Data phase
    @(ahb_edge);
    if (!seen_hreadyout)
      fail($sformatf("bench: fabric_cut: slave busy when the write to %h was offered", addr));
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;

    // Pin falls, junk from the master
    #(real'(cut_ps) / 1000.0);
    waiting = ahb_hreadyout === 1'b0;
    hresetn <= 1'b0;
    ahb_hwdata <= junk;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);

    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn <= 1'b1;
  endtask

  // Every writable register and the counters against the model. On a
  // mismatch the model takes the value read, so that later trials are
  // judged on their own.
  task automatic cut_check_state(input string what);
    string names [8];
    logic [11:0] addresses [8];
    logic [31:0] expected [8];
    logic [31:0] mask;
    logic [31:0] rdata;
    bit error;

    names = '{"CONTROL", "CHUNK", "ERROR", "SLOT_SELECT", "GATHERS", "STALLS", "SNAPSHOTS", "RESTORES"};
    addresses = '{REG_CONTROL, REG_CHUNK, REG_ERROR, REG_SLOT_SELECT, REG_GATHERS, REG_STALLS, REG_SNAPSHOTS,
                  REG_RESTORES};
    expected = '{{31'd0, count_enable}, 32'(chunk_log2), {26'd0, expected_flags}, cut_slot_select,
                 32'(count_gathers), 32'(count_stalls), 32'(count_snapshots), 32'(count_restores)};
    for (int i = 0; i < 8; i++) begin
      mask = addresses[i] == REG_ERROR ? 32'hFFFF_FFBF : 32'hFFFF_FFFF;
      ahb_read(addresses[i], rdata, error);
      if (error) begin
        fail($sformatf("fabric_cut: %s read answered ERROR after %s", names[i], what));
        continue;
      end
      if ((rdata & mask) === (expected[i] & mask))
        continue;
      fail($sformatf("fabric_cut: %s reads %h after %s, expected %h (mask %h)", names[i], rdata, what,
                     expected[i], mask));
      case (i)
        0: count_enable = rdata[0];
        1: chunk_log2 = int'(rdata[3:0]);
        2: expected_flags = rdata[5:0];
        3: cut_slot_select = rdata;
        4: count_gathers = int'(rdata);
        5: count_stalls = int'(rdata);
        6: count_snapshots = int'(rdata);
        default: count_restores = int'(rdata);
      endcase
    end
  endtask

  // One cut write. The register must read its old value (kept) or that of
  // the write (written), and nothing else may change.
  task automatic cut_write(input int register, input logic [31:0] kept, input logic [31:0] wdata,
                           input logic [31:0] written, input logic [31:0] junk, input int point);
    logic [11:0] addresses [CUT_REGISTERS];
    logic [31:0] mask;
    logic [31:0] rdata;
    bit waiting;
    bit error;
    string what;

    addresses = '{REG_CONTROL, REG_CHUNK, REG_ERROR, REG_SLOT_SELECT};
    mask = register == 2 ? 32'hFFFF_FFBF : 32'hFFFF_FFFF;
    what = $sformatf("a write of %h to %s cut by hresetn %0d ps after its address phase (before %h, junk %h)",
                     wdata, cut_names[register], CUT_PS[point], kept, junk);

    cycles(int'($urandom % 7));
    write_cut_by_fabric_reset(addresses[register], wdata, junk, CUT_PS[point], waiting);
    if (point < CUT_FIRST_CYCLE && !waiting)
      fail($sformatf("fabric_cut: no wait state when hresetn fell in %s", what));
    first_reads_after_fabric_reset();

    ahb_read(addresses[register], rdata, error);
    cut_checks++;
    if (error) begin
      fail($sformatf("fabric_cut: %s read answered ERROR after %s", cut_names[register], what));
      return;
    end
    if ((rdata & mask) === (written & mask)) begin
      if (written !== kept)
        cut_done[register]++;
    end else if ((rdata & mask) === (kept & mask)) begin
      cut_dropped[register]++;
    end else begin
      fail($sformatf("fabric_cut: %s reads %h after %s", cut_names[register], rdata, what));
      // Old value written back, so that the next junk still differs from
      // it. The ERROR flags are set again before each ERROR trial.
      if (register != 2) begin
        reg_write(addresses[register], kept);
        rdata = kept;
      end
    end

    // Model follows the register
    case (register)
      0: count_enable = rdata[0];
      1: chunk_log2 = int'(rdata[3:0]);
      2: expected_flags = rdata[5:0];
      default: cut_slot_select = rdata;
    endcase
    cut_check_state(what);
  endtask

  // SCATTER_UNEXPECTED, INACTIVE, RESTORE_FRAME and RESTORE_SLOT set
  task automatic set_cut_flags();
    restore_word_t word;
    if (!expected_flags[FLAG_RESTORE_SLOT])
      set_restore_slot_flag();
    if (!expected_flags[FLAG_INACTIVE])
      set_inactive_flag();
    if (!expected_flags[FLAG_SCATTER_UNEXPECTED]) begin
      queue_scatter(cycle + 2, 1, 3, '0, 1'b1);
      wait_idle(2000);
    end
    if (!expected_flags[FLAG_RESTORE_FRAME]) begin
      word.first = 1'b0;
      word.data = {8{$urandom}};
      restore_queue.push_back(word);
      wait_idle(2000);
    end
  endtask

  // Counters away from zero, so that a stray CLEAR shows
  task automatic count_some_traffic();
    send_record(page_to_record(random_page(seed ^ 64'(cycle) ^ 64'h0B00), 6'd9, 16'd5));
    send(OP_RESTORE, 9);
    send(OP_STEP, 9);
    repeat (3) send(OP_STEP, 0);
    wait_idle(20000);
  endtask

  task automatic test_fabric_cut();
    int banks;
    logic [31:0] kept;
    logic [31:0] wdata;
    logic [31:0] junk;

    read_params(banks);
    latency_min = 8;
    latency_max = 20;
    for (int r = 0; r < CUT_REGISTERS; r++) begin
      cut_done[r] = 0;
      cut_dropped[r] = 0;
    end

    start_requests(0, 8, 70);
    count_some_traffic();
    reg_write(REG_SLOT_SELECT, cut_slot_select);
    set_cut_flags();
    check_counters();
    check_flags();
    cut_check_state("traffic, before the first cut write");

    for (int point = 0; point < CUT_POINTS; point++) begin
      // CONTROL. Even points toggle COUNT_EN and odd points keep it, and the
      // junk sets CLEAR and the other COUNT_EN.
      if (count_gathers == 0) begin
        reg_write(REG_CONTROL, 32'h1);
        count_enable = 1'b1;
        count_some_traffic();
      end
      kept = {31'd0, count_enable};
      wdata = {31'd0, count_enable ^ !point[0]};
      junk = {CUT_JUNK[31:2], 1'b1, !wdata[0]};
      cut_write(0, kept, wdata, wdata, junk, point);

      // CHUNK
      kept = 32'(chunk_log2);
      wdata = chunk_log2 == 6 ? 32'h7 : 32'h6;
      cut_write(1, kept, wdata, wdata, CUT_JUNK, point);

      // ERROR. The junk clears every flag that the write leaves set.
      set_cut_flags();
      kept = {26'd0, expected_flags};
      wdata = point[0] ? 32'h20 : 32'h08;
      junk = {CUT_JUNK[31:7], ~wdata[6:0]};
      cut_write(2, kept, wdata, kept & ~wdata, junk, point);

      // SLOT_SELECT
      kept = cut_slot_select;
      wdata = cut_slot_select ^ 32'h3F;
      cut_write(3, kept, wdata, wdata, CUT_JUNK, point);
    end

    note($sformatf("fabric_cut: %0d cut writes read back, %0d fall points, %0d of them in the first data-phase cycle",
                   cut_checks, CUT_POINTS, CUT_FIRST_CYCLE));
    for (int r = 0; r < CUT_REGISTERS; r++)
      note($sformatf("fabric_cut: %s written %0d times, kept %0d times", cut_names[r], cut_done[r], cut_dropped[r]));
    if (cut_checks != CUT_POINTS * CUT_REGISTERS)
      fail($sformatf("fabric_cut: %0d of %0d cut writes read back", cut_checks, CUT_POINTS * CUT_REGISTERS));

    // Core still running
    reg_write(REG_CONTROL, 32'h1);
    count_enable = 1'b1;
    set_chunk(6);
    clear_flags();
    start_requests(0, 8, 12);
    wait_idle(20000);
    check_counters();
    check_flags();
  endtask

  // ==========================================================================
  // Test: both resets together
  // ==========================================================================

  task automatic test_reset_both();
    bit error;

    latency_min = SCATTER_LATENCY_MAX;
    latency_max = SCATTER_LATENCY_MAX;
    for (int offset = 0; offset < 14; offset++) begin
      traffic_with_north(16, 400);
      cycles(200 + 7 * offset);
      reg_write(REG_SLOT_SELECT, 32'h15);
      fork
        ahb_write(offset % 2 ? REG_CHUNK : REG_SLOT_SELECT, 32'h2A, error);
        begin
          cycles(offset);
          fork
            core_reset_pulse(CORE_RESET_CYCLES);
            fabric_reset_pulse(FABRIC_RESET_CYCLES);
          join
        end
      join
      offer_every_port(offset, offset % 2);
      read_core_after_reset(REG_SLOT_SELECT, 32'h0);
      quiet_channels();
      check_reset_registers();
      wait_idle(20000);
      check_flags();
      clear_flags();
    end
    send(OP_START, 5);
    repeat (3) send(OP_STEP, 5);
    wait_idle(5000);
    check_counters();
  endtask

  // ==========================================================================
  // Test: credit wait flag
  // ==========================================================================

  // At CHUNK_LOG2 = 1 a STEP is snapshot-due when the step count before it
  // is odd. Slots 0 to 7 take the eight credits, slots 8 to 15 are under
  // test and slot 30 is never started.
  localparam int CREDIT_BUSY_SLOT = 8;
  localparam int CREDIT_RESTORE_SLOT = 12;
  localparam int CREDIT_DUE_SLOT = 13;
  localparam int CREDIT_MISMATCH_SLOT = 14;
  localparam int CREDIT_INACTIVE_SLOT = 30;

  // Gathers sent and scatters driven, input register empty
  task automatic wait_west_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (west_queue.size() != 0 || west_presenting || pending_model.size() != 0 || expected_gathers.size() != 0 ||
           scatter_queue.size() != 0 || in_ready !== 1'b1) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("credit_wait: %s did not drain: west %0d model %0d gathers %0d scatters %0d", what,
                       west_queue.size(), pending_model.size(), expected_gathers.size(), scatter_queue.size()));
        return;
      end
    end
    cycles(12);
  endtask

  // Last descriptor at the head
  task automatic wait_accepted(input int limit, input string what);
    int waited;
    waited = 0;
    while (west_queue.size() != 0 || west_presenting) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("credit_wait: %s was never accepted", what));
        return;
      end
    end
  endtask

  task automatic wait_records(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (expected_records.size() != count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("credit_wait: %s: %0d records staged, expected %0d", what, expected_records.size(), count));
        return;
      end
    end
  endtask

  // ERROR against the model, bit 6 against the case
  task automatic expect_credit_wait(input bit value, input string check);
    logic [31:0] rdata;
    bit error;
    ahb_read(REG_ERROR, rdata, error);
    if (error) begin
      fail($sformatf("credit_wait %s: ERROR read answered ERROR", check));
      return;
    end
    if (rdata[FLAG_CREDIT_WAIT] !== value)
      fail($sformatf("credit_wait %s: ERROR reads %h, CREDIT_WAIT (bit 6) expected %0d", check, rdata, value));
    if (rdata[5:0] !== expected_flags || rdata[31:7] !== '0)
      fail($sformatf("credit_wait %s: ERROR reads %h, bits 5:0 expected %h", check, rdata, expected_flags));
  endtask

  // Monitor against the directed case
  function automatic void expect_prediction(input bit value, input string check);
    if (value && !credit_certain)
      fail($sformatf("bench: credit_wait %s: the CREDIT_WAIT monitor saw no certain credit wait", check));
    if (!value && (credit_certain || credit_possible))
      fail($sformatf("bench: credit_wait %s: the CREDIT_WAIT monitor saw a possible credit wait", check));
  endfunction

  // Eight credits taken with the DMA held. The due STEP of withhold_slot
  // keeps its scatter back, so that slot stays busy and its record open.
  task automatic fill_credits(input int withhold_slot);
    wait_idle(20000);
    snap_hold = 1'b1;
    for (int s = 0; s < 8; s++)
      if (model_step[s][0] == 1'b0)
        send(OP_STEP, s);
    wait_west_drained(5000, "steps before the credit fill");
    if (withhold_slot >= 0)
      withhold_mask[withhold_slot] = 8'hFF;
    for (int s = 0; s < 8; s++)
      send(OP_STEP, s);
    wait_west_drained(5000, "credit fill");
    wait_records(withhold_slot >= 0 ? 7 : 8, 2000, "credit fill");
  endtask

  // Snapshot-due STEP held by the credit alone
  task automatic hold_due_step(input int slot, input int hold, input string check);
    int issued_before;
    if (model_step[slot][0] == 1'b0) begin
      send(OP_STEP, slot);
      wait_west_drained(3000, "STEP before the held STEP");
    end
    issued_before = gathers_checked;
    send(OP_STEP, slot);
    wait_accepted(2000, "snapshot-due STEP");
    cycles(hold);
    if (gathers_checked != issued_before || in_ready !== 1'b0)
      fail($sformatf("credit_wait %s: snapshot-due STEP issued with eight records waiting for the DMA", check));
  endtask

  // DMA drain
  task automatic release_dma();
    snap_hold = 1'b0;
    wait_idle(20000);
  endtask

  // Credit wait of 40 cycles, then drained
  task automatic credit_wait_episode(input string check);
    fill_credits(-1);
    hold_due_step(CREDIT_DUE_SLOT, 40, check);
    release_dma();
    expect_prediction(1'b1, check);
  endtask

  task automatic start_credit_slots();
    set_chunk(1);
    for (int s = 0; s < 16; s++)
      send(OP_START, s);
    wait_idle(5000);
  endtask

  task automatic set_inactive_flag();
    send(OP_STEP, CREDIT_INACTIVE_SLOT);
    wait_idle(3000);
  endtask

  task automatic set_restore_slot_flag();
    send_record(page_to_record(random_page(seed ^ 64'h0C3D_0000 ^ 64'(cycle)), 6'd9, 16'd2));
    send(OP_RESTORE, CREDIT_MISMATCH_SLOT);
    wait_idle(3000);
  endtask

  task automatic test_credit_wait();
    int banks;
    int issued_before;
    int performed;
    int dropped;
    logic [31:0] rdata;
    bit error;

    read_params(banks);
    latency_min = 8;
    latency_max = 12;
    start_credit_slots();

    // Due STEPs with credits free
    for (int s = 0; s < 12; s++)
      repeat (2) send(OP_STEP, s);
    wait_idle(10000);
    expect_credit_wait(1'b0, "no false set: snapshot-due STEPs with credits free");

    // Credits taken, slot 7 busy
    fill_credits(7);
    expect_credit_wait(1'b0, "no false set: eight credits taken");

    // STEP not due behind a busy slot
    issued_before = gathers_checked;
    send(OP_STEP, 7);
    wait_accepted(2000, "STEP that is not due");
    cycles(150);
    if (gathers_checked != issued_before)
      fail("credit_wait: STEP issued to a slot that waits for scatter");
    expect_credit_wait(1'b0, "no false set: STEP that is not due, held by a busy slot, credit missing");
    expect_prediction(1'b0, "STEP that is not due, held by a busy slot");
    release_withheld(7);
    wait_west_drained(3000, "STEP that is not due");
    wait_records(8, 2000, "busy slot's record");
    expect_credit_wait(1'b0, "no false set: STEP that is not due, issued with the credit missing");

    // Due STEP behind a busy slot
    withhold_mask[CREDIT_BUSY_SLOT] = 8'hFF;
    if (model_step[CREDIT_BUSY_SLOT][0] != 1'b0)
      fail("bench: credit_wait: busy slot at an odd step count");
    issued_before = gathers_checked;
    send(OP_STEP, CREDIT_BUSY_SLOT);
    wait_west_drained(3000, "STEP that makes slot 8 busy");
    if (gathers_checked != issued_before + 1)
      fail("credit_wait: STEP that is not due did not issue with the credit missing");
    expect_credit_wait(1'b0, "no false set: STEP that is not due, issued with the credit missing");
    send(OP_STEP, CREDIT_BUSY_SLOT);
    wait_accepted(2000, "snapshot-due STEP for a busy slot");
    cycles(150);
    if (gathers_checked != issued_before + 1)
      fail("credit_wait: STEP issued to a slot that waits for scatter");
    expect_credit_wait(1'b0, "no false set: snapshot-due STEP for a busy slot, credit missing");
    expect_prediction(1'b0, "snapshot-due STEP for a busy slot");
    // Credits back before the scatter ends
    snap_hold = 1'b0;
    wait_records(0, 3000, "DMA drain");
    cycles(30);
    release_withheld(CREDIT_BUSY_SLOT);
    wait_idle(5000);
    expect_credit_wait(1'b0, "no false set: snapshot-due STEP for a busy slot, credit missing");

    // RESTORE waiting for a record
    fill_credits(-1);
    send(OP_RESTORE, CREDIT_RESTORE_SLOT);
    wait_accepted(2000, "RESTORE");
    cycles(150);
    expect_credit_wait(1'b0, "no false set: RESTORE waiting for a record, credit missing");
    expect_prediction(1'b0, "RESTORE waiting for a record");
    send_record(page_to_record(random_page(seed ^ 64'h0C3C_0000), 6'(CREDIT_RESTORE_SLOT), 16'd40));
    wait_west_drained(3000, "RESTORE");
    expect_credit_wait(1'b0, "no false set: RESTORE waiting for a record, credit missing");

    // Set by the credit alone
    hold_due_step(CREDIT_DUE_SLOT, 60, "set");
    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
    expect_prediction(1'b1, "set");
    cycles(20);
    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");

    // Set over clear
    error_write(32'h40);
    expect_credit_wait(1'b1, "set over clear: clear written while the credit wait went on");
    error_write(32'h7F);
    cycles(40);
    expect_credit_wait(1'b1, "set over clear: clear written while the credit wait went on");
    release_dma();
    expect_credit_wait(1'b1, "set: CREDIT_WAIT not sticky after the wait ended");

    // Clear by bit 6 only
    set_inactive_flag();
    error_write(32'h37);
    expect_credit_wait(1'b1, "clear: writes of 1 to bits 0 to 5 cleared CREDIT_WAIT");
    error_write(32'h00);
    expect_credit_wait(1'b1, "clear: a write of 0 to bit 6 cleared CREDIT_WAIT");
    error_write(32'hFFFF_FFBF);
    expect_credit_wait(1'b1, "clear: a write of 0 to bit 6 cleared CREDIT_WAIT");
    set_inactive_flag();
    error_write(32'h40);
    expect_credit_wait(1'b0, "clear: a write of 1 to bit 6 left CREDIT_WAIT set");
    error_write(32'h08);
    expect_credit_wait(1'b0, "clear: a write of 1 to bit 6 left CREDIT_WAIT set");
    check_flags();

    // Core reset
    credit_wait_episode("set before the core reset");
    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
    core_reset_pulse(CORE_RESET_CYCLES);
    repeat (5) @(ahb_edge);
    expect_credit_wait(1'b0, "core reset: CREDIT_WAIT survived a core reset");
    start_credit_slots();
    expect_credit_wait(1'b0, "core reset: CREDIT_WAIT survived a core reset");

    // Fabric reset
    credit_wait_episode("set before the fabric reset");
    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
    fabric_reset_pulse(FABRIC_RESET_CYCLES);
    repeat (4) @(ahb_edge);
    reg_expect(REG_ID, id_value);
    expect_credit_wait(1'b1, "fabric reset: CREDIT_WAIT cleared by a fabric reset");

    // Clear cut by a fabric reset. Offsets up to 3, where the reset meets
    // the request, take both payloads (bits 6 and 3, and bit 5 alone).
    performed = 0;
    dropped = 0;
    for (int trial = 0; trial < 24; trial++) begin
      logic [31:0] value;
      logic [31:0] previous;
      int offset;
      offset = trial < 16 ? trial / 2 - 4 : trial - 12;
      value = trial % 2 == 0 ? 32'h48 : 32'h20;
      if (!credit_certain)
        credit_wait_episode("set before a clear cut by the fabric reset");
      if (!expected_flags[FLAG_INACTIVE])
        set_inactive_flag();
      if (!expected_flags[FLAG_RESTORE_SLOT])
        set_restore_slot_flag();
      previous = {25'd0, 1'b1, expected_flags};
      expect_credit_wait(1'b1, "set before a clear cut by the fabric reset");
      cycles(int'($urandom % 7));
      write_into_fabric_reset(REG_ERROR, value, offset, 1'b1);
      first_reads_after_fabric_reset();
      ahb_read(REG_ERROR, rdata, error);
      if (error)
        fail("credit_wait clear racing a fabric reset: ERROR read answered ERROR");
      else if (rdata === (previous & ~value))
        performed++;
      else if (rdata === previous)
        dropped++;
      else
        fail($sformatf("credit_wait clear racing a fabric reset: ERROR reads %h after a write of %h cut by the fabric reset %0d hclk cycles in (before %h)",
                       rdata, value, offset, previous));
      expected_flags = rdata[5:0];
      if (rdata[FLAG_CREDIT_WAIT] !== 1'b1) begin
        credit_certain = 1'b0;
        credit_possible = 1'b0;
      end
      cycles(100);
      expect_credit_wait(rdata[FLAG_CREDIT_WAIT], "clear racing a fabric reset: ERROR changed after the write");
    end
    note($sformatf("credit_wait: clears cut by the fabric reset done %0d times, dropped %0d times", performed, dropped));
    if (performed == 0 || dropped == 0)
      fail("credit_wait clear racing a fabric reset: sweep never reached both outcomes");

    error_write(32'h7F);
    check_flags();
    check_counters();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    for (int s = 0; s < 64; s++) begin
      request_steps[s] = 0;
      scatter_expect[s] = -1;
    end
    #0.01;
    seed = mix64({32'h7E57_0000, 32'(test_name.len())} ^ 64'(test_name.getc(0)) ^ (64'(test_name.getc(1)) << 8));
    void'($urandom(32'(seed)));
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));

    reset_both(100);
    initial_reset_done = 1'b1;
    cycles(4);

    case (test_name)
      "workload":     test_workload();
      "aligned":      test_aligned();
      "latency":      test_latency();
      "operations":   test_operations();
      "restore_pause": test_restore_pause();
      "errors":       test_errors();
      "snapshots":    test_snapshots();
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_fabric": begin
        test_reset_fabric();
        wait_idle(20000);
        test_fabric_cut();
      end
      "reset_both":   test_reset_both();
      "credit_wait":  test_credit_wait();
      default:        fail($sformatf("no test named %s", test_name));
    endcase

    wait_idle(20000);
    schedule_report();
    if (snap_count != 0 && !snap_partial_stale)
      fail("partial snapshot record left at the end");
    note($sformatf("%0d gathers and %0d snapshot records checked, %0d restore words sent", gathers_checked,
                   records_checked, restore_words_accepted));
    note($sformatf("CREDIT_WAIT: %0d wait cycles surely held by the credit alone, %0d possibly; %0d ERROR checks with bit 6 not predicted",
                   credit_certain_cycles, credit_possible_cycles, credit_unpredicted));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
