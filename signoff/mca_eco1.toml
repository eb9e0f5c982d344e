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
  "*.b0_retry*", "*.u_scrub.expired_valid*", "u_regs.u_core.orphaned*", "_108303_", "_108304_", "_108305_",
  "_110767_", "_110768_", "_110769_", "_115959_", "_115960_", "_115961_",
  "_115962_", "_115963_", "_117805_", "_117806_", "_117807_", "_123248_",
  "_131588_", "_131589_", "_131735_", "_131736_", "_131737_", "_131738_",
  "_131838_", "_131839_", "_131840_", "_131842_", "_131843_", "_131844_",
  "_131845_", "_131846_", "_134188_", "_134189_", "_134190_", "_134191_",
  "_134192_", "_134193_", "_134194_", "_134195_", "_134238_", "_134239_",
  "_134240_", "_134241_", "_141171_", "_141172_", "_141173_", "_141174_",
  "_141175_", "_141176_", "_141177_", "_141178_", "_141179_", "_141180_",
  "_141181_", "_141259_", "_141260_", "_141264_", "_141265_", "_141266_",
  "_141267_", "_141268_", "_141273_", "_141274_", "_141276_", "_141278_",
  "_141279_", "_141280_", "_144369_", "_144808_", "_144809_", "_144810_",
  "_144811_", "_144812_", "_144813_", "_144814_", "_144815_", "_144816_",
  "_144817_", "_144818_", "_144819_", "_144846_", "_144847_", "_144848_",
  "_144849_", "_144850_", "_144851_", "_148892_", "_148894_", "_148895_",
  "_148896_", "_152082_", "_152083_", "_152084_", "_152090_", "_157763_",
  "_157764_", "_157866_", "_160914_", "_160915_", "_160919_", "_160920_",
  "_160921_", "_160923_", "_160973_", "_160974_", "_160975_", "_160976_",
  "_160977_", "_160978_", "_160979_", "_160980_", "_160981_", "_160982_",
  "_160983_", "_160984_", "_160985_", "_160986_", "_160987_", "_160988_",
  "_160989_", "_160990_", "_160992_", "_160993_", "_160994_", "_160995_",
  "_160996_", "_160997_", "_160998_", "_160999_", "_161814_", "_161815_",
  "_161816_", "_161817_", "_161818_", "_161819_", "_161820_", "_161821_",
  "_161852_", "_161853_", "_161854_", "_161855_", "_167331_", "_167354_",
  "_169894_", "_169895_", "_169896_", "_169897_", "_169898_", "_169899_",
  "_169900_", "_169901_", "_169902_", "_169903_", "_169904_", "_169905_",
  "_169906_", "_169907_", "_169908_", "_169909_", "_169910_", "_169911_",
  "_169912_", "_169999_", "_170004_", "_170006_", "_170014_", "_170063_",
  "_170064_", "_170065_", "_170066_", "_170067_", "_170068_", "_170069_",
  "_170070_", "_170071_", "_170072_", "_170073_", "_170074_", "_170075_",
  "_170076_", "_170077_", "_170078_", "_170079_", "_170080_", "_170081_",
  "_170082_", "_170083_", "_170084_", "_170085_", "_170086_", "_170087_",
  "_170088_", "_170089_", "_170090_", "_170091_", "_170092_", "_170093_",
  "_170094_", "_170095_", "_170096_", "_170097_", "_170098_", "_170099_",
  "_170100_", "_170101_", "_170102_", "_170103_", "_170104_", "_170105_",
  "_170106_", "_170107_", "_170108_", "_170109_", "_170110_", "_170111_",
  "_170112_", "_170113_", "_170114_", "_170115_", "_170116_", "_170117_",
  "_170118_", "_170119_", "_170120_", "_170121_", "_170122_", "_170123_",
  "_170124_", "_170125_", "_170126_", "_170127_", "_170128_", "_170129_",
  "_170130_", "_170131_", "_170132_", "_170133_", "_170134_", "_170135_",
  "_170136_", "_170137_", "_170138_", "_170290_", "_170291_", "_170292_",
  "_170293_", "_170294_", "_170297_", "_170298_", "_170368_", "_171800_",
  "_171801_", "_171802_", "_172048_", "_172456_", "_172457_", "_172458_",
  "_172459_", "_172460_", "_172461_", "_172462_", "_172463_", "_172464_",
  "_172465_", "_172466_", "_172467_", "_172468_", "_172469_", "_172470_",
  "_172471_", "_172472_", "_172473_", "_172474_", "_172475_", "_172476_",
  "_172477_", "_172478_", "_172479_", "_172480_", "_172481_", "_172482_",
  "_172483_", "_172484_", "_172485_", "_172486_", "_172487_", "_172488_",
  "_172489_", "_172490_", "_172491_", "_172492_", "_172493_", "_172494_",
  "_172495_", "_172496_", "_172497_", "_172498_", "_172499_", "_172500_",
  "_172501_", "_172502_", "_172503_", "_172504_", "_172505_", "_172506_",
  "_172507_", "_172508_", "_172747_", "_172748_", "_172749_", "_172750_",
  "_172751_", "_172752_", "_172753_", "_172778_", "_172779_", "_174343_",
  "_174447_", "_174819_", "_174820_", "_174824_", "_175441_", "_175444_",
  "_175479_", "_175480_", "_175481_", "_175482_", "_175661_", "_175662_",
  "_175663_", "_175664_", "_175665_", "_175666_", "_175667_", "_175668_",
  "_175672_", "_175823_", "_175824_", "_176016_", "_176017_", "_176025_",
  "_176884_", "_176892_", "_177200_", "_177202_", "_177209_", "_177210_",
  "_177211_", "_177212_", "_177324_", "_177325_", "_177326_", "_177328_",
  "_177329_", "_177330_", "_177331_", "_177332_", "_177333_", "_177334_",
  "_177335_", "_177336_", "_177410_", "_179295_", "_179296_", "_179297_",
  "_179298_", "_179299_", "_179361_", "_179362_", "_179363_", "_179364_",
  "_179365_", "_179368_", "_180133_", "_180152_", "_180153_", "_180286_",
  "_180787_", "_180788_", "_180789_", "_180790_", "_180826_", "_180827_",
  "_180828_", "_180829_", "_181733_", "_181734_", "_181784_", "_181785_",
  "_181796_", "_181797_", "gen_bank[0].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[0].u_bank.u_scrub.visit_q$_DFF_P_", "gen_bank[1].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[1].u_bank.u_scrub.visit_q$_DFF_P_",
  "gen_bank[2].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[2].u_bank.u_scrub.visit_q$_DFF_P_", "gen_bank[3].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[3].u_bank.u_scrub.visit_q$_DFF_P_", "gen_bank[4].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[4].u_bank.u_scrub.visit_q$_DFF_P_",
  "gen_bank[5].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[5].u_bank.u_scrub.visit_q$_DFF_P_", "gen_bank[6].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[6].u_bank.u_scrub.visit_q$_DFF_P_", "gen_bank[7].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[7].u_bank.u_scrub.visit_q$_DFF_P_",
  "gen_bank[8].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[8].u_bank.u_scrub.visit_q$_DFF_P_", "gen_bank[9].u_bank.u_scrub.expired_valid$_DFFE_PP_", "gen_bank[9].u_bank.u_scrub.visit_q$_DFF_P_", "rebuffer12482", "rebuffer12497",
  "rebuffer12501", "rebuffer18402", "rebuffer18403", "rebuffer18414", "rebuffer2273", "rebuffer3495",
  "rebuffer4263", "rebuffer4371", "rebuffer4497", "rebuffer4631", "rebuffer4632", "rebuffer4664",
  "rebuffer4843", "rebuffer7620", "rebuffer7808", "rebuffer8882", "rebuffer8934", "rebuffer9196",
  "spare_bank0_flop1", "spare_bank1_flop0", "spare_bank1_flop1", "spare_bank2_flop0", "spare_bank2_flop1", "spare_bank3_flop0",
  "spare_bank4_flop0", "spare_bank5_flop1", "spare_bank6_flop0", "spare_bank6_flop1", "spare_bank7_flop0", "spare_bank7_flop1",
  "spare_bank8_flop0", "spare_bank9_flop0", "u_regs.u_core.expired_taken[0]$_DFF_P_", "u_regs.u_core.expired_taken[1]$_DFF_P_", "u_regs.u_core.expired_taken[2]$_DFF_P_", "u_regs.u_core.expired_taken[3]$_DFF_P_",
  "u_regs.u_core.expired_taken[4]$_DFF_P_", "u_regs.u_core.expired_taken[5]$_DFF_P_", "u_regs.u_core.expired_taken[6]$_DFF_P_", "u_regs.u_core.expired_taken[7]$_DFF_P_", "u_regs.u_core.expired_taken[8]$_DFF_P_", "u_regs.u_core.expired_taken[9]$_DFF_P_",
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
