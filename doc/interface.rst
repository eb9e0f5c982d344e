=====================
Korhogo-MCA interface
=====================

1 Design
========

Korhogo-MCA (top module ``mca``) tracks each multicast write of 32 source
ports until every copy has been acknowledged by the 64 egress ports. The
ingress replicator presents a request with a 64-bit destination mask, and
the block grants it a tag two cycles after the handshake. Each egress port
returns one ack per copy on one of 16 credit-based ack lanes, and the block
clears that destination's bit in the tag's mask. When the mask reaches zero
the block sends one response on one of four response lanes and frees the
tag. An APB register file holds the timeout configuration, the counters,
a timeout log and two commands for software.

The parameter ``NUM_BANKS`` (10 to 16, default 10) sets the number of tag
banks. Each bank holds 256 tags, so ``NUM_BANKS`` x 256 tags are in use at
most. A tag is 12 bits wide, {bank[3:0], index[7:0]}.

Every output is driven straight from a flip-flop. All ports are active
high except the two resets.

Four revisions are told apart by ``ID.revision`` (section 6): the first
revision, ``mca_eco1``, ``mca_eco2`` and ``mca_eco3``. A rule marked with a
revision's name holds in that revision and the later ones, and replaces the
unmarked rule that it names. Unmarked rules hold in all four.

2 Ports
=======

The ports are listed below by interface. The budget is the input or output
delay that the neighbor takes outside the block, against the port's clock
in func mode. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF.

============  =====  ====  =====  =========  ======  =========================================
Port          Width  Dir   Clock  Edge       Budget  Function
============  =====  ====  =====  =========  ======  =========================================
clk           1      in           SW corner          core clock, 800 ps
rst_n         1      in    clk    west               core reset, asserted low (section 10)
pclk          1      in           west               APB clock, 5 ns
presetn       1      in    pclk   west               APB reset, asserted low (section 10)
ack_valid     16     in    clk    north      400 ps  one per ack lane
ack_data      352    in    clk    north      400 ps  lane i in bits 22i+21 to 22i (section 3.1)
ack_credit    16     out   clk    north      400 ps  one credit pulse per lane per cycle at most
req_valid     1      in    clk    south      320 ps  request valid
req_data      88     in    clk    south      320 ps  section 3.2
req_ready     1      out   clk    south      320 ps  request ready
grant_valid   1      out   clk    south      320 ps  one-cycle pulse per grant
grant_tag     16     out   clk    south      320 ps  section 3.3
rsp_valid     4      out   clk    south      360 ps  one per response lane
rsp_data      192    out   clk    south      360 ps  lane j in bits 48j+47 to 48j (section 3.4)
rsp_ready     4      in    clk    south      360 ps  one per response lane
apb_sel       1      in    pclk   west       2 ns    APB select
apb_enable    1      in    pclk   west       2 ns    APB enable
apb_write     1      in    pclk   west       2 ns    1 for a write
apb_addr      12     in    pclk   west       2 ns    byte address, bits 1:0 ignored
apb_wdata     32     in    pclk   west       2 ns    write data
apb_rdata     32     out   pclk   west       2 ns    read data
apb_ready     1      out   pclk   west       2 ns    access complete
apb_slverr    1      out   pclk   west       2 ns    access failed (section 4.5)
apb_irq       1      out   pclk   west       2 ns    interrupt (sections 8 and 15.3)
scan_en       1      in    both   west       2 ns    1 in shift mode, 0 in func mode
scan_in       16     in    both   west       2 ns    chains 0 to 14 on clk, chain 15 on pclk
scan_out      16     out   both   west       2 ns    chains 0 to 14 on clk, chain 15 on pclk
============  =====  ====  =====  =========  ======  =========================================

The scan budget above applies in shift mode, where every port has 2 ns
each way against the 10 ns shift clock. In func mode the scan ports take
half the period of their clock and carry no function. The resets are
asynchronous inputs with no budget in func mode.

3 Fields
========

Fields are listed with the most significant bit first.

3.1 Ack lane
------------

Each ack lane carries one 22-bit ack per cycle in which its ``ack_valid``
bit is high.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
21       parity         even parity: the XOR of all 22 bits must be 0
20:18    status         0 OK, 1 RETRY, 2 ERROR, 3 to 7 taken as ERROR
17:12    destination    egress port 0 to 63
11:8     tag bank       bank of the tag
7:0      tag index      index of the tag in its bank
=======  =============  ===================================================

Lane i carries the acks of destinations 4i to 4i+3, so destination[5:2]
must equal i. In the first revision RETRY clears the bit exactly like OK.
In ``mca_eco1`` RETRY leaves the bit set, and the egress port sends the
copy's ack again later (section 5.2).

3.2 Request
-----------

The request carries the mask and the source context of one multicast.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
87       flush_ordered  1 for a barrier (flush-ordered) request
86:69    txn_id         transaction identifier, returned in the response
68:64    src_port       source port 0 to 31
63:0     mask           bit d set: a copy goes to destination d
=======  =============  ===================================================

3.3 Tag grant
-------------

The grant stamps the copies of the request with its tag.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
15:12    txn_id[3:0]    low bits of the granted request's txn_id
11:0     tag            {bank[3:0], index[7:0]}
=======  =============  ===================================================

3.4 Response lane
-----------------

Each response lane carries one 48-bit response.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
47:46    parity         parity[0] makes bits 22:0 and parity[0] even,
                        parity[1] makes bits 45:23 and parity[1] even
45:38    stamp          tick count at allocation (section 8)
37       flush_ordered  from the request
36:35    status         0 OK, 1 ERROR, 2 TIMEOUT (3 is not used)
34:23    tag            the tag granted to the request
22:5     txn_id         from the request
4:0      src_port       from the request
=======  =============  ===================================================

3.5 Context word
----------------

The bank stores the source context of each tag in one 32-bit word, which
the response and the retire command read back. The word is internal and
is given here because the response fields are taken from it.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
31:24    stamp          value of the tick count ``now`` in the handshake cycle
23       flush_ordered  from the request
22:18    src_port       from the request
17:0     txn_id         from the request
=======  =============  ===================================================

4 Protocols
===========

4.1 Clocks and cycle numbering
------------------------------

The core clock ``clk`` (800 ps) and the APB clock ``pclk`` (5 ns) are
asynchronous to each other. Edge n of a clock ends cycle n-1 and begins
cycle n. A signal that is high at the pin in cycle n is sampled at edge
n+1, and a registered output loaded at edge n is high in cycle n. Every
latency in this document counts cycles of the port's own clock.

4.2 Request and grant
---------------------

A request is transferred in a cycle in which ``req_valid`` and
``req_ready`` are both high (the handshake). Once ``req_valid`` is high it
stays high until the handshake. The request must be held stable, with one
exception: when ``req_valid`` is high, ``req_ready`` is low and
``flush_ordered`` is 0 in cycle c, the replicator may present a different
request in cycle c+1. A presented request with ``flush_ordered`` 1 is held
until its handshake. This rule lets a barrier pass a bulk request that is
waiting for a tag.

