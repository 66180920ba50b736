# Sign-off configuration of the pulse compressor and trace store
include = ["signoff/pulse_compressor.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The build folder; -D build=FOLDER judges another build of the same flow
[vars]
build = "build/pulse_compressor"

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

# Compressed peak of a single full-scale chirp A echo at GAIN 5 and INVERSE_SCALE 3
# (specification, section Reference model)
[[goal]]
figure = "bench_compressed_peak"
min = 4000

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

# Own checks seen to fail
[[fault]]
patch = "tests/faults/memory_2048.patch"
command = "make memcheck"
says = "memory set: FAIL"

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
