# Layout and [frozen] of release 1.3, top: written by flow/eco/frozen_except.py
# from the start layout and the changed one; do not edit by hand.
design = "designs/fp_top.json"

[files]
synth = "build/fp_top/1_synth.v"
def = "build/fp_top/6_final.def"
gds = "build/fp_top/6_final.gds"

[frozen]
start = "build/base-1.2/build/fp_top/6_final.def"
keep = [
  "ports",
  "pins",
  "pin_order",
  "outline",
  "placement",
  "clock_tree",
]
except = [
  "spare_*",
]
reason = """spare_*: the spare cells that release 1.3 adds (specification, Spare cells)"""
