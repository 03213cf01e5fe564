Luzon-OBU specification
=======================

Luzon-OBU is the entropy stage of a cloud transcoding ASIC. Sixteen tile lanes
each take AV1 symbols from the tokenizer over a 32-bit link, code them with
the AV1 multi-symbol range coder, adapt the CDFs and store the tile's bytes.
When the tiles of a tile group have closed, the top resolves the tile and OBU
sizes and writes the OBUs onto one 128-bit output stream. The block is built
in ASAP7 for 1.0 GHz at the slow corner, as eight copies of one hardened
partition (``lane_pair``, two lanes and eight SRAM macros) under the top
(``obu_top``). What is seen at the ports and registers is given in the
interface guide; this page gives how the block works and why it is built so.

This page describes release 1.4, the 1.0 GHz grade. Release 1.2 is the
900 MHz grade of the same design and is built from its own commit (see
"Speed grades").

Lane
----

Slot and pipeline
~~~~~~~~~~~~~~~~~

A lane codes one symbol in each two-cycle slot. The CDF bank is a pair of
single-port 256x128 macros, read in the first cycle of a slot and written in
the second, so at full rate the macros are busy in every cycle.

#. The link word leaves the two-entry skid buffer, and the row of its context
   is read from both macros at the context's address.
#. The row is registered through the forwarding mux. The mux takes the new row
   of the previous slot when that slot writes its row back and both use the
   same context, because that row is written back one cycle after this read. The two inverse-CDF values of the
   symbol are selected in the same cycle, and their difference is formed.
#. Coder stage 1 forms the new range from one product of the range's top
   byte with that difference, and the increment of the low value. Adaptation
   computes the new row and count in the same cycle.
#. Coder stage 2 counts the leading zeros of the new range, normalizes it, adds
   the increment into the low value and hands the bytes out to the carry
   resolver. The new row is written back.

The range closes its recurrence in exactly two cycles, stage 1 and stage 2,
with no multicycle path. The single product gives exactly ``u - v`` of the
pseudo-code below, because the low bits that the two separate halvings drop
are added back. The low value is kept shifted so that the bits that leave next
always sit at the same place, so stage 2 never shifts it by the normalization
amount. A row load passes down the same pipeline as a symbol
whose new row is the loaded row, so it writes in the same cycle of its slot and
is forwarded in the same way. A literal bit is a symbol with the fixed row
{16384, 0}, no adaptation and no macro write.

A row holds the inverse CDF of AV1, ``icdf[i] = 32768 - cdf[i]``, in entries 0
to 14 and the adaptation count in entry 15. Entries 0 to 7 are in the low
macro and 8 to 15 in the high macro, entry ``i`` in bits ``16(i mod 8)+15 :
16(i mod 8)``.

Range coder
~~~~~~~~~~~

The coder is the encoder whose output the symbol decoding process of the AV1
Bitstream and Decoding Process Specification (section 8.2) decodes. Its state
is the range ``rng`` (16 bits), the low value ``low`` and a bit count ``cnt``.
A tile starts with ``low = 0``, ``rng = 0x8000`` and ``cnt = -9``.

A symbol ``s`` of an alphabet of ``n`` symbols, with ``N = n - 1``, takes
``fl = 32768`` if ``s = 0``, else ``fl = icdf[s-1]``, and ``fh = 0`` if
``s = N``, else ``fh = icdf[s]``. Then, with ``r = rng``::

    v = (((r >> 8) * (fh >> 6)) >> 1) + 4 * (N - s)
    if s > 0:
        u = (((r >> 8) * (fl >> 6)) >> 1) + 4 * (N - s + 1)
        low = low + r - u
        r = u - v
    else:
        r = r - v

The new range is normalized with ``d = 15 - floor(log2(r))``, so that
``rng = r << d`` lies in 32768 to 65535, and ``low`` is shifted left by ``d``
as well. The bits shifted out above bit 15 of the coding window leave as code
bits, most significant first. A carry out of the addition to ``low`` adds one
to the code bits already out. Written as the reference model keeps it, with
``low`` wide enough for one more byte and bytes leaving as soon as they are
whole::

    s_bits = cnt + d
    if s_bits >= 0:
        c = cnt + 16
        if s_bits >= 8:
            emit(low >> c)        # a byte, possibly 256 or more: a carry
            low = low & ((1 << c) - 1)
            c = c - 8
        emit(low >> c)
        low = low & ((1 << c) - 1)
        s_bits = c + d - 24
    low = low << d
    cnt = s_bits

``emit`` appends a value of up to nine bits. The tile's bytes are the emitted
values with each value's carry (its bits above bit 7) added into the bytes
before it, from the last byte back to the first.

Flush
~~~~~

A tile end flushes the coder. With ``m = 0x3fff``::

    e = ((low + m) & ~m) | (m + 1)
    s_bits = cnt + 10
    c = cnt + 16
    while s_bits > 0:
        emit(e >> c)
        e = e & ((1 << c) - 1)
        s_bits = s_bits - 8
        c = c - 8

Carries are then resolved as above. The flush writes the fewest bits that
decode to the coded symbols whatever follows, and ends them with a one bit,
so the decoder's exit process finds its padding. A tile with no symbols is
the one byte 0x80. The tile's size is its number of bytes.

Adaptation
~~~~~~~~~~

With adapt enable set, the row of an alphabet of ``n`` symbols and count
``k = entry[15]`` is adapted after symbol ``s``::

    rate = 3 + (k > 15) + (k > 31) + min(floor(log2(n)), 2)
    for i in 0 .. n - 2:
        if i < s:
            icdf[i] = icdf[i] + ((32768 - icdf[i]) >> rate)
        else:
            icdf[i] = icdf[i] - (icdf[i] >> rate)
    if k < 32: k = k + 1

Entries ``n - 1`` to 14 are not changed. This is the CDF update of the AV1
specification written for the inverse CDF; both give the same values.

Carry resolution and byte packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carry resolver holds one pending byte and a count of the 0xFF bytes that
follow it. A new byte below 0xFF releases the pending byte and the run; a new
0xFF byte lengthens the run; a carry adds one to the pending byte and turns
the run into 0x00 bytes, which are then released. No byte that has been
written to the tile buffer is changed again.

The byte packer collects bytes into 16-byte words, byte ``j`` of the tile in
bits ``8(j mod 16)+7 : 8(j mod 16)`` of word ``j div 16``, and writes each
full word to the tile buffer. Words 0 to 255 are in the low macro and 256 to
511 in the high one. At the tile end it writes the last, partly filled word,
and reports the size once every byte is in the tile buffer.

