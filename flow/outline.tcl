# Die outline
# Fixed at RTL freeze from the synthesized netlist of the frozen RTL: 26,897.6 um2 of cells, of which
# the SRAMs' Liberty views give 19,263.2, leaves 7,634.4 um2 of standard cells. The scan swap adds
# 0.0729 um2 to each of the 9,331 flops (680.2 um2), and the SRAMs take 19,598.9 um2 by their LEF, so
# 27,913.5 um2 in all. At 54% utilization the core needs 51,691.8 um2. A 3:2 die with the 2.16 um
# inset of the core then measures 283.86 x 189.24 um, and its core of 279.54 x 184.92 um is 54.0% used.
# Every script takes the outline from here.
set die_width 283.86
set die_height 189.24

# Core inset, a whole number of sites and rows
set core_margin 2.16
