# FRC block: kit, synthesis and layout from RTL to GDS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export FRC_PLATFORM := $(FLOW_HOME)/platforms/asap7
export FRC_KIT := build/kit
export FRC_RESULTS := build/frc
export FRC_REPORTS = $(FRC_RESULTS)/reports
export FRC_LOGS = $(FRC_RESULTS)/logs
export FRC_CORNER := slow
export FRC_MODE := func
# The layout is built for the 1.1 GHz grade; the constraints take the core clock's period in ps
# from here, and each sign-off level passes its own grade's period through its modes. Every
# stage's stamp holds it (scripts/stamp.sh).
export FRC_CLK_PERIOD := 909

# floorplan and placement settings
export FRC_UTILIZATION := 52
export FRC_PLACE_DENSITY := 0.60
export FRC_CHANNEL_USE := 0.55

# clock tree, repair and routing settings
export FRC_REPAIR_CORNERS := slow fast
# Setup repair aims 20 ps past zero, because routing and extraction take back 10 to 15 ps of
# what global routing shows, and the layout keeps at least 14 ps at sign-off.
export FRC_SETUP_MARGIN := 20
export FRC_HOLD_MARGIN := 10
export FRC_ECO_HOLD_MARGIN := 12
export FRC_LAYER_ADJUSTMENT := 0.25

# limits of our own clock and cell checks
FRC_CLOCK_SLEW_LIMIT := 40
FRC_SKEW_LIMIT := 80
FRC_INSERTION_LIMIT := 350
FRC_TRUNK_SHARE := 95
FRC_SLVT_LIMIT := 28
FRC_UTILIZATION_LIMIT := 70
FRC_CHECK_CORNERS := slow typical fast
FRC_CHECK_MODES := func shift

export FRC_RTL := rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Macros, set-up, floorplan and grid of the level; the wide-macro derivative gives its own
# (tools/w256.mk), and an empty FRC_SETUP_TCL keeps flow/setup.tcl.
FRC_MACROS := fakeram_256x64 fakeram7_256x32
export FRC_SETUP_TCL :=
FRC_FLOORPLAN_SCRIPT := floorplan
FRC_PDN_SCRIPT := pdn
FRC_FLOORPLAN_CHECK := scripts/check_floorplan.py
FRC_FLOORPLAN_SETTINGS :=
FRC_CTS_SETTINGS :=

STAMPS := $(FRC_RESULTS)/stamps

# The own checks and hand-off views read the final layout.
FINAL_DIR ?= $(FRC_RESULTS)
FINAL_ODB ?= $(FINAL_DIR)/13_fill.odb
SCAN_WORK ?= build/scan_sim
SETUP := flow/setup.tcl $(FRC_SETUP_TCL) constraints/frc.sdc $(FRC_KIT)/derates.tcl

.PHONY: all kit synth floorplan pdn scan_swap global_place scan_stitch place cts post_cts global_route route eco final gds \
    report-final ci-flow check-floorplan check-clock-slew check-clock-skew check-trunk check-cells checks equivalence report images clean FORCE \
    scan-sim scan-sim-mutants signoff ci congestion
all: gds

kit: $(FRC_KIT)/derates.tcl
synth: $(FRC_RESULTS)/1_synth.v
floorplan: $(FRC_RESULTS)/2_floorplan.odb
pdn: $(FRC_RESULTS)/3_pdn.odb
scan_swap: $(FRC_RESULTS)/4_scan_swap.odb
global_place: $(FRC_RESULTS)/5_global_place.odb
scan_stitch: $(FRC_RESULTS)/6_scan_stitch.odb
place: $(FRC_RESULTS)/7_place.odb
cts: $(FRC_RESULTS)/8_cts.odb
post_cts: $(FRC_RESULTS)/9_post_cts.odb
global_route: $(FRC_RESULTS)/10_global_route.odb
route: $(FRC_RESULTS)/11_route.odb
eco: $(FRC_RESULTS)/12_eco_slew.odb
final: $(FRC_RESULTS)/final.def
gds: $(FRC_RESULTS)/final.gds

# content stamps
# Every level shares the kit, whose copies do not depend on the clock, so its stamp leaves the
# period out; with it, CI's lanes at 909 and 1,000 ps rewrote the kit under each other.
$(FRC_KIT)/kit.sum: FORCE
	@FRC_CLK_PERIOD= scripts/stamp.sh $@ "$(FRC_PLATFORM)" kit/tighten.py
