// Reset synchronizer: asynchronous assert, two-flop release
module jd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // In scan the pin drives the reset tree directly, so the tester controls it. The bypass is a kit mux,
  // because a synthesized form with a consensus term lets rst_n reach the tree with scan_mode held 0.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
