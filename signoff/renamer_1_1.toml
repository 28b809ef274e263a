include = ["signoff/renamer.limits.toml", "signoff/bumps.toml"]
design = "build/renamer_1_1/src/design.json"
patience = 4

# release 1.1: the patched RTL's synthesis and the functional ECO's layout
[files]
synth = "build/renamer_1_1/synth.v"
odb = "build/renamer_1_1/final.odb"
gds = "build/renamer_1_1/final.gds"

# The ECO changes the read-data logic of the APB registers on the routed
# database of 1.0 (its hand-off database). Logic changes by design, so it is
# proved against the new RTL by equiv and rtl; the rest stays as it was.
[frozen]
start = "build/renamer_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old drivers of apb_prdata[0], [1] and [8] and one gate that only they
# read are removed once the new cones drive those outputs (eco/1_1/edits.tcl
# sweeps them; names as 1.0's database has them).
except = ["u_apb_regs/_1970_", "u_apb_regs/_1955_", "u_apb_regs/_1143_", "u_apb_regs/_1969_"]
reason = "old read-data gates of the three changed APB outputs, dead once the 1.1 cones drive them"

# The ECO's own targets. The logic comparison of the two syntheses finds 16
# cells in the changed cones and 4 old gates that only they read. The edit
# touches only the combinational APB read paths, whose 4 ns budgets leave
# them over a nanosecond of slack, so core timing can move only where the
# router shifts a neighbouring wire: the routed ECO of two buffers on the
# database of 6f9aa94 left setup unchanged (Runs, Routed ECO). Setup and
# hold may each lose at most 2 ps against 1.0 (+15.1 and +6.2 ps).
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

# the edit takes the wires of 39 nets; the router may shift some neighbours
[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_ns"
min = 0.0131

[[goal]]
figure = "hold_slack_ns"
min = 0.0042

[[mode]]
name = "func"
sdc = ["flow/constraints/renamer.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/renamer.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sram/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# the control register's reserved bits are ignored on write
[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL bit 3 and bits 31 to 7 are reserved and ignored on write (interface, register map)"

# clock-domain crossings of the APB registers: one request and acknowledge
# handshake carries the control values to the core and read data back
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.control_valid"]
reason = "handshake request, acknowledge and the core's control-valid level, each through a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_second"]
to = ["u_apb_regs.u_core_reset_sync.u_first"]
reason = "the core domain's synchronized reset, seen by the APB side as a level through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.group_width_copy", "u_apb_regs.cluster_width_copy", "u_apb_regs.read_select"]
reason = "held on the APB side from request to acknowledge; the core loads them on the synchronized request while its acknowledge is low, and a core reset clears that acknowledge, so after a core reset that the APB side does not see the core can load them again while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_data"]
reason = "loaded by the core at each capture and cleared by the core reset; the APB side loads it on the synchronized acknowledge and learns of the reset through another synchronizer, so a core reset between the capture and that load returns a cleared word with no error (release 1.1's RTL; mended in the sources that follow it)"

# resets: asserted asynchronously, released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
modes = ["func"]
reason = "core reset into its reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.u_first", "u_apb_reset.u_second"]
modes = ["func"]
reason = "APB reset into its reset_sync"

# In shift, test_mode passes both resets straight to the flops' reset logic,
# and with scan_en timed as an input the capture paths from them are live.
# The tester holds both resets static while the chains shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the resets bypass reset_sync through test_mode and are held static by the tester during the shift"

# ports that the specification gives no budget: clocks, resets and test ports
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "apb_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# in scan shift the functional ports keep their budgets against the 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# deliberate RTL bug in the patched copy: CONTROL bit 8 tied low
[[fault]]
patch = "tests/faults/control_wait_low.patch"
fails = "bench:run/test=control_wait,seed=9"

# the four deliberate RTL bugs of 1.0, planted in the patched copy (Renamer design review, R14 and R16 to R18)
[[fault]]
patch = "tests/faults/stall_after_refusal_1_1.patch"
fails = "bench:run/test=backpressure,seed=2"

[[fault]]
patch = "tests/faults/restore_not_cancelled_1_1.patch"
fails = "bench:run/test=redirect,seed=4"

[[fault]]
patch = "tests/faults/early_counter_load_1_1.patch"
fails = "bench:run/test=scarce,seed=3"

[[fault]]
patch = "tests/faults/resend_on_seen_reset_1_1.patch"
fails = "bench:run/test=core_reset,seed=5"
