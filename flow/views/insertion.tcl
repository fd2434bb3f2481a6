# mean clock insertion at the registers in one mode and corner, as the project's constraints measure
# it for their port budgets
foreach lib $::env(VIEWS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set out [open $::env(VIEWS_INSERTION) w]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  set insertion [mean_clock_arrival $clock]
  if {$insertion <= 0} {
    error "no insertion measured for $clock"
  }
  puts $out [format "%s %.4f" $clock $insertion]
}
close $out
