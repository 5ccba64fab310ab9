source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place"}]
read_db $build_dir/$stage.odb

# CASE
# The sign-off's fault trials plant a case from tests/cases/ into the database, so that the check
# reads it as the flow wrote it
source $::env(CHECK_CASE)
write_db $build_dir/$stage.odb
