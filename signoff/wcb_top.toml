# Whewellite-WCB top level
include = "signoff/wcb_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/wcb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/wcb_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/wcb_top_bist.sdc"]

# Bank partition, hardened once and placed four times
[[macro]]
name = "wcb_bank"
lef = "build/wcb_bank/wcb_bank.lef"
gds = "build/wcb_bank/final.gds"
lib = { slow = "build/wcb_bank/views/wcb_bank_SS.lib", typical = "build/wcb_bank/views/wcb_bank_TT.lib", fast = "build/wcb_bank/views/wcb_bank_FF.lib" }

# SRAMs inside the bank
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/sram_model_pkg.sv", "tb/models/sram_model.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_model_pkg.sv", "tb/models/sram_model.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_model_pkg.sv", "tb/models/sram_model.sv", "tb/models/fakeram_256x64.sv"]

# Drain queue SRAM
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/sram_model_pkg.sv", "tb/models/sram_model.sv", "tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and functional mode keeps the clock gates and SRAM enables out of test"

# AHB-Lite inputs that the block does not read: htrans[0] only tells a SEQ transfer from a NONSEQ
# one, which both start an access here, and no register field lies above bit 15 of the write data
# (sweep interval [15:0], retry limit [2:0], BIST backgrounds [3:0], control and status bits 0, 1,
# 8 and 9), so synthesis removes those bits of the core access word
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that no register of the block reads"

# Running flags: each raw reset is also seen by the other clock through a plain wcb_sync, whose
# output changes only on that clock's edges
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fab_n"]
to = ["u_ctrl.u_core_reset_fab_sync.stage1", "u_ctrl.u_fab_reset_core_sync.stage1"]
reason = "outside reset pins sampled as data by a two-flop wcb_sync on the other clock, whose output tells that side that the other domain is running"

# Resets, asserted asynchronously at the pins and released through wcb_reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
reason = "outside pins that reach only two-flop chains: the reset synchronizer of their own clock and the running-flag synchronizer of the other clock"

# Request and acknowledge flags of the AHB-Lite register crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_*_handshake.request_q", "u_ctrl.u_*_handshake.acknowledge_q"]
reason = "four-phase handshake flags, each through a two-flop wcb_sync"

# Request and response words held while the flags are up
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_*_handshake.request_data_q", "u_ctrl.u_*_handshake.response_q"]
reason = "words held stable in the source register while the request is up, captured on the synchronized request or acknowledge"

# Scan data into the banks' chains outside the shift mode. scan_en is held at 0 in the functional and
# BIST modes, so the banks' chain flops take their functional inputs, and the constraints time the
# setup of these ports in the shift mode alone.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func", "bist"]
reason = "scan data that a bank's chain flops take only in the shift mode, with scan_en held at 0 in func and bist"

[files]
synth = "build/wcb_top/synth.v"
odb = "build/wcb_top/final.odb"
gds = "build/wcb_top/final.gds"

# A waiting merge that issues again without a release takes the slots that a walk started by the
# sweep interval would use, which the bench's wait_sweep run times at the media write port
[[fault]]
patch = "tests/faults/waiting_merge_retry.patch"
fails = "bench:run/test=sweep"
