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
``mca_eco2`` (section 11), each signed off on its own database.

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
commands in sections 6 to 9, the resets in section 10 and the cases where
requests meet in section 11.

The RTL is parameterized by ``NUM_BANKS``. The lane count (16), the
response lane count (4), the tags per bank (256) and the scan chain count
(16) are fixed.

3 Units and pipeline
====================

3.1 Units
---------

The units are listed below, hardest first, with their instance names and
first cell estimates at 16 banks.

================  ========================  ==============================================  ==========
Module            Instance                  Function                                        Cells
================  ========================  ==============================================  ==========
``mca_bank``      ``gen_bank[b].u_bank``    read-merge-write pipeline with bypass, tag      3,600 each
                                            state and next-free encoder, context port,
                                            response buffer, timeout scrubber
``mca_ack_xbar``  ``u_ack_xbar``            16 lane buffers of 8 entries with merging,      16,000
                                            two-entry dispatch window, one slot per lane
                                            and bank, round-robin arbiter per bank
``mca_alloc``     ``u_alloc``               request register, bank choice, grant, mask      2,500
                                            bus, free-tag count, command steps
``mca_gather``    ``u_gather``              16 to 4 arbitration by response lane, output    3,000
                                            registers
``mca_regs``      ``u_regs``                APB register file, configuration and status     3,000
                                            handshakes, interrupt
wrappers          one per macro, gate or    ``mca_mask_ram``, ``mca_ctx_ram``,              1,000
                  synchronizer              ``mca_clock_gate``, ``mca_sync``,
                                            ``mca_reset_sync``
================  ========================  ==============================================  ==========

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
A0     1     xbar    lane input register, under the lane's pins
A1     2     xbar    drop flags for parity, destination and bank, bank decode; the ack
                     enters its lane-bank slot when the lane buffer is empty and the slot
                     is free, else it merges or queues
A2     3     xbar    per-bank round-robin pick into the crossbar output register; flagged
                     entries are dropped here and counted
B0     4     bank    mask SRAM read addressed from the A2 register; tag state, clear
                     vector and bypass selects registered
B1     5     bank    merge (SRAM data, M or W) and AND with the inverted clear vector into
                     M, zero and cleared-a-set-bit flags; context SRAM read, or written
                     by an allocation
B2     6     bank    mask SRAM write from M; tag state and completion resolved; a
                     response enters the bank's response buffer and the tag is freed
G0     7     gather  per-lane arbitration over the banks' oldest entries, grant registered
G1     8     gather  response into the lane's output register, ``rsp_valid`` high in
                     cycle 8
=====  ====  ======  =====================================================================

Acks are commutative, because each clears its own bit and error state only
accumulates. The crossbar may therefore pass a lane's second entry ahead of
a blocked first one through the two-entry dispatch window. All acks of one
multicast go to one bank and a lane carries the four egress ports of one
group, so a lane often receives several acks of one tag in a row. The lane
buffer merges them into one entry with a 4-bit destination group, as
Korhogo-MCA interface, section 4.3 states. A slot that is picked at an edge
takes the lane's next entry at the same edge, so one lane can feed one bank
on every cycle.

A cycle model with broadcast masks gives 0.21 acks per bank per cycle
without merging, and 0.66 with masks of 8 or 16 port groups. With merging
the lanes, and not the banks, set the limit. With independent acks the
crossbar gives about 0.82, where plain head-of-line queues give 0.56.

The slot is written at A1 with drop flags and is not held back by the
parity tree. The pick at A2 drops flagged entries, which keeps the slot
write within one cycle from lane 0 to the far bank's slot.

3.3 Merge loop
--------------

The merge loop is the register M, a three-way select and an AND with the
registered clear vector. The select takes M when the operation one ahead
had the same tag, else W (the value written at the previous edge) when the
operation two ahead had it, else the SRAM data. An operation two behind
needs W because its read shares an edge with the earlier write and returns
old data. M and W carry the tag state with the mask, but the loop itself
holds only the mask. The tag state, the retire's txn_id test and the
completion decision are resolved at B2, against the state that the
operations ahead have left, so the state path never passes through the
SRAM data in one cycle.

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
R1     2     alloc   bank choice, ``grant_valid`` and ``grant_tag`` registered,
                     reservation of the bank's B0 slot at edge 4
R2     3     alloc   mask bus register; the bank writes the tag state
B0     4     bank    the operation meets its reserved slot
=====  ====  ======  =====================================================================

