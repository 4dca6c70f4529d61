# REBUFFER CHAINS
# repair_timing can string dozens of its rebuffer cells in a row on one path and then fail on it: after the clock
# tree of run top_lanes_route_7, with a setup margin of 0.4 ns, one lane adder path ran through 25 sg13g2_buf_1 in
# a row and setup fell from -0.079 to -1.181 ns once they were legalized. Chains of at least min_length rebuffer
# cells are taken out again. remove_buffers strips every buffer, the clock tree too, when it gets no name, so it
# is called only with names that were found.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set has_previous [[lindex $loads 0] getName] 1
      }
    }
  }
  set names {}
  set chains 0
  dict for {first -} $next {
    if {[dict exists $has_previous $first]} continue
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      incr chains
    }
  }
  puts "rebuffer chains: $chains of $min_length cells or more, [llength $names] cells taken out"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
