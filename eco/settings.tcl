# Settings of the functional ECO on the routed block, beside the flow's

# Prefix of every cell and net that the ECO adds, so that they can be found
set eco_prefix eco_

# First positions of the new cells: rounds of moving each to the mean of the
# cells that it connects to, over nets of at most this many pins
set eco_spread_rounds 30
set eco_spread_net_pins 24

# A new flip-flop joins an ungated clock leaf with fewer sinks than the
# Liberty fanout limit, within this reach in um, and the scan chain after the
# nearest scan flip-flop that is neither a synchronizer's first stage nor the
# end of a chain, in a chain that stays within the scan target's spread of
# the other chains of its clock
set eco_clock_reach 150
set eco_fanout_limit 8
set eco_chain_spread 2

# Setup margin of the ECO's repair. The start cells are held, so only the
# ECO's own cells and new buffers can win it back, and sign-off's extraction
# read up to 0.05 ns apart from the router's on the released block.
set eco_setup_margin 0.15
