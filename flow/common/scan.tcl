# Clock port behind a clock pin, through buffers, inverters, clock gates and the functional leg of a clock mux
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* { set next CLK }
      sg13g2_buf_* -
      sg13g2_inv_* { set next A }
      sg13g2_mux2_* { set next A0 }
      default { return "" }
    }
    set net [[$inst findITerm $next] getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}
