# The rising setup constraint of desc_valid 5 ps shorter than the block needs, at every table point
/^ *pin\(/ { pin = /^ *pin\("desc_valid"\)/; setup = 0 }
pin && /timing_type *: *setup_rising/ { setup = 1 }
pin && setup && /rise_constraint/ { table = 1 }
table && /"/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  edited = ""
  for (i = 1; i <= count; i++) edited = edited (i > 1 ? "," : "") (values[i] - 5)
  $0 = substr($0, 1, RSTART) edited substr($0, RSTART + RLENGTH - 1)
  changed = 1
}
table && /\}/ { pin = 0; setup = 0; table = 0 }
{ print }
END { if (!changed) { print "model_edited_arc.awk: no setup arc of desc_valid found" > "/dev/stderr"; exit 1 } }
