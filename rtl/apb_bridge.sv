// APB4 slave that passes each access to the register file in the core clock domain. An access raises
// req with the address, data, strobes and direction held in registers, waits for the synchronised ack,
// takes the response, drops req and ends the transfer once ack reads low again, so the handshake is
// idle whenever the bus is. An access that the core can't take ends at once with pslverr: while the
// core is in reset, in the settle time after either reset, and while ack still reads high.

module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  // APB4 slave
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core clock domain
  input  logic        core_in_reset,
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_slverr
);

  // Refuse accesses for this many cycles after a reset on either side. It covers an ack still on its
  // way through the synchroniser, raised for a request that presetn or a core reset cut off.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic       ack_sync;
  logic       core_down;
  logic [2:0] settle_count;
  logic       release_wait;
  logic       response_error;
  logic       start;
  logic       refuse;

  sync_2ff ack_synchroniser (
    .clk      (pclk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // A transfer is taken in its first cycle with psel high. That is its setup cycle, or its access
  // phase when the setup fell in our reset, and our own state tells them apart without penable.
  assign start  = psel && !pready && !req && !release_wait;
  assign refuse = core_down || settle_count != 3'd0 || ack_sync;

  // core reset and settle time
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_down    <= 1'b1;
      settle_count <= SETTLE_CYCLES;
    end else begin
      core_down <= core_in_reset;
      if (core_down)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != 3'd0)
        settle_count <= settle_count - 3'd1;
    end
  end

  // handshake and response
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req            <= 1'b0;
      release_wait   <= 1'b0;
      response_error <= 1'b0;
      prdata         <= 32'd0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;

      if (start && refuse) begin
        prdata  <= 32'd0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (start) begin
        req <= 1'b1;
      end else if ((req || release_wait) && core_down) begin
        req          <= 1'b0;
        release_wait <= 1'b0;
        prdata       <= 32'd0;
        pready       <= 1'b1;
        pslverr      <= 1'b1;
      end else if (req && ack_sync) begin
        req            <= 1'b0;
        release_wait   <= 1'b1;
        prdata         <= rsp_rdata;
        response_error <= rsp_slverr;
      end else if (release_wait && !ack_sync) begin
        release_wait <= 1'b0;
        pready       <= 1'b1;
        pslverr      <= response_error;
      end
    end
  end

  // Held payload without reset: presetn must not change it under an access the core has taken.
  always_ff @(posedge pclk) begin
    if (start && !refuse) begin
      req_addr  <= paddr;
      req_wdata <= pwdata;
      req_strb  <= pstrb;
      req_write <= pwrite;
    end
  end

endmodule
