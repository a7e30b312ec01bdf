// Sweep velocity corrector testbench

`timescale 1ns/1ps

module svc_tb;

  import svc_model_pkg::*;
  import svc_tb_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int VIEW_DELAY = 12;
  localparam int RESET_TAIL = 14;

  // clocks and resets
  real sample_period;
  real fabric_period;
  logic sample_clk;
  logic fabric_clk;
  logic sample_rst_n;
  logic fabric_rst_n;

  // sample-domain inputs
  logic [13:0] adc_ref_short_i;
  logic [13:0] adc_ref_short_q;
  logic [13:0] adc_ref_long_i;
  logic [13:0] adc_ref_long_q;
  logic [13:0] adc_det0;
  logic [13:0] adc_det1;
  logic [13:0] adc_det2;
  logic [13:0] adc_det3;
  logic sweep_start;
  logic sweep_dir;

  // AHB
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // trace
  wire trace_valid;
  wire [15:0] trace_index;
  wire [31:0] trace_point0;
  wire [31:0] trace_point1;
  wire [31:0] trace_point2;
  wire [31:0] trace_point3;
  wire [3:0] trace_flags;

  // test
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  svc dut (
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .adc_ref_short_i(adc_ref_short_i),
    .adc_ref_short_q(adc_ref_short_q),
    .adc_ref_long_i(adc_ref_long_i),
    .adc_ref_long_q(adc_ref_long_q),
    .adc_det0(adc_det0),
    .adc_det1(adc_det1),
    .adc_det2(adc_det2),
    .adc_det3(adc_det3),
    .sweep_start(sweep_start),
    .sweep_dir(sweep_dir),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .trace_valid(trace_valid),
    .trace_index(trace_index),
    .trace_point0(trace_point0),
    .trace_point1(trace_point1),
    .trace_point2(trace_point2),
    .trace_point3(trace_point3),
    .trace_flags(trace_flags),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  longint seed;
  int errors;
  bit finished;
  bit started;
  svc_random random;
  svc_stimulus stimulus;
  svc_datapath model;
  svc_register_file registers;
  svc_status_bit status [4];
  svc_status_bit running_view;
  svc_point_count point_count;
  svc_settings carried;

  longint cycle;
  realtime cycle_time;
  longint fabric_cycle;

  initial begin
    errors = 0;
    finished = 0;
    started = 0;
    cycle = 0;
    cycle_time = 0.0;
    fabric_cycle = 0;
    sample_clk = 0;
    fabric_clk = 0;
    sample_rst_n = 0;
    fabric_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    sample_period = 11.111;
    fabric_period = 20.0;
    if (!$value$plusargs("period_ns=%f", sample_period)) sample_period = 11.111;
    if (!$value$plusargs("fabric_ns=%f", fabric_period)) fabric_period = 20.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("test_mode")) test_mode = 1;
    if (test_name == "fabric_reset") sample_rst_n = 1;
    if (test_name == "sample_reset") fabric_rst_n = 1;
  end

  // clocks
  initial begin
    #(sample_period / 2.0);
    forever begin
      sample_clk = 1;
      #(sample_period / 2.0);
      sample_clk = 0;
      #(sample_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      fabric_clk = 1;
      #(fabric_period / 2.0);
      fabric_clk = 0;
      #(fabric_period / 2.0);
    end
  end

  always @(posedge sample_clk) begin
    cycle = cycle + 1;
    cycle_time = $realtime;
  end


  // reporting
  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ps, sample cycle %0d: %s", $time, cycle, text);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // end at once where waiting on would only hang
  function automatic void fail_now(string text);
    fail(text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // sample resets

  longint reset_edge;
  longint reset_zero_at;
  longint reset_loose_at;
  longint reset_release_edge;
  bit sample_in_reset;
  longint zone_first [$];
  longint zone_last [$];
  bit trace_judged;

  initial begin
    reset_edge = -100;
    reset_zero_at = -100;
    reset_loose_at = -100;
    reset_release_edge = -100;
    sample_in_reset = 1;
    trace_judged = 0;
  end

  // In test mode the pin reaches the registers without the synchroniser's two edges.
  function automatic void sample_reset_fell(bit close);
    longint edge_index;
    int stages;
    edge_index = cycle + 1;
    stages = test_mode ? 0 : 2;
    reset_edge = edge_index;
    reset_zero_at = edge_index + stages + (close ? 1 : 0);
    reset_loose_at = close ? edge_index + stages : -100;
    ctrl_reset_fell();
    sample_in_reset = 1;
    zone_first.push_back(edge_index - 1);
    zone_last.push_back(64'h3FFF_FFFF_FFFF_FFFF);
    model.sample_reset(edge_index);
    for (int status_bit = 0; status_bit < 4; status_bit++) status[status_bit].add(edge_index - 1, reset_zero_at + 1, TO_ZERO);
    running_view.add(edge_index - 1, edge_index + 3 + int'($ceil(3.0 * fabric_period / sample_period)) + 1, TO_ZERO);
    point_count.clear(edge_index - 1, reset_zero_at + 1);
    prune_for_reset();
  endfunction

  function automatic void sample_reset_rose();
    reset_release_edge = cycle + 1;
    sample_in_reset = 0;
    if (zone_last.size() > 0) zone_last[zone_last.size() - 1] = reset_release_edge + RESET_TAIL;
  endfunction

  // pulse sample_rst_n low for a number of its cycles, starting a fraction of a cycle after an edge
  task automatic sample_reset_pulse(int cycles, real phase, bit first_access = 1);
    bit close;
    int id;
    @(posedge sample_clk);
    #(sample_period * phase);
    close = phase > 0.85;
    sample_rst_n = 0;
    sample_reset_fell(close);
    note($sformatf("sample reset for %0d cycles", cycles));
    repeat (cycles) @(posedge sample_clk);
    #(sample_period * phase);
    sample_rst_n = 1;
    sample_reset_rose();
    if (first_access) id = post(0, random.chance(50) ? ADDR_STATUS : ADDR_POINTS, 0, 2, 0, 1, 2'b10, 3'b000, 1);
  endtask

  function automatic bit in_reset_zone(longint first_cycle, longint last_cycle);
    foreach (zone_first[entry]) if (first_cycle <= zone_last[entry] && last_cycle >= zone_first[entry]) return 1;
    return 0;
  endfunction

  // a request that reaches the sample domain while it is in reset must end with ERROR
  function automatic bit inside_reset(longint first_cycle, longint last_cycle);
    longint release_edge;
    foreach (zone_first[entry]) begin
      release_edge = zone_last[entry] == 64'h3FFF_FFFF_FFFF_FFFF ? cycle : zone_last[entry] - RESET_TAIL;
      if (first_cycle >= zone_first[entry] + 4 && first_cycle + 8 <= release_edge) return 1;
    end
    return 0;
  endfunction

  // CTRL read-back in fabric cycles: from ctrl_known_from on, a CTRL read whose address phase is
  // taken at that edge or later must give ctrl_known_value

  bit ctrl_known;
  bit ctrl_known_value;
  longint ctrl_known_from;

  initial ctrl_known = 0;

  function automatic void ctrl_settle(bit value, longint from_fabric_cycle);
    ctrl_known = 1;
    ctrl_known_value = value;
    ctrl_known_from = from_fabric_cycle;
  endfunction

  // the pin reaches the read-back through two fabric_clk edges, one more when it falls just before one
  function automatic void ctrl_reset_fell();
    longint edges;
    realtime next_edge;
    edges = longint'($floor(($realtime - 3.7) / fabric_period)) + 1;
    next_edge = 3.7 + real'(edges) * fabric_period;
    ctrl_settle(0, edges + 2 + (next_edge - $realtime < 1.0 ? 1 : 0));
  endfunction

  // fabric resets

  bit fabric_in_reset;
  bit fabric_judged;
  longint fabric_release_cycle;

  initial begin
    fabric_in_reset = 1;
    fabric_judged = 0;
    fabric_release_cycle = -100;
  end

  int released_id;

  function automatic void fabric_reset_rose();
    fabric_release_cycle = fabric_cycle;
    fabric_in_reset = 0;
    fabric_judged = 1;
    present_next(1);
    released_id = address_busy ? address_slot.id : 0;
  endfunction

  // pulse fabric_rst_n low for a number of its cycles; the system releases it just after an edge,
  // and a transfer waits to be taken in the first cycle after it
  task automatic fabric_reset_pulse(int cycles, real phase, int first_access = 1);
    int id;
    transfer_t x;
    @(posedge fabric_clk);
    #(fabric_period * phase);
    fabric_rst_n = 0;
    fabric_reset_fell();
    note($sformatf("fabric reset for %0d cycles", cycles));
    case (first_access)
      0: id = 0;
      2: id = post(0, ADDR_COEF_DATA, 0, 2, 0, 1, 2'b10, 3'b000, 1);
      3: id = post(0, ADDR_STATUS, 0, 2, 0, 1, 2'b10, 3'b000, 1);
      default: id = post(random.chance(50), ADDR_RATIO, random.range(32'h1000, 32'h4000), 2, 0, 1, 2'b10, 3'b000, 1);
    endcase
    repeat (cycles) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1;
    fabric_reset_rose();
    if (first_access != 0) begin
      if (released_id == 0) fail("no transfer waited for the end of the fabric reset");
      if (released_id != id) begin
        await(released_id, x);
        finished_table[released_id] = x;
      end else begin
        await(id, x);
      end
      if (x.address_fabric_cycle != fabric_release_cycle + 1 || x.withdrawn)
        fail($sformatf("the transfer in the first cycle after the fabric reset was taken in cycle %0d after it",
                       x.address_fabric_cycle - fabric_release_cycle));
    end
  endtask

  // sample-domain feed and trace checker

  svc_point_t expected [$];
  int given_sweep;
  int fill_given_group;
  int stop_cut_group;
  logic [15:0] last_index;
  logic [3:0] last_flags;
  logic [3:0][31:0] last_value;
  longint points_seen;
  longint window_first;
  longint window_last;
  longint window_points;
  longint first_sample [int];
  logic [15:0] first_index [int];
  longint first_cycle [int];

  initial begin
    given_sweep = -1;
    fill_given_group = -1;
    stop_cut_group = -1;
    last_index = 0;
    last_flags = 0;
    last_value = 0;
    points_seen = 0;
    window_first = -1;
    window_last = -1;
    window_points = 0;
  end

  function automatic void prune_for_reset();
    svc_point_t kept [$];
    foreach (expected[entry]) begin
      if (expected[entry].out_cycle < reset_zero_at - (reset_loose_at >= 0 ? 1 : 0)) begin
        kept.push_back(expected[entry]);
      end else if (expected[entry].out_cycle == reset_loose_at) begin
        expected[entry].kind = POINT_STOP;
        expected[entry].group = 1000000 + int'(reset_edge);
        kept.push_back(expected[entry]);
      end
    end
    expected = kept;
  endfunction

  // points already predicted become optional once a CTRL write has begun
  function automatic void loosen_pending(longint first_cycle);
    foreach (expected[entry]) begin
      if (expected[entry].out_cycle >= first_cycle - 1) begin
        expected[entry].kind = POINT_STOP;
        expected[entry].group = model.stop_group;
      end
    end
  endfunction

  function automatic string point_text(logic [15:0] index, logic [3:0] flags, logic [3:0][31:0] value);
    return $sformatf("index %0d flags %b points %h %h %h %h", $signed(index), flags, value[0], value[1], value[2], value[3]);
  endfunction

  function automatic void missing(svc_point_t entry);
    if (entry.kind == POINT_REQUIRED) begin
      fail($sformatf("point missing at cycle %0d: sample %0d, %s", entry.out_cycle, entry.sample,
                     point_text(entry.index, 4'b0000, entry.value)));
    end else if (entry.kind == POINT_FILL) begin
      if (fill_given_group == entry.group)
        fail($sformatf("point of sample %0d missing after the fill had already given points", entry.sample));
    end else begin
      stop_cut_group = entry.group;
    end
  endfunction

  function automatic void deliver(svc_point_t entry);
    logic [3:0] flags;
    logic [3:0][31:0] value;
    flags = {given_sweep != entry.sweep, entry.falling, entry.skip, entry.hold};
    value = {trace_point3, trace_point2, trace_point1, trace_point0};
    if (entry.kind == POINT_STOP && stop_cut_group == entry.group)
      fail($sformatf("point of sample %0d given after an earlier one of the same stop was cut", entry.sample));
    if (entry.kind == POINT_FILL) fill_given_group = entry.group;
    if (!first_sample.exists(entry.sweep)) begin
      first_sample[entry.sweep] = entry.sample;
      first_index[entry.sweep] = trace_index;
      first_cycle[entry.sweep] = cycle;
    end
    if (trace_index !== entry.index || trace_flags !== flags || (entry.kind != POINT_STOP && value !== entry.value)) begin
      fail($sformatf("point of sample %0d (phase index %0d, sums %0d %0d %0d %0d): expected %s, got %s", entry.sample, entry.phase,
                     $signed(entry.sum[0]), $signed(entry.sum[1]), $signed(entry.sum[2]), $signed(entry.sum[3]),
                     point_text(entry.index, flags, entry.value), point_text(trace_index, trace_flags, value)));
    end
    given_sweep = entry.sweep;
  endfunction

  function automatic void observe();
    logic [3:0][31:0] value;
    bit have;
    value = {trace_point3, trace_point2, trace_point1, trace_point0};
    if (!trace_judged) begin
      if (cycle >= reset_zero_at && reset_zero_at > 0) begin
        trace_judged = 1;
        last_index = 0;
        last_flags = 0;
        last_value = 0;
      end else begin
        return;
      end
    end
    if (cycle == reset_zero_at) begin
      last_index = 0;
      last_flags = 0;
      last_value = 0;
    end

    while (expected.size() > 0 && expected[0].out_cycle < cycle) missing(expected.pop_front());
    have = expected.size() > 0 && expected[0].out_cycle == cycle;

    if ($isunknown({trace_valid, trace_index, trace_flags, value})) begin
      fail("trace outputs unknown");
    end else if (trace_valid) begin
      if (!have) begin
        fail($sformatf("unexpected point: %s", point_text(trace_index, trace_flags, value)));
      end else begin
        deliver(expected.pop_front());
      end
      points_seen++;
      point_count.point(cycle);
      if (cycle >= window_first && cycle <= window_last) window_points++;
      last_index = trace_index;
      last_flags = trace_flags;
      last_value = value;
    end else begin
      if (have) missing(expected.pop_front());
      if (cycle != reset_loose_at && (trace_index !== last_index || trace_flags !== last_flags || value !== last_value)) begin
        fail($sformatf("trace outputs changed between points: held %s, now %s", point_text(last_index, last_flags, last_value),
                       point_text(trace_index, trace_flags, value)));
      end
    end
    if (cycle == reset_loose_at) begin
      last_index = trace_index;
      last_flags = trace_flags;
      last_value = value;
    end
  endfunction

  function automatic void feed();
    logic [3:0][13:0] refs;
    logic [3:0][13:0] dets;
    bit start;
    bit direction;
    svc_status_event_t entry;
    stimulus.pins(cycle + 1, refs, dets, start, direction);
    adc_ref_short_i = refs[0];
    adc_ref_short_q = refs[1];
    adc_ref_long_i = refs[2];
    adc_ref_long_q = refs[3];
    adc_det0 = dets[0];
    adc_det1 = dets[1];
    adc_det2 = dets[2];
    adc_det3 = dets[3];
    sweep_start = start;
    sweep_dir = direction;
    scan_in = 16'(random.next());
    model.take(cycle + 1, refs, dets, start, direction);
    while (model.points.size() > 0) expected.push_back(model.points.pop_front());
    while (model.events.size() > 0) begin
      entry = model.events.pop_front();
      if (entry.kind == MAY_SET) status[entry.status_bit].may_set(entry.first, entry.last);
      else status[entry.status_bit].add(entry.first, entry.last, entry.kind);
    end
  endfunction

  always @(negedge sample_clk) begin
    if (started && !finished) begin
      observe();
      feed();
    end
  end

  // AHB-Lite master, with a second slave on the bus that inserts wait states

  transfer_t pending [$];
  transfer_t address_slot;
  transfer_t data_slot;
  bit address_busy;
  bit data_busy;
  int idle_left;
  bit idle_started;
  int other_wait;
  bit slave_idle_phase;
  bit filler_sel;
  logic [1:0] filler_trans;
  transfer_t finished_table [int];
  int next_id;
  longint last_ctrl_done;
  bit ctrl_unresolved;
  longint ctrl_unresolved_first;
  longint ctrl_unresolved_last;
  bit ctrl_unresolved_enable;
  svc_settings unresolved_settings;
  logic [31:0] coef_alternative [int];

  initial begin
    address_busy = 0;
    data_busy = 0;
    idle_left = 0;
    idle_started = 0;
    other_wait = 0;
    slave_idle_phase = 0;
    filler_sel = 0;
    filler_trans = 2'b00;
    next_id = 1;
    last_ctrl_done = 0;
    ctrl_unresolved = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
  end

  // the bus's HREADY: the other slave's while it holds the data phase
  assign ahb_hready = (data_busy && !data_slot.to_dut) ? (other_wait == 0) : ahb_hreadyout;

  realtime fabric_fall_time;

  function automatic void fabric_reset_fell();
    fabric_in_reset = 1;
    ctrl_known = 0;
    fabric_fall_time = $realtime;
    registers.reset();
    if (data_busy) begin
      data_slot.withdrawn = 1;
      data_slot.done = 1;
      data_slot.last_cycle = cycle + 1;
      withdraw(data_slot);
      finished_table[data_slot.id] = data_slot;
    end
    if (address_busy) pending.push_front(address_slot);
    data_busy = 0;
    address_busy = 0;
    idle_left = 0;
    idle_started = 0;
    slave_idle_phase = 0;
  endfunction

  // a request the fabric reset withdrew: served once with its held data, or not at all
  function automatic void withdraw(transfer_t x);
    if (!x.to_dut) return;
    if (x.kind == ACCESS_COEF && x.write) begin
      coef_alternative[x.coef_index] = x.wdata;
    end else if (x.ctrl_write) begin
      ctrl_unresolved = 1;
      ctrl_unresolved_first = x.first_cycle;
      ctrl_unresolved_last = 64'h3FFF_FFFF_FFFF_FFFF;
      ctrl_unresolved_enable = x.wdata[0];
      unresolved_settings.copy(carried);
      model.ctrl_end(cycle + 1, 0, 0, carried);
      for (int status_bit = 0; status_bit < 4; status_bit++) status[status_bit].add(x.first_cycle, cycle + 1, TO_UNKNOWN);
      running_view.add(x.first_cycle, cycle + 1, TO_UNKNOWN);
      point_count.maybe_clear(x.first_cycle, cycle + 400);
    end else if (x.kind == ACCESS_SAMPLE && x.write) begin
      for (int status_bit = 0; status_bit < 2; status_bit++) if (x.wdata[status_bit]) status[status_bit].add(x.first_cycle, cycle + 1, TO_UNKNOWN);
    end
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    if (started && fabric_rst_n === 1'b1 && !finished) fabric_step();
  end

  always @(negedge fabric_clk) begin
    if (!started) begin
      ahb_hsel = 0;
    end else if (fabric_rst_n !== 1'b1) begin
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      if (ahb_hreadyout !== 1'b1 && fabric_judged && $realtime > fabric_fall_time + 0.5)
        fail("ahb_hreadyout is not 1 during the fabric reset");
    end else begin
      drive_bus();
    end
  end

  function automatic void drive_bus();
    if (address_busy) begin
      ahb_hsel = address_slot.to_dut;
      ahb_haddr = address_slot.address;
      ahb_htrans = address_slot.trans;
      ahb_hwrite = address_slot.write;
      ahb_hsize = address_slot.size;
      ahb_hburst = address_slot.burst;
      ahb_hprot = address_slot.prot;
    end else if (pending.size() > 0 && pending[0].trans == 2'b11 && idle_started) begin
      filler_sel = pending[0].to_dut;
      ahb_hsel = filler_sel;
      ahb_haddr = pending[0].address;
      ahb_htrans = 2'b01;
      ahb_hwrite = pending[0].write;
      ahb_hsize = pending[0].size;
      ahb_hburst = pending[0].burst;
      ahb_hprot = pending[0].prot;
    end else begin
      filler_sel = random.chance(50);
      filler_trans = 2'b00;
      ahb_hsel = filler_sel;
      ahb_haddr = 12'(random.next());
      ahb_htrans = filler_trans;
      ahb_hwrite = random.chance(50);
      ahb_hsize = 3'(random.next());
      ahb_hburst = 3'(random.next());
      ahb_hprot = 4'(random.next());
    end
    ahb_hwdata = data_busy ? data_slot.wdata : random.word();
  endfunction

  function automatic void fabric_step();
    bit ready;
    ready = 1;
    if (data_busy && data_slot.to_dut) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("ahb_hreadyout or ahb_hresp unknown");
      end else if (ahb_hresp && !ahb_hreadyout) begin
        if (data_slot.error_first) fail("ERROR response longer than two cycles");
        data_slot.error_first = 1;
        if (data_slot.waits == 0) data_slot.error_at_once = 1;
      end else if (ahb_hreadyout) begin
        if (ahb_hresp && !data_slot.error_first) fail("ERROR response without its first cycle");
        if (!ahb_hresp && data_slot.error_first) fail("ERROR response without its second cycle");
      end else if (data_slot.error_first) begin
        fail("wait state inside an ERROR response");
      end
      ready = ahb_hreadyout === 1'b1;
      if (!ready) data_slot.waits++;
      if (data_slot.waits > 2000) fail_now($sformatf("transfer to %h hangs", data_slot.address));
    end else if (data_busy) begin
      ready = other_wait == 0;
      if (other_wait > 0) other_wait--;
    end else if (slave_idle_phase && fabric_judged) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("an IDLE or BUSY transfer got no zero-wait OKAY");
    end
    if (!ready) return;

    if (data_busy) begin
      data_slot.done = 1;
      data_slot.error = data_slot.to_dut ? ahb_hresp : 1'b0;
      data_slot.rdata = ahb_hrdata;
      data_slot.last_cycle = cycle + 1;
      if (data_slot.to_dut) complete(data_slot);
      finished_table[data_slot.id] = data_slot;
    end
    data_busy = 0;
    slave_idle_phase = 0;
    if (address_busy) begin
      data_slot = address_slot;
      data_busy = 1;
      address_busy = 0;
      if (data_slot.to_dut) begin
        begin_transfer(data_slot);
      end else begin
        other_wait = data_slot.other_waits;
      end
    end else begin
      slave_idle_phase = filler_sel;
    end

    present_next(0);
  endfunction

  // put the next transfer into the address phase, after its idle cycles
  function automatic void present_next(bit at_once);
    if (pending.size() == 0 || address_busy) return;
    if (at_once) begin
      idle_left = 0;
      idle_started = 1;
    end
    if (!idle_started) begin
      idle_left = pending[0].idle_before;
      idle_started = 1;
    end
    if (idle_left > 0) begin
      idle_left--;
    end else begin
      address_slot = pending.pop_front();
      address_busy = 1;
      idle_started = 0;
    end
  endfunction

  // expected responses

  function automatic int view_allowed(longint first_cycle, longint last_cycle);
    if (fabric_cycle <= fabric_release_cycle + 5) return 3;
    return running_view.allowed(first_cycle, last_cycle);
  endfunction

  // address phase taken by the slave
  function automatic void begin_transfer(ref transfer_t x);
    x.first_cycle = cycle - 1;
    x.address_fabric_cycle = fabric_cycle;
    x.kind = access_kind(x.address, x.size, x.write);
    x.ctrl_write = x.kind == ACCESS_FABRIC && x.address == ADDR_CTRL && x.write;
    if (x.ctrl_write) begin
      carried.take(registers);
      model.ctrl_begin(x.first_cycle, x.wdata[0], carried);
      loosen_pending(x.first_cycle);
    end
    if (x.kind == ACCESS_COEF) begin
      x.view = view_allowed(cycle - 2, cycle + 1);
      x.coef_index = int'(registers.coef_addr[8:0]);
    end
  endfunction

  function automatic void complete(ref transfer_t x);
    int possible;
    bit error_allowed;
    bit okay_allowed;
    logic [31:0] value;
    error_allowed = in_reset_zone(x.first_cycle, x.last_cycle);
    okay_allowed = !inside_reset(x.first_cycle, x.last_cycle);

    if (x.kind == ACCESS_BAD) begin
      if (!x.error) fail($sformatf("%s of %h with hsize %0d got OKAY, expected ERROR", x.write ? "write" : "read", x.address, x.size));
      return;
    end

    if (x.ctrl_write) begin
      check_answer(x, error_allowed, okay_allowed);
      ctrl_answered(x, error_allowed);
      return;
    end

    if (x.kind == ACCESS_FABRIC) begin
      if (x.error) begin
        fail($sformatf("%s of %h got ERROR", x.write ? "write" : "read", x.address));
        return;
      end
      if (x.waits != 0) fail($sformatf("%s of fabric register %h took %0d wait states", x.write ? "write" : "read", x.address, x.waits));
      if (x.write) begin
        registers.write(x.address, x.wdata);
      end else if (x.address == ADDR_CTRL) begin
        possible = view_allowed(x.first_cycle - 1, x.last_cycle);
        if (x.rdata[31:1] != 0 || !possible[int'(x.rdata[0])])
          fail($sformatf("CTRL read %h, running state allows %0d", x.rdata, possible));
        else if (ctrl_known && x.address_fabric_cycle >= ctrl_known_from && x.rdata[0] !== ctrl_known_value)
          fail($sformatf("CTRL read %h %0d fabric cycles after the read-back had to show %0d", x.rdata,
                         x.address_fabric_cycle - ctrl_known_from, ctrl_known_value));
      end else begin
        value = registers.read(x.address);
        if (x.rdata !== value) fail($sformatf("read of %h gave %h, expected %h", x.address, x.rdata, value));
      end
      return;
    end

    if (x.kind == ACCESS_SAMPLE) begin
      check_answer(x, error_allowed, okay_allowed);
      if (x.error) return;
      if (x.address == ADDR_STATUS && x.write) begin
        for (int status_bit = 0; status_bit < 2; status_bit++)
          if (x.wdata[status_bit]) status[status_bit].add(x.first_cycle, x.last_cycle, TO_ZERO);
      end else if (x.address == ADDR_STATUS) begin
        if (x.rdata[31:4] != 0) fail($sformatf("STATUS read %h has bits above 3", x.rdata));
        for (int status_bit = 0; status_bit < 4; status_bit++) begin
          possible = status[status_bit].allowed(x.first_cycle, x.last_cycle);
          if (!possible[int'(x.rdata[status_bit])])
            fail($sformatf("STATUS read %h: bit %0d may only be %s", x.rdata, status_bit, possible == 1 ? "0" : "1"));
        end
      end else if (x.address == ADDR_POINTS && !x.write) begin
        if (!point_count.allowed(x.rdata, x.first_cycle, x.last_cycle))
          fail($sformatf("POINTS read %0d, expected %0d", x.rdata, point_count.exact(x.last_cycle)));
      end
      return;
    end

    // coefficient data
    if (x.view == 2) begin
      if (!x.error || !x.error_at_once) fail("coefficient access while CTRL reads 1 did not get ERROR at once");
      return;
    end
    possible = status[2].allowed(x.first_cycle, x.last_cycle);
    if (possible[1] || x.view == 3) error_allowed = 1;
    if (!possible[0]) okay_allowed = 0;
    check_answer(x, error_allowed, okay_allowed);
    if (x.error) return;
    if (x.write) begin
      model.coef[x.coef_index] = x.wdata;
      model.coef_known[x.coef_index] = 1;
      coef_alternative.delete(x.coef_index);
    end else if (coef_alternative.exists(x.coef_index)) begin
      if (x.rdata !== model.coef[x.coef_index] && x.rdata !== coef_alternative[x.coef_index])
        fail($sformatf("coefficient %h read %h, expected the old word %h or the new %h", x.coef_index, x.rdata,
                       model.coef[x.coef_index], coef_alternative[x.coef_index]));
      model.coef[x.coef_index] = x.rdata;
      model.coef_known[x.coef_index] = 1;
      coef_alternative.delete(x.coef_index);
    end else if (model.coef_known[x.coef_index]) begin
      if (x.rdata !== model.coef[x.coef_index])
        fail($sformatf("coefficient %h read %h, expected %h", x.coef_index, x.rdata, model.coef[x.coef_index]));
    end else begin
      model.coef[x.coef_index] = x.rdata;
      model.coef_known[x.coef_index] = 1;
    end
    registers.step_coef_addr();
  endfunction

  function automatic void check_answer(transfer_t x, bit error_allowed, bit okay_allowed);
    if (x.error && !error_allowed)
      fail($sformatf("%s of %h got ERROR, expected OKAY", x.write ? "write" : "read", x.address));
    if (!x.error && !okay_allowed)
      fail($sformatf("%s of %h got OKAY while the sample domain was in reset", x.write ? "write" : "read", x.address));
  endfunction

  function automatic void ctrl_answered(transfer_t x, bit near_reset);
    bit enable;
    enable = x.wdata[0];
    model.ctrl_end(x.last_cycle, !x.error && !near_reset, enable, carried);
    last_ctrl_done = x.last_cycle;
    if (x.error) return;
    if (near_reset) ctrl_known = 0;
    else ctrl_settle(enable, fabric_cycle);
    if (near_reset) begin
      ctrl_unresolved = 1;
      ctrl_unresolved_first = x.first_cycle;
      ctrl_unresolved_last = x.last_cycle;
      ctrl_unresolved_enable = enable;
      unresolved_settings.copy(carried);
      for (int status_bit = 0; status_bit < 4; status_bit++) status[status_bit].add(x.first_cycle, x.last_cycle, TO_UNKNOWN);
      running_view.add(x.first_cycle, x.last_cycle + VIEW_DELAY, TO_UNKNOWN);
      point_count.maybe_clear(x.first_cycle, x.last_cycle);
      return;
    end
    status[2].add(x.first_cycle, x.last_cycle, enable ? TO_ONE : TO_ZERO);
    status[3].add(x.first_cycle, x.last_cycle + 2, TO_ZERO);
    running_view.add(x.first_cycle, x.last_cycle + VIEW_DELAY, enable ? TO_ONE : TO_ZERO);
    if (enable) begin
      status[0].add(x.first_cycle, x.last_cycle, TO_ZERO);
      status[1].add(x.first_cycle, x.last_cycle, TO_ZERO);
      point_count.clear(x.first_cycle, x.last_cycle);
    end
  endfunction

  // transfer tasks

  function automatic int post(bit write, logic [11:0] address, logic [31:0] data, int size = 2, int idle = 0,
                              bit to_dut = 1, logic [1:0] trans = 2'b10, logic [2:0] burst = 3'b000, bit first = 0);
    transfer_t x;
    x = '{default: 0};
    x.id = next_id++;
    x.to_dut = to_dut;
    x.write = write;
    x.address = address;
    x.size = 3'(size);
    x.trans = trans;
    x.burst = burst;
    x.prot = 4'(random.next());
    x.wdata = data;
    x.idle_before = idle;
    x.other_waits = random.below(4);
    if (first) pending.push_front(x);
    else pending.push_back(x);
    return x.id;
  endfunction

  task automatic await(int id, output transfer_t x);
    int guard;
    guard = 0;
    while (!finished_table.exists(id)) begin
      @(posedge fabric_clk);
      guard++;
      if (guard > 20000) begin
        fail_now($sformatf("transfer %0d never completed", id));
        return;
      end
    end
    x = finished_table[id];
    finished_table.delete(id);
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data, output bit error);
    transfer_t x;
    await(post(1, address, data), x);
    error = x.error || x.withdrawn;
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data, output bit error);
    transfer_t x;
    await(post(0, address, 0), x);
    data = x.rdata;
    error = x.error || x.withdrawn;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    bit error;
    write_word(address, data, error);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit error;
    read_word(address, data, error);
  endtask

  task automatic drain_bus();
    while (pending.size() > 0 || address_busy || data_busy) @(posedge fabric_clk);
    @(posedge fabric_clk);
  endtask

  task automatic wait_samples(int count);
    repeat (count) @(negedge sample_clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // wait deadline every predicted point has left
  task automatic drain_points();
    longint deadline;
    deadline = cycle + LATENCY + 4;
    foreach (expected[entry]) if (expected[entry].out_cycle + 2 > deadline) deadline = expected[entry].out_cycle + 2;
    while (cycle < deadline) @(negedge sample_clk);
  endtask

  // control tasks

  task automatic configure(logic [31:0] ratio, logic [31:0] grid_step, logic [31:0] lead, logic [31:0] ref_skew,
                           logic [31:0] det_skew);
    int id;
    id = post(1, ADDR_RATIO, ratio);
    id = post(1, ADDR_GRID_STEP, grid_step);
    id = post(1, ADDR_LEAD, lead);
    id = post(1, ADDR_REF_SKEW, ref_skew);
    id = post(1, ADDR_DET_SKEW, det_skew);
    drain_bus();
    stimulus.set_ratio(ratio);
  endtask

  // write CTRL and repeat it while it ends with ERROR
  task automatic ctrl(bit enable);
    transfer_t x;
    svc_settings next;
    next = new();
    next.take(registers);
    if (model.in_sweep && !next.same(model.settings)) begin
      stimulus.rest();
      wait_samples(LATENCY + 16);
    end
    for (int attempt = 0; attempt < 20; attempt++) begin
      await(post(1, ADDR_CTRL, {31'd0, enable}), x);
      if (x.withdrawn) note($sformatf("CTRL written with %0d: withdrawn", enable));
      else note($sformatf("CTRL written with %0d: %0s", enable, x.error ? "ERROR" : "OKAY"));
      if (!x.error && !x.withdrawn) break;
      wait_fabric(8);
    end
    stimulus.set_skews(registers.ref_skew, registers.det_skew);
  endtask

  // read CTRL once the running state has settled, and take it as the model's
  task automatic resolve_running();
    logic [31:0] value;
    logic [31:0] dummy;
    read_reg(ADDR_POINTS, dummy);
    wait_fabric(8);
    ctrl_unresolved = 0;
    running_view.add(cycle - 1, cycle + 1, TO_UNKNOWN);
    read_reg(ADDR_CTRL, value);
    model.force_running(value[0], ctrl_unresolved_first, cycle);
    if (value[0]) model.settings.copy(unresolved_settings);
    running_view.add(cycle, cycle + 1, value[0] ? TO_ONE : TO_ZERO);
    status[2].add(cycle, cycle + 1, value[0] ? TO_ONE : TO_ZERO);
    note($sformatf("running state after the cut request: %0d", value[0]));
  endtask

  // start a sweep a few samples ahead, with the steps that follow it; returns its aligned sample
  task automatic begin_sweep(bit falling, longint first_steps [$], bit first_dirs [$], output longint start_sample,
                             input int ahead = 2);
    while (cycle < last_ctrl_done + 24) @(negedge sample_clk);
    start_sample = stimulus.request_start(falling, ahead, first_steps, first_dirs);
    while (cycle < start_sample) @(negedge sample_clk);
  endtask

  task automatic wait_until(longint deadline_cycle);
    while (cycle < deadline_cycle) @(negedge sample_clk);
  endtask

  // the first point of the sweep that began at a sample: grid index 0 at the next sample, on time
  task automatic check_first(longint start_sample, string when);
    int sweep_id;
    sweep_id = -1;
    foreach (model.sweep_began[id]) if (model.sweep_began[id] == start_sample) sweep_id = id;
    if (sweep_id < 0 || !first_sample.exists(sweep_id)) begin
      fail($sformatf("sweep from sample %0d %s gave no point", start_sample, when));
      return;
    end
    if (first_sample[sweep_id] != start_sample + 1 || first_index[sweep_id] != 0 || first_cycle[sweep_id] != start_sample + 1 + LATENCY)
      fail($sformatf("first point of the sweep %s: sample %0d index %0d cycle %0d, expected sample %0d index 0 cycle %0d", when,
                     first_sample[sweep_id], $signed(first_index[sweep_id]), first_cycle[sweep_id], start_sample + 1,
                     start_sample + 1 + LATENCY));
    else
      note($sformatf("sweep %s: grid index 0 at sample %0d, left in cycle %0d", when, first_sample[sweep_id], first_cycle[sweep_id]));
  endtask

  task automatic clear_status();
    write_reg(ADDR_STATUS, 32'h3);
  endtask

  // check STATUS against exact flags once nothing is moving
  task automatic expect_status(logic [3:0] value, logic [3:0] mask, string when);
    logic [31:0] read_value;
    int errors_before;
    errors_before = errors;
    read_reg(ADDR_STATUS, read_value);
    if (errors == errors_before && (read_value[3:0] & mask) !== (value & mask))
      fail($sformatf("STATUS %s read %h, expected %h in the bits %b", when, read_value, value, mask));
  endtask

  task automatic expect_points(string when);
    logic [31:0] read_value;
    read_reg(ADDR_POINTS, read_value);
    note($sformatf("POINTS %s: %0d", when, read_value));
  endtask

  // coefficients

  function automatic logic [63:0] pack_taps(int tap0, int tap1, int tap2, int tap3, int tap4 = 0);
    return {4'(random.next()), 12'(tap4), 12'(tap3), 12'(tap2), 12'(tap1), 12'(tap0)};
  endfunction

  // four-tap cubic interpolation, the point between taps 2 and 1
  function automatic logic [63:0] cubic_word(int phase);
    real t;
    int weight [4];
    t = real'(phase) / 256.0;
    weight[3] = int'(2047.0 * (-t * t * t + 2.0 * t * t - t) / 2.0);
    weight[2] = int'(2047.0 * (3.0 * t * t * t - 5.0 * t * t + 2.0) / 2.0);
    weight[1] = int'(2047.0 * (-3.0 * t * t * t + 4.0 * t * t + t) / 2.0);
    weight[0] = int'(2047.0 * (t * t * t - t * t) / 2.0);
    return pack_taps(weight[0], weight[1], weight[2], weight[3]);
  endfunction

  logic [63:0] table_words [256];

  function automatic logic [31:0] table_half(int word);
    return word < 256 ? table_words[word][31:0] : table_words[word - 256][63:32];
  endfunction

  task automatic load_table();
    int id;
    transfer_t x;
    int retries;
    write_reg(ADDR_COEF_ADDR, 0);
    for (int word = 0; word < 512; word++) id = post(1, ADDR_COEF_DATA, table_half(word));
    await(id, x);
    drain_bus();
    retries = 0;
    for (int word = 0; word < 512; word++) begin
      if (!model.coef_known[word] || model.coef[word] !== table_half(word)) begin
        write_reg(ADDR_COEF_ADDR, word);
        write_reg(ADDR_COEF_DATA, table_half(word));
        retries++;
      end
    end
    if (retries > 0) note($sformatf("%0d coefficient words written again", retries));
  endtask

  task automatic load_coefficients(int style);
    for (int phase = 0; phase < 256; phase++) table_words[phase] = style == 0 ? {random.word(), random.word()} : cubic_word(phase);
    load_table();
    note("coefficients loaded");
  endtask

  // check a few words through COEF_DATA reads while stopped
  task automatic spot_check_coefficients(int count);
    logic [31:0] value;
    for (int entry = 0; entry < count; entry++) begin
      write_reg(ADDR_COEF_ADDR, random.below(512));
      read_reg(ADDR_COEF_DATA, value);
    end
  endtask

  // start of every run

  task automatic both_resets_at_start();
    int id;
    transfer_t x;
    sample_reset_fell(0);
    fabric_reset_fell();
    id = post(0, ADDR_RATIO, 0);
    fork
      begin
        repeat (4) @(posedge sample_clk);
        #(sample_period * 0.3);
        sample_rst_n = 1;
        sample_reset_rose();
      end
      begin
        repeat (4) @(posedge fabric_clk);
        #0.5;
        fabric_rst_n = 1;
        fabric_reset_rose();
      end
    join
    await(id, x);
    if (x.address_fabric_cycle != fabric_release_cycle + 1)
      fail("the first transfer after the reset was not taken in the first cycle");
  endtask

  // the first transfer is given in the first cycle after the fabric reset
  task automatic reset_values(string when);
    logic [31:0] value;
    int id;
    id = post(0, ADDR_RATIO, 0);
    id = post(0, ADDR_GRID_STEP, 0);
    id = post(0, ADDR_LEAD, 0);
    id = post(0, ADDR_REF_SKEW, 0);
    id = post(0, ADDR_DET_SKEW, 0);
    id = post(0, ADDR_COEF_ADDR, 0);
    drain_bus();
    wait_fabric(8);
    read_reg(ADDR_CTRL, value);
    if (value !== 0) fail($sformatf("CTRL reads %h %s", value, when));
    expect_status(4'b0000, 4'b1110, when);
    read_reg(ADDR_POINTS, value);
  endtask

  task automatic bring_up();
    both_resets_at_start();
    reset_values("after both resets");
    note("both resets done");
  endtask

  // runs

  `include "svc_tb_tests.svh"

  // verdict

  task automatic finish_run();
    drain_points();
    drain_bus();
    if (model.conflicts != 0) fail($sformatf("%0d sweep starts fell on a CTRL write", model.conflicts));
    note($sformatf("points %0d, blocked by the fill %0d, zero sums %0d, carries %0d, largest %0d, phase 0 %0d, phase 255 %0d",
                   points_seen, model.seen_blocked, model.seen_zero, model.seen_carry, model.seen_largest,
                   model.seen_index_low, model.seen_index_saturated));
    note($sformatf("holds %0d, skips %0d, doubles %0d, catch-ups %0d, turns %0d, points on a turn %0d, rests %0d",
                   model.seen_hold, model.seen_skip, model.seen_double, model.seen_behind, model.seen_turn,
                   model.seen_turn_point, model.seen_rest));
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  longint watchdog_ns;

  initial begin
    #0.001;
    random = new(seed * 64'd1000003 + 64'd17);
    stimulus = new(random);
    model = new();
    registers = new();
    carried = new();
    unresolved_settings = new();
    point_count = new();
    for (int status_bit = 0; status_bit < 4; status_bit++) status[status_bit] = new();
    running_view = new();
    started = 1;
    watchdog_ns = 2_000_000;
    note($sformatf("run %s, seed %0d, sample_clk %.3f ns", test_name, seed, sample_period));
    run_test();
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    if (!finished) begin
      finished = 1;
      $display("ERROR: watchdog after %0d ns", watchdog_ns);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
