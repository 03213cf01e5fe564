Luzon-OBU interface
===================

Luzon-OBU takes AV1 symbols from sixteen tokenizer links, codes each tile in
its own lane with the AV1 multi-symbol range coder, and writes the frames as
temporal units of OBUs onto one 128-bit output stream. This page gives what
you can see at the ports of ``obu_top`` and of the partition ``lane_pair``,
and every register. It is complete enough to build a testbench from. The
coding itself (coder, adaptation, flush and OBU layout) is defined in the
specification, sections "Range coder" and "OBU stream".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.000 ns (1.0 GHz) in release 1.3. Lanes, top datapath, register file and memory BIST.
   * - ``core_rst_n``
     - in
     - Asynchronous, active-low reset of the core domain.
   * - ``reg_clk``
     - in
     - Register port clock, 10 ns or longer, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Asynchronous, active-low reset of the register port front end.
   * - ``test_clk``
     - in
     - Test clock, 1.0 ns. Drives only the shift phase generator.

A count of cycles after an event counts rising edges of the clock named: the
first rising edge after the event ends cycle 1, and the value seen in cycle
``k`` is the one that the ``k``-th edge samples.

Release 1.3 is the 1.0 GHz grade of the block, with ``core_clk`` at 1.000 ns.
Release 1.2 is the 900 MHz grade, with ``core_clk`` at 1.111 ns. The two
grades differ only in the period of ``core_clk``. Every count of cycles on
this page holds in both, and so do the budgets in nanoseconds that the
integration notes give for the ports, so the only change at the ports is
the faster clock.

Each reset is synchronized in its own domain by two flip-flops. A reset must
be held low for at least four cycles of its clock, and its clock must run
while it is low. At power-up, hold both resets low together until each has
seen four cycles of its clock, because the synchronizers of the register
crossing have no reset and are flushed by the clocks.

Symbol links
------------

There is one link for each lane ``n`` (0 to 15).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sym_valid[n]``
     - in
     - The word on ``sym_data[32n+31:32n]`` is offered.
   * - ``sym_ready[n]``
     - out
     - Lane ``n`` takes the offered word at this rising edge of ``core_clk``.
   * - ``sym_data[32n+31:32n]``
     - in
     - Link word of lane ``n``.

A word is taken at each rising edge of ``core_clk`` at which both
``sym_valid[n]`` and ``sym_ready[n]`` are high. ``sym_ready`` comes from a
flip-flop and does not depend on ``sym_valid`` or ``sym_data`` in the same
cycle. Once offered, a word must stay on the link, unchanged, until it is
taken, because the lane may look at an offered word before it raises
``sym_ready``.

Bits 31:30 of a word hold its command.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Fields
   * - symbol
     - 0
     - context 7:0, value 11:8, alphabet size minus one 15:12, adapt enable 16
   * - literal
     - 1
     - value 15:0, bit count minus one 19:16
   * - row load
     - 2
     - context 7:0; the next eight words are data
   * - tile end
     - 3
     - none

Bits that the table does not name are ignored.

A symbol command codes ``value`` with the row of ``context``, for an alphabet
of ``size`` = field + 1 symbols. A size field of 0 is taken as 1 (size 2), and
a value at or above the size is taken as size minus one. With adapt enable
set, the row and its count are adapted after coding, and the new row is used
by the next symbol of the same context, however close it follows.

A literal codes the low ``count`` bits of its value, most significant bit
first, each as a binary symbol of probability one half, without adaptation.
A literal of ``count`` bits takes ``count`` symbol slots.

A row load writes the row of ``context`` from the eight words that follow
it. Data word ``k`` (0 to 7) holds entry ``2k`` in bits 15:0 and entry
``2k+1`` in bits 31:16. Data words carry no command. Entries 0 to 14 are the
inverse CDF (Q15) and entry 15 is the adaptation count. A symbol that follows
a row load of its context codes with the loaded row.

A tile end flushes the coder and closes the tile. The lane then reports the
tile's size to the length resolver.

Rows keep their values across tiles and frames. Load every row before its
first use, and again after a core reset, after a memory BIST run, and after a
tile that overflowed, for every row that tile used. A loaded row must hold a
valid inverse CDF for every alphabet it is used with: entries 0 to ``n`` - 2
must not rise from one entry to the next, and each must be below 32768.
Otherwise the coded bytes are not specified.

