# nc_core scan shift mode, 1.06 GHz revision

# Shift runs at 10 ns in both revisions, so the base constraints stand.
source constraints/nc_core_shift.sdc
