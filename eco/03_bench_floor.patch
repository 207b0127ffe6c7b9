B stepping bench: the floor run and its case generator, included from jd_tb and run after a test given +floor, and the saturation run's slots with the floored model's symbols and FLOOR (make bstep-refresh rewrites it against tb/)

--- /dev/null
+++ b/tb/gen_floor_case.py
@@ -0,0 +1,141 @@
+#!/usr/bin/env python3
+"""Generate the B stepping's floor cases from the model test's interferer slot, and its saturation cases
+from the committed ones with the floor on, at build time."""
+
+import argparse
+import os
+import sys
+
+os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
+os.environ.setdefault("OMP_NUM_THREADS", "1")
+
+ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
+sys.path.insert(0, os.path.join(ROOT, "model"))
+
+import case_io
+import gen_cases
+import jd_model as m
+import scenario
+import test_model
+
+SEED = 100
+FLOOR_SLOT = (16, test_model.INTERFERENCE_FLOOR_DB)
+EDGE_SLOT = (4, 14.0)
+
+# name: slot, floor in the expected symbols
+CASES = {
+    "floor_20db": (FLOOR_SLOT, True),
+    "floor_20db_base": (FLOOR_SLOT, False),
+    "floor_edge": (EDGE_SLOT, True),
+}
+
+# The saturation run reads these from the copy, and every other run reads the committed cases
+SATURATION = ["spread", "sat_strong", "sat_weak"]
+UNCHANGED = ["k16_a", "k16_b", "k1", "k5", "k10_codes"]
+BLOCK_FLOORS = "sat_strong"
+BASE_SYMBOLS = "base_symbols"
+
+
+def run(users, interference, floor):
+    slot = scenario.make_slot(SEED, users, [0.0] * users, interference)
+    result = m.run_slot(slot["residual"], slot["taps"], slot["samples"], slot["codes"], gen_cases.LOADING,
+                        floor=floor)
+    return slot, result
+
+
+def pivots_of(result):
+    return [int(p) for p in result["cov_factor"]["pivots"]] + [int(p) for p in result["block"]["pivots"]]
+
+
+def check(name, result, other):
+    """The floor case must floor only pivots below 256 and change most symbols. The edge case must keep
+    pivots between 256 and 511, which a wrong threshold would floor, and give the base symbols."""
+    failures = []
+    pivots = pivots_of(result)
+    floors = result["cov_factor"]["floors"] + result["block"]["floors"]
+    small = [p for p in pivots if p >> 8 == 0]
+    near = [p for p in pivots if p >> 9 == 0 and p >> 8 == 1]
+    changed = sum(a != b for a, b in zip(result["words"], other["words"]))
+    saturated = {point: count for point, count in result["saturated"].items() if count}
+    if saturated:
+        failures.append(f"{name}: saturation at {saturated}")
+    if name == "floor_20db":
+        if not small or floors != len(small):
+            failures.append(f"{name}: {floors} floors for {len(small)} pivots below 256")
+        if any(m.rsqrt(p, floor=True)[:2] != m.rsqrt(256)[:2] for p in small):
+            failures.append(f"{name}: a floored pivot does not act as 256")
+        if changed < len(result["words"]) // 2:
+            failures.append(f"{name}: the floor changes only {changed} of {len(result['words'])} words")
+    if name == "floor_edge" and (small or floors or not near or changed):
+        failures.append(f"{name}: {len(small)} pivots below 256, {len(near)} from 256 to 511, {changed} words"
+                        " differ from the base")
+    print(f"{name}: covariance pivots {pivots[:8]}, {floors} floored to 256 (entry 1, y0 = {m.TABLE[1]},"
+          f" r = {m.rsqrt(256)[0]}), {len(near)} pivots from 256 to 511, {changed} of {len(result['words'])}"
+          " words differ from the other revision")
+    return failures
+
+
+def run_case(case, floor):
+    return m.run_slot(case["residual"], case["taps"], case["samples"], case["codes"], case["loading"], floor=floor)
+
+
+def write_floors(folder, header, floors):
+    with open(os.path.join(folder, "floor.hex"), "w") as out:
+        out.write(f"// {header}, pivots floored\n{floors:08x}\n")
+
+
+def saturation_cases(base, cases):
+    """Each saturation slot keeps the committed stimulus and takes the floored model's symbols, with
+    the count of floored pivots that sets FLOOR. A copy with the base symbols and no floors goes to
+    base_symbols for the bad run. Every committed case must still match the model, and the cases that
+    the other runs read unchanged must floor nothing."""
+    failures = []
+    for name in SATURATION + UNCHANGED:
+        case = case_io.read_case(os.path.join(base, name))
+        result = run_case(case, False)
+        if result["words"] != case["words"] or list(result["last"]) != case["last"]:
+            failures.append(f"{name}: the committed symbols differ from the model's")
+        floored = run_case(case, True)
+        floors = floored["cov_factor"]["floors"] + floored["block"]["floors"]
+        changed = sum(a != b for a, b in zip(floored["words"], result["words"]))
+        print(f"{name}: {floored['cov_factor']['floors']} covariance and {floored['block']['floors']} block pivots"
+              f" floored, {changed} of {len(result['words'])} words differ from the base")
+        if name in UNCHANGED:
+            if floors or changed:
+                failures.append(f"{name}: the floor acts on a case that the other runs read unchanged")
+            continue
+        if name == BLOCK_FLOORS and (not floored["block"]["floors"] or not changed):
+            failures.append(f"{name}: no block pivot floored or no word changed")
+        for folder, symbols, count, revision in [(os.path.join(cases, name), floored, floors, "B stepping"),
+                                                 (os.path.join(cases, BASE_SYMBOLS, name), result, 0, "base")]:
+            header = (f"generated by tb/gen_floor_case.py from the committed case {name}, symbols of the"
+                      f" {revision}; do not edit")
+            case_io.write_case(folder, header, case["users"], case["loading"], case["codes"], case["residual"],
+                               case["taps"], case["samples"], symbols["words"], symbols["last"])
+            write_floors(folder, header, count)
+    return failures
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
+    parser.add_argument("--base", default=os.path.join("tests", "cases"), help="the committed cases")
+    args = parser.parse_args()
+    failures = saturation_cases(args.base, args.cases)
+    for name, ((users, interference), floor) in CASES.items():
+        slot, result = run(users, interference, floor)
+        _, other = run(users, interference, not floor)
+        revision = "B stepping" if floor else "base"
+        header = (f"generated by tb/gen_floor_case.py, case {name}, seed {SEED}, {interference:.0f} dB interferer,"
+                  f" symbols of the {revision}; do not edit")
+        case_io.write_case(os.path.join(args.cases, name), header, users, gen_cases.LOADING, slot["codes"],
+                           slot["residual"], slot["taps"], slot["samples"], result["words"], result["last"])
+        if floor:
+            failures += check(name, result, other)
+    for failure in failures:
+        print(f"FAIL {failure}")
+    return 1 if failures else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tb/jd_tb.sv
+++ b/tb/jd_tb.sv
@@ -932,6 +932,9 @@
     end
   endtask
 
