Luzon-OBU integration notes
===========================

Luzon-OBU (``obu_top``) is a hard macro of 731.70 x 264.60 um in ASAP7. It
holds eight copies of the hardened partition ``lane_pair`` and the top's own
logic. Release 1.4 is built for 1.0 GHz (``core_clk`` 1.000 ns) at the slow
corner, as release 1.3 was. Release 1.2 is the 900 MHz grade of the same design, signed off at the
slow corner. This page is for the engineer who places it in the chip. What
the block does at its ports is in the interface guide, and why it is built so
is in the specification.

Figures of release 1.1 and 1.2 on this page were measured at 900 MHz, and
those of releases 1.3 and 1.4 are in their run records.

Views
-----

``make handoff`` builds every view of both levels from the routed layouts
into ``build/handoff/LEVEL/``, with a manifest of every file, its size, its
SHA-256 and the commit it was built from in ``build/handoff/MANIFEST``. Each
view is read back once by the program that would use it, and the target
fails on any error.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``gds/``
     - GDS, with the cells', the partitions' and the SRAM abstract's layouts merged in
   * - ``lef/``
     - LEF abstract: signal pins, the top's VDD and VSS bump pins on M9, and
       obstructions over every layer that the level routes on
   * - ``lib/``
     - Liberty timing models in ``func`` and ``shift`` mode at the slow, fast
       and typical corners, named ``LEVEL_MODE_CORNER.lib``, and the top's
       port slack against its layout in each mode (``port_slack_MODE.txt``).
       The top's models time the eight partitions through their own views.
   * - ``netlist/``
     - final netlist without supply pins, and with them (``_pwr``)
   * - ``spef/``
     - parasitics of the final layout at the slow (maximum RC) and the fast
       (minimum RC) corner
   * - ``sdc/``
     - constraints for ``func``, ``shift`` and ``bist``, written standalone
       from the final database, with every port delay as a number
   * - ``scan/``
     - scan chain definition and the test protocol
   * - ``ir/``
     - static drop maps of both workloads, per rail, and the worst drop per rail

Hand-off views
~~~~~~~~~~~~~~

From release 1.3 the timing models of both levels are delivered for func mode
and for shift mode, so you can time the scan ports from the models. Release
1.2's models were written in func mode only and could not time them. Each
level's hand-off holds Liberty models for each corner and mode, the LEF
abstract, the GDS, the netlists, the SPEF and the SDC of each mode.

Note that the kit ships one set of extraction rules, so the slow and the fast
SPEF come from the same extraction. The SRAM (fakeram_256x128) has a typical
view only, which the slow and the fast models also use, and no layout: its
GDS cell holds the outline, pins and labels of its LEF and must be replaced
by the memory's own layout. The netlist with supply pins also holds the
fill, tap and decap cells, which the plain netlist leaves out.

Outline and pins
----------------

The die is 731.70 x 264.60 um (0.194 mm2). The partitions form a two-by-four
array, with strips on the south, east and north sides for the top's own
logic. The block routes signals on M2 to M7 and uses M8 and M9 for its
supplies alone. M9 is the kit's top layer, so no chip wiring passes over
the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Layer
   * - symbol links ``sym_valid``, ``sym_ready``, ``sym_data`` (lanes 0 to 15)
     - north, each column's four lanes above that column
     - M5
   * - output stream ``out_*``
     - east
     - M4 and M6
   * - register port ``reg_*``, with ``reg_clk``
     - west
     - M4 and M6
   * - ``core_clk``, ``core_rst_n``
     - south, at the southwest corner
     - M5
   * - test pins: ``test_clk``, ``test_mode``, ``scan_en``, ``bist_mode``,
       ``shift_phase``, ``bist_done``, ``bist_fail``, ``scan_in``, ``scan_out``
     - south
     - M5

Every port but the clocks and the scan outputs has a buffer of its own next
to its pin, so the chip sees one buffer input per input port.

Clocks
------

``core_clk`` enters at the southwest corner. Its insertion delay, from the
``core_clk`` pin to the clock pins of every register and SRAM of both levels,
is what you balance against the tokenizer that feeds the links.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, nominal
     - Insertion, late-derated
     - Skew, nominal
     - Skew, late-derated
   * - slow
     - 490.7 ps
     - 529.7 ps
     - 62.2 ps
     - 68.0 ps
   * - fast
     - 354.9 ps
     - 382.7 ps
     - 52.5 ps
     - 59.4 ps

