# A tag macro 1 um further east, and the pin rast_valid 0.144 um further north along the west edge
/^ *- u_tagbuf\.g_buffer\\\[0\\\]\.g_half\\\[0\\\]\.u_tag_ram\.u_macro / {
  match($0, /\( -?[0-9]+ /)
  $0 = substr($0, 1, RSTART + 1) (substr($0, RSTART + 2, RLENGTH - 3) + 1000) substr($0, RSTART + RLENGTH - 1)
}
/^ *- rast_valid / { pin = 1 }
pin && /\+ (PLACED|FIXED) \(/ {
  match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
  $0 = substr($0, 1, RSTART - 1) "( " place[1] " " (place[2] + 144) " )" substr($0, RSTART + RLENGTH)
  pin = 0
}
{ print }
