=========================
Korhogo-MCA specification
=========================

1 Design
========

Korhogo-MCA is the multicast completion and acknowledgment aggregation unit
of a 64-port accelerator scale-up switch. It allocates a tag for each
multicast write from the ingress replicator, stores the destination mask
and the source context in a tag bank, clears one mask bit for each ack that
the egress side returns, and sends one flush response when the mask
reaches zero. At that point every copy of the write is globally visible.

One instance serves 32 source ports and 64 egress ports, and the die
carries two instances. The block is therefore closed as one flat level,
``mca``, in ASAP7 at 1.25 GHz, with its own abstract views. Two functional
changes follow netlist freeze as the revisions ``mca_eco1`` and
``mca_eco2``, and a third revision, ``mca_eco3``, makes the reserve of the
second visible to software (section 11). Each is signed off on its own
database.

The unit takes one multicast per cycle. With acks spread evenly over the
banks it sustains three quarters of the bank count in acks per cycle, and
the last ack of a multicast reaches the response output within 8 cycles
when nothing contends with it.

2 Interfaces
============

Every port, field, protocol, register and ordering rule is specified in
Korhogo-MCA interface, and this document does not repeat them. The ports
are grouped in sections 2 and 3 of that document, the protocols in section
4, the tag rules in section 5, the registers, counters, timeout and
commands in sections 6 to 9, the resets in section 10, the cases where
requests meet in section 11 and the later revisions in sections 13 to 15.

The RTL is parameterized by ``NUM_BANKS``, which is 10 in this design
(section 5). The lane count (16), the response lane count (4), the tags
per bank (256) and the scan chain count (16) are fixed.

3 Units and pipeline
====================

3.1 Units
---------

The units are listed below, hardest first, with their instance names, the
first cell estimates at 16 banks, and the counts of a 10-bank synthesis of
the frozen RTL that kept the hierarchy (run r11). A bank's count includes
its next-free encoder, response buffer and scrubber, and its three SRAM
macros count as one cell each.

================  ========================  ==============================================  ==========  =============
Module            Instance                  Function                                        Estimate    Measured
================  ========================  ==============================================  ==========  =============
``mca_bank``      ``gen_bank[b].u_bank``    read-merge-write pipeline with bypass, tag      3,600 each  7,865 each
                                            state and pipelined next-free encoder,
                                            context port, response buffer, timeout
                                            scrubber
``mca_ack_xbar``  ``u_ack_xbar``            16 lane buffers of 8 entries with merging,      16,000      18,678
                                            two-entry dispatch window, one slot per lane
                                            and bank, round-robin arbiter per bank
``mca_alloc``     ``u_alloc``               request register, registered bank               2,500       2,402
                                            advertisements, bank choice, grant, mask bus,
                                            free-tag count, command steps, tick count
``mca_gather``    ``u_gather``              16 to 4 arbitration by response lane, output    3,000       3,007
                                            registers
``mca_regs``      ``u_regs``                APB register file, configuration and status     3,000       2,300
                                            handshakes, interrupt
wrappers          one per macro, gate or    ``mca_mask_ram``, ``mca_ctx_ram``,              1,000       108 outside
                  synchronizer              ``mca_clock_gate``, ``mca_sync``,                           the units
                                            ``mca_reset_sync``
================  ========================  ==============================================  ==========  =============

A bank is about twice its estimate. Its 512 tag-state flip-flops bring a
256-way read and update, and every ASAP7 flip-flop has only an inverted
output, so each register bit brings an inverter. Of a bank's 7,865 cells,
the response buffer takes about 1,700, the next-free encoder 1,030 and the
scrubber 230, and 1,607 are flip-flops.

Inside a bank the macros are ``u_mask_ram0``, ``u_mask_ram1`` and
``u_ctx_ram``, and each wrapper instantiates its macro as ``u_macro``.
Every clock gate is an ASAP7 ICG cell behind ``mca_clock_gate``, and every
crossing goes through ``mca_sync`` (two stages) or a handshake built from
it.

3.2 Ack path
------------

The ack path runs through the stages below. Cycle 0 is the cycle in which
``ack_valid`` is high at the pin, and each stage is named by the edge that
loads its register.

=====  ====  ======  =====================================================================
Stage  Edge  Unit    Work
=====  ====  ======  =====================================================================
A0     1     xbar    lane input register under the lane's pins, with the destination and
                     bank checks and the parity in three partial sums
A1     2     xbar    parity finished, bank decode; a flagged ack is dropped and counted
                     here; any other ack enters its lane-bank slot when the lane buffer is
                     empty and the slot is free, else it merges or queues
A2     3     xbar    per-bank round-robin pick into the crossbar output register, so a
                     waiting lane is passed by each other lane at most once
B0     4     bank    mask SRAM and context SRAM addressed from the A2 register; a row of
                     16 tag states, clear vector and bypass selects registered
B1     5     bank    tag state selected from the row, merge (SRAM data, M or W) and AND
                     with the inverted clear vector into M; next state, completion and
                     response decided from zero and hit tests of every source
B2     6     bank    mask SRAM and tag-state write from M; a response word with its
                     parity enters the bank's response buffer, and the tag is freed
G0     7     gather  per-lane arbitration over the banks' oldest entries, grant registered
G1     8     gather  response into the lane's output register, ``rsp_valid`` high in
                     cycle 8
=====  ====  ======  =====================================================================

Acks are commutative, because each clears its own bit and error state only
accumulates. The crossbar may therefore pass a lane's second entry ahead of
a blocked first one through the two-entry dispatch window. It passes an
entry only when that entry's bank slot is free and the first one's is busy,
so the entries of one lane for one bank leave in arrival order. All acks of one
multicast go to one bank and a lane carries the four egress ports of one
group, so a lane often receives several acks of one tag in a row. The lane
buffer merges them into one entry with a 4-bit destination group, as
Korhogo-MCA interface, section 4.3 states. A slot that is picked at an edge
is free from that edge on and takes the lane's next entry at the following
edge, so one lane feeds one bank at most every second cycle. The other
lanes fill the cycles between.

A cycle model with broadcast masks gives 0.21 acks per bank per cycle
without merging, and 0.66 with masks of 8 or 16 port groups. With merging
the lanes, and not the banks, set the limit. With independent acks the
crossbar gives about 0.82, where plain head-of-line queues give 0.56. The
workload run measures 1.599 acks per bank per cycle at 10 banks with all
16 lanes busy.

The destination and bank checks and three partial parity sums are made in
the lane input register at A0. A flagged ack is dropped in its lane at A1,
where its credit returns and its drop is counted. It never enters a slot
and never merges. The slot write therefore waits only on a three-input XOR
of the partial sums, not on the parity tree, which keeps it within one
cycle from lane 0 to the far bank's slot.

3.3 Merge loop
--------------

The merge loop is the register M, a three-way select and an AND with the
registered clear vector. The select takes M when the operation one ahead
had the same tag, else W (the value written at the previous edge) when the
operation two ahead had it, else the SRAM data. An operation two behind
needs W because its read shares an edge with the earlier write and returns
old data. M and W carry the tag state with the mask, but the loop itself
holds only the mask and registered selects.

The tag state is read at B0 as the row of 16 entries that holds the tag,
and the entry is selected at B1 by a decoded column. A state written at the
B0 edge is missing from that row, and the W bypass supplies it. The context
SRAM is addressed at edge 4 together with the mask SRAMs, so the retire's
txn_id and the response context are read data in B1. The next state, the
retire's txn_id test and the completion are decided in B1 against the state
that the operations ahead have left. Zero and hit tests are made on every
source (M, W, each mask SRAM and a new mask) in parallel, so only one-bit
results pass the select on the way to the outcome, which is registered with
M at edge 5.

An operation sends a response or frees a tag only when it clears a bit
that was set and leaves the mask zero, or when it is an empty-mask
allocation or an accepted retire. A duplicate right behind the last ack
therefore cannot complete the tag again. There are no stalls inside the
bank.

3.4 Allocation and command path
-------------------------------

The allocation path runs through the stages below. Cycle 0 is the cycle of
the request handshake.

=====  ====  ======  =====================================================================
Stage  Edge  Unit    Work
=====  ====  ======  =====================================================================
R0     1     alloc   request register, ``now`` captured as the stamp
R1     2     alloc   bank choice from the registered advertisements, ``grant_valid``
                     and ``grant_tag`` registered, take and reservation of the bank's B0
                     slot at edge 4
