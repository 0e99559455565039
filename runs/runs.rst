.. ======================================================================
.. runs.rst
.. Table of implementation runs
.. ======================================================================

==============
Run table
==============

Each row is one run of the flow that decided something. Timing is at the
slow corner (ASAP7 SS) with ideal clocks, scan flops, clock gates, 5% OCV
and the specification's uncertainty, on placement parasitics. Cells are
placed standard cells without taps, fill or macros. Overflow and DRC need a
global and a detailed route, which no run has reached.

.. table:: Runs

   ===================== ========= ======== ============ ========= ========== ========= ==================== ========
   Run                   Stage     WNS (ps) TNS (ps)     Hold (ps) Overflow   DRC       Die (um)             Cells
   ===================== ========= ======== ============ ========= ========== ========= ==================== ========
   slice, first          placement -1584    -8,353,648   -7.6      not run    not run   192.2 x 137.2        59,510
   slice, fanout trees   placement +9.2     0            -7.6      not run    not run   191.4 x 136.6        58,970
   top, first            placement -676.9   -14,915.6    -7.4      not run    not run   514.9 x 367.7        TOP1
   top, latest           placement -263.9   -17,372.6    -7.4      not run    not run   514.9 x 367.7        22,793
   ===================== ========= ======== ============ ========= ========== ========= ==================== ========

The records of the runs are in the placement records of each level and in
the LANES trial.
