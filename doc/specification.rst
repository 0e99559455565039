.. ======================================================================
.. specification.rst
.. Block specification, floorplan and clocking
.. ======================================================================

==============================
Dangjin-CFM Specification
==============================

Dangjin-CFM is the collective fragment matcher of the collective offload
engine. It matches fragments against the steps that host firmware posts, sums
the operands of every step and releases the step's dependent sends once its
reduced data has left. It is built in ASAP7 at 850 MHz. What is seen at the
ports and registers is given in the Dangjin-CFM Interface.

1. Design
=========

The block has two levels. Each slice is hardened once and placed four times
from one abstract.

.. table:: Levels

   ====== ============= ========================= ========== ==========================================
   Level  Module        Instances                 Cells      Macros
   ====== ============= ========================= ========== ==========================================
   Top    ``cfm_top``   1                         35,500     context table (1 x ``fakeram_256x64``),
                                                  of its own dependent-send table (2 x ``fakeram_256x128``)
   Slice  ``cfm_slice`` 4 (``u_slice_0`` to       55,200     match table (2 x ``fakeram_256x64``, one per
                        ``u_slice_3``)                       way), fragment buffer (2 x ``fakeram_256x128``,
                                                             one per 128-bit half line)
   ====== ============= ========================= ========== ==========================================

The cells are planned at placement (Section 1.1). The placed design holds
about 256,300 cells and 19 macros. The number of FP32 adder lanes in a slice
is the package constant ``LANES``, 4 at first and 2 to 6 allowed. Each lane
adds one FP32 pair or two BF16 pairs in a cycle. ``LANES`` is set after the
first placement to bring the placed slice nearest the requirements' estimate
of 26,000 cells, among the values that keep the throughput of Section 2.3.

1.1 Planned size
----------------

The requirements estimated 26,000 cells for a slice and 15,000 for the top's
own logic. The slice's estimate left out most of the input queue, which the
burst model of Section 2.3 sizes, and of the adder lanes, and the top's came
before its return stages, output register and spill register. The plan is
derived instead from the flops of each unit, the cells that synthesis gives
each unit in this flow, and the allowances of the later stages as the flow's
runs measured them. It corrects the plan and leaves the design as built.

Flops are counted by the unit prefix of the register instance names in the
flat netlist of the flow's synthesis, at commit 5c08e35 for the slice and at
commit 629b212 for the top, which has the output register, the spill
register and the post path's registered readies and offer. A yosys synthesis
of each level from the RTL (``read_slang``, ``synth -flatten``) gives the same
counts within two flops. The cells of each unit come from a trial synthesis
with the flow's settings and the hierarchy kept, so that each unit is mapped
on its own. At the top the trial keeps the modules that the flow's
hierarchical mode keeps, those above 1,000 two-input NAND equivalents, and
the spill register. The AHB-Lite slave, the TAP, the command register, the
MBIST controller and the reset synchronizers are mapped together with the
top's own logic. The flat synthesis optimizes across units and gives 4.3%
fewer cells in the slice and 5.9% fewer in the top, and the plan takes the
flat figure. The following table gives the slice's units.

.. table:: Slice units

   ================================= ======= ======= ========
   Unit                              Flops   Cells   Per flop
   ================================= ======= ======= ========
   Input queue (``u_queue``)         9,260   17,015  1.8
   Adder lanes, 4                    661     15,152  22.9
   Match pipeline (``u_match``)      1,349   8,282   6.1
   Step slots (``u_slots``)          2,990   7,081   2.4
   Buffer control (``u_buffer``)     977     4,751   4.9
   Output (``u_output``)             1,351   3,854   2.9
   MBIST and SRAM collars            25      1,013
   Sum of the units                  16,613  57,148  3.4
   Flat synthesis                    16,613  54,676  3.3
   ================================= ======= ======= ========

The queue holds 28 entries of 316 bits (Section 2.3), 8,848 flops, and 412
more in its E3 register, pointers and counts. Each stored bit enters one
AND-OR read tree, the data port's for the 256 data bits and the issue port's
for the other 60, at 0.87 cells per stored bit. With its 28 clock gates the
queue comes to 17,015 cells. Each adder lane holds an FP32 adder and two BF16
adders over two stages, about 3,800 cells and 165 flops. The match pipeline,
step slots, buffer control and output hold 6,667 flops and 23,968 cells
together, 3.6 cells per flop. The match pipeline is the densest, because its 512 table valid bits are read and
written by set and it compares two 48-bit keys, and the step slots are the
sparsest, being mostly state held per slot. The four SRAM collars put a
multiplexer ahead of 424 macro input bits and a reduction tree behind 384
read bits, and with the MBIST controller they come to about 1,000 cells. The
following table gives the top's own units.

.. table:: Top units

   ========================================= ======= ======= ========
   Unit                                      Flops   Cells   Per flop
   ========================================= ======= ======= ========
   Ingress, E0 to E2 (``u_ingress``)         1,269   2,893   2.3
   Spill queue (``u_ingress.u_spill``)       1,549   4,314   2.8
   Spill register (``u_spill_stage``)        618     1,638   2.7
   Post path (``u_post``)                    565     1,611   2.9
   Return stages, 4 (``u_return_0`` to 3)    2,684   7,084   2.6
   Output merge (``u_merge``)                1,007   3,949   3.9
   Output register (``u_out``)               683     2,877   4.2
   Release engine (``u_release``)            217     2,420   11.2
   Registers (``u_regs``)                    433     2,757   6.4
   AHB-Lite, TAP, commands, MBIST, resets    256     1,346   5.3
   Sum of the units                          9,281   30,889  3.3
   Flat synthesis                            9,281   29,060  3.1
   ========================================= ======= ======= ========

The return stages, the spill register and the output register are skid
buffers of 2.6, 2.7 and 4.2 cells per flop, and the release engine is dense
because it holds the dependent-send table's two collars on few flops. The
following table gives the plan by stage, with the requirements' estimate
beside it.