R2     3     alloc   mask bus register; the bank writes the tag state and registers the
                     operation's index from its own record of the taken tag
B0     4     bank    the operation meets its reserved slot
=====  ====  ======  =====================================================================

Each bank advertises one free index from a two-stage encoder, which picks
a group of 16 tags round robin and then the lowest free tag in that group.
The allocator registers every bank's advertisement and room flags before
its choice, so the choice starts from local flip-flops. Round robin picks
the next eligible bank after the last one chosen.

A bank chosen at edge t is not chosen at edges t+1 to t+3. The taken tag's
state is written at edge t+1. The advertisement loaded at that edge is
formed before the state shows the tag allocated, so it may still name the
taken tag. It would reach the choice at edge t+3, when the bank is skipped,
and the allocator asserts that no bank is chosen two edges after its take.
The advertisement loaded at edge t+2 reads the written state, and the
choice at edge t+4 is the first that can use it. The encoder therefore
does not mask the taken tag. One request per cycle thus needs four
eligible banks. ``req_ready`` is loaded at edge t and is high only when a
bank will be eligible at the bank choice of edge t+2, which serves a
handshake in cycle t. The allocator keeps the free-tag count, counting
allocations when they are granted and frees up to three cycles after the
bank reports them.

A mask bus operation for a bank always follows its reservation by one edge.
The bank therefore takes the operation's index from a register of its own,
loaded at the reservation edge, and selects the operation by its registered
reservation. No bank compare and no wire from the allocator lies on the
path to the tag-state read and the SRAM addresses.

The crossbar grants a bank only while the bank's response buffer has room
for every operation in flight, reserved ones included, and the allocator
chooses a bank under the same rule. The last entry is kept for allocations
(Korhogo-MCA interface, section 5.4). Both decide from the same count in
the same cycle, and the split keeps their two operations within the room.
An empty-mask allocation carries its context straight to the response.

Retire and release commands are written in the register file and reach the
allocator through a handshake. A command takes one allocation step in place
of a request, reserves its bank's B0 slot like an allocation, and enters
the pipeline as an operation of its own. It is acknowledged to the register
file after B2.

3.5 Scrubber and timeout
------------------------

The global tick count ``now`` and its prescaler sit in the allocator. Each
bank's scrubber takes the B0 edge of cycles with no operation, reading the
tag state and the context SRAM and sweeping indices 0 to 255. The read data
is registered with ``now`` before the age compare. When
64 cycles pass without an idle cycle, the bank withholds ack grants for one
cycle to take one. An expired tag is offered to the single timeout log,
banks in fixed priority. The rules are in Korhogo-MCA interface, section 8.

With the limit at 127 ticks or less, a tag stays expired for at least 128
ticks before its age wraps. One tick lasts at least 2^8 cycles, so that
window is at least 32,768 cycles. The forced slot makes a full sweep take
at most 256 x 64 = 16,384 cycles, so every expired tag is visited while it
is expired.

3.6 Changes made for timing
---------------------------

Trial synthesis and the first placement at 10 banks missed the clock on
paths that crossed the die or started at the reset synchronizer. The RTL
was retimed as listed below, and every testbench run passed afterwards with
its figures unchanged. The effects at the ports are specified in
Korhogo-MCA interface, sections 4 and 10.

.. list-table:: Changes made for timing
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Effect
   * - Local copy of the core reset in every unit (``u_alloc``, each
       bank, lane and crossbar column, ``u_gather``, ``u_regs``)
     - No path starts at the synchronizer's fan-out. The core leaves
       reset one edge later, so the ports release one cycle later
       (``req_ready`` first high in cycle r+4, credits in cycles r+4 to
       r+11).
   * - Ack checks in the lane input register
     - The slot write waits on a three-input XOR. A flagged ack is
       dropped at A1 and never enters a slot or merges.
   * - Tag-state row read at B0, entry selected at B1
     - The 256-way read is split over two cycles.
   * - Context SRAM accessed at edge 4
     - The txn_id and the context are read data in B1, beside the merge.
   * - Advertisements and room flags registered in the allocator
     - The bank choice starts from local flip-flops. The choice of edge
       t+3 is the first to see a bank's new index.
   * - Mask bus operations indexed from a local register
     - The tag-state read and the SRAM addresses start from a register in
       the bank.
   * - Response words stored with their parity in the bank
     - The gather's output path holds no parity tree.
   * - Gather selects by one-hot grant copies and skips a bank for two
       edges after its grant
     - No bank is granted twice for one entry. The gather takes at most
       one response of a bank for each lane in every three cycles.
   * - Event counts registered, counters split after their low five bits
     - A counter shows an event up to three cycles after it.

At trial placement after these changes, the merge loop kept 163 ps and the
``req_ready`` path 110 ps of setup margin, against the 80 ps of section 10.

4 Memories
==========

Each bank holds 256 tags in three macros, so the 10 banks use 30. The tag
index bit 0 selects the mask SRAM, and index bits 7:1 address it. The
macros are listed below.

=============  ======================  ===========  =====  =====  ==============================
Use            Macro                   Size (um)    Bank   Total  Ports
=============  ======================  ===========  =====  =====  ==============================
pending masks  ``fakeregfile_128x64``  8.36 x 33.6  2      20     1R1W, read and write clocks
                                                                  both on ``clk``
context        ``fakeram7_256x32``     8.36 x 42.0  1      10     single port
=============  ======================  ===========  =====  =====  ==============================

A bank's macros cover 2 x 280.9 + 351.1 = 912.9 um^2, so 10 banks take
9,129 um^2. The mask SRAM is read at B0 and written at B2, and one bank
operation per cycle reads only one of the pair. The context SRAM is
accessed at the B0 edge only, read by every ack and retire and written by
an allocation, and the scrubber reads it in idle cycles.

Both macros have only typical timing views. Their paths take a 10% derate,
and every figure that rests on them is marked as an estimate. The kit
ships no usable model for either, so the project writes its own
behavioral models, in which a read that meets a write to the same address
returns the old data. Each macro is taken to draw 2 mW for IR drop. All
pins, supply pins included, are on the left edge on M4.

5 Sizing
========

``NUM_BANKS`` sets the size. Trial synthesis counts cells at 16 banks, the
way the sign-off size check counts them, and ``NUM_BANKS`` is then set
between 10 and 16 to come nearest 80,000 cells, while staying under
110,000 synthesized cells so that sign-off fits the machine. It is kept
even, so that the two rows of tiles stay paired (section 6.2).

The estimate of section 3.1 gave about 83,000 cells at 16 banks. Trial
synthesis at 16 banks gave 133,680 cells (139,896 by the sign-off size
check), above the 110,000 at which sign-off fits the machine. The measured
bank is about twice its estimate (section 3.1), and the count falls by
about 7,500 cells for each bank removed. Ten banks gave 88,781 cells, the
count in the accepted range nearest 80,000, so ``NUM_BANKS`` is set to 10,
with 30 SRAM macros and 2,560 tags.

The timing changes of section 3.6 and their register copies raised the
10-bank count, and the removal of the encoder's take-hit path (section 3.4)
lowered it again. The planned size of the design is therefore the measured
one below, not the requirement's estimate of about 80,000 cells, which
assumed a bank of half its real size. The function is neither padded nor
cut to meet the estimate. The figures come from the synthesis of run r11
and count the macros as cells.

==========================  =================  ==============
Figure                      Requirement        10 banks
==========================  =================  ==============
cells (synthesis)           about 80,000       102,865
cells (sign-off count)                         102,835
flip-flops                                     24,786
SRAM macros                 48 at 16 banks     30
cell area                                      23,995 um^2
==========================  =================  ==============

The split by unit is given in section 3.1: the ten banks hold 78,654 cells
(75%), the crossbar 18,678 (18%) and the allocator, gather and register
file 7,709 together. The locked ``cells`` limit of the size check is a
ceiling against a runaway netlist, set at twice the level's estimate
because synthesis settings alone move the count by half. It is not the
planned size.

6 Floorplan
===========

6.1 Outline
-----------

Utilization is synthesized standard-cell area with scan, plus macro area,
over the core area. The floorplan script derives the outline from the
synthesized netlist at 56% utilization and 1.5:1, counting every flip-flop
at the size of its scan twin. The figures below are those of the 10-bank
netlist, whose 24,741 flip-flops are counted as ``SDFH``.

=======================================  ==============
Item                                     Area (um^2)
=======================================  ==============
standard cells, flip-flops as ``SDFH``   17,054
30 macros                                9,129
total                                    26,184
core at 56% utilization                  46,756
=======================================  ==============

