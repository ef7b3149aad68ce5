# The final views of a metal-only change: the edited DEF with the new wiring, read into a database of its own.
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
set work $::env(ECO_WORK)
read_lef $platform/lef/sg13g2_tech.lef
foreach name [list sg13g2_stdcell sg13g2_io bondpad_70x70 {*}$rams] {
  read_lef $platform/lef/$name.lef
}
read_def $work/spliced.def
set block [ord::get_db_block]

# HOLDS
set source [open $work/dont_touch.txt]
foreach line [split [string trim [read $source]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in the final database"
  }
  $object setDoNotTouch 1
}
close $source

read_mode func
set_propagated_clock [all_clocks]

# VIEWS
set final $build/final
file mkdir $final $final/spef $build/reports
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v
write_sdc $final/6_final.sdc

# PARASITICS
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
extract_corners $final/spef/ {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
read_spef -corner slow $final/spef/slow_1p08V_125C.spef
read_spef -corner fast $final/spef/fast_1p32V_m40C.spef

forward_ports_aside
report_stage final
