// Reciprocal square root of a factorization pivot. The requesting unit names the lane whose
// diagonal register holds the pivot and the scale shift of its factorization. The pivot travels
// through transport, scaling, the table stage and three Newton stages with its valid bit, and the
// result is registered here and again at every lane, so the loop from the lane's diagonal register
// to the lanes' pivot registers is eight registers long.
//
// Latency: a request presented in cycle t reads the lane's diagonal in cycle t and gives
// pivot_valid with the result in cycle t + 6, for one cycle. The request bundle is OR-merged, so a
// unit drives all zeros while it does not own this unit.
module jd_rsqrt #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               req_valid,
  input  logic [2:0]         req_lane,
  input  logic [4:0]         req_shift,
  input  logic [32*LANES-1:0] lane_diag,

  output logic               pivot_valid,
  output logic [15:0]        pivot
);

  // transport
  logic        valid_transport;
  logic [31:0] diag_transport;
  logic [4:0]  shift_transport;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_transport <= 1'b0;
    end else begin
      valid_transport <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    diag_transport <= lane_diag[32*req_lane +: 32];
    shift_transport <= req_shift;
  end

  // pipeline clock gate
  logic valid_scaled;
  logic valid_table;
  logic valid_newton1;
  logic valid_newton2;
  logic rsqrt_clk;

  jd_clock_gate u_gate (
    .clk       (clk),
    .enable    (valid_transport | valid_scaled | valid_table | valid_newton1 | valid_newton2),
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

  // scaling
  logic [31:0] diag_shifted;
  logic [15:0] magnitude;

  assign diag_shifted = $signed(diag_transport) >>> shift_transport;

  always_ff @(posedge rsqrt_clk) begin
    if (diag_shifted[31]) begin
      magnitude <= '0;
    end else if (|diag_shifted[30:16]) begin
      magnitude <= 16'hFFFF;
    end else begin
      magnitude <= diag_shifted[15:0];
    end
  end

  // table stage
  // The index is the upper byte of the pivot magnitude itself, not of a
  // normalized mantissa, and this stage is kept shallow for a later floor.
  logic [7:0]  index;
  logic [15:0] estimate;
  logic [15:0] operand;

  assign index = magnitude[15:8];

  always_ff @(posedge rsqrt_clk) begin
    estimate <= table_entry(index);
    operand <= magnitude;
  end

  // Newton step, three stages
  logic [31:0] estimate_squared;
  logic [15:0] estimate_newton1;
  logic [15:0] operand_newton1;
  logic [31:0] correction;
  logic [15:0] estimate_newton2;

  always_ff @(posedge rsqrt_clk) begin
    estimate_squared <= estimate * estimate;
    estimate_newton1 <= estimate;
    operand_newton1 <= operand;
  end

  always_ff @(posedge rsqrt_clk) begin
    correction <= 32'((48'(operand_newton1) * 48'(estimate_squared)) >> 30);
    estimate_newton2 <= estimate_newton1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= valid_newton2;
    end
  end

  always_ff @(posedge rsqrt_clk) begin
    if (valid_newton2) begin
      pivot <= 16'((48'(estimate_newton2) * 48'(32'h3000_0000 - correction)) >> 29);
    end
  end

  function automatic logic [15:0] table_entry(input logic [7:0] i);
    table_entry = (i == 8'd0) ? 16'hFFFF : 16'(32'h00FF_FFFF / (32'(i) * 32'(i) + 32'd1));
  endfunction

endmodule
