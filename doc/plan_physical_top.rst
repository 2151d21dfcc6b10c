Top-level floorplan
===================

The top level is a strip between the RX PCS to the south and the TX PCS to the north. It holds
the four slices and the match as hardened partitions, and its own logic in the margins and
channels between them. The scripts in ``flow/top`` build it from the partitions' abstracts, and
every size below is computed from the partitions' outlines when you run them. The figures in this
section are from the frozen outlines.

Strip
-----

From west to east the strip holds the items below. The height is that of the taller partition,
in whole rows, and the width is their sum, rounded up to a whole site.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned width (um)
     - Placed (um)
     - Contents
   * - scan margin
     - 5
     - 4.992
     - scan, test and reset ports
   * - ``u_slice0``
     - slice
     - 156.816
     - lanes 0 to 3
   * - outer channel
     - 10.5
     - 10.464
     - the top's port registers for slice 0 (its partial syndromes aside), and the logic that only
       they feed
   * - ``u_slice1``
     - slice
     - 156.816
     - lanes 4 to 7
   * - match channel
     - 12
     - 12.000
     - the top's port registers for slices 1 and 0's partial syndromes, half of the combine logic
   * - ``u_match``
     - match
     - 241.056
     - rule table, compare lanes and jam log
   * - match channel
     - 12
     - 11.976
     - the top's port registers for slices 2 and 3's partial syndromes, the other half of the
       combine logic
   * - ``u_slice2`` (MY)
     - slice
     - 156.816
     - lanes 8 to 11
   * - outer channel
     - 10.5
     - 10.464
     - the top's port registers for slice 3 (its partial syndromes aside), and the logic that only
       they feed
   * - ``u_slice3`` (MY)
     - slice
     - 156.816
     - lanes 12 to 15
   * - trigger margin
     - 13
     - 13.122
     - trigger output registers and their reset register

The own floorplan check measured the channels at 10.464 to 12.000 um on the final tops of runs
P10, P11 and P12.

With slices of 156.816 by 97.2 um and a match of 241.056 by 97.2 um the strip is 931.338 by
97.2 um. The plan's first cuts (107 by 98 um and 99 by 98 um) gave about 593 by 98 um, so the
trial outlines make the strip 1.6 times as long, and about 9.6 times as long as high. These are
the frozen outlines (Physical design, Outlines).

Each partition is placed with ``place_macro``, which moves it onto the routing tracks by up to one
track. The script steps a partition west while its channel is wider than planned, so that no
channel exceeds the specification's 12 um. The outer channels are planned at 10.5 um, so that
they stay inside their range of 10 to 12 um after that step. The match channels are planned at
the full 12 um, because they take the combine logic.

Rows and channels
-----------------

The top's rows exist only in the margins and channels. Tapcell cuts the rows with a halo of ten
sites (0.54 um) on each side of a partition, and with a vertical halo as tall as the die, so no
row is left over a partition. The first and last row of the die are removed, so that the outer
rails and their vias stay inside the die. Every row ends in a tap cell on both sides, so no cell
is more than 6.4 um from a tap.

The top's cells are held to their channels by regions, one group of cells for each.

.. list-table::
   :header-rows: 1

   * - Region
     - Channel
     - Members
   * - ``outer_west``
     - outer channel west
     - flops that capture slice 0's outputs or drive its inputs, their buffers, the clock gates that
       clock only them, and the logic that only the capturing flops feed
   * - ``combine_west``, ``combine_east``
     - the match channels
     - the combine logic, the flit lock, the reset pipeline and the port registers of slices 1 and 2
   * - ``outer_east``
     - outer channel east
     - the same as ``outer_west`` for slice 3
   * - ``trigger``
     - trigger margin
     - the flops that drive ``trig`` and the buffers before the ports

The logic that only slice 0's capturing flops feed is mainly the first product of each Horner
combine, ``P0 x^32``. It stands beside those flops, so that only its 32-bit result crosses slice 1.
The rest of the combine logic is grouped into register cones, each register with the logic that
feeds it, so that a path between two of the top's registers crosses a partition at most once. The
cones are cut in two across the match, and each side again between its match channel and its outer
channel, by TritonPart, with the least weight of nets cut and the area shared so that every channel
fills alike. A net weighs one, and up to nine where its path keeps less than 600 ps of slack on
ideal wires, because a crossing of a slice costs about 100 ps and one of the match about 200 ps on
extracted M6 wires. The unweighted cut put the syndrome sum behind ``fix_pos`` in the outer channel
east, with two crossings of about 420 um that took 440 ps (run P10).

