#!/usr/bin/env tclsh
# Scan chain trace and shift simulation of a routed netlist
#
# usage: tclsh scripts/scan_shift.tcl NETLIST.v CHAINS.txt -out DIR -models FILES.f -simulator COMMAND

set netlist ""
set chain_list ""
set out_dir build/netsim/scan_shift
set models ""
set simulator ""
set bench tests/netlist/scan_shift_tb.sv
set checked_bits 512
set timeout_s 1800
set positional {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -out { set out_dir [lindex $argv [incr i]] }
    -models { set models [lindex $argv [incr i]] }
    -simulator { set simulator [lindex $argv [incr i]] }
    -bench { set bench [lindex $argv [incr i]] }
    -checked { set checked_bits [lindex $argv [incr i]] }
    -timeout { set timeout_s [lindex $argv [incr i]] }
    default {
      if {[string match -* $word]} {
        puts stderr "scan_shift: unknown option $word"
        exit 2
      }
      lappend positional $word
    }
  }
}
lassign $positional netlist chain_list
if {[llength $positional] != 2 || $models eq "" || $simulator eq ""} {
  puts stderr "usage: scan_shift.tcl NETLIST.v CHAINS.txt -out DIR -models FILES.f -simulator COMMAND"
  exit 2
}

# Exit status 2 tells a run that could not be judged from one that found a fault (1).
proc give_up {message} {
  puts "scan_shift: $message"
  puts "SCAN SHIFT FAIL (could not run)"
  exit 2
}

foreach path [list $netlist $chain_list $models $bench] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

set top [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dunnock_pwl"}]
set chain_count 17
set aclk_chain 16

# Netlist
# Names lose the escape and the trailing blank, so that a.b\[0\] from the layout's chain list
# and \a.b[0] from the netlist compare as equal.
proc plain_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return [string map {"\\" ""} $name]
}

