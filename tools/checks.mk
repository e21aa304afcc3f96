# Command lines of the project's own layout checks (mk/checks.mk)
#
# The simulator runs the scan shift, the four-state start and the power runs of the netlists, and
# laypnr times the flat design and reports its power, in a fraction of the time that sta takes.

CHECK_THREADS ?= 3
CHECK_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_TIMER = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# The router's count of edges and tracks over the adjusted capacity, as its global-route log prints it
ROUTER_OVERFLOW_LINE = \[INFO GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks
