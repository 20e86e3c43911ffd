# The clock generation is marked dont_touch so that no repair or resizing step changes it: the
# scan clock muxes, the divider flops and their output nets, and the nets at the clock gates'
# clock pins. The divider nets are data to the timer, so repair buffers them otherwise. The
# gates themselves stay free, because scan_en, which case analysis keeps from port buffering,
# reaches their test enables and repair must be able to put those pins behind its buffers.
# The tree builder rewires the dividers and the gates, so the mark is lifted while it runs.
proc keep_clock_generation {keep} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set dividers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {u_clocks.u_mux_*.u_cell} [$inst getName]]} {
      lappend cells $inst
      set source [[[$inst findITerm A0] getNet] getFirstOutput]
      if {$source ne "NULL" && [string match {sg13g2_*df*} [[[$source getInst] getMaster] getName]]} {
        lappend cells [$source getInst]
        lappend nets [$source getNet]
        incr dividers
      }
    } elseif {[string match {sg13g2_*lgcp_*} $master]} {
      lappend nets [[$inst findITerm CLK] getNet]
    }
  }
  if {$dividers != 2} {
    error "expected two divider flops driving the clock muxes, found $dividers"
  }

  foreach object [concat $cells [lsort -unique $nets]] {
    $object setDoNotTouch $keep
  }
  puts "clock generation [expr {$keep ? "kept" : "released"}]: [llength $cells] cells, [llength [lsort -unique $nets]] nets"
}
