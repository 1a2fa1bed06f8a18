# Tool command lines for the FRC flow; the root Makefile includes this file

GATESYN := gatesyn
# Runs repeat exactly at a fixed thread count, so trials side by side pin theirs.
FRC_THREADS ?= 8
LAYPNR := laypnr -threads $(FRC_THREADS) -no_splash -exit
EQCHECK := eqcheck

# laypnr reports an SDC object that matches nothing with these messages
SDC_MISSES := STA-0366|STA-0349|STA-0351|STA-0352|STA-0353|not found

# layout stage: $(call layout,STAGE,SCRIPT,INPUT[,ENVIRONMENT])
define layout
@mkdir -p $(FRC_LOGS) $(FRC_REPORTS)
@echo "== $(1)"
$(4) FRC_INPUT=$(3) $(LAYPNR) flow/$(2).tcl > $(FRC_LOGS)/$(1).log 2>&1 || { tail -20 $(FRC_LOGS)/$(1).log; exit 1; }
@grep -E "^(floorplan|scan_swap|scan_stitch|spares|cts|route|decaps|eco|fill):|ERROR|\[WARNING (STA|ODB)" $(FRC_LOGS)/$(1).log | head -20 || true
@grep -E "^(worst slack|tns)" $(FRC_LOGS)/$(1).log | tail -3 || true
endef
REPAIR_CORNERS = FRC_CORNERS="$(FRC_REPAIR_CORNERS)"

# The wide-macro derivative reads its data macro's view first (tools/w256.mk).
FRC_SYNTH_SCRIPT := tools/synth.tcl

$(FRC_RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(FRC_LOGS) $(FRC_REPORTS)
	FRC_MODE=func FRC_CORNER=slow $(GATESYN) $(FRC_SYNTH_SCRIPT) > $(FRC_LOGS)/1_synth.log 2>&1 || { tail -20 $(FRC_LOGS)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative)|SDC-0|Warning: \[(SDC|LIB)" $(FRC_LOGS)/1_synth.log || true
	python3 scripts/cell_mix.py $@ > $(FRC_REPORTS)/synth_mix.rpt
	@cat $(FRC_REPORTS)/synth_mix.rpt

$(FRC_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout,2_floorplan,$(FRC_FLOORPLAN_SCRIPT),$(FRC_RESULTS)/1_synth.v)

$(FRC_RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout,3_pdn,$(FRC_PDN_SCRIPT),$(FRC_RESULTS)/2_floorplan.odb)

$(FRC_RESULTS)/4_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call layout,4_scan_swap,scan_swap,$(FRC_RESULTS)/3_pdn.odb)

$(FRC_RESULTS)/5_global_place.odb: $(STAMPS)/global_place.sum
	$(call layout,5_global_place,place,$(FRC_RESULTS)/4_scan_swap.odb)

$(FRC_RESULTS)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call layout,6_scan_stitch,scan_stitch,$(FRC_RESULTS)/5_global_place.odb)

$(FRC_RESULTS)/7_place.odb: $(STAMPS)/place.sum
	$(call layout,7_place,repair,$(FRC_RESULTS)/6_scan_stitch.odb)

$(FRC_RESULTS)/8_cts.odb: $(STAMPS)/cts.sum
	$(call layout,8_cts,cts,$(FRC_RESULTS)/7_place.odb)

$(FRC_RESULTS)/clock_trunk.nets: $(FRC_RESULTS)/8_cts.odb
	@test -f $@

$(FRC_REPORTS)/9_scan_chains.rpt: $(FRC_RESULTS)/9_post_cts.odb
	@test -f $@

$(FRC_RESULTS)/9_post_cts.odb: $(STAMPS)/post_cts.sum
	$(call layout,9_post_cts,post_cts,$(FRC_RESULTS)/8_cts.odb,$(REPAIR_CORNERS))

$(FRC_RESULTS)/10_global_route.odb: $(STAMPS)/global_route.sum
	$(call layout,10_global_route,global_route,$(FRC_RESULTS)/9_post_cts.odb,$(REPAIR_CORNERS))