``req_ready`` is registered. It is high in cycle c only when a bank will be
able to take the request at the next allocation step, so a request whose
handshake is in cycle h is granted in cycle h+2 without exception.
``grant_valid`` is then a one-cycle pulse in cycle h+2 with the tag on
``grant_tag``. The grant has no ready. Grants come in request order, and
handshakes in consecutive cycles give grant pulses in consecutive cycles.

A bank can take a request when it holds a free tag, has room in its
response buffer (section 5.4), and was not chosen in the previous three
cycles. One request per cycle is therefore sustained while four or more
banks can take requests. With free tags left in one bank only and
``req_valid`` held high, handshakes occur exactly every fourth cycle and
each grant is still two cycles after its handshake. When no bank can take
a request, ``req_ready`` stays low and no request is lost. A pending
retire or release (section 9) takes one allocation step, in which
``req_ready`` is low. A log clear takes none.

Which bank and index a request receives is free for verification. The
granted tag is always FREE before the grant. A request with an empty mask
is granted a tag like any other, and completes at once (section 5.3).

4.3 Ack lanes and credits
-------------------------

An ack is transferred in every cycle in which its lane's ``ack_valid`` bit
is high. The ack senders start with zero credits after reset. The block
returns eight credit pulses on each lane after its reset ends (section
10.3), and after that one pulse for every ack that it has taken out of the
lane buffer or merged into a waiting entry. A credit pulse is
``ack_credit[i]`` high for one cycle, and a lane gets at most one pulse
per cycle. A sender spends one credit for each ack and may send an ack
only while holding a credit. A credit pulse in cycle c may be spent on an
ack in cycle c+1 or later.

An ack names a tag that has been granted and not granted again since. An
ack for a tag that the block has freed and granted again is taken as an ack
of the new use, so the senders must never send one. A tag counts as granted
again from the handshake of the request that receives it, two cycles
before its grant pulse. An ack at the pin from that cycle on is taken as an
ack of the new use, and so can an earlier one that still waits in the
block.

Credits are returned for every ack, dropped ones included. The credit
timing is an upper bound and not exact. Without contention (an empty lane
buffer, a free crossbar slot for the ack's bank and no credit pending on
the lane) the credit for an ack at the pin in cycle 0 is high no later
than cycle 4. When no ack and no request has been presented for 512
cycles and every ``rsp_ready`` bit has been high throughout, every lane
has returned all its credits, so the sender holds eight again.

Each lane buffer holds eight entries. An entry holds a tag, a status class
and a 4-bit group of destinations. There are three classes: OK, RETRY and
ERROR, with status 3 to 7 in the ERROR class. RETRY is a class of its own,
so a RETRY ack never merges with an OK ack, although both clear the bit in
the first revision. An arriving ack merges into the newest entry still waiting
in its lane buffer only when all of these hold:

* the tag and the status class are equal,
* its destination is not already in the entry's group,
* the ack is not flagged for a drop (section 5.2).

The conditions are necessary, not sufficient. Whether an ack that meets
them merges depends on when the entry leaves for its slot, and is free for
verification.

A flagged ack never enters a crossbar slot and never merges. It is dropped
in its lane and its credit returns. An ack that goes straight into the
crossbar slot of an empty lane buffer is not a waiting entry, and an entry
already moved to its slot takes no more acks. A repeated ack of one
destination is therefore always an operation of its own. Merging changes
only the credit timing and the counting of section 7.

The crossbar serves the lane slots of each bank in round-robin order.
While an ack waits in its slot, the bank takes at most one ack from each
other lane before it.

Entries of one lane for one bank leave the lane in arrival order. The
dispatch window passes an entry only ahead of an entry for another bank,
so the acks of one destination reach the bank in the order sent. Acks of
different lanes to one bank have no order beyond the round-robin bound.

4.4 Responses
-------------

A response goes out on lane src_port[4:3] of its request, so each response
lane serves eight source ports. A response is transferred in a cycle in
which ``rsp_valid[j]`` and ``rsp_ready[j]`` are both high. Once
``rsp_valid[j]`` is high, it and the lane's data stay unchanged until the
handshake, except that a core reset drops them (section 10.1). The order of
responses, within a lane and across lanes, is free. Responses are matched
to requests by txn_id, and every txn_id in flight must be unique.

The gather takes at most one response of a bank for each lane in every
three cycles. After the gather takes a bank's response for lane j, it
passes over that bank on lane j for the next two cycles, while the other
banks may use the lane, so responses of one bank for one lane that complete
in consecutive cycles reach the lane at least three cycles apart while
``rsp_ready[j]`` stays high. After ``rsp_ready[j]`` has been low, the two
responses held in the lane's output stage can leave in consecutive cycles.

``rsp_ready`` may be held low for any time, and it must never depend on
``req_ready`` or ``grant_valid``. A lane held not-ready blocks the other
lanes only through the room rule of section 5.4.

4.5 APB
-------

The APB port follows APB3 without ``pstrb`` and ``pprot``. An access
begins with one setup cycle (``apb_sel`` 1, ``apb_enable`` 0), followed by
access cycles (``apb_sel`` 1, ``apb_enable`` 1) until ``apb_ready`` is
high. The access completes in the second access cycle, which gives one wait
state, so an access whose setup cycle is s completes in cycle s+2.
``apb_ready`` is high for that one cycle, with ``apb_rdata`` and
``apb_slverr``. ``apb_rdata`` holds the read value in the completing cycle
of a read and is 0 otherwise. A write takes effect in the register file in
its completing cycle, so the register holds the written value from that
cycle on, and a read set up in any later cycle returns it.

An access completes with ``apb_slverr`` 1 and has no effect in these cases:

* the address is not in the register map of section 6,
* a write to a read-only register,
* a write to ``CMD`` with op 0 or 3,
* a write to ``CMD``, or a write to ``LOG_TAG`` with bit 31 set, while
  ``STATUS.cmd_busy`` is 1 or ``STATUS.core_ready`` is 0 (the values that a
  read of ``STATUS`` in the setup cycle would return).

A read with ``apb_slverr`` returns 0. A read of the write-only ``CMD``
register returns 0 without an error.

5 Tag handling
==============

5.1 Tag states
--------------

Each tag is in one of four states, which decide what an ack or a command
does to it.

================  ======================================================
State             Meaning
================  ======================================================
FREE              not in use, may be granted
ALLOCATED         granted, mask not yet zero
ALLOCATED_ERROR   granted, an ERROR ack has cleared one of its bits
RETIRED           a retire was accepted, the TIMEOUT response is sent,
                  the mask is kept until it reaches zero
================  ======================================================

A grant with a non-empty mask moves the tag from FREE to ALLOCATED and
writes the mask and the context word.

5.2 Ack processing
------------------

The crossbar checks every ack in this order and drops the first failing
one, which is counted once (section 7):

1. parity: the XOR of the 22 bits is 1 (``DROP_PARITY``),
2. destination: destination[5:2] differs from the lane number
   (``DROP_DEST``),
3. bank: the tag's bank is ``NUM_BANKS`` or more (``DROP_BANK``).

An ack that passes reaches its bank as part of an operation, which is one
lane-buffer entry with its group of one or more destinations. The bank then
acts on the tag's state:

