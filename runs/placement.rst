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

The match placed at 56.7% utilization (P2) and missed setup by 291 ps, with 311 ns of TNS. The
worst paths started at registers whose one output served loads across the whole partition, and
the placer strung about 20 buffers from the register to its loads before any logic:

::

   stages[17].u_gate.enable$_SDFF_PP0_/QN    41.5
   ... 20 buffers (wire*, load_slew*)       692.3
   _066121_/Y (OAI21x1)                     723.8
   ... OR and AND trees                    1230.5 ^ message[9]$_DFF_P_/D
   slack                                   -291.2

The same run, repeated in ``build/rtl_match`` with 2 threads, gave the same figures. Its paths fall
into four groups, each fixed in the RTL without a change of function or latency:

.. list-table::
   :header-rows: 1

   * - Worst paths
     - Cause
     - Fix
   * - cycle 17 valid to the lane registers (``message[*]``), -291 ps
     - the valid of cycle 17 selects the window of every compare lane, about 2,500 loads
     - ten kept copies of the valid, each selecting four DWs; neighbouring lanes share the
       selected DWs, as their windows overlap
   * - ``u_replay.version_17`` to ``u_lanes.compare_hit``, -275 ps
     - one register selects the version of all 1,072 rule-table bits
     - two kept copies for each rule, one for its value and one for its mask and control
   * - ``message[0]`` to the rule-table write, -266 ps
     - the configuration decoder picks the first two messages with a counting chain over the
       lanes, about 620 ps before the write enable
     - a flat pick from one-hot masks of the lanes below each lane
   * - ``hdr0_valid`` to ``header_first``, -69 ps (after the first fix)
     - the flit valid combines header pins from the west and east edges in the 200 ps inside
       the partition
     - one marker register for each edge, combined after the registers

The action markers (``act{g}_valid``, ``act{g}_half``, ``act{g}_rewrite``) were also given one
register for each slice, since slices 0 and 1 sit on the west edge and slices 2 and 3 on the east.

The duplicated registers carry ``(* keep *)`` on their ``always`` blocks. Yosys then keeps each copy
and merges only unmarked equal registers into one of them. A small test case showed that the
attribute on the ``reg`` declaration alone does not stop the merge.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P2a
     - P2b
     - P2c
     - P2d
     - P2e
   * - RTL
     - as in P2
     - lane select, version and marker copies
     - P2a with the flat message pick, shared lane select and edge markers
     - P2b with a version copy for every DW of the rule table (withdrawn)
     - P2b with the replay rules M1 to M7
     - P2d with the replay ages taken beside the classification
   * - WNS (ps)
     - -291.2
     - -69.4
     - -57.5
     - -156.4
     - -135.5
     - -69.7
   * - TNS (ns)
     - -311.2
     - -38.8
     - -7.6
     - -114.0
     - -85.0
     - -18.8
   * - cells at synthesis
     - 70,828
     - 74,165
     - 69,978
     - 70,452
     - 69,624
     - 69,656
   * - cells placed
     - 71,763
     - 75,047
     - 70,349
     - 69,762
     - 69,656
     - 70,389
   * - utilization
     - 56.7%
     - 57.7%
     - 55.9%
     - 55.4%
     - 55.3%
     - 55.8%
   * - SLVT
     - 6.1%
     - 4.0%
     - 4.8%
     - 1.3%
     - 4.8%
     - 4.4%

P2a selected each lane's whole window with its own copy of the valid, which stopped Yosys from
sharing the select of the DWs that neighbouring lanes both take, and cost 3,300 cells. P2b selects
each DW once.

In P2b the match missed setup by 57.5 ps, with 7.6 ns of TNS over 409 endpoints, on the port
registers of ``act0_rule``, ``act1_rule`` and ``evt_trig`` and on the version copies.

A further run (P2c) gave every DW of the rule table its own version copy, 32 in all. It missed by
156.4 ps with 114 ns of TNS: setup repair stopped after 1,300 iterations against 3,800 in P2b and
left the version paths on LVT cells. That change was withdrawn.

The replay rules M1 to M7 (P2d) added a skipped range, a second carry and their ages to the replay
decision of cycle 12. Its new path from ``number_12`` to ``u_replay.hypothesis_skip_valid`` missed
by 122.1 ps, through two 10-bit subtractions in series. P2e takes each age from ``s + 1`` in parallel
with the classification, and that path left the list of failing paths. The rest of P2d's list held
paths whose RTL did not change, such as the boundary tracker's segment tables at -121 ps, which met
timing in P2b.

In P2e, which is the current RTL, the match misses setup by 69.7 ps with 18.8 ns of TNS over 824
endpoints:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``evt_trig``, ``act0_rule`` and ``act1_rule`` registers to their ports
     - -69.7
     - the placer leaves the port register between its logic and the pin, an SDFHx1 drives about
       20 fF of wire, and setup repair did not resize it
   * - ``u_lanes.capture[6].second`` to ``message[6]``
     - -65.3
     - DW select, header of three slots, then the 58-bit message recognition
   * - ``u_rules.version[*]`` to ``u_lanes.compare_hit``
     - -64.8
     - each copy reaches 128 selects through buffers, and each rule bit feeds all 11 lanes
   * - ``hdr0_valid`` to ``west_any`` and ``west_first``
     - -64.7
     - the marker registers are placed away from the header pins, toward their loads

The same lane and rule RTL gave -46.7 ps and -50.1 ps in P2b, so these paths move by about 20 ps
from one placement to the next. The port paths need the port registers placed at their pins, which
is a flow setting and was not tried here.

Every run used ``make place LEVEL=jam_match BUILD=build/rtl_match THREADS=2 CPU_SET=11-12``. The bench
passed every run after each RTL change: up to P2c the cases written for the earlier replay rules,
from P2d the cases written for the changed rules.