Each bank advertises its lowest free index. Round robin picks the next
eligible bank after the last one chosen. A bank chosen at edge t is not
chosen at edges t+1 to t+3, because its tag state is written at t+1, its
next-free encoder is registered at t+2 and the advertised index reaches the
allocator at t+3. One request per cycle thus needs four eligible banks.
``req_ready`` is loaded at edge t and is high only when a bank will be
eligible at the bank choice of edge t+2, which serves a handshake in
cycle t. The allocator keeps the free-tag count, counting allocations when
they are granted and frees when the bank reports them.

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
bank's scrubber reads the context SRAM in cycles with no operation at B1,
sweeping indices 0 to 255, and compares the stored stamp with ``now``. When
64 cycles pass without an idle cycle, the bank withholds ack grants for one
cycle to take one. An expired tag is offered to the single timeout log,
banks in fixed priority. The rules are in Korhogo-MCA interface, section 8.

With the limit at 127 ticks or less, a tag stays expired for at least 128
ticks before its age wraps. One tick lasts at least 2^8 cycles, so that
window is at least 32,768 cycles. The forced slot makes a full sweep take
at most 256 x 64 = 16,384 cycles, so every expired tag is visited while it
is expired.

4 Memories
==========

Each bank holds 256 tags in three macros, so 16 banks use 48. The tag
index bit 0 selects the mask SRAM, and index bits 7:1 address it. The
macros are listed below.

=============  ======================  ===========  =====  =====  ==============================
Use            Macro                   Size (um)    Bank   Total  Ports
=============  ======================  ===========  =====  =====  ==============================
pending masks  ``fakeregfile_128x64``  8.36 x 33.6  2      32     1R1W, read and write clocks
                                                                  both on ``clk``
context        ``fakeram7_256x32``     8.36 x 42.0  1      16     single port
=============  ======================  ===========  =====  =====  ==============================

A bank's macros cover 2 x 280.9 + 351.1 = 912.9 um^2, so 16 banks take
14,607 um^2. The mask SRAM is read at B0 and written at B2, and one bank
operation per cycle reads only one of the pair. The context SRAM is
accessed at B1 only, read by every ack and retire and written by an
allocation, and the scrubber reads it in idle cycles.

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
even, so that the two rows of tiles stay paired (section 6.2). The count
falls by about 4,600 cells for each bank removed (3,600 for the bank and
about 1,000 for its crossbar slots and arbiter).

The estimate of section 3.1 gives about 83,000 cells at 16 banks, and a
recount of the crossbar's flip-flops gives up to 88,000. The tag state
alone takes 512 flip-flops per bank, so the bank estimate is the most
likely to grow.

Trial synthesis at 16 banks gave [count to be filled in] cells, so
``NUM_BANKS`` is set to [value to be filled in].

6 Floorplan
===========

6.1 Outline
-----------

Utilization is synthesized standard-cell area with scan, plus macro area,
over the core area. The starting outline is derived below from the
estimate of section 3.1 at 16 banks. About a quarter of the 83,000 cells
are scan flip-flops (``SDFHx1``, 0.365 um^2), and the others average about
0.09 um^2.

=======================================  ==============
Item                                     Area (um^2)
=======================================  ==============
20,750 scan flip-flops                   7,570
62,250 other cells                       5,600
48 macros                                14,610
total                                    27,780
core at 56% utilization                  49,610
=======================================  ==============

A 1.5:1 rectangle of that area is about 273 by 182 um (674 rows of
0.27 um). The first synthesis corrects the cell area and the bank count,
the outline is recomputed with the same rule, and it is fixed at RTL
freeze. The die adds a margin of 2 um on each side for pins.

6.2 Regions
-----------

The floorplan follows the data flow. Acks enter in the north, requests,
grants and responses leave in the south, and the banks lie between. The
regions are listed below, with their heights taken from the estimate.

===========  =================  ===================================================================
Region       Place              Contents
===========  =================  ===================================================================
west         band 14 um wide    register file, APB and scan pins, ``pclk``, resets
north strip  top 20 um          lane buffers under their pins in lane order, lane data running
                                east to west along the strip, each bank's slots and arbiter at the
                                head of its column
bank array   two rows of tiles  tile column c holds bank c in the south row and bank c +
                                ``NUM_BANKS``/2 in the north row
south strip  bottom 16 um       allocator and gather in the middle under the request, grant and
                                response pins, mask bus along the strip and up each column
===========  =================  ===================================================================

With 16 banks the array is 8 columns of about 32.4 um across 259 um, and
each row of tiles is about 70 um high.

6.3 Bank tile
-------------

Each tile holds one bank. The objects of a tile are placed as below.

==================  =================================  ==========================================
Object              Position                           Orientation
==================  =================================  ==========================================
``u_mask_ram0``     west side, south half              mirrored (MY), pins facing east
``u_mask_ram1``     west side, above ``u_mask_ram0``   mirrored (MY), pins facing east
``u_ctx_ram``       east side, south end               R0, pins facing west
bank logic          channel between the macros and     placed by the placer
                    the area above ``u_ctx_ram``
