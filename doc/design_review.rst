.. ======================================================================
.. design_review.rst
.. Review findings on the plan and their fixes
.. ======================================================================

==============================
Dangjin-CFM Design Review
==============================

The plan of Dangjin-CFM was reviewed against the requirements before design
work began. The review worked concrete cases through the plan, recomputed its
budgets and kept only the faults that a failing case shows. Rows R1 to R9 are
its serious findings and rows M1 to M12 its minor ones. A second review of the
fixed plan found the five faults in rows S1 to S5. Their fixes are now part of
the Dangjin-CFM Interface. The return stage of the Dangjin-CFM Specification,
Section 2.4, was later reviewed in the same way against the requirements and
the specification and interface as updated for it, and rows T1 to T4 give
its faults. Their fixes are made as the rows state, and their covers name the
layout runs that judge them. The core reset's distribution registers
(Dangjin-CFM Specification, Section 3) were later reviewed in the same way
against the requirements and the updated specification and interface. No
case showed a fault, and row U1 gives the case that came closest. The
gate-level bench on the first layout with these registers then showed the
fault in row U2.

Five faults of the release 1.0 RTL, each with a failing case, are in rows V1
to V5. Their fixes changed the post path, the commands and the slot
release, and that change was reviewed in the same way against the
requirements, the specification and the interface. Rows W1 to W8 give its
faults, which were fixed before the RTL was written.

