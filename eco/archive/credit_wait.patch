# Release 1.2: ERROR bit 6 CREDIT_WAIT, version 0x03, and their testbench and model
diff --git a/design.json b/design.json
index 6d96d9d..0743566 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=ahb",
       "+test=reset_core",
       "+test=reset_fabric",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=credit_wait"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/cache_model.py b/model/cache_model.py
index cfe02d7..431aeca 100644
--- a/model/cache_model.py
+++ b/model/cache_model.py
@@ -9,13 +9,14 @@ from dataclasses import dataclass, field
 from fields import pack_fields, unpack_fields
 from page_map import BEATS_PER_PAGE, LANES, ROWS_PER_BANK, beat_words, check_num_banks, word_location
 from record import build_record, parse_header, restore_beats
-from slot_table import (ERROR_DESC_RANGE, ERROR_INACTIVE, ERROR_SCATTER_RANGE,
+from slot_table import (ERROR_CREDIT_WAIT, ERROR_DESC_RANGE, ERROR_INACTIVE, ERROR_SCATTER_RANGE,
                         ERROR_SCATTER_UNEXPECTED, LIVE_TAPS, OP_PRIME, OP_RESTORE, OP_START,
                         OP_STEP, STEP_MASK, WINDOW_TAPS, SlotTable, descriptor_op,
                         descriptor_slot)
 
 WINDOW_BANKS = 4
 DEFAULT_CHUNK_LOG2 = 6
+SNAPSHOT_CREDITS = 8
 
 ISSUED = "issued"
 DONE = "done"
@@ -43,9 +44,11 @@ class Outcome:
 
 
 class CacheModel:
-    def __init__(self, num_banks=16):
+    def __init__(self, num_banks=16, dma_hold=False):
+        """With dma_hold, finished records wait in staging until take_snapshot()."""
         check_num_banks(num_banks)
         self.num_banks = num_banks
+        self.dma_hold = dma_hold
         self.state_banks = [[0] * ROWS_PER_BANK for _ in range(num_banks)]
         self.window_banks = [[0] * ROWS_PER_BANK for _ in range(WINDOW_BANKS)]
         self.reset()
@@ -60,6 +63,9 @@ class CacheModel:
         self.restores = 0
         self.restore_staging = collections.deque()
         self.snapshot_beats = {}
+        # snapshot credits
+        self.credits_held = 0
+        self.snapshot_staging = collections.deque()
 
     # ------------------------------------------------------------------------
     # Page and window storage
@@ -122,11 +128,17 @@ class CacheModel:
             return Outcome(DONE)
 
         assert op == OP_STEP
+        chunk_mask = (1 << self.chunk_log2) - 1
+        due = ((slot.step + 1) & chunk_mask) == 0
+        if due and self.credits_held >= SNAPSHOT_CREDITS:
+            self.errors |= ERROR_CREDIT_WAIT
+            return Outcome(WAIT)
+        if due:
+            self.credits_held += 1
         beats = self._gather(slot_index, desc, tap)
         self.write_tap(slot_index, slot.new_tap_row(), tap)
         slot.advance_window()
-        chunk_mask = (1 << self.chunk_log2) - 1
-        slot.snapshot_due = ((slot.step + 1) & chunk_mask) == 0
+        slot.snapshot_due = due
         slot.step = (slot.step + 1) & STEP_MASK
         slot.busy = True
         slot.waiting = True
@@ -189,8 +201,13 @@ class CacheModel:
             slot.fresh = False
             if slot.snapshot_due:
                 beats = self.snapshot_beats.pop(slot_index)
-                self.snapshots.append(build_record(beats, slot_index, slot.step))
+                record = build_record(beats, slot_index, slot.step)
                 slot.snapshot_due = False
+                if self.dma_hold:
+                    self.snapshot_staging.append(record)
+                else:
+                    self.snapshots.append(record)
+                    self.credits_held -= 1
         return True
 
     def load_restore_record(self, words):
@@ -198,5 +215,17 @@ class CacheModel:
         assert len(words) == 9
         self.restore_staging.append(list(words))
 
+    def take_snapshot(self):
+        """The DMA takes the oldest finished record and frees its credit."""
+        if not self.snapshot_staging:
+            return None
+        record = self.snapshot_staging.popleft()
+        self.snapshots.append(record)
+        self.credits_held -= 1
+        return record
+
     def clear_errors(self, mask):
+        """The model works by descriptor attempts, not cycles, so a credit
+        wait in the cycle of a clear shows as the next attempt setting
+        CREDIT_WAIT again."""
         self.errors &= ~mask
diff --git a/model/slot_table.py b/model/slot_table.py
index 512a0e5..040e0d9 100644
--- a/model/slot_table.py
+++ b/model/slot_table.py
@@ -17,6 +17,9 @@ ERROR_SCATTER_RANGE = 1 << 1
 ERROR_SCATTER_UNEXPECTED = 1 << 2
 ERROR_INACTIVE = 1 << 3
 ERROR_RESTORE_FRAME = 1 << 4
+ERROR_RESTORE_SLOT = 1 << 5
+# Release 1.2
+ERROR_CREDIT_WAIT = 1 << 6
 
 STEP_MASK = 0xFFFF
 WINDOW_TAPS = 4
diff --git a/model/tests/test_credit_wait.py b/model/tests/test_credit_wait.py
new file mode 100644
index 0000000..69a03c6
--- /dev/null
+++ b/model/tests/test_credit_wait.py
@@ -0,0 +1,83 @@
+# ============================================================================
+# test_credit_wait.py
+# Snapshot credit wait flag
+# ============================================================================
+
+from cache_model import ISSUED, SNAPSHOT_CREDITS, WAIT, CacheModel
+from record import build_record
+from slot_table import (ERROR_CREDIT_WAIT, ERROR_INACTIVE, OP_RESTORE, OP_START, OP_STEP,
+                        descriptor)
+
+
+def finish(model, slot):
+    for index in range(8):
+        assert model.scatter(slot, index, 0)
+
+
+def held_model():
+    """Every STEP due, slots 0 to 7 holding the credits."""
+    model = CacheModel(dma_hold=True)
+    model.chunk_log2 = 0
+    for slot in range(12):
+        model.accept(descriptor(OP_START, slot))
+    for slot in range(SNAPSHOT_CREDITS):
+        assert model.accept(descriptor(OP_STEP, slot)).status == ISSUED
+        finish(model, slot)
+    assert model.credits_held == SNAPSHOT_CREDITS and model.errors == 0
+    return model
+
+
+def test_due_step_without_credit_sets_flag():
+    model = held_model()
+    assert model.accept(descriptor(OP_STEP, 9)).status == WAIT
+    assert model.errors == ERROR_CREDIT_WAIT
+    assert model.slots[9].step == 0 and not model.slots[9].busy
+
+
+def test_credit_back_when_dma_takes_record():
+    model = held_model()
+    assert model.accept(descriptor(OP_STEP, 9)).status == WAIT
+    assert model.take_snapshot() is not None
+    assert model.accept(descriptor(OP_STEP, 9)).status == ISSUED
+    assert model.errors == ERROR_CREDIT_WAIT  # sticky
+
+
+def test_no_flag_for_other_holds():
+    model = held_model()
+    # busy slot, credit missing too
+    model.chunk_log2 = 1
+    assert model.accept(descriptor(OP_STEP, 10)).status == ISSUED  # step 0: not due
+    assert model.accept(descriptor(OP_STEP, 10)).status == WAIT    # busy
+    # RESTORE without a record
+    assert model.accept(descriptor(OP_RESTORE, 11)).status == WAIT
+    # STEP that is not snapshot-due while the credits are out
+    assert model.accept(descriptor(OP_STEP, 9)).status == ISSUED
+    # STEP of an inactive slot
+    assert model.accept(descriptor(OP_STEP, 30)).status != ISSUED
+    assert model.errors == ERROR_INACTIVE
+
+
+def test_clear_and_reset():
+    model = held_model()
+    model.accept(descriptor(OP_STEP, 9))
+    model.errors |= ERROR_INACTIVE
+    model.clear_errors(0x3F)
+    assert model.errors == ERROR_CREDIT_WAIT
+    model.clear_errors(ERROR_CREDIT_WAIT)
+    assert model.errors == 0
+    # the wait goes on, so the flag is set again
+    assert model.accept(descriptor(OP_STEP, 9)).status == WAIT
+    assert model.errors == ERROR_CREDIT_WAIT
+    model.reset()
+    assert model.errors == 0 and model.credits_held == 0
+
+
+def test_default_dma_takes_records_at_once():
+    model = CacheModel()
+    model.chunk_log2 = 0
+    model.accept(descriptor(OP_START, 3))
+    for count in range(2 * SNAPSHOT_CREDITS):
+        assert model.accept(descriptor(OP_STEP, 3)).status == ISSUED
+        finish(model, 3)
+    assert len(model.snapshots) == 2 * SNAPSHOT_CREDITS and model.errors == 0
+    assert model.snapshots[-1] == build_record([0] * 8, 3, 2 * SNAPSHOT_CREDITS)
diff --git a/rtl/becrux_psc.sv b/rtl/becrux_psc.sv
index 69f09a9..93000fd 100644
--- a/rtl/becrux_psc.sv
+++ b/rtl/becrux_psc.sv
@@ -184,6 +184,7 @@ module becrux_psc
     logic                 restore_start;
     logic                 restore_discard;
     logic                 restore_slot_error;
+    logic                 credit_wait;
     logic                 restore_active;
     logic                 desc_range_error;
     logic                 inactive_error;
@@ -231,7 +232,8 @@ module becrux_psc
         .restore_done    (restore_done),
         .error_range        (desc_range_error),
         .error_inactive     (inactive_error),
-        .error_restore_slot (restore_slot_error)
+        .error_restore_slot (restore_slot_error),
+        .credit_wait        (credit_wait)
     );
 
     // ========================================================================
