# After global placement

# Stitch the scan chains by the flops' placed locations
source [file join [file dirname [info script]] scan_stitch.tcl]

# Join the supply pins of the port and repair buffers
global_connect
