# ----------------------------------------------------------------------------
# views.tcl    Timing view of the routed block at one corner
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS FAIL: no setting $name"
    exit 1
  }
  return $::env($name)
}

set corner [setting VIEW_CORNER]

# ============================================================================
# Libraries and design
# ============================================================================
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output delays and hides hold misses at the top.
foreach library [setting VIEW_LIBS] {
  read_liberty $library
}
read_db [setting VIEW_DB]

# The top drives the ports with its own cells, so the view counts no
# driving cell into its arcs.
set ::clock_tree_built 1
set ::timing_views     1
read_sdc [setting VIEW_SDC]
read_spef [setting VIEW_SPEF]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name edec_$corner [setting VIEW_DIR]/edec_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [setting VIEW_DIR]/edec.lef
}
puts "VIEWS PASS: edec_$corner.lib written"
