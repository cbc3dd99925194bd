# ===========================================================================
# checks_bad.tcl: placement checks run with unmatched constraints
# ===========================================================================

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $gpl_odb

utl::redirectStringBegin
read_sdc tests/cases/unmatched.sdc
set sdc_messages [utl::redirectStringEnd]

source flow/checks.tcl
