# ID read of release 1.3 at the top

# Read 0x4E43_0101 from the ID register
# Bit 0 of the read register takes a 1 on a register read of address 0, which is the access's
# decode state with every address bit and the write flag low. The decode state is the one-hot
# state[2], the only state flop in the cone of read_hold[0]'s input. Without it the mark also set
# the bit on table reads, and sign-off's equivalence check found read_hold[0] differing from the
# patched RTL (run signoff-core-eco-1). The flops give QN, so three AND5 and a NAND3 decode the
# read, and a NOR2 with the state's QN qualifies it.
proc patch_id {} {
  global block
  set added {}
  set flop [find_object Inst "u_regport/read_hold\[0\]\$_DFF_P_"]
  set data [[$flop findITerm D] getNet]
  set inputs {}
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    lappend inputs [[[find_object Inst "u_regport/access_addr\[$bit\]\$_DFF_P_"] findITerm QN] getNet]
  }
  lappend inputs [[[find_object Inst "u_regport/access_we\$_DFF_P_"] findITerm QN] getNet]
  set decode_n [[[find_object Inst "u_regport/state\[2\]\$_DFF_P_"] findITerm QN] getNet]
  if {"NULL" in $inputs || $data eq "NULL" || $decode_n eq "NULL"} { error "eco: a flop of the register port has no net" }

  # Decode address 0 and a read
  set parts {}
  foreach group {0 1 2} {
    set net [new_net eco_id_read$group]
    set pins [dict create Y $net]
    foreach pin {A B C D E} index [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} [expr {5 * $group}] [expr {5 * $group + 4}]] {
      dict set pins $pin [lindex $inputs $index]
    }
    dict set added [[new_cell AND5x1_ASAP7_75t_R eco_id_read${group}_and $pins] getName] 1
    lappend parts $net
  }
  set read_id_n [new_net eco_id_read_n]
  dict set added [[new_cell NAND3x1_ASAP7_75t_R eco_id_read_nand \
    [dict create A [lindex $parts 0] B [lindex $parts 1] C [lindex $parts 2] Y $read_id_n]] getName] 1

  # Qualify it with the decode state
  set read_id [new_net eco_id_read]
  dict set added [[new_cell NOR2x1_ASAP7_75t_R eco_id_read_nor \
    [dict create A $read_id_n B $decode_n Y $read_id]] getName] 1

  # Set bit 0
  set mended [new_net eco_id_bit0]
  set inst [new_cell OR2x2_ASAP7_75t_R eco_id_bit0_or [dict create A $data B $read_id Y $mended]]
  dict set added [$inst getName] 1
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $mended
  return $added
}
