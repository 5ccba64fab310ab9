read_db $::env(NETLIST_DB)

# Taps, fill and decap carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
