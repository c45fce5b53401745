# ONE CALL OF THE ROUTER IN AN ECO PASS
# flow/route_call.tcl, with global routing allowed to end with overflow. In
# the first run on R9's layout, the second call of the patch pass (124 nets
# released around the one marker that the first call left, in the controller
# region) stopped in global routing with GRT-0116, since the routed nets
# around the marker leave their guides little room. The detailed router,
# bounded by the call's passes, then judges: a call still ends with its
# violation count, and the stage only passes at none.
rename global_route route_call_global_route
proc global_route {args} {
  route_call_global_route {*}$args -allow_congestion
}
source [file join [file dirname [info script]] route_call.tcl]
