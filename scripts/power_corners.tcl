# Workload power of the routed block at one corner
#
# usage: openroad -exit scripts/power_corners.tcl, with POWER_CORNER (TT, SS or FF) set
# The switching activity is the one that sign-off measured on the workload run at TT, so the
# figure at SS and FF is that same workload, with each corner's cell power and leakage.
# Exit 0 with the figures, 2 when the report can't run.

if {[catch {
  source flow/settings.tcl

  set corner [setting POWER_CORNER TT]
  set spef [setting POWER_SPEF build/handoff/work/routed.spef]
  set activity [setting POWER_ACTIVITY build/signoff/$design/activity/activity.tcl]
  foreach file [list $pnr_dir/final.def $spef $func_sdc $activity] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  # Routed block at one corner
  read_physical
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
  read_def $pnr_dir/final.def
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_wire_values
  read_spef $spef

  # Activity of every pin, in toggles per second
  # Sign-off names a pin by its flat instance name and the pin after the last dot.
  namespace eval ::so {}
  source $activity
  set_cmd_units -time ns
  set annotated 0
  set missing 0
  foreach {name value} [array get ::so::activity] {
    lassign $value density duty
    set density [expr {$density * 1e-9}]
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
      incr annotated
      continue
    }
    set dot [string last . $name]
    set pin [get_pins -quiet "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
    if {$pin eq ""} {
      incr missing
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
  puts [format "power %s: %d pins annotated, %d names not found" $corner $annotated $missing]
  if {$missing > 0} {
    error "$missing activity names match no pin or port"
  }
} message]} {
  puts "power_corners: could not run: $message"
  exit 2
}

report_power
