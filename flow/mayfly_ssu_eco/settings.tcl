# Settings of the ECO'd top

# Read the top's own, since the ECO changes no setting
source $::env(FLOW_DIR)/mayfly_ssu/settings.tcl
