.. ======================================================================
.. protocol_models.rst
.. Murphi models of the match protocol
.. ======================================================================

==================================
Dangjin-CFM Protocol Models
==================================

The match protocol of a slice and the post path that feeds it are checked
with two Murphi models. The message model (``model/message.m``) takes every
request as one atomic step and checks the rules of the Dangjin-CFM Interface,
Sections 4.2 to 4.4, against firmware that follows them. The pipeline model
(``model/pipeline.m``) runs the top's post and command paths and the slice's
registers, match pipeline and slot sequencer cycle by cycle, and checks the
order in which posts, commands and slot operations take effect. Both are run
by ``make model`` with rumur, compiled with ``cc -O2 -mcx16`` and checked on
two threads. A run passes only when the checker reports no error.

1. Results
==========

The following table gives the size and result of each model, from one run on
two threads of a shared machine.

.. table:: Model runs

   ========= ========================================== ========== ====== ==========
   Model     Size                                       States     Time   Result
   ========= ========================================== ========== ====== ==========
   message   4 keys, 2 sets, 2 ways, 3 slots, 2         1,737,422  165 s  no error
             offsets, 2 operands, a top path of 1 post,
             1 scheduler entry, 1 duplicate post
   pipeline  3 keys, 1 set, 2 ways, 1 slot, 1 line, 2   5,532,855  242 s  no error
             operands, 9 requests, a top queue of 1, 2
             queued slot operations
   ========= ========================================== ========== ====== ==========

Both models check every invariant in every reached state, and a liveness
property that the run can always finish from every reached state. Deadlock
detection is on. Cover statements mark the cases that must be reached (for
example a post waiting in the waiting register, or a cancel that frees a slot
which the next fragment takes), and a cover that is never reached fails the
run. Rumur checks the liveness property only when no other error has been
found, so a run with an unreached cover reports nothing about progress.

2. Message model
================

2.1 Scope
---------

Four keys share one slice. In the first layout keys 0 to 2 are on one set, so
ways run out first, and key 3 is on the other set with three slots. In the
second layout the keys are on the two sets two and two, and only two slots
are used, so slots run out while a way is still free. Each key has a fixed
post, which the following table gives.

.. table:: Keys of the message model

   ===== ===== ======== ===== ==================================
   Key   Lines Operands Sends Set
   ===== ===== ======== ===== ==================================
   0     2     1        2     0
   1     1     2        1     0
   2     1     1        0     0, or 1 in the second layout
   3     1     1        1     1
   ===== ===== ======== ===== ==================================

Senders deliver every operand of every key once, and a fragment is processed
as it arrives. The operands of keys 0 and 1 are sent only after key 3 has
finished, either completed with its descriptor released or cancelled with all
its operands accounted for, as when keys 0 and 1 belong to the next step of a
collective. The operands of one line are sent in a fixed order, which loses no
case because they are interchangeable. The data output is a queue of two beats
that the consumer drains at any time. A slice step that would overfill it
waits, which is the only wait a fragment sees.

Posts enter the top's path at the port, pass to the slice's post register
when it is free, and are decided from there. A post that must wait moves to
the waiting register if it is free and otherwise stays in the post register,
which then holds the path. The waiting post is decided as soon as it can be,
ahead of the post register. Cancels and releases come through a separate
command port and act on every match of their key at once, in the top's
path, the post register, the waiting register and the table. The release
engine takes completion records in the order in which their last lines were
accepted, and the transmit scheduler holds one entry and returns its credit
as it sends.

Firmware is part of the model. It posts every key once, in any order. It
cancels a key after it has seen a spill of the key and after the key's post
has been accepted at the port. It releases a cancelled key once every operand
of the key has left the block. In the first layout firmware may post key 2 a
second time, after the key has spilled and its first post has entered the
table, and before its cancel. The duplicate is rejected if it reaches the
posted entry. If the cancel comes while it is held, the cancel marks it and
cancels the posted step, and the duplicate is dropped when it meets the
cancelled entry.

2.2 Checks
----------

Every operand is held in exactly one place at all times (a buffer line, a
beat in the output queue, or the set of accepted beats) once it has been
sent, and never before. A RESULT carries exactly the posted operands of its
line, and no operand is accepted twice. Every valid entry that is not
cancelled owns exactly one busy slot that points back to it, and no key has
two entries. An accepted post is held in exactly one place (the top's path,
the post register or the waiting register) until it is decided, rejected or
dropped, and the posts of a key that are held, decided, rejected or dropped
add up to the posts sent. While a first post is held and not cancelled, its
key has no posted or cancelled entry. No
descriptor of a step is issued before all of the step's RESULT beats have
been accepted, and the descriptors of one step are issued in order. The
block's credits and the scheduler's busy entries add up to the scheduler's
size. When all work is done, every key has either completed with all its
descriptors sent or been cancelled and released with every operand accounted
for.

