# nc_core scan swap

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Keep the project's constraints for the later stages. The swap destroys flops that the exceptions
# name (the register port's held fields), and the SDC that ORFS writes from memory would keep
# those exceptions with an empty -from. The copy is read again at every stage, so its queries find
# the scan flops under the same names.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(CORE_SDC_FILE) $output_file
  puts "Scan swap: $::env(CORE_SDC_FILE) copied to $output_file"
}
