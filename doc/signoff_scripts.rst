Own sign-off checks
===================

The ``signoff`` command judges each level on its own. A few targets of the specification span the
hierarchy or are not measured by it, so the project checks them with its own short scripts. Each
script reports its progress, ends with one verdict line (``NAME PASS`` or ``NAME FAIL`` with its
figure) and exits with a non-zero status on a miss. A script also fails when it cannot run: a
missing file, a line that it cannot parse, an empty report, a crash or a time-out is never a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Target of the specification
     - Command
   * - flat timing
     - setup at SS, hold at SS and FF, modes ``func`` and ``shift``, across both levels
     - ``scripts/flat_timing.sh``
   * - clock table
     - insertion at most 595 ps, skew at most 80 ps within a partition and 100 ps across the
       hierarchy
     - ``scripts/clock_table.sh``
   * - hold buffers
     - under 8% of cell area per partition and 10% across the block
     - ``scripts/own_check.sh hold_buffers scripts/hold_buffers.tcl``
   * - SLVT share
     - at most 35% of cells per level
     - ``scripts/own_check.sh slvt_share scripts/slvt_share.tcl``
   * - floorplan figures
     - partition utilization (52% slice, 54% match), channels at most 12 um wide
     - ``scripts/own_check.sh floorplan_figures scripts/floorplan_figures.tcl``
   * - port buffers
     - a buffer at each RX and TX port, which ``signoff`` cannot see at the top because it reads each
       slice as its Liberty view: every slice RX and TX port meets one buffer or delay cell at its pin,
       and every top RX and TX port meets one slice pin and otherwise only buffers
     - ``scripts/own_check.sh port_buffers scripts/port_buffers.tcl``
   * - scan shift
     - every chain shifts, with the length and order of the flow's chain file
     - ``tests/scan_shift/run.sh jam_top``
   * - four-state reset
     - no control output unknown after reset
     - ``bash tests/four_state/run.sh``
   * - static inputs
     - ``slice_id`` of ``u_slice0`` to ``u_slice3`` tied to 0 to 3, which the slices' false path
       from ``slice_id`` in ``func`` rests on
     - ``scripts/static_inputs.sh``
   * - top wiring trace
     - the top's connections, which ``signoff``'s ``lvs`` could not trace for memory: each net of
       the top's database lies on one traced net of its GDS (M1 to M9, VDD and VSS included) and no
       traced net touches two, with each partition reduced to the pins of its LEF
     - ``scripts/top_trace.sh``

You run the commands from the repository root. Reports go to ``build/own_checks/``.

Full sign-off run
-----------------

``make signoff`` rebuilds the block and judges it. It runs these steps in order and records the
log and status of each in ``build/signoff/summary/``:

#. ``make final views`` for ``jam_slice`` and ``jam_match``, then ``make -f flow/top.mk top-final
   top-eco``, which take every level to GDS, the top through its ECO.
#. ``signoff run`` on each level in every mode, the partitions first, with ``--out
   build/signoff/LEVEL.full``.
#. When ``signoff/`` holds an ECO's configuration (any file there other than the three levels'
   and the limits), ``make -f flow/top.mk top-eco`` and ``signoff run`` on each such
   configuration, with ``--out build/signoff/NAME.full``.
#. Every check in the table above.

A failed step does not stop the run, so every check is made. The last step prints one line for
each step and fails unless every line is a pass. ``SIGNOFF OPEN`` counts as a miss there, although
the command exits with 0, because only ``SIGNOFF PASS`` at every level signs the design off. The
run takes hours and is not part of CI.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SIGNOFF_JOBS``
     - 4
     - cores that each ``signoff run`` uses (``-j``)
   * - ``SIGNOFF_CPUS``
     - none
     - cores to pin the sign-off runs and checks to (``taskset -c``)
   * - ``OWN_THREADS``
     - 2
     - threads of each OpenSTA and OpenROAD session of the checks

``make own-checks`` runs only the checks and the summary, on whatever views exist.

Views that the checks read
--------------------------

Each check reads a level's final views from the first place that holds them:

#. a file named by its own variable: ``NETLIST_LEVEL``, ``SPEF_LEVEL_CORNER`` (corner ``SS`` or
   ``FF``), ``ODB_LEVEL``, ``CHAINS_LEVEL`` or ``PLACED_ODB_LEVEL``,
#. the folder named by ``OWN_DIR_LEVEL``, laid out like a sign-off run's folder
   (``layout/final.v``, ``parasitics/SS.spef``, ``parasitics/FF.spef``) with ``final.odb`` and
   ``scan_chains.txt`` beside. When this variable is set, no other place is tried.
