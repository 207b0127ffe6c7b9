// Covariance unit with the lanes and the reciprocal unit: u_res and u_cov against the model's images
`timescale 1ns/1ps
module tb_cov #(
  parameter int LANES = 6
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.6665 clk = ~clk;

  // estimate stream, residual beats only
  logic [64:0] beats [1280];
  int          beat_index = 0;
  logic        est_valid;
  logic [63:0] est_data;
  logic        est_take;
  logic        stall;

  assign est_valid = (beat_index < 256) && !stall;
  assign est_data = beats[beat_index < 256 ? beat_index : 0][63:0];

  always @(posedge clk) begin
    stall <= ($urandom % 4) == 0;
    if (est_take) begin
      beat_index <= beat_index + 1;
    end
  end

  // unit under test
  logic                resload_go = 1'b0;
  logic                resload_done;
  logic                cov_go = 1'b0;
  logic                cov_done;
  logic                res_en;
  logic                res_we;
  logic [8:0]          res_addr;
  logic [31:0]         res_wdata;
  logic                cov_en;
  logic                cov_we;
  logic [8:0]          cov_addr;
  logic [31:0]         cov_wdata;
  logic [31:0]         cov_rdata;
  logic [LANES-1:0]    op_valid;
  logic [LANES-1:0]    op_clear;
  logic [LANES-1:0]    op_negate;
  logic [LANES-1:0]    op_load;
  logic [LANES-1:0]    op_diag;
  logic [LANES-1:0]    op_scale;
  logic [LANES-1:0]    op_recip;
  logic [LANES-1:0]    op_conj_b;
  logic [3*LANES-1:0]  op_entry;
  logic [5*LANES-1:0]  op_shift;
  logic [32*LANES-1:0] op_a;
  logic [32*LANES-1:0] op_b;
  logic [LANES-1:0]    rd_valid;
  logic [3*LANES-1:0]  rd_entry;
  logic [6*LANES-1:0]  rd_shift;
  logic [64*LANES-1:0] lane_acc;
  logic [32*LANES-1:0] lane_word;
  logic [32*LANES-1:0] lane_diag;
  logic                rsqrt_valid;
  logic [2:0]          rsqrt_lane;
  logic                recip_valid;
  logic [11:0]         recip_r;
  logic [2:0]          recip_t;
  logic [3:0]          exponent;

  jd_cov_unit #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .resload_go   (resload_go),
    .resload_done (resload_done),
    .cov_go       (cov_go),
    .cov_done     (cov_done),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_take     (est_take),
    .res_en       (res_en),
    .res_we       (res_we),
    .res_addr     (res_addr),
    .res_wdata    (res_wdata),
    .cov_en       (cov_en),
    .cov_we       (cov_we),
    .cov_addr     (cov_addr),
    .cov_wdata    (cov_wdata),
    .cov_rdata    (cov_rdata),
    .op_valid     (op_valid),
    .op_clear     (op_clear),
    .op_negate    (op_negate),
    .op_load      (op_load),
    .op_diag      (op_diag),
    .op_scale     (op_scale),
    .op_recip     (op_recip),
    .op_conj_b    (op_conj_b),
    .op_entry     (op_entry),
    .op_shift     (op_shift),
    .op_a         (op_a),
    .op_b         (op_b),
    .rd_valid     (rd_valid),
    .rd_entry     (rd_entry),
    .rd_shift     (rd_shift),
    .lane_acc     (lane_acc),
    .lane_word    (lane_word),
    .rsqrt_valid  (rsqrt_valid),
    .rsqrt_lane   (rsqrt_lane),
    .recip_valid  (recip_valid),
    .recip_r      (recip_r),
    .recip_t      (recip_t),
    .exponent     (exponent)
  );

  jd_lane_array #(.LANES(LANES)) u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .op_valid    (op_valid),
    .op_clear    (op_clear),
    .op_negate   (op_negate),
    .op_load     (op_load),
    .op_diag     (op_diag),
    .op_comb     ('0),
    .op_spread   ('0),
    .op_scale    (op_scale),
    .op_recip    (op_recip),
    .op_conj_a   ('0),
    .op_conj_b   (op_conj_b),
    .op_entry    (op_entry),
    .op_shift    (op_shift),
    .op_a        (op_a),
    .op_b        (op_b),
    .op_code     ('0),
    .rd_valid    (rd_valid),
    .rd_loading  ('0),
    .rd_entry    (rd_entry),
    .rd_shift    (rd_shift),
    .loading     (16'd0),
    .window      ('0),
    .recip_valid (recip_valid),
    .recip_r     (recip_r),
    .recip_t     (recip_t),
    .res_acc     (lane_acc),
    .res_word    (lane_word),
    .diag        (lane_diag)
  );

  jd_rsqrt #(.LANES(LANES)) u_rsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (rsqrt_valid),
    .req_lane    (rsqrt_lane),
    .lane_diag   (lane_diag),
    .recip_valid (recip_valid),
    .recip_r     (recip_r),
    .recip_t     (recip_t)
  );

  // memories with the wrapper's timing: a read presented in cycle t returns in cycle t + 3
  logic [31:0] res_memory [512];
  logic [31:0] cov_memory [512];
  logic [31:0] cov_pipe [2];

  always @(posedge clk) begin
    if (res_en && res_we) begin
      res_memory[res_addr] <= res_wdata;
    end
    if (cov_en && cov_we) begin
      cov_memory[cov_addr] <= cov_wdata;
    end
    cov_pipe[0] <= (cov_en && !cov_we) ? cov_memory[cov_addr] : 32'hxxxxxxxx;
    cov_pipe[1] <= cov_pipe[0];
    cov_rdata <= cov_pipe[1];
  end

  // expected images
  logic [31:0] res_expected [512];
  logic [31:0] cov_expected [512];
  int          errors = 0;

  task automatic compare(string name, ref logic [31:0] memory [512], ref logic [31:0] expected [512]);
    int count = 0;
    for (int a = 0; a < 512; a++) begin
      if (!$isunknown(expected[a])) begin
        count++;
        if (memory[a] !== expected[a]) begin
          if (errors < 20) begin
            $display("%s[%0d] = %h, expected %h", name, a, memory[a], expected[a]);
          end
          errors++;
        end
      end
    end
    $display("%s: %0d words compared", name, count);
  endtask

  initial begin
    string folder;
    string images;
    int    cycles;
    if (!$value$plusargs("case=%s", folder) || !$value$plusargs("images=%s", images)) begin
      $fatal(1, "no +case or +images folder");
    end
    for (int a = 0; a < 512; a++) begin
      res_expected[a] = 'x;
      cov_expected[a] = 'x;
      res_memory[a] = 'x;
      cov_memory[a] = 'x;
    end
    $readmemh({folder, "/est.hex"}, beats);
    $readmemh({images, "/2_covariance.u_res.hex"}, res_expected);
    $readmemh({images, "/2_covariance.u_cov.hex"}, cov_expected);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    resload_go <= 1'b1;
    @(posedge clk);
    resload_go <= 1'b0;
    cycles = 0;
    while (!resload_done && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    $display("residual load: %0d cycles", cycles);

    cov_go <= 1'b1;
    @(posedge clk);
    cov_go <= 1'b0;
    cycles = 0;
    while (!cov_done && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    $display("covariance, factor and inverse: %0d cycles, exponent %0d", cycles, $signed(exponent));
    repeat (5) @(posedge clk);

    compare("u_res", res_memory, res_expected);
    compare("u_cov", cov_memory, cov_expected);
    if (cycles >= 5000) begin
      errors++;
    end
    if (errors == 0) begin
      $display("PASS cov %0d lanes", LANES);
    end else begin
      $display("FAIL cov %0d lanes: %0d mismatches", LANES, errors);
    end
    $finish;
  end

endmodule
