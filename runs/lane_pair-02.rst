lane_pair-02: static test controls in the flow's constraints
============================================================

The flow's constraints leave test_mode, scan_en and bist_mode free, so that
both the core and the shift paths are repaired. A first try gave them no
timing at all (a false path from each), and the placed check then found 2,679
unconstrained endpoints: the SE pin of every scan flop.

Cause and fix
-------------

A false path leaves an endpoint with no constrained path. The controls now
have an input delay of 0 and a maximum delay of one shift period (4 ns), the
least time from setting them to the first clock edge, with no hold check. The
same bound keeps the clock mux's gating check on its select from binding. The
sign-off modes hold all three by case analysis, so none of this reaches
sign-off. The partition's port budgets for the sign-off command went into its
configuration, which the early run had asked for.

Results
-------

.. code-block:: text

   check timing setup: 0 problems
   Placed: setup WNS 46.7 ps, TNS 0.0 ps, hold WNS -63.0 ps
   Placed: LVT 1959, RVT 15399, SLVT 749 cells, SLVT 4.1%
   SIGNOFF PARTIAL lane_pair: lock, placement, constrained, exceptions, sdc passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unconstrained endpoints (flow constraints)
     - 2,679
     - 0
   * - Setup WNS at placement
     - +0.061 ns
     - +0.047 ns
   * - Early sign-off run
     - sdc and constrained failed (no port budgets, clock ports without delay)
     - partial, every judged check passed

The equivalence proof of the placed netlist against the RTL passed (scan_en
held low, scan outputs removed). Routing and the clock tree are not run yet.
