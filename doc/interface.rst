.. ======================================================================
.. interface.rst
.. Ports, registers and protocol rules of cfm_top
.. ======================================================================

==============================
Dangjin-CFM Interface
==============================

Dangjin-CFM (``cfm_top``) matches collective fragments against steps that
host firmware posts, sums the operands of each step and releases the step's
dependent sends to the transmit scheduler once its reduced data has left the
block. This document gives everything that is seen at the ports and in the
registers, with the rules that decide the outcome when two requests meet.

1. Clocks and resets
====================

The three clocks are asynchronous to each other. Each domain has its own
active-low reset.

.. table:: Clock domains

   ======== ========= =========== ================================================
   Clock    Reset     Period      Logic
   ======== ========= =========== ================================================
   clk      rst_n     1.176 ns    ingress, slices, tables, output, release, MBIST
   hclk     hresetn   2.0 ns      AHB-Lite slave
   tck      trst_n    20 ns       TAP controller and its data registers
   ======== ========= =========== ================================================

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a
two-flop synchronizer in their own domain. The AHB-Lite slave leaves reset on
the second rising edge of ``hclk`` after ``hresetn`` rises. The core reset
passes one more register on its way to the core, which ``rst_n`` also
asserts asynchronously. The ``clk`` logic is therefore in reset from the
assertion of ``rst_n``, before the next edge of ``clk`` and whatever the
power-up state, and leaves reset on the third rising edge of ``clk`` after
``rst_n`` rises. The first
post can then be taken on the fifth edge and the first ingress beat on the
seventh, because ``in_ready`` also waits for the slices. In ``scan_mode``
``rst_n`` reaches the core registers directly, and these transfers move to
the second and fourth edges. ``trst_n`` clears the TAP controller
directly, with no release synchronizer, so that the controller follows TMS
from the first rising edge of TCK after ``trst_n`` rises. TMS must be held
high while ``trst_n`` rises.

Each reset must be held for at least 4 cycles of its own clock, and
``rst_n`` for at least 4 cycles of ``hclk`` as well, so that the AHB-Lite side
sees every core reset. The AHB-Lite side takes the core reset from the
register that feeds the top's own units. Its low time starts when
``rst_n`` falls and ends on the third edge after ``rst_n`` rises, so it is
longer than the ``rst_n`` pulse and the rule still holds.

1.1 Reset of one domain alone
-----------------------------

The ready and valid outputs of the ``clk`` domain are forced low by the
asynchronously asserted core reset, so no transfer completes in the cycle in
which the reset arrives, and none completes while the logic behind the port
is in reset.

``ahb_hreadyout`` is high while ``hresetn`` is low, from the assertion on,
because the AMBA 3 AHB-Lite Protocol Specification, Section 7.1.2 (Reset), has
every slave hold HREADYOUT high during reset, while every master drives
HTRANS IDLE. No transfer starts in that time. From the release of
``hresetn``, ``ahb_hreadyout`` is low until the slave leaves reset on the
second rising edge of ``hclk``, and then high. The slave ignores an address
phase that ends on either of those two edges. What becomes of a transfer
issued in that time depends on where the interconnect takes ``ahb_hready``
from.

* Where the data phase at the end of reset belongs to this block, so that
  ``ahb_hready`` is its own ``ahb_hreadyout``, the two cycles are wait
  states in the data phase of the IDLE transfer that the master drove at
  the end of reset, for every slave on the bus. An address phase in the
  first cycle after the release is held and taken on the third edge.
* Where ``ahb_hready`` comes from another slave, such as a default slave,
  an address phase to this block can end on the first or second edge. Its
  transfer then completes OKAY, after one wait state if it ended on the
  first edge and none if on the second, without reaching a register. A
  write is lost, and a read returns the slave's last read data, which is
  unknown after power-up.

The Dangjin-CFM Integration Notes, Section 2, give the rule that keeps
transfers out of these cycles. The STATUS bits come from synchronizers that
the bus reset sets to core out of reset, no command pending and no post
waiting, and they
follow the core from the fourth rising edge of ``hclk`` after the release.
A read of STATUS whose address phase ends on the third edge therefore
returns 0, whatever the state of the core.