==================  =================================  ==========================================

Adjacent tiles put their macros back to back, so each pair of macro
columns needs only a 1 um halo. The channel side of a macro gets a 2 um
halo for pin access. A tile of 32.4 by 70 um less its macros and halos
leaves about 1,000 um^2 for about 580 um^2 of bank logic.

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
              ``ack_data`` and ``ack_credit`` bits together above its lane buffer
south  M5     response lanes 0 and 1, ``req_*``, ``grant_*``, response lanes 2 and 3,
              centered on the allocator and gather
west   M6     ``clk``, within 5 um of the southwest corner
west   M4     ``rst_n``, scan ports, APB ports, ``pclk``, ``presetn``
=====  =====  =======================================================================

The north edge carries 384 pins, the south edge 307 and the west edge
119. The north pins span the 259 um of the bank array, one every 0.67 um,
against a 0.048 um M5 pitch.

7 Power grid
============

The grid uses M1 and M2 rails, straps on M5 and M6, and a mesh on M8 and
M9. The block's supply pins are its M9 stripes. The layers are listed
below with their starting widths and pitches, which the first IR analysis
sets.

=====  =========  ==========  ===========  ==========================================
Layer  Direction  Width (um)  Pitch (um)   Use
=====  =========  ==========  ===========  ==========================================
M1     H          0.018       0.54         rails on the cell rows
M2     H          0.018       0.54         rails on the cell rows
M5     V          0.12        2.16         straps, over the macros too
M6     H          0.288       4.32         straps
M8     H          1.0         10.8         mesh
M9     V          1.0         10.8         mesh and block supply pins
=====  =========  ==========  ===========  ==========================================

The M5 straps cross the macros and drop onto their M4 supply pins. The grid
is fed at stated bump positions, not along every strap. These are the
crossings of a 6 by 4 grid over the core, at x = (k + 0.5) W/6 and
y = (m + 0.5) H/4, with VDD and VSS alternating like a checkerboard, so
each net has 12 feed points. The power grid script and the sign-off
configuration use the same points.

Static IR drop must stay within 3% on each rail, which is 18.9 mV at the
slow corner's 0.63 V. The 48 macros draw 2 mW each, 96 mW in all, and the
standard cells draw what the workload run gives. The drop is shared about
equally between the mesh and the straps with their rails, and the strap
widths are set from the first analysis.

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
farthest from the root and set the insertion delay. A placed trunk on M6
and M7 runs to the middle of the bank array. An H-tree from there feeds the
tile centers and the strip centers, and the tree builder works only below
those taps. SRAM clock pins join the register tree of their tile, with no
separate macro tree. ``pclk`` has its own small tree in the west region.

Insertion delay must stay within 380 ps and skew within 60 ps at the slow
corner, to match the ingress and egress neighbors. The insertion to the
northeast tile is estimated below from the kit's slow-corner tables for
SLVT cells (``BUFx12f`` and ``ICGx1``).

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

A clock gate that drives 28 flip-flops adds about 23 ps. The same tables
give stage delays about 1.45 times longer in RVT and 1.17 times in LVT,
which puts the path at about 480 to 515 ps in RVT and 385 to 415 ps in LVT.
The trunk, the H-tree, the buffers below the taps and the clock gates are
therefore SLVT, and no clock gate drives more than 16 flip-flops unless
``mca_clock_gate`` uses ``ICGx2``. The tree builder below the taps is held
to 40 ps of skew, which leaves 20 ps for imbalance between the taps. Port
budgets count from the mean clock arrival at the registers, so the port
registers are kept near the mean.

SLVT cells stay at 28% of the cells or less. The clock tree is their first
user, then the gather and crossbar arbiters.

8.3 Resets
----------

Each domain has its own reset input, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``. Each passes through ``mca_reset_sync``, which asserts
asynchronously and releases through two stages. All other flip-flops use a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous
one. The behavior of each reset alone at every port is specified in
Korhogo-MCA interface, section 10.

The register file's configuration reaches the core through a handshake
whose core half stays idle until it sees the APB side out of reset. Its
copies of core state come back through a continuous snapshot handshake.

9 Test
======

Full scan uses ``SDFH`` flip-flops, with 16 chains kept within one clock
domain and stitched by placement. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``pclk`` ones. With about 20,000 ``clk``
flip-flops a chain holds about 1,350, which takes 13.5 us to load at
100 MHz. Every clock gate is an ICG cell behind ``mca_clock_gate``, with
its test enable on ``scan_en``, and ``scan_en`` gets its own buffer tree.
The four flip-flops of the two reset synchronizers have an asynchronous
reset and stay off the chains. Both resets are held high in shift mode.
The macros are not tested through scan.

