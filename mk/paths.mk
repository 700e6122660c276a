# PATH EXCERPTS
# The worst setup and hold path of each mode at SS and FF, from each level's
# sign-off run and from the flat timing check, for the run records. For the
# release runs, PATHS_RUNS="dfea_part=build/signoff/dfea_part.release
# dfea_top=build/signoff/dfea_top.release".
PATHS_RUNS ?= dfea_part=$(SIGNOFF_OUT)/dfea_part dfea_top=$(SIGNOFF_OUT)/dfea_top
PATHS_FLAT ?= $(CHECKS)/flat_timing
PATHS_OUT ?= $(CHECKS)/paths
PATHS_PART_RUN = $(patsubst dfea_part=%,%,$(filter dfea_part=%,$(PATHS_RUNS)))

.PHONY: path-excerpts path-excerpts-bad

path-excerpts:
	mkdir -p $(PATHS_OUT)
	for run in $(PATHS_RUNS); do \
	  python3 $(ROOT)/scripts/worst_paths.py level $(PATHS_OUT)/$${run%%=*}.txt $${run%%=*} $${run#*=} || exit 1; \
	done
	python3 $(ROOT)/scripts/worst_paths.py flat $(PATHS_OUT)/flat_timing.txt $(PATHS_FLAT)

# The excerpt must fail on a partition run whose func SS setup report ends
# before the slack of its first path.
path-excerpts-bad:
	test -d "$(PATHS_PART_RUN)" || { echo "$@: no run folder of dfea_part in PATHS_RUNS"; exit 1; }
	rm -rf $(CHECKS)/bad/paths
	mkdir -p $(CHECKS)/bad/paths
	cp -rs $(abspath $(PATHS_PART_RUN)) $(CHECKS)/bad/paths/run
	rm $(CHECKS)/bad/paths/run/timing/func/SS/setup.rpt
	sed '/slack (/,$$d' $(PATHS_PART_RUN)/timing/func/SS/setup.rpt > $(CHECKS)/bad/paths/run/timing/func/SS/setup.rpt
	$(call expect-failure,python3 $(ROOT)/scripts/worst_paths.py level $(CHECKS)/bad/paths/dfea_part.txt dfea_part \
	  $(CHECKS)/bad/paths/run,$(CHECKS)/bad/paths.log,FAIL worst paths dfea_part: .*setup.rpt: path 1 .* has no slack line)
	test ! -e $(CHECKS)/bad/paths/dfea_part.txt || { echo "$@: an excerpt was written"; exit 1; }
