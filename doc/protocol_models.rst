.. ======================================================================
.. protocol_models.rst
.. Murphi models of the match protocol
.. ======================================================================

==================================
Dangjin-CFM Protocol Models
==================================

The match protocol of a slice is checked with two Murphi models before the
slice RTL is written. The message model (``model/message.m``) takes every
request as one atomic step and checks the rules of the Dangjin-CFM Interface,
Sections 4.2 to 4.4, against firmware that follows them. The pipeline model
(``model/pipeline.m``) runs the slice's match pipeline cycle by cycle and
checks that it decides and sums exactly as a sequential reference. Both are
run by ``make model`` with rumur, compiled with ``cc -O2 -mcx16`` and checked
on two threads. A run passes only when the checker reports no error.

1. Results
==========

The following table gives the size and result of each model, with the
checker's time over several runs on two threads of a shared machine.

.. table:: Model runs

   ========= ========================================= ========== ============= ==========
   Model     Size                                      States     Time          Result
   ========= ========================================= ========== ============= ==========
   message   3 keys, 2 sets, 2 ways, 2 slots, 2        594,320    47 to 55 s    no error
             offsets, 2 operands, 2 scheduler entries
   pipeline  3 keys, 1 set, 2 ways, 2 slots, 2         2,877,672  119 to 135 s  no error
             offsets, 3 operands, 10 requests
   ========= ========================================= ========== ============= ==========

Both models check every invariant in every reached state, and a liveness
property that the run can always finish from every reached state. Deadlock
detection is on. Cover statements mark the cases that must be reached (for
example a post waiting on a cancelled way, or a forwarded sum), and a cover
that is never reached fails the run.

2. Message model
================

2.1 Scope
---------

Three keys share one slice. In the first placement all three are on one set,
so ways run out first. In the second the third key is on another set, so the
two slots run out while a way is still free. Each key has a fixed post, which
the following table gives.

.. table:: Keys of the message model

   ===== ===== ======== ===== ==============================
   Key   Lines Operands Sends Set
   ===== ===== ======== ===== ==============================
   0     2     1        2     0
   1     1     2        1     0
   2     1     2        0     0, or 1 in the second placement
   ===== ===== ======== ===== ==============================

Senders deliver every operand of every key once, in any order, and a
fragment is processed as it arrives. The operands of one line are sent in a
fixed order, which loses no case because they are interchangeable. The data output is a queue of two beats
that the consumer drains at any time. A slice step that would overfill it
waits, which is the only wait a fragment sees. Posts come through one post
port, cancels and releases through a separate command port. The release
engine takes completion records in the order in which their last lines were
accepted, and the transmit scheduler holds two entries and returns a credit
for each one it frees.

Firmware is part of the model. It posts every key once, in any order. It
cancels a key after it has seen a spill of the key and after the key's post
has been taken. It releases a cancelled key once every operand of the key has
left the block.

2.2 Checks
----------

Every operand is held in exactly one place at all times (a buffer line, a
beat in the output queue, or the set of accepted beats) once it has been
sent, and never before. A RESULT carries exactly the posted operands of its
line, and no operand is accepted twice. Every valid entry that is not
cancelled owns exactly one busy slot that points back to it, and no key has
two entries. No descriptor of a step is issued before all of the step's
RESULT beats have been accepted, and the descriptors of one step are issued
in order. The block's credits, the scheduler's busy entries and its free
entries add up to the scheduler's size. When all work is done, every key has
either completed with all its descriptors sent or been cancelled and
released with every operand accounted for.

A message that a state does not expect stops the run. These are a second post
of a key, a cancel or release that finds no entry of its kind, a surplus
operand, and a parked line above the posted frag_count.

2.3 What it leaves out
----------------------

The message model does not include the following.

- Formats, so no SPILL_LINE with cause 2 and no FORMAT spill.
- OFFSET and SURPLUS spills, rejected posts and command misses, because the
  modelled senders and firmware never cause them.
