.. ======================================================================
.. index.rst
.. Index of the Dangjin-CFM documents
.. ======================================================================

==============================
Dangjin-CFM Documents
==============================

Dangjin-CFM is the collective fragment matcher of the SmartNIC's collective
offload engine, built in ASAP7 at 850 MHz as a top level with four hardened
match slices. Its RTL is frozen at commit 9fbb0eb, after the first full
pass through layout and sign-off asked for its last changes (the output
merge's queue and the registered slice readies of the post path). A later
RTL change is made only for a reason that its commit gives, and Section 2
lists those made so far.

1. Documents
============

The following table lists the documents.

.. table:: Documents

   ================================== =========================================================
   Title                              Contents
   ================================== =========================================================
   Dangjin-CFM Specification          levels, data flow, pipeline, queue sizing, clocks,
                                      resets, modes, test, power, clock tree and floorplan
   Dangjin-CFM Interface              ports, formats, operation, ordering, registers and test
                                      access, as seen from outside the block
   Dangjin-CFM Integration Notes      port budgets, reset and firmware sequence, scan and TAP
                                      use, power and hand-off views
   Dangjin-CFM TAP Instructions       TAP instruction and data registers, BIST sequence
   Dangjin-CFM Protocol Models        Murphi models of the match protocol, what they check
                                      and what they leave out
   Dangjin-CFM Design Review          findings on the plan, their fixes and their coverage
   Dangjin-CFM Bench Coverage         line and branch coverage of the bench at both levels,
                                      and the reasons for each gap
   ================================== =========================================================

2. RTL changes after the freeze
===============================

Fourteen changes have been made to the RTL since the freeze. The first
eleven are in the top level and are in release 1.0. The last three, after
the release, mend faults that the Dangjin-CFM Design Review gives in rows V1
to V5, and one of them changes the slice's match and slot units. The shared
package changed only in the TAP's IDCODE constants. The following table
gives the changes in the order in which they were made, with the reason
that each commit gives.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 9 45 46

   * - Commit
     - Change
     - Reason
   * - b3a02ff
     - The command pending flag to the ``hclk`` synchronizer
       (``u_ahb.u_pending_sync``) is a register of its own
       (``u_command.pending_q``) instead of the OR of the four ``cfg_valid``
       flops.
     - The top's crossings check rejects logic ahead of a synchronizer's
       first stage.
   * - ba2f5aa
     - Return stages ``u_return_0`` to ``u_return_3`` (``cfm_top_return``)
       register every slice output that leaves its column, in the south band
       under the column. The result and completion buses pass a two-entry
       skid buffer, and a result reaches ``out_valid`` one edge later.
     - The row channel shrinks to 12 um, so the north slices' buses drop over
       the south slices to the band. The clean-checkout pass missed setup
       into the merge's queue entries from the slices' result buses.
   * - 43764d7
     - The output register ``u_out`` (``cfm_top_out``), a two-entry skid
       buffer at the east edge, drives ``out_valid``, ``out_header`` and
       ``out_data``. The completion record and the spill and done counter
       events move from the merge into it, so they still follow the transfer
       at the port.
     - ``out_data`` missed its output budget in the clean-checkout pass, on
       the path from the merge's read pointer through its queue's entry
       select.
   * - 701560b
     - ``ahb_hreadyout`` is high while ``hresetn`` is low, and low from the
       release until the bus reset synchronizer (``u_bus_reset``) lets the
       slave out of reset.
     - The AHB-Lite protocol has a slave hold HREADYOUT high in reset, and
       the block drove it low.
   * - 463d9e8
     - The MBIST fail flags (``u_mbist.status_fail``) are loaded on the edge
       that raises done and have no reset, so they hold through a core reset
       until the next run ends.
     - A core reset cleared the fail flags while the TAP's synchronized done
       could still read high, so a Capture-DR of MBIST_STATUS could read
       done with cleared fail bits, a false pass.
   * - c06e9a2
     - ``cfm_top`` has the parameter ``IDCODE_MANUFACTURER`` (default
       11'h059), which sets IDCODE bits 11:1.
     - The JEDEC manufacturer code is set at chip integration, and a package
       constant could only be changed by editing the RTL.
   * - f8a7df6
     - The spill register ``u_spill_stage`` (``cfm_top_spill``), a two-entry
       skid buffer in the band, stands between the ingress spill queue and
       the merge. A spilled fragment reaches ``out_valid`` one edge later.
     - The clean-checkout pass missed setup from the spill queue's read
       pointer through the whole band into the merge's queue entries, a path
       that the return stages did not touch.
   * - c1d30c2
     - The post path ``u_post`` registers the slices' ``post_ready`` in the
       west column again and drives ``post_valid`` from a registered one-cycle
       offer (``offer_q``), launched only when no post was offered in this
       cycle or the last. The command register goes back to its own
       handshake, with ``cfg_valid`` from ``valid_q`` held until the slice's
       ``cfg_ready``. Neither ready passes the return stage any longer.
     - With the readies registered in the return stages, a cycle on the post
       and command paths held two long wires. The worst flat setup path of
       the clean-checkout pass ran from the post path's registered ready
       through its offer gating into a slice.
   * - 6b65bd9
     - The merge's queue entries (``u_merge.entry``) and the output register
       (``u_out``) store 59 header bits, and ``out_header`` bits 63:62 and
       59:57 are driven low.
     - Those bits are zero in every beat. Synthesis folded the registers that
       held them into one flop named after one RTL bit and driving another,
       so the top's RTL check found four ``out_header`` bits different and 23
       registers without a partner.
   * - c7d1952
     - Five distribution registers on ``clk`` (``u_top_reset`` and
       ``u_slice_reset``, one bit for each slice) take the synchronized core
       reset to the top's own units and to each slice.
     - No one net of the core reset spans the die any longer: flat timing
       read -172.4 ps into slice 3 from the synchronizer's output.
   * - 2f353dd
     - The five distribution registers are kit flops set through their set
       pins by ``rst_n``, as the synchronizer's flops are, and still release
       on the third ``clk`` edge after ``rst_n`` rises.
     - Registers loaded only on a ``clk`` edge left the top's units and the
       slices running from their start state until that edge, and the
       top's gate-level bench failed on it.
   * - 9bb56fe
     - The register block withholds the acknowledge of a request that fell
       while it executed, and enters a core reset through a synchronizer of
       its own. The release engine and the ingress hold each table access's
       index, data and write bit in flops without reset, with one flop for
       each macro's write enable.
     - After ``hresetn`` alone the first core-register access was answered
       by an abandoned request's acknowledge and never performed. A core
       reset that reached the register block an edge before the release
       engine overwrote other entries of the dependent-send table.
   * - 5215b3a
     - Each slice moves a post that must wait to a waiting register and
       takes the next post, decides a command against its held posts as
       well as its table, enters a cancelled post as a cancelled entry, and
       frees a cancelled step's slot in the cancel's own decision, issuing a
       command only with its pipeline and slot sequencer idle. New slice
       ports ``post_cancelled``, ``post_waiting`` and ``cfg_held``.
     - A waiting post held back every later post, even those whose steps it
       depended on, and the block deadlocked with nothing at the ports to
       show it. A cancel freed its slot only after its line walk and a
       retire, so new keys spilled NO_SLOT in between.
   * - d0713e2
     - The post path compares each command's key with the posts that it
       holds, marks a held post cancelled or drops a cancelled one, and
       passes the flag to the slice. The command register waits for that
       result and sends every command with ``cfg_held``. STATUS bit 2 shows
       a post waiting in a slice.
     - A cancel issued after its post was accepted overtook the post held
       in the top's path and missed, and the post then stayed posted for
       ever.

3. Release 1.0
==============

Release 1.0 is commit 57ad3e3. ``make signoff`` ran once from a clean
checkout of it, and the release 1.0 pass record among the run records
gives its stages, both levels' sign-off verdicts and the project's
checks. The slice is signed off; the top is not, and the README lists
its open items with their figures. The hand-off views that ``make
handoff`` builds from that checkout are listed in the Dangjin-CFM
Integration Notes, Section 6. The commits after 57ad3e3 that change the
flow or the RTL are not in release 1.0.
