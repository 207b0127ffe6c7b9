// Whitening unit with the lanes: channel banks after the channel phase and the data ring after
// every fill of both halves, against the model
`timescale 1ns/1ps
module tb_whiten #(
  parameter int LANES = 6
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.6665 clk = ~clk;

  // streams with random gaps
  logic [64:0]  est_beats [1280];
  logic [192:0] smp_beats [704];
  int           est_index = 256;
  int           est_end = 256;
  int           smp_index = 0;
  logic         est_gap;
  logic         smp_gap;
  logic         est_valid;
  logic         smp_valid;
  logic         est_take;
  logic         smp_take;

  assign est_valid = (est_index < est_end) && !est_gap;
  assign smp_valid = (smp_index < 704) && !smp_gap;

  always @(posedge clk) begin
    est_gap <= ($urandom % 3) == 0;
    smp_gap <= ($urandom % 3) == 0;
    if (est_take) begin
      est_index <= est_index + 1;
    end
    if (smp_take) begin
      smp_index <= smp_index + 1;
    end
  end

  // unit under test
  logic                chan_go = 1'b0;
  logic                chan_done;
  logic [4:0]          users;
  logic [3:0]          exponent;
  logic                fill_req = 1'b0;
  logic                fill_first = 1'b0;
  logic                fill_done;
  logic                cov_en;
  logic [8:0]          cov_addr;
  logic [31:0]         cov_rdata;
  logic [3:0]          bank_en;
  logic [3:0]          bank_we;
  logic [35:0]         bank_addr;
  logic [127:0]        bank_wdata;
  logic                res_en;
  logic                res_we;
  logic [8:0]          res_addr;
  logic [31:0]         res_wdata;
  logic [LANES-1:0]    op_valid;
  logic [LANES-1:0]    op_clear;
  logic [3*LANES-1:0]  op_entry;
  logic [32*LANES-1:0] op_a;
  logic [32*LANES-1:0] op_b;
  logic [LANES-1:0]    rd_valid;
  logic [3*LANES-1:0]  rd_entry;
  logic [6*LANES-1:0]  rd_shift;
  logic [64*LANES-1:0] lane_acc;
  logic [32*LANES-1:0] lane_word;
  logic [32*LANES-1:0] lane_diag;

  jd_whiten_unit #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chan_go    (chan_go),
    .chan_done  (chan_done),
    .cfg_users  (users),
    .exponent   (exponent),
    .fill_req   (fill_req),
    .fill_first (fill_first),
    .fill_done  (fill_done),
    .est_valid  (est_valid),
    .est_data   (est_beats[est_index < est_end ? est_index : 0][63:0]),
    .est_take   (est_take),
    .smp_valid  (smp_valid),
    .smp_data   (smp_beats[smp_index < 704 ? smp_index : 0][191:0]),
    .smp_take   (smp_take),
    .cov_en     (cov_en),
    .cov_addr   (cov_addr),
    .cov_rdata  (cov_rdata),
    .bank_en    (bank_en),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .res_en     (res_en),
    .res_we     (res_we),
    .res_addr   (res_addr),
    .res_wdata  (res_wdata),
    .op_valid   (op_valid),
    .op_clear   (op_clear),
    .op_entry   (op_entry),
    .op_a       (op_a),
    .op_b       (op_b),
    .rd_valid   (rd_valid),
    .rd_entry   (rd_entry),
    .rd_shift   (rd_shift),
    .lane_word  (lane_word)
  );

  jd_lane_array #(.LANES(LANES)) u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .op_valid    (op_valid),
    .op_clear    (op_clear),
    .op_negate   ('0),
    .op_load     ('0),
    .op_diag     ('0),
    .op_comb     ('0),
    .op_spread   ('0),
    .op_scale    ('0),
    .op_recip    ('0),
    .op_conj_a   ('0),
    .op_conj_b   ('0),
    .op_entry    (op_entry),
    .op_shift    ('0),
    .op_a        (op_a),
    .op_b        (op_b),
    .op_code     ('0),
    .rd_valid    (rd_valid),
    .rd_loading  ('0),
    .rd_entry    (rd_entry),
    .rd_shift    (rd_shift),
    .loading     (16'd0),
    .window      ('0),
    .recip_valid (1'b0),
    .recip_r     (12'd0),
    .recip_t     (3'd0),
    .res_acc     (lane_acc),
    .res_word    (lane_word),
    .diag        (lane_diag)
  );

  // memories: u_cov is read with the wrapper's latency, the others are only written
  logic [31:0] cov_memory [512];
  logic [31:0] bank_memory [4][512];
  logic [31:0] ring_memory [512];
  logic [31:0] cov_pipe [2];

  always @(posedge clk) begin
    cov_pipe[0] <= cov_en ? cov_memory[cov_addr] : 32'hxxxxxxxx;
    cov_pipe[1] <= cov_pipe[0];
    cov_rdata <= cov_pipe[1];
    for (int b = 0; b < 4; b++) begin
      if (bank_en[b] && bank_we[b]) begin
        bank_memory[b][bank_addr[9*b +: 9]] <= bank_wdata[32*b +: 32];
      end
    end
    if (res_en && res_we) begin
      ring_memory[res_addr] <= res_wdata;
    end
  end

  // expected contents
  logic [31:0] bank_expected [4][512];
  logic [31:0] bank_image [512];
  logic [31:0] ring_expected [2*367*8];
  logic [3:0]  exponent_file [1];
  logic [31:0] registers [18];
  int          errors = 0;
  int          compared = 0;
  int          cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  task automatic wait_for(ref logic flag, input string what);
    int cycles = 0;
    while (!flag && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!flag) begin
      $display("%s never came", what);
      errors++;
    end
  endtask

  initial begin
    string folder;
    string images;
    int    chip;
    int    count;
    int    phase_cycles;
    if (!$value$plusargs("case=%s", folder) || !$value$plusargs("images=%s", images)) begin
      $fatal(1, "no +case or +images folder");
    end
    for (int a = 0; a < 512; a++) begin
      cov_memory[a] = 'x;
      ring_memory[a] = 'x;
      for (int b = 0; b < 4; b++) begin
        bank_expected[b][a] = 'x;
        bank_memory[b][a] = 'x;
      end
    end
    $readmemh({folder, "/est.hex"}, est_beats);
    $readmemh({folder, "/smp.hex"}, smp_beats);
    $readmemh({folder, "/regs.hex"}, registers);
    $readmemh({folder, "/ring.hex"}, ring_expected);
    $readmemh({folder, "/ring.exponent"}, exponent_file);
    $readmemh({images, "/2_covariance.u_cov.hex"}, cov_memory);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        bank_image[a] = 'x;
      end
      $readmemh($sformatf("%s/3_channel.u_chan%0d.hex", images, b), bank_image);
      for (int a = 0; a < 512; a++) begin
        bank_expected[b][a] = bank_image[a];
      end
    end
    users = registers[0][4:0];
    exponent = exponent_file[0];
    est_end = 256 + 64 * int'(users);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // channel phase
    chan_go <= 1'b1;
    @(posedge clk);
    chan_go <= 1'b0;
    phase_cycles = cycle_count;
    wait_for(chan_done, "chan_done");
    $display("channel phase: %0d cycles for %0d users", cycle_count - phase_cycles, users);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (!$isunknown(bank_expected[b][a])) begin
          compared++;
          if (bank_memory[b][a] !== bank_expected[b][a]) begin
            if (errors < 20) begin
              $display("u_chan%0d[%0d] = %h, expected %h", b, a, bank_memory[b][a], bank_expected[b][a]);
            end
            errors++;
          end
        end
      end
    end
    if (est_index != est_end) begin
      $display("%0d estimate beats taken, expected %0d", est_index, est_end);
      errors++;
    end

    // ring fills, 47 chips and then 32 after each symbol pair
    for (int half = 0; half < 2; half++) begin
      chip = 0;
      for (int fill = 0; fill < 11; fill++) begin
        repeat ($urandom % 20) @(posedge clk);
        fill_req <= 1'b1;
        fill_first <= (fill == 0);
        @(posedge clk);
        fill_req <= 1'b0;
        fill_first <= 1'b0;
        wait_for(fill_done, "fill_done");
        count = (fill == 0) ? 47 : 32;
        for (int i = chip; i < chip + count; i++) begin
          for (int a = 0; a < 8; a++) begin
            compared++;
            if (ring_memory[8 * (i % 64) + a] !== ring_expected[(half * 367 + i) * 8 + a]) begin
              if (errors < 20) begin
                $display("half %0d chip %0d antenna %0d: %h, expected %h", half, i, a,
                         ring_memory[8 * (i % 64) + a], ring_expected[(half * 367 + i) * 8 + a]);
              end
              errors++;
            end
          end
        end
        chip += count;
      end
    end
    if (smp_index != 704) begin
      $display("%0d sample beats taken, expected 704", smp_index);
      errors++;
    end

    $display("%0d words compared", compared);
    if (errors == 0) begin
      $display("PASS whiten %0d lanes", LANES);
    end else begin
      $display("FAIL whiten %0d lanes: %0d mismatches", LANES, errors);
    end
    $finish;
  end

endmodule
