Trial synthesis and RULES
=========================

Runs S0 and S1 synthesized every level at full size with the project's Yosys script, SS Liberty
and LVT cells, before scan.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - ``RULES`` = 8 (S0)
     - ``RULES`` = 4 (S1)
     - Ceiling of the limits
   * - slice
     - 25,000
     - 52,436
     - 43,870
     - 50,000 (size check 75,000)
   * - match
     - 20,000
     - 90,320 (first RTL), 70,665 (reworked RTL)
     - 70,828
     - 40,000 (size check 60,000)
   * - top's own
     - 8,000
     - 10,509
     - 10,509
     - 16,000 (size check 24,000)

``RULES`` was set to 4, the value nearest the estimate. The match's own mapping at 16 rules gave
about 121,000 cells, so no larger value was considered.

The match stays off its estimate by about 3.5 times. Its largest parts are about 5,700 flops that
hold the TLP DWs from the header bus until the compare lanes take them, which the gap tolerance
``G`` = 4 and the two-cycle carry loop require, 2,150 flops of rule table (two versions of four
rules), the masked compares of 11 physical lanes that serve the 20 lanes in two halves, and about
2,700 flops of segment tables in the boundary tracker. The slice is off by 1.75 times, mostly from
about 6,900 data pipeline flops, the eight read ports of the replace table and four CRC trees.

The match at 70,828 cells failed the size check of its limits (1.5 times 40,000). No function was
cut to reach a size.

The match's RTL was changed after the freeze (run S2, :doc:`match_rtl_change`). It synthesizes to
60,145 cells with ``RULES`` = 4, three times its estimate: the 5,664 holding flops stay, but they no
longer need an inverter each, the rule table takes one gate in front of each storage bit instead of
three, and the boundary tracker holds 1,763 flops instead of 2,701. The size check then counts
55,106 cells and passes, although the match stays above its ceiling of 40,000. A memory in place of
the DW holding registers was not tried, because the architecture allows no SRAM beyond the four
banks of the jam log.
