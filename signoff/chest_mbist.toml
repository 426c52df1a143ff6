# Release 1.6: the compact derivative with a memory self-test, in its 185 um L
include = "signoff/chest_mbist.limits.toml"
design = "mbist/design.json"
patience = 3

[files]
synth = "build/chest_mbist/synth/synth.v"
def = "build/chest_mbist/final.def"
gds = "build/chest_mbist/final.gds"

# Static drop: M9 feed points every 50 um on each rail, for the chip's bumps,
# each on a crossing of its rail's M9 and M8 straps, with the bump lattice at
# the offset that leaves the rails the fewest points in the 185 um L (dx 10,
# dy 17 um: 7 on each rail; written by flow/feed_points.py --offset worst)
[power]
sources.VDD = [["M9", 35.455, 47.955], ["M9", 85.455, 47.955], ["M9", 135.455, 47.955], ["M9", 35.455, 97.955], ["M9", 85.455, 97.955], ["M9", 35.455, 147.955], ["M9", 85.455, 147.955]]
sources.VSS = [["M9", 41.705, 41.705], ["M9", 91.705, 41.705], ["M9", 141.705, 41.705], ["M9", 41.705, 91.705], ["M9", 79.205, 91.705], ["M9", 41.705, 141.705], ["M9", 79.205, 141.705]]

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]
vars = { SIGNOFF_MODE = "func", CHEST_CLK_PS = "800", CHEST_FUNC_SCAN_HCLK = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/chest.sdc"]
vars = { SIGNOFF_MODE = "shift", CHEST_CLK_PS = "800", CHEST_FUNC_SCAN_HCLK = "0" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/chest_mbist/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/chest_mbist/src/tb/models/fakeram7_256x256.sv"]

# Scan is stitched in the layout; functional mode holds it off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The address-phase valid flop and the commit and self-test pending flags take the fabric
# reset pin itself, so that nothing is captured while the pin is low; at
# release HTRANS is IDLE and the flop's input is 0 whichever way it samples.
# This entry stands ahead of the reset scheme so that it takes these two.
[[crossing]]
scheme = "other"
from = ["hrst_n"]
to = ["u_ahb.data_valid", "u_ahb.commit_pending", "u_ahb.mbist_pending"]
modes = ["func"]
reason = "the pin only forces these flops to 0 while low; at release the bus is idle, so their input does not change"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset pin enters both domains through a two-flop synchronizer"

# Configuration, status and self-test handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_commit_send.req", "u_cdc.u_commit_receive.ack", "u_cdc.u_status_send.req", "u_cdc.u_status_receive.ack"]
reason = "toggle handshakes between clk and hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_start_send.req", "u_cdc.u_start_receive.ack", "u_cdc.u_result_send.req", "u_cdc.u_result_receive.ack"]
reason = "the self-test's start and result, toggle handshakes of the same kind as the commit and the status"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_commit_send.data", "u_cdc.u_status_send.data"]
reason = "snapshot and status words, held stable until the receiving end's synchronized toggle takes them"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_start_send.data", "u_cdc.u_result_send.data"]
reason = "the select and the result word, held stable until the receiving end's synchronized toggle takes them; the controller and the result register load them only at that take"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HTRANS[1] alone tells a transfer from IDLE and BUSY, and no register has a writable bit above 24"

# Fault runs of the self-test: a second bench of the same top, one or two
# planted faults a run in the level's SRAM models
[[extra_bench]]
top = "chest_mbist_tb"
files = ["build/chest_mbist/src/tb/chest_tb_pkg.sv", "build/chest_mbist/src/tb/chest_ahb_bfm.sv", "build/chest_mbist/src/tb/chest_mbist_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+case=clean_all",
  "+case=sa0_bank0 +fault_kind=sa0 +fault_mem=u_bank0 +fault_addr=17 +fault_bit=5",
  "+case=sa0_hold0 +fault_kind=sa0 +fault_mem=u_hold0 +fault_addr=0 +fault_bit=64",
  "+case=sa1_ram +fault_kind=sa1 +fault_mem=u_ram +fault_addr=255 +fault_bit=31",
  "+case=sa1_hold1_all +fault_kind=sa1 +fault_mem=u_hold1 +fault_addr=200 +fault_bit=131",
  "+case=tfu_bank1 +fault_kind=tfu +fault_mem=u_bank1 +fault_addr=64 +fault_bit=30",
  "+case=tfu_hold1 +fault_kind=tfu +fault_mem=u_hold1 +fault_addr=131 +fault_bit=0",
  "+case=tfd_bank2 +fault_kind=tfd +fault_mem=u_bank2 +fault_addr=1 +fault_bit=12",
  "+case=tfd_hold0 +fault_kind=tfd +fault_mem=u_hold0 +fault_addr=3 +fault_bit=254",
  "+case=cfu_ram_word +fault_kind=cfu +fault_mem=u_ram +fault_addr=40 +fault_bit=7 +fault_addr2=40 +fault_bit2=8",
  "+case=cfu_hold1_255 +fault_kind=cfu +fault_mem=u_hold1 +fault_addr=255 +fault_bit=200 +fault_addr2=12 +fault_bit2=9",
  "+case=cfd_bank3_all +fault_kind=cfd +fault_mem=u_bank3 +fault_addr=9 +fault_bit=0 +fault_addr2=130 +fault_bit2=31",
  "+case=cfd_hold0_word +fault_kind=cfd +fault_mem=u_hold0 +fault_addr=77 +fault_bit=128 +fault_addr2=77 +fault_bit2=127",
  "+case=af_bank3_below +fault_kind=af +fault_mem=u_bank3 +fault_addr=100 +fault_addr2=30",
  "+case=af_hold1_255 +fault_kind=af +fault_mem=u_hold1 +fault_addr=6 +fault_addr2=255",
  "+case=sa1_hold0_unselected +fault_kind=sa1 +fault_mem=u_hold0 +fault_addr=10 +fault_bit=10",
  "+case=two_tfd_bank +fault_kind=tfd +fault_mem=u_bank0 +fault_addr=1 +fault_bit=12 +fault2_kind=tfd +fault2_mem=u_bank0 +fault2_addr=200 +fault2_bit=3",
  "+case=two_tfd_hold +fault_kind=tfd +fault_mem=u_hold1 +fault_addr=3 +fault_bit=254 +fault2_kind=tfd +fault2_mem=u_hold1 +fault2_addr=250 +fault2_bit=7",
  "+case=tfd_cfd_bank +fault_kind=tfd +fault_mem=u_bank1 +fault_addr=9 +fault_bit=3 +fault2_kind=cfd +fault2_mem=u_bank1 +fault2_addr=200 +fault2_bit=4 +fault2_addr2=9 +fault2_bit2=3",
  "+case=tfd_cfd_hold +fault_kind=tfd +fault_mem=u_hold0 +fault_addr=9 +fault_bit=3 +fault2_kind=cfd +fault2_mem=u_hold0 +fault2_addr=200 +fault2_bit=140 +fault2_addr2=9 +fault2_bit2=3",
  "+case=two_cfd_masked +fault_kind=cfd +fault_mem=u_bank2 +fault_addr=5 +fault_bit=1 +fault_addr2=100 +fault_bit2=2 +fault2_kind=cfd +fault2_mem=u_bank2 +fault2_addr=7 +fault2_bit=1 +fault2_addr2=100 +fault2_bit2=2",
  "+case=two_cfd_checker_bank +fault_kind=cfd +fault_mem=u_bank2 +fault_addr=5 +fault_bit=2 +fault_addr2=100 +fault_bit2=2 +fault2_kind=cfd +fault2_mem=u_bank2 +fault2_addr=5 +fault2_bit=3 +fault2_addr2=100 +fault2_bit2=2",
  "+case=two_cfd_checker_hold +fault_kind=cfd +fault_mem=u_hold0 +fault_addr=5 +fault_bit=130 +fault_addr2=100 +fault_bit2=2 +fault2_kind=cfd +fault2_mem=u_hold0 +fault2_addr=5 +fault2_bit=131 +fault2_addr2=100 +fault2_bit2=2",
  "+case=two_groups_all +fault_kind=sa1 +fault_mem=u_ram +fault_addr=3 +fault_bit=2 +fault2_kind=tfu +fault2_mem=u_hold0 +fault2_addr=100 +fault2_bit=9",
]

# Release 1.5's final layout: the same ports, pins, pin order and outline
[frozen]
start = "build/chest_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
