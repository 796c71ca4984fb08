// Reorder pool of 64 pages of 32 words in two 1024x64 banks, where word address bit 0 selects the bank.
// A page table maps (line, slot, page index) to a page. A payload write takes the lowest free page the
// first time it lands in a page index of its DTU, the egress gives each page back once it has read its
// last word, and the pages of a dropped DTU go back a few cycles after the tracker drops it. Each lane's
// payload writes and corrections, and the egress, keep their last translation for each line and ask the
// table through one shared, three-stage lookup port only when they move to another page. A held request goes to its banks when they
// are free, in the order correction write-back, payload writes (lane 0 first), correction read, egress.
module reorder_buffer
  import fec_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // slot map from the tracker, [line][tag]
  input  logic [3:0][TAGS-1:0]   slot_owned,
  input  logic [3:0][TAGS-1:0][3:0] slot_of,
  output logic                   short_valid,
  output logic [1:0]             short_line,
  output logic [TAG_BITS-1:0]    short_tag,
  input  logic [3:0]             discard_valid,
  input  logic [3:0][3:0]        discard_slot,

  // payload writes
  input  logic [LANES-1:0]       pw_valid,
  input  logic [LANES-1:0][1:0]  pw_line,
  input  logic [LANES-1:0][TAG_BITS-1:0] pw_tag,
  input  logic [LANES-1:0][11:0] pw_offset,
  input  logic [LANES-1:0][31:0] pw_data,
  input  logic [LANES-1:0][3:0]  pw_mask,
  output logic [LANES-1:0]       pw_ready,

  // corrections
  input  logic [LANES-1:0]       cr_valid,
  input  logic [LANES-1:0][1:0]  cr_line,
  input  logic [LANES-1:0][TAG_BITS-1:0] cr_tag,
  input  logic [LANES-1:0][11:0] cr_offset,
  input  logic [LANES-1:0][7:0]  cr_value,
  output logic [LANES-1:0]       cr_ready,
  output logic [LANES-1:0]       cr_idle,

  // egress page lookup: held until lookup_done, which comes with the page and is used once
  input  logic                   lookup_valid,
  input  logic [1:0]             lookup_line,
  input  logic [3:0]             lookup_slot,
  input  logic [3:0]             lookup_index,
  output logic                   lookup_done,
  output logic                   lookup_hit,
  output logic [5:0]             lookup_page,

  // egress reads: a request stays up until egress_taken, one cycle after it went to the bank
  input  logic                   egress_read,
  input  logic [10:0]            egress_address,
  output logic                   egress_taken,
  output logic                   egress_data_valid,
  output logic [63:0]            egress_data,

  // pages the egress has read to the end
  input  logic                   page_free_valid,
  input  logic [5:0]             page_free
);

  localparam int PAGES = 64;

  // translation clients: payload writes of each lane, corrections of each lane, the egress
  localparam int CLIENTS = 2 * LANES + 1;
  localparam int EGRESS = 2 * LANES;

  // page table
  logic [PAGES-1:0]        page_valid;
  logic [PAGES-1:0][1:0]   page_line;
  logic [PAGES-1:0][3:0]   page_slot;
  logic [PAGES-1:0][3:0]   page_index;
  logic                    any_page_free;
  logic [5:0]              lowest_free_page;

  // held requests
  logic [LANES-1:0]        pw_held;
  logic [LANES-1:0][1:0]   pw_held_line;
  logic [LANES-1:0][TAG_BITS-1:0] pw_held_tag;
  logic [LANES-1:0][11:0]  pw_held_offset;
  logic [LANES-1:0][31:0]  pw_held_data;
  logic [LANES-1:0][3:0]   pw_held_mask;
  logic [LANES-1:0]        cr_held;
  logic [LANES-1:0][1:0]   cr_held_line;
  logic [LANES-1:0][TAG_BITS-1:0] cr_held_tag;
  logic [LANES-1:0][11:0]  cr_held_offset;
  logic [LANES-1:0][7:0]   cr_held_value;
  logic [LANES-1:0]        pw_owned;
  logic [LANES-1:0]        cr_owned;

  // translations: each client's key of this cycle, and its last translation for each line, because
  // a lane may take the lines' codewords in turn word by word
  logic [CLIENTS-1:0]      key_wanted;
  logic [CLIENTS-1:0][1:0] key_line;
  logic [CLIENTS-1:0][3:0] key_slot;
  logic [CLIENTS-1:0][3:0] key_index;
  logic [CLIENTS-1:0]      key_known;
  logic [CLIENTS-1:0]      key_found;
  logic [CLIENTS-1:0][5:0] key_page;
  logic [CLIENTS-1:0][3:0]      cache_valid;
  logic [CLIENTS-1:0][3:0]      cache_found;
  logic [CLIENTS-1:0][3:0][3:0] cache_slot;
  logic [CLIENTS-1:0][3:0][3:0] cache_index;
  logic [CLIENTS-1:0][3:0][5:0] cache_page;

  // shared lookup port: a client is chosen in one cycle, looked up in the table in the next, and its
  // result acted on in the third
  logic                    port_request;
  logic [2:0]              port_chosen;
  logic                    port_valid;
  logic [2:0]              port_client;
  logic [1:0]              port_line;
  logic [3:0]              port_slot;
  logic [3:0]              port_index;
  logic                    port_current;
  logic                    port_found;
  logic [5:0]              port_page;
  logic                    match_valid;
  logic [2:0]              match_client;
  logic [1:0]              match_line;
  logic [3:0]              match_slot;
  logic [3:0]              match_index;
  logic                    match_found;
  logic [5:0]              match_page;
  logic                    port_writes;
  logic                    allocate;
  logic                    port_fill;
  logic [LANES-1:0]        pw_short;
  logic [LANES-1:0]        cr_missing;
  logic [LANES-1:0]        pw_dropping;
  logic [LANES-1:0]        cr_dropping;

  // pages of dropped DTUs, one line at a time, a few cycles after the drop
  logic [3:0]              discard_pending;
  logic [3:0][3:0]         discard_held_slot;
  logic [1:0]              discard_line;
  logic [2:0]              discard_stage;
  logic [2:0][1:0]         discard_stage_line;
  logic [2:0][3:0]         discard_stage_slot;
  logic [PAGES-1:0]        page_discarded;

  // placed requests: word address from the last cycle's translation
  logic [LANES-1:0]        pw_placed;
  logic [LANES-1:0][10:0]  pw_word;
  logic [LANES-1:0]        pw_split;
  logic [LANES-1:0][10:0]  pw_next_word;
  logic [LANES-1:0][31:0]  pw_rotated;
  logic [LANES-1:0][11:0]  pw_window_mask;
  logic [LANES-1:0][1:0]   pw_banks;
  logic [LANES-1:0]        cr_placed;
  logic [LANES-1:0][10:0]  cr_word;

  // arbitration
  logic [1:0]              bank_wanted;
  logic                    correction_claimed;
  logic [LANES-1:0]        pw_grant;
  logic [LANES-1:0]        pw_drop;
  logic [LANES-1:0]        cr_grant;
  logic [LANES-1:0]        cr_drop;
  logic [1:0]              next_read;
  logic [1:0]              next_write;
  logic [1:0][9:0]         next_address;
  logic [1:0][31:0]        next_data;
  logic [1:0][7:0]         next_byte_enable;
  logic                    egress_grant;

  // bank commands and read data
  logic [1:0]              command_read;
  logic [1:0]              command_write;
  logic [1:0][9:0]         command_address;
  logic [1:0][31:0]        command_data;
  logic [1:0][7:0]         command_byte_enable;
  logic [1:0][63:0]        bank_data;

  // correction pipeline: stage 0 is the address cycle, stage 2 sees the read data
  logic [2:0]              rmw_valid;
  logic [2:0][1:0]         rmw_lane;
  logic [2:0]              rmw_bank;
  logic [2:0][9:0]         rmw_address;
  logic [2:0][2:0]         rmw_byte;
  logic [2:0][7:0]         rmw_value;
  logic [63:0]             rmw_word;
  logic [7:0]              corrected;
  logic                    rmw_start;
  logic [1:0]              rmw_start_lane;
  logic                    rmw_start_bank;
  logic [9:0]              rmw_start_address;
  logic [2:0]              rmw_start_byte;
  logic [7:0]              rmw_start_value;

  // egress read pipeline
  logic [2:0]              egress_stage;
  logic [2:0]              egress_bank;

  // ---------------------------------------------------------------------------------------------
  // Translation keys

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pw_owned[k] = slot_owned[pw_held_line[k]][pw_held_tag[k]];
      cr_owned[k] = slot_owned[cr_held_line[k]][cr_held_tag[k]];
      key_wanted[k] = pw_held[k] && pw_owned[k] && pw_held_mask[k] != 4'd0;
      key_line[k] = pw_held_line[k];
      key_slot[k] = slot_of[pw_held_line[k]][pw_held_tag[k]];
      key_index[k] = pw_held_offset[k][11:8];
      key_wanted[LANES + k] = cr_held[k] && cr_owned[k];
      key_line[LANES + k] = cr_held_line[k];
      key_slot[LANES + k] = slot_of[cr_held_line[k]][cr_held_tag[k]];
      key_index[LANES + k] = cr_held_offset[k][11:8];
    end
    key_wanted[EGRESS] = lookup_valid;
    key_line[EGRESS] = lookup_line;
    key_slot[EGRESS] = lookup_slot;
    key_index[EGRESS] = lookup_index;
    for (int c = 0; c < CLIENTS; c++) begin
      key_known[c] = cache_valid[c][key_line[c]] && cache_slot[c][key_line[c]] == key_slot[c]
                     && cache_index[c][key_line[c]] == key_index[c];
      key_found[c] = cache_found[c][key_line[c]];
      key_page[c] = cache_page[c][key_line[c]];
    end
  end

  assign lookup_done = lookup_valid && key_known[EGRESS];
  assign lookup_hit = key_found[EGRESS];
  assign lookup_page = key_page[EGRESS];

  // ---------------------------------------------------------------------------------------------
  // Shared lookup port and page table

  // Clients in priority order: payload writes, corrections, egress. A client whose lookup is under way
  // is not chosen again. The lookup acts only if the client still wants the same key, because a
  // request may have been dropped or moved to its next page in the meantime.
  always_comb begin
    port_request = 1'b0;
    port_chosen = 3'd0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (key_wanted[c] && !key_known[c] && !(port_valid && port_client == 3'(c))
          && !(match_valid && match_client == 3'(c))) begin
        port_request = 1'b1;
        port_chosen = 3'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_client <= 3'd0;
    end else begin
      port_valid <= port_request;
      port_client <= port_chosen;
    end
  end

  always_ff @(posedge clk) begin
    port_line <= key_line[port_chosen];
    port_slot <= key_slot[port_chosen];
    port_index <= key_index[port_chosen];
  end

  // A page that the third stage takes in this cycle is not in the table yet, so a lookup of the same
  // key is given that page.
  always_comb begin
    port_current = port_valid && key_wanted[port_client] && key_line[port_client] == port_line
                   && key_slot[port_client] == port_slot && key_index[port_client] == port_index;
    port_found = 1'b0;
    port_page = 6'd0;
    for (int p = 0; p < PAGES; p++) begin
      if (page_valid[p] && page_line[p] == port_line && page_slot[p] == port_slot && page_index[p] == port_index) begin
        port_found = 1'b1;
        port_page = port_page | 6'(p);
      end
    end
    if (allocate && match_line == port_line && match_slot == port_slot && match_index == port_index) begin
      port_found = 1'b1;
      port_page = lowest_free_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_client <= 3'd0;
    end else begin
      match_valid <= port_current;
      match_client <= port_client;
    end
  end

  always_ff @(posedge clk) begin
    match_line <= port_line;
    match_slot <= port_slot;
    match_index <= port_index;
    match_found <= port_found;
    match_page <= port_page;
  end

  // Lowest free page in two levels: the lowest free page of each group of eight, then the lowest
  // group with one, which keeps the search to a few gates instead of a chain of 64.
  always_comb begin
    logic [7:0]      group_free;
    logic [7:0][2:0] group_lowest;
    logic [2:0]      group;
    group_free = '0;
    group_lowest = '0;
    for (int g = 0; g < 8; g++) begin
      group_free[g] = !(&page_valid[8 * g +: 8]);
      for (int i = 7; i >= 0; i--) begin
        if (!page_valid[8 * g + i])
          group_lowest[g] = 3'(i);
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g])
        group = 3'(g);
    end
    any_page_free = |group_free;
    lowest_free_page = {group, group_lowest[group]};
  end

  // A payload write that misses takes the lowest free page, or marks its DTU short and is dropped when
  // there is none. A correction that misses is dropped, and the egress is told of its miss.
  assign port_writes = match_client < 3'(LANES);
  assign allocate = match_valid && port_writes && !match_found && any_page_free;
  assign port_fill = match_valid && (match_found || allocate || match_client == 3'(EGRESS));

  always_comb begin
    pw_short = '0;
    cr_missing = '0;
    for (int k = 0; k < LANES; k++) begin
      pw_short[k] = match_valid && match_client == 3'(k) && !match_found && !any_page_free;
      cr_missing[k] = match_valid && match_client == 3'(LANES + k) && !match_found;
    end
  end

  // Last translations. One that names a page being given back is forgotten.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_found <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        for (int l = 0; l < 4; l++) begin
          if (port_fill && match_client == 3'(c) && match_line == 2'(l)) begin
            cache_valid[c][l] <= 1'b1;
            cache_found[c][l] <= match_found || allocate;
          end else if (cache_found[c][l] && ((page_free_valid && page_free == cache_page[c][l])
                                            || page_discarded[cache_page[c][l]])) begin
            cache_valid[c][l] <= 1'b0;
          end else if (c == EGRESS && lookup_done && lookup_line == 2'(l)) begin
            cache_valid[c][l] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_fill) begin
      cache_slot[match_client][match_line] <= match_slot;
      cache_index[match_client][match_line] <= match_index;
      cache_page[match_client][match_line] <= match_found ? match_page : lowest_free_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_valid <= 1'b0;
      short_line <= 2'd0;
      short_tag <= '0;
    end else begin
      short_valid <= |pw_short;
      short_line <= match_line;
      short_tag <= pw_held_tag[match_client[0]];
    end
  end

  // Dropped DTUs queue per line and are cleared one at a time, three stages after they leave the queue,
  // so that a correction granted before its record closed has written its byte back.
  always_comb begin
    discard_line = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (discard_pending[l])
        discard_line = 2'(l);
    end
    for (int p = 0; p < PAGES; p++) begin
      page_discarded[p] = discard_stage[2] && page_line[p] == discard_stage_line[2]
                          && page_slot[p] == discard_stage_slot[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_pending <= 4'd0;
      discard_stage <= 3'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (discard_valid[l])
          discard_pending[l] <= 1'b1;
        else if (discard_pending[l] && discard_line == 2'(l))
          discard_pending[l] <= 1'b0;
      end
      discard_stage <= {discard_stage[1:0], |discard_pending};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (discard_valid[l])
        discard_held_slot[l] <= discard_slot[l];
    end
    discard_stage_line <= {discard_stage_line[1:0], discard_line};
    discard_stage_slot <= {discard_stage_slot[1:0], discard_held_slot[discard_line]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (page_discarded[p])
          page_valid[p] <= 1'b0;
        if (page_free_valid && page_free == 6'(p))
          page_valid[p] <= 1'b0;
        if (allocate && lowest_free_page == 6'(p))
          page_valid[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      page_line[lowest_free_page] <= match_line;
      page_slot[lowest_free_page] <= match_slot;
      page_index[lowest_free_page] <= match_index;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Held requests

  // A write that straddles two pages goes in two parts. Its first part fills the rest of the word, and
  // the request then moves to the start of the next word with the bytes that are left.
  // A request found unowned, empty, short of a page or missing is dropped in the next cycle, so that
  // the page table stays off the paths into the bank arbitration. A correction that misses while its
  // lane holds a payload write looks again, because that write may be the one that takes the page.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_held <= '0;
      pw_placed <= '0;
      pw_dropping <= '0;
      cr_held <= '0;
      cr_placed <= '0;
      cr_dropping <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (pw_valid[k] && !pw_held[k])
          pw_held[k] <= 1'b1;
        else if ((pw_grant[k] && !pw_split[k]) || pw_drop[k])
          pw_held[k] <= 1'b0;
        pw_placed[k] <= pw_held[k] && !pw_grant[k] && !pw_drop[k] && key_wanted[k] && key_known[k]
                        && key_found[k];
        pw_dropping[k] <= pw_held[k] && !pw_placed[k] && !pw_drop[k]
                          && (!pw_owned[k] || pw_held_mask[k] == 4'd0 || pw_short[k]);
        if (cr_valid[k] && !cr_held[k])
          cr_held[k] <= 1'b1;
        else if (cr_grant[k] || cr_drop[k])
          cr_held[k] <= 1'b0;
        cr_placed[k] <= cr_held[k] && !cr_grant[k] && !cr_drop[k] && key_wanted[LANES + k]
                        && key_known[LANES + k] && key_found[LANES + k];
        cr_dropping[k] <= cr_held[k] && !cr_placed[k] && !cr_drop[k]
                          && (!cr_owned[k] || (cr_missing[k] && !pw_held[k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (pw_valid[k] && !pw_held[k]) begin
        pw_held_line[k] <= pw_line[k];
        pw_held_tag[k] <= pw_tag[k];
        pw_held_offset[k] <= pw_offset[k];
        pw_held_data[k] <= pw_data[k];
        pw_held_mask[k] <= pw_mask[k];
      end else if (pw_grant[k] && pw_split[k]) begin
        pw_held_offset[k] <= {pw_held_offset[k][11:3] + 9'd1, 3'd0};
        pw_held_data[k] <= pw_held_data[k] >> (8 * (8 - 32'(pw_held_offset[k][2:0])));
        pw_held_mask[k] <= pw_held_mask[k] >> (8 - 32'(pw_held_offset[k][2:0]));
      end
      if (cr_valid[k] && !cr_held[k]) begin
        cr_held_line[k] <= cr_line[k];
        cr_held_tag[k] <= cr_tag[k];
        cr_held_offset[k] <= cr_offset[k];
        cr_held_value[k] <= cr_value[k];
      end
      pw_word[k] <= {key_page[k], pw_held_offset[k][7:3]};
      cr_word[k] <= {key_page[LANES + k], cr_held_offset[k][7:3]};
    end
  end

  assign pw_ready = ~pw_held;
  assign cr_ready = ~cr_held;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      cr_idle[k] = !pw_held[k] && !cr_held[k];
      for (int s = 0; s < 3; s++) begin
        if (rmw_valid[s] && rmw_lane[s] == 2'(k))
          cr_idle[k] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Byte lanes

  // Four payload bytes may straddle two words, which always lie in different banks. Every write goes
  // to the bank as the same 32 bits twice over, so that byte j of a request, rotated by the offset,
  // sits at byte (offset + j) mod 8 of either word and the byte enables pick it out.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pw_next_word[k] = pw_word[k] + 11'd1;
      case (pw_held_offset[k][1:0])
        2'd1: pw_rotated[k] = {pw_held_data[k][23:0], pw_held_data[k][31:24]};
        2'd2: pw_rotated[k] = {pw_held_data[k][15:0], pw_held_data[k][31:16]};
        2'd3: pw_rotated[k] = {pw_held_data[k][7:0], pw_held_data[k][31:8]};
        default: pw_rotated[k] = pw_held_data[k];
      endcase
      pw_window_mask[k] = {8'd0, pw_held_mask[k]} << pw_held_offset[k][2:0];
      pw_split[k] = pw_held_offset[k][7:3] == 5'd31 && |pw_window_mask[k][11:8];
      pw_banks[k] = 2'b00;
      if (|pw_window_mask[k][7:0])
        pw_banks[k][pw_word[k][0]] = 1'b1;
      if (|pw_window_mask[k][11:8] && !pw_split[k])
        pw_banks[k][pw_next_word[k][0]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Arbitration

  // A request yields to every higher-priority request for its bank, granted or not, so that all grants
  // come from registers in parallel. Payload writes go ahead of correction reads, because a held payload
  // write stalls its lane's syndrome pass while a correction can wait.
  always_comb begin
    bank_wanted = 2'b00;
    correction_claimed = 1'b0;
    pw_grant = '0;
    pw_drop = '0;
    cr_grant = '0;
    cr_drop = '0;
    rmw_start = 1'b0;
    rmw_start_lane = 2'd0;
    rmw_start_bank = 1'b0;
    rmw_start_address = 10'd0;
    rmw_start_byte = 3'd0;
    rmw_start_value = 8'd0;
    next_read = 2'b00;
    next_write = 2'b00;
    next_address = '0;
    next_data = '0;
    next_byte_enable = '0;

    // correction write-back
    if (rmw_valid[2]) begin
      bank_wanted[rmw_bank[2]] = 1'b1;
      next_write[rmw_bank[2]] = 1'b1;
      next_address[rmw_bank[2]] = rmw_address[2];
      next_data[rmw_bank[2]] = {4{corrected}};
      next_byte_enable[rmw_bank[2]] = 8'd1 << rmw_byte[2];
    end

    // payload writes
    for (int k = 0; k < LANES; k++) begin
      if (pw_held[k]) begin
        if (pw_dropping[k]) begin
          pw_drop[k] = 1'b1;
        end else if (pw_placed[k] && (pw_banks[k] & bank_wanted) == 2'b00) begin
          pw_grant[k] = 1'b1;
          if (|pw_window_mask[k][7:0]) begin
            next_write[pw_word[k][0]] = 1'b1;
            next_address[pw_word[k][0]] = pw_word[k][10:1];
            next_data[pw_word[k][0]] = pw_rotated[k];
            next_byte_enable[pw_word[k][0]] = pw_window_mask[k][7:0];
          end
          if (|pw_window_mask[k][11:8] && !pw_split[k]) begin
            next_write[pw_next_word[k][0]] = 1'b1;
            next_address[pw_next_word[k][0]] = pw_next_word[k][10:1];
            next_data[pw_next_word[k][0]] = pw_rotated[k];
            next_byte_enable[pw_next_word[k][0]] = {4'd0, pw_window_mask[k][11:8]};
          end
        end
        if (pw_placed[k])
          bank_wanted = bank_wanted | pw_banks[k];
      end
    end

    // Correction reads, one per cycle. A lane's correction waits behind its own held payload write,
    // which must reach the bank first.
    for (int k = 0; k < LANES; k++) begin
      if (cr_dropping[k]) begin
        cr_drop[k] = 1'b1;
      end else if (cr_held[k] && !pw_held[k]) begin
        if (cr_placed[k] && !correction_claimed && !bank_wanted[cr_word[k][0]]) begin
          correction_claimed = 1'b1;
          cr_grant[k] = 1'b1;
          next_read[cr_word[k][0]] = 1'b1;
          next_address[cr_word[k][0]] = cr_word[k][10:1];
          rmw_start = 1'b1;
          rmw_start_lane = 2'(k);
          rmw_start_bank = cr_word[k][0];
          rmw_start_address = cr_word[k][10:1];
          rmw_start_byte = cr_held_offset[k][2:0];
          rmw_start_value = cr_held_value[k];
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (cr_held[k] && !pw_held[k] && cr_placed[k])
        bank_wanted[cr_word[k][0]] = 1'b1;
    end

    // egress read; the request still stands in the cycle after its grant
    egress_grant = egress_read && !egress_taken && !bank_wanted[egress_address[0]];
    if (egress_grant) begin
      next_read[egress_address[0]] = 1'b1;
      next_address[egress_address[0]] = egress_address[10:1];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bank commands, registered at the macro pins

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 2'b00;
      command_write <= 2'b00;
    end else begin
      command_read <= next_read;
      command_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= next_address;
    command_data <= next_data;
    command_byte_enable <= next_byte_enable;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_1p_1024x64 u_bank (
      .clk          (clk),
      .read_enable  (command_read[b]),
      .write_enable (command_write[b]),
      .address      (command_address[b]),
      .write_data   ({2{command_data[b]}}),
      .byte_enable  (command_byte_enable[b]),
      .read_data    (bank_data[b])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Read pipelines

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= 3'b000;
      egress_stage <= 3'b000;
    end else begin
      rmw_valid <= {rmw_valid[1:0], rmw_start};
      egress_stage <= {egress_stage[1:0], egress_grant};
    end
  end

  always_ff @(posedge clk) begin
    rmw_lane <= {rmw_lane[1:0], rmw_start_lane};
    rmw_bank <= {rmw_bank[1:0], rmw_start_bank};
    rmw_address <= {rmw_address[1:0], rmw_start_address};
    rmw_byte <= {rmw_byte[1:0], rmw_start_byte};
    rmw_value <= {rmw_value[1:0], rmw_start_value};
    egress_bank <= {egress_bank[1:0], egress_address[0]};
  end

  assign rmw_word = bank_data[rmw_bank[2]];
  assign corrected = rmw_word[8*rmw_byte[2] +: 8] ^ rmw_value[2];

  assign egress_taken = egress_stage[0];
  assign egress_data_valid = egress_stage[2];
  assign egress_data = bank_data[egress_bank[2]];

endmodule