$(FRC_RESULTS)/11_route.odb: $(STAMPS)/route.sum
	$(call layout,11_route,detail_route,$(FRC_RESULTS)/10_global_route.odb)

# Shift goes first, at the fast corner alone: with both corners loaded the fast corner takes the
# slow clock latency behind the time-base mux and the aged derate, and its hold repair put about
# 1,600 buffers on paths that the fast corner alone finds met, some of them on functional setup paths.
$(FRC_RESULTS)/12_eco_shift.odb: $(STAMPS)/eco_shift.sum
	$(call layout,12_eco_shift,eco,$(FRC_RESULTS)/11_route.odb,FRC_CORNER=fast FRC_MODE=shift)

$(FRC_RESULTS)/12_eco_func.odb: $(STAMPS)/eco_func.sum
	$(call layout,12_eco_func,eco,$(FRC_RESULTS)/12_eco_shift.odb,$(REPAIR_CORNERS) FRC_MODE=func)

# The functional ECO moves the ports' reference and resizes cells, which took FRC-W's scan_in[3]
# from +13.8 ps of shift hold to -6.2 ps at sign-off. Shift hold is repaired once more at the fast
# corner, then shift slew at the slow corner, which no functional pass sees on the scan inputs.
$(FRC_RESULTS)/12_eco_recheck.odb: $(STAMPS)/eco_recheck.sum
	$(call layout,12_eco_recheck,eco,$(FRC_RESULTS)/12_eco_func.odb,FRC_CORNER=fast FRC_MODE=shift FRC_ECO_STAGE=12_eco_recheck \
	    FRC_ECO_REPAIR=hold)

$(FRC_RESULTS)/12_eco_slew.odb: $(STAMPS)/eco_slew.sum
	$(call layout,12_eco_slew,eco,$(FRC_RESULTS)/12_eco_recheck.odb,FRC_CORNER=slow FRC_MODE=shift FRC_ECO_STAGE=12_eco_slew \
	    FRC_ECO_REPAIR=slew)

$(FRC_RESULTS)/13_fill.odb: $(STAMPS)/final.sum
	$(call layout,13_fill,fill,$(FRC_RESULTS)/12_eco_slew.odb)

$(FRC_RESULTS)/final.def $(FRC_RESULTS)/final.v: $(FRC_RESULTS)/13_fill.odb
	@test -f $@

