# B stepping of the 90 MHz grade: the grade's layout with the pivot floor and the FLOOR flag wired
# into its placed spares, by the same metal-only ECO stage as the base's B stepping
include = ["signoff/joint_detector_fast.limits.toml", "signoff/joint_detector_fast.modes.toml",
           "signoff/joint_detector.common.toml"]
design = "design_fast_b.json"

# The synthesized netlist is the patched RTL's, built with the grade's settings, so equiv compares the
# metal fix with it.
[files]
synth = "build/fast/bstep/synth/joint_detector.synth.v"
def = "build/fast/bstep/8_bstep.def"
gds = "build/fast/bstep/8_bstep.gds"

# Metal-only change on the routed grade
# As on the base's B stepping, each reconnected spare pin and moved load gets a new li1-to-met1 via
# inside the cell's own li1 pin, and the GDS XOR of every layer through li1 against the grade finds
# no difference. The list below is the nets that the check named on the layout of the current grade,
# all of them in build/fast/bstep/8_bstep_touched.txt, and it must follow the check's failure when
# the grade is rebuilt.
[frozen]
start = "build/fast/flow/7_eco.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
except = [
  "bstep_*",
  "net141812",
  "spare_129_tie",
  "spare_178_tie",
  "spare_193_tie",
  "spare_208_tie",
  "spare_215_tie",
  "spare_221_tie",
  "spare_276_tie",
  "spare_310_tie",
  "spare_312_tie",
  "spare_37_tie",
  "spare_38_tie",
  "spare_39_tie",
  "spare_403_tie",
  "spare_42_tie",
  "u_regs._0585_",
  "u_rsqrt._0631_",
  "u_rsqrt.pivot_scaled[13]",
  "u_rsqrt.pivot_scaled[14]",
  "u_rsqrt.pivot_scaled[15]",
  "u_rsqrt.pivot_scaled[2]",
  "u_rsqrt.pivot_scaled[4]",
  "u_rsqrt.pivot_scaled[5]",
  "u_rsqrt.pivot_scaled[6]",
  "u_rsqrt.pivot_scaled[7]",
  "u_rsqrt.pivot_scaled[9]",
  "u_rsqrt.valid_scaled",
]
reason = "li1-to-met1 vias on the pins that the B stepping reconnects; the li1 layer itself is unchanged by XOR"
