.. ======================================================================
.. coverage.rst
.. Line and branch coverage of the testbench
.. ======================================================================

==============================
Dangjin-CFM Bench Coverage
==============================

The self-checking testbench of ``cfm_top`` (``cfm_tb`` with its reference
model and stimulus packages) is measured for line and branch coverage at both
levels of the design. The top level is measured over the whole RTL of
``cfm_top``. The slice level is measured over the modules in the file list of
``cfm_slice``, exercised by the same bench through the four slices where they
stand in the top, and by the slice testbench ``cfm_slice_tb`` (Section 5.3).
All runs of the top bench count together, and every instance of a module
counts as one. A branch is each arm of an ``if`` or ``?:`` and
each case item. The sign-off bar is 90% of lines and 90% of branches at each
level.

1. Measurement
==============

Both levels were measured with the sign-off command, which builds the bench
with Verilator coverage and merges the runs. The following table gives the
commands and the state of the checkout.

.. table:: Coverage runs

   ======== ================================================== ==========================================
   Level    Command                                            Checkout
   ======== ================================================== ==========================================
   slice    ``signoff run signoff/cfm_slice.toml --only        02262a0, with uncommitted bench changes
            lock,design,bench,coverage``
   top      ``signoff run signoff/cfm_top.toml --only          02262a0, with uncommitted bench changes
            lock,design,bench,coverage``
   ======== ================================================== ==========================================

The "before" figures below are from ``--only coverage`` runs of the same
configurations on f3d21c5, with a clean checkout and the bench as committed
there. The check ran as configured at both levels, and no configuration was
changed. It needs only the design and bench entries of ``design.json`` and
``designs/cfm_slice.json``, and no exclusion is declared in either sign-off
configuration.

2. Results
==========

The following table gives the measured figures. Two points in constant
functions, or in code that parameters switch off, are not counted at either
level.

.. table:: Line and branch coverage

   ======== ========= ====================== ====================== ======
   Level    Measure   Before                 After                  Bar
   ======== ========= ====================== ====================== ======
   slice    lines     873 of 880, 99.2%      873 of 880, 99.2%      90%
   slice    branches  311 of 318, 97.8%      311 of 318, 97.8%      90%
   top      lines     1398 of 1409, 99.2%    1404 of 1411, 99.5%    90%
   top      branches  603 of 612, 98.5%      606 of 613, 98.9%      90%
   ======== ========= ====================== ====================== ======

Both levels pass. The totals at the top grew by two lines and one branch
between the two measurements, because ``cfm_top`` and ``cfm_top_merge``
changed in 02262a0. The 11 runs took 10.1 s of simulation at the top and
11.3 s at the slice level, against 40 s allowed.

The ``test=reset_release`` run, added with the core reset's distribution
registers, releases the core reset twice with ``scan_mode`` high. It brings
the top bench to 12 runs and covers the scan bypass of ``cfm_reset_sync``
and of the distribution registers at the top. The same commands on commit
e4f29e6 gave the following figures.

.. table:: Coverage with the reset_release run

   ======== ========= ====================== ======
   Level    Measure   e4f29e6                Bar
   ======== ========= ====================== ======
   slice    lines     873 of 880, 99.2%      90%
   slice    branches  311 of 318, 97.8%      90%
   top      lines     1454 of 1461, 99.5%    90%
   top      branches  640 of 646, 99.1%      90%
   ======== ========= ====================== ======

The 12 runs took 11.8 s of simulation at the top and 11.1 s at the slice
level. With the distribution registers asserted by ``rst_n`` (commit
2f353dd), ``make bench`` gave 1,449 of 1,456 lines (99.5%) and 639 of 645
branches (99.1%) at the top, and the slice's figures of the table.

3. Directed checks
==================

Two branches of the top were reachable from the Dangjin-CFM Interface and
missed by every run, so a directed case was added to an existing run for
each. The bench still has 11 runs. The following table gives the cases.

.. table:: Directed cases added

   ==================== ======================================================= ============================
   Run                  Case and expected outcome                               Branch reached
   ==================== ======================================================= ============================
   ``test=reset_core``  A read of DONE_COUNT is caught in its wait state by a   ``cfm_top_ahb.sv:179``
                        core reset, which falls 0.2 ``clk`` periods after the
                        first ``clk`` edge once ``ahb_hreadyout`` has fallen.
                        The read must complete with ERROR (Dangjin-CFM
                        Interface, Section 5). Traffic and every counter are
                        then checked after the reset.
   ``test=bist``        After a finished run with the start bit set,            ``cfm_tap.sv:72``
                        MBIST_CTRL goes from Capture-DR to Exit1-DR and
                        Update-DR without a shift. The start bit must read
                        back as 1 and MBIST_STATUS must show done alone, so
                        no run was restarted.
   ==================== ======================================================= ============================

