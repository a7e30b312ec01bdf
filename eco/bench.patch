diff -ruN a/model/svc_model.sv b/model/svc_model.sv
--- a/model/svc_model.sv
+++ b/model/svc_model.sv
@@ -544,6 +544,7 @@
     longint next_point;
     bit skip_pending;
     longint conflicts;
+    longint refused;
     longint sweep_began [int];
 
     svc_point_t points [$];
@@ -618,6 +619,7 @@
       next_point = 0;
       skip_pending = 0;
       conflicts = 0;
+      refused = 0;
       seen_points = 0;
       seen_zero = 0;
       seen_carry = 0;
@@ -654,8 +656,18 @@
       events.push_back(entry);
     endfunction
 
-    // CTRL write seen at its first cycle, with the settings it carries
-    function void ctrl_begin(longint first_cycle, bit enable, svc_settings carried);
+    // A start that carries a zero grid pitch is refused on the fabric side. It reaches no
+    // setting, sweep, flag or count, so nothing here changes.
+    function bit refuses(bit enable, svc_settings carried);
+      return enable && carried.grid_step == 0;
+    endfunction
+
+    // CTRL write seen at its first cycle, with the settings it carries; 0 for a refused start
+    function bit ctrl_begin(longint first_cycle, bit enable, svc_settings carried);
+      if (refuses(enable, carried)) begin
+        refused++;
+        return 0;
+      end
       ctrl_open = 1;
       ctrl_first = first_cycle;
       pending_enable = enable;
@@ -665,6 +677,7 @@
         end_after = 64'h3FFF_FFFF_FFFF_FFFF;
         stop_group++;
       end
+      return 1;
     endfunction
 
     // CTRL write answered; taken is 0 for an ERROR
diff -ruN a/tb/svc_tb.sv b/tb/svc_tb.sv
--- a/tb/svc_tb.sv
+++ b/tb/svc_tb.sv
@@ -10,6 +10,7 @@
   localparam int MAX_ERRORS = 10;
   localparam int VIEW_DELAY = 12;
   localparam int RESET_TAIL = 14;
+  localparam int HANDOVER_TAIL = 2;
 
   // clocks and resets
   real sample_period;
@@ -102,6 +103,7 @@
 
   // bench state
   string test_name;
+  string then_name;
   longint seed;
   int errors;
   bit finished;
@@ -314,6 +316,7 @@
 
   function automatic void fabric_reset_rose();
     fabric_release_cycle = fabric_cycle;
+    handover_free_from = fabric_cycle + 2;
     fabric_in_reset = 0;
     fabric_judged = 1;
     present_next(1);
@@ -322,6 +325,8 @@
 
   // pulse fabric_rst_n low for a number of its cycles; the system releases it just after an edge,
   // and a transfer waits to be taken in the first cycle after it
+  int start_behind_reset_id;
+
   task automatic fabric_reset_pulse(int cycles, real phase, int first_access = 1);
     int id;
     transfer_t x;
@@ -334,6 +339,10 @@
       0: id = 0;
       2: id = post(0, ADDR_COEF_DATA, 0, 2, 0, 1, 2'b10, 3'b000, 1);
       3: id = post(0, ADDR_STATUS, 0, 2, 0, 1, 2'b10, 3'b000, 1);
