# vrf_lane timing view for the top, one corner a session, from the routed lane

source flow/common/asap7.tcl

set build $::env(BUILD)/vrf_lane
set corner $::env(CORNER)
file mkdir [file dirname $::env(VIEW)]

read_db $build/final.odb
read_asap7_liberty $corner

# The functional constraints without port drivers, so that the clock port's
# driver is not counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $build/views/func.sdc
read_spef $::env(SPEF)

write_timing_model -library_name vrf_lane_$corner -cell_name vrf_lane $::env(VIEW)
