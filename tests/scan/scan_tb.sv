// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam int PCLK_CHAIN = 7;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] apb_prdata;
  logic [31:0] sym_data;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic smp_ready;
  logic est_ready;
  logic sym_valid;
  logic sym_last;

  // Shift mode: both scan controls high, resets released. The pins drive the
  // reset trees directly in scan mode, so a low reset would freeze the chains.
  joint_detector dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_first   (1'b0),
    .smp_data    ('0),
    .smp_ready   (smp_ready),
    .est_valid   (1'b0),
    .est_first   (1'b0),
    .est_data    ('0),
    .est_ready   (est_ready),
    .sym_valid   (sym_valid),
    .sym_last    (sym_last),
    .sym_data    (sym_data),
    .sym_ready   (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  // pclk runs a quarter period behind clk, so the two domains never share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // expected lengths
  int expected [CHAINS];
  int measured [CHAINS];
  int failures = 0;
  int flops = 0;
  int longest = 0;
  int finished = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("FAIL no +length%0d given", chain);
        $fatal(1, "SCAN FAIL");
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("FAIL no +flops given");
      $fatal(1, "SCAN FAIL");
    end
  end

  // One shift cycle of one chain: read scan_out before the edge, then drive the next bit.
  task automatic shift(input int chain, input logic value, output logic observed);
    if (chain == PCLK_CHAIN) begin
      @(negedge pclk);
    end else begin
      @(negedge clk);
    end
    observed = scan_out[chain];
    scan_in[chain] = value;
  endtask

  task automatic test_chain(input int chain);
    int limit;
    int length;
    int compared;
    int mismatches;
    int unknown;
    logic observed;
    logic sent [$];
    logic received [$];
    limit = longest + 16;

    // flush
    for (int i = 0; i < limit; i++) begin
      shift(chain, 1'b0, observed);
    end
    for (int i = 0; i < 4; i++) begin
      shift(chain, 1'b0, observed);
      if (observed !== 1'b0) begin
        unknown++;
      end
    end

    // length by a single one
    shift(chain, 1'b1, observed);
    length = -1;
    for (int i = 1; i <= limit; i++) begin
      shift(chain, 1'b0, observed);
      if (observed === 1'b1) begin
        length = i;
        break;
      end
    end
    measured[chain] = length;

    // contents: a random word twice the chain's length, compared at the chain's own length
    for (int i = 0; i < 2 * expected[chain] + 32; i++) begin
      sent.push_back(1'($urandom()));
    end
    for (int i = 0; i < sent.size() + expected[chain]; i++) begin
      shift(chain, i < sent.size() ? sent[i] : 1'b0, observed);
      received.push_back(observed);
    end
    compared = 0;
    mismatches = 0;
    for (int i = 0; i < sent.size(); i++) begin
      if (received[i + expected[chain]] !== sent[i]) begin
        mismatches++;
      end
      compared++;
    end

    $display("chain %0d on %0s: length %0d, expected %0d, %0d bits compared, %0d mismatches", chain,
             chain == PCLK_CHAIN ? "pclk" : "clk", length, expected[chain], compared, mismatches);
    if (unknown != 0) begin
      $display("FAIL chain %0d: scan_out not low after the flush", chain);
      failures++;
    end
    if (length < 0) begin
      $display("FAIL chain %0d: a one shifted in never reached scan_out within %0d cycles", chain, limit);
      failures++;
    end else if (length != expected[chain]) begin
      $display("FAIL chain %0d: length %0d, expected %0d", chain, length, expected[chain]);
      failures++;
    end
    if (mismatches != 0) begin
      $display("FAIL chain %0d: %0d of %0d bits differ at scan_out", chain, mismatches, compared);
      failures++;
    end
  endtask

  initial begin
    int total;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        begin
          test_chain(index);
          finished++;
        end
      join_none
    end
    wait (finished == CHAINS);

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += measured[chain] > 0 ? measured[chain] : 0;
    end
    $display("flops on chains: %0d measured, %0d in the netlist", total, flops);
    if (total != flops) begin
      $display("FAIL the chains hold %0d flops and the netlist %0d", total, flops);
      failures++;
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 200000);
    $display("FAIL watchdog");
    $fatal(1, "SCAN FAIL");
  end

endmodule