# GDS of the final DEF with the kit's cell layouts, merged by KLayout
GDS_LEFS = $(FRC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(FRC_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(FRC_MACROS),$(FRC_PLATFORM)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,R L SL,$(FRC_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FRC_RESULTS)/final.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $(FRC_RESULTS)/final.def --tech $(FRC_PLATFORM)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--cells $(gds)) --out $@ > $(FRC_LOGS)/gds.log 2>&1 || { tail -20 $(FRC_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(FRC_LOGS)/gds.log

# extracted parasitics of the final layout, for our clock checks
$(FINAL_DIR)/final.spef: $(FINAL_DIR)/stamps/extract.sum
	FRC_INPUT=$(FINAL_ODB) FRC_SPEF=$@ $(LAYPNR) flow/extract.tcl > $(FINAL_DIR)/logs/extract.log 2>&1 || { tail -20 $(FINAL_DIR)/logs/extract.log; exit 1; }

# Each clock check runs once for every corner and mode (or the modes given), and fails if any run does.
define clock_check
	@failed=0; for mode in $(or $(3),$(FRC_CHECK_MODES)); do for corner in $(FRC_CHECK_CORNERS); do \
	    FRC_MODE=$$mode FRC_CORNER=$$corner FRC_INPUT=$(FINAL_ODB) FRC_SPEF=$(FINAL_DIR)/final.spef FRC_REPORTS=$(FINAL_DIR)/reports $(2) \
	        $(LAYPNR) scripts/$(1).tcl > $(FINAL_DIR)/logs/$(1)_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E "^$(1):|rror" $(FINAL_DIR)/logs/$(1)_$${mode}_$$corner.log | head -8; \
	done; done; test $$failed = 0
endef

check-clock-slew: $(FINAL_DIR)/final.spef
	$(call clock_check,clock_slew,FRC_CLOCK_SLEW_LIMIT=$(FRC_CLOCK_SLEW_LIMIT))

check-clock-skew: $(FINAL_DIR)/final.spef
	$(call clock_check,clock_skew,FRC_SKEW_LIMIT=$(FRC_SKEW_LIMIT) FRC_INSERTION_LIMIT=$(FRC_INSERTION_LIMIT))

# Release of rst_n at the core synchronizer, recovery and removal from the port, in func mode at
# every corner. On constraints that bound rst_n by a plain maximum delay it must fail.
.PHONY: check-reset-release check-reset-release-bad
check-reset-release: $(FINAL_DIR)/final.spef
	$(call clock_check,reset_release,,func)

RESET_RELEASE_BAD := $(FINAL_DIR)/reset_release_bad
check-reset-release-bad: $(FINAL_DIR)/final.spef
	python3 tests/cases/reset_release_bad.py --sdc constraints/frc.sdc --out $(RESET_RELEASE_BAD)/frc.sdc
	! FRC_MODE=func FRC_CORNER=slow FRC_SDC=$(RESET_RELEASE_BAD)/frc.sdc FRC_INPUT=$(FINAL_ODB) FRC_SPEF=$(FINAL_DIR)/final.spef \
	    FRC_REPORTS=$(RESET_RELEASE_BAD) $(LAYPNR) scripts/reset_release.tcl > $(RESET_RELEASE_BAD)/reset_release.log 2>&1
	grep "^reset_release: FAIL" $(RESET_RELEASE_BAD)/reset_release.log

$(FRC_RESULTS)/%.def: $(FRC_RESULTS)/%.odb
	@test -f $@

# checks on the first global placement once its chains are stitched, in both modes
ci-flow: $(FRC_RESULTS)/6_scan_stitch.odb
	@mkdir -p $(FRC_LOGS)
	for mode in func shift; do \
	    FRC_MODE=$$mode FRC_INPUT=$< $(LAYPNR) flow/checks.tcl > $(FRC_LOGS)/ci_$$mode.log 2>&1 \
	        || { tail -30 $(FRC_LOGS)/ci_$$mode.log; exit 1; }; \
	    if grep -E "$(SDC_MISSES)" $(FRC_LOGS)/ci_$$mode.log; then \
	        echo "ci-flow: a constraint matches nothing in $$mode"; exit 1; \
	    fi; \
	    grep "^checks:" $(FRC_LOGS)/ci_$$mode.log; \
	done
	python3 $(FRC_FLOORPLAN_CHECK) --def $(FRC_RESULTS)/6_scan_stitch.def --platform $(FRC_PLATFORM) --stage global_place

# equivalence of the placed netlist with the RTL
REF_LIBS = $(sort $(wildcard $(abspath $(FRC_KIT))/lib/asap7sc7p5t_*_SS_*)) \
    $(foreach macro,$(FRC_MACROS),$(abspath $(FRC_KIT))/lib/$(macro).lib)
comma := ,

$(FRC_RESULTS)/ref.v: $(STAMPS)/synth.sum
	$(GATESYN) ref --top frc $(foreach lib,$(REF_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(FRC_RESULTS)/ref.findings -o $@ $(FRC_RTL) > $(FRC_LOGS)/ref.log 2>&1 || { tail -20 $(FRC_LOGS)/ref.log; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real
# folder behind build/, with its inputs one folder below.
equivalence: $(FRC_RESULTS)/7_place.odb $(FRC_RESULTS)/ref.v
	$(eval EQ := $(realpath $(FRC_RESULTS))/eq)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	FRC_INPUT=$(FRC_RESULTS)/7_place.odb FRC_NETLIST=$(EQ)/scan.v $(LAYPNR) tools/netlist.tcl > $(FRC_LOGS)/eq_netlist.log 2>&1
	python3 tools/remove_ports.py $(EQ)/scan.v $(EQ)/in/net.v scan_out
	cp $(FRC_RESULTS)/ref.v $(FRC_RESULTS)/ref.v.boxes $(EQ)/in/
	cp -r $(FRC_RESULTS)/synth_stages $(EQ)/in/synth_stages
	sed "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(REF_LIBS),'$(lib)'))|" tools/eqcheck.yaml > $(EQ)/job.yaml
	cd $(EQ) && $(EQCHECK) --config job.yaml

# timing and size of the placed design in one mode
report: $(FRC_RESULTS)/7_place.odb
	FRC_INPUT=$< $(LAYPNR) flow/report.tcl > $(FRC_LOGS)/report_$(FRC_MODE).log 2>&1 || { tail -20 $(FRC_LOGS)/report_$(FRC_MODE).log; exit 1; }
	@grep -E "^report:|^Design area|^tns|^worst" $(FRC_LOGS)/report_$(FRC_MODE).log

# timing of the final layout on its extracted parasitics, in each mode at the slow and fast corners
report-final: $(FINAL_DIR)/final.spef
	@for mode in func shift; do for corner in slow fast; do \
	    FRC_MODE=$$mode FRC_CORNER=$$corner FRC_TREE=1 FRC_INPUT=$(FINAL_ODB) FRC_SPEF=$(FINAL_DIR)/final.spef \
	        FRC_REPORTS=$(FINAL_DIR)/reports $(LAYPNR) flow/report.tcl > $(FINAL_DIR)/logs/report_final_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(FINAL_DIR)/logs/report_final_$${mode}_$$corner.log; exit 1; }; \
	    echo "== $$mode $$corner"; grep -E "^report:|^tns|^worst" $(FINAL_DIR)/logs/report_final_$${mode}_$$corner.log; \
	done; done

# Pictures of the placed design, with and without the power grid. OpenROAD draws them
# without a window, where display controls are not available, so the grid is left out of a copy.
images: $(FRC_RESULTS)/7_place.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(FRC_RESULTS)/7_place_cells.def
	FRC_IMAGE_WIDTH=1600 FRC_IMAGE_DEF=$(FRC_RESULTS)/7_place_cells.def FRC_IMAGE_PNG=$(abspath $(FRC_REPORTS))/7_place_cells.png FRC_IMAGE_MACROS="$(FRC_MACROS)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FRC_LOGS)/image.log 2>&1
	FRC_IMAGE_WIDTH=1600 FRC_IMAGE_DEF=$< FRC_IMAGE_PNG=$(abspath $(FRC_REPORTS))/7_place_grid.png FRC_IMAGE_MACROS="$(FRC_MACROS)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl >> $(FRC_LOGS)/image.log 2>&1
	rm $(FRC_RESULTS)/7_place_cells.def

# hand-off views of the final layout, at the grade whose clk period (ps) HANDOFF_PERIOD gives
HANDOFF ?= build/handoff
HANDOFF_PERIOD ?= $(FRC_CLK_PERIOD)
HANDOFF_CORNERS := ss tt ff
corner_of_ss := slow
corner_of_tt := typical
corner_of_ff := fast
HANDOFF_VIEWS := $(HANDOFF)/frc.gds $(HANDOFF)/frc.lef $(HANDOFF)/frc.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frc_$(corner).lib $(HANDOFF)/frc_$(corner).spef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frc_shift_$(corner).lib) \
    $(HANDOFF)/frc_func.sdc $(HANDOFF)/frc_shift.sdc \
    $(HANDOFF)/frc_scan.json $(HANDOFF)/frc_kit.txt $(HANDOFF)/tighten.py \
    $(HANDOFF)/frc_trunk_layers.rpt $(HANDOFF)/trunk_layers.py

.PHONY: handoff handoff-bad
handoff: $(HANDOFF_VIEWS)
	python3 scripts/check_handoff.py $(HANDOFF) --def $(FINAL_DIR)/final.def --clk-period $(HANDOFF_PERIOD)

# The hand-off check must reject every bad folder that the case script makes from the good views,
# each with the message that cases.txt gives for it.
HANDOFF_BAD := $(HANDOFF)_bad
handoff-bad: $(HANDOFF_VIEWS)
	python3 tests/cases/handoff_bad.py --views $(HANDOFF) --out $(HANDOFF_BAD)
	@passed=""; while IFS=$$'\t' read -r case message; do \
	    if python3 scripts/check_handoff.py $(HANDOFF_BAD)/$$case --def $(FINAL_DIR)/final.def --clk-period $(HANDOFF_PERIOD) \
	        > $(HANDOFF_BAD)/$$case.out; then \
	        passed="$$passed $$case"; \
	    elif ! grep -m1 -E "FAIL $$message" $(HANDOFF_BAD)/$$case.out; then \
	        passed="$$passed $$case"; \
	    fi; \
	done < $(HANDOFF_BAD)/cases.txt; \
	if [ -n "$$passed" ]; then echo "handoff-bad: not rejected as expected:$$passed"; exit 1; fi; \
	echo "handoff-bad: every bad folder rejected"

$(HANDOFF)/frc_scan.json: $(FINAL_DIR)/final.v $(FRC_REPORTS)/9_scan_chains.rpt scripts/scan_description.py
	@mkdir -p $(@D)
	python3 scripts/scan_description.py --chains $(FRC_REPORTS)/9_scan_chains.rpt --netlist $< -o $@

$(HANDOFF)/frc_kit.txt: $(FRC_KIT)/derates.tcl scripts/kit_summary.py
	@mkdir -p $(@D)
	python3 scripts/kit_summary.py --platform $(FRC_PLATFORM) --kit $(FRC_KIT) -o $@

$(HANDOFF)/frc_trunk_layers.rpt: $(FINAL_DIR)/final.def $(FRC_RESULTS)/clock_trunk.nets scripts/trunk_layers.py
	@mkdir -p $(@D)
	python3 scripts/trunk_layers.py --def $< --nets $(FRC_RESULTS)/clock_trunk.nets --share $(FRC_TRUNK_SHARE) > $@
	@tail -1 $@

$(HANDOFF)/tighten.py: kit/tighten.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/trunk_layers.py: scripts/trunk_layers.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frc.gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frc.v: $(FINAL_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# timed from a copy of the constraints without set_driving_cell.
$(HANDOFF)/work/frc_views.sdc: constraints/frc.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One session a corner and mode, because with several corners loaded the fast view gets the
# slow clock to output. The slow functional session also writes the abstract.
$(HANDOFF)/frc_%.lib: $(FINAL_ODB) $(HANDOFF)/work/frc_views.sdc flow/handoff.tcl $(SETUP)
	@mkdir -p $(FINAL_DIR)/logs $(HANDOFF)/work
	FRC_CLK_PERIOD=$(HANDOFF_PERIOD) FRC_MODE=func FRC_CORNER=$(corner_of_$*) FRC_VIEW=$* FRC_SDC=$(HANDOFF)/work/frc_views.sdc FRC_HANDOFF=$(HANDOFF) \
	    FRC_INPUT=$< $(if $(filter ss,$*),FRC_ABSTRACT=1) $(LAYPNR) flow/handoff.tcl > $(FINAL_DIR)/logs/handoff_$*.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/logs/handoff_$*.log; exit 1; }
	@grep -A6 "^Endpoint" $(FINAL_DIR)/logs/handoff_$*.log | grep m_axis_tvalid || true

$(HANDOFF)/frc_shift_%.lib: $(FINAL_ODB) $(HANDOFF)/work/frc_views.sdc flow/handoff.tcl $(SETUP)
	@mkdir -p $(FINAL_DIR)/logs $(HANDOFF)/work
	FRC_CLK_PERIOD=$(HANDOFF_PERIOD) FRC_MODE=shift FRC_CORNER=$(corner_of_$*) FRC_VIEW=shift_$* FRC_SDC=$(HANDOFF)/work/frc_views.sdc \
	    FRC_HANDOFF=$(HANDOFF) FRC_INPUT=$< $(LAYPNR) flow/handoff.tcl > $(FINAL_DIR)/logs/handoff_shift_$*.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/logs/handoff_shift_$*.log; exit 1; }

$(HANDOFF)/frc_%.spef: $(HANDOFF)/frc_%.lib
	cp $(HANDOFF)/work/frc_$*.spef $@

$(HANDOFF)/frc.lef: $(HANDOFF)/frc_ss.lib scripts/lef_keepout.py $(FINAL_DIR)/final.def
	python3 scripts/lef_keepout.py $(HANDOFF)/work/frc_abstract.lef --def $(FINAL_DIR)/final.def -o $@

$(HANDOFF)/frc_%.sdc: $(FINAL_ODB) flow/handoff_sdc.tcl $(SETUP)
	@mkdir -p $(FINAL_DIR)/logs $(@D)
	FRC_CLK_PERIOD=$(HANDOFF_PERIOD) FRC_MODE=$* FRC_CORNER=slow FRC_HANDOFF=$(HANDOFF) FRC_INPUT=$< $(LAYPNR) flow/handoff_sdc.tcl \
	    > $(FINAL_DIR)/logs/handoff_sdc_$*.log 2>&1 || { tail -20 $(FINAL_DIR)/logs/handoff_sdc_$*.log; exit 1; }

# sign-off runs of both grades on the one layout: whole for release, the RTL checks for CI, and
# early on the placed layout
SIGNOFF := signoff run signoff/frc.toml
SIGNOFF_1100 := signoff run signoff/frc_1100.toml
SIGNOFF_RECORD ?=
# A release run passes --release to both levels; --record rewrites a level's rows of runs/signoff.csv
# in a run of its own.
SIGNOFF_1100_RECORD ?=
.PHONY: signoff-run signoff-run-1100 signoff-ci signoff-ci-1100 signoff-early signoff-early-1100
signoff-run:
	$(SIGNOFF) -j 8 $(SIGNOFF_RECORD)
signoff-run-1100:
	$(SIGNOFF_1100) -j 8 $(SIGNOFF_1100_RECORD)
signoff-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci
signoff-ci-1100:
	$(SIGNOFF_1100) --only lock,design,bench --out build/signoff-ci-1100
signoff-early: $(FRC_RESULTS)/7_place.def
	$(SIGNOFF) --early $< --out build/signoff-early
signoff-early-1100: $(FRC_RESULTS)/7_place.def
	$(SIGNOFF_1100) --early $< --out build/signoff-early-1100

# setup census behind the clock tree: every endpoint below FRC_CENSUS_SLACK ps, by path class
CENSUS_ODB ?= $(FRC_RESULTS)/9_post_cts.odb
CENSUS_OUT ?= $(FRC_REPORTS)/census
FRC_CENSUS_SLACK ?= 45
.PHONY: census
census: $(CENSUS_ODB)
	@mkdir -p $(FRC_LOGS) $(dir $(CENSUS_OUT))
	FRC_INPUT=$< FRC_CENSUS_TSV=$(CENSUS_OUT).tsv FRC_CENSUS_SLACK=$(FRC_CENSUS_SLACK) \
	    $(LAYPNR) scripts/census.tcl > $(FRC_LOGS)/census.log 2>&1 || { tail -20 $(FRC_LOGS)/census.log; exit 1; }
	@grep "^census:" $(FRC_LOGS)/census.log
	python3 scripts/census.py --tsv $(CENSUS_OUT).tsv --png $(CENSUS_OUT).png > $(CENSUS_OUT).rpt
	@cat $(CENSUS_OUT).rpt

# Picture of the final layout for the README and the run records, drawn without the grid
PICTURE_PNG ?= runs/frc_layout.png
.PHONY: picture
picture: $(FRC_RESULTS)/final.def
	mkdir -p build/picture
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > build/picture/final_cells.def
	FRC_IMAGE_WIDTH=640 FRC_IMAGE_DEF=build/picture/final_cells.def FRC_IMAGE_PNG=$(abspath $(PICTURE_PNG)) FRC_IMAGE_MACROS="$(FRC_MACROS)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > build/picture/image.log 2>&1
