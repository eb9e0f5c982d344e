# ============================================================================
# eco.mk : later revisions, built from patched copies of the sources
# ============================================================================

ECO_REVISIONS       := mca_eco1 mca_eco2 mca_eco3
ECO_PARENT_mca_eco1 :=
ECO_PARENT_mca_eco2 := mca_eco1
ECO_PARENT_mca_eco3 := mca_eco2
ECO_BASE_FILES      := $(sort $(shell find rtl tb model models -type f)) design.json
ECO_JOBS            ?= 4
ECO_THREADS         ?= $(BENCH_THREADS)

# Split and lightly optimized C++, which builds in about a third of the time
ECO_BUILD_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(ECO_THREADS) \
                   --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A spoiled copy runs one short run, and only whether it fails counts, so it
# is built without optimization: mca_eco3's bench has one 25 MB source file,
# which took over 20 minutes at -O1.
ECO_FAULT_BUILD_FLAGS := $(filter-out -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1",$(ECO_BUILD_FLAGS)) \
                         -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

# A revision is built only once its patch exists
ECO_BUILT := $(foreach rev,$(ECO_REVISIONS),$(if $(wildcard eco/$(rev).patch),$(rev)))

# The revision and those below it, oldest first
eco_chain = $(if $(ECO_PARENT_$(1)),$(call eco_chain,$(ECO_PARENT_$(1)))) $(1)

# ============================================================================
# Patched copy
# ============================================================================
# REV-src copies the frozen sources, or the parent revision's patched copy,
# to $(BUILD)/REV/src and applies eco/REV.patch with no fuzz. The patched
# design.json is kept beside the copy as design.patched.json, and the copy's
# own design.json names its files from the project's root, as sign-off reads
# them (build/REV/src/rtl/...). Every target below runs from the root.
define eco_design_paths
import json, sys
path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
for part in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        part[key] = [prefix + "/" + name for name in part.get(key) or []]
json.dump(design, open(path, "w"), indent=2)
endef
export eco_design_paths

define eco_revision
ECO_SRC_$(1) := $(BUILD)/$(1)/src

$(BUILD)/$(1)/src.done: $(STAMPS)/$(1)-src $(if $(2),$(BUILD)/$(2)/src.done)
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	$(if $(2),cp -r $(BUILD)/$(2)/src/. $(BUILD)/$(1)/src/,cp -r rtl tb model models design.json $(BUILD)/$(1)/src/)
	$(if $(2),cp $(BUILD)/$(2)/design.patched.json $(BUILD)/$(1)/src/design.json)
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(BUILD)/$(1)/src < eco/$(1).patch
	cp $(BUILD)/$(1)/src/design.json $(BUILD)/$(1)/design.patched.json
	python3 -c "$$$$eco_design_paths" $(BUILD)/$(1)/src/design.json $(BUILD)/$(1)/src
	touch $$@

.PHONY: $(1)-src $(1)-bench $(1)-model $(1)-test $(1)-bench-fault
$(1)-src: $(BUILD)/$(1)/src.done

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# Built as tb/bench.mk builds the frozen bench, from the copy's design.json,
# and run once for each of its plusargs entries.
$(BUILD)/$(1)/bench/mca_tb: $(BUILD)/$(1)/src.done $(BENCH_CELLS)
	mkdir -p $$(@D)
	$(SIM_VERILATOR) $(ECO_BUILD_FLAGS) \
	  --top-module mca_tb -Mdir $$(@D)/obj -o $$(abspath $$@) \
	  $(BENCH_CELLS) $(BUILD)/$(1)/src/models/fakeregfile_128x64.sv $(BUILD)/$(1)/src/models/fakeram7_256x32.sv \
	  $$$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BUILD)/$(1)/src/design.json) \
	  > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }

