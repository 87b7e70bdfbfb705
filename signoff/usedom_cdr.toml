# ==========================================================================
# usedom_cdr.toml : sign-off configuration of the engine
# ==========================================================================
include = ["signoff/usedom_cdr.limits.toml", "signoff/usedom_cdr.ir_$straps.toml"]
name = "usedom_cdr-$straps"
design = "$design"
patience = 3

# IR feed points where the chip's M8 straps cross the M7 supply pins, aligned
# with the block (default) or shifted by half their pitch (-D straps=shifted).
# The bench runs at another clk period from a design description with that
# period (-D design=FILE).
[vars]
straps = "aligned"
design = "design.json"

# Build results
[files]
synth = "build/synth/usedom_cdr.v"
def   = "build/flow/final/usedom_cdr.def"
gds   = "build/flow/final/usedom_cdr.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/usedom_cdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/usedom_cdr_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan ports in shift mode, which the specification's port limits leave open
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB byte address bits 1:0 are ignored, since every register and table half is a 32-bit word"

# Clock-domain crossings: only the APB bridge crosses between clk and pclk
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_control.u_rst_sync.stage1"]
modes  = ["func"]
reason = "the core reset port is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_bridge.u_presetn_sync.stage1"]
modes  = ["func"]
reason = "the APB reset port is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_apb_bridge.ack", "u_clock_control.rst"]
reason = "request and acknowledge levels of the four-phase handshake, and the core-in-reset status, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_low"]
to     = ["u_apb_bridge.request_addr", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_low"]
reason = "address, direction, data and staged low half load on the pclk side only at an accepted setup, which needs the request low, and no reset clears them, so they hold while the request is high, an APB reset included, and clk takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.resp_rdata_hold", "u_apb_bridge.resp_error_hold"]
to     = ["u_apb_bridge.apb_rdata", "u_apb_bridge.apb_slverr", "u_apb_bridge.table_low"]
reason = "the response is held on the clk side while the acknowledge is high and taken in pclk only on the synchronized acknowledge"

# Faults of the bridge's qualified crossings. The bench sees none of them at
# the ports, so the own crossing check, with its assertions bound in the
# bridge, must fail on each.
[[fault]]
patch   = "tb/faults/mutant_106.patch"
command = "make crossing-check"
says    = "CROSSING CHECK FAIL"

[[fault]]
patch   = "tb/faults/request_low_unqualified.patch"
command = "make crossing-check"
says    = "CROSSING CHECK FAIL"

[[fault]]
patch   = "tb/faults/table_low_unqualified.patch"
command = "make crossing-check"
says    = "CROSSING CHECK FAIL"

# The staged low half taken from the staging register, which an APB reset
# clears while the core side may still take the request
[[fault]]
patch = "tb/faults/request_low_from_staging.patch"
fails = "bench"

# Faults of STATUS.TRIGGER_MISSED and ID, each of which the bench must fail
[[fault]]
patch = "tb/faults/trigger_missed_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_saturated_ignored.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_stop_clears.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_apb_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_id_unchanged.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_late_set.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/trigger_missed_any_write_clears.patch"
fails = "bench"

# Faults of the table wrapper on the register file, each of which the bench
# must fail
[[fault]]
patch = "tb/faults/table_mask_bit12_low.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/table_write_data_shifted.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/table_reserved_mask_low.patch"
fails = "bench"

# Goals of releases 4.0 and 4.1 beside the specification's limits: hold at
# FF at least +8 ps with at most 800 hold buffers (own check), and setup met
# at SS in both modes at the 0.909 ns clk period
[[goal]]
figure = "hold_slack_ns"
min    = 0.008

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.0

# Standard-cell power at full load on the 8.8 Gb/s workload, its load window
# at the typical corner: at most 19.4 mW, 2.2 pJ a bit (release 2.0 at
# 1.0 GHz: 16.813 mW, 2.10 pJ a bit)
[[goal]]
figure = "standard_cell_power_mw"
value  = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max    = 19.4

# Power
[power]
mode     = "func"
workload = "test=workload +load_pclk_ns=10"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
