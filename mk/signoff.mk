# make signoff        both levels of release 1.1 from their sources to GDS, the whole sign-off of the tile
#                     and then of the top, the project's own checks of the layout (make checks), then
#                     revision 2's ECO on that top, its whole sign-off and its own checks (mk/rev2.mk)
# make signoff-tile   the tile's layout and its whole sign-off alone
# make signoff-top    the same for the top, after the tile's
# make excerpts       runs/signoff-tile.txt, runs/signoff-top.txt and runs/signoff-rev2.txt from the last
#                     whole runs' reports
#
# Every step runs even where an earlier one fails, and the target fails at the end if any did. The
# layout restarts from the first stage whose inputs changed, so a clean checkout builds everything.

SIGNOFF_CORES ?= 8

# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv, for a layout that has changed
SIGNOFF_FLAGS ?=

signoff_step = $(1) || { echo "signoff: failed: $(1)"; status=1; }

signoff-tile: final-tile views-tile
	signoff run signoff/ild_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: final-top views-top
	signoff run signoff/ild_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff:
	@status=0; \
	$(call signoff_step,$(MAKE) --no-print-directory signoff-tile); \
	$(call signoff_step,$(MAKE) --no-print-directory signoff-top); \
	$(call signoff_step,$(MAKE) --no-print-directory -k checks); \
	$(call signoff_step,$(MAKE) --no-print-directory signoff-rev2); \
	$(call signoff_step,$(MAKE) --no-print-directory checks-rev2); \
	exit $$status

excerpt_of = python3 scripts/signoff_excerpt.py $(BUILD)/signoff/$(1)/report.json > $(2).new && mv $(2).new $(2) || { rm -f $(2).new; exit 1; }

excerpts:
	$(call excerpt_of,ild_tile,runs/signoff-tile.txt)
	$(call excerpt_of,ild_top,runs/signoff-top.txt)
	$(call excerpt_of,ild_top-rev2,runs/signoff-rev2.txt)

.PHONY: signoff signoff-tile signoff-top excerpts