.. table:: Reset of one domain alone

   ========== ===============================================================
   Reset      Effect
   ========== ===============================================================
   rst_n      Clears the ingress and post ports, every slice (table valid
              bits, step slots, queues), the output merge, the release
              engine, the counters and the MBIST controllers. ``in_ready``,
              ``post_ready`` and ``rel_active`` are low and ``out_valid`` and
              ``rel_valid`` are low from the assertion until the end of the
              reset. Fragments, posts and partial sums held in the block are
              lost. The release link restarts with no credits. The context
              table and the dependent-send table are SRAM and keep their
              contents. A table write caught by the reset is either
              dropped or completed on the entry that its index register
              named, and no other entry changes. An AHB-Lite access to a core register during the
              reset completes with an ERROR response.
   hresetn    Clears the AHB-Lite slave. An access in its address or data
              phase is abandoned, and ``ahb_hreadyout`` is high from the
              assertion, as above. A register write whose request had already
              reached the core is completed in the core, and one that had
              not is dropped. Which of the two happens is free. The core
              acknowledges no abandoned request, and the first access to a
              core register after the reset waits until the core has
              finished it. For a write to CMD this lasts until the earlier
              command has been taken. The datapath is not affected.
   trst_n     Puts the TAP in Test-Logic-Reset with IDCODE selected and
              clears the MBIST start bit. A BIST run in progress runs to its
              end. The datapath is not affected.
   ========== ===============================================================

2. Ports
========

All ports other than the clocks, resets and TAP pins are synchronous to the
clock given in the table. The following table lists the ports of ``cfm_top``.

.. table:: Ports of cfm_top

   ====================== ===== ====== ====== ===============================================
   Port                   Dir   Width  Clock  Function
   ====================== ===== ====== ====== ===============================================
   clk                    in    1             core clock
   rst_n                  in    1             core reset, active low
   in_valid               in    1      clk    fragment beat valid
   in_ready               out   1      clk    fragment beat accepted when both are high
   in_header              in    64     clk    fragment header (Section 3.1)
   in_data                in    256    clk    fragment data
   post_valid             in    1      clk    post valid
   post_ready             out   1      clk    post accepted when both are high
   post_step              in    128    clk    posted step (Section 3.2)
   out_valid              out   1      clk    output beat valid
   out_ready              in    1      clk    output beat accepted when both are high
   out_header             out   64     clk    output header (Section 3.3)
   out_data               out   256    clk    reduced or spilled data
   rel_valid              out   1      clk    one send descriptor this cycle
   rel_desc               out   64     clk    send descriptor
   rel_credit             in    1      clk    one credit returned this cycle
   rel_active             out   1      clk    release link active (Section 4.4)
   hclk                   in    1             AHB-Lite clock
   hresetn                in    1             AHB-Lite reset, active low
   ahb_hsel               in    1      hclk   slave select
   ahb_haddr              in    12     hclk   byte address
   ahb_htrans             in    2      hclk   transfer type
   ahb_hwrite             in    1      hclk   write when high
   ahb_hsize              in    3      hclk   transfer size, 3'b010 only
   ahb_hwdata             in    32     hclk   write data
   ahb_hready             in    1      hclk   previous transfer complete
   ahb_hrdata             out   32     hclk   read data
   ahb_hreadyout          out   1      hclk   this slave's transfer complete
   ahb_hresp              out   1      hclk   ERROR when high
   tck                    in    1             test clock
   trst_n                 in    1             test reset, active low
   tms                    in    1      tck    test mode select
   tdi                    in    1      tck    test data in
   tdo                    out   1      tck    test data out, changes on the falling edge,
                                              low outside Shift-IR and Shift-DR
   scan_mode              in    1             test mode, 0 in functional use
   scan_en                in    1             scan shift enable, 0 in functional use
   scan_in                in    6      clk    scan chain inputs
   scan_out               out   6      clk    scan chain outputs
   ====================== ===== ====== ====== ===============================================

Valid/ready ports follow the usual rule: a transfer happens on a rising edge
of ``clk`` at which valid and ready are both high. A source must hold valid
and its payload until the transfer, and ready may depend on valid.
``ahb_hburst`` and ``ahb_hprot`` are not used and have no port.

``cfm_top`` has one parameter, which chip integration sets. The following
table gives it.

.. table:: Parameters of cfm_top

   ======================= ====== ========= =================================================
   Parameter               Width  Default   Use
   ======================= ====== ========= =================================================
   IDCODE_MANUFACTURER     11     11'h059   JEDEC manufacturer code, IDCODE bits 11:1
   ======================= ====== ========= =================================================