A 1.5:1 rectangle of that area is 264.8 by 176.5 um. The width is snapped
to a 0.432 um grid (sites and the M3 to M5 tracks) and the height to
2.16 um (eight rows), which gives a core of 264.816 by 177.120 um (656
rows of 0.27 um) at 55.8% utilization. The die adds a margin of 2.16 um
on each side for pins and comes to 269.136 by 181.440 um. The RTL is
frozen with this netlist, and the outline is fixed at these figures: the
floorplan script now sets the core to 264.816 by 177.120 um and still
reports the outline that 56% would give, so a drift of the netlist shows.
The die area is 48,832 um^2. Placement and repair raise the utilization to
60% at the routed stage (run r11). Later RTL changes need a reason from a
report, a review or a failing test.

6.2 Regions
-----------

The floorplan follows the data flow. Acks enter in the north, requests,
grants and responses leave in the south, and the banks lie between. The
regions are listed below with their sizes as the floorplan script computes
them.

===========  ======================  ================================================================
Region       Place                   Contents
===========  ======================  ================================================================
west         band 13.4 um wide       APB, reset and scan pins, ``pclk``, the spare group on
                                     ``pclk``; the register file is placed by the placer
north strip  top 22.3 um             lane buffers under their pins in lane order, lane data running
                                     east to west along the strip, each bank's slots and arbiter at
                                     the head of its column
bank array   two rows of five tiles  tile column c holds bank c in the south row and bank c + 5 in
                                     the north row
south strip  bottom 17.3 um          allocator and gather in the middle under the request, grant and
                                     response pins, mask bus along the strip and up each column
===========  ======================  ================================================================

The west band is 5% of the core width. The bank array is 5 columns of
50.3 um across the remaining 251.4 um, and 137.5 um high: each row is a
stack of two mask SRAMs (67.7 um) and the rows are 2.16 um apart. The
strips share the remaining 39.6 um, 42% to the south strip, because the
crossbar in the north strip is about three times the allocator and gather.

6.3 Bank tile
-------------

Each tile holds one bank. The objects of a tile are placed as below.

==================  ========================================  ==========================================
Object              Position                                  Orientation
==================  ========================================  ==========================================
``u_mask_ram0``     west side, lower half of the stack        mirrored (MY), pins facing east
``u_mask_ram1``     west side, above ``u_mask_ram0``          mirrored (MY), pins facing east
``u_ctx_ram``       east side, at the end next to the         R0, pins facing west
                    array's middle (north end in the south
                    row, south end in the north row)
spare group         channel center, halfway up the stack      fixed, one per tile
bank logic          channel between the macros and the        placed by the placer
                    area beside ``u_ctx_ram``
==================  ========================================  ==========================================

The bank logic is not fenced. At the measured size a bank needs about
1,400 um2 of standard cells against about 2,000 um2 of rows in its tile
outside the halos, 71% against the core's 60%, so the placer spreads part
of it into the strips and the neighbouring tiles, and it moves the
register file towards the middle of the core. The picture by unit of each
run (``make unit-picture``) shows where each unit lies.

Adjacent tiles put their macros back to back with a 1.728 um gap. Every
macro gets a halo of 2.16 um across and 1.08 um up and down, in which no
row is left. A tile of 50.3 um leaves a channel of about 27 um between the
halos of its two macro columns. Only the R0 and MY orientations keep the
macros' M4 pins on their tracks.

M1 to M4 are blocked over macros. Long east-west buses use M6, and
north-south buses use M5 and M7. Signals stay on M1 to M7.

6.4 Pins
--------

The pins are placed on the edges below, in the order given from west to
east or from south to north.

=====  =====  =======================================================================
Edge   Layer  Pins
=====  =====  =======================================================================
north  M5     ack lanes 0 to 15 from west to east, each lane's ``ack_valid``,
              ``ack_data`` and ``ack_credit`` bits together above its lane buffer,
              spread evenly over the bank array's width
south  M5     response lanes 0 and 1, ``req_*``, ``grant_*``, response lanes 2 and 3,
              spread evenly over tile columns 1 to 3 above the allocator and gather
west   M6     ``clk``, 1 um above the core's south edge
west   M4     ``rst_n``, ``presetn``, ``pclk`` and the APB ports, in the middle third
              of the edge
west   M6     ``scan_en`` at mid height; ``scan_in`` and ``scan_out`` of chain k
              (0 to 14) at the height of the k-th of 15 bands, chain 15 beside the
              APB pins
=====  =====  =======================================================================

The north edge carries 384 pins, the south edge 307 and the west edge
119. The north pins span the 251.4 um of the bank array, one every
0.65 um, against a 0.048 um M5 pitch. The south pins span 150.9 um.

7 Power grid
============

The grid uses M1 and M2 rails, straps on M5, M6 and M7, and a mesh on M8
and M9. The block's supply pins are its M9 stripes. The core layers are
listed below as the power grid script builds them.

=====  =========  ==========  ==========  ================================================
Layer  Direction  Width (um)  Pitch (um)  Use
=====  =========  ==========  ==========  ================================================
M1     H          0.018       0.54        rails on the cell rows
M2     H          0.018       0.54        rails on the cell rows
M5     V          0.12        2.7         straps
M6     H          0.288       5.4         straps
M7     V          0.544       21.6        sparse straps joining M6 to M8
M8     H          0.48        1.04        mesh, stripes 0.04 um apart
M9     V          2.0         6.0         mesh, block supply pins and bump contacts
=====  =========  ==========  ==========  ================================================

Each SRAM has a grid of its own over the macro, listed below, which takes
the macro's current from its M4 supply bars straight up to M8. The first
M5 strap sits clear of the pin edge whichever way the macro faces.

=====  =========  ==========  ==========  ================================================
Layer  Direction  Width (um)  Pitch (um)  Use
=====  =========  ==========  ==========  ================================================
M5     V          0.12        1.44        straps on the M4 supply bars
M6     H          0.288       2.7         straps
M7     V          0.544       4.32        straps joining M6 to M8
=====  =========  ==========  ==========  ================================================

The grid is fed at stated bump positions, the crossings of a 6 by 4 grid
over the core, at x = (k + 0.5) W/6 and y = (m + 0.5) H/4, with VDD and VSS
alternating like a checkerboard, so that each net has 12 feed points. Each
point is moved sideways onto the centre of the nearest M9 stripe of its
net, which is at most 3 um from its stated position. flow/bumps.py
computes them from the routed DEF, and the sign-off configuration lists
them.

Static IR drop must stay within 3% on each rail. The sign-off analysis
runs at the typical corner's 0.7 V, where 3% is 21 mV. It counts each
macro at its Liberty power plus 2 mW, so a mask SRAM draws 8.9 mW
(12.7 mA) and a context SRAM 5.5 mW, and the macros take 233 mW of the
282 mW in all. Each net then carries 0.40 A through its 12 bumps, about
34 mA each.

Most of the drop lies in M8 and M9, which spread each bump's current over
its share of the core. M8 and M9 carry no signals, so they are made as
dense as the kit's rules allow. M9 stripes are 2 um wide, the widest that
the rules allow, and that width is also the side of the square bump
contact. M8 stripes under 0.5 um need only 0.04 um spacing, where stripes
of 1 um or more need 1 um, so narrow stripes give each net 46% of the
layer instead of 33%. M7 stays sparse because it carries the north-south
buses, and the macros reach M8 through their own M7 straps. The M5 straps
are 2.7 um apart because the rails are thin and the row ends beside the
SRAM halos would otherwise lie up to 5 um from a strap.

The whole sign-off run on the routed layout of run r12 gave the figures
below.

======  ==========  ========  ========  ==========================================
Net     Drop (mV)   Drop      Limit     Worst point
======  ==========  ========  ========  ==========================================
VDD     18.5        2.64%     3%        logic cell near an SRAM, (228.7, 121.2)
VSS     17.0        2.42%     3%        SRAM clock buffer, (178.7, 85.3)
======  ==========  ========  ========  ==========================================

The first grid, with M8 and M9 stripes of 1.6 um at 10.8 um and the
SRAMs fed only through the core M6 straps, dropped 9.79% on VDD and 7.67%
on VSS at the same feed points (run r08). About 47 mV of its 68.5 mV lay
in the spread from the feed points, and most of the rest at the mask
SRAMs, whose current ran along the M6 straps to the next M7 strap.

8 Clocks and resets
===================