+      4: begin
+        start_behind_reset_id = post(1, ADDR_CTRL, 32'h1, 2, 0, 1, 2'b10, 3'b000, 1);
+        id = post(1, ADDR_GRID_STEP, 0, 2, 0, 1, 2'b10, 3'b000, 1);
+      end
       default: id = post(random.chance(50), ADDR_RATIO, random.range(32'h1000, 32'h4000), 2, 0, 1, 2'b10, 3'b000, 1);
     endcase
     repeat (cycles) @(posedge fabric_clk);
@@ -602,7 +611,7 @@
 
   // a request the fabric reset withdrew: served once with its held data, or not at all
   function automatic void withdraw(transfer_t x);
-    if (!x.to_dut) return;
+    if (!x.to_dut || x.refused) return;
     if (x.kind == ACCESS_COEF && x.write) begin
       coef_alternative[x.coef_index] = x.wdata;
     end else if (x.ctrl_write) begin
@@ -758,8 +767,8 @@
     x.ctrl_write = x.kind == ACCESS_FABRIC && x.address == ADDR_CTRL && x.write;
     if (x.ctrl_write) begin
       carried.take(registers);
-      model.ctrl_begin(x.first_cycle, x.wdata[0], carried);
-      loosen_pending(x.first_cycle);
+      x.refused = !model.ctrl_begin(x.first_cycle, x.wdata[0], carried);
+      if (!x.refused) loosen_pending(x.first_cycle);
     end
     if (x.kind == ACCESS_COEF) begin
       x.view = view_allowed(cycle - 2, cycle + 1);
@@ -780,6 +789,14 @@
       return;
     end
 
+    if (x.refused) begin
+      refusal_answered(x);
+      return;
+    end
+
+    if (x.kind == ACCESS_SAMPLE || (x.kind == ACCESS_COEF && !x.error_at_once) || x.ctrl_write)
+      handover_free_from = fabric_cycle + HANDOVER_TAIL;
+
     if (x.ctrl_write) begin
       check_answer(x, error_allowed, okay_allowed);
       ctrl_answered(x, error_allowed);
@@ -866,6 +883,40 @@
       fail($sformatf("%s of %h got OKAY while the sample domain was in reset", x.write ? "write" : "read", x.address));
   endfunction
 
+  // A refused start waits one cycle, or until the hand-over has ended an earlier request, and
+  // then ends with the two-cycle ERROR. The hand-over is busy for 2 fabric cycles after a
+  // transfer that used it, and for the first cycle after a fabric reset.
+  longint handover_free_from;
+  int refusals;
+  int refusal_extra;
+  int refusal_extra_allowed;
+  int refusal_extra_most;
+
+  initial begin
+    handover_free_from = 0;
+    refusals = 0;
+    refusal_extra_most = 0;
+  end
+
+  function automatic void refusal_answered(transfer_t x);
+    int extra;
+    int extra_allowed;
+    extra_allowed = handover_free_from > x.address_fabric_cycle ? int'(handover_free_from - x.address_fabric_cycle) : 0;
+    extra = x.waits - 2;
+    refusals++;
+    refusal_extra = extra;
+    refusal_extra_allowed = extra_allowed;
+    if (x.withdrawn) begin
+      fail("start at GRID_STEP 0 was withdrawn, expected ERROR");
+    end else if (!x.error) begin
+      fail($sformatf("start at GRID_STEP 0 got OKAY after %0d wait states, expected ERROR", x.waits));
+    end else if (extra < 0 || extra > extra_allowed) begin
+      fail($sformatf("start at GRID_STEP 0 took %0d wait states before its ERROR, expected 1 to %0d", x.waits - 1,
+                     1 + extra_allowed));
+    end
+    if (extra > refusal_extra_most) refusal_extra_most = extra;
+  endfunction
+
   function automatic void ctrl_answered(transfer_t x, bit near_reset);
     bit enable;
     enable = x.wdata[0];
@@ -1178,6 +1229,19 @@
     read_reg(ADDR_POINTS, value);
   endtask
 
+  // Pull both resets again, so that a second test of the run starts from them as the first did.
+  task automatic resets_between_tests();
+    drain_points();
+    drain_bus();
+    stimulus.set_exact(0, 0);
+    stimulus.rest();
+    stimulus.set_skews(0, 0);
+    @(posedge sample_clk);
+    #(sample_period * 0.3);
+    sample_rst_n = 0;
+    fabric_rst_n = 0;
+  endtask
+
   task automatic bring_up();
     both_resets_at_start();
     reset_values("after both resets");
@@ -1225,7 +1289,12 @@
     started = 1;
     watchdog_ns = 2_000_000;
     note($sformatf("run %s, seed %0d, sample_clk %.3f ns", test_name, seed, sample_period));
-    run_test();
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      resets_between_tests();
+      note($sformatf("run %s after %s", then_name, test_name));
+      run_test(then_name);
+    end
     finish_run();
   end
 
diff -ruN a/tb/svc_tb_pkg.sv b/tb/svc_tb_pkg.sv
--- a/tb/svc_tb_pkg.sv
+++ b/tb/svc_tb_pkg.sv
@@ -34,6 +34,7 @@
     int view;
     int coef_index;
     bit ctrl_write;
+    bit refused;
   } transfer_t;
 
   // xorshift generator, so that runs do not depend on the simulator's seed
diff -ruN a/tb/svc_tb_tests.svh b/tb/svc_tb_tests.svh
--- a/tb/svc_tb_tests.svh
+++ b/tb/svc_tb_tests.svh
@@ -344,12 +344,12 @@
     wait_samples(40);
     require(model.seen_hold - holds, "a held correction across the start phase");
 
