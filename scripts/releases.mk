# ----------------------------------------------------------------------------
# releases.mk : earlier releases rebuilt from their commits
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Release 1.3: revisions A and B
# ----------------------------------------------------------------------------

BASE_COMMIT  = b8a23d91313372feabdefc97417b2315c657c091
BASE_SRC     = build/base/src
BASE_FLOW    = $(BASE_SRC)/build/flow
BASE_THREADS = 8

# Revision B's final DEF of the release 1.3 run
BASE_DEF_SHA256 = 1c841d1be14c1d85cb5dab8b8856bed713789c1459202abdd79142cd04d9ed54

.PHONY: base base-views
base: $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) revb LAYOUT_THREADS=$(BASE_THREADS)
	echo "$(BASE_DEF_SHA256)  $(BASE_FLOW)/revb/$(DESIGN).def" | sha256sum --check

$(BASE_SRC)/Makefile:
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

# Views of revisions A and B as release 1.3 writes them
base-views: base
	$(MAKE) -C $(BASE_SRC) views LAYOUT_THREADS=$(BASE_THREADS)

# ----------------------------------------------------------------------------
# Release 1.4: revision C
# ----------------------------------------------------------------------------

# Revision C's build takes revision B from git, so it runs in a clone
REVC_COMMIT = 60f4fe9e5b8ce65e32477d83f2254d4c352189df
REVC_CLONE  = build/revc/clone

.PHONY: revc revc-views
revc: $(REVC_CLONE)/Makefile
	$(MAKE) -C $(REVC_CLONE) revc LAYOUT_THREADS=$(BASE_THREADS)

$(REVC_CLONE)/Makefile:
	rm -rf $(REVC_CLONE)
	git clone --quiet --no-checkout . $(REVC_CLONE)
	git -C $(REVC_CLONE) checkout --quiet $(REVC_COMMIT)

revc-views: revc
	$(MAKE) -C $(REVC_CLONE) views-c LAYOUT_THREADS=$(BASE_THREADS)
