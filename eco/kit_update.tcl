if {[llength $argv] != 2} {
  puts stderr "usage: tclsh eco/kit_update.tcl PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv platform_dir output_dir
file mkdir $output_dir

# VARIANT PLATFORM
# The kit's folders are linked, and only the RC files and the list of banned cells are written anew
foreach entry [glob -directory $platform_dir -tails *] {
  if {$entry in {setRC.tcl rcx_patterns.rules}} continue
  file delete $output_dir/$entry
  file link -symbolic $output_dir/$entry [file join $platform_dir $entry]
}

# WIRE CAPACITANCE FACTORS
set factor_of_layer {M1 1.12 M2 1.12 M3 1.12 M4 1.08 M5 1.08 M6 1.08 M7 1.08}

# The platform's signal and clock values are averages over the routing layers. Signal nets run
# mostly on M2 and M3, so their average takes the larger factor; the clock is routed on M4 to M7.
set signal_factor 1.12
set clock_factor 1.08

proc drive_strength {suffix} {
  # x1, xp33, x1p5, x12f
  if {![regexp {^x(p?)([0-9]+)(p[0-9]+)?f?$} $suffix -> fraction whole part]} { return "" }
  set value [expr {$fraction eq "p" ? "0.$whole" : $whole}]
  if {$part ne ""} { set value "$value.[string range $part 1 end]" }
  return $value
}

# BANNED CELLS
# Inverters and buffers (the hold buffers too) below x2 drive, and every AOI or OAI with a
# three-input AND or OR group. The second rule is read conservatively, as every AOI or OAI with a 3 in
# its name, and the 211, 221 and 222 groups.
set banned {}
set masters 0
foreach vt {L R SL} {
  set lef [open $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  while {[gets $lef line] >= 0} {
    if {![regexp {^MACRO\s+(\S+)} $line -> master]} continue
    incr masters
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_} $master -> base suffix]} continue
    set drive [drive_strength $suffix]
    if {[regexp {^(INV|BUF|HB[0-9]|CKINVDC)$} $base] && $drive ne "" && $drive < 2} {
      lappend banned $master
    } elseif {[regexp {^(AOI|OAI)([0-9]+)$} $base -> kind groups] &&
              ([string first 3 "$base$suffix"] >= 0 || $groups in {211 221 222})} {
      lappend banned $master
    }
  }
  close $lef
}
set banned [lsort -unique $banned]
set out [open $output_dir/banned_cells.txt w]
puts $out [join $banned \n]
close $out
puts "kit update: [llength $banned] of $masters cells banned"

# PLACEMENT RC
set in [open $platform_dir/setRC.tcl]
set out [open $output_dir/setRC.tcl w]
while {[gets $in line] >= 0} {
  if {[regexp {^set_layer_rc -layer (M[0-9]+) (.*)-capacitance (\S+)(.*)$} $line -> layer head cap tail] &&
      [dict exists $factor_of_layer $layer]} {
    set line [format "set_layer_rc -layer %s %s-capacitance %.5E%s" $layer $head \
      [expr {$cap * [dict get $factor_of_layer $layer]}] $tail]
  } elseif {[regexp {^set_wire_rc -(signal|clock) (.*)-capacitance (\S+)(.*)$} $line -> kind head cap tail]} {
    set factor [expr {$kind eq "signal" ? $signal_factor : $clock_factor}]
    set line [format "set_wire_rc -%s %s-capacitance %.5E%s" $kind $head [expr {$cap * $factor}] $tail]
  }
  puts $out $line
}
close $in
close $out

# EXTRACTION RULES
# Coupling and fringe capacitance (second and third columns) of each table of M1 to M7 are scaled.
# The rules number the metals from M1 up. The resistance tables and the last column stay.
set in [open $platform_dir/rcx_patterns.rules]
set out [open $output_dir/rcx_patterns.rules w]
set factor 1.0
set scaled_rows 0
while {[gets $in line] >= 0} {
  if {[regexp {^Metal ([0-9]+) (\S+)} $line -> metal kind]} {
    set factor 1.0
    if {$kind ne "RESOVER" && [dict exists $factor_of_layer M$metal]} {
      set factor [dict get $factor_of_layer M$metal]
    }
  } elseif {$factor != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe resistance
    set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    incr scaled_rows
  }
  puts $out $line
}
close $in
close $out
puts "kit update: $scaled_rows rows of the extraction rules scaled"
