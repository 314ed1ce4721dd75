# margins and limits
set setup_margin 5
set hold_margin 10
# A round takes about 45 minutes with its detailed route (run 013b). ECO_ROUNDS sets the number; make's default
# is two, since run 013b's one round left 58 misses that a second round can take.
set round_limit [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set setup_endpoint_limit 30
set hold_buffer_percent 5
set hold_endpoint_limit 150
set route_end_iteration 10
