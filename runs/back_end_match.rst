Back end of the match
=====================

The match was taken through synthesis, floorplan, placement and the clock tree with the RTL that
stood in ``rtl/match`` while its setup fix was still being made there, on 4 threads. The RTL
changed three times during the work, and each change started the flow again from synthesis. The
run below used the last of them. It stopped during hold repair after the clock tree, for lack of
time, so there is no routed database, GDS or view of the match, and no sign-off run was made.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P2, earlier RTL
     - this run
   * - WNS, TNS
     - -291 ps, -311 ns
     - -135.5 ps, -85.0 ns
   * - utilization
     - 56.7%
     - 55.3%

Clock tree
----------

The match has 15 clock gates, whose subtrees hold up to 2,040 flops each and are 2 to 5 buffers
deep, and 1,270 flops on ``clk`` itself. The tree was built as in the slice, with the ungated flops
in 93 clusters of at most 24 flops within 20 um. Because the gated subtrees differ in depth, the
match delays every group to the latest gated group's mean (545.5 ps) instead of to the mean, which
took 67 delay buffers in front of clock gates, 795 in front of clusters and 39 in front of SRAMs.
The result misses the 80 ps skew limit by far::

   group          pins   slow_min   slow_max  slow_mean  slow_skew   fast_min
   flops         15122      506.5      788.6      551.4      282.1      275.5
   clock_gates      15      288.9      400.0      335.7      111.1      156.1
   srams             4      515.7      531.1      522.6       15.4      272.3

After the tree and the constraints read again, setup missed by 265 ps (TNS -221 ns), repaired to
-135 ps, and 7,169 endpoints missed hold before repair, with the worst at -300 ps. The cause is the
spread of the gated subtrees themselves, which the cluster trimming cannot reach because it only
adds delay in front of a group. A tree for the match needs the deep subtrees split, or the tree
builder's own balancing of gated branches, before the groups are trimmed. The insertion delay of
about 550 ps in the partition also leaves no room under the 595 ps limit for the top's 250 ps
trunk.

Not run
-------

Global and detailed routing, the ECO, fill, GDS, the hand-off views and ``signoff run`` for the
match. The log of the stopped run is ``build/jam_match/logs/cts_stopped.log``.