.. table:: Planned cells by stage

   ========================================= ========= =========
   Stage                                     Slice     Top, own
   ========================================= ========= =========
   Requirements' estimate                    26,000    15,000
   Flat synthesis                            54,700    29,100
   Placement buffers and tie cells           +500      +6,400
   At placement                              55,200    35,500
   Clock tree                                +3,550    +2,550
   Repairs after the tree                    +550      +350
   After the tree, without delay cells       59,300    38,400
   ========================================= ========= =========

Placement of the slice buffers 843 signal ports, clones 137 clock gates to
their registers and repairs slew, while timing-driven global placement
removes about 1,800 of the synthesis buffers. The slice's placement at commit
5c08e35 gained 125 cells on its synthesis (54,676 to 54,801), and the plan
allows 1%.

Placement of the top buffers the long nets of the south band and the east
column. In the clean-checkout pass it added 6,213 cells to the 18,636
synthesized (248 tie cells and buffers on about 2,900 nets). The return
stages, the output register, the spill register and the post path's
registered readies change where these nets are registered but not their
number. A net that the spill register cuts in two keeps about the same
buffers, because repair spaces them along the wire (six across the die in
Section 3 of the top placement record). The flow also holds each stage in a
strip of the band, with the logic that feeds only the stage. No recorded run
has placed the top with its strips, so the buffers that the strips add cannot
be derived, and the plan keeps the clean-checkout pass's allowance for the
long nets. It adds two parts that grow with the design. The scan enable's
fanout tree, one buffer for 24 loads, grows from 232 to 404 buffers with the
3,941 scan flops added since the clean-checkout pass. The clock gates are
also cloned over their registers, which the clean-checkout pass did not do.
In the strips the stages' gates take at most 28 clones at the 60 um reach,
three for each gate of a return stage, whose strip is 190 um wide, and one
for each gate of the spill register and the output register. The allowance is
therefore 6,213 + 172 + 28 = 6,413 cells. The clones of the other gates
depend on where placement leaves their registers and are not counted.

The slice's clock tree at commit 5c08e35 has 2,140 buffers and 1,418 dummy
loads for 16,842 sinks (flops, latches, 217 clock gates after cloning, and
the macros), 0.21 cells per sink. The top's tree in the clean-checkout pass
had 1,464 cells for 5,382 sinks, 0.27 per sink. The plan applies that to the
top's sinks at commit 629b212, 9,326 (9,281 flops, 38 clock gates before
cloning, its 3 macros and the 4 slice clock pins), which gives 2,537 cells.
No recorded run has built the top's tree on clock gates cloned at placement,
so the rate of the clean-checkout pass is kept. Repairs after the tree other
than for hold added 22 cells to the slice at commit 5c08e35 up to the global
route and 212 to the top in the clean-checkout pass. No later top run gives
them apart, so the plan keeps 1% of the placed count.

Hold delay cells (``HB`` masters) are counted apart and are not judged
against the plan, because their number follows the flow's hold margin and
corner rather than the function. The slice at commit 5c08e35 has 1,810 of
them after its tree and 1,960 after the global route. The clean-checkout pass
routed 8,928 in the slice and 5,656 in the top.

At placement the design therefore holds 4 x 55,200 + 35,500 = 256,300 cells,
against the requirements' 119,000, and 90,700 unique cells against 41,000.
The project's targets script judges each level's count at placement and its
count after the tree without delay cells against this plan, with a margin of
5%.

2. Data flow
============

The top registers a fragment at ingress and hashes its 48-bit key. The hash
selects the slice and the set of its match table, and the context table is
read for the fragment's communicator on the way. Posts and cancel or release
commands take the same hash, so every request for one key meets in one slice
and one set. The slice reads both ways of the set in one cycle and decides
hit or miss in the next. A hit is combined into the step's buffer line, and a
miss parks the fragment in a free slot. When a line of a posted step receives
its last operand, the sum goes from the adder lanes with the step's tag,
through the return stage under the slice's column, to the output merge. The
step's completion record follows its last line, and the release engine then
issues the step's descriptors from the dependent-send table while it holds
credits.

2.1 Match pipeline
------------------

The header reaches its match decision 5 cycles after ingress with no
contention. The following table gives the register at each edge.

.. table:: Header-to-decision pipeline

   ===== ============ ================================ ==============================================
   Edge  Register     Place                            Work in the cycle before the edge
   ===== ============ ================================ ==============================================
   E0    ingress      top, west column                 header and data captured on the transfer
   E1    hash         top, south band                  CRC-10 of the key, context table address
   E2    spine        top, south band under the slice  slice select, context check on the read data
   E3    slice input  slice, by its south pins         top-to-slice wire, up to 150 um on M7
   E4    match read   both match-table macros          set address through the BIST collar's mux
   E5    decision     slice, between the way macros    way compare and hit select on the read data
   ===== ============ ================================ ==============================================

The BIST collar adds only an input multiplexer ahead of each macro. The read
data feed the way compare directly, and the BIST comparator is a second load
on them. A lookup and a table write to one set within three cycles are
resolved by a bypass on the decision stage. In one cycle a slice issues a
retire first, then a command, then its waiting post once a retire or a
command has been decided, then the post in its post register, then a
fragment. A command is issued only when no lookup is in flight and the slot
sequencer has finished every earlier slot operation. Its decision
therefore needs no bypass, and it reads the slot's final completion flag,
which tells a posted step that has sent its last line from one that has
not. A cancel of a parked or unfinished step frees the slot in that
decision, and one of a finished step leaves the slot to its retire. The
command's key is compared with the post register's and the waiting
register's keys at the lookup stage, and the decision reads the registered
result, so the way compare and hit select keep their cycle.

2.2 Port budget per beat
------------------------

Each buffer half is a single-port macro holding four FP32 values of a line.
The following table gives the macro accesses and lane cycles of one beat at
``LANES`` = 4.

.. table:: Slice port budget per beat

   ============================ =============== ============================ ===============
   Beat                         Table           Buffer, each half            Adder lanes
   ============================ =============== ============================ ===============
   first operand of a line      1 read          1 write                      none
   middle operand               1 read          1 read, 1 write              2 cycles
   last operand, step posted    1 read          1 read                       2 cycles
   post                         1 read, 1 write 1 read per completed line    none
   ============================ =============== ============================ ===============

