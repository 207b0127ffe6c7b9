// Four-state reset check of the top-level controls
`timescale 1ns/1ps
module xprop_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real PCLK_PERIOD = 20.0;

  // minimum reset lengths
  localparam real CORE_RESET = 60.0;
  localparam real APB_RESET = 20.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'bx;
  logic [191:0] smp_data = 'x;
  logic         smp_ready;
  logic         est_valid = 1'b0;
  logic         est_first = 1'bx;
  logic [63:0]  est_data = 'x;
  logic         est_ready;
  logic         sym_valid;
  logic         sym_last;
  logic [31:0]  sym_data;
  logic         sym_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  // Data and sidebands that their valid or select leaves unused are driven
  // unknown, so an X that leaks from a data path into a control shows up.
  joint_detector dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .est_valid   (est_valid),
    .est_first   (est_first),
    .est_data    (est_data),
    .est_ready   (est_ready),
    .sym_valid   (sym_valid),
    .sym_last    (sym_last),
    .sym_data    (sym_data),
    .sym_ready   (sym_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  // The first edges are offset so that neither reset release meets a clock edge.
  initial begin
    #5.0;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #3.0;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // resets, both asserted from time zero
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;

  initial begin
    #(APB_RESET);
    presetn = 1'b1;
    apb_checked = 1'b1;
  end

  initial begin
    #(CORE_RESET);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  // unknown signals
  int unknown = 0;
  int checks = 0;
  string reported [string];

  function automatic void note(input logic known, input string name);
    checks++;
    if (!known) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = name;
        $display("FAIL %s unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

`define PROBE(signal, name) note(!$isunknown(signal), name);

  always @(negedge clk) begin
    if (core_checked) begin
      `PROBE(smp_ready, "smp_ready")
      `PROBE(est_ready, "est_ready")
      `PROBE(sym_valid, "sym_valid")
      `PROBE(sym_last, "sym_last")
      if (sym_valid === 1'b1) begin
        `PROBE(sym_data, "sym_data while sym_valid")
      end
      if (apb_checked) begin
`include "probes.svh"
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      `PROBE(apb_pready, "apb_pready")
      `PROBE(apb_pslverr, "apb_pslverr")
      `PROBE(irq, "irq")
      if (apb_psel && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0) begin
        `PROBE(apb_prdata, "apb_prdata in a read's last cycle")
      end
    end
  end

  // APB transfers
  int transfers = 0;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1) begin
      $display("FAIL no apb_pready within 100 cycles at address %03h", address);
      unknown++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    transfers++;
  endtask

  initial begin
    wait (core_checked && apb_checked);
    repeat (20) @(posedge clk);

    // a transfer in the core's first cycles out of reset, then ordinary ones
    apb(1'b0, 12'h000, 32'd0);
    repeat (10) @(posedge pclk);
    apb(1'b0, 12'h000, 32'd0);
    apb(1'b0, 12'h008, 32'd0);
    apb(1'b1, 12'h018, 32'h0000_001F);
    apb(1'b0, 12'h014, 32'd0);
    apb(1'b0, 12'h0FC, 32'd0);
    apb(1'b1, 12'h00C, 32'd4);
    apb(1'b0, 12'h00C, 32'd0);
    repeat (200) @(posedge clk);

    $display("%0d checks, %0d unknown, %0d transfers", checks, unknown, transfers);
    if (unknown != 0 || checks == 0) begin
      $fatal(1, "XPROP FAIL");
    end
    $display("XPROP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $fatal(1, "XPROP FAIL watchdog");
  end

endmodule
