// Two-stage 12 x 12 complex multiplier with conjugate and negate controls
module jd_cmul (
  input  logic               clk,
  input  logic signed [11:0] a_re,
  input  logic signed [11:0] a_im,
  input  logic signed [11:0] b_re,
  input  logic signed [11:0] b_im,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic               negate,
  output logic signed [24:0] p_re,
  output logic signed [24:0] p_im
);

  // Each real product is split on the low six bits of its second factor, so
  // a stage holds a 12 x 6 array and the halves are summed in the next stage.
  // Conjugates and the negate only choose the signs of the four products.
  logic signed [17:0] rr_lo;
  logic signed [17:0] rr_hi;
  logic signed [17:0] ii_lo;
  logic signed [17:0] ii_hi;
  logic signed [17:0] ri_lo;
  logic signed [17:0] ri_hi;
  logic signed [17:0] ir_lo;
  logic signed [17:0] ir_hi;
  logic               neg_rr;
  logic               neg_ii;
  logic               neg_ri;
  logic               neg_ir;

  // partial products
  always_ff @(posedge clk) begin
    rr_lo <= a_re * $signed({1'b0, b_re[5:0]});
    rr_hi <= a_re * $signed(b_re[11:6]);
    ii_lo <= a_im * $signed({1'b0, b_im[5:0]});
    ii_hi <= a_im * $signed(b_im[11:6]);
    ri_lo <= a_re * $signed({1'b0, b_im[5:0]});
    ri_hi <= a_re * $signed(b_im[11:6]);
    ir_lo <= a_im * $signed({1'b0, b_re[5:0]});
    ir_hi <= a_im * $signed(b_re[11:6]);
    neg_rr <= negate;
    neg_ii <= ~(conj_a ^ conj_b) ^ negate;
    neg_ri <= conj_b ^ negate;
    neg_ir <= conj_a ^ negate;
  end

  // signed sums
  // A negated term enters as its ones' complement, and the missing ones are
  // added as a small constant, so each part is one five-operand sum.
  logic signed [24:0] rr_lo_term;
  logic signed [24:0] rr_hi_term;
  logic signed [24:0] ii_lo_term;
  logic signed [24:0] ii_hi_term;
  logic signed [24:0] ri_lo_term;
  logic signed [24:0] ri_hi_term;
  logic signed [24:0] ir_lo_term;
  logic signed [24:0] ir_hi_term;
  logic        [2:0]  re_ones;
  logic        [2:0]  im_ones;

  assign rr_lo_term = 25'(rr_lo) ^ {25{neg_rr}};
  assign rr_hi_term = (25'(rr_hi) <<< 6) ^ {25{neg_rr}};
  assign ii_lo_term = 25'(ii_lo) ^ {25{neg_ii}};
  assign ii_hi_term = (25'(ii_hi) <<< 6) ^ {25{neg_ii}};
  assign ri_lo_term = 25'(ri_lo) ^ {25{neg_ri}};
  assign ri_hi_term = (25'(ri_hi) <<< 6) ^ {25{neg_ri}};
  assign ir_lo_term = 25'(ir_lo) ^ {25{neg_ir}};
  assign ir_hi_term = (25'(ir_hi) <<< 6) ^ {25{neg_ir}};
  assign re_ones = {neg_rr, 1'b0} + {neg_ii, 1'b0};
  assign im_ones = {neg_ri, 1'b0} + {neg_ir, 1'b0};

  always_ff @(posedge clk) begin
    p_re <= rr_lo_term + rr_hi_term + ii_lo_term + ii_hi_term + 25'(re_ones);
    p_im <= ri_lo_term + ri_hi_term + ir_lo_term + ir_hi_term + 25'(im_ones);
  end

endmodule
