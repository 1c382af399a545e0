--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,6 +26,12 @@
 port register (port 3 first) and every top register back against the reset
 values, from the first cycle of ``cfg_in_ready``.
 
+Every STATUS response is also checked on its own. Bit 3 (rx aligned) may
+not be set together with bit 1 (rx in reset), nor while any lane lock bit
+(bits 7:4) is 0. Release 1.1 fails the second check in the cycle in which a
+lane lock bit falls, because its bit 3 comes from a register that follows
+the lock bits one cycle late. Release 1.2 (ECO 1) masks bit 3 with them.
+
 Counters are checked against counts the bench keeps per cycle. A read
 samples somewhere between its request and its response, and an increment
 takes up to 24 cycles from the pin to the counter, so a read must fall in
@@ -63,9 +69,9 @@
 Runs
 ----
 
-The sign-off list has eleven runs, about 28 s in all in Verilator. The
-survivors of the sign-off mutant check, and why no test at the pins
-catches them, are in ``mutants.rst``.
+The sign-off list has twelve runs, about 31 s in all in Verilator, of which
+``status_snapshot`` takes about 4 s. The survivors of the sign-off mutant
+check, and why no test at the pins catches them, are in ``mutants.rst``.
 
 ===  ===================================================================  ===========================================================
 #    Plusargs                                                             Checks
@@ -126,8 +132,24 @@
                                                                           read back to back across each loss, and further losses
                                                                           follow until some read has sampled each cycle around a
                                                                           loss. No read may show rx aligned (bit 3) with rx in reset
-                                                                          (bit 1). A lane with every other marker spoiled never locks
-                                                                          and is not reported as skew.
+                                                                          (bit 1) or with a lane unlocked. A lane with every other
+                                                                          marker spoiled never locks and is not reported as skew.
+12   ``+test=status_snapshot``                                            Three markers in a row spoiled on one lane of every port,
+                                                                          the ports a marker period apart. One STATUS read of each
+                                                                          port a loss, placed against the fall of ``rs_dec_valid`` by
+                                                                          its response. The issue cycle moves by a cycle a loss until
+                                                                          reads one cycle apart show the lane locked and unlocked,
+                                                                          and losses go on until every lane of every port has been
+                                                                          read in the first cycle after its lock bit fell. EVENTS
+                                                                          bit 2 and RX_LOCK_LOST after each loss. Then RX_RESET
+                                                                          writes and lock losses on every port, one STATUS read of
+                                                                          each port a reset, moved until reads one cycle apart show
+                                                                          the last cycle of the hold (bit 1) and the first after it.
+                                                                          The read of the last hold cycle must be answered one cycle
+                                                                          further from the last ``rs_dec`` beat after a lock loss
+                                                                          than after a write. Then FEC lane 0 on two lanes of every
+                                                                          port: all four lanes lock, but STATUS bit 3 and
+                                                                          ``rs_dec_valid`` stay 0.
 ===  ===================================================================  ===========================================================
 
 Readings of the specification
@@ -164,10 +186,19 @@
   ``rs_dec_valid`` and an aligned port sends on ``rs_dec`` every cycle. No
   STATUS read may therefore show bit 3 with bit 1. In the RTL both are set in
   the cycle after an RX_RESET write, but requests are carried out one at a
-  time, so no read can sample there. The lane lock bits are not checked
-  against bit 3, because after a lock loss the RTL still reports the port
-  aligned in the cycle in which a lane bit falls, and the document does not
-  say whether the STATUS fields are sampled together.
+  time, so no read can sample there.
+- A read's first response word comes a fixed number of cycles after its
+  sample cycle, one cycle more for each port from 0 to 3. The receive reset
+  that a lock loss starts, and with it the fall of ``rs_dec_valid``, comes a
+  fixed number of cycles after the lane lock bit falls. The
+  ``status_snapshot`` run therefore tells from the time between a read's
+  response and the fall which cycle of a loss or of a hold the read sampled.
+- STATUS bit 1 reads 1 for exactly 455 cycles after an RX_RESET write and
+  after a lock loss alike. ``rs_dec_valid`` is already 0 in the first of
+  them after a lock loss and only from the second after a write, so the read
+  that samples the last cycle of the hold is answered one cycle further from
+  the last ``rs_dec`` beat after a lock loss. The end of the hold is used
+  because no read can sample its first cycle after a write (see above).
 - The four cycles of a register write are counted from the data word of a
   request that does not queue behind others. A CONTROL write queued behind
   three other writes was seen to reset its port later than that, so the
