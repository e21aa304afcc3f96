# make view-compare        the tile's and the top's timing views against flat timing, pin by pin
# make view-compare-fails  a tile view whose setup checks at one pin are 20 ps too kind, which it must reject
#
# Each pin of the eight tile copies, and each port of the top, is timed in the functional mode twice:
# with the level's Liberty view of the corner in its place, and flat, with the netlists and parasitics
# of both levels. A view fails where its setup or hold slack at a pin is kinder than flat timing by more
# than VIEW_COMPARE_LIMIT ps, or where only flat timing finds a path. The top's ports get the driver and
# load of its functional SDC, which are the ones the integration notes give the chip.

VIEW_COMPARE = $(CHECKS_OUT)/view_compare
VIEW_COMPARE_LIMIT ?= 5
VIEW_COMPARE_CORNERS := slow:SS fast:FF
VIEW_COMPARE_SDC = $(call mode_sdc,func)
VIEW_COMPARE_HARNESS = $(VIEW_COMPARE)/ild_top_view.v

compare_cells = $$(echo $(CHECKS_OUT)/liberty/$(1)/*.lib)
compare_flat_parasitics = COMPARE_PARASITICS="ild_tile $(CHECK_TILE_SPEF) ild_top $(CHECK_TOP_SPEF)"

# Environment of each side: $(1) corner, $(2) library corner, $(3) top netlist
tile_view_side = COMPARE_LIBS="$(call compare_cells,$(2)) $(or $(VIEW_COMPARE_TILE_LIB),$(TILE_RESULTS)/ild_tile_$(1).lib)" \
  COMPARE_NETLISTS=$(3) \
  COMPARE_TOP=ild_top COMPARE_BLOCK=ild_tile COMPARE_PARASITICS="ild_top $(CHECK_TOP_SPEF)"
tile_flat_side = COMPARE_LIBS="$(call compare_cells,$(2))" COMPARE_NETLISTS="$(CHECK_NETLISTS)/ild_tile.v $(3)" \
  COMPARE_TOP=ild_top COMPARE_BLOCK=ild_tile $(compare_flat_parasitics)
top_view_side = COMPARE_LIBS="$(call compare_cells,$(2)) $(TOP_RESULTS)/ild_top_$(1).lib" \
  COMPARE_NETLISTS=$(VIEW_COMPARE_HARNESS) COMPARE_TOP=ild_top_view
top_flat_side = COMPARE_LIBS="$(call compare_cells,$(2))" COMPARE_NETLISTS="$(CHECK_NETLISTS)/ild_tile.v $(3)" \
  COMPARE_TOP=ild_top $(compare_flat_parasitics)

# One level at one corner: $(1) level, $(2) corner, $(3) library corner, $(4) top netlist, $(5) file stem.
# It ends with 1 where the view is kinder and with 2 where a side cannot run.
compare_side = $(2) COMPARE_SDC="$(VIEW_COMPARE_SDC)" COMPARE_SIDE=$(1) COMPARE_PINS=$(3).$(1).csv \
  $(CHECK_TIMER) scripts/view_compare.tcl > $(3).$(1).log 2>&1 \
  || { grep -h 'cannot run' $(3).$(1).log || tail -n 3 $(3).$(1).log; echo "view compare: the $(1) side did not run; see $(3).$(1).log"; exit 2; }
compare_level = ( $(call compare_side,view,$(call $(1)_view_side,$(2),$(3),$(4)),$(5)) && \
  $(call compare_side,flat,$(call $(1)_flat_side,$(2),$(3),$(4)),$(5)) && \
  python3 scripts/view_compare.py compare --level $(1) --corner $(3) --view $(5).view.csv --flat $(5).flat.csv \
    --limit $(VIEW_COMPARE_LIMIT) --report $(5).txt )
compare_step = status=0; $(call compare_level,$(1),$(2),$(3),$(CHECK_NETLISTS)/ild_top.v,$(VIEW_COMPARE)/$(1).$(3)) \
  || status=$$?; [ $$status -eq 0 ] || failed=1;

VIEW_COMPARE_INPUTS = $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF) \
  $(foreach corner,$(VIEW_COMPARE_CORNERS),$(TILE_RESULTS)/ild_tile_$(word 1,$(subst :, ,$(corner))).lib \
    $(TOP_RESULTS)/ild_top_$(word 1,$(subst :, ,$(corner))).lib)

view-compare: check-netlists-tile check-netlists-top \
  $(foreach corner,$(VIEW_COMPARE_CORNERS),$(CHECKS_OUT)/liberty/$(word 2,$(subst :, ,$(corner))).done)
	@$(check_tools)
	@test -n "$(VIEW_COMPARE_SDC)" || { echo "$@: signoff/ild_top.toml gives no func mode"; exit 1; }
	@$(call check_need,$(VIEW_COMPARE_INPUTS))
	mkdir -p $(VIEW_COMPARE)
	python3 scripts/view_compare.py harness --netlist $(CHECK_NETLISTS)/ild_top.v --module ild_top --name ild_top_view \
	  --out $(VIEW_COMPARE_HARNESS)
	@failed=0; \
	$(foreach level,tile top,$(foreach corner,$(VIEW_COMPARE_CORNERS),\
	  $(call compare_step,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))) \
	if [ $$failed -eq 0 ]; then echo "view compare: PASS"; else echo "view compare: FAIL"; exit 1; fi

# A copy of the tile's slow view whose setup checks at la_in[29] are 20 ps smaller. Before release 1.1
# an x1 driver on tile 7's la_in[29] was the case here, which the present views time as flat timing does.
VIEW_COMPARE_FAILS = $(VIEW_COMPARE)/fails

view-compare-fails: VIEW_COMPARE_TILE_LIB = $(VIEW_COMPARE_FAILS)/ild_tile_slow.lib
view-compare-fails: check-netlists-tile check-netlists-top $(CHECKS_OUT)/liberty/SS.done
	@$(check_tools)
	@$(call check_need,$(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF) $(TILE_RESULTS)/ild_tile_slow.lib)
	mkdir -p $(VIEW_COMPARE_FAILS)
	python3 scripts/view_compare.py loosen --view $(TILE_RESULTS)/ild_tile_slow.lib --pin 'la_in[29]' --ps 20 \
	  --out $(VIEW_COMPARE_TILE_LIB)
	! cmp -s $(TILE_RESULTS)/ild_tile_slow.lib $(VIEW_COMPARE_TILE_LIB)
	@$(call expect_failure,$(call compare_level,tile,slow,SS,$(CHECK_NETLISTS)/ild_top.v,$(VIEW_COMPARE_FAILS)/loose_view),\
	  $(VIEW_COMPARE_FAILS)/loose_view.log,^  kinder setup u_tile[0-7]/la_in\[29\] )
