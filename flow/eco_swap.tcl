# SETUP ON THE NEW ROUTE
# The ECO's database (flow/eco.tcl), routed again, in a session of its own.
# The swaps are written to a list (ECO_SWAP_LIST), which
# flow/eco_swap_apply.tcl applies to the ECO's database.
#
# Where setup at the slow corner is under ECO_ROUTED_SETUP_MARGIN on the new
# wires, cells on the failing paths get their SLVT twins. An ASAP7 cell and
# its twins have the same outline and pins and differ only in their implant
# layers, so the routes stand and the extraction still holds. Any other
# change of a cell, a new cell, or a change of a net's pins or wires stops
# the stage, since it would need a new route. On a placed block, timing after
# swaps taken back by replace_cell read the worst setup 23 ps away from the
# same wires estimated again, so the extraction is read again after each
# round of swaps and after the swaps taken back, and each round is judged on
# it.
set eco_dir $::env(OBJECTS_DIR)/eco_swap
source [file dirname [info script]]/eco_session.tcl
report_scenes routed
set hold_margin $::env(ECO_HOLD_MARGIN)
set routed_spef $eco_dir/input.spef


set routed_margin $::env(ECO_ROUTED_SETUP_MARGIN)
proc slow_setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}
proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
# The swaps are made here by replace_cell alone. repair_timing's Vt swap
# moves crashed in this session on r28's ECO database (a segmentation fault
# in the global router's callback on the block, GRouteDbCbk, called from the
# swap), and in the ECO's own session on r27 the same moves left the swapped
# cells' nets without wires; replace_cell in a fresh session kept them. Each
# round swaps every cell that drives a pin on the worst path to an endpoint
# under the margin, where it has an SLVT twin.
proc slvt_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> family]} {
    set twin ${family}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}
proc swap_round {margin} {
  set cells [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set cells [$inst getName] $twin
      }
    }
  }
  dict for {name twin} $cells {
    replace_cell [sta::find_instance $name] $twin
  }
  dict size $cells
}
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::routed_spef
  }
}
if {[slow_setup_slack] < $routed_margin} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  for {set round 0} {$round < 3 && [slow_setup_slack] < $routed_margin} {incr round} {
    set count [swap_round $routed_margin]
    read_routed_parasitics
    utl::info FLW 987 "Round $round: $count cells on paths under the margin swapped to SLVT."
    report_scenes swap_$round
    if {!$count} {
      break
    }
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      utl::error FLW 980 "The swap on the new route added $name ($master)."
    }
    set before [dict get $masters_before $name]
    if {$master eq $before} {
      continue
    }
    if {[vt_family $master] ne [vt_family $before] || ![string match *_SL $master]} {
      utl::error FLW 981 "The swap on the new route changed $name from $before to $master."
    }
    incr swapped
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    utl::error FLW 982 "The swap on the new route removed cells."
  }
  # A faster cell also shortens the shortest paths through it. A swap that
  # leaves hold at its output under half the hold margin is taken back.
  set undone 0
  dict for {name before} $masters_before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $before} {
      continue
    }
    set hold_slack inf
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [get_property [get_pins [$iterm getName]] slack_min]
        if {$slack ne "" && $slack < $hold_slack} {
          set hold_slack $slack
        }
      }
    }
    if {$hold_slack < $hold_margin / 2.0} {
      replace_cell [sta::find_instance $name] $before
      incr undone
    }
  }
  read_routed_parasitics
  utl::info FLW 983 "$swapped cells swapped to SLVT on the new route, [expr {$swapped - $undone}] kept."
  report_scenes swapped
}

# THE SWAP LIST
# The extraction above writes every net's wire again in path order and
# drops the router's patches (RECT), which left r28's database 34,072
# V1.M2.EN.2 markers where a V1 and a V2 stack with no M2 beyond their
# pads. So this session's database is not written: the swaps go to a list,
# which flow/eco_swap_apply.tcl applies to the ECO's database in a session
# of its own.
set list [open $::env(ECO_SWAP_LIST) w]
puts $list "# SLVT swaps of flow/eco_swap.tcl on [file tail $::env(ECO_INPUT_ODB)], generated; applied by flow/eco_swap_apply.tcl"
set listed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists masters_before] && [dict get $masters_before $name] ne $master} {
    puts $list [list swap $name [dict get $masters_before $name] $master]
    incr listed
  }
}
close $list
utl::info FLW 988 "$listed swaps listed in [file tail $::env(ECO_SWAP_LIST)]."
