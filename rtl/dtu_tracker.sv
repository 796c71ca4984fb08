// DTU tracker: four line trackers, the time base for acknowledgments, and the choice of the next DTU
// for the egress. Each line offers at most one released DTU at a time, and the egress takes the oldest
// offer, so DTUs of different lines leave in the order they were released.
module dtu_tracker
  import fec_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration
  input  logic [3:0]             cfg_enable,
  input  logic [3:0][7:0]        cfg_n,
  input  logic [3:0][4:0]        cfg_d,
  input  logic [3:0][15:0]       cfg_dint_delay,
  input  logic [3:0][11:0]       cfg_start_sid,
  input  logic [3:0][2:0]        cfg_wait,
  input  logic [3:0][23:0]       cfg_giveup,

  // deinterleavers and read-out
  input  logic [3:0]             dtu_open,
  input  logic [3:0]             dtu_end,
  input  logic [3:0][TAG_BITS-1:0] dtu_tag,
  input  logic [3:0]             overrun,
  input  logic [3:0][TAG_BITS-1:0] overrun_tag,
  input  logic [3:0]             blk_lost,
  input  logic [3:0][TAG_BITS-1:0] blk_lost_tag,

  // codeword reports from the lanes
  input  logic [LANES-1:0]       cd_valid,
  input  logic [LANES-1:0][1:0]  cd_line,
  input  logic [LANES-1:0][TAG_BITS-1:0] cd_tag,
  input  logic [LANES-1:0][3:0]  cd_cw,
  input  logic [LANES-1:0]       cd_ok,
  input  logic [LANES-1:0]       cd_fixed,
  input  logic [LANES-1:0][11:0] cd_sid,

  // slot map and page events of the reorder buffer, [line][tag]
  output logic [3:0][TAGS-1:0]   slot_owned,
  output logic [3:0][TAGS-1:0][3:0] slot_of,
  input  logic                   short_valid,
  input  logic [1:0]             short_line,
  input  logic [TAG_BITS-1:0]    short_tag,
  output logic [3:0]             discard_valid,
  output logic [3:0][3:0]        discard_slot,
  output logic [3:0][TAGS-1:0]   tag_taken,

  // egress
  output logic                   release_valid,
  output logic [1:0]             release_line,
  output logic [3:0]             release_slot,
  input  logic                   release_ready,
  input  logic                   free_valid,
  input  logic [1:0]             free_line,
  input  logic [3:0]             free_slot,

  // acknowledgments
  output logic [3:0]             ack_valid,
  output logic [47:0]            ack_sid,
  output logic [3:0]             ack_good,
  output logic [3:0]             ack_sid_valid,

  // status and counter events
  output logic [3:0]             line_busy,
  output logic [3:0][11:0]       exp_sid,
  output logic [3:0]             ev_good,
  output logic [3:0]             ev_bad,
  output logic [3:0]             ev_late,
  output logic [3:0]             ev_overrun,
  output logic [3:0]             ev_noroom,
  output logic [3:0]             ev_dup,
  output logic [3:0]             ev_lost,
  output logic [3:0][11:0]       ev_lost_n,
  output logic [3:0][1:0]        ev_cw_fixed,
  output logic [3:0][1:0]        ev_cw_fail,
  output logic [3:0]             ev_contract
);

  logic [16:0]           now;
  logic [LANES-1:0]      report_header;
  logic [3:0]            line_release_valid;
  logic [3:0][3:0]       line_release_slot;
  logic [3:0]            line_release_take;
  logic [3:0]            line_free;

  // offer age: older[i][j] is set while line i's offer is older than line j's
  logic [3:0][3:0]       older;
  logic [3:0][3:0]       older_now;
  logic [3:0]            offer_before;
  logic [3:0]            offer_new;
  logic [3:0]            oldest;
  logic [1:0]            oldest_line;

  // Time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 17'd0;
    end else begin
      now <= now + 17'd1;
    end
  end

  // Header codeword
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      report_header[k] = cd_cw[k] == 4'd0;
    end
  end

  // Line trackers
  for (genvar l = 0; l < 4; l++) begin : g_line
    logic [LANES-1:0] line_cd_valid;

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        line_cd_valid[k] = cd_valid[k] && cd_line[k] == 2'(l);
      end
    end

    assign line_free[l] = free_valid && free_line == 2'(l);

    dtu_line #(
      .LANES (LANES)
    ) u_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .cfg_enable     (cfg_enable[l]),
      .cfg_n          (cfg_n[l]),
      .cfg_d          (cfg_d[l]),
      .cfg_dint_delay (cfg_dint_delay[l]),
      .cfg_start_sid  (cfg_start_sid[l]),
      .cfg_wait       (cfg_wait[l]),
      .cfg_giveup     (cfg_giveup[l]),
      .now            (now),
      .dtu_open       (dtu_open[l]),
      .dtu_end        (dtu_end[l]),
      .dtu_tag        (dtu_tag[l]),
      .overrun        (overrun[l]),
      .overrun_tag    (overrun_tag[l]),
      .blk_lost       (blk_lost[l]),
      .blk_lost_tag   (blk_lost_tag[l]),
      .cd_valid       (line_cd_valid),
      .cd_tag         (cd_tag),
      .cd_header      (report_header),
      .cd_ok          (cd_ok),
      .cd_fixed       (cd_fixed),
      .cd_sid         (cd_sid),
      .release_valid  (line_release_valid[l]),
      .release_slot   (line_release_slot[l]),
      .release_take   (line_release_take[l]),
      .free_valid     (line_free[l]),
      .free_slot      (free_slot),
      .slot_owned     (slot_owned[l]),
      .slot_of        (slot_of[l]),
      .short_valid    (short_valid && short_line == 2'(l)),
      .short_tag      (short_tag),
      .discard_valid  (discard_valid[l]),
      .discard_slot   (discard_slot[l]),
      .tag_taken      (tag_taken[l]),
      .ack_valid      (ack_valid[l]),
      .ack_good       (ack_good[l]),
      .ack_sid        (ack_sid[12*l +: 12]),
      .ack_sid_valid  (ack_sid_valid[l]),
      .line_busy      (line_busy[l]),
      .exp_sid        (exp_sid[l]),
      .ev_good        (ev_good[l]),
      .ev_bad         (ev_bad[l]),
      .ev_late        (ev_late[l]),
      .ev_overrun     (ev_overrun[l]),
      .ev_noroom      (ev_noroom[l]),
      .ev_dup         (ev_dup[l]),
      .ev_lost        (ev_lost[l]),
      .ev_lost_n      (ev_lost_n[l]),
      .ev_cw_fixed    (ev_cw_fixed[l]),
      .ev_cw_fail     (ev_cw_fail[l]),
      .ev_contract    (ev_contract[l])
    );
  end

  // Oldest offer. A new offer is younger than every standing one, and offers made in the same cycle
  // count the lower line as older.
  assign offer_new = line_release_valid & ~offer_before;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (offer_new[i] && offer_new[j])
          older_now[i][j] = i < j;
        else if (offer_new[i])
          older_now[i][j] = 1'b0;
        else if (offer_new[j])
          older_now[i][j] = 1'b1;
        else
          older_now[i][j] = older[i][j];
      end
    end
  end

  always_comb begin
    oldest_line = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      oldest[i] = line_release_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && line_release_valid[j] && !older_now[i][j])
          oldest[i] = 1'b0;
      end
      if (oldest[i])
        oldest_line = 2'(i);
    end
  end

  assign release_valid = |line_release_valid;
  assign release_line = oldest_line;
  assign release_slot = line_release_slot[oldest_line];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      line_release_take[l] = release_ready && release_valid && oldest_line == 2'(l);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_before <= 4'd0;
      older <= '0;
    end else begin
      offer_before <= line_release_valid & ~line_release_take;
      older <= older_now;
    end
  end

endmodule