* FREE: the operation is dropped and counted once in ``DROP_STALE``.
* ALLOCATED, ALLOCATED_ERROR or RETIRED: the group's bits are cleared in
  the mask. If at least one of the group's bits was already clear,
  ``DUPLICATE`` counts one for the operation.
* An operation of the ERROR class moves an ALLOCATED tag to
  ALLOCATED_ERROR only when it cleared at least one set bit. On an
  ALLOCATED_ERROR or RETIRED tag it changes the state no further.
* ``mca_eco1``: an operation of the RETRY class on an ALLOCATED,
  ALLOCATED_ERROR or RETIRED tag clears no bit and changes no state. Its
  whole group is still tested, so ``DUPLICATE`` counts one for it when at
  least one of the group's bits was already clear. On a FREE tag it is
  dropped and counted in ``DROP_STALE`` like any other operation.

Operations that reach one bank one or two cycles apart see each other's
mask and state changes, so every outcome in this document holds whatever
the spacing of the operations at the bank.

5.3 Completion
--------------

An operation completes its tag only when it clears at least one set bit and
leaves the mask zero. In ``mca_eco1`` a RETRY operation clears no bit, so
it never completes a tag, and the tag completes on a later ack of the same
destination. The outcome depends on the state that the operation
finds, including the change made by its own ERROR class.

================  ==============  ===============================================
State found       Tag afterwards  Response
================  ==============  ===============================================
ALLOCATED         FREE            OK, or ERROR if the completing operation is of
                                  the ERROR class
ALLOCATED_ERROR   FREE            ERROR
RETIRED           FREE            none
================  ==============  ===============================================

A request with an empty mask completes at once with an OK response built
from the request itself (its stamp is ``now`` in the handshake cycle, its
tag is the granted tag). Its tag stays FREE and takes no acks, and the
same tag may be granted to a later request at once. A tag is
never answered twice, and every request gets exactly one response unless a
core reset discards it.

5.4 Response buffer and room
----------------------------

Each bank has a response buffer of eight entries. The gather stage takes the
oldest entry for each response lane from every bank. An operation in flight
is one that the bank has been granted or has reserved and that has not yet
left its pipeline. The block gives a bank work only under these rules:

* an ack, a retire or a release only while free entries minus operations in
  flight is 2 or more,
* an allocation only while free entries minus operations in flight is 1 or
  more.

With response lane j held not-ready, a bank keeps taking acks while it
holds six or fewer responses for lane j, and the other lanes' responses
keep flowing. A bank that holds seven takes no acks, retires or releases
until lane j drains. Its acks then wait in their lane buffers, and those
lanes' credits and later acks wait with them. No response, ack or credit
is lost, and everything drains once ``rsp_ready[j]`` returns.

6 Registers
===========

The registers are 32 bits wide at byte addresses, in the ``pclk`` domain.
Reserved bits read as 0 and ignore writes. The register map is given below.

=======  ===========  ======  ============================================  =====================
Address  Name         Access  Fields                                        Reset
=======  ===========  ======  ============================================  =====================
0x000    ID           RO      [31:16] 0x4D43, [15:8] revision,              0x4D43_rrnn, rr = revision,
                              [7:0] NUM_BANKS                               nn = NUM_BANKS
0x004    STATUS       RO      [2] log_valid, [1] cmd_busy, [0] core_ready   0
0x008    TIMEOUT      RW      [31] enable, [14:8] limit (ticks),            enable 1, limit 100,
                              [3:0] tick_shift                              tick_shift 12
0x00C    IRQ_ENABLE   RW      [0] timeout interrupt enable                  1
0x010    LOG_TAG      RO, W   read: [31] valid, [11:0] tag;                 0
                              write [31] = 1: clear the log (section 9)
0x014    LOG_TXN      RO      [17:0] txn_id of the logged tag               0
0x018    CMD          WO      [31:30] op (1 retire, 2 release),             none
                              [29:18] tag, retire: [17:0] txn_id,
                              release: [5:0] destination
0x01C    FREE_TAGS    RO      [12:0] number of FREE tags                    0
0x020    DROP_PARITY  RO      [15:0] count                                  0
0x024    DROP_DEST    RO      [15:0] count                                  0
0x028    DROP_BANK    RO      [15:0] count                                  0
0x02C    DROP_STALE   RO      [15:0] count                                  0
0x030    DUPLICATE    RO      [15:0] count                                  0
0x034    CMD_DROPPED  RO      [15:0] count                                  0
=======  ===========  ======  ============================================  =====================

``core_ready`` is 1 while the core is out of reset and has received the
configuration. A write of 0 to ``TIMEOUT.limit`` stores 1. A write to
``LOG_TAG`` with bit 31 at 0 completes without error and has no effect.
The revision field reads 0x01 in the first revision, 0x02 in ``mca_eco1``,
0x03 in ``mca_eco2`` and 0x04 in ``mca_eco3``.

The counters, the log, ``STATUS.log_valid`` and ``FREE_TAGS`` live in the
core and are read through a snapshot that is refreshed continuously. A read
returns core state that is at most 16 ``pclk`` cycles older than its setup
cycle. A counter shows an event up to three ``clk`` cycles after the
event, which lies well inside that bound. ``FREE_TAGS`` is exact once the
block is idle, where it equals ``NUM_BANKS`` x 256 minus the tags in use.
While traffic runs, a read returns the count of one ``clk`` cycle c of its
span (section 15.2), which lies between F'(c) and F(c) + 1 (sections 14.2
and 15.2). ``LOG_TAG.valid`` and ``STATUS.log_valid`` are read from one
copy, so both show the same state of the log. The first
snapshot after an APB reset is an exception to the age bound (section
10.2).

A write to ``TIMEOUT`` reaches the core no later than 16 ``pclk`` cycles
after the write completes. The core also receives the configuration after
an APB reset and after a core reset (section 10).

7 Counters
==========

The six counters are 16 bits wide, saturate at 0xFFFF, and are cleared
only by a core reset. Every event is counted, also when several banks or
lanes count in one cycle. The counting rules are given below.

===========  ==============================================================
Counter      Counts one for each
===========  ==============================================================
DROP_PARITY  ack with bad parity
DROP_DEST    ack with good parity whose destination[5:2] is not its lane
DROP_BANK    ack with good parity and the right lane whose tag bank is
             ``NUM_BANKS`` or more
DROP_STALE   ack operation that finds its tag FREE
DUPLICATE    ack operation on a tag in use that finds at least one of its
             group's bits already clear
CMD_DROPPED  retire or release command that is not accepted (section 9)
===========  ==============================================================

``DROP_STALE`` and ``DUPLICATE`` count operations, not acks. Where acks
have merged in a lane buffer, several of them can count as one. Each
duplicate in the cases of section 11 reaches its bank alone, where the
count rises by exactly one. In ``mca_eco1`` both rules apply to RETRY
operations too, which clear nothing but test their whole group.

8 Timeout and interrupt
=======================

