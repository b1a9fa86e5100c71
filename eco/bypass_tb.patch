diff -ruN a/tb/hfc_ref_model.sv b/tb/hfc_ref_model.sv
--- a/tb/hfc_ref_model.sv
+++ b/tb/hfc_ref_model.sv
@@ -48,6 +48,9 @@
     action_t    state_alternate;
     logic       busy_learned;
     action_t    busy_learned_action;
+    logic       bypass_old;
+    logic       bypass_new;
+    int         bypass_window;
   } request_t;
 
   int errors = 0;
@@ -66,6 +69,16 @@
   bit settle_mode = 0;
   bit in_reset = 0;
 
+  // lookup bypass
+  bit bypass = 0;
+  bit bypass_changing = 0;
+  bit bypass_next = 0;
+  int bypass_window = 0;
+  int switched_window = -1;
+
+  // learned misses the queue must take
+  bit must_learn [key_t];
+
   flow_t flows [key_t];
   request_t expected [$];
 
@@ -93,6 +106,12 @@
   int latency_max = 0;
   int bank_latency [8];
   int bank_hits [8];
+  int bypassed_results = 0;
+  int window_old = 0;
+  int window_new = 0;
+  int window_either = 0;
+  int last_old_edge = -1;
+  int first_new_edge = -1;
 
   function automatic void fail(input string message);
     errors++;
@@ -255,6 +274,8 @@
     set_seeds(SEED_A_RESET, SEED_B_RESET);
     learning = 1;
     parity_invert = 0;
+    bypass = 0;
+    bypass_changing = 0;
     seed_window = 0;
     control_window = 0;
     inserts_low = 0;
@@ -280,13 +301,36 @@
     seed_window = 0;
   endfunction
 
-  function automatic void control_write_begin();
+  function automatic void control_write_begin(input word_t value);
     control_window = 1;
