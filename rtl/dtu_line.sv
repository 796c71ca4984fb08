// Acknowledgment records, slot table and expected SID of one line.
// Every DTU gets a record, indexed by its tag, and the lowest free slot at its dtu_end. A DTU is decided
// as soon as its record owes no report, or when it is frozen two cycles before its acknowledgment: its
// SID is looked up among the waiting DTUs, and in the next cycle the DTU is released towards the egress,
// parked behind a gap or dropped. The acknowledgment leaves at its fixed time, from the decision or from
// the record that stored it. One comparator per slot serves the lookup, the release chain and the
// give-up search in turn.
module dtu_line
  import fec_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_n,
  input  logic [4:0]             cfg_d,
  input  logic [15:0]            cfg_dint_delay,
  input  logic [11:0]            cfg_start_sid,
  input  logic [2:0]             cfg_wait,
  input  logic [23:0]            cfg_giveup,

  input  logic [16:0]            now,
  input  logic                   dtu_open,

  // deinterleaver and read-out
  input  logic                   dtu_end,
  input  logic [TAG_BITS-1:0]    dtu_tag,
  input  logic                   overrun,
  input  logic [TAG_BITS-1:0]    overrun_tag,
  input  logic                   blk_lost,
  input  logic [TAG_BITS-1:0]    blk_lost_tag,

  // codeword reports, selected for this line
  input  logic [LANES-1:0]       cd_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0] cd_tag,
  input  logic [LANES-1:0]       cd_header,
  input  logic [LANES-1:0]       cd_ok,
  input  logic [LANES-1:0]       cd_fixed,
  input  logic [LANES-1:0][11:0] cd_sid,

  // released DTU offered to the egress, and slot return
  output logic                   release_valid,
  output logic [3:0]             release_slot,
  input  logic                   release_take,
  input  logic                   free_valid,
  input  logic [3:0]             free_slot,

  // slot map for the reorder buffer, by tag, and its page events
  output logic [TAGS-1:0]        slot_owned,
  output logic [TAGS-1:0][3:0]   slot_of,
  input  logic                   short_valid,
  input  logic [TAG_BITS-1:0]    short_tag,
  output logic                   discard_valid,
  output logic [3:0]             discard_slot,

  // tags the deinterleaver must not hand out yet
  output logic [TAGS-1:0]        tag_taken,

  output logic                   ack_valid,
  output logic                   ack_good,
  output logic [11:0]            ack_sid,
  output logic                   ack_sid_valid,

  output logic                   line_busy,
  output logic [11:0]            exp_sid,

  output logic                   ev_good,
  output logic                   ev_bad,
  output logic                   ev_late,
  output logic                   ev_overrun,
  output logic                   ev_noroom,
  output logic                   ev_dup,
  output logic                   ev_lost,
  output logic [11:0]            ev_lost_n,
  output logic [1:0]             ev_cw_fixed,
  output logic [1:0]             ev_cw_fail,
  output logic                   ev_contract
);

  localparam int SLOTS = 15;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_DECODE,
    SLOT_WAIT,
    SLOT_QUEUE
  } slot_state_t;

  // dtu_end comes two cycles after the last byte is on the pins. The record is frozen two cycles before
  // the acknowledgment cycle, DINT_DELAY + 2N + 36 cycles after the dtu_end cycle.
  localparam logic [16:0] FREEZE_OFFSET = 17'd36;

  // records
  logic [TAGS-1:0]        record_open;
  logic [TAGS-1:0]        record_decided;
  logic [TAGS-1:0]        record_good;
  logic [TAGS-1:0]        record_short;
  logic [TAGS-1:0][16:0]  record_due;
  logic [TAGS-1:0]        record_has_slot;
  logic [TAGS-1:0][3:0]   record_slot;
  logic [TAGS-1:0][5:0]   record_owed;
  logic [TAGS-1:0]        record_tainted;
  logic [TAGS-1:0]        record_failed;
  logic [TAGS-1:0]        record_overrun;
  logic [TAGS-1:0][11:0]  record_sid;
  logic [TAGS-1:0]        record_sid_valid;
  logic [TAGS-1:0]        judge;
  logic [TAGS-1:0]        judge_next;

  logic [TAGS-1:0][5:0]   owed_next;
  logic [TAGS-1:0]        failed_next;
  logic [TAGS-1:0]        overrun_next;
  logic [TAGS-1:0][11:0]  sid_next;
  logic [TAGS-1:0]        sid_valid_next;

  logic                   collision;
  logic                   open_record;
  logic [16:0]            due_time;
  logic [TAG_BITS-1:0]    newest_tag;

  // entries to the decision pipeline
  logic [TAGS-1:0]        due_in_three;
  logic [TAGS-1:0]        due_in_two;
  logic [TAGS-1:0]        freeze_judge;
  logic [TAGS-1:0]        freeze_ack;
  logic [TAGS-1:0]        due_soon;
  logic                   oldest_found;
  logic [TAG_BITS-1:0]    oldest_tag;
  logic                   early_start;
  logic                   judge_next_early;
  logic                   judge_early;
  logic [TAG_BITS-1:0]    judge_tag;

  // acknowledgment of a DTU decided early, from its record
  logic                   stored_ack_next;
  logic [2:0]             stored_ack;
  logic [TAG_BITS-1:0]    stored_tag_next;
  logic [2:0][TAG_BITS-1:0] stored_tag;

  // slot table
  slot_state_t            slot_state [SLOTS];
  logic [11:0]            slot_sid [SLOTS];
  logic [SLOTS-1:0]       slot_free;
  logic [SLOTS-1:0]       slot_waiting;
  logic [SLOTS-1:0]       slot_used;
  logic                   any_free;
  logic                   any_waiting;
  logic [3:0]             lowest_free;
  logic [3:0]             waiting_count;

  // judgment, first cycle
  logic                   judge_any;
  logic [5:0]             judge_owed;
  logic                   judge_tainted;
  logic                   judge_failed;
  logic                   judge_overrun;
  logic                   judge_has_slot;
  logic                   judge_short;
  logic [3:0]             judge_slot;
  logic [11:0]            judge_sid;
  logic                   judge_sid_valid;
  logic [11:0]            judge_sid_next;
  logic                   judge_sid_valid_next;
  logic [11:0]            judge_distance;
  logic                   in_order;
  logic                   behind;

  // judgment, second cycle
  logic                   verdict_valid;
  logic                   verdict_complete;
  logic                   verdict_failed;
  logic                   verdict_overrun;
  logic                   verdict_has_slot;
  logic                   verdict_short;
  logic                   verdict_early;
  logic [TAG_BITS-1:0]    verdict_tag;
  logic [3:0]             verdict_slot;
  logic                   verdict_duplicate;
  logic                   verdict_in_order;
  logic                   decode_clean;
  logic                   decode_good;
  logic                   room;
  logic                   duplicate;
  logic                   in_order_good;
  logic                   release_judged;
  logic                   ahead;
  logic                   park;
  logic                   refuse;
  logic                   decision_good;

  // SID search
  logic [11:0]            search_key;
  logic [SLOTS-1:0]       search_hit;
  logic                   search_any;
  logic [3:0]             search_slot;

  // expected SID, release chain, give-up
  logic [11:0]            expected;
  logic [11:0]            tail;
  logic [3:0]             queued;
  logic                   queue_in_order;
  logic                   enable_before;
  logic                   enable_load;
  logic                   search_free;
  logic                   chain_step;
  logic                   advance;
  logic                   jump;
  logic                   flush;
  logic                   line_changed;
  logic [23:0]            giveup_timer;
  logic                   timer_hit;
  logic                   probing;
  logic [11:0]            probe;
  logic                   probe_hit;
  logic                   probe_start;
  logic                   moved;
  logic                   changed;
  logic                   chain_pending;
  logic [3:0]             chain_slot;

  // offer to the egress
  logic                   offer_valid;
  logic [3:0]             offer_slot;

  // reports of this cycle
  logic [LANES-1:0]       report_accepted;
  logic [1:0]             fixed_count;
  logic [1:0]             fail_count;

  // ---------------------------------------------------------------------------------------------
  // Record updates

  // A record owes the reports of its own DTU and of an earlier late DTU of the same tag. Reports of a
  // closed record are only counted off, and reports of an open one also set its flags.
  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      owed_next[r] = record_owed[r];
      failed_next[r] = record_failed[r];
      sid_next[r] = record_sid[r];
      sid_valid_next[r] = record_sid_valid[r];
      overrun_next[r] = record_overrun[r];
      if (overrun && overrun_tag == TAG_BITS'(r))
        overrun_next[r] = 1'b1;
      if (blk_lost && blk_lost_tag == TAG_BITS'(r))
        overrun_next[r] = 1'b1;
      if (collision && dtu_tag == TAG_BITS'(r))
        overrun_next[r] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (cd_valid[k] && cd_tag[k] == TAG_BITS'(r) && owed_next[r] != 6'd0)
          owed_next[r] = owed_next[r] - 6'd1;
        if (cd_valid[k] && cd_tag[k] == TAG_BITS'(r) && record_open[r] && !judge[r]) begin
          if (!cd_ok[k])
            failed_next[r] = 1'b1;
          if (cd_ok[k] && cd_header[k] && !record_sid_valid[r]) begin
            sid_next[r] = cd_sid[k];
            sid_valid_next[r] = 1'b1;
          end
        end
      end
      // a dropped block never reports
      if (blk_lost && blk_lost_tag == TAG_BITS'(r))
        owed_next[r] = owed_next[r] > 6'(cfg_d) ? owed_next[r] - 6'(cfg_d) : 6'd0;
      // a discarded block that still reached the lanes reports under the older DTU's tag
      if (collision && dtu_tag == TAG_BITS'(r))
        owed_next[r] = owed_next[r] > 6'd47 ? 6'd63 : owed_next[r] + 6'(cfg_d);
    end
  end

  // Codeword counters
  always_comb begin
    fixed_count = 2'd0;
    fail_count = 2'd0;
    for (int k = 0; k < LANES; k++) begin
      report_accepted[k] = cd_valid[k] && record_open[cd_tag[k]] && !judge[cd_tag[k]];
      if (report_accepted[k] && cd_ok[k] && cd_fixed[k])
        fixed_count = fixed_count + 2'd1;
      if (report_accepted[k] && !cd_ok[k])
        fail_count = fail_count + 2'd1;
    end
  end

  // A tag is taken from its DTU's end until the acknowledgment is out and every report has come in.
  // The deinterleaver discards a DTU ending on a taken tag before it reaches the read-out, so a
  // collision here is only a guard. Should one get through, we discard it and mark the older DTU too,
  // because the discarded one's payload and reports carry the same tag.
  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      tag_taken[r] = (record_open[r] && !judge[r]) || record_decided[r] || record_owed[r] != 6'd0;
    end
  end

  assign collision = dtu_end && ((record_open[dtu_tag] && !judge[dtu_tag]) || record_decided[dtu_tag]);
  assign open_record = dtu_end && !collision;
  assign due_time = now + 17'(cfg_dint_delay) + 17'({cfg_n, 1'b0}) + FREEZE_OFFSET;


  // Decision entries. A frozen record that is still open is decided now, and one decided early only
  // sends its stored acknowledgment. The oldest open record may be decided early once it owes no
  // report, when no decision is in the pipeline and no open record freezes in this or the next cycle,
  // so that decisions never overlap and the stored result is in place before its own freeze.
  // One comparator per record: a due time three cycles ahead is two cycles ahead in the next cycle.
  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      due_in_three[r] = record_due[r] == now + 17'd3;
      freeze_judge[r] = record_open[r] && !record_decided[r] && due_in_two[r];
      freeze_ack[r] = record_decided[r] && due_in_two[r];
      due_soon[r] = record_open[r] && !record_decided[r] && (due_in_two[r] || due_in_three[r]);
    end
  end

  // The comparison in the cycle a tag opens still sees the previous DTU's due time, or an unknown one
  // after reset, so the copy of an opening record is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_in_two <= '0;
    end else begin
      for (int r = 0; r < TAGS; r++) begin
        due_in_two[r] <= due_in_three[r] && !(open_record && dtu_tag == TAG_BITS'(r));
      end
    end
  end

  always_comb begin
    logic [TAG_BITS-1:0] candidate;
    oldest_found = 1'b0;
    oldest_tag = '0;
    for (int i = 1; i <= TAGS; i++) begin
      candidate = newest_tag + TAG_BITS'(i);
      if (!oldest_found && record_open[candidate] && !record_decided[candidate]) begin
        oldest_found = 1'b1;
        oldest_tag = candidate;
      end
    end
  end

  assign early_start = oldest_found && record_owed[oldest_tag] == 6'd0 && !judge[oldest_tag]
                       && !(|due_soon) && !(|judge_next) && !judge_any && !verdict_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= '0;
      record_decided <= '0;
      record_has_slot <= '0;
      record_short <= '0;
      record_owed <= '0;
      record_tainted <= '0;
      record_failed <= '0;
      record_overrun <= '0;
      record_sid_valid <= '0;
      judge <= '0;
      judge_next <= '0;
      judge_next_early <= 1'b0;
      judge_early <= 1'b0;
      newest_tag <= '1;
    end else begin
      judge_next_early <= early_start;
      judge_early <= judge_next_early;
      if (open_record)
        newest_tag <= dtu_tag;
      // nothing owed at open
      if (open_record)
        assert (owed_next[dtu_tag] == 6'd0);
      for (int r = 0; r < TAGS; r++) begin
        // decisions take open records
        if (judge_next[r])
          assert (record_open[r]);
        judge_next[r] <= freeze_judge[r] || (early_start && oldest_tag == TAG_BITS'(r));
        judge[r] <= judge_next[r];
        record_owed[r] <= owed_next[r];
        if (record_open[r]) begin
          record_failed[r] <= failed_next[r];
          record_overrun[r] <= overrun_next[r];
          record_sid_valid[r] <= sid_valid_next[r];
          if (short_valid && short_tag == TAG_BITS'(r))
            record_short[r] <= 1'b1;
        end
        if (judge[r])
          record_open[r] <= 1'b0;
        if (early_start && oldest_tag == TAG_BITS'(r))
          record_decided[r] <= 1'b1;
        if (stored_ack[2] && stored_tag[2] == TAG_BITS'(r))
          record_decided[r] <= 1'b0;
        if (open_record && dtu_tag == TAG_BITS'(r)) begin
          record_open[r] <= 1'b1;
          record_decided[r] <= 1'b0;
          record_has_slot[r] <= any_free;
          record_short[r] <= 1'b0;
          record_owed[r] <= owed_next[r] > 6'd47 ? 6'd63 : owed_next[r] + 6'(cfg_d);
          record_tainted[r] <= owed_next[r] != 6'd0;
          record_failed[r] <= 1'b0;
          record_overrun[r] <= 1'b0;
          record_sid_valid[r] <= 1'b0;
        end
      end
    end
  end

  // Record data
  always_ff @(posedge clk) begin
    for (int r = 0; r < TAGS; r++) begin
      if (record_open[r])
        record_sid[r] <= sid_next[r];
      if (open_record && dtu_tag == TAG_BITS'(r)) begin
        record_due[r] <= due_time;
        record_slot[r] <= lowest_free;
      end
    end
    if (verdict_valid && verdict_early)
      record_good[verdict_tag] <= decision_good;
  end

  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      slot_owned[r] = record_open[r] && record_has_slot[r] && !record_short[r];
      slot_of[r] = record_slot[r];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slot table

  always_comb begin
    any_free = 1'b0;
    lowest_free = 4'd0;
    waiting_count = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      slot_free[i] = slot_state[i] == SLOT_FREE;
      slot_waiting[i] = slot_state[i] == SLOT_WAIT;
      slot_used[i] = slot_state[i] != SLOT_FREE;
      if (slot_free[i])
        lowest_free = 4'(i);
    end
    for (int i = 0; i < SLOTS; i++) begin
      any_free = any_free || slot_free[i];
      waiting_count = waiting_count + 4'(slot_waiting[i]);
    end
    any_waiting = |slot_waiting;
  end

  // SID search: the judged SID, else the give-up probe, else the expected SID
  always_comb begin
    if (judge_any)
      search_key = judge_sid;
    else if (probing)
      search_key = probe;
    else
      search_key = expected;
    search_slot = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      search_hit[i] = slot_state[i] == SLOT_WAIT && slot_sid[i] == search_key;
      if (search_hit[i])
        search_slot = 4'(i);
    end
    search_any = |search_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= SLOT_FREE;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (open_record && any_free && lowest_free == 4'(i))
          slot_state[i] <= SLOT_DECODE;
        if (verdict_valid && verdict_has_slot && verdict_slot == 4'(i)) begin
          if (release_judged)
            slot_state[i] <= SLOT_QUEUE;
          else if (park)
            slot_state[i] <= SLOT_WAIT;
          else
            slot_state[i] <= SLOT_FREE;
        end
        if (chain_step && chain_slot == 4'(i))
          slot_state[i] <= SLOT_QUEUE;
        if (free_valid && free_slot == 4'(i))
          slot_state[i] <= SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park)
      slot_sid[verdict_slot] <= judge_sid;
  end

  // ---------------------------------------------------------------------------------------------
  // Judgment, first cycle: look the frozen record's SID up. Events of this cycle no longer count, so the
  // lookup starts from registers. The SID and the stage flag are copied a cycle early to keep the record
  // mux off the comparators.

  // The copy holds through the second cycle, since a line's decisions are at least four cycles apart.
  always_comb begin
    judge_sid_next = 12'd0;
    judge_sid_valid_next = 1'b0;
    for (int r = 0; r < TAGS; r++) begin
      if (judge_next[r]) begin
        judge_sid_next = sid_next[r];
        judge_sid_valid_next = sid_valid_next[r];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_any <= 1'b0;
      judge_sid <= 12'd0;
      judge_sid_valid <= 1'b0;
    end else begin
      judge_any <= |judge_next;
      if (|judge_next) begin
        judge_sid <= judge_sid_next;
        judge_sid_valid <= judge_sid_valid_next;
      end
    end
  end

  always_comb begin
    judge_owed = 6'd0;
    judge_tainted = 1'b0;
    judge_failed = 1'b0;
    judge_overrun = 1'b0;
    judge_has_slot = 1'b0;
    judge_short = 1'b0;
    judge_slot = 4'd0;
    judge_tag = '0;
    for (int r = 0; r < TAGS; r++) begin
      if (judge[r]) begin
        judge_short = record_short[r];
        judge_tag = TAG_BITS'(r);
        judge_owed = record_owed[r];
        judge_tainted = record_tainted[r];
        judge_failed = record_failed[r];
        judge_overrun = record_overrun[r];
        judge_has_slot = record_has_slot[r];
        judge_slot = record_slot[r];
      end
    end
  end

  assign judge_distance = judge_sid - expected;
  assign in_order = judge_sid == tail;
  assign behind = judge_distance >= 12'd2048;

  // A DTU that reused a tag still owed reports from an earlier late DTU counts as late, because the
  // reports cannot be told apart. A waiting DTU with the same SID is looked for before the distance,
  // which keeps the result right while the release chain is behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_complete <= 1'b0;
      verdict_failed <= 1'b0;
      verdict_overrun <= 1'b0;
      verdict_has_slot <= 1'b0;
      verdict_short <= 1'b0;
      verdict_early <= 1'b0;
      verdict_tag <= '0;
      verdict_slot <= 4'd0;
      verdict_duplicate <= 1'b0;
      verdict_in_order <= 1'b0;
    end else begin
      verdict_short <= judge_short;
      verdict_early <= judge_early;
      verdict_tag <= judge_tag;
      verdict_valid <= judge_any;
      verdict_complete <= judge_owed == 6'd0 && !judge_tainted;
      verdict_failed <= judge_failed;
      verdict_overrun <= judge_overrun;
      verdict_has_slot <= judge_has_slot;
      verdict_slot <= judge_slot;
      verdict_duplicate <= search_any || behind;
      verdict_in_order <= in_order;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Judgment, second cycle: disposition and acknowledgment

  assign decode_clean = verdict_valid && verdict_complete && !verdict_failed && !verdict_overrun;
  assign decode_good = decode_clean && verdict_has_slot && !verdict_short;

  // DTUs queued in order behind a taken offer do not count as waiting room.
  assign room = waiting_count - queued < {1'b0, cfg_wait};

  // An in-order DTU that finds the offer register taken, or others queued before it, parks in its own
  // slot without the room check and extends the queue, whose end is the SID that counts as in order.
  // The release chain sends queued DTUs on in SID order as the egress takes the offer.
  assign duplicate = decode_good && verdict_duplicate;
  assign in_order_good = decode_good && !verdict_duplicate && verdict_in_order;
  assign release_judged = in_order_good && !offer_valid && queued == 4'd0;
  assign queue_in_order = in_order_good && (offer_valid || queued != 4'd0);
  assign ahead = decode_good && !verdict_duplicate && !verdict_in_order;
  assign park = (ahead && room) || queue_in_order;
  assign refuse = ahead && !room;
  assign decision_good = duplicate || release_judged || park;

  // A stored acknowledgment takes the same four cycles from the freeze as a decision does.
  always_comb begin
    stored_tag_next = '0;
    for (int r = 0; r < TAGS; r++) begin
      if (freeze_ack[r])
        stored_tag_next = TAG_BITS'(r);
    end
  end

  assign stored_ack_next = |freeze_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_ack <= 3'b000;
    end else begin
      stored_ack <= {stored_ack[1:0], stored_ack_next};
    end
  end

  always_ff @(posedge clk) begin
    stored_tag <= {stored_tag[1:0], stored_tag_next};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_good <= 1'b0;
      ack_sid <= 12'd0;
      ack_sid_valid <= 1'b0;
    end else if (stored_ack[2]) begin
      ack_valid <= 1'b1;
      ack_good <= record_good[stored_tag[2]];
      ack_sid <= record_sid_valid[stored_tag[2]] ? record_sid[stored_tag[2]] : 12'd0;
      ack_sid_valid <= record_sid_valid[stored_tag[2]];
    end else begin
      ack_valid <= verdict_valid && !verdict_early;
      ack_good <= decision_good && !verdict_early;
      ack_sid <= verdict_valid && !verdict_early && judge_sid_valid ? judge_sid : 12'd0;
      ack_sid_valid <= verdict_valid && !verdict_early && judge_sid_valid;
    end
  end

  // Pages of a dropped DTU go back to the pool.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_valid <= 1'b0;
      discard_slot <= 4'd0;
    end else begin
      discard_valid <= verdict_valid && verdict_has_slot && !release_judged && !park;
      discard_slot <= verdict_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Expected SID, release chain and give-up

  // The judgment owns the comparators and the expected SID for its two cycles.
  assign search_free = !judge_any && !verdict_valid;
  assign enable_load = cfg_enable && !enable_before && !line_busy;
  assign chain_step = search_free && !probing && chain_pending && !offer_valid;
  assign advance = release_judged || chain_step;
  assign flush = !cfg_enable && !(|record_open);
  assign timer_hit = cfg_giveup != 24'd0 && giveup_timer == cfg_giveup;
  assign probe_start = search_free && !probing && !changed && !chain_pending && any_waiting
                       && (timer_hit || flush);
  assign jump = search_free && probing && probe_hit;
  assign line_changed = park || advance || enable_load;

  // A chain step hands over the queue's head, or a DTU that waited behind a gap when none is queued.
  // A give-up finds no queue, because the chain always has the expected SID to send first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 12'd0;
      tail <= 12'd0;
      queued <= 4'd0;
      enable_before <= 1'b0;
    end else begin
      enable_before <= cfg_enable;
      if (enable_load) begin
        expected <= cfg_start_sid;
        tail <= cfg_start_sid;
        queued <= 4'd0;
      end else if (release_judged) begin
        expected <= expected + 12'd1;
        tail <= tail + 12'd1;
      end else if (queue_in_order) begin
        tail <= tail + 12'd1;
        queued <= queued + 4'd1;
      end else if (chain_step) begin
        expected <= expected + 12'd1;
        if (queued == 4'd0)
          tail <= tail + 12'd1;
        else
          queued <= queued - 4'd1;
      end else if (jump) begin
        expected <= probe - 12'd1;
        tail <= probe - 12'd1;
      end
    end
  end

  // The timer restarts a cycle after the expected SID moves, so it measures how long the current gap has
  // held the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
      giveup_timer <= 24'd1;
    end else begin
      moved <= advance || jump || enable_load;
      if (!any_waiting || moved)
        giveup_timer <= 24'd1;
      else if (giveup_timer != cfg_giveup)
        giveup_timer <= giveup_timer + 24'd1;
    end
  end

  // Release chain and give-up search act a cycle after the comparators, on registered hits. A chain step
  // is carried out in the next free cycle, so the chain moves at most every other cycle, and the probe
  // has moved one SID on when its hit is seen. The search must not start while the expected SID itself
  // waits for the chain, or the jump would pass over it, so a change holds the start back until a free
  // cycle has refreshed that check, also when a decision takes the comparators right after a jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probing <= 1'b0;
      probe <= 12'd0;
      probe_hit <= 1'b0;
      changed <= 1'b0;
      chain_pending <= 1'b0;
      chain_slot <= 4'd0;
    end else begin
      if (line_changed || jump)
        changed <= 1'b1;
      else if (search_free && !probing)
        changed <= 1'b0;
      if (chain_step || !any_waiting) begin
        chain_pending <= 1'b0;
      end else if (search_free && !probing) begin
        chain_pending <= search_any;
        chain_slot <= search_slot;
      end
      if (line_changed || jump || !any_waiting || (cfg_enable && !enable_before)) begin
        probing <= 1'b0;
        probe_hit <= 1'b0;
      end else if (probe_start) begin
        probing <= 1'b1;
        probe <= expected + 12'd1;
        probe_hit <= 1'b0;
      end else if (probing && !probe_hit && !judge_any) begin
        probe <= probe + 12'd1;
        probe_hit <= search_any;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Offer to the egress

  assign release_valid = offer_valid;
  assign release_slot = offer_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_slot <= 4'd0;
    end else begin
      if (advance) begin
        offer_valid <= 1'b1;
        offer_slot <= release_judged ? verdict_slot : chain_slot;
      end else if (release_take) begin
        offer_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Status and counter events

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
      ev_good <= 1'b0;
      ev_bad <= 1'b0;
      ev_late <= 1'b0;
      ev_overrun <= 1'b0;
      ev_noroom <= 1'b0;
      ev_dup <= 1'b0;
      ev_lost <= 1'b0;
      ev_lost_n <= 12'd0;
      ev_cw_fixed <= 2'd0;
      ev_cw_fail <= 2'd0;
      ev_contract <= 1'b0;
    end else begin
      line_busy <= dtu_open || (|record_open) || (|record_decided) || (|tag_taken) || verdict_valid
                   || (|slot_used);
      ev_good <= free_valid;
      ev_overrun <= verdict_valid && verdict_overrun;
      ev_late <= verdict_valid && !verdict_overrun && !verdict_complete;
      ev_bad <= verdict_valid && !verdict_overrun && verdict_complete && verdict_failed;
      ev_noroom <= refuse || (decode_clean && (!verdict_has_slot || verdict_short));
      ev_dup <= duplicate;
      ev_lost <= jump;
      ev_lost_n <= jump ? probe - 12'd1 - expected : 12'd0;
      ev_cw_fixed <= fixed_count;
      ev_cw_fail <= fail_count;
      ev_contract <= collision;
    end
  end

  assign exp_sid = expected;

endmodule