The core keeps an 8-bit tick count ``now`` and a prescaler that counts
``clk`` cycles. Both are cleared only by a core reset, and both are 0 up to
and including cycle r+3 of section 10.3. The prescaler counts up by one at
every edge from edge r+4, so it holds k in cycle r+3+k. ``now`` increases
by one, modulo 256, at the end of every cycle in which the low
8 + ``tick_shift`` bits of the prescaler are all ones. A tick therefore
lasts 2^(8 + tick_shift) cycles, and ``now`` is 1 from cycle
r+3+2^(8 + tick_shift). A change of ``tick_shift`` does not restart the
prescaler.

The age of a tag is (``now`` minus its stamp) modulo 256. A tag in
ALLOCATED or ALLOCATED_ERROR whose age is greater than ``limit`` is
expired. The test is made only when the bank's scrubber visits the tag,
with the age at that time, so a tag whose age has wrapped past 255 is no
longer expired. Each bank's scrubber reads its
tags in index order in the bank's idle cycles, and when it has had no idle
cycle for 64 cycles, the bank withholds acks for one cycle to take one.

An expired tag is written to the single-entry log when the log is empty
and ``TIMEOUT.enable`` is 1. A visit offers its tag for one cycle only.
When several banks offer a tag in one cycle, the lowest bank wins and the
others offer theirs again at their next visit, as does a tag that finds the
log full. The log therefore never takes a tag that has left ALLOCATED and
ALLOCATED_ERROR, and its txn_id is always that of the tag's current use.
With no other traffic to its bank, the log empty and no other bank
offering a tag, an expired tag is logged no later than 272 cycles after its
age first exceeds the limit. A tag granted in cycle h is therefore logged
no later than cycle h + (``limit`` + 1) 2^(8 + ``tick_shift``) + 272.
``TIMEOUT.enable`` at 0 stops new entries and leaves a logged entry in
place. The log
holds tag and txn_id until software clears it, and the tag stays in its
state. An expired tag that is still in use after a log clear is logged
again at its next visit, so software retires it before it clears the log.

``apb_irq`` is registered in the ``pclk`` domain and is high while
``LOG_TAG.valid`` and ``IRQ_ENABLE`` bit 0 are both 1. It follows the log
with the snapshot delay of section 6.

9 Commands
==========

Software gives the core three commands: retire and release through ``CMD``,
and log clear through ``LOG_TAG``. The write completes at once, and
``STATUS.cmd_busy`` is 1 from that write until the core has executed the
command (for a retire or release, in the tag's bank). It stays 1 for at
least three ``pclk`` cycles after the write completes, because the
acknowledge returns through the snapshot. A command's response, if any,
has then entered the bank's response buffer. ``cmd_busy`` clears also when
a core reset aborts the command, which then has no effect.

=========  ========================================  =====================================
Command    Accepted when                             Effect
=========  ========================================  =====================================
retire     the tag is ALLOCATED or ALLOCATED_ERROR   response with status TIMEOUT from
           and its context's txn_id equals the       the stored context, tag RETIRED,
           command's txn_id (there is no age test)   mask kept
release    the tag is RETIRED                        clears the named destination's bit,
                                                     and when the mask reaches zero the
                                                     tag becomes FREE without a response
log clear  always                                    the log becomes empty
=========  ========================================  =====================================

A retire or release that is not accepted has no effect and counts one in
``CMD_DROPPED``. A command whose tag bank is ``NUM_BANKS`` or more is not
accepted. A release that finds its bit already clear is accepted with no
change and is not counted. Late acks to a RETIRED tag clear its bits as in
section 5.2, and the tag becomes FREE without a response when the last one
arrives. The release is meant for a destination whose port is known to be
dead, and no ack of that destination may follow it.

10 Resets
=========

Each clock domain has its own reset. ``rst_n`` resets the core (``clk``
domain) and ``presetn`` the APB register file (``pclk`` domain). Each is
asserted asynchronously and released through a two-stage synchronizer. A
reset must stay low for at least four cycles of its own clock, with that
clock running, and both resets stay high in shift mode. The cycle numbers
below assume a reset that changes just after an edge of its clock, and a
reset that rises at another time can take one cycle more.

10.1 Core reset alone
---------------------

From the first ``clk`` edge after ``rst_n`` falls until the release, the
core ports behave as listed below.

===============  ==================================================
Port             While the core is in reset
===============  ==================================================
req_ready        0, no request is accepted
grant_valid      0, grants of accepted requests are lost
ack_credit       0, ``ack_valid`` is ignored
rsp_valid        0, it may fall without a handshake
grant_tag        undefined
rsp_data         undefined
APB              works, with the register file's copies of core
                 state as given below
===============  ==================================================

A core reset frees every tag and drops every ack in flight, every pending
credit, every outstanding completion and every response waiting in the
block. It clears the counters, the log, ``now`` and the prescaler. The
register file's copies of core state (counters, log, ``log_valid``,
``FREE_TAGS`` and ``core_ready``) read as 0 within 4 ``pclk`` cycles after
``rst_n`` falls, and stay cleared until the core refills them. A command in
progress is aborted. The register file keeps its configuration and sends it
to the core after the release, and the core runs on the reset values of
``TIMEOUT`` until it arrives. ``STATUS.core_ready`` reads 1 no later than
32 ``pclk`` cycles after ``rst_n`` rises.

Because credits and tags cannot survive a reset on one side only, the ack
senders, the response receivers and the replicator share ``rst_n`` with
the block. A testbench resets its models of these neighbors with it.

10.2 APB reset alone
--------------------

From the first ``pclk`` edge after ``presetn`` falls until its synchronizer
releases, ``apb_ready``, ``apb_slverr``, ``apb_rdata`` and ``apb_irq`` are
0, so an access waits. These outputs are registered and cleared through
their inputs, so each can still hold its old value in the ``pclk`` cycle in
which ``presetn`` falls. Every register returns to its reset value and
``STATUS.cmd_busy`` clears. A command written before ``presetn`` fell and
still busy is either executed once or dropped, and which one is free. A
command written after the release waits until such a command has left the
core and then runs once, and ``cmd_busy`` stays 1 until it has run.

The core keeps running on its current configuration, and traffic is not
disturbed. The core half of the configuration handshake waits until the
APB side is out of reset, and the core then receives the default
configuration within the delay of section 6. The counters, the log and the
free count live in the core and are kept. They read as 0 until the first
snapshot after the release is loaded.

That first snapshot can carry core state from shortly before ``presetn``
fell or from the time it was low, because the core's launch waited for an
acknowledge that the reset withheld. Its state is taken no earlier than 16
``pclk`` cycles before ``presetn`` fell, but after a long reset it is far
older than the age bound of section 6. For ``presetn`` high from cycle p
(section 10.3), a read set up before cycle p+16 returns 0, that older
state or state within the age bound, and reads set up from cycle p+16 on
obey the age bound again. This holds for every field that is read through
the snapshot, and ``apb_irq`` follows the same copies. ``apb_irq`` rises
again if the log is still valid, because ``IRQ_ENABLE`` resets to 1. ``STATUS.core_ready`` reads 1 again no later
than 32 ``pclk`` cycles after ``presetn`` rises.

10.3 First cycle after a reset
------------------------------

