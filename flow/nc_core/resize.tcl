# nc_core before repair of the placed design

# Free test_mode for repair
# The flow's constraints hold test_mode at 0, and repair leaves a constant net alone, which left
# the net from its west pin across the strip unbuffered. The later stages read the constraints
# again.
unset_case_analysis [get_ports test_mode]
