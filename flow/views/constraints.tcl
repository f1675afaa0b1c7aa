# ------------------------------------------------------------------
# constraints.tcl  Resolved SDC of one jsi mode and corner
# ------------------------------------------------------------------

set mode      $::env(VIEWS_MODE)
set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

suppress_message STA 1212

# One corner a session, as sign-off times it, so that every port budget
# refers to the register nearest the mean clock arrival at this corner.
# A register picked for all three corners at once can sit picoseconds
# off the mean of each.
foreach lib_file $::env(VIEWS_LIBS) {
  read_liberty $lib_file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

unset -nocomplain ::env(JSI_FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

set sdc_file $views_dir/jsi_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc_file.tmp

set handle [open $sdc_file.tmp]
set text [read $handle]
close $handle
if {![regexp -- {-reference_pin} $text]} { error "no port budget refers to a register in $sdc_file.tmp" }

set handle [open $sdc_file w]
puts $handle "# jsi $mode constraints, resolved on the routed block at $corner"
puts $handle "# Written by flow/views/constraints.tcl from flow/constraints/$mode.sdc"
puts -nonewline $handle $text
close $handle
file delete $sdc_file.tmp
puts "VIEWS constraints $sdc_file written"
