// Drive-side AXI transactions of the bench.
package nie_axi_txn;

  import nie_tb_pkg::*;

  localparam int KIND_PROBE = 0;
  localparam int KIND_SQE   = 1;
  localparam int KIND_LIST  = 2;
  localparam int KIND_CQE   = 3;

  class axi_read;
    int           drive;
    int           kind;
    logic [7:0]   id;
    logic [16:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    int           first_slot;
    int           slots;
    nie_command   command;

    longint       accept_cycle;
    int           ready_count;
    bit           started;
    bit           late_reported;
    int           beat;
    bit           done;
    logic [1:0]   expect_resp [16];
    logic [1:0]   resp [16];
    logic [255:0] data [16];

    function new();
      drive = -1;
      kind = KIND_PROBE;
      size = 3'd5;
      burst = 2'b01;
      len = 0;
      command = null;
    endfunction

    function logic [16:0] beat_address(int index);
      return {addr[16:5], 5'b0} + 17'(32 * index);
    endfunction
  endclass

  class axi_write;
    int           drive;
    int           kind;
    logic [7:0]   id;
    logic [16:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    logic [255:0] data [16];
    logic [31:0]  strb [16];
    int           beats_sent;

    logic [1:0]   expect_resp;
    logic [1:0]   resp;
    bit           done;

    function new();
      drive = -1;
      kind = KIND_PROBE;
      size = 3'd5;
      burst = 2'b01;
      len = 0;
      beats_sent = 0;
      for (int i = 0; i < 16; i++) begin
        data[i] = '0;
        strb[i] = '0;
      end
    endfunction

    function logic [16:0] beat_address(int index);
      return {addr[16:5], 5'b0} + 17'(32 * index);
    endfunction

    // Worst response of the burst for the enable state of each drive.
    function logic [1:0] predict(bit enabled [16]);
      logic [1:0]  worst;
      logic [16:0] beat_addr;
      bit          on;
      int          beats;
      if (bad_burst(addr, len, size, burst))
        return RESP_SLVERR;
      worst = RESP_OKAY;
      beats = int'(len) + 1;
      for (int i = 0; i < beats; i++) begin
        beat_addr = beat_address(i);
        on = enabled[beat_addr[16:13]];
        worst = worse_response(worst, region_response(beat_addr, 1, on));
        if (on && beat_addr[12:0] >= 13'h1000 && beat_addr[12:0] < 13'h1200)
          for (int half = 0; half < 2; half++)
            if (strb[i][16 * half +: 16] != 16'h0000 && strb[i][16 * half +: 16] != 16'hFFFF)
              worst = worse_response(worst, RESP_SLVERR);
      end
      return worst;
    endfunction
  endclass

endpackage