$(STAMPS)/synth.sum: FORCE | $(FRC_KIT)/derates.tcl
	@scripts/stamp.sh $@ "$(FRC_RTL)" $(sort tools/synth.tcl $(FRC_SYNTH_SCRIPT)) constraints/frc.sdc $(FRC_KIT)/derates.tcl $(FRC_RTL)
$(STAMPS)/floorplan.sum: FORCE | $(FRC_RESULTS)/1_synth.v
	@scripts/stamp.sh $@ "$(FRC_UTILIZATION) $(FRC_CHANNEL_USE)$(FRC_FLOORPLAN_SETTINGS)" flow/$(FRC_FLOORPLAN_SCRIPT).tcl $(SETUP) $(FRC_RESULTS)/1_synth.v
$(STAMPS)/pdn.sum: FORCE | $(FRC_RESULTS)/2_floorplan.odb
	@scripts/stamp.sh $@ "" flow/$(FRC_PDN_SCRIPT).tcl $(SETUP) $(FRC_RESULTS)/2_floorplan.odb
$(STAMPS)/scan_swap.sum: FORCE | $(FRC_RESULTS)/3_pdn.odb
	@scripts/stamp.sh $@ "" flow/scan_swap.tcl $(SETUP) $(FRC_RESULTS)/3_pdn.odb
$(STAMPS)/global_place.sum: FORCE | $(FRC_RESULTS)/4_scan_swap.odb
	@scripts/stamp.sh $@ "$(FRC_PLACE_DENSITY)" flow/place.tcl $(SETUP) $(FRC_RESULTS)/4_scan_swap.odb
$(STAMPS)/scan_stitch.sum: FORCE | $(FRC_RESULTS)/5_global_place.odb
	@scripts/stamp.sh $@ "" flow/scan_stitch.tcl $(SETUP) $(FRC_RESULTS)/5_global_place.odb
$(STAMPS)/place.sum: FORCE | $(FRC_RESULTS)/6_scan_stitch.odb
	@scripts/stamp.sh $@ "" flow/repair.tcl flow/spares.tcl $(SETUP) $(FRC_RESULTS)/6_scan_stitch.odb
$(STAMPS)/cts.sum: FORCE | $(FRC_RESULTS)/7_place.odb
	@scripts/stamp.sh $@ "$(FRC_CTS_SETTINGS)" flow/cts.tcl $(SETUP) $(FRC_RESULTS)/7_place.odb
$(STAMPS)/post_cts.sum: FORCE | $(FRC_RESULTS)/8_cts.odb
	@scripts/stamp.sh $@ "$(FRC_REPAIR_CORNERS) $(FRC_SETUP_MARGIN) $(FRC_HOLD_MARGIN)" flow/post_cts.tcl flow/scan_order.tcl $(SETUP) $(FRC_RESULTS)/8_cts.odb
$(STAMPS)/global_route.sum: FORCE | $(FRC_RESULTS)/9_post_cts.odb
	@scripts/stamp.sh $@ "$(FRC_REPAIR_CORNERS) $(FRC_SETUP_MARGIN) $(FRC_HOLD_MARGIN) $(FRC_LAYER_ADJUSTMENT)" \
	    flow/global_route.tcl $(SETUP) $(FRC_RESULTS)/9_post_cts.odb $(FRC_RESULTS)/clock_trunk.nets
$(STAMPS)/route.sum: FORCE | $(FRC_RESULTS)/10_global_route.odb
	@scripts/stamp.sh $@ "" flow/detail_route.tcl flow/decap.tcl $(SETUP) $(FRC_RESULTS)/10_global_route.odb
$(STAMPS)/eco_shift.sum: FORCE | $(FRC_RESULTS)/11_route.odb
	@scripts/stamp.sh $@ "$(FRC_ECO_HOLD_MARGIN)" flow/eco.tcl $(SETUP) $(FRC_RESULTS)/11_route.odb
$(STAMPS)/eco_func.sum: FORCE | $(FRC_RESULTS)/12_eco_shift.odb
	@scripts/stamp.sh $@ "$(FRC_REPAIR_CORNERS) $(FRC_SETUP_MARGIN) $(FRC_ECO_HOLD_MARGIN)" flow/eco.tcl $(SETUP) $(FRC_RESULTS)/12_eco_shift.odb
$(STAMPS)/eco_recheck.sum: FORCE | $(FRC_RESULTS)/12_eco_func.odb
	@scripts/stamp.sh $@ "$(FRC_ECO_HOLD_MARGIN)" flow/eco.tcl $(SETUP) $(FRC_RESULTS)/12_eco_func.odb
