// Bank controller and the two macros of one 256-bit memory pair.
module nie_mem_pair (
  input  logic         clk,
  input  logic         rst_n,

  // DRIVE READ
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic [255:0] rd_data,

  // INTERNAL ACCESS
  input  logic         int_valid,
  output logic         int_ready,
  input  logic         int_write,
  input  logic [1:0]   int_half,
  input  logic [7:0]   int_row,
  input  logic [255:0] int_wdata,

  output logic         starved
);

  logic [7:0] macro_addr;
  logic       ce_west;
  logic       ce_east;
  logic       we_west;
  logic       we_east;
  logic       int_go;
  logic [1:0] wait_count;   // cycles the internal request lost to drive reads

  // ARBITRATION
  // The drive read takes the pair whenever it is present, so its address
  // reaches the macro through this one mux and nothing else.
  assign int_ready = !rd_valid;
  assign int_go = int_valid && !rd_valid;
  assign macro_addr = rd_valid ? rd_row : int_row;

  // MACRO CONTROLS
  assign we_west = int_go && int_write && int_half[0];
  assign we_east = int_go && int_write && int_half[1];
  assign ce_west = rd_valid || (int_go && (!int_write || int_half[0]));
  assign ce_east = rd_valid || (int_go && (!int_write || int_half[1]));

  nie_sram_256x128 u_sram_west (
    .clk   (clk),
    .ce    (ce_west),
    .we    (we_west),
    .addr  (macro_addr),
    .wdata (int_wdata[127:0]),
    .rdata (rd_data[127:0])
  );

  nie_sram_256x128 u_sram_east (
    .clk   (clk),
    .ce    (ce_east),
    .we    (we_east),
    .addr  (macro_addr),
    .wdata (int_wdata[255:128]),
    .rdata (rd_data[255:128])
  );

  // STARVATION
  // Starved is a register that rises in the fourth refused cycle, so that the
  // slave, which registers it once more, holds ARREADY low from the fifth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      starved <= 1'b0;
    end else if (!int_valid || !rd_valid) begin
      wait_count <= '0;
      starved <= 1'b0;
    end else begin
      if (wait_count != 2'd3)
        wait_count <= wait_count + 2'd1;
      starved <= (wait_count >= 2'd2);
    end
  end

endmodule