The resolver hands each release to the packer as one chunk, the head byte
and its whole run, in one cycle, so a value never waits behind a long run
and the lane keeps its rate of one symbol every two cycles. The packer puts
the bytes that fall in its current word and in the word where the run ends
in its word register at once. The whole words between them hold only fill
bytes (0xFF, or 0x00 after a carry), and the packer writes them one a cycle
in the cycles in which no word of its own is due, from a stack of gaps, the
newest first. A gap can start while an older one is still being written
only if its run is shorter than the older gap's words still to write,
because a run of ``r`` bytes takes at least ``r`` cycles to build (at most
two values a slot) while the older gap loses a word in each of them. A tile
of 8,192 bytes therefore nests gaps at most three deep (runs below 8,192,
512 and 32 bytes), and the stack holds four. Each gap word still to write at
the tile end delays the size report by one cycle.

A tile that would pass 8,192 bytes is closed with an overflow report as soon
as its 8,193rd byte is known; this happens exactly when the tile's flushed
size would be over 8,192.

OBU stream
----------

Every frame is written as follows, with the first two parts only when the
frame starts a temporal unit. Sizes are minimal LEB128. An OBU header byte has
``obu_type`` in bits 6:3 and ``obu_has_size_field`` set, and no extension.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - temporal delimiter OBU
     - 0x12 0x00
   * - sequence header OBU, if ``seq_hdr``
     - 0x0A, size, the ``seq_len`` payload bytes
   * - frame with one tile group
     - frame OBU: 0x32, size, the ``frm_len`` frame header bytes, the tile group
   * - frame with several groups
     - frame header OBU: 0x1A, size, the ``frm_len`` bytes; then for each group a
       tile group OBU: 0x22, size, the tile group

A temporal unit holds one frame unless that frame has ``tu_open`` set. An AV1
encoder sends a frame that is not shown (``show_frame`` = 0) in the temporal
unit of the next shown frame (AV1 specification, section 3), so a frame with
``tu_open`` leaves its unit open and the next frame continues it. The
continuing frame has no sequence header whatever its ``seq_hdr``, because a
sequence header follows the delimiter and comes before the unit's first frame
header (AV1 specification, section 7.5). The first frame with ``tu_open``
clear ends the unit.

A tile group is its header followed by its tiles in order. Each tile but the
group's last is its size minus one, as ``TileSizeBytes`` bytes, least
significant first, followed by its data. The last tile is its data alone. This
is the order of the tile group syntax of the AV1 specification (section
5.11.1).

.. list-table::
   :header-rows: 1

   * - Frame
     - Tile group header
     - ``TileSizeBytes``
   * - one tile
     - none
     - none
   * - several tiles, one group
     - 0x00 (``tile_start_and_end_present_flag`` = 0, aligned)
     - 1 if the size minus one of every tile of the frame, the last included, is below 256, else 2
   * - several groups
     - 1, ``tg_start`` and ``tg_end`` in ``tile_bits`` bits each, zero bits to
       the next byte
     - 2

In a frame of more than one tile, the packer writes ``TileSizeBytes`` - 1 into
the two bits of the frame header payload at ``tsb_pos``, most significant bit
first. A frame of one tile is not patched.

Top
---

Length resolver
~~~~~~~~~~~~~~~

The length resolver holds, for each lane, the last size report and whether it
has been used. It keeps each group's running sum of tile sizes and the largest
size minus one of the frame, so that a group's OBU size needs one addition and
an encoding once its last report arrives. A group with ``t`` tiles of total
size ``S`` in a frame with several groups has the OBU size ``h + 2(t - 1) + S``,
where ``h`` is one byte for ``tile_bits`` up to 3 and two bytes for 4. A frame
with one group has the OBU size ``frm_len + g + w(T - 1) + S`` with ``g`` = 1
for several tiles and 0 for one, and ``w`` = ``TileSizeBytes``.

Packer and output aligner
~~~~~~~~~~~~~~~~~~~~~~~~~

The packer writes the parts above in order: header bytes that it forms
itself, payload bytes from the register file, and tile words that it reads
from the lanes over the command and response chains. Beats may be short, so
the header of a group leaves as soon as its size is known and does not wait
for tile data. Tile words are 16 bytes each; the last word of a tile leaves
as a short beat.

The sequencer offers at most one beat in each cycle, from the state that it is
in. A frame passes through the states below.

.. list-table::
   :header-rows: 1

   * - State
     - Beat
     - Next state
   * - take
     - none (the packer copies the queued configuration)
     - start, or for a frame that continues a unit, frame head (several groups) or group wait (one group)
   * - start
     - temporal delimiter, with the sequence header OBU's header byte and size if ``seq_hdr``
     - sequence words if ``seq_hdr``, else frame head or group wait
   * - sequence words
     - sequence header payload
     - frame head (several groups) or group wait (one group)
   * - frame head
     - frame header OBU's header byte and size
     - frame words
   * - frame words
     - frame header payload, with ``TileSizeBytes`` patched in
     - group wait (several groups), group header (one group of several tiles), data (one tile)
   * - group wait
     - the group's OBU header byte and size, and for several groups its tile group header, once the group's size is known
     - frame words (one group), tile size (several tiles in the group), data (one tile in the group)
   * - group header
     - tile group header 0x00 of a one-group frame
     - tile size
   * - tile size
     - size minus one of the next tile
     - data
   * - data
     - tile words
     - tile size for the group's next tile, group wait for the next group, finish after the frame's last word
   * - finish
     - none
     - idle, once the frame's last beat has been taken

An overflow in any state that writes sends the sequencer to abort, which
offers the abort beat. It then waits for the reads in flight and for every
tile of the frame to report, releases the unread tiles, and returns to idle
once the output is empty.

A frame that continues an open unit goes from take straight to frame head or
group wait, past the start beat and the sequence words. The packer's copy of
the frame configuration loads at the end of the take cycle, so the choice
reads the group count from the frame queue, which cannot change while its
frame is pending.

The packer keeps the unit flag (``unit_open``), which ``STATUS`` bit 5 reads.
It takes the frame's ``tu_open`` on the frame's end pulse (``frame_done``, the
pulse that ``FRAME_COUNT`` counts), and it is cleared by the drop pulse
(``frame_dropped``) and by the reset. The pulses are registered at the edge at
which ``busy`` falls, so the flag changes one edge later. That is the first
edge at which the packer can take the next frame, and the take state decides
at the edge after it, so the choice always sees the flag of the frame before
it.

The last word of a frame with ``tu_open`` is offered with ``beat_last`` low,
ahead of the output register, so ``out_last`` still comes from a flip-flop.
The abort beat keeps ``beat_last`` high, so ``out_abort`` comes only with
``out_last`` and a drop ends the whole unit.

The output stage holds two beats, in the output register that drives the ports
and in a skid register that takes the beat offered while the port stalls, so
``out_ready`` stays off the sequencer's paths. When the sequencer enters
finish, the frame's last beat is in one of the two. The frame ends at the first
beat taken in finish from the output register with the skid register empty,
which is its last beat. ``busy`` and ``hdr_busy`` then fall, ``frame_done`` pulses and the
sequencer returns to idle, from which it takes the next frame. Ending on the
beat with ``out_last`` instead would leave a frame with ``tu_open`` in finish
for good, with ``busy`` high and the queued frame never taken. With ``tu_open``
clear the last beat carries ``out_last``, so the frame ends in the same cycle
as in release 1.1.

