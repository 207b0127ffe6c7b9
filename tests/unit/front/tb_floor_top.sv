// Whole block on a slot whose last antenna has no residual: symbols against the model and the FLOOR flag
`timescale 1ns/1ps
module tb_floor_top;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #6.6665 clk = ~clk;
  always #10 pclk = ~pclk;

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid;
  logic         smp_first;
  logic [191:0] smp_data;
  logic         smp_ready;
  logic         est_valid;
  logic         est_first;
  logic [63:0]  est_data;
  logic         est_ready;
  logic         sym_valid;
  logic         sym_last;
  logic [31:0]  sym_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [7:0]   scan_out;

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
    .sym_ready   (1'b1),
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
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // case files
  logic [64:0]  est_beats [1280];
  logic [192:0] smp_beats [704];
  logic [31:0]  registers [18];
  logic [32:0]  expected [352];
  int           est_count;
  int           word_count;
  int           est_index = 0;
  int           smp_index = 0;
  int           word_index = 0;
  int           errors = 0;

  // streams
  assign est_valid = est_index < est_count;
  assign est_first = est_beats[est_valid ? est_index : 0][64];
  assign est_data = est_beats[est_valid ? est_index : 0][63:0];
  assign smp_valid = smp_index < 704;
  assign smp_first = smp_beats[smp_valid ? smp_index : 0][192];
  assign smp_data = smp_beats[smp_valid ? smp_index : 0][191:0];

  always @(posedge clk) begin
    if (est_valid && est_ready) begin
      est_index <= est_index + 1;
    end
    if (smp_valid && smp_ready) begin
      smp_index <= smp_index + 1;
    end
    if (sym_valid) begin
      if (word_index >= word_count || {sym_last, sym_data} !== expected[word_index]) begin
        if (errors < 10) begin
          $display("output word %0d: %b %h, expected %h", word_index, sym_last, sym_data,
                   word_index < word_count ? expected[word_index] : 33'h0);
        end
        errors++;
      end
      word_index <= word_index + 1;
    end
  end

  // APB
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (!apb_pready && waits < 100) begin
      @(posedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    if (!apb_pready || apb_pslverr) begin
      $display("APB %s at %h: ready %b, error %b", write ? "write" : "read", address, apb_pready, apb_pslverr);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    string folder;
    logic  floor;
    logic [31:0] data;
    int    cycles;
    if (!$value$plusargs("case=%s", folder) || !$value$plusargs("floor=%d", floor)) begin
      $fatal(1, "no +case or +floor");
    end
    $readmemh({folder, "/est.hex"}, est_beats);
    $readmemh({folder, "/smp.hex"}, smp_beats);
    $readmemh({folder, "/regs.hex"}, registers);
    $readmemh({folder, "/out.hex"}, expected);
    est_count = 256 + 64 * int'(registers[0]);
    word_count = 22 * int'(registers[0]);

    repeat (10) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (10) @(posedge pclk);

    // settings, then START
    apb(1'b1, 12'h00C, registers[0], data);
    apb(1'b1, 12'h010, registers[1], data);
    for (int k = 0; k < 16; k++) begin
      apb(1'b1, 12'h100 + 12'(4 * k), registers[2 + k], data);
    end
    apb(1'b1, 12'h004, 32'd1, data);

    // every output word, then the flag
    cycles = 0;
    while (word_index < word_count && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (word_index < word_count) begin
      $display("%0d of %0d output words after %0d cycles", word_index, word_count, cycles);
      errors++;
    end
    apb(1'b0, 12'h014, 32'd0, data);
    if (data[0] !== 1'b1 || data[3] !== floor) begin
      $display("IRQ_STATUS %h: SOLVED %b, FLOOR %b, expected FLOOR %b", data, data[0], data[3], floor);
      errors++;
    end
    apb(1'b1, 12'h014, 32'h8, data);
    apb(1'b0, 12'h014, 32'd0, data);
    if (data[3] !== 1'b0 || data[0] !== 1'b1) begin
      $display("IRQ_STATUS %h after writing one to FLOOR alone", data);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS floor top: %0d words, FLOOR read %b and then cleared", word_count, floor);
    end else begin
      $display("FAIL floor top: %0d errors", errors);
    end
    $finish;
  end

endmodule
