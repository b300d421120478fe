# Raw limit change of release 1.4

ECO_DIR := $(BUILD)/eco/raw_limit
ECO_TREE := $(ECO_DIR)/tree
ECO_TREE_13 := $(ECO_DIR)/tree13
ECO_PATCHES := $(sort $(wildcard eco/raw_limit/*.patch))
ECO_SOURCES := $(shell git ls-files rtl model tb tests doc designs 2>/dev/null)

.PHONY: eco-tree eco-bench eco-bench-13

# Patched copy of the 1.3 sources, with its case sets written again
eco-tree: $(ECO_TREE).stamp

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))

# Patch without fuzz, so that a hunk whose context has moved fails the copy
# instead of landing on the wrong lines.
$(ECO_TREE)/engine_files.f: $(ECO_DIR)/sources.stamp
	@test -n "$(ECO_SOURCES)" || { echo "no tracked sources found by git ls-files"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	@echo "copying $(words $(ECO_SOURCES)) tracked files"
	@cp --parents $(ECO_SOURCES) $(ECO_TREE)
	@for file in $(ECO_PATCHES); do \
	    echo "applying $$file"; \
	    patch -p1 -F0 -N --batch -d $(ECO_TREE) -i $(CURDIR)/$$file || exit 1; \
	done
	cd $(ECO_TREE) && python3 model/xpress_model.py generate tests/cases > $(abspath $(ECO_DIR))/generate.log
	@tail -n 1 $(ECO_DIR)/generate.log
	awk 'NF { print "$(ECO_TREE)/" $$0 }' $(ECO_TREE)/rtl/files.f $(ECO_TREE)/rtl/top_files.f > $(ECO_TREE)/top_files.f
	awk 'NF { print "$(ECO_TREE)/" $$0 }' $(ECO_TREE)/rtl/files.f > $@

$(ECO_TREE)/top_files.f: $(ECO_TREE)/engine_files.f

$(ECO_TREE).stamp: $(ECO_TREE)/engine_files.f
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))

# Patched copy with the RTL of 1.3 put back
$(ECO_TREE_13)/rtl/files.f: $(ECO_TREE)/engine_files.f
	rm -rf $(ECO_TREE_13)
	cp -a $(ECO_TREE) $(ECO_TREE_13)
	rm -rf $(ECO_TREE_13)/rtl $(ECO_TREE_13)/engine_files.f $(ECO_TREE_13)/top_files.f
	cp --parents $(filter rtl/%,$(ECO_SOURCES)) $(ECO_TREE_13)

# Benches and model tests of the patched copy
ECO_BENCH := $(abspath $(ECO_DIR))/bench

.PHONY: eco-bench-engine eco-bench-top eco-bench-builder eco-model

eco-bench: eco-bench-engine eco-bench-top eco-bench-builder

eco-bench-engine: $(ECO_TREE).stamp
	@rm -rf $(ECO_BENCH)/engine
	@mkdir -p $(ECO_BENCH)
	BENCH_BUILD=$(ECO_BENCH)/engine $(ECO_TREE)/tb/run_engine_bench.sh 2>&1 | tee $(ECO_BENCH)/engine.log

eco-bench-top: $(ECO_TREE).stamp
	@rm -rf $(ECO_BENCH)/top
	@mkdir -p $(ECO_BENCH)
	BENCH_BUILD=$(ECO_BENCH)/top $(ECO_TREE)/tb/run_top_bench.sh 2>&1 | tee $(ECO_BENCH)/top.log

eco-bench-builder: $(ECO_TREE).stamp
	@rm -rf $(ECO_BENCH)/builder
	@mkdir -p $(ECO_BENCH)
	BUILDER_OUT=$(ECO_BENCH)/builder $(ECO_TREE)/tb/unit/run_builder.sh > $(ECO_BENCH)/builder.log 2>&1 \
	    || { grep -h -e FAIL -e "^  " -e Error $(ECO_BENCH)/builder.log | tail -n 30; exit 1; }
	@grep -h -e "^longest build" -e "^builder bench: all" $(ECO_BENCH)/builder.log

eco-model: $(ECO_TREE).stamp
	python3 -m pytest -q $(ECO_TREE)/tests/model 2>&1 | tee $(ECO_DIR)/model_tests.log

# The patched benches on the 1.3 RTL, where exactly the pages that the change
# moves must fail. The benches' own verdicts are left to the script.
ECO_BENCH_13 := $(abspath $(ECO_DIR))/bench13

eco-bench-13: $(ECO_TREE_13)/rtl/files.f scripts/eco_moved_cases.py
	@rm -rf $(ECO_BENCH_13)
	@mkdir -p $(ECO_BENCH_13)
	BENCH_BUILD=$(ECO_BENCH_13)/engine $(ECO_TREE_13)/tb/run_engine_bench.sh > $(ECO_BENCH_13)/engine.log 2>&1 || true
	BENCH_BUILD=$(ECO_BENCH_13)/top $(ECO_TREE_13)/tb/run_top_bench.sh > $(ECO_BENCH_13)/top.log 2>&1 || true
	BUILDER_OUT=$(ECO_BENCH_13)/builder $(ECO_TREE_13)/tb/unit/run_builder.sh > $(ECO_BENCH_13)/builder.log 2>&1 || true
	python3 scripts/eco_moved_cases.py --model $(ECO_TREE_13)/model/xpress_model.py --cases $(ECO_TREE_13)/tests/cases \
	    --engine $(ECO_BENCH_13)/engine.log $(ECO_BENCH_13)/engine \
	    --top $(ECO_BENCH_13)/top.log $(ECO_BENCH_13)/top \
	    --builder $(ECO_BENCH_13)/builder.log $(ECO_BENCH_13)/builder 2>&1 | tee $(ECO_DIR)/moved_cases.log
