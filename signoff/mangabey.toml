include = "signoff/mangabey.limits.toml"
design = "design.json"
patience = 3

# the routed stage to judge: eco_clock, the repair round after the clock ECO (registers moved off branch nets of the
# clock tree, and delay cells for useful skew where settings.tcl names registers); final or eco before it
[vars]
stage = "eco_clock"

[files]
synth = "build/flow/synth/mangabey.v"
odb = "build/flow/$stage/mangabey.odb"
gds = "build/flow/$stage/mangabey.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "temp_sensor"
lef = "views/temp_sensor.lef"
lib = { slow = "views/temp_sensor_slow_1p08V_125C.lib", typical = "views/temp_sensor_typ_1p20V_25C.lib", fast = "views/temp_sensor_fast_1p32V_m40C.lib" }
model = ["views/temp_sensor_model.sv"]

# The kit's model of the analog pad joins pad and padres both ways. With padres open and pad on AVDD or AVSS the
# flattened netlist holds "assign n = n", which Verilator rejects as circular, so simulation takes a stand-in.
[sim]
models = ["views/io_pad_analog_model.sv"]

# pad cells, at the core supply of each corner and 3.3 V I/O
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/mangabey_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mangabey_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mangabey_capture.sdc"]

# forwarded clock before its pad
[[timing.clock]]
name = "evt_out_clk_divided"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.255]

# scan capture pulses at the shift rate
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# busy flag, sampled by the sender on evt_in_clk
[[timing.port]]
name = "evt_in_busy"
modes = ["func"]
output_ns = [-1.0, 3.0]
load_ff = 10000

# ring output and alert into a board trace and one receiver
[[timing.port]]
name = "ring_out"
modes = ["func"]
load_ff = 5000

[[timing.port]]
name = "alert"
modes = ["func"]
output_ns = [0.0, 50.0]
load_ff = 5000

# tester budget on clk in both scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.macro_pin]]
name = ["u_pad_evt_out_*/pad", "u_pad_evt_in_busy/pad", "u_pad_ring_out/pad", "u_pad_alert/pad"]
reason = "board loads of 10 pF (event output and busy) and 5 pF (ring output and alert) lie above the output pads' own capacitance limit but inside their delay tables"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_fifo.read_gray"]
reason = "the FIFO read pointer crosses in Gray code through sync_2ff into evt_in_clk; it moves one count per pop, so one bit changes per step, and the room count taken from it is never above the true count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_fifo.write_gray"]
reason = "the FIFO write pointer crosses in Gray code through sync_2ff into clk and is published a whole frame at a time, so up to three bits change together and for one clk cycle the synchronized pointer can decode to a value never published; the reader only compares it for inequality and pops at most one word a cycle, and every word below the published pointer is written before it is published, so no pop takes a word at or beyond it (simulation assertion read_below_published in event_fifo)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_event_fifo.storage"]
reason = "FIFO words are written before the write pointer that covers them is published, and a pop takes at most one word a cycle and never one at or beyond the published pointer (simulation assertion read_below_published)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.table_req_toggle", "u_core.u_step_scheduler.table_ack_toggle"]
reason = "table commands and their answers cross as one toggle each way through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.table_write", "u_core.table_addr", "u_core.table_wdata"]
reason = "the ring holds the command until the answer returns, and the core takes it only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_step_scheduler.table_rdata"]
reason = "the core holds the read data until the next command, and the ring takes it only after the synchronized answer toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.evt_length_error", "u_core.evt_overrun"]
reason = "STATUS.LENGTH_ERROR and STATUS.OVERRUN are sticky levels, synchronized into ring_clk"

[[crossing]]
scheme = "static"
from = ["u_core.step_count"]
reason = "the engine loads STEPS only while it is held in engine reset, which lasts longer than any ring write to STEPS takes to settle (Mangabey-POS interface, section Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.engine_reset"]
modes = ["func"]
reason = "ENGINE_RESET is a ring_clk register, gated into the reset of the clk and evt_in_clk domains and released through their reset_sync"

# Each core supply pad feeds the core ring at its own position, so the drop is judged from the real pads.
# The points follow the floorplan with a 1,905.12 um core and move with it.
[power]
sources.VDD = [["TopMetal2", 685.0, 2293.0], ["TopMetal1", 2293.0, 730.0], ["TopMetal2", 553.0, 337.88], ["TopMetal1", 337.88, 1413.0]]
sources.VSS = [["TopMetal2", 1945.0, 2279.0], ["TopMetal1", 2279.0, 1900.0], ["TopMetal2", 1696.0, 351.88], ["TopMetal1", 351.88, 1143.0]]
sources.AVDD = [["Metal3", 2057.56, 320.0]]
sources.AVSS = [["Metal3", 2187.56, 320.0]]

# scan is stitched into the placed database
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the functional compare holds scan and the test clock muxes off"

# The extra rule decks take over an hour on this die, and a release run of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
