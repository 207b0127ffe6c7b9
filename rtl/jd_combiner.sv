// Code combiner: sixteen window operands, each rotated by one code chip, summed exactly in two stages
module jd_combiner (
  input  logic               clk,
  input  logic [383:0]       samples,
  input  logic [31:0]        code,
  output logic signed [16:0] sum_re,
  output logic signed [16:0] sum_im
);

  // rotation by j^c: 0 = +1, 1 = +j, 2 = -1, 3 = -j
  // A negated part enters as its ones' complement, and the number of negated
  // parts is added once per sum, to avoid sixteen incrementers.
  logic [11:0] term_re [16];
  logic [11:0] term_im [16];
  logic [15:0] neg_re;
  logic [15:0] neg_im;

  for (genvar q = 0; q < 16; q++) begin : g_rotate
    logic [11:0] sample_re;
    logic [11:0] sample_im;
    logic [1:0]  chip;

    assign sample_re = samples[24*q+23 -: 12];
    assign sample_im = samples[24*q+11 -: 12];
    assign chip = code[2*q+1 -: 2];
    assign neg_re[q] = chip[0] ^ chip[1];
    assign neg_im[q] = chip[1];

    always_comb begin
      case (chip)
        2'd0: begin
          term_re[q] = sample_re;
          term_im[q] = sample_im;
        end
        2'd1: begin
          term_re[q] = ~sample_im;
          term_im[q] = sample_re;
        end
        2'd2: begin
          term_re[q] = ~sample_re;
          term_im[q] = ~sample_im;
        end
        default: begin
          term_re[q] = sample_im;
          term_im[q] = ~sample_re;
        end
      endcase
    end
  end

  logic [4:0]         negated_re;
  logic [4:0]         negated_im;
  logic signed [16:0] sum_re_next;
  logic signed [16:0] sum_im_next;

  always_comb begin
    negated_re = '0;
    negated_im = '0;
    for (int q = 0; q < 16; q++) begin
      negated_re = negated_re + 5'(neg_re[q]);
      negated_im = negated_im + 5'(neg_im[q]);
    end
  end

  // first stage: eight sums of two terms
  // The window reaches every lane over a long route, so only the rotation and
  // one add follow it before the first register.
  logic signed [12:0] pair_re [8];
  logic signed [12:0] pair_im [8];
  logic        [4:0]  ones_re;
  logic        [4:0]  ones_im;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      pair_re[g] <= 13'($signed(term_re[2*g])) + 13'($signed(term_re[2*g+1]));
      pair_im[g] <= 13'($signed(term_im[2*g])) + 13'($signed(term_im[2*g+1]));
    end
    ones_re <= negated_re;
    ones_im <= negated_im;
  end

  // second stage: total
  always_comb begin
    sum_re_next = 17'(ones_re);
    sum_im_next = 17'(ones_im);
    for (int g = 0; g < 8; g++) begin
      sum_re_next = sum_re_next + 17'(pair_re[g]);
      sum_im_next = sum_im_next + 17'(pair_im[g]);
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
  end

endmodule