8.1 Clocks and modes
--------------------

``clk`` runs at 800 ps and clocks everything but the register file.
``pclk`` runs at 5 ns and clocks the register file. The two are
asynchronous. Every crossing between them uses ``mca_sync`` or a
four-phase handshake, and the constraints bound each crossing with a
maximum delay instead of removing it.

There are two modes. In func both clocks run at their own periods. In
shift ``scan_en`` is 1 and both clocks run at 10 ns, each shifting only its
own chains.

8.2 Clock tree
--------------

The clock pin sits at the southwest corner, so the northeast tiles lie
farthest from the root and set the insertion delay. Insertion delay must
stay within 380 ps and skew within 60 ps at the slow corner, to match the
ingress and egress neighbors.

The tree has a placed trunk on M6 and M7 to the middle of the bank array
and an H-tree from there to the bands of tiles and strips, with the tree
builder working only below those taps. Its insertion to the northeast
tile was estimated below from the kit's slow-corner tables for SLVT cells
(``BUFx12f`` and ``ICGx1``).

===============================================  ===========  ===========  ==========
Segment                                          Length (um)  Cells        Delay (ps)
===============================================  ===========  ===========  ==========
clock pin to root buffer                         5            1 buffer     20
trunk to the middle of the array, M6 and M7      225          4 buffers    96
H-tree to the northeast tile center              150          3 buffers    84
buffers below the tap                            30           2 buffers    60
clock gate driving 16 flip-flops (10.5 fF)                    ``ICGx1``    57
leaf wires and flip-flop pin slew                                          13
total                                                                      330
===============================================  ===========  ===========  ==========

The same tables give stage delays about 1.45 times longer in RVT and 1.17
times in LVT, which puts the path at about 480 to 515 ps in RVT and 385 to
415 ps in LVT. The clock tree and the clock gates are therefore SLVT.

The tree is built as follows. The bank array, the middle between the two
tile rows and four horizontal bands (south strip, south tiles, north
tiles, north strip) are found from the SRAM positions. A root
``BUFx24`` beside the clock pin drives a trunk of two more ``BUFx24``
stages, about 112 um apart, up the west band and east along the gap
between the tile rows to the middle of the array. From there an H-tree of
``BUFx16f`` buffers splits into the four bands and each band into
quarters, so that its 16 register taps lie at equal wire length and
buffer count. Five tile columns do not split evenly in a binary tree, so
the taps sit at the quarter points of each band, not at tile centers. The
clock gates of each band take a tap of their own, two levels earlier,
because a gated register also sits behind its gate and that gate's own
tree. Each buffer is placed on the row site nearest its aim, so a tap
over a macro moves into the channel beside it. The 37 trunk and H-tree
buffers and the nets above the taps are held against repair, and those
nets take double width and spacing on M4 to M7. The router puts 99% of
their 1,415 um on M6 and M7, but nothing binds them to those layers.

The tree builder then builds the trees below the taps, the gated branches
and ``pclk`` from the clock ports, with SLVT buffers (``BUFx4f`` to
``BUFx16f``), clusters of at most 24 sinks and a skew bound of 30 ps. It
follows the held trunk and does not rebuild it. Given only the tap nets,
it left the gated branches 80 to 130 ps behind the registers. No net
below the taps gets a wider rule, because the roots of the 480 gated
branches would take two tracks each in the south strip. The builder does
not balance one tap against another, so a balancing step puts an SLVT
``BUFx12f`` at the highest net whose whole branch arrives a stage early,
counted at 24 ps a buffer, in three rounds (206 buffers on run r09).
Every clock gate is an SLVT ``ICGx3`` inside ``mca_clock_gate``.

The SRAM clock pins are taken off the clock before the tree is built, so
that the tree builder makes no separate macro tree. Each SRAM is then
clocked from the net that feeds the leaf buffer of the nearest ungated
register, through an SLVT ``BUFx12f`` of its own, so its pins see the
registers' latency. ``pclk`` gets its own tree from the west edge.

The project's clock check (``make clock-check``) measures the routed tree
with extracted parasitics at the slow corner. Its figures on run r11 are
given below.

==========================  ==========  ==========
Figure                      Measured    Limit
==========================  ==========  ==========
``clk`` insertion delay     343.4 ps    380 ps
``clk`` skew                32.7 ps     60 ps
``pclk`` insertion delay    152.1 ps    380 ps
``pclk`` skew               8.2 ps      60 ps
SLVT share of the cells     7.7%        28%
==========================  ==========  ==========

The latest ``clk`` sink is a mask SRAM clock pin in bank 2, and the
earliest a lane buffer register of ack lane 5. A branch can still arrive
up to one padding buffer early, which is most of the skew. All 50 SRAM
clock pins are on the register tree.

Port budgets count from the mean clock arrival at the registers. SLVT
cells stay at 28% of the cells or less. The clock tree is their first
user, then the gather and crossbar arbiters.

8.3 Resets
----------

Each domain has its own reset input, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``. Each passes through ``mca_reset_sync``, which asserts
asynchronously and releases through two stages. Every unit of the core
takes a local copy of the synchronized core reset in one flip-flop that
is set asynchronously with it and released one edge after it: ``u_alloc``,
``u_gather``, ``u_regs``, each bank, and each lane and column of the
crossbar (39 copies at 10 banks). No path then starts at the synchronizer's
fan-out, and the core's flip-flops leave reset one edge later, at edge r+4
for ``rst_n`` high from cycle r. All other flip-flops use a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one. The
behavior of each reset alone at every port is specified in Korhogo-MCA
interface, section 10.

The register file's configuration reaches the core through a handshake
whose core half stays idle until it sees the APB side out of reset. Its
copies of core state come back through a continuous snapshot handshake.

9 Test
======

Full scan uses ``SDFH`` flip-flops, with 16 chains kept within one clock
domain and stitched by placement. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``pclk`` ones. At 10 banks a ``clk`` chain
holds 1,634 or 1,635 flip-flops, which take 16.4 us to load at 100 MHz,
and chain 15 holds 244. Every clock gate is an ICG cell behind
``mca_clock_gate``, with its test enable on ``scan_en``, and ``scan_en``
gets its own buffer tree. The 45 flip-flops with an asynchronous reset
stay off the chains: the four of the two reset synchronizers, the two of
the register file's own synchronizer of the core reset, and the 39 local
reset copies of section 8.3. Both resets are held high in shift mode. The
macros are not tested through scan.

Spare cells sit on existing clock leaves and chains, so that the later
revisions add no clock tree and no chain. Every group holds a tie cell,
two each of ``NAND2x1`` and ``NOR2x1``, one each of ``INVx2``,
``BUFx2``, ``AOI22x1`` and ``OAI22x1``, and two ``SDFHx1`` on the
group's clock, with all inputs tied low. The groups are placed as below.

==========================  ======  =====================
Place                       Groups  Clock
==========================  ======  =====================
each bank tile              1       ``clk``
beside the allocator        1       ``clk``
west band                   1       ``pclk``
==========================  ======  =====================

10 Timing budgets
=================

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) for setup and
at the slow and fast corners (FF, 0.77 V, 25 C) for hold, with extracted
parasitics. The clock uncertainty is 25 ps for setup and 8 ps for hold.
OCV is a 5% early and late derate on cells and nets, and the macros, which
have typical views only, take 10%.

The port budgets come from the requirements. The time left inside the block
is the period less the budget and the setup uncertainty, and it is given
below for each interface.

=====================  =========  ======  ===========  ===================================
Ports                  Clock      Budget  Left inside  Path inside
=====================  =========  ======  ===========  ===================================
``ack_valid``,         ``clk``    400 ps  375 ps       pin to the A0 register under it
``ack_data``
``ack_credit``         ``clk``    400 ps  375 ps       credit register to pin
``req_valid``,         ``clk``    320 ps  455 ps       pin to the R0 register
``req_data``
``req_ready``          ``clk``    320 ps  455 ps       ready register to pin
``grant_*``            ``clk``    320 ps  455 ps       R1 register to pin
``rsp_valid``,         ``clk``    360 ps  415 ps       G1 register to pin
``rsp_data``
``rsp_ready``          ``clk``    360 ps  415 ps       pin to the lane's output stage
``apb_*``              ``pclk``   2 ns    2,975 ps     pin to register file and back
all ports, shift mode  10 ns      2 ns    7,975 ps     scan ports and held inputs
=====================  =========  ======  ===========  ===================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. ``rsp_ready`` loads only the output stages of its lane. Every
output is registered, so no path inside the block joins ``rsp_ready`` to
``req_ready`` or ``grant_valid``.

