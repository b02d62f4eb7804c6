set icg_libraries [file join [file dirname [file normalize [info script]]] icg_libraries.sh]

# Liberty files of one corner (slow, fast, SS, TT or FF) in reading order:
# the cell groups of each flavour, then the typical view of the macros, which
# stands for every corner. OpenSTA passes no rising edge through a clock gate
# held open (ENA or SE at 1, as in shift) while its falling-only arc keeps its
# condition, so the sequential libraries are the copies that
# scripts/icg_libraries.sh writes into COPY_DIR without it.
proc corner_libraries {corner copy_dir {flavours {LVT SLVT}}} {
  set tags {slow SS fast FF SS SS TT TT FF FF}
  if {![dict exists $tags $corner]} {
    error "corner $corner is none of slow, fast, SS, TT and FF"
  }
  set tag [dict get $tags $corner]
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # Sessions run side by side on one folder, and the script writes every copy
  # through the same temporary name, so its runs are serialized by a lock.
  file mkdir $copy_dir
  if {[catch {exec flock $copy_dir/.lock $::icg_libraries $copy_dir} message]} {
    error "scripts/icg_libraries.sh failed on $copy_dir: $message"
  }

  set libraries {}
  foreach flavour $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib
      if {$group eq "SEQ"} {
        set dir $copy_dir
      } else {
        set dir $library_dir
        append name *
      }
      set found [glob -nocomplain $dir/$name]
      if {[llength $found] != 1} {
        error "no single $group $flavour $tag library in $dir"
      }
      lappend libraries [lindex $found 0]
    }
  }

  foreach name {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set library $library_dir/$name.lib
    if {![file readable $library]} {
      error "no library of $name at '$library'"
    }
    lappend libraries $library
  }
  return $libraries
}
