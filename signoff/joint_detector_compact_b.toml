# B stepping of the compact derivative: the derivative's layout with the pivot floor and the FLOOR
# flag wired into its placed spares, by the same metal-only ECO stage as the base's B stepping
include = ["signoff/joint_detector_compact.limits.toml", "signoff/joint_detector.modes.toml",
           "signoff/joint_detector.common.toml"]
design = "design_b.json"

# The synthesized netlist is the patched RTL's, so equiv compares the metal fix with it.
[files]
synth = "build/bstep/synth/joint_detector.synth.v"
def = "build/compact/bstep/8_bstep.def"
gds = "build/compact/bstep/8_bstep.gds"

# Metal-only change on the routed derivative
# As on the base's B stepping, each reconnected spare pin and moved load gets a new li1-to-met1 via
# inside the cell's own li1 pin, and the GDS XOR of every layer through li1 against the
# derivative's base finds no difference. The list below is the nets that the check named on the
# layout of the current derivative, all of them in build/compact/bstep/8_bstep_touched.txt, and it
# must follow the check's failure when the derivative is rebuilt.
[frozen]
start = "build/compact/flow/7_eco.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
except = [
  "bstep_*",
  "net133085",
  "spare_0_tie",
  "spare_120_tie",
  "spare_160_tie",
  "spare_1_tie",
  "spare_201_tie",
  "spare_204_tie",
  "spare_280_tie",
  "spare_2_tie",
  "spare_321_tie",
  "spare_34_tie",
  "spare_353_tie",
  "spare_3_tie",
  "spare_91_tie",
  "u_regs._0571_",
  "u_rsqrt._0544_",
  "u_rsqrt.pivot_scaled[10]",
  "u_rsqrt.pivot_scaled[11]",
  "u_rsqrt.pivot_scaled[12]",
  "u_rsqrt.pivot_scaled[13]",
  "u_rsqrt.pivot_scaled[14]",
  "u_rsqrt.pivot_scaled[15]",
  "u_rsqrt.pivot_scaled[1]",
  "u_rsqrt.pivot_scaled[2]",
  "u_rsqrt.pivot_scaled[3]",
  "u_rsqrt.pivot_scaled[4]",
  "u_rsqrt.pivot_scaled[6]",
  "u_rsqrt.pivot_scaled[7]",
  "u_rsqrt.valid_scaled",
]
reason = "li1-to-met1 vias on the pins that the B stepping reconnects; the li1 layer itself is unchanged by XOR"
