// Stimulus, checks and test sequences of the gfast_fec testbench
package bench_pkg;
  import tb_pkg::*;

  class bench_c;
    // The workload's traffic is steady, so it takes the specification's steady-traffic value.
    localparam int WORKLOAD_DINT_DELAY = 8731;
    localparam int WORKLOAD_PERIOD = 8644;
    localparam int WORKLOAD_PAIRS = 8160;
    localparam int ERROR_LIMIT = 10;
    // line 1's smallest in-time DINT_DELAY in the lanes run's decode-time phase, measured at N = 32
    localparam int EDGE_DINT = 8;
    // line 1's smallest in-time DINT_DELAY in the lanes run's report-order phases, measured for both gaps
    localparam int ORDER_DINT = 12;

    localparam int MODE_ROUND = 0;
    localparam int MODE_RANDOM = 1;
    localparam int MODE_PATTERN = 2;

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
    localparam int R_CW = 12'h3C;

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
    bit [1:0] raw_line[$];
    bit [1:0] raw_valid[$];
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
    // A new DTU must not end while four of its line are pending, so a start waits
    // until at most three older DTUs can still be unacknowledged at its earliest end.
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
      return outstanding <= 3;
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
      if (chosen >= 0)
        send_pair(chosen, edge_next);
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
    // release and than the offer of the line's previous packet, and an offer still standing was
    // made no later than its release or the presentation of its line's previous packet, since the
    // egress takes an offer before it presents it. The egress takes the oldest offer, the lower
    // line first in one cycle, so an offer surely older than this packet's must not still stand.
    function void packet_start(int l);
      dtu_c x;
      dtu_c head;
      pkt_active = 1;
      pkt_line = l;
      pkt_pos = 0;
      pkt_bad = 0;
      pkt_dtu = null;
      if (lines[l].sendq.size() == 0 || lines[l].sendq[0].presented)
        void'(lines[l].release_early(MARGIN));
      if (lines[l].sendq.size() == 0 || lines[l].sendq[0].presented) begin
        fail($sformatf("packet on line %0d with no DTU released", l));
        return;
      end
      x = lines[l].sendq[0];
      pkt_dtu = x;
      if (!x.rel_fuzzy && now_edge < x.rel_edge)
        fail($sformatf("%s starts at edge %0d, before its acknowledgment at %0d", x.name(), now_edge, x.rel_edge));
      x.offer_lo = x.rel_lo > lines[l].last_offer_lo ? x.rel_lo : lines[l].last_offer_lo;
      x.offer_hi = offer_bound(l, x);
      for (int m = 0; m < 4; m++) begin
        bit exact;
        if (m == l || lines[m].sendq.size() == 0)
          continue;
        head = lines[m].sendq[0];
        if (head.presented)
          continue;
        head.offer_hi = offer_bound(m, head);
        exact = head.rel_exact && x.rel_exact && head.offer_hi == head.rel_lo && x.offer_hi == x.offer_lo;
        if (head.offer_hi < x.offer_lo || (exact && m < l && head.offer_hi == x.offer_lo))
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
        if (vif.m_axis_tlast && pkt_pos < pkt_dtu.paylen)
          fail($sformatf("%s: tlast after %0d of %0d bytes", pkt_dtu.name(), pkt_pos, pkt_dtu.paylen));
      end
      if (vif.m_axis_tlast) begin
        if (pkt_dtu != null) begin
          lines[pkt_line].on_sent(pkt_dtu);
          delivered_bytes += pkt_dtu.window_bytes;
        end
        packets_seen++;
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
      bit [3:0] was_busy;
      bit [3:0] accepted;
      line_model_c m;
      word = addr & 12'hFFC;
      if (!is_mapped(word))
        return 1;
      if (word == A_LINE_EN) begin
        if (!strb[0])
          return 0;
        refused = 0;
        accepted = 0;
        for (int i = 0; i < 4; i++) begin
          was_enabled[i] = lines[i].enabled;
          was_busy[i] = lines[i].busy();
        end
        for (int i = 0; i < 4; i++) begin
          if (data[i] && !was_enabled[i]) begin
            bit clash;
            clash = 0;
            for (int j = 0; j < 4; j++)
              if (j != i && regions_overlap(i, j) &&
                  ((was_enabled[j] && data[j]) || was_busy[j] || (j < i && accepted[j])))
                clash = 1;
            if (!lines[i].config_valid() || clash) begin
              refused[i] = 1;
            end
            else begin
              accepted[i] = 1;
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
        R_BUF: begin
          m.buf_base = merged[10:0];
          m.buf_slots = merged[19:16];
        end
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

    task configure_line(int l, int n, int r, int d, int period, int dint, int start_sid,
                        int base, int slots, int giveup);
      reg_write(line_reg(l, R_CODE), {11'b0, 5'(d), 3'b0, 5'(r), 8'(n)});
      reg_write(line_reg(l, R_PERIOD), period);
      reg_write(line_reg(l, R_DINT), dint);
      reg_write(line_reg(l, R_START), start_sid);
      reg_write(line_reg(l, R_BUF), {12'b0, 4'(slots), 5'b0, 11'(base)});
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
    task wait_idle(bit [3:0] mask);
      bit [31:0] status;
      int tries;
      wait_drained();
      tries = 0;
      do begin
        reg_read(A_STATUS, status);
        tries++;
      end while ((status[3:0] & mask) != 0 && tries < 60);
      if ((status[3:0] & mask) != 0)
        fail($sformatf("STATUS %08h: lines %b still busy", status, status[3:0] & mask));
      for (int l = 0; l < 4; l++)
        if (mask[l] && lines[l].busy())
          fail($sformatf("model of line %0d still busy", l));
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
      watchdog_edges = 60000;
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, 16, 16, WORKLOAD_PERIOD, workload_dint, 0, l * 512, 1, 0);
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
      end
      check_counters(4'hF);
      window_us = real'(window_end - window_start) * period_ns / 1000.0;
      $display("FIGURE coded_mbps %0.1f", real'(accepted_bytes) * 8.0 / window_us);
      $display("FIGURE delivered_mbps %0.1f", real'(delivered_bytes) * 8.0 / window_us);
      $display("workload: DINT_DELAY %0d, %0d of %0d window bytes decoded in time, %0d delivered",
               workload_dint, accepted_bytes, 4 * 2 * 4080, delivered_bytes);
    endtask

    // One line at the full pair rate, DTUs as close as the tag limit allows
    task full_rate_phase(int d, int n, int r, int dint, int count);
      int slot_words;
      int slots;
      int spacing;
      int pairs;
      clear_counters();
      slot_words = (d * (n - r) + 7) / 8;
      slots = 2048 / slot_words;
      if (slots > 15)
        slots = 15;
      pairs = (d * n + 1) / 2;
      spacing = (dint + 2 * n + 40) / 4 + 1;
      if (spacing < pairs)
        spacing = pairs;
      configure_line(0, n, r, d, spacing, dint, 0, 0, slots, 0);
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
      watchdog_edges = 100000;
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
      configure_line(0, 255, 16, 16, 2040, 0, 7, 0, 4, 0);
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
    endtask

    // Four lines ending DTUs together
    // Four lines ending DTUs together, then line 0 alone at the full pair rate
    task aligned_phase(int d, int n, int r, int dint, int period, int slots, int rounds, int bursts);
      clear_counters();
      for (int l = 0; l < 4; l++)
        configure_line(l, n, r, d, period, dint, 0, 512 * l, slots, 0);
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

    // Four lines with one codeword per DTU, so that both lanes must share the load
    // At 400 Mb/s (DTU_PERIOD 540) even steady traffic needs a DINT_DELAY of 2,356, and four tags
    // allow at most 1,609, so we run at DTU_PERIOD 660 (328 Mb/s), where the model's steady bound
    // is 1,591.
    task single_codeword_phase(int count);
      int period;
      clear_counters();
      period = 660;
      for (int l = 0; l < 4; l++)
        configure_line(l, 255, 16, 1, period, 1591, 100 * l, 512 * l, 15, 0);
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
      end
      check_counters(4'hF);
    endtask

    task test_four_lines();
      watchdog_edges = 160000;
      ready_mode = READY_ON;
      tag_guard = 0;
      // Line 0's full-rate DTU after the aligned ends is not steady traffic, so the lines need
      // the DINT_DELAY that is safe for any legal traffic, which is the reset value.
      aligned_phase(16, 255, 16, DINT_DELAY_RESET, WORKLOAD_PERIOD, 1, 1, 2);
      aligned_phase(8, 200, 8, 6600, 6780, 2, 2, 0);
      // With N = 32 a full ring of 64 words holds eight codewords of a line, so each lane keeps a
      // line's eight codeword descriptors at once.
      aligned_phase(16, 32, 4, 5000, 1400, 2, 3, 0);
      single_codeword_phase(12);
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
        configure_line(l, n_values[l], r_values[l], d, 64, 3000, start_base + 97 * l, 512 * l, 4, 0);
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
      watchdog_edges = 90000;
      ready_mode = READY_ON;
      configure_line(0, 64, 8, 2, 64, 400, 0, 0, 4, 0);
      configure_line(1, 64, 8, 2, 64, 400, 0, 512, 8, 2500);
      configure_line(2, 64, 8, 2, 64, 400, 0, 1024, 3, 0);
      configure_line(3, 64, 8, 2, 64, 400, 0, 1536, 2, 0);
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

      // four slots: a dropped duplicate must have freed its own, so three wait and the fourth is refused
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

      // three slots: two DTUs wait, the next ones find no room
      send_spaced(2, failing_dtu(2, 0, 1));
      send_spaced(2, clean_dtu(2, 1));
      send_spaced(2, clean_dtu(2, 2));
      send_spaced(2, clean_dtu(2, 3));
      send_spaced(2, clean_dtu(2, 4));
      send_spaced(2, clean_dtu(2, 0));
      send_spaced(2, clean_dtu(2, 3));
      send_spaced(2, clean_dtu(2, 4));

      // the expected SID moves when the gap has been waited for, not before
      while (waiter.wait_edge < 0)
        @(posedge vif.clk);
      while (edge_count < waiter.wait_edge + 2500 - 150)
        @(posedge vif.clk);
      reg_check(line_reg(1, R_EXP_SID), 0);
      while (edge_count < waiter.wait_edge + 2500 + 40)
        @(posedge vif.clk);
      reg_check(line_reg(1, R_EXP_SID), 0);
      wait_drained();
      if (lines[1].count[C_LOST] != 1)
        fail("model: the give-up on line 1 did not happen");
      if (lines[2].count[C_NOROOM] != 2)
        fail("model: line 2 did not refuse two DTUs");
      if (lines[0].count[C_NOROOM] != 1 || lines[0].exp_sid != 13)
        fail("model: line 0 did not fill its four slots as planned");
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

      // egress held off: released DTUs keep their slots, so later ones find none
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
      if (lines[3].count[C_NOROOM] != 2)
        fail("model: line 3 did not refuse two DTUs with the egress stopped");
      send_spaced(3, clean_dtu(3, 2));
      send_spaced(3, clean_dtu(3, 3));
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      check_all_regs();

      // Nine slots on line 3 with the egress held: eight DTUs take a slot, one of them in the offer and
      // seven waiting, so the last two find no room, as the slots above BUF_SLOTS stay out of use
      clear_counters();
      configure_line(3, 32, 4, 1, 64, 100, 50, 1536, 9, 0);
      set_enables(4'b1000);
      ready_mode = READY_OFF;
      source_spacing[3] = 80;
      source_next[3] = edge_count + 4;
      for (int k = 0; k < 10; k++)
        send_spaced(3, clean_dtu(3, 50 + k));
      while (!sources_empty())
        @(posedge vif.clk);
      wait_edges(600);
      ready_mode = READY_ON;
      wait_drained();
      if (lines[3].count[C_NOROOM] != 2)
        fail($sformatf("model: line 3 refused %0d DTUs with the egress stopped, not 2", lines[3].count[C_NOROOM]));
      send_spaced(3, clean_dtu(3, 58));
      send_spaced(3, clean_dtu(3, 59));
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      check_counters(4'b1000);
    endtask

    // Registers, refusals, enable and disable sequences, framing and the tag limit
    task test_control();
      dtu_c x;
      bit [31:0] value;
      bit slverr;
      bit ended;
      watchdog_edges = 90000;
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
      configure_line(0, 128, 8, 4, 64, 800, 0, 0, 6, 0);
      configure_line(1, 31, 8, 4, 64, 800, 0, 512, 2, 0);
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
      reg_write(line_reg(1, R_BUF), {12'b0, 4'd0, 5'b0, 11'd512});
      set_enables(4'b0011);
      reg_write(line_reg(1, R_BUF), {12'b0, 4'd15, 5'b0, 11'd1900});
      set_enables(4'b0011);
      reg_write(line_reg(1, R_BUF), {12'b0, 4'd2, 5'b0, 11'd300});
      set_enables(4'b0011);
      reg_check(A_CFG_ERR);
      reg_write(line_reg(1, R_BUF), {12'b0, 4'd2, 5'b0, 11'd512});
      set_enables(4'b0011);
      reg_check(A_CFG_ERR);
      reg_write(line_reg(1, R_CODE), {11'b0, 5'd4, 3'b0, 5'd8, 8'd128});
      reg_check(line_reg(1, R_CODE));
      reg_check(A_STATUS);
      set_enables(4'b0000);
      reg_write(line_reg(1, R_BUF), {12'b0, 4'd2, 5'b0, 11'd300});
      set_enables(4'b0011);
      reg_check(A_CFG_ERR);
      reg_check(A_LINE_EN);
      set_enables(4'b0001);
      reg_write(line_reg(1, R_BUF), {12'b0, 4'd2, 5'b0, 11'd512});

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
      configure_line(0, 77, 6, 5, 200, 700, 3000, 0, 6, 0);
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
      configure_line(2, 64, 8, 8, 300, 900, 0, 1024, 4, 0);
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
      configure_line(3, 64, 8, 2, 64, 400, 0, 1536, 4, 0);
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

      // A fifth DTU pending is discarded before the read-out, and the four in flight keep
      // their tags. The fifth comes again, and so does the first, as a copy of a delivered DTU.
      configure_line(1, 32, 2, 1, 16, 300, 0, 512, 15, 0);
      set_enables(4'b1111);
      source_spacing[1] = 16;
      source_next[1] = edge_count + 4;
      tag_guard = 0;
      for (int k = 0; k < 5; k++)
        send(clean_dtu(1, k));
      wait_drained();
      tag_guard = 1;
      if (lines[1].count[C_OVERRUN] != 0 || lines[1].count[C_CONTRACT] != 1)
        fail("model: the fifth DTU did not meet a pending tag");
      send(clean_dtu(1, 0));
      send(clean_dtu(1, 4));
      wait_drained();
      reg_check(A_CONTRACT);
      reg_check(line_reg(1, R_EXP_SID), 0);

      // late DTUs on lines 0 and 3, judged while their reports are still owed
      set_enables(4'b0110);
      wait_idle(4'b1001);
      configure_line(0, 255, 16, 16, 2040, 0, 9, 0, 1, 0);
      configure_line(3, 255, 16, 16, 2040, 0, 40, 1536, 1, 0);
      expect_enables(4'b1111, 4'b0000);
      x = clean_dtu(0, 9);
      x.expect_late = 1;
      send(x);
      x = clean_dtu(3, 40);
      x.expect_late = 1;
      send(x);
      wait_drained();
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

      overlap_cases();
    endtask

    task write_buffer(int l, int base, int slots);
      reg_write(line_reg(l, R_BUF), {12'b0, 4'(slots), 5'b0, 11'(base)});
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

    // Buffer regions met exactly and by one word, from above and below, on idle lines
    task overlap_cases();
      for (int l = 0; l < 4; l++) begin
        reg_write(line_reg(l, R_CODE), {11'b0, 5'd16, 3'b0, 5'd16, 8'd255});
        write_buffer(l, 512 * l, 1);
      end

      // line 0 written above and below an enabled line 3 (478 words at 1,000)
      write_buffer(3, 1000, 1);
      expect_enables(4'b1000, 4'b0000);
      write_buffer(0, 1478, 1);
      expect_enables(4'b1001, 4'b0000);
      expect_enables(4'b1000, 4'b0000);
      write_buffer(0, 1477, 1);
      expect_enables(4'b1001, 4'b0001);
      write_buffer(0, 522, 1);
      expect_enables(4'b1001, 4'b0000);
      expect_enables(4'b1000, 4'b0000);
      write_buffer(0, 523, 1);
      expect_enables(4'b1001, 4'b0001);

      // line 3 written last, against line 0 accepted in the same write
      expect_enables(4'b0000, 4'b0000);
      write_buffer(0, 522, 1);
      write_buffer(3, 44, 1);
      expect_enables(4'b1001, 4'b0000);
      expect_enables(4'b0000, 4'b0000);
      write_buffer(3, 45, 1);
      expect_enables(4'b1001, 4'b1000);

      // a CODE write that halves line 3's region clears line 0
      expect_enables(4'b0000, 4'b0000);
      reg_write(line_reg(3, R_CODE), {11'b0, 5'd8, 3'b0, 5'd16, 8'd255});
      reg_check(line_reg(3, R_PAYLOAD));
      expect_enables(4'b1001, 4'b0000);

      // line 3's last word under line 1, with lines 1 and 2 enabled first
      expect_enables(4'b0000, 4'b0000);
      write_buffer(1, 283, 1);
      write_buffer(2, 1090, 2);
      expect_enables(4'b0110, 4'b0000);
      expect_enables(4'b1110, 4'b1000);
      check_all_regs();
      expect_enables(4'b0000, 4'b0000);
    endtask

    // Resets of each domain alone
    task reset_setup();
      configure_line(0, 100, 10, 4, 100, 1500, 11, 0, 8, 50000);
      configure_line(1, 77, 8, 3, 100, 1500, 222, 512, 8, 0);
      configure_line(2, 64, 4, 5, 100, 1500, 4000, 1024, 8, 123456);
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
      configure_line(0, 64, 8, 2, 64, 400, 100, 0, 6, 0);
      configure_line(1, 64, 8, 2, 64, 400, 3000, 512, 6, 0);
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
        configure_line(l, 32, 4, 1, 16, 100, 0, 512 * l, 4, GIVEUP_BASE + 4 * round + l - 6);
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

    task test_retrain();
      watchdog_edges = 60000;
      retrain_phase();
      clear_counters();
      ready_mode = READY_ON;
      for (int round = 0; round < 3; round++)
        giveup_round(round);
      check_counters(4'hF);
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
      int slot_words;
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
      for (int l = 0; l < 4; l++) begin
        slot_words = (d[l] * (n[l] - r[l]) + 7) / 8;
        configure_line(l, n[l], r[l], d[l], (dint + 2 * n[l] + 40) / 4 + 16, dint, rng.range(0, 4095), 512 * l,
                       512 / slot_words > 15 ? 15 : 512 / slot_words,
                       rng.chance(50) ? 0 : 3 * (dint + 2 * n[l] + 40) + rng.range(5000, 9000));
      end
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
    // the solver the line is skipped, and its ring in each lane fills with eight whole codewords,
    // which is the most that the eight descriptors of a (lane, line) hold.
    task ring_fill_phase(int offset, int big_count, int small_count);
      dtu_c x;
      clear_counters();
      for (int l = 0; l < 4; l++)
        if (l == 2)
          configure_line(l, 32, 2, 16, 420, 3000, 200, 512 * l, 6, 0);
        else
          configure_line(l, 255, 16, 2, 780, 3000, 100 * l, 512 * l, 6, 0);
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

    // Decode time, cycle-exact. Line 0 (D = 16, N = na, R = 2) and line 1 (D = 4, N = 255, R = 16)
    // each send one clean DTU, pair by pair in turn, so line 0 ends first and its codewords share
    // the lanes word by word with line 1's. A lane takes one byte per cycle, so one more byte per
    // codeword of line 0 (eight per lane) costs line 1 sixteen cycles from its last byte to its
    // last report: line 0's DTU ends 16 cycles later, its lane work takes 8 more and line 1's
    // DTU ends 8 cycles later. Line 1 is programmed at the knife edge: at DINT_DELAY dint its
    // last report comes exactly 3 cycles before the acknowledgment, and one cycle less is late.
    // A word of check bytes only, such as the one-byte last word when N mod 4 = 1, carries no
    // payload write and so may not cost a cycle either.
    task edge_phase(int na, int dint, bit late);
      dtu_c x;
      clear_counters();
      configure_line(0, na, 2, 16, 4000, 3000, 10, 0, 4, 0);
      configure_line(1, 255, 16, 4, 4000, dint, 20, 512, 4, 0);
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

    // A short DTU decoded beside a long one. Line 0 sends one clean DTU of D = 2, N = 255; line 1
    // starts 300 cycles later with one clean DTU of D = 2, N = 32, R = 2 at DINT_DELAY 0, so it is
    // acknowledged 2N + 40 = 104 cycles after its last byte. Each lane holds one codeword of each
    // line and takes their words in turn, so line 1's codeword reaches its last syndrome byte
    // about 17 + 2N = 81 cycles after its last byte and reports R + t + 8 = 11 cycles later, 92 in
    // all, inside the 101 cycles that the acknowledgment leaves. While it waits, line 0's payload
    // writes go on in the same lane; a report may wait only for a payload write of its own
    // codeword, so line 1's DTU must be in time.
    task shared_lane_phase();
      dtu_c x;
      clear_counters();
      configure_line(0, 255, 16, 2, 4000, 3000, 10, 0, 4, 0);
      configure_line(1, 32, 2, 2, 4000, 0, 20, 512, 4, 0);
      set_enables(4'b0011);
      stream_mode = MODE_ROUND;
      round_pointer = 1;
      for (int l = 0; l < 2; l++) begin
        source_spacing[l] = 4000;
        source_next[l] = edge_count + 4 + (l == 1 ? 300 : 0);
        send(clean_dtu(l, l == 0 ? 10 : 20));
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'h3);
      expect_zero(0, C_LATE, "late");
      expect_zero(1, C_LATE, "late");
      check_counters(4'h3);
    endtask

    // Report order behind payload writes, cycle-exact. A lane numbers its codewords from its reset
    // with a 4-bit count, and a report waits for an offered payload write only when the write
    // carries the report's own count. Line 0 sends one codeword of N = 255 per lane, and its payload
    // writes go on while short codewords of lines 1 to 3 are decoded beside it. Line 1's codeword in
    // lane 0 is numbered gap after line 0's (4 or 8, so that the two counts differ in bit 2 or in
    // bit 3 alone), and with R = 4 it is ready to report in a cycle where one of line 0's writes is
    // offered. A report that waited for that write would come three cycles later, and line 1 is
    // programmed at its knife edge, where one cycle more is late.
    // For gap 4, lines 2 and 3 send three DTUs of D = 2 between line 0's and line 1's. For gap 8,
    // line 3 first sends a DTU of D = 6, so that line 0's codeword is not the lane's first after the
    // reset, and then lines 2 and 3 put seven codewords into lane 0 between line 0's and line 1's.
    task report_order_phase(int gap, int dint);
      int depth[4];
      int count[4];
      int offset[4];
      int spacing;
      core_reset(12);
      wait_apb_ready();
      if (gap == 4) begin
        depth = '{2, 2, 2, 2};
        count = '{1, 1, 2, 1};
        offset = '{0, 400, 270, 310};
        spacing = 80;
      end
      else begin
        depth = '{2, 2, 8, 6};
        count = '{1, 1, 1, 2};
        offset = '{0, 880, 240, 0};
        spacing = 300;
      end

      // registers left at their reset values: START_SID 0, BUF base 512 * line
      for (int l = 0; l < 4; l++) begin
        int n;
        int r;
        n = l == 0 ? 255 : 32;
        r = l == 0 ? 16 : (l == 1 ? 4 : 2);
        reg_write(line_reg(l, R_CODE), {11'b0, 5'(depth[l]), 3'b0, 5'(r), 8'(n)});
        reg_write(line_reg(l, R_DINT), l == 1 ? dint : (l == 0 ? 300 : 800));
        if (count[l] > 1) begin
          reg_write(line_reg(l, R_PERIOD), spacing);
          reg_write(line_reg(l, R_BUF), {12'b0, 4'(4), 5'b0, 11'(512 * l)});
        end
      end
      set_enables(4'hF);
      stream_mode = MODE_ROUND;
      round_pointer = 0;
      for (int l = 0; l < 4; l++) begin
        source_spacing[l] = spacing;
        source_next[l] = edge_count + 4 + offset[l];
        for (int k = 0; k < count[l]; k++)
          send(clean_dtu(l, k));
      end
      wait_drained();
      set_enables(4'h0);
      wait_idle(4'hF);
      reg_check(line_reg(1, R_GOOD + 4 * C_LATE), 0);
    endtask

    // +edge_dint=V +edge_na=N runs only the decode-time phase, expecting line 1 in time, which is
    // how EDGE_DINT is measured: the smallest V that passes at N = 32. Likewise +order_dint=V
    // +order_gap=G runs only the report-order phase, and ORDER_DINT is the smallest V that passes.
    task test_lanes();
      int edge_dint;
      int edge_na;
      int order_dint;
      int order_gap;
      watchdog_edges = 100000;
      ready_mode = READY_ON;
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
      shared_lane_phase();
      // the knife edge measured at N = 32, then one byte more per codeword of line 0
      edge_phase(32, EDGE_DINT, 0);
      edge_phase(32, EDGE_DINT - 1, 1);
      edge_phase(33, EDGE_DINT + 16, 0);
      edge_phase(33, EDGE_DINT + 15, 1);
      report_order_phase(4, ORDER_DINT);
      report_order_phase(8, ORDER_DINT);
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
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