2.1 Slice ports
---------------

The slice (``cfm_slice``) is hardened once and placed four times inside
``cfm_top``, and only the top connects to its ports. Its abstract, timing
models and netlist are part of the hand-off. All its ports are synchronous
to ``clk``. The following table lists them.

.. table:: Ports of cfm_slice

   ====================== ===== ====== ====== ===============================================
   Port                   Dir   Width  Clock  Function
   ====================== ===== ====== ====== ===============================================
   clk                    in    1             core clock
   rst_n                  in    1      clk    reset, active low, sampled on ``clk``, from
                                              the slice's own core reset register in the
                                              top: falls with the top's ``rst_n`` and
                                              rises on a ``clk`` edge
   frag_valid             in    1      clk    fragment beat, taken in every cycle in which
                                              it is high
   frag_ready             out   1      clk    at least 6 of the 28 input queue entries
                                              free, so the top may send up to 6 beats
                                              after it falls
   frag_set               in    8      clk    match-table set from the top's hash
   frag_header            in    64     clk    fragment header, bits 51:0 used
   frag_data              in    256    clk    fragment data
   post_valid             in    1      clk    post offered, taken when ``post_ready`` is
                                              high
   post_ready             out   1      clk    post register free, low from the edge after a
                                              take until the post's match decision, and
                                              while a second waiting post holds the post
                                              register (Section 4.2)
   post_set               in    8      clk    match-table set of the post's key
   post_step              in    128    clk    posted step (Section 3.2)
   post_cancelled         in    1      clk    the offered post was cancelled in the top,
                                              taken with the post
   post_waiting           out   1      clk    a post waits in the slice's waiting register
   cfg_valid              in    1      clk    command valid, held until taken
   cfg_ready              out   1      clk    command register free
   cfg_set                in    8      clk    match-table set of the command's key
   cfg_key                in    48     clk    key of the command
   cfg_op                 in    1      clk    0 cancel, 1 release
   cfg_held               in    1      clk    the top marked or dropped a post of the key
                                              in its post path
   cfg_evict              out   1      clk    one cycle for each step evicted
   cfg_reject             out   1      clk    one cycle for each post rejected
   cfg_miss               out   1      clk    one cycle for each command that acted on
                                              nothing in the slice while ``cfg_held`` was
                                              low
   res_valid              out   1      clk    output beat valid
   res_ready              in    1      clk    output beat accepted when both are high
   res_header             out   64     clk    output header (Section 3.3)
   res_data               out   256    clk    reduced or spilled data
   done_valid             out   1      clk    the beat completes a step, taken with the
                                              beat
   done_base              out   10     clk    first dependent-send entry of the step
   done_count             out   4      clk    dependent sends of the step
   mbist_start            in    1      clk    a rising edge starts March C- on the slice's
                                              four macros
   mbist_done             out   1      clk    run ended, cleared by reset and by a start
   mbist_fail             out   4      clk    fail of way 0, way 1, buffer low half and
                                              buffer high half, bits 0 to 3, cleared by
                                              reset and by a start
   scan_en                in    1             scan shift enable
   scan_in                in    8      clk    scan chain inputs
   scan_out               out   8      clk    scan chain outputs, each after a lockup latch
   ====================== ===== ====== ====== ===============================================

The fragment port has no handshake. Its ready is the room for the beats
that the top has already launched when it sees the ready fall (Dangjin-CFM
Specification, Section 2.3). The ``res_*`` and ``done_*`` outputs are the
head entry of the slice's output queue, selected by its head pointer, and
the completion fields mean something only while ``res_valid`` is high.
Every other output but ``scan_out`` is a flop. A post is offered for one
cycle only, so the top offers one only while it has seen ``post_ready``
high (Dangjin-CFM Specification, Section 2.7).

3. Formats
==========

3.1 Fragment header
-------------------

A fragment is one 256-bit beat. Its match key is the low 48 bits of the
header. The source field is the identifier that the schedule assigns to the
step's contribution set, not the physical node of the sender: every operand
of a step, local or remote, and the step's post carry the same source value,
and senders must write it so.

