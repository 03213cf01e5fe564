# Luzon-OBU

Luzon-OBU is the entropy stage of a cloud transcoding ASIC: an AV1 tile entropy
encoder and OBU packer in ASAP7 at 900 MHz. Sixteen tile lanes take AV1 symbols
over 32-bit links, code each tile with the AV1 multi-symbol range coder and
store its bytes. The top resolves the tile and OBU sizes and writes every frame
as a temporal unit onto one 128-bit output stream. The block is eight copies of
one hardened partition (`lane_pair`: two lanes and eight 256x128 SRAM macros)
under the top (`obu_top`), with full scan on four staggered shift phases and
memory BIST.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

FIGURES_STATUS

## Targets and measured results

TARGETS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make model` | reference model self-test, and the test cases written again |
| `make units` | unit testbenches of the lane, the partition and the packer |
| `make bench` | the top-level testbench, every run |
| `make place-lane_pair`, `make place-obu_top` | synthesis, floorplan and global placement of a level |
| `make ci` | what CI runs (`bash .ci/run` calls it) |

The test command is `bash .ci/run`.

Build results go to `build/`, which is never committed. The tools that run
each step, with their versions, are listed in `tools/README.rst`; every
command that names them is in `tools/`. The project also needs the sign-off
command `signoff` (1.6 or later), which judges the design: only its verdict
SIGNOFF PASS counts as signed off. Verilator, OpenROAD-flow-scripts with the
ASAP7 platform, and KLayout must be installed as well.
