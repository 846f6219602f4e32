include = "signoff/quire_irc.limits.toml"
name = "quire_irc-eco"
design = "designs/eco.json"

# the routed netlist simulates at 2 to 3 us/s beside other jobs, so that the history run (17.5
# million pixel cycles) takes up to two and a half hours on it; every time-out is therefore ten
# times the default
patience = 10

[files]
synth = "build/eco/synth/quire_irc.v"
def = "build/layout_eco/final.def"
gds = "build/layout_eco/final.gds"

# the ECO is a scripted change of the routed base; its 11 new flops join existing clock leaves,
# which the requirements allow, so the tree's sinks differ by them alone
[frozen]
start = "build/layout/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_apb_regs.reg_black_en*",
  "u_cfg_xfer.cfg_black_en*",
  "u_dither.black0_stage*",
  "u_dither.black1_stage*",
  "u_dither.loop_pass*",
]
reason = "new flops of the ECO on existing clock leaves, as the requirements allow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/irc_ram_model.v", "sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/irc_ram_model.v", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/irc_ram_model.v", "sim/fakeram_256x128.v"]

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.*"]
reason = "asynchronous pixel reset, asserted at once and released through the pixel domain's two-flop reset synchronizer; the synchronizers are not scanned, so shift mode has the same structure"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_apb_sync.*"]
reason = "the pixel reset also enters a reset synchronizer of its own in the APB domain, so that the APB side releases the bus while the pixel domain is in reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.*"]
reason = "asynchronous APB reset, asserted at once and released through the APB domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.request*"]
reason = "configuration request level from the pixel domain, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.apb_bus_hold*"]
reason = "configuration acknowledge level from the APB domain, held until the request drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.event_counts*"]
reason = "each status event kind crosses as a four-bit gray count that changes one bit per event; changes of one count are at least a pixel period apart, and at most 13 fall in a pclk period, fewer than the 16 after which a count repeats"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.*"]
reason = "programming registers are held while the acknowledge is high, and the pixel shadows load through clock gates enabled from the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.frame_count_offered*"]
reason = "the frame count is loaded as the request rises and is not cleared by the pixel reset; it changes only at the next request, which follows the fall of the acknowledge, a pixel reset of at least 32 pclk cycles or a time-out of 256 pixel cycles without a grant, so it is stable whenever the synchronized request can grant; the APB copy loads through a clock gate enabled from the grant"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_pstrb[2]",
  "apb_pstrb[3]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "the register map has no field above bit 15 and ignores the two low address bits, so these bits and their byte strobes are never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the chains exist only in the layout"

# the revision's own hazard: black taken from the scaled value, which equals the code's test only at unity gain
[[fault]]
patch = "tests/cases/eco_black_from_value.patch"
fails = "bench:run/test=black_level"

[power]
workload = "test=workload"