.. table:: Fragment header (in_header)

   ======== ========== =============================================
   Bits     Field      Meaning
   ======== ========== =============================================
   7:0      comm       communicator
   23:8     seq        collective sequence number
   35:24    step       step of the collective
   47:36    source     source identifier assigned by the schedule
   50:48    offset     line of the step, 0 to 7
   51       format     0 FP32 (8 values), 1 BF16 (16 values)
   63:52    reserved   ignored
   ======== ========== =============================================

Value i of an FP32 beat is ``data[32*i+31:32*i]``, and value i of a BF16 beat
is ``data[16*i+15:16*i]``.

3.2 Posted step
---------------

.. table:: Posted step (post_step)

   ======== ============ ===================================================
   Bits     Field        Meaning
   ======== ============ ===================================================
   47:0     key          match key, as in the fragment header
   50:48    frag_count   fragments in the step minus 1 (offsets 0 to frag_count)
   52:51    operands     operands summed at each offset minus 1 (1 to 4)
   53       format       0 FP32, 1 BF16
   63:54    reserved     ignored
   95:64    tag          output tag, returned in out_header
   105:96   send_base    first dependent-send entry
   109:106  send_count   dependent sends, 0 to 15
   127:110  reserved     ignored
   ======== ============ ===================================================

3.3 Output header
-----------------

Every output beat carries a kind in ``out_header[63:60]``.

.. table:: Output kinds

   ===== ============ ========================================================
   Kind  Name         Beat
   ===== ============ ========================================================
   0     RESULT       the sum of one line of a posted step
   1     SPILL_FRAG   a fragment that was not matched, with its own data
   2     SPILL_LINE   a parked or cancelled line, with its partial sum
   ===== ============ ========================================================

.. table:: RESULT header

   ======== ========== ============================================
   Bits     Field      Meaning
   ======== ========== ============================================
   31:0     tag        the post's tag
   34:32    offset     line of the step
   35       format     the step's format
   36       last       the step's last line, after which it completes
   37       surplus    the line received more operands than posted
   59:38    zero
   63:60    kind       0
   ======== ========== ============================================

.. table:: SPILL_FRAG header

   ======== ========== ============================================
   Bits     Field      Meaning
   ======== ========== ============================================
   51:0     header     the fragment's header bits 51:0
   55:52    reason     Section 4.3
   59:56    zero
   63:60    kind       1
   ======== ========== ============================================

.. table:: SPILL_LINE header

   ======== ========== ============================================
   Bits     Field      Meaning
   ======== ========== ============================================
   47:0     key        the step's key
   50:48    offset     line of the step
   51       format     the step's format
   54:52    count      operands summed into the line, 1 to 7
   56:55    cause      0 evicted, 1 cancelled, 2 format changed by the post
   59:57    zero
   63:60    kind       2
   ======== ========== ============================================

The operand count of a line saturates at 7.

4. Operation
============

4.1 Hash and slices
-------------------

The key is hashed by CRC-10 with the polynomial x^10 + x^9 + x^5 + x^4 + x + 1
(0x233), an initial value of 0, key bit 47 entering first, and no reflection
or final inversion. Bits 9:8 of the CRC select the slice and bits 7:0 the set
of that slice's match table. Fragments, posts and commands use the same hash,
so every request for one key reaches one slice and one set.

Each fragment reads its communicator's entry in the context table on its way
to the slice. Bit 0 of the entry enables the communicator, and bits 63:1 are
kept for firmware. A fragment of a disabled communicator is spilled with
reason NO_CONTEXT. Posts and commands do not read the context table.

4.2 Steps, lines and slots
--------------------------

Each slice has a two-way match table of 256 sets and 32 step slots. Slot s
owns fragment buffer lines 8s to 8s+7, one for each offset. A table entry
holds a key, a slot and the entry's state: posted, parked or cancelled.

A fragment that hits a posted or parked step is combined into its line. The
first operand of a line is written to the buffer, and each later one is added
to the line's partial sum. Operands of one line are summed in the order in
which they reach the slice. When a line of a posted step receives its last
operand, the sum leaves as a RESULT and is not written back. A fragment that
misses takes a free way of its set and a free slot as a parked step. A new
entry takes the lowest free way, and a new step the lowest free slot.

A post that hits a parked step turns it into a posted step. Lines that
already hold at least the posted operand count leave as RESULT beats, in
offset order, with ``surplus`` set where the count is above it.
Lines of offsets above frag_count leave as SPILL_LINE beats with cause 0. If
the post's format differs from the parked step's, every parked line leaves as
a SPILL_LINE beat with cause 2 and the post starts the step afresh. A post
that misses takes a free way and a free slot.