The merge loop and the ``req_ready`` path keep 10% of the period, 80 ps, in
setup margin at freeze, because the later revisions add logic on both. The
merge loop's longest input is the mask SRAM's read data, which carries the
10% derate. The ``req_ready`` path starts at the banks' advertised indices
and room flags, registered at the allocator, and ends at the ready
register.

The routed layout of the 10-bank netlist gives the slacks below, from the
flow's timing analysis after each step with the design's constraints (5%
OCV, 10% on the macros, uncertainty included). Figures that rest on the
SRAM timing views are estimates, because those views are typical only.
They come from run r11.

==============================  ==============  ==============  =========  =========
Step                            Setup WNS (SS)  Setup TNS (SS)  Hold (SS)  Hold (FF)
==============================  ==============  ==============  =========  =========
clock tree built                -91.2 ps        -508.7 ps       -44.3 ps   -34.9 ps
after repair at the tree        +1.0 ps         0               +20.7 ps   -1.3 ps
global route                    -19.8 ps        -106.9 ps       +14.9 ps   -2.8 ps
after repair at global route    +20.6 ps        0               +41.0 ps   +15.6 ps
detailed route                  +25.6 ps        0               +40.5 ps   +15.0 ps
hold ECO on the routed design   +25.6 ps        0               +40.5 ps   +15.0 ps
==============================  ==============  ==============  =========  =========

The repair at global route aims at 20 ps of setup slack, the 15 ps wanted
at sign-off and 5 ps for the step to extracted parasitics. The repair
sizes paths that meet down to its aim, and the hold buffers that the ack
parity adders need at FF sit on the same slow paths, so setup is repaired
once more after the hold repair and the hold buffers stay. With an aim of
5 ps the ack inputs kept only 1.1 ps after routing (run r10).

The detailed route has no router violation and no global routing edge
over capacity. These are the flow's figures, and sign-off times the same
layout again with its own extraction: +28.1 ps of setup at SS and
+14.3 ps of hold at FF on run r11.

The merge loop and the ``req_ready`` path keep the margin asked above. On
run r11 the worst input of the merge register has 136.9 ps, the mask SRAM
read data 281.9 ps and the loop itself 248.3 ps, and the ``req_ready``
path has 149.0 ps, at SS after routing.

The last step is an ECO on the routed database. Every end that meets hold
at either corner by less than 10 ps gets a ``BUFx2`` on the input along
its hold path that has the most setup slack, because the end itself may
also lie on a long path from another input. Only the new cells are
placed, and only their nets are routed again. On runs r08 and r10 this was
one buffer on an ack input, and run r11 needed none.

11 Later revisions
==================

The netlist is frozen at commit 66ec29a, whose clean rebuild is run r12.
``make synth`` gives the frozen netlist and ``make final`` the frozen
routed database at eight threads, and the revisions start from that
database, each on the routed layout of the one before it. The RTL,
constraints and stage scripts of the frozen design stay as they are in
later commits, so the database rebuilds to the same files.

Three revisions follow netlist freeze. The first two are functional
changes, and both ship. The frozen RTL and scripts stay as they are. Each
of the two changes is a script on the routed database before it, with its
RTL and test changes as a patch, adds or moves at most 2% of instances,
keeps the clock tree, places new flip-flops on existing clock leaves and
chains, and reports its instance changes. The second is applied on top of
the first. The first revision's patch also mends two faults of the frozen
RTL (section 11.4), so every revision that ships carries the mends.

The third revision, ``mca_eco3``, is built on the routed layout of
``mca_eco2`` in the same way, with ``eco/mca_eco3.patch`` applied on top of
the second's patch.

A revision's patch (``eco/mca_eco1.patch``, ``eco/mca_eco2.patch``,
``eco/mca_eco3.patch``) changes the RTL, the reference model, the testbench
and the protocol models. ``make
REV-src`` copies the frozen sources, or those of the revision below, to
``build/REV/src`` and applies the patch there, and the targets below work
on that copy. Each revision has its own sign-off configuration
(``signoff/REV.toml``) with the frozen design's limits.

=========================  ===================================================================
Target                     Work
=========================  ===================================================================
``make REV-bench``         the patched testbench, every run of the copy's ``design.json``
``make REV-model``         the patched protocol models, then every broken variant of the frozen
                           models and of the revisions up to REV
``make REV-test``          sign-off of the lock, the design and the testbench
``make REV-bench-fault``   the revision's spoiled copies, each of which must fail its own check
=========================  ===================================================================

11.1 RETRY leaves its bit set
-----------------------------

The first revision, ``mca_eco1``, is pending the egress owner's approval.
An ack with status RETRY then leaves its bit set, and the egress port sends
the copy's ack again later. The lane buffers already merge only acks of one
status class (Korhogo-MCA interface, section 4.3), so the crossbar does not
change. The port-level rules of the revision are given in Korhogo-MCA
interface, each marked with the revision's name.

The bank registers the RETRY class at B0 in one flip-flop, ``b0_retry``,
beside the clear vector ``b0_operand``, which stays unqualified. In B1 the
flag masks the clear vector on its way to the merge AND, through the term
that already masks a refused release in each of the four slices, and it
gates the hit test, so ``cleared_set`` is 0. A RETRY operation therefore
clears no bit, changes no tag state and never completes a tag, whatever the
zero tests give. The duplicate test reads the unqualified group, so an
operation whose group holds a bit that is already clear still counts one in
``DUPLICATE``, and one that finds its tag FREE counts one in
``DROP_STALE``, as Korhogo-MCA interface, sections 5.2 and 7, require. A
RETRY operation writes M, the mask SRAM and the tag state at B2 like any
other operation, so an operation one or two cycles behind it takes the
unchanged mask and state through the M and W bypass. Its credit returns as
usual. ``ID.revision`` reads 0x02.

Qualifying the clear vector itself at B0, as first planned, leaves the
duplicate test an empty group, and ``DUPLICATE`` would miss a RETRY on a
cleared bit. The two other ways out were a second registered copy of the
group (64 flip-flops per bank) or a rule that a RETRY is never counted in
``DUPLICATE``. The flag keeps the counters as specified for one flip-flop
and about five gates per bank, an estimated 60 cells at 10 banks, within
the spare group that each tile holds (section 9). Its price is one more input
on the clear path, which starts from registers and joins the merge loop
only at the AND, and a load of five gates on ``b0_retry``.

The order of one destination's acks now matters. A RETRY and the resent
ack of one destination travel on one lane to one bank, so they use one
crossbar slot and reach the bank in the order sent (section 3.2). The
resent ack then acts as in Korhogo-MCA interface, section 5.2, and the
RETRY counts nothing.

Both protocol models are extended for the revision and run from its
patched copy. The message model's egress ports may send RETRY, and a port
that sent one still holds its copy and acks it again. The pipeline model
adds RETRY operations with the flag and the unqualified duplicate test, and
checks ``DROP_STALE`` and ``DUPLICATE`` against its reference. The results,
the cases that they cover and the decisions taken are given in Korhogo-MCA
protocol models, section 8.

11.2 Reserve for barriers
-------------------------

The second revision, ``mca_eco2``, is pending the approval of the
customer's firmware and is built on the first. The allocator withholds the
last free tags from all but flush-ordered requests, so that bulk multicast
cannot starve barriers. A new register ``RESERVE`` at 0x038 holds the
number of withheld tags in bits 3:0. It is read-write and resets to 8 with
``presetn``. Address 0x038 is unmapped in the earlier revisions.
``ID.revision`` reads 0x03. The port rules that a testbench checks are
given in Korhogo-MCA interface, section 14.

A grant follows its handshake by exactly two cycles and
cannot be refused, so the reserve is decided at the handshake. Let F be
the free-tag count of section 3.4 in cycle c-1, less the request at R0 in
that cycle and less a handshake in cycle c-1. The reserve is in force for
cycle c when ``RESERVE`` is not 0 and F is at most ``RESERVE``. A request
with ``flush_ordered`` 0 therefore has its handshake only when its grant
leaves at least ``RESERVE`` tags FREE. ``RESERVE`` = 0 turns the reserve
off, and the port then behaves exactly as in the first revision, so a count
that lags a free never holds a bulk request at zero.

