# Every second LVT or RVT logic cell of the ECO layout swapped to its SLVT master, taps and fill aside
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $1 == "-" && $3 ~ /_ASAP7_75t_[LR]$/ && $3 !~ /^(FILLER|TAPCELL)/ && swapped++ % 2 == 0 {
  sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ")
  changed++
}
{ print }
END { if (!changed) { print "eco_slvt_swapped.awk: no LVT or RVT cell found" > "/dev/stderr"; exit 1 } }
