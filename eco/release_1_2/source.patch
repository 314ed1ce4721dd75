diff --git a/model/README.rst b/model/README.rst
index 01e37a5..c455b83 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,7 +6,8 @@ specification alone. It takes request words one at a time, in the order in which
 them, and returns each result as it is produced, so results come out in request order. It keeps the table as
 8,192 slots with occupied bit, fingerprint and locator, and applies each rule of the specification at the
 moment its request is accepted. There is no notion of cycles, so latency, rate, stalls, the clear sweep timing
-and the droop alarm timing are outside the model.
+and the droop alarm timing are outside the model, and events that the specification orders by clock edge are
+applied in the order of the calls.
 
 The model covers the following:
 
@@ -17,11 +18,20 @@ The model covers the following:
 - malformed lookups, which return status error with their own tag and a zero locator
 - the register map with its OKAY, SLVERR and DECERR responses, byte strobes, the probe limit, seed changes
   through ``SEED_LO`` and ``SEED_HI``, and the counters
+- ``STATUS.alarm_seen`` and ``STATUS.overflow_seen``, each cleared by a ``STATUS`` write with its bit set in
+  byte 0, ``alarm_seen`` only while the alarm level is low
 - core reset, which empties the table and returns every register and counter to its reset value
 
 Counters are updated when a result is produced rather than when it is transferred, which gives the same
-values once every result has left the result port. ``STATUS`` reads as it would after the clear sweep and
-the expansion have finished, and ``SENSOR_CODE`` is not modelled.
+values once every result has left the result port. ``STATUS.overflow_seen`` is set at the same moment, so a
+clear that the hardware performs on the edge of the set (where the set wins) or between the result's
+production and its transfer is outside the model. Such timing is judged by the testbench.
+
+The synchronized alarm is given by ``alarm_start()`` and ``alarm_end()``. The start of an alarm sets
+``alarm_seen`` and counts in ``ALARM_COUNT``, and while the alarm is on, ``STATUS`` reads with ``alarm_level``
+set and ``ready`` clear, and a write of bit 4 leaves ``alarm_seen`` set. ``alarm()`` is a whole alarm, a
+start followed by its end. A core reset leaves the alarm level as it is. ``STATUS`` reads as it would after
+the clear sweep and the expansion have finished, and ``SENSOR_CODE`` is not modelled.
 
 Where the specification leaves a choice, the model takes the following reading. A beat 1 or beat 2 with a
 nonzero reserved field is offending even when its row and order would continue the row write in progress,
@@ -34,7 +44,9 @@ Self-test
 ``python3 model/clutha_model.py --self-test`` checks the three worked hash examples of the specification
 (Lookup, Hash) and the first matrix row of the reset seed, then a set of hand-worked requests: a hit and a miss,
 a run across a row boundary with probe limits 1 and 2, a run across slot 8,191, a malformed lookup, the
-abandoned row write of the Row writes section, six kinds of offending beat, and the register responses. It
+abandoned row write of the Row writes section, six kinds of offending beat, the register responses, the
+setting and clearing of ``overflow_seen`` (a write without byte 0's strobe and a write of bit 4 leave it set,
+a core reset clears it), and a bit 4 clear during an alarm, which leaves ``alarm_seen`` set, and after it. It
 prints ``self-test passed`` and exits with 0, or prints each failing check and exits with 1.
 
 Test cases
diff --git a/model/clutha_model.py b/model/clutha_model.py
index 718d97a..06a8808 100755
--- a/model/clutha_model.py
+++ b/model/clutha_model.py
@@ -131,6 +131,7 @@ def decode_result(word):
 
 class CluthaModel:
     def __init__(self):
+        self.alarm_level = False
         self.core_reset()
 
     def core_reset(self):
@@ -144,6 +145,7 @@ class CluthaModel:
         self.seed_hi = RESET_SEED >> 32
         self.seed = RESET_SEED
         self.alarm_seen = False
+        self.overflow_seen = False
         self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)
 
     def count(self, name):
