# ===========================================================================
# slvt_share.tcl: share of SLVT cells in a placed design
# ===========================================================================
# Runs from the repository root with SLVT_DB set to a DEF, in openroad or
# the router, or to an .odb in the router. Fill and decap cells (class CORE
# SPACER), taps (CORE WELLTAP), end caps and macros are not counted. A share
# above the limit exits with 1, a cell of unknown flavour with 2.

set limit_share 0.32

proc unmeasured {text} {
  puts "FAIL  not measured: $text"
  exit 2
}

# A script error is a figure that could not be measured, never a pass
if {[catch {
  # ---------------------------------------------------------------------------
  # Design
  # ---------------------------------------------------------------------------
  if {![info exists ::env(SLVT_DB)] || ![file exists $::env(SLVT_DB)]} {
    unmeasured "SLVT_DB is not set or names no file"
  }
  set database $::env(SLVT_DB)
  set platform $::env(FLOW_HOME)/platforms/asap7

  switch -- [file extension $database] {
    .def {
      read_lef $platform/lef/asap7_tech_1x_201209.lef
      foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
      }
      read_lef $platform/lef/fakeram7_256x34.lef
      read_lef $platform/lef/fakeram7_64x256.lef
      read_def $database
    }
    .odb {
      read_db $database
    }
    default {
      unmeasured "$database is no DEF or database (.odb)"
    }
  }

  # ---------------------------------------------------------------------------
  # Count by flavour
  # ---------------------------------------------------------------------------
  set counts   [dict create SL 0 L 0 R 0 SRAM 0]
  set excluded [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST BLOCK} || [$master isBlock]} {
      dict incr excluded $type
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
      unmeasured "cell [$inst getName] of [$master getName] has no known threshold flavour"
    }
    dict incr counts $flavour
  }

  dict for {type count} $excluded {
    puts [format "%7d cells of class %s left out" $count $type]
  }
  dict for {flavour count} $counts {
    puts [format "%7d %s cells" $count $flavour]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    unmeasured "no standard cell in $database"
  }
  set share [expr {double([dict get $counts SL]) / $total}]
  set text [format "SLVT share: %.1f%% (%d of %d cells, limit %.0f%%), %s" \
    [expr {100 * $share}] [dict get $counts SL] $total [expr {100 * $limit_share}] $database]
  if {$share <= $limit_share} {
    puts "PASS  $text"
    exit 0
  }
  puts "FAIL  $text"
  exit 1
} message]} {
  unmeasured "stopped: $message"
}
