// Drive-side AXI4 slave: window decode, read scheduling and CQE writes.
module nie_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 SLAVE
  input  logic [7:0]   s_axi_awid,
  input  logic [16:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_arid,
  input  logic [16:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [7:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // MEMORY BANKS
  output logic         drv_rd_valid,
  output logic [2:0]   drv_rd_pair,
  output logic [7:0]   drv_rd_row,
  input  logic [255:0] drv_rd_data,
  output logic         drv_wr_valid,
  input  logic         drv_wr_ready,
  output logic [7:0]   drv_wr_row,
  output logic [1:0]   drv_wr_half,
  output logic [255:0] drv_wr_data,
  output logic [3:0]   drv_wr_drive,
  input  logic [6:0]   starved,
  input  logic         init_done,

  // REGISTERS
  input  logic [15:0]  drive_enable
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int RETURN_DEPTH = 4;

  typedef enum logic [1:0] {
    REGION_SQ,
    REGION_PRP,
    REGION_CQ,
    REGION_NONE
  } region_t;

  function automatic region_t region_of(input logic [12:9] offset);
    if (offset[12:11] == 2'b00)
      return REGION_SQ;
    if (offset[12:10] == 3'b011)
      return REGION_PRP;
    if (offset[12:9] == 4'b1000)
      return REGION_CQ;
    return REGION_NONE;
  endfunction

  function automatic logic burst_error(input logic [11:5] start, input logic [7:0] len, input logic [2:0] size,
                                       input logic [1:0] burst);
    return (burst != 2'b01) || (size != 3'd5) || (len[7:4] != 4'd0) || ({1'b0, start} + {4'b0, len[3:0]} > 8'd127);
  endfunction

  // READ BEAT DECODE
  // Packs {read, resp, pair, row} for one 32-byte beat of a read.
  function automatic logic [13:0] read_beat(input logic [16:5] addr, input logic error, input logic [15:0] enable);
    logic [3:0] drive;
    logic [1:0] resp;
    logic [2:0] pair;
    logic [7:0] row;
    drive = addr[16:13];
    resp = RESP_DECERR;
    pair = 3'd0;
    row = 8'd0;
    case (region_of(addr[12:9]))
      REGION_SQ: begin
        resp = enable[drive] ? RESP_OKAY : RESP_SLVERR;
        pair = 3'd3 + {1'b0, drive[3:2]};
        row = {drive[1:0], addr[10:5]};
      end
      REGION_PRP: begin
        resp = RESP_OKAY;
        pair = {2'b00, drive[3]};
        row = {drive[2:0], addr[9:5]};
      end
      REGION_CQ: begin
        resp = enable[drive] ? RESP_OKAY : RESP_SLVERR;
        pair = 3'd2;
        row = {drive, addr[8:5]};
      end
      default: ;
    endcase
    if (error)
      resp = RESP_SLVERR;
    return {resp == RESP_OKAY, resp, pair, row};
  endfunction

  // READ SIGNALS
  logic         ar_fire;
  logic         r_fire;
  logic         ar_error;
  logic [13:0]  ar_beat;
  logic [13:0]  burst_beat;
  logic         arready_q;

  logic         burst_active;   // beats of the accepted read still to issue
  logic [16:5]  burst_addr;
  logic [7:0]   burst_left;
  logic [7:0]   burst_id;
  logic         burst_err;
  logic         burst_active_next;
  logic         credit_ok;
  logic         burst_issue;
  logic         beat_issue;
  logic [2:0]   reserved;       // return buffer places held by issued beats
  logic [2:0]   reserved_next;
  logic [2:0]   reserved_up;
  logic [2:0]   reserved_down;
  logic         room_next;      // at most three places held after this edge
  logic         not_full;
  logic         below_three;
  logic         issue_if_fire;
  logic         issue_if_hold;

  logic         issue_valid;
  logic         issue_read;
  logic [1:0]   issue_resp;
  logic [7:0]   issue_id;
  logic         issue_last;
  logic         stage1_valid;
  logic         stage1_read;
  logic [1:0]   stage1_resp;
  logic [7:0]   stage1_id;
  logic         stage1_last;
  logic         stage2_valid;
  logic         stage2_read;
  logic [1:0]   stage2_resp;
  logic [7:0]   stage2_id;
  logic         stage2_last;

  logic [255:0] return_data [RETURN_DEPTH];
  logic [10:0]  return_info [RETURN_DEPTH];
  logic [1:0]   return_wr_ptr;
  logic [1:0]   return_rd_ptr;
  logic [2:0]   return_count;

  // AR ACCEPTANCE
  // ARREADY is registered. It is set only when every beat of the earlier
  // reads has issued and at most three of them still hold the return
  // buffer, so the first beat of a read taken now issues in the next cycle
  // and reaches the port within four cycles that have RREADY high. It is
  // also held low while an internal write at any pair is starved.
  assign s_axi_arready = arready_q;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign r_fire = s_axi_rvalid && s_axi_rready;

  assign ar_error = burst_error(s_axi_araddr[11:5], s_axi_arlen, s_axi_arsize, s_axi_arburst);
  assign ar_beat = read_beat(s_axi_araddr[16:5], ar_error, drive_enable);
  assign burst_beat = read_beat(burst_addr, burst_err, drive_enable);

  assign credit_ok = (reserved != 3'(RETURN_DEPTH)) || r_fire;
  assign burst_issue = burst_active && credit_ok;
  assign beat_issue = ar_fire || burst_issue;

  // RETURN PLACES
  // RREADY and ARVALID arrive late, so the next count and the room test are
  // made for both values of the R transfer from the registers alone, and the
  // transfer only picks one at the end.
  assign reserved_up = reserved + 3'd1;
  assign reserved_down = reserved - 3'd1;
  assign not_full = (reserved != 3'(RETURN_DEPTH));
  assign below_three = (reserved < 3'(RETURN_DEPTH - 1));
  assign issue_if_fire = ar_fire || burst_active;
  assign issue_if_hold = ar_fire || (burst_active && not_full);

  always_comb begin
    if (r_fire) begin
      reserved_next = issue_if_fire ? reserved : reserved_down;
      room_next = issue_if_fire ? not_full : 1'b1;
    end else begin
      reserved_next = issue_if_hold ? reserved_up : reserved;
      room_next = issue_if_hold ? below_three : not_full;
    end
  end

  always_comb begin
    if (ar_fire)
      burst_active_next = (s_axi_arlen != 8'd0);
    else if (burst_issue)
      burst_active_next = (burst_left != 8'd1);
    else
      burst_active_next = burst_active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      burst_active <= 1'b0;
      reserved <= '0;
    end else begin
      arready_q <= init_done && !burst_active_next && room_next && !(|starved);
      burst_active <= burst_active_next;
      reserved <= reserved_next;
    end
  end

  // BURST ADDRESS
  // While ARREADY is high no burst is left to issue, so the registers take the
  // AR fields in every such cycle and ARVALID only qualifies the valid bits.
  always_ff @(posedge clk) begin
    if (arready_q) begin
      burst_addr <= s_axi_araddr[16:5] + 12'd1;
      burst_left <= s_axi_arlen;
      burst_id <= s_axi_arid;
      burst_err <= ar_error;
    end else if (burst_issue) begin
      burst_addr <= burst_addr + 12'd1;
      burst_left <= burst_left - 8'd1;
    end
  end

  // ISSUE REGISTER
  // This register drives the macro address directly, so the beat of an
  // accepted AR is decoded on its way in and no stage follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      issue_valid <= beat_issue;
      if (arready_q)
        issue_read <= s_axi_arvalid && ar_beat[13];
      else
        issue_read <= burst_issue && burst_beat[13];
    end
  end

  always_ff @(posedge clk) begin
    if (arready_q) begin
      issue_resp <= ar_beat[12:11];
      drv_rd_pair <= ar_beat[10:8];
      drv_rd_row <= ar_beat[7:0];
      issue_id <= s_axi_arid;
      issue_last <= (s_axi_arlen == 8'd0);
    end else begin
      issue_resp <= burst_beat[12:11];
      drv_rd_pair <= burst_beat[10:8];
      drv_rd_row <= burst_beat[7:0];
      issue_id <= burst_id;
      issue_last <= (burst_left == 8'd1);
    end
  end

  assign drv_rd_valid = issue_read;

  // RETURN PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_read <= issue_read;
    stage1_resp <= issue_resp;
    stage1_id <= issue_id;
    stage1_last <= issue_last;
    stage2_read <= stage1_read;
    stage2_resp <= stage1_resp;
    stage2_id <= stage1_id;
    stage2_last <= stage1_last;
  end

  // RETURN BUFFER
  // RREADY moves only the pointers. The R port is the entry that the read
  // pointer selects, so the wide mux hangs on registers that settle early.
  always_ff @(posedge clk) begin
    if (stage2_valid)
      return_data[return_wr_ptr] <= drv_rd_data & {256{stage2_read}};
  end

  // The beat's ID, response and last flag are reset, so that the R port
  // shows no unknown control value before the first read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RETURN_DEPTH; i++)
        return_info[i] <= '0;
    end else if (stage2_valid) begin
      return_info[return_wr_ptr] <= {stage2_id, stage2_resp, stage2_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_wr_ptr <= '0;
      return_rd_ptr <= '0;
      return_count <= '0;
    end else begin
      if (stage2_valid)
        return_wr_ptr <= return_wr_ptr + 2'd1;
      if (r_fire)
        return_rd_ptr <= return_rd_ptr + 2'd1;
      return_count <= return_count + 3'(stage2_valid) - 3'(r_fire);
    end
  end

  // BUFFER CHECKS
  // Both hold by the reservation at issue and by the ARREADY rule, which the
  // issue and burst registers rely on when they follow ARREADY alone.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!stage2_valid || r_fire || return_count != 3'(RETURN_DEPTH))
        else $error("return buffer overrun");
      assert (!arready_q || !burst_active)
        else $error("ARREADY high while a burst is still issuing");
    end
  end

  assign s_axi_rvalid = (return_count != 3'd0);
  assign s_axi_rdata = return_data[return_rd_ptr];
  assign {s_axi_rid, s_axi_rresp, s_axi_rlast} = return_info[return_rd_ptr];

  // WRITE SIGNALS
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_DATA,
    WRITE_LAST,
    WRITE_RESP
  } write_state_t;

  write_state_t write_state;
  logic         aw_fire;
  logic         w_fire;
  logic [16:5]  write_addr;
  logic         write_err;
  logic [1:0]   write_resp;
  logic [3:0]   write_drive;
  logic         write_enabled;
  logic         write_in_cq;
  logic [1:0]   half_full;
  logic [1:0]   half_partial;
  logic [1:0]   beat_resp;
  logic [1:0]   beat_half;

  assign s_axi_awready = init_done && (write_state == WRITE_IDLE);
  assign s_axi_wready = init_done && (write_state == WRITE_DATA) && !drv_wr_valid;
  assign s_axi_bvalid = (write_state == WRITE_RESP);
  assign s_axi_bresp = write_resp;
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;

  // WRITE BEAT DECODE
  assign write_drive = write_addr[16:13];
  assign write_enabled = drive_enable[write_drive];
  assign write_in_cq = (region_of(write_addr[12:9]) == REGION_CQ);
  assign half_full = {&s_axi_wstrb[31:16], &s_axi_wstrb[15:0]};
  assign half_partial = {|s_axi_wstrb[31:16], |s_axi_wstrb[15:0]} & ~half_full;

  always_comb begin
    beat_half = 2'b00;
    if (write_err)
      beat_resp = RESP_SLVERR;
    else if (region_of(write_addr[12:9]) == REGION_NONE)
      beat_resp = RESP_DECERR;
    else if (!write_in_cq || !write_enabled)
      beat_resp = RESP_SLVERR;
    else begin
      beat_half = half_full;
      beat_resp = (|half_partial) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // WRITE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      drv_wr_valid <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (aw_fire)
            write_state <= WRITE_DATA;
        end
        WRITE_DATA: begin
          if (w_fire && s_axi_wlast)
            write_state <= WRITE_LAST;
        end
        WRITE_LAST: begin
          if (!drv_wr_valid)
            write_state <= WRITE_RESP;
        end
        default: begin
          if (s_axi_bready)
            write_state <= WRITE_IDLE;
        end
      endcase
      if (w_fire)
        drv_wr_valid <= (beat_half != 2'b00);
      else if (drv_wr_ready)
        drv_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      write_addr <= s_axi_awaddr[16:5];
      write_err <= burst_error(s_axi_awaddr[11:5], s_axi_awlen, s_axi_awsize, s_axi_awburst);
    end else if (w_fire) begin
      write_addr <= write_addr + 12'd1;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bid <= '0;
      write_resp <= RESP_OKAY;
    end else if (aw_fire) begin
      s_axi_bid <= s_axi_awid;
      write_resp <= RESP_OKAY;
    end else if (w_fire && beat_resp > write_resp) begin
      write_resp <= beat_resp;
    end
  end

  // CQE WRITE REGISTER
  always_ff @(posedge clk) begin
    if (w_fire) begin
      drv_wr_row <= {write_drive, write_addr[8:5]};
      drv_wr_half <= beat_half;
      drv_wr_data <= s_axi_wdata;
    end
  end

  assign drv_wr_drive = drv_wr_row[7:4];

endmodule
