# Writes the settings that a stage's scripts read, one "set" line each, into the file named first.
# make hashes this file into the stage's signature in place of the settings files, so an edit to a
# setting restarts the flow at the first stage that reads it. The file is rewritten only when its
# text changes.
lassign $argv output
set scripts [lrange $argv 1 end]

# SETTINGS
# A fresh interpreter reads the settings files as the flow does, and lists the variables they leave
set reader [interp create]
$reader eval {set ::argv {}}
$reader eval [list source flow/settings.tcl]
set defined [lsort [$reader eval {info globals}]]

# NAMES IN THE SCRIPTS
# Every word of a script that names a setting counts as a read. A script must name each setting in
# full, since a name built at run time is not seen here.
set words {}
foreach script $scripts {
  set script_file [open $script]
  set text [read $script_file]
  close $script_file
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text] {
    dict set words $word 1
  }
}

set lines {}
foreach name $defined {
  if {$name in {argv argv0 argc env tcl_interactive auto_path errorCode errorInfo tcl_library tcl_patchLevel
      tcl_version tcl_platform}} continue
  if {![dict exists $words $name]} continue
  if {[$reader eval [list array exists ::$name]]} {
    lappend lines [list array set $name [$reader eval [list array get ::$name]]]
  } else {
    lappend lines [list set $name [$reader eval [list set ::$name]]]
  }
}
if {![llength $lines]} { error "no setting is read by $scripts" }
set text "[join $lines \n]\n"

# WRITE ON CHANGE
if {[file exists $output]} {
  set old_file [open $output]
  set old [read $old_file]
  close $old_file
  if {$old eq $text} { exit 0 }
}
file mkdir [file dirname $output]
set new_file [open $output.new w]
puts -nonewline $new_file $text
close $new_file
file rename -force $output.new $output
