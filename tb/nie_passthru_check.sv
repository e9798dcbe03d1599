// Random pass-through traffic and its two-cycle latency check.
module nie_passthru_check (
  input  logic         clk,
  output logic [287:0] pt_in_data,
  input  logic [287:0] pt_out_data,
  output logic [7:0]   pt_cr_in,
  input  logic [7:0]   pt_cr_out,
  output longint       checked,
  output longint       mismatches
);

  logic [287:0] data_history [2];
  logic [7:0]   credit_history [2];
  logic [31:0]  state;
  int           filled;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // The seed is read here rather than taken from the top, whose initial block may run after this one.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 32'(seed) ^ 32'h5A5A_1234;
    if (state == 0)
      state = 32'h1;
    filled = 0;
    checked = 0;
    mismatches = 0;
    pt_in_data = '0;
    pt_cr_in = '0;
  end

  // DRIVE AND COMPARE
  always @(posedge clk) begin
    logic [287:0] word;
    logic [31:0]  draw;

    // Compare with the inputs as sampled two edges ago
    if (filled >= 3) begin
      checked <= checked + 1;
      if (pt_out_data !== data_history[1] || pt_cr_out !== credit_history[1]) begin
        mismatches <= mismatches + 1;
        $error("pass-through: data bits %h and credit bits %h differ from the input two cycles before",
               pt_out_data ^ data_history[1], pt_cr_out ^ credit_history[1]);
      end
    end

    draw = state;
    for (int i = 0; i < 9; i++) begin
      draw = next_state(draw);
      word[32 * i +: 32] = draw;
    end
    draw = next_state(draw);
    state = draw;

    data_history[1] <= data_history[0];
    data_history[0] <= pt_in_data;
    credit_history[1] <= credit_history[0];
    credit_history[0] <= pt_cr_in;
    pt_in_data <= word;
    pt_cr_in <= draw[7:0];
    if (filled < 3)
      filled <= filled + 1;
  end

endmodule