A message that a state does not expect stops the run. These are a second post
of a key other than the duplicate, a post entered twice, a cancel that finds
a cancelled entry or a held post already cancelled, a release that finds a
held post not cancelled or an entry not cancelled, a command that acts on
nothing, a surplus operand, and a parked line above the posted frag_count.

2.3 What it leaves out
----------------------

The message model does not include the following.

- Two posts that wait in one slice for good. With four keys a second waiting
  post is reached, but the key it waits behind always spills, so firmware
  cancels it and the path moves on. A second waiting post whose blocking
  steps depend on a post behind it needs a fifth key. Interface 4.5 states
  that firmware must then free a way or slot of the waiting sets.
- A top path longer than one post. The post register and the waiting
  register hold two more, so a post is found by a command in each of the
  three places.
- Formats, so no SPILL_LINE with cause 2 and no FORMAT spill.
- OFFSET and SURPLUS spills and command misses, because the modelled
  senders and firmware never cause them. The only rejected post is the
  duplicate of key 2.
- A duplicate post in the second layout, or one sent before the first post
  has entered the table, which would leave two posts of key 2 held at once.
  The run passed with these (2,846,165 states in 272 s) but took too long
  for ``make model``.
- The saturation of the operand count at 7.
- More than two operands on a line, more than two lines, and more than three
  slots.
- The hash, the context table and NO_CONTEXT spills.
- More than one slice. A waiting post in one slice holds no other slice's
  posts, and only a second waiting post stops the top's path for all.
- Core reset, the restart of the release link and ``rel_active``.
- Descriptor contents, tags and data values. Operands are tracked by
  identity.
- Timing. Each request is one atomic step, and the pipeline model covers the
  cycles.

3. Pipeline model
=================

3.1 Timing
----------

The model follows the registers of the Dangjin-CFM Architecture, Section 2,
from the ports to the slice's data output. The following table gives the
edge at which each step happens for a request that meets no stall. The
slot sequencer takes an operation from its queue on the edge after the
decision that pushed it, and the operation leaves once the output has room
for its beat.

.. table:: Pipeline edges

   ======== ======================= ============================================
   Edge     Register                Work
   ======== ======================= ============================================
   P        top input register      post taken at the port
   P + 1    top queue               post queued
   P + 2    top offer register      post loaded for the slices
   P + 3    offer pulse             offered while the slice's registered
                                    ``post_ready`` is high
   P + 4    slice post register     post taken, ``post_ready`` falls
   I        E4                      retire, command, waiting post, post or
                                    fragment issued, in that priority
   I + 1    E5                      way compare and hit select
   I + 2    table, slot states      decision applied, slot operation pushed
   I + 3    sequencer               operation taken from the queue
   I + 4    data output             beat enters the output queue
   ======== ======================= ============================================

A command written to the CMD register is taken into the top's command
register on the next edge and compared there with every post in the top's
path. It then goes on to its slice with a flag that says whether the top
acted. A beat that completes a step raises a retire request for its slot when
the top accepts it, and the request is issued two edges later.

3.2 Stalls and bypasses
-----------------------

The model has the stalls in the following table. The decision reads the
committed tables, so the bypass from E5 and the two latest table writes is
taken as exact, as it was checked in the pipeline model of release 1.0.

.. table:: Stalls

   ======================= ====================================================
   Mechanism               Rule
   ======================= ====================================================
   table port stall        Nothing is issued on the edge after a decision that
                           writes the match table.
   slot operation space    Nothing is issued unless the slot operation queue
                           and the sequencer have room for every operation in
                           E4 and E5 and one more.
   command drain           A command is issued only when E4, E5, the slot
                           operation queue and the sequencer are empty. Posts
                           and fragments are not issued while it waits.
   post offer              The top offers a post only while it has seen the
                           slice's ``post_ready`` high, and not in the two
                           cycles after an offer.
   output room             The sequencer's operation leaves only when the
                           output queue has room for its beat.
   ======================= ====================================================

3.3 Requests
------------

Key 0 is posted with two operands on its line and is then cancelled and
released, so a cancel can find a line with one operand or a step whose last
line has already left. Keys 1 and 2 are posted with one operand each, so two
posts can wait behind key 0 for the single slot. The nine requests (three
posts, four fragments, a cancel and a release) reach their ports in any order
and with any gaps. The second operand of key 0 follows the first, the cancel
comes after the post of key 0 has been taken at the port, and the release
after every operand of key 0 has left. The top accepts an output beat in any
cycle or none.

