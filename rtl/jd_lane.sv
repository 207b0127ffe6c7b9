// One multiply-accumulate lane with its code combiner, complex multiplier and accumulator file.
// The first operand is an op word, the combiner sum over this lane's half of the window, or one of
// the lane's own entries scaled for a reciprocal, and the second is an op word or the broadcast
// reciprocal. Each product lands in its entry six cycles after the op register, and a read returns
// an entry raw and as a rounded word. Everything behind the op and read registers runs on the
// lane's gated clock.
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
  input  logic         op_spread,
  input  logic         op_scale,
  input  logic         op_recip,
  input  logic         op_conj_a,
  input  logic         op_conj_b,
  input  logic [2:0]   op_entry,
  input  logic [4:0]   op_shift,
  input  logic [31:0]  op_a,
  input  logic [31:0]  op_b,
  input  logic [31:0]  op_code,

  input  logic         rd_valid,
  input  logic         rd_loading,
  input  logic [2:0]   rd_entry,
  input  logic [5:0]   rd_shift,
  input  logic [15:0]  loading,

  input  logic [383:0] samples,

  input  logic         recip_valid,
  input  logic [11:0]  recip_r,
  input  logic [2:0]   recip_t,

  output logic [63:0]  res_acc,
  output logic [31:0]  res_word,
  output logic [31:0]  diag
);

  // op and read registers
  logic        s0_valid;
  logic        s0_clear;
  logic        s0_negate;
  logic        s0_load;
  logic        s0_diag;
  logic        s0_comb;
  logic        s0_scale;
  logic        s0_recip;
  logic        s0_conj_a;
  logic        s0_conj_b;
  logic [2:0]  s0_entry;
  logic [4:0]  s0_shift;
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_code;
  logic        r0_valid;
  logic        r0_loading;
  logic [2:0]  r0_entry;
  logic [5:0]  r0_shift;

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
    s0_scale <= op_scale;
    s0_recip <= op_recip;
    s0_conj_a <= op_conj_a;
    s0_conj_b <= op_conj_b;
    s0_entry <= op_entry;
    s0_shift <= op_shift;
    s0_a <= op_a;
    s0_b <= op_b;
    s0_code <= despread_code(op_code, op_spread);
    r0_loading <= rd_loading;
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

  // The gate also opens during reset, so the gated valid flops see clock edges
  // while reset is low even when it was low from the start.
  assign lane_busy = s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid
                   | r0_valid | r1_valid | r2_valid | recip_valid | ~rst_n;

  jd_clock_gate u_gate (
    .clk       (clk),
    .enable    (lane_busy),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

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

  // reciprocal register
  logic [11:0] recip_r_q;
  logic [2:0]  recip_t_q;

  always_ff @(posedge lane_clk) begin
    if (recip_valid) begin
      recip_r_q <= recip_r;
      recip_t_q <= recip_t;
    end
  end

  // accumulator file
  logic [31:0] acc_re [ENTRIES];
  logic [31:0] acc_im [ENTRIES];

  // combiner, stages 1 and 2
  logic signed [16:0] comb_re;
  logic signed [16:0] comb_im;

  jd_combiner u_combiner (
    .clk     (lane_clk),
    .samples (samples),
    .code    (s0_code),
    .sum_re  (comb_re),
    .sum_im  (comb_im)
  );

  // stage 1: second operand, own entry for scaling
  // The first op word stays raw until stage 3, because a preload needs all of it.
  logic [11:0] s1_b_re;
  logic [11:0] s1_b_im;
  logic [31:0] s1_own_re;
  logic [31:0] s1_own_im;
  logic [31:0] s1_a;
  logic [5:0]  s1_ctrl;
  logic [3:0]  s1_mode;
  logic [2:0]  s1_entry;
  logic [4:0]  s1_shift;

  always_ff @(posedge lane_clk) begin
    s1_b_re <= word_operand(s0_b[31:16]);
    s1_b_im <= word_operand(s0_b[15:0]);
    if (s0_scale) begin
      s1_own_re <= entry_value(acc_re, s0_entry);
      s1_own_im <= entry_value(acc_im, s0_entry);
    end
    s1_a <= s0_a;
    s1_ctrl <= {s0_clear, s0_negate, s0_load, s0_diag, s0_conj_a, s0_conj_b};
    s1_mode <= {s0_comb, s0_scale, s0_recip, s0_shift[2]};
    s1_entry <= s0_entry;
    s1_shift <= s0_shift;
  end

  // stage 2: scaled own entry
  // An entry that is multiplied by a reciprocal (r, t) enters as sat12(rnd(acc, 4 + t)). The
  // exponent comes from the reciprocal register for reciprocal ops and from op_shift otherwise.
  logic [2:0]  scale_t;
  logic [11:0] s2_own_re;
  logic [11:0] s2_own_im;
  logic [11:0] s2_b_re;
  logic [11:0] s2_b_im;
  logic [31:0] s2_a;
  logic [5:0]  s2_ctrl;
  logic [3:0]  s2_mode;
  logic [2:0]  s2_entry;
  logic [4:0]  s2_shift;

  assign scale_t = s1_mode[1] ? recip_t_q : s1_shift[2:0];

  always_ff @(posedge lane_clk) begin
    if (s1_mode[2]) begin
      s2_own_re <= scaled_operand(s1_own_re, scale_t[1:0]);
      s2_own_im <= scaled_operand(s1_own_im, scale_t[1:0]);
    end
    s2_b_re <= s1_b_re;
    s2_b_im <= s1_b_im;
    s2_a <= s1_a;
    s2_ctrl <= s1_ctrl;
    s2_mode <= s1_mode;
    s2_entry <= s1_entry;
    s2_shift <= s1_shift;
  end

  // stage 3: operand select
  logic signed [11:0] s3_a_re;
  logic signed [11:0] s3_a_im;
  logic signed [11:0] s3_b_re;
  logic signed [11:0] s3_b_im;
  logic        [31:0] s3_a;
  logic        [5:0]  s3_ctrl;
  logic        [2:0]  s3_entry;
  logic        [4:0]  s3_shift;

  always_ff @(posedge lane_clk) begin
    if (s2_mode[3]) begin
      s3_a_re <= combiner_operand(comb_re, s2_mode[0]);
      s3_a_im <= combiner_operand(comb_im, s2_mode[0]);
    end else if (s2_mode[2]) begin
      s3_a_re <= s2_own_re;
      s3_a_im <= s2_own_im;
    end else begin
      s3_a_re <= word_operand(s2_a[31:16]);
      s3_a_im <= word_operand(s2_a[15:0]);
    end
    if (s2_mode[1]) begin
      s3_b_re <= recip_r_q;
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

  logic [31:0]        s4_a;
  logic [2:0]         s4_ctrl;
  logic [2:0]         s4_entry;
  logic [4:0]         s4_shift;
  logic               s5_load;
  logic               s5_diag;
  logic [ENTRIES-1:0] s5_select;
  logic [31:0]        s5_base_re;
  logic [31:0]        s5_base_im;
  logic [31:0]        next_re;
  logic [31:0]        next_im;

  always_ff @(posedge lane_clk) begin
    s4_a <= s3_a;
    s4_ctrl <= {s3_ctrl[5], s3_ctrl[3], s3_ctrl[2]};
    s4_entry <= s3_entry;
    s4_shift <= s3_shift;
  end

  // stage 5: the value the product adds to
  // The entry is read a stage ahead of the add. When the op ahead writes the
  // same entry in this cycle, its new value is taken instead, so back-to-back
  // ops on one entry still add up. A cleared op adds to zero and a preload
  // takes its shifted word.
  logic s4_clear;
  logic s4_load;
  logic s4_bypass;

  assign s4_clear = s4_ctrl[2];
  assign s4_load = s4_ctrl[1];
  assign s4_bypass = s5_valid && (s5_select == one_hot(s4_entry));

  // The new value enters at the last select, because it arrives last.
  logic [31:0] stored_re;
  logic [31:0] stored_im;

  always_comb begin
    if (s4_load) begin
      stored_re = preload(s4_a[31:16], s4_shift);
      stored_im = preload(s4_a[15:0], s4_shift);
    end else if (s4_clear) begin
      stored_re = '0;
      stored_im = '0;
    end else begin
      stored_re = entry_value(acc_re, s4_entry);
      stored_im = entry_value(acc_im, s4_entry);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s4_bypass && !s4_load && !s4_clear) begin
      s5_base_re <= next_re;
      s5_base_im <= next_im;
    end else begin
      s5_base_re <= stored_re;
      s5_base_im <= stored_im;
    end
    s5_load <= s4_load;
    s5_diag <= s4_ctrl[0];
    s5_select <= one_hot(s4_entry);
  end

  // stage 6: accumulate
  assign next_re = s5_base_re + (s5_load ? 32'd0 : 32'(product_re));
  assign next_im = s5_base_im + (s5_load ? 32'd0 : 32'(product_im));

  always_ff @(posedge lane_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (s5_valid && s5_select[e]) begin
        acc_re[e] <= next_re;
        acc_im[e] <= next_im;
      end
    end
    if (s5_valid & s5_diag) begin
      diag <= next_re;
    end
  end

  // readout
  logic        [5:0]  r1_shift;
  logic               r1_loading;
  logic signed [20:0] r2_re;
  logic signed [20:0] r2_im;
  logic               r2_loading;
  logic        [15:0] r2_bias;

  always_ff @(posedge lane_clk) begin
    if (r0_valid) begin
      res_acc <= {entry_value(acc_re, r0_entry), entry_value(acc_im, r0_entry)};
      r1_shift <= r0_shift;
      r1_loading <= r0_loading;
    end
    if (r1_valid) begin
      r2_re <= shift_round(res_acc[63:32], r1_shift);
      r2_im <= shift_round(res_acc[31:0], r1_shift);
      r2_loading <= r1_loading;
      r2_bias <= r1_loading ? loading : 16'd0;
    end
    if (r2_valid) begin
      res_word[31:16] <= word_part(r2_re, r2_bias);
      res_word[15:0] <= r2_loading ? 16'd0 : word_part(r2_im, 16'd0);
    end
  end

  // Despreading rotates by the conjugate chip, j^-c, which is chip -c mod 4. The chips are
  // mapped ahead of the op register, so the combiner's first stage starts from a register.
  function automatic logic [31:0] despread_code(input logic [31:0] code, input logic spread);
    for (int q = 0; q < 16; q++) begin
      despread_code[2*q+1] = code[2*q+1] ^ (code[2*q] & ~spread);
      despread_code[2*q] = code[2*q];
    end
  endfunction

  function automatic logic [ENTRIES-1:0] one_hot(input logic [2:0] index);
    for (int e = 0; e < ENTRIES; e++) begin
      one_hot[e] = (index == 3'(e));
    end
  endfunction

  // An index past the last entry reads zero.
  function automatic logic [31:0] entry_value(input logic [31:0] file [ENTRIES], input logic [2:0] index);
    entry_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (index == 3'(e)) begin
        entry_value = file[e];
      end
    end
  endfunction

  // Q1: word part to operand
  function automatic logic [11:0] word_operand(input logic [15:0] part);
    logic signed [16:0] rounded;
    rounded = $signed({part[15], part}) + 17'sd8;
    if (rounded > 17'sd32767) begin
      word_operand = 12'h7FF;
    end else begin
      word_operand = rounded[15:4];
    end
  endfunction

  // Q3: combiner sum to operand, rounding shift 4 or 0
  function automatic logic [11:0] combiner_operand(input logic signed [16:0] sum, input logic by16);
    logic signed [17:0] rounded;
    logic signed [17:0] value;
    rounded = 18'(sum) + (by16 ? 18'sd8 : 18'sd0);
    value = by16 ? (rounded >>> 4) : rounded;
    if (value > 18'sd2047) begin
      combiner_operand = 12'h7FF;
    end else if (value < -18'sd2048) begin
      combiner_operand = 12'h800;
    end else begin
      combiner_operand = value[11:0];
    end
  endfunction

  // Q9, first half: sat12(rnd(acc, 4 + t)) for t = 4 to 7
  // We shift first, keeping the rounding bit, and decide saturation on the shifted value, so no
  // full-width add sits behind the shift. With v = acc >>> (3 + t), rnd is (v + 1) >>> 1.
  function automatic logic [11:0] scaled_operand(input logic [31:0] value, input logic [1:0] t);
    logic signed [31:0] shifted;
    logic        [13:0] rounded;
    shifted = $signed(value) >>> (5'd7 + 5'(t));
    rounded = shifted[13:0] + 14'd1;
    if (shifted >= 32'sd4095) begin
      scaled_operand = 12'h7FF;
    end else if (shifted <= -32'sd4098) begin
      scaled_operand = 12'h800;
    end else begin
      scaled_operand = rounded[12:1];
    end
  endfunction

  // preload: part << shift, clamped to plus or minus 2^30
  function automatic logic [31:0] preload(input logic [15:0] part, input logic [4:0] shift);
    logic signed [47:0] shifted;
    shifted = 48'($signed(part)) <<< shift;
    if (shifted > 48'sh4000_0000) begin
      preload = 32'h4000_0000;
    end else if (shifted < -48'sh4000_0000) begin
      preload = 32'hC000_0000;
    end else begin
      preload = shifted[31:0];
    end
  endfunction

  // Readout shift s (-15 to 15): twice rnd's floor term plus the rounding bit, clamped far
  // outside the word range so the saturation that follows is unchanged.
  function automatic logic [20:0] shift_round(input logic [31:0] value, input logic [5:0] s);
    logic signed [47:0] wide;
    logic signed [47:0] shifted;
    wide = $signed({value, 16'b0});
    shifted = wide >>> (6'($signed(s)) + 6'd15);
    if (shifted > 48'sd1048575) begin
      shift_round = 21'h0FFFFF;
    end else if (shifted < -48'sd1048576) begin
      shift_round = 21'h100000;
    end else begin
      shift_round = shifted[20:0];
    end
  endfunction

  function automatic logic [15:0] word_part(input logic signed [20:0] shifted, input logic [15:0] bias);
    logic signed [21:0] rounded;
    rounded = 22'(shifted >>> 1) + 22'(shifted[0]) + $signed({6'b0, bias});
    if (rounded > 22'sd32767) begin
      word_part = 16'h7FFF;
    end else if (rounded < -22'sd32768) begin
      word_part = 16'h8000;
    end else begin
      word_part = rounded[15:0];
    end
  endfunction

endmodule
