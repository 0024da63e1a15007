# nc_core after global placement

# Copy the cluster reset register for the far clusters, ahead of the chains that take the copies
source [file join [file dirname [info script]] reset_clone.tcl]

# Stitch the top's chains and join the new cells' supplies
source [file join [file dirname [info script]] .. common global_place_hook.tcl]
