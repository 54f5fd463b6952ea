# ----------------------------------------------------------------------------
# antenna_pins.tcl : pins over an antenna ratio, by OpenROAD's check
# ----------------------------------------------------------------------------

# Run in OpenROAD on a DEF (DEF_FILE, LEF_FILES), whose antenna check is the
# one that sign-off runs. The layout tool's own check passed a net into an
# SRAM pin with a met4 side-area ratio of 616 against 400, so its verdict is
# taken from here. Writes one line per violated pin, net and pin, to PIN_FILE
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set report [file rootname $::env(PIN_FILE)].rpt
check_antennas -report_file $report

set pins {}
set net  ""
set pin  ""
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna_pins: a violation outside a net and pin in $report"
    }
    dict set pins "$net $pin" 1
  }
}
close $handle
set out [open $::env(PIN_FILE) w]
foreach entry [dict keys $pins] {
  puts $out $entry
}
close $out
puts "antenna_pins: [dict size $pins] pins over a ratio"