3.4 Checks
----------

The model checks the following.

- Every operation on a slot that a later decision queues comes after the line
  walk of the cancel or eviction that freed the slot.
- A slot is freed only while it is in use. A retire finds its slot complete,
  and a step completes only in a slot that is still posted.
- An accepted post is held in exactly one place until it is entered into the
  table, dropped by a release or dropped on a cancelled entry of its key, and
  no post is entered twice.
- A cancel acts on the post of its key wherever it is held and on the key's
  entry in the table, and misses only when the step has already completed
  and retired. A release finds the cancelled post or entry.
- Every entry that is not cancelled owns a slot that points back to it, and no
  key has two entries.
- Every operand leaves exactly once, and a RESULT carries all the operands of
  its line.
- The pipeline always empties. A post may then be left in the waiting
  register, and a second one in the post register, only while it must still
  wait on the committed tables, because firmware in this model cancels key 0
  only.

3.5 What it leaves out
----------------------

The pipeline model does not include the following.

- The adder, the buffer's read and write-back timing and data values. Lines
  are tracked as sets of operands. The add loop, forwarding and the readout
  wait were checked by the pipeline model of release 1.0 (Section 4.1), and
  the mend does not change them.
- A second set and more than one slot, so no eviction for a way and no
  lowest-free search among slots.
- A release that drops a post in the top's path. It needs a post held in the
  top while all its operands leave, which needs a fourth post behind a second
  waiting post. The message model reaches it.
- A top queue longer than one post, and the slice's input queue.
- The two edges that the command spends in the top's compare and result
  registers. The model compares on the edge that takes the command and
  offers it to the slice at once, so a post moves on less far during the
  compare than it can in the block.
- A second post of a key, so the model cannot tell a command that acts on
  every match from one that acts on its first match. The message model
  checks that difference.
- Posts of more than one line, formats, surplus and offset spills, and
  rejects.
- Completion records and credits, which the message model checks.
- Reset and BIST.

4. Findings and decisions
=========================

4.1 Readout behind a write-back
-------------------------------

With only the plan's stalls and bypasses, the pipeline model of release 1.0
lost an operand. Three fragments of key 0 arrived back to back and parked as
one step, and the post of key 0 reached the decision stage one cycle behind
the third. The post found the line complete and read it out two edges after
the third fragment's read, while that fragment's sum was still in the adder.
The RESULT left with two operands. Cancels and evictions fail the same way,
because they read out lines by the same path. Forwarding into the readout
would cover only one of the possible distances, so a line readout waits in
E5 until no write-back is in flight, which costs a post or cancel at most
three cycles.

4.2 Commands and held posts
---------------------------

With firmware that releases a key right after cancelling it, the message model
failed. A late fragment of the key missed and parked as a new step, which no
post completes, and the release met that parked step.

With the post path of release 1.0, the message model deadlocked and its
cancels missed. A post that found both ways of its set posted stayed in the
slice's post register, so the top offered no further post. The next post was
held in the top while its own operand was parked and the operands of the
posted steps in the waiting set were to be sent only after it completed.
Firmware that cancelled a spilled key once its post had been accepted at the
port reached the slice while the post was still in the top, and the cancel
missed. With the waiting register, and with commands that act on held posts,
both runs finish.

A command that acts only on its first match, a held post ahead of the
table, failed in the message model. Key 2 was posted after its operand had
spilled, and a duplicate post of key 2 was still held before the table when
the cancel was decided. The cancel marked the duplicate and left the posted
step, the duplicate was rejected, and the release that followed found a
posted entry where it expected a cancelled one. The posted step would
otherwise hold its way and slot for good.

Firmware must cancel a key only after the key's post has been accepted, and
release it only after every operand of the key has left the block. A cancel
or release acts on every match of its key at once: on the key's entry in
the match table, and on every post of the key that the block has taken at
the post port and holds undecided, in the top's post path or in the slice's
post register or waiting register. A cancel marks such a held post
cancelled, and a release drops a cancelled held post, so that it never
enters the table. A cancel or release that acts on nothing is counted in
CMD_MISS_COUNT and has no other effect. Every command reaches its slice,
with a flag set when the top acted, and the slice counts a miss only when
the flag is clear and it found nothing itself. A cancelled post that meets a
cancelled entry of its key is dropped without a count or a beat, and one
that meets a posted entry is rejected.

