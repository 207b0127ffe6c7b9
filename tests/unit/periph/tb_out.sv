// Output engine test: solution order, Q10 rounding, packing, half ends and a second slot during a stall
`timescale 1ns/1ps
module tb_out;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.6665 clk = ~clk;

  int errors = 0;

  logic        go = 1'b0;
  logic [4:0]  cfg_users = 5'd16;
  logic        mf_en;
  logic [8:0]  mf_addr;
  logic [31:0] mf_rdata;
  logic        corr_en;
  logic [8:0]  corr_addr;
  logic [31:0] corr_rdata;
  logic        sym_en;
  logic        sym_we;
  logic [7:0]  sym_addr;
  logic [31:0] sym_wdata;
  logic [31:0] sym_rdata;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_slot_end;
  logic        word_pop;
  logic        port_busy;
  logic        mf_drained;
  logic        corr_drained;
  logic        drain;
  logic        sym_valid;
  logic        sym_last;
  logic [31:0] sym_data;
  logic        sym_ready = 1'b0;
  logic        drained_event;

  jd_sram512 u_mf (.clk(clk), .rst_n(rst_n), .en(mf_en), .we(1'b0), .addr(mf_addr), .wdata(32'd0), .rdata(mf_rdata));
  jd_sram512 u_corr (.clk(clk), .rst_n(rst_n), .en(corr_en), .we(1'b0), .addr(corr_addr), .wdata(32'd0), .rdata(corr_rdata));
  jd_sram256 u_sym (.clk(clk), .rst_n(rst_n), .en(sym_en), .we(sym_we), .addr(sym_addr), .wdata(sym_wdata), .rdata(sym_rdata));

  jd_out_engine u_out (
    .clk(clk), .rst_n(rst_n), .go(go), .cfg_users(cfg_users),
    .mf_en(mf_en), .mf_addr(mf_addr), .mf_rdata(mf_rdata),
    .corr_en(corr_en), .corr_addr(corr_addr), .corr_rdata(corr_rdata),
    .sym_en(sym_en), .sym_we(sym_we), .sym_addr(sym_addr), .sym_wdata(sym_wdata), .sym_rdata(sym_rdata),
    .word_valid(word_valid), .word_data(word_data), .word_last(word_last), .word_slot_end(word_slot_end),
    .word_pop(word_pop), .port_busy(port_busy),
    .mf_drained(mf_drained), .corr_drained(corr_drained), .drain(drain)
  );

  jd_stream_out u_sym_if (
    .clk(clk), .rst_n(rst_n),
    .word_valid(word_valid), .word_data(word_data), .word_last(word_last), .word_slot_end(word_slot_end),
    .word_pop(word_pop),
    .sym_valid(sym_valid), .sym_last(sym_last), .sym_data(sym_data), .sym_ready(sym_ready),
    .busy(port_busy), .drained_event(drained_event)
  );

  // reference
  function automatic logic [7:0] q10(input logic signed [15:0] part);
    int value;
    value = (int'(part) + 64) >>> 7;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic logic [15:0] soft_pair(input logic [31:0] word);
    return {q10(word[31:16]), q10(word[15:0])};
  endfunction

  logic [32:0] expected [$];

  task automatic fill_and_expect(input int users, input int seed);
    int state;
    logic [31:0] word;
    state = seed;
    for (int a = 0; a < 512; a++) begin
      for (int half = 0; half < 2; half++) begin
        state = state * 1103515245 + 12345;
        word = 32'(state);
        // a few words at the limits of the rounding and saturation
        if (a % 37 == 0) word = {16'sd16319, -16'sd16448};
        if (a % 41 == 0) word = {16'sd16320, -16'sd16449};
        if (a % 43 == 0) word = {16'sd63, -16'sd65};
        if (half == 0) u_mf.u_macro.mem[a] = word;
        else u_corr.u_macro.mem[a] = word;
      end
    end
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < users; k++) begin
        for (int m = 0; m < 11; m++) begin
          logic [31:0] first;
          logic [31:0] second;
          first = (half == 0) ? u_mf.u_macro.mem[16 * (2 * m) + k] : u_corr.u_macro.mem[16 * (2 * m) + k];
          second = (half == 0) ? u_mf.u_macro.mem[16 * (2 * m + 1) + k] : u_corr.u_macro.mem[16 * (2 * m + 1) + k];
          expected.push_back({(k == users - 1) && (m == 10), soft_pair(second), soft_pair(first)});
        end
      end
    end
  endtask

  // sink
  int ready_percent = 30;
  int received = 0;
  int drains = 0;
  always begin
    @(negedge clk);
    if (rst_n && sym_valid && sym_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL unexpected word %h", sym_data);
        errors++;
      end else begin
        logic [32:0] want;
        want = expected.pop_front();
        if ({sym_last, sym_data} !== want) begin
          if (errors < 10) $display("FAIL word %0d is %b %h, expected %b %h", received, sym_last, sym_data, want[32], want[31:0]);
          errors++;
        end
      end
      received++;
    end
    if (rst_n && drained_event) drains++;
    @(posedge clk);
    #1;
    sym_ready = ($urandom % 100) < ready_percent;
  end

  task automatic pulse_go(input int users);
    @(posedge clk);
    #1;
    cfg_users = 5'(users);
    go = 1'b1;
    @(posedge clk);
    #1;
    go = 1'b0;
    cfg_users = 5'd31;
  endtask

  initial begin
    #40;
    rst_n = 1'b1;
    #100;
    if (!mf_drained || !corr_drained || drain) begin
      $display("FAIL drain flags after reset");
      errors++;
    end

    // slot with 16 users and a slow decoder
    fill_and_expect(16, 1);
    pulse_go(16);
    @(posedge clk);
    #1;
    if (mf_drained || corr_drained || !drain) begin
      $display("FAIL drain flags after go");
      errors++;
    end
    wait (mf_drained);
    if (corr_drained) begin
      $display("FAIL u_corr drained together with u_mf");
      errors++;
    end
    wait (corr_drained);

    // next slot with 3 users while the queue still holds the first
    ready_percent = 2;
    fill_and_expect(3, 2);
    pulse_go(3);
    repeat (200) @(posedge clk);
    if (corr_drained) begin
      $display("FAIL second slot started before the first left the queue");
      errors++;
    end
    ready_percent = 60;
    wait (expected.size() == 0);
    repeat (50) @(posedge clk);
    if (received != 352 + 66 || drains != 2 || drain || !corr_drained) begin
      $display("FAIL received %0d drains %0d drain %b", received, drains, drain);
      errors++;
    end

    // one user at full rate
    ready_percent = 100;
    fill_and_expect(1, 3);
    pulse_go(1);
    wait (expected.size() == 0);
    repeat (50) @(posedge clk);
    if (drains != 3 || drain) begin
      $display("FAIL single-user slot");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_out");
    end else begin
      $display("FAIL tb_out with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_out watchdog");
    $finish;
  end

endmodule
