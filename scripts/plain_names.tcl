# ===========================================================================
# plain_names.tcl: plain instance and net names for activity files
# ===========================================================================
# Sourced after the DEF is read. The activity reader cannot match names that
# hold brackets or dots, so every character other than a letter, digit or
# underscore becomes an underscore. Port nets keep their names. The netlist
# for simulation and the power session both rename the same DEF here, so
# their names agree.

proc plain_names {objects} {
  set taken [dict create]
  foreach object $objects {
    dict set taken [$object getName] 1
  }
  set renamed 0
  foreach object $objects {
    set name [$object getName]
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    if {$plain eq $name} {
      continue
    }
    if {[dict exists $taken $plain]} {
      error "$name and another object both become $plain"
    }
    dict set taken $plain 1
    $object rename $plain
    incr renamed
  }
  return $renamed
}

set block [ord::get_db_block]
set inner_nets {}
foreach net [$block getNets] {
  if {![llength [$net getBTerms]]} {
    lappend inner_nets $net
  }
}
puts "renamed [plain_names [$block getInsts]] instances and [plain_names $inner_nets] nets"
