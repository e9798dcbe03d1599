// Register file of the engine, served over the bridge handshake.
module nie_regs (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // BRIDGE HANDSHAKE
  input  logic                   reg_req,            // pclk domain
  output logic                   reg_ack,
  input  logic                   reg_write,          // qualified by reg_req
  input  logic [11:2]            reg_addr,           // qualified by reg_req
  input  logic [31:0]            reg_wdata,          // qualified by reg_req
  output logic [31:0]            reg_rdata,
  output logic                   reg_err,
  output logic                   core_in_reset,

  // UNIT STATUS
  input  logic                   init_done,
  input  logic [15:0]            flushing,
  input  logic [15:0][4:0]       sq_tail,
  input  logic [15:0][4:0]       sq_head,
  input  logic [15:0][4:0]       cq_head,
  input  logic [15:0]            cq_phase,
  input  logic                   unexpected_inc,
  input  logic                   db_error_inc,
  input  logic                   reject_inc,

  // CONTROLS
  output logic [15:0]            drive_enable,
  output logic [15:0][3:0]       drive_dstrd,
  output logic [15:0][3:0]       ns_active,
  output logic [15:0][3:0]       ns_4k,
  output logic [15:0][3:0][31:0] ns_id,
  output logic [15:0][63:2]      db_base,
  output logic [63:17]           window_base,
  output logic [15:0]            flush_start
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    DECODE,
    COMMIT,
    ACKED
  } access_state_t;

  localparam logic [31:0] BLOCK_ID = 32'h4E49_0001;

  localparam logic [2:0] GLOBAL_ID = 3'd0;
  localparam logic [2:0] GLOBAL_STATUS = 3'd1;
  localparam logic [2:0] GLOBAL_WINDOW_LO = 3'd2;
  localparam logic [2:0] GLOBAL_WINDOW_HI = 3'd3;
  localparam logic [2:0] GLOBAL_UNEXPECTED = 3'd4;
  localparam logic [2:0] GLOBAL_DB_ERRORS = 3'd5;
  localparam logic [2:0] GLOBAL_REJECTS = 3'd6;

  localparam logic [2:0] DRIVE_CTRL = 3'd0;
  localparam logic [2:0] DRIVE_STATE = 3'd1;
  localparam logic [2:0] DRIVE_DB_LO = 3'd2;
  localparam logic [2:0] DRIVE_DB_HI = 3'd3;

  access_state_t      state;
  logic               req_seen;
  logic               access_write;
  logic [11:2]        access_addr;
  logic [31:0]        access_wdata;
  logic [15:0]        drive_write;
  logic [15:0]        drive_clk;

  logic               in_global;
  logic               in_drive;
  logic [3:0]         drive_index;
  logic [2:0]         word_index;
  logic               ctrl_refused;
  logic [15:0]        drive_write_next;
  logic [31:0]        global_word;
  logic [15:0][7:0][31:0] drive_words;
  logic [31:0]        read_word;

  logic [15:0]        unexpected_count;
  logic [15:0]        db_error_count;
  logic [15:0]        reject_count;

  // REQUEST SYNCHRONIZER
  nie_sync2 u_req_sync (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (req_seen)
  );

  // ACCESS CAPTURE
  // The bridge holds these stable from before req rises until ack is seen,
  // so one load after the synchronized req is safe.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // ADDRESS DECODE
  assign word_index = access_addr[4:2];
  assign drive_index = {~access_addr[8], access_addr[7:5]};
  assign in_global = (access_addr[11:5] == '0) && (word_index != 3'd7);
  assign in_drive = (access_addr[11:10] == '0) && (access_addr[9] != access_addr[8]);
  assign ctrl_refused = in_drive && access_write && (word_index == DRIVE_CTRL) && flushing[drive_index];

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      drive_write_next[d] = access_write && in_drive && (drive_index == 4'(d))
                            && (word_index != DRIVE_STATE)
                            && !((word_index == DRIVE_CTRL) && flushing[d]);
    end
  end

  // READ VIEW
  always_comb begin
    case (word_index)
      GLOBAL_ID:         global_word = BLOCK_ID;
      GLOBAL_STATUS:     global_word = {31'd0, init_done};
      GLOBAL_WINDOW_LO:  global_word = {window_base[31:17], 17'd0};
      GLOBAL_WINDOW_HI:  global_word = window_base[63:32];
      GLOBAL_UNEXPECTED: global_word = {16'd0, unexpected_count};
      GLOBAL_DB_ERRORS:  global_word = {16'd0, db_error_count};
      GLOBAL_REJECTS:    global_word = {16'd0, reject_count};
      default:           global_word = '0;
    endcase
  end

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      drive_words[d][0] = {16'd0, ns_4k[d], ns_active[d], drive_dstrd[d], 3'd0, drive_enable[d]};
      drive_words[d][1] = {cq_phase[d], 2'd0, cq_head[d], 3'd0, sq_head[d], 3'd0, sq_tail[d],
                           6'd0, flushing[d], drive_enable[d]};
      drive_words[d][2] = {db_base[d][31:2], 2'd0};
      drive_words[d][3] = db_base[d][63:32];
      drive_words[d][4] = ns_id[d][0];
      drive_words[d][5] = ns_id[d][1];
      drive_words[d][6] = ns_id[d][2];
      drive_words[d][7] = ns_id[d][3];
    end
  end

  always_comb begin
    if (in_global)
      read_word = global_word;
    else if (in_drive)
      read_word = drive_words[drive_index][word_index];
    else
      read_word = '0;
  end

  // HANDSHAKE
  // After a core reset the request is ignored until it has been seen low,
  // because an access raised before or during the reset is ended by the
  // bridge with an error. The reset state stays visible to pclk until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      reg_ack <= 1'b0;
      core_in_reset <= 1'b1;
      drive_write <= '0;
    end else begin
      core_in_reset <= (state == SETTLE);
      drive_write <= '0;

      case (state)
        SETTLE: begin
          if (!req_seen)
            state <= IDLE;
        end

        IDLE: begin
          if (req_seen)
            state <= DECODE;
        end

        DECODE: begin
          drive_write <= drive_write_next;
          state <= COMMIT;
        end

        COMMIT: begin
          reg_ack <= 1'b1;
          state <= ACKED;
        end

        ACKED: begin
          if (!req_seen) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      reg_rdata <= read_word;
      reg_err <= !(in_global || in_drive) || ctrl_refused;
    end
  end

  // FLUSH START
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_start <= '0;
    else
      flush_start <= drive_write & drive_enable & {16{(word_index == DRIVE_CTRL) && !access_wdata[0]}};
  end

  // DRIVE REGISTERS
  // Each drive's group runs on its own gated clock, opened for the one
  // commit cycle of a write to that drive and throughout reset.
  for (genvar d = 0; d < 16; d++) begin : gen_drive
    logic              enable_bit;
    logic [3:0]        dstrd_bits;
    logic [3:0]        active_bits;
    logic [3:0]        sector_bits;
    logic [63:2]       db_bits;
    logic [3:0][31:0]  nsid_words;

    nie_clock_gate u_drive_gate (
      .clk         (clk),
      .enable      (drive_write[d] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (drive_clk[d])
    );

    always_ff @(posedge drive_clk[d]) begin
      if (!rst_n) begin
        enable_bit <= 1'b0;
        dstrd_bits <= '0;
        active_bits <= '0;
        sector_bits <= '0;
        db_bits <= '0;
        nsid_words <= '0;
      end else begin
        case (word_index)
          DRIVE_CTRL: begin
            enable_bit <= access_wdata[0];
            dstrd_bits <= access_wdata[7:4];
            active_bits <= access_wdata[11:8];
            sector_bits <= access_wdata[15:12];
          end
          DRIVE_DB_LO: begin
            db_bits[31:2] <= access_wdata[31:2];
          end
          DRIVE_DB_HI: begin
            db_bits[63:32] <= access_wdata;
          end
          default: begin
            if (word_index[2])
              nsid_words[word_index[1:0]] <= access_wdata;
          end
        endcase
      end
    end

    assign drive_enable[d] = enable_bit;
    assign drive_dstrd[d] = dstrd_bits;
    assign ns_active[d] = active_bits;
    assign ns_4k[d] = sector_bits;
    assign db_base[d] = db_bits;
    assign ns_id[d] = nsid_words;
  end

  // WINDOW BASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= '0;
    end else if (state == COMMIT && access_write && in_global) begin
      if (word_index == GLOBAL_WINDOW_LO)
        window_base[31:17] <= access_wdata[31:17];
      if (word_index == GLOBAL_WINDOW_HI)
        window_base[63:32] <= access_wdata;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_count <= '0;
      db_error_count <= '0;
      reject_count <= '0;
    end else begin
      if (unexpected_inc && unexpected_count != 16'hFFFF)
        unexpected_count <= unexpected_count + 16'd1;
      if (db_error_inc && db_error_count != 16'hFFFF)
        db_error_count <= db_error_count + 16'd1;
      if (reject_inc && reject_count != 16'hFFFF)
        reject_count <= reject_count + 16'd1;
    end
  end

endmodule
