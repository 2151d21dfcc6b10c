Back end of the slice
=====================

The slice was taken from its placed database (P1) through the clock tree, global routing and
detailed routing with ``make cts``, ``make groute`` and ``make route`` at ``LEVEL=jam_slice`` on
4 threads. Figures are at the slow corner (SS) with the constraints' 5% derates unless a corner is
named, and every figure that rests on the SRAMs' typical-only view is an estimate.

Clock tree
----------

The stock tree (CTS1) put the 50 clock gates on a "macro" tree of their own and padded the 321
flops that hang on ``clk`` directly into a register tree matched to the gated subtrees. Its first
branches span half the die, and the far leaves arrived up to 110 ps after the gated flops::

   clkbuf_1_1_0_clk_regs/Y (BUFx24)   16 leaves, 122.6 fF   244.4
   clkbuf_leaf_13_clk_regs/Y          136.7 ps of wire       381.0
   u_rewrite.act_rule_q[25]/CLK                              384.3

Hold repair then needed 13,338 buffers (11.8% of cell area, against the 8% limit), most of them on
the input ports, whose minimum delays count from the registers' mean arrival, and on the scan
paths between flops of different clock groups.

The tree is now built in three steps (``flow/partition/cts.tcl``, ``flow/common/clock.tcl``):

- The SRAM clock pins and the ungated flops are taken off ``clk`` before the tree builder runs, so
  that it builds only the tree to the clock gates and the subtrees below them.
- The ungated flops are split by location into clusters of at most 24 flops, each driven by a
  ``BUFx12f`` at its centre, and each SRAM gets a ``BUFx4`` of its own. Each of these buffers is
  hung on the nearest net of the tree and then delayed by a local chain of ``BUFx4`` cells until
  its flops land within 13 ps of the gated flops' mean, and the SRAMs 30 ps ahead of it.
- Every chain is stitched again with the same flops and ends, grouped by clock leaf with the latest
  leaf first, so that neighbours share their clock path and each step between leaves gains hold.
  The new order is written to ``build/jam_slice/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (SS, late arrival with derate)
     - CTS1, stock tree
     - CTS5, clustered flops
   * - flop insertion, min to max
     - 283 to 437 ps
     - 262 to 337 ps
   * - flop skew
     - 153 ps
     - 75 ps
   * - SRAM clock pins, mean
     - 348 ps (30 ps after the flops)
     - 269 ps (31 ps ahead of the flops)
   * - hold endpoints before repair
     - 9,382
     - 4,051
   * - hold buffers after the tree
     - 13,338 (11.8%)
     - 4,157 (5.5%)

Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the platform bars with its
other weak cells, because they give more delay for their area than a buffer.

Routing
-------

With the platform's global-routing adjustment of 0.25 on M2 to M5, the global router was still
removing overflow after 20 minutes, and was stopped. At 0.05 the same database routed in 45 s with
no overflow, using 56% of M2, 39% of M3, 44% of M4 and 8% of M5, whose straps take most of its
tracks. The flow now holds back 10%, which routed in 2 minutes with no overflow::

   Total          1766893        722788           40.91%             0 /  0 /  0

At global routing the port registers of ``cfg_data`` missed setup by up to 220 ps. The constraints
had been read before any wire was estimated, so ``at_mean_arrival`` had chosen a reference register
that is near the mean without wires and 95 ps after it with them. The routing, ECO and finish
stages now read the constraints again once wires are estimated or extracted, as sign-off does, and
the miss before repair fell to 159 ps (TNS from 157.6 to 80.3 ns).

After repair at global routing the slice missed setup by 176.8 ps at SS (TNS -0.76 ns), all on the
``cfg_data`` port registers, whose hold buffers (``HB4xp67``, 150 to 200 ps at SS) overshoot the
setup side of the 200 ps inside the slice. Hold missed by 45.8 ps at SS and 52.9 ps at FF, on
``scan_in`` and ``cfg_data`` paths. The hold buffers were 4,519 (459.6 um2, 5.9% of cell area).

