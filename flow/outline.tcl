# Die outline
# Provisional: 330 x 220 um stands in until the outline is fixed at RTL freeze from the measured cell
# area, as a 3:2 rectangle at 54% utilization. Every script takes the outline from here.
set die_width 330.0
set die_height 220.0

# Core inset, a whole number of sites and rows
set core_margin 2.16
