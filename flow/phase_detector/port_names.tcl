source flow/common/load.tcl
source flow/phase_detector/setup.tcl
read_views
read_db $::env(IN)
set block [ord::get_db_block]

# PORT NETS
# A pin whose net has another name is written out as an assign (scan_out[16] leaves placement on
# scan_out[16]12453), and where another net holds the pin's name the written netlist joins the two. Each pin's net
# takes the pin's name here, swapping with the net that holds it. No shape changes.
set swapped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set holder [$block findNet $name]
  if {$holder eq "NULL"} {
    $net rename $name
    continue
  }
  set free_name [$net getName]
  $holder rename port_names_swap
  $net rename $name
  $holder rename $free_name
  incr swapped
}
puts "port names: $swapped nets renamed with their pins"

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getName] ne [$bterm getName]} {
    puts "port names: [$bterm getName] is still on [[$bterm getNet] getName]"
    exit 1
  }
}

write_db $out/final_named.odb
