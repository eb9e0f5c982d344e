================================
Korhogo-MCA protocol models
================================

1. Models
=========

Two Murphi models check the tag protocol of the block before the bank RTL is
written. ``model/mca_messages.m`` holds the messages between the allocator,
the egress ports, the ack lanes, the bank, the response receiver and software,
with each bank operation taken as one atomic step. ``model/mca_bank_pipe.m``
holds one bank cycle by cycle, with stages B0, B1 and B2 behind the crossbar
output register (A2), as the Korhogo-MCA specification, section 3.2,
places them. Both are run by ``make model`` outside CI and take a few seconds.

Every state that a message does not expect is an error in the message model,
for example a response that no source waits for, a copy sent to a port that
still holds an unacked copy of the same tag, a credit that the sender cannot
hold, or an entry pushed into a full lane buffer or response buffer.

Fields named ``use`` and the ``ledger`` exist only in the models. They record
which use of a tag an ack belongs to, because the ack itself carries no
generation.

2. Results
==========

The figures below were measured with ``make model`` (rumur 2025.02.02,
generated C built with ``cc -O2 -mcx16 -pthread``, 4 threads). The whole
target, build included, took 15 s of wall time.

================== ========= =========== ======= ==========
Model              States    Rules fired Time    Result
================== ========= =========== ======= ==========
``mca_messages``   378,817   1,687,440   3 s     no error
``mca_bank_pipe``  73,348    851,708     1 s     no error
================== ========= =========== ======= ==========

The pipeline model's cover points were all reached. Their hit counts, from the
same run, are listed below.

================================================== ====
Cover point                                        Hits
================================================== ====
ack one cycle behind the last ack                  87,120
ack two cycles behind the last ack                 15,840
ERROR one cycle ahead of the completing ack        5,808
ERROR two cycles ahead of the completing ack       968
retire one cycle behind the last ack               8,228
last ack one cycle behind an accepted retire       15,004
release one cycle behind an accepted retire        3,388
ack two cycles behind the allocation               4,356
================================================== ====

``make model-faults`` builds the broken variants of section 6 and passes only
when each of them ends in a counterexample. It took 52 s.

3. Message model
================

3.1 Coverage
------------

One tag of one bank is used twice. Two egress ports sit on two lanes, one
destination each. The model contains:

* requests with any of the four masks, the empty mask included, and the grant
  that sends a copy to every destination in the mask
* acks with OK or ERROR status, one repeat of each ack, and copies that are
  lost because their port died
* lane buffers of two entries with merging into the newest waiting entry,
  credit pulses, zero credits held after reset and two returned by the block
* a response buffer of two entries with the room rule (an ack, retire or
  release needs two free entries, an allocation one)
* retire commands naming any use that software has seen, at any time, and
  release commands naming a destination
* one core reset at any point, which also resets the egress ports, the
  source and the credits

The checks are that every use gets exactly one response, that an OK or ERROR
response follows the last ack of its use and carries ERROR exactly when one of
those acks did, that a TIMEOUT response belongs to the use that the retire
named, that no ack of one use clears a set bit of a later use, that credits
are conserved, that a tag out of the pool holds a set bit, and that from every
state the model can reach a state in which both uses are answered (or
aborted by the reset), the tag is free and every buffer is empty. The last
check is a liveness property. Rumur's own deadlock search is off because the
finished state still accepts commands that change nothing.

The start state chooses whether the run will contain a core reset. The runs
without one check progress on their own, so a reset can never hide a stuck
tag.

3.2 Left out
------------

The model leaves out the counters (DROP_STALE, DUPLICATE, CMD_DROPPED), the
crossbar checks for parity, destination and bank index, several
destinations on one lane, the timeout scrubber and its log, the APB side and
its handshakes, and RETRY status, which clears the bit like OK in this
revision.

3.3 Decisions taken
-------------------

The following choices were made where the specification leaves room.

* The txn_id of a reused tag differs from that of its previous use for as
  long as software can still retire the previous one. The model gives each use
  its own txn_id.
* A retire is accepted at any time, with no age test, and software may issue
  it from a log entry taken before a core reset.
* A release is issued only for a destination whose copy was lost (section 5).
* The lane buffer merges an ack into the newest waiting entry when tag and
  status match, and returns the credit of the merged ack.

4. Pipeline model
=================

4.1 Coverage
------------