Each case was seen to fail once on a faulty copy of the RTL, built outside
the repository. A wait state that ends OKAY when the core enters reset failed
``test=reset_core``, and Capture-DR moving to Update-DR on TMS high failed
``test=bist``. The mutant scores of ``signoff run ... --only mutants`` are
unchanged by the new cases, 28 of 30 and 19 of 20 at the slice level and
29 of 30 and 19 of 20 at the top, with the same survivors.

4. Remaining gaps
=================

Seven branches remain uncovered at the slice level and six at the top, and
seven lines with them at each level.
None is reachable by functional use of the block in its present
configuration, and none is excluded. The following table gives each with its reason.

.. list-table:: Uncovered branches
   :header-rows: 1
   :widths: 22 14 64

   * - Place
     - Branch
     - Reason
   * - ``cfm_add_lane.sv:249``
     - ``?:`` true
     - Unreachable for any operands. In an addition the upper sum is the
       larger mantissa times 8, plus the addend, plus 8. The mantissa is
       below 2\ :sup:`PRECISION` and the addend below 2\ :sup:`TOTAL-1`, so
       the sum is at most 2\ :sup:`TOTAL` - 7 and its carry bit is never set.
       The ``exponent_up_two`` term is redundant.
   * - ``cfm_reset_sync.sv:38``
     - ``?:`` true
     - Scan bypass of the reset synchronizer, taken only with ``scan_mode``
       high on the tester. The module is instantiated by ``cfm_top`` alone,
       and is counted at the slice level because the slice's file list
       contains it. The slice's run list leaves out ``test=reset_release``,
       the one run with ``scan_mode`` high, so the branch is covered at the
       top only.
   * - ``cfm_slice_buffer.sv:123``
     - ``if`` true (lines 123, 124)
     - Unreachable with 4 lanes. ``CHUNKS`` is 2 and ``WRITEBACK`` is 5, so
       the loop tests age 4 only, against a pending write-back of the same
       line at age 5. Two combining beats never dispatch in consecutive
       cycles, because the lanes stay busy for one cycle after each. Of the
       accepted lane counts, only 3 can reach it.
   * - ``cfm_slice_buffer.sv:139``
     - ``else`` (lines 141, 142)
     - Taken only when ``forward_clear`` is low, which the row above shows
       never happens with 4 lanes.
   * - ``cfm_slice_match.sv:604``
     - implicit ``else``
     - A retire that finds its slot neither posted nor cancelling. A retire is
       requested only when a completion record leaves the output queue, or
       by a cancel that found its step incomplete. Each slot gets exactly one
       of them and is posted or cancelling at that time. This is argued from
       the RTL and was not proved.
   * - ``cfm_slice_match.sv:610``
     - ``default`` (line 610)
     - The decision stage holds one of the four operation codes whenever it
       is valid, so the default item of its case never acts.
   * - ``cfm_sram_collar.sv:71``
     - ``if`` true (line 72)
     - A BIST read mismatch, which needs a faulty macro. The macro models
       are fault-free and the bench does not reach inside the design. The
       ``test=bist`` run checks that every fail bit stays low.

5. Surviving mutants
====================

The mutant check of the sign-off command was run at both levels with
``signoff run signoff/<level>.toml --only mutants`` on the RTL of 583d005,
first with the bench as committed and then with the directed checks of
Section 5.1 added. The draw depends on the RTL alone, so both runs judge the
same mutants. The following table gives the scores.

.. table:: Mutant scores

   ======== ========= ============= ============= ======
   Level    Draw      Before        After         Bar
   ======== ========= ============= ============= ======
   slice    all       28 of 30      29 of 30      26
   slice    control   19 of 20      19 of 20      14
   top      all       29 of 30      29 of 30      26
   top      control   19 of 20      20 of 20      14
   ======== ========= ============= ============= ======

5.1 Checks added
----------------

