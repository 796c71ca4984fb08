// Register file of the block in the core clock domain, with the per-line configuration, the enable
// checks and the event counters. An APB access arrives from apb_bridge as a four-phase request: we
// copy its held payload when the synchronised req is seen, carry the access out in the next cycle,
// and hold the response with ack high until req drops. After a core reset a request is ignored until
// req has been seen low once, so an access held across the reset is never carried out again.

module fec_regs #(
  parameter logic [15:0] DINT_DELAY_RESET = 16'd8192
) (
  input  logic              clk,
  input  logic              rst_n,

  // APB handshake
  input  logic              apb_in_reset,
  input  logic              req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_strb,
  input  logic              req_write,
  output logic              ack,
  output logic [31:0]       rsp_rdata,
  output logic              rsp_slverr,

  // configuration
  output logic [3:0]        cfg_enable,
  output logic [3:0][7:0]   cfg_n,
  output logic [3:0][4:0]   cfg_r,
  output logic [3:0][4:0]   cfg_d,
  output logic [3:0][15:0]  cfg_dtu_period,
  output logic [3:0][15:0]  cfg_dint_delay,
  output logic [3:0][11:0]  cfg_start_sid,
  output logic [3:0][10:0]  cfg_buf_base,
  output logic [3:0][3:0]   cfg_buf_slots,
  output logic [3:0][23:0]  cfg_giveup,
  output logic [3:0][11:0]  cfg_payload,
  output logic [3:0][8:0]   cfg_slot_words,

  // status and events
  input  logic [3:0]        line_busy,
  input  logic [3:0][11:0]  exp_sid,
  input  logic [3:0]        ev_good,
  input  logic [3:0]        ev_bad,
  input  logic [3:0]        ev_late,
  input  logic [3:0]        ev_overrun,
  input  logic [3:0]        ev_noroom,
  input  logic [3:0]        ev_dup,
  input  logic [3:0]        ev_lost,
  input  logic [3:0][11:0]  ev_lost_n,
  input  logic [3:0][1:0]   ev_cw_fixed,
  input  logic [3:0][1:0]   ev_cw_fail,
  input  logic [3:0]        ev_framing,
  input  logic [3:0]        ev_contract
);

  localparam logic [31:0] ID_VALUE = 32'h4746_0001;

  // P and SLOT_WORDS of the reset code (N = 255, R = 16, D = 16)
  localparam logic [11:0] RESET_PAYLOAD    = 12'd3824;
  localparam logic [8:0]  RESET_SLOT_WORDS = 9'd478;

  // global registers
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_LINE_EN  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_CFG_ERR  = 12'h00C;
  localparam logic [11:0] ADDR_FRAMING  = 12'h010;
  localparam logic [11:0] ADDR_CONTRACT = 12'h014;

  // per-line registers at 0x100 + 0x40 * line, by word
  localparam logic [3:0] LINE_PAGE      = 4'h1;
  localparam logic [3:0] REG_CODE       = 4'h0;
  localparam logic [3:0] REG_DTU_PERIOD = 4'h1;
  localparam logic [3:0] REG_DINT_DELAY = 4'h2;
  localparam logic [3:0] REG_START_SID  = 4'h3;
  localparam logic [3:0] REG_BUF        = 4'h4;
  localparam logic [3:0] REG_GIVEUP     = 4'h5;
  localparam logic [3:0] REG_EXP_SID    = 4'h6;
  localparam logic [3:0] REG_PAYLOAD    = 4'h7;
  localparam logic [3:0] REG_GOOD       = 4'h8;
  localparam logic [3:0] REG_CW         = 4'hF;

  // 16-bit counters of a line, GOOD to DUP at REG_GOOD + index
  localparam int COUNT_GOOD     = 0;
  localparam int COUNT_BAD      = 1;
  localparam int COUNT_LATE     = 2;
  localparam int COUNT_OVERRUN  = 3;
  localparam int COUNT_NOROOM   = 4;
  localparam int COUNT_LOST     = 5;
  localparam int COUNT_DUP      = 6;
  localparam int COUNT_CW_FIXED = 7;
  localparam int COUNT_CW_FAIL  = 8;
  localparam int COUNTERS       = 9;

  // handshake states
  localparam logic [1:0] STATE_WAIT_LOW = 2'd0;
  localparam logic [1:0] STATE_IDLE     = 2'd1;
  localparam logic [1:0] STATE_EXECUTE  = 2'd2;

  logic        req_sync;
  logic        apb_down;
  logic [1:0]  state;
  logic        accept;
  logic        execute;

  logic [11:2] command_addr;
  logic [31:0] command_wdata;
  logic [3:0]  command_strb;
  logic        command_write;
  logic [1:0]  command_line;
  logic [3:0]  command_register;
  logic        line_page;

  logic [31:0] read_data;
  logic [31:0] write_data;
  logic        mapped;
  logic        read_only;
  logic        line_config;
  logic        access_error;
  logic [3:0]  rw_allowed;
  logic [3:0]  config_select;
  logic        counter_select;
  logic        counter_write;
  logic        line_en_write;

  logic [3:0]       cfg_error;
  logic [3:0]       set_request;
  logic [3:0]       enable_accepted;
  logic [3:0]       enable_refused;
  logic [3:0]       config_valid;
  logic [3:0][11:0] region_end;
  logic [15:0]      regions_overlap;

  logic [1:0]  derive_line;
  logic [7:0]  derive_n;
  logic [4:0]  derive_r;
  logic [4:0]  derive_d;
  logic [7:0]  derive_data_bytes;
  logic [12:0] derive_payload;
  logic [8:0]  derive_slot_words;
  logic [13:0] derive_limit;
  logic        derive_valid;

  // counter k of line l at index COUNTERS * l + k
  logic [4*COUNTERS-1:0][15:0] event_count;
  logic [4*COUNTERS-1:0][11:0] event_increment;
  logic [4*COUNTERS-1:0]       event_clear;
  logic [COUNTERS-1:0][15:0]   line_counts;
  logic [3:0][7:0] framing_count;
  logic [3:0][7:0] contract_count;
  logic [3:0]      framing_clear;
  logic [3:0]      contract_clear;

  function automatic logic [31:0] write_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      write_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
  endfunction

  // Clear first, then add, so an event in the clearing cycle is kept.
  function automatic logic [15:0] count_up16(input logic [15:0] count, input logic [11:0] increment,
                                             input logic clear);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, count}) + {5'd0, increment};
    count_up16 = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] count_up8(input logic [7:0] count, input logic increment,
                                           input logic clear);
    logic [8:0] sum;
    sum = (clear ? 9'd0 : {1'b0, count}) + {8'd0, increment};
    count_up8 = sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // request synchroniser
  sync_2ff request_synchroniser (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // handshake
  assign accept  = state == STATE_IDLE && req_sync && !apb_down;
  assign execute = state == STATE_EXECUTE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= STATE_WAIT_LOW;
      ack      <= 1'b0;
      apb_down <= 1'b1;
    end else begin
      apb_down <= apb_in_reset;
      case (state)
        STATE_WAIT_LOW: begin
          if (!req_sync) begin
            state <= STATE_IDLE;
            ack   <= 1'b0;
          end
        end
        STATE_IDLE: begin
          if (accept)
            state <= STATE_EXECUTE;
        end
        default: begin
          state <= STATE_WAIT_LOW;
          ack   <= 1'b1;
        end
      endcase
    end
  end

  // payload copy, taken only while the synchronised req says it is stable
  always_ff @(posedge clk) begin
    if (accept) begin
      command_addr  <= req_addr[11:2];
      command_wdata <= req_wdata;
      command_strb  <= req_strb;
      command_write <= req_write;
    end
  end

  // decode
  assign line_page        = command_addr[11:8] == LINE_PAGE;
  assign command_line     = command_addr[7:6];
  assign command_register = command_addr[5:2];
  assign rw_allowed       = ~cfg_enable & ~line_busy;
  assign write_data       = write_bytes(read_data, command_wdata, command_strb);

  always_comb begin
    line_counts = '0;
    for (int line = 0; line < 4; line++) begin
      if (command_line == 2'(line)) begin
        for (int index = 0; index < COUNTERS; index++)
          line_counts[index] = event_count[COUNTERS * line + index];
      end
    end
  end

  always_comb begin
    read_data      = 32'd0;
    mapped         = 1'b1;
    read_only      = 1'b0;
    line_config    = 1'b0;
    counter_select = 1'b0;
    if (line_page) begin
      case (command_register)
        REG_CODE: begin
          read_data   = {11'd0, cfg_d[command_line], 3'd0, cfg_r[command_line], cfg_n[command_line]};
          line_config = 1'b1;
        end
        REG_DTU_PERIOD: begin
          read_data   = {16'd0, cfg_dtu_period[command_line]};
          line_config = 1'b1;
        end
        REG_DINT_DELAY: begin
          read_data   = {16'd0, cfg_dint_delay[command_line]};
          line_config = 1'b1;
        end
        REG_START_SID: begin
          read_data   = {20'd0, cfg_start_sid[command_line]};
          line_config = 1'b1;
        end
        REG_BUF: begin
          read_data   = {12'd0, cfg_buf_slots[command_line], 5'd0, cfg_buf_base[command_line]};
          line_config = 1'b1;
        end
        REG_GIVEUP: begin
          read_data   = {8'd0, cfg_giveup[command_line]};
          line_config = 1'b1;
        end
        REG_EXP_SID: begin
          read_data = {20'd0, exp_sid[command_line]};
          read_only = 1'b1;
        end
        REG_PAYLOAD: begin
          read_data = {7'd0, cfg_slot_words[command_line], 4'd0, cfg_payload[command_line]};
          read_only = 1'b1;
        end
        REG_CW: begin
          read_data      = {line_counts[COUNT_CW_FAIL], line_counts[COUNT_CW_FIXED]};
          counter_select = 1'b1;
        end
        default: begin
          read_data      = {16'd0, line_counts[command_register[2:0]]};
          counter_select = 1'b1;
        end
      endcase
    end else begin
      case ({command_addr, 2'b00})
        ADDR_ID: begin
          read_data = ID_VALUE;
          read_only = 1'b1;
        end
        ADDR_LINE_EN: begin
          read_data = {28'd0, cfg_enable};
        end
        ADDR_STATUS: begin
          read_data = {24'd0, cfg_enable, line_busy};
          read_only = 1'b1;
        end
        ADDR_CFG_ERR: begin
          read_data = {28'd0, cfg_error};
          read_only = 1'b1;
        end
        ADDR_FRAMING: begin
          read_data = framing_count;
        end
        ADDR_CONTRACT: begin
          read_data = contract_count;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign counter_write = execute && command_write && line_page && counter_select;

  // line enable checks
  assign line_en_write = execute && command_write && !line_page && {command_addr, 2'b00} == ADDR_LINE_EN;
  assign set_request   = {4{line_en_write}} & write_data[3:0] & ~cfg_enable;

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      for (int other = 0; other < 4; other++) begin
        regions_overlap[4 * line + other] = other != line
                                            && {1'b0, cfg_buf_base[line]} < region_end[other]
                                            && {1'b0, cfg_buf_base[other]} < region_end[line];
      end
    end
  end

  // Lines are taken in order, so a line set in the same write as a lower one is checked against it.
  // A disabled line that is still busy keeps its buffer region.
  always_comb begin
    logic clash;
    enable_accepted = 4'd0;
    enable_refused  = 4'd0;
    for (int line = 0; line < 4; line++) begin
      clash = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (regions_overlap[4 * line + other]
            && (line_busy[other] || (cfg_enable[other] && write_data[other]) || enable_accepted[other]))
          clash = 1'b1;
      end
      enable_accepted[line] = set_request[line] && config_valid[line] && !clash;
      enable_refused[line]  = set_request[line] && !enable_accepted[line];
    end
  end

  // configuration writes
  always_comb begin
    for (int line = 0; line < 4; line++)
      config_select[line] = execute && command_write && line_page && line_config
                            && command_line == 2'(line) && rw_allowed[line];
  end

  assign access_error = !mapped
                        || (command_write && (read_only
                                              || (line_config && !rw_allowed[command_line])
                                              || enable_refused != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
      cfg_error  <= 4'd0;
      for (int line = 0; line < 4; line++) begin
        cfg_n[line]          <= 8'd255;
        cfg_r[line]          <= 5'd16;
        cfg_d[line]          <= 5'd16;
        cfg_dtu_period[line] <= 16'd8644;
        cfg_dint_delay[line] <= DINT_DELAY_RESET;
        cfg_start_sid[line]  <= 12'd0;
        cfg_buf_base[line]   <= 11'(512 * line);
        cfg_buf_slots[line]  <= 4'd1;
        cfg_giveup[line]     <= 24'd0;
      end
    end else begin
      if (line_en_write && command_strb[0]) begin
        cfg_enable <= write_data[3:0] & (cfg_enable | enable_accepted);
        cfg_error  <= enable_refused;
      end
      for (int line = 0; line < 4; line++) begin
        if (config_select[line]) begin
          case (command_register)
            REG_CODE: begin
              cfg_n[line] <= write_data[7:0];
              cfg_r[line] <= write_data[12:8];
              cfg_d[line] <= write_data[20:16];
            end
            REG_DTU_PERIOD: begin
              cfg_dtu_period[line] <= write_data[15:0];
            end
            REG_DINT_DELAY: begin
              cfg_dint_delay[line] <= write_data[15:0];
            end
            REG_START_SID: begin
              cfg_start_sid[line] <= write_data[11:0];
            end
            REG_BUF: begin
              cfg_buf_base[line]  <= write_data[10:0];
              cfg_buf_slots[line] <= write_data[19:16];
            end
            default: begin
              cfg_giveup[line] <= write_data[23:0];
            end
          endcase
        end
      end
    end
  end

  // Derived values and checks, worked out for one line per cycle in turn. Stage one gives P and
  // SLOT_WORDS, stage two the buffer region from the SLOT_WORDS of the line's previous turn, so all
  // has settled eight cycles after a write. The handshake carries out the next access at least 17
  // cycles later.
  // D*N <= 4080 and N-R >= 2 follow from the field widths and the limits on N, R and D.
  always_comb begin
    derive_n          = cfg_n[derive_line];
    derive_r          = cfg_r[derive_line];
    derive_d          = cfg_d[derive_line];
    derive_data_bytes = derive_n - 8'(derive_r);
    derive_payload    = 13'(derive_d) * 13'(derive_data_bytes);
    derive_slot_words = 9'((derive_payload + 13'd7) >> 3);
    derive_limit      = 14'(cfg_buf_base[derive_line])
                        + 14'(cfg_buf_slots[derive_line]) * 14'(cfg_slot_words[derive_line]);
    derive_valid      = derive_n >= 8'd32
                        && derive_r >= 5'd2 && derive_r <= 5'd16
                        && derive_d >= 5'd1 && derive_d <= 5'd16
                        && cfg_buf_slots[derive_line] != 4'd0
                        && derive_limit <= 14'd2048;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_line <= 2'd0;
      for (int line = 0; line < 4; line++) begin
        cfg_payload[line]    <= RESET_PAYLOAD;
        cfg_slot_words[line] <= RESET_SLOT_WORDS;
        region_end[line]     <= 12'(512 * line) + 12'(RESET_SLOT_WORDS);
        config_valid[line]   <= 1'b1;
      end
    end else begin
      derive_line                 <= derive_line + 2'd1;
      cfg_payload[derive_line]    <= derive_payload[11:0];
      cfg_slot_words[derive_line] <= derive_slot_words;
      region_end[derive_line]     <= derive_limit[11:0];
      config_valid[derive_line]   <= derive_valid;
    end
  end

  // counter events and clears
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      event_increment[COUNTERS * line + COUNT_GOOD]     = {11'd0, ev_good[line]};
      event_increment[COUNTERS * line + COUNT_BAD]      = {11'd0, ev_bad[line]};
      event_increment[COUNTERS * line + COUNT_LATE]     = {11'd0, ev_late[line]};
      event_increment[COUNTERS * line + COUNT_OVERRUN]  = {11'd0, ev_overrun[line]};
      event_increment[COUNTERS * line + COUNT_NOROOM]   = {11'd0, ev_noroom[line]};
      event_increment[COUNTERS * line + COUNT_LOST]     = ev_lost[line] ? ev_lost_n[line] : 12'd0;
      event_increment[COUNTERS * line + COUNT_DUP]      = {11'd0, ev_dup[line]};
      event_increment[COUNTERS * line + COUNT_CW_FIXED] = {10'd0, ev_cw_fixed[line]};
      event_increment[COUNTERS * line + COUNT_CW_FAIL]  = {10'd0, ev_cw_fail[line]};

      for (int index = 0; index < COUNT_CW_FIXED; index++)
        event_clear[COUNTERS * line + index] = counter_write && command_line == 2'(line)
                                               && command_register == REG_GOOD + 4'(index)
                                               && command_strb[1:0] != 2'd0;
      event_clear[COUNTERS * line + COUNT_CW_FIXED] = counter_write && command_line == 2'(line)
                                                      && command_register == REG_CW
                                                      && command_strb[1:0] != 2'd0;
      event_clear[COUNTERS * line + COUNT_CW_FAIL]  = counter_write && command_line == 2'(line)
                                                      && command_register == REG_CW
                                                      && command_strb[3:2] != 2'd0;

      framing_clear[line]  = execute && command_write && !line_page
                             && {command_addr, 2'b00} == ADDR_FRAMING && command_strb[line];
      contract_clear[line] = execute && command_write && !line_page
                             && {command_addr, 2'b00} == ADDR_CONTRACT && command_strb[line];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count    <= '0;
      framing_count  <= '0;
      contract_count <= '0;
    end else begin
      for (int slot = 0; slot < 4 * COUNTERS; slot++)
        event_count[slot] <= count_up16(event_count[slot], event_increment[slot], event_clear[slot]);
      for (int line = 0; line < 4; line++) begin
        framing_count[line]  <= count_up8(framing_count[line], ev_framing[line], framing_clear[line]);
        contract_count[line] <= count_up8(contract_count[line], ev_contract[line], contract_clear[line]);
      end
    end
  end

  // response, held while ack is high
  always_ff @(posedge clk) begin
    if (execute) begin
      rsp_rdata  <= command_write ? 32'd0 : read_data;
      rsp_slverr <= access_error;
    end
  end

endmodule
