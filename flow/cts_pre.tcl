# Macro clock pins are taken off the clock nets before the tree is built, so
# that the tree builder does not put the macros on a tree of their own. The
# post-tree hook hangs each pin on the register tree (flow/cts_post.tcl).
# The list is kept in a global, since both hooks run in one session.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Took [llength $::macro_clock_pins] macro clock pins off their clock nets."