Let cycle r be the first ``clk`` cycle in which ``rst_n`` is high at the
pin. The synchronized core reset is released at edge r+2 and the copy of
it in every unit at edge r+3, so the core's flip-flops first leave their
reset values at edge r+4. The local copies make the ports leave reset one
cycle later than the synchronizer alone would. The ports then behave
exactly as follows.

* ``req_ready`` is high for the first time in cycle r+4. A request held
  valid through the reset has its handshake in cycle r+4 and its grant in
  cycle r+6.
* Each lane gets its eight credit pulses in cycles r+4 to r+11. An ack in
  cycle r+5, spending the first credit, is accepted.
* ``rsp_ready`` may be high throughout, and ``rsp_valid`` stays 0 until a
  response exists.

Let cycle p be the first ``pclk`` cycle in which ``presetn`` is high at the
pin. The synchronized APB reset is released at edge p+2, and an access
whose setup cycle is s completes in cycle max(s+2, p+3). An access set up
in cycle p therefore completes in cycle p+3 and sees the reset values.

11 Ordering and races
=====================

The cases below are those in which two requests meet on one tag, bank or
port. Each gives the outcome that the testbench checks, or states that the
order is free. The cycles are pin cycles of the acks, each on the lane
that its destination requires, with no other traffic to the bank.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two acks to one tag in consecutive cycles, or one and two cycles
       apart (different destinations, on different lanes)
     - Both bits are cleared. When the later ack clears the last set bit,
       the tag completes once, and ``rsp_valid`` rises 8 cycles after the
       later ack. Two acks of one lane in consecutive cycles reach the bank
       two cycles apart, so the response rises 9 cycles after the later.
       Two acks to one bank in the same cycle are taken one after the
       other in a free order, so the response rises 9 cycles after them.
   * - A request handshake and an ack in the same cycle, with the request
       granted a tag in the ack's bank
     - Both take effect. The grant keeps its latency, and the ack is
       delayed by one cycle at most. The bank can be forced by leaving
       free tags in that bank only.
   * - A completion racing a retire, in either order, one cycle apart at
       the bank
     - Exactly one response. If the last ack reaches the bank first, the
       response is OK (or ERROR), the tag is FREE, and the retire is
       dropped and counts in ``CMD_DROPPED``. If the retire reaches the
       bank first, the response is TIMEOUT, and the last ack frees the tag
       with no second response. Which order occurs is free, because the
       retire's entry cycle is not visible at the pins.
   * - A retire racing a late ack that is not the last
     - The retire is accepted in either order and the ack's bit is
       cleared. One TIMEOUT response.
   * - A duplicate ack one or two cycles behind the completing ack, or
       any later before the tag's next handshake
     - The duplicate finds the tag FREE. It counts one in ``DROP_STALE``,
       with no second response, and the free count is unchanged.
   * - A duplicate ack while the tag is in use
     - It counts one in ``DUPLICATE``, clears nothing, and never completes
       the tag.
   * - An ERROR ack one or two cycles ahead of the completing OK ack
     - One response with status ERROR.
   * - An ERROR ack whose bit is already clear
     - Counts one in ``DUPLICATE`` and leaves the tag state unchanged. An
       ALLOCATED tag is later answered OK unless another ERROR ack clears
       one of its bits.
   * - A release on a RETIRED tag
     - The named bit is cleared. When it was the last set bit, the tag
       becomes FREE with no response and ``FREE_TAGS`` rises by one.
   * - A release and a late ack to the same bit of a RETIRED tag
     - The order is free. The bit is cleared once. If the ack comes second
       it counts one in ``DUPLICATE``, or one in ``DROP_STALE`` when the
       release freed the tag. If the release comes second it is accepted
       with no change while the tag is still RETIRED, and dropped and
       counted in ``CMD_DROPPED`` when the ack has freed the tag.
   * - A release on a tag that is not RETIRED, or a retire on a FREE or
       RETIRED tag or with another txn_id
     - Dropped, counts one in ``CMD_DROPPED``.
   * - A core reset with completions outstanding
     - Section 10.1. Every outstanding response is lost, ``rsp_valid``
       falls without a handshake, and after the release every tag is FREE
       and every counter is 0.
   * - A core reset alone, or an APB reset alone, in mid-traffic
     - Sections 10.1 and 10.2.
   * - An access in the first cycle after each reset ends
     - Section 10.3.
   * - One response lane held not-ready
     - Section 5.4. The other lanes keep flowing while no bank holds seven
       responses for the held lane. No response is lost or repeated.
   * - Free tags left in one bank only
     - Section 4.2. One handshake every fourth cycle, each granted two
       cycles later.
   * - A tag whose age passes the limit, with the tick and the wrap of
       ``now``
     - Section 8. The tag is logged once it is expired at a scrubber
       visit, stays in its state, and is no longer expired once its age
       wraps past 255.
   * - Several banks expire a tag in one cycle
     - The lowest bank is logged (section 8).
   * - A CMD write while a command is busy or the core is in reset
     - ``apb_slverr``, no effect (section 4.5).
   * - ``mca_eco1``: a RETRY ack whose bit is set, on a tag in use
     - The bit stays set and nothing is counted. The tag completes only on
       a later OK or ERROR ack of that destination, and ``rsp_valid`` rises
       8 cycles after that ack without contention.
   * - ``mca_eco1``: a RETRY on the last set bit, once or repeated
     - No response, and the tag stays in use (``FREE_TAGS`` unchanged).
   * - ``mca_eco1``: a RETRY, then another ack of the same destination, any
       number of cycles later
     - The RETRY finds the bit set and counts nothing, and the later ack
       acts as in section 5.2, because the two keep their order in the lane
       (section 4.3).
   * - ``mca_eco1``: a RETRY one or two cycles behind an OK or ERROR ack of
       the same tag
     - The earlier ack's clear and error state are kept. A RETRY of the
       earlier ack's own destination counts one in ``DUPLICATE``.
   * - ``mca_eco1``: an ack one or two cycles behind a RETRY of the same tag
     - The ack acts as in section 5.2 on the mask that the RETRY left
       unchanged.
   * - ``mca_eco1``: a RETRY one or two cycles behind the completing ack, or
       any later
     - The RETRY finds the tag FREE and counts one in ``DROP_STALE``, with
       no second response.
   * - ``mca_eco1``: a RETRY whose bit is already clear, alone or merged with
       RETRY acks of set bits
     - Counts one in ``DUPLICATE`` for the operation and leaves the tag
       unchanged.
   * - ``mca_eco1``: a RETRY whose bit is already clear and the completing
       ack of another destination, in the same cycle at one bank
     - The order is free. The RETRY counts one in ``DUPLICATE`` if it is
       taken first, else one in ``DROP_STALE``. One response.
   * - ``mca_eco1``: a RETRY to a RETIRED tag
     - The bit is kept and nothing is counted. Later acks or a release free
       the tag as in section 9.
   * - ``mca_eco1``: a RETRY sent before its port died, which reaches the
       tag after a release has freed it and a later request has been
       granted it
     - It acts as a RETRY of the later use. It changes nothing, and counts
       one in ``DUPLICATE`` only if that use's bit for the destination is
       clear.

12 Latencies
============