4.3 Decisions where the specification is open
---------------------------------------------

The models fix the following points, which the RTL and the testbench must
follow.

- The slot and the entry of a completed step are freed a few cycles after its
  last line is accepted by the top, when a retire operation passes the
  decision stage. A fragment of the key that arrives in that window is spilled
  with reason SURPLUS or OFFSET.
- A new entry takes the lowest-numbered free way of its set, and a new step
  the lowest-numbered free slot. This sets which step a later eviction picks.
- A post that evicts a parked step for a way takes over the evicted step's
  slot.
- A fragment that finds neither a free way nor a free slot spills with reason
  NO_WAY.
- A post on a parked step whose every line is complete completes the step.
  Its last readout beat carries ``last``.
- A command is issued only after every earlier operation has left the slot
  sequencer. The sequencer marks a step complete when its last line leaves,
  so the cancel's decision tells a step whose last line has gone from one
  whose slot it can free at once. Without this wait the pipeline model
  failed (Section 5).
- A cancel that finds a held post of its key and a parked step of the key in
  the table cancels the step at once. The held post is dropped when it
  meets the cancelled entry.
- A post that leaves the top on the edge of a command's compare is not marked
  in the top. The command reaches the slice after the post and finds it in the
  post register.
- A cancelled post waits only for a way, because it takes no slot.
- A post held in the post register behind a full waiting register is
  retried when the retire or command that lets the waiting post go is
  decided, because the same decision unblocks both. A cancelled post that
  frees a slot does the same. The waiting post is issued first, and while a
  post waits the post register is not issued behind a retire or command
  that is still in flight. The pipeline model checks this retry.

5. Known-bad variants
=====================

Each model was run with a known-bad rule to see that it fails. The constants
at the top of each model select the variants, and all of them are set back in
the checked models. The following table gives the results.

.. table:: Known-bad variants

   ========= ==================================== ========= ==============================================
   Model     Variant                              States    Failure
   ========= ==================================== ========= ==============================================
   message   post waits on a parked step          1,969     deadlock, the post waits for parked steps
             (``POST_WAITS_ON_PARKED``)                     whose own posts are queued behind it
   message   firmware releases at once            141,336   release of key 0 finds the parked step of a
             (``RELEASE_AT_ONCE``)                          late fragment
   message   post path of release 1.0             10,760    deadlock, post of key 3 held behind the
             (``OLD_POST_PATH``)                            waiting post of key 2 (Section 4.2)
   message   commands see the table only          2,049     cancel of key 2 finds nothing while its post
             (``TABLE_ONLY_COMMANDS``)                      is in the top's path
   message   command acts on its first match      221,235   release of key 2 finds its step still posted,
             (``FIRST_MATCH_ONLY``)                         because the cancel marked only the duplicate
                                                            post (Section 4.2)
   pipeline  no command drain                     676,583   the last operand of key 0 completes its step
             (``COMMAND_DRAIN``)                            after the cancel freed the slot
   pipeline  no compare in the top                38,682    cancel misses a post held in the top
             (``TOP_COMPARE``)
   pipeline  no compare in the slice              439,000   cancel misses a post in the post or waiting
             (``SLICE_COMPARE``)                            register
   pipeline  no retry of the waiting post         5,362,285 liveness, the waiting post stays although its
             (``RETRY_WAITING``)                            slot is free (run with covers removed)
   ========= ==================================== ========= ==============================================

6. Test cases
=============

Each counterexample is written out as a directed test in ``tests/cases``,
with keys that hash to one slice, data values and the expected beats. The
following table lists them.

.. table:: Test cases from the models

   ======================================= ================================================
   File                                    Case
   ======================================= ================================================
   murphi_readout_after_combine.txt        post, cancel and eviction right behind a
                                           combining operand (Section 4.1)
   murphi_early_release.txt                release before the last operand (Section 4.2)
   murphi_post_evicts_parked.txt           post into a set of parked steps
   murphi_back_to_back_operands.txt        three operands of one line back to back
   murphi_post_then_fragment.txt           fragment right behind the post of its key
   murphi_post_behind_waiting_post.txt     later post behind a waiting post (Section 4.2)
   murphi_cancel_held_post.txt             cancel and release of posts held in the top
                                           and the slice (Section 4.2)
   murphi_cancel_behind_last_operand.txt   cancel right behind the operand that completes
                                           the step (Section 4.3)
   murphi_cancel_duplicate_post.txt        cancel of a posted step while a duplicate post
                                           of its key is held (Section 4.2)
   ======================================= ================================================