- The saturation of the operand count at 7.
- More than two operands on a line, more than two lines, and more than two
  slots. Slot exhaustion is reached with two slots and a second set.
- The hash, the context table and NO_CONTEXT spills.
- More than one slice. The order between slices on the data output is free.
- Core reset, the restart of the release link and ``rel_active``.
- Descriptor contents, tags and data values. Operands are tracked by
  identity.
- Timing. Each request is one atomic step, and the pipeline model covers the
  cycles.

3. Pipeline model
=================

3.1 Timing
----------

The model follows one request through the stages of the Dangjin-CFM
Architecture, Section 2. The following table gives the edge at which each
step happens. L is the edge at which the request leaves the decision stage,
which is E5 + 1 when nothing stalls.

.. table:: Pipeline edges

   ====== ======================= ============================================
   Edge   Register or macro       Work
   ====== ======================= ============================================
   E3     slice input             request taken from the input
   E4     way macros              both ways read at the request's set
   E5     decision                way compare, hit select, bypass
   L      table, flops, buffer    table word, valid and slot flops written;
                                  line read, or first operand written
   L + 1  adder stage             line value or forwarded sum added
   L + 2  adder output            sum valid for one cycle
   L + 3  buffer or output        sum written back, or beat leaves the slice
   ====== ======================= ============================================

A line is read on edge L and written back on edge L + 3, so a combining beat
that follows two edges later takes the sum from the adder output. The two
buffer halves and the four lanes are modelled as one line and one adder that
is busy for two cycles per combining beat.

3.2 Stalls and bypasses
-----------------------

The model has the stalls and bypasses in the following table. The first
three and both bypasses follow from the plan. The readout wait was added
after the model failed without it (Section 4.1).

.. table:: Stalls and bypasses

   ======================= ====================================================
   Mechanism               Rule
   ======================= ====================================================
   table port stall        No request is read into E4 on an edge on which the
                           decision stage writes a match-table word (an entry
                           made, or its state changed).
   lane stall              A combining beat does not leave E5 on the edge after
                           another combining beat.
   buffer port stall       No buffer access leaves E5 on the edge on which a
                           write-back lands.
   readout wait            A line readout (post on a parked step, eviction,
                           cancel) does not leave E5 while a write-back is in
                           flight.
   decision bypass         The request in E4 is decided on its read data merged
                           with the write of the request that leaves E5 on the
                           same edge. Read data held in E4 while E5 reads out
                           lines are refreshed by that write.
   forwarding              A combining beat takes the adder output instead of
                           the buffer read data when the beat two edges ahead
                           writes back the same line.
   ======================= ====================================================

Because of the table port stall, a lookup is never read on an edge on which
a table word is written, so the only write that its read data can miss is the
one leaving E5 on its decision edge, and during a readout the ones that land
while it is held. The three-cycle window of the plan covers both.

3.3 Requests
------------

Key 0 is posted with three operands on one line, so that a combining beat can
follow another and exercise the add loop. Key 1 is never posted and parks
two lines, so that an eviction reads out two lines. Key 2 is posted with one
operand, so that its fragment passes straight to the output. Key 0 may also
be cancelled and then released. The ten requests enter the slice input in any
order and with any gaps, with the operands of one line in order.

3.4 Checks
----------

When a request leaves E5, its decision must equal the decision of the
sequential reference on the committed tables, and the same update is then
applied. Every write-back and every beat that leaves the slice must carry the
reference's sum, where a sum is coded as the ordered sequence of its
operands, so a lost, repeated or reordered operand shows. When the pipeline is
empty, every live line in the buffer equals the reference. The ownership
invariants of the message model are checked on the committed tables. A read of
a table word or line that holds no data stops the run.

3.5 What it leaves out
----------------------

The pipeline model does not include the following.

- A second set. Every request meets every other on one set, so the set
  compare of the bypass is not exercised.
- Waiting posts. No post in the request set has to wait, and a wait is an
  error in this model. Waiting is checked in the message model.