A combining beat takes ceil(8 / ``LANES``) cycles, so a slice takes a first
operand every cycle and a combining beat every two cycles. Operands of one
line that arrive back to back are forwarded from the adder output into the
next add, and the FP32 add loop closes within two cycles. Table entry valid
bits are flops, so a slot retires without a table write.

2.3 Slice input queue
---------------------

All beats of a step go to one slice, so the input queue is sized for bursts
of steps on one slice. The model takes steps of 8 fragments with 2 operands
each (16 beats) arriving back to back at one beat per cycle, on keys spread
evenly over the four slices. The next step then goes to the same slice with
probability 1/4.

A slice needs 8 x 1 + 8 x 2 = 24 cycles for a step that arrives in 16, and
the step's post takes one cycle more. Each step therefore leaves e = 9
cycles of work beyond its arrival, which the slice clears while the next step
goes elsewhere. A run of k steps on one slice leaves e k cycles of backlog,
and each step longer is 4 times less likely. A queue that absorbs C cycles of
backlog stalls the ingress for e 4^(-C/e) cycles per step on average, counted
over runs of every length.

The queue holds T beats while ``frag_ready`` is high. At the peak it holds a
step's 8 first operands besides combining beats, so T beats hold
C = 8 + 2 (T - 8) = 2T - 8 cycles. Six more entries take the beats that the
top delivers after it sees ``frag_ready`` low. The following table gives the
derivation for the goal of 990 beats per kcycle.

.. table:: Queue depth at LANES = 4

   ========================================= =================================
   Quantity                                  Value
   ========================================= =================================
   Stall allowed per step                    16 (1000 / 990 - 1) = 0.16 cycles
   Backlog for 9 x 4^(-C/9) <= 0.16          C >= 26.1 cycles
   Beats while ``frag_ready`` is high        T = 18 (C = 28 cycles)
   Entries after ``frag_ready`` falls        6
   Queue depth by this estimate              24 entries
   Queue depth as built                      28 entries
   ========================================= =================================

The estimate leaves out backlog carried from one run into the next, the
latency of the registered ready and the order of the operands. A cycle model
of four slices with the top's ready registers gave 980.6 beats per kcycle at
24 entries when a step's first operands all arrive before its second ones,
990.6 to 991.9 at 26 and 992.4 to 993.4 at 28. The queue is therefore built
with 28 entries, ``frag_ready`` high while at least 6 are free. Each entry
holds the 256-bit data, the 64-bit header and the 8-bit set (316 bits after
the unused header bits are dropped), and the queue comes to about 15,600
cells with its two read ports. The workload run measures the rate
(``ingress_beats_per_kcycle``). ``LANES`` of 5 or 6 needs the same depth,
because a combining beat still takes two cycles, and 2 or 3 miss the goal at
this depth.

2.4 Return path
---------------

Every slice output that leaves its own column, except the post and
command readies (Section 2.7), is registered once in a return stage
(``cfm_top_return``, instances ``u_return_0`` to ``u_return_3``), which is
placed in the south band under its slice's column. The stage is there for two reasons. The channel between the slice
rows is 12 um, the requirements' limit, so the north slices' buses cannot
run along it. They drop over the south slices on M7 to the band, which
carries them east to the output merge and west to the ingress, and a wire
from a north slice's pins to the east column is then too long for the
logic that shares its cycle. The clean-checkout pass at commit 4427cd2,
which had no return stage, also missed setup by 103.0 ps at SS into the
merge's queue entries, on paths from the slices' result buses and from the
spill queue's read pointer. The return stages take the slices' buses off
those paths, and the spill register of Section 2.6 takes off the spill
queue's path.

The following table gives what each return stage registers and where it
goes.

.. table:: Return stage of one slice

   ============================================ ====================================== ================== =======
   Slice outputs                                Registers                              Consumer           Added
   ============================================ ====================================== ================== =======
   ``res_*``, ``done_*``                        ``main_beat``, ``skid_beat``           output merge       1 cycle
   ``frag_ready``                               ``frag_ready_q``                       ingress ready      none
   ``cfg_evict``, ``cfg_reject``, ``cfg_miss``  ``evict_q``, ``reject_q``, ``miss_q``  event counters     none
   ``mbist_done``, ``mbist_fail``               ``bist_done_q``, ``bist_fail_q``       MBIST status       1 cycle
   ============================================ ====================================== ================== =======

The fragment ready and the counter events have their single register
stage here, so their consumers see them as before. The result buses and
the BIST status gain a cycle.

The merge reads the skid buffer's main register (``main_beat``,
``main_valid``). The skid register (``skid_beat``) takes the slice's beat
in a cycle in which the merge holds the main one, and the ready to the
slice is the flop ``ready_q``, high while the skid register is empty, so
a slice that is granted every cycle sends a beat every cycle. Header bits
63:62 and 59:57 are zero in every beat of a slice and are not carried. The
clock gates of both registers take flops alone, because ``res_valid``
arrives late from the slice.

The fragment path keeps its rule, by which a slice raises ``frag_ready``
only while 6 entries of its input queue are free, enough for every beat
that the top sends before it sees the ready fall. The BIST done
and fail flags pass through one register stage together, so they stay on
the same edge.

The following table gives the registers that a result beat passes from the
slice to the data output, with the edge after the one at which it leaves the
slice's output queue.

.. table:: Result beat from slice to port

   ===== ===================== ============================== =============================================
   Edge  Register              Place                          Work in the cycle before the edge
   ===== ===================== ============================== =============================================
   R1    return stage          south band under the slice     slice-to-band wire
   R2    merge grant           east column                    round robin over the four stages and spills
   R3    merge queue entry     east column                    band-to-column wire, granted beat select
   R4    output register       east edge, by the out pins     queue entry select at the read pointer
   ===== ===================== ============================== =============================================

The data output shows the beat after R4. A fragment that completes a line
of a posted step with one operand, with no other beat in the block and
``out_ready`` high, raises ``out_valid`` 12 edges after its ingress
transfer.

2.5 Output register
-------------------

