# nc_core synthesis

export SYNTH_BLACKBOXES        = nc_cluster
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_CANONICALIZE_TCL  = $(CORE_FLOW)/canonicalize.tcl
