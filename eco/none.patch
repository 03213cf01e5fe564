# No functional change of obu_top
#
# Each edit is one line, at the base netlist's own instance and pin names:
#
# flop NAME SOURCES     a new flop of the scan flop's kind, with scan input
#                       and enable tied low, and QN as its output
# cell KIND NAME PINS   a new gate of kind INV, NAND2, NOR2, AND2 or OR2
# move INST/PIN SOURCE  an existing input pin taken off its net onto SOURCE
#
# A source written INST/PIN is the net on that pin of the base netlist
# before any move, or the output of a new cell. Pins and sources are given
# as PIN=SOURCE, and text after a # is ignored.