A post that finds no free way evicts a parked step of its set (way 0 first),
and one that finds no free slot evicts the parked step in the lowest-numbered
slot. An evicted step's lines leave as SPILL_LINE beats with cause 0, in offset
order, and its entry is freed. A post that evicts a parked step of its own
set for a slot keeps the way that was free at its lookup.

A post waits while its set's two ways both hold posted or cancelled
entries, or while all 32 slots hold posted steps or steps whose cancel
waits for their completion. The slice moves a waiting post from its post
register to a waiting register of one entry and goes on taking posts. The
waiting post is decided again after every retire and every command, ahead
of any later post. While the waiting register is full, a second post that
must wait stays in the post register, and the slice takes no further post
until one of them is decided. The top then passes no post to any slice, and
``post_ready`` falls once the top holds 4 posts (Section 4.4). STATUS bit 2
is set while any slice holds a waiting post. Firmware ends a wait by
completing a step of the waiting post's set, or by cancelling one and then
releasing it, because a cancelled entry keeps its way until the release.
Fragments keep flowing while a post waits, and posted steps complete as
their fragments arrive. A fragment of a waiting post's key spills with
reason NO_WAY or NO_SLOT, because the key has no entry yet. Commands from
the CMD register (Section 5) reach the slice on a path of their own, and
the slice takes a command ahead of a post, so firmware can always free a way
or a slot while a post waits.

A step completes when all of its frag_count + 1 lines have left as RESULT
beats. The last line's header has ``last`` set. The step's completion record
reaches the release engine only when the line has been accepted on the data
output, so no send overtakes its data.

A second post of a posted key, or a post of a cancelled key, is rejected and
counted in REJECT_COUNT. A post that a cancel marked while the block held it
(Section 4.3) is decided as a cancelled post. It cancels a parked step of
its key exactly as a cancel command does. If it misses, it takes a free way
as a cancelled entry without a slot, evicts a parked step of its set for
the way (way 0 first) when neither way is free, or waits as a post does. If
it meets a posted entry of its key it is rejected. If it meets a cancelled
entry it is dropped without a count or a beat, because the cancel that
marked it may also have cancelled that entry.

The slot and the entry of a completed step are freed a few cycles after its
last line is accepted by the top, when a retire operation passes the
decision stage. A fragment of the key that arrives in that window is spilled
with reason SURPLUS or OFFSET rather than parked. A fragment of the key that
the ingress port takes on or after the edge that accepts the step's last
RESULT beat on the data output is matched as a new step. With no other beat
in the block and ``out_ready`` high, this holds from 6 edges before that
edge. An operand that arrives
after the window misses like any fragment and parks as an early operand of
the key's next step, whose sum then includes it. Only an operand within the
window is reported as surplus, so senders must send exactly the posted
operands of each line. A cancel of a step whose
last line has already left the decision stage marks the entry cancelled, and
the step still completes with its completion record. Its slot is freed by
the step's retire. Beats of a post
conversion leave in offset order, so lines above frag_count follow the
step's last RESULT. A post that evicts a parked step for its way takes over
that step's slot. A single-operand line leaves with its operand unchanged,
without flushing or NaN canonicalization, and so does a SPILL_LINE of count
1. The partial sum of a line goes on adding after its count saturates at 7.
A SPILL_LINE with cause 2 carries the parked step's format. Where several
spill reasons apply to one fragment, which one is given is free.

4.3 Spills
----------

Fragments never wait for table or buffer space. A fragment that cannot be
combined leaves on the data output as a SPILL_FRAG beat with its header, its
data and one of the following reasons.

.. table:: Spill reasons

   ====== ============= =======================================================
   Reason Name          Cause
   ====== ============= =======================================================
   1      NO_WAY        missed, and both ways of the set are in use
   2      NO_SLOT       missed, and all 32 slots are in use
   3      CANCELLED     hit a cancelled entry
   4      OFFSET        hit a posted step at an offset above its frag_count
   5      SURPLUS       hit a line of a posted step that has already left
   6      FORMAT        hit a step of the other format
   7      NO_CONTEXT    its communicator is disabled
   ====== ============= =======================================================

