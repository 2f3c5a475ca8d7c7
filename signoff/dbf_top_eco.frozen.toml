# Written by flow/top/eco_frozen.py (make eco-frozen) from the release 1.0 layout and the
# layout after the ECO; do not edit by hand.
# cells added: 110, 105 of them the new
# cones (eco_cr1_*), the rest repair buffers; no flop is added and no start cell moves.

[frozen]
start = "build/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "change request CR-1 as an ECO on the routed top of release 1.0: the start cells listed were taken out, the old fan-in cones of the changed registers and the hold buffers that the timing repair took off setup paths"
except = [
  # old fan-in cones of the changed registers (63)
  "_07273_",
  "_07823_",
  "_07824_",
  "_07825_",
  "_07826_",
  "_07827_",
  "_07828_",
  "_07829_",
  "_07830_",
  "_07831_",
  "_07833_",
  "_07834_",
  "_07835_",
  "_07836_",
  "_07837_",
  "_07838_",
  "_07839_",
  "_07840_",
  "_07841_",
  "_07842_",
  "_07843_",
  "_08864_",
  "_09005_",
  "_09006_",
  "_09007_",
  "_09008_",
  "_09009_",
  "_09010_",
  "_09011_",
  "_09012_",
  "_09013_",
  "_09014_",
  "_09015_",
  "_09016_",
  "_09017_",
  "_09018_",
  "_09019_",
  "_09020_",
  "_09021_",
  "_09022_",
  "_09023_",
  "_09024_",
  "_09025_",
  "_09026_",
  "_09027_",
  "_09028_",
  "_09029_",
  "_09030_",
  "_09031_",
  "_09032_",
  "_09033_",
  "_09212_",
  "_09339_",
  "_09345_",
  "_09346_",
  "_09347_",
  "hold10502",
  "hold10537",
  "hold10562",
  "hold10626",
  "hold10646",
  "hold9534",
  "hold9714",
  # cells that the timing repair took out (2)
  "hold8507",
  "hold8562",
]
