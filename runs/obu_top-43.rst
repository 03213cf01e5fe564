obu_top-40 to obu_top-43: the top on the new grid, and the partitions' reset in shift
=====================================================================================

The top laid out with the partition of lane_pair-14, the supply bumps on one
50 um array with VDD and VSS alternating, the M7 straps 0.308 um from the
middle of each partition's supply pins, and the hold stage on the routed
wires. Each run below is the layout of ``make gds-obu_top`` at eight threads,
judged by the sign-off command.

obu_top-40: one shift path misses
---------------------------------

The whole sign-off run with ``--record`` failed on one endpoint; every other
check passed. The same layout rebuilt on a new machine gave the same figure
in a run of the timing groups:

.. code-block:: text

   FAIL  slack        53 of 54 items passed
           fail setup/shift/SS: -0.00382 ns (at least 0), pair_reset$_DFF_P_/QN to u_pair_1/core_reset

The path launches on ``shift_clk0`` at ``pair_reset``, whose clock comes
0.727 ns after ``test_clk`` through the core clock mux, and ends at
``u_pair_1`` (north row, column 1), which takes it on ``shift_clk1`` 1 ns
later, at 1.286 ns. Of the 1 ns, the reset tree took 0.324 ns: the root, two
buffers down the east strip, one west along the south strip, the centre
buffer (86 ps, six loads and 33.5 fF), the tap (45 ps) and 133 um from the
tap in the south strip over the south row to the pin (22 ps, reaching the
pin at a 70 ps slew). The partition's view then asks 158 ps of setup at
``core_reset``: inside the partition about 300 ps (slow corner) of hold
buffers stand between the pin and ``reset_q1``, which the partition's
early-arrival budget of -75 ps needs. At the fast corner the top gave every
partition's ``core_reset`` +0.29 ns of hold in func.

obu_top-41: a later early arrival for the reset (withdrawn)
-----------------------------------------------------------

With the partition's early arrival on ``core_reset`` at +50 ps, the
partition kept almost no hold buffers on it, its view's setup arc fell to
-45 to -72 ps, and the top's setup passed by +55.8 ps. The partition's
sign-off refused the budget: the specification's limits want it at most
-75 ps (0 in shift).

.. code-block:: text

   fail input_delay/func: core_reset: [0.05, 0.54] ns against the mean clock arrival at SS (min at most -0.075, max at least 0.54)

The budget went back to -75 ps.

obu_top-42: the reset tree on M6 and M7 (taken back)
----------------------------------------------------

The tree's nets were given the clock signal type, so that the router takes
them on the clock layers with the trunk's double width and spacing. The
path got worse:

.. code-block:: text

   fail setup/shift/SS: -0.021287 ns (at least 0), pair_reset$_DFF_P_/QN to u_pair_1/core_reset

The last hop still took 22.9 ps at a 72 ps slew, and the buffer on the
south strip 10 ps more. The channel between the rows has no rows, so no
buffer can stand beside a north-row pin.

obu_top-43: the north row's inner taps on a centre buffer of their own
----------------------------------------------------------------------

The centre buffer kept the south row's inner taps and the two buffers of
the outer columns; a second buffer beside it drives only the taps of
``u_pair_1`` and ``u_pair_2``. The timing groups of the sign-off command
passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=1 setup_slack_ns=0.005993 hold_slack_ns=0.017491 timed_endpoints=40877 exceptions=23 excepted_endpoints=1856

The path into ``u_pair_1`` is the top's worst at +6.0 ps, and into
``u_pair_5`` +45.4 ps. The margin is thin: the hold buffers inside the
partition, which its budget needs, take most of the shift period's share.
