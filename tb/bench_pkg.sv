// Stimulus, checks and test sequences of the gfast_fec testbench
package bench_pkg;
  import tb_pkg::*;

  class bench_c;
    // The workload's traffic is steady, so it takes the specification's steady-traffic value.
    localparam int WORKLOAD_DINT_DELAY = 8775;
    localparam int WORKLOAD_PERIOD = 8644;
    localparam int WORKLOAD_PAIRS = 8160;
    localparam int ERROR_LIMIT = 10;
    // line 1's smallest in-time DINT_DELAY in the lanes run's decode-time phase, measured at N = 32
    localparam int EDGE_DINT = 14;
    // line 1's smallest in-time DINT_DELAY in the lanes run's shared-lane and report-order phases
    localparam int SHARED_DINT = 92;
    localparam int ORDER_DINT_GAP4 = 91;
    localparam int ORDER_DINT_GAP8 = 91;
    localparam int ORDER_START_GAP8 = 640;
    // Line 1's DTU_PERIOD in those phases. About 160 cycles after line 1's start its next start is
    // less than 256 cycles away, and from then on the line order puts it ahead of line 0, whose next
    // start is far off, while the lanes are still in line 0's codewords. The exact value puts line 1's
    // report in a cycle in which one of line 0's payload writes is offered.
    localparam int SHARED_PERIOD = 415;
    // line 1's smallest in-time DINT_DELAY in the lanes run's back-to-back phase
    localparam int BACK_DINT = 180;
    // Line 0's DINT_DELAY in the queued-offer phase. The specification's steady bound (6,990) would
    // put line 0's acknowledgments beyond its eight tags (at most 3,363), and the line is in time from
    // 279 on the RTL. A small value lets the acknowledgments show which DTUs surely queued.
    localparam int QUEUE_DINT = 1000;
    // The held-blocks phase: lines 1 to 3 get 13,000, above the cycle model's 10,069 cycles of
    // decoding, and eight tags allow line 0 up to 2,694. Line 0's last two DTUs are late at 2,600,
    // because its blocks rank by age behind the three older blocks and are read only while line 0
    // is critical; at 9,000 its tags refuse four DTUs, so no DINT_DELAY puts it in time.
    localparam int BLOCKS_DINT = 13000;
    localparam int HELD_LINE_DINT = 2600;
    // The CW clear sweep's two D = 1 DTUs, one in each lane: the first's payload corrections, and the
    // cycles that the second starts later than its DTU_PERIOD allows. Both lanes then report in the
    // same cycle, as seen in simulation of the RTL, and one cycle apart at a gap of 1 or 3.
    localparam int CW_CORRECTIONS = 3;
    localparam int CW_GAP = 2;
    // The lanes run's lane-order phases, measured on the RTL and on copies of it with one order
    // changed. With lines 1 and 2 due, line 1's next block completes within 62 cycles at the full
    // pair rate, so line 1 is critical and goes first by its slack. It is in time from DINT_DELAY 6,
    // and so it is on a copy whose due lines go latest first, so this phase no longer tells the due
    // order apart; no phase does. With lines 3 and 1 and one DTU each, both critical, line 3 is in
    // time from 0, and would need 13 if critical lines went lower line first.
    localparam int DUE_ORDER_DINT = 10;
    localparam int SINGLE_ORDER_DINT = 6;
    // The lanes run's critical-order phase, the lane-order phase with line 2 short and line 0 long
    // and two DTUs each. As the first DTUs end, both lines are critical and swap places in the slack
    // order, since the read-out serves them in turn, and each lane takes line 2's words while line 2
    // has the smaller slack. Line 2 is in time from 4, and would need 25 if critical lines went lower
    // line first, so that lane 1 took line 0 whenever both had words.
    localparam int CRITICAL_ORDER_DINT = 14;
    // The critical-skip phase, with lines 2 and 3 critical and line 2's ring in lane 1 empty. Line 3
    // is in time from 18, and would need 46 if lane 1 took line 0's words in those cycles.
    localparam int CRITICAL_SKIP_DINT = 32;
    // line 3's DINT_DELAY in the rule 2 phase, about midway between its smallest in-time values with
    // read-out ties to the oldest block (3,666) and, on a copy of the RTL, to the lower line (3,792)
    localparam int AGE_DINT = 3720;

    localparam int MODE_ROUND = 0;
    localparam int MODE_RANDOM = 1;
    localparam int MODE_PATTERN = 2;
    localparam int MODE_PLAN = 3;

    localparam int READY_ON = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_OFF = 2;

    localparam int A_ID = 12'h000;
    localparam int A_LINE_EN = 12'h004;
    localparam int A_STATUS = 12'h008;
    localparam int A_CFG_ERR = 12'h00C;
    localparam int A_FRAMING = 12'h010;
    localparam int A_CONTRACT = 12'h014;
    localparam int R_CODE = 12'h00;
    localparam int R_PERIOD = 12'h04;
    localparam int R_DINT = 12'h08;
    localparam int R_START = 12'h0C;
    localparam int R_BUF = 12'h10;
    localparam int R_GIVEUP = 12'h14;
    localparam int R_EXP_SID = 12'h18;
    localparam int R_PAYLOAD = 12'h1C;
    localparam int R_GOOD = 12'h20;
    localparam int R_LATE = 12'h28;
    localparam int R_OVERRUN = 12'h2C;
    localparam int R_NOROOM = 12'h30;
    localparam int R_CW = 12'h3C;

    // the specification's throughput target, four lines at 400 Mb/s
    localparam real TARGET_MBPS = 1600.0;

    virtual gfast_fec_if vif;
    real period_ns = 9.435;
    string test_name = "workload";
    int unsigned seed = 1;
    int workload_dint = WORKLOAD_DINT_DELAY;
    int error_limit = ERROR_LIMIT;
    rng_c rng;

    // Bench state
    longint edge_count = 0;
    longint watchdog_edges = 200000;
    bit monitor_on = 0;
    int serial = 0;

    int stream_mode = MODE_ROUND;
    int idle_percent = 0;
    dtu_c source_q[4][$];
    dtu_c source_cur[4];
    dtu_c inflight[4][$];
    bit tag_guard = 1;
    int source_pos[4];
    longint source_next[4];
    int source_spacing[4];
    bit source_hold[4];
    int round_pointer = 0;
    longint pattern_origin = 0;
    longint pattern_count = 0;
    int pattern_period = WORKLOAD_PERIOD;
    int pattern_pairs = WORKLOAD_PAIRS;
    // traffic plans as the cycle model builds them
    bit plan_on[4];
    int plan_period[4];
    int plan_count[4];
    longint plan_first[4];
    longint plan_starts[4][$];
    bit plan_bursts[4][$];
    real plan_rate[4];
    // a rate per DTU where listed, 0 for none
    real plan_rates[4][$];
    int plan_dtus_sent[4];
    int plan_left[4];
    longint plan_opened[4];
    int plan_sent[4];
    longint plan_next[4];
    bit plan_bursting[4];
    // pacing by span where nonzero: pair k of a DTU of P pairs no sooner than floor(k span / P)
    // cycles after the DTU opens
    int plan_span[4];
    int plan_turn = 0;
    bit [1:0] raw_line[$];
    bit [1:0] raw_valid[$];
    // pairs without a start on one line, in every cycle that no DTU takes, up to an edge
    int filler_line = -1;
    longint filler_until = -1;
    dtu_c start_events[$];
    dtu_c end_events[$];

    int ready_mode = READY_ON;
    int ready_percent = 100;

    // egress
    bit pkt_active = 0;
    int pkt_line = 0;
    int pkt_pos = 0;
    bit pkt_bad = 0;
    dtu_c pkt_dtu;
    bit hold_valid = 0;
    logic [31:0] held_tdata = 0;
    logic [3:0] held_tkeep = 0;
    logic [1:0] held_tuser = 0;
    logic held_tlast = 0;
    int packets_seen = 0;
    int acks_seen = 0;
    // beats of each packet and the cycles from its first beat to its last
    longint pkt_first_beat = -1;
    int pkt_beats = 0;
    int packet_lines[$];
    int packet_beats[$];
    longint packet_spans[$];
    int core_reset_edges = 0;

    // throughput window
    longint window_start = -1;
    longint window_end = -1;
    longint accepted_bytes = 0;
    longint delivered_bytes = 0;

    // APB
    int apb_gap = 6;
    int apb_accesses = 0;

    // Stream driver: inputs change on the falling edge and are sampled on the next rising edge.
    // A new DTU must not end while TAGS of its line are pending, so a start waits until
    // fewer older DTUs can still be unacknowledged at its earliest end.
    function bit tag_room(int l, longint edge_next);
      int outstanding;
      longint earliest_end;
      outstanding = 0;
      earliest_end = edge_next + (source_q[l][0].nbytes + 1) / 2 - MARGIN;
      while (inflight[l].size() > 0) begin
        if (!inflight[l][0].finished())
          break;
        void'(inflight[l].pop_front());
      end
      foreach (inflight[l][i])
        if (!inflight[l][i].finished() &&
            (inflight[l][i].t_last < 0 || inflight[l][i].t_last + lines[l].latency() >= earliest_end))
          outstanding++;
      return outstanding < TAGS;
    endfunction

    function bit can_send(int l, longint edge_next);
      if (source_hold[l])
        return 0;
      if (source_cur[l] != null)
        return 1;
      if (source_q[l].size() == 0)
        return 0;
      if (tag_guard && !tag_room(l, edge_next))
        return 0;
      return edge_next >= source_next[l] + source_q[l][0].gap_before;
    endfunction

    function void send_pair(int l, longint edge_next);
      dtu_c x;
      int q;
      int bytes;
      if (source_cur[l] == null) begin
        x = source_q[l].pop_front();
        source_cur[l] = x;
        source_pos[l] = 0;
        x.t_start = edge_next;
        start_events.push_back(x);
        inflight[l].push_back(x);
        source_next[l] = edge_next + source_spacing[l];
      end
      x = source_cur[l];
      vif.fin_line = 2'(l);
      if (x.illegal_pairs > 0 && source_pos[l] > 0) begin
        x.illegal_pairs--;
        if (lines[l].enabled)
          lines[l].add(C_FRAMING, 1);
        vif.fin_valid = 2'b10;
        vif.fin_start = 0;
        vif.fin_data = 16'(rng.next());
        return;
      end
      q = source_pos[l];
      vif.fin_start = (q == 0);
      vif.fin_data[7:0] = x.stream[q];
      if (q + 1 < x.nbytes) begin
        vif.fin_data[15:8] = x.stream[q+1];
        vif.fin_valid = 2'b11;
        bytes = 2;
      end
      else begin
        vif.fin_data[15:8] = 8'(rng.next());
        vif.fin_valid = 2'b01;
        bytes = 1;
      end
      source_pos[l] += bytes;
      if (edge_next >= window_start && edge_next < window_end)
        x.window_bytes += bytes;
      lines[l].remaining_pairs = (x.nbytes - source_pos[l] + 1) / 2;
      if (x.abandon_at >= 0 && source_pos[l] >= x.abandon_at) begin
        x.abandoned = 1;
        source_cur[l] = null;
        lines[l].remaining_pairs = 1 << 30;
      end
      else if (source_pos[l] >= x.nbytes) begin
        x.t_last = edge_next;
        end_events.push_back(x);
        source_cur[l] = null;
        lines[l].remaining_pairs = 1 << 30;
        if (x.hold_after)
          source_hold[l] = 1;
      end
    endfunction

    // Plan traffic: a line opens its next DTU no sooner than its listed start and one DTU_PERIOD
    // after its previous one. A bursting DTU takes the stream while it is open, the other lines
    // share it pair by pair in turn, and a line with a rate sends no faster than that rate
    // within its DTU. This is the cycle model's traffic, cycle for cycle.
    function longint plan_start_of(int l, int k, longint previous);
      longint start;
      start = k < plan_starts[l].size() ? plan_starts[l][k] : plan_first[l] + longint'(k) * plan_period[l];
      return start > previous + plan_period[l] ? start : previous + plan_period[l];
    endfunction

    function void plan_reset();
      for (int l = 0; l < 4; l++) begin
        plan_on[l] = 0;
        plan_first[l] = 0;
        plan_starts[l].delete();
        plan_bursts[l].delete();
        plan_rate[l] = 0.0;
        plan_rates[l].delete();
        plan_dtus_sent[l] = 0;
        plan_left[l] = 0;
        plan_sent[l] = 0;
        plan_bursting[l] = 0;
        plan_span[l] = 0;
      end
      plan_turn = 0;
      stream_mode = MODE_PLAN;
      pattern_origin = 1 << 40;
    endfunction

    function void plan_line(int l, int count, longint first, bit burst, real rate);
      plan_on[l] = 1;
      plan_period[l] = lines[l].period;
      plan_count[l] = count;
      plan_first[l] = first;
      plan_rate[l] = rate;
      plan_dtus_sent[l] = 0;
      plan_left[l] = 0;
      plan_next[l] = plan_start_of(l, 0, -plan_period[l]);
      for (int k = plan_bursts[l].size(); k < count; k++)
        plan_bursts[l].push_back(burst);
    endfunction

    function real dtu_rate(int l);
      if (plan_dtus_sent[l] >= 1 && plan_dtus_sent[l] <= plan_rates[l].size())
        return plan_rates[l][plan_dtus_sent[l] - 1];
      return plan_rate[l];
    endfunction

    function int plan_choice(longint cycle);
      int order[$];
      int ready[$];
      int bursting[$];
      int candidates[$];
      int chosen;
      if (cycle < 0)
        return -1;
      for (int l = 0; l < 4; l++)
        if (plan_on[l])
          order.push_back(l);
      foreach (order[i]) begin
        int l;
        l = order[i];
        if (plan_left[l] == 0) begin
          if (plan_dtus_sent[l] >= plan_count[l] || cycle < plan_next[l])
            continue;
        end
        else if (plan_span[l] > 0 && !plan_bursting[l]) begin
          longint pairs;
          pairs = (longint'(lines[l].d) * lines[l].n + 1) / 2;
          if (cycle - plan_opened[l] < longint'(plan_sent[l] / 2) * plan_span[l] / pairs)
            continue;
        end
        else if (dtu_rate(l) > 0.0 && !plan_bursting[l]) begin
          if (real'(plan_sent[l] + 2) > dtu_rate(l) * real'(cycle - plan_opened[l] + 1) + 1.0)
            continue;
        end
        ready.push_back(l);
      end
      if (ready.size() == 0)
        return -1;
      foreach (ready[i])
        if (plan_left[ready[i]] == 0)
          plan_bursting[ready[i]] = plan_bursts[ready[i]][plan_dtus_sent[ready[i]]];
      foreach (ready[i])
        if (plan_bursting[ready[i]])
          bursting.push_back(ready[i]);
      candidates = bursting.size() > 0 ? bursting : ready;
      chosen = -1;
      for (int offset = 0; offset < order.size() && chosen < 0; offset++)
        foreach (candidates[i])
          if (candidates[i] == order[(plan_turn + offset) % order.size()])
            chosen = candidates[i];
      foreach (order[i])
        if (order[i] == chosen)
          plan_turn = (i + 1) % order.size();
      if (plan_left[chosen] == 0) begin
        plan_left[chosen] = lines[chosen].d * lines[chosen].n;
        plan_opened[chosen] = cycle;
        plan_sent[chosen] = 0;
        plan_dtus_sent[chosen]++;
        if (plan_dtus_sent[chosen] < plan_count[chosen])
          plan_next[chosen] = plan_start_of(chosen, plan_dtus_sent[chosen], cycle);
      end
      plan_sent[chosen] += plan_left[chosen] >= 2 ? 2 : 1;
      plan_left[chosen] -= plan_left[chosen] >= 2 ? 2 : 1;
      return chosen;
    endfunction

    function void drive_step();
      longint edge_next;
      longint phase;
      int chosen;
      int l;
      int candidates[$];
      edge_next = edge_count + 1;
      vif.fin_valid = 0;
      vif.fin_start = 0;
      chosen = -1;
      if (raw_line.size() > 0) begin
        vif.fin_line = raw_line.pop_front();
        vif.fin_valid = raw_valid.pop_front();
        vif.fin_data = 16'(rng.next());
        return;
      end
      case (stream_mode)
        MODE_ROUND: begin
          for (int i = 1; i <= 4; i++) begin
            l = (round_pointer + i) % 4;
            if (can_send(l, edge_next)) begin
              chosen = l;
              round_pointer = l;
              break;
            end
          end
        end
        MODE_RANDOM: begin
          for (int i = 0; i < 4; i++)
            if (can_send(i, edge_next))
              candidates.push_back(i);
          if (candidates.size() > 0 && !rng.chance(idle_percent))
            chosen = candidates[rng.range(0, candidates.size() - 1)];
        end
        MODE_PLAN: begin
          chosen = plan_choice(edge_next - pattern_origin);
        end
        default: begin
          phase = (edge_next - pattern_origin) % pattern_period;
          if (edge_next >= pattern_origin &&
              ((phase + 1) * pattern_pairs) / pattern_period != (phase * pattern_pairs) / pattern_period) begin
            l = int'(pattern_count % 4);
            pattern_count++;
            if (can_send(l, edge_next))
              chosen = l;
          end
        end
      endcase
      if (chosen >= 0) begin
        send_pair(chosen, edge_next);
      end
      else if (filler_line >= 0 && edge_next <= filler_until) begin
        vif.fin_line = 2'(filler_line);
        vif.fin_valid = 2'b11;
        vif.fin_data = 16'(rng.next());
      end
    endfunction

    function void falling_edge();
      if (monitor_on && vif.rst_n)
        drive_step();
      else begin
        vif.fin_valid = 0;
        vif.fin_start = 0;
      end
      case (ready_mode)
        READY_ON: vif.m_axis_tready = 1;
        READY_RANDOM: vif.m_axis_tready = rng.chance(ready_percent);
        default: vif.m_axis_tready = 0;
      endcase
    endfunction

    // Egress checks
    // A packet starts when its first beat is presented. Its offer was made no earlier than its
    // earliest possible decision and than the offer of the line's previous packet, and an offer
    // still standing was made no later than its release in the model or the presentation of its
    // line's previous packet, since the egress takes an offer before it presents it. The egress
    // takes the oldest offer, so an offer surely older than this packet's must not still stand.
    // Decisions come early and unseen, so offers in the same cycle cannot be told apart.
    function void packet_start(int l);
      dtu_c x;
      dtu_c head;
      pkt_active = 1;
      pkt_line = l;
      pkt_pos = 0;
      pkt_bad = 0;
      pkt_dtu = null;
      pkt_beats = 0;
      if (lines[l].sendq.size() == 0 || lines[l].sendq[0].presented)
        void'(lines[l].decide_early());
      if (lines[l].sendq.size() == 0 || lines[l].sendq[0].presented)
        void'(lines[l].release_early(MARGIN));
      if (lines[l].sendq.size() == 0 || lines[l].sendq[0].presented) begin
        fail($sformatf("packet on line %0d with no DTU released", l));
        return;
      end
      x = lines[l].sendq[0];
      pkt_dtu = x;
      if (!x.rel_fuzzy && now_edge < x.decide_lo)
        fail($sformatf("%s starts at edge %0d, before its last codeword can be decoded at %0d", x.name(), now_edge,
                       x.decide_lo));
      x.offer_lo = x.rel_lo > lines[l].last_offer_lo ? x.rel_lo : lines[l].last_offer_lo;
      x.offer_hi = offer_bound(l, x);
      for (int m = 0; m < 4; m++) begin
        if (m == l || lines[m].sendq.size() == 0)
          continue;
        head = lines[m].sendq[0];
        if (head.presented)
          continue;
        head.offer_hi = offer_bound(m, head);
        if (head.offer_hi < x.offer_lo)
          fail($sformatf("%s (offered from %0d) sent before %s (offered by %0d)",
                         x.name(), x.offer_lo, head.name(), head.offer_hi));
      end
      lines[l].on_present(x);
    endfunction

    // latest edge at which a DTU of line l can have been offered
    function longint offer_bound(int l, dtu_c x);
      longint bound;
      bound = x.rel_hi;
      if (lines[l].last_present >= 0 && lines[l].last_present + OFFER_SLACK >= x.rel_lo &&
          lines[l].last_present + OFFER_SLACK > bound)
        bound = lines[l].last_present + OFFER_SLACK;
      return bound;
    endfunction

    function void egress_step();
      int count;
      bit contiguous;
      if (hold_valid) begin
        if (!vif.m_axis_tvalid)
          fail("m_axis_tvalid fell before its transfer");
        else if (vif.m_axis_tdata !== held_tdata || vif.m_axis_tkeep !== held_tkeep ||
                 vif.m_axis_tuser !== held_tuser || vif.m_axis_tlast !== held_tlast)
          fail("m_axis payload changed while m_axis_tready was low");
      end
      hold_valid = vif.m_axis_tvalid && !vif.m_axis_tready;
      held_tdata = vif.m_axis_tdata;
      held_tkeep = vif.m_axis_tkeep;
      held_tuser = vif.m_axis_tuser;
      held_tlast = vif.m_axis_tlast;
      if (vif.m_axis_tvalid === 1'b1 && !pkt_active)
        packet_start(int'(vif.m_axis_tuser));
      if (!(vif.m_axis_tvalid && vif.m_axis_tready))
        return;
      if (int'(vif.m_axis_tuser) != pkt_line)
        fail($sformatf("m_axis_tuser changed from %0d to %0d inside a packet", pkt_line, vif.m_axis_tuser));
      contiguous = (vif.m_axis_tkeep == 4'b0001 || vif.m_axis_tkeep == 4'b0011 ||
                    vif.m_axis_tkeep == 4'b0111 || vif.m_axis_tkeep == 4'b1111);
      if (!contiguous)
        fail($sformatf("m_axis_tkeep %b is not contiguous from bit 0", vif.m_axis_tkeep));
      count = vif.m_axis_tkeep[0] + vif.m_axis_tkeep[1] + vif.m_axis_tkeep[2] + vif.m_axis_tkeep[3];
      if (pkt_beats == 0)
        pkt_first_beat = now_edge;
      pkt_beats++;
      if (!vif.m_axis_tlast && vif.m_axis_tkeep != 4'b1111)
        fail($sformatf("m_axis_tkeep %b on a beat without tlast", vif.m_axis_tkeep));
      if (pkt_dtu != null) begin
        for (int i = 0; i < count; i++) begin
          if (pkt_pos >= pkt_dtu.paylen) begin
            if (!pkt_bad)
              fail($sformatf("%s: packet longer than its %0d bytes", pkt_dtu.name(), pkt_dtu.paylen));
            pkt_bad = 1;
          end
          else if (vif.m_axis_tdata[8*i +: 8] != pkt_dtu.out[pkt_pos]) begin
            if (!pkt_bad)
              fail($sformatf("%s: byte %0d is %02h, expected %02h", pkt_dtu.name(), pkt_pos,
                             vif.m_axis_tdata[8*i +: 8], pkt_dtu.out[pkt_pos]));
            pkt_bad = 1;
          end
          pkt_pos++;
        end
        pkt_dtu.sent_bytes = pkt_pos;
        if (vif.m_axis_tlast && pkt_pos < pkt_dtu.paylen)
          fail($sformatf("%s: tlast after %0d of %0d bytes", pkt_dtu.name(), pkt_pos, pkt_dtu.paylen));
      end
      if (vif.m_axis_tlast) begin
        if (pkt_dtu != null) begin
          lines[pkt_line].on_sent(pkt_dtu);
          delivered_bytes += pkt_dtu.window_bytes;
        end
        packets_seen++;
        packet_lines.push_back(pkt_line);
        packet_beats.push_back(pkt_beats);
        packet_spans.push_back(now_edge - pkt_first_beat + 1);
        pkt_active = 0;
      end
    endfunction

    // Acknowledgment checks
    function void ack_step();
      dtu_c x;
      bit want_good;
      bit want_sid_valid;
      int want_sid;
      bit sid_matters;
      int seen_sid;
      bit matched;
      for (int l = 0; l < 4; l++) begin
        seen_sid = int'(vif.ack_sid[12*l +: 12]);
        if (lines[l].ack_due.exists(now_edge)) begin
          x = lines[l].ack_due[now_edge];
          lines[l].on_ack(x, vif.ack_good[l], want_good, want_sid_valid, want_sid, sid_matters);
          matched = 0;
          if (!vif.ack_valid[l])
            fail($sformatf("%s: no acknowledgment at edge %0d (last byte at %0d, latency %0d)",
                           x.name(), now_edge, x.t_last, now_edge - x.t_last));
          else if (vif.ack_good[l] != want_good ||
                   (sid_matters && (vif.ack_sid_valid[l] != want_sid_valid || seen_sid != want_sid)))
            fail($sformatf("%s: acknowledged good %0d sid_valid %0d SID %0d, expected %0d %0d %0d%s",
                           x.name(), vif.ack_good[l], vif.ack_sid_valid[l], seen_sid, want_good,
                           want_sid_valid, want_sid,
                           x.all_ok ? "" : $sformatf(" (%0d codewords fail)", x.fail_count)));
          else
            matched = 1;
          x.ack_matched = matched;
          if (matched && !x.expect_late)
            accepted_bytes += x.window_bytes;
          acks_seen++;
        end
        else if (vif.ack_valid[l]) begin
          fail($sformatf("unexpected acknowledgment on line %0d (good %0d, SID %0d, valid %0d)",
                         l, vif.ack_good[l], seen_sid, vif.ack_sid_valid[l]));
        end
      end
    endfunction

    function void monitor_step();
      int egress_line;
      int beats_left;
      if (!vif.rst_n) begin
        core_reset_edges++;
        if (core_reset_edges >= 2) begin
          if (vif.m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid high while rst_n is low");
          if (vif.ack_valid !== 4'b0)
            fail("ack_valid high while rst_n is low");
        end
        pkt_active = 0;
        hold_valid = 0;
        return;
      end
      core_reset_edges = 0;

      while (start_events.size() > 0) begin
        dtu_c x;
        if (start_events[0].t_start > now_edge)
          break;
        x = start_events.pop_front();
        if (!lines[x.line].enabled)
          x.ignored = 1;
        else
          lines[x.line].on_start(x, x.t_start);
      end

      egress_line = pkt_active ? pkt_line : -1;
      beats_left = 1 << 20;
      if (pkt_active && pkt_dtu != null)
        beats_left = (pkt_dtu.paylen - pkt_pos) / 4;
      while (end_events.size() > 0) begin
        dtu_c x;
        if (end_events[0].t_last + 2 > now_edge)
          break;
        x = end_events.pop_front();
        if (!x.ignored)
          lines[x.line].on_end(x, egress_line, beats_left);
      end

      ack_step();
      egress_step();

      for (int l = 0; l < 4; l++)
        lines[l].tick();
    endfunction

    function void rising_edge();
      edge_count++;
      now_edge = edge_count;
      if (monitor_on)
        monitor_step();
      if (error_count >= error_limit) begin
        $display("BENCH FAIL after %0d errors in test %s", error_count, test_name);
        $finish;
      end
      if (edge_count > watchdog_edges) begin
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, edge_count);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    endfunction

    // APB master
    task apb_transfer(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strb,
                      input bit at_once, output bit [31:0] rdata, output bit slverr, output bit ended);
      int waited;
      rdata = 0;
      slverr = 0;
      ended = 0;
      if (!at_once)
        repeat (apb_gap) @(negedge vif.pclk);
      if (!vif.presetn)
        return;
      vif.paddr = 12'(addr);
      vif.pwrite = write;
      vif.pwdata = write ? data : rng.next();
      vif.pstrb = write ? strb : 4'b0;
      vif.pprot = 3'(rng.next());
      vif.psel = 1;
      vif.penable = 0;
      @(posedge vif.pclk);
      if (!vif.presetn)
        return;
      @(negedge vif.pclk);
      if (!vif.presetn)
        return;
      vif.penable = 1;
      waited = 0;
      forever begin
        @(posedge vif.pclk);
        if (!vif.presetn)
          return;
        if (vif.pready === 1'b1) begin
          rdata = vif.prdata;
          slverr = vif.pslverr;
          ended = 1;
          if ((write || slverr) && rdata != 0)
            fail($sformatf("%s of %03h ended with prdata %08h, pslverr %0d", write ? "write" : "read",
                           addr, rdata, slverr));
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to %03h got no pready in 400 cycles", addr));
          break;
        end
      end
      @(negedge vif.pclk);
      if (vif.presetn) begin
        vif.psel = 0;
        vif.penable = 0;
      end
      apb_accesses++;
    endtask

    // model effect of a write; returns the expected pslverr
    function bit model_write(int addr, bit [31:0] data, bit [3:0] strb);
      int word;
      int l;
      int offset;
      bit [31:0] old_value;
      bit [31:0] mask;
      bit [31:0] merged;
      bit [3:0] refused;
      bit [3:0] was_enabled;
      line_model_c m;
      word = addr & 12'hFFC;
      if (!is_mapped(word))
        return 1;
      if (word == A_LINE_EN) begin
        if (!strb[0])
          return 0;
        refused = 0;
        for (int i = 0; i < 4; i++)
          was_enabled[i] = lines[i].enabled;
        for (int i = 0; i < 4; i++) begin
          if (data[i] && !was_enabled[i]) begin
            if (!lines[i].config_valid()) begin
              refused[i] = 1;
            end
            else begin
              lines[i].on_enable();
            end
          end
          else if (!data[i] && was_enabled[i]) begin
            if (lines[i].open_handle != null)
              if (lines[i].open_handle.t_last < 0)
                lines[i].open_handle.ignored = 1;
            lines[i].on_disable();
          end
        end
        cfg_err = refused;
        return refused != 0;
      end
      if (word == A_FRAMING || word == A_CONTRACT) begin
        for (int i = 0; i < 4; i++)
          if (strb[i]) begin
            lines[i].count[word == A_FRAMING ? C_FRAMING : C_CONTRACT] = 0;
            lines[i].known[word == A_FRAMING ? C_FRAMING : C_CONTRACT] = 1;
          end
        return 0;
      end
      if (word < 12'h100)
        return 1;
      l = (word - 12'h100) >> 6;
      offset = word & 12'h3F;
      m = lines[l];
      if (offset >= R_GOOD) begin
        if (offset == R_CW) begin
          if (strb[1:0] != 0) begin
            m.count[C_FIXED] = 0;
            m.known[C_FIXED] = 1;
          end
          if (strb[3:2] != 0) begin
            m.count[C_FAIL] = 0;
            m.known[C_FAIL] = 1;
          end
        end
        else if (strb[1:0] != 0) begin
          m.count[(offset - R_GOOD) / 4] = 0;
          m.known[(offset - R_GOOD) / 4] = 1;
        end
        return 0;
      end
      if (offset >= R_EXP_SID)
        return 1;
      if (m.enabled || m.busy())
        return 1;
      expect_reg(word, 0, old_value, mask);
      merged = old_value;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          merged[8*b +: 8] = data[8*b +: 8];
      case (offset)
        R_CODE: begin
          m.n = merged[7:0];
          m.r = merged[12:8];
          m.d = merged[20:16];
        end
        R_PERIOD: m.period = merged[15:0];
        R_DINT: m.dint_delay = merged[15:0];
        R_START: m.start_sid = merged[11:0];
        R_BUF: m.wait_room = merged[2:0];
        default: m.giveup = merged[23:0];
      endcase
      return 0;
    endfunction

    task reg_write(int addr, bit [31:0] data, bit [3:0] strb = 4'hF);
      bit want_err;
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      want_err = model_write(addr, data, strb);
      apb_transfer(1, addr, data, strb, 0, rdata, slverr, ended);
      if (ended && slverr != want_err)
        fail($sformatf("write %08h to %03h: pslverr %0d, expected %0d", data, addr, slverr, want_err));
    endtask

    task reg_check(int addr, bit check_busy = 1);
      bit [31:0] want;
      bit [31:0] mask;
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      expect_reg(addr, check_busy, want, mask);
      apb_transfer(0, addr, 0, 0, 0, rdata, slverr, ended);
      if (!ended)
        return;
      if (slverr != !is_mapped(addr))
        fail($sformatf("read of %03h: pslverr %0d, expected %0d", addr, slverr, !is_mapped(addr)));
      else if ((rdata & mask) != (want & mask))
        fail($sformatf("read of %03h: %08h, expected %08h (mask %08h)", addr, rdata, want, mask));
    endtask

    task reg_read(int addr, output bit [31:0] value);
      bit slverr;
      bit ended;
      apb_transfer(0, addr, 0, 0, 0, value, slverr, ended);
      if (ended && slverr)
        fail($sformatf("read of %03h: unexpected pslverr", addr));
    endtask

    task check_all_regs(bit check_busy = 1);
      for (int a = 0; a <= A_CONTRACT; a += 4)
        reg_check(a, check_busy);
      for (int a = 12'h100; a < 12'h200; a += 4)
        reg_check(a, check_busy);
    endtask

    task check_line_regs(int l);
      for (int offset = 0; offset < 12'h40; offset += 4)
        reg_check(12'h100 + 12'h40 * l + offset, 0);
    endtask

    function int line_reg(int l, int offset);
      return 12'h100 + 12'h40 * l + offset;
    endfunction

    task configure_line(int l, int n, int r, int d, int period, int dint, int start_sid, int wait_room,
                        int giveup);
      reg_write(line_reg(l, R_CODE), {11'b0, 5'(d), 3'b0, 5'(r), 8'(n)});
      reg_write(line_reg(l, R_PERIOD), period);
      reg_write(line_reg(l, R_DINT), dint);
      reg_write(line_reg(l, R_START), start_sid);
      reg_write(line_reg(l, R_BUF), wait_room);
      reg_write(line_reg(l, R_GIVEUP), giveup);
    endtask

    task set_enables(bit [3:0] mask);
      reg_write(A_LINE_EN, {28'b0, mask});
    endtask

    // Traffic
    function dtu_c new_dtu(int l, int sid);
      dtu_c x;
      x = new(l, sid, lines[l].d, lines[l].n, lines[l].r, serial, rng);
      serial++;
      return x;
    endfunction

    function dtu_c clean_dtu(int l, int sid);
      dtu_c x;
      x = new_dtu(l, sid);
      x.finish();
      return x;
    endfunction

    // up to t errors in a few codewords
    function dtu_c sporadic_dtu(int l, int sid, int codewords);
      dtu_c x;
      int c;
      int room;
      x = new_dtu(l, sid);
      for (int i = 0; i < codewords; i++) begin
        c = rng.range(0, x.d - 1);
        room = x.r / 2 - x.errors[c];
        if (room > 0)
          x.add_errors(c, rng.range(1, room), rng);
      end
      x.finish();
      if (!x.all_ok)
        fail($sformatf("%s: up to t errors did not decode in the reference", x.name()));
      return x;
    endfunction

    // more than t errors in codeword c, so that it fails
    function dtu_c failing_dtu(int l, int sid, int c);
      dtu_c x;
      for (int attempt = 0; attempt < 50; attempt++) begin
        x = new_dtu(l, sid);
        if (attempt % 2 == 0)
          x.add_errors(c, rng.range(x.r / 2 + 1, x.r / 2 + 3), rng);
        else
          x.add_equal_errors(c, x.r / 2 + 1, rng);
        x.finish();
        if (!x.cw_ok[c])
          return x;
      end
      fail("could not build a failing codeword");
      return x;
    endfunction

    task send(dtu_c x);
      source_q[x.line].push_back(x);
    endtask

    function bit sources_empty();
      for (int l = 0; l < 4; l++)
        if (source_q[l].size() > 0 || (source_cur[l] != null && !source_hold[l]))
          return 0;
      return raw_line.size() == 0;
    endfunction

    function bit model_quiet();
      for (int l = 0; l < 4; l++)
        if (lines[l].pend.size() > 0 || lines[l].sendq.size() > 0)
          return 0;
      return end_events.size() == 0 && start_events.size() == 0 && !pkt_active;
    endfunction

    task wait_edges(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_drained(int limit = 40000);
      longint deadline;
      deadline = edge_count + limit;
      while (!sources_empty() && edge_count < deadline)
        @(posedge vif.clk);
      while (!model_quiet() && edge_count < deadline)
        @(posedge vif.clk);
      if (edge_count >= deadline) begin
        for (int l = 0; l < 4; l++) begin
          if (source_q[l].size() > 0 || source_cur[l] != null)
            fail($sformatf("line %0d: traffic still queued after %0d cycles", l, limit));
          if (lines[l].sendq.size() > 0)
            fail($sformatf("%s and %0d more: released, never sent", lines[l].sendq[0].name(),
                           lines[l].sendq.size() - 1));
          if (lines[l].pend.size() > 0)
            fail($sformatf("%s and %0d more: never acknowledged", lines[l].pend[0].name(),
                           lines[l].pend.size() - 1));
          lines[l].sendq.delete();
          lines[l].users.delete();
          lines[l].waiting.delete();
          lines[l].pend.delete();
          lines[l].ack_due.delete();
          source_q[l].delete();
          source_cur[l] = null;
        end
        pkt_active = 0;
      end
      wait_edges(20);
    endtask

    // disabled lines in mask must report idle
    // A late DTU's last reports keep its line busy for a time that the bench only bounds, so the
    // poll waits longer while one may still come, and an idle line has them all.
    task wait_idle(bit [3:0] mask);
      bit [31:0] status;
      bit unsure;
      int tries;
      wait_drained();
      tries = 0;
      do begin
        reg_read(A_STATUS, status);
        tries++;
        unsure = 0;
        for (int l = 0; l < 4; l++)
          if (mask[l] && status[l] && lines[l].busy_unsure())
            unsure = 1;
      end while ((status[3:0] & mask) != 0 && (tries < 60 || (unsure && tries < 600)));
      if ((status[3:0] & mask) != 0)
        fail($sformatf("STATUS %08h: lines %b still busy", status, status[3:0] & mask));
      for (int l = 0; l < 4; l++) begin
        if (mask[l] && !status[l] && lines[l].busy_unsure())
          lines[l].owed_hi = now_edge;
        if (mask[l] && lines[l].busy())
          fail($sformatf("model of line %0d still busy", l));
      end
    endtask

    task check_counters(bit [3:0] mask);
      for (int l = 0; l < 4; l++)
        if (mask[l])
          for (int offset = R_EXP_SID; offset <= R_CW; offset += 4)
            reg_check(line_reg(l, offset), 0);
      reg_check(A_FRAMING, 0);
      reg_check(A_CONTRACT, 0);
      reg_check(A_STATUS, 1);
    endtask

    task clear_counters();
      for (int l = 0; l < 4; l++)
        for (int offset = R_GOOD; offset <= R_CW; offset += 4)
          reg_write(line_reg(l, offset), 32'hFFFF_FFFF);
      reg_write(A_FRAMING, 0);
      reg_write(A_CONTRACT, 0);
      forget_counts();
    endtask

    task expect_zero(int l, int which, string what);
      if (lines[l].count[which] != 0)
        fail($sformatf("line %0d: model counts %0d %s DTUs", l, lines[l].count[which], what));
    endtask

    // Resets
    task core_reset(int cycles);
      @(negedge vif.clk);
      vif.rst_n = 0;
      for (int l = 0; l < 4; l++) begin
        source_q[l].delete();
        source_cur[l] = null;
        source_hold[l] = 0;
        inflight[l].delete();
      end
      start_events.delete();
      end_events.delete();
      raw_line.delete();
      raw_valid.delete();
      model_reset(dint_reset);
      forget_counts();
      repeat (cycles) @(negedge vif.clk);
      vif.rst_n = 1;
    endtask

    task apb_reset(int cycles);
      @(negedge vif.pclk);
      vif.presetn = 0;
      vif.psel = 0;
      vif.penable = 0;
      repeat (cycles) @(negedge vif.pclk);
      vif.presetn = 1;
    endtask

    // accesses may be refused while either side leaves reset
    task wait_apb_ready();
      bit [31:0] value;
      bit slverr;
      bit ended;
      for (int i = 0; i < 40; i++) begin
        apb_transfer(0, A_ID, 0, 0, 0, value, slverr, ended);
        if (ended && !slverr) begin
          if (value != ID_VALUE)
            fail($sformatf("ID reads %08h", value));
          return;
        end
      end
      fail("APB accesses still refused 40 attempts after reset");
    endtask

    task start_up();
      bit [31:0] value;
      vif.rst_n = 0;
      vif.presetn = 0;
      wait_edges(12);
      @(negedge vif.pclk);
      vif.presetn = 1;
      @(negedge vif.clk);
      vif.rst_n = 1;
      model_reset(DINT_DELAY_RESET);
      monitor_on = 1;
      wait_edges(8);
      wait_apb_ready();
      check_all_regs();
    endtask

    task finish_run();
      for (int l = 0; l < 4; l++) begin
        if (source_q[l].size() > 0)
          fail($sformatf("line %0d: %0d DTUs never sent", l, source_q[l].size()));
        if (lines[l].sendq.size() > 0)
          fail($sformatf("line %0d: %0d released DTUs never left", l, lines[l].sendq.size()));
        if (lines[l].pend.size() > 0)
          fail($sformatf("line %0d: %0d DTUs never acknowledged", l, lines[l].pend.size()));
      end
      $display("summary: test %s, %0d cycles, %0d acknowledgments, %0d packets, %0d notes, %0d unordered events",
               test_name, edge_count, acks_seen, packets_seen, note_count, ambiguous_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", error_count);
      $finish;
    endtask

    // Workload: four lines at 400 Mb/s, one pair slot pattern repeating every DTU period
    task test_workload();
      real window_us;
      real coded_mbps;
      real delivered_mbps;
      watchdog_edges = 60000;
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, 16, 16, WORKLOAD_PERIOD, workload_dint, 0, 0, 0);
      set_enables(4'hF);
      pattern_origin = edge_count + 16;
      pattern_count = 0;
      pattern_period = WORKLOAD_PERIOD;
      pattern_pairs = WORKLOAD_PAIRS;
      stream_mode = MODE_PATTERN;
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      for (int l = 0; l < 4; l++) begin
        source_next[l] = pattern_origin + 1000 * l;
        source_spacing[l] = WORKLOAD_PERIOD;
        for (int k = 0; k < 3; k++)
          send(sporadic_dtu(l, k, rng.range(2, 5)));
      end
      window_start = pattern_origin + 3000;
      window_end = window_start + 2 * WORKLOAD_PERIOD;
      wait_drained();
      for (int l = 0; l < 4; l++) begin
        expect_zero(l, C_LATE, "late");
        expect_zero(l, C_OVERRUN, "overrun");
        expect_zero(l, C_NOROOM, "refused");
      end
      check_counters(4'hF);
      window_us = real'(window_end - window_start) * period_ns / 1000.0;
      coded_mbps = real'(accepted_bytes) * 8.0 / window_us;
      delivered_mbps = real'(delivered_bytes) * 8.0 / window_us;
      $display("FIGURE coded_mbps %0.1f", coded_mbps);
      $display("FIGURE delivered_mbps %0.1f", delivered_mbps);
      $display("workload: DINT_DELAY %0d, %0d of %0d window bytes decoded in time, %0d delivered",
               workload_dint, accepted_bytes, 4 * 2 * 4080, delivered_bytes);
      if (delivered_mbps < TARGET_MBPS)
        fail($sformatf("%0.1f Mb/s delivered on m_axis, below %0.0f", delivered_mbps, TARGET_MBPS));
      // Then the pool with four lines held to exactly 400 Mb/s (also +test=poolexact)
      set_enables(4'h0);
      wait_idle(4'hF);
      watchdog_edges = 1100000;
      ready_mode = READY_ON;
      exact_points(-1);
    endtask

    // One line at the full pair rate, DTUs as close as the tag limit allows
    task full_rate_phase(int d, int n, int r, int dint, int count);
      int spacing;
      int pairs;
      clear_counters();
      pairs = (d * n + 1) / 2;
      spacing = (dint + 2 * n + 40) / TAGS + 1;
      if (spacing < pairs)
        spacing = pairs;
      configure_line(0, n, r, d, spacing, dint, 0, 0, 0);
      set_enables(4'b0001);
      stream_mode = MODE_ROUND;
      source_spacing[0] = spacing;
      source_next[0] = edge_count + 4;
      for (int k = 0; k < count; k++)
        send(sporadic_dtu(0, k, rng.range(0, d)));
      wait_drained();
      set_enables(4'b0000);
      wait_idle(4'b0001);
      expect_zero(0, C_OVERRUN, "overrun");
      expect_zero(0, C_LATE, "late");
      expect_zero(0, C_NOROOM, "refused");
      check_counters(4'b0001);
    endtask

    task test_full_rate();
      dtu_c x;
      watchdog_edges = 120000;
      ready_mode = READY_ON;
      tag_guard = 0;
      full_rate_phase(16, 255, 16, 3000, 4);
      full_rate_phase(15, 255, 14, 3000, 3);
      full_rate_phase(3, 255, 16, 1200, 5);
      full_rate_phase(1, 255, 16, 500, 6);
      full_rate_phase(1, 33, 4, 300, 6);
      full_rate_phase(2, 32, 2, 200, 8);
      full_rate_phase(16, 255, 2, 3000, 2);
      // A one-byte last word with check bytes only, and the lanes at exactly the pair rate
      full_rate_phase(16, 253, 16, 3000, 5);

      // A DINT_DELAY of 0 leaves no time to decode, so the DTU is late
      configure_line(0, 255, 16, 16, 2040, 0, 7, 0, 0);
      set_enables(4'b0001);
      x = clean_dtu(0, 7);
      x.expect_late = 1;
      send(x);
      wait_drained();
      wait_edges(4000);
      set_enables(4'b0000);
      wait_idle(4'b0001);
      if (lines[0].count[C_LATE] != 1)
        fail("the late DTU was not counted by the model");
      check_counters(4'b0001);
      egress_phase();
    endtask

    // Four lines ending DTUs together, then line 0 alone at the full pair rate
    task aligned_phase(int d, int n, int r, int dint, int period, int rounds, int bursts);
      clear_counters();
      for (int l = 0; l < 4; l++)
        configure_line(l, n, r, d, period, dint, 0, 0, 0);
      set_enables(4'hF);
      stream_mode = MODE_ROUND;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = period;
        source_next[l] = edge_count + 4;
        for (int k = 0; k < rounds + (l == 0 ? bursts : 0); k++)
          send(sporadic_dtu(l, k, rng.range(0, 4)));
      end
      wait_drained((rounds + bursts) * period + dint + 2 * n + 20000);
      set_enables(4'h0);
      wait_idle(4'hF);
      for (int l = 0; l < 4; l++) begin
        expect_zero(l, C_OVERRUN, "overrun");
        expect_zero(l, C_LATE, "late");
      end
      check_counters(4'hF);
    endtask

    // DTU_PERIOD of a line at 400 Mb/s, rounded up so that four lines stay within 1.6 Gb/s
    function int line_period(int d, int n);
      return (d * n * 211968 + 99999) / 100000;
    endfunction

    // four lines of one configuration
    function int uniform_dint(int d, int n, int r, int period, bit steady);
      int depth[4];
      int length[4];
      int check[4];
      int spacing[4];
      for (int l = 0; l < 4; l++) begin
        depth[l] = d;
        length[l] = n;
        check[l] = r;
        spacing[l] = period;
      end
      return safe_dint_delay(depth, length, check, spacing, 0, steady);
    endfunction

    // Four lines at 400 Mb/s with one codeword per DTU, so that both lanes share the load. At the
    // steady-traffic DINT_DELAY of 2,384 six DTUs of a line await acknowledgment, more than four tags hold.
    task single_codeword_phase(int count);
      int period;
      int dint;
      clear_counters();
      period = line_period(1, 255);
      dint = uniform_dint(1, 255, 16, period, 1);
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, 16, 1, period, dint, 100 * l, 0, 0);
      set_enables(4'hF);
      pattern_origin = edge_count + 16;
      pattern_count = 0;
      pattern_period = period;
      pattern_pairs = 4 * 128;
      stream_mode = MODE_PATTERN;
      for (int l = 0; l < 4; l++) begin
        source_next[l] = pattern_origin + period / 4 * l;
        source_spacing[l] = period;
        for (int k = 0; k < count; k++)
          send(sporadic_dtu(l, 100 * l + k, 1));
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      for (int l = 0; l < 4; l++) begin
        expect_zero(l, C_OVERRUN, "overrun");
        expect_zero(l, C_LATE, "late");
        expect_zero(l, C_NOROOM, "refused");
        expect_zero(l, C_CONTRACT, "discarded");
      end
      expect_clean("four lines, D = 1 at 400 Mb/s", 4'hF);
      check_counters(4'hF);
    endtask

    // In-order DTUs queue behind a busy offer without taking waiting room. Line 0 sends D = 1 DTUs at
    // 400 Mb/s beside three lines whose D = 16 DTUs at 400 Mb/s end together, with WAIT 0 on every
    // line and the sink always ready. The egress then sends three packets of 3,824 bytes back to
    // back, about 2,900 cycles, while line 0 decides a DTU every 541 cycles, so line 0's next DTUs
    // queue behind its offer, and none may be refused. The other lines run at their steady-traffic
    // DINT_DELAY. Each line sends three periods of DTUs, because the three large packets meet
    // line 0's offer in only some of them.
    task queue_offer_phase(int dint);
      dtu_c sent[$];
      int queued;
      real rate;
      plan_reset();
      clear_counters();
      rate = 400.0e6 / 8.0 / 105.984e6;
      configure_line(0, 255, 16, 1, line_period(1, 255), dint, 0, 0, 0);
      for (int l = 1; l < 4; l++)
        configure_line(l, 255, 16, 16, line_period(16, 255), 0, 0, 0, 0);
      for (int l = 1; l < 4; l++)
        reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 1));
      for (int k = 0; k < 48; k++) begin
        sent.push_back(sporadic_dtu(0, k, 1));
        send(sent[k]);
      end
      plan_line(0, 48, 0, 0, rate);
      for (int l = 1; l < 4; l++) begin
        for (int k = 0; k < 3; k++)
          send(sporadic_dtu(l, k, 2));
        plan_line(l, 3, 0, 0, rate);
      end
      plan_go("D = 1 beside three D = 16 lines, WAIT 0", 4'hF, 60000);

      // A DTU acknowledged before its predecessor's first beat was surely decided while the
      // predecessor still held the offer, so it queued.
      queued = 0;
      for (int k = 1; k < sent.size(); k++)
        if (sent[k].ack_edge < sent[k - 1].present_edge)
          queued++;
      $display("D = 1 beside three D = 16 lines: %0d of line 0's DTUs surely queued behind its offer", queued);
      if (queued == 0)
        fail("no DTU of line 0 surely queued behind its offer, so the phase shows nothing");
    endtask

    // Rule 1's case from the cycle model: lines 1 to 3 each send one D = 16 block, sharing the stream
    // pair by pair, and line 0 then sends twelve D = 3 DTUs at the full pair rate, one every 409
    // cycles, while the lanes still decode the three blocks. Line 0's blocks are read out at once, so
    // unless the lanes keep taking line 0 first as the read-out's most urgent line after its block has
    // been read, its rings drain at a quarter rate and its next block overruns the unread units.
    // Lines 1 to 3 send one DTU each and take the largest DTU_PERIOD the register holds, since the
    // model's 1,000,000 does not fit, so by their periods the four rates add up to 1.74 Gb/s. With
    // line 0 at 450 cycles, within 1.6 Gb/s, the first form of rule 1 no longer overruns here.
    task held_blocks_phase(int blocks_dint, int held_dint);
      plan_reset();
      clear_counters();
      configure_line(0, 255, 16, 3, 409, held_dint, 0, 0, 0);
      for (int l = 1; l < 4; l++)
        configure_line(l, 255, 16, 16, 65535, blocks_dint, 0, 0, 0);
      for (int k = 0; k < 12; k++)
        send(full_error_dtu(0, k));
      plan_line(0, 12, 3 * 2040 + 1, 1, 0.0);
      for (int l = 1; l < 4; l++) begin
        send(full_error_dtu(l, 0));
        plan_line(l, 1, 0, 0, 0.0);
      end
      plan_go("D = 3 at the pair rate beside three held blocks", 4'hF, 40000);
    endtask

    // +queue_dint=V runs only the queued-offer phase with line 0 at V, and +blocks_dint=V only the
    // held-blocks phase with lines 1 to 3 at V, which is how QUEUE_DINT and BLOCKS_DINT are measured.
    // +held_dint=V sets line 0's DINT_DELAY in that phase.
    task test_four_lines();
      int queue_dint;
      int blocks_dint;
      int held_dint;
      watchdog_edges = 1700000;
      ready_mode = READY_ON;
      tag_guard = 0;
      if ($value$plusargs("queue_dint=%d", queue_dint)) begin
        queue_offer_phase(queue_dint);
        return;
      end
      held_dint = HELD_LINE_DINT;
      void'($value$plusargs("held_dint=%d", held_dint));
      if ($value$plusargs("blocks_dint=%d", blocks_dint)) begin
        held_blocks_phase(blocks_dint, held_dint);
        return;
      end

      // Four lines end D = 16 DTUs together and line 0 then takes the stream at the full pair rate,
      // at the DINT_DELAY that is safe for any legal traffic (rule 5's phase). The steady sweep at the
      // end has four lines end DTUs together at every D.
      rule_queue_phase();
      // With N = 32 a full ring of 64 words holds eight codewords of a line, so each lane keeps a
      // line's eight codeword descriptors at once.
      aligned_phase(16, 32, 4, 5000, 1400, 3, 0);
      single_codeword_phase(12);
      queue_offer_phase(QUEUE_DINT);
      steady_sweep();
      pool_points();
    endtask

    // The held-blocks phase alone. Line 0's last DTU is late on the RTL, so this run is kept out of
    // the sign-off runs.
    task test_held_blocks();
      watchdog_edges = 400000;
      ready_mode = READY_ON;
      tag_guard = 0;
      held_blocks_phase(BLOCKS_DINT, HELD_LINE_DINT);
    endtask

    // Every R from 2 to 16 with 0 to t errors, more than t, and failed headers
    task codes_round(int r_values[4], int n_values[4], int start_base);
      int d;
      int t;
      int sid;
      int need;
      dtu_c x;
      int counts[$];
      for (int l = 0; l < 4; l++) begin
        t = r_values[l] / 2;
        d = 1000 / n_values[l];
        if (d > t + 2)
          d = t + 2;
        if (d < 1)
          d = 1;
        configure_line(l, n_values[l], r_values[l], d, 64, 3000, start_base + 97 * l, 3, 0);
      end
      set_enables(4'hF);
      stream_mode = MODE_RANDOM;
      idle_percent = 12;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = (3000 + 2 * n_values[l] + 40) / 4 + 8;
        source_next[l] = edge_count + 4;
        sid = start_base + 97 * l;
        t = lines[l].r / 2;
        d = lines[l].d;

        // every count from 0 to t, in order over the codewords
        counts.delete();
        for (int e = 0; e <= t; e++)
          counts.push_back(e);
        while (counts.size() > 0) begin
          x = new_dtu(l, sid);
          for (int c = 0; c < d && counts.size() > 0; c++)
            x.add_errors(c, counts.pop_front(), rng);
          x.finish();
          send(x);
          sid++;
        end

        // random patterns, header bytes included
        for (int k = 0; k < 2; k++) begin
          x = new_dtu(l, sid);
          void'(x.add_error_at(0, 0, rng));
          if (t > 1)
            void'(x.add_error_at(0, 1, rng));
          for (int c = 1; c < d; c++)
            x.add_errors(c, rng.range(0, t), rng);
          x.finish();
          send(x);
          sid++;
        end

        // more than t errors, then the retransmission
        x = new_dtu(l, sid);
        x.add_errors(d - 1, rng.range(t + 1, r_values[l]), rng);
        x.finish();
        send(x);
        send(clean_dtu(l, sid));
        sid++;

        // failed header, then the retransmission
        send(failing_dtu(l, sid, 0));
        send(clean_dtu(l, sid));
        sid++;
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      check_counters(4'hF);
    endtask

    task test_codes();
      watchdog_edges = 120000;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      codes_round('{2, 3, 4, 5}, '{255, 33, 101, 64}, 0);
      codes_round('{6, 7, 8, 9}, '{200, 47, 128, 99}, 1000);
      codes_round('{10, 11, 12, 13}, '{255, 61, 150, 77}, 2000);
      codes_round('{14, 15, 16, 16}, '{35, 255, 64, 91}, 4090);
    endtask

    // Retransmission, duplicates, give-up, a full pool and a stalled egress
    function void send_spaced(int l, dtu_c x, int gap_before = 0);
      x.gap_before = gap_before;
      source_q[l].push_back(x);
    endfunction

    task test_tracker();
      dtu_c waiter;
      watchdog_edges = 500000;
      ready_mode = READY_ON;
      configure_line(0, 64, 8, 2, 64, 400, 0, 3, 0);
      configure_line(1, 64, 8, 2, 64, 400, 0, 7, 2500);
      configure_line(2, 64, 8, 2, 64, 400, 0, 2, 0);
      configure_line(3, 64, 8, 2, 64, 400, 0, 0, 0);
      set_enables(4'hF);
      stream_mode = MODE_ROUND;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = 1000;
        source_next[l] = edge_count + 4;
      end

      // gap, duplicates of a waiting and of a delivered DTU, failed headers
      send_spaced(0, clean_dtu(0, 0));
      send_spaced(0, failing_dtu(0, 1, 1));
      send_spaced(0, sporadic_dtu(0, 2, 1));
      send_spaced(0, clean_dtu(0, 3));
      send_spaced(0, clean_dtu(0, 2));
      send_spaced(0, clean_dtu(0, 0));
      send_spaced(0, clean_dtu(0, 1));
      send_spaced(0, clean_dtu(0, 4));
      send_spaced(0, failing_dtu(0, 5, 0));
      send_spaced(0, failing_dtu(0, 6, 0));
      send_spaced(0, clean_dtu(0, 5));
      send_spaced(0, clean_dtu(0, 6));
      send_spaced(0, clean_dtu(0, 7));

      // WAIT 3: a dropped duplicate does not wait, so three wait and the fourth is refused
      send_spaced(0, failing_dtu(0, 8, 1));
      send_spaced(0, clean_dtu(0, 9));
      send_spaced(0, clean_dtu(0, 10));
      send_spaced(0, clean_dtu(0, 10));
      send_spaced(0, clean_dtu(0, 11));
      send_spaced(0, clean_dtu(0, 12));
      send_spaced(0, clean_dtu(0, 8));
      send_spaced(0, clean_dtu(0, 12));

      // give-up after 2500 cycles, then the late retransmission is a duplicate
      waiter = clean_dtu(1, 2);
      send_spaced(1, clean_dtu(1, 0));
      send_spaced(1, failing_dtu(1, 1, 1));
      send_spaced(1, waiter);
      send_spaced(1, clean_dtu(1, 3));
      send_spaced(1, clean_dtu(1, 1), 2000);
      send_spaced(1, clean_dtu(1, 4));

      // WAIT 2: two DTUs wait, the next ones find no room
      send_spaced(2, failing_dtu(2, 0, 1));
      send_spaced(2, clean_dtu(2, 1));
      send_spaced(2, clean_dtu(2, 2));
      send_spaced(2, clean_dtu(2, 3));
      send_spaced(2, clean_dtu(2, 4));
      send_spaced(2, clean_dtu(2, 0));
      send_spaced(2, clean_dtu(2, 3));
      send_spaced(2, clean_dtu(2, 4));

      // The expected SID moves when the gap has been waited for, not before. The block starts the
      // wait at its decision, which the bench only bounds: from the earliest decode to the freeze.
      while (waiter.decide_lo < 0)
        @(posedge vif.clk);
      while (edge_count < waiter.decide_lo + 2500 - 60)
        @(posedge vif.clk);
      reg_check(line_reg(1, R_EXP_SID), 0);
      while (edge_count < waiter.ack_edge + 2500 + 40)
        @(posedge vif.clk);
      reg_check(line_reg(1, R_EXP_SID), 0);
      wait_drained();
      if (lines[1].count[C_LOST] != 1)
        fail("model: the give-up on line 1 did not happen");
      if (lines[2].count[C_NOROOM] != 2)
        fail("model: line 2 did not refuse two DTUs");
      if (lines[0].count[C_NOROOM] != 1 || lines[0].exp_sid != 13)
        fail("model: line 0 did not fill its waiting room as planned");
      check_counters(4'hF);

      // a disable with DTUs waiting releases them once the last one is acknowledged
      send_spaced(2, failing_dtu(2, 5, 1));
      send_spaced(2, clean_dtu(2, 6));
      waiter = clean_dtu(2, 7);
      waiter.hold_after = 1;
      send_spaced(2, waiter);
      while (waiter.t_last < 0)
        @(posedge vif.clk);
      set_enables(4'b1011);
      wait_drained();
      wait_idle(4'b0100);
      if (lines[2].count[C_LOST] != 1)
        fail("model: the disable did not give up the gap on line 2");
      source_hold[2] = 0;
      check_counters(4'hF);

      // Egress held: each line's next DTU takes its offer and the later ones queue behind it in
      // order, so line 3 refuses none although it has no waiting room.
      ready_mode = READY_OFF;
      send_spaced(3, clean_dtu(3, 0));
      send_spaced(3, clean_dtu(3, 1));
      send_spaced(3, clean_dtu(3, 2));
      send_spaced(3, clean_dtu(3, 3));
      send_spaced(0, clean_dtu(0, 13), 300);
      send_spaced(0, clean_dtu(0, 14));
      while (!sources_empty())
        @(posedge vif.clk);
      wait_edges(3000);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      wait_drained();
      if (lines[3].count[C_NOROOM] != 0 || lines[0].count[C_NOROOM] != 1)
        fail($sformatf("line 3 refused %0d DTUs and line 0 %0d in all with the egress stopped, expected 0 and 1",
                       lines[3].count[C_NOROOM], lines[0].count[C_NOROOM]));

      // With no waiting room, as at the standard configuration, a good DTU ahead of a gap is refused
      // and comes again after the gap.
      send_spaced(3, failing_dtu(3, 4, 1));
      send_spaced(3, clean_dtu(3, 5));
      send_spaced(3, clean_dtu(3, 4));
      send_spaced(3, clean_dtu(3, 5));
      wait_drained();
      if (lines[3].count[C_NOROOM] != 1)
        fail("model: line 3 did not refuse SID 5 without waiting room");
      set_enables(4'h0);
      wait_idle(4'hF);
      check_all_regs();

      // Egress held on a line of 15-page DTUs. One presented, one in the offer and two queued hold
      // 60 of the 64 pages, so the fifth finds no page. DTUs are spaced beyond their acknowledgment,
      // so that each is decided before the next one ends.
      clear_counters();
      configure_line(3, 255, 16, 16, 2040, 2000, 50, 0, 0);
      set_enables(4'b1000);
      ready_mode = READY_OFF;
      source_spacing[3] = 2700;
      source_next[3] = edge_count + 4;
      for (int k = 0; k < 5; k++)
        send_spaced(3, clean_dtu(3, 50 + k));
      while (!sources_empty())
        @(posedge vif.clk);
      wait_edges(3000);
      ready_mode = READY_ON;
      wait_drained();
      if (lines[3].count[C_NOROOM] != 1)
        fail($sformatf("line 3 refused %0d DTUs for pool pages with the egress stopped, not 1",
                       lines[3].count[C_NOROOM]));
      send_spaced(3, clean_dtu(3, 54));
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      check_counters(4'b1000);

      // A good DTU in order leaves once decoded, long before its acknowledgment: its first beat
      // comes within the time that the smallest safe DINT_DELAY allows for decoding.
      early_release_phase();
      giveup_search_phase();
      reenable_release_phase();

      // Capacity rule with the steady need S of four lines at 400 Mb/s: at D = 8, R = 16 (8 pages,
      // S = 36) line 0 may hold three DTUs behind a gap. The standard D = 16 leaves none (WAIT 0), which
      // line 3 above and the four-lines run's steady sweep cover.
      ready_mode = READY_ON;
      capacity_phase(4'hF, 8, 16, 3);
      reuse_phase();
    endtask

    task wait_sent(dtu_c x, int limit);
      longint deadline;
      deadline = edge_count + limit;
      while (x.free_edge < 0 && edge_count < deadline)
        @(posedge vif.clk);
      if (x.free_edge < 0)
        fail($sformatf("%s not delivered within %0d cycles", x.name(), limit));
    endtask

    // A DTU that starts waiting or queues while the give-up search runs stops the search, which then
    // starts again from E. Line 1 loses a SID while one about 2,000 SIDs ahead waits, so the search
    // runs about 2,000 cycles, one SID per cycle. The retransmission that comes during it is decided
    // from 64 to 568 cycles after its last byte, which the phase places 300 cycles after the latest
    // start of the search and at least 600 before its end. A DTU starts 31 cycles before its last byte.
    // First a DTU three SIDs ahead starts waiting during the search, is found first and leaves, and
    // the far one leaves after a second give-up. Then, with the egress held, the line's next DTU
    // holds the offer, its successor is lost, and its retransmission queues behind the offer during
    // the search. It must leave before the far one is given up for.
    task giveup_search_phase();
      localparam int GIVEUP_CYCLES = 300;
      localparam int DECIDED = 568;
      dtu_c far;
      dtu_c x;
      int first;
      clear_counters();
      configure_line(1, 64, 8, 2, 64, 400, 0, 7, GIVEUP_CYCLES);
      set_enables(4'b0010);
      stream_mode = MODE_ROUND;
      source_spacing[1] = 64;
      source_next[1] = edge_count + 4;
      far = clean_dtu(1, 2000);
      send(failing_dtu(1, 0, 1));
      send(far);
      while (far.t_last < 0)
        @(posedge vif.clk);
      source_next[1] = far.t_last + GIVEUP_CYCLES + DECIDED + 300 - 31;
      send(clean_dtu(1, 3));
      wait_sent(far, 20000);
      if (lines[1].count[C_LOST] != 1999)
        fail($sformatf("model: line 1 lost %0d SIDs in the parked search, expected 1,999", lines[1].count[C_LOST]));

      // the queued retransmission
      first = lines[1].exp_sid;
      ready_mode = READY_OFF;
      far = clean_dtu(1, first + 1992);
      send(clean_dtu(1, first));
      send(clean_dtu(1, first + 1));
      send(failing_dtu(1, first + 2, 1));
      send(far);
      while (far.t_last < 0)
        @(posedge vif.clk);
      source_next[1] = far.t_last + GIVEUP_CYCLES + DECIDED + 300 - 31;
      x = clean_dtu(1, first + 2);
      send(x);
      while (!x.acked)
        @(posedge vif.clk);
      wait_edges(200);
      ready_mode = READY_ON;
      wait_sent(far, 20000);
      if (lines[1].count[C_LOST] != 1999 + 1989)
        fail($sformatf("model: line 1 lost %0d SIDs after the queued search, expected 3,988", lines[1].count[C_LOST]));
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'b0010);
      check_counters(4'b0010);
    endtask

    // A re-enable stops the release that a disable started, and the DTUs not yet released keep
    // waiting. Line 2 loses SID 0 while SIDs 1, 2 and 1,500 wait. The disable releases SIDs 1 and 2
    // and then searches about 1,500 cycles for SID 1,500, and the line is enabled again during that
    // search. SID 1,500 keeps waiting, so the retransmitted SID 3 is delivered in order, and a second
    // disable releases SID 1,500.
    task reenable_release_phase();
      dtu_c second;
      dtu_c far;
      clear_counters();
      configure_line(2, 64, 8, 2, 64, 400, 0, 7, 0);
      set_enables(4'b0100);
      stream_mode = MODE_ROUND;
      source_spacing[2] = 64;
      source_next[2] = edge_count + 4;
      second = clean_dtu(2, 2);
      far = clean_dtu(2, 1500);
      send(failing_dtu(2, 0, 1));
      send(clean_dtu(2, 1));
      send(second);
      send(far);
      while (!far.acked)
        @(posedge vif.clk);
      set_enables(4'b0000);
      while (!second.presented)
        @(posedge vif.clk);
      wait_edges(300);
      set_enables(4'b0100);
      wait_edges(2000);
      send(clean_dtu(2, 3));
      wait_drained();
      reg_check(line_reg(2, R_EXP_SID));
      if (lines[2].waiting.size() != 1 || lines[2].exp_sid != 4)
        fail("model: SID 1,500 of line 2 did not keep waiting after the re-enable");
      set_enables(4'b0000);
      wait_sent(far, 5000);
      wait_idle(4'b0100);
      check_counters(4'b0100);
    endtask

    task early_release_phase();
      dtu_c sent[$];
      int bound;
      clear_counters();
      configure_line(2, 255, 16, 4, 3000, 6000, 0, 0, 0);
      set_enables(4'b0100);
      bound = safe_dint(2, 4'b0100, 0) + 2 * 255 + 40;
      stream_mode = MODE_ROUND;
      source_spacing[2] = 3000;
      source_next[2] = edge_count + 4;
      for (int k = 0; k < 3; k++) begin
        sent.push_back(sporadic_dtu(2, k, 2));
        send(sent[k]);
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'b0100);
      foreach (sent[k])
        if (!sent[k].presented || sent[k].present_edge > sent[k].t_last + bound)
          fail($sformatf("%s: first beat at edge %0d, more than %0d cycles after its last byte at %0d", sent[k].name(),
                         sent[k].present_edge, bound, sent[k].t_last));
      check_counters(4'b0100);
    endtask

    // Capacity rule of the reorder pool. Line 0 loses SID 0, so that SIDs 1 to WAIT wait for it and
    // SID WAIT + 1 finds the room taken and is refused. SID 0 and then SID WAIT + 1 come again, and
    // all leave in SID order. The other lines in mask send in order, all at 400 Mb/s with DTUs ending
    // together, at the steady-traffic DINT_DELAY, and no DTU may be refused for a pool page.
    task capacity_phase(bit [3:0] mask, int d, int r, int wait_room);
      int period;
      int pairs;
      int sids[$];
      int lost[$];
      int delivered;
      int count;
      string label;
      label = $sformatf("capacity, lines %b at D = %0d, R = %0d, WAIT %0d", mask, d, r, wait_room);
      clear_counters();
      period = line_period(d, 255);
      for (int l = 0; l < 4; l++)
        if (mask[l])
          configure_line(l, 255, r, d, period, 0, 0, l == 0 ? wait_room : 0, 0);
      for (int l = 0; l < 4; l++)
        if (mask[l])
          reg_write(line_reg(l, R_DINT), safe_dint(l, mask, 1));

      lost.push_back(0);
      for (int k = 0; k <= wait_room + 1; k++)
        sids.push_back(k);
      sids.push_back(0);
      sids.push_back(wait_room + 1);
      delivered = wait_room + 2;
      count = sids.size();

      set_enables(mask);
      if (cfg_err != 0)
        fail($sformatf("%s: enables %b refused", label, cfg_err));
      pairs = (d * 255 + 1) / 2;
      pattern_origin = edge_count + 16;
      pattern_count = 0;
      pattern_period = period;
      pattern_pairs = 4 * pairs;
      stream_mode = MODE_PATTERN;
      for (int l = 0; l < 4; l++) begin
        if (!mask[l])
          continue;
        source_next[l] = pattern_origin;
        source_spacing[l] = period;
        for (int k = 0; k < count; k++)
          if (l > 0)
            send(sporadic_dtu(l, k, 1));
          else if (k inside {lost})
            send(failing_dtu(0, sids[k], rng.range(0, d - 1)));
          else
            send(sporadic_dtu(0, sids[k], 1));
      end
      wait_drained(count * period + 20000);
      set_enables(4'h0);
      wait_idle(mask);
      for (int l = 0; l < 4; l++)
        if (mask[l]) begin
          expect_zero(l, C_OVERRUN, "overrun");
          expect_zero(l, C_LATE, "late");
          expect_zero(l, C_CONTRACT, "discarded");
          expect_zero(l, C_LOST, "lost");
          if (lines[l].count[C_NOROOM] != (l == 0 ? 1 : 0))
            fail($sformatf("%s: line %0d refused %0d DTUs, expected %0d", label, l, lines[l].count[C_NOROOM],
                           l == 0 ? 1 : 0));
        end
      if (lines[0].count[C_GOOD] != delivered)
        fail($sformatf("%s: line 0 delivered %0d DTUs, expected %0d", label, lines[0].count[C_GOOD], delivered));
      check_counters(mask);
    endtask

    // Registers, refusals, enable and disable sequences, framing and the tag limit
    task test_control();
      dtu_c x;
      dtu_c late;
      bit [31:0] value;
      bit slverr;
      bit ended;
      watchdog_edges = 110000;
      ready_mode = READY_RANDOM;
      ready_percent = 85;

      // unmapped addresses and byte strobes
      reg_check(12'h018);
      reg_check(12'h0FC);
      reg_check(12'h200);
      reg_check(12'hFFC);
      reg_write(12'h020, 32'h1234_5678);
      reg_write(12'h300, 32'h1234_5678);
      reg_write(A_ID, 32'h1234_5678);
      reg_write(A_STATUS, 32'hFFFF_FFFF);
      reg_write(A_CFG_ERR, 32'hFFFF_FFFF, 4'b0001);
      reg_write(line_reg(2, R_EXP_SID), 32'hFFFF_FFFF);
      reg_write(line_reg(2, R_PAYLOAD), 32'hFFFF_FFFF, 4'b0000);
      reg_check(A_ID);
      apb_transfer(0, 12'h002, 0, 0, 0, value, slverr, ended);
      if (value != ID_VALUE || slverr)
        fail($sformatf("read of 002 gave %08h, pslverr %0d", value, slverr));
      reg_write(line_reg(2, R_GIVEUP), 32'hFFFF_FFFF);
      reg_check(line_reg(2, R_GIVEUP));
      reg_write(line_reg(2, R_GIVEUP), 32'h1234_5678, 4'b0101);
      reg_check(line_reg(2, R_GIVEUP));
      reg_write(line_reg(2, R_GIVEUP), 32'h0000_0000, 4'b0000);
      reg_check(line_reg(2, R_GIVEUP));
      reg_write(line_reg(2, R_CODE), 32'hFFFF_FFFF);
      reg_check(line_reg(2, R_CODE));
      reg_write(line_reg(2, R_CODE), {11'b0, 5'd7, 3'b0, 5'd9, 8'd99});
      reg_write(line_reg(2, R_BUF), 32'hFFFF_FFFF);
      reg_check(line_reg(2, R_BUF));
      reg_write(line_reg(2, R_START), 32'hFFFF_FFFF);
      reg_write(line_reg(2, R_PERIOD), 32'hFFFF_FFFF);
      reg_write(line_reg(2, R_DINT), 32'hFFFF_FFFF);
      check_line_regs(2);

      // refused enables
      configure_line(0, 128, 8, 4, 64, 800, 0, 5, 0);
      configure_line(1, 31, 8, 4, 64, 800, 0, 1, 0);
      set_enables(4'b0011);
      reg_check(A_CFG_ERR);
      reg_check(A_LINE_EN);
      set_enables(4'b0001);
      reg_check(A_CFG_ERR);
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd4, 3'b0, 5'd1, 8'd128});
      set_enables(4'b0011);
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd4, 3'b0, 5'd17, 8'd128});
      set_enables(4'b0011);
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd0, 3'b0, 5'd8, 8'd128});
      set_enables(4'b0011);
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd17, 3'b0, 5'd8, 8'd128});
      set_enables(4'b0011);
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd4, 3'b0, 5'd8, 8'd128});

      // WAIT is not held to the pool at enable, and is refused with the rest while enabled
      reg_write(line_reg(0, R_BUF), 7);
      reg_write(line_reg(1, R_BUF), 7);
      expect_enables(4'b0011, 4'b0000);
      reg_write(line_reg(1, R_BUF), 2);
      reg_check(line_reg(1, R_BUF));
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd4, 3'b0, 5'd8, 8'd128});
      reg_check(line_reg(1, R_CODE));
      reg_check(A_STATUS);
      set_enables(4'b0000);
      reg_write(line_reg(0, R_BUF), 5);
      reg_write(line_reg(1, R_BUF), 0);
      expect_enables(4'b0011, 4'b0000);
      set_enables(4'b0001);

      // disable one pair after a DTU ends, a refused reprogram, re-enable at once
      stream_mode = MODE_ROUND;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = 300;
        source_next[l] = edge_count + 4;
      end
      send(sporadic_dtu(0, 0, 2));
      send(sporadic_dtu(0, 1, 2));
      x = sporadic_dtu(0, 2, 2);
      x.hold_after = 1;
      x.gap_before = 1500;
      send(x);
      while (x.t_last < 0)
        @(posedge vif.clk);
      set_enables(4'b0000);
      reg_write(line_reg(0, R_CODE), {11'b0, 5'd2, 3'b0, 5'd4, 8'd64});
      set_enables(4'b0001);
      source_hold[0] = 0;
      send(sporadic_dtu(0, 3, 2));
      x = sporadic_dtu(0, 4, 2);
      x.hold_after = 1;
      send(x);
      while (x.t_last < 0)
        @(posedge vif.clk);

      // disable one pair after a DTU ends, reprogram once idle, start from START_SID
      set_enables(4'b0000);
      reg_write(line_reg(0, R_CODE), {11'b0, 5'd2, 3'b0, 5'd4, 8'd64});
      wait_idle(4'b0001);
      source_hold[0] = 0;
      configure_line(0, 77, 6, 5, 200, 700, 3000, 5, 0);
      set_enables(4'b0001);
      send(sporadic_dtu(0, 3000, 2));
      send(sporadic_dtu(0, 3001, 2));
      send(clean_dtu(0, 2999));
      send(sporadic_dtu(0, 3002, 2));
      wait_drained();
      reg_check(line_reg(0, R_EXP_SID));

      // the modem stops in mid-DTU, then the line is disabled
      x = clean_dtu(0, 3003);
      x.abandon_at = 200;
      send(x);
      while (source_cur[0] != null || source_q[0].size() > 0)
        @(posedge vif.clk);
      wait_edges(100);
      set_enables(4'b0000);
      wait_idle(4'b0001);
      reg_write(line_reg(0, R_START), 3003);
      set_enables(4'b0001);
      send(clean_dtu(0, 3003));
      wait_drained();

      // disabled while its bytes still arrive
      configure_line(2, 64, 8, 8, 300, 900, 0, 3, 0);
      set_enables(4'b0101);
      x = clean_dtu(2, 0);
      send(x);
      while (source_pos[2] < 300)
        @(posedge vif.clk);
      set_enables(4'b0001);
      x.abandoned = 1;
      source_cur[2] = null;
      wait_idle(4'b0100);
      set_enables(4'b0101);
      send(clean_dtu(2, 0));
      wait_drained();

      // illegal pairs inside a DTU saturate FRAMING
      configure_line(3, 64, 8, 2, 64, 400, 0, 3, 0);
      set_enables(4'b1101);
      x = clean_dtu(3, 0);
      x.illegal_pairs = 300;
      send(x);
      wait_drained();
      reg_check(A_FRAMING);
      reg_write(A_FRAMING, 0);
      reg_check(A_FRAMING);

      // a byte with no DTU open, and a start inside an unfinished DTU
      raw_line.push_back(2'd3);
      raw_valid.push_back(2'b01);
      wait_edges(4);
      lines[3].add(C_FRAMING, 1);
      x = clean_dtu(3, 1);
      x.abandon_at = 40;
      send(x);
      send(clean_dtu(3, 1));
      wait_drained();
      reg_check(A_FRAMING);

      // two starts closer than DTU_PERIOD
      set_enables(4'b0101);
      wait_idle(4'b1000);
      reg_write(line_reg(3, R_PERIOD), 3000);
      set_enables(4'b1101);
      wait_edges(3500);
      source_spacing[3] = 600;
      source_next[3] = edge_count + 4;
      send(clean_dtu(3, 0));
      send(clean_dtu(3, 1));
      wait_drained();
      reg_check(A_CONTRACT);

      // A ninth DTU pending is discarded before the read-out, and the eight in flight keep
      // their tags. The ninth comes again, and so does the first, as a copy of a delivered DTU.
      configure_line(1, 32, 2, 1, 16, 300, 0, 7, 0);
      set_enables(4'b1111);
      source_spacing[1] = 16;
      source_next[1] = edge_count + 4;
      tag_guard = 0;
      for (int k = 0; k < TAGS + 1; k++)
        send(clean_dtu(1, k));
      wait_drained();
      tag_guard = 1;
      if (lines[1].count[C_OVERRUN] != 0 || lines[1].count[C_CONTRACT] != 1)
        fail("model: the ninth DTU did not meet a pending tag");
      send(clean_dtu(1, 0));
      send(clean_dtu(1, TAGS));
      wait_drained();
      reg_check(A_CONTRACT);
      reg_check(line_reg(1, R_EXP_SID), 0);

      // Late DTUs on lines 0 and 3, judged while their reports are still owed. Line 0 is disabled
      // after its DTU's last byte. Its acknowledgment comes 550 cycles after that byte, while its
      // busier lane still decodes eight codewords of 255 bytes, at least 2,040 cycles in all. A
      // write to CODE in between finds the line busy and is refused, and once STATUS shows the line
      // idle it is taken.
      set_enables(4'b0110);
      wait_idle(4'b1001);
      configure_line(0, 255, 16, 16, 2040, 0, 9, 0, 0);
      configure_line(3, 255, 16, 16, 2040, 0, 40, 0, 0);
      expect_enables(4'b1111, 4'b0000);
      late = clean_dtu(0, 9);
      late.expect_late = 1;
      late.hold_after = 1;
      send(late);
      x = clean_dtu(3, 40);
      x.expect_late = 1;
      send(x);
      while (late.t_last < 0)
        @(posedge vif.clk);
      set_enables(4'b1110);
      while (!late.acked)
        @(posedge vif.clk);
      reg_check(A_STATUS);
      reg_write(line_reg(0, R_CODE), {11'b0, 5'd8, 3'b0, 5'd16, 8'd200});
      if (edge_count >= late.t_last + 2040)
        fail("the write to CODE came after the late DTU's reports may have ended");
      reg_check(line_reg(0, R_CODE));
      wait_drained();
      wait_idle(4'b0001);
      reg_write(line_reg(0, R_CODE), {11'b0, 5'd8, 3'b0, 5'd16, 8'd200});
      reg_check(line_reg(0, R_CODE));
      source_hold[0] = 0;
      wait_edges(4000);
      if (lines[0].count[C_LATE] != 1 || lines[3].count[C_LATE] != 1)
        fail("model: the DTUs on lines 0 and 3 were not late");

      // counters read and cleared, each field by its own strobes
      set_enables(4'b0000);
      wait_idle(4'hF);
      check_all_regs();
      reg_write(line_reg(0, R_GOOD), 32'hFFFF_FFFF, 4'b1100);
      reg_write(line_reg(0, R_CW), 32'h0000_0000, 4'b0100);
      reg_write(line_reg(1, R_CW), 32'hFFFF_FFFF, 4'b0010);
      reg_write(line_reg(1, 12'h2C), 32'h0000_0000, 4'b0001);
      reg_write(A_FRAMING, 32'h0000_0000, 4'b1000);
      reg_write(A_CONTRACT, 32'hFFFF_FFFF, 4'b0101);
      check_all_regs();
      for (int l = 0; l < 4; l++)
        for (int offset = R_GOOD; offset <= R_CW; offset += 4)
          reg_write(line_reg(l, offset), 32'hFFFF_FFFF);
      reg_write(A_FRAMING, 1);
      reg_write(A_CONTRACT, 1);
      check_all_regs();

      payload_cases();
      clear_sweep(C_LOST, 3);
      clear_sweep(C_FIXED, 2);
      enable_phase();
    endtask

    // The model must agree with the refusals that the case intends, so that a fault shared by
    // the model and the RTL still shows.
    task expect_enables(bit [3:0] mask, bit [3:0] refused);
      set_enables(mask);
      if (cfg_err != refused)
        fail($sformatf("model refuses lines %b of enable %b, the case expects %b", cfg_err, mask, refused));
      reg_check(A_LINE_EN);
      reg_check(A_CFG_ERR);
    endtask

    // Counters cleared in the cycle of an event keep that cycle's increment. The bench sees neither
    // cycle, so each trial launches the clear at an offset from a packet that the event releases a
    // fixed number of cycles later, and the offsets are searched until two adjacent ones read
    // differently: the clear met the event in one of those two trials. Every value read must be the
    // event's increment or 0. An earlier event keeps the field above 0 before the clear, so a clear
    // that lost to the event reads more, and one that took part of the increment reads less. A
    // clear that wins over its cycle's event looks the same as a clear one cycle later, which no
    // test at the ports can tell apart.
    // LOST: line 3 loses SID 0 while SIDs 2 and 6 wait. The first give-up skips two SIDs, and the
    // second, which the trial aims at, skips three and releases SID 6.
    // CW: line 2 sends a D = 1 DTU with one correction, then two DTUs one after the other, in the two
    // lanes, whose corrections and start times make both lanes report a fixed codeword in the same
    // cycle. The second carries its errors in its check bytes only.
    task clear_trial(int which, longint period, longint aim, int shift, output bit [15:0] value,
                     output longint offset, output longint delay);
      dtu_c x;
      dtu_c marker;
      longint base;
      longint launch;
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      int l;
      l = which == C_LOST ? 3 : 2;
      set_enables(4'b0001 << l);
      source_next[l] = edge_count + 4 + shift;
      if (which == C_LOST) begin
        send(failing_dtu(3, 0, 0));
        x = clean_dtu(3, 2);
        send(x);
        marker = clean_dtu(3, 6);
        send(marker);
      end
      else begin
        x = new_dtu(2, lines[2].exp_sid);
        void'(x.add_error_at(0, 5, rng));
        x.finish();
        send(x);
        x = new_dtu(2, lines[2].exp_sid + 1);
        for (int p = 0; p < 4; p++)
          void'(x.add_error_at(0, p < CW_CORRECTIONS ? 3 + 2 * p : x.k + 2 * p, rng));
        x.finish();
        send_spaced(2, x, 200);
        marker = x;
        x = new_dtu(2, lines[2].exp_sid + 2);
        for (int p = 0; p < 4; p++)
          void'(x.add_error_at(0, x.k + 2 * p, rng));
        x.finish();
        send_spaced(2, x, CW_GAP);
      end
      while (x.t_last < 0)
        @(posedge vif.clk);
      base = x.t_last;

      // the clear, and the pclk edge at which the bridge takes it
      while (edge_count < base + period + aim - 2)
        @(posedge vif.clk);
      @(negedge vif.pclk);
      lines[l].known[which] = 0;
      fork
        apb_transfer(1, line_reg(l, which == C_LOST ? 12'h34 : R_CW), 0, 4'b0011, 1, rdata, slverr, ended);
        begin
          @(posedge vif.pclk);
          launch = edge_count;
        end
      join
      if (slverr)
        fail("a counter clear ended with pslverr");
      wait_drained();
      set_enables(4'b0000);
      wait_idle(4'b0001 << l);
      apb_transfer(0, line_reg(l, which == C_LOST ? 12'h34 : R_CW), 0, 0, 0, rdata, slverr, ended);
      value = rdata[15:0];
      lines[l].count[which] = value;
      lines[l].known[which] = 1;
      offset = launch - marker.present_edge;
      delay = marker.present_edge - base;
    endtask

    task clear_sweep(int which, int increment);
      bit [15:0] value;
      longint offset;
      longint delay;
      longint period;
      longint below;
      longint above;
      longint aim;
      string label;
      string caveat;
      label = which == C_LOST ? "LOST" : "CW_FIXED";
      caveat = "";
      if (which != C_LOST)
        caveat = " (or the lanes no longer report in one cycle)";
      ready_mode = READY_ON;
      stream_mode = MODE_ROUND;
      configure_line(3, 32, 2, 1, 64, 100, 0, 7, 150);
      configure_line(2, 32, 8, 1, 16, 200, 0, 0, 0);
      source_spacing[2] = 16;
      source_spacing[3] = 64;
      clear_trial(which, 3000, 0, 0, value, offset, period);
      if (value != 0)
        fail($sformatf("%s cleared long after its event reads %0d", label, value));
      below = -1000;
      above = 1000;
      aim = 0;
      // The clear can start only on a pclk edge, so the DTUs start up to two cycles later until the
      // offset falls between the two found so far.
      for (int trial = 0; trial < 24 && above != below + 1; trial++) begin
        clear_trial(which, period, aim, trial % 3, value, offset, delay);
        $display("%s cleared %0d cycles from the event's packet reads %0d (packet %0d after the last byte)", label,
                 offset, value, delay);
        if (delay != period)
          fail($sformatf("%s: the event's packet came %0d cycles after the last byte, not %0d as before", label,
                         delay, period));
        if (value == increment && offset > below)
          below = offset;
        else if (value == 0 && offset < above)
          above = offset;
        else if (value != increment && value != 0)
          fail($sformatf("%s cleared in the cycle of an event reads %0d, expected %0d or 0%s", label, value,
                         increment, caveat));
        if (below >= above)
          fail($sformatf("%s reads %0d at offset %0d but 0 at %0d", label, increment, below, above));
        if (below == -1000)
          aim = above - 6;
        else if (above == 1000)
          aim = below + 6;
        else if (offset <= below || offset >= above)
          aim = (below + above) / 2;
      end
      if (above != below + 1)
        fail($sformatf("%s: no clear met its event (offsets %0d and %0d)", label, below, above));
    endtask

    // PAYLOAD at page boundaries: P of 256 and 512 bytes fill whole pages, 258 and 514 start one more
    task payload_cases();
      int codes[6][3] = '{'{140, 12, 2}, '{141, 12, 2}, '{144, 16, 4}, '{145, 16, 4}, '{255, 2, 16}, '{255, 16, 15}};
      int expected[6] = '{1, 2, 2, 3, 16, 15};
      for (int i = 0; i < 6; i++) begin
        reg_write(line_reg(i % 4, R_CODE), {11'b0, 5'(codes[i][2]), 3'b0, 5'(codes[i][1]), 8'(codes[i][0])});
        if (lines[i % 4].pages() != expected[i])
          fail($sformatf("model: D = %0d, N = %0d, R = %0d gives %0d pages, expected %0d", codes[i][2],
                         codes[i][0], codes[i][1], lines[i % 4].pages(), expected[i]));
        reg_check(line_reg(i % 4, R_PAYLOAD));
      end
      expect_enables(4'hF, 4'b0000);
      check_all_regs();
      expect_enables(4'b0000, 4'b0000);
    endtask

    // Resets of each domain alone
    task reset_setup();
      configure_line(0, 100, 10, 4, 100, 1500, 11, 7, 50000);
      configure_line(1, 77, 8, 3, 100, 1500, 222, 7, 0);
      configure_line(2, 64, 4, 5, 100, 1500, 4000, 7, 123456);
      set_enables(4'b0111);
      stream_mode = MODE_RANDOM;
      idle_percent = 20;
      for (int l = 0; l < 4; l++)
        source_spacing[l] = 500;
    endtask

    task queue_from(int l, int first, int count);
      for (int k = 0; k < count; k++)
        send(sporadic_dtu(l, first + k, 2));
    endtask

    // an APB reset while a write to line 3 waits for its answer
    task apb_reset_in_access(int preceding);
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      int old_giveup;
      int new_giveup;
      bit [31:0] value;
      for (int i = 0; i < preceding; i++)
        reg_check(A_ID);
      old_giveup = lines[3].giveup;
      new_giveup = old_giveup + 1000 + preceding;
      fork
        apb_transfer(1, line_reg(3, R_GIVEUP), new_giveup, 4'hF, 0, rdata, slverr, ended);
        begin
          wait (vif.psel && vif.penable);
          @(posedge vif.pclk);
          @(negedge vif.pclk);
          vif.presetn = 0;
          vif.psel = 0;
          vif.penable = 0;
        end
      join
      repeat (4) @(negedge vif.pclk);
      vif.presetn = 1;

      // access in the first cycle after the reset
      apb_transfer(1, line_reg(3, R_PERIOD), 1234 + preceding, 4'hF, 1, rdata, slverr, ended);
      if (!ended)
        fail("the access after presetn did not end");
      else if (!slverr)
        fail("a write in the first cycle after presetn ended without pslverr");
      wait_apb_ready();
      reg_read(line_reg(3, R_GIVEUP), value);
      if (value == new_giveup)
        lines[3].giveup = new_giveup;
      else if (value != old_giveup)
        fail($sformatf("GIVEUP after presetn in mid-write is %0d, neither %0d nor %0d", value, old_giveup, new_giveup));
      reg_check(line_reg(3, R_PERIOD));
    endtask

    // a core reset while a write waits for its answer
    task core_reset_in_access(int preceding);
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      for (int i = 0; i < preceding; i++)
        reg_check(A_ID);
      fork
        apb_transfer(1, line_reg(3, R_GIVEUP), 777 + preceding, 4'hF, 0, rdata, slverr, ended);
        begin
          wait (vif.psel && vif.penable);
          @(posedge vif.clk);
          core_reset(10);
        end
      join
      if (!ended)
        fail("the access cut by rst_n did not end");

      // access in the first cycle after the reset
      @(negedge vif.pclk);
      apb_transfer(0, A_ID, 0, 0, 1, rdata, slverr, ended);
      if (!ended)
        fail("the access after rst_n did not end");
      else if (!slverr)
        fail($sformatf("a read in the first cycle after rst_n ended without pslverr (%08h)", rdata));
      wait_apb_ready();
      check_all_regs();
    endtask

    // rst_n held low for the shortest legal time (4 pclk cycles) from a few clk cycles before to a
    // few after an access starts: the access ends with pslverr and is never carried out
    task short_reset_near_access(int offset);
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      int low_cycles;
      low_cycles = int'($ceil(80.0 / period_ns));
      @(negedge vif.pclk);
      fork
        begin
          if (offset < 0) begin
            repeat (-offset) @(negedge vif.clk);
            @(negedge vif.pclk);
          end
          apb_transfer(1, line_reg(3, R_GIVEUP), 900 + offset, 4'hF, 1, rdata, slverr, ended);
        end
        begin
          if (offset > 0)
            repeat (offset) @(negedge vif.clk);
          core_reset(low_cycles);
        end
      join
      if (!ended)
        fail($sformatf("access %0d clk cycles from a short rst_n did not end", offset));
      else if (!slverr)
        fail($sformatf("access %0d clk cycles from a short rst_n ended without pslverr", offset));
      wait_apb_ready();
      reg_check(line_reg(3, R_GIVEUP));
    endtask

    // Accesses from the first pclk cycle after presetn rises, one start per reset. Fewer than 10 edges
    // since the rise must refuse the access and 10 or more must not.
    task settle_window();
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      for (int edges = 0; edges <= 11; edges++) begin
        apb_reset(4);
        repeat (edges) @(negedge vif.pclk);
        apb_transfer(0, A_ID, 0, 0, 1, rdata, slverr, ended);
        if (!ended)
          fail($sformatf("the read %0d pclk edges after presetn did not end", edges));
        else if (edges < 10 && !slverr)
          fail($sformatf("a read %0d pclk edges after presetn ended without pslverr", edges));
        else if (edges >= 10 && (slverr || rdata != ID_VALUE))
          fail($sformatf("a read %0d pclk edges after presetn gave %08h, pslverr %0d", edges, rdata, slverr));
        wait_apb_ready();
      end
    endtask

    task test_resets();
      bit [31:0] rdata;
      bit slverr;
      bit ended;
      watchdog_edges = 120000;
      ready_mode = READY_RANDOM;
      ready_percent = 75;
      settle_window();
      reset_setup();
      queue_from(0, 11, 8);
      queue_from(1, 222, 8);
      queue_from(2, 4000, 8);

      // vif.presetn alone in mid-traffic, an access in its first cycle
      wait_edges(2500);
      apb_reset(5);
      apb_transfer(0, line_reg(1, R_CODE), 0, 0, 1, rdata, slverr, ended);
      if (!ended)
        fail("the access after presetn did not end");
      else if (!slverr)
        fail($sformatf("a read in the first cycle after presetn ended without pslverr (%08h)", rdata));
      wait_apb_ready();

      // vif.presetn in mid-access, after odd and even access counts
      apb_reset_in_access(3);
      apb_reset_in_access(4);
      wait_drained();
      check_all_regs();

      // vif.rst_n alone in mid-traffic, an access in its first cycle
      queue_from(0, lines[0].exp_sid, 8);
      queue_from(1, lines[1].exp_sid, 8);
      queue_from(2, lines[2].exp_sid, 8);
      wait_edges(2000);
      fork
        core_reset(12);
        begin
          @(posedge vif.rst_n);
          @(negedge vif.pclk);
          apb_transfer(0, A_ID, 0, 0, 1, rdata, slverr, ended);
          if (!ended)
            fail("the access after rst_n did not end");
          else if (!slverr)
            fail($sformatf("a read in the first cycle after rst_n ended without pslverr (%08h)", rdata));
        end
      join
      wait_apb_ready();
      check_all_regs();

      // vif.rst_n in mid-access, after odd and even access counts
      core_reset_in_access(3);
      core_reset_in_access(4);
      for (int offset = -6; offset <= 6; offset += 3)
        short_reset_near_access(offset);

      // the block runs again after the resets
      reset_setup();
      queue_from(0, 11, 4);
      queue_from(1, 222, 4);
      queue_from(2, 4000, 4);
      wait_edges(1500);

      // vif.presetn again during traffic, with an access in flight
      fork
        reg_check(A_LINE_EN);
        begin
          wait (vif.psel);
          @(negedge vif.pclk);
          vif.presetn = 0;
          vif.psel = 0;
          vif.penable = 0;
          repeat (3) @(negedge vif.pclk);
          vif.presetn = 1;
        end
      join
      wait_apb_ready();
      wait_drained();
      set_enables(4'b0000);
      wait_idle(4'hF);
      check_all_regs();
    endtask

    // EXP_SID read back against the range that parked DTUs leave open
    task check_exp_sid(int l);
      bit [31:0] value;
      int low;
      int high;
      int newest;
      lines[l].parked_range(low, high);
      newest = lines[l].exp_sid;
      reg_read(line_reg(l, R_EXP_SID), value);
      $display("line %0d: EXP_SID %0d with %0d released, %0d to %0d of them parked", l, value[11:0], newest, low, high);
      if (((newest - int'(value[11:0])) & 12'hFFF) < low || ((newest - int'(value[11:0])) & 12'hFFF) > high)
        fail($sformatf("line %0d: EXP_SID %0d, expected %0d less %0d to %0d parked DTUs", l, value[11:0],
                       newest, low, high));
    endtask

    // Retrain to another START_SID with a DTU waiting and the egress held
    task retrain_phase();
      dtu_c x;
      configure_line(0, 64, 8, 2, 64, 400, 100, 5, 0);
      configure_line(1, 64, 8, 2, 64, 400, 3000, 5, 0);
      set_enables(4'b0011);
      stream_mode = MODE_ROUND;
      for (int l = 0; l < 2; l++) begin
        source_spacing[l] = 150;
        source_next[l] = edge_count + 4;
      end

      // with the egress held, EXP_SID moves only as offers are handed over
      ready_mode = READY_OFF;
      for (int k = 0; k < 3; k++) begin
        send(sporadic_dtu(0, 100 + k, 1));
        send(sporadic_dtu(1, 3000 + k, 1));
      end
      send(failing_dtu(0, 103, 1));
      x = clean_dtu(0, 104);
      send(x);
      while (!x.acked)
        @(posedge vif.clk);
      wait_edges(20);
      check_exp_sid(0);
      check_exp_sid(1);

      // disabled with SID 104 waiting: once idle, EXP_SID has moved past it and LOST counts 103
      set_enables(4'b0010);
      wait_edges(100);
      reg_write(line_reg(0, R_START), 2900);
      reg_check(A_STATUS);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      wait_idle(4'b0001);
      reg_check(line_reg(0, R_EXP_SID));

      // retrain from SID 2900, one DTU ahead of its gap and a copy of a delivered one
      reg_write(line_reg(0, R_START), 2900);
      set_enables(4'b0011);
      reg_check(line_reg(0, R_EXP_SID));
      send(sporadic_dtu(0, 2901, 1));
      send(clean_dtu(0, 2900));
      send(clean_dtu(0, 2901));
      send(sporadic_dtu(0, 2902, 1));
      send(clean_dtu(1, 3003));
      wait_drained();
      set_enables(4'b0000);
      wait_idle(4'b0011);
      check_counters(4'b0011);
      if (lines[0].count[C_LOST] != 1 || lines[0].count[C_DUP] != 1)
        fail("model: the retrain sequence on line 0 did not run as planned");
    endtask

    // Each line gives up its gap a few cycles before or after a copy of the waiting DTU is
    // acknowledged, so that the give-up, the release step and the copy's disposition meet in
    // every order. The copy is always a duplicate and the waiting DTU leaves once.
    task giveup_round(int round);
      localparam int GIVEUP_BASE = 400;
      dtu_c x;
      for (int l = 0; l < 4; l++)
        configure_line(l, 32, 4, 1, 16, 100, 0, 3, GIVEUP_BASE + 4 * round + l - 6);
      set_enables(4'hF);
      stream_mode = MODE_ROUND;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = 200;
        source_next[l] = edge_count + 8 + 40 * l;
        send_spaced(l, failing_dtu(l, 0, 0));
        send_spaced(l, clean_dtu(l, 1));

        // its acknowledgment comes GIVEUP_BASE cycles after the first copy's
        send_spaced(l, clean_dtu(l, 1), GIVEUP_BASE - 200);
        send_spaced(l, clean_dtu(l, 0), 200);
        send_spaced(l, clean_dtu(l, 2));
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      for (int l = 0; l < 4; l++)
        if (lines[l].count[C_LOST] != round + 1 || lines[l].count[C_DUP] != 2 * round + 2)
          fail($sformatf("model: line %0d did not give up its gap in round %0d", l, round));
    endtask

    // A decision in the cycles right after a give-up jump. Line 1 (D = 1, N = 32, R = 4) gives up
    // after GIVEUP 1 or 2 cycles. In each round it loses SID s, so SID s + 1, which has t errors and
    // needs the Chien search, waits, and a DTU with a failed codeword, which needs none, starts
    // gap cycles after it and is decided a few cycles after it. The gap runs over 12 values, so that
    // in some round the bad DTU takes the comparators in the cycle after E jumps to s + 1. A decision
    // that leaves E alone must not hold back the release that the jump began: SID s + 1 leaves a few
    // cycles after its decision, and so no later than RELEASE_BOUND cycles after its acknowledgment.
    // If the search may start again before a free cycle has looked E up, it starts from s + 2, and
    // SID s + 1 leaves only once the search has passed all 4,096 SIDs.
    task giveup_jump_phase();
      localparam int RELEASE_BOUND = 64;
      dtu_c waiter;
      int first;
      clear_counters();
      for (int giveup = 1; giveup <= 2; giveup++) begin
        configure_line(1, 32, 4, 1, 16, 100, 0, 3, giveup);
        set_enables(4'b0010);
        stream_mode = MODE_ROUND;
        source_spacing[1] = 16;
        for (int gap = 0; gap < 12; gap++) begin
          first = lines[1].exp_sid;
          source_next[1] = edge_count + 4;
          waiter = new_dtu(1, first + 1);
          waiter.add_errors(0, 2, rng);
          waiter.finish();
          send(waiter);
          send_spaced(1, failing_dtu(1, first + 2, 0), gap);
          wait_drained();
          if (!waiter.presented || waiter.present_edge > waiter.ack_edge + RELEASE_BOUND)
            fail($sformatf("GIVEUP %0d, gap %0d: %s acknowledged at edge %0d, first beat at %0d", giveup, gap,
                           waiter.name(), waiter.ack_edge, waiter.present_edge));
        end
        set_enables(4'h0);
        wait_idle(4'b0010);
      end
      if (lines[1].count[C_LOST] != 24)
        fail($sformatf("model: line 1 lost %0d SIDs in the jump rounds, expected 24", lines[1].count[C_LOST]));
      check_counters(4'b0010);
    endtask

    task test_retrain();
      watchdog_edges = 60000;
      retrain_phase();
      clear_counters();
      ready_mode = READY_ON;
      for (int round = 0; round < 3; round++)
        giveup_round(round);
      check_counters(4'hF);
      giveup_jump_phase();
    endtask

    // Random configurations, errors, retransmissions and egress stalls
    task random_round();
      int n[4];
      int r[4];
      int d[4];
      int dint;
      int total;
      int sid;
      int pending_bad;
      dtu_c x;
      total = 0;
      for (int l = 0; l < 4; l++) begin
        r[l] = rng.range(2, 16);
        n[l] = rng.range(r[l] + 2 < 32 ? 32 : r[l] + 2, 255);
        d[l] = rng.range(1, 16);
        while (d[l] > 1 && d[l] * (n[l] - r[l]) > 480)
          d[l]--;
        total += d[l] * n[l];
      end
      dint = total + 900;
      for (int l = 0; l < 4; l++)
        configure_line(l, n[l], r[l], d[l], (dint + 2 * n[l] + 40) / 4 + 16, dint, rng.range(0, 4095), rng.range(0, 7),
                       rng.chance(50) ? 0 : 3 * (dint + 2 * n[l] + 40) + rng.range(5000, 9000));
      set_enables(4'hF);
      stream_mode = MODE_RANDOM;
      idle_percent = rng.range(5, 40);
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = lines[l].latency() / 4 + 16;
        source_next[l] = edge_count + 4;
        sid = lines[l].exp_sid;
        pending_bad = -1;
        for (int k = 0; k < 10; k++) begin
          if (pending_bad >= 0 && rng.chance(50)) begin
            send(clean_dtu(l, pending_bad));
            pending_bad = -1;
            continue;
          end
          if (pending_bad < 0 && rng.chance(20)) begin
            x = failing_dtu(l, sid, rng.range(0, lines[l].d - 1));
            pending_bad = sid;
            send(x);
          end
          else if (rng.chance(10)) begin
            send(clean_dtu(l, sid - rng.range(1, 3)));
            continue;
          end
          else begin
            send(sporadic_dtu(l, sid, rng.range(0, lines[l].d)));
          end
          sid++;
        end
        if (pending_bad >= 0)
          send(clean_dtu(l, pending_bad));
      end
      while (!sources_empty()) begin
        ready_mode = rng.chance(10) ? READY_OFF : READY_RANDOM;
        ready_percent = rng.range(30, 100);
        wait_edges(rng.range(200, 1500));
      end
      ready_mode = READY_RANDOM;
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      check_counters(4'hF);
    endtask

    task test_random();
      watchdog_edges = 150000;
      random_round();
      random_round();
      check_all_regs();
    endtask


    // Lanes under stress. Lines 0, 1 and 3 send codewords of N = 255 with t errors each, so every
    // one needs the whole Chien search and t corrections, and lane 1's solver falls behind. Line 2
    // sends D = 16 blocks of N = 32 (eight ring words per codeword): while its codeword waits for
    // the solver the line is skipped, and its ring in each lane fills with several whole codewords
    // (all eight in simulation of the RTL, as in the backlog phase below).
    task ring_fill_phase(int offset, int big_count, int small_count);
      dtu_c x;
      clear_counters();
      for (int l = 0; l < 4; l++)
        if (l == 2)
          configure_line(l, 32, 2, 16, 420, 3000, 200, 5, 0);
        else
          configure_line(l, 255, 16, 2, 780, 3000, 100 * l, 5, 0);
      set_enables(4'hF);
      stream_mode = MODE_ROUND;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = lines[l].latency() / 4 + 8;
        source_next[l] = edge_count + 4 + (l == 2 ? offset : 0);
        for (int k = 0; k < (l == 2 ? small_count : big_count); k++) begin
          x = new_dtu(l, lines[l].exp_sid + k);
          if (l != 2)
            for (int c = 0; c < x.d; c++)
              x.add_errors(c, x.r / 2, rng);
          x.finish();
          send(x);
        end
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      for (int l = 0; l < 4; l++) begin
        expect_zero(l, C_OVERRUN, "overrun");
        expect_zero(l, C_LATE, "late");
        expect_zero(l, C_NOROOM, "refused");
      end
      check_counters(4'hF);
    endtask

    // A ring full of codewords. Line 2 sends four D = 16, N = 32, R = 16 DTUs back to back at the
    // full pair rate, with t errors in every codeword. Below N = 8t the corrections fall behind the
    // syndromes, so both lanes lag the read-out until line 2's 256-byte ring in each lane holds eight
    // whole codewords that no fetch has started, the most a ring can hold at N = 32. Each of them
    // must still be decoded into its own place in its DTU. In simulation of the RTL six DTUs
    // overrun the deinterleaver, and the four are in time from DINT_DELAY 642, since the bound does
    // not hold below N = 8t.
    task ring_backlog_phase();
      clear_counters();
      configure_line(2, 32, 16, 16, 256, 1500, 300, 0, 0);
      set_enables(4'b0100);
      stream_mode = MODE_ROUND;
      source_spacing[2] = 256;
      source_next[2] = edge_count + 4;
      for (int k = 0; k < 4; k++)
        send(full_error_dtu(2, 300 + k));
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'b0100);
      expect_clean("four DTUs behind their corrections", 4'b0100);
      check_counters(4'b0100);
    endtask

    // Codewords of one line back to back in a lane. After a core reset line 0 sends one D = 2,
    // N = 32 DTU, a codeword for each lane, and 400 cycles later, with both lanes idle, line 1 sends
    // one clean D = 16, N = 32 DTU. Line 1's codewords then follow each other in each lane, and since
    // the solver's queue has room, no codeword's context is held and the lane never skips the line:
    // it takes the first byte of the next codeword right after the last byte of the one before. A
    // lane that waits instead for each finished set to enter the queue loses a few cycles per
    // codeword. Line 0's codeword goes first in each lane, so that line 1's codewords are not the
    // first that a lane finishes after the reset, and line 1 is programmed at its knife edge.
    task back_to_back_phase(int dint, bit late);
      dtu_c x;
      core_reset(12);
      wait_apb_ready();
      configure_line(0, 32, 2, 2, 4000, 3000, 10, 3, 0);
      configure_line(1, 32, 2, 16, 4000, dint, 20, 3, 0);
      set_enables(4'b0011);
      stream_mode = MODE_ROUND;
      round_pointer = 1;
      for (int l = 0; l < 2; l++) begin
        source_spacing[l] = 4000;
        source_next[l] = edge_count + 4 + (l == 1 ? 400 : 0);
        x = clean_dtu(l, l == 0 ? 10 : 20);
        x.expect_late = (l == 1) && late;
        send(x);
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'h3);
      expect_zero(0, C_LATE, "late");
      if (lines[1].count[C_LATE] != int'(late))
        fail($sformatf("back to back, DINT_DELAY %0d: the model counts %0d late DTUs on line 1, expected %0d", dint,
                       lines[1].count[C_LATE], late));
      check_counters(4'h3);
    endtask

    // DTUs that no report reaches in time. After a core reset line 2 sends eight D = 16, N = 64,
    // R = 16 DTUs at DINT_DELAY 0, one on each tag, with t errors in the first payload bytes of
    // every codeword. A codeword's report comes no sooner than 17 + N - 1 + (R + t + N + 8 + t)
    // = 2N + 56 cycles after the DTU's last byte, past the last cycle that still counts before the
    // acknowledgment at 2N + 40. So every DTU is late with all sixteen reports owed, is acknowledged
    // bad, and its reports are only counted off.
    task late_block_phase();
      dtu_c x;
      core_reset(12);
      wait_apb_ready();
      configure_line(2, 64, 16, 16, 800, 0, 30, 3, 0);
      set_enables(4'b0100);
      stream_mode = MODE_ROUND;
      source_spacing[2] = 800;
      source_next[2] = edge_count + 4;
      for (int k = 0; k < TAGS; k++) begin
        x = full_error_dtu(2, 30 + k);
        x.expect_late = 1;
        send(x);
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'b0100);
      if (lines[2].count[C_LATE] != TAGS)
        fail($sformatf("model: line 2 counts %0d late DTUs, expected %0d", lines[2].count[C_LATE], TAGS));
      check_counters(4'b0100);
    endtask

    // Decode time, cycle-exact. Line 0 (D = 16, N = na, R = 2) and line 1 (D = 4, N = 255, R = 16)
    // each send one clean DTU, pair by pair in turn, so line 0 ends first and each lane takes all of
    // its codewords just ahead of line 1's. A lane takes one byte per cycle, so one more byte per
    // codeword of line 0 (eight per lane) costs line 1 sixteen cycles from its last byte to its
    // last report: line 0's DTU ends 16 cycles later, its lane work takes 8 more and line 1's
    // DTU ends 8 cycles later. Line 1 is programmed at the knife edge: at DINT_DELAY dint its
    // last report comes exactly 3 cycles before the acknowledgment, and one cycle less is late.
    // A word of check bytes only, such as the one-byte last word when N mod 4 = 1, carries no
    // payload write and so may not cost a cycle either.
    // The knife-edge phases start from a core reset, because the lanes' codeword counts and the
    // lane of the next unpaired codeword carry over from earlier traffic and move a report by a
    // cycle or two.
    task edge_phase(int na, int dint, bit late);
      dtu_c x;
      core_reset(12);
      wait_apb_ready();
      configure_line(0, na, 2, 16, 4000, 3000, 10, 3, 0);
      configure_line(1, 255, 16, 4, 4000, dint, 20, 3, 0);
      set_enables(4'b0011);
      stream_mode = MODE_ROUND;
      round_pointer = 1;
      for (int l = 0; l < 2; l++) begin
        source_spacing[l] = 4000;
        source_next[l] = edge_count + 4;
        x = clean_dtu(l, l == 0 ? 10 : 20);
        x.expect_late = (l == 1) && late;
        send(x);
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'h3);
      expect_zero(0, C_LATE, "late");
      if (lines[1].count[C_LATE] != int'(late))
        fail($sformatf("N = %0d, DINT_DELAY %0d: the model counts %0d late DTUs on line 1, expected %0d",
                       na, dint, lines[1].count[C_LATE], late));
      check_counters(4'h3);
    endtask

    // Lane order between a short and a long codeword. After a core reset the short line (D = 2,
    // N = 64) and the long line (D = 2, N = 255), both R = 2 and DTU_PERIOD 1,082, send one or two
    // clean DTUs each. Every DTU is spread evenly over 1,076 cycles and the two lines' DTUs start
    // together, so each lane gets one codeword of each line as the first DTUs end.
    // With two DTUs the second ones are open while the lanes decode the first. Once the long
    // line's block has been read out both lines are due, the short line the sooner, since its block
    // completes within 62 cycles at the full pair rate and the long line's within 254, so the short
    // line is also critical. With one DTU no DTU is open at the end, and both lines are critical,
    // the short line with the smaller slack. Either way the lanes finish the short line's codeword
    // first, and the short line is programmed near the smallest DINT_DELAY at which it is in time.
    task lane_order_phase(int short_line, int long_line, int count, int dint);
      real short_rate;
      real long_rate;
      core_reset(12);
      wait_apb_ready();
      plan_reset();
      configure_line(short_line, 64, 2, 2, 1082, dint, 10, 3, 0);
      configure_line(long_line, 255, 2, 2, 1082, 3000, 20, 3, 0);
      short_rate = 127.0 / 1076.0;
      long_rate = 509.0 / 1076.0;
      for (int k = 0; k < count; k++) begin
        send(clean_dtu(short_line, 10 + k));
        send(clean_dtu(long_line, 20 + k));
      end
      plan_line(short_line, count, 0, 0, short_rate);
      plan_line(long_line, count, 0, 0, long_rate);
      plan_go($sformatf("lane order, line %0d before line %0d", short_line, long_line),
              4'(1 << short_line) | 4'(1 << long_line), 20000);
    endtask

    // Two critical lines, the first of which has nothing left in a lane. Line 0 (D = 2, N = 255)
    // starts first, and lines 3 and 2 (D = 2, N = 64) follow 40 and 60 cycles later, all with R = 2,
    // DTU_PERIOD 1,082 and two clean DTUs spread over 1,076 cycles. As each DTU ends, lines 2 and 3
    // are critical with line 2 ahead in the slack order, but lane 1 has already taken line 2's
    // codeword, while line 0 is ahead of line 3 in the line order. A critical line with an
    // empty ring must not hold back the next critical line, so lane 1 takes line 3's words ahead of
    // line 0's waiting words, four of them per DTU.
    task critical_skip_phase(int dint);
      core_reset(12);
      wait_apb_ready();
      plan_reset();
      configure_line(2, 64, 2, 2, 1082, 3000, 10, 3, 0);
      configure_line(3, 64, 2, 2, 1082, dint, 20, 3, 0);
      configure_line(0, 255, 2, 2, 1082, 3000, 30, 3, 0);
      for (int k = 0; k < 2; k++) begin
        send(clean_dtu(2, 10 + k));
        send(clean_dtu(3, 20 + k));
        send(clean_dtu(0, 30 + k));
      end
      plan_line(2, 2, 60, 0, 127.0 / 1076.0);
      plan_line(3, 2, 40, 0, 127.0 / 1076.0);
      plan_line(0, 2, 0, 0, 509.0 / 1076.0);
      plan_go("critical skip, line 3 before line 0", 4'b1101, 20000);
    endtask

    // A short DTU decoded beside a long one. Line 0 sends one clean DTU of D = 2, N = 255, and line 1
    // starts 300 cycles later with one clean DTU of D = 2, N = 32, R = 2, acknowledged DINT_DELAY + 104
    // cycles after its last byte. Line 1's block waits for the read-out to finish line 0's older block,
    // so its first ring write comes about 60 cycles after its last byte. The lanes stay with line 0,
    // first for its older block and then as the lower line, since both lines' next starts are far
    // off. With SHARED_PERIOD, line 1's next start comes within 256 cycles about 160 cycles after its
    // start, and from then on the line order puts line 1 first. Each lane leaves line 0's codeword
    // for line 1's and goes back to it after line 1's last word, so line 1's reports come in cycles
    // in which line 0's payload writes are offered. Line 1 is programmed at its knife edge, so a
    // report held for line 0's writes, or a lane that takes line 1's words later, makes it late.
    task shared_lane_phase(int dint, bit late);
      dtu_c x;
      core_reset(12);
      wait_apb_ready();
      configure_line(0, 255, 16, 2, 4000, 3000, 10, 3, 0);
      configure_line(1, 32, 2, 2, SHARED_PERIOD, dint, 20, 3, 0);
      set_enables(4'b0011);
      stream_mode = MODE_ROUND;
      round_pointer = 1;
      for (int l = 0; l < 2; l++) begin
        source_spacing[l] = 4000;
        source_next[l] = edge_count + 4 + (l == 1 ? 300 : 0);
        x = clean_dtu(l, l == 0 ? 10 : 20);
        x.expect_late = (l == 1) && late;
        send(x);
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'h3);
      expect_zero(0, C_LATE, "late");
      if (lines[1].count[C_LATE] != int'(late))
        fail($sformatf("shared lane, DINT_DELAY %0d: the model counts %0d late DTUs on line 1, expected %0d", dint,
                       lines[1].count[C_LATE], late));
      check_counters(4'h3);
    endtask

    // Report order behind payload writes, cycle-exact. A lane numbers its codewords from its reset
    // with a 4-bit count, and a report waits for an offered payload write only when the write
    // carries the report's own count. Line 0 sends one codeword of N = 255 per lane, and its next
    // start is far off. Lines 1 to 3 take short DTU_PERIODs, so the line order puts each of them
    // ahead of line 0 once its next start is less than 256 cycles away. Their short codewords then
    // interrupt line 0's, whose payload writes go on between them. Every line sends D = 2, one
    // codeword per lane and DTU. For gap 4, line 0's codewords are the lanes' first after the reset
    // and lines 2 and 3 send three DTUs before line 1's. For gap 8, line 2 first sends three DTUs, so
    // that a count that wraps at 8 differs from one that wraps at 16, and lines 2 and 3 then send
    // seven between line 0's and line 1's. Line 1's codeword in lane 0 is so numbered gap after line
    // 0's, and the two counts differ in bit 2 or in bit 3 alone. Line 1 starts where its report, with
    // R = 4, is ready in a cycle in which one of line 0's writes is offered (for gap 8 any start from
    // 597 to 675 cycles does). A report that waited for that write would come later, and line 1 is
    // programmed at its knife edge, where one cycle more is late.
    task report_order_phase(int gap, int dint);
      int depth[4];
      int count[4];
      int offset[4];
      int spacing;
      core_reset(12);
      wait_apb_ready();
      depth = '{2, 2, 2, 2};
      if (gap == 4) begin
        count = '{1, 1, 2, 1};
        offset = '{0, 400, 270, 310};
        spacing = 80;
      end
      else begin
        count = '{1, 1, 7, 3};
        offset = '{120, ORDER_START_GAP8, 0, 420};
        spacing = 40;
      end

      // registers left at their reset values: START_SID 0, WAIT 0
      for (int l = 0; l < 4; l++) begin
        int n;
        int r;
        n = l == 0 ? 255 : 32;
        r = l == 0 ? 16 : (l == 1 ? 4 : 2);
        reg_write(line_reg(l, R_CODE), {11'b0, 5'(depth[l]), 3'b0, 5'(r), 8'(n)});
        reg_write(line_reg(l, R_DINT), l == 1 ? dint : (l == 0 ? 300 : 800));
        if (l != 0)
          reg_write(line_reg(l, R_PERIOD), l == 1 ? SHARED_PERIOD : spacing);
      end
      set_enables(4'hF);
      stream_mode = MODE_ROUND;
      round_pointer = 0;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = spacing;
        source_next[l] = edge_count + 4 + offset[l];
        for (int k = 0; k < count[l]; k++)
          send_spaced(l, clean_dtu(l, k), gap == 8 && l == 2 && k == 3 ? 240 : 0);
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      reg_check(line_reg(1, R_GOOD + 4 * C_LATE), 0);
    endtask

    // Smallest safe DINT_DELAY of line x for the lines in mask as configured now
    function int safe_dint(int x, bit [3:0] mask, bit steady);
      int depth[4];
      int length[4];
      int check[4];
      int spacing[4];
      int delay;
      for (int l = 0; l < 4; l++) begin
        depth[l] = mask[l] ? lines[l].d : 0;
        length[l] = lines[l].n;
        check[l] = lines[l].r;
        spacing[l] = lines[l].period;
      end
      delay = safe_dint_delay(depth, length, check, spacing, x, steady);
      if (delay < 0)
        fail($sformatf("no safe DINT_DELAY for line %0d of lines %b", x, mask));
      return delay;
    endfunction

    // Overruns, late DTUs, refusals and discards as the block counts them since the last call,
    // so that a phase that expects none reports them all before it fails
    int seen_counts[4][4];

    function void forget_counts();
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < 4; i++)
          seen_counts[l][i] = 0;
    endfunction

    task expect_clean(string label, bit [3:0] mask);
      bit [31:0] contract;
      bit [31:0] value;
      int found[4];
      int total;
      total = 0;
      reg_read(A_CONTRACT, contract);
      for (int l = 0; l < 4; l++) begin
        if (!mask[l])
          continue;
        reg_read(line_reg(l, R_OVERRUN), value);
        found[0] = value[15:0];
        reg_read(line_reg(l, R_LATE), value);
        found[1] = value[15:0];
        reg_read(line_reg(l, R_NOROOM), value);
        found[2] = value[15:0];
        found[3] = contract[8*l +: 8];
        for (int i = 0; i < 4; i++) begin
          int counted;
          counted = found[i] >= seen_counts[l][i] ? found[i] - seen_counts[l][i] : found[i];
          seen_counts[l][i] = found[i];
          found[i] = counted;
        end
        $display("%s: line %0d OVERRUN %0d LATE %0d NOROOM %0d CONTRACT %0d", label, l, found[0], found[1],
                 found[2], found[3]);
        total += found[0] + found[1] + found[2] + found[3];
      end
      if (total > 0)
        fail($sformatf("%s: %0d DTUs overrun, late, refused or discarded", label, total));
    endtask

    // t errors in the first payload bytes of every codeword, which the Chien search finds last,
    // so that every codeword ends with t corrections into the pool
    function dtu_c full_error_dtu(int l, int sid);
      dtu_c x;
      x = new_dtu(l, sid);
      for (int c = 0; c < x.d; c++)
        for (int p = 0; p < x.r / 2; p++)
          void'(x.add_error_at(c, p, rng));
      x.finish();
      return x;
    endfunction

    // t byte errors at random places in every codeword
    function dtu_c spread_error_dtu(int l, int sid);
      dtu_c x;
      x = new_dtu(l, sid);
      for (int c = 0; c < x.d; c++)
        x.add_errors(c, x.r / 2, rng);
      x.finish();
      return x;
    endfunction

    // exactly one byte error in every codeword
    function dtu_c single_error_dtu(int l, int sid);
      dtu_c x;
      x = new_dtu(l, sid);
      for (int c = 0; c < x.d; c++)
        x.add_errors(c, 1, rng);
      x.finish();
      return x;
    endfunction

    // one byte error in each codeword with the given chance in percent
    function dtu_c scattered_error_dtu(int l, int sid, int percent);
      dtu_c x;
      x = new_dtu(l, sid);
      for (int c = 0; c < x.d; c++)
        if (rng.range(0, 99) < percent)
          x.add_errors(c, 1, rng);
      x.finish();
      return x;
    endfunction

    task plan_go(string label, bit [3:0] mask, int limit);
      set_enables(mask);
      if (cfg_err != 0)
        fail($sformatf("%s: enables %b refused", label, cfg_err));
      tag_guard = 0;
      pattern_origin = edge_count + 16;
      wait_drained(limit);
      stream_mode = MODE_ROUND;
      set_enables(4'h0);
      wait_idle(mask);
      expect_clean(label, mask);
      check_counters(mask);
    endtask

    // Rule 4: one line at 1.6 Gb/s sends D = 16 DTUs at the full pair rate, so that both lanes
    // write the next DTU's payload while this one's last corrections go to the pool. With
    // payload writes first on a pool bank the cycle model's last report comes 2,396 cycles after
    // the last byte, within the 2,412 that the one-line DINT_DELAY of 1,865 allows, and with
    // corrections first the lanes stall and DTUs are late.
    task rule_bank_phase(int bank_dint);
      plan_reset();
      clear_counters();
      configure_line(0, 255, 16, 16, 2163, 0, 0, 0, 0);
      reg_write(line_reg(0, R_DINT), bank_dint > 0 ? bank_dint : safe_dint(0, 4'b0001, 0));
      for (int k = 0; k < 8; k++)
        send(full_error_dtu(0, k));
      plan_line(0, 8, 0, 1, 0.0);
      plan_go("rule 4, D = 16 at 1.6 Gb/s", 4'b0001, 40000);
    endtask

    // Rule 2: lines 0 and 1 send D = 2 DTUs at the full pair rate, one after the other, while
    // line 3's one D = 16 block waits to be read. With ties to the lower line, lines 0 and 1 take
    // the read-out whenever they have a block, and in the cycle model line 3's last report comes
    // 4,410 cycles after its last byte, against 4,168 with ties to the oldest block.
    task rule_age_phase(int age_dint);
      plan_reset();
      clear_counters();
      configure_line(0, 255, 2, 2, 1082, 1200, 0, 0, 0);
      configure_line(1, 255, 2, 2, 1082, 1200, 0, 0, 0);
      configure_line(3, 255, 16, 16, WORKLOAD_PERIOD, age_dint, 0, 0, 0);
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 7; k++) begin
          send(full_error_dtu(l, k));
          plan_starts[l].push_back(1082 * k + l);
        end
        plan_line(l, 7, 0, 1, 0.0);
      end
      send(full_error_dtu(3, 0));
      plan_line(3, 1, 510, 0, 0.0);
      plan_go("rule 2, oldest block first", 4'b1011, 30000);
    endtask

    // Rule 3: line 1 sends one D = 16 block at the full pair rate, and line 0 (D = 1, N = 66)
    // then sends one DTU at 400 Mb/s and the next at once at the full pair rate. With urgency as a
    // margin counted only while the next block is written, line 0's first block is not urgent
    // until its second starts, and in the cycle model the writer overtakes the read-out. Counted
    // in cycles up to the next start, the read-out leads by two units.
    task rule_urgency_phase();
      plan_reset();
      clear_counters();
      configure_line(0, 66, 10, 1, 140, 4397, 0, 0, 0);
      configure_line(1, 255, 16, 16, WORKLOAD_PERIOD, 2726, 0, 0, 0);
      for (int k = 0; k < 2; k++)
        send(full_error_dtu(0, k));
      plan_starts[0] = '{2540, 2680};
      plan_bursts[0] = '{0, 1};
      plan_line(0, 2, 0, 0, 400.0e6 / 8.0 / 105.984e6);
      send(full_error_dtu(1, 0));
      plan_line(1, 1, 0, 1, 0.0);
      plan_go("rule 3, D = 1 behind a block", 4'b0011, 20000);
    endtask

    // The cycle model's rules case for urgency: line 0 (D = 3, N = 66) sends one DTU at 400 Mb/s
    // and the next at the full pair rate, 48 in all, while lines 1 to 3 send two D = 16 blocks each
    // (the model's case has 96 and four). Line 0 runs at DINT_DELAY 1,400, below the 1,508 at which
    // four DTUs await acknowledgment at its DTU_PERIOD of 420, and the other lines at their safe value
    // for any legal traffic.
    task slow_then_fast_phase();
      plan_reset();
      clear_counters();
      configure_line(0, 66, 10, 3, 420, 1400, 0, 0, 0);
      for (int l = 1; l < 4; l++)
        configure_line(l, 255, 16, 16, WORKLOAD_PERIOD, 0, 0, 0, 0);
      for (int l = 1; l < 4; l++)
        reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 0));
      for (int k = 0; k < 48; k++) begin
        send(full_error_dtu(0, k));
        plan_bursts[0].push_back(k % 2);
      end
      for (int l = 1; l < 4; l++)
        for (int k = 0; k < 2; k++)
          send(full_error_dtu(l, k));
      plan_line(0, 48, 0, 0, 400.0e6 / 8.0 / 105.984e6);
      for (int l = 1; l < 4; l++)
        plan_line(l, 2, 0, 0, 0.0);
      plan_go("slow then fast, D = 3", 4'hF, 60000);
    endtask

    // Rule 5: four lines end D = 16 DTUs together, then line 0 sends two more at the full pair
    // rate, and lines 1 to 3 their second ones between them. With syndrome contexts held until
    // the solver takes them, the lanes fall behind and in the cycle model line 0's third DTU
    // overwrites units of its second that were not read. The lines run at their safe value for
    // any legal traffic.
    task rule_queue_phase();
      plan_reset();
      clear_counters();
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, 16, 16, WORKLOAD_PERIOD, 0, 0, 0, 0);
      for (int l = 0; l < 4; l++)
        reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 0));
      for (int k = 0; k < 3; k++)
        send(full_error_dtu(0, k));
      plan_bursts[0] = '{0, 1, 1};
      plan_line(0, 3, 0, 0, 0.0);
      for (int l = 1; l < 4; l++) begin
        for (int k = 0; k < 2; k++)
          send(full_error_dtu(l, k));
        plan_line(l, 2, 0, 0, 0.0);
      end
      plan_go("rule 5, line 0 bursts after aligned ends", 4'hF, 60000);
    endtask

    // Short and long codewords in both lanes: lines 0, 1 and 3 send D = 2, N = 255 DTUs and line 2
    // D = 16, N = 48 DTUs, all at 400 Mb/s and sharing the stream pair by pair, at their
    // steady-traffic DINT_DELAY. Line 2's short codewords wait behind long ones for the solver.
    task mixed_codeword_phase();
      plan_reset();
      clear_counters();
      for (int l = 0; l < 4; l++) begin
        if (l == 2)
          configure_line(l, 48, 2, 16, 1628, 0, 0, 0, 0);
        else
          configure_line(l, 255, 16, 2, 1082, 0, 0, 0, 0);
      end
      for (int l = 0; l < 4; l++) begin
        reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 1));
        for (int k = 0; k < (l == 2 ? 12 : 8); k++)
          send(full_error_dtu(l, k));
        plan_line(l, l == 2 ? 12 : 8, 0, 0, 0.0);
      end
      plan_go("short and long codewords", 4'hF, 40000);
    endtask

    // The lanes run leaves rule 5's phase to the four-lines run.
    task rules_phases(bit with_queue);
      ready_mode = READY_ON;
      rule_bank_phase(0);
      rule_age_phase(AGE_DINT);
      rule_urgency_phase();
      slow_then_fast_phase();
      if (with_queue)
        rule_queue_phase();
      mixed_codeword_phase();
    endtask

    // +age_dint=V runs only the rule 2 phase with line 3 at V, which is how AGE_DINT is measured, and
    // +bank_dint=V only the rule 4 phase at V
    task test_rules();
      int age_dint;
      int bank_dint;
      watchdog_edges = 400000;
      if ($value$plusargs("bank_dint=%d", bank_dint)) begin
        ready_mode = READY_ON;
        rule_bank_phase(bank_dint);
        return;
      end
      if ($value$plusargs("age_dint=%d", age_dint)) begin
        ready_mode = READY_ON;
        rule_age_phase(age_dint);
        return;
      end
      rules_phases(1);
    endtask

    // Steady traffic: four lines at 400 Mb/s end their DTUs together, at the steady-traffic
    // DINT_DELAY, for every D with the most and the fewest check bytes. Each point sends enough
    // DTUs that as many await acknowledgment as in steady traffic, and at least two.
    task steady_point(int d, int r);
      int period;
      int dint;
      int count;
      period = line_period(d, 255);
      dint = uniform_dint(d, 255, r, period, 1);
      count = (dint + 2 * 255 + 40) / period + 1;
      if (count < 2)
        count = 2;
      for (int l = 0; l < 4; l++) begin
        reg_write(line_reg(l, R_CODE), {11'b0, 5'(d), 3'b0, 5'(r), 8'd255});
        reg_write(line_reg(l, R_PERIOD), period);
        reg_write(line_reg(l, R_DINT), dint);
      end
      set_enables(4'hF);
      if (cfg_err != 0)
        fail($sformatf("steady D = %0d, R = %0d: enables %b refused", d, r, cfg_err));
      pattern_origin = edge_count + 16;
      pattern_count = 0;
      pattern_period = period;
      pattern_pairs = 4 * ((d * 255 + 1) / 2);
      stream_mode = MODE_PATTERN;
      for (int l = 0; l < 4; l++) begin
        source_next[l] = pattern_origin;
        source_spacing[l] = period;
        for (int k = 0; k < count; k++)
          send(sporadic_dtu(l, 1000 * l + k, 2));
      end
      wait_drained(count * period + dint + 20000);
      set_enables(4'h0);
      wait_idle(4'hF);
    endtask

    // Every acknowledgment is checked at its point, so the block's counts are read once at the end.
    // Accesses follow each other closely here to keep the sweep short.
    task steady_sweep();
      int gap;
      gap = apb_gap;
      apb_gap = 1;
      ready_mode = READY_ON;
      tag_guard = 0;
      clear_counters();
      for (int l = 0; l < 4; l++) begin
        reg_write(line_reg(l, R_START), 1000 * l);
        reg_write(line_reg(l, R_BUF), 0);
        reg_write(line_reg(l, R_GIVEUP), 0);
      end
      for (int r = 16; r >= 2; r -= 14)
        for (int d = 1; d <= 16; d++)
          steady_point(d, r);
      expect_clean("steady sweep, 32 points", 4'hF);
      check_counters(4'hF);
      apb_gap = gap;
    endtask

    task test_steady();
      watchdog_edges = 1000000;
      steady_sweep();
    endtask

    // +edge_dint=V +edge_na=N runs only the decode-time phase, expecting line 1 in time, which is
    // how EDGE_DINT is measured: the smallest V that passes at N = 32. Likewise +order_dint=V
    // +order_gap=G runs only the report-order phase, +shared_dint=V only the shared-lane phase and
    // +back_dint=V only the back-to-back phase, and ORDER_DINT_GAP4, ORDER_DINT_GAP8, SHARED_DINT and
    // BACK_DINT are the smallest V that pass. +due_order_dint=V, +single_order_dint=V and
    // +critical_order_dint=V run only the lane-order phase of lines 1 and 2, of lines 3 and 1 or of
    // lines 2 and 0 at V, and +critical_skip_dint=V only the critical-skip phase.
    task test_lanes();
      int edge_dint;
      int edge_na;
      int order_dint;
      int order_gap;
      int shared_dint;
      int back_dint;
      int lane_order_dint;
      watchdog_edges = 600000;
      ready_mode = READY_ON;
      if ($value$plusargs("due_order_dint=%d", lane_order_dint)) begin
        lane_order_phase(1, 2, 2, lane_order_dint);
        return;
      end
      if ($value$plusargs("single_order_dint=%d", lane_order_dint)) begin
        lane_order_phase(3, 1, 1, lane_order_dint);
        return;
      end
      if ($value$plusargs("critical_order_dint=%d", lane_order_dint)) begin
        lane_order_phase(2, 0, 2, lane_order_dint);
        return;
      end
      if ($value$plusargs("critical_skip_dint=%d", lane_order_dint)) begin
        critical_skip_phase(lane_order_dint);
        return;
      end
      if ($value$plusargs("shared_dint=%d", shared_dint)) begin
        shared_lane_phase(shared_dint, 0);
        return;
      end
      if ($value$plusargs("back_dint=%d", back_dint)) begin
        back_to_back_phase(back_dint, 0);
        return;
      end
      if ($value$plusargs("order_dint=%d", order_dint)) begin
        order_gap = 4;
        void'($value$plusargs("order_gap=%d", order_gap));
        report_order_phase(order_gap, order_dint);
        return;
      end
      if ($value$plusargs("edge_dint=%d", edge_dint)) begin
        edge_na = 32;
        void'($value$plusargs("edge_na=%d", edge_na));
        edge_phase(edge_na, edge_dint, 0);
        return;
      end
      ring_fill_phase(1200, 2, 2);
      ring_backlog_phase();
      shared_lane_phase(SHARED_DINT, 0);
      shared_lane_phase(SHARED_DINT - 1, 1);
      // the knife edge measured at N = 32, then one byte more per codeword of line 0
      edge_phase(32, EDGE_DINT, 0);
      edge_phase(32, EDGE_DINT - 1, 1);
      edge_phase(33, EDGE_DINT + 16, 0);
      edge_phase(33, EDGE_DINT + 15, 1);
      report_order_phase(4, ORDER_DINT_GAP4);
      report_order_phase(8, ORDER_DINT_GAP8);
      back_to_back_phase(BACK_DINT, 0);
      back_to_back_phase(BACK_DINT - 1, 1);
      late_block_phase();
      // due lines, one DTU each, critical order, then a critical line passed over
      lane_order_phase(1, 2, 2, DUE_ORDER_DINT);
      lane_order_phase(3, 1, 1, SINGLE_ORDER_DINT);
      lane_order_phase(2, 0, 2, CRITICAL_ORDER_DINT);
      critical_skip_phase(CRITICAL_SKIP_DINT);
      rules_phases(0);
      urgency_case(0);
      urgency_case(1);
      urgency_case(2);
    endtask

    // A reused tag. Line 0 (D = 4, N = 64, R = 8, DINT_DELAY 2,007, so L = 2,175) sends ten clean DTUs
    // at the pair rate, 16,655 cycles apart. DTU k + 8 takes the tag of DTU k and starts
    // 133,240 = DINT_DELAY + 2N + 33 + 2^17 cycles after it, so that modulo 2^17 it ends 7 cycles
    // before the acknowledgment time of DTU k. Every DTU must be acknowledged good at last byte + L
    // and delivered.
    task reuse_phase();
      localparam int SPACING = 16655;
      dtu_c sent[$];
      bit delivered;
      clear_counters();
      configure_line(0, 64, 8, 4, 400, 2007, 0, 0, 0);
      set_enables(4'b0001);
      stream_mode = MODE_ROUND;
      ready_mode = READY_ON;
      source_spacing[0] = SPACING;
      source_next[0] = edge_count + 4;
      for (int k = 0; k < 10; k++) begin
        sent.push_back(clean_dtu(0, k));
        send(sent[k]);
      end
      wait_drained(10 * SPACING + 5000);
      set_enables(4'b0000);
      wait_idle(4'b0001);
      for (int k = 8; k < 10; k++) begin
        delivered = sent[k].presented && sent[k].sent_bytes == sent[k].paylen;
        $display({"reuse: DTU %0d starts %0d cycles after DTU %0d, last byte at edge %0d, ",
                  "acknowledged good at + %0d: %0s, delivered: %0s"}, k, sent[k].t_start - sent[k - 8].t_start,
                 k - 8, sent[k].t_last, lines[0].latency(), sent[k].ack_matched ? "yes" : "no",
                 delivered ? "yes" : "no");
        if (sent[k].t_start - sent[k - 8].t_start != 8 * SPACING)
          fail($sformatf("reuse: DTU %0d started %0d cycles after DTU %0d, not %0d", k,
                         sent[k].t_start - sent[k - 8].t_start, k - 8, 8 * SPACING));
      end
      foreach (sent[k])
        if (!sent[k].presented || sent[k].sent_bytes != sent[k].paylen)
          fail($sformatf("reuse: %s was not delivered", sent[k].name()));
      expect_clean("reuse", 4'b0001);
      check_counters(4'b0001);
    endtask

    // Urgency of the lanes with a slow sender that turns fast. Lines 0 and 1 keep the reset
    // configuration (D = 16, N = 255, R = 16, DTU_PERIOD 8,644, DINT_DELAY from reset). Line 1 sends
    // SID 0 at 400 Mb/s, so that its last byte comes 8,634 cycles after its start (T0), and SID 1 from
    // T0 + 10 in every cycle that the other lines leave free. Line 0 does the same 4,000 cycles later.
    // In case A lines 2 and 3 have not been enabled since reset. In cases B and C they are enabled at
    // D = 1, N = 32, R = 4, DTU_PERIOD 2,000 with the bound's DINT_DELAY and START_SID 200 and 300.
    // In case B they send nothing. In case C each sends 14 clean DTUs 2,000 cycles apart, the first
    // at T0 - 12,000 on line 2 and T0 - 11,000 on line 3, with the 16 pairs of each spread evenly
    // over 1,990 cycles, so that each always has a DTU open whose words reach the lanes only when it
    // ends. T0 is 8,634 cycles after the traffic's origin in cases A and B and 14,000 in case C. All
    // DTUs are clean, and all must be good and delivered, none overrun.
    task urgency_case(int lines_case);
      real rate;
      real open_rate;
      int origin;
      dtu_c sent[4][$];
      string label;
      case (lines_case)
        0: label = "urgency A, lines 2 and 3 never enabled";
        1: label = "urgency B, lines 2 and 3 enabled and idle";
        default: label = "urgency C, lines 2 and 3 with DTUs open";
      endcase
      core_reset(12);
      wait_apb_ready();
      plan_reset();
      clear_counters();
      ready_mode = READY_ON;
      if (lines_case != 0) begin
        for (int l = 2; l < 4; l++)
          configure_line(l, 32, 4, 1, 2000, 0, l == 2 ? 200 : 300, 0, 0);
        for (int l = 2; l < 4; l++)
          reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 0));
        $display("%s: DINT_DELAY %0d on lines 2 and 3, bound %0d for lines 0 and 1 against %0d set", label,
                 lines[2].dint_delay, safe_dint(0, 4'hF, 0), lines[0].dint_delay);
      end

      // The last pair of a DTU at this rate comes 8,634 cycles after its first, and that of an open
      // DTU of lines 2 and 3 1,990 cycles after its first.
      rate = 4079.0 / 8634.5;
      open_rate = 31.0 / 1990.5;
      origin = lines_case == 2 ? 5366 : 0;
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 2; k++) begin
          sent[l].push_back(clean_dtu(l, k));
          send(sent[l][k]);
        end
        plan_starts[l] = '{origin + 4000 * (1 - l), origin + 4000 * (1 - l) + 8644};
        plan_bursts[l] = '{0, 0};
        plan_rates[l] = '{rate, 0.0};
        plan_line(l, 2, 0, 0, rate);
      end
      if (lines_case == 2) begin
        for (int l = 2; l < 4; l++) begin
          for (int k = 0; k < 14; k++) begin
            sent[l].push_back(clean_dtu(l, (l == 2 ? 200 : 300) + k));
            send(sent[l][k]);
            plan_starts[l].push_back(1000 * l + 2000 * k);
            plan_bursts[l].push_back(0);
            plan_rates[l].push_back(open_rate);
          end
          plan_line(l, 14, 0, 0, open_rate);
        end
      end
      plan_go(label, lines_case != 0 ? 4'hF : 4'b0011, 70000);
      for (int l = 1; l >= 0; l--)
        for (int k = 0; k < 2; k++)
          $display("%s: line %0d SID %0d starts at %0d, last byte at %0d, acknowledged as expected: %0s, delivered: %0s",
                   label, l, k, sent[l][k].t_start - pattern_origin,
                   sent[l][k].t_last - pattern_origin, sent[l][k].ack_matched ? "yes" : "no",
                   sent[l][k].presented && sent[l][k].sent_bytes == sent[l][k].paylen ? "yes" : "no");
      for (int l = 0; l < 4; l++)
        foreach (sent[l][k])
          if (!sent[l][k].presented || sent[l][k].sent_bytes != sent[l][k].paylen)
            fail($sformatf("%s: %s was not delivered", label, sent[l][k].name()));
    endtask

    // Enable while pairs without a start arrive. After a core reset line 1 is set to D = 1, N = 32,
    // R = 4, DTU_PERIOD 100, DINT_DELAY 300, and pairs without a start come on it in every cycle that
    // no DTU takes. The first edge whose pair counts in FRAMING is where the LINE_EN write takes
    // effect. With lead < 0 the trial finds it: the pairs stop 60 cycles after the clk edge that
    // first sees the request, and lead returns the cycles from that edge to the first counted pair.
    // Otherwise a clean 16-pair DTU starts offset cycles after the write takes effect, and 40 pairs
    // follow it, so FRAMING must read 40 + offset and the DTU must be acknowledged and delivered.
    task enable_trial(int offset, inout int lead);
      dtu_c x;
      longint sampled;
      bit [31:0] value;
      int counted;
      core_reset(12);
      wait_apb_ready();
      configure_line(1, 32, 4, 1, 100, 300, 0, 0, 0);
      stream_mode = MODE_ROUND;
      ready_mode = READY_ON;
      filler_line = 1;
      filler_until = 1 << 40;
      wait_edges(20);
      fork
        set_enables(4'b0010);
        begin
          wait (vif.psel === 1'b1);
          @(posedge vif.pclk);
          sampled = edge_count + 1;
          if (lead < 0) begin
            filler_until = sampled + 60;
          end
          else begin
            x = clean_dtu(1, 0);
            source_spacing[1] = 100;
            source_next[1] = sampled + lead + offset;
            send(x);
            filler_until = sampled + lead + offset + 16 + 39;
          end
        end
      join
      while (edge_count <= filler_until + 2)
        @(posedge vif.clk);
      wait_drained(3000);
      filler_line = -1;
      reg_read(A_FRAMING, value);
      counted = value[15:8];
      if (lead < 0) begin
        lead = 61 - counted;
        $display("enable: the LINE_EN write takes effect %0d cycles after the clk edge that first sees it", lead);
        if (counted < 1 || counted > 60)
          fail($sformatf("enable: FRAMING counted %0d of the pairs after the write, so it took no effect in time",
                         counted));
        lines[1].count[C_FRAMING] = counted;
      end
      else begin
        lines[1].add(C_FRAMING, 40 + offset);
        $display({"enable: DTU starts %0d cycles after the write takes effect: FRAMING %0d (expected %0d), ",
                  "acknowledged as expected: %0s, delivered: %0s"}, offset, counted, 40 + offset,
                 x.ack_matched ? "yes" : "no", x.presented && x.sent_bytes == x.paylen ? "yes" : "no");
        if (x.t_start != sampled + lead + offset)
          fail($sformatf("enable: the DTU started at edge %0d, not %0d", x.t_start, sampled + lead + offset));
        if (counted != 40 + offset)
          fail($sformatf("enable: FRAMING %0d with the DTU %0d cycles after the enable, expected %0d", counted,
                         offset, 40 + offset));
        if (!x.presented || x.sent_bytes != x.paylen)
          fail($sformatf("enable: %s was not delivered", x.name()));
      end
      set_enables(4'b0000);
      wait_idle(4'b0010);
      check_counters(4'b0010);
    endtask

    task enable_phase();
      int lead;
      lead = -1;
      enable_trial(0, lead);
      for (int offset = 0; offset < 3; offset++)
        enable_trial(offset, lead);
    endtask

    // Egress rate. Line 0 (D = 2, N = 255, R = 16, DTU_PERIOD 2,000, DINT_DELAY 2,000) sends three
    // clean DTUs with the sink always ready, so each packet of 120 beats must take 120 consecutive
    // cycles.
    task egress_phase();
      int first;
      int beats;
      longint cycles;
      clear_counters();
      configure_line(0, 255, 16, 2, 2000, 2000, 0, 0, 0);
      set_enables(4'b0001);
      ready_mode = READY_ON;
      stream_mode = MODE_ROUND;
      source_spacing[0] = 2000;
      source_next[0] = edge_count + 4;
      first = packet_spans.size();
      for (int k = 0; k < 3; k++)
        send(clean_dtu(0, k));
      wait_drained();
      set_enables(4'b0000);
      wait_idle(4'b0001);
      check_counters(4'b0001);
      beats = 0;
      cycles = 0;
      for (int i = first; i < packet_spans.size(); i++) begin
        $display("egress: packet %0d of line %0d, %0d beats in %0d cycles", i - first, packet_lines[i],
                 packet_beats[i], packet_spans[i]);
        if (packet_spans[i] != packet_beats[i])
          fail($sformatf("egress: a packet of %0d beats took %0d cycles with m_axis_tready high", packet_beats[i],
                         packet_spans[i]));
        beats += packet_beats[i];
        cycles += packet_spans[i];
      end
      if (packet_spans.size() - first != 3)
        fail($sformatf("egress: %0d packets, expected 3", packet_spans.size() - first));
      if (cycles > 0)
        $display("egress: %0d beats in %0d cycles, %0.2f bytes per cycle", beats, cycles,
                 real'(3 * 2 * (255 - 16)) / real'(cycles));
    endtask

    // Good DTUs in order with WAIT 0 must all be delivered, none refused for a pool page, at four
    // lines of 400 Mb/s. Each point reads every line's counts and fails on any DTU overrun, late,
    // refused or discarded, and on a line that delivered fewer than it sent.
    task pool_expect(string label, int count);
      bit [31:0] value;
      expect_clean(label, 4'hF);
      for (int l = 0; l < 4; l++) begin
        reg_read(line_reg(l, R_GOOD), value);
        if (value[15:0] != 16'(count))
          fail($sformatf("%s: line %0d delivered %0d of %0d good DTUs", label, l, value[15:0], count));
      end
      check_counters(4'hF);
    endtask

    // Four lines at 400 Mb/s share the stream pair by pair, each sending one pair every 4 cycles from
    // cycle l, so that their DTUs end within 3 cycles of each other, DTU_PERIOD apart. Every codeword
    // has t errors, WAIT is 0 and DINT_DELAY the bound for any legal traffic.
    task pool_together_point(int d, int r, int count, bit spread = 0, int data_seed = 0);
      int period;
      string label;
      period = line_period(d, 255);
      label = $sformatf("pool, four lines ending together at 400 Mb/s, D = %0d, R = %0d", d, r);
      plan_reset();
      clear_counters();
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, r, d, period, 0, 0, 0, 0);
      for (int l = 0; l < 4; l++)
        reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 0));
      if (data_seed != 0)
        rng = new(data_seed);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < count; k++)
          send(spread ? spread_error_dtu(l, k) : full_error_dtu(l, k));
        plan_line(l, count, l, 0, 0.5);
      end
      set_enables(4'hF);
      tag_guard = 0;
      pattern_origin = edge_count + 16;
      wait_drained(count * period + 40000);
      stream_mode = MODE_ROUND;
      set_enables(4'h0);
      wait_idle(4'hF);
      pool_expect(label, count);
    endtask

    // Four lines held to exactly 400 Mb/s, N = 255, WAIT 0, with t errors in every codeword as the
    // cycle model has them. Each DTU's pairs are spread evenly over its period. The lines start
    // together (shift 0) or lines 2 and 3 one shift later, at their steady-traffic DINT_DELAY.
    task pool_rate_point(int d, int r, int shift);
      int period;
      int count;
      real rate;
      string label;
      period = line_period(d, 255);
      count = (6 * WORKLOAD_PERIOD + period - 1) / period;
      if (count < 5)
        count = 5;
      rate = 400.0e6 / 8.0 / 105.984e6;
      label = $sformatf("pool at 400 Mb/s, D = %0d, R = %0d, lines 2 and 3 %0d cycles later", d, r, shift);
      plan_reset();
      clear_counters();
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, r, d, period, 0, 1000 * l, 0, 0);
      for (int l = 0; l < 4; l++)
        reg_write(line_reg(l, R_DINT), safe_dint(l, 4'hF, 1));
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < count; k++)
          send(full_error_dtu(l, 1000 * l + k));
        plan_line(l, count, l >= 2 ? shift : 0, 0, rate);
      end
      set_enables(4'hF);
      tag_guard = 0;
      pattern_origin = edge_count + 16;
      wait_drained(count * period + 30000);
      stream_mode = MODE_ROUND;
      set_enables(4'h0);
      wait_idle(4'hF);
      pool_expect(label, count);
    endtask

    // Four lines held to exactly 400 Mb/s, N = 255, WAIT 0, START_SID 0 on every line. Line l's DTU k
    // starts floor(k spacing) cycles after the first, lines 2 and 3 shift cycles after lines 0 and 1,
    // and pair j of a DTU of P pairs goes no sooner than floor(j span / P) cycles after its start.
    // Errors: 0 gives t in every codeword, 1 one byte error in every codeword, 2 one byte error in
    // 30% of the codewords. DINT_DELAY: the bound for any legal traffic (dint_mode 0), the
    // steady-traffic value (1), or that plus 20 (2). Every DTU is good and in order, so every one
    // must be delivered with NOROOM 0.
    task pool_exact_point(int d, int r, int period, int count, int shift, int span, real spacing,
                          int errors, int dint_mode, int off1 = 0, int off2 = 0, int off3 = 0);
      int offset[4];
      int dint[4];
      string label;
      label = $sformatf("pool at 400 Mb/s, D = %0d, R = %0d, DTU_PERIOD %0d, starts %0.1f apart, lines 2 and 3 %0d later, pairs over %0d, errors %0d, DINT_DELAY mode %0d",
                        d, r, period, spacing, shift, span, errors, dint_mode);
      offset = '{0, off1, off2, off3};
      plan_reset();
      clear_counters();
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, r, d, period, 0, 0, 0, 0);
      for (int l = 0; l < 4; l++) begin
        dint[l] = safe_dint(l, 4'hF, dint_mode != 0) + (dint_mode == 2 ? 20 : 0);
        reg_write(line_reg(l, R_DINT), dint[l]);
      end
      $display("%s: DINT_DELAY %0d", label, dint[0]);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < count; k++) begin
          case (errors)
            0: send(full_error_dtu(l, k));
            1: send(single_error_dtu(l, k));
            default: send(scattered_error_dtu(l, k, 30));
          endcase
          plan_starts[l].push_back((l >= 2 ? shift : 0) + offset[l] + longint'($floor(real'(k) * spacing)));
        end
        plan_line(l, count, 0, 0, 0.0);
        plan_span[l] = span;
      end
      set_enables(4'hF);
      tag_guard = 0;
      pattern_origin = edge_count + 16;
      wait_drained(count * period + dint[0] + 30000);
      stream_mode = MODE_ROUND;
      set_enables(4'h0);
      wait_idle(4'hF);
      pool_expect(label, count);
    endtask

    // The exact-rate points, each alone with +test=poolexact +exact=K (0 to 7). Points 0 to 5 have one
    // byte error in every codeword (30% of them in point 5) and points 6 and 7 t errors.
    task exact_points(int only);
      int p15;
      int p16;
      p15 = line_period(15, 255);
      p16 = line_period(16, 255);
      // D = 15, lines 2 and 3 1/64 period later, pairs over DTU_PERIOD - 8, DINT_DELAY at the bound
      if (only < 0 || only == 0)
        pool_exact_point(15, 2, p15, 7, p15 / 64, p15 - 8, real'(p15), 1, 0);
      // the same with all four lines starting together, at D = 15 and 16
      if (only < 0 || only == 1)
        pool_exact_point(15, 2, p15, 7, 0, p15 - 8, real'(p15), 1, 0);
      if (only < 0 || only == 2)
        pool_exact_point(16, 2, p16, 6, 0, p16 - 8, real'(p16), 1, 0);
      // D = 16, lines 2 and 3 1/64 period later
      if (only < 0 || only == 3)
        pool_exact_point(16, 2, p16, 6, p16 / 64, p16 - 8, real'(p16), 1, 0);
      // D = 15, 1/64 period apart, pairs over the whole period, steady-traffic DINT_DELAY
      if (only < 0 || only == 4)
        pool_exact_point(15, 2, p15, 7, p15 / 64, p15 - 1, real'(p15), 1, 1);
      // D = 16 with DTU_PERIOD 8,648 and starts 8,648.3 cycles apart on average, exactly 400 Mb/s,
      // pairs over 8,640 cycles, steady DINT_DELAY plus 20
      if (only < 0 || only == 5)
        pool_exact_point(16, 2, 8648, 8, 0, 8640, 8648.3, 2, 2);
      // starts together with t errors in every codeword at the steady DINT_DELAY, D = 15 and 16
      if (only < 0 || only == 6)
        pool_rate_point(15, 2, 0);
      if (only < 0 || only == 7)
        pool_rate_point(16, 2, 0);
    endtask

    task test_pool_exact();
      int only;
      int d;
      int r = 2;
      int shift = 0;
      int errors = 1;
      int dint_mode = 0;
      int span_short = 8;
      int off1 = 0;
      int off2 = 0;
      int off3 = 0;
      int period;
      int count;
      watchdog_edges = 2500000;
      ready_mode = READY_ON;
      if ($value$plusargs("xd=%d", d)) begin
        // one point of a sweep: +xd=D +xr=R +xshift=S +xerr=E +xdint=M +xspan=cycles short of DTU_PERIOD,
        // +xoff1= to +xoff3= a start offset of lines 1 to 3
        period = line_period(d, 255);
        void'($value$plusargs("xr=%d", r));
        void'($value$plusargs("xshift=%d", shift));
        void'($value$plusargs("xerr=%d", errors));
        void'($value$plusargs("xdint=%d", dint_mode));
        void'($value$plusargs("xspan=%d", span_short));
        count = (60000 + period - 1) / period;
        if (count < 7)
          count = 7;
        void'($value$plusargs("xoff1=%d", off1));
        void'($value$plusargs("xoff2=%d", off2));
        void'($value$plusargs("xoff3=%d", off3));
        pool_exact_point(d, r, period, count, shift, period - span_short, real'(period), errors, dint_mode,
                         off1, off2, off3);
        return;
      end
      if (!$value$plusargs("exact=%d", only))
        only = -1;
      exact_points(only);
    endtask

    // Every point runs to its end and reports its counts, and the run fails at its end if any did.
    // +together_d=D +together_r=R runs only the point of lines ending together at D and R (with
    // +spread the t errors at random places, +data_seed=S its data, +together_count=K DTUs a line), and
    // +rate_d=D +rate_shift=S only the point of lines at exactly 400 Mb/s at D with R = 2.
    task test_pool_rate();
      int d;
      int r;
      int s;
      int count;
      watchdog_edges = 1500000;
      ready_mode = READY_ON;
      if ($value$plusargs("together_d=%d", d) && $value$plusargs("together_r=%d", r)) begin
        if (!$value$plusargs("data_seed=%d", s))
          s = 0;
        if (!$value$plusargs("together_count=%d", count)) begin
          count = (60000 + line_period(d, 255) - 1) / line_period(d, 255);
          if (count < 7)
            count = 7;
        end
        pool_together_point(d, r, count, $test$plusargs("spread"), s);
        return;
      end
      if ($value$plusargs("rate_d=%d", d) && $value$plusargs("rate_shift=%d", r)) begin
        pool_rate_point(d, 2, r);
        return;
      end
      pool_points();
    endtask

    // Also the last part of +test=fourlines
    task pool_points();
      pool_together_point(15, 2, 7);
      pool_together_point(15, 16, 7);
      // the same with the t errors of every codeword at random places, from data seed 14
      pool_together_point(15, 16, 7, 1, 14);
      pool_together_point(16, 2, 7);
      for (int d = 15; d <= 16; d++)
        pool_rate_point(d, 2, line_period(d, 255) / 64);
    endtask

    // Lines held to exactly 400 Mb/s that also start together (also the end of +test=workload)
    task test_pool_start();
      watchdog_edges = 1000000;
      ready_mode = READY_ON;
      exact_points(1);
      exact_points(2);
      exact_points(6);
      exact_points(7);
    endtask

    task run();
      rng = new(seed * 7919 + 17);
      rs_init();
      rs_selftest(rng);
      for (int l = 0; l < 4; l++) begin
        source_cur[l] = null;
        source_pos[l] = 0;
        source_next[l] = 0;
        source_spacing[l] = 0;
        source_hold[l] = 0;
      end
      start_up();
      case (test_name)
        "workload": test_workload();
        "fullrate": test_full_rate();
        "fourlines": test_four_lines();
        "codes": test_codes();
        "tracker": test_tracker();
        "control": test_control();
        "resets": test_resets();
        "random": test_random();
        "retrain": test_retrain();
        "lanes": test_lanes();
        "rules": test_rules();
        "steady": test_steady();
        "reuse": begin
          watchdog_edges = 200000;
          reuse_phase();
        end
        "urgency": begin
          watchdog_edges = 200000;
          urgency_case(0);
          urgency_case(1);
          urgency_case(2);
        end
        "enable": begin
          watchdog_edges = 40000;
          enable_phase();
        end
        "egress": begin
          watchdog_edges = 40000;
          egress_phase();
        end
        "poolrate": test_pool_rate();
        "poolstart": test_pool_start();
        "poolexact": test_pool_exact();
        "heldblocks": test_held_blocks();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