# each SRAM's power for IR, active at 1 GHz, as the specification gives it; it is added to the
# small clock-pin energy that the fakeram Liberty holds, so the macros' share is slightly high
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# feed points of the assumed bump array (specification, section Power grid): 16 um pads on a
# 50 um pitch per rail, each modelled by five points on each of the two straps under it; the
# list is printed by scripts/bump_sources.py
sources.VDD = [
  ["M9", 9.16, 17.0], ["M9", 9.16, 21.0], ["M9", 9.16, 25.0], ["M9", 9.16, 29.0], ["M9", 9.16, 33.0], ["M9", 19.16, 17.0], ["M9", 19.16, 21.0], ["M9", 19.16, 25.0], ["M9", 19.16, 29.0], ["M9", 19.16, 33.0],
  ["M9", 9.16, 67.0], ["M9", 9.16, 71.0], ["M9", 9.16, 75.0], ["M9", 9.16, 79.0], ["M9", 9.16, 83.0], ["M9", 19.16, 67.0], ["M9", 19.16, 71.0], ["M9", 19.16, 75.0], ["M9", 19.16, 79.0], ["M9", 19.16, 83.0],
  ["M9", 9.16, 117.0], ["M9", 9.16, 121.0], ["M9", 9.16, 125.0], ["M9", 9.16, 129.0], ["M9", 9.16, 133.0], ["M9", 19.16, 117.0], ["M9", 19.16, 121.0], ["M9", 19.16, 125.0], ["M9", 19.16, 129.0], ["M9", 19.16, 133.0],
  ["M9", 59.16, 17.0], ["M9", 59.16, 21.0], ["M9", 59.16, 25.0], ["M9", 59.16, 29.0], ["M9", 59.16, 33.0], ["M9", 69.16, 17.0], ["M9", 69.16, 21.0], ["M9", 69.16, 25.0], ["M9", 69.16, 29.0], ["M9", 69.16, 33.0],
  ["M9", 59.16, 67.0], ["M9", 59.16, 71.0], ["M9", 59.16, 75.0], ["M9", 59.16, 79.0], ["M9", 59.16, 83.0], ["M9", 69.16, 67.0], ["M9", 69.16, 71.0], ["M9", 69.16, 75.0], ["M9", 69.16, 79.0], ["M9", 69.16, 83.0],
  ["M9", 59.16, 117.0], ["M9", 59.16, 121.0], ["M9", 59.16, 125.0], ["M9", 59.16, 129.0], ["M9", 59.16, 133.0], ["M9", 69.16, 117.0], ["M9", 69.16, 121.0], ["M9", 69.16, 125.0], ["M9", 69.16, 129.0], ["M9", 69.16, 133.0],
  ["M9", 109.16, 17.0], ["M9", 109.16, 21.0], ["M9", 109.16, 25.0], ["M9", 109.16, 29.0], ["M9", 109.16, 33.0], ["M9", 119.16, 17.0], ["M9", 119.16, 21.0], ["M9", 119.16, 25.0], ["M9", 119.16, 29.0], ["M9", 119.16, 33.0],
  ["M9", 109.16, 67.0], ["M9", 109.16, 71.0], ["M9", 109.16, 75.0], ["M9", 109.16, 79.0], ["M9", 109.16, 83.0], ["M9", 119.16, 67.0], ["M9", 119.16, 71.0], ["M9", 119.16, 75.0], ["M9", 119.16, 79.0], ["M9", 119.16, 83.0],
  ["M9", 109.16, 117.0], ["M9", 109.16, 121.0], ["M9", 109.16, 125.0], ["M9", 109.16, 129.0], ["M9", 109.16, 133.0], ["M9", 119.16, 117.0], ["M9", 119.16, 121.0], ["M9", 119.16, 125.0], ["M9", 119.16, 129.0], ["M9", 119.16, 133.0],
  ["M9", 159.16, 17.0], ["M9", 159.16, 21.0], ["M9", 159.16, 25.0], ["M9", 159.16, 29.0], ["M9", 159.16, 33.0], ["M9", 169.16, 17.0], ["M9", 169.16, 21.0], ["M9", 169.16, 25.0], ["M9", 169.16, 29.0], ["M9", 169.16, 33.0],
  ["M9", 159.16, 67.0], ["M9", 159.16, 71.0], ["M9", 159.16, 75.0], ["M9", 159.16, 79.0], ["M9", 159.16, 83.0], ["M9", 169.16, 67.0], ["M9", 169.16, 71.0], ["M9", 169.16, 75.0], ["M9", 169.16, 79.0], ["M9", 169.16, 83.0],
  ["M9", 159.16, 117.0], ["M9", 159.16, 121.0], ["M9", 159.16, 125.0], ["M9", 159.16, 129.0], ["M9", 159.16, 133.0], ["M9", 169.16, 117.0], ["M9", 169.16, 121.0], ["M9", 169.16, 125.0], ["M9", 169.16, 129.0], ["M9", 169.16, 133.0],
  ["M9", 209.16, 17.0], ["M9", 209.16, 21.0], ["M9", 209.16, 25.0], ["M9", 209.16, 29.0], ["M9", 209.16, 33.0], ["M9", 219.16, 17.0], ["M9", 219.16, 21.0], ["M9", 219.16, 25.0], ["M9", 219.16, 29.0], ["M9", 219.16, 33.0],
  ["M9", 209.16, 67.0], ["M9", 209.16, 71.0], ["M9", 209.16, 75.0], ["M9", 209.16, 79.0], ["M9", 209.16, 83.0], ["M9", 219.16, 67.0], ["M9", 219.16, 71.0], ["M9", 219.16, 75.0], ["M9", 219.16, 79.0], ["M9", 219.16, 83.0],
  ["M9", 209.16, 117.0], ["M9", 209.16, 121.0], ["M9", 209.16, 125.0], ["M9", 209.16, 129.0], ["M9", 209.16, 133.0], ["M9", 219.16, 117.0], ["M9", 219.16, 121.0], ["M9", 219.16, 125.0], ["M9", 219.16, 129.0], ["M9", 219.16, 133.0],
]
sources.VSS = [
  ["M9", 34.16, 17.0], ["M9", 34.16, 21.0], ["M9", 34.16, 25.0], ["M9", 34.16, 29.0], ["M9", 34.16, 33.0], ["M9", 44.16, 17.0], ["M9", 44.16, 21.0], ["M9", 44.16, 25.0], ["M9", 44.16, 29.0], ["M9", 44.16, 33.0],
  ["M9", 34.16, 67.0], ["M9", 34.16, 71.0], ["M9", 34.16, 75.0], ["M9", 34.16, 79.0], ["M9", 34.16, 83.0], ["M9", 44.16, 67.0], ["M9", 44.16, 71.0], ["M9", 44.16, 75.0], ["M9", 44.16, 79.0], ["M9", 44.16, 83.0],
  ["M9", 34.16, 117.0], ["M9", 34.16, 121.0], ["M9", 34.16, 125.0], ["M9", 34.16, 129.0], ["M9", 34.16, 133.0], ["M9", 44.16, 117.0], ["M9", 44.16, 121.0], ["M9", 44.16, 125.0], ["M9", 44.16, 129.0], ["M9", 44.16, 133.0],
  ["M9", 84.16, 17.0], ["M9", 84.16, 21.0], ["M9", 84.16, 25.0], ["M9", 84.16, 29.0], ["M9", 84.16, 33.0], ["M9", 94.16, 17.0], ["M9", 94.16, 21.0], ["M9", 94.16, 25.0], ["M9", 94.16, 29.0], ["M9", 94.16, 33.0],
  ["M9", 84.16, 67.0], ["M9", 84.16, 71.0], ["M9", 84.16, 75.0], ["M9", 84.16, 79.0], ["M9", 84.16, 83.0], ["M9", 94.16, 67.0], ["M9", 94.16, 71.0], ["M9", 94.16, 75.0], ["M9", 94.16, 79.0], ["M9", 94.16, 83.0],
  ["M9", 84.16, 117.0], ["M9", 84.16, 121.0], ["M9", 84.16, 125.0], ["M9", 84.16, 129.0], ["M9", 84.16, 133.0], ["M9", 94.16, 117.0], ["M9", 94.16, 121.0], ["M9", 94.16, 125.0], ["M9", 94.16, 129.0], ["M9", 94.16, 133.0],
  ["M9", 134.16, 17.0], ["M9", 134.16, 21.0], ["M9", 134.16, 25.0], ["M9", 134.16, 29.0], ["M9", 134.16, 33.0], ["M9", 144.16, 17.0], ["M9", 144.16, 21.0], ["M9", 144.16, 25.0], ["M9", 144.16, 29.0], ["M9", 144.16, 33.0],
  ["M9", 134.16, 67.0], ["M9", 134.16, 71.0], ["M9", 134.16, 75.0], ["M9", 134.16, 79.0], ["M9", 134.16, 83.0], ["M9", 144.16, 67.0], ["M9", 144.16, 71.0], ["M9", 144.16, 75.0], ["M9", 144.16, 79.0], ["M9", 144.16, 83.0],
  ["M9", 134.16, 117.0], ["M9", 134.16, 121.0], ["M9", 134.16, 125.0], ["M9", 134.16, 129.0], ["M9", 134.16, 133.0], ["M9", 144.16, 117.0], ["M9", 144.16, 121.0], ["M9", 144.16, 125.0], ["M9", 144.16, 129.0], ["M9", 144.16, 133.0],
  ["M9", 184.16, 17.0], ["M9", 184.16, 21.0], ["M9", 184.16, 25.0], ["M9", 184.16, 29.0], ["M9", 184.16, 33.0], ["M9", 194.16, 17.0], ["M9", 194.16, 21.0], ["M9", 194.16, 25.0], ["M9", 194.16, 29.0], ["M9", 194.16, 33.0],
  ["M9", 184.16, 67.0], ["M9", 184.16, 71.0], ["M9", 184.16, 75.0], ["M9", 184.16, 79.0], ["M9", 184.16, 83.0], ["M9", 194.16, 67.0], ["M9", 194.16, 71.0], ["M9", 194.16, 75.0], ["M9", 194.16, 79.0], ["M9", 194.16, 83.0],
  ["M9", 184.16, 117.0], ["M9", 184.16, 121.0], ["M9", 184.16, 125.0], ["M9", 184.16, 129.0], ["M9", 184.16, 133.0], ["M9", 194.16, 117.0], ["M9", 194.16, 121.0], ["M9", 194.16, 125.0], ["M9", 194.16, 129.0], ["M9", 194.16, 133.0],
]

[[goal]]
figure = "bench_frame_gpixels_per_s"
min = 1.91

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
