# SPEF without its first net

/^\*D_NET / && !dropped {
  skipping = 1
  print "dropping " $2 > "/dev/stderr"
}

!skipping { print }

skipping && /^\*END/ {
  skipping = 0
  dropped = 1
}
