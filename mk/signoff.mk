# make signoff        both levels from their sources to GDS, the whole sign-off of the tile and then of
#                     the top, and the project's own checks of the layout (make checks)
# make signoff-tile   the tile's layout and its whole sign-off alone
# make signoff-top    the same for the top, after the tile's
# make excerpts       runs/signoff-tile.txt and runs/signoff-top.txt from the last whole runs' reports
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
	exit $$status

excerpt_of = python3 scripts/signoff_excerpt.py $(BUILD)/signoff/$(1)/report.json > $(2).new && mv $(2).new $(2) || { rm -f $(2).new; exit 1; }

excerpts:
	$(call excerpt_of,ild_tile,runs/signoff-tile.txt)
	$(call excerpt_of,ild_top,runs/signoff-top.txt)

.PHONY: signoff signoff-tile signoff-top excerpts