@@ -175,6 +177,8 @@ class CluthaModel:
             slot, fingerprint = start_slot_and_fingerprint(word & MASK64, self.seed)
             status, locator, _ = self.probe_run(slot, fingerprint, self.probe_limit)
         self.count(STATUS_COUNTERS[status])
+        if status == STATUS_OVERFLOW:
+            self.overflow_seen = True
         return result_word(status, tag, locator)
 
     def probe_run(self, start_slot, fingerprint, limit):
@@ -216,9 +220,19 @@ class CluthaModel:
             self.locator[slot] = locators[k]
         self.count("row")
 
+    # The alarm level is the synchronized alarm, which a core reset leaves as it is.
+    def alarm_start(self):
+        if not self.alarm_level:
+            self.alarm_seen = True
+            self.count("alarm")
+        self.alarm_level = True
+
+    def alarm_end(self):
+        self.alarm_level = False
+
     def alarm(self):
-        self.alarm_seen = True
-        self.count("alarm")
+        self.alarm_start()
+        self.alarm_end()
 
     # registers
 
@@ -227,8 +241,9 @@ class CluthaModel:
         if address == ADDRESS_ID:
             return BLOCK_ID, OKAY
         if address == ADDRESS_STATUS:
-            # quiescent view: sweep and expansion done, alarm low
-            return 0x1 | (int(self.alarm_seen) << 4), OKAY
+            # sweep and expansion done
+            return (int(not self.alarm_level) | (int(self.alarm_level) << 3) | (int(self.alarm_seen) << 4)
+                    | (int(self.overflow_seen) << 5)), OKAY
         if address == ADDRESS_PROBE_LIMIT:
             return self.probe_limit, OKAY
         if address == ADDRESS_SENSOR_CONFIG:
@@ -259,8 +274,13 @@ class CluthaModel:
             merged |= source & (0xFF << (8 * byte))
 
         if address == ADDRESS_STATUS:
-            if (merged >> 4) & 1:
+            # Bits 4 and 5 clear on a written one, so a byte without its strobe writes nothing rather than
+            # the value that was read.
+            written = data if strobe & 1 else 0
+            if (written >> 4) & 1 and not self.alarm_level:
                 self.alarm_seen = False
+            if (written >> 5) & 1:
+                self.overflow_seen = False
         elif address == ADDRESS_PROBE_LIMIT:
             limit = merged & 0x1F
             if not 1 <= limit <= 16:
@@ -375,6 +395,42 @@ def self_test():
     model.write_register(ADDRESS_SEED_LO, 0)
     check("zero seed", model.write_register(ADDRESS_SEED_HI, 0), SLVERR)
     check("seed kept", model.seed, RESET_SEED)
+    check("status after reset", model.read_register(ADDRESS_STATUS), (0x01, OKAY))
+
+    # overflow_seen
+    model = CluthaModel()
+    model.run(row_write_words(1781, row_1781) + row_write_words(1782, row_1782))
+    model.write_register(ADDRESS_PROBE_LIMIT, 1)
+    model.run([lookup_word(MASK64, 0x33)])
+    check("overflow seen", model.read_register(ADDRESS_STATUS), (0x21, OKAY))
+    check("status write without byte 0", model.write_register(ADDRESS_STATUS, 0x20, strobe=0xE), OKAY)
+    check("overflow kept", model.read_register(ADDRESS_STATUS), (0x21, OKAY))
+    model.write_register(ADDRESS_STATUS, 0x10)
+    check("bit 4 leaves overflow", model.read_register(ADDRESS_STATUS), (0x21, OKAY))
+    model.write_register(ADDRESS_STATUS, 0x20)
+    check("overflow cleared", model.read_register(ADDRESS_STATUS), (0x01, OKAY))
+    model.write_register(ADDRESS_PROBE_LIMIT, 2)
+    model.run([lookup_word(MASK64, 0x34)])
+    check("hit leaves overflow clear", model.read_register(ADDRESS_STATUS), (0x01, OKAY))
+    model.write_register(ADDRESS_PROBE_LIMIT, 1)
+    model.run([lookup_word(MASK64, 0x35)])
+    model.core_reset()
+    check("reset clears overflow", model.read_register(ADDRESS_STATUS), (0x01, OKAY))
+
+    # alarm_seen, cleared only while the alarm level is low
+    model = CluthaModel()
+    model.alarm_start()
+    check("alarm status", model.read_register(ADDRESS_STATUS), (0x18, OKAY))
+    check("clear during the alarm", model.write_register(ADDRESS_STATUS, 0x10), OKAY)
+    check("alarm seen kept", model.read_register(ADDRESS_STATUS), (0x18, OKAY))
+    model.alarm_start()
+    check("one alarm counted", model.counters["alarm"], 1)
+    model.alarm_end()
+    check("alarm over", model.read_register(ADDRESS_STATUS), (0x11, OKAY))
+    model.write_register(ADDRESS_STATUS, 0x10)
+    check("alarm seen cleared", model.read_register(ADDRESS_STATUS), (0x01, OKAY))
+    model.alarm()
+    check("short alarm", (model.read_register(ADDRESS_STATUS), model.counters["alarm"]), ((0x11, OKAY), 2))
 
     for line in failures:
         print("FAIL", line)