In a cycle c in which the reserve is in force, ``req_ready`` is high
exactly when a bank can take the request (Korhogo-MCA interface, section
4.2), ``req_valid`` was high with ``flush_ordered`` 1 in cycle c-1, and no
handshake took place in cycle c-1. The ``req_ready`` register takes
``req_valid`` and ``flush_ordered`` from the pins, so it is itself the
registered copy of the presented bit and no other flip-flop is needed. A
bulk request presented in the cycle after a barrier's handshake is never
accepted on that barrier's copy. A barrier held valid is accepted every
second cycle while four or more banks can take requests, and every fourth
cycle with free tags in one bank only. A bulk request waits, and the
replicator may put a barrier in its place under the replacement rule of
the interface, section 4.2.

The count takes a free up to three cycles after the bank reports it, which
sets when a waiting bulk request goes on. For a last ack at the pin in
cycle 0 the bank reports the free at B2 (cycle 6), the count holds it in
cycle 9, and ``req_ready`` can rise in cycle 10. ``rsp_valid`` is high no
earlier than cycle 8, so the bulk request is accepted no later than two
cycles after the response of the completion that lifts the count above
``RESERVE`` is first valid, subject only to section 4.2 of the interface.
The tag of a request with an empty mask returns in the same way. Its B2
falls in cycle h+6 for a handshake in cycle h, and the count holds the tag
in cycle h+9, the cycle after its response is first valid.

The allocator compares the count with ``RESERVE``
plus the R0 request, and with one more, both from flip-flops. The
handshake from the pins selects one of the two compares, and the result
gates the ready register's input with ``flush_ordered`` and ``req_valid``.
The bank choice and the ``enough`` count of section 3.4 gain one AND at the
register input, inside the 80 ps kept in section 10. The pin path of
``req_valid`` gains about three gates against 455 ps left inside.

The register file sends ``RESERVE`` with ``TIMEOUT`` in the
configuration handshake of section 8.3. Each transfer carries a copy of
both registers held stable from request to acknowledge, and a write during
a transfer is carried by the next one. The core uses a written value no
later than 16 ``pclk`` cycles after the write completes, also when the
write follows an APB reset. The core's copy sits beside the ``TIMEOUT``
copy in the core half of the register file. It resets to 8 with ``rst_n``
and takes the register's value with the first transfer after the release.
An APB reset leaves the core's copy in place until the default
configuration arrives.

The change adds twelve flip-flops and the gates listed below. The
instance report of the revision's layout ECO gives the final count: on
run r15, 135 instances added and 38 removed against the limit of 2% of
the start's placed standard cells (2,496 instances).

=================================  ============  =========  ====================================
Change                             Flip-flops    Gates      Place, clock and chain
=================================  ============  =========  ====================================
``RESERVE`` register, decode,      8 (``pclk``)  about 20   west band: new cells on the register
read path and transfer copy                                 file's ``pclk`` leaf, because the
                                                            group's two spare ``SDFHx1`` lie more
                                                            than 40 um from the cone, the reach
                                                            within which the layout stage takes a
                                                            spare in place of a new cell. Chain 15
                                                            grows from 244 to 252
core copy of ``RESERVE``           4 (``clk``)   none       new cells on the ``clk`` leaves nearest
                                                            the ``TIMEOUT`` copy, one or two more
                                                            in each of chains 3, 4 and 5
reserve compares and ready gate    none          about 35   south strip beside the allocator;
                                                            two spare gates in reach take new
                                                            gates (run r15)
``ID.revision`` 0x03               none          1 to 2     register file read path
=================================  ============  =========  ====================================

The twelve runs of section 12.2 run on the patched testbench, and the
reference model checks every handshake against the reserve in each of
them. Four runs change where the outcome changes. ``+test=errors`` takes
0x03C in place of 0x038 as an unmapped address. In
``+test=one_bank`` bulk requests stop at 8 FREE tags, and barriers put in
their place take the rest and give the one-bank rate. ``+test=models`` and
``+test=fill`` hold every tag in use with bulk requests, so they write
``RESERVE`` = 0 first, which also covers the first revision's port.

The design takes twelve runs at most, so ``+test=one_bank`` then goes on
to the reserve's own cases (``+test=reserve`` runs them alone). They cover
the register, the edge of the reserve at 15, 8, 6, 1 and 0, a barrier in a
waiting bulk request's place, a barrier stream, the lift after a
completion, a value lowered while a bulk request waits, mixed traffic while
``RESERVE`` changes, each reset alone with the reserve in force and an
access in the first cycle after each reset. In this revision
``requests_per_cycle`` counts only cycles in which the free count seen at
the pins exceeds ``RESERVE`` and at least four banks hold free tags.

11.3 Reserve status and interrupt
---------------------------------

The third revision, ``mca_eco3``, is built on the second and lets software
see the reserve of section 11.2. ``STATUS`` bit 3, ``reserve``, is a sample
of the allocator's reserve test, read through the snapshot with the same
age bound as ``FREE_TAGS``. ``IRQ_ENABLE`` bit 1 enables a reserve
interrupt. It is read-write and resets to 0 with ``presetn``. ``apb_irq``
is high while ``LOG_TAG.valid`` and ``IRQ_ENABLE[0]`` are 1, or while
``STATUS.reserve`` and ``IRQ_ENABLE[1]`` are 1. ``ID.revision`` reads
0x04. With ``IRQ_ENABLE[1]`` at 0, every port and register behaves exactly
as in ``mca_eco2``, apart from ``ID`` and ``STATUS[3]``. The port rules are
given in Korhogo-MCA interface, section 15.

The core samples the allocator's compare for a cycle without a handshake,
already gated by ``RESERVE`` not 0. In the names of the second revision's
allocator the sample of cycle c is ``within_idle = reserve_on & (count - r0
<= RESERVE)``, where count is the free-tag count of section 3.4 in cycle c
and r0 the request at R0 in that cycle. It is not the decision that the
handshake selects for the ready register, for the timing reason given
below. Let freed(c-1) be the number of tags that the count takes at the
start of cycle c, h(c) a handshake in cycle c, and F(c) the value F of
section 11.2 for cycle c. Section 11.2 gives
F(c) = count(c-1) - r0(c-1) - h(c-1), the count gives
count(c) = count(c-1) + freed(c-1) - r0(c-1), and the R0 register gives
r0(c) = h(c-1), so count(c) - r0(c) = F(c) + freed(c-1).

The sample is therefore the test of section 11.2 for cycle c, with the tags
that the count takes in cycle c already counted as FREE. It reads 1 only
when the reserve is in force in cycle c, and it reads 0 in a cycle of the
reserve only when the count takes frees in that cycle. ``RESERVE`` = 0
never sets it, because of the ``reserve_on`` term. It also follows the
core's copy of ``RESERVE``, not the register, so after a write it shows the
old value's test until the transfer of section 11.2 has delivered the new
one.

The bit is not sticky, and the reserve interrupt is a level that follows
the bit with the snapshot delay, not a latched event. The core launches a
snapshot, the APB half loads its copies when the launch toggle has passed
its two-stage synchronizer and acknowledges, and the core launches again
when the acknowledge has passed its own two-stage synchronizer. A round
takes three ``pclk`` cycles at least, for the two synchronizer stages and
the load. The core's part, with the two crossing delays, is shorter than
two ``pclk`` cycles, so depending on the phase of the clocks it can cost
the round one more edge, and a metastable capture in the APB half's
synchronizer can cost one more. A round thus takes three to five ``pclk``
cycles (15 to 25 ns), and launches fall 18 to 32 ``clk`` cycles apart, 18
or 19 in a round of three ``pclk`` cycles. A reserve shorter than one round
can fall between two launches and never show. One that lasts 16 ``pclk``
cycles, the age bound, always spans a launch, and the interface promises
no more. A sample of 1, however short the reserve, holds the copy at 1
until the next load, so the bit reads 1 and the reserve term of ``apb_irq``
is high for at least three ``pclk`` cycles. Back-to-back reads of
``STATUS``, one every three ``pclk`` cycles, therefore see every sample of
1.

Korhogo-MCA interface, section 15.2, states the bit against two counts at
the pins. The early one frees a tag in the cycle after the ack that
completes it, and the late one in the cycle after the completion's
response is first valid. The count takes a free up to three cycles after
the bank reports it at B2, and the response is first valid no earlier than
two cycles after B2, so the sample lies between the two counts. For a last
ack at the pin in cycle 0 without contention the bank reports the free in
cycle 6, the response is first valid in cycle 8 and the count holds the tag
in cycle 9. A request with an empty mask frees its tag in the same way, at
B2 in cycle h+6 for a handshake in cycle h, and the count holds it in cycle
h+9. The last ack to a RETIRED tag frees it without a response, and the
count holds it in cycle 9 when the ack meets no contention. A release is
acknowledged to the register file only once its events are in the
counters, and the acknowledge returns in the snapshot, so a read that shows
``STATUS.cmd_busy`` at 0 comes after the count has taken the released tag.

