// Reference model of roscoelite-dss as seen at its ports and registers
package dss_model_pkg;

  // ADDRESS MAP
  localparam int ADDR_TOP_ID = 'h0000;
  localparam int ADDR_RB_LEVEL = 'h0004;
  localparam int ADDR_RB_DATA = 'h0008;
  localparam int ADDR_SEQ_CTRL = 'h0010;
  localparam int ADDR_SEQ_STATUS = 'h0014;
  localparam int ADDR_STROBE = 'h0018;
  localparam int ADDR_EVENTS = 'h001C;
  localparam int ADDR_RB_CTRL = 'h0020;
  localparam int ADDR_RB_STATUS = 'h0024;
  localparam int ADDR_TOP_CTRL = 'h0028;
  localparam int ADDR_STEP = 'h1000;
  localparam int ADDR_SITE_WAVE = 'h4000;
  localparam int ADDR_SITE_REG = 'h5000;
  localparam int ADDR_SITE_STRIDE = 'h2000;
  localparam int ADDR_BCAST_WAVE = 'hC000;
  localparam int ADDR_BCAST_REG = 'hD000;
  localparam logic [31:0] TOP_ID_VALUE = 32'h0D55_0005;
  localparam logic [15:0] SITE_ID_TAG = 16'h5173;

  // SITE REGISTER INDICES
  localparam int REG_SITE_ID = 0;
  localparam int REG_CAP_CFG = 1;
  localparam int REG_SYNC_PAT = 2;
  localparam int REG_SYNC_MASK = 3;
  localparam int REG_LOCK_CFG = 4;
  localparam int REG_HALF_CTRL = 5;
  localparam int REG_CAP_STATUS = 6;
  localparam int REG_REFUSED = 7;
  localparam int REG_SRC_CFG = 8;
  localparam int REG_SRC_START = 9;
  localparam int REG_SRC_LEN = 10;
  localparam int REG_SRC_REPEAT = 11;
  localparam int REG_SRC_STATUS = 12;
  localparam int REG_RB_OPEN = 13;
  localparam int REG_RB_CLOSE = 14;

  // STROBE KINDS (bit of STROBE[8:4] and of dn_stb)
  localparam int STB_CAP_START = 0;
  localparam int STB_CAP_STOP = 1;
  localparam int STB_SRC_START = 2;
  localparam int STB_SRC_STOP = 3;
  localparam int STB_TRIG = 4;

  // SRC_CFG FIELDS
  localparam int SRC_CFG_ON_TRIGGER = 8;
  localparam int SRC_CFG_TRIG_STOP = 9;

  // STEP CODES
  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_CAP_START = 4'h1;
  localparam logic [3:0] OP_CAP_STOP = 4'h2;
  localparam logic [3:0] OP_SRC_START = 4'h3;
  localparam logic [3:0] OP_SRC_STOP = 4'h4;
  localparam logic [3:0] OP_WAIT = 4'h5;
  localparam logic [3:0] OP_WAIT_TRIG = 4'h6;
  localparam logic [3:0] OP_WAIT_DONE = 4'h7;
  localparam logic [3:0] OP_LOOP = 4'h8;
  localparam logic [3:0] OP_TRIG = 4'h9;

  // HALF STATES, RECORD CODES, LOCK STATES
  localparam int HALF_FREE = 0;
  localparam int HALF_FILLING = 1;
  localparam int HALF_FULL = 2;
  localparam int HALF_READING = 3;
  localparam int CODE_DONE = 0;
  localparam int CODE_EARLY = 1;
  localparam int CODE_NO_HALF = 2;
  localparam int CODE_BAD_NM = 3;
  localparam int LOCK_HUNT = 0;
  localparam int LOCK_VERIFY = 1;
  localparam int LOCK_LOCKED = 2;

  // EVENTS bit of a read answered with up_err
  localparam int EVENT_READ_ERROR = 17;

  // the longest capture latency at which an earlier frame is still taken as the record's start
  localparam int EARLIER_LATENCY_LIMIT = 10;

  // start outcomes
  localparam int START_ARMED = 0;
  localparam int START_IGNORED = 1;
  localparam int START_REFUSED_HALF = 2;
  localparam int START_REFUSED_NM = 3;

  function automatic int site_wave_addr(int site, int word);
    return ADDR_SITE_WAVE + ADDR_SITE_STRIDE * site + 8 * word;
  endfunction

  function automatic int site_reg_addr(int site, int index);
    return ADDR_SITE_REG + ADDR_SITE_STRIDE * site + 4 * index;
  endfunction

  function automatic logic [63:0] step_word(logic [3:0] op, logic [3:0] mask, logic [31:0] arg);
    return {op, mask, 24'h0, arg};
  endfunction

  function automatic logic [31:0] loop_arg(int target, int count);
    return {count[15:0], 7'h0, target[8:0]};
  endfunction

  // N AND M RULES
  function automatic int gcd(int a, int b);
    int x = a;
    int y = b;
    while (y != 0) begin
      int r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  function automatic bit nm_valid(int n, int m);
    if (n % 4 != 0 || n < 4 || n > 1024) return 0;
    if (m < 1 || m >= n) return 0;
    return gcd(m, n) == 1;
  endfunction

  function automatic int coherent_position(int k, int m, int n);
    longint product = longint'(k) * longint'(m);
    return int'(product % n);
  endfunction

  // site register reset values and writable fields (mask 0: not read/write)
  function automatic logic [31:0] site_reg_reset(int index);
    case (index)
      REG_CAP_CFG: return 32'h0001_0004;
      REG_SYNC_MASK: return 32'hFFFF_FFFF;
      REG_LOCK_CFG: return 32'h0022_0010;
      REG_SRC_CFG: return 32'h0000_0008;
      REG_SRC_LEN: return 32'h0000_0001;
      REG_SRC_REPEAT: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] site_reg_mask(int index);
    case (index)
      REG_CAP_CFG: return 32'h07FF_07FF;
      REG_SYNC_PAT: return 32'hFFFF_FFFF;
      REG_SYNC_MASK: return 32'hFFFF_FFFF;
      REG_LOCK_CFG: return 32'h00FF_0FFF;
      REG_SRC_CFG: return 32'h0000_031F;
      REG_SRC_START: return 32'h0000_0FFF;
      REG_SRC_LEN: return 32'h0000_1FFF;
      REG_SRC_REPEAT: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit site_reg_write_only(int index);
    return index == REG_HALF_CTRL || index == REG_RB_OPEN || index == REG_RB_CLOSE;
  endfunction

  function automatic logic [31:0] site_id_value(int site, int p);
    logic outer = (site == 0 || site == 3);
    return {SITE_ID_TAG, p[7:0], 5'h0, outer, site[1:0]};
  endfunction

  // EVENTS bit of a record end at a site
  function automatic logic [31:0] events_bit(int site, int code);
    return 32'h1 << (site + 4 * code);
  endfunction

  // TRIGGER INPUT
  // A change between two samples of trig_in is taken when its direction is the one that
  // TOP_CTRL[1] selects: rising at 0, falling at 1
  function automatic bit trigger_taken(bit previous, bit current, logic [31:0] top_ctrl);
    if (previous == current) return 0;
    return current != top_ctrl[1];
  endfunction

  // A taken edge is also a trigger strobe to every site while TOP_CTRL[0] is set
  function automatic bit trigger_broadcast(bit previous, bit current, logic [31:0] top_ctrl);
    return top_ctrl[0] && trigger_taken(previous, current, top_ctrl);
  endfunction

  // SOURCE START AND TRIGGER
  localparam int SOURCE_STOPPED = 0;
  localparam int SOURCE_PLAYING = 1;
  localparam int SOURCE_ARMED = 2;   // SRC_STATUS[1:0] reads the state

  function automatic bit source_refused(int w, int first, int length);
    if (w < 8 || w > 24) return 1;
    if (length < 1 || length > 4096) return 1;
    return first + length > 32768 / w;
  endfunction

  // The state of a source after one strobe, decided on the registers as they are in its cycle.
  // begins is set where a play begins, by_trigger where a trigger begins it.
  function automatic int source_after(int state, logic [4:0] kinds, bit on_trigger, bit trig_stop, bit fits, output bit begins, output bit by_trigger);
    begins = 0;
    by_trigger = 0;
    if (kinds[STB_SRC_STOP]) return SOURCE_STOPPED;
    case (state)
      SOURCE_STOPPED: begin
        if (!kinds[STB_SRC_START] || !fits) return SOURCE_STOPPED;
        if (on_trigger) return SOURCE_ARMED;
        begins = 1;
        return SOURCE_PLAYING;
      end
      SOURCE_ARMED: begin
        if (!kinds[STB_TRIG]) return SOURCE_ARMED;
        begins = 1;
        by_trigger = 1;
        return SOURCE_PLAYING;
      end
      default: begin
        if (kinds[STB_TRIG] && trig_stop) return SOURCE_STOPPED;
        return SOURCE_PLAYING;
      end
    endcase
  endfunction

  // The set-up of an SRC_CFG, SRC_START or SRC_LEN write that acts in cycle w runs in w + 1 to
  // w + 8. A play that begins in cycle c issues its first slot in c + 2 after a start and in
  // c + 1 after a trigger. While the set-up runs it waits, to w + 9 at the earliest. setup_wait
  // gives the cycles that the first word moves for a write that acted ahead cycles before c, and
  // 0 for a negative ahead (no such write).
  localparam int SOURCE_SETUP_CYCLES = 8;

  function automatic int setup_wait(int ahead, bit by_trigger);
    int wait_cycles = SOURCE_SETUP_CYCLES + 1 - ahead - (by_trigger ? 1 : 2);
    if (ahead < 0 || wait_cycles < 0) return 0;
    return wait_cycles;
  endfunction

  // STROBES AT THE TOP
  // A request names kinds and sites for its usual cycle on the down buses. In each cycle the
  // edge's trigger goes first, then a step strobe, then a STROBE write. A request goes with what
  // goes where they share the same kinds, or the same sites with no start of a unit against a
  // stop of it. Otherwise it waits a cycle, and so does every request behind it. A request with
  // no kind or no site is none.
  function automatic bit start_against_stop(logic [4:0] a, logic [4:0] b);
    return (a[STB_CAP_START] && b[STB_CAP_STOP]) || (a[STB_CAP_STOP] && b[STB_CAP_START])
        || (a[STB_SRC_START] && b[STB_SRC_STOP]) || (a[STB_SRC_STOP] && b[STB_SRC_START]);
  endfunction

  localparam int REQUEST_EDGE = 0;
  localparam int REQUEST_STEP = 1;
  localparam int REQUEST_WRITE = 2;

  class dss_request;
    int source;
    longint cycle;
    logic [4:0] kinds;
    logic [3:0] mask;
    longint sent;
    bit gone;

    function new(int from, longint usual, logic [4:0] request_kinds, logic [3:0] request_mask);
      source = from;
      cycle = usual;
      kinds = request_kinds;
      mask = request_mask;
      sent = usual;
      gone = 0;
    endfunction
  endclass

  class dss_strobe;
    longint cycle;
    logic [4:0] kinds;
    logic [3:0] mask;
  endclass

  function automatic void strobes_send(dss_request requests [$], ref dss_strobe strobes [$]);
    dss_request waiting [$];
    longint now = 0;
    strobes.delete();
    foreach (requests[i]) begin
      if (requests[i].kinds != 0 && requests[i].mask != 0) begin
        if (waiting.size() == 0 || requests[i].cycle < now) now = requests[i].cycle;
        waiting.push_back(requests[i]);
      end
    end
    while (waiting.size() != 0) begin
      dss_strobe strobe = new();
      bit blocked = 0;
      strobe.cycle = now;
      strobe.kinds = 0;
      strobe.mask = 0;
      for (int source = REQUEST_EDGE; source <= REQUEST_WRITE; source++) begin
        foreach (waiting[i]) begin
          dss_request request = waiting[i];
          if (request.source != source || request.cycle > now) continue;
          if (!blocked && (strobe.kinds == 0 || request.kinds == strobe.kinds
                           || (request.mask == strobe.mask && !start_against_stop(request.kinds, strobe.kinds)))) begin
            strobe.kinds |= request.kinds;
            strobe.mask |= request.mask;
            request.sent = now;
            request.gone = 1;
          end else begin
            blocked = 1;
          end
        end
      end
      if (strobe.kinds != 0) strobes.push_back(strobe);
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        if (waiting[i].gone) waiting.delete(i);
      end
      now++;
    end
  endfunction

  // CAPTURE STREAM
  // Words with cap_valid high, each with the cycle it was at cap_data.
  class dss_stream;
    localparam int DEPTH = 16384;
    logic [127:0] words [DEPTH];
    longint cycles [DEPTH];
    longint count;

    function new();
      count = 0;
    endfunction

    function void clear();
      count = 0;
    endfunction

    function void push(logic [127:0] word, longint cycle);
      words[count % DEPTH] = word;
      cycles[count % DEPTH] = cycle;
      count++;
    endfunction

    function bit held(longint t);
      return t >= 0 && t < count && t >= count - DEPTH;
    endfunction

    function logic [127:0] word(longint t);
      return words[t % DEPTH];
    endfunction

    function longint cycle(longint t);
      return cycles[t % DEPTH];
    endfunction

    // stream bits 128t + o to 128t + o + 127
    function logic [127:0] aligned(longint t, int offset);
      logic [255:0] window = {word(t + 1), word(t)};
      return window[offset +: 128];
    endfunction

    function bit sync_at(longint t, int offset, logic [31:0] pattern, logic [31:0] mask);
      logic [255:0] window = {word(t + 1), word(t)};
      logic [31:0] bits = window[offset +: 32];
      return ((bits ^ pattern) & mask) == 32'h0;
    endfunction

    // lowest offset of word t at which the pattern is found, -1 for none
    function int lowest_sync(longint t, logic [31:0] pattern, logic [31:0] mask);
      for (int o = 0; o < 128; o++) begin
        if (sync_at(t, o, pattern, mask)) return o;
      end
      return -1;
    endfunction
  endclass

  // one record as expected in a half, by position
  class dss_record;
    int n;
    int m;
    int half;
    longint first_word;
    int latency;
    logic [31:0] position [1024];
    // the record one frame earlier, when the frame is shorter than the latency allows
    dss_record earlier;
    bit match;
    bit earlier_match;
  endclass

  // a start as the bench expects it to end at rec_done
  class dss_start;
    int outcome;
    int half;
    int n;
    int m;
    bit early;
    bit loss;
    longint issue_cycle;
    bit first_boundary;
  endclass

  // SITE MODEL
  class dss_site_model;
    int site;
    int p;
    logic [31:0] regs [16];
    int refused_half;
    int refused_nm;
    int half_state [2];
    longint half_order [2];
    longint fill_count;
    dss_record half_record [2];
    dss_start pending [$];
    int last_code;
    bit last_loss;
    int lock_offset;
    logic [63:0] wave [512];
    bit wave_known [512];
    int bubbles;
    bit src_refused;
    bit wave_ignored;
    bit trig_stop_taken;     // SRC_CFG[9] as the last accepted start took it
    dss_stream stream;
    int reading_half;
    int records_done;
    int last_latency;
    int worst_latency;
    real least_rate;

    function new(int index);
      site = index;
      p = 128;
      stream = new();
      for (int w = 0; w < 512; w++) wave_known[w] = 0;
      reset();
      worst_latency = -1;
      least_rate = -1.0;
      records_done = 0;
    endfunction

    function void reset();
      for (int r = 0; r < 16; r++) regs[r] = site_reg_reset(r);
      refused_half = 0;
      refused_nm = 0;
      for (int h = 0; h < 2; h++) begin
        half_state[h] = HALF_FREE;
        half_order[h] = 0;
        half_record[h] = null;
      end
      fill_count = 0;
      pending.delete();
      last_code = 0;
      last_loss = 0;
      bubbles = 0;
      src_refused = 0;
      wave_ignored = 0;
      reading_half = -1;
      lock_offset = 0;
      trig_stop_taken = 0;
    endfunction

    function void forget_memory();
      for (int w = 0; w < 512; w++) wave_known[w] = 0;
    endfunction

    function int cap_n();
      return int'(regs[REG_CAP_CFG][10:0]);
    endfunction

    function int cap_m();
      return int'(regs[REG_CAP_CFG][26:16]);
    endfunction

    function void write_reg(int index, logic [31:0] data);
      if (site_reg_mask(index) != 0) regs[index] = data & site_reg_mask(index);
      if (index == REG_HALF_CTRL) begin
        for (int h = 0; h < 2; h++) begin
          if (data[h] && (half_state[h] == HALF_FULL || half_state[h] == HALF_READING)) begin
            half_state[h] = HALF_FREE;
            if (reading_half == h) reading_half = -1;
          end
        end
      end
    endfunction

    // a register whose value the model fixes, or 0 in known
    function logic [31:0] read_reg(int index, output bit known);
      known = 1;
      if (index == REG_SITE_ID) return site_id_value(site, p);
      if (site_reg_mask(index) != 0) return regs[index];
      if (index == REG_REFUSED) return {16'h0, refused_nm[7:0], refused_half[7:0]};
      if (index >= 15) return 32'h0;
      known = 0;
      return 32'h0;
    endfunction

    function bit armed_or_filling();
      foreach (pending[i]) begin
        if (pending[i].outcome == START_ARMED) return 1;
      end
      return 0;
    endfunction

    // a capture start strobe; chained = 1 takes an armed record as completed first
    function int capture_start(longint cycle, bit chained);
      dss_start start;
      int free_half = -1;
      if (!chained && armed_or_filling()) return START_IGNORED;
      for (int h = 1; h >= 0; h--) begin
        if (half_state[h] == HALF_FREE) free_half = h;
      end
      start = new();
      start.issue_cycle = cycle;
      start.first_boundary = 0;
      start.n = cap_n();
      start.m = cap_m();
      start.early = 0;
      start.loss = 0;
      start.half = free_half;
      if (free_half < 0) begin
        start.outcome = START_REFUSED_HALF;
      end else if (!nm_valid(start.n, start.m)) begin
        start.outcome = START_REFUSED_NM;
      end else begin
        start.outcome = START_ARMED;
        half_state[free_half] = HALF_FILLING;
      end
      pending.push_back(start);
      return start.outcome;
    endfunction

    // capture stop or loss of lock: the latest armed or filling record ends early
    function bit capture_end_early(bit loss);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].outcome == START_ARMED && !pending[i].early) begin
          pending[i].early = 1;
          pending[i].loss = loss;
          return 1;
        end
      end
      return 0;
    endfunction

    // record content: sample 4u + i is lane i of aligned word t0 + u, stored at (k M) mod N
    function dss_record build_record(longint t0, int offset, int n, int m);
      dss_record record = new();
      record.n = n;
      record.m = m;
      record.first_word = t0;
      for (int k = 0; k < n; k++) begin
        logic [127:0] aligned_word = stream.aligned(t0 + k / 4, offset);
        record.position[coherent_position(k, m, n)] = aligned_word[32 * (k % 4) +: 32];
      end
      return record;
    endfunction

    // the last stream word a record of N samples from word t0 uses
    function longint last_word(longint t0, int offset, int n);
      return t0 + n / 4 - 1 + (offset != 0 ? 1 : 0);
    endfunction

    // the latest record start, at a sync word in lane 0, that ended before rec_done
    function longint find_record_start(longint done_cycle, int offset, int n);
      for (longint t = stream.count - 2; t >= 0 && stream.held(t); t--) begin
        longint tl = last_word(t, offset, n);
        if (tl < stream.count && stream.cycle(tl) < done_cycle
            && stream.sync_at(t, offset, regs[REG_SYNC_PAT], regs[REG_SYNC_MASK])) return t;
      end
      return -1;
    endfunction

    // rec_done seen at the port: returns the code the model expects, -1 if none was due
    function int record_done(longint done_cycle, output string note);
      dss_start start;
      note = "";
      last_latency = -1;
      if (pending.size() == 0) return -1;
      start = pending.pop_front();
      if (start.outcome == START_REFUSED_HALF) begin
        if (refused_half < 255) refused_half++;
        last_code = CODE_NO_HALF;
        return CODE_NO_HALF;
      end
      if (start.outcome == START_REFUSED_NM) begin
        if (refused_nm < 255) refused_nm++;
        last_code = CODE_BAD_NM;
        return CODE_BAD_NM;
      end
      if (start.early) begin
        half_state[start.half] = HALF_FREE;
        last_code = CODE_EARLY;
        last_loss = start.loss;
        return CODE_EARLY;
      end
      begin
        longint t0 = find_record_start(done_cycle, lock_offset, start.n);
        dss_record record;
        longint tl;
        if (t0 < 0) begin
          note = "no sync word in lane 0 before rec_done";
          half_state[start.half] = HALF_FULL;
          half_record[start.half] = null;
          half_order[start.half] = ++fill_count;
          return CODE_DONE;
        end
        record = build_record(t0, lock_offset, start.n, start.m);
        record.half = start.half;
        tl = last_word(t0, lock_offset, start.n);
        record.latency = int'(done_cycle - stream.cycle(tl) - 1);
        record.match = 1;
        record.earlier_match = 0;
        record.earlier = null;
        for (longint t = t0 - 1; t >= 0 && stream.held(t) && t > t0 - 16; t--) begin
          if (stream.sync_at(t, lock_offset, regs[REG_SYNC_PAT], regs[REG_SYNC_MASK])) begin
            longint te = last_word(t, lock_offset, start.n);
            if (done_cycle - stream.cycle(te) - 1 <= EARLIER_LATENCY_LIMIT) begin
              record.earlier = build_record(t, lock_offset, start.n, start.m);
              record.earlier.latency = int'(done_cycle - stream.cycle(te) - 1);
              record.earlier_match = 1;
            end
            break;
          end
        end
        last_latency = record.latency;
        if (record.latency > worst_latency) worst_latency = record.latency;
        begin
          real rate = real'(start.n) / real'(stream.cycle(t0 + start.n / 4 - 1) - stream.cycle(t0) + 1);
          if (least_rate < 0.0 || rate < least_rate) least_rate = rate;
        end
        $sformat(note, "record N %0d M %0d half %0d first word %0d latency %0d", start.n, start.m, start.half, t0, record.latency);
        // a start issued just after a frame boundary in LOCK begins at the next one
        if (start.first_boundary) begin
          longint expected = -1;
          for (longint t = t0; t >= 0 && stream.held(t) && stream.cycle(t) > start.issue_cycle; t--) begin
            if (stream.sync_at(t, lock_offset, regs[REG_SYNC_PAT], regs[REG_SYNC_MASK])) expected = t;
          end
          if (expected != t0) $sformat(note, "record began at word %0d, the first frame boundary after the start is word %0d", t0, expected);
        end
        half_record[start.half] = record;
        half_state[start.half] = HALF_FULL;
        half_order[start.half] = ++fill_count;
        last_code = CODE_DONE;
        records_done++;
        return CODE_DONE;
      end
    endfunction

    // RB_OPEN: the oldest FULL half turns READING
    function int readback_open();
      int chosen = -1;
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_FULL && (chosen < 0 || half_order[h] < half_order[chosen])) chosen = h;
      end
      if (chosen >= 0) begin
        half_state[chosen] = HALF_READING;
        reading_half = chosen;
      end
      return chosen;
    endfunction

    function void readback_close();
      if (reading_half >= 0) half_state[reading_half] = HALF_FREE;
      reading_half = -1;
    endfunction

    // A readback word against the record; where two starts fit the rec_done cycle, the data
    // decides between them.
    function bit readback_check(int index, logic [31:0] value);
      dss_record record = half_record[reading_half];
      if (record.position[index] !== value) record.match = 0;
      if (record.earlier != null && record.earlier.position[index] !== value) record.earlier_match = 0;
      if (!record.match && record.earlier_match && record.earlier.latency > worst_latency) worst_latency = record.earlier.latency;
      return record.match || record.earlier_match;
    endfunction

    function bit readback_known(int index);
      if (reading_half < 0) return 0;
      if (half_record[reading_half] == null) return 0;
      return index < half_record[reading_half].n;
    endfunction

    function logic [31:0] readback(int index);
      return half_record[reading_half].position[index];
    endfunction

    function logic [31:0] half_fields();
      return {18'h0, half_state[1][1:0], half_state[0][1:0], 10'h0};
    endfunction

    // SOURCE START AND TRIGGER STOP
    // An accepted start takes SRC_CFG as it stands, trig_stop with the rest
    function void source_accepted();
      trig_stop_taken = regs[REG_SRC_CFG][SRC_CFG_TRIG_STOP];
    endfunction

    // A trigger strobe ends a play as a source stop in its cycle would, when the play took
    // trig_stop; stopped or armed it acts as before
    function bit trigger_stops(bit playing);
      return playing && trig_stop_taken;
    endfunction

    // The strobes that reach this site, in order, from state. Returns the state after them and
    // gives the cycle in which a play begins and that of a stop that ends a play, -1 for none.
    // An accepted start takes trig_stop.
    function int source_through(int state, dss_strobe strobes [$], output longint begin_cycle, output bit by_trigger, output longint stop_cycle);
      begin_cycle = -1;
      by_trigger = 0;
      stop_cycle = -1;
      foreach (strobes[i]) begin
        bit begins;
        bit triggered;
        int after;
        if (!strobes[i].mask[site]) continue;
        if (state == SOURCE_STOPPED && strobes[i].kinds[STB_SRC_START] && !strobes[i].kinds[STB_SRC_STOP])
          src_refused = source_refused(int'(regs[REG_SRC_CFG][4:0]), int'(regs[REG_SRC_START]), int'(regs[REG_SRC_LEN]));
        after = source_after(state, strobes[i].kinds, regs[REG_SRC_CFG][SRC_CFG_ON_TRIGGER], trig_stop_taken,
                             !source_refused(int'(regs[REG_SRC_CFG][4:0]), int'(regs[REG_SRC_START]), int'(regs[REG_SRC_LEN])), begins, triggered);
        if (state == SOURCE_STOPPED && after != SOURCE_STOPPED) source_accepted();
        if (begins) begin
          begin_cycle = strobes[i].cycle;
          by_trigger = triggered;
        end
        if (state == SOURCE_PLAYING && after == SOURCE_STOPPED) stop_cycle = strobes[i].cycle;
        state = after;
      end
      return state;
    endfunction

    // waveform write from the bus, ignored while the source is armed or playing
    function void wave_write(int word, logic [63:0] data, bit source_busy);
      if (source_busy) begin
        wave_ignored = 1;
        return;
      end
      wave[word] = data;
      wave_known[word] = 1;
    endfunction
  endclass

  // SOURCE SERIALIZER
  // played words of a range, pass after pass, zero-filled after the last pass
  class dss_player;
    logic [63:0] mem [512];
    int w;
    int first;
    int length;
    int repeat_count;
    longint next_index;
    longint pass_bits;

    function new(logic [63:0] wave [512], int sample_bits, int first_sample, int samples, int passes);
      for (int i = 0; i < 512; i++) mem[i] = wave[i];
      w = sample_bits;
      first = first_sample;
      length = samples;
      repeat_count = passes;
      next_index = 0;
      pass_bits = longint'(samples) * longint'(sample_bits);
    endfunction

    // words of the whole play, -1 for a play until a stop
    function longint total_words();
      if (repeat_count == 0) return -1;
      return (pass_bits * repeat_count + 63) / 64;
    endfunction

    function logic played_bit(longint b);
      longint memory_bit;
      if (repeat_count != 0 && b >= pass_bits * repeat_count) return 1'b0;
      memory_bit = longint'(first) * w + b % pass_bits;
      return mem[memory_bit / 64][memory_bit % 64];
    endfunction

    function logic [63:0] word(longint n);
      logic [63:0] value;
      for (int i = 0; i < 64; i++) value[i] = played_bit(64 * n + i);
      return value;
    endfunction

    function logic [63:0] next_word();
      return word(next_index++);
    endfunction

    // pass boundaries inside the played words 0 to n
    function longint boundaries_through(longint n);
      longint bits = 64 * (n + 1);
      longint passes = bits / pass_bits;
      if (repeat_count != 0 && passes > repeat_count - 1) passes = repeat_count - 1;
      return passes;
    endfunction

    function bit whole_words();
      return pass_bits % 64 == 0;
    endfunction
  endclass

  // STEP TABLE SEQUENCER
  // Executes a table at the level of strobes: waits are taken as ended.
  class dss_step_trace;
    int op [$];
    int mask [$];
    int step [$];
  endclass

  function automatic dss_step_trace step_expand(logic [63:0] table_words [512], int max_steps);
    dss_step_trace trace = new();
    int pc = 0;
    int loop_count = -1;
    for (int executed = 0; executed < max_steps; executed++) begin
      logic [63:0] step = table_words[pc];
      int op = int'(step[63:60]);
      int mask = int'(step[59:56]);
      logic [31:0] arg = step[31:0];
      if (op == OP_END || op > OP_TRIG) break;
      trace.op.push_back(op);
      trace.mask.push_back(mask);
      trace.step.push_back(pc);
      if (op == OP_LOOP) begin
        if (loop_count < 0) loop_count = int'(arg[31:16]);
        if (loop_count > 0) begin
          loop_count--;
          pc = int'(arg[8:0]);
        end else begin
          loop_count = -1;
          pc = pc + 1;
        end
      end else begin
        pc = pc + 1;
      end
      if (pc > 511) break;
    end
    return trace;
  endfunction

  // TOP MODEL
  class dss_top_model;
    dss_site_model sites [4];
    logic [63:0] tables [2][512];
    bit table_known [2][512];
    int active;
    logic [31:0] held_low;
    logic [31:0] events;
    logic [31:0] top_ctrl;
    // sources the bench knows to be playing: a waveform read of such a site gets up_err
    logic [3:0] playing;

    function new();
      for (int s = 0; s < 4; s++) sites[s] = new(s);
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 512; j++) table_known[t][j] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++) begin
        sites[s].reset();
        sites[s].forget_memory();
      end
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 512; j++) table_known[t][j] = 0;
      end
      active = 0;
      held_low = 0;
      events = 0;
      top_ctrl = 0;
      playing = 4'h0;
    endfunction

    // a read answered with up_err: it returns or stores 0 and sets EVENTS[17]
    function void read_error();
      events = events | (32'h1 << EVENT_READ_ERROR);
    endfunction

    function void set_p(int p);
      for (int s = 0; s < 4; s++) sites[s].p = p;
    endfunction

    function void swap();
      active = 1 - active;
    endfunction

    // a host write; source_busy[s] set while site s has its source armed or playing
    function void write(int addr, logic [31:0] data, logic [3:0] source_busy);
      if (addr == ADDR_EVENTS) events = events & ~data;
      if (addr == ADDR_TOP_CTRL) top_ctrl = data & 32'h3;
      if (addr >= ADDR_STEP && addr < ADDR_STEP + 'h1000) begin
        int j = (addr - ADDR_STEP) / 8;
        if (addr[2] == 1'b0) begin
          held_low = data;
        end else begin
          tables[1 - active][j] = {data, held_low};
          table_known[1 - active][j] = 1;
        end
      end
      for (int s = 0; s < 5; s++) begin
        int base = (s < 4) ? ADDR_SITE_WAVE + ADDR_SITE_STRIDE * s : ADDR_BCAST_WAVE;
        if (addr >= base && addr < base + 'h1000) begin
          if (addr[2] == 1'b0) begin
            held_low = data;
          end else begin
            for (int t = 0; t < 4; t++) begin
              if (s == 4 || s == t) sites[t].wave_write((addr - base) / 8, {data, held_low}, source_busy[t]);
            end
          end
        end
        base = base + 'h1000;
        if (addr >= base && addr < base + 'h100) begin
          for (int t = 0; t < 4; t++) begin
            if (s == 4 || s == t) sites[t].write_reg((addr - base) / 4, data);
          end
        end
      end
    endfunction

    // the value a host read must return where the model fixes it
    function logic [31:0] read(int addr, output bit known);
      known = 1;
      if (addr == ADDR_TOP_ID) return TOP_ID_VALUE;
      if (addr == ADDR_EVENTS) return events;
      if (addr == ADDR_TOP_CTRL) return top_ctrl;
      if (addr >= ADDR_STEP && addr < ADDR_STEP + 'h1000) begin
        int j = (addr - ADDR_STEP) / 8;
        known = table_known[1 - active][j];
        return addr[2] ? tables[1 - active][j][63:32] : tables[1 - active][j][31:0];
      end
      for (int s = 0; s < 4; s++) begin
        int base = ADDR_SITE_WAVE + ADDR_SITE_STRIDE * s;
        if (addr >= base && addr < base + 'h1000) begin
          int word = (addr - base) / 8;
          if (playing[s]) begin
            read_error();
            return 32'h0;
          end
          known = sites[s].wave_known[word];
          return addr[2] ? sites[s].wave[word][63:32] : sites[s].wave[word][31:0];
        end
        if (addr >= base + 'h1000 && addr < base + 'h1100) return sites[s].read_reg((addr - base - 'h1000) / 4, known);
      end
      if (addr >= ADDR_BCAST_WAVE && addr < ADDR_BCAST_WAVE + 'h2000) return 32'h0;
      if (addr == ADDR_RB_LEVEL || addr == ADDR_RB_DATA || addr == ADDR_SEQ_CTRL || addr == ADDR_SEQ_STATUS
          || addr == ADDR_RB_STATUS || addr == ADDR_STROBE || addr == ADDR_RB_CTRL) begin
        known = 0;
        return 32'h0;
      end
      return 32'h0;
    endfunction

    // a rec_done at the port: the model's code and the EVENTS bit it sets
    function int record_done(int site, longint cycle, output string note);
      int code = sites[site].record_done(cycle, note);
      if (code >= 0) events = events | events_bit(site, code);
      return code;
    endfunction
  endclass

endpackage
