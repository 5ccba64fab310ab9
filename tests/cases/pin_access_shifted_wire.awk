# The M4 wire of desc_valid 36 nm north of its track, 12 nm from its own pin
/^    - / { net = $2 }
net == "n_desc_valid" && /(\+ ROUTED|NEW) M4 \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ \* \)/ {
  match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] " " (point[2] + 36) " )" substr($0, RSTART + RLENGTH)
  shifted = 1
}
{ print }
END { if (!shifted) { print "pin_access_shifted_wire.awk: no M4 wire of desc_valid found" > "/dev/stderr"; exit 1 } }
