FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8

BUILD ?= build/flow
WORK := $(CURDIR)/$(BUILD)
CELLS := $(BUILD)/cells
PLAN := $(BUILD)/plan
RESULTS := $(BUILD)/results/asap7/renamer/base
LOGS := $(BUILD)/logs/asap7/renamer/base
REPORTS := $(BUILD)/reports/asap7/renamer/base

DONT_USE := $(CELLS)/dont_use.txt
RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SDC := flow/constraints/renamer.sdc
SIGNOFF_CONFIG := signoff/renamer.toml
PLACED ?= $(RESULTS)/3_place.odb

# cells the flow avoids on top of the yield list: DFFHQx4 has no scan twin,
# and flops and clock gates stay LVT
FLOW_DONT_USE := DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R
REQUIRED_CELLS := SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) PLAN_DIR=$(CURDIR)/$(PLAN) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(shell cat $(DONT_USE)) $(FLOW_DONT_USE)"

OPENROAD_PYTHON = openroad -python -exit -no_splash

.PHONY: ci bumps handoff cells synth floorplan global-place place cts global-route route eco eco-signoff final early check-floorplan check-floorplan-case \
	count-excluded count-excluded-case eco-dont-use-case vt-share vt-share-case check-place ir-floorplan ir-floorplan-case picture model signoff clean

ci:
	bash .ci/checks.sh

# A stage is redone when the content of its inputs changes: each stage
# depends on a stamp holding the checksums of its own files, and a stamp is
# rewritten only when a checksum differs. The flow's steps are then called
# by their do- targets, so that ORFS does not judge by dates either.
STAMPS := $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,cells,scripts/cell_list.py))
$(eval $(call stamp,synth,$(RTL) flow/config.mk flow/stages/synth.mk))
$(eval $(call stamp,sdc,$(SDC)))
$(eval $(call stamp,floorplan,flow/stages/floorplan.mk flow/floorplan.py flow/pins.py flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl))
$(eval $(call stamp,place,flow/stages/place.mk flow/clusters.tcl flow/scan_enable.tcl flow/scan_stitch.tcl flow/global_connect.tcl))
$(eval $(call stamp,cts,flow/stages/cts.mk flow/clusters.tcl flow/scan_enable.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/clock_pins.tcl))
$(eval $(call stamp,route,flow/stages/route.mk flow/grt_slew.tcl flow/global_connect.tcl))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_open.tcl))
$(eval $(call stamp,final,flow/final_pre.tcl))

.PHONY: FORCE
FORCE:

cells: $(DONT_USE)

$(DONT_USE): $(STAMPS)/cells.sum
	python3 scripts/cell_list.py --out $(CELLS) --require $(REQUIRED_CELLS)

# synthesis
synth: $(RESULTS)/1_synth.odb
	python3 scripts/count_excluded.py --list $(DONT_USE) $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(DONT_USE) $(STAMPS)/synth.sum
	$(ORFS) clean_synth synth

# a constraint change needs only the database step, not Yosys again
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.sum
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, scan swap and power grid
$(PLAN)/plan.json: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(OPENROAD_PYTHON) flow/floorplan.py $(RESULTS)/1_synth.odb $(PLAN)

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(PLAN)/plan.json $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# placement, with the scan stitch after the first global placement
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree with setup and hold repair, then routing and GDS
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: the edits of ECO_EDITS, with only new and
# resized cells legalised and only their nets routed again, then the final
# stage as a flow variant of its own, and sign-off against the start
ECO_EDITS ?= tests/cases/eco_hold_and_size.tcl
ECO_RESULTS := $(BUILD)/results/asap7/renamer/eco
ECO_LEVEL := build/renamer_eco

eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.sum $(ECO_EDITS)
	mkdir -p $(BUILD)/eco
	rm -f $(BUILD)/eco/extra_nets.txt
	@for attempt in 1 2 3 4; do \
		echo "eco: attempt $$attempt"; \
		if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
			ECO_IN=$(WORK)/results/asap7/renamer/base/5_route.odb ECO_OUT=$(WORK)/results/asap7/renamer/base/5_4_eco.odb \
			ECO_SPEF=$(WORK)/results/asap7/renamer/base/6_final.spef ECO_SDC=$(CURDIR)/$(SDC) ECO_WORK=$(WORK)/eco \
			ECO_EDITS=$(CURDIR)/$(ECO_EDITS); then break; fi; \
		cp $(LOGS)/5_4_eco.log $(BUILD)/eco/5_4_eco_attempt$$attempt.log; \
		grep -q "^eco: DRT-1231 at .* added to" $(LOGS)/5_4_eco.log && test $$attempt -lt 4 || \
			{ grep "^eco: " $(LOGS)/5_4_eco.log; exit 1; }; \
	done
	grep "^eco: " $(LOGS)/5_4_eco.log

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/5_4_eco.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

$(ECO_LEVEL)/final.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LEVEL)
	cp $(RESULTS)/1_2_yosys.v $(ECO_LEVEL)/synth.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LEVEL)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LEVEL)/final.gds

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

# the level's files as sign-off reads them
LEVEL := build/renamer

$(LEVEL)/final.gds: $(RESULTS)/6_final.gds
	mkdir -p $(LEVEL)
	cp $(RESULTS)/1_2_yosys.v $(LEVEL)/synth.v
	cp $(RESULTS)/6_final.odb $(LEVEL)/final.odb
	cp $(RESULTS)/6_final.gds $(LEVEL)/final.gds

# kept below LEVEL, since a prerequisite is expanded where its rule is read
eco-signoff: $(ECO_LEVEL)/final.gds $(LEVEL)/final.gds
	python3 scripts/count_excluded.py --list $(DONT_USE) $(ECO_RESULTS)/6_final.odb
	python3 scripts/count_excluded.py --list $(DONT_USE) $(ECO_RESULTS)/6_final.v
	signoff run signoff/renamer_eco.toml -j $(NUM_CORES) --only routing,antenna,drc,lvs,frozen,timing --out build/signoff/renamer_eco

# hand-off views of a finished build: GDS, netlist, SPEF, SDC for each mode,
# LEF abstract, Liberty at SS and FF and the cell list. The final stage's
# files are checked for, not rebuilt, so that a flow script changed since
# the build does not start the flow again under it. Each abstract is
# written in an openroad session of its own, and a view is copied into
# the folder only once its check has passed.
# the hand-off database is that of the closing ECO (make signoff, or make
# eco ECO_EDITS=eco/signoff_misses.tcl and its final stage), or HANDOFF_RESULTS=$(RESULTS)
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FINAL := $(addprefix $(HANDOFF_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) $(CELLS)/dont_use.txt $(CELLS)/removed.tsv
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,renamer.gds renamer.v renamer.spef renamer_func.sdc renamer_shift.sdc \
	renamer.lef renamer_slow_max.lib renamer_slow_min.lib renamer_fast_max.lib renamer_fast_min.lib cell_list.py dont_use.txt removed.tsv)
HANDOFF_DEF = $(if $(wildcard $(HANDOFF_RESULTS)/6_final.def),$(HANDOFF_RESULTS)/6_final.def,$(HANDOFF_WORK)/6_final.def)
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_SESSION = openroad -exit -no_splash -threads $(NUM_CORES)
HANDOFF_FAST_LIBS = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
HANDOFF_LIBS = HANDOFF_SLOW_LIBS="$(SLOW_LIBS)" HANDOFF_FAST_LIBS="$(HANDOFF_FAST_LIBS)"

# ports whose arcs the run record lists (Runs, Hand-off views), a few of each interface
HANDOFF_SHOWN := dec0_valid[0] dec0_uop_credit[0] alloc_valid[0] alloc_ready retire_valid[0] retire_tag[0] \
	redirect_valid redirect_checkpoint[0] apb_psel apb_paddr[2] apb_prdata[31]

.PHONY: handoff-final check-lef-pins-case check-timing-model-case
.SECONDARY: $(addprefix $(HANDOFF_WORK)/,renamer_func.sdc renamer_shift.sdc) \
	$(foreach corner,slow fast,$(addprefix $(HANDOFF_WORK)/renamer_$(corner)_,nominal.lib max.lib min.lib))

handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	cat $(addprefix $(HANDOFF_WORK)/,renamer_slow_max.arcs renamer_slow_min.arcs renamer_fast_max.arcs renamer_fast_min.arcs)
	ls -l $(HANDOFF)

# views of an earlier run go first, so that none is left that this run did not write
handoff-final:
	@for file in $(HANDOFF_FINAL); do \
		test -s $$file || { echo "handoff: $$file is missing or empty, run make signoff BUILD=$(BUILD) first"; exit 1; }; done
	rm -f $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_WORK)

# the final stage's views; its netlist is written without the physical-only cells
$(HANDOFF)/renamer.gds: handoff-final
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF)/renamer.v: handoff-final
	@if grep -qE "^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_" $(HANDOFF_RESULTS)/6_final.v; then \
		echo "handoff: $(HANDOFF_RESULTS)/6_final.v holds fill, decap or tap cells"; exit 1; fi
	@grep -q "^ *SDFHx1_ASAP7_75t_L " $(HANDOFF_RESULTS)/6_final.v && grep -q " clkbuf_" $(HANDOFF_RESULTS)/6_final.v || \
		{ echo "handoff: $(HANDOFF_RESULTS)/6_final.v lacks the scan flops or the clock tree"; exit 1; }
	cp $(HANDOFF_RESULTS)/6_final.v $@

# ASAP7 has one extraction rule set, so the one SPEF serves SS and FF
$(HANDOFF)/renamer.spef: handoff-final
	cp $(HANDOFF_RESULTS)/6_final.spef $@

# the cell-list script with the list and removal report that it wrote for this build
$(HANDOFF)/cell_list.py: handoff-final
	cp scripts/cell_list.py $@

$(HANDOFF)/dont_use.txt $(HANDOFF)/removed.tsv: $(HANDOFF)/%: handoff-final
	cp $(CELLS)/$* $@

# SDC of each mode, resolved from the flow's on the routed database, then
# read once with the hand-off netlist and SPEF; any warning fails it
$(HANDOFF_WORK)/renamer_%.sdc: handoff-final
	HANDOFF_SDC_SOURCE=$(SDC) HANDOFF_SDC_MODE=$* HANDOFF_SDC_OUT=$@ HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
		HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_LIBS) $(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $@.log 2>&1 || \
		{ tail -n 5 $@.log; exit 1; }
	grep "^handoff_sdc: " $@.log

$(HANDOFF)/renamer_%.sdc: $(HANDOFF_WORK)/renamer_%.sdc $(HANDOFF)/renamer.v $(HANDOFF)/renamer.spef
	HANDOFF_SDC=$< HANDOFF_NETLIST=$(HANDOFF)/renamer.v HANDOFF_SPEF=$(HANDOFF)/renamer.spef HANDOFF_TRACE_PORTS=scan_en \
		$(HANDOFF_LIBS) sta -no_splash -threads $(NUM_CORES) -exit scripts/check_handoff_sdc.tcl > $<.check 2>&1 || \
		{ tail -n 5 $<.check; exit 1; }
	@grep -q "^check_handoff_sdc: done" $<.check || { tail -n 5 $<.check; echo "handoff: the check of $< did not end"; exit 1; }
	@if sed -n '/^check_handoff_sdc: reading/,/^check_handoff_sdc: read /p' $<.check | grep -E "^Warning|^Error|\[WARNING|\[ERROR"; then \
		echo "handoff: $< names an object that the hand-off netlist does not have"; exit 1; fi
	@grep "^worst slack" $<.check
	cp $< $@

# LEF abstract, held to the pin plan and to the final DEF
$(HANDOFF_WORK)/renamer.lef: handoff-final
	echo "read_db $(HANDOFF_RESULTS)/6_final.odb; write_abstract_lef -bloat_occupied_layers $@" > $(HANDOFF_WORK)/abstract.tcl
	$(HANDOFF_SESSION) $(HANDOFF_WORK)/abstract.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

$(HANDOFF_WORK)/6_final.def: handoff-final
	echo "read_db $(HANDOFF_RESULTS)/6_final.odb; write_def $@" > $(HANDOFF_WORK)/def.tcl
	$(HANDOFF_SESSION) $(HANDOFF_WORK)/def.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

$(HANDOFF)/renamer.lef: $(HANDOFF_WORK)/renamer.lef $(HANDOFF_DEF)
	python3 scripts/check_lef_pins.py --lef $< --def $(HANDOFF_DEF) --plan flow/pins.py --tech-lef $(HANDOFF_TECH_LEF)
	cp $< $@

# Nominal model of the function mode, one corner a session, from a hand-off
# SDC without a driving cell on the clock ports, and the routed arcs of every
# port at the same corner
$(HANDOFF_WORK)/renamer_%_nominal.lib: $(HANDOFF)/renamer_func.sdc
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(HANDOFF_FAST_LIBS))" HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
		HANDOFF_SDC=$< HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_LIB_OUT=$@ HANDOFF_ARCS_OUT=$(HANDOFF_WORK)/renamer_$*_routed.tsv \
		$(HANDOFF_SESSION) scripts/handoff_model.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	grep "^handoff_model: " $@.log