The last column names the model, bench run or check that closes each row.
Bench runs are named by their plusargs. An entry that begins with Open
names what has not run or not passed yet. Every other entry passed in the
runs that the run records and the README give. The following table gives
the findings.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covers
   * - R1
     - Early fragments of two keys park in both ways of a set. The next post to that set finds no way and waits, and the posts that would complete the parked steps wait behind it for ever.
     - Serious
     - Fragments never wait for table or buffer space and spill when no way or slot is free. A post evicts a parked step instead of waiting on it, and waits only as row S1 states. Firmware retires a spilled key's step with a cancel command.
     - Murphi message model (three keys, two ways, two slots), ``test=exhaust``, ``test=cancel``
   * - R2
     - With three cycles from buffer read to write-back, the third operand of a line reads the line before the second one's sum is written, and the second operand is lost.
     - Serious
     - The adder output is forwarded into the next add of the same line, and the FP32 add loop closes within two cycles.
     - Murphi pipeline model (forwarding and readout wait), ``test=murphi`` (back-to-back trace), ``test=bf16`` (back-to-back operands of one line, bit for bit)
   * - R3
     - The throughput claim used the average load. Every beat of a step goes to one slice and the macros are single-port, so runs of eight beats gave 834 beats per kcycle with 8-entry queues.
     - Serious
     - The per-beat budget counts every macro access. The last operand of a posted line goes straight to the output, valid bits are flops, and the slice input queue is sized from a burst model (Dangjin-CFM Specification, Section 2.3).
     - ``test=workload``, 1000.0 beats per kcycle
   * - R4
     - At two lanes a combining beat takes four cycles, so choosing ``LANES`` by cell count alone gave 775 to 937 beats per kcycle.
     - Serious
     - ``LANES`` is set nearest the placed slice size among the values that keep the throughput goal.
     - LANES trial record (workload at 2, 3 and 4 lanes, synthesized count at 4)
   * - R5
     - A step completes while ``out_ready`` is low for 20 cycles, and its descriptor leaves on ``rel_desc`` about four cycles later, ahead of its data.
     - Serious
     - The completion record reaches the release engine when the step's last line is accepted on the data output.
     - ``test=backpressure`` (``out_ready`` held low, credit starvation, descriptor-after-line assertion)
   * - R6
     - The top had 14 chains. Eight threaded the slices with about 2,200 flops each, against about 500 in each of the top's own six.
     - Serious
     - The top has six chains at its ports, each threading five or six slice chains and filled out with top flops to within 2%.
     - Open. The top's 6 chains are 7% apart, against 2%, and stand in the pending list. The slice's 8 chains pass the CI floorplan and scan check and the scan shift simulation.
   * - R7
     - With ``trst_n`` low and TCK idle at power-up, synchronously reset TAP registers came up random, and a start bit of 1 ran March C- over live tables.
     - Serious
     - The TAP is cleared asynchronously by ``trst_n``. BIST closes the ports, and a core reset is needed after it.
     - four-state Icarus simulation with TCK idle, ``test=bist`` started in mid-traffic
   * - R8
     - ``rst_n`` falls between edges, ``in_ready`` is still high at the next edge, and the beat is accepted and lost. The credit count cannot restart in step with the scheduler, and an AHB-Lite access to the core waits out the reset.
     - Serious
     - Every ready output is forced low by its domain's asynchronously asserted reset. The release link restarts with no credits (row S4). An AHB-Lite access to the core during its reset completes with ERROR.
     - ``test=reset_core``, ``test=reset_ahb``, ``test=bist`` (``trst_n`` in traffic)
   * - R9
     - The size check allows 1.5 times the cell limit, which is twice each level's estimate, so three times the estimate passes.
     - Serious
     - None. The limit is a ceiling that synthesis settings alone cannot break. The size target is held by the ``LANES`` rule and by the placed cell counts in the README.
     - Open. The placed cell counts of both levels miss their targets and stand in the pending list.
   * - M1
     - The plan named ``BUFx2_ASAP7_75t_R`` as port driver and the limits named ``BUFx2_ASAP7_75t_L``.
     - Minor
     - Both name ``BUFx2_ASAP7_75t_L``.
     - early sign-off sdc check of the slice
   * - M2
     - The scan ports had no budget in the limits.
     - Minor
     - None in the limits, because the requirements give none. The Dangjin-CFM Specification, Section 4.1, sets the tester budget of 4.0 ns, and the shift constraints hold it.
     - early sign-off constrained and sdc checks in ``scan_shift`` (slice)
   * - M3
     - ``clk`` and ``hclk`` were asynchronous in shift, so a chain crossing them could not be timed.
     - Minor
     - They are one tester clock, in phase, in ``scan_shift``.
     - Open. The top's timing in ``scan_shift`` misses hold in its sign-off and stands in the pending list.
   * - M4
     - The ``tap`` mode duplicated ``func``.
     - Minor
     - ``func`` holds the TAP in reset, and the TAP budgets apply in ``mbist`` and ``tap``.
     - Open. The top's sign-off timing fails, and no record gives the ``mbist`` and ``tap`` modes apart.
   * - M5
     - A second post of a posted key had no outcome.
     - Minor
     - It is rejected and counted in REJECT_COUNT.
     - ``test=early``, ``test=cancel``
   * - M6
     - Parked fragments were combined before the post gave the operation.
     - Minor
     - The only reduction is a sum, and the header carries the format.
     - ``test=early``, ``test=bf16``
   * - M7
     - AHB-Lite could not reach the context table while ingress takes a beat every cycle.
     - Minor
     - An access takes one ingress cycle.
     - ``test=ahb``
   * - M8
     - SRAM contents survive reset, so random valid bits would fill the table.
     - Minor
     - Valid bits are flops.
     - Open. No simulation from random SRAM contents has run.
   * - M9
     - The IR split of 0.6% in the slice and 1.8% at the top was lopsided.
     - Minor
     - 0.5% and 1.9%, checked at the first grid run.
     - IR checks of the slice and top sign-off in the clean-checkout pass, each within its share
   * - M10
     - Bumps at 50 um pitch could mean the pitch of each rail.
     - Minor
     - Read strictly as a 50 um array with VDD and VSS alternating.
     - Open. No record shows the top's IR check with a source at each bump.
   * - M11
     - 3% of 1.1765 ns is 35.29 ps, and the limit is 35.3 ps.
     - Minor
     - None. The constraints use 35.3 ps.
     - early sign-off sdc check of the slice
   * - M12
     - ``LANES`` aimed at the synthesized cell count, but the size target is as placed.
     - Minor
     - ``LANES`` is set on the placed count.
     - LANES trial record
   * - S1
     - A post waiting for a way of its set held the post port, and the cancel that would have freed the way came through the same port behind it.
     - Serious
     - A post waits only while both ways of its set hold posted or cancelled entries, or while all slots hold posted steps. Cancel and release come from the AHB-Lite CMD register on a separate command path, which a slice takes ahead of posts.
     - Murphi message model, ``test=cancel`` (a post waits on a set of posted and cancelled entries and proceeds after cancel and release)
   * - S2
     - Cancelling a step whose fragments had partly spilled lost the operands already in its lines or left them stranded in the buffer.
     - Serious
     - A cancel spills every line that holds operands as a SPILL_LINE beat with cause 1 and leaves the entry cancelled. Later fragments of the key spill with reason CANCELLED until a release command frees the entry.
     - ``test=exhaust``, ``test=cancel``, ``test=murphi``
   * - S3
     - Local and remote operands carried the physical node of their sender as source, so their keys differed and never met one post.
     - Serious
     - The source field is the identifier that the schedule assigns, the same in the post and in the header of every operand.
     - every bench run (operands and post share the step's key)
   * - S4
     - After a core reset alone the release link held no credits, while the scheduler still counted its grants as outstanding and returned none.
     - Serious
     - The ``rel_active`` output is low during a core reset. The scheduler cancels its outstanding credits and grants them again when ``rel_active`` rises.
     - ``test=reset_core`` (the scheduler model cancels its credits while ``rel_active`` is low)
   * - S5
     - The synchronized release of ``trst_n`` kept the TAP in reset for its first TCK edges, so the first TMS bits were missed.
     - Serious
     - ``trst_n`` clears the TAP directly with no release synchronizer, and TMS is held high while ``trst_n`` rises.
     - ``test=bist`` (IDCODE read from the first TCK edge after ``trst_n`` rises), four-state Icarus simulation
   * - T1
     - The worst setup path of the clean-checkout pass (-103.0 ps at SS) starts at the spill queue's read pointer (``u_ingress.u_spill.read_pointer[1]``) and ends at ``u_merge.entry[922]``, a data bit of a queue entry, through the spill data select. The return stage leaves that path as it was, so the top still misses setup by 103.0 ps into the merge's entries. Only the endpoints reached from the slices' result buses are taken off.
     - Serious
     - The spill register (``cfm_top_spill``, ``u_spill_stage``), a two-entry skid buffer like the return stage whose pop of the queue is a flop, stands between the spill queue and the merge in the band under the channel between the slice columns, so every merge input is a flop one wire away (Dangjin-CFM Specification, Section 2.6). The spill path keeps one beat per cycle, and a spilled fragment raises ``out_valid`` one edge later, 6 edges after its ingress transfer. Until a layout shows it, the top's pending slack row says that the 103.0 ps miss stands.
     - Open. ``test=backpressure`` (spill latency of 6 edges, spill path filled behind a held output with no beat lost) passes, and the top's sign-off slack on a layout that places ``u_spill_stage`` has not run.
   * - T2
     - The floorplan still builds the old row channel. The top's floorplan settings keep ``row_channel`` at 30.24 um, so the north slices stand 30.24 um above the south ones and the placed-design check reads a 30.24 um channel against 12 um. No script places the return stages either, so nothing holds them in the band under their columns, and the placer is free to move them towards the merge.
     - Serious
     - The row channel is 12 um and the outline stays the frozen one, so the band takes the 18.24 um. After global placement each stage's registers, with the cells that feed only the stage or the slices' pins, are spread over a 20 um strip of the band under its slice's column and held there while the rest is placed again (the placer's own regions diverged on this design). The floorplan check judges both channels in the settings and on the floorplan and placed databases, and failed on the 30.24 um floorplan.
     - Closed. The placed-design check passes on the top of the pass of commit 8b2c82c (35 of 35 items, every channel 12.0 um, chains 12,613 to 12,614 flops), its global route ends without overflow after 15 overflow passes (the run table), and CI runs the floorplan-stage check on the top (24 of 24 items in a clean clone of commit c3b80aa). The top's timing on that layout is open in the pending list.
   * - T3
     - The post and command readies are now registered at the slice's end of their wires. Placed as the specification states, ``u_return_1.post_ready_q`` stands in the band under slice 1's column, at least 214 um east of the west column, so the cycle after it carries that wire, the post path's offer logic and the run over the slices into ``u_slice_3``'s post clock gate. With its register in the post path, this was already the worst flat path of the clean-checkout pass (-176.9 ps at SS), and at the placement record's figure of about 500 ps for a buffered wire across the 512.8 um die it loses some 200 ps more. ``cfg_valid`` was a flop and is now gated by the stage's registered ready, which gives the command path the same form. The first full pass's worst flat path, from the command register into ``u_slice_2`` (-234.0 ps), already had a flop launch.
     - Serious
     - The post and command readies no longer pass the return stage. The post path in the west column registers the slices' ``post_ready`` (``u_post.slice_ready_q``) and drives ``post_valid`` from a one-cycle offer flop (``u_post.offer_q``) with the held post's flops as payload. Since a slice lowers its ready only on the edge after a take, an offer is launched only when every registered ready is high and no post was offered in this cycle or the last (``u_post.offered_q``), so every offer is taken, and an assertion in the post path checks it. A post reaches its slice one edge later (P4) and the path offers at most one post every 6 cycles, against 5. The command handshake is as it was (``cfg_valid`` from ``valid_q``, cleared on the slice's own ``cfg_ready`` flop), with its latency unchanged. Each cycle on both paths holds one long wire (Dangjin-CFM Specification, Section 2.7). The stage keeps the result and completion buses, the fragment ready, the counter events and the BIST flags.
     - Open. ``test=early`` (post rate of one every 6 cycles past the path's 4 entries, and the offer assertion in every run) and ``test=murphi`` (post and fragment of one key meeting in the slice, swept over the new offset) pass, and flat timing on a layout of this RTL has not run.
   * - T4
     - The north slices' outputs (355 pins each) now run down over the south slices to the band. With the built slice of 190.1 x 135.5 um and 12 um channels above and below the south row, their pins stand at least 159.5 um above the band, not within 150 um as the specification, Section 7.2, states from the first estimate. 135.5 um of that lies over a south slice, where the top has no row for a buffer, and it is about 23 fF of M7 at the flow's 0.147 fF per um against the 5 fF output load of the slice's port constraints. Wires over the slices reached slews of 511 ps in the clean-checkout pass and 1,066 ps in the first full pass, against the 320 ps limit. These outputs used to leave through the row channel, where buffers may stand.
     - Serious
     - Buffer every slice output port inside the slice with a driver sized for about 160 um of M7, and take the slice's output load from that wire. Give the top a repeater for each north-slice net in the row channel, and restate Section 7.2 from the built outline. Made: the slice's flow buffers every port before placement (BUFx4 on inputs, BUFx8 on outputs), and the top's repair places repeaters in the channels and the band. Open: the slice's port constraints still give a 5 fF output load.
     - Open. The slice and top electrical checks and flat timing on layouts with the port buffers and repeaters have not passed.
   * - U1
     - None found. The closest case is the ``clk`` edge that follows the fall of ``rst_n``. The core's registers still read the distributed reset high at that edge and clear only on the next one, so the ingress can take a beat and the output register can drop one while ``in_ready`` and ``out_valid`` are already low at the pins. No such transfer reaches a port, and the next edge clears what it left in the ingress, the slices and the output path. The context and dependent-send tables, the MBIST fail flags and the AHB-Lite slave keep their state through a core reset, and a beat, post or credit writes none of them. A register access that finishes on that edge completes as the Dangjin-CFM Interface, Section 5, already allows for an access caught by the reset. The other cases worked through show no fault. With ``rst_n`` low for the minimum of 4 ``hclk`` cycles, the level that the AHB-Lite slave synchronizes stays low at least one ``clk`` cycle longer than ``rst_n``, so every core reset is seen, at most 2.6 ``hclk`` cycles after the assertion and 3.8 after the release (5.2 and 7.5 ns), within the 3 and 4 of Section 5. The five registers load one synchronized level on the release edge, so the top's units and the slices leave reset on the same edge and no transfer between them can fall in between. The first post and ingress transfers come on the fifth and seventh edges, and on the second and fourth in ``scan_mode``, as Section 1 states. In ``scan_mode`` the registers shift with the chains behind the bypass and drive no reset, and a BIST start left high across the core reset does not run again. The crossing entry on ``hclk`` names the register that the slave synchronizes.
     - None
     - None. The design and documents stay as they are.
     - ``test=reset_release`` (ports low just after the assertion, first post and ingress transfers on edges 5 and 7, and 2 and 4 in ``scan_mode``) and ``test=reset_core``. Both reset the core among ingress beats with ``out_ready`` high, so the edge after the assertion takes and drops beats in them, and every output and counter is checked after the drain. The crossings check and flat timing on a layout with the five registers have not run.
   * - U2
     - From an arbitrary start state with ``rst_n`` low, as at power-up, the five distribution registers keep their start value until the first ``clk`` edge, because they take the synchronizer's output only on an edge. A slice whose register starts high runs that edge out of reset from its own arbitrary state. The gate-level bench on the synthesized and final netlists of commit a29234e, started from all ones and from random states, stops at 1 ns on the slice input queue's overflow assertion in every run (sign-off gatesim, 0 of 24 runs, seventh pass record).
     - Serious
     - Assert the five registers asynchronously with ``rst_n``, as the synchronizer's own flops are, so that only the release waits for the ``clk`` edge, and name them in the ``rst_n`` reset crossing. Made in commit 2f353dd: the registers are ``DFFASRHQNx1`` flops (``u_top_reset`` and ``u_slice_reset``) whose set pin ``rst_n`` drives. They stay out of the chains behind the ``scan_mode`` bypass and still release on the third edge. The ``clk`` edge of row U1 now finds the core in reset.
     - Open. The distribution check in ``cfm_top`` fails a run when a distributed reset is high at a ``clk`` edge while ``rst_n`` is low. On the old registers it failed ``test=reset_core``, ``test=reset_release`` and ``test=bist``, and the first edge of a run from an all-ones start. Every run passes with the fix. Sign-off gatesim on the synthesized netlist of commit b541296 passes all 12 runs from three random starts and all ones, and the slice's gatesim on its own netlists with this RTL passes all 11. The top's final netlist and the crossings check on a layout with the new flops have not run.
   * - V1
     - Posts A and B fill both ways of set X in slice s, and post W to set X waits there. Post K, for slice t, is taken at the port behind W, and its two fragments spill NO_WAY. Firmware cancels K and, 60 cycles later, releases it. Both commands reach slice t while K's post is still in the top's path, behind W, and miss. When W goes in, K's post evicts a parked step and stays posted for ever, holding a way and a slot.
     - Serious
     - A command acts on the key's post wherever the block holds it after the port took it: in the top's post path, in the slice's post or waiting register, or in the table. The top compares the command's key with every post in its path, marks a held post cancelled or drops a cancelled one, and still sends the command to the slice with ``cfg_held``. A cancelled post enters as a cancelled entry.
     - ``test=cancel,cancel_held`` (parts 1 to 4 hold K in the top's path, in the waiting register and in the post register)
   * - V2
     - With W waiting in slice s as in row V1, post C (slice t, two lines) is taken behind W and both its fragments park. The schedule sends A's and B's operands only after C's sends are released. C never completes, ``post_ready`` stays high and STATUS reads 0, so nothing shows the deadlock. It also occurs with C in another set of slice s.
     - Serious
     - Each slice moves a post that must wait to a waiting register of one entry and takes the next post. The waiting post is retried after every retire and command. A second post that must wait in the same slice stops the path, and STATUS bit 2 shows a waiting post.
     - ``test=exhaust,waiting_post,cancel_slot`` (C in another slice and in another set of slice s completes while W waits, STATUS reads 4 then 0)
   * - V3
     - All 32 slots in use, and posted step P with one operand on each of its eight lines is cancelled. Twelve new keys arrive one a cycle after the CMD write. The slot is freed only after the cancel's line walk and a retire operation, so new keys spill NO_SLOT for five decisions after P's SPILL_LINE beats, and a post sent after the write evicts a parked step instead of taking the freed slot.
     - Serious
     - A command is issued only when the slice's pipeline and slot sequencer are idle, and the sequencer keeps a per-slot flag for a step that has sent its last line. A cancel of a parked or unfinished step frees the slot in its own decision, and one of a finished step leaves it to the step's retire.
     - ``test=exhaust,waiting_post,cancel_slot`` (the first key decided after the cancel parks, a post after the write takes the slot at gaps 0 to 8)
   * - V4
     - A CMD write waits in the core behind a held command, and ``hresetn`` is low for 4 to 9 cycles. The first access after the release, from the third ``hclk`` edge, is answered by the abandoned write's acknowledge and never performed: a write to CMD_KEY_LO is lost, and a read returns 0.
     - Serious
     - The core withholds the acknowledge of a request that fell while it was executing, so the slave's next request waits for its own.
     - ``test=reset_ahb,ahb_after_reset`` (reset lengths 4 to 9 with the CMD write held in the core, where its cancel must be carried out, and four rounds with the reset in its address phase or first data cycle, where it must be dropped, each followed by a write or a read)
   * - V5
     - The core reset asserts through a set pin and reaches the registers over a net with no bound on skew. A ``clk`` edge finds the register block cleared while the release engine moves from its row read to its row write, and entries 0x000 and 0x001 of the dependent-send table are overwritten. The context table's write has the same form.
     - Serious
     - Each table unit takes the index, data and write bit of an access into its own flops, with no reset, and drives each macro's write enable from one flop. The register block takes the reset's assertion through a synchronizer of its own, so all its flops enter reset on one edge.
     - ``make split-reset`` (both tables, each unit, and the register block's index registers, its data registers or the rest of it, reset one edge early at every phase of a write). Both tables fail on the release 1.0 RTL, the context table only with the register block's index or data registers early.
   * - W1
     - A fragment that completes posted step A is decided, and a cancel of A is decided in the next cycle while the fragment's slot operation is still queued. The decision sees only a posted slot. Freeing it lets a post take the slot, and the fragment's completion then retires the new step.
     - Serious
     - Fixed as row V3 states: the command waits for the sequencer to finish, and the decision reads the step's last-line flag.
     - Slice assertions (no slot freed twice, a command decided with no slot operation pending), ``test=exhaust,waiting_post,cancel_slot``
   * - W2
     - Posted step P1 of key K is in the table and a duplicate post P2 is held in the top. A cancel that acts in the top alone marks P2 and leaves P1 posted. Also, with K's fragments parked in the slice and K's post held in a stopped path, the cancel spills nothing.
     - Serious
     - Every command reaches its slice, which acts on its own matches as well. A cancelled post that meets a cancelled entry is dropped without a count.
     - ``test=cancel,cancel_held``
   * - W3
     - A release is decided ahead of the post that it drops, while the post is already in the lookup stage. The post's decision then enters a cancelled entry that nothing releases.
     - Minor
     - A post's decision reads the valid and cancelled flags of the register that holds it in its own cycle, and a dropped post's decision does nothing.
     - Slice assertions, ``test=cancel,cancel_held``
   * - W4
     - STATUS bit 2 as an OR of four independently changing slice flags ahead of a synchronizer can glitch.
     - Minor
     - The OR is registered in ``clk`` before the synchronizer, which the bus reset sets to 0.
     - Crossings check (on the next layout), ``test=exhaust,waiting_post,cancel_slot``
   * - W5
     - Firmware cancels a step of the waiting post's set to free a way, but the cancelled entry keeps the way until its release.
     - Minor
     - The Dangjin-CFM Interface, Section 4.2, and the Integration Notes, Section 3, give the remedy as completing a step of the set, or cancelling one and then releasing it.
     - None, a document fix
   * - W6
     - The top's compare in the command's issue cycle would carry the key from the east column to the post path in the west column, a 48-bit compare and the result back to the band in one cycle.
     - Minor
     - The post path loads its own copy of the key and registers the compare's result, so the command reaches its slice on the third edge after the issue.
     - Top timing on the next layout
   * - W7
     - The ordering table had no row for a post and a cancel of one key, and its row for commands and traffic no longer held.
     - Minor
     - The Dangjin-CFM Interface, Section 4.7, has both rows.
     - None, a document fix
   * - W8
     - The plan said that the first fragment after a cancel leaves after the cancel's SPILL_LINE beats, but a parked first operand leaves no beat.
     - Minor
     - The Dangjin-CFM Interface, Section 4.3, says that the beats of such a fragment leave after them.
     - None, a document fix
