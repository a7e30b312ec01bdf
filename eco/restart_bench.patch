diff -ruN a/model/svc_model.sv b/model/svc_model.sv
--- a/model/svc_model.sv
+++ b/model/svc_model.sv
@@ -34,6 +34,8 @@
   localparam int POINT_REQUIRED = 0;
   localparam int POINT_FILL = 1;
   localparam int POINT_STOP = 2;
+  localparam int POINT_EARLY = 3;
+  localparam int POINT_UNTAKEN = 4;
 
   // kinds of status event
   localparam int TO_ZERO = 0;
@@ -531,6 +533,14 @@
     int maybe_group;
     longint maybe_first;
 
+    // a sweep_start right after a CTRL write, allowed only where a run asks for it
+    bit start_after_ctrl;
+
+    // after a sample reset
+    longint serve_from;
+    longint untaken_first;
+    longint untaken_last;
+
     bit in_sweep;
     int sweep;
     longint sweep_start;
@@ -577,6 +587,10 @@
       sweep_settings.clear();
       pending.clear();
       start_in_ctrl = 0;
+      start_after_ctrl = 0;
+      serve_from = 0;
+      untaken_first = 0;
+      untaken_last = -1;
       pending_enable = 0;
       sweep_maybe = 0;
       maybe_group = -1000;
@@ -695,6 +709,13 @@
       stop_group++;
     endfunction
 
+    // sample reset released
+    function void sample_reset_ended(longint first_untaken, longint last_untaken, longint serve_edge);
+      untaken_first = first_untaken;
+      untaken_last = last_untaken;
+      serve_from = serve_edge;
+    endfunction
+
     function void force_running(bit value, longint first_cycle, longint last_cycle);
       running = value;
       if (value) begin