These come from the project's clock script on the layouts of release 1.1
(obu_top-25), with the clock gates in the tree. The limits are 600 ps of insertion and 100 ps of
skew, in release 1.3 as in the releases before it. The nominal arrival is the midpoint of the early (0.95) and late (1.05)
derated arrivals. The driving cell ahead of the pin is not counted.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``, ``bist_mode``
     - Clocks
   * - ``func``
     - 0, 0, 0
     - ``core_clk`` 1.000 ns, ``reg_clk`` 10 ns (asynchronous to it)
   * - ``shift``
     - 1, 1, 0
     - ``test_clk`` 1.0 ns, divided inside into four shift clocks of 4 ns
   * - ``bist``
     - 1, 0, 1
     - ``core_clk`` 1.000 ns, ``reg_clk`` 10 ns

The at-speed capture pulses of a scan test and the BIST run are on
``core_clk`` at the same period. Release 1.2 ran ``core_clk`` at 1.111 ns in
func and bist mode.

Port budgets
------------

Each budget is the time outside the block that the block's constraints
allow. It counts from the clock's arrival at the block's own port registers,
not from the clock pin: the constraints name a reference register whose
clock arrives near the mean of those registers (``-reference_pin``). So the
chip must clock the registers on the far side of each interface at that
time, which is what the insertion figure above is for. The inputs are driven
by a BUFx2 and each output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``sym_*``
     - func, bist
     - 0, 0.50 ns
     - 0, 0.50 ns
   * - ``out_*``
     - func, bist
     - 0, 0.44 ns
     - 0, 0.44 ns
   * - ``reg_*``
     - func, bist
     - 0, 5.0 ns
     - 0, 5.0 ns
   * - every other port
     - func, bist
     - 0, 0.44 ns
     - 0, 0.44 ns
   * - every port
     - shift
     - 0, 1.0 ns
     - 0, 1.0 ns

The exact constraints are the SDC files in ``sdc/``. These budgets are the
same in release 1.2 and 1.3. They are absolute, so at 1.000 ns the chip has
the same time outside the block on each interface as at 1.111 ns.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is
synchronized in its own domain by two flip-flops. Hold each low for at least
four cycles of its clock, with the clock running. At power-up, hold both low
together until each has seen four cycles of its clock. Either reset can be
used alone. The interface guide, section "Resets", gives what each does at
the ports.

Power
-----

The block is fed from one array of bumps on M9 at a 50 um pitch in both
axes, with VDD and VSS alternating as on a checkerboard. Each bump is a
16 um square pad, and the LEF abstract gives every pad as a pin of its net,
so your bump map must place exactly these sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - first bump (column 0, row 0)
     - VDD, centred at 55.32, 35.10 um
   * - columns
     - 14, at x = 55.32 to 705.32 um
   * - rows
     - 5, at y = 35.10 to 235.10 um
   * - net of a bump
     - VDD where column and row add up to an even number, else VSS
   * - bumps
     - 35 VDD, 35 VSS

The array is centred on the partition array, whose centre (355.32,
135.10 um) is a bump site, because the partitions draw nearly all of the
current. The die's east strip is wider than its west strip, so the pads
keep 47 um to the die's west edge and 18 um to its east edge. M8 and M9
carry 2.0 um straps of each net every 6 um, so every pad lies over two or
three M9 straps of its net.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Static drop, top (VDD, VSS)
     - Static drop, partition
   * - functional, all sixteen lanes at full rate
     - 187.0 mW (estimate)
     - 0.75%
     - 0.34%
   * - functional, while every tile is open, every SRAM at 4.44 mW
     - 421.7 mW (estimate)
     - 0.872%, 0.993% at the partition pins; 1.005%, 1.076% at the top's cells
     - 0.34%
   * - shift, half the scan flops toggling
     - 60.7 mW (estimate)
     - 0.326%, 0.365%
     - 0.219%, 0.224%

The figures are those of release 1.4 at 1.000 ns on the bump array above
(run release-1.4). The first row is the sign-off command's, the second that
of ``make drop``, and the shift figures the project's drop script. On the
second row the sign-off command's own figure is 1.716% on VDD and 1.721% on
VSS. Release 1.3 drew 182.2 mW, and release 1.2 175.3 mW at 900 MHz; the release notes give the figures of earlier
releases. The macros are clocked only when accessed and draw their idle
0.3 mW in shift. The drop limit of 2.4% of 0.7 V inside the block is
shared: 1.8% from the bumps to the partition pins and 0.6% inside a
partition. The chip's own drop to the bumps comes on top of that.