- Backpressure from the output merge and the depth of the slice input queue.
  A full output stops the whole slice, which shifts no relative timing.
- The arbitration order at the slice input, because requests arrive in any
  order.
- Formats, data values, surplus and offset spills, rejects, and posts of more
  than one line.
- Completion records and credits, which the message model checks.
- Reset and BIST.

4. Findings and decisions
=========================

4.1 Readout behind a write-back
-------------------------------

With only the plan's stalls and bypasses, the pipeline model lost an operand.
Three fragments of key 0 arrived back to back and parked as one step, and the
post of key 0 reached the decision stage one cycle behind the third. The post found the line
complete and read it out two edges after the third fragment's read, while that
fragment's sum was still in the adder. The RESULT left with two operands.
Cancels and evictions fail the same way, because they read out lines by the
same path. Forwarding into the readout would cover only one of the possible
distances, so a line readout now waits in E5 until no write-back is in flight,
which costs a post or cancel at most three cycles. The trace is kept as a test
case (Section 6).

4.2 Release of a cancelled key
------------------------------

With firmware that releases a key right after cancelling it, the message model
deadlocked. A late fragment of the released key missed, parked as a new step,
and nothing posted it again. Firmware must release a key only after every
operand of the key has left the block, as a RESULT, SPILL_FRAG or SPILL_LINE
beat. For the same reason, firmware cancels a spilled key only after its post
has been taken, because a cancel that reaches the slice first misses and the
posted step then waits for operands that are gone.

4.3 Decisions where the specification is open
---------------------------------------------

The models fix the following points, which the RTL and the testbench must
follow.

- A step is freed by the decision that completes it, a fragment or a post.
  Every request behind it in the pipeline finds its way and slot free,
  although its last RESULT leaves the slice a few cycles later.
- A new entry takes the lowest-numbered free way of its set, and a new step
  the lowest-numbered free slot. This sets which step a later eviction picks.
- A post that evicts for a way frees that step's slot too, and then takes the
  lowest-numbered free slot.
- A fragment that finds neither a free way nor a free slot spills with reason
  NO_WAY.
- A post on a parked step whose every line is complete completes the step.
  Its last readout beat carries ``last``.

5. Known-bad variants
=====================

Each model was run with a known-bad rule to see that it fails. The constants
at the top of each model select the variants, and all of them are set back in
the checked models. The following table gives the results, with the states
explored before the failure, which vary a little from run to run on two
threads.

.. table:: Known-bad variants

   ========= ================================= ========== ==========================================
   Model     Variant                           States     Failure
   ========= ================================= ========== ==========================================
   message   post waits on a parked step       36,300     deadlock, the post of key 2 waits for
             (``POST_WAITS_ON_PARKED``)                   parked keys 0 and 1
   message   firmware releases at once         1,199,738  deadlock, a late fragment parks for good
             (``RELEASE_AT_ONCE``)
   pipeline  no forwarding (``FORWARDING``)    28,057     RESULT holds the first and third operands
                                                          only
   pipeline  no decision bypass (``BYPASS``)   2,019      fragment right behind its post decided a
                                                          miss, unlike the reference
   pipeline  no readout wait                   238,740    SPILL_LINE read before the last
             (``READOUT_WAITS``)                          write-back landed
   ========= ================================= ========== ==========================================

6. Test cases
=============

Each counterexample is written out as a directed test in ``tests/cases``,
with keys that hash to one slice and set, data values and the expected
beats. The following table lists them.

.. table:: Test cases from the models

   ==================================== ================================================
   File                                 Case
   ==================================== ================================================
   murphi_readout_after_combine.txt     post, cancel and eviction right behind a
                                        combining operand (Section 4.1)
   murphi_early_release.txt             release before the last operand (Section 4.2)
   murphi_post_evicts_parked.txt        post into a set of parked steps
   murphi_back_to_back_operands.txt     three operands of one line back to back
   murphi_post_then_fragment.txt        fragment right behind the post of its key
   ==================================== ================================================
