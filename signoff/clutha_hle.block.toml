patience = 3
# axi_clk is the chip divider's half-rate copy of clk, with every rising edge on a clk edge
related_clocks = [["clk", "axi_clk"]]

# budgets of the project's own for the ports that the specification gives none: the resets and scan ports
# keep half of their clock's period in func, and every port keeps 4 ns of the 10 ns shift period
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.472]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.943]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/clutha_hle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clutha_hle_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "thermal_droop_monitor"
lef = "views/thermal_droop_monitor.lef"
lib = { slow = "views/thermal_droop_monitor_SS.lib", typical = "views/thermal_droop_monitor_TT.lib", fast = "views/thermal_droop_monitor_FF.lib" }
model = ["sim/thermal_droop_monitor.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide at byte addresses, and address bits 1:0 are ignored (interface description, AXI4-Lite)"

# The sensor's alarm is asynchronous to clk. It sets the capture flop directly, the capture flop feeds only the
# first of two synchronizer stages, and the synchronized level clears the capture flop. scan_en blocks the set
# during shift. The synchroniser scheme takes a foreign signal on a first stage's data pin only, and matched
# nothing here, so the entry is "other": sign-off takes it on the reason, and the bench's alarm run drives
# pulses of 0.02 to 2 periods at eight phases through it.
[[crossing]]
scheme = "other"
from = ["u_sensor.alarm"]
to = ["u_sensor_interface.u_alarm_capture.captured_q"]
reason = "an asynchronous macro output, caught by an asynchronously set flop ahead of a two-stage synchronizer (design review R9)"

[power]
workload = "test=workload"