Test
----

The scan chain definition in ``scan/`` lists the 32 chains, their scan-in and
scan-out ports, the shift phase of each segment, the length and the cells in
shift order with their polarity. The test protocol, which is also in
``doc/test_protocol.rst``, gives the sequence: ``test_clk`` started with
``test_mode`` low, bursts from phase 0 to phase 3, capture on ``core_clk``,
and the memory BIST with its fail map.

Release 1.2
-----------

Release 1.2 lets a frame leave its temporal unit open, so that a frame that is
not shown can be sent in the unit of the next shown frame. The ports are those
of release 1.1, and two register bits are new.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Access
     - Use
   * - ``FRAME_CFG`` (0x010)
     - 17 ``tu_open``
     - RW
     - Leave the frame's temporal unit open. Queued with the frame on ``go``, 0 after a core reset.
   * - ``STATUS`` (0x008)
     - 5 ``tu_open``
     - RO
     - A temporal unit is open.

Release 1.1 ignored writes to ``FRAME_CFG`` bit 17, so software that writes
ones to unlisted bits must now clear it. With ``tu_open`` 0 on every frame,
the output stream is that of release 1.1 byte for byte. With units of several
frames, ``out_last`` comes only at the end of each unit, and an abort beat
voids the whole unit, the frames of it written before the dropped one
included, so the receiver must be able to discard everything since the last
``out_last``. The interface guide, section "Temporal units of several
frames", gives the rules for the host.

The change is made on the spare cells of release 1.2's base layout by metal
alone, so every cell of the base keeps its place. Its four flops are spare
scan flops that are stitched into no chain. The chains, their lengths and
``scan/`` are unchanged, and scan does not test the new logic. The clock
insertion from the ``core_clk`` pin is 491.1 ps nominal and 530.9 ps
late-derated, with 64.7 and 71.7 ps of skew over both levels (release 1.1:
490.7, 529.7, 62.2 and 68.0 ps).

Release 1.3
-----------

Release 1.3 is release 1.2 at 1.0 GHz. The function, the ports, the
registers, the outline and the pins are those of release 1.2. Integration
does the following differently:

- Clock ``core_clk`` at 1.000 ns in func and bist mode, the at-speed capture
  pulses included. ``reg_clk``, ``test_clk`` and the shift phases are
  unchanged.
- Nothing else in the ports' timing changes. Every count of cycles in the
  interface guide and every budget in nanoseconds on this page is that of
  release 1.2, and the insertion and skew limits are the same.
- Use release 1.3's scan chain definition in ``scan/``. The four flops of
  release 1.2's change are ordinary flops on the chains, so earlier chain
  definitions and test patterns do not apply.
- Time the scan ports from the shift-mode timing models (see "Hand-off
  views").

Release 1.4
-----------

Release 1.4 is release 1.3 with its repairs; the ports, registers, modes,
clocks, outline and pins are those of release 1.3. Integration does the
following differently:

- Connect the supplies at the bump array of "Power" above: one array at a
  50 um pitch, VDD and VSS alternating, 35 bumps of each net. The LEF's
  bump pins stand on that array; release 1.3's bump map does not apply.
- Use release 1.4's scan chain definition in ``scan/``: the chains hold 875
  to 877 cells, since the lane packer has new flops, so earlier chain
  definitions and test patterns do not apply.
- Use release 1.4's timing models and views, written from its layouts.
- Nothing changes in the protocol: every cycle count of the interface guide
  holds. A lane now keeps taking one symbol word every two cycles after the
  release of a long run of 0xFF bytes, where release 1.3 lowered
  ``sym_ready`` for stretches, so a tokenizer that allowed for such stalls
  needs no change.

Known limits
------------

- The SRAM has a typical view only. SRAM timing, power and drop are estimates.
- The kit has no sign-off DRC deck. The flow's deck reports markers in rules
  that stock blocks also break (12,853 in the partition and 466,319 in the
  top), and sign-off allows no other rule.
- The kit has no antenna rules, so antennas are not checked.
- Registers outside the gated banks, and the levels of the clock tree above
  the gates, are clocked in every cycle.

Rebuilding the views
--------------------

From a clean checkout, ``make signoff`` builds both levels to GDS and runs
sign-off and the project's own checks, and ``make handoff`` then writes every
view. The tools and their versions are listed in ``tools/README.rst``.