#. the sign-off run's folder ``build/signoff/LEVEL.full``,
#. the flow's ``build/LEVEL/final.v`` and ``build/LEVEL/final.odb``.

The parasitics of the slow and fast corners are also taken under the names ``WC.spef`` and
``BC.spef``. A check that finds no file stops with the list of places it tried.

Unless they are named so, the chain files are the flow's ``build/LEVEL/reports/scan_chains.txt``.
The placed databases are ``build/LEVEL/placed.odb``.

Before any level is routed, ``make own-checks-trial`` writes trial views from the latest database
of each level (``final``, ``eco``, ``routed``, ``cts`` or ``placed``, in that order) into
``build/own_checks/trial/``, with parasitics estimated from placement, and runs the checks on
them. Both corners then share one SPEF. Every figure from trial views is an estimate.

Flat timing
-----------

``flat_timing.sh`` runs one OpenSTA session for each mode and corner. Each session reads one
corner's Liberty (LVT, RVT and SLVT cells and the two SRAMs), links ``jam_top`` with the final
netlists of the slice and the match, and reads the top's SPEF and each partition copy's SPEF below
its instance (``read_spef -path u_slice0`` and so on). It then reads the top's constraints for the
mode with the clock trees taken as built, and adds the 10% derate of the typical-only SRAM views
that the partitions' constraints carry. It reports setup at SS and hold at SS and FF, with WNS,
TNS and the 20 worst paths of each, in ``build/own_checks/flat_timing/MODE.CHECK.CORNER.rpt``.

A check is missed on negative slack, and also when a driver or load pin of a net that has loads
is left without parasitics, because its delay would be taken as zero. Note that ``at_mean_arrival`` in the top's
constraints then counts the partitions' registers too, while the top's own sign-off run counts only
its own registers. The two means differ by the imbalance between the partitions' trees and the
top's.

The corners are read in separate sessions because OpenSTA 3.1, with two corners defined, counted
most of the parasitics read below an instance as missing.

Clock table
-----------

``clock_table.sh`` reads the block as for flat timing, once at SS and once at FF, with the
functional constraints, and takes the rising clock edge's arrival at every sink, midway between
its early and late arrival, so without the derates. Sinks are the flops' clock pins and every clock
pin of the SRAMs (``clk``, ``rclk`` and ``wclk``). Clock gates are not sinks. The insertion counts
from the top's ``clk`` port.

Each partition instance (``u_slice0`` to ``u_slice3``, ``u_match``) and the top's own registers get
one row for the flops, one for the SRAMs and one for both, with the earliest, mean and latest
insertion and the skew (latest minus earliest). The last row covers every sink of the block.

.. list-table::
   :header-rows: 1

   * - Row
     - Limit
   * - every sink
     - insertion at most 595 ps
   * - both groups of one partition instance
     - skew at most 80 ps
   * - every sink of the block
     - skew at most 100 ps

The top's own registers are held to the block's limit only, since the 80 ps limit is the
partitions'. The tables are written as ``clock_table.CORNER.rst`` and ``.csv`` in
``build/own_checks/clock_table/``. The top's hand-off target runs the same script into its own
folder and hands both corners' tables over as ``jam_top.clock.SS.csv`` and ``jam_top.clock.FF.csv``
(Integration notes, Hand-off views).

Hold buffers
------------

``hold_buffers.tcl`` reads each level's final database. A cell counts as a hold buffer when its
name is ``hold`` followed by a number, which is the name that ``repair_timing -hold`` gives every
buffer it inserts, or when it is a delay cell (``HB*``), which only hold repair would choose. The
share is the hold buffers' area over the standard-cell area, without taps, fill, decap and SRAMs.
Across the block each slice counts four times and the top's own cells once.

SLVT share
----------

``slvt_share.tcl`` counts each level's standard cells by the flavor that their name ends with
(``_L``, ``_R`` or ``_SL``) and judges the share of SLVT cells in the count. The share of area is
printed beside it. A cell name without a flavor stops the check.

Utilization and channels
------------------------

``floorplan_figures.tcl`` judges each partition's utilization at placement, where the
specification sets it, as standard cells (scan flops in, taps and fill out) and SRAMs over the
core. The target and its tolerance (3 points) are the ones in the partition's settings, which the
floorplan check also uses. The figure on the final database is printed beside it. From the top's
final database it takes the five partition instances from west to east and judges each channel
between neighbours, which must be wider than zero and at most 12 um. The scan and trigger margins
at the ends are printed only.

Scan shift simulation
---------------------

