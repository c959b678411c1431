diff --git a/model/ogu_ref_pkg.sv b/model/ogu_ref_pkg.sv
index 46c345e..de83a57 100644
--- a/model/ogu_ref_pkg.sv
+++ b/model/ogu_ref_pkg.sv
@@ -36,9 +36,22 @@ package ogu_ref_pkg;
     logic [1:0] op;
   } cell_update_t;
 
-  localparam logic [7:0] HIT_INC_RESET = 8'sd7;
-  localparam logic [7:0] FREE_INC_RESET = -8'sd3;
-  localparam logic [7:0] THRESHOLD_RESET = 8'sd8;
+  localparam logic [7:0] HIT_INC_RESET = 8'sd9;
+  localparam logic [7:0] FREE_INC_RESET = -8'sd2;
+  localparam logic [7:0] THRESHOLD_RESET = 8'sd16;
+
+  // top ID: block identity, revision and walker count
+  localparam logic [7:0] BLOCK_ID = 8'h4F;
+  localparam logic [3:0] REVISION = 4'd1;
+
+  function automatic logic [15:0] top_id(int walkers);
+    return {BLOCK_ID, REVISION, 4'(walkers)};
+  endfunction
+
+  // ring-side CONTROL, and the core's copy of RAY_ENABLE loaded from it
+  localparam logic [15:0] CONTROL_RESET = 16'h0000;
+  logic [15:0] control = CONTROL_RESET;
+  bit ray_enable = 1'b0;
 
   // staged and active configuration per slice
   logic [7:0] staged_hit_inc [4] = '{4{HIT_INC_RESET}};
@@ -209,8 +222,15 @@ package ogu_ref_pkg;
     expected_count = 0;
   endfunction
 
-  // Core reset: scan state, counts and grid
+  // Take a CONTROL write that the station did not refuse
+  function automatic void write_control(logic [15:0] value);
+    control = {15'd0, value[0]};
+    ray_enable = value[0];
+  endfunction
+
+  // Core reset: scan state, counts, grid and the reload of RAY_ENABLE
   function automatic void reset_core();
+    ray_enable = control[0];
     scan_open = 1'b0;
     closed_valid = 1'b0;
     forget_records();
@@ -222,6 +242,7 @@ package ogu_ref_pkg;
   endfunction
 
   function automatic void reset_ring();
+    control = CONTROL_RESET;
     for (int slice = 0; slice < 4; slice++) begin
       staged_hit_inc[slice] = HIT_INC_RESET;
       staged_free_inc[slice] = FREE_INC_RESET;
diff --git a/tb/ogu_tb.sv b/tb/ogu_tb.sv
index 38ab8a4..9766a66 100644
--- a/tb/ogu_tb.sv
+++ b/tb/ogu_tb.sv
@@ -55,6 +55,13 @@ module ogu_tb;
   localparam logic [15:0] COMMAND_CLEAR = 16'd1;
   localparam logic [15:0] COMMAND_BIST = 16'd2;
 
+  // reset values of the register map, with eight walkers
+  localparam logic [15:0] TOP_ID_VALUE = 16'h4f18;
+  localparam logic [15:0] CONTROL_RESET = 16'h0000;
+  localparam logic [15:0] HIT_INC_RESET = 16'h0009;
+  localparam logic [15:0] FREE_INC_RESET = 16'h00fe;
+  localparam logic [15:0] THRESHOLD_RESET = 16'h0010;
+
   // ports
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -180,6 +187,20 @@ module ogu_tb;
   int core_low_cycles = 0;
   longint ray_held_cycles = 0;
 
+  // Set while RAY_ENABLE is 0 after a reset or a write, until the bench writes it to 1
+  bit ray_port_closed = 1'b0;
+  bit ray_ready_flagged = 1'b0;
+  bit ray_taken_flagged = 1'b0;
+  longint ray_closed_offered = 0;
+  longint ray_enable_write_cycle = 0;
+
+  function automatic void close_ray_port();
+    ray_port_closed = 1'b1;
+    ray_ready_flagged = 1'b0;
+    ray_taken_flagged = 1'b0;
+    ray_closed_offered = 0;
+  endfunction
+
   function automatic void send_ray(logic [71:0] ray);
     ray_queue.push_back(ray);
   endfunction
@@ -196,6 +217,17 @@ module ogu_tb;
 
     if (ray_valid && !ray_ready)
       ray_held_cycles++;
+    // report each kind once while the port is closed
+    if (rst_n && ray_port_closed) begin
+      if (ray_valid)
+        ray_closed_offered++;
+      if (ray_valid && ray_ready && !ray_taken_flagged)
+        fail("ray taken before the RAY_ENABLE write");
+      else if (ray_ready && !ray_ready_flagged)
+        fail("ray_ready high before the RAY_ENABLE write");
+      ray_taken_flagged |= ray_valid && ray_ready;
+      ray_ready_flagged |= ray_ready;
+    end
     if (ray_valid && ray_ready) begin
       if (!rst_n && core_low_cycles >= RESET_GRACE_CYCLES)
         fail("ray taken while the core is in reset");
@@ -407,6 +439,9 @@ module ogu_tb;
     else if (frame.header[15] != write || frame.header[12:0] != {3'(station), 10'(address)}) begin
       fail($sformatf("ring header returned as 0x%04x for station %0d address 0x%03x", frame.header, station, address));
     end
+    else if (write && station == TOP_STATION && address == TOP_CONTROL && taken && !refused) begin
+      ogu_ref_pkg::write_control(value);
+    end
   endtask
 
   // A frame's header is sampled at ring_out RING_RETURN_EDGES ring edges after ring_in sampled it, one register per
@@ -476,16 +511,72 @@ module ogu_tb;
 
   function automatic void after_core_reset();
     ogu_ref_pkg::reset_core();
+    if (ogu_ref_pkg::ray_enable)
+      ray_port_closed = 1'b0;
+    else
+      close_ray_port();
     for (int slice = 0; slice < 4; slice++)
       reset_record_counts(slice);
     records_seen = 0;
   endfunction
 
-  // Both resets from power-up
+  // Wait until the top STATUS drops CORE_BUSY, which it holds through the CONTROL reload and the clear
+  task automatic wait_core_open(int limit);
+    logic [15:0] status;
+    longint start;
+    start = now();
+    do
+      ring_read(TOP_STATION, TOP_STATUS, status);
+    while (status[0] && now() - start < limit);
+    if (status[0])
+      fail($sformatf("top STATUS 0x%04x still CORE_BUSY after %0d cycles", status, limit));
+  endtask
+
+  // Open a port that RAY_ENABLE holds. The core has reloaded CONTROL when CORE_BUSY falls, so from then on only the
+  // write can open the port, and the ray waiting at the write must be taken within the write spacing.
+  task automatic open_ray_port(string what);
+    frame_t frame;
+    bit returned;
+    bit waiting;
+    int taken_before;
+    longint written;
+    wait_core_open(4000);
+    check_register(TOP_STATION, TOP_CONTROL, CONTROL_RESET, 16'hffff, {what, ": CONTROL ahead of the RAY_ENABLE write"});
+    if (ray_ready)
+      fail($sformatf("%s: ray_ready high with RAY_ENABLE 0", what));
+    taken_before = accept_cycles.size();
+
+    // write RAY_ENABLE
+    ring_frames.delete();
+    ring_send(1'b1, TOP_STATION, TOP_CONTROL, 16'h0001);
+    written = now();
+    ray_enable_write_cycle = written;
+    waiting = ray_valid;
+    ray_port_closed = 1'b0;
+    ring_idle();
+    ring_receive(frame, returned);
+    if (!returned || !frame.header[14] || frame.header[13])
+      fail($sformatf("%s: RAY_ENABLE write returned header 0x%04x, expected it taken", what, frame.header));
+    else
+      ogu_ref_pkg::write_control(16'h0001);
+    ring_cycles(CORE_WRITE_SPACING);
+
+    // the waiting ray goes first
+    if (waiting && accept_cycles.size() == taken_before)
+      fail($sformatf("%s: ray waiting at the RAY_ENABLE write not taken within %0d ring cycles", what,
+                     CORE_WRITE_SPACING));
+    else if (waiting)
+      note($sformatf("%s: ray held %0d cycles with RAY_ENABLE 0, taken %0d cycles after the write", what,
+                     ray_closed_offered, accept_cycles[taken_before] - written));
+    wait_ray_ready(4000);
+  endtask
+
+  // Both resets from power-up, then RAY_ENABLE
   task automatic start_up();
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     ogu_tb_pkg::expect_clear();
+    ogu_ref_pkg::reset_ring();
     ring_cycles(RING_RESET_CYCLES + 1);
     @(posedge clk);
     #(CORE_DRIVE_DELAY);
@@ -494,9 +585,8 @@ module ogu_tb;
     @(posedge ring_clk);
     #(RING_DRIVE_DELAY);
     ring_rst_n = 1'b1;
-    ogu_ref_pkg::reset_ring();
     ring_cycles(RING_WAKE_CYCLES);
-    wait_ray_ready(4000);
+    open_ray_port("start-up");
     check_cleared("start-up");
     note("start-up done");
   endtask
@@ -517,10 +607,12 @@ module ogu_tb;
     #(RING_DRIVE_DELAY);
     ring_rst_n = 1'b0;
     ring_in_valid = 1'b0;
+
+    // Reset the model's ring side at once, because a core reset released first loads it only after this one.
+    ogu_ref_pkg::reset_ring();
     ring_cycles(cycles);
     #(RING_DRIVE_DELAY);
     ring_rst_n = 1'b1;
-    ogu_ref_pkg::reset_ring();
     ring_frames.delete();
   endtask
 
@@ -751,10 +843,10 @@ module ogu_tb;
     int x1;
     int y1;
     ring_read(TOP_STATION, TOP_ID, id);
-    if (id[15:8] != 8'h4f || id[7:0] < 6 || id[7:0] > 8)
+    if (id[15:8] != ogu_ref_pkg::BLOCK_ID || id[7:4] != ogu_ref_pkg::REVISION || id[3:0] < 6 || id[3:0] > 8)
       fail($sformatf("top ID reads 0x%04x", id));
     else
-      num_walkers = int'(id[7:0]);
+      num_walkers = int'(id[3:0]);
 
     rays = 720;
     for (int ray = 0; ray < rays; ray++) begin
@@ -1360,7 +1452,7 @@ module ogu_tb;
         check_all("random before the new configuration");
         if (seed == 1) begin
           for (int slice = 0; slice < 4; slice++)
-            stage_config(slice, 8'sd5, -8'sd2, 8'sd3);
+            stage_config(slice, 8'sd5, -8'sd1, 8'sd3);
         end
         else begin
           for (int slice = 0; slice < 4; slice++)
@@ -1436,7 +1528,7 @@ module ogu_tb;
     send_ray(make_ray(16, 10, 18, 10, 1'b0, 1'b0, 8));
     send_ray(make_ray(200, 10, 18, 10, 1'b0, 1'b0, 9));
     check_all("limits: origin outside opens a scan");
-    check_cell(16, 10, {-8'sd3, 6'd8, 2'd0}, "limits: implicit close by a ray with its origin outside");
+    check_cell(16, 10, {-8'sd2, 6'd8, 2'd0}, "limits: implicit close by a ray with its origin outside");
     ring_read(TOP_STATION, TOP_STATUS, status);
     if (!status[1])
       fail($sformatf("top STATUS 0x%04x with scan 9 opened by a ray outside: SCAN_OPEN must be set", status));
@@ -1513,12 +1605,86 @@ module ogu_tb;
         stage_config(slice, 8'sd2 + 8'(write), -8'sd1 - 8'(write), 8'sd4 + 8'(slice));
   endtask
 
-  task automatic reset_mid_traffic(bit core, bit ring, int extra_cycles, string what);
+  // Staged registers of every slice, which hold the defaults after a ring reset
+  task automatic check_staged(string what);
+    for (int slice = 0; slice < 4; slice++) begin
+      check_register(4 + slice, SLICE_HIT_INC, {8'h00, ogu_ref_pkg::staged_hit_inc[slice]}, 16'hffff,
+                     $sformatf("%s: slice %0d HIT_INC", what, slice));
+      check_register(4 + slice, SLICE_FREE_INC, {8'h00, ogu_ref_pkg::staged_free_inc[slice]}, 16'hffff,
+                     $sformatf("%s: slice %0d FREE_INC", what, slice));
+      check_register(4 + slice, SLICE_THRESHOLD, {8'h00, ogu_ref_pkg::staged_threshold[slice]}, 16'hffff,
+                     $sformatf("%s: slice %0d THRESHOLD", what, slice));
+    end
+  endtask
+
+  task automatic check_staged_defaults(string what);
+    for (int slice = 0; slice < 4; slice++) begin
+      check_register(4 + slice, SLICE_HIT_INC, HIT_INC_RESET, 16'hffff, $sformatf("%s: slice %0d HIT_INC", what, slice));
+      check_register(4 + slice, SLICE_FREE_INC, FREE_INC_RESET, 16'hffff,
+                     $sformatf("%s: slice %0d FREE_INC", what, slice));
+      check_register(4 + slice, SLICE_THRESHOLD, THRESHOLD_RESET, 16'hffff,
+                     $sformatf("%s: slice %0d THRESHOLD", what, slice));
+    end
+  endtask
+
+  // Two scans that hit one cell of each slice and free one cell of each slice, on cells still at 0 after a core reset.
+  // With the default configuration the first hit (+9) stays under THRESHOLD (+16) and gives no record, and the second
+  // (+18) crosses it.
+  task automatic probe_defaults(string what);
+    int y;
+    int scan;
+    int records;
+    bit untouched;
+    y = -1;
+    for (int row = 100; row < 126 && y < 0; row++) begin
+      untouched = 1'b1;
+      for (int x = 96; x < 100; x++)
+        untouched &= ogu_ref_pkg::word_at(x, row) == '0 && ogu_ref_pkg::word_at(x, row + 2) == '0;
+      if (untouched)
+        y = row;
+    end
+    if (y < 0) begin
+      fail($sformatf("%s: no untouched rows left for the default configuration probe", what));
+      return;
+    end
+
+    // two scan numbers apart from the open and the last closed scan
+    scan = 56;
+    while ((ogu_ref_pkg::scan_open && (ogu_ref_pkg::open_scan == 6'(scan) || ogu_ref_pkg::open_scan == 6'(scan + 1)))
+           || (ogu_ref_pkg::closed_valid && (ogu_ref_pkg::closed_scan == 6'(scan)
+                                             || ogu_ref_pkg::closed_scan == 6'(scan + 1))))
+      scan += 2;
+
+    records = records_seen;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int slice = 0; slice < 4; slice++)
+        send_ray(make_ray(96 + slice, y, 96 + slice, y, 1'b0, 1'b0, scan + pass));
+      send_ray(make_ray(96, y + 2, 99, y + 2, 1'b1, 1'b1, scan + pass));
+      check_all($sformatf("%s, default configuration, scan %0d", what, pass + 1));
+      for (int slice = 0; slice < 4; slice++) begin
+        check_cell(96 + slice, y, {(pass == 0) ? 8'sd9 : 8'sd18, 6'(scan + pass), 2'd0},
+                   $sformatf("%s: HIT_INC of slice %0d, scan %0d", what, slice_of(96 + slice, y), pass + 1));
+        check_cell(96 + slice, y + 2, {(pass == 0) ? -8'sd2 : -8'sd4, 6'(scan + pass), 2'd0},
+                   $sformatf("%s: FREE_INC of slice %0d, scan %0d", what, slice_of(96 + slice, y + 2), pass + 1));
+      end
+      if (records_seen - records != 4 * pass)
+        fail($sformatf("%s: %0d records after scan %0d of the probe, expected %0d", what, records_seen - records,
+                       pass + 1, 4 * pass));
+    end
+    note($sformatf("resets: %s: default configuration seen on rows %0d and %0d of every slice", what, y, y + 2));
+    closed_scan = scan + 1;
+  endtask
+
+  task automatic reset_mid_traffic(bit core, bit ring, int extra_cycles, string what, bit probe = 1'b0);
     open_scan = -1;
     closed_scan = -1;
     traffic_burst(3);
     clk_cycles(150 + $urandom_range(400));
     note($sformatf("resets: %s", what));
+
+    // Keep only the ray on the port, so that the probe starts on a nearly empty grid.
+    if (probe)
+      ray_queue.delete();
     fork
       if (core)
         core_reset(CORE_RESET_CYCLES + extra_cycles);
@@ -1527,15 +1693,31 @@ module ogu_tb;
     join
     if (ring) begin
       ring_cycles(RING_WAKE_CYCLES - 2);
-      check_register(TOP_STATION, TOP_ID, 16'h4f00, 16'hff00, "first frame after the ring reset");
+      check_register(TOP_STATION, TOP_ID, TOP_ID_VALUE, 16'hffff, {what, ": first frame after the ring reset"});
     end
     if (core) begin
       slice_counters_valid = 1'b1;
-      wait_ray_ready(4000);
+      if (ray_port_closed)
+        open_ray_port(what);
+      else
+        wait_ray_ready(4000);
       check_cleared(what);
     end
+
+    // identity, staged registers, and the configuration loaded
+    check_register(TOP_STATION, TOP_ID, TOP_ID_VALUE, 16'hffff, {what, ": top ID"});
+    if (ring)
+      check_staged_defaults(what);
+    else
+      check_staged(what);
+    if (ring && !core)
+      check_register(TOP_STATION, TOP_CONTROL, CONTROL_RESET, 16'hffff, {what, ": CONTROL, with rays still taken"});
     open_scan = -1;
     closed_scan = -1;
+    if (probe) begin
+      wait_quiet();
+      probe_defaults(what);
+    end
     traffic_burst(1);
     check_all(what);
   endtask
@@ -1561,13 +1743,13 @@ module ogu_tb;
     reset_mid_traffic(1'b1, 1'b0, 0, "core reset alone after two staged writes");
     check_counters("core reset");
 
-    // ring reset alone returns the staged registers to their defaults
+    // ring reset alone returns the staged registers and CONTROL to their defaults, and the core goes on
     reset_mid_traffic(1'b0, 1'b1, 0, "ring reset alone");
-    check_register(4, SLICE_HIT_INC, 16'h0007, 16'h00ff, "slice 0 HIT_INC after ring reset");
-    check_register(5, SLICE_FREE_INC, 16'h00fd, 16'h00ff, "slice 1 FREE_INC after ring reset");
-    check_register(7, SLICE_THRESHOLD, 16'h0008, 16'h00ff, "slice 3 THRESHOLD after ring reset");
-    reset_mid_traffic(1'b1, 1'b1, 0, "both resets together");
-    reset_mid_traffic(1'b1, 1'b0, $urandom_range(20), "core reset from a random start");
+
+    // the next core reset loads the defaults, and RAY_ENABLE 0 from CONTROL
+    reset_mid_traffic(1'b1, 1'b0, 0, "core reset alone after the ring reset", 1'b1);
+    reset_mid_traffic(1'b1, 1'b1, 0, "both resets together", 1'b1);
+    reset_mid_traffic(1'b1, 1'b0, $urandom_range(20), "core reset from a random start", 1'b1);
 
     // a ray offered during the reset is taken after it
     wait_quiet();
@@ -1619,7 +1801,7 @@ module ogu_tb;
     ring_cycles(RING_WAKE_CYCLES - 2);
     if (ring_frames.size() != 0)
       fail("a frame sent during the ring reset came back");
-    check_register(4, SLICE_HIT_INC, 16'h0007, 16'h00ff, "slice 0 HIT_INC after a write during ring reset");
+    check_register(4, SLICE_HIT_INC, HIT_INC_RESET, 16'hffff, "slice 0 HIT_INC after a write during ring reset");
 
     // resets swept over the cycles of a COMMAND handshake
     for (int offset = 0; offset < 12; offset++)
@@ -1642,7 +1824,11 @@ module ogu_tb;
             fail($sformatf("COMMAND %0d cycles ahead of a core reset returned header 0x%04x, expected 0xd404",
                            offset * 11, frame.header));
           check_return(frame, returned, command_edge);
-          wait_ray_ready(4000);
+
+          if (ray_port_closed)
+            open_ray_port($sformatf("core reset %0d cycles into a COMMAND handshake", offset * 11));
+          else
+            wait_ray_ready(4000);
         end
         else begin
           ring_reset(RING_RESET_CYCLES);
@@ -1780,8 +1966,9 @@ module ogu_tb;
       fail($sformatf("%s: ring returned%s, expected%s", what, flit_list(), (wanted == "") ? " none" : wanted));
   endfunction
 
-  // One frame in one cycle of the window: 0 reads the top ID, 1 writes slice 0 HIT_INC (staged), 2 writes 0 to top
-  // CONTROL and 3 writes slice 1 COMMAND (both core side)
+  // One frame in one cycle of the window: 0 reads the top ID, 1 writes slice 0 HIT_INC (staged), 2 writes top CONTROL
+  // and 3 writes slice 1 COMMAND (both core side). The CONTROL write inverts RAY_ENABLE as the ring side holds it after
+  // the resets, so that a write taken reads back apart from one refused or dropped.
   task automatic window_case(bit core, bit ring, int cycle, int frame, logic [15:0] id);
     string names [4] = '{"ID read", "HIT_INC write", "CONTROL write", "COMMAND write"};
     string what;
@@ -1810,7 +1997,7 @@ module ogu_tb;
       2: begin
         station = TOP_STATION;
         address = TOP_CONTROL;
-        value = 16'h0000;
+        value = '0;
       end
       default: begin
         station = 5;
@@ -1823,6 +2010,8 @@ module ogu_tb;
 
     // send the frame and judge what returns
     pulse_resets(core, ring, 1'b0);
+    if (frame == 2)
+      value = {15'd0, !ogu_ref_pkg::control[0]};
     window_frame(cycle, {write, 2'b00, 3'(station), 10'(address)}, value);
     window_collect();
     if (outcome != DROPPED) begin
@@ -1832,7 +2021,10 @@ module ogu_tb;
     check_flits(what, expected);
     returned = flit_list();
     if (core) begin
-      wait_ray_ready(4000);
+      if (ray_port_closed)
+        wait_core_open(4000);
+      else
+        wait_ray_ready(4000);
       check_cleared(what);
     end
 
@@ -1841,14 +2033,16 @@ module ogu_tb;
       1: begin
         if (outcome == TAKEN)
           ogu_ref_pkg::staged_hit_inc[0] = value[7:0];
-        check_register(4, SLICE_HIT_INC, (outcome == TAKEN) ? value : 16'h0007, 16'h00ff, what);
+        check_register(4, SLICE_HIT_INC, (outcome == TAKEN) ? value : HIT_INC_RESET, 16'hffff, what);
       end
       2: begin
-        check_register(TOP_STATION, TOP_CONTROL, (outcome == TAKEN) ? 16'h0000 : 16'h0001, 16'hffff, what);
+        if (outcome == TAKEN)
+          ogu_ref_pkg::write_control(value);
+        check_register(TOP_STATION, TOP_CONTROL, ogu_ref_pkg::control, 16'hffff, what);
         ring_read(TOP_STATION, TOP_STATUS, status);
         if (status[3] != (outcome == REFUSED))
           fail($sformatf("%s: top STATUS 0x%04x, REFUSED must be %0d", what, status, outcome == REFUSED));
-        if (outcome == TAKEN) begin
+        if (outcome == TAKEN && !value[0]) begin
           ring_cycles(CORE_WRITE_SPACING);
           core_write(TOP_STATION, TOP_CONTROL, 16'h0001);
         end
@@ -1865,6 +2059,8 @@ module ogu_tb;
       default: begin
       end
     endcase
+    if (ray_port_closed)
+      open_ray_port(what);
     if (outcome == TAKEN)
       verdict = "taken";
     else if (outcome == REFUSED)
@@ -1893,6 +2089,13 @@ module ogu_tb;
     // Keep the ring idle for the wake-up time, because the checks below read registers.
     if (ring)
       ring_cycles(RING_WAKE_CYCLES);
+    // After a reset that leaves RAY_ENABLE at 0, the ray waits in every cycle until the write.
+    if (ray_port_closed) begin
+      open_ray_port(what);
+      if (ray_closed_offered < ray_enable_write_cycle - released - 1)
+        fail($sformatf("%s: ray offered in %0d of the %0d cycles up to the RAY_ENABLE write", what, ray_closed_offered,
+                       ray_enable_write_cycle - released));
+    end
     wait_rays_taken(4000);
     if (accept_cycles.size() != 1)
       fail($sformatf("%s: %0d rays taken, expected 1", what, accept_cycles.size()));
@@ -1928,6 +2131,8 @@ module ogu_tb;
     logic [15:0] id;
     ogu_tb_pkg::pairing_check = 1'b1;
     ring_read(TOP_STATION, TOP_ID, id);
+    if (id != TOP_ID_VALUE)
+      fail($sformatf("top ID reads 0x%04x, expected 0x%04x", id, TOP_ID_VALUE));
 
     // ring frames in each cycle of the window
     for (int cycle = 1; cycle <= RING_WAKE_CYCLES; cycle++) begin
@@ -1943,10 +2148,12 @@ module ogu_tb;
     window_case(1'b1, 1'b1, 1, 3, id);
     frame_behind_cut();
 
-    // rays in the first clk cycle
+    // Rays in the first clk cycle. The core reset after the ring reset and the joint reset both leave RAY_ENABLE at 0,
+    // and the last core reset reloads the 1 written after the joint one.
     ray_after_release(1'b0, 1'b1, 30);
-    ray_after_release(1'b1, 1'b1, 32);
-    ray_after_release(1'b1, 1'b0, 34);
+    ray_after_release(1'b1, 1'b0, 32);
+    ray_after_release(1'b1, 1'b1, 34);
+    ray_after_release(1'b1, 1'b0, 36);
     check_counters("reset edge");
   endtask
 
@@ -1979,17 +2186,17 @@ module ogu_tb;
     bit returned;
     ogu_tb_pkg::pairing_check = 1'b1;
 
-    // reset values of every register
-    check_register(TOP_STATION, TOP_ID, 16'h4f00, 16'hff00, "top ID");
+    // reset values of every register, with CONTROL as the start-up wrote it
+    check_register(TOP_STATION, TOP_ID, TOP_ID_VALUE, 16'hffff, "top ID");
     check_register(TOP_STATION, TOP_CONTROL, 16'h0001, 16'hffff, "top CONTROL");
     check_register(TOP_STATION, TOP_STATUS, 16'h0000, 16'h000f, "top STATUS");
     for (int address = TOP_RAYS_ACCEPTED; address <= TOP_SCANS_CLOSED; address++)
       check_register(TOP_STATION, address, 16'h0000, 16'hffff, $sformatf("top counter 0x%03x", address));
     for (int slice = 0; slice < 4; slice++) begin
       check_register(4 + slice, SLICE_ID, 16'h5300 + 16'(slice), 16'hffff, $sformatf("slice %0d ID", slice));
-      check_register(4 + slice, SLICE_HIT_INC, 16'h0007, 16'h00ff, $sformatf("slice %0d HIT_INC", slice));
-      check_register(4 + slice, SLICE_FREE_INC, 16'h00fd, 16'h00ff, $sformatf("slice %0d FREE_INC", slice));
-      check_register(4 + slice, SLICE_THRESHOLD, 16'h0008, 16'h00ff, $sformatf("slice %0d THRESHOLD", slice));
+      check_register(4 + slice, SLICE_HIT_INC, HIT_INC_RESET, 16'hffff, $sformatf("slice %0d HIT_INC", slice));
+      check_register(4 + slice, SLICE_FREE_INC, FREE_INC_RESET, 16'hffff, $sformatf("slice %0d FREE_INC", slice));
+      check_register(4 + slice, SLICE_THRESHOLD, THRESHOLD_RESET, 16'hffff, $sformatf("slice %0d THRESHOLD", slice));
       check_register(4 + slice, SLICE_COMMAND, 16'h0000, 16'hffff, $sformatf("slice %0d COMMAND", slice));
       check_register(4 + slice, SLICE_STATUS, 16'h0002, 16'h001f, $sformatf("slice %0d STATUS", slice));
       check_register(4 + slice, SLICE_BIST_ADDR, 16'h0000, 16'hffff, $sformatf("slice %0d BIST_ADDR", slice));
@@ -2019,7 +2226,7 @@ module ogu_tb;
     for (int slice = 0; slice < 4; slice++) begin
       ring_write(4 + slice, SLICE_HIT_INC, 16'h00a5 + 16'(slice));
       check_register(4 + slice, SLICE_HIT_INC, 16'h00a5 + 16'(slice), 16'h00ff, "HIT_INC read back");
-      ring_write(4 + slice, SLICE_HIT_INC, 16'h0007);
+      ring_write(4 + slice, SLICE_HIT_INC, HIT_INC_RESET);
     end
 
     // a second core-side write within the handshake is refused
@@ -2071,16 +2278,17 @@ module ogu_tb;
 
     // RAY_ENABLE holds the ray port
     core_write(TOP_STATION, TOP_CONTROL, 16'h0000);
+    close_ray_port();
     send_ray(make_ray(64, 64, 80, 70, 1'b0, 1'b0, 12));
     clk_cycles(200);
     if (!ray_valid || ray_ready)
       fail("ray port took a ray with RAY_ENABLE clear");
-    core_write(TOP_STATION, TOP_CONTROL, 16'h0001);
+    open_ray_port("ring: RAY_ENABLE written 0");
     check_register(TOP_STATION, TOP_STATUS, 16'h0000, 16'h0008, "top STATUS.REFUSED after an accepted write");
 
     // staged configuration takes effect only at CLEAR
     for (int slice = 0; slice < 4; slice++)
-      stage_config(slice, 8'sd9, -8'sd5, 8'sd6);
+      stage_config(slice, 8'sd11, -8'sd5, 8'sd6);
     send_ray(make_ray(64, 64, 20, 90, 1'b0, 1'b1, 12));
     send_ray(make_ray(64, 64, 20, 90, 1'b0, 1'b1, 13));
     send_ray(make_ray(64, 64, 20, 91, 1'b0, 1'b1, 14));
@@ -2376,7 +2584,7 @@ module ogu_tb;
     send_ray(make_ray(21, 37, 21, 37, 1'b1, 1'b0, 9));
     send_ray(make_ray(22, 37, 22, 37, 1'b0, 1'b1, 9));
     check_all("bist: same cells after BIST");
-    check_cell(21, 37, {-8'sd3, 6'd9, 2'd0}, "bist: free after BIST");
+    check_cell(21, 37, {-8'sd2, 6'd9, 2'd0}, "bist: free after BIST");
 
     // one stuck bit at every bit position, each slice in turn, so that every constant of the bit encoder is reported
     for (int bit_index = 0; bit_index < 64; bit_index++) begin
@@ -2472,7 +2680,7 @@ module ogu_tb;
     send_ray(make_ray(37, 45, 37, 45, 1'b1, 1'b0, 51));
     send_ray(make_ray(37, 45, 37, 45, 1'b1, 1'b1, 50));
     check_all("order: filter history across implicit closes");
-    check_cell(37, 45, {-8'sd9, 6'd50, 2'd0}, "order: filter history across implicit closes");
+    check_cell(37, 45, {-8'sd6, 6'd50, 2'd0}, "order: filter history across implicit closes");
 
     // The empty scan 1 opens by a ray that no walker takes, so the walker of the second free compares with the free
     // that its neighbour made two scans back.
@@ -2480,7 +2688,7 @@ module ogu_tb;
     send_ray(make_ray(-1, 0, 5, 5, 1'b0, 1'b0, 1));
     send_ray(make_ray(0, 0, 0, 0, 1'b1, 1'b1, 0));
     check_all("order: filter history two scans back");
-    check_cell(0, 0, {-8'sd6, 6'd0, 2'd0}, "order: filter history two scans back");
+    check_cell(0, 0, {-8'sd4, 6'd0, 2'd0}, "order: filter history two scans back");
 
     // pending hits and frees in every bank, checked with the scan open
     for (int x0 = 0; x0 < 32; x0++) begin
diff --git a/tests/cases/bench_hit_inc_default_bad.sed b/tests/cases/bench_hit_inc_default_bad.sed
new file mode 100644
index 0000000..df49fb4
--- /dev/null
+++ b/tests/cases/bench_hit_inc_default_bad.sed
@@ -0,0 +1,5 @@
+# file: rtl/ogu_pkg.sv
+# run: +test=ring
+# expect: slice 0 HIT_INC reads 0x0007, expected 0x0009
+# Reset HIT_INC to the release 1.0 default
+s/HIT_INC_DEFAULT = 8'sd9;/HIT_INC_DEFAULT = 8'sd7;/
diff --git a/tests/cases/bench_id_revision_bad.sed b/tests/cases/bench_id_revision_bad.sed
new file mode 100644
index 0000000..ac5ad28
--- /dev/null
+++ b/tests/cases/bench_id_revision_bad.sed
@@ -0,0 +1,5 @@
+# file: rtl/ogu_top_regs.sv
+# run: +test=ring
+# expect: top ID reads 0x4f08, expected 0x4f18
+# Give the ID revision 0, as release 1.0 did
+s/localparam logic \[3:0\] REVISION = 4'd1;/localparam logic [3:0] REVISION = 4'd0;/
diff --git a/tests/cases/bench_ray_enable_reset_bad.sed b/tests/cases/bench_ray_enable_reset_bad.sed
new file mode 100644
index 0000000..22871e9
--- /dev/null
+++ b/tests/cases/bench_ray_enable_reset_bad.sed
@@ -0,0 +1,5 @@
+# file: rtl/ogu_top_regs.sv
+# run: +test=resets +seed=3
+# expect: ray taken before the RAY_ENABLE write
+# Reset the ring-side RAY_ENABLE to 1, as release 1.0 did
+s/control_ray_enable <= 1'b0;/control_ray_enable <= 1'b1;/
diff --git a/tests/unit/ogu_ring_tb.sv b/tests/unit/ogu_ring_tb.sv
index a146f18..47c529b 100644
--- a/tests/unit/ogu_ring_tb.sv
+++ b/tests/unit/ogu_ring_tb.sv
@@ -451,14 +451,14 @@ module ogu_ring_tb;
     join
     ring_wait(FIRST_FLIT_WAIT);
     wait_slice_run("first reset");
-    check(ray_enable === 1'b1, "ray_enable loaded as 1 after reset");
-    check(hit_inc === 8'd7 && free_inc === 8'hfd && threshold === 8'd8, "default configuration loaded");
+    check(ray_enable === 1'b0, "ray_enable loaded as 0 after both resets");
+    check(hit_inc === 8'd9 && free_inc === 8'hfe && threshold === 8'h10, "default configuration loaded");
     check(clear_runs == 1, "one clear after reset");
 
     // every register of the top station
     $display("test: top station registers");
-    read_expect(TOP, 0, 16'h4f08, "ID");
-    read_expect(TOP, 1, 16'h0001, "CONTROL");
+    read_expect(TOP, 0, 16'h4f18, "ID");
+    read_expect(TOP, 1, 16'h0000, "CONTROL");
     read_expect(TOP, 2, 16'h0000, "STATUS");
     for (int i = 3; i <= 8; i++) begin
       read_expect(TOP, i, 16'h0000, $sformatf("counter %0d", i));
@@ -469,14 +469,18 @@ module ogu_ring_tb;
     end
     unmapped_expect(TOP, 9);
     unmapped_expect(TOP, 10'h3ff);
+    check(ray_enable === 1'b0, "RAY_ENABLE still 0 ahead of the first CONTROL write");
+    write_expect(TOP, 1, 16'hfffd, 1'b0, "CONTROL set");
+    ring_wait(SAFE_SPACING);
+    check(ray_enable === 1'b1, "RAY_ENABLE set by CONTROL write");
+    read_expect(TOP, 1, 16'h0001, "CONTROL reads only RAY_ENABLE");
     write_expect(TOP, 1, 16'h0000, 1'b0, "CONTROL");
     ring_wait(SAFE_SPACING);
     check(ray_enable === 1'b0, "RAY_ENABLE cleared by CONTROL write");
     read_expect(TOP, 1, 16'h0000, "CONTROL after write");
-    write_expect(TOP, 1, 16'hfffd, 1'b0, "CONTROL set");
+    write_expect(TOP, 1, 16'h0001, 1'b0, "CONTROL set again");
     ring_wait(SAFE_SPACING);
-    check(ray_enable === 1'b1, "RAY_ENABLE set by CONTROL write");
-    read_expect(TOP, 1, 16'h0001, "CONTROL reads only RAY_ENABLE");
+    check(ray_enable === 1'b1, "RAY_ENABLE set again by CONTROL write");
 
     // status bits
     $display("test: top status");
@@ -513,9 +517,9 @@ module ogu_ring_tb;
     // every register of the slice station
     $display("test: slice station registers");
     read_expect(SLICE, 0, 16'h5300, "slice ID");
-    read_expect(SLICE, 1, 16'h0007, "HIT_INC");
-    read_expect(SLICE, 2, 16'h00fd, "FREE_INC");
-    read_expect(SLICE, 3, 16'h0008, "THRESHOLD");
+    read_expect(SLICE, 1, 16'h0009, "HIT_INC");
+    read_expect(SLICE, 2, 16'h00fe, "FREE_INC");
+    read_expect(SLICE, 3, 16'h0010, "THRESHOLD");
     read_expect(SLICE, 4, 16'h0000, "COMMAND");
     read_expect(SLICE, 5, 16'h0002, "slice STATUS");
     read_expect(SLICE, 6, 16'h0000, "BIST_ADDR");
@@ -526,7 +530,7 @@ module ogu_ring_tb;
     read_expect(SLICE, 1, 16'h0005, "HIT_INC written");
     read_expect(SLICE, 2, 16'h00fe, "FREE_INC written");
     read_expect(SLICE, 3, 16'h000c, "THRESHOLD written");
-    check(hit_inc === 8'd7 && free_inc === 8'hfd && threshold === 8'd8, "staged writes leave the active values");
+    check(hit_inc === 8'd9 && free_inc === 8'hfe && threshold === 8'h10, "staged writes leave the active values");
     for (int i = 0; i <= 9; i++) begin
       if (i < 1 || i > 4) begin
         write_expect(SLICE, i, 16'h0001, 1'b1, $sformatf("slice read-only %0d", i));
@@ -644,17 +648,21 @@ module ogu_ring_tb;
     zero_expected();
     check_counters("after core reset");
     read_expect(TOP, 1, 16'h0000, "CONTROL kept through core reset");
+    read_expect(TOP, 0, 16'h4f18, "ID after core reset");
 
-    // ring reset alone
+    // Ring reset alone, with RAY_ENABLE set so that the core's copy stays apart from the ring side's default
     $display("test: ring reset alone");
+    write_expect(TOP, 1, 16'h0001, 1'b0, "CONTROL before ring reset");
+    ring_wait(SAFE_SPACING);
     add_events(7, 6, 5, 4, 3, 2, 1, 9);
     ring_reset(RING_RESET_CYCLES);
     ring_wait(FIRST_FLIT_WAIT);
-    check(ray_enable === 1'b0 && hit_inc === 8'd4 && open === 1'b1, "core keeps its state through ring reset");
-    read_expect(TOP, 1, 16'h0001, "CONTROL default after ring reset");
-    read_expect(SLICE, 1, 16'h0007, "HIT_INC default after ring reset");
-    read_expect(SLICE, 2, 16'h00fd, "FREE_INC default after ring reset");
-    read_expect(SLICE, 3, 16'h0008, "THRESHOLD default after ring reset");
+    check(ray_enable === 1'b1 && hit_inc === 8'd4 && open === 1'b1, "core keeps its state through ring reset");
+    read_expect(TOP, 0, 16'h4f18, "ID after ring reset");
+    read_expect(TOP, 1, 16'h0000, "CONTROL default after ring reset");
+    read_expect(SLICE, 1, 16'h0009, "HIT_INC default after ring reset");
+    read_expect(SLICE, 2, 16'h00fe, "FREE_INC default after ring reset");
+    read_expect(SLICE, 3, 16'h0010, "THRESHOLD default after ring reset");
     read_expect(SLICE, 5, 16'h0002, "slice STATUS after ring reset");
     check_counters("after ring reset");
 
@@ -718,9 +726,10 @@ module ogu_ring_tb;
     read_expect(SLICE, 0, 16'h5300, "first read after ring reset");
     ring_reset(RING_RESET_CYCLES);
     ring_wait(FIRST_FLIT_WAIT - 1);
-    write_expect(TOP, 1, 16'h0000, 1'b0, "first write after ring reset");
+    value = {15'd0, !ray_enable};
+    write_expect(TOP, 1, value, 1'b0, "first write after ring reset");
     ring_wait(SAFE_SPACING);
-    check(ray_enable === 1'b0, "first write after ring reset applied");
+    check(ray_enable === value[0], "first write after ring reset applied");
 
     $display("%0d checks, %0d errors", checks, errors);
     if (errors == 0) begin
diff --git a/tests/unit/ogu_top_tb.sv b/tests/unit/ogu_top_tb.sv
index 6f12379..666c433 100644
--- a/tests/unit/ogu_top_tb.sv
+++ b/tests/unit/ogu_top_tb.sv
@@ -15,6 +15,7 @@ module ogu_top_tb;
 
   // Both resets are held for the core's minimum, which covers the ring's.
   localparam int CORE_RESET_CYCLES = 48;
+  localparam int RING_SETTLE_CYCLES = 16;
 
   // clocks and ports
   logic                   clk = 1'b0;
@@ -27,6 +28,8 @@ module ogu_top_tb;
   logic                   chg_valid;
   logic                   chg_ready = 1'b1;
   logic [31:0]            chg_data;
+  logic                   ring_in_valid = 1'b0;
+  logic [15:0]            ring_in_data = '0;
   logic                   ring_out_valid;
   logic [15:0]            ring_out_data;
   logic [SCAN_CHAINS-1:0] scan_out;
@@ -47,8 +50,8 @@ module ogu_top_tb;
     .chg_valid(chg_valid),
     .chg_ready(chg_ready),
     .chg_data(chg_data),
-    .ring_in_valid(1'b0),
-    .ring_in_data(16'd0),
+    .ring_in_valid(ring_in_valid),
+    .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
     .scan_en(1'b0),
@@ -249,6 +252,22 @@ module ogu_top_tb;
     end
     rst_n = 1'b1;
     ring_rst_n = 1'b1;
+
+    // CONTROL resets to 0, so rays wait for a RAY_ENABLE write. A write refused while the core loads is sent again.
+    for (int attempt = 0; attempt < 8 && !ray_ready; attempt++) begin
+      repeat (RING_SETTLE_CYCLES) begin
+        @(negedge ring_clk);
+        if (ray_ready) ogu_top_error("ray_ready high before the RAY_ENABLE write");
+      end
+      @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      ring_in_data = {1'b1, 2'b00, 3'd0, 10'h001};
+      @(negedge ring_clk);
+      ring_in_data = 16'h0001;
+      @(negedge ring_clk);
+      ring_in_valid = 1'b0;
+      repeat (RING_SETTLE_CYCLES) @(negedge ring_clk);
+    end
     while (!ray_ready) @(negedge clk);
   endtask
 
