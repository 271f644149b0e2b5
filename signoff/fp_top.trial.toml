# Layout and [frozen] of the metal-only trial on release 1.3, top: written by flow/eco/frozen_except.py
# from the start layout and the changed one; do not edit by hand.
design = "designs/fp_top.rev1.json"

[files]
synth = "build/trial/fp_top/1_synth.v"
def = "build/trial/fp_top/6_final.def"
gds = "build/trial/fp_top/6_final.gds"

[frozen]
start = "build/fp_top/6_final.def"
keep = [
  "base_layers",
  "pins",
  "pin_order",
  "outline",
  "ports",
]
except = [
]
reason = """a change of the metal layers alone: every cell of the start stays, so nothing is excepted"""