Frame queue and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame queue in the register file holds one frame besides the one being
written. A ``go`` with no frame pending copies ``FRAME_CFG`` (``tu_open`` in
bit 17 included), ``HDR_CFG`` and ``GROUP_END`` into a snapshot and sets
``frame_valid``, which ``STATUS.pending`` reads. The packer's take pulse clears
``frame_valid``, and the packer copies the snapshot at the same edge. A ``go``
while ``frame_valid`` is high is dropped and sets ``ERROR.go_lost``. The queue
works per frame, so the packer takes the next frame at the end of each frame,
whether or not that frame ends its unit. ``FRAME_CFG`` bit 17 reads the
register, not the snapshot, and ``STATUS`` bit 5 reads the packer's unit flag.
A group's first byte leaves within 12 cycles of the last size report of the
group while the packer waits for that group with nothing of the frame ahead of
it and ``out_ready`` high, as in release 1.1. A frame that continues a unit
waits, as any queued frame does, until the frame before it has ended, and the
bound counts from the cycle in which it waits for its group. The assertion
``group_latency`` in ``top_packer`` checks the bound in every testbench run.

The unit flag and the queue lie in the core domain. A reset of the register
port alone leaves them as they are. Scan and memory BIST change the packer's
state, so enter them with ``STATUS.tu_open`` low, and reset the core before
the next frame after a scan or BIST session. The block sets no limit on the
frames of a unit. A receiver that keeps a unit until its ``out_last`` must
hold every frame of it, so the host must keep units within what its receiver
holds.

Partition chains
~~~~~~~~~~~~~~~~

The partitions of a row form a command chain, running west from the top's
east strip, and a response chain, running east to it. Each partition passes a
command on through one register, and acts on the commands for its own lanes.
It registers the incoming response, merges its own into it, and registers the
result, so a response takes two cycles a partition.

.. list-table:: Command word
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - ``valid``
     - 1
     - a command
   * - ``op``
     - 3
     - 0 read, 1 release, 2 BIST write, 3 BIST read, 4 BIST report, 5 BIST clear
   * - ``lane``
     - 4
     - global lane number, for read and release
   * - ``addr``
     - 9
     - tile word for read; for BIST, bits 7:0 the address and bit 8 the data bit
   * - ``last``
     - 1
     - the tile's last read; the lane's tile buffer is free after it

.. list-table:: Response word
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - ``valid``
     - 1
     - a tile word
   * - ``data``
     - 128
     - the word

.. list-table:: Report word
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - ``rpt_valid``
     - 1
     - a report
   * - ``rpt_kind``
     - 1
     - 0 tile size, 1 BIST result
   * - ``rpt_id``
     - 4
     - global lane for a size, ``pair_id`` for a BIST result
   * - ``rpt_overflow``
     - 1
     - the tile overflowed
   * - ``rpt_value``
     - 14
     - tile size in bytes, or in bits 7:0 the partition's eight BIST fail bits

Reports travel beside the tile words on wires of their own. A partition's
report register takes the report from the west first and holds the partition's
own reports until it is free. A lane has at most one report outstanding, so a
report waits at most 15 cycles at each partition.

The packer reads a tile with one read command per word and at most one tile
at a time. The round trip from the packer's command register to the word at its
input is 6 cycles for the east column and grows by 3 cycles a column to the
west (15 cycles for column 0), so a word from a western lane issued first could
be overtaken by one from an eastern lane issued later. The packer therefore
waits until every read of a tile has returned before it issues the first read
of the next tile, and words arrive in issue order and never meet at a
partition's output register. Its word buffer holds 16 words, and it issues a
read only with a free place for its word, so ``out_ready`` low loses nothing.
A release command carries ``last`` and address 0, and frees the lane's tile
buffer like the last read of a tile.

Clocks, modes and resets
------------------------

``core_clk`` (1.000 ns) enters at the southwest corner. ``reg_clk`` (10 ns)
clocks only the register port front end. ``test_clk`` (1.0 ns) clocks only the
shift phase generator, a two-flop Johnson counter that enables one of four
clock gates in turn, so each shift clock is one high phase of ``test_clk`` in
four. The counter is cleared synchronously while ``test_mode`` is low, which
is why the interface asks for ``test_clk`` cycles before a test session.

Each partition selects between ``core_clk`` and its ``shift_clk`` in a plain
clock mux, selected when ``test_mode`` and ``scan_en`` are both high. Both
clocks rest low when the selection changes, so the mux cuts no edge. The top's
core and register domains have their own muxes onto ``shift_clk0``.

The core reset passes a two-flop synchronizer and two pipeline flops to the
partitions, which register it once more before ``sym_ready`` and once more
before the lanes. So ``sym_ready`` falls in the cycle in which the lanes enter
reset, and no word is taken by a lane in reset.

Every flip-flop that needs a reset has a synchronous one, because the kit's
scan flip-flops have no asynchronous reset. Data registers qualified by a
valid bit have none.

Clock gating
------------

In release 1.0 every register and every macro was clocked in every cycle. The
block drew 311 mW in the sustained workload, 300 mW of it in the partitions,
and the macros took most of that, because a macro's clock costs 1.345 pJ an
edge (2.42 mW at 900 MHz) whether or not the macro is accessed. Release 1.1
clocks each macro only in the cycles in which it is read or written, and puts
the register banks behind gates of their own. Every gate is an instance of the
wrapper ``clock_gate`` around the kit's integrated clock gate, which latches
its enable while the clock is low and ORs its test enable into it. You can
find every gate in the RTL and in the netlists by its name, ``u_cg_*``.

Each register gate's enable is the term given in the tables ORed with the
synchronized core reset of its domain. In a partition this is the lanes'
reset, except for the skid entries, which take the skid buffer's reset one
stage earlier. Flop counts are those of the RTL.

