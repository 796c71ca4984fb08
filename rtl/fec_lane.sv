// The read-out fills one 64-word ring per line in the lane's RAM, and ring writes
// have priority on its single port. Words are read back into a short queue, their
// payload goes on to the reorder buffer and their bytes feed the syndrome unit at
// one per cycle. Corrections and results leave through the correction queue in
// solver order.
module fec_lane
  import fec_pkg::*;
(
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    rst_n,
  input  logic [LINES-1:0][7:0]   cfg_n,
  input  logic [LINES-1:0][4:0]   cfg_r,

  // ring writes from the read-out
  input  logic                    rw_valid,
  input  logic [1:0]              rw_line,
  input  logic [31:0]             rw_data,
  input  logic                    rw_first,
  input  logic [TAG_BITS-1:0]     rw_tag,
  input  logic [3:0]              rw_cw,
  input  logic                    rw_last_cw,
  output logic                    ring_pop,
  output logic [1:0]              ring_pop_line,
  input  logic [LINES-1:0]        urgent_crit,
  input  logic [LINES-1:0][LINES-1:0] urgent_order,
  input  logic [LINES-1:0][LINES-1:0] line_order,

  // payload writes
  output logic                    pw_valid,
  output logic [1:0]              pw_line,
  output logic [TAG_BITS-1:0]     pw_tag,
  output logic [11:0]             pw_offset,
  output logic [31:0]             pw_data,
  output logic [3:0]              pw_mask,
  input  logic                    pw_ready,

  // corrections
  output logic                    cr_valid,
  output logic [1:0]              cr_line,
  output logic [TAG_BITS-1:0]     cr_tag,
  output logic [11:0]             cr_offset,
  output logic [7:0]              cr_value,
  input  logic                    cr_ready,
  input  logic                    cr_idle,

  // codeword done
  output logic                    cd_valid,
  output logic [1:0]              cd_line,
  output logic [TAG_BITS-1:0]     cd_tag,
  output logic [3:0]              cd_cw,
  output logic                    cd_last_cw,
  output logic                    cd_ok,
  output logic                    cd_fixed,
  output logic [11:0]             cd_sid
);

  localparam int DESCRIPTORS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int CODEWORD_BITS = 9 + TAG_BITS;
  localparam int SOLVER_BITS = 2 + 16 + CODEWORD_BITS;

  // payload bytes per codeword, N - R
  logic [LINES-1:0][7:0] payload_length;

  // rings
  logic [5:0] write_pointer [LINES];
  logic [5:0] read_pointer [LINES];
  logic [6:0] ring_words [LINES];
  logic [LINES-1:0] ring_occupied;

  // descriptors, {last_cw, cw, tag}
  logic [TAG_BITS+4:0] descriptor [LINES][DESCRIPTORS];
  logic [3:0] descriptor_write [LINES];
  logic [3:0] descriptor_read [LINES];

  // fetch
  logic [5:0]       word_index [LINES];
  logic [5:0]       word_following [LINES];
  logic [LINES-1:0] word_first;
  logic [LINES-1:0] word_last;
  logic [3:0]       word_mask [LINES];
  logic [3:0]       mask_following [LINES];
  logic [TAG_BITS-1:0] current_tag [LINES];
  logic [3:0]       current_cw [LINES];
  logic             current_last_cw [LINES];
  logic [3:0]       current_sequence [LINES];
  logic [3:0]       sequence_next;
  logic [LINES-1:0] eligible;
  logic [LINES-1:0] crit_seen;
  logic [LINES-1:0] first_crit;
  logic [LINES-1:0][LINES-1:0] order_seen;
  logic [LINES-1:0][LINES-1:0] line_order_seen;
  logic [LINES-1:0] first_line;
  logic             fallback;
  logic             fetch_found;
  logic [1:0]       fetch_line;
  logic             fetch_fire;
  logic             fetch_first;
  logic             fetch_last_word;

  // the fetched word, one cycle later
  logic [1:0]       fetched_line;
  logic [5:0]       fetched_word;
  logic             fetched_first;
  logic             fetched_last;
  logic [1:0]       fetched_last_index;
  logic [3:0]       fetched_mask;
  logic [2:0]       fetched_pointer;
  logic [TAG_BITS+4:0] fetched_descriptor;

  // lines whose last word is fetched but whose set has not yet left its context
  logic [LINES-1:0] pending;
  logic [1:0]       pending_line [LINES];
  logic [1:0]       pending_head;
  logic [1:0]       pending_tail;
  logic [2:0]       pending_count;

  // RAM port
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic [2:0]  read_valid;
  logic [1:0]  read_slot [3];

  // word queue
  logic [31:0]            queue_data [QUEUE_DEPTH];
  logic [1:0]             queue_line [QUEUE_DEPTH];
  logic [5:0]             queue_word [QUEUE_DEPTH];
  logic                   queue_first [QUEUE_DEPTH];
  logic                   queue_last [QUEUE_DEPTH];
  logic [1:0]             queue_last_index [QUEUE_DEPTH];
  logic [3:0]             queue_mask [QUEUE_DEPTH];
  logic [11:0]            queue_offset [QUEUE_DEPTH];
  logic [TAG_BITS-1:0]    queue_tag [QUEUE_DEPTH];
  logic [3:0]             queue_cw [QUEUE_DEPTH];
  logic                   queue_last_cw [QUEUE_DEPTH];
  logic [3:0]             queue_sequence [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_filled;
  logic [1:0]             queue_alloc;
  logic [1:0]             queue_head;
  logic [2:0]             queue_count;

  // byte engine
  logic [1:0]  byte_index;
  logic [1:0]  head_line;
  logic [31:0] head_data;
  logic [3:0]  head_cw;
  logic        head_last;
  logic        head_ready;
  logic        head_has_payload;
  logic        head_first;
  logic [1:0]  head_last_index;
  logic        word_start;
  logic        byte_go;
  logic        byte_end;
  logic        queue_pop;
  logic        payload_load;
  logic [3:0]  pw_sequence;
  logic [7:0]  byte_value;

  // solver
  logic [LINES-1:0]           line_free;
  logic                       syndrome_valid;
  logic [1:0]                 syndrome_line;
  logic [CHECK_MAX-1:0][7:0]  syndrome;
  logic [15:0]                syndrome_header;
  logic [CODEWORD_BITS-1:0]   syndrome_descriptor;
  logic                       set_queued;
  logic [1:0]                 set_queued_line;
  logic                       queue_room;
  logic                       syndrome_take;
  logic                       solver_idle;
  logic                       result_valid;
  logic [T_MAX:0][7:0]        locator;
  logic [T_MAX-1:0][7:0]      evaluator;
  logic [4:0]                 degree;
  logic [4:0]                 result_check_count;
  logic [SOLVER_BITS-1:0]     result_descriptor;
  logic [1:0]                 result_line;
  logic [15:0]                result_header;
  logic [3:0]                 result_sequence;
  logic                       result_last_cw;
  logic [3:0]                 result_cw;
  logic [TAG_BITS-1:0]        result_tag;
  logic                       search_ready;
  logic                       search_start;
  logic                       allocate_ready;
  logic [1:0]                 allocate_slot;

  // search results
  logic       event_valid;
  logic       event_root;
  logic       event_payload;
  logic [7:0] event_position;
  logic [7:0] event_value;
  logic       event_last;
  logic       event_ok;
  logic       event_fixed;
  logic [1:0] event_slot;

  // The payload length is clocked by the free clock, so that it follows a configuration write
  // while every line is disabled and the lane's gated clock stops.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      payload_length <= '0;
    else
      for (int l = 0; l < LINES; l++)
        payload_length[l] <= cfg_n[l] - {3'b000, cfg_r[l]};
  end

  // The read-out's line order comes from the far side of the logic band, so it
  // is registered here first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crit_seen <= '0;
      order_seen <= '0;
      line_order_seen <= '0;
    end else begin
      crit_seen <= urgent_crit;
      order_seen <= urgent_order;
      line_order_seen <= line_order;
    end
  end

  // Among the lines this lane can fetch from, the first critical line by slack
  // goes first, then the first line in the read-out's line order, which puts
  // the oldest block first. A line is skipped from the fetch of a codeword's last word
  // until its syndrome set has left the line's context, because a prefetched
  // first word would stall the byte engine behind a held context. The oldest
  // skipped line may go on while the solver's queue has room, because its set is
  // the next to enter the queue, and as a last resort when no other line has
  // words.
  always_comb begin
    for (int l = 0; l < LINES; l++)
      eligible[l] = ring_occupied[l]
                    && (!pending[l] || (queue_room && pending_line[pending_head] == 2'(l)));
    fallback = pending_count != 3'd0 && ring_occupied[pending_line[pending_head]];
    for (int l = 0; l < LINES; l++) begin
      first_crit[l] = crit_seen[l] && eligible[l];
      for (int o = 0; o < LINES; o++)
        if (o != l && crit_seen[o] && eligible[o] && order_seen[o][l])
          first_crit[l] = 1'b0;
    end
    for (int l = 0; l < LINES; l++) begin
      first_line[l] = eligible[l];
      for (int o = 0; o < LINES; o++)
        if (o != l && eligible[o] && line_order_seen[o][l])
          first_line[l] = 1'b0;
    end
    fetch_found = 1'b0;
    fetch_line = pending_line[pending_head];
    for (int l = 0; l < LINES; l++) begin
      if (!fetch_found && first_crit[l]) begin
        fetch_found = 1'b1;
        fetch_line = 2'(l);
      end
    end
    for (int l = 0; l < LINES; l++) begin
      if (!fetch_found && first_line[l]) begin
        fetch_found = 1'b1;
        fetch_line = 2'(l);
      end
    end
    if (!fetch_found && fallback)
      fetch_found = 1'b1;
  end

  assign fetch_fire = fetch_found && !rw_valid && queue_count != 3'(QUEUE_DEPTH);
  assign fetch_first = word_first[fetch_line];
  assign fetch_last_word = word_last[fetch_line];

  // The first and last flags and the payload mask of each line's next word are
  // kept in flops to shorten the fetch path.
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      word_following[l] = word_last[l] ? 6'd0 : word_index[l] + 6'd1;
      for (int i = 0; i < 4; i++)
        mask_following[l][i] = {word_following[l], 2'b00} + 8'(i) < payload_length[l];
    end
  end

  // ring and fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINES; l++) begin
        write_pointer[l] <= '0;
        read_pointer[l] <= '0;
        ring_words[l] <= '0;
        ring_occupied[l] <= 1'b0;
        descriptor_write[l] <= '0;
        descriptor_read[l] <= '0;
        word_index[l] <= '0;
        word_first[l] <= 1'b1;
        word_last[l] <= 1'b0;
        word_mask[l] <= 4'b1111;
      end
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (rw_valid && rw_line == 2'(l)) begin
          write_pointer[l] <= write_pointer[l] + 6'd1;
          ring_words[l] <= ring_words[l] + 7'd1;
          ring_occupied[l] <= 1'b1;
          if (rw_first)
            descriptor_write[l] <= descriptor_write[l] + 4'd1;
        end else if (fetch_fire && fetch_line == 2'(l)) begin
          read_pointer[l] <= read_pointer[l] + 6'd1;
          ring_words[l] <= ring_words[l] - 7'd1;
          ring_occupied[l] <= ring_words[l] != 7'd1;
          word_index[l] <= word_following[l];
          word_first[l] <= word_last[l];
          word_last[l] <= word_following[l] == 6'((cfg_n[l] - 8'd1) >> 2);
          word_mask[l] <= mask_following[l];
          if (fetch_first)
            descriptor_read[l] <= descriptor_read[l] + 4'd1;
        end
      end
      // ring and descriptor overflow
      if (rw_valid) begin
        assert (ring_words[rw_line] != 7'd64);
        if (rw_first)
          assert (descriptor_write[rw_line] - descriptor_read[rw_line] != 4'd8);
      end
    end
  end

  // The fetch only moves the ring state. What the word queue needs is captured
  // here and looked up in the next cycle, so fetch_line drives few loads.
  always_ff @(posedge clk) begin
    fetched_line <= fetch_line;
    fetched_word <= word_index[fetch_line];
    fetched_first <= fetch_first;
    fetched_last <= fetch_last_word;
    fetched_last_index <= fetch_last_word ? 2'(cfg_n[fetch_line] - 8'd1) : 2'd3;
    fetched_mask <= word_mask[fetch_line];
    fetched_pointer <= descriptor_read[fetch_line][2:0];
  end

  assign fetched_descriptor = descriptor[fetched_line][fetched_pointer];

  // codeword sequence, counted at each first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sequence_next <= '0;
    else if (read_valid[0] && fetched_first)
      sequence_next <= sequence_next + 4'd1;
  end

  // descriptors
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (rw_valid && rw_first && rw_line == 2'(l))
        descriptor[l][descriptor_write[l][2:0]] <= {rw_last_cw, rw_cw, rw_tag};
      if (read_valid[0] && fetched_first && fetched_line == 2'(l)) begin
        {current_last_cw[l], current_cw[l], current_tag[l]} <= fetched_descriptor;
        current_sequence[l] <= sequence_next;
      end
    end
  end

  // ring credit to the read-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pop <= 1'b0;
      ring_pop_line <= '0;
    end else begin
      ring_pop <= fetch_fire;
      if (fetch_fire)
        ring_pop_line <= fetch_line;
    end
  end

  // lines whose finished set has not yet left its context, in completion order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
      for (int l = 0; l < LINES; l++)
        pending_line[l] <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (fetch_fire && fetch_last_word && fetch_line == 2'(l))
          pending[l] <= 1'b1;
        else if (set_queued && set_queued_line == 2'(l))
          pending[l] <= 1'b0;
      end
      if (fetch_fire && fetch_last_word)
        pending_tail <= pending_tail + 2'd1;
      if (set_queued) begin
        assert (pending_line[pending_head] == set_queued_line);
        pending_head <= pending_head + 2'd1;
      end
      pending_count <= pending_count + {2'b00, fetch_fire && fetch_last_word} - {2'b00, set_queued};
      if (fetch_fire && fetch_last_word)
        pending_line[pending_tail] <= fetch_line;
    end
  end

  // RAM port, driven from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= rw_valid || fetch_fire;
      write_enable <= rw_valid;
      read_enable <= fetch_fire;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= rw_valid ? {rw_line, write_pointer[rw_line]} : {fetch_line, read_pointer[fetch_line]};
    memory_write_data <= rw_data;
  end

  sram_1p_256x32 u_ram (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (write_enable),
    .read_enable   (read_enable),
    .address       (memory_address),
    .write_data    (memory_write_data),
    .read_data     (memory_read_data)
  );

  // read data reaches its queue slot three cycles after the fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      for (int i = 0; i < 3; i++)
        read_slot[i] <= '0;
    end else begin
      read_valid <= {read_valid[1:0], fetch_fire};
      read_slot[0] <= queue_alloc;
      read_slot[1] <= read_slot[0];
      read_slot[2] <= read_slot[1];
    end
  end

  // word queue, slot allocated at the fetch and written in the next two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_alloc <= '0;
      queue_head <= '0;
      queue_count <= '0;
      queue_filled <= '0;
    end else begin
      if (fetch_fire)
        queue_alloc <= queue_alloc + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'b00, fetch_fire} - {2'b00, queue_pop};
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (read_valid[2] && read_slot[2] == 2'(q))
          queue_filled[q] <= 1'b1;
        else if (queue_pop && queue_head == 2'(q))
          queue_filled[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[0]) begin
      queue_line[read_slot[0]] <= fetched_line;
      queue_word[read_slot[0]] <= fetched_word;
      queue_first[read_slot[0]] <= fetched_first;
      queue_last[read_slot[0]] <= fetched_last;
      queue_last_index[read_slot[0]] <= fetched_last_index;
      queue_mask[read_slot[0]] <= fetched_mask;
      if (fetched_first) begin
        {queue_last_cw[read_slot[0]], queue_cw[read_slot[0]], queue_tag[read_slot[0]]} <= fetched_descriptor;
        queue_sequence[read_slot[0]] <= sequence_next;
      end else begin
        queue_last_cw[read_slot[0]] <= current_last_cw[fetched_line];
        queue_cw[read_slot[0]] <= current_cw[fetched_line];
        queue_tag[read_slot[0]] <= current_tag[fetched_line];
        queue_sequence[read_slot[0]] <= current_sequence[fetched_line];
      end
    end
    if (read_valid[1])
      queue_offset[read_slot[1]] <= queue_cw[read_slot[1]] * payload_length[queue_line[read_slot[1]]]
                                    + {4'd0, queue_word[read_slot[1]], 2'b00};
    if (read_valid[2])
      queue_data[read_slot[2]] <= memory_read_data;
  end

  // byte engine on the queue head
  assign head_line = queue_line[queue_head];
  assign head_data = queue_data[queue_head];
  assign head_cw = queue_cw[queue_head];
  assign head_last = queue_last[queue_head];
  assign head_ready = queue_count != 3'd0 && queue_filled[queue_head];
  assign head_has_payload = queue_mask[queue_head][0];
  assign head_first = queue_first[queue_head];
  assign head_last_index = queue_last_index[queue_head];

  // A word waits for a free payload register, and a codeword for a free context.
  assign word_start = byte_index == 2'd0;
  assign byte_go = head_ready
                   && !(word_start && head_has_payload && pw_valid)
                   && !(word_start && head_first && !line_free[head_line]);
  assign byte_end = byte_index == head_last_index;
  assign queue_pop = byte_go && byte_end;
  assign payload_load = byte_go && word_start && head_has_payload;
  assign byte_value = head_data[{byte_index, 3'b000} +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      byte_index <= '0;
    else if (queue_pop)
      byte_index <= '0;
    else if (byte_go)
      byte_index <= byte_index + 2'd1;
  end

  // payload write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pw_valid <= 1'b0;
    else if (payload_load)
      pw_valid <= 1'b1;
    else if (pw_ready)
      pw_valid <= 1'b0;
  end

  // While no write is offered, the payload fields follow a ready queue head, so
  // only pw_valid waits for the byte engine's decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_line <= '0;
      pw_tag <= '0;
      pw_offset <= '0;
      pw_mask <= '0;
      pw_sequence <= '0;
    end else if (!pw_valid && head_ready) begin
      pw_line <= head_line;
      pw_tag <= queue_tag[queue_head];
      pw_offset <= queue_offset[queue_head];
      pw_mask <= queue_mask[queue_head];
      pw_sequence <= queue_sequence[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!pw_valid && head_ready)
      pw_data <= head_data;
  end

  // syndromes
  syndrome_unit #(
    .DESCRIPTOR_BITS (CODEWORD_BITS)
  ) u_syndrome (
    .clk                 (clk),
    .rst_n               (rst_n),
    .byte_valid          (byte_go),
    .byte_line           (head_line),
    .byte_value          (byte_value),
    .byte_first          (word_start && head_first),
    .byte_last           (head_last && byte_end),
    .byte_header         (head_data[15:0]),
    .byte_descriptor     ({queue_sequence[queue_head], queue_last_cw[queue_head], head_cw, queue_tag[queue_head]}),
    .line_free           (line_free),
    .set_queued          (set_queued),
    .set_queued_line     (set_queued_line),
    .queue_room          (queue_room),
    .syndrome_valid      (syndrome_valid),
    .syndrome_line       (syndrome_line),
    .syndrome            (syndrome),
    .syndrome_header     (syndrome_header),
    .syndrome_descriptor (syndrome_descriptor),
    .syndrome_take       (syndrome_take),
    .solver_idle         (solver_idle)
  );

  // Berlekamp-Massey
  kes #(
    .DESCRIPTOR_BITS (SOLVER_BITS)
  ) u_kes (
    .clk                (clk),
    .rst_n              (rst_n),
    .syndrome_valid     (syndrome_valid),
    .syndrome           (syndrome),
    .check_count        (cfg_r[syndrome_line]),
    .descriptor_in      ({syndrome_line, syndrome_header, syndrome_descriptor}),
    .syndrome_take      (syndrome_take),
    .idle               (solver_idle),
    .result_valid       (result_valid),
    .locator            (locator),
    .evaluator          (evaluator),
    .degree             (degree),
    .result_check_count (result_check_count),
    .descriptor_out     (result_descriptor),
    .result_take        (search_start)
  );

  assign {result_line, result_header, result_sequence, result_last_cw, result_cw, result_tag} = result_descriptor;
  assign search_start = result_valid && search_ready && allocate_ready;

  // Chien search and Forney
  chien_forney u_chien_forney (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (search_start),
    .locator        (locator),
    .evaluator      (evaluator),
    .degree         (degree),
    .check_count    (result_check_count),
    .length         (cfg_n[result_line]),
    .slot           (allocate_slot),
    .ready          (search_ready),
    .event_valid    (event_valid),
    .event_root     (event_root),
    .event_payload  (event_payload),
    .event_position (event_position),
    .event_value    (event_value),
    .event_last     (event_last),
    .event_ok       (event_ok),
    .event_fixed    (event_fixed),
    .event_slot     (event_slot)
  );

  // corrections and results
  correction_queue u_correction_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .payload_length    (payload_length),
    .allocate          (search_start),
    .allocate_line     (result_line),
    .allocate_tag      (result_tag),
    .allocate_cw       (result_cw),
    .allocate_last_cw  (result_last_cw),
    .allocate_sequence (result_sequence),
    .allocate_header   (result_header),
    .allocate_limit    (result_check_count[4:1]),
    .allocate_ready    (allocate_ready),
    .allocate_slot     (allocate_slot),
    .event_valid       (event_valid),
    .event_root        (event_root),
    .event_payload     (event_payload),
    .event_position    (event_position),
    .event_value       (event_value),
    .event_last        (event_last),
    .event_ok          (event_ok),
    .event_fixed       (event_fixed),
    .event_slot        (event_slot),
    .payload_busy      (pw_valid),
    .payload_sequence  (pw_sequence),
    .cr_valid          (cr_valid),
    .cr_line           (cr_line),
    .cr_tag            (cr_tag),
    .cr_offset         (cr_offset),
    .cr_value          (cr_value),
    .cr_ready          (cr_ready),
    .cr_idle           (cr_idle),
    .cd_valid          (cd_valid),
    .cd_line           (cd_line),
    .cd_tag            (cd_tag),
    .cd_cw             (cd_cw),
    .cd_last_cw        (cd_last_cw),
    .cd_ok             (cd_ok),
    .cd_fixed          (cd_fixed),
    .cd_sid            (cd_sid)
  );

endmodule
