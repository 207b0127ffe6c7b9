// The shared lanes. Every unit drives the op and read bundles below (all zeros while it does not
// own the lanes), the top ORs the bundles in front of this array, and each lane registers field l
// of every bundle. Even lanes combine window operands 0 to 15 and odd lanes operands 16 to 31, so a
// pair gives symbols n and n + 1 (or block offsets 0 and 1) from one tap. Results, diagonals and
// the reciprocal are broadcast back to all units.
//
// An op presented in cycle t has updated its entry, and the lane's diagonal register if op_diag
// is set, at the end of cycle t + 6, so a read or a scaling op presented in cycle t + 6 or later
// sees it. A read presented in cycle t gives res_acc from cycle t + 2 and res_word from cycle
// t + 4, each held until the next read of that lane. An op presented in cycle t sees every window
// change presented before cycle t, and the last reciprocal with recip_valid high in cycle t + 1
// or earlier.
module jd_lane_array #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // op bundle
  input  logic [LANES-1:0]    op_valid,
  input  logic [LANES-1:0]    op_clear,
  input  logic [LANES-1:0]    op_negate,
  input  logic [LANES-1:0]    op_load,
  input  logic [LANES-1:0]    op_diag,
  input  logic [LANES-1:0]    op_comb,
  input  logic [LANES-1:0]    op_spread,
  input  logic [LANES-1:0]    op_scale,
  input  logic [LANES-1:0]    op_recip,
  input  logic [LANES-1:0]    op_conj_a,
  input  logic [LANES-1:0]    op_conj_b,
  input  logic [3*LANES-1:0]  op_entry,
  input  logic [5*LANES-1:0]  op_shift,
  input  logic [32*LANES-1:0] op_a,
  input  logic [32*LANES-1:0] op_b,
  input  logic [32*LANES-1:0] op_code,

  // read bundle
  input  logic [LANES-1:0]    rd_valid,
  input  logic [LANES-1:0]    rd_loading,
  input  logic [3*LANES-1:0]  rd_entry,
  input  logic [6*LANES-1:0]  rd_shift,
  input  logic [15:0]         loading,

  input  logic [767:0]        window,

  input  logic                recip_valid,
  input  logic [11:0]         recip_r,
  input  logic [2:0]          recip_t,

  output logic [64*LANES-1:0] res_acc,
  output logic [32*LANES-1:0] res_word,
  output logic [32*LANES-1:0] diag
);

  localparam int PAIRS = LANES / 2;
  localparam int ENTRIES = (16 + PAIRS - 1) / PAIRS;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    jd_lane #(
      .ENTRIES (ENTRIES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .op_valid    (op_valid[l]),
      .op_clear    (op_clear[l]),
      .op_negate   (op_negate[l]),
      .op_load     (op_load[l]),
      .op_diag     (op_diag[l]),
      .op_comb     (op_comb[l]),
      .op_spread   (op_spread[l]),
      .op_scale    (op_scale[l]),
      .op_recip    (op_recip[l]),
      .op_conj_a   (op_conj_a[l]),
      .op_conj_b   (op_conj_b[l]),
      .op_entry    (op_entry[3*l +: 3]),
      .op_shift    (op_shift[5*l +: 5]),
      .op_a        (op_a[32*l +: 32]),
      .op_b        (op_b[32*l +: 32]),
      .op_code     (op_code[32*l +: 32]),
      .rd_valid    (rd_valid[l]),
      .rd_loading  (rd_loading[l]),
      .rd_entry    (rd_entry[3*l +: 3]),
      .rd_shift    (rd_shift[6*l +: 6]),
      .loading     (loading),
      .samples     (window[384*(l%2) +: 384]),
      .recip_valid (recip_valid),
      .recip_r     (recip_r),
      .recip_t     (recip_t),
      .res_acc     (res_acc[64*l +: 64]),
      .res_word    (res_word[32*l +: 32]),
      .diag        (diag[32*l +: 32])
    );
  end

endmodule
