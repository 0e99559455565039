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
RTL change is made only for a failing sign-off check or bench run, which
its commit names. One has been made since: the command pending flag into
the hclk synchronizer became a register of its own (commit b3a02ff), for
the top's crossings check. The following table lists the documents.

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
   Dangjin-CFM Design Review          findings on the plan, their fixes and their coverage
   Dangjin-CFM Bench Coverage         line and branch coverage of the bench at both levels,
                                      and the reasons for each gap
   ================================== =========================================================