The data output is driven straight from the output register
(``cfm_top_out``, instance ``u_out``), which is placed at the east edge by
the out pins. The output budget is 640 ps of the 1,176 ps period, which
leaves 1,176 - 640 - 35.3 = 500.7 ps from the launching edge to the pins.
The clean-checkout pass at commit 4427cd2, which drove ``out_data`` from
the merge's queue, missed that budget by 42.1 ps on the path from the
merge's read pointer through the queue's entry select.

The output register is a skid buffer of two entries like the return stage.
``out_valid``, ``out_header`` and ``out_data`` come from its main register
(``main_beat``, ``main_valid``). The skid register (``skid_beat``) takes a
beat from the merge in a cycle in which the port holds the main one, and
the merge sees the flop ``ready_q``, high while the skid register is empty,
as its ready. ``out_ready`` arrives late, so it reaches no clock gate. It
selects between loading and holding the main register and sets the state
flops and the record and event flops, and the port takes one beat in every
cycle in which it is high.

The completion record and the counter events follow the transfer at the
port, so a step's record reaches the release engine one cycle after its
last line is accepted on the data output. The output register carries each
beat's completion fields, and tells the merge how many completion beats it
holds, the record flop included. The merge grants a beat only while the
release engine's queue has room for every completion beat on its way.

2.6 Spill register
------------------

Fragments of a disabled communicator leave the ingress through its spill
queue of five entries, at the west end of the band, and reach the output
merge through the spill register (``cfm_top_spill``, instance
``u_spill_stage``). The register is placed in the south band under the
channel between the slice columns, about midway between the queue and
the merge. The queue's entry select and the west half of the band then
share one cycle, and the east half and the merge's beat select the next. The clean-checkout pass at commit 4427cd2 had no such register
and missed setup by 103.0 ps at SS from the queue's read pointer
(``u_ingress.u_spill.read_pointer``) through the entry select and the
whole band into ``u_merge.entry``. Even the whole band is about 500 ps of
buffered wire, the placement record's figure for a wire across the die,
so one register is enough wherever it stands in the band.

The register is a two-entry skid buffer like the return stage. The merge
reads the main register (``main_beat``, ``main_valid``), the skid register
(``skid_beat``) takes the queue's head in a cycle in which the merge holds
the main one, and the queue is popped on the flop ``ready_q``, high while
the skid register is empty. The spill path therefore still carries one
beat per cycle, and the ingress keeps its rule for the queue's room.
Header bits 63:52 hold the kind and the reason, the same in every such
spill, and are not carried. A fragment of a disabled communicator, with no
other beat in the block and ``out_ready`` high, raises ``out_valid`` 6
edges after its ingress transfer, one edge later than without the
register.

2.7 Posts and commands
----------------------

The post path (``cfm_top_post``, instance ``u_post``) and the command
register (``cfm_top_command``, instance ``u_command``) both drive the
slices and read their readies. A register for those readies in the
return stage, under the slice's column, would leave two long wires in the
next cycle, from the band to the post path or the command register and
from there back to the slices, so neither ready passes the return stage.
Each cycle on these paths holds one long wire alone. The
clean-checkout pass, whose post path gated its offer with its registered
readies, had its worst flat setup path (-176.9 ps at SS) from
``u_post.slice_ready_q`` through that gating into ``u_slice_3``.

The post path is placed in the west column by the post pins. It
registers the four slices' ``post_ready`` in ``slice_ready_q`` and drives
the slices from flops alone: the offer ``offer_q`` as ``post_valid``, and
the held post's ``out_set`` and ``out_fields`` as ``post_set`` and
``post_step``. A post is offered only while every slice's registered
``post_ready`` is high. A slice that cannot decide a post moves it to its
waiting register and raises ``post_ready`` again, so only a second waiting
post in one slice holds back the posts behind it, for every slice. The offer is a one-cycle pulse, and the post is dropped from
the path after it, so the slice must take every offer. A slice lowers
``post_ready`` only on the edge after it takes a post. A ready that
``slice_ready_q`` saw high in the last cycle therefore still holds in the
cycle of an offer launched now, unless a post was offered in this cycle
or the last one. An offer is launched only when every bit of
``slice_ready_q`` is high and neither ``offer_q`` nor ``offered_q`` (the
offer of the last cycle) is set. An assertion in the post path checks
that every offer finds its slice's ``post_ready`` high.

The following table gives the registers that a post passes from the port
to its slice, with the edge at which the port takes it as P0.

.. table:: Post from port to slice

   ===== ===================== ============================== =============================================
   Edge  Register              Place                          Work in the cycle before the edge
   ===== ===================== ============================== =============================================
   P0    post input register   west column                    post captured on the transfer
   P1    post queue            west column                    slice and set hash of the key
   P2    held post             west column                    none, the head is always queue entry 0
   P3    offer                 west column                    launch on ``slice_ready_q``
   P4    slice post register   slice, by its south pins       west-column-to-slice wire
   ===== ===================== ============================== =============================================

A post that finds the path empty and the slices free reaches its slice
on P4, one edge later than with the offer gated by the readies. A slice
holds ``post_ready`` low for at least 3 cycles after it takes a post, and
the ready then passes ``slice_ready_q`` and the offer register, so the
path offers at most one post every 6 cycles, against 5 before. The path
holds 4 posts, which the port takes at full rate. The workload's steps
bring one post for every 16 fragments, so it does not feel the rate. The
queue closes up over a post that leaves its head or that a release drops,
so a dropped post frees its place on the next edge.

The post path also takes every cancel and release. It loads its own copy
of the command's key and operation in the west column, from the same issue
as the command register, and compares it in the next cycle with the keys
of the input register, the three queue entries and the held post, all
flops. The held post is left out while it is under offer, because its
slice takes it on that edge, two edges before the command. A cancel sets a
held post's cancelled flag, which moves with the post and reaches the slice
as ``post_cancelled``, and a release drops a cancelled post before it is
offered. The result is registered before it returns to the command
register, so each cycle holds one long wire.