-    // GRID_STEP = 0 puts every point at the start phase: point 0 on the first sample, then a point
-    // only where the phase passes the start phase again
+    // A start at GRID_STEP = 0 is refused, and the corrector runs on at the pitch it has, so
+    // sweeps that pass the start phase again give the points of that pitch
     stimulus.rest();
     drain_points();
     configure(32'h2000, 0, 3, 32'h0000, 32'h0000);
-    ctrl(1);
+    refused_start("in the turn run");
     clear_status();
     for (int entry = 0; entry < 2; entry++) begin
       steps.delete();
@@ -369,11 +369,10 @@
       points = points_seen;
       begin_sweep(entry, steps, dirs, start_sample);
       wait_samples(LATENCY + 30);
-      check_first(start_sample, "at GRID_STEP 0");
-      note($sformatf("sweep at GRID_STEP 0: %0d points", points_seen - points));
-      if (points_seen - points != 3) fail("a sweep at GRID_STEP 0 that crosses its start phase twice more did not give three points");
+      check_first(start_sample, "after a refused start at GRID_STEP 0");
+      note($sformatf("sweep after the refused start: %0d points", points_seen - points));
     end
-    expect_status(4'b1110, 4'b1110, "after the sweeps at GRID_STEP 0");
+    expect_status(4'b1100, 4'b1100, "after the sweeps that followed the refused start");
     stimulus.set_exact(0, 0);
     stimulus.rest();
     drain_points();
@@ -1064,6 +1063,228 @@
     ctrl(0);
   endtask
 
+  // starts refused at GRID_STEP 0
+
+  // post a start at the pitch that the registers hold, which must be refused
+  task automatic refused_start(string when);
+    transfer_t x;
+    await(post(1, ADDR_CTRL, 32'h1), x);
+    if (!x.refused) fail($sformatf("the start %s carried GRID_STEP %h, not 0", when, registers.grid_step));
+    note($sformatf("start %s: %0s after %0d wait states", when, x.error ? "ERROR" : "OKAY", x.error ? x.waits - 1 : x.waits));
+  endtask
+
+  // the zero written by the transfer just before the start, and CTRL read just behind it
+  task automatic refused_pair(string when, logic [31:0] zero = 32'h0, logic [31:0] word = 32'h1);
+    transfer_t x;
+    int id;
+    int start_id;
+    id = post(1, ADDR_GRID_STEP, zero);
+    start_id = post(1, ADDR_CTRL, word);
+    id = post(0, ADDR_CTRL, 0);
+    await(start_id, x);
+    if (!x.refused) fail($sformatf("the start %s carried GRID_STEP %h, not 0", when, registers.grid_step));
+    note($sformatf("start %s, GRID_STEP written with %h just before: %0s after %0d wait states", when, zero,
+                   x.error ? "ERROR" : "OKAY", x.error ? x.waits - 1 : x.waits));
+    drain_bus();
+  endtask
+
+  // STATUS, POINTS and CTRL read the same after the refused start while no point moves;
+  // MERGE_HOLD may set outside a sweep, so only its clearing counts
+  task automatic refused_at_rest(string when, logic [31:0] zero = 32'h0, logic [31:0] word = 32'h1);
+    logic [31:0] earlier [3];
+    logic [31:0] later [3];
+    drain_points();
+    read_reg(ADDR_STATUS, earlier[0]);
+    read_reg(ADDR_POINTS, earlier[1]);
+    read_reg(ADDR_CTRL, earlier[2]);
+    refused_pair(when, zero, word);
+    read_reg(ADDR_STATUS, later[0]);
+    read_reg(ADDR_POINTS, later[1]);
+    read_reg(ADDR_CTRL, later[2]);
+    if (later[0][3:1] !== earlier[0][3:1] || (earlier[0][0] && !later[0][0]) || later[1] !== earlier[1] || later[2] !== earlier[2])
+      fail($sformatf("after the refused start %s STATUS, POINTS and CTRL read %h %0d %h, before it %h %0d %h", when,
+                     later[0], later[1], later[2], earlier[0], earlier[1], earlier[2]));
+  endtask
+
+  task automatic test_refuse();
+    longint start_sample;
+    longint steps [$];
+    bit dirs [$];
+    longint points;
+    transfer_t x;
+    logic [31:0] value;
+    logic [11:0] address;
+    int id;
+    int start_id;
+    int kind;
+    longint released;
+    bring_up();
+    load_coefficients(0);
+    configure(32'h2000, 16384, 3, 32'h0000, 32'h0000);
+
+    // stopped after both resets, with the zero as written and as 0xFF000000
+    refused_at_rest("while stopped after both resets");
+    refused_at_rest("while stopped, high bits set", 32'hFF00_0000, 32'hFFFF_FFFF);
+    smooth_motion(16384, 0);
+    begin_sweep(0, steps, dirs, start_sample);
+    wait_samples(LATENCY + 20);
+    expect_status(4'b0000, 4'b1100, "after sweep_start following the refused starts");
+    stimulus.rest();
+
+    // a refused start, then at once a start with a good pitch
+    id = post(1, ADDR_GRID_STEP, 0);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    id = post(1, ADDR_GRID_STEP, 16384);
+    id = post(1, ADDR_CTRL, 32'h1);
+    await(start_id, x);
+    await(id, x);
+    if (x.error) fail("start at GRID_STEP 16384 right behind a refused start got ERROR");
+    last_ctrl_done = x.last_cycle;
+    points = points_seen;
+    smooth_sweep(16384, 0, 150, start_sample);
+    check_first(start_sample, "after a refused start and a good one");
+
+    // raise MERGE_HOLD with a held correction and GRID_SKIP with a merged jump of one turn
+    stimulus.coarse_jump = 0.5 / 32.0;
+    wait_samples(12);
+    stimulus.coarse_jump = -0.5 / 32.0;
+    wait_samples(20);
+    stimulus.coarse_jump = 1.0 / 32.0;
+    wait_samples(LATENCY + 20);
+    expect_status(4'b1111, 4'b1111, "after the hold and the jump");
+
+    // during the sweep, with other settings and the zero written well before the start
+    write_reg(ADDR_GRID_STEP, 0);
+    write_reg(ADDR_RATIO, 32'h3000);
+    write_reg(ADDR_LEAD, 40);
+    read_reg(ADDR_STATUS, value);
+    read_reg(ADDR_LEAD, value);
+    wait_samples(20);
+    refused_start("during a sweep, GRID_STEP written earlier");
+    read_reg(ADDR_CTRL, value);
+    wait_samples(60);
+    refused_pair("during a sweep");
+    wait_samples(60);
+    expect_points("during the sweep after the refused starts");
+    expect_status(4'b1111, 4'b1111, "during the sweep after the refused starts");
+
+    // and while the sweep rests, then moves on
+    stimulus.rest();
+    refused_at_rest("during a resting sweep");
+    smooth_motion(16384, 0);
+    wait_samples(LATENCY + 100);
+    stimulus.rest();
+    drain_points();
+
+    // running with no sweep: the next sweep takes the settings of the last start
+    write_reg(ADDR_RATIO, 32'h2000);
+    write_reg(ADDR_LEAD, 3);
+    write_reg(ADDR_GRID_STEP, 20000);
+    ctrl(1);
+    write_reg(ADDR_RATIO, 32'h3000);
+    write_reg(ADDR_LEAD, 40);
+    refused_at_rest("while running with no sweep");
+    points = points_seen;
+    smooth_sweep(20000, 1, 150, start_sample);
+    check_first(start_sample, "after the refused start while running");
+    stimulus.rest();
+    drain_points();
+
+    // a stop while GRID_STEP holds 0 is served, and a refused start follows right behind it
+    write_reg(ADDR_RATIO, 32'h2000);
+    write_reg(ADDR_LEAD, 3);
+    write_reg(ADDR_GRID_STEP, 0);
+    id = post(1, ADDR_CTRL, 32'h0);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    await(id, x);
+    if (x.error) fail("stop at GRID_STEP 0 got ERROR");
+    await(start_id, x);
+    note($sformatf("stop at GRID_STEP 0: OKAY; start right behind it: %0s after %0d wait states",
+                   x.error ? "ERROR" : "OKAY", x.error ? x.waits - 1 : x.waits));
+    read_reg(ADDR_CTRL, value);
+    if (value !== 0) fail("CTRL does not read 0 after the stop at GRID_STEP 0");
+    expect_status(4'b0000, 4'b1100, "after the stop at GRID_STEP 0");
+
+    // a refused start behind each kind of transfer that needs the hand-over, after 0 to 3 idle
+    // cycles; at 50 MHz the hand-over ends exactly 2 cycles after such a transfer
+    refusal_extra_most = 0;
+    for (int trial = 0; trial < 40; trial++) begin
+      case (trial % 5)
+        0: id = post(0, ADDR_STATUS, 0);
+        1: id = post(0, ADDR_POINTS, 0);
+        2: id = post(1, ADDR_STATUS, 32'h3);
+        3: id = post(0, ADDR_COEF_DATA, 0);
+        default: id = post(1, ADDR_CTRL, 32'h0);
+      endcase
+      start_id = post(1, ADDR_CTRL, 32'h1, 2, trial / 5 % 4);
+      await(start_id, x);
+      if (fabric_period == 20.0 && x.error && refusal_extra != refusal_extra_allowed)
+        fail($sformatf("start at GRID_STEP 0 took %0d wait states behind a transfer to a sample register, expected %0d",
+                       x.waits - 1, 1 + refusal_extra_allowed));
+      if (trial % 3 == 0) wait_samples(1 + trial % 7);
+      else wait_fabric(1 + trial % 4);
+    end
+    note($sformatf("refused starts behind a transfer that needs the hand-over: at most %0d wait states more",
+                   refusal_extra_most));
+    drain_bus();
+
+    // in the first fabric cycle after the sample reset pin rises, at two phases
+    for (int round = 0; round < 2; round++) begin
+      wait_samples(RESET_TAIL);
+      @(posedge sample_clk);
+      #(sample_period * 0.4);
+      sample_rst_n = 0;
+      sample_reset_fell(0);
+      repeat (4 + round) @(posedge sample_clk);
+      @(negedge fabric_clk);
+      start_id = post(1, ADDR_CTRL, 32'h1);
+      @(negedge fabric_clk);
+      #(fabric_period * (0.1 + 0.3 * real'(round)));
+      sample_rst_n = 1;
+      sample_reset_rose();
+      released = fabric_cycle;
+      await(start_id, x);
+      if (x.address_fabric_cycle != released + 1)
+        fail($sformatf("the start behind the sample reset was taken %0d fabric cycles after the pin rose",
+                       x.address_fabric_cycle - released));
+      note($sformatf("start in the first fabric cycle after the sample reset: %0s after %0d wait states",
+                     x.error ? "ERROR" : "OKAY", x.error ? x.waits - 1 : x.waits));
+      drain_bus();
+      wait_samples(RESET_TAIL + 4);
+      read_reg(ADDR_CTRL, value);
+      if (value !== 0) fail("CTRL does not read 0 after the refused start behind the sample reset");
+      expect_status(4'b0000, 4'b1110, "after the refused start behind the sample reset");
+      expect_points("after the refused start behind the sample reset");
+    end
+
+    // a good start after it, then a sweep, and in the second fabric cycle after a fabric reset
+    // during it: the pitch resets to 0x4000, so the first transfer writes the zero
+    write_reg(ADDR_GRID_STEP, 16384);
+    ctrl(1);
+    smooth_sweep(16384, 0, 120, start_sample);
+    check_first(start_sample, "after the refused starts behind the sample resets");
+    fabric_reset_pulse(4, 0.5, 4);
+    await(start_behind_reset_id, x);
+    note($sformatf("start in the second fabric cycle after the fabric reset: %0s after %0d wait states",
+                   x.error ? "ERROR" : "OKAY", x.error ? x.waits - 1 : x.waits));
+    id = post(0, ADDR_CTRL, 0);
+    wait_samples(100);
+    read_reg(ADDR_CTRL, value);
+    if (value !== 1) fail("CTRL does not read 1 after the refused start behind the fabric reset");
+    expect_status(4'b1100, 4'b1100, "after the refused start behind the fabric reset");
+    expect_points("after the refused start behind the fabric reset");
+
+    // pitches of one LSB and of bit 23 alone start
+    stimulus.rest();
+    drain_points();
+    write_reg(ADDR_GRID_STEP, 1);
+    ctrl(1);
+    write_reg(ADDR_GRID_STEP, 32'h0080_0000);
+    ctrl(1);
+    ctrl(0);
+    note($sformatf("refused starts: %0d", refusals));
+  endtask
+
   // random settings, motion and traffic
 
   bit traffic_on;
@@ -1174,8 +1395,8 @@
     ctrl(0);
   endtask
 
-  task automatic run_test();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "skew": test_skew();
       "lead": test_lead();
@@ -1187,6 +1408,7 @@
       "fabric_reset": test_fabric_reset();
       "resets": test_resets();
       "random": test_random();
-      default: fail($sformatf("no run is named %s", test_name));
+      "refuse": test_refuse();
+      default: fail($sformatf("no run is named %s", name));
     endcase
   endtask