$(STAMPS)/eco_slew.sum: FORCE | $(FRC_RESULTS)/12_eco_recheck.odb
	@scripts/stamp.sh $@ "" flow/eco.tcl $(SETUP) $(FRC_RESULTS)/12_eco_recheck.odb
$(STAMPS)/final.sum: FORCE | $(FRC_RESULTS)/12_eco_slew.odb
	@scripts/stamp.sh $@ "" flow/fill.tcl $(SETUP) $(FRC_RESULTS)/12_eco_slew.odb
$(STAMPS)/gds.sum: FORCE | $(FRC_RESULTS)/final.def
	@scripts/stamp.sh $@ "$(FRC_PLATFORM)" flow/gds.py $(FRC_RESULTS)/final.def
$(FINAL_DIR)/stamps/extract.sum: FORCE | $(FINAL_ODB)
	@scripts/stamp.sh $@ "" flow/extract.tcl $(SETUP) $(FINAL_ODB)

$(FRC_KIT)/derates.tcl: $(FRC_KIT)/kit.sum
	python3 kit/tighten.py --platform $(FRC_PLATFORM) --out $(FRC_KIT)

# the starting utilization and outline on the floorplan, the rest on the placed design, and the
# chains again once they are reordered behind the tree
check-floorplan: $(FRC_RESULTS)/2_floorplan.def $(FRC_RESULTS)/7_place.def $(FRC_RESULTS)/9_post_cts.def
	python3 $(FRC_FLOORPLAN_CHECK) --def $(FRC_RESULTS)/2_floorplan.def --platform $(FRC_PLATFORM) --stage floorplan --chains 0
	python3 $(FRC_FLOORPLAN_CHECK) --def $(FRC_RESULTS)/7_place.def --platform $(FRC_PLATFORM) --chains 16
	python3 $(FRC_FLOORPLAN_CHECK) --def $(FRC_RESULTS)/9_post_cts.def --platform $(FRC_PLATFORM) --chains 16

# The floorplan check must reject a flipped macro, a macro in the keep-out, a narrowed channel
# and a scan input moved into the band.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(FRC_RESULTS)/7_place.def
	python3 tests/cases/floorplan_bad.py --def $< --check $(FRC_FLOORPLAN_CHECK) --platform $(FRC_PLATFORM) \
	    --out $(FRC_RESULTS)/floorplan_bad

# own checks on the final layout
check-trunk: $(FINAL_DIR)/final.def
	python3 scripts/trunk_layers.py --def $< --nets $(FRC_RESULTS)/clock_trunk.nets --share $(FRC_TRUNK_SHARE)
check-cells: $(FINAL_DIR)/final.def
	python3 scripts/cell_share.py --def $< --platform $(FRC_PLATFORM) --slvt $(FRC_SLVT_LIMIT) --utilization $(FRC_UTILIZATION_LIMIT)
checks: check-clock-slew check-clock-skew check-trunk check-cells

# a spare group that can hold a 16-bit all-ones detect within 10 um of every status counter and bucket
.PHONY: check-spares
check-spares: $(FINAL_DIR)/final.def
	python3 scripts/spare_reach.py --def $< --platform $(FRC_PLATFORM) --limit 10 > $(FINAL_DIR)/reports/spare_reach.rpt \
	    || { cat $(FINAL_DIR)/reports/spare_reach.rpt; exit 1; }
	@tail -2 $(FINAL_DIR)/reports/spare_reach.rpt

# scan shift through every chain of the final netlist
SCAN_SIM = python3 scripts/scan_sim.py --chains $(FRC_REPORTS)/9_scan_chains.rpt --platform $(FRC_PLATFORM) \
    --rams $(foreach macro,$(FRC_MACROS),sim/$(macro).v)
scan-sim: $(FINAL_DIR)/final.v
	$(SCAN_SIM) --netlist $< --work $(SCAN_WORK)

# The shift check must reject a netlist with two chain links swapped and a report with a wrong polarity.
scan-sim-mutants: $(FRC_RESULTS)/final.v
	python3 tests/cases/scan_mutants.py --netlist $< --chains $(FRC_REPORTS)/9_scan_chains.rpt --out build/scan_sim_bad
	$(SCAN_SIM) --netlist build/scan_sim_bad/swapped_link.v --work build/scan_sim_bad/link > build/scan_sim_bad/link.out || true
	grep "FAIL [0-9]* mismatches" build/scan_sim_bad/link.out
	$(SCAN_SIM) --chains build/scan_sim_bad/flipped_polarity.rpt --netlist $< --work build/scan_sim_bad/polarity \
	    > build/scan_sim_bad/polarity.out || true
	grep "FAIL [0-9]* mismatches" build/scan_sim_bad/polarity.out

