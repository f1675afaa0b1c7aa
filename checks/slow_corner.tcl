# ------------------------------------------------------------------
# slow_corner.tcl  SS Liberty of the kit and the macros
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set lib_files {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    lappend lib_files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
if {[llength $lib_files] != 15} {
  error "expected 15 SS Liberty files under $lib_dir, found [llength $lib_files]"
}

# The macros have a typical view only, derated in the SDC
lappend lib_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib

foreach lib_file $lib_files {
  read_liberty $lib_file
}
