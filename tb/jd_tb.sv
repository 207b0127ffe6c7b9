// Joint detector top-level testbench
`timescale 1ns/1ps

module jd_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_USERS       = 12'h00C;
  localparam logic [11:0] ADDR_LOADING     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h018;
  localparam logic [11:0] ADDR_SLOT_CYCLES = 12'h01C;
  localparam logic [11:0] ADDR_CODE        = 12'h100;

  localparam int IRQ_SOLVED  = 0;
  localparam int IRQ_DRAINED = 1;
  localparam int IRQ_DISCARD = 2;
  localparam int IRQ_FLOOR   = 3;
  localparam int IRQ_FRAMING = 4;
  localparam logic [31:0] IRQ_BITS = 32'h1F;

  localparam logic [15:0] ID_MAGIC   = 16'h4A44;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // Reset lengths, wait states and latencies of the interface specification
  localparam realtime CORE_RESET_MIN_NS   = 60.0;
  localparam realtime APB_RESET_MIN_NS    = 20.0;
  localparam realtime CORE_SETTLE_NS      = 90.0;
  localparam int      WAITS_MIN           = 6;
  localparam int      WAITS_MAX           = 7;
  localparam int      WAITS_CHAINED_MAX   = 8;
  localparam int      WAITS_FRESH_MAX     = 10;
  localparam int      WAITS_HANG          = 40;
  localparam int      IRQ_LATENCY_PCLK    = 3;
  localparam int      SLOT_LAG_MIN        = 4;
  localparam int      SLOT_LAG_MAX        = 40;

  // Case images
  localparam int CASES         = 8;
  localparam int CASE_K16_A    = 0;
  localparam int CASE_K16_B    = 1;
  localparam int CASE_K1       = 2;
  localparam int CASE_K5       = 3;
  localparam int CASE_SPREAD   = 4;
  localparam int CASE_CODES    = 5;
  localparam int CASE_STRONG   = 6;
  localparam int CASE_WEAK     = 7;
  localparam int EST_MAX       = 256 + 64 * 16;
  localparam int SMP_MAX       = 704;
  localparam int OUT_MAX       = 352;
  localparam int SETTINGS_MAX  = 18;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real  clk_period_ns;
  real  clk_first_rise_ns;
  real  pclk_phase_ns;

  // Streams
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
  logic         sym_ready;

  // APB and interrupt
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // Scan held in functional mode
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Core clock from +period_ns
  // The half periods are split at a whole picosecond so that 13.333 ns stays exact.
  initial begin
    real high_ns;
    clk_period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_first_rise_ns = clk_period_ns - high_ns;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // APB clock, asynchronous to clk
  // 20 ns against 13.333 ns slides the edges by 1 ps every 40 ns, and the start phase moves with the seed.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_phase_ns = 7.389 + 0.913 * (phase_seed % 11);
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  // Cycle counters
  longint clk_cycles = 0;
  longint pclk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;
  always @(posedge pclk) pclk_cycles <= pclk_cycles + 1;

  // Run state and reporting
  string test_name;
  int    seed;
  int    errors = 0;
  int    error_prints = 0;
  longint watchdog_cycles = 400000;
  bit    core_live = 1'b0;
  bit    apb_live = 1'b0;
  bit    finished = 1'b0;

  // Failures are queued and printed by one process, which keeps the inlined code at each check small.
  string failures [$];

  function automatic void fail(string what);
    failures.push_back(what);
  endfunction

  task automatic print_failures();
    while (failures.size() > 0) begin
      errors++;
      if (error_prints < 25 && !finished) begin
        $display("ERROR %t (clk %0d): %s", $realtime, clk_cycles, failures[0]);
        error_prints++;
      end
      void'(failures.pop_front());
    end
  endtask

  initial begin : failure_printer
    forever begin
      wait (failures.size() > 0);
      print_failures();
    end
  end

  function automatic void note(string what);
    if (!finished) $display("INFO %t: %s", $realtime, what);
  endfunction

  // The verdict is printed once and is the last line, so the calling process stops here for good.
  task automatic finish_bench();
    print_failures();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d check(s) failed", test_name, errors);
      end
      $finish;
    end
    forever @(posedge finished);
  endtask

  task automatic fatal(string what);
    fail(what);
    finish_bench();
  endtask

  always @(posedge clk) begin
    if (clk_cycles > watchdog_cycles) begin
      fatal($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
    end
  end

  // Random numbers, one xorshift state per stimulus source
  localparam int RNG_EST  = 0;
  localparam int RNG_SMP  = 1;
  localparam int RNG_SYM  = 2;
  localparam int RNG_APB  = 3;
  localparam int RNG_TEST = 4;
  logic [31:0] rng_state [5];

  function automatic logic [31:0] random32(int source);
    logic [31:0] x;
    x = rng_state[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[source] = x;
    return x;
  endfunction

  function automatic int random_below(int source, int limit);
    return int'(random32(source) % limit);
  endfunction

  function automatic logic [191:0] random_wide(int source);
    logic [191:0] word;
    for (int i = 0; i < 6; i++) begin
      word[32 * i +: 32] = random32(source);
    end
    return word;
  endfunction

  // Case images
  // Every image word carries a marker bit above the data, set before loading and cleared by each line of the
  // file, so the loaded length is the index of the first marked word and a missing file shows as length 0.
  string       case_name [CASES] = '{"k16_a", "k16_b", "k1", "k5", "spread", "k10_codes", "sat_strong", "sat_weak"};
  string       case_folder [CASES] = '{"tests/cases", "tests/cases", "tests/cases", "tests/cases", "tests/cases", "tests/cases",
                                       "tests/cases", "tests/cases"};
  logic [65:0]  est_image [CASES * EST_MAX];
  logic [193:0] smp_image [CASES * SMP_MAX];
  logic [33:0]  out_image [CASES * OUT_MAX];
  logic [32:0]  settings_image [CASES * SETTINGS_MAX];
  int          case_est_beats [CASES];
  int          case_smp_beats [CASES];
  int          case_out_words [CASES];
  int          case_users [CASES];
  logic [15:0] case_loading [CASES];
  logic [31:0] case_code [CASES][16];

  task automatic load_case(int c);
    string folder;
    folder = {case_folder[c], "/", case_name[c], "/"};
    for (int i = 0; i < EST_MAX; i++) est_image[c * EST_MAX + i] = {2'b10, 64'h0};
    for (int i = 0; i < SMP_MAX; i++) smp_image[c * SMP_MAX + i] = {2'b10, 192'h0};
    for (int i = 0; i < OUT_MAX; i++) out_image[c * OUT_MAX + i] = {2'b10, 32'h0};
    for (int i = 0; i < SETTINGS_MAX; i++) settings_image[c * SETTINGS_MAX + i] = {1'b1, 32'h0};
    $readmemh({folder, "est.hex"}, est_image, c * EST_MAX);
    $readmemh({folder, "smp.hex"}, smp_image, c * SMP_MAX);
    $readmemh({folder, "out.hex"}, out_image, c * OUT_MAX);
    $readmemh({folder, "regs.hex"}, settings_image, c * SETTINGS_MAX);

    case_est_beats[c] = 0;
    while (case_est_beats[c] < EST_MAX && est_image[c * EST_MAX + case_est_beats[c]][65] == 1'b0) case_est_beats[c]++;
    case_smp_beats[c] = 0;
    while (case_smp_beats[c] < SMP_MAX && smp_image[c * SMP_MAX + case_smp_beats[c]][193] == 1'b0) case_smp_beats[c]++;
    case_out_words[c] = 0;
    while (case_out_words[c] < OUT_MAX && out_image[c * OUT_MAX + case_out_words[c]][33] == 1'b0) case_out_words[c]++;
    for (int i = 0; i < SETTINGS_MAX; i++) begin
      if (settings_image[c * SETTINGS_MAX + i][32] !== 1'b0) fatal($sformatf("case %s: settings file is short", case_name[c]));
    end

    case_users[c] = int'(settings_image[c * SETTINGS_MAX][4:0]);
    case_loading[c] = settings_image[c * SETTINGS_MAX + 1][15:0];
    for (int k = 0; k < 16; k++) case_code[c][k] = settings_image[c * SETTINGS_MAX + 2 + k][31:0];

    if (case_users[c] < 1 || case_users[c] > 16) fatal($sformatf("case %s: user count %0d", case_name[c], case_users[c]));
    if (case_est_beats[c] != 256 + 64 * case_users[c]) fatal($sformatf("case %s: %0d estimate beats", case_name[c], case_est_beats[c]));
    if (case_smp_beats[c] != SMP_MAX) fatal($sformatf("case %s: %0d sample beats", case_name[c], case_smp_beats[c]));
    if (case_out_words[c] != 22 * case_users[c]) fatal($sformatf("case %s: %0d output words", case_name[c], case_out_words[c]));
    if (est_image[c * EST_MAX][64] !== 1'b1 || smp_image[c * SMP_MAX][192] !== 1'b1) fatal($sformatf("case %s: beat 0 has no first flag", case_name[c]));
    note($sformatf("case %s: K %0d, %0d estimate beats, %0d sample beats, %0d output words",
                   case_name[c], case_users[c], case_est_beats[c], case_smp_beats[c], case_out_words[c]));
  endtask

  // Estimate stream source
  // The source holds a beat until it is taken and drives random data while idle. Credits count the beats that
  // the block may take after a START, so a beat taken before START or past the end of a slot's stream fails.
  logic [64:0] est_queue [$];
  int  est_gap_percent = 0;
  int  est_credit = 0;
  bit  est_over_reported = 1'b0;   // once a START, as a shifted stream oversteps by whole streams
  int  est_taken = 0;
  bit  est_holding = 1'b0;
  bit  est_paused = 1'b0;
  int  est_pause_at = -1;

  // est_pause_at pauses the source on the edge that takes that beat. A test that set est_paused itself
  // would be a cycle late, with the next beat already presented.
  always @(posedge clk) begin
    if (core_live && est_holding && est_ready === 1'b1) begin
      if (est_credit <= 0 && !est_over_reported) begin
        est_over_reported = 1'b1;
        fail($sformatf("estimate beat taken with no slot open (beat %h)", est_queue[0]));
      end
      est_credit--;
      est_taken++;
      void'(est_queue.pop_front());
      est_holding = 1'b0;
      if (est_taken == est_pause_at) est_paused = 1'b1;
    end
    if (!est_holding && !est_paused && est_queue.size() > 0 && random_below(RNG_EST, 100) >= est_gap_percent) begin
      est_holding = 1'b1;
    end
    est_valid <= est_holding;
    if (est_holding) begin
      est_first <= est_queue[0][64];
      est_data <= est_queue[0][63:0];
    end else begin
      est_first <= random32(RNG_EST) > 32'h8000_0000;
      est_data <= {random32(RNG_EST), random32(RNG_EST)};
    end
  end

  // Sample stream source
  logic [192:0] smp_queue [$];
  int  smp_gap_percent = 0;
  int  smp_credit = 0;
  bit  smp_over_reported = 1'b0;
  int  smp_taken = 0;
  bit  smp_holding = 1'b0;
  bit  smp_paused = 1'b0;

  always @(posedge clk) begin
    if (core_live && smp_holding && smp_ready === 1'b1) begin
      if (smp_credit <= 0 && !smp_over_reported) begin
        smp_over_reported = 1'b1;
        fail("sample beat taken with no slot open");
      end
      smp_credit--;
      smp_taken++;
      void'(smp_queue.pop_front());
      smp_holding = 1'b0;
    end
    if (!smp_holding && !smp_paused && smp_queue.size() > 0 && random_below(RNG_SMP, 100) >= smp_gap_percent) begin
      smp_holding = 1'b1;
    end
    smp_valid <= smp_holding;
    if (smp_holding) begin
      smp_first <= smp_queue[0][192];
      smp_data <= smp_queue[0][191:0];
    end else begin
      smp_first <= random32(RNG_SMP) > 32'h8000_0000;
      smp_data <= random_wide(RNG_SMP);
    end
  end

  // Symbol sink and checker
  // Every word is compared with the model in order. Once sym_valid is high, it stays high with the same
  // sym_data and sym_last until a cycle with sym_ready high, where the word moves. The sink drives ready
  // at random, holds it low, or with sym_follow answers each cycle's sym_valid one cycle later.
  logic [32:0] sym_expect [$];
  string       sym_label [$];
  bit          sym_care [$];
  int  sym_ready_percent = 100;
  bit  sym_hold_low = 1'b0;
  bit  sym_follow = 1'b0;
  int  sym_taken = 0;
  bit  sym_pending = 1'b0;
  logic [32:0] sym_pending_word;
  bit  sym_drop_reported = 1'b0;   // once a run, as a source that drops valid does so for every word

  always @(posedge clk) begin
    if (core_live && rst_n === 1'b1) begin
      if ($isunknown(sym_valid)) fail("sym_valid unknown");
      if (sym_pending && sym_valid !== 1'b1) begin
        if (!sym_drop_reported) fail($sformatf("sym_valid fell before symbol word %h was taken", sym_pending_word));
        sym_drop_reported = 1'b1;
      end else if (sym_pending && {sym_last, sym_data} !== sym_pending_word) begin
        fail($sformatf("symbol word %h changed to %h before it was taken", sym_pending_word, {sym_last, sym_data}));
      end
      sym_pending = sym_valid === 1'b1 && sym_ready !== 1'b1;
      sym_pending_word = {sym_last, sym_data};
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        sym_taken++;
        if (sym_expect.size() == 0) begin
          fail($sformatf("unexpected symbol word %h last %b", sym_data, sym_last));
        end else begin
          if (sym_care[0] ? ({sym_last, sym_data} !== sym_expect[0]) : (sym_last !== sym_expect[0][32])) begin
            fail($sformatf("%s: expected %h last %b, seen %h last %b", sym_label[0],
                           sym_expect[0][31:0], sym_expect[0][32], sym_data, sym_last));
          end
          void'(sym_expect.pop_front());
          void'(sym_label.pop_front());
          void'(sym_care.pop_front());
        end
      end
    end else begin
      sym_pending = 1'b0;
    end
    if (sym_follow) sym_ready <= sym_valid === 1'b1;
    else sym_ready <= !sym_hold_low && random_below(RNG_SYM, 100) < sym_ready_percent;
  end

  // Port checks in the core domain
  bit inputs_closed = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_live) begin
        if (sym_valid !== 1'b0) fail("sym_valid high during core reset");
        if (est_ready !== 1'b0) fail("est_ready high during core reset");
        if (smp_ready !== 1'b0) fail("smp_ready high during core reset");
      end
    end else if (core_live) begin
      if ($isunknown({est_ready, smp_ready})) fail("input ready unknown");
      if (sym_valid === 1'b1 && $isunknown({sym_last, sym_data})) fail("symbol word unknown while valid");
      if (inputs_closed && est_ready === 1'b1) fail("est_ready high with no slot started since reset or SOLVED");
      if (inputs_closed && smp_ready === 1'b1) fail("smp_ready high with no slot started since reset or SOLVED");
    end
  end

  // Register model
  logic [4:0]  model_users;
  logic [15:0] model_loading;
  logic [31:0] model_code [16];
  logic [4:0]  model_irq_enable;
  int          model_slots;

  task automatic model_reset();
    model_users = 5'd16;
    model_loading = 16'h0;
    for (int k = 0; k < 16; k++) model_code[k] = 32'h0;
    model_irq_enable = 5'h0;
    model_slots = 0;
  endtask

  // APB master
  int      apb_wait_max = 0;
  bit      apb_now = 1'b0;
  realtime apb_last_end = -1.0;
  bit      apb_fresh = 1'b1;
  bit      apb_wait_reported = 1'b0;
  realtime core_fall_time = -1.0;
  realtime core_rise_time = 0.0;
  int      pclk_edges_since_core_fall = 1000;

  always @(posedge pclk) pclk_edges_since_core_fall <= pclk_edges_since_core_fall + 1;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    sym_ready = 1'b0;
    est_valid = 1'b0;
    est_first = 1'b0;
    est_data = 64'h0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = 192'h0;
  end

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // One transfer. The master drives on the falling pclk edge and samples on the rising one. A task's
  // nonblocking write on a rising edge reaches the design on that same edge in Verilator, so it is avoided.
  // apb_now starts the setup phase at once instead of at the next falling edge: straight after another
  // transfer, or at the moment a reset ends. aborted is set when presetn falls during the transfer.
  // Wait states are held to the interface specification from the reset history: one with pslverr while
  // the core is in reset, up to ten for the first transfer after an APB reset, otherwise six or seven,
  // or up to eight straight after another transfer.
  localparam int ANSWER_ANY     = 0;
  localparam int ANSWER_OK      = 1;
  localparam int ANSWER_REFUSED = 2;

  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  int          request_answer;
  bit          request_compare;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_name;
  logic [31:0] answer_rdata;
  logic        answer_error;
  bit          answer_aborted;
  int          answer_waits;
  realtime     answer_setup_edge;

  // Every call hands its transfer to this one process, which also checks the answer and keeps the
  // register model, so that the code inlined at each call stays small.
  task automatic apb_request(bit write, logic [11:0] addr, logic [31:0] wdata, int answer, string name);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_answer = answer;
    request_name = name;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit aborted,
                              output int waits);
    request_compare = 1'b0;
    apb_request(write, addr, wdata, ANSWER_ANY, "");
    rdata = answer_rdata;
    error = answer_error;
    aborted = answer_aborted;
    waits = answer_waits;
  endtask

  initial begin : apb_master
    bit          chained;
    realtime     setup_time;
    int          limit;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;
    forever begin
      wait (request_pending == 1'b1);
      write = request_write;
      addr = request_addr;
      wdata = request_wdata;
      chained = apb_now && $realtime == apb_last_end;
      if (!apb_now) begin
        @(negedge pclk);
      end else if ($realtime - pclk_phase_ns - 20.0 * $floor(($realtime - pclk_phase_ns) / 20.0) > 19.5 ||
                   $realtime - pclk_phase_ns - 20.0 * $floor(($realtime - pclk_phase_ns) / 20.0) < 0.5) begin
        // A setup phase driven on a rising edge would race with the design's sampling of it.
        #1.0;
      end
      apb_now = 1'b0;
      aborted = 1'b0;
      waits = 0;
      rdata = 32'h0;
      error = 1'b1;
      setup_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? wdata : random32(RNG_APB);
      @(posedge pclk);
      answer_setup_edge = $realtime;
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
      end else begin
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (presetn !== 1'b1) begin
            aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) break;
          if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown, address %h", addr));
          if (core_fall_time > setup_time && pclk_edges_since_core_fall >= 2) begin
            fail($sformatf("transfer at %h not answered by the third pclk edge after rst_n fell", addr));
          end
          waits++;
          if (waits > WAITS_HANG) begin
            fatal($sformatf("APB %s at %h: no pready after %0d wait states", write ? "write" : "read", addr, waits));
          end
        end
      end

      if (!aborted) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if (waits > apb_wait_max) apb_wait_max = waits;
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown, address %h", addr));
        if (!write && !apb_pslverr && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown, address %h", addr));

        // Wait states against the reset history
        if (core_fall_time > setup_time) begin
          limit = WAITS_HANG;
        end else if (rst_n !== 1'b1 && setup_time - core_fall_time >= 40.0) begin
          if (error !== 1'b1 || waits != 1) fail($sformatf("transfer at %h in core reset: pslverr %b after %0d wait states, expected pslverr after 1", addr, error, waits));
        end else if (rst_n === 1'b1 && setup_time - core_rise_time < 1.0 && core_rise_time > 0.0) begin
          if (error !== 1'b1) fail($sformatf("transfer at %h in the first pclk cycle after rst_n rose: no pslverr", addr));
        end else if (rst_n === 1'b1 && setup_time - core_rise_time >= CORE_SETTLE_NS) begin
          if (apb_fresh) limit = WAITS_FRESH_MAX;
          else if (chained) limit = WAITS_CHAINED_MAX;
          else limit = WAITS_MAX;
          if ((waits > limit || (!apb_fresh && waits < WAITS_MIN)) && !apb_wait_reported) begin
            apb_wait_reported = 1'b1;
            fail($sformatf("transfer at %h took %0d wait states, expected %0d to %0d", addr, waits,
                           apb_fresh ? 0 : WAITS_MIN, limit));
          end
        end
        if (presetn === 1'b1) apb_fresh = 1'b0;
      end

      if (!aborted) @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = random32(RNG_APB) > 32'h8000_0000;
      apb_paddr = 12'(random32(RNG_APB));
      apb_pwdata = random32(RNG_APB);
      apb_last_end = $realtime;
      // Answer and register model
      if (request_answer == ANSWER_OK && aborted) begin
        fail($sformatf("%s %h: cut by APB reset", write ? "write to" : "read of", addr));
      end else if (request_answer == ANSWER_OK && error !== 1'b0) begin
        fail($sformatf("%s %h (%s): pslverr", write ? $sformatf("write of %h to", wdata) : "read of", addr, request_name));
      end else if (request_answer == ANSWER_REFUSED && !aborted && error !== 1'b1) begin
        fail($sformatf("%s %h (%s): no pslverr", write ? $sformatf("write of %h to", wdata) : "read of", addr, request_name));
      end else if (request_answer == ANSWER_OK && write) begin
        if (addr == ADDR_USERS) model_users = wdata[4:0];
        else if (addr == ADDR_LOADING) model_loading = wdata[15:0];
        else if (addr == ADDR_IRQ_ENABLE) model_irq_enable = wdata[4:0];
        else if (addr >= ADDR_CODE && addr < ADDR_CODE + 64) model_code[(addr - ADDR_CODE) / 4] = wdata;
      end
      if (request_compare && !aborted && error === 1'b0 && (rdata & request_mask) !== (request_expected & request_mask)) begin
        fail($sformatf("%s (%h): expected %h, read %h (mask %h)", request_name, addr,
                       request_expected & request_mask, rdata & request_mask, request_mask));
      end
      request_compare = 1'b0;
      answer_rdata = rdata;
      answer_error = error;
      answer_aborted = aborted;
      answer_waits = waits;
      request_pending = 1'b0;
    end
  end

  // APB outputs in every cycle
  bit apb_pready_before = 1'b0;

  always @(posedge pclk) begin
    if (apb_live) begin
      if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) fail("apb_pready outside an access phase");
      if (apb_pready === 1'b1 && apb_pready_before) fail("apb_pready high in two cycles in a row");
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1) fail("apb_pslverr high without apb_pready");
      if (apb_prdata !== 32'h0 && !(apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_pwrite === 1'b0)) begin
        fail($sformatf("apb_prdata %h outside the answer to a read", apb_prdata));
      end
      apb_pready_before = apb_pready === 1'b1;
    end
  end

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    request_compare = 1'b0;
    apb_request(1'b1, addr, data, ANSWER_OK, "");
  endtask

  task automatic apb_write_refused(logic [11:0] addr, logic [31:0] data, string why);
    request_compare = 1'b0;
    apb_request(1'b1, addr, data, ANSWER_REFUSED, why);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    request_compare = 1'b0;
    apb_request(1'b0, addr, 32'h0, ANSWER_OK, "");
    data = answer_rdata;
  endtask

  task automatic apb_read_refused(logic [11:0] addr, string why);
    request_compare = 1'b0;
    apb_request(1'b0, addr, 32'h0, ANSWER_REFUSED, why);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    request_compare = 1'b1;
    request_expected = expected;
    request_mask = mask;
    apb_request(1'b0, addr, 32'h0, ANSWER_OK, name);
  endtask

  task automatic do_check_settings();
    expect_register(ADDR_USERS, {27'h0, model_users}, 32'hFFFF_FFFF, "USERS");
    expect_register(ADDR_LOADING, {16'h0, model_loading}, 32'hFFFF_FFFF, "LOADING");
    expect_register(ADDR_IRQ_ENABLE, {27'h0, model_irq_enable}, 32'hFFFF_FFFF, "IRQ_ENABLE");
    for (int k = 0; k < 16; k++) begin
      expect_register(ADDR_CODE + 12'(4 * k), model_code[k], 32'hFFFF_FFFF, $sformatf("CODE[%0d]", k));
    end
  endtask

  task automatic do_check_reset_values();
    logic [31:0] data;
    model_reset();
    apb_read(ADDR_ID, data);
    if (data[31:4] !== {ID_MAGIC, ID_VERSION, 4'h0} || data[3:0] < 4'd5 || data[3:0] > 4'd7) begin
      fail($sformatf("ID reads %h", data));
    end
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_register(ADDR_SLOT_CYCLES, 32'h0, 32'hFFFF_FFFF, "SLOT_CYCLES");
    do_check_settings();
  endtask

  // Interrupt checks in the pclk domain
  int irq_quiet = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_live && pclk_cycles > 0 && irq !== 1'b0) fail("irq high during APB reset");
      irq_quiet = 0;
    end else if (apb_live) begin
      if ($isunknown({irq, apb_pready})) fail("irq or apb_pready unknown");
      if (model_irq_enable == 5'h0 && rst_n && !(apb_psel && apb_pwrite && apb_paddr == ADDR_IRQ_ENABLE)) begin
        if (irq_quiet >= IRQ_LATENCY_PCLK && irq !== 1'b0) fail("irq high with every enable clear");
        irq_quiet++;
      end else begin
        irq_quiet = 0;
      end
    end
  end

  // Waits
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic do_expect_irq(bit level, string what);
    wait_pclk(IRQ_LATENCY_PCLK);
    if (irq !== level) fail($sformatf("irq %b, expected %b (%s)", irq, level, what));
  endtask

  task automatic wait_irq(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (irq !== 1'b1) begin
      @(posedge pclk);
      waited++;
      if (waited > limit_cycles) fatal($sformatf("no irq for %s after %0d pclk cycles", what, waited));
    end
  endtask

  // Resets
  // Both resets are asserted and released between clock edges, as an asynchronous source would.
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_fall_time = $realtime;
    pclk_edges_since_core_fall = 0;
    est_credit = 0;
    smp_credit = 0;
    inputs_closed = 1'b1;
    sym_expect.delete();
    sym_label.delete();
    sym_care.delete();
    model_reset();
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic core_reset(realtime length);
    core_reset_begin();
    #(length);
    core_reset_end();
  endtask

  task automatic apb_reset(realtime length);
    presetn = 1'b0;
    apb_fresh = 1'b1;
    #(length);
    presetn = 1'b1;
  endtask

  // Both resets fall just after time 0, so that flops with an asynchronous reset see an edge, and outputs
  // are judged only once two edges of each clock have passed in reset.
  task automatic power_on_reset();
    model_reset();
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;

    // reset_min starts with both resets at their minimum lengths, so that a random start state of the
    // design meets them at their shortest. An internal reset that starts low sees no falling edge, so its
    // flops reset at their first clock edge, and outputs are judged from the edge after it.
    if (test_name == "reset_min") begin
      fork
        #(APB_RESET_MIN_NS) presetn = 1'b1;
        begin
          #(CORE_RESET_MIN_NS);
          core_reset_end();
        end
        begin
          @(posedge pclk);
          #0.1;
          apb_live = 1'b1;
        end
        begin
          repeat (2) @(posedge clk);
          #0.1;
          core_live = 1'b1;
        end
      join
      wait_until_ready();
      return;
    end
    repeat (2) @(posedge clk);
    core_live = 1'b1;
    repeat (2) @(posedge pclk);
    apb_live = 1'b1;
    #(201.7);
    presetn = 1'b1;
    #(19.9);
    core_reset_end();
    wait_until_ready();
  endtask

  // Waits until the core reset ended at least 90 ns ago; from then on every transfer must be served.
  task automatic wait_until_ready();
    while ($realtime < core_rise_time + CORE_SETTLE_NS) @(posedge pclk);
  endtask

  // Slots
  int slot_count = 0;

  task automatic do_program_case(int c);
    apb_write(ADDR_USERS, case_users[c]);
    apb_write(ADDR_LOADING, {16'h0, case_loading[c]});
    for (int k = 0; k < 16; k++) apb_write(ADDR_CODE + 12'(4 * k), case_code[c][k]);
  endtask

  task automatic queue_est(int c, int from_beat);
    for (int i = from_beat; i < case_est_beats[c]; i++) est_queue.push_back(est_image[c * EST_MAX + i][64:0]);
  endtask

  task automatic queue_smp(int c, int from_beat);
    for (int i = from_beat; i < case_smp_beats[c]; i++) smp_queue.push_back(smp_image[c * SMP_MAX + i][192:0]);
  endtask

  task automatic queue_junk(int est_beats, int smp_beats);
    for (int i = 0; i < est_beats; i++) est_queue.push_back({1'b0, random32(RNG_TEST), random32(RNG_TEST)});
    for (int i = 0; i < smp_beats; i++) smp_queue.push_back({1'b0, random_wide(RNG_TEST)});
  endtask

  task automatic queue_random_streams(int est_beats, int smp_beats);
    est_queue.push_back({1'b1, random32(RNG_TEST), random32(RNG_TEST)});
    smp_queue.push_back({1'b1, random_wide(RNG_TEST)});
    queue_junk(est_beats - 1, smp_beats - 1);
  endtask

  task automatic expect_outputs(int c, bit care);
    slot_count++;
    for (int i = 0; i < case_out_words[c]; i++) begin
      sym_expect.push_back(out_image[c * OUT_MAX + i][32:0]);
      sym_label.push_back($sformatf("slot %0d (%s) word %0d", slot_count, case_name[c], i));
      sym_care.push_back(care);
    end
  endtask

  // Writes START and opens the inputs for the given number of beats: the slot's stream and every beat that
  // it drops ahead of it. A stream cut short by the next stream's first flag also opens that flag and the
  // beat after it, which the block may hold for the next slot, so the next START opens two beats fewer.
  task automatic do_start_slot(int est_beats, int smp_beats);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waits;
    est_credit += est_beats;
    smp_credit += smp_beats;
    est_over_reported = 1'b0;
    smp_over_reported = 1'b0;
    inputs_closed = 1'b0;
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, rdata, error, aborted, waits);
    if (aborted || error !== 1'b0) fail("START refused");
  endtask

  task automatic do_run_case(int c);
    do_program_case(c);
    queue_est(c, 0);
    queue_smp(c, 0);
    expect_outputs(c, 1'b1);
    do_start_slot(case_est_beats[c], case_smp_beats[c]);
  endtask

  // Waits for the end of back substitution, checking STATUS on the way: BUSY stays set and PHASE never
  // steps back. Returns the clk cycle at which irq (SOLVED enabled) or a STATUS read showed the end.
  task automatic do_wait_solved(int limit_pclk, string what, output longint end_cycle);
    logic [31:0] status;
    int last_phase;
    int waited;
    last_phase = 0;
    waited = 0;
    forever begin
      for (int i = 0; i < 48; i++) begin
        if (model_irq_enable[IRQ_SOLVED] && irq === 1'b1) begin
          end_cycle = clk_cycles;
          return;
        end
        @(posedge pclk);
      end
      waited += 48;
      apb_read(ADDR_STATUS, status);
      if (status[0] == 1'b0) begin
        end_cycle = clk_cycles;
        if (model_irq_enable[IRQ_SOLVED]) do_expect_irq(1'b1, $sformatf("%s: BUSY fell", what));
        return;
      end
      if (status[7:4] == 4'd0 || status[7:4] > 4'd7) fail($sformatf("%s: PHASE %0d while BUSY", what, status[7:4]));
      if (int'(status[7:4]) < last_phase) fail($sformatf("%s: PHASE went from %0d back to %0d", what, last_phase, status[7:4]));
      last_phase = int'(status[7:4]);
      if (waited > limit_pclk) fatal($sformatf("%s: no SOLVED after %0d pclk cycles (STATUS %h)", what, waited, status));
    end
  endtask

  // Reads IRQ_STATUS after a slot, checks SOLVED and the expected error bits, and clears them.
  task automatic do_close_slot(string what, bit discard_expected, bit framing_expected);
    logic [31:0] status;
    inputs_closed = 1'b1;
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_SOLVED] !== 1'b1) fail($sformatf("%s: IRQ_STATUS %h without SOLVED", what, status));
    if (status[IRQ_DISCARD] !== discard_expected) fail($sformatf("%s: IRQ_STATUS %h, DISCARD should be %b", what, status, discard_expected));
    if (status[IRQ_FRAMING] !== framing_expected) fail($sformatf("%s: IRQ_STATUS %h, FRAMING should be %b", what, status, framing_expected));
    if (status[IRQ_FLOOR] !== 1'b0 || status[31:5] !== 27'h0) fail($sformatf("%s: IRQ_STATUS %h has reserved bits set", what, status));
    apb_write(ADDR_IRQ_STATUS, status & ~(32'h1 << IRQ_DRAINED));
    if (model_irq_enable == 5'h1 << IRQ_SOLVED) do_expect_irq(1'b0, $sformatf("%s: SOLVED cleared", what));
    model_slots++;
    expect_register(ADDR_STATUS, {16'(model_slots), 16'h0}, 32'hFFFF_00FD, $sformatf("STATUS after %s", what));
  endtask

  // Waits until every expected word has left the block, then checks DRAINED and DRAIN and clears DRAINED.
  task automatic do_wait_drained(int limit_cycles, string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (sym_expect.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fatal($sformatf("%s: %0d symbol words missing after %0d cycles (next: %s)", what, sym_expect.size(), waited, sym_label[0]));
      end
    end
    wait_clk(8);
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_DRAINED] !== 1'b1) fail($sformatf("%s: IRQ_STATUS %h without DRAINED", what, status));
    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_DRAINED);
    apb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0) fail($sformatf("%s: STATUS %h still shows DRAIN", what, status));
  endtask

  task automatic do_single_slot(int c, string what);
    longint end_cycle;
    do_run_case(c);
    do_wait_solved(400000, what, end_cycle);
    do_close_slot(what, 1'b0, 1'b0);
    do_wait_drained(20000, what);
  endtask

  // Slot steps run in one process for the same reason as the APB master: each call site then inlines
  // only the hand-over.
  localparam int STEP_PROGRAM        = 0;
  localparam int STEP_SETTINGS       = 1;
  localparam int STEP_RESET_VALUES   = 2;
  localparam int STEP_IRQ            = 3;
  localparam int STEP_START          = 4;
  localparam int STEP_RUN_CASE       = 5;
  localparam int STEP_WAIT_SOLVED    = 6;
  localparam int STEP_CLOSE          = 7;
  localparam int STEP_DRAINED        = 8;
  localparam int STEP_SINGLE         = 9;

  bit     step_pending = 1'b0;
  int     step_code;
  int     step_value;
  int     step_value2;
  bit     step_flag;
  bit     step_flag2;
  string  step_name;
  longint step_result;

  task automatic step(int code, int value, int value2, bit flag, bit flag2, string name);
    step_code = code;
    step_value = value;
    step_value2 = value2;
    step_flag = flag;
    step_flag2 = flag2;
    step_name = name;
    step_pending = 1'b1;
    wait (step_pending == 1'b0);
  endtask

  initial begin : step_runner
    forever begin
      wait (step_pending == 1'b1);
      case (step_code)
        STEP_PROGRAM:      do_program_case(step_value);
        STEP_SETTINGS:     do_check_settings();
        STEP_RESET_VALUES: do_check_reset_values();
        STEP_IRQ:          do_expect_irq(step_flag, step_name);
        STEP_START:        do_start_slot(step_value, step_value2);
        STEP_RUN_CASE:     do_run_case(step_value);
        STEP_WAIT_SOLVED:  do_wait_solved(step_value, step_name, step_result);
        STEP_CLOSE:        do_close_slot(step_name, step_flag, step_flag2);
        STEP_DRAINED:      do_wait_drained(step_value, step_name);
        default:           do_single_slot(step_value, step_name);
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic program_case(int c);
    step(STEP_PROGRAM, c, 0, 1'b0, 1'b0, "");
  endtask

  task automatic check_settings();
    step(STEP_SETTINGS, 0, 0, 1'b0, 1'b0, "");
  endtask

  task automatic check_reset_values();
    step(STEP_RESET_VALUES, 0, 0, 1'b0, 1'b0, "");
  endtask

  task automatic expect_irq(bit level, string what);
    step(STEP_IRQ, 0, 0, level, 1'b0, what);
  endtask

  task automatic start_slot(int est_beats, int smp_beats);
    step(STEP_START, est_beats, smp_beats, 1'b0, 1'b0, "");
  endtask

  task automatic run_case(int c);
    step(STEP_RUN_CASE, c, 0, 1'b0, 1'b0, "");
  endtask

  task automatic wait_solved(int limit_pclk, string what, output longint end_cycle);
    step(STEP_WAIT_SOLVED, limit_pclk, 0, 1'b0, 1'b0, what);
    end_cycle = step_result;
  endtask

  task automatic close_slot(string what, bit discard_expected, bit framing_expected);
    step(STEP_CLOSE, 0, 0, discard_expected, framing_expected, what);
  endtask

  task automatic wait_drained(int limit_cycles, string what);
    step(STEP_DRAINED, limit_cycles, 0, 1'b0, 1'b0, what);
  endtask

  task automatic single_slot(int c, string what);
    step(STEP_SINGLE, c, 0, 1'b0, 1'b0, what);
  endtask

  // Runs

  task automatic test_workload();
    longint start_a;
    longint start_b;
    longint end_a;
    longint end_b;
    int first_period;
    int second_period;
    logic [31:0] id;
    logic [31:0] measured;
    watchdog_cycles = 260000;
    apb_read(ADDR_ID, id);
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);

    program_case(CASE_K16_A);
    queue_est(CASE_K16_A, 0);
    queue_smp(CASE_K16_A, 0);
    expect_outputs(CASE_K16_A, 1'b1);
    start_a = clk_cycles;
    start_slot(case_est_beats[CASE_K16_A], case_smp_beats[CASE_K16_A]);

    // The second slot's beats wait at the inputs, which must stay closed until its START.
    queue_est(CASE_K16_B, 0);
    queue_smp(CASE_K16_B, 0);
    wait_solved(200000, "slot 1", end_a);
    close_slot("slot 1", 1'b0, 1'b0);
    program_case(CASE_K16_B);
    expect_outputs(CASE_K16_B, 1'b1);
    start_b = clk_cycles;
    start_slot(case_est_beats[CASE_K16_B], case_smp_beats[CASE_K16_B]);
    wait_solved(200000, "slot 2", end_b);
    apb_read(ADDR_SLOT_CYCLES, measured);
    close_slot("slot 2", 1'b0, 1'b0);
    wait_drained(20000, "workload");

    first_period = int'(end_a - start_a);
    second_period = int'(end_b - start_b);
    note($sformatf("slot 1 START to SOLVED seen: %0d cycles, slot 2: %0d cycles, SLOT_CYCLES %0d",
                   first_period, second_period, measured));
    // The bench's count also holds START's way into the core and irq's synchronizer (16 cycles at 13.333 ns).
    if (int'(measured) > second_period - SLOT_LAG_MIN || int'(measured) < second_period - SLOT_LAG_MAX) begin
      fail($sformatf("SLOT_CYCLES %0d does not fit the %0d cycles seen from START to SOLVED", measured, second_period));
    end
    $display("FIGURE slot_cycles %0d", second_period > first_period ? second_period : first_period);
    $display("FIGURE lanes %0d", id[3:0]);
  endtask

  task automatic test_one_user();
    watchdog_cycles = 60000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    single_slot(CASE_K1, "one user");
  endtask

  task automatic test_fewer_users();
    longint end_cycle;
    watchdog_cycles = 240000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    run_case(CASE_K16_A);
    wait_solved(200000, "16 users", end_cycle);
    close_slot("16 users", 1'b0, 1'b0);
    run_case(CASE_K5);
    wait_solved(200000, "5 users", end_cycle);
    close_slot("5 users", 1'b0, 1'b0);
    wait_drained(20000, "fewer users");
    check_settings();
  endtask

  task automatic test_backpressure();
    longint end_cycle;
    watchdog_cycles = clk_cycles + 200000;
    est_gap_percent = 35;
    smp_gap_percent = 35;
    sym_ready_percent = 45;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    run_case(CASE_K5);
    wait_solved(200000, "5 users", end_cycle);
    close_slot("5 users", 1'b0, 1'b0);
    run_case(CASE_K1);
    wait_solved(200000, "1 user", end_cycle);
    close_slot("1 user", 1'b0, 1'b0);
    wait_drained(40000, "backpressure");
  endtask

  // The second slot has fewer users, so it also checks that the first slot's words keep their K.
  task automatic test_sym_stall();
    longint end_cycle;
    logic [31:0] status;
    watchdog_cycles = 280000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_hold_low = 1'b1;
    run_case(CASE_K16_A);
    wait_solved(200000, "slot 1", end_cycle);
    close_slot("slot 1", 1'b0, 1'b0);
    run_case(CASE_K5);

    // Hold the decoder off well past the next slot's load, covariance and channel phases.
    wait_clk(12000);
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b1) fail($sformatf("STATUS %h under stall: BUSY and DRAIN should be set", status));
    if (status[7:4] !== 4'd4) fail($sformatf("STATUS %h: slot 2 should hold at the correlation phase (PHASE 4)", status));
    if (sym_taken != 0) fail($sformatf("%0d words taken under stall", sym_taken));
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_DRAINED, "IRQ_STATUS.DRAINED under stall");
    sym_hold_low = 1'b0;
    sym_ready_percent = 100;
    wait_solved(200000, "slot 2", end_cycle);
    close_slot("slot 2", 1'b0, 1'b0);
    wait_drained(20000, "sym stall");
    check_settings();
  endtask

  // A decoder that raises sym_ready in the cycle after it sees sym_valid, so every word waits a cycle
  // with ready low first, then the backpressure slots with ready dropped and raised at random.
  task automatic test_sym_registered();
    longint end_cycle;
    int words;
    watchdog_cycles = 60000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_follow = 1'b1;
    run_case(CASE_K1);
    wait_solved(40000, "registered ready", end_cycle);
    close_slot("registered ready", 1'b0, 1'b0);
    wait_drained(30000, "registered ready");
    sym_follow = 1'b0;
    test_backpressure();

    // No word lost or sent twice
    words = case_out_words[CASE_K1] * 2 + case_out_words[CASE_K5];
    wait_clk(200);
    if (sym_taken != words) fail($sformatf("%0d symbol words taken, %0d sent", sym_taken, words));
  endtask

  task automatic test_spread();
    watchdog_cycles = 200000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    single_slot(CASE_SPREAD, "spread");
  endtask

  // The spread slot clips nothing at the largest-diagonal scale. The strong-user slot then saturates T0's
  // diagonal, the operand, combiner and readout clamps and the reciprocal's clamp, and has negative block
  // pivots. The weak-estimate slot clamps the forward preloads and saturates the matched filter's combiner.
  task automatic test_saturation();
    watchdog_cycles = 260000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    single_slot(CASE_SPREAD, "spread");
    single_slot(CASE_STRONG, "strong user");
    single_slot(CASE_WEAK, "weak estimates");
  endtask

  task automatic flush_sources();
    est_queue.delete();
    smp_queue.delete();
    est_holding = 1'b0;
    smp_holding = 1'b0;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    longint end_cycle;
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
    logic [11:0] unaligned [5] = '{12'h001, 12'h00E, 12'h013, 12'h102, 12'h13F};
    watchdog_cycles = 80000;
    check_reset_values();

    // Settings read back
    for (int k = 1; k <= 16; k++) begin
      apb_write(ADDR_USERS, k);
      expect_register(ADDR_USERS, k, 32'hFFFF_FFFF, "USERS");
    end
    apb_write_refused(ADDR_USERS, 0, "zero users");
    apb_write_refused(ADDR_USERS, 17, "17 users");
    apb_write_refused(ADDR_USERS, 31, "31 users");
    foreach (case_code[0][k]) begin
      apb_write(ADDR_CODE + 12'(4 * k), 32'hA5C3_0F00 ^ (32'h0101_0101 * k) ^ (k << 28));
    end
    apb_write(ADDR_LOADING, 32'h0000_A55A);
    apb_write(ADDR_IRQ_ENABLE, IRQ_BITS);
    check_settings();
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_LOADING, 32'h0000_FFFF);
    expect_register(ADDR_LOADING, 32'hFFFF, 32'hFFFF_FFFF, "LOADING");
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after CTRL written without START");

    // Unused bits read 0 and are ignored
    apb_write(ADDR_USERS, 32'hFFFF_FFE5);
    model_users = 5'd5;
    apb_write(ADDR_LOADING, 32'hFFFF_1234);
    model_loading = 16'h1234;
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFE0);
    model_irq_enable = 5'h0;
    apb_write_refused(ADDR_USERS, 32'hFFFF_FFE0, "K = 0 in the low bits");
    apb_write_refused(ADDR_USERS, 32'h0000_0011, "K = 17");
    check_settings();

    // Transfers straight after one another
    for (int i = 0; i < 4; i++) begin
      apb_now = 1'b1;
      expect_register(ADDR_CODE + 12'(8 * i), model_code[2 * i], 32'hFFFF_FFFF, "CODE, chained read");
      apb_now = 1'b1;
      apb_write(ADDR_CODE + 12'(8 * i + 4), ~model_code[2 * i + 1]);
    end
    check_settings();

    // Unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      apb_read_refused(unmapped[i], "unmapped");
      apb_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end
    foreach (unaligned[i]) begin
      apb_read_refused(unaligned[i], "unaligned");
      apb_write_refused(unaligned[i], 32'h0000_0003, "unaligned");
    end
    check_settings();

    // Refused writes while BUSY
    // The estimate source is held back so the slot waits in the residual load with BUSY set.
    program_case(CASE_K1);
    est_paused = 1'b1;
    queue_junk(1, 0);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b1);
    start_slot(case_est_beats[CASE_K1] + 1, case_smp_beats[CASE_K1]);
    wait_clk(40);
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[7:4] !== 4'd1 || status[3] !== 1'b1) begin
      fail($sformatf("STATUS %h waiting for residuals: expected BUSY, PHASE 1, WAIT_EST", status));
    end
    apb_write_refused(ADDR_USERS, 32'd7, "BUSY");
    apb_write_refused(ADDR_LOADING, 32'h1234, "BUSY");
    apb_write_refused(ADDR_CODE + 12'h00C, 32'hFFFF_0000, "BUSY");
    apb_write_refused(ADDR_CTRL, 32'h1, "START while BUSY");
    check_settings();

    // Sample stream held back in the matched filter
    smp_paused = 1'b1;
    est_paused = 1'b0;
    status = 32'h0;
    for (int polls = 0; polls < 2000 && status[7:4] != 4'd6; polls++) apb_read(ADDR_STATUS, status);
    wait_clk(40);
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[7:4] !== 4'd6 || status[2] !== 1'b1 || status[3] !== 1'b0) begin
      fail($sformatf("STATUS %h waiting for samples: expected BUSY, PHASE 6, WAIT_SMP and no WAIT_EST", status));
    end
    smp_paused = 1'b0;

    // Interrupt status, enable and irq
    wait_solved(40000, "one user", end_cycle);
    while (sym_expect.size() > 0) @(posedge clk);
    wait_clk(8);
    apb_read(ADDR_IRQ_STATUS, status);
    if (status !== 32'h0000_0007) fail($sformatf("IRQ_STATUS %h after the slot, expected SOLVED, DRAINED and DISCARD", status));
    expect_irq(1'b0, "every enable clear");
    for (int b = 0; b < 5; b++) begin
      apb_write(ADDR_IRQ_ENABLE, 32'h1 << b);
      expect_irq(b <= IRQ_DISCARD, $sformatf("enable bit %0d alone", b));
    end
    apb_write(ADDR_IRQ_ENABLE, IRQ_BITS);
    expect_irq(1'b1, "every enable set");
    apb_write(ADDR_IRQ_STATUS, 32'h0000_0000);
    expect_register(ADDR_IRQ_STATUS, 32'h7, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_DISCARD);
    expect_register(ADDR_IRQ_STATUS, 32'h3, 32'hFFFF_FFFF, "IRQ_STATUS after clearing DISCARD");
    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_DRAINED);
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after clearing DRAINED");
    expect_irq(1'b1, "SOLVED still set");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing all");
    expect_irq(1'b0, "every status bit clear");

    // Read-only registers refuse writes
    apb_read(ADDR_SLOT_CYCLES, data);
    if (data == 32'h0) fail("SLOT_CYCLES reads 0 after a slot");
    apb_write_refused(ADDR_ID, 32'h0, "read-only ID");
    apb_write_refused(ADDR_STATUS, 32'hFFFF_FFFF, "read-only STATUS");
    apb_write_refused(ADDR_SLOT_CYCLES, 32'h0, "read-only SLOT_CYCLES");
    expect_register(ADDR_ID, {ID_MAGIC, ID_VERSION, 8'h0}, 32'hFFFF_FFF0, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_FFFF, "STATUS after a write");
    expect_register(ADDR_SLOT_CYCLES, data, 32'hFFFF_FFFF, "SLOT_CYCLES after a write");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS at the end");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    check_settings();
  endtask

  // Each cut stream counts one in STATUS.FRAMING, and a slot can cut one stream on each input, so the count
  // saturates only after 127 slots of about 18,000 cycles. That takes about 30 s, more than sign-off allows
  // for all runs together, so only the framing_saturation run goes that far.
  task automatic test_framing(bit saturate);
    longint end_cycle;
    int consumed;
    int est_left;
    int smp_left;
    int one_beat_slots;
    one_beat_slots = saturate ? 127 : 2;
    watchdog_cycles = 200000 + 20000 * one_beat_slots;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);

    // Beats ahead of the first flag after reset
    program_case(CASE_K1);
    queue_junk(3, 2);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b1);
    wait_clk(50);
    start_slot(case_est_beats[CASE_K1] + 3, case_smp_beats[CASE_K1] + 2);
    wait_solved(40000, "discard after reset", end_cycle);
    close_slot("discard after reset", 1'b1, 1'b0);
    wait_drained(20000, "discard after reset");

    // Estimate source resumes mid-stream after a core reset
    // The sample source carries on too, with the abandoned slot's whole stream, which is dropped.
    run_case(CASE_K1);
    consumed = est_taken;
    while (est_taken < consumed + 100) @(posedge clk);
    core_reset(1.5 * CORE_RESET_MIN_NS);
    est_left = est_queue.size();
    smp_left = smp_queue.size();
    wait_until_ready();
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(CASE_K1);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b1);
    model_slots = 0;
    start_slot(est_left + case_est_beats[CASE_K1], smp_left + case_smp_beats[CASE_K1]);
    wait_solved(40000, "estimates re-framed", end_cycle);
    close_slot("estimates re-framed", 1'b1, 1'b0);
    wait_drained(20000, "estimates re-framed");

    // Sample source resumes mid-stream after a core reset
    run_case(CASE_K1);
    consumed = smp_taken;
    while (smp_taken < consumed + 300) @(posedge clk);
    core_reset(1.5 * CORE_RESET_MIN_NS);
    if (est_queue.size() != 0) fail($sformatf("%0d estimate beats left in the sample phase", est_queue.size()));
    wait_until_ready();
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(CASE_K1);
    smp_left = smp_queue.size();
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b1);
    start_slot(case_est_beats[CASE_K1], smp_left + case_smp_beats[CASE_K1]);
    wait_solved(40000, "samples re-framed", end_cycle);
    close_slot("samples re-framed", 1'b1, 1'b0);
    wait_drained(20000, "samples re-framed");

    // Streams cut short by the next stream's first flag
    // The estimate stream lacks its last 40 beats and the sample stream its last 200. Single flagged beats
    // follow for the one-beat slots, and then a clean slot's streams.
    program_case(CASE_K1);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    repeat (40) void'(est_queue.pop_back());
    repeat (200) void'(smp_queue.pop_back());
    est_left = est_queue.size();
    smp_left = smp_queue.size();
    for (int i = 0; i < one_beat_slots; i++) begin
      est_queue.push_back({1'b1, random32(RNG_TEST), random32(RNG_TEST)});
      smp_queue.push_back({1'b1, random_wide(RNG_TEST)});
    end
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b0);
    start_slot(est_left + 2, smp_left + 2);
    wait_solved(40000, "cut streams", end_cycle);
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAMING);
    expect_irq(1'b1, "FRAMING enabled alone");
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    close_slot("cut streams", 1'b0, 1'b1);
    expect_register(ADDR_STATUS, 32'h0000_0200, 32'h0000_FF00, "STATUS.FRAMING after two cut streams");

    // One-beat streams
    // Each slot takes one flagged beat on each input, and the next flagged beat ends its streams. Two first
    // beats are let in ahead of their STARTs at a time, by the cut and then by every second START, so the
    // other STARTs let in none. With saturate the count reads 254 before the last slot and 255, not 0,
    // after it.
    for (int i = 1; i <= one_beat_slots; i++) begin
      expect_outputs(CASE_K1, 1'b0);
      start_slot(i % 2 == 0 ? 2 : 0, i % 2 == 0 ? 2 : 0);
      wait_solved(40000, "one-beat streams", end_cycle);
      close_slot("one-beat streams", 1'b0, 1'b1);
      expect_register(ADDR_STATUS, {16'h0, 8'(2 + 2 * i > 255 ? 255 : 2 + 2 * i), 8'h0}, 32'h0000_FF00,
                      $sformatf("STATUS.FRAMING after %0d one-beat slots", i));
    end
    wait_drained(20000, "one-beat streams");

    // A clean slot afterwards, which starts with its first beat and, after an even count, the beat behind it
    expect_outputs(CASE_K1, 1'b1);
    start_slot(case_est_beats[CASE_K1] - 2 + one_beat_slots % 2, case_smp_beats[CASE_K1] - 2 + one_beat_slots % 2);
    wait_solved(40000, "after framing errors", end_cycle);
    close_slot("after framing errors", 1'b0, 1'b0);
    wait_drained(20000, "after framing errors");
    expect_register(ADDR_STATUS, {16'h0, saturate ? 8'd255 : 8'(2 + 2 * one_beat_slots), 8'h0}, 32'h0000_FF00,
                    "STATUS.FRAMING after a clean slot");
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after the clean slot", est_queue.size(), smp_queue.size()));
    end
  endtask

  // Core resets that abandon a slot before its streams have begun
  // The sources hold slot A's streams and then slot B's, and carry on through the reset. Each input keeps
  // the abandoned slot in its record, so B's START drops A's whole stream and B is solved from its own.
  // An APB reset alone, while A runs or between the core reset and B's START, leaves the record as it is.
  localparam int APB_NONE   = 0;
  localparam int APB_BEFORE = 1;
  localparam int APB_AFTER  = 2;

  task automatic unbegun_slot(int a, int b, bit est_held, int apb_when);
    longint end_cycle;
    logic [31:0] status;
    int est_before;
    int smp_before;
    int delay;
    int early;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(a);
    est_paused = est_held;
    queue_est(a, 0);
    queue_smp(a, 0);
    queue_est(b, 0);
    queue_smp(b, 0);
    est_before = est_taken;
    smp_before = smp_taken;
    start_slot(case_est_beats[a], case_smp_beats[a]);

    // Reset at a random point before the first estimate beat is offered, or else before the sample phase.
    // The first sample beat is taken about 2,070 cycles after START at K = 1 and 3,230 at K = 2.
    delay = est_held ? 8 + random_below(RNG_TEST, 600) : 20 + random_below(RNG_TEST, 1100 * case_users[a] + 600);
    if (apb_when == APB_BEFORE) begin
      early = random_below(RNG_TEST, delay);
      wait_clk(early);
      #(0.1 + 0.37 * random_below(RNG_TEST, 30));
      apb_reset(APB_RESET_MIN_NS + 0.5 * random_below(RNG_TEST, 20));
      note($sformatf("slot A (%s) APB reset alone %0d cycles after START", case_name[a], early));
      wait_clk(delay - early);
    end else begin
      wait_clk(delay);
    end
    apb_read(ADDR_STATUS, status);
    #(0.1 + 0.37 * random_below(RNG_TEST, 30));
    if (status[0] !== 1'b1 || status[7:4] < 4'd1 || status[7:4] > 4'd5) begin
      fail($sformatf("STATUS %h before the reset: expected BUSY in PHASE 1 to 5", status));
    end
    core_reset(CORE_RESET_MIN_NS);
    if (smp_taken != smp_before) fatal($sformatf("%0d sample beats taken before the reset, which came too late", smp_taken - smp_before));
    if (est_held && est_taken != est_before) fatal("estimate beat taken from a held source");
    note($sformatf("slot A (%s) reset %0d cycles after START in PHASE %0d with %0d of its estimate beats taken",
                   case_name[a], delay, status[7:4], est_taken - est_before));
    est_paused = 1'b0;
    if (apb_when == APB_AFTER) begin
      wait_pclk(1 + random_below(RNG_TEST, 8));
      #(0.1 + 0.37 * random_below(RNG_TEST, 50));
      apb_reset(1.5 * APB_RESET_MIN_NS);
    end
    wait_until_ready();

    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(b);
    expect_outputs(b, 1'b1);
    est_before = est_taken;
    smp_before = smp_taken;
    start_slot(est_queue.size(), smp_queue.size());
    wait_solved(40000, "slot B after the reset", end_cycle);
    close_slot("slot B after the reset", 1'b1, 1'b0);
    wait_drained(20000, "slot B after the reset");
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats of slot B left: B took a stream of A", est_queue.size(), smp_queue.size()));
    end
    note($sformatf("slot B (%s) took %0d estimate and %0d sample beats", case_name[b], est_taken - est_before, smp_taken - smp_before));
  endtask

  // Slots started and abandoned by a core reset before any of their beats arrive. The estimate source holds
  // its streams with valid low, and the sample source presents its streams, which no sample phase reaches.
  task automatic abandon_unbegun(int slots, int c, string what);
    logic [31:0] status;
    int est_before;
    int smp_before;
    est_before = est_taken;
    smp_before = smp_taken;
    for (int n = 1; n <= slots; n++) begin
      apb_write(ADDR_USERS, case_users[c]);
      start_slot(0, 0);
      wait_clk(8 + random_below(RNG_TEST, 600));
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS after START %0d of %s", n, what));
      apb_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1 || status[7:4] !== 4'd1 || status[3] !== 1'b1 || status[15:8] !== 8'h0) begin
        fail($sformatf("STATUS %h after START %0d of %s: expected BUSY, PHASE 1, WAIT_EST and FRAMING 0", status, n, what));
      end
      #(0.1 + 0.37 * random_below(RNG_TEST, 30));
      core_reset(CORE_RESET_MIN_NS);
      wait_until_ready();
    end
    if (est_taken != est_before || smp_taken != smp_before) begin
      fail($sformatf("%s: %0d estimate and %0d sample beats taken", what, est_taken - est_before, smp_taken - smp_before));
    end
  endtask

  // Both resets together while the sources are emptied, which clears the stream record
  task automatic restart_sources();
    #(0.1 + 0.37 * random_below(RNG_TEST, 30));
    fork
      core_reset(CORE_RESET_MIN_NS);
      apb_reset(APB_RESET_MIN_NS + 0.5 * random_below(RNG_TEST, 40));
      begin
        #(5.0);
        flush_sources();
      end
    join
    est_paused = 1'b0;
    smp_paused = 1'b0;
    wait_until_ready();
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
  endtask

  // The stream record at its limit
  // With three slots abandoned, the next START drops three whole streams on each input and takes the fourth.
  // A fourth abandoned slot is beyond the record, so the START after it is a framing error on each input,
  // and so is every START after that until both resets. These slots get zeros on both inputs and take no
  // beat, although the sources then present every stream. Both resets with the sources emptied bring the
  // block back.
  task automatic record_limit(int c, int other);
    longint end_cycle;
    int est_before;
    int smp_before;
    string name;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    est_paused = 1'b1;
    for (int n = 0; n < 3; n++) begin
      queue_est(other, 0);
      queue_smp(other, 0);
    end
    queue_est(c, 0);
    queue_smp(c, 0);
    abandon_unbegun(3, other, "three abandoned slots");
    est_paused = 1'b0;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(c);
    expect_outputs(c, 1'b1);
    start_slot(est_queue.size(), smp_queue.size());
    wait_solved(60000, "slot after three abandoned slots", end_cycle);
    close_slot("slot after three abandoned slots", 1'b1, 1'b0);
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_FF00, "STATUS.FRAMING after three abandoned slots");
    wait_drained(20000, "slot after three abandoned slots");
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after three abandoned slots", est_queue.size(), smp_queue.size()));
    end

    // Four abandoned slots, then three STARTs beyond the record
    restart_sources();
    est_paused = 1'b1;
    for (int n = 0; n < 4; n++) begin
      queue_est(other, 0);
      queue_smp(other, 0);
    end
    abandon_unbegun(4, other, "four abandoned slots");
    for (int n = 0; n < 3; n++) begin
      queue_est(c, 0);
      queue_smp(c, 0);
    end
    est_before = est_taken;
    smp_before = smp_taken;
    est_paused = 1'b0;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(c);
    for (int n = 1; n <= 3; n++) begin
      name = $sformatf("slot %0d beyond the record", n);
      expect_outputs(c, 1'b0);
      start_slot(0, 0);
      if (n == 1) begin
        wait_clk(8 + random_below(RNG_TEST, 600));
        expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAMING, 32'hFFFF_FFFF, "IRQ_STATUS after the START beyond the record");
        expect_register(ADDR_STATUS, 32'h0000_0200, 32'h0000_FF00, "STATUS.FRAMING after the START beyond the record");
      end
      wait_solved(40000, name, end_cycle);
      close_slot(name, 1'b0, 1'b1);
      expect_register(ADDR_STATUS, {16'h0, 8'(2 * n), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name));
    end
    wait_drained(20000, "slots beyond the record");
    if (est_taken != est_before || smp_taken != smp_before) begin
      fail($sformatf("slots beyond the record took %0d estimate and %0d sample beats", est_taken - est_before, smp_taken - smp_before));
    end

    restart_sources();
    run_case(c);
    wait_solved(60000, "slot after both resets", end_cycle);
    close_slot("slot after both resets", 1'b0, 1'b0);
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_FF00, "STATUS.FRAMING after both resets");
    wait_drained(20000, "slot after both resets");
  endtask

  task automatic test_reset_unbegun();
    int first;
    int second;
    watchdog_cycles = 600000;
    first = random_below(RNG_TEST, 2) ? CASE_K1 : CASE_WEAK;
    second = first == CASE_K1 ? CASE_WEAK : CASE_K1;
    unbegun_slot(first, second, 1'b0, APB_NONE);
    unbegun_slot(second, first, 1'b1, APB_NONE);

    // APB resets alone, the sources carrying on
    cut_stream(1'b0, 3 + random_below(RNG_TEST, 30), 1'b1, first, second, 0);
    reset_with_kept_beats(1'b0, 3 + random_below(RNG_TEST, 30), 1'b1, second, first);
    unbegun_slot(first, second, 1'b0, APB_BEFORE);
    unbegun_slot(second, first, 1'b0, APB_AFTER);

    record_limit(first, second);
  endtask

  // Streams cut short
  // Slot a's stream on one input lacks its last beats, so b's first beat arrives while a still needs them.
  // a ends there with its 22 K words, and b and c must be solved from their own streams. The estimate
  // source also holds d's stream, which no START opens. With apb_pulse an APB reset comes while a's
  // stream runs, which must change nothing.
  task automatic cut_stream(bit samples, int missing, bit apb_pulse, int first, int second, int framing_before);
    longint end_cycle;
    int order [4];
    int est_beats;
    int smp_beats;
    int taken_before;
    int pulse_at;
    string name [3];
    name = '{$sformatf("slot a, %0d beat(s) short", missing), "slot b", "slot c"};
    order = '{first, second, first, second};
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    queue_est(order[0], 0);
    if (!samples) repeat (missing) void'(est_queue.pop_back());
    queue_smp(order[0], 0);
    if (samples) repeat (missing) void'(smp_queue.pop_back());
    for (int n = 1; n < 3; n++) begin
      queue_est(order[n], 0);
      queue_smp(order[n], 0);
    end
    queue_est(order[3], 0);

    for (int n = 0; n < 3; n++) begin
      program_case(order[n]);
      expect_outputs(order[n], n != 0);
      est_beats = case_est_beats[order[n]];
      smp_beats = case_smp_beats[order[n]];
      if (n == 0 && samples) smp_beats += 2 - missing;
      if (n == 0 && !samples) est_beats += 2 - missing;
      if (n == 1 && samples) smp_beats -= 2;
      if (n == 1 && !samples) est_beats -= 2;
      taken_before = samples ? smp_taken : est_taken;
      start_slot(est_beats, smp_beats);
      if (n == 0 && apb_pulse) begin
        pulse_at = 1 + random_below(RNG_TEST, (samples ? smp_beats : est_beats) - 10);
        while ((samples ? smp_taken : est_taken) < taken_before + pulse_at) @(posedge clk);
        #(0.1 + 0.37 * random_below(RNG_TEST, 30));
        apb_reset(APB_RESET_MIN_NS + 0.5 * random_below(RNG_TEST, 20));
        note($sformatf("%s: APB reset alone after %0d of its %0s beats", name[0], pulse_at, samples ? "sample" : "estimate"));
      end
      wait_solved(40000, name[n], end_cycle);
      close_slot(name[n], 1'b0, n == 0);
      if (n == 0) begin
        expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 1), 8'h0}, 32'h0000_FF00,
                        $sformatf("STATUS.FRAMING after %s", name[n]));
      end
    end
    wait_drained(20000, samples ? "short sample stream" : "short estimate stream");
    if (est_queue.size() != case_est_beats[order[3]] || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left, expected slot d's %0d estimate beats alone",
                     est_queue.size(), smp_queue.size(), case_est_beats[order[3]]));
    end
    flush_sources();
  endtask

  // A core reset while beats kept for the next slot are in the block
  // Slot a's stream on one input is short, so a ends holding b's flagged beat. The reset loses it, so the
  // next slot (b's settings) gets zeros on that input at once and takes none of the lost stream. c's START
  // drops the rest of it and c is solved from its own streams. With apb_after an APB reset follows the
  // core reset, which must change nothing.
  task automatic reset_with_kept_beats(bit samples, int missing, bit apb_after, int first, int second);
    longint end_cycle;
    int order [3];
    int est_before;
    int smp_before;
    int kept;
    string name [3];
    string stream;
    name = '{$sformatf("slot a, %0d beat(s) short", missing), "slot b after the reset", "slot c"};
    stream = samples ? "sample" : "estimate";
    order = '{first, second, first};
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    queue_est(order[0], 0);
    if (!samples) repeat (missing) void'(est_queue.pop_back());
    queue_smp(order[0], 0);
    if (samples) repeat (missing) void'(smp_queue.pop_back());
    for (int n = 1; n < 3; n++) begin
      queue_est(order[n], 0);
      queue_smp(order[n], 0);
    end

    // Slot a ends on b's flagged beat
    program_case(order[0]);
    expect_outputs(order[0], 1'b0);
    est_before = est_taken;
    smp_before = smp_taken;
    start_slot(case_est_beats[order[0]] + (samples ? 0 : 2 - missing), case_smp_beats[order[0]] + (samples ? 2 - missing : 0));
    wait_solved(40000, name[0], end_cycle);
    close_slot(name[0], 1'b0, 1'b1);
    if (samples) kept = smp_taken - smp_before - (case_smp_beats[order[0]] - missing);
    else kept = est_taken - est_before - (case_est_beats[order[0]] - missing);
    if (kept < 1) fail($sformatf("%s: b's flagged beat not taken when a ended", name[0]));

    // Core reset with the kept beats inside, the sources carrying on
    wait_clk(random_below(RNG_TEST, 1500));
    #(0.1 + 0.37 * random_below(RNG_TEST, 30));
    core_reset(CORE_RESET_MIN_NS + 0.5 * random_below(RNG_TEST, 60));
    note($sformatf("%s reset with %0d kept %0s beat(s) inside", name[0], kept, stream));
    if (apb_after) begin
      wait_pclk(1 + random_below(RNG_TEST, 8));
      #(0.1 + 0.37 * random_below(RNG_TEST, 50));
      apb_reset(APB_RESET_MIN_NS + 0.5 * random_below(RNG_TEST, 20));
    end
    wait_until_ready();

    // b gets zeros on the cut input and its own stream on the other
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(order[1]);
    expect_outputs(order[1], 1'b0);
    est_before = est_taken;
    smp_before = smp_taken;
    start_slot(samples ? case_est_beats[order[1]] : 0, samples ? 0 : case_smp_beats[order[1]]);
    wait_solved(40000, name[1], end_cycle);
    close_slot(name[1], 1'b0, 1'b1);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[1]));
    if ((samples ? smp_taken - smp_before : est_taken - est_before) != 0) begin
      fail($sformatf("%s took beats of the stream lost in the reset", name[1]));
    end

    // c drops the rest of the lost stream
    program_case(order[2]);
    expect_outputs(order[2], 1'b1);
    start_slot(est_queue.size(), smp_queue.size());
    wait_solved(40000, name[2], end_cycle);
    close_slot(name[2], 1'b1, 1'b0);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[2]));
    wait_drained(20000, {stream, " beats kept through a reset"});
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after slot c", est_queue.size(), smp_queue.size()));
    end
  endtask

  task automatic test_short_stream();
    int first;
    int second;
    watchdog_cycles = 600000;
    first = random_below(RNG_TEST, 2) ? CASE_K1 : CASE_WEAK;
    second = first == CASE_K1 ? CASE_WEAK : CASE_K1;
    cut_stream(1'b0, 1, 1'b0, first, second, 0);
    cut_stream(1'b1, 1, 1'b0, second, first, 1);
    reset_with_kept_beats(1'b0, 1, 1'b0, first, second);
    reset_with_kept_beats(1'b1, 1, 1'b0, second, first);
  endtask

  // A lost kept flag and a cut as long as the next stream
  // a (sat_weak) lacks exactly as many estimate beats as b's whole k1 stream holds, so c's first flag comes
  // at the cut's gap after b's lost flag. That piece is then b's whole stream, so c's START drops its rest
  // (DISCARD) and c is solved from its own stream, which must not be dropped as b's.
  task automatic test_kept_tie();
    watchdog_cycles = 300000;
    reset_with_kept_beats(1'b0, case_est_beats[CASE_K1], 1'b0, CASE_WEAK, CASE_K1);
  endtask

  // A first flag inside a whole stream
  // Slot a's streams are whole, but beat k of each also carries the first flag, so a is cut there and b
  // starts from that beat. b's own first flag then comes exactly as many beats after it as a was short,
  // which marks the two pieces as one stream. b is cut at its own flag, and c's START drops the rest
  // of b's streams (DISCARD). b's streams carry random data, which c would take if it were a slot late.
  // Every slot has the same case, so that all estimate streams have one length.
  task automatic flag_inside(int c, int est_at, int smp_at, int framing_before);
    longint end_cycle;
    int est_length;
    int smp_length;
    int est_base;
    int smp_base;
    string name [4] = '{"slot a, flag inside", "slot b", "slot c", "slot d"};
    est_length = case_est_beats[c];
    smp_length = case_smp_beats[c];
    note($sformatf("%s streams, first flags also on estimate beat %0d and sample beat %0d of slot a", case_name[c], est_at, smp_at));
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    est_base = est_queue.size();
    smp_base = smp_queue.size();
    queue_est(c, 0);
    queue_smp(c, 0);
    est_queue[est_base + est_at][64] = 1'b1;
    smp_queue[smp_base + smp_at][192] = 1'b1;
    queue_random_streams(est_length, smp_length);
    for (int n = 0; n < 2; n++) begin
      queue_est(c, 0);
      queue_smp(c, 0);
    end
    program_case(c);

    // a and b are cut, each on both inputs
    expect_outputs(c, 1'b0);
    start_slot(est_at + 2, smp_at + 2);
    wait_solved(40000, name[0], end_cycle);
    close_slot(name[0], 1'b0, 1'b1);
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 2), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[0]));
    expect_outputs(c, 1'b0);
    start_slot(est_length - est_at, smp_length - smp_at);
    wait_solved(40000, name[1], end_cycle);
    close_slot(name[1], 1'b0, 1'b1);
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 4), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[1]));

    // c drops the rest of b's streams, d takes its own
    expect_outputs(c, 1'b1);
    start_slot(2 * est_length - 2, 2 * smp_length - 2);
    wait_solved(40000, name[2], end_cycle);
    close_slot(name[2], 1'b1, 1'b0);
    expect_outputs(c, 1'b1);
    start_slot(est_length, smp_length);
    wait_solved(40000, name[3], end_cycle);
    close_slot(name[3], 1'b0, 1'b0);
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 4), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[3]));
    wait_drained(20000, "flag inside a whole stream");
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after slot d", est_queue.size(), smp_queue.size()));
    end
  endtask

  // Flags at random beats, then on the second and the last beat of a stream. A flag on the last beat
  // leaves b's own first flag directly behind it, so both arrive ahead of b's START.
  task automatic test_flag_inside_stream();
    int c;
    watchdog_cycles = 600000;
    c = random_below(RNG_TEST, 2) ? CASE_K1 : CASE_WEAK;
    flag_inside(c, 1 + random_below(RNG_TEST, case_est_beats[c] - 1), 1 + random_below(RNG_TEST, case_smp_beats[c] - 1), 0);
    c = c == CASE_K1 ? CASE_WEAK : CASE_K1;
    flag_inside(c, case_est_beats[c] - 1, 1, 4);
    flag_inside(c, 1, case_smp_beats[c] - 1, 8);
  endtask

  // A one-beat stream behind a cut stream
  // Slot x's streams lack their last two beats, y's are a single flagged beat each, and z, w and v follow
  // whole. x's START lets in y's and z's first beats, y's START lets in nothing, and z's START the rest of
  // z's streams. x and y end with a framing error and z, w and v are solved from their own streams. w and v
  // differ in K, so w would show taking v's estimate stream.
  task automatic test_one_beat_stream();
    longint end_cycle;
    int order [5] = '{CASE_WEAK, CASE_K1, CASE_WEAK, CASE_K1, CASE_WEAK};
    string name [5] = '{"slot x, two beats short", "slot y, one beat", "slot z", "slot w", "slot v"};
    int est_beats;
    int smp_beats;
    watchdog_cycles = 300000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    queue_est(order[0], 0);
    queue_smp(order[0], 0);
    repeat (2) void'(est_queue.pop_back());
    repeat (2) void'(smp_queue.pop_back());
    queue_random_streams(1, 1);
    for (int n = 2; n < 5; n++) begin
      queue_est(order[n], 0);
      queue_smp(order[n], 0);
    end

    for (int n = 0; n < 5; n++) begin
      program_case(order[n]);
      expect_outputs(order[n], n >= 2);
      case (n)
        0: begin est_beats = case_est_beats[order[0]]; smp_beats = case_smp_beats[order[0]]; end
        1: begin est_beats = 0; smp_beats = 0; end
        2: begin est_beats = case_est_beats[order[2]] - 1; smp_beats = case_smp_beats[order[2]] - 1; end
        default: begin est_beats = case_est_beats[order[n]]; smp_beats = case_smp_beats[order[n]]; end
      endcase
      start_slot(est_beats, smp_beats);
      wait_solved(40000, name[n], end_cycle);
      close_slot(name[n], 1'b0, n < 2);
      expect_register(ADDR_STATUS, {16'h0, 8'(n == 0 ? 2 : 4), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[n]));
    end
    wait_drained(20000, "one-beat stream behind a cut stream");
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after slot v", est_queue.size(), smp_queue.size()));
    end
  endtask

  // A flag inside a stream, then a slot with fewer users
  // Slot a (k5) has a whole estimate stream whose beat k also carries the first flag, with more than b's
  // 320 beats after it. b (k1) takes its whole stream from the rest of a's and never meets the next flag.
  // The unflagged beat that the source then presents marks b's stream as a piece, so b's framing error
  // counts while b still runs. c's START drops the rest of a's stream and b's own (DISCARD). b's streams
  // carry random data, which c would take if it were a slot late.
  task automatic test_split_before_short_slot();
    longint end_cycle;
    int est_at;
    int est_left;
    int est_before;
    string name [4] = '{"slot a, flag inside", "slot b, one user", "slot c", "slot d"};
    watchdog_cycles = 200000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    est_at = 1 + random_below(RNG_TEST, case_est_beats[CASE_K5] - case_est_beats[CASE_K1] - 2);
    est_left = case_est_beats[CASE_K5] - est_at - case_est_beats[CASE_K1];
    note($sformatf("%s estimate stream with a first flag also on beat %0d, %0d beats of it left after slot b",
                   case_name[CASE_K5], est_at, est_left));
    queue_est(CASE_K5, 0);
    queue_smp(CASE_K5, 0);
    est_queue[est_at][64] = 1'b1;
    queue_random_streams(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    for (int n = 0; n < 2; n++) begin
      queue_est(CASE_K1, 0);
      queue_smp(CASE_K1, 0);
    end

    // a is cut at the flag
    program_case(CASE_K5);
    expect_outputs(CASE_K5, 1'b0);
    start_slot(est_at + 2, case_smp_beats[CASE_K5]);
    wait_solved(200000, name[0], end_cycle);
    close_slot(name[0], 1'b0, 1'b1);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[0]));

    // b ends inside a's stream
    // The count is read a few cycles after b's last estimate beat, while b still runs.
    program_case(CASE_K1);
    expect_outputs(CASE_K1, 1'b0);
    est_before = est_taken;
    start_slot(case_est_beats[CASE_K1] - 2, case_smp_beats[CASE_K1]);
    while (est_taken < est_before + case_est_beats[CASE_K1] - 2) @(posedge clk);
    wait_clk(40);
    expect_register(ADDR_STATUS, 32'h0000_0201, 32'h0000_FF01,
                    $sformatf("STATUS.FRAMING and BUSY after the last estimate beat of %s", name[1]));
    wait_solved(40000, name[1], end_cycle);
    close_slot(name[1], 1'b0, 1'b1);
    expect_register(ADDR_STATUS, 32'h0000_0200, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[1]));

    // c drops the rest of a's estimate stream and b's, d takes its own
    program_case(CASE_K1);
    expect_outputs(CASE_K1, 1'b1);
    start_slot(est_left + 2 * case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_solved(40000, name[2], end_cycle);
    close_slot(name[2], 1'b1, 1'b0);
    expect_register(ADDR_STATUS, 32'h0000_0200, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[2]));
    program_case(CASE_K1);
    expect_outputs(CASE_K1, 1'b1);
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_solved(40000, name[3], end_cycle);
    close_slot(name[3], 1'b0, 1'b0);
    expect_register(ADDR_STATUS, 32'h0000_0200, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[3]));
    wait_drained(20000, "flag inside a stream before a slot with fewer users");
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after slot d", est_queue.size(), smp_queue.size()));
    end
  endtask

  // The same slots with the estimate source held back behind b's last beat
  // b's framing error waits for the next beat that the source presents. Released after b's SOLVED, the
  // error counts before c's START. Released after c's START, it counts while c drops the rest of a's
  // stream. Either way c and d take their own streams.
  localparam int SPLIT_COUNT_CYCLES = 40;

  task automatic release_estimates(string what);
    longint presented;
    if (est_valid !== 1'b0) fail($sformatf("%s: estimate source not held", what));
    est_pause_at = -1;
    est_paused = 1'b0;
    wait (est_valid === 1'b1);
    presented = clk_cycles;
    while (irq !== 1'b1 && clk_cycles < presented + SPLIT_COUNT_CYCLES) @(posedge clk);
    if (irq !== 1'b1) begin
      fail($sformatf("%s: no FRAMING irq within %0d cycles of the next estimate beat", what, SPLIT_COUNT_CYCLES));
    end else begin
      note($sformatf("%s: FRAMING irq %0d cycles after the next estimate beat", what, clk_cycles - presented));
    end
  endtask

  task automatic split_held(bit past_start, int framing_before);
    longint end_cycle;
    logic [31:0] status;
    int est_at;
    int est_left;
    int est_before;
    string held;
    string name [4];
    held = past_start ? "source held past c's START" : "source held past b's SOLVED";
    name = '{{"slot a, flag inside, ", held}, {"slot b, one user, ", held}, {"slot c, ", held}, {"slot d, ", held}};
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    est_at = 1 + random_below(RNG_TEST, case_est_beats[CASE_K5] - case_est_beats[CASE_K1] - 2);
    est_left = case_est_beats[CASE_K5] - est_at - case_est_beats[CASE_K1];
    note($sformatf("%s estimate stream with a first flag also on beat %0d, %0d beats of it left after slot b, %s",
                   case_name[CASE_K5], est_at, est_left, held));
    queue_est(CASE_K5, 0);
    queue_smp(CASE_K5, 0);
    est_queue[est_at][64] = 1'b1;
    queue_random_streams(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    for (int n = 0; n < 2; n++) begin
      queue_est(CASE_K1, 0);
      queue_smp(CASE_K1, 0);
    end

    // a is cut at the flag
    program_case(CASE_K5);
    expect_outputs(CASE_K5, 1'b0);
    est_before = est_taken;
    start_slot(est_at + 2, case_smp_beats[CASE_K5]);
    wait_solved(200000, name[0], end_cycle);
    close_slot(name[0], 1'b0, 1'b1);
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 1), 8'h0}, 32'h0000_FF00,
                    $sformatf("STATUS.FRAMING after %s", name[0]));

    // b ends inside a's stream, the source pausing behind its last beat
    // The pause is counted from a's START, because a ends holding one or two of b's beats.
    program_case(CASE_K1);
    expect_outputs(CASE_K1, 1'b0);
    est_pause_at = est_before + est_at + case_est_beats[CASE_K1];
    start_slot(case_est_beats[CASE_K1] - 2, case_smp_beats[CASE_K1]);
    wait_solved(40000, name[1], end_cycle);
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 1), 8'h0}, 32'h0000_FF00,
                    $sformatf("STATUS.FRAMING at the SOLVED of %s", name[1]));
    close_slot(name[1], 1'b0, 1'b0);
    if (est_taken != est_pause_at) fail($sformatf("%s: source paused after beat %0d, not %0d", name[1], est_taken, est_pause_at));

    // Released between the slots
    if (!past_start) begin
      wait_clk(random_below(RNG_TEST, 400));
      apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAMING);
      release_estimates(name[1]);
      expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 2), 8'h0}, 32'h0000_FF01,
                      $sformatf("STATUS.FRAMING and BUSY once the source of %s goes on", name[1]));
      apb_read(ADDR_IRQ_STATUS, status);
      if ((status & ~(32'h1 << IRQ_DRAINED)) !== 32'h1 << IRQ_FRAMING) begin
        fail($sformatf("%s: IRQ_STATUS %h once the source goes on, expected FRAMING alone", name[1], status));
      end
      apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAMING);
      apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
      expect_irq(1'b0, $sformatf("%s: FRAMING cleared", name[1]));
    end

    // c drops the rest of a's estimate stream and b's
    // With the source released after c's START, irq shows FRAMING alone and c's end is polled.
    program_case(CASE_K1);
    expect_outputs(CASE_K1, 1'b1);
    if (past_start) apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAMING);
    start_slot(est_left + 2 * case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    if (past_start) begin
      expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 1), 8'h0}, 32'h0000_FF00,
                      $sformatf("STATUS.FRAMING after the START of %s", name[2]));
      wait_clk(random_below(RNG_TEST, 400));
      release_estimates(name[2]);
      expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 2), 8'h1}, 32'h0000_FF01,
                      $sformatf("STATUS.FRAMING and BUSY once the source of %s goes on", name[2]));
    end
    wait_solved(40000, name[2], end_cycle);
    close_slot(name[2], 1'b1, past_start);
    if (past_start) begin
      apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
      expect_irq(1'b0, $sformatf("%s: FRAMING cleared", name[2]));
    end
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 2), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[2]));

    // d takes its own
    program_case(CASE_K1);
    expect_outputs(CASE_K1, 1'b1);
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_solved(40000, name[3], end_cycle);
    close_slot(name[3], 1'b0, 1'b0);
    expect_register(ADDR_STATUS, {16'h0, 8'(framing_before + 2), 8'h0}, 32'h0000_FF00, $sformatf("STATUS.FRAMING after %s", name[3]));
    wait_drained(20000, {"flag inside a stream before a slot with fewer users, ", held});
    if (est_queue.size() != 0 || smp_queue.size() != 0) begin
      fail($sformatf("%0d estimate and %0d sample beats left after %s", est_queue.size(), smp_queue.size(), name[3]));
    end
  endtask

  task automatic test_split_held_source();
    watchdog_cycles = 400000;
    split_held(1'b0, 0);
    split_held(1'b1, 2);
  endtask

  // Transfers at the end of back substitution
  // These are timed from the bench's own clocks. A transfer whose setup is sampled at pclk edge P reaches
  // the register file a fixed number of core cycles after the first clk edge past P, and a slot held for its
  // last sample beat ends a fixed number of cycles after that beat is taken. So the offset q from that clk
  // edge to the edge where the beat is taken decides the core cycle in which the access lands.
  localparam int END_READ  = 0;
  localparam int END_USERS = 1;
  localparam int END_START = 2;

  // The block still works on the beats it has for some 1,600 cycles, so the last beat is offered only
  // once it waits for that beat alone.
  localparam int HELD_CYCLES = 3000;

  // Number of the first rising clk edge after t, counted as clk_cycles counts them
  function automatic longint clk_edge_after(realtime t);
    if (t < clk_first_rise_ns) return 1;
    return longint'($floor((t - clk_first_rise_ns) / clk_period_ns)) + 2;
  endfunction

  // A setup edge within a nanosecond of a clk edge is not used, because its request would meet the
  // synchronizer's clock edge in the same time step.
  function automatic bit clk_edge_clear(realtime t);
    real phase;
    phase = t - clk_first_rise_ns - clk_period_ns * $floor((t - clk_first_rise_ns) / clk_period_ns);
    return phase > 1.0 && phase < clk_period_ns - 1.0;
  endfunction

  // While the block waits for the held beat, smp_ready is high in every cycle or in every other one.
  // ready_parity gives 2 for every cycle, else the parity of the edges that end a cycle with ready high.
  task automatic ready_parity(output int parity);
    bit level [8];
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #0.1;
      level[i] = smp_ready === 1'b1;
    end
    parity = -1;
    if (level.and()) parity = 2;
    for (int p = 0; p < 2; p++) begin
      bit alternate;
      alternate = 1'b1;
      for (int i = 0; i < 8; i++) alternate &= level[i] == ((i % 2) == p);
      if (alternate) parity = int'((clk_cycles - 7 + p + 1) % 2);
    end
    if (parity < 0) fatal("end of slot: smp_ready follows no pattern while the block waits for the last beat");
  endtask

  // Offers the held last sample beat so that it is taken at clk edge number, and checks that it was.
  task automatic take_last_sample(logic [192:0] beat, longint number);
    int taken;
    do begin
      @(posedge clk);
      #0.1;
    end while (clk_cycles < number - 2);
    smp_queue.push_back(beat);
    taken = smp_taken;
    @(posedge clk);
    #0.1;
    @(posedge clk);
    #0.1;
    if (smp_taken != taken + 1 || clk_cycles != number) fatal($sformatf("end of slot: last beat not taken at edge %0d", number));
  endtask

  // Which side of the slot's end a STATUS read landed on: -1 BUSY still set, 0 BUSY clear with the slot not
  // yet counted in SLOTS, which is only the cycle between BUSY falling and SOLVED rising, and 1 counted.
  function automatic int end_side(logic [31:0] status);
    if (status[0]) return -1;
    return (int'(status[31:16]) == model_slots) ? 0 : 1;
  endfunction

  // One k1 slot held for its last sample beat. The beat is offered q core cycles after the first clk edge
  // past the setup edge of the closing transfer. kind selects a STATUS read, a USERS write of value or a
  // START of the next k1 slot. side is the read's end_side, or -1 for a refused write and 0 for an accepted one.
  task automatic end_of_slot(int kind, int q, logic [31:0] value, output int side);
    logic [192:0] last_beat;
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waits;
    realtime setup_edge;
    longint end_cycle;
    int taken;
    int parity;
    program_case(CASE_K1);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    last_beat = smp_queue.pop_back();
    expect_outputs(CASE_K1, 1'b1);
    taken = smp_taken;
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    while (smp_taken < taken + case_smp_beats[CASE_K1] - 1) @(posedge clk);
    wait_clk(HELD_CYCLES);
    ready_parity(parity);

    setup_edge = pclk_phase_ns + 20.0 * $ceil(($realtime + clk_period_ns * (40 - q) - pclk_phase_ns) / 20.0);
    while (!clk_edge_clear(setup_edge) || (parity < 2 && (clk_edge_after(setup_edge) + q) % 2 != parity)) begin
      setup_edge += 20.0;
    end
    take_last_sample(last_beat, clk_edge_after(setup_edge) + q);
    if (kind == END_START) begin
      queue_est(CASE_K1, 0);
      queue_smp(CASE_K1, 0);
      expect_outputs(CASE_K1, 1'b1);
      est_credit += case_est_beats[CASE_K1];
      smp_credit += case_smp_beats[CASE_K1];
    end
    #(setup_edge - 25.0 - $realtime);
    case (kind)
      END_READ:  apb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, error, aborted, waits);
      END_USERS: apb_transfer(1'b1, ADDR_USERS, value, rdata, error, aborted, waits);
      default:   apb_transfer(1'b1, ADDR_CTRL, 32'h1, rdata, error, aborted, waits);
    endcase
    if (answer_setup_edge - setup_edge > 0.01 || setup_edge - answer_setup_edge > 0.01 || aborted || (kind == END_READ && error)) begin
      fatal($sformatf("end of slot: transfer sampled at %t, not at %t as planned", answer_setup_edge, setup_edge));
    end
    side = (kind == END_READ) ? end_side(rdata) : (error ? -1 : 0);
    if (kind == END_USERS && !error) model_users = value[4:0];
    wait_solved(40000, "slot held for its last sample", end_cycle);
    if (kind != END_START) begin
      close_slot("slot held for its last sample", 1'b0, 1'b0);
      return;
    end

    // The next slot already runs, so SOLVED is cleared without closing the inputs.
    if (error) fail("START written between BUSY falling and SOLVED rising was refused");
    inputs_closed = 1'b0;
    expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_SOLVED, 32'h1D, "IRQ_STATUS after the slot that START ended");
    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_SOLVED);
    model_slots++;
  endtask

  // Finds the offset q at which a transfer lands in the cycle between BUSY falling and SOLVED rising, then
  // writes USERS and then CTRL.START in that cycle.
  task automatic settings_at_solved();
    logic [192:0] last_beat;
    logic [31:0] status;
    longint end_cycle;
    longint offered;
    int taken;
    int parity;
    int lo;
    int hi;
    int q;
    int side;
    int x;

    // Bracket from STATUS reads polled after the last beat
    lo = -1000000;
    hi = 1000000;
    program_case(CASE_K1);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    last_beat = smp_queue.pop_back();
    expect_outputs(CASE_K1, 1'b1);
    taken = smp_taken;
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    while (smp_taken < taken + case_smp_beats[CASE_K1] - 1) @(posedge clk);
    wait_clk(HELD_CYCLES);
    ready_parity(parity);
    offered = clk_cycles + 4;
    if (parity < 2 && offered % 2 != parity) offered++;
    take_last_sample(last_beat, offered);
    do begin
      apb_read(ADDR_STATUS, status);
      x = int'(offered - clk_edge_after(answer_setup_edge));
      if (clk_edge_clear(answer_setup_edge)) begin
        side = end_side(status);
        if (side < 0 && x - 1 < hi) hi = x - 1;
        if (side == 0) begin
          lo = x;
          hi = x;
        end
        if (side > 0 && x + 1 > lo) lo = x + 1;
      end else begin
        @(negedge pclk);
      end
    end while (status[0]);
    if (lo < -100000 || hi > 100000) fatal($sformatf("end of slot: polling gave no bound (%0d to %0d)", lo, hi));
    wait_solved(40000, "first slot held for its last sample", end_cycle);
    close_slot("first slot held for its last sample", 1'b0, 1'b0);
    note($sformatf("end of slot: offsets %0d to %0d after polling", lo, hi));

    // Search with one read a slot, ending on a read that lands in the cycle itself
    side = 1;
    for (int trial = 0; trial < 8 && side != 0; trial++) begin
      if (lo > hi) fatal($sformatf("end of slot: no offset left (%0d to %0d), the slot's length moved", lo, hi));
      q = lo + (hi - lo) / 2;
      end_of_slot(END_READ, q, 32'h0, side);
      if (side < 0) hi = q - 1;
      if (side > 0) lo = q + 1;
    end
    if (side != 0) fatal("end of slot: no read landed between BUSY falling and SOLVED rising");
    note($sformatf("end of slot: a transfer at offset %0d lands between BUSY falling and SOLVED rising", q));

    // USERS written in that cycle is taken, and the ending slot keeps K = 1
    end_of_slot(END_USERS, q, 32'd16, side);
    if (side != 0) fail("USERS written between BUSY falling and SOLVED rising was refused");
    check_settings();

    // START in that cycle begins the next slot
    end_of_slot(END_START, q, 32'h0, side);
    wait_solved(40000, "slot started between BUSY falling and SOLVED rising", end_cycle);
    close_slot("slot started between BUSY falling and SOLVED rising", 1'b0, 1'b0);
    wait_drained(20000, "slots at the end of back substitution");
    check_settings();
  endtask

  task automatic test_settings();
    longint end_cycle;
    logic [31:0] status;
    watchdog_cycles = 420000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_ready_percent = 15;
    run_case(CASE_K16_A);
    wait_clk(100);
    apb_write_refused(ADDR_USERS, 32'd5, "BUSY");
    apb_write_refused(ADDR_CODE, ~case_code[CASE_K16_A][0], "BUSY");
    apb_write_refused(ADDR_LOADING, {16'h0, ~case_loading[CASE_K16_A]}, "BUSY");
    check_settings();
    wait_solved(200000, "16 users", end_cycle);
    close_slot("16 users", 1'b0, 1'b0);

    // Reprogram while the first slot still drains
    program_case(CASE_K5);
    queue_est(CASE_K5, 0);
    queue_smp(CASE_K5, 0);
    expect_outputs(CASE_K5, 1'b1);
    apb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS %h: DRAIN should be set before the second START", status));
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_DRAINED, "IRQ_STATUS.DRAINED while the first slot drains");
    start_slot(case_est_beats[CASE_K5], case_smp_beats[CASE_K5]);
    sym_ready_percent = 70;
    wait_solved(200000, "5 users", end_cycle);
    close_slot("5 users", 1'b0, 1'b0);
    wait_drained(20000, "settings");
    check_settings();

    // Chips of every value at every position, codes past K set, and LOADING other than 16
    run_case(CASE_CODES);
    wait_solved(200000, "free chips", end_cycle);
    close_slot("free chips", 1'b0, 1'b0);
    wait_drained(20000, "free chips");
    check_settings();

    // Settings written in the cycle where back substitution ends
    sym_ready_percent = 100;
    settings_at_solved();
  endtask

  task automatic test_core_reset();
    longint end_cycle;
    logic [31:0] data;
    logic error;
    bit aborted;
    int waits;
    int consumed;
    int est_left;
    int smp_left;
    watchdog_cycles = 200000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_ready_percent = 10;
    run_case(CASE_K5);
    wait_solved(200000, "first slot", end_cycle);

    // SOLVED stays set, so irq is high when the reset comes and must fall with it.
    inputs_closed = 1'b1;
    expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_SOLVED, 32'h1 << IRQ_SOLVED, "IRQ_STATUS.SOLVED of the first slot");
    run_case(CASE_K5);
    consumed = est_taken;
    while (est_taken < consumed + 150) @(posedge clk);
    if (sym_expect.size() == 0) fail("first slot drained before the reset; no output traffic under reset");

    // Reset lands in the middle of a STATUS read
    @(posedge pclk);
    fork
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, aborted, waits);
      begin
        #(60.0 + 4.3);
        core_reset_begin();
      end
    join
    apb_transfer(1'b0, ADDR_USERS, 32'h0, data, error, aborted, waits);
    apb_transfer(1'b1, ADDR_LOADING, 32'h5555, data, error, aborted, waits);
    #(2.5 * CORE_RESET_MIN_NS);
    core_reset_end();

    // Access in the first pclk cycle after the release
    apb_now = 1'b1;
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, aborted, waits);
    wait_until_ready();
    check_reset_values();
    expect_irq(1'b0, "after core reset");

    // The sources carry on, so the next START drops the rest of the abandoned slot's estimates and its
    // whole sample stream, which had not begun.
    est_left = est_queue.size();
    smp_left = smp_queue.size();
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_ready_percent = 100;
    model_slots = 0;
    program_case(CASE_K5);
    queue_est(CASE_K5, 0);
    queue_smp(CASE_K5, 0);
    expect_outputs(CASE_K5, 1'b1);
    start_slot(est_left + case_est_beats[CASE_K5], smp_left + case_smp_beats[CASE_K5]);
    wait_solved(200000, "slot after core reset", end_cycle);
    close_slot("slot after core reset", 1'b1, 1'b0);
    wait_drained(20000, "slot after core reset");
  endtask

  task automatic test_apb_reset();
    longint end_cycle;
    logic [31:0] data;
    logic error;
    bit aborted;
    int waits;
    int consumed;
    watchdog_cycles = clk_cycles + 200000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_ready_percent = 60;
    consumed = est_taken;
    run_case(CASE_K5);
    while (est_taken < consumed + 200) @(posedge clk);

    // Reset lands in the middle of an IRQ_ENABLE write
    @(posedge pclk);
    fork
      apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h3, data, error, aborted, waits);
      begin
        #(20.0 + 7.1);
        apb_reset(1.5 * APB_RESET_MIN_NS);
      end
    join
    if (!aborted) fail("IRQ_ENABLE write finished across the APB reset");

    // Access in the first pclk cycle after the release
    apb_now = 1'b1;
    expect_register(ADDR_USERS, 32'd5, 32'hFFFF_FFFF, "USERS right after APB reset");
    apb_read(ADDR_IRQ_ENABLE, data);
    if (data !== 32'h1 && data !== 32'h3) fail($sformatf("IRQ_ENABLE %h after a write cut by APB reset", data));
    model_irq_enable = data[4:0];
    check_settings();

    // The core slot goes on
    wait_solved(200000, "slot across APB reset", end_cycle);
    close_slot("slot across APB reset", 1'b0, 1'b0);
    wait_drained(20000, "slot across APB reset");
  endtask

  // Brings the block into an arbitrary state: random settings, and a slot started and left at a random point.
  task automatic random_traffic();
    apb_write(ADDR_IRQ_ENABLE, random32(RNG_TEST) & IRQ_BITS);
    apb_write(ADDR_LOADING, random32(RNG_TEST) & 32'hFFFF);
    for (int k = 0; k < 16; k++) apb_write(ADDR_CODE + 12'(4 * k), random32(RNG_TEST));
    apb_write(ADDR_USERS, 32'd1);
    sym_ready_percent = 10 + random_below(RNG_TEST, 90);
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b0);
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_clk(random_below(RNG_TEST, 6000));
  endtask

  // kind: 0 core alone, 1 APB alone, 2 both
  task automatic reset_pulse(int kind, realtime offset);
    #(offset);
    case (kind)
      0: core_reset(CORE_RESET_MIN_NS);
      1: apb_reset(APB_RESET_MIN_NS);
      default: begin
        fork
          core_reset(CORE_RESET_MIN_NS);
          apb_reset(APB_RESET_MIN_NS);
        join
      end
    endcase
  endtask

  // A read of ID in the first pclk cycle after a reset ends: pslverr after a core reset, the right value
  // after an APB reset alone.
  task automatic first_access(int kind);
    logic [31:0] data;
    logic error;
    bit aborted;
    int waits;
    apb_now = 1'b1;
    if (kind == 1) begin
      expect_register(ADDR_ID, {ID_MAGIC, ID_VERSION, 8'h0}, 32'hFFFF_FFF0, "ID in the first cycle after APB reset");
    end else begin
      apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, aborted, waits);
    end
  endtask

  // Minimum resets asserted in steps of step_ns from the setup edge of a LOADING write, over the whole
  // crossing and its answer, each from both phases of pclk against clk. The first transfer after the reset
  // reads USERS, which no access of the cut write could answer.
  task automatic reset_in_crossing(int kind, real step_ns);
    string kind_name [3] = '{"core reset", "APB reset", "both resets"};
    logic [31:0] data;
    logic [31:0] old_loading;
    logic [31:0] new_loading;
    logic error;
    bit aborted;
    int waits;
    int trials;
    trials = 0;
    for (real offset = 0.5; offset < 170.0; offset += step_ns) begin
      for (int phase = 0; phase < 2; phase++) begin
        old_loading = {16'h0, model_loading};
        new_loading = {16'h0, 16'h5A00 ^ 16'(trials)};
        @(posedge pclk);
        if (phase == 1) @(posedge pclk);
        fork
          apb_transfer(1'b1, ADDR_LOADING, new_loading, data, error, aborted, waits);
          reset_pulse(kind, 20.0 + offset);
        join
        apb_now = 1'b1;
        if (kind == 1) begin
          expect_register(ADDR_USERS, {27'h0, model_users}, 32'hFFFF_FFFF,
                          $sformatf("USERS in the first cycle after an APB reset %0.1f ns into a LOADING write", offset));
        end else begin
          apb_transfer(1'b0, ADDR_USERS, 32'h0, data, error, aborted, waits);
        end
        wait_until_ready();
        apb_read(ADDR_LOADING, data);
        if (kind != 1 && data !== 32'h0) begin
          fail($sformatf("%s %0.1f ns into a LOADING write: LOADING %h after reset", kind_name[kind], offset, data));
        end
        if (kind == 1 && data !== old_loading && data !== new_loading) begin
          fail($sformatf("APB reset %0.1f ns into a LOADING write: LOADING %h, neither %h nor %h", offset, data,
                         old_loading, new_loading));
        end
        if (kind != 1) model_reset();
        model_loading = data[15:0];
        trials++;
      end
    end
    note($sformatf("%s at minimum length in %0d places of a write's crossing: checked", kind_name[kind], trials));
  endtask

  task automatic test_reset_min();
    string kind_name [3] = '{"core reset", "APB reset", "both resets"};
    logic [31:0] data;
    logic [31:0] old_loading;
    logic [31:0] new_loading;
    logic error;
    bit aborted;
    int waits;
    logic [31:0] swept_data;
    logic swept_error;
    bit swept_aborted;
    int transfer_cycles;
    longint end_cycle;
    watchdog_cycles = 300000;

    // Minimum resets from a random state
    // The core reset alone comes last. It may abandon a slot whose stream had not begun, which makes the
    // block drop the next whole stream after a START, but the sources are emptied here. The pulses of both
    // resets together in the sweeps below clear that record before the next START.
    for (int kind = 2; kind >= 0; kind--) begin
      random_traffic();
      @(posedge clk);
      reset_pulse(kind, 0.1 + 0.37 * random_below(RNG_TEST, 30));
      first_access(kind);
      wait_until_ready();
      if (kind == 1) begin
        check_settings();
        apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
        wait_solved(40000, "slot across minimum APB reset", end_cycle);
        wait_drained(20000, "slot across minimum APB reset");
        apb_write(ADDR_IRQ_STATUS, IRQ_BITS);
        model_slots++;
      end else begin
        flush_sources();
        check_reset_values();
      end
      note($sformatf("%s at minimum length from a random state: checked", kind_name[kind]));
    end

    // Transfer length without reset
    apb_transfer(1'b1, ADDR_LOADING, 32'h1111, data, error, aborted, waits);
    transfer_cycles = waits + 2;
    model_loading = 16'h1111;
    if (aborted || error) fail("LOADING write before the reset sweep failed");

    // Minimum resets in each pclk cycle of a write and of a read
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle <= transfer_cycles + 1; cycle++) begin
        for (int write = 0; write < 2; write++) begin
          old_loading = {16'h0, model_loading};
          new_loading = {16'h0, random32(RNG_TEST) & 32'hFFFF};
          @(posedge pclk);
          fork
            apb_transfer(write[0], write ? ADDR_LOADING : ADDR_ID, new_loading, swept_data, swept_error, swept_aborted, waits);
            reset_pulse(kind, 20.0 * cycle + 1.3 + 0.9 * random_below(RNG_TEST, 20));
          join
          if (!swept_aborted && !swept_error && !write && swept_data[31:16] !== ID_MAGIC) begin
            fail($sformatf("%s in cycle %0d of a read: ID read %h without pslverr", kind_name[kind], cycle, swept_data));
          end
          first_access(kind);
          wait_until_ready();
          apb_read(ADDR_LOADING, data);
          if (kind != 1 && data !== 32'h0) begin
            fail($sformatf("%s in cycle %0d of a write: LOADING %h after reset", kind_name[kind], cycle, data));
          end
          if (kind == 1 && data !== old_loading && !(write && data === new_loading)) begin
            fail($sformatf("APB reset in cycle %0d of a write: LOADING %h, neither %h nor %h", cycle, data, old_loading, new_loading));
          end
          if (kind == 1 && write && !swept_aborted && !swept_error && data !== new_loading) begin
            fail($sformatf("APB reset after cycle %0d of a write: LOADING %h, written %h", cycle, data, new_loading));
          end
          model_loading = data[15:0];
          if (kind != 1) model_reset();
          apb_write(ADDR_LOADING, 32'h1111 ^ cycle);
        end
      end
      note($sformatf("%s at minimum length in each of %0d cycles of a transfer: checked", kind_name[kind], transfer_cycles + 1));
    end
    check_settings();

    // Minimum resets across each core cycle of the crossing
    for (int kind = 0; kind < 3; kind++) reset_in_crossing(kind, 1.0);
    check_settings();

    // Recovery
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    model_slots = 0;
    flush_sources();
    single_slot(CASE_K1, "slot after minimum resets");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int s = 0; s < 5; s++) rng_state[s] = 32'h9E37_79B9 ^ (32'h0101_0101 * (s + 1));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int s = 0; s < 5; s++) begin
      rng_state[s] = rng_state[s] ^ (32'h2545_F491 * (seed + 1));
      if (rng_state[s] == 0) rng_state[s] = 32'h1;
    end
    for (int c = 0; c < CASES; c++) load_case(c);
    power_on_reset();
    note($sformatf("run %s, seed %0d, clk %0.3f ns, pclk 20 ns from %0.3f ns", test_name, seed, clk_period_ns, pclk_phase_ns));
    case (test_name)
      "workload":     test_workload();
      "one_user":     test_one_user();
      "fewer_users":  test_fewer_users();
      "backpressure": test_backpressure();
      "sym_stall":    test_sym_stall();
      "spread":       test_spread();
      "saturation":   test_saturation();
      "registers":    test_registers();
      "framing":      test_framing(1'b0);
      "framing_saturation": test_framing(1'b1);
      "settings":     test_settings();
      "core_reset":   begin test_core_reset(); test_apb_reset(); end
      "apb_reset":    test_apb_reset();
      "sym_registered": test_sym_registered();
      "reset_unbegun": test_reset_unbegun();
      "short_stream": test_short_stream();
      "flag_inside_stream": test_flag_inside_stream();
      "one_beat_stream": test_one_beat_stream();
      "kept_tie":     test_kept_tie();
      "split_before_short_slot": test_split_before_short_slot();
      "split_held_source": test_split_held_source();
      "reset_min":    test_reset_min();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d symbol words taken, APB wait states up to %0d", sym_taken, apb_wait_max));
    finish_bench();
  end

endmodule
