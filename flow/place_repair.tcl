# Setup repair after the placement's design repair, so that placed timing is read after sizing and
# buffering; hold waits for the clock tree
repair_timing_helper -setup
