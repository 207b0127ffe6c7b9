// Stream interface test: order, no loss or duplicate, cut streams, the stream record and the output handshake
`timescale 1ns/1ps
module tb_streams;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_record_n = 1'b0;
  always #6.6665 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle++;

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
    .clk(clk), .rst_n(rst_n), .rst_record_n(rst_record_n),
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

  // Every process samples at the falling edge and drives 1 ns after the rising
  // edge, resets included, so no sample races the flops of the design.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  function automatic logic [63:0] beat(input int stream, input int index);
    return 64'hA5A5_0000_0000_0000 | (64'(stream) << 32) | 64'(index);
  endfunction

  // upstream source: a queue of beats, each held until accepted
  logic [64:0] source [$];
  int accepted = 0;
  int held_valid_lost = 0;
  int valid_percent = 70;

  task automatic push_stream(input int stream, input int length, input int first_index = 0,
                             input int extra_first = -1);
    for (int i = 0; i < length; i++) begin
      source.push_back({i == first_index || i == extra_first, beat(stream, i)});
    end
  endtask

  always begin
    bit moved;
    @(negedge clk);
    moved = in_valid && in_ready;
    if (moved) begin
      accepted++;
      void'(source.pop_front());
    end
    step();
    if (in_valid && !moved) begin
      // hold
    end else if (source.size() > 0 && ($urandom % 100) < valid_percent) begin
      in_valid <= 1'b1;
      in_first <= source[0][64];
      in_data <= source[0][63:0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // ready stays low while closed
  logic open_before = 1'b0;
  int ready_while_closed = 0;
  always @(negedge clk) begin
    if (rst_n && in_ready && !open && !open_before) ready_while_closed++;
    open_before = open;
  end

  // consumer, which takes the slot's beats and no more
  logic [63:0] taken [$];
  int take_left = 0;
  int take_percent = 50;
  always begin
    @(negedge clk);
    if (beat_take && beat_valid) begin
      taken.push_back(beat_data);
      take_left--;
    end
    step();
    beat_take <= beat_valid && take_left > 0 && (($urandom % 100) < take_percent);
  end

  int discards = 0;
  int framings = 0;
  always @(negedge clk) begin
    if (rst_n) begin
      if (discard_event) discards++;
      if (framing_event) framings++;
    end
  end

  // output producer with credits, as the output engine
  int credits = 4;
  int produced = 0;
  int produce_total = 0;
  int produce_percent = 60;
  int ready_percent = 50;
  bit ready_registered = 1'b0;
  int received [$];
  logic last_seen [$];
  int drains = 0;
  int end_moved_at = -1;
  int drained_at = -1;
  int first_moved_at = -1;
  int last_moved_at = -1;
  int credit_errors = 0;
  int hold_errors = 0;
  int valid_in_reset = 0;
  logic        waiting = 1'b0;
  logic [31:0] waiting_data;
  logic        waiting_last;

  always begin
    @(negedge clk);
    if (!rst_n) begin
      credits = 4;
      waiting = 1'b0;
      if (sym_valid) valid_in_reset++;
    end else begin
      if (word_pop) credits++;
      if (word_valid) credits--;
      if (credits < 0 || credits > 4) credit_errors++;

      // valid, data and last hold until taken
      if (waiting && !(sym_valid && sym_data == waiting_data && sym_last == waiting_last)) hold_errors++;
      waiting = sym_valid && !sym_ready;
      waiting_data = sym_data;
      waiting_last = sym_last;

      if (sym_valid && sym_ready) begin
        received.push_back(int'(sym_data));
        last_seen.push_back(sym_last);
        if (first_moved_at < 0) first_moved_at = cycle;
        last_moved_at = cycle;
        if (received.size() == produce_total) end_moved_at = cycle;
      end
      if (drained_event) begin
        drains++;
        drained_at = cycle;
      end
    end
    step();
    word_valid <= 1'b0;
    if (produced < produce_total && credits > 0 && ($urandom % 100) < produce_percent) begin
      word_valid <= 1'b1;
      word_data <= 32'h5A00_0000 | 32'(produced);
      word_last <= (produced % 7) == 6;
      word_slot_end <= produced == produce_total - 1;
      produced++;
    end
    if (ready_registered) begin
      sym_ready <= sym_valid;
    end else begin
      sym_ready <= ($urandom % 100) < ready_percent;
    end
  end

  // checks
  task automatic fail(input string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  task automatic start_slot(input int beats);
    total = 11'(beats);
    step();
    arm = 1'b1;
    step();
    arm = 1'b0;
    take_left = beats;
  endtask

  task automatic wait_taken(input int count, input int limit, input string name);
    for (int i = 0; i < limit && taken.size() < count; i++) step();
    if (taken.size() < count) fail($sformatf("%s: %0d beats taken in %0d cycles, expected %0d", name, taken.size(), limit, count));
  endtask

  task automatic core_reset();
    step();
    rst_n = 1'b0;
    step(5);
    rst_n = 1'b1;
    step(2);
  endtask

  task automatic record_reset();
    step();
    rst_record_n = 1'b0;
    step(3);
    rst_record_n = 1'b1;
    step(2);
  endtask

  // expected: count beats of the stream from start, then zero beats
  task automatic check_taken(input string name, input int stream, input int start, input int count,
                             input int zeros, input int expect_framing, input int expect_discards);
    logic [63:0] expected;
    if (taken.size() != count + zeros) fail($sformatf("%s: took %0d beats, expected %0d", name, taken.size(), count + zeros));
    foreach (taken[i]) begin
      expected = i < count ? beat(stream, start + i) : 64'd0;
      if (taken[i] != expected) begin
        fail($sformatf("%s: beat %0d is %h, expected %h", name, i, taken[i], expected));
        break;
      end
    end
    if (framings != expect_framing || discards != expect_discards) begin
      fail($sformatf("%s: framing %0d discards %0d, expected %0d and %0d", name, framings, discards, expect_framing, expect_discards));
    end
  endtask

  // one slot from a clean count: arm, take its beats and check them
  task automatic run_slot(input string name, input int beats, input int stream, input int start,
                          input int count, input int zeros, input int expect_framing,
                          input int expect_discards);
    clear_counts();
    start_slot(beats);
    wait_taken(beats, 3000, name);
    step(10);
    check_taken(name, stream, start, count, zeros, expect_framing, expect_discards);
  endtask

  task automatic clear_counts();
    taken = {};
    take_left = 0;
    framings = 0;
    discards = 0;
    accepted = 0;
  endtask

  task automatic check_output(input string name, input int words);
    foreach (received[i]) begin
      if (received[i] != (32'h5A00_0000 | i) || last_seen[i] != ((i % 7) == 6)) begin
        fail($sformatf("%s: output word %0d is %h last %b", name, i, received[i], last_seen[i]));
        break;
      end
    end
    if (received.size() != words || drains != 1 || out_busy || credits != 4) begin
      fail($sformatf("%s: output words %0d drains %0d busy %b credits %0d", name, received.size(), drains, out_busy, credits));
    end
    if (drained_at < end_moved_at || drained_at > end_moved_at + 2) begin
      fail($sformatf("%s: drained in cycle %0d, last word moved in cycle %0d", name, drained_at, end_moved_at));
    end
  endtask

  task automatic new_output(input int words);
    received = {};
    last_seen = {};
    drains = 0;
    end_moved_at = -1;
    drained_at = -1;
    first_moved_at = -1;
    produced = 0;
    produce_total = words;
  endtask

  task automatic run_output(input int words, input int limit);
    new_output(words);
    for (int i = 0; i < limit && !(received.size() == words && drains > 0); i++) step();
    step(20);
  endtask

  initial begin
    int held;
    int wait_cycles;
    int split;

    #40;
    rst_n = 1'b1;
    rst_record_n = 1'b1;
    #100;
    step();

    // readies stay low until the first arm
    push_stream(0, 3, 3);
    push_stream(1, 27);
    push_stream(2, 20);
    step(20);
    if (accepted != 0) fail("beats accepted before the stream opened");

    // three unflagged beats are dropped, and the flag of stream 2 cuts stream 1 after 27 of 47 beats
    clear_counts();
    start_slot(47);
    open = 1'b1;
    wait_taken(47, 2000, "cut stream");
    step(10);
    check_taken("cut stream", 1, 0, 27, 20, 1, 3);

    // the flagged beat and at most one more are held, ready low until the next arm
    step(100);
    held = accepted - 30;
    if (held < 1 || held > 2) fail($sformatf("cut stream: %0d beats of the next stream accepted before its arm", held));
    for (int i = 0; i < 50; i++) begin
      if (in_ready) begin
        fail("cut stream: ready high after the held beats");
        break;
      end
      step();
    end

    // the next arm takes the held beat first
    clear_counts();
    start_slot(20);
    wait_taken(20, 1000, "after cut");
    step(10);
    check_taken("after cut", 2, 0, 20, 0, 0, 0);

    // full rate source and consumer
    clear_counts();
    valid_percent = 100;
    take_percent = 100;
    push_stream(3, 400);
    start_slot(400);
    wait_taken(400, 1000, "full rate");
    step(10);
    check_taken("full rate", 3, 0, 400, 0, 0, 0);
    $display("input stream: 400 beats in a full-rate run");

    // A stall that closes the stream keeps every beat, and the next stream
    // stays at the source although its flag follows at once.
    clear_counts();
    valid_percent = 80;
    take_percent = 30;
    push_stream(4, 280);
    push_stream(5, 20);
    start_slot(280);
    step(100);
    open = 1'b0;
    take_percent = 0;
    step(50);
    take_percent = 40;
    open = 1'b1;
    wait_taken(280, 3000, "stall");
    step(100);
    check_taken("stall", 4, 0, 280, 0, 0, 0);
    if (accepted != 280) fail($sformatf("stall: %0d beats accepted for a slot of 280", accepted));
    clear_counts();
    start_slot(20);
    wait_taken(20, 1000, "after stall");
    step(10);
    check_taken("after stall", 5, 0, 20, 0, 0, 0);
    open = 1'b0;
    step(5);
    if (ready_while_closed != 0) fail("ready high while closed");

    // stream record: a core reset before the slot's first beat, then the
    // next arm drops the whole abandoned stream
    clear_counts();
    take_percent = 60;
    open = 1'b1;
    start_slot(30);
    step(1 + $urandom % 30);
    core_reset();
    push_stream(6, 30);
    push_stream(7, 30);
    step(20);
    if (accepted != 0) fail("record: beats accepted after a core reset before the arm");
    clear_counts();
    start_slot(30);
    wait_taken(30, 1000, "record");
    step(10);
    check_taken("record", 7, 0, 30, 0, 0, 30);

    // two abandoned slots, the second with its stream at the pins while closed
    clear_counts();
    open = 1'b1;
    start_slot(30);
    step(1 + $urandom % 20);
    core_reset();
    open = 1'b0;
    push_stream(8, 25);
    push_stream(9, 35);
    push_stream(10, 30);
    start_slot(30);
    step(1 + $urandom % 20);
    core_reset();
    open = 1'b1;
    start_slot(30);
    wait_taken(30, 1000, "record of two");
    step(10);
    check_taken("record of two", 10, 0, 30, 0, 0, 60);

    // the record cleared by its own reset, so the next arm takes the next stream
    clear_counts();
    start_slot(30);
    step(1 + $urandom % 30);
    core_reset();
    record_reset();
    push_stream(11, 30);
    clear_counts();
    start_slot(30);
    wait_taken(30, 1000, "record cleared");
    step(10);
    check_taken("record cleared", 11, 0, 30, 0, 0, 0);

    // the record holds three abandoned slots
    clear_counts();
    for (int i = 0; i < 3; i++) begin
      start_slot(30);
      step(1 + $urandom % 10);
      core_reset();
    end
    push_stream(16, 20);
    push_stream(17, 25);
    push_stream(18, 15);
    push_stream(19, 30);
    start_slot(30);
    wait_taken(30, 1000, "record of three");
    step(10);
    check_taken("record of three", 19, 0, 30, 0, 0, 60);

    // and a fourth abandoned slot makes the next arm a framing error
    clear_counts();
    for (int i = 0; i < 4; i++) begin
      start_slot(30);
      step(1 + $urandom % 10);
      core_reset();
    end
    if (framings != 0) fail($sformatf("record full: %0d framing pulses before the fifth arm", framings));
    start_slot(30);
    step(20);
    if (framings != 1) fail($sformatf("record full: %0d framing pulses after the fifth arm, expected 1", framings));
    step();
    rst_n = 1'b0;
    rst_record_n = 1'b0;
    step(5);
    rst_n = 1'b1;
    rst_record_n = 1'b1;
    step(2);
    push_stream(12, 30);
    clear_counts();
    start_slot(30);
    wait_taken(30, 1000, "both resets");
    step(10);
    check_taken("both resets", 12, 0, 30, 0, 0, 0);

    // a core reset loses the held beats: the next arm gets zeros at once, and
    // the arm after drops the rest of the lost stream
    clear_counts();
    valid_percent = 90;
    take_percent = 100;
    push_stream(13, 29);
    push_stream(14, 30);
    push_stream(15, 30);
    start_slot(30);
    wait_taken(30, 1000, "short stream");
    step(30);
    check_taken("short stream", 13, 0, 29, 1, 1, 0);
    held = accepted - 29;
    if (held < 1 || held > 2) fail($sformatf("short stream: %0d beats of the next stream accepted before its arm", held));
    core_reset();
    clear_counts();
    start_slot(30);
    wait_taken(30, 40, "held beats lost");
    step(30);
    check_taken("held beats lost", 0, 0, 0, 30, 1, 0);
    if (accepted != 0) fail($sformatf("held beats lost: %0d beats accepted by an all-zero slot", accepted));
    clear_counts();
    start_slot(30);
    wait_taken(30, 1000, "after lost beats");
    step(10);
    check_taken("after lost beats", 15, 0, 30, 0, 0, 30 - held);

    // A whole stream with a second flag at a random beat. b's own flag then
    // comes exactly as many beats into the kept piece as a was short, so b is
    // cut there and its stream is dropped at c's arm.
    valid_percent = 70;
    take_percent = 50;
    split = 1 + $urandom % 39;
    push_stream(30, 40, 0, split);
    push_stream(31, 40);
    push_stream(32, 40);
    push_stream(33, 40);
    run_slot("split a", 40, 30, 0, split, 40 - split, 1, 0);
    run_slot("split b", 40, 30, split, 40 - split, split, 1, 0);
    run_slot("split c", 40, 32, 0, 40, 0, 0, 40);
    run_slot("split d", 40, 33, 0, 40, 0, 0, 0);

    // same cut, next stream one beat short of the gap
    split = 1 + $urandom % 38;
    push_stream(34, split);
    push_stream(35, 39 - split);
    push_stream(36, 40);
    push_stream(37, 40);
    run_slot("short after cut a", 40, 34, 0, split, 40 - split, 1, 0);
    run_slot("short after cut b", 40, 35, 0, 39 - split, split + 1, 1, 0);
    run_slot("short after cut c", 40, 36, 0, 40, 0, 0, 0);
    run_slot("short after cut d", 40, 37, 0, 40, 0, 0, 0);

    // A one-beat stream behind a stream two beats short. The source runs at
    // full rate for x so that both first beats are accepted before y's arm.
    valid_percent = 100;
    take_percent = 100;
    push_stream(40, 38);
    push_stream(41, 1);
    push_stream(42, 40);
    push_stream(43, 40);
    push_stream(44, 40);
    run_slot("two ahead x", 40, 40, 0, 38, 2, 1, 0);
    step(20);
    held = accepted - 38;
    if (held != 2) fail($sformatf("two ahead: %0d first beats accepted before y's arm, expected 2", held));
    valid_percent = 70;
    take_percent = 50;
    run_slot("two ahead y", 40, 41, 0, 1, 39, 1, 0);
    run_slot("two ahead z", 40, 42, 0, 40, 0, 0, 0);
    run_slot("two ahead w", 40, 43, 0, 40, 0, 0, 0);
    run_slot("two ahead v", 40, 44, 0, 40, 0, 0, 0);

    // two kept first beats lost in a core reset
    valid_percent = 100;
    take_percent = 100;
    push_stream(45, 38);
    push_stream(46, 1);
    push_stream(47, 1);
    run_slot("kept x", 40, 45, 0, 38, 2, 1, 0);
    step(20);
    held = accepted - 38;
    if (held != 2) fail($sformatf("kept: %0d first beats accepted before y's arm, expected 2", held));
    core_reset();
    valid_percent = 70;
    take_percent = 50;
    run_slot("kept y", 40, 0, 0, 0, 40, 1, 0);
    run_slot("kept z", 40, 0, 0, 0, 40, 1, 0);

    // then a slot abandoned before its stream
    clear_counts();
    start_slot(40);
    step(1 + $urandom % 30);
    core_reset();
    push_stream(48, 40);
    push_stream(49, 40);
    run_slot("kept after abandoned", 40, 49, 0, 40, 0, 0, 40);

    // record overrun, kept through a core reset until the record reset
    clear_counts();
    for (int i = 0; i < 4; i++) begin
      start_slot(30);
      step(1 + $urandom % 10);
      core_reset();
    end
    push_stream(50, 30);
    push_stream(51, 30);
    for (int arm_number = 5; arm_number <= 7; arm_number++) begin
      if (arm_number == 7) core_reset();
      run_slot($sformatf("overrun arm %0d", arm_number), 30, 0, 0, 0, 30, 1, 0);
      if (accepted != 0) fail($sformatf("overrun arm %0d: %0d beats accepted", arm_number, accepted));
    end
    record_reset();
    run_slot("after overrun", 30, 50, 0, 30, 0, 0, 0);
    run_slot("after overrun next", 30, 51, 0, 30, 0, 0, 0);
    open = 1'b0;

    // output at random ready: order, last flags, no loss or repeat, drained event
    run_output(500, 20000);
    check_output("random ready", 500);

    // output at full rate: a word moves in every cycle
    produce_percent = 100;
    ready_percent = 100;
    run_output(200, 2000);
    check_output("full rate", 200);
    if (last_moved_at - first_moved_at != 199) begin
      fail($sformatf("full rate: 200 words moved in %0d cycles", last_moved_at - first_moved_at + 1));
    end

    // output to a sink that answers valid a cycle late
    produce_percent = 60;
    ready_registered = 1'b1;
    run_output(100, 2000);
    check_output("registered ready", 100);
    ready_registered = 1'b0;

    // the drained event waits until the last word has moved
    ready_percent = 0;
    produce_percent = 100;
    new_output(1);
    step(20);
    if (!sym_valid || drains != 0) fail($sformatf("held last word: valid %b drains %0d before the word moved", sym_valid, drains));
    ready_percent = 100;
    step(20);
    check_output("held last word", 1);

    // valid low in a core reset, and the queued words lost
    ready_percent = 0;
    new_output(4);
    step(20);
    if (!sym_valid) fail("output reset: sym_valid low with words queued");
    core_reset();
    ready_percent = 100;
    step(20);
    if (sym_valid || out_busy || received.size() != 0) begin
      fail($sformatf("output reset: valid %b busy %b and %0d words after a core reset", sym_valid, out_busy, received.size()));
    end

    if (credit_errors != 0) fail($sformatf("output credits outside 0 to 4 in %0d cycles", credit_errors));
    if (hold_errors != 0) fail($sformatf("output word changed or withdrawn before taken in %0d cycles", hold_errors));
    if (valid_in_reset != 0) fail($sformatf("sym_valid high in %0d cycles of core reset", valid_in_reset));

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
