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

Each lane's 64 RX pins (``rx{g}_data[64l +: 64]`` for lane ``4g+l``) lie on the south edge, and
its 64 TX pins on the north edge at the same x. The block is 931.338 um wide, wider than a PCS
built for the planned strip of about 600 um, so place the PCS lanes at these windows (pin centres
in the hand-off LEF of run T1):

.. list-table::
   :header-rows: 1

   * - Lane
     - x from (um)
     - x to (um)
   * - 0
     - 8.912
     - 40.272
   * - 1
     - 48.080
     - 79.504
   * - 2
     - 87.312
     - 118.672
   * - 3
     - 126.544
     - 157.904
   * - 4
     - 176.144
     - 207.568
   * - 5
     - 215.376
     - 246.800
   * - 6
     - 254.608
     - 285.968
   * - 7
     - 293.840
     - 325.136
   * - 8
     - 598.032
     - 629.392
   * - 9
     - 637.264
     - 668.624
   * - 10
     - 676.432
     - 707.792
   * - 11
     - 715.664
     - 747.024
   * - 12
     - 765.328
     - 796.688
   * - 13
     - 804.560
     - 835.856
   * - 14
     - 843.728
     - 875.088
   * - 15
     - 882.896
     - 914.320

Lanes 7 and 8 are 272.9 um apart, across the match partition and its channels.

Port budgets count from the mean clock arrival at the top's own flops, which hold every port
register. The hand-off clock table ``jam_top.clock.SS.csv`` gives that figure in its row ``top``,
``flops``, column ``mean_ps`` (``jam_top.clock.FF.csv`` at FF), counted from the ``clk`` port. Your
clock tree must clock the registers that drive ``rx*`` and capture ``tx*`` and ``trig`` that much
later than the ``clk`` port, so that they take the same edge as the block's port registers.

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

``make -f flow/top.mk top-handoff`` writes the block's views into ``build/jam_top/handoff/``. They
are taken from the ECO's database ``build/jam_top/eco/final.odb``, which the top's sign-off reads,
and make builds the top up to that stage first. ``TOP_HANDOFF`` names another output folder, and
``TOP_HANDOFF_SOURCE`` the folder of another stage's ``final.odb``, ``final.v`` and ``final.gds``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jam_top.lef``
     - abstract by ``write_abstract_lef``, with every occupied layer blocked over the die
   * - ``jam_top.slow.lib``, ``jam_top.typical.lib``, ``jam_top.fast.lib``
     - timing models by ``write_timing_model``, functional mode
   * - ``jam_top.v``
     - the ECO's netlist
   * - ``jam_top.gds``
     - the ECO's GDS, with the partitions' layouts merged in
   * - ``jam_top.spef``
     - the parasitics that the finish extracted (``build/jam_top/final.spef``)
   * - ``jam_top.func.sdc``, ``jam_top.shift.sdc``
     - the constraints of both modes
   * - ``jam_top.clock.SS.csv``, ``jam_top.clock.FF.csv`` (and ``.rst``)
     - the clock table at each corner: earliest, mean and latest insertion delay and skew from the
       ``clk`` port, in ps, for each partition instance and the top by sink group (``flops``,
       ``srams``, ``all``), and for the whole block

Each Liberty is written by ``flow/top/handoff.tcl`` in an OpenROAD session of its own. The session
loads the cell and SRAM Liberty of that corner only, and each partition as its view of the same
corner, as the top's flow reads them. With several corners loaded, every model would get the slow
clock-to-output and hide hold. It reads the ECO's database, the finish's SPEF and the functional
constraints without their ``set_driving_cell``, which ``write_timing_model`` would count into every
arc. The clock's source latency is set to 0, so your clock tree adds its own. Note that the clock
table counts the constraints' ``BUFx4`` driver at ``clk`` (about 60 ps at SS), which the models
leave to your clock driver.

The models cover functional mode only. The functional constraints hold ``scan_en``, ``test_mode``
and ``scan_in`` at 0, so these ports have no arcs, and scan shift is timed from
``jam_top.shift.sdc`` on the netlist and SPEF. ``VDD`` and ``VSS`` appear in the models as plain
input pins without arcs, as they do in the partitions' views. Both constraint files source
``/opt/signoff/sdc.tcl`` of the sign-off installation, whose ``at_mean_arrival`` puts the port
budgets at the mean clock arrival.

The SPEF is the finish's extraction of ``final.odb``. The ECO only swaps cells for twins of the same
footprint and routes no net again, so the SPEF holds for its database too. With
``TOP_ECO_SWAP_ONLY=0`` the ECO routes nets again, and the target stops.

The abstract's supply pins are every M9 strap of their net, where your bumps land (1.6 um wide on a
5.2 um pitch, alternating VDD and VSS), and the ends of the M1, M2 and M8 rails at the west and
east edges. Every layer, M9 included, is blocked over the whole die around the pins.

The clock table is written by ``scripts/clock_table.sh`` (Own sign-off checks), which times the
whole block flat from the netlists and parasitics of each level's sign-off run in
``build/signoff/LEVEL.full/``, in one session for each corner. The target needs those runs
first, and it stops when a corner's table is not complete. The check's own verdict on the
insertion and skew targets does not stop the hand-off, and its log is kept in
``build/jam_top/logs/handoff_clock.log``. The flow's own estimate in
``build/jam_top/reports/final_clock.txt``, timed on the partitions' Liberty views, is not handed
over.

``make views LEVEL=jam_slice`` (and ``LEVEL=jam_match``) writes a partition's views into
``build/LEVEL/views/`` in the same way: the LEF abstract, Liberty at the three corners, GDS,
netlist, SPEF and both constraint files. No view is committed.
The slice's views come from a signed-off database (run S22). The match and the top are not signed
off, so their views and the block's rest on databases that miss some of their targets.

The target was tested on the ECO database of run T1 (``build/jam_top/eco/final.odb``), with the
partitions' views in ``build/jam_slice/views`` and ``build/jam_match/views``. It ran on one thread
into a folder of its own, with ``make -o`` on every upstream file, so that only its own recipe ran.
Each corner's session took about 20 s and at most 0.83 GB. The written files were then checked as
below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - each Liberty read back by ``read_liberty`` in a new session
     - no warning or error at any corner
   * - ports of each Liberty against the netlist
     - all 2,204 signal ports, plus ``VDD`` and ``VSS``
   * - arcs of each Liberty
     - setup and hold to ``clk`` on all 1,048 ``rx*`` bits, clock-to-output from ``clk`` on all
       1,048 ``tx*`` bits
   * - LEF outline and pins
     - 931.338 by 97.2 um, 2,206 pins
   * - LEF supply pins, from a second run of the slow corner after the M9 straps were added
     - 179 M9 straps in each of ``VDD`` and ``VSS``, besides the rail ends
   * - netlist, GDS and SPEF
     - byte for byte the files that they were copied from

The clock table's part of the target has not run yet, because no sign-off run of the top has been
made since it joined the hand-off. No sign-off run or chip-level tool has read these views yet.
