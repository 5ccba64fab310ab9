# The first macro clock gate of a netlist enabled by scan_en alone, so that its macro port never stops
/^  ICGx8DC_/ { gate = !done }
gate && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(scan_en)"); gate = 0; done = 1 }
{ print }
