// Reciprocal square root of a factorization pivot. The requesting unit names the lane whose
// diagonal register holds the pivot's accumulator. The value crosses to this unit (transport),
// becomes the 16-bit pivot P and its exponent t (Q8), reads the tables at the upper byte of P, and
// takes one Newton step in three stages, with its valid bit alongside. The reciprocal (r, t) is registered
// here and again at every lane, so the loop from the lane's diagonal register to the lanes'
// reciprocal registers is eight registers long.
//
// A request presented in cycle t reads the diagonal in cycle t and gives recip_valid, r and t in
// cycle t + 6. recip_valid is high for one cycle, and r and t hold until the next result. The
// request bundle is OR-merged, so a unit drives all zeros while it does not own this unit.
module jd_rsqrt #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic [2:0]          req_lane,
  input  logic [32*LANES-1:0] lane_diag,

  output logic                recip_valid,
  output logic [11:0]         recip_r,
  output logic [2:0]          recip_t
);

  // tables of the initial estimate y0 and of s1 = (y0 * y0) >> 6
  // Holding s1 in a table beside y0 leaves the three Newton stages for the
  // two products, each split over the stages where it is wide.
  logic [10:0] estimate_table [256];
  logic [15:0] square_table [256];

  for (genvar i = 0; i < 256; i++) begin : g_table
    assign estimate_table[i] = table_entry(i);
    assign square_table[i] = 16'((22'(table_entry(i)) * 22'(table_entry(i))) >> 6);
  end

  // transport
  logic        valid_transport;
  logic [31:0] diag_transport;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_transport <= 1'b0;
    end else begin
      valid_transport <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      diag_transport <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (req_lane == 3'(l)) begin
          diag_transport <= lane_diag[32*l +: 32];
        end
      end
    end
  end

  // pipeline clock gate, open during reset as in the lanes
  logic valid_scaled;
  logic valid_table;
  logic valid_newton1;
  logic valid_newton2;
  logic rsqrt_clk;

  jd_clock_gate u_gate (
    .clk       (clk),
    .enable    (valid_transport | valid_scaled | valid_table | valid_newton1 | valid_newton2 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rsqrt_clk)
  );

  always_ff @(posedge rsqrt_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_scaled <= 1'b0;
      valid_table <= 1'b0;
      valid_newton1 <= 1'b0;
      valid_newton2 <= 1'b0;
    end else begin
      valid_scaled <= valid_transport;
      valid_table <= valid_scaled;
      valid_newton1 <= valid_table;
      valid_newton2 <= valid_newton1;
    end
  end

  // scaled pivot: Q8 and the exponent
  logic [15:0] pivot;
  logic [15:0] pivot_scaled;
  logic [2:0]  exponent_scaled;

  always_comb begin
    if (diag_transport[31]) begin
      pivot = '0;
    end else if (|diag_transport[30:22]) begin
      pivot = 16'hFFFF;
    end else begin
      pivot = diag_transport[21:6];
    end
  end

  always_ff @(posedge rsqrt_clk) begin
    pivot_scaled <= pivot;
    if (pivot[15:10] == '0) begin
      exponent_scaled <= 3'd4;
    end else if (pivot[15:12] == '0) begin
      exponent_scaled <= 3'd5;
    end else if (pivot[15:14] == '0) begin
      exponent_scaled <= 3'd6;
    end else begin
      exponent_scaled <= 3'd7;
    end
  end

  // table stage
  // The index is the upper byte of the pivot itself. Keep this stage shallow,
  // because the pivot floor of a later metal fix goes in front of the lookup.
  logic [7:0]  index;
  logic [15:0] pivot_table;
  logic [2:0]  exponent_table;
  logic [10:0] estimate;
  logic [15:0] square;

  assign index = pivot_scaled[15:8];

  always_ff @(posedge rsqrt_clk) begin
    pivot_table <= pivot_scaled;
    exponent_table <= exponent_scaled;
    estimate <= estimate_table[index];
    square <= square_table[index];
  end

  // Newton 1: P * s1 in two halves of s1
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [10:0] estimate_newton1;
  logic [2:0]  exponent_newton1;

  always_ff @(posedge rsqrt_clk) begin
    product_low <= 24'(pivot_table) * 24'(square[7:0]);
    product_high <= 24'(pivot_table) * 24'(square[15:8]);
    estimate_newton1 <= estimate;
    exponent_newton1 <= exponent_table;
  end

  // Newton 2: s2 = (P * s1) >> (2t + 2), then 3 * 2^14 - s2
  logic [31:0] product;
  logic [31:0] product_shifted;
  logic [15:0] factor_newton2;
  logic [10:0] estimate_newton2;
  logic [2:0]  exponent_newton2;

  assign product = 32'(product_low) + (32'(product_high) << 8);
  assign product_shifted = product >> (5'd2 + 5'({exponent_newton1, 1'b0}));

  always_ff @(posedge rsqrt_clk) begin
    factor_newton2 <= 16'd49152 - product_shifted[15:0];
    estimate_newton2 <= estimate_newton1;
    exponent_newton2 <= exponent_newton1;
  end

  // Newton 3: r = min((y0 * (3 * 2^14 - s2) + 2^14) >> 15, 2047)
  logic [26:0] refined;

  assign refined = 27'(estimate_newton2) * 27'(factor_newton2) + 27'd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= valid_newton2;
    end
  end

  always_ff @(posedge rsqrt_clk) begin
    if (valid_newton2) begin
      recip_r <= (refined[26:15] > 12'd2047) ? 12'd2047 : refined[26:15];
      recip_t <= exponent_newton2;
    end
  end

  // TABLE[i] = round(2^(t + 11) / sqrt(256 i + 128)), found as the largest y with
  // (2y - 1)^2 (256 i + 128) <= 2^(2t + 24). Entry 0 is 0.
  function automatic logic [10:0] table_entry(input int i);
    longint unsigned centre;
    longint unsigned limit;
    longint unsigned low;
    longint unsigned high;
    longint unsigned middle;
    int t;
    t = (i < 4) ? 4 : (i < 16) ? 5 : (i < 64) ? 6 : 7;
    centre = 64'(256 * i + 128);
    limit = 64'd1 << (2 * t + 24);
    low = 0;
    high = 4096;
    for (int step = 0; step < 13; step++) begin
      middle = (low + high) / 2;
      if ((2 * middle - 1) * (2 * middle - 1) * centre <= limit) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    table_entry = (i == 0) ? 11'd0 : 11'(low);
  endfunction

endmodule
