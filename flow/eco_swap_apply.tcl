# SLVT SWAPS APPLIED
# The list of flow/eco_swap.tcl (ECO_SWAP_LIST) applied to the ECO's
# database as read, with no extraction in this session, so that every wire
# keeps the router's encoding and its patches. Each swap must find the cell
# with the master that the list names before it, and give it that master's
# SLVT twin (FLW-981). Every signal net keeps its pins and wires (FLW-984,
# FLW-985), and the route must be complete (FLW-986).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# A net's pins and the number of entries in its wire's encoding (its length
# in the Tcl API is a pointer)
proc net_state {net} {
  set wire [$net getWire]
  list [lsort [lmap iterm [$net getITerms] { $iterm getName }]] \
    [expr {$wire eq "NULL" ? "none" : [$wire length]}]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_state $net]
  }
}

set swapped 0
set list [open $::env(ECO_SWAP_LIST)]
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line verb name before after
  set inst [$block findInst $name]
  if {$verb ne "swap" || $inst eq "NULL" || [[$inst getMaster] getName] ne $before
      || [regsub {_ASAP7_75t_(L|R)$} $before {}] ne [regsub {_ASAP7_75t_SL$} $after {}]
      || ![string match *_ASAP7_75t_SL $after]} {
    utl::error FLW 981 "The swap list asks for what is not an SLVT swap of a cell in the database: $line"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
  incr swapped
}
close $list
utl::info FLW 989 "$swapped cells swapped to SLVT on the new route from the list."

# CHECKS ON THE WIRES
set changed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr signal_nets
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]} {
    utl::warn FLW 984 "The swap on the new route changed the pins or the wires of net $name."
    incr changed_nets
  }
}
if {$changed_nets || $signal_nets != [dict size $nets_before]} {
  utl::error FLW 985 "The swap on the new route changed $changed_nets nets or the number of nets."
}
if {![design_is_routed]} {
  utl::error FLW 986 "Nets without a complete route after the swap on the new route."
}
orfs_write_db $::env(ECO_OUTPUT_ODB)
