Integration notes
=================

Douro-JAM is delivered as one hard block, ``jam_top``, that contains four hardened slices and one
hardened match partition. You place it between the RX PCS to the south and the TX PCS to the north
of one link direction. The exerciser needs two, one per direction. The ports and their timing are
in :doc:`interface`, and the floorplan and clocking in the specification.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Notes
   * - ``rx{g}_*``
     - south, under slice ``g``, in PCS lane order, on M7
     - driven by the RX PCS registers, 400 ps of the cycle outside the block
   * - ``tx{g}_*``
     - north, above slice ``g``, in the same order, on M7
     - captured by the TX PCS registers, 400 ps of the cycle outside the block
   * - ``trig``
     - east
     - to the capture block across the die, 550 ps of the cycle outside the block
   * - ``clk``
     - middle of the south edge
     - the only functional clock, 1.0 GHz; 100 MHz in scan shift
   * - ``rst_n``
     - west
     - asynchronous, at least 4 cycles long; synchronized inside
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - 44 chains; ``test_mode`` = 0 in functional mode

Port budgets count from the mean clock arrival at the block's port registers, so your clock tree
must deliver ``clk`` to the block's port with the latency that the hand-off clock table gives.

Configuration and status
------------------------

The block has no register interface. Rules are written in-band by configuration messages
(Function, Configuration), and events leave on ``trig``, one cycle each, for a capture block to
count. After reset no rule is valid, so the block passes every flit unchanged until a commit.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 7 to 0
     - slice 0
   * - 15 to 8
     - slice 1
   * - 23 to 16
     - slice 2
   * - 31 to 24
     - slice 3
   * - 39 to 32
     - match partition
   * - 43 to 40
     - top level

``scan_en`` also opens every clock gate. ``test_mode`` bypasses the reset synchronizer and holds the
partitions' resets inactive, so the reset is controlled from ``rst_n`` during test.

Hand-off views
--------------

``make views LEVEL=jam_slice`` (and ``LEVEL=jam_match``) writes a partition's views into
``build/LEVEL/views/``: the LEF abstract, Liberty at the slow, typical and fast corners (each
written in a session with one corner loaded, from the constraints without a driving cell), GDS,
netlist, SPEF and both constraint files. ``make -f flow/top.mk top-final`` builds the top's
database, netlist and GDS with the partitions merged in. ``make signoff`` rebuilds all of them and
writes the clock table per partition instance into ``build/own_checks/clock_table/``. The views are built from the
routed databases and are not committed. Which views exist and what they rest on is in the README:
so far only the slice's, written from a routing trial that did not converge.
