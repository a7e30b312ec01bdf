diff -ruN a/model/svc_model.sv b/model/svc_model.sv
--- a/model/svc_model.sv
+++ b/model/svc_model.sv
@@ -24,6 +24,10 @@
   localparam logic [31:0] RATIO_RESET = 32'h0000_2000;
   localparam logic [31:0] GRID_STEP_RESET = 32'h0000_4000;
 
+  // ratios that a start may carry
+  localparam int RATIO_LOW = 32'h1000;
+  localparam int RATIO_HIGH = 32'h4000;
+
   // kinds of access
   localparam int ACCESS_BAD = 0;
   localparam int ACCESS_FABRIC = 1;
@@ -656,10 +660,10 @@
       events.push_back(entry);
     endfunction
 
-    // A start that carries a zero grid pitch is refused on the fabric side. It reaches no
-    // setting, sweep, flag or count, so nothing here changes.
+    // A start that carries a zero grid pitch, or a ratio outside 0x1000 to 0x4000, is refused on
+    // the fabric side. It reaches no setting, sweep, flag or count, so nothing here changes.
     function bit refuses(bit enable, svc_settings carried);
-      return enable && carried.grid_step == 0;
+      return enable && (carried.grid_step == 0 || carried.ratio < RATIO_LOW || carried.ratio > RATIO_HIGH);
     endfunction
 
     // CTRL write seen at its first cycle, with the settings it carries; 0 for a refused start
diff -ruN a/tb/svc_tb.sv b/tb/svc_tb.sv
--- a/tb/svc_tb.sv
+++ b/tb/svc_tb.sv
@@ -326,6 +326,7 @@
   // pulse fabric_rst_n low for a number of its cycles; the system releases it just after an edge,
   // and a transfer waits to be taken in the first cycle after it
   int start_behind_reset_id;
+  logic [31:0] ratio_behind_reset;
 
   task automatic fabric_reset_pulse(int cycles, real phase, int first_access = 1);
     int id;
