Placement of the partitions
===========================

Slice
-----

The first placement (P0) used the planned outline of about 107 by 98 um. It reached 64.2%
utilization and missed setup by 157.6 ps, with 637 ns of TNS over thousands of endpoints. The
partition's cells at synthesis were about twice the plan, so the outline was derived again from the
synthesis area (Physical design in the specification): 156.8 by 97.2 um at 52%. With ``RULES`` = 4
and that outline the slice placed with no setup violation (P1).

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - P1
   * - WNS
     - -157.6 ps
     - 0.0 ps
   * - TNS
     - -637.1 ns
     - 0.0 ns
   * - utilization
     - 64.2%
     - 52.5%
   * - cells
     - 31,013
     - 43,476

Match
-----

The match placed at 56.7% utilization (P2) and misses setup by 291 ps, with 311 ns of TNS. The worst paths start at a
stage valid register, ``stages[17].u_gate.enable``, which also feeds the configuration decoder's
message select. The placer strings about 20 buffers across the partition to reach every load, about
650 ps, before the select logic:

::

   stages[17].u_gate.enable$_SDFF_PP0_/QN    41.5
   ... 20 buffers (wire*, load_slew*)       692.3
   _066121_/Y (OAI21x1)                     723.8
   ... OR and AND trees                    1230.5 ^ message[9]$_DFF_P_/D
   slack                                   -291.2

The fix is in the RTL: keep the stage valid on the clock gate alone and give the decoder's select a
local copy of the valid. It was not made in this run, so the match's setup stands open.