Three checks were added to existing runs, so the bench still has 11 runs.
With them the runs take 12.5 s of simulation at the top and 11.4 s at the
slice level (``--only lock,design,bench``), against 40 s allowed. The
Dangjin-CFM Interface states no rate for the data output, so the two output
rate checks of ``test=workload`` use a rate derived from their traffic. The
following table gives the checks.

.. list-table:: Directed checks for mutants
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Case and expected outcome
     - Mutant caught
   * - ``test=early``
     - Eight 8-line steps, one for each short line, park all their
       operands except on the short line before the post arrives. The full
       lines must leave as RESULT beats without ``last``, and the short line
       must carry ``last`` once its remaining operands arrive (Dangjin-CFM
       Interface, Section 4.2).
     - slice 2, ``cfm_slice_slots.sv:299``
   * - ``test=exhaust``
     - On each slice both ways of a set hold posted steps, so a third post
       there waits, while 16 posted 8-line steps stand on the slice. The
       128 first operands of their lines must be taken at the ingress in
       128 cycles, because fragments keep flowing while a post waits
       (Dangjin-CFM Interface, Section 4.2) and a slice takes a first
       operand every cycle (Dangjin-CFM Specification, Section 2.2).
     - top 97, ``cfm_slice_match.sv:781``
   * - ``test=workload``
     - Over the measured window the out port must carry at least 495 beats
       per kcycle, which is 8 RESULT beats for every 16 beats taken at the
       goal of 990 ingress beats per kcycle. A burst of 64 two-line
       single-operand steps with one send each, posted ahead and spread
       evenly over the slices, then makes one RESULT beat per beat taken and
       a completion every second beat. Its 128 beats must leave within 131
       cycles, so that the slices' queues do not fill.
     - none of the draw

Each check was seen to fail on a faulty copy of the RTL built outside the
repository. With ``post_complete`` taking line 1 as full, ``test=early``
failed on a RESULT with ``last`` set on line 7. With the update of
``post_blocked`` inverted in every slice as in mutant 97, ``test=exhaust``
took the 128 first operands in 149 cycles. With the output merge's limit of
done beats in flight lowered from 3 to 2, the burst of ``test=workload``
took 189 cycles, while the workload window still measured 499.0 beats per
kcycle on the out port, because the workload completes a step with one beat
in eight. With the merge granting in one cycle of every three, the window
measured 332.9 beats per kcycle. On the design, ``test=workload`` measures
499.0 beats per kcycle in the window and the burst in 128 cycles.

A burst in which every beat completes a step with a send (single-line,
single-operand steps) leaves the out port at about 750 beats per kcycle (100
beats in 133 cycles), as measured in a trial run outside the bench. It is
not checked, because no output rate is specified for it.

5.2 Survivors
-------------

The following table gives the mutants that survive, with the reason why no
run can see them at the ports of ``cfm_top``. The top bench observes the
slice only through those ports. Slice 97 survived the top bench and is now
caught by the slice testbench of Section 5.3.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Place and change
     - Reason
   * - slice 19
     - ``cfm_add_lane.sv:32``, lane 0, BF16 unit 1: bit 2 of the near-path
       indicator stuck at 1 where the leading-zero count reads it
     - Equivalent. The change matters only when the indicator's leading one
       is bit 1, where the predicted shift becomes 6 instead of 7. The
       larger operand's bit 0 is always zero, so a difference of exactly 1
       marks only indicator bit 0, and a leading indicator bit 1 therefore
       means a difference of 2 or 3. The shift of 6 then leaves the leading
       one below the top bit, and the one-place correction restores the
       same fraction and exponent. A simulation of the lane outside the
       repository compared the unit with and without the change over all
       12,582,912 operand pairs of opposite sign whose exponents are equal
       or one apart, and found no difference. The same harness found
       95,728 differing pairs with the bit stuck at 0.
   * - top 17
     - ``cfm_top_fifo.sv`` through ``cfm_clock_gate.sv:13``, release
       engine's completion queue, entry 7: clock of its gate inverted. The
       sign-off report names the clock net after the dependent-send
       table's macro clock, one of its aliases
     - Equivalent in a simulation without delays. The entry is written on
       the falling edge in the middle of its push cycle instead of the next
       rising edge. The pushed record comes from flops on the rising edge
       and is stable for the whole cycle, so the same value is stored. In
       its push cycle the entry is the tail of a queue that is neither
       empty nor full, or the head of an empty one, which nothing reads,
       so no rising edge samples it between the two capture times. The
       change is one of timing, not of function. A monitor bound to the
       queue in a copy of the bench built outside the repository counted
       236 pushes into entry 7 over the 11 runs, and none into the entry
       that the queue's head held.

