set step $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# A read-back that finds a fault ends the session with status 1
proc fault {message} {
  puts "FAIL $::step: $message"
  exit 1
}

# LIBRARIES
# RVT, LVT and SLVT of one corner, as signoff reads them, and the typical
# view of the macros at every corner
source $root/scripts/libraries.tcl

proc read_libraries {corner} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  if {[catch {corner_libraries $corner $::work_dir/liberty {RVT LVT SLVT}} libraries]} {
    fault $libraries
  }
  foreach library $libraries {
    read_liberty $library
  }
}

proc read_facts {} {
  set file [open $::work_dir/layout.facts]
  set facts {}
  foreach line [split [read $file] "\n"] {
    if {[llength $line]} {
      dict lappend facts [lindex $line 0] {*}[lrange $line 1 end]
    }
  }
  close $file
  return $facts
}

switch $step {
  model {
    # TIMING MODEL
    # One mode at one corner. With several corners loaded, the fast model
    # took the slow corner's delays and hid hold misses at the top.
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    read_libraries $corner
    read_db $::env(VIEW_ODB)

    # The parasitics go in ahead of the SDC, so that at_mean_arrival picks
    # the same reference registers as signoff, and again after it, as
    # signoff reads them.
    read_spef $::env(VIEW_SPEF)

    # write_timing_model counts the driving cell of a clock port into every
    # arc, so the model reads the SDC with the port drivers kept off the
    # clock ports. The top level drives them from its own tree.
    set file [open $root/constraints/$mode.sdc]
    set text [read $file]
    close $file
    set pattern {(set_driving_cell [^\n]*)\[all_inputs\]}
    if {![regexp $pattern $text]} {
      fault "no set_driving_cell on \[all_inputs\] in constraints/$mode.sdc to keep off the clock ports"
    }
    set model_sdc $work_dir/${mode}_$corner.sdc
    set file [open $model_sdc w]
    puts -nonewline $file [regsub -all $pattern $text {\1[all_inputs -no_clocks]}]
    close $file

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)

    write_timing_model -library_name bago_rte_${mode}_$corner -cell_name bago_rte \
      $view_dir/bago_rte_${mode}_$corner.lib
    write_sdc -no_timestamp -digits 6 $view_dir/bago_rte_${mode}_${corner}_top.sdc
  }

  layout {
    # ABSTRACT AND NETLIST
    read_libraries TT
    read_db $::env(VIEW_ODB)
    write_abstract_lef -bloat_occupied_layers $view_dir/bago_rte.lef

    # Fill, taps and other cells without a timing view stay out of the netlist
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [[$inst getMaster] getName] 1
    }
    set physical [lmap master [dict keys $masters] {
      expr {[llength [get_lib_cells -quiet */$master]] ? [continue] : $master}
    }]
    write_verilog -remove_cells $physical $view_dir/bago_rte.v

    # What the read-backs compare against
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set signals [lmap bterm [$block getBTerms] {
      expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]
    set file [open $work_dir/layout.facts w]
    puts $file [list size [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    puts $file [list signals [llength $signals]]
    puts $file [list names {*}$signals]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set boxes 0
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
              incr boxes
            }
          }
        }
      }
      puts $file [list supply [$net getName] [$net getSigType] $boxes]
    }
    close $file
  }

  read_lef {
    # ABSTRACT READ BACK
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $view_dir/bago_rte.lef
    set master [[ord::get_db] findMaster bago_rte]
    if {$master eq "NULL"} {
      fault "bago_rte.lef holds no macro bago_rte"
    }
    set facts [read_facts]
    lassign [dict get $facts size] width height
    set read_width [ord::dbu_to_microns [$master getWidth]]
    set read_height [ord::dbu_to_microns [$master getHeight]]
    if {abs($read_width - $width) > 0.001 || abs($read_height - $height) > 0.001} {
      fault "macro of $read_width x $read_height um, the die is $width x $height um"
    }
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        incr signals
        continue
      }
      set boxes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
            incr boxes
          }
        }
      }
      dict set supplies [$mterm getName] [list $type $boxes]
    }
    if {$signals != [dict get $facts signals]} {
      fault "$signals signal pins, the database has [dict get $facts signals]"
    }
    foreach {name type boxes} [dict get $facts supply] {
      if {![dict exists $supplies $name]} {
        fault "no supply pin $name"
      }
      if {[dict get $supplies $name] ne [list $type $boxes]} {
        fault "supply pin $name is [dict get $supplies $name] (use, M9 shapes), the database has $type $boxes"
      }
    }
    set layers {}
    foreach box [$master getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![dict exists $layers $layer]} {
        fault "no obstruction on $layer"
      }
    }
    puts "PASS read_lef: bago_rte $read_width x $read_height um, $signals signal pins,\
      supply pins [join [lmap {name entry} $supplies {format "%s (%s, %d shapes on M9)" $name {*}$entry}] {, }],\
      obstructions on [join [lsort [dict keys $layers]] { }]"
  }

  read_liberty {
    # TIMING MODEL READ BACK
    set facts [read_facts]
    set insertion {}
    set files [lsort [glob -nocomplain $view_dir/bago_rte_*.lib]]
    if {[llength $files] != 6} {
      fault "[llength $files] timing models in $view_dir, expected func and shift at SS, TT and FF"
    }
    foreach file $files {
      set name [file rootname [file tail $file]]
      read_liberty $file
      set cell [get_lib_cells -quiet $name/bago_rte]
      if {![llength $cell]} {
        fault "[file tail $file] holds no cell bago_rte in library $name"
      }
      # Buses come with their bits and the supplies with the signals, so
      # every signal pin of the database is looked up by name
      set missing [lmap port [dict get $facts names] {
        expr {[llength [get_lib_pins -quiet $name/bago_rte/$port]] ? [continue] : $port}
      }]
      if {[llength $missing]} {
        fault "[file tail $file] lacks [llength $missing] signal pins, such as [join [lrange $missing 0 4] {, }]"
      }
      puts "PASS read_liberty: [file tail $file], cell bago_rte with every one of [dict get $facts signals] signal pins"

      # Latest insertion of each clock pin, for the corner order below
      set stream [open $file]
      set chunks [split [string map [list "pin(\"" \x01] [read $stream]] \x01]
      close $stream
      foreach chunk $chunks {
        if {[regexp {^(\w+)"\)} $chunk -> pin] && [string match "*clock : true;*" $chunk]
            && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $chunk -> late]} {
          dict set insertion $name $pin $late
        }
      }
    }

    # A model written with the wrong corner's delays shows up here
    foreach mode {func shift} {
      set names [lmap corner {SS TT FF} {expr {"bago_rte_${mode}_$corner"}}]
      foreach name $names {
        if {![dict exists $insertion $name]} {
          fault "no clock insertion found in $name"
        }
      }
      dict for {pin late} [dict get $insertion [lindex $names 0]] {
        set values [lmap name $names {dict get $insertion $name $pin}]
        if {!([lindex $values 0] > [lindex $values 1] && [lindex $values 1] > [lindex $values 2])} {
          fault "insertion of $pin in $mode is [join $values { , }] ps at SS, TT, FF, not falling from SS to FF"
        }
        puts "PASS corner order: $mode $pin latest insertion [join [lmap value $values {format %.0f $value}] {, }] ps at SS, TT, FF"
      }
    }
  }

  read_netlist {
    # NETLIST AND PARASITICS READ BACK
    set facts [read_facts]
    read_libraries TT
    read_verilog $view_dir/bago_rte.v
    link_design bago_rte
    set ports [llength [get_ports *]]
    if {$ports != [dict get $facts signals]} {
      fault "bago_rte.v has $ports ports, the database [dict get $facts signals] signal pins"
    }
    set instances [llength [get_cells -hierarchical *]]
    puts "PASS read_verilog: bago_rte.v, $ports ports, $instances instances"
    foreach corner {SS TT FF} {
      set spef $view_dir/bago_rte_$corner.spef
      read_spef $spef
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set report [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
          || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fault "cannot read report_parasitic_annotation after [file tail $spef]"
      }

      # A driver with no load has no wire to extract, such as an unused
      # input port or macro output
      set missing {}
      foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
          continue
        }
        set pin [sta::find_pin $name]
        if {$pin in {"" NULL}} {
          lappend missing $name
          continue
        }
        set loads 0
        foreach vertex [$pin vertices] {
          if {$vertex eq "NULL"} {
            continue
          }
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
              incr loads
            }
          }
          $edges finish
        }
        if {$loads} {
          lappend missing $name
        }
      }
      if {[llength $missing] || $partial} {
        fault "[file tail $spef] leaves [llength $missing] loaded drivers unannotated\
          ([join [lrange $missing 0 4] {, }]) and $partial partially"
      }
      puts "PASS read_spef: [file tail $spef], every loaded driver annotated ($unannotated without a load)"
    }
  }

  read_sdc {
    # CONSTRAINTS READ BACK
    # The signed-off copy sources the signoff helper and needs the mode set,
    # the top-level one stands alone.
    set sdc $::env(VIEW_SDC)
    set mode $::env(VIEW_MODE)
    read_libraries TT
    read_verilog $view_dir/bago_rte.v
    link_design bago_rte
    set file [open $sdc]
    set text [read $file]
    close $file
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set report [sta::redirect_string_end]
    puts $report
    if {$status} {
      fault "[file tail $sdc]: $message"
    }
    if {[regexp -line {^.*Warning.*$} $report line]} {
      fault "[file tail $sdc]: $line"
    }
    set expected [dict get {func {core_clk mac_clk ring_clk} shift scan_clk} $mode]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne $expected} {
      fault "[file tail $sdc] defines the clocks $clocks, the mode has $expected"
    }
    if {[string match *_top.sdc $sdc]} {
      foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
          fault "[file tail $sdc] leaves [get_name $clock] ideal"
        }
      }
      if {[regexp -line {^\s*set_clock_latency.*$} $text line]} {
        fault "[file tail $sdc] sets a latency: $line"
      }
    }
    puts "PASS read_sdc: [file tail $sdc], clocks $clocks"
  }

  default {
    fault "unknown step"
  }
}
