# Release 1.2: the noise report ECO on release 1.1's routed block
include = "signoff/chest_noise.limits.toml"
design = "eco/noise/design.json"
patience = 3

[files]
synth = "build/chest_noise/synth/synth.v"
def = "build/chest_noise/final.def"
gds = "build/chest_noise/final.gds"

# Static drop: M9 feed points every 50 um on each rail, for the chip's bumps,
# each on a crossing of its rail's M9 and M8 straps
# (written by flow/feed_points.py, make feed-points)
[power]
sources.VDD = [["M9", 22.955, 22.955], ["M9", 72.955, 22.955], ["M9", 122.955, 22.955], ["M9", 172.955, 22.955], ["M9", 22.955, 72.955], ["M9", 72.955, 72.955], ["M9", 122.955, 72.955], ["M9", 172.955, 72.955], ["M9", 22.955, 122.955], ["M9", 72.955, 122.955], ["M9", 22.955, 172.955], ["M9", 72.955, 172.955]]
sources.VSS = [["M9", 41.705, 29.205], ["M9", 91.705, 29.205], ["M9", 141.705, 29.205], ["M9", 191.705, 29.205], ["M9", 41.705, 79.205], ["M9", 91.705, 79.205], ["M9", 141.705, 79.205], ["M9", 191.705, 79.205], ["M9", 41.705, 129.205], ["M9", 91.705, 129.205], ["M9", 41.705, 179.205], ["M9", 91.705, 179.205]]

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/chest.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# Scan is stitched in the layout; functional mode holds it off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The address-phase valid flop and the commit pending flag take the fabric
# reset pin itself, so that nothing is captured while the pin is low; at
# release HTRANS is IDLE and the flop's input is 0 whichever way it samples.
# This entry stands ahead of the reset scheme so that it takes these two.
[[crossing]]
scheme = "other"
from = ["hrst_n"]
to = ["u_ahb.data_valid", "u_ahb.commit_pending"]
modes = ["func"]
reason = "the pin only forces these flops to 0 while low; at release the bus is idle, so their input does not change"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset pin enters both domains through a two-flop synchronizer"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_commit_send.req", "u_cdc.u_commit_receive.ack", "u_cdc.u_status_send.req", "u_cdc.u_status_receive.ack"]
reason = "toggle handshakes between clk and hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_commit_send.data", "u_cdc.u_status_send.data"]
reason = "snapshot and status words, held stable until the receiving end's synchronized toggle takes them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HTRANS[1] alone tells a transfer from IDLE and BUSY, and no register has a writable bit above 24"

# Release 1.1's final layout, which the ECO keeps but for the cells it adds
# and removes
[frozen]
start = "build/chest/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new registers, each a new sink of its clock tree
  "u_pdp.noise_total*", "u_pdp.noise_passes*", "u_pdp.noise_restart*", "u_cdc.noise*",
  "u_cdc.passes*", "u_cdc.u_status_send.data[14]*", "u_cdc.u_status_send.data[15]*", "u_cdc.u_status_send.data[16]*",
  "u_cdc.u_status_send.data[17]*", "u_cdc.u_status_send.data[18]*", "u_cdc.u_status_send.data[19]*", "u_cdc.u_status_send.data[20]*",
  "u_cdc.u_status_send.data[21]*", "u_cdc.u_status_send.data[22]*", "u_cdc.u_status_send.data[23]*", "u_cdc.u_status_send.data[24]*",
  "u_cdc.u_status_send.data[25]*", "u_cdc.u_status_send.data[26]*", "u_cdc.u_status_send.data[27]*", "u_cdc.u_status_send.data[28]*",
  "u_cdc.u_status_send.data[29]*", "u_cdc.u_status_send.data[30]*", "u_cdc.u_status_send.data[31]*", "u_cdc.u_status_send.data[32]*",
  "u_cdc.u_status_send.data[33]*", "u_cdc.u_status_send.data[34]*", "u_cdc.u_status_send.data[35]*", "u_cdc.u_status_send.data[36]*",
  "u_cdc.u_status_send.data[37]*", "u_cdc.u_status_send.data[38]*", "u_cdc.u_status_send.data[39]*", "u_cdc.u_status_send.data[40]*",
  "u_cdc.u_status_send.data[41]*", "u_cdc.u_status_send.data[42]*", "u_cdc.u_status_send.data[43]*", "u_cdc.u_status_send.data[44]*",
  "u_cdc.u_status_send.data[45]*", "u_cdc.u_status_send.data[46]*", "u_cdc.u_status_send.data[47]*", "u_cdc.u_status_send.data[48]*",
  "u_cdc.u_status_send.data[49]*", "u_ahb.noise*", "u_ahb.passes*",
  # the read-data and address-decode gates of release 1.1 that the new cones
  # replace, with their repair buffers, as flow/eco_noise.tcl sweeps them
  # (written by flow/noise_except.py from eco_removed.txt, make noise-except)
  "_058403_", "_058406_", "_058409_", "_058412_", "_058413_", "_058415_", "_058420_", "_058421_",
  "_058424_", "_058425_", "_058427_", "_058428_", "_058429_", "_058430_", "_058431_", "_058432_",
  "_058433_", "_058434_", "_058435_", "_058436_", "_058437_", "_058814_", "_058815_", "_058816_",
  "_069740_", "_070512_", "_070513_", "_070520_", "_070521_", "_070522_", "_070523_", "_070524_",
  "_070525_", "_070526_", "_070527_", "_070528_", "_070529_", "_070530_", "_070531_", "_070532_",
  "_070533_", "_070534_", "_070535_", "_070536_", "_070537_", "_070538_", "_070539_", "_070540_",
  "_070541_", "_070542_", "_070543_", "_070544_", "_070545_", "_070546_", "_070547_", "_070548_",
  "_070549_", "_070550_", "_070551_", "_070552_", "_070553_", "_070554_", "_070555_", "_070556_",
  "_070557_", "_076754_", "_088432_", "_088433_", "_088434_", "_088435_", "_088436_", "_088437_",
  "hold6320", "rebuffer1307", "rebuffer1312", "rebuffer1656", "rebuffer1699", "rebuffer1700", "rebuffer1701", "rebuffer1859",
  "rebuffer1925",
]
reason = "the ECO adds the new registers with their cones, repair and hold buffers and fill, and removes the swept read-mux gates and the fill it replaces"

# Figures of the ECO, bounded from the estimate in runs/eco-noise-1.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 2600
