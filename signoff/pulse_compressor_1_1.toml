# Sign-off configuration of release 1.1, the inverse-engine scaling ECO on release 1.0.
# Its database and sources are built by make at commit 40fc025 (eco/README.rst).
include = ["signoff/pulse_compressor.limits.toml", "signoff/power_sources.toml",
  "signoff/pulse_compressor_1_1.removed.toml"]
design = "eco/design.json"
patience = 4

# The build folder; -D build=FOLDER judges another build of the same flow
[vars]
build = "build/pulse_compressor_1_1"

[files]
synth = "$build/synth.v"
odb = "$build/eco.odb"
gds = "$build/views/pulse_compressor.gds"

# Layout decks
# The kit's extra rule tables run flat on one thread. On this 4.7 mm2 die one of them
# (front-end rules, 179 checks) had finished 45 checks after 2 h 48 min, so a whole run
# can't end with them. They are left out for this design of over 10,000 cells, as the
# release bar leaves them out; each run prints that they were.
[decks]
extra_rules = false

# The ECO's start: release 1.0's routed database, which make rebuilds from the frozen sources.
# Its exceptions, in the included list, are the start cells of the logic that the change
# replaces, which no longer drive anything once the new cones take their registers.
[frozen]
start = "build/pulse_compressor/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the logic that the change replaces drives nothing and is removed"

# Goals of the change, sized in the specification's section Release 1.1 ECO
[[goal]]
figure = "bench_compressed_peak"
min = 4000

[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_moved"
max = 0

# The ECO routes about 3,100 nets again itself, and the detailed router moves the wires of
# about half as many neighbours around them, which sign-off counts too
[[goal]]
figure = "nets_rerouted"
max = 5500

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; functional mode holds scan and test low"

# Input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link_receiver.u_fifo.g_write_sync*.u_sync.d"]
reason = "Gray write pointer of the input FIFO into two-stage synchronizers on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_link_receiver.u_fifo.memory*"]
reason = "a FIFO word enters the head register only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_receiver.u_fifo.g_pop_sync*.u_sync.d"]
reason = "Gray pop pointer of the input FIFO back to clk_acq for the credit return"

# Status FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sender.u_fifo.g_write_sync*.u_sync.d"]
reason = "Gray write pointer of the status FIFO into two-stage synchronizers on clk_acq"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.u_fifo.memory*"]
reason = "a status word enters sts_data only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sender.u_fifo.g_pop_sync*.u_sync.d"]
reason = "Gray pop pointer of the status FIFO back to clk_core"

# Reset pins
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_acq_n"]
modes = ["shift"]
reason = "test_mode takes each local reset straight from its pin, and the tester holds both pins high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_acq_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer of its own clock, rst_acq_n by one on each clock for the link's two sides"