# Congestion of the global routes, drawn for the run records
CONGESTION_PNG ?= runs/frc_congestion.png
FRC_MACRO_COUNT := 20
.PHONY: congestion
congestion: $(FRC_RESULTS)/10_global_route.odb
	python3 scripts/congestion_map.py --guides $(FRC_REPORTS)/10_route.guide --def $(FRC_RESULTS)/10_global_route.def \
	    --tech $(FRC_PLATFORM)/lef/asap7_tech_1x_201209.lef --adjustment $(FRC_LAYER_ADJUSTMENT) --png $(CONGESTION_PNG) \
	    --macros $(FRC_MACRO_COUNT)

# Release and CI runs go through every step, one at a time, and fail at the end if any step
# failed: $(call run_steps,STEPS,NAME[,VARIABLES])
define run_steps
+@failed=""; for step in $(1); do \
    echo "== $(2): $$step"; $(MAKE) -j1 --no-print-directory $(3) $$step || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi; \
echo "$(2): every step passed"
endef

# Every later step reads the layout, so a failed build stops the release run at once. Both grades
# judge the one layout, the 1.1 GHz grade first, and the hand-off views come at both grades. The
# derivative FRC-W has its own layout, judged at 1.0 GHz.
SIGNOFF_STEPS := signoff-run-1100 signoff-run bench scan-sim xcheck xcheck-netlist checks check-reset-release check-reset-release-bad \
    check-floorplan check-spares handoff handoff-1000 w256-signoff-run w256-bench w256-macro-power w256-macro-power-bad w256-own-checks w256-floorplan-bad
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory w256-gds
	$(call run_steps,$(SIGNOFF_STEPS),signoff)

.PHONY: handoff-1000
handoff-1000:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_1000 HANDOFF_PERIOD=1000

# Release 2.1's hand-off views against release 2.2's, at both grades. The views are read as they
# stand, so run handoff, handoff-1000, eco-handoff and eco-handoff-1000 first. A value differs
# when it moves by more than 0.5 ps or 0.5 fF, which is tighter than 0.5% on every arc.
VIEWS_OLD ?= build/handoff
VIEWS_NEW ?= build/handoff_eco2
VIEWS_OLD_1000 ?= build/handoff_1000
VIEWS_NEW_1000 ?= build/handoff_eco2_1000
COMPARE_VIEWS := build/compare_views
.PHONY: compare-views compare-views-bad
compare-views:
	python3 scripts/compare_views.py --old $(VIEWS_OLD) --new $(VIEWS_NEW) --rel 0 --report $(COMPARE_VIEWS)/views_1100.rpt
	python3 scripts/compare_views.py --old $(VIEWS_OLD_1000) --new $(VIEWS_NEW_1000) --rel 0 --report $(COMPARE_VIEWS)/views_1000.rpt

# The comparison must list each of five hand edits to a copy of the views, and reject a truncated
# Liberty file, a missing view, an unread LEF statement and an unread Liberty group.
compare-views-bad:
	python3 tests/cases/compare_views_bad.py --views $(VIEWS_OLD) --out $(COMPARE_VIEWS)/bad

# The baseline closed at 1.0 GHz against the wide-macro derivative, each from its build folder, its
# sign-off folder and the LEFs of its own macros. A setup census file of each side (make census
# with CENSUS_ODB and FRC_SPEF on the final layout) adds the path classes.
COMPARE_BASE ?= build/frc_1000
COMPARE_BASE_SIGNOFF ?= build/signoff/frc_1000
COMPARE_BASE_LABEL ?= $(notdir $(COMPARE_BASE))
COMPARE_BASE_MACROS ?= fakeram_256x64 fakeram7_256x32
COMPARE_BASE_CENSUS ?=
COMPARE_NEW ?= build/frc_w256
COMPARE_NEW_SIGNOFF ?= build/signoff/frc_w256
COMPARE_NEW_LABEL ?= $(notdir $(COMPARE_NEW))
COMPARE_NEW_MACROS ?= fakeram7_256x256 fakeram7_256x32
COMPARE_NEW_CENSUS ?=
COMPARE_BUILDS := build/compare_builds.rst
COMPARE_LEFS = $(foreach macro,$(COMPARE_BASE_MACROS),--base-macro-lef $(FRC_PLATFORM)/lef/$(macro).lef) \
    $(foreach macro,$(COMPARE_NEW_MACROS),--new-macro-lef $(FRC_PLATFORM)/lef/$(macro).lef)
