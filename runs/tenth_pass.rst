.. ======================================================================
.. tenth_pass.rst
.. First layout of the repaired RTL, stopped in the slice's route ECO
.. ======================================================================

===========================================
Tenth pass: first layout of the repairs
===========================================

``make signoff`` ran in a clean clone of commit d0713e2, the first commit
with every RTL repair of the design repairs record, from 05:57 UTC on 15
cores. Its flow stages also hold the top's port buffers (commit 022e5f3),
the tree stage's gate split (commit 96742f2), the scan capture and flow
constraints, the abstract's keep-out and the bump feed, none of which had
been routed before. The clone later took the bench, the design files, the
documents and the pending list of commit ad90e9a, which change no flow
input. The slice's detailed route ended with 9 violations, and the pass was
stopped with the session in the slice's route ECO, so neither level
reached sign-off. It shared the machine with the
bench, mutant and CI runs of the same session, and its slice route ran
about half as fast as the release pass's.

1. Stages reached
=================

The following table gives the figures of each stage. Setup is at SS and
hold at FF, from each stage's own report. Cells are placed standard cells
without taps, fill or macros.

.. table:: Tenth pass by stage

   ======== ================ ========== ======== ========== ======== ===========================
   Level    Stage            Setup ps   TNS ps   Hold ps    Cells    Other
   ======== ================ ========== ======== ========== ======== ===========================
   slice    placement        +61.0      0        +18.6      55,817   die 190.51 x 136.08 um
   slice    clock tree       +24.3      0        +8.4       61,601
   slice    global route     +14.9      0        +9.8       61,938   0 overflow
   top      placement        +85.6      0        +19.9      37,604   896 port buffers
   ======== ================ ========== ======== ========== ======== ===========================

The slice's detailed route ran from 06:19 to 09:07 (2 h 48 min, twelve
threads beside other runs). The router's log read 29,992 violations after
its first pass, 4,763, 3,487 and 56 after the next three, and 9 at its
end, where the release pass's slice reached 0 after seven passes. The 9
are metal spacing, a short and end-of-line keep-outs on M3 and M5 between
clock clones of the input queue's entry gates (``clknet_0_u_queue.g_entry\[19\].entry_clock_clone_4``
and others), signal nets and VDD, in two spots near (84, 59) and (57, 49) um:

::

   violation type: Short
     srcs: net:net4560 net:clknet_0_u_queue.g_entry\[19\].entry_clock_clone_4
     bbox = (84.1440, 59.2530) - (84.1680, 59.2670) on Layer M5

The route ECO stage, which reroutes the nets of the last violations, then
stopped at once:

::

   route_eco: round 1, 9 violations on 7 nets
   Error: route_eco.tcl, 64 route_eco: build/cfm_slice/7_route_drc.rpt names net
   clknet_0_u_queue.g_entry[13].entry_clock_clone_2, which the database does not have

The stage read the report's sources as a Tcl list, which drops the
backslashes of the escaped brackets that the database keeps in the name.
The stage had never run with violations left before. Commit 60b4cd1 reads
the sources as words, and on this report the stage then finds all 7
nets. Run again from the routed database at 09:21 with that fix, the
stage destroyed the 7 nets' wires and started the router over the whole
slice, as the earlier ECO trials had: its first pass read 416 violations
at 40%, 650 at 60% and 1,080 at its end (09:49), on a layout whose only
change was the 7 nets. The pass was stopped in its second iteration.
``make signoff`` had meanwhile gone on with every step that did not need the
slice's GDS and ended with its verdict, which failed as it should: no
SIGNOFF line at either level, the final-netlist simulations, flat timing,
targets and scan hops without their inputs, and the four-state check and
both floorplan checks passed.

2. Findings
===========

The slice's floorplan sized the die from the synthesized cells at 54%.
The repairs grew the cells by 0.6%, so the die rounded up by a row pair and
a site to 190.51 x 136.08 um, 25,924.6 um2 against the locked die-area goal
of 25,764 um2. The slice's sign-off would fail its goals check on this
layout. Commit 048a9f5 holds the die at the frozen outline of 190.08 x
135.54 um whenever the computed one is larger. A placement of that commit
in a separate clone came out at 190.08 x 135.54 um with a starting
utilization of 0.540, and its floorplan and scan check passed 27 of 27.

The top's cells at placement, 37,604, include 896 port buffers and are
over the plan's 35,500 + 5% (37,275). The plan's derivation does not yet
count the port buffers.

The repaired decision stage, which synthesis had put about 20 to 50 ps
later, still met setup by 14.9 ps at the slice's global route, against
26.5 ps in the release pass.

3. Not run
==========

The slice's route ECO did not finish, and nothing after it ran at either
level: the top's tree stage (which waits for the routed slice's
views), both sign-off runs with the bump feed and the sustained power
window, scan capture hold after the trees, flat timing, the final-netlist
simulations and the hand-off views.
