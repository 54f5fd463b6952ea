# ----------------------------------------------------------------------------
# scan_insert.tcl : swap every register for its scan register
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_en   [[$block findBTerm scan_en] getNet]
set swapped   0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*__)(e?df\w+)$} $master -> library cell]} {
    continue
  }
  set scan_master [$db findMaster "${library}s${cell}"]
  if {$scan_master eq "NULL"} {
    error "scan_insert: no scan register for $master"
  }

  # The scan register has two pins more, so it replaces the register under
  # the same name and on the same nets
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name

  # Each register shifts into itself until the chains are stitched by place
  set q_net [[$scan findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan findITerm Q] connect $q_net
  }
  [$scan findITerm SCD] connect $q_net
  [$scan findITerm SCE] connect $scan_en
  incr swapped
}
puts "scan_insert: $swapped registers swapped"
