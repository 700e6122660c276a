# EARLIER RELEASES
# Each released commit rebuilds its own layouts and sign-off: make
# release-1.0, release-1.1, release-1.2, release-1.3 or release-1.3.2 checks
# the commit out as a git worktree in
# build/releases/VERSION and runs its make signoff there, with its own build
# folder. Release 1.1 is an ECO on the 1.0 layouts, which its make signoff
# builds first. The log is build/releases/VERSION.log, and the verdicts are
# the last lines of each level's report in the worktree's
# build/signoff/LEVEL/.
#
# The worktree has no locked files beside it, and the locked benches are
# those of release 1.1 in any case, so sign-off's lock check fails there;
# every other check is judged as at the release. Releases 1.0 to 1.2 are
# timed at their own 1,050 MHz, as their commits' constraints give it, and
# releases 1.3 and 1.3.2 at 1,100 MHz. Release 1.3's top was routed at 12 threads (run
# l13-9), so THREADS=12 repeats its layouts; the partition's layout does not
# depend on the thread count.
RELEASE_COMMIT_1.0 = 4ea05f4
RELEASE_COMMIT_1.1 = 62cb360
RELEASE_COMMIT_1.2 = 04b4e55
RELEASE_COMMIT_1.3 = 45a1a4a
RELEASE_COMMIT_1.3.2 = 9b120fb
RELEASES_DIR = $(ROOT)/$(BUILD_DIR)/releases

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.3.2 release-verdicts

release-1.0 release-1.1 release-1.2 release-1.3 release-1.3.2: release-%:
	test -n "$(RELEASE_COMMIT_$*)"
	mkdir -p $(RELEASES_DIR)
	if [ -e $(RELEASES_DIR)/$* ]; then git -C $(ROOT) worktree remove --force $(RELEASES_DIR)/$* || rm -rf $(RELEASES_DIR)/$*; fi
	git -C $(ROOT) worktree prune
	git -C $(ROOT) worktree add --detach $(RELEASES_DIR)/$* $(RELEASE_COMMIT_$*)
	test "$$(git -C $(RELEASES_DIR)/$* rev-parse --short=7 HEAD)" = "$(RELEASE_COMMIT_$*)"
	start=$$(date -u +%FT%TZ); \
	  $(MAKE) -C $(RELEASES_DIR)/$* --no-print-directory signoff THREADS=$(THREADS) > $(RELEASES_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  echo "release $*: commit $(RELEASE_COMMIT_$*), started $$start, ended $$(date -u +%FT%TZ), make signoff exit $$status" \
	    | tee -a $(RELEASES_DIR)/$*.log; \
	  $(MAKE) --no-print-directory release-verdicts RELEASE=$*; \
	  exit $$status

# The verdict line of each level's sign-off in a release's worktree.
release-verdicts:
	python3 $(ROOT)/scripts/release_verdicts.py $(RELEASE) $(RELEASES_DIR)/$(RELEASE) dfea_part dfea_top \
	  | tee -a $(RELEASES_DIR)/$(RELEASE).verdicts
