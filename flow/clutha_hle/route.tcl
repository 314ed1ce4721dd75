# setup margin on global-route parasitics
# Runs 005 and 006 left setup to the tree stage and the ECO, since repair here did not finish its first interval
# in 30 minutes; that was the router's timing-critical share (run 009). Run 011 lost 212 ps of setup from the tree
# stage to global route, mostly on channel nets. Legalizing the repair's cells then cost a rebuild of release 1.0
# 18.6 ps, so repair aims 30 ps above zero.
set grt_setup_margin 30
# hold cells stay off pins with less setup slack than this, as in the tree stage
set grt_hold_setup_margin 20

# detailed route passes
# Run 003 converged to a few hundred markers by the fifth pass and then wandered; passes are capped so that a
# stage that does not converge ends with its markers listed rather than running on (run 003: eight passes in
# 51 minutes at 8 threads). Run 019 stopped at the tenth pass with its markers still falling (230, 193, 107, all
# in one box at the mouth of channel 1), and its later passes took about 3 minutes each, so the cap is 20.
set route_end_iteration 20
