# ============================================================================
# mca_eco3.toml : sign-off configuration of revision mca_eco3
# ============================================================================

include = "signoff/mca.limits.toml"

# The revision's sources are those of mca_eco2 with eco/mca_eco3.patch
# applied on top, copied by make mca_eco3-src. Their design.json names the
# copied files from the project's root.
design  = "build/mca_eco3/src/design.json"

[vars]
source = "build/mca_eco3/src"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The revision's synthesized netlist and its routed layout, from make
# mca_eco3-synth, mca_eco3-layout and mca_eco3-stream.
[files]
synth = "build/mca_eco3/synth/mca.v"
def   = "build/mca_eco3/final/mca.def"
gds   = "build/mca_eco3/final/mca.gds"

# The routed layout of mca_eco2 is the start. The except list is written by
# flow/frozen_except.py from the files removed_cells.txt and added_flops.txt
# that the layout stage writes, which repeat exactly at eight threads.
# Fillers are not listed, since the frozen check does not count them.
[frozen]
start  = "build/mca_eco2/final/mca.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "mca_eco3 is a functional change on the routed layout of mca_eco2"
except = [
  "u_regs.u_apb.irq_reserve_enable*", "u_regs.u_apb.reserve_copy*", "u_regs.u_core.snapshot_reserve*", "_108471_", "_131712_", "_131730_",
  "_131805_", "_131847_", "_131848_", "_131849_", "_131850_", "_131851_",
  "_134271_", "mca_eco1_g479", "mca_eco1_g480", "mca_eco1_g481", "mca_eco1_g482", "mca_eco1_g483",
  "mca_eco1_g484", "mca_eco2_g57", "mca_eco2_g58", "mca_eco2_g59", "mca_eco2_g60", "mca_eco2_g61",
  "mca_eco2_g62", "mca_eco2_g63", "mca_eco2_g71", "mca_eco2_g72", "mca_eco2_g73", "mca_eco2_g74",
  "mca_eco2_g75", "mca_eco2_g76", "mca_eco2_g77", "mca_eco2_g78", "mca_eco2_g79", "mca_eco2_g80",
  "mca_eco2_g81", "mca_eco2_g83", "mca_eco2_g84", "mca_eco2_g85", "mca_eco2_g86",
]

# The revision's own bar: at most 2% of the start's 125,332 placed standard
# cells (taps, fillers and SRAMs aside) added, removed, resized or moved.
[[goal]]
figure = "instance_changes"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2506

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mca_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mca_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's views serve layout and timing. The kit's simulation models do
# not fit, so our own behavioral models stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["$source/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["$source/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words on word addresses, so the two lowest address bits are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset input is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in shift mode the resets are held inactive, and the reset synchronizers and local reset copies stay off the scan chains"

[[crossing]]
scheme = "reset"
from   = ["u_regs.regs_core_reset"]
to     = ["u_regs.u_apb.u_core_reset_sync.*"]
reason = "the register file sees the core reset, from its local copy, through its own reset synchronizer, so that a reset shorter than a pclk period still clears its copies"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_apb.config_request*", "u_regs.u_apb.command_request*", "u_regs.u_apb.snapshot_ack*",
          "u_regs.u_core.config_ack*", "u_regs.u_core.snapshot_request*", "u_apb_reset_sync.stage*"]
reason = "handshake bits and the APB reset level cross between the register file's halves through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb.config_*", "u_regs.u_apb.command_word*", "u_regs.u_core.snapshot_*"]
reason = "configuration, command and snapshot words, the reserve sample among them, are held in their sending half's registers until the synchronized handshake bit lets the other half load them"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# Feed points: the stated bump positions, the crossings of a 6 by 4 grid
# over the core with VDD and VSS alternating, each on the nearest M9 stripe
# of its net (Korhogo-MCA specification, section 7). Written by
# flow/bumps.py from the routed DEF.
sources.VDD = [["M9", 24.160, 24.300],
               ["M9", 24.160, 112.860],
               ["M9", 66.160, 68.580],
               ["M9", 66.160, 157.140],
               ["M9", 114.160, 24.300],
               ["M9", 114.160, 112.860],
               ["M9", 156.160, 68.580],
               ["M9", 156.160, 157.140],
               ["M9", 198.160, 24.300],
               ["M9", 198.160, 112.860],
               ["M9", 246.160, 68.580],
               ["M9", 246.160, 157.140]]
sources.VSS = [["M9", 27.160, 68.580],
               ["M9", 27.160, 157.140],
               ["M9", 69.160, 24.300],
               ["M9", 69.160, 112.860],
               ["M9", 111.160, 68.580],
               ["M9", 111.160, 157.140],
               ["M9", 159.160, 24.300],
               ["M9", 159.160, 112.860],
               ["M9", 201.160, 68.580],
               ["M9", 201.160, 157.140],
               ["M9", 243.160, 24.300],
               ["M9", 243.160, 112.860]]
