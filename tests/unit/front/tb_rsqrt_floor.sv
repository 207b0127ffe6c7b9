// B stepping: reciprocal square root with the pivot floor and its event, every pivot, against the model
`timescale 1ns/1ps
module tb_rsqrt_floor;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.6665 clk = ~clk;

  localparam int VECTORS = 65536 + 64;

  logic [47:0] vectors [VECTORS];
  logic        req_valid = 1'b0;
  logic [31:0] lane_diag = '0;
  logic        recip_valid;
  logic [11:0] recip_r;
  logic [2:0]  recip_t;
  logic        floor_event;
  logic [4:1]  floor_seen = '0;
  int          floors = 0;
  int          sent = 0;
  int          checked = 0;
  int          errors = 0;

  jd_rsqrt #(.LANES(1)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (req_valid),
    .req_lane    (3'd0),
    .lane_diag   (lane_diag),
    .recip_valid (recip_valid),
    .recip_r     (recip_r),
    .recip_t     (recip_t),
    .floor_event (floor_event)
  );

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    // every other pivot arrives one cycle after the one before, the rest back to back
    for (int i = 0; i < VECTORS; i++) begin
      req_valid <= 1'b1;
      lane_diag <= vectors[i][47:16];
      @(posedge clk);
      if (i % 3 == 0) begin
        req_valid <= 1'b0;
        lane_diag <= $urandom;
        @(posedge clk);
      end
    end
    req_valid <= 1'b0;
    repeat (10) @(posedge clk);
    if (checked != VECTORS) begin
      $display("FAIL rsqrt with floor: %0d results for %0d pivots", checked, VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rsqrt with floor: %0d pivots, %0d floored", checked, floors);
    end else begin
      $display("FAIL rsqrt with floor: %0d mismatches", errors);
    end
    $finish;
  end

  // The event leaves with the scaled pivot, four cycles before the result.
  always @(posedge clk) begin
    floor_seen <= {floor_seen[3:1], floor_event === 1'b1};
    if (floor_event === 1'b1) begin
      floors++;
    end
    if (recip_valid && floor_seen[4] !== vectors[checked][3]) begin
      if (errors < 10) begin
        $display("floor event %b for diag %h, expected %b", floor_seen[4], vectors[checked][47:16],
                 vectors[checked][3]);
      end
      errors++;
    end
    if (recip_valid) begin
      if (recip_r !== vectors[checked][15:4] || recip_t !== vectors[checked][2:0]) begin
        if (errors < 10) begin
          $display("mismatch diag %h: r %0d t %0d, expected r %0d t %0d", vectors[checked][47:16],
                   recip_r, recip_t, vectors[checked][15:4], vectors[checked][2:0]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