A core reset clears the core's sample at the first ``clk`` edge inside the
reset, and the APB copy through the register file's synchronized copy of
the core reset, like the other copies. The reset frees every tag, so the
count is ``NUM_BANKS`` x 256 = 2,560, far above ``RESERVE``, which is 15 at
most. The bit stays 0 after the release until traffic has taken all but
``RESERVE`` of the tags again. The core's copy of ``RESERVE`` returns to 8
and receives the register's value within 32 ``pclk`` cycles of the
release. Those are 200 ``clk`` cycles, in which one request per cycle takes
at most 200 tags, so the reserve cannot come into force while the core
still uses the default of 8. ``IRQ_ENABLE`` keeps its value, so a reserve
interrupt that software enabled before the reset returns with the next
reserve. A ``STATUS`` read as the first access after a core reset returns
0 in bit 3.

An APB reset clears the copy and the enable bit, and ``apb_irq`` is 0 from
the first ``pclk`` edge after ``presetn`` falls until its synchronizer
releases. The core's sample and the reserve itself go on, on the core's
copy of ``RESERVE`` until the default configuration arrives, no later than
16 ``pclk`` cycles after the release. An access set up in the first cycle
in which ``presetn`` is high at the pin (Korhogo-MCA interface, section
10.3) sees the reset values, with ``STATUS.reserve`` 0 and
``IRQ_ENABLE`` 0x0000_0001. The first snapshot after the release can carry
a sample that the core launched shortly before or during the reset,
because that launch waited for an acknowledge that the reset withheld.
This holds for every snapshot field, and Korhogo-MCA interface, section
10.2, gives the rule. Reads and the interrupt obey the age bound again from
the next load, well within 16 ``pclk`` cycles of the release. Software that
sets ``IRQ_ENABLE[1]`` at once after an APB reset can therefore see one
short interrupt from that older sample.

Both interrupt sources can be active at once. ``apb_irq`` then stays high
until both terms are 0, and software tells them apart by ``STATUS`` bits 2
and 3, which come from the same snapshot. A log clear removes only the
timeout term. A write of ``RESERVE`` while the bit is 1 does not clear the
bit at once. Within 16 ``pclk`` cycles the core uses the new value, so a
read set up 32 ``pclk`` cycles after the write completes returns a sample
taken under it. A write of 0, or of a value below the count, thus ends the
reserve and lets ``apb_irq`` fall without any other action by software.

The revision adds three registers, written so that each fits an unused
spare ``SDFHx1`` of section 9. They are listed below.

==========================  ========  ==============================  =============================
Register                    Clock     Loaded                          Reset through D
==========================  ========  ==============================  =============================
core sample of the reserve  ``clk``   at every snapshot launch, with  register file's local copy of
                                      ``within_idle``                 the core reset
APB copy of the sample      ``pclk``  with the other snapshot copies  synchronized APB reset or the
                                                                      register file's synchronized
                                                                      copy of the core reset
reserve interrupt enable    ``pclk``  by a write of ``IRQ_ENABLE``    synchronized APB reset
==========================  ========  ==============================  =============================

The sample belongs to the core half of the register file and is clocked by
the plain ``clk``. The APB half gains its copy, loaded with the other
snapshot copies, and the enable bit, both on the plain ``pclk``. Each new
register holds its value between loads through its D input and takes its
reset through D from the local reset of its domain, as a synchronous
reset, because a spare ``SDFHx1`` has neither a clock gate nor a reset
pin. The clock runs during reset (Korhogo-MCA interface, section 10), so
the register is cleared by the first edge of its clock inside the reset.
The idle compare is sampled, and not the compare that the handshake
selects, because the selected compare arrives about 950 ps into the
800 ps cycle at the slow corner.

``mca_eco3`` is built like ``mca_eco2``, by the base-layer ECO stage on
the routed layout of the revision before it, and takes spare cells within
the stage's reach in place of new cells. Its metal-only edit
(``eco/metal/mca_eco3.spares.tcl``, with the register names of
``eco/metal/mca_eco3.registers``) made the revision from 29 unused spare
cells with no instance change. It names gates and nets of ``mca_eco2``'s
ECO cones, which the mends of section 11.4 changed, so it fits only
``mca_eco2``'s layout before them, and it runs at commit f4f0e90.

The sample reaches its copy as part of the snapshot bus, held from launch
to acknowledge, and the crossing falls under the maximum delay that bounds
every crossing (section 8.1).

11.4 Command hand-off and log offers
------------------------------------

The frozen RTL breaks Korhogo-MCA interface, sections 8 and 10.2, in the
cases that its section 13 lists. ``eco/mca_eco1.patch`` mends both at
their cause, so ``mca_eco1``, ``mca_eco2`` and ``mca_eco3`` keep the rules.

The four-phase command handshake carries no identity of the command. An
APB reset clears the request in the register file's APB half, while the
core half may still hold the command in ``command_valid`` or in its done
count. The core half now marks such a command as orphaned when it sees the
APB reset, in one flip-flop, ``orphaned``, and gives it no acknowledge when
it ends. A command written after the reset raises the request again, and
the core starts it only once the orphan has ended, so its acknowledge is
its own. A log clear that meets an orphan is handled the same way.

The APB half clears the request at the first ``pclk`` edge of its reset,
and the clear reaches the core half two ``clk`` edges later through the
request synchronizer, so the request can still read high there when the
orphan ends. While the core half sees the APB reset with the request
high, it clears ``armed``, as a core reset does, and it takes a request
again only once it has seen it low. A command written before ``presetn``
fell is therefore taken at most once: it runs once if it started before
the core half saw the reset, and is dropped otherwise, which the
interface allows. It counts in ``CMD_DROPPED`` only if it runs and is not
accepted, and then once (Korhogo-MCA interface, section 9). The newer
command waits for the older one. The disarm adds no flip-flop.

A scrubber offer now stands only in the cycle after its visit (cycle v+3
for a visit in the idle slot of cycle v), in which the log takes it if it
is empty, so ``expired_taken`` is gone. The visit also takes its tag's
state through the bypass of the operations ahead of it. The operation in M
in cycle v writes the state at the edge that ends the row read, and the
slot compare marks it in ``b0_sel_w``, so the visit reads ``w_state``. The
operation in B0 in cycle v is in M at the visit's B1, and ``m_index`` is
compared with ``b0_index`` there. The M slot of cycle v+2 is the visit's
own bubble, so a tag in use at B1 is still in use when the log takes it.
A tag that loses the log, or finds it full, is offered again at its next
visit, and the bound of 272 cycles of Korhogo-MCA interface, section 12,
holds as before. The change adds one 8-bit compare on ``scrub_index`` and
one on ``b0_index`` to each bank, and no flip-flop.

12 Verification plan
====================

12.1 Models
-----------

The protocol and the bank pipeline are model-checked in Murphi before the
bank RTL is written, and ``make model`` runs both outside CI. The message
model covers one tag with two uses, two destinations on two lanes, grants,
acks (duplicates and late ones too), responses, retire and release
commands, a core reset and credits. It checks that each use gets exactly
one response, after its last ack or its accepted retire, that no ack
clears a bit of a later use, and that nothing deadlocks. A message that a
state does not expect is an error.

The pipeline model covers one bank, cycle by cycle, with the M and W
bypass, allocation, retire and release operations, the tag state and
old-data reads. It checks the mask against a reference set after every
cycle and exactly one response and one free for each use of a tag. Its
cases include duplicates one and two cycles behind the last ack, an ERROR
ack one and two cycles ahead of it, and a retire one cycle on either side
of it.

A model that runs past five minutes is cut down, and this section then
says what it leaves out. The models' findings and the choices that their
writers had to make are recorded here, and each counterexample becomes a
testbench case.

12.2 Reference model and testbench
----------------------------------

A reference model of Korhogo-MCA interface is written before the RTL. It
keeps each tag's state, mask and context, the counters and the log. It
predicts each request's single response and the counter values, and where
that document leaves an order free, it accepts each of the allowed
outcomes. The self-checking testbench drives the block through models of
the replicator, the ack senders with their credits, the response receivers
and an APB master, and compares every response, grant and register read
with the reference model. It is written from the interface document by an
engineer other than the RTL's author.

