# ----------------------------------------------------------------------------
# auriga_ubd.toml
# Sign-off configuration for the flat Auriga-UBD block
# ----------------------------------------------------------------------------

include = "signoff/auriga_ubd.limits.toml"
design  = "design.json"
patience = 4

# the flow run under build/flow that sign-off reads
[vars]
run = "base"

[files]
synth = "build/flow/$run/results/asap7/auriga_ubd/base/1_2_yosys.v"
odb   = "build/flow/$run/results/asap7/auriga_ubd/base/6_final.odb"
gds   = "build/flow/$run/results/asap7/auriga_ubd/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hresp"]
reason = "the slave never signals an error, so every response is OKAY (0)"

[[allow]]
what   = "constant_output"
names  = ["rpt_data[10]"]
reason = "bit 10 of the report word is reserved and reads 0"

[[allow]]
what   = "constant_output"
names  = ["rpt_data[9]"]
reason = "the peak bin is a line bin of the rate table, at most 337, or 0, so bit 9 of it is never set"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike and IDLE and BUSY start none, so only htrans[1] is decoded"

# ----------------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------------

# In shift mode every port is timed against scan_clk; the specification budgets
# the functional ports only in func, so they get the scan ports' 4 ns here.
[[timing.port]]
name     = ["rst_core_n", "fe_*", "rpt_ready", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["bp_*", "rpt_data*", "rpt_valid", "hreadyout", "hresp", "hrdata*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, two-stage synchronizer in clkgen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.reload_request", "u_ahb_regs.u_config_shadow.reload_acknowledge", "u_clkgen.rst_core",
          "u_ahb_regs.u_status_crossing.snapshot_request", "u_ahb_regs.u_status_crossing.snapshot_acknowledge"]
reason = "four-phase request and acknowledge of the shadow reload and the status snapshot; core reset seen by hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.reg_*", "u_ahb_regs.u_status_crossing.snapshot"]
reason = "register file held while a reload request is unacknowledged, except that hresetn clears it; snapshot held while its acknowledge is up, except in a core reset, which clears the acknowledge so that the snapshot follows the cleared counters"