.. csv-table:: Gates of a partition
   :header: "Module", "Gates", "Registers (flops)", "Enable", "Test enable"

   "``sram_256x128``", "``u_cg_macro``", "the macro", "the macro's chip enable and not ``scan_en``, with no reset term", "0"
   "``tile_lane``", "``u_cg_command``", "command register (32)", "a link word taken", "``scan_en``"
   "``tile_lane``", "``u_cg_load_context``", "context of a row load (8)", "a row load command consumed", "``scan_en``"
   "``tile_lane``", "``u_cg_fetch``", "fetch stage (20)", "a symbol, literal bit or tile end issued", "``scan_en``"
   "``tile_lane``", "``g_row_word[w].u_cg_row``", "word ``w`` of the row (8 x 32)", "a symbol in the fetch stage, or row data word ``w`` taken", "``scan_en``"
   "``tile_lane``", "``u_cg_product``", "stage 1 operation (20)", "an operation in the fetch stage, or a row load injected", "``scan_en``"
   "``tile_lane``", "``g_new_row_word[w].u_cg_new_row``", "word ``w`` of the new row (8 x 32)", "a stage 1 operation that writes its row", "``scan_en``"
   "``tile_lane``", "``u_cg_output``", "stage 2 operation (11)", "an operation in stage 1", "``scan_en``"
   "``tile_lane``", "``u_cg_read``", "read command (11)", "a read or release for the lane", "``scan_en``"
   "``tile_lane``", "``u_cg_compare``", "compare registers of the four wrappers (12)", "``test_mode``, ``bist_mode``, the BIST clear, or a compare under way", "``scan_en``"
   "``lane_coder``", "``u_cg_operand``", "stage 1 operands (25)", "a symbol or literal bit in the fetch stage", "``scan_en``"
   "``lane_coder``", "``u_cg_product``", "stage 2 operands (32)", "a coded operation or tile end in stage 1", "``scan_en``"
   "``lane_coder``", "``u_cg_state``", "range, low and shift (44)", "a coded operation or flush in stage 2, or an overflow clear", "``scan_en``"
   "``lane_packer``", "``g_word_slice[s].u_cg_word``", "quarter of the word register (4 x 32)", "a chunk from the carry resolver", "``scan_en``"
   "``lane_pair``", "``g_link[k].u_cg_entry_0``, ``u_cg_entry_1``", "skid entry 0 or 1 of link ``k`` (32 each)", "a word arriving for that entry", "``scan_en``"
   "``lane_pair``", "``u_cg_cmd``, ``u_cg_bist_operand``", "command hop fields (17), BIST address and data (9)", "a command arriving, a command in the hop register", "``scan_en``"
   "``lane_pair``", "``g_rsp_slice[s].u_cg_rsp_in``, ``u_cg_rpt_in``", "quarter of the incoming word (4 x 32), incoming report (20)", "a word or a report arriving", "``scan_en``"
   "``lane_pair``", "``g_rsp_slice[s].u_cg_rsp_out``", "quarter of the outgoing word (4 x 32)", "a word from the west or from one of the lanes", "``scan_en``"
   "``lane_pair``", "``u_cg_rpt_out``", "outgoing report (20)", "a report from the west, the BIST report or a size report of a lane", "``scan_en``"

.. csv-table:: Gates of the top
   :header: "Module", "Gates", "Registers (flops)", "Enable", "Test enable"

   "``top_regfile``", "``g_seq_hdr[w].u_cg_word``, ``g_frm_hdr[w].u_cg_word``", "payload word ``w`` (16 and 32 x 32)", "a register write to that word", "``scan_en``"
   "``top_regfile``", "``u_cg_frame_cfg``, ``u_cg_hdr_cfg``, ``u_cg_group_end_lo``, ``u_cg_group_end_hi``", "``FRAME_CFG``, ``HDR_CFG`` and ``GROUP_END`` fields (13 with ``tu_open``, 25, 2 x 32)", "a register write to that register", "``scan_en``"
   "``top_regfile``", "``u_cg_cfg_frame``, ``u_cg_cfg_hdr``, ``u_cg_cfg_group_end_lo``, ``u_cg_cfg_group_end_hi``", "snapshot of the same fields for the queued frame (``tu_open`` included)", "``go`` with no frame pending", "``scan_en``"
   "``top_packer``", "``u_cg_frame_cfg``, ``u_cg_hdr_cfg``, ``u_cg_group_end_lo``, ``u_cg_group_end_hi``", "the packer's copy of the frame configuration (``tu_open`` included)", "the packer takes a frame", "``scan_en``"
   "``packer_resolver``", "``g_size[l].u_cg_size``", "size minus one and overflow of lane ``l`` (14)", "a size report of lane ``l``", "``scan_en``"
   "``top_bist``", "``u_cg_control``, ``u_cg_command``", "controller state (22), command fields (12)", "``test_mode``, ``active``, or a state other than idle", "``scan_en``"
   "``top_bist``", "``u_cg_reported``, ``g_fail_map[h].u_cg_fail_map``", "reported bits (8), half of the fail map (2 x 32)", "``test_mode``, ``active``, or a BIST report", "``scan_en``"
   "``obu_top``", "``g_strip[row].u_cg_cmd``", "east command fields of the row (17)", "a command for the row, from the packer or the BIST controller", "``scan_en``"
   "``obu_top``", "``g_strip[row].g_rsp[s].u_cg_rsp``, ``g_strip[row].u_cg_rpt``", "quarter of the east word (4 x 32), east report (20)", "a word or a report from the row's east partition", "``scan_en``"

A macro's gate is enabled by exactly the macro's chip enable, ANDed with
``scan_en`` inverted. The chip enable is the lane's own access or the packer's
read in func mode, and the BIST controller's read or write in bist mode. The
test enable is tied low, so the macro sees no clock during scan shift. A
macro's read data changes only at an access, so it holds between accesses as it
did with the chip enable low in release 1.0. No logic uses read data in a cycle
that does not follow a read. The tile buffer's word is taken only with
``rd_data_valid``, the CDF row only in the cycle after its symbol's read, and
the BIST compare only in the cycle after a BIST read. The chip enable comes
from flip-flops or shallow logic after them, because the gate captures it one
leaf buffer ahead of the registers. The lane's issue decision is formed from
its command and stage registers, the tile buffer's write from the registers of
the carry resolver and the byte packer, and the read from the command chain's
registers.

Each register gate takes ``scan_en`` as its test enable, so all scan flip-flops
shift. Because the reset is part of every enable, each bank is clocked in every
reset cycle. A bank with a synchronous reset is reset as before, and a bank
without one loads harmless data that is never used, because the valid flag that
goes with it is reset. The banks that hold state across a
core reset in the register file (payload words, configuration registers) and
the fail map have a synchronous reset, as in release 1.0, so a core reset
clears them as before. Every other bank that the reset term opens holds data
that is read only with a valid flag that the reset clears. Apart from the
reset term each enable is the bank's load condition of release 1.0, so at its
ports the gated design behaves cycle for cycle like release 1.0 wherever a
valid is high. The chains' and the east strip's data registers are the
exception: in release 1.0 they followed their incoming lines in every cycle,
and now they load only with a valid transfer and hold the last one. The
partitions' response merge and the top's row join select by valid, so a held
word never mixes into another. Only data that a port carries while its valid is
low can differ from release 1.0, which the interface guide leaves undefined.
The packer's copy of the frame configuration also loads during reset. All
four slices of the byte packer's word register load on every chunk, as the
whole word did, and the byte hold multiplexers stay, so bytes outside the
chunk keep their values. The packer sets the ``TileSizeBytes`` field in the frame header word as
the word leaves and never writes the payload buffer, so the payload words'
gates open on register writes and the reset alone.