# late (max) and early (min) views, each arc moved onto its routed path with
# the SDC's derates
$(HANDOFF_WORK)/renamer_%_max.lib $(HANDOFF_WORK)/renamer_%_min.lib: $(HANDOFF_WORK)/renamer_%_nominal.lib
	python3 scripts/bound_timing_model.py --nominal $< --routed $(HANDOFF_WORK)/renamer_$*_routed.tsv \
		--sdc $(HANDOFF)/renamer_func.sdc --corner $* --max $(HANDOFF_WORK)/renamer_$*_max.lib --min $(HANDOFF_WORK)/renamer_$*_min.lib

# each view held to the routed arcs of its corner
$(HANDOFF)/renamer_%.lib: $(HANDOFF_WORK)/renamer_%.lib
	python3 scripts/check_timing_model.py --liberty $< --routed $(HANDOFF_WORK)/renamer_$(firstword $(subst _, ,$*))_routed.tsv \
		--sdc $(HANDOFF)/renamer_func.sdc --corner $(firstword $(subst _, ,$*)) --view $(lastword $(subst _, ,$*)) \
		--show $(foreach port,$(HANDOFF_SHOWN),'$(port)') > $(HANDOFF_WORK)/renamer_$*.arcs || { cat $(HANDOFF_WORK)/renamer_$*.arcs; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/renamer_$*.arcs
	cp $< $@

# a copy of the hand-off LEF with one decode pin moved into the other
# cluster's half of the north edge must fail the LEF pin check
check-lef-pins-case:
	@test -s $(HANDOFF)/renamer.lef || { echo "check-lef-pins-case: $(HANDOFF)/renamer.lef is missing, run make handoff first"; exit 1; }
	python3 tests/cases/moved_lef_pin.py $(HANDOFF)/renamer.lef $(BUILD)/cases/moved_lef_pin.lef
	@if python3 scripts/check_lef_pins.py --lef $(BUILD)/cases/moved_lef_pin.lef --def $(HANDOFF_DEF) --plan flow/pins.py \
		--tech-lef $(HANDOFF_TECH_LEF) > $(BUILD)/cases/moved_lef_pin.log 2>&1; then \
		echo "check-lef-pins-case: the moved pin passed"; exit 1; fi
	@grep "outside its plan region" $(BUILD)/cases/moved_lef_pin.log || \
		{ echo "check-lef-pins-case: failed for another reason"; tail -n 5 $(BUILD)/cases/moved_lef_pin.log; exit 1; }
	@grep "in the final DEF" $(BUILD)/cases/moved_lef_pin.log
	@echo "check-lef-pins-case: failed as expected"

# a copy of the late SS view with the rising setup arc of alloc_ready 1 ps
# short must fail the model check
check-timing-model-case:
	@test -s $(HANDOFF)/renamer_slow_max.lib && test -s $(HANDOFF_WORK)/renamer_slow_routed.tsv || \
		{ echo "check-timing-model-case: $(HANDOFF)/renamer_slow_max.lib or its routed arcs are missing, run make handoff first"; exit 1; }
	mkdir -p $(BUILD)/cases
	python3 tests/cases/shortened_model_arc.py $(HANDOFF)/renamer_slow_max.lib $(BUILD)/cases/shortened_model_arc.lib alloc_ready
	@if python3 scripts/check_timing_model.py --liberty $(BUILD)/cases/shortened_model_arc.lib --routed $(HANDOFF_WORK)/renamer_slow_routed.tsv \
		--sdc $(HANDOFF)/renamer_func.sdc --corner slow --view max > $(BUILD)/cases/shortened_model_arc.log 2>&1; then \
		echo "check-timing-model-case: the shortened arc passed"; exit 1; fi
	@grep "alloc_ready setup rise: .* on the unsafe side" $(BUILD)/cases/shortened_model_arc.log || \
		{ echo "check-timing-model-case: failed for another reason"; tail -n 5 $(BUILD)/cases/shortened_model_arc.log; exit 1; }
	@grep "FAIL, 1 problems" $(BUILD)/cases/shortened_model_arc.log || \
		{ echo "check-timing-model-case: other arcs failed too"; tail -n 5 $(BUILD)/cases/shortened_model_arc.log; exit 1; }
	@echo "check-timing-model-case: failed as expected"

# bump feed points of this floorplan for the sign-off drop analysis
bumps: $(PLAN)/plan.json
	cp $(PLAN)/sources.toml signoff/bumps.toml

# checks
check-place: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl ODB_FILE=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb SDC_SOURCE=$(CURDIR)/$(SDC)

early: $(PLACED)
	@test -f $(SIGNOFF_CONFIG) || { echo "early: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED)

check-floorplan: $(PLACED)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED) --plan $(PLAN)/plan.json --config flow/config.mk \
		--floorplan $(RESULTS)/2_floorplan.odb

# a copy with one queue bank turned the wrong way must fail the floorplan check
check-floorplan-case: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/turned_bank.tcl ODB_FILE=$(CURDIR)/$(RESULTS)/3_place.odb CASE_ODB=$(WORK)/cases/turned_bank.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/cases/turned_bank.odb --plan $(PLAN)/plan.json --config flow/config.mk \
		> $(BUILD)/cases/turned_bank.log 2>&1; then \
		echo "check-floorplan-case: the turned bank passed"; exit 1; fi
	@grep "orientation" $(BUILD)/cases/turned_bank.log
	@echo "check-floorplan-case: failed as expected"

# static drop on the floorplan database, fed at the bump feed points
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
IR_FLOORPLAN = IR_ODB=$(FLOORPLAN_ODB) IR_LIMITS=signoff/renamer.limits.toml \
	openroad -no_init -no_splash -exit -threads 2 scripts/ir_floorplan.tcl

ir-floorplan: $(FLOORPLAN_ODB)
	IR_BUMPS=signoff/bumps.toml IR_WORK=$(BUILD)/ir_floorplan $(IR_FLOORPLAN)

# an empty bump list, pads half a mesh pitch off their straps and one feed
# point per rail in a corner must each fail
ir-floorplan-case: $(FLOORPLAN_ODB)
	@mkdir -p $(BUILD)/cases
	@for fault in empty:"lists no source for VDD" off_strap:"VDD sources are off the M9 straps" corner:"is over the limit"; do \
		name=$${fault%%:*}; expected=$${fault#*:}; \
		if IR_BUMPS=tests/cases/ir_$${name}_bumps.toml IR_WORK=$(BUILD)/cases/ir_$$name $(IR_FLOORPLAN) \
			> $(BUILD)/cases/ir_$$name.log 2>&1; then \
			echo "ir-floorplan-case: the $$name bump list passed"; exit 1; fi; \
		grep "$$expected" $(BUILD)/cases/ir_$$name.log || \
			{ echo "ir-floorplan-case: the $$name bump list failed for another reason"; tail -n 5 $(BUILD)/cases/ir_$$name.log; exit 1; }; \
	done
	@echo "ir-floorplan-case: failed as expected"

count-excluded: $(PLACED)
	python3 scripts/count_excluded.py --list $(DONT_USE) $(RESULTS)/1_2_yosys.v
	python3 scripts/count_excluded.py --list $(DONT_USE) $(RESULTS)/2_floorplan.odb
	python3 scripts/count_excluded.py --list $(DONT_USE) $(PLACED)

count-excluded-case: $(DONT_USE)
	@if python3 scripts/count_excluded.py --list $(DONT_USE) tests/cases/excluded_cells.v; then \
		echo "count-excluded-case: excluded cells were not found"; exit 1; fi
	@echo "count-excluded-case: failed as expected"

# One NAND2x1 driving sixteen INVx3 under a 320 ps slew limit, repaired by
# the closing ECO's command in a session opened as flow/eco.tcl opens its own.
# The driver must be resized and the netlist must hold no excluded cell.
eco-dont-use-case: $(DONT_USE)
	mkdir -p $(BUILD)/cases
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_dont_use_db.tcl RUN_LOG_NAME_STEM=eco_dont_use_db \
		CASE_VERILOG=$(CURDIR)/tests/cases/eco_dont_use.v CASE_ODB=$(CURDIR)/$(BUILD)/cases/eco_dont_use.odb > $(BUILD)/cases/eco_dont_use_db.log 2>&1 || \
		{ tail -n 5 $(BUILD)/cases/eco_dont_use_db.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_dont_use.tcl RUN_LOG_NAME_STEM=eco_dont_use \
		ECO_IN=$(CURDIR)/$(BUILD)/cases/eco_dont_use.odb ECO_SDC=$(CURDIR)/tests/cases/eco_dont_use.sdc CASE_NETLIST=$(CURDIR)/$(BUILD)/cases/eco_dont_use.v \
		> $(BUILD)/cases/eco_dont_use.log 2>&1 || { tail -n 5 $(BUILD)/cases/eco_dont_use.log; exit 1; }
	@grep "^eco-dont-use-case: driver" $(BUILD)/cases/eco_dont_use.log
	python3 scripts/count_excluded.py --list $(DONT_USE) $(BUILD)/cases/eco_dont_use.v
	@grep -qE "^ *NAND2x[0-9a-z]+_ASAP7_75t_[A-Z]+ +driver " $(BUILD)/cases/eco_dont_use.v || \
		{ echo "eco-dont-use-case: the driver is not in $(BUILD)/cases/eco_dont_use.v"; exit 1; }
	@if grep -qE "^ *NAND2x1_ASAP7_75t_L +driver " $(BUILD)/cases/eco_dont_use.v; then \
		echo "eco-dont-use-case: the driver was not resized"; exit 1; fi
	@echo "eco-dont-use-case: passed"

vt-share: $(PLACED)
	python3 scripts/vt_share.py $(PLACED)

# a netlist that is two thirds SLVT must fail the share count
vt-share-case:
	@if python3 scripts/vt_share.py tests/cases/slvt_heavy.v; then \
		echo "vt-share-case: the SLVT-heavy netlist passed"; exit 1; fi
	@echo "vt-share-case: failed as expected"

picture: $(RESULTS)/6_final.gds
	mkdir -p doc/figures
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_PNG=doc/figures/layout.png \
		xvfb-run -a -s "-screen 0 1600x1200x24" openroad -no_init -no_splash -exit flow/picture.tcl
	convert doc/figures/layout.png -resize 600x -colors 16 doc/figures/layout.png

model:
	@test -f model/Makefile || { echo "model: model/Makefile is missing"; exit 1; }
	$(MAKE) -C model

signoff:
	bash flow/signoff.sh

clean:
	rm -rf $(BUILD)

# any other target of the flow, such as flow-run RUN_SCRIPT=... or flow-gui_3_place
flow-%: $(DONT_USE)
	$(ORFS) $*

# own checks on the clock tree and the scan chains
ODB ?= $(RESULTS)/4_1_cts.odb
SPEF ?=
NETLIST ?= $(RESULTS)/6_final.v
SLOW_LIBS = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CLOCK_TREE = CLOCK_TREE_SDC=$(SDC) CLOCK_TREE_SPEF=$(SPEF) CLOCK_TREE_LIBS="$(SLOW_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash -threads 4 scripts/clock_tree.tcl

.PHONY: clock-tree clock-tree-case scan-shift scan-shift-case netlist

clock-tree:
	CLOCK_TREE_ODB=$(ODB) $(CLOCK_TREE)

# a copy with eight buffers ahead of four flops' clock pins must miss the skew
# limit, with one of those flops as the latest pin
clock-tree-case:
	mkdir -p $(BUILD)/cases
	CASE_ODB_IN=$(ODB) CASE_ODB_OUT=$(BUILD)/cases/late_clock_pins.odb \
		openroad -exit -no_splash tests/cases/late_clock_pins.tcl | tee $(BUILD)/cases/late_clock_pins.edit
	@if CLOCK_TREE_ODB=$(BUILD)/cases/late_clock_pins.odb $(CLOCK_TREE) > $(BUILD)/cases/late_clock_pins.log 2>&1; then \
		echo "clock-tree-case: the late clock pins passed"; exit 1; fi
	@grep -A 4 "^clock_tree: clk," $(BUILD)/cases/late_clock_pins.log
	@grep "clk skew .* is over" $(BUILD)/cases/late_clock_pins.log || \
		{ echo "clock-tree-case: failed, but not on skew"; tail -n 5 $(BUILD)/cases/late_clock_pins.log; exit 1; }
	@latest=$$(grep -A 1 "^  latest:" $(BUILD)/cases/late_clock_pins.log | sed -n 2p | awk '{print $$3}'); \
		tr -d '\\' < $(BUILD)/cases/late_clock_pins.edit | grep -qF "$$latest" || \
		{ echo "clock-tree-case: the latest pin $$latest is not one of the delayed flops"; exit 1; }
	@echo "clock-tree-case: failed as expected"

# flat Verilog of a database, e.g. make netlist ODB=build/flow/results/asap7/renamer/base/3_place.odb
netlist:
	mkdir -p $(BUILD)/netlists
	echo "read_db $(ODB); write_verilog $(BUILD)/netlists/$(basename $(notdir $(ODB))).v" > $(BUILD)/netlists/write.tcl
	openroad -exit -no_splash $(BUILD)/netlists/write.tcl

scan-shift:
	bash scripts/scan_shift.sh $(NETLIST)

# the whole small netlist must pass; a broken link, a closed clock gate, a
# flop of the wrong domain and a missing port must each fail
scan-shift-case:
	@mkdir -p $(BUILD)/cases
	@bash scripts/scan_shift.sh --work $(BUILD)/cases/scan_whole tests/cases/scan_whole.v > $(BUILD)/cases/scan_whole.log 2>&1 || \
		{ tail -n 5 $(BUILD)/cases/scan_whole.log; echo "scan-shift-case: the whole netlist failed"; exit 1; }
	@for fault in broken:"chain 3: broken after 1 flops" gated:"chain 8: .* samples wrong" \
		domain:"chain 23: .*observed length 4" port:"input port test_mode is missing"; do \
		name=$${fault%%:*}; expected=$${fault#*:}; \
		if bash scripts/scan_shift.sh --work $(BUILD)/cases/scan_$$name tests/cases/scan_$$name.v > $(BUILD)/cases/scan_$$name.log 2>&1; then \
			echo "scan-shift-case: the $$name netlist passed"; exit 1; fi; \
		grep -m 1 "$$expected" $(BUILD)/cases/scan_$$name.log || \
			{ echo "scan-shift-case: the $$name netlist failed for another reason"; tail -n 5 $(BUILD)/cases/scan_$$name.log; exit 1; }; \
	done
	@echo "scan-shift-case: failed as expected"
