.. ======================================================================
.. tenth_pass.rst
.. First layout of the repaired RTL, stopped in the slice's route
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
input. The pass was stopped with the session, in the slice's detailed
route, so neither level reached sign-off. It shared the machine with the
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

The slice's detailed route started at 06:19. The router's log read
29,992 violations after its first pass, 4,763 after the second and 3,487
after the third. The release pass's slice started from 20,464 and reached
0 after seven passes.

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

The slice's detailed route did not finish, and nothing after it ran at
either level: the top's tree stage (which waits for the routed slice's
views), both sign-off runs with the bump feed and the sustained power
window, scan capture hold after the trees, flat timing, the final-netlist
simulations and the hand-off views.