``tests/scan_shift/run.sh`` simulates the final netlists in Icarus Verilog. With ``jam_top`` it
links the top with the slice and match netlists and drives all 44 chains from the top's ports
(``scan_in[8g+i]`` for slice ``g``, ``scan_in[39:32]`` for the match and ``scan_in[43:40]`` for the
top). With ``jam_slice`` or ``jam_match`` it simulates that partition's 8 chains alone.

The combinational cells are the kit's models, with the LVT and SLVT cells mapped to their RVT
models. The scan flops, the flops of the reset synchronizer and the clock gates have their own
models in ``jam_scan_cells.v``, because the kit's models switch in zero time, and a flop behind a
deeper branch of the clock tree would then take the value that its neighbour has just captured.
Their outputs change 10 ps after the clock edge.

Before the simulation, ``scan_setup.py`` keeps only the cells that shifting needs: the scan
inputs, the scan enables and the clocks of the scan flops and clock gates, and the cones behind
them. Functional data and gate enables are left undriven, which the models ignore while
``scan_en`` is 1. This keeps a third of the slice's cells after its clock tree and hold repair
(19,544 of 60,975), and cuts the runtime with it.

The testbench holds ``scan_en`` and ``test_mode`` at 1 and shifts at 100 MHz in rounds as long as
the longest chain: one of random bits, then one for each bit of a flop's position in its chain,
then a flush. After each round it reads every flop named in the chain files by its instance name
and compares it with the bit that should have reached that position, with the inversion of every
stage counted. Together the rounds give each position of a chain its own code, so any flop out of
order is found. At the end it compares each ``scan_out`` with its ``scan_in`` delayed by the chain's
length. When a chain fails, the testbench searches for the length that fits the bits seen, or
reports the chain as broken. The names of the first flops read out of order are printed.

The whole block (44 chains, about 50,000 flops) took 22 to 27 minutes on one core, and a slice alone
(``run.sh jam_slice``) about 75 seconds.

Bad inputs
----------

``make own-checks-faults`` damages copies of the views and runs each check on them. The target
fails if a check passes on its damaged copy or stops without a verdict. It also runs the four-state
and floorplan faults, which you can run alone with ``make -f flow/signoff.mk four-state-fault`` and
``make -f flow/signoff.mk floorplan-check-fault``. The damaged copies and logs go to ``FAULT_DIR``
(``build/own_checks/faults`` unless set on the command line).

The four-state fault simulates the RTL list of ``designs/jam_top.json`` with
``jam_slice_control.v`` replaced by a copy in which ``valid_tap`` has no reset. That line is 34
stages deep and holds its unknown bits through reset, so ``tx0_valid`` to ``tx3_valid`` stay unknown
for 34 cycles. The target also fails unless the log reports ``tx0_valid`` as unknown.

The floorplan fault turns the slice's first SRAM from ``MY`` to ``R0`` in a copy of its placed
database (``DAMAGE=orient`` of ``scripts/damage_copy.tcl``) and runs ``scripts/check_floorplan.tcl``
on it with the slice's settings and chain file, as CI does. The outline is put back where it was
after the turn, so the orientation is the only miss. This check ends with ``check_floorplan: N
misses`` or ``check_floorplan: all items met`` rather than a ``NAME FAIL`` line, and prints one
``FAIL`` line for each missed item. The target therefore reads that last line and also requires a
``FAIL macro`` line that names the turned SRAM.

The first eight rows below were printed by a run of ``own-checks-faults`` on the trial views of
the next section. The last three were printed by ``four-state-fault``, ``floorplan-check-fault``
and the two commands of the port buffers step, each run alone with
``FAULT_DIR=build/own_checks/faults_new``, on these inputs:

- four-state reset: the RTL of the checkout,
- floorplan and scan: the slice's placed database in the build folder
  (``build/jam_slice/placed.odb``, the placement that S4 and S5 share) and its chain file
  ``build/jam_slice/reports/scan_chains.txt``,
