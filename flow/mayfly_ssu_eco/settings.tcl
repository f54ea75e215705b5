# Settings of the ECO'd top

# Read the top's own, which the ECO keeps
source $::env(FLOW_DIR)/mayfly_ssu/settings.tcl

# Routing of the changed nets. Wires of other nets within this many um of
# a changed net's pins are held as obstructions; a route that leaves that
# reach stops the stage.
set eco_route_reach 10.0
# Nets with wires on M1 to M3 within this many um of a new cell are routed
# anew with the changed ones, so that no held wire shuts off a new pin.
set eco_pin_room 0.2
