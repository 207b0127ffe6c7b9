// The 32-chip window beside the lanes and its shadow. Both hold lane operands, 12 bits per part,
// and every word that enters is turned into an operand (Q1) on the way in. Operand q of the window
// (window[24q+23:24q], real part on top) feeds every even lane for q below 16 and every odd lane
// otherwise. A shift moves every word down
// by one (word q takes word q + 1) and puts shift_word into word 31. A swap copies the whole shadow
// into the window. The shadow is written a word at a time by two load ports, so it can be filled
// while the window is in use. All controls are OR-merged bundles, registered here.
//
// Controls presented in cycle t change the window from cycle t + 2, so an op presented in cycle
// t + 1 or later sees them. A swap in the same cycle as a shift wins, and the shift is lost. A swap
// in the same cycle as a load copies the shadow as it was, and the load then lands in the shadow.
// When both load ports name one index, port 1 wins.
module jd_window (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          shift,
  input  logic [31:0]   shift_word,
  input  logic          swap,
  input  logic [1:0]    load_valid,
  input  logic [9:0]    load_index,
  input  logic [63:0]   load_word,

  output logic [767:0]  window
);

  // control registers
  logic        shift_q;
  logic        swap_q;
  logic [1:0]  load_valid_q;
  logic [31:0] shift_word_q;
  logic [9:0]  load_index_q;
  logic [63:0] load_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 1'b0;
      swap_q <= 1'b0;
      load_valid_q <= '0;
    end else begin
      shift_q <= shift;
      swap_q <= swap;
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_word_q <= shift_word;
    load_index_q <= load_index;
    load_word_q <= load_word;
  end

  // clock gates
  logic window_clk;
  logic shadow_clk;

  jd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_q | swap_q),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  jd_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (|load_valid_q),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // operands of the incoming words
  logic [23:0] load_operand [2];
  logic [23:0] shift_operand;

  assign load_operand[0] = word_operand(load_word_q[31:0]);
  assign load_operand[1] = word_operand(load_word_q[63:32]);
  assign shift_operand = word_operand(shift_word_q);

  // shadow
  logic [23:0] shadow [32];

  always_ff @(posedge shadow_clk) begin
    for (int q = 0; q < 32; q++) begin
      if (load_valid_q[1] && load_index_q[9:5] == 5'(q)) begin
        shadow[q] <= load_operand[1];
      end else if (load_valid_q[0] && load_index_q[4:0] == 5'(q)) begin
        shadow[q] <= load_operand[0];
      end
    end
  end

  // window
  logic [23:0] current [32];

  always_ff @(posedge window_clk) begin
    for (int q = 0; q < 32; q++) begin
      if (swap_q) begin
        current[q] <= shadow[q];
      end else if (q == 31) begin
        current[q] <= shift_operand;
      end else begin
        current[q] <= current[q+1];
      end
    end
  end

  for (genvar q = 0; q < 32; q++) begin : g_out
    assign window[24*q +: 24] = current[q];
  end

  // Q1: sat12(rnd(part, 4)) on both parts
  function automatic logic [23:0] word_operand(input logic [31:0] word);
    logic signed [16:0] rounded_re;
    logic signed [16:0] rounded_im;
    rounded_re = $signed({word[31], word[31:16]}) + 17'sd8;
    rounded_im = $signed({word[15], word[15:0]}) + 17'sd8;
    word_operand[23:12] = (rounded_re > 17'sd32767) ? 12'h7FF : rounded_re[15:4];
    word_operand[11:0] = (rounded_im > 17'sd32767) ? 12'h7FF : rounded_im[15:4];
  endfunction

endmodule