set start [clock milliseconds]
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text "" text
regsub -all -line {//.*$} $text "" text

set module_start [regexp -indices -inline "\\mmodule\\s+$top\\s*\\(" $text]
if {$module_start eq ""} {
  give_up "no module $top in $netlist"
}
set body_start [lindex $module_start 0 0]
set body_end [string first endmodule $text $body_start]
if {$body_end < 0} {
  give_up "module $top in $netlist has no endmodule"
}
set text [string range $text $body_start $body_end]

set port_width [dict create]
set instance_count 0
set assign_count 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$} $statement -> direction msb lsb name]} {
    set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    dict set port_width $name [list $direction $width]
    continue
  }
  if {[regexp {^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s=]+)\s*$} $statement -> target source]} {
    set instance "assign [incr assign_count]"
    set cell_of($instance) assign
    set pin_net($instance,A) [plain_name $source]
    set pin_net($instance,Y) [plain_name $target]
    lappend loads([plain_name $source]) [list $instance A]
    set driver([plain_name $target]) [list $instance Y]
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
    continue
  }
  if {$cell in {module wire reg assign}} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  set instance [plain_name $instance]
  set cell_of($instance) $cell
  incr instance_count
  foreach {whole pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^(){}\s,]+)?\s*\)} $pins] {
    if {$net eq ""} {
      continue
    }
    set net [plain_name $net]
    set pin_net($instance,$pin) $net
    if {$pin in {Y QN Q GCLK L H CON SN}} {
      set driver($net) [list $instance $pin]
    } else {
      lappend loads($net) [list $instance $pin]
    }
  }
}
unset text
if {$instance_count == 0} {
  give_up "no cell instance in module $top of $netlist"
}
foreach {port direction} [list scan_in input scan_out output scan_en input clk input aclk input] {
  if {![dict exists $port_width $port] || [lindex [dict get $port_width $port] 0] ne $direction} {
    give_up "$top in $netlist has no $direction $port"
  }
}
puts [format "netlist %s: %d cells read in %.1f s" $netlist $instance_count \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

proc cell_kind {cell} {
  switch -regexp -- $cell {
    {^SDF} { return scan_flop }
    {^DFF} { return flop }
    {^(BUF|HB|assign$)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^ICG} { return clock_gate }
    default { return other }
  }
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Source of a net through buffers, inverters and clock gates: {port inversions} or {"" reason}
proc trace_source {net through_gates} {
  global driver cell_of pin_net source_memo
  set key $net,$through_gates
  if {[info exists source_memo($key)]} {
    return $source_memo($key)
  }
  set inversions 0
  set steps 0
  while {[info exists driver($net)]} {
    lassign $driver($net) instance pin
    set kind [cell_kind $cell_of($instance)]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      set input A
    } elseif {$kind eq "clock_gate" && $through_gates && $pin eq "GCLK"} {
      set input CLK
    } else {
      set result [list "" "driven by $cell_of($instance) $instance"]
      set source_memo($key) $result
      return $result
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    if {![info exists pin_net($instance,$input)]} {
      set result [list "" "$instance has no $input connection"]
      set source_memo($key) $result
      return $result
    }
    set net $pin_net($instance,$input)
    if {[incr steps] > 200} {
      set result [list "" "loop through $instance"]
      set source_memo($key) $result
      return $result
    }
  }
  set result [list $net $inversions]
  set source_memo($key) $result
  return $result
}

# Next chain element from a net: every SI pin and scan_out bit reached through buffers and
# inverters, each with the inverters on its way
proc chain_targets {net} {
  global loads cell_of pin_net
  set targets {}
  set queue [list [list $net 0]]
  set seen($net) 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[regexp {^scan_out\[(\d+)\]$} $net -> bit]} {
      lappend targets [list port $bit $inversions]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load instance pin
      set kind [cell_kind $cell_of($instance)]
      if {$kind eq "scan_flop" && $pin eq "SI"} {
        lappend targets [list flop $instance $inversions]
      } elseif {($kind eq "buffer" || $kind eq "inverter") && $pin eq "A" && [info exists pin_net($instance,Y)]} {
        set next $pin_net($instance,Y)
        if {![info exists seen($next)]} {
          set seen($next) 1
          lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $targets
}

# Chain trace
foreach port {scan_in scan_out} {
  set width [lindex [dict get $port_width $port] 1]
  if {$width != $chain_count} {
    fail "$port has $width bits, not $chain_count"
  }
}

set scan_flops {}
set plain_flops {}
foreach instance [array names cell_of] {
  switch -- [cell_kind $cell_of($instance)] {
    scan_flop { lappend scan_flops $instance }
    flop { lappend plain_flops $instance }
  }
}

set start [clock milliseconds]
for {set k 0} {$k < $chain_count} {incr k} {
  set traced($k) {}
  set inverters($k) 0
  set complete($k) 0
  set domain($k) {}
  set net "scan_in\[$k\]"
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] == 0} {
      fail "chain $k: net $net after [llength $traced($k)] flops reaches no scan input and no scan_out"
      break
    }
    if {[llength $targets] > 1} {
      fail "chain $k: net $net after [llength $traced($k)] flops forks to [llength $targets] places\
        ([join [lmap target [lrange $targets 0 3] {lrange $target 0 1}] {, }])"
      break
    }
    lassign [lindex $targets 0] kind name inversions
    incr inverters($k) $inversions
    if {$kind eq "port"} {
      if {$name != $k} {
        fail "chain $k: scan_in\[$k\] ends at scan_out\[$name\] after [llength $traced($k)] flops"
      } else {
        set complete($k) 1
      }
      break
    }
    if {[info exists chain_of($name)]} {
      fail "chain $k: $name is reached a second time (loop, or shared with chain $chain_of($name))"
      break
    }
    set chain_of($name) $k
    lappend traced($k) $name
    if {![info exists pin_net($name,QN)]} {
      fail "chain $k: $name has no QN connection"
      break
    }
    set net $pin_net($name,QN)
  }

  # Clock and scan enable of every flop
  foreach flop $traced($k) {
    if {![info exists pin_net($flop,CLK)] || ![info exists pin_net($flop,SE)]} {
      fail "chain $k: $flop has no CLK or no SE connection"
      continue
    }
    lassign [trace_source $pin_net($flop,CLK) 1] port inversions
    if {$port ni {clk aclk} || $inversions % 2 != 0} {
      set reason [expr {$port eq "" ? $inversions : "inverted $inversions times"}]
      fail "chain $k: $flop is clocked from '$port' ($reason)"
      continue
    }
    dict incr domain($k) $port
    lassign [trace_source $pin_net($flop,SE) 0] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
      fail "chain $k: SE of $flop does not come from scan_en ($port $inversions)"
    }
  }
  set expected_domain [expr {$k == $aclk_chain ? "aclk" : "clk"}]
  if {[dict size $domain($k)] > 1} {
    fail "chain $k mixes clocks: [join [lmap {port count} $domain($k) {string cat "$count on $port"}] {, }]"
  } elseif {[dict size $domain($k)] == 1 && ![dict exists $domain($k) $expected_domain]} {
    fail "chain $k is on [dict keys $domain($k)], not on $expected_domain"
  }
}
puts [format "chains traced in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Coverage of the flops
set unchained {}
foreach flop $scan_flops {
  if {![info exists chain_of($flop)]} {
    lappend unchained $flop
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are in no chain (e.g. [join [lrange [lsort $unchained] 0 2] {, }])"
}
set synchronizers [lsearch -all -inline -regexp $plain_flops {_sync\.stage[12]\M}]
set unscanned [lsearch -all -inline -not -regexp $plain_flops {_sync\.stage[12]\M}]
if {[llength $unscanned] > 0} {
  fail "[llength $unscanned] flops other than synchronizer stages have no scan (e.g. [join [lrange [lsort $unscanned] 0 2] {, }])"
}

# Clock gates in shift
set clock_gates 0
foreach instance [array names cell_of] {
  if {[cell_kind $cell_of($instance)] ne "clock_gate"} {
    continue
  }
  incr clock_gates
  if {![info exists pin_net($instance,SE)]} {
    fail "clock gate $instance has no SE connection"
    continue
  }
  lassign [trace_source $pin_net($instance,SE) 0] port inversions
  if {$port ne "scan_en" || $inversions % 2 != 0} {
    fail "clock gate $instance: SE does not come from scan_en ($port $inversions)"
  }
}

puts "flops: [llength $scan_flops] scan, [llength $plain_flops] plain ([llength $synchronizers] synchronizer stages);\
  clock gates: $clock_gates"

# Layout's chain list
# Each line is: chain INDEX LENGTH FLOP...
set channel [open $chain_list]
set listed_count 0
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words keyword index length
  if {$keyword ne "chain" || ![string is integer -strict $index] || ![string is integer -strict $length]} {
    close $channel
    give_up "$chain_list line $line_number is not 'chain INDEX LENGTH FLOP...'"
  }
  set names [lmap name [lrange $words 3 end] {plain_name $name}]
  if {[llength $names] != $length} {
    fail "$chain_list: chain $index gives length $length but names [llength $names] flops"
  }
  set listed($index) $names
  incr listed_count
}
close $channel
if {$listed_count != $chain_count} {
  fail "$chain_list lists $listed_count chains, not $chain_count"
}

# Cross-check and the bench's expectations
set plusargs [list +chains=$chain_count]
set longest 0
puts [format "%-6s %8s %8s %10s %6s  %s" chain listed traced inverters parity clock]
for {set k 0} {$k < $chain_count} {incr k} {
  set listed_length [expr {[info exists listed($k)] ? [llength $listed($k)] : -1}]
  set traced_length [llength $traced($k)]
  if {$listed_length < 0} {
    fail "chain $k is not in $chain_list"
  } elseif {$complete($k) && $listed_length != $traced_length} {
    fail "chain $k: the netlist holds $traced_length flops, $chain_list lists $listed_length"
  } elseif {$complete($k) && $listed($k) ne $traced($k)} {
    set position 0
    foreach listed_name $listed($k) traced_name $traced($k) {
      if {$listed_name ne $traced_name} {
        break
      }
      incr position
    }
    fail "chain $k: order differs from $chain_list at position $position ([lindex $traced($k) $position])"
  }

  # Every SDFH stage inverts (QN only), and so does every inverter on the chain's wires.
  if {$complete($k)} {
    set length $traced_length
    set inversions [expr {$traced_length + $inverters($k)}]
  } else {
    set length [expr {max($listed_length, 1)}]
    set inversions $length
  }
  set parity [expr {$inversions % 2}]
  lappend plusargs +length$k=$length +invert$k=$parity
  set longest [expr {max($longest, $length)}]
  puts [format "%-6d %8d %8s %10s %6s  %s" $k $listed_length \
    [expr {$complete($k) ? $traced_length : "broken"}] $inverters($k) \
    [expr {$parity ? "odd" : "even"}] [join [dict keys $domain($k)] /]]
}
lappend plusargs +cycles=[expr {$longest + $checked_bits}]

# Simulation
file mkdir $out_dir
set log [file join $out_dir simulation.log]
set start [clock milliseconds]
set status [catch {
  exec timeout $timeout_s {*}$simulator --top scan_shift_tb -f $models $netlist $bench {*}$plusargs \
    > $log 2>@1
} message]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set channel [open $log]
set lines [split [read $channel] \n]
close $channel
set results [lsearch -all -inline -regexp $lines {^chain \d+ }]
set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)$}]
foreach line $results {
  puts $line
}
puts [format "simulation: %.1f s, log %s" $seconds $log]
if {[llength $verdicts] != 1 || [llength $results] != $chain_count} {
  puts [join [lrange $lines end-15 end] \n]
  give_up "the simulation ended without a verdict for every chain (exit: $message)"
}
set passed [llength [lsearch -all -regexp $results {: PASS, }]]
if {[lindex $verdicts 0] eq "BENCH FAIL"} {
  fail "the flush fails on [expr {$chain_count - $passed}] chains"
} elseif {$passed != $chain_count} {
  give_up "the bench passed with only $passed chains passing"
} elseif {$status != 0} {
  give_up "the simulator ended with an error after its verdict: $message"
}

if {[llength $failures] > 0} {
  puts "SCAN SHIFT FAIL ([llength $failures] problems) on $netlist"
  exit 1
}
puts "SCAN SHIFT PASS: $chain_count chains, [llength [array names chain_of]] flops, $netlist"