Firmware forms the sum of a spilled key in software. It retires the key's
post with a cancel command. A cancel that hits a parked step, or a posted
step whose last line has not yet reached its match decision, spills every
line of the step that holds operands as a SPILL_LINE beat with cause 1, in
offset order, and leaves the entry cancelled. It frees the slot in its own
decision, so a fragment or post decided after the cancel can take the slot,
and the beats of that fragment or post leave after the cancel's SPILL_LINE
beats. Later fragments of the key spill with reason CANCELLED until
firmware frees the entry with a release command. Where a fragment finds
neither a way nor a slot, the reason is NO_WAY.

A cancel or release acts on every match of its key at once: on the key's
entry in the match table, and on every post of the key that the block has
taken at the post port and holds undecided, in the top's post path or in
the slice's post register or waiting register. A cancel marks such a held
post cancelled, and a release drops a cancelled held post, so that it never
enters the table. A cancel or release that acts on nothing is counted in
CMD_MISS_COUNT and has no other effect.

Firmware must cancel a key only after the key's post has been accepted, and
release it only after every operand of the key has left the block. A post
counts as accepted once the port has taken it, before the address phase of
the write to CMD. A key released early can park a late fragment as a step
that nothing completes.

4.4 Send release
----------------

The release engine takes completion records in the order in which their last
lines were accepted on the data output. For each record it reads
``send_count`` descriptors from the dependent-send table, at entries
``send_base`` to ``send_base + send_count - 1`` modulo 1024, and issues them
in that order on ``rel_desc``, at most one each cycle and only while it holds
a credit. Each descriptor uses one credit. The descriptors of one step leave
together, before those of the next. The engine holds up to 9 completion
records, 8 in its queue and the one whose descriptors it is issuing. While
6 wait in its queue the output merge grants no beat, so a scheduler that
withholds credits stops the data output, spills included, until credits
return.

Posts pass the top in one queue in arrival order, and the top offers a post
only while every slice's post register is free. A waiting post moves to its
slice's waiting register and holds back no later post. Only a second post
that must wait in a slice whose waiting register is full holds back the
posts behind it, for every slice (Section 4.2). A post that a release drops
in the top frees its place at once.

``rel_credit`` high for one cycle returns one credit. The block holds at most
16 credits, and the scheduler must not return more. ``rel_active`` is low
during a core reset. It rises on the fourth rising edge of ``clk`` after
``rst_n`` rises and stays high until the next core reset. While it is low the scheduler must count every credit it
had granted as cancelled, and must return none. When ``rel_active`` rises,
the block holds no credit, and the scheduler grants one for each of its free
entries.

4.5 Throughput and latency
--------------------------

The ingress port accepts one beat in every cycle unless a slice's input queue
is nearly full (any slice, because the beat's slice is known only after the
hash), the top's spill path is full, an AHB-Lite access to the context table
takes the cycle, or BIST has run since the last core reset. The header
of an uncontended fragment reaches its match decision on the fifth rising edge
after the one that accepted it. A fragment that completes a line of a posted
step with one operand, with no other beat in the block and ``out_ready``
high, raises ``out_valid`` on the 12th rising edge after the one that
accepted it, and a fragment of a disabled communicator, under the same
conditions, on the 6th. The post port takes a post while the top's post path, which holds 4,
has room. The path passes at most one post to the slices every 6 cycles,
because the top offers the next post only once it has seen every slice ready
again, so post n + 4 is taken at least 6 cycles after post n. In an idle
slice a post reaches its match decision on the 6th rising edge after the one
that took it at the port, and a cancel or release on the 10th to 12th
rising edge of ``clk`` after the ``hclk`` edge that ends the address phase
of its CMD write. STATUS bit 1 reads 0 for a read whose address phase ends
on the second rising edge of ``hclk`` after the slice takes the command, or
later.

4.6 Arithmetic
--------------

Sums are IEEE 754 binary32 additions for FP32 and bfloat16 additions for BF16,
rounded to nearest even. Subnormal inputs are taken as zero of the same sign,
and a subnormal result is flushed to zero of the same sign. Any NaN input, or
the sum of infinities of opposite sign, gives the canonical quiet NaN
(0x7FC00000, or 0x7FC0 for BF16). An overflow gives an infinity of the
result's sign. The sum of +0 and -0 is +0.

4.7 Ordering
------------

The following table gives the outcome wherever requests meet on one key,
address or resource.

