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
  localparam int CASES         = 6;
  localparam int CASE_K16_A    = 0;
  localparam int CASE_K16_B    = 1;
  localparam int CASE_K1       = 2;
  localparam int CASE_K5       = 3;
  localparam int CASE_SPREAD   = 4;
  localparam int CASE_CODES    = 5;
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
  string       case_name [CASES] = '{"k16_a", "k16_b", "k1", "k5", "spread", "k10_codes"};
  string       case_folder [CASES] = '{"tests/cases", "tests/cases", "tests/cases", "tests/cases", "tests/cases", "tests/cases"};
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
  int  est_taken = 0;
  bit  est_holding = 1'b0;
  bit  est_paused = 1'b0;

  always @(posedge clk) begin
    if (core_live && est_holding && est_ready === 1'b1) begin
      if (est_credit <= 0) begin
        fail($sformatf("estimate beat taken with no slot open (beat %h)", est_queue[0]));
      end
      est_credit--;
      est_taken++;
      void'(est_queue.pop_front());
      est_holding = 1'b0;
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
  int  smp_taken = 0;
  bit  smp_holding = 1'b0;
  bit  smp_paused = 1'b0;

  always @(posedge clk) begin
    if (core_live && smp_holding && smp_ready === 1'b1) begin
      if (smp_credit <= 0) begin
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
  // Every word is compared with the model in order. The block shows a word for one cycle and then leaves
  // a gap. A word not taken is shown again right after the gap, and sym_data and sym_last hold from its
  // first showing until it is taken.
  logic [32:0] sym_expect [$];
  string       sym_label [$];
  bit          sym_care [$];
  int  sym_ready_percent = 100;
  bit  sym_hold_low = 1'b0;
  int  sym_taken = 0;
  bit  sym_pending = 1'b0;
  logic [32:0] sym_pending_word;
  bit  sym_shown_1 = 1'b0;
  bit  sym_shown_2 = 1'b0;

  always @(posedge clk) begin
    if (core_live && rst_n === 1'b1) begin
      if ($isunknown(sym_valid)) fail("sym_valid unknown");
      if (sym_valid === 1'b1 && sym_shown_1) fail("sym_valid high in two cycles in a row");
      if (sym_pending && {sym_last, sym_data} !== sym_pending_word) begin
        fail($sformatf("symbol word %h changed to %h before it was taken", sym_pending_word, {sym_last, sym_data}));
      end
      if (sym_pending && sym_shown_2 && !sym_shown_1 && sym_valid !== 1'b1) begin
        fail("refused symbol word not shown again after the gap");
      end
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        sym_taken++;
        sym_pending = 1'b0;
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
      end else if (sym_valid === 1'b1) begin
        sym_pending = 1'b1;
        sym_pending_word = {sym_last, sym_data};
      end
      sym_shown_2 = sym_shown_1;
      sym_shown_1 = sym_valid === 1'b1;
    end else begin
      sym_pending = 1'b0;
      sym_shown_1 = 1'b0;
      sym_shown_2 = 1'b0;
    end
    sym_ready <= !sym_hold_low && random_below(RNG_SYM, 100) < sym_ready_percent;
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

  task automatic expect_outputs(int c, bit care);
    slot_count++;
    for (int i = 0; i < case_out_words[c]; i++) begin
      sym_expect.push_back(out_image[c * OUT_MAX + i][32:0]);
      sym_label.push_back($sformatf("slot %0d (%s) word %0d", slot_count, case_name[c], i));
      sym_care.push_back(care);
    end
  endtask

  // Writes START and opens the inputs for the given number of beats.
  task automatic do_start_slot(int est_beats, int smp_beats);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waits;
    est_credit += est_beats;
    smp_credit += smp_beats;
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
    watchdog_cycles = 200000;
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

  task automatic test_sym_stall();
    longint end_cycle;
    logic [31:0] status;
    watchdog_cycles = 280000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_hold_low = 1'b1;
    run_case(CASE_K16_A);
    wait_solved(200000, "slot 1", end_cycle);
    close_slot("slot 1", 1'b0, 1'b0);
    run_case(CASE_K16_B);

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
  endtask

  task automatic test_spread();
    watchdog_cycles = 200000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    single_slot(CASE_SPREAD, "spread");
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

  task automatic test_framing();
    longint end_cycle;
    logic [31:0] status;
    int consumed;
    watchdog_cycles = 200000;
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
    run_case(CASE_K1);
    consumed = est_taken;
    while (est_taken < consumed + 100) @(posedge clk);
    core_reset(1.5 * CORE_RESET_MIN_NS);
    smp_queue.delete();
    smp_holding = 1'b0;
    wait_until_ready();
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(CASE_K1);
    consumed = est_queue.size();
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b1);
    model_slots = 0;
    start_slot(consumed + case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_solved(40000, "estimates re-framed", end_cycle);
    close_slot("estimates re-framed", 1'b1, 1'b0);
    wait_drained(20000, "estimates re-framed");

    // Sample source resumes mid-stream after a core reset
    run_case(CASE_K1);
    consumed = smp_taken;
    while (smp_taken < consumed + 300) @(posedge clk);
    core_reset(1.5 * CORE_RESET_MIN_NS);
    est_queue.delete();
    est_holding = 1'b0;
    wait_until_ready();
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    program_case(CASE_K1);
    consumed = smp_queue.size();
    queue_est(CASE_K1, 0);
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b1);
    start_slot(case_est_beats[CASE_K1], consumed + case_smp_beats[CASE_K1]);
    wait_solved(40000, "samples re-framed", end_cycle);
    close_slot("samples re-framed", 1'b1, 1'b0);
    wait_drained(20000, "samples re-framed");

    // A first flag in the middle of each stream
    program_case(CASE_K1);
    queue_est(CASE_K1, 0);
    est_queue[est_queue.size() - 40][64] = 1'b1;
    queue_smp(CASE_K1, 0);
    smp_queue[smp_queue.size() - 200][192] = 1'b1;
    expect_outputs(CASE_K1, 1'b0);
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_solved(40000, "mid-stream flags", end_cycle);
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAMING);
    expect_irq(1'b1, "FRAMING enabled alone");
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    close_slot("mid-stream flags", 1'b0, 1'b1);
    expect_register(ADDR_STATUS, 32'h0000_0200, 32'h0000_FF00, "STATUS.FRAMING after two mid-stream flags");
    wait_drained(20000, "mid-stream flags");

    // Enough mid-stream flags to saturate the count
    program_case(CASE_K1);
    queue_est(CASE_K1, 0);
    for (int i = 1; i < est_queue.size(); i++) est_queue[i][64] = 1'b1;
    queue_smp(CASE_K1, 0);
    expect_outputs(CASE_K1, 1'b0);
    start_slot(case_est_beats[CASE_K1], case_smp_beats[CASE_K1]);
    wait_solved(40000, "saturating flags", end_cycle);
    close_slot("saturating flags", 1'b0, 1'b1);
    expect_register(ADDR_STATUS, 32'h0000_FF00, 32'h0000_FF00, "STATUS.FRAMING saturated");
    wait_drained(20000, "saturating flags");

    // A clean slot afterwards
    single_slot(CASE_K1, "after framing errors");
    expect_register(ADDR_STATUS, 32'h0000_FF00, 32'h0000_FF00, "STATUS.FRAMING after a clean slot");
  endtask

  task automatic test_settings();
    longint end_cycle;
    logic [31:0] status;
    watchdog_cycles = 260000;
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
  endtask

  task automatic test_core_reset();
    longint end_cycle;
    logic [31:0] data;
    logic error;
    bit aborted;
    int waits;
    int consumed;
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
    flush_sources();
    wait_until_ready();
    check_reset_values();
    expect_irq(1'b0, "after core reset");
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_ready_percent = 100;
    model_slots = 0;
    single_slot(CASE_K5, "slot after core reset");
  endtask

  task automatic test_apb_reset();
    longint end_cycle;
    logic [31:0] data;
    logic error;
    bit aborted;
    int waits;
    watchdog_cycles = 200000;
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
    sym_ready_percent = 60;
    run_case(CASE_K5);
    while (est_taken < 200) @(posedge clk);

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
    for (int kind = 0; kind < 3; kind++) begin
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
      "registers":    test_registers();
      "framing":      test_framing();
      "settings":     test_settings();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "reset_min":    test_reset_min();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d symbol words taken, APB wait states up to %0d", sym_taken, apb_wait_max));
    finish_bench();
  end

endmodule