The latencies that the testbench relies on are collected below. Without
contention means that the ack enters an empty lane buffer, nothing else is
headed for its bank in the same or the next cycle, no scrub is forced, the
bank has room, its response lane is ready with no other response waiting
for it, and its lane sent no ack to its bank in the cycle before.

=====================================  ==================================
From                                   To
=====================================  ==================================
request handshake in cycle h           ``grant_valid`` pulse in cycle h+2,
                                       exactly
last ack at the pin in cycle 0         ``rsp_valid`` in cycle 8 without
                                       contention, never earlier (in
                                       ``mca_eco1`` a RETRY is never the
                                       last ack)
last ack at the pin in cycle 0, with   ``rsp_valid`` no later than cycle
n other lanes sending to its bank      8 + n + 1 (one forced scrub slot)
empty-mask handshake in cycle h        ``rsp_valid`` in cycle h+8 without
                                       contention, never earlier
ack at the pin in cycle 0              its credit pulse by cycle 4 without
                                       contention (upper bound)
``rst_n`` high from cycle r            ``req_ready`` in cycle r+4, credits
                                       in cycles r+4 to r+11
APB setup in cycle s                   completion in cycle s+2
``presetn`` high from cycle p          first completion in cycle p+3
core event                             visible to APB reads and
                                       ``apb_irq`` within 16 ``pclk``
``TIMEOUT`` write                      used by the core within 16 ``pclk``
``rst_n`` rises                        ``core_ready`` reads 1 within
                                       32 ``pclk``
expired tag, idle bank, log empty      logged within 272 cycles
=====================================  ==================================

13 Revision mca_eco1
====================

The revision ``mca_eco1`` lets an ack with status RETRY leave its bit set,
and the egress port sends the copy's ack again later. The change acts
inside the ack processing of the first revision, so its rules stand in the
sections above, each marked with the revision's name: sections 3.1, 5.2,
5.3, 7, 11 and 12. ``ID.revision`` reads 0x02 (section 6). The later
revisions have sections of their own, and Korhogo-MCA specification,
section 11, gives the design of all three.

The first revision breaks two rules above, and ``mca_eco1`` and every later
revision keep them:

* Section 10.2. A command written after an APB reset alone is lost while
  a command written before it is still in the core: the older command's
  acknowledge is taken for the newer one, which never runs while
  ``cmd_busy`` falls.
* Section 8. A tag offered while the log is full stays offered until its
  bank's next visit, so a log clear can log it after it has been completed,
  retired or released, with the txn_id of its earlier use. A tag completed
  by one of the two operations ahead of its visit in the bank can be logged
  the same way.

14 Revision mca_eco2
====================

The revision ``mca_eco2`` contains the first revision and withholds the
last free tags from bulk requests (``flush_ordered`` 0), so that barriers
always find a tag. Every rule in the sections above holds for it, those of
the first revision included, except as given below. Korhogo-MCA specification, section 11.2, gives the design.

14.1 Registers
--------------

One register is added, and ``ID`` changes its revision field. Both are
listed below.

=======  ===========  ======  ============================================  =====================
Address  Name         Access  Fields                                        Reset
=======  ===========  ======  ============================================  =====================
0x000    ID           RO      [31:16] 0x4D43, [15:8] revision,              0x4D43_03nn,
                              [7:0] NUM_BANKS                               nn = NUM_BANKS
0x038    RESERVE      RW      [3:0] tags withheld from bulk requests        8
=======  ===========  ======  ============================================  =====================

``RESERVE`` resets with ``presetn`` only, and a core reset leaves it in
place. A write to it completes without error, also while the core is in
reset, and takes effect in the core as given in section 14.3. Addresses
above 0x038 stay unmapped.

14.2 Request port
-----------------

In this section a tag counts as in use from the handshake of its request,
and as FREE again from the cycle after the ack at the pin that completes it
or the release that frees it. A request with an empty mask has neither, so
its tag counts as FREE again from the cycle after its handshake. F(c) is
the number of tags that a request in cycle c finds FREE in this count. The
design's own count frees tags later, never earlier, so it is never above
F(c). It takes back the tag of an empty-mask request no later than the
cycle after that request's response is first valid (cycle h+9 for a
handshake in cycle h without contention).

The reserve is in force in cycle c when ``RESERVE`` is not 0 and the
design's count is at most ``RESERVE``, which is always the case when F(c)
is at most ``RESERVE``. The port then follows the rules below, in addition
to section 4.2.

* A bulk request never has its handshake in a cycle c with F(c) at most
  ``RESERVE``, so its grant leaves at least ``RESERVE`` tags FREE.
* Within the reserve, ``req_ready`` is high in cycle c exactly when a bank
  can take the request, ``req_valid`` was high with ``flush_ordered`` 1 in
  cycle c-1 and no handshake took place in cycle c-1. It is still a
  registered output.
* A barrier held valid within the reserve is accepted every second cycle
  while four or more banks can take requests. With free tags left in one
  bank only, its handshakes occur exactly every fourth cycle, as in section
  4.2. A bulk request inside the reserve waits in both cases.
* A bulk request presented in the cycle after a barrier's handshake is not
  accepted while the reserve stays in force.
* A waiting bulk request may be replaced as section 4.2 allows, also by a
  barrier, which is then accepted in the cycle after it is first presented
  when a bank can take it.
* When a completion raises the count above ``RESERVE``, a waiting bulk
  request has its handshake no later than two cycles after that
  completion's response is first valid, provided a bank can take it and no
  command is pending (section 4.2).
* A request with an empty mask is a bulk request like any other, and it
  waits inside the reserve although it keeps no tag.

With ``RESERVE`` at 0 the port behaves exactly as in section 4.2.

14.3 Transfer and resets
------------------------

A write to ``RESERVE`` reaches the core as a write to ``TIMEOUT`` does. The
core uses the written value no later than 16 ``pclk`` cycles after the
write completes, also when the write is the first access after an APB
reset. Until then it uses the value that it held before or any value
written since. Each transfer carries ``TIMEOUT`` and ``RESERVE`` together,
held stable until the core acknowledges it, and a write during a transfer
is carried by the next one.

The resets act on the reserve as listed below.

==================  ==============================================================
Reset               Effect on the reserve
==================  ==============================================================
``rst_n`` alone     The core's copy returns to 8 and every tag is FREE. The core
                    receives the register's value no later than 32 ``pclk``
                    cycles after ``rst_n`` rises, and ``RESERVE`` reads its kept
                    value. A request in cycle r+4 is accepted, as in section
                    10.3.
``presetn`` alone   ``RESERVE`` reads 8 from the first access after the release
                    (cycle p+3 for a setup in cycle p). The core keeps its value
                    until the default configuration arrives (section 10.2) and
                    then uses 8.
==================  ==============================================================

14.4 Cases where requests meet
------------------------------

The cases below are added to section 11 for this revision.

