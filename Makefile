# FRC block: kit, synthesis and layout up to legal placement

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

# floorplan and placement settings
export FRC_UTILIZATION := 52
export FRC_PLACE_DENSITY := 0.60

export FRC_RTL := rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

STAMPS := $(FRC_RESULTS)/stamps
SETUP := flow/setup.tcl constraints/frc.sdc $(FRC_KIT)/derates.tcl

.PHONY: all kit synth floorplan pdn scan_swap global_place scan_stitch place ci-flow check-floorplan eqcheck report images clean FORCE
all: place

kit: $(FRC_KIT)/derates.tcl
synth: $(FRC_RESULTS)/1_synth.v
floorplan: $(FRC_RESULTS)/2_floorplan.odb
pdn: $(FRC_RESULTS)/3_pdn.odb
scan_swap: $(FRC_RESULTS)/4_scan_swap.odb
global_place: $(FRC_RESULTS)/5_global_place.odb
scan_stitch: $(FRC_RESULTS)/6_scan_stitch.odb
place: $(FRC_RESULTS)/7_place.odb

# content stamps
$(FRC_KIT)/kit.sum: FORCE
	@scripts/stamp.sh $@ "$(FRC_PLATFORM)" kit/tighten.py
$(STAMPS)/synth.sum: FORCE | $(FRC_KIT)/derates.tcl
	@scripts/stamp.sh $@ "$(FRC_RTL)" tools/synth.tcl constraints/frc.sdc $(FRC_KIT)/derates.tcl $(FRC_RTL)
$(STAMPS)/floorplan.sum: FORCE | $(FRC_RESULTS)/1_synth.v
	@scripts/stamp.sh $@ "$(FRC_UTILIZATION)" flow/floorplan.tcl $(SETUP) $(FRC_RESULTS)/1_synth.v
$(STAMPS)/pdn.sum: FORCE | $(FRC_RESULTS)/2_floorplan.odb
	@scripts/stamp.sh $@ "" flow/pdn.tcl $(SETUP) $(FRC_RESULTS)/2_floorplan.odb
$(STAMPS)/scan_swap.sum: FORCE | $(FRC_RESULTS)/3_pdn.odb
	@scripts/stamp.sh $@ "" flow/scan_swap.tcl $(SETUP) $(FRC_RESULTS)/3_pdn.odb
$(STAMPS)/global_place.sum: FORCE | $(FRC_RESULTS)/4_scan_swap.odb
	@scripts/stamp.sh $@ "$(FRC_PLACE_DENSITY)" flow/place.tcl $(SETUP) $(FRC_RESULTS)/4_scan_swap.odb
$(STAMPS)/scan_stitch.sum: FORCE | $(FRC_RESULTS)/5_global_place.odb
	@scripts/stamp.sh $@ "" flow/scan_stitch.tcl $(SETUP) $(FRC_RESULTS)/5_global_place.odb
$(STAMPS)/place.sum: FORCE | $(FRC_RESULTS)/6_scan_stitch.odb
	@scripts/stamp.sh $@ "" flow/repair.tcl $(SETUP) $(FRC_RESULTS)/6_scan_stitch.odb

$(FRC_KIT)/derates.tcl: $(FRC_KIT)/kit.sum
	python3 kit/tighten.py --platform $(FRC_PLATFORM) --out $(FRC_KIT)

check-floorplan: $(FRC_RESULTS)/7_place.def
	python3 scripts/check_floorplan.py --def $< --platform $(FRC_PLATFORM) --chains 16

clean:
	rm -rf $(FRC_RESULTS)

include tools/frc.mk
-include tools/sim.mk