+  // Set for a slot of the saturation run whose pivots the floor reaches
+  bit floor_expected = 1'b0;
+
   // Reads IRQ_STATUS after a slot, checks SOLVED and the expected error bits, and clears them.
   task automatic do_close_slot(string what, bit discard_expected, bit framing_expected);
     logic [31:0] status;
@@ -940,7 +943,9 @@
     if (status[IRQ_SOLVED] !== 1'b1) fail($sformatf("%s: IRQ_STATUS %h without SOLVED", what, status));
     if (status[IRQ_DISCARD] !== discard_expected) fail($sformatf("%s: IRQ_STATUS %h, DISCARD should be %b", what, status, discard_expected));
     if (status[IRQ_FRAMING] !== framing_expected) fail($sformatf("%s: IRQ_STATUS %h, FRAMING should be %b", what, status, framing_expected));
-    if (status[IRQ_FLOOR] !== 1'b0 || status[31:5] !== 27'h0) fail($sformatf("%s: IRQ_STATUS %h has reserved bits set", what, status));
+    // A slot with a framing error runs on undefined data, whose pivots the floor may reach.
+    if (!framing_expected && status[IRQ_FLOOR] !== floor_expected) fail($sformatf("%s: IRQ_STATUS %h, FLOOR should be %b", what, status, floor_expected));
+    if (status[31:5] !== 27'h0) fail($sformatf("%s: IRQ_STATUS %h has reserved bits set", what, status));
     apb_write(ADDR_IRQ_STATUS, status & ~(32'h1 << IRQ_DRAINED));
     if (model_irq_enable == 5'h1 << IRQ_SOLVED) do_expect_irq(1'b0, $sformatf("%s: SOLVED cleared", what));
     model_slots++;
@@ -1212,9 +1217,9 @@
   task automatic test_saturation();
     watchdog_cycles = 260000;
     apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
-    single_slot(CASE_SPREAD, "spread");
-    single_slot(CASE_STRONG, "strong user");
-    single_slot(CASE_WEAK, "weak estimates");
+    saturation_slot(CASE_SPREAD, "spread");
+    saturation_slot(CASE_STRONG, "strong user");
+    saturation_slot(CASE_WEAK, "weak estimates");
   endtask
 
   task automatic flush_sources();
@@ -2324,6 +2329,8 @@
     single_slot(CASE_K1, "slot after minimum resets");
   endtask
 
+  `include "jd_tb_floor.svh"
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     for (int s = 0; s < 5; s++) rng_state[s] = 32'h9E37_79B9 ^ (32'h0101_0101 * (s + 1));
@@ -2357,6 +2364,7 @@
       "reset_min":    test_reset_min();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
+    if ($test$plusargs("floor")) test_floor();
     note($sformatf("%0d symbol words taken, APB wait states up to %0d", sym_taken, apb_wait_max));
     finish_bench();
   end
--- /dev/null
+++ b/tb/jd_tb_floor.svh
@@ -0,0 +1,140 @@
+// B stepping: the floor run after the chosen test when +floor is given, and the saturation run's slots
+
+  // Floor cases
+  // tb/gen_floor_case.py writes them at build time, so they are read from the build folder. In the
+  // floor case covariance pivots 1 to 7 lie below 256 and the symbols are the model's with the floor on.
+  // The edge case has pivots from 266 up and gives the same symbols in both revisions.
+  localparam int FLOOR_CASES = 2;
+  localparam int FLOOR_HIT   = 0;
+  localparam int FLOOR_EDGE  = 1;
+
+  string        floor_name [FLOOR_CASES] = '{"floor_20db", "floor_edge"};
+  string        floor_folder [FLOOR_CASES] = '{"build/bstep/src/tests/cases/floor_20db",
+                                               "build/bstep/src/tests/cases/floor_edge"};
+  logic [65:0]  floor_est [FLOOR_CASES * EST_MAX];
+  logic [193:0] floor_smp [FLOOR_CASES * SMP_MAX];
+  logic [33:0]  floor_out [FLOOR_CASES * OUT_MAX];
+  logic [32:0]  floor_settings [FLOOR_CASES * SETTINGS_MAX];
+  int           floor_users [FLOOR_CASES];
+  int           floor_est_beats [FLOOR_CASES];
+  int           floor_smp_beats [FLOOR_CASES];
+  int           floor_out_words [FLOOR_CASES];
+
+  task automatic load_floor_case(int c);
+    for (int i = 0; i < EST_MAX; i++) floor_est[c * EST_MAX + i] = {2'b10, 64'h0};
+    for (int i = 0; i < SMP_MAX; i++) floor_smp[c * SMP_MAX + i] = {2'b10, 192'h0};
+    for (int i = 0; i < OUT_MAX; i++) floor_out[c * OUT_MAX + i] = {2'b10, 32'h0};
+    for (int i = 0; i < SETTINGS_MAX; i++) floor_settings[c * SETTINGS_MAX + i] = {1'b1, 32'h0};
+    $readmemh({floor_folder[c], "/est.hex"}, floor_est, c * EST_MAX);
+    $readmemh({floor_folder[c], "/smp.hex"}, floor_smp, c * SMP_MAX);
+    $readmemh({floor_folder[c], "/out.hex"}, floor_out, c * OUT_MAX);
+    $readmemh({floor_folder[c], "/regs.hex"}, floor_settings, c * SETTINGS_MAX);
+
+    floor_est_beats[c] = 0;
+    while (floor_est_beats[c] < EST_MAX && floor_est[c * EST_MAX + floor_est_beats[c]][65] == 1'b0) floor_est_beats[c]++;
+    floor_smp_beats[c] = 0;
+    while (floor_smp_beats[c] < SMP_MAX && floor_smp[c * SMP_MAX + floor_smp_beats[c]][193] == 1'b0) floor_smp_beats[c]++;
+    floor_out_words[c] = 0;
+    while (floor_out_words[c] < OUT_MAX && floor_out[c * OUT_MAX + floor_out_words[c]][33] == 1'b0) floor_out_words[c]++;
+    for (int i = 0; i < SETTINGS_MAX; i++) begin
+      if (floor_settings[c * SETTINGS_MAX + i][32] !== 1'b0) fatal($sformatf("case %s: settings file is short", floor_folder[c]));
+    end
+    floor_users[c] = int'(floor_settings[c * SETTINGS_MAX][4:0]);
+    if (floor_users[c] < 1 || floor_users[c] > 16 || floor_est_beats[c] != 256 + 64 * floor_users[c] ||
+        floor_smp_beats[c] != SMP_MAX || floor_out_words[c] != 22 * floor_users[c]) begin
+      fatal($sformatf("case %s: K %0d, %0d estimate beats, %0d sample beats, %0d output words", floor_folder[c],
+                      floor_users[c], floor_est_beats[c], floor_smp_beats[c], floor_out_words[c]));
+    end
+    note($sformatf("case %s: K %0d, %0d output words", floor_folder[c], floor_users[c], floor_out_words[c]));
+  endtask
+
+  task automatic run_floor_case(int c);
+    apb_write(ADDR_USERS, floor_settings[c * SETTINGS_MAX][31:0]);
+    apb_write(ADDR_LOADING, floor_settings[c * SETTINGS_MAX + 1][31:0]);
+    for (int k = 0; k < 16; k++) apb_write(ADDR_CODE + 12'(4 * k), floor_settings[c * SETTINGS_MAX + 2 + k][31:0]);
+    for (int i = 0; i < floor_est_beats[c]; i++) est_queue.push_back(floor_est[c * EST_MAX + i][64:0]);
+    for (int i = 0; i < floor_smp_beats[c]; i++) smp_queue.push_back(floor_smp[c * SMP_MAX + i][192:0]);
+    slot_count++;
+    for (int i = 0; i < floor_out_words[c]; i++) begin
+      sym_expect.push_back(floor_out[c * OUT_MAX + i][32:0]);
+      sym_label.push_back($sformatf("slot %0d (%s) word %0d", slot_count, floor_name[c], i));
+      sym_care.push_back(1'b1);
+    end
+    start_slot(floor_est_beats[c], floor_smp_beats[c]);
+  endtask
+
+  task automatic test_floor();
+    longint end_cycle;
+    logic [31:0] status;
+    watchdog_cycles = clk_cycles + 200000;
+    void'($value$plusargs("floor_case=%s", floor_folder[FLOOR_HIT]));
+    for (int c = 0; c < FLOOR_CASES; c++) load_floor_case(c);
+
+    // Pivots just above the floor leave FLOOR clear and give the base symbols
+    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
+    run_floor_case(FLOOR_EDGE);
+    wait_solved(100000, "edge slot", end_cycle);
+    close_slot("edge slot", 1'b0, 1'b0);
+    wait_drained(20000, "edge slot");
+
+    // FLOOR enabled alone raises irq in the covariance phase, long before SOLVED
+    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FLOOR);
+    expect_irq(1'b0, "FLOOR enabled, no floor yet");
+    run_floor_case(FLOOR_HIT);
+    wait_irq(20000, "FLOOR");
+    apb_read(ADDR_STATUS, status);
+    if (status[0] !== 1'b1 || status[7:4] !== 4'd2) fail($sformatf("STATUS %h when FLOOR rose: expected BUSY in PHASE 2", status));
+    expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FLOOR, 32'hFFFF_FFFF, "IRQ_STATUS in the floor slot");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED);
+    wait_solved(200000, "floor slot", end_cycle);
+    inputs_closed = 1'b1;
+    expect_register(ADDR_IRQ_STATUS, 32'h9, 32'hFFFF_FFFD, "IRQ_STATUS after the floor slot");
+    wait_drained(20000, "floor slot");
+    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_SOLVED);
+    model_slots++;
+    expect_register(ADDR_STATUS, {16'(model_slots), 16'h0}, 32'hFFFF_00FF, "STATUS after the floor slot");
+    expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FLOOR, 32'hFFFF_FFFF, "IRQ_STATUS with FLOOR left");
+
+    // Enable and irq
+    apb_write(ADDR_IRQ_ENABLE, IRQ_BITS & ~(32'h1 << IRQ_FLOOR));
+    expect_irq(1'b0, "every enable but FLOOR");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FLOOR);
+    expect_irq(1'b1, "FLOOR enabled alone");
+
+    // Sticky until a one is written to bit 3
+    apb_write(ADDR_IRQ_STATUS, 32'h0);
+    expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FLOOR, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
+    apb_write(ADDR_IRQ_STATUS, IRQ_BITS & ~(32'h1 << IRQ_FLOOR));
+    expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_FLOOR, 32'hFFFF_FFFF, "IRQ_STATUS after clearing the other bits");
+    expect_irq(1'b1, "FLOOR still set");
+    apb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_FLOOR);
+    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing FLOOR");
+    expect_irq(1'b0, "FLOOR cleared");
+
+    // A later slot without a small pivot leaves it clear
+    apb_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SOLVED | 32'h1 << IRQ_FLOOR);
+    single_slot(CASE_K1, "after the floor");
+  endtask
+
+  // Saturation slots
+  // The floor reaches 23 block pivots of sat_strong, so the three slots are read again from the cases that
+  // tb/gen_floor_case.py writes with the floor on. Each holds its count of floored pivots in floor.hex, and
+  // FLOOR must be set after a slot with any. close_slot writes the status back, which clears FLOOR, and the
+  // read after it checks that it did. make bstep-bench-bad points +saturation_cases at the base symbols.
+  string       saturation_folder = "build/bstep/src/tests/cases";
+  logic [32:0] saturation_floors [1];
+
+  task automatic saturation_slot(int c, string what);
+    void'($value$plusargs("saturation_cases=%s", saturation_folder));
+    case_folder[c] = saturation_folder;
+    load_case(c);
+    saturation_floors[0] = {1'b1, 32'h0};
+    $readmemh({saturation_folder, "/", case_name[c], "/floor.hex"}, saturation_floors);
+    if (saturation_floors[0][32] !== 1'b0) fatal($sformatf("case %s: no floor count in %s", case_name[c], saturation_folder));
+    floor_expected = saturation_floors[0][31:0] != 0;
+    note($sformatf("case %s from %s: %0d pivots floored, FLOOR %b expected", case_name[c], saturation_folder,
+                   saturation_floors[0][31:0], floor_expected));
+    single_slot(c, what);
+    floor_expected = 1'b0;
+    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_FLOOR, $sformatf("IRQ_STATUS.FLOOR after %s", what));
+  endtask
