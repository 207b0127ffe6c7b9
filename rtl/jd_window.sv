// The 32-chip window beside the lanes and its shadow. Word q of the window (window[32q+31:32q])
// feeds every even lane for q below 16 and every odd lane otherwise. A shift moves every word down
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

  output logic [1023:0] window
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

  // shadow
  logic [31:0] shadow [32];

  always_ff @(posedge shadow_clk) begin
    for (int q = 0; q < 32; q++) begin
      if (load_valid_q[1] && load_index_q[9:5] == 5'(q)) begin
        shadow[q] <= load_word_q[63:32];
      end else if (load_valid_q[0] && load_index_q[4:0] == 5'(q)) begin
        shadow[q] <= load_word_q[31:0];
      end
    end
  end

  // window
  logic [31:0] current [32];

  always_ff @(posedge window_clk) begin
    for (int q = 0; q < 32; q++) begin
      if (swap_q) begin
        current[q] <= shadow[q];
      end else if (q == 31) begin
        current[q] <= shift_word_q;
      end else begin
        current[q] <= current[q+1];
      end
    end
  end

  for (genvar q = 0; q < 32; q++) begin : g_out
    assign window[32*q +: 32] = current[q];
  end

endmodule
