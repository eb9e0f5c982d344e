# ============================================================================
# mca_eco1.toml : sign-off configuration of revision mca_eco1
# ============================================================================

include = "signoff/mca.limits.toml"

# The revision's sources are the frozen ones with eco/mca_eco1.patch applied,
# copied by make mca_eco1-src. Their design.json names the copied files from
# the project's root.
design  = "build/mca_eco1/src/design.json"

[vars]
source = "build/mca_eco1/src"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The revision's synthesized netlist and its routed layout, from make
# mca_eco1-synth, mca_eco1-layout and mca_eco1-stream.
[files]
synth = "build/mca_eco1/synth/mca.v"
def   = "build/mca_eco1/final/mca.def"
gds   = "build/mca_eco1/final/mca.gds"

# The frozen routed layout is the start. The except list is written by
# flow/frozen_except.py from the files removed_cells.txt and added_flops.txt
# that the layout stage writes, which repeat exactly at eight threads: the
# gates that the patch leaves without a load, the spare flip-flops that take
# the new registers' names, and the new flip-flops on existing clock leaves.
# Fillers are not listed, since the frozen check does not count them.
[frozen]
start  = "build/final/mca.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "mca_eco1 is a functional change on the frozen routed layout"
except = [
  "*.b0_retry*", "_123211_", "_131735_", "_131736_", "_131737_", "_131738_",
  "_131838_", "_131839_", "_131840_", "_131842_", "_131843_", "_131844_",
  "_131845_", "_131846_", "_144369_", "_157571_", "_157866_", "_167331_",
  "_169999_", "_170004_", "_170006_", "_170289_", "_170290_", "_170291_",
  "_170292_", "_170293_", "_170294_", "_170295_", "_170296_", "_170297_",
  "_170298_", "_170368_", "_172778_", "_174447_", "_174820_", "_174824_",
  "_175661_", "_175662_", "_175663_", "_175664_", "_175665_", "_175666_",
  "_175667_", "_175668_", "_175672_", "_176016_", "_176017_", "_176024_",
  "_176025_", "_177200_", "_177202_", "_177324_", "_177325_", "_177326_",
  "_177328_", "_177329_", "_177330_", "_177331_", "_177332_", "_177333_",
  "_177334_", "_177335_", "_177336_", "_177410_", "_179295_", "_179296_",
  "_179297_", "_179298_", "_179299_", "_179361_", "_179362_", "_179363_",
  "_179364_", "_179365_", "_179368_", "_180286_", "_180787_", "_180788_",
  "_180789_", "_180826_", "_180827_", "_180828_", "_180829_", "_181733_",
  "_181734_", "_181784_", "_181785_", "_181796_", "_181797_", "spare_bank0_flop1",
  "spare_bank1_flop0", "spare_bank1_flop1", "spare_bank3_flop0", "spare_bank4_flop0", "spare_bank5_flop1", "spare_bank6_flop0",
  "spare_bank7_flop0", "spare_bank8_flop0", "spare_bank9_flop0",
]

# The revision's own bar: at most 2% of the start's 124,037 placed standard
# cells (taps, fillers and SRAMs aside) added, removed, resized or moved.
[[goal]]
figure = "instance_changes"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2480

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