Lane flow control
~~~~~~~~~~~~~~~~~

A lane takes at most one word every two cycles, and codes at most one symbol,
or one literal bit, every two cycles. The lane may take the words after a
literal before their slots come, and takes each word at the latest when the
slots of the words before it have been coded. With ``sym_valid`` held high, a lane
takes one symbol word every two cycles without a gap, and the tile end that
follows the last symbol two cycles after it. An idle lane that is out of reset
raises ``sym_ready`` in every other cycle.

After a tile end the lane takes row loads and their data words only, until the
packer has read or released the tile. Once the words taken before the tile end
have been coded, it takes them at one word every three cycles while they are
offered. It then takes any command again. So the first symbol of the
lane's next tile is taken only once the packer has issued the last read of the
tile before it. The packer holds at most 16 words of tile data besides the two
beats in its output registers, so of a tile longer than 288 bytes, all but the
last 288 bytes have left the block before the lane's next symbol is taken.

A tile may hold at most 8,192 bytes. When a tile would pass 8,192 bytes, the
lane closes it at once and reports an overflow. The lane then takes and
discards every word up to and including the tile's tile end, row loads and
their data included, and after that acts as after any tile end.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid``
     - out
     - A beat is offered.
   * - ``out_ready``
     - in
     - The receiver takes the offered beat at this rising edge of ``core_clk``.
   * - ``out_data[127:0]``
     - out
     - Bytes of the beat. Byte ``i`` of the beat is in bits ``8i+7:8i``, and byte 0 comes first in the stream.
   * - ``out_count[4:0]``
     - out
     - Number of valid bytes in the beat, 0 to 16. The valid bytes are bytes 0 to ``out_count`` - 1.
   * - ``out_last``
     - out
     - The beat ends a temporal unit.
   * - ``out_abort``
     - out
     - The temporal unit that this beat ends is void. Only with ``out_last``.

A beat is taken at each rising edge at which ``out_valid`` and ``out_ready``
are both high. ``out_valid`` never waits for ``out_ready``, and once offered, a
beat stays unchanged until it is taken.

Every beat except an abort beat holds 1 to 16 bytes. Any beat may be short,
including beats inside a temporal unit, so you must use ``out_count`` on every
beat. How bytes are split into beats is not specified: the stream is the
sequence of valid bytes, and ``out_last`` marks the end of each temporal unit.

A temporal unit that ends with ``out_abort`` high has been dropped. Its last
beat holds no bytes (``out_count`` = 0). How many of the unit's bytes left
before the abort beat depends on timing, and the receiver discards them all.
A unit can hold several frames (see "Temporal units of several frames"), and
the abort beat then voids the frames of it that were written in full before
the dropped one as well. The receiver must therefore be able to discard
everything it has received since the last beat with ``out_last``.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Access request, level.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - The access is done. ``reg_rdata`` is valid while ``reg_ack`` is high after a read.
   * - ``reg_rdata[31:0]``
     - out
     - Read data.
   * - ``reg_irq``
     - out
     - Interrupt, level: high while any bit of ``ERROR`` is set.

