// Sweep velocity corrector testbench runs

  // one crossing a sample, the fraction wandering over most of [0, 1)
  function automatic void smooth_motion(longint grid, bit falling);
    real turns;
    turns = real'(grid) / 65536.0;
    stimulus.set_exact(0, 0);
    stimulus.set_motion(falling ? -turns : turns, 0.22 * turns, 61.3);
  endfunction

  task automatic smooth_sweep(longint grid, bit falling, int samples, output longint start_sample);
    longint first [$];
    bit dirs [$];
    smooth_motion(grid, falling);
    first.push_back(falling ? -(grid / 2) : grid / 2);
    begin_sweep(falling, first, dirs, start_sample);
    wait_samples(samples);
  endtask

  function automatic logic [31:0] random_skews();
    return {16'd0, 4'(random.range(0, 8)), 4'(random.range(0, 8)), 4'(random.range(0, 8)), 4'(random.range(0, 8))};
  endfunction

  function automatic void require(longint count, string what);
    if (count <= 0) fail($sformatf("the run never reached %s", what));
  endfunction

  // sustained workload, one grid crossing a sample

  task automatic test_workload();
    longint start_sample;
    longint grid;
    longint window;
    grid = 19712;
    window = 10000;
    bring_up();
    configure(32'h2A40, grid, 200, random_skews(), random_skews());
    stimulus.detector_mode = 1;
    load_coefficients(1);
    ctrl(1);
    smooth_sweep(grid, 0, 0, start_sample);
    wait_until(start_sample + 200 + TAPS + SKEW_LIMIT + LATENCY + 8);
    clear_status();
    window_first = cycle + 4;
    window_last = window_first + window - 1;
    note($sformatf("counting points from cycle %0d to %0d", window_first, window_last));
    wait_until(window_last + 1);
    expect_status(4'b1100, 4'b1111, "after the workload");
    expect_points("in the workload");
    stimulus.rest();
    drain_points();
    $display("FIGURE points_per_kcycle %0d", window_points * 1000 / window);
    if (window_points != window) fail($sformatf("%0d points in %0d cycles of one crossing a sample", window_points, window));
    ctrl(0);
    expect_points("after the stop");
  endtask

  // skews, the sample of grid index 0, latency at detector skew 8

  task automatic test_skew();
    longint start_sample;
    longint grid;
    real turns;
    grid = 20480;
    turns = real'(grid) / 65536.0;
    bring_up();
    load_coefficients(0);

    configure(32'h2000, grid, 5, 32'h3508, 32'h8888);
    ctrl(1);
    smooth_sweep(grid, 0, 150, start_sample);
    check_first(start_sample, "at reference skew 8 and detector skew 8");
    stimulus.set_motion(-turns, 0.22 * turns, 61.3);
    stimulus.dir = 1;
    wait_samples(150);
    require(model.seen_turn, "a direction change");

    configure(32'h2000, grid, 5, 32'h0000, 32'h0000);
    ctrl(1);
    smooth_sweep(grid, 1, 150, start_sample);
    check_first(start_sample, "at skew 0, falling");

    configure(32'h2000, grid, 7, 32'hF9A2, 32'h1F07);
    ctrl(1);
    smooth_sweep(grid, 0, 150, start_sample);
    check_first(start_sample, "at skews above 8");

    configure(32'h2000, grid, 1, 32'h0008, 32'h0080);
    ctrl(1);
    smooth_sweep(grid, 0, 120, start_sample);
    check_first(start_sample, "at short I skew 8 alone");
    stimulus.rest();
    drain_points();
    ctrl(0);
  endtask

  // fiber lead 0 and 960, a sweep soon after the load with a changed detector skew

  task automatic test_lead();
    longint start_sample;
    longint grid;
    longint blocked;
    grid = 18000;
    bring_up();
    load_coefficients(0);

    configure(32'h2000, grid, 0, 32'h1234, 32'h0000);
    ctrl(1);
    smooth_sweep(grid, 0, 200, start_sample);
    check_first(start_sample, "at LEAD 0");

    configure(32'h2000, grid, 960, 32'h1234, 32'h8462);
    ctrl(1);
    blocked = model.seen_blocked;
    smooth_sweep(grid, 0, 960 + 200, start_sample);
    note($sformatf("sweep at LEAD 960 began %0d samples after the load; %0d crossings blocked by the fill",
                   start_sample - model.load_last, model.seen_blocked - blocked));
    if (model.seen_blocked - blocked < 900) fail("the sweep after the load at LEAD 960 was not held back by the fill");

    configure(32'h2000, grid, 1023, 32'h1234, 32'h8888);
    ctrl(1);
    smooth_sweep(grid, 1, 960 + 100, start_sample);
    stimulus.rest();
    drain_points();
    ctrl(0);
  endtask

  // delay ratios inside and outside 16 to 64, held correction, merged jump of one turn

  task automatic test_ratio();
    longint start_sample;
    longint grid;
    logic [31:0] ratios [3];
    logic [31:0] outside [4];
    logic [31:0] catch_up_grids [10];
    real ratio;
    real fast;
    bit dirs [$];
    longint first [$];
    grid = 20000;
    ratios = '{32'h1000, 32'h4000, 32'h2880};
    outside = '{32'h0100, 32'h0C00, 32'h8000, 32'hFFFF};
    catch_up_grids = '{21845, 21845, 16384, 16384, 13107, 13107, 10923, 10923, 7282, 7282};
    bring_up();
    load_coefficients(0);

    foreach (ratios[entry]) begin
      stimulus.fine = (longint'(193401) <<< 24) + longint'(random.below(1 << 24));
      stimulus.coarse = random.uniform();
      configure(ratios[entry], grid, random.range(0, 40), random_skews(), random_skews());
      ctrl(1);
      smooth_sweep(grid, entry == 1, 220, start_sample);
      check_first(start_sample, $sformatf("at RATIO %h", ratios[entry]));
    end

    // hold the correction for a dozen samples, across several fine wraps
    ratio = 40.5;
    clear_status();
    expect_status(4'b1100, 4'b1111, "before the hold");
    stimulus.coarse_jump = 0.5 / ratio;
    wait_samples(12);
    stimulus.coarse_jump = -0.5 / ratio;
    wait_samples(LATENCY + 30);
    expect_status(4'b1101, 4'b1111, "after the hold");
    clear_status();
    expect_status(4'b1100, 4'b1111, "after clearing the hold");
    require(model.seen_hold - 8, "a held correction");

    // one turn of merged phase in one sample, at 0.1 turn a sample and a quarter-turn grid
    configure(32'h1000, 32'h4000, 4, 32'h0000, 32'h0000);
    ctrl(1);
    stimulus.set_exact(0, 0);
    stimulus.set_motion(0.1, 0.0, 0.0);
    begin_sweep(0, first, dirs, start_sample);
    wait_samples(LATENCY + 40);
    clear_status();
    expect_status(4'b1100, 4'b1111, "before the jump");
    stimulus.coarse_jump = 1.0 / 16.0;
    wait_samples(LATENCY + 40);
    expect_status(4'b1110, 4'b1111, "after the jump");
    require(model.seen_behind, "points passed by the merged jump");

    // the residual on the quarter-turn bound, so that every sample's hold rests on the coarse phase's last bits
    stimulus.coarse_jump = 1.0 / 64.0;
    wait_samples(120);
    stimulus.coarse_jump = -2.0 / 64.0;
    wait_samples(120);
    stimulus.coarse_jump = 1.0 / 64.0;
    wait_samples(LATENCY + 8);
    note($sformatf("held corrections so far: %0d", model.seen_hold));

    // merged jumps of one turn over grids of a third to a ninth of a turn, in both directions
    foreach (catch_up_grids[entry]) begin
      configure(32'h1000, catch_up_grids[entry], 3, 32'h0000, 32'h0000);
      ctrl(1);
      stimulus.set_motion(entry % 2 ? -0.05 : 0.05, 0.0, 0.0);
      begin_sweep(entry % 2, first, dirs, start_sample);
      wait_samples(30);
      stimulus.coarse_jump = entry % 2 ? -1.0 / 16.0 : 1.0 / 16.0;
      wait_samples(30);
      stimulus.coarse_jump = entry % 2 ? 1.0 / 16.0 : -1.0 / 16.0;
      wait_samples(30);

      // jumps while moving fast enough to cross two points in a sample
      fast = 1.7 * real'(catch_up_grids[entry]) / 65536.0;
      if (fast > 0.45) fast = 0.45;
      stimulus.set_motion(entry % 2 ? -fast : fast, 0.0, 0.0);
      for (int jump = 0; jump < 4; jump++) begin
        wait_samples(5 + jump);
        stimulus.coarse_jump = entry % 2 ? -1.0 / 16.0 : 1.0 / 16.0;
      end
      wait_samples(20);
      stimulus.rest();
    end

    // ratios outside 16 to 64 take the same arithmetic
    stimulus.rest();
    drain_points();
    foreach (outside[entry]) begin
      configure(outside[entry], grid, random.range(0, 12), random_skews(), random_skews());
      ctrl(1);
      smooth_sweep(grid, entry % 2, 150, start_sample);
      check_first(start_sample, $sformatf("at RATIO %h, outside 16 to 64", outside[entry]));
    end
    stimulus.rest();
    drain_points();
    ctrl(0);
  endtask

  // turnarounds, resting samples, falling sweeps, two points in a sample

  task automatic test_turn();
    longint start_sample;
    longint points;
    longint holds;
    longint grid;
    longint steps [$];
    bit dirs [$];
    grid = 16384;
    bring_up();
    load_coefficients(0);
    configure(32'h2000, grid, 3, 32'h0000, 32'h0000);
    ctrl(1);
    stimulus.set_exact(1, 1);
    stimulus.rest();

    // rise, turn just after a crossing, rest while turning back, turn again between points
    for (int entry = 0; entry < 6; entry++) begin
      steps.push_back(11468);
      dirs.push_back(0);
    end
    steps.push_back(13312);
    dirs.push_back(0);
    steps.push_back(-400);
    dirs.push_back(1);
    for (int entry = 0; entry < 8; entry++) begin
      steps.push_back(-9830);
      dirs.push_back(1);
    end
    steps.push_back(0);
    dirs.push_back(0);
    for (int entry = 0; entry < 8; entry++) begin
      steps.push_back(13108);
      dirs.push_back(0);
    end
    steps.push_back(0);
    dirs.push_back(0);
    for (int entry = 0; entry < 6; entry++) begin
      steps.push_back(-8192);
      dirs.push_back(1);
    end
    begin_sweep(0, steps, dirs, start_sample);
    wait_samples(60);
    require(model.seen_turn_point, "a point in the turning sample");
    require(model.seen_rest, "a resting sample");
    require(model.seen_turn - 2, "three turns");

    // falling from the start
    steps.delete();
    dirs.delete();
    for (int entry = 0; entry < 24; entry++) begin
      steps.push_back(-11468);
      dirs.push_back(1);
    end
    begin_sweep(1, steps, dirs, start_sample);
    wait_samples(40);
    check_first(start_sample, "falling in exact steps");

    // steps of 1.2 G after 0.9 G
    clear_status();
    steps.delete();
    dirs.delete();
    for (int entry = 0; entry < 12; entry++) begin
      steps.push_back(14746);
      dirs.push_back(0);
    end
    for (int entry = 0; entry < 24; entry++) begin
      steps.push_back(19660);
      dirs.push_back(0);
    end
    for (int entry = 0; entry < 12; entry++) begin
      steps.push_back(-19660);
      dirs.push_back(1);
    end
    begin_sweep(0, steps, dirs, start_sample);
    wait_samples(LATENCY + 60);
    require(model.seen_double, "two points in one sample");
    expect_status(4'b1110, 4'b1110, "after two points in a sample");

    // back through the start phase inside a sample, falling and then rising, from either start
    for (int entry = 0; entry < 2; entry++) begin
      steps.delete();
      dirs.delete();
      steps.push_back(entry ? -6000 : 6000);
      dirs.push_back(entry);
      for (int sample = 0; sample < 5; sample++) begin
        steps.push_back(entry ? 9000 : -9000);
        dirs.push_back(!entry);
      end
      for (int sample = 0; sample < 8; sample++) begin
        steps.push_back(entry ? -7000 : 7000);
        dirs.push_back(entry);
      end
      begin_sweep(entry, steps, dirs, start_sample);
      wait_samples(40);
    end
    require(model.seen_zero_crossing - 3, "four crossings of the start phase");

    // and once more while the merge holds its correction, from the sample before the crossing
    steps.delete();
    dirs.delete();
    steps.push_back(6000);
    dirs.push_back(0);
    for (int sample = 0; sample < 5; sample++) begin
      steps.push_back(-9000);
      dirs.push_back(1);
    end
    holds = model.seen_hold;
    start_sample = stimulus.request_start(0, 2, steps, dirs);
    while (stimulus.produced <= start_sample) @(posedge sample_clk);
    stimulus.coarse_jump = 0.5 / 32.0;
    while (stimulus.produced <= start_sample + 3) @(posedge sample_clk);
    stimulus.coarse_jump = -0.5 / 32.0;
    wait_samples(40);
    require(model.seen_hold - holds, "a held correction across the start phase");

    // GRID_STEP = 0 puts every point at the start phase: point 0 on the first sample, then a point
    // only where the phase passes the start phase again
    stimulus.rest();
    drain_points();
    configure(32'h2000, 0, 3, 32'h0000, 32'h0000);
    ctrl(1);
    clear_status();
    for (int entry = 0; entry < 2; entry++) begin
      steps.delete();
      dirs.delete();
      for (int sample = 0; sample < 4; sample++) begin
        steps.push_back(entry ? -9000 : 9000);
        dirs.push_back(entry);
      end
      for (int sample = 0; sample < 8; sample++) begin
        steps.push_back(entry ? 8000 : -8000);
        dirs.push_back(!entry);
      end
      for (int sample = 0; sample < 8; sample++) begin
        steps.push_back(entry ? -7000 : 7000);
        dirs.push_back(entry);
      end
      points = points_seen;
      begin_sweep(entry, steps, dirs, start_sample);
      wait_samples(LATENCY + 30);
      check_first(start_sample, "at GRID_STEP 0");
      note($sformatf("sweep at GRID_STEP 0: %0d points", points_seen - points));
      if (points_seen - points != 3) fail("a sweep at GRID_STEP 0 that crosses its start phase twice more did not give three points");
    end
    expect_status(4'b1110, 4'b1110, "after the sweeps at GRID_STEP 0");
    stimulus.set_exact(0, 0);
    stimulus.rest();
    drain_points();
    ctrl(0);
  endtask

  // fractions 0, 1/2, 255.5/256 and just below 1, phase indices one LSB from a step; binary32 corners

  task automatic test_fraction();
    longint start_sample;
    longint grid;
    longint offsets [5];
    longint falling_offsets [3];
    longint steps [$];
    bit dirs [$];
    logic [3:0][13:0] value;
    int origin;
    int lead;
    int first_step;
    longint first_crossing;
    grid = 16384;
    lead = 2;
    offsets = '{0, 8192, 32, 2, 48};
    falling_offsets = '{0, 2, 8192};
    bring_up();

    // random table with three crafted phases
    for (int phase = 0; phase < 256; phase++) table_words[phase] = {random.word(), random.word()};
    table_words[0] = pack_taps(-2048, 0, 0, 0, 0);
    table_words[128] = pack_taps(-2048, -2048, 1, 0, 0);
    table_words[255] = pack_taps(-2048, -2048, -2048, -2048, -2048);
    load_table();

    configure(32'h2000, grid, lead, 32'h0000, 32'h0000);
    ctrl(1);
    foreach (offsets[entry]) begin
      origin = stimulus.reachable_origin(16384, int'(offsets[entry]));
      stimulus.set_exact(1, origin);
      stimulus.step = grid <<< 8;
      steps.delete();
      steps.push_back(offsets[entry]);
      wait_until(last_ctrl_done + 30);
      start_sample = stimulus.produced + 16;

      // detector samples that make the crafted sums, on every fifth point
      first_crossing = start_sample + (offsets[entry] == 0 ? 2 : 1);
      for (longint point = 1; point < 40; point++) begin
        if (point % 5 != 0) continue;
        for (int tap = TAPS - 1; tap >= 0; tap--) begin
          case (entry)
            0: value = point % 10 == 0 ? {4{tap == 0 ? 14'd0 : 14'h1555}} : {4{14'h2000}};
            1: value = point % 10 == 0 ? {4{tap == 2 ? 14'h3FFF : 14'h2000}} : {4{tap == 2 ? 14'h0001 : 14'h1FFF}};
            default: value = point % 10 == 0 ? {4{14'h2000}} : {4{14'h1FFF}};
          endcase
          stimulus.script_detectors(first_crossing + point - lead - tap, value);
        end
      end
      begin_sweep(0, steps, dirs, start_sample, int'(start_sample - stimulus.produced));
      if (start_sample != stimulus.last_start) fail("the sweep of the fraction run did not start where planned");
      wait_samples(48);
    end
    // the same boundaries while falling
    foreach (falling_offsets[entry]) begin
      origin = stimulus.reachable_origin(16384, int'(-falling_offsets[entry]) & 16'hFFFF);
      stimulus.set_exact(1, origin);
      stimulus.step = -(grid <<< 8);
      steps.delete();
      steps.push_back(-falling_offsets[entry]);
      begin_sweep(1, steps, dirs, start_sample);
      wait_samples(40);
    end
    // a grid one LSB wider than the step, so that the distance to the next point passes every boundary
    stimulus.set_exact(1, 1);
    stimulus.rest();
    configure(32'h2000, 16385, lead, 32'h0000, 32'h0000);
    ctrl(1);
    for (int entry = 0; entry < 2; entry++) begin
      origin = stimulus.reachable_origin(16384, entry ? -6 & 16'hFFFF : 6);
      stimulus.set_exact(1, origin);
      stimulus.step = entry ? -(longint'(16384) <<< 8) : longint'(16384) <<< 8;
      steps.delete();
      steps.push_back(entry ? -6 : 6);
      begin_sweep(entry, steps, dirs, start_sample);
      wait_samples(40);
    end
    require(model.seen_fraction_zero, "a fraction of 0");
    require(model.seen_index_saturated, "phase index 255");
    require(model.seen_index_low, "phase index 0");
    require(model.seen_zero, "a zero sum");
    require(model.seen_carry, "a rounding carry");
    require(model.seen_largest, "the largest sum");

    // b points left behind by a step of b + 2 pitches, then the next one 32 LSB ahead in a step of
    // 16896, for every b that the loop takes: one LSB more would move the phase index from 0 to 1
    stimulus.set_exact(1, 1);
    stimulus.rest();
    configure(32'h2000, 2048, lead, 32'h0000, 32'h0000);
    ctrl(1);
    for (int entry = 0; entry < 10; entry++) begin
      first_step = (entry / 2 + 2) * 2048 - 32;
      origin = 1;
      for (int attempt = 0; attempt < 400; attempt++) begin
        origin = random.below(32768) * 2 + 1;
        if (stimulus.reachable(origin) && stimulus.reachable(origin + (entry % 2 ? -first_step : first_step)) &&
            stimulus.reachable(origin + (entry % 2 ? -first_step - 16896 : first_step + 16896))) break;
      end
      stimulus.set_exact(1, origin);
      stimulus.rest();
      steps.delete();
      dirs.delete();
      steps.push_back(entry % 2 ? -first_step : first_step);
      steps.push_back(entry % 2 ? -16896 : 16896);
      dirs.push_back(entry % 2);
      dirs.push_back(entry % 2);
      begin_sweep(entry % 2, steps, dirs, start_sample);
      wait_samples(30);
    end
    configure(32'h2000, 16385, lead, 32'h0000, 32'h0000);
    ctrl(1);

    // random fractions over the whole table
    smooth_sweep(20000, 0, 300, start_sample);
    stimulus.rest();
    drain_points();
    ctrl(0);
  endtask

  // register map, errors, coefficient address, status and point count, sweep_start in a CTRL write

  task automatic test_regs();
    logic [11:0] fabric_registers [6];
    transfer_t x;
    int taken;
    int dropped;
    int sweep_id;
    logic [11:0] bad_addresses [8];
    logic [31:0] value;
    logic [31:0] saved;
    longint start_sample;
    longint steps [$];
    bit dirs [$];
    bit error;
    int id;
    fabric_registers = '{ADDR_RATIO, ADDR_GRID_STEP, ADDR_LEAD, ADDR_REF_SKEW, ADDR_DET_SKEW, ADDR_COEF_ADDR};
    bad_addresses = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'hFFC, 12'h001, 12'h026, 12'h803};
    bring_up();

    // every bit of the fabric registers
    foreach (fabric_registers[entry]) begin
      write_reg(fabric_registers[entry], 32'hFFFF_FFFF);
      read_reg(fabric_registers[entry], value);
      write_reg(fabric_registers[entry], random.word());
      read_reg(fabric_registers[entry], value);
      write_reg(fabric_registers[entry], 32'h0000_0000);
      read_reg(fabric_registers[entry], value);
    end
    write_reg(ADDR_GRID_STEP, 32'h0000_4000);
    read_reg(ADDR_CTRL, value);

    // addresses outside the map and transfers that are not words
    foreach (bad_addresses[entry]) begin
      id = post(1, bad_addresses[entry], random.word());
      id = post(0, bad_addresses[entry], 0);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      id = post(1, ADDR_RATIO, random.word(), size);
      id = post(0, ADDR_RATIO, 0, size);
      id = post(1, ADDR_COEF_DATA, random.word(), size);
      id = post(0, ADDR_STATUS, 0, size);
      id = post(1, ADDR_CTRL, 32'h1, size);
      id = post(1, ADDR_STATUS, 32'h3, size);
    end
    drain_bus();
    read_reg(ADDR_RATIO, value);
    read_reg(ADDR_COEF_ADDR, value);
    read_reg(ADDR_CTRL, value);

    // coefficient address steps across both halves and wraps
    write_reg(ADDR_COEF_ADDR, 32'h0FE);
    for (int entry = 0; entry < 3; entry++) write_reg(ADDR_COEF_DATA, random.word());
    read_reg(ADDR_COEF_ADDR, value);
    write_reg(ADDR_COEF_ADDR, 32'h1FE);
    for (int entry = 0; entry < 3; entry++) write_reg(ADDR_COEF_DATA, random.word());
    read_reg(ADDR_COEF_ADDR, value);
    write_reg(ADDR_COEF_ADDR, 32'h0FE);
    for (int entry = 0; entry < 3; entry++) read_reg(ADDR_COEF_DATA, value);
    write_reg(ADDR_COEF_ADDR, 32'h1FE);
    for (int entry = 0; entry < 4; entry++) read_reg(ADDR_COEF_DATA, value);
    read_reg(ADDR_COEF_ADDR, value);

    // bursts, wait states of the other slave, BUSY between beats
    id = post(0, ADDR_STATUS, 0, 2, 0, 1, 2'b10, 3'b001);
    id = post(0, ADDR_POINTS, 0, 2, 0, 1, 2'b11, 3'b001);
    id = post(0, ADDR_RATIO, 0, 2, 1, 1, 2'b11, 3'b001);
    id = post(0, ADDR_GRID_STEP, 0, 2, 0, 1, 2'b11, 3'b001);
    for (int entry = 0; entry < 24; entry++) begin
      id = post(random.chance(50), 12'(random.next()), random.word(), 2, random.below(3), 0);
      id = post(0, fabric_registers[random.below(6)], 0, 2, random.below(2));
      id = post(1, ADDR_COEF_ADDR, random.below(512), 2, 0, random.chance(60));
      id = post(0, ADDR_COEF_DATA, 0, 2, random.below(2));
    end
    drain_bus();

    load_coefficients(0);

    // sweep_start while stopped starts nothing
    smooth_motion(16384, 0);
    begin_sweep(0, steps, dirs, start_sample);
    wait_samples(LATENCY + 20);
    expect_status(4'b0000, 4'b1100, "after sweep_start while stopped");
    stimulus.rest();

    // CTRL carries a setting written by the transfer just before it, not the one just after
    id = post(1, ADDR_RATIO, 32'h1800);
    id = post(1, ADDR_CTRL, 32'h1);
    id = post(1, ADDR_GRID_STEP, 32'h0000_5000);
    id = post(0, ADDR_CTRL, 0);
    drain_bus();
    stimulus.set_skews(registers.ref_skew, registers.det_skew);
    stimulus.set_ratio(32'h1800);
    smooth_sweep(16384, 0, 200, start_sample);
    check_first(start_sample, "with RATIO written just before CTRL");

    // settings written while running are stored at once and wait for the next CTRL write
    write_reg(ADDR_LEAD, 32'd17);
    write_reg(ADDR_REF_SKEW, 32'h0000_4321);
    read_reg(ADDR_LEAD, value);
    read_reg(ADDR_REF_SKEW, value);
    read_reg(ADDR_CTRL, value);

    // coefficient access while running
    read_reg(ADDR_COEF_ADDR, saved);
    for (int entry = 0; entry < 4; entry++) begin
      id = post(entry % 2, ADDR_COEF_DATA, random.word());
    end
    drain_bus();
    read_reg(ADDR_COEF_ADDR, value);
    if (value !== saved) fail("COEF_ADDR stepped after ERROR responses");

    // status flags: skip set by two points in a sample, cleared one bit at a time
    expect_points("while running");
    stimulus.set_exact(1, 1);
    stimulus.rest();
    steps.delete();
    dirs.delete();
    for (int entry = 0; entry < 30; entry++) begin
      steps.push_back(entry < 10 ? 14746 : 30000);
      dirs.push_back(0);
    end
    ctrl(1);
    begin_sweep(0, steps, dirs, start_sample);
    wait_samples(LATENCY + 50);
    write_reg(ADDR_STATUS, 32'h0000_000D);
    expect_status(4'b1110, 4'b1110, "after clearing only bit 0");
    write_reg(ADDR_STATUS, 32'h0000_0002);
    expect_status(4'b1100, 4'b1110, "after clearing bit 1");
    drain_points();
    expect_points("after the sweep");
    ctrl(0);
    expect_points("after stopping");
    expect_status(4'b0000, 4'b1100, "after stopping");
    stimulus.set_exact(0, 0);
    read_reg(ADDR_LEAD, value);
    spot_check_coefficients(8);

    // CTRL read just behind its write gives the new state
    for (int entry = 0; entry < 4; entry++) begin
      id = post(1, ADDR_CTRL, {31'd0, entry[0] ^ 1'b1});
      id = post(0, ADDR_CTRL, 0);
      drain_bus();
    end

    // writes to POINTS answer at once and change nothing, stopped and running
    expect_points("before the writes to POINTS");
    for (int entry = 0; entry < 4; entry++) begin
      write_reg(ADDR_POINTS, random.word());
      expect_points("after a write to POINTS");
    end
    ctrl(1);
    smooth_sweep(16384, 0, 120, start_sample);
    for (int entry = 0; entry < 4; entry++) begin
      id = post(1, ADDR_POINTS, entry[0] ? 32'hFFFF_FFFF : random.word());
      id = post(0, ADDR_POINTS, 0);
    end
    drain_bus();
    stimulus.rest();
    drain_points();
    expect_points("after writes to POINTS while points left");

    // sweep_start inside a write of CTRL: a sweep with the settings that the write loads, or none
    model.start_in_ctrl = 1;
    taken = 0;
    dropped = 0;
    steps.delete();
    dirs.delete();
    for (int entry = 0; entry < 24; entry++) begin
      stimulus.rest();
      configure(32'h2000 + 32'(entry * 64), 16000 + 32'(entry * 97), 2, 32'h0000, 32'h0000);
      if (entry % 2 == 0) ctrl(0);
      smooth_motion(16000 + entry * 97, 0);
      wait_fabric(2);
      @(negedge fabric_clk);
      start_sample = stimulus.request_start(0, 2, steps, dirs);
      wait_samples(entry / 2 % 10);
      @(negedge fabric_clk);
      id = post(1, ADDR_CTRL, 32'h1);
      await(id, x);
      if (x.error) fail("CTRL write with a sweep_start inside it got ERROR");
      stimulus.set_skews(registers.ref_skew, registers.det_skew);
      note($sformatf("sweep_start at sample %0d, CTRL write from %0d to %0d", start_sample, x.first_cycle, x.last_cycle));
      wait_until(start_sample + 120);
      stimulus.rest();
      drain_points();
      sweep_id = -1;
      foreach (model.sweep_began[sweep]) if (model.sweep_began[sweep] == start_sample) sweep_id = sweep;
      if (sweep_id >= 0 && first_sample.exists(sweep_id)) taken++;
      else dropped++;
    end
    model.start_in_ctrl = 0;
    note($sformatf("sweep_start inside a CTRL write: %0d sweeps taken, %0d dropped", taken, dropped));
    require(taken, "a sweep_start inside a CTRL write that started a sweep");
    require(dropped, "a sweep_start inside a CTRL write that started none");
    ctrl(0);
  endtask

  // sample reset alone

  task automatic test_sample_reset();
    longint start_sample;
    logic [31:0] value;
    logic [31:0] word;
    bit error;
    int id;
    int index;

    // the sample domain alone from its start state, then the fabric domain alone
    sample_reset_fell(0);
    repeat (4) @(posedge sample_clk);
    #(sample_period * 0.4);
    sample_rst_n = 1;
    sample_reset_rose();
    wait_samples(6);
    fabric_reset_pulse(4, 0.35);
    for (int status_bit = 0; status_bit < 4; status_bit++) status[status_bit].add(0, cycle + 1, TO_UNKNOWN);
    running_view.add(0, cycle + 1, TO_UNKNOWN);
    point_count.maybe_clear(0, cycle + 40);
    ctrl(1);
    ctrl(0);
    reset_values("after the sample reset alone and then the fabric reset alone");

    load_coefficients(0);
    configure(32'h2000, 18000, 12, random_skews(), random_skews());
    ctrl(1);

    // alone in mid-traffic, at its minimum length, with an access in the first cycle after it
    smooth_sweep(18000, 0, 120, start_sample);
    id = post(0, ADDR_POINTS, 0);
    sample_reset_pulse(4, 0.45);
    id = post(0, ADDR_STATUS, 0);
    id = post(0, ADDR_RATIO, 0);
    id = post(1, ADDR_CTRL, 32'h1);
    drain_bus();
    wait_fabric(6);
    if (ctrl_unresolved) resolve_running();
    ctrl(0);
    reset_values("after a sample reset in mid-traffic");
    read_reg(ADDR_RATIO, value);
    spot_check_coefficients(4);
    ctrl(1);
    smooth_sweep(18000, 1, 120, start_sample);
    check_first(start_sample, "after the sample reset");

    // a pin change close to an edge
    sample_reset_pulse(4, 0.97);
    wait_samples(20);
    ctrl(1);
    smooth_sweep(18000, 0, 80, start_sample);
    stimulus.rest();
    drain_points();
    ctrl(0);

    // CTRL falls to 0 two fabric edges after the pin, read in every fabric cycle at several phases
    for (int round = 0; round < 9; round++) begin
      ctrl(1);
      read_reg(ADDR_CTRL, value);
      if (value !== 1) fail("CTRL does not read 1 just after the write of ENABLE = 1");
      wait_samples(20 + round);
      fork
        sample_reset_pulse(6, 0.1 * real'(round) + 0.05);
        for (int entry = 0; entry < 24; entry++) id = post(0, ADDR_CTRL, 0);
      join
      drain_bus();
      wait_samples(RESET_TAIL + 4);
    end

    // requests that meet the sample domain in reset end with ERROR
    fork
      sample_reset_pulse(40, 0.5);
      begin
        wait_samples(6);
        id = post(0, ADDR_STATUS, 0);
        id = post(0, ADDR_POINTS, 0);
        id = post(1, ADDR_COEF_DATA, random.word());
        id = post(0, ADDR_COEF_DATA, 0);
        id = post(1, ADDR_STATUS, 32'h3);
        id = post(1, ADDR_CTRL, 32'h1);
      end
    join
    drain_bus();
    wait_samples(RESET_TAIL + 4);
    if (ctrl_unresolved) resolve_running();
    ctrl(0);

    // the reset in each cycle of a coefficient write, then of a STATUS read
    for (int offset = 0; offset < 26; offset++) begin
      index = random.below(512);
      write_reg(ADDR_COEF_ADDR, index);
      word = random.word();
      id = post(1, ADDR_COEF_DATA, word);
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
      repeat (offset) @(posedge sample_clk);
      sample_reset_pulse(4, 0.2 + 0.6 * random.uniform());
      drain_bus();
      wait_samples(RESET_TAIL + 4);
      read_reg(ADDR_COEF_ADDR, value);
      write_reg(ADDR_COEF_ADDR, index);
      read_word(ADDR_COEF_DATA, value, error);
      if (error) fail("coefficient read after the reset got ERROR");
    end
    for (int offset = 0; offset < 20; offset += 2) begin
      id = post(0, offset % 4 == 0 ? ADDR_STATUS : ADDR_POINTS, 0);
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
      repeat (offset) @(posedge sample_clk);
      sample_reset_pulse(4, 0.5);
      drain_bus();
      wait_samples(RESET_TAIL + 4);
    end
    reset_values("after resets during requests");
    spot_check_coefficients(4);
  endtask

  // fabric reset alone

  task automatic test_fabric_reset();
    longint start_sample;
    longint points;
    logic [31:0] value;
    logic [31:0] word;
    bit error;
    int id;
    int index;

    // the fabric domain alone from its start state: its registers read their reset values
    fabric_reset_fell();
    repeat (4) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1;
    fabric_reset_rose();
    for (int entry = 3; entry < 9; entry++) id = post(0, 12'(entry * 4), 0);
    drain_bus();
    sample_reset_pulse(4, 0.6);
    wait_samples(RESET_TAIL);
    ctrl(1);
    ctrl(0);
    reset_values("after the fabric reset alone and then the sample reset alone");

    load_coefficients(0);
    configure(32'h3000, 17000, 30, random_skews(), random_skews());
    ctrl(1);

    // alone in mid-traffic: the sweep goes on with its settings
    smooth_sweep(17000, 0, 150, start_sample);
    id = post(0, ADDR_STATUS, 0);
    wait_fabric(3);
    fabric_reset_pulse(4, 0.5);
    id = post(1, ADDR_RATIO, 32'h1234);
    id = post(0, ADDR_RATIO, 0);
    id = post(0, ADDR_STATUS, 0);
    id = post(0, ADDR_LEAD, 0);
    drain_bus();
    wait_samples(150);
    read_reg(ADDR_CTRL, value);
    if (value !== 1) fail("CTRL does not read 1 while the sweep goes on after a fabric reset");

    // again while a STATUS read waits for the sample domain
    id = post(0, ADDR_POINTS, 0);
    while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
    wait_fabric(2);
    fabric_reset_pulse(4, 0.3);
    id = post(0, ADDR_POINTS, 0);
    drain_bus();
    wait_samples(120);
    write_reg(ADDR_RATIO, 32'h3000);
    write_reg(ADDR_GRID_STEP, 17000);
    write_reg(ADDR_LEAD, 30);
    stimulus.rest();
    drain_points();
    ctrl(0);

    // the reset in each cycle of a coefficient write: the word is old or new
    for (int offset = 0; offset < 16; offset++) begin
      index = random.below(512);
      write_reg(ADDR_COEF_ADDR, index);
      word = random.word();
      id = post(1, ADDR_COEF_DATA, word);
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
      repeat (offset) @(posedge fabric_clk);
      fabric_reset_pulse(4, 0.25 + 0.5 * random.uniform());
      id = post(0, ADDR_COEF_ADDR, 0);
      write_reg(ADDR_COEF_ADDR, index);
      read_word(ADDR_COEF_DATA, value, error);
      if (error) fail("coefficient read after the fabric reset got ERROR");
    end

    // a withdrawn coefficient access, then another one in the first cycle after the reset
    for (int offset = 0; offset < 10; offset++) begin
      index = 1 + random.below(511);
      write_reg(ADDR_COEF_ADDR, index);
      id = post(offset % 3 != 0 ? 0 : 1, ADDR_COEF_DATA, random.word());
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
      repeat (offset) @(posedge fabric_clk);
      fabric_reset_pulse(4, 0.4, 2);
      read_reg(ADDR_COEF_ADDR, value);
      write_reg(ADDR_COEF_ADDR, index);
      read_word(ADDR_COEF_DATA, value, error);
    end

    // and in a CTRL write, which is then served with its held settings or not at all
    for (int offset = 0; offset < 6; offset++) begin
      configure(32'h3000, 17000 + 32'(offset * 129), 3 + offset, 32'h0000, 32'h0000);
      id = post(1, ADDR_CTRL, 32'h1);
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
      repeat (offset / 2) @(posedge fabric_clk);
      if (offset % 2) repeat (3) @(posedge sample_clk);
      fabric_reset_pulse(4, 0.5);
      if (ctrl_unresolved) resolve_running();
      if (model.running) begin
        stimulus.set_ratio(32'h3000);
        stimulus.set_skews(0, 0);
        last_ctrl_done = cycle;
        points = points_seen;
        smooth_sweep(17000, 0, 80, start_sample);
        stimulus.rest();
        drain_points();
        note($sformatf("sweep with the settings the withdrawn write held: %0d points", points_seen - points));
      end
      ctrl(0);
    end
    // a reset in the second cycle of an ERROR response, after which the response must be gone
    for (int step = 0; step < 4; step++) begin
      id = post(step % 2, 12'h040, random.word());
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(negedge fabric_clk);
      fabric_reset_pulse(4, 0.2 + 0.2 * real'(step));
    end

    // a reset a fraction of a cycle into a request, so that the sample side can take the request
    // after the fabric registers have reset: it still carries the values it started with
    for (int step = 0; step < 10; step++) begin
      configure(32'h3000, 17000 + 32'(step * 129), 5 + step, 32'h0000, 32'h2222);
      id = post(1, ADDR_CTRL, 32'h1);
      while (!(data_busy && data_slot.id == id)) @(negedge fabric_clk);
      fabric_reset_pulse(4, (0.5 + 2.0 * real'(step)) / fabric_period);
      if (ctrl_unresolved) resolve_running();
      if (model.running) begin
        stimulus.set_ratio(32'h3000);
        stimulus.set_skews(0, 32'h2222);
        last_ctrl_done = cycle;
        points = points_seen;
        smooth_sweep(17000 + step * 129, 0, 80, start_sample);
        stimulus.rest();
        drain_points();
        note($sformatf("sweep with the settings of a write withdrawn %.1f ns into it: %0d points", 0.5 + 2.0 * real'(step),
                       points_seen - points));
      end
      ctrl(0);
    end
    for (int step = 0; step < 10; step++) begin
      index = 1 + random.below(511);
      write_reg(ADDR_COEF_ADDR, index);
      id = post(1, ADDR_COEF_DATA, random.word());
      while (!(data_busy && data_slot.id == id)) @(negedge fabric_clk);
      fabric_reset_pulse(4, (0.5 + 2.0 * real'(step)) / fabric_period);
      write_reg(ADDR_COEF_ADDR, index);
      read_word(ADDR_COEF_DATA, value, error);
      write_reg(ADDR_COEF_ADDR, 0);
      read_word(ADDR_COEF_DATA, value, error);
      if (error) fail("coefficient read after the fabric reset got ERROR");
    end
    reset_values("after fabric resets during requests");
    spot_check_coefficients(4);
  endtask

  // both resets

  task automatic test_resets();
    longint start_sample;
    logic [31:0] value;
    logic [31:0] word;
    bit error;
    int id;
    int index;
    bring_up();
    load_coefficients(0);

    for (int round = 0; round < 6; round++) begin
      configure(32'h2000 + 32'(round * 256), 18000, random.range(0, 20), random_skews(), random_skews());
      ctrl(1);
      smooth_sweep(18000, round % 2, 100, start_sample);
      index = random.below(512);
      id = post(0, ADDR_STATUS, 0);
      id = post(1, ADDR_RATIO, random.word());
      case (round)
        0, 3: fork
          sample_reset_pulse(4, 0.3);
          fabric_reset_pulse(4, 0.6);
        join
        1, 4: fork
          sample_reset_pulse(4, 0.8);
          begin
            wait_samples(2);
            fabric_reset_pulse(4, 0.1);
          end
        join
        default: fork
          fabric_reset_pulse(4, 0.45);
          begin
            wait_fabric(2);
            sample_reset_pulse(4 + round, 0.5);
          end
        join
      endcase
      id = post(0, ADDR_CTRL, 0);
      drain_bus();
      if (ctrl_unresolved) resolve_running();
      wait_samples(RESET_TAIL + 2);
      ctrl(0);
      reset_values($sformatf("after both resets in round %0d", round));
      stimulus.rest();
    end

    // a request withdrawn while the sample domain is held in reset, then another in the first cycle
    for (int offset = 0; offset < 6; offset++) begin
      index = 1 + random.below(511);
      write_reg(ADDR_COEF_ADDR, index);
      fork
        sample_reset_pulse(30, 0.5, 0);
        begin
          wait_samples(4 + offset);
          id = post(offset % 2, ADDR_COEF_DATA, random.word());
          while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
          wait_fabric(1);
          fabric_reset_pulse(4, 0.5, offset % 2 ? 3 : 2);
        end
      join
      drain_bus();
      wait_samples(RESET_TAIL + 4);
      write_reg(ADDR_COEF_ADDR, index);
      read_word(ADDR_COEF_DATA, value, error);
      if (error) fail("coefficient read after both resets got ERROR");
    end

    // both during a coefficient write, while stopped
    for (int offset = 0; offset < 12; offset++) begin
      index = random.below(512);
      write_reg(ADDR_COEF_ADDR, index);
      word = random.word();
      id = post(1, ADDR_COEF_DATA, word);
      while (!(data_busy && data_slot.id == id) && !finished_table.exists(id)) @(posedge fabric_clk);
      repeat (offset) @(posedge sample_clk);
      fork
        sample_reset_pulse(4, 0.5);
        fabric_reset_pulse(4, 0.5);
      join
      drain_bus();
      wait_samples(RESET_TAIL + 2);
      write_reg(ADDR_COEF_ADDR, index);
      read_word(ADDR_COEF_DATA, value, error);
      if (error) fail("coefficient read after both resets got ERROR");
    end
    reset_values("after both resets during coefficient writes");
    spot_check_coefficients(8);
    ctrl(1);
    smooth_sweep(18000, 0, 100, start_sample);
    check_first(start_sample, "after both resets");
    stimulus.rest();
    drain_points();
    ctrl(0);
  endtask

  // random settings, motion and traffic

  bit traffic_on;

  task automatic background_traffic();
    int id;
    logic [11:0] address;
    while (traffic_on) begin
      wait_fabric(random.range(2, 40));
      if (!traffic_on) break;
      case (random.below(8))
        0: id = post(0, ADDR_STATUS, 0, 2, random.below(3));
        1: id = post(0, ADDR_POINTS, 0, 2, random.below(3));
        2: id = post(0, 12'(random.below(11) * 4), 0, 2, random.below(2));
        3: begin
          address = 12'(random.next());
          id = post(random.chance(50) && (address > ADDR_COEF_DATA || address == ADDR_STATUS), address, random.word(),
                    random.chance(80) ? 2 : random.below(8));
        end
        4: id = post(1, ADDR_STATUS, {30'd0, 2'(random.next())});
        5: id = post(random.chance(50), ADDR_COEF_DATA, random.word());
        6: id = post(random.chance(50), 12'(random.next()), random.word(), 2, 0, 0);
        default: id = post(0, ADDR_CTRL, 0, 2, random.below(2));
      endcase
    end
  endtask

  function automatic void random_motion(longint grid, int samples, output longint steps [$], output bit dirs [$]);
    longint step;
    bit falling;
    falling = random.chance(50);
    steps.delete();
    dirs.delete();
    for (int entry = 0; entry < samples; entry++) begin
      if (random.chance(4)) falling = !falling;
      case (random.below(10))
        0: step = 0;
        1: step = longint'(random.range(1, 600));
        2, 3: step = grid * 2 - longint'(random.range(0, 2000));
        default: step = longint'(random.range(int'(grid / 4), int'(grid)));
      endcase
      if (step > 32000) step = 32000;
      steps.push_back(falling ? -step : step);
      dirs.push_back(falling);
    end
  endfunction

  task automatic test_random();
    longint start_sample;
    longint grid;
    longint first [$];
    bit dirs [$];
    logic [31:0] lead;
    bring_up();
    load_coefficients(0);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int episode = 0; episode < 40; episode++) begin
      grid = longint'(random.range(9000, 32000));
      lead = random.chance(20) ? random.range(0, 1023) : random.range(0, 60);
      configure(32'h1000 + random.below(32'h3001), grid, lead, random.chance(30) ? random.word() : random_skews(),
                random.chance(30) ? random.word() : random_skews());
      note($sformatf("episode %0d: GRID_STEP %0d, LEAD %0d", episode, grid, lead));
      ctrl(1);
      case (random.below(4))
        0, 1: smooth_sweep(grid, random.chance(50), 0, start_sample);
        default: begin
          random_motion(grid, 300, first, dirs);
          stimulus.set_exact(0, 0);
          stimulus.rest();
          begin_sweep(dirs[0], first, dirs, start_sample);
        end
      endcase
      wait_samples(int'(lead > 960 ? 960 : lead) + random.range(60, 300));
      case (random.below(6))
        0: begin
          ctrl(0);
        end
        1: begin
          smooth_sweep(grid, random.chance(50), random.range(40, 150), start_sample);
        end
        2: begin
          sample_reset_pulse(4 + random.below(4), random.uniform());
          wait_samples(RESET_TAIL);
          drain_bus();
          if (ctrl_unresolved) resolve_running();
        end
        3: begin
          fabric_reset_pulse(4 + random.below(4), random.uniform());
          drain_bus();
          if (ctrl_unresolved) resolve_running();
          wait_samples(100);
        end
        default: begin
          stimulus.rest();
          wait_samples(LATENCY + 20);
          clear_status();
          wait_samples(40);
        end
      endcase
      stimulus.rest();
    end
    traffic_on = 0;
    drain_points();
    drain_bus();
    ctrl(0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "skew": test_skew();
      "lead": test_lead();
      "ratio": test_ratio();
      "turn": test_turn();
      "fraction": test_fraction();
      "regs": test_regs();
      "sample_reset": test_sample_reset();
      "fabric_reset": test_fabric_reset();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("no run is named %s", test_name));
    endcase
  endtask
