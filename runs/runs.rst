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
   slice, CI at 96c5b4e  placement +1.4     0            -7.6      not run    not run   190.1 x 135.5        53,902
   top, first            placement -676.9   -14,915.6    -7.4      not run    not run   514.9 x 367.7        22,793
   top, second           placement -263.9   -17,372.6    -7.4      not run    not run   514.9 x 367.7        22,793
   top, third            placement -194.6   -3,239.2     -7.4      not run    not run   514.9 x 367.7        22,779
   top, channel blockage placement -234.7   -2,035       -7.4      not run    not run   511.9 x 365.6        24,795
   ===================== ========= ======== ============ ========= ========== ========= ==================== ========

The first two slice rows are on RTL from before the slice's last changes.
The records of the runs are in the placement records of each level and in
the LANES trial. The top's rows are runs of the working tree that CI does
not repeat.
