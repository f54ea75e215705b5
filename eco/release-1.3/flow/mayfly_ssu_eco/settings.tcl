# Settings of the ECO'd top

# Read the top's own, which the ECO keeps
source $::env(FLOW_DIR)/mayfly_ssu/settings.tcl

# Routing of the changes. Nets with pins within this many um of a new cell
# give way last to the router.
set eco_neighbour_reach 15.0