Every port of this group is timed on ``reg_clk``. An access is a four-phase
handshake: you raise ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and hold them until ``reg_ack`` is high. You then lower
``reg_req``, and the block lowers ``reg_ack``. A new access may start once
``reg_ack`` is low. One access takes about eight ``reg_clk`` cycles, because
it crosses into the core domain and back.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Test mode, static.
   * - ``scan_en``
     - in
     - Scan shift enable, static during a shift burst.
   * - ``scan_in[31:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[31:0]``
     - out
     - Scan chain outputs.
   * - ``shift_phase[1:0]``
     - out
     - Number of the shift phase that the next rising edge of ``test_clk`` pulses.
   * - ``bist_mode``
     - in
     - Memory BIST mode, static.
   * - ``bist_done``
     - out
     - The memory BIST run has ended.
   * - ``bist_fail``
     - out
     - The memory BIST run found at least one failing macro.

The modes are set by three pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clocks that run
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``test_clk``
   * - ``bist``
     - 1
     - 0
     - 1
     - ``core_clk``, ``reg_clk``

Scan shift
~~~~~~~~~~

The shift phase generator divides ``test_clk`` into four shift clocks of 4 ns,
``shift_clk0`` to ``shift_clk3``, each one a high pulse of ``test_clk`` one
cycle in four. Phase ``k+1`` pulses one ``test_clk`` cycle after phase ``k``.
The partitions in column ``c`` shift on ``shift_clkc``, and the top's own scan
flip-flops on ``shift_clk0``. ``shift_phase`` gives the phase of the next
pulse, and reads 0 while ``test_mode`` is low. In shift mode every flip-flop of a partition runs on its column's shift
clock, so ``sym_ready`` of the lanes of column ``c`` changes only at pulses of
``shift_clkc``.

Chain ``4p+s`` runs from ``scan_in[4p+s]`` through segment ``s`` of
``u_pair_p`` and then through a share of the top's flip-flops to
``scan_out[4p+s]``. Every chain has the same length within 5%. The chain
definition file gives each chain's length and order.

You must follow this sequence:

#. With ``test_mode`` low, give at least four ``test_clk`` cycles. This clears
   the phase generator, so ``shift_phase`` reads 0.
#. Stop ``test_clk`` low, stop ``core_clk`` low, raise ``test_mode`` and
   ``scan_en``.
#. Shift in bursts of ``4N`` ``test_clk`` cycles. Each burst starts at phase 0
   and ends after phase 3. Drive ``scan_in`` and sample ``scan_out`` once for
   each four ``test_clk`` cycles, in the cycle in which ``shift_phase`` reads 0.
#. For capture, stop ``test_clk`` low, lower ``scan_en``, and send the launch
   and capture pulses on ``core_clk``. Stop ``core_clk`` low and raise
   ``scan_en`` again before the next burst.

``scan_en`` and ``test_mode`` may change only while ``core_clk``,
``reg_clk`` and ``test_clk`` are all low. A burst that starts at another phase
loses scan bits at the column boundaries, which is why ``shift_phase`` is a
port.

The launch and capture pulses run the logic from the scan data, so the
output stream and the register port can show a valid beat or an acknowledge
in those cycles. You must ignore them from the first shift burst until a
core reset and a register reset in functional mode have ended.

Memory BIST
~~~~~~~~~~~

With ``test_mode`` and ``bist_mode`` high and ``core_clk`` running, the BIST
controller runs March C- on all 64 macros at once: up(w0); up(r0, w1);
up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-zero and all-one
words. The run starts in the third ``core_clk`` cycle after ``bist_mode``
rises. ``bist_done`` rises 2,588 cycles after ``bist_mode``, and ``bist_fail``
shows whether any macro failed. Both read low from the fourth cycle after
``bist_mode`` falls, or after a core reset. The failing macros are in
``BIST_FAIL_LO`` and ``BIST_FAIL_HI``, which hold until the next run or a core
reset. Each run reports only the macros that fail in that run, even when no
core reset came after an earlier failing run.

While ``bist_mode`` is high, every ``sym_ready`` is low, and from the third
cycle after it rises no beat leaves. Enter BIST only with the links and the
output idle. Macro ``8p+m`` is macro ``m`` of ``u_pair_p``: 0 and 1 are lane 0's
CDF bank (entries 0 to 7 and 8 to 15), 2 and 3 its tile buffer (words 0 to
255 and 256 to 511), and 4 to 7 the same for lane 1.

To see a failing run in simulation, use the top-level testbench's ``bist``
run. It makes one read bit stick in macro 43 through the simulation model of
``fakeram_256x128``, and later in one macro of every partition, and checks
``bist_fail``, ``STATUS`` and the fail map against this section.

Registers
---------

All registers are 32 bits wide. Fields that are not listed read 0 and ignore
writes. An access to an unlisted address reads 0 and has no effect. Every
register resets to 0 on a core reset, except ``ID``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:0 ``0x4c4f4231``
   * - 0x004
     - ``CTRL``
     - W
     - 0 ``go``: queue a frame with the current frame configuration. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``pending``, 1 ``busy``, 2 ``hdr_busy``, 3 ``bist_done``, 4 ``bist_fail``, 5 ``tu_open``
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0 ``overflow``, 1 ``go_lost``, 31:16 ``overflow_lanes``
   * - 0x010
     - ``FRAME_CFG``
     - RW
     - 3:0 ``tiles_minus_1``, 7:4 ``groups_minus_1``, 10:8 ``tile_bits``, 16 ``seq_hdr``, 17 ``tu_open``
   * - 0x014
     - ``HDR_CFG``
     - RW
     - 6:0 ``seq_len`` (1 to 64), 15:8 ``frm_len`` (1 to 128), 25:16 ``tsb_pos``
   * - 0x018
     - ``GROUP_END_LO``
     - RW
     - last tile of group ``g`` in bits ``4g+3:4g``, groups 0 to 7
   * - 0x01C
     - ``GROUP_END_HI``
     - RW
     - the same for groups 8 to 15
   * - 0x020
     - ``BIST_FAIL_LO``
     - RO
     - bit ``i``: macro ``i`` failed, macros 0 to 31
   * - 0x024
     - ``BIST_FAIL_HI``
     - RO
     - macros 32 to 63
   * - 0x028
     - ``FRAME_COUNT``
     - RO
     - 15:0 frames written, 31:16 frames dropped, each wrapping at 65,536
   * - 0x100 to 0x13C
     - ``SEQ_HDR``
     - RW
     - sequence header payload, byte ``4w+i`` of the payload in bits ``8i+7:8i`` of word ``w``
   * - 0x200 to 0x27C
     - ``FRM_HDR``
     - RW
     - frame header payload, packed the same way

``STATUS.pending`` is high while a queued frame waits for the packer.
``busy`` is high from the moment the packer takes a frame until the frame has
ended (its last beat taken, or its lanes released after an abort), whether or
not the frame ends its temporal unit. ``hdr_busy`` is high from the moment the
packer takes a frame until the beat that holds the last byte of its frame
header payload has been taken, or until the frame ends if it is dropped before
that. ``tu_open`` is high while a temporal unit is open, as described in
"Temporal units of several frames".

Frame configuration
~~~~~~~~~~~~~~~~~~~

A frame has ``tiles_minus_1`` + 1 tiles, coded by lanes 0 to
``tiles_minus_1``, in ``groups_minus_1`` + 1 tile groups. Group 0 holds tiles
0 to ``GROUP_END[0]``, and group ``g`` holds tiles ``GROUP_END[g-1]`` + 1 to
``GROUP_END[g]``. The last group must end at the last tile, ends must rise
from group to group, and a one-tile frame has one group. Entries past the
last group are ignored. ``tile_bits`` is
the frame's ``TileColsLog2 + TileRowsLog2`` (0 to 4), which sets the width of
``tg_start`` and ``tg_end`` in a tile-group header. ``tsb_pos`` is the bit
position, counted from the most significant bit of payload byte 0, of the
two-bit field ``tile_size_bytes_minus_1`` in the frame header payload.
Outside these rules the output is not specified.

Writing 1 to ``CTRL.go`` copies ``FRAME_CFG``, ``HDR_CFG`` and ``GROUP_END``
into the frame queue, which holds one frame besides the one being written. A
``go`` while ``pending`` is high is dropped and sets ``ERROR.go_lost``. You can
change the configuration registers as soon as the write of ``go`` is
acknowledged.

The payload buffers are not queued. The packer reads each byte of a payload
when it sends that byte: the sequence header at the start of a temporal unit,
the frame header at the start of a frame with several groups, and after the
last tile has closed in a frame with one group. Write the payloads of the next
frame once ``hdr_busy`` and ``pending`` are both low. A payload byte written
while ``hdr_busy`` is high leaves with either its old or its new value.

Frame order and drops
~~~~~~~~~~~~~~~~~~~~~

The packer takes the queued frame when the previous frame has ended. A frame
that starts a temporal unit has its temporal delimiter and sequence header
written at once. Each tile group then leaves as soon as its own tiles have
closed and the group before it has left. Tiles may close in any order. With
``out_ready`` high and everything ahead of a group in its temporal unit
already written, the first byte of the group's OBU leaves within 12 cycles of
the last size report of that group reaching the top. A tile's size report
reaches the top at most 20 cycles after the slot of its tile end, and one
cycle later for each 16 bytes of runs of 0xFF bytes pending or not yet
written at the tile end.

When a tile of the frame reports an overflow, the packer stops the frame's
output after the beat in progress and sends the abort beat. It then waits
until every tile of the frame has closed and releases their lanes without
reading them, and takes the next frame. ``ERROR.overflow`` and the lane's bit
of ``overflow_lanes`` are set once every tile of the dropped frame has
closed, and ``FRAME_COUNT`` counts the drop one cycle after ``busy`` falls.

A lane may close its tile of the next frame while the packer still writes the
current one. Its report is held until the packer takes that frame. A tile of
the next frame that overflows is counted against the next frame.

Temporal units of several frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A temporal unit is a temporal delimiter and every OBU up to the next one (AV1
bitstream specification, section 3). A frame that is not shown, such as an
alternate reference with ``show_frame`` = 0, is sent in the unit of the next
shown frame. You join frames into one unit with ``FRAME_CFG.tu_open``, which
is queued with the frame like the other fields. A frame with ``tu_open`` set
leaves its unit open, and its last beat has ``out_last`` low. The next frame
that the packer takes continues the unit and is written without temporal
delimiter and without sequence header, whatever its ``seq_hdr``, because a
sequence header follows the delimiter and comes before the unit's first frame
header (AV1 bitstream specification, section 7.5). The first frame with
``tu_open`` clear ends the unit, and its last beat carries ``out_last``.

.. list-table::
   :header-rows: 1

   * - Frame
     - ``tu_open``
     - OBUs written
     - ``out_last`` on its last beat
   * - first of two
     - 1
     - temporal delimiter, sequence header if its ``seq_hdr`` is set, its frame OBUs
     - 0
   * - second of two
     - 0
     - its frame OBUs
     - 1
   * - first of three
     - 1
     - temporal delimiter, sequence header if its ``seq_hdr`` is set, its frame OBUs
     - 0
   * - second of three
     - 1
     - its frame OBUs
     - 0
   * - third of three
     - 0
     - its frame OBUs
     - 1

A frame's OBUs are its frame OBU, or its frame header OBU and a tile group OBU
for each group, as the specification lays them out in "OBU stream". ``busy``,
``pending`` and the frame queue work per frame, not per unit. The packer takes
the next frame of a unit once the last beat of the frame before it has been
taken, as it does between units.

``STATUS.tu_open`` shows that a unit is open. It is set when a frame with
``tu_open`` has been written in full, stays set while the frames that continue
the unit are written, and is cleared when a frame without ``tu_open`` has been
written, when a frame is dropped, and by a core reset. It changes at the
rising edge after the one at which ``busy`` falls, so a read of ``STATUS`` in
the cycle between them shows ``busy`` low and ``tu_open`` still as it was
before the frame ended. Whether a frame continues a unit is decided by this
flag when the packer takes the frame. The frame's own ``tu_open`` decides only
whether the unit stays open after it.

A frame with ``tu_open`` must be followed by the frame that closes its unit,
or by further frames of the unit that end with one. No command closes a unit,
so every beat but the abort beat still holds 1 to 16 bytes. Until the next
frame comes, no beat leaves, ``pending``, ``busy`` and ``hdr_busy`` read 0,
``tu_open`` reads 1, and the receiver holds an unfinished unit. A core reset
in this state cuts the unit (see "Core reset alone").

When a frame of an open unit is dropped, its abort beat ends the unit and
voids all of it, the frames written in full before the dropped one included.
``tu_open`` reads 0 after the drop, and the next frame starts a new unit with
its delimiter. ``FRAME_COUNT`` still counts the earlier frames of the unit as
written and only the dropped one as dropped, and ``ERROR.overflow`` and
``reg_irq`` are raised as for any drop. You must send the unit again from its
first frame.

A frame that was already queued when the frame ahead of it was dropped is
taken as the first frame of a new unit, with its delimiter, and with its
sequence header if its ``seq_hdr`` is set. If it belonged to the voided unit,
that new unit lacks the frames before it, and if it has ``tu_open`` set, it
leaves the new unit open. So before you send the voided unit again, wait
until a read of ``STATUS`` shows ``pending`` and ``busy`` low, and read it once
more. If ``tu_open`` reads 1, the first frame that you send would continue
that unit. End it first, either by sending the frames that followed the
queued one in the voided unit, up to the one with ``tu_open`` clear, or by a
core reset.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``sym_ready`` and ``out_valid`` fall within eight ``core_clk`` cycles after
``core_rst_n`` falls, and stay low until the core has left reset. Every link
word taken since ``core_rst_n`` fell, and every tile, frame and beat in
progress, is discarded. From the fall of ``core_rst_n`` until the core has
left reset, a link may withdraw or change its offered word. A temporal unit
cut by the reset has no ``out_last``. Registers return to their reset values
and the frame queue empties. The CDF rows are not specified after a core
reset until they are loaded again.

The reset also cuts a unit that a frame with ``tu_open`` has left open, even
with ``busy`` low. The frames of that unit have left in full, no beat with
``out_last`` or ``out_abort`` follows them, and the first frame after the
reset starts a new unit with its delimiter. Read ``STATUS.tu_open`` before a
core reset to know whether the receiver holds an unfinished unit.

The register port gives no acknowledge while the core is in reset, with one
exception: an access that the core had acknowledged before the reset
completes with its read data, because the core side keeps its acknowledge
and read data until ``reg_req`` falls. Every other access waits and runs
after the core leaves reset.

After ``core_rst_n`` rises, ``sym_ready`` rises no earlier than the fourth
``core_clk`` cycle, and all sixteen lanes leave reset in the same cycle.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` and ``reg_irq`` are low from the second rising edge of
``reg_clk`` after ``reg_rst_n`` falls until the front end has left reset. An access in
flight is abandoned by the front end. The core side finishes that access and
drops its acknowledge, so a write may or may not have taken effect. The core
domain is not otherwise affected. After ``reg_rst_n`` rises, the next access
starts once the core side has dropped its acknowledge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two symbols of one context in consecutive slots
     - The second codes with the row that the first adapted.
   * - Symbol A, symbol B, symbol A
     - The third codes with the row that the first adapted.
   * - A row load of context A and a symbol of A, in either order, back to back
     - Each uses the row as the commands' order leaves it.
   * - A symbol without adapt enable
     - The row and count stay as they were.
   * - Tile end right after a symbol
     - The symbol is coded before the flush.
   * - A register access and a core reset
     - As under "Core reset alone".
   * - A register access and a register port reset
     - As under "Register port reset alone".
   * - ``go`` while a frame is pending
     - Dropped, ``ERROR.go_lost`` set.
   * - ``FRAME_CFG`` written while a unit is open
     - Only frames queued by later ``go`` writes see the new value. The next frame that the packer takes continues the open unit, whatever its ``tu_open`` and ``seq_hdr``.
   * - ``go`` with ``tu_open`` set while the frame before it is being written
     - The frame is queued if none is pending. It continues the unit if the frame before it has ``tu_open`` and is written in full, and starts a new unit otherwise. Its own ``tu_open`` leaves the unit open after it.
   * - A read of ``STATUS`` in the cycle after ``busy`` falls at the end of a frame
     - ``busy`` reads 0 and ``tu_open`` reads its value from before the frame ended. The next cycle shows the new value.
   * - An overflow in a frame that continues a unit
     - The abort beat voids the whole unit. ``tu_open`` reads 0 after it, and the next frame starts a new unit.
   * - A frame queued when the frame ahead of it is dropped
     - Taken as the first frame of a new unit, with its delimiter.
   * - A core reset while ``tu_open`` is high
     - As under "Core reset alone". The unit ends without ``out_last`` and without an abort beat.
   * - A register port reset while a unit is open
     - The unit stays open, and ``FRAME_CFG`` keeps its value, ``tu_open`` included.
   * - A payload write while ``hdr_busy``
     - The byte leaves with its old or its new value.
   * - A write of ``ERROR`` and a new error in one cycle
     - The new error stays set.
   * - Two size reports at one partition's output in one cycle
     - Both arrive. A partition holds its own report while a report from the west passes.
   * - Two tile words at one partition's output in one cycle
     - Cannot happen: the packer spaces its reads so that words arrive in issue order.
   * - Two lanes closing tiles in the same cycle
     - Both reports arrive, in either order.