@@ -726,6 +747,18 @@
       return det_pin[stream][int'(at_cycle % HISTORY)];
     endfunction
 
+    // taps from taken pins only
+    function bit taps_taken(svc_point_t entry);
+      longint pin;
+      for (int channel = 0; channel < 4; channel++) begin
+        for (int tap = 0; tap < TAPS; tap++) begin
+          pin = entry.sample - sweep_settings.lead - tap - sweep_settings.det_skew[channel];
+          if (pin >= untaken_first && pin <= untaken_last) return 0;
+        end
+      end
+      return 1;
+    endfunction
+
     function bit behind(longint candidate, bit falling_now);
       longint grid;
       grid = candidate * sweep_settings.grid_step;
@@ -744,6 +777,7 @@
       bit start;
       bit dir;
       bit maybe;
+      bit early;
       int short_skew;
 
       short_skew = in_sweep ? sweep_settings.ref_skew[0] : settings.ref_skew[0];
@@ -762,17 +796,26 @@
       dir = dir_pin[int'((sample - short_skew) % HISTORY)];
 
       // A start inside the write either begins a sweep with the settings that the write loads or
-      // none, and which of the two is seen only at the trace.
+      // none, and which of the two is seen only at the trace. One before the earliest load after a
+      // sample reset begins none.
       maybe = start && start_in_ctrl && ctrl_open && pending_enable;
-      if (start && !maybe && (ctrl_open || ending || (running && sample - settings.max_ref_skew() <= load_last + 2))) begin
+      early = maybe && sample - short_skew < serve_from;
+      if (start && !maybe && (ctrl_open || ending ||
+          (running && !start_after_ctrl && sample - settings.max_ref_skew() <= load_last + 2))) begin
         conflicts++;
       end
-      if (maybe || (start && running && !ctrl_open && !ending)) begin
+      if ((maybe && !early) || (start && running && !ctrl_open && !ending)) begin
         in_sweep = 1;
         sweep++;
         sweep_start = sample;
         sweep_began[sweep] = sample;
         sweep_settings.copy(maybe ? pending : settings);
+
+        // A start inside the write takes the skews that the write loads, so take the start
+        // sample's phases again with them.
+        coarse_now = cordic_phase(ref_at(0, sample - sweep_settings.ref_skew[0]), ref_at(1, sample - sweep_settings.ref_skew[1]));
+        fine_now = cordic_phase(ref_at(2, sample - sweep_settings.ref_skew[2]), ref_at(3, sample - sweep_settings.ref_skew[3]));
+
         sweep_maybe = maybe;
         ending = 0;
         if (maybe) begin
@@ -920,6 +963,16 @@
         entry.kind = POINT_STOP;
         entry.group = stop_group;
       end
+
+      // Bar taps that a sample reset left untaken or ahead of the earliest load. The load bounds
+      // the taps' aligned samples, whose pins the detector skews put up to 8 cycles earlier.
+      if (entry.kind >= 0 && !taps_taken(entry)) begin
+        entry.kind = POINT_UNTAKEN;
+        seen_blocked++;
+      end else if (entry.kind >= 0 && entry.sample - sweep_settings.lead - (TAPS - 1) < serve_from - 1) begin
+        entry.kind = POINT_EARLY;
+        seen_blocked++;
+      end
     endfunction
   endclass
 
diff -ruN a/tb/svc_tb.sv b/tb/svc_tb.sv
--- a/tb/svc_tb.sv
+++ b/tb/svc_tb.sv
@@ -236,10 +236,20 @@
     prune_for_reset();
   endfunction
 
+  // edges after the pin rises
+  localparam int TAKE_EDGE = 3;
+  localparam int TAKE_EDGE_TEST = 1;
+  localparam int SERVE_EDGE = 15;
+  localparam int SERVE_EDGE_TEST = 13;
+
+  longint serve_edge;
+
   function automatic void sample_reset_rose();
     reset_release_edge = cycle + 1;
     sample_in_reset = 0;
     if (zone_last.size() > 0) zone_last[zone_last.size() - 1] = reset_release_edge + RESET_TAIL;
+    serve_edge = cycle + (test_mode ? SERVE_EDGE_TEST : SERVE_EDGE);
+    model.sample_reset_ended(reset_zero_at, cycle + (test_mode ? TAKE_EDGE_TEST : TAKE_EDGE) - 1, serve_edge);
   endfunction
 
   // pulse sample_rst_n low for a number of its cycles, starting a fraction of a cycle after an edge
@@ -413,6 +423,7 @@
   endfunction
 
   function automatic void missing(svc_point_t entry);
+    if (entry.kind == POINT_EARLY || entry.kind == POINT_UNTAKEN) return;
     if (entry.kind == POINT_REQUIRED) begin
       fail($sformatf("point missing at cycle %0d: sample %0d, %s", entry.out_cycle, entry.sample,
                      point_text(entry.index, 4'b0000, entry.value)));
@@ -429,6 +440,23 @@
     logic [3:0][31:0] value;
     flags = {given_sweep != entry.sweep, entry.falling, entry.skip, entry.hold};
     value = {trace_point3, trace_point2, trace_point1, trace_point0};
+
+    // points a sample reset bars
+    if (entry.kind == POINT_UNTAKEN) begin
+      fail($sformatf("point of sample %0d given from pins that the input register did not take, cycles %0d to %0d: got %s, %s %s",
+                     entry.sample, model.untaken_first, model.untaken_last, point_text(trace_index, trace_flags, value),
+                     "the samples as driven give", point_text(entry.index, flags, entry.value)));
+      given_sweep = entry.sweep;
+      return;
+    end
+    if (entry.kind == POINT_EARLY) begin
+      fail($sformatf("point of sample %0d given with taps ahead of the earliest load at cycle %0d: got %s, %s %s",
+                     entry.sample, model.serve_from, point_text(trace_index, trace_flags, value),
+                     "the samples as driven give", point_text(entry.index, flags, entry.value)));
+      given_sweep = entry.sweep;
+      return;
+    end
+
     if (entry.kind == POINT_STOP && stop_cut_group == entry.group)
       fail($sformatf("point of sample %0d given after an earlier one of the same stop was cut", entry.sample));
     if (entry.kind == POINT_FILL) fill_given_group = entry.group;
@@ -869,6 +897,10 @@
   function automatic void ctrl_answered(transfer_t x, bit near_reset);
     bit enable;
     enable = x.wdata[0];
+
+    // A write taken after the sample reset cleared the registers cannot have been served before
+    // the reset, so an OKAY means that it took effect.
+    if (near_reset && !x.error && !sample_in_reset && x.first_cycle >= reset_zero_at) near_reset = 0;
     model.ctrl_end(x.last_cycle, !x.error && !near_reset, enable, carried);
     last_ctrl_done = x.last_cycle;
     if (x.error) return;
@@ -1191,6 +1223,7 @@
   // verdict
 
   task automatic finish_run();
+    restart_after_run();
     drain_points();
     drain_bus();
     if (model.conflicts != 0) fail($sformatf("%0d sweep starts fell on a CTRL write", model.conflicts));
diff -ruN a/tb/svc_tb_pkg.sv b/tb/svc_tb_pkg.sv
--- a/tb/svc_tb_pkg.sv
+++ b/tb/svc_tb_pkg.sv
@@ -365,6 +365,14 @@
       return start_at;
     endfunction
 
+    // sweep_start on a made sample
+    function bit start_on(longint at_sample);
+      if (at_sample >= produced || at_sample < produced - 32) return 0;
+      aligned_start[int'(at_sample % 32)] = 1;
+      last_start = at_sample;
+      return 1;
+    endfunction
+
     // pins in the cycle whose skew-0 streams carry aligned sample at_cycle
     function void pins(longint at_cycle, output logic [3:0][13:0] refs, output logic [3:0][13:0] dets,
                        output bit start, output bit direction);
diff -ruN a/tb/svc_tb_tests.svh b/tb/svc_tb_tests.svh
--- a/tb/svc_tb_tests.svh
+++ b/tb/svc_tb_tests.svh
@@ -816,6 +816,343 @@
     spot_check_coefficients(4);
   endtask
 
+  // restarts after either reset
+
+  // The answer returns through a two-stage synchroniser, as the CTRL read-back does, so a request
+  // ends at least two fabric_clk edges after the sample_clk edge that serves it.
+  localparam int RETURN_EDGES = 2;
+  localparam logic [31:0] RESTART_GRID = 32'h1000;
+
+  realtime measured_period;
+  realtime restart_edge_time;
+  longint restart_last_edge;
+  longint restart_fabric_cycle;
+  int restart_write_id;
+
+  // sample reset and CTRL write
+  task automatic restart_pulse(real rise_phase, bit write_after, int start_offset);
+    realtime fabric_fall;
+    realtime rise_time;
+    real place;
+    longint first_steps [$];
+    bit first_dirs [$];
+    longint ahead;
+
+    // Plan the rise 6 fabric cycles ahead, away from the sample_clk edges. The short wait lets a
+    // sample_clk edge at the same instant be counted first.
+    @(negedge fabric_clk);
+    fabric_fall = $realtime + 6.0 * fabric_period;
+    #0.01;
+    rise_time = fabric_fall + rise_phase * fabric_period;
+    place = (rise_time - cycle_time) / measured_period;
+    if (place - $floor(place) < 0.2 || place - $floor(place) > 0.8) rise_time = rise_time + 0.4 * measured_period;
+    place = (rise_time - cycle_time) / measured_period;
+    restart_last_edge = cycle + longint'($floor(place));
+
+    // plan the sweep_start
+    if (start_offset >= 0) begin
+      first_steps.push_back(RESTART_GRID / 2);
+      ahead = restart_last_edge + start_offset - stimulus.produced;
+      if (ahead < 0) fail($sformatf("sweep_start %0d samples after the sample reset planned too late", start_offset));
+      else void'(stimulus.request_start(0, int'(ahead), first_steps, first_dirs));
+    end
+
+    // pull the pin low
+    #(rise_time - 4.0 * measured_period - $realtime);
+    sample_rst_n = 0;
+    sample_reset_fell(0);
+    note("sample reset for 4 cycles");
+
+    // post the write, raise the pin
+    if (!write_after) begin
+      #(fabric_fall - fabric_period - $realtime);
+      restart_write_id = post(1, ADDR_CTRL, 32'h1);
+    end
+    #(rise_time - $realtime);
+    sample_rst_n = 1;
+    sample_reset_rose();
+    restart_edge_time = cycle_time;
+    restart_fabric_cycle = fabric_cycle;
+    if (cycle != restart_last_edge)
+      fail($sformatf("sample reset rose after edge %0d, planned after %0d", cycle, restart_last_edge));
+    if (write_after) restart_write_id = post(1, ADDR_CTRL, 32'h1);
+  endtask
+
+  // one restart and its sweep
+  task automatic restart_round(real rise_phase, bit write_after, int start_offset);
+    transfer_t x;
+    realtime end_time;
+    realtime serve_time;
+    longint start_sample;
+    longint end_edge;
+    longint first_after;
+    longint oldest_tap;
+    logic [31:0] value;
+    int fabric_edges;
+    int sweep_id;
+    int guard;
+    bit address_checked;
+    drain_bus();
+    restart_pulse(rise_phase, write_after, start_offset);
+
+    // watch the write
+    address_checked = 0;
+    guard = 0;
+    forever begin
+      @(negedge fabric_clk);
+      #0.01;
+      guard++;
+      if (guard > 400) begin
+        fail_now("CTRL write behind the sample reset did not end");
+        return;
+      end
+      if (!data_busy || data_slot.id != restart_write_id) continue;
+      if (!address_checked && data_slot.address_fabric_cycle != restart_fabric_cycle + (write_after ? 2 : 1))
+        fail($sformatf("CTRL write behind the sample reset taken in fabric cycle %0d after the rise, planned %0d",
+                       data_slot.address_fabric_cycle - restart_fabric_cycle, write_after ? 2 : 1));
+      address_checked = 1;
+      if (ahb_hreadyout !== 1'b1) continue;
+      if (ahb_hresp === 1'b1) begin
+        note("CTRL write behind the sample reset: ERROR, written again");
+        restart_write_id = post(1, ADDR_CTRL, 32'h1);
+        continue;
+      end
+      break;
+    end
+    end_time = $realtime - 0.01 + fabric_period / 2.0;
+    end_edge = cycle + 1;
+    while (cycle_time + real'(end_edge - cycle) * measured_period <= end_time) end_edge++;
+
+    // Raise sweep_start on the first sample whose pins are driven after the write ended. The pins
+    // change half a cycle before their edge, so this is the first or the second edge after it.
+    if (start_offset < 0) begin
+      first_after = end_edge;
+      if (cycle_time + (real'(first_after - cycle) - 0.5) * measured_period <= end_time + 0.01) first_after++;
+      if (first_after - stimulus.ref_skew[0] <= model.cycle || !stimulus.start_on(first_after))
+        fail($sformatf("sweep_start on sample %0d after the rise not given", first_after - restart_last_edge));
+      start_sample = first_after;
+    end else begin
+      start_sample = restart_last_edge + start_offset;
+    end
+
+    // count fabric_clk edges after serving
+    serve_time = restart_edge_time + real'(serve_edge - restart_last_edge) * measured_period;
+    fabric_edges = 0;
+    while (end_time - real'(fabric_edges) * fabric_period > serve_time) fabric_edges++;
+    await(restart_write_id, x);
+    note($sformatf("CTRL written behind the sample reset: %0s, ended before sample edge %0d after the rise",
+                   x.error ? "ERROR" : "OKAY", end_edge - restart_last_edge));
+    if (fabric_edges == 0)
+      fail($sformatf("CTRL write behind the sample reset ended before sample edge %0d after the rise, ahead of edge %0d",
+                     end_edge - restart_last_edge, serve_edge - restart_last_edge));
+    else if (fabric_edges < RETURN_EDGES)
+      fail($sformatf("CTRL write behind the sample reset ended %0d fabric_clk edges after sample edge %0d, expected %0d or more",
+                     fabric_edges, serve_edge - restart_last_edge, RETURN_EDGES));
+
+    // find the sweep's first point
+    wait_until((start_sample > cycle ? start_sample : cycle) + LATENCY + TAPS + SKEW_LIMIT + 40);
+    sweep_id = -1;
+    foreach (model.sweep_began[entry]) if (model.sweep_began[entry] == start_sample) sweep_id = entry;
+    if (sweep_id >= 0 && first_sample.exists(sweep_id)) begin
+      oldest_tap = first_sample[sweep_id] - model.sweep_settings.lead - (TAPS - 1) - model.sweep_settings.max_det_skew();
+      note($sformatf("sweep from sample %0d after the rise: first point index %0d at sample %0d, oldest tap from edge %0d",
+                     start_sample - restart_last_edge, $signed(first_index[sweep_id]),
+                     first_sample[sweep_id] - restart_last_edge, oldest_tap - restart_last_edge));
+    end else if (start_offset < 0) begin
+      fail($sformatf("sweep_start on sample %0d after the rise, right after the write, gave no point",
+                     start_sample - restart_last_edge));
+    end else begin
+      note($sformatf("sweep_start on sample %0d after the rise started no sweep", start_sample - restart_last_edge));
+    end
+
+    // read STATUS, whose flags only a sweep sets
+    read_reg(ADDR_STATUS, value);
+    if (sweep_id < 0 && value[1:0] !== 2'b00)
+      fail($sformatf("STATUS read %h after the restart, which started no sweep, expected bits 1:0 clear", value));
+  endtask
+
+  // restarts at skew 8
+  task automatic test_sample_restart();
+    string skew_name;
+    logic [31:0] ref_skew;
+    logic [31:0] det_skew;
+    longint start_sample;
+    realtime edge_time;
+    int offsets [6];
+    string start_text;
+    offsets = '{7, 3, 9, 5, 12, 16};
+    if (!$value$plusargs("restart_skew=%s", skew_name)) skew_name = "det";
+    if (skew_name == "det") begin
+      ref_skew = 32'h0000;
+      det_skew = 32'h8888;
+    end else if (skew_name == "long") begin
+      ref_skew = 32'h8800;
+      det_skew = 32'h0000;
+    end else begin
+      fail($sformatf("no restart skew is named %s", skew_name));
+      return;
+    end
+    bring_up();
+    load_coefficients(0);
+    configure(32'h2000, RESTART_GRID, 0, ref_skew, det_skew);
+    ctrl(1);
+
+    // The half period rounds to the time precision, so measure the sample_clk period as made.
+    @(posedge sample_clk);
+    edge_time = $realtime;
+    @(posedge sample_clk);
+    measured_period = $realtime - edge_time;
+
+    smooth_sweep(RESTART_GRID, 0, 60, start_sample);
+    check_first(start_sample, $sformatf("before the sample resets, REF_SKEW %h, DET_SKEW %h", ref_skew, det_skew));
+    model.start_in_ctrl = 1;
+    model.start_after_ctrl = 1;
+
+    // twelve restarts
+    for (int round = 0; round < 12; round++) begin
+      if (round % 3 == 2) ctrl(0);
+      if (round % 2) start_text = $sformatf("on sample %0d after the rise", offsets[round / 2]);
+      else start_text = "right after the write";
+      note($sformatf("restart %0d: write taken in fabric cycle %0d after the rise, sweep_start %0s", round, round / 2 % 2 + 1,
+                     start_text));
+      restart_round(0.05 + 0.05 * real'(round % 5), round / 2 % 2, round % 2 ? offsets[round / 2] : -1);
+    end
+    model.start_in_ctrl = 0;
+    model.start_after_ctrl = 0;
+    stimulus.rest();
+    drain_points();
+    ctrl(0);
+  endtask
+
+  // fabric reset with accesses queued
+  task automatic fabric_restart_round(int kind, real phase, bit running);
+    int ids [$];
+    transfer_t x;
+    string seen;
+    string answer;
+    bit write;
+    drain_bus();
+    @(posedge fabric_clk);
+    #(fabric_period * phase);
+    fabric_rst_n = 0;
+    fabric_reset_fell();
+    note($sformatf("fabric reset for 4 cycles, %0s", running ? "running in a sweep" : "stopped"));
+
+    // queue the accesses
+    case (kind)
+      0: repeat (4) ids.push_back(post(0, ADDR_CTRL, 0));
+      1: begin
+        ids.push_back(post(0, ADDR_COEF_DATA, 0));
+        repeat (3) ids.push_back(post(0, ADDR_CTRL, 0));
+      end
+      2: begin
+        ids.push_back(post(1, ADDR_COEF_DATA, random.word()));
+        repeat (3) ids.push_back(post(0, ADDR_CTRL, 0));
+      end
+      default: begin
+        write = random.chance(50);
+        ids.push_back(post(0, ADDR_CTRL, 0));
+        ids.push_back(post(write, ADDR_COEF_DATA, random.word()));
+        ids.push_back(post(0, ADDR_CTRL, 0));
+      end
+    endcase
+    repeat (4) @(posedge fabric_clk);
+    #0.5;
+    fabric_rst_n = 1;
+    fabric_reset_rose();
+
+    // judge each access
+    seen = "";
+    foreach (ids[entry]) begin
+      await(ids[entry], x);
+      if (entry == 0 && x.address_fabric_cycle != fabric_release_cycle + 1)
+        fail($sformatf("the first access after the fabric reset was taken in cycle %0d after it",
+                       x.address_fabric_cycle - fabric_release_cycle));
+      if (x.address == ADDR_CTRL) begin
+        seen = {seen, $sformatf(" CTRL %0d in cycle %0d,", x.rdata, x.address_fabric_cycle - fabric_release_cycle)};
+        if (x.rdata !== {31'd0, running})
+          fail($sformatf("CTRL read %h with its address in fabric cycle %0d after the fabric reset, expected %0d", x.rdata,
+                         x.address_fabric_cycle - fabric_release_cycle, running));
+      end else begin
+        answer = $sformatf("%0s %0s after %0d wait states", x.write ? "write" : "read", x.error ? "ERROR" : "OKAY",
+                           x.error ? x.waits - 1 : x.waits);
+        seen = {seen, $sformatf(" COEF_DATA %0s in cycle %0d,", answer, x.address_fabric_cycle - fabric_release_cycle)};
+        if (running && !(x.error && x.error_at_once))
+          fail($sformatf("coefficient %0s in fabric cycle %0d after the fabric reset while running, expected ERROR at once",
+                         answer, x.address_fabric_cycle - fabric_release_cycle));
+        if (!running && x.error)
+          fail($sformatf("coefficient %0s in fabric cycle %0d after the fabric reset while stopped", answer,
+                         x.address_fabric_cycle - fabric_release_cycle));
+      end
+    end
+    note($sformatf("after the fabric reset:%0s", seen.substr(0, seen.len() - 2)));
+  endtask
+
+  // accesses right after fabric resets
+  task automatic test_fabric_restart();
+    longint start_sample;
+    logic [31:0] value;
+    logic [31:0] ref_skew;
+    logic [31:0] det_skew;
+    bit error;
+    bring_up();
+    load_coefficients(0);
+    ref_skew = random_skews();
+    det_skew = random_skews();
+    configure(32'h2000, 16384, 3, ref_skew, det_skew);
+    ctrl(1);
+    smooth_sweep(16384, 0, 100, start_sample);
+    check_first(start_sample, "before the fabric resets");
+
+    // running in a sweep
+    for (int round = 0; round < 8; round++) begin
+      fabric_restart_round(round % 4, 0.2 + 0.08 * real'(round), 1);
+      wait_samples(30);
+    end
+    read_reg(ADDR_CTRL, value);
+    if (value !== 1) fail("CTRL does not read 1 while the sweep goes on after the fabric resets");
+
+    // check word 0 after the ERROR writes
+    stimulus.rest();
+    drain_points();
+    ctrl(0);
+    write_reg(ADDR_COEF_ADDR, 0);
+    read_word(ADDR_COEF_DATA, value, error);
+    if (error) fail("coefficient read after the fabric resets got ERROR");
+
+    // the same while stopped
+    for (int round = 0; round < 4; round++) fabric_restart_round(round, 0.3 + 0.1 * real'(round), 0);
+    spot_check_coefficients(4);
+  endtask
+
+  // restart tests
+
+  task automatic run_restart(string name);
+    case (name)
+      "sample_restart": test_sample_restart();
+      "fabric_restart": test_fabric_restart();
+      default: fail($sformatf("no restart test is named %s", name));
+    endcase
+  endtask
+
+  // A run names a restart test with +restart= to have it run after its own test from both resets
+  // again, because the list of runs is full.
+  task automatic restart_after_run();
+    string name;
+    if (!$value$plusargs("restart=%s", name)) return;
+    drain_points();
+    drain_bus();
+    stimulus.set_exact(0, 0);
+    stimulus.rest();
+    stimulus.set_skews(0, 0);
+    @(posedge sample_clk);
+    #(sample_period * 0.3);
+    sample_rst_n = 0;
+    fabric_rst_n = 0;
+    note($sformatf("run %s after %s", name, test_name));
+    run_restart(name);
+  endtask
+
   // fabric reset alone
 
   task automatic test_fabric_reset();
@@ -1184,6 +1521,8 @@
       "fraction": test_fraction();
       "regs": test_regs();
       "sample_reset": test_sample_reset();
+      "sample_restart": test_sample_restart();
+      "fabric_restart": test_fabric_restart();
       "fabric_reset": test_fabric_reset();
       "resets": test_resets();
       "random": test_random();