The draw at the top moved with the core reset's distribution registers. On
commit e4f29e6 ``--only mutants`` caught 29 of 30 and 20 of 20 at the top,
and top 17 above is the one survivor, now numbered 21. On commit 2f353dd,
where ``rst_n`` asserts these registers, the same run gave the same figures
and the same survivor.

5.3 Slice testbench
-------------------

The slice's ``mbist_done`` reaches the top only through the AND with the top
controller's done flag, so no run of the top bench can see a slice done flag
that the core reset leaves set (slice 97). The slice testbench ``cfm_slice_tb``
drives ``cfm_slice`` alone, with the datapath inputs idle, and is listed as
an extra bench in the slice's sign-off configuration. Its one run
(``test=bist``) checks the behaviour of the Dangjin-CFM Specification,
Section 4.2. ``mbist_done`` must rise within 2,568 cycles of a start edge
(2,562 as measured) and hold while the start level stays high. It must fall
at a new start edge and at a restart in mid-run, and be low after every core
reset, including one that ends with the start level high and one in mid-run.
``mbist_fail`` must stay low throughout. The run takes about 0.1 s.

On the mutated slice the run fails on mutant 97, at the first check after
the power-up reset from an all-ones start, and after the core reset that
follows a finished run from an all-zeros start. The extra bench counts for
the mutant and coverage checks but not at a release, where the top bench
alone catches 19 of the 20 control mutants of the slice.

The following table gives the figures with the slice testbench, from runs of
``signoff run signoff/<level>.toml --only mutants``, ``--only coverage`` and
``--only lock,design,bench`` on commit c8730dc. The lock check found no
locked limits beside that checkout and was not applicable.

.. table:: Figures with the slice testbench

   ======== ==================== ================================= ===========
   Level    Check                Result                            Bar
   ======== ==================== ================================= ===========
   slice    mutants, all         29 of 30 (survivor 19)            26 of 30
   slice    mutants, control     20 of 20                          14 of 20
   slice    lines                873 of 880, 99.2%                 90%
   slice    branches             311 of 318, 97.8%                 90%
   slice    bench                11 runs pass, 11.2 s              40 s
   top      mutants, all         29 of 30 (survivor 17)            26 of 30
   top      mutants, control     20 of 20                          14 of 20
   top      lines                1396 of 1403, 99.5%               90%
   top      branches             611 of 618, 98.9%                 90%
   top      bench                11 runs pass, 9.9 s               40 s
   ======== ==================== ================================= ===========

The top's draw set aside two mutants by the command's rule for RAM pins and
drew others in their place. The slice testbench adds no line or branch at the
slice level, and the seven gaps of Section 4 remain.

6. Repaired post and command paths
==================================

The sections above record release 1.0. The RTL was then changed in its post
path, its commands and its cancels, whose rules the Dangjin-CFM Interface
gives in Sections 4.2, 4.3 and 4.7. This section gives the figures of the
changed RTL, with the bench of commit 7a07dc9.

6.1 Runs
--------

The following table gives the runs of the sign-off command, all on commit
7a07dc9, with no change to the RTL, the bench or the configurations. The
lock check found no locked limits beside the checkout and was not
applicable.

.. table:: Runs on the changed RTL

   ======== ======================================================================
   Level    Command
   ======== ======================================================================
   top      ``signoff run signoff/cfm_top.toml --only lock,design,bench,coverage``
   slice    ``signoff run signoff/cfm_slice.toml --only lock,design,bench,coverage``
   slice    ``signoff run signoff/cfm_slice.toml --only lock,design,bench,mutants``
   ======== ======================================================================

The same commands on commit 7b5a694, which has the same RTL and the bench
without the cases of Section 6.3, gave the figures in the column headed
7b5a694 below. The slice's mutant check of that column ran on e4fcbd2, which
differs from 7b5a694 only in documents and the pending list. The top's mutant check was run there with ``--only mutants``
and was not run again on 7a07dc9. The CI run on commit ad90e9a, whose RTL
and bench equal 7a07dc9's, ran the mutant check at both levels with
``--only mutants``: the top caught 29 of 30 (1 set aside) and 18 of 20
(survivors 21, 105 and 107), and the slice 29 of 30 and 20 of 20
(survivor 18).