The testbench runs are listed below. Together they stay under 40 seconds.

=============================  =====================================================================
Run                            Content
=============================  =====================================================================
``+test=workload``             sustained traffic, masks of 12 to 64 random destinations with
                               broadcasts and 8 or 16 port groups among them, every lane busy, tags
                               spread evenly over the banks; gives the throughput figures and the
                               activity for power
``+test=latency``              single multicasts without contention, the directed ack cases of
                               the interface's section 11, and every bank and lane against two
                               busy neighbor lanes for the round-robin bound; gives
                               ``last_ack_latency_cycles``
``+test=core_reset``           core reset alone in mid-traffic, with completions outstanding and a
                               tag in the log; the neighbor models reset with it
``+test=apb_reset``            APB reset alone in mid-traffic and during a command
``+test=reset_first_cycle``    a request, an ack and an APB access in the first cycle allowed after
                               each reset ends
``+test=errors``               bad parity, wrong destination, bad bank, stale and duplicate acks,
                               duplicates one and two cycles behind the last ack, ERROR acks one and
                               two cycles ahead of it
``+test=timeout``              short ticks, expiry and wrap, the log and interrupt, retire racing a
                               completion and a late ack, release, forced scrub under ack traffic
``+test=rsp_stall``            one response lane held not-ready while the others drain, with
                               empty-mask requests and retires arriving
``+test=one_bank``             free tags left in one bank only, grant latency and request rate
``+test=random``               random traffic, stalls, request replacement and commands
``+test=models``               the directed cases taken from the model counterexamples and cover
                               points (Korhogo-MCA protocol models, section 7), with one free tag
                               left so that acks can follow the grant by one and two cycles
``+test=fill``                 every tag in use, and a tag logged within the timeout bound of
                               the interface's section 8 before and after the traffic
=============================  =====================================================================

The figures of the last runs are 1.599 acks per bank per cycle and 1.000
requests per cycle in the workload run, and 8 cycles in the latency run.

Each later revision runs the same twelve tests from its patched testbench,
because sign-off takes twelve runs at most, so a revision's new cases join
an existing run. The runs change in ``mca_eco1`` as listed below. Every
other run is unchanged, and its figures are met as in the first revision.

=============================  =====================================================================
Run                            Change in ``mca_eco1``
=============================  =====================================================================
every run                      ``ID`` must read 0x4D43_02nn at the start
``+test=errors``               status code 1 (RETRY) no longer completes its tag, and an OK
                               resent 40 cycles later does. The run adds the RETRY cases of the
                               interface's section 11 and those of the pipeline model. A RETRY on
                               an allocated tag, and twice on its last set bit, leaves it open
                               until the resent OK completes it 8 cycles later. A RETRY to a FREE
                               tag, one on a cleared bit, and one merged with a RETRY on a set bit
                               each count one. RETRY runs one and two cycles behind an OK of the
                               same tag, on the OK's destination and on another, and behind the
                               completing OK. An OK runs one and two cycles behind a RETRY. A
                               RETRY and its resent OK wait together in one lane's dispatch window
                               behind a busy slot, with an ack for another bank between them,
                               while seven other lanes keep the bank busy, and give one response
                               and no count. A RETRY meets a RETIRED tag. The counters are read
                               after each case and the credits at the end
``+test=apb_reset``            ends with a sweep of 40 steps: ``presetn`` falls at each twentieth
                               of a ``pclk`` period over the two ``pclk`` cycles after the
                               completion of a ``CMD`` write and stays low for four to seven more
                               ``pclk`` cycles. The write is a retire of a granted tag, a release
                               of the last set bit of a RETIRED tag, or a retire naming a bank
                               that does not exist. A retire or release that runs must leave
                               ``CMD_DROPPED`` unchanged, and the missing bank's retire adds at
                               most one. ``+test=command_reset`` runs the sweep alone
runs with RETRY traffic        in ``+test=core_reset``, ``+test=apb_reset``, ``+test=random`` and
                               ``+test=fill`` the ack senders follow each RETRY with the copy's ack
                               again, right behind it on its lane, and that ack is a RETRY again
                               one time in four
=============================  =====================================================================

In ``mca_eco2`` the ``+test=one_bank`` run also exhausts the
tags with bulk requests down to the reserve, checks that a bulk request
waits, and then replaces it with a barrier, which must be granted.

The runs of ``mca_eco3`` are those of ``mca_eco2``, from its own patched
testbench. Its directed cases for the reserve status and interrupt of
section 11.3 make up ``+test=reserve_status``, which also runs at the end
of ``+test=timeout``, one of the twelve runs of the revision's
``design.json``, so the revision keeps to twelve runs. The cases and the run that each joins are listed below.

=============================  =====================================================================
Run                            Cases in ``mca_eco3``
=============================  =====================================================================
``+test=reserve_status``       ``ID`` reads 0x4D43_04nn, and ``IRQ_ENABLE`` is written and read. The
                               edge of the reserve is checked against the early and late counts of
                               the interface's section 15.2 with bulk requests and barriers, a free
                               in the sampled cycle, an empty-mask request, the last ack of a
                               RETIRED tag and a release. ``RESERVE`` = 0 is held with all but one
                               tag in use and bulk handshakes taking the last tags. A short reserve
                               is seen by back-to-back ``STATUS`` reads. Both interrupt sources meet
                               a log clear, ``IRQ_ENABLE[1]`` and ``RESERVE`` are written while the
                               bit is 1, and ``FREE_TAGS`` is read beside the bit in an idle time
``+test=core_reset``           a core reset with the reserve in force and its interrupt high. The
                               bit and the reserve term fall within 4 ``pclk`` cycles,
                               ``IRQ_ENABLE`` keeps its value, and the bit stays 0 until traffic
                               takes the count down to ``RESERVE`` again
``+test=apb_reset``            an APB reset with the reserve interrupt high and ``RESERVE`` at 15.
                               ``apb_irq`` is 0 from the first ``pclk`` edge after ``presetn``
                               falls, ``IRQ_ENABLE`` reads 0x0000_0001, the first snapshot after a
                               long reset follows the interface's section 10.2, and the bit follows
                               ``RESERVE`` = 8 from setups 32 ``pclk`` cycles after the release
``+test=reset_first_cycle``    a ``STATUS`` read and a write of ``IRQ_ENABLE`` as the first access
                               after each reset
=============================  =====================================================================

12.3 Figures
------------

The testbench prints the figures below, and sign-off holds them to their
targets.

=============================  =========  =======  ==================================================
Figure                         Run        Target   Definition
=============================  =========  =======  ==================================================
``acks_per_bank_cycle``        workload   >= 0.75  acks accepted at the pins per cycle, over
                                                   ``NUM_BANKS``, in the steady part of the run
``requests_per_cycle``         workload   >= 1.0   request handshakes over cycles with ``req_valid``
                                                   high, counted while at least four banks hold
                                                   free tags
``last_ack_latency_cycles``    latency    <= 8     cycles from the last ack at the pin to
                                                   ``rsp_valid``, the largest over the run's cases
=============================  =========  =======  ==================================================

12.4 Other checks
-----------------

The project's own scripts cover what the sign-off command does not. They
are listed below with their make targets. Each has a companion target that
feeds it a spoiled input, which it must refuse.

=======================  ===================================================================
Target                   Check
=======================  ===================================================================
``make scan-sim``        shift simulation of the stitched netlist through every chain
``make xcheck``          short four-state simulation in which no control output
                         (``req_ready``, ``ack_credit``, ``grant_valid``, ``rsp_valid``,
                         ``apb_ready``, ``apb_slverr``, ``apb_irq``) is unknown after reset
``make clock-check``     insertion, skew and SLVT share of the routed tree against
                         section 8.2, with extracted parasitics at the slow corner
``make layout-check``    the placed design against the floorplan and scan targets of
                         sections 6 and 9
``make route-check``     no router violation, no unrouted net and no negative slack that
                         the list of open sign-off items does not name
``make equiv``           the synthesized or routed netlist proven equal to the RTL, with
                         ``scan_en`` held at 0 and the scan outputs removed
``make handoff-check``   the hand-off views against the netlist and the final layout: every
                         port a pin in the LEF and in each Liberty model, the LEF's size
                         the die's, each model at its own corner
``make model``           both protocol models, outside CI
=======================  ===================================================================