Detailed routing did not converge in the time at hand. On 4 threads its first pass took 31 minutes
and left 32,426 markers, and the second was at 26,370 markers after 16 minutes, when the run was
stopped. The database for the trial sign-off run was then routed on 8 threads with the router
stopped after two passes (``DROUTE_END_ITER=1``), which left 11,699 markers, mostly end-of-line
keep-out, shorts and spacing on M2 to M4, gathered between x = 60 and 100 um around the second and
third SRAMs::

   4112 violation type: Lef58EolKeepOut
   2743 violation type: Short
   2648 violation type: Metal Spacing
    960 violation type: Lef58SpacingEndOfLine

So the slice has no clean routed database yet. The ECO stage was not run, and the finish stage read
that database (``routed_with_markers.odb``) in place of the ECO's output.

Results
-------

Figures after extraction of the trial database, with its markers (``build/jam_slice/reports``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS at SS
     - -203.0 ps, -3.55 ns
   * - setup WNS at FF
     - -23.9 ps
   * - hold WNS at SS, FF
     - -30.4 ps, -41.1 ps
   * - flop insertion at SS, min to max
     - 254 to 430 ps (skew 176 ps)
   * - SRAM clock pins at SS, mean
     - 283 ps, 27 ps ahead of the flops
   * - utilization
     - 57.9%
   * - cells (taps and fill aside)
     - 49,039
   * - hold buffers
     - 4,519, 459.6 um2, 5.9% of cell area
   * - SLVT share
     - 0.8%
   * - global-routing overflow
     - 0
   * - router markers
     - 11,699 (two passes)
   * - antenna violations
     - 0 (the kit's LEF has no antenna rules)
   * - slew misses
     - 290 pins over 320 ps

The skew measured on the extracted wires (176 ps) is more than twice the 75 ps estimated after the
tree, which shows that the trimming, done on placement estimates at the slow corner alone, does not
hold once the clock nets are routed. The worst setup paths remain the ``cfg_data`` port registers
and the worst hold paths ``scan_in`` and the ``cfg_data`` and ``act_*`` port registers.

Sign-off run
------------

``signoff run signoff/jam_slice.toml -j 8 --out build/signoff/jam_slice.full`` was run on the trial
database above (``final.odb`` and ``final.gds`` made from ``routed_with_markers.odb``). It ended
``SIGNOFF FAIL`` with 19 checks passed, among them equiv, structure, crossings, bench, coverage,
mutants, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power (73.1 mW)
and ir (0.53% against 0.75%, fed at the 58 M5 pin shapes of each rail). The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing, drc, lvs
     - 10,957 router markers; M4 bends and spacing among others; 525 shorts
     - detailed routing stopped after two passes
   * - slack
     - setup -209 ps at SS (194 endpoints), hold -45 ps at FF (160 endpoints)
     - ``cfg_data`` port registers between hold buffers and the 200 ps budget; ``scan_in`` and port hold
   * - clocks
     - clock-pin slew 227 ps at TT (limit 60, 45 pins); port skew 67 ps at SS (limit 50, 5 registers)
     - clock nets damaged by the unfinished routing, and the trimming done on estimates
   * - electrical
     - 290 slew misses at SS; 38 ports meet logic with no buffer
     - no port buffers in the flow (``buffer_ports`` is now in the clock-tree stage, not yet rerun)
   * - gatesim
     - 0 of 24 runs; the synthesized netlist fails from a random start too (``tx_valid`` in cycle 3)
     - not the back end: the same failure is on ``files.synth``
   * - rtl
     - 512 of 8,167 registers (``u_rewrite.u_table.mask_0`` and ``mask_1``) differ from the RTL
     - not the back end: equiv proves the final netlist equal to the synthesized one
   * - record
     - no row for ``jam_slice`` in ``runs/signoff.csv``
     - the run was not made with ``--record``

The ECO stage, a converged detailed routing and the run after the port-buffer change were not made.
