gated-registers: the registers behind held clock gates in the own timing sessions
=================================================================================

The own flat timing check and the layout side of the hand-off's port slack
comparison time in OpenSTA. On the kit's ICG cells they left every register
behind a gate that the mode's case analysis holds open without a timed
path, and nothing failed. In shift mode that is every gate whose test
enable is ``scan_en``, and in bist mode the gates whose enable takes
``test_mode``, which are ``u_cg_compare`` in each SRAM wrapper and the BIST
controller's gates at the top. The sign-off command mends the cell before it
times, so its figures were never affected.

Cause
-----

In ``ICGx*_ASAP7_75t_*`` of the kit's SEQ Liberty the pin ``GCLK`` has three
arcs from ``CLK``: a plain one with rise and fall tables, and two of
``timing_type : combinational_fall``, with ``when`` conditions
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA turns off an
unconditional arc wherever a conditional arc between the same pins has a
condition that case analysis makes true. With ``ENA`` or ``SE`` held at 1
the first condition is true, so the only arc left carries the falling edge,
and no rising edge reaches the flops. ``all_registers -clock`` and the clock
pin's ``clocks`` property still name the clock, so neither shows it.

``GCLK`` also has only a ``state_function`` on the internal node ``IQ``, and
no ``function``. OpenSTA then holds the output at 0 wherever ``ENA`` is 0,
whatever ``SE`` is, so a gate with ``ENA`` at 0 and ``SE`` at 1 passes no
clock either.

On one ``ICGx1_ASAP7_75t_R`` driving one ``DFFHQNx1`` (``make
check-clock-gate``, netlist ``checks/clock_gate_flop.v``), at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Case analysis
     - Kit's cell: paths to D, from CLK, to q
     - Mended cell
   * - none
     - 2, 2, 2
     - 2, 2, 2
   * - ENA = 1
     - 0, 0, 0 (``No paths found``), clock still listed at CLK
     - 2, 2, 2
   * - SE = 1
     - 0, 0, 0 (``No paths found``), clock still listed at CLK
     - 2, 2, 2
   * - ENA = 1, SE = 0
     - 0, 0, 0
     - 2, 2, 2
   * - ENA = 0, SE = 1
     - 0, 0, 0, no clock at CLK
     - 2, 2, 2
   * - ENA = 0, SE = 0
     - 0, 0, 0, no clock at CLK
     - 0, 0, 0, no clock at CLK

The router's timer timed the flop in every open case on the kit's cell.

Mend
----

``flow/scripts/clock_gate_liberty.py`` writes a copy of each SEQ file into
``build/liberty`` at run time, in which every integrated clock gate loses
its two conditional ``CLK`` to ``GCLK`` arcs and ``GCLK`` gets the function
``(CLK & (ENA | SE))`` in place of its state function. It fails where a
gate has no conditional arc, no plain arc with both tables, or no state
function. The plain arc's fall table equals the open state's in the SLVT
cells that the design uses, and differs by at most 1.3 ps in some RVT
cells. The OpenSTA sessions of the own checks and the hand-off read the
copy (``flow/clock_gate_liberty.mk``), and ``CLOCK_GATE_LIBERTY=kit`` reads
the kit's files as they are.

Each OpenSTA session and the router's clock tree check now count the
register clock pins that launch nothing and the data pins that no setup or
hold check reaches (``checks/timed_registers.tcl``), and fail on a pin that
``checks/untimed_registers.tsv`` does not list for the mode, or on a row of
the mode that lists nothing.

Counts
------

Release 1.3's layouts (lane_pair-13, obu_top-39), as the sign-off command
exported them. Both corners gave the same counts. A data pin is counted
only where its register is clocked.

