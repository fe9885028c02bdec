# extracted parasitics of the source database
# The final report's extraction of a routed database equals, net for net,
# the one that sign-off makes for itself (route-13). The session of the
# stage that wrote the database is no substitute, since it kept the
# extraction of the database before it on every net that it rerouted.
#
# The resizer times every net that it has tried on placement estimates,
# whether it kept the change or not. On route-11's ECO stage, a hold repair
# that inserted nothing on the training table's write data took that path
# from +0.4 to +5.8 ps in its own reading, where sign-off read -0.09 ps.
# The extraction is therefore read again after each repair, and what the
# repair left is judged from that.
proc read_extraction {} {
  set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "$::env(ECO_SOURCE)/6_final.spef"}]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extraction

# port budgets from this layout's mean clock arrival
# The database's constraints keep the reference registers that the clock
# tree stage chose, which put port paths up to 13.9 ps off sign-off on
# route-11's ECO database. With the slow and fast corners loaded together
# one register serves both, so port paths still read up to 0.9 ps above
# sign-off at SS and 0.4 ps at FF. A session with one corner reads them
# as sign-off does.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# a load set after the parasitics is timed wrongly until they are read again
read_extraction
