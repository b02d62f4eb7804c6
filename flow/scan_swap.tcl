# ASAP7 scan_replace fails here, so each DFFHQNx* becomes the SDFHx* of the
# same drive and flavour by hand. SI stays open until the chains are
# stitched after global placement. The reset synchronizer flops
# (DFFASRHQNx1) have no scan twin and are not scanned.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# LEFTOVER FLOPS
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
      && ![string match DFFASRHQN* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  utl::error FLW 902 "Flops without a scan twin: [join [lrange $others 0 9] {, }]"
}

utl::info FLW 903 "Scan swap: $swapped flops now SDFH"

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable.tcl]
build_scan_enable_tree 0
