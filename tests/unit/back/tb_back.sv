// Unit test of the system-matrix and block-Cholesky units with the shared lanes, window and
// reciprocal square root, on memories preloaded from the model's images
`timescale 1ns/1ps

module tb_back;
  import jd_pkg::*;

  parameter int LANES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // settings of the case
  logic [31:0] registers [18];
  logic [31:0] params [2];
  logic [4:0]  cfg_users;
  logic [15:0] cfg_loading;
  logic [511:0] cfg_codes;

  always_comb begin
    cfg_users = registers[0][4:0];
    cfg_loading = registers[1][15:0];
    for (int k = 0; k < 16; k++) begin
      cfg_codes[32*k +: 32] = registers[2+k];
    end
  end

  // memories
  localparam int MEMORIES = 8;
  localparam int M_RES = 0;
  localparam int M_CHAN = 1;
  localparam int M_COV = 5;
  localparam int M_CORR = 6;
  localparam int M_FACT = 7;

  ram_req_t [MEMORIES-1:0] merged;
  logic [MEMORIES-1:0][31:0] rdata;
  logic [31:0] mf_rdata;
  ram_req_t mf_merged;

  jd_sram512 u_res   (.clk, .rst_n, .en(merged[0].en), .we(merged[0].we), .addr(merged[0].addr), .wdata(merged[0].wdata), .rdata(rdata[0]));
  jd_sram512 u_chan0 (.clk, .rst_n, .en(merged[1].en), .we(merged[1].we), .addr(merged[1].addr), .wdata(merged[1].wdata), .rdata(rdata[1]));
  jd_sram512 u_chan1 (.clk, .rst_n, .en(merged[2].en), .we(merged[2].we), .addr(merged[2].addr), .wdata(merged[2].wdata), .rdata(rdata[2]));
  jd_sram512 u_chan2 (.clk, .rst_n, .en(merged[3].en), .we(merged[3].we), .addr(merged[3].addr), .wdata(merged[3].wdata), .rdata(rdata[3]));
  jd_sram512 u_chan3 (.clk, .rst_n, .en(merged[4].en), .we(merged[4].we), .addr(merged[4].addr), .wdata(merged[4].wdata), .rdata(rdata[4]));
  jd_sram512 u_cov   (.clk, .rst_n, .en(merged[5].en), .we(merged[5].we), .addr(merged[5].addr), .wdata(merged[5].wdata), .rdata(rdata[5]));
  jd_sram512 u_corr  (.clk, .rst_n, .en(merged[6].en), .we(merged[6].we), .addr(merged[6].addr), .wdata(merged[6].wdata), .rdata(rdata[6]));
  jd_sram512 u_fact  (.clk, .rst_n, .en(merged[7].en), .we(merged[7].we), .addr(merged[7].addr), .wdata(merged[7].wdata), .rdata(rdata[7]));
  jd_sram512 u_mf    (.clk, .rst_n, .en(mf_merged.en), .we(mf_merged.we), .addr(mf_merged.addr), .wdata(mf_merged.wdata), .rdata(mf_rdata));

  // phase control
  logic corr_go = 1'b0;
  logic mf_go = 1'b0;
  logic bfact_go = 1'b0;
  logic subst_go = 1'b0;
  logic corr_done;
  logic mf_done;
  logic bfact_done;
  logic subst_done;
  logic [4:0] pivot_scale;
  logic [4:0] scale_forced;
  logic       scale_force = 1'b0;

  // unit bundles
  ram_req_t [3:0] sm_chan;
  ram_req_t sm_res;
  ram_req_t sm_corr;
  ram_req_t sm_mf;
  ram_req_t bc_corr;
  ram_req_t bc_fact;
  ram_req_t bc_cov;
  ram_req_t bc_mf;
  ram_req_t bc_res;
  ram_req_t fill_res;

  logic fill_req;
  logic fill_first;
  logic fill_done;

  logic [LANES-1:0]    sm_op_valid, sm_op_clear, sm_op_comb, sm_op_spread, sm_op_conj_b;
  logic [3*LANES-1:0]  sm_op_entry;
  logic [5*LANES-1:0]  sm_op_shift;
  logic [32*LANES-1:0] sm_op_b, sm_op_code;
  logic [LANES-1:0]    sm_rd_valid, sm_rd_loading;
  logic [3*LANES-1:0]  sm_rd_entry;
  logic [6*LANES-1:0]  sm_rd_shift;

  logic [LANES-1:0]    bc_op_valid, bc_op_clear, bc_op_negate, bc_op_load, bc_op_diag, bc_op_scale;
  logic [LANES-1:0]    bc_op_recip, bc_op_conj_a, bc_op_conj_b;
  logic [3*LANES-1:0]  bc_op_entry;
  logic [5*LANES-1:0]  bc_op_shift;
  logic [32*LANES-1:0] bc_op_a, bc_op_b;
  logic [LANES-1:0]    bc_rd_valid;
  logic [3*LANES-1:0]  bc_rd_entry;
  logic [6*LANES-1:0]  bc_rd_shift;

  logic [64*LANES-1:0] res_acc;
  logic [32*LANES-1:0] res_word;
  logic [32*LANES-1:0] diag;

  logic        win_shift;
  logic [31:0] win_shift_word;
  logic        win_swap;
  logic [1:0]  win_load_valid;
  logic [9:0]  win_load_index;
  logic [63:0] win_load_word;
  logic [767:0] window;

  logic        rsqrt_req;
  logic [2:0]  rsqrt_lane;
  logic        recip_valid;
  logic [11:0] recip_r;
  logic [2:0]  recip_t;

  assign merged[M_RES] = sm_res | fill_res | bc_res;
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign merged[M_CHAN+b] = sm_chan[b];
  end
  assign merged[M_COV] = bc_cov;
  assign merged[M_CORR] = sm_corr | bc_corr;
  assign merged[M_FACT] = bc_fact;
  assign mf_merged = sm_mf | bc_mf;

  jd_sysmat_unit #(.LANES(LANES)) u_sysmat (
    .clk, .rst_n,
    .corr_go, .corr_done, .mf_go, .mf_done,
    .cfg_users, .cfg_codes, .pivot_scale,
    .fill_req, .fill_first, .fill_done,
    .chan_req(sm_chan), .chan_rdata(rdata[4:1]),
    .res_req(sm_res), .res_rdata(rdata[M_RES]),
    .corr_req(sm_corr), .mf_req(sm_mf),
    .op_valid(sm_op_valid), .op_clear(sm_op_clear), .op_comb(sm_op_comb), .op_spread(sm_op_spread),
    .op_conj_b(sm_op_conj_b), .op_entry(sm_op_entry), .op_shift(sm_op_shift), .op_b(sm_op_b),
    .op_code(sm_op_code), .rd_valid(sm_rd_valid), .rd_loading(sm_rd_loading), .rd_entry(sm_rd_entry),
    .rd_shift(sm_rd_shift), .res_word,
    .win_shift, .win_shift_word, .win_swap, .win_load_valid, .win_load_index, .win_load_word
  );

  jd_bchol_unit #(.LANES(LANES)) u_bchol (
    .clk, .rst_n,
    .bfact_go, .bfact_done, .subst_go, .subst_done,
    .cfg_users, .pivot_scale(scale_force ? scale_forced : pivot_scale),
    .corr_req(bc_corr), .corr_rdata(rdata[M_CORR]),
    .fact_req(bc_fact), .fact_rdata(rdata[M_FACT]),
    .cov_req(bc_cov), .cov_rdata(rdata[M_COV]),
    .mf_req(bc_mf), .mf_rdata,
    .res_req(bc_res), .res_rdata(rdata[M_RES]),
    .op_valid(bc_op_valid), .op_clear(bc_op_clear), .op_negate(bc_op_negate), .op_load(bc_op_load),
    .op_diag(bc_op_diag), .op_scale(bc_op_scale), .op_recip(bc_op_recip), .op_conj_a(bc_op_conj_a),
    .op_conj_b(bc_op_conj_b), .op_entry(bc_op_entry), .op_shift(bc_op_shift), .op_a(bc_op_a),
    .op_b(bc_op_b), .rd_valid(bc_rd_valid), .rd_entry(bc_rd_entry), .rd_shift(bc_rd_shift), .res_word,
    .rsqrt_req, .rsqrt_lane, .recip_valid, .recip_r, .recip_t
  );

  jd_lane_array #(.LANES(LANES)) u_lanes (
    .clk, .rst_n, .scan_en(1'b0),
    .op_valid(sm_op_valid | bc_op_valid),
    .op_clear(sm_op_clear | bc_op_clear),
    .op_negate(bc_op_negate),
    .op_load(bc_op_load),
    .op_diag(bc_op_diag),
    .op_comb(sm_op_comb),
    .op_spread(sm_op_spread),
    .op_scale(bc_op_scale),
    .op_recip(bc_op_recip),
    .op_conj_a(bc_op_conj_a),
    .op_conj_b(sm_op_conj_b | bc_op_conj_b),
    .op_entry(sm_op_entry | bc_op_entry),
    .op_shift(sm_op_shift | bc_op_shift),
    .op_a(bc_op_a),
    .op_b(sm_op_b | bc_op_b),
    .op_code(sm_op_code),
    .rd_valid(sm_rd_valid | bc_rd_valid),
    .rd_loading(sm_rd_loading),
    .rd_entry(sm_rd_entry | bc_rd_entry),
    .rd_shift(sm_rd_shift | bc_rd_shift),
    .loading(cfg_loading),
    .window,
    .recip_valid, .recip_r, .recip_t,
    .res_acc, .res_word, .diag
  );

  jd_window u_window (
    .clk, .rst_n, .scan_en(1'b0),
    .shift(win_shift), .shift_word(win_shift_word), .swap(win_swap),
    .load_valid(win_load_valid), .load_index(win_load_index), .load_word(win_load_word),
    .window
  );

  jd_rsqrt #(.LANES(LANES)) u_rsqrt (
    .clk, .rst_n, .scan_en(1'b0),
    .req_valid(rsqrt_req), .req_lane(rsqrt_lane), .lane_diag(diag),
    .recip_valid, .recip_r, .recip_t
  );

  // Ring fills stand in for the whitening unit: the model's whitened chips, written after a delay.
  logic [31:0] data_words [2*367*8];
  int          fill_half = -1;
  int          fill_chip;

  initial begin
    fill_res = '0;
    fill_done = 1'b0;
    forever begin
      @(posedge clk);
      if (fill_req) begin
        int chips;
        if (fill_first) begin
          fill_half++;
          fill_chip = 0;
          chips = 47;
        end else begin
          chips = 32;
        end
        repeat (20) @(posedge clk);
        for (int i = fill_chip; i < fill_chip + chips; i++) begin
          for (int a = 0; a < 8; a++) begin
            fill_res <= '{en: 1'b1, we: 1'b1, addr: 9'(8 * (i % 64) + a), wdata: data_words[(fill_half * 367 + i) * 8 + a]};
            @(posedge clk);
          end
        end
        fill_chip += chips;
        fill_res <= '0;
        fill_done <= 1'b1;
        @(posedge clk);
        fill_done <= 1'b0;
      end
    end
  end

  // Each unit must drive all zeros while the other owns the lanes and memories, and the
  // system-matrix unit while a ring fill runs.
  logic sysmat_busy = 1'b0;
  logic bchol_busy = 1'b0;
  logic filling = 1'b0;
  int   idle_errors = 0;

  always @(posedge clk) begin
    if (corr_go || mf_go) sysmat_busy <= 1'b1;
    if (corr_done || mf_done) sysmat_busy <= 1'b0;
    if (bfact_go || subst_go) bchol_busy <= 1'b1;
    if (bfact_done || subst_done) bchol_busy <= 1'b0;
    if (fill_req) filling <= 1'b1;
    if (fill_done) filling <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && (!sysmat_busy || filling)) begin
      if ((|sm_chan) || (|sm_res) || (|sm_corr) || (|sm_mf) || (|sm_op_valid) || (|sm_op_clear)
          || (|sm_op_comb) || (|sm_op_spread) || (|sm_op_conj_b) || (|sm_op_entry) || (|sm_op_shift)
          || (|sm_op_b) || (|sm_op_code) || (|sm_rd_valid) || (|sm_rd_loading) || (|sm_rd_entry)
          || (|sm_rd_shift) || win_shift || (|win_shift_word) || win_swap || (|win_load_valid)
          || (|win_load_index) || (|win_load_word)) begin
        if (idle_errors < 4) $display("MISMATCH system-matrix unit drives a bundle while idle at cycle %0d", cycle);
        idle_errors++;
      end
    end
    if (rst_n && !bchol_busy) begin
      if ((|bc_corr) || (|bc_fact) || (|bc_cov) || (|bc_mf) || (|bc_res) || (|bc_op_valid)
          || (|bc_op_clear) || (|bc_op_negate) || (|bc_op_load) || (|bc_op_diag) || (|bc_op_scale)
          || (|bc_op_recip) || (|bc_op_conj_a) || (|bc_op_conj_b) || (|bc_op_entry) || (|bc_op_shift)
          || (|bc_op_a) || (|bc_op_b) || (|bc_rd_valid) || (|bc_rd_entry) || (|bc_rd_shift)
          || rsqrt_req || (|rsqrt_lane)) begin
        if (idle_errors < 4) $display("MISMATCH block-Cholesky unit drives a bundle while idle at cycle %0d", cycle);
        idle_errors++;
      end
    end
  end

  // checks
  string folder;
  int    errors = 0;

  task automatic preload(input string phase, input string memory);
    string path;
    path = {folder, "/", phase, ".", memory, ".hex"};
    case (memory)
      "u_res":   $readmemh(path, u_res.u_macro.mem);
      "u_chan0": $readmemh(path, u_chan0.u_macro.mem);
      "u_chan1": $readmemh(path, u_chan1.u_macro.mem);
      "u_chan2": $readmemh(path, u_chan2.u_macro.mem);
      "u_chan3": $readmemh(path, u_chan3.u_macro.mem);
      "u_cov":   $readmemh(path, u_cov.u_macro.mem);
      "u_corr":  $readmemh(path, u_corr.u_macro.mem);
      "u_fact":  $readmemh(path, u_fact.u_macro.mem);
      "u_mf":    $readmemh(path, u_mf.u_macro.mem);
      default:   $fatal(1, "no memory %s", memory);
    endcase
  endtask

  function automatic logic [31:0] peek(input string memory, input int address);
    case (memory)
      "u_cov":  return u_cov.u_macro.mem[address];
      "u_corr": return u_corr.u_macro.mem[address];
      "u_fact": return u_fact.u_macro.mem[address];
      "u_mf":   return u_mf.u_macro.mem[address];
      default:  return 32'hDEAD_BEEF;
    endcase
  endfunction

  task automatic compare(input string phase, input string memory);
    logic [40:0] expected [512];
    int          mismatches = 0;
    int          count = 0;
    for (int i = 0; i < 512; i++) begin
      expected[i] = '1;
    end
    $readmemh({folder, "/", phase, ".", memory, ".list"}, expected);
    for (int i = 0; i < 512 && expected[i] != '1; i++) begin
      int          address;
      logic [31:0] seen;
      address = int'(expected[i][40:32]);
      seen = peek(memory, address);
      count++;
      if (seen !== expected[i][31:0]) begin
        if (mismatches < 8) begin
          $display("MISMATCH %s %s[%0d]: expected %08x, seen %08x", phase, memory, address, expected[i][31:0], seen);
        end
        mismatches++;
      end
    end
    $display("%s %s: %0d words compared, %0d mismatches", phase, memory, count, mismatches);
    if (count == 0) begin
      $display("MISMATCH %s %s: no expected words", phase, memory);
      mismatches++;
    end
    errors += mismatches;
  endtask

  task automatic pulse(ref logic go);
    @(negedge clk);
    go = 1'b1;
    @(negedge clk);
    go = 1'b0;
  endtask

  int   start_cycle;
  int   cycle = 0;

  always @(posedge clk) cycle++;

  task automatic run_correlation();
    preload("3_channel", "u_chan0");
    preload("3_channel", "u_chan1");
    preload("3_channel", "u_chan2");
    preload("3_channel", "u_chan3");
    start_cycle = cycle;
    pulse(corr_go);
    @(posedge corr_done);
    $display("FIGURE correlation_cycles %0d", cycle - start_cycle);
    repeat (4) @(posedge clk);
    compare("4_correlation", "u_corr");
    if (pivot_scale !== 5'(params[1])) begin
      $display("MISMATCH pivot scale: expected %0d, seen %0d", params[1], pivot_scale);
      errors++;
    end
  endtask

  task automatic run_block_factor();
    start_cycle = cycle;
    pulse(bfact_go);
    @(posedge bfact_done);
    $display("FIGURE block_factor_cycles %0d", cycle - start_cycle);
    repeat (4) @(posedge clk);
    compare("5_block_factor", "u_fact");
    compare("5_block_factor", "u_cov");
  endtask

  task automatic run_matched_filter();
    start_cycle = cycle;
    pulse(mf_go);
    @(posedge mf_done);
    $display("FIGURE matched_filter_cycles %0d", cycle - start_cycle);
    repeat (4) @(posedge clk);
    compare("6_matched_filter", "u_mf");
    compare("6_matched_filter", "u_corr");
  endtask

  task automatic run_substitution();
    start_cycle = cycle;
    pulse(subst_go);
    @(posedge subst_done);
    $display("FIGURE substitution_cycles %0d", cycle - start_cycle);
    repeat (4) @(posedge clk);
    compare("7_substitution", "u_mf");
    compare("7_substitution", "u_corr");
  endtask

  task automatic load_case(input string case_name);
    $readmemh({"tests/cases/", case_name, "/regs.hex"}, registers);
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/data.hex"}, data_words);
    scale_forced = 5'(params[1]);
    fill_half = -1;
  endtask

  task automatic run_slot();
    preload("2_covariance", "u_cov");
    run_correlation();
    run_block_factor();
    run_matched_filter();
    run_substitution();
  endtask

  initial begin
    string test;
    string case_name;
    string next_case;
    string next_folder;
    if (!$value$plusargs("test=%s", test)) test = "slot";
    if (!$value$plusargs("case=%s", case_name)) case_name = "k5";
    if (!$value$plusargs("images=%s", folder)) folder = {"build/back/images/", case_name};
    load_case(case_name);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    case (test)
      "correlation": begin
        run_correlation();
      end
      "block_factor": begin
        scale_force = 1'b1;
        preload("4_correlation", "u_corr");
        preload("2_covariance", "u_cov");
        run_block_factor();
      end
      "matched_filter": begin
        preload("3_channel", "u_chan0");
        preload("3_channel", "u_chan1");
        preload("3_channel", "u_chan2");
        preload("3_channel", "u_chan3");
        preload("4_correlation", "u_corr");
        run_matched_filter();
      end
      "substitution": begin
        scale_force = 1'b1;
        preload("5_block_factor", "u_fact");
        preload("5_block_factor", "u_cov");
        preload("6_matched_filter", "u_mf");
        preload("6_matched_filter", "u_corr");
        run_substitution();
      end
      default: begin
        run_slot();
      end
    endcase

    // A second slot on the memories as the first left them, so a slot with fewer users must
    // ignore every word of the users it does not have.
    if ($value$plusargs("next=%s", next_case) && $value$plusargs("next_images=%s", next_folder)) begin
      folder = next_folder;
      load_case(next_case);
      run_slot();
      case_name = {case_name, " then ", next_case};
    end

    errors += idle_errors;
    if (errors == 0) begin
      $display("PASS %s %s", test, case_name);
    end else begin
      $display("FAIL %s %s: %0d mismatches", test, case_name, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