--- a/tb/cfg_driver.sv
+++ b/tb/cfg_driver.sv
@@ -244,6 +244,10 @@
     end else if (r.target < PORTS && r.address == 2 && !r.expect_error &&
                  response_words[1][3] && response_words[1][1]) begin
       fail($sformatf("port %0d STATUS %h shows rx aligned while rx is in reset", r.target, response_words[1]));
+    end else if (r.target < PORTS && r.address == 2 && !r.expect_error &&
+                 response_words[1][3] && response_words[1][7:4] != 4'hF) begin
+      fail($sformatf("port %0d STATUS %h shows rx aligned with lane lock bits %b", r.target, response_words[1],
+                     response_words[1][7:4]));
     end
     error_flag[r.id] = response_words[0][30];
     read_data[r.id] = '0;
--- a/tb/crozon_fec_tb.sv
+++ b/tb/crozon_fec_tb.sv
@@ -251,13 +251,15 @@
     end
   end
 
-  // last fall of rs_dec_valid on each port
+  // last fall and rise of rs_dec_valid on each port
   longint   dec_fall[PORTS];
+  longint   dec_rise[PORTS];
   bit [3:0] dec_valid_before;
 
   always @(posedge clk) begin
     for (int p = 0; p < PORTS; p++) begin
       if (dec_valid_before[p] && rs_dec_valid[p] !== 1'b1) dec_fall[p] = cycle;
+      if (!dec_valid_before[p] && rs_dec_valid[p] === 1'b1) dec_rise[p] = cycle;
       dec_valid_before[p] = (rs_dec_valid[p] === 1'b1);
     end
   end
@@ -1641,6 +1643,387 @@
     end
   endtask
 
+  // STATUS reads placed against a lock loss by the fall of rs_dec_valid. A
+  // read's response follows its sample cycle, and rs_dec_valid's fall follows
+  // the first cycle of a lane's lock loss, by fixed numbers of cycles, so
+  // reads with the same offset from the fall sampled the same cycle of the
+  // loss. Offsets are kept per port, since the read return chain adds a cycle
+  // for each port.
+  localparam int NO_OFFSET = 100000;
+
+  int snapshot_aim[PORTS];
+  int snapshot_locked[PORTS];
+  int snapshot_lost[PORTS];
+  int snapshot_offsets[PORTS][$];
+  int snapshot_lanes[PORTS][$];
+
+  function automatic bit snapshot_found(int p);
+    return snapshot_lost[p] == snapshot_locked[p] + 1;
+  endfunction
+
+  function automatic string offset_text(int offset);
+    return (offset == NO_OFFSET || offset == -NO_OFFSET) ? "none" : $sformatf("%0d", offset);
+  endfunction
+
+  function automatic bit [3:0] snapshot_lanes_hit(int p);
+    bit [3:0] hit;
+    hit = '0;
+    if (!snapshot_found(p)) return hit;
+    for (int i = 0; i < snapshot_offsets[p].size(); i++) begin
+      if (snapshot_offsets[p][i] == snapshot_lost[p]) hit[snapshot_lanes[p][i]] = 1'b1;
+    end
+    return hit;
+  endfunction
+
+  // One STATUS read of port p, issued snapshot_aim[p] cycles after lane k's
+  // third spoiled marker in a row (marker 'index') left pma_tx. The aim then
+  // moves towards the first cycle after the lock bit falls.
+  task automatic snapshot_read(int p, int k, int index);
+    int        lane;
+    int        id;
+    int        offset;
+    int        target;
+    longint    marker;
+    longint    limit;
+    bit [31:0] status;
+    lane = 4 * p + k;
+    limit = cycle + 3000;
+    while (u_channel.marker_cycles[lane].size() <= index && cycle < limit) step(1);
+    if (u_channel.marker_cycles[lane].size() <= index) begin
+      fail($sformatf("port %0d lane %0d: marker %0d never passed the channel", p, k, index));
+      return;
+    end
+    marker = u_channel.marker_cycles[lane][index];
+    if (cycle > marker + longint'(snapshot_aim[p])) begin
+      fail($sformatf("port %0d lane %0d: STATUS read due %0d cycles after the third missed marker, already %0d",
+                     p, k, snapshot_aim[p], cycle - marker));
+      return;
+    end
+    while (cycle < marker + longint'(snapshot_aim[p])) step(1);
+    id = u_cfg.submit(0, p, 2, '0);
+    u_cfg.wait_done(id);
+    limit = cycle + 60;
+    while (dec_fall[p] == 0 && cycle < limit) step(1);
+    if (dec_fall[p] < marker || dec_fall[p] > marker + 40) begin
+      fail($sformatf("port %0d lane %0d: rs_dec_valid last fell at cycle %0d, the third missed marker in a row left pma_tx at %0d",
+                     p, k, dec_fall[p], marker));
+      return;
+    end
+
+    status = u_cfg.read_data[id][31:0];
+    offset = int'(u_cfg.time_response[id] - dec_fall[p]);
+    if (status[7:4] == 4'hF && !status[1]) begin
+      if (offset > snapshot_locked[p]) snapshot_locked[p] = offset;
+    end else if (status[7:4] == ~(4'b0001 << k) && !status[1]) begin
+      if (offset < snapshot_lost[p]) snapshot_lost[p] = offset;
+      snapshot_offsets[p].push_back(offset);
+      snapshot_lanes[p].push_back(k);
+    end
+    if (snapshot_locked[p] >= snapshot_lost[p]) begin
+      fail($sformatf("port %0d STATUS shows every lane locked at offset %0d from the fall of rs_dec_valid, and a lane unlocked at %0d",
+                     p, snapshot_locked[p], snapshot_lost[p]));
+    end
+    if (verbose) begin
+      note($sformatf("port %0d lane %0d: STATUS %h issued %0d cycles after the marker, response %0d cycles from the fall of rs_dec_valid",
+                     p, k, status, snapshot_aim[p], offset));
+    end
+
+    if (snapshot_found(p)) target = snapshot_lost[p];
+    else if (snapshot_locked[p] != -NO_OFFSET) target = snapshot_locked[p] + 1;
+    else if (snapshot_lost[p] != NO_OFFSET) target = snapshot_lost[p] - 1;
+    else target = offset - 2;
+    snapshot_aim[p] += target - offset;
+  endtask
+
+  // STATUS reads placed against the end of the receive hold by the fall of
+  // rs_dec_valid, after RX_RESET writes (cause 0) and lock losses (cause 1).
+  // The hold lasts 455 cycles for both causes, so the read that samples its
+  // last cycle lies one cycle further from the last rs_dec beat after a lock
+  // loss, where rs_dec_valid is already 0 in the first cycle of the hold.
+  localparam int HOLD_WRITE = 0;
+  localparam int HOLD_LOCK = 1;
+  localparam int HOLD_TRIES = 10;
+
+  int hold_aim[PORTS][2];
+  int hold_set[PORTS][2];
+  int hold_clear[PORTS][2];
+
+  function automatic bit hold_found(int p, int cause);
+    return hold_clear[p][cause] == hold_set[p][cause] + 1;
+  endfunction
+
+  function automatic bit hold_pending(int cause);
+    for (int p = 0; p < PORTS; p++) begin
+      if (!hold_found(p, cause)) return 1;
+    end
+    return 0;
+  endfunction
+
+  // One STATUS read of port p, issued hold_aim cycles after the anchor (the
+  // RX_RESET write, or the third missed marker leaving pma_tx)
+  task automatic hold_read(int p, int cause, longint anchor);
+    string     what;
+    int        id;
+    int        offset;
+    int        target;
+    bit [31:0] status;
+    what = (cause == HOLD_WRITE) ? "RX_RESET write" : "lock loss";
+    if (cycle > anchor + longint'(hold_aim[p][cause])) begin
+      fail($sformatf("port %0d %s: STATUS read due %0d cycles after it, already %0d",
+                     p, what, hold_aim[p][cause], cycle - anchor));
+      return;
+    end
+    while (cycle < anchor + longint'(hold_aim[p][cause])) step(1);
+    id = u_cfg.submit(0, p, 2, '0);
+    u_cfg.wait_done(id);
+    if (dec_fall[p] < anchor || dec_fall[p] > anchor + 40) begin
+      fail($sformatf("port %0d %s: rs_dec_valid was not 1 up to the receive reset (last fall at cycle %0d, reset at %0d)",
+                     p, what, dec_fall[p], anchor));
+      return;
+    end
+
+    status = u_cfg.read_data[id][31:0];
+    offset = int'(u_cfg.time_response[id] - dec_fall[p]);
+    if (offset < int'(RX_HOLD) - 40 || offset > int'(RX_HOLD) + 60) begin
+      fail($sformatf("port %0d %s: STATUS read answered %0d cycles after the fall of rs_dec_valid, away from the end of the hold",
+                     p, what, offset));
+      return;
+    end
+    if (status[1]) begin
+      if (offset > hold_set[p][cause]) hold_set[p][cause] = offset;
+    end else begin
+      if (offset < hold_clear[p][cause]) hold_clear[p][cause] = offset;
+    end
+    if (hold_set[p][cause] >= hold_clear[p][cause]) begin
+      fail($sformatf("port %0d %s: STATUS bit 1 reads 1 at %0d cycles from the fall of rs_dec_valid and 0 at %0d",
+                     p, what, hold_set[p][cause], hold_clear[p][cause]));
+    end
+    if (verbose) begin
+      note($sformatf("port %0d %s: STATUS %h issued %0d cycles after it, response %0d cycles from the fall of rs_dec_valid",
+                     p, what, status, hold_aim[p][cause], offset));
+    end
+
+    // halve the gap once both sides are seen, else step one cycle
+    if (hold_set[p][cause] != -NO_OFFSET && hold_clear[p][cause] != NO_OFFSET) begin
+      target = (hold_set[p][cause] + hold_clear[p][cause] + 1) / 2;
+    end else if (hold_set[p][cause] != -NO_OFFSET) begin
+      target = hold_set[p][cause] + 1;
+    end else begin
+      target = hold_clear[p][cause] - 1;
+    end
+    hold_aim[p][cause] += target - offset;
+  endtask
+
+  // RX_RESET writes and lock losses on every port until reads one cycle
+  // apart show the last cycle of the hold and the first after it, for both
+  // causes. Returns the lock losses per port.
+  task automatic check_hold_end(output int losses[PORTS]);
+    int        tries;
+    int        lane;
+    int        distance[2];
+    longint    start;
+    longint    limit;
+    longint    marker;
+    longint    written[PORTS];
+    for (int p = 0; p < PORTS; p++) begin
+      losses[p] = 0;
+      hold_aim[p][HOLD_WRITE] = int'(RX_HOLD) - 1;
+      hold_aim[p][HOLD_LOCK] = snapshot_aim[p] + int'(RX_HOLD) + 1;
+      for (int c = 0; c < 2; c++) begin
+        hold_set[p][c] = -NO_OFFSET;
+        hold_clear[p][c] = NO_OFFSET;
+      end
+    end
+
+    for (tries = 0; tries < HOLD_TRIES && (hold_pending(HOLD_WRITE) || hold_pending(HOLD_LOCK)); tries++) begin
+      // RX_RESET writes 64 cycles apart
+      if (hold_pending(HOLD_WRITE)) begin
+        start = cycle;
+        for (int p = 0; p < PORTS; p++) begin
+          if (hold_found(p, HOLD_WRITE)) continue;
+          while (cycle < start + 64 * p) step(1);
+          rx_clean[p] = 0;
+          dec_fall[p] = 0;
+          reg_write(p, 0, 32'h2);
+          written[p] = rx_reset_write[p];
+        end
+        for (int p = 0; p < PORTS; p++) begin
+          if (!hold_found(p, HOLD_WRITE)) hold_read(p, HOLD_WRITE, written[p]);
+        end
+        wait_links(3, 12000);
+        for (int p = 0; p < PORTS; p++) begin
+          reg_write(p, 3, 32'hF);
+          rx_clean[p] = 1;
+        end
+      end
+
+      // lock losses a marker period apart
+      if (hold_pending(HOLD_LOCK)) begin
+        for (int p = 0; p < PORTS; p++) begin
+          if (hold_found(p, HOLD_LOCK)) continue;
+          lane = 4 * p + (tries + p) % 4;
+          rx_clean[p] = 0;
+          dec_fall[p] = 0;
+          u_channel.marker_cycles[lane].delete();
+          u_channel.spoil_plan[lane].delete();
+          for (int i = 0; i < p; i++) u_channel.spoil_plan[lane].push_back(0);
+          for (int i = 0; i < 3; i++) u_channel.spoil_plan[lane].push_back(1);
+          losses[p]++;
+        end
+        for (int p = 0; p < PORTS; p++) begin
+          if (hold_found(p, HOLD_LOCK)) continue;
+          lane = 4 * p + (tries + p) % 4;
+          limit = cycle + 3000;
+          while (u_channel.marker_cycles[lane].size() <= p + 2 && cycle < limit) step(1);
+          if (u_channel.marker_cycles[lane].size() <= p + 2) begin
+            fail($sformatf("port %0d lane %0d: marker %0d never passed the channel", p, lane % 4, p + 2));
+            continue;
+          end
+          marker = u_channel.marker_cycles[lane][p + 2];
+          hold_read(p, HOLD_LOCK, marker);
+        end
+        limit = cycle + 3000;
+        while (!spoil_plans_done() && cycle < limit) step(10);
+        wait_links(3, 12000);
+        for (int p = 0; p < PORTS; p++) begin
+          if (losses[p] == 0 || rx_clean[p]) continue;
+          expect_reg(p, 3, 32'hF, 32'h4, $sformatf("port %0d EVENTS after lock loss %0d of the hold check", p, losses[p]));
+          reg_write(p, 3, 32'hF);
+          rx_clean[p] = 1;
+        end
+      end
+    end
+
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = 0; c < 2; c++) begin
+        if (!hold_found(p, c)) begin
+          fail($sformatf("port %0d: no two STATUS reads one cycle apart across the end of the hold after an %s in %0d tries (latest offset read in reset %s, earliest out of it %s)",
+                         p, (c == HOLD_WRITE) ? "RX_RESET write" : "lock loss", tries,
+                         offset_text(hold_set[p][c]), offset_text(hold_clear[p][c])));
+        end
+        distance[c] = hold_set[p][c] + 1;
+      end
+      if (!hold_found(p, HOLD_WRITE) || !hold_found(p, HOLD_LOCK)) continue;
+      if (distance[HOLD_LOCK] != distance[HOLD_WRITE] + 1) begin
+        fail($sformatf("port %0d: the read of the last hold cycle is answered %0d cycles after the last rs_dec_valid cycle after a lock loss and %0d after an RX_RESET write, expected one more after a lock loss",
+                       p, distance[HOLD_LOCK], distance[HOLD_WRITE]));
+      end else if (verbose) begin
+        note($sformatf("port %0d: last hold cycle read %0d cycles after the last rs_dec beat after a lock loss, %0d after a write, in %0d tries",
+                       p, distance[HOLD_LOCK], distance[HOLD_WRITE], tries));
+      end
+    end
+  endtask
+
+  // One lane of every port loses its lock per round, the ports a marker
+  // period apart, until a STATUS read of each port has sampled the first
+  // cycle after the lock bit fell, for each of its lanes. Then every port
+  // gets one FEC lane on two of its lanes.
+  task automatic test_status_snapshot();
+    int        rounds;
+    int        lane[PORTS];
+    int        hold_losses[PORTS];
+    bit        done;
+    bit [3:0]  hit;
+    longint    limit;
+    longint    start;
+    bit [31:0] status;
+    bit [31:0] events;
+    for (int j = 0; j < LANES; j++) u_channel.delay_bits[j] = 50;
+    bring_up(2, 16'h0000, 12000);
+    for (int p = 0; p < PORTS; p++) begin
+      clear_counter(p, 13);
+      snapshot_aim[p] = 2;
+      snapshot_locked[p] = -NO_OFFSET;
+      snapshot_lost[p] = NO_OFFSET;
+    end
+
+    rounds = 0;
+    done = 0;
+    while (!done && rounds < 24) begin
+      for (int p = 0; p < PORTS; p++) begin
+        hit = snapshot_lanes_hit(p);
+        lane[p] = (rounds + p) % 4;
+        if (snapshot_found(p)) begin
+          for (int k = 3; k >= 0; k--) if (!hit[k]) lane[p] = k;
+        end
+        rx_clean[p] = 0;
+        dec_fall[p] = 0;
+        u_channel.marker_cycles[4*p + lane[p]].delete();
+        u_channel.spoil_plan[4*p + lane[p]].delete();
+        for (int i = 0; i < p; i++) u_channel.spoil_plan[4*p + lane[p]].push_back(0);
+        for (int i = 0; i < 3; i++) u_channel.spoil_plan[4*p + lane[p]].push_back(1);
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        snapshot_read(p, lane[p], p + 2);
+      end
+      limit = cycle + 3000;
+      while (!spoil_plans_done() && cycle < limit) step(10);
+      wait_links(3, 12000);
+      for (int p = 0; p < PORTS; p++) begin
+        expect_reg(p, 3, 32'hF, 32'h4, $sformatf("port %0d EVENTS after lock loss %0d", p, rounds));
+        reg_write(p, 3, 32'hF);
+        rx_clean[p] = 1;
+      end
+      rounds++;
+      done = 1;
+      for (int p = 0; p < PORTS; p++) begin
+        if (snapshot_lanes_hit(p) != 4'hF) done = 0;
+      end
+    end
+
+    for (int p = 0; p < PORTS; p++) begin
+      hit = snapshot_lanes_hit(p);
+      if (!snapshot_found(p)) begin
+        fail($sformatf("port %0d: no STATUS read reached the first cycle of a lock loss in %0d losses (latest offset read locked %s, earliest unlocked %s)",
+                       p, rounds, offset_text(snapshot_locked[p]), offset_text(snapshot_lost[p])));
+      end else if (hit != 4'hF) begin
+        fail($sformatf("port %0d: STATUS read in the first cycle of a lock loss on lanes %b only, in %0d losses", p, hit, rounds));
+      end else if (verbose) begin
+        note($sformatf("port %0d: STATUS read in the first cycle of a lock loss on every lane, offset %0d", p, snapshot_lost[p]));
+      end
+    end
+
+    check_hold_end(hold_losses);
+
+    // FEC lane 0 on physical lanes 0 and 1 of every port: all four lanes
+    // lock, but with two lanes of one number the port must never align
+    for (int p = 0; p < PORTS; p++) begin
+      rx_clean[p] = 0;
+      reg_write(p, 0, 32'h2);
+      u_channel.route[4*p + 1] = 4 * p;
+    end
+    start = cycle;
+    limit = cycle + 6000;
+    for (int p = 0; p < PORTS; p++) begin
+      do begin
+        reg_read(p, 2, status);
+      end while (status[7:4] != 4'hF && cycle < limit);
+    end
+    step(3 * 1360 * am_period[0] / 25);
+    for (int p = 0; p < PORTS; p++) begin
+      reg_read(p, 2, status);
+      reg_read(p, 3, events);
+      if (status[15:0] != 16'hE0F4 || events[3:0] != 4'h0 || dec_rise[p] > start) begin
+        fail($sformatf("port %0d with FEC lane 0 on physical lanes 0 and 1: STATUS %h, EVENTS %h, rs_dec_valid %s",
+                       p, status, events, (dec_rise[p] > start) ? "rose" : "stayed 0"));
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      u_channel.route[4*p + 1] = 4 * p + 1;
+      reg_write(p, 0, 32'h2);
+    end
+    wait_links(3, 12000);
+
+    for (int p = 0; p < PORTS; p++) begin
+      rx_clean[p] = 1;
+      expect_counter(p, 13, longint'(rounds) + longint'(hold_losses[p]), "RX_LOCK_LOST");
+    end
+    step(300);
+    for (int p = 0; p < PORTS; p++) begin
+      check_port_status(p, 8'hE4);
+    end
+  endtask
+
   // Port 0 fed the golden block file, lanes compared with the golden lane file
   task automatic test_golden();
     bit [65:0] blocks[410];
@@ -1777,6 +2160,7 @@
       "counters":    test_counters();
       "golden":      test_golden();
       "markers":     test_markers();
+      "status_snapshot": test_status_snapshot();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
