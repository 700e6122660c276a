# ABSTRACTS AGAINST RELEASE 1.2
# The outline and every pin of each level's abstract, compared with release
# 1.2's: the partition's view, and the top's hand-off abstract. Release
# 1.2's come from its worktree (make release-1.2): its partition views, and
# the top's abstract, which release-abstracts-1.2 writes there with 1.2's own
# hand-off rules.
.PHONY: abstracts abstracts-bad release-abstracts-1.2

ABSTRACTS_OUT = $(CHECKS)/abstracts
ABSTRACT_BASE = $(RELEASES_DIR)/1.2/build
ABSTRACT_BASE_PART ?= $(ABSTRACT_BASE)/dfea_part/views/dfea_part.lef
ABSTRACT_BASE_TOP ?= $(ABSTRACT_BASE)/handoff/dfea_top/dfea_top.lef
ABSTRACT_PART ?= $(ROOT)/$(BUILD_DIR)/dfea_part/views/dfea_part.lef
ABSTRACT_TOP ?= $(HANDOFF)/dfea_top/dfea_top.lef

abstracts:
	mkdir -p $(ABSTRACTS_OUT)
	python3 $(ROOT)/scripts/compare_abstracts.py $(ABSTRACT_BASE_PART) $(ABSTRACT_PART) | tee $(ABSTRACTS_OUT)/dfea_part.rpt
	python3 $(ROOT)/scripts/compare_abstracts.py $(ABSTRACT_BASE_TOP) $(ABSTRACT_TOP) | tee $(ABSTRACTS_OUT)/dfea_top.rpt

# The comparison must fail on the partition's abstract with one pin moved by
# one track.
abstracts-bad:
	mkdir -p $(CHECKS)/bad
	sed -f $(ROOT)/tests/cases/pin_moved.sed $(ABSTRACT_PART) > $(CHECKS)/bad/pin_moved.lef
	if cmp -s $(ABSTRACT_PART) $(CHECKS)/bad/pin_moved.lef; then echo "$@: pin_moved.sed changed nothing"; exit 1; fi
	$(call expect-failure,python3 $(ROOT)/scripts/compare_abstracts.py $(ABSTRACT_BASE_PART) $(CHECKS)/bad/pin_moved.lef,$(CHECKS)/bad/abstracts.log,FAIL signal pins: .* first that differ: bist_done)

# The top's 1.2 abstract, written in the 1.2 worktree by its own hand-off
# rules from its final layout.
release-abstracts-1.2:
	test -d $(RELEASES_DIR)/1.2 || { echo "$@: no worktree; make release-1.2 first"; exit 1; }
	cd $(RELEASES_DIR)/1.2 && $(MAKE) --no-print-directory LEVEL=dfea_top HANDOFF_UPSTREAM=as-built HANDOFF_RELEASE=1.2 \
	  THREADS=$(THREADS) $$(pwd -P)/build/handoff/dfea_top/dfea_top.lef
