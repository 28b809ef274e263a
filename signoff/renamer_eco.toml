include = ["signoff/renamer.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/renamer_eco/synth.v"
odb = "build/renamer_eco/final.odb"
gds = "build/renamer_eco/final.gds"

# the routed ECO of make eco against the signed-off final database: only
# its new and resized cells, and the wires of their nets, may differ
[frozen]
start = "build/renamer/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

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
reason = "the core loads them once per request, on the clk edge after the synchronized request rises (its acknowledge follows that request and no reset clears it); the APB side changes them only while no request or acknowledge is high, or at an apb_clk edge of an APB reset, which also drops the request and comes at least one 10 ns APB period after it rose, by when the core has loaded them (third clk edge, 3.3 ns)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_data"]
reason = "loaded only by the core's one capture per request (no reset clears it, and the acknowledge that ends the captures has no reset either), so it holds from the capture until the request falls; the APB side loads it only on the synchronized acknowledge"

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

# deliberate RTL bugs, each breaking a rule that the bench checks (Renamer design review, R14 and R16 to R18)
[[fault]]
patch = "tests/faults/stall_after_refusal.patch"
fails = "bench:run/test=backpressure,seed=2"

[[fault]]
patch = "tests/faults/restore_not_cancelled.patch"
fails = "bench:run/test=redirect,seed=4"

[[fault]]
patch = "tests/faults/early_counter_load.patch"
fails = "bench:run/test=scarce,seed=3"

[[fault]]
patch = "tests/faults/resend_on_seen_reset.patch"
fails = "bench:run/test=core_reset,seed=5"

# deliberate RTL bug: CONTROL bit 8 (control_wait) tied low
[[fault]]
patch = "tests/faults/control_wait_tied_low.patch"
fails = "bench:run/test=control_wait,seed=9"

# deliberate RTL bug: the core reset clears the held read data, as in release 1.1
[[fault]]
patch = "tests/faults/held_data_reset.patch"
fails = "bench:run/test=core_reset,seed=5"
