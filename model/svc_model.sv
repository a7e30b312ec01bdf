// Sweep velocity corrector reference model

package svc_model_pkg;

  localparam int TAPS = 5;
  localparam int LATENCY = 32;
  localparam int LEAD_LIMIT = 960;
  localparam int SKEW_LIMIT = 8;
  localparam int HISTORY = 2048;
  localparam int COEF_WORDS = 512;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_POINTS = 12'h008;
  localparam logic [11:0] ADDR_RATIO = 12'h00C;
  localparam logic [11:0] ADDR_GRID_STEP = 12'h010;
  localparam logic [11:0] ADDR_LEAD = 12'h014;
  localparam logic [11:0] ADDR_REF_SKEW = 12'h018;
  localparam logic [11:0] ADDR_DET_SKEW = 12'h01C;
  localparam logic [11:0] ADDR_COEF_ADDR = 12'h020;
  localparam logic [11:0] ADDR_COEF_DATA = 12'h024;

  localparam logic [31:0] RATIO_RESET = 32'h0000_2000;
  localparam logic [31:0] GRID_STEP_RESET = 32'h0000_4000;

  // kinds of access
  localparam int ACCESS_BAD = 0;
  localparam int ACCESS_FABRIC = 1;
  localparam int ACCESS_SAMPLE = 2;
  localparam int ACCESS_COEF = 3;

  // kinds of expected point
  localparam int POINT_REQUIRED = 0;
  localparam int POINT_FILL = 1;
  localparam int POINT_STOP = 2;

  // kinds of status event
  localparam int TO_ZERO = 0;
  localparam int TO_ONE = 1;
  localparam int MAY_SET = 2;
  localparam int TO_UNKNOWN = 3;

  localparam int ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  typedef struct packed {
    longint out_cycle;
    longint sample;
    int sweep;
    int group;
    int kind;
    int phase;
    logic [15:0] index;
    logic hold;
    logic skip;
    logic falling;
    logic [3:0][31:0] value;
    logic [3:0][31:0] sum;
  } svc_point_t;

  typedef struct packed {
    int status_bit;
    longint first;
    longint last;
    int kind;
  } svc_status_event_t;

  // fixed-width functions
  function automatic int signed18(int value);
    return (value <<< 14) >>> 14;
  endfunction

  function automatic longint signed40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic int signed24(longint value);
    return int'((value <<< 40) >>> 40);
  endfunction

  function automatic int signed16(int value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  function automatic int effective_lead(logic [31:0] register_value);
    int lead;
    lead = int'(register_value[9:0]);
    return lead > LEAD_LIMIT ? LEAD_LIMIT : lead;
  endfunction

  function automatic int effective_skew(logic [31:0] register_value, int stream);
    int skew;
    skew = int'(register_value[4 * stream +: 4]);
    return skew > SKEW_LIMIT ? SKEW_LIMIT : skew;
  endfunction

  // vectoring CORDIC phase
  function automatic logic [15:0] cordic_phase(logic [13:0] i_sample, logic [13:0] q_sample);
    int x;
    int y;
    int x_next;
    int y_next;
    logic [15:0] z;
    x = 4 * int'($signed(i_sample));
    y = 4 * int'($signed(q_sample));
    z = 16'h0000;
    if ($signed(i_sample) < 0) begin
      x = -x;
      y = -y;
      z = 16'h8000;
    end
    x = signed18(x);
    y = signed18(y);
    for (int step = 0; step < 14; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        z = z + 16'(ANGLE[step]);
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        z = z - 16'(ANGLE[step]);
      end
      x = signed18(x_next);
      y = signed18(y_next);
    end
    return z;
  endfunction

  // sum / 2048 as binary32, nearest even
  function automatic logic [31:0] to_binary32(longint sum);
    longint magnitude;
    longint mantissa;
    longint remainder;
    longint half;
    int exponent;
    int shift;
    if (sum == 0) return 32'h0000_0000;
    magnitude = sum < 0 ? -sum : sum;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) exponent++;
    if (exponent <= 23) begin
      mantissa = magnitude << (23 - exponent);
    end else begin
      shift = exponent - 23;
      mantissa = magnitude >> shift;
      remainder = magnitude & ((64'sd1 << shift) - 1);
      half = 64'sd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) mantissa++;
      if (mantissa == (64'sd1 << 24)) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
    end
    return {sum < 0, 8'(exponent + 116), 23'(mantissa)};
  endfunction

  // phase index from the distance to the grid point and the step
  function automatic int phase_index(longint distance, longint step);
    longint magnitude;
    longint quotient;
    magnitude = step < 0 ? -step : step;
    if (distance < 0) distance = -distance;
    if (magnitude == 0) return 0;
    quotient = (512 * distance) / magnitude;
    quotient = (quotient + 1) >>> 1;
    return quotient > 255 ? 255 : int'(quotient);
  endfunction

  function automatic bit rounding_carries(longint sum);
    longint magnitude;
    int exponent;
    logic [31:0] result;
    if (sum == 0) return 0;
    magnitude = sum < 0 ? -sum : sum;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) exponent++;
    result = to_binary32(sum);
    return int'(result[30:23]) != exponent + 116;
  endfunction

  function automatic int coefficient_tap(logic [63:0] word, int tap);
    return int'($signed(word[12 * tap +: 12]));
  endfunction

  // register file decode
  // A write to POINTS is answered at once by the fabric side and changes nothing.
  function automatic int access_kind(logic [11:0] address, logic [2:0] size, bit write);
    if (size != 3'd2) return ACCESS_BAD;
    case (address)
      ADDR_CTRL, ADDR_RATIO, ADDR_GRID_STEP, ADDR_LEAD, ADDR_REF_SKEW, ADDR_DET_SKEW, ADDR_COEF_ADDR: return ACCESS_FABRIC;
      ADDR_POINTS: return write ? ACCESS_FABRIC : ACCESS_SAMPLE;
      ADDR_STATUS: return ACCESS_SAMPLE;
      ADDR_COEF_DATA: return ACCESS_COEF;
      default: return ACCESS_BAD;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_STATUS: return 32'h0000_000F;
      ADDR_POINTS: return 32'hFFFF_FFFF;
      ADDR_RATIO: return 32'h0000_FFFF;
      ADDR_GRID_STEP: return 32'h00FF_FFFF;
      ADDR_LEAD: return 32'h0000_03FF;
      ADDR_REF_SKEW: return 32'h0000_FFFF;
      ADDR_DET_SKEW: return 32'h0000_FFFF;
      ADDR_COEF_ADDR: return 32'h0000_01FF;
      ADDR_COEF_DATA: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // fabric register file
  class svc_register_file;
    logic [31:0] ratio;
    logic [31:0] grid_step;
    logic [31:0] lead;
    logic [31:0] ref_skew;
    logic [31:0] det_skew;
    logic [31:0] coef_addr;

    function new();
      reset();
    endfunction

    function void reset();
      ratio = RATIO_RESET;
      grid_step = GRID_STEP_RESET;
      lead = 0;
      ref_skew = 0;
      det_skew = 0;
      coef_addr = 0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        ADDR_RATIO: ratio = data & register_mask(address);
        ADDR_GRID_STEP: grid_step = data & register_mask(address);
        ADDR_LEAD: lead = data & register_mask(address);
        ADDR_REF_SKEW: ref_skew = data & register_mask(address);
        ADDR_DET_SKEW: det_skew = data & register_mask(address);
        ADDR_COEF_ADDR: coef_addr = data & register_mask(address);
        default: ;
      endcase
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case (address)
        ADDR_RATIO: return ratio;
        ADDR_GRID_STEP: return grid_step;
        ADDR_LEAD: return lead;
        ADDR_REF_SKEW: return ref_skew;
        ADDR_DET_SKEW: return det_skew;
        ADDR_COEF_ADDR: return coef_addr;
        default: return 0;
      endcase
    endfunction

    function void step_coef_addr();
      coef_addr = (coef_addr + 1) & 32'h1FF;
    endfunction
  endclass

  // settings taken by a CTRL write
  class svc_settings;
    int ratio;
    longint grid_step;
    int lead;
    int ref_skew [4];
    int det_skew [4];

    function void clear();
      ratio = 0;
      grid_step = 0;
      lead = 0;
      for (int stream = 0; stream < 4; stream++) begin
        ref_skew[stream] = 0;
        det_skew[stream] = 0;
      end
    endfunction

    function void take(svc_register_file registers);
      ratio = int'(registers.ratio[15:0]);
      grid_step = longint'(registers.grid_step[23:0]);
      lead = effective_lead(registers.lead);
      for (int stream = 0; stream < 4; stream++) begin
        ref_skew[stream] = effective_skew(registers.ref_skew, stream);
        det_skew[stream] = effective_skew(registers.det_skew, stream);
      end
    endfunction

    function void copy(svc_settings other);
      ratio = other.ratio;
      grid_step = other.grid_step;
      lead = other.lead;
      for (int stream = 0; stream < 4; stream++) begin
        ref_skew[stream] = other.ref_skew[stream];
        det_skew[stream] = other.det_skew[stream];
      end
    endfunction

    function bit same(svc_settings other);
      if (ratio != other.ratio || grid_step != other.grid_step || lead != other.lead) return 0;
      for (int stream = 0; stream < 4; stream++)
        if (ref_skew[stream] != other.ref_skew[stream] || det_skew[stream] != other.det_skew[stream]) return 0;
      return 1;
    endfunction

    function int max_ref_skew();
      int most;
      most = 0;
      for (int stream = 0; stream < 4; stream++) if (ref_skew[stream] > most) most = ref_skew[stream];
      return most;
    endfunction

    function int max_det_skew();
      int most;
      most = 0;
      for (int stream = 0; stream < 4; stream++) if (det_skew[stream] > most) most = det_skew[stream];
      return most;
    endfunction
  endclass

  // one status bit whose changes are known only within windows of cycles
  class svc_status_bit;
    longint first [$];
    longint last [$];
    int kind [$];
    int base;

    function new();
      base = 3;
    endfunction

    static function int apply(int possible, int event_kind);
      case (event_kind)
        TO_ZERO: return 1;
        TO_ONE: return 2;
        MAY_SET: return possible | 2;
        default: return 3;
      endcase
    endfunction

    function void add(longint from_cycle, longint to_cycle, int event_kind);
      int place;
      place = first.size();
      while (place > 0 && first[place - 1] > from_cycle) place--;
      first.insert(place, from_cycle);
      last.insert(place, to_cycle);
      kind.insert(place, event_kind);
      fold(from_cycle - 4096);
    endfunction

    // stretch the newest may-set window, or open one
    function void may_set(longint from_cycle, longint to_cycle);
      int newest;
      newest = first.size() - 1;
      if (newest >= 0 && kind[newest] == MAY_SET && last[newest] >= from_cycle - 1 && first[newest] <= from_cycle) begin
        if (to_cycle > last[newest]) last[newest] = to_cycle;
      end else begin
        add(from_cycle, to_cycle, MAY_SET);
      end
    endfunction

    function void fold(longint cutoff);
      while (first.size() > 48 && last[0] < cutoff) begin
        if (first.size() > 1 && first[1] <= last[0]) begin
          if (kind[1] != kind[0]) kind[1] = (kind[0] == MAY_SET && kind[1] == TO_ONE) ? TO_ONE : TO_UNKNOWN;
          first[1] = first[0];
          if (last[0] > last[1]) last[1] = last[0];
        end else begin
          base = apply(base, kind[0]);
        end
        void'(first.pop_front());
        void'(last.pop_front());
        void'(kind.pop_front());
      end
    endfunction

    // values a read taken between two cycles may give: bit 0 for 0, bit 1 for 1
    function int allowed(longint from_cycle, longint to_cycle);
      int possible;
      int seen;
      int head;
      int tail;
      int result;
      int others;
      longint reach;
      possible = base;
      seen = 0;
      head = 0;
      while (head < first.size() && first[head] <= to_cycle) begin
        if (last[head] >= from_cycle) begin
          seen |= possible;
          possible = apply(possible, kind[head]);
          seen |= possible;
          head++;
          continue;
        end
        tail = head;
        reach = last[head];
        while (tail + 1 < first.size() && first[tail + 1] <= reach && last[tail + 1] < from_cycle) begin
          tail++;
          if (last[tail] > reach) reach = last[tail];
        end
        if (tail == head) begin
          possible = apply(possible, kind[head]);
        end else begin
          result = 0;
          for (int one = head; one <= tail; one++) begin
            others = possible;
            for (int other = head; other <= tail; other++) if (other != one) others |= apply(possible, kind[other]);
            result |= apply(others, kind[one]);
          end
          possible = result;
        end
        head = tail + 1;
      end
      return seen | possible;
    endfunction
  endclass

  // POINTS: points given since the last clear, with the clears known within windows
  class svc_point_count;
    longint given [$];
    longint clear_first [$];
    longint clear_last [$];
    bit clear_maybe [$];

    function new();
      clear(0, 0);
    endfunction

    function void point(longint cycle);
      given.push_back(cycle);
    endfunction

    function void add_clear(longint from_cycle, longint to_cycle, bit maybe);
      clear_first.push_back(from_cycle);
      clear_last.push_back(to_cycle);
      clear_maybe.push_back(maybe);
      while (clear_first.size() > 6) begin
        void'(clear_first.pop_front());
        void'(clear_last.pop_front());
        void'(clear_maybe.pop_front());
      end
      while (given.size() > 0 && given[0] < clear_first[0] - 8) void'(given.pop_front());
    endfunction

    function void clear(longint from_cycle, longint to_cycle);
      add_clear(from_cycle, to_cycle, 0);
    endfunction

    function void maybe_clear(longint from_cycle, longint to_cycle);
      add_clear(from_cycle, to_cycle, 1);
    endfunction

    function longint count_between(longint from_cycle, longint to_cycle);
      longint count;
      count = 0;
      foreach (given[entry]) if (given[entry] >= from_cycle && given[entry] <= to_cycle) count++;
      return count;
    endfunction

    // a read taken between two cycles counts from a clear that was the latest at that moment
    function bit allowed(logic [31:0] value, longint from_cycle, longint to_cycle);
      longint segment_end;
      longint low;
      longint high;
      longint earliest;
      longint latest;
      for (int base = 0; base < clear_first.size(); base++) begin
        segment_end = 64'h3FFF_FFFF_FFFF_FFFF;
        for (int later = base + 1; later < clear_first.size(); later++) begin
          if (!clear_maybe[later]) begin
            segment_end = clear_last[later];
            break;
          end
        end
        earliest = from_cycle > clear_first[base] ? from_cycle : clear_first[base];
        latest = to_cycle < segment_end ? to_cycle : segment_end;
        if (earliest > latest) continue;
        low = count_between(clear_last[base] + 2, earliest - 2);
        high = count_between(clear_first[base] - 2, latest + 2);
        if (((longint'(value) - low) & 64'hFFFF_FFFF) <= high - low) return 1;
      end
      return 0;
    endfunction

    function longint exact(longint to_cycle);
      return count_between(clear_last[clear_last.size() - 1] + 2, to_cycle) & 64'hFFFF_FFFF;
    endfunction
  endclass

  // sample-domain datapath, one aligned sample a cycle
  class svc_datapath;
    logic [13:0] ref_pin [4][HISTORY];
    logic [13:0] det_pin [4][HISTORY];
    bit start_pin [HISTORY];
    bit dir_pin [HISTORY];
    longint cycle;

    svc_settings settings;
    svc_settings sweep_settings;
    logic [31:0] coef [COEF_WORDS];
    bit coef_known [COEF_WORDS];

    bit running;
    longint load_first;
    longint load_last;
    bit ctrl_open;
    longint ctrl_first;
    bit ending;
    longint end_after;
    int stop_group;
    int fill_group;

    // a sweep_start inside a CTRL write, allowed only where a run asks for it
    bit start_in_ctrl;
    bit pending_enable;
    svc_settings pending;
    bit sweep_maybe;
    int maybe_group;
    longint maybe_first;

    bit in_sweep;
    int sweep;
    longint sweep_start;
    longint unwrap_coarse;
    longint unwrap_fine;
    logic [15:0] phase_coarse;
    logic [15:0] phase_fine;
    int correction;
    longint merged;
    bit direction;
    longint next_point;
    bit skip_pending;
    longint conflicts;
    longint sweep_began [int];

    svc_point_t points [$];
    svc_status_event_t events [$];

    // coverage of corner cases
    longint seen_points;
    longint seen_zero;
    longint seen_carry;
    longint seen_largest;
    longint seen_index_low;
    longint seen_index_saturated;
    longint seen_fraction_zero;
    longint seen_hold;
    longint seen_skip;
    longint seen_double;
    longint seen_behind;
    longint seen_turn;
    longint seen_turn_point;
    longint seen_rest;
    longint seen_falling;
    longint seen_blocked;
    longint seen_zero_crossing;
    longint seen_maybe;

    function new();
      settings = new();
      sweep_settings = new();
      pending = new();
      settings.clear();
      sweep_settings.clear();
      pending.clear();
      start_in_ctrl = 0;
      pending_enable = 0;
      sweep_maybe = 0;
      maybe_group = -1000;
      maybe_first = 0;
      seen_zero_crossing = 0;
      seen_maybe = 0;
      cycle = 0;
      for (int word = 0; word < COEF_WORDS; word++) begin
        coef[word] = 0;
        coef_known[word] = 0;
      end
      for (int entry = 0; entry < HISTORY; entry++) begin
        for (int stream = 0; stream < 4; stream++) begin
          ref_pin[stream][entry] = 0;
          det_pin[stream][entry] = 0;
        end
        start_pin[entry] = 0;
        dir_pin[entry] = 0;
      end
      running = 0;
      load_first = 0;
      load_last = 0;
      ctrl_open = 0;
      ctrl_first = 0;
      ending = 0;
      end_after = 0;
      stop_group = 0;
      fill_group = 0;
      in_sweep = 0;
      sweep = 0;
      sweep_start = 0;
      unwrap_coarse = 0;
      unwrap_fine = 0;
      phase_coarse = 0;
      phase_fine = 0;
      correction = 0;
      merged = 0;
      direction = 0;
      next_point = 0;
      skip_pending = 0;
      conflicts = 0;
      seen_points = 0;
      seen_zero = 0;
      seen_carry = 0;
      seen_largest = 0;
      seen_index_low = 0;
      seen_index_saturated = 0;
      seen_fraction_zero = 0;
      seen_hold = 0;
      seen_skip = 0;
      seen_double = 0;
      seen_behind = 0;
      seen_turn = 0;
      seen_turn_point = 0;
      seen_rest = 0;
      seen_falling = 0;
      seen_blocked = 0;
    endfunction

    function logic [63:0] coef_word(int phase);
      return {coef[256 + phase], coef[phase]};
    endfunction

    function bit coef_table_known();
      for (int word = 0; word < COEF_WORDS; word++) if (!coef_known[word]) return 0;
      return 1;
    endfunction

    function void status_event(int status_bit, longint from_cycle, longint to_cycle, int event_kind);
      svc_status_event_t entry;
      entry.status_bit = status_bit;
      entry.first = from_cycle;
      entry.last = to_cycle;
      entry.kind = event_kind;
      events.push_back(entry);
    endfunction

    // CTRL write seen at its first cycle, with the settings it carries
    function void ctrl_begin(longint first_cycle, bit enable, svc_settings carried);
      ctrl_open = 1;
      ctrl_first = first_cycle;
      pending_enable = enable;
      pending.copy(carried);
      if (in_sweep && !ending) begin
        ending = 1;
        end_after = 64'h3FFF_FFFF_FFFF_FFFF;
        stop_group++;
      end
    endfunction

    // CTRL write answered; taken is 0 for an ERROR
    function void ctrl_end(longint last_cycle, bit taken, bit enable, svc_settings carried);
      ctrl_open = 0;
      if (ending && end_after > last_cycle) end_after = last_cycle + 2 + sweep_settings.max_ref_skew();
      if (!taken) begin
        ending = 0;
        return;
      end
      settings.copy(carried);
      running = enable;
      if (enable) begin
        load_first = ctrl_first;
        load_last = last_cycle;
        fill_group++;
      end
    endfunction

    // sample reset; first_edge is the first sample_clk edge after the pin fell
    function void sample_reset(longint first_edge);
      running = 0;
      in_sweep = 0;
      ending = 0;
      ctrl_open = 0;
      sweep_maybe = 0;
      settings.clear();
      stop_group++;
    endfunction

    function void force_running(bit value, longint first_cycle, longint last_cycle);
      running = value;
      if (value) begin
        load_first = first_cycle;
        load_last = last_cycle;
        fill_group++;
      end
    endfunction

    // pins taken by the input register in one cycle
    function void take(longint at_cycle, logic [3:0][13:0] refs, logic [3:0][13:0] dets, bit start, bit dir);
      int slot;
      cycle = at_cycle;
      slot = int'(at_cycle % HISTORY);
      for (int stream = 0; stream < 4; stream++) begin
        ref_pin[stream][slot] = refs[stream];
        det_pin[stream][slot] = dets[stream];
      end
      start_pin[slot] = start;
      dir_pin[slot] = dir;
      process(at_cycle);
    endfunction

    function logic [13:0] ref_at(int stream, longint at_cycle);
      return ref_pin[stream][int'(at_cycle % HISTORY)];
    endfunction

    function logic [13:0] det_at(int stream, longint at_cycle);
      return det_pin[stream][int'(at_cycle % HISTORY)];
    endfunction

    function bit behind(longint candidate, bit falling_now);
      longint grid;
      grid = candidate * sweep_settings.grid_step;
      return falling_now ? grid > merged : grid < merged;
    endfunction

    function bit crossed(longint candidate, bit falling_now, longint merged_now);
      longint grid;
      grid = candidate * sweep_settings.grid_step;
      return falling_now ? (merged >= grid && grid > merged_now) : (merged <= grid && grid < merged_now);
    endfunction

    function void process(longint sample);
      logic [15:0] coarse_now;
      logic [15:0] fine_now;
      bit start;
      bit dir;
      bit maybe;
      int short_skew;

      short_skew = in_sweep ? sweep_settings.ref_skew[0] : settings.ref_skew[0];
      if (in_sweep && ending && sample > end_after) begin
        in_sweep = 0;
        ending = 0;
      end
      if (in_sweep) begin
        coarse_now = cordic_phase(ref_at(0, sample - sweep_settings.ref_skew[0]), ref_at(1, sample - sweep_settings.ref_skew[1]));
        fine_now = cordic_phase(ref_at(2, sample - sweep_settings.ref_skew[2]), ref_at(3, sample - sweep_settings.ref_skew[3]));
      end else begin
        coarse_now = cordic_phase(ref_at(0, sample - settings.ref_skew[0]), ref_at(1, sample - settings.ref_skew[1]));
        fine_now = cordic_phase(ref_at(2, sample - settings.ref_skew[2]), ref_at(3, sample - settings.ref_skew[3]));
      end
      start = start_pin[int'((sample - short_skew) % HISTORY)];
      dir = dir_pin[int'((sample - short_skew) % HISTORY)];

      // A start inside the write either begins a sweep with the settings that the write loads or
      // none, and which of the two is seen only at the trace.
      maybe = start && start_in_ctrl && ctrl_open && pending_enable;
      if (start && !maybe && (ctrl_open || ending || (running && sample - settings.max_ref_skew() <= load_last + 2))) begin
        conflicts++;
      end
      if (maybe || (start && running && !ctrl_open && !ending)) begin
        in_sweep = 1;
        sweep++;
        sweep_start = sample;
        sweep_began[sweep] = sample;
        sweep_settings.copy(maybe ? pending : settings);
        sweep_maybe = maybe;
        ending = 0;
        if (maybe) begin
          maybe_group--;
          maybe_first = ctrl_first;
          seen_maybe++;
        end
        unwrap_coarse = 0;
        unwrap_fine = 0;
        correction = 0;
        merged = 0;
        direction = dir;
        next_point = 0;
        skip_pending = 0;
        status_event(3, sample - SKEW_LIMIT, sample + LATENCY, maybe ? TO_UNKNOWN : TO_ONE);
      end else if (in_sweep) begin
        advance(sample, coarse_now, fine_now, dir);
      end
      if (!in_sweep) status_event(0, sample - SKEW_LIMIT, sample + LATENCY, MAY_SET);
      phase_coarse = coarse_now;
      phase_fine = fine_now;
    endfunction

    function void advance(longint sample, logic [15:0] coarse_now, logic [15:0] fine_now, bit dir);
      longint predicted;
      longint difference;
      longint merged_now;
      longint step;
      longint candidate;
      int residual;
      int turns;
      int behind_count;
      int crossed_count;
      int sign;
      bit hold;
      bit crossed_first;
      bit crossed_second;
      svc_point_t entry;

      // unwrap both phases
      unwrap_coarse = signed40(unwrap_coarse + longint'(signed16(int'(coarse_now) - int'(phase_coarse))));
      unwrap_fine = signed40(unwrap_fine + longint'(signed16(int'(fine_now) - int'(phase_fine))));

      // choose the turn correction
      predicted = signed40((unwrap_coarse * longint'(sweep_settings.ratio)) >>> 8);
      difference = signed40(predicted - unwrap_fine);
      residual = signed16(int'(difference & 64'hFFFF));
      turns = signed24((difference >>> 16) + ((difference >>> 15) & 1));
      hold = !(residual >= -16384 && residual <= 16384);
      if (!hold) correction = turns;
      merged_now = signed40(unwrap_fine + (longint'(correction) <<< 16));
      if (hold) begin
        if (!ending) seen_hold++;
        status_event(0, sample - SKEW_LIMIT, sample + LATENCY, ending || sweep_maybe ? MAY_SET : TO_ONE);
      end

      // move the next point back on a turn
      if (dir != direction) begin
        next_point = dir ? next_point - 1 : next_point + 1;
        seen_turn++;
      end
      sign = dir ? -1 : 1;
      if (merged_now == merged) seen_rest++;

      // find the crossed candidates
      behind_count = 0;
      while (behind_count < 4 && behind(next_point + sign * behind_count, dir)) behind_count++;
      crossed_first = crossed(next_point + sign * behind_count, dir, merged_now);
      crossed_second = crossed(next_point + sign * (behind_count + 1), dir, merged_now);
      crossed_count = int'(crossed_first) + int'(crossed_second);
      candidate = next_point + sign * behind_count;
      if (behind_count > 0) begin
        skip_pending = 1;
        seen_behind++;
      end
      if (behind_count > 0 || crossed_count == 2) begin
        status_event(1, sample - SKEW_LIMIT, sample + LATENCY, ending || sweep_maybe ? MAY_SET : TO_ONE);
        seen_skip++;
      end
      if (crossed_count == 2) seen_double++;

      if (crossed_first) begin
        if (candidate * sweep_settings.grid_step == merged) seen_fraction_zero++;
        if ((merged < 0 && merged_now > 0) || (merged > 0 && merged_now < 0)) seen_zero_crossing++;
        step = saturate32(merged_now - merged);
        entry = 0;
        entry.sample = sample;
        entry.out_cycle = sample + LATENCY;
        entry.sweep = sweep;
        entry.index = candidate[15:0];
        entry.hold = hold;
        entry.skip = skip_pending || crossed_count == 2;
        entry.falling = dir;
        entry.phase = phase_index(candidate * sweep_settings.grid_step - merged, step);
        interpolate(entry);
        classify(entry);
        if (entry.kind >= 0) points.push_back(entry);
        if (direction != dir) seen_turn_point++;
        skip_pending = 0;
      end

      next_point = next_point + sign * (behind_count + crossed_count);
      merged = merged_now;
      direction = dir;
    endfunction

    function void interpolate(ref svc_point_t entry);
      logic [63:0] word;
      longint sum;
      longint oldest;
      word = coef_word(entry.phase);
      for (int channel = 0; channel < 4; channel++) begin
        sum = 0;
        for (int tap = 0; tap < TAPS; tap++) begin
          oldest = entry.sample - sweep_settings.lead - tap - sweep_settings.det_skew[channel];
          sum += longint'(coefficient_tap(word, tap)) * longint'($signed(det_at(channel, oldest)));
        end
        entry.sum[channel] = sum[31:0];
        entry.value[channel] = to_binary32(sum);
        if (sum == 0) seen_zero++;
        if (sum == longint'(TAPS) * 64'sd16777216) seen_largest++;
        if (rounding_carries(sum)) seen_carry++;
      end
      if (entry.phase == 0) seen_index_low++;
      if (entry.phase == 255) seen_index_saturated++;
    endfunction

    // decide whether the point must leave, may leave or must not
    function void classify(ref svc_point_t entry);
      longint oldest_tap;
      oldest_tap = entry.sample - sweep_settings.lead - (TAPS - 1) - sweep_settings.max_det_skew();
      entry.kind = POINT_REQUIRED;
      entry.group = fill_group;
      if (sweep_maybe) begin
        entry.group = maybe_group;
        entry.kind = oldest_tap < maybe_first - 1 ? -1 : POINT_FILL;
        if (entry.kind < 0) seen_blocked++;
      end else if (oldest_tap < load_first - 1) begin
        entry.kind = -1;
        seen_blocked++;
      end else if (oldest_tap <= load_last + 1) begin
        entry.kind = POINT_FILL;
      end
      if (ending && entry.kind >= 0) begin
        entry.kind = POINT_STOP;
        entry.group = stop_group;
      end
    endfunction
  endclass

endpackage