+    bypass_next = value[2];
+  endfunction
+
+  // write header on ring_in
+  function automatic void control_write_sent();
+    if (control_window && bypass_next != bypass) begin
+      bypass_window++;
+      bypass_changing = 1;
+    end
+  endfunction
+
+  // DONE header on ring_out
+  function automatic void control_write_seen();
+    if (control_window && bypass_changing) begin
+      bypass = bypass_next;
+      bypass_changing = 0;
+    end
+  endfunction
+
+  function automatic word_t control_value();
+    return {13'h0, bypass, parity_invert, learning};
   endfunction
 
   function automatic void control_write_done(input word_t value);
     learning = value[0];
     parity_invert = value[1];
+    bypass = value[2];
+    bypass_changing = 0;
     control_window = 0;
   endfunction
 
@@ -517,6 +561,9 @@
     request.state_alternate = flow.alternate;
     request.busy_learned = flow.learned_while_busy;
     request.busy_learned_action = flow.learned_action;
+    request.bypass_old = bypass;
+    request.bypass_new = bypass_changing ? bypass_next : bypass;
+    request.bypass_window = bypass_window;
     expected.push_back(request);
     taken++;
   endfunction
@@ -614,6 +661,19 @@
     if (hit && learn) begin
       fail($sformatf("hit with result_learn set for %s", name));
     end
+    if (must_learn.exists(request.key)) begin
+      if (hit || !learn) begin
+        fail($sformatf("learned miss of %s with the learn queue empty returned hit %0b learn %0b", name, hit, learn));
+      end
+      must_learn.delete(request.key);
+    end
+    if (bypass_shown(request, hit, action, learn, name)) begin
+      judge_bypassed(request, hit, action, learn, name);
+      return;
+    end
+    if (!hit && learn && !request.busy && flow.state == PRESENT) begin
+      fail($sformatf("learn offered for present %s", name));
+    end
     if (request.busy) begin
       judge_busy(request, hit, action, name);
     end else begin
@@ -682,6 +742,61 @@
     end
   endfunction
 
+  // normal miss allowed
+  function automatic bit miss_allowed(input request_t request);
+    flow_t flow;
+    if (request.busy) begin
+      return request.state != PRESENT || request.busy_delete;
+    end
+    flow = flow_of(request.key);
+    return flow.state != PRESENT && (flow.state != UNSURE || flow.miss_allowed);
+  endfunction
+
+  // inside a write's window a hit, a stored action or a learn is normal and a
+  // plain miss of a key that must hit is bypassed; any other plain miss fits
+  // both, so it neither moves nor breaks the one switch of the window
+  function automatic bit bypass_shown(input request_t request, input logic hit, input action_t action, input logic learn,
+                                      input string name);
+    int shown;
+    bit switched;
+    if (request.bypass_old == request.bypass_new) begin
+      return request.bypass_old;
+    end
+    switched = switched_window == request.bypass_window;
+    if (hit || action != request.action || learn) begin
+      shown = 0;
+    end else if (!miss_allowed(request)) begin
+      shown = 1;
+    end else begin
+      window_either++;
+      return switched ? request.bypass_new : request.bypass_old;
+    end
+    if (shown == int'(request.bypass_new)) begin
+      window_new++;
+      if (!switched) begin
+        switched_window = request.bypass_window;
+        first_new_edge = request.take_edge;
+      end
+    end else begin
+      window_old++;
+      last_old_edge = request.take_edge;
+      if (switched) begin
+        fail($sformatf("%s shows bypass %0b after the lookup taken at edge %0d showed %0b", name, shown, first_new_edge,
+                       request.bypass_new));
+      end
+    end
+    return shown != 0;
+  endfunction
+
+  function automatic void judge_bypassed(input request_t request, input logic hit, input action_t action, input logic learn,
+                                         input string name);
+    bypassed_results++;
+    if (hit || action != request.action || learn) begin
+      fail($sformatf("bypassed %s returned hit %0b action %h learn %0b, default action %h", name, hit, action, learn,
+                     request.action));
+    end
+  endfunction
+
   function automatic void judge_busy(input request_t request, input logic hit, input action_t action, input string name);
     bit allowed;
     bit miss_ok;
diff -ruN a/tb/hfc_tb.sv b/tb/hfc_tb.sv
--- a/tb/hfc_tb.sv
+++ b/tb/hfc_tb.sv
@@ -8,6 +8,7 @@
   `include "hfc_buckets.svh"
   `include "hfc_ring_cases.svh"
   `include "hfc_figures.svh"
+  `include "hfc_bypass_cases.svh"
 
   typedef enum int {
     READY_ANY,
@@ -797,7 +798,11 @@
         seed_pending = 1;
       end
       if (address == REG_CONTROL) begin
-        u_model.control_write_begin();
+        u_model.control_write_begin(value);
+        control_writes++;
+        fork
+          watch_control_write(control_writes);
+        join_none
       end
       payload.push_back(value);
       ring_command(OP_WRITE, address, payload, status, data);
@@ -823,7 +828,29 @@
         ready_mode = READY_HIGH;
       end
       if (address == REG_CONTROL) begin
-        u_model.control_write_done(status == RSP_DONE ? value : {14'h0, u_model.parity_invert, u_model.learning});
+        u_model.control_write_done(status == RSP_DONE ? value : u_model.control_value());
+      end
+    endtask
+
+    int control_writes = 0;
+
+    // named events are not waited on here: a process forked after an
+    // earlier trigger wakes at once in the simulator
+    task automatic wait_response_header();
+      int previous;
+      previous = u_ring.response_edge;
+      wait (u_ring.response_edge != previous);
+    endtask
+
+    task automatic watch_control_write(input int write);
+      wait ((ring_in_valid === 1'b1 && ring_in_data == header(STATION, OP_WRITE, REG_CONTROL)) || write != control_writes);
+      if (write != control_writes) begin
+        return;
+      end
+      u_model.control_write_sent();
+      wait_response_header();
+      if (write == control_writes && ring_out_data == header(STATION, RSP_DONE, REG_CONTROL)) begin
+        u_model.control_write_seen();
       end
     endtask
 
@@ -4073,6 +4100,635 @@
       sweep(background);
     endtask
 
+    // lookup bypass
+
+    int case_errors = 0;
+    string case_name = "";
+
+    task automatic case_begin(input string name);
+      case_name = name;
+      case_errors = error_total();
+      $display("case %s: start at cycle %0d", name, cycle);
+    endtask
+
+    task automatic case_end();
+      int count;
+      count = error_total() - case_errors;
+      if (count == 0) begin
+        $display("case %s: pass", case_name);
+      end else begin
+        $display("case %s: FAIL, %0d errors", case_name, count);
+      end
+    endtask
+
+    task automatic bypass_setup();
+      power_on();
+      reserve_bucket(0, BYPASS_HIT_A);
+      reserve_bucket(0, BYPASS_PARITY_A);
+      start_background(BYPASS_BACKGROUND);
+      make_keys(8, ANCHOR_A, ANCHOR_B, anchors);
+      foreach (anchors[i]) begin
+        install_expect(anchors[i], default_action(anchors[i]), STATUS_WRITTEN);
+      end
+      set_mix(background, 0, 1, background, 0);
+      settle();
+    endtask
+
+    task automatic run_bypass();
+      bypass_setup();
+      bypass_control();
+      bypass_steady();
+      bypass_hit_bits();
+      bypass_commands();
+      bypass_switch();
+      bypass_clear();
+    endtask
+
+    task automatic run_bypass_resets();
+      bypass_setup();
+      bypass_ring_reset();
+      bypass_core_reset();
+      bypass_seed();
+      bypass_refusals();
+      bypass_learned_parity();
+    endtask
+
+    task automatic run_bypass_case(input string name);
+      bypass_setup();
+      case (name)
+        "bypass_control": bypass_control();
+        "bypass_steady": bypass_steady();
+        "bypass_hit_bits": bypass_hit_bits();
+        "bypass_commands": bypass_commands();
+        "bypass_switch": bypass_switch();
+        "bypass_clear": bypass_clear();
+        "bypass_ring_reset": bypass_ring_reset();
+        "bypass_core_reset": bypass_core_reset();
+        "bypass_seed": bypass_seed();
+        "bypass_refusals": bypass_refusals();
+        "bypass_learned_parity": bypass_learned_parity();
+        default: fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
+    // CONTROL read back
+    task automatic bypass_control();
+      key_t present;
+      key_t fresh;
+      case_begin("bypass_control");
+      set_mix(background, 0, 1, background, 0);
+      expect_reg(REG_CONTROL, CONTROL_RESET);
+      present = background[0];
+      for (int i = 0; i < CONTROL_CASES; i++) begin
+        word_t value;
+        value = CONTROL_VALUE[i];
+        write_reg(REG_CONTROL, value);
+        expect_reg(REG_CONTROL, value, value[15:3] != 0 ? 16'h0007 : 16'hFFFF);
+
+        // no flow is learned while entries are written with inverted parity
+        fresh = free_key();
+        if (value[0] && !value[1] && !value[2]) begin
+          u_model.must_learn[fresh] = 1;
+        end
+        lookup_once(present, 0);
+        lookup_once(fresh, !value[1] || value[2]);
+        lookup_once(fresh, !value[1] || value[2]);
+        wait_results();
+      end
+      expect_reg(REG_CONTROL, u_model.control_value());
+      settle();
+      case_end();
+    endtask
+
+    // bypass in steady traffic
+    task automatic bypass_steady();
+      key_t fresh [$];
+      word_t inserts;
+      word_t drops;
+      word_t occupancy;
+      word_t status;
+      int hits;
+      int bypassed;
+      case_begin("bypass_steady");
+      set_mix(background, 0, 1, background, 0);
+      read_reg(REG_INSERTS, inserts);
+      read_reg(REG_LEARN_DROPS, drops);
+      read_reg(REG_OCCUPANCY, occupancy);
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      wait_cycles(LATENCY + 1);
+      hits = u_model.hits;
+      bypassed = u_model.bypassed_results;
+      free_keys(BYPASS_FRESH, fresh);
+      set_mix(fresh, 1, 2, background, 0);
+      wait_cycles(BYPASS_CYCLES);
+      read_reg(REG_STATUS, status);
+      if (status[0] !== 1'b1 || status[7:4] != 0 || status[15:8] != 0) begin
+        fail($sformatf("STATUS %h under bypassed learned misses", status));
+      end
+      wait_cycles(BYPASS_CYCLES);
+      set_mix(background, 0, 1, background, 0);
+      wait_cycles(LATENCY + 1);
+      if (u_model.hits != hits) begin
+        fail($sformatf("%0d hits while the bypass was set", u_model.hits - hits));
+      end
+      $display("bypass_steady: %0d results bypassed", u_model.bypassed_results - bypassed);
+      if (u_model.bypassed_results - bypassed < 2 * BYPASS_CYCLES) begin
+        fail($sformatf("only %0d results bypassed", u_model.bypassed_results - bypassed));
+      end
+      wait_idle();
+      expect_delta(REG_INSERTS, inserts, 0, "INSERTS under the bypass");
+      expect_delta(REG_LEARN_DROPS, drops, 0, "LEARN_DROPS under the bypass");
+      expect_reg(REG_OCCUPANCY, occupancy);
+
+      // table untouched
+      write_reg(REG_CONTROL, CONTROL_NORMAL);
+      hits = u_model.hits;
+      sweep(background);
+      if (u_model.hits - hits < background.size()) begin
+        fail($sformatf("%0d of %0d flows hit after the bypass", u_model.hits - hits, background.size()));
+      end
+      sweep(fresh);
+      foreach (fresh[i]) begin
+        check_absent(fresh[i], "flow offered only while bypassed");
+      end
+      settle();
+      case_end();
+    endtask
+
+    // hit bits under bypass
+    task automatic bypass_hit_bits();
+      key_t key;
+      key_t other;
+      word_t value;
+      word_t first;
+      int bank;
+      int word;
+      case_begin("bypass_hit_bits");
+      bank = int'(BYPASS_HIT_A[9:8]);
+      word = int'(BYPASS_HIT_A[7:2]);
+      key = key_in(BYPASS_HIT_A, ANCHOR_B);
+      other = key_in(BYPASS_HIT_A, ANCHOR_B);
+      install_expect(key, ACTION_INSTALL, STATUS_WRITTEN);
+      install_expect(other, ACTION_REWRITE, STATUS_WRITTEN);
+      expect_word(bank, word, 16'h0000, "new flows before any lookup");
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      repeat (3) begin
+        lookup_once(key, 0);
+      end
+      wait_results();
+      bitmap_read(bank, word, first);
+      if (ones(first) != 1 || (first & ~(16'hF << (4 * BYPASS_HIT_A[1:0]))) != 0) begin
+        fail($sformatf("bitmap word %h after bypassed hits of one flow", first));
+      end
+      expect_word(bank, word, 16'h0000, "second read after bypassed hits");
+
+      // normal hit of the neighbour
+      write_reg(REG_CONTROL, CONTROL_NORMAL);
+      lookup_once(other, 0);
+      wait_results();
+      bitmap_read(bank, word, value);
+      if (ones(value) != 1 || (value & first) != 0 || (value & ~(16'hF << (4 * BYPASS_HIT_A[1:0]))) != 0) begin
+        fail($sformatf("bitmap word %h after a hit of the second flow, %h for the first", value, first));
+      end
+      settle();
+      case_end();
+    endtask
+
+    // ring commands under bypass
+    task automatic bypass_commands();
+      key_t added [$];
+      key_t gone [$];
+      key_t watch [$];
+      key_t rewritten;
+      key_t broken;
+      int parity;
+      int result;
+      case_begin("bypass_commands");
+      set_mix(background, 0, 1, background, 0);
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      free_keys(4, added);
+      foreach (added[i]) begin
+        install_expect(added[i], ACTION_INSTALL ^ 20'(i), STATUS_WRITTEN);
+      end
+      gone = background[0:1];
+      rewritten = background[2];
+      foreach (gone[i]) begin
+        delete_expect(gone[i], STATUS_WRITTEN);
+      end
+      install_expect(rewritten, ACTION_REWRITE, STATUS_PRESENT);
+      write_reg(REG_CONTROL, CONTROL_BYPASS | 16'h0002);
+      broken = key_in(BYPASS_PARITY_A, ANCHOR_B);
+      install(broken, ACTION_LATE, result, 0);
+      if (result != STATUS_WRITTEN) begin
+        fail($sformatf("INSTALL with inverted parity answered %0d", result));
+      end
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+
+      // bypassed lookups of them
+      watch = added;
+      foreach (gone[i]) begin
+        watch.push_back(gone[i]);
+      end
+      watch.push_back(rewritten);
+      watch.push_back(broken);
+      parity = u_model.parity_results;
+      set_mix(watch, 0, 2, background, 0);
+      wait_cycles(BYPASS_CYCLES);
+      set_mix(background, 0, 1, background, 0);
+      wait_cycles(LATENCY + 1);
+      if (u_model.parity_results == parity) begin
+        fail("no bypassed lookup of the broken entry flagged result_error");
+      end
+
+      write_reg(REG_CONTROL, CONTROL_NORMAL);
+      sweep(watch);
+      settle();
+      foreach (added[i]) begin
+        check_present(added[i], ACTION_INSTALL ^ 20'(i), "flow installed while bypassed");
+      end
+      foreach (gone[i]) begin
+        check_absent(gone[i], "flow deleted while bypassed");
+      end
+      check_present(rewritten, ACTION_REWRITE, "flow rewritten while bypassed");
+      check_absent(broken, "broken entry");
+      background = background[2:$];
+      foreach (added[i]) begin
+        background.push_back(added[i]);
+      end
+      case_end();
+    endtask
+
+    // write landing in traffic
+    task automatic switch_under_traffic(input word_t value);
+      int old_results;
+      int new_results;
+      int either;
+      old_results = u_model.window_old;
+      new_results = u_model.window_new;
+      either = u_model.window_either;
+      write_reg(REG_CONTROL, value);
+      wait_cycles(LATENCY + 1);
+      $display("CONTROL %h under traffic: %0d results showed the old bit, %0d the new, %0d either; last old taken at edge %0d, first new at %0d",
+               value, u_model.window_old - old_results, u_model.window_new - new_results, u_model.window_either - either,
+               u_model.last_old_edge, u_model.first_new_edge);
+      if (u_model.window_old == old_results || u_model.window_new == new_results) begin
+        fail($sformatf("CONTROL %h: the results between the write's header and its response did not switch", value));
+      end
+    endtask
+
+    task automatic bypass_switch();
+      key_t fresh [$];
+      case_begin("bypass_switch");
+      free_keys(BYPASS_FRESH, fresh);
+      set_mix(fresh, 1, 4, background, 0);
+      for (int i = 0; i < BYPASS_SWITCHES; i++) begin
+        switch_under_traffic(CONTROL_BYPASS);
+        wait_cycles(BYPASS_SWITCH_GAP + 7 * i);
+        switch_under_traffic(CONTROL_NORMAL);
+        wait_cycles(BYPASS_SWITCH_GAP + 5 * i);
+      end
+      set_mix(background, 0, 1, background, 0);
+      settle();
+      case_end();
+    endtask
+
+    // bypass cleared in traffic
+    task automatic bypass_clear();
+      key_t few [$];
+      key_t first;
+      key_t learned [$];
+      int inserts;
+      case_begin("bypass_clear");
+      free_keys(4, few);
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      set_mix(few, 1, 3, background, 0);
+      wait_cycles(BYPASS_CYCLES / 2);
+      foreach (few[i]) begin
+        check_absent(few[i], "flow offered while bypassed");
+      end
+      first = free_key();
+      inserts = u_model.inserts_low;
+      fork
+        begin
+          wait_response_header();
+          u_model.must_learn[first] = 1;
+          lookup_once(first, 1);
+          lookup_once(background[0], 0);
+        end
+      join_none
+      write_reg(REG_CONTROL, CONTROL_NORMAL);
+      wait_results();
+      if (u_model.must_learn.exists(first)) begin
+        fail("first lookup after the bypass was cleared not checked");
+      end
+      learned = few;
+      learned.push_back(first);
+      learn_keys(learned, background, 3);
+      settle();
+      if (u_model.inserts_low - inserts < learned.size()) begin
+        fail($sformatf("%0d inserts counted for %0d flows learned after the bypass", u_model.inserts_low - inserts, learned.size()));
+      end
+      foreach (learned[i]) begin
+        check_present(learned[i], default_action(learned[i]), "flow learned after the bypass");
+      end
+      case_end();
+    endtask
+
+    // ring reset under bypass
+    task automatic bypass_ring_reset();
+      key_t fresh [$];
+      word_t none [$];
+      logic [3:0] status;
+      word_t data;
+      int taken;
+      int start;
+      case_begin("bypass_ring_reset");
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      free_keys(BYPASS_FRESH / 2, fresh);
+      set_mix(fresh, 1, 3, background, 0);
+      wait_cycles(40);
+      @(negedge clk);
+      #(0.1ns);
+      taken = u_model.taken;
+      start = cycle;
+      after_ring_edge();
+      ring_reset_now(3);
+      while (u_ring.cycle < reset_end_edge) begin
+        after_ring_edge();
+      end
+      ring_command(OP_READ, REG_CONTROL, none, status, data);
+      if (u_ring.last_header_edge != reset_end_edge + 1) begin
+        fail($sformatf("READ header sampled at ring edge %0d, the reset ended at %0d", u_ring.last_header_edge, reset_end_edge));
+      end
+      if (status != RSP_DONE || data != CONTROL_BYPASS || data != u_model.control_value()) begin
+        fail($sformatf("CONTROL after a ring reset answered %h %h", status, data));
+      end
+      @(negedge clk);
+      #(0.1ns);
+      if (u_model.taken - taken != cycle - start) begin
+        fail($sformatf("%0d lookups taken in %0d cycles across the ring reset", u_model.taken - taken, cycle - start));
+      end
+      wait_cycles(LATENCY + 1);
+      foreach (fresh[i]) begin
+        check_absent(fresh[i], "flow offered while bypassed");
+      end
+      write_reg(REG_CONTROL, CONTROL_NORMAL);
+      set_mix(background, 0, 1, background, 0);
+      sweep(background);
+      settle();
+      case_end();
+    endtask
+
+    // core reset under bypass
+    task automatic bypass_core_reset();
+      key_t fresh [$];
+      key_t none [$];
+      logic [3:0] status;
+      word_t data;
+      word_t payload [$];
+      int tries;
+      case_begin("bypass_core_reset");
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      free_keys(BYPASS_FRESH, fresh);
+      set_mix(fresh, 1, 1, fresh, 1);
+      wait_cycles(60);
+      core_reset(3);
+      if (!hold.valid) begin
+        fail("no lookup waiting for the end of the walk");
+      end else begin
+        u_model.must_learn[hold.key] = 1;
+      end
+      wait_ready();
+      wait_cycles(LATENCY + 2);
+      if (first_take_cycle != rise_cycle + 1) begin
+        fail($sformatf("first lookup after the walk taken at edge %0d, lookup_ready rose at %0d", first_take_cycle, rise_cycle));
+      end
+      if (u_model.must_learn.size() != 0) begin
+        fail("first lookup after the walk not checked");
+      end
+      tries = 0;
+      do begin
+        ring_command(OP_READ, REG_CONTROL, payload, status, data);
+        tries++;
+      end while (status == RSP_NOT_READY && tries < 8);
+      if (status != RSP_DONE || data != CONTROL_RESET || data != u_model.control_value()) begin
+        fail($sformatf("CONTROL after a core reset answered %h %h", status, data));
+      end
+      set_mix(fresh, 0, 1, fresh, 0);
+      settle();
+      if (u_model.present_count() == 0) begin
+        fail("no flow learned after the core reset");
+      end
+      background.delete();
+      anchors.delete();
+      start_background(BYPASS_BACKGROUND);
+      set_mix(background, 0, 1, background, 0);
+      case_end();
+    endtask
+
+    // seed write under bypass
+    task automatic bypass_seed();
+      key_t fresh [$];
+      int hits;
+      int bypassed;
+      case_begin("bypass_seed");
+      write_reg(REG_CONTROL, CONTROL_BYPASS);
+      free_keys(BYPASS_FRESH / 2, fresh);
+      set_mix(fresh, 1, 3, background, 0);
+      wait_cycles(40);
+      hits = u_model.hits;
+      write_reg(REG_SEED_B, SEED_B_CASE);
+      bypassed = u_model.bypassed_results;
+      wait_cycles(BYPASS_CYCLES / 2);
+      if (u_model.bypassed_results - bypassed < BYPASS_CYCLES / 4) begin
+        fail($sformatf("%0d results bypassed after the seed write", u_model.bypassed_results - bypassed));
+      end
+      if (u_model.hits != hits) begin
+        fail($sformatf("%0d hits while bypassed across a seed write", u_model.hits - hits));
+      end
+      if (u_model.control_value() != CONTROL_BYPASS) begin
+        fail($sformatf("model holds CONTROL %h after a seed write", u_model.control_value()));
+      end
+      expect_reg(REG_CONTROL, CONTROL_BYPASS);
+      expect_reg(REG_SEED_B, SEED_B_CASE);
+      write_reg(REG_CONTROL, CONTROL_NORMAL);
+      set_mix(background, 0, 1, background, 0);
+      sweep(background);
+      settle();
+      foreach (background[i]) begin
+        check_absent(background[i], "flow from before the seed write");
+      end
+      case_end();
+    endtask
+
+    // learned inserts into a flooded table B bank
+
+    function automatic key_t refusal_key(input int bank_a, input int bank_b);
+      key_t key;
+      hash_pair_t pair;
+      do begin
+        key = u_model.aim(random_key(), {2'(bank_a), 8'($urandom)}, {2'(bank_b - 4), 8'($urandom)}, 1'b1, 1'b1);
+        pair = u_model.hash(key);
+      end while (reserved[0][pair[9:0]] || reserved[1][pair[19:10]]);
+      return key;
+    endfunction
+
+    // a target whose buckets no other target uses: a read that waits on
+    // another operation's lock of its bucket is not refused, so a shared
+    // bucket would hold the younger operation back until the older one is
+    // dropped
+    function automatic key_t distinct_refusal_key(input key_t others [$]);
+      key_t key;
+      hash_pair_t pair;
+      hash_pair_t other;
+      logic shared;
+      do begin
+        key = refusal_key(REFUSAL_TARGET_A, FLOOD_B_BANK);
+        pair = u_model.hash(key);
+        shared = 1'b0;
+        foreach (others[i]) begin
+          other = u_model.hash(others[i]);
+          shared |= other[9:0] == pair[9:0] || other[19:10] == pair[19:10];
+        end
+      end while (shared);
+      return key;
+    endfunction
+
+    // one learned miss for each learned slot, taken while the bank has a
+    // lookup every cycle, and the flood held for the given cycles after
+    task automatic flood_learned_slots(input int cycles, ref key_t targets [$]);
+      key_t flooded [$];
+      key_t none [$];
+      for (int i = 0; i < 16; i++) begin
+        flooded.push_back(refusal_key(REFUSAL_FLOOD_A, FLOOD_B_BANK));
+      end
+      for (int i = 0; i < LEARN_SLOTS; i++) begin
+        targets.push_back(distinct_refusal_key(targets));
+      end
+      set_mix(flooded, 0, 1, flooded, 0);
+      wait_cycles(8);
+      foreach (targets[i]) begin
+        lookup_once(targets[i], 1);
+      end
+      wait_cycles(cycles);
+      set_mix(none, 0, 1, none, 0);
+      wait_cycles(LATENCY + 1);
+    endtask
+
+    // a ring install for the flooded bank, the flood held for the given
+    // cycles after the command's last word
+    task automatic flood_install(input int cycles, input key_t key, output int result);
+      key_t flooded [$];
+      key_t none [$];
+      for (int i = 0; i < 16; i++) begin
+        flooded.push_back(refusal_key(REFUSAL_FLOOD_A, FLOOD_B_BANK));
+      end
+      set_mix(flooded, 0, 1, flooded, 0);
+      wait_cycles(8);
+      command_finished = 0;
+      fork
+        begin
+          install(key, ACTION_INSTALL, result);
+          command_finished = 1;
+        end
+      join_none
+      wait (ring_in_valid === 1'b1);
+      wait (ring_in_valid === 1'b0);
+      wait_cycles(cycles);
+      set_mix(none, 0, 1, none, 0);
+      while (!command_finished) begin
+        wait_cycles(1);
+      end
+    endtask
+
+    // refused reads counted to 16 in every slot
+    task automatic bypass_refusals();
+      key_t kept [$];
+      key_t dropped [$];
+      word_t refused;
+      word_t inserts;
+      word_t occupancy;
+      key_t installed;
+      key_t refused_key;
+      int result;
+      case_begin("bypass_refusals");
+      set_mix(background, 0, 1, background, 0);
+
+      // fewer than 16 refusals each
+      read_reg(REG_REFUSED, refused);
+      read_reg(REG_INSERTS, inserts);
+      read_reg(REG_OCCUPANCY, occupancy);
+      flood_learned_slots(REFUSAL_SHORT_CYCLES, kept);
+      wait_idle();
+      expect_delta(REG_REFUSED, refused, 0, "REFUSED after a flood shorter than 16 refused reads");
+      expect_delta(REG_INSERTS, inserts, kept.size(), "INSERTS after a flood shorter than 16 refused reads");
+      expect_delta(REG_OCCUPANCY, occupancy, kept.size(), "OCCUPANCY after a flood shorter than 16 refused reads");
+      sweep(kept);
+      foreach (kept[i]) begin
+        check_present(kept[i], default_action(kept[i]), "flow learned across a flood shorter than 16 refused reads");
+      end
+
+      // more than 16 each
+      read_reg(REG_REFUSED, refused);
+      read_reg(REG_INSERTS, inserts);
+      read_reg(REG_OCCUPANCY, occupancy);
+      flood_learned_slots(REFUSAL_LONG_CYCLES, dropped);
+      wait_idle();
+      expect_delta(REG_REFUSED, refused, dropped.size(), "REFUSED after a flood longer than 16 refused reads");
+      expect_delta(REG_INSERTS, inserts, 0, "INSERTS after a flood longer than 16 refused reads");
+      expect_delta(REG_OCCUPANCY, occupancy, 0, "OCCUPANCY after a flood longer than 16 refused reads");
+      set_mix(background, 0, 1, background, 0);
+      settle();
+      foreach (dropped[i]) begin
+        check_absent(dropped[i], "flow learned across a flood longer than 16 refused reads");
+      end
+
+      // ring installs
+      installed = refusal_key(REFUSAL_TARGET_A, FLOOD_B_BANK);
+      refused_key = refusal_key(REFUSAL_TARGET_A, FLOOD_B_BANK);
+      read_reg(REG_REFUSED, refused);
+      flood_install(RING_SHORT_CYCLES, installed, result);
+      if (result != STATUS_WRITTEN) begin
+        fail($sformatf("INSTALL across a flood shorter than 16 refused reads answered %0d", result));
+      end
+      flood_install(RING_LONG_CYCLES, refused_key, result);
+      if (result != STATUS_REFUSED) begin
+        fail($sformatf("INSTALL across a flood longer than 16 refused reads answered %0d", result));
+      end
+      expect_delta(REG_REFUSED, refused, 1, "REFUSED after two ring installs across floods");
+      set_mix(background, 0, 1, background, 0);
+      settle();
+      check_present(installed, ACTION_INSTALL, "flow installed across a flood shorter than 16 refused reads");
+      check_absent(refused_key, "flow installed across a flood longer than 16 refused reads");
+      case_end();
+    endtask
+
+    // the slots take a burst of learned misses one each, in order; a default
+    // action gives every entry the same parity, so the one key learned with
+    // another action is moved through the slots
+    task automatic bypass_learned_parity();
+      key_t burst [$];
+      word_t parity;
+      case_begin("bypass_learned_parity");
+      read_reg(REG_PARITY_ERRORS, parity);
+      for (int slot = 0; slot < LEARN_SLOTS; slot++) begin
+        burst.delete();
+        free_keys(LEARN_SLOTS + 1, burst);
+        foreach (burst[i]) begin
+          lookup_once(burst[i], 1, default_action(burst[i]) ^ 20'(i == slot), 1);
+        end
+        wait_results();
+        wait_idle();
+        sweep(burst);
+        foreach (burst[i]) begin
+          check_present(burst[i], default_action(burst[i]) ^ 20'(i == slot), "flow learned in a burst");
+        end
+      end
+      expect_delta(REG_PARITY_ERRORS, parity, 0, "PARITY_ERRORS after bursts of learned misses");
+      settle();
+      case_end();
+    endtask
+
   endclass
 
   scenario scenarios = new;
@@ -4092,6 +4748,11 @@
       "rewrite_hit": scenarios.run_rewrite_hit();
       "bitmap_move": scenarios.run_bitmap_move();
       "reset_request": scenarios.run_reset_request();
+      "bypass": scenarios.run_bypass();
+      "bypass_resets": scenarios.run_bypass_resets();
+      "bypass_control", "bypass_steady", "bypass_hit_bits", "bypass_commands", "bypass_switch", "bypass_clear",
+      "bypass_ring_reset", "bypass_core_reset", "bypass_seed", "bypass_refusals", "bypass_learned_parity":
+        scenarios.run_bypass_case(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -4,7 +4,7 @@
 TB_BUILD ?= build/tb
 TB_THREADS ?= 3
 TB_PERIOD_NS ?= 0.8888
-TB_TESTS := latency learn ring core_reset ring_reset ring_reset_out review second_review workload parity rewrite_hit bitmap_move reset_request
+TB_TESTS := latency learn ring core_reset ring_reset ring_reset_out review second_review workload parity rewrite_hit bitmap_move reset_request bypass bypass_resets
 
 TB_RTL := rtl/hfc_pkg.sv $(filter-out rtl/hfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
 TB_MODELS := $(sort $(wildcard tb/models/*.sv))
diff -ruN a/tests/cases/hfc_bypass_cases.svh b/tests/cases/hfc_bypass_cases.svh
--- a/tests/cases/hfc_bypass_cases.svh
+++ b/tests/cases/hfc_bypass_cases.svh
@@ -0,0 +1,29 @@
+// bypass buckets, each in a bitmap word of its own; with the anchors full
+// their keys land in table A
+localparam logic [9:0] BYPASS_HIT_A = {2'd3, 8'h2A};
+localparam logic [9:0] BYPASS_PARITY_A = {2'd1, 8'h0E};
+
+// CONTROL values
+localparam logic [15:0] CONTROL_BYPASS = 16'h0005;
+localparam logic [15:0] CONTROL_NORMAL = 16'h0001;
+localparam int CONTROL_CASES = 9;
+localparam logic [15:0] CONTROL_VALUE [CONTROL_CASES] = '{
+  16'h0004, 16'h0005, 16'h0007, 16'h0006, 16'h0002, 16'h0003, 16'hFFFD, 16'h0000, 16'h0001};
+
+// traffic sizes
+localparam int BYPASS_BACKGROUND = 24;
+localparam int BYPASS_FRESH = 32;
+localparam int BYPASS_CYCLES = 300;
+
+// writes under traffic
+localparam int BYPASS_SWITCHES = 3;
+localparam int BYPASS_SWITCH_GAP = 36;
+
+// learned inserts and ring installs held by a flooded table B bank; the
+// short floods end after about 12 refused reads, the long ones after 16
+localparam int REFUSAL_FLOOD_A = 1;
+localparam int REFUSAL_TARGET_A = 3;
+localparam int REFUSAL_SHORT_CYCLES = 120;
+localparam int REFUSAL_LONG_CYCLES = 240;
+localparam int RING_SHORT_CYCLES = 112;
+localparam int RING_LONG_CYCLES = 200;
diff -ruN a/tests/cases/hfc_ring_cases.svh b/tests/cases/hfc_ring_cases.svh
--- a/tests/cases/hfc_ring_cases.svh
+++ b/tests/cases/hfc_ring_cases.svh
@@ -10,7 +10,7 @@
   16'hFFFF, 16'hFFFF, 16'hFFF1, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
   16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
 localparam logic [15:0] REGISTER_WRITABLE [REGISTER_CASES] = '{
-  16'h0000, 16'h0003, 16'h0000, 16'h0000, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
+  16'h0000, 16'h0007, 16'h0000, 16'h0000, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
   16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
 
 // seeds written by the cases
