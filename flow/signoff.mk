# Sign-off of both levels from a clean checkout

SIGNOFF_JOBS ?= $(THREADS)
ENGINE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?=
STEPS ?=
SKIP ?=

.PHONY: signoff signoff-steps

# Rebuild both levels to GDS, run sign-off on each and the own checks, and list every
# step's outcome. STEPS or SKIP choose some steps, for a partial run.
signoff:
	python3 scripts/signoff_all.py --build $(BUILD) --threads $(THREADS) --jobs $(SIGNOFF_JOBS) --engine-jobs $(ENGINE_SIGNOFF_JOBS) \
	    --signoff-flags="$(SIGNOFF_FLAGS)" --steps "$(STEPS)" --skip "$(SKIP)"

signoff-steps:
	@python3 scripts/signoff_all.py --list
