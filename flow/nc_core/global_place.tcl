# nc_core after global placement

# Copy the cluster reset register for the far clusters, ahead of the chains that take the copies
source [file join [file dirname [info script]] reset_clone.tcl]

# Stitch the top's chains, with segments ahead of the cluster chains on the same clock
source [file join [file dirname [info script]] scan_balance.tcl]

# Join the supply pins of the port buffers
source [file join [file dirname [info script]] .. common global_connect.tcl]