6.2 Coverage
------------

The following table gives the coverage of the changed RTL. Two points in
constant functions, or in code that parameters switch off, are not counted
at either level.

.. table:: Coverage of the changed RTL

   ======== ========= ==================== ====================== ======
   Level    Measure   7b5a694              7a07dc9                Bar
   ======== ========= ==================== ====================== ======
   top      lines     1602 of 1614         1607 of 1614, 99.6%    90%
   top      branches  697 of 705           699 of 705, 99.1%      90%
   slice    lines     952 of 964           957 of 964, 99.3%      90%
   slice    branches  351 of 359           353 of 359, 98.3%      90%
   ======== ========= ==================== ====================== ======

Both levels pass. The bench has 12 runs, which took 19.1 s of simulation
together at the top, against 40 s allowed. The longest is ``test=bist`` at
4.1 s, and ``test=exhaust,waiting_post,cancel_slot``, which holds the new
cases, takes 2.9 s.

6.3 Directed cases
------------------

Three branches of ``cfm_slice_match`` and four mutants of the slice were
missed by every run on 7b5a694. Directed cases for two of the branches and
for all four mutants were added to the run
``test=exhaust,waiting_post,cancel_slot``, and a case for the third branch
was later added to ``test=cancel,cancel_held``, so the bench keeps 12 runs. The reference model holds the
slot and the entry of a completed step until the bench signals the step's
retire, where the bench has held the last line in the slice, and a cancel of
such a step marks the entry cancelled and leaves the slot to the retire
(Dangjin-CFM Interface, Section 4.2). The following table gives the cases.

.. list-table:: Directed cases for the changed RTL
   :header-rows: 1
   :widths: 16 60 24

   * - Test
     - Case and expected outcome
     - Reached or caught
   * - ``cancel_slot``
     - Slots 0 to 15 of one slice hold parked steps, a posted step P of two
       single-operand lines takes slot 16, and slots 17 to 31 are parked.
       With ``out_ready`` low, eight RESULT beats of another slice fill the
       top's output path and two NO_SLOT spills fill the slice's return
       stage, so P's two lines are decided and wait in the slice's output
       queue. A cancel of P must act (CMD_MISS_COUNT unchanged), and a new
       key sent before ``out_ready`` rises must spill NO_SLOT. P must then
       complete with its ``last`` line and both sends. After its retire a
       fragment of P must spill CANCELLED and the next new key must park.
     - ``cfm_slice_match.sv:752`` (else), ``:786`` (if), slice 98
   * - ``cancel_slot``
     - Slot 0 holds a posted step that misses one operand and slots 1 to 31
       hold parked steps. Slot 1 is freed by a post that completes its step,
       then a cancel frees the parked step of slot 5. Two new keys must
       park in slots 1 and 5 in that order, so a post of a new key, which
       finds no free slot, must evict the first of them (SPILL_LINE with
       cause 0 of its key, EVICT_COUNT one higher).
     - slice 97
   * - ``waiting_post``
     - Posts A and B fill a set of one slice and W waits there. In each of
       40 rounds a one-line step C of the slice completes, so its retire
       makes W fail again, and a post F of another set of the slice is
       offered 0 to 39 cycles after C's operand is taken. F must go in
       wherever it meets W's retry, so its operand, sent once F is taken,
       must complete it with a RESULT carrying ``last``.
     - slice 91
   * - ``cancel_held``
     - Posts A and B fill a set Z of one slice, and post K to set Z waits
       in the slice's waiting register and is cancelled there. In each of
       10 rounds A's one operand is sent and the release of K is written 0
       to 9 cycles later, so that the release reaches the slice before,
       with and after the retire of A that unblocks K. In the middle rounds
       K's lookup follows the release's and is dropped in flight. In every
       round the release must act (CMD_MISS_COUNT unchanged), STATUS must
       read 0, and once B completes two new keys of set Z must park and a
       third spill NO_WAY, so K holds no way (Dangjin-CFM Interface,
       Section 4.3).
     - ``cfm_slice_match.sv:649`` (if)

Each case was seen to fail on a faulty copy of ``cfm_slice_match.sv``
built outside the repository with assertions off, so only the bench's port
checks could catch it. The following table gives the copies and the
first miss of each.

