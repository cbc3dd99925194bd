# ===========================================================================
# image.tcl: layout picture of a stage from its DEF
# ===========================================================================

source flow/cts_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Net classes for drawing
# The trunk nets carry USE SIGNAL in the DEF, so they are drawn as the clock
# class here and the leaf trees as signal. Port nets are drawn as the reset
# class with their wires removed, which leaves only their pin markers. These
# changes stay in memory, and nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    $net setSigType CLOCK
  } elseif {[llength [$net getBTerms]] > 0} {
    $net setSigType RESET
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}

# Cells, macros and pin markers
# Standard cells are left out once a row is under about a pixel high, so
# this pass needs a resolution of 0.2 um or finer.
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset true} \
  -display_option {Misc/Regions false} \
  -display_option [list "Misc/Scale bar" false] \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(IMAGE_PNG)

# Clock trunk alone
if {[info exists ::env(IMAGE_TRUNK_PNG)]} {
  save_image -width $::env(IMAGE_TRUNK_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Reset false} \
    -display_option {Misc/Regions false} \
    -display_option [list "Misc/Scale bar" false] \
    -display_option {Instances/* false} \
    -display_option {Blockages/* false} \
    $::env(IMAGE_TRUNK_PNG)
}

# Die outline alone
# Drawn at the resolution of the cells, it gives the frame in which the
# spare groups are marked over the cells.
if {[info exists ::env(IMAGE_FRAME_PNG)]} {
  save_image -resolution $resolution \
    -display_option {Nets/* false} \
    -display_option {Instances/* false} \
    -display_option {Misc/Regions false} \
    -display_option [list "Misc/Scale bar" false] \
    -display_option {Blockages/* false} \
    $::env(IMAGE_FRAME_PNG)
}