The command register keeps the usual handshake. ``cfg_valid`` is the
register ``valid_q`` itself, held until the target slice's own
``cfg_ready`` flop is seen high, and ``cfg_set``, ``cfg_key`` and
``cfg_op`` are flops, so the wire to the slice and the wire back each
have a cycle. The command register loads ``cfg_valid`` and ``cfg_held``
(the post path acted on the command) on the second edge after the issue,
once the post path's result has returned, and the slice takes the command
on the third edge at the earliest, while its ``cfg_ready`` is high. Every
command reaches its slice, which raises ``cfg_miss`` only when it acted on
nothing and ``cfg_held`` is low. The register belongs
in the south band under the channel between the slice columns, nearest
to the four slices.

3. Clocks, resets and modes
===========================

The three clocks are asynchronous to each other. Every crossing is a wrapped
two-flop synchronizer or a request and acknowledge handshake with held data.
The core side of the register handshake gives no acknowledge for a request
that fell while it was executing, because only a bus reset drops a request
early, and the slave would take that acknowledge as the answer to its next
request. A bus reset keeps the request low for at least 7 ``hclk`` cycles,
so the core always sees it fall.
The setup uncertainty of each clock is 3% of its period and the hold
uncertainty 8 ps, so ``clk`` has 0.03 x 1,176 = 35.3 ps. The following table
gives the clocks and their uncertainties.

.. table:: Clocks

   ======== ================== =========== ================ =================================
   Clock    Functional period  Shift       Setup, hold      Logic
   ======== ================== =========== ================ =================================
   ``clk``  1.176 ns (850 MHz) 10 ns       35.3 ps, 8 ps    datapath, slices, tables, MBIST
   ``hclk`` 2.0 ns             10 ns       60 ps, 8 ps      AHB-Lite slave, register front
   ``tck``  20 ns              20 ns       600 ps, 8 ps     TAP controller and its registers
   ======== ================== =========== ================ =================================

In shift and capture, ``clk`` and ``hclk`` are one tester clock, in
phase. Shift runs it at 10 ns with 300 ps of setup uncertainty. Capture
pulses are at least 2.0 ns apart, and sign-off times ``clk`` at 1.176 ns
and ``hclk`` at 2.0 ns, both rising together, so ``clk`` is timed stricter
than it runs. Paths between the two clocks are timed for hold on the same
edge and bounded at 2.0 ns for setup with clock latency counted, because
with unequal periods the timer's own setup relation between them is as
short as 8 ps. The flow times those paths for hold on the same edge as
well, so that its hold repair sees the skew between the two trees. The following table gives the resets.

.. table:: Resets

   =========== ======== ==================== ========================================== ====================
   Reset       Domain   Assertion            Release                                    In ``scan_mode``
   =========== ======== ==================== ========================================== ====================
   ``rst_n``   clk      asynchronous         third ``clk`` edge, synchronizer, register passed straight
   ``hresetn`` hclk     asynchronous         second ``hclk`` edge, synchronizer         passed straight
   ``trst_n``  tck      asynchronous         direct, no synchronizer                    TAP held in reset
   =========== ======== ==================== ========================================== ====================

Registers in ``clk`` and ``hclk`` use a synchronous reset behind the
synchronizer, because no ASAP7 scan flop has an asynchronous one. The
synchronized core reset is registered once more before it reaches them, in
one flop for the top's own units and one for each slice, so that no single
net carries it across the die. In flat timing of the fifth pass's first
layout that net missed setup by 172.4 ps into slice 3. The core therefore
leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises. The
five flops are ``DFFASRHQNx1`` cells whose set pin ``rst_n`` drives, as it
drives the synchronizer's, so the core is in reset from the assertion of
``rst_n`` whatever state the flops start in, and only the release waits for
``clk``. Like the synchronizer they stay out of the chains, and
``scan_mode`` passes ``rst_n`` around them. The assertion reaches the
core's registers over a net whose skew is not bounded, so a ``clk`` edge
can find one register cleared and its neighbour still running. The
register block therefore takes the assertion through a two-flop
synchronizer of its own, ORed with the distributed reset so that its
release is unchanged, and all its registers enter reset on one edge, two
or three ``clk`` edges after the distributed reset reaches it. Each table
unit takes the index, data and write bit of an access into flops with no
reset when the access starts, and drives each macro's write enable from
one flop, so a reset that reaches the units on different edges either
drops a table write or completes it on the named entry. The ready
and valid outputs of the ``clk`` domain are forced low while the core is in
reset, so no transfer completes. ``rst_n`` itself forces them, because their
flops clear only on the first edge of the reset and stay low until the core
leaves it, and the path from the pin is then one gate by each port. ``ahb_hreadyout`` is forced high by ``hresetn`` itself while
it is low, because the AHB-Lite protocol holds a slave's HREADYOUT high in
reset, and is forced low by the synchronizer output from the release until
the slave leaves reset. An address phase in the first cycle after the
release then waits for the slave where the interconnect gives the block its
own HREADYOUT as HREADY. Where HREADY comes from another slave, such an
address phase ends while the slave is still in reset and its transfer is
lost, so the Dangjin-CFM Integration Notes, Section 2, keep transfers out of
those cycles. The TAP and its registers are cleared by
``trst_n`` through ``DFFASRHQNx1`` cells and stay out of the chains. A reset of one domain alone is specified in the Dangjin-CFM
Interface, Section 1.1.

Every level is timed in the following modes. The slice has no TAP, so it has
the first four.

.. table:: Modes

   ================ ============= =========== ========== ======= ======================================
   Mode             ``scan_mode`` ``scan_en`` ``trst_n`` BIST    Clocks
   ================ ============= =========== ========== ======= ======================================
   ``func``         0             0           0          off     functional periods, TAP in reset
   ``scan_shift``   1             1           0          off     ``clk`` and ``hclk`` at 10 ns in phase
   ``scan_capture`` 1             0           0          off     functional periods, in phase
   ``mbist``        0             0           1          running functional periods
   ``tap``          0             0           1          off     functional periods, TAP active
   ================ ============= =========== ========== ======= ======================================

4. Test
=======

4.1 Scan
--------

Scan is full, with ``SDFHx1`` flops and ``ICGx1`` clock gates whose test
enable is ``scan_en``. The TAP, the reset synchronizers and the core
reset's distribution flops stay out of the chains. The following table
gives the chains of each level.

