# HAND-OFF SDC
# One mode of one grade a session, since read_sdc adds to what is loaded. The files are the mode's list in the
# grade's sign-off configuration (SDC_FILES), and the constraints are written out on the final netlist's names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach ram $::env(SRAMS) {
  set view $build/lib/${ram}_slow_1p08V_125C.lib
  if {![file exists $view]} {
    set view $platform/lib/${ram}_slow_1p08V_125C.lib
  }
  read_liberty $view
}
read_db $build/final/6_final.odb

if {[llength $::env(SDC_FILES)] == 0} {
  error "handoff_sdc: no SDC files for $::env(SDC_OUT)"
}
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
file mkdir [file dirname $::env(SDC_OUT)]
write_sdc $::env(SDC_OUT)
if {![file size $::env(SDC_OUT)]} {
  error "handoff_sdc: $::env(SDC_OUT) is empty"
}
puts "handoff_sdc: [join $::env(SDC_FILES) { }] -> $::env(SDC_OUT)"