- port buffers: S5's final slice database (``build/jam_slice/final.odb``), with the top's ECO
  database of T1 (``build/jam_top/eco/final.odb``) read undamaged beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged copy
     - Verdict printed
   * - scan shift
     - the slice's chain file with flops 10 and 11 of chain 0 swapped
     - ``SCAN_SHIFT FAIL: 1 of 8 chains wrong, 18 flop readings out of order`` (both flops named)
   * - scan shift
     - the slice's netlist with the first scan input in the file tied low
     - ``SCAN_SHIFT FAIL: 1 of 8 chains wrong, 3997 flop readings out of order``, with
       ``scan_in[4]: 5628 bits wrong at scan_out, no length fits, chain broken``
   * - flat timing
     - the top's SS SPEF with every resistance a thousand times higher (``func`` at SS only in
       that run, ``shift`` at SS in the target now, as below)
     - ``FLAT_TIMING FAIL: 2 of 2 checks missed, worst setup -18912424.0 ps, worst hold
       -132946705.5 ps``
   * - clock table
     - the same SPEF (SS only)
     - ``CLOCK_TABLE FAIL: latest insertion 1499961.1 ps, block skew 1367856.9 ps at SS``
   * - hold buffers
     - the match's database with cells renamed ``hold<N>`` up to 9% of its cell area
     - ``HOLD_BUFFERS FAIL: slice 5.52%, match 9.00%, block 6.13% of cell area, over the limit:
       jam_match 9.00%``
   * - SLVT share
     - the top's database with two cells in five swapped to SLVT
     - ``SLVT_SHARE FAIL: jam_slice 0.7%, jam_match 4.8%, jam_top 40.7% of cells, over 35.0%:
       jam_top 40.7%``
   * - floorplan figures
     - the top's database with ``u_slice3`` moved 6 um east
     - ``FLOORPLAN_FIGURES FAIL: jam_slice 52.4%, jam_match 55.4%, channels 10.464 to 16.464 um;
       missed: channel u_slice2 to u_slice3 16.464 um``
   * - static inputs
     - a copy of ``jam_top.v`` that ties ``u_slice1`` to 0
     - ``STATIC_INPUTS FAIL: 1 slice instances without their constant slice number``
   * - four-state reset
     - a copy of ``jam_slice_control.v`` in which ``valid_tap``, the register line that drives
       ``tx_valid``, has no reset
     - ``FOUR_STATE FAIL: 136 unknown values on TX control or trig``, with ``four_state: cycle 6
       tx0_valid is x``
   * - floorplan and scan
     - the slice's placed database with ``u_delay_line.g_lane[0].u_memory.u_mem`` turned from
       ``MY`` to ``R0`` in place
     - ``check_floorplan: 1 misses``, with ``FAIL macro
       u_delay_line.g_lane\[0\].u_memory.u_mem: fakeregfile_64x64 R0, allowed MY``
   * - port buffers
     - the slice's final database with the first logic load behind ``rx_data[0]``'s buffers (the
       flop ``u_align.reversed[255]``) moved onto the port's net
     - ``PORT_BUFFERS FAIL: 1 ports without a single buffer at the slice pin``, with
       ``port_buffers: jam_slice rx_data[0] meets SDFHx1_ASAP7_75t_L/D, HB4xp67_ASAP7_75t_L/A``

The scan shift of the slice, the hold-buffer, SLVT and floorplan checks pass on the same views
undamaged. The flat timing and clock table checks fail on these views undamaged too, so their verdict lines
alone show no fault that a passing input would hide. Their items do. Both were run again on the
sign-off views of S14e, E3 and T1, with T1's SS parasitics damaged as above (flat timing in
``shift`` at SS only, the clock table at SS). Items that pass undamaged fail on the damaged copy:

.. list-table::
   :header-rows: 1

   * - Item
     - Undamaged
     - Damaged
   * - flat timing, ``shift`` setup at SS
     - ``met``, WNS +114.8 ps
     - ``missed``, WNS -564,462.7 ps
   * - clock table, insertion of ``u_slice0`` to ``u_slice3`` at SS
     - met, latest flop 557.5 to 581.2 ps
     - missed, 42,651.2 to 75,340.6 ps

``make top-trace-faults`` damages two copies of the top's GDS (run with ``FAULT_DIR`` and
``SIGNOFF_CPUS`` set, on T1's GDS streamed again with S14f's slice). The first loses one M4 wire of
the two-pin net ``net9532``. The second joins the M4 wires of two two-pin nets on neighbouring
tracks, chosen outside the nets that a trace of the undamaged GDS finds shorted, which the target
runs first. A first version of the target chose ``net8594`` and ``net8666``, which the router's
shorts had already joined to VDD and VSS, so its count did not change. The trace printed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Verdict printed
   * - undamaged
     - ``TOP_TRACE FAIL: 19418 nets, 0 opens, 122 shorts joining 2338 nets``
   * - one M4 wire of ``net9532`` removed
     - ``TOP_TRACE FAIL: 19418 nets, 1 open, 122 shorts joining 2338 nets``, with ``open net9532: 2
       pieces``
   * - ``_02273_`` and ``net10321`` joined on M4
     - ``TOP_TRACE FAIL: 19418 nets, 0 opens, 123 shorts joining 2340 nets``, with a short of the two