.. table:: Meeting requests

   ====================================== =======================================================
   Requests                               Outcome
   ====================================== =======================================================
   post and fragment of one key           Each slice takes a post before a fragment in one
                                          cycle. Either order gives the same sums. A fragment
                                          decided first parks, and its line leaves in the
                                          post's conversion, in offset order. Otherwise it
                                          leaves on its own. The order of the step's RESULT
                                          beats, and so the line that carries ``last``, can
                                          differ.
   operands of one line, back to back     Summed in arrival order, the later one with the
                                          earlier one's sum.
   output beats of different slices       The order is free. Beats of one slice leave in the
                                          order in which the slice completes them.
   AHB-Lite and datapath, context entry   The access takes an idle ingress cycle, or else holds
                                          ``in_ready`` low for exactly one cycle. Beats accepted
                                          before that cycle use the old entry, and later beats
                                          the new one. Where the access falls among the beats
                                          is free, so firmware changes an entry only while its
                                          communicator carries no traffic.
   AHB-Lite and release, send entry       A read of the dependent-send table takes one cycle
                                          from the release engine, and a write two, because the
                                          write merges one descriptor into its 128-bit row. Which record reads the new
                                          entry is free, so firmware changes an entry only while
                                          no posted step lists it.
   cancel or release and traffic          The command passes through the slice's pipeline like a
                                          post. The slice issues it only once its earlier
                                          operations have left the pipeline and the slot
                                          sequencer. Fragments ahead of it are matched as
                                          before, and fragments behind it see its result.
   post and cancel or release of one key  The command acts on the post wherever the block
                                          holds it, and on the key's entry in the match table
                                          (Section 4.3). Fragments of the key that reach the
                                          slice before a cancelled post may park, and then
                                          leave as SPILL_LINE beats with cause 1 when the
                                          cancelled post enters.
   BIST and traffic                       BIST closes the ingress and post ports at once. Beats
                                          in the block may or may not leave, and the tables are
                                          overwritten. The ports stay closed until the next core
                                          reset.
   each reset and traffic                 Section 1.1.
   ====================================== =======================================================