At every edge the crossbar output register takes one operation or none: an
ack (any group of the two bits, OK or ERROR), an allocation (any mask), a
retire (either txn_id) or a release (either destination). Acks and commands
may name the tag in any state, so duplicates, late acks and stale acks at
every distance are included. The allocator offers the tag only while its
state flops read FREE and no allocation of it is in flight.

The bank state contains the B0 register (operation, tag state read from the
flops, mask SRAM read data and the M and W selects), the M register
(operation outcome with mask and state), the W register (tag, mask and state
written one edge earlier), the mask SRAM, the tag-state flops and the context
SRAM. A read that meets a write to the same address returns old data. The
selects are registered at B0, and M takes priority over W.

After each edge the mask and tag state of the pipeline (M where it holds the
tag, else the SRAM and the flops) are compared with a reference that applies
the rules of Korhogo-MCA interface, section 5, in
operation order. Every merge is compared with the reference on mask, state,
response, response status and free. At B2 each use of the tag must get
exactly one response and one free, the response first or with the free.

4.2 Left out
------------

The model has one tag and two mask bits. With two tags, the run had reached
1.6 million states after 35 s on two threads without finishing, so the model
was cut down. The cases lost are a select that must not fire for a different
tag in the same SRAM, and two tags finishing on adjacent cycles. The
response buffer and its room rule, the gather, the scrubber's context reads,
core reset and the lane side are also left out.

4.3 Decisions taken
-------------------

* The retire reads the context SRAM at B1, so its txn_id compare can only be
  made on the read data in the B2 cycle. The model lets the outcome of that
  compare reach the state bypass of the operation one cycle behind. The RTL
  must therefore select the state from M as RETIRED or unchanged using that
  compare, which lengthens the merge loop by the SRAM output and an 18-bit
  compare. The RTL accesses the context SRAM at the B0 edge instead, so the
  compare is made in the B1 cycle and its outcome is registered with M,
  which keeps it off the merge loop. The bypass that the model checks is
  unchanged.
* The allocation writes its tag state at B2 like every other operation, and
  the bank's next-free choice must skip a tag whose allocation is in flight.
* A stale ack on a FREE tag writes back the mask unchanged. Because an
  allocation writes the whole mask, a mask SRAM left unknown by a core reset
  is harmless.
* With the state bypass in place, the rule that an operation completes only
  when it clears a set bit never decides an outcome on its own. The variant
  without it passes, and the rule is kept as a second guard.

5. Integration rules
====================

An ack carries no generation, so the block cannot tell an ack of a tag's
previous use from one of its current use. A retired tag leaves the pool until
its mask is empty, so a late ack of a retired use only ever clears a bit of
that use. Three cases cannot be prevented inside the block, and the message
model assumes the rules below. Each rule has a broken variant that shows the
hazard.

* The egress side sends one ack per copy. A repeated ack that reaches the
  block while the same use is open is counted in DUPLICATE, and one that finds
  the tag free is counted in DROP_STALE, but one that arrives after the tag
  was allocated again clears a bit of the new use and completes it early.
* Software releases a destination only when its port is dead and its ack for
  that copy will never be sent. A release of a live destination can return
  the tag to the pool while that ack is still on its way.
* The ack senders, the response receivers and the replicator share rst_n with
  the block. An egress port that keeps a copy over a core reset will ack it
  after the tag was reused.

6. Broken variants and counterexamples
======================================

Each variant is a sed script in ``tests/cases/`` that turns one constant of a
model from true to false. The table below gives the first error that each
variant reports.

=================================== ======================= ==========================================================
Variant                             Constant                First error
=================================== ======================= ==========================================================
``model_msg_retire_frees_tag``      RETIRE_HOLDS_TAG        copy for a port that still holds the last one
``model_msg_retire_no_txn``         RETIRE_CHECKS_TXN       TIMEOUT response for a use that the retire did not name
``model_msg_reset_not_shared``      RESET_SHARED            copy for a port that still holds the last one
``model_msg_release_live_port``     RELEASE_DEAD_ONLY       copy for a port that still holds the last one
``model_msg_repeat_after_reuse``    REPEAT_BEFORE_REUSE     ack of an earlier use clears a bit of a later use
``model_pipe_no_m_bypass``          M_BYPASS                tag state differs from the reference
``model_pipe_no_w_bypass``          W_BYPASS                tag state differs from the reference
``model_pipe_no_state_bypass``      STATE_BYPASS            mask differs from the reference
``model_pipe_zero_detect_only``     STATE_BYPASS and        tag state differs from the reference
                                    COMPLETE_ON_SET