.. table:: Scan chains

   ====== ====== ============================ ================================================
   Level  Chains Ports                        Content
   ====== ====== ============================ ================================================
   Slice  8      ``scan_in[7:0]``,            slice flops in placement order, within 2%,
                 ``scan_out[7:0]``            each ending in a lockup latch ahead of its port
   Top    6      ``scan_in[5:0]``,            two chains thread six slice chains and four
                 ``scan_out[5:0]``            thread five (32 = 2 x 6 + 4 x 5), in placement
                                              order, filled out with top flops to within 2%
   ====== ====== ============================ ================================================

The balance of a level is the difference between its longest and shortest
chain over the longest, and it must not exceed 2%. The slice's 16,613 scan
flops give chains of 2,076 and 2,077 flops, so a top chain that threads six
slice chains holds 12,460 slice flops and one that threads five holds 10,383.
With the longest chain at 12,460 flops the shortest must hold at least
0.98 x 12,460 = 12,211. Each of the four shorter chains then needs 1,828 top
flops, and the top needs at least 4 x 1,828 = 7,312 scan flops for 2%.

The following table gives the top's scan flops, counted in the flow's
synthesized netlist. The TAP (48 flops) and the two reset synchronizers (4)
stay out of the chains. The chains of the first row are those that the
clean-checkout pass stitched, those of the last row the stitch of the pass
of commit 8b2c82c, and those of the other rows follow from the stitch's
rule below.

.. table:: Top scan flops and chain balance

   ================================ ======= ========== ================ ========
   Top RTL                          Flops   Scan flops Chains           Spread
   ================================ ======= ========== ================ ========
   commit 4427cd2, no return stage  5,340   5,288      11,704 to 12,461 6.1%
   commit 5c08e35, return stages    7,998   7,946      12,369 to 12,460 0.73%
   commit 43764d7, output register  8,664   8,612      12,510 to 12,511 0.01%
   commit 8b2c82c, spill register   9,281   9,229      12,613 to 12,614 0.01%
   ================================ ======= ========== ================ ========

The 2% balance is therefore reachable with the return stages alone, and the
output register brings the chains within a flop of each other. The stitch
fills the chains with the fewest slice flops first, up to a common length. It
gives each of the four five-slice chains 2,077 top flops (8,308 in all) to
reach the six-slice chains' 12,460, and spreads the other 304 evenly over all
six chains. The top flops go in placement order, ``hclk`` flops before
``clk`` flops, so that only one chain crosses between the two and every
chain enters its slices from a ``clk`` flop. The last row was measured by
the placed-design floorplan check in the pass of commit 8b2c82c. From commit
2f353dd the core reset's five distribution flops stay out of the chains as
well. The synthesized netlist of commit b541296 has 9,284 flops, 9,227 of
them scan flops, for which the stitch's rule gives chains of 12,613 to
12,614 flops.

Lockup latches (``DLLx1``) are placed wherever a chain crosses a clock
domain or a partition boundary. Because ``clk`` and ``hclk`` are one tester
clock in shift, a chain that crosses them is timed through its lockup latch.
In capture the same clock pulses at least 2.0 ns apart, and the handshake
and reset paths between the two domains are timed for hold on the same edge
and bounded at 2.0 ns for setup (Section 3).
The tester budget on ``scan_in`` and ``scan_out`` is 4.0 ns of the 10 ns
shift period, each way. ``scan_mode`` and ``scan_en`` are held by each mode.

4.2 Memory BIST
---------------

Memory BIST is RTL. It runs March C- at speed on ``clk`` over all 19 macros,
in 10 x 256 = 2,560 operations (about 3.0 us). Each slice has one controller
for its four macros and the top has one for its three. Every collar sits at
the macro pins and adds an input multiplexer and a comparator load, and puts
nothing in the read path. The TAP starts the run and reads its status.

A slice's controller starts on a rising edge of its ``mbist_start`` pin, and
``mbist_done`` rises within 2,568 cycles of that edge. ``mbist_done`` is low
after every core reset and from the next rising edge of ``mbist_start``, and a
start level that is still high when a core reset ends starts nothing.

4.3 TAP
-------

An IEEE 1149.1 TAP with a 4-bit instruction register gives BYPASS, IDCODE,
MBIST_CTRL and MBIST_STATUS. The Dangjin-CFM TAP Instructions give the table.

5. Power
========

The static IR limit is 3% per rail at 1.25 times the power of sustained
full-rate FP32 reduction. Sign-off takes that power over the workload run's
sustained window, which the testbench marks with the figures
``sustained_start_ns`` and ``sustained_end_ns``, and leaves out the table
set-up, latency check, drains and single-operand burst around it. Drop is
linear in current, so at the sustained power itself the limit is
3% / 1.25 = 2.4%. Drops
of the two levels add, and the limit is shared as in the following table.

.. table:: IR drop at sustained FP32 power

   ====== ======= =========================================================
   Level  Share   Grid
   ====== ======= =========================================================
   Slice  0.5%    M1 and M2 rails, M5 and M6 straps, full-length M6 straps as
                  pins
   Top    1.9%    M7 straps onto the slice M6 pins, M8 and M9 mesh
   Total  2.4%
   ====== ======= =========================================================

The split is checked against the first grid run and moved, keeping the sum,
if one level cannot meet its share. Macros are taken at 3 mW per
``fakeram_256x64`` and 5 mW per ``fakeram_256x128``. The block holds nine of
the first (two in each slice and the context table) and ten of the second
(two in each slice and two for the dependent-send table), so the 19 macros
take 9 x 3 + 10 x 5 = 77 mW. The bumps form a 50 um array centred on the
die with VDD and VSS alternating in a checkerboard, VDD at the southwest
corner, so the nearest bumps of one rail are 70.7 um apart. The top die
holds 10 x 7 = 70 bumps, 35 of each rail. Each bump feeds its rail's M9
straps under a 16 um pad, and the top's sign-off takes points 4 um apart
along those straps as the supply's sources (``flow/cfm_top/bumps.tcl``
writes them from the power grid database).

