# ===========================================================================
# fix_paths.tcl: timing through every spare cell that a fix in metal uses
# ===========================================================================
# Runs from the repository root in the router, one corner a session, on the
# final database of a fix with its extracted parasitics:
#   FIX_DB      final .odb of the fix
#   FIX_SPEF    its extracted parasitics
#   FIX_PLAN    the plan report of scripts/metal_fix_plan.py, whose section
#               "Spares used" names each used spare and its role
#   FIX_CORNER  ss (setup) or ff (hold)
#   FIX_MIN_SLACK  least slack in ps that every path must keep (default 0)
# For each input pin of each used spare, the worst path through that pin is
# reported with its slack and endpoint: the clear paths run through the
# decode and the lanes' clear gates, the lane reset paths through the reset
# input of each lane's reset-or-clear gate and through the branch copies.
# A slack under FIX_MIN_SLACK exits with 1; a pin with no timed path, a
# missing file or an empty list exits with 2.

proc unmeasured {text} {
  puts "FIX PATHS FAIL  not measured: $text"
  exit 2
}

foreach var {FIX_DB FIX_SPEF FIX_PLAN FIX_CORNER} {
  if {![info exists ::env($var)]} {
    unmeasured "$var is not set"
  }
}
set database $::env(FIX_DB)
set spef     $::env(FIX_SPEF)
set plan     $::env(FIX_PLAN)
set corner   [string tolower $::env(FIX_CORNER)]
set min_slack 0.0
if {[info exists ::env(FIX_MIN_SLACK)] && $::env(FIX_MIN_SLACK) ne ""} {
  set min_slack $::env(FIX_MIN_SLACK)
}
if {![string is double -strict $min_slack]} {
  unmeasured "FIX_MIN_SLACK is '$min_slack'"
}
if {$corner ni {ss ff}} {
  unmeasured "corner '$corner' is neither ss nor ff"
}
foreach path [list $database $spef $plan] {
  if {![file exists $path]} {
    unmeasured "no file $path"
  }
}

# ---------------------------------------------------------------------------
# Used spares and their roles, from the plan report
# ---------------------------------------------------------------------------
set roles [dict create]
set in_spares 0
set fh [open $plan]
while {[gets $fh line] >= 0} {
  if {$line eq "Spares used"} {
    set in_spares 1
    continue
  }
  if {!$in_spares} {
    continue
  }
  if {![string match "  *" $line]} {
    break
  }
  if {![regexp {^\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$} $line -> name cell x y role]} {
    close $fh
    unmeasured "unparsed line in $plan: '$line'"
  }
  dict set roles $name $role
}
close $fh
if {[dict size $roles] == 0} {
  unmeasured "no used spare in $plan"
}

# ---------------------------------------------------------------------------
# Design, libraries of the corner, parasitics and constraints
# ---------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set tag      [string toupper $corner]
set libs     {}
foreach vt {L R SL} {
  lappend libs \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeram7_256x34.lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach lib $libs {
  if {![file exists $lib]} {
    unmeasured "no library $lib"
  }
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# ---------------------------------------------------------------------------
# Worst path through each input pin
# ---------------------------------------------------------------------------
if {$corner eq "ss"} {
  set kind max
  set check setup
} else {
  set kind min
  set check hold
}
puts "fix paths: $database, corner $corner, $check, wires extracted ($spef)"
puts ""
puts [format "%-24s %-4s %-28s %9s  %-44s %s" spare pin net "slack ps" endpoint role]
set worst ""
set misses 0
set pins 0
foreach name [lsort [dict keys $roles]] {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1} {
    unmeasured "spare $name is not in $database"
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    incr pins
    set pin_name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      unmeasured "$pin_name has no net"
    }
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      unmeasured "no timed path through $pin_name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      unmeasured "slack through $pin_name is '$slack'"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%-24s %-4s %-28s %9.1f  %-44s %s" $name [lindex [split $pin_name /] end] \
      [get_full_name $net] $slack $endpoint [dict get $roles $name]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin_name
    }
    if {$slack < $min_slack} {
      incr misses
    }
  }
}
puts ""
if {$pins == 0} {
  unmeasured "the used spares have no input pin"
}
set text [format "%d input pins of %d used spares, worst %s slack %.1f ps through %s (least %.1f)" \
  $pins [dict size $roles] $check $worst $worst_pin $min_slack]
if {$misses > 0} {
  puts "FIX PATHS FAIL  $misses pins under the least slack; $text"
  exit 1
}
puts "FIX PATHS PASS  $text"
