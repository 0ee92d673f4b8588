# Top routing layers

# Keep clock wires on M4 to M7
# The tree was built and padded on M5 parasitics, and the long register
# roots in the south came out 150 to 250 ps late when the router was free
# to take them on M2 and M3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Keep a free track beside the register leads on M4 to M7
# In top-route-7 the leads that share the central channel came out of the
# router on neighbouring M5 tracks, with some 11 fF of coupling to each
# neighbour per 100 um leg, which neither the placement nor the global
# route estimate counts. Their roots then moved by -44 to +31 ps between
# global route and sign-off, against the pads set at the tree stage. The
# trunks do not take this rule, because with it global routing dropped the
# rule one trunk leaf at a time to relieve congestion, after 30 iterations
# each, and was stopped after the fifth.
create_ndr -name clock_lead -spacing {M4:M7 *2} -width *1
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match registers_* [[$iterm getInst] getName]] } {
      assign_ndr -ndr clock_lead -net [$net getName]
    }
  }
}

# Put the trunk rows ahead in layer assignment
# The global router assigns layers to nets with a rule first and to the rest
# shortest first, so the long trunk rows came last, found no room on M4 and
# M6 under the southern partitions and were dropped to M2 and M3 (five row
# nets with 30 to 144 um there in top-route-9). A rule at the default width
# and spacing puts them first and takes no extra track. The lead repeaters
# stay off it, because with the rule on them too the clk_f leads left M6 and
# M7 and every clk_f pin came 12 ps later (run record top-cts-6).
create_ndr -name clock_trunk -spacing {M4:M7 *1} -width *1
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"
       && [regexp {^trunk_.*_(row|node|leaf)_} [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
