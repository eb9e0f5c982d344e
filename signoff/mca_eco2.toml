# ============================================================================
# mca_eco2.toml : sign-off configuration of revision mca_eco2
# ============================================================================

include = "signoff/mca.limits.toml"

# The revision's sources are those of mca_eco1 with eco/mca_eco2.patch
# applied on top, copied by make mca_eco2-src. Their design.json names the
# copied files from the project's root.
design  = "build/mca_eco2/src/design.json"

[vars]
source = "build/mca_eco2/src"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The revision's synthesized netlist and its routed layout, from make
# mca_eco2-synth, mca_eco2-layout and mca_eco2-stream.
[files]
synth = "build/mca_eco2/synth/mca.v"
def   = "build/mca_eco2/final/mca.def"
gds   = "build/mca_eco2/final/mca.gds"

# The routed layout of mca_eco1 is the start. The except list is written by
# flow/frozen_except.py from the files removed_cells.txt and added_flops.txt
# that the layout stage writes, which repeat exactly at eight threads: the
# gates that the patch leaves without a load and the twelve new RESERVE
# flip-flops on existing clock leaves. Fillers are not listed, since the
# frozen check does not count them.
[frozen]
start  = "build/mca_eco1/final/mca.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "mca_eco2 is a functional change on the routed layout of mca_eco1"
except = [
  "u_regs.u_apb.config_reserve*", "u_regs.u_apb.reserve_reg*", "u_regs.u_core.barrier_reserve*", "_108466_", "_131713_", "_131718_",
  "_131719_", "_131720_", "_131721_", "_131722_", "_131723_", "_131724_",
  "_131725_", "_131726_", "_131727_", "_131728_", "_131729_", "_131731_",
  "_131732_", "_131733_", "_131734_", "_131801_", "_131802_", "_131803_",
  "_131804_", "_131806_", "_131807_", "_134260_", "_158420_", "_180145_",
  "_180146_", "mca_eco1_g463", "mca_eco1_g465", "mca_eco1_g467", "mca_eco1_g468", "mca_eco1_g469",
  "mca_eco1_g472", "mca_eco1_g473", "mca_eco1_g474", "mca_eco1_g475", "mca_eco1_g477", "mca_eco1_g478",
  "mca_eco1_inv32",
]

# The revision's own bar: at most 2% of the start's 125,238 placed standard
# cells (taps, fillers and SRAMs aside) added, removed, resized or moved.
[[goal]]
figure = "instance_changes"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2504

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
reason = "configuration, command and snapshot words are held in their sending half's registers until the synchronized handshake bit lets the other half load them"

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