.. table:: Faulty copies

   ============================================ ==================================================
   Fault                                        First miss
   ============================================ ==================================================
   bit 4 of the slot read by the cancel's       the new key's NO_SLOT spill never came, and the
   last-line check held at 0, as slice 98       key parked
   the retire of a cancelling slot does         the new key after the retire spilled NO_SLOT
   nothing                                      instead of parking
   a cancel of a complete step frees its slot   the new key's NO_SLOT spill never came
   at once
   ``free_from_way`` low for a cancel that      the post evicted the step in slot 5, an
   frees, as slice 97                           unexpected SPILL_LINE
   ``post_wait`` set by a failed retry of the   F's RESULT never came within 3,000 cycles
   waiting post, as slice 91
   a held post dropped while its lookup is in   a new key of set Z spilled NO_WAY where it should
   flight is decided all the same               park (``unexpected SPILL_FRAG ... reason=1``), in
                                                4 of the 10 rounds, and no earlier test missed
   ============================================ ==================================================

With this case, the retimed rounds of ``cancel_slot`` and
``ahb_after_reset`` and the check at the end of every test (Design repairs
after release 1.0, Section 1), the commands of Section 6.1 on commit
553616b gave the following figures. Both levels pass every check that was
run.

.. table:: Figures with the later test checks

   ======== ========= ==================== ====================== ======
   Level    Measure   7a07dc9              553616b                Bar
   ======== ========= ==================== ====================== ======
   top      lines     1607 of 1614, 99.6%  1608 of 1614, 99.6%    90%
   top      branches  699 of 705, 99.1%    700 of 705, 99.3%      90%
   slice    lines     957 of 964, 99.3%    958 of 964, 99.4%      90%
   slice    branches  353 of 359, 98.3%    354 of 359, 98.6%      90%
   ======== ========= ==================== ====================== ======

The 12 runs of the top simulate 212,170 cycles, against 194,513 on 516d8e1,
and took 37.0 s of simulation, against 32.9 s for 516d8e1 measured the same
day on the same shared machine and 40 s allowed. ``test=cancel,cancel_held``
grew from 33 to 46 us of simulated time, mostly for the releases of the
slot cycles, and ``test=reset_ahb,ahb_after_reset`` from 22 to 29 us.

The top's mutant check, ``signoff run signoff/cfm_top.toml --only mutants``
on 553616b, caught 29 of 30 (1 set aside) and 17 of 20, against 29 of 30
and 18 of 20 in the CI run on ad90e9a, with the same RTL and so the same
draw. Control mutant 92 survived there as well as 21, 105 and 107. It holds
``waiting_older`` of slice 1 when a post moves to the waiting register, so
a cancel taken while that post is being decided misses it. The bench of
516d8e1 caught it in ``cancel_races_post`` only through the phase of
``hclk`` against ``clk`` at one round, which the longer ``test=cancel``
moved, and a second sweep with the posts pushed in the other half of
``hclk`` did not restore it.

The case ``cancel_meets_lookup`` of ``test=cancel,cancel_held`` now meets
that window in every slice whatever the phase at which the test starts.
Posts A and B fill a set of the slice. Each round starts on an ``hclk``
edge that falls 0.25 to 0.375 ns after a ``clk`` edge, so the cancel's CMD
write, started 30 ``hclk`` cycles later, reaches the slice on the same
``clk`` edge of every round. Three posts of A, which are rejected, and a
post K of A's set are offered 33 to 37 ``clk`` edges after the round's
edge, so K is taken before the CMD write. At 35 edges the slice takes K two
edges before the cancel, which then arrives while K is in its lookup. In
every round the cancel must mark K, the release must drop it, STATUS must
read 0 and CMD_MISS_COUNT must not change (Dangjin-CFM Interface, Section
4.3). A faulty copy of ``cfm_slice_match.sv``, built outside the repository
with ``waiting_older`` left unloaded when the waiting register loads in one
chosen slice, failed at 35 edges for each of the four slices, for slice 1
with ``STATUS reads 00000004 after the release of K in slice 1, offered 35
clk edges into the round, expected 00000000``. The top's mutant check on
c04aa88 caught mutant 92 in ``test=cancel,cancel_held`` with the same line
and ``CMD_MISS_COUNT, K in slice 1 offered 35 clk edges into the round
reads 00000008, expected 00000006``, for 29 of 30 (1 set aside) and 18 of
20 (survivors 105 and 107 in control logic, 21 in the whole draw).

