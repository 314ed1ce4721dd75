# margins and limits
# Repair aims setup_margin above zero on the extracted route. Run 019's first round repaired to 5 ps and ended at
# -4.3 ps once every net was routed again, so the margin covers that 9 ps spread.
set setup_margin 15
set hold_margin 10
# A round takes about 45 minutes with its detailed route (run 013b). ECO_ROUNDS sets the number; make's default
# is two, since run 013b's one round left 58 misses that a second round can take.
set round_limit [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set setup_endpoint_limit 30
set hold_buffer_percent 5
set hold_endpoint_limit 150
# Run 019's first round stopped at the tenth pass with 352, 230 and 156 markers in its last three passes, all at
# the mouth of channel 1, so the cap is that of the detailed-route stage.
set route_end_iteration 20