diff --git a/rtl/control_registers.v b/rtl/control_registers.v
index eef1097..961e57a 100644
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -61,6 +61,7 @@ module control_registers (
     reg        seed_load_q;
     reg        alarm_seen_q;
     reg        alarm_previous_q;
+    reg        overflow_seen_q;
 
     reg [31:0] lookup_count_q;
     reg [31:0] hit_count_q;
@@ -105,6 +106,7 @@ module control_registers (
     wire probe_limit_legal = (probe_limit_merged != 5'd0) && (probe_limit_merged <= 5'd16);
     wire seed_legal = (seed_high_merged != 32'b0) || (seed_low_staged_q != 32'b0);
     wire clear_alarm_seen = access_strobe[0] & access_write_data[4];
+    wire clear_overflow_seen = access_strobe[0] & access_write_data[5];
 
     // address decode
     wire address_mapped = (access_address[9:4] == 6'b0) && (access_address[3:0] != 4'd7);
@@ -164,10 +166,20 @@ module control_registers (
             alarm_seen_q <= 1'b0;
         else if (alarm_rise)
             alarm_seen_q <= 1'b1;
-        else if (write_status & clear_alarm_seen)
+        else if (write_status & clear_alarm_seen & ~alarm_level)
             alarm_seen_q <= 1'b0;
     end
 
+    // overflow status: set on the edge at which OVERFLOW_COUNT counts, and a clear on that edge loses
+    always @(posedge clk) begin
+        if (!reset_n)
+            overflow_seen_q <= 1'b0;
+        else if (transfer_valid & transfer_status[2])
+            overflow_seen_q <= 1'b1;
+        else if (write_status & clear_overflow_seen)
+            overflow_seen_q <= 1'b0;
+    end
+
     // event counters
     always @(posedge clk) begin
         if (!reset_n) begin
@@ -202,7 +214,7 @@ module control_registers (
     // read multiplexer
     wire engine_ready = ~sweep_busy & ~hash_busy & ~alarm_level;
 
-    assign status_value = {27'b0, alarm_seen_q, alarm_level, hash_busy, sweep_busy, engine_ready};
+    assign status_value = {26'b0, overflow_seen_q, alarm_seen_q, alarm_level, hash_busy, sweep_busy, engine_ready};
 
     reg [31:0] read_value;
 
diff --git a/tb/bench.mk b/tb/bench.mk
index 42454cb..6ed254d 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -95,6 +95,44 @@ $(PROPERTIES_DIR)/broken_%.result: $(BUILD_DIR)/properties.stamp FORCE
 	    echo "properties-test: the copy that breaks $* did not fire it (fired:$${fired:- none}, run $$verdict)" > $@; \
 	  fi
 
+# Each broken copy of the STATUS bits of release 1.2 must fail the run that tests them, with the message of
+# that test. The early set reads the reorder buffer's unregistered transfer through a hierarchical name, which
+# Verilator takes, so the break stays within one file.
+#   alarm_unguarded      a write of bit 4 clears alarm_seen while the synchronized alarm is high (release 1.1)
+#   overflow_clear_wins  a clear of overflow_seen on the edge of its set wins
+#   overflow_early       overflow_seen is set on the edge of the result's transfer, one edge early
+#   overflow_never       overflow_seen is never set
+STATUS_BREAK_alarm_unguarded := control_registers.v|s/write_status & clear_alarm_seen & ~alarm_level/write_status \& clear_alarm_seen/|+test=alarm|after a clear during the alarm:
+STATUS_BREAK_overflow_clear_wins := control_registers.v|s/else if (transfer_valid & transfer_status\[2\])/else if (transfer_valid \& transfer_status[2] \& ~(write_status \& clear_overflow_seen))/|+test=registers|clear on the set edge
+STATUS_BREAK_overflow_early := control_registers.v|s/else if (transfer_valid & transfer_status\[2\])/else if (clutha_hle.u_reorder.transfer \& clutha_hle.u_reorder.res_data[42])/|+test=registers|clear on the set edge
+STATUS_BREAK_overflow_never := control_registers.v|s/overflow_seen_q <= 1'"'"'b1;/overflow_seen_q <= 1'"'"'b0;/|+test=registers|after an overflow result:
+STATUS_BREAKS := alarm_unguarded overflow_clear_wins overflow_early overflow_never
+
+.PHONY: status-test
+status-test: $(addprefix $(PROPERTIES_DIR)/status_,$(addsuffix .result,$(STATUS_BREAKS)))
+	@cat $^
+	@! grep -q -v ' as it must: ' $^ || { echo "status-test: FAIL"; exit 1; }
+	@echo "status-test: PASS, each broken copy fails the run that tests it"
+
+$(PROPERTIES_DIR)/status_%.result: $(BUILD_DIR)/properties.stamp FORCE
+	@rm -f $@
+	@mkdir -p $(PROPERTIES_DIR)/status_$*/source
+	@cp $(BENCH_RTL) $(PROPERTIES_DIR)/status_$*/source/
+	@file=$$(echo '$(STATUS_BREAK_$*)' | cut -d'|' -f1); edit=$$(echo '$(STATUS_BREAK_$*)' | cut -d'|' -f2); \
+	  sed -i "$$edit" $(PROPERTIES_DIR)/status_$*/source/$$file; \
+	  ! cmp -s $(PROPERTIES_DIR)/status_$*/source/$$file rtl/$$file \
+	  || { echo "status-test: FAIL, the break of $* did not apply to $$file"; exit 1; }
+	@echo "status-test: building the copy that breaks $*"
+	$(call build_bench,$(PROPERTIES_DIR)/status_$*/rtl,$(addprefix $(PROPERTIES_DIR)/status_$*/source/,$(notdir $(BENCH_RTL))))
+	@plusargs=$$(echo '$(STATUS_BREAK_$*)' | cut -d'|' -f3); message=$$(echo '$(STATUS_BREAK_$*)' | cut -d'|' -f4); \
+	  log=$(PROPERTIES_DIR)/status_$*/run.log; \
+	  $(call run_bench,$(PROPERTIES_DIR)/status_$*/rtl/bench,$$log,$$plusargs); \
+	  if [ $$verdict = FAIL ] && grep -q -F "$$message" $$log; then \
+	    echo "status-test: the copy that breaks $* fails $$plusargs as it must: $$(grep -m1 -F "$$message" $$log)" > $@; \
+	  else \
+	    echo "status-test: the copy that breaks $* did not fail $$plusargs on '$$message' (run $$verdict)" > $@; \
+	  fi
+
 # The proof runs on the design with the cut points and assumptions of formal/window_properties.sby. The
 # reach and broken tasks are its own checks: entry 8 must be taken within the bound, and a free list that
 # takes any value must break entries_in_use. The bounded run is no proof, and a proof that does not end
diff --git a/tb/clutha_hle_tb.sv b/tb/clutha_hle_tb.sv
index b2e7985..891e56c 100644
--- a/tb/clutha_hle_tb.sv
+++ b/tb/clutha_hle_tb.sv
@@ -144,15 +144,21 @@ module clutha_hle_tb;
     logic [31:0] register_seed_lo;
     logic [31:0] register_seed_hi;
     bit alarm_seen;
+    bit alarm_seen_open;
     int unsigned alarm_count;
-    bit alarm_level_expected;
+    int overflow_set_edges [$];
+    int overflow_clear_edges [$];
+    int overflow_last_set_edge;
 
     function automatic void registers_reset();
         register_sensor_config = '0;
         register_seed_lo = RESET_SEED[31:0];
         register_seed_hi = RESET_SEED[63:32];
         alarm_seen = 0;
+        alarm_seen_open = 0;
         alarm_count = 0;
+        overflow_set_edges.delete();
+        overflow_clear_edges.delete();
     endfunction
 
     // request source
@@ -261,6 +267,7 @@ module clutha_hle_tb;
     int rate_last_edge;
 
     bit alarm_armed;
+    bit alarm_started;
     int alarm_rise_cycle;
     int alarm_fall_cycle;
     int alarm_stop_edge;
@@ -336,6 +343,11 @@ module clutha_hle_tb;
                     fail($sformatf("result %011h, expected %011h (lookup accepted at edge %0d)",
                                    res_data, expected[0].result, expected[0].accept_edge));
                 model.count_result(expected[0].result);
+                // overflow_seen is set on the edge after the transfer
+                if (expected[0].result[43:40] == STATUS_OVERFLOW) begin
+                    overflow_last_set_edge = next_edge + 1;
+                    overflow_set_edges.push_back(overflow_last_set_edge);
+                end
                 void'(expected.pop_front());
             end
             if (case_active) begin
@@ -499,6 +511,23 @@ module clutha_hle_tb;
         end
     end
 
+    // perform edges of register accesses
+    // The AXI outputs change on axi_clk edges, so each is sampled after every clk edge here to name its rising
+    // edge exactly. The core performs an access one clk period before its response rises.
+    int write_perform_edge;
+    int read_perform_edge;
+    bit bvalid_sampled;
+    bit rvalid_sampled;
+
+    always @(negedge clk) begin : perform_monitor
+        if (s_axi_bvalid === 1'b1 && !bvalid_sampled)
+            write_perform_edge = cycle - 1;
+        if (s_axi_rvalid === 1'b1 && !rvalid_sampled)
+            read_perform_edge = cycle - 1;
+        bvalid_sampled = (s_axi_bvalid === 1'b1);
+        rvalid_sampled = (s_axi_rvalid === 1'b1);
+    end
+
     // axi master
     bit axi_abort;
 
@@ -692,15 +721,61 @@ module clutha_hle_tb;
         return DECERR;
     endfunction
 
-    function automatic logic [31:0] status_expected();
-        return {27'd0, alarm_seen, alarm_level_expected, 2'b00, !alarm_level_expected};
+    // The synchronized alarm as sampled at a clk edge, from the alarm input and req_ready. It is high from the
+    // edge after req_ready falls until the alarm input falls, and low up to the edge after the alarm rises and
+    // from the edge at which req_ready rises again. The ports leave the edges between open. Verilator has two
+    // states, so open is a value of its own rather than x.
+    localparam int LEVEL_OPEN = 2;
+
+    function automatic int alarm_level_at(input int sample_edge);
+        if (!alarm_started || sample_edge <= alarm_rise_cycle + 1)
+            return 0;
+        if (alarm_resumed && sample_edge >= alarm_resume_edge)
+            return 0;
+        if (alarm_stopped && sample_edge > alarm_stop_edge
+                && (sensor_stimulus::alarm === 1'b1 || sample_edge <= alarm_fall_cycle))
+            return 1;
+        return LEVEL_OPEN;
     endfunction
 
-    // expected value of an idle engine; sensor code is judged by its own test
-    function automatic logic [31:0] register_expected(input logic [11:0] address);
+    // overflow_seen as sampled at a clk edge
+    function automatic bit overflow_seen_at(input int sample_edge);
+        int set_edge;
+        int clear_edge;
+        set_edge = -1;
+        clear_edge = -1;
+        foreach (overflow_set_edges[i])
+            if (overflow_set_edges[i] < sample_edge && overflow_set_edges[i] > set_edge)
+                set_edge = overflow_set_edges[i];
+        foreach (overflow_clear_edges[i])
+            if (overflow_clear_edges[i] < sample_edge && overflow_clear_edges[i] > clear_edge)
+                clear_edge = overflow_clear_edges[i];
+        // a set on the edge of a clear wins
+        return set_edge >= 0 && set_edge >= clear_edge;
+    endfunction
+
+    // STATUS of an idle engine read at a perform edge, with the bits that the ports leave open cleared in known
+    function automatic logic [31:0] status_expected(input int sample_edge, output logic [31:0] known);
+        int level;
+        level = alarm_level_at(sample_edge);
+        known = '1;
+        if (level == LEVEL_OPEN) begin
+            known[0] = 0;
+            known[3] = 0;
+        end
+        if (alarm_seen_open || (alarm_started && sample_edge > alarm_rise_cycle + 1
+                                && !(alarm_stopped && sample_edge > alarm_stop_edge)))
+            known[4] = 0;
+        return {26'd0, overflow_seen_at(sample_edge), alarm_seen, level == 1, 2'b00, level == 0};
+    endfunction
+
+    // expected value of an idle engine, read at a perform edge; sensor code is judged by its own test
+    function automatic logic [31:0] register_expected(input logic [11:0] address, input int sample_edge,
+                                                      output logic [31:0] known);
+        known = '1;
         case (address[11:2])
             10'h000: return ID_VALUE;
-            10'h001: return status_expected();
+            10'h001: return status_expected(sample_edge, known);
             10'h002: return 32'(model.probe_limit);
             10'h003: return {20'd0, register_sensor_config[11:0]};
             10'h004: return {13'd0, sensor_stimulus::code ^ {7'd0, register_sensor_config[11:0]}};
@@ -722,10 +797,21 @@ module clutha_hle_tb;
     function automatic logic [1:0] register_apply_write(input logic [11:0] address, input logic [31:0] data,
                                                         input logic [3:0] strobe);
         logic [31:0] value;
+        int level;
         case (address[11:2])
             10'h001: begin
-                if (strobe[0] && data[4])
-                    alarm_seen = 0;
+                // a clear performed before the latest alarm's rise is undone by it
+                if (strobe[0] && data[4] && !(alarm_started && write_perform_edge <= alarm_rise_cycle + 1)) begin
+                    level = alarm_level_at(write_perform_edge);
+                    if (level == 0) begin
+                        alarm_seen = 0;
+                        alarm_seen_open = 0;
+                    end
+                    else if (level == LEVEL_OPEN && alarm_seen)
+                        alarm_seen_open = 1;
+                end
+                if (strobe[0] && data[5])
+                    overflow_clear_edges.push_back(write_perform_edge);
                 return OKAY;
             end
             10'h002: begin
@@ -778,21 +864,39 @@ module clutha_hle_tb;
         axi_read(address, data, response, completed);
     endtask
 
+    logic [31:0] checked_data;
+
     task automatic register_check(input logic [11:0] address, input int response_delay = 0);
         logic [31:0] data;
         logic [1:0] response;
         logic [1:0] response_expected;
         logic [31:0] value_expected;
+        logic [31:0] known;
         bit completed;
+        checked_data = '0;
         axi_read(address, data, response, completed, response_delay);
         if (!completed)
             return;
+        checked_data = data;
         response_expected = map_response_read(address);
-        value_expected = register_expected(address);
+        value_expected = register_expected(address, read_perform_edge, known);
         if (response !== response_expected)
             fail($sformatf("read of %03h answered %0d, expected %0d", address, response, response_expected));
-        else if (response_expected == OKAY && data !== value_expected)
-            fail($sformatf("read of %03h gave %08h, expected %08h", address, data, value_expected));
+        else if (response_expected == OKAY && ((data ^ value_expected) & known) !== 32'd0)
+            fail($sformatf("read of %03h at edge %0d gave %08h, expected %08h", address, read_perform_edge, data,
+                           value_expected & known));
+
+        // an alarm_seen that the ports left open follows the read
+        if (address[11:2] == 10'h001 && alarm_seen_open) begin
+            alarm_seen = data[4];
+            alarm_seen_open = 0;
+        end
+    endtask
+
+    task automatic status_bit_check(input string what, input int index, input bit value);
+        if (checked_data[index] !== value)
+            fail($sformatf("%s: STATUS read %08h at edge %0d, bit %0d must be %0d", what, checked_data,
+                           read_perform_edge, index, value));
     endtask
 
     task automatic check_counters();
@@ -1173,8 +1277,10 @@ module clutha_hle_tb;
         alarm_stopped = 0;
         alarm_resumed = 0;
         alarm_armed = 1;
+        alarm_started = 1;
         sensor_stimulus::alarm = 1;
         alarm_seen = 1;
+        alarm_seen_open = 0;
         alarm_count++;
         #(width);
         sensor_stimulus::alarm = 0;
@@ -1252,7 +1358,7 @@ module clutha_hle_tb;
         wait_idle();
         register_check(ADDRESS_ALARM_COUNT);
 
-        // a long alarm seen in STATUS
+        // a long alarm seen in STATUS, where a clear of alarm_seen must leave it set
         send_mixed_lookups(8, keys);
         wait_cycles(2);
         @(posedge clk);
@@ -1261,13 +1367,20 @@ module clutha_hle_tb;
         alarm_stopped = 0;
         alarm_resumed = 0;
         alarm_armed = 1;
+        alarm_started = 1;
         sensor_stimulus::alarm = 1;
         alarm_seen = 1;
+        alarm_seen_open = 0;
         alarm_count++;
         wait_cycles(6);
-        alarm_level_expected = 1;
         register_check(ADDRESS_STATUS);
-        alarm_level_expected = 0;
+        status_bit_check("during the alarm", 3, 1);
+        register_write(ADDRESS_STATUS, 32'h0000_0010);
+        if (alarm_level_at(write_perform_edge) != 1)
+            fail($sformatf("clear performed at edge %0d, not inside the alarm (req_ready fell at edge %0d)",
+                           write_perform_edge, alarm_stop_edge));
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after a clear during the alarm", 4, 1);
         @(posedge clk);
         #(0.6 * period_ns);
         sensor_stimulus::alarm = 0;
@@ -1275,8 +1388,17 @@ module clutha_hle_tb;
         alarm_judge();
         wait_idle();
         register_check(ADDRESS_STATUS);
+        status_bit_check("after the alarm", 4, 1);
         register_check(ADDRESS_ALARM_COUNT);
 
+        // once the level has fallen the clear takes
+        register_write(ADDRESS_STATUS, 32'h0000_0010);
+        if (alarm_level_at(write_perform_edge) != 0)
+            fail($sformatf("clear performed at edge %0d, before the alarm's level fell (req_ready rose at edge %0d)",
+                           write_perform_edge, alarm_resume_edge));
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after a clear once the alarm is over", 4, 0);
+
         $display("FIGURE alarm_stop_cycles %0d", alarm_stop_worst);
     endtask
 
@@ -2208,6 +2330,57 @@ module clutha_hle_tb;
         sensor_stimulus::code = saved_code;
     endtask
 
+    // A clear performed on the edge at which overflow_seen is set must lose. Each trial sends the lookup one clk
+    // period later against a write that starts on a fixed axi_clk edge, so the clear's perform edge walks
+    // across the set edge.
+    localparam int CLEAR_LEAD = 6;
+    localparam int CLEAR_TRIALS = 12;
+
+    task automatic overflow_clear_sweep(input logic [63:0] digest);
+        int set_edge;
+        int perform_edge;
+        int on_set_edge;
+        int after_set_edge;
+
+        on_set_edge = 0;
+        after_set_edge = 0;
+        for (int offset = 0; offset < CLEAR_TRIALS; offset++) begin
+            register_write(ADDRESS_STATUS, 32'h0000_0020);
+            wait_cycles(2);
+            @(posedge axi_clk);
+            fork
+                begin
+                    repeat (offset) @(posedge clk);
+                    send_lookup(digest);
+                end
+                begin
+                    repeat (CLEAR_LEAD) @(posedge axi_clk);
+                    register_write(ADDRESS_STATUS, 32'h0000_0020);
+                end
+            join
+            perform_edge = write_perform_edge;
+            wait_idle();
+            set_edge = overflow_last_set_edge;
+            register_check(ADDRESS_STATUS);
+            if (set_edge == perform_edge) begin
+                on_set_edge++;
+                status_bit_check($sformatf("clear on the set edge %0d", set_edge), 5, 1);
+            end
+            else if (perform_edge > set_edge) begin
+                after_set_edge++;
+                status_bit_check($sformatf("clear at edge %0d after the set edge %0d", perform_edge, set_edge), 5, 0);
+            end
+            else
+                status_bit_check($sformatf("clear at edge %0d before the set edge %0d", perform_edge, set_edge), 5, 1);
+        end
+        $display("overflow_seen clears: %0d of %0d trials on the set edge, %0d after it", on_set_edge, CLEAR_TRIALS,
+                 after_set_edge);
+        if (on_set_edge == 0)
+            fail("no clear of overflow_seen was performed on its set edge");
+        if (after_set_edge == 0)
+            fail("no clear of overflow_seen was performed after its set edge");
+    endtask
+
     task automatic test_registers();
         logic [31:0] data;
         logic [1:0] response;
@@ -2216,6 +2389,7 @@ module clutha_hle_tb;
         logic [12:0] slot;
         logic [14:0] fingerprint;
         logic [63:0] old_digest;
+        logic [63:0] overflow_digest;
 
         // reset values, STATUS during the sweep first
         while (axi_clk !== 1'b1)
@@ -2349,15 +2523,46 @@ module clutha_hle_tb;
         send_mixed_lookups(8, keys);
         wait_idle();
 
-        // STATUS write clears only alarm_seen
+        // a bit 4 clear leaves overflow_seen, which the overflows at limits 8 and 9 set
         register_write(ADDRESS_STATUS, 32'h0000_0010, 4'b0001, 1);
         register_check(ADDRESS_STATUS);
+        status_bit_check("after a bit 4 clear", 5, 1);
+        register_write(ADDRESS_STATUS, 32'h0000_0020, 4'b1110);
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after a write without byte 0", 5, 1);
+
+        // overflow_seen set by an overflow result and cleared by bit 5
+        fingerprint = 15'h7171;
+        host_fill_run(13'd2400, 16, fingerprint);
+        send_rows_of_run(13'd2400, 16);
+        wait_idle();
+        overflow_digest = crafted(13'd2400, fingerprint);
+        register_write(ADDRESS_STATUS, 32'h0000_0020);
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after a clear", 5, 0);
+        send_lookup(overflow_digest);
+        wait_idle();
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after an overflow result", 5, 1);
+        register_write(ADDRESS_STATUS, 32'h0000_0020);
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after a clear", 5, 0);
+        overflow_clear_sweep(overflow_digest);
 
         // counters after traffic of every kind
         send_mixed_lookups(64, keys, 1);
         send_beat(1, 11'd3);
         wait_idle();
         check_counters();
+
+        // a core reset clears overflow_seen
+        send_lookup(overflow_digest);
+        wait_idle();
+        register_check(ADDRESS_STATUS);
+        status_bit_check("before a core reset", 5, 1);
+        core_reset(4);
+        register_check(ADDRESS_STATUS);
+        status_bit_check("after a core reset", 5, 0);
     endtask
 
     // reference cases
@@ -2506,7 +2711,12 @@ module clutha_hle_tb;
         rate_window = 0;
         rate_lookups = 0;
         alarm_armed = 0;
-        alarm_level_expected = 0;
+        alarm_started = 0;
+        overflow_last_set_edge = 0;
+        write_perform_edge = 0;
+        read_perform_edge = 0;
+        bvalid_sampled = 0;
+        rvalid_sampled = 0;
         case_active = 0;
         previous_bvalid = 0;
         previous_rvalid = 0;