The following table gives the rails and straps of the grid. The rails
follow the row boundaries, VDD and VSS in turn, and every other line is a
VDD and VSS strap pair repeated at the given pitch. The top repeats the
slice's rails and M5 and M6 straps over its own cells.

.. table:: Power grid

   ====== ========== ============ ============= ========= ==================================
   Level  Layer      Width (um)   Spacing (um)  Pitch     Joins
   ====== ========== ============ ============= ========= ==================================
   Slice  M1, M2     0.018                      0.27 um   cells
   Slice  M5         0.12         0.072         5.4 um    M2 rails, macro pins on M4
   Slice  M6         0.288        0.096         5.4 um    M5, full length as the slice's pins
   Top    M7         0.544        0.544         10.8 um   M6 straps and the slice pins
   Top    M8         1.6          1.6           12.5 um   M7
   Top    M9         1.6          1.6           12.5 um   M8, the top's supply pins under
                                                          the bumps
   ====== ========== ============ ============= ========= ==================================

The M7 pitch is twice the slice's strap pitch, and the mesh pitch is a
quarter of the bump pitch, so four strap pairs of M8 and of M9 run under
every bump pitch. The drop of each level is judged by its sign-off at the
sustained power, and the project's targets script sums the two at 1.25
times that power against 3%.

6. Clock tree
=============

Each slice builds its own tree. At the top, the slice ``clk`` pins are driven
from an early branch that offsets the slice's insertion delay, as measured on
the slice's routed database. SRAM clock pins are disconnected before the tree
is built and joined to the register tree afterwards, so that macros and flops
share one balanced tree. Clock wires are estimated on M5. ``hclk`` and
``tck`` get trees of their own in the east column. Flat timing across both
levels is a project script.

Every clock gate is placed at the centroid of its registers before the
tree is built, and a gate whose registers span more than 60 um is cloned,
one copy for each part of a grid over them, because an input queue entry
or a return stage spreads its registers along the datapath. The tree
balances the levels of gated and free branches. Each lockup latch takes its
clock from the register leaf nearest to it. After the tree the slice's
chains are joined again with the flops of one leaf together.

At the top, the registers that hang on ``clk`` without a gate are split
into 60 um squares before the tree is built, and each square gets a clock
buffer at its registers' centroid. The tree builder then balances these
buffers with the clock gates on one tree. Left on one H-tree of their own,
they spread from 520 to 749 ps at SS in the eighth pass, because one
ingress register placed in the row channel moved that tree's centre over
the slices.

The placement stage splits a gate's registers into parts of equal count,
and a part whose registers thin out at one end can still span far more
than 60 um: in the ninth pass the ingress's e1 gate clone 3 held 78
registers over 207.7 um of the band, and its east leaf drove 105 um of
wire at 144.3 ps of clock slew at TT. At the top the tree stage therefore
clones again every gate whose registers span more than 60 um, one copy
for each 60 um square that holds its registers, each at its square's
centroid.