=================================== ======================= ==========================================================

The error "copy for a port that still holds the last one" means that the tag
was granted again while a port still owed the ack of its previous use, which
will then clear the new use's bit.

7. Bench cases
==============

Each counterexample, and each cover point of section 2, is a directed case
for the testbench. Pin cycles are counted from the first action of the case.
Without contention an ack at the pin in cycle c reaches the crossbar output
register at edge c+3, and a request handshake in cycle h puts its allocation
in the same register position at edge h+3, so an ack at the pin in cycle h+1
is one cycle behind that allocation. To know the tag before its grant, each
case first allocates every tag of the other banks and all but one tag of the
bank under test.

7.1 Retire holds the tag
------------------------

From ``model_msg_retire_frees_tag``.

1. Request with mask {d1}, granted tag T. Do not ack.
2. Write CMD retire (T, txn_id of step 1). Expect a TIMEOUT response.
3. Present a new request while T is the only free tag of its bank. Expect no
   grant of T (FREE_TAGS does not count it).
4. Send the late ack of d1 for T. Expect no response, T returns to the pool,
   and the request of step 3 is then granted T.

7.2 Retire checks txn_id
------------------------

From ``model_msg_retire_no_txn``.

1. Request with an empty mask and txn_id A. Expect the OK response at once.
2. Request with mask {d0} and txn_id B, granted the same tag T. Do not ack.
3. Write CMD retire (T, A). Expect no response and CMD_DROPPED to count one.
4. Write CMD retire (T, B). Expect one TIMEOUT response with txn_id B.

7.3 Core reset in traffic
-------------------------

From ``model_msg_reset_not_shared``.

1. Request with mask {d1}, granted tag T. Hold the ack.
2. Assert rst_n low for the block and the bench's egress, source and
   replicator models, then release it.
3. Wait for the eight credit pulses of every lane. Request with mask {d1}
   again and expect tag T.
4. Expect no response until d1 acks the new copy, then exactly one OK.

7.4 Release of a dead port
--------------------------

From ``model_msg_release_live_port``.

1. Request with mask {d1}, granted tag T. d1 never acks.
2. Write CMD retire (T, txn_id). Expect the TIMEOUT response.
3. Write CMD release (T, d1). Expect no response and T back in the pool.
4. Request again and expect T. A release of a destination that has not yet
   acked is outside the rules, so the bench must not send its ack afterwards.

7.5 Repeated ack
----------------

From ``model_msg_repeat_after_reuse``, limited to what the block defines.

1. Request with mask {d1}, granted tag T. d1 acks with ERROR.
2. Expect one ERROR response. Repeat the ack one cycle later, then again ten
   cycles later, before any new request. Expect DROP_STALE to count the late
   repeat, no response and no change to FREE_TAGS.

7.6 Ack right behind the allocation
-----------------------------------

From ``model_pipe_no_state_bypass`` and ``model_pipe_no_m_bypass``.

1. Cycle h: request handshake with mask {d0, d1}, the bank's last free tag T.
2. Cycle h+1: ack of T for d0 with ERROR status.
3. Cycle h+2: ack of T for d1 with OK status.
4. Expect one ERROR response, T freed once, FREE_TAGS back to its first value.

7.7 Ack two cycles behind the allocation
----------------------------------------

From ``model_pipe_no_w_bypass``.

1. Cycle h: request handshake with mask {d0, d1}, tag T.
2. Cycle h+2: ack of T for d1, OK.
3. Cycle h+4: ack of T for d0, ERROR.
4. Expect one ERROR response and one free.

7.8 Duplicates behind the last ack
----------------------------------

From ``model_pipe_zero_detect_only`` and the cover points.

1. Request with mask {d0, d1}, tag T. Ack d0 (OK).
2. Cycle c: ack of T for d1 (OK), the last ack.
3. Cycle c+1: ack of T for d1 again. Cycle c+2: ack of T for d1 again.
4. Expect exactly one OK response in cycle c+8 and one free. DROP_STALE
   counts each repeat that was not merged in the lane buffer.

7.9 ERROR ahead of the completing ack
-------------------------------------

From the cover points.

1. Request with mask {d0, d1}, tag T.
2. Cycle c: ack of T for d0 with ERROR. Cycle c+1 (then, in a second run,
   c+2): ack of T for d1 with OK.
