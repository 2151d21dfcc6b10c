Top-level setup at placement
============================

Run P4 placed the top with timing views written from the placed partitions (P1, P2) and missed
setup by 1,684 ps (TNS -22.6 ns). The build folder was emptied after P4 and the match RTL has
changed since, so P4 itself could not be timed again. The runs below rebuilt the partitions'
placements and the top on 3 threads and read the same kind of views.

Diagnosis
---------

The views carried the delay of the partitions' unbuffered clock nets. A placed partition has no
clock tree, so ``write_timing_model`` measured the clock pin's ``clock_tree_path`` through the bare
clock net and the clock gates, each driving its registers without a buffer:

::

   jam_slice.slow.lib  max_clock_tree_path  774.5 ps   min_clock_tree_path  0.0 ps
   jam_match.slow.lib  max_clock_tree_path 5722.9 ps   min_clock_tree_path  0.0 ps
   jam_slice.slow.lib  clk capacitance    455.8 fF

With ideal clocks at the top, OpenSTA takes a view's ``clock_tree_path`` as the insertion delay of
the partition and moves every arc by it: launches from the partition by the maximum, captures by
the minimum. Every path out of the match therefore started 5.7 ns early and could not fail:

::

   0.0    0.0 ^ u_match/clk (jam_match)
   -5218.0 -5218.0 ^ u_match/act0_op[12] (jam_match)
   45.3 -5172.7 ^ u_slice0/act_op[12] (jam_slice)
   6116.1   slack (MET)

A first rerun with the committed place script stopped in legalization (``DPL-0036``, 2,187
repeaters over the partitions, where there are no rows). With the repeaters moved into the nearest
channel the top placed at -0.5 ps, but that figure rested on the same hidden paths. The same
placement, timed again with corrected views, misses by 688 ps on the configuration broadcast:

::

   Fanout   Cap    Slew   Delay    Time
        4  217.5  2790.8  1150.0  1150.0 ^ u_match/cfg_data[24] (jam_match)
                  2996.1   421.7  1571.7 ^ u_slice3/cfg_data[24] (jam_slice)
                                  -688.3   slack (VIOLATED)

``cfg_*`` leaves the middle of the match's south edge and reaches all four slices, about 217 fF
over 750 um, on the match's small output driver. Neither repair step had touched it: the view's
pins carry no slew or capacitance limit for ``repair_design``, and ``repair_timing`` saw the path
5.7 ns early. P4's 1,684 ps most likely comes from the same views, but that is not proven, because
P4's views are gone.

The view's clock pin capacitance is the second fault of the same cause. The top's first clock
trunk, built on these views, saw the whole clock net of each partition at its pin and took 1,067 ps
on the last wire to the match's pin.

Fix
---

``flow/top/abstract.tcl`` now tells a placed partition from a routed one by the load on its clock
net. For a placed partition it stands in for the missing tree: the clock net is driven by one root
buffer at the pin, the clock gets the plan's 200 ps of ideal latency, and both ``clock_tree_path``
values are set to 200 ps in the written view. The top then times a placed partition as if its
registers were 200 ps behind its pin, and after the top's clock tree the same views stay right. A
routed partition is read with propagated clocks as it is.

With correct views the scan outputs became the worst endpoints (``scan_out[25]``, -110.6 ps):
slice 3's chains reach the west edge across the whole strip, and the functional constraints gave
``scan_out`` 400 ps outside the block. ``scan_out`` carries no functional data, so the functional
constraints gave it no time outside the block (0 ps) in runs P5 and P6. Sign-off's constraint
check refuses a maximum of 0, so the budget is now 200 ps, which the sign-off configuration states,
and the 110.6 ps miss would become a margin of about 90 ps. That figure has not been timed again.
Shift mode keeps its 4,000 ps.

Results
-------

Setup at the slow corner, ideal clocks at the top, 5% derate and 30 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Worst setup
     - TNS
     - Note
   * - P4
     - as written
     - -1,683.7 ps
     - -22.6 ns
     - recorded, not run again
   * - committed place script
     - as written
     -
     -
     - legalization failed (``DPL-0036``)
   * - repeaters moved into the channels
     - as written
     - -0.5 ps
     - -0.5 ps
     - paths out of the partitions hidden
   * - same placement, timed again
     - corrected
     - -688.3 ps
     - -48.8 ns
     - ``cfg_*`` broadcast unbuffered
   * - placed again
     - corrected
     - -110.6 ps
     - -0.57 ns
     - 10 endpoints, ``scan_out`` across the strip
   * - P5
     - corrected, with root buffer
     - -41.8 ps
     - -0.05 ns
     - 3 endpoints in the FEC decode, repaired after the clock tree

Hold at placement is -12.5 ps (slow) and -19.7 ps (fast), on RX inputs into the slices. Those are
the placed slices' own inputs, which the slice repairs after its clock tree, so they are not
counted here. The west match channel is filled to 90.7% and the east one to 84.9% at placement,
which leaves little room for the clock tree and hold buffers.

What remains open: every figure above rests on placed partitions with a stand-in tree, so it is an
estimate until the routed partitions' views are read.