The BIST gates open more widely than their banks load. The ``test_mode`` term
of ``u_cg_compare`` lets the launch and capture pulses (``test_mode`` 1,
``scan_en`` 0, ``bist_mode`` 0) reach the compare registers, and the term of a
compare under way lets a compare that is in flight when ``bist_mode`` falls
complete as in release 1.0. The controller's gates cannot follow
``test_mode`` or ``bist_mode`` alone. The controller takes ``bist_mode``
through a two-flop synchronizer of its own (``active``), and ``bist_done`` and
``bist_fail`` are registers of its control bank. You leave BIST by lowering
``test_mode`` and ``bist_mode`` together with the clocks stopped, and
``bist_done`` and ``bist_fail`` must clear a few cycles later, as the interface
guide gives in "Memory BIST". A gate that follows the pins closes at that
moment and freezes the controller in its done state. The controller's gates
therefore stay open while ``active`` is high and until the controller has
returned to idle, where nothing changes while ``active`` is low. In func mode
after that every BIST gate is closed.

The four shift phase gates of the top (``u_phase/u_gate_k``) gate the test
clock, not the core clock. They are not ``u_cg_*`` gates, keep their test
enable tied low as in release 1.0, and the tree steps below leave them out.
The name ``u_cg_product`` occurs in ``tile_lane`` and in ``lane_coder``, apart
by hierarchy.

In the RTL the smallest bank behind a gate has eight flops (the lane's row load
context and the controller's reported bits) and the largest has 44 (the coder
state). The layout gives a gate one copy for each leaf of the clock tree over
which its bank lies, so a copy may serve fewer registers. The copies share the
enable and the test enable. The tree of each level is built in four steps:

#. The tree is built with the gated registers on the clock net, as if they
   were free.
#. A copy of each bank's gate takes the place of every leaf buffer that
   clocks part of the bank, with that part behind it. Leaf buffers left
   without registers are removed.
#. A macro's gate is placed beside the macro's clock pin, on the input net of
   the nearest leaf buffer, where release 1.0 placed the macro's own buffer.
#. The levels above are built again, with the gates and the remaining leaf
   buffers as their sinks.

A gate thus replaces a buffer stage instead of adding one. A gate in series,
as the tree builder places it by itself, cost about 50 ps of insertion at clock
tree synthesis, against about 20 ps this way. The enables are timed to the
gates' clock pins, which are one leaf buffer earlier than the registers, and
hold at the enables is checked at the fast corner.

Floorplan
---------

The top is a two-by-four array of identical partitions, all in R0:
``u_pair_0`` to ``u_pair_3`` in the north row and ``u_pair_4`` to ``u_pair_7``
in the south row, west to east. Column ``c`` holds lanes ``4c`` to ``4c+3``,
the north partition taking ``4c`` and ``4c+1``, so every link lands on the
north edge right above its own lane. A strip on the east side holds the packer,
the register file, the BIST controller and the join of the two rows, beside the
output pins. The register port front end sits at the west edge. A strip along
the south edge holds the clock entry at the southwest corner, the shift phase
generator, the reset synchronizers and the test pins. The links of the south
row run on M7 over the north row. Plain channels between partitions are at most
12 um.

In the layout, a 5.4 um strip of rows above the array holds a buffer under
each link pin, and every other port but the clocks and the scan outputs also
has a buffer of its own beside its pin. The register port's pins, their
buffers and its clock entry are at the west edge, but its registers sit with
its core side in the east strip, next to the register file: placed at the
west edge, they pulled the core side with them, and the register file's
paths crossed the die.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area, taps included and fill excluded, over
the core area less the macro area. This is the placement density of the
target (52%). The sign-off figure ``utilisation_pct`` counts the macros too and
is reported beside it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 11,236 um2
     - 8 x 16.72 x 84.0 um
   * - standard cells (plan)
     - 3,400 um2
     - routed estimate of the plan; the measured figure follows below
   * - core area
     - 17,770 um2
     - 3,400 / 0.52 + 11,236
   * - outline
     - 163.3 x 108.8 um
     - 1:1.5 with the long side east to west
   * - macro row
     - 133.8 x 84.0 um
     - eight macros side by side along the south edge
   * - pair channels
     - four of about 7.4 um
     - (163.3 - 133.8) / 4
   * - logic strip
     - 163.3 x 24.8 um
     - above the macro row

At RTL freeze the outline was derived from the measured cell area of the
frozen netlist and is fixed from then on:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells (measured)
     - 2,536.5 um2
     - synthesized netlist, every flop at its scan twin's size, and 3,048 taps
   * - partition core
     - 155.52 x 103.68 um (384 rows)
     - 2,536.5 / 0.52 + 11,236, at 1:1.5, rounded to rows and sites
   * - utilization
     - 51.9%
     - 2,536.5 / (155.52 x 103.68 - 11,236)
   * - partition die
     - 157.68 x 105.84 um, 16,689 um2
     - core and a 1.08 um margin
   * - top die
     - 731.70 x 264.60 um, 0.194 mm2
     - array of 663.12 x 222.48 um with 10.8 um channels, and the strips

The cell area after routing is larger (the sign-off figure ``cell_area_um2``
is 2,813 um2 without taps), so the routed partition's utilization by this
definition is above the placement density. The pair channels are about 5.4 um
and the logic strip about 19 um high in this outline.

The eight macros stand in four facing pairs, each an MY macro beside an R0
macro with their pins (M4, on the west edge of an R0 macro) toward the channel
between them. That channel holds the pair's interface registers. Lane 0 takes
the two west pairs and lane 1 the two east pairs, each lane with its CDF bank in
one pair and its tile buffer in the other. Upright (109 by 163 um) the macros
would fit neither one row (134 um) nor two (168 um), and rotated macros put
their pins on an edge that the router reaches badly. The macros block M1 to
M4, so M5 and M6 route over them.

With partitions of 163.3 by 108.8 um and channels of 12 um, the array is 689
by 230 um, and the die about 750 by 270 um with its strips. The far corner of
``u_pair_3`` is then about 1 mm of wire from the clock entry.

Clock and power budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Split
   * - ``core_clk`` period
     - 1.000 ns in func and bist
     - release 1.2: 1.111 ns (see "Speed grades")
   * - core clock insertion
     - 600 ps
     - top tree to the partition clock pins 300 ps, partition tree 270 ps, margin 30 ps
   * - skew through the hierarchy
     - 100 ps
     - top tree across the partition pins 40 ps, within a partition 50 ps, margin 10 ps
   * - power, sustained workload
     - 218 mW at the top
     - the SRAM addition at 1.4 mW an instance
   * - static IR drop
     - 3% at 1.25 times the larger workload
     - 2.4% at the measured power: top (bumps to partition pins) 1.8%, partition 0.6%
   * - SLVT cells
     - 28% at most
     - counted over every level, with a working budget of 20% in release 1.3

