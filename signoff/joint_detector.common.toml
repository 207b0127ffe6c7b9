# What every level of the joint detector shares: the scan port budgets, the macros, the scan ports
# that the layout inserts, and the crossings. Each level's configuration includes it beside its
# locked limits and the modes of its clock (signoff/joint_detector.modes.toml for the 75 MHz levels,
# signoff/joint_detector_fast.modes.toml for the 90 MHz grade).

# Scan ports carry 30% of their clock's period in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 30.0]

# Memories
# The kit's models print every access, so gate-level runs use the bench's quiet models, which keep its read timing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the macro's typical view limits these pins to 0.04 ns, which no cell meets; they are held to the SDC's max transition"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after global placement"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
to = ["u_bridge.u_request_sync.meta"]
reason = "request of the bridge's four-phase handshake, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_state[1]"]
to = ["u_bridge.u_ack_sync.meta"]
reason = "acknowledge of the handshake, a state bit that stays high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
to = ["u_bridge.u_irq_sync.meta"]
reason = "registered interrupt level, which changes only on a status event or a register write"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
to = ["u_bridge.reg_write", "u_bridge.reg_addr", "u_bridge.reg_wdata"]
reason = "held from the request's rise until the acknowledge returns, and sampled only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_rdata", "u_bridge.held_error"]
to = ["u_bridge.apb_prdata", "u_bridge.apb_pslverr"]
reason = "held from the core's access cycle until the next request, and read only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta", "u_rst_core.released"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.meta", "u_rst_apb.released"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_rst_record.meta", "u_rst_record.released"]
modes = ["func"]
reason = "both reset pins, ORed in one kit gate, into the clk domain for the input streams' record, asserted asynchronously while both are low and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.released"]
to = ["u_bridge.u_core_flag.meta", "u_bridge.u_core_flag.released"]
modes = ["func"]
reason = "the core reset sets the core-in-reset flag at once, and two pclk flops release it"

# In shift the reset pins pass the synchronizers and drive every flop, and the tester holds them still
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the pins reach the reset trees directly"
