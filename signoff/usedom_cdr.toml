# ==========================================================================
# usedom_cdr.toml : sign-off configuration of the engine
# ==========================================================================
include = ["signoff/usedom_cdr.limits.toml", "signoff/usedom_cdr.ir_$straps.toml"]
name = "usedom_cdr-$straps"
design = "design.json"
patience = 3

# IR feed points where the chip's M8 straps cross the M7 supply pins, aligned
# with the block (default) or shifted by half their pitch (-D straps=shifted)
[vars]
straps = "aligned"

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
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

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

# Power
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
