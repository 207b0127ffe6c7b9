// Sequencer test: phase order, go/done handshake, holds, stream windows and the slot cycle count
`timescale 1ns/1ps
module tb_seq;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.6665 clk = ~clk;

  int errors = 0;

  logic start = 1'b0;
  logic [6:0] done = '0;
  logic mf_drained = 1'b1;
  logic corr_drained = 1'b1;
  logic [6:0] go;
  logic solved;
  logic busy;
  logic hold;
  logic [3:0] phase;
  logic est_open;
  logic smp_open;
  logic [31:0] slot_cycles;

  jd_sequencer u_seq (
    .clk(clk), .rst_n(rst_n), .start(start),
    .resload_done(done[0]), .cov_done(done[1]), .chan_done(done[2]), .corr_done(done[3]),
    .bfact_done(done[4]), .mf_done(done[5]), .subst_done(done[6]),
    .mf_drained(mf_drained), .corr_drained(corr_drained),
    .resload_go(go[0]), .cov_go(go[1]), .chan_go(go[2]), .corr_go(go[3]),
    .bfact_go(go[4]), .mf_go(go[5]), .subst_go(go[6]),
    .solved(solved), .busy(busy), .hold(hold), .phase(phase),
    .est_open(est_open), .smp_open(smp_open), .slot_cycles(slot_cycles)
  );

  // unit models: each answers its go with a done after a random delay
  int order [$];
  int busy_cycles = 0;
  int solved_count = 0;
  int delay_base = 5;

  for (genvar u = 0; u < 7; u++) begin : g_unit
    always begin
      @(negedge clk);
      if (rst_n && go[u]) begin
        int wait_cycles;
        order.push_back(u);
        if (phase != 4'(u + 1)) begin
          $display("FAIL go %0d in phase %0d", u, phase);
          errors++;
        end
        wait_cycles = delay_base + ($urandom % 20);
        repeat (wait_cycles) @(negedge clk);
        @(posedge clk);
        #1;
        done[u] = 1'b1;
        @(posedge clk);
        #1;
        done[u] = 1'b0;
      end
    end
  end

  // monitors
  always begin
    @(negedge clk);
    if (rst_n) begin
      if (busy) busy_cycles++;
      if (solved) solved_count++;
      if ($countones(go) > 1) begin
        $display("FAIL two go pulses at once");
        errors++;
      end
      if (est_open !== ((phase == 4'd1 || phase == 4'd3) && busy)) begin
        $display("FAIL est_open %b in phase %0d", est_open, phase);
        errors++;
      end
      if (smp_open !== (phase == 4'd6 && !hold)) begin
        $display("FAIL smp_open %b in phase %0d hold %b", smp_open, phase, hold);
        errors++;
      end
      if (go[3] && !corr_drained) begin
        $display("FAIL correlation started before u_corr drained");
        errors++;
      end
      if (go[5] && !mf_drained) begin
        $display("FAIL matched filter started before u_mf drained");
        errors++;
      end
    end
  end

  task automatic run_slot;
    int solved_before;
    solved_before = solved_count;
    order = {};
    busy_cycles = 0;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    wait (solved_count == solved_before + 1);
    @(negedge clk);
    if (order.size() != 7) begin
      $display("FAIL %0d phases ran", order.size());
      errors++;
    end
    foreach (order[i]) begin
      if (order[i] != i) begin
        $display("FAIL phase order %p", order);
        errors++;
        break;
      end
    end
    if (slot_cycles != 32'(busy_cycles) || busy) begin
      $display("FAIL SLOT_CYCLES %0d for %0d busy cycles", slot_cycles, busy_cycles);
      errors++;
    end
  endtask

  initial begin
    #40;
    rst_n = 1'b1;
    #100;
    if (busy || phase != 4'd0 || est_open || smp_open || go != 0) begin
      $display("FAIL outputs after reset");
      errors++;
    end

    run_slot();
    run_slot();

    // hold before the correlation phase until u_corr drains
    corr_drained = 1'b0;
    mf_drained = 1'b0;
    fork
      run_slot();
      begin
        wait (phase == 4'd4 && hold);
        repeat (300) @(posedge clk);
        if (!(phase == 4'd4 && hold && busy)) begin
          $display("FAIL no hold before correlation");
          errors++;
        end
        mf_drained = 1'b1;
        repeat (10) @(posedge clk);
        if (!(phase == 4'd4 && hold)) begin
          $display("FAIL correlation started on u_mf alone");
          errors++;
        end
        corr_drained = 1'b1;
      end
    join

    // hold before the matched filter until u_mf drains
    mf_drained = 1'b0;
    fork
      run_slot();
      begin
        wait (phase == 4'd6 && hold);
        repeat (100) @(posedge clk);
        if (!(phase == 4'd6 && hold)) begin
          $display("FAIL no hold before the matched filter");
          errors++;
        end
        mf_drained = 1'b1;
      end
    join

    if (errors == 0) begin
      $display("PASS tb_seq");
    end else begin
      $display("FAIL tb_seq with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_seq watchdog");
    $finish;
  end

endmodule
