#!/usr/bin/env tclsh
# Copy of a netlist with one output of the top turned into an inner wire
#
# usage: tclsh scripts/drop_output.tcl NETLIST.v TOP PORT OUT.v

lassign $argv netlist top port output
if {$output eq ""} {
  puts stderr "usage: drop_output.tcl NETLIST.v TOP PORT OUT.v"
  exit 2
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Port list of the top
set header_start [string first "module $top" $text]
if {$header_start < 0} {
  set header_start [string first "module \\$top " $text]
}
if {$header_start < 0} {
  puts stderr "drop_output: no module $top in $netlist"
  exit 1
}
set header_end [string first ");" $text $header_start]
set header [string range $text $header_start $header_end]
set count [regsub -all "\\s*,\\s*$port\\M(?=\\s*\[,)\])" $header "" header]
if {$count == 0} {
  set count [regsub -all "(?<=\\()\\s*$port\\M\\s*,?" $header "" header]
}
if {$count != 1} {
  puts stderr "drop_output: $port is not in the port list of $top"
  exit 1
}
set text [string replace $text $header_start $header_end $header]

# Its declaration
if {[regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text] != 1} {
  puts stderr "drop_output: no output declaration of $port in $netlist"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
