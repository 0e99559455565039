.. ======================================================================
.. ninth_pass.rst
.. Regional clock buffers, slice input slew and strap columns
.. ======================================================================

===========
Ninth pass
===========

This pass ran the top from its tree stage to sign-off in a clone of
commit f87c098, on the top's placement and the routed slice of the
eighth pass, copied in with their folders. make found the slice's stages
up to its GDS and the top's up to placement current by the content of
their inputs, and wrote the slice's views again, since their script
changed. It is therefore not a clean-checkout pass. The slice's sign-off
run was repeated at this commit. Setup is at SS and hold at FF.

1. Ungated registers under regional buffers
===========================================

At the eighth pass's tree stage the ungated registers arrived from 520 to
749 ps at SS against a mean of 540.8 ps, 470 registers more than 58.8 ps
late. One ingress register (``u_ingress.frag_valid[3]``) stands in the row
channel at y 226 um, and the builder's H-tree over the ungated registers
took the centre of their bounding box, at y 117 um over the slices. Its
branches ran down to the band and the east column over long wires.

The top's tree stage now splits those registers into 60 um squares, each
under a clock buffer at its registers' centroid, which the builder
balances with the clock gates (commit 687402f). The following table
gives the tree stage on the same placement, read from the database with
placement parasitics.

.. table:: Register clock arrival at the tree stage, SS

   ===================================== ============== ==============
   Figure                                Eighth pass    Ninth pass
   ===================================== ============== ==============
   Mean arrival                          540.8 ps       527.3 ps
   Range                                 485.1-748.8 ps 490.0-590.1 ps
   Registers beyond 58.8 ps of the mean  470            1
   Mean at FF                            not read       345.6 ps
   ===================================== ============== ==============

The one register beyond the limit is ``frag_valid[3]`` (62.8 ps late). The
tree stage's database holds 9,698 hold delay cells (9,480 in the eighth
pass), nearly one for each scan hop under the 25 ps margin. The stage's
log reports 25, and the trial that decided the change reported 82, which
is the figure in the commit's message. That count is the repair's last
table, not the cells in the database.

2. Slew into the slices
=======================

Flat timing of the eighth pass missed setup by 177.8 ps on 15 endpoints,
``u_command.cfg_key[34]`` into ``u_slice_2``. One ``BUFx3`` drove two slices
over 380 um, mostly on M2 and M3 (84.1 fF, 9.9 kOhm), and the slice's port
delay cell saw 1,465.7 ps of slew:

.. code-block:: text

   place15388/Y (BUFx3_ASAP7_75t_L)             120.8   62.7
   u_slice_2/hold6994/A (HB4xp67_ASAP7_75t_L)  1465.7  489.2  1317.6 v
   u_slice_2/hold6994/Y (HB4xp67_ASAP7_75t_L)    98.9  369.9  1687.5 v

The slice's timing views gave its inputs no ``max_transition``, so neither
the top's repair nor its sign-off judged these wires. With a 20 ps slew
put on the five worst port cells in the same session, the worst path read
+126.7 ps. The views stage now writes the kit's ``default_max_transition``
(320 ps) on every input pin (commit e071b09). The tree stage's repair then
buffered 1,144 nets with 2,117 buffers (369 nets and 279 buffers in the
eighth pass), and the global route's 1,238 nets with 2,623.

Flat timing now also fails on any pin over its slew limit, and the
hierarchy case holds a slow slice that fails for that reason alone
(commit 1fae845).

3. Strap columns
================

The eighth pass's router left ``net15484`` on a VDD strap's M7 track over
``u_slice_1`` (4 violations, a VDD to VSS short in LVS). Over a slice only
M7 is free, and a 0.544 um strap bars about eleven tracks with the wide
wire spacing. The global router counts tracks by their centres and gave
35 gcell columns one or two tracks where the detailed router has none. The
incremental route after repair put the net into one of them for 205 um.

The top's global route now closes those 35 columns by M7 obstructions,
fails if a guide still runs along one, and removes the obstructions before
the database is written (commit f87c098). On the eighth pass's guides the
check finds ``net15484``; on this pass's it found none.

A routed-database trial on the eighth pass's top destroyed only that
net's wires and routed again at 4 threads. Pin access took 4 minutes, and
the first pass ran over the whole block (804 violations at half of it,
after 27 minutes). It stopped after 32 minutes with DRT-1231 on
``u_release.u_records.g_entry[1].entry_q[6]/D``, a pin of a net not touched.

4. Results
==========

The global route ended with no overflow (1.6 minutes), and the detailed
route with no violation after its tenth pass (1 hour 21 minutes, peak
30.2 GB). The following table gives the sign-off runs.

.. table:: Sign-off of the ninth pass

   ================ ============================= ===============================
   Check            Eighth pass                   Ninth pass
   ================ ============================= ===============================
   slice            SIGNOFF PASS, 28 checks       SIGNOFF PASS, 28 checks
   top slack        -5.4 ps setup, +2.3 ps hold   met in every mode and corner
   top clocks       161 port registers, 9 slew    port skew met; 7 slew pins,
                    pins (164.4 ps at TT)         144.3 ps at TT
   top electrical   26 pins, up to 378.4 ps       22 pins, up to 402.3 ps at SS
   top routing, LVS 4 violations, one short       pass
   flat timing      setup -177.8 ps               setup and hold met; 22 slew
                                                  pins at SS, 5 at FF
   ================ ============================= ===============================

The top's run reads SIGNOFF FAIL with 24 checks passed. Slack, routing
and LVS fail only because their pending rows still stood. Scan shift and
capture pass on all 6 top chains and 8 slice chains, March C- on all 19
macros, and the scan hop and floorplan checks pass. The targets script
misses one row: the top's own cells after the tree, 42,181 against
38,400 + 5% (10,514 hold delay cells apart), which the slew repair into
the slices added. The corrected plan does not yet count those repeaters.
The slew pins over the limit and the clock slew pins have not been read
one by one, and ``make handoff`` was not run on this pass.
