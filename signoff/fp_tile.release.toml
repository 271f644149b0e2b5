# Layout and [frozen] of release 1.3, tile: written by flow/eco/frozen_except.py
# from the start layout and the changed one; do not edit by hand.

[files]
synth = "build/fp_tile/1_synth.v"
def = "build/fp_tile/6_final.def"
gds = "build/fp_tile/6_final.gds"

[frozen]
start = "build/base-1.2/build/fp_tile/6_final.def"
keep = [
  "ports",
  "pins",
  "pin_order",
  "outline",
  "placement",
  "logic",
]
except = [
  "spare_*",
]
reason = """spare_*: the spare cells that release 1.3 adds (specification, Spare cells)"""
