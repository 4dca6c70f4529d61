read_db $::env(IN)

# A zero-delay simulation has no clock-to-output time, so in a database with a clock tree a flop whose clock
# passes more buffers than its predecessor's takes the new bit in the same step. With IDEAL_CLOCKS the buffers
# that drive clock nets are taken out in memory and their loads joined to their inputs, which changes no logic.
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input_net [[$inst findITerm A] getNet]
    set output_net [$output getNet]
    if {$input_net ne "NULL" && $output_net ne "NULL" && [$output_net getSigType] eq "CLOCK" &&
        [llength [$output_net getBTerms]] == 0} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set output [$inst findITerm X]
    set input_net [[$inst findITerm A] getNet]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "write_netlist: [llength $buffers] clock buffers taken out"
}

write_verilog $::env(NETLIST)