.. list-table:: Outcomes of the reserve where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Bulk requests held valid while the count falls to ``RESERVE``
     - Each is accepted while its grant leaves at least ``RESERVE`` tags
       FREE. The next one waits with exactly ``RESERVE`` tags FREE once
       the completions in flight have freed their tags.
   * - A barrier in the cycle after another barrier's handshake, within
       the reserve
     - Accepted one cycle later, so barriers are accepted every second
       cycle while four or more banks can take requests.
   * - A bulk request in the cycle after a barrier's handshake, within the
       reserve
     - Not accepted. It waits until the count passes ``RESERVE`` or it is
       replaced.
   * - A completion that lifts the count above ``RESERVE`` while a bulk
       request waits
     - The bulk request has its handshake no later than two cycles after
       the completion's response is first valid (section 14.2).
   * - A free and a grant in the same cycle at the edge of the reserve
     - The count is unchanged, and no bulk request passes the reserve.
   * - A write to ``RESERVE`` while a bulk request waits or bulk requests
       flow
     - The new value applies no later than 16 ``pclk`` cycles after the
       write completes. Until then the old value or any value written since
       may apply.
   * - A command step within the reserve
     - ``req_ready`` is low for the step, and a held barrier is accepted in
       the next cycle that the rules allow.
   * - Each reset alone, with the reserve in force
     - Section 14.3.

14.5 Latencies
--------------

The latencies below are added to section 12 for this revision.

=====================================  ==================================
From                                   To
=====================================  ==================================
``RESERVE`` write completes            used by the core within 16 ``pclk``
response of the completion that lifts  waiting bulk request accepted
the count above ``RESERVE``, first     within 2 cycles
valid
barrier handshake in cycle h, within   next barrier handshake in cycle
the reserve, barrier held valid        h+2, four or more banks able to
                                       take requests
=====================================  ==================================

15 Revision mca_eco3
====================

The revision ``mca_eco3`` contains ``mca_eco2`` and shows its reserve to
software, as a status bit and as a second source of ``apb_irq``. Every rule
in the sections above holds for it, those of the earlier revisions
included, except as given below. The two new bits exist in this revision
only. The earlier revisions read both as 0, and there ``IRQ_ENABLE[1]``
ignores writes. With ``IRQ_ENABLE[1]`` at 0, every port and register
behaves exactly as in ``mca_eco2``, apart from ``ID`` and ``STATUS[3]``.
Korhogo-MCA specification, section 11.3, gives the design.

15.1 Registers
--------------

Three registers change, as listed below. The fields marked ``mca_eco3``
are the revision's own.

=======  ===========  ======  ============================================  =====================
Address  Name         Access  Fields                                        Reset
=======  ===========  ======  ============================================  =====================
0x000    ID           RO      [31:16] 0x4D43, [15:8] revision,              0x4D43_04nn,
                              [7:0] NUM_BANKS                               nn = NUM_BANKS
0x004    STATUS       RO      [3] reserve (``mca_eco3``), [2] log_valid,    0
                              [1] cmd_busy, [0] core_ready
0x00C    IRQ_ENABLE   RW      [1] reserve interrupt enable (``mca_eco3``),  0x0000_0001
                              [0] timeout interrupt enable
=======  ===========  ======  ============================================  =====================

``IRQ_ENABLE[1]`` resets with ``presetn`` only, and a core reset leaves it
in place. A write to ``IRQ_ENABLE`` writes both bits and completes without
error, also while the core is in reset. ``STATUS.reserve`` is a copy of
core state, read through the snapshot of section 6 like ``FREE_TAGS``, and
the same copy drives the reserve term of ``apb_irq``.

15.2 Reserve status
-------------------

``STATUS.reserve`` shows whether the reserve of section 14.2 holds bulk
requests back. The core samples it at every snapshot launch, and a read
returns the sample of one ``clk`` cycle that is at most 16 ``pclk`` cycles
older than the read's setup cycle. The sample of cycle c is 1 only when
the reserve is in force in cycle c. It already counts as FREE the tags that
the design's count takes back in cycle c, so it can be 0 in a cycle of the
reserve in which the count takes a free.

The rules at the pins use two counts. F(c) is the count of section 14.2,
which frees each tag early. F'(c) counts a tag as in use from the handshake
of its request in the same way, and frees it late, as listed below.

==========================================  ==============================================
Tag freed by                                FREE in F'(c) from
==========================================  ==============================================
a completion with a response, that of a     the cycle after the response is first valid
request with an empty mask included
the ack at the pin in cycle 0 that clears   cycle 9 when that ack meets no contention
the last set bit of a RETIRED tag           (section 12), else the first idle cycle
                                            after it (below)
a release                                   the completing cycle of the first read that
                                            returns ``STATUS.cmd_busy`` at 0 after the
                                            release was written
==========================================  ==============================================

The sample of cycle c counts as FREE every tag that F'(c) counts as FREE,
and no tag that F(c) counts as in use. F'(c) is therefore never above F(c).

For a read whose setup cycle is s, the span is the time from 16 ``pclk``
cycles before cycle s to the read's completion, and ``RESERVE`` is the
value that the core uses (section 14.3). Bit 3 of the read follows the
rules below.

* It is 1 when ``RESERVE`` is not 0 and F(c) is at most ``RESERVE`` in
  every ``clk`` cycle c of the span.
* It is 0 when, in every ``clk`` cycle c of the span, ``RESERVE`` is 0 or
  F'(c) is above ``RESERVE``.
* In any other case both values are correct.

Where a write of ``RESERVE`` lets more than one value apply within the
span, a rule binds only when it holds for each of them.

The block is idle in a ``clk`` cycle when, in the 512 cycles before it, no
request or ack has been presented, no ``CMD`` write has completed and every
``rsp_ready`` bit has been high. The design's count is then exact and equals
``FREE_TAGS`` (section 6). A read whose span lies within one idle time, and
which is set up 32 ``pclk`` cycles or more after the last write of
``RESERVE`` completed, returns 1 in bit 3 exactly when ``RESERVE`` is not 0
and a ``FREE_TAGS`` read in the same idle time is at most ``RESERVE``.
While traffic runs the two reads can disagree by the tags of a few cycles,
so a ``FREE_TAGS`` of 9 read beside a bit 3 of 1 with ``RESERVE`` at 8 is
correct.

The bit is a sample and is not sticky. A reserve in which F(c) is at most a
nonzero ``RESERVE`` for 16 ``pclk`` cycles or more is always sampled. A
shorter one may be missed, and whether it shows is free for verification.
A sample of 1, however short the reserve, is returned by the reads set up
in at least three consecutive ``pclk`` cycles, and with ``IRQ_ENABLE[1]``
at 1 it holds ``apb_irq`` high for at least three consecutive cycles,
unless a reset clears it first. Back-to-back reads of ``STATUS``, one setup
every three cycles, therefore see every sample of 1.

15.3 Interrupt
--------------

In ``mca_eco3``, ``apb_irq`` is high while ``LOG_TAG.valid`` and
``IRQ_ENABLE[0]`` are both 1, or while ``STATUS.reserve`` and
``IRQ_ENABLE[1]`` are both 1. This replaces the rule of section 8.
``apb_irq`` is still registered in the ``pclk`` domain, and it is 0 from
the first ``pclk`` edge after ``presetn`` falls until the synchronizer
releases (section 10.2).

