# LIBRARIES WITH UNCONDITIONAL CLOCK GATE ARCS
# The kit's clock gates give their CLK to GCLK arcs the condition (ENA) + (!ENA * SE). With scan_en
# held at 1 OpenSTA passes no rising edge through that arc, so in shift every register behind a gate
# had no clock and the hold of its scan input was never repaired (build 14: scan_in to chain heads
# behind gate copies, -59.2 ps at SS in the sign-off). The sequential libraries are read from copies
# without that condition, written under the objects folder.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set liberty_copies [file join $::env(OBJECTS_DIR) liberty_gates]
file mkdir $liberty_copies

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach liberty_file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *_SEQ_* [file tail $liberty_file]]} {
      read_liberty -corner $corner $liberty_file
      continue
    }
    if {[file extension $liberty_file] eq ".gz"} {
      set text [exec gzip -dc $liberty_file]
      set copy [file join $liberty_copies [file rootname [file tail $liberty_file]]]
    } else {
      set stream [open $liberty_file]
      set text [read $stream]
      close $stream
      set copy [file join $liberty_copies [file tail $liberty_file]]
    }
    set removed [regsub -all -- [string map {( \\( ) \\) + \\+ * \\*} $gate_condition] $text {} text]
    if {$removed == 0} {
      utl::error FLW 330 "$liberty_file has no clock gate arc with the condition $gate_condition"
    }
    # Sessions that run side by side write the same copies, so each writes its own file and renames
    # it into place, and no session reads a copy that another is still writing (STA-1866 on build 15).
    set partial $copy.[pid]
    set stream [open $partial w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $partial $copy
    utl::info FLW 331 "[file tail $liberty_file]: condition removed from $removed clock gate arcs"
    read_liberty -corner $corner $copy
  }
}