Spare cells sit on existing clock leaves and chains, so that the later
revisions add no clock tree and no chain. The groups are sized from the
changes of section 11 and are listed below.

==========================  ======  ===========================================
Place                       Groups  Cells in each group
==========================  ======  ===========================================
each bank tile              1       2 scan flip-flops, 4 NAND2, 4 NOR2, 2 INV,
                                    2 AO22, 1 MUX2
beside the allocator        2       4 scan flip-flops, 6 NAND2, 6 NOR2, 2 INV,
                                    2 AO22, 2 XOR2
beside the register file    2       4 scan flip-flops, 4 NAND2, 4 NOR2, 2 INV,
                                    2 AO22
==========================  ======  ===========================================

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

11 Later revisions
==================

Two functional changes follow netlist freeze, and both revisions ship. The
frozen RTL and scripts stay as they are. Each change is a script on the
frozen database with its RTL and test changes as a patch, adds or moves at
most 2% of instances, keeps the clock tree, places new flip-flops on
existing clock leaves and chains, and reports its instance changes. The
second is applied on top of the first.

11.1 RETRY leaves its bit set
-----------------------------

The first revision, ``mca_eco1``, is pending the egress owner's approval.
An ack with status RETRY then leaves its bit set, and the egress port sends
another ack later. The bank qualifies the clear vector at B0 with the
status class, so the change sits on the merge loop's clear input. The lane
buffers already merge only acks of one status class (Korhogo-MCA interface,
section 4.3), so the crossbar does not change.

A RETRY operation changes no bit and no tag state and never completes a
tag. It is still checked and counted as in Korhogo-MCA interface, sections
5.2 and 7, so a RETRY ack to a FREE tag counts in ``DROP_STALE`` and one
whose bit is already clear counts in ``DUPLICATE``. Its credit returns as
usual. ``ID.revision`` reads 0x02. The change takes about two gates per
bank from the tile's spare group.

11.2 Reserve for barriers
-------------------------

The second revision, ``mca_eco2``, is pending the approval of the
customer's firmware. The allocator withholds the last free tags from all
but flush-ordered requests, so that bulk multicast cannot starve barriers.
A new register ``RESERVE`` at 0x038 holds the count in bits 3:0, resets to
8 and is read-write. Address 0x038 is unmapped in the earlier revisions.
The value reaches the core through the configuration handshake.
``ID.revision`` reads 0x03.

While the free-tag count is within the reserve (at most ``RESERVE``), only
a request with ``flush_ordered`` 1 can be granted. ``req_ready`` is then
formed from a registered copy of the presented ``flush_ordered`` bit, and
the following rule holds. Within the reserve, ``req_ready`` is held low
after each handshake until the newly presented request's ``flush_ordered``
bit has been registered, and the copy clears while ``req_valid`` is low.
In terms of edges, ``req_ready`` can rise at an edge only when the request
presented in the cycle before that edge had ``flush_ordered`` 1 and no
handshake took place in that cycle. Within the reserve a barrier can thus
be accepted at most every second cycle, and a bulk request waits. The
replacement rule of Korhogo-MCA interface, section 4.2 lets the
replicator put a barrier in the waiting bulk request's place. Outside the
reserve the port behaves as in the first revision.

The rule stops a bulk request presented right after a barrier's handshake
from being accepted on the barrier's registered copy. The change takes
four flip-flops for ``RESERVE`` and its decode in the register file, and
four for the core's copy, the ``flush_ordered`` copy with its valid bit, a
comparison and a few gates in the allocator.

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
``+test=latency``              single multicasts without contention and the directed ack cases of
                               the interface's section 11; gives ``last_ack_latency_cycles``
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
=============================  =====================================================================

Each later revision runs the same ten tests from its patched testbench. In
``mca_eco1`` the ``+test=errors`` run adds RETRY acks and checks that their
bits stay set. In ``mca_eco2`` the ``+test=one_bank`` run also exhausts the
tags with bulk requests down to the reserve, checks that a bulk request
waits, and then replaces it with a barrier, which must be granted.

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

The project's own scripts cover what the sign-off command does not: a scan
shift simulation through every chain of the stitched netlist, a short
four-state simulation in which no control output (``req_ready``,
``ack_credit``, ``grant_valid``, ``rsp_valid``, ``apb_ready``,
``apb_slverr``, ``apb_irq``) is unknown after reset, the clock tree script
that reports insertion and skew against section 8.2, and a check of the
placed design against the floorplan and scan targets of sections 6 and 9.
