# make congestion-map         picture and tables of the top's global-route overflow, by layer, by place and
#                             the worst edges, after the first route and at the end of the stage
# make congestion-map-fails   the same on a report with one edge's overflow raised, which it must reject
#
# The DEF is the global route's where the flow wrote one, else the final one. Only the tiles' places are
# read from it, and those are fixed at the floorplan.

CONGESTION = $(CHECKS_OUT)/congestion
CONGESTION_REPORTS = $(abspath $(TOP_RESULTS)/../../../../reports/asap7/ild_top/base)
CONGESTION_LOG = $(abspath $(TOP_RESULTS)/../../../../logs/asap7/ild_top/base)/5_1_grt.log
CONGESTION_DEF = $(firstword $(wildcard $(TOP_RESULTS)/5_1_grt.odb.def) $(TOP_RESULTS)/6_final.odb.def)
CONGESTION_FINAL = $(wildcard $(CONGESTION_REPORTS)/congestion_post_repair_timing.rpt)

# $(1) the first route's report, $(2) picture
congestion_map = python3 scripts/congestion_map.py --report $(1) $(addprefix --final ,$(CONGESTION_FINAL)) \
  --log $(CONGESTION_LOG) --def $(CONGESTION_DEF) --tile-lef $(TILE_RESULTS)/ild_tile.lef --png $(2) \
  --overflow-line '$(ROUTER_OVERFLOW_LINE)'

congestion-map:
	@test -n '$(ROUTER_OVERFLOW_LINE)' || { echo "$@: the router's overflow message is not defined in tools/"; exit 1; }
	mkdir -p $(CONGESTION)
	@$(call congestion_map,$(CONGESTION_REPORTS)/congestion.rpt,$(CONGESTION)/ild_top.png) \
	  | tee $(CONGESTION)/ild_top.txt; exit $${PIPESTATUS[0]}

# The first record's overflow and usage raised by 5 tracks, so the report no longer sums to the log's count
congestion-map-fails:
	mkdir -p $(CONGESTION)/fails
	@$(call check_need,$(CONGESTION_REPORTS)/congestion.rpt)
	awk '!done && /congestion:/ { match($$0, /usage:[0-9]+ congestion:[0-9]+/); \
	  split(substr($$0, RSTART, RLENGTH), numbers, /[: ]/); \
	  sub(/usage:[0-9]+ congestion:[0-9]+/, "usage:" numbers[2] + 5 " congestion:" numbers[4] + 5); done = 1 } {print}' \
	  $(CONGESTION_REPORTS)/congestion.rpt > $(CONGESTION)/fails/congestion.rpt
	! cmp -s $(CONGESTION_REPORTS)/congestion.rpt $(CONGESTION)/fails/congestion.rpt
	@$(call expect_failure,$(call congestion_map,$(CONGESTION)/fails/congestion.rpt,$(CONGESTION)/fails/ild_top.png),\
	  $(CONGESTION)/fails/run.log,^congestion map: FAIL after the first route)

.PHONY: congestion-map congestion-map-fails
