// APB3 slave that carries register accesses into the core clock.
module nie_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,          // synchronized

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // REGISTER HANDSHAKE
  output logic        reg_req,
  input  logic        reg_ack,          // clk domain
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,        // clk domain, held while reg_ack is high
  input  logic        reg_err,          // clk domain, held while reg_ack is high
  input  logic        core_in_reset     // clk domain
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURED,
    WAIT_ACK,
    ABORT,
    RESPOND,
    DRAIN
  } bridge_state_t;

  bridge_state_t state;
  logic [1:0]    hold_count;
  logic          ack_seen;
  logic          core_reset_seen;
  logic          capture;

  // CROSSINGS INTO PCLK
  nie_sync2 u_ack_sync (
    .clk      (pclk),
    .data_in  (reg_ack),
    .data_out (ack_seen)
  );

  nie_sync2 u_reset_state_sync (
    .clk      (pclk),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // QUALIFIED ACCESS REGISTERS
  // They load only while req and the synchronized ack are both low, so the
  // clk side never samples them while they move.
  assign capture = presetn && apb_psel && (state == IDLE) && !reg_req && !ack_seen;

  always_ff @(posedge pclk) begin
    if (capture) begin
      reg_addr <= apb_paddr[11:2];
      reg_write <= apb_pwrite;
      reg_wdata <= apb_pwdata;
    end
  end

  // ACCESS SEQUENCE
  // The APB reset leaves a raised req alone and the access is then drained
  // without a response, because the clk side may already have seen it and
  // would otherwise sample the next access's data. Only the core's reset
  // state clears req directly.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      reg_req <= reg_req && !core_reset_seen;
      state <= (reg_req && !core_reset_seen) ? DRAIN : IDLE;
      hold_count <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;

      case (state)
        IDLE: begin
          hold_count <= '0;
          if (capture)
            state <= CAPTURED;
        end

        // The reset state reaches pclk a few cycles late, so a reset that
        // has just ended still shows. An access waits up to four cycles for
        // it to clear and is refused only if it lasts.
        CAPTURED: begin
          if (!core_reset_seen) begin
            reg_req <= 1'b1;
            state <= WAIT_ACK;
          end else if (hold_count == 2'd3) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else begin
            hold_count <= hold_count + 2'd1;
          end
        end

        WAIT_ACK: begin
          if (ack_seen) begin
            reg_req <= 1'b0;
            apb_prdata <= reg_rdata;
            apb_pslverr <= reg_err;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else if (core_reset_seen) begin
            reg_req <= 1'b0;
            hold_count <= 2'd1;
            state <= ABORT;
          end
        end

        // Two more cycles keep an aborted access as long as a served one.
        ABORT: begin
          if (hold_count == '0) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else begin
            hold_count <= hold_count - 2'd1;
          end
        end

        RESPOND: begin
          state <= IDLE;
        end

        DRAIN: begin
          if (ack_seen || core_reset_seen) begin
            reg_req <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
