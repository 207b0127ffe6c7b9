// One multiply-accumulate lane: code combiner, complex multiplier and accumulator file.
// An op is registered at the lane, its first operand comes from the op word or from the combiner over
// this lane's half of the window, its second from the op word or from the broadcast pivot, and the
// product is added into (or written over) one accumulator entry six cycles after the op register.
// A read op picks one entry, which leaves as a raw accumulator pair and, two cycles later, as a
// rounded and saturated memory word. Everything behind the op register runs on the lane's own gated clock.
module jd_lane #(
  parameter int ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  input  logic         op_clear,
  input  logic         op_negate,
  input  logic         op_load,
  input  logic         op_diag,
  input  logic         op_comb,
  input  logic         op_pivot,
  input  logic         op_conj_a,
  input  logic         op_conj_b,
  input  logic [2:0]   op_entry,
  input  logic [4:0]   op_shift,
  input  logic [31:0]  op_a,
  input  logic [31:0]  op_b,
  input  logic [31:0]  op_code,

  input  logic         rd_valid,
  input  logic [2:0]   rd_entry,
  input  logic [4:0]   rd_shift,

  input  logic [511:0] samples,

  input  logic         pivot_valid,
  input  logic [15:0]  pivot,

  output logic [63:0]  res_acc,
  output logic [31:0]  res_word,
  output logic [31:0]  diag
);

  // op register at the lane
  logic        s0_valid;
  logic        s0_clear;
  logic        s0_negate;
  logic        s0_load;
  logic        s0_diag;
  logic        s0_comb;
  logic        s0_pivot;
  logic        s0_conj_a;
  logic        s0_conj_b;
  logic [2:0]  s0_entry;
  logic [4:0]  s0_shift;
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_code;
  logic        r0_valid;
  logic [2:0]  r0_entry;
  logic [4:0]  r0_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      r0_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid;
      r0_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_clear <= op_clear;
    s0_negate <= op_negate;
    s0_load <= op_load;
    s0_diag <= op_diag;
    s0_comb <= op_comb;
    s0_pivot <= op_pivot;
    s0_conj_a <= op_conj_a;
    s0_conj_b <= op_conj_b;
    s0_entry <= op_entry;
    s0_shift <= op_shift;
    s0_a <= op_a;
    s0_b <= op_b;
    s0_code <= op_code;
    r0_entry <= rd_entry;
    r0_shift <= rd_shift;
  end

  // lane clock gate
  logic lane_clk;
  logic lane_busy;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic r1_valid;
  logic r2_valid;

  assign lane_busy = s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid
                   | r0_valid | r1_valid | r2_valid | pivot_valid;

  jd_clock_gate u_gate (
    .clk       (clk),
    .enable    (lane_busy),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // valid pipeline
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
    end
  end

  // broadcast pivot register
  logic [15:0] pivot_q;

  always_ff @(posedge lane_clk) begin
    if (pivot_valid) begin
      pivot_q <= pivot;
    end
  end

  // combiner, stages 1 and 2
  logic [19:0] comb_re;
  logic [19:0] comb_im;

  jd_combiner u_combiner (
    .clk     (lane_clk),
    .samples (samples),
    .code    (s0_code),
    .sum_re  (comb_re),
    .sum_im  (comb_im)
  );

  // word operands, stage 1
  logic [11:0] s1_a_re;
  logic [11:0] s1_a_im;
  logic [11:0] s1_b_re;
  logic [11:0] s1_b_im;
  logic [31:0] s1_a;
  logic [5:0]  s1_ctrl;
  logic [2:0]  s1_entry;
  logic [4:0]  s1_shift;
  logic        s1_comb;
  logic        s1_pivot;

  always_ff @(posedge lane_clk) begin
    s1_a_re <= word_operand(s0_a[31:16]);
    s1_a_im <= word_operand(s0_a[15:0]);
    s1_b_re <= word_operand(s0_b[31:16]);
    s1_b_im <= word_operand(s0_b[15:0]);
    s1_a <= s0_a;
    s1_ctrl <= {s0_clear, s0_negate, s0_load, s0_diag, s0_conj_a, s0_conj_b};
    s1_entry <= s0_entry;
    s1_shift <= s0_shift;
    s1_comb <= s0_comb;
    s1_pivot <= s0_pivot;
  end

  // stage 2
  logic [11:0] s2_a_re;
  logic [11:0] s2_a_im;
  logic [11:0] s2_b_re;
  logic [11:0] s2_b_im;
  logic [31:0] s2_a;
  logic [5:0]  s2_ctrl;
  logic [2:0]  s2_entry;
  logic [4:0]  s2_shift;
  logic        s2_comb;
  logic        s2_pivot;

  always_ff @(posedge lane_clk) begin
    s2_a_re <= s1_a_re;
    s2_a_im <= s1_a_im;
    s2_b_re <= s1_b_re;
    s2_b_im <= s1_b_im;
    s2_a <= s1_a;
    s2_ctrl <= s1_ctrl;
    s2_entry <= s1_entry;
    s2_shift <= s1_shift;
    s2_comb <= s1_comb;
    s2_pivot <= s1_pivot;
  end

  // operand select, stage 3
  logic signed [11:0] s3_a_re;
  logic signed [11:0] s3_a_im;
  logic signed [11:0] s3_b_re;
  logic signed [11:0] s3_b_im;
  logic        [31:0] s3_a;
  logic        [5:0]  s3_ctrl;
  logic        [2:0]  s3_entry;
  logic        [4:0]  s3_shift;

  always_ff @(posedge lane_clk) begin
    if (s2_comb) begin
      s3_a_re <= combiner_operand(comb_re);
      s3_a_im <= combiner_operand(comb_im);
    end else begin
      s3_a_re <= s2_a_re;
      s3_a_im <= s2_a_im;
    end
    if (s2_pivot) begin
      s3_b_re <= pivot_operand(pivot_q);
      s3_b_im <= '0;
    end else begin
      s3_b_re <= s2_b_re;
      s3_b_im <= s2_b_im;
    end
    s3_a <= s2_a;
    s3_ctrl <= s2_ctrl;
    s3_entry <= s2_entry;
    s3_shift <= s2_shift;
  end

  // multiplier, stages 4 and 5
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  jd_cmul u_cmul (
    .clk    (lane_clk),
    .a_re   (s3_a_re),
    .a_im   (s3_a_im),
    .b_re   (s3_b_re),
    .b_im   (s3_b_im),
    .conj_a (s3_ctrl[1]),
    .conj_b (s3_ctrl[0]),
    .negate (s3_ctrl[4]),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  logic [31:0] s4_a;
  logic [2:0]  s4_ctrl;
  logic [2:0]  s4_entry;
  logic [4:0]  s4_shift;
  logic [2:0]  s5_ctrl;
  logic [2:0]  s5_entry;
  logic [31:0] s5_load_re;
  logic [31:0] s5_load_im;

  always_ff @(posedge lane_clk) begin
    s4_a <= s3_a;
    s4_ctrl <= {s3_ctrl[5], s3_ctrl[3], s3_ctrl[2]};
    s4_entry <= s3_entry;
    s4_shift <= s3_shift;
    s5_ctrl <= s4_ctrl;
    s5_entry <= s4_entry;
    s5_load_re <= 32'($signed(s4_a[31:16])) <<< s4_shift;
    s5_load_im <= 32'($signed(s4_a[15:0])) <<< s4_shift;
  end

  // accumulator file, stage 6
  logic        [31:0] acc_re [ENTRIES];
  logic        [31:0] acc_im [ENTRIES];
  logic        [31:0] sum_re;
  logic        [31:0] sum_im;
  logic        [31:0] next_re;
  logic        [31:0] next_im;
  logic               s5_clear;
  logic               s5_load;
  logic               s5_diag;

  assign s5_clear = s5_ctrl[2];
  assign s5_load = s5_ctrl[1];
  assign s5_diag = s5_ctrl[0];
  assign sum_re = acc_re[s5_entry] + 32'(product_re);
  assign sum_im = acc_im[s5_entry] + 32'(product_im);

  always_comb begin
    if (s5_load) begin
      next_re = s5_load_re;
      next_im = s5_load_im;
    end else if (s5_clear) begin
      next_re = 32'(product_re);
      next_im = 32'(product_im);
    end else begin
      next_re = sum_re;
      next_im = sum_im;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s5_valid) begin
      acc_re[s5_entry] <= next_re;
      acc_im[s5_entry] <= next_im;
    end
    if (s5_valid & s5_diag) begin
      diag <= next_re;
    end
  end

  // readout
  logic [4:0]  r1_shift;
  logic [32:0] r2_re;
  logic [32:0] r2_im;

  always_ff @(posedge lane_clk) begin
    if (r0_valid) begin
      res_acc <= {acc_re[r0_entry], acc_im[r0_entry]};
      r1_shift <= r0_shift;
    end
    if (r1_valid) begin
      r2_re <= shift_round(res_acc[63:32], r1_shift);
      r2_im <= shift_round(res_acc[31:0], r1_shift);
    end
    if (r2_valid) begin
      res_word <= {saturate(r2_re), saturate(r2_im)};
    end
  end

  // number formats
  function automatic logic [11:0] word_operand(input logic [15:0] part);
    logic signed [16:0] rounded;
    rounded = $signed({part[15], part}) + 17'sd8;
    if (rounded > 17'sd32767) begin
      word_operand = 12'h7FF;
    end else begin
      word_operand = rounded[15:4];
    end
  endfunction

  function automatic logic [11:0] combiner_operand(input logic [19:0] sum);
    logic signed [20:0] rounded;
    rounded = $signed({sum[19], sum}) + 21'sd128;
    if (rounded > 21'sd524287) begin
      combiner_operand = 12'h7FF;
    end else begin
      combiner_operand = rounded[19:8];
    end
  endfunction

  function automatic logic [11:0] pivot_operand(input logic [15:0] value);
    pivot_operand = value[15:4];
  endfunction

  // Returns the value shifted right by amount, with the last bit shifted out
  // appended as the rounding bit.
  function automatic logic [32:0] shift_round(input logic [31:0] value, input logic [4:0] amount);
    logic signed [32:0] wide;
    wide = $signed({value, 1'b0});
    shift_round = 33'(wide >>> amount);
  endfunction

  function automatic logic [15:0] saturate(input logic [32:0] shifted);
    logic signed [32:0] rounded;
    rounded = $signed(shifted[32:1]) + $signed({32'b0, shifted[0]});
    if (rounded > 33'sd32767) begin
      saturate = 16'h7FFF;
    end else if (rounded < -33'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = rounded[15:0];
    end
  endfunction

endmodule
