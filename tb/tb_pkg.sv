// Reference models for the gfast_fec testbench
package tb_pkg;

  typedef bit [7:0] byte_t;

  // Events on one line closer than this many cycles have no defined order
  localparam int MARGIN = 8;

  localparam int SLOT_UNSET = 0;
  localparam int SLOT_NONE = 1;
  localparam int SLOT_HAS = 2;
  localparam int SLOT_MAYBE = 3;

  // a chained or parked release reaches the offer register within this many cycles
  localparam int OFFER_SLACK = 6;
  localparam int FUZZY_RELEASE = 64;
  localparam int DINT_DELAY_RESET = 34314;

  // DTU tags per line, so at most this many DTUs of a line await acknowledgment
  localparam int TAGS = 8;

  // slots per line and the shared reorder pool
  localparam int SLOTS = 15;
  localparam int POOL_PAGES = 64;
  localparam int PAGE_BYTES = 256;

  localparam int C_GOOD = 0;
  localparam int C_BAD = 1;
  localparam int C_LATE = 2;
  localparam int C_OVERRUN = 3;
  localparam int C_NOROOM = 4;
  localparam int C_LOST = 5;
  localparam int C_DUP = 6;
  localparam int C_FIXED = 7;
  localparam int C_FAIL = 8;
  localparam int C_FRAMING = 9;
  localparam int C_CONTRACT = 10;
  localparam int COUNTERS = 11;

  localparam bit [31:0] ID_VALUE = 32'h4746_0001;

  // run state
  longint now_edge = 0;
  int error_count = 0;
  int print_limit = 25;
  int note_count = 0;
  int ambiguous_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= print_limit)
      $display("ERROR @%0d %s", now_edge, text);
  endfunction

  function automatic void note(string text);
    note_count++;
    if (note_count <= 60)
      $display("NOTE @%0d %s", now_edge, text);
  endfunction

  function automatic void ambiguous(string text);
    ambiguous_count++;
    note($sformatf("order not defined, observed outcome taken: %s", text));
  endfunction

  // xorshift32, so that runs repeat whatever seed the simulator is given
  class rng_c;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // GF(256) over x^8+x^4+x^3+x^2+1, alpha = 2
  byte_t gf_exp[512];
  int gf_log[256];
  byte_t gen_poly[17][17];

  function automatic byte_t gf_mul(byte_t a, byte_t b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic byte_t gf_div(byte_t a, byte_t b);
    if (a == 0)
      return 0;
    return gf_exp[gf_log[a] + 255 - gf_log[b]];
  endfunction

  function automatic byte_t gf_alpha(int power);
    int reduced;
    reduced = power % 255;
    if (reduced < 0)
      reduced += 255;
    return gf_exp[reduced];
  endfunction

  // generator with roots alpha^0 .. alpha^(R-1), coefficient j of x^j
  function automatic void rs_init();
    int x;
    x = 1;
    for (int i = 0; i < 512; i++) begin
      gf_exp[i] = x[7:0];
      if (i < 255)
        gf_log[x] = i;
      x = x << 1;
      if (x >= 256)
        x = x ^ 'h11D;
    end
    gf_log[0] = 0;
    for (int r = 0; r <= 16; r++) begin
      for (int j = 0; j <= 16; j++)
        gen_poly[r][j] = 0;
      gen_poly[r][0] = 1;
      for (int i = 0; i < r; i++) begin
        byte_t root;
        root = gf_alpha(i);
        for (int j = i + 1; j >= 1; j--)
          gen_poly[r][j] = gen_poly[r][j-1] ^ gf_mul(gen_poly[r][j], root);
        gen_poly[r][0] = gf_mul(gen_poly[r][0], root);
      end
    end
  endfunction

  // One DTU as built, interleaved and expected after decoding
  class dtu_c;
    int line;
    int sid;
    int d;
    int n;
    int r;
    int k;
    int nbytes;
    int paylen;
    int serial;
    byte_t payload[];
    byte_t rx[];
    byte_t dec[];
    byte_t out[];
    byte_t stream[];
    bit hit[];
    int errors[];
    bit cw_ok[];
    bit cw_fix[];
    bit all_ok;
    bit hdr_ok;
    int hdr_sid;
    int fixed_count;
    int fail_count;

    // schedule and disposition
    longint t_start;
    longint t_last;
    longint ack_edge;
    longint alloc_edge;
    longint free_edge;
    longint rel_edge;
    longint wait_edge;
    longint rel_lo;
    longint rel_hi;
    longint present_edge;
    longint offer_lo;
    longint offer_hi;
    bit presented;
    int tag;
    bit victim;
    int slot;
    bit rel_fuzzy;
    bit expect_late;
    bit hold_after;
    int gap_before;
    int abandon_at;
    int illegal_pairs;
    int window_bytes;
    bit acked;
    bit ignored;
    bit discarded;
    bit abandoned;
    bit ack_matched;
    bit released;
    int pages;
    int sent_bytes;
    bit decided;
    longint decide_lo;
    longint decide_edge;
    bit dropped;
    bit from_waiting;
    bit want_good;
    bit want_sid_valid;
    int want_sid;
    bit sid_matters;

    function new(int line, int sid, int d, int n, int r, int serial, rng_c rng);
      this.line = line;
      this.sid = sid & 12'hFFF;
      this.d = d;
      this.n = n;
      this.r = r;
      this.k = n - r;
      this.nbytes = d * n;
      this.paylen = d * (n - r);
      this.serial = serial;
      payload = new[paylen];
      rx = new[nbytes];
      hit = new[nbytes];
      errors = new[d];
      cw_ok = new[d];
      cw_fix = new[d];
      foreach (payload[i])
        payload[i] = rng.next() & 8'hFF;
      payload[0] = this.sid[7:0];
      payload[1] = {payload[1][7:4], 4'(this.sid >> 8)};
      foreach (hit[i])
        hit[i] = 0;
      foreach (errors[c])
        errors[c] = 0;
      for (int c = 0; c < d; c++) begin
        for (int p = 0; p < k; p++)
          rx[c*n + p] = payload[c*k + p];
        encode(c);
      end
      t_start = -1;
      t_last = -1;
      ack_edge = -1;
      alloc_edge = -1;
      free_edge = -1;
      rel_edge = -1;
      wait_edge = -1;
      rel_lo = -1;
      rel_hi = -1;
      present_edge = -1;
      offer_lo = -1;
      offer_hi = -1;
      presented = 0;
      tag = -1;
      victim = 0;
      slot = SLOT_UNSET;
      rel_fuzzy = 0;
      expect_late = 0;
      hold_after = 0;
      gap_before = 0;
      abandon_at = -1;
      illegal_pairs = 0;
      window_bytes = 0;
      acked = 0;
      ignored = 0;
      discarded = 0;
      abandoned = 0;
      ack_matched = 0;
      released = 0;
      pages = (paylen + PAGE_BYTES - 1) / PAGE_BYTES;
      sent_bytes = 0;
      decided = 0;
      decide_lo = -1;
      decide_edge = -1;
      dropped = 0;
      from_waiting = 0;
    endfunction

    function void encode(int c);
      byte_t rem[16];
      byte_t feedback;
      foreach (rem[i])
        rem[i] = 0;
      for (int p = 0; p < k; p++) begin
        feedback = rx[c*n + p] ^ rem[r-1];
        for (int j = r - 1; j > 0; j--)
          rem[j] = rem[j-1] ^ gf_mul(feedback, gen_poly[r][j]);
        rem[0] = gf_mul(feedback, gen_poly[r][0]);
      end
      for (int i = 0; i < r; i++)
        rx[c*n + k + i] = rem[r-1-i];
    endfunction

    // error at byte index p of codeword c
    function bit add_error_at(int c, int p, rng_c rng);
      byte_t value;
      if (hit[c*n + p])
        return 0;
      value = rng.range(1, 255);
      rx[c*n + p] = rx[c*n + p] ^ value;
      hit[c*n + p] = 1;
      errors[c]++;
      return 1;
    endfunction

    // count errors at distinct random places, at least one in the payload
    function void add_errors(int c, int count, rng_c rng);
      int placed;
      if (count <= 0)
        return;
      while (!add_error_at(c, rng.range(0, k - 1), rng)) ;
      placed = 1;
      while (placed < count)
        if (add_error_at(c, rng.range(0, n - 1), rng))
          placed++;
    endfunction

    // count errors of one value: for R = 2 two of them leave S0 = 0, which no single error can
    function void add_equal_errors(int c, int count, rng_c rng);
      byte_t value;
      int placed;
      int p;
      value = rng.range(1, 255);
      placed = 0;
      while (placed < count) begin
        p = rng.range(0, n - 1);
        if (!hit[c*n + p]) begin
          rx[c*n + p] = rx[c*n + p] ^ value;
          hit[c*n + p] = 1;
          errors[c]++;
          placed++;
        end
      end
    endfunction

    function void finish();
      stream = new[nbytes];
      for (int q = 0; q < nbytes; q++)
        stream[q] = rx[(q % d)*n + q / d];
      dec = new[nbytes];
      foreach (rx[i])
        dec[i] = rx[i];
      fixed_count = 0;
      fail_count = 0;
      all_ok = 1;
      for (int c = 0; c < d; c++) begin
        decode(c);
        if (!cw_ok[c]) begin
          all_ok = 0;
          fail_count++;
        end
        else if (cw_fix[c]) begin
          fixed_count++;
        end
      end
      hdr_ok = cw_ok[0];
      hdr_sid = {dec[1][3:0], dec[0]};
      out = new[paylen];
      for (int c = 0; c < d; c++)
        for (int p = 0; p < k; p++)
          out[c*k + p] = dec[c*n + p];
    endfunction

    // Syndromes, Berlekamp-Massey with inverses, Chien search and Forney for
    // roots from alpha^0, applied to codeword c of dec
    function void decode(int c);
      byte_t syn[16];
      byte_t lambda[34];
      byte_t prior[34];
      byte_t saved[34];
      byte_t omega[16];
      int roots[$];
      bit nonzero;
      int length;
      int shift;
      byte_t last_discrepancy;
      byte_t discrepancy;
      byte_t scale;
      int t;
      t = r / 2;
      nonzero = 0;
      for (int j = 0; j < r; j++) begin
        byte_t acc;
        byte_t root;
        acc = 0;
        root = gf_alpha(j);
        for (int p = 0; p < n; p++)
          acc = gf_mul(acc, root) ^ dec[c*n + p];
        syn[j] = acc;
        if (acc != 0)
          nonzero = 1;
      end
      cw_ok[c] = 1;
      cw_fix[c] = 0;
      if (!nonzero)
        return;

      foreach (lambda[i]) begin
        lambda[i] = 0;
        prior[i] = 0;
      end
      lambda[0] = 1;
      prior[0] = 1;
      length = 0;
      shift = 1;
      last_discrepancy = 1;
      for (int step = 0; step < r; step++) begin
        discrepancy = syn[step];
        for (int i = 1; i <= length; i++)
          discrepancy = discrepancy ^ gf_mul(lambda[i], syn[step - i]);
        if (discrepancy == 0) begin
          shift++;
        end
        else begin
          scale = gf_div(discrepancy, last_discrepancy);
          saved = lambda;
          for (int i = shift; i < 34; i++)
            lambda[i] = lambda[i] ^ gf_mul(scale, prior[i - shift]);
          if (2 * length <= step) begin
            length = step + 1 - length;
            prior = saved;
            last_discrepancy = discrepancy;
            shift = 1;
          end
          else begin
            shift++;
          end
        end
      end
      if (length > t) begin
        cw_ok[c] = 0;
        return;
      end

      for (int e = 0; e < n; e++) begin
        byte_t x;
        byte_t value;
        x = gf_alpha(-e);
        value = 0;
        for (int i = length; i >= 0; i--)
          value = gf_mul(value, x) ^ lambda[i];
        if (value == 0)
          roots.push_back(e);
      end
      if (roots.size() != length) begin
        cw_ok[c] = 0;
        return;
      end

      for (int i = 0; i < r; i++) begin
        omega[i] = 0;
        for (int j = 0; j <= i; j++)
          omega[i] = omega[i] ^ gf_mul(syn[i - j], lambda[j]);
      end
      foreach (roots[m]) begin
        byte_t x;
        byte_t top;
        byte_t bottom;
        byte_t power;
        x = gf_alpha(-roots[m]);
        top = 0;
        for (int i = r - 1; i >= 0; i--)
          top = gf_mul(top, x) ^ omega[i];
        bottom = 0;
        power = x;
        for (int i = 1; i <= length; i++) begin
          if (i % 2 == 1)
            bottom = bottom ^ gf_mul(lambda[i], power);
          power = gf_mul(power, x);
        end
        dec[c*n + n - 1 - roots[m]] = dec[c*n + n - 1 - roots[m]] ^ gf_div(top, bottom);
      end
      cw_fix[c] = 1;
    endfunction

    function bit finished();
      return acked || ignored || discarded || abandoned;
    endfunction

    function string name();
      return $sformatf("line %0d DTU #%0d (SID %0d, D=%0d N=%0d R=%0d)", line, serial, sid, d, n, r);
    endfunction
  endclass

  // The reference decoder must restore every codeword with up to t errors
  function automatic void rs_selftest(rng_c rng);
    int r;
    dtu_c x;
    for (int trial = 0; trial < 30; trial++) begin
      r = 2 + trial % 15;
      x = new(0, trial, 3, rng.range(r + 20, 255), r, trial, rng);
      for (int c = 0; c < 3; c++)
        x.add_errors(c, (r / 2) - c % 2 * rng.range(0, r / 2), rng);
      x.finish();
      if (!x.all_ok)
        fail($sformatf("reference decoder failed on %s", x.name()));
      foreach (x.out[i])
        if (x.out[i] != x.payload[i]) begin
          fail($sformatf("reference decoder miscorrected %s at byte %0d", x.name(), i));
          break;
        end
    end
  endfunction

  // Smallest safe DINT_DELAY of line x, from the fixed point of the specification's bound on
  // the time from a DTU's last byte to its last codeword report. Lines with d = 0 are off. The
  // bound holds only where the corrections of a codeword keep up with its syndrome pass (8 t <= N
  // on every line), and -1 stands for none.
  function automatic int safe_dint_delay(int d[4], int n[4], int r[4], int period[4], int x, bit steady);
    int wait_cycles;
    int work;
    int solver;
    int overtakes;
    int t_most;
    t_most = 0;
    for (int l = 0; l < 4; l++)
      if (d[l] > 0) begin
        if (8 * (r[l] / 2) > n[l])
          return -1;
        if (r[l] / 2 > t_most)
          t_most = r[l] / 2;
      end
    // solver, corrections of the last codeword, write-back and page lookups
    solver = r[x] + r[x] / 2 + 5 + 8 * (r[x] / 2) + 4 * t_most + 7 + 4 * 4;
    for (int l = 0; l < 4; l++)
      if (d[l] > 0)
        solver += n[l] + 3;
    wait_cycles = 17;
    while (wait_cycles < (1 << 22)) begin
      work = 17 + (d[x] + 1) / 2 * (n[x] + 8);
      for (int l = 0; l < 4; l++)
        if (d[l] > 0 && l != x) begin
          overtakes = (wait_cycles + 256) / period[l] + (steady ? 0 : 1);
          work += ((1 + overtakes) * d[l] + 1) / 2 * (n[l] + 8);
        end
      if (work <= wait_cycles)
        return wait_cycles + solver + 3 - 2 * n[x] - 40 > 0 ? wait_cycles + solver + 3 - 2 * n[x] - 40 : 0;
      wait_cycles = work;
    end
    return -1;
  endfunction

  // Tracker and register model of one line
  class line_model_c;
    // every line's model, for the pages that the lines share
    static line_model_c peers[4];

    int line;
    int n;
    int r;
    int d;
    int period;
    int dint_delay;
    int start_sid;
    int wait_room;
    int giveup;
    bit enabled;
    int exp_sid;
    dtu_c pend[$];
    dtu_c ack_due[longint];
    dtu_c waiting[$];
    dtu_c users[$];
    dtu_c sendq[$];
    int count[COUNTERS];
    bit known[COUNTERS];
    bit open_dtu;
    dtu_c open_handle;
    longint last_start;
    int remaining_pairs;
    int tag_count;
    longint timer_lo;
    longint timer_hi;
    longint last_present;
    longint last_offer_lo;
    // give-up search restarted by a DTU that started waiting, and the release after a disable
    longint search_restart;
    longint flush_from;
    // reports that a late DTU still owes: surely until owed_lo, possibly until owed_hi
    longint owed_lo;
    longint owed_hi;
    longint tag_owed_lo[TAGS];
    longint tag_owed_hi[TAGS];

    function new(int line, int dint_default);
      this.line = line;
      peers[line] = this;
      reset(dint_default);
    endfunction

    function void reset(int dint_default);
      n = 255;
      r = 16;
      d = 16;
      period = 8644;
      dint_delay = dint_default;
      start_sid = 0;
      wait_room = 0;
      giveup = 0;
      enabled = 0;
      exp_sid = 0;
      pend.delete();
      ack_due.delete();
      waiting.delete();
      users.delete();
      sendq.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
        known[i] = 1;
      end
      open_dtu = 0;
      open_handle = null;
      last_start = -1;
      remaining_pairs = 1 << 30;
      tag_count = 0;
      timer_lo = 0;
      timer_hi = 0;
      last_present = -1;
      last_offer_lo = -1;
      search_restart = -1;
      flush_from = -1;
      owed_lo = -1;
      owed_hi = -1;
      foreach (tag_owed_lo[t]) begin
        tag_owed_lo[t] = -1;
        tag_owed_hi[t] = -1;
      end
    endfunction

    function int payload();
      return d * (n - r);
    endfunction

    function int pages();
      return (payload() + PAGE_BYTES - 1) / PAGE_BYTES;
    endfunction

    function int latency();
      return dint_delay + 2 * n + 40;
    endfunction

    function bit busy();
      return open_dtu || pend.size() > 0 || waiting.size() > 0 || sendq.size() > 0 || now_edge < owed_lo;
    endfunction

    // busy only while a late DTU's last reports may still come
    function bit busy_unsure();
      return !busy() && now_edge < owed_hi;
    endfunction

    // A late DTU's lane that holds ceil(D/2) of its codewords takes one byte per cycle, so its reports
    // surely come no sooner than that after the last byte, and no later than the specification's bound
    // for the lines enabled now.
    function void owe_reports(dtu_c x);
      int depth[4];
      int length[4];
      int check[4];
      int spacing[4];
      int delay;
      longint low;
      longint high;
      for (int l = 0; l < 4; l++) begin
        depth[l] = (peers[l].enabled || l == line) ? peers[l].d : 0;
        length[l] = peers[l].n;
        check[l] = peers[l].r;
        spacing[l] = peers[l].period;
      end
      delay = safe_dint_delay(depth, length, check, spacing, line, 0);
      low = x.t_last + longint'((x.d + 1) / 2 * x.n);
      high = delay < 0 ? x.t_last + (1 << 24) : x.t_last + delay + 2 * x.n + 40;
      if (low > owed_lo)
        owed_lo = low;
      if (high > owed_hi)
        owed_hi = high;
      tag_owed_lo[x.tag] = low;
      tag_owed_hi[x.tag] = high;
    endfunction

    // nearest waiting SID ahead of E, which the give-up search reaches one SID per cycle
    function int nearest_distance();
      int best;
      best = 4096;
      foreach (waiting[i])
        if (((waiting[i].hdr_sid - exp_sid) & 12'hFFF) < best)
          best = (waiting[i].hdr_sid - exp_sid) & 12'hFFF;
      return best;
    endfunction

    function bit all_decided();
      foreach (pend[i])
        if (!pend[i].decided)
          return 0;
      return 1;
    endfunction

    function bit config_valid();
      return !(n < 32 || n > 255 || r < 2 || r > 16 || n - r < 2 || d < 1 || d > 16 || d * n > 4080);
    endfunction

    function void add(int which, int amount);
      int limit;
      limit = (which == C_FRAMING || which == C_CONTRACT) ? 255 : 65535;
      count[which] = count[which] + amount;
      if (count[which] > limit)
        count[which] = limit;
    endfunction

    // The block decides a DTU when its last report is in, which the bench cannot see. A DTU the
    // model has not decided yet may already be decided once its earliest decision time has passed.
    function bit maybe_decided(dtu_c u, longint t);
      return !u.decided && t >= u.decide_lo;
    endfunction

    function bit undecided_open();
      foreach (pend[i])
        if (maybe_decided(pend[i], now_edge))
          return 1;
      return 0;
    endfunction

    // slots held at edge t by DTUs other than skip: sure and unsure counts
    function void slot_use(longint t, dtu_c skip, output int sure, output int unsure);
      sure = 0;
      unsure = 0;
      foreach (users[i]) begin
        dtu_c u;
        bit near;
        u = users[i];
        if (u == skip || u.slot == SLOT_NONE)
          continue;
        if (u.free_edge >= 0 && u.free_edge < t - MARGIN)
          continue;
        near = (u.alloc_edge >= t - MARGIN) ||
               (u.free_edge >= 0 && u.free_edge <= t + MARGIN) ||
               u.slot == SLOT_MAYBE || maybe_decided(u, t);
        if (near)
          unsure++;
        else
          sure++;
      end
    endfunction

    // frees and allocations that the next few cycles may bring
    function int slot_changes_ahead(longint t, int egress_line, int egress_beats_left);
      int ahead;
      ahead = 0;
      foreach (ack_due[due])
        if (due > t && due <= t + MARGIN)
          ahead++;
      if (egress_line == line && egress_beats_left <= 2 * MARGIN)
        ahead++;
      if (remaining_pairs <= MARGIN)
        ahead++;
      return ahead;
    endfunction

    function void prune();
      while (users.size() > 0) begin
        if (users[0].slot != SLOT_NONE &&
            (users[0].free_edge < 0 || users[0].free_edge >= now_edge - 4 * MARGIN))
          break;
        void'(users.pop_front());
      end
    endfunction

    // Pool pages for x, judged at its decision: 1 when the pool surely had room for all of x's pages,
    // 0 when other DTUs surely held so many pages all through x's writes that it had none, and 2
    // when the order of allocations decides.
    function int pool_room(dtu_c x);
      int held;
      int most;
      held = 0;
      most = 0;
      for (int m = 0; m < 4; m++)
        foreach (peers[m].users[i]) begin
          dtu_c u;
          u = peers[m].users[i];
          if (u == x || u.slot == SLOT_NONE || u.t_last > now_edge)
            continue;
          if (u.free_edge >= 0 && u.free_edge + MARGIN < x.t_last)
            continue;
          most += u.pages;

          // A packet in progress gives a page back once the egress has read its last word, and
          // the egress reads at most three words ahead of the beats taken.
          if (u.decided && !u.dropped && u.decide_edge + MARGIN <= x.t_last && u.slot == SLOT_HAS &&
              u.free_edge < 0)
            held += u.pages - (u.presented ? (u.sent_bytes + 24) / PAGE_BYTES : 0);
        end
      if (held + x.pages > POOL_PAGES)
        return 0;
      if (most + x.pages <= POOL_PAGES)
        return 1;
      return 2;
    endfunction

    // DTU start sampled at edge t
    function void on_start(dtu_c x, longint t);
      if (open_dtu && open_handle != null && open_handle != x)
        if (open_handle.t_last < 0)
          add(C_FRAMING, 1);
      if (last_start >= 0 && t - last_start < period)
        add(C_CONTRACT, 1);
      last_start = t;
      open_dtu = 1;
      open_handle = x;
      x.t_start = t;
    endfunction

    // Released DTUs whose first beat has not been presented: the first may sit in the offer
    // register or already be taken, every further one is parked and not yet counted in EXP_SID.
    function int unpresented();
      int count;
      count = 0;
      foreach (sendq[i])
        if (!sendq[i].presented)
          count++;
      return count;
    endfunction

    function void parked_range(output int low, output int high);
      int recent;
      int count;
      recent = 0;
      count = unpresented();
      foreach (sendq[i])
        if (sendq[i].presented && sendq[i].present_edge >= now_edge - MARGIN)
          recent++;
      low = count >= 2 ? count - 2 : 0;
      high = count + recent >= 1 ? count + recent - 1 : 0;
    endfunction

    // EXP_SID as the register shows it, and whether parked or undecided DTUs leave it open
    function void visible_exp_sid(output int value, output bit sure);
      int low;
      int high;
      parked_range(low, high);
      value = (exp_sid - high) & 12'hFFF;
      sure = low == high && !undecided_open();
    endfunction

    // called at the edge two cycles after the last byte was sampled
    function void on_end(dtu_c x, int egress_line, int egress_beats_left);
      int sure;
      int unsure;
      int ahead;
      if (open_handle == x) begin
        open_dtu = 0;
        open_handle = null;
      end
      x.tag = tag_count;
      foreach (pend[i])
        if (pend[i].tag == x.tag) begin
          dtu_c older;
          older = pend[i];
          foreach (ack_due[due])
            if (due <= now_edge + MARGIN)
              ambiguous($sformatf("tag limit of %s", x.name()));
          add(C_CONTRACT, 1);
          x.discarded = 1;
          x.slot = SLOT_NONE;
          if (x.fixed_count > 0 || x.fail_count > 0) begin
            known[C_FIXED] = 0;
            known[C_FAIL] = 0;
          end
          note($sformatf("%s ends on the tag of %s and is discarded", x.name(), older.name()));
          return;
        end
      if (now_edge < tag_owed_lo[x.tag]) begin
        add(C_CONTRACT, 1);
        x.discarded = 1;
        x.slot = SLOT_NONE;
        note($sformatf("%s ends on a tag that a late DTU still holds and is discarded", x.name()));
        return;
      end
      if (now_edge < tag_owed_hi[x.tag])
        ambiguous($sformatf("tag of %s may still be held by a late DTU", x.name()));
      tag_count = (tag_count + 1) % TAGS;
      pend.push_back(x);
      x.ack_edge = x.t_last + latency();
      x.decide_lo = x.t_last + n;
      ack_due[x.ack_edge] = x;
      slot_use(now_edge, x, sure, unsure);
      ahead = slot_changes_ahead(now_edge, egress_line, egress_beats_left);
      x.alloc_edge = now_edge;
      if (SLOTS - sure - unsure >= 1) begin
        x.slot = SLOT_HAS;
      end
      else if (SLOTS - sure >= 1 || ahead > 0) begin
        x.slot = SLOT_MAYBE;
        ambiguous($sformatf("slot for %s", x.name()));
      end
      else begin
        x.slot = SLOT_NONE;
      end
      if (x.slot != SLOT_NONE)
        users.push_back(x);
      prune();
    endfunction

    function void drop(dtu_c x);
      x.free_edge = now_edge;
      x.dropped = 1;
    endfunction

    // E moved at a decision made somewhere from edge low to now
    function void moved(longint low);
      timer_lo = low > timer_lo ? low : timer_lo;
      timer_hi = now_edge;
      search_restart = -1;
    endfunction

    function void start_waiting(dtu_c x);
      int low;
      int high;
      if (waiting.size() == 0) begin
        parked_range(low, high);
        timer_hi = now_edge;
        if (high == 0)
          timer_lo = x.decide_lo > timer_lo ? x.decide_lo : timer_lo;
      end
      else if (giveup != 0 && now_edge >= timer_lo + giveup) begin
        search_restart = now_edge;
      end
      x.wait_edge = now_edge;
      waiting.push_back(x);
    endfunction

    // index counts the steps of a release chain, fuzzy marks a give-up or disable release, and
    // low is the earliest edge of the decision that started the chain
    function void release_one(dtu_c x, bit fuzzy, int index, longint low);
      x.rel_edge = now_edge;
      x.rel_fuzzy = fuzzy;
      x.rel_lo = fuzzy ? now_edge - FUZZY_RELEASE : low;
      x.rel_hi = fuzzy ? now_edge + FUZZY_RELEASE : now_edge + 2 * index + OFFER_SLACK;
      x.released = 1;
      sendq.push_back(x);
      exp_sid = (exp_sid + 1) & 12'hFFF;
      moved(fuzzy ? now_edge - FUZZY_RELEASE : low);
    endfunction

    function void release_chain(dtu_c x, bit fuzzy, longint low);
      bit found;
      int index;
      index = 0;
      release_one(x, fuzzy, index, low);
      do begin
        found = 0;
        foreach (waiting[i])
          if (waiting[i].hdr_sid == exp_sid) begin
            dtu_c w;
            w = waiting[i];
            waiting.delete(i);
            w.from_waiting = 1;
            index++;
            release_one(w, fuzzy, index, low);
            found = 1;
            break;
          end
      end while (found);
    endfunction

    // skip to the nearest waiting SID and release from there
    function void give_up();
      int best;
      int best_distance;
      int distance;
      dtu_c w;
      best = 0;
      best_distance = 4096;
      foreach (waiting[i]) begin
        distance = (waiting[i].hdr_sid - exp_sid) & 12'hFFF;
        if (distance < best_distance) begin
          best = i;
          best_distance = distance;
        end
      end
      w = waiting[best];
      waiting.delete(best);
      w.from_waiting = 1;
      add(C_LOST, best_distance);
      exp_sid = w.hdr_sid;
      release_chain(w, 1, now_edge);
    endfunction

    // A packet appeared while DTUs wait: a give-up or disable release that the model would make
    // within the next cycles is taken now. A disabled line releases once its DTUs are decided,
    // which may be before their acknowledgments.
    function bit release_early(int window);
      if (waiting.size() == 0)
        return 0;
      if (!enabled) begin
        foreach (pend[i])
          if (!pend[i].decided && !maybe_decided(pend[i], now_edge))
            return 0;
        foreach (pend[i])
          if (!pend[i].decided)
            decide(pend[i], 1);
        if (waiting.size() == 0)
          return 0;
        if (flush_from < 0)
          flush_from = now_edge - window;
        if (now_edge + window < flush_from + nearest_distance() - 1)
          return 0;
        give_up();
        flush_from = now_edge;
        return 1;
      end
      if (giveup == 0)
        return 0;
      if (now_edge + window >= timer_lo + giveup + nearest_distance() - 1) begin
        give_up();
        return 1;
      end
      return 0;
    endfunction

    // A packet appeared with no released DTU in the model: the block decided DTUs ahead of their
    // acknowledgment. Those it may have decided are decided now, oldest first, until one leaves.
    function bit decide_early();
      int offered;
      offered = unpresented();
      foreach (pend[i]) begin
        if (pend[i].decided)
          continue;
        if (!maybe_decided(pend[i], now_edge))
          break;
        decide(pend[i], 1);
        if (unpresented() > offered)
          return 1;
      end
      return 0;
    endfunction

    // DTUs that waited behind a gap which has since been filled count as waiting room until the
    // release steps hand them to the egress, and the model released them already. Those not yet
    // presented may still wait, and all but two of them surely do.
    function void filled_range(output int low, output int high);
      high = 0;
      foreach (sendq[i])
        if (sendq[i].from_waiting && !sendq[i].presented)
          high++;
      low = high >= 2 ? high - 2 : 0;
    endfunction

    // Waiting room for a DTU ahead of a gap; 1 or 0, or 2 when filled gaps leave it open. DTUs
    // queued in order behind the egress offer take no room.
    function int room_for(dtu_c x);
      int low;
      int high;
      filled_range(low, high);
      if (waiting.size() + high < wait_room)
        return 1;
      if (waiting.size() + low >= wait_room)
        return 0;
      return 2;
    endfunction

    // The disposition, made early or at the latest at the acknowledgment. seen_good is the
    // acknowledgment's value where the block's order of events decides, or 1 for an early decision,
    // which a packet on the port called for.
    function void decide(dtu_c x, bit seen_good);
      int distance;
      bit duplicate;
      int room;
      int pool;
      int filled_low;
      int filled_high;
      x.decided = 1;
      x.decide_edge = now_edge;
      x.want_sid_valid = x.hdr_ok;
      x.want_sid = x.hdr_ok ? x.hdr_sid : 0;
      x.sid_matters = 1;
      x.want_good = 0;

      // a later DTU took the tag, so its reports are mixed with this DTU's
      if (x.victim) begin
        add(C_OVERRUN, 1);
        add(C_FIXED, x.fixed_count);
        add(C_FAIL, x.fail_count);
        drop(x);
        return;
      end
      if (x.expect_late) begin
        owe_reports(x);
        add(C_LATE, 1);
        if (x.fixed_count > 0 || x.fail_count > 0) begin
          known[C_FIXED] = 0;
          known[C_FAIL] = 0;
        end
        x.sid_matters = 0;
        drop(x);
        return;
      end
      add(C_FIXED, x.fixed_count);
      add(C_FAIL, x.fail_count);

      if (x.slot == SLOT_MAYBE) begin
        if (!x.all_ok || seen_good) begin
          x.slot = SLOT_HAS;
        end
        else begin
          x.slot = SLOT_NONE;
          x.free_edge = now_edge;
        end
      end
      if (!x.all_ok) begin
        if (x.slot == SLOT_NONE) begin
          known[C_BAD] = 0;
          known[C_NOROOM] = 0;
        end
        else begin
          add(C_BAD, 1);
        end
        drop(x);
        return;
      end
      if (x.slot == SLOT_NONE) begin
        add(C_NOROOM, 1);
        return;
      end
      pool = pool_room(x);
      if (pool == 2)
        ambiguous($sformatf("pool pages for %s", x.name()));
      if (pool == 0 || (pool == 2 && !seen_good)) begin
        add(C_NOROOM, 1);
        drop(x);
        return;
      end

      duplicate = 0;
      foreach (waiting[i])
        if (waiting[i].hdr_sid == x.hdr_sid)
          duplicate = 1;
      distance = (x.hdr_sid - exp_sid) & 12'hFFF;
      if (duplicate || distance >= 2048) begin
        x.want_good = 1;
        add(C_DUP, 1);
        drop(x);
        return;
      end

      // The next SID after all that was released is in order and queues without room, unless DTUs of
      // a filled gap still wait ahead of it, which makes it a DTU ahead of a gap.
      filled_low = 0;
      filled_high = 0;
      if (distance == 0)
        filled_range(filled_low, filled_high);
      if (distance == 0 && filled_high == 0) begin
        room = 1;
      end
      else begin
        room = room_for(x);
        if (distance == 0 && filled_low == 0 && room == 0)
          room = 2;
      end
      if (room == 2) begin
        ambiguous($sformatf("waiting room for %s", x.name()));
        room = seen_good;
      end
      x.want_good = room == 1;
      if (!x.want_good) begin
        add(C_NOROOM, 1);
        drop(x);
      end
      else if (distance == 0) begin
        release_chain(x, 0, x.decide_lo);
      end
      else begin
        start_waiting(x);
      end
    endfunction

    // acknowledgment seen at this edge; returns the expected fields
    function void on_ack(dtu_c x, bit seen_good, output bit want_good, output bit want_sid_valid,
                         output int want_sid, output bit sid_matters);
      foreach (pend[i])
        if (pend[i] == x) begin
          pend.delete(i);
          break;
        end
      ack_due.delete(x.ack_edge);
      x.acked = 1;
      if (!x.decided)
        decide(x, seen_good);
      want_good = x.want_good;
      want_sid_valid = x.want_sid_valid;
      want_sid = x.want_sid;
      sid_matters = x.sid_matters;
    endfunction

    // first beat of x on the pins at this edge; a parked DTU behind it is handed over about now
    function void on_present(dtu_c x);
      x.presented = 1;
      x.present_edge = now_edge;
      last_present = now_edge;
      last_offer_lo = x.offer_lo;
      if (unpresented() > 0 && waiting.size() > 0 && timer_hi < now_edge + OFFER_SLACK)
        timer_hi = now_edge + OFFER_SLACK;
    endfunction

    // last beat of x accepted at this edge
    function void on_sent(dtu_c x);
      x.free_edge = now_edge;
      add(C_GOOD, 1);
      if (sendq.size() > 0)
        if (sendq[0] == x)
          void'(sendq.pop_front());
      prune();
    endfunction

    // give-up timer and release of waiting DTUs of a disabled line
    // The search for the nearest waiting SID moves one SID per cycle from E + 1, so a jump comes
    // distance - 1 cycles after its search starts, and a DTU that starts waiting restarts it from E.
    // After a disable each jump starts the next search.
    function void tick();
      longint start;
      if (waiting.size() == 0) begin
        flush_from = -1;
        return;
      end
      if (!enabled && pend.size() == 0) begin
        if (flush_from < 0)
          flush_from = now_edge;
        if (now_edge >= flush_from + nearest_distance() - 1) begin
          give_up();
          flush_from = now_edge;
        end
        return;
      end
      if (giveup == 0)
        return;
      start = timer_hi + giveup;
      if (search_restart > start)
        start = search_restart;
      if (now_edge >= start + nearest_distance() - 1) begin
        foreach (ack_due[due])
          if (due >= now_edge - MARGIN && due <= now_edge + MARGIN)
            ambiguous($sformatf("give-up on line %0d next to an acknowledgment", line));
        give_up();
      end
    endfunction

    // an enable that goes from 0 to 1; the first start after it is not held to DTU_PERIOD
    function void on_enable();
      flush_from = -1;
      if (!busy()) begin
        exp_sid = start_sid;
        moved(now_edge);
      end
      enabled = 1;
      last_start = -1;
    endfunction

    // a disable: the open DTU is discarded
    function void on_disable();
      enabled = 0;
      if (open_handle != null)
        if (open_handle.t_last < 0) begin
          open_dtu = 0;
          open_handle = null;
        end
    endfunction
  endclass

  line_model_c lines[4];
  bit [3:0] cfg_err = 0;
  int dint_reset = 0;

  function automatic void model_reset(int dint_default);
    dint_reset = dint_default;
    cfg_err = 0;
    for (int l = 0; l < 4; l++) begin
      if (lines[l] == null)
        lines[l] = new(l, dint_default);
      else
        lines[l].reset(dint_default);
    end
  endfunction

  function automatic bit is_mapped(int addr);
    int word;
    word = addr & 12'hFFC;
    return word <= 12'h014 || (word >= 12'h100 && word < 12'h200);
  endfunction

  // register contents as the model has them; mask marks the bits that are known
  function automatic void expect_reg(int addr, bit check_busy, output bit [31:0] value,
                                     output bit [31:0] mask);
    int word;
    int l;
    int offset;
    line_model_c m;
    word = addr & 12'hFFC;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (word == 12'h000) begin
      value = ID_VALUE;
    end
    else if (word == 12'h004) begin
      for (int i = 0; i < 4; i++)
        value[i] = lines[i].enabled;
    end
    else if (word == 12'h008) begin
      for (int i = 0; i < 4; i++) begin
        value[i] = lines[i].busy();
        value[4 + i] = lines[i].enabled;
        if (lines[i].busy_unsure())
          mask[i] = 0;
      end
      if (!check_busy)
        mask[3:0] = 0;
    end
    else if (word == 12'h00C) begin
      value[3:0] = cfg_err;
    end
    else if (word == 12'h010 || word == 12'h014) begin
      for (int i = 0; i < 4; i++) begin
        int which;
        which = (word == 12'h010) ? C_FRAMING : C_CONTRACT;
        value[8*i +: 8] = lines[i].count[which][7:0];
        if (!lines[i].known[which])
          mask[8*i +: 8] = 0;
      end
    end
    else if (word >= 12'h100 && word < 12'h200) begin
      l = (word - 12'h100) >> 6;
      offset = word & 12'h03F;
      m = lines[l];
      case (offset)
        12'h00: value = {11'b0, 5'(m.d), 3'b0, 5'(m.r), 8'(m.n)};
        12'h04: value = {16'b0, 16'(m.period)};
        12'h08: value = {16'b0, 16'(m.dint_delay)};
        12'h0C: value = {20'b0, 12'(m.start_sid)};
        12'h10: value = {29'b0, 3'(m.wait_room)};
        12'h14: value = {8'b0, 24'(m.giveup)};
        12'h18: begin
          int visible;
          bit sure;
          m.visible_exp_sid(visible, sure);
          value = {20'b0, 12'(visible)};
          if (!sure)
            mask = 0;
        end
        12'h1C: value = {11'b0, 5'(m.pages()), 4'b0, 12'(m.payload())};
        12'h3C: begin
          value = {16'(m.count[C_FAIL]), 16'(m.count[C_FIXED])};
          if (!m.known[C_FIXED])
            mask[15:0] = 0;
          if (!m.known[C_FAIL])
            mask[31:16] = 0;
        end
        default: begin
          int which;
          which = (offset - 12'h20) / 4;
          value = {16'b0, 16'(m.count[which])};
          if (!m.known[which])
            mask = 0;
        end
      endcase
    end
    else begin
      value = 0;
    end
  endfunction

endpackage