About 790 um of repeated minimum-width M7 from the southwest entry to the far
partition pin costs about 324 ps at 0.41 ps/um, which is why the top's trunk
runs at double width on M6 and M7. On the routed layouts of release 1.0 the
project's clock script measured 249.6 ps to the partition clock pins and
222.5 ps within the partition (nominal), against a split of 330 ps and 240 ps.
The clock gates add about 20 ps to the partition tree (see "Clock gating") and
the top has room, so 30 ps of the top's share moves to the partition. The
figures of release 1.1 come from the same script on the routed layouts,
nominal and late-derated.

The top's trunk is built of fixed BUFx24 cells in the south strip: from the
entry to the array's centre, split to each half and to a tap under every
partition's clock pin, and a branch of its own along the south strip and up
the east strip to the core clock mux, which stands at the centre of the top's
registers. The tree builder builds only the trees behind the clock muxes and
the phase gates. The partitions' reset, from the last reset pipeline stage
beside the mux, runs beside the trunk to the array's centre. There the inner
columns' taps hang on it directly, and each outer column's taps on a buffer at
the inner column's pin, so the reset reaches column 1, which takes it on the
next shift phase, without running out and back. The last reset stage is
clocked two buffer levels below the core clock mux, early enough for that
shift path and within the 100 ps skew.

The insertion cap is there so that the chip can balance this block's clock
against the tokenizer that feeds it. It therefore applies to the delay from
the ``core_clk`` pin of ``obu_top`` to the clock pins of every register and
SRAM of both levels, at the slow corner, with the parasitics of the final
layouts. The driving cell that the constraints put on the port (BUFx2, about
9 ps at the slow corner with the port wire) belongs to the chip and is left
out. The cap and the 100 ps skew are judged on the nominal arrival, the
midpoint of the early (0.95) and late (1.05) derated arrivals, and again on
the late-derated arrival, which is what the chip's timing sees on the
block's late side. The split into the top tree and the partition tree is
judged on the nominal arrival at the partition clock pins.

The sign-off command's clock figures measure something else: for each clock
and mode, the mean nominal arrival at the registers that the ports reach,
counted from the clock's source ahead of the driving cell. Its largest value
(``clock_latency_ns``) is the shift clock in shift mode, which reaches the
core registers from ``test_clk`` through the phase logic and the core clock
mux, so it says nothing about the core clock's insertion.

The drops of the two levels add, so the limit is shared between them. The
block is fed from one array of bumps on M9 at a 50 um pitch over the whole
block, with VDD and VSS alternating as on a checkerboard, so that the
nearest bumps are 50 um apart and each net has a bump in every other site.
Each bump is a 16 um pad. The array is centred on the partition array, and
the integration notes, section "Power", give its sites. M8 and M9 carry
supplies only, in 2.0 um straps of each net every 6 um, and each partition
has M7 straps of its own over it, pairs every 5.4 um with one pair beside
the middle of its M6 supply pins.

Scan
----

There are 32 chains. Chain ``4p+s`` runs through segment ``s`` of partition
``p``, which shifts on ``shift_clkc`` of its column, and then through a share of
the top's own flip-flops, which shift on ``shift_clk0``. A chain therefore
always passes from a partition's phase to the same or an earlier phase, so
every phase crossing goes from a later edge to an earlier one. It shifts
correctly without a lockup element and leaves at least 1 ns for the crossing
path. The chain lengths are equal within 5%. The kit's scan flip-flop has only
an inverted output, so a chain inverts at every flip-flop and the chain
definition gives each flop's polarity. No chain ends on a synchronizer's first
stage.

Memory BIST
-----------

The BIST controller in the east strip runs March C- on all 64 macros at once,
at speed on ``core_clk``. Its commands travel on the command chains, so each
partition sees the same sequence a few cycles apart. Each SRAM wrapper compares
its own read data one cycle after the read and keeps a sticky fail bit. At the
end the controller asks every partition for its eight fail bits, which return
as BIST reports on the report wires, and fills ``BIST_FAIL_LO`` and
``BIST_FAIL_HI``.

Spare cells and functional ECO
------------------------------

Both levels hold spare cells, so that a late change can be made on the
signed-off layout by changing metal alone. The spares are created after
global placement by ``flow/scripts/spare_cells.tcl``, in groups of one fixed
mix, and detailed placement legalizes them with the rest of the cells. The
mix was chosen after the patch of release 1.2 had been counted by kind (six
NOR2, six AND2, five NAND2, three OR2, two inverters and four flip-flops).

