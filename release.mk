# earlier releases
# A release is rebuilt from its own commit: the commit is checked out into a
# work tree under the build folder and its own make signoff runs there. The
# routed databases must then match the release record's checksums (first 12
# digits of SHA-256). The commit's make runs with only the tool paths of
# the environment, so that no setting of this tree reaches it.
RELEASE_COMMIT_1.1 := c2757d1
RELEASE_DEFS_1.1 := chest_lane/10_eco.def:c087d9277cc9 chest/10_eco.def:0633b71fc6f7 eco/chest/11_eco.def:a4f08aba6344
RELEASE_COMMIT_1.0 := 05b3bda
RELEASE_DEFS_1.0 := chest_lane/10_eco.def:c087d9277cc9 chest/10_eco.def:0633b71fc6f7
RELEASE_JOBS ?= 3

RELEASES := 1.0 1.1
$(addprefix release-build-,$(RELEASES)): release-build-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release-build: no release $*"; false; }
	rm -rf $(BUILD)/release-$*
	git worktree prune
	git worktree add --force --detach $(BUILD)/release-$*/tree $(RELEASE_COMMIT_$*)
	cd $(BUILD)/release-$*/tree && start=$$(date +%s) && \
	  env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	  make -j$(RELEASE_JOBS) signoff THREADS=$(THREADS) > ../signoff.log 2>&1; \
	  echo $$? > ../signoff.status; echo "release $*: make signoff took $$(( $$(date +%s) - start )) s" >> ../signoff.log
	@tail -3 $(BUILD)/release-$*/signoff.log
	@status=0; for entry in $(RELEASE_DEFS_$*); do \
	  file=$(BUILD)/release-$*/tree/build/$${entry%%:*}; \
	  sum=$$(sha256sum $$file 2>/dev/null | cut -c1-12); \
	  if [ "$$sum" = "$${entry##*:}" ]; then echo "release $*: $${entry%%:*} $$sum as recorded"; \
	  else echo "release $*: $${entry%%:*} $${sum:-missing}, recorded $${entry##*:}"; status=1; fi; \
	done; \
	test "$$(cat $(BUILD)/release-$*/signoff.status)" = 0 || { echo "release $*: make signoff failed"; status=1; }; \
	exit $$status
.PHONY: $(addprefix release-build-,$(RELEASES))
