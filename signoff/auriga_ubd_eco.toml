# ----------------------------------------------------------------------------
# auriga_ubd_eco.toml
# Sign-off configuration for the release 2.1 functional ECO
# ----------------------------------------------------------------------------

include  = "signoff/auriga_ubd.limits.toml"
name     = "auriga_ubd_eco"
design   = "build/eco/src/design.json"
patience = 4

# the release run under build/flow whose layout the ECO edits
[vars]
run = "base"

# patched synthesis and edited layout
[files]
synth = "build/flow/$run/eco/synth/results/asap7/auriga_ubd/base/1_2_yosys.v"
odb   = "build/flow/$run/eco/layout/results/asap7/auriga_ubd/base/6_final.odb"
gds   = "build/flow/$run/eco/layout/results/asap7/auriga_ubd/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/$run/results/asap7/auriga_ubd/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """\
Pins, pin order and outline stay as released, so that the released abstract (LEF) still serves chip integration. \
The clock tree stays because its insertion and window were closed on the released layout, and the change adds no register. \
Placement stays so that timing off the changed logic is as signed off, and new cells go only where filler was. \
Wires are not kept: after the edit every net is routed again from its guides, the release's for the nets that \
the edit leaves alone and new ones for the nets it changes, as the post-route ECO stage does, since the router \
could not check new wires against held ones; any wire of the release may move, which costs about 40 minutes \
and 25 GB of routing.\
"""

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
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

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
reason = "register file held while a reload request is unacknowledged, and taken by the core only within 4 ns of the request's launch, since a core reset acknowledges without a load; snapshot held while its acknowledge is up and through a core reset, in which it does not load"

# ----------------------------------------------------------------------------
# ECO plan
# ----------------------------------------------------------------------------

# Each counter takes a 16-input all-ones detect (4 OR4, 2 NOR2), a full term
# (AND3) and one OR2 for each bit, ID a tie and an AND2, the snapshot request
# an INV and a NAND2, and the reload acknowledge a NOR2 and an OR2: 98 cells,
# placed where filler stood, with no start cell moved or removed. Filler has
# no signal pin and is not counted.
[[goal]]
figure = "cells_added"
max    = 98

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
