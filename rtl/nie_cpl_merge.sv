// Merges drive and engine completions onto the RAID core completion channel.
module nie_cpl_merge (
  input  logic        clk,
  input  logic        rst_n,

  // SCANNER COMPLETIONS
  input  logic        drv_cpl_valid,
  output logic        drv_cpl_ready,
  input  logic        drv_cpl_engine,
  input  logic [15:0] drv_cpl_tag,
  input  logic [14:0] drv_cpl_status,
  input  logic [31:0] drv_cpl_dw0,

  // INTAKE COMPLETIONS
  input  logic        eng_cpl_valid,
  output logic        eng_cpl_ready,
  input  logic [15:0] eng_cpl_tag,
  input  logic [14:0] eng_cpl_status,

  // RAID CORE CHANNEL
  output logic        rc_cpl_valid,
  input  logic        rc_cpl_ready,
  output logic [63:0] rc_cpl_data,

  output logic        reject_inc
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        last_engine;      // last grant went to the intake
  logic        take_drive;
  logic        take_engine;
  logic        accept;
  logic [63:0] accept_data;
  logic        out_free;

  // ARBITRATION
  // The inputs see only the skid register and never rc_cpl_ready.
  always_comb begin
    take_drive = 1'b0;
    take_engine = 1'b0;
    if (!skid_valid) begin
      if (drv_cpl_valid && eng_cpl_valid) begin
        take_drive = last_engine;
        take_engine = !last_engine;
      end else begin
        take_drive = drv_cpl_valid;
        take_engine = eng_cpl_valid;
      end
    end
  end

  assign drv_cpl_ready = take_drive;
  assign eng_cpl_ready = take_engine;
  assign accept = take_drive || take_engine;

  always_comb begin
    if (take_drive)
      accept_data = {drv_cpl_dw0, drv_cpl_engine, drv_cpl_status, drv_cpl_tag};
    else
      accept_data = {32'd0, 1'b1, eng_cpl_status, eng_cpl_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_engine <= 1'b0;
    else if (accept)
      last_engine <= take_engine;
  end

  // OUTPUT AND SKID REGISTERS
  assign out_free = !rc_cpl_valid || rc_cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_cpl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      rc_cpl_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid)
        rc_cpl_data <= skid_data;
      else if (accept)
        rc_cpl_data <= accept_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !out_free)
      skid_data <= accept_data;
  end

  // REJECT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      reject_inc <= 1'b0;
    else
      reject_inc <= rc_cpl_valid && rc_cpl_ready && rc_cpl_data[31];
  end

endmodule
