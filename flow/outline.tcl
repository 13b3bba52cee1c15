# Die outline
# A 3:2 rectangle at 54% utilization of the core. The synthesized netlist holds 7,296 um2 of cells
# and 9,331 flops, which the scan swap grows by 0.073 um2 each to about 7,977 um2; with 19,599 um2 of
# SRAMs that is 27,576 um2, so the core needs 51,070 um2. A 282 x 188 um die gives a core of about
# 277.7 x 183.7 um (54.1%). The figures are provisional until the RTL is frozen, when the outline is
# derived again from the frozen netlist; every script takes the outline from here.
set die_width 282.0
set die_height 188.0

# Core inset, a whole number of sites and rows
set core_margin 2.16
