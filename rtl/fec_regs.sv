// Register file of the block in the core clock domain, with the per-line configuration, the enable
// checks and the event counters. An APB access arrives from apb_bridge as a four-phase request: we
// copy its held payload when the synchronised req is seen, decode the address into registered selects
// in the next cycle, and check and carry the access out in the one after. A write to CODE then works
// out the line's P, its page count and the validity of its code in two more cycles, and ack rises only
// when that is done. After a core reset a request
// is ignored until req has been seen low once, so an access held across the reset is never carried
// out again.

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
  output logic [3:0][2:0]   cfg_wait,
  output logic [3:0][23:0]  cfg_giveup,
  output logic [3:0][11:0]  cfg_payload,
  output logic [3:0][4:0]   cfg_pages,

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

  // P and pages of the reset code (N = 255, R = 16, D = 16)
  localparam logic [11:0] RESET_PAYLOAD = 12'd3824;
  localparam logic [4:0]  RESET_PAGES   = 5'd15;

  // global registers, by word
  localparam logic [2:0] WORD_ID       = 3'd0;
  localparam logic [2:0] WORD_LINE_EN  = 3'd1;
  localparam logic [2:0] WORD_STATUS   = 3'd2;
  localparam logic [2:0] WORD_CFG_ERR  = 3'd3;
  localparam logic [2:0] WORD_FRAMING  = 3'd4;
  localparam logic [2:0] WORD_CONTRACT = 3'd5;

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
  localparam logic [3:0] REG_CW         = 4'hF;

  // 16-bit counters of a line; GOOD to DUP and CW_FIXED sit at 0x20 + 4 * index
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

  // handshake states; the last one also stands for the unused codes
  localparam logic [2:0] STATE_WAIT_LOW = 3'd0;
  localparam logic [2:0] STATE_IDLE     = 3'd1;
  localparam logic [2:0] STATE_DECODE   = 3'd2;
  localparam logic [2:0] STATE_EXECUTE  = 3'd3;
  localparam logic [2:0] STATE_DERIVE   = 3'd4;

  // steps of the derived values, one per cycle
  localparam logic [1:0] STEP_DATA_BYTES = 2'd0;
  localparam logic [1:0] STEP_PAYLOAD    = 2'd1;
  localparam logic [1:0] STEP_PAGES      = 2'd2;

  logic        req_sync;
  logic        apb_down;
  logic [2:0]  state;
  logic        accept;
  logic        decode;
  logic        execute;

  logic [11:2] command_addr;
  logic [31:0] command_wdata;
  logic [3:0]  command_strb;
  logic        command_write;
  logic [1:0]  command_line;
  logic [3:0]  command_register;
  logic [2:0]  command_word;
  logic        line_page;
  logic        global_page;

  // decoded in the DECODE cycle
  logic        select_config;
  logic        select_counter;
  logic        select_line_en;
  logic        select_framing;
  logic        select_contract;
  logic        mapped;
  logic        read_only;
  logic        config_access;
  logic        counter_read;
  logic        exp_sid_read;
  logic        status_read;
  logic        framing_read;
  logic        contract_read;
  logic [3:0]  line_select;
  logic        config_strobe;
  logic        enable_strobe;
  logic        clear_low;
  logic        clear_high;
  logic        framing_clear;
  logic        contract_clear;
  logic [31:0] config_data;

  // the access, in the EXECUTE cycle
  logic [31:0] counter_data;
  logic [31:0] live_data;
  logic [3:0]  rw_allowed;
  logic [3:0]  config_write;
  logic [3:0]  set_request;
  logic [3:0]  enable_accepted;
  logic [3:0]  enable_refused;
  logic        access_error;
  logic        derive_needed;
  logic [7:0]  counter_hit;

  logic [3:0] cfg_error;
  logic [3:0] config_valid;

  logic [1:0]  derive_step;
  logic [11:0] derive_value;
  logic [4:0]  derive_operand;
  logic        derive_code_ok;
  logic [7:0]  derive_data_bytes;
  logic [11:0] derive_payload;
  logic [4:0]  derive_pages;

  // counter k of line l at index COUNTERS * l + k
  logic [4*COUNTERS-1:0][15:0] event_count;
  logic [4*COUNTERS-1:0]       event_pulse;
  logic [4*COUNTERS-1:0][11:0] event_increment;
  logic [4*COUNTERS-1:0]       event_clear;
  logic [COUNTERS-1:0][15:0]   line_counts;
  logic [3:0][7:0] framing_count;
  logic [3:0][7:0] contract_count;

  // A field that starts at bit 0 takes each byte of the write data under its own strobe.
  function automatic logic [23:0] write_bytes(input logic [23:0] current, input logic [23:0] data,
                                              input logic [2:0] strobe);
    for (int b = 0; b < 3; b++)
      write_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
  endfunction

  // A clear keeps the event of its own cycle.
  function automatic logic [15:0] count_event(input logic [15:0] count, input logic event_in,
                                              input logic clear);
    if (clear)
      count_event = {15'd0, event_in};
    else
      count_event = count + {15'd0, event_in && count != 16'hFFFF};
  endfunction

  // The clear selects after the adder, which keeps the decoded strobe off the carry chain.
  function automatic logic [15:0] count_add(input logic [15:0] count, input logic [11:0] increment,
                                            input logic clear);
    logic [16:0] sum;
    sum = {1'b0, count} + {5'd0, increment};
    if (clear)
      count_add = {4'd0, increment};
    else
      count_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] count_event8(input logic [7:0] count, input logic event_in,
                                              input logic clear);
    if (clear)
      count_event8 = {7'd0, event_in};
    else
      count_event8 = count + {7'd0, event_in && count != 8'hFF};
  endfunction

  // request synchroniser
  sync_2ff request_synchroniser (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // handshake
  assign accept  = state == STATE_IDLE && req_sync && !apb_down;
  assign decode  = state == STATE_DECODE;
  assign execute = state == STATE_EXECUTE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_WAIT_LOW;
      ack         <= 1'b0;
      apb_down    <= 1'b1;
      derive_step <= STEP_DATA_BYTES;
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
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          derive_step <= STEP_DATA_BYTES;
          if (derive_needed) begin
            state <= STATE_DERIVE;
          end else begin
            state <= STATE_WAIT_LOW;
            ack   <= 1'b1;
          end
        end
        default: begin
          derive_step <= derive_step + 2'd1;
          if (derive_step == STEP_PAGES) begin
            state <= STATE_WAIT_LOW;
            ack   <= 1'b1;
          end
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

  assign line_page        = command_addr[11:8] == LINE_PAGE;
  assign global_page      = command_addr[11:5] == 7'd0;
  assign command_line     = command_addr[7:6];
  assign command_register = command_addr[5:2];
  assign command_word     = command_addr[4:2];

  // ---------------------------------------------------------------------------------------------
  // DECODE: selects of the addressed register, and write strobes that are high in the EXECUTE cycle

  assign select_config   = line_page && command_register <= REG_GIVEUP;
  assign select_counter  = line_page && command_register[3];
  assign select_line_en  = global_page && command_word == WORD_LINE_EN;
  assign select_framing  = global_page && command_word == WORD_FRAMING;
  assign select_contract = global_page && command_word == WORD_CONTRACT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped         <= 1'b0;
      read_only      <= 1'b0;
      config_access  <= 1'b0;
      counter_read   <= 1'b0;
      exp_sid_read   <= 1'b0;
      status_read    <= 1'b0;
      framing_read   <= 1'b0;
      contract_read  <= 1'b0;
      line_select    <= 4'd0;
      config_strobe  <= 1'b0;
      enable_strobe  <= 1'b0;
      clear_low      <= 1'b0;
      clear_high     <= 1'b0;
      framing_clear  <= 1'b0;
      contract_clear <= 1'b0;
    end else begin
      if (decode) begin
        mapped        <= line_page || (global_page && command_word <= WORD_CONTRACT);
        read_only     <= (line_page && (command_register == REG_EXP_SID || command_register == REG_PAYLOAD))
                         || (global_page && (command_word == WORD_ID || command_word == WORD_STATUS
                                             || command_word == WORD_CFG_ERR));
        config_access <= select_config;
        counter_read  <= select_counter;
        exp_sid_read  <= line_page && command_register == REG_EXP_SID;
        status_read   <= global_page && command_word == WORD_STATUS;
        framing_read  <= select_framing;
        contract_read <= select_contract;
        line_select   <= 4'd1 << command_line;
      end
      config_strobe  <= decode && command_write && select_config;
      enable_strobe  <= decode && command_write && select_line_en && command_strb[0];
      clear_low      <= decode && command_write && select_counter && command_strb[1:0] != 2'd0;
      clear_high     <= decode && command_write && select_counter && command_register == REG_CW
                        && command_strb[3:2] != 2'd0;
      framing_clear  <= decode && command_write && select_framing;
      contract_clear <= decode && command_write && select_contract;
    end
  end

  // read data: configuration and the registers that only an access changes
  always_comb begin
    config_data = 32'd0;
    if (line_page) begin
      case (command_register)
        REG_CODE:       config_data = {11'd0, cfg_d[command_line], 3'd0, cfg_r[command_line],
                                       cfg_n[command_line]};
        REG_DTU_PERIOD: config_data = {16'd0, cfg_dtu_period[command_line]};
        REG_DINT_DELAY: config_data = {16'd0, cfg_dint_delay[command_line]};
        REG_START_SID:  config_data = {20'd0, cfg_start_sid[command_line]};
        REG_BUF:        config_data = {29'd0, cfg_wait[command_line]};
        REG_GIVEUP:     config_data = {8'd0, cfg_giveup[command_line]};
        REG_PAYLOAD:    config_data = {11'd0, cfg_pages[command_line], 4'd0, cfg_payload[command_line]};
        default:        config_data = 32'd0;
      endcase
    end else if (global_page) begin
      case (command_word)
        WORD_ID:      config_data = ID_VALUE;
        WORD_LINE_EN: config_data = {28'd0, cfg_enable};
        WORD_CFG_ERR: config_data = {28'd0, cfg_error};
        default:      config_data = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // EXECUTE: read data, access rights, line enable checks and writes

  // read data: counters
  always_comb begin
    line_counts = '0;
    for (int line = 0; line < 4; line++) begin
      if (command_line == 2'(line)) begin
        for (int index = 0; index < COUNTERS; index++)
          line_counts[index] = event_count[COUNTERS * line + index];
      end
    end
    if (command_register == REG_CW)
      counter_data = {line_counts[COUNT_CW_FAIL], line_counts[COUNT_CW_FIXED]};
    else
      counter_data = {16'd0, line_counts[command_register[2:0]]};
  end

  // Read data that changes without an access. The selects are one-hot, so the sources are ORed.
  assign live_data = ({32{counter_read}} & counter_data)
                     | ({32{exp_sid_read}} & {20'd0, exp_sid[command_line]})
                     | ({32{status_read}} & {24'd0, cfg_enable, line_busy})
                     | ({32{framing_read}} & framing_count)
                     | ({32{contract_read}} & contract_count);

  assign rw_allowed   = ~cfg_enable & ~line_busy;
  assign config_write = {4{config_strobe}} & line_select & rw_allowed;

  // An enable is only set through strobe 0, so the write data bits are the enables asked for.
  assign set_request = {4{enable_strobe}} & command_wdata[3:0] & ~cfg_enable;

  assign enable_accepted = set_request & config_valid;
  assign enable_refused  = set_request & ~config_valid;

  assign access_error = !mapped
                        || (command_write && (read_only
                                              || (config_access && (line_select & ~rw_allowed) != 4'd0)
                                              || enable_refused != 4'd0));

  assign derive_needed = config_write != 4'd0 && command_register == REG_CODE;

  // Response, held while ack is high. The configuration part of the read data cannot change before
  // the access is carried out, so it is loaded a cycle early to keep it off the counter read mux.
  always_ff @(posedge clk) begin
    if (decode)
      rsp_rdata <= config_data;
    if (execute) begin
      rsp_rdata  <= command_write ? 32'd0 : rsp_rdata | live_data;
      rsp_slverr <= access_error;
    end
  end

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
        cfg_wait[line]       <= 3'd0;
        cfg_giveup[line]     <= 24'd0;
      end
    end else begin
      if (enable_strobe) begin
        cfg_enable <= command_wdata[3:0] & (cfg_enable | enable_accepted);
        cfg_error  <= enable_refused;
      end
      for (int line = 0; line < 4; line++) begin
        if (config_write[line]) begin
          case (command_register)
            REG_CODE: begin
              if (command_strb[0])
                cfg_n[line] <= command_wdata[7:0];
              if (command_strb[1])
                cfg_r[line] <= command_wdata[12:8];
              if (command_strb[2])
                cfg_d[line] <= command_wdata[20:16];
            end
            REG_DTU_PERIOD: begin
              cfg_dtu_period[line] <= 16'(write_bytes(24'(cfg_dtu_period[line]), command_wdata[23:0],
                                                      command_strb[2:0]));
            end
            REG_DINT_DELAY: begin
              cfg_dint_delay[line] <= 16'(write_bytes(24'(cfg_dint_delay[line]), command_wdata[23:0],
                                                      command_strb[2:0]));
            end
            REG_START_SID: begin
              cfg_start_sid[line] <= 12'(write_bytes(24'(cfg_start_sid[line]), command_wdata[23:0],
                                                     command_strb[2:0]));
            end
            REG_BUF: begin
              if (command_strb[0])
                cfg_wait[line] <= command_wdata[2:0];
            end
            default: begin
              cfg_giveup[line] <= write_bytes(cfg_giveup[line], command_wdata[23:0], command_strb[2:0]);
            end
          endcase
        end
      end
    end
  end

  // counter events and clears
  assign counter_hit = 8'd1 << command_register[2:0];

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      event_pulse[COUNTERS * line + COUNT_GOOD]         = ev_good[line];
      event_pulse[COUNTERS * line + COUNT_BAD]          = ev_bad[line];
      event_pulse[COUNTERS * line + COUNT_LATE]         = ev_late[line];
      event_pulse[COUNTERS * line + COUNT_OVERRUN]      = ev_overrun[line];
      event_pulse[COUNTERS * line + COUNT_NOROOM]       = ev_noroom[line];
      event_pulse[COUNTERS * line + COUNT_LOST]         = 1'b0;
      event_pulse[COUNTERS * line + COUNT_DUP]          = ev_dup[line];
      event_pulse[COUNTERS * line + COUNT_CW_FIXED]     = 1'b0;
      event_pulse[COUNTERS * line + COUNT_CW_FAIL]      = 1'b0;
      event_increment[COUNTERS * line + COUNT_GOOD]     = 12'd0;
      event_increment[COUNTERS * line + COUNT_BAD]      = 12'd0;
      event_increment[COUNTERS * line + COUNT_LATE]     = 12'd0;
      event_increment[COUNTERS * line + COUNT_OVERRUN]  = 12'd0;
      event_increment[COUNTERS * line + COUNT_NOROOM]   = 12'd0;
      event_increment[COUNTERS * line + COUNT_LOST]     = ev_lost[line] ? ev_lost_n[line] : 12'd0;
      event_increment[COUNTERS * line + COUNT_DUP]      = 12'd0;
      event_increment[COUNTERS * line + COUNT_CW_FIXED] = {10'd0, ev_cw_fixed[line]};
      event_increment[COUNTERS * line + COUNT_CW_FAIL]  = {10'd0, ev_cw_fail[line]};

      for (int index = 0; index <= COUNT_CW_FIXED; index++)
        event_clear[COUNTERS * line + index] = clear_low && line_select[line] && counter_hit[index];
      event_clear[COUNTERS * line + COUNT_CW_FAIL] = clear_high && line_select[line];
    end
  end

  // LOST and the codeword counters take more than one at a time, so they go through a full adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count    <= '0;
      framing_count  <= '0;
      contract_count <= '0;
    end else begin
      for (int slot = 0; slot < 4 * COUNTERS; slot++) begin
        if (slot % COUNTERS == COUNT_LOST || slot % COUNTERS >= COUNT_CW_FIXED)
          event_count[slot] <= count_add(event_count[slot], event_increment[slot], event_clear[slot]);
        else
          event_count[slot] <= count_event(event_count[slot], event_pulse[slot], event_clear[slot]);
      end
      for (int line = 0; line < 4; line++) begin
        framing_count[line]  <= count_event8(framing_count[line], ev_framing[line],
                                             framing_clear && command_strb[line]);
        contract_count[line] <= count_event8(contract_count[line], ev_contract[line],
                                             contract_clear && command_strb[line]);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // DERIVE: P and the page count of the line just written, and whether its code is valid. D*N <= 4080
  // and N-R >= 2 follow from the field widths and the limits on N, R and D.

  assign derive_data_bytes = cfg_n[command_line] - 8'(cfg_r[command_line]);
  assign derive_payload    = 12'(derive_operand * derive_value[7:0]);
  assign derive_pages      = {1'b0, derive_value[11:8]} + 5'(derive_value[7:0] != 8'd0);

  always_ff @(posedge clk) begin
    if (state == STATE_DERIVE) begin
      case (derive_step)
        STEP_DATA_BYTES: begin
          derive_value   <= 12'(derive_data_bytes);
          derive_operand <= cfg_d[command_line];
          derive_code_ok <= cfg_n[command_line] >= 8'd32
                            && cfg_r[command_line] >= 5'd2 && cfg_r[command_line] <= 5'd16
                            && cfg_d[command_line] >= 5'd1 && cfg_d[command_line] <= 5'd16;
        end
        STEP_PAYLOAD: begin
          derive_value <= derive_payload;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < 4; line++) begin
        cfg_payload[line]  <= RESET_PAYLOAD;
        cfg_pages[line]    <= RESET_PAGES;
        config_valid[line] <= 1'b1;
      end
    end else if (state == STATE_DERIVE) begin
      case (derive_step)
        STEP_PAYLOAD: begin
          cfg_payload[command_line] <= derive_payload;
        end
        STEP_PAGES: begin
          cfg_pages[command_line]    <= derive_pages;
          config_valid[command_line] <= derive_code_ok;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