3. Expect one ERROR response and one free.

7.10 Retire one cycle behind the last ack
-----------------------------------------

From the cover points. The CMD write reaches the bank at a cycle that the
testbench must find from the RTL, so the case sweeps the ack over a window
of cycles around the command.

1. Request with mask {d0}, tag T.
2. Write CMD retire (T, txn_id) and send the ack of d0 so that both reach
   the bank on adjacent cycles, the ack first.
3. Expect exactly one OK response, CMD_DROPPED counting one, and T free.

7.11 Late ack one cycle behind an accepted retire
-------------------------------------------------

From the cover points, with the same sweep as section 7.10.

1. Request with mask {d0}, tag T.
2. Write CMD retire (T, txn_id) and send the ack of d0 so that the retire
   reaches the bank one cycle ahead of the ack.
3. Expect one TIMEOUT response and no other, and T back in the pool.

8. Revision mca_eco1
====================

In ``mca_eco1`` an ack with status RETRY leaves its bit set (Korhogo-MCA
specification, section 11.1). Both models are extended for it in the
revision's patch, and ``make mca_eco1-model`` runs them from the patched
copy, followed by every broken variant of section 6 and those below.

8.1 Changes
-----------

The message model's egress ports may send RETRY. A port that sent one still
holds its copy and acks it again later, with any status, RETRY included. A
response must follow the copy's final ack, so a response while a port has
only sent RETRY is an error. The constant ``RETRY_KEEPS_BIT`` selects the
bank's new rule.

The pipeline model adds RETRY operations. The bank masks the clear with the
registered RETRY flag (``RETRY_KEEPS_BIT``) and runs the duplicate test on
the unqualified group (``DUP_ON_GROUP``). Each outcome also carries the
``DROP_STALE`` and ``DUPLICATE`` events, which are checked against the
reference after every operation.

8.2 Results
-----------

The figures below were measured with ``make mca_eco1-model`` (rumur
2025.02.02, 2 threads). The whole target, the twelve broken variants
included, took 2 min 39 s of wall time on two cores of a loaded machine.

================== ========= =========== ======= ==========
Model              States    Rules fired Time    Result
================== ========= =========== ======= ==========
``mca_messages``   577,689   2,807,442   13 s    no error
``mca_bank_pipe``  134,904   1,977,360   12 s    no error
================== ========= =========== ======= ==========

The new cover points of the pipeline model were all reached. Their hit
counts are listed below.

================================================== =======
Cover point                                        Hits
================================================== =======
RETRY one cycle behind an OK                       42,336
RETRY on a bit cleared two cycles ahead            14,112
completing OK one cycle behind a RETRY             12,152
RETRY on the last set bit                          160,720
RETRY one cycle behind the last ack                84,672
================================================== =======

8.3 Decisions taken
-------------------

* A RETRY operation writes M, W and the SRAM like any other operation, so
  that the operation behind it reads the unchanged mask and state through
  the bypass. No bypass select depends on the status class.
* The message model found that a port can send RETRY, die, and leave the
  RETRY in its lane while software retires the tag, releases the dead
  destination and the tag is granted again. The RETRY then reaches the
  next use. It changes nothing there, so the block needs no rule for it,
  and Korhogo-MCA interface, section 11, gives the outcome. The model keeps
  this case as the cover point "RETRY of an earlier use meets a later use".
* The message model keeps each lane in order. A RETRY passing its resent
  ack would move a count between ``DROP_STALE`` and none, which the model
  does not track, and the order is a property of the crossbar (Korhogo-MCA
  specification, section 3.2). The testbench checks it.

8.4 Broken variants
-------------------

Each variant below is a sed script in ``tests/cases/mca_eco1/`` and gives
the first error listed.

=================================== ======================= ==========================================================
Variant                             Constant                First error
=================================== ======================= ==========================================================
``model_msg_retry_clears``          RETRY_KEEPS_BIT         response on a RETRY, before the copy's final ack
``model_pipe_retry_clears``         RETRY_KEEPS_BIT         mask differs from the reference
``model_pipe_dup_qualified``        DUP_ON_GROUP            DUPLICATE count differs from the reference
=================================== ======================= ==========================================================

Each becomes a case of the ``+test=errors`` run. The first two are a RETRY
on the last set bit, which must leave the tag open until the resent OK, and
the third is a RETRY on a cleared bit, which must count one in
``DUPLICATE``.