.PHONY: compare-builds compare-builds-bad
compare-builds:
	python3 scripts/compare_builds.py --base $(COMPARE_BASE_LABEL) $(COMPARE_BASE) $(COMPARE_BASE_SIGNOFF) \
	    --new $(COMPARE_NEW_LABEL) $(COMPARE_NEW) $(COMPARE_NEW_SIGNOFF) $(COMPARE_LEFS) --platform $(FRC_PLATFORM) \
	    $(if $(COMPARE_BASE_CENSUS),--base-census $(COMPARE_BASE_CENSUS)) $(if $(COMPARE_NEW_CENSUS),--new-census $(COMPARE_NEW_CENSUS)) \
	    --out $(COMPARE_BUILDS)

# The comparison of the baseline with a copy of itself must show no difference, and it must stop on
# copies that lack a figure, a log, a power table, the incremental route or the clock check logs.
compare-builds-bad:
	python3 tests/cases/compare_builds_bad.py --build $(COMPARE_BASE) --signoff $(COMPARE_BASE_SIGNOFF) \
	    $(foreach macro,$(COMPARE_BASE_MACROS),--macro-lef $(FRC_PLATFORM)/lef/$(macro).lef) --platform $(FRC_PLATFORM) \
	    --out build/compare_builds_bad

# The power of each FRC-W macro in sign-off's static IR run, read before its result: 24 mW a
# 256x256 and 3 mW a 256x32 within 10%. It must fail when the 256x256 is held to 6 mW.
W256_MACRO_POWER = python3 scripts/macro_power.py --signoff build/signoff/frc_w256 --netlist build/frc_w256/final.v \
    --expect fakeram7_256x32=3
.PHONY: w256-macro-power w256-macro-power-bad
w256-macro-power:
	$(W256_MACRO_POWER) --expect fakeram7_256x256=24
w256-macro-power-bad:
	! $(W256_MACRO_POWER) --expect fakeram7_256x256=6 > build/frc_w256/macro_power_bad.txt
	grep "4 outside" build/frc_w256/macro_power_bad.txt

# CI runs its RTL checks, the block's flow and the derivative's flow side by side, each lane one
# step at a time, with the flows at four threads each, so that the run stays near 20 minutes.
CI_RTL_STEPS := signoff-ci signoff-ci-1100 w256-signoff-ci bench
CI_FLOW_STEPS := ci-flow place equivalence signoff-early-1100 signoff-early check-floorplan
CI_W256_STEPS := w256-ci-flow w256-place w256-equivalence w256-signoff-early w256-check-floorplan
CI_THREADS := 4
.PHONY: ci-rtl ci-layout ci-w256
# The kit, which all three lanes read, is made first.
ci:
	+$(MAKE) -j1 --no-print-directory kit
	+$(MAKE) --no-print-directory -k -j3 --output-sync=target ci-rtl ci-layout ci-w256
ci-rtl:
	$(call run_steps,$(CI_RTL_STEPS),ci-rtl)
ci-layout:
	$(call run_steps,$(CI_FLOW_STEPS),ci-layout,FRC_THREADS=$(CI_THREADS))
ci-w256:
	$(call run_steps,$(CI_W256_STEPS),ci-w256,FRC_THREADS=$(CI_THREADS))

# Release 2.1's RTL, floorplan and flow closed at 1.0 GHz in a folder of its own: the baseline that
# the wide-macro derivative is compared with, not a release
BASE_1000 := build/frc_1000
base1000-%:
	+$(MAKE) --no-print-directory $* FRC_RESULTS=$(BASE_1000) FRC_CLK_PERIOD=1000

# The baseline built and checked, sign-off's figure groups run on it, and the comparison with
# FRC-W's layout and its whole sign-off run (make signoff, or w256-gds and w256-signoff-run)
.PHONY: comparison
comparison:
	+$(MAKE) --no-print-directory base1000-gds
	+$(MAKE) --no-print-directory base1000-checks
	signoff run signoff/frc.toml -D results=$(BASE_1000) --only placement,size,routing,parasitics,slack,corners,clocks,electrical,power,ir \
	    --out build/signoff/frc_1000 -j 8
	+$(MAKE) --no-print-directory w256-checks
	+$(MAKE) --no-print-directory compare-builds

clean:
	rm -rf $(FRC_RESULTS)

include tools/frc.mk
include tools/sim.mk
include model/model.mk
include tb/proofs/proofs.mk
include tools/w256.mk