$(1)-bench: $(BUILD)/$(1)/bench/mca_tb
	@failed=0; runs=0; \
	while read -r args; do \
	  name=$$$$(echo "$$$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BUILD)/$(1)/bench/$$$$name.log; \
	  runs=$$$$((runs + 1)); \
	  $$< $$$$args +period_ns=0.8 > $$$$log 2>&1 || true; \
	  if [ "$$$$($$(call BENCH_LAST,$$$$log))" = "BENCH PASS" ]; then echo "$(1) bench $$$$name: pass"; \
	  else echo "$(1) bench $$$$name: FAIL (see $$$$log)"; failed=$$$$((failed + 1)); fi; \
	  grep -h '^FIGURE' $$$$log || true; \
	done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BUILD)/$(1)/src/design.json); \
	if [ $$$$failed -ne 0 ]; then echo "$(1) bench: $$$$failed of $$$$runs runs failed"; exit 1; fi; \
	echo "$(1) bench: all $$$$runs runs pass"

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
# The patched models, then every broken variant of the frozen models and of
# the revisions up to this one, which must each end in a counterexample.
$(1)-model: $(BUILD)/$(1)/src.done
	$(MAKE) --no-print-directory -C $(BUILD)/$(1)/src -f model/model.mk model model-faults \
	  BUILD=$(abspath $(BUILD)/$(1)/work) \
	  MODEL_FAULTS="$(abspath $(wildcard tests/cases/model_*.sed) $(foreach rev,$(call eco_chain,$(1)),$(wildcard tests/cases/$(rev)/model_*.sed)))"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
$(1)-test: $(BUILD)/$(1)/src.done
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench -j $(ECO_JOBS) --out $(BUILD)/signoff/$(1)-test

# ----------------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------------
# Each tests/cases/REV/bench_*.sed names in its header the file of the copy
# that it spoils, the run that holds the check and the message that the run
# must print. The target passes only when every case fails that way. A
# spoiled copy whose sources are unchanged since its last build is run again
# without a new build.
$(1)-bench-fault: $(BUILD)/$(1)/src.done $(BENCH_CELLS)
	@failed=0; \
	for case in $(wildcard tests/cases/$(1)/bench_*.sed); do \
	  name=$$$$(basename $$$$case .sed); \
	  file=$$$$(sed -n 's/^# file: *//p' $$$$case); \
	  run=$$$$(sed -n 's/^# run: *//p' $$$$case); \
	  says=$$$$(sed -n 's/^# says: *//p' $$$$case); \
	  dir=$(BUILD)/$(1)/fault/$$$$name; \
	  rm -rf $$$$dir/next; mkdir -p $$$$dir; \
	  cp -r $(BUILD)/$(1)/src $$$$dir/next; \
	  sed -f $$$$case $(BUILD)/$(1)/src/$$$$file > $$$$dir/next/$$$$file; \
	  if cmp -s $(BUILD)/$(1)/src/$$$$file $$$$dir/next/$$$$file; then \
	    echo "$(1) bench-fault $$$$name: FAIL (the case changed nothing)"; failed=$$$$((failed + 1)); continue; fi; \
	  if [ -x $$$$dir/mca_tb ] && diff -rq $$$$dir/src $$$$dir/next > /dev/null 2>&1; then \
	    rm -rf $$$$dir/next; \
	  else \
	    rm -rf $$$$dir/src $$$$dir/obj $$$$dir/mca_tb; mv $$$$dir/next $$$$dir/src; \
	  files=$$$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BUILD)/$(1)/src/design.json \
	         | sed "s|$(BUILD)/$(1)/src/|$$$$dir/src/|g"); \
	  if ! $(SIM_VERILATOR) $(ECO_FAULT_BUILD_FLAGS) \
	       --top-module mca_tb -Mdir $$$$dir/obj -o $$$$(realpath -m $$$$dir)/mca_tb \
	       $(BENCH_CELLS) $$$$dir/src/models/fakeregfile_128x64.sv $$$$dir/src/models/fakeram7_256x32.sv $$$$files \
	       > $$$$dir/build.log 2>&1; then \
	    echo "$(1) bench-fault $$$$name: FAIL (does not build, see $$$$dir/build.log)"; failed=$$$$((failed + 1)); continue; fi; \
	  fi; \
	  $$$$dir/mca_tb +test=$$$$run +period_ns=0.8 > $$$$dir/$$$$run.log 2>&1 || true; \
	  if grep -qF "$$$$says" $$$$dir/$$$$run.log; then \
	    echo "$(1) bench-fault $$$$name: $$$$run fails with \"$$$$says\", as it must"; \
	  else echo "$(1) bench-fault $$$$name: FAIL ($$$$run did not report \"$$$$says\", see $$$$dir/$$$$run.log)"; failed=$$$$((failed + 1)); fi; \
	done; \
	exit $$$$failed
endef

$(foreach rev,$(ECO_BUILT),$(eval $(call content_stamp,$(rev)-src,$(ECO_BASE_FILES) $(foreach link,$(call eco_chain,$(rev)),eco/$(link).patch),$(rev))))
$(foreach rev,$(ECO_BUILT),$(eval $(call eco_revision,$(rev),$(ECO_PARENT_$(rev)))))
