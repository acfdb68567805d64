Halted-series ECO revision: reference model

Written by scripts/eco_patches.sh (make eco-patches) from an edited copy in build/eco/src.
Edit that copy and rerun it rather than editing this file.

diff -ruN a/model/sxe_model.sv b/model/sxe_model.sv
--- a/model/sxe_model.sv
+++ b/model/sxe_model.sv
@@ -123,7 +123,9 @@
   endfunction
 
   // apply the register map's ERROR rule
-  function automatic bit access_error(logic write, logic [16:0] address, logic [2:0] size, int lanes);
+  // LANE_FLAGS takes writes only in the halted-series revision.
+  function automatic bit access_error(logic write, logic [16:0] address, logic [2:0] size, int lanes,
+                                      bit halted = 0);
     register_t target;
     target = decode_address(address, lanes);
     if (size != 3'b010) return 1;
@@ -131,6 +133,7 @@
       REG_NONE: return 1;
       REG_NODE, REG_HEAD, REG_MULT: return !write;
       REG_CTRL, REG_NODE_HI: return 0;
+      REG_LANE_FLAGS: return write && !halted;
       default: return write;
     endcase
   endfunction
@@ -187,6 +190,13 @@
     logic [38:0] node_words[$];
     logic [15:0] multipliers[$];
     bit either;
+    // A dropped leg must not arrive, and an optional one may arrive or not.
+    bit dropped;
+    bit optional;
+
+    function bit required();
+      return !dropped && !optional;
+    endfunction
 
     function logic [63:0] event_word(logic [38:0] node, logic [15:0] multiplier);
       return make_event(node[27:12], scale_price(price, multiplier, scale), node[8:5], tag);
@@ -251,6 +261,12 @@
     int unsigned events[MAX_LANES];
     int unsigned empty[MAX_LANES];
     bit halted_flag[MAX_LANES];
+    bit flag_pending[MAX_LANES];
+    bit flag_unsure[MAX_LANES];
+    bit clear_unsettled[MAX_LANES];
+    int unsigned optional_legs[MAX_LANES];
+    int unsigned trailing_legs[MAX_LANES];
+    int unsigned dropped_legs;
     int unsigned malformed;
     int unsigned sequence_gaps;
     logic [7:0] credit_error;
@@ -293,6 +309,7 @@
       accepted_messages = 0;
       predicted_events = 0;
       matched_events = 0;
+      dropped_legs = 0;
       core_reset();
     endfunction
 
@@ -304,6 +321,11 @@
         events[lane] = 0;
         empty[lane] = 0;
         halted_flag[lane] = 0;
+        flag_pending[lane] = 0;
+        flag_unsure[lane] = 0;
+        clear_unsettled[lane] = 0;
+        optional_legs[lane] = 0;
+        trailing_legs[lane] = 0;
         for (int destination = 0; destination < DESTINATIONS; destination++)
           expected[lane][destination].delete();
       end
@@ -316,14 +338,26 @@
     endfunction
 
     // add a new word to every pending event read from this node
+    // A new bit 0 makes each such leg optional, since the walk may read the node before or after the write.
     local function void widen_node(int lane, int index, logic [38:0] word);
+      sxe_expected_event item;
       for (int destination = 0; destination < DESTINATIONS; destination++) begin
         for (int i = 0; i < expected[lane][destination].size(); i++) begin
-          if (expected[lane][destination][i].node_index == index) begin
-            if (word[38:28] !== node_table[lane][index][38:28] || word[11:9] !== node_table[lane][index][11:9]
-                || (halted_series && word[0] !== node_table[lane][index][0]))
+          item = expected[lane][destination][i];
+          if (item.node_index == index) begin
+            if (word[38:28] !== node_table[lane][index][38:28] || word[11:9] !== node_table[lane][index][11:9])
               problem = $sformatf("node %0d of lane %0d changes its walk while in use", index, lane);
-            expected[lane][destination][i].add_node_word(word);
+            if (word[0] !== node_table[lane][index][0] && !item.optional) begin
+              if (item.required()) begin
+                events[lane]--;
+                predicted_events--;
+              end
+              item.dropped = 0;
+              item.optional = 1;
+              optional_legs[lane]++;
+              flag_unsure[lane] = 1;
+            end
+            item.add_node_word(word);
           end
         end
       end
@@ -385,6 +419,15 @@
           mult_either[target.lane][target.index] = 0;
         end
         REG_CTRL: ingress_enable = data[0];
+        REG_LANE_FLAGS: begin
+          if (!halted_series) problem = $sformatf("model asked to write LANE_FLAGS of the base revision");
+          else if (data[0]) begin
+            // Drops still on their way may land after the clear.
+            halted_flag[target.lane] = 0;
+            flag_unsure[target.lane] = flag_pending[target.lane];
+            clear_unsettled[target.lane] = 1;
+          end
+        end
         REG_NODE_HI: begin
           node_high = data[6:0];
           node_high_written = 1;
@@ -451,6 +494,7 @@
         key = unsettled_heads.pop_front();
         head_unsettled[key / HEAD_ENTRIES][key % HEAD_ENTRIES] = 0;
       end
+      for (int lane = 0; lane < MAX_LANES; lane++) clear_unsettled[lane] = 0;
     endfunction
 
     function bit is_malformed(logic [127:0] message);
@@ -509,11 +553,6 @@
           problem = $sformatf("node %0d of lane %0d uses unwritten multiplier %0d", pointer, lane, word[4:1]);
           return count;
         end
-        if (halted_series && word[0]) begin
-          halted_flag[lane] = 1;
-          pointer = int'(word[38:28]);
-          continue;
-        end
         item = new();
         item.lane = lane;
         item.destination = int'(word[11:9]);
@@ -525,16 +564,17 @@
         item.scale = head[4:0];
         item.add_node_word(word);
         if (node_unsettled[lane][pointer]) begin
-          if (node_before[lane][pointer][38:28] !== word[38:28] || node_before[lane][pointer][11:9] !== word[11:9]
-              || (halted_series && node_before[lane][pointer][0] !== word[0]))
+          if (node_before[lane][pointer][38:28] !== word[38:28] || node_before[lane][pointer][11:9] !== word[11:9])
             problem = $sformatf("walk of lane %0d through node %0d whose write changes the walk", lane, pointer);
           item.add_node_word(node_before[lane][pointer]);
+          if (halted_series && node_before[lane][pointer][0] !== word[0]) item.optional = 1;
         end
         if (node_either[lane][pointer]) begin
           if (node_before[lane][pointer][38:28] !== word[38:28] || node_before[lane][pointer][11:9] !== word[11:9])
             problem = $sformatf("cut write to node %0d of lane %0d changes the walk", pointer, lane);
           item.add_node_word(node_before[lane][pointer]);
           item.either = 1;
+          if (halted_series && node_before[lane][pointer][0] !== word[0]) item.optional = 1;
         end
         item.add_multiplier(mult_table[lane][word[4:1]]);
         if (mult_unsettled[lane][word[4:1]]) item.add_multiplier(mult_before[lane][word[4:1]]);
@@ -542,26 +582,107 @@
           item.add_multiplier(mult_before[lane][word[4:1]]);
           item.either = 1;
         end
+        if (halted_series && word[0] && !item.optional) item.dropped = 1;
         expected[lane][item.destination].push_back(item);
-        events[lane]++;
-        predicted_events++;
-        count++;
         pointer = int'(word[38:28]);
+        if (item.required()) begin
+          events[lane]++;
+          predicted_events++;
+          count++;
+          trailing_legs[lane] = 0;
+          continue;
+        end
+
+        // A drop sets the flag when it is walked, which may follow a clear still on its way.
+        trailing_legs[lane]++;
+        flag_pending[lane] = 1;
+        if (item.optional) begin
+          optional_legs[lane]++;
+          flag_unsure[lane] = 1;
+        end else begin
+          dropped_legs++;
+          halted_flag[lane] = 1;
+          if (clear_unsettled[lane]) flag_unsure[lane] = 1;
+        end
       end
       return count;
     endfunction
 
+    // find the event in a lane's queue that data can be, passing only legs that need not arrive
+    local function int match_position(int lane, int destination, logic [63:0] data, output int passed);
+      sxe_expected_event item;
+      passed = 0;
+      for (int i = 0; i < expected[lane][destination].size(); i++) begin
+        item = expected[lane][destination][i];
+        if (!item.dropped && item.accepts(data)) return i;
+        if (item.required()) return -1;
+        if (item.optional) passed++;
+      end
+      return -1;
+    endfunction
+
     // match an event against the oldest expected event of each lane
+    // The lane that passes the fewest optional legs wins, so an exact head match comes first.
     function int match(int destination, logic [63:0] data);
+      int best_lane;
+      int best_position;
+      int best_passed;
+      int position;
+      int passed;
+      sxe_expected_event item;
+      best_lane = -1;
+      best_position = -1;
+      best_passed = 0;
       for (int lane = 0; lane < lanes; lane++) begin
-        if (expected[lane][destination].size() > 0 && expected[lane][destination][0].accepts(data)) begin
-          if (expected[lane][destination][0].either) learn_either(expected[lane][destination][0], data);
-          void'(expected[lane][destination].pop_front());
-          matched_events++;
-          return lane;
+        position = match_position(lane, destination, data, passed);
+        if (position >= 0 && (best_lane < 0 || passed < best_passed)) begin
+          best_lane = lane;
+          best_position = position;
+          best_passed = passed;
+        end
+      end
+      if (best_lane < 0) return -1;
+
+      // legs passed over were dropped
+      for (int i = 0; i < best_position; i++) begin
+        item = expected[best_lane][destination].pop_front();
+        if (item.optional) optional_legs[best_lane]--;
+      end
+      item = expected[best_lane][destination].pop_front();
+      if (item.either) learn_either(item, data);
+      if (item.optional) begin
+        optional_legs[best_lane]--;
+        events[best_lane]++;
+        predicted_events++;
+      end
+      matched_events++;
+      return best_lane;
+    endfunction
+
+    // settle the lanes once every event has arrived and the walks are over
+    // Legs that did not arrive were dropped, so the counts and the flag are exact again.
+    function void lanes_idle();
+      sxe_expected_event item;
+      for (int lane = 0; lane < MAX_LANES; lane++) begin
+        for (int destination = 0; destination < DESTINATIONS; destination++) begin
+          while (expected[lane][destination].size() > 0) begin
+            item = expected[lane][destination][0];
+            if (item.required()) break;
+            void'(expected[lane][destination].pop_front());
+          end
         end
+        optional_legs[lane] = 0;
+        trailing_legs[lane] = 0;
+        flag_pending[lane] = 0;
       end
-      return -1;
+    endfunction
+
+    // give the longest run of legs without an event at the end of a lane's walk
+    function int unsigned trailing_walk();
+      int unsigned longest;
+      longest = 0;
+      for (int lane = 0; lane < MAX_LANES; lane++) if (trailing_legs[lane] > longest) longest = trailing_legs[lane];
+      return longest;
     endfunction
 
     function int unsigned outstanding();
@@ -569,14 +690,17 @@
       total = 0;
       for (int lane = 0; lane < MAX_LANES; lane++)
         for (int destination = 0; destination < DESTINATIONS; destination++)
-          total += expected[lane][destination].size();
+          for (int i = 0; i < expected[lane][destination].size(); i++)
+            total += int'(expected[lane][destination][i].required());
       return total;
     endfunction
 
     function int unsigned outstanding_at(int destination);
       int unsigned total;
       total = 0;
-      for (int lane = 0; lane < MAX_LANES; lane++) total += expected[lane][destination].size();
+      for (int lane = 0; lane < MAX_LANES; lane++)
+        for (int i = 0; i < expected[lane][destination].size(); i++)
+          total += int'(expected[lane][destination][i].required());
       return total;
     endfunction
 
@@ -584,8 +708,11 @@
       string text;
       text = "";
       for (int lane = 0; lane < lanes; lane++)
-        if (expected[lane][destination].size() > 0)
-          text = {text, "\n      ", expected[lane][destination][0].describe()};
+        for (int i = 0; i < expected[lane][destination].size(); i++)
+          if (expected[lane][destination][i].required()) begin
+            text = {text, "\n      ", expected[lane][destination][i].describe()};
+            break;
+          end
       if (text == "") text = " none";
       return text;
     endfunction
@@ -604,12 +731,18 @@
         REG_MALFORMED: return malformed;
         REG_SEQ_GAPS: return sequence_gaps;
         REG_CREDIT_ERR: return {24'd0, credit_error};
-        REG_CONFIG: return lanes;
+        REG_CONFIG: return lanes | (halted_series << 8);
         REG_DISPATCHED: return dispatched[target.lane];
         REG_RETIRED: return retired[target.lane];
-        REG_EVENTS: return events[target.lane];
+        REG_EVENTS: begin
+          known = optional_legs[target.lane] == 0;
+          return events[target.lane];
+        end
         REG_EMPTY: return empty[target.lane];
-        REG_LANE_FLAGS: return {31'd0, halted_flag[target.lane]};
+        REG_LANE_FLAGS: begin
+          known = !flag_pending[target.lane] && !flag_unsure[target.lane];
+          return {31'd0, halted_flag[target.lane]};
+        end
         default: begin
           known = 0;
           return '0;
