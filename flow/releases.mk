# Releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3 as they were signed off. Each release commit is extracted from the repository's
# history into a folder of its own under build/releases and built there by its own make targets; the md5 of
# its final DEF is then compared with the one that its sign-off record gives. Release 1.0 is built through
# leakage recovery, fill and GDS (its `make final`), release 1.1 is release 1.0's final database with
# functional ECO 1 on it (its `make eco-stage`, which builds release 1.0's first; final.def is a copy of the
# stage's DEF), releases 2.0 (the 1.60 GHz grade) and 2.1 (its register clock gating) are built through
# leakage recovery, fill and GDS (their `make final`), and releases 2.2 (the repairs at the ports) and 2.3 (two fragments a cycle) the same way. The views and reports come with the sign-off targets.
# Their sign-offs run in the same folders with their own configurations (`make release-1.0-signoff`, and so
# on).

RELEASES := build/releases
RELEASE_COMMIT_1.0 := 623120395ecb4b7050ed3649f778bea77651a712
RELEASE_COMMIT_1.1 := 4482e03577dc58d5d95f8287aa5bbf84b76feb84
RELEASE_COMMIT_2.0 := f14bbb7975c2b20f679cde1be627279c0fa7f005
RELEASE_COMMIT_2.1 := 55c4158eb954c62034289b89a98d1bf9422d61f4
RELEASE_COMMIT_2.2 := 2a8898722bad0a549d143309976e56d06cc16ef8
RELEASE_COMMIT_2.3 := 54dbd425156732013641e9afeb055a0bf0ec0aa3
RELEASE_TARGET_1.0 := final
RELEASE_TARGET_1.1 := eco-stage
RELEASE_TARGET_2.0 := final
RELEASE_TARGET_2.1 := final
RELEASE_TARGET_2.2 := final
RELEASE_TARGET_2.3 := final
RELEASE_DEF_1.0 := build/mvi/final.def
RELEASE_DEF_1.1 := build/eco1/12_eco.def
RELEASE_DEF_2.0 := build/mvi_1600/final.def
RELEASE_DEF_2.1 := build/mvi_1600/final.def
RELEASE_DEF_2.2 := build/mvi_1600/final.def
RELEASE_DEF_2.3 := build/mvi_1600/final.def
RELEASE_MD5_1.0 := 5322ba85dc65
RELEASE_MD5_1.1 := 920e4d8a6028
RELEASE_MD5_2.0 := f0dd9097cf2c
RELEASE_MD5_2.1 := 6647f48253fe
RELEASE_MD5_2.2 := 0d3cf5d3a148
RELEASE_MD5_2.3 := b479b66ca7c9
RELEASE_SIGNOFF_1.0 := signoff-release
RELEASE_SIGNOFF_1.1 := eco-signoff
RELEASE_SIGNOFF_2.0 := signoff
RELEASE_SIGNOFF_2.1 := signoff
RELEASE_SIGNOFF_2.2 := signoff
RELEASE_SIGNOFF_2.3 := signoff

# a release's make runs on its own, with none of this make's variables
release_make = cd $(RELEASES)/$(1) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u BUILD $(MAKE) $(2)

.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-1.0-signoff release-1.1-signoff \
  release-2.0-signoff release-2.1-signoff release-2.2-signoff release-2.3-signoff

# the release commit's files, extracted once; a clone without the commit fails here
$(RELEASES)/%/extracted:
	git cat-file -e $(RELEASE_COMMIT_$*)^{commit} || { echo "FAIL: release $* commit $(RELEASE_COMMIT_$*) is not in this clone"; exit 1; }
	rm -rf $(RELEASES)/$*
	mkdir -p $(RELEASES)/$*
	git archive $(RELEASE_COMMIT_$*) | tar -x -C $(RELEASES)/$*
	echo $(RELEASE_COMMIT_$*) > $@

# the release's final database, built and compared with its record
release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3: release-%: $(RELEASES)/%/extracted
	$(call release_make,$*,$(RELEASE_TARGET_$*))
	@md5=$$(md5sum $(RELEASES)/$*/$(RELEASE_DEF_$*) | cut -c1-12); \
	  echo "release $*: final DEF md5 $$md5, sign-off record $(RELEASE_MD5_$*)"; \
	  test "$$md5" = "$(RELEASE_MD5_$*)" || { echo "FAIL: release $* did not rebuild identically"; exit 1; }

# the release's whole sign-off with its own configuration (SIGNOFF_FLAGS passes --release or --record). The
# sign-off's lock check compares the release's folder with the lock beside it, build/releases/shared/lock,
# which holds the release's own locked files (release 1.0's and 1.1's limits file signoff/mvi.limits.toml,
# release 2.0's, 2.1's and 2.2's signoff/mvi_1600.limits.toml)
# and is not made here: without it the lock check fails.
release-1.0-signoff release-1.1-signoff release-2.0-signoff release-2.1-signoff release-2.2-signoff release-2.3-signoff: release-%-signoff: release-%
	$(call release_make,$*,$(RELEASE_SIGNOFF_$*) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)")
