// Stream interface test: order, no loss or duplicate, framing and output gaps
`timescale 1ns/1ps
module tb_streams;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.6665 clk = ~clk;

  int errors = 0;

  // input side
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        open = 1'b0;
  logic        arm = 1'b0;
  logic [10:0] total = '0;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_take = 1'b0;
  logic        discard_event;
  logic        framing_event;

  jd_stream_in #(.WIDTH(64)) u_in (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_first(in_first), .in_data(in_data), .in_ready(in_ready),
    .open(open), .arm(arm), .total(total),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_take(beat_take),
    .discard_event(discard_event), .framing_event(framing_event)
  );

  // output side
  logic        word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic        word_last = 1'b0;
  logic        word_slot_end = 1'b0;
  logic        word_pop;
  logic        sym_valid;
  logic        sym_last;
  logic [31:0] sym_data;
  logic        sym_ready = 1'b0;
  logic        out_busy;
  logic        drained_event;

  jd_stream_out u_out (
    .clk(clk), .rst_n(rst_n),
    .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
    .word_slot_end(word_slot_end), .word_pop(word_pop),
    .sym_valid(sym_valid), .sym_last(sym_last), .sym_data(sym_data), .sym_ready(sym_ready),
    .busy(out_busy), .drained_event(drained_event)
  );

  // upstream source: beats numbered from 0, flag on the beats listed as first
  int sent = 0;
  int source_total = 0;
  int first_at [$];
  int ready_while_closed = 0;
  int valid_percent = 70;

  function automatic bit is_first(int index);
    foreach (first_at[i]) begin
      if (first_at[i] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every process samples at the falling edge and drives just after the rising
  // edge, so no sample races the flops of the design.
  always begin
    @(negedge clk);
    if (in_valid && in_ready) begin
      sent++;
    end
    if (in_ready && !open && u_in.count == 0 && $time > 100) begin
      ready_while_closed++;
    end
    @(posedge clk);
    #1;
    if (sent < source_total && ($urandom % 100) < valid_percent) begin
      in_valid <= 1'b1;
      in_first <= is_first(sent);
      in_data <= 64'hA5A5_0000_0000_0000 | 64'(sent);
    end else if (!(in_valid && !in_ready)) begin
      in_valid <= 1'b0;
    end
  end

  // consumer
  int taken [$];
  int take_percent = 50;
  always begin
    @(negedge clk);
    if (beat_take && beat_valid) begin
      taken.push_back(int'(beat_data[31:0]));
    end
    @(posedge clk);
    #1;
    beat_take <= beat_valid && (($urandom % 100) < take_percent);
  end

  int discards = 0;
  int framings = 0;
  always @(negedge clk) begin
    if (rst_n && $time > 100) begin
      if (discard_event) discards++;
      if (framing_event) framings++;
    end
  end

  // output producer with credits
  int credits = 4;
  int produced = 0;
  int produce_total = 0;
  int received [$];
  logic last_seen [$];
  int drains = 0;
  int ready_percent = 50;
  logic [31:0] shown_data;
  logic shown = 1'b0;
  int back_to_back = 0;

  always begin
    @(negedge clk);
    if (rst_n && $time > 100) begin
      if (word_pop) credits++;
      if (word_valid) credits--;
      if (sym_valid && sym_ready) begin
        received.push_back(int'(sym_data));
        last_seen.push_back(sym_last);
      end
      if (sym_valid && shown) back_to_back++;
      if (drained_event) drains++;
      shown = sym_valid;
    end
    @(posedge clk);
    #1;
    word_valid <= 1'b0;
    if (produced < produce_total && credits > 0 && ($urandom % 100) < 60) begin
      word_valid <= 1'b1;
      word_data <= 32'h5A00_0000 | 32'(produced);
      word_last <= (produced % 7) == 6;
      word_slot_end <= produced == produce_total - 1;
      produced++;
    end
    sym_ready <= ($urandom % 100) < ready_percent;
  end

  task automatic check_input(input int total, input int expect_first, input int expect_framing, input int expect_discards);
    int expected;
    expected = expect_first;
    if (taken.size() != total - expect_first) begin
      $display("FAIL took %0d beats, expected %0d", taken.size(), total - expect_first);
      errors++;
    end
    foreach (taken[i]) begin
      if (taken[i] != expected) begin
        $display("FAIL beat %0d is %0d, expected %0d", i, taken[i], expected);
        errors++;
        break;
      end
      expected++;
    end
    if (framings != expect_framing || discards != expect_discards) begin
      $display("FAIL framing %0d discards %0d, expected %0d and %0d", framings, discards, expect_framing, expect_discards);
      errors++;
    end
  endtask

  initial begin
    #40;
    rst_n = 1'b1;
    #100;

    // readies stay low while closed
    source_total = 50;
    first_at = '{3, 30};
    repeat (20) @(posedge clk);
    if (sent != 0) begin
      $display("FAIL beats accepted before the stream opened");
      errors++;
    end

    // three unflagged beats are dropped, the flag at 30 is a framing error
    total <= 11'd47;
    @(posedge clk);
    arm <= 1'b1;
    @(posedge clk);
    arm <= 1'b0;
    open <= 1'b1;
    wait (taken.size() == 47);
    repeat (10) @(posedge clk);
    check_input(50, 3, 1, 3);

    // full rate source and consumer
    taken = {};
    framings = 0;
    discards = 0;
    sent = 0;
    source_total = 400;
    first_at = '{0};
    valid_percent = 100;
    take_percent = 100;
    total <= 11'd400;
    @(posedge clk);
    arm <= 1'b1;
    @(posedge clk);
    arm <= 1'b0;
    wait (taken.size() == 400);
    repeat (10) @(posedge clk);
    check_input(400, 0, 0, 0);
    $display("input stream: 400 beats in a full-rate run");

    // a stall that closes the stream keeps every beat, and the 20 beats past the
    // slot's total stay at the source
    taken = {};
    sent = 0;
    source_total = 300;
    first_at = '{0};
    valid_percent = 80;
    take_percent = 30;
    total <= 11'd280;
    @(posedge clk);
    arm <= 1'b1;
    @(posedge clk);
    arm <= 1'b0;
    repeat (100) @(posedge clk);
    open <= 1'b0;
    take_percent = 0;
    repeat (50) @(posedge clk);
    take_percent = 40;
    open <= 1'b1;
    wait (taken.size() == 280);
    repeat (100) @(posedge clk);
    check_input(280, 0, 0, 0);
    if (sent != 280) begin
      $display("FAIL %0d beats accepted for a slot of 280", sent);
      errors++;
    end
    open <= 1'b0;
    if (ready_while_closed != 0) begin
      $display("FAIL ready high while closed");
      errors++;
    end

    // output: order, last flags, no back-to-back valid, drained event
    produce_total = 500;
    wait (received.size() == 500);
    repeat (20) @(posedge clk);
    foreach (received[i]) begin
      if (received[i] != (32'h5A00_0000 | i) || last_seen[i] != ((i % 7) == 6)) begin
        $display("FAIL output word %0d is %h last %b", i, received[i], last_seen[i]);
        errors++;
        break;
      end
    end
    if (received.size() != 500 || back_to_back != 0 || drains != 1 || out_busy) begin
      $display("FAIL output words %0d back-to-back %0d drains %0d busy %b", received.size(), back_to_back, drains, out_busy);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_streams");
    end else begin
      $display("FAIL tb_streams with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_streams watchdog");
    $finish;
  end

endmodule
