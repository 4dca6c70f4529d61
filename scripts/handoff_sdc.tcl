source flow/common/load.tcl

# One corner and one mode a session. After the tree, at_mean_arrival takes the register nearest the mean arrival
# at the corners loaded, and sign-off times each corner in a session of its own. On release 1.3 the slow, typical
# and fast corners pick different registers (slice func: u_demodulator.pulse[10], u_cic.delay[310] and
# u_cic.delay[51]), a session with both slow and fast picks a third, and the slice's shift SDC measures its
# clk_adc offset only with one corner loaded. So each corner gets an SDC of its own.
set corner [lindex $corner_names 0]
set mode $::env(MODE)
read_views
read_db $::env(IN)

# PARASITICS
# The hand-off SPEF of the corner, so that the mean arrival is measured on the wires that the read-back times
read_spef $::env(SPEF)

# CONSTRAINTS
set committed constraints/$level.$mode.sdc
set ::clock_tree_built 1
read_sdc $committed

set written $::env(SDC_OUT)
write_sdc -no_timestamp -digits 6 $written.part

# GENERATOR
set channel [open $written.part]
set text [read $channel]
close $channel
set channel [open $written w]
puts $channel "# written by scripts/handoff_sdc.tcl from $::env(IN), $corner corner, $committed resolved"
puts -nonewline $channel $text
close $channel
file delete $written.part

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "handoff sdc $level $mode $corner: $clock from $pin"
}
