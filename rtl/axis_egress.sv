// AXI4-Stream egress: one packet per released DTU, four payload bytes per beat.
// The fetch side reads a DTU's words into a three-word queue, one read every 2 cycles, and gives each
// page back once its last word has been read. It looks up the DTU's next page in the reorder buffer's
// page table while the current page is read, so the reads run on across a page end. The beat side
// splits each word into two beats and frees the slot when the last beat of the packet is taken.
module axis_egress (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][11:0]  cfg_payload,

  // released DTUs from the tracker
  input  logic              release_valid,
  input  logic [1:0]        release_line,
  input  logic [3:0]        release_slot,
  output logic              release_ready,
  output logic              free_valid,
  output logic [1:0]        free_line,
  output logic [3:0]        free_slot,

  // reorder buffer page lookups and returns
  output logic              lookup_valid,
  output logic [1:0]        lookup_line,
  output logic [3:0]        lookup_slot,
  output logic [3:0]        lookup_index,
  input  logic              lookup_done,
  input  logic              lookup_hit,
  input  logic [5:0]        lookup_page,
  output logic              page_free_valid,
  output logic [5:0]        page_free,

  // reorder buffer reads
  output logic              read_valid,
  output logic [10:0]       read_address,
  input  logic              read_taken,
  input  logic              read_data_valid,
  input  logic [63:0]       read_data,

  output logic [31:0]       m_axis_tdata,
  output logic [3:0]        m_axis_tkeep,
  output logic [1:0]        m_axis_tuser,
  output logic              m_axis_tlast,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_START,
    FETCH_LOOKUP,
    FETCH_READ
  } fetch_state_t;

  fetch_state_t  fetch_state;
  logic [1:0]    fetch_line;
  logic [3:0]    fetch_slot;
  logic [8:0]    words_left;
  logic [5:0]    fetch_page;
  logic          page_found;
  logic          page_end;

  // page lookups, one page ahead of the reads
  logic [3:0]    last_index;
  logic          next_known;
  logic [5:0]    next_page;
  logic          next_found;
  logic          next_ready;
  logic [5:0]    next_source_page;
  logic          next_source_found;

  // Word queue: entries are reserved at the read and filled when the data comes back. A word holds
  // its entry for 4 cycles from the read, so three entries keep a read going every 2 cycles.
  // Pointers count the entry in [1:0] and flip [2] on each wrap.
  logic [63:0]   entry_data [3];
  logic [2:0]    entry_last;
  logic [2:0][1:0] entry_line;
  logic [2:0][3:0] entry_slot;
  logic [2:0]    reserve_pointer;
  logic [2:0]    fill_pointer;
  logic [2:0]    drain_pointer;
  logic          queue_room;
  logic          head_ready;

  // beat side
  logic          half;
  logic [1:0]    head_line;
  logic [3:0]    head_slot;
  logic          head_last;
  logic [2:0]    head_payload;
  logic          final_half;
  logic          last_beat;
  logic [3:0]    last_keep;
  logic          load;
  logic [3:0]    out_slot;

  function automatic logic [2:0] next_entry(logic [2:0] pointer);
    return pointer[1:0] == 2'd2 ? {!pointer[2], 2'd0} : pointer + 3'd1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Fetch

  assign release_ready = fetch_state == FETCH_IDLE;
  assign queue_room = reserve_pointer[1:0] != drain_pointer[1:0] || reserve_pointer[2] == drain_pointer[2];
  assign read_valid = fetch_state == FETCH_READ && queue_room;

  assign lookup_line = fetch_line;
  assign lookup_slot = fetch_slot;
  assign page_end = words_left == 9'd1 || read_address[4:0] == 5'd31;

  // next page, from the finished lookup or from the one done in this cycle
  assign next_ready = next_known || lookup_done;
  assign next_source_page = next_known ? next_page : lookup_page;
  assign next_source_found = next_known ? next_found : lookup_hit;

  // A released DTU has written every page it reads, so a lookup that misses cannot happen. Should one,
  // the DTU reads page 0 and gives nothing back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_line <= 2'd0;
      fetch_slot <= 4'd0;
      words_left <= 9'd0;
      fetch_page <= 6'd0;
      page_found <= 1'b0;
      read_address <= 11'd0;
      reserve_pointer <= 3'd0;
      page_free_valid <= 1'b0;
      page_free <= 6'd0;
      lookup_valid <= 1'b0;
      lookup_index <= 4'd0;
      last_index <= 4'd0;
      next_known <= 1'b0;
      next_page <= 6'd0;
      next_found <= 1'b0;
    end else begin
      page_free_valid <= 1'b0;
      case (fetch_state)
        FETCH_IDLE: begin
          if (release_valid) begin
            fetch_line <= release_line;
            fetch_slot <= release_slot;
            fetch_state <= FETCH_START;
          end
        end
        FETCH_START: begin
          words_left <= cfg_payload[fetch_line][11:3] + 9'(cfg_payload[fetch_line][2:0] != 3'd0);
          last_index <= 4'((cfg_payload[fetch_line] - 12'd1) >> 8);
          lookup_valid <= 1'b1;
          lookup_index <= 4'd0;
          next_known <= 1'b0;
          fetch_state <= FETCH_LOOKUP;
        end
        FETCH_LOOKUP: begin
          if (lookup_done) begin
            fetch_page <= lookup_page;
            page_found <= lookup_hit;
            read_address <= {lookup_hit ? lookup_page : 6'd0, 5'd0};
            lookup_valid <= lookup_index != last_index;
            lookup_index <= lookup_index + 4'd1;
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (lookup_done) begin
            next_known <= 1'b1;
            next_page <= lookup_page;
            next_found <= lookup_hit;
            lookup_valid <= 1'b0;
          end
          if (read_taken) begin
            read_address <= read_address + 11'd1;
            words_left <= words_left - 9'd1;
            reserve_pointer <= next_entry(reserve_pointer);
            if (page_end) begin
              page_free_valid <= page_found;
              page_free <= fetch_page;
              if (words_left == 9'd1) begin
                fetch_state <= FETCH_IDLE;
              end else if (next_ready) begin
                fetch_page <= next_source_page;
                page_found <= next_source_found;
                read_address <= {next_source_found ? next_source_page : 6'd0, 5'd0};
                next_known <= 1'b0;
                lookup_valid <= lookup_index != last_index;
                lookup_index <= lookup_index + 4'd1;
              end else begin
                fetch_state <= FETCH_LOOKUP;
              end
            end
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      entry_last[reserve_pointer[1:0]] <= words_left == 9'd1;
      entry_line[reserve_pointer[1:0]] <= fetch_line;
      entry_slot[reserve_pointer[1:0]] <= fetch_slot;
    end
    if (read_data_valid)
      entry_data[fill_pointer[1:0]] <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= 3'd0;
    end else if (read_data_valid) begin
      fill_pointer <= next_entry(fill_pointer);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Beats

  assign head_ready = fill_pointer != drain_pointer;
  assign head_line = entry_line[drain_pointer[1:0]];
  assign head_slot = entry_slot[drain_pointer[1:0]];
  assign head_last = entry_last[drain_pointer[1:0]];
  assign head_payload = cfg_payload[head_line][2:0];

  // The last word carries one beat when the payload ends in its lower half.
  assign final_half = !(head_last && head_payload != 3'd0 && head_payload <= 3'd4);
  assign last_beat = head_last && half == final_half;

  always_comb begin
    case (head_payload[1:0])
      2'd1: last_keep = 4'b0001;
      2'd2: last_keep = 4'b0011;
      2'd3: last_keep = 4'b0111;
      default: last_keep = 4'b1111;
    endcase
  end

  // tready arrives late in the cycle, so it only gates the load of registers prepared beforehand.
  assign load = head_ready && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pointer <= 3'd0;
      half <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tkeep <= 4'd0;
      m_axis_tuser <= 2'd0;
      m_axis_tlast <= 1'b0;
      out_slot <= 4'd0;
      free_valid <= 1'b0;
      free_line <= 2'd0;
      free_slot <= 4'd0;
    end else begin
      free_valid <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      free_line <= m_axis_tuser;
      free_slot <= out_slot;
      if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= half ? entry_data[drain_pointer[1:0]][63:32] : entry_data[drain_pointer[1:0]][31:0];
        m_axis_tkeep <= last_beat ? last_keep : 4'b1111;
        m_axis_tuser <= head_line;
        m_axis_tlast <= last_beat;
        out_slot <= head_slot;
        if (half == final_half) begin
          drain_pointer <= next_entry(drain_pointer);
          half <= 1'b0;
        end else begin
          half <= 1'b1;
        end
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
