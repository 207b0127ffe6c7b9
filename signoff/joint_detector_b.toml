# B stepping: the base layout with the pivot floor and the FLOOR flag wired into placed spares
include = ["signoff/joint_detector.limits.toml", "signoff/joint_detector.modes.toml",
           "signoff/joint_detector.common.toml"]
design = "design_b.json"

# The synthesized netlist is the patched RTL's, so equiv compares the metal fix with it.
[files]
synth = "build/bstep/synth/joint_detector.synth.v"
def = "build/bstep/8_bstep.def"
gds = "build/bstep/8_bstep.gds"

# Metal-only change on the routed base
# The B stepping connects spare pins and moved loads from met1, so each such pin gets a new li1-to-met1
# via, and the nets whose pins changed were routed again with new vias on their pins. The vias' li1
# squares lie inside the cells' own li1 pins, and the GDS XOR of every layer through li1 against the
# base finds no difference. The list below is the nets that the check named on the layout of the
# current base, all of them in build/bstep/8_bstep_touched.txt, and it must follow the check's
# failure when the base is rebuilt.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
except = [
  "bstep_*",
  "net134432",
  "spare_133_tie",
  "spare_1_tie",
  "spare_212_tie",
  "spare_227_tie",
  "spare_233_tie",
  "spare_241_tie",
  "spare_246_tie",
  "spare_2_tie",
  "spare_363_tie",
  "spare_377_tie",
  "spare_381_tie",
  "spare_388_tie",
  "spare_39_tie",
  "spare_84_tie",
  "u_regs._0571_",
  "u_rsqrt._0546_",
  "u_rsqrt.pivot_scaled[0]",
  "u_rsqrt.pivot_scaled[10]",
  "u_rsqrt.pivot_scaled[12]",
  "u_rsqrt.pivot_scaled[14]",
  "u_rsqrt.pivot_scaled[15]",
  "u_rsqrt.pivot_scaled[2]",
  "u_rsqrt.pivot_scaled[3]",
  "u_rsqrt.pivot_scaled[4]",
  "u_rsqrt.pivot_scaled[5]",
  "u_rsqrt.pivot_scaled[6]",
  "u_rsqrt.pivot_scaled[8]",
  "u_rsqrt.pivot_scaled[9]",
  "u_rsqrt.valid_scaled",
]
reason = "li1-to-met1 vias on the pins that the B stepping reconnects; the li1 layer itself is unchanged by XOR"
