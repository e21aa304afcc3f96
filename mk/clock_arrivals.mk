# make clock-arrivals         clock arrival at the clock pin of every tile copy, early and late, at SS, TT
#                             and FF, in functional mode with the layout's parasitics, and the late arrivals
#                             at the registers of the band and of each copy
# make clock-arrivals-fails   the same on a netlist in which tile 3's clock pin is left open
#
# The pins are timed with the tile's views, as the chip's flow times the block. A second run of each
# corner links the tile as its netlist with its own parasitics, for the registers inside the copies.

CLOCK_ARRIVALS = $(CHECKS_OUT)/clock_arrivals
CLOCK_TOP_NETLIST ?= $(TOP_RESULTS)/$(CHECK_STAGE).v
CLOCK_TILE_NETLIST ?= $(TILE_RESULTS)/$(CHECK_STAGE).v
CLOCK_TILE_VIEWS = $(foreach corner,$(FLAT_CORNERS),$(TILE_RESULTS)/ild_tile_$(word 1,$(subst :, ,$(corner))).lib)
CLOCK_SDC = $(call mode_sdc,func)

# $(1) corner's name, $(2) its library corner, $(3) top's netlist, $(4) table, $(5) pass: view or flat
clock_run = CLOCK_LIBS="$(call corner_libs,$(2)) $(if $(filter view,$(5)),$(TILE_RESULTS)/ild_tile_$(1).lib)" \
  CLOCK_NETLISTS="$(if $(filter flat,$(5)),$(CLOCK_TILE_NETLIST)) $(3)" \
  CLOCK_BLOCK_SPEF=$(if $(filter flat,$(5)),$(CHECK_TILE_SPEF)) CLOCK_TOP=ild_top CLOCK_BLOCK=ild_tile CLOCK_PIN=clk \
  CLOCK_SPEF=$(CHECK_TOP_SPEF) CLOCK_SDC="$(CLOCK_SDC)" CLOCK_CLOCK=clk CLOCK_TABLE=$(4) \
  $(CHECK_TIMER) scripts/clock_arrivals.tcl
clock_step = status=0; $(call clock_run,$(1),$(2),$(CLOCK_TOP_NETLIST),$(CLOCK_ARRIVALS)/$(3).$(2).txt,$(3)) \
    > $(CLOCK_ARRIVALS)/$(3).$(2).log 2>&1 || status=$$?; \
  if [ $$status -ne 0 ]; then grep -h '^clock arrivals' $(CLOCK_ARRIVALS)/$(3).$(2).log \
    || echo "clock arrivals: $(3) $(2): no result (exit $$status); see $(CLOCK_ARRIVALS)/$(3).$(2).log"; failed=1; fi;

# Table of the pins, then the registers
clock_table = cd $(CLOCK_ARRIVALS) && awk ' \
  FNR == 1 { corner = substr(FILENAME, index(FILENAME, ".") + 1, 2); corners[++count] = corner } \
  $$1 == "pin" && FILENAME ~ /^view/ { early[$$2, corner] = $$3; late[$$2, corner] = $$4; if (!($$2 in copies)) names[++n] = $$2; copies[$$2] = 1 } \
  $$1 == "band" && FILENAME ~ /^view/ { band[corner] = sprintf("%.1f to %.1f ps (%d registers)", $$3, $$4, $$2) } \
  $$1 == "inside" && FILENAME ~ /^flat/ { \
    if (!((corner) in low) || $$4 < low[corner]) low[corner] = $$4; \
    if (!((corner) in high) || $$5 > high[corner]) high[corner] = $$5; \
    if ($$5 - $$4 > spread[corner]) spread[corner] = $$5 - $$4 } \
  END { \
    for (i = 1; i <= 3; i++) { \
      if (!(corners[i] in band) || !(corners[i] in low)) { print "clock arrivals: FAIL no registers at " corners[i]; exit 1 } \
      for (k = 1; k <= n; k++) if (!((names[k], corners[i]) in late)) { print "clock arrivals: FAIL no " names[k] " at " corners[i]; exit 1 } } \
    print "clock arrivals at the tile pins, ps after the edge at the clk port (func mode, views of the tile)"; \
    line = sprintf("%-8s", "copy"); \
    for (i = 1; i <= 3; i++) line = line sprintf("  %15s", corners[i] " early / late"); \
    print line; \
    for (k = 1; k <= n; k++) { \
      line = sprintf("%-8s", names[k]); \
      for (i = 1; i <= 3; i++) line = line sprintf("  %6.1f / %6.1f", early[names[k], corners[i]], late[names[k], corners[i]]); \
      print line } \
    for (i = 1; i <= 3; i++) { \
      c = corners[i]; first = ""; \
      for (k = 1; k <= n; k++) { t = late[names[k], c]; if (first == "" || t < first) first = t; if (k == 1 || t > last) last = t } \
      printf "%s  late at the pins %.1f to %.1f ps (spread %.1f ps), band registers %s\n", c, first, last, last - first, band[c]; \
      printf "%s  tile pin to its registers, late, %.1f to %.1f ps, widest spread inside one copy %.1f ps (tile as its netlist)\n", \
        c, low[c], high[c], spread[c] } \
  }' view.SS.txt view.TT.txt view.FF.txt flat.SS.txt flat.TT.txt flat.FF.txt

clock-arrivals:
	@$(check_tools)
	@test -n "$(CLOCK_SDC)" || { echo "$@: signoff/ild_top.toml gives no func mode"; exit 1; }
	@$(call check_need,$(CLOCK_TOP_NETLIST) $(CLOCK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF) $(CLOCK_TILE_VIEWS))
	mkdir -p $(CLOCK_ARRIVALS) && rm -f $(CLOCK_ARRIVALS)/*.txt
	@failed=0; \
	$(foreach pass,view flat,$(foreach corner,$(FLAT_CORNERS),$(call clock_step,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(pass)))) \
	[ $$failed -eq 0 ] || { echo "clock arrivals: FAIL"; exit 1; }
	@$(clock_table) | tee $(abspath $(CLOCK_ARRIVALS))/table.txt; exit $$(( $${PIPESTATUS[0]} || $${PIPESTATUS[1]} ))

# Tile 3's clock pin left open in a copy of the top's netlist
clock-arrivals-fails:
	@$(check_tools)
	@$(call check_need,$(CLOCK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(TILE_RESULTS)/ild_tile_slow.lib)
	mkdir -p $(CLOCK_ARRIVALS)/fails
	awk '/^ *ild_tile u_tile3 / {tile = 1} tile && !open && /\.clk\(/ {sub(/\.clk\([^)]*\)/, ".clk()"); open = 1} {print}' \
	  $(CLOCK_TOP_NETLIST) > $(CLOCK_ARRIVALS)/fails/tile3_open.v
	! cmp -s $(CLOCK_TOP_NETLIST) $(CLOCK_ARRIVALS)/fails/tile3_open.v
	@$(call expect_failure,$(call clock_run,slow,SS,$(CLOCK_ARRIVALS)/fails/tile3_open.v,$(CLOCK_ARRIVALS)/fails/tile3_open.txt,view),\
	  $(CLOCK_ARRIVALS)/fails/tile3_open.log,^clock arrivals: FAIL u_tile3/clk)

.PHONY: clock-arrivals clock-arrivals-fails
