# Revision 2: the FETCH_BUBBLES ECO on release 1.1
#
# make rev2-sources   copies of rtl/ and tb/ with the patches of eco/fetch_bubbles/, and the design file
#                     that revision 2's sign-off reads
# make rev2-bench     the project's bench on revision 2: the runs of tb/runs.txt and +test=bubbles

REV2 ?= $(BUILD)/rev2
REV2_SOURCES := $(REV2)/sources
REV2_PATCHES := eco/fetch_bubbles/rtl.patch eco/fetch_bubbles/tb.patch
REV2_DESIGN ?= $(REV2)/design.json

# Sign-off's bench takes twelve runs at most, so +test=bubbles replaces the second seed of +test=random
REV2_DROPPED_RUN := +test=random +seed=2
REV2_NEW_RUN := +test=bubbles

# Copies are written again on every call, and a file keeps its date unless its content changed, so that
# synthesis and the bench rebuild only on a real change
rev2-sources: $(wildcard $(REV2_PATCHES))
	@for patch in $(REV2_PATCHES); do test -f $$patch || { echo "rev2: $$patch is missing"; exit 1; }; done
	@rm -rf $(REV2)/patched && mkdir -p $(REV2)/patched $(REV2_SOURCES)
	@cp -r rtl tb $(REV2)/patched/
	@for patch in $(REV2_PATCHES); do \
	  patch -s -p1 -d $(REV2)/patched < $$patch || { echo "rev2: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(REV2)/patched/ $(REV2_SOURCES)/
	@python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); root = sys.argv[1]; \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  runs = design["bench"]["plusargs"]; \
	  assert sys.argv[2] in runs, "the dropped run is not in design.json"; \
	  runs[runs.index(sys.argv[2])] = sys.argv[3]; \
	  json.dump(design, open(sys.argv[4] + ".new", "w"), indent=2)' \
	  $(REV2_SOURCES) "$(REV2_DROPPED_RUN)" "$(REV2_NEW_RUN)" $(REV2_DESIGN)
	@cmp -s $(REV2_DESIGN).new $(REV2_DESIGN) && rm $(REV2_DESIGN).new || mv $(REV2_DESIGN).new $(REV2_DESIGN)
	@{ cat $(BENCH_RUNS); echo "$(REV2_NEW_RUN)"; } > $(REV2)/runs.txt.new
	@cmp -s $(REV2)/runs.txt.new $(REV2)/runs.txt && rm $(REV2)/runs.txt.new || mv $(REV2)/runs.txt.new $(REV2)/runs.txt

REV2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV2_DESIGN)"))["files"]))' 2>/dev/null)
REV2_BENCH = BENCH_RUNS=$(REV2)/runs.txt BENCH_RTL="tests/models/ICGx1_ASAP7_75t_R.v $(REV2_RTL_FILES)" \
  BENCH_FILES="$(REV2_SOURCES)/tb/ild_tb_pkg.sv $(REV2_SOURCES)/tb/ild_tb.sv"

rev2-bench: rev2-sources
	$(MAKE) --no-print-directory BENCH_BUILD=$(REV2)/bench $(REV2_BENCH) bench

.PHONY: rev2-sources rev2-bench

# make signoff-rev2   revision 2's layout (make eco-rev2, mk/rev2_layout.mk), its views and its whole sign-off
# make checks-rev2    the project's own checks of the layout (make checks) on revision 2
# make views-rev2     the hand-off views of revision 2, in build/views/rev2
#
# Each is make's own target called again with the top pointed at revision 2's database and sources. The
# base flow's rules for that folder are kept from running by -o, since the ECO writes its database.
REV2_MAKE = $(MAKE) --no-print-directory TOP_VARIANT=rev2 -o $(REV2_RESULTS)/6_final.odb \
  CHECKS_OUT=$(REV2)/checks XCHECK_ID=494C4402 CHECK_RTL="$(REV2_RTL_FILES)" \
  CHECK_BENCH="$(REV2_SOURCES)/tb/ild_tb_pkg.sv $(REV2_SOURCES)/tb/ild_tb.sv tests/power/ild_power_tb.sv" \
  CHECK_SIGNOFF_REPORT=$(BUILD)/signoff/ild_top-rev2/report.json $(REV2_BENCH) MUTANT_WORK=$(REV2)/mutants

signoff-rev2: eco-rev2 synth-rev2
	$(REV2_MAKE) views-top
	signoff run signoff/ild_top_rev2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-rev2: rev2-sources
	$(REV2_MAKE) -k checks

views-rev2: rev2-sources
	$(REV2_MAKE) VIEWS=$(BUILD)/views/rev2 views-release

# Both releases' views: release 1.1's in build/views, revision 2's beside them in build/views/rev2
views: views-release views-rev2

.PHONY: signoff-rev2 checks-rev2 views-rev2 views