On the inputs of the last three rows undamaged, the four-state check printed ``FOUR_STATE PASS``
(114 cycles sampled, 0 unknown values), the floorplan check ``check_floorplan: all items met`` (all
32 items, the four SRAMs in ``MY`` among them) and the port buffers check ``PORT_BUFFERS PASS: 2096
top RX and TX ports each meet one slice pin and otherwise only buffers, and all 524 slice RX and TX
ports have one buffer or delay cell at the pin``.

Results on the trial views
--------------------------

``make own-checks-trial`` was run on views written from the slice after its clock tree
(``build/jam_slice/cts.odb``), the placed match and the placed top (``placed.odb``), with
parasitics estimated from placement. The utilization at placement was read from the placed
databases of that time. The match and the top had no clock tree yet, so their clock nets are
single unbuffered nets, and the timing and clock figures show that rather than the design. The
whole run took 36 minutes on two cores, 22 of them in the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - four-state reset
     - pass
     -
   * - scan shift
     - fail
     - the 32 slice chains and the top's 4 chains (480 and 481 flops) shift with the length and
       order of their chain files. Match chains 3 to 7 shift through 1,898 flops each where the
       chain file lists 584, 88, 536, 314 and 729. That file came from a clock-tree run of the match
       that stopped on a broken chain trace, after it had rewritten the chain file over the one of
       the placed database.
   * - flat timing
     - fail
     - setup at SS -16,727 ps (``func``) and -2,091 ps (``shift``), hold at SS -16,426 ps and at FF
       -9,419 ps (``func``), at the match's scan inputs behind its unbuffered clock net; every
       loaded pin annotated
   * - clock table
     - fail
     - each slice 72.5 ps of skew (flops 70 ps, SRAMs 34 ps earlier on average), inside the 80 ps
       limit, but 2,451 to 2,841 ps of insertion behind the top's unbuffered trunk; match 14,659 ps
       of skew; top's own registers 1,954 ps
   * - hold buffers
     - pass
     - slice 5.52% (4,157 buffers, 424 um2), match 0%, block 3.80%
   * - SLVT share
     - pass
     - slice 0.7%, match 4.8%, top 1.3% of cells
   * - floorplan figures
     - pass
     - slice 52.4%, match 55.4% at placement (57.5% and 55.9% on the trial databases), channels
       10.464, 12.000, 11.976 and 10.464 um

A later run of ``clock_table.sh`` at SS alone, on trial views of the slice and the top after
their clock trees (``cts.odb``) and the placed match, gives the first figures with both levels'
trees. The match still had none, so its rows and the block's are not meaningful.

.. list-table::
   :header-rows: 1

   * - Instance
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Result
   * - ``u_slice0``
     - 539.3
     - 576.0
     - 611.3
     - 72.0
     - insertion missed
   * - ``u_slice1``
     - 520.6
     - 557.2
     - 592.5
     - 72.0
     - met
   * - ``u_slice2``
     - 518.9
     - 555.6
     - 590.9
     - 72.0
     - met
   * - ``u_slice3``
     - 546.7
     - 583.4
     - 618.7
     - 72.0
     - insertion missed
   * - top's own registers
     - 380.4
     - 457.7
     - 485.8
     - 105.4
     - met (block limit only)

The outer slices miss the 595 ps insertion limit by 16 and 24 ps. The sinks outside the match
already spread from 380 to 619 ps, 238 ps against the 100 ps limit across the hierarchy, because
the slices' flops arrive about 100 ps after the top's own registers on average. These figures rest
on wires estimated from placement.

An earlier clock-tree run of the slice had 11.83% hold buffers (13,338 cells, 972 um2), which
the check failed, in agreement with the flow's own report (``cts_hold_buffers.txt``).

What is not checked
-------------------

- Flat timing and the clock table have been run on the routed sign-off views of runs S3, E2 and
  P10, of S4, E2 and P11, and of S5, E3 and P12 (Top-level clock trunk and routing), and missed on
  each, so neither has yet been seen to pass. Their figures on S5, E3 and P12 stand in the pending
  rows ``flat-timing`` and ``clock-table``.
- Flat timing reads the SRAMs' typical views at both corners with a 10% derate, so its figures on
  SRAM paths are estimates.
- On earlier trial views OpenSTA left 16 pins without parasitics after reading the partitions'
  SPEF below their instances: five match nets that each drove two or more output pins, and their
  loads inside the slices. The check counts such pins as misses. The later match netlist had no
  such net, and every loaded pin was annotated.
- The scan shift simulation checks shifting only. Capture through the functional logic is left to
  ATPG, which the project does not run.