5. Registers
============

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` and accepts 32-bit transfers
only. Any other size completes with ERROR. Reads of an unused address return
zero, and writes to an unused address or a read-only register are ignored
and complete OKAY. Registers marked core are in the ``clk``
domain and are reached through a request and acknowledge handshake, which
adds wait states. An access to a core register while the core is in reset
completes with ERROR.

.. table:: Register map

   ======= ================ ====== ===== =====================================================
   Offset  Name             Access Where Contents
   ======= ================ ====== ===== =====================================================
   0x000   ID               RO     hclk  0xCF40_0100
   0x004   STATUS           RO     hclk  [0] core in reset, [1] command pending, [2] post
                                         waiting in a slice
   0x010   SPILL_COUNT      RO     core  SPILL_FRAG beats sent
   0x014   EVICT_COUNT      RO     core  steps evicted
   0x018   REJECT_COUNT     RO     core  posts rejected
   0x01C   CMD_MISS_COUNT   RO     core  commands that acted on nothing
   0x020   DONE_COUNT       RO     core  steps completed
   0x024   CREDITS          RO     core  [4:0] credits held
   0x040   CMD_KEY_LO       RW     core  key bits 31:0 of the next command
   0x044   CMD_KEY_HI       RW     core  [15:0] key bits 47:32
   0x048   CMD              WO     core  [0] 0 cancel, 1 release; a write issues the command
   0x080   CTX_INDEX        RW     core  [7:0] context entry
   0x084   CTX_DATA_LO      RW     core  entry bits 31:0
   0x088   CTX_DATA_HI      RW     core  entry bits 63:32
   0x08C   CTX_CMD          WO     core  [0] 1 writes DATA to the entry, 0 reads it into DATA
   0x0C0   SEND_INDEX       RW     core  [9:0] dependent-send entry
   0x0C4   SEND_DATA_LO     RW     core  descriptor bits 31:0
   0x0C8   SEND_DATA_HI     RW     core  descriptor bits 63:32
   0x0CC   SEND_CMD         WO     core  [0] 1 writes DATA to the entry, 0 reads it into DATA
   ======= ================ ====== ===== =====================================================

Counters are 32 bits, wrap, and are cleared by the core reset. SPILL_COUNT
counts SPILL_FRAG beats as they are accepted on the data output, and
DONE_COUNT counts RESULT beats with ``last`` set as they are accepted.
CREDITS counts a credit as used when the descriptor's table read is issued,
two cycles before ``rel_valid``. The read/write core registers are cleared
by the core reset, and reads of CMD, CTX_CMD and SEND_CMD return zero.
Every transfer has at least one wait state, except one issued in the first
cycles after ``hresetn`` (Section 1.1). At the rated clocks an access to a
core register that waits for no command or table completes 6 or 7 ``hclk``
cycles after its address phase. ``ahb_haddr[1:0]`` is ignored. Bits above a
register's field (CMD_KEY_HI[31:16], CTX_INDEX[31:8], SEND_INDEX[31:10], and
the unused bits of the WO and RO registers) read 0, and writes to them are
ignored.

The AHB-Lite side learns of a core reset up to 3 ``hclk`` cycles after it is
asserted and up to 4 after it is released. An access to a core register in that window can
complete with ERROR although the core has finished it, and an access caught
by the reset completes with ERROR whether or not its effect took place. A write to CMD
completes once the command is held in the core, and waits while an earlier
command is still held. The first access to a core register after
``hresetn`` also waits while the core finishes a request that the reset
abandoned (Section 1.1). A command acts on the key that CMD_KEY_LO and
CMD_KEY_HI hold at its CMD write, and they can be written again while the
command is held. A table access completes once the entry has been read
or written. The context and dependent-send tables are not cleared by any
reset, so firmware writes every context entry after power-up and after BIST.

6. Test access
==============

6.1 Scan
--------

The six scan chains run from ``scan_in`` to ``scan_out`` while ``scan_mode``
and ``scan_en`` are high. The test protocol, with the state of every pin in
shift and capture, is given in the Dangjin-CFM Integration Notes, Section
4.1, and the order of each chain in the chain definition file of each build
(Section 4.2 there).

6.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and gives
BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS, with no boundary-scan register.
Their codes, register lengths and fields are given in the Dangjin-CFM TAP
Instructions, Sections 1 and 2. Test-Logic-Reset selects IDCODE, whose
manufacturer field is the parameter ``IDCODE_MANUFACTURER`` (Section 2).
``tdo`` has no output enable and is low outside Shift-IR and Shift-DR.

6.3 Memory BIST
---------------

A rising edge of the MBIST_CTRL start bit, seen in the ``clk`` domain, starts
March C- at speed on all 19 macros: ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1);
⇓(r1,w0); ⇕(r0), where 0 and 1 fill every bit of a word. All macros run
together, in 2,560 operations and a few cycles of latency. From the start,
``in_ready`` and ``post_ready`` stay low until the next core reset, which
firmware applies after reading the status. MBIST_STATUS is captured from the
core domain at Capture-DR: done is set at the end of the run and fail when any
read differed. Status holds until the next start or core reset. A start
bit that is still high when a core reset ends starts nothing, so a new run
needs the bit written to 0 and then to 1. A rising edge of the start bit while a run is in progress restarts March C-
from its first element and clears done. Test-Logic-Reset, reached by ``trst_n``
or by TMS, clears the start bit. AHB-Lite accesses to the tables
during BIST are performed but their data are undefined, and descriptors
issued during BIST are undefined as well. Bits 20:2 of MBIST_STATUS name the
failing macros as the Dangjin-CFM TAP Instructions, Section 2.3, give them.

Done is set and the fail flags are loaded on one ``clk`` edge at the end of
a run, the edge after every controller and collar has finished. A core
reset or a new start clears done at once. The fail flags have no reset and
are loaded on no other edge, so they hold through a core reset until the
next run ends. MBIST_STATUS reads zero whenever done, as synchronized to
TCK, is clear, and that copy lags a core reset by up to two rising edges of
TCK. The fail bits therefore never change while a capture can read done
high, and a Capture-DR during or just after a core reset reads either the
finished run's whole status, done with its own fail bits, or zero. Once the
synchronized done has fallen, every capture reads zero until the next run
ends.

The testbench checks this in its BIST run. After each of four passing
runs, a core reset falls between 0.1 and 2.4 TCK periods ahead of the
Capture-DR of a status read. Every capture must read done alone or zero,
each of the two must occur at least once, and the read after the reset
must be zero. No port can make a macro fail, so every fail bit in that run
is 0, and the run does not show nonzero fail bits kept through the reset.