Both terms are taken from the values that reads return, and ``apb_irq`` in
cycle c+1 follows the values that a read set up in cycle c-1 returns.
``LOG_TAG.valid`` and ``STATUS.log_valid`` are one copy (section 6). The
timeout term has this timing in the earlier revisions too, where section 8
gives it as the snapshot delay, so with ``IRQ_ENABLE[1]`` at 0 the rule
adds no behaviour. A write to ``IRQ_ENABLE`` takes effect in its completing
cycle c (section 4.5) and acts on ``apb_irq`` from cycle c+1.

The interrupt is therefore a level that follows the bit with the snapshot
delay, not a latched event. It falls without any action by software once a
snapshot shows the reserve ended, and there is nothing to clear. Software
tells the two sources apart by ``STATUS`` bits 2 and 3. The reserve term
can end before the handler reads ``STATUS``, so a read that shows both bits
at 0 after an interrupt means a reserve that has already ended, or a core
reset. A lasting reserve holds ``apb_irq`` high. Software acknowledges it
by clearing ``IRQ_ENABLE[1]``, then polls bit 3 and sets ``IRQ_ENABLE[1]``
again once bit 3 reads 0.

15.4 Resets
-----------

The resets act on the new bits as listed below.

==================  ==============================================================
Reset               Effect on the reserve status and interrupt
==================  ==============================================================
``rst_n`` alone     ``STATUS.reserve`` reads 0 and the reserve term of
                    ``apb_irq`` is 0 within 4 ``pclk`` cycles after ``rst_n``
                    falls, as the other copies (section 10.1). Every tag is
                    FREE after the reset, so the bit stays 0 until traffic has
                    brought the count down to ``RESERVE``, and a ``STATUS``
                    read set up in the first ``pclk`` cycle after ``rst_n``
                    rises returns 0 in bit 3. The core has the register's
                    ``RESERVE`` before the reserve can come into force again
                    (section 14.3). ``IRQ_ENABLE`` keeps its value.
``presetn`` alone   ``IRQ_ENABLE`` reads 0x0000_0001 from the first access after
                    the release. A ``STATUS`` read set up in cycle p, which
                    completes in cycle p+3 as the first access can (section
                    10.3), returns 0 in bit 3. ``apb_irq`` is 0 from the first
                    ``pclk`` edge after ``presetn`` falls until the release,
                    and its reserve term stays 0 until software sets
                    ``IRQ_ENABLE[1]``. The core goes on with its own copy of
                    ``RESERVE`` until the default configuration arrives, no
                    later than cycle p+16, and uses 8 from then (section
                    14.3). A read set up before cycle p+16 returns 0, the
                    older sample of section 10.2 or a sample within the age
                    bound, and ``apb_irq`` follows the same values when
                    ``IRQ_ENABLE[1]`` is set in that time. Reads set up from
                    cycle p+16 follow section 15.2, with the old value or 8
                    applying before the switch, so reads set up from cycle
                    p+32 follow ``RESERVE`` = 8.
==================  ==============================================================

15.5 Cases where requests meet
------------------------------

The cases below are added to section 11 and section 14.4 for this
revision.

.. list-table:: Outcomes of the reserve status and interrupt where events meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both interrupt sources at once
     - ``apb_irq`` is high until both terms are 0, and ``STATUS`` shows
       both bits. A log clear removes only the timeout term, so
       ``apb_irq`` stays high while the reserve term holds. Which term
       falls first is free when both end within the snapshot delay.
   * - A reserve in which F(c) stays at most ``RESERVE`` for less than 16
       ``pclk`` cycles
     - Seen or missed, which is free. When it is seen, section 15.2 gives
       the least time that it shows.
   * - A reserve that ends and comes into force again within 16 ``pclk``
       cycles
     - The bit may stay 1 throughout or show 0 between, which is free.
   * - ``RESERVE`` = 0
     - Once the core uses 0, the bit is never set, also with all but one
       tag in use and bulk handshakes taking the last tags. Reads set up 32 ``pclk`` cycles or
       more after the write of 0 completes return 0 in bit 3, and the
       reserve term of ``apb_irq`` is 0 from two cycles after the first of
       them.
   * - A write to ``RESERVE`` while ``STATUS.reserve`` is 1
     - The write does not clear the bit at once. Reads set up 32 ``pclk``
       cycles or more after the write completes follow the new value, and
       earlier reads may follow the old value or any value written since.
       A write of 0, or of a value that F'(c) stays above, ends the
       reserve within those 32 cycles and lets ``apb_irq`` fall.
   * - A write of ``IRQ_ENABLE[1]`` while ``STATUS.reserve`` is 1
     - Setting it raises ``apb_irq`` in the cycle after the write
       completes. Clearing it drops ``apb_irq`` in that cycle unless the
       timeout term is 1.
   * - A request with an empty mask at the edge of the reserve
     - Its tag counts as FREE in F(c) from the cycle after its handshake
       and in F'(c) from the cycle after its response is first valid, so
       the bit may read 1 until then (section 15.2).
   * - The last ack to a RETIRED tag, or a release, that lifts the count
       above ``RESERVE``
     - No response marks the free. F'(c) counts the tag from the cycle
       that section 15.2 gives, and reads must return 0 once F'(c) has
       stayed above ``RESERVE`` throughout their span.
   * - A grant or a free in the cycle that a snapshot samples, at the edge
       of the reserve
     - Either value while ``RESERVE`` lies between F'(c) and F(c). A free
       that the count takes in the sampled cycle already counts in the
       sample.
   * - ``FREE_TAGS`` and ``STATUS.reserve`` read while traffic runs
     - They may disagree by the tags of a few cycles. In an idle time they
       agree exactly (section 15.2).
   * - A core reset while ``STATUS.reserve`` is 1
     - The bit reads 0 and ``apb_irq`` is 0 within 4 ``pclk`` cycles after
       ``rst_n`` falls, because the log's copy is cleared too (section
       15.4).
   * - An APB reset while ``STATUS.reserve`` is 1
     - Section 15.4. After the release the interrupt stays off until
       ``IRQ_ENABLE[1]`` is set again.
   * - An access in the first cycle after each reset ends
     - Section 15.4. A write of ``IRQ_ENABLE`` as the first access after
       an APB reset completes normally and acts from the cycle after its
       completion.

15.6 Latencies
--------------

The latencies below are added to section 12 for this revision.

=====================================  ==================================
From                                   To
=====================================  ==================================
F(c) at most a nonzero ``RESERVE``     returned by reads set up in three
for 16 ``pclk`` or more                consecutive ``pclk`` cycles or
                                       more
``IRQ_ENABLE`` write completes in      ``apb_irq`` follows the new value
cycle c                                from cycle c+1
``RESERVE`` write completes            ``STATUS.reserve`` follows the new
                                       value within 32 ``pclk``
``rst_n`` falls                        ``STATUS.reserve`` and its term of
                                       ``apb_irq`` are 0 within 4 ``pclk``
``presetn`` high from cycle p          ``STATUS.reserve`` within its age
                                       bound from setups in cycle p+16,
                                       following ``RESERVE`` = 8 from
                                       setups in cycle p+32
empty-mask handshake in cycle h        tag FREE in F'(c) from cycle h+9
                                       without contention
last ack to a RETIRED tag at the pin   tag FREE in F'(c) from cycle 9
in cycle 0                             without contention
=====================================  ==================================