The following budgets hold at SS. The skew between any two registers of a
level is held to 58.8 ps, the sign-off's limit for port registers (5% of
the ``clk`` period). A scan hop between two flops of one leaf keeps about
19 ps of hold at FF (a clock-to-QN of 33 ps, less the 6 ps hold time and the
8 ps uncertainty), so only hops between leaves need delay cells. The
insertion delay is budgeted at 340 ps in the slice and 850 ps at the top,
counted to the slices' registers. The 5% derates cost a path 10% of its two
clock paths beyond their common point, so a path between the far corners of
the top loses up to 85 ps, which its cycles afford since each holds one
long wire and no deep logic. The top drives each slice's ``clk`` pin early
by the slice's mean register insertion, measured on the routed slice and
written with its timing views (250.8 ps in the seventh pass, against
299.4 ps at the slice's clock tree). The top's tree and routing therefore
start from the routed slice's views.

A slice output leaves through a read mux, so its shortest clock-to-output
path lies well under its longest (195 ps against 384 ps at FF for
``res_data``). A timing view keeps only the longest, and the views stage
writes an early view beside each corner's view that the top reads for
hold. Every input pin of the views carries the kit cells' slew limit
(320 ps), so that the top repairs its wires into the slices to that limit.
The measured figures are given in the README with the run that made
them.

7. Floorplan
============

7.1 Slice
---------

The slice core holds the cell and macro area at 54% starting utilization.
The die is a 1.4:1 rectangle with a core margin of m = 2.16 um on every side.

::

   A_core = (A_cells + A_macros) / 0.54
   (1.4 H - 2m) (H - 2m) = A_core,   W = 1.4 H

The macro area is 2 x 16.72 x 42.0 + 2 x 16.72 x 84.0 = 4,213.4 um². The first
estimate of the cell area takes 26,000 cells at 0.211 um² each. About 12,000
of them are scan flops (``SDFHx1``, 0.365 um²), most of them in the input
queue and the step slots, and the other 14,000 are logic cells at about
0.08 um², between a two-input gate (0.058 um²) and an ``AO22`` or ``XOR2``
(0.131 um²). That gives A_cells = 5,494 um² and A_core = 17,977 um². The
height is rounded up to the 0.54 um grid of two rows, and the width to the
0.432 um grid. At the first synthesis run, the floorplan script replaces this
estimate with the synthesized area and derives the outline the same way. The
following table gives the first outline.

.. table:: Slice outline, first estimate

   =================== ============================
   Quantity            Value
   =================== ============================
   Die                 164.16 x 117.18 um (1.40:1)
   Core                159.84 x 112.86 um
   Utilization         53.8% after rounding
   Macro halo          2.0 um
   =================== ============================

The fragment buffer halves stand on the west and east core edges, flush with
the north edge and mirrored so that their pins face the centre. The two way
macros stand at the north edge in the middle, 24 um apart, with their pins
facing each other across the compare logic. The adder lanes sit between the
buffer halves, and the input queue and the input register sit by the south
pins.

.. table:: Slice macros

   ==================== ===================== ================================= ===========
   Macro                Use                   Place                             Orientation
   ==================== ===================== ================================= ===========
   ``fakeram_256x128``  buffer, low half      west core edge, flush north       MY
   ``fakeram_256x128``  buffer, high half     east core edge, flush north       R0
   ``fakeram_256x64``   match table, way 0    north edge, west of the middle    MY
   ``fakeram_256x64``   match table, way 1    north edge, east of the middle    R0
   ==================== ===================== ================================= ===========

7.2 Top
-------

The four slices form a 2 x 2 cluster in the northwest, 12 um apart across
and between the rows (Section 7.5). A 20 um west column lands the ingress
and post pins and their registers. A south band runs the whole width under
the cluster and holds the hash, the context table, and the spine registers
and the return stage (Section 2.4) under each slice column, and the spill
register (Section 2.6) under the channel between the columns. An east
column, 12 um east of the cluster, holds the output merge, the
release engine with the dependent-send table, the AHB-Lite slave, the TAP and
the top MBIST. The northeast keep-out is reserved for the process monitor
and fuse bank. It is a square of a fifth of the die height, blocked for
placement and for routing on M1 to M7, and it covers the top of the east
column. The die is sized so that the east column is as wide as the
keep-out, and rounding to the grid leaves it 0.6 um wider.

::

   W_cluster = 2 W_slice + 12,   H_cluster = 2 H_slice + 12
   W = 20 + W_cluster + 12 + K,  K = H / 5,  W = 1.4 H
   H = (32 + W_cluster) / 1.2

The top is therefore sized by the keep-out and the aspect ratio, not by its
own area of about 6,500 um² (15,000 cells at 0.2 um² and three macros). The
following table gives the first outline, from the slice outline of Section
7.1. At RTL freeze the outline was derived from the built slice's outline,
the 12 um channels, the keep-out and the aspect ratio, and the flow's
settings hold it since. The floorplan stage
fails if the band, the top's own cells at 50% utilization or the reach of
the cluster no longer fit it.

.. table:: Top outline, first estimate

   ======================= ===========================================
   Quantity                Value
   ======================= ===========================================
   Cluster                 340.32 x 246.36 um
   Die                     435.02 x 310.50 um (1.40:1)
   Keep-out                62.10 um square, northeast corner
   West column             20.00 um wide
   South band              61.98 um high, whole width
   East column             62.70 um wide, from the band to the keep-out
   North margin            2.16 um
   ======================= ===========================================

The outline frozen at RTL freeze follows from the built slice outline of
190.08 x 135.54 um in the same way, and the following table gives it as the
flow's settings hold it. The band takes what the 12 um row channel leaves
of the height.

.. table:: Top outline, frozen

   ======================= ===========================================
   Quantity                Value
   ======================= ===========================================
   Die                     512.784 x 366.12 um (1.40:1)
   Keep-out                73.44 um square, northeast corner
   Row and column channels 12 um
   South band              66.72 um high, whole width
   ======================= ===========================================

The north slices reach the south band on M7 over the south slices, in
both directions. Their south pins stand 129.18 um above the band in this
estimate, which keeps the E3 wire and the wire into the return stage
within 150 um.

7.3 Pins
--------

Every signal pin of the slice is on its south edge, inputs in the west half
and outputs in the east half, on M5. One abstract therefore serves all four
instances. The top's pins follow the requirements' edges, on M4 at the west
and east edges and on M5 at the south edge. The following table gives the
pin counts, taken from the port lists.

.. table:: Pins per edge

   ====== ====== ======================================================== =====
   Level  Edge   Interfaces                                               Pins
   ====== ====== ======================================================== =====
   Top    west   ingress 322, posted steps 130                            452
   Top    east   data out 322, send release 67, below the keep-out        389
   Top    south  AHB-Lite with ``hclk`` and ``hresetn`` 88, TAP 5,        109
                 test 14, ``clk`` and ``rst_n`` 2
   Top    north  none                                                     0
   Slice  south  537 inputs in the west half, 355 outputs in the east     892
                 half
   ====== ====== ======================================================== =====

The top has 950 signal pins. In the first outline the east pins shared 248.4 um
of edge below the keep-out, 0.64 um each. The slice inputs share 77.1 um of edge, 0.14 um each,
against the 0.096 um minimum pin pitch on M5.

7.4 Routing layers
------------------

The following table gives the layers of each level.

.. table:: Routing layers

   ========= ================ ============================================= ========
   Level     Signals          Power                                         Pins
   ========= ================ ============================================= ========
   Slice     M2 to M6         M1 and M2 rails, M5 and M6 straps             M5, M6
   Top       M2 to M7         M7 straps, M8 and M9 mesh                     M6, M7
   Keep-out  none on M1 to M7 M8 and M9 mesh passes over it                 none
   ========= ================ ============================================= ========

7.5 Row channel
---------------

The channel between the slice rows is 12 um, as between the columns. It
cannot carry the north slices' result buses and inputs, about 900 nets,
beside their pin escapes, because 12 um holds about 600 horizontal tracks
on M2, M4 and M6, and the top's global route overflowed there (the top's
first full pass record). The buses drop over the south slices on M7
instead, to the spine registers and return stages under their columns in
the south band, which carries them east to the merge and west to the
ingress. The channel keeps only the pin escapes. The return stages, the spill
register and the command register are held in strips of the band by the
flow, and the run table gives the global routes of this arrangement.
Each strip is 20 um deep. The south slices' return stages take the band's
top row, by their pins, the north slices' stages the row below, and the
spill register and the command register the third row, under the channel
between the columns; the output register takes a strip 24 um wide at the
band's east end. The spill queue takes the band's lowest rows between
the context table and the spill register, where it is written from the
ingress and read by the spill register, and each ingress bank takes the
input half of its south slice's top row. A stage's cells keep their
order from global placement in x and in y and are spread evenly over the
strip by rank, each return stage at about 9% of its strip's area, the
spill queue at about 20% and the output register at about 31% (the top's
global placement stage log of the fifth pass). A strip holds its
registers, the cells that feed only them or carry them to the slices'
pins, and the cells fed only by them, such as the spill queue's read
select. The channel between the band and the south slices takes a soft
placement blockage, as the channels between the slices do, and keeps
the south slices' pin escapes.
