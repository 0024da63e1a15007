# nc_cluster floorplan, banks and power grid

# Outline
# The core is as tall as a bank column (four lanes of 34.56 and 43.2 um slots), and its width puts
# the synthesized cells and banks at 52%. With the register gates of release 1.2 the netlist has
# 6,295.2 um2 of cells and 7,865.1 um2 of banks, which need 27,231 um2 of core, 87.549 um at the
# column's 311.04 um. The nearest whole site gives 87.534 um (1,621 sites, 52.01%). A 2.16 um
# margin below and above keeps the outer rails and their vias inside the die, and keeps the core's
# lower edge on the row grid and the M4 pitch. The banks are flush with the west and east edges.
CLUSTER_WIDTH             = 87.534
export DIE_AREA           = 0 0 $(CLUSTER_WIDTH) 315.36
export CORE_AREA          = 0 2.16 $(CLUSTER_WIDTH) 313.2
export FOOTPRINT_TCL      = $(CLUSTER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Banks and keep-outs
# No row comes within 2.16 um of a bank's pin edge, which leaves the M4 pin escapes and their vias
# clear of cells. Above and below a bank 1.08 um keeps slivers of row out of the gaps in a column.
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/banks.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