Every constant pin gets a tie cell of its own beside it, and the flit lock's loads of the RX
ports get a buffer of their own, so that each RX port meets only its slice pin and that buffer.

Nets that cross a partition are repeated only in the channels. Repair places a repeater on the
wire, over the partition, and the flow then moves it into the nearest channel at the same height
and into that channel's group. Note that the legalizer keeps a cell of no group out of every region,
even an inclusive one, so every buffer added later (hold repair, the clock tree) must also join the
group of its channel.

Pins
----

The RX and TX ports sit exactly under and over the slice pins that their nets reach, at the pin's
position and length, two layers above the slice pin (M7 over the slices' M5 pins) and at least that
layer's width, and the router joins each port to its pin by a via stack. Ports drawn on the pin's
own layer, inside the pin, were joined by abutment, but the extractor stops on a port that lies
inside a partition pin (ODB-0420 in runs P8 and P9, see the top's back-end record). A mirrored slice reverses its
bit order, and the top connects ``rx2_data[i]`` to slice pin ``rx_data[255-i]``, so each bus keeps
the PCS lane order from west to east.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``rx{g}_*``
     - south
     - M7
     - under the pin of slice ``g`` that the port's net reaches
   * - ``tx{g}_*``
     - north
     - M7
     - over the pin of slice ``g`` that the port's net reaches
   * - ``clk``
     - south
     - M7
     - middle of the edge, over the match, whose own pins there are on M5
   * - ``trig[15:0]``
     - east
     - M4
     - evenly spread, 2 um clear of the corners
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - evenly spread, 2 um clear of the corners, ``scan_in[i]`` beside ``scan_out[i]``

Port budgets
------------

The top's constraints count every port's delay from the mean clock arrival at the top's own
registers (``at_mean_arrival``). Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
carries 10 fF, in both modes. The clock has a period of 1,000 ps in ``func`` and 10,000 ps in
``shift``, with 30 ps of setup and 10 ps of hold uncertainty and a derate of 5%. The RX, TX and
trigger budgets of ``func`` are also the limits of the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``rx{g}_*``
     - south
     - 1,048
     - input 400, 0 ps
     - input 400, 0 ps
   * - ``clk``
     - south
     - 1
     - clock
     - clock
   * - ``tx{g}_*``
     - north
     - 1,048
     - output 400, 0 ps
     - output 400, 0 ps
   * - ``trig[15:0]``
     - east
     - 16
     - output 550, 0 ps
     - output 550, 0 ps
   * - ``rst_n``
     - west
     - 1
     - input 0, 0 ps, at most 1,000 ps to the synchronizer's clear pins
     - as in ``func``, and through the bypass to the reset pipeline register
   * - ``scan_en``
     - west
     - 1
     - held at 0
     - input 4,000, 0 ps
   * - ``test_mode``
     - west
     - 1
     - held at 0
     - held at 1
   * - ``scan_in[43:0]``
     - west
     - 44
     - held at 0
     - input 4,000, 0 ps
   * - ``scan_out[43:0]``
     - west
     - 44
     - output 200, 0 ps
     - output 4,000, 0 ps

The south edge has 1,049 pins, the north 1,048, the east 16 and the west 91.

Scan
----

After the floorplan every flop of the top is swapped for its SDFH scan twin, with SE on
``scan_en``. The two flops of the reset synchronizer keep their asynchronous clear and stay out of
the chains. After global placement the flops are stitched into four chains, from ``scan_in[40]``
to ``scan_in[43]`` and back to ``scan_out[40]`` to ``scan_out[43]`` on the west edge. Each chain takes
a band of rows, runs east on its lower half and returns west on its upper half. The order is in
``build/jam_top/reports/scan_chains.txt``. Every SDFH stage inverts.

Clock trunk
-----------

The clock enters at the middle of the south edge, under the match. The top builds a trunk along
the south end of the channels, with buffers only in the channels, to each partition's clock pin
at the middle of its south edge, and a leaf tree for its own registers in each channel.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffer position
     - Drives
   * - roots (``trunk_root_west``, ``trunk_root_east``)
     - south end of each match channel, fed from the port over M6 and M7 without a buffer
     - the pin drivers and the outer buffer on its side, the leaf root of its channel
   * - outer buffers (``trunk_outer_west``, ``trunk_outer_east``)
     - south end of each outer channel
     - the pin driver of ``u_slice0`` or ``u_slice3``, the leaf roots of the outer channel and
       margin
   * - pin drivers (``trunk_u_slice0`` and so on)
     - beside the buffer that feeds them
     - one partition's ``clk`` pin each; ``u_slice1`` and ``u_match`` from the west root,
       ``u_slice2`` from the east root
   * - leaf roots (``leaf_channel_1_match_gates``, ``leaf_channel_1_match_registers`` and so on)
     - south end of each channel and margin that holds registers of the top
     - a tree that the tree builder makes for the clock gates there, and one for the registers
       that no gate clocks, so that the balance can delay the second by the gates' delay

The combine logic is split between the match channels by position, so a clock gate and its
registers can stand on opposite sides of the match. Before the tree is built, every gate moves to
the channel that holds most of its registers, and each other channel that holds some of them
gets a copy of the gate on the same enable (``clock_gate_copy_N``). The tree builder then makes one
tree below each leaf root and each gate, and leaves the trunk as placed.

The plan gives 250 ps from the port to every partition pin and 200 ps inside, so every flop lands
near 450 ps, under the specification's 595 ps. The top's own registers are balanced to the
partitions' flops, not to their pins, because the top's port budgets count from the mean arrival
at its own registers. A partition's flops are taken to sit behind its pin by the mean of its view's
``clock_tree_path`` values (200 ps for a placed partition). After the tree is built, the latest of
the branches (five partitions and the leaf roots) sets the target, and every other branch gets
one ``BUFx2`` ahead of its driver for each 40 ps that it lies below (about one buffer and its
wire), measured again after legalization. Once balanced, the trunk's cells are fixed in place,
because the legalization of the later repairs moved the match's delay buffers up to 40 um along
their channel and put its registers 78 ps late (run P11's first tree). The trunk nets run on M6
and M7 at double spacing. Their width stays at the minimum,
because the layers' width table allows 0.032 um and then 0.16 um. Note that the port lies under the
match, about 130 um from either match channel, and that the wires from the port to the roots carry
no buffer.

Power grid
----------

The top carries the whole block's supply current from bumps on M9 to the partitions' M5 supply
pins. Its grid has these layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch per net (um)
     - Purpose
   * - M1, M2
     - rows of the channels and margins
     - 0.018
     - 0.54
     - rails of the top's cells
   * - M5
     - channels and margins
     - 0.12
     - 2.16
     - straps joining the rails to M8
   * - M8
     - whole die, east to west
     - 0.8
     - 8.0
     - mesh, and the landing of the stacked vias to every M5 strap and partition pin
   * - M9
     - whole die, south to north
     - 1.6
     - 5.2
     - mesh, fed at the bumps

Stacked vias join M2 to M5, M5 to M8 (through M6 and M7) and M8 to M9. The M5 to M8 stacks use a
cut pitch of 0.08 um and the M8 to M9 arrays 0.114 um, since pdngen's default arrays break the
rule deck's via spacing above M5.

The bumps stand on M9 straps, 50 um apart for each supply along the strip, in two rows at a
quarter and three quarters of the height (24.3 and 72.9 um). The VSS bumps are offset 25 um from
the VDD bumps along the strip. The bumps are the block's supply connections, and the grid has no
supply pins of its own, so a static drop analysis must be fed at the bumps as its sources. Each
bump's 16 um pad covers three M9 straps of its net, so ``signoff/jam_top.toml`` feeds each bump at
five points along each of those straps (written by ``scripts/bump_sources.py``). One point a bump
read 7.72% on P10's grid, and the pads 4.15%.

Static drop
~~~~~~~~~~~

The specification's 3% of static drop is shared between the levels, whose drops add. The top
takes 2.25% (15.75 mV at 0.7 V), from the bumps to the partitions' M5 pins, and each partition
takes 0.75% (5.25 mV) from its M5 pins to its cells.

The estimated 150 mW at 0.7 V is 214 mA on each supply. On the planned 593 um strip a bump serves
about 50 by 49 um and carries 9.0 mA. M8 and M9 are thin (0.4 ohm a square), so the mesh is sized
as follows.

#. M9 straps of 1.6 um every 5.2 um give 0.4 x 5.2 / 1.6 = 1.3 ohm a square along the strip's
   height. The 1.0 um between a VDD and a VSS strap is the spacing that the rule deck asks of
   straps wider than 1 um.
#. M8 straps of 0.8 um every 8 um give 0.4 x 8 / 0.8 = 4 ohm a square along its length. Both
   nets' M8 straps cover 20% of the height, and every stacked via under them also blocks the M6
   tracks on which the top's buses cross the partitions. That leaves 80% of the 1519 M6 tracks
   over a partition, about 1215, for some 700 signals across slice 1.
#. A resistor network of this mesh, with a uniform load and one feed point at each bump, gives a
   worst drop of 10.6 mV (1.5%) on the 593 um strip and 6.8 mV (1.0%) on the current 931 um
   strip, where each bump serves less current. With M8 straps of 0.4 um the drop is 2.4% on the
   593 um strip, over the top's share, so 0.8 um is the narrowest that fits.
#. A stack at the crossing of a 0.12 um partition pin and a 0.8 um M8 strap has ten cuts on each
   of V5, V6 and V7, about 2.8 ohm. A slice has about 31 VDD pins under 12 VDD straps, so its 372
   stacks add 7.5 mOhm, under 0.3 mV at 40 mA.

That leaves at least 5 mV of the top's share for the local peaks that a uniform load leaves out,
such as the SRAM rows. These are estimates. The signoff IR check, fed at the bumps above, gives
the figure that counts, and it misses the top's share: 4.31% on VDD at the block's 385 mW (runs
P11 and P12), 2.6 times the estimated current. The solver draws each partition's current at the middle row
of its M5 supply pins, so the stacks do not share it as the estimate above assumes: on P10 a slice's
drop was 8 mV in the stack nearest that row and 14 mV on the 3 um of M5 below it.

Building the top
----------------

The flow runs from synthesis to GDS with make, either from the root makefile or on its own. Each
stage reads the previous stage's database from ``build/jam_top`` and runs again only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -f flow/top.mk top-views``
     - the partitions' abstracts, written from their placed databases
   * - ``make -f flow/top.mk top-synth``
     - ``build/jam_top/synth.v``, the top's own logic with the partitions as black boxes
   * - ``make -f flow/top.mk top-floorplan``
     - the strip, partitions, rows, regions, scan flops and ports
   * - ``make -f flow/top.mk top-pdn``
     - the power grid
   * - ``make -f flow/top.mk top-place``
     - global placement, scan stitching, repair and legalization
   * - ``make -f flow/top.mk top-cts``
     - ``cts.odb``: the clock trunk, leaf trees, balance, setup and hold repair with the
       constraints read again after the tree
   * - ``make -f flow/top.mk top-route``
     - ``routed.odb``: global routing on M2 to M7, repair on its parasitics, detailed routing, fill
   * - ``make -f flow/top.mk top-final``
     - ``final.odb``, ``final.v``, ``final.def``, ``final.spef`` and the reports on extracted wires,
       then ``final.gds`` with the cells', the partitions' and the SRAMs' layouts
   * - ``make -f flow/top.mk top-eco``
     - ``eco/final.odb`` and ``eco/final.gds``, which the top's sign-off reads: the LVT cells on
       setup misses take their SLVT twins and those on hold misses their RVT twins, in place, with
       no cell moved and no net routed again. With ``TOP_ECO_SWAP_ONLY=0`` it repairs setup and hold
       on the extracted routed database instead, moves only new and resized cells and routes their
       nets again.

OpenROAD runs on ``TOP_THREADS`` threads (4), pinned to the cores in ``TOP_CPUS`` (0-3).
The SRAMs have no layout in the kit, so the GDS gives each one the outline, pins and pin labels of
its LEF, and stops on any other cell without a layout. You can
point ``TOP_VIEWS`` at another set of abstracts, and the partitions' databases are named by
``PARTITION_ODB_jam_slice`` and ``PARTITION_ODB_jam_match``.

Each abstract is written by ``flow/top/abstract.tcl`` from a partition's placed database and its
functional constraints. The LEF comes from ``write_abstract_lef``. The timing model is written by
``write_timing_model`` in a session with one corner loaded, once for the slow and once for the fast
corner, because with several corners every view gets the slow clock-to-output and hides hold at the
top. The constraints are read without their ``set_driving_cell``, which ``write_timing_model`` would
count into every arc.

A placed partition has no clock tree, and its bare clock net would give the view a clock pin of
hundreds of femtofarads and a ``clock_tree_path`` of up to 5.7 ns, by which the top's timer moves
every arc of the partition. The script therefore stands in for the tree: one root buffer drives
the clock net at the pin, the clock gets the plan's 200 ps of latency at the slow corner (120 ps at
the fast corner, where a clock buffer is about 0.6 times as slow), and both ``clock_tree_path``
values are set to that latency. A database whose clock pin drives 100 loads or fewer is taken as routed
and timed with propagated clocks as it is. Once a partition is routed its own hand-off views in
``build/LEVEL/views`` replace the abstract, which make picks up by itself (``VIEWS_jam_slice`` and
``VIEWS_jam_match`` name another folder). Timing at the top on placed partitions therefore rests on
a stand-in tree and estimated wires, and its figures are estimates.
