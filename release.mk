# earlier releases
# A release is rebuilt from its own commit: the commit is checked out into a
# work tree under the build folder and its own make signoff runs there. The
# routed databases must then match the release record's checksums (first 12
# digits of SHA-256). The commit's make runs with only the tool paths of
# the environment, so that no setting of this tree reaches it. A release whose
# own make signoff ended with steps failed is judged by that list as well:
# RELEASE_FAILED_<release> names the steps that its record lists as failed,
# and the rebuild must end with exactly those (none for 1.0 and 1.1).
RELEASE_COMMIT_3.0 := 1d37670
RELEASE_DEFS_3.0 := chest_lane/10_eco.def:dd69632abf58 chest/10_eco.def:80a42323b490
RELEASE_FAILED_3.0 := check-power
RELEASE_COMMIT_2.2 := 38a5e48
RELEASE_DEFS_2.2 := chest_lane/10_eco.def:506645f150cf chest/10_eco.def:fc58d4047f50 \
  metal/chest/11_metal.def:30642893766b
RELEASE_FAILED_2.2 := check-power metal-checks
RELEASE_COMMIT_2.1 := 22ca47e
RELEASE_DEFS_2.1 := chest_lane/10_eco.def:506645f150cf chest/10_eco.def:fc58d4047f50
RELEASE_FAILED_2.1 := check-power
RELEASE_COMMIT_2.0 := 6e9f341
RELEASE_DEFS_2.0 := chest_lane/10_eco.def:89dcbd84c31b chest/10_eco.def:400059f60e27
RELEASE_FAILED_2.0 := check-power
RELEASE_COMMIT_1.1 := c2757d1
RELEASE_DEFS_1.1 := chest_lane/10_eco.def:c087d9277cc9 chest/10_eco.def:0633b71fc6f7 eco/chest/11_eco.def:a4f08aba6344
RELEASE_COMMIT_1.0 := 05b3bda
RELEASE_DEFS_1.0 := chest_lane/10_eco.def:c087d9277cc9 chest/10_eco.def:0633b71fc6f7
RELEASE_JOBS ?= 3

RELEASES := 1.0 1.1 2.0 2.1 2.2 3.0
$(addprefix release-build-,$(RELEASES)): release-build-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release-build: no release $*"; false; }
	rm -rf $(BUILD)/release-$*
	git worktree prune
	git worktree add --force --detach $(BUILD)/release-$*/tree $(RELEASE_COMMIT_$*)
	cd $(BUILD)/release-$*/tree && start=$$(date +%s) && \
	  env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	  make -j$(RELEASE_JOBS) signoff THREADS=$(THREADS) > ../signoff.log 2>&1; \
	  echo $$? > ../signoff.status; echo "release $*: make signoff took $$(( $$(date +%s) - start )) s" >> ../signoff.log
	$(MAKE) --no-print-directory release-check-$*

# judges a rebuild that has run
$(addprefix release-check-,$(RELEASES)): release-check-%:
	@tail -3 $(BUILD)/release-$*/signoff.log
	@status=0; for entry in $(RELEASE_DEFS_$*); do \
	  file=$(BUILD)/release-$*/tree/build/$${entry%%:*}; \
	  sum=$$(sha256sum $$file 2>/dev/null | cut -c1-12); \
	  if [ "$$sum" = "$${entry##*:}" ]; then echo "release $*: $${entry%%:*} $$sum as recorded"; \
	  else echo "release $*: $${entry%%:*} $${sum:-missing}, recorded $${entry##*:}"; status=1; fi; \
	done; \
	expected="$(strip $(RELEASE_FAILED_$*))"; \
	failed=$$(sed -n 's/^make signoff: failed: *//p' $(BUILD)/release-$*/signoff.log | tail -1); \
	if [ -z "$$expected" ]; then \
	  if [ "$$(cat $(BUILD)/release-$*/signoff.status)" = 0 ]; then echo "release $*: make signoff passed, as recorded"; \
	  else echo "release $*: make signoff failed: $${failed:-no step list in the log}, recorded none"; status=1; fi; \
	elif [ "$$failed" = "$$expected" ] && [ "$$(cat $(BUILD)/release-$*/signoff.status)" != 0 ]; then \
	  echo "release $*: failed steps $$failed, as recorded"; \
	else echo "release $*: failed steps $${failed:-none or no step list in the log}, recorded $$expected"; status=1; fi; \
	exit $$status
.PHONY: $(addprefix release-build-,$(RELEASES)) $(addprefix release-check-,$(RELEASES))