.. list-table::
   :header-rows: 1

   * - Cell of a group
     - Count
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 2 each
   * - ``OR2x2``, ``AO22x1``, ``AOI22x1``, ``XOR2x1``, ``BUFx4f``
     - 1 each
   * - ``SDFHx2`` (the scan flip-flop's kind)
     - 2
   * - ``TIELOx1``
     - 1

All are RVT. A cell is named ``spare_gNNN_KIND_I`` and the group's tie cell
``spare_gNNN_tie``. Every input of the group, the flip-flops' ``D``, ``SI``,
``SE`` and ``CLK`` included, is tied low by the group's tie cell on the net
``spare_gNNN_lo``, and every output is left open. The gates and tie nets are
``dont_touch``, so that repair neither removes nor buffers them. The
flip-flops are not, because the clock tree builder stops on a ``dont_touch``
flip-flop. Their clock pins are tied low, so they load no clock tree and
never switch.

The script fits a lattice at the level's pitch to the standard-cell rows
(rectangles of abutting rows at least 4.32 um wide, which keeps spares out
of the partition's channels between SRAMs) and places a group at every
point. A second lattice at half the pitch adds a group wherever a lattice cell holds
eight or more cells of the regions that a late change most often touches:
the register file with the frame queue and the packer with the resolver at
the top, and the lanes' skid buffers and slot stages (fetch, load, product
and output) in the partition. At the top, a group is also added wherever a
cell is farther than 40 um from every group.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Groups
     - Spare gates and flip-flops
     - Share of the level's cells
     - Farthest cell from a group
   * - ``lane_pair``
     - 24 um
     - 13 (7 in the dense regions)
     - 195
     - 1.17% of 16,729 (at least 1%)
     - 94.5 um (channel cells at the SRAMs' ends)
   * - ``obu_top``
     - 60 um
     - 38 (6 in the dense regions)
     - 570
     - 2.89% of 19,714 (at least 2%)
     - 30.9 um (at most 40 um)

The spare flip-flops are not scan-stitched. A spare has no function until a
change uses it, and a chain through unused flip-flops would test nothing.
The chain balance and the shift simulation are judged without them, and the
project's own checks leave spare cells out by name and print how many.

The procedure of a functional ECO on the top is as follows.

#. The change is written as a patch at the base netlist's own pins (in
   release 1.2, ``eco/tu_open.patch`` at commit aecc186): new flip-flops, new gates, and existing
   input pins moved onto new nets. A source is named by a pin of a base
   instance, whose name synthesis gave and the layout kept. The patch is
   counted by kind before any layout work.
#. ``make eco-proof`` applies the patch to a copy of the base netlist and
   proves the result equal to the RTL with the equivalence checker, with the
   RTL's own synthesis as hints. ``make eco-proof-selftest`` shows that the
   proof refuses the patch without its last edit, the frame's end on its last
   beat taken.
#. ``make eco-obu_top`` runs ``flow/scripts/eco_spares.tcl`` on the base's
   routed database. Each new cell aims at the middle of the base pins that
   it connects to, or of its neighbours among the new cells, and takes the
   nearest free spare of its kind. A flip-flop's clock is the output of the
   gate copy of its bank that lies nearest the spare (the copies share their
   gate's enable), or the neighbouring leaf of an ungated clock.
#. The mapped spares leave their tie nets and take their new connections,
   and the moved pins leave their nets. The wires of every touched net are
   removed, global routing is updated incrementally, and detailed routing
   and the router's repair draw the touched nets again. No cell is added,
   removed or moved, so the filler cells stay as they are, and the flow adds
   no metal fill. The kit has no antenna rules, so no diode is inserted.
   Nothing is repaired for timing: a miss is answered by another mapping or
   another logic form of the same function, and sign-off times the result at
   both corners with the new clock loads. The finishing stage then writes the report, the
   parasitics and the GDS of the layout variant ``eco``.
#. Sign-off compares the ECO's layout with the base's by its ``[frozen]``
   check: the base layers (the same cells in the same places, filler cells
   too), the pins, the ports and the outline stay. An exception would be
   listed in the top's sign-off configuration with its reason. The patch of
   release 1.2 needs none, since the flip-flops' clock joins change only the
   clock tree's sinks, which the check is not asked to keep. The final
   netlist is proved equal to the RTL by sign-off, and the masks whose
   shapes differ from the base's GDS are listed in the run record.

In release 1.2 the flip-flops taken from the spares were not stitched into
a chain, and were listed as untested. A stitch by metal would have fitted the
5% balance, but it would have added three connections a flip-flop to the scan
nets and changed the chain definition and the test patterns that integration
already held for release 1.1, for four flip-flops. Their scan inputs and scan
enables were tied low, so in shift they kept capturing their functional
inputs, and a core reset was needed after scan. This left four of the top's
5,564 flip-flops (0.07%) off the chains. The stuck-at faults on the pins of
the patch's 26 cells, about 150 of the roughly 140,000 of the top's cell
pins, lost the control or observation that their flip-flops would give
(about 0.1%). The project has no ATPG, so no coverage figure was measured.
Release 1.3 lays the top out from the RTL, and these four are ordinary
flip-flops on the chains (see "Speed grades").

Speed grades
------------

Releases 1.3 and 1.4 are the 1.0 GHz grade of the block. Their testbench,
floorplan and every target other than the period are those of release 1.2,
and ``core_clk`` is closed at 1.000 ns in func and bist mode at both levels.
Release 1.4 repairs the lane's rate after the release of a long run of 0xFF
bytes (see "Carry resolution and byte packing"), puts the supply bumps on
one array at a 50 um pitch (see "Power and drop") and lays both levels out
again; the release notes list its changes.
Release 1.2 (commit aecc186) is the 900 MHz grade, with ``core_clk`` at
1.111 ns, and you build it from that commit.

The goals of releases 1.3 and 1.4 are a ``core_clk`` period of 1.000 ns at both levels
and, at the top, a testbench rate of at least 8.0 symbols/ns while tiles are
open. The testbench's rate is fixed per cycle, 8.025 symbols/ns at 1.000 ns
(7.2229 symbols/ns at 1.111 ns in the sign-off run obu_top-27).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes
     - Releases 1.3 and 1.4
     - Release 1.2
   * - ``core_clk``
     - func and bist, the at-speed capture pulses and the BIST run included
     - 1.000 ns
     - 1.111 ns
   * - ``reg_clk``
     - func and bist
     - 10 ns
     - 10 ns
   * - ``test_clk``
     - shift
     - 1.0 ns
     - 1.0 ns
   * - ``shift_clk0`` to ``shift_clk3``
     - shift
     - 4.0 ns, 1 ns apart
     - 4.0 ns, 1 ns apart

Shift mode is timed as in release 1.2, so it gets no harder. Every clock has
30 ps of setup and 8 ps of hold uncertainty. On-chip variation is 5% early
and late, and 10% on the SRAMs, whose model has a typical view only.

Budgets derived from the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port budget is the time outside the block, counted from the clock's arrival
at the block's port registers. Where a budget follows the period, the time
kept inside the block is fixed first, and the budget outside is the period
less that time and the 30 ps of setup uncertainty. The table gives every
port budget and crossing bound at both periods, those that do not follow the
period included.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - Ports or paths
     - Level
     - 1.111 ns
     - 1.000 ns
     - Derivation
   * - command and response chains, input and output delay
     - ``lane_pair``
     - 600 ps
     - 540 ps
     - A hop is a flop, about 12 um of wire and a flop between two partitions.
       Each side of it keeps 430 ps of the period (480 ps at 1.111 ns), which
       leaves 1,000 - 430 - 30 = 540 ps outside.
   * - chain inputs and ``core_reset``, early arrival
     - ``lane_pair``
     - -75 ps
     - -75 ps
     - The hop's 25 ps less 100 ps of skew, derate and uncertainty between two
       partitions at the fast corner, so hold on the hop is met inside the
       partition.
   * - ``core_reset``
     - ``lane_pair``
     - 600 ps
     - 540 ps
     - It comes from the top's last reset pipeline flop, a hop like the chains.
   * - ``pair_id``, test pins and ``scan_out``
     - ``lane_pair``
     - 600 ps
     - 540 ps
     - The chains' budget.
   * - symbol links
     - ``lane_pair``
     - 650 ps
     - 650 ps
     - Absolute. 500 ps outside the top and up to 150 ps of the top's wire,
       which reaches the south row over the north row.
   * - symbol links
     - ``obu_top``
     - 500 ps
     - 500 ps
     - Absolute.
   * - output stream, ``core_rst_n``, BIST status and test pins
     - ``obu_top``
     - 440 ps
     - 440 ps
     - Absolute.
   * - BIST status, time inside the block
     - ``obu_top``
     - 641 ps
     - 530 ps
     - 1,000 - 440 - 30, for registers about 700 um from their pins.
   * - register port's held address and data into ``core_clk``
     - ``obu_top``
     - 2,222 ps
     - 2,000 ps
     - Two periods of ``core_clk``, the clock that takes them.
   * - register port's held read data into ``reg_clk``
     - ``obu_top``
     - 10,000 ps
     - 10,000 ps
     - One register clock.
   * - register port inputs and outputs
     - ``obu_top``
     - 5,000 ps
     - 5,000 ps
     - On ``reg_clk``, absolute.
   * - every port in shift mode
     - both
     - 1,000 ps at the top, 1,200 ps at the partition
     - the same
     - On the shift clocks. 1 ns outside the top and up to 200 ps of the top's
       wire.

The register port's words cross by a four-phase handshake through two-flop
synchronizers, and each word is held from the edge that raises the request or
the acknowledge. The core acts on a request, and samples the held address and
data, two core clocks after the first synchronizer stage can see it. Their
bound is therefore two periods of ``core_clk``, 2,000 ps at 1.000 ns. The
2,222 ps of release 1.2 would pass a path of 2,000 to 2,222 ps that the core
samples before it has settled.

Budgets and counts that stay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The absolute budgets of "Clock and power budgets" stay. The core clock's
insertion is at most 600 ps from the ``core_clk`` pin, which is what the chip
balances against the tokenizer, and the skew through the hierarchy is at most
100 ps. The 12-cycle bound from a group's last size report to its first byte
is now 12 ns.

The cycle counts of the interface guide stay as released:

- ``sym_ready`` falls within eight cycles after ``core_rst_n`` falls, and
  rises no earlier than the fourth cycle after it rises.
- ``bist_done`` rises 2,588 cycles after ``bist_mode`` rises. Both
  ``bist_done`` and ``bist_fail`` read low from the fourth cycle after
  ``bist_mode`` falls, or after a core reset.
- A lane takes at most one link word in two cycles, and one in three while it
  takes row loads after a tile end.
- The register port's acknowledge comes after the same cycles of both clocks.
- A group's first byte leaves within the 12-cycle bound.

A path that misses at 1.000 ns is closed by placement, sizing, buffering or
earlier clocking, or by moving a register beside its pins with a copy of its
bank's clock gate. A stage that adds a cycle to one of these counts is not
allowed. The reset path shows why: ``sym_ready`` falls in cycle 7 or 8 after
``core_rst_n`` (two synchronizer stages, two pipeline flops, the partition's
reset register and the flop of ``sym_ready``), so one more reset stage makes
it cycle 9.

The lane's slot stays as described in "Slot and pipeline". The CDF bank is
read in the first cycle of a slot and written back in the second cycle of the
next slot, three cycles after the read, so the single-port macros alternate
between read and write, and the new row is forwarded to the next symbol of
the same context. No register is placed between the macro's read data and the
row stage. It would move the write-back onto the next symbol's read, and
moved two cycles on, the write would fall past the forward's reach in a
stream of contexts A, B, A. The range coder keeps its recurrence at exactly
two cycles per symbol, with no multicycle path.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells were 5.3% of the cells of release 1.2 (5.31% of 192,593 in
obu_top-27, spares left out). Release 1.3 may use SLVT on the paths that need
it, within a working budget of 20% of the cells over every level, below the
cap of 28%. The leakage that SLVT costs is measured at both levels. More SLVT
makes hold at the fast corner harder, and hold is fixed with delay cells and
sizing, not with slower clocks.

The flow uses SLVT on the logic of every path within 40 ps of failing
after global routing, on the south row's link buffers and on the top's core
clock mux. In release 1.4 SLVT is 9.90% of the cells over every level
(release-1.4), and costs 0.027 mW of leakage in a partition and 0.088 mW at
the top at the typical corner (``make vt-leakage`` on the layouts of
obu_top-45, which release-1.4 rebuilt unchanged).

Power and drop
~~~~~~~~~~~~~~

Power in the sustained workload stays at most 218 mW at the top, with the
SRAM addition unchanged at 1.4 mW an instance. Release 1.2 drew 175.3 mW at
900 MHz (obu_top-27), and the faster clock alone adds about 11%.

The drop is judged at 1.000 ns on both bases of release 1.2:

.. list-table::
   :header-rows: 1

   * - Basis
     - SRAM power
     - Span
   * - sign-off
     - each SRAM's Liberty power with the 1.4 mW addition
     - the whole sustained run
   * - specification
     - 4.44 mW for every active SRAM (4 mW scaled by 1.111/1.000), 0.3 mW idle
     - while every tile is open

The partition takes 0.6% and the top 1.8% at the measured power of the larger
workload, so the sum at 1.25 times the power stays within 3%. The top's share
covers the drop from the bumps to the partitions' supply pins. It is measured
by the project's own drop script, with each partition's current spread over
its supply pins as the partition's own current map gives it, and judged at
those pins against 1.8% (``make check-drop-pins``). The sign-off command's
drop check reports each partition as one terminal at its centre, but draws
the partition's current at the middle of each of its supply pins, so the
pins' own M6 between that middle and the top's M7 straps counts in its
figure. The top's M7 strap pairs over each partition therefore stand with
each net's strap 0.308 um from that middle, as close as the M7 spacing
allows. The shift workload does not change.

In release 1.4 a partition draws 51.7 mW on the specification's basis and
drops 0.338%. The top drops 0.872% on VDD and 0.993% on VSS at the
partitions' pins, its own cells 1.005% and 1.076%, and the sign-off
command's figure is 1.716% on VDD and 1.721% on VSS at 421.7 mW (run
release-1.4).

Scan in release 1.3
~~~~~~~~~~~~~~~~~~~

The four ``tu_open`` flip-flops of release 1.2's change are ordinary RTL
flip-flops in release 1.3. They are stitched into the chains, counted in the
5% chain balance, and reached by the shift simulation across every phase
boundary. In release 1.2 they were flip-flops of the ECO on no chain.

RTL freeze
----------

The RTL was frozen at commit 3c4b08a for release 1.0, after both levels had
reached GDS and a whole sign-off run, and the partition outline above was
fixed with it. The freeze was lifted for the clock gating of release 1.1
alone, and the RTL was frozen again at commit c160f47, from which the
layouts that sign off release 1.1 were built. It was lifted once more for
the temporal units of several frames of release 1.2 alone, which change ``top_regfile`` and ``top_packer`` and their
connection in ``obu_top`` and are made on the base layout by a functional
ECO. The base is release 1.1's RTL laid out again with spare cells, signed
off as a layout of its own, and built from its committed netlist, so make
rebuilds it exactly. The RTL is frozen again at commit 871e365, the RTL of
release 1.2. The partition outline and
the top's die stay as they were. From freeze on, an RTL change needs a reason from a sign-off report,
a review finding or a failing test, and its commit message gives that
reason.

Release 1.3 synthesizes the top from this RTL and lays it out with no
functional ECO. An RTL change that closing 1.000 ns needs follows the same
rule and keeps the cycle counts of "Speed grades".
