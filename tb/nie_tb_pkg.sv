// Bench constants, the command record and the reference model of the engine.
package nie_tb_pkg;

  // LIMITS AND STATUS VALUES
  localparam int DRIVES = 16;
  localparam int SQ_SLOTS = 32;
  localparam int CQ_ENTRIES = 32;
  localparam int LISTS = 32;
  localparam int MAX_PAGES = 65;
  localparam int MAX_OUTSTANDING = 31;

  localparam logic [14:0] ST_SUCCESS       = 15'h0000;
  localparam logic [14:0] ST_INVALID_FIELD = 15'h4002;
  localparam logic [14:0] ST_SQ_DELETED    = 15'h0008;
  localparam logic [14:0] ST_INVALID_NS    = 15'h400B;
  localparam logic [14:0] ST_PRP_OFFSET    = 15'h4013;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_WINDOW_LO  = 12'h008;
  localparam logic [11:0] REG_WINDOW_HI  = 12'h00C;
  localparam logic [11:0] REG_UNEXPECTED = 12'h010;
  localparam logic [11:0] REG_DB_ERRORS  = 12'h014;
  localparam logic [11:0] REG_REJECTS    = 12'h018;
  localparam logic [31:0] ID_VALUE       = 32'h4E49_0001;

  function automatic logic [11:0] drive_reg(int drive, int offset);
    return 12'(32'h100 + 32'h20 * drive + offset);
  endfunction

  localparam int DRV_CTRL  = 'h00;
  localparam int DRV_STATE = 'h04;
  localparam int DRV_DB_LO = 'h08;
  localparam int DRV_DB_HI = 'h0C;
  localparam int DRV_NSID0 = 'h10;

  // Per-drive configuration as the engine should see it.
  typedef struct {
    bit          enabled;
    logic [3:0]  dstrd;
    logic [3:0]  active;
    logic [3:0]  sector_4k;
    logic [31:0] nsid [4];
  } drive_config_t;

  // One RAID core command, its list, and what the engine should make of it.
  class nie_command;
    int           tag;
    int           drive;
    logic [7:0]   opcode;
    logic [3:0]   reserved;       // bits 31:28
    logic [31:0]  nsid;
    logic [47:0]  slba;
    logic [15:0]  nlb;
    logic [63:0]  sg_addr [$];
    logic [31:0]  sg_len [$];
    logic [30:0]  sg_ignored [$];

    // verdict
    logic [14:0]  status;
    logic [63:0]  prp1;
    logic [63:0]  prp2;
    logic [63:0]  pages [$];
    longint       page_count;
    bit           list_used;

    // progress
    int           gen_accepted;   // commands accepted for the drive before this one
    int           gen_all;        // commands transferred for the drive before this one
    longint       issue_cycle;
    int           slot;
    int           cid;
    int           list_index;
    bit           fetched;
    bit           posted;
    bit           flushed;
    bit           flush_or_drive; // posted before the disable, so either completion may come
    logic [14:0]  cqe_status;
    logic [31:0]  cqe_dw0;

    function new();
      slot = -1;
      cid = -1;
      list_index = -1;
    endfunction

    function logic [1:0] direction();
      return opcode[1:0];
    endfunction

    function bit has_list();
      return opcode[1:0] != 2'b00;
    endfunction

    function logic [127:0] cmd_word();
      return {nlb, slba, nsid, reserved, opcode, 4'(drive), 16'(tag)};
    endfunction

    function logic [127:0] sg_word(int index);
      bit last;
      last = (index == sg_addr.size() - 1);
      return {sg_ignored[index], last, sg_len[index], sg_addr[index]};
    endfunction

    // Runs the command checks in their order and builds PRP1, PRP2 and the page list.
    function void evaluate(drive_config_t config_now, logic [63:0] window_base);
      bit          matched;
      bit          sector_4k;
      bit          shape_ok;
      longint      total;
      longint      count;
      logic [63:0] end_addr;
      int          last;

      pages.delete();
      prp1 = '0;
      prp2 = '0;
      page_count = 0;
      list_used = 0;

      matched = 0;
      sector_4k = 0;
      for (int i = 0; i < 4; i++)
        if (!matched && config_now.active[i] && config_now.nsid[i] == nsid) begin
          matched = 1;
          sector_4k = config_now.sector_4k[i];
        end

      shape_ok = 1;
      total = 0;
      count = 0;
      last = sg_addr.size() - 1;
      for (int i = 0; i <= last; i++) begin
        end_addr = sg_addr[i] + 64'(sg_len[i]);
        if (sg_addr[i][1:0] != 0 || sg_len[i][1:0] != 0)
          shape_ok = 0;
        if (i > 0 && sg_addr[i][11:0] != 0)
          shape_ok = 0;
        if (i < last && end_addr[11:0] != 0)
          shape_ok = 0;
        total += longint'(sg_len[i]);
        if (sg_len[i] != 0)
          count += longint'((end_addr - 64'd1) >> 12) - longint'(sg_addr[i] >> 12) + 1;
      end
      page_count = count;

      if (opcode[1:0] == 2'b11 || reserved != 0)
        status = ST_INVALID_FIELD;
      else if (!config_now.enabled)
        status = ST_SQ_DELETED;
      else if (!matched)
        status = ST_INVALID_NS;
      else if (opcode[1:0] == 2'b00)
        status = ST_SUCCESS;
      else if (!shape_ok)
        status = ST_PRP_OFFSET;
      else if (total != (longint'(nlb) + 1) * (sector_4k ? 4096 : 512) || count > MAX_PAGES)
        status = ST_INVALID_FIELD;
      else
        status = ST_SUCCESS;

      if (status != ST_SUCCESS || opcode[1:0] == 2'b00)
        return;

      for (int i = 0; i <= last; i++) begin
        logic [63:0] page;
        end_addr = sg_addr[i] + 64'(sg_len[i]);
        page = {sg_addr[i][63:12], 12'h000};
        while (page < end_addr) begin
          if (pages.size() == 0)
            pages.push_back(sg_addr[i]);
          else
            pages.push_back(page);
          page += 64'h1000;
        end
      end
      prp1 = pages[0];
      if (pages.size() == 2)
        prp2 = pages[1];
      else if (pages.size() > 2)
        list_used = 1;
    endfunction

    // SQE as the drive should read it, with the command ID and PRP2 left to the caller.
    function logic [511:0] expected_sqe(logic [15:0] cid_value, logic [63:0] prp2_value);
      logic [511:0] sqe;
      sqe = '0;
      sqe[7:0] = opcode;
      sqe[31:16] = cid_value;
      sqe[63:32] = nsid;
      sqe[255:192] = prp1;
      sqe[319:256] = prp2_value;
      sqe[383:320] = {16'h0000, slba};
      sqe[399:384] = nlb;
      return sqe;
    endfunction
  endclass

  // Address of PRP list l as the drive sees it.
  function automatic logic [63:0] list_address(logic [63:0] window_base, int list);
    return window_base + 64'h2000 * (list / 2) + 64'hC00 + 64'h200 * (list % 2);
  endfunction

  // Response of one beat of a drive access, before strobes are looked at.
  function automatic logic [1:0] region_response(logic [16:0] addr, bit write, bit enabled);
    logic [12:0] offset;
    offset = addr[12:0];
    if (offset < 13'h0800)
      return write ? RESP_SLVERR : (enabled ? RESP_OKAY : RESP_SLVERR);
    if (offset < 13'h0C00)
      return RESP_DECERR;
    if (offset < 13'h1000)
      return write ? RESP_SLVERR : RESP_OKAY;
    if (offset < 13'h1200)
      return enabled ? RESP_OKAY : RESP_SLVERR;
    return RESP_DECERR;
  endfunction

  function automatic logic [1:0] worse_response(logic [1:0] a, logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // A burst the slave refuses as a whole.
  function automatic bit bad_burst(logic [16:0] addr, logic [7:0] len, logic [2:0] size,
                                   logic [1:0] burst);
    logic [17:0] first;
    logic [17:0] last;
    first = {1'b0, addr[16:5], 5'b0};
    last = first + 18'(32 * (int'(len) + 1)) - 18'd1;
    if (burst != 2'b01 || size != 3'd5 || len > 8'd15)
      return 1;
    return first[17:12] != last[17:12];
  endfunction

endpackage
