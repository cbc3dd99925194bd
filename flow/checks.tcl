# ===========================================================================
# checks.tcl: constraint, macro and supply checks after global placement
# ===========================================================================
# Sourced at the end of the global placement stage, with sdc_messages
# holding what read_sdc printed. Every finding is listed before the stage
# fails.

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set findings {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# A name that matches nothing is reported as a warning while the file is read
foreach line [split $sdc_messages "\n"] {
  if {[string match -nocase "*warning*" $line]} {
    lappend findings "constraint: $line"
  }
}

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string match -nocase "*warning*" $unconstrained]} {
  lappend findings "unconstrained endpoints: [string trim [string range $unconstrained 0 600]]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Placed and fixed, inside the core, unrotated, on the M4 pitch, and apart
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend findings "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend findings "macro $name is turned to [$inst getOrient]"
  }
  if {[$box yMin] % round(0.048 * $dbu)} {
    lappend findings "macro $name is off the M4 pitch"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend findings "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 5} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supply > 5} {
  lappend findings "[expr {$open_supply - 5}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    lappend findings "power grid of $net: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $findings]} {
  foreach finding $findings {
    puts "CHECK FAIL $finding"
  }
  error "[llength $findings] placement checks failed"
}
puts "CHECK PASS constraints, macros and supplies"