@@ -576,6 +578,7 @@ module becrux_psc
         .event_snapshot (event_snapshot),
         .event_restore  (event_restore),
         .error_set      (error_set),
+        .credit_wait    (credit_wait),
         .slot_select    (slot_select),
         .slot_status    (slot_status),
         .num_banks      (5'(NUM_BANKS))
diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index 99f45b9..74dbf73 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -11,7 +11,7 @@ module core_registers (
     input  logic        bridge_request,
     input  logic [3:0]  bridge_index,
     input  logic        bridge_write,
-    input  logic [5:0]  bridge_wdata,
+    input  logic [6:0]  bridge_wdata,
     output logic        bridge_acknowledge,
     output logic [31:0] bridge_rdata,
 
@@ -21,6 +21,7 @@ module core_registers (
     input  logic        event_snapshot,
     input  logic        event_restore,
     input  logic [5:0]  error_set,
+    input  logic        credit_wait,
     output logic [5:0]  slot_select,
     input  logic [31:0] slot_status,
     input  logic [4:0]  num_banks
@@ -68,10 +69,13 @@ module core_registers (
 
     logic [5:0] error_flags;
     logic [5:0] error_clear;
+    logic       credit_wait_flag;
+    logic       credit_wait_clear;
     logic       clear_counters;
 
     assign clear_counters = write_access && bridge_index == CONTROL_INDEX && bridge_wdata[1];
     assign error_clear = (write_access && bridge_index == ERROR_INDEX) ? bridge_wdata[5:0] : 6'd0;
+    assign credit_wait_clear = write_access && bridge_index == ERROR_INDEX && bridge_wdata[6];
 
     always_ff @(posedge clk) begin
         if (core_reset) begin
@@ -90,6 +94,13 @@ module core_registers (
         end
     end
 
+    // ERROR bit 6, CREDIT_WAIT: set in the cycle after each credit wait, with
+    // no error_set stage, and cleared through its data input in every cycle
+    // of the core reset, since the flop has no reset pin.
+    always_ff @(posedge clk) begin
+        credit_wait_flag <= !core_reset && (credit_wait || (credit_wait_flag && !credit_wait_clear));
+    end
+
     // ------------------------------------------------------------------------
     // Event counters
     // ------------------------------------------------------------------------
@@ -124,7 +135,7 @@ module core_registers (
         case (bridge_index)
             CONTROL_INDEX:     read_value = {31'd0, count_enable};
             CHUNK_INDEX:       read_value = {28'd0, chunk_log2};
-            ERROR_INDEX:       read_value = {26'd0, error_flags};
+            ERROR_INDEX:       read_value = {25'd0, credit_wait_flag, error_flags};
             GATHERS_INDEX:     read_value = event_count[0];
             STALLS_INDEX:      read_value = event_count[1];
             SNAPSHOTS_INDEX:   read_value = event_count[2];
diff --git a/rtl/host_ahb_slave.sv b/rtl/host_ahb_slave.sv
index b62c86d..0ad79dc 100644
--- a/rtl/host_ahb_slave.sv
+++ b/rtl/host_ahb_slave.sv
@@ -23,13 +23,13 @@ module host_ahb_slave (
     output logic        bridge_request,
     output logic [3:0]  bridge_index,
     output logic        bridge_write,
-    output logic [5:0]  bridge_wdata,
+    output logic [6:0]  bridge_wdata,
     input  logic        bridge_acknowledge,
     input  logic [31:0] bridge_rdata
 );
 
     localparam logic [23:0] ID_BLOCK = 24'h50_5343;
-    localparam logic [7:0]  ID_VERSION = 8'h02;
+    localparam logic [7:0]  ID_VERSION = 8'h03;
     localparam logic [9:0]  FIRST_CORE_INDEX = 10'd1;
     localparam logic [9:0]  LAST_CORE_INDEX = 10'd10;
 
@@ -153,11 +153,11 @@ module host_ahb_slave (
         .gated_clk   (payload_clk)
     );
 
-    // no core register has a writable bit above bit 5
+    // no core register has a writable bit above bit 6
     always_ff @(posedge payload_clk) begin
         bridge_index <= pending_index;
         bridge_write <= pending_write;
-        bridge_wdata <= ahb_hwdata[5:0];
+        bridge_wdata <= ahb_hwdata[6:0];
     end
 
     // ------------------------------------------------------------------------
@@ -166,6 +166,6 @@ module host_ahb_slave (
 
     logic unused_inputs;
 
-    assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:6]};
+    assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:7]};
 
 endmodule
diff --git a/rtl/host_unit.sv b/rtl/host_unit.sv
index 20baa33..8bf2c5c 100644
--- a/rtl/host_unit.sv
+++ b/rtl/host_unit.sv
@@ -27,6 +27,7 @@ module host_unit (
     input  logic        event_snapshot,
     input  logic        event_restore,
     input  logic [5:0]  error_set,
+    input  logic        credit_wait,
     output logic [5:0]  slot_select,
     input  logic [31:0] slot_status,
     input  logic [4:0]  num_banks
@@ -45,7 +46,7 @@ module host_unit (
     logic        acknowledge_fabric;
     logic [3:0]  bridge_index;
     logic        bridge_write;
-    logic [5:0]  bridge_wdata;
+    logic [6:0]  bridge_wdata;
     logic [31:0] bridge_rdata;
 
     synchronizer u_core_reset_sync (
@@ -113,6 +114,7 @@ module host_unit (
         .event_snapshot     (event_snapshot),
         .event_restore      (event_restore),
         .error_set          (error_set),
+        .credit_wait        (credit_wait),
         .slot_select        (slot_select),
         .slot_status        (slot_status),
         .num_banks          (num_banks)
diff --git a/rtl/issue_stage.sv b/rtl/issue_stage.sv
index 341930c..e14c216 100644
--- a/rtl/issue_stage.sv
+++ b/rtl/issue_stage.sv
@@ -66,7 +66,8 @@ module issue_stage
     // Events
     output logic                 error_range,
     output logic                 error_inactive,
-    output logic                 error_restore_slot
+    output logic                 error_restore_slot,
+    output logic                 credit_wait
 );
 
     localparam int SLOTS = 4 * NUM_BANKS;
@@ -200,6 +201,9 @@ module issue_stage
     assign error_inactive = drop_inactive;
     assign error_restore_slot = restore_drop;
 
+    // A snapshot-due STEP that would issue in this cycle but for the credit
+    assign credit_wait = idle & (op == OP_STEP) & lookup_entry.active & ~generator_valid & ~restore_active & due & ~credit_ok;
+
     // ------------------------------------------------------------------------
     // Beat generator
     // ------------------------------------------------------------------------
diff --git a/tb/becrux_psc_tb.sv b/tb/becrux_psc_tb.sv
index 2d8ffdf..0fb2e92 100644
--- a/tb/becrux_psc_tb.sv
+++ b/tb/becrux_psc_tb.sv
@@ -223,6 +223,46 @@ module becrux_psc_tb;
   int         count_restores = 0;
   bit         count_enable = 1'b1;
 
+  // CREDIT_WAIT prediction
+  //
+  // A snapshot-due STEP takes a credit when it issues, and its record holds
+  // the credit while it waits for the DMA. The cycle in which the credit
+  // comes back, somewhere between the DMA taking the header and taking the
+  // last word, is not given, so the bench knows only two cases. No credit is
+  // free while eight records whose header the DMA has not taken hold one. A
+  // credit is free once fewer than eight records are short of their last
+  // word. In between, and while it cannot tell whether a busy slot, a gather
+  // still entering the window or a running restore holds the STEP, bit 6 is
+  // not predicted (credit_possible without credit_certain). Every ERROR check
+  // that meets this case prints a note, and the end of each run counts them.
+  localparam int CREDIT_RECORDS = 8;
+  localparam int CREDIT_SLOT_MARGIN = 4;   // beat 7 driven to slot idle
+  localparam int CREDIT_QUIET_MARGIN = 4;  // reference quiet to issue stage quiet
+  localparam int CREDIT_DONE_MARGIN = 3;   // last word taken to credit back
+
+  int     credit_issued = 0;              // snapshot-due STEPs issued
+  int     credit_headers = 0;             // headers taken by the DMA
+  longint credit_done_cycle [$];          // last words taken, recent
+  int     credit_done_old = 0;            // last words taken, older
+  bit     credit_head_valid = 1'b0;       // input register full
+  bit     credit_head_known = 1'b0;       // judged by the model
+  bit     credit_head_step = 1'b0;        // STEP of an active slot
+  bit     credit_head_due = 1'b0;
+  int     credit_head_slot = 0;
+  longint credit_accept_cycle = 0;
+  longint credit_quiet_since = -1;
+  bit     credit_candidate_valid = 1'b0;  // last cycle held a descriptor
+  bit     credit_candidate_certain = 1'b0;
+  bit     credit_candidate_possible = 1'b0;
+  bit     credit_certain = 1'b0;          // since the last clear
+  bit     credit_possible = 1'b0;
+  int     credit_possible_cycles = 0;
+  int     credit_certain_cycles = 0;
+  int     credit_unpredicted = 0;         // checks with bit 6 open
+  bit     model_last_step_active = 1'b0;
+  bit     model_last_step_due = 1'b0;
+  longint slot_free_cycle [64];           // beat 7 of the last gather driven
+
   // Zero fill of the live taps: position k reads zero while k < 3 - fill
   function automatic logic [1023:0] window_field(input int slot, input logic [255:0] tap);
     logic [1023:0] field;
@@ -263,6 +303,8 @@ module becrux_psc_tb;
     int slot;
     op = item.desc[1:0];
     slot = int'(item.desc[7:2]);
+    model_last_step_active = 1'b0;
+    model_last_step_due = 1'b0;
 
     if (slot >= valid_slots) begin
       expected_flags[FLAG_DESC_RANGE] = 1'b1;
@@ -306,6 +348,8 @@ module becrux_psc_tb;
         expect_item.slot = 6'(slot);
         expect_item.due = ((32'(model_step[slot]) + 1) & ((32'd1 << chunk_log2) - 1)) == 0;
         expect_item.accept_cycle = item.accept_cycle;
+        model_last_step_active = 1'b1;
+        model_last_step_due = expect_item.due;
         expected_gathers.push_back(expect_item);
         window_write(slot, item.tap);
         model_step[slot] = model_step[slot] + 16'd1;
@@ -353,6 +397,7 @@ module becrux_psc_tb;
         fail($sformatf("bench: scatter completion of slot %0d with no gather pending", slot));
       else
         void'(slot_actions[slot].pop_front());
+      slot_free_cycle[slot] = cycle;
       settle(slot);
       request_done(slot);
     end
@@ -382,6 +427,7 @@ module becrux_psc_tb;
     count_enable = 1'b1;
     chunk_log2 = 6;
     request_ready.delete();
+    credit_monitor_reset();
   endfunction
 
   // ==========================================================================
@@ -671,6 +717,8 @@ module becrux_psc_tb;
       if ($isunknown({snap_first, snap_data}))
         fail("unknown value on a snapshot word");
       if (snap_first) begin
+        if (rst_n && reset_high_edges >= 2)
+          credit_headers++;
         if (snap_count != 0 && !snap_partial_stale)
           fail("snapshot record cut short by a header");
         snap_count = 0;
@@ -687,6 +735,7 @@ module becrux_psc_tb;
         for (int w = 0; w < 9; w++)
           record[256*w +: 256] = snap_words[w];
         if (rst_n && reset_high_edges >= 2) begin
+          credit_done_cycle.push_back(cycle);
           count_snapshots += count_enable;
           last_record = record;
           if (expected_records.size() == 0)
@@ -1098,6 +1147,109 @@ module becrux_psc_tb;
                      decompress_writes, restores_run));
   endfunction
 
+  // ==========================================================================
+  // CREDIT_WAIT monitor
+  // ==========================================================================
+
+  function automatic void credit_monitor_reset();
+    credit_issued = 0;
+    credit_headers = 0;
+    credit_done_cycle.delete();
+    credit_done_old = 0;
+    credit_head_valid = 1'b0;
+    credit_candidate_valid = 1'b0;
+    credit_certain = 1'b0;
+    credit_possible = 1'b0;
+    credit_quiet_since = -1;
+    for (int s = 0; s < 64; s++)
+      slot_free_cycle[s] = cycle;
+  endfunction
+
+  // A descriptor leaves the input register in the last cycle of its
+  // in_ready-low run, so a full cycle is known to be a wait cycle only when
+  // in_ready is still low in the next one. Each cycle is judged an edge late.
+  function automatic void credit_monitor_edge();
+    bit due_possible;
+    bit busy_certain;
+    bit slot_idle;
+    bit quiet;
+    bit short_certain;
+    bit short_possible;
+
+    // Cleared through the core reset
+    if (!rst_n || reset_high_edges < 3) begin
+      credit_head_valid = 1'b0;
+      credit_candidate_valid = 1'b0;
+      credit_certain = 1'b0;
+      credit_possible = 1'b0;
+      return;
+    end
+
+    while (credit_done_cycle.size() > 0 && credit_done_cycle[0] + CREDIT_DONE_MARGIN <= cycle) begin
+      void'(credit_done_cycle.pop_front());
+      credit_done_old++;
+    end
+
+    if (credit_head_valid && in_ready === 1'b1) begin
+      // Left in the cycle before
+      if (credit_head_known && credit_head_step && credit_head_due)
+        credit_issued++;
+      credit_head_valid = 1'b0;
+    end else if (credit_candidate_valid) begin
+      // Wait in the cycle before
+      if (credit_candidate_certain) begin
+        credit_certain = 1'b1;
+        credit_certain_cycles++;
+      end
+      if (credit_candidate_possible) begin
+        credit_possible = 1'b1;
+        credit_possible_cycles++;
+      end
+    end
+    credit_candidate_valid = 1'b0;
+
+    if (credit_head_valid && in_ready !== 1'b1) begin
+      due_possible = !credit_head_known || (credit_head_step && credit_head_due);
+      // Earlier gather of the slot still open
+      busy_certain = credit_head_known && credit_head_step && slot_actions[credit_head_slot].size() > 1;
+      slot_idle = credit_head_known && credit_head_step && slot_actions[credit_head_slot].size() == 1 &&
+                  scatter_expect[credit_head_slot] < 0 && cycle >= slot_free_cycle[credit_head_slot] + CREDIT_SLOT_MARGIN;
+      // Nothing issues behind the held descriptor, so once the reference
+      // (two cycles behind) shows no gather entering and no restore, that
+      // stays true until it leaves.
+      if (credit_quiet_since < 0 && cycle >= credit_accept_cycle + 2 && !generator_valid && !decompress_busy &&
+          !decompress_beat_valid)
+        credit_quiet_since = cycle;
+      quiet = credit_quiet_since >= 0 && cycle >= credit_quiet_since + CREDIT_QUIET_MARGIN;
+      short_certain = credit_issued - credit_headers >= CREDIT_RECORDS;
+      short_possible = credit_issued - credit_done_old >= CREDIT_RECORDS;
+      credit_candidate_certain = credit_head_known && credit_head_step && credit_head_due && slot_idle && quiet && short_certain;
+      credit_candidate_possible = due_possible && !busy_certain && short_possible;
+      credit_candidate_valid = 1'b1;
+    end
+  endfunction
+
+  // Descriptor accepted on this edge
+  function automatic void credit_monitor_accept();
+    if (!(rst_n && reset_high_edges >= 3 && in_valid && in_ready === 1'b1))
+      return;
+    credit_head_valid = 1'b1;
+    credit_accept_cycle = cycle;
+    credit_quiet_since = -1;
+    credit_head_slot = int'(in_desc[7:2]);
+    if (in_desc[1:0] != OP_STEP) begin
+      // No credit wait for START, RESTORE or PRIME
+      credit_head_known = 1'b1;
+      credit_head_step = 1'b0;
+      credit_head_due = 1'b0;
+    end else begin
+      // Unknown while an earlier RESTORE waits in the model
+      credit_head_known = pending_model.size() == 0;
+      credit_head_step = model_last_step_active;
+      credit_head_due = model_last_step_due;
+    end
+  endfunction
+
   always @(posedge clk) begin
     if (!rst_n) begin
       if (reset_low_edges == 0) begin
@@ -1118,9 +1270,11 @@ module becrux_psc_tb;
     end
 
     check_reset_outputs();
+    credit_monitor_edge();
     drive_scatter();
     monitor_gather();
     drive_west();
+    credit_monitor_accept();
     monitor_snapshot();
     drive_restore();
     schedule_reference();
@@ -1297,14 +1451,52 @@ module becrux_psc_tb;
     chunk_log2 = value;
   endtask
 
+  // Bit 6 must read 1 after a certain credit wait and 0 when none was
+  // possible before the read answered. Otherwise it is reported as open.
   task automatic check_flags();
-    reg_expect(REG_ERROR, 32'(expected_flags));
+    logic [31:0] rdata;
+    bit error;
+    bit must_set;
+    bit may_set;
+    must_set = credit_certain;
+    ahb_read(REG_ERROR, rdata, error);
+    may_set = credit_certain || credit_possible;
+    if (error) begin
+      fail("ERROR response reading 00c");
+      return;
+    end
+    if ({rdata[31:7], rdata[5:0]} !== {25'd0, expected_flags})
+      fail($sformatf("register 00c reads %h, expected %h (mask ffffffbf)", rdata, 32'(expected_flags)));
+    if (must_set && rdata[FLAG_CREDIT_WAIT] !== 1'b1)
+      fail($sformatf("CREDIT_WAIT (ERROR bit 6) reads %b after a STEP was held only by a missing snapshot credit (%0d such cycles)",
+                     rdata[FLAG_CREDIT_WAIT], credit_certain_cycles));
+    else if (!may_set && rdata[FLAG_CREDIT_WAIT] !== 1'b0)
+      fail($sformatf("CREDIT_WAIT (ERROR bit 6) reads %b with no cycle in which a missing credit can have held a snapshot-due STEP",
+                     rdata[FLAG_CREDIT_WAIT]));
+    else if (!must_set && may_set) begin
+      credit_unpredicted++;
+      note($sformatf("CREDIT_WAIT not predicted at this ERROR check: reads %b; %0d wait cycles of a snapshot-due STEP in which the credit may have been missing, none in which it surely was and nothing else held the STEP",
+                     rdata[FLAG_CREDIT_WAIT], credit_possible_cycles));
+    end
+  endtask
+
+  // A wait during the write may have come after the core performed it, so
+  // it leaves bit 6 possible, not certain.
+  task automatic error_write(input logic [31:0] value);
+    int possible_before;
+    possible_before = credit_possible_cycles;
+    reg_write(REG_ERROR, value);
+    expected_flags = expected_flags & ~value[5:0];
+    if (value[FLAG_CREDIT_WAIT]) begin
+      credit_certain = 1'b0;
+      credit_possible = credit_possible_cycles != possible_before || (credit_head_valid && credit_candidate_valid && credit_candidate_possible);
+    end
   endtask
 
   task automatic clear_flags();
-    reg_write(REG_ERROR, 32'h3F);
+    error_write(32'h7F);
     expected_flags = '0;
-    reg_expect(REG_ERROR, 32'h0);
+    check_flags();
   endtask
 
   task automatic check_counters();
@@ -2212,7 +2404,7 @@ module becrux_psc_tb;
     reg_expect(REG_ERROR, 32'h14);
     reg_write(REG_ERROR, 32'h10);
     reg_expect(REG_ERROR, 32'h04);
-    reg_write(REG_ERROR, 32'hFFFF_FFFF);
+    error_write(32'hFFFF_FFFF);
     expected_flags = '0;
     check_flags();
 
@@ -2447,7 +2639,13 @@ module becrux_psc_tb;
   // A core register write that the master abandons when the fabric reset
   // arrives. The pin falls `offset` hclk cycles after the address phase,
   // from before it to well after it.
-  task automatic write_into_fabric_reset(input logic [11:0] addr, input logic [31:0] wdata, input int offset);
+  // With scramble set, the write data is inverted once the slave is ready
+  // again, so that a core write done later with anything but the raised
+  // payload shows in the result.
+  task automatic write_into_fabric_reset(input logic [11:0] addr, input logic [31:0] wdata, input int offset,
+                                         input bit scramble = 1'b0);
+    bit data_driven;
+    data_driven = 1'b0;
     fork
       begin
         @(ahb_edge);
@@ -2460,11 +2658,20 @@ module becrux_psc_tb;
         ahb_hsel <= 1'b0;
         ahb_htrans <= 2'b00;
         ahb_hwdata <= wdata;
+        data_driven = 1'b1;
       end
       begin
         repeat (offset + 4) @(ahb_edge);
         @(negedge hclk);
         hresetn <= 1'b0;
+        // Held while the slave inserts wait states, as AHB requires
+        if (scramble) begin
+          repeat (2) @(ahb_edge);
+          do
+            @(ahb_edge);
+          while (!(data_driven && seen_hreadyout));
+          ahb_hwdata <= ~wdata;
+        end
       end
     join
 
@@ -2588,6 +2795,319 @@ module becrux_psc_tb;
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Test: credit wait flag
+  // ==========================================================================
+
+  // At CHUNK_LOG2 = 1 a STEP is snapshot-due when the step count before it
+  // is odd. Slots 0 to 7 take the eight credits, slots 8 to 15 are under
+  // test and slot 30 is never started.
+  localparam int CREDIT_BUSY_SLOT = 8;
+  localparam int CREDIT_RESTORE_SLOT = 12;
+  localparam int CREDIT_DUE_SLOT = 13;
+  localparam int CREDIT_MISMATCH_SLOT = 14;
+  localparam int CREDIT_INACTIVE_SLOT = 30;
+
+  // Gathers sent and scatters driven, input register empty
+  task automatic wait_west_drained(input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (west_queue.size() != 0 || west_presenting || pending_model.size() != 0 || expected_gathers.size() != 0 ||
+           scatter_queue.size() != 0 || in_ready !== 1'b1) begin
+      cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("credit_wait: %s did not drain: west %0d model %0d gathers %0d scatters %0d", what,
+                       west_queue.size(), pending_model.size(), expected_gathers.size(), scatter_queue.size()));
+        return;
+      end
+    end
+    cycles(12);
+  endtask
+
+  // Last descriptor at the head
+  task automatic wait_accepted(input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (west_queue.size() != 0 || west_presenting) begin
+      cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("credit_wait: %s was never accepted", what));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_records(input int count, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (expected_records.size() != count) begin
+      cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("credit_wait: %s: %0d records staged, expected %0d", what, expected_records.size(), count));
+        return;
+      end
+    end
+  endtask
+
+  // ERROR against the model, bit 6 against the case
+  task automatic expect_credit_wait(input bit value, input string check);
+    logic [31:0] rdata;
+    bit error;
+    ahb_read(REG_ERROR, rdata, error);
+    if (error) begin
+      fail($sformatf("credit_wait %s: ERROR read answered ERROR", check));
+      return;
+    end
+    if (rdata[FLAG_CREDIT_WAIT] !== value)
+      fail($sformatf("credit_wait %s: ERROR reads %h, CREDIT_WAIT (bit 6) expected %0d", check, rdata, value));
+    if (rdata[5:0] !== expected_flags || rdata[31:7] !== '0)
+      fail($sformatf("credit_wait %s: ERROR reads %h, bits 5:0 expected %h", check, rdata, expected_flags));
+  endtask
+
+  // Monitor against the directed case
+  function automatic void expect_prediction(input bit value, input string check);
+    if (value && !credit_certain)
+      fail($sformatf("bench: credit_wait %s: the CREDIT_WAIT monitor saw no certain credit wait", check));
+    if (!value && (credit_certain || credit_possible))
+      fail($sformatf("bench: credit_wait %s: the CREDIT_WAIT monitor saw a possible credit wait", check));
+  endfunction
+
+  // Eight credits taken with the DMA held. The due STEP of withhold_slot
+  // keeps its scatter back, so that slot stays busy and its record open.
+  task automatic fill_credits(input int withhold_slot);
+    wait_idle(20000);
+    snap_hold = 1'b1;
+    for (int s = 0; s < 8; s++)
+      if (model_step[s][0] == 1'b0)
+        send(OP_STEP, s);
+    wait_west_drained(5000, "steps before the credit fill");
+    if (withhold_slot >= 0)
+      withhold_mask[withhold_slot] = 8'hFF;
+    for (int s = 0; s < 8; s++)
+      send(OP_STEP, s);
+    wait_west_drained(5000, "credit fill");
+    wait_records(withhold_slot >= 0 ? 7 : 8, 2000, "credit fill");
+  endtask
+
+  // Snapshot-due STEP held by the credit alone
+  task automatic hold_due_step(input int slot, input int hold, input string check);
+    int issued_before;
+    if (model_step[slot][0] == 1'b0) begin
+      send(OP_STEP, slot);
+      wait_west_drained(3000, "STEP before the held STEP");
+    end
+    issued_before = gathers_checked;
+    send(OP_STEP, slot);
+    wait_accepted(2000, "snapshot-due STEP");
+    cycles(hold);
+    if (gathers_checked != issued_before || in_ready !== 1'b0)
+      fail($sformatf("credit_wait %s: snapshot-due STEP issued with eight records waiting for the DMA", check));
+  endtask
+
+  // DMA drain
+  task automatic release_dma();
+    snap_hold = 1'b0;
+    wait_idle(20000);
+  endtask
+
+  // Credit wait of 40 cycles, then drained
+  task automatic credit_wait_episode(input string check);
+    fill_credits(-1);
+    hold_due_step(CREDIT_DUE_SLOT, 40, check);
+    release_dma();
+    expect_prediction(1'b1, check);
+  endtask
+
+  task automatic start_credit_slots();
+    set_chunk(1);
+    for (int s = 0; s < 16; s++)
+      send(OP_START, s);
+    wait_idle(5000);
+  endtask
+
+  task automatic set_inactive_flag();
+    send(OP_STEP, CREDIT_INACTIVE_SLOT);
+    wait_idle(3000);
+  endtask
+
+  task automatic set_restore_slot_flag();
+    send_record(page_to_record(random_page(seed ^ 64'h0C3D_0000 ^ 64'(cycle)), 6'd9, 16'd2));
+    send(OP_RESTORE, CREDIT_MISMATCH_SLOT);
+    wait_idle(3000);
+  endtask
+
+  task automatic test_credit_wait();
+    int banks;
+    int issued_before;
+    int performed;
+    int dropped;
+    logic [31:0] rdata;
+    bit error;
+
+    read_params(banks);
+    latency_min = 8;
+    latency_max = 12;
+    start_credit_slots();
+
+    // Due STEPs with credits free
+    for (int s = 0; s < 12; s++)
+      repeat (2) send(OP_STEP, s);
+    wait_idle(10000);
+    expect_credit_wait(1'b0, "no false set: snapshot-due STEPs with credits free");
+
+    // Credits taken, slot 7 busy
+    fill_credits(7);
+    expect_credit_wait(1'b0, "no false set: eight credits taken");
+
+    // STEP not due behind a busy slot
+    issued_before = gathers_checked;
+    send(OP_STEP, 7);
+    wait_accepted(2000, "STEP that is not due");
+    cycles(150);
+    if (gathers_checked != issued_before)
+      fail("credit_wait: STEP issued to a slot that waits for scatter");
+    expect_credit_wait(1'b0, "no false set: STEP that is not due, held by a busy slot, credit missing");
+    expect_prediction(1'b0, "STEP that is not due, held by a busy slot");
+    release_withheld(7);
+    wait_west_drained(3000, "STEP that is not due");
+    wait_records(8, 2000, "busy slot's record");
+    expect_credit_wait(1'b0, "no false set: STEP that is not due, issued with the credit missing");
+
+    // Due STEP behind a busy slot
+    withhold_mask[CREDIT_BUSY_SLOT] = 8'hFF;
+    if (model_step[CREDIT_BUSY_SLOT][0] != 1'b0)
+      fail("bench: credit_wait: busy slot at an odd step count");
+    issued_before = gathers_checked;
+    send(OP_STEP, CREDIT_BUSY_SLOT);
+    wait_west_drained(3000, "STEP that makes slot 8 busy");
+    if (gathers_checked != issued_before + 1)
+      fail("credit_wait: STEP that is not due did not issue with the credit missing");
+    expect_credit_wait(1'b0, "no false set: STEP that is not due, issued with the credit missing");
+    send(OP_STEP, CREDIT_BUSY_SLOT);
+    wait_accepted(2000, "snapshot-due STEP for a busy slot");
+    cycles(150);
+    if (gathers_checked != issued_before + 1)
+      fail("credit_wait: STEP issued to a slot that waits for scatter");
+    expect_credit_wait(1'b0, "no false set: snapshot-due STEP for a busy slot, credit missing");
+    expect_prediction(1'b0, "snapshot-due STEP for a busy slot");
+    // Credits back before the scatter ends
+    snap_hold = 1'b0;
+    wait_records(0, 3000, "DMA drain");
+    cycles(30);
+    release_withheld(CREDIT_BUSY_SLOT);
+    wait_idle(5000);
+    expect_credit_wait(1'b0, "no false set: snapshot-due STEP for a busy slot, credit missing");
+
+    // RESTORE waiting for a record
+    fill_credits(-1);
+    send(OP_RESTORE, CREDIT_RESTORE_SLOT);
+    wait_accepted(2000, "RESTORE");
+    cycles(150);
+    expect_credit_wait(1'b0, "no false set: RESTORE waiting for a record, credit missing");
+    expect_prediction(1'b0, "RESTORE waiting for a record");
+    send_record(page_to_record(random_page(seed ^ 64'h0C3C_0000), 6'(CREDIT_RESTORE_SLOT), 16'd40));
+    wait_west_drained(3000, "RESTORE");
+    expect_credit_wait(1'b0, "no false set: RESTORE waiting for a record, credit missing");
+
+    // Set by the credit alone
+    hold_due_step(CREDIT_DUE_SLOT, 60, "set");
+    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
+    expect_prediction(1'b1, "set");
+    cycles(20);
+    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
+
+    // Set over clear
+    error_write(32'h40);
+    expect_credit_wait(1'b1, "set over clear: clear written while the credit wait went on");
+    error_write(32'h7F);
+    cycles(40);
+    expect_credit_wait(1'b1, "set over clear: clear written while the credit wait went on");
+    release_dma();
+    expect_credit_wait(1'b1, "set: CREDIT_WAIT not sticky after the wait ended");
+
+    // Clear by bit 6 only
+    set_inactive_flag();
+    error_write(32'h37);
+    expect_credit_wait(1'b1, "clear: writes of 1 to bits 0 to 5 cleared CREDIT_WAIT");
+    error_write(32'h00);
+    expect_credit_wait(1'b1, "clear: a write of 0 to bit 6 cleared CREDIT_WAIT");
+    error_write(32'hFFFF_FFBF);
+    expect_credit_wait(1'b1, "clear: a write of 0 to bit 6 cleared CREDIT_WAIT");
+    set_inactive_flag();
+    error_write(32'h40);
+    expect_credit_wait(1'b0, "clear: a write of 1 to bit 6 left CREDIT_WAIT set");
+    error_write(32'h08);
+    expect_credit_wait(1'b0, "clear: a write of 1 to bit 6 left CREDIT_WAIT set");
+    check_flags();
+
+    // Core reset
+    credit_wait_episode("set before the core reset");
+    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
+    core_reset_pulse(CORE_RESET_CYCLES);
+    repeat (5) @(ahb_edge);
+    expect_credit_wait(1'b0, "core reset: CREDIT_WAIT survived a core reset");
+    start_credit_slots();
+    expect_credit_wait(1'b0, "core reset: CREDIT_WAIT survived a core reset");
+
+    // Fabric reset
+    credit_wait_episode("set before the fabric reset");
+    expect_credit_wait(1'b1, "set: snapshot-due STEP held only by a missing credit");
+    fabric_reset_pulse(FABRIC_RESET_CYCLES);
+    repeat (4) @(ahb_edge);
+    reg_expect(REG_ID, ID_VALUE);
+    expect_credit_wait(1'b1, "fabric reset: CREDIT_WAIT cleared by a fabric reset");
+
+    // Clear cut by a fabric reset. Offsets up to 3, where the reset meets
+    // the request, take both payloads (bits 6 and 3, and bit 5 alone).
+    performed = 0;
+    dropped = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      logic [31:0] value;
+      logic [31:0] previous;
+      int offset;
+      offset = trial < 16 ? trial / 2 - 4 : trial - 12;
+      value = trial % 2 == 0 ? 32'h48 : 32'h20;
+      if (!credit_certain)
+        credit_wait_episode("set before a clear cut by the fabric reset");
+      if (!expected_flags[FLAG_INACTIVE])
+        set_inactive_flag();
+      if (!expected_flags[FLAG_RESTORE_SLOT])
+        set_restore_slot_flag();
+      previous = {25'd0, 1'b1, expected_flags};
+      expect_credit_wait(1'b1, "set before a clear cut by the fabric reset");
+      cycles(int'($urandom % 7));
+      write_into_fabric_reset(REG_ERROR, value, offset, 1'b1);
+      first_reads_after_fabric_reset();
+      ahb_read(REG_ERROR, rdata, error);
+      if (error)
+        fail("credit_wait clear racing a fabric reset: ERROR read answered ERROR");
+      else if (rdata === (previous & ~value))
+        performed++;
+      else if (rdata === previous)
+        dropped++;
+      else
+        fail($sformatf("credit_wait clear racing a fabric reset: ERROR reads %h after a write of %h cut by the fabric reset %0d hclk cycles in (before %h)",
+                       rdata, value, offset, previous));
+      expected_flags = rdata[5:0];
+      if (rdata[FLAG_CREDIT_WAIT] !== 1'b1) begin
+        credit_certain = 1'b0;
+        credit_possible = 1'b0;
+      end
+      cycles(100);
+      expect_credit_wait(rdata[FLAG_CREDIT_WAIT], "clear racing a fabric reset: ERROR changed after the write");
+    end
+    note($sformatf("credit_wait: clears cut by the fabric reset done %0d times, dropped %0d times", performed, dropped));
+    if (performed == 0 || dropped == 0)
+      fail("credit_wait clear racing a fabric reset: sweep never reached both outcomes");
+
+    error_write(32'h7F);
+    check_flags();
+    check_counters();
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -2617,6 +3137,7 @@ module becrux_psc_tb;
       "reset_core":   test_reset_core();
       "reset_fabric": test_reset_fabric();
       "reset_both":   test_reset_both();
+      "credit_wait":  test_credit_wait();
       default:        fail($sformatf("no test named %s", test_name));
     endcase
 
@@ -2626,6 +3147,8 @@ module becrux_psc_tb;
       fail("partial snapshot record left at the end");
     note($sformatf("%0d gathers and %0d snapshot records checked, %0d restore words sent", gathers_checked,
                    records_checked, restore_words_accepted));
+    note($sformatf("CREDIT_WAIT: %0d wait cycles surely held by the credit alone, %0d possibly; %0d ERROR checks with bit 6 not predicted",
+                   credit_certain_cycles, credit_possible_cycles, credit_unpredicted));
     if (failures == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/becrux_psc_tb_pkg.sv b/tb/becrux_psc_tb_pkg.sv
index 749c26d..bb3f583 100644
--- a/tb/becrux_psc_tb_pkg.sv
+++ b/tb/becrux_psc_tb_pkg.sv
@@ -25,6 +25,7 @@ package becrux_psc_tb_pkg;
   localparam int FLAG_INACTIVE = 3;
   localparam int FLAG_RESTORE_FRAME = 4;
   localparam int FLAG_RESTORE_SLOT = 5;
+  localparam int FLAG_CREDIT_WAIT = 6;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CONTROL = 12'h004;
@@ -38,7 +39,8 @@ package becrux_psc_tb_pkg;
   localparam logic [11:0] REG_SLOT_STATUS = 12'h024;
   localparam logic [11:0] REG_PARAMS = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_4302;
+  // Release 1.2
+  localparam logic [31:0] ID_VALUE = 32'h5053_4303;
 
   typedef logic [4095:0] page_t;
   typedef logic [2303:0] record_t;
