# Release 1.1 as a functional ECO on the routed database of release 1.0.
# rtl/, tb/ and model/ stay those of 1.0; the patches of eco/1_1 are applied
# to a copy under build/renamer_1_1/src, which the 1.1 synthesis and the
# sign-off configuration signoff/renamer_1_1.toml read.
ECO11_LEVEL := build/renamer_1_1
ECO11_SOURCE := $(ECO11_LEVEL)/src
ECO11_PATCHES := $(sort $(wildcard eco/1_1/*.patch))
ECO11_SYNTH_BUILD := $(BUILD)/eco_1_1_synth
ECO11_SYNTH := $(ECO11_SYNTH_BUILD)/results/asap7/renamer/base/1_2_yosys.v

.PHONY: eco-1.1-source eco-1.1-synth

eco-1.1-source: $(ECO11_SOURCE)/design.json

# the copy is made again whenever 1.0's sources or a patch change
$(ECO11_SOURCE)/design.json: design.json $(ECO11_PATCHES) eco/1_1/design_json.py $(wildcard rtl/*.sv tb/*.sv model/*)
	rm -rf $(ECO11_SOURCE)
	mkdir -p $(ECO11_SOURCE)
	cp -r rtl tb model $(ECO11_SOURCE)/
	for patch in $(ECO11_PATCHES); do patch -d $(ECO11_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/1_1/design_json.py design.json $(ECO11_SOURCE) > $@.new
	mv $@.new $@

# synthesis of the patched RTL by the flow's own synthesis step, in a build
# of its own; it gives files.synth of the 1.1 sign-off and the cones that
# the layout ECO copies
eco-1.1-synth: $(ECO11_LEVEL)/synth.v

$(ECO11_SYNTH): $(ECO11_SOURCE)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO11_SYNTH_BUILD) NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO11_SOURCE)/rtl/*.sv)))"

$(ECO11_LEVEL)/synth.v: $(ECO11_SYNTH)
	cp $< $@

# The logic difference of the APB registers between 1.0's synthesis and the
# patched RTL's, proved output by output, and the new cones that make it.
# The layout edit copies those cones onto the routed database of 1.0 (its
# hand-off database, the closing ECO's) with flow/eco.tcl, and the final
# stage runs again as a flow variant of its own.
ECO11_WORK := $(BUILD)/eco_1_1
ECO11_RESULTS := $(BUILD)/results/asap7/renamer/eco_1_1
ECO11_LOGS := $(BUILD)/logs/asap7/renamer/base

.PHONY: eco-1.1 eco-1.1-diff

eco-1.1-diff: $(ECO11_WORK)/cones.json

# 1.0's files are checked for, never named as prerequisites, so that no rule
# here can remake a stage of 1.0
$(ECO11_WORK)/cones.json: $(ECO11_LEVEL)/synth.v eco/1_1/logic_diff.py
	@test -s $(RESULTS)/1_2_yosys.v || { echo "eco-1.1: $(RESULTS)/1_2_yosys.v is missing, build 1.0 first"; exit 1; }
	mkdir -p $(ECO11_WORK)
	python3 eco/1_1/logic_diff.py --old $(RESULTS)/1_2_yosys.v --new $(ECO11_LEVEL)/synth.v --instance u_apb_regs \
		--liberty $(SLOW_LIBS) --work $(ECO11_WORK)/diff --out $@.new | tee $(ECO11_WORK)/logic_diff.log
	mv $@.new $@

eco-1.1: $(ECO11_LEVEL)/final.gds

$(RESULTS)/5_4_eco_1_1.odb: $(ECO11_WORK)/cones.json eco/1_1/edits.tcl
	@for file in $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.spef; do \
		test -s $$file || { echo "eco-1.1: $$file is missing, build 1.0 and its closing ECO first"; exit 1; }; done
	rm -f $(ECO11_WORK)/extra_nets.txt
	@for attempt in 1 2 3 4; do \
		echo "eco-1.1: attempt $$attempt"; \
		if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1_1 \
			ECO_IN=$(WORK)/results/asap7/renamer/eco/5_route.odb ECO_OUT=$(WORK)/results/asap7/renamer/base/5_4_eco_1_1.odb \
			ECO_SPEF=$(WORK)/results/asap7/renamer/eco/6_final.spef ECO_SDC=$(CURDIR)/$(SDC) ECO_WORK=$(WORK)/eco_1_1 \
			ECO_EDITS=$(CURDIR)/eco/1_1/edits.tcl ECO_CONES=$(WORK)/eco_1_1/cones.json; then break; fi; \
		cp $(ECO11_LOGS)/5_4_eco_1_1.log $(ECO11_WORK)/5_4_eco_1_1_attempt$$attempt.log; \
		grep -q "^eco: DRT-1231 at .* added to" $(ECO11_LOGS)/5_4_eco_1_1.log && test $$attempt -lt 4 || \
			{ grep "^eco: " $(ECO11_LOGS)/5_4_eco_1_1.log; exit 1; }; \
	done
	grep "^eco: " $(ECO11_LOGS)/5_4_eco_1_1.log

$(ECO11_RESULTS)/6_final.gds: $(RESULTS)/5_4_eco_1_1.odb
	mkdir -p $(ECO11_RESULTS)
	cp $(RESULTS)/5_4_eco_1_1.odb $(ECO11_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO11_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco_1_1 do-finish do-gds

$(ECO11_LEVEL)/final.gds: $(ECO11_RESULTS)/6_final.gds $(ECO11_LEVEL)/synth.v
	cp $(ECO11_RESULTS)/6_final.odb $(ECO11_LEVEL)/final.odb
	cp $(ECO11_RESULTS)/6_final.gds $(ECO11_LEVEL)/final.gds

# hand-off views of 1.1, written from the ECO's database by the same rules as 1.0's
.PHONY: handoff-1.1

handoff-1.1:
	$(MAKE) --no-print-directory handoff BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) HANDOFF_RESULTS=$(ECO11_RESULTS) HANDOFF=$(BUILD)/handoff_1_1

# 1.0's synthesis against itself must fail the logic comparison: no output differs
.PHONY: eco-1.1-diff-case

eco-1.1-diff-case:
	@test -s $(RESULTS)/1_2_yosys.v || { echo "eco-1.1-diff-case: $(RESULTS)/1_2_yosys.v is missing, build 1.0 first"; exit 1; }
	@mkdir -p $(BUILD)/cases
	@if python3 eco/1_1/logic_diff.py --old $(RESULTS)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v --instance u_apb_regs \
		--liberty $(SLOW_LIBS) --work $(BUILD)/cases/logic_diff --out $(BUILD)/cases/logic_diff.json > $(BUILD)/cases/logic_diff.log 2>&1; then \
		echo "eco-1.1-diff-case: 1.0 against itself passed"; exit 1; fi
	@grep "no output or register input of the module differs" $(BUILD)/cases/logic_diff.log || \
		{ echo "eco-1.1-diff-case: failed for another reason"; tail -n 5 $(BUILD)/cases/logic_diff.log; exit 1; }
	@echo "eco-1.1-diff-case: failed as expected"

# 1.0's deliberate RTL bugs with their paths moved to the patched copy, for
# the [[fault]] entries of signoff/renamer_1_1.toml
ECO11_FAULTS := stall_after_refusal restore_not_cancelled early_counter_load resend_on_seen_reset

.PHONY: eco-1.1-faults

eco-1.1-faults: $(foreach fault,$(ECO11_FAULTS),tests/faults/$(fault)_1_1.patch)

tests/faults/%_1_1.patch: tests/faults/%.patch
	sed -e '/^--- a\/rtl\//,$$!{/^$$/i\' -e 'Written by make eco-1.1-faults from tests/faults/$*.patch, with its paths moved to the patched copy of release 1.1.' -e '}' \
		-e 's|^--- a/rtl/|--- a/build/renamer_1_1/src/rtl/|' -e 's|^+++ b/rtl/|+++ b/build/renamer_1_1/src/rtl/|' $< > $@