.. list-table::
   :header-rows: 1

   * - Session, mode
     - Clock pins without clock, kit (unlisted)
     - Mended (unlisted)
     - Data pins unreached, kit
     - Mended
   * - flat, func
     - 300 (0)
     - 300 (0)
     - 0
     - 0
   * - flat, bist
     - 598 (298)
     - 300 (0)
     - 109
     - 0
   * - flat, shift
     - 20,144 (19,780)
     - 364 (0)
     - 876
     - 0
   * - port slack layout, func
     - 84 (0)
     - 84 (0)
     - 0
     - 0
   * - port slack layout, shift, slow
     - 2,584 (2,500)
     - 84 (0)
     - 111
     - 0
   * - hand-off timing script, lane_pair alone, shift, slow
     - 2,196 (2,160)
     - 36 (0)
     - 94
     - 0

The router's timer, with the same count on the kit's cells in shift mode
on the flat netlists (no parasitics), left the same 364 listed pins and
nothing else, so its own sessions were not affected. The clock tree check,
which runs in the router in func mode, now counts as well: 300 listed pins
at both corners, and its figures are unchanged (482.1 ps insertion and
87.6 ps skew nominal at the slow corner).

Of 27,360 register clock pins in the flat block, the listed ones are the
300 spare flops, and in shift mode also the 64 SRAMs, whose gates scan_en
shuts. In bist mode the kit left the BIST controller (``u_bist``) and the
24 compare registers of each partition unclocked.

Flat figures
------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Kit: setup, hold (ps)
     - Mended: setup, hold (ps)
     - Worst path, mended
   * - func, slow
     - +24.3, +51.7
     - +24.3, +51.7
     - setup ``u_bist/u_mode_sync/data_out`` to ``u_bist/fail`` (core_clk)
   * - bist, slow
     - +30.5, +51.7
     - +24.3, +51.7
     - setup ``u_bist/u_mode_sync/data_out`` to ``u_bist/fail``, untimed before;
       the kit's worst was ``u_coder/range[10]`` to ``u_coder/low_add[14]`` in
       ``u_pair_5``
   * - shift, slow
     - +197.7, +56.9
     - +178.2, +51.7
     - setup ``u_pair_2/rsp_out_data[76]`` (shift_clk2) to
       ``u_pair_3/rsp_data_q[76]`` (shift_clk3), both behind gates that scan_en
       holds open; the kit's worst was ``pair_reset`` to ``u_pair_1/reset_q1``
   * - func, fast
     - +331.0, +20.3
     - +331.0, +20.3
     - hold ``u_packer/word[54]`` to ``word[61]`` in lane 1 of ``u_pair_2``
   * - bist, fast
     - +401.4, +20.3
     - +331.0, +20.3
     - setup as in bist at the slow corner, hold as in func
   * - shift, fast
     - +502.2, +22.7
     - +502.2, +20.3
     - hold ``u_packer/word[54]`` to ``word[61]`` in lane 1 of ``u_pair_0``
       (shift_clk0), behind a gate; the kit's worst was in ``u_carry``

No path fails. The chain hops and the clock gate enables are as before:
hops +25.4 ps of hold at the fast corner in func and bist, enables +171.0
ps of setup and +73.5 ps of hold, and every enable that the mode does not
hold at a constant is timed (2,633 of 2,765 in shift, 2,697 in bist).

Port slack comparison
---------------------

With the mended cells the layout times the BIST status and scan output
registers in shift mode, and its rows agree with the model's within the
10 ps tolerance: test and BIST outputs -6.0 ps (setup) and -0.2 ps (hold),
scan outputs -6.7 ps and +0.2 ps. The four notes that explained those rows
by the untimed registers are taken out. Both modes pass, and only the
register port input row of shift mode keeps its note.

Not run
-------

The hand-off's read-back (``make handoff``) and its self-tests were not
run. The self-tests of the clock gate cell, of flat timing (both bad
inputs) and of the clock tree ran and refused their bad inputs. The
hand-off timing script ran only on the partition's sign-off export with
the project's shift constraints, in place of the written views. The port
slack models were written by the hand-off's model script from the sign-off
command's parasitics, outside make.