@@ -343,6 +344,14 @@
         start_behind_reset_id = post(1, ADDR_CTRL, 32'h1, 2, 0, 1, 2'b10, 3'b000, 1);
         id = post(1, ADDR_GRID_STEP, 0, 2, 0, 1, 2'b10, 3'b000, 1);
       end
+      5: begin
+        start_behind_reset_id = post(1, ADDR_CTRL, 32'h1, 2, 0, 1, 2'b10, 3'b000, 1);
+        id = start_behind_reset_id;
+      end
+      6: begin
+        start_behind_reset_id = post(1, ADDR_CTRL, 32'h1, 2, 0, 1, 2'b10, 3'b000, 1);
+        id = post(1, ADDR_RATIO, ratio_behind_reset, 2, 0, 1, 2'b10, 3'b000, 1);
+      end
       default: id = post(random.chance(50), ADDR_RATIO, random.range(32'h1000, 32'h4000), 2, 0, 1, 2'b10, 3'b000, 1);
     endcase
     repeat (cycles) @(posedge fabric_clk);
@@ -360,6 +369,9 @@
       if (x.address_fabric_cycle != fabric_release_cycle + 1 || x.withdrawn)
         fail($sformatf("the transfer in the first cycle after the fabric reset was taken in cycle %0d after it",
                        x.address_fabric_cycle - fabric_release_cycle));
+
+      // leave a start in the first cycle for the test to judge
+      if (first_access == 5) finished_table[id] = x;
     end
   endtask
 
@@ -767,6 +779,8 @@
     x.ctrl_write = x.kind == ACCESS_FABRIC && x.address == ADDR_CTRL && x.write;
     if (x.ctrl_write) begin
       carried.take(registers);
+      x.carried_ratio = carried.ratio;
+      x.carried_grid_step = carried.grid_step;
       x.refused = !model.ctrl_begin(x.first_cycle, x.wdata[0], carried);
       if (!x.refused) loosen_pending(x.first_cycle);
     end
@@ -898,6 +912,18 @@
     refusal_extra_most = 0;
   end
 
+  // the refused start as the messages name it
+  function automatic string refused_what(transfer_t x);
+    string what;
+    bit ratio_out;
+    ratio_out = x.carried_ratio < RATIO_LOW || x.carried_ratio > RATIO_HIGH;
+    what = "start at";
+    if (x.carried_grid_step == 0) what = {what, " GRID_STEP 0"};
+    if (x.carried_grid_step == 0 && ratio_out) what = {what, " and"};
+    if (ratio_out) what = {what, $sformatf(" RATIO %h", 16'(x.carried_ratio))};
+    return what;
+  endfunction
+
   function automatic void refusal_answered(transfer_t x);
     int extra;
     int extra_allowed;
@@ -907,11 +933,11 @@
     refusal_extra = extra;
     refusal_extra_allowed = extra_allowed;
     if (x.withdrawn) begin
-      fail("start at GRID_STEP 0 was withdrawn, expected ERROR");
+      fail($sformatf("%s was withdrawn, expected ERROR", refused_what(x)));
     end else if (!x.error) begin
-      fail($sformatf("start at GRID_STEP 0 got OKAY after %0d wait states, expected ERROR", x.waits));
+      fail($sformatf("%s got OKAY after %0d wait states, expected ERROR", refused_what(x), x.waits));
     end else if (extra < 0 || extra > extra_allowed) begin
-      fail($sformatf("start at GRID_STEP 0 took %0d wait states before its ERROR, expected 1 to %0d", x.waits - 1,
+      fail($sformatf("%s took %0d wait states before its ERROR, expected 1 to %0d", refused_what(x), x.waits - 1,
                      1 + extra_allowed));
     end
     if (extra > refusal_extra_most) refusal_extra_most = extra;
diff -ruN a/tb/svc_tb_pkg.sv b/tb/svc_tb_pkg.sv
--- a/tb/svc_tb_pkg.sv
+++ b/tb/svc_tb_pkg.sv
@@ -35,6 +35,8 @@
     int coef_index;
     bit ctrl_write;
     bit refused;
+    int carried_ratio;
+    longint carried_grid_step;
   } transfer_t;
 
   // xorshift generator, so that runs do not depend on the simulator's seed
diff -ruN a/tb/svc_tb_tests.svh b/tb/svc_tb_tests.svh
--- a/tb/svc_tb_tests.svh
+++ b/tb/svc_tb_tests.svh
@@ -213,14 +213,18 @@
       stimulus.rest();
     end
 
-    // ratios outside 16 to 64 take the same arithmetic
+    // Starts with ratios outside 16 to 64 are refused, so each sweep after one takes the settings
+    // of the last start at 0x2000
     stimulus.rest();
     drain_points();
+    configure(32'h2000, grid, 6, 32'h0000, 32'h0000);
+    ctrl(1);
     foreach (outside[entry]) begin
       configure(outside[entry], grid, random.range(0, 12), random_skews(), random_skews());
-      ctrl(1);
+      refused_ratio_start($sformatf("at RATIO %h, outside 16 to 64", outside[entry]));
+      stimulus.set_ratio(32'h2000);
       smooth_sweep(grid, entry % 2, 150, start_sample);
-      check_first(start_sample, $sformatf("at RATIO %h, outside 16 to 64", outside[entry]));
+      check_first(start_sample, $sformatf("after the refused start at RATIO %h", outside[entry]));
     end
     stimulus.rest();
     drain_points();
@@ -1285,6 +1289,320 @@
     note($sformatf("refused starts: %0d", refusals));
   endtask
 
+  // starts refused for their RATIO
+
+  // The start must be the one that the test meant. At 50 MHz the refused start waits exactly the
+  // hand-over's tail, which is 0 when the hand-over is free.
+  function automatic void check_start(transfer_t x, bit refusal, string when);
+    if (x.refused != refusal) begin
+      fail($sformatf("the start %s carried RATIO %h and GRID_STEP %h, which the model %s", when, 16'(x.carried_ratio),
+                     24'(x.carried_grid_step), x.refused ? "refuses" : "takes"));
+      return;
+    end
+    if (refusal && fabric_period == 20.0 && x.error && !x.withdrawn && refusal_extra != refusal_extra_allowed)
+      fail($sformatf("%s %s took %0d wait states before its ERROR, expected exactly %0d", refused_what(x), when,
+                     x.waits - 1, 1 + refusal_extra_allowed));
+    note($sformatf("start at RATIO %h %s: %0s after %0d wait states", 16'(x.carried_ratio), when,
+                   x.error ? "ERROR" : "OKAY", x.error ? x.waits - 1 : x.waits));
+  endfunction
+
+  // post a start with the RATIO that the registers hold, which must be refused
+  task automatic refused_ratio_start(string when);
+    transfer_t x;
+    await(post(1, ADDR_CTRL, 32'h1), x);
+    check_start(x, 1, when);
+  endtask
+
+  // RATIO written by the transfer just before the start, and CTRL read just behind it
+  task automatic ratio_pair(logic [31:0] ratio, bit refusal, string when);
+    transfer_t x;
+    int id;
+    int start_id;
+    id = post(1, ADDR_RATIO, ratio);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    id = post(0, ADDR_CTRL, 0);
+    await(start_id, x);
+    check_start(x, refusal, $sformatf("%s, written with %h just before", when, ratio));
+    drain_bus();
+  endtask
+
+  // STATUS, POINTS and CTRL read the same after the refused start while no point moves;
+  // MERGE_HOLD may set outside a sweep, so only its clearing counts
+  task automatic ratio_at_rest(logic [31:0] ratio, string when, bit just_before);
+    logic [31:0] earlier [3];
+    logic [31:0] later [3];
+    drain_points();
+    if (!just_before) write_reg(ADDR_RATIO, ratio);
+    read_reg(ADDR_STATUS, earlier[0]);
+    read_reg(ADDR_POINTS, earlier[1]);
+    read_reg(ADDR_CTRL, earlier[2]);
+    if (just_before) begin
+      ratio_pair(ratio, 1, when);
+    end else begin
+      refused_ratio_start($sformatf("%s, written with %h earlier", when, ratio));
+    end
+    read_reg(ADDR_STATUS, later[0]);
+    read_reg(ADDR_POINTS, later[1]);
+    read_reg(ADDR_CTRL, later[2]);
+    if (later[0][3:1] !== earlier[0][3:1] || (earlier[0][0] && !later[0][0]) || later[1] !== earlier[1] || later[2] !== earlier[2])
+      fail($sformatf("after the refused start at RATIO %h %s STATUS, POINTS and CTRL read %h %0d %h, before it %h %0d %h",
+                     ratio, when, later[0], later[1], later[2], earlier[0], earlier[1], earlier[2]));
+  endtask
+
+  // a sample reset pulse of 4 cycles, with a start posted to be taken in the first fabric cycle after the pin rises
+  task automatic start_behind_sample_reset(real phase, string when);
+    transfer_t x;
+    int start_id;
+    longint released;
+    @(posedge sample_clk);
+    #(sample_period * 0.4);
+    sample_rst_n = 0;
+    sample_reset_fell(0);
+    repeat (4) @(posedge sample_clk);
+    @(negedge fabric_clk);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    @(negedge fabric_clk);
+    #(fabric_period * phase);
+    sample_rst_n = 1;
+    sample_reset_rose();
+    released = fabric_cycle;
+    await(start_id, x);
+    if (x.address_fabric_cycle != released + 1)
+      fail($sformatf("the start behind the sample reset was taken %0d fabric cycles after the pin rose",
+                     x.address_fabric_cycle - released));
+    check_start(x, 1, when);
+  endtask
+
+  task automatic test_refuse_ratio();
+    logic [31:0] unusable [8];
+    logic [31:0] value;
+    longint start_sample;
+    longint steps [$];
+    bit dirs [$];
+    transfer_t x;
+    int id;
+    int start_id;
+    int read_id;
+    unusable = '{32'h0000_0000, 32'h0000_0FFF, 32'h0000_4001, 32'h0000_FFFF, 32'h0000_8000, 32'h0000_C000, 32'hFFFF_0FFF,
+                 32'h0001_4001};
+    bring_up();
+    load_coefficients(0);
+    configure(32'h2000, 16384, 3, 32'h0000, 32'h0000);
+
+    // stopped after both resets, each value written just before the start and then earlier
+    foreach (unusable[entry]) ratio_at_rest(unusable[entry], "while stopped", 1);
+    foreach (unusable[entry]) ratio_at_rest(unusable[entry], "while stopped", 0);
+
+    // together with a zero pitch
+    write_reg(ADDR_GRID_STEP, 0);
+    ratio_at_rest(32'h4001, "while stopped at GRID_STEP 0", 1);
+    ratio_at_rest(32'h0FFF, "while stopped at GRID_STEP 0", 0);
+    write_reg(ADDR_GRID_STEP, 16384);
+    smooth_motion(16384, 0);
+    begin_sweep(0, steps, dirs, start_sample);
+    wait_samples(LATENCY + 20);
+    expect_status(4'b0000, 4'b1100, "after sweep_start following the refused starts");
+    stimulus.rest();
+
+    // a refused start behind a request that took 0xC000 along, then at once a start at the lower
+    // bound written just before it
+    id = post(1, ADDR_RATIO, 32'hC000);
+    id = post(0, ADDR_STATUS, 0);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    id = post(1, ADDR_RATIO, 32'h1000);
+    id = post(1, ADDR_CTRL, 32'h1);
+    read_id = post(0, ADDR_CTRL, 0);
+    await(start_id, x);
+    check_start(x, 1, "right before a good one");
+    await(id, x);
+    check_start(x, 0, "right behind a refused one");
+    await(read_id, x);
+    if (x.rdata !== 1) fail("CTRL does not read 1 after the start at RATIO 1000");
+    stimulus.set_ratio(32'h1000);
+    smooth_sweep(16384, 0, 150, start_sample);
+    check_first(start_sample, "at RATIO 1000 after a refused start");
+
+    // raise MERGE_HOLD with a held correction and GRID_SKIP with a merged jump of one turn
+    stimulus.coarse_jump = 0.5 / 16.0;
+    wait_samples(12);
+    stimulus.coarse_jump = -0.5 / 16.0;
+    wait_samples(20);
+    stimulus.coarse_jump = 1.0 / 16.0;
+    wait_samples(LATENCY + 20);
+    expect_status(4'b1111, 4'b1111, "after the hold and the jump");
+
+    // during the sweep, with other settings changed and the value written earlier, just before,
+    // and with a good value written just after the start
+    write_reg(ADDR_RATIO, 32'h4001);
+    write_reg(ADDR_GRID_STEP, 20000);
+    write_reg(ADDR_LEAD, 40);
+    read_reg(ADDR_STATUS, value);
+    wait_samples(20);
+    refused_ratio_start("during a sweep, written earlier");
+    read_reg(ADDR_CTRL, value);
+    if (value !== 1) fail("CTRL does not read 1 after the refused start during a sweep");
+    wait_samples(40);
+    ratio_pair(32'h0000, 1, "during a sweep");
+    wait_samples(40);
+    ratio_pair(32'hFFFF, 1, "during a sweep");
+    wait_samples(40);
+    write_reg(ADDR_RATIO, 32'h0FFF);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    id = post(1, ADDR_RATIO, 32'h2000);
+    await(start_id, x);
+    check_start(x, 1, "during a sweep, RATIO 2000 written just after");
+    wait_samples(40);
+    expect_points("during the sweep after the refused starts");
+    expect_status(4'b1111, 4'b1111, "during the sweep after the refused starts");
+
+    // and while the sweep rests, then moves on with the settings of the start at 0x1000
+    stimulus.rest();
+    ratio_at_rest(32'h0FFF, "during a resting sweep", 1);
+    smooth_motion(16384, 0);
+    wait_samples(LATENCY + 100);
+    stimulus.rest();
+    drain_points();
+
+    // running with no sweep: a start at the upper bound, with 0x4001 written just after it, is taken
+    write_reg(ADDR_RATIO, 32'hFFFF_4000);
+    write_reg(ADDR_GRID_STEP, 20000);
+    write_reg(ADDR_LEAD, 3);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    id = post(1, ADDR_RATIO, 32'h4001);
+    read_id = post(0, ADDR_CTRL, 0);
+    await(start_id, x);
+    check_start(x, 0, "running, RATIO 4001 written just after");
+    await(read_id, x);
+    if (x.rdata !== 1) fail("CTRL does not read 1 after the start at RATIO 4000");
+    stimulus.set_ratio(32'h4000);
+
+    // refused starts while running leave the next sweep the settings of that start
+    ratio_at_rest(32'h0000, "while running with no sweep", 1);
+    ratio_at_rest(32'hFFFF, "while running with no sweep", 0);
+    write_reg(ADDR_GRID_STEP, 0);
+    ratio_at_rest(32'h0FFF, "while running at GRID_STEP 0", 1);
+    write_reg(ADDR_GRID_STEP, 30000);
+    write_reg(ADDR_LEAD, 40);
+    smooth_sweep(20000, 1, 150, start_sample);
+    check_first(start_sample, "at RATIO 4000 after the refused starts while running");
+
+    // a stop in the sweep while RATIO is out of range is served, and a refused start follows right behind it
+    write_reg(ADDR_RATIO, 32'h4001);
+    id = post(1, ADDR_CTRL, 32'h0);
+    start_id = post(1, ADDR_CTRL, 32'h1);
+    read_id = post(0, ADDR_CTRL, 0);
+    await(id, x);
+    if (x.error) fail("stop at RATIO 4001 got ERROR");
+    await(start_id, x);
+    check_start(x, 1, "right behind a stop");
+    await(read_id, x);
+    if (x.rdata !== 0) fail("CTRL does not read 0 after the stop at RATIO 4001");
+    stimulus.rest();
+    drain_points();
+    expect_status(4'b0000, 4'b1100, "after the stop at RATIO 4001");
+
+    // a stop while stopped at RATIO 0 and GRID_STEP 0
+    write_reg(ADDR_RATIO, 32'h0000);
+    write_reg(ADDR_GRID_STEP, 0);
+    await(post(1, ADDR_CTRL, 32'h0), x);
+    if (x.error) fail("stop at RATIO 0000 and GRID_STEP 0 got ERROR");
+    write_reg(ADDR_GRID_STEP, 16384);
+
+    // refused starts behind each kind of transfer that needs the hand-over, after 0 to 3 idle cycles
+    refusal_extra_most = 0;
+    for (int trial = 0; trial < 20; trial++) begin
+      id = post(1, ADDR_RATIO, unusable[trial % 8]);
+      case (trial % 5)
+        0: id = post(0, ADDR_STATUS, 0);
+        1: id = post(0, ADDR_POINTS, 0);
+        2: id = post(1, ADDR_STATUS, 32'h3);
+        3: id = post(0, ADDR_COEF_DATA, 0);
+        default: id = post(1, ADDR_CTRL, 32'h0);
+      endcase
+      start_id = post(1, ADDR_CTRL, 32'h1, 2, trial / 5 % 4);
+      await(start_id, x);
+      check_start(x, 1, $sformatf("behind a transfer to a sample register, %0d idle cycles", trial / 5 % 4));
+      if (trial % 3 == 0) wait_samples(1 + trial % 7);
+      else wait_fabric(1 + trial % 4);
+    end
+    note($sformatf("refused starts behind a transfer that needs the hand-over: at most %0d wait states more",
+                   refusal_extra_most));
+    drain_bus();
+
+    // in the first fabric cycle after the sample reset pin rises, running in a sweep and then
+    // stopped; RATIO keeps its value through the reset
+    write_reg(ADDR_RATIO, 32'h2000);
+    write_reg(ADDR_LEAD, 3);
+    ctrl(1);
+    stimulus.set_ratio(32'h2000);
+    smooth_sweep(16384, 0, 100, start_sample);
+    write_reg(ADDR_RATIO, 32'hFFFF);
+    start_behind_sample_reset(0.1, "in the first fabric cycle after the sample reset, in a sweep");
+    drain_bus();
+    stimulus.rest();
+    wait_samples(RESET_TAIL + 4);
+    read_reg(ADDR_CTRL, value);
+    if (value !== 0) fail("CTRL does not read 0 after the refused start behind the sample reset");
+    expect_status(4'b0000, 4'b1110, "after the refused start behind the sample reset");
+    expect_points("after the refused start behind the sample reset");
+    read_reg(ADDR_RATIO, value);
+    write_reg(ADDR_RATIO, 32'h0FFF);
+    start_behind_sample_reset(0.4, "in the first fabric cycle after the sample reset, stopped");
+    drain_bus();
+    wait_samples(RESET_TAIL + 4);
+    read_reg(ADDR_CTRL, value);
+    if (value !== 0) fail("CTRL does not read 0 after the second refused start behind the sample reset");
+
+    // and while the pin is low
+    @(posedge sample_clk);
+    #(sample_period * 0.4);
+    sample_rst_n = 0;
+    sample_reset_fell(0);
+    wait_samples(6);
+    refused_ratio_start("while the sample reset pin is low");
+    @(posedge sample_clk);
+    #(sample_period * 0.4);
+    sample_rst_n = 1;
+    sample_reset_rose();
+    wait_samples(RESET_TAIL + 4);
+    expect_status(4'b0000, 4'b1110, "after the refused start in the sample reset");
+
+    // a good start, then fabric resets during its sweep; the start in the second cycle behind a
+    // write of 0x4001 is refused, and the sweep goes on with its settings
+    write_reg(ADDR_RATIO, 32'h4000);
+    ctrl(1);
+    stimulus.set_ratio(32'h4000);
+    smooth_sweep(16384, 0, 120, start_sample);
+    check_first(start_sample, "at RATIO 4000 after the sample resets");
+    ratio_behind_reset = 32'h4001;
+    fabric_reset_pulse(4, 0.5, 6);
+    await(start_behind_reset_id, x);
+    check_start(x, 1, "in the second fabric cycle after a fabric reset");
+    wait_samples(100);
+    read_reg(ADDR_CTRL, value);
+    if (value !== 1) fail("CTRL does not read 1 after the refused start behind the fabric reset");
+    expect_status(4'b1100, 4'b1100, "after the refused start behind the fabric reset");
+    expect_points("after the refused start behind the fabric reset");
+
+    // RATIO resets to 0x2000, so a start in the first cycle after the fabric reset is taken
+    // whatever RATIO held before it, and loads the reset values
+    stimulus.rest();
+    drain_points();
+    write_reg(ADDR_RATIO, 32'h0000);
+    fabric_reset_pulse(4, 0.3, 5);
+    await(start_behind_reset_id, x);
+    check_start(x, 0, "in the first fabric cycle after a fabric reset, RATIO 0000 before it");
+    if (x.error) fail("the start in the first fabric cycle after a fabric reset got ERROR");
+    stimulus.set_ratio(RATIO_RESET);
+    stimulus.set_skews(0, 0);
+    smooth_sweep(GRID_STEP_RESET, 0, 120, start_sample);
+    check_first(start_sample, "after the start in the first cycle after a fabric reset");
+    stimulus.rest();
+    drain_points();
+    ctrl(0);
+    note($sformatf("refused starts: %0d", refusals));
+  endtask
+
   // random settings, motion and traffic
 
   bit traffic_on;
@@ -1409,6 +1727,7 @@
       "resets": test_resets();
       "random": test_random();
       "refuse": test_refuse();
+      "refuse_ratio": test_refuse_ratio();
       default: fail($sformatf("no run is named %s", name));
     endcase
   endtask