The case adds 3,944 cycles, so the 12 runs of the top simulate 216,114. On
c04aa88 they took 34.0 s of simulation and ``test=cancel,cancel_held`` 5.1 s
for 50 us of simulated time. The machine was less loaded than for the 37.0 s
above, and in proportion to its cycles the case adds about 0.7 s to that
figure. Coverage is unchanged at 1608 of 1614 lines and 700 of 705 branches
at the top and 958 of 964 and 354 of 359 in the slice, and both levels pass
every check that was run. The window sits 35 edges into the round only at
the ``clk`` period of 1.176 ns, so a run at another period places the cancel
elsewhere and may miss the window.

6.4 Remaining gaps
------------------

The following table gives the branch that no run reaches in the changed
RTL, at both levels. The gaps of Section 4 at ``cfm_add_lane.sv:249``,
``cfm_slice_buffer.sv:123`` and ``:139`` and ``cfm_sram_collar.sv:71``
remain, for the reasons given there. None is excluded. The held post
dropped in flight at ``cfm_slice_match.sv:649`` is now reached by the case
of Section 6.3. The reason once given for it held only for the post
register. A post in the waiting register is issued right behind a command
whenever a retire has just unblocked it, which is the case's timing.

.. list-table:: Uncovered branches of the changed RTL
   :header-rows: 1
   :widths: 22 14 64

   * - Place
     - Branch
     - Reason
   * - ``cfm_slice_match.sv:786``
     - implicit ``else``
     - A retire that finds its slot neither posted nor cancelling. A retire
       is requested only when the last line of a step leaves the output
       queue, and the slot is posted or cancelling from the step's post
       until then. This is argued from the RTL and was not proved.

6.5 Surviving mutants
---------------------

The following table gives the mutant scores of the changed RTL. The draw
depends on the RTL alone, so the runs before and after the cases of Section
6.3 judge the same mutants at each level.

.. table:: Mutant scores of the changed RTL

   ======== ========= ===================== ===================== ======
   Level    Draw      7b5a694               7a07dc9               Bar
   ======== ========= ===================== ===================== ======
   slice    all       29 of 30              29 of 30              26
   slice    control   17 of 20              20 of 20              14
   top      all       29 of 30              not measured          26
   top      control   18 of 20              not measured          14
   ======== ========= ===================== ===================== ======

Slice mutants 91, 97 and 98 are caught by ``test=exhaust,waiting_post,cancel_slot``
on 7a07dc9. The following table gives the mutants that survive, at the top
as measured on 7b5a694, each with the reason why no run can see it at the
ports of ``cfm_top``.

.. list-table:: Surviving mutants of the changed RTL
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Place and change
     - Reason
   * - slice 18
     - ``cfm_add_lane.sv:32``, lane 0, BF16 unit 1: bit 2 of the near-path
       indicator stuck at 1 where the leading-zero count reads it
     - Equivalent. This is the change numbered slice 19 in Section 5.2, in
       a file that has not changed since, and the argument and the
       exhaustive comparison given there hold for it.
   * - top 21
     - ``cfm_clock_gate.sv:13``, release engine's completion queue, entry
       7: clock of its gate inverted
     - Equivalent in a simulation without delays. This is the change
       numbered top 17 in Section 5.2, and the argument given there holds
       for it.
   * - top 105
     - ``cfm_slice_match.sv:663``, slice 1: ``unblock`` held at 0 in the
       arms of a post decision below the hit arm
     - Equivalent at the ports. Of those arms only the two that take over
       a parked step's way for a cancelled post set ``unblock``, and they
       free that step's slot. A post still waits after that only if it
       needs a way of its own set, whose ways then hold no parked step,
       or, not being cancelled, a slot while no slot holds a parked step.
       The taken-over way is in a set with a parked step, so it is not the
       waiting post's set, and a parked step exists, so the waiting post
       does not wait for a slot. A retry would fail again and change
       nothing. A second post held in the post register was already
       unblocked by the retire or command that let the waiting post be
       decided.
   * - top 107
     - ``cfm_slice_match.sv:663``, slice 0: ``slot_write`` of the post
       decision's hit arm held at the value that the fragment part of the
       decision gives
     - Equivalent. The decision stage holds exactly one operation, so the
       fragment part leaves ``slot_write`` at its default 0 whenever a post
       is decided, and the hit arm writes no slot either. The proof of the
       sign-off command did not finish within its time.
